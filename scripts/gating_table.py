#!/usr/bin/env python3
import argparse
import pathlib
import sys

MODES = ("uhbr", "hbr", "shift")
CORNERS = ("SS", "FF")
BEGIN = ".. gating table begins"
END = ".. gating table ends"
ROLES = (("u_rate_mux", "rate mux leg"), ("u_lane_gate", "lane gate"), ("u_map_gate", "map gate"))


def read_session(path):
    meta = {}
    rows = {}
    lines = path.read_text().splitlines()
    header = None
    for line in lines:
        if line.startswith("# "):
            key, _, value = line[2:].partition("\t")
            meta[key] = value
        elif header is None:
            header = line.split("\t")
        elif line.strip():
            fields = dict(zip(header, line.split("\t")))
            rows[fields["gate"]] = fields
    for key in ("database", "parasitics", "mode", "corner", "link master"):
        if key not in meta:
            raise SystemExit(f"gating_table: {path} does not name its {key}")
    if header != ["gate", "clocks", "setup_ps", "hold_ps"]:
        raise SystemExit(f"gating_table: {path} has no gate table")
    return meta, rows


def role(gate):
    for part, name in ROLES:
        if part in gate:
            return name
    return "clock gate"


def order(gate):
    kinds = [name for _, name in ROLES]
    return (kinds.index(role(gate)) if role(gate) in kinds else len(kinds), gate)


def cell(value):
    return "not timed" if value == "untimed" else value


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
    database, parasitics = sources.pop()

    gates = sorted(timing[(MODES[0], CORNERS[0])][1], key=order)
    for key, (meta, rows) in timing.items():
        if sorted(rows) != sorted(gates):
            raise SystemExit(f"gating_table: {key[0]} at {key[1]} times other gates than {MODES[0]} at {CORNERS[0]}")
    if not any(role(gate) == "rate mux leg" for gate in gates) or all(role(gate) == "rate mux leg" for gate in gates):
        raise SystemExit(f"gating_table: expected rate mux legs and lane or map gates, found {', '.join(gates) or 'none'}")

    # A gate whose clock does not reach clk_link in a mode may be left untimed there. One that
    # drives the mode's link clock must be timed, or a lost constraint would pass unseen.
    failures = []
    idle = False
    table = []
    for gate in gates:
        for mode in MODES:
            row = [f"``{gate}``", role(gate), mode]
            for corner in CORNERS:
                meta, rows = timing[(mode, corner)]
                fields = rows[gate]
                clocks = fields["clocks"].split(",")
                on_link = "clk_link" in clocks or meta["link master"] in clocks
                for check in ("setup", "hold"):
                    value = fields[f"{check}_ps"]
                    row.append(cell(value))
                    if value == "untimed":
                        if on_link:
                            failures.append(f"{gate} {check} is not timed in {mode} at {corner}")
                        else:
                            idle = True
                    elif float(value) < 0:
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
    generated = [
        BEGIN,
        "",
        f"This table was written by ``scripts/gating_table.py`` from the timing of ``{database}`` with {source}.",
        "",
        *lines,
        "",
    ]
    if idle:
        generated += ["A gate marked not timed has a clock that does not reach clk_link in that mode.", ""]
    generated.append(END)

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
