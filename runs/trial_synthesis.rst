Trial synthesis and the choice of C
===================================

The first synthesis of the full RTL was run at the architecture's planned C = 16 (commit 49016f7) and again
at C = 12 (commit 30015ba), each through floorplan, scan-flop swap, power grid and timing-driven placement
with ``make place`` on 8 threads. Both netlists are far above the planned 50,000 cells.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells at C = 16
     - Cells at C = 12
   * - u_affine
     - 47,259
     - 47,391
   * - u_interp
     - 32,836
     - 32,146
   * - u_sad
     - 14,512
     - 11,309
   * - u_fetch
     - 5,536
     - 5,143
   * - u_cost
     - 4,711
     - 4,347
   * - u_seq, u_src, u_cmd and the rest
     - 9,408
     - 9,407
   * - total (registers)
     - 114,262 (24,992)
     - 109,743 (23,984)

The SAD array, which the plan expected to dominate, is the third largest unit. The interpolator and the
affine unit are about four times their estimates. The interpolator makes a 16-wide row of both the
horizontal and the vertical 8-tap filter every cycle so that 16 fractional candidates fit in 390 cycles, and
re-synthesising it alone at 1.6 ns still gave 28,900 cells, so its size is the arithmetic and not the
clock. The affine unit takes four samples a cycle into 14 accumulators and carries a divider that retires
4 quotient bits a cycle, which its fixed 139-cycle solve needs.

C moves only the SAD array, by about 800 cells a column, so no C within 12 to 17 comes near 50,000. We
keep C = 12, the nearest, and neither pad the design nor cut its function. It costs 256 cycles in the
integer phase: the bench's workload gives cu_cycles 1993 against 8192/12 + 1500 = 2182 and cu_interval
1678 against 2298 (C = 16 gave 1737 against 2012 and 1422).

Placement at C = 12 reached a worst slack of +15.4 ps after two rounds of repair (before repair -135 ps in
the interpolator's horizontal filter), utilisation 54.6% after repair, and the placed netlist was proved
equal to the RTL with ``scan_en`` held at 0. The Vt mix after placement is RVT 62.2%, LVT 29.8% and
SLVT 7.9%. Hold, clock tree, routing and parasitics were not part of this run.
