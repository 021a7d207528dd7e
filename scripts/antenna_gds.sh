#!/usr/bin/env bash
# ============================================================================
# antenna_gds.sh : antenna ratios of a GDS, with the gates and metal of its
#                  macros and hardened blocks
# ============================================================================
# Usage: scripts/antenna_gds.sh GDS TOP OUT_DIR
#
# check_antennas, which sign-off's antenna check runs, sees of a macro only
# what its LEF states, and the kit's antenna deck counts any source or drain
# on a net as a diode for all its metal, even one that only a higher metal
# joins. This check runs a copy of the kit's deck, written at run time into
# OUT_DIR, in which a diode or a driver counts only from the metal layer at
# which it joins the gate's net: a layer's ratio is counted while no
# diffusion is joined yet, and no layer has the with-diode limit. Every
# marker of every rule of the deck fails the check.
set -uo pipefail

gds=${1:?GDS}
top=${2:?top cell}
out=${3:?output folder}
threads=${ANTENNA_THREADS:-8}

deck_dir=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
fail() { echo "FAIL antenna-gds: $*"; exit 1; }

[ -f "$deck_dir/antenna.drc" ] || fail "no kit deck $deck_dir/antenna.drc"
[ -f "$gds" ] || fail "no layout $gds"
command -v klayout >/dev/null || fail "klayout is not on PATH"
mkdir -p "$out"
# The deck writes its report relative to the layout's folder: absolute paths
out=$(cd "$out" && pwd)
gds=$(realpath "$gds")
rm -f "$out/antenna.lyrdb" "$out/antenna.log"

# The deck's three edits, each checked for its effect
deck=$out/antenna_strict.drc
sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
    -e 's/{ var =>/{ "d" => diode, var =>/' \
    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|  script_dir = '$deck_dir'|" \
    "$deck_dir/antenna.drc" > "$deck"
grep -q "put('has_diode', 0)" "$deck" || fail "the diode flag of the kit's deck was not replaced"
grep -q '{ "d" => diode, var =>' "$deck" || fail "the layer ratios of the kit's deck were not given the diode"
grep -q 'area(d) > 0.16 ? 0 : area(#{var})' "$deck" || fail "the layer ratios of the kit's deck were not made diode-aware"
grep -q "script_dir = '$deck_dir'" "$deck" || fail "the rule folder of the kit's deck was not set"

echo "antenna-gds: $gds, top cell $top, $threads threads"
start=$(date +%s)
if ! klayout -b -r "$deck" -rd input="$gds" -rd topcell="$top" -rd report="$out/antenna.lyrdb" \
       -rd threads="$threads" > "$out/antenna.log" 2>&1; then
    tail -n 20 "$out/antenna.log"
    fail "klayout stopped (log $out/antenna.log)"
fi
echo "antenna-gds: deck ran in $(( $(date +%s) - start )) s"
# klayout exits 0 when the deck fails to write its report
if grep -q "^ERROR" "$out/antenna.log"; then
    grep "^ERROR" "$out/antenna.log" | head -n 5
    fail "the deck reported an error (log $out/antenna.log)"
fi

python3 - "$out/antenna.lyrdb" "$out/antenna_markers.txt" <<'PY'
import re
import sys
import xml.etree.ElementTree as ET

path, listing = sys.argv[1:3]
try:
    root = ET.parse(path).getroot()
except (OSError, ET.ParseError) as error:
    print(f"FAIL antenna-gds: cannot read {path}: {error}")
    sys.exit(1)
categories = [c.findtext("name") for c in root.iter("category")]
if not any(name and name.startswith("Ant.b_") for name in categories):
    print(f"FAIL antenna-gds: {path} lists no Ant.b rule, so the deck did not run to its end")
    sys.exit(1)
counts = {}
lines = []
for item in root.iter("item"):
    category = (item.findtext("category") or "").strip("'")
    counts[category] = counts.get(category, 0) + 1
    value = item.findtext("values/value") or ""
    numbers = [float(n) for n in re.findall(r"-?\d+\.?\d*", value)]
    xs, ys = numbers[0::2], numbers[1::2]
    where = f"{min(xs):.3f} {min(ys):.3f} {max(xs):.3f} {max(ys):.3f}" if xs and ys else value
    lines.append(f"{category:16s} {where}")
with open(listing, "w") as handle:
    handle.write("# Antenna markers of scripts/antenna_gds.sh: rule, gate box in um\n")
    handle.write("\n".join(lines) + ("\n" if lines else ""))
total = sum(counts.values())
for name in sorted(counts):
    print(f"  {name:16s} {counts[name]:6d} markers")
print(f"antenna-gds: {len(categories)} rules read, {total} markers (list in {listing})")
if total:
    print("FAIL antenna-gds")
    sys.exit(1)
print("PASS antenna-gds")
PY
