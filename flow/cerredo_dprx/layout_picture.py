import argparse
import re

import klayout.db as db
import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=600)
    args = parser.parse_args()

    options = db.LoadLayoutOptions()
    options.lefdef_config.lef_files = args.lef
    view = lay.LayoutView()
    view.load_layout(args.def_file, options, True)
    view.max_hier()

    # the M1 and M2 rails and the M8 and M9 straps would cover everything, so they are hidden with the vias,
    # pins and labels
    hidden = ("M8", "M9", "V", "M1", "M2")
    layer = view.begin_layers()
    while not layer.at_end():
        properties = layer.current()
        name = properties.source.split()[0]
        properties.visible = not name.startswith(hidden) and "." not in name
        if name.startswith(("OUTLINE", "PLACEMENT_BLK")):
            properties.visible = True
        view.set_layer_properties(layer, properties)
        layer.next()

    # the view is the die area that the DEF states, so that labels and pins outside it do not widen it
    with open(args.def_file) as handle:
        text = handle.read(200000)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        raise SystemExit("layout_picture: no UNITS or DIEAREA in the DEF")
    scale = int(units.group(1))
    x0, y0, x1, y1 = (int(value) / scale for value in die.groups())
    margin = 0.02 * (x1 - x0)
    box = db.DBox(x0 - margin, y0 - margin, x1 + margin, y1 + margin)
    view.set_config("text-visible", "false")
    view.zoom_box(box)
    height = round(args.width * box.height() / box.width())
    view.save_image(args.out, args.width, height)


if __name__ == "__main__":
    main()
