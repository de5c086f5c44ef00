# Layout picture: klayout -zz -r flow/render.py -rd boxes_path=STAGE.boxes -rd png_path=STAGE.png
import pya

# Cells by the unit in their name, first match wins
UNITS = [
    ("u_labeler.u_alt.", "label table", 0xd62728),
    ("u_labeler.", "labeller", 0xff7f0e),
    ("u_stats.", "stats", 0x9467bd),
    ("g_lane", "lanes", 0x2ca02c),
    ("u_lsq.", "lsq", 0x17becf),
    ("u_solver.", "solver", 0x8c564b),
    ("u_kept.", "kept", 0xbcbd22),
    ("u_stream_in.", "stream_in", 0x1f77b4),
    ("u_nbhd.", "nbhd", 0xe377c2),
    ("u_ring_node.", "ring_node", 0x7f7f7f),
    ("u_map_out.", "outputs", 0x393b79),
    ("u_mdl_out.", "outputs", 0x393b79),
    ("u_mbist.", "mbist", 0x637939),
]
OTHER = ("other logic", 0xc7c7c7)
MACRO = ("SRAM", 0x4a6fa5)
TAP = ("taps", 0x000000)
BLOCKAGE = ("keep-out", 0xff0000)
REGION = ("label table region", 0xd62728)
PIN = ("pins", 0xe6a800)
DIE = ("die", 0x000000)

picture = pya.Layout()
picture.dbu = 0.001
view_cell = picture.create_cell("view")
layers = {}


def layer(style):
    if style not in layers:
        layers[style] = picture.layer(len(layers) + 1, 0, style[0])
    return layers[style]


with open(boxes_path) as boxes:
    for line in boxes:
        kind, name, left, bottom, right, top = line.split()
        box = pya.Box(int(left), int(bottom), int(right), int(top))
        if kind == "cell":
            style = next(((label, colour) for prefix, label, colour in UNITS if name.startswith(prefix)), OTHER)
        else:
            style = {"die": DIE, "macro": MACRO, "tap": TAP, "blockage": BLOCKAGE, "region": REGION, "pin": PIN}[kind]
        if kind == "pin":
            box = box.enlarged(400, 400)
        view_cell.shapes(layer(style)).insert(box)
        if kind == "die":
            outline = box

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(picture, False)
view.add_missing_layers()
for properties in view.each_layer():
    style = next((style for style in layers if style[0] == properties.source_name), ("die", 0x000000))
    properties.fill_color = style[1]
    properties.frame_color = style[1]
    properties.dither_pattern = {"die": 1, "label table region": 1, "keep-out": 5}.get(style[0], 0)
    properties.width = 2 if style[0] in ("die", "label table region", "keep-out") else 0
view.max_hier()
view.zoom_fit()
view.save_image(png_path, 900, int(900 * outline.height() / outline.width()))
