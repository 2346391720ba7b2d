# Picture of the region that an ECO changed, with its cells marked, run as:
#   klayout -zz -r scripts/eco_picture.py -rd gds=GDS -rd boxes=TXT -rd png=PNG [-rd width=900]
# TXT holds one cell a line: kind (new or spare), then its box in um. The picture frames the new cells.
import pya

gds = gds  # noqa: F821 (set by -rd)
boxes = boxes  # noqa: F821
png = png  # noqa: F821
width = int(globals().get("width", 900))

view = pya.LayoutView()
view.load_layout(gds, 0)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
layout = view.active_cellview().layout()
top = view.active_cellview().cell

# Marked cells on layers of their own
marks = {"new": (layout.layer(1001, 0), 0xe02020), "spare": (layout.layer(1002, 0), 0x2060e0)}
window = None
with open(boxes) as handle:
    for line in handle:
        kind, *corners = line.split()
        box = pya.DBox(*[float(value) for value in corners])
        # Marks of at least 6 um, so that a cell shows at the picture's scale
        mark = box.enlarged(max(0.0, (6.0 - box.width()) / 2), max(0.0, (6.0 - box.height()) / 2))
        top.shapes(marks[kind][0]).insert(mark)
        if kind == "new":
            window = box if window is None else window + box
if window is None:
    raise SystemExit(f"{boxes}: no new cells")

# Cells' local interconnect and met1 in grey under the marks
view.clear_layers()
layers = [("67/20", 0xb0b0b0), ("68/20", 0xd0d0e0)]
for number, (layer, color) in marks.items():
    info = layout.get_info(layer)
    layers.append((f"{info.layer}/{info.datatype}", color))
for source, color in layers:
    props = pya.LayerPropertiesNode()
    props.source = source
    props.fill_color = color
    props.frame_color = color
    props.dither_pattern = 0 if source.startswith("100") else 1
    view.insert_layer(view.end_layers(), props)

window = window.enlarged(20, 20)
height = int(width * window.height() / window.width())
view.zoom_box(window)
view.save_image(png, width, height)
print(f"wrote {png} ({width} x {height})")
