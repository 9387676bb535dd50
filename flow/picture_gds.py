# A picture of a finished layout: klayout -zz -r flow/picture_gds.py -rd gds=build/conv_top/final.gds -rd png=OUT.png
# (runs/conv_top_t22.png was written so from run T22's GDS).
import pya
view = pya.LayoutView()
view.load_layout(gds, True)
view.max_hier()
view.set_config("background-color", "#000000")
view.zoom_fit()
view.save_image(png, 900, 900)
