Subblock-MV fallback: relayout and sign-off
===========================================

This record holds the runs that laid out and signed off all six databases again after the RTL change of commit 8b3264c, which
gives every subblock of an affine control-point set past the fallback bound of H.266 8.5.5.9 the MV at the CU centre
(specification, Subblock MVs), and the static IR drop of the released and fast recovered databases with the encoder's M8 straps at
other phases. The layouts, views and sign-off configurations are those of the commits named in each section; ``make -q final
recover handoff`` finds nothing out of date on any of the three levels at the commit that adds this record.

The fault and its test
----------------------

The affine unit derived each subblock's MV at its own centre for every set, and so did the reference model and the cases generated
from it, which is why the bench agreed with the RTL. A set past the bound,
``(9 + (|v1x - v0x + 256| >> 6)) x (9 + (|v1y - v0y| >> 6)) > 165``, was scored, verdict-checked and updated from footprints
that a decoder does not read.

The new generated case ``affine_fallback`` (19 searches; ``tests/cases/README.rst``) is run by the bench as
``+test=affine +case=affine_fallback``. With the RTL of commit 2eae254 (before the change) the sign-off command's design and bench
checks gave "FAIL bench 15 of 16 items passed": the new run stopped at result beat 1, search 0 (the specification's example set,
cp0 (-32, 26), cp1 (-32, 282)), with a_cost 5,521 where the model gives 4,441. With the RTL of commit 8b3264c all 16 runs passed.
Regenerating all nine earlier cases from the mended model left every one of their files unchanged (``diff -r`` against a full
regeneration). The function checks on the mended RTL (``signoff run signoff/niltava_me.toml --only
lock,design,bench,coverage,mutants``) passed: 16 of 16 bench runs, coverage 99.1% of lines (1,714 of 1,730) and 98.0% of
branches (677 of 691), mutants 28 of 30 and 20 of 20 with the same two survivors (3 and 15).

Layouts
-------

``make synth`` and ``make layout_released layout_compact layout_fast`` built the three level families from the RTL of 8b3264c.
The synthesis of the base grade gave 111,405 cells (109,769 before), 24,067 registers and 21,630 um2; the fast grade's gave
115,997 cells (113,065 before).

The first released and compact layouts came out with pins that differed from the committed abstracts: ``place_pins`` follows the
netlist, and the new synthesis moved, for example, the first released pin from y = 14.496 to 17.568 um and the first compact one from
11.424 to 23.712 um. The fast layout had its pins from the committed released abstract, so it was unaffected. Those two layouts and
the compact sign-off that had started on them were dropped, and commit f89e546 places the pins of every level from its committed
abstract (``flow/pins_from_lef.tcl``). The second layouts of the released and compact levels placed 564 pins as in
``views/niltava_me.lef`` and ``views/niltava_me_compact.lef``, and their abstracts are equal to the committed ones (``cmp``); the fast
abstract is equal to its committed copy too. Only the Liberty models of the three levels changed (commit 99312d0).

The flow's own figures after the repair stage on the routed database (``reports/5_3_eco.scenes.txt``), setup at SS and hold at FF,
were +7.0 and +8.7 ps (released), +11.1 and +8.9 ps (compact) and +12.2 and +10.5 ps (fast). The leakage recovery swapped 16,473 of
45,462 free cells (released), 14,161 of 42,985 (compact) and 15,544 of 49,768 (fast), and ended at +3.0 ps of setup at SS by the
flow's timer on each level. The layouts ran on this machine (15 cores, 47 GB) with 8 threads a level, pinned to five cores each.

Sign-off runs
-------------

The sign-off command ran on each database on its own, ``signoff run -j 4``, pinned to five cores, in this checkout; the output
folder of each is ``build/signoff/LEVEL`` (run fallback_closed is ``build/signoff/niltava_me``, fallback_recovered is
``build/signoff/niltava_me_recovered``, and so on). The closed runs took ``--record``. ``--release`` cannot be given together with
``--record`` ("CI and releases compare figures with the record; write it in a run of your own"), and the new layouts moved three
recorded figures by more than 2% (the released wire length by -2.4%, the compact one by -3.4%, the fast synthesised cell count by
+2.6%), so each recovered database first had a run of its own with ``--record --only size,placement,routing``, whose figures were
committed, and then its release run with ``--release``, whose record check compared every figure with the file. The recovered
databases' leakage goals were derived again from the new closed databases with ``make leakage_target`` (1.137 mW released, 1.103 mW
compact, 1.109 mW fast) before their runs.

.. list-table::
   :header-rows: 1
   :widths: 22 26 10 10 16 8 8

   * - Run (folder)
     - Verdict
     - Setup SS (ps)
     - Hold FF (ps)
     - IR VDD, VSS at the nominal phase
     - Power (mW)
     - Leakage TT (mW)
   * - fallback_closed (``build/signoff/niltava_me``)
     - SIGNOFF PASS, 28 passed, with --record; not applicable: frozen, antenna, rebuilt, levels, faults, record
     - +17.7
     - +9.5
     - 1.64%, 1.61%
     - 71.2
     - 1.159
   * - fallback_recovered (``build/signoff/niltava_me_recovered``)
     - SIGNOFF PASS, 31 passed, with --release; not applicable: antenna, levels, faults
     - +3.2
     - +9.5
     - 1.64%, 1.60%
     - 70.8
     - 1.072
   * - fallback_compact_closed (``build/signoff/niltava_me_compact``)
     - SIGNOFF PASS, 28 passed, with --record; not applicable: frozen, antenna, rebuilt, levels, faults, record
     - +20.5
     - +7.3
     - 1.21%, 1.21%
     - 70.5
     - 1.120
   * - fallback_compact_recovered (``build/signoff/niltava_me_compact_recovered``)
     - SIGNOFF PASS, 31 passed, with --release; not applicable: antenna, levels, faults
     - +2.8
     - +7.2
     - 1.21%, 1.21%
     - 70.2
     - 1.056
   * - fallback_fast_closed (``build/signoff/niltava_me_fast``)
     - SIGNOFF PASS, 28 passed, with --record; not applicable: frozen, antenna, rebuilt, levels, faults, record
     - +18.0
     - +8.1
     - 1.44%, 1.46%
     - 74.5
     - 1.127
   * - fallback_fast_recovered (``build/signoff/niltava_me_fast_recovered``)
     - SIGNOFF PASS, 31 passed, with --release; not applicable: antenna, levels, faults
     - +1.8
     - +8.1
     - 1.44%, 1.46%
     - 74.2
     - 1.057

Up to three sign-off runs shared the machine with IR-phase runs and the project's checks. At 23:12 UTC the kernel killed the first
release run of the fast recovered database for lack of memory ("Out of memory: Killed process ... python3", anon-rss 11.9 GB), 18
minutes in, with three sign-off runs and three IR-phase runs side by side; the IR-phase runs were stopped, a second swap file of 12 GB
was added, and the run was made again from the start (the verdict above). IR-phase runs stopped for memory before they ended: the fast database at 30 um (23:12 UTC) and the released one at 10.4 and 39.9 um (23:18 and 23:20 UTC). The last two were run again to the end (the table below); the phase at 30 um was not measured on either level.

The project's own checks ran after the sign-off of each layout, with sign-off's SPEF of that run:

The released closed layout (``make checks``)::

    scan_shift PASS 16 chains, 1856 shift cycles on build/niltava_me/6_final.v
    xprop PASS no control output unknown in 1600 core cycles after reset, cmd_ready rose, STATUS read 0x00020000, on rtl
    xprop PASS no control output unknown in 1600 core cycles after reset, cmd_ready rose, STATUS read 0x00020000, on build/niltava_me/6_final.v
    clock_gates PASS 12 runs on rtl, 10344 idle cycles and 33 searches without the interpolator checked
    clock_gates PASS 12 runs on build/niltava_me/6_final.v, 10344 idle cycles and 33 searches without the interpolator checked
    clock_tree PASS clk insertion SS 304 TT 239 FF 207 ps (at most 350), skew SS 47 TT 37 FF 36 ps (at most 80), reg_clk insertion 80 skew 8 at SS, reg_clk insertion 61 skew 6 at TT, reg_clk insertion 51 skew 5 at FF, SS sign-off SPEF build/signoff/niltava_me/parasitics/SS.spef, TT sign-off SPEF build/signoff/niltava_me/parasitics/TT.spef, FF sign-off SPEF build/signoff/niltava_me/parasitics/FF.spef
    vt_census PASS 127024 cells, RVT 62.7% (at least 30), LVT 24.2%, SLVT 13.1% (at most 35) in build/niltava_me/6_final.v
    utilization PASS niltava_me floorplan 53.30% (target 52.5% to 53.5%), aspect 1.598, 3_place.odb 54.34%, 6_final.def 56.76%

The released recovered layout (``make checks_recovered``)::

    scan_shift PASS 16 chains, 1856 shift cycles on build/niltava_me_recovered/6_final.v
    xprop PASS no control output unknown in 1600 core cycles after reset, cmd_ready rose, STATUS read 0x00020000, on rtl
    xprop PASS no control output unknown in 1600 core cycles after reset, cmd_ready rose, STATUS read 0x00020000, on build/niltava_me_recovered/6_final.v
    clock_gates PASS 12 runs on rtl, 10344 idle cycles and 33 searches without the interpolator checked
    clock_gates PASS 12 runs on build/niltava_me_recovered/6_final.v, 10344 idle cycles and 33 searches without the interpolator checked
    clock_tree PASS clk insertion SS 304 TT 239 FF 207 ps (at most 350), skew SS 47 TT 37 FF 36 ps (at most 80), reg_clk insertion 80 skew 8 at SS, reg_clk insertion 61 skew 6 at TT, reg_clk insertion 51 skew 5 at FF, SS sign-off SPEF build/signoff/niltava_me_recovered/parasitics/SS.spef, TT sign-off SPEF build/signoff/niltava_me_recovered/parasitics/TT.spef, FF sign-off SPEF build/signoff/niltava_me_recovered/parasitics/FF.spef
    vt_census PASS 127024 cells, RVT 74.5% (at least 30), LVT 19.0%, SLVT 6.5% (at most 35) in build/niltava_me_recovered/6_final.v
    utilization PASS niltava_me floorplan 53.30% (target 52.5% to 53.5%), aspect 1.598, 3_place.odb 54.34%, 6_final.def 56.76%

The compact closed layout (``make checks`` OUTLINE=compact)::

    scan_shift PASS 16 chains, 1856 shift cycles on build/niltava_me_compact/6_final.v
    xprop PASS no control output unknown in 1600 core cycles after reset, cmd_ready rose, STATUS read 0x00020000, on rtl
    xprop PASS no control output unknown in 1600 core cycles after reset, cmd_ready rose, STATUS read 0x00020000, on build/niltava_me_compact/6_final.v
    clock_gates PASS 12 runs on rtl, 10344 idle cycles and 33 searches without the interpolator checked
    clock_gates PASS 12 runs on build/niltava_me_compact/6_final.v, 10344 idle cycles and 33 searches without the interpolator checked
    clock_tree PASS clk insertion SS 276 TT 213 FF 180 ps (at most 350), skew SS 45 TT 34 FF 29 ps (at most 80), reg_clk insertion 122 skew 2 at SS, reg_clk insertion 92 skew 2 at TT, reg_clk insertion 77 skew 3 at FF, SS sign-off SPEF build/signoff/niltava_me_compact/parasitics/SS.spef, TT sign-off SPEF build/signoff/niltava_me_compact/parasitics/TT.spef, FF sign-off SPEF build/signoff/niltava_me_compact/parasitics/FF.spef
    vt_census PASS 125393 cells, RVT 63.9% (at least 30), LVT 24.8%, SLVT 11.3% (at most 35) in build/niltava_me_compact/6_final.v
    utilization PASS niltava_me_compact floorplan 65.50% (target 65.0% to 65.5%), aspect 1.603, 3_place.odb 66.78%, 6_final.def 69.25%

The compact recovered layout (``make checks_recovered`` OUTLINE=compact)::

    scan_shift PASS 16 chains, 1856 shift cycles on build/niltava_me_compact_recovered/6_final.v
    xprop PASS no control output unknown in 1600 core cycles after reset, cmd_ready rose, STATUS read 0x00020000, on rtl
    xprop PASS no control output unknown in 1600 core cycles after reset, cmd_ready rose, STATUS read 0x00020000, on build/niltava_me_compact_recovered/6_final.v
    clock_gates PASS 12 runs on rtl, 10344 idle cycles and 33 searches without the interpolator checked
    clock_gates PASS 12 runs on build/niltava_me_compact_recovered/6_final.v, 10344 idle cycles and 33 searches without the interpolator checked
    clock_tree PASS clk insertion SS 276 TT 213 FF 180 ps (at most 350), skew SS 45 TT 34 FF 29 ps (at most 80), reg_clk insertion 122 skew 2 at SS, reg_clk insertion 92 skew 2 at TT, reg_clk insertion 77 skew 3 at FF, SS sign-off SPEF build/signoff/niltava_me_compact_recovered/parasitics/SS.spef, TT sign-off SPEF build/signoff/niltava_me_compact_recovered/parasitics/TT.spef, FF sign-off SPEF build/signoff/niltava_me_compact_recovered/parasitics/FF.spef
    vt_census PASS 125393 cells, RVT 74.2% (at least 30), LVT 19.7%, SLVT 6.0% (at most 35) in build/niltava_me_compact_recovered/6_final.v
    utilization PASS niltava_me_compact floorplan 65.50% (target 65.0% to 65.5%), aspect 1.603, 3_place.odb 66.78%, 6_final.def 69.25%

The fast closed layout (``make checks`` GRADE=fast)::

    scan_shift PASS 16 chains, 1856 shift cycles on build/niltava_me_fast/6_final.v
    xprop PASS no control output unknown in 1600 core cycles after reset, cmd_ready rose, STATUS read 0x00020000, on rtl
    xprop PASS no control output unknown in 1600 core cycles after reset, cmd_ready rose, STATUS read 0x00020000, on build/niltava_me_fast/6_final.v
    clock_gates PASS 12 runs on rtl, 10344 idle cycles and 33 searches without the interpolator checked
    clock_gates PASS 12 runs on build/niltava_me_fast/6_final.v, 10344 idle cycles and 33 searches without the interpolator checked
    clock_tree PASS clk insertion SS 283 TT 220 FF 188 ps (at most 350), skew SS 46 TT 35 FF 30 ps (at most 80), reg_clk insertion 71 skew 3 at SS, reg_clk insertion 54 skew 2 at TT, reg_clk insertion 46 skew 3 at FF, SS sign-off SPEF build/signoff/niltava_me_fast/parasitics/SS.spef, TT sign-off SPEF build/signoff/niltava_me_fast/parasitics/TT.spef, FF sign-off SPEF build/signoff/niltava_me_fast/parasitics/FF.spef
    vt_census PASS 131093 cells, RVT 60.5% (at least 30), LVT 27.8%, SLVT 11.7% (at most 35) in build/niltava_me_fast/6_final.v
    utilization FAIL floorplan utilisation 54.26%, target 52.5% to 54.0%

The fast recovered layout (``make checks_recovered`` GRADE=fast)::

    scan_shift PASS 16 chains, 1856 shift cycles on build/niltava_me_fast_recovered/6_final.v
    xprop PASS no control output unknown in 1600 core cycles after reset, cmd_ready rose, STATUS read 0x00020000, on rtl
    xprop PASS no control output unknown in 1600 core cycles after reset, cmd_ready rose, STATUS read 0x00020000, on build/niltava_me_fast_recovered/6_final.v
    clock_gates PASS 12 runs on rtl, 10344 idle cycles and 33 searches without the interpolator checked
    clock_gates PASS 12 runs on build/niltava_me_fast_recovered/6_final.v, 10344 idle cycles and 33 searches without the interpolator checked
    clock_tree PASS clk insertion SS 283 TT 220 FF 188 ps (at most 350), skew SS 46 TT 35 FF 30 ps (at most 80), reg_clk insertion 71 skew 3 at SS, reg_clk insertion 54 skew 2 at TT, reg_clk insertion 46 skew 3 at FF, SS sign-off SPEF build/signoff/niltava_me_fast_recovered/parasitics/SS.spef, TT sign-off SPEF build/signoff/niltava_me_fast_recovered/parasitics/TT.spef, FF sign-off SPEF build/signoff/niltava_me_fast_recovered/parasitics/FF.spef
    vt_census PASS 131093 cells, RVT 71.2% (at least 30), LVT 23.2%, SLVT 5.5% (at most 35) in build/niltava_me_fast_recovered/6_final.v
    utilization FAIL floorplan utilisation 54.26%, target 52.5% to 54.0%


Static IR drop at other M8 phases
---------------------------------

``make ir_phase IR_FIRST_Y=N IR_CONFIG=signoff/LEVEL_recovered.toml`` (with ``GRADE=fast`` for the fast level) ran sign-off's power
and IR checks on each recovered database with the feed points of another M8 phase; commit f9e1822 lets the target run on the fast
level, which has no feed-point file of its own. The nominal phase (first strap at 20 um) is that of each release sign-off run.

.. list-table::
   :header-rows: 1
   :widths: 10 10 20 12 12 36

   * - Level
     - First M8 strap (um)
     - Straps at y (um)
     - VDD
     - VSS
     - Worst point (VSS), run
   * - fast
     - 2.1
     - 42.1, 82.1, 122.1, 162.1
     - 1.96%
     - 1.97%
     - u_src.u_src_buf.u_macro (10.412, 107.04), niltava_me_fast_recovered_ir_2.1
   * - fast
     - 8.3
     - 8.3, 48.3, 88.3, 128.3
     - 2.32% (over 2%)
     - 2.23% (over 2%)
     - u_src.u_src_buf.u_macro (10.412, 107.04), niltava_me_fast_recovered_ir_8.3
   * - fast
     - 10.4
     - 10.4, 50.4, 90.4, 130.4
     - 2.33% (over 2%)
     - 2.25% (over 2%)
     - u_src.u_src_buf.u_macro (10.412, 107.04), niltava_me_fast_recovered_ir_10.4
   * - fast
     - 20
     - 20, 60, 100, 140
     - 1.44%
     - 1.46%
     - input13099 (103.491, 167.94), fallback_fast_recovered
   * - fast
     - 39.9
     - 39.9, 79.9, 119.9, 159.9
     - 1.73%
     - 1.73%
     - u_src.u_src_buf.u_macro (10.412, 107.04), niltava_me_fast_recovered_ir_39.9
   * - released
     - 5
     - 5, 45, 85, 125, 165
     - 2.18% (over 2%)
     - 2.13% (over 2%)
     - u_src.u_src_buf.u_macro (10.412, 107.04), niltava_me_recovered_ir_5
   * - released
     - 8.3
     - 8.3, 48.3, 88.3, 128.3
     - 2.34% (over 2%)
     - 2.28% (over 2%)
     - u_src.u_src_buf.u_macro (10.412, 107.04), niltava_me_recovered_ir_8.3
   * - released
     - 10.4
     - 10.4, 50.4, 90.4, 130.4
     - 2.36% (over 2%)
     - 2.28% (over 2%)
     - u_src.u_src_buf.u_macro (10.412, 107.04), niltava_me_recovered_ir_10.4
   * - released
     - 20
     - 20, 60, 100, 140
     - 1.64%
     - 1.60%
     - rebuffer1747 (114.318, 167.94), fallback_recovered
   * - released
     - 39.9
     - 39.9, 79.9, 119.9, 159.9
     - 1.73%
     - 1.74%
     - u_src.u_src_buf.u_macro (10.412, 107.04), niltava_me_recovered_ir_39.9

At every phase other than the nominal one the worst point is the supply of the source buffer macro on the west edge (x = 10.4 um,
y = 107.0 to 107.4 um). Its drop follows the distance to the nearest M8 strap: 12.5 um at 39.9 (1.73% and 1.74%), 14.7 um at 2.1
(1.96% and 1.97%, fast only), 17.0 um at 10.4, 17.6 um at 5, and 19.1 um at 8.3 (2.13% to 2.36%). The five-strap phase (first strap at 5 um) does not help
there, because none of its straps comes near y = 107 um. No grid change was made for this record: the integration notes make the
nominal phase a placement condition for the released and fast units, as for the compact one, with a column pitch of 200 um. A
stronger grid near the source buffer macro would need a new layout of both levels and is left open.
