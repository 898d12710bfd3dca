"""Picture of a placed or routed DEF: cell density, macros, clock nets and pins."""
import argparse
import re
import sys
import time
from collections import defaultdict

import klayout.db as db
import klayout.lay as lay

# Masters that pass a clock on, from the clock ports down to the register pins
CLOCK_PATH = re.compile(r"sky130_fd_sc_hd__(clkbuf|clkinv|clkinvlp|clkdlybuf\w+|buf|sdlclkp|dlclkp|nand2|mux2)"
                        r"_\d+$")
PHYSICAL = re.compile(r"sky130_fd_sc_hd__(fill|decap|tapvpwrvgnd)_\d+$")
PLACED = ("PLACED", "FIXED", "COVER")
ROTATED = {"E", "W", "FE", "FW"}

# Colours
BACKGROUND = "#ffffff"
TEXT = "#202020"
DENSITY = ["#eef1f4", "#d9e0e7", "#c0cbd7", "#a5b4c4", "#8a9db2"]
DENSITY_STEPS = [0.15, 0.35, 0.55, 0.75]
MACRO_FILL = "#f4ecd8"
MACRO_FRAME = "#7a5c2e"
CLOCK = "#d0161b"
CLOCK_LEAF = "#f4a6a0"
SPARE = "#1f6fb2"
SPARE_USED = "#15a34a"
SPARE_NAME = re.compile(r"spare_(\d+)_\d+$")
SPARE_TIE = re.compile(r"spare_\d+_(lo|hi)$")
SIDES = {
    "west": ("#2e9e44", "front end"),
    "north": ("#1f6fc0", "CIR"),
    "east": ("#8e44ad", "APB/payload"),
    "south": ("#c77c02", "scan"),
}

# Bitmap font sizes of the view: index, character width and line height in pixels
FONTS = {"small": (0, 8, 15), "large": (2, 11, 21)}


def read_lef(paths):
    masters = {}
    for path in paths:
        name = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" or words[0] == "SITE" and name is None:
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "class": "", "outputs": set()}
            elif name is None:
                continue
            elif words[0] == "SIZE" and pin is None:
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and pin is None:
                masters[name]["class"] = words[1]
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
                masters[name]["outputs"].add(pin)
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    return masters


def statements(lines):
    text = []
    for line in lines:
        if line.startswith("END "):
            return
        text.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(text).split()
            text = []


def read_def(path):
    design = {"rows": [], "blockages": [], "components": {}, "pins": {}, "nets": {}}
    lines = open(path)
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "DESIGN":
            design["name"] = words[1]
        elif words[0] == "UNITS":
            design["dbu"] = int(words[3])
        elif words[0] == "DIEAREA":
            design["die"] = [int(words[i]) for i in (2, 3, 6, 7)]
        elif words[0] == "ROW":
            design["rows"].append((words[2], int(words[3]), int(words[4]), int(words[7]) * int(words[11])))
        elif words[0] == "COMPONENTS":
            for item in statements(lines):
                place = next((i for i, word in enumerate(item) if word in PLACED), None)
                if place:
                    design["components"][item[1]] = (item[2], int(item[place + 2]), int(item[place + 3]),
                                                     item[place + 5])
        elif words[0] == "BLOCKAGES":
            for item in statements(lines):
                if item[1] == "PLACEMENT":
                    rect = item.index("RECT")
                    design["blockages"].append([int(item[rect + i]) for i in (2, 3, 6, 7)])
        elif words[0] == "PINS":
            for item in statements(lines):
                place = next((i for i, word in enumerate(item) if word in PLACED), None)
                if "SPECIAL" in item or not place:
                    continue
                layer = item.index("LAYER")
                rect = [int(item[layer + i]) for i in (3, 4, 7, 8)]
                design["pins"][item[1]] = (item[4], int(item[place + 2]), int(item[place + 3]), rect)
        elif words[0] == "NETS":
            for item in statements(lines):
                end = item.index("+") if "+" in item else len(item) - 1
                terms = [(item[i + 1], item[i + 2]) for i in range(2, end) if item[i] == "("]
                design["nets"][item[1]] = (terms, item[end:])
    return design


def clock_cells(design, masters, net):
    """Cells of the clock path that a net drives."""
    for instance, pin in design["nets"][net][0]:
        if instance != "PIN":
            master = design["components"][instance][0]
            if CLOCK_PATH.match(master) and pin not in masters[master]["outputs"]:
                yield instance, masters[master]["outputs"]


def trace_clocks(design, masters, ports):
    """Nets reached from the clock ports through the cells of the clock path."""
    nets_of = defaultdict(list)
    for net, (terms, _) in design["nets"].items():
        for instance, pin in terms:
            nets_of[instance].append((pin, net))
    found = set()
    queue = [design["pins"][port][0] for port in ports]
    while queue:
        net = queue.pop()
        if net not in found:
            found.add(net)
            for instance, outputs in clock_cells(design, masters, net):
                queue.extend(other for pin, other in nets_of[instance] if pin in outputs)
    return found


def wires(route):
    """Segments and patches of a net's routing, in DEF units."""
    segments = []
    position = 0
    while position < len(route):
        if route[position] not in ("ROUTED", "FIXED", "COVER", "NEW"):
            position += 1
            continue
        position += 2
        last = None
        while position < len(route) and route[position] not in ("NEW", "+", ";"):
            word = route[position]
            if word == "(":
                close = route.index(")", position)
                x = last[0] if route[position + 1] == "*" else int(route[position + 1])
                y = last[1] if route[position + 2] == "*" else int(route[position + 2])
                if last is not None and (x, y) != last:
                    segments.append(("path", last, (x, y)))
                last = (x, y)
                position = close + 1
            elif word == "RECT":
                dx1, dy1, dx2, dy2 = (int(route[position + i]) for i in (2, 3, 4, 5))
                segments.append(("box", (last[0] + dx1, last[1] + dy1), (last[0] + dx2, last[1] + dy2)))
                position += 7
            elif word == "VIRTUAL":
                last = (int(route[position + 2]), int(route[position + 3]))
                position += 5
            elif word in ("MASK", "STYLE", "TAPERRULE"):
                position += 2
            else:
                position += 1
    return segments


def use_of(properties):
    for index, word in enumerate(properties[:-1]):
        if word == "USE":
            return properties[index + 1]
    return "SIGNAL"


def short_names(instance):
    """Instance name without the u_ prefixes and the SRAM wrapper, and its last level."""
    parts = [part[2:] if part.startswith("u_") else part for part in instance.split(".")]
    if len(parts) > 1 and parts[-1] == "sram":
        parts.pop()
    return ".".join(parts), parts[-1]


def side_of(x, y, die):
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def spread(items, gap):
    """Moves labels along an edge apart, keeping their mean position."""
    items.sort(key=lambda item: item[0])
    placed = []
    for position, extent, payload in items:
        if placed:
            previous = placed[-1]
            position = max(position, previous[0] + (previous[1] + extent) / 2 + gap)
        placed.append([position, extent, payload])
    if placed:
        shift = (sum(item[0] for item in items) - sum(item[0] for item in placed)) / len(placed)
        for item in placed:
            item[0] += shift
    return placed


class Picture:
    def __init__(self, design, masters, clock_nets, ports, width, spares=False):
        self.spares = spares
        self.layout = db.Layout()
        self.layout.dbu = 1.0 / design["dbu"]
        self.top = self.layout.create_cell(design["name"])
        self.styles = []
        self.font, self.char, self.line = FONTS["small" if width < 900 else "large"]
        self.design, self.masters, self.clock_nets, self.ports = design, masters, clock_nets, ports
        self.width = width

    def layer(self, fill, frame=None, pattern=0, line=1, style=0):
        index = self.layout.layer(len(self.styles) + 1, 0)
        self.styles.append((len(self.styles) + 1, fill, frame or fill, pattern, line, style))
        return index

    def text(self, layer, string, x, y, halign=0, valign=1):
        label = db.Text(string, db.Trans(db.Vector(round(x), round(y))))
        label.halign = halign
        label.valign = valign
        self.top.shapes(layer).insert(label)

    def box(self, layer, x1, y1, x2, y2):
        corners = [round(value) for value in (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))]
        self.top.shapes(layer).insert(db.Box(*corners))

    def draw(self, path):
        design = self.design
        die = design["die"]
        dbu = design["dbu"]

        # Clock pins and their labels
        clock_pins = defaultdict(list)
        for port in self.ports:
            _, x, y, _ = design["pins"][port]
            clock_pins[side_of(x, y, die)].append((port, x, y))
        labels = {side: max(len(port) for port, _, _ in pins) for side, pins in clock_pins.items()}

        # Margins in pixels, then the scale
        marker = 8
        clock_marker = 10
        pad = self.line // 2
        left = pad + clock_marker + 4 + labels.get("west", 0) * self.char
        right = pad + clock_marker + 4 + labels.get("east", 0) * self.char
        top = 2 * pad + self.line + clock_marker + (self.line if "north" in clock_pins else 0)
        bottom = clock_marker + (self.line if "south" in clock_pins else 0) + pad
        unit = (die[2] - die[0]) / (self.width - left - right)

        # Legend entries
        entries = [("cells", "cell density"), ("clock", "clock tree"), ("leaf", "clock leaf nets"),
                   ("macro", "SRAM macros"), ("core", "core outline")]
        entries += [(side, f"{name} pins ({side[0].upper()})") for side, (_, name) in SIDES.items()]
        if self.spares:
            entries += [("spare", "spare islands"), ("spare used", "spares in use")]
        swatch = self.line - 6
        column = swatch + 6 + max(len(label) for _, label in entries) * self.char + 2 * self.char
        rows = -(-len(entries) // max(1, int((self.width - 2 * pad) // column)))
        columns = -(-len(entries) // rows)
        legend = rows * self.line + pad
        bottom += legend

        # Layers, from the bottom of the picture to the top
        layers = {}
        layers["cells"] = [self.layer(color) for color in DENSITY]
        layers["core"] = self.layer(BACKGROUND, "#7f8c99", pattern=1, style=2)
        layers["macro"] = self.layer(MACRO_FILL, MACRO_FRAME, pattern=0, line=2)
        layers["leaf"] = self.layer(CLOCK_LEAF)
        layers["clock"] = self.layer(CLOCK)
        layers["die"] = self.layer(BACKGROUND, "#303030", pattern=1, line=2)
        for side, (color, _) in SIDES.items():
            layers[side] = self.layer(color)
        layers["clock pin"] = self.layer(CLOCK)
        layers["spare"] = self.layer(SPARE, pattern=1, line=2)
        layers["spare used"] = self.layer(SPARE_USED)
        # A line width of zero keeps the view from marking each text origin with a dot
        layers["text"] = self.layer(TEXT, line=0)
        layers["macro text"] = self.layer(MACRO_FRAME, line=0)

        # Cell area by bins of a few pixels
        step = round(8 * unit / dbu) * dbu
        area = defaultdict(float)
        macros = []
        cells = 0
        for instance, (master, x, y, orient) in design["components"].items():
            cell = self.masters[master]
            width, height = (value * dbu for value in cell["size"])
            if orient in ROTATED:
                width, height = height, width
            if cell["class"] == "BLOCK":
                macros.append((instance, x, y, x + width, y + height))
                continue
            if PHYSICAL.match(master):
                continue
            cells += 1
            for column_index in range(int(x // step), int((x + width) // step) + 1):
                overlap_x = min(x + width, (column_index + 1) * step) - max(x, column_index * step)
                for row_index in range(int(y // step), int((y + height) // step) + 1):
                    overlap_y = min(y + height, (row_index + 1) * step) - max(y, row_index * step)
                    if overlap_x > 0 and overlap_y > 0:
                        area[column_index, row_index] += overlap_x * overlap_y

        # Die, and the core as the extent of rows, macros and blockages
        self.box(layers["die"], *die)
        core = [(x, y, x + length, y + self.masters[site]["size"][1] * dbu)
                for site, x, y, length in design["rows"]]
        core += [box for _, *box in macros] + design["blockages"]
        self.box(layers["core"], min(box[0] for box in core), min(box[1] for box in core),
                 max(box[2] for box in core), max(box[3] for box in core))

        # Cell density
        for (column_index, row_index), used in area.items():
            level = sum(used / step**2 > limit for limit in DENSITY_STEPS)
            x, y = column_index * step, row_index * step
            self.box(layers["cells"][level], x, y, min(x + step, die[2]), min(y + step, die[3]))

        # Macros, by their last name level where a longer name would not fit
        names = {instance: short_names(instance) for instance, *_ in macros}
        fits = all((len(names[instance][0]) + 2) * self.char * unit < x2 - x1
                   for instance, x1, _, x2, _ in macros)
        for instance, x1, y1, x2, y2 in macros:
            self.box(layers["macro"], x1, y1, x2, y2)
            name = names[instance][0 if fits else 1]
            self.text(layers["macro text"], name, (x1 + x2) / 2, (y1 + y2) / 2, 1, 1)

        # Clock wires, drawn a fixed part of a pixel wide whatever their metal width
        segments = 0
        for net, kind in self.clock_nets.items():
            layer = layers["clock" if kind == "tree" else "leaf"]
            thick = round((1.0 if kind == "tree" else 0.5) * unit)
            for shape, start, end in wires(design["nets"][net][1]):
                segments += 1
                if shape == "path":
                    segment = db.Path([db.Point(*start), db.Point(*end)], thick, thick // 2, thick // 2)
                    self.top.shapes(layer).insert(segment)
                else:
                    self.box(layer, *start, *end)

        # Spare islands framed, and the spares that a change wired in filled,
        # each a few pixels across whatever its size
        if self.spares:
            islands = defaultdict(list)
            for instance, (master, x, y, orient) in design["components"].items():
                found = SPARE_NAME.match(instance)
                if found:
                    width, height = (value * dbu for value in self.masters[master]["size"])
                    islands[found.group(1)].append((instance, x, y, x + width, y + height))
            used = {instance for net, (terms, _) in design["nets"].items() if not SPARE_TIE.match(net)
                    for instance, _ in terms if SPARE_NAME.match(instance)}
            mark = 3 * unit
            for island, members in islands.items():
                x1 = min(box[1] for box in members)
                y1 = min(box[2] for box in members)
                x2 = max(box[3] for box in members)
                y2 = max(box[4] for box in members)
                cx, cy = (x1 + x2) / 2, (y1 + y2) / 2
                self.box(layers["spare"], min(x1, cx - mark), min(y1, cy - mark), max(x2, cx + mark), max(y2, cy + mark))
                wired = [box for box in members if box[0] in used]
                if wired:
                    self.box(layers["spare used"], cx - 1.5 * mark, cy - 1.5 * mark, cx + 1.5 * mark, cy + 1.5 * mark)
                    label = f"island {island}: {len(wired)} used"
                    east = cx + len(label) * self.char * unit > die[2]
                    self.text(layers["text"], label, cx + (-2 if east else 2) * mark, cy + 2 * mark,
                              2 if east else 0, 0)
            self.spare_counts = (len(islands), len(used))

        # Pins outside the die edge, coloured by edge
        for port, (_, x, y, rect) in design["pins"].items():
            side = side_of(x, y, die)
            half = max((rect[2] - rect[0]) / 2, 0.6 * unit)
            depth = marker * unit
            if side in ("north", "south"):
                edge = die[3] if side == "north" else die[1]
                outward = depth if side == "north" else -depth
                self.box(layers[side], x - half, edge, x + half, edge + outward)
            else:
                edge = die[0] if side == "west" else die[2]
                outward = -depth if side == "west" else depth
                self.box(layers[side], edge, y - half, edge + outward, y + half)

        # Clock pins, labelled, with leaders where labels had to move apart
        for side, pins in clock_pins.items():
            along = 1 if side in ("west", "east") else 0
            items = []
            for port, x, y in pins:
                extent = self.line * unit if along else len(port) * self.char * unit
                items.append(((x, y)[along], extent, (port, x, y)))
            for position, _, (port, x, y) in spread(items, 2 * unit):
                depth = clock_marker * unit
                half = 1.5 * unit
                if side == "west":
                    self.box(layers["clock pin"], die[0] - depth, y - half, die[0], y + half)
                    tip, label = (die[0] - depth, y), (die[0] - depth - 4 * unit, position)
                    self.text(layers["text"], port, *label, 2, 1)
                elif side == "east":
                    self.box(layers["clock pin"], die[2], y - half, die[2] + depth, y + half)
                    tip, label = (die[2] + depth, y), (die[2] + depth + 4 * unit, position)
                    self.text(layers["text"], port, *label, 0, 1)
                elif side == "south":
                    self.box(layers["clock pin"], x - half, die[1] - depth, x + half, die[1])
                    tip, label = (x, die[1] - depth), (position, die[1] - depth - 2 * unit)
                    self.text(layers["text"], port, *label, 1, 0)
                else:
                    self.box(layers["clock pin"], x - half, die[3], x + half, die[3] + depth)
                    tip, label = (x, die[3] + depth), (position, die[3] + depth + 2 * unit)
                    self.text(layers["text"], port, *label, 1, 2)
                if abs(position - (x, y)[along]) > self.line * unit / 2:
                    leader = [db.Point(*map(round, tip)), db.Point(*map(round, label))]
                    self.top.shapes(layers["clock pin"]).insert(db.Path(leader, round(unit)))

        # Title above the die
        frame = db.DBox(die[0] - left * unit, die[1] - bottom * unit,
                        die[2] + right * unit, die[3] + top * unit)
        title = f"{design['name']}, {(die[2] - die[0]) / dbu:.0f} x {(die[3] - die[1]) / dbu:.0f} um"
        counts = f", {cells} cells, {len(macros)} macros, {len(self.clock_nets)} clock nets"
        if (len(title + counts) * self.char + 2 * pad) < self.width:
            title += counts
        self.text(layers["text"], title, frame.left + pad * unit, frame.top - pad * unit, 0, 0)

        # Legend below the die
        legend_top = die[1] - (bottom - legend) * unit
        for index, (key, label) in enumerate(entries):
            x = frame.left + (pad + (index % columns) * column) * unit
            y = legend_top - (index // columns + 0.5) * self.line * unit
            if key == "cells":
                for level, layer in enumerate(layers["cells"]):
                    self.box(layer, x + level * swatch / 5 * unit, y - swatch / 2 * unit,
                             x + (level + 1) * swatch / 5 * unit, y + swatch / 2 * unit)
            elif key in ("clock", "leaf"):
                self.box(layers[key], x, y - unit, x + swatch * unit, y + unit)
            else:
                self.box(layers[key], x, y - swatch / 2 * unit, x + swatch * unit, y + swatch / 2 * unit)
            self.text(layers["text"], label, x + (swatch + 6) * unit, y, 0, 1)

        # Render
        view = lay.LayoutView()
        view.set_config("background-color", BACKGROUND)
        view.set_config("grid-visible", "false")
        view.set_config("default-font-size", str(self.font))
        view.show_layout(self.layout, False)
        view.max_hier()
        view.clear_layers()
        for number, fill, edge, pattern, line, style in self.styles:
            node = lay.LayerPropertiesNode()
            node.source = f"{number}/0"
            node.fill_color = int(fill[1:], 16)
            node.frame_color = int(edge[1:], 16)
            node.dither_pattern = pattern
            node.width = line
            node.line_style = style
            view.insert_layer(view.end_layers(), node)
        height = round(self.width * frame.height() / frame.width())
        box = db.DBox(frame.left / dbu, frame.bottom / dbu, frame.right / dbu, frame.top / dbu)
        view.save_image_with_options(path, self.width, height, 0, 2, 0, box, False)
        return height, segments


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--clocks", nargs="+", required=True, help="clock ports")
    parser.add_argument("--image", nargs=2, action="append", required=True, metavar=("PNG", "WIDTH"))
    parser.add_argument("--spares", action="store_true", help="mark the spare islands and the spares in use")
    args = parser.parse_args()

    start = time.time()
    masters = read_lef(args.lef)
    design = read_def(args.def_file)
    missing = sorted({master for master, *_ in design["components"].values()} - masters.keys())
    missing += [port for port in args.clocks if port not in design["pins"]]
    if missing:
        sys.exit(f"layout_picture: not in the LEFs or the DEF: {' '.join(missing)}")

    # Clock nets, as tree nets, which drive further clock cells, and leaf nets
    traced = trace_clocks(design, masters, args.clocks)
    marked = {net for net, (_, properties) in design["nets"].items() if use_of(properties) == "CLOCK"}
    clock_nets = {net: "tree" if any(clock_cells(design, masters, net)) else "leaf"
                  for net in sorted(traced | marked)}
    leaves = sum(kind == "leaf" for kind in clock_nets.values())
    print(f"layout_picture: {len(clock_nets)} clock nets ({leaves} leaf nets), {len(traced)} traced "
          f"from the ports, {len(marked)} marked USE CLOCK, {len(marked - traced)} of those not traced")

    for path, width in args.image:
        picture = Picture(design, masters, clock_nets, args.clocks, int(width), args.spares)
        height, segments = picture.draw(path)
        print(f"layout_picture: {path} {width} x {height}, {segments} clock wire segments")
        if args.spares:
            print(f"layout_picture: {picture.spare_counts[0]} spare islands, {picture.spare_counts[1]} spares in use")
    print(f"layout_picture: {time.time() - start:.1f} s")


if __name__ == "__main__":
    main()
