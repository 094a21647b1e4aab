# ----------------------------------------------------------------------
# design_json.py
# design.json naming the patched sources
# ----------------------------------------------------------------------

import json
import sys

design_file, source, tests = sys.argv[1], sys.argv[2], sys.argv[3:]
design = json.load(open(design_file))


def moved(path):
    if path.startswith("rtl/") or path.startswith("tb/"):
        return f"{source}/{path}"
    return path


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["bench"]["plusargs"] += [f"+test={test}" for test in tests]
json.dump(design, sys.stdout, indent=2)
print()
