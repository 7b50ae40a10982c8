============================
Sacele-CSI integration notes
============================

``csi_top`` is the Type II precoder search engine of the modem, a hard block
of 744.444 x 177.930 um in ASAP7 for a 1.0 GHz core clock. Eight placed copies
of the hardened tile ``csi_tile`` (``u_tile_0`` to ``u_tile_7``) sit in a row
along its north edge, and the band below them holds the ten SRAMs and the top
logic. You place ``csi_top`` in the chip as one macro. Its layout already
contains the tiles, and the tile's own views are handed over so that you can
time the hierarchy and check it flat. The ports, registers and resets are
given in *Sacele-CSI ports and registers*, the design in *Sacele-CSI
specification*.


Hand-off files
==============

Make writes every file below under ``build/`` from a clean checkout, except
the top's constraints, which are part of the checkout.
``make tile`` builds the tile to its GDS and views. ``make top-gds`` then
builds the top through its ECO, fix, skew and swap stages to its GDS. The top's stages
read the tile's views and GDS, so the tile must be built first.
``make signoff`` does both and runs sign-off and the project's checks on each
level.

.. list-table::
   :header-rows: 1
   :widths: 48 16 36

   * - File
     - Target
     - Content
   * - ``build/csi_top/final/csi_top.gds``
     - ``top-gds``
     - top layout, with the cells and the tile layout merged in
   * - ``build/csi_top/final/csi_top.v``, ``csi_top_slow.spef``,
       ``csi_top_typical.spef``, ``csi_top_fast.spef``, ``csi_top.def``,
       ``csi_top.odb``
     - ``top-final``
     - top netlist without taps and fill, parasitics, layout database
   * - ``constraints/csi_top_func.sdc``, ``csi_top_shift.sdc``
     - (checkout)
     - top constraints by mode
   * - ``build/csi_tile/final/csi_tile.gds``
     - ``tile-gds``
     - tile layout
   * - ``build/csi_tile/final/csi_tile.v``, ``csi_tile.spef``
     - ``tile-final``
     - tile netlist, and its parasitics for every corner
   * - ``build/csi_tile/csi_tile.lef``
     - ``tile-views``
     - tile abstract
   * - ``build/csi_tile/views/csi_tile_<corner>.lib``,
       ``csi_tile_<corner>_early.lib``
     - ``tile-views``
     - tile Liberty views at SS, TT and FF (``slow``, ``typical``,
       ``fast``), and the early twin of each for hold
   * - ``build/csi_tile/views/csi_tile_<corner>_clock.txt``
     - ``tile-views``
     - the tile registers' mean clock arrival against the clock transition
   * - ``build/csi_tile/views/csi_tile.sdc``
     - ``tile-views``
     - the tile's resolved functional constraints

ASAP7 has one set of extraction rules, so the top's three SPEF files hold the
same parasitics. The top's netlist instantiates ``csi_tile`` and the SRAM
macros as cells. The kit has no layout of the memories, so their cells in the
top's GDS are empty. The flow writes no resolved copy of the top's
constraints. Both of its SDC files source the procedures of the sign-off
command (``at_mean_arrival``), so read them where that command is installed.

The SS view session writes the abstract from the final tile. Note that
``make tile-abstract`` (in CI) writes the same file from the placed tile
whenever the placement changes, so take it after ``make tile-views``.


Tile views
==========

Each corner's Liberty view is written in an OpenROAD session of its own
(``flow/csi_tile/views.tcl``) from the final layout and its SPEF. With several
corners loaded, the fast view would take the slow clock-to-output delays. The
sessions read a copy of the functional SDC without ``set_driving_cell``,
because ``write_timing_model`` would otherwise count the clock port's driver
into every arc. The resolved SDC is written from the same copy, so it has no
driving cells either.

=========================== ================================== ==================================
Arcs                        Table                              Measured
=========================== ================================== ==================================
setup and hold at inputs    clk transition 20 to 110 ps by     with the tile SDC's 5% derates,
                            data transition 5 to 320 ps        since the top adds none to a check
clock to output             clk transition 20 to 110 ps by     late and without derates, since
                            load 1 to 96 fF                    the top derates them as any cell
min and max clock tree path scalar                             from an ideal edge
=========================== ================================== ==================================

Beside each view, ``csi_tile_<corner>_early.lib`` is an early twin (library
``csi_tile_<corner>_early``) whose clock-to-output arcs are the early delays.
Everything else is the same as in the view. Read it with ``-min`` for hold,
as the top's own flow does::

    read_liberty -corner slow build/csi_tile/views/csi_tile_slow.lib
    read_liberty -corner slow -min build/csi_tile/views/csi_tile_slow_early.lib

``csi_tile_<corner>_clock.txt`` tables the tile registers' mean clock arrival
after the tile's ``clk`` pin against the transition at that pin, from 0 to
140 ps. At SS it reads:

=================== ==========================
clk transition (ps) Mean register arrival (ps)
=================== ==========================
0                   225.0
50                  238.5
80                  244.3
=================== ==========================

The top's clock stage reads the SS table at each tile pin's transition. Each
tile's registers then count as one group at the pin's arrival plus that mean,
beside the top's clock gates and register taps, and every group is lined up
with the latest one.
Do the same if you rebuild or extend the tree. The view's
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs give only the
earliest and the latest register at an ideal edge. Their midpoint lies about
6 ps before the mean with an ideal edge at SS and 20 to 26 ps before it at the
50 to 80 ps that the trunk brings to the pins, so don't balance to it.


Clocks and modes
================

============ ================================================ ==============
Clock        ``func``                                         ``shift``
============ ================================================ ==============
``clk``      1.0 ns                                           10 ns
``axi_aclk`` 2.0 ns, rising with every second ``clk`` edge    10 ns, aligned
============ ================================================ ==============

Both clocks must come from one PLL and arrive edge-aligned at their pins in
the middle of the south edge. The constraints time them as one synchronous
system, and no crossing between them has a synchronizer. Every mode carries
30 ps of setup and 8 ps of hold uncertainty and a 5% derate on cells and nets
either way, and the SRAMs 10%. The corners are SS (0.63 V, 100 C), TT and
FF, and sign-off reads the tile view of each. In ``func`` sign-off holds ``scan_en`` at 0. In
``shift`` it holds ``scan_en`` at 1 and runs both clocks at 10 ns.

The specification allows 595 ps of insertion delay from the top's clock port
to any flip-flop and 100 ps of skew across the hierarchy, both clocks
together. Within the tile the limits are 350 ps from its pin and 80 ps.


Resets
======

Both resets are active low and synchronous to their own clock. ``rst_n`` must
stay low for at least 16 ``clk`` cycles and ``axi_aresetn`` for at least 8
``axi_aclk`` cycles (16 ``clk`` cycles). The top registers ``rst_n`` once and
each tile once more, so the tiles leave reset one cycle after the top. Either
reset may be asserted alone, and no port accepts a transfer while the logic
behind it is in reset. What each reset clears is given in *Sacele-CSI ports
and registers*, section Resets.


Port budgets
============

An input budget is the time that the outside may take from a clock edge to
the port, and an output budget the time that the outside needs from the port
to the next edge. Every budget counts from the mean clock arrival of the top's
registers of that clock at SS, not from the clock pin, and every minimum is
0 ps. Sign-off reads that mean on the final layout, and the table Targets and
results of the README gives the current figure.

========================================== ========= ======== ===========
Ports                                      Direction Clock    Budget (ps)
========================================== ========= ======== ===========
``ch_valid``, ``ch_data``                  in        clk      400
``ch_ready``                               out       clk      400
``rpt_ready``                              in        clk      550
``rpt_valid``, ``rpt_data``, ``rpt_last``  out       clk      550
``s_axi_`` inputs                          in        axi_aclk 900
``s_axi_`` outputs                         out       axi_aclk 900
``rst_n``                                  in        clk      500
``axi_aresetn``                            in        axi_aclk 500
``scan_en``, ``scan_in``                   in        clk      500
``scan_out``                               out       clk      500
========================================== ========= ======== ===========

In ``shift`` every port has 2,500 ps either way. Every input, the clocks
included, is driven by a ``BUFx4_ASAP7_75t_R``, and every output is loaded
with 4 fF (8 fF on ``rpt_``).


Floorplan
=========

======== ================= ================ ==================================
Level    Die (um)          Core (um)        Pins
======== ================= ================ ==================================
csi_top  744.444 x 177.930 740.124 x 173.61 west and east on M4, south on M5
csi_tile 80.514 x 119.61   78.354 x 117.45  west and east on M4, south on M5,
                                            supplies on M6
======== ================= ================ ==================================

The top's west edge carries ``ch_``, ``s_axi_`` and ``scan_in`` below the tile
row, and its east edge ``rpt_`` and ``scan_out`` above the 256x64. The clocks,
the resets and ``scan_en`` lie within 5 um of the middle of the south edge
(x = 372.222 um). Each tile carries its 85 chain and scan pins at the same
offsets on its west and east edges, and its SRAM, loader, command and clock
pins on the south edge.

Every tile is placed R0 at y = 56.160 um, and their x origins from
``u_tile_0`` to ``u_tile_7`` are 6.000, 92.496, 178.992, 265.536, 352.032,
484.848, 571.344 and 657.840 um.

The keep-out for the process and temperature monitor lies between
``u_tile_4`` and ``u_tile_5``, from x = 438.570 to 478.854 um and
y = 56.160 to 175.770 um (half a tile wide, the row's full height).
``csi_top`` places no cells in it and no wires on M1 to M5. Its own M6 and M7
wires and its M8 and M9 straps may cross it.

The tile routes its signals on M1 to M5, and its grid uses M1, M2, M5 and M6.
Its abstract blocks M1 to M6 over the whole tile. The top routes signals on
M2 to M7 and its clock trunk on M5 to M7. M8 and M9 carry the chip's grid,
and the layers up to M7 over ``csi_top`` belong to the block.

The supplies are ``VDD`` and ``VSS``, in one domain. They enter from bumps on
M9 in four rows at y = 25, 75, 125 and 175 um, ``VDD`` centred at
x = 25 + 50i um (15 a row) and ``VSS`` at x = 50 + 50i um (14 a row). Each
16 um pad feeds the M9 straps of its own net beneath it. The top's grid joins
the tiles' M6 straps through M7. Static IR drop is limited to 2% per rail,
split into 0.5% inside the tile and 1.5% in the top from the bumps to the tile
straps, because the two levels' drops add. The analysis assumes 4 mW for each
two-port SRAM and 3 mW for each of the other two.


Scan
====

The top has six chains on ``scan_in[5:0]`` and ``scan_out[5:0]``, shifted at
10 ns with ``scan_en`` high. ``scan_en`` is also the test enable of every
clock gate, and the design has no other test control. Hold it low in
``func``.

======= ========================================================================
Chain   Path
======= ========================================================================
0 to 3  ``scan_in[c]``, chain c of ``u_tile_0`` to ``u_tile_7``, ``scan_out[c]``
4 and 5 top flip-flops, 2,264 each (``make scan-top`` on the routed top)
======= ========================================================================

Each tile chain holds 1,064 flip-flops, so chains 0 to 3 hold 8,512. Chains 4
and 5 pass between ``clk`` and ``axi_aclk`` flip-flops without a lockup latch,
so both clocks must run on the same edge in ``shift``.


Caveats
=======

The SRAMs have a typical-only Liberty, which the constraints derate by 10%.
Every timing figure that rests on them is an estimate, and so is the IR drop,
which uses the assumed macro powers.

Sign-off reads one Liberty file per corner for the tile. It therefore times
hold at the tile's outputs with the late clock-to-output arcs, which can show
more margin than the tile has. The project's flat timing check
(``make project-checks-timing``, described in *Timing across the hierarchy*)
covers hold with the real tile netlist and SPEF in all eight copies.

The design is not signed off yet. The table Targets and results of the README
lists every target that is still open with its latest figure.
