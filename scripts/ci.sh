#!/usr/bin/env bash
# ============================================================================
# ci.sh : landing checks of both levels
# ============================================================================
set -uo pipefail

cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

# Run one step, count it, keep its log
step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    echo "==> $name: $*"
    if "$@" >"$log" 2>&1; then
        passed=$((passed + 1))
        echo "    PASS $name"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "    FAIL $name (last lines of $log)"
        tail -n 30 "$log" | sed 's/^/    | /'
    fi
    grep -E "^(PASS|FAIL|OPEN|N/A)  |^SIGNOFF|^figures:" "$log" | sed 's/^/    /' || true
}

mkdir -p build/ci

# Specification's limits
step lock signoff lock

# Function at both levels
step bench-chip    signoff run signoff/chip.toml    --only lock,design,bench,coverage,mutants --out build/signoff/chip-ci -j 8
step bench-channel signoff run signoff/channel.toml --only lock,design,bench,coverage,mutants --out build/signoff/channel-ci -j 8

# Channel to its routed views, then the chip through placement
step flow make chip

# Constraints on the placed databases
step early-channel signoff run signoff/channel.toml --early build/channel/3_place.odb --out build/signoff/channel-early -j 8
step early-chip    signoff run signoff/chip.toml    --early build/chip/3_place.odb    --out build/signoff/chip-early -j 8

# Floorplan and scan targets, and the check's own failing case
step floorplan     openroad -no_init -exit scripts/check_floorplan.tcl
step floorplan-bad openroad -no_init -exit tests/cases/check_floorplan_bad.tcl

# Scan shift through every chain, and the four-state reset check
step scan-shift     scripts/scan_shift.sh
step scan-shift-bad openroad -no_init -exit tests/cases/scan_shift_bad.tcl
step xcheck         scripts/xcheck.sh
step xcheck-bad     tests/cases/xcheck_bad.sh

# Spare groups on the routed channel and the placed chip
step spare-list     env CHIP_ODB=build/chip/3_place.odb openroad -python -no_init -no_splash -exit scripts/spare_list.py
step spare-list-bad env CHIP_ODB=build/chip/3_place.odb SPARE_LIST_BAD_WORK=build/ci/spare_list_bad \
    openroad -python -no_init -no_splash -exit tests/cases/spare_list_bad.py

# Errata tests, the clock gate proof and the register load shares on the RTL
step e3-test         tests/e3/e3_test.sh
step e6-test         tests/e6/e6_test.sh
step host-reset      tests/host_reset/host_reset_test.sh
step host-reset-keep-bad tests/host_reset/keep_bad.sh
step boundary       tests/boundary/boundary_test.sh
step boundary-bad   tests/boundary/boundary_bad.sh
step gating          tests/gating/prove.sh
step gating-bad      tests/gating/prove_bad.sh
step load-share      env LOAD_SHARE_OUTPUT=build/ci/load_share.txt tests/load_share/run.sh
step stage-checksums-bad tests/cases/stage_checksums_bad.sh
step pending-capacitance-bad tests/cases/pending_capacitance_bad.sh

# Decap capacitance, generated again against the committed table
step decap-cap     "$PYTHON_EXE" scripts/decap_cap.py --out build/ci/decap_cells.txt
step decap-table   diff <(grep -v '^#' doc/decap_cells.txt) <(grep -v '^#' build/ci/decap_cells.txt)
step decap-cap-bad tests/cases/decap_cap_bad.sh
step antenna-gds-bad tests/cases/antenna_gds_bad.sh
step edge-drc-bad tests/cases/edge_drc_bad.sh
step tm2-space-bad tests/cases/tm2_space_bad.sh

echo
if [ "$failed" -ne 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
