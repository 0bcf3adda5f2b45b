# Mask layers that differ between two layouts
#
# Usage: klayout -zz -r scripts/gds_mask_diff.py -rd before=A.gds -rd after=B.gds
#          -rd layers=KIT.lyp -rd report=OUT.txt -rd allowed=REGEX
#
# The layouts are compared by hierarchy: the top cell's own shapes layer by
# layer, its instances by cell and placement, and every cell's own shapes.
# A changed instance counts against every layer that its cell draws.

import re
import sys
import klayout.db as db

before_path = globals()["before"]
after_path = globals()["after"]
report_path = globals()["report"]
allowed = re.compile(globals()["allowed"])

# Name each layer and datatype as the kit's layer properties do
names = {}
with open(globals()["layers"]) as handle:
    text = handle.read()
for name, source in re.findall(r"<name>([^<]*)</name>\s*<source>([^<@]*)@", text):
    layer, datatype = source.split("/")
    names[(int(layer), int(datatype))] = " ".join(name.split("/")[-1].split()[1:]) or name.strip()


def load(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"gds_mask_diff: FAIL {path} has {len(tops)} top cells")
    return layout, tops[0]


def own_shapes(layout, cell):
    shapes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        region = db.Region(cell.shapes(index))
        if not region.is_empty():
            shapes[(info.layer, info.datatype)] = region
    return shapes


def drawn_layers(layout, cell, memo):
    if cell.cell_index() in memo:
        return memo[cell.cell_index()]
    layers = set(own_shapes(layout, cell).keys())
    for child in cell.each_child_cell():
        layers |= drawn_layers(layout, layout.cell(child), memo)
    memo[cell.cell_index()] = layers
    return layers


def instances(layout, top):
    placed = {}
    for inst in top.each_inst():
        key = (inst.cell.name, str(inst.dcplx_trans), inst.na, inst.nb)
        placed[key] = placed.get(key, 0) + 1
    return placed


before, before_top = load(before_path)
after, after_top = load(after_path)
print(f"gds_mask_diff: {before_path} ({before_top.name}) against {after_path} ({after_top.name})")
if before.dbu != after.dbu:
    sys.exit(f"gds_mask_diff: FAIL database units differ ({before.dbu}, {after.dbu})")
differences = {}

# Compare the top cell's own shapes layer by layer
before_shapes = own_shapes(before, before_top)
after_shapes = own_shapes(after, after_top)
for key in sorted(set(before_shapes) | set(after_shapes)):
    difference = before_shapes.get(key, db.Region()) ^ after_shapes.get(key, db.Region())
    if not difference.is_empty():
        differences.setdefault(key, []).append(f"{difference.count()} polygons of the top cell")
print(f"gds_mask_diff: top cell shapes compared on {len(set(before_shapes) | set(after_shapes))} layers")

# Compare the placed instances, and charge each changed one to its cell's layers
before_placed = instances(before, before_top)
after_placed = instances(after, after_top)
changed = {}
for key in set(before_placed) | set(after_placed):
    if before_placed.get(key, 0) != after_placed.get(key, 0):
        changed[key[0]] = changed.get(key[0], 0) + 1
print(f"gds_mask_diff: {sum(before_placed.values())} and {sum(after_placed.values())} instances, {sum(changed.values())} placements differ")
memo_before = {}
memo_after = {}
for cell_name, count in sorted(changed.items()):
    layers = set()
    for layout, memo in ((before, memo_before), (after, memo_after)):
        cell = layout.cell(cell_name)
        if cell is not None:
            layers |= drawn_layers(layout, cell, memo)
    for key in layers:
        differences.setdefault(key, []).append(f"{count} placements of {cell_name}")

# Compare every cell that both layouts hold, by its own shapes
compared = 0
for cell in before.each_cell():
    if cell.cell_index() == before_top.cell_index():
        continue
    twin = after.cell(cell.name)
    if twin is None:
        continue
    compared += 1
    one = own_shapes(before, cell)
    two = own_shapes(after, twin)
    for key in set(one) | set(two):
        if not (one.get(key, db.Region()) ^ two.get(key, db.Region())).is_empty():
            differences.setdefault(key, []).append(f"cell {cell.name}")
print(f"gds_mask_diff: {compared} cells compared by their own shapes")

# Report each layer that differs, and fail on any outside the allowed ones
rows = []
faults = 0
for key in sorted(differences):
    name = names.get(key, "unnamed")
    ok = bool(allowed.match(name))
    if not ok:
        faults += 1
    causes = differences[key]
    rows.append(f"{key[0]}/{key[1]} {name}: {'; '.join(causes[:3])}{' and more' if len(causes) > 3 else ''}{'' if ok else ' NOT ALLOWED'}")
    print(rows[-1])
with open(report_path, "w") as handle:
    handle.write(f"# layers that differ between {before_path} and {after_path}, written by scripts/gds_mask_diff.py\n")
    for row in rows:
        handle.write(row + "\n")
print(f"gds_mask_diff: {len(rows)} layers differ, {faults} outside {allowed.pattern}")
if not rows:
    print("gds_mask_diff: FAIL the layouts do not differ")
    sys.exit(1)
if faults:
    print("gds_mask_diff: FAIL")
    sys.exit(1)
print("gds_mask_diff: PASS")
