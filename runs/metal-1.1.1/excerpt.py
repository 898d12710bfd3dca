#!/usr/bin/env python3
"""Writes an excerpt of a sign-off report.json (signoff-excerpt.txt beside
this file unless an output path is given, for the layout named third):
the frozen, equivalence, netlist
simulation (items not passed), mutant, coverage and goal items, and the
frozen check's and timing figures.

    python3 runs/metal-1.1.1/excerpt.py build/signoff/stikine_demod/report.json [OUTPUT [LAYOUT]]
"""
import json
import os
import sys

report = json.load(open(sys.argv[1]))
path = sys.argv[2] if len(sys.argv) > 2 else os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                           "signoff-excerpt.txt")
layout = sys.argv[3] if len(sys.argv) > 3 else "the metal revision 1.1.1 layout"
with open(path, "w") as out:
    out.write("Excerpt of sign-off's report.json for %s\n"
              "(written by runs/metal-1.1.1/excerpt.py; verdict %s)\n\n" % (layout, report["verdict"]))
    for name in ["lock", "frozen", "equiv", "gatesim", "mutants", "coverage", "goals"]:
        if name not in report["checks"]:
            continue
        check = report["checks"][name]
        out.write("%s %s\n" % (name, check["status"]))
        for item in check["items"]:
            if name == "gatesim" and item["status"] == "pass":
                continue
            out.write("  %s | %s\n" % (item["name"], item["text"][:260]))
        for note in check.get("notes", []) if name != "lock" else []:
            out.write("  note: %s\n" % note[:260])
    figures = report["figures"]
    for key in ["cells_added", "cells_removed", "cells_resized", "cells_moved", "nets_rerouted",
                "setup_slack_ns", "hold_slack_ns", "setup_slack_scan_shift_ss_100C_1v60_ns",
                "power_mw", "cell_area_um2"]:
        out.write("%s = %s\n" % (key, figures[key]))
