#!/usr/bin/env python3
# Design file of the patched copy

import json
import sys

source, root = sys.argv[1], sys.argv[2]
with open(source) as handle:
    design = json.load(handle)

# Point the RTL, bench, vectors and model at the copy
design["files"] = [f"{root}/{path}" for path in design["files"]]
design["bench"]["files"] = [f"{root}/{path}" for path in design["bench"]["files"]]
design["bench"]["data"] = [f"{root}/{path}" for path in design["bench"]["data"]]
design["model"] = f"{root}/{design['model']}"

# Read the vectors from the copy
design["bench"]["plusargs"] = [f"{args} +cases={root}/tests/cases" for args in design["bench"]["plusargs"]]
print(json.dumps(design, indent=2))
