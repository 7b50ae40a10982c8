===========================================================
Top placement spread and sibling clock gates (flow e8bcf9b)
===========================================================

Runs top_place_11, top_cts_4, top_route_12, top_repair_2, top_route_13
and top_eco_2 were made with the flow of commits e8bcf9b and 75ca900 on the tile's final views and the
top's RTL of commit f00255d. Floorplan, macros, pins and grid are those of
top_route_11 (``runs/top_floorplan_a8edaa8.rst``); the stages from placement
on were run again.

Causes found on top_route_11
============================

Density
-------

Cell area per 40 um column of the band (y below 56 um), read from the
placed and the repaired databases of top_route_11:

=========  ===============  ============================================
x (um)     placed (um2)     after hold repair (um2, hold buffers)
=========  ===============  ============================================
480-520    39               59 (3)
520-560    20               38 (0)
560-600    410              430 (39)
600-640    832              930 (172)
640-680    822              909 (488)
680-720    858              1,049 (1,643)
=========  ===============  ============================================

The east region was 33% used on the whole, but at the placer's target
density of 60% the wideband queue (``u_wideband``, 4,763 cells in x 680 to
720 um) packed against its memory's pins, the quantizer filled x 600 to
680 um, and x 480 to 560 um stayed nearly empty. All 347 router violations,
the 42 LVS shorts and the 86 DRC markers of top_route_11 lay in x 634 to
725 um.

Hold buffers
------------

1,149 of the hold buffers in x 640 to 720 um fed a scan input (SI) of the
wideband queue, 138 of the quantizer and 62 of the report FIFO; almost none
fed a functional input. The placement-ordered scan chain runs from one
queue entry's bit to the same bit of another entry (the entries' flops of
one bit share their write data and read mux, so the placer puts them side by
side). The sixteen entries each have a clock gate, and the clock stage lined
each gate up on its own: each got its own one or two delay buffers at its own
place, within the line-up's 15 ps bound. On the routed top_route_11 the
entries' mean clock arrivals at SS spread from 429.0 to 458.9 ps (a probe
script, not kept in the repository, that groups each flop's clock arrival by
the gate it hangs below, on the final database and SPEF in the functional
mode). With a shift path
of one flop's clock-to-output (about 39 ps at FF) against 8 ps of
uncertainty, 6 to 9 ps of hold time and the repair's 10 ps margin, any two
entries more than about 12 ps apart need a buffer on every bit.

Changes (commit e8bcf9b)
========================

- Placement: target density 45% instead of 60%, with the placer's
  routability mode on. In this run the routability mode inflated no cell
  (its estimate found no congestion), so the spread comes from the density.
- Clock line-up: gates whose names differ only in their indices (the
  queue's sixteen entry gates, the quantizer's seventeen group gates, the
  report's FIFO and header gates, the selector's list gates) move to one net
  of their own, driven from the first gate's leaf by a buffer at their
  centre, and share every delay buffer after it. The builder's buffers left
  without a load are removed.
- Wide clock rule: only our trunk nets take it; the builder's nets below
  the taps (``clknet_*``) keep the normal rule. In the first try of the
  route stage the roots of the sixteen entry trees, all near the queue's
  centre, took every vertical track of one column of global routing cells at
  x = 674 um (eight cells over by one to four tracks), and with that
  overflow the incremental router inside the first repair walked the whole
  grid at every repeater: no step in 35 minutes (gdb showed
  ``FastRouteCore::check2DEdgesUsage`` under ``repairNetWire``). The try was
  stopped and the clock stage run again; the second route stage took 15
  minutes (875 s) and the repair stage 159 s.

Results
=======

=======================  ===================  ===================
Figure                   top_route_11 series  this series
=======================  ===================  ===================
placed, setup at SS      -168.2 ps            -370.2 ps
clock tree, setup        -178.6 ps            -381.9 ps
clock tree, hold         +1.8 ps              +4.8 ps
route stage, setup       -122.0 ps            -82.2 ps
route stage, hold        -34.8 ps             -25.1 ps
route stage, overflow    0                    0
repair stage, setup      -65.3 ps             -90.3 ps
repair stage, hold       -1.9 ps              -16.9 ps
repair stage, overflow   9 edges              0
hold buffers, repair     1,325                254
cells x 680-720 um       7,349 (1,049 um2)    5,021 (758 um2)
=======================  ===================  ===================

The wider spread costs setup in the quantizer: at placement and clock tree
its internal paths read about -380 ps against -180 ps before, since its
20-level datapath now spans x 480 to 680 um. The route stage's repair brought
it to -54.5 ps on its own estimate, and the next global route to -82.2 ps.
The worst hold path after the repair stage is again a shift path between two
queue entries (entry 15 to entry 7 at FF): the shared net reaches the gates
22.6 to 29.3 ps after its buffer, and their trees differ by a few ps more.

Detailed routing (top_route_13) ran ten passes on twelve threads in 1,702
s: 10,188 violations after the first pass, then 1,413, 961, 27, 9, 9 and
0 after the seventh, where top_route_11 ended at 347 after eleven passes
(2 h 38 min). The hand-off stage's own timing on the extracted wires read
setup -67.8 ps (TNS -1,189.3 ps) at SS, worst inside the quantizer
(``s_value[17]`` to ``below_real``, a 14-stage ripple compare; with the
late and early derates the capture register's clock arrives 56 ps before
the launch register's, of which the common path returns 45 ps), and
hold -14.2 ps at FF on shift paths between queue entries. A whole sign-off
run on it, stopped after 43 minutes for the ECO layout, had found no router
violation and no LVS short: its routing and lvs checks failed only because
their pending rows had nothing left to list.

ECO (top_eco_2)
===============

The ECO stage (flow 75ca900) extracted the routed wires, repaired slew (12
buffers), hold with 10 ps of margin (302 buffers; 263 endpoints) and the
worst setup paths with 5 ps of margin (352 cells resized, -67.8 to -42.0
ps on its own estimate), removed every signal wire and routed again from
the guides: 9,953 violations after the first pass, 0 after the seventh,
40 minutes in all. The hand-off stage then read setup -79.7 ps (TNS -546.9
ps) at SS and hold +8.4 ps at FF. The worst setup path is again in the
quantizer (``o_a0[3]`` to ``q0_low[24]``): the repair cloned a buffer
after the register's QN, which now drives 8.4 fF with 141 ps of slew.
Hold is met; the worst setup path lost 11.9 ps while the total fell by
half. The default flow ends with this stage (``TOP_ECO`` = 1).

Static drop trial
=================

The drop trial of ``runs/top_floorplan_a8edaa8.rst`` was run on the routed
top_route_11 with the present grid and the 64x28 moved: at its present place
(x 672.9, y 4.2 um) it read 16.5 mV on VSS; moved to x 630.0, y 21.2 um,
under the VDD bump at x 631.4 um and the VSS bump at x 643.4 um of the bump
row at y 24.2 um, 12.4 mV. The limit is 10.5 mV, so the move alone does not
meet it; it was not made. The VSS bumps nearest the present place are 21 um
away (x 691.4 and 699.4 um), the VDD bump 17 um, which is why VSS reads
worse.

Sign-off and project checks on top_eco_2
========================================

The first whole sign-off run of the top (``signoff run signoff/csi_top.toml
-j 12 --record``, commit 38d0cae, 4,133 s in all, most of it in drc) ended
SIGNOFF OPEN with 25 checks passed and four open: slack, ir, drc and levels.
Its figures are recorded in ``runs/signoff.csv``. Against top_route_11,
whose checks ran as partial runs:

============================  =======================  =========================
Check                         top_route_11             top_eco_2
============================  =======================  =========================
setup, SS func (sign-off)     -64.7 ps, 72 endpoints   -79.7 ps, 56 endpoints,
                                                       0.83 ns in all
hold (sign-off)               -3.7 ps at FF            met at every corner
                                                       (+8.4 ps)
slew (electrical)             45 pins over 320 ps      pass
router violations (routing)   328                      pass (0)
LVS                           42 shorts                pass
DRC, rules stock blocks pass  86 markers in 7 rules    6 in 2 rules (M6.W.3 4,
                                                       M7.W.3 2)
static drop, VSS / VDD        2.40% / 1.56%            2.38% / 1.55%
cells, cell area, used core   28,109, 4,118 um2,       28,096, 4,159 um2,
                              65.8%                    65.9%
flat setup / hold (project)   -65.8 / -3.7 ps          -80.7 / +4.5 ps
model to flat (project)       +68.1 ps                 +67.7 ps
clock skew across levels      98.0 ps (pass)           139.5 ps at SS (fail),
                                                       93.0 ps at FF
============================  =======================  =========================

The remaining DRC markers are widths of twice the layer's minimum on M6 and
M7, which is what the clock trunk's non-default rule draws (twice the width
on M6 and M7); the deck forbids even multiples there. The hierarchy's skew
grew because the quantizer's seventeen group gates, spread over x = 480 to
680 um by the new placement, now share one net from a BUFx4: its far gate
(``g_gate[16]``) sees 238.5 ps of slew at SS and its flops (``best0[*]``)
the edge at 537 to 539 ps, against 399.5 ps for the earliest flops
(``u_select/score[*]``). ``make scan-top scan-tile four-state
rtl-ctrl-proof`` passed on the new netlist; ``targets-check`` fails on the
tile's utilization (61.7%), the top's drop (2.384%) and the sum (2.661%),
and passes on channels (5.98 to 6.03 um) and SLVT (top 18.7%, tile 20.4%).

Next
====

- Join sibling gates only where they lie close together (the wideband
  queue's entries do; the quantizer's groups no longer do), or give the
  shared net a tree of its own, and check the skew across the hierarchy
  before routing.
- Draw the trunk's wide rule at an odd multiple of the minimum width on M6
  and M7 (three times), so that the deck's W.3 rules hold.
- Keep the quantizer compact (a region of its own inside the east region)
  while the wideband queue spreads, for its -80 ps datapath.
- The 64x28's drop: under the bump row it read 12.4 mV; with a local mesh
  there, or judged at the requirements' 3 mW, it may pass.
