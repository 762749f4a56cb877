Fast grade: synthesis for area and relayout
===========================================

After the subblock-MV fallback change (run record "Subblock-MV fallback: relayout and sign-off") the fast level failed our own
utilization check, which holds its floorplan utilisation to 52.5% to 54.0% of the released core. This record holds the cause, the
synthesis trials, the relayout of the fast level from the netlist that the new setting gives, and its sign-off runs in this checkout.
The released and compact levels were not laid out again.

Cause
-----

The check failed on both fast layouts with "utilization FAIL floorplan utilisation 54.26%, target 52.5% to 54.0%". The fast netlist of
the RTL of commit 8b3264c had 115,997 cells and 22,052.0 um2 of cell area. A synthesis of the RTL before the change (commit 2eae254)
with the same script gave 113,065 cells and 21,727.5 um2, 53.52% at the floorplan as in release 1.3. (Synthesis areas here include the
seven macros' 4,574.6 um2.) So the change added 324.5 um2 to the fast netlist, twice the 167 um2 (0.38 points) that it added to the
base grade's, although it adds only 51 registers and the multiplexers of eight 25-bit sums in ``me_affine_mv``. The growth by unit
shows why:

==============  ============  ============  ==========
Unit            2eae254 um2   8b3264c um2   Change
==============  ============  ============  ==========
``u_affine``    7,291.4       7,487.9       +196.5
``u_interp``    4,589.8       4,694.6       +104.8
``u_cost``      693.6         708.7         +15.1
other units     5,152.7       5,160.8       +8.1
==============  ============  ============  ==========

The interpolator's RTL did not change, yet it grew by 104.8 um2, and the SLVT share of the netlist rose from 14.9% to 18.3%. Any
change of the text lets synthesis draw the whole netlist anew, and this draw met 833 ps with 3 ps to spare by the synthesis estimate,
where the netlist of 2eae254 had 1 ps, at more area and more SLVT. The larger netlist, not the outline or the band, is the cause, so
the repair is in the fast synthesis.

Synthesis trials
----------------

Two settings for the fast level alone were synthesised from the RTL of 8b3264c, each once:

==========================  ===========  ==========  ==============  =====================  ==========
Setting                     Cells        Area um2    Floorplan       833 ps by estimate     SLVT
==========================  ===========  ==========  ==============  =====================  ==========
balanced goal, effort high  115,997      22,052.0    54.26%          met, 3 ps to spare     18.3%
balanced goal, effort max   114,631      21,917.7    53.96% (est.)   met, 10 ps to spare    not read
area goal, effort high      113,328      21,802.8    53.70%          met, 1 ps to spare     15.8%
==========================  ===========  ==========  ==============  =====================  ==========

The higher effort left only 0.04 points under the bound, so the fast level now synthesises with the area goal (``synth_goal area`` in
the fast settings, commit 37fcb9c; the synthesis script passes the goal where a level names one, commit a5297c4). The base grade names
none, and its netlist, synthesised again with the new script, is byte for byte the one that its layouts were built from (``cmp``), so
the released and compact databases stand as they were (``make -q final recover handoff`` on both).

Layout
------

The trial layout of the area-goal netlist became the fast closed database: the same netlist came out of a second synthesis in this
checkout at commit 37fcb9c (``cmp``), and ``make -q GRADE=fast final`` then found nothing to do. It ran with 8 threads on cores 0 to 7.

===========================================  ======================  =====================
Figure                                       Balanced goal (before)  Area goal (now)
===========================================  ======================  =====================
Floorplan utilisation                        54.26%                  53.70%
Placed utilisation, final utilisation        55.5%, 57.5%            54.68%, 56.90%
Global route overflow, last pass             1 track                 4 tracks
Detailed route violations                    0                       0
Flow setup at SS, hold at FF (after repair)  +12.2 ps, +10.5 ps      +14.1 ps, +8.2 ps
Final cells, cell area                       131,093, 20,774.3 um2   127,574, 20,496.2 um2
Vt census after closure                      RVT 60.5%, SLVT 11.7%   RVT 55.8%, SLVT 16.7%
===========================================  ======================  =====================

The area goal gives fewer and smaller cells, and closure then put more of them on SLVT: the closed database leaks more. The leakage
recovery swapped 20,637 of 54,385 free cells (9,282 SLVT to RVT, 2,013 SLVT to LVT, 9,342 LVT to RVT) and ended at +3.0 ps of setup at
SS by the flow's timer, with RVT 70.4%, LVT 21.8% and SLVT 7.9% of 127,574 cells.

Sign-off runs
-------------

All in this checkout, ``signoff run -j 4``, pinned to cores of their own:

- fast_area_closed_power (``--only power --out build/signoff/fast_closed_power``) on the closed database gave leakage_power_mw =
  1.2037 and power_mw = 75.30, against 1.1275 and 74.47 for the balanced-goal closed database. ``make GRADE=fast leakage_target`` with
  that report derived a goal of 1.181 mW for the recovered database (commit 9784b97), before the recovery ran.
- fast_area_closed (``--record``, ``build/signoff/niltava_me_fast``) on the closed database: "SIGNOFF PASS niltava_me_fast: 28 passed;
  not applicable: frozen, antenna, rebuilt, levels, faults, record", with +20.7 ps of setup at SS and +8.5 ps of hold at FF (before:
  +18.0 and +8.1 ps), static IR drop 1.43% on VDD and 1.45% on VSS at the nominal phase (1.44% and 1.46%), port registers within 27.4
  ps of the mean at SS (limit 41.7 ps), clock-pin slew 39.7 ps at TT, 75.30 mW at the workload and 1.2037 mW of leakage at TT, and 0
  judged DRC markers in 98 of 486 windows. Its 18 figures were committed in 60335f5.
- fast_area_recovered_record (``--record --only size,placement,routing --out build/signoff/record_fast_recovered``) on the recovered
  database, whose synthesised cell count moved by 2.3% from the record: SIGNOFF PARTIAL, size, placement and routing passed; its
  figures were committed in fcd3565.

- fast_area_recovered (``--release``, ``build/signoff/niltava_me_fast_recovered``) on the recovered database, 07:32 to 09:27 UTC:
  "SIGNOFF PASS niltava_me_fast_recovered: 31 passed; not applicable: antenna, levels, faults", with +4.8 ps of setup at SS and
  +8.5 ps of hold at FF (before: +1.8 and +8.1 ps), static IR drop 1.43% on VDD and 1.45% on VSS at the nominal phase (1.44% and
  1.46%), 74.89 mW at the workload, leakage 1.1006 mW at TT against its goal of 1.181 mW (before 1.057 mW against 1.109 mW), frozen
  20 of 20, record 20 of 20 and mutants 28 of 30 and 20 of 20 with the survivors 3 and 15.

The project's checks on the recovered layout (the targets of ``make GRADE=fast checks_recovered``, the clock-tree check after the run
above, whose report names its SPEF)::

    scan_shift PASS 16 chains, 1856 shift cycles on build/niltava_me_fast_recovered/6_final.v
    xprop PASS no control output unknown in 1600 core cycles after reset, cmd_ready rose, STATUS read 0x00020000, on build/niltava_me_fast_recovered/6_final.v
    clock_gates PASS 12 runs on build/niltava_me_fast_recovered/6_final.v, 10344 idle cycles and 33 searches without the interpolator checked
    clock_tree PASS clk insertion SS 303 TT 236 FF 201 ps (at most 350), skew SS 56 TT 44 FF 38 ps (at most 80), ...
    vt_census PASS 127574 cells, RVT 70.4% (at least 30), LVT 21.8%, SLVT 7.9% (at most 35) in build/niltava_me_fast_recovered/6_final.v
    utilization PASS niltava_me_fast floorplan 53.70% (target 52.5% to 54.0%), aspect 1.598, 3_place.odb 54.68%, 6_final.def 56.90%

The RTL runs of xprop and clock_gates passed as on the closed layout.

The project's checks on the closed layout (``make GRADE=fast checks``)::

    scan_shift PASS 16 chains, 1856 shift cycles on build/niltava_me_fast/6_final.v
    xprop PASS no control output unknown in 1600 core cycles after reset, cmd_ready rose, STATUS read 0x00020000, on rtl
    xprop PASS no control output unknown in 1600 core cycles after reset, cmd_ready rose, STATUS read 0x00020000, on build/niltava_me_fast/6_final.v
    clock_gates PASS 12 runs on rtl, 10344 idle cycles and 33 searches without the interpolator checked
    clock_gates PASS 12 runs on build/niltava_me_fast/6_final.v, 10344 idle cycles and 33 searches without the interpolator checked
    clock_tree PASS clk insertion SS 303 TT 236 FF 201 ps (at most 350), skew SS 56 TT 44 FF 38 ps (at most 80), reg_clk insertion 88 skew 10 at SS, reg_clk insertion 67 skew 8 at TT, reg_clk insertion 57 skew 6 at FF, ...
    vt_census PASS 127574 cells, RVT 55.8% (at least 30), LVT 27.5%, SLVT 16.7% (at most 35) in build/niltava_me_fast/6_final.v
    utilization PASS niltava_me_fast floorplan 53.70% (target 52.5% to 54.0%), aspect 1.598, 3_place.odb 54.68%, 6_final.def 56.90%

The clock tree of the new placement is slower and wider than the last one (303 against 283 ps of insertion and 56 against 46 ps of skew
at SS), inside both limits. ``make GRADE=fast lef_compare`` passed on the new abstract, which equals its committed copy, and ``make
GRADE=fast port_timing`` on the new views (commit a40623b) gave, in ps of setup at SS and hold at FF: refill 47.1 and 21.9, commands
103.0 and 29.4, source 155.3 and 25.4, results 126.3 and 45.5, register port 1,635.6 and 20.1.

Static IR drop at the M8 phase of 10.4 um
------------------------------------------

``make ir_phase IR_FIRST_Y=10.4 IR_CONFIG=signoff/niltava_me_fast_recovered.toml GRADE=fast`` (run niltava_me_fast_recovered_ir_10.4,
pinned to five cores beside the sign-off runs of run release_1_4) ran sign-off's power and IR checks on the recovered database::

    FAIL  ir           0 of 2 items passed, 2552 s
            fail drop/VDD: 2.3426 % (at most 2), 16.4 mV at u_src.u_src_buf.u_macro (10.412, 107.424)
            fail drop/VSS: 2.2533 % (at most 2), 15.8 mV at u_src.u_src_buf.u_macro (10.412, 107.04)

The balanced-goal layout gave 2.33% and 2.25% at this phase, so the miss and its placement condition stand as before. The same run's
power check gave 74.89 mW at the workload and 1.1006 mW of leakage at TT for the recovered database.

Not done here
-------------

- Of the M8 phases other than the nominal one, only the worst, with the first strap at 10.4 um, was measured again on the fast
  recovered database (below). The figures of the other phases in the run record "Subblock-MV fallback: relayout and sign-off" are
  those of the balanced-goal layout, with the same grid and the same hot spot at the source buffer macro.
- The balanced-goal fast databases were moved out of the build folder before the relayout; their figures stay in the run record
  "Subblock-MV fallback: relayout and sign-off".
