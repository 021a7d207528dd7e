#!/usr/bin/env bash
# ============================================================================
# e3_test.sh : erratum E3 run of the chip testbench
# ============================================================================
# usage: tests/e3/e3_test.sh [SEED ...]
# Exits 0 when every seed prints BENCH PASS, 1 when one fails, 2 on a set-up
# error.
set -uo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
cd "$root"

seeds=("$@")
[ "${#seeds[@]}" -gt 0 ] || seeds=(1 2 3)
work=${E3_TEST_WORK:-build/e3-test}

fail() {
    echo "FAIL  e3_test  $*"
    exit 2
}

for tool in verilator yosys python3 patch; do
    command -v "$tool" >/dev/null || fail "$tool not found"
done

# ============================================================================
# Bench copy with the e3 run
# ============================================================================

rm -rf "$work"
mkdir -p "$work/tb"
cp tb/obb_chip_tb.sv "$work/tb/obb_chip_tb.sv"
patch -p1 --fuzz=0 --batch -s -d "$work" -i "$root/tests/e3/e3_bench.patch" \
    || fail "tests/e3/e3_bench.patch does not apply to tb/obb_chip_tb.sv"

# ============================================================================
# Cell models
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

# Standard cells from their Liberty functions. Liberty does not model the
# clock gate and the pads, so they are written here.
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

# ============================================================================
# Build
# ============================================================================

# The project's RTL and bench files, with the patched bench in place of the
# locked one
mapfile -t files < <(python3 -c '
import json, sys
design = json.load(open("designs/chip.json"))
for name in design["files"] + design["bench"]["files"]:
    print(sys.argv[1] + "/tb/obb_chip_tb.sv" if name == "tb/obb_chip_tb.sv" else name)' "$work") \
    || fail "cannot read designs/chip.json"
[ "${#files[@]}" -gt 0 ] || fail "no source file in designs/chip.json"

# FUNCTIONAL selects the SRAM models without timing checks
obj=$work/obj
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
        -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
        --x-initial unique --x-assign unique --top-module obb_chip_tb --Mdir "$obj" -o bench \
        -j 4 -Itests/cases -Imodel -Itb -Irtl \
        "${models[@]}" "${files[@]}" >"$work/build.log" 2>&1; then
    tail -n 20 "$work/build.log"
    fail "the bench does not build (see $work/build.log)"
fi

# ============================================================================
# Runs
# ============================================================================

passed=0
for seed in "${seeds[@]}"; do
    log=$work/seed$seed.log
    timeout 120 "$obj/bench" "+verilator+seed+$seed" +test=e3 +period_ns=7.142 >"$log" 2>&1
    status=$?
    figure=$(grep -m1 "^FIGURE e3_wrong_channels" "$log" | awk '{print $3}')
    if [ "$status" -eq 0 ] && grep -q "^BENCH PASS$" "$log" && ! grep -q "BENCH FAIL" "$log"; then
        verdict=PASS
        passed=$((passed + 1))
    else
        verdict=FAIL
    fi
    echo "$verdict  e3_test  seed $seed  channels differing from the model: ${figure:-none printed}  ($log)"
    grep "^e3 channel .* result minus model" "$log" | sed 's/^/      /'
done

if [ "$passed" -eq "${#seeds[@]}" ]; then
    echo "BENCH PASS  e3_test: $passed of ${#seeds[@]} seeds"
    exit 0
fi
echo "BENCH FAIL  e3_test: $passed of ${#seeds[@]} seeds passed"
exit 1
