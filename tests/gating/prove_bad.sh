#!/usr/bin/env bash
# ============================================================================
# prove_bad.sh : gating proof on a bank with a missing enable term
# ============================================================================
set -uo pipefail

cd "$(dirname "$0")/../.."
work=${GATING_BAD_WORK:-${BUILD_DIR:-build}/gating_bad}
mkdir -p "$work/rtl"

# Host reads no longer open the bank's read data gate
sed 's/\.enable  (rep_read || est_read || host_read)/.enable  (rep_read || est_read)/' \
    rtl/obb_xbar_bank.sv >"$work/rtl/obb_xbar_bank.sv"
if cmp -s rtl/obb_xbar_bank.sv "$work/rtl/obb_xbar_bank.sv"; then
    echo "FAIL  gating_bad  enable of u_gate_read_data not found"
    exit 1
fi

GATING_WORK=$work/proof GATING_REPLACE=$(realpath "$work/rtl/obb_xbar_bank.sv") GATING_DEPTHS=4 \
    tests/gating/prove.sh obb_xbar_bank >"$work/prove.log" 2>&1
cat "$work/prove.log"
if grep -qE '^FAIL  gating  obb_xbar_bank  (.* )?equal_host_data .*differs' "$work/prove.log"; then
    echo "PASS  gating_bad  missing host_read term caught at host_data"
    exit 0
fi
echo "FAIL  gating_bad  proof did not fail at host_data"
exit 1
