=======================================================
Clock edits in the top's ECO stage (b76d3c4 to a9804c3)
=======================================================

Runs top_eco_5 and top_eco_6 start from the routed database of top_route_15
(``runs/top_quant_df9dad3.rst``) with the ECO stage of commit 578f123
(top_eco_5) and of commit a9804c3 (top_eco_6). Floorplan, placement, clock
tree and detailed route are those of top_eco_4; only the ECO stage ran
again. Neither run became the hand-off: commit f86aaba put the ECO stage
back to that of commit 9ca02b0, and top_eco_4 stays the top's layout.

Causes found on top_eco_4
=========================

Probes in OpenSTA on top_eco_4's hand-off (its SPEF of each corner, the
sign-off SDC with ``SIGNOFF_MODE = func``, one corner loaded; script kept
outside the repository) gave setup
-12.0 ps (TNS -74.0 ps) at SS and hold +6.0 ps at FF, the sign-off's own
figures, and clock-pin slew up to 156.9 ps at TT.

- Clock-pin slew: seven leaf buffers of wideband entries (14, 8, 1, 15, 5,
  and 9 and 11 near the limit) stood at x = 690 to 694 um, east of tile 7's
  register file (x = 679 to 688 um), and every one of their registers at x
  = 667 to 676 um, west of it. The pair buffer of tiles 4 and 5 (a BUFx16f
  at x = 458.7 um driving seven loads, 52 fF) reached tile 4's pin 107 um
  away at 137 ps at TT; the pair buffer of tiles 0 and 1 reached tile 0's
  pin 83 um away at 84 ps.
- Setup: the 143 registers that the sign-off counts as port registers of
  ``clk`` lay at 426.3 to 474.2 ps at SS (mean 457.2 ps without derates):
  the report's output registers about 31 ps before the mean, the bus
  register's up to 17 ps after it. The bus register's own inputs had 76 ps
  of hold slack or more at FF and its outputs 92 ps of setup slack or more
  at SS, so a stage of about 30 ps of useful skew fits in both, and the
  report registers stay within the 50 ps that the sign-off allows.
- Hierarchy skew: the AXI registers reached 388.8 to 393.4 ps at SS, 16 ps
  before the earliest core register, since the clock stage lines the AXI
  tree up on the placement estimate and routing slowed the core's trunk.

Changes
=======

``flow/top/clock_eco.tcl``, sourced by the ECO stage before its repair, on
the extracted wires of the routed top:

1. A leaf buffer whose registers all lie more than 5 um from it, one of
   which sees more than 60 ps at SS, moves to the median of its registers
   (five on top_route_15's wires: entries 14, 15, 1, 5, 8).
2. A tile clock pin over 60 ps at SS gets a BUFx16f of its own in the pin
   channel 3 um below it (tiles 0 to 5).
3. BUFx4 buffers go ahead of the AXI tree until its registers' mean is
   within 15 ps of the core registers' mean, the clock stage's aim (two
   buffers, 367.4 to 432.6 ps against 418.0 ps in the stage's own count).
4. One BUFx4 goes ahead of the bus register's clock gate, and one ahead of
   each leaf's bus register flops that the gate does not clock (three
   leaves, 18 flops).

The ECO stage itself (``flow/top/eco.tcl``, ``flow/top/eco_extract.tcl``):

- The extraction runs in a session of its own and the stage reads its SPEF
  over placement estimates, so that the nets that the edits and the repair
  change keep a wire model. With the SPEF alone, an edited net had no
  parasitics: in a trial on top_route_15, the buffer at tile 4's pin took
  76 ps off the arrival of every register behind the pair buffer.
- The fillers are removed before any parasitics are set. Removed after
  them, the first buffer of the edits stopped the stage with EST-0104
  (inconsistent parasitics state), three times before the cause was found
  by two trials.
- Cells that the edits moved are legalised: the lock before legalisation
  compared only the master, and the five moved leaf buffers stayed off the
  site grid. That run routed for 45 minutes to 0 violations and then failed
  its final placement check, unsaved; the placement is now checked before
  detailed routing.
- Global routing after the repair: top_eco_5 routed the whole top globally
  again with the route stage's settings (0 overflow markers), in place of
  the incremental router; top_eco_6 went back to the incremental router.

Results
=======

Each run's repair inserted 116 hold buffers and resized 47 cells (45 of
them to another threshold voltage), against 309 and 104 in top_eco_4; both
routed to 0 violations. The probes are the ones described above, on each
run's hand-off SPEF.

===============================  ===============  ===============  ===============
Figure                           top_eco_4        top_eco_5        top_eco_6
===============================  ===============  ===============  ===============
ECO stage, s                     about 3,900      2,682            2,986
setup at SS (probe)              -12.0 ps,        -89.7 ps,        -60.0 ps,
                                 TNS -74.0 ps     TNS -1,346 ps    TNS -493 ps
hold at FF (probe)               +6.0 ps          -11.5 ps         -10.1 ps
hold at SS / TT (probe)          +15.0 ps /       -3.3 / -6.1 ps   -4.6 / -5.7 ps
                                 not probed
clock-pin slew at TT, worst      156.9 ps,        53.7 ps, none    55.9 ps, none
                                 37 pins over     over             over
port registers of clk at SS,     426.3 to 474.2   427.4 to 464.5   426.7 to 458.7
arrival (mean)                   (457.2) ps       (447.4) ps       (447.5) ps
===============================  ===============  ===============  ===============

The probe counts the eight tile clock pins and every flip-flop, 4,536 pins
(the sign-off 4,528); on top_eco_4 it found 37 pins over 60 ps at TT where
the sign-off found 33, with the same worst pin and value.

What the runs showed:

- The clock edits do what they aim at: no register or tile clock pin is
  over 60 ps at TT in either run, and the port registers of ``clk`` stay
  within 21 ps of their mean (the sign-off allows 50 ps).
- top_eco_5: with the whole top routed globally again, nets that no edit
  touched took other routes than the extraction that the repair had
  timed. The worst path starts at ``u_quant/p0[18]``, whose output net (same
  seven loads, same places) grew from 35.3 um to 82.8 um; its QN rose in
  295 ps at SS.
- top_eco_6: the worst paths are again the channel port's paths into the
  bus register (``ch_data[47]`` to ``ld_data[38]``, -60.0 ps). The buffer
  at tile 4's pin took the long wire off the pair buffer's net, so the
  pair's tap for the loader's band (``clk_tap_4``) now switches 33.6 ps
  earlier (1,186.1 ps on the capture edge at SS on top_eco_6's hand-off
  SPEF, against 1,219.7 ps on top_eco_4's sign-off SPEF); with the
  useful-skew stage on top, the bus register's flops are still clocked at
  392.1 ps (399.4 ps on top_eco_4), while the input budget's reference
  register is at 443.8 ps (439.3 ps). The stage measured the edits on
  placement estimates of the changed clock nets, which did not show this.
- In both runs hold repair on the placement estimates under the SPEF put in
  116 buffers and left hold misses of 10 ps at FF at ``u_select`` (score to
  best score) and at the AXI registers, which top_eco_4's repair (309
  buffers, with no parasitics at all on the nets that it changed) had
  covered.

Next
====

- Keep the leaf moves and the tile-pin buffers, and measure the trunk after
  them before the useful skew: either route the changed clock nets in
  detail before the repair (then extract again), or let the clock stage
  place the tile-pin buffers, so that the line-up and the port budgets see
  them on the routed trunk.
- Size the bus register's useful skew against the input budget's
  reference after those edits, and give hold repair the margin that the
  estimates lost (the misses of 10 ps at FF above).
