#!/usr/bin/env bash
# ============================================================================
# scan_shift.sh : scan shift simulation of the placed chip
# ============================================================================
set -uo pipefail

cd "$(dirname "$0")/.."
root=$PWD

chip_odb=${CHIP_ODB:-build/chip/3_place.odb}
channel_odb=${CHANNEL_ODB:-build/channel/3_place.odb}
chip_chains=${CHIP_CHAINS:-build/chip/3_scan_chains.txt}
work=${SCAN_WORK:-build/scan_shift}
threads=${THREADS:-4}
time_limit=${SCAN_TIME_LIMIT:-1800}
stdcell_lib=${STDCELL_LIB:-$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib}
sram_dir=${SRAM_DIR:-$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib}
export TMPDIR=/tmp

fail() {
    echo "FAIL  scan_shift  $*"
    exit 1
}

for tool in openroad yosys verilator; do
    command -v $tool >/dev/null || fail "$tool not found"
done
for file in "$chip_odb" "$channel_odb" "$chip_chains" "$stdcell_lib"; do
    [ -r "$file" ] || fail "cannot read $file"
done

rm -rf "$work"
mkdir -p "$work"
chip_odb=$(realpath "$chip_odb")
channel_odb=$(realpath "$channel_odb")
chip_chains=$(realpath "$chip_chains")
cd "$work"

# ============================================================================
# Netlists and traced chains
# ============================================================================
SCAN_LEVEL=channel SCAN_ODB=$channel_odb SCAN_NETLIST=channel.v SCAN_CHAINS=channel_chain.txt \
    timeout 600 openroad -no_init -exit "$root/scripts/scan_shift.tcl" >channel_trace.log 2>&1 \
    || fail "channel trace failed (see $work/channel_trace.log)"
SCAN_LEVEL=chip SCAN_ODB=$chip_odb SCAN_NETLIST=chip.v SCAN_CHAINS=chip_chains.txt \
    SCAN_SEGMENT=channel_chain.txt \
    timeout 600 openroad -no_init -exit "$root/scripts/scan_shift.tcl" >chip_trace.log 2>&1 \
    || fail "chip trace failed (see $work/chip_trace.log)"

# ============================================================================
# Cell models
# ============================================================================
# Standard cells from their Liberty functions, which leave out the clock gate.
# The lockup latch is modelled below instead.
sram_libs=()
for sram in RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist; do
    file=$sram_dir/${sram}_typ_1p20V_25C.lib
    [ -r "$file" ] || fail "cannot read $file"
    sram_libs+=("$file")
done
yosys -q -l cells.log -p "read_liberty -ignore_miss_func $stdcell_lib; delete sg13g2_dllrq_1; write_verilog -noattr stdcells.v" \
    || fail "stdcell models failed (see $work/cells.log)"
yosys -q -l srams.log -p "read_liberty -lib ${sram_libs[*]}; write_verilog -blackboxes -noattr srams.v" \
    || fail "SRAM stubs failed (see $work/srams.log)"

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
# Expected lengths
# ============================================================================
plusargs=()
status=0
for c in 0 1 2 3; do
    read -r state flops cycles fall_count last_net < <(awk -v c=$c '$1 == "chain" && $2 == c {print $3, $4, $5, $6, $7}' chip_chains.txt)
    listed=$(awk -v c=$c '$1 ~ "u_pad_scan_in" c "[.]" {print $3}' "$chip_chains")
    [ -n "${state:-}" ] || fail "chain $c missing from the trace"
    [ -n "$listed" ] || fail "chain $c missing from $chip_chains"
    if [ "$state" != complete ]; then
        echo "FAIL  chain $c  trace stops at net $last_net after $flops flops"
        flops=$listed
        cycles=$listed
        status=1
    elif [ "$flops" != "$listed" ]; then
        echo "FAIL  chain $c  traced $flops flops, $chip_chains lists $listed"
        status=1
    fi
    plusargs+=("+cycles$c=$cycles" "+flops$c=$flops")
done

# ============================================================================
# Simulation
# ============================================================================
verilator --binary --timing -O1 -j "$threads" --top-module scan_shift_tb \
    -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT \
    -CFLAGS -O1 --Mdir obj \
    stdcells.v srams.v other_cells.v channel.v chip.v "$root/tb/scan_shift_tb.sv" \
    >verilate.log 2>&1 || fail "Verilator build failed (see $work/verilate.log)"

timeout "$time_limit" obj/Vscan_shift_tb "${plusargs[@]}" >simulation.log 2>&1
simulation_status=$?
grep -E '^(PASS|FAIL)  chain' simulation.log
grep -q '^PASS  scan_shift_tb' simulation.log || status=1
[ "$simulation_status" -eq 0 ] || { echo "simulation exit status $simulation_status"; status=1; }

if [ "$status" -ne 0 ]; then
    echo "FAIL  scan_shift"
    exit 1
fi
echo "PASS  scan_shift"
