#!/usr/bin/env python3
"""Power of a sign-off run by category, unit, clock level, repair buffer and SRAM, as plain-text tables."""
import argparse
import collections
import re
import sys
from pathlib import Path

SRAM_FIXED_W = 6e-3
VDD = 1.8

UNITS = [
    ("capture and AGC", r"u_capture\."),
    ("chip window", r"u_rake\.g_unit\[\d+\]\.u_window\."),
    ("pulse units", r"u_rake\.g_unit\[\d+\]\.u_pulse\."),
    ("rake, other", r"u_rake\."),
    ("picker", r"u_picker\."),
    ("CIR", r"u_cir\."),
    ("combiner", r"u_combiner\."),
    ("equalizer", r"u_dfe\."),
    ("ACS", r"u_viterbi\.u_acs\."),
    ("traceback", r"u_viterbi\.u_traceback\."),
    ("Viterbi, other", r"u_viterbi\."),
    ("soft buffer", r"u_softbuf\."),
    ("payload", r"u_payload\."),
    ("registers", r"u_regs\."),
    ("sequencer", r"u_sequencer\."),
    ("clocks", r"u_clocks\."),
]

REPAIR = re.compile(r"^(rebuffer|load_slew|max_cap|hold|input|output|antbuf|antload|scan_out_buffer)\d")
REMAP = re.compile(r"^remap\d")
ANONYMOUS = re.compile(r"^_\d+_(_\d+)?$")

CLOCK_LEVELS = [
    ("port and trunk buffers", r"(_trunk\d*|^clk_\w+_(registers|capture)\d*|^front_tap\d*)$"),
    ("muxes", r"^u_clocks\."),
    ("trim pads", r"_pad\d*$"),
    ("roots and root buffers", r"(_root_buffer_\d+|^clkbuf_\d+_\d+_\d+__\d+_|^clkbuf_0_\S*|^clkbuf_\d+_\d+__f_\S*)$"),
    ("drivers", r"_driver_\d+$"),
    ("leaves", r"(_leaf\d*|^clkbuf_leaf_\S+)$"),
    ("clock gate copies", r"\.u_cell_copy\d+$"),
    ("clock gates", r"\.u_cell$"),
]


def fail(message):
    print(f"POWER BREAKDOWN FAIL: {message}")
    sys.exit(1)


def mw(watts):
    return f"{watts * 1e3:.3f}"


def table(title, header, rows):
    print(f"\n{title}")
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    line = "  ".join("-" * w for w in widths)
    print(line)
    print("  ".join(str(h).ljust(w) if i == 0 else str(h).rjust(w) for i, (h, w) in enumerate(zip(header, widths))))
    print(line)
    for row in rows:
        print("  ".join(str(c).ljust(w) if i == 0 else str(c).rjust(w) for i, (c, w) in enumerate(zip(row, widths))))
    print(line)


# Inputs

def read_instances(path):
    power = {}
    with open(path) as stream:
        if stream.readline().split("\t")[:2] != ["instance", "cell"]:
            fail(f"{path}: no header")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: unparsed line")
            power[fields[0]] = (fields[1], *map(float, fields[2:]))
    return power


def read_groups(path):
    groups = {}
    for line in open(path):
        if line.startswith("GROUP "):
            _, group, name = line.split(None, 2)
            groups.setdefault(name.strip(), group)
    if not groups:
        fail(f"{path}: no GROUP lines")
    return groups


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    for number, line in enumerate(open(path), 1):
        if not line.startswith('set "::so::activity('):
            continue
        found = pattern.match(line.strip())
        if not found:
            fail(f"{path}:{number}: unparsed line")
        activity[found.group(1).replace("\\", "")] = (float(found.group(2)), float(found.group(3)))
    if not activity:
        fail(f"{path}: no activity lines")
    return activity


def read_liberty(paths):
    """Pin directions and capacitances of every cell, and the clock-pin energy of flip-flops (pJ per cycle)."""
    pins = {}
    clock_energy = {}
    for path in paths:
        text = open(path).read()
        for block in re.split(r'\n\s*cell\s*\(\s*"?', text)[1:]:
            cell = re.match(r'([^"\s)]+)', block).group(1)
            pins[cell] = {}
            for pin_block in re.split(r'\n\s*pin\s*\(\s*"?', block)[1:]:
                name = re.match(r'([^"\s)]+)', pin_block).group(1)
                # A scan flop lists its pins again in its test_cell group, without capacitance or power
                if name in pins[cell]:
                    continue
                direction = re.search(r'direction\s*:\s*"?(\w+)', pin_block)
                capacitance = re.search(r'\n\s*capacitance\s*:\s*([\d.eE+-]+)', pin_block)
                pins[cell][name] = (direction.group(1) if direction else "input",
                                    float(capacitance.group(1)) if capacitance else 0.0)
                if name == "CLK" and re.search(r"__(s?df|s?edf)", cell):
                    energy = 0.0
                    for kind in ("rise_power", "fall_power"):
                        table_text = re.search(kind + r'\s*\([^)]*\)\s*\{\s*index_1\("([^"]*)"\);\s*values\("([^"]*)"\)',
                                               pin_block)
                        if table_text:
                            index = [float(v) for v in table_text.group(1).split(",")]
                            values = [float(v) for v in table_text.group(2).split(",")]
                            # Nearest entry to the 0.12 ns slew that the leaves aim at
                            energy += values[min(range(len(index)), key=lambda i: abs(index[i] - 0.12))]
                    clock_energy[cell] = energy
    return pins, clock_energy


def read_def(path):
    """Cell of every component and the pins of every net."""
    cells = {}
    nets = {}
    section = None
    current = None
    collecting = False
    pair = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    with open(path) as stream:
        for line in stream:
            stripped = line.strip()
            if stripped.startswith("COMPONENTS"):
                section = "components"
                continue
            if stripped.startswith("NETS"):
                section = "nets"
                continue
            if stripped.startswith("END "):
                section = None
                continue
            if section == "components" and stripped.startswith("- "):
                fields = stripped.split()
                cells[fields[1].replace("\\", "")] = fields[2]
            elif section == "nets":
                if stripped.startswith("- "):
                    current = stripped.split()[1].replace("\\", "")
                    nets[current] = []
                    collecting = True
                    stripped = stripped.split(None, 2)[2] if len(stripped.split(None, 2)) > 2 else ""
                if collecting and current:
                    head = re.split(r"\+|;", stripped)[0]
                    nets[current] += [(a.replace("\\", ""), b) for a, b in pair.findall(head)]
                    if "+" in stripped or ";" in stripped:
                        collecting = False
    if not cells or not nets:
        fail(f"{path}: no components or nets")
    return cells, nets


def read_components(path):
    names = set()
    section = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            section = True
        elif line.startswith("END COMPONENTS"):
            break
        elif section and line.lstrip().startswith("- "):
            names.add(line.split()[1].replace("\\", ""))
    return names


# Netlist graph

class Netlist:
    def __init__(self, cells, nets, pins):
        self.cells = cells
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.inputs = collections.defaultdict(list)
        self.outputs = collections.defaultdict(list)
        for net, connections in nets.items():
            for instance, pin in connections:
                if instance == "PIN":
                    continue
                cell = cells.get(instance)
                direction = pins.get(cell, {}).get(pin, ("input", 0))[0]
                if direction == "output":
                    self.driver[net] = (instance, pin)
                    self.outputs[instance].append(net)
                else:
                    self.loads[net].append((instance, pin))
                    self.inputs[instance].append(net)

    def fanout(self, instance):
        return [load for net in self.outputs[instance] for load in self.loads[net]]


def is_buffer(cell):
    return re.search(r"__(buf|inv|bufinv|bufbuf|clkbuf|clkinv|dlygate\w*|dlymetal\w*)_\d+$", cell) is not None


# Unit attribution

def unit_of(name):
    for unit, pattern in UNITS:
        if re.match(pattern, name):
            return unit
    return None


def attribute(netlist, names):
    """Unit of every cell without a hierarchical name: that of the nearest named cell downstream, else upstream."""
    label = {name: unit_of(name) for name in names}
    queue = collections.deque(name for name, unit in label.items() if unit)
    while queue:
        instance = queue.popleft()
        for net in netlist.inputs[instance]:
            source = netlist.driver.get(net)
            if source and label.get(source[0]) is None and source[0] in label:
                label[source[0]] = label[instance]
                queue.append(source[0])
    queue = collections.deque(name for name, unit in label.items() if unit)
    while queue:
        instance = queue.popleft()
        for load, _ in netlist.fanout(instance):
            if load in label and label[load] is None:
                label[load] = label[instance]
                queue.append(load)
    return label


# Repair buffers

def repair_causes(netlist, repair, placed):
    """Cause of each repair buffer, inferred from its name, the stage that added it and the net it drives."""
    def source_of(instance):
        seen = 0
        while instance in repair and seen < 64:
            nets = netlist.inputs[instance]
            source = netlist.driver.get(nets[0]) if nets else None
            if not source:
                return None, instance
            instance = source[0]
            seen += 1
        return instance, None

    sinks = {}

    def tree_sinks(instance):
        if instance in sinks:
            return sinks[instance]
        count = 0
        for load, _ in netlist.fanout(instance):
            count += tree_sinks(load) if load in repair else 1
        sinks[instance] = count
        return count

    cause = {}
    source = {}
    for instance in repair:
        root, _ = source_of(instance)
        source[instance] = root
        prefix = re.match(r"[a-z_]+?(?=\d)", instance).group(0)
        if prefix == "hold":
            cause[instance] = "hold"
        elif prefix in ("input", "output", "scan_out_buffer"):
            cause[instance] = "port buffer"
        elif prefix == "load_slew":
            cause[instance] = "slew"
        elif prefix == "max_cap":
            cause[instance] = "capacitance"
        elif prefix in ("antbuf", "antload"):
            cause[instance] = "antenna"
        elif placed is not None and instance not in placed:
            cause[instance] = "setup"
        else:
            loads = netlist.fanout(instance)
            above = netlist.driver.get(netlist.inputs[instance][0]) if netlist.inputs[instance] else None
            chained = len(loads) == 1 and (loads[0][0] in repair or (above and above[0] in repair and
                                                                      len(netlist.loads[netlist.inputs[instance][0]]) == 1))
            if root and root not in repair and tree_sinks(root) > 32:
                cause[instance] = "fanout or load"
            elif chained:
                cause[instance] = "long wire"
            else:
                cause[instance] = "slew or capacitance"
    return cause, source, tree_sinks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("power", help="instances.tsv of the power check")
    parser.add_argument("--groups", help="clock and sequential groups (clocks.log beside instances.tsv)")
    parser.add_argument("--activity", required=True, help="activity.tcl that the power check used")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the same layout")
    parser.add_argument("--placed", help="DEF after global placement, to tell its repair buffers from later ones")
    parser.add_argument("--liberty", nargs="+", required=True, help="standard-cell and SRAM Liberty files")
    args = parser.parse_args()

    power = read_instances(args.power)
    groups = read_groups(args.groups or str(Path(args.power).with_name("clocks.log")))
    activity = read_activity(args.activity)
    pins, clock_energy = read_liberty(args.liberty)
    cells, nets = read_def(args.def_file)
    placed = read_components(args.placed) if args.placed else None
    netlist = Netlist(cells, nets, pins)
    missing = [name for name in power if name not in cells]
    if missing:
        fail(f"{len(missing)} instances of the power table are not in the DEF, e.g. {missing[0]}")

    srams = sorted(name for name, record in power.items() if "sram" in record[0])
    total = sum(record[4] for record in power.values()) + SRAM_FIXED_W * len(srams)

    def category(name):
        if name in srams:
            return "macro"
        return {"clock": "clock network", "sequential": "sequential"}.get(groups.get(name), "combinational")

    # Categories
    sums = collections.defaultdict(lambda: [0.0] * 4)
    for name, record in power.items():
        for i in range(4):
            sums[category(name)][i] += record[1 + i]
    rows = [[c, mw(s[0]), mw(s[1]), mw(s[2]), mw(s[3])] for c, s in sums.items()]
    rows.append(["SRAM fixed, 6 mW each", "", "", "", mw(SRAM_FIXED_W * len(srams))])
    rows.append(["total", mw(sum(s[0] for s in sums.values())), mw(sum(s[1] for s in sums.values())),
                 mw(sum(s[2] for s in sums.values())), mw(total)])
    table("Power by category (mW)", ["category", "internal", "switching", "leakage", "total"], rows)

    # Units
    label = attribute(netlist, [n for n in power if not n.startswith(("FILLER", "TAP_", "ANTENNA"))])
    units = collections.defaultdict(lambda: [0, 0.0, 0, 0.0, 0.0])
    for name, record in power.items():
        if name.startswith(("FILLER", "TAP_", "ANTENNA")):
            continue
        watts = record[4] + (SRAM_FIXED_W if name in srams else 0.0)
        if unit_of(name) and groups.get(name) != "clock":
            row = units[unit_of(name)]
            row[0] += 1
            row[1] += watts
        elif groups.get(name) == "clock":
            row = units["clock network"]
            row[0] += 1
            row[1] += watts
        elif REPAIR.match(name):
            row = units["repair buffers"]
            row[0] += 1
            row[1] += watts
        elif REMAP.match(name):
            row = units["logic remapped by the layout tool"]
            row[0] += 1
            row[1] += watts
        else:
            row = units[label.get(name) or "unattributed"]
            row[2] += 1
            row[3] += watts
    order = [u for u, _ in UNITS] + ["clock network", "repair buffers", "logic remapped by the layout tool",
                                      "unattributed"]
    rows = []
    for unit in order:
        if unit in units:
            row = units[unit]
            rows.append([unit, row[0] + row[2], mw(row[1] + row[3]), row[2], mw(row[3]),
                         f"{100 * (row[1] + row[3]) / total:.1f}"])
    table("Power by unit (mW); unnamed synthesized cells go to the nearest named cell they feed (inferred)",
          ["unit", "cells", "total", "unnamed cells", "of which unnamed", "% of total"], rows)

    # Repair buffers by the unit they serve
    served = collections.defaultdict(lambda: [0, 0.0])
    for name, record in power.items():
        if REPAIR.match(name):
            served[label.get(name) or "unattributed"][0] += 1
            served[label.get(name) or "unattributed"][1] += record[4]
    table("Repair buffers by the unit whose logic they feed (inferred)", ["unit", "buffers", "mW"],
          [[u, served[u][0], mw(served[u][1])] for u in order if u in served])

    # Clock network by level
    registers = {name for name, group in groups.items() if group == "sequential"}
    levels = collections.defaultdict(lambda: [0, 0.0, 0.0, 0, 0.0])
    for name, record in power.items():
        if groups.get(name) != "clock":
            continue
        level = next((lvl for lvl, pattern in CLOCK_LEVELS if re.search(pattern, name)), "other")
        row = levels[level]
        row[0] += 1
        row[1] += record[1]
        row[2] += record[2]
        for load, pin in netlist.fanout(name):
            if load in registers and pin == "CLK":
                density = activity.get(f"{load}.CLK", (0.0, 0.0))[0]
                row[3] += 1
                row[4] += 0.5 * pins[cells[load]][pin][1] * 1e-12 * VDD ** 2 * density
    pin_internal = 0.0
    clock_pins = 0
    for name in registers:
        cell = cells.get(name)
        if cell in clock_energy:
            density = activity.get(f"{name}.CLK", (0.0, 0.0))[0]
            pin_internal += clock_energy[cell] * 1e-12 * density / 2
            clock_pins += 1 if density else 0
    rows = []
    for level in [lvl for lvl, _ in CLOCK_LEVELS] + ["other"]:
        if level in levels:
            row = levels[level]
            rows.append([level, row[0], mw(row[1]), mw(row[2]), mw(row[1] + row[2]), row[3], mw(row[4])])
    rows.append(["all levels", sum(r[0] for r in levels.values()), mw(sum(r[1] for r in levels.values())),
                 mw(sum(r[2] for r in levels.values())), mw(sum(r[1] + r[2] for r in levels.values())),
                 sum(r[3] for r in levels.values()), mw(sum(r[4] for r in levels.values()))])
    table("Clock network by level (mW); switching is that of the nets each level drives, pins and wire",
          ["level", "cells", "internal", "switching", "total", "register CLK pins", "switching at those pins"], rows)
    print(f"Register clock pins: {clock_pins} toggling, internal power at the pin {mw(pin_internal)} mW "
          f"(Liberty CLK energy at 0.12 ns slew times the annotated density; counted in sequential)")

    # Repair buffers by cause
    repair = {name for name in power if REPAIR.match(name)}
    cause, source, tree_sinks = repair_causes(netlist, repair, placed)
    causes = collections.defaultdict(lambda: [0, 0.0])
    for name in repair:
        causes[cause[name]][0] += 1
        causes[cause[name]][1] += power[name][4]
    table("Repair buffers by cause (names, stage and net structure; see the notes)",
          ["cause", "buffers", "mW"],
          [[c, v[0], mw(v[1])] for c, v in sorted(causes.items(), key=lambda item: -item[1][0])])

    # Nets that took the most buffers
    per_source = collections.defaultdict(list)
    for name in repair:
        if source[name]:
            per_source[source[name]].append(name)
    def end_pins(instance):
        found = collections.Counter()
        for load, pin in netlist.fanout(instance):
            found.update(end_pins(load) if load in repair else [pin])
        return found

    rows = []
    for root, buffers in sorted(per_source.items(), key=lambda item: -len(item[1]))[:15]:
        net = netlist.outputs[root][0] if netlist.outputs[root] else "?"
        pin, count = end_pins(root).most_common(1)[0]
        density = activity.get(f"{root}.{netlist.driver[net][1]}", (0.0, 0.0))[0] if net in netlist.driver else 0.0
        rows.append([net, f"{root} ({cells[root].replace('sky130_fd_sc_hd__', '')})", len(buffers), tree_sinks(root),
                     f"{pin} {count}", f"{density / 1e6:.2f}", mw(sum(power[b][4] for b in buffers))])
    table("Nets with the most repair buffers (density in toggles per microsecond)",
          ["net", "driver", "buffers", "sinks", "most sinks at", "density", "mW"], rows)

    # Chip windows to the fingers
    rows = []
    for unit in sorted({re.match(r"u_rake\.g_unit\[\d+\]", n).group(0) for n in power
                        if re.match(r"u_rake\.g_unit\[\d+\]\.u_window\.", n)}):
        window = [n for n in registers if n.startswith(unit + ".u_window.window")]
        below = set()
        for register in window:
            stack = [load for load, _ in netlist.fanout(register)]
            while stack:
                load = stack.pop()
                if load in repair and load not in below:
                    below.add(load)
                    stack += [item for item, _ in netlist.fanout(load)]
        sinks = collections.Counter()
        for instance in window + sorted(below):
            for load, _ in netlist.fanout(instance):
                if load not in below:
                    sinks[unit_of(load) or label.get(load) or "unattributed"] += 1
        rows.append([unit + ".u_window", len(window), len(below), mw(sum(power[b][4] for b in below)),
                     f"{len(below) / max(len(window), 1):.2f}",
                     ", ".join(f"{k} {v}" for k, v in sinks.most_common(3))])
    table("Repair buffers below the window registers",
          ["window", "registers", "buffers", "mW", "per register", "sinks below"], rows)

    # SRAMs
    rows = []
    for name in srams:
        record = power[name]
        chip_select = activity.get(f"{name}.csb0")
        clock = activity.get(f"{name}.clk0")
        if chip_select is None or clock is None:
            fail(f"{name}: no activity on csb0 or clk0")
        edges = clock[0] / 2
        address = [d for p, (d, _) in activity.items() if p.startswith(f"{name}.addr0[")]
        toggles = sum(address) / 2 / edges if edges else 0.0
        rows.append([name, record[0].replace("sky130_sram_", ""), mw(record[4] + SRAM_FIXED_W),
                     f"{edges / 1e6:.1f}", f"{100 * chip_select[1]:.1f}", f"{toggles:.2f}"])
    table("SRAMs: port 0 clock edges against chip select (csb0 high = deselected)",
          ["SRAM", "macro", "mW", "clk0 MHz", "% edges deselected", "addr0 bit toggles per edge"], rows)


if __name__ == "__main__":
    main()
