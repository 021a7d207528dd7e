#!/usr/bin/env python3
# ============================================================================
# decap_report.py : decap and fill cells of a database
# ============================================================================

import argparse
import os
import shutil
import subprocess
import sys

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
TABLE = os.path.join(ROOT, "doc/decap_cells.txt")

failures = 0


class InputError(Exception):
    pass


def fail(label, detail):
    global failures
    failures += 1
    print(f"FAIL  decap_report  {label}  {detail}", flush=True)


# ============================================================================
# Instance counts, run under openroad -python
# ============================================================================

def dump_counts(odb_path):
    from openroad import Design, Tech

    # Design.readDb turns a bad file into an exception, where odb.read_db aborts
    # the process. The exit skips teardown, which can abort after a bad read.
    tech = Tech()
    design = Design(tech)
    try:
        design.readDb(odb_path)
    except RuntimeError as error:
        print(f"COUNT\terror\t{error}", flush=True)
        os._exit(1)
    block = design.getBlock()
    if block is None:
        print("COUNT\terror\tno block", flush=True)
        os._exit(1)

    counts = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName() not in counts:
            kind = "block" if master.isBlock() else "pad" if master.isPad() else "cell"
            counts[master.getName()] = [master.getType(), kind, master.getWidth(), master.getHeight(), 0]
        counts[master.getName()][4] += 1
    print(f"COUNT\tblock\t{block.getName()}\t{block.getDbUnitsPerMicron()}\t{block.getCoreArea().area()}")
    for name, (kind, group, width, height, count) in sorted(counts.items()):
        print(f"COUNT\tmaster\t{name}\t{kind}\t{group}\t{width}\t{height}\t{count}")
    print("COUNT\tend", flush=True)
    os._exit(0)


class Database:
    def __init__(self, odb_path):
        self.path = odb_path
        if not os.path.isfile(odb_path):
            raise InputError(f"cannot read {odb_path}")
        command = ["openroad", "-python", "-no_init", "-no_splash", "-exit", os.path.abspath(__file__),
                   "--count", os.path.abspath(odb_path)]
        try:
            result = subprocess.run(command, capture_output=True, text=True, timeout=900)
        except subprocess.TimeoutExpired:
            raise InputError(f"reading {odb_path} timed out")
        lines = [line.split("\t")[1:] for line in result.stdout.splitlines() if line.startswith("COUNT\t")]
        errors = [fields[1] for fields in lines if fields[0] == "error" and len(fields) > 1]
        if errors:
            raise InputError(f"cannot read {odb_path}: {errors[0]}")
        if result.returncode != 0 or not lines or lines[-1] != ["end"]:
            tail = (result.stdout + result.stderr).strip().splitlines()[-3:]
            raise InputError(f"reading {odb_path} failed with exit status {result.returncode}: {' | '.join(tail)}")

        self.masters = {}
        self.name = None
        for fields in lines[:-1]:
            try:
                if fields[0] == "block" and len(fields) == 4:
                    self.name = fields[1]
                    self.units = int(fields[2])
                    self.core = int(fields[3]) / self.units ** 2
                elif fields[0] == "master" and len(fields) == 7:
                    width, height, count = (int(value) for value in fields[4:7])
                    self.masters[fields[1]] = (fields[2], fields[3], width * height, count)
                else:
                    raise ValueError
            except ValueError:
                raise InputError(f"unparsed line from {odb_path}: {' '.join(fields)}")
        if self.name is None:
            raise InputError(f"no block line from {odb_path}")
        for name, (kind, group, area, count) in self.masters.items():
            self.masters[name] = (kind, group, area / self.units ** 2, count)


# ============================================================================
# Capacitance table
# ============================================================================

def read_table(path):
    if not os.path.isfile(path):
        raise InputError(f"cannot read {path}")
    header = None
    capacitance = {}
    corners = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if header is None:
                header = fields
                if not {"cell", "corner", "cap_ff"} <= set(header):
                    raise InputError(f"{path}:{number} has no cell, corner and cap_ff columns")
                continue
            if len(fields) != len(header):
                raise InputError(f"{path}:{number} has {len(fields)} fields, not {len(header)}")
            row = dict(zip(header, fields))
            try:
                farads = float(row["cap_ff"]) * 1e-15
            except ValueError:
                raise InputError(f"{path}:{number} has capacitance {row['cap_ff']}")
            capacitance.setdefault(row["cell"], {})[row["corner"]] = farads
            if row["corner"] not in corners:
                corners.append(row["corner"])
    if not capacitance:
        raise InputError(f"{path} holds no rows")
    for cell, values in capacitance.items():
        missing = [corner for corner in corners if corner not in values]
        if missing:
            raise InputError(f"{path} has no {' '.join(missing)} row for {cell}")
    return capacitance, corners


# ============================================================================
# Report
# ============================================================================

def report(database, capacitance, corners):
    label = database.name
    decaps = sorted((name for name in database.masters if name in capacitance or "decap" in name.lower()),
                    key=lambda name: -database.masters[name][2])
    fills = sorted((name for name, master in database.masters.items()
                    if master[0] == "CORE_SPACER" and name not in decaps),
                   key=lambda name: -database.masters[name][2])
    unknown = [name for name in decaps if name not in capacitance]
    if unknown:
        fail(label, f"no capacitance for {' '.join(unknown)} in the table")
        return

    columns = ["master", "count", "area_um2"] + [f"{corner}_nf" for corner in corners]
    rows = []
    totals = {"decap": [0, 0.0] + [0.0] * len(corners), "fill": [0, 0.0]}
    for group, names in (("decap", decaps), ("fill", fills)):
        for name in names:
            _, _, area, count = database.masters[name]
            row = [name, str(count), f"{area * count:.1f}"]
            totals[group][0] += count
            totals[group][1] += area * count
            if group == "decap":
                for index, corner in enumerate(corners):
                    farads = capacitance[name][corner] * count
                    totals[group][2 + index] += farads
                    row.append(f"{farads * 1e9:.4f}")
            rows.append(row)
        total = totals[group]
        rows.append([f"{group} total", str(total[0]), f"{total[1]:.1f}"]
                    + [f"{farads * 1e9:.4f}" for farads in total[2:]])

    print(f"database  {database.path}")
    print(f"block     {label}, core {database.core:.1f} um2")
    macros = [f"{name} x{master[3]}" for name, master in sorted(database.masters.items()) if master[1] == "block"]
    if macros:
        print(f"macros    {', '.join(macros)}, whose own cells are not counted here")
    print()
    widths = [max(len(row[index]) if index < len(row) else 0 for row in [columns] + rows)
              for index in range(len(columns))]
    for row in [columns] + rows:
        print("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
    print()

    decap = totals["decap"]
    share = 100.0 * decap[1] / database.core if database.core else 0.0
    if decap[0] == 0:
        fail(label, f"no decap cell in {database.path}")
        return
    print(f"PASS  decap_report  {label}  {decap[0]} decap cells, {decap[2] * 1e9:.4f} nF at {corners[0]}, "
          f"{share:.1f} % of the core")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("databases", nargs="+", metavar="ODB")
    parser.add_argument("--table", default=TABLE)
    options = parser.parse_args()

    try:
        capacitance, corners = read_table(options.table)
    except InputError as error:
        fail("table", error)
        return 1
    if shutil.which("openroad") is None:
        fail("tools", "openroad is not on PATH")
        return 1
    for path in options.databases:
        try:
            database = Database(path)
        except InputError as error:
            fail(os.path.basename(path), error)
            continue
        report(database, capacitance, corners)
        print()
    return 1 if failures else 0


if __name__ == "__main__":
    if len(sys.argv) == 3 and sys.argv[1] == "--count":
        dump_counts(sys.argv[2])
    sys.exit(main())
