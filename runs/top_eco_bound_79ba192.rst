================================================================
Bounded useful skew and SLVT swaps after the top's ECO (79ba192)
================================================================

The top's ECO and fix stages were run again with the flow of commit
79ba192 on top_route_17's routed database (``runs/top_clock_cts_e944cd1.rst``),
whose floorplan, placement, clock tree, netlist and tile views they keep.
Runs top_eco_8a (stopped), top_eco_8, top_fix_3a and top_fix_3; the
hand-off after them is called top_eco_8.

Causes
======

Read on top_eco_7 (sign-off ``--only`` runs and OpenSTA probes with one or
both corners loaded; scripts kept outside the repository):

- Three nets open (lvs, routing). The ECO stage put the bus register's skew
  buffers in before ``global_route -start_incremental``. The incremental
  route reroutes only the nets that change while it runs, so the nets that
  the buffers made before it started got no guides, and the detailed route
  left them without wires while it counted no violation. Two of the three
  fix-stage runs of the last session changed those nets after the start of
  an incremental route too (a load connected again; the buffers moved), and
  they still got no guides; why is not known. Starting the incremental
  route before the first edit avoids the question.
- Port skew of clk 81.5 ps at SS (limit 50 ps, 5% of the period). The skew
  loop stopped only on the inputs' and outputs' slack, and put four stages
  ahead of three cfg_skip_fraction flops. Sign-off takes a register's clock
  arrival as the midpoint of its early and late arrival at the corner, and
  the mean over every register of the clock; a session with both corners
  loaded gives the same mean with ``mean_clock_arrival clk slow`` (445.46
  against 445.4 ps). Only the port budgets' reference register differs
  between the two sessions, which makes port paths read about 11 ps better
  in the flow.
- Setup -10.9 ps at SS on three quantizer paths after the ECO's route,
  which its own repair had met on the global routes with 5 ps of margin.
  Most of their cells were SLVT already; the capturing flop (SDFHx1, RVT)
  and two gates were not.

Changes (commit 79ba192)
========================

``flow/top/eco.tcl``:

1. The fillers leave first, then the wires are extracted, and the
   incremental global route starts before any edit.
2. A skew stage goes in only while the latest of its flops' clock arrivals,
   plus the last stage's delay, stays within 42 ps of the clock's mean at
   both corners (8 ps left of sign-off's 50 ps for the new nets' wires and
   the clock nets' new routes). The arrivals are brought up to date after
   each buffer: in the first try (top_eco_8a) the path iterator read the
   search as it was before the buffer, so each target's first stage seemed
   to add nothing, and the loop would have put a second stage where its
   bound allowed none. That run was stopped during its route and started
   again.
3. Setup repair with 12 ps of margin (5 before), which also covers the
   11 ps by which the session reads port paths better than sign-off.
4. After ``global_route -end_incremental`` the stage stops if any signal
   net with two or more pins has no guides, and after the route it reports
   the nets without wires (``flow/top/netcheck.tcl``). On top_eco_7's
   database both lists held exactly the three open nets.

``flow/top/fix.tcl``: the rerouting of the skew buffers' nets is gone; the
stage stops if a net has no wires. After any rerouting it extracts the
wires and swaps the cells on the worst path to each endpoint under 3 ps of
setup slack to their SLVT twins (``flow/top/vtswap.tcl``), as long as the
cell keeps 15 ps of hold slack at its output. A cell and its twins have one
footprint and the same pins, so no wire changes. The clock tree's cells are
left alone. A trial of the swap on top_eco_7's hand-off (four cells) took
its setup from -10.9 to +1.1 ps with hold unchanged at +8.5 ps.

Results
=======

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Stage
     - top_eco_8
   * - ECO, skew loop on the extracted wires
     - mean of clk 444.7 ps at the slow corner, 279.6 ps at the fast. Clock
       gate of the payload register (70 flops): one stage, inputs -7.6 to
       +8.1 ps, clock +14.4 to +31.3 ps from the mean. ld_valid's leaf
       (10 flops): no stage, inputs -8.5 ps, clock already +28.1 ps.
       cfg_skip_fraction[9]'s leaf (4 flops): one stage, -15.4 to -3.6 ps,
       +20.5 to +36.8 ps. cfg_skip_fraction[7]'s leaf (3 flops): one stage,
       -29.8 to -14.5 ps, +6.6 to +26.9 ps. Three stages in all (ten on
       top_eco_7).
   * - ECO, repair and route
     - 199 new, resized or moved cells; no net without guides; detailed
       route of 14 passes, 0 violations (35 left from the 9th to the 11th
       pass, in a spot of the quantizer at x 606 to 609 um, y 22 to 30 um,
       cleared in the 12th to 14th); no net without wires; 3,291 s
   * - Fix stage
     - no violation to route; setup -10.7 ps, hold +7.7 ps on the extracted
       wires before the swap; four passes, 15 cells to SLVT; setup +2.8 ps,
       hold +7.7 ps; 4,337 of 26,188 core cells SLVT; 104 s (top_fix_3)
   * - Hand-off (final stage report)
     - setup +2.8 ps at SS, TNS 0; hold +7.7 ps at FF; 26,844 cells,
       4,027.6 um2 of cells, 65.8% of the core used with tiles, SRAMs and
       taps
   * - Probe, one corner (SS), sign-off SDC, hand-off SPEF
     - setup +2.8 ps, clock-pin slew 57.6 ps at most at SS, no pin over
       60 ps

A first hand-off (top_fix_3a, fix stage of commit 79ba192, which swapped the cells in
the session that had extracted the wires and wrote that database) went into
a whole sign-off run (signoff 1.6d, ``-j 8``), stopped after 28 minutes
once lvs had failed. By then slack passed (setup +2.8 ps at SS, hold met),
clocks passed (port skew and clock-pin slew within their limits; the
pending rows for both then failed as rows with nothing under them), and
lvs failed one item: two places on M2 where the database has wire that the
GDS lacks (717.054, 24.183 and 635.556, 25.497 um). At both, the router
had left a 3 nm M2 stub with an extension of 0 beside a longer segment. In
``9_eco.odb`` they are separate segments, and the DEF writer gives each its
own ends; after the extraction's reordering of the wires, stub and segment
form one path whose last point has the extension 0, and the GDS converter
drew the path's end there, 6 nm short of the database's wire. Commit
6ec9d25 writes the routed database before the extraction and applies the
chosen swaps to it in a second session (``flow/top/fix_apply.tcl``); the
final stage already wrote its views before its own extraction. The
hand-off after it (top_fix_3) reads the same timing: setup +2.8 ps at SS,
hold +7.7 ps at FF.

Sign-off and the project's checks (top_eco_8)
=============================================

``signoff run signoff/csi_top.toml -j 8 --record`` (signoff 1.6d, after
commit 6ec9d25, folder moved to ``build/signoff/csi_top_eco8`` afterwards;
its figures went into ``runs/signoff.csv`` and top_eco_9's run replaced
them)
ended SIGNOFF OPEN with 28 checks passed and one open, levels, which needs
the tile's PASS. Among them:

- slack: setup +2.8 ps at SS, +122.9 ps at TT, +177.9 ps at FF in func;
  hold +7.7 ps at FF, +15.3 ps at TT, +26.7 ps at SS.
- clocks: clk's registers at 445.2 ps mean at SS, skew 55.6 ps, port skew
  36.7 ps against 50 ps, clock-pin slew at TT 54.4 ps at most against
  60 ps.
- routing, lvs (all seven items), drc (3 of 3, 5,757 s into the run), ir
  (1.21% on VDD, 1.24% on VSS), electrical, gatesim, rtl, equiv and the
  rest pass.

``make scan-top four-state``: both PASS. ``make targets-check``: FAIL on
the tile's utilization only (61.7% against 58%); top SLVT 16.2%, top drop
1.241%, sum 1.518%.

``make project-checks-timing TIMING_BUILD=build/timing_eco8`` (two threads
a session, four sessions at a time; a flat session took about 95 minutes
beside the sign-off run):

- flat: SS func setup -3.3 ps on two endpoints, both clock-gate enables:
  ``rpt_ready`` into ``u_report/u_data_gate/u_icg`` (its budget counts from
  the flat registers' mean, 462.5 ps, where sign-off on the views counts
  from 444.6 ps), and ``u_loader/ld_tile[1]`` into
  ``u_tile_0/u_mem/g_fifo[7].u_gate/u_icg`` (-0.1 ps). Hold met.
- clock: skew 110.1 ps at SS against 100 ps, 84.1 ps at FF; latency up to
  533.0 ps (tile 5's flops). The earliest flops are the AXI registers
  (``u_axil/core_ready`` at 422.9 ps); without them the skew is 81.0 ps.
  Sign-off reads the AXI registers' mean at 399.6 ps at SS against clk's
  445.2 ps: the clock stage lines them up on the placement estimate, which
  reads the core tree about 50 ps earlier than the routed wires.
- model to flat: worst +57.7 ps at SS (setup at ``u_tile_2/cmd_data[19]``)
  and +36.9 ps at FF, 16,134 checks over 10 ps.

AXI line-up on the extracted wires (top_eco_9)
==============================================

The clock check across the hierarchy on top_eco_8 missed only because of
the AXI registers: 110.1 ps of skew at SS, 81.0 ps without them. The clock
stage lines the AXI tree up with the core tree on the placement estimate,
which reads the core tree about 50 ps earlier than its routed wires and the
AXI tree right, so on the routed wires the AXI registers' mean came 45 ps
before clk's (399.6 against 445.2 ps at sign-off). The ECO stage now puts
BUFx4 stages at the axi_aclk port, ahead of the AXI tree's root, until the
AXI registers' mean is within 15 ps of clk's at the slow corner, before its
repair, so that the repair sees the crossings between the two clocks.

The fix stage's swap took its margin in seconds where find_timing_paths
wants the SDC's unit, ps, so it acted only on endpoints under 0 ps (on
top_eco_8 it stopped at +2.8 ps once none was left under 0). The margin is
now given in ps.

Runs top_eco_9 (the ECO stage of the working tree after commit 9de0fb2,
run first in a folder of its own and then taken into the build folder, whose
fix and final stages make then ran) and top_fix_4:

- ECO: the same three skew stages at the bus register as top_eco_8; one
  BUFx4 at the AXI port took the AXI registers' mean from 399.6 to
  430.8 ps at the slow corner on the extracted wires (its new nets
  unextracted; clk's mean 444.7 ps); 169 hold buffers (165 on top_eco_8);
  204 new, resized or moved cells; detailed route 13 passes, 0 violations,
  no net without guides or wires; 54 minutes beside other runs.
- Fix: no violation to route; setup -11.6 ps before the swap, five passes,
  15 cells to SLVT, setup +0.3 ps (no SLVT twin left on the worst path),
  hold +8.6 ps at FF.
- Probe with one corner (SS) and the sign-off SDC on the hand-off: setup
  +0.3 ps, hold +19.3 ps at SS; the AXI port registers' late arrivals
  464.3 to 469.5 ps against 423.0 to 427.5 ps on top_eco_8.
- Sign-off (``signoff run signoff/csi_top.toml -j 7 --record``, signoff
  1.6d, ``build/signoff/csi_top``; top_eco_8's run kept in
  ``build/signoff/csi_top_eco8``): SIGNOFF OPEN with 28 checks passed and
  only levels open. Setup +0.3 ps at SS, +122.4 ps at TT, +176.7 ps at FF;
  hold +8.1 ps at FF, +13.9 ps at TT, +19.3 ps at SS. clk's registers at
  445.0 ps mean at SS, skew 56.3 ps, port skew 37.3 ps, clock-pin slew
  54.4 ps at TT; the AXI registers' mean 438.9 ps at SS (399.6 ps on
  top_eco_8). Routing, lvs, drc (3 of 3), ir (1.21% on VDD, 1.24% on VSS)
  and the rest pass. 26,849 cells, 4,028.0 um2, 65.8% of the core used.
- Project checks (``make project-checks-timing
  TIMING_BUILD=build/timing_eco9``, scripts of commit b7ebfc9): the clock
  verdict passes, skew across the hierarchy 81.0 ps at SS and 63.3 ps at
  FF, latency up to 533.1 ps (top_eco_8: 110.1 ps at SS); the AXI
  registers now stand at 464.3 to 469.5 ps at SS, after clk's earliest
  flip-flop (452.2 ps, in u_tile_2). Flat: SS func setup -5.8 ps on four
  endpoints (rpt_ready into the report's data gate -5.8 ps, ld_tile[1] into
  a FIFO gate of u_tile_0 -4.0 ps, ch_valid into cfg_skip_fraction[6]
  -2.7 ps, ch_data[2] into ld_data[5] -0.1 ps), hold met (+24.5 ps SS,
  +7.0 ps FF). Model to flat: worst +58.5 ps at SS and +36.6 ps at FF,
  16,148 checks over 10 ps.
