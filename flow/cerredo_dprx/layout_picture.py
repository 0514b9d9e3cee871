import argparse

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

    view.zoom_fit()
    box = view.box()
    height = round(args.width * box.height() / box.width())
    view.save_image(args.out, args.width, height)


if __name__ == "__main__":
    main()
