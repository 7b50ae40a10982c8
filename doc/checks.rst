==========================
Sacele-CSI project checks
==========================

Sign-off (``signoff run``) judges function, timing, layout and the decks of
each level, but it traces no scan chain, runs no four-state simulation and does
not measure several of the specification's physical targets. The project's own
checks cover those, on the same netlists and databases that sign-off reads.
``make signoff`` runs them through ``make project-checks-physical``, and you can
run each one alone.

.. list-table::
   :header-rows: 1
   :widths: 18 27 55

   * - Target
     - Script
     - What it checks
   * - ``scan-tile``
     - ``tests/scan/scan_shift.py``
     - the tile's four chains shift, on ``build/csi_tile/final/csi_tile.v``
   * - ``scan-top``
     - ``tests/scan/scan_shift.py``
     - the top's six chains shift, on ``build/csi_top/final/csi_top.v`` with
       the tile netlist in all eight tiles
   * - ``four-state``
     - ``tests/four_state/run.sh``
     - no control output of ``csi_top`` is unknown after the minimum reset
   * - ``targets-check``
     - ``scripts/check_targets.tcl``, ``scripts/check_ir_split.py``
     - tile utilization, channels between tiles, SLVT share of each level, and
       the IR-drop split between the levels
   * - ``rtl-ctrl-proof``
     - ``tests/equiv/ctrl_proof.py``
     - the synthesized tile's control block equals ``csi_tile_ctrl`` by
       induction, in place of sign-off's RTL comparison for that block

Every target prints its progress and ends with a ``PASS`` or ``FAIL`` line,
and it exits nonzero on a miss. A missing tool, netlist, database, report or
report figure, a crash or a time-out is a ``FAIL``, never a pass or a skip.
The scan simulations use at most two threads.

``make signoff`` also runs ``make project-checks-timing``, which times the top
and its eight tiles flat, compares the top's timing on the tile's Liberty views
with that flat timing at every tile pin, and measures the clock trees across
the hierarchy. Flat timing and the clock trees are judged at SS and FF, and the
views are compared with flat timing at SS, TT and FF. These checks are
described in Timing across the hierarchy.


Scan shift
==========

The flow swaps every flip-flop for an ``SDFH`` scan flop and stitches the
chains after global placement. ``SDFH`` has only a ``QN`` output, so every flop
inverts the shifted bit, and buffers and inverters that repair adds on a chain
can change the polarity again. The check therefore predicts each chain from
the netlist before it simulates anything:

1. The gate netlist is read, and each chain is walked from ``scan_in[c]``
   through buffers, inverters, ``SI`` pins and, at the top, through the
   ``scan_in`` and ``scan_out`` pins of every tile, to ``scan_out[c]``. A
   cell's role and its polarity from ``SI`` to its output are taken from the
   functions in the kit's Liberty files, not from its name. The walk gives the
   chain's length and whether its output is inverted. A chain that forks, ends
   on a net that reaches no scan input or output, or ends at another chain's
   output fails here, and so does a scan flop that lies on no chain.
2. Yosys writes Verilog models of every cell from the kit's typical Liberty
   files (R, L and SL). The clock gate comes from
   ``tests/models/ICGx1_ASAP7_75t_R.sv`` because Liberty gives it no function,
   and the three SRAMs from their models in ``rtl/``. Cells without pins, such
   as taps, get empty modules. Any other cell without a model stops the check.
3. Verilator builds the netlist with ``tests/scan/scan_tb.sv``. Every flop
   starts from a random value, ``scan_en`` is high, the functional inputs are
   low, and ``clk`` and ``axi_aclk`` both run the 10 ns shift clock, as in the
   shift mode. A pseudo-random pattern is shifted into every chain for twice
   the longest chain plus 272 cycles.
4. A chain passes when the first 256 bits of its pattern come out after
   exactly the predicted number of cycles, with the predicted polarity. The
   testbench also reports where a pattern came out when it differs from the
   prediction.

Run the checks on the final netlists with::

    make scan-tile
    make scan-top

Before the final netlists exist, you can point them at any database, from
which the check writes the netlist with OpenROAD, or at any netlist::

    make scan-tile SCAN_TILE_DATABASE=build/csi_tile/cts/csi_tile.odb
    make scan-top SCAN_TOP_DATABASE=build/csi_top/5_place.odb \
        SCAN_TILE_NETLIST=build/scan/tile/csi_tile.v

The tile takes about 1.5 minutes and the top about 4, nearly all of it in
Verilator's build. Results and logs go to ``build/scan/tile`` and
``build/scan/top``.

.. list-table:: Results on the databases that exist so far
   :header-rows: 1
   :widths: 40 30 30

   * - Netlist
     - Chains
     - Result
   * - Tile, written from ``build/csi_tile/place/csi_tile.odb``
     - 0 to 3: 1,064 flops each, not inverted; 4,256 flops on chains
     - PASS
   * - Tile, written from ``build/csi_tile/cts/csi_tile.odb``, with its clock
       tree
     - 0 to 3: 1,064 flops each, not inverted; 4,256 flops on chains
     - PASS
   * - Tile, ``build/csi_tile/final/csi_tile.v``
     - 0 to 3: 1,064 flops each, not inverted; 4,256 flops on chains
     - PASS
   * - Top, written from ``build/csi_top/5_place.odb``, with the tile netlist
       of the clock-tree database in every tile (the placed tile netlist gave
       the same)
     - 0 to 3: 8,512 flops each (eight tiles of 1,064); 4 and 5: 2,264 flops
       each; none inverted; 38,576 flops on chains
     - PASS
   * - Top, written from ``build/csi_top/6_cts.odb``, with the tile's final
       netlist in every tile
     - Verilator rejects the netlist: 18 clock buffers of the top
       (``clk_tiles_*``, ``core_delay_*``, ``u_mem_port_*_u_sram_u_macro_clock``)
       have the names of their own output nets, so a wire and an instance share
       a name
     - FAIL
   * - The same netlist, with those 18 instances renamed in a copy
     - as on the placed top
     - PASS
   * - Top, ``build/csi_top/final/csi_top.v`` of top_route_9, with the
       tile's final netlist in every tile
     - 0 to 3: 8,512 flops each; 4 and 5: 2,264 flops each; none inverted;
       38,576 flops on chains
     - PASS

Note that chains 4 and 5 of the top are stitched by location only, so they
pass between the ``axi_aclk`` and ``clk`` flip-flops of the top without a
lockup latch: chain 4 holds 18 ``axi_aclk`` flops and changes clock once,
chain 5 holds 84 and changes clock seven times. In the shift mode both clocks
run the same 10 ns clock, so this works as long as the two trees are balanced
and the shift mode meets hold across them, which sign-off judges. The zero-delay
simulation cannot show such a hold problem.


Four-state reset
================

``tests/four_state/run.sh`` simulates ``csi_top`` in Icarus Verilog from an
all-X start. ``rst_n`` is held low for 16 ``clk`` cycles and ``axi_aresetn``
for 8 ``axi_aclk`` cycles, the specification's minimum lengths, and then a
channel report and an AXI write and read are started. For 400 cycles after the
resets end, every control output (``ch_ready``, ``s_axi_awready``,
``s_axi_wready``, ``s_axi_arready``, ``s_axi_bvalid``, ``s_axi_rvalid``,
``rpt_valid``, ``rpt_last``) must be 0 or 1 at every ``clk`` edge, and at least
one channel beat must be taken. Run it with::

    make four-state

It takes a few seconds. To try a changed copy of the RTL, set ``SOURCE_ROOT``
to the folder that holds its ``rtl/``.


Physical targets
================

``scripts/check_targets.tcl`` reads the tile's and the top's final databases
(``build/csi_tile/final/csi_tile.odb`` and ``build/csi_top/final/csi_top.odb``)
in two OpenROAD sessions. It also reads a DEF, with the kit's LEFs and the tile
abstract named by ``TARGETS_TILE_LEF``.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Item
     - Rule
   * - ``tile_utilization``
     - Cells, taps and macros over the core area, without fill and decap
       (LEF class ``CORE SPACER``), must lie within one point of 58%.
   * - ``tile_slvt``, ``top_slvt``
     - SLVT cells (``_SL`` masters) are at most 32% of the placed cells of
       each level. Taps, fill, decap, macros and the tiles are not counted.
   * - ``tile_row``
     - The eight tiles sit in one row.
   * - ``top_channels``
     - Every channel between neighbouring tiles is at most 10 um and not
       negative. Where the keep-out (a hard placement blockage) stands between
       two tiles, the channels on both of its sides are measured.
   * - ``ir_csi_tile``, ``ir_csi_top``, ``ir_sum``
     - Each level's static drop is the figure ``ir_drop_pct`` of its sign-off
       report (``build/signoff/csi_tile/report.json`` and
       ``build/signoff/csi_top/report.json``). The tile's must be within its
       share of 0.5% and the top's within 1.5%, and their sum within the 2%
       per rail, because the drops of the two levels add.

The core is sized for 58% from the synthesized cells with their scan flops,
and rounding it to whole sites and rows moves the figure by under 0.3 points.
The one-point window covers that rounding and leaves the clock tree and the
repairs only the rest of the point, so a tile that grows in layout beyond its
plan is caught rather than accepted.

Run the check with::

    make targets-check

The databases and reports can be changed with ``TARGETS_TILE_DATABASE``,
``TARGETS_TOP_DATABASE``, ``TARGETS_TILE_REPORT`` and ``TARGETS_TOP_REPORT``.

.. list-table:: Results on the databases that exist so far
   :header-rows: 1
   :widths: 40 60

   * - Database
     - Result
   * - Tile, ``build/csi_tile/place/csi_tile.odb``
     - utilization 58.3% of the 78.354 x 117.450 um core (PASS); SLVT 8,190 of
       40,120 cells, 20.4% (PASS)
   * - Tile, ``build/csi_tile/cts/csi_tile.odb``
     - utilization 61.8% (FAIL, the clock tree and its repair added 2,911
       cells); SLVT 8,640 of 43,031 cells, 20.1% (PASS)
   * - Tile, ``build/csi_tile/final/csi_tile.odb``
     - utilization 61.7% (FAIL); SLVT 8,748 of 42,946 cells, 20.4% (PASS)
   * - Top, ``build/csi_top/5_place.odb``
     - channels 5.982, 5.982, 6.030, 5.982, 6.024, 5.994, 5.982 and 5.982 um,
       the fifth and sixth beside the keep-out (PASS); SLVT 4,261 of 23,448
       cells, 18.2% (PASS)
   * - Top, ``build/csi_top/6_cts.odb``
     - the same channels (PASS); SLVT 4,482 of 26,836 cells, 16.7% (PASS)
   * - Sign-off reports
     - none with ``ir_drop_pct`` yet, so the IR-drop split fails


Control block against the RTL
=============================

Synthesis recodes the step register of ``csi_tile_ctrl`` from four binary bits
into thirteen one-hot flops (Yosys ``fsm_recode``). Sign-off's ``rtl`` check
pairs registers by name, so it pairs ``u_ctrl.step[0]`` to ``step[3]`` of the
netlist with the binary bits of the RTL, which mean something else, and finds no
partner for ``step[4]`` to ``step[12]``. Every ``u_ctrl`` register whose next
state depends on the step then fails to be proved. Together with a few registers
that synthesis merged in other modules, this gives the 278 of 4,244 registers
and the output ``mem_ren`` that the check reports on the routed tile (run
``tile_signoff_dff168a``). ``make rtl-ctrl-proof`` proves the control block
with the step paired through its state codes, and it stands in for the ``rtl``
check where that check's pairing fails on the recoded step. It covers ``u_ctrl``
only.

The proof runs in four steps:

1. ``tests/equiv/ctrl_proof.py`` cuts the ``csi_tile_ctrl`` module out of the
   tile's synthesized netlist, the file that ``files.synth`` of
   ``signoff/csi_tile.toml`` names, and adds a port that carries the state of
   every flop (its ``QN`` inverted).
2. Yosys reads ``rtl/csi_tile_pkg.sv`` and ``rtl/csi_tile_ctrl.sv`` with
   ``CMUL_COUNT`` 1, the tile's value, and exposes every register as a port
   (``tests/equiv/rtl_probe.tcl``). It then repeats the coarse steps of
   synthesis up to ``fsm`` on the same RTL and writes the state codes that
   ``fsm_recode`` chose. The table below is that output. If the tile's
   synthesis chose other codes, the proof fails.
3. The script writes a miter of both blocks on shared inputs. Reset is held low
   in the first cycle, and from the second on each of the 170 netlist flops
   must equal the RTL register bit of the same name, each step flop must equal
   ``step == code``, the step must hold one of its 13 codes, and all 17 outputs
   must agree. A step that synthesis left binary is paired by name. A netlist
   flop without an RTL register of its name stops the check.
   ``tests/equiv/miter.tcl`` builds the miter on the cell functions of
   the kit's SS Liberty files (R, L and SL) and stops on any cell left without
   a function.
4. SymbiYosys proves the miter by k-induction of depth 2 with Yices
   (``tests/equiv/ctrl.sby``, task ``prove``). Only a completed proof passes.
   If the base case holds and the induction step fails, the result is
   undecided and the check fails. It then runs the ``bmc`` task for 20 cycles
   from reset, so that you can tell a real difference from an induction that
   is too weak.

.. list-table:: Step codes of the current netlist
   :header-rows: 1
   :widths: 30 35 35

   * - Netlist flop
     - RTL step
     - State
   * - ``step[0]``
     - 0
     - ``T_IDLE``
   * - ``step[1]``
     - 8
     - ``T_SCALE_1``
   * - ``step[2]``
     - 4
     - ``T_WAIT_Q``
   * - ``step[3]``
     - 12
     - ``T_COEF_END``
   * - ``step[4]``
     - 2
     - ``T_CORR_Q``
   * - ``step[5]``
     - 10
     - ``T_PROJ_END``
   * - ``step[6]``
     - 6
     - ``T_NORM_B``
   * - ``step[7]``
     - 1
     - ``T_CORR_P``
   * - ``step[8]``
     - 9
     - ``T_PROJ``
   * - ``step[9]``
     - 5
     - ``T_NORM_A``
   * - ``step[10]``
     - 3
     - ``T_WAIT_P``
   * - ``step[11]``
     - 11
     - ``T_COEF``
   * - ``step[12]``
     - 7
     - ``T_SCALE_0``

Run the proof with::

    make rtl-ctrl-proof

It takes about 10 seconds and two processes. Results and logs go to
``build/equiv``. ``EQUIV_NETLIST`` names another netlist, ``EQUIV_TIMEOUT``
limits each tool run (600 s), and ``EQUIV_OPTIONS`` passes ``--rtl`` for a
copy of the RTL or ``--step-by-name`` for the pairing that sign-off uses.

The proof leaves these to the ``rtl`` check and to other checks:

* every register outside ``u_ctrl``, among them the merged ones (``mem_ren``
  into ``u_mem.tag_valid_1``, the sign copies of ``u_beam.rounded``, the
  operation tags of ``u_pass`` into ``issue_tag``, ``u_corr.mul_a[18]`` and
  ``u_cordic.mul_b[17]``) and the registers that they feed. None of them is
  proved here.
* the final netlist. The proof reads the synthesized netlist, and sign-off's
  ``equiv`` check proves the final netlist equal to it (5 of 5 items in run
  ``tile_signoff_dff168a``).
* how ``u_ctrl`` is connected in the tile, the scan path added after
  synthesis, and any start without reset.

The inputs of the block are free in the proof, so it holds for every input
sequence, not only for those that the tile produces.

.. list-table:: Runs of ``make rtl-ctrl-proof`` (control block RTL of 9b597c1)
   :header-rows: 1
   :widths: 40 60

   * - Input
     - Result
   * - ``build/csi_tile/synth/csi_tile.v``
     - 170 of 170 flops paired, base case and induction pass, successful
       proof by k-induction in 4 s (10 s in all), PASS
   * - The same, with ``EQUIV_OPTIONS=--step-by-name``
     - 161 flops paired, ``step[4]`` to ``step[12]`` free. The base case
       fails at cycle 1 on ``step[0]``, and the induction on 23 assertions
       (``coef_group[1]``, ``coef_layer``, ``coef_pol``, ``pass_coef[0]`` to
       ``[15]``, ``slot``, ``step[0]``, ``step[3]`` and the output
       ``pass_coef``), FAIL
   * - A copy of the netlist with NAND2 ``_1717_`` of ``u_ctrl`` changed to
       AND2
     - base case passes, induction fails on ``slot_first[0]`` (undecided),
       ``bmc`` fails on it at cycle 2, FAIL
   * - A copy of the netlist with the names of ``step[1]`` and ``step[2]``
       swapped
     - induction fails on ``step[1]`` and ``step[2]``, ``bmc`` fails on both
       at cycle 8, FAIL
   * - A copy of the RTL that resets ``credits`` to 3 instead of 4
     - base case fails at cycle 1 on ``credits[0]`` to ``[2]``, FAIL
   * - No netlist
     - ``netlist ... is missing``, FAIL
   * - ``sby`` not on the path
     - ``missing tools: sby``, FAIL
   * - ``EQUIV_TIMEOUT=3``
     - ``yosys timed out after 3 s`` while building the miter, FAIL


Seen to fail
============

Each check was run once on a bad input and failed as shown.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Check
     - Bad input
     - Result
   * - ``scan-tile``
     - placed tile netlist with the ``SI`` of ``u_corr/c_re[30]`` moved to a
       floating net
     - chain 2 fails in the netlist (ends at ``u_corr/_00118_``), 3,192 of
       4,256 flops on a chain, and its pattern never comes out; chains 0, 1
       and 3 pass
   * - ``scan-tile``
     - clock-tree tile netlist with ``scan_out_buffer_0`` changed from
       ``BUFx2`` to ``INVx2``
     - chain 0 is predicted inverted and passes inverted, so the polarity is
       read from the netlist (a deliberate pass)
   * - ``scan-top``
     - top netlist with bit 2 of ``u_tile_4``'s ``scan_in`` on a floating net
     - chain 2 fails in the netlist (ends at ``tile_scan[18]``) and in the
       simulation
   * - ``scan-tile``, ``scan-top``
     - no final netlist
     - ``netlist build/csi_tile/final/csi_tile.v is missing``, FAIL
   * - ``four-state``
     - RTL copy in which ``csi_report`` holds ``rpt_valid`` during reset
       instead of clearing it
     - ``rpt_valid`` unknown at cycles 16 and 17, FAIL
   * - ``targets-check``
     - placed top DEF with ``u_tile_3`` moved 5 um east
     - channel of 11.030 um east of ``u_tile_2``, FAIL; the same tile moved
       2 um gives 8.030 um and passes
   * - ``targets-check``
     - placed tile DEF with every ``SDFHx1`` changed to ``SDFHx4``
     - utilization 62.2%, FAIL
   * - ``targets-check``
     - placed tile DEF with the L cells and the R logic cells changed to SL
     - SLVT 66.3%, FAIL
   * - ``targets-check``
     - a top report without ``ir_drop_pct``; a tile drop of 0.62%; a tile
       drop of 0.5% with a top drop of 1.52%
     - no drop for ``csi_top``, FAIL; tile share exceeded, FAIL; top share
       and the 2% sum exceeded, FAIL
   * - ``targets-check``
     - no final database
     - ``database build/csi_tile/final/csi_tile.odb is missing``, FAIL
   * - the top flow's open-net guard (``flow/top/netcheck.tcl``, which
       stops the ECO stage on a net without guides and the fix stage on a
       net without wires)
     - top_eco_7's ``9_fix.odb``, whose three skew-buffer nets lvs found
       open
     - ``u_loader/u_payload_gate/net9091``, ``net9092`` and ``net9095``
       listed both as nets without guides and as nets without wires, and
       no other net


Last results
============

On the hand-off of top_swap_2 (RTL 3b78b3f, ``runs/layout_3b78b3f.rst``)
and the tile of RTL 6a044c9:

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - Check
     - Result
     - Figures
   * - ``scan-tile``
     - PASS
     - four chains of 1,064 flops, all 4,256 scan flops on a chain
   * - ``scan-top``
     - PASS
     - four chains of 8,512 flops through the tiles and two of 2,264 and
       2,265 in the top, all 38,577 scan flops on a chain
   * - ``four-state``
     - PASS
     - RTL, 400 cycles after the resets with no unknown control output
   * - ``rtl-ctrl-proof``
     - PASS
     - 170 of 170 flops of ``u_ctrl`` paired, proved by induction
   * - ``targets-check``
     - FAIL
     - the tile's utilization, 61.3% against 58%; top SLVT 18.6%, tile
       20.8%, channels 5.98 to 6.03 um, drop 1.320% top and 0.250% tile
       (1.570% together)
   * - ``flat-timing``
     - PASS
     - see *Timing across the hierarchy*, section Last results
   * - ``clock-check``
     - PASS
     - skew across the hierarchy 94.9 ps at SS and 62.9 ps at FF
   * - ``model-to-flat``
     - FAIL
     - up to +20.5 ps at SS, -12.3 ps at TT and +13.0 ps at FF

``scan-tile``, ``four-state`` and ``rtl-ctrl-proof`` ran on the tile and the
RTL, which the top's hand-off does not change.

