# niltava_me

niltava_me is the gradual-decoding-refresh motion search unit of a cloud-gaming VVC encoder. Each unit
takes one 16x16 luma CU at a time, searches it against a resident 128x64-sample reference window, and
returns the best translational MV and the best 4-parameter affine control-point MVs with their costs. For
CUs in the clean area it clamps every reference sample to the clean extent of its 4-row band, as a decoder
does at a subpicture boundary. The encoder carries 16 units, one per 1080p60 session. The block is built
flat on ASAP7 for 1.125 GHz at the slow corner, with 12 integer SAD columns and seven SRAM macros.

![niltava_me, routed](doc/images/layout.png)

**Release 1.1** is commit 168e4ac. It is the leakage-recovered database, which is the one handed to chip
integration, and it is **signed off**: in run release_1_1, one `make signoff RECOVERED_SIGNOFF_ARGS=--release`
from a clean checkout of that commit built both databases from the RTL, and ended SIGNOFF PASS for the closed
database (29 checks passed) and for the recovered one with the release bars (31 checks passed), and every
project check passed on both layouts. The whole run took 2 hours 4 minutes on this machine's 15 cores. Both DEFs
are byte for byte those of release 1.0 (commit 1766aba). Release 1.1 adds tests, a proof, the IR-drop
diagnosis and fixes to the build scripts.

## Targets and results

Figures are those of the recovered database in run release_1_1 (commit 168e4ac, RTL of 941a5f6) and the
project's checks after it, unless another run is named. `runs/release_1_1.rst` and `runs/closure.rst` hold
the report lines. Paths through the SRAMs rest on their typical-only views and are estimates.

| Target | Limit | Result | Run |
|---|---|---|---|
| Core clock, setup at SS (0.63 V, 100 C, 5% OCV) | 889 ps | worst slack +2.4 ps, no failing endpoint, in func and shift (closed layout +25.1 ps) | release_1_1 |
| Hold at FF (and every corner) | 0 ps | worst slack +10.0 ps at FF, +15.7 ps at TT, +27.0 ps at SS | release_1_1 |
| Register clock, scan shift | 4.0 ns async, 10 ns | met in func and shift at SS, TT and FF | release_1_1 |
| Uncertainty setup, hold | 27 ps, 8 ps | in the SDC of both modes; sdc check passes | release_1_1 |
| Port budgets (refill, cmd/src, res, reg) | 480, 355, 400, 2000 ps | sdc and clocks checks pass, port registers within 22.5 ps of the mean at SS; the views' models leave +63.4 ps of setup at SS and +19.0 ps of hold at FF on the tightest interface | release_1_1, make port_timing on the views of 08ba64f |
| Clock insertion, skew (clk) | 350 ps, 80 ps | insertion 302, 237, 203 ps and skew 40, 30, 26 ps at SS, TT, FF over every register and SRAM clock pin; SRAMs 15.2 ps before to 13.3 ps after the register mean at SS; reg_clk 73 ps and 3 ps at SS | clock_tree script after release_1_1 |
| Clock-pin slew at TT | 60 ps | 37.4 ps | release_1_1 |
| Vt mix | SLVT at most 35%, RVT at least 30% | RVT 74.9%, LVT 19.3%, SLVT 5.8% of 123,762 cells (closed layout 62.4%, 24.6%, 13.0%) | vt_census script after release_1_1 |
| Leakage at TT | at most 1.123 mW (goal set from the closed database) | 1.061 mW, against 1.148 mW closed; the seven SRAM models give 0.902 mW of it | release_1_1 |
| Leakage at SS, 100 C (flow's own report) | none | 1.953 mW, against 2.406 mW closed | recovery of 08dcee2 |
| Static IR drop | 2% per rail | 1.61% on VDD, 1.73% on VSS, fed at 100 points a net on the M7 straps | release_1_1 |
| Power at the workload (TT) | none | 70.9 mW, of which 42.2 mW is charged to the seven SRAMs | release_1_1 |
| DRC | no marker | 0 judged markers in 98 of the 486 windows; 0 in two more draws of the closed layout (seeds 2 and 3) | release_1_1, drc_seed2, drc_seed3 |
| Frozen since the closed layout | no change | ports, logic, placement, pins, outline, clock tree and every wire on M1 to M7 unchanged | release_1_1 |
| Size | about 50,000 cells | 109,769 synthesised cells at C = 12 (114,262 at C = 16) | release_1_1, trial_c16 |
| Outline and utilisation | 1.6:1, 53%, die at most 45,910 um2 | die 269.46 x 170.37 um (45,908 um2), core 265.4 x 166.1 um, 52.9% at the floorplan | release_1_1 |
| CU cycles from start | 8192/C + 1500 = 2182 | 1993 | bench workload |
| Mean result spacing | 2298 cycles | 1678 | bench workload |
| Full scan | 16 chains | 15 clk chains of 1,596 or 1,597 flops, 1 reg_clk chain of 68; shift simulation passes through all 16 chains | scan_shift script after release_1_1 |
| CI time | 20 minutes | 8.0 minutes (477 s) for `.ci/run` in a clean clone of ede0e25, with the release run on the machine | release_1_1 record |
| Whole `make signoff` | none | 2 hours 4 minutes from a clean checkout, both databases from the RTL, both sign-offs and the project's checks | release_1_1 |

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
checkout with both verdicts and every project check passing (run release_1_1). `runs/signoff.csv` holds the
record of both databases.

**RTL freeze.** The RTL of commit 941a5f6 is frozen. From here an RTL change needs a reason from a report,
a review or a failing test, named in its commit message.

Open: nothing is listed in `signoff/pending`. Two mutants survive the sign-off mutants check, which passes
with 28 of 30 and 20 of 20. Survivor 3 (the interpolator's clock gate held open) changes no port, and the
sign-off bench may not bind into the design, so our own clock-gate check (`make clock_gates`) catches it
instead. Survivor 15 (a bit of the refill skid's second entry) cannot be caught by any test, because that entry
never fills after reset, which `make formal` proves. The static IR drop rose to 1.61% and 1.73% with the SRAM
clock buffers of the closing layout, within the 2% limit; a placement that would take it back to about 1.3% is
proposed in `runs/ir_drop.rst` and was not made. The rtl check rests 3,491 of 73,393 compare points on random
cycles. `runs/release_1_1.rst` lists what else was noticed.

## Documents

- `doc/specification.rst`: the block's specification, with its cycle budget, floorplan and clocking
- `doc/interface.rst`: ports, commands, results, registers and the order of requests that meet
- `doc/design_review.rst`: the review's findings and the test or run that covers each
- `doc/integration.rst`: notes for the chip's integration engineer: views, pins, clocks, port timing, scan and power
- `runs/README.rst`: the table of flow runs and their records; `runs/closure.rst`, `runs/recovery.rst`,
  `runs/release_1_0.rst` and `runs/release_1_1.rst` have the closing, recovery and release records, and
  `runs/ir_drop.rst` the diagnosis of the static IR drop
- `views/`: the abstract and the SS and FF timing models of the recovered database, as `make handoff` builds them
- `tools/README.rst`: the tools behind each step, with their versions
- `tb/README.rst` and `tests/cases/README.rst`: the testbench runs, the clock-gate check and the generated cases
- `tests/formal/README.rst`: the formal proof of the refill skid buffer

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the reference model's unit tests, the sign-off command's function checks (design, testbench,
coverage, mutants), synthesis through placement with the floorplan and scan-chain check and an
equivalence proof of the placed netlist, and the early sign-off of the placed design. `make` builds the
closed layout to GDS (`make final`), its leakage recovery on the routed database (`make recover`, into
`build/niltava_me_recovered/`) and the hand-off views with their read-back (`make handoff`). `make signoff`
does the same, runs the whole sign-off of both databases and then the project's own checks on both
layouts (`make checks` and `make checks_recovered`: scan shift through every chain, a four-state run with
no unknown control output after reset, the clock-gate rules on the RTL and the netlist, clock insertion and
skew at SS, TT and FF from the sign-off SPEFs of that layout, the Vt census and utilisation), and the formal
proof of the refill skid (`make formal`). After it, `make -q final recover handoff` finds nothing out of
date. `make checks_test`, `make formal_test`, `make handoff_test` and `make port_timing_test` show each own check
and read-back failing on a bad input. `make port_timing` times the views' interfaces against their budgets, `make paths_report` lists
the worst paths and the hold buffers, and `make leakage_target` derives the recovered database's leakage
goal.

The project needs the machine's `signoff` command, which is the sign-off of record; only its SIGNOFF PASS
signs the block off. The synthesis, layout, simulation and equivalence tools are named in `tools/`. The
flow uses ASAP7 and the asap7 platform of OpenROAD-flow-scripts where they are installed (`$PDK_ROOT`,
`$FLOW_HOME`), OpenROAD for pictures, KLayout for the GDS merge, Verilator, Python 3 with NumPy, and
SymbiYosys with Yosys and Yices for the formal proof.
