#!/usr/bin/env python3
"""Estimate of the wiring and junction capacitance that the kit's netlist of an
SRAM macro leaves out, from the macro's own layout.

    wires.py --macro NAME [--out FILE]     (run with a Python that has klayout)

Lengths come from the macro's GDS (cell placements) and LEF (pins): the
bitlines run the height of the bitcell array on met1, the wordlines its width
on met2, the clock buffer's output of each port reaches that port's address,
data and mask registers, the control outputs run from the control logic along
the bank, and each read-data output runs from its sense amplifier to its pin.
Capacitance per micron comes from the kit's extraction figures (the magic
technology file of sky130A): area, fringe on both edges and coupling to the
neighbours at the layout's spacing, all counted to ground. The junction of
each bitcell's access transistor on a bitline (the netlist gives no
diffusion areas) is estimated from the bitcell's device width and the
kit's junction figures of its latch transistor at zero bias.

The output lists, for each kind of net, its length in microns and its added
capacitance in fF; front.py and read.py read it with --wires.
"""
import argparse
import os
import re
import sys

PDK = os.environ.get("PDK_ROOT", "/opt/pdk")
MACROS = f"{PDK}/sky130A/libs.ref/sky130_sram_macros"
TECH = f"{PDK}/sky130A/libs.tech/magic/sky130A.tech"
LATCH = f"{PDK}/sky130A/libs.ref/sky130_fd_pr/spice/sky130_fd_pr__special_nfet_latch.pm3.spice"

# Layout facts of the OpenRAM dual-port bitcell (sky130_fd_bd_sram__openram_dp_cell):
# bitlines on met1 at a 0.36 um pitch, wordlines on met2 with a ground line between them
# at a 0.55 um pitch, access transistors 0.21 um wide.
MIN_WIDTH = {"metal1": 0.14, "metal2": 0.14}
BITLINE_PITCH = 0.36
WORDLINE_PITCH = 0.55
ACCESS_WIDTH = 0.21
# Drain diffusion length of an access transistor beyond its gate, for the junction area
# (the kit's minimum contacted diffusion: 0.17 um contact and 0.06 um enclosure each side).
DRAIN_LENGTH = 0.29


def tech_figures():
    """Area (aF/um2), fringe (aF/um) and sidewall (aF, offset um) of metal1 and metal2"""
    figures = {}
    for line in open(TECH):
        words = line.split()
        if len(words) >= 4 and words[0] in ("defaultareacap", "defaultperimeter", "defaultsidewall") \
                and words[2] in ("metal1", "metal2") and words[1] in ("allm1", "allm2"):
            key = (words[0], words[2])
            if key in figures:
                continue
            figures[key] = [float(w) for w in words[3:5]]
    needed = [(kind, layer) for kind in ("defaultareacap", "defaultperimeter", "defaultsidewall")
              for layer in ("metal1", "metal2")]
    missing = [key for key in needed if key not in figures]
    if missing:
        raise SystemExit(f"wires: no {missing} in {TECH}")
    return figures


def per_micron(figures, layer, spacings):
    """aF per um of a minimum-width line with neighbours at the given spacings"""
    width = MIN_WIDTH[layer]
    area = figures[("defaultareacap", layer)][0] * width
    fringe = 2 * figures[("defaultperimeter", layer)][0]
    side, offset = figures[("defaultsidewall", layer)]
    coupling = sum(side / (spacing + offset) for spacing in spacings)
    return area + fringe + coupling


def junction_per_cell():
    """fF of one access transistor's drain junction at zero bias"""
    text = open(LATCH).read()
    values = {}
    for name in ("cj", "cjsw", "cjswg"):
        found = re.search(rf"^\+\s*{name}\s*=\s*\{{?([0-9.eE+-]+)", text, re.M)
        if not found:
            raise SystemExit(f"wires: no {name} in {LATCH}")
        values[name] = float(found.group(1))
    area = ACCESS_WIDTH * DRAIN_LENGTH * 1e-12
    perimeter = 2 * DRAIN_LENGTH * 1e-6
    gate_edge = ACCESS_WIDTH * 1e-6
    farads = values["cj"] * area + values["cjsw"] * perimeter + values["cjswg"] * gate_edge
    return farads * 1e15


def placements(layout):
    """Every instance below the top cell: (path of cell names, absolute box)"""
    import klayout.db as db
    top = layout.top_cell()
    found = []

    def walk(cell, trans, path):
        for inst in cell.each_inst():
            child = layout.cell(inst.cell_index)
            if "contact" in child.name or child.name.startswith("via"):
                continue
            place = trans * inst.dcplx_trans
            if inst.is_regular_array():
                raise SystemExit(f"wires: arrayed instance of {child.name} not handled")
            name = child.name.replace(top.name + "_", "")
            found.append((path + [name], (place * child.dbbox())))
            if len(path) < 4:
                walk(child, place, path + [name])

    walk(top, db.DCplxTrans(), [])
    return found


def lef_pins(macro):
    pins = {}
    name = None
    for line in open(f"{MACROS}/lef/{macro}.lef"):
        words = line.split()
        if words[:1] == ["PIN"]:
            name = words[1]
        elif words[:1] == ["RECT"] and name and name not in pins:
            x0, y0, x1, y1 = map(float, words[1:5])
            pins[name] = ((x0 + x1) / 2, (y0 + y1) / 2)
        elif words[:1] == ["END"] and len(words) > 1 and words[1] == name:
            name = None
    return pins


def array_size(macro):
    """Rows and columns of the bitcell array, from the kit's netlist"""
    text = open(f"{MACROS}/spice/{macro}.spice").read()
    block = re.search(r"^\.SUBCKT bitcell_array .*?^\.ENDS", text, re.M | re.S).group(0)
    cells = re.findall(r"^Xbit_r(\d+)_c(\d+) ", block, re.M)
    return max(int(r) for r, _ in cells) + 1, max(int(c) for _, c in cells) + 1


def gap(a, b):
    """Manhattan distance between two boxes (0 if they touch)"""
    dx = max(0.0, max(a.left, b.left) - min(a.right, b.right))
    dy = max(0.0, max(a.bottom, b.bottom) - min(a.top, b.top))
    return dx + dy


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--macro", required=True)
    parser.add_argument("--out")
    args = parser.parse_args()
    import klayout.db as db
    layout = db.Layout()
    layout.read(f"{MACROS}/gds/{args.macro}.gds")
    found = placements(layout)

    def boxes(name, depth=None):
        return [box for path, box in found if path[-1] == name and (depth is None or len(path) == depth)]

    def one(name, depth=None):
        got = boxes(name, depth)
        if len(got) != 1:
            raise SystemExit(f"wires: {len(got)} placements of {name} in {args.macro}, 1 expected")
        return got[0]

    figures = tech_figures()
    bitline_spacing = BITLINE_PITCH - MIN_WIDTH["metal1"]
    wordline_spacing = WORDLINE_PITCH / 2 - MIN_WIDTH["metal2"]
    c_bitline = per_micron(figures, "metal1", [bitline_spacing, bitline_spacing])
    c_wordline = per_micron(figures, "metal2", [wordline_spacing, wordline_spacing])
    c_route = per_micron(figures, "metal2", [MIN_WIDTH["metal2"]])

    array = one("bitcell_array")
    rows, columns = array_size(args.macro)
    replica = one("replica_bitcell_array")
    lines = []

    def add(kind, length, c_af, note, extra_ff=0.0):
        total = length * c_af / 1000 + extra_ff
        lines.append((kind, length, c_af, extra_ff, total, note))

    junction = junction_per_cell()
    add("bitline", replica.height(), c_bitline,
        f"met1 over the bitcell array ({rows} rows); junctions {rows} x {junction:.3f} fF", rows * junction)
    add("wordline", replica.width(), c_wordline, f"met2 across the bitcell array ({columns} columns)")

    # Each port's clock buffer output to its registers and along its control logic
    controls = {0: one("control_logic_rw", 1), 1: one("control_logic_r", 1)}
    registers = {name: boxes(name, 1) for name in ("row_addr_dff", "col_addr_dff", "data_dff", "wmask_dff")}
    for port, control in controls.items():
        length = control.height()
        reached = []
        for name, placed in registers.items():
            if not placed:
                continue
            if name in ("data_dff", "wmask_dff"):
                if port == 1:
                    continue
                box = placed[0]
            else:
                box = min(placed, key=lambda b: gap(b, control))
            length += gap(box, control) + max(box.width(), box.height())
            reached.append(name)
        add(f"clk_buf{port}", length, c_route, "met2, control logic to " + ", ".join(reached))

    bank = one("bank", 1)
    for port, control in controls.items():
        data = one("port_data" if port == 0 else "port_data_0")
        along = gap(control, data) + data.width()
        add(f"s_en{port}", along, c_route, "control logic along the sense amplifiers")
        add(f"p_en_bar{port}", along, c_route, "control logic along the precharge row")
        add(f"wl_en{port}", gap(control, array) + array.height(), c_route, "control logic along the wordline drivers")
        if port == 0:
            add("w_en0", along, c_route, "control logic along the write drivers")

    pins = lef_pins(args.macro)
    for port in (0, 1):
        amps = sorted((box for path, box in found
                       if path[-1] == "sky130_fd_bd_sram__openram_sense_amp"
                       and ("port_data" if port == 0 else "port_data_0") in path),
                      key=lambda b: b.center().x)
        outs = sorted((name for name in pins if name.startswith(f"dout{port}[")),
                      key=lambda n: int(n.split("[")[1].rstrip("]")))
        if len(amps) != len(outs):
            raise SystemExit(f"wires: {len(amps)} sense amplifiers and {len(outs)} dout{port} pins")
        worst = 0.0
        for amp, name in zip(amps, outs):
            x, y = pins[name]
            worst = max(worst, abs(x - amp.center().x) + abs(y - amp.center().y))
        add(f"dout{port}", worst, c_route, "sense amplifier to pin, the longest")

    data = one("data_dff", 1)
    ins = [pins[n] for n in pins if n.startswith("din0[")]
    shortest = min(abs(y - data.center().y) for _, y in ins)
    add("din0", shortest, c_route, "pin to data register, the shortest (not added: it delays the data)")

    text = [f"# Wiring and junction estimate of {args.macro}, written by scripts/sram_spice/wires.py",
            f"# from the macro's GDS and LEF and the kit's extraction figures (sky130A.tech).",
            f"# rows {rows} columns {columns}",
            "# kind length_um aF_per_um junction_fF total_fF note"]
    for kind, length, c_af, extra, total, note in lines:
        text.append(f"{kind} {length:.1f} {c_af:.1f} {extra:.2f} {total:.2f} # {note}")
    output = "\n".join(text) + "\n"
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(output)
    print(output, end="")


if __name__ == "__main__":
    sys.exit(main())
