Checks of the flow seen to fail
===============================

The flow through placement must stop on an unconstrained endpoint, a constraint that matches nothing, an
illegal macro and an unconnected supply, and the placed-design check must catch a floorplan or scan
target that is missed. Each was shown once on a damaged scratch copy of the project (flow of commit
49016f7, scan checks of commit 7d31198); the copies are not kept.

.. list-table::
   :header-rows: 1

   * - Damage
     - Where the flow stopped
   * - a constraint on a port that does not exist
     - floorplan stage, on the timer's STA-0366 warning, which reading the constraints turns into an error
   * - the result ports' budget removed
     - check_setup lists ``res_data[*]`` as unconstrained and the stage stops
   * - an SRAM moved outside the core
     - macro placement, MPL-0034
   * - the VSS connection of the tap cells skipped
     - power grid stage, "926 supply pins on no net"
   * - SRAMs in the wrong orientation
     - ``check_floorplan``, 12 failures
   * - chain 3 shortened and chain 4 lengthened, chain 7 cut, chain 15 ending on a synchroniser
     - ``check_floorplan`` at the place stage, each with its own message

The project's other scripts fail on their own bad inputs in ``make checks_test`` (a chain with its last
scan input tied low, a synchroniser stage forced to X, a layout with no clock tree, a netlist with every
RVT cell renamed SLVT, and rows cut to 700 sites). That target was run once on the placed design of commit
7d31198, and every script failed as it should.
