#!/usr/bin/env python3
# ============================================================================
# pending_capacitance.py : capacitance misses beyond the TDO pad pin
# ============================================================================

import json
import re
import sys

PIN = "u_pad_tdo.u_pad/pad"

# The pending row for the TDO pad covers whole capacitance items, one for each
# mode and corner, so every failing item must hold that pin alone.
if len(sys.argv) != 2:
    print("usage: pending_capacitance.py REPORT_JSON")
    sys.exit(2)
try:
    with open(sys.argv[1]) as handle:
        report = json.load(handle)
    items = report["checks"]["electrical"]["items"]
except (OSError, ValueError, KeyError, TypeError) as error:
    print(f"FAIL  pending_capacitance  cannot read the electrical items of {sys.argv[1]}: {error}")
    sys.exit(1)

capacitance = [item for item in items if item.get("name", "").startswith("capacitance/")]
if not capacitance:
    print(f"FAIL  pending_capacitance  no capacitance item in {sys.argv[1]}")
    sys.exit(1)

failures = 0
for item in capacitance:
    name = item["name"]
    status = item.get("status")
    text = item.get("text", "")
    match = re.match(r"(\d+) pins? over; worst ?(.*)$", text)
    if status not in ("pass", "fail") or not match:
        print(f"FAIL  pending_capacitance  {name}: status {status!r}, text not read: {text!r}")
        failures += 1
        continue
    count = int(match.group(1))
    worst = [part.split()[0] for part in match.group(2).split(", ") if part.strip()]
    if status == "pass":
        if count != 0:
            print(f"FAIL  pending_capacitance  {name}: passed with {count} pins over")
            failures += 1
        continue
    if count == 1 and worst == [PIN]:
        print(f"PASS  pending_capacitance  {name}: {PIN} alone")
    else:
        print(f"FAIL  pending_capacitance  {name}: {count} pins over, worst {', '.join(worst) or 'none named'}")
        failures += 1

print(f"pending_capacitance: {len(capacitance)} items read, {failures} failed")
sys.exit(1 if failures else 0)
