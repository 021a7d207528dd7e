#!/usr/bin/env bash
# ============================================================================
# power_breakdown_bad.sh : power breakdown on truncated power tables
# ============================================================================
set -uo pipefail

cd "$(dirname "$0")/../.."
python=${PYTHON_EXE:-python3}
chip=${CHIP_SIGNOFF:-build/signoff/chip-full}
channel=${CHANNEL_SIGNOFF:-build/signoff/channel-full}
if [ ! -f "$chip/power/instances.tsv" ] || [ ! -f "$channel/power/instances.tsv" ]; then
    echo "FAIL  power_breakdown_bad  cannot read $chip or $channel"
    exit 1
fi
# The links below are made in a folder of their own, so the paths are absolute
chip=$(realpath "$chip")
channel=$(realpath "$channel")
# Sign-off's own total, which a cut table no longer reaches
total=$("$python" -c '
import json, sys
report = json.load(open(sys.argv[1]))
value = report["checks"]["power"]["figures"]["power_mw"]["value"]
print(f"{value:.4f}")
' "$chip/report.json")
if [ -z "$total" ]; then
    echo "FAIL  power_breakdown_bad  no power_mw in $chip/report.json"
    exit 1
fi
pattern_total=${total//./\\.}
work=$(mktemp -d)
missed=0

# Expect a non-zero exit and the named FAIL line
expect() {
    local pattern=$1
    shift
    output=$("$@" 2>&1)
    status=$?
    echo "$output"
    if [ "$status" -eq 0 ] || ! grep -q "^FAIL  power_breakdown  $pattern" <<<"$output"; then
        echo "MISS  power_breakdown_bad  exit status $status, no FAIL line '$pattern'"
        missed=$((missed + 1))
    fi
}

# Sign-off folder with its own power table
folder() {
    local name=$1
    mkdir -p "$work/$name/power" "$work/$name/activity" "$work/$name/layout"
    ln -s "$chip/report.json" "$work/$name/report.json"
    for file in power.tcl mode.sdc; do ln -s "$chip/power/$file" "$work/$name/power/$file"; done
    ln -s "$chip/activity/activity.tcl" "$work/$name/activity/activity.tcl"
    ln -s "$chip/layout/final.v" "$work/$name/layout/final.v"
}

# Cut inside a line, then at a line end
folder cut_line
head -c 2000000 "$chip/power/instances.tsv" >"$work/cut_line/power/instances.tsv"
expect ".*instances.tsv:[0-9]*: \(total is not\|[0-9] fields\)" \
    "$python" scripts/power_breakdown.py "$work/cut_line" "$channel" "$work/cut_line.txt"

folder cut_rows
head -n 60000 "$chip/power/instances.tsv" >"$work/cut_rows/power/instances.tsv"
expect "breakdown adds up to [0-9.]* mW, sign-off power_mw is $pattern_total mW" \
    "$python" scripts/power_breakdown.py "$work/cut_rows" "$channel" "$work/cut_rows.txt"

# A table without its total column
folder no_total
cut -f1-5 "$chip/power/instances.tsv" >"$work/no_total/power/instances.tsv"
expect ".*instances.tsv: header is not instance cell internal_w switching_w leakage_w total_w" \
    "$python" scripts/power_breakdown.py "$work/no_total" "$channel" "$work/no_total.txt"
rm -rf "$work"

if [ "$missed" -ne 0 ]; then
    echo "FAIL  power_breakdown_bad  bad inputs not caught: $missed"
    exit 1
fi
echo "PASS  power_breakdown_bad  every bad input failed"
