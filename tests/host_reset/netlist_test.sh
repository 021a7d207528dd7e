#!/usr/bin/env bash
# ============================================================================
# netlist_test.sh : host reset cases on the routed netlists
# ============================================================================
# usage: tests/host_reset/netlist_test.sh [SEED ...]
# Runs host_reset_test.sh with the chip and channel netlists of the hand-off
# release (build/release, or HOST_RESET_RELEASE) in place of their RTL.
set -uo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
cd "$root"

release=${HOST_RESET_RELEASE:-build/release}
work=${HOST_RESET_WORK:-build/host-reset-netlist}
chip=$release/chip/obb_chip.v
channel=$release/channel/obb_channel.v

for file in "$chip" "$channel"; do
    if [ ! -r "$file" ]; then
        echo "FAIL  host_reset  cannot read $file"
        exit 2
    fi
done

# RTL folder with the two netlists
rm -rf "$work"
mkdir -p "$work/rtl"
cp rtl/* "$work/rtl/"
cp "$chip" "$work/rtl/obb_chip.sv"
cp "$channel" "$work/rtl/obb_channel.sv"

seeds=("$@")
[ "${#seeds[@]}" -gt 0 ] || seeds=(1)
HOST_RESET_RTL=$work/rtl HOST_RESET_WORK=$work/run exec tests/host_reset/host_reset_test.sh "${seeds[@]}"
