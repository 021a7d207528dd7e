#!/usr/bin/env bash
# ============================================================================
# stage_checksums_bad.sh : failing case of the stage checksum comparison
# ============================================================================
set -uo pipefail

cd "$(dirname "$0")/../.."
work=${STAGE_CHECKSUMS_BAD_WORK:-build/stage_checksums_bad}
rm -rf "$work"
mkdir -p "$work"/{first,second}/channel

# Two streams that differ only in their write times must compare equal
python3 - "$work" <<'PYTHON'
import struct, sys
def record(kind, payload=b""):
    return struct.pack(">HH", 4 + len(payload), kind) + payload
def stream(year):
    dates = struct.pack(">12H", year, 1, 1, 0, 0, 0, year, 1, 1, 0, 0, 0)
    return (record(0x0002, struct.pack(">H", 600)) + record(0x0102, dates) + record(0x0206, b"LIB\0")
            + record(0x0502, dates) + record(0x0606, b"TOP\0") + record(0x0700) + record(0x0400))
work = sys.argv[1]
open(f"{work}/first/channel/6_final.gds", "wb").write(stream(2025))
open(f"{work}/second/channel/6_final.gds", "wb").write(stream(2026))
PYTHON
printf 'module a; endmodule\n' > "$work/first/channel/1_synth.v"
printf 'module a; endmodule\n' > "$work/second/channel/1_synth.v"
if ! python3 scripts/stage_checksums.py "$work/first" "$work/second"; then
  echo "FAIL  stage_checksums_bad  equal builds were reported as different"
  exit 1
fi

# One netlist changed by a single character must fail
printf 'module b; endmodule\n' > "$work/second/channel/1_synth.v"
if python3 scripts/stage_checksums.py "$work/first" "$work/second"; then
  echo "FAIL  stage_checksums_bad  a changed netlist passed"
  exit 1
fi
echo "PASS  stage_checksums_bad  a changed netlist fails, a changed write time does not"
