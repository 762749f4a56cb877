Closure of the first sign-off's misses
=====================================

The first whole sign-off (run first_signoff) failed on four checks: electrical (one clock-gate SE pin on the
``scan_en`` tree), clocks (126 clock pins near the window banks over 60 ps of slew at TT), drc (two
V0.M1.AUX.3 markers) and record (no baseline). Each was fixed in the stage that caused it, and run closure
then repeated the whole sign-off from a clean checkout.

Run closure
-----------

``make signoff SIGNOFF_ARGS=--record`` was run in a fresh clone of commit acd76ef, beside the locked limits,
on 8 threads for the flow and ``-j 4`` for the sign-off command. The flow took 10 minutes from synthesis to
GDS. The sign-off took 65 minutes and ended SIGNOFF PASS with 28 checks passed, and the project's checks all
passed after it. The clone's ``runs/signoff.csv`` was committed as the record's baseline (commit 48e109d).

Lines of the sign-off report::

    PASS  placement    4 of 4 items passed, 1084 s
    PASS  electrical   13 of 13 items passed, 1183 s
    PASS  slack        36 of 36 items passed, 1191 s
    PASS  power        4 of 4 items passed, 1495 s
    PASS  ir           2 of 2 items passed, 2260 s
    PASS  clocks       16 of 16 items passed, 2675 s
    PASS  gatesim      22 of 22 items passed, 2930 s
    PASS  routing      5 of 5 items passed, 3034 s
    PASS  drc          3 of 3 items passed, 3735 s
            note: the deck ran on 98 of the die's 486 windows; --seed draws others
            note: 50497 markers lie in 12 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 3913 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    figures: ... die_area_um2=45908 core_area_um2=44062 cell_area_um2=20146 wire_length_um=7.7147e+05
             power_mw=71.204 period_ns=0.889 setup_slack_ns=0.025107 hold_slack_ns=0.010183
    SIGNOFF PASS niltava_me: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The lock, size, structure, design, crossings, coverage, equiv, bench, grid, lvs, parasitics, corners, macros,
rtl, exceptions, constrained and sdc checks passed too. The project's checks::

    scan_shift PASS 16 chains, 1853 shift cycles on build/niltava_me/6_final.v
    xprop PASS no control output unknown in 1600 core cycles after reset, ... on build/niltava_me/6_final.v
    clock_tree PASS clk insertion SS 302 TT 237 FF 203 ps (at most 350), skew SS 40 TT 30 FF 26 ps (at most 80), ...
    vt_census PASS 123762 cells, RVT 62.4% (at least 30), LVT 24.6%, SLVT 13.0% (at most 35) in build/niltava_me/6_final.v
    utilization PASS floorplan 52.92% (target 53.0%), aspect 1.598, 3_place.odb 53.85%, 6_final.def 56.10%

.. list-table:: first_signoff against closure (sign-off figures unless named)
   :header-rows: 1

   * - Figure
     - first_signoff (96302a5)
     - closure (acd76ef)
   * - Verdict
     - SIGNOFF FAIL, 24 passed
     - SIGNOFF PASS, 28 passed
   * - Worst slew on ``scan_en`` (SE pins, SS)
     - 321.7 ps (limit 320)
     - no pin over; worst pin of the whole design 200.2 ps
   * - Worst clock-pin slew at TT
     - 89.5 ps, 126 pins over 60
     - 37.4 ps, none over
   * - V0.M1.AUX.3 in the drawn windows
     - 2
     - 0
   * - Router violations after detailed routing
     - 0
     - 0
   * - Setup at SS, hold at FF
     - +13.3 ps, +8.1 ps
     - +25.1 ps, +10.2 ps
   * - ``clk`` insertion SS / TT / FF (clock-tree script)
     - 324 / 252 / 215 ps
     - 302 / 237 / 203 ps
   * - ``clk`` skew SS / TT / FF (clock-tree script)
     - 71 / 52 / 42 ps
     - 40 / 30 / 26 ps
   * - Port-register skew at SS (``clk``)
     - not listed
     - 22.5 ps (at most 44.5)
   * - Static IR drop VDD / VSS
     - 1.31% / 1.36%
     - 1.61% / 1.73%
   * - Power at the workload (TT)
     - 70.8 mW
     - 71.2 mW
   * - Cells, wire
     - 125,273, 785,980 um
     - 123,762, 771,474 um

SRAM clocking
-------------

The clock-tree stage now gives each SRAM clock pin a ``BUFx4_SL`` buffer of its own at the macro. Its input is
tapped on the level of the built tree whose arrival at SS is nearest to the register mean less 10 ps, so each
macro is clocked a little before the registers around it. Both the paths into a macro and the read paths out of
it had hundreds of picoseconds of setup slack in first_signoff, and hold into a macro (50 ps) is the tight side,
so the early side saves hold buffers (specification, SRAM clocking). The wrapper's read registers stay on
ordinary leaves, and the leaves keep their register loads only.

The clock-tree script prints each SRAM pin's arrival against the register mean. In run closure, with
sign-off's SPEF of the layout at each corner:

.. list-table:: SRAM clock arrival against the register mean (ps), run closure
   :header-rows: 1

   * - Corner
     - Register mean
     - Window banks 0 to 3
     - Maps 0 and 1
     - Source buffer
     - Insertion
     - Skew
   * - SS
     - 279.5
     - -6.5, -4.0, -5.8, -15.2
     - +13.3, +1.9
     - +9.8
     - 302.3
     - 39.6
   * - TT
     - 219.8
     - -5.6, -3.0, -6.3, -12.4
     - +7.6, -0.1
     - +4.2
     - 237.0
     - 29.6
   * - FF
     - 188.9
     - -6.1, -3.7, -7.6, -11.7
     - +3.4, -2.1
     - -0.1
     - 203.0
     - 25.9

Insertion and skew are over all 23,955 clock pins of ``clk``, registers and SRAMs together. Against the bars of
350 ps and 80 ps, 47.7 ps of insertion and 40.4 ps of skew are left at SS. ``reg_clk`` has 72.9, 55.1 and
46.2 ps of insertion and 2.7, 1.9 and 1.8 ps of skew at SS, TT and FF. Sign-off's clocks check puts the worst
clock-pin slew at TT at 37.4 ps (bar 60 ps) and the worst port register 22.5 ps from the mean at SS (bar
44.5 ps).

``scan_en``
-----------

The tree on ``scan_en`` is now built in the clock-tree stage, by the repair with a slew margin of 20% (256 ps
against the 320 ps limit of the SE pins at SS), and the net is kept out of the placement repairs until then.
It has 1,331 cells. The margin covers the step from the wires estimated in the clock-tree stage to the
extracted ones, and the difference between our extraction and sign-off's (specification, Scan). The repair
stage on the routed database reads every pin of the net again with the case analysis lifted, and found none
within 10% of its limit. Its only shortfall on the closing layout was hold at FF, 7.7 ps against its margin of
8 ps, which one round of repair took to 10.3 ps.

V0 cuts
-------

The two markers of first_signoff lay on M1 pins that the router had reached from above and below with two
VIA12 cuts and an M1 wire through the pin. Such a wire widened M1 over the cell's own V0 cut, and the kit's
rule wants a V0 cut exactly as wide as its M1. They came from detailed routing, not from the repair, the port
buffers or the grid. The router had M1 open as a signal layer.

Three attempts were made on the routed database of commit c1ed77e, where one M1 corner-spacing marker also
stayed after every round of detailed routing: rerouting the marked net, rerouting the 148 nets around it, and
moving the cell by padding. None cleared it, and the move made 15 new markers. The fix then went to the
routing stage itself: the router's wires now start at M2, and M1 carries only the cells' pins (commit
f2a9fa0). From the same clock-tree database, after the repair stage on the routed database:

.. list-table:: Routing with M1 open and from M2 up (flow's own extraction)
   :header-rows: 1

   * - Signal layers
     - Router markers
     - Setup SS (ps)
     - Hold FF (ps)
     - Wire (um)
     - Vias
     - V0.M1.AUX.3 over the whole die
   * - M1 to M7 (c1ed77e)
     - 1 (corner spacing, M1)
     - +9.7
     - +8.2
     - 772,385
     - 1,163,030
     - 6
   * - M2 to M7 (f2a9fa0)
     - 0
     - +17.5
     - +10.3
     - 770,721
     - 1,179,537
     - 0

The last column comes from the kit deck's V0.M1.AUX.3 rule alone, run by KLayout over the whole GDS in
20 um tiles as a diagnosis. It is not a sign-off check. The six markers of the M1 layout lay at (15.20, 55.48),
(54.50, 101.11), (73.22, 87.07), (109.19, 50.62), (218.12, 96.25) and (240.77, 136.75) um.

The sign-off deck draws about a fifth of the die's windows, so the drc check was also run on the closing
layout with two more draws:

.. list-table:: drc draws on the closing layout
   :header-rows: 1

   * - Draw
     - Run
     - Windows
     - Judged markers
     - Markers in rules that stock blocks break too (not judged)
     - Seconds
   * - default
     - closure (acd76ef)
     - 98 of 486
     - 0
     - 50,497 in 12 rules
     - 3,735 (in the whole run)
   * - ``--seed 2``
     - drc_seed2 (f2a9fa0 layout, ``--only drc``)
     - 98 of 486
     - 0
     - 53,611 in 12 rules
     - 2,325
   * - ``--seed 3``
     - drc_seed3 (f2a9fa0 layout, ``--only drc``)
     - 98 of 486
     - 0
     - 52,550 in 13 rules
     - 2,469

The two extra draws ran on the working build of commit f2a9fa0, whose closed DEF is byte for byte that of
run closure. Each ran 258 rules. The report does not say which windows a draw took, so how far the three
draws overlap is not known.

Worst paths and hold buffers
----------------------------

``make paths_report`` read the closing database with the SS and FF parasitics of run closure, one session
a corner and mode (``build/niltava_me/reports/paths_report.txt`` in the run's checkout). Its own timer puts
the worst setup endpoint at +23.0 ps, 2.1 ps under sign-off's +25.1 ps, on another endpoint of the same
accumulator. Each row gives the path's start and end unit and the thresholds of the cells on it::

    rank  slack  start_unit  end_unit  endpoint                                    cells  RVT  LVT  SLVT
    1     23.0   u_affine    u_affine  u_affine.u_accum.acc[395]$_DFFE_PP_/D       21     2    7    12
    2     25.0   u_affine    u_affine  u_affine.u_solve.entry[10][14]$_DFFE_PP_/D  25     2    3    20
    3     25.0   u_affine    u_affine  u_affine.u_solve.piece[3][16]$_DFFE_PP_/D   19     2    8    9
    4     26.3   u_affine    u_affine  u_affine.u_accum.by_yy[2][27]$_DFF_P_/D     23     1    7    15
    5     26.7   u_affine    u_affine  u_affine.mv_bits[5]$_DFF_P_/D               22     4    14   4
    6     26.7   u_affine    u_affine  u_affine.u_accum.by_yy[1][26]$_DFF_P_/D     22     1    12   9
    7     27.2   u_affine    u_affine  u_affine.u_accum.mom_xy[1][27]$_DFF_P_/D    23     1    18   4
    8     28.2   u_cost      u_cost    u_cost.quarter_entry[3][4]$_DFF_P_/D        26     1    1    24
    9     28.9   u_affine    u_affine  u_affine.mv_bits[7]$_DFF_P_/D               21     4    14   3
    10    29.1   u_affine    u_affine  u_affine.mv_bits[6]$_DFF_P_/D               21     4    13   4

The ten worst hold endpoints at FF are all scan-shift paths from one flop's QN to the next flop's SI, the
same in func and shift, at +10.2 to +10.6 ps: four in ``u_interp``, five in ``u_affine`` and one in
``u_res_skid``, each through two cells of which at most one is RVT.

Hold buffers (cells named ``hold*``), all RVT:

.. list-table::
   :header-rows: 1

   * - Cell
     - Scan shift
     - Functional
     - Total
   * - BUFx2_ASAP7_75t_R
     - 3,142
     - 1,330
     - 4,472
   * - BUFx4_ASAP7_75t_R
     - 580
     - 985
     - 1,565
   * - All
     - 3,722
     - 2,315
     - 6,037

Scan-shift buffers reach only SI pins, and 39 of the functional ones reach SI pins and other loads. The cells
of the 200 worst setup paths at SS are 12.8% RVT, 42.5% LVT and 44.6% SLVT, against 62.4%, 24.6% and 13.0%
over the whole design. So leakage recovery has most room away from the ``u_affine`` and ``u_cost`` paths
above, and nothing to gain on the hold buffers, which are RVT already.

CI time
-------

``.ci/run`` was run with an empty ``HOME`` in a fresh clone of commit 48e109d beside the locked limits. It
took 807 seconds (13.5 minutes) and passed, where it had taken about 28 minutes before the function checks
and the layout ran side by side. The machine was not quiet: a sign-off of the recovered database (``-j 4``)
and a drc draw (``-j 2``) ran at the same time, so the figure is on the high side. The function checks (lock,
design, bench, coverage, mutants) ran on cores 8 to 14 and ended after about 9 minutes, with mutants the
longest at 504 seconds. Synthesis, placement and the floorplan and scan-chain check took about 4 minutes on
cores 0 to 7, and then the equivalence proof of the placed netlist and the early sign-off of the placed
design ran side by side on cores 0 to 3 and 4 to 7. Both sign-off runs ended SIGNOFF PARTIAL with 5 checks
passed, as an ``--only`` and an ``--early`` run do, and the proof ended EQUIVALENT.

Not run or left open
--------------------

- Three mutants survive in run closure, as in first_signoff, and the mutants check passes with 28 of 30 and
  19 of 20 caught: a clock-gate enable stuck at 1 (``u_interp.u_gate``), one inverted bit of the refill skid
  buffer (``u_refill_skid.skid_data[123]``), and a band-free condition of ``u_fetch`` stuck at 0. No test was
  added for them in this work.
- The rtl check is not a full proof: 3,491 of 73,393 compare points (``u_affine.mv_bits`` among them) rest
  on 20,000 random cycles, as its note says.
- Static IR drop rose from 1.31% and 1.36% in first_signoff to 1.61% and 1.73% in closure, under the 2% limit.
  The grid is unchanged and power at the workload rose by 0.4 mW. The cause was not looked for.
- Our clock-tree script takes sign-off's SPEF when one newer than the layout lies under ``build/signoff/``,
  and otherwise extracts with the kit's rules. Its summary line names the source of the last corner only.
- Each drc draw covers about a fifth of the die. The three draws found nothing, and the diagnosis run of the one
  V0 rule over the whole die found nothing either, but the other rules were not run over the whole die.
