#!/usr/bin/env python3
# ============================================================================
# power_breakdown.py : sign-off power by group, unit and register
# ============================================================================

import json
import re
import sys
from collections import defaultdict
from pathlib import Path

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
GROUPS = ["clock network", "registers", "combinational", "memories", "pads",
          "channel partitions"]
CHIP_UNITS = [
    ("u_core.u_estimator.", "estimator"),
    ("u_core.u_profile.", "profile"),
    ("u_core.u_xbar.", "crossbar"),
    ("u_core.u_capture.", "capture"),
    ("u_core.u_seq.", "sequencer"),
    ("u_core.u_hostif.", "host interface and TAP"),
    ("u_core.u_tap.", "host interface and TAP"),
    ("u_pad_", "pad ring"),
    ("spare_", "spare cells"),
    ("u_core.", "core glue"),
]
PAD_RING_CELLS = re.compile(r"sg13g2_(IOPad|Corner|Filler\d)|bondpad_")
CLOCK_NAMES = re.compile(r"(clkbuf_|sram_clkbuf_|clkload)")
TOLERANCE_MW = 0.001
RATE_MATCH = 1e-3


class InputError(Exception):
    pass


def fail(message):
    raise InputError(message)


def need(path):
    if not path.is_file():
        fail(f"missing file {path}")
    return path


# ----------------------------------------------------------------------------
# Sign-off report
# ----------------------------------------------------------------------------

def read_report(folder):
    report = json.loads(need(folder / "report.json").read_text())
    try:
        power = report["checks"]["power"]
        figure = power["figures"]["power_mw"]["value"]
    except (KeyError, TypeError):
        fail(f"{folder}/report.json has no power check with power_mw")
    return report, power, float(figure)


# ----------------------------------------------------------------------------
# Liberty, only cell kind, pin direction, capacitance and clock flags
# ----------------------------------------------------------------------------

GROUP_OPEN = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;?\s*$')


def read_liberty(path, cells):
    text = re.sub(r"/\*.*?\*/", "", need(path).read_text(errors="replace"), flags=re.S)
    stack = []
    open_pins = []
    cell = None
    pin = None
    for number, line in enumerate(text.splitlines(), 1):
        rest = re.sub(r'"[^"]*"', '""', line)
        opened = GROUP_OPEN.match(line)
        if opened:
            kind, name = opened.group(1), opened.group(2).strip()
            stack.append(kind)
            if kind == "cell":
                cell = cells.setdefault(name, {"sequential": False, "gate": False, "macro": False, "pins": {}})
            elif kind in ("pin", "bus", "bundle") and cell is not None and stack[-2] in ("cell", "bus", "bundle"):
                parent = cell["pins"].get(re.sub(r"\[\d+\]$", "", name), {})
                pin = cell["pins"].setdefault(name, {"direction": parent.get("direction"),
                                                     "capacitance": parent.get("capacitance")})
                open_pins.append(pin)
            elif kind in ("ff", "latch", "ff_bank", "latch_bank", "statetable") and cell is not None:
                cell["sequential"] = True
            rest = rest[rest.index("{") + 1:]
        else:
            attribute = ATTRIBUTE.match(line)
            if attribute and cell is not None:
                key, value = attribute.group(1), attribute.group(2).strip()
                if key == "clock_gating_integrated_cell":
                    cell["gate"] = True
                elif pin is not None and stack[-1] in ("pin", "bus", "bundle"):
                    if key == "direction":
                        pin["direction"] = value
                    elif key == "capacitance":
                        pin["capacitance"] = float(value)
        for character in rest:
            if character == "{":
                stack.append("?")
            elif character == "}":
                if not stack:
                    fail(f"{path}:{number}: unbalanced brace")
                kind = stack.pop()
                if kind == "cell":
                    cell = None
                if kind in ("pin", "bus", "bundle") and open_pins:
                    open_pins.pop()
                    pin = open_pins[-1] if open_pins else None
    if stack:
        fail(f"{path}: {len(stack)} groups left open")


def liberty_paths(folder):
    script = need(folder / "power" / "power.tcl").read_text()
    found = re.search(r"set ::so::libs \[list (.*)\]", script)
    if not found:
        fail(f"{folder}/power/power.tcl names no Liberty list")
    return [Path(name) for name in re.findall(r'"([^"]+)"', found.group(1))]


# ----------------------------------------------------------------------------
# Instance table, activity, clocks, netlist
# ----------------------------------------------------------------------------

def read_instances(folder):
    path = need(folder / "power" / "instances.tsv")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != COLUMNS:
        fail(f"{path}: header is not {' '.join(COLUMNS)}")
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            fail(f"{path}:{number}: {len(fields)} fields, expected {len(COLUMNS)}")
        try:
            values = [float(value) for value in fields[2:]]
        except ValueError:
            fail(f"{path}:{number}: power is not a number")
        if abs(sum(values[:3]) - values[3]) > 1e-6 * max(abs(values[3]), 1e-12) + 1e-15:
            fail(f"{path}:{number}: total is not internal + switching + leakage")
        if fields[0] in rows:
            fail(f"{path}:{number}: instance {fields[0]} appears twice")
        rows[fields[0]] = (fields[1], [value * 1e3 for value in values])
    if not rows:
        fail(f"{path}: no instances")
    return rows


ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def read_activity(folder):
    path = need(folder / "activity" / "activity.tcl")
    rates = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.startswith("set "):
            continue
        found = ACTIVITY.match(line)
        if not found:
            fail(f"{path}:{number}: activity line does not parse")
        try:
            rates[found.group(1).replace("\\", "")] = float(found.group(2))
        except ValueError:
            fail(f"{path}:{number}: activity rate is not a number")
    if not rates:
        fail(f"{path}: no activity")
    return rates


def clock_rates(folder, activity):
    sdc = need(folder / "power" / "mode.sdc").read_text()
    ports = re.findall(r"create_clock .*\[get_ports \{?(\w+)\}?\]", sdc)
    if not ports:
        fail(f"{folder}/power/mode.sdc creates no clock on a port")
    rates = {}
    for port in ports:
        if port not in activity:
            fail(f"activity of clock port {port} missing")
        rates[port] = activity[port]
    return rates


def split_identifiers(text):
    return [token for token in re.findall(r"\\\S+|[^\s,{}]+", text)]


def read_netlist(folder):
    path = need(folder / "layout" / "final.v")
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", path.read_text(), flags=re.S)
    alias = {}
    instances = {}
    for number, statement in enumerate(text.split(";"), 1):
        statement = statement.strip()
        if statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
        if not statement:
            continue
        head = statement.split(None, 1)[0]
        if head in ("module", "input", "output", "inout", "wire", "supply0", "supply1"):
            continue
        if head == "assign":
            found = re.match(r"assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)$", statement)
            if not found:
                fail(f"{path}: statement {number} (assign) does not parse")
            alias[found.group(1).lstrip("\\")] = found.group(2).lstrip("\\")
            continue
        found = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, flags=re.S)
        if not found:
            fail(f"{path}: statement {number} does not parse: {statement[:60]}")
        cell, name, body = found.group(1), found.group(2).lstrip("\\"), found.group(3)
        pins = {}
        for pin, connection in re.findall(r"\.(\w+)\s*\(((?:\\\S+\s|[^()])*)\)", body):
            nets = [net.lstrip("\\") for net in split_identifiers(connection)
                    if not re.match(r"\d+'[bh]", net)]
            pins[pin] = nets
        instances[name] = (cell, pins)
    return instances, alias


# ----------------------------------------------------------------------------
# Design model
# ----------------------------------------------------------------------------

class Design:
    def __init__(self, folder, unit_of_name, macros=()):
        self.folder = folder
        self.report, self.power, self.power_mw = read_report(folder)
        self.cells = {}
        for path in liberty_paths(folder):
            read_liberty(path, self.cells)
        for macro in macros:
            if macro not in self.cells:
                fail(f"{folder}: the Liberty list holds no {macro} view")
            self.cells[macro]["macro"] = True
        self.rows = read_instances(folder)
        self.activity = read_activity(folder)
        self.clock_rates = clock_rates(folder, self.activity)
        self.netlist, alias = read_netlist(folder)
        # Physical-only cells (fill, decap) are left out of the netlist, so they may draw leakage only.
        missing = [name for name in self.rows if name not in self.netlist and
                   (self.rows[name][1][0] or self.rows[name][1][1])]
        if missing:
            fail(f"{len(missing)} active instances of the power table are not in the netlist (first {missing[0]})")

        def root(net):
            seen = 0
            while net in alias and seen < 100:
                net, seen = alias[net], seen + 1
            return net

        self.drivers = defaultdict(list)
        self.sinks = defaultdict(list)
        self.outputs = defaultdict(list)
        self.inputs = defaultdict(list)
        for name, (cell, pins) in self.netlist.items():
            library = self.cells.get(cell)
            for pin, nets in pins.items():
                direction = None
                capacitance = 0.0
                if library is not None:
                    entry = library["pins"].get(pin)
                    if entry is None:
                        fail(f"pin {pin} of {cell} ({name}) is not in its Liberty")
                    direction = entry["direction"]
                    capacitance = entry["capacitance"] or 0.0
                for net in nets:
                    net = root(net)
                    if direction == "output":
                        self.drivers[net].append(name)
                        self.outputs[name].append((pin, net))
                    elif direction in ("input", "inout"):
                        self.sinks[net].append((name, pin, capacitance))
                        self.inputs[name].append((pin, net))
        self.group = {name: self.classify(name) for name in self.rows}
        self.unit = {}
        for name in self.rows:
            self.unit[name] = unit_of_name(name, self.rows[name][0])
        self.assign_by_connection()
        self.clock_split = self.split_clock_cells()

    def is_clock_rate(self, rate):
        return any(abs(rate - clock) <= RATE_MATCH * clock for clock in self.clock_rates.values())

    def classify(self, name):
        cell = self.rows[name][0]
        library = self.cells.get(cell)
        if cell.startswith("RM_IHPSG13_"):
            return "memories"
        if PAD_RING_CELLS.match(cell):
            return "pads"
        if library is None:
            if self.rows[name][1][3] != 0.0:
                fail(f"cell {cell} of {name} draws power but has no Liberty")
            return "combinational"
        if library.get("macro"):
            return "channel partitions"
        if library["gate"] or re.search(r"lgcp", cell):
            return "clock network"
        if CLOCK_NAMES.match(name):
            return "clock network"
        if library["sequential"]:
            return "registers"
        pins = self.outputs.get(name) or self.inputs.get(name) or []
        for pin, _ in pins:
            rate = self.activity.get(f"{name}.{pin}")
            if rate is not None and self.is_clock_rate(rate):
                return "clock network"
        return "combinational"

    def assign_by_connection(self):
        # Unnamed cells take the unit that most of their loads belong to, else that of their drivers.
        for _ in range(100):
            changed = 0
            for name in self.rows:
                if self.unit[name] is not None or self.group[name] == "clock network":
                    continue
                votes = defaultdict(int)
                for _, net in self.outputs.get(name, []):
                    for sink, _, _ in self.sinks.get(net, []):
                        if self.unit.get(sink):
                            votes[self.unit[sink]] += 1
                if not votes:
                    for _, net in self.inputs.get(name, []):
                        for driver in self.drivers.get(net, []):
                            if self.unit.get(driver) and self.group.get(driver) != "clock network":
                                votes[self.unit[driver]] += 1
                if votes:
                    self.unit[name] = max(sorted(votes), key=lambda unit: votes[unit])
                    changed += 1
            if not changed:
                break
        for name in self.rows:
            if self.unit[name] is None and self.group[name] != "clock network":
                has_signal = self.outputs.get(name) or self.inputs.get(name)
                self.unit[name] = "unassigned logic" if has_signal else "fill and decap"

    def split_clock_cells(self):
        memo = {}

        def downstream(name, depth=0):
            if name in memo:
                return memo[name]
            if depth > 200:
                fail(f"clock network loops through {name}")
            weights = defaultdict(float)
            for _, net in self.outputs.get(name, []):
                for sink, _, capacitance in self.sinks.get(net, []):
                    if self.group.get(sink) == "clock network":
                        for unit, weight in downstream(sink, depth + 1).items():
                            weights[unit] += weight
                    elif sink in self.unit and self.unit[sink]:
                        weights[self.unit[sink]] += capacitance if capacitance > 0 else 1e-3
            memo[name] = dict(weights)
            return memo[name]

        split = {}
        for name in self.rows:
            if self.group[name] == "clock network":
                weights = downstream(name)
                if not weights:
                    # Dummy loads and antenna diodes follow the cell that drives their net.
                    for _, net in self.inputs.get(name, []):
                        for driver in self.drivers.get(net, []):
                            weights = downstream(driver)
                            if weights:
                                break
                total = sum(weights.values())
                split[name] = {unit: weight / total for unit, weight in weights.items()} if total \
                    else {"top clock tree": 1.0}
        return split

    def by_group_and_unit(self):
        table = defaultdict(lambda: [0.0] * 4)
        for name, (cell, values) in self.rows.items():
            group = self.group[name]
            shares = self.clock_split[name] if group == "clock network" else {self.unit[name]: 1.0}
            for unit, share in shares.items():
                row = table[(group, unit)]
                for index in range(4):
                    row[index] += values[index] * share
        return table


def chip_unit(name, cell):
    found = re.match(r"u_core\.g_channel\[(\d+)\]\.", name)
    if found:
        return f"channel {found.group(1)}"
    for prefix, unit in CHIP_UNITS:
        if name.startswith(prefix):
            return unit
    return None


def channel_unit(name, cell):
    if "." in name:
        return name.split(".", 1)[0]
    return None


def register_groups(design):
    groups = defaultdict(lambda: [0.0, 0])
    for name, (cell, values) in design.rows.items():
        if design.group[name] != "registers":
            continue
        variable = re.sub(r"(\[\d+\])*_reg(\[\d+\])*$", "", name)
        variable = re.sub(r"_reg_\d+_$", "", variable)
        groups[variable][0] += values[3]
        groups[variable][1] += 1
    return groups


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def table(headers, rows, widths=None):
    widths = widths or [max(len(str(row[index])) for row in [headers] + rows) for index in range(len(headers))]
    lines = []
    for number, row in enumerate([headers] + rows):
        cells = [str(value).ljust(widths[0]) if index == 0 else str(value).rjust(widths[index])
                 for index, value in enumerate(row)]
        lines.append("  ".join(cells).rstrip())
        if number == 0:
            lines.append("  ".join("-" * width for width in widths))
    return lines


def milli(value):
    return f"{value:.3f}"


def main(arguments):
    if len(arguments) != 3:
        print("usage: power_breakdown.py CHIP_SIGNOFF CHANNEL_SIGNOFF OUTPUT", file=sys.stderr)
        return 2
    chip_folder, channel_folder, output = Path(arguments[0]), Path(arguments[1]), Path(arguments[2])

    channel = Design(channel_folder, channel_unit)
    channel_top = channel.report.get("top")
    chip = Design(chip_folder, chip_unit, macros=[channel_top])

    # Channel copies
    copies = sorted(name for name, (cell, _) in chip.rows.items() if cell == channel_top)
    if not copies:
        fail(f"no {channel_top} instance in the chip's power table")
    for name in copies:
        if chip.rows[name][1][3] != 0.0:
            fail(f"{name} carries power in the chip's own table, it would count twice")
    channel_total = sum(values[3] for _, values in channel.rows.values())
    if abs(channel_total - channel.power_mw) > TOLERANCE_MW:
        fail(f"channel instances add up to {channel_total:.4f} mW, sign-off says {channel.power_mw:.4f} mW")
    note = " ".join(chip.power.get("notes", []))
    counted = re.search(rf"each {channel_top} counts with the ([\d.]+) mW of its own run", note)
    if not counted:
        fail("the chip's power check does not say how it counts the channel copies")
    if abs(float(counted.group(1)) - channel.power_mw) > 0.0006:
        fail(f"chip counts {counted.group(1)} mW a channel, the channel run gives {channel.power_mw:.4f} mW")
    channel_values = [sum(values[index] for _, values in channel.rows.values()) for index in range(4)]
    for name in copies:
        chip.rows[name] = (chip.rows[name][0], list(channel_values))

    # Chip by group and unit
    cross = chip.by_group_and_unit()
    total = sum(row[3] for row in cross.values())
    if abs(total - chip.power_mw) > TOLERANCE_MW:
        fail(f"breakdown adds up to {total:.4f} mW, sign-off power_mw is {chip.power_mw:.4f} mW")

    units = sorted({unit for _, unit in cross})
    order = [unit for unit in [f"channel {n}" for n in range(len(copies))] + [
        "estimator", "profile", "crossbar", "capture", "sequencer", "host interface and TAP",
        "pad ring", "core glue", "spare cells", "top clock tree", "unassigned logic",
        "fill and decap"] if unit in units]
    order += [unit for unit in units if unit not in order]

    run = next((item.get("text", "") for item in chip.power.get("items", []) if item.get("name") == "total"), None)
    if not run:
        fail("the chip's power check has no item total")
    lines = [
        "=" * 78,
        f"{output.name} : generated by scripts/power_breakdown.py",
        "=" * 78,
        "",
        f"Chip sign-off      {chip_folder}",
        f"Channel sign-off   {channel_folder}",
        f"Chip power_mw      {chip.power_mw:.3f} mW",
        f"Sign-off run       {run}",
        f"Channel power_mw   {channel.power_mw:.3f} mW a copy, {len(copies)} copies",
        f"Breakdown total    {total:.3f} mW",
        "",
        "The chip table holds the channel partitions at 0 W. Sign-off counts every copy",
        "with the channel's own run, so every copy below carries that run's power.",
        "",
        "-" * 78,
        " 1. By group (mW)",
        "-" * 78,
        "",
    ]
    rows = []
    for group in GROUPS:
        values = [sum(row[index] for (g, _), row in cross.items() if g == group) for index in range(4)]
        count = sum(1 for name in chip.rows if chip.group[name] == group)
        rows.append([group, count] + [milli(value) for value in values] + [f"{100 * values[3] / total:.1f}"])
    rows.append(["total", len(chip.rows)] + [milli(sum(row[index] for row in cross.values())) for index in range(4)]
                + ["100.0"])
    lines += table(["group", "cells", "internal", "switching", "leakage", "total", "%"], rows)

    lines += ["", "-" * 78, " 2. By unit and group (mW)", "-" * 78, "",
              "Clock cells are split over the units of the sinks they drive, by sink pin capacitance.", ""]
    short = {"clock network": "clock", "registers": "regs", "combinational": "comb",
             "memories": "memory", "pads": "pads", "channel partitions": "channel"}
    rows = []
    for unit in order:
        values = [cross.get((group, unit), [0.0] * 4)[3] for group in GROUPS]
        rows.append([unit] + [milli(value) for value in values] + [milli(sum(values)),
                                                                   f"{100 * sum(values) / total:.1f}"])
    rows.append(["total"] + [milli(sum(cross.get((group, unit), [0.0] * 4)[3] for unit in order))
                             for group in GROUPS] + [milli(total), "100.0"])
    lines += table(["unit"] + [short[group] for group in GROUPS] + ["total", "%"], rows)

    shared = sum(chip.rows[name][1][3] for name, split in chip.clock_split.items() if len(split) > 1)
    lines += ["", f"Clock cells that drive more than one unit draw {shared:.3f} mW of the clock network."]

    lines += ["", "-" * 78, " 3. Top cells against sign-off's own figures (mW)", "-" * 78, "",
              "Sign-off's component figures cover the cells of the top only, while power_mw",
              "adds the channel copies. The top's share of this table is compared with them.", ""]
    figures = chip.report.get("figures", {})
    top_rows = [(name, values) for name, (cell, values) in chip.rows.items() if name not in copies]
    compare = [
        ("internal_power_mw", sum(values[0] for _, values in top_rows)),
        ("switching_power_mw", sum(values[1] for _, values in top_rows)),
        ("leakage_power_mw", sum(values[2] for _, values in top_rows)),
        ("clock_power_mw", sum(values[3] for name, values in top_rows if chip.group[name] == "clock network")),
        ("sequential_power_mw", sum(values[3] for name, values in top_rows if chip.group[name] == "registers")),
        ("combinational_power_mw", sum(values[3] for name, values in top_rows
                                       if chip.group[name] == "combinational")),
        ("pad_power_mw", sum(values[3] for name, values in top_rows if chip.group[name] == "pads")),
        ("macro_power_mw", sum(values[3] for name, (cell, values) in chip.rows.items()
                               if chip.group[name] in ("memories", "channel partitions"))),
    ]
    rows = []
    for key, value in compare:
        if key not in figures:
            fail(f"report.json has no figure {key}")
        rows.append([key, milli(figures[key]), milli(value), f"{value - figures[key]:+.3f}"])
    lines += table(["figure", "sign-off", "this table", "difference"], rows)

    lines += ["", "-" * 78, " 4. One channel copy by group (mW, channel's own run)", "-" * 78, ""]
    channel_cross = channel.by_group_and_unit()
    rows = []
    for group in GROUPS[:-1]:
        values = [sum(row[index] for (g, _), row in channel_cross.items() if g == group) for index in range(4)]
        rows.append([group] + [milli(value) for value in values])
    rows.append(["total"] + [milli(value) for value in channel_values])
    lines += table(["group", "internal", "switching", "leakage", "total"], rows)

    lines += ["", "-" * 78, " 5. Register groups by power (mW, top 25 of each)", "-" * 78, ""]
    for title, design in (("chip top", chip), ("channel copy", channel)):
        groups = register_groups(design)
        ranked = sorted(groups.items(), key=lambda item: -item[1][0])[:25]
        lines += [f"{title}, {len(groups)} groups, {sum(v[1] for v in groups.values())} cells", ""]
        lines += table(["register", "bits", "total"], [[name, bits, milli(power)] for name, (power, bits) in ranked])
        lines.append("")

    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text("\n".join(lines).rstrip() + "\n")
    print(f"PASS  power_breakdown  {total:.3f} mW of sign-off's {chip.power_mw:.3f} mW, written to {output}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv[1:]))
    except InputError as error:
        print(f"FAIL  power_breakdown  {error}", file=sys.stderr)
        sys.exit(1)
