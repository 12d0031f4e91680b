import fnmatch
import re
import sys

import pya


def fail(message):
    print(f"picture: {message}")
    sys.exit(1)


# cell outlines and block pins of the routed block
config = pya.LEFDEFReaderConfiguration()
config.lef_files = lefs.split()
config.paths_relative_to_cwd = True
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.produce_inst_names = True
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_pins = True
config.produce_labels = True
config.produce_lef_pins = False
config.produce_obstructions = False
config.produce_blockages = False
config.produce_placement_blockages = False
config.produce_regions = False
config.produce_routing = False
config.produce_special_routing = False
config.produce_via_geometry = False
options = pya.LoadLayoutOptions()
options.lefdef_config = config
options.warn_level = 0
block = pya.Layout()
block.read(def_file, options)
tops = block.top_cells()
if len(tops) != 1:
    fail(f"the DEF gave {len(tops)} top cells")
top = tops[0]
die = top.bbox()

# drawing layers: frame colour, fill colour and whether the fill is solid
styles = {
    "die": (0xb0b0b0, 0x000000, False),
    "cells": (0x707070, 0x707070, True),
    "macros": (0xa8cbe8, 0x2b5b8a, True),
    "names": (0xffffff, 0xffffff, True),
    "streams": (0x6ad96a, 0x6ad96a, True),
    "results": (0xffa040, 0xffa040, True),
    "control": (0x40d0ff, 0x40d0ff, True),
    "marked": (0xffe040, 0xffe040, True),
}
picture = pya.Layout()
picture.dbu = block.dbu
canvas = picture.create_cell(top.name)
layers = {name: picture.layer(number + 1, 0, name) for number, name in enumerate(styles)}
canvas.shapes(layers["die"]).insert(die)

# standard cells and macros by their outlines; marked cells are drawn a
# micron larger, so that single cells show at this scale
marked_patterns = globals().get("marked", "").split()
grown = round(1.0 / picture.dbu)
skipped = set(skip.split())
masters = set(macros.split())
found = []
cells = 0
for instance in top.each_inst():
    master = instance.cell.name
    box = instance.bbox()
    if box.empty() or master in skipped:
        continue
    if master in masters:
        found.append((instance.property(1), box))
        canvas.shapes(layers["macros"]).insert(box)
    elif any(fnmatch.fnmatchcase(instance.property(1) or "", pattern) for pattern in marked_patterns):
        canvas.shapes(layers["marked"]).insert(box.enlarged(grown, grown))
    else:
        canvas.shapes(layers["cells"]).insert(box)
        cells += 1
if not found:
    fail(f"the DEF places none of {sorted(masters)}")

# KLayout's text generator draws capitals only, so every name comes out in capitals.
generator = pya.TextGenerator.default_generator()
pitch = 1.25 * generator.dheight() / picture.dbu
capital = generator.text("H", picture.dbu, 1.0).bbox().height() * picture.dbu
largest = 4.5 / capital


def label(lines, scale, turned=False):
    region = pya.Region()
    for row, line in enumerate(reversed(lines)):
        text = generator.text(line, picture.dbu, scale)
        text.move(-text.bbox().center().x, round(row * pitch * scale))
        region += text
    if turned:
        region.transform(pya.Trans(pya.Trans.R90))
    return region


# a short name on each macro: the wrapper's name without u_ and _ram
for instance_name, box in found:
    wrapper = re.fullmatch(r"(?:.*\.)?u_(\w+?)_ram(\[\d+\])?\.u_macro", instance_name)
    if wrapper is None:
        choices = [[instance_name]]
    elif wrapper.group(2) is None:
        choices = [[wrapper.group(1)]]
    else:
        choices = [[wrapper.group(1) + wrapper.group(2)], [wrapper.group(1), wrapper.group(2)]]
    fits = []
    for turned in (False, True):
        for lines in choices:
            size = label(lines, 1.0, turned).bbox()
            scale = min(0.85 * box.width() / size.width(), 0.85 * box.height() / size.height(), largest)
            fits.append((scale, lines, turned))

    # Upright text wins unless turning the name makes it much larger.
    best = max(scale for scale, lines, turned in fits)
    scale, lines, turned = next(fit for fit in fits if fit[0] >= 0.7 * best)
    text = label(lines, scale, turned)
    text.move(box.center() - text.bbox().center())
    canvas.shapes(layers["names"]).insert(text)

# block pins, as ticks outside the die so that each pin edge reads as a bar
groups = [
    ("streams", "s_", "STREAMS IN"),
    ("results", "m_", "RESULTS OUT"),
    ("control", "", "RING, SCAN, CLOCKS, RESETS"),
]
tick = round(3.0 / picture.dbu)
half = round(0.15 / picture.dbu)
marks = {name: {} for name, prefix, caption in groups}
for layer_name in pin_layers.split():
    names = block.find_layer(f"{layer_name}.LABEL")
    if names is None:
        fail(f"the DEF has no pins on {layer_name}")
    for shape in top.shapes(names).each():
        if not shape.is_text():
            continue
        group = next(name for name, prefix, caption in groups if shape.text_string.startswith(prefix))
        point = shape.text_pos
        distances = {
            "west": point.x - die.left,
            "east": die.right - point.x,
            "south": point.y - die.bottom,
            "north": die.top - point.y,
        }
        edge = min(distances, key=distances.get)
        if edge == "west":
            mark = pya.Box(die.left - tick, point.y - half, die.left, point.y + half)
        elif edge == "east":
            mark = pya.Box(die.right, point.y - half, die.right + tick, point.y + half)
        elif edge == "south":
            mark = pya.Box(point.x - half, die.bottom - tick, point.x + half, die.bottom)
        else:
            mark = pya.Box(point.x - half, die.top, point.x + half, die.top + tick)
        canvas.shapes(layers[group]).insert(mark)
        marks[group].setdefault(edge, []).append(mark)
pins = sum(len(bar) for edges in marks.values() for bar in edges.values())
if pins == 0:
    fail(f"the DEF has no pins on {pin_layers}")

# a caption beyond the bar of each group, on the edge that holds most of its pins
gap = round(1.0 / picture.dbu)
caption_scale = 3.2 / capital
for name, prefix, caption in groups:
    if not marks[name]:
        continue
    edge, bar = max(marks[name].items(), key=lambda item: len(item[1]))
    span = pya.Box()
    for mark in bar:
        span += mark
    text = label([caption], caption_scale, edge in ("west", "east"))
    size = text.bbox()
    if edge == "west":
        place = pya.Point(span.left - gap - size.width() // 2, span.center().y)
    elif edge == "east":
        place = pya.Point(span.right + gap + size.width() // 2, span.center().y)
    elif edge == "south":
        place = pya.Point(span.center().x, span.bottom - gap - size.height() // 2)
    else:
        place = pya.Point(span.center().x, span.top + gap + size.height() // 2)
    text.move(place - size.center())
    canvas.shapes(layers[name]).insert(text)

# drawing, with three samples a pixel so that the cell rows blend into a tone
view = pya.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(picture, False)
view.clear_layers()
for number, (name, (frame, fill, solid)) in enumerate(styles.items()):
    node = pya.LayerPropertiesNode()
    node.source = f"{number + 1}/0"
    node.frame_color = frame
    node.fill_color = fill
    node.dither_pattern = 0 if solid else 1
    node.width = 1
    view.insert_layer(view.end_layers(), node)
view.max_hier()
area = canvas.bbox().enlarged(gap, gap).to_dtype(picture.dbu)
image_height = round(int(width) * area.height() / area.width())
view.save_image_with_options(out_file, int(width), image_height, 1, 3, 0, area, False)
print(f"picture: {out_file}, {width} x {image_height} pixels, {len(found)} macros, "
      f"{cells} standard cells, {pins} pins")
