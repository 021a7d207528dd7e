#!/usr/bin/env python3
# ============================================================================
# design_json.py : design files of the patched copy for sign-off
# ============================================================================
"""Write designs/chip_eco.json and designs/channel_eco.json into a patched
copy made by eco/apply.sh. Sign-off reads them from the project's root, so
the RTL paths move into the copy. The bench stays the release's own, since
the E3 run deposits into the design, which sign-off's bench must not do
(eco/e3_test.sh runs it)."""

import json
import os
import sys
from pathlib import Path

SOURCE_FOLDERS = ("rtl/",)


def moved(value, prefix):
    if isinstance(value, str):
        return prefix + value if value.startswith(SOURCE_FOLDERS) else value
    if isinstance(value, list):
        return [moved(item, prefix) for item in value]
    if isinstance(value, dict):
        return {key: moved(item, prefix) for key, item in value.items()}
    return value


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: design_json.py ROOT COPY")
    # build/ may be a link, so the copy's path is kept as named
    root = Path(os.path.abspath(sys.argv[1]))
    copy = Path(os.path.abspath(sys.argv[2]))
    if not (copy / ".eco-source").is_file():
        sys.exit(f"design_json.py: {copy} is not a copy made by eco/apply.sh")
    relative = os.path.relpath(copy, root)
    if relative.startswith(".."):
        sys.exit(f"design_json.py: {copy} is not inside {root}")
    prefix = Path(relative).as_posix() + "/"

    for level in ("chip", "channel"):
        design = json.loads((copy / "designs" / f"{level}.json").read_text())
        design = moved(design, prefix)
        missing = [name for name in design["files"] + design["bench"]["files"]
                   if not (root / name).is_file()]
        if missing:
            sys.exit(f"design_json.py: {level}: missing {', '.join(missing)}")
        target = copy / "designs" / f"{level}_eco.json"
        target.write_text(json.dumps(design, indent=2) + "\n")
        print(f"design_json.py: {target.relative_to(root)}")


if __name__ == "__main__":
    main()
