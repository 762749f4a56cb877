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

## Targets and results

Figures are those of the recovered database of each outline, from run release_1_1 (commit 168e4ac) for the
released outline and run compact_recovered for the compact one (made at a commit of an earlier history that
was not kept, with the flow, configurations and views committed from d52ca88 on; `runs/README.rst`), and the
project's checks after them, unless another run is named. Run release_1_2 (commit facddb1) rebuilt all four
databases and gave the same figures: its record check passed against the rows that these runs wrote, and its
project checks printed the same lines. `runs/release_1_1.rst`, `runs/release_1_2.rst`, `runs/closure.rst` and
`runs/compact.rst` hold the report lines. The fast column comes from runs fast_closed (commit e291dd7) and
fast_recovered (commit 9faa127), and the project's checks after them (`runs/fast.rst`); runs release_1_3
and release_1_3_2 (commit 83b9854) rebuilt the same fast DEFs byte for byte and gave the same figures, with
their record checks passing against those runs' rows. Paths through the SRAMs rest on their typical-only views and are estimates.

| Target | Limit | Released (`niltava_me_recovered`) | Compact (`niltava_me_compact_recovered`) | Fast (`niltava_me_fast_recovered`) |
|---|---|---|---| --- |
| Core clock, setup at SS (0.63 V, 100 C, 5% OCV) | 889 ps (fast grade 833 ps) | worst slack +2.4 ps in func and shift (closed layout +25.1 ps), release_1_1 | +2.3 ps (closed layout +20.4 ps), compact_recovered | 833 ps: +3.9 ps on internal paths, +27.1 ps on the worst port path (closed layout +16.4 ps and +26.8 ps), fast_recovered, fast_closed |
| Hold at FF (and every corner) | 0 ps | +10.0 ps at FF, +15.7 ps at TT, +27.0 ps at SS, release_1_1 | +10.0 ps at FF, +16.6 ps at TT, +27.6 ps at SS, compact_recovered | +8.9 ps at FF, fast_recovered (closed the same) |
| Register clock, scan shift | 4.0 ns async, 10 ns | met in func and shift at SS, TT and FF, release_1_1 | the same, compact_recovered | the same, fast_closed and fast_recovered |
| Uncertainty setup, hold | 27 ps, 8 ps | in the SDC of both modes; sdc check passes, release_1_1 | the same SDC; sdc check passes, compact_recovered | the same SDC with clk at 833 ps (CORE_PERIOD_PS); sdc check passes, fast_closed |
| Port budgets (refill, cmd/src, res, reg) | 480, 355, 400, 2000 ps | sdc and clocks checks pass; the views leave +63.4 ps of setup at SS and +19.0 ps of hold at FF on the tightest interface (make port_timing, views of 08ba64f) | sdc and clocks checks pass, port registers within 31.9 ps of the mean (limit 44.5); the views leave +43.1 ps and +16.5 ps (make port_timing, views of 3c11a18) | sdc and clocks checks pass, port registers within 18.0 ps of the mean (limit 41.7), fast_closed; the views leave +51.9 ps of setup at SS (refill) and +14.5 ps of hold at FF (register port) (make port_timing GRADE=fast, views of 9faa127) |
| Clock insertion, skew (clk) | 350 ps, 80 ps | 302, 237, 203 ps and 40, 30, 26 ps at SS, TT, FF (clock-tree script after release_1_1) | 289, 227, 196 ps and 49, 41, 40 ps (clock-tree script after compact_recovered) | 292, 228, 194 ps and 38, 29, 24 ps at SS, TT, FF (clock-tree script after fast_closed and fast_recovered) |
| Clock-pin slew at TT | 60 ps | 37.4 ps, release_1_1 | 59.0 ps at one command skid register, compact_recovered | 34.6 ps, fast_closed |
| Vt mix | SLVT at most 35%, RVT at least 30% | RVT 74.9%, LVT 19.3%, SLVT 5.8% of 123,762 cells (vt_census after release_1_1) | RVT 74.2%, LVT 20.0%, SLVT 5.9% of 124,304 cells (closed layout 62.5%, 25.3%, 12.2%), vt_census after compact_recovered | RVT 69.4%, LVT 23.3%, SLVT 7.3% of 127,821 cells (closed 56.9%, 28.8%, 14.3%), vt_census after fast_recovered and fast_closed |
| Leakage at TT | at most the goal set from the closed database | 1.061 mW, goal 1.123 mW (closed 1.148 mW), release_1_1 | 1.058 mW, goal 1.108 mW (closed 1.129 mW), compact_recovered | 1.081 mW, goal 1.142 mW (closed 1.158 mW), fast_recovered |
| Static IR drop, nominal M8 phase | 2% per rail | 1.61% on VDD, 1.73% on VSS, 100 feed points a net, release_1_1 | 1.15% on VDD, 1.19% on VSS, 88 and 92 feed points, compact_recovered | 1.39% on VDD, 1.68% on VSS, 100 feed points a net, fast_recovered (closed the same), with a second set of M5 straps |
| Static IR drop, three-strap M8 phase | none; a placement condition | does not arise (four straps at every phase) | 2.17% to 2.29%, over 2% (compact_ir_37, compact_ir_32) | does not arise (released outline) |
| Power at the workload (TT) | none | 70.9 mW, 42.2 mW of it on the seven SRAMs, release_1_1 | 70.6 mW, compact_recovered | 74.6 mW (closed 74.9 mW), fast_recovered |
| DRC | no marker | 0 judged markers in 98 of 486 windows; 0 in two more draws (drc_seed2, drc_seed3) | 0 in 80 of 400 windows; 0 in two more draws of the closed layout (compact_drc_seed2, compact_drc_seed3) | 0 judged markers in 98 of 486 windows, fast_closed; 0 in two more draws (fast_drc_seed2, fast_drc_seed3) |
| Frozen since the closed layout | no change | ports, logic, placement, pins, outline, clock tree and every wire on M1 to M7 unchanged, release_1_1 | the same, against the compact closed DEF, compact_recovered | ports, logic, placement, pins, outline, clock tree and every wire on M1 to M7 unchanged since the fast closed DEF (20 of 20), fast_recovered |
| Outline and utilisation | released: 1.6:1, 53%, die at most 45,910 um2; compact: 1.6:1, at least 65%, die at most 37,530 um2 | die 269.46 x 170.37 um (45,908 um2), 52.9% at the floorplan, release_1_1 | die 243.81 x 153.90 um (37,522 um2), 65.04% at the floorplan, aspect 1.603, compact_recovered | the released die, 269.46 x 170.37 um (45,908 um2), 53.5% at the floorplan; pins equal to the released abstract (lef_compare) |
| Size | about 50,000 cells | 109,769 synthesised cells at C = 12 (114,262 at C = 16), release_1_1 | the same netlist | 113,065 synthesised cells for 833 ps, fast_closed |
| CU cycles from start | 8192/C + 1500 = 2182 | 1993 (bench workload) | the same RTL | the same RTL |
| Mean result spacing | 2298 cycles | 1678 (bench workload) | the same RTL | the same RTL |
| Full scan | 16 chains | 15 clk chains of 1,596 or 1,597 flops and 1 reg_clk chain of 68; shift simulation passes through all 16 | the same chains, stitched on the compact placement; shift simulation passes | the same 16 chains, stitched on the fast placement; shift simulation passes through all 16 (checks after fast_closed) |
| Mutants | 85% and 70% | 28 of 30 and 20 of 20, release_1_1 | 28 of 30 and 20 of 20, compact_recovered | 28 of 30 and 20 of 20, fast_closed |
| CI time | 20 minutes | 8.5 minutes (508 s) for `.ci/run` in a clean clone of facddb1 on an idle machine, the two outlines side by side (`runs/release_1_2.rst`, section CI) | the same run | 9.9 minutes (592 s) for `.ci/run` with an empty HOME in a clean clone of the release commit 83b9854, all three levels side by side (run ci_83b9854, `runs/release_1_3.rst`, section CI; 905 s at c8bdf26 with a sign-off sharing the machine) |
| Whole `make signoff` | none | 2 hours 11 minutes for all four databases, the outlines side by side, release_1_2 (2 hours 4 minutes for the released outline alone, release_1_1) | the same run, release_1_2 | 3 hours 13 minutes (11,577 s) for all six databases, two sign-off runs at a time, exit status 0, release_1_3_2 at 83b9854 (release_1_3: 3 hours 8 minutes to the stop of its checks when the disk filled) |

The cell count is about twice the plan at every C from 12 to 17, because the interpolator and the affine
unit are about four times their estimates; `runs/trial_synthesis.rst` has the figures. C = 12 is the
nearest. The locked limits name 100,000 cells as the planned size, below the 109,769 synthesised, and the
sign-off size check (at most 1.5 times) passes.

## What is closed and what is open

Closed: the specification and its review table, the reference model, the full RTL at C = 12, the
testbench (11 runs, mutants 28 of 30 and 20 of 20, coverage 99.1% of lines and 98.0% of branches), the clock-gate rules with their check,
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
run, release_1_3, stopped in its checks when the disk filled).

**RTL freeze.** The RTL of commit 941a5f6 is frozen. From here an RTL change needs a reason from a report,
a review or a failing test, named in its commit message.

Open: nothing is listed in `signoff/pending`. Two mutants survive the sign-off mutants check, which passes
with 28 of 30 and 20 of 20. Survivor 3 (the interpolator's clock gate held open) changes no port, and the
sign-off bench may not bind into the design, so our own clock-gate check (`make clock_gates`) catches it
instead. Survivor 15 (a bit of the refill skid's second entry) cannot be caught by any test, because that entry
never fills after reset, which `make formal` proves. On the released outline the static IR drop is 1.61% and
1.73% with the SRAM clock buffers at the channel tops; placing them on a strap pair was tried on the compact
outline and found impossible beside the channel blockages (`runs/compact.rst`). The compact outline meets the
2% limit only at the nominal M8 phase (1.15% and 1.19%); with three M8 straps across it the drop is 2.17% to
2.29%, so the integration notes make the nominal phase a placement condition. Its clock-pin slew is 59.0 ps
against the limit of 60 ps at one register. The rtl check rests 3,491 of 73,393 compare points on random
cycles. `runs/release_1_1.rst`, `runs/compact.rst` and `runs/release_1_2.rst` list what else was noticed.
`make signoff` does not check free disk space before it starts; it needs about 32 GB in `build/`. The fast grade's
port registers meet their latency windows only in part (registers behind clock gates keep their place),
and `runs/fast.rst` lists what else was noticed.

## Documents

- `doc/specification.rst`: the block's specification, with its cycle budget, floorplan and clocking
- `doc/interface.rst`: ports, commands, results, registers and the order of requests that meet
- `doc/design_review.rst`: the review's findings and the test or run that covers each
- `doc/integration.rst`: notes for the chip's integration engineer: views, pins, clocks, port timing, scan and power
- `runs/README.rst`: the table of flow runs and their records; `runs/closure.rst`, `runs/recovery.rst`,
  `runs/release_1_0.rst` and `runs/release_1_1.rst` have the closing, recovery and release records,
  `runs/ir_drop.rst` the diagnosis of the static IR drop, `runs/compact.rst` the compact outline's closure,
  and `runs/release_1_2.rst` the release run of all four databases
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
