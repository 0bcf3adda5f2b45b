# Generate the 1.2 GHz grade's design description from the release 1.1 one
#
# The grade runs the release 1.1 sources and bench, with clk at the grade's
# period. Usage: design_json.py RELEASE_1_1_JSON PERIOD_NS OUTPUT

import json
import sys

source_path, period, output_path = sys.argv[1], float(sys.argv[2]), sys.argv[3]

with open(source_path) as handle:
    design = json.load(handle)

clocks = [clock for clock in design["clocks"] if clock["port"] == "clk"]
if len(clocks) != 1:
    sys.exit(f"design_json: {source_path} has {len(clocks)} clocks on clk, expected 1")
clocks[0]["period_ns"] = period
clocks[0]["target_ns"] = period
design["flow"]["sdc"] = ["constraints/fast/sf_slice_func.sdc"]

with open(output_path, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")

print(f"design_json: clk at {period} ns, {len(design['bench']['plusargs'])} runs in {output_path}")
