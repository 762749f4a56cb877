# niltava_me

niltava_me is the gradual-decoding-refresh motion search unit of a cloud-gaming VVC encoder. Each unit
takes one 16x16 luma CU at a time, searches it against a resident 128x64-sample reference window, and
returns the best translational MV and the best 4-parameter affine control-point MVs with their costs. For
CUs in the clean area it clamps every reference sample to the clean extent of its 4-row band, as a decoder
does at a subpicture boundary. The encoder carries 16 units, one per 1080p60 session. The block is built
flat on ASAP7 for 1.125 GHz at the slow corner, with 12 integer SAD columns and seven SRAM macros, and it
is laid out on two outlines from the same netlist: the released one at 53% utilisation (level
`niltava_me`) and a compact one at 65% (level `niltava_me_compact`), whose die is 18% smaller. A faster
speed grade, the same RTL synthesised and closed for 1.2 GHz (833 ps) on the released outline with the
released pins (level `niltava_me_fast`), is a drop-in for the released unit.

![niltava_me, routed](doc/images/layout.png)

![niltava_me_compact, routed, at half the scale](doc/images/layout_compact.png)

![niltava_me_fast, routed, at half the width](doc/images/layout_fast.png)

**Release 1.1** is commit 168e4ac, the released outline. Its leakage-recovered database is **signed off**:
in run release_1_1, one `make signoff RECOVERED_SIGNOFF_ARGS=--release` from a clean checkout built both
databases from the RTL and ended SIGNOFF PASS for the closed database (29 checks passed) and for the
recovered one with the release bars (31 checks passed), and every project check passed on both layouts.
A rebuild of both databases with the compact outline's changes gives DEFs byte for byte those of
release 1.1.

**Release 1.2** is commit facddb1. It adds the compact outline, and all four databases are **signed off**: in
run release_1_2, one `make signoff RECOVERED_SIGNOFF_ARGS=--release` from a clean checkout built both outlines
from the RTL and ended SIGNOFF PASS for `niltava_me` and `niltava_me_compact` (29 checks passed each) and for
`niltava_me_recovered` and `niltava_me_compact_recovered` with the release bars (31 each), every project check
passed on all four layouts, and the released DEFs were byte for byte those of a rebuild of release 1.1
(`runs/release_1_2.rst`). The compact unit must be placed at the nominal M8 phase (integration notes,
Compact outline).

**Release 1.3** is commit 83b9854. It adds the fast grade, and all six databases are **signed off**: in
run release_1_3, one `make signoff RECOVERED_SIGNOFF_ARGS=--release` from a clean checkout built the three
level families from the RTL and ended SIGNOFF PASS for `niltava_me`, `niltava_me_compact` and
`niltava_me_fast` (29 checks passed each) and for `niltava_me_recovered`, `niltava_me_compact_recovered` and
`niltava_me_fast_recovered` with the release bars (31 each); the released and compact DEFs were byte for byte
those of a rebuild of release 1.2, and the fast abstract equals the released one in its size and every pin
(`make GRADE=fast lef_compare`). The disk filled during the project's checks at the end of that run, so
`make signoff` ended with status 2; the same checks and the formal proof, run again in that checkout, passed
on all six layouts. Run release_1_3_2, the same command in a second clean checkout of 83b9854, ran through
without a stop and ended with exit status 0: the same six SIGNOFF PASS verdicts, every project check and the
formal proof passed, the same DEFs, and `make -q` found nothing out of date on any level
(`runs/release_1_3.rst`).

**The present databases** are those of commit 60335f5. The databases are laid out from the RTL of commit 8b3264c,
whose affine unit gives every subblock of a control-point set past the fallback bound of H.266 8.5.5.9 the MV at
the CU centre (specification, Subblock MVs). Releases 1.1 to 1.3 derive each subblock's MV at its own centre for
every set, so they score such sets with the wrong prediction. Every pin is placed from the committed abstracts, so
the three abstracts are those of release 1.3 and only the Liberty models differ. The fast grade synthesises with an
area goal, so that its netlist fills the released core to 53.70% at the floorplan, inside the 52.5% to 54.0% that
our utilization check allows it (`runs/fast_area.rst`). Each of the six has SIGNOFF PASS from a sign-off run of its
own in this checkout: the released and compact closed and recovered databases in runs fallback_closed,
fallback_recovered, fallback_compact_closed and fallback_compact_recovered (`runs/fallback.rst`), the fast closed
database in run fast_area_closed and the fast recovered one with the release bars in run fast_area_recovered
(`runs/fast_area.rst`), and the project's checks pass on all six layouts. They are **not signed off** as a design,
because that needs one `make signoff` from a clean checkout with SIGNOFF PASS at every level. Run release_1_4, that
command on a clean checkout of 60335f5, rebuilt all six DEFs byte for byte as in this checkout and gave SIGNOFF
PASS for the released and compact closed databases, and was stopped before its other four sign-offs
(`runs/release_1_4.rst`). The static IR drop of the released and fast units passes 2% when the encoder's M8 straps
land at some other phases, so the integration notes make the nominal phase a placement condition for them too
(below).

## Targets and results

Figures of the released and compact levels are those of their recovered databases from runs fallback_recovered and
fallback_compact_recovered, with the closed figures from fallback_closed and fallback_compact_closed, and the
project's checks after them (`runs/fallback.rst`). Those of the fast level come from run fast_area_closed and the
checks after it (`runs/fast_area.rst`) and from fast_area_recovered for its recovered database. Another run is
named where it applies. The layouts are those that the files of commit 60335f5 build (`make -q final recover
handoff` finds nothing out of date on any level). Paths through the SRAMs rest on their typical-only views and are
estimates.

| Target | Limit | Released (`niltava_me_recovered`) | Compact (`niltava_me_compact_recovered`) | Fast (`niltava_me_fast_recovered`) |
|---|---|---|---| --- |
| Core clock, setup at SS (0.63 V, 100 C, 5% OCV) | 889 ps (fast grade 833 ps) | worst slack +3.2 ps in func and shift (closed layout +17.7 ps), fallback_recovered, fallback_closed | +2.8 ps (closed layout +20.5 ps), fallback_compact_recovered, fallback_compact_closed | 833 ps: +4.8 ps (closed layout +20.7 ps), fast_area_recovered, fast_area_closed |
| Hold at FF (and every corner) | 0 ps | +9.5 ps at FF, +15.9 ps at TT, +25.3 ps at SS, fallback_recovered | +7.2 ps at FF, +15.9 ps at TT, +20.7 ps at SS, fallback_compact_recovered | +8.5 ps at FF, +15.2 ps at TT, +26.8 ps at SS (closed +8.5 ps at FF), fast_area_recovered |
| Register clock, scan shift | 4.0 ns async, 10 ns | met in func and shift at SS, TT and FF, fallback_recovered | the same, fallback_compact_recovered | the same, fast_area_recovered |
| Uncertainty setup, hold | 27 ps, 8 ps | in the SDC of both modes; sdc check passes, fallback_recovered | the same SDC; sdc check passes, fallback_compact_recovered | the same SDC with clk at 833 ps (CORE_PERIOD_PS); sdc check passes, fast_area_recovered |
| Port budgets (refill, cmd/src, res, reg) | 480, 355, 400, 2000 ps | sdc and clocks checks pass, port registers within 20.2 ps of the mean (limit 44.5), fallback_recovered; the views leave +53.6 ps of setup at SS (refill) and +19.5 ps of hold at FF (register port) (make port_timing, views of 99312d0) | sdc and clocks checks pass, port registers within 14.9 ps of the mean (limit 44.5); the views leave +69.6 ps and +21.2 ps (refill both) (make port_timing, views of 99312d0) | sdc and clocks checks pass, port registers within 27.4 ps of the mean (limit 41.7), fast_area_recovered; the views leave +47.1 ps of setup at SS (refill) and +20.1 ps of hold at FF (register port) (make port_timing GRADE=fast, views of a40623b) |
| Clock insertion, skew (clk) | 350 ps, 80 ps | 304, 239, 207 ps and 47, 37, 36 ps at SS, TT, FF (clock-tree script after fallback_recovered) | 276, 213, 180 ps and 45, 34, 29 ps at SS, TT, FF (clock-tree script after fallback_compact_recovered) | 303, 236, 201 ps and 56, 44, 38 ps at SS, TT, FF (clock-tree script after fast_area_closed; the recovery leaves the tree alone) |
| Clock-pin slew at TT | 60 ps | 35.4 ps, fallback_recovered | 35.3 ps, fallback_compact_recovered | 39.7 ps, fast_area_recovered |
| Vt mix | SLVT at most 35%, RVT at least 30% | RVT 74.5%, LVT 19.0%, SLVT 6.5% of 127,024 cells (vt_census after fallback_recovered) | RVT 74.2%, LVT 19.7%, SLVT 6.0% of 125,393 cells (vt_census after fallback_compact_recovered) | RVT 70.4%, LVT 21.8%, SLVT 7.9% of 127,574 cells (vt_census after fast_area_recovered) |
| Leakage at TT | at most the goal set from the closed database | 1.072 mW, goal 1.137 mW (closed 1.159 mW), fallback_recovered | 1.056 mW, goal 1.103 mW (closed 1.120 mW), fallback_compact_recovered | 1.101 mW, goal 1.181 mW (closed 1.204 mW), fast_area_recovered |
| Static IR drop, nominal M8 phase | 2% per rail | 1.64% on VDD, 1.60% on VSS, 100 feed points a net, fallback_recovered (closed 1.64% and 1.61%) | 1.21% on VDD, 1.21% on VSS, fallback_compact_recovered | 1.43% on VDD, 1.45% on VSS, 100 feed points a net, fast_area_recovered (closed 1.43% and 1.45%), with a second set of M5 straps |
| Static IR drop, other M8 phases | 2% per rail | first M8 strap at 5 um: 2.18% and 2.13% (over 2%); 8.3 um: 2.34% and 2.28% (over 2%); 10.4 um: 2.36% and 2.28% (over 2%); 39.9 um: 1.73% and 1.74% (runs niltava_me_recovered_ir_N); a placement condition | 2.17% to 2.29% with three straps (compact_ir_37, compact_ir_32, layout of release 1.2); not measured on this layout | first M8 strap at 10.4 um: 2.34% and 2.25% (over 2%) (run niltava_me_fast_recovered_ir_10.4); on the fast layout before the area goal (not measured again): 2.1 um: 1.96% and 1.97%; 8.3 um: 2.32% and 2.23% (over 2%); 10.4 um: 2.33% and 2.25% (over 2%); 39.9 um: 1.73% and 1.73% (runs niltava_me_fast_recovered_ir_N of `runs/fallback.rst`); a placement condition |
| Power at the workload (TT) | none | 70.8 mW (closed 71.2 mW), fallback_recovered | 70.2 mW, fallback_compact_recovered | 74.9 mW (closed 75.3 mW), fast_area_recovered |
| DRC | no marker | 0 judged markers in 98 of 486 windows, fallback_recovered | 0 judged markers in 80 of 400 windows, fallback_compact_recovered | 0 judged markers in 98 of 486 windows, fast_area_recovered |
| Frozen since the closed layout | no change | ports, logic, placement, pins, outline, clock tree and every wire on M1 to M7 unchanged (20 of 20), fallback_recovered | ports, logic, placement, pins, outline, clock tree and every wire on M1 to M7 unchanged (20 of 20), fallback_compact_recovered | ports, logic, placement, pins, outline, clock tree and every wire on M1 to M7 unchanged (20 of 20), fast_area_recovered |
| Outline and utilisation | released: 1.6:1, 53%, die at most 45,910 um2; compact: 1.6:1, at least 65%, die at most 37,530 um2 | die 269.46 x 170.37 um (45,908 um2), fixed at the RTL freeze, 53.30% at the floorplan, pins as in the committed abstract | die 243.81 x 153.90 um (37,522 um2), fixed, 65.50% at the floorplan, pins as in the committed compact abstract | the released die and pins (lef_compare passes); 53.70% at the floorplan (our utilization check allows the fast level 52.5% to 54.0%) |
| Size | about 50,000 cells | 111,405 synthesised cells at C = 12 (109,769 before the fallback change) | the same netlist | 113,328 synthesised cells for 833 ps with the area goal (115,997 with the balanced goal) |
| CU cycles from start | 8192/C + 1500 = 2182 | 1993 (bench workload) | the same RTL | the same RTL |
| Mean result spacing | 2298 cycles | 1678 (bench workload) | the same RTL | the same RTL |
| Full scan | 16 chains | 15 clk chains of 1,599 or 1,600 flops and 1 reg_clk chain of 68; shift simulation passes through all 16 | the same chains, stitched on the compact placement; shift simulation passes | the same 16 chains, stitched on the fast placement; shift simulation passes through all 16 |
| Mutants | 85% and 70% | 28 of 30 and 20 of 20, fallback_recovered | 28 of 30 and 20 of 20, fallback_compact_recovered | 28 of 30 and 20 of 20, fast_area_recovered |
| CI time | 20 minutes |  | the same run | the same run |
| Whole `make signoff` | none | 2 hours 11 minutes for all four databases, release_1_2 | the same run | run release_1_4 at 60335f5 was stopped after its first two sign-offs (`runs/release_1_4.rst`); the last whole run is release_1_3_2 at 83b9854, 3 hours 13 minutes (11,577 s) for all six databases, exit status 0 |

The cell count is about twice the plan at every C from 12 to 17, because the interpolator and the affine
unit are about four times their estimates; `runs/trial_synthesis.rst` has the figures. C = 12 is the
nearest. The locked limits name 100,000 cells as the planned size, below the 111,405 synthesised, and the
sign-off size check (at most 1.5 times) passes.

## What is closed and what is open

Closed: the specification and its review table, the reference model, the full RTL at C = 12, the
testbench (12 runs, mutants 28 of 30 and 20 of 20, coverage 99.1% of lines and 98.0% of branches), the clock-gate rules with their check,
the formal proof of the refill skid, the
flow from synthesis to GDS with 16 stitched scan chains and a repair stage on the routed database, the
whole sign-off of the closed layout (run closure), the leakage recovery on the routed database
(`runs/recovery.rst`), the hand-off views under `views/` with their read-back, the integration notes, and
the release sign-off of the recovered database (run release_1_0), and one whole `make signoff` from a clean
checkout with both verdicts and every project check passing (run release_1_1). For the compact outline: its
plan in the specification and review table, a trial that routed clean at 65% on the first attempt, the
closed and recovered databases with SIGNOFF PASS (runs compact_closed and compact_recovered), their
project checks, two more DRC draws, its views under `views/` and its section in the integration notes
(`runs/compact.rst`), and one whole `make signoff` of all four databases from a clean checkout with four
SIGNOFF PASS verdicts and every project check passing (run release_1_2). `runs/signoff.csv` holds the record
of all four databases. For the 1.2 GHz grade: its section in the specification and review rows 35 to 38, a
trial that met 833 ps with synthesis alone, the released pins placed from the released abstract, a second
set of M5 straps for the fast level only after the first layout with the released pins failed 2% on VSS,
the closed and recovered databases with their sign-offs and records (runs fast_closed and fast_recovered),
their views under `views/`, the abstract compared with the released one, and the integration notes'
section (`runs/fast.rst`), and one whole `make signoff` of all six databases from a clean checkout with six
SIGNOFF PASS verdicts and every project check passed, without a stop (run release_1_3_2; the first release
run, release_1_3, stopped in its checks when the disk filled). For the subblock-MV fallback: the RTL, the
reference model and the specification's section Subblock MVs, a generated case that fails on the RTL before
the change and passes after it, all six databases laid out again with the committed pins and each given SIGNOFF
PASS in a run of its own, their project checks, and the static IR drop of the released and fast recovered databases at other M8 phases
(`runs/fallback.rst`). For the fast level's utilisation: its synthesis with the area goal, its closed and recovered
databases laid out again, their sign-off record and views, and the project checks of its closed layout
(`runs/fast_area.rst`).

**RTL freeze.** The RTL of commit 941a5f6 is frozen. From here an RTL change needs a reason from a report,
a review or a failing test, named in its commit message.

Open: nothing is listed in `signoff/pending`. **The static IR drop of the released and fast units passes 2% at some
M8 phases**: with the first M8 strap at 5, 8.3 or 10.4 um the drop at the source buffer macro on the west edge is
2.13% to 2.36% (runs niltava_me_recovered_ir_5, _8.3, _10.4 and niltava_me_fast_recovered_ir_8.3, _10.4), so the
integration notes (section M8 phase) make the nominal phase a placement condition, with a column pitch of 200 um
for units in a column; no grid change was made. Phases other than those measured were not run. On the present fast
layout only the phase at 10.4 um was measured again; its other figures are those of the fast layout before its
synthesis took the area goal (same grid). Two mutants survive the sign-off mutants check, which passes with 28 of
30 and 20 of 20. Survivor 3 (the interpolator's clock gate held open) changes no port, and the sign-off bench may
not bind into the design, so our own clock-gate check (`make clock_gates`) catches it instead. Survivor 15 (a bit
of the refill skid's second entry) cannot be caught by any test, because that entry never fills after reset, which
`make formal` proves. The compact outline meets the 2% limit at the nominal M8 phase; with three M8 straps across
it the drop was 2.17% to 2.29% on the layout of release 1.2 (not measured again), so the integration notes make the
nominal phase a placement condition. The rtl check rests 3,547 of 73,546 compare points on random cycles. The
present databases are not signed off as a design: each has SIGNOFF PASS from a run of its own in this checkout, and
run release_1_4 (one `make signoff` from a clean checkout of 60335f5) was stopped after two of its six sign-offs.
The bench runs were not repeated at C = 16 on the present RTL. ECO 1 (SRAM clock gating) has not been started; its
review findings stand as planned rows 39 to 43 of the review table. `runs/release_1_1.rst`, `runs/compact.rst`,
`runs/release_1_2.rst`, `runs/fast.rst`, `runs/fallback.rst`, `runs/fast_area.rst` and `runs/release_1_4.rst` list
what else was noticed. `make signoff` does not check free disk space before it starts; it needs about 32 GB in
`build/`. The fast grade's port registers meet their latency windows only in part (registers behind clock gates
keep their place). The fast level's synthesis with the area goal leaves more of its cells on SLVT after closure
(16.7% against 11.7% before), so its closed database leaks 1.204 mW against 1.128 mW before, and its recovered
database leaks 1.101 mW against 1.057 mW before, under its goal of 1.181 mW.

## Documents

- `doc/specification.rst`: the block's specification, with its cycle budget, floorplan and clocking
- `doc/interface.rst`: ports, commands, results, registers and the order of requests that meet
- `doc/design_review.rst`: the review's findings and the test or run that covers each
- `doc/integration.rst`: notes for the chip's integration engineer: views, pins, clocks, port timing, scan and power
- `runs/README.rst`: the table of flow runs and their records; `runs/closure.rst`, `runs/recovery.rst`,
  `runs/release_1_0.rst` and `runs/release_1_1.rst` have the closing, recovery and release records,
  `runs/ir_drop.rst` the diagnosis of the static IR drop, `runs/compact.rst` the compact outline's closure,
  and `runs/release_1_2.rst` the release run of all four databases, `runs/release_1_3.rst` that of all six,
  `runs/fallback.rst` the relayout and sign-off after the subblock-MV fallback change, `runs/fast_area.rst` the fast
  level's synthesis for area and relayout, and `runs/release_1_4.rst` the release run at commit 60335f5, stopped after two sign-offs
- `views/`: the abstract and the SS and FF timing models of each recovered database (`niltava_me*` and
  `niltava_me_compact*`), as `make handoff` builds them
- `tools/README.rst`: the tools behind each step, with their versions
- `tb/README.rst` and `tests/cases/README.rst`: the testbench runs, the clock-gate check and the generated cases
- `tests/formal/README.rst`: the formal proof of the refill skid buffer

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the reference model's unit tests, the sign-off command's function checks (design, testbench,
coverage, mutants), and on the three levels side by side (the two outlines after one synthesis, the fast
grade after its own), placement with the floorplan and scan-chain check, an equivalence proof of the placed
netlist and the early sign-off of the placed design.

`OUTLINE=released` (the default) or `OUTLINE=compact` selects the level that a target builds or checks:
`build/niltava_me/` or `build/niltava_me_compact/`, with `_recovered` and `_views` beside each. Both lay out
the one synthesised netlist in `build/niltava_me/`. `GRADE=fast` selects the 1.2 GHz grade on the released
outline, `build/niltava_me_fast/` with its own synthesis for 833 ps; the period comes from `CORE_PERIOD_PS`,
which only that grade sets. `make GRADE=fast lef_compare` compares its abstract with the released one. `make` builds the closed layout to GDS (`make final`),
its leakage recovery on the routed database (`make recover`) and the hand-off views with their read-back
(`make handoff`). `make signoff` does that for the three level families side by side, runs the whole sign-off
of all six databases, `SIGNOFF_RUNS` (2) at a time since each sign-off run takes up to 13 GB, and then the
project's own checks on all six layouts, the families side by side
(`make checks` and `make checks_recovered`: scan shift through every chain, a four-state run with no unknown
control output after reset, the clock-gate rules on the RTL and the netlist, clock insertion and skew at SS,
TT and FF from the sign-off SPEFs of that layout, the Vt census and utilisation), and the formal proof of the
refill skid (`make formal`). `SIGNOFF_LEVELS=fast` (or `released`, `compact`, or any two) limits it to some
level families; the default is all three, side by side. After it,
`make -q final recover handoff` should find nothing out of date on any level (shown for all three levels in
release_1_3 and release_1_3_2). `make checks_test`,
`make formal_test`, `make handoff_test` and `make port_timing_test` show each own check and read-back failing
on a bad input. `make port_timing` times the views' interfaces against their budgets, `make paths_report`
lists the worst paths and the hold buffers, `make leakage_target` derives the recovered database's leakage
goal, `make congestion_map` draws the global-route congestion of the clock-tree database, and
`make ir_phase IR_FIRST_Y=N` runs the power and IR checks with the encoder's M8 straps at another phase.

The project needs the machine's `signoff` command, which is the sign-off of record; only its SIGNOFF PASS
signs the block off. The synthesis, layout, simulation and equivalence tools are named in `tools/`. The
flow uses ASAP7 and the asap7 platform of OpenROAD-flow-scripts where they are installed (`$PDK_ROOT`,
`$FLOW_HOME`), OpenROAD for pictures, KLayout for the GDS merge, Verilator, Python 3 with NumPy, and
SymbiYosys with Yosys and Yices for the formal proof.
