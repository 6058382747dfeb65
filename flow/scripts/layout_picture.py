#!/usr/bin/env python3
# ============================================================================
# layout_picture.py  Small PNG of a streamed layout
# ============================================================================
"""Usage: layout_picture.py LAYOUT.gds OUT.png [WIDTH HEIGHT]

Draws the metal layers of the top cell (ASAP7 GDS layers 19 to 90, M1 to
M9) with KLayout's default colours, the hierarchy flattened, so that the
picture shows the wiring, the grid and the macro pins. Implant and well
layers, which cover the whole core, are left out.
"""

import sys

import klayout.lay as lay

METALS = {19, 20, 30, 40, 50, 60, 70, 80, 90}


def main():
    if len(sys.argv) not in (3, 5):
        sys.exit(__doc__)
    gds, png = sys.argv[1], sys.argv[2]
    width, height = (int(sys.argv[3]), int(sys.argv[4])) if len(sys.argv) == 5 else (900, 460)

    view = lay.LayoutView()
    view.load_layout(gds, True)
    view.max_hier()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.add_missing_layers()
    for layer in view.each_layer():
        layer.visible = layer.source_layer in METALS and layer.source_datatype == 0
    view.zoom_fit()
    view.save_image(png, width, height)
    layout = view.cellview(0).layout()
    top = view.cellview(0).cell
    box = top.dbbox()
    print(f"layout_picture: {top.name} {box.width():.2f} x {box.height():.2f} um, "
          f"{layout.layers()} layers, {png}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
