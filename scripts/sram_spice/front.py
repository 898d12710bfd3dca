#!/usr/bin/env python3
"""Clock-tree delay and input setup/hold of the macro's input registers.

The bank is removed from the top cell (see README), which leaves the clock buffer,
the control logic and every input register with its exact clock load.
"""
import argparse
import os
import re
import subprocess
import sys
import time

from common import CORNERS, HERE, PDK, read_macro

WORK = os.path.join(HERE, "front")
FLOP = "sky130_fd_bd_sram__openram_dff"
PERIOD = 4e-9
EDGES = (1e-9, 5e-9)


def subckt_blocks(text):
    blocks = {}
    order = []
    name = None
    for line in text.splitlines():
        words = line.split()
        if words and words[0].lower() == ".subckt":
            name = words[1]
            blocks[name] = [line]
            order.append(name)
        elif name:
            blocks[name].append(line)
            if words and words[0].lower() == ".ends":
                name = None
    return blocks, order


def children(block):
    found = set()
    for line in block:
        if line[:1] in "Xx":
            words = [w for w in line.split() if "=" not in w]
            found.add(words[-1])
    return found


def read_wires(path):
    """Added capacitance (F) and length (um) by net kind, from wires.py's output"""
    wires = {}
    for line in open(path):
        words = line.split("#")[0].split()
        if len(words) == 5:
            wires[words[0]] = (float(words[4]) * 1e-15, float(words[1]))
    return wires


# met2 sheet resistance of the kit's technology LEF over the minimum width
ROUTE_OHM_PER_UM = 0.125 / 0.14
TOP_NETS = ("clk_buf0", "clk_buf1", "s_en0", "s_en1", "p_en_bar0", "p_en_bar1", "wl_en0", "wl_en1", "w_en0")


def wire_lines(wires):
    """The estimate's capacitance on the control nets of the top cell, and on the clock
    buffer's output a resistor to a far node with half the capacitance again, which the
    register copies take their clock from"""
    lines = []
    for net in TOP_NETS:
        if net not in wires:
            raise SystemExit(f"front: no {net} in the wiring estimate")
        farads, length = wires[net]
        lines.append(f"Cwire_{net} {net} vssd1 {farads:.4e}")
        if net == "clk_buf0":
            lines.append(f"Rwire_{net} {net} {net}_far {length * ROUTE_OHM_PER_UM:.1f}")
            lines.append(f"Cwire_{net}_far {net}_far vssd1 {farads / 2:.4e}")
    return lines


def front_netlist(macro, wires=None):
    """Top cell without the bank, bus brackets renamed, only the cells still in use."""
    text, pins = read_macro(macro)
    blocks, order = subckt_blocks(text)
    top = []
    for line in blocks[macro]:
        if line.startswith("Xbank0 "):
            # The bank drives the replica bitlines, which idle at the supply.
            top += ["Vrbl0 rbl_bl0 vccd1 0", "Vrbl1 rbl_bl1 vccd1 0"]
            continue
        if not line.startswith("*"):
            line = re.sub(r"(\w+)\[(\d+)\]", r"\1_\2", line)
        if wires and line.split()[:1] == [".ENDS"]:
            top += wire_lines(wires)
        top.append(line)
    blocks[macro] = top

    keep = set()
    pending = [macro]
    while pending:
        name = pending.pop()
        if name in keep or name not in blocks:
            continue
        keep.add(name)
        pending += children(blocks[name])
    path = os.path.join(WORK, f"{macro}_front{'_wired' if wires else ''}.spice")
    with open(path, "w") as handle:
        for name in order:
            if name in keep:
                handle.write("\n".join(blocks[name]) + "\n\n")
    return path, [re.sub(r"\[(\d+)\]", r"_\1", p) for p in pins]


def pwl(points):
    return " ".join(f"{t * 1e9:.5f}n {v:.4f}" for t, v in points)


def clock_points(vdd, ramp):
    points = [(0.0, 0.0)]
    for rise in EDGES:
        fall = rise + PERIOD / 2
        points += [(rise - ramp / 2, 0.0), (rise + ramp / 2, vdd), (fall - ramp / 2, vdd), (fall + ramp / 2, 0.0)]
    return points


def step_points(vdd, ramp, start_level, changes):
    level = vdd if start_level else 0.0
    points = [(0.0, level)]
    for time, value in changes:
        new = vdd if value else 0.0
        points += [(time - ramp / 2, level), (time + ramp / 2, new)]
        level = new
    return points


def data_changes(check, value, offset):
    """Edge 1 loads ~value. Setup: data goes to value at edge 2 + offset.

    Hold: data goes to value at the clock fall after edge 1 and back to ~value at edge 2 + offset.
    """
    if check == "setup":
        return [(EDGES[1] + offset, value)]
    return [(EDGES[0] + PERIOD / 2, value), (EDGES[1] + offset, 1 - value)]


def macro_instance(name, pins, macro, vdd, sources):
    lines = [f"X{name} " + " ".join(f"{name}_{p}" if p not in ("vccd1", "vssd1") else p for p in pins) + f" {macro}"]
    for pin in pins:
        if pin in ("vccd1", "vssd1") or pin.startswith("dout"):
            continue
        if pin in sources:
            lines.append(f"V{name}_{pin} {name}_{pin} 0 PWL({pwl(sources[pin])})")
        else:
            level = vdd if pin in ("csb1", "web0") else 0.0
            lines.append(f"V{name}_{pin} {name}_{pin} 0 {level}")
    return lines


def write_deck(path, title, corner, netlist, body, probes):
    vdd, temp = CORNERS[corner]
    stop = EDGES[1] + 3.0e-9
    lines = [f"* {title}, {corner} {vdd} V {temp} C",
             f".lib \"{PDK}/sky130A/libs.tech/ngspice/sky130.lib.spice\" {corner}",
             f".temp {temp}",
             ".option scale=1e-6",
             f".include {netlist}",
             "",
             f"Vsupply vccd1 0 {vdd}",
             "Vground vssd1 0 0"]
    lines += body
    lines += [".save " + " ".join(f"v({p})" for p in probes),
              f".tran 2p {stop * 1e9:.4f}n",
              ".control",
              "set wr_singlescale",
              "set wr_vecnames",
              "run",
              "rusage totiter traniter tranpoints tranaccept trantime",
              f"wrdata {path}.dat " + " ".join(f"v({p})" for p in probes),
              "quit",
              ".endc",
              ".end"]
    with open(path + ".sp", "w") as handle:
        handle.write("\n".join(lines) + "\n")


def run(path):
    start = time.time()
    with open(path + ".log", "w") as log:
        subprocess.run(["ngspice", "-b", path + ".sp"], stdout=log, stderr=subprocess.STDOUT, check=False, cwd=HERE)
    return load(path + ".dat"), time.time() - start


def load(path):
    with open(path) as handle:
        names = handle.readline().split()
        rows = [[float(x) for x in line.split()] for line in handle if line.strip()]
    return {name: [row[k] for row in rows] for k, name in enumerate(names)}


def crossing(times, values, level, after, rising):
    for k in range(1, len(times)):
        if times[k] < after:
            continue
        a, b = values[k - 1], values[k]
        if (rising and a < level <= b) or (not rising and a > level >= b):
            return times[k - 1] + (level - a) * (times[k] - times[k - 1]) / (b - a)
    return None


def value_at(times, values, when):
    for k in range(1, len(times)):
        if times[k] >= when:
            return values[k]
    return values[-1]


CASES = [("setup", 1), ("setup", 0), ("hold", 1), ("hold", 0)]


def sweep_body(vdd, ramp, offsets, master, clock="clk_buf0"):
    """Copies of the input register clocked by a buffered copy of the master macro's clk_buf0
    (with wires, of its far node).

    The copy is an ideal voltage source, so the extra registers add no load to the real clock net.
    """
    body = [f"Eclk clk_copy 0 {master}.{clock} 0 1"]
    names = []
    for check, value in CASES:
        for k, offset in enumerate(offsets[(check, value)]):
            name = f"{check}{value}_{k}"
            body.append(f"X{name} d_{name} q_{name} clk_copy vccd1 vssd1 {FLOP}")
            body.append(f"V{name} d_{name} 0 PWL({pwl(step_points(vdd, ramp, 1 - value, data_changes(check, value, offset)))})")
            names.append((check, value, offset, name))
    return body, names


def judge(data, names, vdd):
    """Offset of the last pass for each case (setup: data change before the edge, hold: after)."""
    times = data["time"]
    results = {}
    for check, value in CASES:
        rows = []
        for c, v, offset, name in names:
            if (c, v) != (check, value):
                continue
            q = data[f"v(q_{name})"]
            before = value_at(times, q, EDGES[1] - 0.3e-9) > vdd / 2
            after = value_at(times, q, EDGES[1] + 2.0e-9) > vdd / 2
            if before != bool(1 - value):
                raise RuntimeError(f"{name} did not load its start value")
            captured_new = after == bool(value)
            rows.append((offset, captured_new))
        rows.sort()
        passing = [o for o, good in rows if good]
        failing = [o for o, good in rows if not good]
        if not passing or not failing:
            results[(check, value)] = None
        elif check == "setup":
            # data changes offset after the edge: the last pass below the first failure
            first_fail = min(failing)
            below = [o for o in passing if o < first_fail]
            results[(check, value)] = (max(below), first_fail, sum(1 for o in passing if o > first_fail)) if below else None
        else:
            # data changes back offset after the edge: the first pass above the last failure
            last_fail = max(failing)
            above = [o for o in passing if o > last_fail]
            results[(check, value)] = (last_fail, min(above), sum(1 for o in passing if o < last_fail)) if above else None
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--macro", default="sky130_sram_2kbyte_1rw1r_32x512_8")
    parser.add_argument("--corner", choices=CORNERS, required=True)
    parser.add_argument("--reuse-pass1", action="store_true", help="take pass 1 from its earlier output")
    parser.add_argument("--wires", help="wires.py's estimate, added to the control nets and the clock")
    args = parser.parse_args()
    os.makedirs(WORK, exist_ok=True)
    os.makedirs(os.path.join(HERE, "results"), exist_ok=True)
    wires = read_wires(args.wires) if args.wires else None
    netlist, pins = front_netlist(args.macro, wires)
    clock_net = "clk_buf0_far" if wires else "clk_buf0"
    vdd, _ = CORNERS[args.corner]
    tag = f"{args.macro}_{args.corner}{'_wired' if wires else ''}"
    report = []

    # pass 1: clock delay at three clk0 slews, coarse register sweep
    slews = (0.04e-9, 0.15e-9, 0.30e-9)
    body = []
    for k, slew in enumerate(slews):
        body += macro_instance(f"m{k}", pins, args.macro, vdd,
                               {"clk0": clock_points(vdd, slew / 0.8)})
    ramp = 0.15e-9 / 0.8
    coarse = [round(-0.8e-9 + k * 50e-12, 15) for k in range(33)]
    offsets = {case: coarse for case in CASES}
    sweep, names = sweep_body(vdd, ramp, offsets, "xm1", clock_net)
    probes = []
    for k in range(len(slews)):
        probes += [f"m{k}_clk0", f"xm{k}.{clock_net}", f"xm{k}.wl_en0", f"xm{k}.p_en_bar0"]
    probes += [f"q_{n}" for _, _, _, n in names]
    path = os.path.join(WORK, f"pass1_{tag}")
    write_deck(path, f"{args.macro} clock tree and register sweep", args.corner, netlist, body + sweep, probes)
    if args.reuse_pass1:
        data, seconds = load(path + ".dat"), 0.0
    else:
        data, seconds = run(path)
    report.append("pass 1 taken from its earlier run" if args.reuse_pass1 else f"pass 1 run time {seconds:.0f} s")
    times = data["time"]
    for k, slew in enumerate(slews):
        clk = data[f"v(m{k}_clk0)"]
        buf = data[f"v(xm{k}.{clock_net})"]
        text = [f"clk0 slew {slew * 1e9:.2f} ns:"]
        for label, rising, edge in (("rise", True, EDGES[1]), ("fall", False, EDGES[1] + PERIOD / 2)):
            start = crossing(times, clk, vdd / 2, edge - 0.3e-9, rising)
            end = crossing(times, buf, vdd / 2, start, rising)
            low = crossing(times, buf, 0.1 * vdd if rising else 0.9 * vdd, start - 0.2e-9, rising)
            high = crossing(times, buf, 0.9 * vdd if rising else 0.1 * vdd, start - 0.2e-9, rising)
            slew_text = "n/a" if high is None or low is None else f"{(high - low) * 1e12:.1f} ps"
            delay_text = "n/a (after the end of the run)" if end is None else f"{(end - start) * 1e12:.1f} ps"
            text.append(f"clk0->clk_buf0 {label} {delay_text} (clk_buf0 slew {slew_text})")
        enable = data[f"v(xm{k}.wl_en0)"]
        fall = EDGES[1] + PERIOD / 2
        start = crossing(times, clk, vdd / 2, fall - 0.3e-9, False)
        on = crossing(times, enable, vdd / 2, start, True)
        text.append("clk0 fall->wl_en0 rise " + ("n/a" if on is None else f"{(on - start) * 1e12:.1f} ps"))
        report.append(" ".join(text))
    coarse_result = judge(data, names, vdd)

    # pass 2: 4 ps sweep over each coarse boundary, and the real registers just either side of it
    offsets = {}
    for case, bounds in coarse_result.items():
        if bounds is None:
            raise RuntimeError(f"coarse sweep found no boundary for {case}")
        # 4 ps steps over the coarse interval and one step beyond each end
        low, high = min(bounds[:2]), max(bounds[:2])
        offsets[case] = [round(low - 4e-12 + k * 4e-12, 15) for k in range(int(round((high - low) / 4e-12)) + 3)]
    setup_mid = sum(coarse_result[("setup", 1)][:2]) / 2
    hold_mid = sum(coarse_result[("hold", 1)][:2]) / 2
    real = {
        "clk0": clock_points(vdd, ramp),
        "addr0_0": step_points(vdd, ramp, 0, data_changes("setup", 1, setup_mid - 40e-12)),
        "addr0_1": step_points(vdd, ramp, 0, data_changes("setup", 1, setup_mid + 40e-12)),
        "din0_0": step_points(vdd, ramp, 0, data_changes("hold", 1, hold_mid + 40e-12)),
        "din0_1": step_points(vdd, ramp, 0, data_changes("hold", 1, hold_mid - 40e-12)),
    }
    body = macro_instance("m0", pins, args.macro, vdd, real)
    sweep, names = sweep_body(vdd, ramp, offsets, "xm0", clock_net)
    probes = ["m0_clk0", f"xm0.{clock_net}", "xm0.a0_0", "xm0.a0_1", "xm0.bank_din0_0", "xm0.bank_din0_1"]
    probes += [f"q_{n}" for _, _, _, n in names]
    path = os.path.join(WORK, f"pass2_{tag}")
    write_deck(path, f"{args.macro} register sweep near the boundaries", args.corner, netlist, body + sweep, probes)
    data, seconds = run(path)
    report.append(f"pass 2 run time {seconds:.0f} s")
    fine = judge(data, names, vdd)
    for (check, value), bounds in fine.items():
        edge = value if check == "setup" else 1 - value
        label = f"{check} data {'rise' if edge else 'fall'}"
        if bounds is None:
            report.append(f"{label}: no boundary in the fine sweep")
            continue
        # the figure is the conservative side of the boundary: the edge of the
        # passing range that holds every offset beyond it
        limit = bounds[0] if check == "setup" else bounds[1]
        number = -limit if check == "setup" else limit
        stray = f", {bounds[2]} stray passes beyond the boundary" if bounds[2] else ""
        report.append(f"{label} at clk0: {number * 1e12:.1f} ps "
                      f"(last fail / first pass offsets {bounds[0] * 1e12:.1f} / {bounds[1] * 1e12:.1f} ps{stray})"
                      if check == "hold" else
                      f"{label} at clk0: {number * 1e12:.1f} ps "
                      f"(last pass / first fail offsets {bounds[0] * 1e12:.1f} / {bounds[1] * 1e12:.1f} ps{stray})")

    times = data["time"]
    checks = [("addr0_0 setup, data 40 ps earlier than boundary", "xm0.a0_0", 1),
              ("addr0_1 setup, data 40 ps later than boundary", "xm0.a0_1", 0),
              ("din0_0 hold, data 40 ps later than boundary", "xm0.bank_din0_0", 1),
              ("din0_1 hold, data 40 ps earlier than boundary", "xm0.bank_din0_1", 0)]
    for label, probe, expected in checks:
        got = int(value_at(times, data[f"v({probe})"], EDGES[1] + 2.0e-9) > vdd / 2)
        report.append(f"real register {label}: captured {got}, expected {expected} "
                      f"{'ok' if got == expected else 'MISMATCH'}")

    text = "\n".join(report) + "\n"
    print(text)
    with open(os.path.join(HERE, "results", f"front_{tag}.txt"), "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    sys.exit(main())
