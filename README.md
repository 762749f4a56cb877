# niltava_me

niltava_me is the gradual-decoding-refresh motion search unit of a cloud-gaming VVC encoder. Each unit
takes one 16x16 luma CU at a time, searches it against a resident 128x64-sample reference window, and
returns the best translational MV and the best 4-parameter affine control-point MVs with their costs. For
CUs in the clean area it clamps every reference sample to the clean extent of its 4-row band, as a decoder
does at a subpicture boundary. The encoder carries 16 units, one per 1080p60 session. The block is built
flat on ASAP7 for 1.125 GHz at the slow corner, with 12 integer SAD columns and seven SRAM macros.

![niltava_me, routed](doc/images/layout.png)

The closed layout is **signed off**: run closure, the whole sign-off of commit acd76ef from a clean
checkout, ended SIGNOFF PASS with 28 checks passed, and the project's own checks passed on it. The
leakage-recovered database, which is the one handed to chip integration, is built and its views are
committed, but its own sign-off (configuration `signoff/niltava_me_recovered.toml`) has not ended yet, so
the recovered block is not signed off.

## Targets and results

Figures come from run closure on the closed layout of commit acd76ef (RTL of 941a5f6), unless another run
is named. The recovered database has the same placement, wires and clock tree. Paths through the SRAMs rest
on their typical-only views and are estimates.

| Target | Limit | Result | Run |
|---|---|---|---|
| Core clock, setup at SS (0.63 V, 100 C, 5% OCV) | 889 ps | worst slack +25.1 ps, no failing endpoint, in func and shift | closure |
| Hold at FF (and every corner) | 0 ps | worst slack +10.2 ps at FF, +15.7 ps at TT, +26.8 ps at SS | closure |
| Register clock, scan shift | 4.0 ns async, 10 ns | met in func and shift at SS, TT and FF | closure |
| Uncertainty setup, hold | 27 ps, 8 ps | in the SDC of both modes; sdc check passes | closure |
| Port budgets (refill, cmd/src, res, reg) | 480, 355, 400, 2000 ps | against the mean clock arrival; sdc and clocks checks pass, port registers within 22.5 ps of the mean at SS | closure |
| Clock insertion, skew (clk) | 350 ps, 80 ps | insertion 302, 237, 203 ps and skew 40, 30, 26 ps at SS, TT, FF over every register and SRAM clock pin; SRAMs 15.2 ps before to 13.3 ps after the register mean at SS; reg_clk 73 ps and 3 ps at SS | clock_tree script in closure |
| Clock-pin slew at TT | 60 ps | 37.4 ps | closure |
| Vt mix | SLVT at most 35%, RVT at least 30% | RVT 62.4%, LVT 24.6%, SLVT 13.0% of 123,762 cells closed; RVT 74.9%, LVT 19.3%, SLVT 5.8% recovered | vt_census script on closure; recovery of commit 08ba64f |
| Leakage at TT | at most 1.123 mW (recovered goal) | 1.148 mW closed; recovered figure pending its sign-off | closure |
| Leakage at SS, 100 C (flow's own report) | none | 2.41 mW closed, 1.95 mW recovered (18.8% less) | recovery of commit 08ba64f |
| Static IR drop | 2% per rail | 1.61% on VDD, 1.73% on VSS, fed at 100 points a net on the M7 straps | closure |
| Power at the workload (TT) | none | 71.2 mW, of which 42.2 mW is charged to the seven SRAMs | closure |
| DRC | no marker | 0 judged markers in each of three draws of 98 of the 486 windows (default, seeds 2 and 3) | closure, drc_seed2, drc_seed3 |
| Size | about 50,000 cells | 109,769 synthesised cells at C = 12 (114,262 at C = 16) | closure, trial_c16 |
| Outline and utilisation | 1.6:1, 53%, die at most 45,910 um2 | die 269.46 x 170.37 um (45,908 um2), core 265.4 x 166.1 um, 52.9% at the floorplan | closure |
| CU cycles from start | 8192/C + 1500 = 2182 | 1993 | bench workload |
| Mean result spacing | 2298 cycles | 1678 | bench workload |
| Full scan | 16 chains | 15 clk chains of 1,596 or 1,597 flops, 1 reg_clk chain of 68; shift simulation passes through all 16 chains | scan_shift script in closure |
| CI time | 20 minutes | 13.5 minutes for `.ci/run` in a clean clone of 48e109d, with other runs on the machine | closure record |

The cell count is about twice the plan at every C from 12 to 17, because the interpolator and the affine
unit are about four times their estimates; `runs/trial_synthesis.rst` has the figures. C = 12 is the
nearest. The locked limits name 100,000 cells as the planned size, below the 109,769 synthesised, and the
sign-off size check (at most 1.5 times) passes.

## What is closed and what is open

Closed: the specification and its review table, the reference model, the full RTL at C = 12, the
testbench (11 runs, mutants 28 of 30 and 19 of 20, coverage 99.1% of lines and 98.0% of branches), the
flow from synthesis to GDS with 16 stitched scan chains and a repair stage on the routed database, and
the whole sign-off of the closed layout (run closure, `runs/closure.rst`). The misses of the first
sign-off were fixed in the stages that caused them: each SRAM clock pin has a buffer of its own, the
`scan_en` tree is built in the clock-tree stage with a 20% slew margin, and the router's wires start at M2,
which removed the V0 markers. `runs/signoff.csv` holds the record of run closure.

**RTL freeze.** The RTL of commit 941a5f6 is frozen. From here an RTL change needs a reason from a report,
a review or a failing test, named in its commit message.

Open: the sign-off of the recovered database. Three mutants survive (the check passes), and the rtl
check rests 3,491 of 73,393 compare points on random cycles; `runs/closure.rst` lists these.

## Documents

- `doc/specification.rst`: the block's specification, with its cycle budget, floorplan and clocking
- `doc/interface.rst`: ports, commands, results, registers and the order of requests that meet
- `doc/design_review.rst`: the review's findings and the test or run that covers each
- `doc/integration.rst`: notes for the chip's integration engineer: views, pins, clocks, port timing, scan and power
- `runs/README.rst`: the table of flow runs and their records; `runs/closure.rst` has the closing sign-off's lines
- `views/`: the abstract and the SS and FF timing models of the recovered database, as `make handoff` builds them
- `tools/README.rst`: the tools behind each step, with their versions
- `tb/README.rst` and `tests/cases/README.rst`: the testbench runs and the generated cases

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
no unknown control output after reset, clock insertion and skew at SS, TT and FF, the Vt census and
utilisation). `make checks_test` and `make handoff_test` show each own check and read-back failing on a
bad input. `make port_timing` times the views' interfaces against their budgets, `make paths_report` lists
the worst paths and the hold buffers, and `make leakage_target` derives the recovered database's leakage
goal.

The project needs the machine's `signoff` command, which is the sign-off of record; only its SIGNOFF PASS
signs the block off. The synthesis, layout, simulation and equivalence tools are named in `tools/`. The
flow uses ASAP7 and the asap7 platform of OpenROAD-flow-scripts where they are installed (`$PDK_ROOT`,
`$FLOW_HOME`), OpenROAD for pictures, KLayout for the GDS merge, Verilator, and Python 3 with NumPy.
