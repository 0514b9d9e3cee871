#!/usr/bin/env python3
import argparse
import os
import pathlib
import sys

MODES = ("uhbr", "hbr", "shift")
CORNERS = ("SS", "FF")
BEGIN = ".. gating table begins"
END = ".. gating table ends"
COLUMNS = ["gate", "enable", "clocks", "clocked_pins", "stopped_at", "setup_ps", "setup_clock_ps", "hold_ps", "hold_clock_ps"]
FUNCTIONAL = ("uhbr", "hbr")
IDLE = "no register"
KINDS = ("rate mux leg", "lane gate", "map gate")

# gates of the RTL, each of which every database must hold
GATES = {
    "u_clocks.u_rate_mux.u_uhbr_gate.u_cell": "rate mux leg",
    "u_clocks.u_rate_mux.u_hbr_gate.u_cell": "rate mux leg",
    "gen_gate[1].u_lane_gate.u_cell": "lane gate",
    "gen_gate[2].u_lane_gate.u_cell": "lane gate",
    "gen_gate[3].u_lane_gate.u_cell": "lane gate",
    "u_map_gate.u_cell": "map gate",
}


# a path inside the working folder is shown from there
def shown(path):
    relative = os.path.relpath(path)
    return path if relative.startswith("..") else relative


def read_session(path):
    if not path.is_file():
        raise SystemExit(f"gating_table: {path} is missing")
    meta = {}
    rows = {}
    header = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("# "):
            key, _, value = line[2:].partition("\t")
            meta[key] = value
        elif header is None:
            header = line.split("\t")
            if header != COLUMNS:
                raise SystemExit(f"gating_table: {path} line {number} is not the gate table header")
        else:
            fields = line.split("\t")
            if len(fields) != len(COLUMNS) or not fields[0]:
                raise SystemExit(f"gating_table: {path} line {number} cannot be read: {line!r}")
            if fields[0] in rows:
                raise SystemExit(f"gating_table: {path} gives {fields[0]} twice")
            if not fields[3].isdigit():
                raise SystemExit(f"gating_table: {path} line {number} gives no count of clocked pins")
            rows[fields[0]] = dict(zip(COLUMNS, fields))
    if header is None:
        raise SystemExit(f"gating_table: {path} has no gate table")
    for key in ("database", "parasitics", "mode", "corner"):
        if key not in meta:
            raise SystemExit(f"gating_table: {path} does not name its {key}")
    if meta["mode"] not in MODES or meta["corner"] not in CORNERS:
        raise SystemExit(f"gating_table: {path} times an unknown mode or corner ({meta['mode']} at {meta['corner']})")
    return meta, rows


def classify(timing):
    # Copies made at clock tree time keep the enable of their original, which is how they are found.
    gates = set(GATES)
    enables = {}
    for _, rows in timing.values():
        gates.update(rows)
        for gate, row in rows.items():
            if gate in GATES and row["enable"] not in ("unconnected", "undriven"):
                enables.setdefault(row["enable"], GATES[gate])
    kinds = {}
    for gate in gates:
        enable = next((rows[gate]["enable"] for _, rows in timing.values() if gate in rows), None)
        if gate in GATES:
            kinds[gate] = GATES[gate]
        elif enable in enables:
            kinds[gate] = f"{enables[enable]} copy"
        else:
            kinds[gate] = "clock gate"
    return kinds


def number(value):
    try:
        return float(value)
    except ValueError:
        return None


def main():
    parser = argparse.ArgumentParser(description="clock gate enable slacks of every mode and corner, into a document")
    parser.add_argument("sessions", nargs="+", type=pathlib.Path, help="gate slack files of the timing sessions")
    parser.add_argument("--doc", type=pathlib.Path, required=True, help="document whose generated table is replaced")
    args = parser.parse_args()

    # one session for each mode and corner, all on one database
    timing = {}
    sources = set()
    for path in args.sessions:
        meta, rows = read_session(path)
        key = (meta["mode"], meta["corner"])
        if key in timing:
            raise SystemExit(f"gating_table: {meta['mode']} at {meta['corner']} is given twice")
        timing[key] = (meta, rows)
        sources.add((meta["database"], meta["parasitics"]))
    missing = [f"{mode} at {corner}" for mode in MODES for corner in CORNERS if (mode, corner) not in timing]
    if missing:
        raise SystemExit(f"gating_table: no timing for {', '.join(missing)}")
    if len(sources) != 1:
        raise SystemExit(f"gating_table: the sessions read different databases or parasitics: {sorted(sources)}")
    database, parasitics = (shown(path) for path in sources.pop())

    kinds = classify(timing)
    order = {kind: index for index, kind in enumerate(KINDS)}
    gates = sorted(kinds, key=lambda gate: (order.get(kinds[gate].removesuffix(" copy"), len(KINDS)), kinds[gate], gate))

    # A gate whose output reaches no clocked pin in a mode cannot clock anything there, so it may
    # go without a figure. Every gate must clock something in use, which also keeps the trace honest.
    failures = []
    table = []
    stops = set()
    for gate in gates:
        for mode in MODES:
            row = [f"``{gate}``", kinds[gate], mode]
            for corner in CORNERS:
                rows = timing[(mode, corner)][1]
                if gate not in rows:
                    row += ["not found", "not found"]
                    failures.append(f"{gate} is not in the database ({mode} at {corner})")
                    continue
                clocked = int(rows[gate]["clocked_pins"])
                if mode in FUNCTIONAL and not clocked:
                    failures.append(f"{gate} reaches no clocked pin in {mode} at {corner}")
                if not clocked and rows[gate]["stopped_at"] == "-":
                    failures.append(f"{gate} reaches no clocked pin in {mode} at {corner}, yet no constant stops it")
                for check in ("setup", "hold"):
                    value = rows[gate][f"{check}_ps"]
                    slack = number(value)
                    if slack is None and not clocked:
                        row.append(IDLE)
                        stops.update(rows[gate]["stopped_at"].split(","))
                    elif slack is None:
                        row.append(value)
                        failures.append(f"{gate} {check} has no figure in {mode} at {corner} ({value}) and reaches {clocked} clocked pins")
                    else:
                        row.append(value)
                        if slack < 0:
                            failures.append(f"{gate} {check} slack {value} ps in {mode} at {corner}")
            table.append(row)

    header = ["Gate", "Kind", "Mode", "Setup SS (ps)", "Hold SS (ps)", "Setup FF (ps)", "Hold FF (ps)"]
    widths = [max(len(row[column]) for row in [header] + table) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in table:
        lines.append("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)

    source = "estimated parasitics" if parasitics == "estimated" else f"parasitics from ``{parasitics}``"
    if failures:
        verdict = f"The check fails on this database, with {len(failures)} failures."
    else:
        verdict = "The check passes on this database."
    stops.discard("-")
    idle = []
    if stops:
        pins = ", ".join(f"``{pin}``" for pin in sorted(stops))
        idle = [f"A cell marked {IDLE} belongs to a gate whose output reaches no clocked pin in that mode, because the case analysis stops it at {pins}.", ""]
    generated = [
        BEGIN,
        "",
        f"This table was written by ``scripts/gating_table.py`` from the timing of ``{database}`` with {source}.",
        verdict,
        "",
        *lines,
        "",
        *idle,
        END,
    ]

    if not args.doc.is_file():
        raise SystemExit(f"gating_table: {args.doc} is missing")
    text = args.doc.read_text()
    before, begin, rest = text.partition(BEGIN + "\n")
    _, end, after = rest.partition(END + "\n")
    if not begin or not end:
        raise SystemExit(f"gating_table: {args.doc} has no '{BEGIN}' and '{END}' lines")
    args.doc.write_text(before + "\n".join(generated) + "\n" + after)

    print("\n".join(lines))
    for failure in failures:
        print(f"gating_table: {failure}")
    print(f"gating table of {database} written to {args.doc}: {'fail' if failures else 'pass'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
