# ============================================================================
# spare_list_bad.py : spare listing against a channel with a used spare
# ============================================================================

import os
import re
import subprocess
import sys

import odb

chip = os.environ.get("CHIP_ODB", "build/chip/6_final.odb")
channel = os.environ.get("CHANNEL_ODB", "build/channel/6_final.odb")
work = os.environ.get("SPARE_LIST_BAD_WORK", "build/spare_list_bad")
os.makedirs(work, exist_ok=True)

for path in (chip, channel):
    if not os.path.isfile(path):
        print(f"FAIL  spare_list_bad  cannot read {path}")
        sys.exit(1)
db = odb.dbDatabase.create()
odb.read_db(db, channel)
block = db.getChip().getBlock()

# One spare NAND2 takes a functional net on its input A, and its output
# drives the input B of another spare of its group
nands = sorted((inst for inst in block.getInsts() if re.match(r"spare_\d+_\d+_nand2_1_\d+$", inst.getName())),
               key=lambda inst: inst.getName())
if len(nands) < 2:
    print(f"FAIL  spare_list_bad  fewer than two spare NAND2 cells in {channel}")
    sys.exit(1)
first, second = nands[0], nands[1]
functional = None
for net in block.getNets():
    if net.getSigType() == "SIGNAL" and not net.getName().startswith("spare_") and net.getITerms():
        functional = net
        break
# An ECO lifts the group's dont_touch first
group = re.sub(r"_nand2_1_\d+$", "", first.getName())
for inst in block.getInsts():
    if inst.getName().startswith(group + "_"):
        inst.setDoNotTouch(False)
for net in block.getNets():
    if net.getName().startswith(group + "_"):
        net.setDoNotTouch(False)
first.findITerm("A").disconnect()
first.findITerm("A").connect(functional)
output = odb.dbNet_create(block, "spare_bad_output")
first.findITerm("Y").connect(output)
second.findITerm("B").disconnect()
second.findITerm("B").connect(output)
bad = os.path.join(work, "channel_bad.odb")
odb.write_db(db, bad)
print(f"{first.getName()}/A on {functional.getName()} and Y into {second.getName()}/B in {bad}")

# The listing must fail on both cells
command = ["openroad", "-python", "-no_init", "-no_splash", "-exit", "scripts/spare_list.py",
           chip, bad, os.path.join(work, "spare_cells.txt")]
result = subprocess.run(command, capture_output=True, text=True)
text = result.stdout + result.stderr
print(text)
expected = [f"{first.getName()}/A is not tied", f"{first.getName()}/Y is connected",
            f"{second.getName()}/B is not tied"]
missing = [item for item in expected if item not in text]
if result.returncode == 0 or missing:
    print(f"FAIL  spare_list_bad  exit status {result.returncode}, not reported: {missing}")
    sys.exit(1)
print("PASS  spare_list_bad  the used spare inputs and output failed the listing")
