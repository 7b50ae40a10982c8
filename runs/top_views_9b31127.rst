=====================================================
Tile views and the tiles' clock line-up (9b31127)
=====================================================

The tile's views were written again with the views stage of commit 9b31127,
and the top was run again from its placement with the flow of commits
9b31127 to 6bfeaa3 (run top_views_1: top_place_13, top_cts_7, top_route_18,
top_repair_5, top_route_19, top_eco_10 and top_fix_5). The tile's layout,
the top's floorplan, netlist and power grid did not change.

Causes
======

Two of the project's own checks failed on top_eco_9 for reasons in the
views and in the clock stage, not in the layout:

- Model to flat, +58.5 ps and 16,148 checks over 10 ps. The views came
  straight from ``write_timing_model``, which sets the SDC's 5% derates
  aside and writes every check and clock-to-output arc at an ideal
  transition (``runs/model_to_flat_b7ebfc9.rst``).
- Flat setup, -5.8 ps on port and clock-gate paths. The port budgets count
  from the registers' mean clock arrival, 462.6 ps flat at SS against
  444.5 ps on the views, because the tiles' flip-flops came about 18 ps
  after the top's registers. The clock stage placed each tile's flip-flops
  at its pin's arrival plus the midpoint of the view's clock tree arcs,
  (186.9 + 250.2) / 2 = 218.5 ps. Those arcs give the earliest register
  early and the latest late at an ideal edge. Timed alone at SS, the tile
  registers' mean arrival is 225.0 ps at an ideal edge and grows with the
  transition at the pin:

  ==================== ======== ======== ========
  clk transition (ps)  0        50       80
  ==================== ======== ======== ========
  SS mean (ps)         225.0    238.5    244.3
  TT mean (ps)         167.8    178.6    182.8
  FF mean (ps)         135.2    143.7    146.7
  ==================== ======== ======== ========

Changes
=======

- Views stage (``flow/csi_tile/views.tcl``, commit 9b31127): after
  ``write_timing_model`` it times every port again from two virtual clocks,
  writes setup and hold as tables against the clock and data transitions
  with the derates, and clock-to-output as tables against the clock
  transition and the load. An early twin of each view carries the early
  clock-to-output delays. The trial form of this stage is the one in
  ``runs/model_to_flat_b7ebfc9.rst``. The stage also writes the table above
  (``csi_tile_CORNER_clock.txt``). One corner took about 2 minutes.
- Clock stage (``flow/top/cts.tcl``): a tile's flip-flops stand at its
  pin's arrival plus the SS table's mean at the pin's transition. The first
  try, top_views_1a, took 229.7 ps at u_tile_0's pin, and the latest group
  rose from 440.4 to 452.0 ps. Tiles 4 to 7 were 19 to 26 ps early and got
  a BUFx2 ahead of their pin buffer each, which drives the BUFx16f's input
  and added 45 ps, so they ended 19 to 26 ps late. That try was stopped in
  its route stage. A tile now takes a buffer only while it is more than
  22.5 ps early.
- The top's stages read each early twin with ``read_liberty -min``, and
  the top's flow runs on eight threads (four before).
- Detailed route gate (``flow/top/droute.tcl``, commit a6aa4ba): with the
  ECO stage to follow, setup may be 70 ps and hold 15 ps short on the global
  routes. top_repair_5 ended at -64.1 ps on the bus register and -12.1 ps of
  hold on a wideband shift path, whose gated registers now sit later behind
  their gate (455.6 ps against 431.8 ps on top_cts_6).
- ECO stage (``flow/top/eco.tcl``, commit 6bfeaa3): it takes back the clock
  stage's skew stages at a bus register group while the group lies more
  than 42 ps after the clock's mean. On the extracted wires of top_route_19
  the six flops under ``cfg_skip_fraction[8]`` stood 50.4 ps after the mean
  at SS, over sign-off's port-register bound of 50 ps. The first ECO try,
  top_eco_10a, had no such step and was stopped in its route.
- Fix stage (``flow/top/vtswap.tcl``, commit 6bfeaa3): the SLVT swap also
  takes the capturing flop of each path. It had read only driver pins, so
  it never reached the flop at the end. On top_fix_5a the worst path,
  ``ch_data[15]`` to ``u_loader/ld_data[13]``, had only its capturing
  SDFHx1 left in RVT, and the stage swapped nothing.

Runs
====

====================  ===============================  ==========  ==========  ========
Run                   Stage                            Setup (ps)  Hold (ps)   Notes
====================  ===============================  ==========  ==========  ========
top_place_13          placement                        -10.8 ->    \-          23,595 cells, 3,471.7 um2
                                                       -14.9
top_views_1a          clock tree (stopped in route)    -164.1      +5.8        tiles 4 to 7 lined up late
top_cts_7             clock tree (placement estimate)  -164.1      +5.8        145 line-up buffers, clk at 448.5 ps
top_route_18          route stage (global routes)      -37.1       -16.4       0 overflow
top_repair_5          hold repair (global routes)      -64.1       -12.1       582 hold buffers, 0 overflow
top_route_19          detailed route                   \-          \-          0 violations, 57 minutes
top_eco_10a           ECO (stopped in its route)       \-          \-          port register at +50.4 ps
top_eco_10            ECO on the extracted wires       -30.9 ->    -5.3 ->     one skew stage taken back,
                                                       -5.9        +1.8        one AXI port buffer, 0 violations
top_fix_5a            fix stage                        -5.9        +1.8        0 cells swapped
top_fix_5             fix stage                        +6.1        +1.8        1 flop to SLVT
====================  ===============================  ==========  ==========  ========

The placement row gives top_place_12 before the arrow. The clock tree rows
are on the placement estimate, the route and repair rows on the global
routes, and the ECO and fix rows on the extracted wires with both corners
and the early twins loaded. The ECO stage read clk's mean at 460.9 ps at SS
(445.0 ps on top_eco_9) and 287.5 ps at FF.

Results
=======

The whole sign-off run on the hand-off of top_fix_5 (``signoff run
signoff/csi_top.toml -j 7 --record``, signoff 1.6d, build/signoff/csi_top)
ended with 27 checks passed, levels open and electrical failed; with the new
pending row for electrical the verdict reads OPEN. The project's timing
checks ran with ``make -j4 project-checks-timing
TIMING_BUILD=build/timing_views1`` (four flat sessions of about 100 minutes
on two threads each)::

    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 16 pins over; worst u_wideband/_5569_/A 0.3337 ns (at most 0.32)
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    model to flat: slow   func    3584      6942     +11.5 setup at u_tile_7/scan_out[3]
    model to flat: slow   func   port budgets count from clk at 451.4 ps flat, 462.7 ps on the views
    flat timing: FAIL slow func: hold WNS -4.6 ps, 2 failing endpoints
    clock: FAIL slow func: skew 108.0 ps across the hierarchy, limit 100 ps

=====================================  ==================  ==================
Figure                                 top_eco_9           top_views_1
=====================================  ==================  ==================
Sign-off setup at SS                   +0.3 ps             +6.1 ps
Sign-off hold at FF                    +8.1 ps             +1.8 ps
Sign-off electrical                    pass                16 pins over 320 ps
clk's mean at SS (sign-off)            445.0 ps            463.4 ps
Port skew of clk at SS                 37.3 ps             31.9 ps
Clock-pin slew at TT                   54.4 ps             44.6 ps
IR drop, VDD and VSS                   1.21%, 1.24%        1.31%, 1.47%
Cells, cell area                       26,849, 4,028.0     27,116, 4,047.7
Model to flat, worst                   +58.5 ps            +11.5 ps
Model to flat, checks over 10 ps       16,148              24
clk's budgets, flat and views at SS    462.6, 444.5 ps     451.4, 462.7 ps
Flat setup at SS                       -5.8 ps             +6.1 ps
Flat hold at SS and FF                 +24.5, +7.0 ps      -4.6, +1.8 ps
Skew across the hierarchy at SS        81.0 ps             108.0 ps
=====================================  ==================  ==================

The views now agree with flat timing within 11.5 ps, and the remaining
checks over 10 ps lie on scan pins of the row's end tiles and on
``u_tile_3/sts_slot_free``, where the budgets' 11.3 ps difference of
reference reaches them. The tiles' line-up overshoots both ways: flat, the
budgets of clk now count from 11.3 ps before the views' mean where they had
counted from 18.1 ps after it, and the flat hold misses are on the two scan
inputs whose budgets count from that earlier mean. The electrical miss is on
one net of 16 loads in the wideband accumulator, which top_eco_9 did not
have. Neither the ECO nor the fix stage repairs slew.

Not run and still open
======================

- The electrical miss on top_views_1 wants the ECO stage to repair slew
  (or the fix stage to swap or size the driver) and a new hand-off.
- The tiles' line-up wants a finer step at the tile pins than a BUFx2
  ahead of the BUFx16f (about 45 ps), for example a size of the pin buffer
  itself, so that every tile lands within a few ps of the aim. That would
  also bring the flat and the views' budget references together.
- ``make project-checks-physical`` on top_views_1: scan-tile, scan-top and
  four-state pass; targets-check fails on the tile's utilization only (top
  SLVT 16.2%, top drop 1.471%, sum 1.747%). The tile's own sign-off was not
  run again, since its layout did not change.
- top_eco_9's databases are kept in /var/cache/sacele-build/csi_top_eco9
  and its views in csi_tile_views_eco9, outside the repository.
