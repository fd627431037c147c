import re

import pya

# Arguments come from klayout -rd: gds and def_file (the routed top), lefs (the memories' LEFs, for their sizes,
# since the kit streams them empty), out and width in pixels.
# The picture is drawn from outlines rather than from the layout's own shapes, which at the README's size blur
# into one grey field: the partitions and memories as filled boxes, the top's own cells, and the pins.
source = pya.Layout()
source.read(gds)
top = source.top_cell()
source_dbu = source.dbu

sizes = {}
for path in lefs.split():
    text = open(path).read()
    for name, macro_width, macro_height in re.findall(r"^MACRO (\S+)\s*\n.*?SIZE ([\d.]+) BY ([\d.]+)",
                                                      text, re.S | re.M):
        sizes[name] = (float(macro_width), float(macro_height))

picture = pya.Layout()
picture.dbu = 0.001
canvas = picture.create_cell("llrc_picture")

# LAYERS
# One layer for each class, drawn in this order: fill colour, frame colour, dither (0 solid, 1 none).
classes = [
    ("notch", 0xffffff, 0x9a9a9a, 1),
    ("band", 0xfbe6cf, 0xfbe6cf, 0),
    ("slice", 0xd6e4f5, 0x2a5599, 0),
    ("aligner", 0xd9eed3, 0x2e7d32, 0),
    ("index_macro", 0x7e9fd0, 0x1f3f73, 0),
    ("bank", 0x86bf83, 0x1e5e22, 0),
    ("top_cell", 0xd0701c, 0xd0701c, 0),
    ("outline", 0xffffff, 0x202020, 1),
    ("pin_read_buffer", 0xc0392b, 0xc0392b, 0),
    ("pin_decoder", 0x7b3fa0, 0x7b3fa0, 0),
    ("pin_control", 0x202020, 0x202020, 0),
    ("label", 0x202020, 0x202020, 1),
]
layers = {name: picture.layer(number + 1, 0) for number, (name, *_) in enumerate(classes)}


def box(left, bottom, right, top_edge):
    return pya.Box(round(left / picture.dbu), round(bottom / picture.dbu), round(right / picture.dbu),
                   round(top_edge / picture.dbu))


def microns(source_box):
    return [value * source_dbu for value in (source_box.left, source_box.bottom, source_box.right, source_box.top)]


# OUTLINE AND REGIONS
def_text = open(def_file).read()
corners = [(int(x) / 1000, int(y) / 1000) for x, y in
           re.findall(r"\( (-?\d+) (-?\d+) \)", re.search(r"DIEAREA (.*?);", def_text).group(1))]
outline = pya.Polygon([pya.Point(round(x / picture.dbu), round(y / picture.dbu)) for x, y in corners])
die_width = max(x for x, _ in corners)
die_height = max(y for _, y in corners)
notch_x = min(x for x, y in corners if 0 < x < die_width)
notch_y = min(y for x, y in corners if 0 < y < die_height)
canvas.shapes(layers["outline"]).insert(outline)
canvas.shapes(layers["notch"]).insert(box(notch_x, notch_y, die_width, die_height))

# PARTITIONS AND MEMORIES
partitions = {}
for instance in top.each_inst():
    name = instance.cell.name
    if name not in ("llrc_slice", "llrc_aligner"):
        continue
    left, bottom, right, top_edge = microns(instance.bbox())
    partitions.setdefault(name, []).append((left, bottom, right, top_edge))
    canvas.shapes(layers["slice" if name == "llrc_slice" else "aligner"]).insert(box(left, bottom, right, top_edge))
    for child in instance.cell.each_inst():
        memory = child.cell.name
        if memory not in sizes:
            continue
        macro_width, macro_height = sizes[memory]
        placed = pya.DBox(0, 0, macro_width, macro_height).transformed(instance.dcplx_trans * child.dcplx_trans)
        layer = layers["index_macro" if memory == "fakeram_256x128" else "bank"]
        canvas.shapes(layer).insert(box(placed.left, placed.bottom, placed.right, placed.top))

slices = sorted(partitions.get("llrc_slice", []))
aligner = partitions.get("llrc_aligner", [None])[0]
if len(slices) != 4 or aligner is None:
    raise SystemExit(f"expected four slices and one aligner in {gds}, found {len(slices)} and {len(partitions.get('llrc_aligner', []))}")
band_bottom = max(edge for *_, edge in slices)
band_top = aligner[1]
hub_left = aligner[2]
canvas.shapes(layers["band"]).insert(box(0, band_bottom, die_width, band_top))
canvas.shapes(layers["band"]).insert(box(hub_left, band_top, notch_x, die_height))

# TOP CELLS
# The top's own logic, without taps, decaps and fill.
physical = re.compile(r"^(VIA|TAPCELL|DECAP|FILLER)")
top_cells = 0
for instance in top.each_inst():
    name = instance.cell.name
    if name in ("llrc_slice", "llrc_aligner") or physical.match(name):
        continue
    canvas.shapes(layers["top_cell"]).insert(box(*microns(instance.bbox())))
    top_cells += 1

# PINS
# Each pin is drawn as a tick across the outline, long enough to show at the picture's scale.
pins_text = def_text[def_text.index("\nPINS "):def_text.index("\nEND PINS")]
tick = 3.0
for entry in re.split(r"\n\s*- ", pins_text)[1:]:
    name = entry.split()[0]
    placed = re.search(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
    if name in ("VDD", "VSS") or placed is None:
        continue
    x, y = int(placed.group(1)) / 1000, int(placed.group(2)) / 1000
    if name.startswith("rb_"):
        layer = layers["pin_read_buffer"]
    elif name.startswith("dec_"):
        layer = layers["pin_decoder"]
    else:
        layer = layers["pin_control"]
    if x < 1.0:
        shape = box(-tick, y - 0.06, tick / 2, y + 0.06)
    elif abs(x - notch_x) < 1.0:
        shape = box(notch_x - tick / 2, y - 0.06, notch_x + tick, y + 0.06)
    else:
        shape = box(x - 0.06, notch_y - tick / 2, x + 0.06, notch_y + tick)
    canvas.shapes(layer).insert(shape)

# LABELS
# Texts, drawn by the viewer in its own font at a fixed size in pixels. The viewer does not turn them, so every
# label is level, and the west pins are named outside the outline. A space shows as a dot in that font.
def label(text, x, y, align=pya.HAlign.HAlignCenter):
    shape = pya.Text(text, pya.Trans(round(x / picture.dbu), round(y / picture.dbu)))
    shape.halign = align
    shape.valign = pya.VAlign.VAlignCenter
    canvas.shapes(layers["label"]).insert(shape)


for index, (left, bottom, right, top_edge) in enumerate(slices):
    label(f"u_slice{index}", (left + right) / 2, bottom + 0.75 * (top_edge - bottom))
label("u_aligner", (aligner[0] + aligner[2]) / 2, aligner[1] + 11.0)
label("band", notch_x + 0.75 * (die_width - notch_x), (band_bottom + band_top) / 2)
label("hub", (hub_left + notch_x) / 2, band_top + 0.85 * (die_height - band_top))
label("decoder", notch_x + 0.5 * (die_width - notch_x), notch_y + 0.65 * (die_height - notch_y))
label("dec_llr", notch_x + 0.5 * (die_width - notch_x), notch_y + 8.0)
label("dec_bit", notch_x + 6.0, notch_y + 0.35 * (die_height - notch_y), pya.HAlign.HAlignLeft)
west = -6.0
label("rb_page", west, aligner[1] + 0.7 * (aligner[3] - aligner[1]), pya.HAlign.HAlignRight)
label("rb_sense", west, aligner[1] + 0.2 * (aligner[3] - aligner[1]), pya.HAlign.HAlignRight)
label("clk/scan", west, (band_bottom + band_top) / 2, pya.HAlign.HAlignRight)

# IMAGE
view = pya.LayoutView()
index = view.create_layout(False)
view.active_cellview_index = index
view.cellview(index).layout().assign(picture)
view.select_cell(view.cellview(index).layout().cell("llrc_picture").cell_index(), index)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("apply-text-trans", "true")
view.set_config("default-font-size", "2")
view.set_config("text-point-mode", "false")
view.set_config("text-color", "#202020")
for number, (name, fill, frame, dither) in enumerate(classes):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number + 1}/0@{index + 1}"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = dither
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
frame = pya.DBox(-62.0, -6.0, die_width + 6.0, die_height + 6.0)
view.zoom_box(frame)
pixels_wide = int(width)
pixels_high = round(pixels_wide * frame.height() / frame.width())
view.save_image(out, pixels_wide, pixels_high)
print(f"{out}: {pixels_wide} x {pixels_high}, {len(slices)} slices, {top_cells} top cells")
