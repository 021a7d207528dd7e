#!/usr/bin/env bash
# ============================================================================
# clock_report_bad.sh : clock report with an SRAM off its branch
# ============================================================================
set -uo pipefail

cd "$(dirname "$0")/../.."

chip_run=${CHIP_RUN:-build/signoff/chip-full}
channel_run=${CHANNEL_RUN:-build/signoff/channel-full}
work=${CLOCK_BAD_WORK:-build/flat_timing/clock_bad}
corner=slow_1p08V_125C

netlist=$chip_run/layout/final.v
if [ ! -r "$netlist" ]; then
    echo "FAIL  clock_report_bad  cannot read $netlist"
    exit 1
fi
rm -rf "$work"
mkdir -p "$work/run/layout"
ln -s "$(realpath "$chip_run/timing")" "$work/run/timing"
ln -s "$(realpath "$chip_run/parasitics")" "$work/run/parasitics"

# The first bank's A_CLK moved onto the last bank's clock net
clock_nets=$(awk '
    /^ *RM_IHPSG13_1P_256x64_c2_bm_bist / { inside = 1 }
    inside && match($0, /\.A_CLK\([^)]*\)/) {
        print substr($0, RSTART + 7, RLENGTH - 8)
        inside = 0
    }
' "$netlist")
first=$(head -n 1 <<<"$clock_nets")
last=$(tail -n 1 <<<"$clock_nets")
if [ -z "$first" ] || [ "$first" = "$last" ]; then
    echo "FAIL  clock_report_bad  no two bank clock nets in $netlist"
    exit 1
fi
awk -v from="$first" -v to="$last" '
    /^ *RM_IHPSG13_1P_256x64_c2_bm_bist / && !done { inside = 1 }
    inside && index($0, ".A_CLK(" from ")") {
        sub(/\.A_CLK\([^)]*\)/, ".A_CLK(" to ")")
        inside = 0
        done = 1
    }
    { print }
' "$netlist" >"$work/run/layout/final.v"
echo "A_CLK of the first bank moved from $first to $last"

output=$(CHIP_RUN=$work/run CHANNEL_RUN=$channel_run SIGNOFF_CORNER=$corner CLOCK_OUT=$work \
    sta -no_init -no_splash -threads 2 -exit scripts/clock_report.tcl 2>&1)
status=$?
echo "$output" | grep -E "^(PASS|FAIL)  "
if [ "$status" -eq 0 ] || ! grep -qE "^FAIL  clock_report  $corner  .*/A_CLK hangs on .*which clocks none of its output registers" <<<"$output"; then
    echo "FAIL  clock_report_bad  exit status $status, no branch failure"
    exit 1
fi
echo "PASS  clock_report_bad  the moved clock pin failed"

# The first bank's A_CLK moved behind the first clock gate of the chip's own area
gated=$(awk '
    /^ *sg13g2_slgcp_1 / { inside = 1 }
    inside && match($0, /\.GCLK\([^)]*\)/) {
        print substr($0, RSTART + 6, RLENGTH - 7)
        exit
    }
' "$netlist")
if [ -z "$gated" ]; then
    echo "FAIL  clock_report_bad  no clock gate in $netlist"
    exit 1
fi
awk -v from="$first" -v to="$gated" '
    /^ *RM_IHPSG13_1P_256x64_c2_bm_bist / && !done { inside = 1 }
    inside && index($0, ".A_CLK(" from ")") {
        sub(/\.A_CLK\([^)]*\)/, ".A_CLK(" to ")")
        inside = 0
        done = 1
    }
    { print }
' "$netlist" >"$work/run/layout/final.v"
echo "A_CLK of the first bank moved from $first to $gated"

output=$(CHIP_RUN=$work/run CHANNEL_RUN=$channel_run SIGNOFF_CORNER=$corner CLOCK_OUT=$work \
    sta -no_init -no_splash -threads 2 -exit scripts/clock_report.tcl 2>&1)
status=$?
echo "$output" | grep -E "^(PASS|FAIL)  "
if [ "$status" -eq 0 ] || ! grep -qE "^FAIL  clock_report  $corner  .*/A_CLK is clocked through clock gate " <<<"$output"; then
    echo "FAIL  clock_report_bad  exit status $status, no gated-clock failure"
    exit 1
fi
echo "PASS  clock_report_bad  the gated clock pin failed"

# The unchanged netlist with a hold uncertainty of 6 ns, which closes every
# gated SRAM's hold window at this corner (4.9 to 5.1 ns on S18)
output=$(CHIP_RUN=$chip_run CHANNEL_RUN=$channel_run SIGNOFF_CORNER=$corner CLOCK_OUT=$work \
    CLOCK_REPORT_HOLD_UNCERTAINTY=6.0 sta -no_init -no_splash -threads 2 -exit scripts/clock_report.tcl 2>&1)
status=$?
echo "$output" | grep -E "^(PASS|FAIL)  "
if [ "$status" -ne 0 ] && grep -qE "^FAIL  clock_report  $corner  .*_CLK is .* ns from its output registers on .*\(limit -" <<<"$output"; then
    echo "PASS  clock_report_bad  the closed hold window failed"
    exit 0
fi
echo "FAIL  clock_report_bad  exit status $status, no hold-window failure"
exit 1
