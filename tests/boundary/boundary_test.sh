#!/usr/bin/env bash
# ============================================================================
# boundary_test.sh : data-bit boundaries inside a group, chip RTL
# ============================================================================
# usage: tests/boundary/boundary_test.sh [SEED ...]
# BOUNDARY_TEST_RTL names another RTL folder to build in place of rtl/,
# BOUNDARY_TEST_WORK the build folder. Exits 0 when every seed prints BENCH
# PASS, 1 when one fails, 2 on a set-up error.
set -uo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
cd "$root"

seeds=("$@")
[ "${#seeds[@]}" -gt 0 ] || seeds=(1 2 3)
work=${BOUNDARY_TEST_WORK:-build/boundary-test/clean}
rtl=${BOUNDARY_TEST_RTL:-rtl}

fail() {
    echo "FAIL  boundary  $*"
    exit 2
}

for tool in verilator yosys python3 timeout; do
    command -v "$tool" >/dev/null || fail "$tool not found"
done
[ -d "$rtl" ] || fail "no RTL folder $rtl"

rm -rf "$work"
mkdir -p "$work"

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

mapfile -t files < <(python3 -c '
import json, sys
for name in json.load(open("designs/chip.json"))["files"]:
    print(sys.argv[1] + name[3:] if name.startswith("rtl/") else name)' "$rtl") \
    || fail "cannot read designs/chip.json"
[ "${#files[@]}" -gt 0 ] || fail "no source file in designs/chip.json"
for file in "${files[@]}"; do
    [ -r "$file" ] || fail "cannot read $file"
done
files+=(model/obb_model_pkg.sv tb/obb_tb_jtag.sv tb/obb_tb_frontend.sv tests/boundary/boundary_tb.sv)

# FUNCTIONAL selects the SRAM models without timing checks
if ! timeout 900 verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
        -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
        --x-initial unique --x-assign unique --top-module boundary_tb --Mdir "$work/obj" -o bench \
        -j 4 -Imodel -Itb -I"$rtl" \
        "${models[@]}" "${files[@]}" >"$work/build.log" 2>&1; then
    tail -n 20 "$work/build.log"
    fail "the bench does not build (see $work/build.log)"
fi

# ============================================================================
# Runs
# ============================================================================

# Seeds run side by side, at most four at once
for seed in "${seeds[@]}"; do
    while [ "$(jobs -rp | wc -l)" -ge 4 ]; do
        wait -n
    done
    log=$work/seed$seed.log
    (timeout 540 "$work/obj/bench" "+verilator+seed+$seed" +verilator+rand+reset+2 >"$log" 2>&1
     echo "exit status $?" >>"$log") &
done
wait

passed=0
for seed in "${seeds[@]}"; do
    log=$work/seed$seed.log
    if grep -q "^BENCH PASS$" "$log" && ! grep -q "BENCH FAIL" "$log" && grep -q "^exit status 0$" "$log"; then
        verdict=PASS
        passed=$((passed + 1))
    else
        verdict=FAIL
    fi
    summary=$(grep -m1 "^boundary: .* passes" "$log")
    echo "$verdict  boundary  seed $seed  ${summary:-no summary printed}  ($log)"
    grep -E "^boundary: visible" "$log" | sed 's/^/      /'
    grep -E "^(ERROR|BENCH FAIL|exit status [1-9])" "$log" | head -n 8 | sed 's/^/      /'
done

if [ "$passed" -eq "${#seeds[@]}" ]; then
    echo "BENCH PASS  boundary: $passed of ${#seeds[@]} seeds"
    exit 0
fi
echo "BENCH FAIL  boundary: $passed of ${#seeds[@]} seeds passed"
exit 1
