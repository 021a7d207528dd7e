#!/usr/bin/env bash
# ============================================================================
# e3_scan.sh : erratum E3 after a scan load on the final netlists
# ============================================================================
set -uo pipefail

cd "$(dirname "$0")/.."
root=$PWD

chip_dir=${CHIP_DIR:-build/chip}
channel_dir=${CHANNEL_DIR:-build/channel}
chip_odb=${CHIP_ODB:-$chip_dir/6_final.odb}
channel_odb=${CHANNEL_ODB:-$channel_dir/6_final.odb}
work=${E3_SCAN_WORK:-build/e3_scan}
threads=${THREADS:-4}
seeds=${E3_SCAN_SEEDS:-1 2 3}
plusargs=${E3_SCAN_PLUSARGS:-}
time_limit=${E3_SCAN_TIME_LIMIT:-3600}
stdcell_lib=${STDCELL_LIB:-$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib}
sram_models=${SRAM_MODELS:-$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog}
export TMPDIR=/tmp

fail() {
    echo "FAIL  e3_scan  $*"
    exit 1
}

for tool in openroad yosys verilator python3; do
    command -v $tool >/dev/null || fail "$tool not found"
done
for file in "$chip_odb" "$channel_odb" "$stdcell_lib"; do
    [ -r "$file" ] || fail "cannot read $file"
done

sram_files=("$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
            "$sram_models/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
for sram in RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist; do
    sram_files+=("$sram_models/$sram.v")
done
for file in "${sram_files[@]}"; do
    [ -r "$file" ] || fail "cannot read $file"
done

rm -rf "$work"
mkdir -p "$work"
chip_odb=$(realpath "$chip_odb")
channel_odb=$(realpath "$channel_odb")
cd "$work"

# ============================================================================
# Netlists and traced chains
# ============================================================================
SCAN_LEVEL=channel SCAN_ODB=$channel_odb SCAN_NETLIST=channel.v SCAN_CHAINS=channel_chain.txt \
    timeout 600 openroad -no_init -exit "$root/scripts/scan_capture.tcl" >channel_trace.log 2>&1 \
    || { grep '^FAIL' channel_trace.log; fail "channel trace failed (see $work/channel_trace.log)"; }
SCAN_LEVEL=chip SCAN_ODB=$chip_odb SCAN_NETLIST=chip.v SCAN_CHAINS=chip_chains.txt \
    SCAN_SEGMENT=channel_chain.txt \
    timeout 600 openroad -no_init -exit "$root/scripts/scan_capture.tcl" >chip_trace.log 2>&1 \
    || { grep '^FAIL' chip_trace.log; fail "chip trace failed (see $work/chip_trace.log)"; }
grep '^chain' chip_trace.log

python3 "$root/eco/e3_scan_map.py" --chains chip_chains.txt --table e3_scan_table.txt \
    --sizes e3_scan_sizes.svh --include e3_scan_flops.svh \
    || fail "load table failed"

# ============================================================================
# Cell models
# ============================================================================
# Standard cells from their Liberty functions, which leave out the clock gate.
# The lockup latch is modelled below instead.
yosys -q -l cells.log -p "read_liberty -ignore_miss_func $stdcell_lib; delete sg13g2_dllrq_1; write_verilog -noattr stdcells.v" \
    || fail "stdcell models failed (see $work/cells.log)"

cat >other_cells.v <<'EOF'
// Clock gate: enable latched while the clock is low
module sg13g2_slgcp_1 (input CLK, input GATE, input SCE, output GCLK);
  reg enable;
  always_latch if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule

// Pads
module sg13g2_IOPadIn (input pad, output p2c);
  assign p2c = pad;
endmodule
module sg13g2_IOPadOut16mA (input c2p, output pad);
  assign pad = c2p;
endmodule
module sg13g2_IOPadTriOut16mA (input c2p, input c2p_en, output pad);
  assign pad = c2p_en ? c2p : 1'bz;
endmodule

// Cells without signals
module sg13g2_IOPadVdd; endmodule
module sg13g2_IOPadVss; endmodule
module sg13g2_IOPadIOVdd; endmodule
module sg13g2_IOPadIOVss; endmodule
module sg13g2_Corner; endmodule
module sg13g2_Filler200; endmodule
module sg13g2_Filler400; endmodule
module sg13g2_Filler1000; endmodule
module sg13g2_Filler2000; endmodule
module sg13g2_Filler4000; endmodule
module sg13g2_Filler10000; endmodule
module bondpad_70x70 (input pad); endmodule

// Lockup latch, open while GATE_N is low, with a small delay on Q as in the
// scan capture check
`timescale 1ns / 1ps
module sg13g2_dllrq_1 (input D, input GATE_N, input RESET_B, output Q);
  reg state;
  always_latch if (!RESET_B) state = 1'b0; else if (!GATE_N) state = D;
  assign #0.1 Q = state;
endmodule
`resetall
EOF

# ============================================================================
# Simulation
# ============================================================================
# FUNCTIONAL selects the SRAM models without timing checks. The netlists run
# without delays, at 140 MHz in func and 25 MHz in shift.
verilator --binary --timing -O1 -j "$threads" --top-module e3_scan_tb \
    -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT -Wno-INITIALDLY \
    -Wno-TIMESCALEMOD -Wno-ZERODLY --timescale 1ns/1ps \
    -DFUNCTIONAL --no-assert --x-assign unique --x-initial unique -CFLAGS -O1 --Mdir obj \
    -I. -I"$root/tests/cases" \
    stdcells.v other_cells.v "${sram_files[@]}" channel.v chip.v \
    "$root/model/obb_model_pkg.sv" "$root/tb/obb_scene_pkg.sv" "$root/tb/obb_tb_jtag.sv" \
    "$root/eco/e3_scan_tb.sv" \
    >verilate.log 2>&1 || fail "Verilator build failed (see $work/verilate.log)"

status=0
for seed in $seeds; do
    log=simulation_$seed.log
    echo "note  seed $seed"
    start=$(date +%s)
    # shellcheck disable=SC2086
    timeout "$time_limit" obj/Ve3_scan_tb +table=e3_scan_table.txt $plusargs \
        +verilator+rand+reset+2 +verilator+seed+$seed >"$log" 2>&1
    simulation_status=$?
    echo "note  seed $seed took $(( $(date +%s) - start )) s"
    grep -E '^e3 scan' "$log"
    grep -m 20 '^ERROR' "$log"
    grep -E '^(PASS|FAIL)  e3_scan_tb' "$log"
    grep -q '^PASS  e3_scan_tb' "$log" || status=1
    [ "$simulation_status" -eq 0 ] || { echo "simulation exit status $simulation_status"; status=1; }
done

if [ "$status" -ne 0 ]; then
    echo "FAIL  e3_scan"
    exit 1
fi
echo "PASS  e3_scan"
