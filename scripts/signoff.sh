#!/usr/bin/env bash
# ============================================================================
# signoff.sh : both levels to GDS, sign-off and own checks
# ============================================================================
set -uo pipefail

cd "$(dirname "$0")/.."

jobs=${SIGNOFF_JOBS:-8}
passed=0
failed=0
failures=()

# Run one step, count it, keep its log
step() {
    local name=$1
    shift
    local log=build/signoff-steps/$name.log
    echo "==> $name: $*"
    if "$@" >"$log" 2>&1; then
        passed=$((passed + 1))
        echo "    PASS $name"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "    FAIL $name (last lines of $log)"
        tail -n 20 "$log" | sed 's/^/    | /'
    fi
    grep -E "^(PASS|FAIL|OPEN|N/A)  |^SIGNOFF|^figures:" "$log" | sed 's/^/    /' || true
}

mkdir -p build/signoff-steps

# ============================================================================
# Layout of both levels
# ============================================================================

step flow make chip-final
step release make release

# ============================================================================
# Sign-off, channel first
# ============================================================================

# The chip's levels check needs the channel's whole run on the same GDS.
step signoff-channel signoff run signoff/channel.toml --record --out build/signoff/channel-full -j "$jobs"
step signoff-chip    signoff run signoff/chip.toml    --record --out build/signoff/chip-full    -j "$jobs"

# ============================================================================
# Own checks on the final layouts
# ============================================================================

step floorplan env CHIP_ODB=build/chip/6_final.odb CHANNEL_ODB=build/channel/6_final.odb \
    openroad -no_init -exit scripts/check_floorplan.tcl
step scan-shift env CHIP_ODB=build/chip/6_final.odb CHANNEL_ODB=build/channel/6_final.odb \
    scripts/scan_shift.sh
step xcheck       scripts/xcheck.sh
step flat-timing  scripts/flat_timing.sh     # with the clock report at slow and fast
step power        "$PYTHON_EXE" scripts/check_power.py \
    --chip build/signoff/chip-full --channel build/signoff/channel-full
step latency      env LATENCY_RUN=build/signoff/chip-full sta -no_init -exit scripts/check_latency.tcl
step scan-capture env CHIP_DIR=build/chip CHANNEL_DIR=build/channel scripts/scan_capture.sh
step pad-list     openroad -python -no_init -no_splash -exit scripts/pad_list.py
step keepout      openroad -python -no_init -no_splash -exit scripts/keepout.py
step scan-list    openroad -python -no_init -no_splash -exit scripts/scan_list.py
step spare-list   openroad -python -no_init -no_splash -exit scripts/spare_list.py
step decap        "$PYTHON_EXE" scripts/decap_report.py build/channel/6_final.odb build/chip/6_final.odb
step paths-channel python3 scripts/path_excerpts.py build/signoff/channel-full \
    "channel, make signoff at $(git rev-parse --short HEAD)" build/handoff/paths_channel.txt
step paths-chip   python3 scripts/path_excerpts.py build/signoff/chip-full \
    "chip, make signoff at $(git rev-parse --short HEAD)" build/handoff/paths_chip.txt

# Each check's own failing case
step floorplan-bad    openroad -no_init -exit tests/cases/check_floorplan_bad.tcl
step scan-shift-bad   openroad -no_init -exit tests/cases/scan_shift_bad.tcl
step xcheck-bad       tests/cases/xcheck_bad.sh
step flat-timing-bad  tests/cases/flat_timing_bad.sh
step clock-report-bad tests/cases/clock_report_bad.sh
step power-bad        "$PYTHON_EXE" tests/cases/check_power_bad.py \
    --chip build/signoff/chip-full --channel build/signoff/channel-full
step latency-bad      env LATENCY_RUN=build/signoff/chip-full tests/cases/check_latency_bad.sh
step scan-capture-bad openroad -no_init -exit tests/cases/scan_capture_bad.tcl
step scan-lockup-bad  openroad -no_init -exit tests/cases/scan_lockup_bad.tcl
step pad-list-bad     openroad -python -no_init -no_splash -exit tests/cases/pad_list_bad.py
step spare-list-bad   openroad -python -no_init -no_splash -exit tests/cases/spare_list_bad.py
step decap-cap-bad    tests/cases/decap_cap_bad.sh
step decap-report-bad tests/cases/decap_report_bad.sh

# ============================================================================
# Erratum E3 fix: metal-only ECO on the channel of the release above
# ============================================================================

eco_spares="spare_01_00_* spare_02_00_* spare_02_01_* spare_03_00_* spare_03_01_*"
eco_chip=build/chip-eco
eco_channel=build/channel-eco

step eco-source      make eco-source
step eco-synth       make channel-eco-synth
step eco-layout      make channel-eco channel-eco-gds
step eco-xor         make channel-eco-xor
step eco-views       make channel-eco-views
step eco-chip        make chip-eco
step eco-chip-xor    make chip-eco-xor
# The chip's own database stays release 1.2's, which sign-off's frozen check
# declines to compare with itself (signoff/pending)
step eco-chip-same   bash -c 'cmp build/chip/6_final.odb build/chip-eco/6_final.odb && cmp build/chip/6_final.def build/chip-eco/6_final.def'
step eco-release     make release-eco
step signoff-channel-eco signoff run signoff/channel_eco.toml --record --out build/signoff/channel_eco-full -j "$jobs"
step signoff-chip-eco    signoff run signoff/chip_eco.toml    --record --out build/signoff/chip_eco-full    -j "$jobs"

# The E3 runs, at RTL and after a scan load through the chains
step e3-test         eco/e3_test.sh fixed
step e3-scan         env CHIP_ODB=$eco_chip/6_final.odb CHANNEL_ODB=$eco_channel/6_final.odb \
    E3_SCAN_WORK=build/e3_scan eco/e3_scan.sh

# Own checks on the fixed layouts
step eco-floorplan   env CHIP_ODB=$eco_chip/6_final.odb CHANNEL_ODB=$eco_channel/6_final.odb \
    openroad -no_init -exit scripts/check_floorplan.tcl
step eco-scan-shift  env CHIP_ODB=$eco_chip/6_final.odb CHANNEL_ODB=$eco_channel/6_final.odb \
    SCAN_WORK=build/scan_shift_eco scripts/scan_shift.sh
step eco-xcheck      env DESIGN_JSON=build/eco/src/designs/chip_eco.json XCHECK_WORK=build/xcheck_eco \
    scripts/xcheck.sh
step eco-flat-timing env CHIP_RUN=build/signoff/chip_eco-full CHANNEL_RUN=build/signoff/channel_eco-full \
    FLAT_WORK=build/flat_timing_eco scripts/flat_timing.sh
step eco-power       "$PYTHON_EXE" scripts/check_power.py \
    --chip build/signoff/chip_eco-full --channel build/signoff/channel_eco-full
step eco-latency     env LATENCY_RUN=build/signoff/chip_eco-full sta -no_init -exit scripts/check_latency.tcl
step eco-scan-capture env CHIP_DIR=$eco_chip CHANNEL_DIR=$eco_channel SCAN_CAPTURE_WORK=build/scan_capture_eco \
    CHIP_DESIGN=build/eco/src/designs/chip_eco.json CHANNEL_DESIGN=build/eco/src/designs/channel_eco.json \
    scripts/scan_capture.sh
step eco-pad-list    env CHIP_ODB=$eco_chip/6_final.odb HANDOFF_DIR=build/handoff-eco \
    openroad -python -no_init -no_splash -exit scripts/pad_list.py
step eco-spare-list  env CHIP_ODB=$eco_chip/6_final.odb CHANNEL_ODB=$eco_channel/6_final.odb \
    HANDOFF_DIR=build/handoff-eco SPARES_IN_USE="$eco_spares" \
    openroad -python -no_init -no_splash -exit scripts/spare_list.py
step eco-paths-channel python3 scripts/path_excerpts.py build/signoff/channel_eco-full \
    "fixed channel, make signoff at $(git rev-parse --short HEAD)" build/handoff-eco/paths_channel.txt

# Failing cases of the E3 checks: the XOR on a moved cell, the wire check on
# the release's own database, and the E3 runs on release 1.2's RTL and
# netlists
step eco-xor-bad     make channel-eco-xor-test
step eco-wires-bad   make channel-eco-wires-test
# (exit status 1 is a failing run, 2 a test that could not run)
step e3-test-release bash -c 'eco/e3_test.sh release; [ $? -eq 1 ]'
step e3-scan-release bash -c 'E3_SCAN_WORK=build/e3_scan_release eco/e3_scan.sh | tee /dev/stderr | grep -q "^FAIL  e3_scan_tb"'

echo
if [ "$failed" -ne 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
