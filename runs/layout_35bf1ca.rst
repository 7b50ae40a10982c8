==============================================================
Tile laid out and signed off again, top stopped before routing
==============================================================

The RTL of commit 6a044c9 mends three defects: a sweep whose only rotations
are of the pairs (2,3) and (1,3) ended the subband, STATUS missed a report
whose last word went out at the first edge of a core reset, and COEFF is now
judged when it arrives. Items 1 and 3 change ``csi_tile``, so the tile was
laid out again; commit 35bf1ca then changed the top's report port (below).
Both levels ran with ``make tile THREADS=8`` and ``make top-gds THREADS=8``
from an empty build folder on 2026-12-28.

Tile (RTL 6a044c9)
==================

The floorplan, pins and flow are unchanged. Stage figures from the make log
(SS, func)::

    tile: synthesis: 40430 cells (156% of the planned 26000), 5033.7 um2, 4256 flops
    tile: report: cells 40052, ... utilization 58.2%          (place)
    tile: report: setup WNS -24.7 ps, TNS -299.4 ps           (place)
    tile: report: setup WNS 9.3 ps ... hold WNS 9.8 ps        (clock tree)
    tile: report: cells 42478, ... utilization 61.3%          (global route)
    tile: route: 0 violations after detailed routing          (1613 s)
    tile: report: setup WNS 10.4 ps ... hold WNS 5.9 ps       (ECO, nothing to repair)
    tile: report: clock clk at slow, 4256 registers, mean insertion 222.6 to 263.0 ps, spread 40.4 ps

``signoff run signoff/csi_tile.toml -j 5 --record`` (signoff 1.6d,
build/signoff/csi_tile, 31 minutes) ends SIGNOFF OPEN: 25 checks pass and
two are open, as on the former layout.

==========================  =====================  =====================
Figure                      RTL 9b597c1 layout     RTL 6a044c9 layout
==========================  =====================  =====================
Cells, synthesized          40,442                 40,430
Cells, routed               42,946                 42,478
Utilization after routing   61.7%                  61.3%
Setup slack, func SS        +21.0 ps               +9.2 ps (chain output)
Hold slack, func FF         +7.0 ps                +6.5 ps
Register clock mean at SS   216 to 268 ps          222.6 to 263.0 ps
Static IR drop              0.28%                  0.25% (VSS), 0.24% (VDD)
Power, workload at TT       10.76 mW               10.75 mW
Report cycles, CMUL 1       40,976                 41,614
Subband cycles, CMUL 1      19,719                 19,889
==========================  =====================  =====================

The port skew of clk reads 19.6 ps at SS against 50 ps. Gate simulation
passes all ten runs on the synthesized and the final
netlists from four starts; coverage is 100% of 1,103 lines and 501 branches.
The open checks:

- mutants: 80% of 30 (24 caught, 3 proved equivalent), control 85%; the
  same six survivors as before, at the shifted lines csi_beam 171,
  csi_tile_mem 133 to 135, csi_tile_ctrl 372 and csi_cordic 305.
- rtl: 273 of 4,240 registers and ``mem_ren`` reported as differing (278 of
  4,244 before), with 54 RTL and 35 netlist registers unpaired; the same
  pairing fault as in the ``tool:`` row. equiv passes (5 of 5).

The report and subband cycles rose by 1.6% and 0.9%: the subbands whose
sweeps rotate only (2,3) or (1,3) now run the sweeps the specification asks
for.

Top (RTL 35bf1ca)
=================

The first top placement on RTL 6a044c9 (build log of that session, not
kept) read -103.0 ps at SS from ``core_rst_n_q`` through the reset buffers
to the AND gate in front of ``rpt_valid``: the register stands beside the
``rst_n`` pin at x = 372 um, the port on the east edge at x = 744 um, and
the port's output delay of 550 ps leaves 450 ps. Commit 35bf1ca takes the
port from its own register, whose reset also samples the ``rst_n`` pin, so
the port still falls from the first edge that samples a core reset. On the
global routes of this run that register reaches ``rpt_valid`` with +145.7 ps
and takes ``rst_n`` with +10.9 ps (SS, before hold repair).

=============  ===================================  ========  ===========  ======
Run            Stage                                WNS (ps)  TNS (ps)     Hold
=============  ===================================  ========  ===========  ======
top_place_14   place, ideal clocks                  -158.3    -2,147.9
top_cts_9      clock tree, placement estimate       -266.1    -15,232.0    +6.2
top_route_22   route stage, global routes           -105.7    -2,297.5     -22.1
top_repair_7   hold repair, global routes           -99.7     -2,018.4     -6.1
=============  ===================================  ========  ===========  ======

The detailed route stage refused to start (``global route not ready for
detailed routing``: the bound is -70 ps with the ECO stage to follow), and
the run was stopped there. Overflow was 0.

The worst path after repair runs from ``core_rst_n_q`` (x = 385 um) along
370 um of reset buffers to the loader at the west edge (x = 15 um), through
its beat logic, and back 250 um to the bus register ``cfg_skip_fraction[8]``
at x = 270 um: 400 ps of reset tree, 190 ps of logic and 330 ps of wire.
``ch_ready`` (west edge, x = 0) reads -35.6 ps on the same reset tree.
Before hold repair the worst endpoint was a wideband entry's clock gate
(-266.1 ps at the clock tree), which the route stage's repair took to
-85 ps. Paths from the reset register to the west end of the band are the
cause to mend before the next top layout; this run did not try a fix.

Top (RTL 3b78b3f)
=================

With the loader's own reset register the same flow (``make top-gds
THREADS=8``, the tile views of RTL 6a044c9) gave:

=============  ===================================  ========  ===========  ======
Run            Stage                                WNS (ps)  TNS (ps)     Hold
=============  ===================================  ========  ===========  ======
top_place_15   place, ideal clocks                  -39.4     -193.7
top_cts_10     clock tree, placement estimate       -104.1    -1,703.9     +6.5
top_route_23   route stage, global routes           -92.4     -1,239.7     -39.1
top_repair_8   hold repair, global routes           -222.4    -3,210.4     -15.5
=============  ===================================  ========  ===========  ======

Placement's worst path is now inside the quantizer (``p_mode[2]`` to
``s_value[47]``), and the reset paths to the loader have left the top of
the list. Overflow was 0. Hold repair then broke setup: it put a BUFx2
(``u_report/hold8408``) on the ``rpt_ready`` net after the input buffer,
where it drives 27.2 fF with 227.6 ps of slew, and the path from
``rpt_ready`` (input delay 550 ps) into the enable of the report's data
gate reads -222.4 ps. The repair stage repairs hold without a setup margin
(its header gives the reason). The detailed route stage again refused to
start.

The repair stage now ends with a setup repair on the new global routes'
estimate, inside an incremental global route, with no margin and 20
passes. Rerun from the same clock-tree and route databases (top_repair_9,
``make top-repair THREADS=8``, 147 s) it resized 256 cells (222 of them to
a faster flavour) and inserted 2 buffers: setup -33.3 ps (TNS -48.4 ps, 4
endpoints, worst ``core_rst_n_q`` into ``u_mem_port_0``'s read-data gate),
hold -15.5 ps as before, on a scan-input path between two wideband queue
entries at FF whose capture group is clocked 72 ps after the launch. The
gate of detailed routing asks hold above -15.0 ps when the ECO stage
follows, so detailed routing was not started; that path and the gate's
bound are left for the next top layout.

What was not run
================

The top was not routed, so its sign-off, hand-off views, the project's
timing checks (flat, model-to-flat at SS, TT and FF, clock) and the tile
picture's top companion were not run on this RTL. The top figures in the
README stay those of top_skew_1 on RTL f00255d.
