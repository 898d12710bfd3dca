#!/usr/bin/env python3
"""Clock-to-output and clock latency of the block's timing views, beside the block's own timing."""
import argparse
import bisect
import re
import sys

# Paths read from every view: (output bus, clock)
OUTPUTS = [("fe_gain", "clk_hi"), ("apb_prdata", "pclk")]
CLOCK_SLEW_NS = 0.0
LOAD_PF = 0.010

TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|(\\\n)|([^\s{}();:,"]+))', re.S)


def tokens(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                raise ValueError(f"cannot read the view at offset {position}")
            return
        position = match.end()
        comment, string, symbol, _, word = match.groups()
        if string is not None:
            yield string[1:-1]
        elif symbol is not None:
            yield symbol
        elif word is not None:
            yield word


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse(text):
    stream = list(tokens(text))
    index = 0

    def statement(parent):
        nonlocal index
        name = stream[index]
        index += 1
        if stream[index] == ":":
            value = stream[index + 1]
            index += 2
            if index < len(stream) and stream[index] == ";":
                index += 1
            parent.attributes[name] = value
            return
        if stream[index] != "(":
            raise ValueError(f"unexpected '{stream[index]}' after {name}")
        args = []
        index += 1
        while stream[index] != ")":
            if stream[index] != ",":
                args.append(stream[index])
            index += 1
        index += 1
        if index < len(stream) and stream[index] == "{":
            index += 1
            group = Group(name, args)
            while stream[index] != "}":
                statement(group)
            index += 1
            parent.groups.append(group)
        else:
            if index < len(stream) and stream[index] == ";":
                index += 1
            parent.attributes.setdefault(name, args)

    root = Group("root", [])
    while index < len(stream):
        statement(root)
    return root


def numbers(values):
    return [[float(item) for item in row.split(",")] for row in values]


def interpolate(axis, values, point):
    """Linear in one variable, extended past the last two points as a timer would."""
    if len(axis) == 1:
        return values[0]
    upper = min(max(bisect.bisect_left(axis, point), 1), len(axis) - 1)
    x0, x1 = axis[upper - 1], axis[upper]
    return values[upper - 1] + (values[upper] - values[upper - 1]) * (point - x0) / (x1 - x0)


def table_value(templates, table, point):
    """Value of a one- or two-variable table at {variable: value}."""
    template = templates[table.args[0]]
    axes = []
    for number in (1, 2):
        variable = template.attributes.get(f"variable_{number}")
        if variable is None:
            break
        index = table.attributes.get(f"index_{number}", template.attributes.get(f"index_{number}"))
        axes.append((variable, [float(item) for item in index[0].split(",")]))
    rows = numbers(table.attributes["values"])
    if len(axes) == 1:
        variable, axis = axes[0]
        return interpolate(axis, rows[0], point[variable])
    (first, first_axis), (second, second_axis) = axes
    column = [interpolate(second_axis, row, point[second]) for row in rows]
    return interpolate(first_axis, column, point[first])


def pins(cell):
    for group in cell.groups:
        if group.kind == "pin":
            yield group
        elif group.kind == "bus":
            yield from group.find("pin")


def view_figures(path):
    root = parse(open(path).read())
    libraries = root.find("library")
    if len(libraries) != 1:
        raise ValueError(f"{path}: {len(libraries)} libraries")
    library = libraries[0]
    cells = library.find("cell")
    if len(cells) != 1:
        raise ValueError(f"{path}: {len(cells)} cells")
    cell = cells[0]
    templates = {group.args[0]: group for group in library.find("lu_table_template")}
    point = {
        "input_net_transition": CLOCK_SLEW_NS,
        "related_pin_transition": CLOCK_SLEW_NS,
        "total_output_net_capacitance": LOAD_PF,
    }
    figures = {}
    for bus, clock in OUTPUTS:
        times = []
        for pin in pins(cell):
            if not re.fullmatch(rf"{bus}\[\d+\]|{bus}", pin.args[0]):
                continue
            for timing in pin.find("timing"):
                if timing.attributes.get("related_pin") != clock or timing.attributes.get("timing_type") != "rising_edge":
                    continue
                times += [table_value(templates, table, point) for kind in ("cell_rise", "cell_fall")
                          for table in timing.find(kind)]
        if not times:
            raise ValueError(f"{path}: no arc from {clock} to {bus}")
        figures[("output", bus, clock)] = (min(times), max(times))
    for pin in pins(cell):
        if pin.attributes.get("clock") != "true":
            continue
        found = {}
        for timing in pin.find("timing"):
            kind = timing.attributes.get("timing_type")
            if kind in ("min_clock_tree_path", "max_clock_tree_path"):
                found[kind] = [table_value(templates, table, point) for table in timing.find("cell_rise")]
        if found:
            figures[("latency", pin.args[0])] = (min(found.get("min_clock_tree_path", [float("nan")])),
                                                 max(found.get("max_clock_tree_path", [float("nan")])))
    name = library.args[0]
    prefix = cell.args[0] + "_"
    return (name[len(prefix):] if name.startswith(prefix) else name), figures


def block_figures(path):
    corner = None
    figures = {}
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "corner":
            corner = words[1]
        elif words[0] == "output":
            figures[("output", words[1], words[2])] = (float(words[3]), float(words[4]))
        elif words[0] == "latency":
            figures[("latency", words[1])] = (float(words[2]), float(words[3]))
        else:
            raise ValueError(f"{path}: cannot read '{line.strip()}'")
    if corner is None:
        raise ValueError(f"{path}: no corner line")
    return corner, figures


def label(key):
    if key[0] == "output":
        return f"{key[2]} to {key[1]}"
    return f"{key[1]} latency"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("views", nargs="+", help="timing views, one per corner")
    parser.add_argument("--block", nargs="*", default=[], help="the block's own figures, one file per corner")
    args = parser.parse_args()

    blocks = dict(block_figures(path) for path in args.block)
    rows = []
    for path in args.views:
        corner, figures = view_figures(path)
        if args.block and corner not in blocks:
            raise ValueError(f"no block figures for {corner}")
        own = blocks.get(corner, {})
        order = {("output",) + output: number for number, output in enumerate(OUTPUTS)}
        for key in sorted(figures, key=lambda key: (order.get(key, len(order)), key)):
            view = figures[key]
            block = own.get(key)
            if args.block and block is None:
                raise ValueError(f"no block figure for {label(key)} at {corner}")
            cells = [corner, label(key), f"{view[0]:.3f}", f"{view[1]:.3f}"]
            if block:
                cells += [f"{block[0]:.3f}", f"{block[1]:.3f}"]
            rows.append(cells)

    header = ["corner", "path", "view min", "view max"]
    if args.block:
        header += ["block min", "block max"]
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    print(rule)
    print(" ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print(" ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    print(rule)
    print(f"ns; views at {CLOCK_SLEW_NS} ns clock slew and {LOAD_PF * 1000:.0f} fF load")


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"liberty_table: FAIL {error}", file=sys.stderr)
        sys.exit(1)
