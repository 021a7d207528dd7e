# ============================================================================
# base_xor.py : base layers of two GDS streams compared by XOR
# ============================================================================

import os
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# ----------------------------------------------------------------------------
# Layers below Metal1
# ----------------------------------------------------------------------------
# By GDS layer number, as the kit's layer table (sg13g2.lyp) names them.
# Every datatype of these numbers counts (drawing, pin, filler, nofill, block
# and the rest), so the front-end fill is compared with its layer. Besides
# the front-end layers of the kit's stack, the list holds the markers that
# define devices on them (TRANS, RES, Recog and the like).
BELOW_METAL1 = {
    # wells and buried layers
    "Substrate":   40,
    "NWell":       31,
    "PWell":       46,
    "isoNWell":    257,
    "nBuLay":      32,
    "nBuLayCut":   131,
    "RedBuLay":    92,
    # active area, gate oxide, poly and silicide block
    "Activ":       1,
    "ThickGateOx": 44,
    "GatPoly":     5,
    "PolyRes":     128,
    "SalBlock":    28,
    "EXTBlock":    111,
    # implants
    "nSD":         7,
    "pSD":         14,
    "NLDB":        15,
    "PLDB":        45,
    "NLDD":        112,
    "PLDD":        113,
    "NExt":        114,
    "PExt":        115,
    "NExtHV":      116,
    "PExtHV":      117,
    "INLDPWL":     127,
    # bipolar module
    "BiWind":      3,
    "BasPoly":     13,
    "EmWind":      33,
    "DeepCo":      35,
    "EmPoly":      55,
    "Varicap":     70,
    "EmWind3":     90,
    "EmWiHV3":     91,
    "ColOpen":     101,
    "ColWind":     139,
    "EmWiHV":      156,
    # contact
    "Cont":        6,
    # device markers
    "TRANS":       26,
    "RES":         24,
    "HeatTrans":   51,
    "HeatRes":     52,
    "Recog":       99,
    "DigiBnd":     16,
    "DigiSub":     60,
    "SRAM":        25,
}

LAYER_TABLE = "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"


# Kit's names by (layer, datatype)
def kit_layers(path):
    names = {}
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        name = entry.findtext("name") or ""
        source = (entry.findtext("source") or "").split("@")[0]
        if "/" in source:
            layer, datatype = source.split("/")
            names[(int(layer), int(datatype))] = name
    return names


def top_cell(layout, path, name):
    if name:
        if not layout.has_cell(name):
            sys.exit(f"ERROR: {path} has no cell {name}")
        return layout.cell(name)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"ERROR: {path} has {len(tops)} top cells, name one with a third argument")
    return tops[0]


# Flat shapes of each (layer, datatype) under the top cell
def flat_layers(layout, top):
    regions = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        region = db.Region(top.begin_shapes_rec(index))
        if not region.is_empty():
            regions[(info.layer, info.datatype)] = region
    return regions


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit("usage: base_xor.py FIRST.gds SECOND.gds [TOP]")
    first_path, second_path = sys.argv[1:3]
    name = sys.argv[3] if len(sys.argv) == 4 else None

    # Kit table against the list
    if "PDK_ROOT" not in os.environ:
        sys.exit("ERROR: PDK_ROOT is not set, so the kit's layer table cannot be read")
    names = kit_layers(os.path.join(os.environ["PDK_ROOT"], LAYER_TABLE))
    kit_numbers = {}
    for (layer, datatype), full_name in names.items():
        kit_numbers.setdefault(full_name.split(".")[0], set()).add(layer)
    for base_name, number in BELOW_METAL1.items():
        if kit_numbers.get(base_name) != {number}:
            sys.exit(f"ERROR: the kit's layer table gives {base_name} as {kit_numbers.get(base_name)}, "
                     f"not {number}")
    base_numbers = set(BELOW_METAL1.values())
    known_numbers = {layer for layer, _ in names}

    # Streams
    layouts = []
    for path in (first_path, second_path):
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)
    first, second = layouts
    if first.dbu != second.dbu:
        sys.exit(f"ERROR: database units differ, {first.dbu} and {second.dbu} um")
    first_top = top_cell(first, first_path, name)
    second_top = top_cell(second, second_path, first_top.name)
    first_layers = flat_layers(first, first_top)
    second_layers = flat_layers(second, second_top)
    print(f"Top cell {first_top.name}, flattened")
    print(f"  first   {first_path}")
    print(f"  second  {second_path}")

    # Layers that the kit does not know cannot be judged
    failures = []
    for key in sorted(set(first_layers) | set(second_layers)):
        if key[0] not in known_numbers:
            failures.append(f"{key[0]}/{key[1]} is not in the kit's layer table")

    # XOR of each base layer
    dbu = first.dbu
    print()
    print(f"{'layer':24s} {'gds':>7s} {'first':>9s} {'second':>9s} {'xor um2':>12s}  result")
    for key in sorted(k for k in set(first_layers) | set(second_layers) if k[0] in base_numbers):
        label = names.get(key, f"{[n for n, v in BELOW_METAL1.items() if v == key[0]][0]}.{key[1]}")
        counts = [layers[key].count() if key in layers else 0 for layers in (first_layers, second_layers)]
        if key not in first_layers or key not in second_layers:
            where = "first" if key in first_layers else "second"
            result = f"in the {where} stream only"
            area = (first_layers.get(key) or second_layers.get(key)).area() * dbu * dbu
        else:
            difference = first_layers[key] ^ second_layers[key]
            area = difference.area() * dbu * dbu
            if difference.is_empty():
                result = "equal"
            else:
                box = difference.bbox()
                polygons = difference.count()
                result = (f"differs, {polygons} polygon{'s' if polygons != 1 else ''} within "
                          f"({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) to "
                          f"({box.right * dbu:.3f}, {box.top * dbu:.3f}) um")
        print(f"{label:24s} {key[0]:>3d}/{key[1]:<3d} {counts[0]:9d} {counts[1]:9d} {area:12.4f}  {result}")
        if result != "equal":
            failures.append(f"{label} ({key[0]}/{key[1]}) {result}")

    compared = len([k for k in set(first_layers) | set(second_layers) if k[0] in base_numbers])
    if compared == 0:
        failures.append("no layer below Metal1 in either stream")

    print()
    if failures:
        for failure in failures:
            print(f"ERROR: {failure}")
        print(f"FAIL: {len(failures)} of the layers below Metal1 differ or cannot be judged")
        sys.exit(1)
    print(f"PASS: all {compared} layers below Metal1 are equal")


if __name__ == "__main__":
    main()
