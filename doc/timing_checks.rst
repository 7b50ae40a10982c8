================================
Timing across the hierarchy
================================

``csi_top`` holds eight copies of the hardened tile, ``u_tile_0`` to
``u_tile_7``. Sign-off times each level on its own: the tile with its own
constraints, and the top with the tile as its Liberty view. Three project
scripts close the gap between the two. They time the top and all eight tiles
flat, compare the top's timing on the tile views with that flat timing, and
measure the clock trees across the hierarchy. They live in ``scripts/timing``
and run in OpenSTA (``sta``), one corner and one mode to a session, as sign-off
does.


Running the checks
==================

``make signoff`` runs all three through ``make project-checks-timing``, after
both levels are built. You can run each one alone:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Target
     - What it runs
   * - ``make flat-timing``
     - four flat sessions (SS and FF, ``func`` and ``shift``), then the verdict
   * - ``make model-to-flat``
     - six flat sessions (SS, TT and FF, ``func`` and ``shift``) and six
       sessions of the top on the tile views, then the verdict
   * - ``make clock-check``
     - four sessions of the tile alone and the four flat sessions at SS and FF
   * - ``make clock-check-tile``
     - the tile alone only, for a tile that has a clock tree but no routing yet
   * - ``make project-checks-timing``
     - all sixteen sessions once, then all three verdicts, each judged even
       when another fails

The flat sessions at TT serve as the reference for the tile's typical view
only. The flat timing and clock verdicts judge SS and FF.

Every session prints its progress and writes its results and log under
``build/timing``, and every verdict ends with a ``PASS`` or ``FAIL`` line and
exits nonzero on a miss. A flat session takes about 90 minutes and 5 GB at
about 345,000 cells on two threads (``TIMING_THREADS``, default 2), most of
it in the search of the worst path through each of the 3,584 tile pins;
before that search, a session took about 6 minutes. Each session stops
after 3 hours (``TIMING_TIMEOUT``).

By default the scripts read the final databases' products:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Variable
     - Default
   * - ``TIMING_TOP_NETLIST``
     - ``build/csi_top/final/csi_top.v``
   * - ``TIMING_TILE_NETLIST``
     - ``build/csi_tile/final/csi_tile.v``
   * - ``TIMING_TOP_SPEF_slow``, ``_typical``, ``_fast``
     - ``build/csi_top/final/csi_top_CORNER.spef``, or ``csi_top.spef`` for
       every corner
   * - ``TIMING_TILE_SPEF_slow``, ``_typical``, ``_fast``
     - ``build/csi_tile/final/csi_tile_CORNER.spef``, or ``csi_tile.spef`` for
       every corner
   * - ``TIMING_TILE_LIBRARY_slow``, ``_typical``, ``_fast``
     - ``build/csi_tile/views/csi_tile_CORNER.lib``
   * - ``TIMING_TILE_EARLY_LIBRARY_slow``, ``_typical``, ``_fast``
     - ``build/csi_tile/views/csi_tile_CORNER_early.lib`` where it exists,
       otherwise none
   * - ``TIMING_BUILD``
     - ``build/timing``

CORNER is ``slow``, ``typical`` or ``fast``. ASAP7 has one set of extraction
rules, so each level is extracted once. The top's final stage writes its
parasitics three times under the names ``csi_top_slow.spef``,
``csi_top_typical.spef`` and ``csi_top_fast.spef``. The tile's final stage
writes ``csi_tile.spef`` alone, which every corner reads. A TT session
therefore reads ``csi_top_typical.spef`` and ``csi_tile.spef``, the same
parasitics as at SS and FF. The model session at TT reads
``csi_tile_typical.lib`` and its early twin ``csi_tile_typical_early.lib``,
which the views stage writes as it does for the other corners.

Before extraction you can time any placed database with estimated wires.
``make timing-estimate ESTIMATE_DATABASE=X.odb ESTIMATE_OUT=build/timing/estimate/NAME``
writes ``NAME.v`` and ``NAME.spef`` from the placement, clock nets included,
and you then point the variables above at them and give another
``TIMING_BUILD``. ``TIMING_CONSTRAINTS`` names another folder of SDCs for a
trial, and every verdict notes a result that was timed with one.


Limits
======

The verdicts hold the specification's limits. ``TIMING_LIMITS`` can tighten
them (for example ``TIMING_LIMITS="--tile-skew 50"``) and ``verdict.py``
refuses a looser value.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Figure
     - Limit
     - Check
   * - Setup and hold slack, flat, SS and FF, both modes
     - 0 ps
     - ``flat-timing``
   * - Slack on the tile views against flat, at every tile pin, SS, TT and
       FF, both modes
     - 10 ps either way
     - ``model-to-flat``
   * - Tile insertion delay from its clock pin
     - 350 ps
     - ``clock-check``
   * - Tile skew
     - 80 ps
     - ``clock-check``
   * - Insertion delay from the top's clock port, every flip-flop
     - 595 ps
     - ``clock-check``
   * - Skew across the hierarchy, both clocks together
     - 100 ps
     - ``clock-check``
   * - Slew at every clock tree pin
     - the SDC's ``set_max_transition -clock_path``
     - ``clock-check``


How each session reads the design
=================================

A session reads the standard cells of one corner (SS for ``slow``, TT for
``typical``, FF for ``fast``, the three flavours) and the SRAMs' typical view,
which the SDCs derate by 10% at every corner, TT included. The flat session
reads the tile netlist, then the top netlist, and links ``csi_top``. It fails
unless the top holds exactly the copies ``u_tile_0`` to ``u_tile_7``. It reads
the top's SPEF first and then the tile's SPEF once for each copy with
``read_spef -path``. The order matters: a tile SPEF joins each boundary net to
the top's part of it, whereas the top's SPEF read last would replace the tile's
part. The session then fails on any net with a load that is not fully
annotated. A net whose driver has no load (an unused input port) is not
counted.

The constraints are the project's SDCs of the mode, read as sign-off reads
them: the clock tree is taken as built, clocks are propagated,
``SIGNOFF_MODE`` is set (so ``scan_en`` is held in ``func``), and a pattern
that matches nothing stops the session. Every clock must carry at least the
specification's 30 ps of setup and 8 ps of hold uncertainty, or the session
fails.

In scan shift the SDC holds ``scan_en`` at 1, and OpenSTA then passes no
rising edge through an ICG, so every flop behind a clock gate would go
untimed. The sessions therefore hold SE at 0 on the gates' own pins in
``shift``. The gates then have the clock arcs of the functional mode and pass
the clock, as they do in silicon with SE at 1.


Flat timing
===========

``scripts/timing/flat.tcl`` reports the setup and hold WNS, TNS and failing
endpoints of each corner and mode, and writes the ten worst paths of each side
to ``setup.rpt`` and ``hold.rpt``. ``check_setup`` must find no unclocked
register, unconstrained endpoint, loop or generated clock without a source.
The verdict fails on any negative slack, any ``check_setup`` finding, or a
missing corner, mode or figure.


Timing models against flat timing
=================================

For every connected pin of every tile copy except ``clk``, the flat session
searches the worst setup and the worst hold path through the pin and records
their slacks, so paths from pin to pin through the tile are included. The
model session (``scripts/timing/model.tcl``) times the top on the tile's
Liberty view with the same top SPEF and SDC and searches the same pins the
same way. Where the views stage writes an early twin of a view
(``csi_tile_CORNER_early.lib``), the model session reads it for the early
delays. An earlier form of the check read the slack property of the leaf
pins on each tile pin's net. That took in the loads of a second tile pin
which the top ties to the same net (``ld_data[30]`` and ``[31]``, 31 ps)
and merged the reconvergence credit of other launches (up to 60 ps at
``cmd_data`` hold), so 561 of the 6,942 checks at SS in ``func`` moved by
more than 10 ps when the search replaced it (commit b7ebfc9). The verdict
compares the two pin by pin at SS, TT and FF in both modes. It fails where
they differ by more than 10 ps, where a pin is timed in one run only, or where
the two runs list different pins. It also fails where the flat or model
results of any of the six corners and modes are missing or incomplete, hold
the results of another corner or mode, or lack a slack column. It prints the
worst difference and its pin for each corner and mode.


Clock trees
===========

The clock check reads the rising-edge arrival, late, at the clock pin of every
flip-flop. Clock gates and SRAMs are sinks of the tree but are not counted.
Alone (``scripts/timing/tile_clock.tcl``, the tile's own SDC), a tile flop's
insertion delay counts from the tile's ``clk`` port. Flat, it counts from the
driver of the copy's ``clk`` pin, so the top's short wire to the pin is charged
to the tile. Each copy must stay within 350 ps and 80 ps of skew. Every flop of
the top and of all eight copies must be within 595 ps of the top's clock port,
and their spread, over ``clk`` and ``axi_aclk`` together, within 100 ps.

The check also walks every clock tree from its source port through buffers,
inverters and gates to the sinks, and fails if the walk misses a flop. It
reads the slew at every pin of the tree. Where the SDC limits the clock-path
slew (``set_max_transition -clock_path``), the verdict fails on each pin
above the limit. Otherwise it prints the worst slew and says that the SDC sets
no limit.


Last results
============

These are the results of ``make project-checks-timing`` on the hand-off of
top_swap_2 (RTL 3b78b3f) and the tile of RTL 6a044c9, in build/timing
(``runs/layout_3b78b3f.rst``). The sessions ran five and six at a time on
two threads each. A flat session took 65 to 68 minutes, a model session 4 to
6 minutes.

.. list-table:: Flat timing across the hierarchy (ps)
   :header-rows: 1
   :widths: 20 20 30 30

   * - Corner
     - Mode
     - Setup WNS
     - Hold WNS
   * - SS
     - ``func``
     - +4.6
     - +7.3
   * - SS
     - ``shift``
     - +6,904.6
     - +7.3
   * - FF
     - ``func``
     - +176.5
     - +7.5
   * - FF
     - ``shift``
     - +7,104.2
     - +7.5

Every session reports no failing endpoint and no ``check_setup`` warning,
so the flat verdict passes.

.. list-table:: Clock trees (ps)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Level
     - SS latency
     - SS skew
     - FF latency
     - FF skew
   * - Tile alone
     - 281.4
     - 41.5
     - 168.0
     - 31.1
   * - Every flop across the hierarchy (38,577)
     - 548.9
     - 94.9
     - 347.2
     - 62.9

The clock verdict passes. No clock-tree pin is over a clock-path slew limit.

The model verdict fails. The views differ from flat timing by up to the
figures below, and 94 of the 41,652 compared slacks differ by more than 10 ps.

.. list-table:: Tile views against flat timing
   :header-rows: 1
   :widths: 12 30 18 40

   * - Corner
     - Worst difference (model - flat)
     - Over 10 ps
     - Pins over 10 ps
   * - SS
     - +20.5 ps, hold at ``u_tile_7/scan_out[1]``
     - 43 a mode
     - scan pins of ``u_tile_0`` and ``u_tile_7``, chain valid pins between
       the tiles, chain data outputs of ``u_tile_4``
   * - TT
     - -12.3 ps, setup at ``u_tile_7/scan_out[1]``
     - 2 a mode
     - ``u_tile_7/scan_out``
   * - FF
     - +13.0 ps, hold at ``u_tile_7/scan_out[1]``
     - 2 a mode
     - ``u_tile_7/scan_out``

clk's port budgets count from 465.1 ps flat and 465.7 ps on the views at SS,
354.9 and 352.2 ps at TT, and 293.1 and 288.6 ps at FF. At SS the views give
more hold at the tiles' outputs and less at their inputs than flat timing,
by about 11 ps, as if they clocked the tiles' flops later. Which table of
the views gives that has not been found.


Seen to fail
============

Each check was run once on a bad input and failed as shown.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Bad input
     - Result
   * - Tile SPEF with its last 50 nets cut
     - ``flat.tcl``: ``400 loaded drivers without full parasitics``, after 48 s
   * - Top's finished clock-tree database as built, with 18 nets named like
       their drivers
     - ``model.tcl``: ``18 loaded drivers without full parasitics, first:
       clk_tiles_01/Y, ...``
   * - Top netlist with ``u_tile_7`` renamed ``u_tile_x``
     - ``flat.tcl``: ``tile copies in the top are {u_tile_0 ... u_tile_6 u_tile_x}``
   * - ``sta`` not on the path
     - ``timeout: failed to run command 'sta'``, and the verdict then reports
       ``no results`` for every session
   * - Estimated wires of ``run_estimate``
     - ``flat timing: FAIL slow func: setup WNS -234.2 ps, 358 failing
       endpoints`` and a ``check_setup`` failure in every corner and mode
   * - Results of FF ``shift`` removed
     - ``flat timing: FAIL no results in .../flat/fast_shift``
   * - ``hold_wns`` removed from one summary
     - ``flat timing: FAIL flat fast func summary lacks hold_wns``
   * - Tile view with ``sts_ld_hold``'s clock-to-output arcs 20 ps later,
       against the unedited view's own results
     - ``model to flat: FAIL``, -21.0 ps of setup and +19.0 ps of hold at
       ``sts_ld_hold`` of every copy, and 0.0 ps elsewhere. The unedited view
       against itself passes.
   * - Tile views of ``run_estimate``
     - ``model to flat: FAIL``, worst +218.7 ps (see above)
   * - Hand-made results of all six corners and modes within 4 ps, with the
       TT ``func`` model results removed
     - ``model to flat: FAIL no results in .../model/typical_func``. The same
       results in full pass.
   * - Hand-made results of SS and FF only
     - ``model to flat: FAIL no results in .../flat/typical_func`` and
       ``typical_shift``
   * - Hand-made results with one TT ``shift`` hold slack 12.5 ps above flat
     - ``model to flat: FAIL typical shift: hold slack at
       u_tile_3/sts_slot_free is 22.4 ps on the model and 9.9 ps flat
       (+12.5 ps)``
   * - Hand-made results with SS ``func`` model results in the TT folder
     - ``model to flat: FAIL .../model/typical_func holds results of slow func``
   * - Hand-made TT ``pins.tsv`` without its ``hold`` column
     - ``model to flat: FAIL .../model/typical_func/pins.tsv lacks the column
       hold``
   * - Model session at TT with its tile view missing
     - the TT libraries are read, then ``Error: model.tcl, 13 missing input
       .../csi_tile_typical.lib``
   * - Tile alone, first clock-tree database
     - ``clock: FAIL slow func: tile alone insertion delay 393.3 ps, limit 350 ps``
   * - Tile skew limit tightened to 50 ps (``--tile-skew 50``), rebuilt database
     - ``clock: FAIL slow func: tile alone skew 52.4 ps, limit 50 ps``
   * - Tile SDCs with ``set_max_transition -clock_path 40 [all_clocks]`` added
     - ``clock: FAIL slow func: clock slew 55.52 ps at clkbuf_0_clk/A, limit
       40 ps`` and 81 more pins at SS, none at FF
   * - ``--tile-skew 90``
     - ``verdict.py: error: --tile-skew 90.0 is above the specification's 80.0``

No model-to-flat run has passed yet, and none has compared the views with
flat timing at TT.
