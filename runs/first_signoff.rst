First whole sign-off
====================

``make signoff`` was run in a fresh clone of commit 96302a5 (RTL of commit 941a5f6), on 8 threads for the
flow and ``-j 4`` for the sign-off command. It rebuilt the layout from synthesis to GDS with the scan chains
stitched and every port buffered, then ran the whole sign-off and the project's own checks. The clone did
not sit beside the locked limits, so the lock check printed N/A in this run; it passes in the project's own
checkout. The flow took about 18 minutes to GDS; the sign-off took 1 hour 50 minutes and ended
SIGNOFF FAIL with 24 checks passed.

Layout: 125,273 cells (taps, fill and decap left out), core 265.3 x 166.1 um, utilisation 52.9% at the
floorplan and 56.3% after routing. The flow's own extracted timing gave setup +7.9 ps at SS and hold
+8.0 ps at FF, no overflow and no router violations.

Lines of the sign-off report::

    PASS  structure    7 of 7 items passed
    PASS  crossings    7 of 7 items passed
    PASS  bench        15 of 15 items passed
    PASS  equiv        6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  grid         7 of 7 items passed
    PASS  coverage     3 of 3 items passed
    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 1 pins over; worst u_seq.clockgate$_8/SE 0.3217 ns (at most 0.32)
            fail slew/shift/SS: 1 pins over; worst u_seq.clockgate$_8/SE 0.3217 ns (at most 0.32)
    PASS  slack        36 of 36 items passed
    PASS  rtl          7 of 7 items passed
    PASS  power        4 of 4 items passed
    FAIL  clocks       14 of 16 items passed
            fail slew/func/TT: 89.481 ps (at most 60), u_fetch.u_win_bank[1].u_sram.rdata[37]$_DFF_P_/CLK; 126 of 24016 pins over
    PASS  sdc          21 of 21 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  routing      5 of 5 items passed
    FAIL  drc          3 of 4 items passed
            fail rule/V0.M1.AUX.3: 2 of 'V0 must exactly be the same width as M1 ...' at (244.12, 86.53) in
            niltava_me, (183.36, 39.02) in niltava_me; stock blocks have none
            note: the deck ran on 98 of the die's 486 windows; --seed draws others
    PASS  mutants      2 of 2 items passed
    PASS  goals        2 of 2 items passed
    ERROR record       0 of 1 items passed
    figures: ... synth_cells=1.0977e+05 die_area_um2=45908 core_area_um2=44062 cell_area_um2=20234
             wire_length_um=7.8598e+05 power_mw=70.767 period_ns=0.889 setup_slack_ns=0.01326
             hold_slack_ns=0.008138 cu_cycle_margin=189.67
    SIGNOFF FAIL niltava_me (not signed off): 24 passed; failed: drc, clocks, electrical, record

.. list-table:: Worst slack by mode and corner (sign-off, extracted)
   :header-rows: 1

   * - Mode
     - SS setup (ps)
     - SS hold (ps)
     - TT setup (ps)
     - TT hold (ps)
     - FF setup (ps)
     - FF hold (ps)
   * - func
     - +13.3
     - +18.6
     - +154.9
     - +11.5
     - +209.9
     - +8.1
   * - shift
     - +5,510
     - +18.6
     - +5,657
     - +11.5
     - +5,741
     - +8.1

Static IR drop at the workload's power, fed at 100 points a net on the M7 straps: 1.31% on VDD and 1.36%
on VSS (limit 2%). The project's checks all passed: scan shift through 16 chains (1,853 shift cycles), no
unknown control output after reset on the RTL and on the final netlist, clock insertion 324 / 252 / 215 ps
and skew 71 / 52 / 42 ps at SS / TT / FF over 23,955 clock pins, Vt mix RVT 61.0%, LVT 30.0%, SLVT 9.0%,
utilisation 52.9% at the floorplan.

Three misses remain. Two are in the clock and test nets. One clock-gate SE pin on the scan_en
tree is 1.7 ps over its Liberty slew limit at SS, and 126 clock pins near the window banks are over the
60 ps clock-slew bar at TT, because the SRAM clock pins were hung on the nearest ungated leaf net, which the
tree builder had sized without that load. The fix for both is a scripted repair on the routed database (a
slew margin on scan_en, and a leaf buffer of its own for each SRAM clock pin), the next work. The third is two V0 cuts whose width differs from
their M1 wire in the sampled DRC windows, for a reroute of those nets in the same repair stage. All three
stand in ``signoff/pending``, with the record check, which has no ``runs/signoff.csv`` to compare with
until a whole run is made with ``--record``.
