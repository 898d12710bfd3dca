stikine_demod interface
=======================

This document specifies what is seen at the ports and in the registers,
fully enough to verify the block from. The signal processing is in the
stikine_demod specification.

Ports
-----

Every input is driven by a ``sky130_fd_sc_hd__buf_4`` and every output
loads 10 fF.

========================= ===== ====== ========== ====================================================
port                      dir   edge   clock      meaning
========================= ===== ====== ========== ====================================================
``clk_hi``                in    west              83.2 MHz, RF synthesizer divided by 6
``clk_lo``                in    west              41.6 MHz, divided by 12, rising edges on clk_hi's
``rf_rst_n``              in    west              reset of the capture and core domains, active low
``fe_data[47:0]``         in    west   clk_hi     six chips, chip k in bits 8k+7:8k, I low nibble, Q high nibble
``fe_start``              in    west   clk_hi     the CIR is complete in this word
``fe_gain[7:0]``          out   west   clk_hi     AGC gain word
``cir_valid``             in    north  clk_hi     CIR write strobe
``cir_addr[8:0]``         in    north  clk_hi     taps 2a and 2a+1
``cir_data[63:0]``        in    north  clk_hi     tap 2a in [31:0], tap 2a+1 in [63:32], I in the low half
``pclk``                  in    east              38.4 MHz, asynchronous
``presetn``               in    east              APB reset, active low
``apb_*``                 both  east   pclk       APB3: psel, penable, pwrite, paddr[11:0], pwdata, prdata, pready, pslverr
``pl_data[7:0]``          out   east   pclk       payload byte
``pl_valid``              out   east   pclk       byte offered
``pl_last``               out   east   pclk       last byte of a packet
``pl_ready``              in    east   pclk       byte taken when pl_valid and pl_ready are high at a pclk edge
``clk_scan``              in    south             25 MHz scan clock
``test_mode``             in    south             1: every register on clk_scan, resets straight from the pins
``scan_en``               in    south  clk_scan   shift
``scan_in[7:0]``          in    south  clk_scan   chain inputs
``scan_out[7:0]``         out   south  clk_scan   chain outputs, defined only in scan shift
========================= ===== ====== ========== ====================================================

In functional use ``test_mode`` and ``scan_en`` are low and ``clk_scan``
may be stopped. In scan shift the test controller holds both resets high.
After leaving test mode it asserts both resets, each for at least its
minimum length (see Resets), before functional use. The shift leaves every
register in an arbitrary state and the exit from test mode can shorten a
clock phase, so nothing is defined until these resets have ended.

Registers
---------

APB3 with no wait states: ``apb_pready`` is high in every access phase,
except while the APB domain is in reset. ``apb_pready`` falls with
``presetn`` and rises through the two-stage reset synchronizer: it is low
at the first two rising pclk edges after ``presetn`` rises and high from
the third. Where ``presetn`` rises within a flop's recovery time before an
edge, that edge may not count, and ``apb_pready`` is then high from the
fourth. A transfer therefore completes at the third edge after the release
at the earliest and the fourth at the latest, and an access phase at the
first or second edge waits. A transfer whose access phase falls in the
reset waits and completes once ``apb_pready`` rises, on the registers as
the reset left them, so a read returns the reset value and a write is made
after the reset.

Addresses are byte addresses of 32-bit words. Bits not listed read 0 and
ignore writes. A write to a read-only register is ignored without error.

======= ================= ====== ============ =====================================================
offset  name              access reset        fields
======= ================= ====== ============ =====================================================
0x000   ID                RO     0x53540300   identification, see below
0x004   CTRL              RW     0            [0] ENABLE: accept packets
0x008   RATE              RW     0            [0] BPRF: 1 selects BPRF for the next packets
0x00C   PAYLOAD_LEN       RW     16           [9:0] payload length in bytes, 1 to 1023
0x010   PAYLOAD_DELAY     RW     4096         [17:0] chips from chip 0 of the fe_start word to the payload
0x014   SCRAMBLE_SEED     RW     0x0001       [14:0] scrambler start state
0x018   AGC               RW     0x00001880   [7:0] INIT gain, [15:8] TARGET level
0x01C   DFE               RW     0x00000441   [0] ENABLE, [7:4] STEP, [11:8] SOFT_SHIFT
0x020   STATUS            RO     see below    [0] BUSY, [1] RATE_BPRF, [2] SWITCHING, [3] CFG_VALID, [4] PICKER_DONE, [5] DRAINING
0x024   ERRORS            W1C    0            [0] DELAY_SHORT, [1] START_REJECTED, [2] CIR_DROPPED, [3] OVERFLOW, [4] RESET_ABORT
0x028   PACKETS           RO     0            [15:0] packets completed without error, wrapping
0x02C   CIR_PEAK          RO     0            [9:0] peak tap, [25:16] span start S
======= ================= ====== ============ =====================================================

ID reads 0x5354 in [31:16]. [15:8] is the version of the register map
and its behaviour, and [7:0] counts metal revisions made on the base
layers of the release. Release 3.0 reads 0x53540300: version 3, on new
base layers. Version 2 is release 2.0 (0x53540200), whose reorder buffer
holds one block, so that a consumer that takes its quarter of 20 us in one
stretch loses bytes of HPRF packets of 750 bytes or more (Payload stream).
Version 1 covers releases 1.0 to 1.3 (0x53540100 for 1.0 to
1.1, then 0x01, 0x02 and 0x03 for the metal revisions 1.1.1, 1.2 and
1.3). This document describes version 3. In version 1, STATUS.DRAINING
exists where [7:0] is 0x01 or more (bit 5 reads 0 with 0x00), and the
outcome of ``presetn`` at a packet's start is exact where [7:0] is 0x02 or
more.

``apb_pslverr`` is raised, and nothing is written, for:

- an address not in the table, which includes every address with
  ``apb_paddr[1:0]`` not zero;
- a write to RATE while STATUS.BUSY or STATUS.SWITCHING is high, or while
  either reset is asserted;
- any access to STATUS or CIR_PEAK while either reset is asserted (they
  show state of the capture and core domains).

For these rules a reset counts as asserted from the third rising pclk
edge after its pin falls until the capture domain's state shows on pclk.
After ``rf_rst_n`` alone that is the third rising pclk edge after the pin
rises, and after ``presetn`` (alone or with ``rf_rst_n``) the seventh: an
access whose access phase ends at that edge completes without PSLVERR and
shows the capture domain's state, and one that ends earlier gets PSLVERR.
Where a pin changes within a flop's recovery time before an edge, that
edge may not count, and each bound moves one edge later. An access that
ends at the first or second edge after ``rf_rst_n`` falls still shows the
state before the fall.

An ERRORS flag is set by its event and cleared by writing 1 to it. An event
that arrives in the same cycle as a write that clears its flag leaves the
flag set: the flag is set at the pclk edge at which its event arrives, and a
clearing write whose access phase ends at that same edge leaves it set,
while one that ends at the next edge clears it. Most events cross from the
capture and core domains and arrive 3 to 5 pclk cycles after they happen.
RESET_ABORT for ``rf_rst_n`` alone is decided on the pclk side: with a
packet in progress, it arrives at the third rising pclk edge after
``rf_rst_n`` falls (the fourth where the fall is within a flop's recovery
time before the first edge).

Configuration
~~~~~~~~~~~~~

CTRL, RATE, PAYLOAD_LEN, PAYLOAD_DELAY, SCRAMBLE_SEED, AGC and DFE form the
configuration. A write to any of them sends the whole configuration to the
capture domain under a handshake, which takes about 8 pclk cycles. A write
during a transfer is sent after it, and the configuration is in the capture
domain at most 16 pclk cycles after the last write. After either reset
ends, the configuration is sent again without a write.

STATUS.CFG_VALID rises when the configuration has arrived after a reset and
the rate register and the core clock run at its rate. That takes at most
2 us from the later of the two releases. CFG_VALID then stays high until
the next reset, through rate switches too.

A packet uses the configuration that was in the capture domain when its
``fe_start`` was accepted. A write during a packet therefore takes effect
for the next packet, and a write that completes after the ``fe_start`` word
has been sampled never applies to that packet. PAYLOAD_DELAY must cover the
picker's run (560 ``clk_hi`` cycles, 3,360 chips). The check is made at
chip PAYLOAD_DELAY, whatever the span start.

Status
~~~~~~

STATUS.BUSY is high from an accepted ``fe_start`` until the packet's last
byte has entered the payload FIFO, or the packet has ended with an error.
STATUS.RATE_BPRF shows the rate the core clock runs at, once a switch has
completed. STATUS.SWITCHING is high while RATE, the rate register and the
core clock do not all agree, so it rises with the RATE write itself and
falls once the core clock runs at the new rate. STATUS.PICKER_DONE is high
from the picker's end until the next accepted ``fe_start``, and CIR_PEAK is
valid while it is high.

Status, ERRORS and PACKETS reach pclk through synchronizers, so they lag
the capture and core domains by up to 4 pclk cycles. From 4 pclk cycles
after a packet's last byte has been offered on the stream, STATUS.BUSY
reads low and PACKETS has counted the packet.

STATUS.DRAINING is high while the payload stream still holds bytes of a
packet: while a byte is offered on the port (``pl_valid`` high), while a
packet is open on the stream (one of its bytes has been taken and the
byte that closes it, its last byte or a closing byte, has not), and while
the FIFO holds a byte that has reached its pclk end. It is read from
registers on pclk with no synchronizer: a read shows the state of the
cycle in which its access phase ends, so DRAINING falls in the cycle after
the edge at which the packet's last byte or closing byte is taken. A byte
reaches the FIFO's pclk end 3 to 4 pclk cycles after it has entered the
FIFO, and STATUS.BUSY falls no earlier than that byte on pclk, but up to
one cycle before it. So:

- Once a STATUS read has shown BUSY low, every later read shows DRAINING
  high until the stream has given up the packet's last byte or its closing
  byte, provided no other packet is accepted in between. A single read
  that shows both low may still precede the last byte of a packet shorter
  than 4 bytes.
- Before asserting ``rf_rst_n`` alone, or writing RATE, software that
  wants no packet cut reads STATUS until BUSY is low, then reads it again
  until DRAINING is low (CTRL.ENABLE cleared first, or no ``fe_start``
  sent, so that no packet starts in between). A packet whose stream has so
  drained is complete: it counts in PACKETS, and the reset sets no error
  for it.
- Through the resets: while ``presetn`` is low no transfer completes, and
  a read that waits in the reset returns DRAINING low, since the reset
  withdraws the byte on the port, empties the FIFO and leaves no packet
  open; DRAINING then stays low until a later packet's first byte reaches
  the FIFO's pclk end. While ``rf_rst_n`` alone is asserted (see above), a
  STATUS read completes with PSLVERR; its bit 5 still carries DRAINING, which is then high while a byte is held
  on the port or a closing byte is still to come (the FIFO's pclk end is
  empty in the reset), and low otherwise. It stays high after the release
  until that closing byte, or the held byte that closes the packet, has
  been taken, and never rises for bytes lost from the FIFO. With both
  resets together DRAINING reads low from the fall, as with ``presetn``.
  The other STATUS bits of a read that completes with PSLVERR are not
  defined.

Packet sequence
---------------

1. Software writes the configuration, sets CTRL.ENABLE and waits for
   STATUS.CFG_VALID and, after a RATE change, for STATUS.RATE_BPRF to show
   the new rate and STATUS.SWITCHING to fall.
2. The preamble accumulator writes the CIR (``cir_valid`` with an address
   and two taps). Writes may come at any time except while the picker
   runs. A write to an address written before replaces it.
3. ``fe_start`` is accepted when CTRL.ENABLE and STATUS.CFG_VALID are high,
   PAYLOAD_LEN is not zero and no packet is in progress. It starts the
   picker and the AGC, whose gain restarts at AGC.INIT.
4. The picker's run is fixed, the same for every finger count: a CIR
   write sampled from the 2nd to the 556th ``clk_hi`` edge after the edge
   that samples the ``fe_start`` word is dropped, and one sampled from the
   557th on is written. If the picker has not finished at chip
   PAYLOAD_DELAY, or the core clock is still switching at that chip, the
   packet ends with ERRORS.DELAY_SHORT and no byte is sent. Packets judged
   short within 8 ``clk_hi`` cycles of one another may be reported as one
   event. The picker
   still runs to its end. CIR writes are dropped, with CIR_DROPPED, until
   then, and PICKER_DONE and CIR_PEAK then show its result.
5. From aligned chip 0 (chip PAYLOAD_DELAY + S) the payload is demodulated
   and decoded. Bytes leave on the stream in order, and the packet's last
   byte has ``pl_last`` high. With ``pl_ready`` high throughout, the last
   byte is offered at most 25 us (HPRF) or 50 us (BPRF) after the packet's
   last chip has reached the pins.
6. STATUS.BUSY falls after the last byte has entered the FIFO, and PACKETS
   counts the packet. The next ``fe_start`` may come in the following
   cycle. Once the packet's last byte has been offered on the stream, or
   STATUS.BUSY reads low, the packet is no longer in progress for the next
   ``fe_start``.

An ``fe_start`` that is not accepted sets ERRORS.START_REJECTED, except
around a reset (see Resets), and has no other effect. Refusals within 8 ``clk_hi`` cycles of one another may be
reported as one event, and the flag is the same. A packet in progress is
not disturbed by it.

A packet that ends with an error (DELAY_SHORT, OVERFLOW or RESET_ABORT) is
not counted in PACKETS, and STATUS.BUSY falls when it ends.

AGC
~~~

From an accepted ``fe_start`` until STATUS.BUSY falls in the capture
domain (the last byte has entered the FIFO, or an error has ended the
packet) the AGC sums ``|I| + |Q|`` over the six chips of every word, in
blocks of 64 words, so blocks after the packet's last chip still step.
The first block starts with the ``fe_start`` word. The last word taken is
the one sampled at the ``clk_hi`` edge at which the last byte enters the
FIFO (HPRF) or at the edge after it (BPRF), and a block left unfinished
then is dropped. After each block the AGC compares the sum
divided by 64, rounded down, with TARGET. Above TARGET + 4 the gain falls
by 1 and below TARGET - 4 it rises by 1, within 0 to 255. The gain word
does not affect the decoding.

``fe_gain`` shows AGC.INIT by the third ``clk_hi`` edge after the edge that
samples the ``fe_start`` word, and each step by the seventh edge after the
edge that samples the last word of its block. It holds its value between
packets, is 0x80 while ``rf_rst_n`` is low, and keeps 0x80 after that
reset until the next packet.

Rate switch
-----------

The rate register in the capture domain, reset by ``rf_rst_n`` alone,
selects the core clock. It loads RATE.BPRF from the configuration while no
packet is in progress and no ``fe_start`` arrives in that cycle. The
glitch-free mux then moves the core clock in a few cycles of each clock,
during which STATUS.SWITCHING is high. No ``core_clk`` phase is shorter
than 6.0 ns. A switch requested while the block is idle shows as complete
(RATE_BPRF at the new rate, SWITCHING low) within 2 us of the RATE write.
A RATE write of the rate in use starts no switch.

A RATE write that races an ``fe_start`` in the capture domain takes effect
after that packet, without another write, and shows as complete within
2 us after a STATUS read shows BUSY low. An ``fe_start`` accepted while
STATUS.SWITCHING is high runs at the rate that the rate register holds at
that moment, which may still be the old one, so software waits for the
switch to end before it starts a packet.

Payload stream
--------------

``pl_data`` and ``pl_last`` are stable while ``pl_valid`` is high and
``pl_ready`` low, and ``pl_valid`` stays high until the byte is taken,
except in a reset of the pclk domain. The stream opens a packet with the
first of its bytes that is taken, and closes it with the byte that has
``pl_last`` high.

The decoder hands a packet's bytes to the FIFO in blocks of 32, bytes 32k
to 32k+31 of the packet (the last block may be shorter), one byte per core
cycle once the block is decoded. That is faster than pclk in both modes,
and the FIFO offers its next byte in the cycle after a byte is taken. So
within a block ``pl_valid`` does not fall: once the block's first byte has
been offered, each later byte of the block is offered in the cycle after
the byte before it was taken, after a stall as well, whatever ``pl_ready``
does. With ``pl_ready`` high, a block leaves at one byte per pclk cycle.
Between blocks, and in a packet that ends with an error or a reset, the
stream may pause.

The FIFO holds 16 bytes, and the reorder buffer in front of it holds two
blocks. The traceback decodes a block into one bank of the reorder buffer
while the bytes of the block before it leave from the other, and starts
on the next block as soon as a bank is free. A block takes 322 core cycles
to decode (3.9 us in HPRF, 7.7 us in BPRF). With ``pl_ready`` low the
decoder stops once its buffers are full, and the front end keeps filling
the soft buffer, a ring of 2,048 soft values (128 bytes of payload in
either mode) that the decoder reads while it fills.

No data is lost in either mode as long as ``pl_ready``, in the cycles in
which a byte is offered, is high at least wherever some fixed pattern is
high that is low for at most 5 us at a time and high in at least a quarter
of the pclk cycles of any 20 us. A consumer that ignores ``pl_valid`` and
keeps such a pattern meets the rule, for example one that is high for 197
pclk cycles, then three times low for 180 and high for 1, then low for 27,
every 767 cycles. So does one that raises ``pl_ready`` more often while a
byte waits. A consumer that holds ``pl_ready`` low because a byte is
offered does not meet it, because it may take as little as one byte in
5 us, far below the byte rate.

The rule leaves at most 15 us (576 cycles) in which only three bytes are
taken. In that time the front end delivers at most 59 bytes in HPRF (31.2
Mb/s at ``pl_data``) and 15 in BPRF, which the ring takes on top of the
decoded bytes that wait in the survivors, the reorder buffer and the FIFO.
While the ring holds a backlog, the decoder fills its buffers in the low
cycles, so that 81 bytes wait when ``pl_ready`` rises (two blocks in the
reorder buffer, 16 in the FIFO and one on the port) and leave at one byte
per cycle. A consumer that takes its quarter of 20 us in one stretch of
192 cycles (5 us) therefore receives at least 81 bytes in each 20 us,
against the 78 that the front end delivers in HPRF and 20 in BPRF, and the
backlog falls. The decoder reads one soft value per core cycle, 5.2 bytes
per us in HPRF and 2.6 in BPRF, against 3.9 and 0.98 from the front end.

A stall beyond the rule can fill the ring. The packet then ends with
ERRORS.OVERFLOW: the bytes already in the FIFO and on the port are
delivered, the decoded blocks that wait in the reorder buffer are
discarded with the rest of the packet, and a closing byte follows. The
block holds at most 273 bytes of a packet: 128 in the ring, 64 in the
survivors (two traceback blocks), 64 in the reorder buffer, 16 in the FIFO
and one on the port. A stall that lasts from a packet's first byte until
after its last chip therefore always ends a packet of 275 bytes or more
with OVERFLOW.

A closing byte is 0x00 with ``pl_last`` high. When a packet ends with an
error after at least one of its bytes has entered the FIFO, a closing byte
follows its bytes through the FIFO, so that the stream always closes each
packet it opened. After ``rf_rst_n`` alone the FIFO is emptied instead, and
the closing byte comes from the port (see Resets).

Resets
------

``rf_rst_n`` resets the capture and core domains and ``presetn`` the APB
domain. Each is asserted asynchronously and released through a
synchronizer on every clock it serves. Each end of a crossing between
pclk and the RF clocks is reset at once by its own domain's pin, and
cleared in step with its own clock by the other pin: the pclk end from the
second rising pclk edge after ``rf_rst_n`` falls (the third where the fall
is within a flop's recovery time before the first), and the core end from
the second core clock edge after ``presetn`` falls. Until then that end
goes on as before the fall. These edges are counted where the clock
reaches the registers, about 2 ns after the pin at ss and 0.7 ns at ff,
so a fall in that span after an edge at the pin counts as before that
edge. The minimum
length is 100 ns for ``rf_rst_n`` (four ``clk_lo`` cycles) and 105 ns for
``presetn`` (four pclk cycles), with the clocks running. The length of
``presetn`` also covers the three ``clk_hi`` edges (about 36 ns) in which
the capture side's synchronizer sees it, which the flag of a start cut at
its acceptance needs (below).

While ``rf_rst_n`` is low, and for two ``clk_hi`` cycles after it rises
(the reset synchronizer), the ports behind it take nothing: ``fe_start``,
``fe_data`` and CIR writes are ignored. A CIR write in the third cycle after
the release is taken. ``fe_start`` is refused until the configuration has
arrived again, which waits until the core clock runs and the core has left
reset (about 100 ns after the release). While ``presetn`` is low
``apb_pready`` and ``pl_valid`` are low. CIR writes are taken while
``presetn`` alone is low, except while the picker runs, when they are
dropped and set no flag.

An ``fe_start`` or CIR write sampled while either reset is asserted, or by
the first ``clk_hi`` edge after the later of the two releases, sets no flag
when it is refused or dropped, because the crossing of the error events is
still in reset. The one exception is an ``fe_start`` that ``presetn`` meets
after the edge that samples it and before it has been judged, below.

=============================== ============================================= =============================================
what                            ``rf_rst_n`` alone                            ``presetn`` alone
=============================== ============================================= =============================================
packet in progress              ends, and ERRORS.RESET_ABORT is set           ends, and ERRORS.RESET_ABORT is set after
                                                                              presetn rises (the register was cleared): a
                                                                              read shows it from the 9th rising pclk edge
                                                                              after the rise (the 10th where the rise is
                                                                              within a flop's recovery time before an edge)
payload FIFO                    emptied                                       emptied
byte on the port                held until taken                              withdrawn (the receiver is on pclk too)
stream after the reset          bytes go on to the 2nd rising pclk edge after nothing more of the packet, which stays
                                the fall (the 3rd, as above), then no other   open (the receiver is reset with pclk)
                                byte while ``rf_rst_n`` is low, then a
                                closing byte if the packet is open on the
                                stream, once the held byte is taken
registers                       keep their values                             return to reset values
rate register                   returns to HPRF, then loads RATE once the     loads the reset RATE (HPRF) when idle
                                configuration has arrived
CIR store                       keeps its contents                            keeps its contents
picker                          stops, and PICKER_DONE stays low until the    a run in progress finishes, and PICKER_DONE
                                next run ends                                 and CIR_PEAK show it after the reset
``fe_gain``                     0x80 until the next packet                    the AGC takes the word sampled at the first
                                                                              ``clk_hi`` edge after the fall, and none after
                                                                              it, and the gain then holds its value
``fe_start`` after the reset    refused (START_REJECTED) until CFG_VALID      refused (START_REJECTED) until CTRL.ENABLE
                                                                              is set again
``pl_valid``                    low until both sides have left reset, except  low until both sides have left reset
                                for the held byte
=============================== ============================================= =============================================

With both resets together every state returns to its reset value, and
nothing is sent on the stream. The rules above for the first ``clk_hi``
cycles after ``rf_rst_n`` rises apply as well.

RESET_ABORT reflects the packet in flight as each side saw it when the
reset reached it. Where the order of a packet's end and a reset is free,
either outcome is allowed:

- ``rf_rst_n`` alone: RESET_ABORT is set when the packet is in progress
  when ``rf_rst_n`` falls, and whenever a closing byte closes the packet on
  the stream (its last byte had not been offered). It is not set for a
  packet whose last byte was offered more than two pclk cycles before the
  fall; for one offered within those two cycles it may be set. A packet
  whose last byte had entered the FIFO before the fall is complete and
  counts in PACKETS, even where its stream is then cut and closed with
  RESET_ABORT. A packet
  accepted within 4 pclk cycles (about 105 ns) before ``rf_rst_n`` falls
  may end without it, because the reset clears both ends of the status
  crossing before the packet's start has reached pclk.
- ``rf_rst_n`` alone with the stream still draining (a packet cut after
  its end): where a STATUS read whose access phase ended at least 2 pclk
  cycles before the fall showed BUSY low, and no packet was accepted
  after that read, the outcome is exact. The stream goes on to the second
  rising pclk edge after the fall (the third where the fall is within a
  flop's recovery time before the first), and bytes taken by then are
  delivered as usual. Where a byte is taken at that edge, the port still
  loads the next one, which is then the held byte. The rest of the FIFO is
  emptied at that edge. If it still held a byte (of a packet, or a closing
  byte), those bytes are lost, and RESET_ABORT is set at the next edge. A
  byte on the port stays,
  unchanged, until it is taken. If that byte was not the packet's last, or
  no byte was on the port while the packet was open on the stream, one
  closing byte follows once both sides have left reset and the held byte
  has been taken, and RESET_ABORT is set at the latest at the pclk edge
  after the one at which that closing byte is first offered. Otherwise
  (the held byte is the packet's last, or the stream had already closed
  the packet) nothing follows, and RESET_ABORT stays clear unless the
  FIFO lost a byte. A packet that ended without error counts in PACKETS
  once, whether its stream was cut or not; one that ended with an error
  does not count. So, with bytes of a packet in the FIFO: PACKETS counts
  the packet, its bytes are lost, RESET_ABORT is set, and a closing byte
  follows if the packet was open on the stream. With the last byte on the
  port and the FIFO empty: PACKETS counts, the last byte is taken, nothing
  follows, RESET_ABORT stays clear. With a closing byte still to come and
  not yet offered (a packet that ended with an error, or one whose stream
  an earlier reset cut): the port's closing byte closes the packet, and
  RESET_ABORT is set. The outcome is free only where the fall comes less
  than 2 pclk cycles after the first read that showed BUSY low, where it
  may come as for a packet still in progress.
- ``presetn`` alone: the packet is in flight until its last byte has
  entered the FIFO, which is when STATUS.BUSY falls in the capture domain.
  RESET_ABORT is set for a ``presetn`` that falls before that, not set for
  one that falls two ``clk_hi`` cycles or more after it, and may be set for
  one in between. From the ports: the last byte enters the FIFO after the
  first byte of the packet's last block has entered it, which is no
  earlier than 4 pclk cycles before that first byte is offered when the
  FIFO was empty before it, and before STATUS.BUSY reads low.

- ``presetn`` alone at a packet's start: ``fe_start`` is sampled at one
  ``clk_hi`` edge (E0) and judged at the next (E1), and ``presetn`` clears
  the configuration (and CFG_VALID) in the capture domain at once. Take a
  start for which the capture side holds CFG_VALID high after E0 (the
  STATUS bit shows it 2 to 4 pclk cycles later). Where ``presetn`` falls after
  E0 and the start is accepted at E1, the packet is cut as any packet in
  progress. Where it falls after E0 and the start is refused at E1, for
  whatever reason (the reset has cleared the configuration, CTRL.ENABLE is
  low or PAYLOAD_LEN is 0, for instance), and ``presetn`` falls before the
  edge after E1 (E2), the start counts as a packet in progress as well. In
  both cases no byte of it is sent, no other flag is set, it does not
  count in PACKETS, and RESET_ABORT is set after ``presetn`` rises. A
  start refused for a fall before E0, or for a reason of its own with
  ``presetn`` falling after E1, runs no picker and leaves ``fe_gain``
  unchanged. For a fall between E0 and E1, whether the picker runs and
  whether ``fe_gain`` restarts at AGC.INIT is free: the clear reaches the
  registers that an accepted start loads at different times, and at ss a
  fall up to 10 ns before E1 may reach some of them after that edge and
  others before it. RESET_ABORT, PACKETS and the stream stay exact there.
  A start refused at E1 with
  ``presetn`` falling after E2 leaves no flag, since the reset returns
  ERRORS to 0. Where ``presetn`` falls before E0, the start is refused and
  no flag is set. The edges that count are those at the capture registers:
  ``presetn`` reaches them through the clear of the capture domain's
  crossing-reset synchronizer and its buffer tree, later than ``clk_hi``
  reaches them through the clock tree. At the pins, ``presetn`` falling
  in the 7 ns before E0 may give either outcome, and so may one falling in
  the 7 ns before E2 for a start refused for a reason of its own. A fall
  anywhere else gives exactly the outcome above. The window holds at every
  corner: the clear reaches the capture registers' inputs 5.3 to 6.8 ns
  after the pin at ss and 1.8 to 2.3 ns at ff, and always later than
  ``clk_hi`` reaches their clock pins (2.7 to 3.0 and 1.0 to 1.1 ns after
  its own pin), so the boundary lies between about 4 and 0.7 ns before the
  edge at the pins.

The core clock stops while ``rf_rst_n`` is low and restarts about 12
``clk_hi`` cycles after it rises.

Where requests meet
-------------------

======================================================================== ====================================================
case                                                                     outcome
======================================================================== ====================================================
CIR write with the ``fe_start`` word or in the cycle after it            written, and used by that packet
CIR write from the 2nd to the 556th edge after the ``fe_start`` word     dropped, and ERRORS.CIR_DROPPED is set. Drops within
                                                                         8 ``clk_hi`` cycles of one another may be reported
                                                                         as one event, and the flag is the same
CIR write while idle or from the 557th edge (the picker has finished)    written, and it affects the next packet only
two CIR writes to one address                                            the later one stands
``fe_start`` during a packet                                             refused with START_REJECTED, and the packet goes on
``fe_start`` in the cycle the configuration arrives                      refused, since CFG_VALID is not yet high (after a
                                                                         reset), or takes the configuration held before
                                                                         (otherwise)
``fe_start`` while STATUS.SWITCHING is high                              accepted at the rate register's rate, which may
                                                                         still be the old one
configuration write during a packet or racing its ``fe_start``           applies to the next packet
RATE write while busy, switching or in a reset                           PSLVERR, and RATE is unchanged
RATE write racing ``fe_start``                                           PSLVERR if STATUS.BUSY already reads high,
                                                                         otherwise taken. The packet runs at the old rate,
                                                                         and the new rate follows it without another write.
RATE write of the rate in use                                            taken, and no switch starts
other APB accesses during a rate switch                                  complete without wait states, and STATUS shows
                                                                         SWITCHING high
write clearing an ERRORS flag as its event arrives                       the flag stays set (a write one edge later clears it)
APB transfer when ``presetn`` falls                                      waits in its access phase and completes after the
                                                                         reset, on the reset values
APB transfer while ``rf_rst_n`` is low                                   completes without wait states, with PSLVERR for
                                                                         STATUS, CIR_PEAK and a RATE write
``fe_start`` or CIR write during a reset                                 ignored or refused as in Resets, and no flag is set
reset during a configuration transfer                                    the configuration is sent again after the reset
reset during a rate switch                                               the switch ends. After ``rf_rst_n`` alone the core
                                                                         clock restarts in HPRF and then moves to RATE.
reset while the stream carries a packet                                  as in the table of Resets
``pl_ready`` within the rule of Payload stream                           no loss
``pl_ready`` beyond that rule                                            may end the packet with OVERFLOW and a closing byte,
                                                                         and does so for 275 bytes or more stalled from the
                                                                         first byte until after the last chip
======================================================================== ====================================================
