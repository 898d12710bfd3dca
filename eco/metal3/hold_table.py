#!/usr/bin/env python3
"""Writes the buffer rows of eco/metal3/metal_eco.txt: the write data of
the CIR memory u_cir.u_mem0 reaches each din0 pin through a buffer made
of spare cells, four bits to an island. Two bits each take a NOR2 (one
input left on the island's tie-low) and then an inverter, one a NAND2
pair with one input tied high, and one the mux2 with its select left low.
The NOR2 drives only the short wire to its inverter, since its output is
too weak for the way back to the macro at ss.

    hold_table.py > rows.txt
"""

BITS = 32
GROUP = 4
SRAM = 'u_cir.u_mem0.u_sram'

BUFFERS = [
    [('nor_a', 'sky130_fd_sc_hd__nor2_2', 'A={net} Y={mid}'),
     ('inv_a', 'sky130_fd_sc_hd__inv_2', 'A={mid} Y={out}')],
    [('nor_b', 'sky130_fd_sc_hd__nor2_2', 'A={net} Y={mid}'),
     ('inv_b', 'sky130_fd_sc_hd__inv_2', 'A={mid} Y={out}')],
    [('nand_a', 'sky130_fd_sc_hd__nand2_2', 'A={net} B=@HI Y={mid}'),
     ('nand_b', 'sky130_fd_sc_hd__nand2_2', 'A={mid} B=@HI Y={out}')],
    [('mux', 'sky130_fd_sc_hd__mux2_2', 'A0={net} X={out}')],
]


def main():
    for first in range(0, BITS, GROUP):
        group = f'din{first}'
        print(f'# din0[{first}] to din0[{first + GROUP - 1}]')
        for offset, cells in enumerate(BUFFERS):
            bit = first + offset
            net = f'u_cir.data_q\\[{bit}\\]'
            mid = f'eco_din{bit}_n'
            out = f'eco_din{bit}'
            for name, master, pins in cells:
                print(f'spare {group} {name}{bit} {master} {pins.format(net=net, mid=mid, out=out)}')
            print(f'rewire {group} {SRAM} din0[{bit}]={out}')


if __name__ == '__main__':
    main()
