#!/usr/bin/env bash
# ============================================================================
# tm2_space_bad.sh : scripts/tm2_space.sh must fail on a 3 um gap
# ============================================================================
# Two TopMetal2 lines 10 um wide and 200 um long, 3.0 um apart, must fail the
# check. The same lines 5.0 um apart must pass it.
set -uo pipefail
cd "$(dirname "$0")/../.."

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

"$PYTHON_EXE" - "$work" <<'PY' || { echo "FAIL  tm2_space_bad  cannot write the test layouts"; exit 1; }
import os
import sys
import klayout.db as db

for name, gap in (("bad", 3.0), ("good", 5.0)):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("TM2_CASE")
    topmetal2 = layout.layer(134, 0)
    top.shapes(topmetal2).insert(db.DBox(0.0, 0.0, 200.0, 10.0))
    top.shapes(topmetal2).insert(db.DBox(0.0, 10.0 + gap, 200.0, 20.0 + gap))
    layout.write(os.path.join(sys.argv[1], f"{name}.gds"))
PY

scripts/tm2_space.sh "$work/good.gds" TM2_CASE "$work/good" >"$work/good.txt" 2>&1
good=$?
scripts/tm2_space.sh "$work/bad.gds" TM2_CASE "$work/bad" >"$work/bad.txt" 2>&1
bad=$?
sed 's/^/      /' "$work/good.txt" "$work/bad.txt"

if [ "$good" -eq 0 ] && [ "$bad" -ne 0 ] && grep -q "1 TM2.bR markers" "$work/bad.txt"; then
    echo "PASS  tm2_space_bad  3.0 um gap fails, 5.0 um gap passes"
    exit 0
fi
echo "FAIL  tm2_space_bad  good exit $good, bad exit $bad"
exit 1
