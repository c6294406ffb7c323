# ==============================================================================
# layout_picture.py    Picture of the final layout for runs/layout.png
# ==============================================================================
#
# Usage: $PYTHON_EXE flow/scripts/layout_picture.py GDS PNG [WIDTH]
#
# Draws the GDS with the kit's layer colours where the KLayout technology
# gives them, else with KLayout's defaults. Metal1 to Metal5 and the two top
# metals are shown; fill and the cells' inner layers are left out so that the
# macros, the cell rows and the grid stay readable.

import os
import sys

import klayout.db as db
import klayout.lay as lay

# Layers drawn (GDS layer, datatype): Metal1-5 drawing, TopMetal1-2
SHOWN = [(8, 0), (10, 0), (30, 0), (50, 0), (67, 0), (126, 0), (134, 0)]


def main(arguments):
    if len(arguments) not in (2, 3):
        sys.exit("usage: layout_picture.py GDS PNG [WIDTH]")
    gds, png = arguments[0], arguments[1]
    width = int(arguments[2]) if len(arguments) == 3 else 1000
    if not os.path.isfile(gds):
        sys.exit(f"layout_picture: cannot read {gds}")

    view = lay.LayoutView()
    view.load_layout(gds, True)
    colours = os.path.join(os.environ.get("PDK_ROOT", ""),
                           "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
    if os.path.isfile(colours):
        view.load_layer_props(colours)
    layout = view.cellview(0).layout()
    top = layout.top_cell()
    if top is None:
        sys.exit(f"layout_picture: {gds} has no single top cell")
    box = top.dbbox()
    height = max(1, round(width * box.height() / box.width()))

    shown = 0
    layer = view.begin_layers()
    while not layer.at_end():
        node = layer.current()
        key = (node.source_layer, node.source_datatype)
        node.visible = key in SHOWN
        shown += node.visible
        layer.next()
    if shown == 0:
        sys.exit("layout_picture: none of the shown layers is in the GDS")

    view.max_hier()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.zoom_box(box)
    view.save_image(png, width, height)
    print(f"layout_picture: {png}, {width} x {height} px, {shown} layers, "
          f"{box.width():.1f} x {box.height():.1f} um")


if __name__ == "__main__":
    main(sys.argv[1:])
