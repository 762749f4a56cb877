# niltava_me

niltava_me is the gradual-decoding-refresh motion search unit of a cloud-gaming VVC encoder. Each unit
takes one 16x16 luma CU at a time, searches it against a resident 128x64-sample reference window, and
returns the best translational MV and the best 4-parameter affine control-point MVs with their costs. For
CUs in the clean area it clamps every reference sample to the clean extent of its 4-row band, as a decoder
does at a subpicture boundary. The encoder carries 16 units, one per 1080p60 session. The block is built
flat on ASAP7 for 1.125 GHz at the slow corner, with 12 integer SAD columns and seven SRAM macros.

![niltava_me, routed](doc/images/layout.png)

The block is **not signed off**. In the first whole sign-off run on the routed GDS (run first_signoff)
24 checks passed and the run ended SIGNOFF FAIL: electrical, clocks and drc fail on small misses, and
record has no baseline yet. All four are listed in `signoff/pending`. Leakage recovery has not started.

## Targets and results

Figures come from the sign-off command's run first_signoff on the layout of commit 96302a5 (RTL of 941a5f6), unless
another run is named. Paths through the SRAMs rest on their typical-only views and are estimates.

| Target | Limit | Result | Run |
|---|---|---|---|
| Core clock, setup at SS (0.63 V, 100 C, 5% OCV) | 889 ps | worst slack +13.3 ps, no failing endpoint, in func and shift | first_signoff |
| Hold at FF (and every corner) | 0 ps | worst slack +8.1 ps at FF, +11.5 ps at TT, +18.6 ps at SS | first_signoff |
| Register clock, scan shift | 4.0 ns async, 10 ns | met in func and shift at SS, TT and FF | first_signoff |
| Uncertainty setup, hold | 27 ps, 8 ps | in the SDC of both modes; sdc check passes | first_signoff |
| Port budgets (refill, cmd/src, res, reg) | 480, 355, 400, 2000 ps | against the mean clock arrival; sdc check passes | first_signoff |
| Clock insertion, skew (clk) | 350 ps, 80 ps | insertion 324, 252, 215 ps and skew 71, 52, 42 ps at SS, TT, FF over every register and SRAM clock pin; reg_clk 70 ps and 3 ps at SS | clock_tree script on first_signoff |
| Vt mix | SLVT at most 35%, RVT at least 30% | RVT 61.0%, LVT 30.0%, SLVT 9.0% of 125,273 cells | vt_census script on first_signoff |
| Static IR drop | 2% per rail | 1.31% on VDD, 1.36% on VSS, fed at 100 points a net on the M7 straps | first_signoff |
| Size | about 50,000 cells | 109,743 synthesised cells at C = 12 (114,262 at C = 16) | trial_c12, trial_c16 |
| Outline and utilisation | 1.6:1, 53% | core 265.3 x 166.1 um, 53.2% at the floorplan | first_signoff |
| CU cycles from start | 8192/C + 1500 = 2182 | 1993 | bench workload |
| Mean result spacing | 2298 cycles | 1678 | bench workload |
| Full scan | 16 chains | 15 clk chains of 1,596 or 1,597 flops, 1 reg_clk chain of 68; shift simulation passes through all 16 chains | scan_shift script |

The cell count is about twice the plan at every C from 12 to 17, because the interpolator and the affine
unit are about four times their estimates; `runs/trial_synthesis.rst` has the figures. C = 12 is the
nearest. The locked limits name 100,000 cells as the planned size, below the 109,743 synthesised, and the
sign-off size check (at most 1.5 times) passes.

## What is closed and what is open

Closed: the specification and its review table, the reference model, the full RTL at C = 12, the
testbench (11 runs, mutants 28 of 30 and 19 of 20, coverage 98.9% of lines and 97.8% of branches), the
flow from synthesis to GDS with 16 stitched scan chains, and a whole sign-off run in both modes at SS, TT
and FF in which timing, equivalence with the synthesised netlist and with the RTL, gate-level runs,
crossings, structure, grid, power, IR drop and LVS pass. The project's own checks all pass on that
layout.

**RTL freeze.** The RTL of commit 941a5f6 is frozen. From here an RTL change needs a reason from a report,
a review or a failing test, named in its commit message.

Open, listed in `signoff/pending`: one clock-gate SE pin on the scan_en tree 1.7 ps over its slew limit at
SS, and 126 clock pins near the window banks over the 60 ps clock-slew bar at TT because the SRAM clock
pins share an ungated leaf net. Both are for a scripted repair on the routed database.
Two V0 cuts break a via-width rule in the sampled DRC windows, and the record check has no
`runs/signoff.csv` yet (both listed). Mutants pass in that run at 28 of 30 and 19 of 20, and so do the goals.
Leakage recovery, the hand-off views (LEF, Liberty, SPEF) and the ECO stage are not built yet.

The block is flat, one level, so the flat-timing script that a hierarchy needs does not apply: the
sign-off command times the whole layout at once.

## Documents

- `doc/specification.rst`: the block's specification, with its cycle budget, floorplan and clocking
- `doc/interface.rst`: ports, commands, results, registers and the order of requests that meet
- `doc/design_review.rst`: the review's findings and the test or run that covers each
- `runs/README.rst`: the table of flow runs and their records; `runs/first_signoff.rst` has the sign-off report's lines
- `tools/README.rst`: the tools behind each step, with their versions
- `tb/README.rst` and `tests/cases/README.rst`: the testbench runs and the generated cases

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the reference model's unit tests, the sign-off command's function checks (design, testbench,
coverage, mutants), synthesis through placement with the floorplan and scan-chain check and an
equivalence proof of the placed netlist, and the early sign-off of the placed design. `make signoff`
rebuilds the layout to GDS, runs the whole sign-off and then the project's own checks (`make checks`:
scan shift through every chain, a four-state run with no unknown control output after reset, clock
insertion and skew at SS, TT and FF, the Vt census and utilisation). `make checks_test` shows each own
check failing on a bad input.

The project needs the machine's `signoff` command, which is the sign-off of record; only its SIGNOFF PASS
signs the block off. The synthesis, layout, simulation and equivalence tools are named in `tools/`. The
flow uses ASAP7 and the asap7 platform of OpenROAD-flow-scripts where they are installed (`$PDK_ROOT`,
`$FLOW_HOME`), OpenROAD for pictures, KLayout for the GDS merge, Verilator, and Python 3 with NumPy.
