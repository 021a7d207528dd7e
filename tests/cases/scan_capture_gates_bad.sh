#!/usr/bin/env bash
# ============================================================================
# scan_capture_gates_bad.sh : gate capture counts from damaged seed logs
# ============================================================================
set -uo pipefail

cd "$(dirname "$0")/../.."

run=${SCAN_CAPTURE_WORK:-build/scan_capture}
work=${SCAN_CAPTURE_GATES_BAD_WORK:-build/scan_capture_gates_bad}

bad() {
    echo "FAIL  scan_capture_gates_bad  $*"
    exit 1
}

# The counts come from a finished scripts/scan_capture.sh run
shopt -s nullglob
logs=("$run"/simulation_*.log)
[ -r "$run/chip.v" ] && [ -r "$run/channel.v" ] && [ "${#logs[@]}" -gt 0 ] \
    || bad "no finished scan capture run in $run"
first_log=$(basename "${logs[0]}")

fresh_copy() {
    rm -rf "$work"
    mkdir -p "$work"
    cp "$run/chip.v" "$run/channel.v" "${logs[@]}" "$work/"
}

recount() {
    output=$(SCAN_CAPTURE_WORK=$work SCAN_CAPTURE_COUNT_ONLY=1 scripts/scan_capture.sh 2>&1)
    status=$?
    grep -E '^(PASS|FAIL)  ' <<<"$output" | cut -c 1-160
}

# ============================================================================
# Unchanged counts
# ============================================================================
fresh_copy
recount
[ "$status" -eq 0 ] || bad "the counts of $run fail as they are"
gates=$(grep -c '^gate_captures  scan_capture_tb\.gate\.' "$work/$first_log")

# ============================================================================
# Gate input ignored
# ============================================================================
# A model whose latch takes SCE alone is closed at every capture edge, in the
# RTL as well, so it prints 0 open captures for every instance
sed -E -i 's/^(gate_captures  scan_capture_tb\.(gate|rtl)\.\S+  [0-9]+  )[0-9]+$/\10/' "$work"/simulation_*.log
recount
named=$(grep -m 1 '^FAIL  gate_captures  never open in a capture: ' <<<"$output" | cut -d : -f 2 | wc -w)
if [ "$status" -eq 0 ] || [ "$named" -ne "$gates" ]; then
    bad "exit status $status, $named of $gates gates named as never open"
fi
echo "PASS  scan_capture_gates_bad  all $gates gates failed as never open"

# ============================================================================
# Count line missing
# ============================================================================
fresh_copy
line=$(grep '^gate_captures  scan_capture_tb\.gate\.' "$work/$first_log" | tail -n 1)
gate=$(awk '{print $2}' <<<"$line" | sed 's/^scan_capture_tb\.gate\.//')
grep -v -F -x "$line" "${logs[0]}" >"$work/$first_log"
echo "count line of $gate removed from $first_log"
recount
if [ "$status" -eq 0 ] || ! grep -q -F -x "FAIL  gate_captures  $first_log has no count for $gate" <<<"$output"; then
    bad "exit status $status, no failure for the missing count line"
fi
echo "PASS  scan_capture_gates_bad  the missing count line failed"

# ============================================================================
# Count line unparsed
# ============================================================================
fresh_copy
sed -E -i '0,/^gate_captures  scan_capture_tb\.gate\./s/  ([0-9]+)$/  x/' "$work/$first_log"
number=$(grep -n '^gate_captures  scan_capture_tb\.gate\..*  x$' "$work/$first_log" | cut -d : -f 1)
[ -n "$number" ] || bad "no count line to damage in $first_log"
recount
if [ "$status" -eq 0 ] || ! grep -q -F -x "FAIL  gate_captures  $first_log line $number unparsed" <<<"$output"; then
    bad "exit status $status, no failure for the unparsed count line"
fi
echo "PASS  scan_capture_gates_bad  the unparsed count line failed"

# ============================================================================
# RTL view opened otherwise
# ============================================================================
fresh_copy
line=$(grep -m 1 '^gate_captures  scan_capture_tb\.rtl\.' "$work/$first_log")
gate=$(awk '{print $2}' <<<"$line" | sed 's/^scan_capture_tb\.rtl\.//')
flipped=$(awk '{printf "%s  %s  %s  %d\n", $1, $2, $3, 1 - $4}' <<<"$line")
awk -v from="$line" -v to="$flipped" '$0 == from { $0 = to } { print }' "${logs[0]}" >"$work/$first_log"
echo "open captures of $gate changed in the RTL view of $first_log"
recount
if [ "$status" -eq 0 ] || ! grep -q -F -x "FAIL  gate_captures  $first_log differs from the RTL in the open captures of $gate" <<<"$output"; then
    bad "exit status $status, no failure for the RTL view opened otherwise"
fi
echo "PASS  scan_capture_gates_bad  the RTL view opened otherwise failed"
