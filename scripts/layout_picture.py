import argparse

import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--layers", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=1000)
parser.add_argument("--supply", action="store_true", help="draw only the M8 and M9 straps")
args = parser.parse_args()

view = lay.LayoutView()
view.load_layout(args.gds, True)
view.load_layer_props(args.layers)
view.max_hier()
view.set_config("background-color", "#000000")

# routing and macros only: the cell layers, M1 and the M8 and M9 supply straps would cover the rest
for layer in view.each_layer():
    if args.supply:
        layer.visible = layer.source_layer in (80, 90)
    elif layer.source_layer < 20 or layer.source_layer in (80, 85, 90, 95):
        layer.visible = False
box = view.active_cellview().layout().top_cell().dbbox()
height = int(args.width * box.height() / box.width())
view.zoom_box(box)
view.save_image(args.out, args.width, height)
print(f"picture: {args.out}, {args.width} x {height}")
