==============================================
Top laid out to GDS on RTL 3b78b3f and signed off
==============================================

The top of RTL 3b78b3f had stopped at the gate of detailed routing with
setup -33.3 ps and hold -15.5 ps on the global routes (top_repair_9,
``runs/layout_35bf1ca.rst``). The gate asks hold above -15.0 ps when the ECO
stage follows. This record takes that layout to GDS on the tile views of RTL
6a044c9, with ``make top-route`` and then ``make top-gds`` (eight threads a
stage, twelve in detailed routing) from the databases of top_cts_10 and
top_route_23.

Hold after the second global route
==================================

The failing path at FF on the repair stage's final global routes:

::

   Startpoint: u_wideband/g_entry[15].word[57]$_DFF_P_
   Endpoint: u_wideband/g_entry[12].word[62]$_DFF_P_
    277.0  277.0   clock network delay (propagated)
     39.1  316.1 v u_wideband/g_entry[15].word[57]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
      0.2  316.3 v u_wideband/g_entry[12].word[62]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
    349.3  349.3   clock network delay (propagated)
            -15.5   slack (VIOLATED)

Hold repair had met +10.0 ps on every endpoint on the snapshot of the route
stage's parasitics. The stage then routes the whole design globally again,
which moves the clock wires too, and the capture group behind its gate came
out 72 ps after the launch. The repair stage now ends with a second hold
repair on a snapshot of its own new routes (5 ps of margin, at most 1% of
buffers), inside an incremental global route, so that only the new buffers'
nets are routed and the clock wires stay.

=============  ============================================  ========  ========  ======
Run            Repair stage                                  WNS (ps)  TNS (ps)  Hold
=============  ============================================  ========  ========  ======
top_repair_9   hold, then setup on the new routes            -33.3     -48.4     -15.5
top_repair_10  as top_repair_9, then hold on the new routes  -33.3     -54.8     +5.0
=============  ============================================  ========  ========  ======

The second pass found 75 endpoints and inserted 83 buffers (229 s for the
stage). Overflow stayed 0, and detailed routing started.

Routing, ECO and hand-off
=========================

====================  =========  =========================================================
Stage                 Time       Result
====================  =========  =========================================================
detailed route        970 s      9,796 violations after the first pass, 1 after the tenth
                                 (M6 spacing between a quantizer net and VDD)
ECO                   1,096 s    before: setup -4.0 ps, hold -7.8 ps on the extracted
                                 wires; tiles already within 1 ps of the top registers'
                                 mean (467.1 ps at SS); one buffer ahead of the
                                 ``axi_aclk`` tree (432.6 to 463.7 ps); 255 new or changed
                                 cells; the top routed again to 0 violations
fix                   564 s      1 driver sized for slew (344.3 to 285.2 ps), 48 nets
                                 routed again, 0 violations; 5 cells to SLVT
skew                  64 s       7 useful-skew buffers kept (+25.8 ps at most after the
                                 mean at SS), none swapped
hand-off              86 s       setup +6.2 ps at SS, hold +5.7 ps at FF
====================  =========  =========================================================

The hand-off stage wrote the GDS, DEF, netlist, SPEF and SDC in
``build/csi_top/final``. SLVT stands at 4,894 of 26,875 core cells.

Sign-off read setup 35 ps short
===============================

The whole sign-off run on that hand-off (top_signoff_1 on top_skew_2,
stopped at DRC once its timing was known) passed 24 checks, routing, LVS
and the IR drop among them, and failed slack:

::

   FAIL  slack        35 of 36 items passed, 1219 s
           fail setup/func/SS: -0.03517 ns (at least 0), ch_valid to
           u_loader/cfg_skip_fraction[9]$_SDFFE_PN0P_/D; 24 of 11990
           endpoints miss, by 0.2296 ns in all

All 24 endpoints are the loader's bus registers from ``ch_valid`` and
``ch_data``, and the report's data gate from ``rpt_ready``. Their budgets
count from the register nearest the mean clock arrival, which the SDC's
``at_mean_arrival`` picks once, from the timing loaded when the SDC is
read. The flow's stages load both corners and read the SDC ahead of the
SPEF, so they counted from another register. Three readings of the same
database and wires:

==============================================  =====================
Session                                         Setup at SS
==============================================  =====================
both corners, SPEF after the SDC (fix stage)    +6.2 ps
slow corner alone, SPEF after the SDC           -32.2 ps
slow corner alone, SPEF ahead of the SDC        -35.2 ps, TNS -229.6
sign-off                                        -35.2 ps, TNS -229.6
==============================================  =====================

A new stage, ``top-swap``, follows the skew stage. It reads the slow corner
alone with the fix stage's extraction ahead of the constraints, runs the
SLVT swap of the fix stage on paths under 3 ps, then applies each swap in a
session of the fast corner alone and keeps it only if 5 ps of hold remain
at the cell's output. A third session times the result at SS with the
budgets' register found again, since the swapped clock gates move some
registers' arrival.

==============================  =====================================
top_swap_1                      Figure
==============================  =====================================
Setup before, SS alone          -35.2 ps, TNS -229.6 ps
Cells chosen, SS alone          217 in two passes (-5.1 ps left)
Swaps kept at FF                214; three flops kept as RVT
                                (``u_loader/ld_data[13]``,
                                ``cfg_skip_fraction[5]`` and ``[12]``)
Hold at FF alone                +7.5 ps before and after
Setup after, SS alone           +0.6 ps, TNS 0
Hand-off stage (both corners)   setup +12.5 ps, hold +5.1 ps
==============================  =====================================

Each of the stage's three sessions takes under a minute on two threads.

Sign-off
========

``signoff run signoff/csi_top.toml -j 5 --record`` (signoff 1.6d,
top_signoff_2, 73 minutes, 4,381 s of it to the end of DRC) on the hand-off
of top_swap_1:

::

   SIGNOFF OPEN csi_top (not signed off): 28 passed; open: levels

==================================  =====================================
Figure                              top_signoff_2
==================================  =====================================
Setup, func                         +0.6 ps SS, +123.6 ps TT, +181.9 ps FF
Setup, shift                        +6.90 ns SS
Hold, both modes                    +7.3 ps SS, +14.9 ps TT, +7.5 ps FF
clk registers' mean at SS           466.4 ps (AXI registers 471.9 ps)
Clock skew                          92.5 ps
Port skew of clk                    40.5 ps at SS against 50 ps
Clock-pin slew                      56.3 ps at TT against 60 ps
Worst slew                          296.3 ps at SS against 320 ps
Static IR drop                      1.32% (9.24 mV)
Cells, area, utilization            27,531 cells, 4,104.4 um2, 65.8%
DRC, router violations              0, 0
Bench, coverage, mutants            14 of 14; 99.90% and 99.88%;
                                    100% and 90%
==================================  =====================================

The open check is levels, which needs a PASS of the tile's last whole run
(tile_signoff_3, OPEN on its mutants and rtl rows). The tile's rtl row was
tried again (``--only rtl``, build/signoff/tile_rtl_10) with the same 273
registers and ``mem_ren``.

The project's physical checks on this hand-off: ``scan-top`` PASS (chains
of 8,512 flops through the tiles and of 2,264 and 2,265 in the top, all
38,577 scan flops on a chain), ``targets-check`` FAIL on the tile's
utilization only (top SLVT 5,108 of 27,531 cells, 18.6%; channels 5.98 to
6.03 um; drop 1.320% top, 0.250% tile, 1.570% together). ``scan-tile``,
``four-state`` and ``rtl-ctrl-proof`` passed in the same session on the
tile and RTL, which this layout did not change.
