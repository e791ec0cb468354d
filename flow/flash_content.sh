#!/usr/bin/env bash
set -uo pipefail

if [ $# -ne 6 ]; then
  echo "usage: $0 IMAGE UPDATE_BIT FALLBACK_BIT FLASH_MBIT FALLBACK_ADDR OUT" >&2
  exit 2
fi

image=$1
update=$2
fallback=$3
mbit=$4
golden=$(( $5 ))
out=$6
work=$out.d
rm -rf "$work" "$out"
mkdir -p "$work"
failures=0

if ! command -v ecpunpack > /dev/null; then
  echo "FAIL: ecpunpack not found" | tee "$out"
  exit 1
fi

report() {
  echo "$1" | tee -a "$out"
}

# ecpmulti does not copy a bitstream into its region. It unpacks the configuration, sets
# BOOTADDR in the EFB1_PICB1 tile to the next image's address and packs the whole device
# again, uncompressed. A region is therefore compared with its bitstream as unpacked
# configurations, and BOOTADDR is checked on its own.
check_region() {
  local name=$1 start=$2 stop=$3 signed=$4 next=$5
  local region=$work/$name

  if ! dd if="$image" of="$region.bit" bs=256 skip=$(( start / 256 + 1 )) count=$(( (stop - start) / 256 - 1 )) \
       status=none || [ ! -s "$region.bit" ]; then
    report "FAIL: $name region at $(printf 0x%06X "$start") cannot be read from $image"
    failures=$((failures + 1))
    return
  fi
  if ! timeout 600 ecpunpack "$signed" "$region.signed.config" > "$region.signed.log" 2>&1; then
    report "FAIL: $signed cannot be unpacked, see $region.signed.log"
    failures=$((failures + 1))
    return
  fi
  if ! timeout 600 ecpunpack "$region.bit" "$region.config" > "$region.log" 2>&1; then
    report "FAIL: $name region at $(printf 0x%06X "$start") cannot be unpacked, see $region.log"
    failures=$((failures + 1))
    return
  fi

  # BOOT ADDRESS
  # The word holds address bits 23 to 16, most significant first, and is absent when zero.
  local bits boot
  bits=$(awk '$1 == "word:" && $2 == "BOOTADDR" {print $3}' "$region.config")
  if ! [[ "${bits:-0}" =~ ^[01]+$ ]]; then
    report "FAIL: $name region at $(printf 0x%06X "$start") has an unreadable BOOTADDR '$bits'"
    failures=$((failures + 1))
    return
  fi
  boot=$(( 2#${bits:-0} << 16 ))
  if [ "$boot" -ne "$next" ]; then
    report "FAIL: $name region at $(printf 0x%06X "$start") boots next from $(printf 0x%06X "$boot"), expected $(printf 0x%06X "$next")"
    failures=$((failures + 1))
    return
  fi

  # CONFIGURATION
  grep -v '^word: BOOTADDR ' "$region.signed.config" > "$region.signed.compare"
  grep -v '^word: BOOTADDR ' "$region.config" > "$region.compare"
  if ! diff "$region.signed.compare" "$region.compare" > "$region.diff"; then
    report "FAIL: $name region at $(printf 0x%06X "$start") differs from $signed in $(grep -c '^[<>]' "$region.diff") lines of the unpacked configuration, first: $(grep -m1 '^[<>]' "$region.diff")"
    failures=$((failures + 1))
    return
  fi
  report "$name region at $(printf 0x%06X "$start"): $(grep -c '' "$region.compare") lines equal to $signed, BOOTADDR $(printf 0x%06X "$boot")"
}

# REGIONS
# The update image boots first and names the fallback as the next image. ecpmulti points
# the last image back to address 0.
page=$(( mbit * 1024 * 1024 / 8 - 256 ))
check_region update 0 "$golden" "$update" "$golden"
check_region fallback "$golden" "$page" "$fallback" 0

if [ "$failures" -eq 0 ]; then
  report "PASS"
else
  report "FAIL $failures"
  exit 1
fi
