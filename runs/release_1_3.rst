Release 1.3
===========

Release 1.3 is commit 83b9854. It adds the 1.2 GHz speed grade (level ``niltava_me_fast``, clk at 833 ps in func) on the released
outline with the released pins, beside the released and compact levels of release 1.2, and signs off all six databases in one run:
the released and compact closed and recovered databases, whose DEFs are byte for byte those of release 1.2, and the fast closed and
recovered databases of the run record "Fast closure". This record holds run release_1_3, the whole ``make signoff`` of the three
level families from a clean checkout, the first attempt at it (run release_1_3_1), which the machine's memory stopped, and the
comparisons of the DEFs, and run release_1_3_2, the same command once more at the release commit, which ran through without a
stop and ended with exit status 0 (section "Run release_1_3_2").

How it was run
--------------

Run release_1_3 was a fresh clone of commit 83b9854 beside the locked limits, with an empty ``build/`` link::

    make signoff RECOVERED_SIGNOFF_ARGS=--release
    make -q final recover handoff
    make -q OUTLINE=compact final recover handoff
    make -q GRADE=fast final recover handoff build/niltava_me_fast/design.json

on this machine's 15 cores and 47 GB of memory, with 31 GB of swap. ``make signoff`` synthesised the base grade once, built the
three level families side by side (synthesis for 833 ps in the fast family, then the closed layout, its recovery and its views,
8 threads each, pinned to cores 0 to 4, 5 to 9 and 10 to 14), ran the six sign-offs two at a time (``-j 4`` each, the three closed
databases first, then the three recovered ones with the release bars), then the project's checks on all six layouts with the
families side by side, and the formal proof. Nothing else ran on the machine.
``make signoff`` ran from 02:05:52 to 05:14:05 UTC (3 hours 8 minutes, 11,293 s). All six sign-off runs ended SIGNOFF PASS, and then,
while the project's checks ran, the disk filled: the folder of run release_1_3_1 (below) and a second swap file were on the same
disk as this run's 32 GB. Writes failed ("sha256sum: write error", "cannot write build/niltava_me/1_synth.inputs"), ten of the project's
checks on three layouts (released closed, compact recovered, fast closed) stopped with "FAIL no result", those of the released
and fast recovered layouts and ``lef_compare`` could not start, and ``make signoff`` ended with exit status 2 before the formal proof. Every check
of the compact closed layout had passed before that. With the first attempt's folder and the second swap file removed (43 GB free),
the same targets ran again in the same checkout, on the same build folder::

    make -k -j 3 checks_released checks_compact checks_fast
    make formal

from 05:18:16 to 05:25:17 UTC, and both ended with exit status 0: every project check passed on all six layouts, ``lef_compare`` passed, and so did
the formal proof. So this run gives SIGNOFF PASS for all six databases in one clean-checkout
``make signoff``, and the project's checks on all six layouts in a second invocation of its last two steps; an uninterrupted run of the
whole command at this commit, with its exit status 0, followed in run release_1_3_2 (below).

Run release_1_3_1, the first attempt, was the same command in a clean clone of commit 8ce098c, whose ``make signoff`` ran the three
families' sign-offs side by side. It built all six layouts (the same DEFs as run release_1_3), then the kernel killed three of the
six sign-off runs for lack of memory ("Out of memory: Killed process ... python3", anon-rss 11.1, 10.3 and 5.7 GB) at about 01:27, 01:36
and 01:54 UTC, 8 to 35 minutes after the sign-offs began: niltava_me_compact, niltava_me and niltava_me_compact_recovered. A recovered sign-off run held 12.7 GB by itself at 30
minutes, with four timing runs of about 3 GB each beside it. The run was stopped at 02:04 UTC, and commit 83b9854 made
``make signoff`` run ``SIGNOFF_RUNS`` (2) sign-off runs at a time. In run release_1_3 the machine's used memory, sampled each
minute, peaked at 45.8 GB with 0.35 GB in swap.

Run release_1_3_2: the whole command without a stop
---------------------------------------------------

Run release_1_3_2 was a second fresh clone of commit 83b9854 beside the locked limits, with an empty ``build/`` link, on the same
machine with nothing else running, 74 GB free on the disk before the start and one 16 GB swap file. It ran the same commands::

    make signoff RECOVERED_SIGNOFF_ARGS=--release
    make -q final recover handoff
    make -q OUTLINE=compact final recover handoff
    make -q GRADE=fast final recover handoff build/niltava_me_fast/design.json

``make signoff`` ran from 05:53:35 to 09:06:32 UTC on 2026-12-23 (3 hours 13 minutes, 11,577 s) and ended with exit status 0. Its
log holds, in this order::

    SIGNOFF PASS niltava_me_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS niltava_me: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS niltava_me_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS niltava_me_recovered: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS niltava_me_compact_recovered: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS niltava_me_fast_recovered: 31 passed; not applicable: antenna, levels, faults
    lef_compare PASS build/niltava_me_fast_views/niltava_me_fast.lef equals views/niltava_me.lef in the macro's header
        (SIZE 269.46 BY 170.37 ;) and all 566 pins, 4014 lines compared; OBS not compared
    refill_skid_proof PASS by k-induction, 4 assertions, 1 s

The three recovered runs had ``--release``. In all six, record passed 20 of 20 against ``runs/signoff.csv`` and mutants passed 2 of 2
items, with the survivors 3 and 15 as in run release_1_3. The fast recovered run's figures line is that of run release_1_3 (setup
+3.892 ps, hold +8.873 ps, 74.581 mW, period 0.833 ns). The project's checks printed 48 PASS lines on the six layouts and none that
failed: clock_gates 12, xprop 12, scan_shift 6, clock_tree 6, vt_census 6 and utilization 6, then ``lef_compare`` and the formal proof
passed. All 180 of the log's sign-off check lines begin with PASS.

``cmp`` found the four released and compact DEFs byte for byte those of run release_1_2_rebuild (sha256 ba69cdc7fac579a6...,
d437225233b3f6f2..., 9f617ac30fdb7b6c..., ce82e88313a87274...), and the two fast DEFs byte for byte those of runs fast_closed and
fast_recovered (e7ecaf4f6c5430ba..., df1767a0421fa8cf...). The three ``make -q`` commands each exited 0, and ``git status`` in the
clone listed no change to a committed file.

.. list-table:: Time of each part of run release_1_3_2, from the file dates of its build folder (minutes; UTC on 2026-12-23)
   :header-rows: 1

   * - Part
     - Released
     - Compact
     - Fast
   * - Synthesis, the three layouts, their recovery and views, side by side
     - 27.0 (05:53:35 to 06:20:38)
     - (the same)
     - (the same)
   * - Sign-off of the closed database, two runs at a time
     - 56.5 (06:20:38 to 07:17:09)
     - 51.3 (06:20:38 to 07:11:54)
     - 55.4 (07:12:18 to 08:07:41)
   * - Sign-off of the recovered database, with the release bars
     - 53.1 (07:17:35 to 08:10:40)
     - 44.9 (08:08:04 to 08:52:56)
     - 49.6 (08:11:02 to 09:00:39)
   * - Project checks, ``lef_compare`` and the formal proof
     - 5.9 (09:00:39 to 09:06:32, the three families side by side)
     - (the same)
     - (the same)
   * - Whole ``make signoff``
     - 193.0 (05:53:35 to 09:06:32)
     - (one run)
     - (one run)

The six sign-offs took 160 minutes, three rounds of two. The machine's used memory, sampled each minute, peaked at 46.2 GB (06:33, during
the first two sign-offs) with up to 3.5 GB in swap, and the disk's free space, sampled
likewise, never fell below 42 GB.

The DEFs
--------

``cmp`` found the four released and compact DEFs of run release_1_3 byte for byte those of a rebuild of release 1.2 (run
release_1_2_rebuild: a clone of commit facddb1 with an empty ``build/`` link, which built the closed and recovered layouts of both
outlines with ``make recover`` on 7 cores from 18:38 to 19:11 UTC on 2026-12-22, and whose log ends with exit status 0), so the fast
grade's changes to the shared flow leave the released and compact layouts as they were::

    niltava_me                    sha256 ba69cdc7fac579a6...  equal to the rebuild of facddb1
    niltava_me_recovered          sha256 d437225233b3f6f2...  equal to the rebuild of facddb1
    niltava_me_compact            sha256 9f617ac30fdb7b6c...  equal to the rebuild of facddb1
    niltava_me_compact_recovered  sha256 ce82e88313a87274...  equal to the rebuild of facddb1

The fast DEFs of run release_1_3 are byte for byte those of runs fast_closed and fast_recovered (sha256 e7ecaf4f6c5430ba... and
df1767a0421fa8cf...), so the sign-off of record and the record check compare the databases that those runs recorded.

After that, ``make -q final recover handoff``, ``make -q OUTLINE=compact final recover handoff`` and ``make -q GRADE=fast final
recover handoff build/niltava_me_fast/design.json`` (the fast level's design description) each exited 0, so nothing was out of date on
any level. The record check compared every figure of the six sign-offs with the rows of ``runs/signoff.csv`` that runs release_1_1,
compact_closed, compact_recovered, fast_closed and fast_recovered wrote, and passed 20 of 20 items in each.

.. list-table:: Time of each part, from the file dates and reports of run release_1_3 (minutes; UTC on 2026-12-23)
   :header-rows: 1

   * - Part
     - Released
     - Compact
     - Fast
   * - Synthesis
     - 0.6 (from 02:05:52, shared with compact)
     - (shared)
     - 0.7 (for 833 ps, after the shared one)
   * - Floorplan to GDS of the closed layout (``make final``), side by side
     - 7.1
     - 7.4
     - 7.2
   * - Leakage recovery and its GDS (``make recover``)
     - 12.2
     - 11.0
     - 12.8
   * - Hand-off views and their read-back (``make handoff``)
     - 2.3
     - 2.4
     - 1.7
   * - Sign-off of the closed database, two runs at a time
     - 48.0 (02:28:49 to 03:16:50)
     - 45.6 (02:28:49 to 03:14:27)
     - 55.2 (03:14:44 to 04:09:57)
   * - Sign-off of the recovered database, with the release bars
     - 55.4 (03:17:15 to 04:12:36)
     - 53.2 (04:10:23 to 05:03:37)
     - 56.6 (04:13:06 to 05:09:41)
   * - Project checks on the closed, then the recovered layout (second invocation)
     - 7.0 (05:18:16 to 05:25:17, the three families side by side)
     - (the same)
     - (the same, with ``lef_compare``)
   * - Formal proof of the refill skid
     - 0.0
     - (shared)
     - (shared)
   * - Whole ``make signoff``, to its stop in the checks
     - 188.2 (02:05:52 to 05:14:05)
     - (one run)
     - (one run)

The layouts were ready at 02:28:47, 23 minutes after the start; the six sign-offs took 161 minutes, three rounds of two.

Verdicts
--------

Each of the six ``signoff run -j 4`` ended::

    SIGNOFF PASS niltava_me_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS niltava_me: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS niltava_me_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS niltava_me_recovered: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS niltava_me_compact_recovered: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS niltava_me_fast_recovered: 31 passed; not applicable: antenna, levels, faults

The three recovered runs had ``--release``. In all six, record passed 20 of 20 against ``runs/signoff.csv`` and the mutants check
caught 28 of 30 and 20 of 20, with the survivors 3 and 15 of release 1.1. The fast recovered run, in the order of its checks::

    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  lock         3 of 3 items passed, 1 s
    PASS  size         2 of 2 items passed, 57 s
    PASS  bench        15 of 15 items passed, 83 s
    PASS  design       14 of 14 items passed, 103 s
    PASS  structure    7 of 7 items passed, 107 s
    PASS  placement    4 of 4 items passed, 225 s
    PASS  coverage     3 of 3 items passed, 245 s
    PASS  crossings    7 of 7 items passed, 271 s
    PASS  grid         7 of 7 items passed, 595 s
    PASS  frozen       20 of 20 items passed, 601 s
    PASS  lvs          7 of 7 items passed, 752 s
    PASS  power        4 of 4 items passed, 1123 s
    PASS  macros       11 of 11 items passed, 1213 s
    PASS  equiv        6 of 6 items passed, 1218 s
    PASS  parasitics   3 of 3 items passed, 1230 s
    PASS  electrical   13 of 13 items passed, 1230 s
    PASS  slack        36 of 36 items passed, 1236 s
    PASS  corners      11 of 11 items passed, 1238 s
    PASS  rtl          7 of 7 items passed, 1952 s
    PASS  ir           2 of 2 items passed, 2130 s
    PASS  routing      5 of 5 items passed, 2609 s
    PASS  exceptions   3 of 3 items passed, 2733 s
    PASS  constrained  19 of 19 items passed, 2734 s
    PASS  clocks       16 of 16 items passed, 2734 s
    PASS  sdc          21 of 21 items passed, 2734 s
    PASS  gatesim      22 of 22 items passed, 2830 s
    PASS  drc          3 of 3 items passed, 3312 s
    PASS  mutants      2 of 2 items passed, 3396 s

(The lines are printed from the run's ``report.json``; the order is that of each check's finishing time.) Among its items::

    goals leakage_power_mw 1.0813 (at most 1.142)
    goals die_area_um2 45908 (at most 45910)
    slack setup/func/SS 0.003892 ns (at least 0), u_seq.current[150]$_DFFE_PP_/QN to u_affine.rate[14]$_DFF_P_/D
    slack output_setup/func/SS 0.11702 ns (at least 0), u_refill_skid.in_ready$_DFF_P_/QN to refill_ready
    slack hold/func/FF 0.008873 ns (at least 0), u_cost.group_entry[1][12]$_DFFE_PP_/QN to u_cost.term_shift[0][8]$_DFFE_PP_/SI
    clocks port_skew/func/SS/clk 0.017983 ns (at most 0.04165), u_cmd.u_cmd_skid.skid_valid$_DFF_P_/CLK at 0.2838, mean 0.2659
    clocks slew/func/TT 34.606 ps (at most 60), u_src.g_cu_word[4].samples[43]$_DFF_P_/CLK; 0 of 24016 pins over
    ir drop/VDD 1.3894 % (at most 2), 9.73 mV at u_fetch_u_win_bank_2_u_sram_u_macro_clock14875 (114.615, 168.21)
    ir drop/VSS 1.681 % (at most 2), 11.8 mV at rebuffer1030 (114.669, 167.94)
    power total 74.58 mW on the run test=workload, mode func, corner TT
    rebuilt views/niltava_me_fast.lef equals build/niltava_me_fast_views/niltava_me_fast.lef

After the run, ``make GRADE=fast port_timing`` in the same checkout timed the fast views of run release_1_3 (equal to those under
``views/``, as the rebuilt check found) against the port budgets at 833 ps::

    port_timing refill clk     budget  480 ps, setup at SS   51.9 ps, hold at FF  29.5 ps
    port_timing cmd    clk     budget  355 ps, setup at SS  122.4 ps, hold at FF  33.9 ps
    port_timing src    clk     budget  355 ps, setup at SS  122.5 ps, hold at FF  34.9 ps
    port_timing res    clk     budget  400 ps, setup at SS  132.2 ps, hold at FF  40.3 ps
    port_timing reg    reg_clk budget 2000 ps, setup at SS 1628.2 ps, hold at FF  14.5 ps
    port_timing PASS 5 interfaces, mean arrival at SS clk 262.4, reg_clk 67.3 ps, at FF clk 175.8, reg_clk 43.6 ps

.. list-table:: Main figures of the six databases in run release_1_3
   :header-rows: 1

   * - Figure
     - niltava_me
     - niltava_me_recovered
     - niltava_me_compact
     - niltava_me_compact_recovered
     - niltava_me_fast
     - niltava_me_fast_recovered
   * - Clock period in func (ps)
     - 889
     - 889
     - 889
     - 889
     - 833
     - 833
   * - Setup at SS (ps)
     - +25.1
     - +2.4
     - +20.4
     - +2.3
     - +16.4
     - +3.9
   * - Hold at FF (ps)
     - +10.2
     - +10.0
     - +10.1
     - +10.0
     - +8.9
     - +8.9
   * - Static IR drop, worse rail (nominal M8 phase)
     - 1.73%
     - 1.73%
     - 1.19%
     - 1.19%
     - 1.68% (VDD 1.39%)
     - 1.68% (VDD 1.39%)
   * - Leakage at TT (mW)
     - 1.148
     - 1.061 (goal 1.123)
     - 1.129
     - 1.058 (goal 1.108)
     - 1.158
     - 1.081 (goal 1.142)
   * - Power at the workload (mW)
     - 71.2
     - 70.9
     - 70.8
     - 70.6
     - 74.9
     - 74.6
   * - Die (um2)
     - 45,908
     - 45,908
     - 37,522
     - 37,522
     - 45,908
     - 45,908
   * - Port registers against the mean at SS (ps, limit 44.5; 41.7 at 833 ps)
     - 22.5
     - 22.5
     - 31.9
     - 31.9
     - 18.0
     - 18.0
   * - Clock-pin slew at TT (ps, limit 60)
     - 37.4
     - 37.4
     - 59.0
     - 59.0
     - 34.6
     - 34.6

The project's checks
--------------------

In the second invocation, ``make level_checks`` of each family passed every check on both of its layouts. The fast recovered layout::

    scan_shift PASS 16 chains, 1853 shift cycles on build/niltava_me_fast_recovered/6_final.v
    xprop PASS no control output unknown in 1600 core cycles after reset, cmd_ready rose, STATUS read 0x00020000, on build/niltava_me_fast_recovered/6_final.v
    clock_tree PASS clk insertion SS 292 TT 228 FF 194 ps (at most 350), skew SS 38 TT 29 FF 24 ps (at most 80), ...
    vt_census PASS 127821 cells, RVT 69.4% (at least 30), LVT 23.3%, SLVT 7.3% (at most 35) in build/niltava_me_fast_recovered/6_final.v
    utilization PASS niltava_me_fast floorplan 53.52% (target 52.5% to 54.0%), aspect 1.598, 3_place.odb 54.67%, 6_final.def 56.81%
    lef_compare PASS build/niltava_me_fast_views/niltava_me_fast.lef equals views/niltava_me.lef in the macro's header
    (SIZE 269.46 BY 170.37 ;) and all 566 pins, 4014 lines compared; OBS not compared

and the four-state run and the clock-gate check on the RTL and its netlist passed, as on every layout. The other layouts gave the lines
of release 1.2 for the released and compact outlines (clock tree 302, 237, 203 ps and skew 40, 30, 26 ps released; 289, 227, 196 ps
and 49, 41, 40 ps compact; RVT 62.4% and 74.9% released, 62.5% and 74.2% compact; utilisation 52.92% and 65.04% at the floorplan),
and for the fast closed layout the same clock tree as the recovered one and RVT 56.9%, LVT 28.8%, SLVT 14.3%. In all, 50 lines of
the second invocation passed and none failed. ``make formal``::

    refill_skid_proof PASS by k-induction, 4 assertions, 1 s

Not in this run: ``make checks_test`` and ``make lef_compare_test`` (run in the working checkout, where each check failed on its bad
input as it should), the extra DRC draws and the IR runs at other M8 phases, which are recorded beside the runs that made them.

CI
--

Run ci_83b9854 was ``.ci/run`` under ``env -i`` with an empty ``HOME`` in a clean clone of commit 83b9854, after run release_1_3. It
ended with exit status 0 after 592 seconds (9.9 minutes; the limit is 20), with ``make GRADE=fast port_timing`` (above) running beside
it for its first seven minutes. The function checks ran on cores 12 to 14; the base synthesis and the fast one ran side by side, then
the three levels placed on four cores each, and each ran its equivalence proof and its early sign-off on two cores each. The floorplan
and scan-chain check printed::

    check_floorplan niltava_me floorplan: utilisation 53.2%, core 265.4 x 166.1 um, 49813 checks, 0 failed
    check_floorplan niltava_me place: utilisation 54.2%, core 265.4 x 166.1 um, 16 scan chains of 68, 1596, 1597 flops, 49871 checks, 0 failed
    check_floorplan niltava_me_compact floorplan: utilisation 65.4%, core 239.7 x 149.6 um, 49813 checks, 0 failed
    check_floorplan niltava_me_compact place: utilisation 66.7%, core 239.7 x 149.6 um, 16 scan chains of 68, 1596, 1597 flops, 49871 checks, 0 failed
    check_floorplan niltava_me_fast floorplan: utilisation 53.8%, core 265.4 x 166.1 um, 49813 checks, 0 failed
    check_floorplan niltava_me_fast place: utilisation 55.0%, core 265.4 x 166.1 um, 16 scan chains of 68, 1596, 1597 flops, 49871 checks, 0 failed

and each ``check_floorplan: PASS``. The three placed netlists were proved equivalent to the RTL with ``scan_en`` held at 0, and the
three early sign-offs ended SIGNOFF PARTIAL with 5 checks passed, as an early run does.

Noticed and left alone
----------------------

- ``make signoff`` stopped in its project checks because the disk filled; the sign-offs before it had all passed. The run's build
  folder holds 32 GB (about 3.5 to 4 GB of it for each sign-off run), and the first attempt's folder and a second swap file shared
  the disk. ``make signoff`` does not check free space before it starts. Run release_1_3_2, with 74 GB free at its start, kept
  at least 42 GB free throughout.
- Two sign-off runs at a time took the machine to 45.8 GB of its 47 GB of memory at the peak; ``SIGNOFF_RUNS=1`` is the setting for
  a smaller machine, at about twice the time of the sign-off part. In run release_1_3_2 the peak was 46.2 GB with up to 3.5 GB in
  swap.
- The fast recovered database keeps +3.9 ps of setup at SS on internal paths and +8.9 ps of hold at FF, as in run fast_recovered;
  the project's target of +10 ps on internal paths is for the closed layout, which has +16.4 ps.
- Mutant survivors 3 and 15 remain, as in release 1.1; the rtl check rests 3,468 to 3,491 compare points on random cycles.
