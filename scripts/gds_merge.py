# GDS merge

import re
import sys

import pya

# Read the arguments that klayout passes with -rd
def_file = globals()["design"]
out_file = globals()["out"]
tech_file = globals()["tech"]
lef_files = globals()["lefs"].split()
cell_files = globals()["cells"].split()
allow_empty = re.compile(globals().get("allow_empty", "^$"))
signal_cut_layers = globals().get("cut_layers", "V1 V2 V3 V4 V5 V6").split()


def fail(message):
    print(f"GDS FAIL: {message}")
    sys.exit(1)


# Read the routed DEF with the platform's layer map
# The LEF files are named in full, because the technology file gives them
# relative to the DEF's folder, and a via that no LEF defines is dropped with
# no more than a warning.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lef_files
lefdef.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cells()[0] if len(layout.top_cells()) == 1 else None
if top is None:
    fail(f"the DEF gave {len(layout.top_cells())} top cells")
print(f"read {def_file}, top cell {top.name}")

# Replace each cell's abstract with its layout, keeping cells as instances
replaced = set()
for cell_file in cell_files:
    library = pya.Layout()
    library.read(cell_file)
    for source in library.each_cell():
        target = layout.cell(source.name)
        if target is None:
            continue
        target.clear()
        target.copy_tree(source)
        replaced.add(source.name)
    print(f"read {cell_file}")

# Find the placed cells that got no layout
placed = {layout.cell(index).name for index in top.each_child_cell()}
via_cells = {name for name in placed if not re.search(r"_ASAP7_75t_|^fakeram", name)}
masters = placed - via_cells
missing = sorted(name for name in masters - replaced if not allow_empty.search(name))
empty = sorted(name for name in masters - replaced if allow_empty.search(name))
print(f"cells: {len(masters & replaced)} masters from the kit's GDS, {len(empty)} kept as abstracts ({' '.join(empty)})")
if missing:
    fail(f"{len(missing)} placed cells have no layout, first {missing[0]}")

# Copy the top cell's pin shapes to the drawn datatype
# KLayout's design rule deck reads drawn shapes only, and without this a wire
# that ends on a block pin from outside stops short of it.
drawn_layers = {}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.name:
        drawn_layers[info.name] = index
copied = 0
for name, index in drawn_layers.items():
    if not name.endswith(".PIN") or name[:-4] not in drawn_layers:
        continue
    drawn = drawn_layers[name[:-4]]
    for shape in top.shapes(index).each():
        if not shape.is_text():
            top.shapes(drawn).insert(shape)
            copied += 1
print(f"pins: {copied} shapes copied from the pin layers to the drawn layers")

# Check that the signal routes kept their vias
# Every via that a signal net of the DEF uses must stand in the GDS at least
# as often, as a cell with cut shapes.
used = {}
in_nets = False
with open(def_file) as handle:
    for line in handle:
        if line.startswith("NETS "):
            in_nets = True
        elif line.startswith("END NETS"):
            break
        elif in_nets:
            for name in re.findall(r"\)\s+([A-Za-z_]\S*)", line):
                if name not in ("NEW", "RECT", "MASK", "VIRTUAL"):
                    used[name] = used.get(name, 0) + 1
placed_vias = {}
for instance in top.each_inst():
    name = instance.cell.name
    placed_vias[name] = placed_vias.get(name, 0) + instance.size()
cut_layers = [drawn_layers[name] for name in signal_cut_layers if name in drawn_layers]
for name, count in sorted(used.items()):
    # KLayout names the cell of a DEF via VIA_ and the via's name
    cell = layout.cell(name) or layout.cell(f"VIA_{name}")
    if cell is None or not any(not cell.shapes(index).is_empty() for index in cut_layers):
        fail(f"via {name}, used {count} times by signal nets, has no cut shapes in the GDS; check that every LEF was read")
    if placed_vias.get(cell.name, 0) < count:
        fail(f"via {name} stands {placed_vias.get(cell.name, 0)} times in the GDS and {count} times in the signal nets")
print(f"vias: {sum(used.values())} signal vias of {len(used)} kinds, all in the GDS")
if not used:
    fail("the DEF has no signal vias, so it is not routed")

# Write the top cell and what it holds
save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.select_cell(top.cell_index())
layout.write(out_file, save)
print(f"wrote {out_file}")
