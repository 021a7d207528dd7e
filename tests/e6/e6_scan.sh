#!/usr/bin/env bash
# ============================================================================
# e6_scan.sh : erratum E6 after a scan load on the channel netlist
# ============================================================================
# usage: tests/e6/e6_scan.sh [SEED ...]
# CHANNEL_ODB names the routed channel (build/channel/6_final.odb by default).
# Exits 0 when every seed prints BENCH PASS, 1 when one fails, 2 on a set-up
# error.
set -uo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
cd "$root"

seeds=("$@")
[ "${#seeds[@]}" -gt 0 ] || seeds=(1 2 3)
channel_odb=${CHANNEL_ODB:-build/channel/6_final.odb}
work=${E6_SCAN_WORK:-build/e6-scan}
stdcell_lib=${STDCELL_LIB:-$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib}
export TMPDIR=/tmp

fail() {
    echo "FAIL  e6_scan  $*"
    exit 2
}

for tool in openroad yosys verilator python3; do
    command -v "$tool" >/dev/null || fail "$tool not found"
done
for file in "$channel_odb" "$stdcell_lib"; do
    [ -r "$file" ] || fail "cannot read $file"
done

rm -rf "$work"
mkdir -p "$work"
channel_odb=$(realpath "$channel_odb")
echo "note  channel database $channel_odb"

# ============================================================================
# Netlist and traced chain
# ============================================================================

(cd "$work" && SCAN_LEVEL=channel SCAN_ODB=$channel_odb SCAN_NETLIST=channel.v SCAN_CHAINS=channel_chain.txt \
    timeout 600 openroad -no_init -exit "$root/scripts/scan_capture.tcl" >channel_trace.log 2>&1) \
    || { grep '^FAIL' "$work/channel_trace.log"; fail "channel trace failed (see $work/channel_trace.log)"; }
grep '^chain' "$work/channel_trace.log"

python3 tests/e6/e6_scan_map.py --chains "$work/channel_chain.txt" --table "$work/e6_scan_table.txt" \
    --sizes "$work/e6_scan_sizes.svh" --include "$work/e6_scan_flops.svh" \
    || fail "load table failed"

# ============================================================================
# Cell models
# ============================================================================

# Standard cells from their Liberty functions, which leave out the clock gate
yosys -q -l "$work/cells.log" -p "read_liberty -ignore_miss_func $stdcell_lib; write_verilog -noattr $work/stdcells.v" \
    || fail "stdcell models failed (see $work/cells.log)"
cat >"$work/other_cells.v" <<'VERILOG'
module sg13g2_slgcp_1 (input CLK, input GATE, input SCE, output GCLK);
  reg enable;
  always_latch if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
VERILOG

# ============================================================================
# Simulation
# ============================================================================

# The netlist runs without delays, at 140 MHz in func and 25 MHz in shift
if ! verilator --binary --timing -O1 -j 4 --top-module e6_channel_tb -DE6_NETLIST \
        -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT -Wno-INITIALDLY \
        -Wno-TIMESCALEMOD -Wno-ZERODLY --timescale 1ns/1ps \
        --no-assert --x-assign unique --x-initial unique -CFLAGS -O1 --Mdir "$work/obj" -o bench \
        -I"$work" -Itests/e6 "$work/stdcells.v" "$work/other_cells.v" "$work/channel.v" \
        rtl/obb_pkg.sv tests/e6/e6_channel_tb.sv >"$work/verilate.log" 2>&1; then
    tail -n 20 "$work/verilate.log"
    fail "Verilator build failed (see $work/verilate.log)"
fi

passed=0
for seed in "${seeds[@]}"; do
    log=$work/seed$seed.log
    timeout 600 "$work/obj/bench" "+table=$work/e6_scan_table.txt" "+verilator+seed+$seed" \
        +verilator+rand+reset+2 +test=e6 >"$log" 2>&1
    status=$?
    if [ "$status" -eq 0 ] && grep -q "^BENCH PASS$" "$log" && ! grep -q "BENCH FAIL" "$log"; then
        verdict=PASS
        passed=$((passed + 1))
    else
        verdict=FAIL
    fi
    echo "$verdict  e6_scan  seed $seed  ($log)"
    grep -E "^(e6 |ERROR)" "$log" | head -n 20 | sed 's/^/      /'
done

if [ "$passed" -eq "${#seeds[@]}" ]; then
    echo "BENCH PASS  e6_scan: $passed of ${#seeds[@]} seeds"
    exit 0
fi
echo "BENCH FAIL  e6_scan: $passed of ${#seeds[@]} seeds passed"
exit 1
