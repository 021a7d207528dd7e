#!/usr/bin/env bash
# ============================================================================
# boundary_bad.sh : boundary test on each wipe-off fault
# ============================================================================
# usage: tests/boundary/boundary_bad.sh [SEED ...]
# BOUNDARY_BAD_WORK names the build folder. Exits 0 when every patched copy
# of rtl/ fails tests/boundary/boundary_test.sh on results that differ from
# the model, 1 otherwise.
set -uo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
cd "$root"

seeds=("$@")
[ "${#seeds[@]}" -gt 0 ] || seeds=(1)
work=${BOUNDARY_BAD_WORK:-build/boundary-test/bad}
rm -rf "$work"
mkdir -p "$work"

# Each fault with the results that it must change
faults=("second_equal_2           channel"
        "first_equal_2            channel"
        "estimator_second_equal_1 epoch"
        "estimator_first_equal_1  epoch")

status=0
caught=0
for pair in "${faults[@]}"; do
    read -r name kind <<<"$pair"
    mkdir -p "$work/$name"
    cp -r rtl "$work/$name/rtl"
    if ! (cd "$work/$name" && patch -p1 -F0 --batch <"$root/tests/boundary/$name.patch" >patch.log 2>&1); then
        echo "FAIL  boundary_bad  $name.patch does not apply (see $work/$name/patch.log)"
        status=1
        continue
    fi

    BOUNDARY_TEST_RTL=$work/$name/rtl BOUNDARY_TEST_WORK=$work/$name/run \
        tests/boundary/boundary_test.sh "${seeds[@]}" >"$work/$name.log" 2>&1
    result=$?
    grep -E "^(PASS|FAIL)  boundary" "$work/$name.log" | sed 's/^/      /'

    # Differing results of the named kind, summed over the seeds
    differ=$(awk -v kind="$kind" '
        /^(PASS|FAIL)  boundary  seed .* passes, / {
            if (kind == "channel" && match($0, /, [0-9]+ of [0-9]+ channel/)) {
                split(substr($0, RSTART + 2), field, " ")
                total += field[1]
            }
            if (kind == "epoch" && match($0, /, [0-9]+ of [0-9]+ epoch/)) {
                split(substr($0, RSTART + 2), field, " ")
                total += field[1]
            }
            seen++
        }
        END { print (seen == 0) ? "none" : total + 0 }' "$work/$name.log")

    if [ "$result" -eq 1 ] && grep -q "^BENCH FAIL  boundary" "$work/$name.log" \
            && [ "$differ" != "none" ] && [ "$differ" -gt 0 ]; then
        echo "PASS  boundary_bad  $name.patch fails the test, $differ $kind results differ"
        caught=$((caught + 1))
    else
        echo "FAIL  boundary_bad  $name.patch is not caught (exit $result, $kind results differing: $differ, see $work/$name.log)"
        status=1
    fi
done

if [ "$status" -eq 0 ]; then
    echo "PASS  boundary_bad: $caught of ${#faults[@]} faults fail the test"
else
    echo "FAIL  boundary_bad: $caught of ${#faults[@]} faults fail the test"
fi
exit "$status"
