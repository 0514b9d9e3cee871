#!/usr/bin/env python3
"""Content stamps for the flow's stages.

ORFS decides by file dates whether a stage is up to date, and a fresh checkout gives every input a
new date. This script decides by content instead. Each stage's stamp is a SHA-256 over its own
inputs, the make settings given for it, and the stamp of the stage before, so a change anywhere
upstream changes every stamp below it. In stage order:

* stamp equal to the one stored beside the results: the stage's result files get the present
  time, so that ORFS sees them newer than every input;
* otherwise: the stage's result files and those of every later stage are removed, so that ORFS
  runs them again, and the new stamps are stored.

Usage: flow_stamp.py RESULTS_DIR [--adopt] [--setting TEXT] --stage NAME PREFIX FILE... [--stage ...]
Each --stage lists the result file prefix (such as 2_) and the input files of that stage. A
--setting counts into every stamp. --adopt stores the present stamps and removes nothing, for
results that are known to come from the present inputs.
"""

import hashlib
import os
import sys
import time


def parse(argv):
    if len(argv) < 2:
        raise SystemExit(__doc__)
    results = argv[0]
    settings = []
    stages = []
    adopt = False
    index = 1
    while index < len(argv):
        word = argv[index]
        if word == "--adopt":
            adopt = True
            index += 1
        elif word == "--setting":
            settings.append(argv[index + 1])
            index += 2
        elif word == "--stage":
            name, prefix = argv[index + 1], argv[index + 2]
            index += 3
            files = []
            while index < len(argv) and not argv[index].startswith("--"):
                files.append(argv[index])
                index += 1
            stages.append((name, prefix, files))
        else:
            raise SystemExit(f"flow_stamp: unknown argument {word}")
    if not stages:
        raise SystemExit("flow_stamp: no stage given")
    return results, settings, stages, adopt


def digest(previous, settings, files):
    sha = hashlib.sha256(previous.encode())
    for setting in settings:
        sha.update(b"setting\0" + setting.encode() + b"\0")
    for path in sorted(files):
        # a missing input is an error, never an empty file
        try:
            with open(path, "rb") as handle:
                content = handle.read()
        except OSError as error:
            raise SystemExit(f"flow_stamp: cannot read input {path}: {error.strerror}")
        sha.update(path.encode() + b"\0" + str(len(content)).encode() + b"\0" + content)
    return sha.hexdigest()


def result_files(results, prefix):
    return sorted(os.path.join(results, name) for name in os.listdir(results)
                  if name.startswith(prefix) and not name.endswith(".stamp"))


def main(argv):
    results, settings, stages, adopt = parse(argv)
    os.makedirs(results, exist_ok=True)
    previous = ""
    stale = False
    for name, prefix, files in stages:
        stamp = digest(previous, settings, files)
        stamp_path = os.path.join(results, f"{name}.stamp")
        stored = open(stamp_path).read().strip() if os.path.exists(stamp_path) else None
        outputs = result_files(results, prefix)
        if adopt:
            with open(stamp_path, "w") as handle:
                handle.write(stamp + "\n")
            print(f"flow_stamp: {name} adopted with {len(outputs)} result files")
        elif not stale and stored == stamp:
            now = time.time()
            for path in outputs:
                os.utime(path, (now, now))
            print(f"flow_stamp: {name} unchanged, {len(outputs)} result files kept")
        else:
            stale = True
            for path in outputs:
                os.remove(path)
            with open(stamp_path, "w") as handle:
                handle.write(stamp + "\n")
            print(f"flow_stamp: {name} inputs changed, {len(outputs)} result files removed")
        previous = stamp
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
