First clock tree and route
==========================

The first layout past placement was built from the flow of commit 96302a5 on a placement that predates
the scan stitching and without buffers on the ports. Its purpose was to find the clock-tree and routing
settings; it is not the release layout.

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS SS (ps)
     - Hold WNS FF (ps)
     - TNS setup / hold (ps)
     - Overflow
     - Router violations
   * - clock tree, LVT buffers
     - +18
     - +0.9
     - 0 / 0
     -
     -
   * - clock tree, SLVT buffers, before repair
     - -91.0
     - -53.8
     - -832 / -24,790
     -
     -
   * - clock tree after repair (3,524 hold buffers)
     - +16.1
     - +10.1
     - 0 / 0
     -
     -
   * - global route, before repair
     - +17.6
     - -31.6
     - 0 / -672
     - 0
     -
   * - global route, after repair
     - +1.3
     - +0.3
     - 0 / 0
     - 0
     -
   * - routed and extracted
     - +18.3
     - +4.5
     - 0 / 0
     - 0
     - 0

The LVT tree had 313 to 354.5 ps of insertion at SS, over the 350 ps limit, so the tree moved to SLVT
buffers with LVT clock gates: 281 to 315 ps of insertion and 34.4 ps of skew at SS by the flow's own
report, and 75 to 84 ps for the ``reg_clk`` tree. The SRAM clock pins hang on the nearest ungated leaf,
26 to 52 um away, so the SRAMs are clocked 60 to 110 ps after the register mean. Setup has room for it
and hold was repaired, but the macros are not balanced with the registers.

A first version of the routing script read the SDC without ``clock_tree_built``, so its repairs ran on
ideal clocks and did nothing. With the flag set, global route showed a fast-corner hold miss of -31.6 ps
(total -672 ps), which the repair closed. Global route cleared its overflow in five extra iterations; the
fullest spot was 116% at (102.6, 118.6) um, the channel mouth between window banks 1 and 2. The detailed
router went from 10,657 violations to 0 in six iterations.

The sign-off command on this layout: slack passed in every mode and corner (func SS setup +24.8 ps,
func FF hold +6.5 ps, shift SS setup +5.57 ns), placement, macros, grid and routing passed, antenna is
not applicable on ASAP7, and electrical failed because 201 ports met logic with no buffer:

::

    FAIL  electrical   12 of 13 items passed, 1407 s
            fail port_buffers: 201 ports meet logic with no buffer or pad between: cmd_data[102], ...
    PASS  slack        36 of 36 items passed, 1411 s

The clock-tree stage now buffers every port. A trial with port buffers (126,896 cells) left one router
marker after the post-route repair at the same channel mouth, so the post-route repair now runs only
when extracted slack is short of its margins. DRC, LVS, power and IR drop were not run on this layout.
