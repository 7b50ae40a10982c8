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

Not run
=======

The AXI reset register sits beside its port in the middle of the south
edge, 270 um from the AXI tree. The ECO stage moves it to the AXI slave; the
placement does not guide it yet.
