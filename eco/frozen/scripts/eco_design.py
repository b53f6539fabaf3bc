#!/usr/bin/env python3
# ===========================================================================
# eco_design.py: design description of a patched source copy
# ===========================================================================
"""Rewrite the copied design.json so that every file held in the copy is read
from it. Files that the copy does not hold (test data, the specification) keep
their paths in the checkout."""
import json
import os
import sys

copy = sys.argv[1]
design = json.load(open(os.path.join(copy, "design.json")))


def rebase(path):
    if os.path.exists(os.path.join(copy, path)):
        return os.path.join(copy, path)
    return path


design["files"] = [rebase(path) for path in design["files"]]
design["bench"]["files"] = [rebase(path) for path in design["bench"]["files"]]
design["model"] = rebase(design["model"])
json.dump(design, open(os.path.join(copy, "design.json"), "w"), indent=2)
print(f"eco_design: {copy}/design.json, {len(design['files'])} RTL files")
