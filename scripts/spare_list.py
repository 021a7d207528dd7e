# ============================================================================
# spare_list.py : spare cell groups of both levels, by region
# ============================================================================

import fnmatch
import math
import os
import re
import sys
from collections import Counter, defaultdict

import odb

chip_path = sys.argv[1] if len(sys.argv) > 1 else os.environ.get("CHIP_ODB", "build/chip/6_final.odb")
channel_path = sys.argv[2] if len(sys.argv) > 2 else os.environ.get("CHANNEL_ODB", "build/channel/6_final.odb")
output = sys.argv[3] if len(sys.argv) > 3 else os.path.join(
    os.environ.get("HANDOFF_DIR", "build/handoff"), "spare_cells.txt")

REACH_UM = 150.0
SAMPLE_UM = 10.0
GROUP = re.compile(r"^(spare_\d+_\d+)_(\w+?)_(\d+)$")
TIES = ("sg13g2_tielo", "sg13g2_tiehi")
IN_USE = os.environ.get("SPARES_IN_USE", "").split()
failures = []


def fail(message):
    print(f"FAIL  spare_list  {message}")
    sys.exit(1)


def load(path):
    if not os.path.isfile(path):
        fail(f"cannot read {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    if db.getChip() is None or db.getChip().getBlock() is None:
        fail(f"{path} holds no block")
    return db.getChip().getBlock()


def signal_pins(inst, io_type):
    return [iterm for iterm in inst.getITerms()
            if iterm.getMTerm().getIoType() == io_type and iterm.getSigType() not in ("POWER", "GROUND")]


# Region names of a point in the core, by thirds
def region(block, x, y):
    core = block.getCoreArea()
    column = min(2, int(3 * (x - core.xMin()) / (core.xMax() - core.xMin())))
    line = min(2, int(3 * (y - core.yMin()) / (core.yMax() - core.yMin())))
    names = [["south-west", "south", "south-east"], ["west", "centre", "east"],
             ["north-west", "north", "north-east"]]
    return names[line][column]


# ============================================================================
# One level
# ============================================================================

def level(name, block):
    dbu = block.getDbUnitsPerMicron()
    groups = defaultdict(list)
    for inst in block.getInsts():
        match = GROUP.match(inst.getName())
        if inst.getName().startswith("spare_"):
            if not match:
                failures.append(f"{name}: spare cell {inst.getName()} has no group name")
                continue
            groups[match.group(1)].append(inst)
    if not groups:
        fail(f"{name}: no spare cells")

    # Ties, open outputs, placement and scan
    rows = []
    in_use = []
    for group, insts in sorted(groups.items()):
        ties = {inst.getName() for inst in insts if inst.getMaster().getName() in TIES}
        for inst in insts:
            master = inst.getMaster().getName()
            if inst.getPlacementStatus() not in ("FIRM", "LOCKED"):
                failures.append(f"{name}: {inst.getName()} is {inst.getPlacementStatus()}, not fixed")
            for iterm in inst.getITerms():
                kind = iterm.getSigType()
                if kind in ("POWER", "GROUND") and (iterm.getNet() is None or iterm.getNet().getSigType() != kind):
                    failures.append(f"{name}: {inst.getName()}/{iterm.getMTerm().getName()} is on no {kind} net")
            # A fix lifts dont_touch on the spares that it connects. Those that
            # SPARES_IN_USE names are listed as in use instead of being held
            # to their ties, and any other connection fails.
            outputs = [iterm.getNet() for iterm in signal_pins(inst, "OUTPUT")]
            connected = any(net is not None and (len(net.getITerms()) > 1 or net.getBTerms()) for net in outputs)
            allowed = any(fnmatch.fnmatchcase(inst.getName(), pattern) for pattern in IN_USE)
            if not inst.isDoNotTouch() and connected and allowed:
                in_use.append((group, inst))
                continue
            if not inst.isDoNotTouch():
                failures.append(f"{name}: {inst.getName()} is not dont_touch")
            if master in TIES:
                for iterm in signal_pins(inst, "OUTPUT"):
                    net = iterm.getNet()
                    for load in (net.getITerms() if net else []):
                        if load.getInst() != inst and not load.getInst().getName().startswith(group + "_"):
                            failures.append(f"{name}: {inst.getName()} drives {load.getInst().getName()}")
                continue
            for iterm in signal_pins(inst, "INPUT"):
                net = iterm.getNet()
                drivers = [other.getInst().getName() for other in (net.getITerms() if net else [])
                           if other.isOutputSignal()]
                if net is None or len(drivers) != 1 or drivers[0] not in ties or net.getBTerms():
                    failures.append(f"{name}: {inst.getName()}/{iterm.getMTerm().getName()} is not tied "
                                    f"within {group}")
            for iterm in signal_pins(inst, "OUTPUT"):
                net = iterm.getNet()
                if net is not None and (len(net.getITerms()) > 1 or net.getBTerms()):
                    failures.append(f"{name}: {inst.getName()}/{iterm.getMTerm().getName()} is connected")
        boxes = [inst.getBBox() for inst in insts]
        x = (min(box.xMin() for box in boxes) + max(box.xMax() for box in boxes)) / 2
        y = (min(box.yMin() for box in boxes) + max(box.yMax() for box in boxes)) / 2
        kinds = Counter(inst.getMaster().getName().replace("sg13g2_", "") for inst in insts)
        area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in insts) / dbu / dbu
        rows.append({"group": group, "x": x, "y": y, "x_um": x / dbu, "y_um": y / dbu, "region": region(block, x, y), "cells": len(insts),
                     "area": area, "kinds": kinds})

    # Distance from every free row site to the nearest group, on a grid
    blockages = [blockage.getBBox() for blockage in block.getBlockages()]
    step = int(SAMPLE_UM * dbu)
    worst = 0.0
    worst_at = None
    for row in block.getRows():
        box = row.getBBox()
        y = (box.yMin() + box.yMax()) // 2
        for x in range(box.xMin() + step // 2, box.xMax(), step):
            if any(b.xMin() <= x < b.xMax() and b.yMin() <= y < b.yMax() for b in blockages):
                continue
            nearest = min(math.hypot(x - group["x"], y - group["y"]) for group in rows) / dbu
            if nearest > worst:
                worst = nearest
                worst_at = (x / dbu, y / dbu)
    if worst > REACH_UM:
        failures.append(f"{name}: row site at ({worst_at[0]:.0f}, {worst_at[1]:.0f}) um is {worst:.0f} um "
                        f"from the nearest group, over {REACH_UM:.0f}")

    # Cell area of the level, spares and fill apart
    cell_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.isPad() or master.getType() == "CORE_SPACER" or master.isCover():
            continue
        cell_area += master.getWidth() * master.getHeight() / dbu / dbu
    row_area = sum(row.getBBox().dx() * row.getBBox().dy() for row in block.getRows()) / dbu / dbu
    used = []
    for group, inst in in_use:
        pins = " ".join(f"{iterm.getMTerm().getName()}={iterm.getNet().getName() if iterm.getNet() else '-'}"
                        for iterm in inst.getITerms() if iterm.getSigType() == "SIGNAL")
        used.append(f"{group:12} {inst.getName():28} {inst.getMaster().getName():16} {pins}")
    return {"name": name, "groups": rows, "worst": worst, "worst_at": worst_at, "cell_area": cell_area,
            "row_area": row_area, "used": used}


channel = level("channel", load(channel_path))
chip = level("chip", load(chip_path))

# ============================================================================
# Listing
# ============================================================================

os.makedirs(os.path.dirname(os.path.abspath(output)), exist_ok=True)
with open(output, "w") as listing:
    listing.write("# spare_cells.txt : spare cell groups, generated by scripts/spare_list.py\n")
    listing.write(f"# chip database    {chip_path}\n")
    listing.write(f"# channel database {channel_path}\n")
    listing.write("# group centres in um; the channel's groups serve each of its four blocks\n")
    for result in (channel, chip):
        spare_area = sum(group["area"] for group in result["groups"])
        spare_cells = sum(group["cells"] for group in result["groups"])
        listing.write(f"level {result['name']}: {len(result['groups'])} groups, {spare_cells} cells, "
                      f"{spare_area:.1f} um2 of {result['cell_area']:.1f} um2 placed cell area, "
                      f"utilization of the rows {100 * result['cell_area'] / result['row_area']:.2f}% with spares, "
                      f"{100 * (result['cell_area'] - spare_area) / result['row_area']:.2f}% without; "
                      f"farthest row site {result['worst']:.0f} um from a group\n")
        by_region = defaultdict(list)
        for group in result["groups"]:
            by_region[group["region"]].append(group)
        for name in sorted(by_region):
            for group in sorted(by_region[name], key=lambda g: g["group"]):
                kinds = " ".join(f"{kind}x{count}" for kind, count in sorted(group["kinds"].items()))
                listing.write(f"{result['name']:8} {name:11} {group['group']:12} {group['x_um']:8.1f} "
                              f"{group['y_um']:8.1f} {group['cells']:3d} {group['area']:7.1f}  {kinds}\n")
        listing.write(f"level {result['name']}: {len(result['used'])} spare cells in use\n")
        for line in result["used"]:
            listing.write(f"{result['name']:8} in use      {line}\n")
print(f"Wrote {output}")
for result in (channel, chip):
    print(f"{result['name']}: {len(result['groups'])} groups, farthest row site {result['worst']:.0f} um, "
          f"{len(result['used'])} spare cells in use")

if failures:
    for failure in failures[:40]:
        print(f"FAIL  spare_list  {failure}")
    print(f"FAIL  spare_list  {len(failures)} problems")
    sys.exit(1)
in_use = len(channel["used"]) + len(chip["used"])
print(f"PASS  spare_list  every unused spare input tied within its group, every output open, every supply pin "
      f"on its net, every group fixed; {in_use} spare cells in use")
