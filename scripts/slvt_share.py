#!/usr/bin/env python3
import argparse
import collections
import json
import pathlib
import re
import sys

LIMIT_PCT = 35.0
FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
STANDARD_CELL = re.compile(r"^\w+_ASAP7_75t_(SL|L|R)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MODULE = re.compile(r"^\s*module\s+(\\\S+|\w+)", re.M)
INSTANCE = re.compile(r"^\s*(\\\S+|\w+)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|\w+)\s*\(", re.M | re.S)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}


def netlist_masters(path, macros):
    text = path.read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = set(MODULE.findall(text))
    masters = []
    for master, _ in INSTANCE.findall(text):
        if master in KEYWORDS or master in modules:
            continue
        if not STANDARD_CELL.match(master) and master not in macros:
            raise SystemExit(f"slvt_share: {path} instantiates {master}, which is neither an ASAP7 cell nor a macro")
        masters.append(master)
    return masters


def database_masters(path):
    try:
        import odb
    except ImportError:
        raise SystemExit("slvt_share: a database needs the odb module, so run this under openroad -python")
    database = odb.dbDatabase.create()
    if odb.read_db(database, str(path)) is None or database.getChip() is None:
        raise SystemExit(f"slvt_share: cannot read {path}")
    masters = []
    for instance in database.getChip().getBlock().getInsts():
        master = instance.getMaster()
        if master.isBlock():
            continue
        if not STANDARD_CELL.match(master.getName()):
            raise SystemExit(f"slvt_share: {instance.getName()} is a {master.getName()}, which is no ASAP7 cell")
        masters.append(master.getName())
    return masters


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard cells in a netlist or database")
    parser.add_argument("design", type=pathlib.Path, help="Verilog netlist (.v) or OpenROAD database (.odb)")
    parser.add_argument("--design-json", type=pathlib.Path, default=pathlib.Path("design.json"),
                        help="names the macros a netlist may instantiate")
    args = parser.parse_args()

    if not args.design.is_file():
        raise SystemExit(f"slvt_share: {args.design} does not exist")
    if args.design.suffix == ".odb":
        masters = database_masters(args.design)
    else:
        macros = set(json.loads(args.design_json.read_text()).get("macros", []))
        masters = netlist_masters(args.design, macros)

    counts = collections.Counter()
    for master in masters:
        match = STANDARD_CELL.match(master)
        if match and not PHYSICAL_ONLY.match(master):
            counts[FLAVOURS[match.group(1)]] += 1
    total = sum(counts.values())
    if total == 0:
        raise SystemExit(f"slvt_share: {args.design} holds no standard cells")

    share = 100.0 * counts["SLVT"] / total
    print(f"{args.design}: {total} standard cells (macros, fill, tap and decap left out)")
    for flavour in ("SLVT", "LVT", "RVT"):
        print(f"  {flavour:<5} {counts[flavour]:>7} {100.0 * counts[flavour] / total:6.2f}%")
    verdict = "pass" if share <= LIMIT_PCT else "miss"
    print(f"SLVT share {share:.2f}% against {LIMIT_PCT:.0f}%: {verdict}")
    return 0 if verdict == "pass" else 1


if __name__ == "__main__":
    sys.exit(main())
