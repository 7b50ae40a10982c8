=====================================
Top drawn clock trunk and bus register
=====================================

Runs top_place_9, top_cts_2 and top_route_8 were made on the tile's final
views (insertion 186.9 to 250.2 ps at SS from its clock pin) with the flow of
commits 2ed1d8f and e64a5af.

Cause
=====

After the clock tree of top_cts_1 and the global route of top_route_6, the
worst setup path ran from the loader's ``ld_valid`` register to tile 7::

    u_loader/ld_valid$_SDFF_PN0_/CLK   720.4 ps  (launch, builder's tree)
    u_tile_7/clk                      1284.1 ps  (capture, drawn trunk)
    slack                             -197.1 ps

The builder's own tree had spread the top's registers over 410 to 746 ps
on the long band, and clocked the loader 430 ps after tile 7's pin. The
700 um wire to tile 7 then had to fit in what was left of the cycle.

Fix
===

The register tree now shares the drawn trunk with the tiles. Each pair
buffer drives the pair's tile pins and, for each tile, a tap for the clock
gates and a tap for the ungated registers in the band below it. The builder
grows only the local trees below the taps and below each clock gate. Each
gate's registers, each slice's ungated registers and each tile's flops are
then lined up with the latest group, by 200 buffers ahead of the gates, taps
and tile pins. The trunk and local trees are LVT.

The loader's output register is placed at the midpoint of the tiles'
``ld_valid`` pins (x = 360 to 384 um), so that no bus wire is longer than
about 350 um. The first placement left the scan flops' output inverters in
the loader's west region, which sent every bus bit back to the west end
before it went east (setup -457.7 ps after the tree). They now join the bus
register's region.

Setup is repaired on the global routes instead of on the placement
estimate, which takes every wire at 32 ohm/um.

Results
=======

Clock arrivals at SS, each register's mean of early and late arrival, on
the clock-tree estimate (top_cts_2)::

    tile pins                      199.6 to 223.1 ps
    top registers (clk)            378.2 to 460.9 ps, mean 414.7 ps
    AXI registers                  391.8 to 398.0 ps, and the AXI reset register at 531.0 ps
    memory clock lead              54.4 to 116.0 ps

=================================  ======================  ======================
Figure                             top_route_6             top_route_8
=================================  ======================  ======================
Setup WNS / TNS at SS (ps)         -197.1 / -11,691.1      -88.6 / -1,387.5
Hold WNS (ps)                      -61.1                   -50.4
Overflow markers                   2                       2
Worst setup path                   loader to ``u_tile_7``  inside ``u_quant``
=================================  ======================  ======================

The worst path is now a 900 ps adder chain in the quantizer between two
slices' trees (launch 467 ps, capture 425 ps). The worst hold path is a scan
shift path in the wideband queue, whose gated branch read 559 ps on the
global routes against 415 ps for the register before it. The two overflow
markers are single vertical edges at x = 705.7 um beside the 256x64 memory.

Detailed route and hand-off
===========================

The detailed router (``flow/top/droute.tcl``, twelve threads, ten passes)
went from 12,135 violations to 246 in 83 minutes (top_route_9)::

    12135  2890  2690  554  381  313  254  250  246  246  246

========================  ====  ====  ====  ====  ====
Violation                 M2    M3    M4    M5    cuts
========================  ====  ====  ====  ====  ====
Metal spacing             0     2     11    97    0
Short                     12    4     4     23    3
End of line and keep-out  0     7     14    67    2
========================  ====  ====  ====  ====  ====

183 of them involve VDD, almost all on M5 at y = 50 to 56 um, in every
tile's pin channel: the top's M5 straps end at the tile edge beside the
tiles' M5 pins, and the wires into those pins break the end-of-line and
spacing rules against the strap ends. Most of the rest lie in the 24 um
channel between ``u_mem_port_7``'s memory and the 256x64 at x = 700 to
720 um, where both memories' pins face the wideband logic and global routing
already overflowed. Both need a floorplan change (straps kept out of the
pin channel, and a wider or turned memory channel), not more router passes.

The hand-off stage, run from the routed database with ``TOP_ECO=0``,
extracted the wires and gave::

    final: setup WNS -104.7 ps, TNS -887.8 ps at SS
    final: hold WNS -52.2 ps, TNS -4309.1 ps at FF

The worst setup path is now ``ch_data`` into the loader's bus register at
the midpoint: the quarter-scaling logic and 350 um of wire with one long
unbuffered segment (365 ps slew at the register) take 566 ps of the 600 ps
that the port budget leaves. The worst hold paths are scan shift paths
(``SI``) in the wideband queue. The top has 25,875 cells and 3,776 um2 of
cell area besides the memories, taps and fill, and 65.6% of the core is
used.

Sign-off
========

The top's checks were run on this layout as five partial runs side by side
(``signoff run signoff/csi_top.toml --only GROUP``, for drc, logic, timing,
layout with lvs, and function with project), not as one whole run::

    FAIL  setup/func/SS: -0.12567 ns, ch_data[47] to u_loader/ld_data[45]$_DFF_P_/D; 51 of 11988 endpoints miss
    FAIL  hold/func/SS: -0.052246 ns, u_wideband/op1_power[36]$_DFF_P_/QN to u_wideband/g_entry[8].word[36]$_DFF_P_/SI
    FAIL  clocks slew/func/TT: 89.895 ps (at most 60), axi_rst_n_q$_DFF_P_/CLK
    FAIL  lvs shorts: 10 shorts
    FAIL  ir drop/VSS: 4.9321 % (at most 1.5), 34.5 mV at u_quant/u_sram/u_macro

Lock, design, bench, coverage, size, structure, equiv, rtl, crossings,
placement, macros, grid, power, corners, parasitics, sdc, constrained and
exceptions pass. Gate simulation fails at the first edge on an assertion in
the tiles' RTL model (``csi_tile_mem.sv`` line 177). The scan shift check
passes on the routed netlist (six chains).

Not run
=======

The ECO stage (``flow/top/eco.tcl``: hold and setup repair on the
extracted wires, and moving the AXI reset register from the middle of the
south edge to the AXI slave) was not run on this layout, so the AXI reset
register is still clocked about 130 ps after the other AXI registers.
