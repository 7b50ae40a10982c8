# Sacele-CSI

Sacele-CSI is the Type II precoder search engine of a 5G NR handset modem, built
in ASAP7 for 1.0 GHz. For every report it takes sixteen subbands of 4x32 channel
estimates, orthogonalizes each with one-sided Jacobi rotations and a CORDIC,
projects the two strongest right singular vectors onto the 4x oversampled 2D
DFT grid, picks the orthogonal beam group and four beams, and quantizes the
subband coefficients to the Type II codebook. One hardened tile, `csi_tile`,
is placed eight times under the top level `csi_top`, which holds the ten SRAMs,
the loader, the wideband accumulator, the selector, the quantizer, the report
port and the AXI4-Lite registers.

<img src="doc/images/csi_tile_route.png" width="240" alt="csi_tile after detailed routing">

*`csi_tile` after detailed routing (run tile_route_4, RTL 6a044c9): 80.5 x 119.6 um,
chain and scan pins on the west and east edges, SRAM port and clock on the south edge,
routed on M2 to M5 with no violation. Drawn by `make tile-picture`.*

<img src="doc/images/csi_top_final.png" width="800" alt="csi_top as handed off">

*`csi_top` as handed off (run top_swap_2, RTL 3b78b3f): 744.4 x 177.9 um, the
eight tiles along the north edge with the keep-out between `u_tile_4` and
`u_tile_5`, each tile's SRAM below it, the loader's bus register in the middle
of the band, and east of the keep-out the selector, the quantizer with the
64x28, and the accumulator and report beside the 256x64. Drawn by the hand-off
stage and shrunk by `make top-picture`.*

The design is **not signed off**. Both levels are routed to GDS on the
current RTL with their hand-off views.

The tile (RTL 6a044c9, tile_route_4, `runs/layout_35bf1ca.rst`) has its
abstract, three Liberty views, netlist, SPEF and SDC. Its whole sign-off run
(tile_signoff_3, signoff 1.6d) ends OPEN, with 25 checks passed and two open:
tile-level mutants that no port can see at `CMUL_COUNT` 1, and the
RTL-to-netlist comparison, which pairs a recoded state register wrongly (a
`tool:` row; the project's `rtl-ctrl-proof` stands in for that block; tried
again on 2026-12-28, build/signoff/tile_rtl_10, with the same 273 registers).

The top (RTL 3b78b3f, top_swap_2, `runs/layout_3b78b3f.rst`) ends its whole
sign-off run (top_signoff_3, signoff 1.6d) **SIGNOFF OPEN with 28 checks
passed and levels the only open check**, which waits on the tile's own OPEN
run. Setup is met by 0.6 ps at SS and hold by 7.3 ps at SS and 7.5 ps at FF.
Port skew is 40.6 ps against 50 ps and clock-pin slew 56.3 ps at TT against
60 ps. Routing, electrical, LVS, DRC and IR (1.32%) pass. The project's own
physical checks pass but for the tile's utilization (61.3% against 58%).
Flat timing across the hierarchy passes at every corner and mode (setup
+4.6 ps and hold +7.3 ps at SS), and so does the clock check (94.9 ps of
skew at SS). The tile's Liberty views differ from flat timing by up to
+20.5 ps at SS, -12.3 ps at TT and +13.0 ps at FF (**miss** of the 10 ps
target), on scan and chain pins.

Since the RTL freeze, RTL changes carry a reason from a report or a failing
test, named in their commit: the three defects of commit 6a044c9 (each with a
bench run that fails before the mend: `single_pair` and `reset_last_word` at
the top, `late_pairs` and `late_coeff` in `tests/tile`), and the report and
loader reset paths after it, which the top's placement and global routes
showed.

## Documents

| Document | Content |
|---|---|
| `doc/spec.rst` | specification: data flow, exact arithmetic, cycle budget, floorplan, clock, power and verification plan |
| `doc/interface.rst` | ports, registers, word formats, concurrent requests and resets |
| `doc/design_review.rst` | review findings, their fixes and the runs that cover them |
| `doc/verification.rst` | testbench runs, coverage with its exclusions, and mutant results |
| `doc/integration.rst` | hand-off files, tile views, clocks, port budgets, floorplan, supplies and scan for the chip's integrator |
| `doc/checks.rst`, `doc/timing_checks.rst` | the project's own checks beside sign-off, and what each was seen to fail on |
| `runs/` | run table (`runs/runs.csv`) and a record of each run that decided something |

## Targets and results

Figures name the run or commit that gave them. Cycle targets are judged scaled to
two complex multipliers (figure x `CMUL_COUNT` / 2), as the specification's
limits state.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Subband time at two multipliers | 12,500 cycles | 9,945 (19,889 at `CMUL_COUNT` 1) | signoff bench, RTL 3b78b3f (the same on 6a044c9) |
| Report time at two multipliers | 28,000 cycles | 20,807 (41,614 at `CMUL_COUNT` 1; 37,638 to 47,073 over the runs) | signoff bench, RTL 3b78b3f (the same on 6a044c9) |
| Testbench runs | all pass | 10 of 10 pass at both levels; gate simulation passes all ten on the synthesized and final netlists of both levels (the tile from four starts) | signoff bench (RTL 3b78b3f), the whole runs tile_signoff_3 (RTL 6a044c9) and top_signoff_3 (RTL 3b78b3f) |
| Coverage | 90% of lines and branches | tile 100% and 100%, top 99.9% and 99.9% (exclusions in `doc/verification.rst`) | signoff coverage, RTL 6a044c9 (tile) and 3b78b3f (top) |
| Mutants, whole design | 85% of 30, 70% of 20 control | 100% and 90% | signoff mutants of `csi_top`, RTL 3b78b3f |
| Mutants, tile draw | 85% of 30, 70% of 20 control | 80% and 85% (**miss**, survivors unreachable at the ports with `CMUL_COUNT` 1) | whole signoff run of `csi_tile`, tile_signoff_3, RTL 6a044c9 |
| Tile cells | about 26,000 | 40,430 synthesized, 42,478 routed, with `CMUL_COUNT` at its minimum of 1 | tile_synth_8, tile_route_4 |
| Top logic cells | about 14,000 | 21,860 synthesized (20,643 logic cells), 27,531 placed in the hand-off | top_signoff_3 |
| Tile utilization | 58% | 58.2% placed, 61.3% routed before fill (**miss**) | tile_place_13, tile_route_4, project targets check |
| Tile aspect | about 1.5:1 tall | die 80.514 x 119.61 um, core 78.354 x 117.45 um (1.49:1) | tile_route_2 |
| Tile setup and hold, SS, TT, FF, both modes | no violation | setup +9.2 ps (chain output at SS), hold +6.5 ps (FF), func; shift setup +6.9 ns | tile_signoff_3 |
| Tile clock insertion and skew | 350 ps, 80 ps | 222.6 to 263.0 ps mean at SS, spread 40.4 ps; sign-off port registers at 247 ps mean, port skew 19.6 ps at SS | tile_route_4, tile_signoff_3 |
| Tile routing, DRC, LVS | clean | 0 router and 0 DRC violations, LVS pass | tile_signoff_3 |
| Tile static IR drop | 0.5% | 0.25% (1.75 mV, VSS) at 10.75 mW | tile_signoff_3 |
| Top setup at SS | no violation | +0.6 ps at sign-off (TT +123.6 ps, FF +178.1 ps; shift mode +6.90 ns); -35.2 ps on the hand-off before the swap stage (top_signoff_1); flat across the hierarchy +4.6 ps at SS, met at every corner and mode | whole signoff runs of `csi_top`, top_signoff_3 and top_signoff_1; project flat timing on top_swap_2 |
| Top hold | no violation | met at every corner and mode at sign-off: +7.3 ps at SS, +14.9 ps at TT, +7.5 ps at FF; flat +7.3 ps at SS and +7.5 ps at FF | top_signoff_3; project flat timing on top_swap_2 |
| Top clock insertion and skew | 595 ps, 100 ps | sign-off: clk's registers at 466.4 ps mean at SS, skew 87.6 ps, port skew 40.6 ps against 50 ps, clock-pin slew 56.3 ps at most at TT against 60 ps, the AXI registers' mean at 471.9 ps; flat across the hierarchy: 38,577 flip-flops, latency up to 548.9 ps, skew 94.9 ps at SS and 62.9 ps at FF (100.02 ps at SS on top_swap_1) | top_signoff_3; project clock check on top_swap_2 |
| Top outline | near 4:1 | die 744.444 x 177.930 um, core 740.124 x 173.61 um (4.18:1), 65.8% used after routing (27,531 cells, 4,104.4 um2) | top_signoff_3 |
| Top global route overflow | none | 0 after the route stage and after hold repair | top_route_23, top_repair_10 |
| Channels between tiles | at most 10 um | 5.98 to 6.03 um | project targets check on top_swap_2 |
| SLVT share | at most 32% of cells | tile 20.8% (8,826 of 42,478), top 18.6% (5,109 of 27,531) | project targets check on tile_route_4 and top_swap_2 |
| Static IR drop, top and split | 1.5%, 2% in all | top 1.32% (9.24 mV), tile 0.25%, sum 1.57% | top_signoff_3, tile_signoff_3, project targets check |
| Timing models within 10 ps of flat | 10 ps | worst +20.5 ps at SS (hold at `u_tile_7/scan_out[1]`), -12.3 ps at TT (setup at `u_tile_7/scan_out[1]`), +13.0 ps at FF (hold at `u_tile_7/scan_out[1]`); 94 of 41,652 slacks over 10 ps, 86 of them at SS (**miss**) | project model-to-flat check on top_swap_2 (build/timing), `doc/timing_checks.rst` |
| Top routing, GDS, sign-off | clean | routed to GDS with 0 router and 0 DRC violations; routing, LVS, DRC, IR and electrical (worst slew 296.3 ps at SS against 320 ps) pass; whole run SIGNOFF OPEN with 28 passed, open only on levels (the tile's OPEN) | top_signoff_3, `runs/layout_3b78b3f.rst` |

The open items stand in `signoff/pending` with their figures, and the design
review's status column gives the state of each finding.

## Building

You need the machine's tools on the path: OpenROAD, Yosys (with `read_slang`),
Verilator, Icarus Verilog, Python 3 with NumPy and pytest, OpenROAD-flow-scripts
in `$FLOW_HOME` (default `/opt/orfs/flow`) with the ASAP7 platform, and the
sign-off command `signoff`, which is the project's sign-off and is not part of
this repository.

The test command, which CI runs, is:

    make ci

It compares the locked limits, runs the model's tests and the case check, the
sign-off design, bench, coverage and mutant checks, synthesis of both levels,
the tile's flow through global placement, `signoff run --early` on both levels
and the floorplan and scan target check. A trial of it on a clean clone took
871 s (commit 0858fee).

`make signoff` rebuilds both levels from the checkout to GDS and their views,
runs `signoff run` on each level, then the project's own checks (scan shift
and four-state simulations, physical targets, flat timing, model-to-flat and
clock checks, described in `doc/checks.rst` and `doc/timing_checks.rst`). It
takes several hours; the tile alone takes about 90 minutes to its views on
eight threads, most of it in detailed routing.

Other targets:

| Target | What it builds |
|---|---|
| `make tile-synth`, `tile-floorplan`, `tile-scan`, `tile-place`, `tile-cts`, `tile-groute`, `tile-route`, `tile-eco`, `tile-final` | the tile's stages, each rerun only when the content of its inputs changes |
| `make tile-gds`, `tile-views`, `tile` | the tile's GDS, its abstract, Liberty at SS, TT and FF (one session a corner) and resolved SDC |
| `make top-synth`, `top-floorplan`, `top-place`, `top-cts`, `top-groute`, `top-repair`, `top-route`, `top-eco`, `top-fix`, `top-skew`, `top-swap`, `top-final`, `top-gds` | the top's stages on the tile's views; `top-repair` repairs hold on a snapshot of the global routes' parasitics before detailed routing, routes globally again, repairs the setup that its buffers broke on the new routes and then the hold that the new routes opened, and detailed routing starts within 70 ps of setup and 15 ps of hold when the ECO stage follows; `top-eco` gives the bus register its useful skew and repairs on the extracted routed wires, and routes the whole top again from the new guides; `top-fix` sizes the driver of any net that the ECO's route left within 20 ps of the 320 ps slew limit, routes again around those drivers and any violation that the ECO's route left (with the trunk rule's spacing at the LEF's 72 nm), and swaps cells on paths under 3 ps of setup slack to SLVT, clock gates included; `top-skew` swaps a useful-skew buffer to SLVT where its port registers lie over 45 ps after clk's mean; `top-swap` times the slow corner alone with the extracted wires read ahead of the constraints, as sign-off does, swaps cells on paths under 3 ps of setup slack to SLVT, and keeps each swap that leaves 5 ps of hold at the fast corner; the hand-off starts from the swap stage's database (`TOP_ECO=0` starts it from the routed one) |
| `make bench`, `make mutants`, `make early` | sign-off checks by group |
| `make project-checks-physical`, `make project-checks-timing` | the project's own checks |
| `make model-test` | model tests and the check that `tests/cases` matches its generator |
| `make -C tests/tile` | the tile's own testbenches against the model, at `CMUL_COUNT` 1, 2 and 3 |
| `make tile-picture` | the tile pictures above |

Build results go to `build/`, which is not committed.

## Repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file, with the SRAM wrappers and the macros' behavioural models |
| `model/` | bit-exact NumPy model, its tests and the case generator |
| `tests/cases/` | generated test cases (`model/gen_cases.py`) |
| `tests/tile/`, `tests/top/`, `tests/four_state/` | unit and tile testbenches, top developer tests, four-state reset check |
| `tb/` | the self-checking top-level testbench |
| `constraints/` | SDC of both levels in the functional and scan shift modes |
| `flow/` | ORFS synthesis settings and the project's own Tcl stages |
| `designs/`, `signoff/` | design descriptions, sign-off configurations with the locked limits, and the open items (`signoff/pending`) |
| `scripts/`, `tests/scan/` | own checks (floorplan, scan and physical targets, hierarchy timing) and small tools |
