#!/usr/bin/env bash
# ============================================================================
# decap_report_bad.sh : decap report on a broken database and table
# ============================================================================
set -uo pipefail

cd "$(dirname "$0")/../.."
python=${PYTHON_EXE:-python3}
database=${DECAP_ODB:-build/channel/6_final.odb}
if [ ! -f "$database" ]; then
    echo "FAIL  decap_report_bad  cannot read $database"
    exit 1
fi
work=$(mktemp -d)
missed=0

# Expect a non-zero exit and the named FAIL line
expect() {
    local pattern=$1
    shift
    output=$("$@" 2>&1)
    status=$?
    echo "$output"
    if [ "$status" -eq 0 ] || ! grep -q "^FAIL  decap_report  $pattern" <<<"$output"; then
        echo "MISS  decap_report_bad  exit status $status, no FAIL line '$pattern'"
        missed=$((missed + 1))
    fi
}

# The first 100 kB of a database, and a file that is none
head -c 100000 "$database" >"$work/truncated.odb"
echo "not a database" >"$work/text.odb"
expect "truncated.odb  cannot read " "$python" scripts/decap_report.py "$work/truncated.odb"
expect "text.odb  cannot read .*not an OpenDB" "$python" scripts/decap_report.py "$work/text.odb"

# A table without sg13g2_decap_4, which the database must hold
grep -v '^sg13g2_decap_4 ' doc/decap_cells.txt >"$work/decap_cells.txt"
expect ".*  no capacitance for sg13g2_decap_4 in the table" \
    "$python" scripts/decap_report.py --table "$work/decap_cells.txt" "$database"
rm -rf "$work"

if [ "$missed" -ne 0 ]; then
    echo "FAIL  decap_report_bad  bad inputs not caught: $missed"
    exit 1
fi
echo "PASS  decap_report_bad  every bad input failed"
