#!/usr/bin/env bash
# ============================================================================
# decap_cap_bad.sh : decap measurement on bad cells, kits and output
# ============================================================================
set -uo pipefail

cd "$(dirname "$0")/../.."
python=${PYTHON_EXE:-python3}
kit=$PDK_ROOT/ihp-sg13g2
missed=0

# Expect a non-zero exit and the named FAIL line
expect() {
    local pattern=$1
    shift
    output=$("$@" 2>&1)
    status=$?
    echo "$output"
    if [ "$status" -eq 0 ] || ! grep -q "^FAIL  decap_cap  $pattern" <<<"$output"; then
        echo "MISS  decap_cap_bad  exit status $status, no FAIL line '$pattern'"
        missed=$((missed + 1))
    fi
}

expect "no subcircuit sg13g2_decap_16 " "$python" scripts/decap_cap.py --cells sg13g2_decap_4 sg13g2_decap_16

# A kit with the cell netlist but no device models
kit_copy=$(mktemp -d)
mkdir -p "$kit_copy/libs.ref/sg13g2_stdcell/spice"
ln -s "$kit/libs.ref/sg13g2_stdcell/spice/sg13g2_stdcell.spice" "$kit_copy/libs.ref/sg13g2_stdcell/spice/"
expect "missing file .*cornerMOSlv.lib" "$python" scripts/decap_cap.py --pdk "$kit_copy"
rm -rf "$kit_copy"

# An ngspice that prints a result no number can be read from
fake=$(mktemp -d)
printf '#!/bin/sh\necho "RESULT leak 1e-10"\necho "RESULT cap 1.2.3"\n' >"$fake/ngspice"
chmod +x "$fake/ngspice"
expect "sg13g2_decap_4 typ: cannot parse cap" env PATH="$fake:$PATH" "$python" scripts/decap_cap.py
rm -rf "$fake"

expect "ngspice is not on PATH" env PATH=/nonexistent "$(command -v "$python")" scripts/decap_cap.py

if [ "$missed" -ne 0 ]; then
    echo "FAIL  decap_cap_bad  bad inputs not caught: $missed"
    exit 1
fi
echo "PASS  decap_cap_bad  every bad input failed"
