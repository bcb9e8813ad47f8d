"""design.json of the patched copy"""

import json
import sys

source, folder, target = sys.argv[1:4]
design = json.load(open(source))

# Point the sources, bench and model at the patched copy
design["files"] = [f"{folder}/{path}" for path in design["files"]]
design["bench"]["files"] = [f"{folder}/{path}" for path in design["bench"]["files"]]
design["model"] = f"{folder}/{design['model']}"

with open(target, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
print(f"design: {target} names {len(design['files'])} patched sources")
