Release 1.1
===========

Release 1.1 is commit 168e4ac. Its layouts are those of release 1.0: the closed DEF and the recovered DEF
that this run built are byte for byte the ones that runs closure and release_1_0 signed off. What changed is
around them. Two of the three mutants that survived in release 1.0 now have an answer (a case in the clamp
run, and a proof), the clock gates have written rules and a check, the rise of the static IR drop is traced,
and ``make signoff`` no longer rebuilds anything after sign-off. This record holds run release_1_1, the first
whole ``make signoff`` from a clean checkout.

How it was run
--------------

Run release_1_1 was a fresh clone of commit 168e4ac beside the locked limits, with an empty ``build/`` link::

    make signoff RECOVERED_SIGNOFF_ARGS=--release
    make -q final recover handoff

on this machine's 15 cores, with 8 threads pinned for the flow and ``-j 4`` for the sign-off command. CI of
commit ede0e25 (477 s, passed) ran beside it from the 12th to the 20th minute of the closed sign-off, and
nothing else did. ``make signoff`` ended with exit status 0 after 123 minutes 37 seconds, and
``make -q final recover handoff`` then exited 0, so nothing was rebuilt after sign-off and nothing was out of
date.

No ``--record`` run came first, because the new tests move no recorded figure. The workload case is
unchanged, so the bench figures and the power at the workload are those of the record, and the record check
compares them below. The mutants, coverage and formal results are not recorded figures.

.. list-table:: Time of each part, from the file dates of the run
   :header-rows: 1

   * - Part
     - Minutes
   * - Synthesis to GDS of the closed layout (``make final``)
     - 6.7
   * - Leakage recovery and its GDS (``make recover``)
     - 12.4
   * - Hand-off views and their read-back (``make handoff``)
     - 2.0
   * - Sign-off of the closed database
     - 46.7
   * - Sign-off of the recovered database, with the release bars
     - 48.6
   * - Project checks on the closed layout, then on the recovered layout, then the formal proof
     - 3.4, 3.7 and 0.0
   * - Whole run
     - 123.6

Closed database
---------------

``signoff run -j 4 signoff/niltava_me.toml`` (47 minutes)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 42 s
    PASS  bench        15 of 15 items passed, 67 s
    PASS  structure    7 of 7 items passed, 86 s
    PASS  design       14 of 14 items passed, 93 s
    PASS  placement    4 of 4 items passed, 143 s
    PASS  crossings    7 of 7 items passed, 166 s
    PASS  coverage     3 of 3 items passed, 168 s
    PASS  equiv        6 of 6 items passed, 211 s
    PASS  lvs          7 of 7 items passed, 479 s
    PASS  electrical   13 of 13 items passed, 753 s
    PASS  parasitics   3 of 3 items passed, 755 s
    PASS  slack        36 of 36 items passed, 758 s
    PASS  corners      11 of 11 items passed, 758 s
    PASS  grid         7 of 7 items passed, 827 s
    PASS  power        4 of 4 items passed, 1322 s
    PASS  rtl          7 of 7 items passed, 1356 s
    PASS  macros       11 of 11 items passed, 1498 s
    PASS  exceptions   3 of 3 items passed, 1757 s
    PASS  constrained  19 of 19 items passed, 1757 s
    PASS  clocks       16 of 16 items passed, 1757 s
    PASS  sdc          21 of 21 items passed, 1757 s
    PASS  ir           2 of 2 items passed, 1788 s
    PASS  routing      5 of 5 items passed, 2064 s
    PASS  gatesim      22 of 22 items passed, 2185 s
    PASS  drc          3 of 3 items passed, 2718 s
            note: the deck ran on 98 of the die's 486 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 2800 s
            note: survivor 3 (all): rtl/me_clock_gate.sv:9: u_seq.interp_enable stuck at 1 at pin ENA of u_interp.u_gate.u_icg
            note: survivor 15 (all): rtl/me_skid.sv:52: u_refill_skid.skid_data[123] inverted (Yosys's $dff, pin Q, bit 123 of 128)
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    figures: bench_cu_cycles=1993 ... power_mw=71.204 period_ns=0.889 setup_slack_ns=0.025107 hold_slack_ns=0.010183 ...
    SIGNOFF PASS niltava_me: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every recorded figure equals its record. The ir check gives 1.6097% on VDD and 1.7286% on VSS at the nodes of
run closure. Mutants: 28 of 30 caught over all modules and 20 of 20 in control logic (one more proved
equivalent and replaced), against 28 and 19 in release 1.0. Mutant 106 is now caught by run clamp.

Recovered database
------------------

``signoff run -j 4 --release signoff/niltava_me_recovered.toml`` (49 minutes)::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  size         2 of 2 items passed, 41 s
    PASS  bench        15 of 15 items passed, 74 s
    PASS  structure    7 of 7 items passed, 105 s
    PASS  design       14 of 14 items passed, 120 s
    PASS  placement    4 of 4 items passed, 189 s
    PASS  coverage     3 of 3 items passed, 210 s
    PASS  crossings    7 of 7 items passed, 221 s
    PASS  grid         7 of 7 items passed, 221 s
    PASS  equiv        6 of 6 items passed, 382 s
    PASS  frozen       20 of 20 items passed, 450 s
    PASS  lvs          7 of 7 items passed, 592 s
    PASS  parasitics   3 of 3 items passed, 876 s
    PASS  electrical   13 of 13 items passed, 876 s
    PASS  slack        36 of 36 items passed, 880 s
    PASS  corners      11 of 11 items passed, 880 s
    PASS  macros       11 of 11 items passed, 1218 s
    PASS  rtl          7 of 7 items passed, 1284 s
    PASS  power        4 of 4 items passed, 1377 s
    PASS  ir           2 of 2 items passed, 1927 s
    PASS  exceptions   3 of 3 items passed, 1936 s
    PASS  constrained  19 of 19 items passed, 1937 s
    PASS  clocks       16 of 16 items passed, 1937 s
    PASS  sdc          21 of 21 items passed, 1938 s
    PASS  gatesim      22 of 22 items passed, 1999 s
    PASS  routing      5 of 5 items passed, 2218 s
    PASS  drc          3 of 3 items passed, 2863 s
            note: the deck ran on 98 of the die's 486 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 2895 s
            note: survivor 3 (all): rtl/me_clock_gate.sv:9: u_seq.interp_enable stuck at 1 at pin ENA of u_interp.u_gate.u_icg
            note: survivor 15 (all): rtl/me_skid.sv:52: u_refill_skid.skid_data[123] inverted (Yosys's $dff, pin Q, bit 123 of 128)
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    figures: ... power_mw=70.882 period_ns=0.889 setup_slack_ns=0.002379 hold_slack_ns=0.009982 ...
    SIGNOFF PASS niltava_me_recovered: 31 passed; not applicable: antenna, levels, faults

The figures are those of run release_1_0 to the last digit, as the layout is. The views that ``make handoff``
built equal the committed ones (rebuilt, 3 of 3), and their read-back passed as in release 1.0.

The project's checks
--------------------

``make checks`` on the closed layout::

    scan_shift PASS 16 chains, 1853 shift cycles on build/niltava_me/6_final.v
    xprop PASS no control output unknown in 1600 core cycles after reset, cmd_ready rose, STATUS read 0x00020000, on rtl
    xprop PASS no control output unknown in 1600 core cycles after reset, ..., on build/niltava_me/6_final.v
    clock_gates PASS 11 runs on rtl, 9503 idle cycles and 33 searches without the interpolator checked
    clock_gates PASS 11 runs on build/niltava_me/6_final.v, 9503 idle cycles and 33 searches without the interpolator checked
    clock_tree PASS clk insertion SS 302 TT 237 FF 203 ps (at most 350), skew SS 40 TT 30 FF 26 ps (at most 80), ...,
        SS sign-off SPEF build/signoff/niltava_me/parasitics/SS.spef, TT ... TT.spef, FF ... FF.spef
    vt_census PASS 123762 cells, RVT 62.4% (at least 30), LVT 24.6%, SLVT 13.0% (at most 35) in build/niltava_me/6_final.v
    utilization PASS floorplan 52.92% (target 53.0%), aspect 1.598, 3_place.odb 53.85%, 6_final.def 56.10%

``make checks_recovered`` on the recovered layout::

    scan_shift PASS 16 chains, 1853 shift cycles on build/niltava_me_recovered/6_final.v
    xprop PASS ... on rtl
    xprop PASS ... on build/niltava_me_recovered/6_final.v
    clock_gates PASS 11 runs on rtl, 9503 idle cycles and 33 searches without the interpolator checked
    clock_gates PASS 11 runs on build/niltava_me_recovered/6_final.v, 9503 idle cycles and 33 searches without the interpolator checked
    clock_tree PASS clk insertion SS 302 TT 237 FF 203 ps (at most 350), skew SS 40 TT 30 FF 26 ps (at most 80), ...,
        SS sign-off SPEF build/signoff/niltava_me_recovered/parasitics/SS.spef, TT ... TT.spef, FF ... FF.spef
    vt_census PASS 123762 cells, RVT 74.9% (at least 30), LVT 19.3%, SLVT 5.8% (at most 35) in build/niltava_me_recovered/6_final.v
    utilization PASS floorplan 52.92% (target 53.0%), aspect 1.598, 3_place.odb 53.85%, 6_final.def 56.10%

``make formal``::

    refill_skid_proof PASS by k-induction, 4 assertions, 1 s

``make checks_test`` and ``make formal_test`` were run in the project's working checkout on the same layouts
(not in the release clone), and every check failed on its bad input as it should, the two new clock-tree cases
included (no sign-off SPEF at SS, and a SPEF of the run whose layout is the recovered one).

What differs from release 1.0
-----------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
     - Why
   * - Mutants, control logic
     - 19 of 20
     - 20 of 20
     - Survivor 106 is caught by the clamp run's two new searches on band 11
   * - Clamp case
     - 17 searches
     - 19 searches
     - The two searches above; the run takes 0.16 s in place of 0.15 s
   * - Clock-tree check of the recovered layout
     - not comparable (see below)
     - 302, 237, 203 ps and skew 40, 30, 26 ps, read from that layout's sign-off SPEFs
     - The check now takes each corner's SPEF from make and refuses one of another layout
   * - Sign-off checks passed, closed database
     - 28 (run closure)
     - 29
     - The record check now compares, where closure wrote the record
   * - Project checks
     - scan_shift, xprop, clock_tree, vt_census, utilization
     - also clock_gates on both layouts, and the formal proof
     - New checks of this release

In the release 1.0 records the clock-tree figures of both layouts came from closure's SPEFs. A trial of the
old ``make signoff`` had measured the closed layout with the recovered run's SPEFs and the recovered layout
with the kit's own extraction (304, 240, 207 ps), which is what finding 26 of the design review describes.

Noticed and left alone
----------------------

- The 476 clock gates that synthesis inserts run while the block is idle, 957 edges in one run, mostly for the
  skid buffers' data registers and the control points of ``me_affine``, which load in every idle cycle. The
  RTL is frozen, so this power is left as it is.
- The IR drop could return to about 1.32% and 1.36% with the SRAM clock buffers on the nearest strap pair of
  their channels (run record "Static IR drop of the closed layout"). The change was not made.
- The rtl check still rests 3,491 of 73,393 compare points on 20,000 random cycles.
- The sign-off bench refuses a bind into the design, and its gate-level models keep no clock-gate instance,
  so survivor 3 can only be caught outside it.
- The GDS files of two builds differ only in their BGNLIB and BGNSTR dates (268 records, compared record by record
  for the closed GDS of this run and of an earlier build of the same DEF); the DEFs are equal byte for byte.
