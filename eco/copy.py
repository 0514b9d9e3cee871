#!/usr/bin/env python3
"""Copy the released sources under build/ and apply an ECO's patches to the copy."""
import argparse
import json
import pathlib
import shutil
import subprocess
import sys

root = pathlib.Path(__file__).resolve().parent.parent
parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True, help="folder of the copy, relative to the project root")
parser.add_argument("patches", nargs="*", help="patches for patch -p1, applied in the order given")
args = parser.parse_args()

out = root / args.out
if out.exists():
    shutil.rmtree(out)
out.mkdir(parents=True)
for name in ("rtl", "tb", "tests", "model"):
    shutil.copytree(root / name, out / name, ignore=shutil.ignore_patterns("__pycache__", "*.pyc"))
shutil.copy2(root / "design.json", out / "design.json")

for patch in args.patches:
    result = subprocess.run(["patch", "-p1", "--forward", "--batch", "--no-backup-if-mismatch", "-d", str(out), "-i", str(root / patch)],
                            capture_output=True, text=True)
    print(result.stdout, end="")
    if result.returncode != 0:
        print(result.stderr, end="", file=sys.stderr)
        sys.exit(f"{patch} does not apply to the released sources")
    rejects = list(out.rglob("*.rej"))
    if rejects:
        sys.exit(f"{patch} left rejects: " + " ".join(str(path) for path in rejects))

# the copy's design.json names its own files, since sign-off reads it from the project root
prefix = args.out.rstrip("/") + "/"
design = json.loads((out / "design.json").read_text())


def moved(name):
    return name if name.startswith(prefix) else prefix + name


design["files"] = [moved(name) for name in design["files"]]
design["inc"] = [moved(name) for name in design["inc"]]
design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]
design["bench"]["inc"] = [moved(name) for name in design["bench"]["inc"]]
design["bench"]["data"] = [moved(name) for name in design["bench"]["data"]]
design["model"] = moved(design["model"])
(out / "design.json").write_text(json.dumps(design, indent=2) + "\n")
(out / "rtl_files.txt").write_text("\n".join(design["files"]) + "\n")
missing = [name for name in design["files"] + design["bench"]["files"] if not (root / name).is_file()]
if missing:
    sys.exit("the copy's design.json names missing files: " + " ".join(missing))
print(f"{args.out}: released sources with {len(args.patches)} patches")
