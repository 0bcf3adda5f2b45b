# Generate build/func/design.json from design.json for the patched sources

import json
import sys

source_path, runs_path, source_dir, output_path = sys.argv[1:5]

with open(source_path) as handle:
    design = json.load(handle)


# Point a repository path at the patched copy
def patched(path):
    return f"{source_dir}/{path}"


design["files"] = [patched(path) for path in design["files"]]
design["inc"] = [patched(path) for path in design["inc"]]
design["bench"]["files"] = [patched(path) for path in design["bench"]["files"]]
design["bench"]["inc"] = [patched(path) for path in design["bench"]["inc"]]
design["model"] = patched(design["model"])

# Add the release 1.1 runs, one plusargs string a line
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

print(f"design_json: {len(design['files'])} design files, {len(design['bench']['plusargs'])} runs ({len(added)} added) in {output_path}")
