"""Draws a GDS as a small PNG with the platform's layer colours.

Usage: gds_picture.py GDS LYP OUT.png WIDTH
"""
import sys

import klayout.db as db
import klayout.lay as lay

gds, lyp, out, width = sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4])
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, True)
view.load_layer_props(lyp)
view.max_hier()
view.zoom_fit()
box = view.box()
height = max(1, int(width * box.height() / box.width()))
view.save_image(out, width, height)
print(f"gds_picture: wrote {out} at {width} x {height}")
