#!/usr/bin/env bash
# ============================================================================
# keep_bad.sh : host reset cases i and j without the DROPPED keep
# ============================================================================
# Each patch takes one of the two flags back to a clear by its own reset
# alone. Case i must fail without the status DROPPED keep and case j without
# the DROPPED of HOST keep. Exits 0 when both fail, 1 otherwise.
set -uo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
cd "$root"

work=${HOST_RESET_BAD_WORK:-build/host-reset-keep-bad}
rm -rf "$work"
mkdir -p "$work"

status=0
for pair in "status_keep i" "host_keep j"; do
    read -r name case <<<"$pair"
    mkdir -p "$work/$name"
    cp -r rtl "$work/$name/rtl"
    if ! (cd "$work/$name" && patch -p1 -F0 <"$root/tests/host_reset/$name.patch" >patch.log 2>&1); then
        echo "FAIL  keep_bad  $name.patch does not apply (see $work/$name/patch.log)"
        status=1
        continue
    fi
    HOST_RESET_RTL=$work/$name/rtl HOST_RESET_WORK=$work/$name/run HOST_RESET_CASES=$case \
        tests/host_reset/host_reset_test.sh 1 >"$work/$name.log" 2>&1
    result=$?
    grep -E "^(PASS|FAIL)  host_reset" "$work/$name.log" | sed 's/^/      /'
    if [ "$result" -eq 1 ] && grep -q "^BENCH FAIL  host_reset" "$work/$name.log"; then
        echo "PASS  keep_bad  $name.patch fails case $case"
    else
        echo "FAIL  keep_bad  $name.patch does not fail case $case (exit $result, see $work/$name.log)"
        status=1
    fi
done
exit "$status"
