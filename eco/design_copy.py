#!/usr/bin/env python3
"""Design file of a patched source copy: its RTL, bench and model paths point into the copy, and
its constraints too where the revision patches them (--constraints)."""
import json
import sys

source, root, output = sys.argv[1:4]
own_constraints = "--constraints" in sys.argv[4:]
design = json.load(open(source))


def moved(path):
    return f"{root}/{path}"


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design.get("inc", [])]
bench = design["bench"]
bench["files"] = [moved(path) for path in bench["files"]]
bench["inc"] = [moved(path) for path in bench.get("inc", [])]
if "model" in design:
    design["model"] = moved(design["model"])
if own_constraints:
    design["flow"]["sdc"] = [moved(path) for path in design["flow"]["sdc"]]
json.dump(design, open(output, "w"), indent=2)
open(output, "a").write("\n")
