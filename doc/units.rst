Unit interfaces
===============

The units meet at the top, ``rtl/stikine_demod.sv``. Shared types and widths
are in ``rtl/stikine_pkg.sv``. Every signal named here is active high unless
it ends in ``_n``. A toggle carries an event across clocks: the event flips
it, and the receiver synchronizes it and compares with its last value.

Shared types
------------

.. code-block:: systemverilog

   typedef struct packed {
     logic        enable;      // CTRL.ENABLE
     logic        rate_lo;     // RATE.BPRF
     logic [9:0]  length;      // PAYLOAD_LEN, bytes
     logic [17:0] delay;       // PAYLOAD_DELAY, chips
     logic [14:0] seed;        // SCRAMBLE_SEED
     logic [7:0]  agc_init;
     logic [7:0]  agc_target;
     logic        dfe_enable;
     logic [3:0]  dfe_step;
     logic [3:0]  soft_shift;
   } cfg_t;

   typedef struct packed {
     logic [4:0]        delay;
     logic signed [5:0] w_i;
     logic signed [5:0] w_q;
   } finger_t;

   typedef struct packed {
     logic packet_last;   // last pulse of the packet
     logic group_last;    // HPRF: fourth pulse of a coded bit; BPRF: eighth pulse of a half
     logic half;          // BPRF: half 1
     logic z;             // scrambler bit of this pulse
   } pulse_tag_t;

``FINGERS`` (6 to 10) is a parameter of the top and of ``u_picker`` and
``u_rake``. The finger table is ``finger_t fingers [FINGERS]``.

Clocks and resets
-----------------

``u_clocks`` gives ``cap_clk``, ``core_clk`` and ``apb_clk``, and these resets,
each asserted asynchronously and released on its own clock:

=============== ================== ==========================================
reset           asserted by        used by
=============== ================== ==========================================
``cap_rst_n``   ``rf_rst_n``       capture-domain logic
``core_rst_n``  ``rf_rst_n``       core-domain logic
``apb_rst_n``   ``presetn``        APB registers, the payload output stage
``xrst_cap_n``  either pin         capture ends of pclk crossings
``xrst_core_n`` either pin         core ends of pclk crossings, payload FIFO write side
``xrst_apb_n``  either pin         pclk ends of crossings, payload FIFO read side
=============== ================== ==========================================

``rate_lo`` (from ``u_capture``) selects ``clk_lo`` for the core.
``rate_lo_active`` (capture domain) is high once the core runs on ``clk_lo``,
and ``rate_switching`` is high while ``rate_lo`` and ``rate_lo_active``
differ.

Memory wrappers
---------------

Each wrapper in ``rtl/mem/`` holds one macro as ``u_sram`` and uses port 0
alone (``csb1`` high, ``addr1`` tied low, ``clk1`` tied low). Inputs are
sampled at a rising edge t. Read data is registered by the wrapper at the
rising edge t+1 and is valid after it, held until the next read returns.

================== =================================== ========= ===== =====
module             macro                               words     data  mask
================== =================================== ========= ===== =====
stikine_mem_cir    sky130_sram_2kbyte_1rw1r_32x512_8   512       32    4
stikine_mem_surv   sky130_sram_1kbyte_1rw1r_32x256_8   256       32    4
stikine_mem_soft   sky130_sram_1kbyte_1rw1r_8x1024_8   1024      8     1
================== =================================== ========= ===== =====

Ports: ``clk``, ``scan_en``, ``cs``, ``we``, ``addr``, ``wdata``, ``rdata``
(full-word writes; the mask is tied high). The macro's clock pin draws the
same energy on every edge, selected or not, so the wrapper clocks the macro
through a clock gate enabled by ``cs`` and the read-data register through
one enabled by the read of the cycle before. ``scan_en`` opens both.

Capture domain
--------------

stikine_capture (u_capture)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

clock ``cap_clk``; resets ``cap_rst_n``, ``xrst_cap_n``.

==================== ===== ==================================================
port                 dir   meaning
==================== ===== ==================================================
fe_data[47:0]        in    pins
fe_start             in    pin
fe_gain[7:0]         out   pin, straight from a register
cfg_shadow (cfg_t)   in    from u_regs, pclk domain, held while cfg_req is in flight
cfg_req              in    toggle, pclk domain
cfg_ack              out   toggle, capture domain
rate_lo              out   the rate register (reset 0, by ``cap_rst_n`` alone)
rate_lo_active       in    from u_clocks
rate_switching       in    from u_clocks
core_phase           in    core-domain toggle, flips at every core edge
core_busy            in    core domain: a packet is in the core (sequencer or decoder)
picker_start         out   pulse: start the picker
picker_done          in    level, from the picker's end until the next start
span_start[9:0]      in    S from the picker
chip_word[95:0]      out   aligned chips, chip n of the word in bits 8n+7:8n
chip_valid           out   a new aligned word (HPRF: one a cycle; BPRF: one a clk_lo cycle)
chip_first           out   the first aligned word of a packet
pkt_cfg (cfg_t)      out   the packet's configuration, held from fe_start to the packet's end;
                           its rate_lo is the rate register's value at the accept
cap_busy             out   a packet is in the capture domain
cfg_valid            out   the configuration has arrived since the last reset, and the core
                           has left reset (core_phase has moved)
ev_delay_short       out   toggle: the picker had not finished at chip PAYLOAD_DELAY
ev_start_rejected    out   toggle: fe_start refused
ev_reset_abort       out   toggle: a packet was ended by a reset of the other domain
==================== ===== ==================================================

The rate register loads ``cfg.rate_lo`` only while the block is idle
(no capture packet, ``core_busy`` low) and no ``fe_start`` is pending.
``fe_start`` is refused when ``cfg.enable`` is low, ``cfg_valid`` is low,
``cfg.length`` is zero, or a packet is in progress. In BPRF the pair
register changes once per ``clk_lo`` cycle, as ``core_phase`` shows, so the
core takes each pair once.

stikine_cir (u_cir)
~~~~~~~~~~~~~~~~~~~

clock ``cap_clk``; resets ``cap_rst_n``, ``xrst_cap_n`` (for the event toggle).
Ports: ``cir_valid``, ``cir_addr``,
``cir_data`` (pins, registered here), ``picker_busy`` in, ``rd_en``,
``rd_addr[8:0]`` in, ``rd_data[63:0]`` out (the wrapper's timing), and
``ev_cir_dropped`` (toggle: a write arrived while the picker was busy and
was dropped; it flips at most once in 8 cycles, and drops in between flip
it once more at the end of that time). Instances ``u_mem0`` (even taps) and ``u_mem1`` (odd taps) of
``stikine_mem_cir``.

stikine_picker (u_picker)
~~~~~~~~~~~~~~~~~~~~~~~~~

clock ``cap_clk``; reset ``cap_rst_n``. Ports: ``start``, ``busy``,
``done``, ``rd_en``, ``rd_addr``, ``rd_data``, ``fingers[FINGERS]``,
``span_start[9:0]``, ``peak[9:0]``. The run takes at most 560 cycles.
Outputs hold from ``done`` until the next ``start``.

Core domain
-----------

The core rate register ``mode_lo`` lives in ``u_sequencer``: reset 0, loaded
from ``pkt_cfg.rate_lo`` with ``chip_first``. Every core unit takes it as an
input. It is the register that the BPRF bypass is case-analysed on.

stikine_sequencer (u_sequencer)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

clock ``core_clk``; resets ``core_rst_n``, ``xrst_core_n``.

======================= ===== ==================================================
port                    dir   meaning
======================= ===== ==================================================
chip_valid, chip_first  in    from u_capture
pkt_cfg                 in    from u_capture
mode_lo                 out   core rate register
core_phase              out   toggle, every core edge
core_busy               out   packet in the core, until the decoder is idle
desc_valid[2:0]         out   pulse descriptors, valid lanes contiguous from lane 0
desc_chip[3][19:0]      out   aligned chip of each pulse
desc_tag[3]             out   pulse_tag_t
desc_take[1:0]          in    how many lanes the rake takes this cycle (lanes 0 to take-1)
overflow                in    pulse from u_softbuf
decoder_idle            in    from u_viterbi
abort                   out   pulse: end the packet now (overflow, reset of the other domain)
ev_overflow             out   toggle
ev_packet_done          out   toggle
======================= ===== ==================================================

stikine_rake (u_rake)
~~~~~~~~~~~~~~~~~~~~~

clock ``core_clk``; reset ``core_rst_n``. Ports: ``mode_lo``, ``chip_word``,
``chip_valid``, ``chip_first``, ``fingers[FINGERS]`` (capture domain, held
during the packet), ``desc_valid``, ``desc_chip``, ``desc_tag``,
``desc_take``, and three lanes out: ``pulse_valid[2:0]``,
``pulse_value[3]`` (signed 16-bit), ``pulse_tag[3]``. Lane 0 holds the
oldest pulse of a cycle. The window holds the newest 72 aligned chips, three
copies, one per pulse unit. A descriptor is taken when its chip plus 31 has
arrived, three at most a cycle, in order.

stikine_combiner (u_combiner)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

clock ``core_clk``; reset ``core_rst_n``. Ports: ``mode_lo``, ``start``
(``chip_first``, which clears a partial sum), the three pulse lanes, ``y_valid``, ``y_value`` (signed 18-bit), ``y_last``.

stikine_dfe (u_dfe)
~~~~~~~~~~~~~~~~~~~

clock ``core_clk``; reset ``core_rst_n``. Ports: ``mode_lo``, ``start``
(``chip_first``), ``dfe_enable``, ``dfe_step[3:0]``, ``soft_shift[3:0]``,
``y_valid``, ``y_value``, ``y_last``, ``soft_valid``, ``soft_value[7:0]``,
``soft_last``.

stikine_softbuf (u_softbuf)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

clock ``core_clk``; reset ``core_rst_n``. Write: ``soft_valid``,
``soft_value``, ``soft_last``, and ``start`` (``chip_first``): values that
arrive between an ``abort`` and the next ``start`` are dropped, since the
pipeline ahead still holds values of the aborted packet. Read, a stream: ``sv_valid``, ``sv_data[7:0]``,
``sv_last``, ``sv_ready``. ``abort`` in, ``overflow`` out (pulse: a value
arrived with 2,048 values held, counting those read but not yet taken from
the output queue), ``idle`` out. Instances ``u_bank0`` and ``u_bank1`` of
``stikine_mem_soft``, a ring of 2,048 values with bit 10 of the pointers
choosing the macro: writes on port 0, reads on port 1, each port's clock
gated on its own access, and a value is read from the cycle after its
write.

stikine_viterbi (u_viterbi)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

clock ``core_clk``; reset ``core_rst_n``. Ports: ``mode_lo``,
``length[9:0]`` (bytes, from ``pkt_cfg``), ``start`` (``chip_first``),
``abort``, the soft stream (``sv_*``), ``byte_valid``, ``byte_data[7:0]``,
``byte_last``, ``byte_ready``, ``idle``. Instances ``u_surv_a0``,
``u_surv_a1``, ``u_surv_b0``, ``u_surv_b1`` of ``stikine_mem_surv`` (bank a
then b, states 0 to 31 in the first macro of a bank). The ACS stalls
whenever its write would overwrite a step not yet traced back. The
traceback writes a block into a free bank of the reorder buffer
(``u_reorder``, two banks of 256 bits) while bytes leave from the other.

Crossing to pclk
----------------

stikine_payload (u_payload)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Write side on ``core_clk`` (reset ``core_rst_n``, cleared while
``core_live`` is low): ``byte_valid``, ``byte_data``, ``byte_last``,
``byte_ready``, ``abort`` (close an open stream with a closing byte). Read
side on ``apb_clk`` (reset ``apb_rst_n``, cleared while ``fifo_live`` is
low, when the output stage takes nothing from the FIFO): ``pl_ready``,
``pl_data``, ``pl_valid``, ``pl_last``, ``draining``, ``ev_reset_close``
(pulse, pclk domain: an open stream was closed because the FIFO side was
reset, or the FIFO's pclk end still held a byte when it was cleared).
``core_live`` and ``fifo_live`` are two-stage copies of the crossing reset
on each side's clock, and the Gray pointers cross through three stages, so
that each side is cleared in step with its own clock before any change
that the other side's reset makes reaches it.

stikine_regs (u_regs)
~~~~~~~~~~~~~~~~~~~~~

clock ``apb_clk``; reset ``apb_rst_n``, and ``xrst_n`` (the two pins
together) as data into ``xrst_live``, its two-stage copy on pclk, which
clears the event and handshake registers in step with pclk and goes to
``u_payload`` as ``fifo_live``. APB3 pins, and:
``cfg_shadow``, ``cfg_req`` out; ``cfg_ack`` in (capture toggle);
``cap_busy``, ``cfg_valid``, ``rate_lo_active``, ``rate_switching``,
``span_start``, ``peak``, ``picker_done`` in (capture domain);
``core_busy`` in (core domain); the event toggles ``ev_delay_short``,
``ev_start_rejected``, ``ev_reset_abort``, ``ev_cir_dropped`` (capture),
``ev_overflow``, ``ev_packet_done`` (core), and the pulse
``ev_reset_close`` (pclk). Each crossing is synchronized here through
three stages (``stikine_sync_bit``, and ``stikine_sync_bit_clear`` where
``xrst_live`` clears it). ``span_start`` and ``peak`` are held from
``picker_done`` to the next packet and are taken when the synchronized
``picker_done`` rises.
