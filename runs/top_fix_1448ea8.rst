================================================================
Slew sizing in the fix stage, and a finer tile line-up (1448ea8)
================================================================

The hand-off is top_views_1's ECO database (top_eco_10) taken through the
fix stage of commit 1448ea8 (run top_fix_6). The tile, its views, the top's
placement, clock tree and routes are those of top_views_1
(``runs/top_views_9b31127.rst``). A second run from the top's placement,
top_views_2, tried a finer line-up of the tiles' clocks and stopped in its
ECO stage. Its flow is not on main (commit 7896ba1 takes it back), so that
``make`` builds the hand-off described here.

Cause of the electrical miss
============================

On top_views_1 sign-off counted 16 pins over the Liberty slew limit of
320 ps at SS, all on ``u_wideband/net4870``. Its driver,
``u_wideband/place4871``, is a BUFx3 (LVT) at x = 674 um, and 19 of its 20
loads stand 19 to 42 um east of it. The net has 25.9 fF of wire and 7.4 to
10.4 fF of pins. A probe on the hand-off's extracted wires at SS read
162.2 ps at the driver's output and 331.5 ps at ``place4870/A``, 104.0 ps
later, so the wire sets most of the slew. The ECO stage's
``repair_design -slew_margin 10`` judges slew on the global routes, and its
detailed route then takes every signal net again from the new guides.

The same probe tried swaps and sizes of the driver on those wires (worst
pin of the net at SS):

======================================  ==========  ===============
Driver                                  Worst pin   Pins over 320 ps
======================================  ==========  ===============
BUFx3, LVT (as routed)                  333.7 ps    16
BUFx3, SLVT                             320.5 ps    5
BUFx3 SLVT, and its driver BUFx2 SLVT   320.5 ps    5
BUFx4, LVT                              313.1 ps    0
BUFx4f, LVT                             312.0 ps    0
BUFx5, LVT                              300.3 ps    0
BUFx6f, LVT                             291.6 ps    0
BUFx8, LVT                              285.9 ps    0
BUFx12f, LVT                            281.2 ps    0
======================================  ==========  ===============

Changes
=======

- Fix stage, first session (``flow/top/fix_size.tcl``, new): it extracts
  the ECO stage's wires, reads the pins within 20 ps of the 320 ps limit or
  over it (``report_check_types -max_slew``, with the design's limit set to
  300 ps for the reading), and for each such net takes the smallest larger
  drive of the driver's function and threshold flavour that brings every
  pin of the net under 300 ps on the wires as they are
  (``top_slew_sizes`` in ``flow/top/vtswap.tcl``). It writes the sizes to
  ``fix/sizes.txt``. A line of the report that it cannot read stops it.
- Fix stage (``flow/top/fix.tcl``): it applies those sizes and treats each
  sized cell's box like a router violation's: the cells within 1 um are
  legalised again with a site of padding, and the wires of their nets are
  routed again. After the SLVT swap it counts the pins still over 320 ps.
  It now reads the libraries once per session; with a violation or a size
  to route, it had read them twice and stopped on STA-0482.
- The margin of 20 ps covers the new route of the sized cell's nets and of
  its neighbours'.

Runs
====

====================  ===============================  ==========  ==========  ========================
Run                   Stage                            Setup (ps)  Hold (ps)   Notes
====================  ===============================  ==========  ==========  ========================
top_fix_6             fix stage on top_eco_10          -8.5 ->     +0.6        1 driver sized (BUFx3 to
                                                       +4.9                    BUFx6f), 43 cells moved,
                                                                               110 nets routed again,
                                                                               0 violations, 1 cell to
                                                                               SLVT, 0 pins over 320 ps
top_cts_8             clock tree (top_views_2)         -163.4      +5.8        150 line-up buffers, 5 at
                                                                               the tiles
top_route_20          route stage (global routes)      -78.0       -13.6       0 overflow
top_repair_6          hold repair (global routes)      -49.3       +3.6        518 cells joined regions
top_route_21          detailed route                   \-          \-          10 violations, 53 minutes
top_eco_11            ECO (stopped, GRT-0232)          -45.9       -1.6        tiles within 5.4 ps of
                                                                               the top's mean; stopped
                                                                               after 65 minutes
====================  ===============================  ==========  ==========  ========================

The fix stage's figures are on the extracted wires with both corners and
the early twins loaded: -8.5 ps before the swap is after the new route of
the 110 nets (top_eco_10 read -5.9 ps), and the hand-off stage then read
+4.9 ps at SS and +0.6 ps at FF. The fix session took 31 minutes
(top_fix_5, with nothing to route, took 3). The clock tree rows are on the placement estimate, the
route and repair rows on the global routes, and the ECO row on the
extracted wires before its repair.

top_views_2
===========

top_views_2 ran from top_views_1's placement (top_place_13) with two
changes to the tiles' clock line-up, both taken back on main by commit
7896ba1:

- Clock stage (commit 6a64ad8): a tile is lined up by the drive of its pin
  buffer (BUFx16f down to BUFx3) and of the buffers ahead of it, taken
  while it stays more than 10 ps early, with the pair of drives nearest the
  aim; the tiles go first and twice, and once more after the gates and
  taps, because a pin buffer's input loads the pair's net, which also
  drives the pair's other tile and two taps (tile 0's pin buffer going from
  a BUFx16f to a BUFx4 made tile 1 16 ps earlier). After the third round
  every tile stood within -5.6 to +0.9 ps of the 452.0 ps aim. The
  memories' clock buffers and the other edits that follow the line-up load
  the same nets, though: a probe on the clock stage's database (same
  placement estimate and trunk resistance as the stage) read the tiles'
  registers at 461.7 to 476.5 ps against the top registers' mean of
  457.8 ps, where top_views_1's clock stage had left them at 432.8 to
  473.1 ps against 458.7 ps.
- ECO stage (commit 4de0f3d): each tile is lined up once more on the
  extracted wires, with the top registers' mean at SS as its aim. Tried
  first on top_views_1's routed database in a session that stopped after
  this step, it took tiles 0 to 5 from 9 to 29 ps before the mean to within
  1.5 ps of it; tiles 6 and 7 went from 14 and 12 ps after it to 11 and
  9 ps, since their
  BUFx2 from the former clock stage stands between the pin buffer and the
  tile pin. On top_views_2 (top_eco_11) it took the tiles from 6.4 to
  16.2 ps after the mean to -1.3 to +5.4 ps (tile 0, whose largest pair
  of drives was still late).

top_eco_11 then stopped at the end of its incremental global route on
GRT-0232 (routing congestion too high), after 65 minutes. It had counted
40,920 cells as new, resized or moved (295 on top_eco_10), and its
legalisation moved 3,937 cells. A probe session that repeats the stage up
to the end of the tile step found the cause: the tile step reused the
variable ``before``, which holds every cell's master and place from the
start of the stage, for a tile's mean. From there every cell counted as
changed, none was held in place, and the legaliser was free to move all of
them. With the name changed, a probe of the step (on the placement
estimate, without inserting buffers) counted at most five changed cells
through tile 5 of the first round, where it was stopped.
A rerun of the ECO stage from top_route_21's database with that one name
changed is the next step; the databases of top_views_2 are kept in
/var/cache/sacele-build/csi_top_views2, outside the repository.

Results
=======

The whole sign-off run on the hand-off of top_fix_6 (``signoff run
signoff/csi_top.toml -j 7 --record``, signoff 1.6d, build/signoff/csi_top;
top_views_1's run moved to build/signoff/csi_top_views1) ended with 27
checks passed, levels open and routing failed. Electrical passes now, and
routing fails on one marker of a rule that the router's own count missed;
with its new pending row the verdict reads OPEN. The project's timing
checks ran with ``make -j4 project-checks-timing
TIMING_BUILD=build/timing_views1s`` (95 minutes), and ``make -k
project-checks-physical`` on the same hand-off::

    PASS  electrical   13 of 13 items passed
    FAIL  routing      5 of 6 items passed
            fail rules/Metal_Spacing/M6: 1 in .../routing/violations.txt: net5242 and u_report/net6781 at 673.625 41.952 um
    PASS  drc          3 of 3 items passed
    SIGNOFF FAIL csi_top (not signed off): 27 passed; failed: routing; open: levels
    flat timing: slow   func        6.1        0.0     0     -4.3       -4.3     1      0
    model to flat: slow   func    3584      6942     +11.9 setup at u_tile_7/scan_out[3]
    clock: hierarchy     slow   func    38576      539.0      110.8

=====================================  ===================  ===================
Figure                                 top_views_1          top_fix_6
=====================================  ===================  ===================
Sign-off setup at SS                   +6.1 ps              +5.9 ps
Sign-off hold at FF                    +1.8 ps              +0.6 ps
Sign-off electrical                    16 pins over 320 ps  pass (285.5 ps)
Sign-off routing                       pass                 1 M6 spacing marker
clk's mean at SS (sign-off)            463.4 ps             464.0 ps
Port skew of clk at SS                 31.9 ps              31.3 ps
Clock-pin slew at TT                   44.6 ps              44.6 ps
IR drop, VDD and VSS                   1.31%, 1.47%         1.31%, 1.47%
Cells, cell area                       27,116, 4,047.7      27,116, 4,047.8
Model to flat, worst                   +11.5 ps             +11.9 ps
Model to flat, checks over 10 ps       24                   32
clk's budgets, flat and views at SS    451.4, 462.7 ps      451.5, 463.3 ps
Flat setup at SS                       +6.1 ps              +6.1 ps
Flat hold at SS and FF                 -4.6, +1.8 ps        -4.3, +0.6 ps
Skew across the hierarchy at SS        108.0 ps             110.8 ps
=====================================  ===================  ===================

The physical checks give ``scan-tile``, ``scan-top`` (all 38,576 scan
flops on the six chains), ``four-state`` and ``rtl-ctrl-proof`` PASS, and
``targets-check`` FAIL on the tile's utilization only (61.7% against 58%;
top SLVT 16.2%, top drop 1.471%, sum 1.747%, channels 5.98 to 6.03 um).

The sized driver cleared the electrical miss, and the other checks moved by
under 3 ps, except the skew across the hierarchy (+2.8 ps) and the checks
over 10 ps between the views and flat timing (24 to 32, all at SS, the
largest +11.9 ps). The routing marker lies between net5242, which the fix
stage routed again because four of its sixteen flops were among the cells
moved around the sized driver, and the clock trunk net
``u_report/net6781``, which runs on M6 at three times the width. The
router counted no violation there. Sign-off notes that it holds nets with a
non-default rule to the LEF's spacing, not to that rule's.

Not run and still open
======================

- The routing marker on top_fix_6 wants the fix stage to keep the nets it
  routes again off the trunk's wide M6 wires, or to route them with the
  trunk's spacing, and a new hand-off.
- top_views_2's ECO stage, with the tile step's variable renamed, from
  top_route_21's database, and then the fix stage, the hand-off and all
  checks again.
- The tile's own sign-off was not run again, since its layout did not
  change; its rtl row was tried once more (``--only rtl``,
  build/signoff/tile_rtl_8), with the same 278 registers and ``mem_ren``.
