Leakage recovery
================

The recovery starts from the closed, routed database of run closure and moves logic cells toward RVT
without moving anything. ``make recover`` runs ``eco/recover.tcl`` on ``build/niltava_me/6_final.odb`` and
writes ``build/niltava_me_recovered/``. The recovery of record is the one in the clean checkout of run
release_1_0 (commit 08dcee2, 8 threads, 851 seconds). The working build of commit 08ba64f (4 threads, 874
seconds) swapped the same 16,788 cells, and the views built from both are byte for byte the same.

Goal
----

The goal of the recovered configuration is set from the closed database before the recovery, by
``make leakage_target``. It reads the closed database at TT, the power corner of sign-off, and at SS for
slack. Leakage at TT by class, in our own power report with default activity::

    class        cells    leakage (uW)
    L free       29718       23.1
    L held         422        2.8
    R all        77241       10.5
    SL free      14569      126.7
    SL held       1528       52.4
    macro            7      902.3
    total                  1117.8

The seven macros carry 81% of the leakage, and nothing can be done about them here. The SLVT logic cells
that may move leak 127 uW, the LVT ones 23 uW. Free cells by setup slack at SS::

    slack       SLVT    leakage     LVT    leakage
    >= 400         8        0.0       2        0.0
    >= 200        74        0.8     162        0.1
    >= 100      2007       14.8    7915        5.8
    >= 50       7735       67.1   16186       12.9
    >= 25       4503       41.5    5276        4.2
    >= 12        242        2.4     177        0.1

For the goal we took a bound that any recovery must reach. With every free cell at RVT at once, 714 cells
still keep 3 ps of setup through every path, and with the rest of the SLVT cells at LVT beside them, 3,175
more do. Those moves alone take the cells from 215.5 to 192.8 uW. Sign-off's leakage of the closed
database (1.1478 mW, ``signoff run --only power``) is 1.139 times our cells' figure over the macros, so the
goal is 902.3 uW + 1.139 x 192.8 uW = 1.1220 mW, rounded up to 1.123 mW. It leaves the recovery free to do
better, and the figure that it reaches is given below.

Swaps
-----

Cells held as they are: 513 clock gates, 891 clock-tree cells, 419 port buffers and 127 port registers,
all LVT or SLVT. The other 44,287 LVT and SLVT cells were free. The recovery works in three phases (SLVT to
RVT, SLVT to LVT, LVT to RVT), each in rounds of falling slack. A round tries its cells in blocks, doubles a
block that keeps setup at SS at least 3 ps (or at its slack before the recovery, where that was lower), and
splits one that does not. After each round it checks hold in every mode at SS and FF against 10 ps, and slew
and load against 10% of their limits, and undoes the swaps behind any fault. From
``build/niltava_me_recovered/reports/recover.rounds.txt``::

    phase      slack   tried    kept refused untried  setup_wns   hold_wns time_s
    SL to R      100    2010    1837     173       0       3.22      10.30     43
    SL to R       50    6698    4481    2217       1       3.02      10.01    264
    SL to R       25    1901     892    1009      55       3.00      10.01     67
    SL to R       12     698     232     466     433       3.01      10.01     29
    SL to L       12    1262     710     552      22       3.01      10.32     62
    SL to L        3    1649     334    1315    3753       3.00      10.32     68
    L to R       100    1828    1720     108       0       3.00      10.32     34
    L to R        50    6935    6114     821       0       3.01      10.32    212

Rounds with few cells are left out. No swap had to be undone after a round. In all, 16,788 cells moved:
7,541 from SLVT to RVT, 1,353 from SLVT to LVT and 7,894 from LVT to RVT. LVT cells with less than 50 ps
of slack were not tried, since each would save about 1 nW at TT.

The recovery compares its DEF with the closed one line by line (``recover.unchanged.txt``)::

    components 712146, 16788 masters swapped, none moved, added or removed
    pins 566, each as in build/niltava_me/6_final.def
    specialnets 2, each as in build/niltava_me/6_final.def
    nets 140094, each as in build/niltava_me/6_final.def
    nets rerouted: none

No net was rerouted, so the recovered configuration freezes the wires on M1 to M7 as well as ports, logic,
placement, pins, pin order, outline and clock tree. The GDS was merged again from the recovered DEF.

Results
-------

.. list-table:: Closed and recovered database
   :header-rows: 1

   * - Figure
     - Closed
     - Recovered
     - Source
   * - Setup at SS, hold at FF (flow's extraction)
     - +17.5 ps, +10.3 ps
     - +3.0 ps, +10.3 ps
     - recovery
   * - Leakage at SS, 100 C (flow's power report, default activity)
     - 2.406 mW
     - 1.953 mW (18.8% less)
     - recovery
   * - Leakage at TT (sign-off, workload)
     - 1.148 mW
     - 1.061 mW
     - closure, release_1_0
   * - Cells RVT / LVT / SLVT
     - 62.4% / 24.6% / 13.0%
     - 74.9% / 19.3% / 5.8%
     - vt_census script
   * - ``clk`` insertion and skew at SS (clock-tree script, kit's rules)
     - 304.5 ps, 39.1 ps
     - 304.5 ps, 39.1 ps
     - clock_tree script

The clock-tree script read 3.0 ps more insertion at TT on the recovered layout (240.0 against 237.0 ps).
That is the parasitics it used and not the recovery: on the closed layout it had read a TT SPEF of
sign-off's, and on the recovered one it extracted with the kit's rules. At SS and FF, with the kit's rules
on both, the figures are equal. In release_1_0, with sign-off's SPEF of the recovered layout at every corner,
the script gives 302, 237 and 203 ps of insertion and 40, 30 and 26 ps of skew, as in run closure.

Final Vt census of the recovered netlist, from ``make vt_census`` on ``build/niltava_me_recovered/6_final.v``
(unit ``top`` holds the port, clock-tree and repair cells that the flow adds):

.. list-table::
   :header-rows: 1

   * - Unit
     - RVT
     - LVT
     - SLVT
   * - u_affine
     - 33,589
     - 10,624
     - 2,373
   * - u_interp
     - 19,652
     - 9,781
     - 2,175
   * - top
     - 13,345
     - 894
     - 1,937
   * - u_sad
     - 9,900
     - 1,034
     - 107
   * - u_fetch
     - 4,774
     - 249
     - 112
   * - u_cost
     - 3,249
     - 926
     - 290
   * - u_seq
     - 2,977
     - 253
     - 104
   * - u_src
     - 2,857
     - 13
     - 35
   * - u_cmd
     - 1,147
     - 21
     - 9
   * - u_refill_skid
     - 517
     - 4
     - 5
   * - u_res_skid
     - 460
     - 74
     - 52
   * - u_regs, u_cfg_core, u_rst_sync, u_reg_rst_sync
     - 209
     - 10
     - 4
   * - All (123,762 cells)
     - 92,676 (74.9%)
     - 23,883 (19.3%)
     - 7,203 (5.8%)

The project's checks on the recovered layout (``make checks_recovered``) all passed: scan shift through the
16 chains in 1,853 shift cycles, no unknown control output after reset on the RTL and the recovered netlist,
clock insertion 304, 240 and 207 ps and skew 39, 30 and 27 ps at SS, TT and FF, the Vt census above, and
utilisation 52.9% at the floorplan and 56.1% after routing.

Views
-----

``make handoff`` built the views of the recovered database and read each back: the abstract and each
corner's Liberty model with the netlist in the layout tool, the SDC with the netlist and SPEF in the timer,
and the GDS in KLayout. Each line ends PASS::

    handoff_model PASS SS 564 pins routed, die 269.460 x 170.370 um, clk at 889 ps: min period 886.0 ps (slack 3.0), insertion 236.0 to 288.2 ps
    handoff_model PASS FF 564 pins routed, die 269.460 x 170.370 um, clk at 889 ps: min period 519.9 ps (slack 369.1), insertion 164.5 to 194.4 ps
    handoff_sdc PASS SS worst setup 3.0 ps at u_interp.ha_part[1][8][12]$_DFFE_PP_/D, worst hold 27.3 ps
    handoff_sdc PASS FF worst setup 219.9 ps at u_refill_skid.in_ready$_DFF_P_/D, worst hold 10.3 ps
    handoff_pins PASS 566 pins, 564 signal pins on the die edge

Each SDC read-back log holds 55 warnings, which the read-back does not judge: 25 of them come from its own
check loop, which asks for an object named NULL, and the rest are the kit's Liberty warnings about timing
groups on output ports. It also reports 203 unloaded drivers without parasitics. ``make port_timing`` times each interface of the
models in a top of its own against its budget; its table is in the integration notes.
