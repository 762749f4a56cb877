Compact closure
===============

The level ``niltava_me_compact`` lays out the released netlist on the compact outline of the specification (section Compact outline):
a core of 239.706 x 149.580 um at 65.0% and a die of 243.810 x 153.900 um, 37,522 um2 against the released 45,908 um2. The RTL, the
synthesised netlist, the constraints and the flow's scripts are the released ones. ``flow/settings_compact.tcl`` sets the core and a
global-placement density of 0.70 instead of 0.62, and nothing else. This record holds the runs that closed it, in order.

Trial through global route
--------------------------

Run compact_trial (``make route OUTLINE=compact``, 8 threads, at a commit of an earlier history that was not kept) was the first layout of the level. It went from the
floorplan to global route in about four minutes, and since global route ended without overflow and with timing close to met, it went
on into detailed routing.

- Floorplan: 65.0% by the floorplan stage's count, 65.4% with the tap cells (floorplan check), aspect 1.603. The macro row and the
  pins came out as the specification places them.
- Global placement: the placer's own figures were a minimum feasible density of 0.654 against the target of 0.70, a final overflow
  of 0.099, and 2.6% of cell area added by its timing repair. The released placement has 0.509 and 2.2%.
- Global route: the first routes were 3,787 tracks short on 1,616 gcell edges. Rerouting left 6 tracks short, and two extra rounds
  removed the rest. The final report reads 0 / 0 / 0 overflow (horizontal, vertical, total) at 19.1% of the routing resource used. The router's tightest
  area is (125.4, 96.9) (127.7, 99.2) um at 117% of what detailed routing fills with ease, and 0.9% of the die lies above 100%. The
  released layout, routed the same way (``make congestion_map``), has 114% at (125.4, 119.7) um and 0.4%.
- Detailed routing: 0 violations.

The congestion map below is drawn by ``make congestion_map`` from the router's guides on the clock-tree database. It divides, for
every gcell, the nets that cross its edges on each layer from M2 to M7 by that layer's free tracks (supply straps and macro
obstructions taken off), and colours the worst layer: blue 0%, green 50%, yellow 80% and red at 100% and above. It is our own count
and reads lower than the router's measure (its densest 4 x 4 gcells read 91% on M6 at (125.4, 95.8) um, where the router reports
117%), but it puts the hot spots where the router does. They lie in the rows just below the macro row, under window banks 2 and 3
and under the map pair, where the window words fan out to the SAD columns on M4 and M6. On the compact outline 1.06% of the gcells
read above 80% on their worst layer, against 0.46% on the released one, and none reads above 100% on either.

.. image:: images/niltava_me_compact_trial_congestion.png
   :width: 600

.. image:: images/niltava_me_congestion.png
   :width: 660

The placement picture shows the channels between the macros held clear by their blockages, as on the released layout, and the rows
below the macro row full. We counted where the two large units went in the placed DEF. All but 190 of the interpolator's 31,691
cells lie in the strip east of the macro row (x above 166.5 um), and of the affine unit's 47,004 cells, 3,374 lie there, 34,869 in the
rows below y = 60 um, south of the SAD array, and 8,761 between. The plan expected about half of the two units in each area, and the
placer put the interpolator east and the affine unit south.

.. image:: images/niltava_me_compact_trial_place.png
   :width: 600

Slack at each stage of the trial, from the flow's reports (ps, SS setup and FF hold, both modes):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup
     - Hold
   * - Clock tree, after repair
     - +13.8
     - +10.0
   * - Global route, before repair
     - -26.2
     - -7.5
   * - Global route, after repair
     - +19.6
     - +8.0
   * - Detailed route, extracted
     - +20.2
     - +0.6
   * - Repair on the routed database
     - +20.3
     - +9.2

The first attempt at 65% therefore routed clean, and no second attempt at the outline was needed.

SRAM clock buffers on the strap pairs
-------------------------------------

The plan moved each SRAM clock buffer onto the nearest M5 strap pair of its channel for the compact outline alone, to cut the drop
that made the released hot spot. The trial had that step. It asked each buffer onto the middle of a pair (for window bank 2 at x =
110.45 um), and the legaliser then moved it to x = 113.94 um, 0.66 um from where the released flow puts it. Every strap pair of a
channel lies under the channel's placement blockage, which the legaliser keeps clear of cells, and the strip between the blockage and
the macro's halo is 1 um wide with no strap in it. Fixing the buffers on the pairs failed the placement check, which refuses a fixed
cell under a blockage (a scratch session of the clock-tree stage, not kept). Sign-off of the trial (below) read 1.15% on VDD and 1.19% on VSS, with the hot spot at the supply pins of window
bank 2 and 6.9 mV at bank 2's clock buffer, because the top of the compact macro row lies 11.7 um above the nearest M8 strap
instead of 28.2 um. The step did nothing, so it was taken out, and both outlines build the clock tree with the same
script.

First sign-off
--------------

Run compact_first_signoff was ``signoff run signoff/niltava_me_compact.toml`` on the trial's layout. It ended::

    FAIL  record       0 of 1 items passed
            error run: runs/signoff.csv has no row for niltava_me_compact: run once with --record, and commit it
    SIGNOFF FAIL niltava_me_compact (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passed, with +29.1 ps of setup at SS and +8.1 ps of hold at FF.

Closed layout
-------------

The closed layout is the trial's flow without the buffer step, rebuilt from the clock tree with the flow that d52ca88 holds (8 threads). Run
compact_closed was ``signoff run -j 4 --record signoff/niltava_me_compact.toml`` on it, which wrote the level's rows into
``runs/signoff.csv``::

    SIGNOFF PASS niltava_me_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: The trial and the closed layout
   :header-rows: 1

   * - Figure
     - compact_first_signoff
     - compact_closed
   * - Setup at SS, worst (ps)
     - +29.1
     - +20.4
   * - Hold at FF, worst (ps)
     - +8.1
     - +10.1
   * - Global route, tightest area
     - 117% at (125.4, 96.9)
     - 117% at (125.4, 98.0), 0.8% of the die above 100%
   * - Static IR drop, VDD and VSS
     - 1.15%, 1.19%
     - 1.15%, 1.19%
   * - Power at the workload (TT)
     - 70.9 mW
     - 70.8 mW
   * - Leakage at TT
     - 1.141 mW
     - 1.129 mW
   * - Cells, cell area
     - 124,031, 20,138 um2
     - 124,304, 20,127 um2
   * - Clock-pin slew at TT, worst
     - not kept
     - 59.0 ps (limit 60), at ``u_cmd.u_cmd_skid.out_data[82]``

The project's checks on the closed layout (``make checks OUTLINE=compact``) all passed:

- clock tree: ``clk`` insertion 289, 227 and 196 ps and skew 49, 41 and 40 ps at SS, TT and FF, from the sign-off SPEFs of
  compact_closed
- scan shift through all 16 chains (15 of 1,596 or 1,597 flops and one of 68), 1,853 shift cycles
- four-state reset run on the RTL and the netlist, and the clock-gate rules on both (11 runs, 9,503 idle cycles)
- Vt census RVT 62.5%, LVT 25.3%, SLVT 12.2% of 124,304 cells
- utilisation 65.04% at the floorplan, 66.41% placed and 68.89% final, aspect 1.603

IR drop at the M8 phases
------------------------

Sign-off feeds the grid where the encoder's M8 straps cross our M7 straps at y = 20, 60, 100 and 140 um, the nominal phase (88 points
on VDD, 92 on VSS). The compact core is 3.74 M8 pitches tall, so if the unit is placed with its first M8 strap above y = 31.7 um,
only three straps cross it. ``make ir_phase IR_FIRST_Y=N`` runs the power and ir checks with the feed points of another phase, on
the closed layout. The load is the workload's power at TT, 70.8 mW, of which 42.2 mW is charged to the seven SRAMs (22.2 mW by
their typical models and the 20 mW of estimates added on top) and 28.7 mW to the cells.

.. list-table::
   :header-rows: 1

   * - Run
     - M8 straps at y (um)
     - Points, VDD and VSS
     - VDD
     - VSS
     - Worst node
   * - compact_closed
     - 20, 60, 100, 140
     - 88, 92
     - 1.15% (8.06 mV)
     - 1.19% (8.35 mV)
     - supply pins of window bank 2, (125.3, 130.9) um
   * - compact_ir_37
     - 37, 77, 117
     - 66, 69
     - 2.17% (15.2 mV)
     - 2.16% (15.1 mV)
     - supply pins of the source buffer, (10.4, 91.0) um
   * - compact_ir_32
     - 32, 72, 112
     - 66, 69
     - 2.28% (15.9 mV)
     - 2.29% (16.0 mV)
     - supply pins of the source buffer, (10.4, 91.0) um

At the nominal phase both rails keep 0.81 points or more of margin, which meets the plan's 0.2. At a three-strap phase both rails
fail the 2% limit. The worst node moves to the source buffer on the west edge, which sits about 20 um from the nearest M8 strap and
next to the die edge, where only one side has M7 straps. The nominal phase is therefore a placement condition of the compact unit,
stated in the integration notes. We did not redesign the grid for the three-strap phase.

DRC draws
---------

Sign-off's drc check runs the deck on a sample of the die's windows, 80 of 400 on the compact die. Two more draws of the closed layout,
``signoff run signoff/niltava_me_compact.toml --only drc --seed 2`` and ``--seed 3`` (runs compact_drc_seed2 and compact_drc_seed3,
each with its own ``--out``), passed as compact_closed did: the GDS holds every wire and cell of the database, and the deck found no
judged marker in the 80 windows of each draw. The markers of the rules that stock blocks break too are counted but not judged.

Leakage recovery and views
--------------------------

``make leakage_target OUTLINE=compact`` on the closed layout, against sign-off's power figure of it (a ``--only power`` run of the same
layout, 1.1293 mW), gave a goal of at most 1.108 mW at TT, which was committed in ``signoff/niltava_me_compact_recovered.toml``
before the recovery ran. ``make recover handoff OUTLINE=compact`` then swapped cells toward RVT on the routed
database and built the views. Their read-back passed at SS (+3.0 ps of setup, the recovery's margin) and at FF, and
``make port_timing OUTLINE=compact`` passed on every interface, with 43.1 ps of setup at SS on the source port as the least.

Run compact_recovered was ``signoff run -j 4 --record signoff/niltava_me_compact_recovered.toml`` on the recovered database. A first
try with ``--record`` and ``--release`` together stopped at once ("CI and releases compare figures with the record; write it in a run of
your own"), and a second failed the lock check, because the configuration included the closed level's limits instead of its own.
The third ended::

    PASS  frozen       20 of 20 items passed
    PASS  goals        4 of 4 items passed
            leakage_power_mw 1.0576 (at most 1.108)
    PASS  rebuilt      3 of 3 items passed
    SIGNOFF PASS niltava_me_compact_recovered: 30 passed; not applicable: antenna, levels, faults, record

.. list-table:: The compact closed and recovered databases
   :header-rows: 1

   * - Figure
     - compact_closed
     - compact_recovered
   * - Setup at SS, worst (ps)
     - +20.4
     - +2.3
   * - Hold at FF, TT and SS, worst (ps)
     - +10.1, +16.1, +27.2
     - +10.0, +16.6, +27.6
   * - Leakage at TT (mW)
     - 1.129
     - 1.058 (goal 1.108)
   * - Power at the workload (mW)
     - 70.8
     - 70.6
   * - Static IR drop, VDD and VSS
     - 1.15%, 1.19%
     - 1.15%, 1.19%
   * - Vt census (RVT, LVT, SLVT)
     - 62.5%, 25.3%, 12.2%
     - 74.2%, 20.0%, 5.9%
   * - Clock insertion and skew at SS, TT, FF (ps)
     - 289, 227, 196 and 49, 41, 40
     - the same

Every project check passed on the recovered layout as well (``make checks_recovered OUTLINE=compact``): scan shift through the 16
chains, the four-state reset run and the clock-gate rules on the RTL and the netlist, the clock tree from the run's own SPEFs, the Vt
census and the utilisation.

What was not done
-----------------

- No grid change for the three-strap phase, which fails the limit by up to 0.29 points.
- The clock-pin slew at one command skid register is 59.0 ps against the limit of 60 ps at TT. It passes, with 1 ps to spare.
