Fast closure
============

The level ``niltava_me_fast`` is the 1.2 GHz speed grade of the specification (section 1.2 GHz speed grade): the frozen RTL
synthesised for ``clk`` at 833 ps in func and laid out on the released outline, with the released floorplan, macro placement, pins and
grid scripts. ``make GRADE=fast`` builds it in ``build/niltava_me_fast/`` with its own synthesis, and ``flow/settings_fast.tcl`` holds
what it sets differently. This record holds the runs that closed it, in order, with the slack, IR drop, power and leakage before and
after each change. All runs used 8 threads, on this machine's cores 0 to 7.

Trial: synthesis for 833 ps, placement and tree
-----------------------------------------------

Run fast_trial (``make GRADE=fast cts``, then ``make GRADE=fast final``, with the flow of commit adf1cc0 and no setting of its own) was
the first layout of the level. It went from the RTL to GDS in about six minutes. The synthesis for 833 ps changed the structure of the
deep cones, not just their thresholds:

.. list-table:: Synthesis, from ``reports/synth_results.txt`` and ``synth_units.txt``
   :header-rows: 1

   * - Figure
     - Fast trial (833 ps)
     - Released (889 ps), rebuilt from facddb1
   * - Cells
     - 113,065
     - 109,776
   * - Cell area
     - 21,727.5 um2
     - 21,465.4 um2
   * - Worst slack by the synthesis estimate, before any repair
     - -178.9 ps
     - -280.7 ps
   * - RVT, LVT, SLVT
     - 59.2%, 25.9%, 14.9%
     - 64.4%, 22.9%, 12.7%

The synthesis estimate counts wires by fan-out alone and is not comparable with the layout's slack; both netlists met their periods once
placed.

.. list-table:: Layout of the trial, from the flow's reports (setup at SS, hold at FF, both modes)
   :header-rows: 1

   * - Stage
     - Fast trial at 833 ps
     - Released at 889 ps, rebuilt from facddb1
   * - Floorplan utilisation
     - 53.5% (19,006.4 um2 of cells with scan flops)
     - 52.9% (18,744.3 um2)
   * - Placement, ideal clocks
     - +16.9 ps, worst cones ``u_affine.mv_bits`` to ``u_affine.rate``, ``u_interp.column_taps`` to ``va_part``, ``u_cost.product_low``
       to ``term_shift``
     - +17.5 ps, worst cones ``u_interp.column_taps`` to ``va_part``, ``u_affine.u_solve.mul_k`` to ``piece``, ``u_cost``
   * - Placement, Vt census
     - RVT 59.3%, LVT 29.5%, SLVT 11.2% of 123,466 cells
     - RVT 64.8%, LVT 26.7%, SLVT 8.5% of 119,980 cells
   * - Clock tree, after repair (placement estimate)
     - +14.2 ps setup, +0.9 ps hold
     - +13.3 ps, +10.0 ps
   * - Clock tree, Vt census
     - RVT 56.7%, LVT 28.0%, SLVT 15.3% of 124,072 cells
     - RVT 63.7%, LVT 25.7%, SLVT 10.6% of 120,703 cells
   * - Detailed route, extracted
     - +12.9 ps, +6.3 ps
     - +17.5 ps, +7.7 ps

Setup at placement and after the tree was as good at 833 ps as the released netlist's at 889 ps. The depth of the worst cones did not
need to fall by the 40.9 ps that the specification derives from the released layout; the synthesis for 833 ps built them faster.

Sign-off of the trial's timing (run fast_trial_timing, ``signoff run signoff/niltava_me_fast.toml --only timing,clocks`` on the trial's
routed layout) passed every timing and clock check. Its worst setup at SS was +18.5 ps on the window refill input
(``refill_data[96]`` into ``u_refill_skid``), and the worst internal path +18.7 ps (``u_interp.inter`` to ``va_part``). The worst port path
of each interface, inside the block with its budget as the outside delay:

.. list-table::
   :header-rows: 1

   * - Interface
     - Input, setup at SS
     - Output, setup at SS
   * - Window refill
     - +18.5 ps
     - +103.0 ps
   * - Commands
     - +101.2 ps
     - +142.7 ps
   * - Source samples
     - +76.5 ps
     - +222.6 ps
   * - Results (``res_ready`` in, ``res_*`` out)
     - +118.7 ps
     - +114.5 ps

Hold was +10.3 ps at FF. Paths at the SRAMs kept +414.9 ps of setup into a macro and +498.4 ps out of one at SS, and +16.4 ps of hold into
a macro at FF. The clocks check put the mean arrival at the registers at 261.3 ps at SS, the skew at 40.8 ps, and 801 port registers
within 24.3 ps of the mean (limit 41.7 ps).

IR forecast and the grid
------------------------

The specification decides the grid from the first fast database after the clock tree. Sign-off's ir check on that database (run
fast_cts_forecast, a configuration whose layout is the trial's ``4_cts.def``) stopped with "extraction found no routed net": the check
extracts routed wires and the clock-tree database has none. The forecast was therefore taken on the trial routed on that same
clock-tree database, with the released grid (run fast_trial_ir, ``--only ir``, which runs the power check at the workload too):

- VDD 1.64% (11.5 mV) at (114.4, 167.7) um, margin 0.36 points
- VSS 1.78% (12.5 mV) at (114.3, 167.4) um, margin 0.22 points

The hot spot is the clock buffer of window bank 2 at the top of its channel, as on the released layout (1.61% and 1.73% there). Both
margins meet the 0.2 points of the specification, so the fast level keeps the released grid, and no grid step was added. The VSS margin
is 0.02 points over that bar, and the ir check runs again on both fast databases below.

Port latency windows
--------------------

Commit 0817834 added the port registers' latency windows of the specification to the clock-tree stage, for the fast grade only. On
the trial's placement the stage found 128 port registers on the clk interfaces' paths that launch an output, 639 that capture an
input and 4 that do both, of which 52, 408 and 2 lay inside their windows, the worst 8.8 ps outside. It moved 11 registers (one level
up the tree, or behind a clock buffer of its own), kept 1 move and took back 10 that left their register further out; afterwards 54,
429 and 2 lay inside, the worst 7.2 ps outside. Most registers outside their windows are late and sit behind clock gates, where the
step has no earlier net to move them to. The step changed the slack of the tree stage from +14.2 to +9.9 ps (placement estimate) and
of the routed layout from +12.9 to +13.4 ps.

Run fast_closed_1 (``signoff run signoff/niltava_me_fast.toml --record`` on that layout, commit 498bceb) ended SIGNOFF PASS with 28
checks passed: setup +17.6 ps at SS, hold +10.2 ps at FF, IR 1.63% on VDD and 1.78% on VSS, 74.9 mW at the workload. Two more DRC
draws of it (fast_drc_seed2 and fast_drc_seed3, ``--only drc --seed 2`` and ``3``) judged no marker in 98 of 486 windows each.

Pins
----

``make GRADE=fast recover handoff`` on that database built the fast views, and ``make GRADE=fast lef_compare`` found the fast abstract
different from the released one in 5,082 lines of its pins: the floorplan stage's ``place_pins`` assigns pins from the netlist, and the
fast netlist is another one, so the command pins, for example, started 30 um lower on the west edge. The unit would then not be a
drop-in. From commit 4b44467 the floorplan stage of the fast grade places every signal pin as the committed released abstract
(``views/niltava_me.lef``) has it, with its layer, shape and centre, fixed, and stops if a port and a pin do not match. The flow was
run again from the floorplan, and the first closed database above was replaced.

Closed layout with the released pins, and the VSS drop
------------------------------------------------------

Run fast_closed_2 (commit 2460759, ``make GRADE=fast final`` from the floorplan, then ``signoff run signoff/niltava_me_fast.toml
--record``) laid the fast netlist out with the released pins. The flow's slack after the tree fell to -0.2 ps (placement estimate),
and the routed layout came to +10.1 ps setup and +8.8 ps hold by the flow's own extraction. Sign-off passed every timing check: setup
+15.7 ps at SS on internal paths (``u_interp.row_taps`` to ``ha_part``), the worst port path +24.6 ps (``refill_data`` into the refill
skid), hold +9.0 ps at FF. But its ir check failed on VSS:

    fail drop/VSS: 2.3066 % (at most 2), 16.1 mV at rebuffer1030 (114.669, 167.94)

VDD read 1.67%. The worst nodes of VSS all lie in the top row of the channel between window banks 1 and 2, from x = 114.1 to 114.9 um:
the clock buffers of both banks, a repair buffer, port input buffers of the refill pins above the banks, and ``u_fetch`` cells, all
at 15.7 to 16.2 mV, while the same row at x = 224 um reads 4 mV. The trial, with pins of its own, had 12.5 mV on the same spot. In the
DEF the channel's VSS M5 straps stand at x = 104.952 and 110.352 um; the next one of the 5.4 um pitch, at 115.752 um, falls in the
halo of bank 2 and is left out, so the rails from 110.352 um to the halo edge at 114.93 um have no via up, and the cells that the
released pins draw to the channel top hang on 4.6 um of M1 and M2 rail. The run was stopped after the ir check's verdict; its
sign-off record was not kept.

The remedy is the one the specification names: a step for the fast level only on M5 and the vias below M7. The next commit adds a
second set of M5 straps half a pitch from the first (offset 3.0 um, so VSS at x = 113.052 um in that channel), which halves the longest
run of rail to a via everywhere and keeps M6, M7 and the abstract's supply pins as released.

Closed layout with the extra M5 straps
--------------------------------------

Run fast_closed (commit e291dd7, ``make GRADE=fast final`` from the grid stage on) is the closed fast layout. The flow's slack after
the tree was +0.3 ps (placement estimate) and +11.8 ps setup and +8.7 ps hold once routed; global route ended without overflow, its
tightest area at (152.8, 120.8) um at 113%, and detailed routing with 0 violations. Sign-off's ir check on it (run fast_closed_ir,
``--only ir``) passed:

- VDD 1.39% (9.7 mV) at the clock buffer of window bank 2, (114.6, 168.2) um, margin 0.61 points
- VSS 1.68% (11.8 mV) at the same repair buffer as before, (114.7, 167.9) um, margin 0.32 points

The extra straps took 4.4 mV off the VSS hot spot and 2.0 mV off VDD, and both rails now keep more than the 0.2 points of margin.

``signoff run signoff/niltava_me_fast.toml -j 4 --record`` on it (run fast_closed, cores 8 to 14, beside the other runs of this
record) ended::

    SIGNOFF PASS niltava_me_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and wrote its 18 figures to ``runs/signoff.csv`` (committed in c8bdf26): setup +16.4 ps at SS, hold +8.9 ps at FF, 74.9 mW at the
workload, 20,458 um2 of cells. Read from its timing reports (``timing/func/SS/sta.tsv`` and ``timing/func/FF/sta.tsv`` of the run),
the worst setup at SS of each kind of path (hold at FF beside it):

.. list-table::
   :header-rows: 1

   * - Paths
     - Setup at SS
     - Hold at FF
   * - Internal
     - +16.4 ps (``u_interp.row_taps[15]`` to ``ha_part[1][3][12]``)
     - +8.9 ps (``u_cost.group_entry`` to ``term_shift`` SI)
   * - Window refill in / out
     - +26.8 / +117.3 ps
     - +12.7 ps (in)
   * - Commands in / out
     - +106.5 / +187.6 ps
     - +19.6 ps (in)
   * - Source samples in / out
     - +106.7 / +215.6 ps
     - +18.5 ps (in)
   * - Results in / out
     - +120.4 / +127.8 ps
     - +40.5 ps (in)
   * - Into an SRAM / out of one
     - +420.4 / +488.3 ps
     - +12.6 ps (into one)

The clocks check put 801 port registers within 18.0 ps of the mean at SS (limit 41.7 ps), the mean at 265.9 ps, and the worst
clock-pin slew at TT at 34.6 ps. The mutants check caught 28 of 30 and 20 of 20. Leakage at TT was 1.158 mW (run fast_closed_power,
``--only power`` on the same database, gave the same 74.9 mW and was the reference of ``make leakage_target`` while the whole run was
still going).

``make GRADE=fast paths_report`` with the SPEFs of run fast_closed wrote ``runs/paths/niltava_me_fast.txt`` (the report as generated,
by ``scripts/paths_report.tcl``). Its own timer puts the worst setup endpoint at +16.3 ps. The ten worst setup endpoints are in
``u_interp`` (eight) and ``u_affine``'s accumulator (two), 22 to 27 cells deep, mostly SLVT and LVT. Over the 200 worst setup paths the
cells are 12.7% RVT, 37.2% LVT and 50.2% SLVT, against 56.9%, 28.8% and 14.3% over the whole design. The released closed layout's
worst paths (run record "Closure") were the ``u_affine`` accumulator and solver and ``u_cost``'s quarter entries. The ten worst hold
endpoints at FF are scan-shift and short functional paths of two or three cells at +8.8 to +9.6 ps, and the layout holds 5,190 hold
buffers, all RVT.

Leakage recovery and views
--------------------------

``make GRADE=fast leakage_target LEAKAGE_REFERENCE=build/signoff/fast_closed_power/report.json`` derived the goal: of the cells' 0.225
mW at TT, 0.210 mW stays if the free cells that keep 3 ps move, and with sign-off's factor of 1.137 over our figure that gives 1.1414
mW, so at most 1.142 mW, committed in e8643b2 before the recovery ran. ``make GRADE=fast recover handoff`` then swapped 17,796 of
52,846 free cells (SL to R 7,255, SL to L 1,735, L to R 8,806) in 666 s, with nothing moved, added or removed; our leakage figure at
SS fell from 2.482 to 2.080 mW (16.2%). The census of the recovered layout by the flow is RVT 69.4%, LVT 23.3%, SLVT 7.3% of 127,821
cells. Every read-back of the hand-off passed, among them "handoff_model PASS SS 564 pins routed, die 269.460 x 170.370 um, clk at 833
ps: min period 830.0 ps (slack 3.0)".

``make GRADE=fast lef_compare`` compared the fast abstract with the committed released one::

    lef_compare PASS build/niltava_me_fast_views/niltava_me_fast.lef equals views/niltava_me.lef in the macro's header
    (SIZE 269.46 BY 170.37 ;) and all 566 pins, 4014 lines compared; OBS not compared

so the diff of the size and pin sections is empty. ``make lef_compare_test`` moves the clk pin up by one M4 track and sees the
comparison fail. ``make GRADE=fast port_timing`` on the fast views:

::

    port_timing refill clk     budget  480 ps, setup at SS   22.9 ps, hold at FF  29.5 ps
    port_timing cmd    clk     budget  355 ps, setup at SS  119.2 ps, hold at FF  33.9 ps
    port_timing src    clk     budget  355 ps, setup at SS   85.0 ps, hold at FF  34.9 ps
    port_timing res    clk     budget  400 ps, setup at SS   58.8 ps, hold at FF  40.3 ps
    port_timing reg    reg_clk budget 2000 ps, setup at SS 1628.2 ps, hold at FF  14.5 ps
    port_timing PASS 5 interfaces, mean arrival at SS clk 262.4, reg_clk 67.3 ps, at FF clk 175.8, reg_clk 43.6 ps

First recovered sign-off
------------------------

Run fast_recovered_1 (``signoff run signoff/niltava_me_fast_recovered.toml -j 4 --record``, commit e8643b2, cores 0 to 7) was stopped
after 25 minutes, once two of its checks had failed:

- slack: "fail setup/func/SS: -0.000353 ns (at least 0), refill_valid to u_refill_skid.in_ready$_DFF_P_/D; 1 of 48778 endpoints
  miss, by 0.000353 ns in all". The recovery keeps 3 ps of setup by its own timer, a margin set on the released database, where our
  timer read at most 1.4 ps more than sign-off. On this port path of the fast database it read at least 3.35 ps more.
- rebuilt: 0 of 3, because the run started a minute before ``make GRADE=fast views`` copied the views under ``views/``; a slip of
  this record's order, not of the views.

Lock, size, bench, structure, design, coverage, grid, placement, crossings, equiv, frozen (20 of 20), lvs, macros, electrical,
parasitics, corners, rtl and power had passed by then; its record was not kept. The specification keeps the port registers' first and
last cells fast, and commit 5139264 makes the recovery hold them for the fast grade: every logic cell between a port and its
registers keeps its closed threshold. That holds 2,606 cells, of which 54 are LVT or SLVT, and ``make leakage_target`` gives 1.1415 mW
with them held, so the goal stays 1.142 mW.

CI
--

Run ci_c8bdf26 was ``.ci/run`` in a clean clone of commit c8bdf26 under ``env -i`` with an empty HOME. It ended with exit status 0
after 905 s (15.1 minutes), under the 20 minutes of the target, while a sign-off run (cores 0 to 7), two DRC draws (8 to 11) and our
checks (12 to 14) shared the machine, so it says little about CI on an idle machine (508 s for two levels at facddb1). The three levels
placed side by side, and each passed the floorplan and scan check (fast: 53.8% at the floorplan and 55.0% placed, 16 chains, 49,871
checks, 0 failed, at 4 threads), the equivalence proof of its placed netlist (three "Verdict: EQUIVALENT") and its early sign-off
(SIGNOFF PARTIAL with 5 passed each). The function checks passed on the released configuration. ``signoff run --only lock,design`` of
the five configurations that include the split modes files (niltava_me, niltava_me_recovered, niltava_me_compact,
niltava_me_compact_recovered, niltava_me_fast_recovered, each with its own ``--out``) passed both checks in each.

Recovery with the port paths held
---------------------------------

``make GRADE=fast recover handoff`` at commit 5139264 swapped 17,759 of 52,792 free cells (SL to R 7,238, SL to L 1,735, L to R 8,786)
in 682 s, nothing moved, added or removed; our leakage figure at SS fell from 2.482 to 2.081 mW (16.1%), and the flow's census of the
recovered layout is RVT 69.4%, LVT 23.3%, SLVT 7.3% of 127,821 cells. Every read-back of the hand-off passed, and ``make GRADE=fast
lef_compare`` again found the size and all 566 pins equal to the released abstract. The views are committed in 9faa127. With the port
paths at their closed thresholds, ``make GRADE=fast port_timing`` on these views gives:

::

    port_timing refill clk     budget  480 ps, setup at SS   51.9 ps, hold at FF  29.5 ps
    port_timing cmd    clk     budget  355 ps, setup at SS  122.4 ps, hold at FF  33.9 ps
    port_timing src    clk     budget  355 ps, setup at SS  122.5 ps, hold at FF  34.9 ps
    port_timing res    clk     budget  400 ps, setup at SS  132.2 ps, hold at FF  40.3 ps
    port_timing reg    reg_clk budget 2000 ps, setup at SS 1628.2 ps, hold at FF  14.5 ps
    port_timing PASS 5 interfaces, mean arrival at SS clk 262.4, reg_clk 67.3 ps, at FF clk 175.8, reg_clk 43.6 ps

Two more DRC draws of the closed layout of e291dd7 (fast_drc_seed2 and fast_drc_seed3, ``--only drc --seed 2`` and ``--seed 3``,
``-j 2`` each) passed, each with no judged marker in its 98 of 486 windows.

Recovered sign-off
------------------

Run fast_recovered (``signoff run signoff/niltava_me_fast_recovered.toml -j 7 --record`` at commit 9faa127, on all 15 cores, from
23:57 to 00:38 UTC) ended::

    SIGNOFF PASS niltava_me_fast_recovered: 30 passed; not applicable: antenna, levels, faults, record

and wrote its 18 figures to ``runs/signoff.csv``. It ran with ``--record``, which sign-off refuses together with ``--release``, so
the release bars have not been applied to this database yet. Its figures: setup +3.9 ps at SS on internal paths
(``u_seq.current[150]`` to ``u_affine.rate[14]``), +27.1 ps on the worst port path (``refill_data[122]`` into the refill skid), hold +8.9
ps at FF; IR 1.39% on VDD and 1.68% on VSS, as on the closed layout; 74.6 mW at the workload; leakage 1.0813 mW at TT against the goal
of 1.142 mW (closed 1.158 mW); frozen 20 of 20 against the fast closed DEF; rebuilt 3 of 3 (the views of 9faa127 equal those built);
port registers within 18.0 ps of the mean, clock-pin slew 34.6 ps at TT; mutants 28 of 30 and 20 of 20.

``make GRADE=fast checks_recovered`` then passed every project check on the recovered layout: scan shift through all 16 chains
(1,853 shift cycles), the four-state run on the RTL and the netlist, the clock-gate rules on both, the clock tree (clk insertion 292,
228 and 194 ps and skew 38, 29 and 24 ps at SS, TT and FF, as on the closed layout), the Vt census (RVT 69.4%, LVT 23.3%, SLVT 7.3% of
127,821 cells) and utilisation (53.52% at the floorplan). ``make GRADE=fast checks`` had passed the same on the closed layout (RVT
56.9%, LVT 28.8%, SLVT 14.3%).

Noticed and left alone
----------------------

- The port registers meet their latency windows only in part. On the placement with the released pins 113 of 128 launching, 598 of
  639 capturing and 4 of 4 dual registers lay inside their windows after the step, the worst 4.3 ps outside; the step kept 1 of 27
  moves, and its take-back left the census a little worse than before it on capturing registers (611 inside before). Sign-off's
  clocks check, which is the limit, puts them within 18.0 ps of the mean against 41.7 ps.
- With the released pins the flow's own slack after the tree is +0.3 ps (placement estimate), against +14.2 ps in the trial; routing
  and sign-off's extraction bring it to +16.4 ps.
- The ir check cannot judge a clock-tree database (no routed net), so the forecast came from a routed trial.
- The VSS hot spot is still the top of the channel between window banks 1 and 2 (11.8 mV), now 0.32 points under the limit.
- The recovery's rounds repeatedly meet two hold endpoints that the closed layout already leaves 0.02 ps under its 10 ps margin
  (``u_affine.u_solve.mul_x[39]`` to ``piece[3][41]`` SI) and undo swaps around them; it ends, in 682 s.
- ``make lef_compare`` with the default level compares the released views with the committed released LEF and, with no recovered
  database at hand, builds the whole released flow first; one such run at the state of commit 752700d gave released DEFs equal to
  those of release 1.2 (sha256 ba69cdc7fac579a6... and d437225233b3f6f2...).
- The released and compact DEFs were compared with a rebuild of release 1.2 at commit adf1cc0, and again at the release commit
  83b9854 in run release_1_3 (all four equal both times; ``runs/release_1_3.rst``).
- Release 1.3's whole ``make signoff`` of six databases (run release_1_3) gave SIGNOFF PASS on all six and rebuilt the fast DEFs of
  runs fast_closed and fast_recovered byte for byte; its project checks stopped when the disk filled and passed when run again, and
  ``make -q`` after it found nothing out of date on any level.
