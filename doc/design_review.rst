========================
Sacele-CSI design review
========================

The plan was reviewed before any design work by working concrete cases through
it: area and pin counts against the floorplan, timing budgets across the
boundaries and corners, the clock and power plans, and the design's own
hazards. Rows R1 to R11 come from that review, and rows S1 to S5 from a second
pass over the revised plan. Rows T1 to T4 are problems that turned up while
the design was built and run. The fix listed is the one now in the RTL, the
flow or *Sacele-CSI specification*.

The status column gives the result of the named test as last run. Unless it
says otherwise, a top testbench run refers to the sign-off bench with its six
runs at ``CMUL_COUNT`` 1 on RTL 9b597c1, in which design and bench passed.
Model tests are those of ``model/test_model.py`` (14 passed), and tile tests
those of ``tests/tile`` (40 of 40 passed, at ``CMUL_COUNT`` 1, 2 and 3). Clock
trees, routing, IR drop and timing models have not been run yet.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 22 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - R1
     - Two reports back to back, where a new subband skips every pair in
       sweep 1. Its beam words arrive about 600 to 900 cycles after
       ``COEFF``, while the 256x64 still needs the previous coefficients for
       about 1,070 cycles. The chain cannot be stopped, so the words
       overwrite coefficients or overflow the 16-word queue. The same happens
       with ``rpt_ready`` low and both report buffers full.
     - high
     - Tiles wait for ``WIDEBAND_FREE``, which the top sends after the
       quantization and the clear, and only with a free report buffer (the
       wait was moved to the start of projection by S3).
     - ``report_stall``, which sends the ``back_to_back`` reports (the second
       converging in one sweep) with ``rpt_ready`` low for 100,000 cycles, and
       the queue check in ``rtl/csi_wideband.sv``
     - held on RTL: ``report_stall`` passes. The top developer tests hold a
       flooded-chain run that must trip the queue check.
   * - R2
     - With plain complex multipliers a pair needs seven products a column,
       112 cycles a pair, 13,024 a subband and 28,536 for the report, over
       the 28,000. At three multipliers the single read port caps the
       projection at 8,192 and the Jacobi part at 2,304 cycles. The 1,024
       beam-power squares and the first CORDIC of each round were left out.
     - high
     - Real mode in ``csi_cmul``, beams projected in groups of
       ``CMUL_COUNT`` that share each read, own squarers in ``csi_beam``, and
       one exposed CORDIC a round. ``CMUL_COUNT`` is 1, and the CORDIC takes 56
       cycles, which the other pair's 64-cycle correlation hides.
     - ``workload`` cycle counts, and the six-sweep case in the tile testbench
       at ``CMUL_COUNT`` 1, 2 and 3
     - held on RTL: ``report_cycles`` 40,976 (20,488 scaled) and
       ``subband_cycles`` 19,719 (9,860 scaled)
   * - R3
     - Synchronous reset behind a clock gate whose enable is held off by the
       reset: the gated flip-flops get no edge, stay unknown, and put phantom
       words on the chain.
     - high
     - Every gate is enabled while its domain is in reset, and the gate latch
       is counted in the minimum reset length.
     - ``resets``, the tile's four-state reset test, and a four-state Icarus
       simulation of the top from all-X on RTL and netlist
     - held on RTL: ``resets`` and the tile tests pass. The top's four-state
       simulation has no recorded result, and it has not been run on a
       netlist.
   * - R4
     - A reset of one domain alone while a crossing toggle is at 1: the reset
       copy reads 0 and sees a phantom command or completion. An AXI write to
       a core register during a core reset is answered and then lost.
     - medium
     - The receiving copy follows the sender while either reset is asserted.
       No AXI address is accepted while the core is in reset.
     - ``resets``, with each reset alone, the toggle at 0 and at 1, in each
       ``clk`` cycle of a crossing, and an access in the first cycle after
       each reset
     - held on RTL: ``resets`` passes
   * - R5
     - The skip fraction is written during sweep 4 of tile 3. Later pairs use
       the new value, and the report matches no model run with a single
       configuration.
     - medium
     - The configuration is latched at the report's first beat (made precise
       by S4).
     - ``config_writes``, with writes and AXI resets at random cycles,
       checked against the model with the configuration at report start
     - held on RTL: ``config_writes`` passes
   * - R6
     - A full-scale rank-1 input (components of 20,000 and more) doubles a
       row in the in-place rotation, and I and Q saturate separately, which
       shifts phases. An all-zero matrix never skips, and normalization and
       quantization divide by zero.
     - medium
     - Input scaled by 1/4 at the loader, a zero norm counts as skipped, a
       zero row stays zero, and every code of a layer with zero power is 0.
     - ``extremes``, and the model tests ``test_full_scale_rank1``,
       ``test_all_zero``, ``test_zero_row`` and ``test_loader_scaling`` against
       a floating-point SVD
     - held on RTL: ``extremes`` passes, and the model tests pass
   * - R7
     - One line-of-sight beam in every subband: at a Q1.15 product scale the
       wideband sum saturates 32 bits within five subbands, and the tie rule
       then picks the wrong group.
     - medium
     - A beam power unit of 2^-24, since changed to 2^-23 by S2.
     - ``line_of_sight``, and the model test ``test_one_beam_full_scale``
     - held on RTL: ``line_of_sight`` passes, and the model test passes
   * - R8
     - The skip test compared ``|c|``, a squared amplitude, with the norm
       product, an amplitude to the fourth. Parallel rows of 4,096 are then
       skipped for any fraction above 2^-29.
     - medium
     - The test is ``|c|^2 < f^2 N_i N_j``, defined exactly in integers.
     - Model tests ``test_rank1_scales`` (rank-1 against
       ``numpy.linalg.svd`` at several input scales) and
       ``test_skip_threshold``
     - model tests pass
   * - R9
     - A 48 um band cannot hold the 42 um 256x64 with its halos and the
       escape of the tiles' south pins. A 525 um die leaves no end margins
       and no channels beside the keep-out for the tiles' west and east pins.
     - high
     - A die derived from the tile, with 6 um channels between tiles, 6 um at
       each end, 6 um on each side of the keep-out and a 54 um band. On the
       measured tile of 80.514 x 119.61 um it is 744.444 x 177.93 um.
     - CI floorplan check (halos inside the core, pin sides, keep-out), and
       top global routing without overflow in the keep-out channels
     - not run yet on the measured tile. Global routing had no overflow in
       the top placement trials on a larger tile.
   * - R10
     - About 310 um from the clock root to tiles 0 and 7 on thin wire at
       about 1 ps/um is more than the 245 ps left to the top. A tile skew of
       80 ps leaves 20 ps of the 100 ps for the top at SS and FF.
     - high
     - Trunk on M6 and M7 with a wide non-default rule (about 0.5 ps/um), and
       a tile tree aimed at 300 ps and 50 ps.
     - Flat clock script at SS and FF, with latency and skew of every
       flip-flop across the hierarchy
     - open: the tile holds (249 ps and 52 ps in its sign-off run). The
       top's trunk is now drawn and shared by the tiles and the registers, and
       every clock gate, slice and tile is lined up (top_cts_2). On the
       clock-tree estimate the tile pins see the edge at 200 to 223 ps, the
       top's registers at 378 to 460 ps (mean 415 ps) and the tiles' flops at
       their pin plus 187 to 250 ps. Global routing moved some leaves: a
       gated branch of the wideband queue reads 559 ps against 415 ps for the
       register before it (top_route_8). Sign-off's clock check of the routed
       top (top_route_9) fails only on the slew at the AXI reset register;
       latency and skew across the hierarchy have not been measured flat.
   * - R11
     - Hold at the SRAM inputs: a 50 ps typical-only hold plus the 10%
       derate against 42 ps of clock-to-output at FF needs one or two delay
       cells on each of 1,262 pins, 9 to 18% of the top's cells.
     - medium
     - SRAM clock pins clocked about 70 ps ahead of the registers around
       them, paid from more than 500 ps of setup slack.
     - Top hold report at FF on the SRAM pins, and the hold-buffer count
       after repair
     - open: each SRAM clock has its own buffer, hung on the register tree
       where it leads the registers that take the read data by about 70 ps.
       On the clock-tree estimate of top_cts_2 the lead is 54 to 116 ps,
       since a memory's buffer can only join a tree net that passes nearby;
       on the routed top the ten worst hold paths of sign-off at FF
       (top_route_9) are scan paths in the wideband queue, none at a memory
       pin; the other failing endpoints were not listed one by one.
   * - S1
     - The rows of the rotated matrix are sigma times the conjugate of the
       right singular vector, so projecting them with b^H as if they were the
       vector reports the mirror-image beam. For one antenna with
       h(n1) = exp(-j 2 pi 2 n1 / 16) the matched beam has l = 2, and the
       plan would report l = 14.
     - high
     - The projection is the sum of ``b_n v_n`` over the row with no
       conjugate, and the coefficient is the conjugate of that sum, so the
       reported precoder is the right singular vector.
     - Model test ``test_line_of_sight`` (``|H w|`` on an off-broadside
       channel), and ``line_of_sight``
     - held on RTL: ``line_of_sight`` passes, and the model test passes
   * - S2
     - At a power unit of 2^-24, a line-of-sight channel overflows the
       32-bit wideband sum (16 x 2^24 x 16 = 2^32). Antenna 0 at (16384, 0)
       on every port sums to 4,295,532,672, which wraps.
     - high
     - Power unit of 2^-23 in the tile, the chain, the accumulator and the
       model.
     - ``line_of_sight``, and the model test ``test_one_beam_full_scale``
     - held on RTL: ``line_of_sight`` passes, and the model test passes
   * - S3
     - With only the first chain word held, each tile can have six words
       ready when ``WIDEBAND_FREE`` releases them all, so 48 words arrive in
       about 48 cycles at a queue of 16.
     - high
     - A tile starts a new report's projection only once ``WIDEBAND_FREE``
       has opened its wideband window, so a burst stays at one group per
       tile.
     - ``report_stall``, and the queue check in ``rtl/csi_wideband.sv``
     - held on RTL: ``report_stall`` passes
   * - S4
     - A loader input register takes beat 0 of report N+1 early, and the
       skip fraction latched there changes the report still in its Jacobi
       sweeps.
     - medium
     - The configuration is latched when a report's first beat is sent to
       tile 0 slot 0. That slot must be free to take it, so every Jacobi pair
       of the previous report has ended.
     - ``config_writes``
     - held on RTL: ``config_writes`` passes
   * - S5
     - The 256x64 is not cleared after a core reset, so abandoned sums or the
       power-up contents are added into the next report.
     - high
     - After every core reset the top clears all 256 words before the first
       ``WIDEBAND_FREE``.
     - ``resets`` with a core reset during accumulation, and SRAM models that
       start with random contents
     - held on RTL: ``resets`` passes
   * - T1
     - Yosys read a variable part-select on the left of an assignment (the
       normalization lanes, the selected beams and the report buffer flags)
       as a shift with a negative offset, and the netlist simulation wrote
       element 0 instead. The RTL simulated correctly, so only runs at
       netlist level could show it.
     - high
     - Constant selects in all three places (commits 2c4dd7e, 1b76481 and
       14659e5).
     - The mutant check of sign-off, which simulates the RTL as Yosys reads
       it
     - held: sign-off passes on RTL 9b597c1
   * - T2
     - ``ch_ready`` was high in the first cycle after ``rst_n`` was sampled
       low, and the AXI ready signals stayed high for one ``axi_aclk`` cycle
       into an AXI reset.
     - medium
     - Each ready is gated with the first registered reset stage (commits
       d5cbb36 and e423117).
     - ``resets``
     - held on RTL: ``resets`` passes
   * - T3
     - ``STATUS`` lost the count of a report that ended just before a core
       reset.
     - low
     - The report toggle is cleared only by the AXI reset (commit f91309a).
     - ``resets``, with a core reset at the edge after a report ends
     - held on RTL: ``resets`` passes
   * - T4
     - The cells added by placement and repair had their supply pins on no
       net (27,953, and 3,272 after the first fix), and
       ``check_power_grid`` passed them.
     - high
     - The place stages connect the supplies of every added cell and fail on
       any supply pin left on no net (commits d959d6d and 35c006a).
     - The supply pin check of the tile and top place stages
     - the check ran and passed in tile_place_11 and top_place_4. The routed
       tile's grid check and IR drop pass in its sign-off run (0.28%); the
       top's IR drop is not run yet.
   * - T5
     - From a random power-up state the top's core reset register reads high
       at the first edge, and the wideband, quantizer and sequencer
       assertions fired on the random state there. Sign-off's gate
       simulation of the tile failed in every run.
     - low
     - The top's assertions wait until the core reset has been seen low
       (commit dff168a). The tile's assertions, which the top's gate
       simulation runs from the tile's RTL, start once the tile's
       ``reset_n`` has been low for eight cycles in a row (half the core
       reset's specified minimum): waiting for the first low alone still
       fired, since the reset pipeline shifts random levels ahead of the
       real reset. Synthesis reads the tile's old statements at their old
       line numbers, and the tile's synthesized netlist was seen to come
       out byte for byte the same, so the tile's layout stands.
     - Sign-off gatesim of ``csi_tile`` and of ``csi_top``
     - held: the tile's gatesim passes on its synthesized and final
       netlists; the top's gatesim passes all 17 items from three random
       starts and all ones (``signoff run --only gatesim`` on the top's
       routed netlist of top_route_9)
   * - T6
     - The loader at the west end drives the ``ld_`` bus and
       ``cfg_skip_fraction`` to all eight tiles in one cycle. The 700 um to
       ``u_tile_7`` misses setup by 107.5 ps after the top's clock tree and
       by 197.1 ps at global route.
     - high
     - Two causes were found in the path report. The loader's registers were
       clocked 720 ps after the root by the builder's own tree while tile 7's
       pin saw the edge at 284 ps, and the scan flops' output inverters stayed
       with the loader at the west end. The top's trunk is now drawn and lined
       up with the tiles (finding R10), and the loader's output register with
       its inverters is placed in the band at the midpoint of the tiles'
       ``ld_`` pins, so that no bus wire is longer than about 350 um. The
       loader's logic, its status registers and the RTL are unchanged, so the
       bus keeps its one cycle and the hold and slot logic keep their timing.
     - Top setup report at SS after global route
     - held on top_eco_2 (see the end of this entry); on the routed top's
       extracted wires (top_route_9) every path to
       a tile's ``ld_`` or ``cfg_`` pin meets setup at SS by at least 69.7 ps
       and hold at FF by at least 85.6 ps, but the channel input reached the
       bus register with 104.7 ps too little, over 350 um of wire with one
       unbuffered segment. The route stage now buffers wires over 100 um by
       length and keeps its buffers in setup repair; on the new floorplan's
       global route the channel input to the bus register is no longer the
       worst path (top_route_10: -122.0 ps inside the quantizer; top_repair_1:
       -65.3 ps in the wideband queue). On the routed top_route_11 sign-off
       reads setup -64.7 ps, and the worst paths that its report lists at
       SS lie in the wideband queue and the quantizer. On top_eco_2 (flow 38d0cae) the
       first whole sign-off run reads setup -79.7 ps inside the quantizer
       and hold met at every corner, and flat timing across the hierarchy
       gives every tile ``ld_`` and ``cfg_`` pin at least 70.3 ps of setup
       slack at SS and 169.8 ps of hold slack; the five worst setup paths
       that the sign-off report lists at SS all end in the quantizer.
