import os
import odb
from openroad import Design, Tech
tech = Tech()
design = Design(tech)
design.readDb(os.environ["PICTURE_ODB"])
block = design.getBlock()
with open(os.environ["PICTURE_BOXES"], "w") as out:
    die = block.getDieArea()
    out.write(f"die {die.xMin()} {die.yMin()} {die.xMax()} {die.yMax()}\n")
    for inst in block.getInsts():
        box = inst.getBBox()
        master = inst.getMaster()
        kind = "macro" if master.isBlock() else ("fill" if master.isFiller() or master.getType() in ("CORE_WELLTAP", "ENDCAP") else "cell")
        name = master.getName()
        if name.startswith("TAPCELL"):
            kind = "tap"
        if "_SL" in name[-3:]:
            kind = "slvt" if kind == "cell" else kind
        out.write(f"{kind} {box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}\n")
    for blockage in block.getBlockages():
        box = blockage.getBBox()
        out.write(f"keepout {box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}\n")
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in term.getBPins():
            box = pin.getBBox()
            out.write(f"pin {box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}\n")
