#!/usr/bin/env bash
# ============================================================================
# e6_test.sh : erratum E6 channel run on the RTL
# ============================================================================
# usage: tests/e6/e6_test.sh [SEED ...]
# Exits 0 when every seed prints BENCH PASS, 1 when one fails, 2 on a set-up
# error.
set -uo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
cd "$root"

seeds=("$@")
[ "${#seeds[@]}" -gt 0 ] || seeds=(1 2 3)
work=${E6_TEST_WORK:-build/e6-test}

fail() {
    echo "FAIL  e6_test  $*"
    exit 2
}

for tool in verilator python3; do
    command -v "$tool" >/dev/null || fail "$tool not found"
done

rm -rf "$work"
mkdir -p "$work"

# The clock gate cell, enable latched while the clock is low
cat >"$work/cells.v" <<'VERILOG'
module sg13g2_slgcp_1 (input CLK, input GATE, input SCE, output GCLK);
  reg enable;
  always_latch if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
VERILOG

mapfile -t files < <(python3 -c '
import json
for name in json.load(open("designs/channel.json"))["files"]:
    print(name)') || fail "cannot read designs/channel.json"
[ "${#files[@]}" -gt 0 ] || fail "no source file in designs/channel.json"

if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
        -Wno-TIMESCALEMOD --x-initial unique --x-assign unique --top-module e6_channel_tb \
        --Mdir "$work/obj" -o bench -j 4 -Irtl -Itests/e6 \
        "$work/cells.v" "${files[@]}" tests/e6/e6_channel_tb.sv >"$work/build.log" 2>&1; then
    tail -n 20 "$work/build.log"
    fail "the bench does not build (see $work/build.log)"
fi

passed=0
for seed in "${seeds[@]}"; do
    log=$work/seed$seed.log
    timeout 120 "$work/obj/bench" "+verilator+seed+$seed" +verilator+rand+reset+2 +test=e6 >"$log" 2>&1
    status=$?
    if [ "$status" -eq 0 ] && grep -q "^BENCH PASS$" "$log" && ! grep -q "BENCH FAIL" "$log"; then
        verdict=PASS
        passed=$((passed + 1))
    else
        verdict=FAIL
    fi
    echo "$verdict  e6_test  seed $seed  ($log)"
    grep -E "^(e6 |ERROR)" "$log" | sed 's/^/      /'
done

if [ "$passed" -eq "${#seeds[@]}" ]; then
    echo "BENCH PASS  e6_test: $passed of ${#seeds[@]} seeds"
    exit 0
fi
echo "BENCH FAIL  e6_test: $passed of ${#seeds[@]} seeds passed"
exit 1
