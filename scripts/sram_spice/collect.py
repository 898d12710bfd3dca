#!/usr/bin/env python3
"""Per-macro SRAM timing figures from the characterization runs.

    collect.py [RESULTS_DIR] > characterization.txt

Reads, for each macro and corner, results/front_M_C.txt (front.py, bare),
results/front_M_C_wired.txt (front.py --wires), results/read_M_C.txt
(read.py, bare) and results/read_M_C_wired.txt (read.py --wires), and
prints one line per figure with the run that gave it. A missing run, a
missing figure or a read that returned the wrong data stops it.
"""
import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
MACROS = ("sky130_sram_1kbyte_1rw1r_32x256_8", "sky130_sram_1kbyte_1rw1r_8x1024_8", "sky130_sram_2kbyte_1rw1r_32x512_8")
CORNERS = {"tt": "tt_025C_1v80", "ss": "ss_100C_1v60", "ff": "ff_n40C_1v95"}
LOADS = ("1.7225", "6.8900", "27.5600")
SLEWS = ("0.04", "0.15", "0.30")


def fail(text):
    raise SystemExit(f"collect: FAIL, {text}")


def read_text(folder, name):
    path = os.path.join(folder, name)
    if not os.path.exists(path):
        fail(f"no {name} in {folder}")
    return open(path).read()


def front_figures(text, name):
    figures = {}
    for check in ("setup", "hold"):
        for edge in ("rise", "fall"):
            found = re.search(rf"^{check} data {edge} at clk0: (-?[0-9.]+) ps", text, re.M)
            if not found:
                fail(f"no {check} for data {edge} in {name}")
            figures[(check, edge)] = float(found.group(1)) / 1000
    for edge in ("rise", "fall"):
        values = []
        for slew in SLEWS:
            found = re.search(rf"^clk0 slew {slew} ns: .*?clk0->clk_buf0 {edge} ([0-9.]+) ps", text, re.M)
            if not found:
                fail(f"no clk0 {edge} to clk_buf0 at {slew} ns in {name}")
            values.append(float(found.group(1)) / 1000)
        figures[("clk_buf", edge)] = values
    for line in text.splitlines():
        # With wires the real registers sit at the near end of the clock wire, ahead of the
        # register copies at its far end: there only their hold checks apply
        if line.startswith("real register") and not line.endswith(" ok") \
                and not (name.endswith("_wired.txt") and " setup, " in line):
            fail(f"{name}: {line}")
    return figures


def read_status(text, name):
    """Mismatches of a read run and its sense enable time at port 0"""
    found = re.search(r"^read checks: (\d+) mismatches$", text, re.M)
    enable = re.search(r"^clk0 fall to s_en0 rise ([0-9.]+) ps", text, re.M)
    if not found or not enable:
        fail(f"{name} did not finish its analysis")
    return int(found.group(1)), float(enable.group(1)) / 1000


def read_figures(text, name):
    if read_status(text, name)[0]:
        fail(f"{name} did not read back the stored data")
    reads, releases, transitions = {}, {}, {}
    for match in re.finditer(r"^read port (\d) bit \d+ load ([0-9.]+) fF cycle \d row \w (rise|fall) delay (\S+) ps "
                             r"transition (\S+) ps$", text, re.M):
        port, load, edge, delay, slew = match.groups()
        if delay == "n/a" or slew == "n/a":
            # The outputs return to 0 after each rising edge that starts a read, so a read
            # of 0 after a read of 1 finds dout already low: no edge in the read phase
            if edge == "fall":
                continue
            fail(f"{name}: a rising read without a delay or transition")
        reads.setdefault((int(port), edge, load), []).append(float(delay) / 1000)
        transitions.setdefault((int(port), edge, load), []).append(float(slew) / 1000)
    for match in re.finditer(r"^release port (\d) bit \d+ load ([0-9.]+) fF edge \d from \d depart10 (\S+) ps", text, re.M):
        port, load, depart = match.groups()
        if depart != "none":
            releases.setdefault((int(port), load), []).append(float(depart) / 1000)
    enable = re.search(r"^clk0 fall to wl_en0 rise ([0-9.]+) ps", text, re.M)
    if not enable:
        fail(f"no wordline enable time in {name}")
    figures = {("wordline_enable", "rise"): [float(enable.group(1)) / 1000]}
    for port in (0, 1):
        for edge in ("rise", "fall"):
            for kind, table in (("read", reads), ("transition", transitions)):
                values = []
                for load in LOADS:
                    # a falling read without an edge of its own takes the rising one's figure
                    found = table.get((port, edge, load)) or (table.get((port, "rise", load)) if edge == "fall" else None)
                    if not found:
                        fail(f"{name}: no {kind} of port {port}, {edge}, at {load} fF")
                    values.append(max(found))
                figures[(f"{kind}{port}", edge)] = values
        values = []
        for load in LOADS:
            if (port, load) not in releases:
                fail(f"{name}: no release of port {port} at {load} fF")
            values.append(min(releases[(port, load)]))
        figures[(f"release{port}", "any")] = values
    return figures


def main():
    folder = sys.argv[1] if len(sys.argv) > 1 else os.path.join(HERE, "results")
    print("# SRAM timing per macro and corner, in ns, written by scripts/sram_spice/collect.py from the")
    print("# runs in scripts/sram_spice/results (named at the end of each line). Inputs: clk0 and data")
    print("# transitions 0.15 ns. hold/setup: data rise or fall at the pin against clk0 rising, from")
    print("# front.py, bare (the kit's netlist) and wired (with wires.py's estimate). clk_buf: clk0 to")
    print(f"# the registers' clock at clk0 transitions {' '.join(SLEWS)} ns. read and transition: clk falling")
    print(f"# to dout, the latest of all bits at each load ({' '.join(LOADS)} fF), bare run; the outputs return")
    print("# to 0 after a rising edge that starts a read, so a falling read takes the rising figure.")
    print("# read_wired: the same from the wired run, where that run read back the stored data.")
    print("# read_margin: the largest ratio of the two. release: the rising edge after a read to the first")
    print("# departure of dout by 10% of the supply, the earliest of all bits and edges at each load, bare")
    print("# run. wordline_enable: clk0 falling to wl_en0, bare run.")
    runs, lines = [], []
    for macro in MACROS:
        for short, corner in CORNERS.items():
            names = {kind: f"{kind.split('_')[0]}_{macro}_{short}{'_wired' if kind.endswith('wired') else ''}.txt"
                     for kind in ("front", "front_wired", "read", "read_wired")}
            bare = front_figures(read_text(folder, names["front"]), names["front"])
            wired = front_figures(read_text(folder, names["front_wired"]), names["front_wired"])
            read_bare = read_figures(read_text(folder, names["read"]), names["read"])
            wired_text = read_text(folder, names["read_wired"])
            mismatches, enable = read_status(wired_text, names["read_wired"])
            read_wired = None if mismatches else read_figures(wired_text, names["read_wired"])
            runs.append((macro, corner, read_bare, read_wired, mismatches, enable, names))
            rows = []
            for edge in ("rise", "fall"):
                rows.append(("hold_bare", edge, [bare[("hold", edge)]], names["front"]))
            for edge in ("rise", "fall"):
                rows.append(("hold_wired", edge, [wired[("hold", edge)]], names["front_wired"]))
            for edge in ("rise", "fall"):
                rows.append(("setup_bare", edge, [bare[("setup", edge)]], names["front"]))
            for edge in ("rise", "fall"):
                rows.append(("clk_buf", edge, bare[("clk_buf", edge)], names["front"]))
            rows.append(("wordline_enable", "rise", read_bare[("wordline_enable", "rise")], names["read"]))
            for port in (0, 1):
                for edge in ("rise", "fall"):
                    rows.append((f"read{port}", edge, read_bare[(f"read{port}", edge)], names["read"]))
                for edge in ("rise", "fall"):
                    rows.append((f"transition{port}", edge, read_bare[(f"transition{port}", edge)], names["read"]))
                rows.append((f"release{port}", "any", read_bare[(f"release{port}", "any")], names["read"]))
                if read_wired:
                    rows.append((f"read_wired{port}", "rise", read_wired[(f"read{port}", "rise")], names["read_wired"]))
            lines.append(rows)
    # The read margin: the largest ratio of the wired read to the bare one, over the runs
    # whose wired deck still reads the stored data
    ratios = [(max(w / b for w, b in zip(wired[(f"read{port}", "rise")], bare[(f"read{port}", "rise")])), macro, corner)
              for macro, corner, bare, wired, _, _, _ in runs if wired for port in (0, 1)]
    if not ratios:
        fail("no wired read run read back its data, so the read margin has no basis")
    margin, margin_macro, margin_corner = max(ratios)
    for (macro, corner, _, wired, mismatches, enable, names), rows in zip(runs, lines):
        for quantity, edge, values, source in rows:
            print(f"{macro} {corner} {quantity} {edge} {' '.join(f'{v:.4f}' for v in values)} # {source}")
        print(f"{macro} {corner} read_margin any {margin:.4f} # the largest wired/bare read ratio ({margin_macro} {margin_corner})")
        if not wired:
            print(f"# {macro} {corner}: the wired deck read back {mismatches} wrong values; its sense enable "
                  f"came {enable:.3f} ns after clk0 fell ({names['read_wired']})")


if __name__ == "__main__":
    sys.exit(main())
