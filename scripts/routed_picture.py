# Picture of the routed block for the run records and the README, drawn from the GDS:
# the signal metals met1 to met4 over the cell outlines, with the macros in their own
# colour. The chip's met5 is not in the block.
#
# klayout -zz -r scripts/routed_picture.py -rd gds=GDS -rd picture=PNG [-rd size=1600]
import klayout.db as db
import klayout.lay as lay

# sky130 stream layers: (layer, datatype), fill colour, frame colour, dither pattern
layers = [
    ((235, 4), 0xf4f4f4, 0x000000, 0, "cell boundaries"),
    ((68, 20), 0x4060ff, 0x4060ff, 5, "met1"),
    ((69, 20), 0xe03030, 0xe03030, 5, "met2"),
    ((70, 20), 0x20a040, 0x20a040, 9, "met3"),
    ((71, 20), 0xb040d0, 0xb040d0, 9, "met4"),
]

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(gds, True)
layout = view.cellview(index).layout()
top = layout.top_cell()
if top is None or top.name != "mersey_nsd":
    raise SystemExit("routed_picture: the top cell of %s is not mersey_nsd" % gds)
for (number, datatype), fill, frame, dither, name in layers:
    if layout.find_layer(number, datatype) is None:
        raise SystemExit("routed_picture: %s (%d/%d) is not in %s" % (name, number, datatype, gds))
    node = lay.LayerPropertiesNode()
    node.source = "%d/%d@%d" % (number, datatype, index + 1)
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = dither
    node.name = name
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
pixels = int(globals().get("size", "1600"))
view.save_image(picture, pixels, pixels)
print("routed_picture: %s drawn to %s" % (gds, picture))
