#!/usr/bin/env python3
import json
import pathlib
import sys

root = pathlib.Path(__file__).resolve().parent.parent
design = json.loads((root / "design.json").read_text())
missing = [name for name in design["files"] if not (root / name).is_file()]
if missing:
    sys.exit("design.json names missing files: " + " ".join(missing))
print(" ".join(design["files"]))
