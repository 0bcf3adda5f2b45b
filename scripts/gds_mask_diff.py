# Mask layers that differ between two layouts
#
# Usage: klayout -zz -r scripts/gds_mask_diff.py -rd before=A.gds -rd after=B.gds
#          -rd layers=KIT.lyp -rd report=OUT.txt -rd allowed=REGEX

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
        sys.exit(f"gds_mask_diff: {path} has {len(tops)} top cells")
    return layout, tops[0]


before, before_top = load(before_path)
after, after_top = load(after_path)
print(f"gds_mask_diff: {before_path} ({before_top.name}) against {after_path} ({after_top.name})")
if before.dbu != after.dbu:
    sys.exit(f"gds_mask_diff: database units differ ({before.dbu}, {after.dbu})")

# Compare every layer that either layout draws, flattened
keys = set()
for layout in (before, after):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        keys.add((info.layer, info.datatype))
rows = []
faults = 0
for layer, datatype in sorted(keys):
    regions = []
    for layout, top in ((before, before_top), (after, after_top)):
        index = layout.find_layer(layer, datatype)
        region = db.Region()
        if index is not None:
            region = db.Region(top.begin_shapes_rec(index))
        regions.append(region)
    difference = regions[0] ^ regions[1]
    name = names.get((layer, datatype), "unnamed")
    count = difference.count()
    if count == 0:
        continue
    ok = bool(allowed.match(name))
    if not ok:
        faults += 1
    rows.append(f"{layer}/{datatype} {name}: {count} differing polygons, {regions[0].count()} before, {regions[1].count()} after{'' if ok else ' NOT ALLOWED'}")
    print(rows[-1])

with open(report_path, "w") as handle:
    handle.write(f"# layers that differ between {before_path} and {after_path}\n")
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
