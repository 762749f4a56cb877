Release 1.0
===========

Release 1.0 is the leakage-recovered database of niltava_me at commit 1766aba, which run release_1_0 signed
off with ``--release``: SIGNOFF PASS with 31 checks passed and nothing open.

How it was run
--------------

The closed layout was built and signed off from a clean checkout of commit acd76ef in run closure
(``make signoff SIGNOFF_ARGS=--record``, at a time when ``make signoff`` covered only the closed database),
and its figures are in ``runs/closure.rst``.

A second clean checkout, of commit 6543e71, built the same closed layout (``make final``, its DEF byte for
byte that of run closure). Brought up to commit 08dcee2, it recovered the leakage and built the views
(``make recover handoff``), and the views equalled the committed ones byte for byte. Sign-off will not write the record in a release run, so the
recovered database's figures were written first by a run of the checks that give them (run
recovered_record, ``--record --only bench,size,placement,routing,power,slack,constrained,exceptions,goals``,
SIGNOFF PARTIAL with 9 checks passed) at commit 48e109d, and committed as 1766aba. Run release_1_0 then ran
``signoff run -j 4 --release signoff/niltava_me_recovered.toml`` in that checkout at commit 1766aba, and
``make checks_recovered`` after it.

The whole ``make signoff`` of the present Makefile, which builds both databases and signs off both in one
call, was not run from a clean checkout for lack of time: its parts ran as above, in two clean checkouts,
with the same commands.

Run release_1_0
---------------

``signoff run -j 4 --release signoff/niltava_me_recovered.toml`` took 68 minutes. Lines of its report::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  equiv        6 of 6 items passed, 478 s
    PASS  frozen       20 of 20 items passed, 567 s
    PASS  lvs          7 of 7 items passed, 740 s
    PASS  power        4 of 4 items passed, 1287 s
    PASS  electrical   13 of 13 items passed, 1416 s
    PASS  slack        36 of 36 items passed, 1427 s
    PASS  rtl          7 of 7 items passed, 1769 s
    PASS  ir           2 of 2 items passed, 1804 s
    PASS  routing      5 of 5 items passed, 2551 s
    PASS  gatesim      22 of 22 items passed, 2968 s
    PASS  clocks       16 of 16 items passed, 3162 s
    PASS  drc          3 of 3 items passed, 3986 s
            note: the deck ran on 98 of the die's 486 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 4065 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    figures: ... cell_area_um2=20146 wire_length_um=7.7147e+05 power_mw=70.882 period_ns=0.889
             setup_slack_ns=0.002379 hold_slack_ns=0.009982 ...
    SIGNOFF PASS niltava_me_recovered: 31 passed; not applicable: antenna, levels, faults

Size, bench, structure, design, placement, coverage, crossings, grid, macros, parasitics, corners,
exceptions, constrained and sdc passed too. The frozen check found no change to ports, logic, placement,
pins, pin order, outline, clock tree or any layer from M1 to M7 against the closed DEF. The rebuilt check
found the committed LEF equal to the built one and no entry of either Liberty model different. The goals
are the leakage at TT (1.0615 mW, at most 1.123), the cycle margin, the result spacing and the die area.

The project's checks on the recovered layout (``make checks_recovered``), after the run::

    scan_shift PASS 16 chains, 1853 shift cycles on build/niltava_me_recovered/6_final.v
    xprop PASS no control output unknown in 1600 core cycles after reset, ... on rtl
    xprop PASS no control output unknown in 1600 core cycles after reset, ... on build/niltava_me_recovered/6_final.v
    clock_tree PASS clk insertion SS 302 TT 237 FF 203 ps (at most 350), skew SS 40 TT 30 FF 26 ps (at most 80), ...
    vt_census PASS 123762 cells, RVT 74.9% (at least 30), LVT 19.3%, SLVT 5.8% (at most 35) in build/niltava_me_recovered/6_final.v
    utilization PASS floorplan 52.92% (target 53.0%), aspect 1.598, 3_place.odb 53.85%, 6_final.def 56.10%

With sign-off's SPEF of the recovered layout, the clock-tree check gives the insertion and skew of run
closure at all three corners, to the picosecond.

Figures against the closed database
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Closed (closure)
     - Recovered (release_1_0)
   * - Setup at SS, worst endpoint
     - +25.1 ps, ``u_affine.u_solve.piece[3][16]``
     - +2.4 ps, ``u_sad.u_column[4].u_sad_column.row_sum[10]``
   * - Hold at FF
     - +10.2 ps
     - +10.0 ps
   * - Leakage at TT (sign-off, workload)
     - 1.148 mW
     - 1.061 mW (7.5% less; cells alone 0.246 to 0.159 mW)
   * - Leakage at SS, 100 C (flow's report)
     - 2.406 mW
     - 1.953 mW
   * - Power at the workload (TT)
     - 71.2 mW
     - 70.9 mW
   * - Static IR drop VDD / VSS
     - 1.61% / 1.73%
     - 1.61% / 1.73%
   * - Worst clock-pin slew at TT
     - 37.4 ps
     - 37.4 ps
   * - Worst signal slew at SS
     - 200.2 ps
     - 226.1 ps (limit 320)
   * - Cells RVT / LVT / SLVT
     - 62.4% / 24.6% / 13.0%
     - 74.9% / 19.3% / 5.8%

Cells alone means the leakage less the 0.902 mW that the seven SRAM models give. The recovery spent the
setup slack at SS down to its margin of 3 ps in our extraction, which sign-off reads as +2.4 ps. Hold at FF
lost 0.2 ps. The figures within 2% of the record are those of run recovered_record on the same database,
so the record check compares two runs of one layout.
