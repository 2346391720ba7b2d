# Layout picture of a level for the README, run as:
#   klayout -zz -r scripts/layout_picture.py -rd gds=GDS -rd png=PNG [-rd width=800] [-rd cells=1]
import pya

gds = gds  # noqa: F821 (set by -rd)
png = png  # noqa: F821
width = int(globals().get("width", 800))
cells = globals().get("cells", "0") == "1"

view = pya.LayoutView()
view.load_layout(gds, 0)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# Metal only, so that macros, straps and channels read at a small size
layers = [
    ("68/20", 0x4060c0),   # met1
    ("69/20", 0xc04040),   # met2
    ("70/20", 0x40a040),   # met3
    ("71/20", 0xc0a020),   # met4
    ("72/20", 0x8040a0),   # met5
]
# With cells=1, local interconnect alone, which shows where the cells stand,
# and met4 for the macros' pins and straps
if cells:
    layers = [("67/20", 0x404040), ("71/20", 0xe0c080)]
view.clear_layers()
for source, color in layers:
    props = pya.LayerPropertiesNode()
    props.source = source
    props.fill_color = color
    props.frame_color = color
    props.dither_pattern = 1
    view.insert_layer(view.end_layers(), props)

box = view.active_cellview().cell.dbbox()
height = int(width * box.height() / box.width())
view.zoom_box(box)
view.save_image(png, width, height)
print(f"wrote {png} ({width} x {height})")
