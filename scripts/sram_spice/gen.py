#!/usr/bin/env python3
"""Write ngspice decks for the OpenRAM macros of the sky130 kit."""
import argparse
import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
PDK = os.environ.get("PDK_ROOT", "/opt/pdk")
MACRO_DIR = f"{PDK}/sky130A/libs.ref/sky130_sram_macros/spice"

CORNERS = {
    "tt": (1.80, 25.0),
    "ss": (1.60, 100.0),
    "ff": (1.95, -40.0),
}


def read_macro(macro):
    text = open(f"{MACRO_DIR}/{macro}.spice").read()
    top = re.search(rf"^\.SUBCKT {macro} (.*)$", text, re.M)
    pins = top.group(1).split()
    return text, pins


def front_end_netlist(text, macro):
    """Top cell without the bank, so only control logic and input registers remain.

    The replica bitlines are held at the supply because the bank that drives them is gone.
    """
    lines = text.splitlines()
    start = next(i for i, line in enumerate(lines) if line.startswith(f".SUBCKT {macro} "))
    out = []
    for i, line in enumerate(lines):
        if i > start and line.startswith("Xbank0 "):
            out.append("Vrbl0 rbl_bl0 vccd1 0")
            out.append("Vrbl1 rbl_bl1 vccd1 0")
            continue
        out.append(line)
    return "\n".join(out) + "\n"


def bus_width(pins, name):
    return sum(1 for p in pins if p.startswith(name + "["))


def node(pin):
    return pin.replace("[", "_").replace("]", "")


class Stimulus:
    """Piecewise-linear sources for a list of cycles.

    Every input is changed at a given time with a ramp of ramp seconds (0-100 %).
    """

    def __init__(self, vdd, ramp):
        self.vdd = vdd
        self.ramp = ramp
        self.events = {}

    def set(self, pin, time, value):
        self.events.setdefault(pin, []).append((time, value))

    def pwl(self, pin):
        points = []
        level = None
        for time, value in sorted(self.events[pin]):
            volts = self.vdd if value else 0.0
            if level is None:
                points.append((0.0, volts))
            elif volts != level:
                points.append((time, level))
                points.append((time + self.ramp, volts))
            level = volts
        return " ".join(f"{t * 1e9:.4f}n {v:.4f}" for t, v in points)


def bits(value, width):
    return [(value >> k) & 1 for k in range(width)]


def write_sources(deck, pins, stim, vdd):
    deck.append(f"Vsupply vccd1 0 {vdd}")
    deck.append("Vground vssd1 0 0")
    for pin in pins:
        if pin in ("vccd1", "vssd1") or pin.startswith("dout"):
            continue
        deck.append(f"V{node(pin)} {node(pin)} 0 PWL({stim.pwl(pin)})")


def set_bus(stim, pins, name, time, value):
    width = bus_width(pins, name)
    for k, bit in enumerate(bits(value, width)):
        stim.set(f"{name}[{k}]", time, bit)


def read_cycles(pins, period, start, ramp, vdd, addr_a, addr_b, pattern):
    """Idle, read A, read B, read A."""
    width = bus_width(pins, "din0")
    mask = (1 << width) - 1
    stim = Stimulus(vdd, ramp)
    plan = [
        ("idle", 0, 0),
        ("read", addr_a, 0),
        ("read", addr_b, 0),
        ("read", addr_a, 0),
    ]
    for pin in pins:
        if pin in ("clk1",) or pin.startswith("addr1"):
            stim.set(pin, 0.0, 0)
    stim.set("csb1", 0.0, 1)

    for k, (kind, addr, data) in enumerate(plan):
        rise = start + k * period
        change = rise - period / 4 if k else 0.0
        stim.set("csb0", change, 0 if kind != "idle" else 1)
        stim.set("web0", change, 0 if kind == "write" else 1)
        set_bus(stim, pins, "addr0", change, addr)
        set_bus(stim, pins, "din0", change, data)
        set_bus(stim, pins, "wmask0", change, (1 << bus_width(pins, "wmask0")) - 1)

    # clk0 edges are centred on the nominal times so 50 % falls exactly there
    stim.set("clk0", 0.0, 0)
    for k in range(len(plan)):
        rise = start + k * period
        stim.set("clk0", rise - ramp / 2, 1)
        stim.set("clk0", rise + period / 2 - ramp / 2, 0)
    return stim, plan


def reduced_netlist(text, width, addr_a, addr_b, keep_bits, out):
    """Bitcell array cut down to the columns of the first keep_bits bits and the two rows read.

    Every kept bit still sees all rows on its bitlines, and the two selected wordlines still
    carry all columns, so the measured read path is unchanged. The cells dropped load only
    wordlines that stay low and bitlines of bits that are not measured.
    """
    block = re.search(r"^\.SUBCKT bitcell_array .*?^\.ENDS", text, re.M | re.S)
    cells = re.findall(r"^Xbit_r(\d+)_c(\d+) ", block.group(0), re.M)
    columns = max(int(col) for _, col in cells) + 1
    mux = columns // width
    shift = mux.bit_length() - 1
    rows = {addr_a >> shift, addr_b >> shift}
    kept = []
    for line in block.group(0).splitlines():
        match = re.match(r"Xbit_r(\d+)_c(\d+) ", line)
        if match and int(match.group(2)) >= keep_bits * mux and int(match.group(1)) not in rows:
            continue
        kept.append(line)
    path = out + "_netlist.spice"
    with open(path, "w") as handle:
        handle.write(text[:block.start()] + "\n".join(kept) + text[block.end():])
    return path, mux, rows


def model_lines(corner, vdd, temp):
    return [
        f".lib \"{PDK}/sky130A/libs.tech/ngspice/sky130.lib.spice\" {corner}",
        f".temp {temp}",
        ".option scale=1e-6",
    ]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--macro", default="sky130_sram_2kbyte_1rw1r_32x512_8")
    parser.add_argument("--corner", choices=CORNERS, required=True)
    parser.add_argument("--period", type=float, default=6e-9)
    parser.add_argument("--start", type=float, default=1e-9)
    parser.add_argument("--slew", type=float, default=0.15e-9, help="10-90 % input transition")
    parser.add_argument("--loads", default="1.7225e-15,6.89e-15,27.56e-15")
    parser.add_argument("--cycles", type=int, default=4)
    parser.add_argument("--maxstep", default="")
    parser.add_argument("--keep-bits", type=int, default=0, help="reduce the array to these bits (0 keeps all)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    vdd, temp = CORNERS[args.corner]
    text, pins = read_macro(args.macro)
    ramp = args.slew / 0.8
    width = bus_width(pins, "din0")
    addr_width = bus_width(pins, "addr0")
    addr_a = 0x0B4 & ((1 << addr_width) - 1)
    addr_b = (~addr_a & ((1 << addr_width) - 4)) | 1
    pattern = 0x5A3CC3A5 & ((1 << width) - 1)
    stim, plan = read_cycles(pins, args.period, args.start, ramp, vdd, addr_a, addr_b, pattern)
    loads = [float(x) for x in args.loads.split(",")]

    deck = [f"* {args.macro} read and write, {args.corner} {vdd} V {temp} C"]
    deck += model_lines(args.corner, vdd, temp)
    netlist = f"{MACRO_DIR}/{args.macro}.spice"
    mux = 1
    rows = set()
    if args.keep_bits:
        netlist, mux, rows = reduced_netlist(text, width, addr_a, addr_b, args.keep_bits, args.out)
    deck.append(f".include {netlist}")
    deck.append("")
    deck.append("Xsram " + " ".join(node(p) for p in pins) + f" {args.macro}")
    write_sources(deck, pins, stim, vdd)
    for k in range(width):
        deck.append(f"Cdout0_{k} dout0_{k} 0 {loads[k % len(loads)]}")
    deck.append("")

    # Bitcells start from a state set by column only, so the row decoding needs no mapping:
    # columns 4k and 4k+2 hold bit k of the pattern, columns 4k+1 and 4k+3 its inverse.
    deck.append(f".include {args.out}.ic")
    array = "xsram.xbank0.xbitcell_array.xbitcell_array"
    block = re.search(r"^\.SUBCKT bitcell_array .*?^\.ENDS", text, re.M | re.S).group(0)
    cells = re.findall(r"^Xbit_r(\d+)_c(\d+) ", block, re.M)
    columns = max(int(col) for _, col in cells) + 1
    mux = columns // width
    if args.keep_bits:
        cells = [(r, c) for r, c in cells if int(c) < args.keep_bits * mux or int(r) in rows]
    with open(args.out + ".ic", "w") as handle:
        for row, col in cells:
            bit, select = divmod(int(col), mux)
            level = ((pattern >> bit) & 1) ^ (select & 1)
            q = vdd if level else 0.0
            handle.write(f".ic v({array}.xbit_r{row}_c{col}.q)={q} v({array}.xbit_r{row}_c{col}.q_bar)={vdd - q}\n")

    stop = args.start + (args.cycles - 0.01) * args.period
    probes = ["clk0", "xsram.clk_buf0", "xsram.s_en0", "xsram.wl_en0", "xsram.p_en_bar0",
              "xsram.w_en0", "xsram.rbl_bl0", "csb0", "web0", "addr0_0", "din0_0"]
    probes += [f"dout0_{k}" for k in range(args.keep_bits or width)]
    probes += [f"xsram.xbank0.wl_0_{row}" for row in sorted(rows)]
    deck.append(".option klu")
    deck.append(".save " + " ".join(f"v({p})" for p in probes))
    maxstep = f" {args.maxstep}" if args.maxstep else ""
    deck.append(f".tran 5p {stop * 1e9:.3f}n 0{maxstep}")
    deck.append(".control")
    deck.append("set wr_singlescale")
    deck.append("set wr_vecnames")
    deck.append("run")
    deck.append("rusage all")
    deck.append(f"wrdata {args.out}.dat " + " ".join(f"v({p})" for p in probes))
    deck.append(".endc")
    deck.append(".end")
    with open(args.out + ".sp", "w") as handle:
        handle.write("\n".join(deck) + "\n")
    with open(args.out + ".plan", "w") as handle:
        handle.write(f"period {args.period}\nstart {args.start}\nvdd {vdd}\ntemp {temp}\n")
        handle.write(f"slew {args.slew}\nloads {args.loads}\n")
        for k, (kind, addr, data) in enumerate(plan):
            handle.write(f"cycle {k} {kind} {addr:#x} {data:#x}\n")


if __name__ == "__main__":
    sys.exit(main())
