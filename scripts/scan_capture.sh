#!/usr/bin/env bash
# ============================================================================
# scan_capture.sh : scan capture on the final netlists against the RTL
# ============================================================================
set -uo pipefail

cd "$(dirname "$0")/.."
root=$PWD

chip_dir=${CHIP_DIR:-build/chip}
channel_dir=${CHANNEL_DIR:-build/channel}
chip_odb=${CHIP_ODB:-$chip_dir/6_final.odb}
channel_odb=${CHANNEL_ODB:-$channel_dir/6_final.odb}
work=${SCAN_CAPTURE_WORK:-build/scan_capture}
chip_design=${CHIP_DESIGN:-designs/chip.json}
channel_design=${CHANNEL_DESIGN:-designs/channel.json}
threads=${THREADS:-4}
seeds=${SCAN_SEEDS:-1 2 3 4}
time_limit=${SCAN_TIME_LIMIT:-300}
stdcell_lib=${STDCELL_LIB:-$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib}
io_lib=${IO_LIB:-$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib}
sram_libs=${SRAM_LIBS:-$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib}
sram_models=${SRAM_MODELS:-$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog}
export TMPDIR=/tmp

fail() {
    echo "FAIL  scan_capture  $*"
    exit 1
}

for tool in openroad yosys verilator python3; do
    command -v $tool >/dev/null || fail "$tool not found"
done
for file in "$chip_odb" "$channel_odb" "$stdcell_lib" "$io_lib" "$chip_design" "$channel_design"; do
    [ -r "$file" ] || fail "cannot read $file"
done

srams=(RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist)
sram_files=("$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
            "$sram_models/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
cell_libs=("$stdcell_lib" "$io_lib")
for sram in "${srams[@]}"; do
    sram_files+=("$sram_models/$sram.v")
    cell_libs+=("$sram_libs/${sram}_typ_1p20V_25C.lib")
done
for file in "${cell_libs[@]}"; do
    [ -r "$file" ] || fail "cannot read $file"
done
for file in "${sram_files[@]}"; do
    [ -r "$file" ] || fail "cannot read $file"
done

file_list() {
    python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$1"
}
mapfile -t chip_rtl < <(file_list "$chip_design") || fail "cannot read $chip_design"
mapfile -t channel_rtl < <(file_list "$channel_design") || fail "cannot read $channel_design"
[ "${#chip_rtl[@]}" -gt 0 ] && [ "${#channel_rtl[@]}" -gt 0 ] || fail "empty RTL file list"

rm -rf "$work"
mkdir -p "$work"
chip_odb=$(realpath "$chip_odb")
channel_odb=$(realpath "$channel_odb")
chip_rtl=("${chip_rtl[@]/#/$root/}")
channel_rtl=("${channel_rtl[@]/#/$root/}")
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

# Both views sit in one bench, so the netlist's own modules are renamed
sed -E -i 's/^module obb_chip\b/module gate_obb_chip/; s/^(\s*)obb_channel\s/\1gate_obb_channel /' chip.v
sed -E -i 's/^module obb_channel\b/module gate_obb_channel/' channel.v
grep -q '^module gate_obb_chip' chip.v && grep -q '^module gate_obb_channel' channel.v \
    || fail "netlist modules not renamed"

# ============================================================================
# RTL registers
# ============================================================================
# Synthesis names each flop after its output net. These views of the RTL give
# every register bit its aliases after flattening (before.json) and after the
# merges and constant removal that synthesis also makes (after.json).
rtl_view() {
    local level=$1
    local top=$2
    shift 2
    yosys -q -l "${level}_rtl.log" -p "
        read_liberty -lib ${cell_libs[*]};
        read_slang --top $top --ignore-assertions $*;
        hierarchy -top $top;
        proc;
        flatten;
        opt_clean;
        write_json ${level}_before.json;
        opt -full;
        wreduce;
        simplemap t:\$*dff*;
        opt -full;
        write_json ${level}_after.json" >/dev/null
}
rtl_view chip obb_chip --blackboxed-module obb_channel "${chip_rtl[@]}" \
    || fail "chip RTL view failed (see $work/chip_rtl.log)"
rtl_view channel obb_channel "${channel_rtl[@]}" \
    || fail "channel RTL view failed (see $work/channel_rtl.log)"

python3 "$root/scripts/scan_capture_map.py" --chains chip_chains.txt --channel-chain channel_chain.txt \
    --chip-rtl chip_before.json chip_after.json \
    --channel-rtl channel_before.json channel_after.json \
    --table elements.txt --sizes scan_capture_sizes.svh --include scan_capture_map.svh \
    --report mapping.txt \
    || fail "register mapping failed"

# A flop outside every chain cannot be loaded, and a flop without an RTL
# register of its own, or whose capture is overwritten before it moves on,
# cannot be compared
status=0
for section in unmatched_flops unobserved_flops duplicated_flops loose_flops; do
    count=$(awk -v s=$section '$1 == s {print $2}' mapping.txt)
    [ -n "$count" ] || fail "mapping.txt has no $section line"
    if [ "$count" -ne 0 ]; then
        echo "FAIL  $section  $count (listed in $work/mapping.txt)"
        status=1
    fi
done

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

// Lockup latch, open while GATE_N is low. Without a delay on Q, a flop on the
// edge that opens the latch would take the new value in a zero-delay run
// instead of the held one, as the cell's own GATE_N to Q delay ensures.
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
# FUNCTIONAL selects the SRAM models without timing checks. Every variable
# that neither view resets or loads starts random. The RTL's assertions hold
# only in reachable states, which a random scan state need not be, so they are
# left out.
verilator --binary --timing -O1 -j "$threads" --top-module scan_capture_tb \
    -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT -Wno-INITIALDLY \
    -DFUNCTIONAL --no-assert --x-assign unique --x-initial unique -CFLAGS -O1 --Mdir obj -I. \
    stdcells.v other_cells.v "${sram_files[@]}" "${chip_rtl[@]}" channel.v chip.v \
    "$root/tb/scan_capture_tb.sv" \
    >verilate.log 2>&1 || fail "Verilator build failed (see $work/verilate.log)"

# Each seed gives another loaded state, SRAM content and set of capture pins
for seed in $seeds; do
    log=simulation_$seed.log
    echo "note  seed $seed"
    timeout "$time_limit" obj/Vscan_capture_tb +table=elements.txt +seed=$seed \
        +verilator+rand+reset+2 +verilator+seed+$seed >"$log" 2>&1
    simulation_status=$?
    grep -m 20 '^MISS  ' "$log"
    grep -E '^(PASS|FAIL|note)  ' "$log"
    grep -q '^PASS  scan_capture_tb' "$log" || status=1
    [ "$simulation_status" -eq 0 ] || { echo "simulation exit status $simulation_status"; status=1; }
done

if [ "$status" -ne 0 ]; then
    echo "FAIL  scan_capture"
    exit 1
fi
echo "PASS  scan_capture"
