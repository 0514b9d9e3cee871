import sys
import klayout.db as db
import klayout.lay as lay
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("cerredo_dprx")
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(["die", "cell", "slvt", "tap", "macro", "keepout", "pin"], 1)}
for line in open(sys.argv[1]):
    kind, *values = line.split()
    x0, y0, x1, y1 = (int(v) for v in values)
    box = db.Box(x0, y0, x1, y1)
    if kind == "die":
        top.shapes(layers["die"]).insert(db.Box(x0, y0, x1, y1))
        continue
    top.shapes(layers[kind]).insert(box)
view = lay.LayoutView()
index = view.create_layout(False)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "cerredo_dprx"
view.clear_layers()
colours = {"die": 0x404040, "cell": 0x3070c0, "slvt": 0xe08030, "tap": 0x505050, "macro": 0x30a030, "keepout": 0xc03030, "pin": 0xffff40}
for number, kind in enumerate(["die", "cell", "slvt", "tap", "macro", "keepout", "pin"], 1):
    props = lay.LayerPropertiesNode()
    props.source = f"{number}/0"
    props.fill_color = colours[kind]
    props.frame_color = colours[kind]
    props.dither_pattern = 1 if kind in ("die", "keepout") else 0
    props.width = 2 if kind in ("die", "keepout", "macro") else 0
    view.insert_layer(view.end_layers(), props)
view.set_config("background-color", "#000000")
view.max_hier()
view.zoom_fit()
view.save_image(sys.argv[2], 500, 600)
