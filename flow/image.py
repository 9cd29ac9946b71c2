import re

import pya

# COLOURS
# Registers and instantiated cells keep their unit's name and get its colour. Logic that synthesis left unnamed takes
# a light tint of its placement region, so the bands and channels show through.
units = [
    ("lanes", r"^(g_lane|u_lane_arbiter|u_dispatch)", 0x2b8a3e),
    ("fft", r"^u_fft", 0x1864ab),
    ("rotator", r"^u_rotator", 0x5f3dc4),
    ("accumulators", r"^u_beam_accum", 0xd9480f),
    ("synthesis", r"^(u_synthesis|u_beam_out)", 0xe67700),
    ("delay_lines", r"^(g_element|u_elem_in)", 0xc92a2a),
    ("register_port", r"^(u_reg_port|u_steer_table)", 0x087f5b),
]
regions = [
    ("middle_band", r"^middle_band$", 0xb2f2bb),
    ("north_band", r"^north_band$", 0xa5d8ff),
    ("channels", r"^channel_", 0xffc9c9),
    ("free", r"", 0xced4da),
]

# GROUPS
# The DEF lists the members of each group, and each group's region box.
group_of = {}
region_boxes = []
with open(def_file) as source:
    text = source.read()
groups = re.search(r"^GROUPS \d+ ;(.*?)^END GROUPS", text, re.S | re.M)
if groups:
    for entry in groups.group(1).split("\n    - ")[1:]:
        words = entry.split("+")[0].split()
        for member in words[1:]:
            group_of[member.replace("\\", "")] = words[0]
boxes = re.search(r"^REGIONS \d+ ;(.*?)^END REGIONS", text, re.S | re.M)
if boxes:
    for x0, y0, x1, y1 in re.findall(r"\( (\d+) (\d+) \) \( (\d+) (\d+) \)", boxes.group(1)):
        region_boxes.append(pya.Box(int(x0), int(y0), int(x1), int(y1)))
del text

# LAYOUT
# The kit's cells are foreign, so only LEF geometry (mode 1) gives them an outline.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
config = options.lefdef_config
config.macro_resolution_mode = 1
config.instance_property_name = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "998/0"
config.map_file = ""
options.lefdef_config = config
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# One flat cell with a layer for each colour, so the view draws boxes and no cell hierarchy.
picture = pya.Layout()
picture.dbu = layout.dbu
canvas = picture.create_cell(top.name)
classes = units + regions
layers = {name: picture.layer(index + 1000, 0) for index, (name, _, _) in enumerate(classes)}
macro_layer = picture.layer(999, 0)
frame_layer = picture.layer(997, 0)
for instance in top.each_inst():
    box = instance.bbox()
    if box.empty() or instance.cell.name.startswith("VIA"):
        continue
    if box.width() > 100 / layout.dbu:
        canvas.shapes(macro_layer).insert(box)
        continue
    name = str(instance.property(1) or "").replace("\\", "")
    chosen = None
    for unit, pattern, _ in units:
        if re.match(pattern, name):
            chosen = unit
            break
    if chosen is None:
        group = group_of.get(name, "")
        chosen = next(region for region, pattern, _ in regions if re.match(pattern, group))
    canvas.shapes(layers[chosen]).insert(box)
for box in region_boxes:
    canvas.shapes(frame_layer).insert(box)

# PICTURE
# Region tints go first, so unit colours are drawn over them.
view = pya.LayoutView()
view.show_layout(picture, False)
view.clear_layers()
order = regions + units + [("macros", None, 0x343a40), ("frames", None, 0x000000)]
for name, _, colour in order:
    node = pya.LayerPropertiesNode()
    index = {"macros": macro_layer, "frames": frame_layer}.get(name, layers.get(name))
    node.source_cellview = 0
    node.source_layer_index = index
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 1 if name == "frames" else 0
    node.name = name
    view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(image_file, 1600, 1600)
