==============================
Sacele-CSI ports and registers
==============================

The top level ``csi_top`` takes channel estimates on ``ch_``, is configured
over AXI4-Lite on ``s_axi_``, and sends Type II reports on ``rpt_``. Inside
it, eight instances of the hardened tile ``csi_tile`` talk to the top through
their own SRAM port, a broadcast loader bus, a command bus and the chain. The
values carried in the words (powers, coefficients and codes) are defined in
*Sacele-CSI specification*, section Arithmetic.


Clocks and handshakes
=====================

``clk`` has a period of 1.0 ns and ``axi_aclk`` of 2.0 ns, and every
``axi_aclk`` rising edge coincides with a ``clk`` rising edge. ``ch_``,
``rpt_`` and every tile port are sampled on ``clk``, and ``s_axi_`` on
``axi_aclk``. In shift mode every clock runs at 10 ns with ``scan_en`` high.

``ch_`` and ``rpt_`` are valid/ready ports. A word is transferred at a rising
edge where valid and ready are both high. A sender asserts valid without
waiting for ready, and then holds valid and the data unchanged until the
transfer. Ready may rise and fall at any cycle. ``rpt_valid`` can be low
between the words of a report, so a receiver must not count on one word a
cycle. ``s_axi_`` follows the AXI4-Lite rules, with the write address and
write data accepted in either order or together.


csi_top ports
=============

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 12 46

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - core clock
   * - ``axi_aclk``
     - in
     - 1
     -
     - AXI clock, edge-aligned with ``clk``
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - core reset, active low
   * - ``axi_aresetn``
     - in
     - 1
     - ``axi_aclk``
     - AXI reset, active low
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_in``, ``scan_out``
     - in, out
     - 6
     -
     - scan chains 0 to 3 through the tiles, 4 and 5 for top flip-flops
   * - ``ch_valid``, ``ch_ready``
     - in, out
     - 1, 1
     - ``clk``
     - channel handshake
   * - ``ch_data``
     - in
     - 64
     - ``clk``
     - channel beat
   * - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr``
     - in, out, in
     - 1, 1, 12
     - ``axi_aclk``
     - write address
   * - ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata``, ``s_axi_wstrb``
     - in, out, in, in
     - 1, 1, 32, 4
     - ``axi_aclk``
     - write data
   * - ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp``
     - out, in, out
     - 1, 1, 2
     - ``axi_aclk``
     - write response
   * - ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr``
     - in, out, in
     - 1, 1, 12
     - ``axi_aclk``
     - read address
   * - ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata``, ``s_axi_rresp``
     - out, in, out, out
     - 1, 1, 32, 2
     - ``axi_aclk``
     - read data
   * - ``rpt_valid``, ``rpt_ready``
     - out, in
     - 1, 1
     - ``clk``
     - report handshake
   * - ``rpt_data``, ``rpt_last``
     - out, out
     - 32, 1
     - ``clk``
     - report word, and the flag on the last word of a report

There are no ``AWPROT`` and ``ARPROT`` ports.


Channel input
=============

A report is 1024 beats in order, 64 beats per subband and subbands in
ascending order. The first beat of the next report can follow the last beat of
the previous one directly. Beat ``b`` belongs to subband ``s = b >> 6`` and is
word ``w = b & 63`` of that subband, which holds row ``r = w >> 4`` and the
columns ``2c`` and ``2c + 1`` with ``c = w & 15``. Every I and Q is a 16-bit
two's complement value.

.. list-table::
   :header-rows: 1

   * - Bits
     - Content
   * - [15:0]
     - I of column 2c
   * - [31:16]
     - Q of column 2c
   * - [47:32]
     - I of column 2c + 1
   * - [63:48]
     - Q of column 2c + 1

Subband ``s`` is sent to tile ``s mod 8``, slot ``s >> 3``. ``ch_ready`` is
low while the core is in reset, while the destination tile raises
``sts_ld_hold``, and at the first beat of a subband whose destination slot is
not free. ``ch_ready`` does not wait for ``ch_valid``. Once a subband has
started, its tile takes all 64 beats, so a slot only stalls the port at a
subband boundary.


Registers
=========

The registers are 32 bits wide at word-aligned byte offsets. Address bits
[1:0] are ignored.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 16 48

   * - Offset
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - ``ID``
     - RO
     - 0x5C5A_0001
     - constant
   * - 0x004
     - ``SKIP_FRACTION``
     - RW
     - 0x0000_0100
     - [15:0] skip fraction f, unsigned Q0.16. Bits [31:16] read 0.
   * - 0x008
     - ``STATUS``
     - RO
     - 0x0000_0000
     - [0] busy, [31:16] number of reports sent (wraps)
   * - 0x00C
     - ``PARAMS``
     - RO
     - constant
     - [1:0] ``CMUL_COUNT`` of the tiles (1), [11:8] tile count (8), so
       0x0000_0801

Every other offset reads 0 and ignores writes. Every response is OKAY. Writes
to ``SKIP_FRACTION`` honour ``s_axi_wstrb`` per byte, and strobes 2 and 3 have
no effect. The slave has at most one write and one read in progress, and it
takes no new address on a channel whose response is still waiting.

``SKIP_FRACTION`` is held in the AXI domain and holds the new value from the
cycle its write response is issued, so a read whose address is accepted after
that response returns the new value.

Busy is 1 while at least one report lies between the transfer of its first
beat on ``ch_`` and the transfer of its word with ``rpt_last``. The count
increases by one at every transfer with ``rpt_last``. ``STATUS`` reaches the
AXI domain through the clock crossing. A ``STATUS`` read returns a busy bit
and a count that the ports each showed at some ``clk`` edge within the 4
``axi_aclk`` cycles before the edge that accepts its read address, and the two
can come from different edges.

Configuration latch
-------------------

A report uses the skip fraction that ``SKIP_FRACTION`` holds just before the
``clk`` edge that transfers its first beat on ``ch_``. The loader accepts that
beat only while tile 0 slot 0 is free. Seen from the ports:

* a write whose response was issued before the transfer of a report's first
  beat applies to that report,
* a write whose address and data are accepted after the transfer of the
  report's beat 64 applies from the next report,
* a write in between applies to that report or to the next one, and the
  testbench accepts both,
* an AXI reset first sampled at least two ``axi_aclk`` cycles before the
  transfer of a report's first beat gives that report 0x0100, one first
  sampled after the transfer of beat 64 applies from the next report, and one
  in between applies to either.

A write that comes during a report therefore never changes that report.


Report output
=============

A report is 35 words, with ``rpt_last`` high on word 34 only. Bits that the
table does not name are 0.

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Word
     - Bits
     - Content
   * - 0
     - [1:0]
     - q1 of the selected group
   * -
     - [3:2]
     - q2 of the selected group
   * -
     - [14:4]
     - combinatorial beam index i12
   * -
     - [17:15]
     - strongest coefficient ``jstar`` of layer 0
   * -
     - [20:18]
     - strongest coefficient ``jstar`` of layer 1
   * - 1
     - [20:0]
     - layer 0 wideband amplitude codes, 3 bits each, for every j other than
       ``jstar`` in ascending j, the first at [2:0]
   * - 2
     - [20:0]
     - layer 1 wideband amplitude codes, in the same order
   * - 3 + 2s + l
     - [27:0]
     - subband codes of subband s (0 to 15) and layer l (0 or 1), 4 bits
       each as ``{amp, phase[2:0]}``, j other than ``jstar`` in ascending j,
       the first at [3:0]

Coefficient ``j = 4 p + i`` belongs to polarization ``p`` and to the i-th of
the four selected beams in ascending in-group order.


csi_tile ports
==============

``CMUL_COUNT`` (1 by default, from ``csi_tile_pkg::TILE_CMUL_COUNT``, 1 to 3)
is the only parameter, and the top does not override it. Every output is driven from a flip-flop.

.. list-table::
   :header-rows: 1
   :widths: 26 8 10 56

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``, ``rst_n``, ``scan_en``
     - in
     - 1
     - clock, reset (registered once more in the tile), scan enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - scan chains 0 to 3, west and east edge
   * - ``tile_id``
     - in
     - 3
     - position 0 to 7, tied at the top
   * - ``chain_in_valid``, ``chain_in_data``
     - in
     - 1, 80
     - chain word from the west neighbour's output register
   * - ``chain_out_valid``, ``chain_out_data``
     - out
     - 1, 80
     - chain word, registered at the east side
   * - ``mem_raddr``, ``mem_ren``
     - out
     - 7, 1
     - SRAM read address and enable
   * - ``mem_rdata``
     - in
     - 64
     - SRAM read data, registered once in the top
   * - ``mem_waddr``, ``mem_wen``, ``mem_wdata``
     - out
     - 7, 1, 64
     - SRAM write address, enable and data
   * - ``ld_valid``, ``ld_tile``, ``ld_slot``, ``ld_word``, ``ld_data``
     - in
     - 1, 3, 1, 6, 64
     - loader bus, broadcast to every tile
   * - ``sts_ld_hold``
     - out
     - 1
     - loader must stop sending to this tile
   * - ``sts_slot_free``
     - out
     - 2
     - bit k is 1 while slot k may be loaded (EMPTY or LOADING)
   * - ``cmd_valid``, ``cmd_op``, ``cmd_data``
     - in
     - 1, 2, 32
     - command from ``csi_seq``, broadcast to every tile
   * - ``cfg_skip_fraction``
     - in
     - 16
     - latched skip fraction, unsigned Q0.16, constant during a report

SRAM port
---------

The tile owns the port of its two-port 128x64 SRAM. A read address and
enable driven in cycle t is sampled by the SRAM at edge t + 1 and by the top's
read register at edge t + 2, so ``mem_rdata`` holds the word in cycle t + 2.
Read data stays until the next read. A write driven in cycle t is written at
edge t + 1 with every mask bit set. Slot k of the tile uses words ``64k`` to
``64k + 63``. A rotation writes both rows of the pair in full. The
normalization writes each of the two normalized rows in full, except a row
with N = 0, which it does not write.

Loader bus
----------

A tile takes a beat when ``ld_valid`` is high and ``ld_tile`` equals
``tile_id``, and writes ``ld_data`` to word ``64 ld_slot + ld_word``. The beat
is already scaled by 1/4. Beats enter an 8-deep FIFO, and
``sts_ld_hold`` is the registered value of "FIFO occupancy >= 4". At most 4
beats reach the tile that are written at or after the edge at which
``sts_ld_hold`` rises, so the FIFO never overflows. The FIFO drains into the
SRAM in every cycle that the rotation write-back leaves free.

.. list-table:: Slot states
   :header-rows: 1

   * - State
     - Entered
   * - EMPTY
     - at reset, and after the slot's last COEF word is queued
   * - LOADING
     - at the first beat accepted for the slot while it is EMPTY
   * - FULL
     - when ``ld_word`` 63 of the slot is written
   * - processing
     - when the tile starts the slot's Jacobi sweeps
   * - PROJECTED
     - when the slot's EOS word is queued

The loader sends the beats of a slot in word order. ``sts_slot_free`` is
registered from the slot state, so it follows the state one cycle late.

Commands
--------

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - ``cmd_op``
     - Name
     - Action
   * - 0
     - none
     -
   * - 1
     - ``WIDEBAND_FREE``
     - opens the tile's wideband window. ``cmd_data`` is unused.
   * - 2
     - ``COEFF``
     - sends the coefficients of every PROJECTED slot on the beams in
       ``cmd_data = {b3, b2, b1, b0}``, 8 bits each, ``b0`` at [7:0], in
       ascending in-group order
   * - 3
     - not used
     - never sent

A command is valid for one cycle. For every report the top sends one
``WIDEBAND_FREE`` (after the clear of the 256x64, with a report buffer free)
and, after the sixteenth EOS word, one ``COEFF``. A slot is projected only
while the window is open, and Jacobi and normalization can run before it
opens. A ``WIDEBAND_FREE`` while the window is open has no effect.

A ``COEFF`` is judged at the ``clk`` edge that samples it on ``cmd_``. It is
taken if a slot is PROJECTED at that edge, and the window then stays open
until the tile has queued its last COEF word. Otherwise the ``COEFF`` is
dropped and closes the window at once, so a ``WIDEBAND_FREE`` after it opens
the window again. The tile starts on a taken ``COEFF`` when it has ended its
task in progress (the sweeps and normalization of a slot, or a projection up
to its EOS word). It then sends the COEF words of every slot that is
PROJECTED, slot 0 first. A projection in progress at the ``COEFF`` runs to its
EOS word in either case. After a taken ``COEFF`` that slot is PROJECTED by
the time the COEF words start, so it gets COEF words too, and after a dropped
one it stays PROJECTED for a later ``COEFF``.

The top sends one ``COEFF`` a report. A second ``COEFF`` that is taken before
the tile has queued its last COEF word starts no second set of COEF words.
Its beams replace those of the first for every COEF word that the tile has
not yet begun to compute, so one set of COEF words can then mix the beams of
both commands.

Chain word
----------

``chain_out_valid`` qualifies the 80-bit word, with ``s = 8 slot + tile_id``.

.. list-table::
   :header-rows: 1
   :widths: 12 30 16 42

   * - Bits
     - BEAM
     - EOS
     - COEF
   * - [79:78]
     - 1
     - 2
     - 3
   * - [77:76]
     - 0
     - 0
     - 0
   * - [75:72]
     - subband s
     - subband s
     - subband s
   * - [71:64]
     - beam index b
     - 0
     - layer at [71], w at [70:69], [68:64] = 0
   * - [63:0]
     - power of layer 1 at [63:32], layer 0 at [31:0]
     - 0
     - c_(2w+1) with im at [63:48] and re at [47:32], c_(2w) with im at
       [31:16] and re at [15:0]

A tile inserts its words in this order for each report: for slot 0 and then
slot 1, the 256 BEAM words in ascending beam index followed by the EOS word,
and after ``COEFF``, for slot 0 and then slot 1, the COEF words of layer 0
(w = 0 to 3) and then of layer 1. A word arriving on ``chain_in_`` always
passes to ``chain_out_`` in the next cycle. The tile inserts a word from its
queue of 4 only in a cycle in which ``chain_in_valid`` is low.

In the top, tile 0's ``chain_in_`` is tied to 0, and tile 4's output reaches
tile 5 through one hop register. Tile 7's output passes an east-edge register
and the accumulator input register.


Concurrent requests
===================

Where two requests can meet on one address or resource, the outcome is as
follows.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - SRAM read and write of the same word in one cycle
     - The read returns the old data. The tile holds such a read back, so it
       never happens in operation.
   * - Loader beat and rotation write-back at the tile's write port
     - The write-back goes first, and the loader FIFO drains in free cycles.
       ``sts_ld_hold`` stops the loader before the FIFO fills.
   * - Incoming chain word and a tile's own word
     - The incoming word passes. The own word waits in the tile's queue.
   * - Two chain words for one beam in flight in the accumulator
     - They are merged. The result equals sequential accumulation, including
       saturation.
   * - Order of BEAM and COEF words from different tiles
     - Free. Sums do not depend on the order, and a COEF word carries its own
       address.
   * - Phases of the 256x64 (clear, accumulation, selection, coefficients,
       quantization)
     - They never overlap. The next report's BEAM words cannot arrive before
       the clear has ended and ``WIDEBAND_FREE`` has been sent.
   * - Quantizer writing one report buffer while the report reads the other
     - The order at the 64x28 port is free. It changes only when report words
       appear, never their contents.
   * - AXI write to ``SKIP_FRACTION`` during a report
     - Applies from the next report, as in section Configuration latch.
   * - AXI write in the same cycle as the configuration latch
     - The latch takes either the old or the new value, which falls inside the
       window of section Configuration latch.
   * - AXI read and write in the same cycle
     - Independent. A read of ``SKIP_FRACTION`` accepted in the same cycle
       as a write to it returns either the old or the new value.
   * - ``rpt_ready`` held low
     - The two report buffers fill. ``WIDEBAND_FREE`` is sent only while a
       buffer is free, so tiles hold their projections, their slots stay
       occupied and ``ch_ready`` falls. The chain never stalls.


Resets
======

``rst_n`` resets the core and ``axi_aresetn`` the AXI slave and its
registers. No port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
   * - ``rst_n``
     - 16 ``clk`` cycles
   * - ``axi_aresetn``
     - 8 ``axi_aclk`` cycles

Core reset alone
   The tiles, loader, chain, accumulator, sequencer, quantizer and report
   return to idle, and a report in progress is abandoned. Count the ``clk``
   edges from the first one that samples ``rst_n`` low as edge 0.
   ``ch_ready`` and ``rpt_valid`` are low from just after edge 0, so ``ch_``
   and ``rpt_`` can still make a transfer at edge 0 but none at edge 1 or
   later until the reset ends. Beats accepted up to edge 0 are discarded, so
   the next beat after the reset must be beat 0 of a new report. The AXI slave
   can still accept a request at the first ``axi_aclk`` edge after edge 0, and
   every write or read whose address is accepted at that edge or earlier
   completes normally.

   Count the ``clk`` edges from the first one that samples ``rst_n`` high as
   edge 0 in the same way. ``ch_ready`` rises just after edge 2, so the first
   beat can be transferred at edge 3, and ``rpt_valid`` stays low until the
   first word of a new report. The AXI slave accepts requests again from the
   third ``axi_aclk`` edge after edge 0, and ``awready``, ``wready`` and
   ``arready`` stay low until then. After the reset the top clears all 256
   words of the 256x64 before the first ``WIDEBAND_FREE``. ``ch_`` can take
   beats during the clear. The AXI registers keep their values, and busy reads
   0 once the reset is seen.

AXI reset alone
   The registers return to their reset values (``SKIP_FRACTION`` = 0x0100,
   report count 0), and transfers in progress are dropped without a response.
   The core continues its report with the configuration it latched, and the
   next report latches whatever ``SKIP_FRACTION`` then holds. A report whose
   word with ``rpt_last`` is transferred before the first ``axi_aclk`` edge
   that samples ``axi_aresetn`` high is not counted, and one transferred at
   that edge or later is.

Both resets
   Every part of the block returns to its reset state, as after power-up,
   and the 256x64 is cleared before the first ``WIDEBAND_FREE``.

A tile leaves reset one cycle after the top, and a beat needs at least two
cycles from ``ch_`` to a tile's FIFO, so no beat reaches a tile in reset. A
transfer offered in the first cycle after a reset ends is taken as soon as its
ready rises and is not lost.
