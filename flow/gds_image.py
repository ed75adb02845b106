"""Render a GDS to a PNG with the platform's layer colours.

klayout -zz -r flow/gds_image.py -rd gds_file=F -rd lyp_file=F -rd png_file=F -rd width=N
"""
import pya

view = pya.LayoutView()
view.load_layout(gds_file, True)
view.load_layer_props(lyp_file)
view.max_hier()

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
size = int(width)
view.save_image(png_file, size, int(size * 1.5))
