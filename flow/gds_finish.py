# ============================================================================
# gds_finish.py : draw the port pins as metal, layout picture
# ============================================================================

# Run as: klayout -zz -rd gds=GDS -rd png=PNG [-rd lyp=LYP] -r flow/gds_finish.py
# The GDS is rewritten in place.

import klayout.db as db
import klayout.lay as lay

# ----------------------------------------------------------------------------
# Pins as drawn metal
# ----------------------------------------------------------------------------

# The merged layout carries the ports' pin shapes on the pin purpose only.
# A copy on the drawing purpose makes the wire that reaches each pin from
# outside the block land on metal, which the layout deck checks too.
PIN_DATATYPE = 251
DRAWN_DATATYPE = 0

layout = db.Layout()
layout.read(gds)
top = layout.top_cell()

copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != PIN_DATATYPE or info.layer > 100:
        continue
    pins = top.shapes(index)
    if pins.is_empty():
        continue
    drawn = layout.layer(info.layer, DRAWN_DATATYPE)
    for shape in pins.each():
        top.shapes(drawn).insert(shape)
        copied += 1
layout.write(gds)
print(f"pins: {copied} port pin shapes copied to the drawing purpose")

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

# Signal metals only, in colours of their own: the wells, implants and power
# mesh would cover the whole core.
colours = {30: 0x3060ff, 40: 0x20c040, 50: 0xff3030, 60: 0xffd020, 70: 0xd040ff}

view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.load_layout(gds)
view.clear_layers()
for layer, colour in colours.items():
    node = lay.LayerProperties()
    node.source = f"{layer}/{DRAWN_DATATYPE}@1"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 1
    node.transparent = True
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(png, 800, 640)
print(f"picture: {png}")
