#!/usr/bin/env python3
import argparse
import sys

PREAMBLE = b"\xff\xff\xbd\xb3"
JUMP = b"\x7e\x00\x00\x00\x03"   # jump command, then a SPI read at the 24-bit address
PAD = 256
USERCODE = b"\xff\xff\xff\xff\xc2\x80\x00\x00"   # padding, ISC_PROGRAM_USERCODE, then the 32-bit code


# The command sits near the end of the stream, and the compressed frames before it can hold
# the same bytes, so the last match is taken.
def usercode(data, start, stop):
    at = data.rfind(USERCODE, start, stop)
    return None if at < 0 else data[at + 8:at + 12]


def part_name(data, start):
    if data[start:start + 2] != b"\xff\x00":
        return None
    end = data.find(b"\x00", start + 2)
    text = data[start + 2:end].decode("ascii", "replace")
    return text[len("Part: "):] if text.startswith("Part: ") else None


def last_used(data, start, stop):
    end = stop
    while end > start and data[end - 1] == 0xFF:
        end -= 1
    return end


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--image", required=True)
    parser.add_argument("--update", required=True, help="update bitstream, at address 0")
    parser.add_argument("--fallback", required=True, help="fallback (golden) bitstream")
    parser.add_argument("--mbit", type=int, required=True)
    parser.add_argument("--golden", required=True, help="address of the fallback image")
    parser.add_argument("--out", help="write the layout here as well")
    args = parser.parse_args()

    failures = []
    try:
        data = open(args.image, "rb").read()
        update = open(args.update, "rb").read()
        fallback = open(args.fallback, "rb").read()
    except OSError as error:
        print(f"FAIL: {error.filename} cannot be read ({error.strerror})")
        return 1
    flash = args.mbit * 1024 * 1024 // 8
    golden = int(args.golden, 0)
    page = flash - PAD

    # SIZE AND JUMP PAGE
    if len(data) > flash:
        failures.append(f"image has {len(data)} bytes, more than the {flash}-byte flash")
    jump = data[page:]
    if PREAMBLE not in jump:
        failures.append(f"no preamble in the jump page at 0x{page:06X}")
    if JUMP + golden.to_bytes(3, "big") not in jump:
        failures.append(f"the jump page at 0x{page:06X} does not jump to 0x{golden:06X}")

    # IMAGES
    # The two bitstreams differ in their USERCODE, which ecpmulti keeps, so a swap is seen.
    codes = {"update": usercode(update, 0, len(update)), "fallback": usercode(fallback, 0, len(fallback))}
    for label, code in codes.items():
        if code is None:
            failures.append(f"{label} bitstream has no USERCODE")
    if codes["update"] is not None and codes["update"] == codes["fallback"]:
        failures.append(f"update and fallback bitstreams share USERCODE {codes['update'].hex()}")
    rows = []
    for label, start, stop, source in (("update", 0, golden, update), ("fallback", golden, page, fallback)):
        expected = part_name(source, 0)
        found = part_name(data, start + PAD)
        if expected is None:
            failures.append(f"{label} bitstream has no part name in its header")
        elif found != expected:
            failures.append(f"{label} image at 0x{start:06X} is for {found}, expected {expected}")
        if PREAMBLE not in data[start + PAD:start + PAD + 1024]:
            failures.append(f"{label} image at 0x{start:06X} has no preamble")
        end = last_used(data, start, stop)
        found_code = usercode(data, start, end)
        if codes[label] is not None and found_code != codes[label]:
            failures.append(f"{label} image at 0x{start:06X} carries USERCODE "
                            f"{found_code.hex() if found_code else 'none'}, expected {codes[label].hex()}")
        rows.append((label, start, end, stop))
    rows.append(("jump page", page, len(data), flash))

    out = ["Written by flow/flash_check.py from the flash image.", "",
           f"{'region':10} {'start':>10} {'end':>10} {'room up to':>10}"]
    out.extend(f"{label:10} 0x{start:08X} 0x{end:08X} 0x{stop:08X}" for label, start, end, stop in rows)
    out.append(f"{args.mbit} Mbit flash, update image first, fallback image at 0x{golden:06X}, "
               f"jump page at 0x{page:06X}.")
    out.extend(f"FAIL: {message}" for message in failures)
    out.append("PASS" if not failures else f"FAIL {len(failures)}")
    print("\n".join(out))
    if args.out:
        with open(args.out, "w") as handle:
            handle.write("\n".join(out) + "\n")
    return 0 if not failures else 1


if __name__ == "__main__":
    sys.exit(main())
