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
CARRIER_PRBS = 0x000A
BUF_CONTROL = 0x1000
WINDOW_DEPTH = 0x1001
BUF_STATUS = 0x1003
WORD_CONTROL = 0x2000
OUTPUT_OFFSET = 0x2001
PRECODE_SHIFT = 0x2002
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
ACCESS_ERROR = 0x10
BUF_HELD = 1 << 12
CHANGING = 1 << 14
COPIES_DIFFER = 1 << 15
CARRIER_HELD = 1 << 16
BUF_CARRIER = 0x1005
WORD_CARRIER = 0x2006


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


# CARRIER
def groups_of(nprb):
    return (nprb + 3) // 4


def frame_words(nprb):
    return 4 + 225 * groups_of(nprb) + 2


def carrier_value(buf, word, target=0):
    return (target << 16) | (word << 8) | buf


# SECTIONS
# Below 54 PRBs a layer may come in one section, which happens where the split
# point falls on a multiple of the carrier.
def layer_parts(key, layer, nprb=NPRB):
    split = SPLITS[(key + layer) % len(SPLITS)]
    if split >= nprb:
        split %= nprb
    if split == 0:
        return [(0, nprb)]
    return [(0, split), (split, nprb - split)]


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


# The precoded sum of a layer mantissa m is -32768 m, shifted right by
# PRECODE_SHIFT with rounding half up and saturated to 16 bits. At the reset
# shift of 15 that is -m with exponent 0.
def precoded(m, shift):
    value = -32768 * m
    if shift > 0:
        value = (value + (1 << (shift - 1))) >> shift
    return max(-32768, min(32767, value))


def compress(values):
    exponent = 0
    while exponent < 7 and any(not -256 <= v >> exponent <= 255 for v in values):
        exponent += 1
    if exponent:
        values = [(v + (1 << (exponent - 1))) >> exponent for v in values]
    return exponent, [max(-256, min(255, v)) for v in values]


def link_frame(key, link, muted=(), nprb=NPRB, shift=15, precode=None):
    frame, slot, symbol = split_key(key)
    groups = groups_of(nprb)
    words = [0xF628, 0x9D17, ((frame % 256) << 8) | slot,
             (link << 12) | (symbol << 8) | ((nprb % 4) << 4) | groups]
    mute_map = 0
    for g in range(groups):
        mute = g in muted
        mute_map |= mute << g
        words.append((mute << 15) | g)
        for j in range(4):
            prb = 4 * g + j
            for antenna in range(4 * link, 4 * link + 4):
                if mute or prb >= nprb:
                    words += [0] * 14
                    continue
                if precode is None:
                    values = []
                    for sc in range(12):
                        for iq in range(2):
                            values.append(precoded(mantissa(key, antenna % 8, prb, sc, iq), shift))
                else:
                    values = precode(prb, antenna)
                exponent, values = compress(values)
                block = pack_bits([exponent], 8) + pack_bits(values, 9)
                words += [int.from_bytes(block[2 * i:2 * i + 2], "big") for i in range(14)]
    words.append(mute_map)
    words.append(crc16(words[2:]))
    assert len(words) == frame_words(nprb)
    return words


# CASE
class Case:
    def __init__(self, name, notes, seed, ppm_port=(0, 0, 0, 0), ppm_ref=0, ppm_xtal=0,
                 sclk_r_phase=0, frame_load=37, t_pps=40000.0, lead_ns=55000.0, nprb=NPRB):
        self.name = name
        self.nprb = nprb
        self.carriers = [(0.0, nprb)]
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
        self.framer_muted = {}    # groups that the framers mute, of those in muted
        self.marker_at = {}
        self.earlier = []         # (marker_ns, key, muted) of a frame whose key is marked again later

    # time base
    def marker_ns(self, key):
        if key in self.marker_at:
            return self.marker_at[key]
        t_pps, frame = [b for b in self.pps_base if b[1] * 280 <= key][-1]
        ticks = (key // 280 - frame) * TICKS_FRAME + ((key % 280) // 14) * TICKS_SLOT + symbol_start(key % 14)
        return t_pps + (ticks - self.offset) * TICK_NS / (1 + self.ppm_ref * 1e-6)

    def key(self, frame, slot, symbol):
        return frame * 280 + slot * 14 + symbol

    # carrier in force for a marker at t
    def carrier_at(self, t):
        return [n for start, n in self.carriers if start <= t][-1]

    def key_carrier(self, key):
        return self.carrier_at(self.marker_ns(key))

    # register access
    def spi(self, t, text, length):
        start = max(t, self.spi_free)
        self.events.append((start, text))
        self.spi_free = start + length
        return start

    def spi_write(self, t, addr, value):
        start = self.spi(t, "spi_write %04X %08X" % (addr, value), SPI_WRITE_NS)
        return start + SPI_WRITE_DONE

    def spi_read(self, t, addr, value=None, status=None, mask=None):
        text = "spi_read %04X %s %s" % (addr, "x" if value is None else "%08X" % value,
                                       "x" if status is None else "%02X" % status)
        if mask is not None:
            text += " %08X" % (mask & 0xFFFFFFFF)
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
        if parts is None:
            parts = layer_parts(key, layer, self.key_carrier(key))
        for part, (start, count) in enumerate(parts):
            self.add_item(target, (layer // 2 + 2 * part) % 4, ("data", key, layer, start, count),
                          "data %d layer %d PRBs %d to %d" % (key, layer, start, start + count - 1), key=key)

    def add_data(self, key, lead=None):
        lead = self.lead_ns if lead is None else lead
        for layer in range(8):
            self.add_layer(self.marker_ns(key) - lead, key, layer)

    def add_weights(self, slots, target, nprb=NPRB):
        for g in range(groups_of(nprb)):
            self.add_item(target, g % 4, ("weight", slots, g), "weight slot %d group %d" % (slots, g))

    # Weights and data for keys, none before not_before. The weights of a slot
    # follow the carrier of its first key.
    def traffic(self, keys, weight_lead=80000.0, not_before=None):
        not_before = self.t_pps + 8000.0 if not_before is None else not_before
        first_slots = set()
        for k in keys:
            if slot_count(k) not in first_slots:
                first_slots.add(slot_count(k))
                target = self.marker_ns(slot_count(k) * 14) - weight_lead
                self.add_weights(slot_count(k), max(target, not_before), self.key_carrier(k))
            self.add_data(k, min(self.lead_ns, self.marker_ns(k) - not_before))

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

    def frames_ok(self, port, before=1e18):
        return sum(1 for s in self.sent[port]
                   if s[2]["counted"] and s[2]["cut"] is None and self.counted_from < s[0] < before)

    # output
    def expected_frame(self, key, link):
        return link_frame(key, link, self.muted.get(key, ()), self.key_carrier(key), self.precode_shift)

    # Compared frames in marker order as (marker_ns, key, muted), with muted None
    # where the frame follows from the key.
    def frames(self):
        frames = [(self.marker_ns(k), k, None) for k in self.compare] + list(self.earlier)
        return sorted(frames, key=lambda f: (f[0], f[1]))

    def compare_window(self):
        frames = self.frames()
        if not frames:
            return 0.0, -1.0
        return frames[0][0] - 15000.0, frames[-1][0] + 15000.0

    def write(self, root):
        folder = os.path.join(root, self.name)
        os.makedirs(folder, exist_ok=True)
        frames = self.frames()
        compare_from, compare_to = self.compare_window()
        with open(os.path.join(folder, "config.txt"), "w") as f:
            f.write(HEADER)
            settings = [("seed", self.seed), ("nprb", self.nprb), ("output_offset", self.offset),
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
                for marker, key, muted in frames:
                    frame, slot, symbol = split_key(key)
                    f.write("frame %d slot %d symbol %d marker_ns %.0f\n" % (frame % 256, slot, symbol, marker))
                    if muted is None:
                        words = self.expected_frame(key, link)
                    else:
                        words = link_frame(key, link, muted, self.carrier_at(marker), self.precode_shift)
                    f.write(" ".join("%04X" % w for w in words) + "\n")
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


# CARRIER CHANGES
# Room left in the SPI queue for the STATUS polls of carrier_wait. A change takes
# a few microseconds, so one or two polls are expected.
CARRIER_WAIT_NS = 3 * SPI_READ_NS
WORD_NS = 1000.0 / 122.88
CARRIER_T_PPS = 100000.0
MARKER_CLEAR_NS = 3000.0     # a write that starts or stops the links keeps this far from any marker
RESUME_NS = 10000.0          # a hold released this far ahead of a marker resumes the links at it
HOLD_END_NS = 8000.0         # latest end of a hold after the write that completes the change
COPY_MASK = 0xFFFFC0FF       # CARRIER_PRBS without the word-domain copy
NOT_DIFFER = ~COPIES_DIFFER & 0xFFFFFFFF


def frame_ns(nprb):
    return frame_words(nprb) * WORD_NS


# Returns the instant at which the write is carried out.
def set_carrier(c, t, nprb, wait=True):
    done = c.spi_write(t, CARRIER_PRBS, nprb)
    c.carriers.append((done, nprb))
    if wait:
        c.event(c.spi_free, "carrier_wait")
        c.spi_free += CARRIER_WAIT_NS
    return done


def write_done_at(c, done, addr, value):
    if done - SPI_WRITE_DONE < c.spi_free:
        sys.exit("%s: the write of %04X cannot land at %.0f ns" % (c.name, addr, done))
    return c.spi_write(done - SPI_WRITE_DONE, addr, value)


def check_carrier(c, nprb, status=STATUS_UP):
    c.spi_read(c.spi_free, CARRIER_PRBS, carrier_value(nprb, nprb), 0x00)
    c.spi_read(c.spi_free, BUF_CARRIER, nprb, 0x00)
    c.spi_read(c.spi_free, WORD_CARRIER, nprb, 0x00)
    c.spi_read(c.spi_free, STATUS, status, 0x00)


# The carrier of config.txt is set first. The read after carrier_wait is the
# first access after the change ends.
def carrier_start(c):
    c.spi_read(20000.0, 0x0000, 0x444C5250, 0x00)
    set_carrier(c, c.spi_free, c.nprb)
    c.spi_read(c.spi_free, BUF_CARRIER, c.nprb, 0x00)
    c.spi_read(c.spi_free, WORD_CARRIER, c.nprb, 0x00)
    c.spi_read(c.spi_free, CARRIER_PRBS, carrier_value(c.nprb, c.nprb), 0x00)


def arm_time(c, t_pps, frame):
    if c.spi_free > t_pps - 18000.0:
        sys.exit("%s: the register writes run into the time load at %.0f ns" % (c.name, t_pps))
    c.arm(t_pps, frame)


# Last key whose marker lies at or before t, counting from first.
def key_at(c, t, first):
    k = first
    while c.marker_ns(k + 1) <= t:
        k += 1
    return k


# Earliest instant from t that lies at least 1 us after the CRC word of the frame
# before and clear of the markers on both sides.
def idle_time(c, t, first, ahead=MARKER_CLEAR_NS):
    while True:
        k = key_at(c, t, first)
        if c.marker_ns(k) <= t:
            end = c.marker_ns(k) + frame_ns(c.key_carrier(k)) + 1000.0
            if t < end:
                t = end
                continue
            k += 1
        if c.marker_ns(k) - t < ahead:
            t = c.marker_ns(k) + MARKER_CLEAR_NS
            continue
        return t


# Keys whose markers the links send, when they send none inside the holds given
# as (start, end, settle). A marker nearer a start than MARKER_CLEAR_NS, or less
# than settle after an end, could go either way, so the case must avoid it.
def sent_keys(c, keys, holds):
    sent = []
    for k in keys:
        m = c.marker_ns(k)
        held = False
        for start, end, settle in holds:
            if abs(m - start) < MARKER_CLEAR_NS or end - MARKER_CLEAR_NS < m < end + settle:
                sys.exit("%s: marker of %d at %.0f ns is too near a hold from %.0f to %.0f ns" %
                         (c.name, k, m, start, end))
            held = held or start < m < end
        if not held:
            sent.append(k)
    return sent


# First keys with time for their sections after not_before.
def keys_after(c, not_before, first, count, lead=65000.0):
    k = key_at(c, not_before, first) + 1
    while c.marker_ns(k) < not_before + lead:
        k += 1
    return list(range(k, k + count))


def mute_all_but(c, keys, loaded):
    c.muted = {k: range(groups_of(c.key_carrier(k))) for k in keys if k not in loaded}


def data_sections(c):
    return sum(1 for item in c.items if isinstance(item["wire"], tuple) and item["wire"][0] == "data")


def make_carrier_settings():
    c = Case("tb_carrier_settings", """
The carrier is set to 51 PRBs during configuration, with OUTPUT_OFFSET at 3000,
PRECODE_SHIFT at 14 and port 3 disabled in BUF_CONTROL. Four symbols are
precoded at 51 PRBs. The host then closes acceptance, disables the links and
changes the carrier to 38 PRBs. After the change, CARRIER_PRBS, both copies,
OUTPUT_OFFSET, PRECODE_SHIFT, BUF_CONTROL and WORD_CONTROL must read as the host
left them. Acceptance and links are enabled again, the weights are sent again,
and four symbols are precoded at 38 PRBs. The first marker after the links are
enabled must be at offset 3000 on all four links and of one symbol. Every frame
sent from the first symbol at 51 PRBs to the last at 38 is compared, at shift 14.
""", seed=14, ppm_port=(25, -55, 70, -10), ppm_ref=55, ppm_xtal=-30, nprb=51, t_pps=CARRIER_T_PPS + 20000.0)
    c.offset = 3000
    c.precode_shift = 14
    carrier_start(c)
    c.spi_write(c.spi_free, OUTPUT_OFFSET, c.offset)
    c.spi_write(c.spi_free, PRECODE_SHIFT, c.precode_shift)
    c.spi_write(c.spi_free, BUF_CONTROL, 0x71)
    c.spi_read(c.spi_free, BUF_CONTROL, 0x71, 0x00)
    arm_time(c, c.t_pps, c.frame_load)
    c.block(3, 0.0, 1e12)
    f = c.frame_load
    first = c.key(f, 0, 0)
    before = [c.key(f, 0, y) for y in range(7, 11)]
    c.traffic(before)

    # host procedure
    c.spi_write(c.marker_ns(before[-1]) - 6000.0, BUF_CONTROL, 0x70)
    off = write_done_at(c, idle_time(c, c.spi_free + SPI_WRITE_DONE, first), WORD_CONTROL, 0)
    set_carrier(c, c.spi_free, 38)
    check_carrier(c, 38)
    c.spi_read(c.spi_free, OUTPUT_OFFSET, c.offset, 0x00)
    c.spi_read(c.spi_free, PRECODE_SHIFT, c.precode_shift, 0x00)
    c.spi_read(c.spi_free, BUF_CONTROL, 0x70, 0x00)
    c.spi_read(c.spi_free, WORD_CONTROL, 0, 0x00)
    c.spi_write(c.spi_free, BUF_CONTROL, 0x71)
    on = write_done_at(c, idle_time(c, c.spi_free + SPI_WRITE_DONE, first), WORD_CONTROL, 1)

    after = keys_after(c, on, first, 4)
    c.traffic(after, not_before=on + 2000.0)
    c.compare = sent_keys(c, range(before[0], after[-1] + 1), [(off, on, MARKER_CLEAR_NS)])
    mute_all_but(c, c.compare, before + after)
    entries = [(port_counter(p, FCS_ERRORS), 0) for p in range(4)] + \
              [(port_counter(p, MALFORMED), 0) for p in range(4)] + \
              [(port_counter(3, FRAMES_OK), 0), (PRB_DUPLICATE, 0), (DATA_SECTIONS, data_sections(c)),
               (GROUPS_ISSUED, groups_of(51) * len(before) + groups_of(38) * len(after))]
    t = finish_counters(c, c.marker_ns(after[-1]) - 6000.0, entries)
    c.end_ns = max(t, c.marker_ns(c.compare[-1]) + 30000.0) + 2000.0
    return c


def make_carrier_refused():
    c = Case("tb_carrier_refused", """
At 24 PRBs, CARRIER_PRBS is written with 0, 57 and 0x00010018 while the links
run. Each write must be refused: ACCESS_ERROR is set, CARRIER_PRBS still reads
24 in both copies, and the frames go on unchanged. Then the buffer domain is
held in reset, so that a change cannot complete, and 11 is written. STATUS
must show the change in progress and the data path held, CARRIER_PRBS must
show 11 as the value being set with the buffer copy still 24, and a write of
38 during the change must be refused. When the buffer domain is released, the
change must complete with 11 in both copies. The weights are sent again and
four symbols are precoded at 11 PRBs. Every frame from the first symbol at 24
PRBs to the last at 11 is compared.
""", seed=15, ppm_port=(-35, 80, -65, 15), ppm_ref=-25, ppm_xtal=85, nprb=24, t_pps=CARRIER_T_PPS)
    carrier_start(c)
    arm_time(c, c.t_pps, c.frame_load)
    f = c.frame_load
    first = c.key(f, 0, 0)
    before = [c.key(f, 0, y) for y in range(5, 9)]
    c.traffic(before)

    # values outside 1 to 56, while the links run
    for value in (0, 57, 0x00010018):
        c.spi_write(c.spi_free, CARRIER_PRBS, value)
        c.spi_read(c.spi_free, STATUS, STATUS_UP | ACCESS_ERROR, 0x00)
        c.spi_read(c.spi_free, CARRIER_PRBS, carrier_value(24, 24), 0x00)
        c.spi_write(c.spi_free, STATUS, ACCESS_ERROR)
        c.spi_read(c.spi_free, STATUS, STATUS_UP, 0x00)
    if c.spi_free > c.marker_ns(before[-1]):
        sys.exit("tb_carrier_refused: the refused writes outlast the traffic")

    # a write during a change that the held buffer domain keeps open
    c.spi_write(c.marker_ns(before[-1]) + frame_ns(24) + 2000.0, DOMAIN_RESET, 1 << 4)
    hold = set_carrier(c, idle_time(c, c.spi_free + SPI_WRITE_DONE, first) - SPI_WRITE_DONE, 11, wait=False)
    busy = STATUS_UP | BUF_HELD | CHANGING | CARRIER_HELD
    c.spi_read(c.spi_free, STATUS, busy, 0x00, NOT_DIFFER)
    c.spi_read(c.spi_free, CARRIER_PRBS, carrier_value(24, 0, 11), 0x00, COPY_MASK)
    c.spi_write(c.spi_free, CARRIER_PRBS, 38)
    c.spi_read(c.spi_free, STATUS, busy | ACCESS_ERROR, 0x00, NOT_DIFFER)
    c.spi_read(c.spi_free, CARRIER_PRBS, carrier_value(24, 0, 11), 0x00, COPY_MASK)
    c.spi_read(c.spi_free, BUF_CARRIER, 0xDEADDEAD, 0x01)
    c.spi_read(c.spi_free, WORD_CARRIER, None, 0x00)
    release = write_done_at(c, idle_time(c, c.spi_free + SPI_WRITE_DONE, first, RESUME_NS), DOMAIN_RESET, 0)
    c.event(c.spi_free, "carrier_wait")
    c.spi_free += CARRIER_WAIT_NS
    check_carrier(c, 11, STATUS_UP | ACCESS_ERROR)
    c.spi_write(c.spi_free, STATUS, ACCESS_ERROR)
    c.spi_read(c.spi_free, STATUS, STATUS_UP, 0x00)

    after = keys_after(c, release, first, 4)
    c.traffic(after, not_before=release + HOLD_END_NS + 2000.0)
    c.compare = sent_keys(c, range(before[0], after[-1] + 1), [(hold, release, RESUME_NS)])
    mute_all_but(c, c.compare, before + after)
    entries = [(port_counter(p, FCS_ERRORS), 0) for p in range(4)] + \
              [(port_counter(p, MALFORMED), 0) for p in range(4)] + [(PRB_DUPLICATE, 0)]
    t = finish_counters(c, c.marker_ns(after[-1]) - 6000.0, entries)
    c.end_ns = max(t, c.marker_ns(c.compare[-1]) + 30000.0) + 2000.0
    return c


# Holds one domain in reset, reads its carrier copy and one register while held,
# releases it and reads again at once. Returns the time of the release.
def carrier_reset(c, t, bit, copy_addr, reg_addr, reg_reset, reg_other, nprb):
    held = 1 << bit
    c.spi_write(t, DOMAIN_RESET, held)
    if copy_addr is not None:
        c.spi_read(c.spi_free, copy_addr, 0xDEADDEAD, 0x01)
        c.spi_read(c.spi_free, reg_addr, 0xDEADDEAD, 0x01)
        c.spi_write(c.spi_free, reg_addr, reg_other)
        c.spi_read(c.spi_free, STATUS, STATUS_UP | ACCESS_ERROR | (held << 8), 0x00)
    else:
        c.spi_read(c.spi_free, STATUS, STATUS_UP | (held << 8), 0x00)
    release = c.spi_write(c.spi_free, DOMAIN_RESET, 0)
    if copy_addr is not None:
        c.spi_read(c.spi_free, copy_addr, nprb)
        c.spi_read(c.spi_free, reg_addr, reg_reset, 0x00)
        check_carrier(c, nprb, STATUS_UP | ACCESS_ERROR)
        c.spi_write(c.spi_free, STATUS, ACCESS_ERROR)
        c.spi_read(c.spi_free, STATUS, STATUS_UP, 0x00)
    return release


def make_carrier_resets():
    c = Case("tb_carrier_resets", """
At 24 PRBs in mid-traffic, the word domain, the buffer domain and the receive
domain of port 2 are reset one at a time through DOMAIN_RESET. Port 2 is silent
from its reset to the next slot boundary, in case the image takes the reset
for a lost port. While a far
domain is held, its carrier copy and one register answer 0xDEADDEAD with status
01. At once after each release, the domain's own copy (or port 2's FRAMES_OK)
is read, carried out or answered as in reset, and CARRIER_PRBS, BUF_CARRIER and
WORD_CARRIER must all still read 24. The first access after the carrier change
of the configuration also reads a copy. No port carries sections while the
buffer domain is held, or port 2 while it is reset, so FRAMES_OK of port 2 is
known at its release. The weights are sent again after the buffer domain reset,
and every symbol from 45 us after the word domain release whose sections all
come after the buffer domain release is compared at 24 PRBs, including those
around the port reset.
""", seed=16, ppm_port=(70, -20, -85, 40), ppm_ref=35, ppm_xtal=-75, nprb=24, t_pps=CARRIER_T_PPS)
    carrier_start(c)
    arm_time(c, c.t_pps, c.frame_load)
    f = c.frame_load
    first = c.key(f, 0, 0)

    # word domain, then buffer domain
    word_release = carrier_reset(c, c.marker_ns(c.key(f, 0, 6)) + 5000.0, 5, WORD_CARRIER, WORD_CONTROL,
                                 1, 0, 24)
    t_buf = c.marker_ns(key_at(c, c.spi_free, first) + 1) + 5000.0
    early = [k for k in range(c.key(f, 0, 5), c.key(f, 0, 14))
             if c.marker_ns(k) - c.lead_ns + 20000.0 < t_buf - 3000.0]
    c.traffic(early)
    buf_release = carrier_reset(c, t_buf, 4, BUF_CARRIER, WINDOW_DEPTH, 14, 5, 24)
    for p in range(4):
        c.block(p, t_buf - 2000.0, buf_release + 1000.0)
    c.counted_from = buf_release

    # compared symbols, with the port reset among them
    not_before = buf_release + 2500.0
    keys = keys_after(c, max(not_before, word_release + 45000.0 - 40000.0), first, 8)
    c.traffic(keys, not_before=not_before)
    # Port 2 stays silent until the next slot boundary of the marker time, in case
    # the image treats its reset as a lost port.
    t_rx = c.marker_ns(keys[3]) + 5000.0
    c.block(2, t_rx - 2000.0, c.marker_ns((slot_count(keys[3]) + 1) * 14) + 10000.0)
    c.schedule()
    if c.spi_free > t_rx:
        sys.exit("tb_carrier_resets: the buffer domain reset runs into the port reset")
    c.spi_write(t_rx, DOMAIN_RESET, 1 << 2)
    c.spi_read(c.spi_free, STATUS, STATUS_UP | (1 << 10), 0x00)
    c.spi_write(c.spi_free, DOMAIN_RESET, 0)
    c.spi_read(c.spi_free, port_counter(2, FRAMES_OK), c.frames_ok(2, t_rx), 0x00)
    check_carrier(c, 24)
    c.compare = keys
    entries = [(port_counter(p, FRAMES_OK), None) for p in range(4)] + \
              [(port_counter(p, FCS_ERRORS), 0) for p in range(4)] + \
              [(port_counter(p, MALFORMED), 0) for p in range(4)] + [(PRB_DUPLICATE, 0)]
    t = finish_counters(c, c.marker_ns(keys[-1]) - 6000.0, entries)
    c.end_ns = max(t, c.marker_ns(c.compare[-1]) + 30000.0) + 2000.0
    return c


def make_carrier_ctl_reset():
    c = Case("tb_carrier_ctl_reset", """
At 38 PRBs in mid-traffic the crystal stops for 2 us, so PLL A loses lock and
resets the control domain. The data path runs on, and CARRIER_PRBS must read 38
in both copies afterwards. The reference then stops for 30 us and returns, time
is loaded again, and the links must come back at 38 PRBs (10 groups, PRB field
2, 2,256 words) with both copies at 38. Next, with the buffer domain held in
reset so that the change stays open, the carrier is changed to 24 and the
crystal stops again. After the control domain reset, STATUS must show the data
path held with no change in progress, the buffer copy must still read 38, and
no marker may leave while it is held. A new change to 24 then completes, the
weights are sent again, and symbols at 24 PRBs are compared. Every frame from
the first symbol at 38 PRBs to the last at 24 is compared.
""", seed=17, ppm_port=(-90, 5, 50, -45), ppm_ref=80, ppm_xtal=-55, nprb=38, t_pps=CARRIER_T_PPS)
    carrier_start(c)
    arm_time(c, c.t_pps, c.frame_load)
    f = c.frame_load
    first = c.key(f, 0, 0)
    phase_a = [c.key(f, 0, y) for y in range(5, 8)]
    c.traffic(phase_a)

    # control domain reset while 38 PRBs run
    t_stop = c.marker_ns(phase_a[1]) + 5000.0
    if c.spi_free > t_stop - 1000.0:
        sys.exit("tb_carrier_ctl_reset: an SPI access meets the crystal stop")
    c.event(t_stop, "xtal_stop")
    c.event(t_stop + 2000.0, "xtal_start")
    c.spi_free = t_stop + 17000.0
    check_carrier(c, 38)

    # reference loss and a new time load
    ref_stop = idle_time(c, max(c.spi_free, c.marker_ns(phase_a[-1])), first)
    ref_start = ref_stop + 30000.0
    c.event(ref_stop, "ref_stop")
    c.event(ref_start, "ref_start")
    c.spi_free = ref_start + 100000.0
    c.spi_read(c.spi_free, STATUS, STATUS_UP | 0x01, 0x00)
    c.spi_write(c.spi_free, STATUS, 0x01)
    check_carrier(c, 38)
    t_pps2 = c.spi_free + 20000.0
    c.pps_base.append((t_pps2, f + 1))
    arm_time(c, t_pps2, f + 1)
    first2 = c.key(f + 1, 0, 0)
    phase_b = [c.key(f + 1, 0, y) for y in range(5, 8)]
    c.traffic(phase_b, not_before=t_pps2 + 8000.0)

    # control domain reset in the middle of a change
    c.spi_write(c.marker_ns(phase_b[-1]) + frame_ns(38) + 2000.0, DOMAIN_RESET, 1 << 4)
    hold = set_carrier(c, idle_time(c, c.spi_free + SPI_WRITE_DONE, first2) - SPI_WRITE_DONE, 24, wait=False)
    c.spi_read(c.spi_free, STATUS, STATUS_UP | BUF_HELD | CHANGING | CARRIER_HELD, 0x00, NOT_DIFFER)
    t_cut = c.spi_free + 1000.0
    c.event(t_cut, "xtal_stop")
    c.event(t_cut + 2000.0, "xtal_start")
    c.spi_free = t_cut + 17000.0
    c.spi_read(c.spi_free, STATUS, STATUS_UP | CARRIER_HELD, 0x00, NOT_DIFFER)
    c.spi_read(c.spi_free, CARRIER_PRBS, carrier_value(38, 0), 0x00, COPY_MASK)
    c.spi_read(c.spi_free, BUF_CARRIER, 38, 0x00)
    c.spi_read(c.spi_free, WORD_CARRIER, None, 0x00)
    c.spi_read(c.spi_free + 60000.0, STATUS, STATUS_UP | CARRIER_HELD, 0x00, NOT_DIFFER)
    again = set_carrier(c, idle_time(c, c.spi_free + SPI_WRITE_DONE, first2, RESUME_NS) - SPI_WRITE_DONE, 24)
    check_carrier(c, 24)

    phase_d = keys_after(c, again, first2, 3)
    c.traffic(phase_d, not_before=again + HOLD_END_NS + 2000.0)
    keys = [k for k in range(phase_a[0], phase_a[-1] + 20) if c.marker_ns(k) < ref_stop]
    keys += sent_keys(c, range(c.key(f + 1, 0, 2), phase_d[-1] + 1), [(hold, again, RESUME_NS)])
    c.compare = keys
    mute_all_but(c, keys, phase_a + phase_b + phase_d)
    entries = [(port_counter(p, FCS_ERRORS), 0) for p in range(4)] + \
              [(port_counter(p, MALFORMED), 0) for p in range(4)] + [(PRB_DUPLICATE, 0)]
    t = finish_counters(c, c.marker_ns(phase_d[-1]) - 6000.0, entries)
    c.end_ns = max(t, c.marker_ns(keys[-1]) + 30000.0) + 2000.0
    return c


# Word domain releases and carrier change releases placed at these leads before
# a marker, at the last data bit of the releasing write. The carrier change ends
# one request and acknowledge round trip after its buffer domain release, so its
# leads are longer. Each set spans more than the 16 word clocks of the hazard.
WORD_RELEASE_LEADS = (20.0, 40.0, 60.0, 80.0, 100.0, 120.0, 140.0, 160.0, 180.0, 200.0, 220.0)
CHANGE_RELEASE_LEADS = (100.0, 150.0, 200.0, 250.0, 300.0, 350.0, 400.0, 450.0, 500.0, 550.0, 600.0)


def make_carrier_marker_k4(name, seed, phase):
    c = Case(name, """
Word domain resets, and carrier changes between 24 and 11 PRBs, are released
just before a marker, at leads of 20 to 220 ns (word domain) and 100 to 600 ns
(buffer domain release that ends the change) from the last data bit of the
releasing write. The carrier changes are held open by a buffer domain reset
until that release. After every release the four links must start on the same
marker, and every frame is checked for its format at the carrier in force. No
sections are sent, so every frame is fully muted, and there is no compare
window. sclk_r_phase is %d.
""" % phase, seed=seed, ppm_ref=20 - 40 * phase, ppm_xtal=-45, sclk_r_phase=phase, nprb=24,
             t_pps=CARRIER_T_PPS)
    carrier_start(c)
    arm_time(c, c.t_pps, c.frame_load)
    first = c.key(c.frame_load, 0, 0)
    t = c.spi_free

    for lead in WORD_RELEASE_LEADS:
        start = idle_time(c, t, first)
        c.spi_write(start, DOMAIN_RESET, 1 << 5)
        k = key_at(c, c.spi_free + SPI_WRITE_DONE + 1000.0, first) + 1
        write_done_at(c, c.marker_ns(k) - lead, DOMAIN_RESET, 0)
        c.spi_read(c.spi_free, WORD_CARRIER, c.carriers[-1][1], 0x00)
        t = c.marker_ns(k + 1) + frame_ns(c.carriers[-1][1]) + 1000.0

    nprb = c.nprb
    for lead in CHANGE_RELEASE_LEADS:
        nprb = 11 if nprb == 24 else 24
        start = idle_time(c, t, first)
        c.spi_write(start, DOMAIN_RESET, 1 << 4)
        set_carrier(c, c.spi_free, nprb, wait=False)
        k = key_at(c, c.spi_free + SPI_WRITE_DONE + 1000.0, first) + 1
        write_done_at(c, c.marker_ns(k) - lead, DOMAIN_RESET, 0)
        c.event(c.spi_free, "carrier_wait")
        c.spi_free += CARRIER_WAIT_NS
        c.spi_read(c.spi_free, BUF_CARRIER, nprb, 0x00)
        c.spi_read(c.spi_free, WORD_CARRIER, nprb, 0x00)
        t = max(c.spi_free, c.marker_ns(k + 1) + frame_ns(nprb) + 1000.0)
    c.end_ns = t + 2000.0
    return c


# TIME MOVES
WEIGHT_EARLY, WEIGHT_LATE = 0x1036, 0x1037
WORD_COUNTER_CLEAR = 0x2005
REF_PRESENT = 0x02
SYMBOLS_SENT, MUTED_SCHEDULER, MUTED_FRAMER, STALE = range(4)


def link_counter(link, k):
    return 0x2010 + 4 * link + k


# Markers of keys under the time base set at t_base to the start of frame, with offset.
def pin_markers(c, keys, t_base, frame, offset):
    for k in keys:
        ticks = (k // 280 - frame) * TICKS_FRAME + ((k % 280) // 14) * TICKS_SLOT + symbol_start(k % 14)
        c.marker_at[k] = t_base + (ticks - offset) * TICK_NS / (1 + c.ppm_ref * 1e-6)


def deadline_ns(c, key):
    return c.marker_ns(key) + (4 - 384) * WORD_NS


def section_ns(nprb):
    return (8 + 14 + 8 + 28 * nprb + 4 + GAP_BYTES + 1) * BYTE_NS * (1 + 120e-6)


# Layers l and l + 4 on port l mod 4, each whole up to 53 PRBs.
def add_symbol(c, key, start):
    nprb = c.key_carrier(key)
    for layer in range(8):
        if nprb <= MAX_COUNT:
            c.add_item(start, layer % 4, ("data", key, layer, 0, nprb),
                       "data %d layer %d PRBs 0 to %d" % (key, layer, nprb - 1), key=key)
        else:
            c.add_layer(start, key, layer)


# Whole symbols whose last section on each port ends margin before the group-0 deadline.
def add_symbols_before(c, keys, margin):
    for k in keys:
        share = 2 * section_ns(c.key_carrier(k))
        add_symbol(c, k, deadline_ns(c, k) - margin - share)


def first_key_after(c, t, first):
    k = first
    while c.marker_ns(k) < t:
        k += 1
    return k


# No marker within 1 us before an OUTPUT_OFFSET write or within its settling time after.
def offset_write_clear(c, done, keys):
    return all(not done - 1000.0 < c.marker_ns(k) < done + WRITE_SETTLE_NS - SPI_WRITE_DONE + 1000.0
               for k in keys)


def make_time_reload():
    c = Case("tb_time_reload", """
At 8 PRBs with OUTPUT_OFFSET 14200, time is loaded with frame 37. After the
ports rejoin at the first slot boundary, the weights of slot 1 and symbol 5 of
slot 1 are sent, each layer in one section on port l mod 4, ending 100 us
before the symbol's deadline, and the symbol is precoded. Then FRAME_LOAD arms
frame 36 and the next 1PPS, about 12 us after the write, loads it, so the
marker time jumps back by more than a frame. After the next slot boundary of
the new time, the weights of slot 1 and symbols 4 and 5 of slot 1 are sent,
each symbol ending 80 us before its deadline. The buffer domain must realign
to the new marker, drop the sections and weights of the old time, and precode
both symbols. Every frame from the first data symbol to the last is compared,
the others fully muted, and PRB_LATE, PRB_EARLY and WEIGHT_EARLY must stay 0.
""", seed=20, ppm_port=(40, -65, 15, 90), ppm_ref=-30, ppm_xtal=55, nprb=8,
             t_pps=CARRIER_T_PPS + 20000.0)
    c.offset = 14200
    carrier_start(c)
    c.spi_write(c.spi_free, OUTPUT_OFFSET, c.offset)
    c.spi_read(c.spi_free, OUTPUT_OFFSET, c.offset, 0x00)
    arm_time(c, c.t_pps, c.frame_load)
    f1 = c.frame_load
    first = c.key(f1, 0, 13)
    groups = groups_of(c.nprb)

    # one symbol under the first time base
    before = c.key(f1, 1, 5)
    c.add_weights(slot_count(before), c.marker_ns(c.key(f1, 1, 0)) + 10000.0, c.nprb)
    add_symbols_before(c, [before], 100000.0)

    # second load, one frame back
    f2 = f1 - 1
    t_pps2 = idle_time(c, c.marker_ns(before) + 40000.0, first)
    last_old = key_at(c, t_pps2, first)
    arm_time(c, t_pps2, f2)
    pin_markers(c, range(c.key(f2, 0, 0), c.key(f2, 3, 0)), t_pps2, f2, c.offset)
    first2 = first_key_after(c, t_pps2 + 12 * TICK_NS + 1000.0, c.key(f2, 0, 0))
    if c.marker_ns(first2 - 1) > t_pps2 - 1000.0:
        sys.exit("tb_time_reload: a marker of the new time falls near the 1PPS")

    # the new slot
    after = [c.key(f2, 1, 4), c.key(f2, 1, 5)]
    c.add_weights(slot_count(after[0]), c.marker_ns(c.key(f2, 1, 0)) + 5000.0, c.nprb)
    add_symbols_before(c, after, 80000.0)

    c.compare = list(range(before, last_old + 1)) + list(range(first2, after[-1] + 1))
    mute_all_but(c, c.compare, [before] + after)
    entries = [(PRB_EARLY, 0), (PRB_LATE, 0), (PRB_DUPLICATE, 0), (WEIGHT_EARLY, 0),
               (DATA_SECTIONS, data_sections(c)), (WEIGHT_SECTIONS, 2 * groups), (GROUPS_ISSUED, 3 * groups)]
    t = finish_counters(c, c.marker_ns(after[-1]) + 5000.0, entries)
    c.end_ns = max(t, c.marker_ns(after[-1]) + 30000.0) + 2000.0
    return c


def make_time_offset_back():
    c = Case("tb_time_offset_back", """
At 6 PRBs with OUTPUT_OFFSET 3400, time is loaded and the weights of slot 0
are sent. No section is in flight when OUTPUT_OFFSET is lowered by 200 ticks
to 3200, in the gap 1 us after the frame of symbol 6, so the marker time steps
back over the marker of symbol 6 and the next marker is that of symbol 6 again.
Symbol 6 is not marked twice, and symbol 7 follows at the new offset. Then
symbols 8 and 9 are sent, each layer in one section. The buffer domain must
realign, keep the weights of slot 0, and precode both symbols, which are
compared. PRB_LATE, PRB_EARLY and WEIGHT_LATE must stay 0.
""", seed=21, ppm_port=(-25, 50, -90, 10), ppm_ref=65, ppm_xtal=-15, nprb=6,
             t_pps=CARRIER_T_PPS + 20000.0)
    old, new = 3400, 3200
    c.offset = old
    carrier_start(c)
    c.spi_write(c.spi_free, OUTPUT_OFFSET, old)
    c.spi_read(c.spi_free, OUTPUT_OFFSET, old, 0x00)
    arm_time(c, c.t_pps, c.frame_load)
    f = c.frame_load
    keys = range(c.key(f, 0, 0), c.key(f, 1, 0))
    pin_markers(c, keys, c.t_pps, f, old)
    first = first_key_after(c, c.t_pps, keys[0])
    groups = groups_of(c.nprb)
    crossed = c.key(f, 0, 6)
    data = [crossed + 2, crossed + 3]
    c.add_weights(slot_count(data[0]), c.t_pps + 8000.0, c.nprb)

    # The write lands after the CRC of the crossed symbol and must take effect
    # before the marker time is 200 ticks past its marker.
    done = idle_time(c, c.marker_ns(crossed) + 1.0, first, ahead=0.0)
    if done + WRITE_SETTLE_NS - SPI_WRITE_DONE > c.marker_ns(crossed) + 200 * TICK_NS - 500.0:
        sys.exit("tb_time_offset_back: the offset write cannot cross the marker")
    write_done_at(c, done, OUTPUT_OFFSET, new)
    c.spi_read(c.spi_free, OUTPUT_OFFSET, new, 0x00)
    pin_markers(c, range(crossed + 1, keys[-1] + 1), c.t_pps, f, new)
    if not offset_write_clear(c, done, range(crossed + 1, keys[-1] + 1)):
        sys.exit("tb_time_offset_back: a marker of the new offset falls near the write")
    c.offset = new

    for k in data:
        add_symbol(c, k, done + 2000.0)
    c.compare = data
    entries = [(PRB_EARLY, 0), (PRB_LATE, 0), (PRB_DUPLICATE, 0), (WEIGHT_EARLY, 0), (WEIGHT_LATE, 0),
               (DATA_SECTIONS, data_sections(c)), (WEIGHT_SECTIONS, groups), (GROUPS_ISSUED, 2 * groups)]
    t = finish_counters(c, c.marker_ns(data[-1]) + 5000.0, entries)
    c.end_ns = max(t, c.marker_ns(data[-1]) + 30000.0) + 2000.0
    return c


def make_time_strobe():
    c = Case("tb_time_strobe", """
At 56 PRBs time is loaded and the weights of slot 0 are sent. A 10 ms strobe
about 0.3 ms after the load restarts the frame at tick 0, so the marker time
jumps back by about eight symbols and symbols 2 to 10 of slot 0 are marked a
second time. The buffer domain must realign and drop the weights. When the
marker of symbol 7 has passed, the weights of slot 0 are sent again, and
symbols 11 and 12 (never marked before the strobe) are sent in two sections a
layer. Both must be precoded and are compared. The second set of weights must
be accepted, not counted as duplicates, and PRB_LATE, PRB_EARLY and
WEIGHT_EARLY must stay 0.
""", seed=22, ppm_port=(85, -30, -60, 20), ppm_ref=15, ppm_xtal=-80)
    c.start_time(c.t_pps)
    f = c.frame_load
    first = c.key(f, 0, 2)
    slot = slot_count(first)
    c.add_weights(slot, c.t_pps + 8000.0)

    # strobe in the quiet gap of a frame
    t_strobe = idle_time(c, c.t_pps + 300000.0, first)
    last_pre = key_at(c, t_strobe, first)
    c.event(t_strobe, "strobe")
    keys = range(c.key(f, 0, 0), c.key(f, 1, 0))
    pin_markers(c, keys, t_strobe, f, c.offset)
    if c.marker_ns(first) < t_strobe + 12 * TICK_NS or c.marker_ns(first - 1) > t_strobe - 1000.0:
        sys.exit("tb_time_strobe: a marker of the new time falls near the strobe")

    data = [last_pre + 1, last_pre + 2]
    if slot_count(data[1]) != slot:
        sys.exit("tb_time_strobe: the data symbols leave slot 0")
    start = c.marker_ns(data[0] - 4) + 1000.0
    c.add_weights(slot, start)
    for k in data:
        add_symbol(c, k, start)
    c.compare = data
    entries = [(PRB_EARLY, 0), (PRB_LATE, 0), (PRB_DUPLICATE, 0), (WEIGHT_EARLY, 0), (WEIGHT_DUPLICATE, 0),
               (DATA_SECTIONS, data_sections(c)), (WEIGHT_SECTIONS, 2 * NGROUP), (GROUPS_ISSUED, 2 * NGROUP)]
    t = finish_counters(c, c.marker_ns(data[-1]) + 5000.0, entries)
    c.end_ns = max(t, c.marker_ns(data[-1]) + 30000.0) + 2000.0
    return c


def make_time_offset_forward(name, seed, nprb):
    c = Case(name, """
At %d PRBs with OUTPUT_OFFSET 14200, time is loaded, and after the ports rejoin
the weights of slot 1 and symbol 5 of slot 1 are sent and precoded. Between two
frames OUTPUT_OFFSET is raised by 2720 ticks to 16920, so the marker time jumps
forward by about two and a half symbols and the symbols it steps over are not
sent. The word counters are cleared in the gap after the second frame at the
new offset. The weights of the next slot and the third and fourth symbols after
the new first marker are then sent, each layer in one section, complete about
40 us before their deadlines. Both must be precoded, and no group may be muted
by the framers from the clear on (MUTED_FRAMER and STALE 0 on every link).
Every frame from the first data symbol to the last is compared.
""" % nprb, seed=seed, ppm_port=(-70, 25, 60, -40), ppm_ref=45 - 90 * (seed % 2), ppm_xtal=30, nprb=nprb,
             t_pps=CARRIER_T_PPS + 20000.0)
    old, new = 14200, 16920
    c.offset = old
    carrier_start(c)
    c.spi_write(c.spi_free, OUTPUT_OFFSET, old)
    c.spi_read(c.spi_free, OUTPUT_OFFSET, old, 0x00)
    arm_time(c, c.t_pps, c.frame_load)
    f = c.frame_load
    keys = range(c.key(f, 0, 0), c.key(f, 4, 0))
    pin_markers(c, keys, c.t_pps, f, old)
    first = first_key_after(c, c.t_pps, keys[0])
    groups = groups_of(nprb)

    before = c.key(f, 1, 5)
    c.add_weights(slot_count(before), c.marker_ns(c.key(f, 1, 0)) + 10000.0, nprb)
    add_symbols_before(c, [before], 40000.0)

    # the first gap after which the data symbols fall in the next slot
    def new_marker(k):
        return c.marker_ns(k) - (new - old) * TICK_NS / (1 + c.ppm_ref * 1e-6)

    t = c.marker_ns(before) + 1.0
    while True:
        done = idle_time(c, t, first)
        late = done + WRITE_SETTLE_NS - SPI_WRITE_DONE + 1000.0
        moved = [k for k in keys if new_marker(k) > late]
        clear = all(not done - 1000.0 < new_marker(k) < late for k in keys)
        data = [moved[0] + 3, moved[0] + 4]
        if clear and slot_count(data[0]) == slot_count(data[1]) == slot_count(before) + 1:
            break
        t = c.marker_ns(key_at(c, done, first) + 1) + 1.0
    last_old = key_at(c, done, first)
    write_done_at(c, done, OUTPUT_OFFSET, new)
    c.spi_read(c.spi_free, OUTPUT_OFFSET, new, 0x00)
    pin_markers(c, range(moved[0], keys[-1] + 1), c.t_pps, f, new)
    c.offset = new

    c.add_weights(slot_count(data[0]), done + 2000.0, nprb)
    add_symbols_before(c, data, 40000.0)
    cleared = write_done_at(c, idle_time(c, c.marker_ns(moved[0] + 2) + 1.0, first), WORD_COUNTER_CLEAR, 1)
    if cleared > deadline_ns(c, data[0]) - 1000.0:
        sys.exit("%s: the word counters are cleared too late" % name)

    c.compare = list(range(before, last_old + 1)) + list(range(moved[0], data[-1] + 1))
    mute_all_but(c, c.compare, [before] + data)
    entries = [(PRB_EARLY, 0), (PRB_LATE, 0), (PRB_DUPLICATE, 0), (WEIGHT_EARLY, 0),
               (DATA_SECTIONS, data_sections(c)), (WEIGHT_SECTIONS, 2 * groups), (GROUPS_ISSUED, 3 * groups)]
    entries += [(link_counter(n, k), 0) for n in range(4) for k in (MUTED_FRAMER, STALE)]
    t = finish_counters(c, c.marker_ns(data[-1]) + 5000.0, entries)
    c.end_ns = max(t, c.marker_ns(data[-1]) + 30000.0) + 2000.0
    return c


# Sections this far ahead of their markers keep the array ahead of the links, held
# only by framer room, so a move always finds jobs outstanding.
BUSY_LEAD_NS = 200000.0


def add_ahead(c, keys, not_before):
    for k in keys:
        add_symbol(c, k, max(c.marker_ns(k) - BUSY_LEAD_NS, not_before))


def make_time_reload_busy():
    c = Case("tb_time_reload_busy", """
At 24 PRBs with OUTPUT_OFFSET 2192, time is loaded with frame 37 and symbols 5
to 10 of slot 0 are sent about 200 us ahead of their markers, so the array runs
ahead of the links until the framer buffers are full. In the gap before the
marker of symbol 8, while jobs of symbols 8 to 10 are still outstanding, a 1PPS
loads frame 35, so the marker time jumps back. Right after the 1PPS, the
weights of slot 0 and symbols 8 and 9 of frame 35 are sent. These symbols use
the buffer slots of symbols 8 and 9 of frame 37, and the weights use the same
page, so they can only be taken once the array has answered its jobs and the
old sections and weights are dropped. Both symbols must be precoded and are
compared, and PRB_LATE, PRB_EARLY and WEIGHT_EARLY must stay 0.
""", seed=26, ppm_port=(55, -15, -45, 75), ppm_ref=40, ppm_xtal=-65, nprb=24,
             t_pps=CARRIER_T_PPS + 20000.0)
    carrier_start(c)
    arm_time(c, c.t_pps, c.frame_load)
    f1 = c.frame_load
    first = c.key(f1, 0, 2)
    groups = groups_of(c.nprb)
    old = [c.key(f1, 0, y) for y in range(5, 11)]
    c.add_weights(slot_count(old[0]), c.t_pps + 8000.0, c.nprb)
    add_ahead(c, old, c.t_pps + 8000.0)

    # second load, in the gap before symbol 8
    f2 = 35
    t_pps2 = idle_time(c, c.marker_ns(old[3] - 1) + 1.0, first)
    if key_at(c, t_pps2, first) != old[3] - 1:
        sys.exit("tb_time_reload_busy: the 1PPS misses the gap before symbol 8")
    arm_time(c, t_pps2, f2)
    pin_markers(c, range(c.key(f2, 0, 0), c.key(f2, 1, 0)), t_pps2, f2, c.offset)
    new = [c.key(f2, 0, 8), c.key(f2, 0, 9)]
    if any((a - b) % 16 for a, b in zip(new, old[3:5])):
        sys.exit("tb_time_reload_busy: the new symbols miss the old buffer slots")
    c.add_weights(slot_count(new[0]), t_pps2 + 2000.0, c.nprb)
    for k in new:
        add_symbol(c, k, t_pps2 + 2000.0)

    c.compare = new
    entries = [(PRB_EARLY, 0), (PRB_LATE, 0), (PRB_DUPLICATE, 0), (WEIGHT_EARLY, 0),
               (DATA_SECTIONS, data_sections(c)), (WEIGHT_SECTIONS, 2 * groups)]
    t = finish_counters(c, c.marker_ns(new[-1]) + 5000.0, entries)
    c.end_ns = max(t, c.marker_ns(new[-1]) + 30000.0) + 2000.0
    return c


# Frames counted after each clear, and the carrier that follows. With one frame
# before the clear after a restart and two after the time load, every change
# comes an odd number of frames after the one before.
COUNTER_ROUNDS = ((3, 11), (2, 38), (4, 24))


def make_carrier_counters():
    c = Case("tb_carrier_counters", """
At 24 PRBs, time is loaded and no section is sent, so every group is muted by
the scheduler. The word counters are cleared after the first frames, and after
an odd number of frames since the last carrier change the host closes
acceptance and disables the links between two frames, reads the sixteen link
counters, changes the carrier and polls STATUS until the change is over, and
reads them again. Every counter must keep its value: SYMBOLS_SENT k and
MUTED_SCHEDULER G k on every link for the k frames since the clear, MUTED_FRAMER
and STALE 0. The links are then enabled again and the round is repeated, 24 to
11, 11 to 38 and 38 to 24 PRBs, after 5, 3 and 5 frames.
""", seed=23, ppm_port=(10, -10, 20, -20), ppm_ref=-55, ppm_xtal=35, nprb=24, t_pps=CARRIER_T_PPS)
    carrier_start(c)
    arm_time(c, c.t_pps, c.frame_load)
    f = c.frame_load
    first = c.key(f, 0, 0)
    nprb = c.nprb
    holds = []

    # frames of the time load, then one frame after every restart, before the clear
    k = first_key_after(c, c.t_pps + 12 * TICK_NS, first) + 1
    for counted, target in COUNTER_ROUNDS:
        write_done_at(c, idle_time(c, c.marker_ns(k) + 1.0, first), WORD_COUNTER_CLEAR, 1)
        last = k + counted
        c.spi_write(c.marker_ns(last) - 6000.0, BUF_CONTROL, 0xF0)
        off = write_done_at(c, idle_time(c, max(c.spi_free + SPI_WRITE_DONE, c.marker_ns(last) + 1.0), first),
                            WORD_CONTROL, 0)
        if key_at(c, off, first) != last:
            sys.exit("tb_carrier_counters: the links stop after the wrong frame")
        values = {SYMBOLS_SENT: counted, MUTED_SCHEDULER: groups_of(nprb) * counted, MUTED_FRAMER: 0, STALE: 0}
        for n in range(4):
            for kind in range(4):
                c.spi_read(c.spi_free, link_counter(n, kind), values[kind], 0x00)
        set_carrier(c, c.spi_free, target)
        nprb = target
        c.spi_read(c.spi_free, CARRIER_PRBS, carrier_value(nprb, nprb), 0x00)
        c.spi_read(c.spi_free, BUF_CARRIER, nprb, 0x00)
        c.spi_read(c.spi_free, WORD_CARRIER, nprb, 0x00)
        # Reference present (bit 1) comes up after the first whole 1 ms window, which this case outlasts.
        c.spi_read(c.spi_free, STATUS, STATUS_UP, 0x00, ~REF_PRESENT & 0xFFFFFFFF)
        for n in range(4):
            for kind in range(4):
                c.spi_read(c.spi_free, link_counter(n, kind), values[kind], 0x00)
        c.spi_write(c.spi_free, BUF_CONTROL, 0xF1)
        on = write_done_at(c, idle_time(c, c.spi_free + SPI_WRITE_DONE + 20000.0, first, RESUME_NS),
                           WORD_CONTROL, 1)
        holds.append((off, on, MARKER_CLEAR_NS))
        k = key_at(c, on, first) + 1
    sent_keys(c, range(first, k + 1), holds)
    c.end_ns = c.marker_ns(k) + frame_ns(nprb) + 3000.0
    return c


# MARKER MOVES INSIDE A FRAME
GROUPS_MUTED = 0x103A
OFFSET_RESET = 2192       # OUTPUT_OFFSET after a word domain reset
CAPTURE_NS = 100.0        # SNAPSHOT write's last data bit to the capture edges


# A symbol whose start comes less than this many ticks after the last marked one
# would cut that frame short, so every link leaves it out.
def frame_hold_ticks(nprb):
    groups = groups_of(nprb)
    return 2 + 56 * groups + (groups + 3) // 4


def ticks_between(c, early, late):
    return (late - early) * (1 + c.ppm_ref * 1e-6) / TICK_NS


# Splits keys into those the links mark and those left out, in marker order. The
# last marker sent before them may be given by its instant and carrier.
def marked_keys(c, keys, last_ns=None, last_nprb=None):
    marked = []
    left_out = []
    for k in sorted(keys, key=c.marker_ns):
        if marked:
            last_ns, last_nprb = c.marker_ns(marked[-1]), c.key_carrier(marked[-1])
        if last_ns is not None:
            gap = ticks_between(c, last_ns, c.marker_ns(k))
            hold = frame_hold_ticks(last_nprb)
            if abs(gap - hold) < 4.0:
                sys.exit("%s: the start of %d lies %.1f ticks after the last marker, too near %d" %
                         (c.name, k, gap, hold))
            if gap < hold:
                left_out.append(k)
                continue
        marked.append(k)
    return marked, left_out


# SYMBOLS_SENT, MUTED_SCHEDULER and MUTED_FRAMER of every link over the compared
# frames between a word counter clear and a capture. A frame counts at its CRC
# word and a muted group at its group word.
def link_counts(c, cleared, capture):
    compare_from, compare_to = c.compare_window()
    if cleared < compare_from or capture > compare_to:
        sys.exit("%s: the counted interval leaves the compare window" % c.name)
    counts = {SYMBOLS_SENT: 0, MUTED_SCHEDULER: 0, MUTED_FRAMER: 0}
    for marker, key, muted in c.frames():
        if muted is None:
            muted = c.muted.get(key, ())
        events = [(marker + (frame_words(c.carrier_at(marker)) - 1) * WORD_NS, SYMBOLS_SENT)]
        events += [(marker + (4 + 225 * g) * WORD_NS,
                    MUTED_FRAMER if g in c.framer_muted.get(key, ()) else MUTED_SCHEDULER) for g in muted]
        for when, kind in events:
            if abs(when - cleared) < 1000.0 or abs(when - capture) < 1000.0:
                sys.exit("%s: a count of %d falls near the clear or the capture" % (c.name, key))
            if cleared < when < capture:
                counts[kind] += 1
    return counts


# Takes every counter at one instant with SNAPSHOT, then reads the link counters
# and the given buffer counters from the shadow.
def snapshot_counters(c, done, cleared, stale, buffer_entries=()):
    written = write_done_at(c, done, SNAPSHOT, 1)
    values = link_counts(c, cleared, written + CAPTURE_NS)
    values[STALE] = stale
    c.spi_free = max(c.spi_free, written + SNAPSHOT_DONE_NS)
    for n in range(4):
        for kind in (SYMBOLS_SENT, MUTED_SCHEDULER, MUTED_FRAMER, STALE):
            c.spi_read(c.spi_free, shadow(link_counter(n, kind)), values[kind], 0x00)
    for addr, value in buffer_entries:
        c.spi_read(c.spi_free, shadow(addr), value, 0x00)
    return written


# Groups of keys that the scheduler mutes at their deadlines between two instants.
def deadline_mutes(c, keys, start, end):
    count = 0
    for k in keys:
        for g in range(groups_of(c.key_carrier(k))):
            when = deadline_ns(c, k) + 225 * g * WORD_NS
            if abs(when - start) < 1500.0 or abs(when - end) < 1500.0:
                sys.exit("%s: a deadline of %d falls near a counter clear or read" % (c.name, k))
            if start < when < end:
                count += 1
    return count


def offset_start(c, offset):
    c.offset = offset
    carrier_start(c)
    c.spi_write(c.spi_free, OUTPUT_OFFSET, offset)
    c.spi_read(c.spi_free, OUTPUT_OFFSET, offset, 0x00)
    arm_time(c, c.t_pps, c.frame_load)


def make_time_offset_inside():
    c = Case("tb_time_offset_inside", """
At 43 PRBs (11 groups, frames of 2,481 words) with OUTPUT_OFFSET 14200, time is
loaded, the weights of slot 1 are sent, and symbols 4 and 5 of slot 1 (X and
X+1) arrive early, so all their groups are issued before the marker of X, as a
read of GROUPS_ISSUED shows. The word counters are cleared in the gap before X.
OUTPUT_OFFSET is raised by 680 ticks to 14880 with a write that ends 1.8 us
after the marker of X, so under the new offset the start of X+1 falls 416 ticks
(13.5 us) after the marker of X, inside its frame and short of the 621 ticks
that the frame needs. The frame of X must leave whole and match. X+1 must not be
marked on any link, and its 11 groups, held by every framer, are dropped as
STALE. The sections of X+2 are sent after the write, and X+2 must be sent at
the new offset with its data. X-1 to X+4 are compared, the others muted. A
SNAPSHOT in the gap after X+3 must show on every link SYMBOLS_SENT 3 (X, X+2,
X+3), MUTED_SCHEDULER 11 (X+3), MUTED_FRAMER 0 and STALE 11. GROUPS_ISSUED must
end at 33, and PRB_LATE, PRB_EARLY and PRB_DUPLICATE at 0.
""", seed=27, ppm_port=(35, -80, 5, 60), ppm_ref=-50, ppm_xtal=20, nprb=43,
             t_pps=CARRIER_T_PPS + 20000.0)
    old, new = 14200, 14880
    offset_start(c, old)
    f = c.frame_load
    keys = range(c.key(f, 0, 0), c.key(f, 3, 0))
    pin_markers(c, keys, c.t_pps, f, old)
    first = first_key_after(c, c.t_pps, keys[0])
    groups = groups_of(c.nprb)
    x = c.key(f, 1, 4)

    # X and X+1 issued before the move
    c.add_weights(slot_count(x), c.marker_ns(c.key(f, 1, 0)) + 10000.0, c.nprb)
    for k in (x, x + 1):
        add_symbol(c, k, c.marker_ns(x) - 70000.0)
    cleared = write_done_at(c, idle_time(c, c.marker_ns(x - 1) + 1.0, first), WORD_COUNTER_CLEAR, 1)
    c.spi_read(c.spi_free, GROUPS_ISSUED, 2 * groups, 0x00)

    # offset write inside the frame of X
    done = write_done_at(c, c.marker_ns(x) + 1800.0, OUTPUT_OFFSET, new)
    c.spi_read(c.spi_free, OUTPUT_OFFSET, new, 0x00)
    pin_markers(c, range(x + 1, keys[-1] + 1), c.t_pps, f, new)
    c.offset = new
    if not offset_write_clear(c, done, range(x + 1, keys[-1] + 1)):
        sys.exit("tb_time_offset_inside: a marker of the new offset falls near the write")
    marked, left_out = marked_keys(c, range(x, x + 5))
    if left_out != [x + 1]:
        sys.exit("tb_time_offset_inside: X+1 is not the one symbol left out")
    add_symbol(c, x + 2, done + 1000.0)

    c.compare = [x - 1] + marked
    mute_all_but(c, c.compare, [x, x + 2])
    snapshot_counters(c, idle_time(c, c.marker_ns(x + 3) + 1.0, first), cleared, groups)
    entries = [(PRB_EARLY, 0), (PRB_LATE, 0), (PRB_DUPLICATE, 0), (DATA_SECTIONS, data_sections(c)),
               (WEIGHT_SECTIONS, groups), (GROUPS_ISSUED, 3 * groups)]
    c.end_ns = finish_counters(c, c.spi_free, entries) + 2000.0
    return c


# Ticks from a strobe to the first marker of its new time, and from the marker of
# the frame under way to that marker.
STROBE_FIRST_TICKS = 90
STROBE_INSIDE_TICKS = 114


def make_time_strobe_inside():
    c = Case("tb_time_strobe_inside", """
At 9 PRBs (3 groups, frames of 681 words) with OUTPUT_OFFSET 2118, time is
loaded, the weights of slot 0 are sent, and symbols 7, 8 and 9 of slot 0 arrive
early, so all nine groups are issued before the marker of symbol 7, as a read of
GROUPS_ISSUED shows. The word counters are cleared in the gap before symbol 7.
A 10 ms strobe 24 ticks after the marker of symbol 7 restarts the frame at tick
0, so the time moves back about six symbols and the first marker of the new
time, symbol 2, falls 114 ticks (3.7 us) after the marker of symbol 7, inside
its frame and short of the 171 ticks that the frame needs. The frame of symbol
7 must leave whole with its data. Symbol 2 of the new time must not be sent on
any link, and symbol 3 and the ones after it follow the new time. The new air
time keeps nothing, so the weights are sent again, and only symbols 5 and 6,
whose sections are sent after the strobe, carry data. Symbols 7, 8 and 9 of the
new time must go out fully muted, although groups of 8 and 9 decided under the
old time are still in the framers. Every frame from the old symbol 7 to the new
symbol 9 is compared. A SNAPSHOT after the new symbol 9 must show on every link
SYMBOLS_SENT 8, MUTED_SCHEDULER 15, MUTED_FRAMER 0 and STALE 9 (the six groups
of 8 and 9 from the old time and the three muted groups of the left-out symbol
2). GROUPS_ISSUED must end at 15 and WEIGHT_DUPLICATE, PRB_LATE and PRB_EARLY
at 0.
""", seed=28, ppm_port=(-45, 20, 95, -5), ppm_ref=70, ppm_xtal=-35, nprb=9, t_pps=CARRIER_T_PPS + 20000.0)
    offset_start(c, symbol_start(2) - STROBE_FIRST_TICKS)
    f = c.frame_load
    groups = groups_of(c.nprb)
    first = c.key(f, 0, 2)
    old = c.key(f, 0, 7)

    # symbols 7 to 9 issued before the strobe
    c.add_weights(slot_count(old), c.t_pps + 8000.0, c.nprb)
    for k in (old, old + 1, old + 2):
        add_symbol(c, k, c.marker_ns(old) - 60000.0)
    cleared = write_done_at(c, idle_time(c, c.marker_ns(old) - 12000.0, first), WORD_COUNTER_CLEAR, 1)
    c.spi_read(c.spi_free, GROUPS_ISSUED, 3 * groups, 0x00)

    # strobe inside the frame of symbol 7
    old_marker = c.marker_ns(old)
    t_strobe = old_marker + (STROBE_INSIDE_TICKS - STROBE_FIRST_TICKS) * TICK_NS / (1 + c.ppm_ref * 1e-6)
    if c.spi_free > t_strobe - 1000.0:
        sys.exit("tb_time_strobe_inside: an SPI access meets the strobe")
    c.event(t_strobe, "strobe")
    pin_markers(c, range(c.key(f, 0, 0), c.key(f, 1, 0)), t_strobe, f, c.offset)
    c.earlier = [(old_marker, old, ())]
    marked, left_out = marked_keys(c, range(first, old + 3), old_marker, c.nprb)
    if left_out != [first]:
        sys.exit("tb_time_strobe_inside: the first symbol of the new time is not left out")

    # new data, after the realign
    data = [marked[0] + 2, marked[0] + 3]
    c.add_weights(slot_count(first), t_strobe + 20000.0, c.nprb)
    for k in data:
        add_symbol(c, k, t_strobe + 20000.0)

    c.compare = marked
    mute_all_but(c, c.compare, data)
    snapshot_counters(c, idle_time(c, c.marker_ns(old + 2) + 1.0, first), cleared, 3 * groups)
    entries = [(PRB_EARLY, 0), (PRB_LATE, 0), (PRB_DUPLICATE, 0), (WEIGHT_DUPLICATE, 0),
               (DATA_SECTIONS, data_sections(c)), (WEIGHT_SECTIONS, 2 * groups), (GROUPS_ISSUED, 5 * groups)]
    c.end_ns = finish_counters(c, c.spi_free, entries) + 2000.0
    return c


# Four symbols at 14 PRBs whose groups are all issued well before the first of
# them is marked, and the word counters cleared in the gap before it.
def issued_ahead(c, old, count=4):
    f = c.frame_load
    keys = range(c.key(f, 0, 0), c.key(f, 3, 0))
    pin_markers(c, keys, c.t_pps, f, old)
    first = first_key_after(c, c.t_pps, keys[0])
    s = c.key(f, 1, 3)
    data = list(range(s, s + count))
    c.add_weights(slot_count(s), c.marker_ns(c.key(f, 1, 0)) + 10000.0, c.nprb)
    for k in data:
        add_symbol(c, k, c.marker_ns(s) - 80000.0)
    cleared = write_done_at(c, idle_time(c, c.marker_ns(s - 1) + 1.0, first), WORD_COUNTER_CLEAR, 1)
    c.spi_read(c.spi_free, GROUPS_ISSUED, groups_of(c.nprb) * len(data), 0x00)
    return keys, first, data, cleared


def make_time_offset_over():
    c = Case("tb_time_offset_over", """
At 14 PRBs (4 groups) with OUTPUT_OFFSET 14200, time is loaded, the weights of
slot 1 are sent, and symbols 3 to 6 of slot 1 (S to S+3) arrive early, so all
16 groups are issued before the marker of S, as a read of GROUPS_ISSUED shows.
The word counters are cleared in the gap before S. In the gap after the frame
of S, OUTPUT_OFFSET is raised by 1539 ticks (1.4 symbols) to 15739, so marker
time steps over the start of S+1 and the next marker is that of S+2, about 13
us after the write. S+1 must not be sent, and the framers must drop its four
groups as STALE before that marker, so S+2 and S+3 go out with all their data.
S-1 to S+4 are compared, the others muted. A SNAPSHOT in the gap after S+3 must
show on every link SYMBOLS_SENT 3, MUTED_SCHEDULER 0, MUTED_FRAMER 0 and STALE
4. GROUPS_ISSUED must end at 16, and PRB_LATE, PRB_EARLY and PRB_DUPLICATE at 0.
""", seed=29, ppm_port=(15, 65, -75, -30), ppm_ref=-20, ppm_xtal=90, nprb=14, t_pps=CARRIER_T_PPS + 20000.0)
    old, new = 14200, 15739
    offset_start(c, old)
    keys, first, data, cleared = issued_ahead(c, old)
    s = data[0]
    groups = groups_of(c.nprb)

    # offset write after the frame of S
    done = write_done_at(c, idle_time(c, c.marker_ns(s) + 1.0, first), OUTPUT_OFFSET, new)
    c.spi_read(c.spi_free, OUTPUT_OFFSET, new, 0x00)
    settled = done + WRITE_SETTLE_NS - SPI_WRITE_DONE
    shift = (new - old) * TICK_NS / (1 + c.ppm_ref * 1e-6)
    moved = [k for k in keys if c.marker_ns(k) - shift > settled + 1000.0]
    if moved[0] != s + 2 or any(done - 1000.0 < c.marker_ns(k) - shift < settled + 1000.0 for k in keys):
        sys.exit("tb_time_offset_over: the write does not step over S+1 alone")
    pin_markers(c, range(moved[0], keys[-1] + 1), c.t_pps, c.frame_load, new)
    c.offset = new

    c.compare = [s - 1, s, s + 2, s + 3, s + 4]
    mute_all_but(c, c.compare, data)
    snapshot_counters(c, idle_time(c, c.marker_ns(s + 3) + 1.0, first), cleared, groups)
    entries = [(PRB_EARLY, 0), (PRB_LATE, 0), (PRB_DUPLICATE, 0), (DATA_SECTIONS, data_sections(c)),
               (WEIGHT_SECTIONS, groups), (GROUPS_ISSUED, 4 * groups)]
    c.end_ns = finish_counters(c, c.spi_free, entries) + 2000.0
    return c


# A forward move whose first marker falls this many ticks after the end of the write,
# just inside the specification's output timing. The offset is rounded to whole ticks
# and the write is then moved to give exactly this gap.
CLOSE_TICKS = 16.05


def make_time_offset_close(name, seed, nprb, count, stale, ppm_ref, text):
    c = Case(name, text, seed=seed, ppm_port=(40, -55, 85, -15), ppm_ref=ppm_ref, ppm_xtal=-60, nprb=nprb,
             t_pps=CARRIER_T_PPS + 20000.0)
    old = 14200
    offset_start(c, old)
    keys, first, data, cleared = issued_ahead(c, old, count)
    s = data[0]
    target = s + 1 + stale
    groups = groups_of(c.nprb)

    # offset write after the frame of S, moving the marker of the target close behind it
    done = idle_time(c, c.marker_ns(s) + 1.0, first)
    new = old + int(ticks_between(c, done, c.marker_ns(target)) - CLOSE_TICKS)
    step = c.marker_ns(target) - c.marker_ns(target - 1)
    pin_markers(c, range(target, keys[-1] + 1), c.t_pps, c.frame_load, new)
    c.offset = new
    done += (ticks_between(c, done, c.marker_ns(target)) - CLOSE_TICKS) * TICK_NS / (1 + c.ppm_ref * 1e-6)
    write_done_at(c, done, OUTPUT_OFFSET, new)
    c.spi_read(c.spi_free, OUTPUT_OFFSET, new, 0x00)
    gap = ticks_between(c, done, c.marker_ns(target))
    if abs(gap - CLOSE_TICKS) > 0.001:
        sys.exit("%s: the marker of the target lies %.3f ticks after the write" % (name, gap))
    if c.marker_ns(target) - step > done - 1000.0 or \
            not offset_write_clear(c, done, range(target + 1, keys[-1] + 1)):
        sys.exit("%s: the write does not step over S+1 to the target alone" % name)

    c.compare = [s - 1, s, target, target + 1, target + 2]
    mute_all_but(c, c.compare, data)
    snapshot_counters(c, idle_time(c, c.marker_ns(target + 1) + 1.0, first), cleared, stale * groups)
    entries = [(PRB_EARLY, 0), (PRB_LATE, 0), (PRB_DUPLICATE, 0), (DATA_SECTIONS, data_sections(c)),
               (WEIGHT_SECTIONS, groups), (GROUPS_ISSUED, count * groups)]
    c.end_ns = finish_counters(c, c.spi_free, entries) + 2000.0
    return c


def make_time_offset_close_g4():
    return make_time_offset_close("tb_time_offset_close", 31, 16, 4, 1, -40, """
At 16 PRBs (4 groups) with OUTPUT_OFFSET 14200, time is loaded, the weights of
slot 1 are sent, and symbols 3 to 6 of slot 1 (S to S+3) arrive early, so all
16 groups are issued before the marker of S, as a read of GROUPS_ISSUED shows.
The word counters are cleared in the gap before S. In the gap after the frame
of S, while every framer holds the groups of S+1 and S+2, OUTPUT_OFFSET is
raised so that marker time steps over the start of S+1 and the marker of S+2
falls 16.05 ticks after the end of the write. S+1 must not be sent, and
its four groups must be dropped as STALE before the first group of S+2 is due,
so S+2 and S+3 go out with all their data on every link. S-1, S and S+2 to S+4
are compared, the others muted. A SNAPSHOT in the gap after S+3 must show on
every link SYMBOLS_SENT 3, MUTED_SCHEDULER 0, MUTED_FRAMER 0 and STALE 4.
GROUPS_ISSUED must end at 16, and PRB_LATE, PRB_EARLY and PRB_DUPLICATE at 0.
""")


def make_time_offset_close_full():
    return make_time_offset_close("tb_time_offset_close_full", 32, 4, 10, 7, 55, """
At 4 PRBs (one group) with OUTPUT_OFFSET 14200, time is loaded, the weights of
slot 1 are sent, and symbols 3 to 12 of slot 1 (S to S+9) arrive early, so all
ten groups are issued before the marker of S, as a read of GROUPS_ISSUED shows.
The word counters are cleared in the gap before S. After the frame of S every
framer buffer is full with the nine groups of S+1 to S+9. In that gap
OUTPUT_OFFSET is raised so that marker time steps over the starts of S+1 to
S+7 and the marker of S+8 falls 16.05 ticks after the end of the write.
S+1 to S+7 must not be sent, and their seven groups must be dropped as STALE
before the group of S+8 is due, so S+8 and S+9 go out with their data on every
link. S-1, S and S+8 to S+10 are compared, the others muted. A SNAPSHOT in the
gap after S+9 must show on every link SYMBOLS_SENT 3, MUTED_SCHEDULER 0,
MUTED_FRAMER 0 and STALE 7. GROUPS_ISSUED must end at 10, and PRB_LATE,
PRB_EARLY and PRB_DUPLICATE at 0.
""")


def make_time_offset_back_ahead():
    c = Case("tb_time_offset_back_ahead", """
At 14 PRBs (4 groups) with OUTPUT_OFFSET 14200, time is loaded, the weights of
slot 1 are sent, and symbols 3 to 6 of slot 1 (S to S+3) arrive early, so all
16 groups are issued before the marker of S, as a read of GROUPS_ISSUED shows.
The word and buffer counters are cleared in the gap before S. In the gap after
the frame of S, OUTPUT_OFFSET is lowered by 587 ticks to 13613, so marker time
moves back into S-1. S is not marked a second time and the next marker is that
of S+1. The groups decided before the move must not be decided again, so S+1,
S+2 and S+3 go out with all their data. S-1 to S+4 are compared, the others
muted. A SNAPSHOT in the gap after S+3 must show on every link SYMBOLS_SENT 4,
MUTED_SCHEDULER 0, MUTED_FRAMER 0 and STALE 0, and in the buffer domain
GROUPS_ISSUED 0 and GROUPS_MUTED 0 since the clear. PRB_LATE, PRB_EARLY and
PRB_DUPLICATE must end at 0.
""", seed=30, ppm_port=(-85, 45, 25, -60), ppm_ref=35, ppm_xtal=-70, nprb=14, t_pps=CARRIER_T_PPS + 20000.0)
    old, new = 14200, 13613
    offset_start(c, old)
    keys, first, data, cleared = issued_ahead(c, old)
    s = data[0]
    buf_cleared = c.spi_write(c.spi_free, BUF_COUNTER_CLEAR, 1)

    # offset write after the frame of S
    done = write_done_at(c, idle_time(c, c.marker_ns(s) + 1.0, first), OUTPUT_OFFSET, new)
    c.spi_read(c.spi_free, OUTPUT_OFFSET, new, 0x00)
    settled = done + WRITE_SETTLE_NS - SPI_WRITE_DONE
    if ticks_between(c, c.marker_ns(s), settled) + 10 > old - new:
        sys.exit("tb_time_offset_back_ahead: the write does not move marker time back before S")
    pin_markers(c, range(s + 1, keys[-1] + 1), c.t_pps, c.frame_load, new)
    c.offset = new
    if not offset_write_clear(c, done, range(s + 1, keys[-1] + 1)):
        sys.exit("tb_time_offset_back_ahead: a marker of the new offset falls near the write")

    c.compare = [s - 1] + data + [s + 4]
    mute_all_but(c, c.compare, data)
    snap = idle_time(c, c.marker_ns(s + 3) + 1.0, first)
    muted = deadline_mutes(c, [k for k in range(s - 2, s + 8) if k not in data], buf_cleared, snap + CAPTURE_NS)
    snapshot_counters(c, snap, cleared, 0, [(GROUPS_ISSUED, 0), (GROUPS_MUTED, muted)])
    entries = [(PRB_EARLY, 0), (PRB_LATE, 0), (PRB_DUPLICATE, 0)]
    c.end_ns = finish_counters(c, c.spi_free, entries) + 2000.0
    return c


# Word domain reset cases at 18 PRBs (5 groups), at an offset that the reset returns to 2192.
def reset_start(c, offset):
    offset_start(c, offset)
    f = c.frame_load
    keys = range(c.key(f, 0, 0), c.key(f, 2, 0))
    pin_markers(c, keys, c.t_pps, f, offset)
    return keys, first_key_after(c, c.t_pps, keys[0])


def make_reset_word_ahead():
    c = Case("tb_reset_word_ahead", """
At 18 PRBs (5 groups) with OUTPUT_OFFSET 2461, time is loaded, the weights of
slot 0 are sent, and symbols 5 to 10 of slot 0 (S to S+5) arrive early, so all
30 groups are issued before the frame of S+1 ends. In the gap after the frame
of S+1, the word domain is held in reset for 20 us, and a read of GROUPS_ISSUED
while it is held shows all 30. The reset returns OUTPUT_OFFSET to 2192, which moves marker time back
269 ticks, and the groups of S+2 to S+5 are lost with the framer buffers or
taken back. The word counters are cleared after the release, before the marker
of S+2. S+2 to S+5 must go out muted by the framers. The sections of S+6 and S+7
are sent after the release and complete about 110 us before their markers,
four and five symbols ahead of the first marker after the reset. Their groups
must wait in the framers and go out with their data. S to S+8 are compared. A
SNAPSHOT in the gap after S+8 must show on every link SYMBOLS_SENT 7,
MUTED_SCHEDULER 5 (S+8), MUTED_FRAMER 20 and STALE 0. GROUPS_ISSUED must end at
40, and PRB_LATE, PRB_EARLY and PRB_DUPLICATE at 0. GROUPS_TAKEN_BACK is printed.
""", seed=31, ppm_port=(50, -40, -10, 85), ppm_ref=-80, ppm_xtal=10, nprb=18, t_pps=CARRIER_T_PPS + 20000.0)
    keys, first = reset_start(c, 2461)
    groups = groups_of(c.nprb)
    s = c.key(c.frame_load, 0, 5)
    early = list(range(s, s + 6))
    c.add_weights(slot_count(s), c.t_pps + 8000.0, c.nprb)
    for k in early:
        add_symbol(c, k, max(c.t_pps + 8000.0, c.marker_ns(s) - 70000.0))

    # word domain reset after the frame of S+1, with nothing issued while it is held
    held = write_done_at(c, idle_time(c, c.marker_ns(s + 1) + 1.0, first), DOMAIN_RESET, 1 << 5)
    c.spi_read(c.spi_free, GROUPS_ISSUED, len(early) * groups, 0x00)
    release = write_done_at(c, held + 20000.0, DOMAIN_RESET, 0)
    pin_markers(c, range(s + 2, keys[-1] + 1), c.t_pps, c.frame_load, OFFSET_RESET)
    c.offset = OFFSET_RESET
    if c.marker_ns(s + 2) - release < 10000.0:
        sys.exit("tb_reset_word_ahead: the reset ends too near the marker of S+2")
    cleared = write_done_at(c, release + SPI_WRITE_NS + 500.0, WORD_COUNTER_CLEAR, 1)
    if c.marker_ns(s + 2) - cleared < MARKER_CLEAR_NS:
        sys.exit("tb_reset_word_ahead: the counters are cleared too near the marker of S+2")

    # two symbols well ahead of the first marker after the reset
    later = [s + 6, s + 7]
    for k in later:
        add_symbol(c, k, max(release + 5000.0, c.marker_ns(k) - 120000.0))

    c.compare = list(range(s, s + 9))
    mute_all_but(c, c.compare, early[:2] + later)
    c.framer_muted = {k: range(groups) for k in range(s + 2, s + 6)}
    snapshot_counters(c, idle_time(c, c.marker_ns(s + 8) + 1.0, first), cleared, 0)
    entries = [(PRB_EARLY, 0), (PRB_LATE, 0), (PRB_DUPLICATE, 0), (DATA_SECTIONS, data_sections(c)),
               (GROUPS_ISSUED, (len(early) + len(later)) * groups)]
    finish_counters(c, c.spi_free, entries)
    c.spi_read(c.spi_free, GROUPS_TAKEN_BACK, None, 0x00)
    c.end_ns = c.spi_free + 2000.0
    return c


def make_reset_word_repeat():
    c = Case("tb_reset_word_repeat", """
At 18 PRBs with OUTPUT_OFFSET 3281, time is loaded and no section is sent. The
word domain is held in reset for 22 us from about 10 us after the marker of
symbol 6 of slot 0 (S). The reset returns OUTPUT_OFFSET to 2192, 1089 ticks
less, so marker time reaches the start of S again about 3 us after the release.
S was the last symbol marked, so it must not be marked again on any link, and
all four links must start together with S+1. The first-markers check, the
marker alignment and the compare window from S-1 to S+3 must each see that.
""", seed=32, ppm_port=(-15, 70, -55, 30), ppm_ref=55, ppm_xtal=-25, nprb=18, t_pps=CARRIER_T_PPS + 20000.0)
    keys, first = reset_start(c, 3281)
    s = c.key(c.frame_load, 0, 6)
    held = write_done_at(c, idle_time(c, c.marker_ns(s) + 1.0, first), DOMAIN_RESET, 1 << 5)
    release = write_done_at(c, held + 22000.0, DOMAIN_RESET, 0)
    pin_markers(c, range(s + 1, keys[-1] + 1), c.t_pps, c.frame_load, OFFSET_RESET)
    c.offset = OFFSET_RESET
    again = c.marker_ns(s) + (3281 - OFFSET_RESET) * TICK_NS / (1 + c.ppm_ref * 1e-6)
    if not 1500.0 < again - release < 5000.0:
        sys.exit("tb_reset_word_repeat: S does not fall due again just after the release")

    c.compare = list(range(s - 1, s + 4))
    mute_all_but(c, c.compare, [])
    c.end_ns = c.marker_ns(c.compare[-1]) + 30000.0
    return c


# FULL-SCALE PRECODING
# One weight row per antenna, a hex digit per layer from layer 0 on the left:
# 0 zero, 1 -1 - j1, 2 +1 + j1, 3 -1 + j1, 4 +1 - j1, 5 -0.021 + j0.037, 6 scrambled.
# Against -32768 - j32768 in every layer, digit 1 adds 2^31 and digit 2 adds
# -(2^31 - 2^16) to the imaginary sum, so rows 5, 6, 7, 10, 11 and 13 stay in
# range at a shift of 12 only if no term wraps. Rows 1 to 4 give the largest
# imaginary sum and the lowest imaginary, lowest real and largest real sums.
# Group g gives antenna a the row (a + g) mod 16.
FULL_SCALE_ROWS = (0x10000000, 0x11111111, 0x22222222, 0x44444444,
                   0x33333333, 0x11112222, 0x12000000, 0x11122250,
                   0x11111115, 0x12222222, 0x11223400, 0x12121212,
                   0x00000001, 0x10020000, 0x66666666, 0x22212222)
FULL_SCALE_WEIGHTS = {0: (0, 0), 1: (-32768, -32768), 2: (32767, 32767), 3: (-32768, 32767),
                      4: (32767, -32768), 5: (-700, 1200)}
FULL_SCALE_MIX = ((255, 255), (-256, 255), (255, -256), (0, 0))


def scramble(*values):
    h = 0x2545F491
    for v in values:
        h = ((h ^ v) * 0x9E3779B1 + 0x7F4A7C15) & 0xFFFFFFFF
        h ^= h >> 15
    return h


def full_scale_weight(group, antenna, layer):
    code = (FULL_SCALE_ROWS[(antenna + group) % 16] >> (28 - 4 * layer)) & 0xF
    if code == 6:
        h = scramble(group, antenna, layer)
        return (h & 0xFFFF) - 32768, (h >> 16) - 32768
    return FULL_SCALE_WEIGHTS[code]


def full_scale_weight_section(slots, group, seq):
    frame, slot = slots // 20, slots % 20
    body = bytes([0x12, frame % 256, slot, 0, group, 0, 0, seq % 256])
    for antenna in range(16):
        for layer in range(8):
            for part in full_scale_weight(group, antenna, layer):
                body += (part & 0xFFFF).to_bytes(2, "big")
    return body


# Rounding half up and saturation of a layer sum, by the rule of the bit-exact model
def round_saturate(total, shift):
    if shift > 0:
        total = (total + (1 << (shift - 1))) >> shift
    return max(-32768, min(32767, total))


# Every PRB has exponent 7. PRB 0 of the first symbol holds -32768 - j32768 on
# subcarrier 5 of layer 0 and nothing else. Every other PRB holds that sample on
# every subcarrier of every layer, or, in alternate PRBs, a scrambled mix around it.
class FullScaleCase(Case):
    def __init__(self, *args, **kwargs):
        super().__init__(*args, **kwargs)
        self.first_data = None
        self.shifts = {}

    def mantissas(self, key, layer, prb, sc):
        if key == self.first_data and prb == 0:
            return (-256, -256) if layer == 0 and sc == 5 else (0, 0)
        if (key + prb) % 2 == 0:
            return (-256, -256)
        h = scramble(key, layer, prb, sc)
        if h % 10 < 4:
            return FULL_SCALE_MIX[h % 10]
        if h % 10 == 4:
            return ((h >> 8) % 512 - 256, (h >> 17) % 512 - 256)
        return (-256, -256)

    def data_section(self, key, layer, seq, start, count):
        frame, slot, symbol = split_key(key)
        body = bytes([0x11, frame % 256, slot, symbol, layer, start, count, seq % 256])
        for prb in range(start, start + count):
            values = []
            for sc in range(12):
                values += self.mantissas(key, layer, prb, sc)
            body += bytes([7]) + pack_bits(values, 9)
        return body

    def build_payload(self, port, wire):
        self.seq[port] += 1
        if wire[0] == "data":
            return ethernet(port, self.data_section(wire[1], wire[2], self.seq[port], wire[3], wire[4]))
        return ethernet(port, full_scale_weight_section(wire[1], wire[2], self.seq[port]))

    def precoded_prb(self, key, prb, antenna):
        values = []
        for sc in range(12):
            real = imag = 0
            for layer in range(8):
                a, b = (m << 7 for m in self.mantissas(key, layer, prb, sc))
                c, d = full_scale_weight(prb // 4, antenna, layer)
                real += c * a - d * b
                imag += c * b + d * a
            values += [round_saturate(real, self.shifts[key]), round_saturate(imag, self.shifts[key])]
        return values

    def expected_frame(self, key, link):
        if key not in self.shifts:
            return super().expected_frame(key, link)
        return link_frame(key, link, nprb=self.nprb,
                          precode=lambda prb, antenna: self.precoded_prb(key, prb, antenna))


def make_full_scale():
    c = FullScaleCase("tb_full_scale", """
PRECODE_SHIFT is 12. In symbol 5, layer 0 of PRB 0 holds -32768 - j32768 on
subcarrier 5 and the other layers of PRB 0 are zero, and the group 0 weight
from layer 0 to antenna 0 is -1 - j1 (0x8000, 0x8000). The imaginary sum is
2^31, which saturates to 32767, so antenna 0 carries exponent 7 and a Q
mantissa of 255 on subcarrier 5 of PRB 0. The other PRBs hold -32768 - j32768
in every layer, or in alternate PRBs a scrambled mix around it, against weight
rows that give sums of 2^34, the lowest real and imaginary sums, and sums that
stay in range only if no 2^31 term wraps. PRECODE_SHIFT is set to 31 in the
quiet gap after symbol 6, symbol 7 carries no data and goes out muted, and
symbols 8 and 9 are precoded at shift 31, where a sum of 2^34 gives 8. Every
frame from symbol 5 to 9 is compared, with words that follow the arithmetic of
the bit-exact model.
""", seed=26, ppm_port=(40, -25, 65, -70), ppm_ref=-35, ppm_xtal=50, t_pps=60000.0)
    c.precode_shift = 12
    c.spi_read(20000.0, 0x0000, 0x444C5250, 0x00)
    c.spi_write(c.spi_free, PRECODE_SHIFT, c.precode_shift)
    c.spi_read(c.spi_free, PRECODE_SHIFT, c.precode_shift, 0x00)
    c.arm(c.t_pps, c.frame_load)
    f = c.frame_load
    first = c.key(f, 0, 0)
    near = [c.key(f, 0, y) for y in (5, 6)]
    far = [c.key(f, 0, y) for y in (8, 9)]
    c.first_data = near[0]
    c.traffic(near)

    # shift 31 once the array is idle
    done = write_done_at(c, idle_time(c, c.marker_ns(near[-1]), first), PRECODE_SHIFT, 31)
    c.spi_read(c.spi_free, PRECODE_SHIFT, 31, 0x00)
    for k in far:
        c.add_data(k, min(c.lead_ns, c.marker_ns(k) - done - 2000.0))
    c.shifts = dict([(k, 12) for k in near] + [(k, 31) for k in far])

    exponent, spec = compress(c.precoded_prb(near[0], 0, 0))
    if exponent != 7 or spec[11] != 255 or any(spec[:11] + spec[12:]):
        sys.exit("tb_full_scale: antenna 0 of PRB 0 is not exponent 7 with Q mantissa 255")

    c.compare = list(range(near[0], far[-1] + 1))
    mute_all_but(c, c.compare, near + far)
    t = finish_counters(c, c.marker_ns(far[-1]) - 6000.0, smoke_counters(c, near + far))
    c.end_ns = max(t, c.marker_ns(far[-1]) + 30000.0) + 2000.0
    return c


def main():
    parser = argparse.ArgumentParser(description="Write the cases of the top-level testbench.")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                      "..", "tests", "cases"))
    args = parser.parse_args()
    cases = [make_smoke(), make_reset_word(), make_reset_buf(), make_reset_rx(), make_port_errors(),
             make_ref_loss(), make_xcheck(), make_mdio(), make_offset("tb_offset", 9, 0),
             make_offset("tb_offset_phase1", 10, 1), make_snapshot(), make_snapshot_port_stop(),
             make_unwritten_setting(), make_carrier_settings(), make_carrier_refused(), make_carrier_resets(),
             make_carrier_ctl_reset(), make_carrier_marker_k4("tb_carrier_marker_k4", 18, 0),
             make_carrier_marker_k4("tb_carrier_marker_k4_phase1", 19, 1), make_time_reload(),
             make_time_offset_back(), make_time_strobe(), make_time_offset_forward("tb_time_offset_forward", 24, 11),
             make_time_offset_forward("tb_time_offset_forward_20", 25, 20), make_time_reload_busy(),
             make_carrier_counters(),
             make_full_scale(), make_time_offset_inside(), make_time_strobe_inside(), make_time_offset_over(),
             make_time_offset_back_ahead(), make_reset_word_ahead(), make_reset_word_repeat(),
             make_time_offset_close_g4(), make_time_offset_close_full()]
    for c in cases:
        c.schedule()
        resolve_counters(c)
        c.write(os.path.normpath(args.out))
        print("%s: %d frames, %d events, %d compared symbols, end %.0f ns" %
              (c.name, sum(len(c.sent[p]) for p in range(4)), len(c.events), len(c.compare), c.end_ns))


if __name__ == "__main__":
    main()
