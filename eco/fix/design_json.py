# Generate the description of a release 1.4 copy from that of its release
#
# Usage: design_json.py RELEASE_JSON RELEASE_SOURCES FIX_SOURCES OUTPUT
# The copy keeps the release's clocks, constraints and runs.

import json
import sys

source_path, release_dir, fix_dir, output_path = sys.argv[1:5]

with open(source_path) as handle:
    design = json.load(handle)


# Point a path of the release copy at the patched copy
def patched(path):
    if not path.startswith(release_dir + "/"):
        sys.exit(f"design_json: {path} in {source_path} is not under {release_dir}")
    return fix_dir + path[len(release_dir):]


design["files"] = [patched(path) for path in design["files"]]
design["inc"] = [patched(path) for path in design["inc"]]
design["bench"]["files"] = [patched(path) for path in design["bench"]["files"]]
design["bench"]["inc"] = [patched(path) for path in design["bench"]["inc"]]
design["model"] = patched(design["model"])

with open(output_path, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")

clocks = ", ".join(f"{clock['port']} {clock['period_ns']} ns" for clock in design["clocks"])
print(f"design_json: {clocks}, {len(design['files'])} design files, "
      f"{len(design['bench']['plusargs'])} runs in {output_path}")
