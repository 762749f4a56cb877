Runs
====

One row a run of the flow that decided something. Slacks are at SS in ps of the 889 ps clock (833 ps for the fast runs), with the
clocks ideal until a clock tree exists. "Cells" and "Area" (standard cells without the seven macros, 4,574.6 um2)
are those of the synthesised netlist for the placement runs and of the final layout for the routed runs. Each run names the commit it was made from and its record.

Runs compact_trial to compact_recovered were made at commits of an earlier history of this repository that was not kept, so
their rows name no commit. Their flow, sign-off configurations and views are those committed in d52ca88 and the commits after it,
except for compact_trial and compact_first_signoff, whose clock-tree stage also moved the SRAM clock buffers (``runs/compact.rst``,
section on the clock tree); that step was taken out before compact_closed. Run release_1_2 rebuilt all four databases at the
release commit and compared each sign-off figure with the rows that compact_closed and compact_recovered recorded.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
     - Record
   * - trial_c16
     - 49016f7
     - placement
     - 0 (+15.9)
     - 0
     - not judged
     - not routed
     - not routed
     - 114,262
     - 22,164
     - `trial_synthesis <trial_synthesis.rst>`__
   * - trial_c12
     - 30015ba
     - placement
     - 0 (+15.4)
     - 0
     - not judged
     - not routed
     - not routed
     - 109,743
     - 21,455
     - `trial_synthesis <trial_synthesis.rst>`__
   * - first_route
     - 96302a5 (flow), RTL of 941a5f6 without scan chains
     - routed, extracted
     - +24.8 (sign-off, SS)
     - 0
     - +6.5 (sign-off, FF)
     - 0
     - 0 router violations
     - 121,652
     - 19,951
     - `first_route <first_route.rst>`__
   * - first_signoff
     - 96302a5 (RTL of 941a5f6)
     - GDS, whole sign-off
     - +13.3 (sign-off, SS)
     - 0
     - +8.1 (sign-off, FF)
     - 0
     - 2 (V0.M1.AUX.3, sampled)
     - 125,273
     - 20,234
     - `first_signoff <first_signoff.rst>`__
   * - route_m1
     - c1ed77e (flow), RTL of 941a5f6
     - routed, repair stage, extracted (flow)
     - +9.7 (flow, SS)
     - 0
     - +8.2 (flow, FF)
     - 0
     - 1 router marker (corner spacing, M1); 6 V0.M1.AUX.3 over the whole die
     - 122,688
     - 20,032
     - `closure <closure.rst>`__
   * - route_m2
     - f2a9fa0 (flow), RTL of 941a5f6
     - routed, repair stage, extracted (flow)
     - +17.5 (flow, SS)
     - 0
     - +10.3 (flow, FF)
     - 0
     - 0 router markers; 0 V0.M1.AUX.3 over the whole die
     - 123,762
     - 20,146
     - `closure <closure.rst>`__
   * - closure
     - acd76ef (RTL of 941a5f6)
     - GDS, whole sign-off, SIGNOFF PASS
     - +25.1 (sign-off, SS)
     - 0
     - +10.2 (sign-off, FF)
     - 0
     - 0 in the drawn windows of three draws
     - 123,762
     - 20,146
     - `closure <closure.rst>`__
   * - drc_seed2, drc_seed3
     - f2a9fa0 (same closed DEF as closure)
     - drc check alone, ``--seed 2`` and ``--seed 3``
     - not judged
     - not judged
     - not judged
     - not judged
     - 0 in 98 of 486 windows each
     - 123,762
     - 20,146
     - `closure <closure.rst>`__
   * - recovery
     - 08dcee2 (clean checkout; 08ba64f gave the same)
     - leakage recovery of the closed database, extracted (flow)
     - +3.0 (flow, SS)
     - 0
     - +10.3 (flow, FF)
     - not changed
     - no net rerouted
     - 123,762
     - 20,146
     - `recovery <recovery.rst>`__
   * - recovered_record
     - 48e109d (recovered database)
     - sign-off ``--record --only`` the checks with recorded figures
     - +2.4 (sign-off, SS)
     - 0
     - +10.0 (sign-off, FF)
     - not changed
     - not run
     - 123,762
     - 20,146
     - `release_1_0 <release_1_0.rst>`__
   * - release_1_0
     - 1766aba (recovered database)
     - GDS, whole sign-off with the release bars, SIGNOFF PASS
     - +2.4 (sign-off, SS)
     - 0
     - +10.0 (sign-off, FF)
     - not changed
     - 0 in the drawn windows
     - 123,762
     - 20,146
     - `release_1_0 <release_1_0.rst>`__
   * - ir_first
     - 96302a5 (RTL of 941a5f6), rebuilt
     - GDS, ir check alone (``--only ir``)
     - +7.9 (flow, SS)
     - 0
     - +8.0 (flow, FF)
     - not judged
     - not run
     - 125,273
     - 20,234
     - `ir_drop <ir_drop.rst>`__
   * - ir_route_m1
     - c1ed77e (layout of route_m1)
     - ir check alone (``--only ir``)
     - not judged
     - not judged
     - not judged
     - not judged
     - not run
     - 122,688
     - 20,032
     - `ir_drop <ir_drop.rst>`__
   * - release_1_1
     - 168e4ac (both databases)
     - GDS, whole ``make signoff`` from a clean checkout, SIGNOFF PASS for both
     - +25.1 closed, +2.4 recovered (sign-off, SS)
     - 0
     - +10.2 closed, +10.0 recovered (sign-off, FF)
     - not changed
     - 0 in the drawn windows
     - 123,762
     - 20,146
     - `release_1_1 <release_1_1.rst>`__
   * - compact_trial
     - earlier history, with the SRAM clock-buffer step
     - global route, then detailed route, of ``make route OUTLINE=compact``
     - +19.6 at global route, +20.2 routed (flow, SS)
     - 0
     - +8.0 at global route, +0.6 routed (flow, FF)
     - 0 (117% at the tightest area)
     - 0
     - 124,031
     - 20,138
     - `compact <compact.rst>`__
   * - compact_first_signoff
     - earlier history (layout of compact_trial)
     - GDS, whole sign-off, SIGNOFF FAIL on record alone (no recorded row yet)
     - +29.1 (sign-off, SS)
     - 0
     - +8.1 (sign-off, FF)
     - 0
     - 0 in the drawn windows
     - 124,031
     - 20,138
     - `compact <compact.rst>`__
   * - compact_closed
     - earlier history (the flow of d52ca88)
     - GDS, whole sign-off with ``--record``, SIGNOFF PASS
     - +20.4 (sign-off, SS)
     - 0
     - +10.1 (sign-off, FF)
     - 0 (117% at the tightest area)
     - 0 in the drawn windows
     - 124,304
     - 20,127
     - `compact <compact.rst>`__
   * - compact_ir_32, compact_ir_37
     - earlier history (layout of compact_closed)
     - power and ir checks alone, M8 straps at y = 32 and 37 um; both FAIL the 2% limit (2.28% and 2.17% on VDD)
     - not judged
     - not judged
     - not judged
     - not judged
     - not run
     - 124,304
     - 20,127
     - `compact <compact.rst>`__
   * - compact_drc_seed2, compact_drc_seed3
     - earlier history (layout of compact_closed)
     - drc check alone, ``--seed 2`` and ``--seed 3``
     - not judged
     - not judged
     - not judged
     - not judged
     - 0 in 80 of 400 windows each
     - 124,304
     - 20,127
     - `compact <compact.rst>`__
   * - compact_recovered
     - earlier history (the recovery of d52ca88, goal of 1.108 mW)
     - leakage recovery and views, whole sign-off with ``--record``, SIGNOFF PASS
     - +2.3 (sign-off, SS)
     - 0
     - +10.0 (sign-off, FF)
     - not changed
     - 0 in the drawn windows
     - 124,304
     - 20,127
     - `compact <compact.rst>`__
   * - release_1_1_rebuild
     - 168e4ac (release 1.1, both databases)
     - GDS of the closed and recovered layouts, ``make recover`` from a clean checkout
     - not judged
     - not judged
     - not judged
     - not changed
     - not judged
     - 123,762
     - 20,146
     - `release_1_2 <release_1_2.rst>`__
   * - release_1_2
     - facddb1 (all four databases)
     - GDS, whole ``make signoff`` from a clean checkout, SIGNOFF PASS for all four
     - +25.1 and +2.4 released, +20.4 and +2.3 compact (sign-off, SS)
     - 0
     - +10.2 and +10.0 released, +10.1 and +10.0 compact (sign-off, FF)
     - not changed
     - 0 in the drawn windows
     - 123,762 and 124,304
     - 20,146 and 20,127
     - `release_1_2 <release_1_2.rst>`__
   * - fast_trial
     - adf1cc0 (flow; fast synthesis for 833 ps)
     - GDS, flow only
     - +18.7 internal, +18.5 ports (sign-off timing, SS, run fast_trial_timing)
     - 0
     - +10.3 (sign-off, FF)
     - 0
     - 0 router violations
     - 126,443
     - 20,332.7
     - `fast <fast.rst>`__
   * - fast_cts_forecast
     - adf1cc0
     - ir check on the trial's clock-tree DEF
     - not judged
     - not judged
     - not judged
     - not routed
     - not judged
     - 124,072
     - 20,111.6
     - `fast <fast.rst>`__
   * - fast_trial_ir
     - adf1cc0
     - ir check on the trial's routed layout
     - not judged
     - not judged
     - not judged
     - 0
     - not judged
     - 126,443
     - 20,332.7
     - `fast <fast.rst>`__
   * - fast_closed_1
     - 498bceb (pins from the fast netlist)
     - GDS, whole sign-off, SIGNOFF PASS
     - +17.6 (sign-off, SS)
     - 0
     - +10.2 (sign-off, FF)
     - 0
     - 0 in 98 windows, and in two more draws
     - not counted
     - not counted
     - `fast <fast.rst>`__
   * - fast_closed_2
     - 2460759 (released pins)
     - GDS, whole sign-off stopped after its ir verdict
     - +15.7 internal, +24.6 ports (sign-off, SS)
     - 0
     - +9.0 (sign-off, FF)
     - 0
     - 0 in two draws (fast_drc_seed2 and 3)
     - 128,203
     - 20,482.3
     - `fast <fast.rst>`__
   * - fast_closed
     - e291dd7 (extra M5 straps)
     - GDS, whole sign-off
     - +16.4 internal, +26.8 ports (sign-off, SS)
     - 0
     - +8.9 (sign-off, FF)
     - 0
     - 0 in 98 windows, and 0 in two more draws
     - 127,821
     - 20,457.9
     - `fast <fast.rst>`__
   * - fast_recovered_1
     - e8643b2
     - recovered GDS, whole sign-off stopped after 25 minutes
     - -0.35 on refill_valid (sign-off, SS)
     - -0.35
     - not judged
     - not changed
     - not judged
     - 127,821
     - 20,457.9
     - `fast <fast.rst>`__
   * - fast_recovered
     - 9faa127 (port paths held)
     - recovered GDS, whole sign-off with --record, SIGNOFF PASS
     - +3.9 internal, +27.1 ports (sign-off, SS)
     - 0
     - +8.9 (sign-off, FF)
     - not changed
     - 0 in the drawn windows
     - 127,821
     - 20,457.9
     - `fast <fast.rst>`__
   * - release_1_2_rebuild
     - facddb1 (release 1.2, released and compact)
     - closed and recovered GDS of both outlines, ``make recover`` from a clean checkout
     - not judged
     - not judged
     - not judged
     - not changed
     - not judged
     - 123,762 and 124,304
     - 20,146 and 20,127
     - `release_1_3 <release_1_3.rst>`__
   * - release_1_3_1
     - 8ce098c (all six databases)
     - GDS of all six; three of the six sign-offs killed for lack of memory, run stopped
     - not judged
     - not judged
     - not judged
     - not changed
     - not judged
     - as release_1_3
     - as release_1_3
     - `release_1_3 <release_1_3.rst>`__
   * - release_1_3
     - 83b9854 (all six databases)
     - GDS, whole ``make signoff`` from a clean checkout, SIGNOFF PASS for all six; its checks stopped when the disk filled, and
       passed when run again
     - +25.1 and +2.4 released, +20.4 and +2.3 compact, +16.4 and +3.9 fast (sign-off, SS)
     - 0
     - +10.2 and +10.0 released, +10.1 and +10.0 compact, +8.9 and +8.9 fast (sign-off, FF)
     - not changed
     - 0 in the drawn windows
     - 123,762, 124,304 and 127,821
     - 20,146, 20,127 and 20,458
     - `release_1_3 <release_1_3.rst>`__
   * - release_1_3_2
     - 83b9854 (all six databases)
     - GDS, whole ``make signoff`` from a clean checkout without a stop, exit status 0: SIGNOFF PASS for all six, every project
       check and the formal proof passed
     - as release_1_3
     - 0
     - as release_1_3
     - not changed
     - 0 in the drawn windows
     - as release_1_3
     - as release_1_3
     - `release_1_3 <release_1_3.rst>`__
   * - fallback_first_layouts
     - 8b3264c (RTL with the subblock-MV fallback), flow of e7e499b
     - GDS, recovery and views of all three levels; the released and compact pins moved with the new netlist, so those two
       layouts were dropped and laid out again with the committed pins (f89e546); the fast one is kept
     - +12.2 released, +12.2 fast (flow, SS, after the repair stage)
     - not judged
     - not judged
     - 0
     - not judged
     - 111,405 (synthesis)
     - 17,055 (synthesis)
     - `fallback <fallback.rst>`__
   * - fallback_closed, fallback_compact_closed, fallback_fast_closed
     - 55c2080 (layouts; RTL of 8b3264c, pins placed from the committed abstracts)
     - GDS, whole sign-off with ``--record``, SIGNOFF PASS for all three
     - +17.7 released, +20.5 compact, +18.0 fast (sign-off, SS)
     - 0
     - +9.5 released, +7.3 compact, +8.1 fast (sign-off, FF)
     - not changed
     - 0 in the drawn windows
     - 127,024, 125,393 and 131,093
     - 20,436, 20,256 and 20,774
     - `fallback <fallback.rst>`__
   * - fallback_recovered, fallback_compact_recovered, fallback_fast_recovered
     - 741869d (goals of bf4d98f, fb82393 and 0aeebe4, records of c2a74d8, 741869d and dbeacff; layouts as the closed ones)
     - leakage recovery on the closed databases, whole sign-off with ``--release`` after a ``--record`` run of the size,
       placement and routing checks: SIGNOFF PASS (31 passed), SIGNOFF PASS (31 passed), SIGNOFF PASS (31 passed)
     - +3.2 released, +2.8 compact, +1.8 fast (sign-off, SS)
     - 0
     - +9.5 released, +7.2 compact, +8.1 fast (sign-off, FF)
     - not changed
     - 0 in the drawn windows
     - as the closed databases
     - as the closed databases
     - `fallback <fallback.rst>`__
   * - niltava_me_recovered_ir_N, niltava_me_fast_recovered_ir_N
     - the recovered databases above
     - power and IR checks with the encoder's M8 straps at other phases (``make ir_phase``): over 2% at 5, 8.3 and 10.4 um
     - not judged
     - not judged
     - not judged
     - not changed
     - not judged
     - as the recovered databases
     - as the recovered databases
     - `fallback <fallback.rst>`__
   * - fast_area_synthesis
     - 37fcb9c (fast synthesis with the area goal; trials from a5297c4 with effort max and with the area goal)
     - synthesis and floorplan of the fast level: 54.26% with the balanced goal, 53.96% (estimate) with effort max, 53.70% with
       the area goal
     - met by the synthesis estimate, with 3, 10 and 1 ps to spare
     - not judged
     - not judged
     - not judged
     - not judged
     - 115,997, 114,631 and 113,328 (synthesis)
     - 17,477.4, 17,343.1 and 17,228.2 (synthesis)
     - `fast_area <fast_area.rst>`__
   * - fast_area_closed
     - 60335f5 (goal of 9784b97, records of fcd3565 and 60335f5; layout of the area-goal netlist)
     - GDS, recovery and views; whole sign-off of the closed database with ``--record``, SIGNOFF PASS (28 passed); a ``--record``
       run of the recovered database's size, placement and routing checks
     - +20.7 (sign-off, SS); recovered +3.0 (flow)
     - 0
     - +8.5 (sign-off, FF)
     - 4 tracks after global route, 0 after detailed route
     - 0 in the drawn windows
     - 127,574
     - 20,496.2
     - `fast_area <fast_area.rst>`__
   * - niltava_me_fast_recovered_ir_10.4 (present fast layout)
     - 60335f5 (the fast recovered database of run fast_area_closed)
     - power and IR checks with the first M8 strap at 10.4 um (``make ir_phase``): 2.34% on VDD and 2.25% on VSS, over 2%
     - not judged
     - not judged
     - not judged
     - not changed
     - not judged
     - as the recovered database
     - as the recovered database
     - `fast_area <fast_area.rst>`__
   * - release_1_4
     - 60335f5 (all six databases)
     - GDS of all six levels from a clean checkout, the same DEFs byte for byte; SIGNOFF PASS for the released and compact closed
       databases (29 passed each); stopped after those two of its six sign-offs
     - +17.7 released, +20.5 compact (sign-off, SS)
     - 0
     - +9.5 released, +7.3 compact (sign-off, FF)
     - not changed
     - 0 in the drawn windows
     - as the working checkout
     - as the working checkout
     - `release_1_4 <release_1_4.rst>`__
   * - fast_area_recovered
     - 60335f5 (the recovered database of the area-goal netlist)
     - leakage recovery on the closed database, whole sign-off with ``--release``: SIGNOFF PASS (31 passed)
     - +4.8 (sign-off, SS)
     - 0
     - +8.5 (sign-off, FF)
     - not changed
     - 0 in the drawn windows
     - 127,574
     - 20,496.2
     - `fast_area <fast_area.rst>`__
