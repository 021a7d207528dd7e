#!/usr/bin/env python3
# ============================================================================
# miter.py : miter of a 1.3 and a 1.4 unit for the gating proof
# ============================================================================

import argparse
import re
import sys


def fail(message):
    print(f"FAIL  miter  {message}")
    sys.exit(1)


def read_ports(path, module):
    ports = {}
    inside = False
    for line in open(path):
        line = line.rstrip("\n")
        if line == f"module \\{module}":
            inside = True
            continue
        if inside and line == "end":
            break
        if not inside or not line.startswith("  wire "):
            continue
        words = line.split()
        direction = next((word for word in words if word in ("input", "output", "inout")), None)
        if direction is None:
            continue
        if direction == "inout":
            fail(f"{module} has inout port {words[-1]}")
        width = int(words[words.index("width") + 1]) if "width" in words else 1
        ports[words[-1].lstrip("\\")] = (direction, width)
    if not inside:
        fail(f"module {module} not found in {path}")
    return ports


def read_cuts(path, module, types):
    cuts = {}
    inside = False
    for line in open(path):
        line = line.rstrip("\n")
        if line == f"module \\{module}":
            inside = True
        elif inside and line == "end":
            break
        match = re.match(r"^  cell \\(\S+) \\(\S+)$", line)
        if inside and match and match.group(1) in types:
            cuts[match.group(2)] = match.group(1)
    return cuts


def read_masks(path, unit):
    cut_rules = {}
    output_rules = {}
    register_rules = {}
    for number, line in enumerate(open(path), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.split(None, 3)
        if len(words) != 4 or words[0] not in ("cut", "output", "register"):
            fail(f"{path}:{number} unparsed line")
        kind, module, port, condition = words
        if kind == "cut":
            cut_rules[(module, port)] = condition
        elif module == unit and kind == "output":
            output_rules[port] = condition
        elif module == unit:
            register_rules[port] = condition
    return cut_rules, output_rules, register_rules


def local(name):
    return re.sub(r"[^A-Za-z0-9_]", "_", name.replace(".", "__"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--unit", required=True)
    parser.add_argument("--gold", required=True)
    parser.add_argument("--gate", required=True)
    parser.add_argument("--flat", required=True)
    parser.add_argument("--cut-types", default="")
    parser.add_argument("--masks", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    gold = read_ports(args.gold, "gold")
    gate = read_ports(args.gate, "gate")
    unit_ports = read_ports(args.flat, args.unit)
    cuts = read_cuts(args.flat, args.unit, args.cut_types.split())
    cut_rules, output_rules, register_rules = read_masks(args.masks, args.unit)
    for module in args.cut_types.split():
        if module not in cuts.values():
            fail(f"no instance of cut sub-unit {module}")

    # Interfaces
    extra = sorted(set(gate) - set(gold))
    if "scan_en" not in extra or gate["scan_en"] != ("input", 1):
        fail("1.4 has no scan_en input")
    for name in sorted(set(gold) ^ set(gate)):
        if name == "scan_en":
            continue
        if name in unit_ports or any(name.startswith(instance + ".") for instance in cuts):
            fail(f"port {name} is in one release only")
        print(f"register {name} is in {'1.3' if name in gold else '1.4'} only, not compared")
    for name, kind in gold.items():
        if name in gate and gate[name] != kind:
            fail(f"port {name} is {kind} in 1.3 and {gate[name]} in 1.4")
    for port in output_rules:
        if port not in unit_ports or unit_ports[port][0] != "output":
            fail(f"masked output {port} is not an output of {args.unit}")
    expanded = {}
    for pattern, condition in register_rules.items():
        regex = re.escape(pattern).replace(r"\*", "([A-Za-z0-9_]+)")
        matches = [re.fullmatch(regex, name) for name in sorted(gold)]
        matches = [match for match in matches if match]
        if not matches:
            fail(f"masked register {pattern} matches no register")
        for match in matches:
            name = match.group(0)
            if name not in gate or name in unit_ports:
                fail(f"masked register {name} is no register of both releases")
            fill = match.group(1) if match.groups() else ""
            expanded[name] = condition.replace("*", fill)
    register_rules = expanded

    # Compare conditions
    def cut_of(port):
        for instance, module in cuts.items():
            if port.startswith(instance + "."):
                return instance, module, port[len(instance) + 1:]
        return None

    def condition_text(expression, prefix):
        def swap(match):
            name = match.group(0)
            full = prefix + name
            if full not in gold:
                fail(f"condition names {full}, which is no port")
            return ("gold_" if gold[full][0] == "output" else "") + local(full)
        return re.sub(r"[A-Za-z_][A-Za-z0-9_.]*", swap, expression)

    checks = []
    used_rules = set()
    for name in sorted(gold):
        direction, width = gold[name]
        if direction != "output" or name not in gate:
            continue
        cut = cut_of(name)
        condition = None
        if cut:
            instance, module, port = cut
            if (module, port) in cut_rules:
                used_rules.add((module, port))
                condition = condition_text(cut_rules[(module, port)], instance + ".")
        elif name in output_rules:
            condition = condition_text(output_rules[name], "")
        elif name in register_rules:
            if register_rules[name] == "never":
                continue
            condition = condition_text(register_rules[name], "")
        checks.append((name, condition))
    for rule in cut_rules:
        if rule[0] in cuts.values() and rule not in used_rules:
            fail(f"cut rule {rule} matches no port")

    # Text
    lines = [f"// Generated by tests/gating/miter.py: {args.unit} of 1.3 against 1.4",
             "module miter ("]
    inputs = [name for name in sorted(gold) if gold[name][0] == "input"]
    lines += [f"  input logic [{gold[name][1] - 1}:0] {local(name)}" + ("," if k < len(inputs) - 1 else "")
              for k, name in enumerate(inputs)]
    lines.append(");")
    for name, _ in checks:
        width = gold[name][1]
        lines.append(f"  logic [{width - 1}:0] gold_{local(name)};")
        lines.append(f"  logic [{width - 1}:0] gate_{local(name)};")
    for copy in ("gold", "gate"):
        connections = [f"    .\\{name} ({local(name)})" for name in inputs]
        if copy == "gate":
            connections.append("    .\\scan_en (1'b0)")
        connections += [f"    .\\{name} ({copy}_{local(name)})" for name, _ in checks]
        lines.append(f"  {copy} u_{copy} (")
        lines.append(",\n".join(connections))
        lines.append("  );")
    if "rst_n" not in gold:
        fail("no rst_n port")
    lines.append("  always @* begin")
    lines.append("    if ($initstate)")
    lines.append("      assume (!rst_n);")
    for name, condition in checks:
        kind = "equal" if name in unit_ports or cut_of(name) else "register"
        label = f"{kind}_{local(name)}"
        test = f"gold_{local(name)} == gate_{local(name)}"
        if condition:
            lines.append(f"    if ({condition})")
            lines.append(f"      {label}: assert ({test});")
        else:
            lines.append(f"    {label}: assert ({test});")
    lines.append("  end")
    lines.append("endmodule")
    open(args.out, "w").write("\n".join(lines) + "\n")
    masked = sum(1 for _, condition in checks if condition)
    print(f"miter  {args.unit}  {len(checks)} compared outputs, {masked} with a condition")


if __name__ == "__main__":
    main()
