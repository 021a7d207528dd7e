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

# The pending row for the TDO pad covers whole capacitance items
step pending-capacitance python3 scripts/pending_capacitance.py build/signoff/chip-full/report.json

# ============================================================================
# Own checks on the final layouts
# ============================================================================

# Antenna ratios on each GDS, with the gates and metal inside the macros and
# the channel blocks, which sign-off's antenna check does not see
step antenna-channel env ANTENNA_THREADS=4 scripts/antenna_gds.sh build/channel/6_final.gds obb_channel build/antenna/channel
step antenna-chip    env ANTENNA_THREADS=8 scripts/antenna_gds.sh build/chip/6_final.gds obb_chip build/antenna/chip
# The kit's fill spacing rules across each block's outline, which sign-off's
# DRC, taking the channel out as a black box, does not see
step edge-drc "$PYTHON_EXE" scripts/edge_drc.py build/chip/6_final.gds obb_chip build/edge_drc/chip
# TM2.bR, which the kit's deck does not find where a wide line meets its
# neighbour
step tm2-space-channel scripts/tm2_space.sh build/channel/6_final.gds obb_channel build/tm2_space/channel
step tm2-space-chip    scripts/tm2_space.sh build/chip/6_final.gds obb_chip build/tm2_space/chip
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
step load-share   env LOAD_SHARE_OUTPUT=build/handoff/load_share.txt tests/load_share/run.sh
step e3-test      tests/e3/e3_test.sh
step e6-test      tests/e6/e6_test.sh
step host-reset   tests/host_reset/host_reset_test.sh
step host-reset-netlist tests/host_reset/netlist_test.sh
step e6-scan      env CHANNEL_ODB=build/channel/6_final.odb tests/e6/e6_scan.sh
step gating       tests/gating/prove.sh
step power-breakdown python3 scripts/power_breakdown.py build/signoff/chip-full build/signoff/channel-full \
    build/handoff/power_breakdown.txt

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
step scan-capture-gates-bad tests/cases/scan_capture_gates_bad.sh
step scan-lockup-bad  openroad -no_init -exit tests/cases/scan_lockup_bad.tcl
step pad-list-bad     openroad -python -no_init -no_splash -exit tests/cases/pad_list_bad.py
step spare-list-bad   openroad -python -no_init -no_splash -exit tests/cases/spare_list_bad.py
step decap-cap-bad    tests/cases/decap_cap_bad.sh
step decap-report-bad tests/cases/decap_report_bad.sh
step power-breakdown-bad tests/cases/power_breakdown_bad.sh
step stage-checksums-bad tests/cases/stage_checksums_bad.sh
step pending-capacitance-bad tests/cases/pending_capacitance_bad.sh
step gating-bad   tests/gating/prove_bad.sh
step host-reset-keep-bad tests/host_reset/keep_bad.sh
step antenna-gds-bad tests/cases/antenna_gds_bad.sh
step edge-drc-bad tests/cases/edge_drc_bad.sh
step tm2-space-bad tests/cases/tm2_space_bad.sh

echo
if [ "$failed" -ne 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
