#!/usr/bin/env python3
# ============================================================================
# scan_capture_map.py : netlist flops matched to RTL registers
# ============================================================================
import argparse
import json
import re
import sys


# ============================================================================
# RTL registers
# ============================================================================

def module_of(path):
    with open(path) as handle:
        modules = json.load(handle)["modules"]
    tops = [m for m in modules.values() if m.get("attributes", {}).get("top")]
    if len(tops) != 1:
        sys.exit(f"FAIL  {path} holds {len(tops)} top modules")
    return tops[0]


def strip_selects(name):
    return re.sub(r"(\[\d+\])+$", "", name)


def bit_name(name, entry, index):
    """Verilog name of bit index of a Yosys net, as splitnets writes it."""
    width = len(entry["bits"])
    if width == 1:
        return name
    if entry.get("upto"):
        index = width - 1 - index
    return f"{name}[{index + entry.get('offset', 0)}]"


def lookup(netnames, name):
    """Bit of a netlist net name in a Yosys view, or None."""
    entry = netnames.get(name)
    if entry is not None and len(entry["bits"]) == 1:
        return entry["bits"][0]
    found = re.fullmatch(r"(.*)\[(\d+)\]", name)
    if not found:
        return None
    entry = netnames.get(found.group(1))
    if entry is None:
        return None
    index = int(found.group(2)) - entry.get("offset", 0)
    width = len(entry["bits"])
    if entry.get("upto"):
        index = width - 1 - index
    if not 0 <= index < width:
        return None
    return entry["bits"][index]


class RtlLevel:
    """Registers of one level: each register bit is (select, bit), where
    select is the variable or unpacked element that the RTL's own process
    drives, as Yosys names its driver cell."""

    def __init__(self, before_path, after_path):
        before = module_of(before_path)
        after = module_of(after_path)
        self.after_names = after["netnames"]
        self.widths = {}
        self.groups = {}
        self.constants = []
        self.unused = []
        self.unplaced = []
        self.inverted = set()

        before_names = before["netnames"]
        self.aliases = {}
        for other, entry in before_names.items():
            if entry.get("hide_name"):
                continue
            for index, bit in enumerate(entry["bits"]):
                self.aliases.setdefault(bit, []).append(bit_name(other, entry, index))
        after_driven = set()
        for cell in after["cells"].values():
            if re.search(r"dff|dlatch|\$sr$|\$_sr_", cell["type"], re.IGNORECASE):
                after_driven.update(b for b in cell["connections"]["Q"] if isinstance(b, int))

        for cell_name, cell in before["cells"].items():
            if not re.search(r"dff|dlatch|\$sr$|\$_sr_", cell["type"], re.IGNORECASE):
                continue
            if not cell_name.startswith("$driver$"):
                sys.exit(f"FAIL  register {cell_name} has no driver name")
            select = cell_name[len("$driver$"):]
            q_bits = cell["connections"]["Q"]
            self.widths[select] = len(q_bits)
            # Every resettable flop of the kit clears to 0, so synthesis builds
            # a bit that is loaded with 1 at reset from one that holds the
            # complement, and absorbs the inverters at D and Q into the logic
            # (core_reset_seen, release 1.5)
            for bit, value in enumerate(cell["connections"].get("AD", [])):
                if value == "1":
                    self.inverted.add((select, bit))
            variable = before_names.get(strip_selects(select))
            if select == strip_selects(select) and (variable is None or len(variable["bits"]) != len(q_bits)):
                sys.exit(f"FAIL  register {select} is not driven as a whole by one process")
            for bit, q in enumerate(q_bits):
                key = self.after_bit(before_names, variable, strip_selects(select), q)
                if key is None:
                    self.unplaced.append((select, bit))
                elif key in ("0", "1"):
                    self.constants.append((select, bit, int(key)))
                elif key not in after_driven:
                    self.unused.append((select, bit))
                else:
                    self.groups.setdefault(key, []).append((select, bit))

    def after_bit(self, before_names, variable, name, q):
        # The register's own variable names it in both views, and any other
        # public alias will do where the variable is gone
        candidates = []
        if variable is not None and q in variable["bits"]:
            candidates.append(bit_name(name, variable, variable["bits"].index(q)))
        candidates += self.aliases.get(q, [])
        for candidate in candidates:
            key = lookup(self.after_names, candidate)
            if key is not None:
                return key if isinstance(key, int) else str(key)
        return None

    def registers_of(self, net_name):
        key = lookup(self.after_names, net_name)
        if not isinstance(key, int):
            return []
        return self.groups.get(key, [])


# ============================================================================
# Chains
# ============================================================================

def read_chains(path):
    chains = {}
    tails = {}
    srams = []
    blocks = []
    state = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "chain":
                tails[int(fields[1])] = int(fields[3])
                chains[int(fields[1])] = []
            elif fields[0] == "element":
                c, index, kind, name, edge, inversion = fields[1:7]
                chains[int(c)].append((kind, name, edge, int(inversion)))
            elif fields[0] == "sram":
                srams.append((fields[1], fields[2]))
            elif fields[0] == "block":
                blocks.append(fields[1])
            elif fields[0] == "state":
                state.append((fields[1], fields[2]))
    return chains, tails, srams, blocks, state


def half_periods(chain):
    """Half periods from the input change after a rising edge to each
    element's capturing edge, rising edges even and falling edges odd. A
    lockup latch passes its input on in the half period that opens it, so
    it takes no half period of its own."""
    halves = []
    half = 0
    for kind, name, edge, inversion in chain:
        wanted = 0 if edge == "rise" else 1
        if kind != "latch":
            half += 1
        if half % 2 != wanted:
            half += 1
        halves.append(half)
    return halves


def sv_path(name):
    """Hierarchical reference into the netlist, one escaped name a level."""
    return "".join(f".\\{part} " for part in name.split("/"))


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True)
    parser.add_argument("--channel-chain", required=True)
    parser.add_argument("--chip-rtl", nargs=2, required=True, metavar=("BEFORE", "AFTER"))
    parser.add_argument("--channel-rtl", nargs=2, required=True, metavar=("BEFORE", "AFTER"))
    parser.add_argument("--table", required=True)
    parser.add_argument("--sizes", required=True)
    parser.add_argument("--include", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    chains, tails, srams, blocks, state = read_chains(args.chains)
    channel_state = read_chains(args.channel_chain)[4]
    state += [(f"{block}/{name}", master) for block in blocks for name, master in channel_state]
    if sorted(chains) != [0, 1, 2, 3]:
        sys.exit(f"FAIL  chains traced: {sorted(chains)}, expected 0 to 3")
    chip = RtlLevel(*args.chip_rtl)
    channel = RtlLevel(*args.channel_rtl)

    # Netlist flops to RTL register bits
    # A chip flop is named after its output net, which the RTL view finds
    # among the aliases of one register bit. A channel flop is found the same
    # way in the channel's own view, under the block's instance path.
    elements = []
    lockups = []
    unmatched = []
    unobserved = []
    used = {}
    for c in range(4):
        halves = half_periods(chains[c])
        last = halves[-1] if halves else 0
        successors = [(kind, edge) for kind, name, edge, inversion in chains[c][1:]] + [None]
        for (kind, name, edge, inversion), half, successor in zip(chains[c], halves, successors):
            if kind == "latch":
                lockups.append(name)
                continue
            if kind == "block":
                block, flop = name.split("/", 1)
                level, prefix = channel, block + "."
            else:
                flop = name
                level, prefix = chip, ""
            net = re.sub(r"_reg$", "", flop)
            registers = [(prefix + select, bit) for select, bit in level.registers_of(net)]
            stored = {(select, bit) in level.inverted for select, bit in level.registers_of(net)}
            if len(stored) > 1:
                sys.exit(f"FAIL  {name} stands for registers of either polarity")
            if not registers:
                unmatched.append(name)
            for register in registers:
                used.setdefault(register, []).append(len(elements))
            # The bit driven in load cycle k reaches the element at half period
            # 2k + half and stays for two, so at the capture edge the element
            # holds the bit of cycle LOAD_CYCLES - (half + 2) // 2. Its
            # captured value needs last - half more half periods to the chain
            # end, and one more on a falling edge, which captures half a
            # period after the rising one.
            load_cycle = (half + 2) // 2
            unload_sample = (half % 2 + last - half) // 2
            # A rising-edge flop directly ahead of a falling-edge one loses its
            # capture. The falling-edge flop takes its own D on the capture
            # pulse's falling edge, and the first unload rising edge then
            # overwrites the rising-edge flop. A lockup latch between them
            # holds the bit through that edge.
            observed = not (edge == "rise" and successor is not None
                            and successor[0] != "latch" and successor[1] == "fall")
            if not observed:
                unobserved.append(name)
            elements.append({
                "chain": c, "name": name, "edge": edge, "registers": registers,
                "observed": observed, "load_back": load_cycle, "unload": unload_sample,
                "inversion_in": inversion, "inversion_out": (tails[c] + inversion) % 2,
                "stored_inverted": stored == {True},
            })

    # The RTL holds one value for a register bit, so two netlist flops cannot
    # share one
    duplicated = [f"{select}[{bit}] : {' '.join(elements[i]['name'] for i in indices)}"
                  for (select, bit), indices in used.items() if len(indices) > 1]

    # Every sequential cell must sit in a chain, except the clock gates,
    # whose latches are open while the clock is low, and the spare flops,
    # which are kept off the chains with every input tied
    chained = {e["name"] for e in elements} | set(lockups)
    spares = [name for name, master in state
              if name not in chained and re.split(r"[./]", name)[-1].startswith("spare_")]
    loose = [f"{name} ({master})" for name, master in state
             if name not in chained and name not in spares and not re.match(r"sg13g2_s?lgcp", master)]

    # RTL register bits with no netlist flop
    constants = [(select, bit, value) for select, bit, value in chip.constants]
    dropped = [(select, bit) for select, bit in chip.unused + chip.unplaced]
    for block in blocks:
        constants += [(f"{block}.{select}", bit, value) for select, bit, value in channel.constants]
        dropped += [(f"{block}.{select}", bit) for select, bit in channel.unused + channel.unplaced]
    missing = []
    for level, prefixes in ((chip, [""]), (channel, [b + "." for b in blocks])):
        for group in level.groups.values():
            for prefix in prefixes:
                if not any((prefix + select, bit) in used for select, bit in group):
                    missing += [f"{prefix}{select}[{bit}]" for select, bit in group]

    # Each unload sample carries exactly one observed flop
    samples = {}
    for e in elements:
        if e["observed"]:
            samples.setdefault((e["chain"], e["unload"]), []).append(e["name"])
    for (c, sample), names in samples.items():
        if len(names) > 1:
            sys.exit(f"FAIL  chain {c} unload sample {sample} holds {' '.join(names)}")

    load_cycles = max(e["load_back"] for e in elements)
    unload_cycles = max(e["unload"] for e in elements) + 1

    # Element table
    with open(args.table, "w") as handle:
        for e in elements:
            compared = 1 if e["registers"] and e["observed"] else 0
            rtl_name = f"{e['registers'][0][0]}[{e['registers'][0][1]}]" if e["registers"] else "-"
            handle.write(f"{e['chain']} {load_cycles - e['load_back']} {e['unload']} "
                         f"{e['inversion_in']} {e['inversion_out']} {compared} {e['name']} {rtl_name}\n")

    # Bench include
    widths = {}
    for level, prefixes in ((chip, [""]), (channel, [b + "." for b in blocks])):
        for select, width in level.widths.items():
            for prefix in prefixes:
                widths[prefix + select] = width
    targets = {}
    for index, e in enumerate(elements):
        for select, bit in e["registers"]:
            targets.setdefault(select, []).append((bit, f"{'~' if e['stored_inverted'] else ''}loaded[{index}]"))
    for select, bit, value in constants:
        targets.setdefault(select, []).append((bit, f"1'b{value}"))
    widest = max(widths.values())

    banner = ["// Generated by scripts/scan_capture_map.py from the traced chains and the",
              "// RTL; not edited by hand."]
    with open(args.sizes, "w") as handle:
        handle.write("\n".join(banner + [
            f"localparam int ELEMENTS      = {len(elements)};",
            f"localparam int LOAD_CYCLES   = {load_cycles};",
            f"localparam int UNLOAD_CYCLES = {unload_cycles};", ""]))
    lines = banner + ["", "task automatic read_gate_flops();"]
    for index, e in enumerate(elements):
        lines.append(f"  gate_state[{index}] = gate{sv_path(e['name'])}.Q;")
    # Deposits are nonblocking, like the RTL's own register writes
    lines += ["endtask", "", "task automatic deposit_rtl_registers();",
              f"  logic [{widest - 1}:0] value;"]
    for select in sorted(targets):
        width = widths[select]
        lines.append(f"  value = '0;")
        lines.append(f"  value[{width - 1}:0] = rtl.{select};")
        for bit, source in targets[select]:
            lines.append(f"  value[{bit}] = {source};")
        lines.append(f"  rtl.{select} <= value[{width - 1}:0];")
    lines += ["endtask", "", "task automatic read_rtl_registers();",
              f"  logic [{widest - 1}:0] value;"]
    readers = {}
    for index, e in enumerate(elements):
        for select, bit in e["registers"][:1]:
            readers.setdefault(select, []).append((bit, index, e["stored_inverted"]))
    for select in sorted(readers):
        width = widths[select]
        lines.append(f"  value = '0;")
        lines.append(f"  value[{width - 1}:0] = rtl.{select};")
        for bit, index, inverted in readers[select]:
            lines.append(f"  captured_rtl[{index}] = {'~' if inverted else ''}value[{bit}];")
    lines += ["endtask", "", "task automatic copy_srams();"]
    for name, master in sorted(srams):
        gate_model = f"gate.\\{name} "
        if master.startswith("RM_IHPSG13_1P_"):
            model = ".i_SRAM_1P_behavioral_bm_bist"
            fields = ["memory", "dr_r"]
        elif master.startswith("RM_IHPSG13_2P_"):
            model = ".i_SRAM_2P_behavioral_bm_bist"
            fields = ["mem_arr", "dr_a_r", "dr_b_r"]
        else:
            sys.exit(f"FAIL  no model for SRAM {name} ({master})")
        for field in fields:
            lines.append(f"  rtl.{name}{model}.{field} <= {gate_model}{model}.{field};")
    lines += ["endtask", ""]
    with open(args.include, "w") as handle:
        handle.write("\n".join(lines))

    # Report
    with open(args.report, "w") as handle:
        handle.write(f"elements {len(elements)}\n")
        for c in range(4):
            latches = sum(1 for kind, *rest in chains[c] if kind == "latch")
            handle.write(f"chain {c} {len(chains[c]) - latches} flops, lockup latches {latches}\n")
        handle.write(f"load_cycles {load_cycles}\nunload_cycles {unload_cycles}\n")
        handle.write(f"srams {len(srams)}\nblocks {len(blocks)}\n")
        merged = [e for e in elements if len(e["registers"]) > 1]
        handle.write(f"merged {len(merged)}\n")
        for e in merged:
            handle.write(f"  {e['name']} : {' '.join(f'{s}[{b}]' for s, b in e['registers'])}\n")
        inverted = [e for e in elements if e["stored_inverted"]]
        handle.write(f"inverted {len(inverted)}\n")
        for e in inverted:
            handle.write(f"  {e['name']} : {' '.join(f'{s}[{b}]' for s, b in e['registers'])}\n")
        for title, items in (("unmatched_flops", unmatched), ("unobserved_flops", unobserved),
                             ("lockup_latches", lockups), ("spare_flops", spares), ("loose_flops", loose),
                             ("duplicated_flops", duplicated),
                             ("rtl_without_flop", missing),
                             ("rtl_constant", [f"{s}[{b}]={v}" for s, b, v in constants]),
                             ("rtl_unused", [f"{s}[{b}]" for s, b in dropped])):
            handle.write(f"{title} {len(items)}\n")
            for item in items:
                handle.write(f"  {item}\n")

    print(f"note  {len(elements)} chained flops, {len(elements) - len(unmatched)} matched to RTL "
          f"registers ({len(merged)} to several), {len(unmatched)} unmatched, {len(duplicated)} sharing one, "
          f"{len(spares)} spare flops and {len(loose)} other flops outside the chains")
    print(f"note  RTL register bits without a flop: {len(missing)} held at reset, "
          f"{len(constants)} set to their constant, {len(dropped)} without fanout")
    print(f"note  lockup latches on the chains: {' '.join(lockups) or 'none'}")
    print(f"note  flops holding their register inverted: "
          f"{' '.join(e['name'] for e in elements if e['stored_inverted']) or 'none'}")
    for name in unobserved:
        print(f"FAIL  unobserved  {name}  rising-edge flop directly ahead of a falling-edge flop "
              f"without a lockup latch, so the first unload edge overwrites its captured value")


if __name__ == "__main__":
    main()
