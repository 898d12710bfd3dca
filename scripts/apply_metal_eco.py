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
                        help="leave out the spare flops, whose inputs are tied and whose outputs are open")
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
            connections = ",\n    ".join(
                f".{pin}({'1' + chr(39) + 'b1' if net == '@HI' else verilog_name(net)})" for pin, net in pins.items())
            cell = verilog_name(flop_names[name] + "$_DFF_P_") if name in flop_names else f"spare_for_{name}"
            cells.append(f" {master} {cell} ({connections});\n")
        else:
            pattern = re.compile(r"(^\s*\S+\s+" + re.escape(verilog_name(name)) + r"\s*\()(.*?)(\);)", re.M | re.S)
            found = pattern.search(text)
            if not found:
                sys.exit(f"apply_metal_eco: no cell {name} in {args.netlist}")
            body = found.group(2)
            for pin, net in pins.items():
                body, count = re.subn(r"\." + pin + r"\(\s*[^()]*?\s*\)", f".{pin}({verilog_name(net)})", body)
                if count != 1:
                    sys.exit(f"apply_metal_eco: cell {name} has no pin {pin}")
            text = text[:found.start(2)] + body + text[found.end(2):]

    if args.without_spare_flops:
        text, dropped = re.subn(r"^\s*sky130_fd_sc_hd__dfxtp_\d+\s+spare_\d+_\d+\s*\(.*?\);\n", "", text, flags=re.M | re.S)
        print(f"apply_metal_eco: {dropped} spare flops left out")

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
