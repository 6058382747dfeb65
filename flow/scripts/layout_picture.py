#!/usr/bin/env python3
# ============================================================================
# layout_picture.py  Small PNG of a streamed layout
# ============================================================================
"""Usage: layout_picture.py LAYOUT.gds OUT.png [WIDTH HEIGHT]

Draws every layer of the top cell with KLayout's default colours, the
hierarchy flattened, so that the picture shows cells, wiring and the grid.
"""

import sys

import klayout.db as db
import klayout.lay as lay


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
