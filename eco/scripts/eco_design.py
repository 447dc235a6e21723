"""Writes the design file of the patched copy, with every source path under the copy's folder."""

import json
import sys

design_path, source_folder = sys.argv[1], sys.argv[2]
design = json.load(open(design_path))
design["files"] = [f"{source_folder}/{path}" for path in design["files"]]
design["bench"]["files"] = [f"{source_folder}/{path}" for path in design["bench"]["files"]]
json.dump(design, sys.stdout, indent=2)
print()
