#!/usr/bin/env python3
"""Idle clock edges of every register bank and SRAM port over a run's power window, from a VCD of the RTL."""
import argparse
import bisect
import collections
import re
import sys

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

# Cells whose output is a clock of the design, by the signal of the RTL that it drives
CLOCK_ROOTS = {
    "u_clocks.u_scan_mux.u_join": "core_clk",
    "u_clocks.u_cap_mux": "cap_clk",
    "u_clocks.u_apb_mux": "apb_clk",
}
OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO"}


def fail(message):
    print(f"BANK ACTIVITY FAIL: {message}")
    sys.exit(1)


def unit_of(name):
    return next((unit for unit, pattern in UNITS if re.match(pattern, name)), "top")


def read_netlist(path):
    """Register banks of the synthesized netlist: width, clock gates on the way and the root clock."""
    text = open(path).read()
    cell_pattern = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    pin_pattern = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
    driver = {}
    flops = []
    for cell, name, body in cell_pattern.findall(text):
        name = name.lstrip("\\")
        connections = {pin: net.strip().lstrip("\\") for pin, net in pin_pattern.findall(body)}
        for pin, net in connections.items():
            if pin in OUTPUTS:
                driver[net] = (name, cell, connections)
        if re.search(r"__(dfx|dfr|dfs|edf|sdf)\w*_\d+$", cell):
            flops.append((name, connections.get("CLK")))
    if not flops:
        fail(f"{path}: no flip-flops")

    banks = {}
    for name, clock in flops:
        base = re.sub(r"(\[\d+\])+$", "", name.split("$")[0])
        gates = []
        net = clock
        root = None
        for _ in range(32):
            if net in ("clk_hi", "clk_lo", "pclk", "clk_scan"):
                root = net
                break
            found = driver.get(net)
            if not found:
                break
            instance, cell, connections = found
            if instance in CLOCK_ROOTS:
                root = CLOCK_ROOTS[instance]
                break
            if "sdlclkp" in cell or "dlclkp" in cell:
                gates.append(re.sub(r"\.u_cell$", "", instance))
                net = connections["CLK"]
            elif re.search(r"__(buf|clkbuf|inv|clkinv)_", cell):
                net = connections["A"]
            else:
                root = f"logic {instance}"
                break
        bank = banks.setdefault(base, {"width": 0, "gates": set(), "ungated": 0, "roots": set()})
        bank["width"] += 1
        bank["roots"].add(root or "?")
        if gates:
            bank["gates"].update(gates)
        else:
            bank["ungated"] += 1
    return banks


def read_vcd(path, scope, wanted, clocks, srams, start, end):
    """Change times of the wanted signals, rising edges of the clocks, and per-edge SRAM port state."""
    ids = collections.defaultdict(list)
    stack = []
    width = {}
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "$scope":
                stack.append(fields[2])
            elif fields[0] == "$upscope":
                stack.pop()
            elif fields[0] == "$var":
                path_name = ".".join(stack)
                if not path_name.endswith(scope) and f"{scope}." not in path_name + ".":
                    continue
                inner = path_name.split(scope, 1)[1].lstrip(".")
                full = f"{inner}.{fields[4]}" if inner else fields[4]
                ids[fields[3]].append(full)
                width[fields[3]] = int(fields[2])
            elif fields[0] == "$enddefinitions":
                break
        names = {}
        for code, fulls in ids.items():
            for full in fulls:
                names[full] = code

        watch = {}
        for bank, signals in wanted.items():
            for signal in signals:
                if signal in names:
                    watch.setdefault(names[signal], []).append(bank)
        clock_code = {clock: names.get(clock) for clock in clocks}
        sram_codes = {}
        for sram in srams:
            codes = {pin: names.get(f"{sram}.{pin}") for pin in ("clk0", "csb0", "addr0", "web0")}
            if None in codes.values():
                fail(f"{path}: {sram} has no clk0, csb0, addr0 or web0")
            sram_codes[sram] = codes
        sram_ids = {code for codes in sram_codes.values() for code in codes.values()}
        clock_ids = {code for code in clock_code.values() if code}

        value = {}
        changes = collections.defaultdict(list)
        edges = collections.defaultdict(list)
        ports = {sram: {"edges": 0, "deselected": 0, "address_moves": 0, "writes": 0, "last_address": None}
                 for sram in srams}
        time = None
        first = None
        block = {}

        def close_block():
            if time is None:
                return
            inside = start < time <= end
            for code, new in block.items():
                if code in clock_ids and new == "1" and value.get(code) == "0" and inside:
                    edges[code].append(time)
            for sram, codes in sram_codes.items():
                rose = block.get(codes["clk0"]) == "1" and value.get(codes["clk0"]) == "0"
                if rose and inside:
                    port = ports[sram]
                    port["edges"] += 1
                    address = value.get(codes["addr0"])
                    if value.get(codes["csb0"]) == "1":
                        port["deselected"] += 1
                        if port["last_address"] is not None and address != port["last_address"]:
                            port["address_moves"] += 1
                    elif value.get(codes["web0"]) == "0":
                        port["writes"] += 1
                    port["last_address"] = address
            for code, new in block.items():
                if code in watch and time != first and inside and value.get(code) != new:
                    for bank in watch[code]:
                        changes[bank].append(time)
                value[code] = new

        for line in stream:
            if line[0] == "#":
                close_block()
                block = {}
                time = int(line[1:])
                if first is None:
                    first = time
                continue
            if line[0] in "bBrR":
                new, code = line[1:].split()
            elif line[0] in "01xzXZ":
                new, code = line[0], line[1:].strip()
            else:
                continue
            if code in watch or code in clock_ids or code in sram_ids:
                block[code] = new
        close_block()
    return names, changes, {clock: edges[code] for clock, code in clock_code.items() if code}, ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("vcd", help="VCD of the run over its power window")
    parser.add_argument("--netlist", required=True, help="synthesized netlist, for the banks and their clocks")
    parser.add_argument("--window", nargs=2, type=float, required=True, metavar=("FROM_NS", "TO_NS"))
    parser.add_argument("--scope", default="bench.dut", help="scope of the design in the VCD")
    parser.add_argument("--top", type=int, default=25, help="clock-gating candidates listed")
    parser.add_argument("--timescale-ps", type=float, default=1.0, help="VCD time unit in ps")
    args = parser.parse_args()

    banks = read_netlist(args.netlist)
    start = args.window[0] * 1000 / args.timescale_ps
    end = args.window[1] * 1000 / args.timescale_ps

    # Each bank is watched through the RTL variables of its name, including unpacked elements
    wanted = {}
    names_needed = set()
    for bank in banks:
        wanted[bank] = [bank]
        names_needed.add(bank)
    clocks = ["core_clk", "cap_clk", "apb_clk", "clk_lo", "clk_hi", "pclk"]
    srams = ["u_cir.u_mem0.u_sram", "u_cir.u_mem1.u_sram", "u_softbuf.u_bank0.u_sram", "u_softbuf.u_bank1.u_sram",
             "u_viterbi.u_surv_a0.u_sram", "u_viterbi.u_surv_a1.u_sram", "u_viterbi.u_surv_b0.u_sram",
             "u_viterbi.u_surv_b1.u_sram"]

    # A first pass over the header finds the unpacked elements of each bank
    header = []
    with open(args.vcd) as stream:
        for line in stream:
            header.append(line)
            if line.startswith("$enddefinitions"):
                break
    stack = []
    present = collections.defaultdict(list)
    for line in header:
        fields = line.split()
        if fields and fields[0] == "$scope":
            stack.append(fields[2])
        elif fields and fields[0] == "$upscope":
            stack.pop()
        elif fields and fields[0] == "$var":
            path_name = ".".join(stack)
            if args.scope in path_name:
                inner = path_name.split(args.scope, 1)[1].lstrip(".")
                full = f"{inner}.{fields[4]}" if inner else fields[4]
                present[re.sub(r"(\[\d+\])+$", "", full)].append(full)
    missing = [bank for bank in banks if bank not in present]
    for bank in banks:
        wanted[bank] = present.get(bank, [])

    names, changes, edges, ports = read_vcd(args.vcd, args.scope, wanted, clocks, srams, start, end)
    for clock in ("core_clk", "cap_clk", "apb_clk"):
        if not edges.get(clock):
            fail(f"no rising edges of {clock} in the window")

    rows = []
    for bank, info in banks.items():
        roots = sorted(info["roots"])
        root = roots[0] if len(roots) == 1 else "mixed"
        clock_edges = edges.get(root)
        if bank in missing or not clock_edges:
            rows.append((bank, info, root, None, None))
            continue
        busy = set()
        for time in changes.get(bank, []):
            index = bisect.bisect_right(clock_edges, time) - 1
            if index >= 0:
                busy.add(index)
        idle = 1 - len(busy) / len(clock_edges)
        rows.append((bank, info, root, idle, len(clock_edges)))

    def gating(info):
        if not info["gates"]:
            return "no"
        return "yes" if not info["ungated"] else f"{info['width'] - info['ungated']} of {info['width']}"

    print(f"Window {args.window[0]} to {args.window[1]} ns; edges: " +
          ", ".join(f"{clock} {len(times)}" for clock, times in sorted(edges.items())))

    # Units
    per_unit = collections.defaultdict(lambda: [0, 0, 0.0, 0])
    for bank, info, root, idle, _ in rows:
        row = per_unit[unit_of(bank)]
        row[0] += info["width"]
        if idle is not None:
            row[1] += info["width"]
            row[2] += info["width"] * idle
        if not info["gates"]:
            row[3] += info["width"]
    print("\nRegisters by unit (idle share weighted by width)")
    print(f"{'unit':18} {'registers':>9} {'measured':>9} {'idle %':>7} {'ungated':>8}")
    for unit, _ in UNITS + [("top", "")]:
        if unit in per_unit:
            row = per_unit[unit]
            share = 100 * row[2] / row[1] if row[1] else float("nan")
            print(f"{unit:18} {row[0]:9d} {row[1]:9d} {share:7.1f} {row[3]:8d}")

    # Candidates
    ranked = sorted((r for r in rows if r[3] is not None), key=lambda r: -r[1]["width"] * r[3])
    print(f"\nClock-gating candidates, ranked by width times idle share (top {args.top})")
    print(f"{'bank':55} {'unit':16} {'width':>5} {'idle %':>7} {'w x idle':>8} {'clock':>8} {'gated':>9}")
    shown = 0
    for bank, info, root, idle, _ in ranked:
        if info["gates"] and not info["ungated"]:
            continue
        print(f"{bank:55} {unit_of(bank):16} {info['width']:5d} {100 * idle:7.1f} {info['width'] * idle:8.1f} "
              f"{root:>8} {gating(info):>9}")
        shown += 1
        if shown == args.top:
            break

    print("\nBanks already behind a clock gate, with their idle share at the root clock")
    print(f"{'bank':55} {'width':>5} {'idle %':>7} {'gates':>5}")
    for bank, info, root, idle, _ in ranked:
        if info["gates"]:
            print(f"{bank:55} {info['width']:5d} {100 * idle:7.1f} {len(info['gates']):5d}")

    unmeasured = [r for r in rows if r[3] is None]
    if unmeasured:
        print(f"\nNot measured ({len(unmeasured)} banks, {sum(r[1]['width'] for r in unmeasured)} registers): "
              "no variable of that name in the VCD or no edges of its clock")
        for bank, info, root, _, _ in unmeasured:
            print(f"  {bank} width {info['width']} clock {root}")

    print("\nSRAM port 0 at its clock edges")
    print(f"{'SRAM':28} {'edges':>6} {'deselected %':>12} {'writes %':>8} {'address moves while deselected %':>33}")
    for sram, port in ports.items():
        if not port["edges"]:
            fail(f"{sram}: no clk0 edges in the window")
        moves = 100 * port["address_moves"] / port["deselected"] if port["deselected"] else 0.0
        print(f"{sram:28} {port['edges']:6d} {100 * port['deselected'] / port['edges']:12.1f} "
              f"{100 * port['writes'] / port['edges']:8.1f} {moves:33.1f}")


if __name__ == "__main__":
    main()
