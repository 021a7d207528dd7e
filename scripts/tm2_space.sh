#!/usr/bin/env bash
# ============================================================================
# tm2_space.sh : TM2.bR on one GDS, failing on any marker
# ============================================================================
# usage: scripts/tm2_space.sh GDS TOPCELL OUTDIR
set -uo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
gds=$(realpath -m "${1:?GDS}")
top=${2:?top cell}
out=$(realpath -m "${3:?output folder}")

fail() {
    echo "FAIL  tm2_space  $*"
    exit 1
}

command -v klayout >/dev/null || fail "klayout not found"
[ -r "$gds" ] || fail "cannot read $gds"
rm -rf "$out"
mkdir -p "$out"

if ! timeout 1800 klayout -b -rd input="$gds" -rd top="$top" -rd report="$out/tm2_space.lyrdb" \
        -r "$root/scripts/tm2_space.drc" >"$out/tm2_space.log" 2>&1; then
    tail -n 5 "$out/tm2_space.log"
    fail "the deck did not finish (see $out/tm2_space.log)"
fi
[ -s "$out/tm2_space.lyrdb" ] || fail "no report written"
count=$(sed -n 's/^TM2.bR markers: \([0-9][0-9]*\)$/\1/p' "$out/tm2_space.log")
[ -n "$count" ] || fail "no marker count in $out/tm2_space.log"
items=$(grep -c "<item>" "$out/tm2_space.lyrdb")
[ "$items" -eq "$count" ] || fail "report holds $items items, the log says $count"

if [ "$count" -ne 0 ]; then
    grep -o "polygon: ([^)]*)" "$out/tm2_space.lyrdb" | head -n 10 | sed 's/^/      /'
    fail "$top: $count TM2.bR markers"
fi
echo "PASS  tm2_space  $top: 0 TM2.bR markers"
