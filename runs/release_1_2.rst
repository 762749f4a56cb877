Release 1.2
===========

Release 1.2 is commit facddb1. It adds the compact outline (level ``niltava_me_compact``) beside the released one, and signs off all
four databases in one run: the released closed and recovered databases, whose DEFs are byte for byte those of release 1.1, and the
compact closed and recovered databases of the run record "Compact closure". This record holds run release_1_2, the whole
``make signoff`` of both outlines from a clean checkout, the rebuild of release 1.1 that its released DEFs were compared with, and the
CI run of the release tree.

How it was run
--------------

Run release_1_2 was a fresh clone of commit facddb1 beside the locked limits, with an empty ``build/`` link::

    make signoff RECOVERED_SIGNOFF_ARGS=--release
    make -q final recover handoff
    make -q OUTLINE=compact final recover handoff

on this machine's 15 cores. ``make signoff`` synthesised once, built the two outlines side by side (8 threads each, pinned to cores
0 to 6 and 7 to 13), then ran the two outlines' sign-offs side by side (``-j 4`` each, the closed database and then the recovered one
with the release bars), the project's checks on all four layouts, and the formal proof. Beside it, run release_1_1_rebuild (below)
ran at the lowest priority on core 14 from 15:25 to 16:02 UTC, while the layouts were built and the closed sign-offs began;
nothing else ran on the machine.
``make signoff`` ended with exit status 0 after 131 minutes 27 seconds (7,887 s, from 15:21:55 to 17:33:22 UTC).
``make -q final recover handoff`` and ``make -q OUTLINE=compact final recover handoff`` then both exited 0, so nothing was out of
date on either outline. The record check compared every figure of the four sign-offs with the rows of ``runs/signoff.csv`` that runs
release_1_1, compact_closed and compact_recovered wrote, and passed 20 of 20 items in each.

Run release_1_1_rebuild was a clone of commit 168e4ac (release 1.1) with an empty ``build/`` link, ``make CPUS=14 recover``: the
released closed and recovered layouts of release 1.1 at its pinned 8 threads, on one core. It ended with exit status 0. ``cmp``
found the closed and recovered DEFs of run release_1_2 byte for byte those of this rebuild (sha256 ba69cdc7fac579a6... for
``niltava_me`` and d437225233b3f6f2... for ``niltava_me_recovered``), so the compact outline's changes to the shared flow leave the
released layout as it was.

.. list-table:: Time of each part, from the file dates of run release_1_2 (minutes)
   :header-rows: 1

   * - Part
     - Released
     - Compact
   * - Synthesis, once for both
     - 0.5
     - (shared)
   * - Floorplan to GDS of the closed layout (``make final``), side by side
     - 6.3
     - 6.6
   * - Leakage recovery and its GDS (``make recover``)
     - 12.4
     - 11.3
   * - Hand-off views and their read-back (``make handoff``)
     - 2.1
     - 2.2
   * - Sign-off of the closed database, both outlines side by side
     - 50.6 (from 15:43:13 to 16:33:46)
     - 49.7 (from 15:42:28 to 16:32:09)
   * - Sign-off of the recovered database, with the release bars
     - 53.2 (from 16:33:46 to 17:26:59)
     - 50.2 (from 16:32:09 to 17:22:19)
   * - Project checks on the closed, then the recovered layout
     - 6.4 (from 17:26:59 to 17:33:21)
     - 6.9 (from 17:22:19 to 17:29:14)
   * - Formal proof of the refill skid
     - 0.0
     - (shared)
   * - Whole run, both outlines together
     - 131.5
     - (one run)

Each sign-off ran 6 to 9 minutes longer than in an earlier release run of the same four databases on a machine since replaced,
which took 112.7 minutes in all and whose record was not kept.

Verdicts
--------

Each of the four ``signoff run -j 4`` ended::

    SIGNOFF PASS niltava_me_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS niltava_me: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS niltava_me_compact_recovered: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS niltava_me_recovered: 31 passed; not applicable: antenna, levels, faults

The two recovered runs had ``--release``. In all four, record passed 20 of 20 against ``runs/signoff.csv`` and the mutants check
caught 28 of 30 and 20 of 20, with the survivors 3 and 15 of release 1.1. The compact recovered run, in the order of its checks::

    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  lock         3 of 3 items passed, 1 s
    PASS  size         2 of 2 items passed, 59 s
    PASS  placement    4 of 4 items passed, 65 s
    PASS  grid         7 of 7 items passed, 89 s
    PASS  structure    7 of 7 items passed, 96 s
    PASS  design       14 of 14 items passed, 102 s
    PASS  coverage     3 of 3 items passed, 150 s
    PASS  crossings    7 of 7 items passed, 322 s
    PASS  equiv        6 of 6 items passed, 375 s
    PASS  frozen       20 of 20 items passed, 402 s
    PASS  lvs          7 of 7 items passed, 563 s
    PASS  bench        15 of 15 items passed, 821 s
    PASS  parasitics   3 of 3 items passed, 1101 s
    PASS  electrical   13 of 13 items passed, 1101 s
    PASS  slack        36 of 36 items passed, 1106 s
    PASS  corners      11 of 11 items passed, 1107 s
    PASS  macros       11 of 11 items passed, 1126 s
    PASS  rtl          7 of 7 items passed, 1462 s
    PASS  power        4 of 4 items passed, 1501 s
    PASS  ir           2 of 2 items passed, 1842 s
    PASS  exceptions   3 of 3 items passed, 2216 s
    PASS  constrained  19 of 19 items passed, 2217 s
    PASS  clocks       16 of 16 items passed, 2217 s
    PASS  sdc          21 of 21 items passed, 2218 s
    PASS  routing      5 of 5 items passed, 2446 s
    PASS  gatesim      22 of 22 items passed, 2449 s
    PASS  drc          3 of 3 items passed, 2840 s
    PASS  mutants      2 of 2 items passed, 2990 s

(The lines are printed from the run's ``report.json``; the order is that of each check's finishing time.)

.. list-table:: Main figures of the four databases in run release_1_2
   :header-rows: 1

   * - Figure
     - niltava_me
     - niltava_me_recovered
     - niltava_me_compact
     - niltava_me_compact_recovered
   * - Setup at SS (ps)
     - +25.1
     - +2.4
     - +20.4
     - +2.3
   * - Hold at FF (ps)
     - +10.2
     - +10.0
     - +10.1
     - +10.0
   * - Static IR drop, worse rail (nominal M8 phase)
     - 1.73%
     - 1.73%
     - 1.19% (VDD 1.15%)
     - 1.19% (VDD 1.15%)
   * - Leakage at TT (mW)
     - 1.148
     - 1.061 (goal 1.123)
     - 1.129
     - 1.058 (goal 1.108)
   * - Power at the workload (mW)
     - 71.2
     - 70.9
     - 70.8
     - 70.6
   * - Die (um2)
     - 45,908
     - 45,908
     - 37,522
     - 37,522
   * - Clock-pin slew at TT (ps, limit 60)
     - 37.4
     - 37.4
     - 59.0
     - 59.0

The project's checks
--------------------

``make checks`` and ``make checks_recovered`` on each outline passed on all four layouts. The compact recovered layout::

    scan_shift PASS 16 chains, 1853 shift cycles on build/niltava_me_compact_recovered/6_final.v
    xprop PASS no control output unknown in 1600 core cycles after reset, cmd_ready rose, STATUS read 0x00020000, on rtl
    clock_gates PASS 11 runs on build/niltava_me_compact_recovered/6_final.v, 9503 idle cycles and 33 searches without the interpolator checked
    clock_tree PASS clk insertion SS 289 TT 227 FF 196 ps (at most 350), skew SS 49 TT 41 FF 40 ps (at most 80), ...
    vt_census PASS 124304 cells, RVT 74.2% (at least 30), LVT 20.0%, SLVT 5.9% (at most 35) in build/niltava_me_compact_recovered/6_final.v
    utilization PASS niltava_me_compact floorplan 65.04% (target 65.0% to 65.5%), aspect 1.603, 3_place.odb 66.41%, 6_final.def 68.89%

and the four-state run and the clock-gate check on its netlist passed as on the RTL. The compact closed layout gave the same clock
tree and RVT 62.5%, LVT 25.3%, SLVT 12.2%. The released layouts gave the lines of run release_1_1: clock tree 302, 237, 203 ps and
skew 40, 30, 26 ps; RVT 62.4% closed and 74.9% recovered; utilisation 52.92% at the floorplan, aspect 1.598. ``make formal``::

    refill_skid_proof PASS by k-induction, 4 assertions, 1 s

Not in this run: ``make checks_test`` (run on the compact layouts in the working checkout, where every check failed on its bad input
as it should), the IR runs at three-strap M8 phases (2.17% to 2.29%, over the limit; run record "Compact closure") and the extra DRC
draws, which are recorded beside the runs that made them.

CI
--

``.ci/run`` ran with an empty ``HOME`` in a clean clone with the tree of commit facddb1 (commit 16579f5 with the Makefile that
facddb1 commits), alone on the machine, and ended with exit status 0 after 508 seconds (8.5 minutes; the limit is 20). The function
checks ran on cores 8 to 14 and the two outlines side by side after one synthesis: each placed on four cores, then ran its
equivalence proof and its early sign-off on two cores each. The floorplan and scan-chain check printed::

    check_floorplan niltava_me_compact floorplan: utilisation 65.4%, core 239.7 x 149.6 um, 49813 checks, 0 failed
    check_floorplan niltava_me_compact place: utilisation 66.7%, core 239.7 x 149.6 um, 16 scan chains of 68, 1596, 1597 flops, 49871 checks, 0 failed
    check_floorplan niltava_me floorplan: utilisation 53.2%, core 265.4 x 166.1 um, 49813 checks, 0 failed
    check_floorplan niltava_me place: utilisation 54.2%, core 265.4 x 166.1 um, 16 scan chains of 68, 1596, 1597 flops, 49871 checks, 0 failed

and each ``check_floorplan: PASS``. Both placed netlists were proved equivalent to the RTL with ``scan_en`` held at 0 (the verdicts
are in ``tools/logs/``), and both early sign-offs ended SIGNOFF PARTIAL with lock, placement, exceptions, constrained and sdc passed,
as an early run does. The project's utilisation check, which counts the specification's way, gives 65.04% and 52.92% at the
floorplan in run release_1_2. An earlier CI run of commit 16579f5, with the outlines in
sequence and a whole sign-off running beside it, passed in 1,275 seconds, over the limit; that is why CI now runs the
outlines side by side.

Noticed and left alone
----------------------

- After ``make -q``, the two ``_views/readback/`` folders had the time of that command as their modification time, while every
  file in them kept its date. The cause was not looked into; both ``make -q`` exited 0.
- The compact layout's clock-pin slew stays at 59.0 ps of the 60 ps limit at one command skid register, and its static IR drop
  meets the limit only at the nominal M8 phase (2.17% to 2.29% with three straps across it), as in run compact_recovered.
- Mutant survivors 3 and 15 remain, as in release 1.1; the rtl check rests 3,491 compare points on random cycles.
