#!/usr/bin/env bash
# ============================================================================
# e3_test.sh : the chip bench's E3 run on a patched source copy
# ============================================================================
# usage: eco/e3_test.sh fixed|release [SEED ...]
#   fixed    every patch of eco/ applied: the run must pass
#   release  the RTL fix taken out again, as release 1.2 has it
# Exits 0 when every seed prints BENCH PASS, 1 otherwise.
set -uo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
cd "$root"

kind=${1:-}
shift || true
seeds=("$@")
[ "${#seeds[@]}" -gt 0 ] || seeds=(1 2 3)
work=${E3_TEST_WORK:-build/eco/e3-test}/$kind

fail() {
    echo "FAIL  e3_test  $*"
    exit 2
}

case $kind in
fixed | release) ;;
*) fail "unknown source '$kind' (fixed or release)" ;;
esac
for tool in verilator yosys python3 patch; do
    command -v "$tool" >/dev/null || fail "$tool not found"
done

# ============================================================================
# Source copy
# ============================================================================

rm -rf "$work"
mkdir -p "$work"
eco/apply.sh "$work/src" >"$work/apply.log" 2>&1 || { cat "$work/apply.log"; fail "eco/apply.sh failed"; }
if [ "$kind" = release ]; then
    patch -R -p1 --fuzz=0 --batch -s -d "$work/src" -i "$root/eco/e3_rtl.patch" \
        || fail "eco/e3_rtl.patch does not come out of the copy"
fi
cmp -s "$work/src/rtl/obb_channel.sv" rtl/obb_channel.sv && released=yes || released=no
echo "source  $kind copy in $work/src, rtl/obb_channel.sv as released: $released"

# ============================================================================
# Bench
# ============================================================================

sram_models=${SRAM_MODELS:-$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog}
models=("$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
        "$sram_models/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
for sram in RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist; do
    models+=("$sram_models/$sram.v")
done
for file in "${models[@]}"; do
    [ -r "$file" ] || fail "cannot read $file"
done

# Kit cells that the RTL instantiates: standard cells from their Liberty
# functions, and the clock gate and pads, which Liberty does not model
stdcell_lib=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
[ -r "$stdcell_lib" ] || fail "cannot read $stdcell_lib"
yosys -q -l "$work/cells.log" -p "read_liberty -ignore_miss_func $stdcell_lib; write_verilog -noattr $work/stdcells.v" \
    || fail "stdcell models failed (see $work/cells.log)"
cat >"$work/other_cells.v" <<'VERILOG'
module sg13g2_slgcp_1 (input CLK, input GATE, input SCE, output GCLK);
  reg enable;
  always_latch if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
module sg13g2_IOPadIn (input pad, output p2c);
  assign p2c = pad;
endmodule
module sg13g2_IOPadOut16mA (input c2p, output pad);
  assign pad = c2p;
endmodule
module sg13g2_IOPadTriOut16mA (input c2p, input c2p_en, output pad);
  assign pad = c2p_en ? c2p : 1'bz;
endmodule
module sg13g2_IOPadVdd; endmodule
module sg13g2_IOPadVss; endmodule
module sg13g2_IOPadIOVdd; endmodule
module sg13g2_IOPadIOVss; endmodule
VERILOG
models+=("$work/stdcells.v" "$work/other_cells.v")

src=$(realpath "$work/src")
mapfile -t files < <(python3 -c '
import json, sys
design = json.load(open(sys.argv[1] + "/designs/chip.json"))
for name in design["files"] + design["bench"]["files"]:
    print(sys.argv[1] + "/" + name)' "$src") || fail "cannot read the copy's designs/chip.json"
[ "${#files[@]}" -gt 0 ] || fail "no source file in the copy's designs/chip.json"

# FUNCTIONAL selects the SRAM models without timing checks
obj=$work/obj
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
        -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
        --x-initial unique --x-assign unique --top-module obb_chip_tb --Mdir "$obj" -o bench \
        -j 4 "-I$src/tests/cases" "-I$src/model" "-I$src/tb" "-I$src/rtl" \
        "${models[@]}" "${files[@]}" >"$work/build.log" 2>&1; then
    tail -n 20 "$work/build.log"
    fail "the bench does not build (see $work/build.log)"
fi

# ============================================================================
# Runs
# ============================================================================

bench=$(realpath "$obj/bench")
passed=0
for seed in "${seeds[@]}"; do
    log=$work/seed$seed.log
    (cd "$src" && timeout 120 "$bench" "+verilator+seed+$seed" +test=e3 +period_ns=7.142) \
        >"$log" 2>&1
    status=$?
    figure=$(grep -m1 "^FIGURE e3_wrong_channels" "$log" | awk '{print $3}')
    if [ "$status" -eq 0 ] && grep -q "^BENCH PASS$" "$log" && ! grep -q "BENCH FAIL" "$log"; then
        verdict=PASS
        passed=$((passed + 1))
    else
        verdict=FAIL
    fi
    echo "$verdict  e3_test  $kind seed $seed  channels differing from the model: ${figure:-none printed}  ($log)"
    grep "^e3 channel .* result minus model" "$log" | sed 's/^/      /'
done

if [ "$passed" -eq "${#seeds[@]}" ]; then
    echo "BENCH PASS  e3_test  $kind: $passed of ${#seeds[@]} seeds"
    exit 0
fi
echo "BENCH FAIL  e3_test  $kind: $passed of ${#seeds[@]} seeds passed"
exit 1
