========================
niltava_me design review
========================

The architecture was reviewed before any design work by reviewers who had no part in it and worked concrete cases through it. The
corrected plan was reviewed a second time, and one more fault (finding 16) turned up while the group spans were derived for the
specification. Finding 17 turned up when the affine subblock positions of the RTL were checked against the host rule. Findings 1 to 16
are fixed in the specification or the interface specification. Findings 18 to 20 came from the first whole sign-off of the layout, and
are fixed in the clock-tree and routing stages. Findings 21 to 26 came from reading the released layout and its records before
hand-off: three mutants that the testbench did not catch, a rise of the static IR drop, and two faults of the build scripts.
Findings 27 to 34 came from the review of the plan for the compact derivative, by a reviewer who had no part in it, and are fixed in
the specification's section on the compact outline. Findings 35 to 38 came from the review of the plan for the 1.2 GHz speed grade, by
a reviewer who had no part in it, and are fixed in the specification's section on that grade. Findings 39 to 43 came from the review
of the plan for ECO 1 (SRAM clock gating on the released recovered database, level ``niltava_me_eco1``), by a reviewer who had no part
in it. ECO 1 has not been made yet, so their tests and runs are planned.

A status of "passes" means that every check in that row has run on this design and passed. The bench runs pass in Verilator at C = 12
(at C = 16 they were run on the RTL before the subblock-MV fallback of commit 8b3264c, and not since), the RTL assertions are active in
every bench run, all 54 unit tests of the reference model pass, and the case generator's
condition checks pass for every case. "Planned" means that a check in the row is later work and has not run. Run closure is the
whole sign-off of the closed layout from a clean checkout of commit acd76ef, and run release_1_1 the whole ``make signoff`` of both
databases from a clean checkout of commit 168e4ac. The compact runs (compact_trial, compact_closed, compact_recovered and the IR runs
at other M8 phases) are described in the run record "Compact closure".

.. list-table::
   :header-rows: 1
   :widths: 4 26 8 26 26 10

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - 1
     - Integer groups were not word-aligned. A CU at window column 64 with start MV x = +3 had its raster start at column 51, so the
       first group needed columns 51 to 81. That is five words, and words w and w + 4 share a bank. Two reads per row made the integer
       phase 1,036 cycles and the CU 2,386.
     - serious
     - Raster left edge rounded down to a word, L = 8 floor((x_start - 12) / 8) (specification, Integer search).
     - Bench run raster, whose case the generator checks for start MV x at every residue mod 8, positive and negative. The
       integer-phase length assertion in ``me_seq``. Model unit tests of the raster edge.
     - passes
   * - 2
     - Clamp source outside the data, and the no-clean code. A dirty CU at x = 1,280 with clean columns 0 to 639 would take every sample
       from column 639, which no window holds. A clean CU whose span lay wholly right of the clean column needed a word that the span
       read did not give. 0xFFF as "no clean column" compared as fully clean.
     - serious
     - Clamp enabled per search, for clean CUs only. The map holds the first dirty column F, with 0 for none. A span wholly at or right
       of F reads the word with F - 1. A band with F = 0, or with F - 1 left of the window, makes its candidates invalid by a validity bit
       apart from the cost, and the result reports no valid candidate (specification, Reference access and validity).
     - Bench run clamp (F inside the span, wholly left of it, left of the window, F = 0, F at or above the width, clamp off, no valid
       candidate), each case checked by the generator. Model unit tests. A valid candidate with a saturated cost cannot occur (see
       specification, MV bits, cost and compare), so the compare order is covered by a high-cost valid candidate against a cheaper
       invalid one of lower index.
     - passes
   * - 3
     - The last affine update was never costed. With three solves, the third control-point set had no verdict and no cost but would have
       been reported. Costing it added 167 cycles and broke the 2,012-cycle bound.
     - moderate
     - At most 3 evaluations and 2 solves, with no solve after the last evaluation (specification, Affine search). The set reported is
       now the best valid one (row 11).
     - Bench run affine (limits 0 to 3, evaluation count at its limit, checked by the generator). Model unit tests.
     - passes
   * - 4
     - A map swap overtook queued searches. A search of picture R + 1 waited while the map words and swap of R + 2 arrived, then loaded
       the extents of R + 2 and used columns that are dirty in its own reference.
     - moderate
     - Commands take effect in order, and a MAP_WRITE or MAP_SWAP waits until every earlier search has loaded its extents (interface
       specification, MAP_WRITE and MAP_SWAP).
     - Bench run order (a search queued behind a busy one, then map writes and a swap). Bench run workload (a swap in mid-row).
     - passes
   * - 5
     - The cycle bound failed at C = 14 and 15, and above 17. Three groups make the integer phase 780 cycles, and with 1,350 for the
       rest the CU took 2,130, over 2,085 (C = 14) and 2,046 (C = 15). At C = 18 to 20 a group needs five words.
     - moderate
     - Everything but the integer phase at most 1,250 cycles, with an affine evaluation at most 170 and a solve at most 140. C at most
       17 (specification, Cycle budget).
     - Bench run workload, which fails if ``cu_cycles`` exceeds 8,192/C + 1,500. At C = 12 it measures 1,993 against 2,182. The
       design uses C = 12.
     - passes
   * - 6
     - The CU bound was unclear between command acceptance and a complete window. A new window needs 512 refill beats, so from command
       acceptance the first CU of a row would take 512 cycles plus its search.
     - moderate
     - The bound counts from the search start, with the window complete. Refill counts in the spacing of results (specification, Cycle
       budget).
     - Bench run workload, which includes a new window. At C = 12 it measures ``cu_interval`` 1,678 against 2,298 and
       ``cu_latency`` 7,275.
     - passes
   * - 7
     - Scan chains could not balance within one flop. There are about 10,000 ``clk`` flops and a few hundred ``reg_clk`` flops, so a
       ``reg_clk``-only chain is hundreds of flops shorter than the others.
     - moderate
     - ``clk`` chains balanced to within one flop, and the ``reg_clk`` chain no longer than they are (specification, Clocking and
       scan).
     - The placed-design check in CI and the scan shift simulation through every chain, once the chains are stitched.
     - planned
   * - 8
     - Reset of one domain during a configuration transfer. A reg reset cleared request and data while the core's synchronizer still
       showed the request, so the core could load a changing bus. After a core reset the core had reset configuration while CONTROL read
       back the programmed value, and a search taken in the first cycle after the reset used the wrong one.
     - moderate
     - The holding register has no reset and changes only while req and the synchronised ack are 0, and the ack synchronizer resets to
       1. After its reset the core fetches the whole configuration and holds ``cmd_ready`` at 0 until it has it (specification,
       Configuration and resets).
     - Bench runs reset_core and reset_reg (each reset alone in mid-traffic and mid-transfer, a command and a register access in the
       first cycle after each reset). Bench runs config_frac and config_cap.
     - passes
   * - 9
     - The clock tree from the southwest corner was over budget. Figures for a 52,000-cell ASAP7 block give about 300 ps of LVT tree,
       and a 148 um trunk adds about 56 ps, so LVT lands at 340 to 356 ps and RVT at 430 to 460 ps. A trunk over unlisted gated nets left
       84 ps of skew.
     - serious
     - Clock cells in LVT or SLVT, clock wires estimated on M5, gated and free branches balanced together with a skew bound, and a
       budget of about 60 ps to the centre plus 260 ps of tree. Clock cells and port registers stay out of the leakage swap, and port
       registers sit near the mean arrival (specification, Clocking and scan). The core as built is larger than planned, and the run to
       its centre takes about 82 ps, which leaves 8 ps of the budget.
     - The insertion and skew script at SS, TT and FF on the routed layout of the first whole sign-off run: insertion 324, 252 and
       215 ps, skew 71, 52 and 42 ps over every register and SRAM clock pin, with an SLVT tree after an LVT trial reached 354.5 ps. The
       run on the recovered database is still to come, and the sign-off's clock-pin slew at TT is open (126 pins near the window banks).
     - passes at SS, TT and FF
   * - 10
     - Candidates leaving the window were scored on wrapped samples. With X0 = 512 and the clamp off, a candidate at column 630 needs
       columns 640 to 645, and word column 0 still holds columns 512 to 519.
     - serious
     - Any integer, fractional or affine candidate whose clamped footprint needs a row or column outside the window is invalid
       (specification, Reference access and validity).
     - Bench run clamp (integer and fractional candidates that leave the window, checked by the generator). Bench runs raster,
       random and stall. Model unit tests.
     - passes
   * - 11
     - The affine result was the last set evaluated. When an update raises the cost, a worse set was reported than one already seen.
     - moderate
     - The valid set with the lowest cost is reported, and a tie keeps the earlier evaluation (specification, Affine search).
     - Bench run affine (best set before the last, checked by the generator). Model unit tests.
     - passes
   * - 12
     - Singular normal equations had no defined outcome. A flat block gives all-zero gradients, and vertical stripes give a zero
       second pivot, so the solve divided by zero.
     - moderate
     - A zero or negative pivot ends the loop without an update, and the best valid set so far is reported with end reason 2
       (specification, Affine search).
     - Bench run affine (flat block and vertical stripes, each checked by the generator to end on a zero pivot). Model unit tests.
     - passes
   * - 13
     - Window rows above the picture had no map entry. A window with Y0 < 0 on the top CU row reads rows for which no band exists, and
       the same holds below the picture.
     - moderate
     - Y0 is signed. Rows above the picture use band 0's extent, the band index is clamped to 279, and the host writes the entries
       below the picture (specification, Memories).
     - Bench run clamp (Y0 negative, checked by the generator). Model unit tests.
     - passes
   * - 14
     - The 8-cycle affine verdict was missing from the plan. The requirements need the clean-area verdict for all 16 subblocks within
       8 cycles of a control-point update, and the plan gave it no unit, schedule or check.
     - serious
     - ``me_affine`` derives four subblocks a cycle and checks them against its own copy of the 16 band extents. The 8 cycles count
       from the set's control points being registered to the verdict (specification, Affine search).
     - The verdict-latency assertion in ``me_affine``, active in every bench run. Bench run affine.
     - passes
   * - 15
     - The verdict conflicted with the clamp. A verdict that rejects every footprint crossing the clean boundary rejects sets that the
       fetcher serves by clamping, such as a footprint across F = 600 with the clamp on.
     - moderate
     - The verdict uses the fetcher's validity rule. A footprint fails only if a touched band has no usable clean sample or a used row or
       column is outside the window, and one failing subblock makes the set invalid (specification, Affine search).
     - Bench run clamp (affine footprint across the clean boundary, valid). Bench run affine (a later set touching a band with F = 0,
       end reason 1). Both checked by the generator. Model unit tests.
     - passes
   * - 16
     - Word-aligned raster rows still split groups at C = 13, 14 and 15. At C = 14 the second group starts at offset 14 with 14
       candidates and needs samples 6 to 34 of its span, which is a fifth word in the bank of the first.
     - moderate
     - Only at C = 12, 16 and 17 does every group fit one span, and the RTL supports 12 and 16 (specification, Group spans and the
       choice of C).
     - Bench run raster with the integer-phase length assertion, at C = 12 and C = 16. The design uses C = 12, where every group fits
       one span.
     - passes
   * - 17
     - Subblock positions wrap with the clamp on. ``sb_xi`` is 14-bit signed, while control points near the 18-bit clip reach column
       12,298. With cu_x = 4,000, X0 = 3,968, the clamp on, F = 4,050 in every band, limit 1 and cp0 = cp1 = (131,071, 0), the set
       passes the verdict and the model takes every sample from column 4,049. The fetcher gets column -4,193 and does not clamp it, so
       the bench reports a_cost 22,214 where the model expects 21,455. Only control points more than 4,000 samples right of the CU
       reach the case.
     - minor
     - ``sb_xi`` and ``sb_yi`` are 16 bits wide, as the other sample coordinates are (specification, Affine search).
     - Bench run clamp, whose search at cu_x = 1,900 with cp0 = cp1 = (131,071, 0), the clamp on and F = 1,950 fails on the 14-bit
       RTL (result beat 21) and passes on the 16-bit one.
     - passes
   * - 18
     - SRAM clock pins on ordinary leaves. After the tree was built, each of the seven SRAM clock pins was hung on the nearest
       ungated leaf net, 26 to 52 um away. Those leaves had been sized without the macro load, so 126 register clock pins on them
       reached 89.5 ps of slew at TT against the 60 ps bar, and the macros were clocked 60 to 110 ps after the register mean.
     - moderate
     - Each SRAM clock pin gets a buffer of its own at the macro, driven from the tree level whose arrival at SS is nearest to the
       register mean less 10 ps. The macros sit just ahead of the registers, because their read path out is longer than the
       address and write-data setup into them (specification, SRAM clocking).
     - Run closure: sign-off clocks check at every corner. Clock-tree script on the closing layout, which prints each SRAM's
       arrival against the register mean at SS, TT and FF.
     - passes
   * - 19
     - The ``scan_en`` tree had no slew margin. It was buffered by the repair after placement with no margin, and one clock-gate SE
       pin read 321.7 ps at SS against its Liberty limit of 320 ps, in both modes.
     - minor
     - The clock-tree stage builds the tree with a slew margin of 20%, so that no pin of the net comes within a fifth of its limit at
       SS after routing (specification, Scan).
     - Run closure: sign-off electrical check in func and shift.
     - passes
   * - 20
     - V0 cuts under widened M1. The router drew signal wires on M1 through cell pins, which widened M1 over the cells' own V0
       cuts and broke the kit's rule that a V0 cut and its M1 are of one width (two markers in the drawn windows, six over the
       whole die). The same M1 wiring left one corner-spacing marker that no rerouting cleared.
     - moderate
     - Router wires use M2 to M7, and M1 carries only the cells' pins (specification, Pins).
     - Run closure: sign-off drc check with its own draw and the draws of seeds 2 and 3, routing check. The router's own check
       after detailed routing and after the repair stage.
     - passes
   * - 21
     - The interpolator's clock gate could stay open. The mutant that holds ``interp_enable`` at 1 on the ENA pin of
       ``u_interp.u_gate.u_icg`` changes no port, so every bench run passed with it, and nothing stated when a gated clock must stop.
     - minor
     - The specification lists the 37 clock gates of the RTL with their enables, and two rules tied to port events: no gated clock
       rises while the block is idle, and the interpolator's clock runs only in the fractional and affine phases (specification,
       Clock gates).
     - ``make clock_gates`` runs the 11 bench runs with a monitor bound to the kit's clock-gate cells, on the RTL and on the final
       netlists of both databases (in ``make signoff``). ``make clock_gates_test`` fails on an RTL copy with that enable tied to 1. The
       sign-off mutants check still counts the mutant as a survivor, because its bench may not bind into the design.
     - passes
   * - 22
     - Bit 123 of ``u_refill_skid.skid_data`` inverted survived every run. That bit is the weight-8 bit of the last sample of every
       stripe (window column x with x mod 16 = 15). The skid's second entry never fills after reset, because every beat at its
       output is one that the fetcher still expects, so its data is never read and no test can reach the bit.
     - minor
     - No change. The skid buffer is generic, and its second entry is redundant on the refill port.
     - ``make formal`` proves by k-induction that ``skid_valid`` of ``u_refill_skid`` stays 0 after the first core reset, on the
       unmodified RTL with every other unit's outputs free (in ``make signoff``). ``make formal_test`` fails on a false claim with a
       counterexample at step 4. The mutant stays a survivor of the sign-off mutants check.
     - passes
   * - 23
     - No case decided ``band_free`` of band 11. The mutant that holds the load condition ``ext_read_d[2] & (ext_count_d[2] == k)`` of
       ``u_fetch.band_free`` at 0 survived, because no candidate past the window's right edge depended on band 11 being free.
     - minor
     - No RTL change. The clamp case ends with a raster from X0 + 120 across band 11, with F = X0 + 128 there (every candidate valid)
       and F = X0 + 129 (none valid), and the generator checks both verdicts.
     - Bench run clamp, which fails with the mutant from zero and all-ones starts (result beats 34 and 36). Sign-off mutants check:
       the mutant is caught by run clamp.
     - passes
   * - 24
     - Static IR drop rose from 1.31% and 1.36% in the first sign-off to 1.61% and 1.73% in run closure on the same grid. The four
       worst nodes of each net are the SRAM clock buffers that the clock-tree stage places beside the clock pins at the top of the
       macro row, up to 4.3 um along the M1 and M2 rails from the nearest via, where 24 uA drops 2.8 mV.
     - minor
     - No change. The figure is right for the layout and within the 2% limit, with 0.39 and 0.27 points to spare. Placing each SRAM
       clock buffer on the nearest strap pair of its channel would bring the drop back to about 1.32% and 1.36%, and is left for a
       later layout (run record "Static IR drop of the closed layout").
     - The sign-off ir check on a rebuild of the first sign-off's layout, on route_m1's layout and in run closure, compared node by
       node. The ir check of run release_1_1 (1.61% and 1.73%).
     - passes
   * - 25
     - ``make signoff`` rebuilt the layouts after sign-off. A make called from a recipe took the platform's exported library lists
       from the environment and appended the LVT and SLVT views again, so every stage's input list changed and ``checks_recovered``
       ran the flow and the recovery again. The stage lists came from rules that ``make -q`` always took as out of date.
     - moderate
     - The appended lists start empty at every make depth, and the input lists are written while make reads the Makefile, so that
       ``make -q`` sees the state of the build.
     - Run release_1_1: ``make -q final recover handoff`` exits 0 after its ``make signoff``, which rebuilt nothing after sign-off.
       The library lists printed at make depths 0 and 1 are equal.
     - passes
   * - 26
     - The clock-tree check took the newest sign-off SPEF under ``build/signoff``. It measured the closed layout with the recovered
       run's parasitics, and the recovered layout with the kit's own extraction after a rebuild, and its summary named one corner's
       source only.
     - minor
     - make names each corner's SPEF from the sign-off run of the layout measured. The script fails when a file is missing or when the
       run's configuration or its record of the layout names another layout, and it names the source of every corner.
     - ``make checks`` and ``make checks_recovered`` in run release_1_1, each naming its own run's SPEFs. ``make checks_test`` fails
       on a missing SPEF and on the SPEF of a run whose layout is the recovered one.
     - passes
   * - 27
     - Free-row density of the compact outline was understated, and the released placement target could not run. With the macros
       out and the channels counted at half, the cells fill 62.6% of the free rows at 65% utilisation (49.1% released), and about 67%
       after the clock tree, hold and repair buffers add the released 7.5%. The global-placement target of 0.62 lies below that, and
       the headroom over uniform density falls from 1.26 to about 1.12 at 0.70. The released global route already peaked at 116% at a
       channel mouth.
     - serious
     - The compact level uses a global-placement target of 0.70. Its first run is a trial through global route, and if three
       different, well-founded attempts at 65% leave overflow, the outline is set again before any closure work (specification,
       Compact outline).
     - Run compact_trial: global route ended with no overflow (117% at the tightest area, 0.9% of the die above 100%) at 65% with a
       target of 0.70, and the congestion map is in the run record "Compact closure".
     - passes
   * - 28
     - The strip east of the compact macro row cannot hold the interpolator and the affine unit. Their 13,500 um2 of cells in a 75 x
       150 um strip (11,250 um2) would need 120% density, and at 65% the strip holds about half of them.
     - moderate
     - They are placed in the east strip and in the rows south of the SAD array, about half in each, with no region constraint on the
       strip (specification, Compact outline).
     - The placement picture, congestion map and unit census of run compact_trial. The placer put the interpolator in the east strip
       and most of the affine unit in the rows south of the SAD array.
     - passes
   * - 29
     - The compact plan kept every target of the requirements and then set 65% utilisation against their 53%.
     - moderate
     - ``niltava_me_compact`` is a separate level whose locked limits hold 1.6:1 and at least 65%, and ``niltava_me`` keeps 53%. The
       floorplan check reads the target of each level (specification, Compact outline).
     - The floorplan check in CI on both outlines (CI of release 1.2, ``runs/release_1_2.rst``), and the die goal of each level in runs
       release_1_1 and compact_closed.
     - passes
   * - 30
     - Only three M8 straps of the encoder cross the compact core at some offsets. The core is 149.6 um tall, 3.74 pitches of 40 um, so
       at about a quarter of the offsets it gets three straps and 66 feed points on VDD (69 on VSS), and the drop would scale to about
       2.0% to 2.2%.
     - moderate
     - Sign-off feeds the nominal phase (y = 20, 60, 100 and 140 um), which the integration notes state as a placement condition, and the
       drop at a three-strap phase is measured as well (specification, Compact outline).
     - The ir check of run compact_closed at the nominal phase (1.15% and 1.19%). Runs compact_ir_37 and compact_ir_32 at three-strap
       phases read 2.17% to 2.29% and fail the limit, so the nominal phase is a placement condition in the integration notes.
     - passes at the nominal phase
   * - 31
     - The leakage recovery of the compact level would have started from the released database. A frozen table copied from the
       released level names ``build/niltava_me``, whose outline and placement differ.
     - moderate
     - The recovery of the compact level gets a separate frozen table, which names the compact closed database (specification,
       Compact outline).
     - The frozen check of run compact_recovered, against the compact closed DEF: 20 of 20 items unchanged.
     - passes
   * - 32
     - Moving the SRAM clock buffers onto straps would change the released layout. The compact plan moved them and also kept the
       released SRAM clock branches, and a change to the clock-tree script common to both outlines would move the released buffers
       too.
     - minor
     - The step was made a setting of the compact outline alone. The compact trial then found every strap pair of a channel under its
       placement blockage, so the legaliser set the buffers back beside the blockage, and the step was taken out. Both outlines now
       run the released clock-tree script (specification, Compact outline).
     - The released DEFs of run release_1_2, which ``cmp`` compares with those of a rebuild of release 1.1 (``runs/release_1_2.rst``).
     - passes
   * - 33
     - The compact die was miscomputed and the core rounding was not stated. A core 149.7 um tall gives a die 154.0 um tall and 37,523
       um2, and a core rounded up to the next site or row gives a die over the level's goal of 37,530 um2.
     - minor
     - 554 rows of 4,439 sites (239.706 x 149.580 um, 65.00%) in a die of 243.810 x 153.900 um, 37,522 um2. The core is rounded down
       (specification, Compact outline).
     - The die goal of run compact_closed (37,522 um2), and the utilisation check on its layout (65.04% at the floorplan).
     - passes
   * - 34
     - The IR load of the compact plan was stated ambiguously. It gave 20 mW as the macros' share of the 70.9 mW at the workload,
       where 42.2 mW is charged to them, so an IR load set from that sentence would take 50.9 mW of cells instead of about 28.7 mW, 77%
       too much.
     - minor
     - Both figures are stated. The SRAMs are charged 42.2 mW at the workload, 22.2 mW by their typical models and 20 mW of estimates
       that sign-off adds on top, and the cells about 28.7 mW (specification, Compact outline).
     - The load of the ir check, named in the run record "Compact closure" (70.8 mW at the workload, 42.2 mW of it on the SRAMs).
     - passes
   * - 35
     - Source and result ports near zero at 833 ps, and moved by a rebuilt tree. At 889 ps the released views leave +63.6 ps on source
       and +63.4 ps on results at SS. At 833 ps with the same budgets that is about +7.6 and +7.4 ps, and port slack follows the port
       register's clock arrival against the mean at 1.05 ps a picosecond, so a fast tree whose mean moves by 8 ps passes every clock
       limit and leaves one direction at -1.0 ps.
     - serious
     - Latency windows for the port registers in the fast tree: output-launch registers -15 to 0 ps and input-capture registers 0 to
       +15 ps against the register mean, inside sign-off's window of 41.7 ps, with internal paths and hold at FF timed with that skew
       in (specification, 1.2 GHz speed grade, Interfaces at 833 ps).
     - Sign-off's sdc and clocks checks on both fast databases; ``make port_timing`` on the fast views, with each interface's margin in
       the integration notes.
     - passes on the closed database (fast_closed: port registers within 18.0 ps of the mean; views leave at least +22.9 ps of setup
       at SS); the recovered database's sign-off passes too (fast_recovered). The windows themselves are met in part: registers behind clock
       gates keep their place (run record "Fast closure")
   * - 36
     - The IR remedy came only after closure, with the forecast 0.05 points under its trigger. Frequency alone gives 1.85% on VSS, and
       SLVT leakage, hold buffers and larger adders come on top; VSS reaches 2% at about 33 mW of cells. Strengthening a routed
       database moves cells and wires, and new or wider M7 straps would change the abstract's supply pins.
     - serious
     - The grid is decided before placement from a forecast of the first fast database after the clock tree, with at least 0.2 points
       of margin on each rail. Any strengthening is on M5, M6 and the vias below M7, for the fast level only (specification, 1.2 GHz
       speed grade, Grid and IR drop).
     - The ir check on the trial routed from its clock-tree database (run fast_trial_ir), and on both fast databases; a diff of the
       fast and released abstracts' size and pins.
     - passes on the closed database (fast_closed_ir: 1.39% and 1.68%) and in lef_compare; the forecast of 0.22 points did not hold
       with the released pins (2.31% on VSS in fast_closed_2), and the fast level got a second set of M5 straps; the recovered
       database passes (fast_recovered: 1.39% and 1.68%)
   * - 37
     - The needed speed-up was stated as about 4%. To keep +10 ps the worst path must fall from 863.9 to 823 ps, and the 27 ps of
       uncertainty cannot shrink, so the logic and wires must lose 40.9 of their 836.9 ps, 4.9%.
     - minor
     - Figure corrected (specification, 1.2 GHz speed grade, Timing budget).
     - The fast trial's slack at placement and after the tree, with its worst cones, in the run record "Fast closure" (runs fast_trial
       and fast_trial_timing).
     - passes
   * - 38
     - Shared files could move the released and compact rebuilds. A new period written into the one functional SDC or synthesis target
       changes the released and compact netlists and layouts, and a fallback pipeline stage behind a parameter or generate branch
       renames instances even where the logic is the released one.
     - minor
     - The period is a setting of the level whose default stays 889 ps, and the fast grade's own steps are taken only where its
       settings ask for them. A fast RTL change would be a patch in ``eco/`` applied to a copy for the fast level only; the RTL stays
       untouched.
     - cmp of the released and compact DEFs of a rebuild against those of release 1.2.
     - passes at commit adf1cc0 (all four DEFs equal to a rebuild of facddb1), for the released outline at the state of commit
       752700d, and at the release commit 83b9854: the four DEFs of runs release_1_3 and release_1_3_2 equal those of run release_1_2_rebuild
   * - 39
     - A macro clock gate would break the idle rule of every bench run: the workload's first MAP_WRITE beats and MAP_SWAP, and source
       and refill beats, set a macro's ``ce`` while no search has been taken in, and the clock-gate check counts those cycles as idle.
     - serious
     - Rule 1 stays for the 37 RTL gates. The macro gates get a rule of their own: a macro's clock rises exactly at the edges that end a
       cycle with its ``ce`` at 1. Rule 1's text is amended, and the clock-gate check learns the new rule through a patch in ``eco/``.
     - The patched clock-gate check on the patched RTL and on the ECO netlist, all bench runs, and the check seen failing once on a gate
       held open.
     - planned (ECO 1 not yet made)
   * - 40
     - The wrapper's ``ICGx1`` cannot drive a macro clock pin: about 198 ps and 399 ps of slew at SS into 25 fF, 246 ps of slew at TT,
       insertion about 418 ps against 350 ps, and hold into the macro about -40 ps at FF.
     - serious
     - A strong SLVT gate (such as ``ICGx8DC`` or ``ICGx6p67DC``), named in the netlist script and the patched wrapper, so that the
       released buffer drives only the gate's clock pin.
     - Sign-off's clocks, slew and timing checks on the ECO database; the clock-tree script's SRAM pin arrivals at SS, TT and FF.
     - planned (ECO 1 not yet made)
   * - 41
     - Re-tapping the SRAM branches one level up moves register clocks on a database whose recovery left about 3 ps of setup, with no
       cell free to repair a shift of 2.5 ps, and contradicts the released tree that the plan keeps.
     - serious
     - Every released tap stays. The gate goes between the released buffer's output and the macro pin; no tree net above the buffer
       changes, and the frozen check keeps the clock tree except the seven SRAM branches.
     - The frozen check of ``niltava_me_eco1``; setup at SS on the ECO database's own extraction.
     - planned (ECO 1 not yet made)
   * - 42
     - A power goal scaled from per-instance power would be about 0.45 mW too tight: of the macros' 22.2 mW of Liberty power only
       21.2 mW follows the clock edges, and per-instance power leaves out the fixed 20 mW of the macro estimates.
     - serious
     - The goal scales only the clock-edge energy (2.69 pJ a cycle without an access), keeps leakage, other pin power and the fixed
       20 mW, adds the gates' own power and subtracts what the SRAM buffers save on their lighter load.
     - The goal's script and its derivation, committed before the ECO runs; the power check of ``niltava_me_eco1`` against it.
     - planned (ECO 1 not yet made)
   * - 43
     - A gate beside the buffer of window bank 2 adds current at the IR hot spot (a rail stub at 1.73% on VSS in the released database
       of release 1.1): 1.77% to 1.82% with ``ICGx4``, about 1.94% with a DC-size gate.
     - moderate
     - The gate stands on a rail segment within about 1 um of its channel's strap pair, not on the buffer's stub.
     - The ir check of ``niltava_me_eco1``, with the hot spot's drop before and after in the run record.
     - planned (ECO 1 not yet made)
