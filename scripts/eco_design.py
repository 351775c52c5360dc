#!/usr/bin/env python3
# ============================================================================
# eco_design.py : design description of the patched sources
# ============================================================================

import json
import sys

source, root = sys.argv[1], sys.argv[2].rstrip("/")
design = json.load(open(source))


def moved(paths):
    return [root + "/" + path for path in paths]


design["files"] = moved(design["files"])
design["inc"] = moved(design["inc"])
design["bench"]["files"] = moved(design["bench"]["files"])
design["bench"]["inc"] = moved(design["bench"]["inc"])
design["bench"]["data"] = moved(design["bench"]["data"])
design["spec"] = "doc/interface.rst"
design["model"] = root + "/" + design["model"]
json.dump(design, sys.stdout, indent=2)
print()
