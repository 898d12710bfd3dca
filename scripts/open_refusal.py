#!/usr/bin/env python3
"""Bad input of the rf_rst_n sweep: the routed netlist with the register bank's status_open gate
given a constant 1 in place of xrst_live, so that accesses are no longer refused while the crossing
reset's copy on pclk is low.

usage: open_refusal.py NETLIST OUT"""
import re
import sys

READY = r"\u_regs.ready_delay[3] "
XRST = r"\u_regs.u_sync_xrst.stage[1] "
BUFFERS = re.compile(r"sky130_fd_sc_hd__(buf|clkbuf|dlygate\w*)_\d+$")


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    text = open(sys.argv[1]).read()
    cells = list(re.finditer(r"^ *(\S+) (\S+) \((.*?)\);", text, re.M | re.S))
    if not cells:
        sys.exit(f"open_refusal: no cells in {sys.argv[1]}")
    pins = {}
    for cell in cells:
        pins[cell] = dict((name, net.strip() + " " if net.strip().startswith("\\") else net.strip())
                          for name, net in re.findall(r"\.(\w+)\(([^()]*)\)", cell[3]))
    # xrst_live and its buffered copies
    copies = {XRST}
    grown = True
    while grown:
        grown = False
        for cell in cells:
            if BUFFERS.match(cell[1]) and pins[cell].get("A") in copies and pins[cell].get("X") not in copies:
                copies.add(pins[cell]["X"])
                grown = True
    found = [(cell, pin) for cell in cells if re.match(r"sky130_fd_sc_hd__n?and2_\d+$", cell[1])
             for pin, other in (("A", "B"), ("B", "A"))
             if pins[cell].get(other) == READY and pins[cell].get(pin) in copies]
    if len(found) != 1:
        sys.exit(f"open_refusal: {len(found)} two-input gates of xrst_live and ready_delay[3], not one")
    cell, pin = found[0]
    body = re.sub(r"\." + pin + r"\([^()]*\)", "." + pin + "(1'b1)", cell[3], count=1)
    out = text[:cell.start(3)] + body + text[cell.end(3):]
    open(sys.argv[2], "w").write(out)
    print(f"open_refusal: {cell[2]} ({cell[1]}) pin {pin} was {pins[cell][pin].strip()}, now 1'b1")


if __name__ == "__main__":
    main()
