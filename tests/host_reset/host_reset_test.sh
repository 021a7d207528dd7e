#!/usr/bin/env bash
# ============================================================================
# host_reset_test.sh : host accesses cut by RST_N and TRST_N
# ============================================================================
# usage: tests/host_reset/host_reset_test.sh [SEED ...]
# HOST_RESET_RTL names another RTL folder to build in place of rtl/,
# HOST_RESET_WORK the build folder and HOST_RESET_CASES the cases (a to j
# by default). Exits 0 when every case of every seed
# prints BENCH PASS, 1 when one fails, 2 on a set-up error.
set -uo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
cd "$root"

seeds=("$@")
[ "${#seeds[@]}" -gt 0 ] || seeds=(1 2 3)
work=${HOST_RESET_WORK:-build/host-reset-test}
rtl=${HOST_RESET_RTL:-rtl}
read -r -a cases <<<"${HOST_RESET_CASES:-a b c d e f g h i j}"

fail() {
    echo "FAIL  host_reset  $*"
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
files+=(model/obb_model_pkg.sv tb/obb_tb_jtag.sv tb/obb_tb_frontend.sv)

# Cases a to f run in host_reset_tb, case g in short_reset_tb, case h in
# reset_trst_tb, case i in trst_reset_tb and case j in entry_trst_tb. FUNCTIONAL selects the SRAM
# models without timing checks.
case_top() {
    case $1 in
        [a-f]) echo host_reset_tb ;;
        g)     echo short_reset_tb ;;
        h)     echo reset_trst_tb ;;
        i)     echo trst_reset_tb ;;
        j)     echo entry_trst_tb ;;
        *)     fail "unknown case $1" ;;
    esac
}
tops=()
for name in "${cases[@]}"; do
    top=$(case_top "$name") || exit 2
    [[ " ${tops[*]} " == *" $top "* ]] || tops+=("$top")
done
for top in "${tops[@]}"; do
    if ! timeout 900 verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
            -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
            --x-initial unique --x-assign unique --top-module "$top" --Mdir "$work/$top" -o bench \
            -j 4 -Imodel -Itb -Itests/host_reset -I"$rtl" \
            "${models[@]}" "${files[@]}" "tests/host_reset/$top.sv" >"$work/build-$top.log" 2>&1; then
        tail -n 20 "$work/build-$top.log"
        fail "$top does not build (see $work/build-$top.log)"
    fi
done

# ============================================================================
# Runs
# ============================================================================

# The cases of a seed run side by side, at most four at once
total=0
passed=0
for seed in "${seeds[@]}"; do
    for name in "${cases[@]}"; do
        while [ "$(jobs -rp | wc -l)" -ge 4 ]; do
            wait -n
        done
        top=$(case_top "$name")
        (timeout 600 "$work/$top/bench" "+verilator+seed+$seed" "+case=$name" >"$work/seed$seed-$name.log" 2>&1
         echo "exit status $?" >>"$work/seed$seed-$name.log") &
    done
    wait
    for name in "${cases[@]}"; do
        log=$work/seed$seed-$name.log
        total=$((total + 1))
        if grep -q "^BENCH PASS$" "$log" && ! grep -q "BENCH FAIL" "$log" && grep -q "^exit status 0$" "$log"; then
            verdict=PASS
            passed=$((passed + 1))
        else
            verdict=FAIL
        fi
        summary=$(grep -m1 "^case $name: " "$log")
        echo "$verdict  host_reset  seed $seed  ${summary:-case $name: no summary printed}  ($log)"
        grep -E "^case (d phase|e sweep)" "$log" | sed 's/^/      /'
        grep -E "^(ERROR|BENCH FAIL|exit status [1-9])" "$log" | head -n 8 | sed 's/^/      /'
    done
done

if [ "$passed" -eq "$total" ]; then
    echo "BENCH PASS  host_reset: $passed of $total runs"
    exit 0
fi
echo "BENCH FAIL  host_reset: $passed of $total runs passed"
exit 1
