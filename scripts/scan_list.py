# ============================================================================
# scan_list.py : scan chain order of the routed chip
# ============================================================================

import os
import re
import sys

import odb

chip_path = sys.argv[1] if len(sys.argv) > 1 else os.environ.get("CHIP_ODB", "build/chip/6_final.odb")
channel_path = sys.argv[2] if len(sys.argv) > 2 else os.environ.get("CHANNEL_ODB", "build/channel/6_final.odb")
output = sys.argv[3] if len(sys.argv) > 3 else os.path.join(
    os.environ.get("HANDOFF_DIR", "build/handoff"), "scan_chains.txt")

CHAINS = 4


def fail(message):
    print(f"FAIL  scan_list  {message}")
    sys.exit(1)


def load(path):
    if not os.path.isfile(path):
        fail(f"cannot read {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    if db.getChip() is None or db.getChip().getBlock() is None:
        fail(f"{path} holds no block")
    return db.getChip().getBlock()


def master_name(inst):
    return inst.getMaster().getName()


def is_scan_flop(inst):
    return master_name(inst).startswith("sg13g2_sdf")


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.getSigType() not in ("POWER", "GROUND") and iterm.isOutputSignal():
            return iterm.getNet()
    return None


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


# Whether a net comes from the TEST_MODE pad through buffers only
def from_test_mode(net, depth=0):
    if net is None or depth > 8:
        return False
    source = driver(net)
    if source is None:
        return False
    inst = source.getInst()
    if inst.getName() == "u_pad_test_mode.u_pad":
        return True
    if re.match(r"sg13g2_buf_", master_name(inst)):
        return from_test_mode(inst.findITerm("A").getNet(), depth + 1)
    return False


# Cells that a chain passes through, with the pin it enters by and whether
# they invert. The AND gate holds SCAN_OUT low outside the test modes.
def passing(inst, pin):
    name = master_name(inst)
    if re.match(r"sg13g2_(buf|dlygate)", name) and pin == "A":
        return False
    if re.match(r"sg13g2_inv_", name) and pin == "A":
        return True
    if name.startswith("sg13g2_and2_") and pin in ("A", "B"):
        other = inst.findITerm("B" if pin == "A" else "A")
        if other is not None and from_test_mode(other.getNet()):
            return False
    return None


# Scan elements fed by a net: a scan flop's SCD, a lockup latch's D, a
# block's scan_in or the chain's output port, each with the inversions on the
# way
def successors(net, inverted=False, depth=0):
    found = []
    if net is None or depth > 12:
        return found
    for bterm in net.getBTerms():
        if bterm.getIoType() == "OUTPUT" and bterm.getName().lower().startswith("scan_out"):
            found.append(("port", bterm.getName(), inverted))
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        pin = iterm.getMTerm().getName()
        if is_scan_flop(inst) and pin == "SCD":
            found.append(("flop", inst, inverted))
        elif master_name(inst).startswith("sg13g2_dllrq") and pin == "D":
            found.append(("latch", inst, inverted))
        elif inst.getMaster().isBlock() and pin == "scan_in":
            found.append(("block", inst, inverted))
        elif master_name(inst).startswith("sg13g2_IOPadOut") and pin == "c2p":
            pad_net = inst.findITerm("pad").getNet()
            ports = [bterm.getName() for bterm in pad_net.getBTerms()] if pad_net is not None else []
            if len(ports) != 1:
                fail(f"output pad {inst.getName()} reaches no single port")
            if ports[0].lower().startswith("scan_out"):
                found.append(("port", ports[0], inverted))
        else:
            flips = passing(inst, pin)
            if flips is not None:
                found += successors(output_net(inst), inverted != flips, depth + 1)
    return found


# Active edge of a flop or block clock pin: inverters between it and the
# clock source, through buffers and inverters only
def clock_edge(inst, pin):
    iterm = inst.findITerm(pin)
    net = iterm.getNet() if iterm is not None else None
    inversions = 0
    for _ in range(64):
        if net is None:
            break
        source = driver(net)
        if source is None:
            break
        name = master_name(source.getInst())
        if name.startswith("sg13g2_inv_"):
            inversions += 1
        elif not name.startswith("sg13g2_buf_"):
            break
        net = source.getInst().findITerm("A").getNet()
    return "fall" if inversions % 2 else "rise"


# One chain from a net to its output port, as
# ({kind, name, cell, edge, inverted} elements, port, inverted at the port).
# A lockup latch goes by the edge that opens it.
def trace(start_net, start_name, expand):
    elements = []
    seen = set()
    net = start_net
    inverted = False
    while True:
        found = successors(net, inverted)
        if len(found) != 1:
            where = elements[-1]["name"] if elements else start_name
            fail(f"chain from {start_name} has {len(found)} successors after {where}")
        kind, item, inverted = found[0]
        if kind == "port":
            return elements, item, inverted
        name = item.getName().replace("\\", "")
        if name in seen:
            fail(f"chain from {start_name} loops at {name}")
        seen.add(name)
        if kind == "flop":
            elements.append({"kind": kind, "name": name, "cell": master_name(item),
                             "edge": clock_edge(item, "CLK"), "inverted": inverted})
            net = item.findITerm("Q").getNet()
        elif kind == "latch":
            edge = "fall" if clock_edge(item, "GATE_N") == "rise" else "rise"
            elements.append({"kind": kind, "name": name, "cell": master_name(item), "edge": edge,
                             "inverted": inverted})
            net = item.findITerm("Q").getNet()
        else:
            inner, block_inverted, block_edge = expand(item)
            segment_starts[name] = flop_count(elements) + 1
            for element in inner:
                edge = element["edge"]
                if block_edge == "fall":
                    edge = "rise" if edge == "fall" else "fall"
                elements.append({"kind": element["kind"], "name": f"{name}/{element['name']}",
                                 "cell": element["cell"], "edge": edge,
                                 "inverted": inverted != element["inverted"]})
            inverted = inverted != block_inverted
            net = item.findITerm("scan_out").getNet()


def flop_count(elements):
    return sum(1 for element in elements if element["kind"] == "flop")


# Shift cycles with SCAN_IN changed after a rising edge and SCAN_OUT sampled
# before the next one, where a falling-edge flop takes half a cycle. A lockup
# latch passes its input on in the half period that opens it, so it takes no
# half period of its own.
def shift_cycles(elements):
    half = 0
    for element in elements:
        wanted = 0 if element["edge"] == "rise" else 1
        if element["kind"] != "latch":
            half += 1
        if half % 2 != wanted:
            half += 1
    return half // 2


# ============================================================================
# Channel chain
# ============================================================================

channel = load(channel_path)
scan_in = channel.findBTerm("scan_in")
if scan_in is None or scan_in.getNet() is None:
    fail(f"{channel_path} has no scan_in port")
channel_elements, channel_end, channel_inverted = trace(scan_in.getNet(), "scan_in", lambda inst: fail(
    f"{channel_path} holds a block {inst.getName()} on its chain"))
if channel_end != "scan_out":
    fail(f"the channel chain ends at {channel_end}")
channel_flops = sum(1 for inst in channel.getInsts() if "df" in master_name(inst) and not inst.getName().startswith("spare_"))

# ============================================================================
# Chip chains
# ============================================================================

chip = load(chip_path)
segments = {}


segment_starts = {}


def expand(inst):
    name = inst.getName().replace("\\", "")
    if master_name(inst) != channel.getName():
        fail(f"block {name} ({master_name(inst)}) on a chain is not {channel.getName()}")
    segments.setdefault(name, 0)
    segments[name] += 1
    return channel_elements, channel_inverted, clock_edge(inst, "clk")


chains = []
for index in range(CHAINS):
    port = chip.findBTerm(f"SCAN_IN[{index}]")
    if port is None or port.getNet() is None:
        fail(f"{chip_path} has no port SCAN_IN[{index}]")
    pad = None
    for iterm in port.getNet().getITerms():
        if iterm.getMTerm().getName() == "pad":
            pad = iterm.getInst()
    if pad is None:
        fail(f"SCAN_IN[{index}] reaches no input pad")
    chain_start = len(segments), dict(segments)
    elements, end, inverted = trace(pad.findITerm("p2c").getNet(), f"SCAN_IN[{index}]", expand)
    if end != f"SCAN_OUT[{index}]":
        fail(f"SCAN_IN[{index}] ends at {end}")
    blocks = [name for name in segments if segments[name] != chain_start[1].get(name, 0)]
    chains.append({"index": index, "elements": elements, "inverted": inverted, "blocks": blocks})

repeated = [name for name, count in segments.items() if count > 1]
if repeated:
    fail(f"channel blocks on more than one chain: {' '.join(repeated)}")
chip_flops = sum(1 for inst in chip.getInsts() if "df" in master_name(inst) and not inst.getName().startswith("spare_"))
chained_chip = sum(1 for chain in chains for element in chain["elements"]
                   if element["kind"] == "flop" and "/" not in element["name"])

# ============================================================================
# Table
# ============================================================================

def placed(blocks):
    return " ".join(f"{name}@{segment_starts[name]}" for name in blocks)


os.makedirs(os.path.dirname(os.path.abspath(output)), exist_ok=True)
with open(output, "w") as table:
    table.write("# scan_chains.txt : scan chain order, generated by scripts/scan_list.py\n")
    table.write(f"# chip database    {chip_path}\n")
    table.write(f"# channel database {channel_path}\n")
    table.write(f"# chip flops {chip_flops}, {chained_chip} on the chains; channel chain "
                f"{flop_count(channel_elements)} of {channel_flops} flops\n")
    table.write("# position 1 is the flop next to SCAN_IN; polarity - marks a flop that holds the\n")
    table.write("# inverse of the bit shifted in at SCAN_IN\n")
    table.write(f"# {'chain':5} {'scan_in':11} {'scan_out':12} {'flops':>6} {'falling':>7} "
                f"{'cycles':>6} {'out':>3}  channel blocks at their first position\n")
    for chain in chains:
        elements = chain["elements"]
        falling = sum(1 for element in elements if element["kind"] == "flop" and element["edge"] == "fall")
        table.write(f"chain {chain['index']:<5} SCAN_IN[{chain['index']}]  SCAN_OUT[{chain['index']}]  "
                    f"{flop_count(elements):6d} {falling:7d} {shift_cycles(elements):6d} "
                    f"{'-' if chain['inverted'] else '+':>3}  {placed(chain['blocks']) or 'none'}\n")
    table.write(f"# {'chain':5} {'position':>8} {'edge':4} {'polarity':8} {'cell':18} instance\n")
    lockups = []
    for chain in chains:
        position = 0
        for element in chain["elements"]:
            if element["kind"] == "latch":
                lockups.append((chain["index"], position, element))
                continue
            position += 1
            table.write(f"element {chain['index']:<3} {position:8d} {element['edge']:4} "
                        f"{'-' if element['inverted'] else '+':8} {element['cell']:18} {element['name']}\n")
    table.write("# a lockup latch stands between the flops at positions after and after + 1, and\n")
    table.write("# is open while CLK is low (open low) or high (open high)\n")
    table.write(f"# {'chain':5} {'after':>8} {'open':4} {'polarity':8} {'cell':18} instance\n")
    for index, position, element in lockups:
        table.write(f"lockup  {index:<3} {position:8d} {'low' if element['edge'] == 'fall' else 'high':4} "
                    f"{'-' if element['inverted'] else '+':8} {element['cell']:18} {element['name']}\n")
print(f"Wrote {output}")

for chain in chains:
    flops = [element for element in chain["elements"] if element["kind"] == "flop"]
    latches = [element["name"] for element in chain["elements"] if element["kind"] == "latch"]
    print(f"chain {chain['index']}: {len(flops)} flops, {shift_cycles(chain['elements'])} shift cycles, "
          f"first {flops[0]['name'] if flops else 'none'}, last {flops[-1]['name'] if flops else 'none'}, "
          f"channel blocks {placed(chain['blocks']) or 'none'}, lockup latches {' '.join(latches) or 'none'}")
