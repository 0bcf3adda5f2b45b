# Generate build/metal/design.json from the release 1.1 description
#
# Usage: design_json.py RELEASE_1_1_JSON RELEASE_1_1_SOURCES METAL_SOURCES PERIOD_NS RUNS OUTPUT

import json
import sys

source_path, func_dir, metal_dir, period, runs_path, output_path = sys.argv[1:7]
period = float(period)

with open(source_path) as handle:
    design = json.load(handle)


# Point a path of the release 1.1 copy at the metal copy
def patched(path):
    if not path.startswith(func_dir + "/"):
        sys.exit(f"design_json: {path} in {source_path} is not under {func_dir}")
    return metal_dir + path[len(func_dir):]


design["files"] = [patched(path) for path in design["files"]]
design["inc"] = [patched(path) for path in design["inc"]]
design["bench"]["files"] = [patched(path) for path in design["bench"]["files"]]
design["bench"]["inc"] = [patched(path) for path in design["bench"]["inc"]]
design["model"] = patched(design["model"])

# Run clk at the grade's period
clocks = [clock for clock in design["clocks"] if clock["port"] == "clk"]
if len(clocks) != 1:
    sys.exit(f"design_json: {source_path} has {len(clocks)} clocks on clk, expected 1")
clocks[0]["period_ns"] = period
clocks[0]["target_ns"] = period
design["flow"]["sdc"] = ["constraints/fast/sf_slice_func.sdc"]

# Add the metal ECO's runs, one plusargs string a line
added = []
with open(runs_path) as handle:
    for line in handle:
        line = line.strip()
        if line and not line.startswith("#"):
            added.append(line)
for plusargs in added:
    if plusargs in design["bench"]["plusargs"]:
        sys.exit(f"design_json: run '{plusargs}' is already in {source_path}")
design["bench"]["plusargs"] += added

with open(output_path, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")

print(f"design_json: clk at {period} ns, {len(design['files'])} design files, "
      f"{len(design['bench']['plusargs'])} runs ({len(added)} added) in {output_path}")
