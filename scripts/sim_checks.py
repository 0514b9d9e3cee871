#!/usr/bin/env python3
import argparse
import concurrent.futures
import json
import os
import pathlib
import re
import shutil
import signal
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
# design.json, rtl/models, tb/ and tests/ of the design under check: the project itself, or an ECO's
# patched copy under build/ (--sources)
SOURCES = ROOT
BUILD = ROOT / "build" / "checks"
THREADS = 4
CHAINS = 8
SCAN_PATTERN_BITS = 128


class CheckFailed(Exception):
    pass


def relative(path):
    path = pathlib.Path(os.path.abspath(path))
    return path.relative_to(ROOT) if path.is_relative_to(ROOT) else path


def require_file(path, what):
    if not pathlib.Path(path).is_file():
        raise CheckFailed(f"{what} {path} does not exist")
    return pathlib.Path(os.path.abspath(path))


# Each tool runs in its own process group, so a time-out also ends the compilers that it started.
def run(command, log, timeout, environment=None):
    if shutil.which(command[0]) is None:
        raise CheckFailed(f"{command[0]} is not installed")
    start = time.monotonic()
    with open(log, "w") as out:
        process = subprocess.Popen([str(part) for part in command], cwd=ROOT, stdout=out, stderr=subprocess.STDOUT,
                                   start_new_session=True, env=environment)
        try:
            process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CheckFailed(f"{pathlib.Path(command[0]).name} timed out after {timeout} s, see {relative(log)}")
    seconds = time.monotonic() - start
    if process.returncode != 0:
        raise CheckFailed(f"{pathlib.Path(command[0]).name} exited with {process.returncode}, see {relative(log)}")
    return pathlib.Path(log).read_text(errors="replace"), seconds


def fresh_folder(*parts):
    folder = BUILD.joinpath(*parts)
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    return folder


def rtl_sources():
    design = json.loads((SOURCES / "design.json").read_text())
    return [require_file(ROOT / name, "design file") for name in design["files"]]


def macro_models():
    models = sorted((SOURCES / "rtl" / "models").glob("*.sv"))
    if not models:
        raise CheckFailed("no macro models in rtl/models")
    return models


def cell_models(sources, out, style, timeout):
    run([sys.executable, ROOT / "scripts" / "cell_models.py", "--style", style, "--out", out, *sources],
        out.with_suffix(".log"), timeout)
    return out


def parallel(jobs):
    with concurrent.futures.ThreadPoolExecutor(max_workers=THREADS) as pool:
        futures = [pool.submit(job) for job in jobs]
        return [future.result() for future in futures]


# reset

RESET_RUNS = {
    "uhbr_0": ["+rate=uhbr"],
    "uhbr_x": ["+rate=uhbr", "+unknown"],
    "hbr_0": ["+rate=hbr"],
    "hbr_x": ["+rate=hbr", "+unknown"],
    "hbr_switched_0": ["+rate=hbr", "+switched"],
    "hbr_switched_x": ["+rate=hbr", "+switched", "+unknown"],
}


def check_reset(options):
    designs = [("rtl", rtl_sources())]
    if options.netlist:
        designs.append(("netlist", [require_file(options.netlist, "netlist")]))
    testbench = require_file(SOURCES / "tb" / "reset_x_tb.sv", "testbench")
    models = macro_models()

    lines = []
    failures = []
    for label, sources in designs:
        folder = fresh_folder("reset", label)
        cells = cell_models(sources, folder / "cells.v", "four-state", options.timeout)
        image = folder / "reset.vvp"
        run(["iverilog", "-g2012", "-o", image, cells, *sources, *models, testbench], folder / "compile.log", options.timeout)

        def simulate(name, plusargs):
            try:
                text, seconds = run(["vvp", "-n", image, *plusargs], folder / f"{name}.log", options.timeout)
            except CheckFailed as error:
                return name, str(error), 0.0, ""
            summary = re.search(r"^reset check .*$", text, re.M)
            first = re.search(r"^RESET FAIL .*$", text, re.M)
            if first:
                return name, first.group(0), seconds, summary.group(0) if summary else ""
            if not re.search(r"^RESET PASS$", text, re.M) or not summary:
                return name, f"no RESET PASS, see {relative(folder / (name + '.log'))}", seconds, ""
            return name, None, seconds, summary.group(0)

        results = parallel([lambda name=name, plusargs=plusargs: simulate(name, plusargs)
                            for name, plusargs in RESET_RUNS.items()])
        for name, error, seconds, summary in results:
            lines.append(f"{label} {name}: {'FAIL ' + error if error else 'pass'} ({seconds:.1f} s) {summary}")
            if error:
                failures.append(f"{label} {name}")

    for line in lines:
        print(line)
    if failures:
        raise CheckFailed("failed runs: " + ", ".join(failures))
    return f"{len(lines)} runs without unknown outputs"


# rate switch

# Icarus takes the late figure of each SDF triple at SS and the early one at FF.
SDF_CORNERS = {"ss": "max", "ff": "min"}

# Icarus 13 finds each end of an SDF INTERCONNECT by a linear search of the flat top scope, about
# 60 entries a second on this netlist, so wires below this delay are left out.
INTERCONNECT_FLOOR_PS = 5.0

SDF_TRIPLE = re.compile(r"\(([-\d.]*):([-\d.]*):([-\d.]*)\)")


def write_sdf(options, corner, folder):
    sdf = folder / f"{corner}.sdf"
    netlist = folder / f"{corner}.v"
    environment = dict(os.environ, SDF_CORNER=corner, SDF_ODB=str(options.odb), SDF_SPEF=str(options.spef),
                       SDF_SDC=str(options.sdc), SDF_FILE=str(sdf), SDF_NETLIST=str(netlist))
    text, seconds = run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", ROOT / "scripts" / "write_sdf.tcl"],
                        folder / f"write_sdf_{corner}.log", options.timeout, environment)
    if not re.search(r"^write_sdf: \S+ delays of \d+ instances", text, re.M):
        raise CheckFailed(f"no SDF written at {corner}, see {relative(folder / f'write_sdf_{corner}.log')}")
    return require_file(sdf, "SDF"), require_file(netlist, "written netlist"), seconds


def merged_triples(entries):
    # each rise and fall of the merged arc spans the earliest and latest of its conditional arcs
    columns = list(zip(*[SDF_TRIPLE.findall(entry) for entry in entries]))
    merged = []
    for column in columns:
        low = min(float(triple[0]) for triple in column if triple[0])
        high = max(float(triple[2]) for triple in column if triple[2])
        merged.append(f"({low:.4f}::{high:.4f})")
    return " ".join(merged)


# Icarus 13 takes no COND, fails on a condition that is an expression and ignores timing checks. The
# copy for the simulator keeps each cell's unconditional arcs, turns an arc that the SDF gives under
# conditions only into one unconditional arc, and drops the timing checks, the SRAM arcs (their models
# have no specify block), the wires into the SRAM pins (Icarus finds no bit of their ports) and the
# wires into output ports (Icarus cannot place one behind a flop output).
def simulator_sdf(source, target):
    text = source.read_text()
    counts = dict.fromkeys(["iopath", "merged", "cond", "timing checks", "interconnect", "short interconnect",
                            "port interconnect", "sram iopath", "sram interconnect"], 0)
    longest_dropped = 0.0
    header, *cells = text.split("\n (CELL\n")
    macros = set(re.findall(r'\(CELLTYPE "fake\w+"\)\s*\(INSTANCE (\S+)\)', text))
    kept = []
    for cell in cells:
        instance = re.search(r"\(INSTANCE ?([^)]*)\)", cell).group(1)
        lines = cell.split("\n")
        arcs = []
        plain_arcs = set()
        conditional = {}
        index = 0
        while index < len(lines):
            line = lines[index].strip()
            if line.startswith("(INTERCONNECT"):
                sink_pin = line.split()[2]
                delay = max(float(value) for triple in SDF_TRIPLE.findall(line) for value in triple if value)
                if sink_pin.rsplit("/", 1)[0] in macros:
                    counts["sram interconnect"] += 1
                elif "/" not in sink_pin:
                    counts["port interconnect"] += 1
                elif delay < INTERCONNECT_FLOOR_PS:
                    counts["short interconnect"] += 1
                    longest_dropped = max(longest_dropped, delay)
                else:
                    counts["interconnect"] += 1
                    arcs.append(line)
            elif line.startswith("(IOPATH"):
                if instance in macros:
                    counts["sram iopath"] += 1
                else:
                    counts["iopath"] += 1
                    arcs.append(line)
                    plain_arcs.add(tuple(line.split()[1:3]))
            elif line.startswith("(COND"):
                entry = lines[index + 1].strip()
                counts["cond"] += 1
                conditional.setdefault(tuple(entry.split()[1:3]), []).append(entry)
                index += 1
            elif line == "(TIMINGCHECK":
                depth = 0
                while True:
                    depth += lines[index].count("(") - lines[index].count(")")
                    if depth <= 0:
                        break
                    index += 1
                counts["timing checks"] += 1
            elif line.startswith("(") and not line.startswith(("(CELLTYPE", "(INSTANCE", "(DELAY", "(ABSOLUTE")):
                raise CheckFailed(f"{relative(source)} holds an entry that the check does not sort: {line}")
            index += 1
        for pins, entries in conditional.items():
            if pins not in plain_arcs and instance not in macros:
                arcs.append(f"(IOPATH {pins[0]} {pins[1]} {merged_triples(entries)})")
                counts["merged"] += 1
        if arcs:
            kept.append("\n".join(lines[:2]) + "\n  (DELAY\n   (ABSOLUTE\n" +
                        "\n".join("    " + arc for arc in arcs) + "\n   )\n  )\n )")
    # Icarus ignores TIMESCALE and reads every figure in the time unit of the cell models (1 ns)
    if not re.search(r"^ \(TIMESCALE 1ps\)$", header, re.M):
        raise CheckFailed(f"{relative(source)} is not in picoseconds")
    header = header.replace(" (TIMESCALE 1ps)", " (TIMESCALE 1ns)")
    body = SDF_TRIPLE.sub(lambda match: "(" + ":".join(f"{float(value) / 1000:.6f}" if value else ""
                                                       for value in match.groups()) + ")",
                          "".join("\n (CELL\n" + cell for cell in kept))
    target.write_text(header + body + "\n)\n")
    return counts, longest_dropped


# The SRAM models have no specify block, so copies of them return read data after the access time
# that the SDF gives their clock arcs. Without it a flop whose clock arrives after the macro's would
# take the new word.
def delayed_macro_models(sdf, pick, folder):
    text = sdf.read_text()
    delays = {float(value) for triple in re.findall(r"\(IOPATH r?clk \w+_out\[\d+\] ((?:\([-\d.:]*\) ?)+)\)", text)
              for value in SDF_TRIPLE.findall(triple)[0] if value}
    if not delays:
        raise CheckFailed(f"{relative(sdf)} gives no SRAM read arc")
    access = (min(delays) if pick == "min" else max(delays)) / 1000
    copies = []
    for model in macro_models():
        source = model.read_text()
        delayed, count = re.subn(r"^(\s*)(\w+_out) <= (memory\[\w+\]);$",
                                 lambda match: f"{match.group(1)}{match.group(2)} <= #({access:.4f}) {match.group(3)};",
                                 source, flags=re.M)
        if count != 1:
            raise CheckFailed(f"{relative(model)} has {count} read data assignments where one is expected")
        copy = folder / model.name
        copy.write_text("`timescale 1ns/1ps\n" + delayed)
        copies.append(copy)
    return copies, access


# Both corners write the netlist from the same database, which must hold the cells and connections of
# the hand-off netlist. Instance names differ only where write_sdf.tcl made them plain.
def netlist_shape(path):
    text = path.read_text()
    shape = {}
    for match in INSTANCE.finditer(text):
        cell, _, body = match.groups()
        if cell in KEYWORDS:
            continue
        key = (cell, tuple(sorted((pin, plain(net)) for pin, net in PIN.findall(body))))
        shape[key] = shape.get(key, 0) + 1
    return shape


def check_rate_switch(options):
    for name in ("odb", "spef", "sdc", "netlist"):
        setattr(options, name, require_file(getattr(options, name), name))
    testbench = require_file(SOURCES / "tb" / "cerredo_dprx_tb.sv", "testbench")
    timing = require_file(SOURCES / "tb" / "netlist_timing.sv", "testbench")
    require_file(SOURCES / "tests" / "cases" / "rate_switch" / "script.hex", "case file")
    folder = pathlib.Path(os.path.abspath(options.folder or BUILD / "rate_switch"))
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)

    written = dict(zip(SDF_CORNERS, parallel([lambda corner=corner: write_sdf(options, corner, folder)
                                              for corner in SDF_CORNERS])))
    for corner, (sdf, netlist, seconds) in written.items():
        print(f"{corner}: SDF and netlist written from {relative(options.odb)} with {relative(options.spef)} in {seconds:.0f} s")
    netlist = written["ss"][1]
    if netlist.read_text() != written["ff"][1].read_text():
        raise CheckFailed("the SS and FF sessions wrote different netlists")
    shape = netlist_shape(netlist)
    if shape != netlist_shape(options.netlist):
        raise CheckFailed(f"{relative(netlist)} does not hold the cells and connections of {relative(options.netlist)}")
    print(f"written netlist matches {relative(options.netlist)}: {sum(shape.values())} cells, same connections")

    for corner, (sdf, _, _) in written.items():
        counts, longest_dropped = simulator_sdf(sdf, folder / f"{corner}_icarus.sdf")
        print(f"{corner}: annotated {counts['iopath']} cell arcs, {counts['merged']} arcs merged from conditions, "
              f"{counts['interconnect']} wires of {INTERCONNECT_FLOOR_PS:.0f} ps or more; not annotated "
              f"{counts['cond']} conditional arcs, {counts['timing checks']} timing check blocks, "
              f"{counts['short interconnect']} wires below {INTERCONNECT_FLOOR_PS:.0f} ps (longest {longest_dropped:.2f} ps), "
              f"{counts['port interconnect']} wires into output ports, "
              f"{counts['sram iopath']} SRAM arcs, {counts['sram interconnect']} wires into SRAM pins")

    runs = {corner: [] for corner in SDF_CORNERS}
    if options.leg_fault_ns:
        runs = {"ss": [f"+leg_fault_ns={options.leg_fault_ns}"]}

    cells = cell_models([netlist], folder / "cells.v", "timed", options.timeout)
    images = {}
    for corner in runs:
        pick = SDF_CORNERS[corner]
        (folder / corner).mkdir()
        models, access = delayed_macro_models(written[corner][0], pick, folder / corner)
        images[corner] = folder / f"{corner}.vvp"
        _, seconds = run(["iverilog", "-g2012", "-gspecify", "-ginterconnect", f"-T{pick}", "-o", images[corner],
                          cells, netlist, *models, testbench, timing], folder / f"compile_{corner}.log", options.timeout)
        print(f"{corner}: SRAM read data after {access * 1000:.0f} ps, compiled in {seconds:.0f} s")

    def simulate(corner, plusargs):
        name = f"{corner}_leg_fault" if plusargs else corner
        log = folder / f"{name}.log"
        sdf = folder / f"{corner}_icarus.sdf"
        try:
            text, seconds = run(["vvp", "-n", images[corner], "-sdf-warn", "+test=rate_switch", f"+sdf={sdf}", *plusargs],
                                log, options.timeout)
        except CheckFailed as error:
            return name, str(error), 0.0, ""
        errors = re.findall(r"^(?:SDF (?:ERROR|WARNING)|VPI error|ERROR).*$", text, re.M)
        delay = re.search(r"^rate mux delay from clk_uhbr (\S+) ps$", text, re.M)
        failure = re.search(r"^BENCH FAIL .*$", text, re.M)
        finish = re.search(r"\$finish called at (\d+) \(1ps\)", text)
        simulated = f"{int(finish.group(1)) / 1e6:.1f} us" if finish else "?"
        if errors:
            return name, f"{len(errors)} annotation errors, first: {errors[0]}", seconds, simulated
        if not re.search(r"^sdf \S+ annotated$", text, re.M) or not delay or not 0.0 < float(delay.group(1)) < 1000.0:
            return name, f"no delay seen through the rate mux, see {relative(log)}", seconds, simulated
        if failure:
            return name, failure.group(0), seconds, simulated
        if not re.search(r"^BENCH PASS$", text, re.M):
            return name, f"no BENCH PASS, see {relative(log)}", seconds, simulated
        return name, None, seconds, f"{simulated}, rate mux delay {delay.group(1)} ps"

    results = parallel([lambda corner=corner, plusargs=plusargs: simulate(corner, plusargs)
                        for corner, plusargs in runs.items()])
    failures = []
    for name, error, seconds, simulated in results:
        print(f"rate_switch {name}: {'FAIL ' + error if error else 'BENCH PASS'} ({simulated}, {seconds:.0f} s)")
        if error:
            failures.append(name)
    if failures:
        raise CheckFailed("rate_switch failed at " + ", ".join(failures))
    return f"BENCH PASS with SDF at {' and '.join(corner.upper() for corner in runs)}"


# scan

def read_chains(path):
    declared = {}
    registers = {index: [] for index in range(CHAINS)}
    lockups = {index: [] for index in range(CHAINS)}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] not in ("chain", "register", "lockup", "kept") or len(fields) < 3:
            raise CheckFailed(f"{relative(path)} line {number} is not a chain listing row")
        if fields[0] == "kept":
            continue
        index = int(fields[1])
        if index not in registers:
            raise CheckFailed(f"{relative(path)} line {number} names chain {index}")
        if fields[0] == "chain":
            declared[index] = int(fields[2])
        else:
            name = re.sub(r"\\(.)", r"\1", fields[2])
            (registers if fields[0] == "register" else lockups)[index].append(name)
    for index in range(CHAINS):
        if index not in declared:
            raise CheckFailed(f"{relative(path)} has no chain {index}")
        if declared[index] != len(registers[index]):
            raise CheckFailed(f"{relative(path)} gives chain {index} {declared[index]} registers and lists {len(registers[index])}")
    return registers, lockups


NAME = r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?"
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(" + NAME + r")\s*\((.*?)\)\s*;", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(" + NAME + r"|[^()\s]*)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(" + NAME + r")\s*=\s*(" + NAME + r"|[^;\s]+)\s*;", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg"}


def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_outputs(cells):
    outputs = {}
    for match in re.finditer(r"^module\s+(\w+)\b(.*?)^endmodule", cells.read_text(), re.M | re.S):
        outputs[match.group(1)] = {pin.strip() for group in re.findall(r"^\s*output\s+([\w\s,]+);", match.group(2), re.M)
                                   for pin in group.split(",")}
    return outputs


def read_netlist(path, outputs):
    instances = {}
    drivers = {}
    text = path.read_text()
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        if cell in KEYWORDS:
            continue
        pins = {pin: plain(net) for pin, net in PIN.findall(body)}
        instances[plain(name)] = (cell, pins)
        for pin in outputs.get(cell, ()):
            if pins.get(pin):
                drivers[pins[pin]] = (plain(name), pin)
    for target, source in ASSIGN.findall(text):
        drivers[plain(target)] = (None, plain(source))
    return instances, drivers


def trace_chain(index, instances, drivers):
    net = f"scan_out[{index}]"
    registers = []
    lockups = []
    inversions = 0
    for _ in range(len(instances) + len(drivers)):
        if net == f"scan_in[{index}]":
            return registers[::-1], lockups[::-1], inversions
        if net not in drivers:
            raise CheckFailed(f"chain {index} is broken: net {net} has no driver")
        name, pin = drivers[net]
        if name is None:
            net = pin
            continue
        cell, pins = instances[name]
        if cell.startswith("SDF"):
            registers.append(name)
            inversions += pin == "QN"
            net = pins.get("SI", "")
        elif cell.startswith(("DLL", "DHL")):
            lockups.append(name)
            net = pins.get("D", "")
        elif cell.startswith(("BUF", "HB")):
            net = pins.get("A", "")
        elif cell.startswith("INV"):
            inversions += 1
            net = pins.get("A", "")
        else:
            raise CheckFailed(f"chain {index} is broken: it passes {cell} {name}")
    raise CheckFailed(f"chain {index} is broken: it loops")


def write_placed_netlist(odb, folder, timeout):
    netlist = folder / "placed.v"

    # The stitch gives each lockup latch and its output net one name, which Verilog does not allow
    # in one scope, so such nets are renamed in memory before the netlist is written.
    script = folder / "write_netlist.tcl"
    script.write_text(
        f"read_db {{{odb}}}\n"
        "set block [ord::get_db_block]\n"
        "set renamed 0\n"
        "foreach net [$block getNets] {\n"
        "  if {[$block findInst [$net getName]] ne \"NULL\"} {\n"
        "    $net rename \"[$net getName]_net\"\n"
        "    incr renamed\n"
        "  }\n"
        "}\n"
        "puts \"scan check: renamed $renamed nets that share an instance's name\"\n"
        f"write_verilog {{{netlist}}}\n")
    text, _ = run(["openroad", "-no_init", "-no_splash", "-threads", str(THREADS), "-exit", script],
                  folder / "write_netlist.log", timeout)
    renamed = re.search(r"renamed (\d+) nets", text)
    if renamed and renamed.group(1) != "0":
        print(f"note: {renamed.group(1)} nets of {relative(odb)} share an instance's name and were renamed for simulation")
    return require_file(netlist, "written netlist")


def check_scan(options):
    testbench = require_file(SOURCES / "tb" / "scan_shift_tb.sv", "testbench")
    models = macro_models()
    registers, lockups = read_chains(require_file(options.chains, "chain listing"))
    folder = fresh_folder("scan")
    if options.netlist:
        netlist = require_file(options.netlist, "netlist")
    else:
        netlist = write_placed_netlist(require_file(options.odb, "placed database"), folder, options.timeout)
    cells = cell_models([netlist], folder / "cells.v", "four-state", options.timeout)

    # prediction from the listing, with the inversions counted along the netlist's path
    instances, drivers = read_netlist(netlist, read_outputs(cells))
    scan_flops = sum(1 for cell, _ in instances.values() if cell.startswith("SDF"))
    predicted = []
    for index in range(CHAINS):
        traced, traced_lockups, inversions = trace_chain(index, instances, drivers)
        if traced != registers[index]:
            position = next((place for place, (a, b) in enumerate(zip(traced, registers[index])) if a != b),
                            min(len(traced), len(registers[index])))
            raise CheckFailed(f"chain {index} in the netlist ({len(traced)} registers) differs from the listing "
                              f"({len(registers[index])}) at position {position}")
        if traced_lockups != lockups[index]:
            raise CheckFailed(f"chain {index} passes lockup latches {traced_lockups}, the listing gives {lockups[index]}")
        predicted.append((len(traced), inversions % 2))
    listed = sum(len(names) for names in registers.values())
    if listed != scan_flops:
        raise CheckFailed(f"the chains hold {listed} registers and the netlist has {scan_flops} scan flops")

    image = folder / "scan.vvp"
    run(["iverilog", "-g2012", "-o", image, cells, netlist, *models, testbench], folder / "compile.log", options.timeout)
    cycles = max(length for length, _ in predicted) + SCAN_PATTERN_BITS
    plusargs = [f"+cycles={cycles}"]
    for index, (length, invert) in enumerate(predicted):
        plusargs += [f"+length{index}={length}", f"+invert{index}={invert}"]
    text, seconds = run(["vvp", "-n", image, *plusargs], folder / "shift.log", options.timeout)

    measured = {int(index): int(length) for index, length in re.findall(r"^chain (\d+): length (-?\d+),", text, re.M)}
    for line in re.findall(r"^chain \d+: .*$", text, re.M):
        print(line)
    print(f"{cycles} shift cycles in {seconds:.0f} s, {scan_flops} scan flops, "
          f"{sum(len(names) for names in lockups.values())} lockup latches")
    failure = re.search(r"^SCAN FAIL .*$", text, re.M)
    if failure:
        raise CheckFailed(failure.group(0))
    if not re.search(r"^SCAN PASS$", text, re.M) or sorted(measured) != list(range(CHAINS)):
        raise CheckFailed(f"no SCAN PASS for all {CHAINS} chains, see {relative(folder / 'shift.log')}")
    if sum(measured.values()) != scan_flops:
        raise CheckFailed(f"the measured chains hold {sum(measured.values())} flops and the netlist has {scan_flops}")
    return f"{CHAINS} chains of {', '.join(str(measured[index]) for index in range(CHAINS))} flops shift exactly"


def main():
    parser = argparse.ArgumentParser(description="the project's own reset, scan and rate-switch simulations")
    parser.add_argument("--timeout", type=int, default=900, help="seconds allowed to each tool run")
    parser.add_argument("--sources", default=".", help="folder of design.json, rtl/models, tb/ and tests/, from the project root")
    parser.add_argument("--work", default="build/checks", help="folder of the checks' runs, from the project root")
    checks = parser.add_subparsers(dest="check", required=True)
    reset = checks.add_parser("reset")
    reset.add_argument("--netlist")
    scan = checks.add_parser("scan")
    scan.add_argument("--chains", required=True)
    source = scan.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb")
    source.add_argument("--netlist")
    rate_switch = checks.add_parser("rate-switch")
    rate_switch.add_argument("--odb", required=True)
    rate_switch.add_argument("--spef", required=True)
    rate_switch.add_argument("--sdc", required=True)
    rate_switch.add_argument("--netlist", required=True, help="hand-off netlist that the database must match")
    rate_switch.add_argument("--folder", help="default: rate_switch in the work folder")
    rate_switch.add_argument("--leg-fault-ns", type=float, help="force the uhbr leg open this long from the first switch")
    options = parser.parse_args()
    global SOURCES, BUILD
    SOURCES = require_file(ROOT / options.sources / "design.json", "design description").parent
    BUILD = ROOT / options.work

    check = {"reset": check_reset, "scan": check_scan, "rate-switch": check_rate_switch}[options.check]
    start = time.monotonic()
    try:
        summary = check(options)
    except CheckFailed as error:
        print(f"CHECK FAIL {options.check}: {error} ({time.monotonic() - start:.0f} s)")
        sys.exit(1)
    print(f"CHECK PASS {options.check}: {summary} ({time.monotonic() - start:.0f} s)")


if __name__ == "__main__":
    main()
