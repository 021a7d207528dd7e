#!/usr/bin/env bash
# ============================================================================
# pending_capacitance_bad.sh : second capacitance miss beside the TDO pad
# ============================================================================
set -uo pipefail

cd "$(dirname "$0")/../.."
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# Electrical items of a report, as sign-off writes them
write_report() {
    python3 - "$1" "$2" <<'PYTHON'
import json, sys
text = sys.argv[2]
items = []
for mode in ("func", "shift", "capture"):
    for corner in ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"):
        items.append({"name": f"slew/{mode}/{corner}", "status": "pass", "text": "0 pins over; worst "})
        slow = corner.startswith("slow")
        items.append({"name": f"capacitance/{mode}/{corner}", "status": "fail",
                      "text": text if slow else "1 pins over; worst u_pad_tdo.u_pad/pad 1.024e+04 fF (at most 1e+04)"})
json.dump({"checks": {"electrical": {"status": "open", "items": items}}}, open(sys.argv[1], "w"))
PYTHON
}

missed=0
expect() {
    local wanted=$1 label=$2 file=$3
    output=$(python3 scripts/pending_capacitance.py "$file" 2>&1)
    status=$?
    echo "$output" | sed 's/^/    /'
    if { [ "$wanted" = pass ] && [ "$status" -ne 0 ]; } || { [ "$wanted" = fail ] && [ "$status" -ne 1 ]; }; then
        echo "FAIL  pending_capacitance_bad  $label: exit status $status, expected $wanted"
        missed=$((missed + 1))
    else
        echo "PASS  pending_capacitance_bad  $label: $wanted as expected"
    fi
}

write_report "$work/tdo.json" "1 pins over; worst u_pad_tdo.u_pad/pad 1.025e+04 fF (at most 1e+04)"
expect pass "TDO pad pin alone" "$work/tdo.json"
write_report "$work/second.json" \
    "2 pins over; worst u_pad_tdo.u_pad/pad 1.025e+04 fF (at most 1e+04), place8363/X 308.1 fF (at most 300)"
expect fail "a buffer output at 308.1 fF beside it" "$work/second.json"
write_report "$work/other.json" "1 pins over; worst place8363/X 308.1 fF (at most 300)"
expect fail "another pin alone" "$work/other.json"
write_report "$work/unread.json" "over: u_pad_tdo.u_pad/pad"
expect fail "text that does not parse" "$work/unread.json"
echo '{"checks": {}}' >"$work/empty.json"
expect fail "no electrical check" "$work/empty.json"

[ "$missed" -eq 0 ]
