#!/usr/bin/env bash
# ============================================================================
# edge_drc_bad.sh : scripts/edge_drc.py must fail on chip metal beside a
#                   block's fill
# ============================================================================
# A block cell named obb_channel holds Metal2 and TopMetal1 fill near its
# edge, and the top cell draws a Metal2 wire 0.2 um and a TopMetal1 wire
# 1.0 um from that fill, inside the block's outline, as release 1.5's chip
# did. The check must fail on M2Fil.c and TM1Fil.c. The same layout with the
# wires outside the outline, 2.5 and 3.5 um from the fill, must pass.
set -uo pipefail
cd "$(dirname "$0")/../.."

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

"$PYTHON_EXE" - "$work" <<'PY'
import os
import sys
import klayout.db as db

work = sys.argv[1]
for name, m2_x, tm1_y in (("bad", 7.2, 8.0), ("good", 9.5, 10.5)):
    layout = db.Layout()
    layout.dbu = 0.001
    block = layout.create_cell("obb_channel")
    block.shapes(layout.layer(189, 4)).insert(db.DBox(0, 0, 9.0, 9.0))
    block.shapes(layout.layer(10, 22)).insert(db.DBox(2.0, 2.0, 7.0, 7.0))
    block.shapes(layout.layer(30, 22)).insert(db.DBox(2.0, 2.0, 7.0, 7.0))
    block.shapes(layout.layer(126, 22)).insert(db.DBox(2.0, 2.0, 7.0, 7.0))
    top = layout.create_cell("CASE")
    top.insert(db.DCellInstArray(block.cell_index(), db.DTrans(0, 0)))
    top.shapes(layout.layer(10, 0)).insert(db.DBox(m2_x, 1.0, m2_x + 0.2, 8.0))
    top.shapes(layout.layer(126, 0)).insert(db.DBox(0.0, tm1_y, 9.0, tm1_y + 1.64))
    layout.write(os.path.join(work, f"{name}.gds"))
PY

status=0
"$PYTHON_EXE" scripts/edge_drc.py "$work/good.gds" CASE "$work/good" > "$work/good.txt" 2>&1
good=$?
cat "$work/good.txt"
if [ $good -ne 0 ]; then
    echo "FAIL edge-drc-bad: the case with the wires outside the block did not pass"
    status=1
fi
"$PYTHON_EXE" scripts/edge_drc.py "$work/bad.gds" CASE "$work/bad" > "$work/bad.txt" 2>&1
bad=$?
cat "$work/bad.txt"
for rule in M2Fil.c TM1Fil.c; do
    if ! grep -q "judged *$rule" "$work/bad.txt"; then
        echo "FAIL edge-drc-bad: no $rule marker for the wire beside the fill"
        status=1
    fi
done
if [ $bad -eq 0 ]; then
    echo "FAIL edge-drc-bad: the check passed with wires beside the block's fill"
    status=1
fi
[ $status -eq 0 ] && echo "PASS edge-drc-bad: the check fails on wires beside the fill and passes without them"
exit $status
