#!/usr/bin/env bash
# ============================================================================
# channel_synth.sh : synthesis of the patched channel RTL
# ============================================================================

set -euo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
src=$(realpath -m "${1:-$root/build/eco/src}")
out=$(realpath -m "${2:-$root/build/channel-eco}")
reference=${3:-}

fail() {
  echo "channel_synth.sh: $*" >&2
  exit 1
}

[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
case "$out/" in
  "$root/build/channel/"*) fail "$out would overwrite the release database in build/channel" ;;
esac

# Patched copy, made by eco/apply.sh (make eco-source)
[ -f "$src/.eco-source" ] || fail "$src is not a patched copy: run make eco-source"

# Synthesis
# The channel's own make settings, with the build folder and the RTL files
# moved to the patched copy. Everything else comes from the Makefile and
# flow/channel.mk as they are.
mapfile -t files < <(python3 -c '
import json, sys
for name in json.load(open(sys.argv[1] + "/designs/channel.json"))["files"]:
    print(sys.argv[1] + "/" + name)' "$src")
[ "${#files[@]}" -gt 0 ] || fail "no RTL file in $src/designs/channel.json"
for file in "${files[@]}"; do
  [ -f "$file" ] || fail "missing RTL file $file"
done

mkdir -p "$out"
make -C "$root" --no-print-directory LEVEL=channel BUILD_DIR="$out" RTL_FILES="${files[*]}" synth

[ -s "$out/1_synth.v" ] || fail "no netlist in $out/1_synth.v"
echo "channel_synth.sh: $out/1_synth.v from $src"

# ----------------------------------------------------------------------------
# Comparison with an unpatched netlist
# ----------------------------------------------------------------------------
# Run only when a reference netlist is given, e.g. build/channel/1_synth.v of
# release 1.2. ABC restructures logic well outside the change, so cell counts
# alone say little. The netlists are compared flop by flop instead, with the
# flops as cut points, and must differ in the next state of profile_ramp only.
[ -n "$reference" ] || exit 0
export LC_ALL=C
reference=$(realpath -m "$reference")
[ -s "$reference" ] || fail "missing reference netlist $reference"
compare=$out/compare
rm -rf "$compare"
mkdir -p "$compare"
liberty=$(make -s -C "$root" --no-print-directory LEVEL=channel \
            --eval='print-liberty: ; @echo $(STDCELL_LIB_SLOW)' print-liberty)
[ -f "$liberty" ] || fail "missing Liberty file '$liberty'"
ramp_bits=22

# Reference with the gate-level ECO
# D = D_old AND NOT pass_load on every profile_ramp flop, as the spare cells
# will implement it on the routed channel
python3 - "$reference" "$out/1_synth.v" "$compare/reference_eco.v" "$ramp_bits" <<'EOF' \
  || fail "no ECO'd reference netlist made from $reference"
import re, sys

reference, patched, edited, bits = sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4])
flop = re.compile(r'(sg13g2_dfrbpq_1\s+(\\\S+|\w+)\s*\((?:[^;]*?))\.D\(([^)]*)\)', re.S)

def flops(text):
    return {m.group(2) for m in flop.finditer(text)}

text = open(reference).read()
others = open(patched).read()
if flops(text) != flops(others):
    sys.exit("channel_synth.sh: the two netlists have different flops: %s"
             % sorted(flops(text) ^ flops(others))[:10])
if not re.search(r'^\s*wire pass_load;', text, re.M):
    sys.exit("channel_synth.sh: no pass_load net in " + reference)

names = []
def clear(match):
    name = match.group(2)
    if not re.fullmatch(r'\\profile_ramp\[\d+\]_reg', name):
        return match.group(0)
    bit = name[len('\\profile_ramp['):-len(']_reg')]
    names.append(bit)
    return '%s.D(\\eco_profile_ramp_d[%s] )' % (match.group(1), bit)

text = flop.sub(clear, text)
if sorted(names, key=int) != [str(bit) for bit in range(bits)]:
    sys.exit("channel_synth.sh: profile_ramp flops in the reference are %s, not bits 0 to %d"
             % (sorted(names, key=int), bits - 1))
old_d = {}
for match in flop.finditer(open(reference).read()):
    old_d[match.group(2)] = match.group(3)
lines = []
for bit in range(bits):
    lines.append('  wire \\eco_profile_ramp_d[%d] ;' % bit)
    lines.append('  assign \\eco_profile_ramp_d[%d]  = %s & ~pass_load;'
                 % (bit, old_d['\\profile_ramp[%d]_reg' % bit]))
body, end = text.rsplit('endmodule', 1)
text = body + '\n'.join(lines) + '\nendmodule' + end
open(edited, 'w').write(text)
EOF

# Clock gate as plain logic
# The kit's gate has no Liberty function. Its output drives clock pins only,
# so no next-state cone passes through it.
cat > "$compare/clock_gate.v" <<'EOF'
module sg13g2_slgcp_1 (output GCLK, input CLK, input GATE, input SCE);
  assign GCLK = CLK & (GATE | SCE);
endmodule
EOF

equivalence() {
  local gold=$1 name=$2
  cat > "$compare/$name.ys" <<EOF
read_liberty -ignore_miss_func $liberty
read_verilog $compare/clock_gate.v
read_verilog $gold
rename obb_channel gold
read_verilog $out/1_synth.v
rename obb_channel gate
hierarchy -check
flatten
rename -hide w:_*
async2sync
opt_clean
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple
tee -o $compare/$name.txt equiv_status
EOF
  yosys -q -l "$compare/$name.log" "$compare/$name.ys" > /dev/null \
    || fail "yosys failed on $compare/$name.ys, see $compare/$name.log"
  grep -q '^Found a total of\|^ *Equivalence successfully proven' "$compare/$name.txt" \
    || fail "no equivalence verdict in $compare/$name.txt"
}

# Plain reference
# Every unproven signal must be the D pin of a profile_ramp flop, all 22 of them
equivalence "$reference" plain
sed -n 's/.*Unproven \$equiv [^ ]* \\\([^ ]*\)_gold .*/\1/p' "$compare/plain.txt" | sort > "$compare/plain_unproven.txt"
for bit in $(seq 0 $((ramp_bits - 1))); do
  echo "profile_ramp[$bit]_reg.D"
done | sort > "$compare/plain_expected.txt"
if ! cmp -s "$compare/plain_unproven.txt" "$compare/plain_expected.txt"; then
  diff "$compare/plain_expected.txt" "$compare/plain_unproven.txt" | head -20 >&2 || true
  fail "the patched netlist differs from $reference elsewhere than in profile_ramp, see $compare/plain.txt"
fi
grep '^Found .* \$equiv cells\|^  Of those cells' "$compare/plain.txt"

# Reference with the ECO
# Every signal must be proven, profile_ramp included
equivalence "$compare/reference_eco.v" eco
if ! grep -q '^ *Equivalence successfully proven' "$compare/eco.txt"; then
  grep 'Unproven' "$compare/eco.txt" | head -20 >&2 || true
  fail "the patched netlist is not the reference with D AND NOT pass_load on profile_ramp, see $compare/eco.txt"
fi
grep '^Found .* \$equiv cells\|^ *Equivalence' "$compare/eco.txt"

# pass_load in the next-state cone of every profile_ramp flop
cone() {
  local netlist=$1 name=$2
  {
    echo "read_liberty -lib $liberty"
    echo "read_verilog $netlist"
    echo "hierarchy -top obb_channel"
    for bit in $(seq 0 $((ramp_bits - 1))); do
      echo "select -set d_$bit c:profile_ramp?$bit?_reg %ci1:+[D] %ci*:-sg13g2_dfrbpq_1[D,CLK,RESET_B] w:pass_load %i"
      echo "tee -a $compare/$name.txt select -count @d_$bit"
    done
  } > "$compare/$name.ys"
  yosys -q -l "$compare/$name.log" "$compare/$name.ys" > /dev/null \
    || fail "yosys failed on $compare/$name.ys, see $compare/$name.log"
  grep -c '^1 objects\.$' "$compare/$name.txt" || true
}
patched_cones=$(cone "$out/1_synth.v" cone_patched)
reference_cones=$(cone "$reference" cone_reference)
echo "profile_ramp flops with pass_load in their D cone: $patched_cones patched, $reference_cones reference"
[ "$patched_cones" = "$ramp_bits" ] && [ "$reference_cones" = 0 ] \
  || fail "expected $ramp_bits patched and 0 reference profile_ramp flops with pass_load in their D cone"

# Cell counts
cells() {
  grep -o '^  sg13g2_[a-z0-9_]* ' "$1" | sort | uniq -c | awk '{print $2, $1}'
}
join -a1 -a2 -e 0 -o 0,1.2,2.2 <(cells "$reference") <(cells "$out/1_synth.v") \
  | awk 'BEGIN {printf "%-22s %10s %10s\n", "cell", "reference", "patched"}
         {printf "%-22s %10d %10d\n", $1, $2, $3; a += $2; b += $3}
         END {printf "%-22s %10d %10d\n", "total", a, b}' \
  | tee "$compare/cells.txt"
echo "channel_synth.sh: $out/1_synth.v differs from $reference in the next state of profile_ramp only"
