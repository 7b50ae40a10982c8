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

Flat skew 0.02 ps over
======================

The project's timing checks on top_swap_1 (``make project-checks-timing``,
six sessions of flat timing and six on the views, stopped before the last
flat session once the miss was known) read the clock skew across the
hierarchy at SS as 100.02 ps against 100 ps:

::

   clock: hierarchy     slow   func    38577      554.0      100.0
   clock: FAIL slow func: skew 100.0 ps across the hierarchy, limit 100 ps

The earliest flops are the keep-out hop's (453.9 ps) and the latest ten of
the quantizer's, behind ``clkbuf_leaf_84_clk_tapf_6_output`` (554.0 ps);
the next latest group lies 5.1 ps earlier. The swap stage now also takes
the clock leaf of the top's latest flop at SS to its SLVT twin, judged for
hold at FF like the other swaps (top_swap_2): 215 of 218 swaps kept, setup
+0.6 ps at SS alone and hold +7.5 ps at FF alone, as before.

Sign-off
========

``signoff run signoff/csi_top.toml --record`` (signoff 1.6d) ran on the
hand-off of top_swap_1 (top_signoff_2, five jobs, 73 minutes) and of
top_swap_2 (top_signoff_3, four jobs, 82 minutes, most of it in DRC). Both
end the same way:

::

   SIGNOFF OPEN csi_top (not signed off): 28 passed; open: levels

==================================  ======================  ======================
Figure                              top_signoff_2           top_signoff_3
==================================  ======================  ======================
Setup, func, SS / TT / FF           +0.6 / +123.6 / +181.9  +0.6 / +123.6 / +178.1
Setup, shift, SS                    +6.90 ns                +6.90 ns
Hold, both modes, SS / TT / FF      +7.3 / +14.9 / +7.5     +7.3 / +14.9 / +7.5
clk registers' mean at SS           466.4 ps                466.4 ps
Clock skew                          92.5 ps                 87.6 ps
Port skew of clk at SS (50 ps)      40.5 ps                 40.6 ps
Clock-pin slew at TT (60 ps)        56.3 ps                 56.3 ps
Worst slew at SS (320 ps)           296.3 ps                296.3 ps
Static IR drop                      1.32% (9.24 mV)         1.32% (9.24 mV)
Cells, area, utilization            27,531, 4,104.4 um2,    the same
                                    65.8%
DRC, router violations              0, 0                    0, 0
Bench, coverage, mutants            14 of 14; 99.90% and    the same
                                    99.88%; 100% and 90%
==================================  ======================  ======================

The open check is levels, which needs a PASS of the tile's last whole run
(tile_signoff_3, OPEN on its mutants and rtl rows). The tile's rtl row was
tried again (``--only rtl``, build/signoff/tile_rtl_10) with the same 273
registers and ``mem_ren``.

Project checks
==============

On top_swap_2, ``make project-checks-timing`` (build/timing, sessions five
and six at a time on two threads) ended FAIL on the model verdict alone:

::

   flat timing: slow   func        4.6        0.0     0      7.3        0.0     0      0
   flat timing: fast   func      176.5        0.0     0      7.5        0.0     0      0
   flat timing: PASS
   model to flat: slow    func    3584      6942     +20.5 hold at u_tile_7/scan_out[1]
   model to flat: typical func    3584      6942     -12.3 setup at u_tile_7/scan_out[1]
   model to flat: fast    func    3584      6942     +13.0 hold at u_tile_7/scan_out[1]
   clock: hierarchy     slow   func    38577      548.9       94.9
   clock: hierarchy     fast   func    38577      347.2       62.9
   clock: PASS

This is the first run of the model-to-flat check at TT. Of 41,652 compared
slacks, 94 differ by more than 10 ps: 43 in each SS session and 2 in each TT
and FF session, all on scan and chain pins. The run on top_swap_1, stopped
before its last flat session, read +18.1 ps at SS, -11.0 ps at TT and
+13.0 ps at FF.

``scan-top`` passed on the final netlist of top_swap_2 (chains of 8,512
flops through the tiles and of 2,264 and 2,265 in the top, all 38,577 scan
flops on a chain). ``targets-check`` failed on the tile's utilization alone
(61.3% against 58%): top SLVT 5,109 of 27,531 cells (18.6%), channels 5.98
to 6.03 um, drop 1.320% in the top and 0.250% in the tile (1.570%).
``scan-tile``, ``four-state`` and ``rtl-ctrl-proof`` passed on the tile and
RTL, which this layout does not change.

What was not run
================

The tile was not laid out or signed off again, since its RTL and flow are
unchanged since tile_signoff_3. The cause of the views' 11 ps offset at SS
was not looked into.
