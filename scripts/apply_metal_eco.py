#!/usr/bin/env python3
"""Apply the metal-revision table to a flat netlist, with new cells in place of the spares."""
import argparse
import re
import sys


def verilog_name(name):
    # The database escapes a bus index (stage\[1\]), which Verilog's escaped name holds plain
    name = name.replace("\\[", "[").replace("\\]", "]")
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


# Inputs of the spare masters. Those that a table row leaves out stay on the
# island's tie-low, as the spare was placed.
SPARE_INPUTS = {
    "sky130_fd_sc_hd__nand2_2": ("A", "B"),
    "sky130_fd_sc_hd__nor2_2": ("A", "B"),
    "sky130_fd_sc_hd__inv_2": ("A",),
    "sky130_fd_sc_hd__mux2_2": ("A0", "A1", "S"),
    "sky130_fd_sc_hd__dfxtp_1": ("D", "CLK"),
}


TIES = {"@HI": "1'b1", "@LO": "1'b0"}


def rewire_bus_bit(body, pin, net):
    """One bit of a bus pin connected as a concatenation, most significant first"""
    bit = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
    if not bit:
        return body, 0
    found = re.search(r"\." + bit.group(1) + r"\(\{(.*?)\}\)", body, re.S)
    if not found:
        return body, 0
    members = found.group(1).split(",")
    index = len(members) - 1 - int(bit.group(2))
    if index < 0:
        return body, 0
    members[index] = f" {net}" if not net.startswith("\\") else f"{net}"
    joined = ",".join(members)
    return body[:found.start(1)] + joined + body[found.end(1):], 1


def read_table(path):
    rows = []
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        kind = words[0]
        if kind == "spare" and len(words) >= 5:
            pins = dict(word.split("=", 1) for word in words[4:])
            rows.append(("spare", words[1], words[2], words[3], pins))
        elif kind == "near" and len(words) == 3:
            continue
        elif kind == "rewire" and len(words) == 4:
            pins = dict(word.split("=", 1) for word in words[3:])
            rows.append(("rewire", words[1], words[2], None, pins))
        else:
            sys.exit(f"{path}:{number}: cannot read '{line.strip()}'")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("table")
    parser.add_argument("output")
    parser.add_argument("--flop-names", default="",
                        help="NAME=REGISTER,...: a spare flop of the table takes the name of the RTL register it stands for")
    parser.add_argument("--without-spare-flops", action="store_true",
                        help="leave out every spare flop of the netlist")
    parser.add_argument("--without-unused-spare-flops", action="store_true",
                        help="leave out the spare flops that no revision uses, whose outputs are open")
    args = parser.parse_args()
    text = open(args.netlist).read()
    rows = read_table(args.table)
    flop_names = dict(item.split("=", 1) for item in args.flop_names.split(",") if item)

    declared = set(re.findall(r"^\s*wire\s+(\\\S+|\S+?)\s*;", text, re.M))
    new_nets = []
    cells = []
    for kind, group, name, master, pins in rows:
        for net in pins.values():
            if net.startswith("eco_") and net not in new_nets and net not in declared:
                new_nets.append(net)
            elif net.startswith("eco_"):
                continue
            elif not net.startswith(("eco_", "@")) and verilog_name(net).strip() not in declared \
                    and not re.search(r"\b(input|output)\b[^;]*\b" + re.escape(net) + r"\b", text):
                sys.exit(f"apply_metal_eco: net {net} is not in {args.netlist}")
        if kind == "spare":
            if master not in SPARE_INPUTS:
                sys.exit(f"apply_metal_eco: no spare master {master}")
            pins = dict(pins)
            for pin in SPARE_INPUTS[master]:
                pins.setdefault(pin, "@LO")
            connections = ",\n    ".join(
                f".{pin}({TIES[net] if net in TIES else verilog_name(net)})" for pin, net in pins.items())
            cell = verilog_name(flop_names[name] + "$_DFF_P_") if name in flop_names else f"spare_for_{name}"
            cells.append(f" {master} {cell} ({connections});\n")
        else:
            pattern = re.compile(r"(^\s*\S+\s+" + re.escape(verilog_name(name)) + r"\s*\()(.*?)(\);)", re.M | re.S)
            found = pattern.search(text)
            if not found:
                sys.exit(f"apply_metal_eco: no cell {name} in {args.netlist}")
            body = found.group(2)
            for pin, net in pins.items():
                body, count = re.subn(r"\." + re.escape(pin) + r"\(\s*[^()]*?\s*\)", f".{pin}({verilog_name(net)})", body)
                if count == 0:
                    body, count = rewire_bus_bit(body, pin, verilog_name(net))
                if count != 1:
                    sys.exit(f"apply_metal_eco: cell {name} has no pin {pin}")
            text = text[:found.start(2)] + body + text[found.end(2):]

    spare_flop = r"^\s*sky130_fd_sc_hd__dfxtp_\d+\s+spare_\d+_\d+\s*\((.*?)\);\n"
    if args.without_spare_flops:
        text, dropped = re.subn(spare_flop, "", text, flags=re.M | re.S)
        print(f"apply_metal_eco: {dropped} spare flops left out")
    elif args.without_unused_spare_flops:
        dropped = 0

        def unused(found):
            nonlocal dropped
            if re.search(r"\.Q\(\s*\S", found.group(1)):
                return found.group(0)
            dropped += 1
            return ""
        text = re.sub(spare_flop, unused, text, flags=re.M | re.S)
        print(f"apply_metal_eco: {dropped} unused spare flops left out")

    # Spare flops that an earlier revision uses take the names of the RTL
    # registers that they stand for
    for name, register in flop_names.items():
        if re.fullmatch(r"spare_\d+_\d+", name):
            text, count = re.subn(r"(^\s*sky130_fd_sc_hd__dfxtp_\d+\s+)" + name + r"(\s*\()",
                                  lambda found: found.group(1) + verilog_name(register + "$_DFF_P_") + found.group(2),
                                  text, flags=re.M)
            if count != 1:
                sys.exit(f"apply_metal_eco: no spare flop {name} in {args.netlist}")

    # New wires ahead of the first cell, which may already use them
    first = re.search(r"^\s*sky130_\S+\s", text, re.M)
    end = text.rfind("endmodule")
    if not first or end < 0:
        sys.exit("apply_metal_eco: no cells or no endmodule")
    text = text[:end] + "".join(cells) + text[end:]
    wires = "".join(f" wire {net};\n" for net in new_nets)
    text = text[:first.start()] + wires + text[first.start():]
    open(args.output, "w").write(text)
    print(f"apply_metal_eco: {sum(row[0] == 'spare' for row in rows)} cells, "
          f"{sum(row[0] == 'rewire' for row in rows)} pins moved, {len(new_nets)} new nets")


if __name__ == "__main__":
    main()
