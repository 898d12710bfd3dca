stikine_demod specification
===========================

stikine_demod demodulates the payload of 802.15.4z HPRF and BPRF packets in a
secure-ranging transceiver. Chips from the front end enter at the west edge,
the channel impulse response (CIR) from the preamble accumulator enters at
the north edge, and decoded bytes leave on a valid/ready stream at the east
edge beside the APB3 register port. Scan enters and leaves at the south edge.
The block is one flat level on sky130hd, named ``stikine_demod`` everywhere.

What is seen at the ports and registers is specified in the interface
specification (doc/interface.rst). This document gives the signal
processing, the units, their clocks and the floorplan. The bit-exact
reference model in ``model/`` follows this document.

Rates
-----

Both modes see 499.2 Mchip/s, six chips per ``clk_hi`` cycle. The rake
evaluates three pulses per core cycle in both modes.

=============================  ============================  ==========================
\                              HPRF                          BPRF
=============================  ============================  ==========================
core clock                     ``clk_hi``, 83.2 MHz          ``clk_lo``, 41.6 MHz
chips per core cycle           6                             12 (two words paired)
pulse evaluations per cycle    3 (one pulse every 2 chips)   3 (16 per 64-chip symbol)
coded bits                     4 pulses per coded bit        2 per symbol (position, phase)
code                           K=7, rate 1/2 (133, 171)      K=3, rate 1/2 (2, 5)
decoded bits per core cycle    0.375                         0.1875
byte rate at ``pl_data``       31.2 Mb/s                     7.8 Mb/s
net rate after RS(63,55)       27.24 Mb/s                    6.81 Mb/s
=============================  ============================  ==========================

The bench prints ``FIGURE hprf_mbps`` and ``FIGURE bprf_mbps``: the net
rate in the steady state of a packet of at least 256 bytes. Bytes leave in
blocks of 32 (one traceback block), so the figure counts whole blocks. The
window starts at the first byte of the second block and ends at the first
byte of a later block, 2k blocks on, for the largest k whose block left
before the packet's last chip reached the pins. The figure is the bytes of
those 2k blocks times 8 times 55/63, over the time between the two bytes.

The first block's fill and the flush at the end measure latency, not
rate, and stay out of the window. The decoder reads each soft value from
the cycle after its write, so blocks leave evenly, one traceback block
per 256 trellis steps.

Signal processing
-----------------

Chips and payload timing
~~~~~~~~~~~~~~~~~~~~~~~~

A chip is a complex sample with 4-bit two's-complement I and Q. Chip k of a
front-end word (k = 0 is the earliest) is ``fe_data[8k+7:8k]``, I in the low
nibble. ``fe_start`` marks the word in which the CIR is complete. Chips are
counted from chip 0 of that word. The payload's first transmitted pulse lies
at chip ``PAYLOAD_DELAY``, and CIR tap i describes the path that arrives i
chips later. The picker chooses a 32-tap span starting at tap ``S``, so the
demodulator reads the payload from chip ``E = PAYLOAD_DELAY + S`` onwards. We
call chip ``E + n`` the aligned chip n. Every pulse position below is in
aligned chips, and a finger's delay d (0 to 31) reads aligned chip
``position + d``.

Scrambler
~~~~~~~~~

One 15-bit linear feedback shift register with the polynomial
x^15 + x^14 + 1 scrambles both modes. It starts each packet at
``SCRAMBLE_SEED``. Each step gives the bit ``z = s[14] xor s[13]`` and then
shifts ``s = {s[13:0], z}``. HPRF takes one step per pulse. BPRF takes nine
steps per symbol: the first gives the hop slot, the other eight the
polarities of the burst's pulses.

HPRF
~~~~

The payload of L bytes (bit 0 of byte 0 first) is followed by six zero tail
bits, so the encoder takes ``T = 8L + 6`` input bits and gives
``N = 2T`` coded bits, c0 then c1 of each input bit. The encoder's register
holds the input bits u(j) to u(j-6), u(j) as bit 6, and
``c0 = parity(R & 0o133)``, ``c1 = parity(R & 0o171)``. Coded bit j is sent as
pulses 4j to 4j+3. Pulse p stands at aligned chip 2p with the amplitude
``(1 - 2c) * (1 - 2z(p))``.

BPRF
~~~~

The payload is followed by two zero tail bits (``T = 8L + 2``), and each
input bit gives one 64-chip symbol. The K=3 encoder has
``c0 = u(j-1)`` (g0 = 2) and ``c1 = u(j) xor u(j-2)`` (g1 = 5). Symbol m
starts at aligned chip 64m. Its first scrambler bit is the hop slot t, and
c0 selects the half: the burst's eight pulses stand at aligned chips
``64m + 32*c0 + 8t + i`` (i = 0 to 7) with the amplitudes
``(1 - 2c1) * (1 - 2z(i))``. The receiver evaluates the eight pulse
positions at slot t in both halves, half 0 first, so 16 pulses per symbol.
The hop slot is one bit, so a burst uses chips 0 to 15 of its half, and the
other 16 chips are a guard against the channel's tail.

The front end keeps delivering chips up to the last pulse's chip plus 31:
aligned chip 8N + 29 in HPRF and ``64(T-1) + 32 + 8t + 38`` in BPRF.

Rake and finger weights
~~~~~~~~~~~~~~~~~~~~~~~

The picker's finger f has a delay d(f) and a conjugate weight
(wI(f), wQ(f)), each 6-bit signed. The pulse value at aligned chip c is

    v(c) = sum over f of wI(f)*I(c + d(f)) - wQ(f)*Q(c + d(f))

a signed 16-bit value. Fingers are ``FINGERS`` per pulse unit (a top
parameter, 6 to 10). The order of the fingers in the table is free.

Picker
~~~~~~

The CIR store holds 1,024 taps, 16-bit signed I and Q each. CIR write
address a holds taps 2a (``cir_data[31:0]``) and 2a+1 (``cir_data[63:32]``),
I in the low half of each. The picker computes the magnitude
``|I| + |Q|`` of every tap and finds the peak m (the lowest index among
equal magnitudes). The span starts at ``S = min(max(m - 8, 0), 992)``
rounded down to an even number. Among the 32 taps S to S+31 the picker
takes the ``FINGERS`` largest by ``|I| + |Q|`` (the lower delay first among
equals). The
weight shift ``sh`` is the smallest value with
``max(|I(m)|, |Q(m)|) >> sh <= 31``. Each finger's weight is
``wI = sat6(I >> sh)`` and ``wQ = sat6(-(Q >> sh))``, arithmetic shifts
taken before the negation, saturated to -32..31 (sh is at most 11).

Combiner
~~~~~~~~

HPRF: the soft input of coded bit j is
``y(j) = sum over q of (1 - 2z(4j+q)) * v(8j + 2q)``.

BPRF: for symbol m and half h,
``Y(h) = sum over i of (1 - 2z(i)) * v(64m + 32h + 8t + i)``. The symbol
gives two values, position first: ``P = |Y(0)| - |Y(1)|`` and
``Q = Y(0)`` if ``|Y(0)| >= |Y(1)|``, else ``Y(1)``. A positive value
stands for a coded 0.

Equalizer
~~~~~~~~~

In HPRF a decision-feedback equalizer cancels the interference of the last
three decisions. With the decisions ``s(j) = +1`` if ``e(j) >= 0`` else -1,

    e(j) = y(j) - b1*s(j-1) - b2*s(j-2) - b3*s(j-3)

and the error ``err(j) = e(j) - A*s(j)``, formed with the same taps as
e(j). Neither e nor err is saturated (20 and 21 bits). Sign-sign LMS adapts the taps with
one value of delay, so that the update never sits in the decision loop: the
taps applied to value j have been updated with the errors of values up to
j-2. Each update adds ``step * sgn(err(k)) * s(k-i)`` to b_i and
``step * sgn(err(k)) * s(k)`` to A, with ``step = 1 << DFE_STEP``,
``sgn(x) = +1`` for x >= 0, and every tap saturated to 18-bit signed. All
taps and earlier decisions are zero (s = 0) at packet start. With
``DFE_ENABLE`` low, or in BPRF, ``e(j) = y(j)``.

The decision loop closes in one core cycle: both candidate sums for
``s(j-1) = +1`` and -1 are formed a cycle ahead and the newest decision
selects one.

Soft values
~~~~~~~~~~~

``soft(j) = sat(e(j) >>> SOFT_SHIFT, -127, 127)``, 8-bit signed, written
into the soft buffer in order.

Viterbi decoder
~~~~~~~~~~~~~~~

Each trellis step reads two soft values s0, s1. The branch metric for the
code bits (c0, c1) is ``(c0 ? -s0 : s0) + (c1 ? -s1 : s1)``, and each state
keeps the larger sum. The state after step j holds the newest input bits,
u(j) in its most significant bit (bit 5 for K=7, bit 1 for K=3). State n
has the predecessors ``((n & M) << 1) | x`` (x = 0, 1, M = 31 or 1), and
its register for the encoder is ``(n << 1) | x``. The decision bit is x;
the predecessor with x = 0 wins a tie. Path metrics are 14-bit and wrap
around: the decision x is 1 exactly when bit 13 of ``(m0 - m1) mod 2^14`` is
set, where m0 and m1 are the two candidate sums, so x = 0 wins a tie. The
candidates never differ by more than 7,652 (4,096 plus seven branch
metrics of 508), well inside the 2^13 range. State 0 starts at 0 and the
others at -4096.

Survivors go in two banks of 256 steps, step j in bank ``(j >> 8) & 1`` at
address ``j & 255``. Traceback from state n at step j gives the bit
``u(j) = n >> (K-2)`` and moves to ``((n & M) << 1) | x``. A bank is traced
back once 64 steps of the next bank exist, from state 0 at the newest of
them, and gives its 256 bits. State 0 is taken as the start rather than the
best state, so that no 64-way comparison is needed; 64 steps (about nine
constraint lengths) are enough for the paths to merge. At the packet's end the trellis is terminated,
so the decoder traces back from state 0 at the last step through every step
not yet decided, in blocks of at most 256 data bits, oldest block first: for
each block it traces from the last step and keeps only that block's bits.
Blocks start at bank boundaries and tail steps are never output. When the
last step falls exactly 64 steps into the next bank, the normal rule
applies; the bits are the same either way.
A reorder buffer of two 256-bit banks takes a block's bits in traceback
order and gives bytes oldest first, bit 0 first. A block is written only
into a free bank, while the bytes of the block before it leave from the
other bank, and blocks leave in the order they were traced.

Units
-----

Each unit is one module per file under ``rtl/``, instantiated once at the
top. Clock gates, synchronizers and SRAMs stand behind wrappers in
``rtl/cells/`` and ``rtl/mem/``.

============== =================== =============================================================
instance       clock               function
============== =================== =============================================================
u_clocks       all                 rate and scan clock muxes, test muxes, reset synchronizers
u_capture      cap                 port registers, AGC, rate register, packet start, chip alignment and BPRF pairing
u_cir          cap                 CIR port registers and the CIR store (2 x 512x32)
u_picker       cap                 peak search, span pass, finger table
u_rake         core                chip window (three copies, 72 chips), pulse scheduler, three pulse units
u_combiner     core                descrambling, burst sums, BPM position and phase values
u_dfe          core                three-tap equalizer with sign-sign LMS, soft scaling
u_softbuf      core                soft value ring (2 x 1024x8)
u_viterbi      core                branch metrics, ACS array, survivors (4 x 256x32), traceback, reorder buffer
u_sequencer    core                packet sequence, scrambler, pulse descriptors, end of packet
u_payload      core to pclk        payload FIFO (16 entries, Gray pointers) and the stream port
u_regs         pclk                APB3 register file and its crossings
============== =================== =============================================================

``cap`` is ``clk_hi`` (``clk_scan`` in test mode). ``core`` is ``clk_hi`` in
HPRF and ``clk_lo`` in BPRF. Unit interfaces are in doc/units.rst.

The block was planned at about 38,000 cells. ``FINGERS`` = 6, the lowest
setting, is the one nearest that size, and synthesis counts 41,340 cells
there for the frozen RTL (run record "First synthesis and the finger
count", and the RTL freeze), 41,639 with the two-NAND2 clock mux, whose
netlist maps a little differently, and 41,234 in release 1.0.1, after the
scan mux's synchronous deselect, where synthesis again maps differently.
The planned size is corrected to that count. The design is neither padded nor cut to move it.

Latency
-------

The latency runs from the clock edge at which the last chip that contributes
to a soft value is registered at the west pins to the edge at which that
soft value is written into the soft buffer. The limit is 12 core cycles in
HPRF and 13 in BPRF. The plan is 10 and 12.

======================================================== =====
stage                                                    edge
======================================================== =====
front-end port register                                  0
aligned word (BPRF: the pair, at the first clk_lo edge)  1
finger select, two stages (BPRF one)                     3
finger multiply                                          4
finger sum, two stages (BPRF one), with descrambling     6
burst sum, BPM values                                    7
equalizer subtraction and decision                       8
soft value scaling and write registers                   9
soft buffer write                                        10
BPRF: pulse queue up to 3, second value's write          1
======================================================== =====

BPRF bypasses the second finger-select and finger-sum registers (the 24 ns
period allows it). The bypass is selected by the core rate register and
fixed per mode by case analysis.
