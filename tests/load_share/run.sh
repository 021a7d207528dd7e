#!/usr/bin/env bash
# ============================================================================
# run.sh : register load shares on the sign-off workload
# ============================================================================
set -euo pipefail

cd "$(dirname "$0")/../.."
work=${LOAD_SHARE_WORK:-build/load_share}
output=${LOAD_SHARE_OUTPUT:-runs/load_share_1.3.txt}
period=${LOAD_SHARE_PERIOD_NS:-7.142}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$work"

# Monitors and file lists
python3 tests/load_share/load_share.py generate "$work/obb_load_share.sv"
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("designs/chip.json"))["files"]))')
mapfile -t bench < <(python3 -c 'import json; print("\n".join(json.load(open("designs/chip.json"))["bench"]["files"]))')
models=("$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
        "$sram/RM_IHPSG13_2P_256x16_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
        "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" tests/load_share/cell_models.sv)

# Build
verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir "$work/obj" --cc --main --exe \
    --prefix Vbench --top-module obb_chip_tb -o bench --x-initial unique --x-assign unique \
    -Itests/cases -Imodel -Itb -Irtl "${models[@]}" "${rtl[@]}" "${bench[@]}" "$work/obb_load_share.sv" \
    >"$work/build.log" 2>&1 || { tail -20 "$work/build.log"; echo "FAIL  load_share  verilator build, see $work/build.log"; exit 1; }
make -s -C "$work/obj" -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 >>"$work/build.log" 2>&1 \
    || { tail -20 "$work/build.log"; echo "FAIL  load_share  C++ build, see $work/build.log"; exit 1; }

# Workload run
command="$work/obj/bench +verilator+seed+1 +test=workload +period_ns=$period"
$command >"$work/run.log" 2>&1 || { tail -20 "$work/run.log"; echo "FAIL  load_share  bench run, see $work/run.log"; exit 1; }
grep -q "BENCH PASS" "$work/run.log" || { echo "FAIL  load_share  no BENCH PASS in $work/run.log"; exit 1; }

python3 tests/load_share/load_share.py table "$work/run.log" "$output" --command "$command" \
    --gates "$work/gate_duty.txt"
