import re
import sys

import pya


def fail(message):
    print(f"gds: {message}")
    sys.exit(1)


# the DEF's wiring, with the layer map of the platform's technology file
technology = pya.Technology()
technology.load(layer_map)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lefs.split()
config.paths_relative_to_cwd = True
config.read_lef_with_def = False
config.macro_resolution_mode = 2
layout = pya.Layout()
layout.read(def_file, options)
tops = layout.top_cells()
if len(tops) != 1:
    fail(f"the DEF gave {len(tops)} top cells")
top = tops[0]

# cell layouts; a cell that the DEF places takes the shapes of the same name
for path in gds.split():
    layout.read(path)
used = set(top.called_cells())
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# Only the SRAMs may stay empty: they have no layout in the kit.
empty_allowed = re.compile(empty)
missing = []
for index in used:
    cell = layout.cell(index)
    if cell.is_empty() or cell.bbox().empty():
        if not empty_allowed.fullmatch(cell.name):
            missing.append(cell.name)
if missing:
    fail(f"{len(missing)} cells have no layout, such as {sorted(missing)[:5]}")

# every component of the DEF is an instance in the GDS
with open(def_file) as handle:
    components = None
    for line in handle:
        found = re.match(r"\s*COMPONENTS\s+(\d+)\s*;", line)
        if found:
            components = int(found.group(1))
            break
if components is None:
    fail("the DEF has no COMPONENTS section")
# Placed cells carry their DEF name as a property; vias carry none.
instances = sum(1 for instance in top.each_inst() if instance.property(1) is not None)
if instances != components:
    fail(f"{instances} instances in the GDS against {components} components in the DEF")

# nothing on M7 within a wire and its spacing of a reserved track
m7 = layout.find_layer(70, 0)
if m7 is None:
    fail("the layout has no M7 layer (70/0)")
metal = pya.Region(top.begin_shapes_rec(m7))
reserved = pya.Region()
pitch = round(float(reserved_pitch) / layout.dbu)
# half the M7 wire width and the M7 spacing
reach = round((0.016 + 0.032) / layout.dbu)
box = top.bbox()
x = round(float(reserved_offset) / layout.dbu)
tracks = 0
while x <= box.right:
    reserved.insert(pya.Box(x - reach, box.bottom, x + reach, box.top))
    x += pitch
    tracks += 1
blocked = metal & reserved
if not blocked.is_empty():
    first = blocked.bbox().to_dtype(layout.dbu)
    fail(f"{blocked.count()} M7 shapes lie on reserved tracks, within {first}")

save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.select_cell(top.cell_index())
layout.write(out_file, save)
print(f"gds: {out_file}, top cell {top.name}, {instances} instances, "
      f"{len(used)} cells, {tracks} reserved M7 tracks clear")
