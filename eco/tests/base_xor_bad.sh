#!/usr/bin/env bash
# ============================================================================
# base_xor_bad.sh : base_xor.py must fail on one cell moved a site
# ============================================================================
set -euo pipefail

gds=${1:?usage: base_xor_bad.sh GDS}
here=$(cd "$(dirname "$0")/.." && pwd)
python=${PYTHON_EXE:-python3}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# Copy with the first logic cell under the top moved right by one site
"$python" - "$gds" "$work/moved.gds" <<'PYTHON'
import sys

import klayout.db as db

SITE = 0.48

source, target = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
top = layout.top_cells()[0]
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("sg13g2_") and not any(word in name for word in ("fill", "decap", "tie")):
        before = instance.dcplx_trans.disp
        instance.transform(db.DTrans(SITE, 0.0))
        print(f"Moved {name} at ({before.x:.3f}, {before.y:.3f}) um by {SITE} um")
        break
else:
    sys.exit("ERROR: no logic cell under the top cell")
layout.write(target)
PYTHON

# The check must fail, and on layers that differ, not on a fault of its own
status=0
"$python" "$here/base_xor.py" "$gds" "$work/moved.gds" > "$work/xor.log" 2>&1 || status=$?
cat "$work/xor.log"
if [ "$status" -eq 0 ]; then
  echo "FAIL: base_xor.py passed a copy with a moved cell"
  exit 1
fi
if ! grep -q "differs" "$work/xor.log" || ! grep -q "^FAIL:" "$work/xor.log"; then
  echo "FAIL: base_xor.py stopped with status $status without listing a differing layer"
  exit 1
fi
echo "PASS: base_xor.py failed on the moved cell, status $status"
