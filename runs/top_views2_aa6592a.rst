=====================================================================
Tile line-up by pin-buffer drive, fix-stage repairs, skew stage (aa6592a)
=====================================================================

The hand-off is top_views_2: the tile and its views of commit 9b31127,
top_views_1's placement (top_place_13), and from there the clock stage of
commit 6a64ad8, the route, repair and detailed route stages as before, the
ECO stage of commit 4de0f3d with one variable renamed, the fix stage of
commit d6e155e and the new skew stage of commit aa6592a (runs top_cts_8,
top_route_20, top_repair_6, top_route_21, top_eco_12, top_fix_8 and
top_skew_1). Commits d547b73, d6e155e and aa6592a put these stages on
main, so that ``make`` builds this hand-off. The former hand-off,
top_fix_6, is described in ``runs/top_fix_1448ea8.rst``.

Changes
=======

- Clock stage (``flow/top/cts.tcl``, as in commit 6a64ad8): each tile is
  lined up by the drive of its pin buffer and of the buffers ahead of it,
  in three rounds (``runs/top_fix_1448ea8.rst``, section top_views_2).
- ECO stage (``flow/top/eco.tcl``, as in commit 4de0f3d): each tile is
  lined up again on the extracted wires, with the top registers' mean at
  SS as its aim. The tile step had stored a tile's mean in the variable
  ``before``, which holds every cell's master and place from the start of
  the stage; from there top_eco_11 counted all 40,920 cells as changed,
  held none in legalisation, and stopped on GRT-0232. The step now uses
  ``tile_before``.
- Fix stage, trunk spacing (``flow/top/fix.tcl``): the clock trunk's
  non-default rule (``cts.tcl``) sets twice the spacing on M6 and M7,
  64 nm. The technology LEF's spacing table asks 72 nm beside a wire wider
  than 33 nm, and the trunk's wires are 96 nm wide. The router keeps other
  nets at the rule's spacing from a wire with that rule, so on top_fix_6 it
  routed net5242 again 64 nm beside the trunk net ``u_report/net6781`` on
  M6 (the wires in sign-off's ``routing/nets.def``: the trunk at
  y = 41.872 um, 96 nm wide, and net5242 at y = 42.000 um, 32 nm wide, over
  1.48 um), which is sign-off's one routing marker there. The fix stage now
  raises the rule's spacing on M6 and M7 to 72 nm before it routes; the
  trunk's own wires stay as they are. The clock stage still creates the
  rule at 64 nm, so the ECO and detailed route stages can route a net at
  that spacing too.
- Fix stage, clock gates in the SLVT swap (``flow/top/vtswap.tcl``): a
  clock gate whose enable ends a path under the margin may take its SLVT
  twin. Its output is a clock net, so the swap is kept only while the
  design's worst hold stays at or above the stage's floor of 15 ps, or does
  not get worse.
- Skew stage (``flow/top/skew.tcl``, new, with ``flow/top/clockpins.tcl``;
  commit aa6592a): it reads the fix stage's database and extraction, takes
  each useful-skew buffer (``bus_*skew_*``) whose registers lie more than
  45 ps after clk's mean at SS or FF (each register at the midpoint of its
  early and late arrival, as the port-skew bound takes it), and swaps it to
  its SLVT twin, which has the same footprint and moves no wire. A swap
  that takes the worst setup or hold below zero, and lower than it was, is
  taken back. It writes ``9_skew.odb`` without extracting, and the
  hand-off stage now starts from it.

Runs
====

====================  ===============================  ==========  ==========  ========================
Run                   Stage                            Setup (ps)  Hold (ps)   Notes
====================  ===============================  ==========  ==========  ========================
top_eco_12            ECO (top_views_2, rerun from     -45.9       -1.6        405 cells new, resized
                      top_route_21)                                            or moved, every signal
                                                                               net routed again,
                                                                               0 violations
top_fix_7             fix stage of commit d6e155e      -23.2 ->    +2.3        1 driver sized (AND3x1
                      without the clock-gate swap      -13.7                   to AND3x2), 26 cells
                                                                               moved, 52 nets routed
                                                                               again, 0 violations,
                                                                               243 cells to SLVT
top_fix_8             fix stage of commit d6e155e      -23.2 ->    +2.3        as top_fix_7, and 352
                                                       +2.7                    cells to SLVT, two of
                                                                               them clock gates
top_skew_1            skew stage of commit aa6592a     +0.4        +2.3        bus_eco_skew_0 to SLVT:
                                                                               its 9 registers from
                                                                               +51.5 to +46.1 ps after
                                                                               the mean at SS
====================  ===============================  ==========  ==========  ========================

The ECO row is on the extracted wires before its repair; the fix rows are
on the extracted wires of the fix stage's route, with both corners and the
early twins loaded, before and after the swap; the skew row is the
stage's own reading on the fix stage's extraction. top_fix_7's hand-off stage
read -13.7 ps at SS on one path, from ``rpt_ready`` into the enable of the
report's data gate ``u_report/u_data_gate/u_icg``. Every data cell on it was
SLVT already, and the gate, RVT, took 74.3 ps of setup at its enable. Its
clock pin came 23 ps earlier than on top_fix_6 (336.8 against 359.9 ps at
SS), where the same path had +22.8 ps. A probe on top_fix_7's final views
that swapped the gate alone to its SLVT twin read +21.0 ps on that path,
and the design's worst setup (+6.9 ps) and hold (+2.2 ps) did not move.

ECO tile line-up
================

The ECO stage's tile step on top_eco_12 (registers of each tile at SS on
the extracted wires, against the top registers' mean):

====  ======================  ======================
Tile  Before the step         After the second round
====  ======================  ======================
0     477.6 ps (+16.2)        467.9 ps (+5.4)
1     472.6 ps (+11.2)        463.0 ps (+0.5)
2     467.9 ps (+6.5)         461.2 ps (-1.3)
3     467.8 ps (+6.4)         463.3 ps (+0.8)
4     473.1 ps (+11.7)        462.7 ps (+0.2)
5     473.7 ps (+12.3)        462.8 ps (+0.3)
6     474.2 ps (+12.8)        462.0 ps (-0.5)
7     470.2 ps (+8.8)         461.8 ps (-0.7)
====  ======================  ======================

The first column counts from the first round's mean of 461.4 ps, the
second from the second round's 462.5 ps. The step swapped pin-buffer
drives and added no buffer.

Results
=======

The whole sign-off run on top_fix_8's hand-off (signoff 1.6d, -j 7,
--record) was stopped after 50 minutes, in its drc check, once its clocks
check had failed on port skew: clk's port registers at SS reached 51.5 ps
after the mean (``u_loader/cfg_skip_fraction[9]``, 512.7 ps against
461.2 ps), nine of 143 over 50 ps, all behind the ECO stage's skew buffer
``bus_eco_skew_0``. The ECO stage had bounded them at 42 ps on its own
wires, before its tile line-up and route. In that run routing passed, and
sign-off said that nothing failed under the pending row csi_top:routing
any more, so the row is removed. The skew stage read the same 51.5 ps on
the fix stage's extraction and took it to 46.1 ps.

The whole sign-off run on the hand-off of top_skew_1 (``signoff run
signoff/csi_top.toml -j 7 --record``, signoff 1.6d, build/signoff/csi_top;
top_fix_6's run moved to build/signoff/csi_top_fix6) ends OPEN with 28
checks passed, and levels, which waits on the tile's own OPEN run, the one
open check. The project's timing checks ran with ``make -j4
project-checks-timing TIMING_BUILD=build/timing_v2s`` (96 minutes) on the
same hand-off::

    PASS  clocks       16 of 16 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF OPEN csi_top (not signed off): 28 passed; open: levels
    flat timing: slow   func       11.4        0.0     0      2.3        0.0     0      0
    flat timing: PASS
    model to flat: slow   func    3584      6942     +21.3 hold at u_tile_7/scan_out[1]
    clock: hierarchy     slow   func    38576      542.4       87.9
    clock: PASS

=====================================  ===================  ===================
Figure                                 top_fix_6            top_skew_1
=====================================  ===================  ===================
Sign-off verdict                       FAIL (routing),      OPEN, 28 passed,
                                       27 passed            levels open
Sign-off setup at SS, TT, FF           +5.9, +130.9,        +1.3, +127.6,
                                       +190.2 ps            +176.3 ps
Sign-off hold at SS, TT, FF            +4.2, +11.2, +0.6    +2.3, +10.2, +5.8
                                       ps                   ps
Sign-off routing                       1 M6 spacing marker  pass
Sign-off electrical, worst slew at SS  285.5 ps             282.7 ps
clk's mean at SS, AXI registers' mean  464.0, 468.9 ps      461.2, 469.1 ps
Clock skew, port skew of clk at SS     75.1, 31.3 ps        84.0, 46.1 ps
Clock-pin slew at TT                   44.6 ps              40.4 ps
IR drop, VDD and VSS                   1.31%, 1.47%         1.37%, 1.46%
Cells, cell area, used share           27,116, 4,047.8      27,133, 4,042.7
                                       um2, 65.8%           um2, 65.8%
Wire length                            375,952 um           374,080 um
Flat setup at SS, hold at SS and FF    +6.1, -4.3, +0.6 ps  +11.4, +2.3, +5.8 ps
Skew across the hierarchy, SS and FF   110.8, 61.0 ps       87.9, 49.2 ps
Latency across the hierarchy at SS     539.0 ps             542.4 ps
Model to flat, worst                   +11.9 ps             +21.3 ps (SS),
                                                            -11.4 ps (FF)
Model to flat, checks over 10 ps       32                   36
clk's budgets, flat and views at SS    451.5, 463.3 ps      461.3, 460.6 ps
=====================================  ===================  ===================

The tile line-up closed two of the project's checks: the skew across the
hierarchy went from 110.8 to 87.9 ps at SS, and flat hold from -4.3 to
+2.3 ps at SS, since clk's flat mean now lies within 0.7 ps of the mean on
the views (461.3 against 460.6 ps; 451.5 against 463.3 ps on top_fix_6),
so the port budgets count from nearly the same edge in both. The model to
flat check got worse: its worst difference is now on ``u_tile_7``'s scan
outputs, +21.3 ps at SS on hold, and 36 checks are over 10 ps (see the
last section). Sign-off's
setup at SS is +1.3 ps, against +5.9 ps on top_fix_6; the worst paths run
from ``ch_data`` into ``u_loader/ld_data``, whose port budget counts from
the mean.

The physical checks (``make -k project-checks-physical``) on this hand-off
are listed in ``doc/checks.rst``, section Last results.

Not run and still open
======================

- model_to_flat: 36 checks over 10 ps, the worst on ``u_tile_7``'s scan
  outputs. The clock check reads each tile's latency from its clock pin at
  267.9 to 275.2 ps at SS in the hierarchy, against 288.3 ps for the tile
  alone, and the misses on the top's port paths (``u_tile_0``'s scan inputs
  -11.9 ps, ``u_tile_7``'s scan outputs +21.3 ps, both on hold) have the
  sign of a model that clocks the tile's flops later than flat timing does.
  Which table of the views gives that was not looked into.
- The clock stage still creates the trunk rule with 64 nm of spacing on M6
  and M7. Only the fix stage routes with 72 nm; the ECO and detailed route
  stages did not put a net at 64 nm beside a trunk wire on this run, but
  nothing holds them to it. The rule's spacing belongs in the clock stage,
  which needs a run from there.
- Setup at SS has 1.3 ps left at sign-off.
- The ECO stage's own copy of the clock reading (``eco_bus_arrival``) stays
  beside the new one in ``flow/top/clockpins.tcl`` until that stage changes
  for another reason.
- The tile's own sign-off was not run again, since its layout did not
  change; its rtl row was tried once more (``--only rtl``,
  build/signoff/tile_rtl_9), with the same 278 registers and ``mem_ren``.
