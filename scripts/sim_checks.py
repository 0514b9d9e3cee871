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
def run(command, log, timeout):
    if shutil.which(command[0]) is None:
        raise CheckFailed(f"{command[0]} is not installed")
    start = time.monotonic()
    with open(log, "w") as out:
        process = subprocess.Popen([str(part) for part in command], cwd=ROOT, stdout=out, stderr=subprocess.STDOUT,
                                   start_new_session=True)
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
    design = json.loads((ROOT / "design.json").read_text())
    return [require_file(ROOT / name, "design file") for name in design["files"]]


def macro_models():
    models = sorted((ROOT / "rtl" / "models").glob("*.sv"))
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
    testbench = require_file(ROOT / "tb" / "reset_x_tb.sv", "testbench")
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

def check_rate_switch(options):
    netlist = require_file(options.netlist, "netlist")
    testbench = require_file(ROOT / "tb" / "cerredo_dprx_tb.sv", "testbench")
    require_file(ROOT / "tests" / "cases" / "rate_switch" / "script.hex", "case file")
    models = macro_models()
    folder = fresh_folder("rate_switch")
    cells = cell_models([netlist], folder / "cells.v", "two-state", options.timeout)

    verilator = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                 "-Wno-SPECIFYIGN", "-Wno-TIMESCALEMOD", "--x-initial", "unique", "--x-assign", "unique",
                 "--top-module", "cerredo_dprx_tb", "-j", str(THREADS), "--Mdir", folder / "obj", "-o", "bench",
                 "-CFLAGS", "-O1", cells, netlist, *models, testbench]
    _, build_seconds = run(verilator, folder / "build.log", options.timeout)
    bench = require_file(folder / "obj" / "bench", "bench binary")

    # the flops power up as zeros, as ones and at random
    starts = {
        "zeros": ["+verilator+rand+reset+0"],
        "ones": ["+verilator+rand+reset+1"],
        "random": ["+verilator+rand+reset+2", "+verilator+seed+7"],
    }

    def simulate(name):
        try:
            text, seconds = run([bench, "+test=rate_switch", *starts[name]], folder / f"{name}.log", options.timeout)
        except CheckFailed as error:
            return name, str(error), 0.0, ""
        finish = re.search(r"\$finish at (\S+);", text)
        simulated = finish.group(1) if finish else "?"
        failure = re.search(r"^BENCH FAIL .*$", text, re.M)
        if failure:
            return name, failure.group(0), seconds, simulated
        if not re.search(r"^BENCH PASS$", text, re.M):
            return name, f"no BENCH PASS, see {relative(folder / (name + '.log'))}", seconds, simulated
        return name, None, seconds, simulated

    results = parallel([lambda name=name: simulate(name) for name in starts])
    print(f"verilator build of {relative(netlist)}: {build_seconds:.0f} s")
    failures = []
    for name, error, seconds, simulated in results:
        print(f"rate_switch from {name}: {'FAIL ' + error if error else 'BENCH PASS'} ({simulated} simulated, {seconds:.1f} s)")
        if error:
            failures.append(name)
    if failures:
        raise CheckFailed("rate_switch failed from " + ", ".join(failures))
    return f"BENCH PASS from {len(results)} power-up states"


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
    testbench = require_file(ROOT / "tb" / "scan_shift_tb.sv", "testbench")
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
    checks = parser.add_subparsers(dest="check", required=True)
    reset = checks.add_parser("reset")
    reset.add_argument("--netlist")
    scan = checks.add_parser("scan")
    scan.add_argument("--chains", required=True)
    source = scan.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb")
    source.add_argument("--netlist")
    rate_switch = checks.add_parser("rate-switch")
    rate_switch.add_argument("--netlist", required=True)
    options = parser.parse_args()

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
