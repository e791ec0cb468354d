import os
import re


def bels_by_row(bel_type):
    rows = {}
    for bel in ctx.getBels():
        if ctx.getBelType(bel) == bel_type:
            location = ctx.getBelLocation(bel)
            rows.setdefault(location.y, []).append((location.x, location.z, str(bel)))
    return {row: [name for x, z, name in sorted(bels)] for row, bels in rows.items()}


def centre(bels, count):
    start = (len(bels) - count) // 2
    return bels[start:start + count]


def fix(cell_type, pattern, expected, place):
    count = 0
    for name, cell in ctx.cells:
        if cell.type != cell_type:
            continue
        match = pattern.search(name)
        if match is None:
            continue
        cell.setAttr("BEL", place(*(int(group) for group in match.groups())))
        count += 1
    if count != expected:
        raise RuntimeError(f"floorplan: {count} {cell_type} cells match {pattern.pattern}, {expected} expected")
    print(f"floorplan: {count} {cell_type} cells fixed")


# The array's own out-of-context run sets FLOORPLAN_SCOPE to array. Its netlist has
# no block RAMs or pins, so only the multiplier zones and the zone copies are fixed.
# The fallback image has no data path, so only its flops at pins are fixed.
SCOPE = os.environ.get("FLOORPLAN_SCOPE", "image")
if SCOPE not in ("image", "array", "fallback"):
    raise RuntimeError(f"floorplan: FLOORPLAN_SCOPE is {SCOPE}, image, array or fallback expected")
for name, cell in ctx.cells:
    if SCOPE == "array" and cell.type == "DP16KD":
        raise RuntimeError(f"floorplan: FLOORPLAN_SCOPE is array, but the netlist has block RAMs ({name})")


if SCOPE != "fallback":
    # MULTIPLIER ZONES
    # Each subcarrier's 24 multipliers sit together, so its adder tree and operand
    # registers stay beside them. Subcarriers 0 and 1 take the left and right half of
    # DSP row 34, subcarriers 2 and 3 those of row 58. Inside a zone the layers run in
    # order, each with its k1, k2 and k3 blocks side by side.
    DSP_ROWS = (34, 58)
    ZONE_SIZE = 24
    MULT_NAME = re.compile(r"g_subcarrier\[(\d)\]\.u_mac\.g_layer\[(\d)\]\.u_k(\d)\.")

    mult_rows = bels_by_row("MULT18X18D")
    zones = []
    for row in DSP_ROWS:
        bels = mult_rows[row]
        middle = len(bels) // 2
        zones.append(bels[middle - ZONE_SIZE:middle])
        zones.append(bels[middle:middle + ZONE_SIZE])

    fix("MULT18X18D", MULT_NAME, 4 * ZONE_SIZE, lambda subcarrier, layer, product: zones[subcarrier][3 * layer + product - 1])

# FLOP SITES
ff_bels = {}
for bel in ctx.getBels():
    if ctx.getBelType(bel) == "TRELLIS_FF" and str(bel).endswith(".FF0"):
        location = ctx.getBelLocation(bel)
        ff_bels[(location.x, location.y, str(bel))] = bel


taken = set()


def next_to(x, y, what):
    candidates = sorted(ff_bels, key=lambda key: (abs(key[0] - x) + abs(key[1] - y), key[2]))
    for key in candidates:
        if key[2].rsplit(".", 1)[0] not in taken:
            taken.add(key[2].rsplit(".", 1)[0])
            print(f"floorplan: flop for {what} at {key[2]}")
            return key[2]
    raise RuntimeError(f"floorplan: no flop free near {what}")


if SCOPE in ("image", "fallback"):
    # FIRST FLOPS AT THEIR PINS
    # The MISO sample flop, the first flop of the reference-edge synchronizer and the first
    # flops of the 1PPS and strobe synchronizers sit next to their pins, so the untimed
    # routes from the pads and from the reference-clock toggle stay short. The strobe route
    # is part of the marker offset, so it must not move with the placement.

    # Tiles of the pins (balls AJ2, AD1, AM30 and AL30 in the LPF). Once the pads are packed
    # their sites are checked against these.
    PIN_TILES = {"flash_miso": (11, 95), "ref_clk": (0, 92), "pps_in": (103, 95), "strobe_10ms": (103, 95)}

    def pin_location(port):
        x, y = PIN_TILES[port]
        if f"{port}$tr_io" in ctx.cells:
            for key, value in ctx.cells[f"{port}$tr_io"].attrs:
                if key == "BEL" and not str(value).startswith(f"X{x}/Y{y}/"):
                    raise RuntimeError(f"floorplan: {port} is at {value}, not in tile X{x}/Y{y}")
        return x, y

    miso_bel = next_to(*pin_location("flash_miso"), "flash_miso")
    toggle_bel = next_to(*pin_location("ref_clk"), "ref_clk")

    fix("TRELLIS_FF", re.compile(r"^u_host\.u_flash\.miso_sample_TRELLIS_FF_Q$"), 1, lambda: miso_bel)
    fix("TRELLIS_FF", re.compile(r"^u_host\.u_ref\.u_toggle\.meta_TRELLIS_FF_Q$"), 1, lambda: toggle_bel)

    strobe_bels = [next_to(*pin_location(port), port) for port in ("strobe_10ms", "pps_in")]

    fix("TRELLIS_FF", re.compile(r"^u_strobe_sync\.meta_TRELLIS_FF_Q(?:_1)?$"), 2, lambda: strobe_bels.pop())


if SCOPE == "image":
    # SYMBOL BUFFERS
    # Each layer's twelve blocks are side by side, with the three depths of a bank
    # next to each other, so a block's capture register and its bank's pick stay short.
    # Layers 0 to 3 fill EBR row 70 and layers 4 to 7 row 82, below the multipliers.
    EBR_ROWS = bels_by_row("DP16KD")
    buffer_bels = [centre(EBR_ROWS[row], 48) for row in (70, 82)]

    fix("DP16KD", re.compile(r"u_buffers\.g_layer\[(\d)\]\.g_block\[(\d+)\]\.u_ebr\."), 96,
        lambda layer, block: buffer_bels[layer // 4][12 * (layer % 4) + block])

    # WEIGHT STORE
    # The weight rows go to all four multiplier zones, so the store sits in EBR row 46
    # between the two DSP rows, its two depths of a column side by side.
    weight_bels = centre(EBR_ROWS[46], 24)

    fix("DP16KD", re.compile(r"u_weights\.g_depth\[(\d)\]\.g_column\[(\d+)\]\.u_ebr\."), 24,
        lambda depth, column: weight_bels[2 * column + depth])

    # FRAME FIFOS
    # Row 22 is the EBR row nearest the PHY pins on the top edge. Left to right the
    # pins run port 1, 0, 2, 3, and each port's four blocks follow that order.
    fifo_bels = centre(EBR_ROWS[22], 16)
    port_order = [1, 0, 2, 3]

    fix("DP16KD", re.compile(r"g_rx\[(\d)\]\.u_rx\.u_fifo\.mem\.0\.(\d)$"), 16,
        lambda port, part: fifo_bels[4 * port_order.index(port) + part])

    # FRAMER BUFFERS
    # Links 0 and 2 leave from the upper left and right banks, links 1 and 3 from the
    # lower ones, so each framer buffer takes the two end blocks of the nearest row.
    framer_bels = [EBR_ROWS[22][:2], EBR_ROWS[70][:2], EBR_ROWS[22][-2:], EBR_ROWS[70][-2:]]

    fix("DP16KD", re.compile(r"g_framer\[(\d)\]\.u_framer\.mem\.0\.(\d)$"), 8,
        lambda link, part: framer_bels[link][part])

    # FRAMER TIMING REGISTERS
    # Each framer's copy of sym_start sits beside its buffer, because the framer's read
    # control behind it is deep and the placer had put it next to the timing unit on the
    # far side of the die.
    def framer_flop(link):
        match = re.match(r"X(\d+)/Y(\d+)/", framer_bels[link][0])
        return next_to(int(match.group(1)), int(match.group(2)), f"framer {link} sym_start")

    start_flops = {link: framer_flop(link) for link in range(4)}

    fix("TRELLIS_FF", re.compile(r"g_framer\[(\d)\]\.local_sym_start_TRELLIS_FF_Q$"), 4,
        lambda link: start_flops[link])


if SCOPE != "fallback":
    # DECOMPRESSOR ZONE COPIES
    # Each zone has its own copy of every layer's two mantissas and shift, held in the
    # slices beside that layer's three multipliers. The long route from the buffers then
    # ends on a flop, and the shift and pair sum behind the copy stay inside the zone.
    COPY_BITS = 21
    COPY_NAME = re.compile(r"g_decompress\[(\d)\]\.u_decompress\.g_zone\[(\d)\]\.copy_TRELLIS_FF_Q(?:_\d+)?$")


    def slices_near(x, y, count, what):
        candidates = sorted(ff_bels, key=lambda key: (abs(key[0] - x) + abs(key[1] - y), key[2]))
        found = []
        for key in candidates:
            slice_name = key[2].rsplit(".", 1)[0]
            if slice_name not in taken:
                taken.add(slice_name)
                found.append(slice_name)
                if len(found) == count:
                    return found
        raise RuntimeError(f"floorplan: no {count} slices free near {what}")


    copy_bels = {}
    for zone in range(4):
        for layer in range(8):
            spots = [re.match(r"X(\d+)/Y(\d+)/", bel).groups() for bel in zones[zone][3 * layer:3 * layer + 3]]
            x = sum(int(spot[0]) for spot in spots) // 3
            y = int(spots[0][1])
            slices = slices_near(x, y, (COPY_BITS + 1) // 2, f"zone {zone} layer {layer} copy")
            copy_bels[(layer, zone)] = [f"{name}.FF{half}" for name in slices for half in (0, 1)][:COPY_BITS]
        print(f"floorplan: zone {zone} copies from {copy_bels[(0, zone)][0]} to {copy_bels[(7, zone)][-1]}")


    def copy_flop(layer, zone):
        if not copy_bels[(layer, zone)]:
            raise RuntimeError(f"floorplan: more than {COPY_BITS} copy flops for zone {zone} layer {layer}")
        return copy_bels[(layer, zone)].pop(0)


    fix("TRELLIS_FF", COPY_NAME, 4 * 8 * COPY_BITS, copy_flop)
