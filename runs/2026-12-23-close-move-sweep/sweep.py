import os
import sys
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "tb"))
import make_cases as m


# The offset is rounded to whole ticks first, then the write moves to give the gap wanted.
def variant(name, seed, nprb, count, stale, ppm_ref, gap_want, phase=0):
    c = m.Case(name, "sweep\n", seed=seed, ppm_port=(40, -55, 85, -15), ppm_ref=ppm_ref, ppm_xtal=-60, nprb=nprb,
               t_pps=m.CARRIER_T_PPS + 20000.0, sclk_r_phase=phase)
    old = 14200
    m.offset_start(c, old)
    keys, first, data, cleared = m.issued_ahead(c, old, count)
    s = data[0]
    target = s + 1 + stale
    groups = m.groups_of(c.nprb)
    done = m.idle_time(c, c.marker_ns(s) + 1.0, first)
    new = old + int(m.ticks_between(c, done, c.marker_ns(target)) - 16.1)
    m.pin_markers(c, range(target, keys[-1] + 1), c.t_pps, c.frame_load, new)
    c.offset = new
    gap = m.ticks_between(c, done, c.marker_ns(target))
    done += (gap - gap_want) * m.TICK_NS / (1 + c.ppm_ref * 1e-6)
    m.write_done_at(c, done, m.OUTPUT_OFFSET, new)
    c.spi_read(c.spi_free, m.OUTPUT_OFFSET, new, 0x00)
    print(name, "gap", m.ticks_between(c, done, c.marker_ns(target)), file=sys.stderr)
    c.compare = [s - 1, s, target, target + 1, target + 2]
    m.mute_all_but(c, c.compare, data)
    m.snapshot_counters(c, m.idle_time(c, c.marker_ns(target + 1) + 1.0, first), cleared, stale * groups)
    entries = [(m.PRB_EARLY, 0), (m.PRB_LATE, 0), (m.PRB_DUPLICATE, 0), (m.DATA_SECTIONS, m.data_sections(c)),
               (m.WEIGHT_SECTIONS, groups), (m.GROUPS_ISSUED, count * groups)]
    c.end_ns = m.finish_counters(c, c.spi_free, entries) + 2000.0
    return c


cases = []
for i in range(8):
    g = 16.02 + i * 0.125
    cases.append(variant("sw_g4_%d" % i, 40 + i, 16, 4, 1, -40, g))
for i in range(4):
    g = 16.02 + i * 0.25
    cases.append(variant("sw_full_%d" % i, 60 + i, 4, 10, 7, 55, g))
for i, g in enumerate((16.02, 16.145)):
    cases.append(variant("sw_g4_p1_%d" % i, 70 + i, 16, 4, 1, -40, g, 1))
for i, g in enumerate((16.02, 16.27)):
    cases.append(variant("sw_full_p1_%d" % i, 80 + i, 4, 10, 7, 55, g, 1))
for c in cases:
    c.schedule()
    m.resolve_counters(c)
    c.write(sys.argv[1])
