=======================
Sacele-CSI verification
=======================

The self-checking testbench ``tb/csi_top_tb.sv`` drives only the ports of
``csi_top`` and compares every report word with the case files that
``model/gen_cases.py`` writes into ``tests/cases``. Both sign-off
configurations use it: ``signoff/csi_top.toml`` for the whole design and
``signoff/csi_tile.toml`` for the tile, where the bench reaches the tile
through ``dut.u_tile_0``. Code coverage and mutants are judged over all the
runs together, and every tile instance counts as one. Every figure on this
page is at ``CMUL_COUNT`` 1 and names the RTL commit it was measured on; the
latest are for the tile's RTL of 6a044c9 and the top's of 3b78b3f, with the
ten runs below.


Running the bench
=================

Sign-off builds the bench with Verilator and runs it once per entry of
``bench.plusargs`` in ``designs/csi_top.json`` (the tile's design file lists
the same runs). You can run the whole bench, or single runs, without
sign-off::

    tb/run_bench.sh
    BUILD=build/mine tb/run_bench.sh +test=reset_cycles +test=extremes

Each run prints its progress and ends with ``BENCH PASS`` or a ``BENCH FAIL``
line per error. The coverage and mutant checks take their own time, so you
start them in the background::

    signoff run signoff/csi_top.toml --only coverage --out build/signoff/cov -j 3
    signoff run signoff/csi_top.toml --only mutants --out build/signoff/mut -j 3

.. list-table:: Testbench runs
   :header-rows: 1
   :widths: 18 60 22

   * - Run
     - What it adds to *Sacele-CSI specification*, section Verification plan
     - Simulated, wall time
   * - ``workload``
     - as specified
     - 90 us, 2.8 s
   * - ``report_stall``
     - as specified
     - 182 us, 6.8 s
   * - ``resets``
     - as specified
     - 110 us, 4.0 s
   * - ``reset_cycles``
     - Each reset alone and both together, started at every ``clk`` cycle
       (0 to 15) from the first cycle of an AXI write of ``SKIP_FRACTION`` with
       random strobes, and of an AXI read of ``ID``. The other AXI channel is
       used in the first cycle after each reset.
     - 4 us, 0.2 s
   * - ``config_writes``
     - as specified
     - 42 us, 1.4 s
   * - ``extremes``
     - also streams the ``small_rows`` case at skip fraction 0xFFFF
     - 169 us, 7.2 s
   * - ``line_of_sight``
     - as specified
     - 116 us, 4.9 s
   * - ``skip_edge``
     - Streams the ``skip_edge`` case, with one pair just under and one just
       over the skip threshold of fraction 0xA3D7 in every subband.
     - 39 us, 1.5 s
   * - ``single_pair``
     - Streams the ``single_pair`` case at skip fraction 0, whose subbands
       have rows 0 and 1 or rows 0 and 2 zero, so that each of the six sweeps
       rotates only pair (2,3) or only pair (1,3). A subband that stops after
       its first sweep changes 8 of the 35 report words.
     - 44 us, 1.4 s
   * - ``reset_last_word``
     - Holds word 34 of a report with ``rpt_ready`` low, then drives ``rst_n``
       low for 16 cycles and ``rpt_ready`` high after edge 0 (the first
       ``clk`` edge that samples ``rst_n`` low). ``rpt_valid`` must be low in
       the cycle after edge 0, no transfer may happen from edge 0 until the
       reset ends, and the count in ``STATUS`` must equal the transfers with
       ``rpt_last``, after the reset and after a following report.
     - 75 us, 2.7 s

The ten runs simulate 870 us and took 32.9 s of Verilator time in one run of
``tb/run_bench.sh`` on a loaded machine. The bench must stay under 40 s,
because gate simulation and mutants repeat it many times.

In every run the testbench also checks that ``ch_ready`` and ``rpt_valid``
are low in every cycle from edge 0 of a core reset to the first edge that
samples ``rst_n`` high.

In ``reset_cycles`` the outcome of every access is checked against the
section Resets of *Sacele-CSI ports and registers*. A write that meets only
the core reset is held off or completes, and its value must be read back. A
write that meets the AXI reset is dropped without a response, and
``SKIP_FRACTION`` must read 0x0000_0100 afterwards. A read of ``ID`` that
meets only the core reset must return 0x5C5A_0001. The AXI reset starts at the
first ``axi_aclk`` edge at or after the chosen cycle, so each of its offsets
is taken twice.

The ``small_rows`` case holds rows whose norm is 1, 2 or 3 after the loader's
scaling, for which the normalization shifts by 0, single elements of 4000 and
-4000 at the rounding edge of the normalization (+32768 saturates to 32767,
-32768 does not), two parallel rows of norm 1, four rank-1 subbands and eight
multipath subbands. At the largest skip fraction the multipath subbands stop
after one sweep, while the rank-1 subbands still rotate for six sweeps.


Code coverage
=============

The requirement is 90% of lines and of branches at each level.

.. list-table:: Coverage
   :header-rows: 1
   :widths: 12 48 20 20

   * - Level
     - Bench and configuration
     - Lines
     - Branches
   * - top
     - six runs, no exclusions (RTL 45e51e1)
     - 99.085% (1950 of 1968)
     - 98.485% (845 of 858)
   * - top
     - seven runs with ``small_rows``, no exclusions (RTL 45e51e1)
     - 99.085% (1950 of 1968)
     - 98.601% (846 of 858)
   * - top
     - seven runs, exclusions below (RTL 45e51e1)
     - 99.897% (1941 of 1943)
     - 99.881% (836 of 837)
   * - top
     - ten runs, exclusions below (RTL 3b78b3f)
     - 99.899% (1984 of 1986)
     - 99.884% (862 of 863)
   * - tile
     - six runs, no exclusions (RTL 45e51e1)
     - 98.814% (1083 of 1096)
     - 97.804% (490 of 501)
   * - tile
     - seven runs, exclusions below (RTL 45e51e1)
     - 100% (1074 of 1074)
     - 100% (481 of 481)
   * - tile
     - ten runs, exclusions below (RTL 6a044c9)
     - 100% (1103 of 1103)
     - 100% (501 of 501)

The only point that the new runs reach is the normalization with a shift of 0
(``rtl/csi_norm.sv``, the bias of a row with norm 1 to 3). The one point left
at the top is the default arm of the quantizer's state machine
(``rtl/csi_quant.sv`` line 348). It is not excluded, because an exclusion
matches by text and the operand decoder in the same module has a default arm
with the same text that the bench reaches.

Exclusions
----------

Each exclusion stands in the configuration with its reason. An exclusion
takes out every point of the lines that it matches, so where a line holds a
decision that is constant at ``CMUL_COUNT`` 1, its covered arm is left out as
well.

.. list-table:: Exclusions
   :header-rows: 1
   :widths: 24 76

   * - Place
     - Reason
   * - ``csi_norm``, negative saturation of a normalized element
     - A normalized element never falls below -32768. The scale r is at most
       2^34 / (\|a\| 2^e) for every element a of the row, so rnd(a r, 19 - e)
       lies in [-32768, 32768] and only the positive limit saturates. The
       positive limit is on the same line and is reached by ``all_zero`` and
       ``small_rows``.
   * - ``csi_rotate``, negative saturation of a rotated element
     - The loader's scaling by 1/4 bounds every complex element to
       8192 sqrt(2) in magnitude, and a unitary mix of the four rows at most
       doubles that (23,170), so no rotation output reaches the 16-bit
       limits. Every model case reports 0 rotation saturations.
   * - ``csi_rotate``, second-word buffer
     - Two row words finish in one cycle only on two or more multipliers.
   * - ``csi_pass``, rotation unit index
     - With one multiplier the index has the single value 0.
   * - ``csi_tile_ctrl``, length of the last coefficient group
     - Only ``CMUL_COUNT`` 3 has a group that runs past the fourth commanded
       beam.
   * - ``csi_tile_ctrl``, ``COEFF`` with no slot PROJECTED
     - The top sends ``COEFF`` only after the sixteenth EOS word, when both
       slots of every tile are PROJECTED, so no input of ``csi_top`` reaches
       the drop of a ``COEFF``. The line that judges a ``COEFF`` is left out
       with its taken arm, which every report covers. The tile testbench
       drives the drop at every ``CMUL_COUNT``.
   * - ``csi_tile_ctrl``, taken ``COEFF`` without a PROJECTED slot at idle
     - This arm is reached only by a ``COEFF`` sampled at the edge that queues
       the last COEF word, and the top sends one ``COEFF`` a report.
   * - ``csi_tile_ctrl``, ``csi_seq``, default arms
     - The state registers are reset to a coded state and loaded only with
       coded states (13 of 16 and 6 of 8 codes), so the default arms are a
       defensive return to idle.
   * - ``csi_tile_mem``, hold of a read on a pending write-back
     - Every pass reads a row's words in ascending order from word 0, and a
       word's write-back lands a few cycles after its read, so with one
       multiplier no read meets a write in flight. The hold is for two or more
       multipliers, whose write-backs can leave out of order.

The code that only ``CMUL_COUNT`` 2 and 3 reach is run by the tile testbenches
in ``tests/tile``, which compare every chain word with the model at all three
values, but sign-off does not count their coverage.


Mutants
=======

Sign-off draws 30 mutants over every module and 20 more in control logic,
and the bench must catch 85% and 70% of them. A mutant that the bench cannot
catch is answered with a better test, never with a change of the design. The
draw depends only on the text of each expression, so it stays the same while
the RTL does.

Each level has its own draw. ``signoff/csi_top.toml`` draws over the whole
design, and ``signoff/csi_tile.toml`` draws over the tile's modules and puts
each mutant into ``dut.u_tile_0`` alone. You can repeat the tile's draw
with::

    signoff run signoff/csi_tile.toml --only mutants --out build/signoff/tile_mut -j 4

.. list-table:: Mutant results
   :header-rows: 1
   :widths: 24 22 27 27

   * - Draw
     - Bench
     - All modules
     - Control logic
   * - ``csi_top``, RTL 45e51e1
     - seven runs
     - 100% (30 of 30, 1 more proved equivalent)
     - 90% (18 of 20, 1 more proved equivalent)
   * - ``csi_top``, RTL 3b78b3f
     - ten runs
     - 100% (30 of 30, 1 more proved equivalent)
     - 90% (18 of 20, 1 more proved equivalent)
   * - ``csi_tile``, RTL dff168a
     - seven runs
     - 73.3% (22 of 30, 3 more proved equivalent)
     - 85% (17 of 20)
   * - ``csi_tile``, RTL dff168a
     - eight runs (bench 68175e8)
     - 80% (24 of 30, 3 more proved equivalent)
     - 85% (17 of 20)
   * - ``csi_tile``, RTL 6a044c9
     - ten runs
     - 80% (24 of 30, 3 more proved equivalent)
     - 85% (17 of 20)

The tile's figures on RTL dff168a come from ``signoff run
signoff/csi_tile.toml --only mutants``, with the bench before and after
commit 68175e8; those on RTL 6a044c9 from the tile's whole sign-off run
(tile_signoff_3), whose draw leaves the same nine survivors. The
whole-design draw has not been repeated with the eighth run.

The tile's draw misses its 85%. Of its 30 mutants over all modules, six
change nothing that a port of ``csi_top`` shows at ``CMUL_COUNT`` 1, and the
draw needs 26. It stays an open item of the tile's sign-off.


Whole design
------------

Two control mutants survive. Each was also applied by hand to a copy of the
RTL, and all seven runs passed on it; the draws on RTL 35bf1ca and 3b78b3f give the same
two survivors, after all ten runs. Neither changes any output of
``csi_top`` under the specified inputs, so no test at the top can catch it.

.. list-table:: Surviving mutants of the whole design
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Why no port of ``csi_top`` shows it
   * - ``rtl/csi_tile_mem.sv`` line 199, the read address register loads in
       every cycle instead of only with a read
     - The read address changes only while ``mem_ren`` is low, and the
       two-port SRAM samples its read address only with its read enable. The
       next read loads the right address in both designs. The tile's
       ``mem_raddr`` output does differ, but the top's bench cannot see it,
       and *Sacele-CSI ports and registers* does not say that ``mem_raddr``
       holds between reads.
   * - ``rtl/csi_beam.sv`` line 118, the reset of ``twid_term`` is lost
     - ``twid_term`` follows the operation code of the multiplier output,
       which three registers behind the pass sequencer's reset clear by the
       fifth cycle of the tile's reset. Every reset is at least 16 cycles
       long, so ``twid_term`` is 0 when the reset ends, as in the design.


Tile draw
---------

Two survivors of the seven-run bench change what ``csi_top`` does under
inputs that no run applied, and two checks were added for them.

The ``skip_edge`` run streams the ``skip_edge`` case at skip fraction 0xA3D7.
Only rows 0 and 1 (on polarization 0) and rows 2 and 3 (on polarization 1)
correlate, and in every subband one of these pairs lies just under the skip
threshold and the other just over it, within two parts in a million of
F\ :sup:`2` P. The fractions of the other cases (0, 0x0100, 0x1000 and
0xFFFF) have squares whose low 16 bits are 0 or 1, so the partial products
that take those bits were too small to move a pair across the threshold. In
the tile's sign-off bench on RTL dff168a the run simulated 39 us in 2.1 s, and
the eight runs 750 us in 29.3 s.

The ``workload`` run also checks its replay now. It holds subbands 8 to 15
back for 25,000 cycles at one multiplier, longer than one subband, so every
tile has ended its first slot when they arrive. The report must then follow
the last beat within the pause and the specification's tail budget of 3,000
cycles. The design takes 21,959 cycles.

.. list-table:: Tile mutants caught by the new checks, applied by hand to
   ``u_tile_0`` in a copy of the RTL
   :header-rows: 1
   :widths: 45 55

   * - Mutant
     - Result
   * - ``rtl/csi_corr.sv`` line 342, the decode of count 8 inverted in
       ``align_middle``, which adds the product of the low halves of
       F\ :sup:`2` and P 16 bits too high and the next partial product 16
       bits too low
     - ``skip_edge`` fails from report word 1, because tile 0 rotates the
       pair of subband 0 that lies just on the skip side
   * - ``rtl/csi_tile_ctrl.sv`` line 221, ``slot_state[0] == FULL`` stuck at
       0 where the controller looks for a slot to solve, so slot 0 waits
       until slot 1 is FULL
     - ``workload`` fails, with the replay ending 40,865 cycles after its last
       beat against at most 28,000

The other survivors cannot change any port of ``csi_top``. Three sit in the
pending write-back table of ``csi_tile_mem``. With one multiplier a
rotation reads two words every six cycles and a scaling pass one word every
four, and each write lands a fixed number of cycles after its read, because
write-backs go ahead of the loader at the write port. As the exclusion of the
hold under Code coverage explains, no read then meets a write in flight. A
monitor in a copy of the RTL confirmed over all eight runs that no tile ever
had more than four entries valid (entries 0 to 3) and that no read met a
pending write.

.. list-table:: Surviving tile mutants
   :header-rows: 1
   :widths: 32 68

   * - Mutant
     - Why no port of ``csi_top`` shows it
   * - ``rtl/csi_tile_mem.sv`` line 133, the address compare of pending
       entry 8 stuck at 1
     - Entries are taken lowest first, and entry 8 is never valid with at
       most four write-backs pending.
   * - ``rtl/csi_tile_mem.sv`` line 134, the hazard of entries 3 to 15 stuck
       at 0
     - No read meets a pending write, so no entry raises the hazard in the
       design either.
   * - ``rtl/csi_tile_mem.sv`` line 135, ``pending_full`` stuck at 0
     - The table is full only with 16 entries valid.
   * - ``rtl/csi_tile_ctrl.sv`` line 372 (371 before RTL 6a044c9), the ``T_COEF`` match stuck at 1 in
       the logic of ``coef_pol``
     - The mutant drops the clear of ``coef_pol`` when a coefficient phase
       starts, and lets the other steps run the ``T_COEF`` arm, which toggles
       ``coef_pol`` only at the last coefficient group. ``coef_group`` is 0
       outside ``T_COEF``, and ``coef_pol`` is already 0 at every start. A
       reset clears it, each layer toggles it twice, and ``T_COEF_END`` clears
       it as well. This holds at every ``CMUL_COUNT``.
   * - ``rtl/csi_cordic.sv`` line 305, the clock gate of ``cosine_theta``
       always enabled
     - ``result_cs`` is read only while a result is valid, from cycle 55 of
       the pair until its acknowledge. Datapath A holds from cycle 51, and the
       next preload waits for the acknowledge, so the register keeps the value
       of cycle 51 in both designs. The value of a skipped pair reaches no
       pass, because the next rotation takes its own result and the scaling
       passes load their own coefficient. This holds at every ``CMUL_COUNT``.
   * - ``rtl/csi_beam.sv`` line 171, ``pass_first`` taken from the second
       product of word 0 (column 1) instead of the first
     - The pass information is captured one cycle later. It changes only at
       the first landing of the next pass, at least 16 cycles on (eight words,
       one read every two cycles), and is used at the end of the pass. The
       tag of column 1 has the same slot and polarization. This holds at every
       ``CMUL_COUNT``.
   * - ``rtl/csi_cordic.sv`` line 208 (control), reset value of ``step_b``
       0x0009 instead of 0x0001
     - Every pair's preload sets ``step_b`` to 1 one cycle before its start,
       and ``step_b`` is used only in the R2 phase of a running pair.
   * - ``rtl/csi_pass.sv`` line 107 (control), ``busy[u] > 1`` stuck at 0, so
       the first read of a row pair may issue while the unit is still busy
     - The second read still waits until the unit is free, so the pair lands
       and takes the staged word in the same cycle as before. Only the tile's
       ``mem_ren`` and ``mem_raddr`` move earlier. The hazard check still
       guards the early read, and the loader writes only a slot that is EMPTY
       or LOADING, so the early read returns the same word.
   * - ``rtl/csi_tile_ctrl.sv`` line 340 (339 before RTL 6a044c9; control), the ``T_PROJ`` match
       stuck at 1 in the logic of ``pass_beam_valid``
     - Steps other than ``T_COEF`` load ``pass_beam_valid`` from
       ``beam_base``, which is 256 after a projection, whenever the sequencer
       is free. Only projection and coefficient passes use the value, and each
       of them loads it at its own start and copies it at its first landing,
       before it frees the sequencer.

A bench of ``csi_tile`` alone could see the early read of ``csi_pass`` line
107 at ``mem_ren`` and ``mem_raddr``. The table's mutants can only act when
write-backs leave out of order, which needs two or more multipliers. The
other five change no output of the tile under any inputs after a reset.

Tests that were checked by hand on a mutant in a copy of the RTL, besides
those above:

.. list-table:: Earlier tests against mutants
   :header-rows: 1
   :widths: 45 55

   * - Mutant
     - Result
   * - ``rtl/csi_norm.sv`` line 227, the zero-shift condition stuck at 0
     - ``extremes`` fails on the ``small_rows`` report (word 0 onward)
   * - ``rtl/csi_axil.sv``, ``axi_aresetn`` stuck at 1 in the next value of
       ``s_axi_rvalid``
     - ``reset_cycles`` fails (read response after the first edge of the
       AXI reset), while ``resets`` and ``config_writes`` pass
   * - ``rtl/csi_tile_mem.sv`` line 199, as above
     - all seven runs pass
   * - ``rtl/csi_beam.sv`` line 118, as above
     - all seven runs pass


Tile testbenches and open items
===============================

``tests/tile/run_tests.py`` runs every generated case on one tile at
``CMUL_COUNT`` 1, 2 and 3 and compares every chain word that the tile inserts
with the model. Its own case ``late_pairs`` holds subbands at skip fraction 0
whose only rotated pair in each of the six sweeps is (2,3) or (1,3). In the
three ``late_coeff`` runs a ``COEFF`` arrives 300 cycles after slot 0 is FULL,
while no slot is PROJECTED, and a second ``WIDEBAND_FREE`` follows 400 or
3,400 cycles after FULL, or 1,000 cycles after slot 0 is normalized. No tile
word may leave between the two commands, and both slots must then be projected
and match the model. A tile run fails when no tile word arrives for 60,000
cycles while words are due. You can point the runs at another RTL folder and
build folder with ``make -C tests/tile RTL=<folder> BUILD=<folder>``. The
runner passed 61 of 61 checks with the 11 generated cases in ``tests/cases``.
The tiny-row subbands of ``small_rows`` sit on tiles 0 to 3, and these tiles
also pass at all three values.

Gate-level simulation (``gatesim``) passes at both levels from three random
starts and all ones. The tile's whole sign-off run on RTL 6a044c9
(tile_signoff_3) simulates its synthesized and final netlists in all ten
runs, and the top's whole run on RTL 3b78b3f (top_signoff_3) simulates the
top's synthesized and final netlists with the tiles from their RTL (20 of 20
items). The tiles' assertions start once ``reset_n`` has been low for eight
cycles in a row, since random state that the reset pipeline shifts in ahead
of the real reset would fire them at the first edges (finding T5 of the
design review).
The tile's mutant check is in the section Mutants.

The tile mutant ``mem_raddr`` above
could only be caught by a testbench of ``csi_tile`` itself, and only if
*Sacele-CSI ports and registers* stated that ``mem_raddr`` holds between
reads.
