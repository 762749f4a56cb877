# niltava_me

niltava_me is the gradual-decoding-refresh motion search unit of a cloud-gaming VVC encoder. Each unit
takes one 16x16 luma CU at a time, searches it against a resident 128x64-sample reference window, and
returns the best translational MV and the best 4-parameter affine control-point MVs with their costs. For
CUs in the clean area it clamps every reference sample to the clean extent of its 4-row band, as a decoder
does at a subpicture boundary. The encoder carries 16 units, one per 1080p60 session. The block is built
flat on ASAP7 for 1.125 GHz at the slow corner, with 12 integer SAD columns and seven SRAM macros.

![niltava_me after placement](doc/images/placement.png)

The block is **not signed off**. The RTL, testbench, reference model and the flow through placement are
in place; clock tree, routing, GDS and the whole sign-off run are the next work.

## Targets and results

| Target | Limit | Result | Run (commit) |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 889 ps | placed WNS +15 ps, TNS 0, clocks ideal | trial_c12 (30015ba) |
| Hold at FF | 0 ps | not run yet | |
| Register clock, scan shift | 4.0 ns async, 10 ns | constrained; early sign-off sdc and constrained pass | early sign-off of trial_c12 (30015ba) |
| Uncertainty setup, hold | 27 ps, 8 ps | in both modes' SDC; early sign-off passes | same |
| Port budgets (refill, cmd/src, res, reg) | 480, 355, 400, 2000 ps | in the SDC against the mean clock arrival; early sign-off passes | same |
| Clock insertion, skew | 350 ps, 80 ps | no clock tree yet | |
| Vt mix | SLVT at most 35%, RVT at least 30% | RVT 62.2%, LVT 29.8%, SLVT 7.9% after placement | trial_c12 (30015ba) |
| Static IR drop | 2% per rail | not run yet | |
| Size | about 50,000 cells | 109,743 cells at C = 12 (114,262 at C = 16) | trial_c12, trial_c16 |
| Outline and utilisation | 1.6:1, 53% | core 265.3 x 166.1 um, 53.2% | trial_c12 (30015ba) |
| CU cycles from start | 8192/C + 1500 = 2182 | 1993 | bench workload (30015ba) |
| Mean result spacing | 2298 cycles | 1678 | bench workload (30015ba) |
| Full scan | 16 chains | scan flops swapped in; chains not stitched yet | |

The cell count is about twice the plan at every C from 12 to 17, because the interpolator and the affine
unit are about four times their estimates; `runs/trial_synthesis.rst` has the figures. C = 12 is the
nearest.

## Documents

- `doc/specification.rst`: the block's specification, with its cycle budget, floorplan and clocking
- `doc/interface.rst`: ports, commands, results, registers and the order of requests that meet
- `doc/design_review.rst`: the review's findings and the test or run that covers each
- `runs/README.rst`: the table of flow runs and their records
- `tools/README.rst`: the tools behind each step, with their versions
- `tb/README.rst` and `tests/cases/README.rst`: the testbench runs and the generated cases

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the reference model's unit tests, the sign-off command's function checks (design, testbench,
mutants), synthesis through placement with the floorplan check and an equivalence proof of the placed
netlist, and the early sign-off of the placed design. `make place` alone builds the layout through
placement into `build/niltava_me/`.

The project needs the machine's `signoff` command, which is the sign-off of record; only its SIGNOFF PASS
signs the block off. The synthesis, layout, simulation and equivalence tools are named in `tools/`. The
flow uses ASAP7 and OpenROAD-flow-scripts' asap7 platform where they are installed (`$PDK_ROOT`,
`$FLOW_HOME`), and Verilator, Python 3 with NumPy, and KLayout.

Open items of the sign-off stand in `signoff/pending`.
