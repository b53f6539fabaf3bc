# ===========================================================================
# layout_picture.py: small PNG of a GDS for the run records
# ===========================================================================
import os
import sys

import klayout.lay as lay

gds, png = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 900
markers = sys.argv[4] if len(sys.argv) > 4 else None
window = [float(value) for value in sys.argv[5].split(",")] if len(sys.argv) > 5 else None
layer_properties = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "sg13g2.lyp")

view = lay.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(layer_properties)

# Cell outlines and fill obscure the routing; show metal, vias and macros only
for layer in view.each_layer():
    layer.visible = any(name in layer.source or name in layer.name
                        for name in ("Metal", "TopMetal", "Via", "Cont")) or layer.source.startswith("189/")

# Marked cells as squares of 10 um (3 um in a window) on layers of their own, drawn in bright colours
if markers:
    import klayout.db as db
    layout = view.cellview(0).layout()
    top = view.cellview(0).cell
    colours = {"spare": 0x00E0FF, "diode": 0xFFFFFF, "buffer": 0xFFD000, "used": 0xFF3030}
    half = 1.5 if window else 5.0
    numbers = {}
    with open(markers) as file:
        for line in file:
            kind, *box = line.split()
            x0, y0, x1, y1 = map(float, box)
            if kind not in numbers:
                numbers[kind] = layout.layer(db.LayerInfo(900 + len(numbers), 0, kind))
            x, y = (x0 + x1) / 2, (y0 + y1) / 2
            top.shapes(numbers[kind]).insert(db.DBox(x - half, y - half, x + half, y + half))
    for kind, number in numbers.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{900 + list(numbers).index(kind)}/0@1"
        properties.fill_color = colours.get(kind, 0xFFFFFF)
        properties.frame_color = colours.get(kind, 0xFFFFFF)
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)

view.max_hier()
if window:
    import klayout.db as db
    view.zoom_box(db.DBox(*window))
    height = int(width * (window[3] - window[1]) / (window[2] - window[0]))
else:
    view.zoom_fit()
    box = view.cellview(0).cell.bbox()
    height = int(width * box.height() / max(box.width(), 1))
view.save_image(png, width, height)
print(f"layout_picture: {png} ({width} x {height}) from {gds}")
