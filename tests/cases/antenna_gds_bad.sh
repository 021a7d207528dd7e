#!/usr/bin/env bash
# ============================================================================
# antenna_gds_bad.sh : scripts/antenna_gds.sh must fail on a gate under a
#                      long wire with no diode
# ============================================================================
# An inverter of the kit whose input pin carries a Metal2 strip of 135 um2
# through one Via1, a ratio of several hundred against the limit of 200,
# must give markers and fail the check. The same cell without the strip
# must pass it, so the failure comes from the antenna and not from the run.
set -uo pipefail
cd "$(dirname "$0")/../.."

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

"$PYTHON_EXE" - "$work" <<'PY'
import os
import sys
import klayout.db as db

work = sys.argv[1]
for name, strip in (("bad", True), ("good", False)):
    layout = db.Layout()
    layout.read(os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds"))
    inverter = layout.cell("sg13g2_inv_1")
    top = layout.create_cell("ANTENNA_CASE")
    top.insert(db.DCellInstArray(inverter.cell_index(), db.DTrans(0, 0)))
    if strip:
        # Via1 on the A pin (0.31 1.52 0.625 1.85), Metal2 300 um to the west
        top.shapes(layout.layer(19, 0)).insert(db.DBox(0.37, 1.59, 0.56, 1.78))
        top.shapes(layout.layer(10, 0)).insert(db.DBox(-300.0, 1.46, 0.63, 1.91))
    out = db.Layout()
    out.dbu = layout.dbu
    out.create_cell("ANTENNA_CASE").copy_tree(top)
    out.write(os.path.join(work, f"{name}.gds"))
PY

status=0
scripts/antenna_gds.sh "$work/good.gds" ANTENNA_CASE "$work/good" > "$work/good.txt" 2>&1
good=$?
cat "$work/good.txt"
if [ $good -ne 0 ]; then
    echo "FAIL antenna-gds-bad: the case without the strip did not pass"
    status=1
fi
scripts/antenna_gds.sh "$work/bad.gds" ANTENNA_CASE "$work/bad" > "$work/bad.txt" 2>&1
bad=$?
cat "$work/bad.txt"
if [ $bad -eq 0 ] || ! grep -q "^  Ant.b_Metal2 .* [1-9][0-9]* markers" "$work/bad.txt"; then
    echo "FAIL antenna-gds-bad: the strip gave no Ant.b_Metal2 marker"
    status=1
fi
[ $status -eq 0 ] && echo "PASS antenna-gds-bad: the check fails on the strip and passes without it"
exit $status
