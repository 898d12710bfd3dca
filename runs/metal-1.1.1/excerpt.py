#!/usr/bin/env python3
"""Writes signoff-excerpt.txt beside this file from a sign-off report.json:
the frozen, equivalence, netlist simulation (items not passed), mutant,
coverage and goal items, and the frozen check's and timing figures.

    python3 runs/metal-1.1.1/excerpt.py build/signoff/stikine_demod/report.json
"""
import json
import os
import sys

report = json.load(open(sys.argv[1]))
path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "signoff-excerpt.txt")
with open(path, "w") as out:
    out.write("Excerpt of sign-off's report.json for the metal revision 1.1.1 layout\n"
              "(written by excerpt.py beside this file; verdict %s)\n\n" % report["verdict"])
    for name in ["frozen", "equiv", "gatesim", "mutants", "coverage", "goals"]:
        check = report["checks"][name]
        out.write("%s %s\n" % (name, check["status"]))
        for item in check["items"]:
            if name == "gatesim" and item["status"] == "pass":
                continue
            out.write("  %s | %s\n" % (item["name"], item["text"][:260]))
        for note in check.get("notes", []):
            out.write("  note: %s\n" % note[:260])
    figures = report["figures"]
    for key in ["cells_added", "cells_removed", "cells_resized", "cells_moved", "nets_rerouted",
                "setup_slack_ns", "hold_slack_ns", "setup_slack_scan_shift_ss_100C_1v60_ns",
                "power_mw", "cell_area_um2"]:
        out.write("%s = %s\n" % (key, figures[key]))
