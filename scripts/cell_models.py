#!/usr/bin/env python3
import argparse
import os
import pathlib
import re
import sys

CELL_SUFFIX = "_ASAP7_75t_"
KIT_FLAVOUR = "R"
INSTANCE = re.compile(r"^\s*(\w+" + CELL_SUFFIX + r"\w+)\s+[^\s(]", re.M)
MODULE = re.compile(r"^module\s+(\w+)\b.*?^endmodule\b", re.M | re.S)
PRIMITIVE = re.compile(r"^primitive\s+(\w+)\b.*?^endprimitive\b", re.M | re.S)
FLOP_OUTPUT = re.compile(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", re.M)
FLOP_CHECK = re.compile(r"^\s*altos_dff\w*_err \(.*\);\n", re.M)
FLOP = re.compile(r"^(\s*)altos_dff \((\w+), notifier, (\w+), (\w+), xcr_0\);", re.M)
FLOP_SET_RESET = re.compile(r"^(\s*)altos_dff_sr_0 \((\w+), notifier, (\w+), (\w+), (\w+), (\w+), xcr_0\);", re.M)

# Clock gates, muxes and buffers on the clock paths have no delay in simulation, so a flop behind
# a deeper clock path could sample data launched on the same edge. In four-state models every
# edge-triggered cell therefore drives its output one step (10 ps) after the edge.
FLOP_DELAY = "#(0.01)"

TIMING = re.compile(r"^\s*// Timing$.*?^\s*endspecify$", re.M | re.S)
INPUTS = re.compile(r"^\s*input\s+([\w\s,]+);", re.M)


# The timing section holds only the timing checks and the gates that feed their conditions, which
# the simulators ignore yet evaluate on every input change. It is dropped, and the delayed inputs
# of the checks become plain copies of the pins.
def without_timing(text):
    pins = [pin.strip() for group in INPUTS.findall(text) for pin in group.split(",")]
    delayed = [pin for pin in pins if re.search(r"\bdelayed_" + pin + r"\b", text)]
    text, count = TIMING.subn("\n".join(f"\tassign delayed_{pin} = {pin};" for pin in delayed), text)
    if count > 1:
        raise SystemExit("cell_models: more than one timing section in a cell")
    return text


# Timed models keep the kit's path delays, which SDF annotation then sets, and drop the timing
# checks and the gates that feed their conditions. Path conditions use the cell's pins only.
SPECIFY = re.compile(r"^\s*specify$(.*?)^\s*endspecify$", re.M | re.S)


def timed(text):
    section = TIMING.search(text)
    if section is None:
        return text
    body = SPECIFY.search(section.group(0))
    paths = [statement.strip() for statement in body.group(1).split(";") if "=>" in statement or "*>" in statement] if body else []
    pins = [pin.strip() for group in INPUTS.findall(text) for pin in group.split(",")]
    delayed = [pin for pin in pins if re.search(r"\bdelayed_" + pin + r"\b", text)]
    lines = [f"\tassign delayed_{pin} = {pin};" for pin in delayed]
    # Icarus refuses ifnone on an edge-sensitive path, so such a path is made unconditional
    paths = [re.sub(r"^ifnone\s+(?=\(\s*(posedge|negedge)\b)", "", " ".join(path.split())) for path in paths]
    if paths:
        lines += ["\tspecify", *(f"\t\t{path};" for path in paths), "\tendspecify"]
    return text[:section.start()] + "\n".join(lines) + text[section.end():]


def four_state(text, name):
    text, count = FLOP_OUTPUT.subn(lambda match: f"{match.group(1)}buf {FLOP_DELAY} ({match.group(2)}, {match.group(3)});", text)
    if count != 1:
        raise SystemExit(f"cell_models: cannot find the output of {name}")
    return text


# Under Verilator a delay on every flop makes the build and the run several times slower, so the
# two-state models keep the kit's input logic and store in a nonblocking register instead, which
# updates only after every clock has risen.
def two_state(text, name):
    text = FLOP_CHECK.sub("", text)
    text, plain = FLOP.subn(lambda match: (
        f"{match.group(1)}reg int_state;\n"
        f"{match.group(1)}always @(posedge {match.group(3)}) int_state <= {match.group(4)};\n"
        f"{match.group(1)}assign {match.group(2)} = int_state;"), text)
    text, set_reset = FLOP_SET_RESET.subn(lambda match: (
        f"{match.group(1)}reg int_state;\n"
        f"{match.group(1)}always @(posedge {match.group(3)} or posedge {match.group(5)} or posedge {match.group(6)})\n"
        f"{match.group(1)}\tif ({match.group(6)}) int_state <= 1'b0;\n"
        f"{match.group(1)}\telse if ({match.group(5)}) int_state <= 1'b1;\n"
        f"{match.group(1)}\telse int_state <= {match.group(4)};\n"
        f"{match.group(1)}assign {match.group(2)} = int_state;"), text)
    if plain + set_reset != 1 or "altos_dff" in text:
        raise SystemExit(f"cell_models: no two-state form for {name}")
    return text


def read_kit(folder):
    modules = {}
    primitives = {}

    # dff.v is the flow's two-state stand-in for Verilator and would redefine the kit flops
    for path in sorted(folder.glob("*.v")):
        if path.name == "dff.v":
            continue
        text = path.read_text()
        for match in PRIMITIVE.finditer(text):
            primitives.setdefault(match.group(1), match.group(0))
        for match in MODULE.finditer(text):
            modules.setdefault(match.group(1), match.group(0))
    return modules, primitives


def used_cells(paths):
    cells = set()
    for path in paths:
        cells.update(INSTANCE.findall(pathlib.Path(path).read_text()))
    return cells


def model(cell, modules, style):
    kit_name = cell.rsplit(CELL_SUFFIX, 1)[0] + CELL_SUFFIX + KIT_FLAVOUR
    if kit_name not in modules:
        return None
    text = re.sub(r"^module\s+" + kit_name + r"\b", "module " + cell, modules[kit_name], count=1, flags=re.M)
    if style == "timed":
        return timed(text)
    text = without_timing(text)
    if "altos_dff" in text:
        text = four_state(text, kit_name) if style == "four-state" else two_state(text, kit_name)
    return text


def main():
    parser = argparse.ArgumentParser(description="write simulation models of the ASAP7 cells that the given files instantiate")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--kit", type=pathlib.Path)
    parser.add_argument("--style", choices=["four-state", "two-state", "timed"], default="four-state")
    parser.add_argument("sources", nargs="+")
    options = parser.parse_args()

    kit = options.kit
    if kit is None:
        if "FLOW_HOME" not in os.environ:
            sys.exit("cell_models: FLOW_HOME is not set")
        kit = pathlib.Path(os.environ["FLOW_HOME"]) / "platforms/asap7/verilog/stdcell"
    if not kit.is_dir():
        sys.exit(f"cell_models: no kit models in {kit}")
    for path in options.sources:
        if not pathlib.Path(path).is_file():
            sys.exit(f"cell_models: missing {path}")

    modules, primitives = read_kit(kit)
    cells = sorted(used_cells(options.sources))
    if not cells:
        sys.exit("cell_models: no ASAP7 cell instances found in " + " ".join(options.sources))

    texts = []
    missing = []
    for cell in cells:
        text = model(cell, modules, options.style)
        if text is None:
            missing.append(cell)
        else:
            texts.append(text)
    if missing:
        sys.exit("cell_models: no kit model for " + " ".join(missing))

    needed = [name for name in primitives if any(re.search(r"\b" + name + r"\s*\(", text) for text in texts)]
    options.out.parent.mkdir(parents=True, exist_ok=True)
    with options.out.open("w") as out:
        out.write("`timescale 1ns/1ps\n\n" if options.style == "timed" else "`timescale 1ns/10ps\n\n")
        for name in needed:
            out.write(primitives[name] + "\n\n")
        for text in texts:
            out.write("`celldefine\n" + text + "\n`endcelldefine\n\n")
    print(f"cell_models: {len(texts)} cells and {len(needed)} primitives from {kit} in {options.out}")


if __name__ == "__main__":
    main()
