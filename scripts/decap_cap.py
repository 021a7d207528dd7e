#!/usr/bin/env python3
# ============================================================================
# decap_cap.py : supply capacitance of the kit's decap cells
# ============================================================================

import argparse
import math
import os
import re
import shutil
import subprocess
import sys
import tempfile
import textwrap

CELLS = ["sg13g2_decap_4", "sg13g2_decap_8"]

# Corner name, model section, supply (V), temperature (C)
CORNERS = [
    ("typ", "mos_tt", 1.20, 25),
    ("slow", "mos_ss", 1.08, 125),
    ("fast", "mos_ff", 1.32, -40),
]

FREQUENCY = 1e6
NETLIST = "libs.ref/sg13g2_stdcell/spice/sg13g2_stdcell.spice"
MODELS = "libs.tech/ngspice/models/cornerMOSlv.lib"
OSDI = ["libs.tech/ngspice/osdi/psp103.osdi", "libs.tech/ngspice/osdi/psp103_nqs.osdi"]
COLUMNS = ["cell", "corner", "models", "vdd_v", "temp_c", "cap_ff", "leak_na"]

# The title line comes first, as ngspice reads it as the deck's name
DECK = """\
* {cell} between VDD and VSS, {section}, {vdd:.2f} V, {temp} C
.lib {models} {section}
.include {netlist}
.option temp={temp}

VSUPPLY vdd 0 DC {vdd} AC 1
XCELL vdd 0 {cell}

.control
{osdi}
op
let leak = -i(VSUPPLY)
echo RESULT leak $&leak
ac lin 1 {frequency} {frequency}
let cap = -imag(i(VSUPPLY)) / (2 * pi * frequency)
echo RESULT cap $&cap
.endc
.end
"""


class DeckError(Exception):
    pass


def fail(message):
    print(f"FAIL  decap_cap  {message}")
    sys.exit(1)


def need(path):
    if not os.path.isfile(path):
        raise DeckError(f"missing file {path}")
    return path


# The deck wires the cell by position, so its ports must be exactly VDD, VSS
def check_cell(netlist, cell):
    with open(netlist) as handle:
        text = handle.read()
    found = re.search(rf"^\.subckt\s+{re.escape(cell)}\s+(.*)$", text, re.M | re.I)
    if found is None:
        raise DeckError(f"no subcircuit {cell} in {netlist}")
    ports = found.group(1).split()
    if ports != ["VDD", "VSS"]:
        raise DeckError(f"{cell} has ports {' '.join(ports)}, not VDD VSS")


def check_sections(models):
    with open(models) as handle:
        text = handle.read()
    offered = {name.lower() for name in re.findall(r"^\.lib\s+(\S+)", text, re.M | re.I)}
    for _, section, _, _ in CORNERS:
        if section not in offered:
            raise DeckError(f"no section {section} in {models}")


def simulate(work, pdk, cell, corner):
    name, section, vdd, temp = corner
    deck = DECK.format(cell=cell, section=section, vdd=vdd, temp=temp, frequency=FREQUENCY,
                       models=os.path.join(pdk, MODELS), netlist=os.path.join(pdk, NETLIST),
                       osdi="\n".join(f"pre_osdi {os.path.join(pdk, path)}" for path in OSDI))
    path = os.path.join(work, f"{cell}_{name}.sp")
    with open(path, "w") as handle:
        handle.write(deck)

    # No .spiceinit, so that a user's own settings stay out of the run
    try:
        result = subprocess.run(["ngspice", "-b", "-n", path], cwd=work, capture_output=True,
                                text=True, timeout=120)
    except subprocess.TimeoutExpired:
        raise DeckError(f"{cell} {name}: ngspice timed out")
    output = result.stdout + result.stderr
    with open(path[:-3] + ".log", "w") as handle:
        handle.write(output)
    errors = [line for line in output.splitlines() if re.match(r"\s*(Error|Unknown model)", line, re.I)]
    if result.returncode != 0 or errors:
        detail = errors[0].strip() if errors else f"exit status {result.returncode}"
        raise DeckError(f"{cell} {name}: ngspice {detail}")

    values = {}
    for key, text in re.findall(r"^RESULT (\w+) (\S+)\s*$", output, re.M):
        try:
            values[key] = float(text)
        except ValueError:
            raise DeckError(f"{cell} {name}: cannot parse {key} {text}")
    for key in ("leak", "cap"):
        if key not in values or not math.isfinite(values[key]):
            raise DeckError(f"{cell} {name}: no {key} result in {path[:-3]}.log")
    if values["cap"] <= 0:
        raise DeckError(f"{cell} {name}: capacitance {values['cap']} F is not positive")
    return [cell, name, section, f"{vdd:.2f}", str(temp), f"{values['cap'] * 1e15:.3f}",
            f"{values['leak'] * 1e9:.3f}"]


def table(rows):
    widths = [max(len(row[index]) for row in [COLUMNS] + rows) for index in range(len(COLUMNS))]
    return ["  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip()
            for row in [COLUMNS] + rows]


def header(out):
    notes = (f"Small-signal AC analysis at {FREQUENCY / 1e6:g} MHz between VDD and VSS, with VDD held at "
             f"the corner's supply. The cells come from the kit's {NETLIST} and the devices from "
             f"{MODELS} in the section named. The schematic holds the two gate capacitors only, so "
             "the n-well junction that the layout adds between VDD and VSS is not counted. Leakage "
             "is the DC current drawn from VDD.")
    rule = "# " + "=" * 76
    lines = [rule, f"# {os.path.basename(out)} : supply capacitance of the kit's decap cells", rule,
             f"# Generated by scripts/decap_cap.py --out {out}. Do not edit by hand.", "#"]
    lines += textwrap.wrap(notes, width=78, initial_indent="# ", subsequent_indent="# ",
                           break_on_hyphens=False)
    return "\n".join(lines) + "\n\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", nargs="+", default=CELLS)
    parser.add_argument("--pdk", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2"))
    parser.add_argument("--out", help="table file to write, e.g. doc/decap_cells.txt")
    parser.add_argument("--work", help="folder to keep the decks and logs in")
    options = parser.parse_args()

    if shutil.which("ngspice") is None:
        fail("ngspice is not on PATH")
    work = options.work or tempfile.mkdtemp(prefix="decap_cap_")
    os.makedirs(work, exist_ok=True)
    rows = []
    try:
        netlist = need(os.path.join(options.pdk, NETLIST))
        check_sections(need(os.path.join(options.pdk, MODELS)))
        for path in OSDI:
            need(os.path.join(options.pdk, path))
        for cell in options.cells:
            check_cell(netlist, cell)
            for corner in CORNERS:
                rows.append(simulate(work, options.pdk, cell, corner))
    except DeckError as error:
        fail(error)
    finally:
        if options.work is None:
            shutil.rmtree(work, ignore_errors=True)

    lines = table(rows)
    print("\n".join(lines))
    if options.out:
        with open(options.out, "w") as handle:
            handle.write(header(options.out) + "\n".join(lines) + "\n")
        print(f"wrote {options.out}")
    print(f"PASS  decap_cap  {len(rows)} measurements")
    return 0


if __name__ == "__main__":
    sys.exit(main())
