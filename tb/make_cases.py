#!/usr/bin/env python3
import argparse
import os
import sys
import zlib

TICK_NS = 1e9 / 30.72e6
TICKS_FRAME = 307200
TICKS_SLOT = 15360
NPRB = 56
NGROUP = 14
FRAME_WORDS = 4 + 225 * NGROUP + 2
MAX_COUNT = (1518 - 14 - 8 - 4) // 28      # PRBs of the largest section in one frame
SPLITS = (53, 28, 3, 41, 17, 50, 9, 33)    # where a layer is split into two sections
BYTE_NS = 8.0
GAP_BYTES = 12
SPI_WRITE_NS = 5750.0     # CS low to the next possible CS low
SPI_READ_NS = 7350.0
SPI_WRITE_DONE = 5550.0   # last data bit, where the write is carried out
SPI_READ_ISSUE = 2350.0   # last address bit, where the read is started

HEADER = "# Written by tb/make_cases.py. Change the script and run it again rather than editing this file.\n"

# REGISTERS
STATUS = 0x0002
DOMAIN_RESET = 0x0003
WINDOW_DEPTH = 0x1001
BUF_STATUS = 0x1003
WORD_CONTROL = 0x2000
OUTPUT_OFFSET = 0x2001
FRAME_LOAD = 0x2003
TIME_STATUS = 0x2004
SNAPSHOT = 0x0005
PHY_CONTROL = 0x0006
BUF_COUNTER_CLEAR = 0x1004
MDIO_COMMAND = 0x0008
MDIO_STATUS = 0x0009
# PLL A and PLL B locked. Reference present needs a whole 1 ms window in range after the
# monitor starts, which no short case reaches, so bit 1 reads 0 throughout.
STATUS_UP = 0x0C


def port_counter(port, k):
    return 0x1010 + 8 * port + k


FRAMES_OK, FCS_ERRORS, FIFO_OVERFLOW, MALFORMED, OTHER_TYPE, SECTION_ABORTS, LINK_DOWN = range(7)
DATA_SECTIONS, WEIGHT_SECTIONS, PRB_EARLY, PRB_LATE, PRB_DUPLICATE = 0x1030, 0x1031, 0x1032, 0x1033, 0x1034
PRB_ABORTED, WEIGHT_DUPLICATE, GROUPS_ISSUED, GROUPS_TAKEN_BACK = 0x1035, 0x1038, 0x1039, 0x103B


# TIME BASE
def symbol_start(symbol):
    return 0 if symbol == 0 else 1112 + (symbol - 1) * 1096


def split_key(key):
    return key // 280, (key % 280) // 14, key % 14


def slot_count(key):
    return key // 14


# SECTIONS
def layer_parts(key, layer):
    split = SPLITS[(key + layer) % len(SPLITS)]
    return [(0, split), (split, NPRB - split)]


def mantissa(key, layer, prb, sc, iq):
    return (key * 7 + layer * 31 + prb * 13 + sc * 5 + iq * 3 + 17) % 511 - 255


def pack_bits(values, width):
    acc = 0
    for v in values:
        acc = (acc << width) | (v & ((1 << width) - 1))
    nbits = width * len(values)
    return acc.to_bytes((nbits + 7) // 8, "big")


def ethernet(port, payload, ethertype=0x88B5, pad=True):
    frame = bytes([0x02, 0, 0, 0, 0, 0x01, 0x02, 0, 0, 0, 0x10, port])
    frame += ethertype.to_bytes(2, "big") + payload
    if pad and len(frame) < 60:
        frame += bytes(60 - len(frame))
    fcs = zlib.crc32(frame).to_bytes(4, "little")
    return bytes([0x55] * 7 + [0xD5]) + frame + fcs


def data_section(key, layer, seq, start=0, count=NPRB, version=1):
    frame, slot, symbol = split_key(key)
    body = bytes([(version << 4) | 1, frame % 256, slot, symbol, layer, start, count, seq % 256])
    for prb in range(start, start + count):
        values = []
        for sc in range(12):
            values += [mantissa(key, layer, prb, sc, 0), mantissa(key, layer, prb, sc, 1)]
        body += bytes([0]) + pack_bits(values, 9)
    return body


# The weights are -1.0 from layer (a mod 8) to antenna a and zero elsewhere, and
# every mantissa lies in -255..255 with exponent 0. Antenna a then carries its
# layer negated, still with exponent 0, so the expected link words follow
# without the bit-exact model. -1.0 is the one weight of magnitude one that the
# 16-bit format holds, and it leaves nothing to round.
def weight_section(slots, group, seq):
    frame, slot = slots // 20, slots % 20
    body = bytes([0x12, frame % 256, slot, 0, group, 0, 0, seq % 256])
    for antenna in range(16):
        for layer in range(8):
            real = 0x8000 if layer == antenna % 8 else 0
            body += real.to_bytes(2, "big") + bytes(2)
    return body


# LINK FRAMES
def crc16(words):
    crc = 0xFFFF
    for w in words:
        for i in range(15, -1, -1):
            top = ((crc >> 15) ^ (w >> i)) & 1
            crc = ((crc << 1) & 0xFFFF) ^ (0x1021 if top else 0)
    return crc


def link_frame(key, link, muted=()):
    frame, slot, symbol = split_key(key)
    words = [0xF628, 0x9D17, ((frame % 256) << 8) | slot, (link << 12) | (symbol << 8) | NGROUP]
    mute_map = 0
    for g in range(NGROUP):
        mute = g in muted
        mute_map |= mute << g
        words.append((mute << 15) | g)
        for j in range(4):
            prb = 4 * g + j
            for antenna in range(4 * link, 4 * link + 4):
                if mute or prb >= NPRB:
                    words += [0] * 14
                    continue
                values = []
                for sc in range(12):
                    for iq in range(2):
                        values.append(-mantissa(key, antenna % 8, prb, sc, iq))
                block = pack_bits([0], 8) + pack_bits(values, 9)
                words += [int.from_bytes(block[2 * i:2 * i + 2], "big") for i in range(14)]
    words.append(mute_map)
    words.append(crc16(words[2:]))
    assert len(words) == FRAME_WORDS
    return words


# CASE
class Case:
    def __init__(self, name, notes, seed, ppm_port=(0, 0, 0, 0), ppm_ref=0, ppm_xtal=0,
                 sclk_r_phase=0, frame_load=37, t_pps=40000.0, lead_ns=55000.0):
        self.name = name
        self.notes = notes
        self.seed = seed
        self.ppm_port = ppm_port
        self.ppm_ref = ppm_ref
        self.ppm_xtal = ppm_xtal
        self.sclk_r_phase = sclk_r_phase
        self.frame_load = frame_load
        self.offset = 2192
        self.precode_shift = 15
        self.t_pps = t_pps
        self.lead_ns = lead_ns
        self.events = []
        self.items = []
        self.blocked = {p: [] for p in range(4)}
        self.compare = []
        self.counters = []
        self.spi_free = 0.0
        self.seq = [0, 0, 0, 0]
        self.end_ns = 0.0
        self.pps_base = [(t_pps, frame_load)]
        self.counted_from = 0.0
        self.muted = {}
        self.marker_at = {}

    # time base
    def marker_ns(self, key):
        if key in self.marker_at:
            return self.marker_at[key]
        t_pps, frame = [b for b in self.pps_base if b[1] * 280 <= key][-1]
        ticks = (key // 280 - frame) * TICKS_FRAME + ((key % 280) // 14) * TICKS_SLOT + symbol_start(key % 14)
        return t_pps + (ticks - self.offset) * TICK_NS / (1 + self.ppm_ref * 1e-6)

    def key(self, frame, slot, symbol):
        return frame * 280 + slot * 14 + symbol

    # register access
    def spi(self, t, text, length):
        start = max(t, self.spi_free)
        self.events.append((start, text))
        self.spi_free = start + length
        return start

    def spi_write(self, t, addr, value):
        start = self.spi(t, "spi_write %04X %08X" % (addr, value), SPI_WRITE_NS)
        return start + SPI_WRITE_DONE

    def spi_read(self, t, addr, value=None, status=None):
        text = "spi_read %04X %s %s" % (addr, "x" if value is None else "%08X" % value,
                                       "x" if status is None else "%02X" % status)
        return self.spi(t, text, SPI_READ_NS) + SPI_READ_ISSUE

    def event(self, t, text):
        self.events.append((t, text))

    def start_time(self, t):
        self.spi_read(20000.0, 0x0000, 0x444C5250, 0x00)
        self.arm(t, self.frame_load)

    def arm(self, t_pps, frame):
        self.spi_write(t_pps - 18000.0, FRAME_LOAD, 0x100 | frame)
        self.spi_read(t_pps - 12000.0, FRAME_LOAD, 0x100 | frame, 0x00)
        self.event(t_pps, "pps")
        self.spi_read(t_pps + 3000.0, FRAME_LOAD, frame, 0x00)

    def time_status(self, key):
        # Sample half-way between the markers of key and key + 1.
        middle = (self.marker_ns(key) + self.marker_ns(key + 1)) / 2
        frame, slot, symbol = split_key(key + 1)
        value = (1 << 31) | ((frame % 256) << 16) | (slot << 8) | symbol
        self.spi_read(middle - SPI_READ_ISSUE, TIME_STATUS, value, 0x00)

    # traffic
    def add_item(self, target, port, payload, label, key=None, fixed=False, counted=True, cut=None):
        self.items.append(dict(target=target, port=port, wire=payload, label=label, key=key,
                               fixed=fixed, counted=counted, cut=cut))

    def add_layer(self, target, key, layer, parts=None):
        for part, (start, count) in enumerate(layer_parts(key, layer) if parts is None else parts):
            self.add_item(target, (layer // 2 + 2 * part) % 4, ("data", key, layer, start, count),
                          "data %d layer %d PRBs %d to %d" % (key, layer, start, start + count - 1), key=key)

    def add_data(self, key, lead=None):
        lead = self.lead_ns if lead is None else lead
        for layer in range(8):
            self.add_layer(self.marker_ns(key) - lead, key, layer)

    def add_weights(self, slots, target):
        for g in range(NGROUP):
            self.add_item(target, g % 4, ("weight", slots, g), "weight slot %d group %d" % (slots, g))

    def traffic(self, keys, weight_lead=80000.0):
        first_slots = set()
        for k in keys:
            if slot_count(k) not in first_slots:
                first_slots.add(slot_count(k))
                target = self.marker_ns(slot_count(k) * 14) - weight_lead
                self.add_weights(slot_count(k), max(target, self.t_pps + 8000.0))
            self.add_data(k)

    def block(self, port, start, end):
        self.blocked[port].append((start, end))

    def is_blocked(self, port, start, end):
        return any(start < b_end and end > b_start for b_start, b_end in self.blocked[port])

    def build_payload(self, port, wire):
        if isinstance(wire, bytes):
            return wire
        kind = wire[0]
        self.seq[port] += 1
        if kind == "data":
            return ethernet(port, data_section(wire[1], wire[2], self.seq[port], wire[3], wire[4]))
        return ethernet(port, weight_section(wire[1], wire[2], self.seq[port]))

    def wire_length(self, wire):
        if isinstance(wire, bytes):
            return len(wire)
        if wire[0] == "data":
            return 8 + 14 + 8 + 28 * wire[4] + 4
        return 8 + 14 + 520 + 4

    def schedule(self):
        # Frames are spaced for a port clock 120 ppm slow, with a byte of slack.
        free = [0.0] * 4
        self.seq = [0, 0, 0, 0]
        self.sent = {p: [] for p in range(4)}
        for item in sorted(self.items, key=lambda i: (i["target"], not i["fixed"])):
            duration = (self.wire_length(item["wire"]) + GAP_BYTES + 1) * BYTE_NS * (1 + 120e-6)
            if item["fixed"]:
                port = item["port"]
                start = item["target"]
                if start < free[port]:
                    sys.exit("%s: %s overlaps the frame before it" % (self.name, item["label"]))
            else:
                options = []
                for p in [item["port"]] + [q for q in range(4) if q != item["port"]]:
                    t = max(item["target"], free[p])
                    if not self.is_blocked(p, t - 1000.0, t + duration):
                        options.append((p, t))
                if not options:
                    sys.exit("%s: no port free for %s" % (self.name, item["label"]))
                port, start = options[0]
                if port != item["port"] or start > item["target"] + 1.0:
                    port, start = min(options, key=lambda o: o[1])
            free[port] = start + duration
            payload = self.build_payload(port, item["wire"])
            if item["cut"] is not None:
                payload = payload[:item["cut"]]
            self.sent[port].append((start, payload, item))
            if item["key"] is not None and not item["fixed"]:
                if start + duration > self.marker_ns(item["key"]) - 10000.0:
                    sys.exit("%s: %s ends at %.0f ns, too close to its marker at %.0f ns" %
                             (self.name, item["label"], start + duration, self.marker_ns(item["key"])))
        for p in range(4):
            self.sent[p].sort(key=lambda s: s[0])

    def frames_ok(self, port):
        return sum(1 for s in self.sent[port]
                   if s[2]["counted"] and s[2]["cut"] is None and s[0] > self.counted_from)

    # output
    def expected_frame(self, key, link):
        return link_frame(key, link, self.muted.get(key, ()))

    def write(self, root):
        folder = os.path.join(root, self.name)
        os.makedirs(folder, exist_ok=True)
        keys = sorted(self.compare)
        compare_from = self.marker_ns(keys[0]) - 15000.0 if keys else 0.0
        compare_to = self.marker_ns(keys[-1]) + 15000.0 if keys else -1.0
        with open(os.path.join(folder, "config.txt"), "w") as f:
            f.write(HEADER)
            settings = [("seed", self.seed), ("nprb", NPRB), ("output_offset", self.offset),
                        ("precode_shift", self.precode_shift), ("window_depth", 14), ("deadline_trim", 0)]
            if self.frame_load is not None:
                settings.append(("frame_load", self.frame_load))
            settings += [("compare_from_ns", "%.0f" % compare_from), ("compare_to_ns", "%.0f" % compare_to),
                         ("end_ns", "%.0f" % self.end_ns)]
            settings += [("ppm_port%d" % p, self.ppm_port[p]) for p in range(4)]
            settings += [("ppm_ref", self.ppm_ref), ("ppm_xtal", self.ppm_xtal),
                         ("sclk_r_phase", self.sclk_r_phase)]
            for k, v in settings:
                f.write("%s %s\n" % (k, v))
        with open(os.path.join(folder, "events.txt"), "w") as f:
            f.write(HEADER)
            for t, text in sorted(self.events, key=lambda e: e[0]):
                f.write("%.0f %s\n" % (t, text))
        for p in range(4):
            with open(os.path.join(folder, "port%d.txt" % p), "w") as f:
                f.write(HEADER)
                for start, payload, item in self.sent[p]:
                    f.write("# %s\n" % item["label"])
                    f.write("%.0f %s\n" % (start, payload.hex().upper()))
        for link in range(4):
            with open(os.path.join(folder, "link%d.txt" % link), "w") as f:
                f.write(HEADER)
                for key in keys:
                    frame, slot, symbol = split_key(key)
                    f.write("frame %d slot %d symbol %d marker_ns %.0f\n" %
                            (frame % 256, slot, symbol, self.marker_ns(key)))
                    f.write(" ".join("%04X" % w for w in self.expected_frame(key, link)) + "\n")
        with open(os.path.join(folder, "counters.txt"), "w") as f:
            f.write(HEADER)
            for addr, value in self.counters:
                f.write("%04X %08X\n" % (addr, value))
        with open(os.path.join(folder, "expect.txt"), "w") as f:
            f.write(self.notes.strip() + "\n")
        for t, _ in self.events:
            if t > self.end_ns:
                sys.exit("%s: event at %.0f ns after end_ns" % (self.name, t))


# CASES
def finish_counters(c, t, entries):
    c.counters = []
    c.events.append((max(t, c.spi_free), "check_counters"))
    c.spi_free = max(t, c.spi_free) + SPI_READ_NS * len(entries)
    c.counters = entries
    return c.spi_free


def smoke_counters(c, keys):
    return [(port_counter(p, FRAMES_OK), None) for p in range(4)] + \
           [(port_counter(p, FCS_ERRORS), 0) for p in range(4)] + \
           [(DATA_SECTIONS, 16 * len(keys)), (WEIGHT_SECTIONS, NGROUP * len({slot_count(k) for k in keys})),
            (PRB_EARLY, 0), (PRB_LATE, 0), (PRB_DUPLICATE, 0), (GROUPS_ISSUED, NGROUP * len(keys))]


def resolve_counters(c):
    c.counters = [(a, c.frames_ok((a - 0x1010) // 8) if v is None else v) for a, v in c.counters]


def make_smoke():
    c = Case("tb_smoke", """
Time is loaded at the 1PPS, the weights of slot 0 arrive, and symbols 5 to 10
of slot 0 are sent on all four ports. Every group of those symbols is precoded
and compared on all four links. The time status is read between two markers,
and the port and section counters are checked at the end.
""", seed=1, ppm_port=(30, -40, 75, -80), ppm_ref=25, ppm_xtal=-60)
    c.start_time(c.t_pps)
    f = c.frame_load
    keys = [c.key(f, 0, y) for y in range(5, 11)]
    c.traffic(keys)
    c.compare = keys
    c.time_status(c.key(f, 0, 6))
    t = finish_counters(c, c.marker_ns(keys[-1]) - 6000.0, smoke_counters(c, keys))
    c.end_ns = max(t, c.marker_ns(keys[-1]) + 30000.0) + 2000.0
    return c


# Holds one domain in reset, reads and writes it while held, releases it and
# reads it again at once. Returns the time of the release.
def reset_sequence(c, t, bit, reg_addr, reg_reset, reg_other, after_addr):
    held = 1 << bit
    c.spi_write(t, DOMAIN_RESET, held)
    c.spi_read(t, reg_addr, 0xDEADDEAD, 0x01)
    c.spi_write(t, reg_addr, reg_other)
    c.spi_read(t, STATUS, STATUS_UP | 0x10 | (held << 8), 0x00)
    release = c.spi_write(t, DOMAIN_RESET, 0)
    c.spi_read(t, after_addr)
    c.spi_read(t, reg_addr, reg_reset, 0x00)
    c.spi_read(t, STATUS, STATUS_UP | 0x10, 0x00)
    c.spi_write(t, STATUS, 0x10)
    c.spi_read(t, STATUS, STATUS_UP, 0x00)
    return release


def make_reset_word():
    c = Case("tb_reset_word", """
The word clock domain is held in reset through DOMAIN_RESET for about 25 us in
mid-traffic. While it is held, a read of WORD_CONTROL must answer 0xDEADDEAD with
status 01, and a write to OUTPUT_OFFSET must be dropped and set ACCESS_ERROR.
TIME_STATUS is read at once after the release (carried out, or answered as in
reset). Frames cut or muted around the reset are only checked for their format.
From the first marker 45 us after the release, eighteen symbols are compared,
which covers the reuse of every buffer slot after the reset.
""", seed=2, ppm_port=(-20, 10, 55, -95), ppm_ref=-70, ppm_xtal=40)
    c.start_time(c.t_pps)
    f = c.frame_load
    t_reset = c.marker_ns(c.key(f, 0, 7)) + 5000.0
    release = reset_sequence(c, t_reset, 5, WORD_CONTROL, 1, 0x0, TIME_STATUS)
    c.spi_read(c.spi_free, OUTPUT_OFFSET, c.offset, 0x00)
    c.spi_read(c.spi_free, GROUPS_TAKEN_BACK, None, 0x00)
    first = c.key(f, 0, 5)
    while c.marker_ns(first) < release + 45000.0:
        first += 1
    keys = list(range(c.key(f, 0, 5), first + 18))
    c.traffic(keys)
    c.compare = keys[keys.index(first):]
    entries = [(port_counter(p, FRAMES_OK), None) for p in range(4)] + \
              [(port_counter(p, FCS_ERRORS), 0) for p in range(4)] + [(PRB_DUPLICATE, 0)]
    t = finish_counters(c, c.marker_ns(keys[-1]) - 6000.0, entries)
    c.end_ns = max(t, c.marker_ns(c.compare[-1]) + 30000.0) + 2000.0
    return c


def make_reset_buf():
    c = Case("tb_reset_buf", """
The buffer clock domain is held in reset through DOMAIN_RESET for about 25 us in
mid-traffic. Markers must go on without a gap, so every frame is checked for its
format and spacing throughout. While the domain is held, a read of WINDOW_DEPTH
must answer 0xDEADDEAD with status 01 and a write to it must be dropped and set
ACCESS_ERROR. BUF_STATUS is read at once after the release. The weights of the
current slot are sent again after the release, and every symbol whose sections
all arrive after the release is compared.
""", seed=3, ppm_port=(60, 60, -60, -60), ppm_ref=90, ppm_xtal=-90, sclk_r_phase=1)
    c.start_time(c.t_pps)
    f = c.frame_load
    keys = [c.key(f, 0, 5) + i for i in range(16)]
    c.traffic(keys)
    t_reset = c.marker_ns(c.key(f, 0, 7)) + 5000.0
    release = reset_sequence(c, t_reset, 4, WINDOW_DEPTH, 14, 0x5, BUF_STATUS)
    c.add_weights(slot_count(keys[0]), release + 2000.0)
    c.schedule()
    starts = {}
    for p in range(4):
        for start, _, item in c.sent[p]:
            if item["key"] is not None:
                starts[item["key"]] = min(starts.get(item["key"], 1e18), start)
    c.compare = [k for k in keys if starts[k] > release + 3000.0]
    entries = [(port_counter(p, k), 0) for p in range(4) for k in (FCS_ERRORS, MALFORMED)] + \
              [(PRB_DUPLICATE, 0)]
    t = finish_counters(c, c.marker_ns(keys[-1]) - 6000.0, entries)
    c.end_ns = max(t, c.marker_ns(c.compare[-1]) + 30000.0) + 2000.0
    return c


def make_reset_rx():
    c = Case("tb_reset_rx", """
Port 2 receive domain is reset through DOMAIN_RESET about 1 us after the last
byte of a 53-PRB layer 5 section, while the parser is handing it on, so the
section is aborted or, if the reset comes too late, already complete. The
section is then sent again on port 3. Either way every group of the symbol
must be precoded, and the abort counters are printed. Port 2 stays silent
until the next slot boundary of the marker time, in case the image treats its
reset as a lost port, and its layers move to the other ports meanwhile.
After the last section, the receive domains of ports 0, 1 and 3 are reset one
at a time while the links run, and each port's FRAMES_OK is read at once after
its release and must be unchanged.
""", seed=4, ppm_port=(0, -100, 100, 45), ppm_ref=-15, ppm_xtal=100, lead_ns=90000.0)
    c.start_time(c.t_pps)
    f = c.frame_load
    keys = [c.key(f, 0, 5) + i for i in range(14)]
    victim = c.key(f, 0, 8)
    c.traffic([k for k in keys if k != victim])
    for layer in range(8):
        if layer != 5:
            c.add_layer(c.marker_ns(victim) - c.lead_ns, victim, layer)
    c.add_layer(c.marker_ns(victim) - c.lead_ns, victim, 5, [(MAX_COUNT, NPRB - MAX_COUNT)])
    v_start = c.marker_ns(victim) - c.lead_ns + 12500.0
    c.add_item(v_start, 2, ("data", victim, 5, 0, MAX_COUNT), "data %d layer 5, reset under the parser" % victim,
               key=victim, fixed=True, counted=False)
    v_end = v_start + (8 + 14 + 8 + 28 * MAX_COUNT + 4) * BYTE_NS
    rejoin = c.marker_ns(c.key(f, 1, 0)) + 10000.0
    c.block(2, v_start - 13000.0, v_start)
    c.block(2, v_start + 1.0, rejoin)
    t_write = v_end + 1000.0 - SPI_WRITE_DONE
    c.spi_write(t_write, DOMAIN_RESET, 1 << 2)
    c.spi_read(c.spi_free, STATUS, STATUS_UP | (1 << 10), 0x00)
    release = c.spi_write(c.spi_free, DOMAIN_RESET, 0)
    c.spi_read(c.spi_free, port_counter(2, SECTION_ABORTS), None, 0x00)
    c.spi_read(c.spi_free, PRB_ABORTED, None, 0x00)
    c.spi_read(c.spi_free, STATUS, STATUS_UP, 0x00)
    c.add_item(release + 2000.0, 3, ("data", victim, 5, 0, MAX_COUNT), "data %d layer 5 again" % victim, key=victim)
    c.compare = [k for k in keys if k >= victim]
    c.schedule()
    t = c.marker_ns(keys[-1]) - 6000.0
    for p in (0, 1, 3):
        c.spi_write(t, DOMAIN_RESET, 1 << p)
        c.spi_read(t, STATUS, STATUS_UP | (1 << (8 + p)), 0x00)
        c.spi_write(t, DOMAIN_RESET, 0)
        c.spi_read(t, port_counter(p, FRAMES_OK), c.frames_ok(p), 0x00)
    entries = [(port_counter(p, FRAMES_OK), None) for p in (0, 1, 3)] + \
              [(port_counter(p, FCS_ERRORS), 0) for p in range(4)]
    t = finish_counters(c, t, entries)
    c.end_ns = max(t, c.marker_ns(c.compare[-1]) + 30000.0) + 2000.0
    return c


def make_port_errors():
    c = Case("tb_port_errors", """
Port 3 carries a frame with a bad FCS, a runt, a frame of another EtherType and
a data section of version 2 before the traffic starts. Port 1 goes down in the
middle of a layer 3 section, which is sent again on port 0, and comes back 20 us
later. Port 1 is silent until the next slot boundary of the marker time. A 10 ms
strobe coincides with the 1PPS and must not move the time base. Every symbol is
compared, and the error and link-down counters are checked at the end.
""", seed=5, ppm_port=(95, -95, 20, -35), ppm_ref=45, ppm_xtal=-20, lead_ns=90000.0)
    c.start_time(c.t_pps)
    c.event(c.t_pps, "strobe")
    f = c.frame_load
    keys = [c.key(f, 0, 5) + i for i in range(14)]
    victim = c.key(f, 0, 8)

    good = ethernet(3, weight_section(0, 0, 200))
    bad_fcs = good[:-1] + bytes([good[-1] ^ 0x5A])
    runt = ethernet(3, bytes(42), pad=False)
    other = ethernet(3, bytes(range(100)), ethertype=0x0800)
    malformed = ethernet(3, data_section(keys[0], 0, 201, count=2, version=2))
    t = c.t_pps + 4000.0
    for i, frame in enumerate((bad_fcs, runt, other, malformed)):
        c.add_item(t, 3, frame, "port error %d" % i, fixed=True, counted=False)
        t += (len(frame) + GAP_BYTES + 4) * BYTE_NS
    c.block(3, c.t_pps + 3000.0, t + 1000.0)

    c.traffic([k for k in keys if k != victim])
    for layer in range(8):
        if layer != 3:
            c.add_layer(c.marker_ns(victim) - c.lead_ns, victim, layer)
    c.add_layer(c.marker_ns(victim) - c.lead_ns, victim, 3, [(MAX_COUNT, NPRB - MAX_COUNT)])
    v_start = c.marker_ns(victim) - c.lead_ns + 12500.0
    c.add_item(v_start, 1, ("data", victim, 3, 0, MAX_COUNT), "data %d layer 3, cut by port_down" % victim,
               key=victim, fixed=True, counted=False)
    t_down = v_start + 6000.0
    t_up = t_down + 20000.0
    c.event(t_down, "port_down 1")
    c.event(t_up, "port_up 1")
    rejoin = c.marker_ns(c.key(f, 1, 0)) + 10000.0
    c.block(1, v_start - 13000.0, v_start)
    c.block(1, v_start + 1.0, rejoin)
    c.add_item(t_down + 1000.0, 0, ("data", victim, 3, 0, MAX_COUNT), "data %d layer 3 again" % victim, key=victim)
    c.compare = keys
    entries = [(port_counter(p, FRAMES_OK), None) for p in (0, 1, 2)] + \
              [(port_counter(1, FCS_ERRORS), 1), (port_counter(1, LINK_DOWN), 1),
               (port_counter(3, FCS_ERRORS), 2), (port_counter(3, OTHER_TYPE), 1),
               (port_counter(3, MALFORMED), 1), (port_counter(0, LINK_DOWN), 0),
               (PRB_EARLY, 0), (PRB_DUPLICATE, 0), (GROUPS_ISSUED, NGROUP * len(keys))]
    t = finish_counters(c, c.marker_ns(keys[-1]) - 6000.0, entries)
    c.end_ns = max(t, c.marker_ns(c.compare[-1]) + 30000.0) + 2000.0
    return c


def make_ref_loss():
    c = Case("tb_ref_loss", """
The radio reference stops for 30 us in mid-traffic. The links must go idle, and
frames cut by the stop are only checked for their format. STATUS is printed
during the loss, and afterwards REF_LOST must be set until it is cleared. Time
is loaded again by FRAME_LOAD and a 1PPS with the next frame number, and the
symbols sent after that are compared. The counters of the buffer domain count
from the recovery.
""", seed=6, ppm_port=(-50, 50, -5, 5), ppm_ref=-100, ppm_xtal=100)
    c.start_time(c.t_pps)
    f = c.frame_load
    before = [c.key(f, 0, y) for y in range(5, 8)]
    c.traffic(before)
    t_stop = c.marker_ns(before[-1]) + 5000.0
    t_start = t_stop + 30000.0
    c.event(t_stop, "ref_stop")
    c.spi_read(t_stop + 2000.0, STATUS)
    c.spi_read(c.spi_free, TIME_STATUS)
    c.event(t_start, "ref_start")
    t_check = t_start + 100000.0
    c.spi_read(t_check, STATUS, STATUS_UP | 0x01, 0x00)
    c.spi_write(c.spi_free, STATUS, 0x01)
    c.spi_read(c.spi_free, STATUS, STATUS_UP, 0x00)
    t_pps2 = c.spi_free + 20000.0
    c.pps_base.append((t_pps2, f + 1))
    c.arm(t_pps2, f + 1)
    after = [c.key(f + 1, 0, y) for y in range(5, 10)]
    for k in after:
        c.add_data(k)
    c.add_weights(slot_count(after[0]), t_pps2 + 8000.0)
    c.compare = after
    entries = [(port_counter(p, FRAMES_OK), None) for p in range(4)] + \
              [(DATA_SECTIONS, 16 * len(after)), (GROUPS_ISSUED, NGROUP * len(after))]
    t = finish_counters(c, c.marker_ns(after[-1]) - 6000.0, entries)
    c.end_ns = max(t, c.marker_ns(after[-1]) + 30000.0) + 2000.0
    c.counted_from = t_start
    return c


def make_xcheck():
    c = Case("tb_xcheck", """
A short run for the four-state simulator: the identifier is read, time is
loaded, and the first marker goes out. There is no compare window. Run it with
+xcheck so that every control output is checked for X and Z after reset.
""", seed=7)
    c.start_time(c.t_pps)
    c.spi_read(c.t_pps + 9000.0, STATUS, STATUS_UP, 0x00)
    c.end_ns = 70000.0
    return c


# A setting that the image never receives, so the settings check must fail.
def make_unwritten_setting():
    c = Case("tb_unwritten_setting", """
config.txt sets precode_shift to 14, but events.txt never writes PRECODE_SHIFT,
so the image keeps its reset value of 15. The settings check must fail on this,
and it is the only check that fails. The identifier is read, time is not loaded,
and the run ends at 30 us.
""", seed=13, frame_load=None)
    c.precode_shift = 14
    c.spi_read(20000.0, 0x0000, 0x444C5250, 0x00)
    c.end_ns = 30000.0
    return c


# Markers at the smallest, a middle and the largest OUTPUT_OFFSET. No sections are
# sent, so every frame goes out fully muted.
OFFSETS = (0, 30001, 65535)
OFFSET_SETTLE_NS = 16 * TICK_NS
WRITE_SETTLE_NS = SPI_WRITE_DONE + 200.0 + OFFSET_SETTLE_NS


def make_offset(name, seed, phase):
    c = Case(name, """
OUTPUT_OFFSET is written with 0 before time is loaded, and with 30001 and then
65535 (as 0x5A5AFFFF, whose upper half is ignored) while the links run. Each
value is read back and then serves two markers, and every marker must lie
within the tolerance of its air time less the offset in force. No sections are
sent, so each expected frame is fully muted. sclk_r_phase is %d.
""" % phase, seed=seed, ppm_ref=-35 + 70 * phase, ppm_xtal=50, sclk_r_phase=phase)
    f = c.frame_load
    c.offset = OFFSETS[0]
    c.spi_write(20000.0, OUTPUT_OFFSET, OFFSETS[0])
    c.spi_read(c.spi_free, OUTPUT_OFFSET, OFFSETS[0], 0x00)
    c.spi_write(c.spi_free, FRAME_LOAD, 0x100 | f)
    c.event(c.t_pps, "pps")
    c.spi_read(c.t_pps + 3000.0, FRAME_LOAD, f, 0x00)

    # Each write is placed where no marker of the old or the new offset falls
    # within 1 us of it, so the case knows which symbols are sent.
    def near(offset, start, end):
        c.offset = offset
        return any(start - 1000.0 < c.marker_ns(k) < end + 1000.0 for k in range(key - 2, key + 200))

    key = c.key(f, 0, 0)
    settled = c.t_pps + 12 * TICK_NS
    for stage, offset in enumerate(OFFSETS):
        if stage > 0:
            start = max(c.spi_free, c.marker_at[key - 1] + 25000.0)
            while near(OFFSETS[stage - 1], start, start + WRITE_SETTLE_NS) or \
                    near(offset, start, start + WRITE_SETTLE_NS):
                start += 1000.0
            value = offset | (0x5A5A0000 if offset == 0xFFFF else 0)
            settled = c.spi_write(start, OUTPUT_OFFSET, value) + 200.0 + OFFSET_SETTLE_NS
            c.spi_read(c.spi_free, OUTPUT_OFFSET, offset, 0x00)
        c.offset = offset
        while c.marker_ns(key) < settled + 1000.0:
            key += 1
        for k in (key, key + 1):
            c.marker_at[k] = c.marker_ns(k)
        key += 2
    c.offset = OFFSETS[1]
    c.compare = sorted(c.marker_at)
    c.muted = {k: range(NGROUP) for k in c.compare}
    c.end_ns = c.marker_at[c.compare[-1]] + 27000.0
    return c


# Bad 64-byte frames on every port around each snapshot, out of phase, with the
# data sections placed around them by hand.
BAD_PERIODS = (700.0, 1100.0, 1500.0, 1900.0)
BAD_PHASES = (0.0, 290.0, 610.0, 930.0)
BURST_NS = 5000.0
CRC_WORD_NS = (FRAME_WORDS - 1) * 1000.0 / 122.88
SNAPSHOT_DONE_NS = 12000.0


def shadow(addr):
    return 0x3000 + (addr & 0x0FFF) + (0x100 if addr >= 0x2000 else 0)


def make_snapshot():
    c = Case("tb_snapshot", """
Five counter snapshots, four of them under full-rate sections with a bad
64-byte frame every 0.7 to 1.9 us on each port around the snapshot, the ports
out of phase. Two snapshots are written so that the word capture falls at the
CRC word of a symbol. After each, STATUS shows the snapshot done, and the
shadow FCS_ERRORS of all ports must fit one capture instant 69.7 to 107.4 ns
after the write's last data bit, and the shadow SYMBOLS_SENT must be equal on
links 0 and 1 and within one on links 2 and 3. The buffer counters are cleared
between the first and second snapshot. The last snapshot comes after the
traffic and must hold every bad frame since the clear, as the live counters do.
Every symbol is compared.
""", seed=11, ppm_port=(45, -70, 85, -25), ppm_ref=60, ppm_xtal=-40)
    c.start_time(c.t_pps)
    f = c.frame_load
    keys = [c.key(f, 0, y) for y in range(5, 14)]
    c.compare = keys

    # snapshots, each timed by the last data bit of its write
    def snapshot(t):
        written = c.spi_write(t, SNAPSHOT, 1)
        c.spi_read(written + SNAPSHOT_DONE_NS - SPI_READ_ISSUE, STATUS, STATUS_UP, 0x00)
        return written

    def crc_aligned(t):
        # t_s 80 ns ahead of the left CRC word, so the word capture meets it
        k = keys[0]
        while c.marker_ns(k) + CRC_WORD_NS - 80.0 - SPI_WRITE_DONE < t:
            k += 1
        return c.marker_ns(k) + CRC_WORD_NS - 80.0 - SPI_WRITE_DONE

    def check():
        c.event(c.spi_free, "snapshot_check")
        c.spi_free += 8 * SPI_READ_NS

    busy_snapshots = [snapshot(110000.0 - SPI_WRITE_DONE)]
    check()
    clear = c.spi_write(c.spi_free, BUF_COUNTER_CLEAR, 1)
    for aligned in (True, False, True):
        t = c.spi_free + 1000.0
        busy_snapshots.append(snapshot(crc_aligned(t) if aligned else t))
        check()
    if busy_snapshots[-1] + BURST_NS > c.marker_ns(keys[-1]) - 20000.0:
        sys.exit("tb_snapshot: the last busy snapshot is not under traffic")
    if abs(clear - busy_snapshots[0]) < BURST_NS + 2000.0 or abs(clear - busy_snapshots[1]) < BURST_NS + 2000.0:
        sys.exit("tb_snapshot: a burst of bad frames comes too near the counter clear")

    # bad frames first, then the sections around them
    busy = {p: [] for p in range(4)}

    def duration(length):
        return (length + GAP_BYTES + 1) * BYTE_NS * (1 + 120e-6)

    def place(p, t, length):
        moved = True
        while moved:
            moved = False
            for start, end in busy[p]:
                if t < end + 100.0 and t + duration(length) + 100.0 > start:
                    t = end + 100.0
                    moved = True
        return t

    bad = {p: [] for p in range(4)}
    for written in busy_snapshots:
        for p in range(4):
            frame = ethernet(p, bytes(46))
            frame = frame[:-1] + bytes([frame[-1] ^ 0xA5])
            t = written - BURST_NS + BAD_PHASES[p]
            while t < written + BURST_NS:
                busy[p].append((t, t + duration(len(frame))))
                bad[p].append(t + len(frame) * BYTE_NS)
                c.add_item(t, p, frame, "bad frame", fixed=True, counted=False)
                t += BAD_PERIODS[p]

    sections = [(c.t_pps + 8000.0, ("weight", slot_count(keys[0]), g), g % 4, None) for g in range(NGROUP)]
    sections += [(c.marker_ns(k) - c.lead_ns, ("data", k, layer, start, count), (layer // 2 + 2 * part) % 4, k)
                 for k in keys for layer in range(8) for part, (start, count) in enumerate(layer_parts(k, layer))]
    for target, wire, port, key in sorted(sections, key=lambda s: s[0]):
        length = c.wire_length(wire)
        options = sorted((place(p, target, length), p != port, p) for p in range(4))
        start, _, p = options[0]
        busy[p].append((start, start + duration(length)))
        if key is not None and start + duration(length) > c.marker_ns(key) - 10000.0:
            sys.exit("tb_snapshot: a section ends too close to its marker")
        c.add_item(start, p, wire, " ".join(str(x) for x in wire), key=key, fixed=True)

    # the quiet snapshot holds every bad frame since the clear, as do the live counters
    totals = [sum(1 for r0 in bad[p] if r0 > clear) for p in range(4)]
    for p in range(4):
        if any(abs(r0 - clear) < 1500.0 for r0 in bad[p]):
            sys.exit("tb_snapshot: a bad frame ends within 1.5 us of the counter clear")
    quiet = max(c.spi_free, c.marker_ns(keys[-1]) - 10000.0)
    snapshot(quiet)
    for p in range(4):
        c.spi_read(c.spi_free, shadow(port_counter(p, FCS_ERRORS)), totals[p], 0x00)
    check()
    entries = [(port_counter(p, FCS_ERRORS), totals[p]) for p in range(4)] + \
              [(PRB_EARLY, 0), (PRB_LATE, 0), (PRB_DUPLICATE, 0)]
    t = finish_counters(c, c.spi_free, entries)
    c.end_ns = max(t, c.marker_ns(keys[-1]) + 30000.0) + 2000.0
    return c


# Port 2's receive clock stops, with no reset, 30 ns after the last data bit of a
# SNAPSHOT write, in the middle of one of its bad frames, and returns 195 us later.
STOP_PORT = 2
STOP_AFTER_WRITE_NS = 30.0
STOP_IN_FRAME_NS = 250.0
STOPPED_NS = 195000.0
PORTS_SEEN_DOWN_NS = 12000.0
BUF_SHADOW_KEPT = 0x40
BUF_IN_RESET = 1 << 12


def make_snapshot_port_stop():
    c = Case("tb_snapshot_port_stop", """
Port 2's receive clock stops without a reset 30 ns after the last data bit of a
SNAPSHOT write, cutting one of its bad frames, while the other ports carry
full-rate sections and bad 64-byte frames. The snapshot must end on time with
STATUS bits 6 and 7 clear, and the shadow FCS_ERRORS of all four ports must fit
one capture instant, port 2's included. Once the port monitor has seen the stop,
BUF_STATUS shows port 2 down and LINK_DOWN of port 2 reads 1, live and in the
next snapshot. The clock returns 195 us after the stop, the cut frame is counted
as an FCS error when it does, port 2 sends bad frames again, and a snapshot
under traffic and a quiet one must be complete and exact. Port 2 carries no
sections from the stop until the next slot boundary, and every symbol is
compared. Last, the buffer domain is held in reset through a snapshot: STATUS
bit 6 must name it and its shadow must keep the last copy, and the snapshot
after the release must replace it.
""", seed=12, ppm_port=(-60, 35, 90, -15), ppm_ref=-45, ppm_xtal=70, lead_ns=90000.0)
    c.start_time(c.t_pps)
    f = c.frame_load
    keys = [c.key(f, 0, y) for y in range(5, 14)]
    c.compare = keys
    link_down_2 = port_counter(STOP_PORT, LINK_DOWN)

    def snapshot(t, status=STATUS_UP):
        written = c.spi_write(t, SNAPSHOT, 1)
        c.spi_read(written + SNAPSHOT_DONE_NS - SPI_READ_ISSUE, STATUS, status, 0x00)
        return written

    def check():
        c.event(c.spi_free, "snapshot_check")
        c.spi_free += 8 * SPI_READ_NS

    # snapshots at and during the stop
    stop_write = snapshot(110000.0 - SPI_WRITE_DONE)
    t_down = stop_write + STOP_AFTER_WRITE_NS
    busy_snapshots = [stop_write]
    check()
    seen_down = max(c.spi_free, t_down + PORTS_SEEN_DOWN_NS)
    c.event(seen_down, "ports_up B")
    c.spi_free = seen_down + SPI_READ_NS
    c.spi_read(c.spi_free, link_down_2, 1, 0x00)
    c.spi_read(c.spi_free, port_counter(0, LINK_DOWN), 0, 0x00)
    busy_snapshots.append(snapshot(c.spi_free + 1000.0))
    check()
    c.spi_read(c.spi_free, shadow(link_down_2), 1, 0x00)
    t_up = t_down + STOPPED_NS
    c.event(t_down, "port_down %d" % STOP_PORT)
    c.event(t_up, "port_up %d" % STOP_PORT)
    if c.spi_free > t_up - 5000.0:
        sys.exit("tb_snapshot_port_stop: the port comes back before its checks are done")

    # after the clock returns
    c.event(t_up + 10000.0, "ports_up F")
    c.spi_free = max(c.spi_free, t_up + 10000.0 + SPI_READ_NS)
    busy_snapshots.append(snapshot(c.spi_free + 1000.0))
    check()
    if busy_snapshots[-1] + BURST_NS > c.marker_ns(keys[-1]) - 20000.0:
        sys.exit("tb_snapshot_port_stop: the last busy snapshot is not under traffic")

    # bad frames around every busy snapshot, none on port 2 while it is down
    busy = {p: [] for p in range(4)}
    bad = {p: [] for p in range(4)}

    def duration(length):
        return (length + GAP_BYTES + 1) * BYTE_NS * (1 + 120e-6)

    def bad_frame(p, t):
        frame = ethernet(p, bytes(46))
        frame = frame[:-1] + bytes([frame[-1] ^ 0xA5])
        busy[p].append((t, t + duration(len(frame))))
        c.add_item(t, p, frame, "bad frame", fixed=True, counted=False)
        return len(frame)

    cut_start = t_down - STOP_IN_FRAME_NS
    for written in busy_snapshots:
        for p in range(4):
            t = written - BURST_NS + BAD_PHASES[p]
            while t < written + BURST_NS:
                end = t + duration(72)
                if p == STOP_PORT and end + 100.0 > cut_start and t < t_up + 1000.0:
                    t += BAD_PERIODS[p]
                    continue
                bad[p].append(t + bad_frame(p, t) * BYTE_NS)
                t += BAD_PERIODS[p]
    bad_frame(STOP_PORT, cut_start)
    bad[STOP_PORT].append(t_up)

    # sections around them, none on port 2 from the cut frame to the next slot boundary
    rejoin = c.marker_ns(c.key(f, 1, 0)) + 10000.0
    busy[STOP_PORT].append((cut_start, rejoin))
    sections = [(c.t_pps + 8000.0, ("weight", slot_count(keys[0]), g), g % 4, None) for g in range(NGROUP)]
    sections += [(c.marker_ns(k) - c.lead_ns, ("data", k, layer, start, count), (layer // 2 + 2 * part) % 4, k)
                 for k in keys for layer in range(8) for part, (start, count) in enumerate(layer_parts(k, layer))]

    def place(p, t, length):
        moved = True
        while moved:
            moved = False
            for start, end in busy[p]:
                if t < end + 100.0 and t + duration(length) + 100.0 > start:
                    t = end + 100.0
                    moved = True
        return t

    for target, wire, port, key in sorted(sections, key=lambda s: s[0]):
        length = c.wire_length(wire)
        options = sorted((place(p, target, length), p != port, p) for p in range(4))
        start, _, p = options[0]
        busy[p].append((start, start + duration(length)))
        if key is not None and start + duration(length) > c.marker_ns(key) - 10000.0:
            sys.exit("tb_snapshot_port_stop: a section ends too close to its marker")
        c.add_item(start, p, wire, " ".join(str(field) for field in wire), key=key, fixed=True)

    # quiet snapshot, exact
    totals = [len(bad[p]) for p in range(4)]
    quiet = max(c.spi_free, c.marker_ns(keys[-1]) - 10000.0)
    snapshot(quiet)
    for p in range(4):
        c.spi_read(c.spi_free, shadow(port_counter(p, FCS_ERRORS)), totals[p], 0x00)
    c.spi_read(c.spi_free, shadow(link_down_2), 1, 0x00)
    check()

    # buffer domain held in reset through a snapshot, then released
    c.spi_write(c.spi_free, DOMAIN_RESET, 1 << 4)
    snapshot(c.spi_free, STATUS_UP | BUF_SHADOW_KEPT | BUF_IN_RESET)
    for p in range(4):
        c.spi_read(c.spi_free, shadow(port_counter(p, FCS_ERRORS)), totals[p], 0x00)
    c.spi_read(c.spi_free, shadow(link_down_2), 1, 0x00)
    c.spi_write(c.spi_free, DOMAIN_RESET, 0)
    snapshot(c.spi_free + 2000.0)
    for p in range(4):
        c.spi_read(c.spi_free, shadow(port_counter(p, FCS_ERRORS)), 0, 0x00)
    c.spi_read(c.spi_free, shadow(link_down_2), 0, 0x00)
    c.end_ns = max(c.spi_free, c.marker_ns(keys[-1]) + 30000.0) + 2000.0
    return c


# The PHY model answers at addresses 1 to 4, and register r of PHY a resets to
# 0xA000 | a << 8 | r. A frame is 64 MDC periods of 416 ns.
MDIO_FRAME_NS = 64 * 416.0
MDIO_MARGIN_NS = 2000.0
MDIO_ABSENT = 9


def mdio_reset_value(phy, register):
    return 0xA000 | (phy << 8) | register


def mdio_command(read, phy, register, data=0):
    return (read << 28) | (phy << 21) | (register << 16) | data


def make_mdio():
    c = Case("tb_mdio", """
Clause-22 management through MDIO_COMMAND and MDIO_STATUS, with four PHYs at
addresses 1 to 4 and none at 9. A read while the PHYs are held in reset and a
read of the absent address give 0xFFFF with NO_RESPONSE. Writes to PHYs 1 and 3
are read back. A command written while busy is dropped, keeps MDIO_COMMAND and
sets COMMAND_DROPPED until that bit is written with 1. The crystal stops in the
data bits of a write frame, so PLL A loses lock and resets the control domain.
After it returns, MDIO_STATUS, MDIO_COMMAND and PHY_CONTROL read zero, the PHYs
have been reset, and a new command works once PHY_CONTROL is written again.
The PHY model checks the format and timing of every frame and counts the cut one.
""", seed=8, ppm_xtal=-100, frame_load=None)
    frames = [0]

    def command(t, read, phy, register, data=0, extra=0):
        # Returns the time at which the frame is surely over.
        accept = c.spi_write(t, MDIO_COMMAND, mdio_command(read, phy, register, data) | extra)
        frames[0] += 1
        return accept + MDIO_FRAME_NS + MDIO_MARGIN_NS

    def status(t, data, no_response=0, dropped=0, busy=0):
        value = (data << 16) | (dropped << 2) | (no_response << 1) | busy
        c.spi_read(t, MDIO_STATUS, value, 0x00)

    # power-up values, and a read while the PHYs are held in reset
    c.spi_read(20000.0, MDIO_COMMAND, 0, 0x00)
    status(c.spi_free, 0)
    done = command(c.spi_free, 1, 1, 2)
    status(done, 0xFFFF, no_response=1)
    c.spi_write(c.spi_free, PHY_CONTROL, 1)

    # writes to PHYs 1 and 3, the ignored command bits set
    done = command(c.spi_free, 0, 1, 4, 0x1234, extra=0xEC000000)
    c.spi_read(c.spi_free, MDIO_COMMAND, mdio_command(0, 1, 4, 0x1234), 0x00)
    status(done, 0xFFFF)
    done = command(c.spi_free, 0, 3, 9, 0xBEEF)
    done = command(done, 1, 1, 4)
    status(done, 0x1234)
    done = command(c.spi_free, 1, 3, 9)
    status(done, 0xBEEF)

    # absent PHY, then a good read clears NO_RESPONSE
    done = command(c.spi_free, 1, MDIO_ABSENT, 1)
    status(done, 0xFFFF, no_response=1)
    done = command(c.spi_free, 1, 2, 2)
    status(done, mdio_reset_value(2, 2))

    # a command while busy is dropped
    first = mdio_command(0, 2, 7, 0x5A5A)
    t = c.spi_free
    done = command(t, 0, 2, 7, 0x5A5A)
    c.spi_write(c.spi_free, MDIO_COMMAND, mdio_command(0, 4, 7, 0x0F0F))
    c.spi_read(c.spi_free, MDIO_COMMAND, first, 0x00)
    status(c.spi_free, mdio_reset_value(2, 2), dropped=1, busy=1)
    status(done, mdio_reset_value(2, 2), dropped=1)
    c.spi_write(c.spi_free, MDIO_STATUS, 0x4)
    status(c.spi_free, mdio_reset_value(2, 2))
    done = command(c.spi_free, 1, 4, 7)
    status(done, mdio_reset_value(4, 7))
    done = command(c.spi_free, 1, 2, 7)
    status(done, 0x5A5A)

    # a write command clears NO_RESPONSE
    done = command(c.spi_free, 1, MDIO_ABSENT, 3)
    status(done, 0xFFFF, no_response=1)
    done = command(c.spi_free, 0, 2, 12, 0x0001)
    status(done, 0xFFFF)

    # control domain reset in the data bits of a write frame
    done = command(c.spi_free, 0, 2, 12, 0xC3C3)
    frames[0] -= 1
    t_stop = done - MDIO_MARGIN_NS - MDIO_FRAME_NS + 21000.0
    c.event(t_stop, "xtal_stop")
    c.event(t_stop + 2000.0, "xtal_start")
    t = t_stop + 2000.0 + 15000.0
    c.event(t, "mdio_frames %d 1" % frames[0])
    c.spi_free = t
    c.spi_read(t, MDIO_STATUS, 0, 0x00)
    c.spi_read(t, MDIO_COMMAND, 0, 0x00)
    c.spi_read(t, PHY_CONTROL, 0, 0x00)
    c.spi_write(c.spi_free, PHY_CONTROL, 1)
    done = command(c.spi_free, 1, 2, 12)
    status(done, mdio_reset_value(2, 12))
    done = command(c.spi_free, 1, 1, 4)
    status(done, mdio_reset_value(1, 4))
    done = command(c.spi_free, 0, 2, 12, 0x3C3C)
    done = command(done, 1, 2, 12)
    status(done, 0x3C3C)
    c.event(c.spi_free, "mdio_frames %d 1" % frames[0])
    c.end_ns = c.spi_free + 2000.0
    return c


def main():
    parser = argparse.ArgumentParser(description="Write the cases of the top-level testbench.")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                      "..", "tests", "cases"))
    args = parser.parse_args()
    cases = [make_smoke(), make_reset_word(), make_reset_buf(), make_reset_rx(), make_port_errors(),
             make_ref_loss(), make_xcheck(), make_mdio(), make_offset("tb_offset", 9, 0),
             make_offset("tb_offset_phase1", 10, 1), make_snapshot(), make_snapshot_port_stop(),
             make_unwritten_setting()]
    for c in cases:
        c.schedule()
        resolve_counters(c)
        c.write(os.path.normpath(args.out))
        print("%s: %d frames, %d events, %d compared symbols, end %.0f ns" %
              (c.name, sum(len(c.sent[p]) for p in range(4)), len(c.events), len(c.compare), c.end_ns))


if __name__ == "__main__":
    main()
