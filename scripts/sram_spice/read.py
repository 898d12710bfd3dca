#!/usr/bin/env python3
"""Read delay and read-data release of an SRAM macro, on both ports.

    read.py --macro NAME --corner tt|ss|ff [--wires FILE] [--reuse]

The deck reads row B, row A, row B and row A again on both ports at once
(the same address on each), at the block's clock period; the first read
settles the circuit. It measures,
for every output bit:

  read delay  clk falling (50 %) to the last 50 % crossing of dout before the
              next rising edge, for each read whose data differ from the one
              before;
  release     the rising edge after each read (50 %) to the first change of
              dout: its first departure of 10 % of the supply from the value
              it held at the edge, and its first 50 % crossing, if any.

The loads on dout rotate through the Liberty view's three load points.

The bitcell array is reduced, exactly for the kit's netlist: rows A and B
keep every cell, and in each column one cell of row C stands for all the
other rows, multiplied by their number (m=) and on wordlines held low, so
every bitline keeps the load and the leakage of all its cells and the two
wordlines read keep all theirs.
Row C holds, in each bit's columns, the opposite of row A's data, so that the
leakage of the unselected cells works against the second read of row A.
Dummy rows, replica columns and all periphery are as in the kit's netlist.
Only the wordlines of rows that are never selected lose cells, and those
stay low. The kit's netlist has no wiring and no diffusion areas; with
--wires the estimate of wires.py is added on the bitlines (wire and
junctions), wordlines, control nets, clock buffers' outputs and read-data
outputs.

The circuit starts from the bitcells' stored values (.ic) with every other
node at 0 V (uic), since the operating point of the full bank does not
converge at every corner; the first cycle settles it, and every read is
checked against the data stored.
"""
import argparse
import os
import re
import subprocess
import sys
import time

from common import CORNERS, HERE, PDK, read_macro

WORK = os.path.join(HERE, "read")
LOADS = (0.0017225e-12, 0.00689e-12, 0.02756e-12)
TOP_NETS = ("clk_buf0", "clk_buf1", "s_en0", "s_en1", "p_en_bar0", "p_en_bar1", "wl_en0", "wl_en1", "w_en0")
START = 1.0e-9


def read_wires(path):
    wires = {}
    for line in open(path):
        words = line.split("#")[0].split()
        if len(words) == 5:
            wires[words[0]] = float(words[4]) * 1e-15
    return wires


def bus(pins, name):
    return sorted((p for p in pins if p.startswith(name + "[")), key=lambda p: int(p.split("[")[1].rstrip("]")))


def node(pin):
    return pin.replace("[", "_").replace("]", "")


def subckt_span(text, name):
    found = re.search(rf"^\.SUBCKT {name} .*?^\.ENDS[^\n]*\n", text, re.M | re.S)
    if not found:
        raise SystemExit(f"read: no subcircuit {name}")
    return found.start(), found.end()


def insert_before_ends(text, name, lines):
    start, end = subckt_span(text, name)
    block = text[start:end]
    cut = block.rindex(".ENDS")
    return text[:start] + block[:cut] + "\n".join(lines) + "\n" + block[cut:] + text[end:]


def reduced_netlist(text, macro, rows_kept, row_c, wires):
    """The kit's netlist with the bitcell array cut to rows A and B and a multiplied row C"""
    start, end = subckt_span(text, "bitcell_array")
    block = text[start:end]
    cells = re.findall(r"^Xbit_r(\d+)_c(\d+) ", block, re.M)
    rows = max(int(r) for r, _ in cells) + 1
    columns = max(int(c) for _, c in cells) + 1
    kept = []
    for line in block.splitlines():
        match = re.match(r"Xbit_r(\d+)_c(\d+) ", line)
        if match:
            row = int(match.group(1))
            if row in rows_kept:
                kept.append(line)
            elif row == row_c:
                # the stand-in for the unselected rows, on wordlines held low
                words = line.split()
                words[5:7] = ["gnd", "gnd"]
                kept.append(" ".join(words) + f" m={rows - len(rows_kept)}")
            continue
        kept.append(line)
    text = text[:start] + "\n".join(kept) + "\n" + text[end:]
    text = reduce_replica_columns(text, rows_kept)
    if wires:
        lines = []
        for col in range(columns):
            for line_name in ("bl_0", "br_0", "bl_1", "br_1"):
                lines.append(f"Cwire_{line_name}_{col} {line_name}_{col} gnd {wires['bitline']:.4e}")
        for row in range(rows):
            for port in (0, 1):
                lines.append(f"Cwire_wl_{port}_{row} wl_{port}_{row} gnd {wires['wordline']:.4e}")
        text = insert_before_ends(text, "bitcell_array", lines)
        replica = [f"Cwire_{n} {n} gnd {wires['bitline']:.4e}"
                   for n in ("rbl_bl_0_0", "rbl_br_0_0", "rbl_bl_1_0", "rbl_br_1_0",
                             "rbl_bl_0_1", "rbl_br_0_1", "rbl_bl_1_1", "rbl_br_1_1")]
        text = insert_before_ends(text, "replica_bitcell_array", replica)
        _, pins = read_macro(macro)
        top = [f"Cwire_{net} {net} vssd1 {wires[net]:.4e}" for net in TOP_NETS]
        for port in (0, 1):
            top += [f"Cwire_{node(p)} {p} vssd1 {wires[f'dout{port}']:.4e}" for p in bus(pins, f"dout{port}")]
        text = insert_before_ends(text, macro, top)
    return text, rows, columns


def reduce_replica_columns(text, rows_kept):
    """The replica columns' cells on wordlines of rows never selected become one multiplied
    cell of each kind on wordlines held low, as in the bitcell array; the cells on the
    replica wordlines and on rows A and B stay."""
    start, end = subckt_span(text, "replica_bitcell_array")
    parent = text[start:end]
    for name in ("replica_column", "replica_column_0"):
        inst = [line.split() for line in parent.splitlines() if line.split() and line.split()[-1] == name]
        if len(inst) != 1:
            raise SystemExit(f"read: {len(inst)} instances of {name}")
        s0, s1 = subckt_span(text, name)
        block = text[s0:s1]
        ports = block.splitlines()[0].split()[2:]
        nets = dict(zip(ports, inst[0][1:-1]))
        kept, merged = [], {}
        for line in block.splitlines():
            words = line.split()
            if not line.startswith("Xrbc_"):
                kept.append(line)
                continue
            rows = set()
            for pin in words[5:7]:
                found = re.fullmatch(r"wl_[01]_(\d+)", nets.get(pin, ""))
                rows.add(int(found.group(1)) if found else None)
            if None in rows or rows & rows_kept:
                kept.append(line)
            else:
                merged.setdefault(words[-1], []).append(line)
        for cell, lines in merged.items():
            words = lines[0].split()
            words[5:7] = ["gnd", "gnd"]
            kept.insert(len(kept) - 1, " ".join(words) + f" m={len(lines)}")
        text = text[:s0] + "\n".join(kept) + "\n" + text[s1:]
    return text


class Stimulus:
    def __init__(self, vdd, ramp):
        self.vdd, self.ramp, self.events = vdd, ramp, {}

    def set(self, pin, when, value):
        self.events.setdefault(pin, []).append((when, value))

    def pwl(self, pin):
        points, level = [], None
        for when, value in sorted(self.events[pin]):
            volts = self.vdd if value else 0.0
            if level is None:
                points.append((0.0, volts))
            elif volts != level:
                points += [(when - self.ramp / 2, level), (when + self.ramp / 2, volts)]
            level = volts
        return " ".join(f"{t * 1e9:.4f}n {v:.4f}" for t, v in points)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--macro", required=True)
    parser.add_argument("--corner", choices=CORNERS, required=True)
    parser.add_argument("--period", type=float, default=12.019e-9, help="clock period (the block's clk_hi)")
    parser.add_argument("--slew", type=float, default=0.15e-9, help="10-90 %% clock and input transition")
    parser.add_argument("--wires", help="wires.py's estimate to add")
    parser.add_argument("--reuse", action="store_true", help="analyze the earlier run's waveforms")
    args = parser.parse_args()
    os.makedirs(WORK, exist_ok=True)
    os.makedirs(os.path.join(HERE, "results"), exist_ok=True)
    vdd, temp = CORNERS[args.corner]
    tag = f"{args.macro}_{args.corner}{'_wired' if args.wires else ''}"
    path = os.path.join(WORK, tag)
    text, pins = read_macro(args.macro)
    addr_bits = len(bus(pins, "addr0"))
    width = len(bus(pins, "din0"))
    wires = read_wires(args.wires) if args.wires else None

    start, end = subckt_span(text, "bitcell_array")
    cells = re.findall(r"^Xbit_r(\d+)_c(\d+) ", text[start:end], re.M)
    rows = max(int(r) for r, _ in cells) + 1
    columns = max(int(c) for _, c in cells) + 1
    mux = columns // width
    shift = mux.bit_length() - 1
    if (1 << shift) != mux or rows * mux != 1 << addr_bits:
        raise SystemExit(f"read: {rows} rows, {columns} columns and {addr_bits} address bits do not fit")
    addr = {"C": (rows - 1) << shift | 1, "A": 0x2D << shift | 2 % mux, "B": 0x52 << shift | 3 % mux}
    row = {name: value >> shift for name, value in addr.items()}
    if len(set(row.values())) != 3:
        raise SystemExit("read: rows A, B and C must differ")
    netlist, rows, columns = reduced_netlist(text, args.macro, {row["A"], row["B"]}, row["C"], wires)
    with open(path + "_netlist.spice", "w") as handle:
        handle.write(netlist)

    # Data: bit k of row A is 1 for even k, row B and row C hold its opposite
    data = {"A": sum(1 << k for k in range(0, width, 2))}
    data["B"] = data["C"] = ~data["A"] & ((1 << width) - 1)
    plan = ["B", "A", "B", "A"]
    ramp = args.slew / 0.8
    stim = Stimulus(vdd, ramp)
    for k, name in enumerate(plan):
        rise = START + k * args.period
        change = rise - args.period / 4 if k else 0.0
        for port in (0, 1):
            stim.set(f"csb{port}", change, 0 if name else 1)
            for bit, pin in enumerate(bus(pins, f"addr{port}")):
                stim.set(pin, change, (addr[name or "B"] >> bit) & 1)
        stim.set("web0", change, 1)
        for pin in bus(pins, "din0") + bus(pins, "wmask0"):
            stim.set(pin, change, 0)
    # one rising edge more, after which the last read is checked
    for port in (0, 1):
        stim.set(f"csb{port}", START + len(plan) * args.period - args.period / 4, 1)
    for clock in ("clk0", "clk1"):
        stim.set(clock, 0.0, 0)
        for k in range(len(plan) + 1):
            rise = START + k * args.period
            stim.set(clock, rise, 1)
            stim.set(clock, rise + args.period / 2, 0)

    deck = [f"* {args.macro} reads on both ports, {args.corner} {vdd} V {temp} C"
            + (" with the wiring estimate" if wires else ""),
            f".lib \"{PDK}/sky130A/libs.tech/ngspice/sky130.lib.spice\" {args.corner}",
            f".temp {temp}", ".option scale=1e-6", ".option klu", f".include {path}_netlist.spice", "",
            "Xsram " + " ".join(node(p) for p in pins) + f" {args.macro}",
            f"Vsupply vccd1 0 {vdd}", "Vground vssd1 0 0"]
    for pin in pins:
        if pin in ("vccd1", "vssd1") or pin.startswith("dout"):
            continue
        deck.append(f"V{node(pin)} {node(pin)} 0 PWL({stim.pwl(pin)})")
    loads = {}
    for port in (0, 1):
        for bit, pin in enumerate(bus(pins, f"dout{port}")):
            loads[node(pin)] = LOADS[bit % len(LOADS)]
            deck.append(f"Cload_{node(pin)} {node(pin)} 0 {loads[node(pin)]:.4e}")
    array = "xsram.xbank0.xbitcell_array.xbitcell_array"
    ics = []
    for col in range(columns):
        bit = col // mux
        for name in ("A", "B", "C"):
            level = (data[name] >> bit) & 1
            cell = f"{array}.xbit_r{row[name]}_c{col}"
            ics.append(f".ic v({cell}.q)={vdd if level else 0.0} v({cell}.q_bar)={0.0 if level else vdd}")
    deck += ics
    probes = ["clk0", "clk1", "xsram.clk_buf0", "xsram.clk_buf1", "xsram.s_en0", "xsram.s_en1",
              "xsram.wl_en0", "xsram.wl_en1", "xsram.p_en_bar0", "xsram.p_en_bar1"]
    outs = {port: [node(p) for p in bus(pins, f"dout{port}")] for port in (0, 1)}
    probes += outs[0] + outs[1]
    stop = START + len(plan) * args.period + 0.5e-9
    deck += [".save " + " ".join(f"v({p})" for p in probes),
             f".tran 5p {stop * 1e9:.3f}n uic",
             ".control", "set wr_singlescale", "set wr_vecnames", "run", "rusage all",
             f"wrdata {path}.dat " + " ".join(f"v({p})" for p in probes), "quit", ".endc", ".end"]
    with open(path + ".sp", "w") as handle:
        handle.write("\n".join(deck) + "\n")

    seconds = 0.0
    if not args.reuse:
        began = time.time()
        with open(path + ".log", "w") as log:
            subprocess.run(["ngspice", "-b", path + ".sp"], stdout=log, stderr=subprocess.STDOUT, cwd=HERE, check=False)
        seconds = time.time() - began
    if not os.path.exists(path + ".dat"):
        raise SystemExit(f"read: FAIL, no waveforms in {path}.dat (see {path}.log)")
    wave = load(path + ".dat")
    times = wave["time"]
    if times[-1] < stop * 0.999:
        raise SystemExit(f"read: FAIL, the run ended at {times[-1] * 1e9:.2f} ns of {stop * 1e9:.2f}")

    report = [f"{args.macro} {args.corner}{' wired' if wires else ''}: run time {seconds:.0f} s, "
              f"rows A {row['A']} B {row['B']} C {row['C']} (x{rows - 2}), clock slew {args.slew * 1e9:.2f} ns, "
              f"period {args.period * 1e9:.1f} ns"]
    failures = 0
    for port in (0, 1):
        clk = wave[f"v(clk{port})"]
        rises = [crossing(times, clk, vdd / 2, START + k * args.period - 0.3e-9, True) for k in range(len(plan) + 1)]
        falls = [crossing(times, clk, vdd / 2, START + k * args.period + args.period / 2 - 0.3e-9, False)
                 for k in range(len(plan))]
        for bit, out in enumerate(outs[port]):
            volts = wave[f"v({out})"]
            previous = None
            for k, name in enumerate(plan):
                expected = (data[name] >> bit) & 1
                settled = value_at(times, volts, rises[k + 1] - 0.05e-9)
                got = int(settled > vdd / 2)
                if got != expected or vdd * 0.1 < settled < vdd * 0.9:
                    report.append(f"port {port} bit {bit} cycle {k} read {name}: {settled:.3f} V, expected {expected} MISMATCH")
                    failures += 1
                load_ff = loads[out] * 1e15
                if previous is not None and previous != expected:
                    last = last_crossing(times, volts, vdd / 2, falls[k], rises[k + 1])
                    delay = "n/a" if last is None else f"{(last - falls[k]) * 1e12:.1f}"
                    slew = "n/a"
                    if last is not None:
                        low = last_crossing(times, volts, 0.1 * vdd, falls[k], rises[k + 1])
                        high = last_crossing(times, volts, 0.9 * vdd, falls[k], rises[k + 1])
                        if low is not None and high is not None:
                            slew = f"{abs(high - low) * 1e12:.1f}"
                    report.append(f"read port {port} bit {bit} load {load_ff:.4f} fF cycle {k} row {name} "
                                  f"{'rise' if expected else 'fall'} delay {delay} ps transition {slew} ps")
                # release at the next rising edge, which starts another read
                previous = expected
                if k + 1 >= len(plan):
                    continue
                edge = rises[k + 1]
                held = value_at(times, volts, edge)
                depart = first_departure(times, volts, held, 0.1 * vdd, edge, edge + args.period)
                cross = crossing(times, volts, vdd / 2, edge, not expected)
                cross = cross if cross is not None and cross < edge + args.period else None
                report.append(f"release port {port} bit {bit} load {load_ff:.4f} fF edge {k + 1} from {expected} "
                              f"depart10 {'none' if depart is None else f'{(depart - edge) * 1e12:.1f}'} ps "
                              f"cross50 {'none' if cross is None else f'{(cross - edge) * 1e12:.1f}'} ps")
    for port in (0, 1):
        buf = wave[f"v(xsram.clk_buf{port})"]
        clk = wave[f"v(clk{port})"]
        edge = crossing(times, clk, vdd / 2, START + 2 * args.period - 0.3e-9, True)
        out = crossing(times, buf, vdd / 2, edge, True)
        report.append(f"clk{port} rise to clk_buf{port} {(out - edge) * 1e12:.1f} ps (cycle 2)")
        for net in (f"wl_en{port}", f"s_en{port}"):
            wave_net = wave[f"v(xsram.{net})"]
            fall = crossing(times, clk, vdd / 2, START + 2 * args.period + args.period / 2 - 0.3e-9, False)
            on = crossing(times, wave_net, vdd / 2, fall, True)
            off = crossing(times, wave_net, vdd / 2, on or fall, False)
            report.append(f"clk{port} fall to {net} rise {'n/a' if on is None else f'{(on - fall) * 1e12:.1f}'} ps, "
                          f"next rise to its fall {'n/a' if off is None else f'{(off - edge - args.period) * 1e12:.1f}'} ps")
    report.append(f"read checks: {failures} mismatches")
    out_text = "\n".join(report) + "\n"
    with open(os.path.join(HERE, "results", f"read_{tag}.txt"), "w") as handle:
        handle.write(out_text)
    print(out_text, end="")
    return 1 if failures else 0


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


def last_crossing(times, values, level, after, before):
    found = None
    for k in range(1, len(times)):
        if times[k] < after or times[k - 1] > before:
            continue
        a, b = values[k - 1], values[k]
        if (a - level) * (b - level) < 0 or (b == level and a != level):
            found = times[k - 1] + (level - a) * (times[k] - times[k - 1]) / (b - a)
    return found


def first_departure(times, values, held, margin, after, before):
    for k in range(1, len(times)):
        if times[k] < after:
            continue
        if times[k] > before:
            return None
        if abs(values[k] - held) > margin:
            a, b = values[k - 1] - held, values[k] - held
            target = margin if b > 0 else -margin
            return times[k - 1] + (target - a) * (times[k] - times[k - 1]) / (b - a) if b != a else times[k]
    return None


def value_at(times, values, when):
    for k in range(1, len(times)):
        if times[k] >= when:
            return values[k]
    return values[-1]


if __name__ == "__main__":
    sys.exit(main())
