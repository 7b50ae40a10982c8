============================================================
Tile pin buffers and leaf moves in the clock stage (e944cd1)
============================================================

The top was run again from its clock stage with the flow of commit e944cd1,
on the placement of top_eco_4 (``runs/top_quant_df9dad3.rst``), whose
floorplan, netlist and tile views it keeps. Runs top_cts_6, top_route_16
(route stage), top_repair_4, top_route_17 (detailed route) and top_eco_7.

Causes
======

Found on top_eco_4 with OpenSTA probes (one corner loaded, the sign-off SDC,
each corner's hand-off SPEF; scripts kept outside the repository) and by
reading the routed wires of the trunk:

- The clock stage gives the wide rule to clock nets that drive only buffers.
  A pair buffer drove its two tile clock pins as well as its taps, so the
  nets of pairs 01, 23 and 45 took the normal rule and ran on M2 to M4
  (pair 45: 84 um of M2, 84 um of M4, 12 um of M6). Tile 4's pin, 107 um
  from its pair buffer, saw 137 ps of slew at TT, tile 0's 84 ps, and
  tile 4's taps 143 ps at SS. Only pair 67, whose tile pins had a line-up
  buffer each, ran on M6.
- The builder placed the leaf buffers of wideband entries 14, 8 and 1 at
  x = 687.6 um, on tile 7's register file, and legalisation took them to its
  east side while all their registers stand west of it (29 register clock
  pins over 60 ps at TT).
- The channel port's path into the bus register reads -12.0 ps at sign-off;
  its budget counts from the registers' mean taken late while the register
  is taken early, which costs about 43 ps of derate on its own. A session
  with both corners loaded (as in the flow) reads the same path 11 ps better
  than sign-off's one corner (-5.3 against -16.2 ps on top_route_15's
  wires): the mean that the port budget counts from comes out lower.

Changes (commit e944cd1)
========================

``flow/top/cts.tcl``:

1. Each tile clock pin gets a BUFx16f 3 um below it on its pair's net, so
   every trunk net drives only buffers and takes the wide rule (213 trunk
   nets against 166).
2. A leaf buffer of the builder whose nearest register is more than 5 um
   away moves to its registers' median before the line-up (91 moved).
3. More than eight sibling clock gates get a BUFx12f join, not a BUFx4 (the
   sixteen wideband entry gates had 113 ps of slew at SS).
4. The delay chains ahead of a slice's ungated-register tap stand in the pin
   channel beside the tile pin. In the first try they stood at the tap: nine
   buffers at one spot of the quantizer overflowed a global routing cell by
   one track, and each repeater of the route stage's repair then ran the
   incremental router over the whole grid (no progress in 18 minutes, where
   the stage had taken 11 in all). That run was stopped.
5. The memories' clock buffers may hang on the line-up's chain nets. In the
   first try, with only the taps' nets to choose from, five memories were
   clocked 130 to 154 ps ahead of their registers; now 57 to 95 ps, and
   u_mem_port_5 129 ps.
6. The bus register is clocked 20 ps after the registers' mean on the
   placement estimate (three buffers).

``flow/top/eco.tcl``: before the repair, buffer stages (BUFx2) go ahead of
the bus register's clock gate, or of its ungated flops on a leaf, while the
worst setup slack at their data inputs on the extracted wires is under
20 ps and their outputs keep more than 55 ps.

``flow/top/droute.tcl``: detailed routing starts within 60 ps of setup on
the global routes when the ECO stage follows (TOP_ECO, on by default), and
within 25 ps otherwise. The route of top_eco_4 had needed TOP_TRIAL_ROUTE=1
past the 25 ps gate, so a plain ``make`` stopped there.

Figures
=======

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Stage
     - top_eco_4 flow
     - this run
   * - Clock stage, placement estimate
     - 94 line-up buffers; setup -123.7 ps, hold +4.7 ps
     - 134 line-up buffers; setup -134.7 ps, hold +8.0 ps (top_cts_6)
   * - Route stage, global routes
     - setup -56.4 ps
     - setup -54.9 ps, hold -20.5 ps, no overflow (top_route_16)
   * - Hold repair, global routes
     - setup -58.9 ps, hold -57.3 ps before repair
     - setup -49.7 ps (TNS -874.8 ps), hold +3.9 ps, 622 hold buffers, no
       overflow (top_repair_4)
   * - Detailed route
     - 18 passes, 0 violations
     - 3,453 s (top_route_17)
   * - Probe on the detailed routes (SS, TT, one corner each)
     - setup -12.0 ps after the ECO; clock-pin slew up to 156.9 ps at TT,
       37 pins over 60 ps
     - setup -23.3 ps at SS before the ECO (TNS -46.0 ps, the bus
       register's cfg_skip_fraction flops); clock-pin slew up to 39.0 ps
       at TT and 53.7 ps at SS, no pin over 60 ps; port registers of clk
       466.8 to 507.0 ps at SS (mean 487.4 ps), of axi_aclk 422.9 to
       427.8 ps

ECO stage
=========

The first ECO try (flow of commit e944cd1) put ten BUFx2 stages of useful
skew ahead of the bus register's clock: one ahead of its clock gate (inputs'
worst slack on the extracted wires -7.6 to +8.1 ps, outputs 59.0 to
41.1 ps) and nine ahead of its ungated flops on three leaves (inputs -8.5,
-15.4 and -29.8 ps to +21.9, +28.6 and +33.8 ps). The stage's cell
snapshot was taken after those buffers went in, so they were held locked
where insert_buffer had put them, off the sites. Its detailed route ended
its 20 passes with 29 violations (26 shorts, 3 spacing, all on M1 at those
buffers), and the placement check after fill failed (DPL-0033, ten cells off
the sites) after 60 minutes with no database saved.

Commit a5f073d takes the snapshot before the edits, locks only the cells
whose master and place are both unchanged, checks the placement before the
route, and adds a fix stage after the ECO (``flow/top/fix.tcl``) that moves
the cells around any violation left apart, routes their nets again and
copies the database when there is none. The second try (top_eco_7) passed
its placement check before routing, with 193 new, resized or moved cells.

Results (top_eco_7)
===================

The second ECO try took the bus register's inputs from -7.6, -8.5, -15.4
and -29.8 ps to +8.1, +21.9, +28.6 and +33.8 ps of setup slack on the
extracted wires, with one, two, three and four BUFx2 stages (ten in all);
its route ended after 12 passes with no violation. The hand-off read setup
-10.9 ps (TNS -22.9 ps) at SS and hold +8.7 ps at FF.

``signoff run signoff/csi_top.toml --only clocks,slack`` on it (signoff
1.6d, build/signoff/top_eco7_timing):

- clocks OPEN, 14 of 16 items: clock-pin slew at TT 54.5 ps at most, 0 of
  4,528 pins over 60 ps (top_eco_4: 156.9 ps, 33 over). Port skew of clk
  81.5 ps at SS (u_loader/cfg_skip_fraction[6] at 526.9 ps, mean 445.4 ps,
  17 of 143 port registers over) and 58.2 ps at TT (7 over), against 50 ps;
  44.3 ps at FF passes. The ECO's skew loop bounds the stages by the
  inputs' and outputs' slack only, not by the distance from the mean. The
  AXI registers' mean is 399.6 ps at SS against clk's 445.4 ps.
- slack OPEN, 35 of 36 items: setup -10.9 ps at SS in func,
  u_quant/p_mode[0] to u_quant/s_value[47], 3 endpoints, 22.9 ps in all.
  The channel port's paths into the bus register meet setup.

``--only routing,lvs,ir`` on the hand-off before the fix stage had rerouted
anything (build/signoff/top_eco7_layout): lvs FAIL, three nets open
(net9092, net9095 and u_loader/u_payload_gate/net9091, between skew
buffers and at the payload gate's clock pin). The skew buffers go in before
the ECO's incremental global route starts, so their nets had no guides,
and the route from guides counted no violation while leaving them open.
The fix stage now routes the skew buffers' 14 nets again (11 had wires, 3
had none).

``--only routing,lvs`` after the fix stage (top_fix_1,
build/signoff/top_eco7_fix): the corner-spacing marker is gone (routing 5
of 6 items), but the same three nets are open in both checks. The fix stage
destroyed the wires of 11 of the 14 nets; the three open ones had none, so
``global_route -end_incremental`` took them as unchanged and gave them no
guides, and the detailed route again counted no violation.

Two more runs of the fix stage on top_eco_7 followed: one connected a load
of each unwired net again, so that the incremental route would take it as
changed, and one also legalised the ten skew buffers apart with a site of
padding on each side. In both the three nets ended with neither guides nor
wires (read from the database), while the router counted no violation; the
cause is not yet known. The hand-off after them read setup -10.9 ps at SS
and hold +8.5 ps at FF in the final stage's report; the sign-off checks
were not run again on it.
