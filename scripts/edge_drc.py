#!/usr/bin/env python3
# ============================================================================
# edge_drc.py : the kit's fill spacing rules in a band around each block
# ============================================================================
"""Usage: $PYTHON_EXE scripts/edge_drc.py GDS TOP OUT_DIR [CELL ...]

Sign-off's DRC takes a hardened block out of the chip as a black box, with
its own run standing for its inside, so the spacing between the chip's
shapes and the block's fill is checked by neither run. Release 1.5's chip
broke it (M2Fil.c to TM1Fil.c) where chip wires ran inside a channel
block's outline.

For each instance in TOP of the cells named (default: obb_channel and the
kit SRAMs), this check takes every metal and metal fill shape of the whole
layout that touches a band of BAND um (6 by default) on both sides of the
instance's outline, whole and not cut, into one flat layout, and runs the
kit's filler tables on it (run_drc.py, tables metalnfiller, topmetal1filler
and topmetal2filler). The rules judged are those of filler space to metal,
M1Fil.c to M5Fil.c, TM1Fil.c and TM2Fil.c: every marker of them fails the
check. Markers of the tables' other rules are listed and not judged, since
a shape taken whole from a cell may lack the neighbours that the rules
about its own size and density need.
"""

import fnmatch
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ET

import klayout.db as db

METAL_LAYERS = (8, 10, 30, 50, 67, 126, 134)
DATATYPES = (0, 22)
JUDGED = re.compile(r"^(M[1-5]Fil\.c|TM[12]Fil\.c)$")
TABLES = ("metalnfiller", "topmetal1filler", "topmetal2filler")


def fail(text):
    print(f"FAIL edge-drc: {text}")
    sys.exit(1)


def main():
    if len(sys.argv) < 4:
        fail(__doc__)
    gds, top_name, out = sys.argv[1:4]
    patterns = sys.argv[4:] or ["obb_channel", "RM_IHPSG13_*"]
    band = float(os.environ.get("EDGE_DRC_BAND", "6.0"))
    deck = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py")
    if not os.path.isfile(deck):
        fail(f"no kit runner {deck}")
    if not os.path.isfile(gds):
        fail(f"no layout {gds}")
    out = os.path.abspath(out)
    os.makedirs(out, exist_ok=True)

    layout = db.Layout()
    layout.read(gds)
    if not layout.has_cell(top_name):
        fail(f"{gds} has no cell {top_name}")
    top = layout.cell(top_name)
    dbu = layout.dbu
    grow = int(round(band / dbu))

    blocks = []
    for inst in top.each_inst():
        name = layout.cell(inst.cell_index).name
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            blocks.append((name, inst.bbox()))
    if not blocks:
        fail(f"no instance of {', '.join(patterns)} in {top_name}")
    bands = db.Region()
    for _, box in blocks:
        bands += db.Region(box.enlarged(grow, grow)) - db.Region(box.enlarged(-grow, -grow))
    bands.merge()

    windows = db.Layout()
    windows.dbu = dbu
    window_top = windows.create_cell("EDGE_WINDOWS")
    counts = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in METAL_LAYERS or info.datatype not in DATATYPES:
            continue
        taken = db.Region()
        for _, box in blocks:
            iterator = top.begin_shapes_rec_touching(index, box.enlarged(grow, grow))
            taken += db.Region(iterator).interacting(bands)
        key = (info.layer, info.datatype)
        target = windows.layer(*key)
        window_top.shapes(target).insert(taken)
        counts[key] = counts.get(key, 0) + taken.count()
    if not any(counts.get((number, 22), 0) for number in METAL_LAYERS):
        fail("no fill shape lies in the bands, so the layout was not read as filled")
    window_gds = os.path.join(out, "edge_windows.gds")
    windows.write(window_gds)
    print(f"edge-drc: {len(blocks)} blocks ({', '.join(sorted({name for name, _ in blocks}))}), "
          f"band {band} um, {sum(counts.values())} shapes in {window_gds}")

    run_dir = os.path.join(out, "run")
    command = [sys.executable, deck, f"--path={window_gds}", "--topcell=EDGE_WINDOWS",
               f"--run_dir={run_dir}", "--mp=1"] + [f"--table={table}" for table in TABLES]
    result = subprocess.run(command, capture_output=True, text=True)
    with open(os.path.join(out, "run_drc.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    reports = [os.path.join(run_dir, name) for name in os.listdir(run_dir)
               if name.endswith(".lyrdb")] if os.path.isdir(run_dir) else []
    if not reports:
        fail(f"the kit's runner wrote no report (exit {result.returncode}, log {out}/run_drc.log)")

    judged = {}
    listed = {}
    rules_seen = set()
    for report in reports:
        try:
            root = ET.parse(report).getroot()
        except ET.ParseError as error:
            fail(f"cannot read {report}: {error}")
        for category in root.iter("category"):
            name = category.findtext("name")
            if name:
                rules_seen.add(name.strip("'"))
        for item in root.iter("item"):
            rule = (item.findtext("category") or "").strip("'")
            value = item.findtext("values/value") or ""
            target = judged if JUDGED.match(rule) else listed
            target.setdefault(rule, []).append(value[:120])
    missing = [rule for rule in ("M2Fil.c", "M3Fil.c", "TM1Fil.c") if rule not in rules_seen] \
        if rules_seen else ["every rule"]
    print(f"edge-drc: {len(rules_seen)} rules in {len(reports)} reports")
    if missing:
        fail(f"the reports hold no rule {', '.join(missing)}, so the filler tables did not run")
    for rule in sorted(listed):
        print(f"  not judged {rule:12s} {len(listed[rule]):6d} markers")
    for rule in sorted(judged):
        print(f"  judged     {rule:12s} {len(judged[rule]):6d} markers, first at {judged[rule][0]}")
    if result.returncode not in (0, 1) and not judged:
        fail(f"the kit's runner stopped with exit {result.returncode}")
    total = sum(len(values) for values in judged.values())
    if total:
        fail(f"{total} markers of filler space to metal")
    print("PASS edge-drc: no marker of filler space to metal in the bands")


if __name__ == "__main__":
    main()
