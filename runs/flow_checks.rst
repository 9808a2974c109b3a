Flow checks
===========

The flow through global placement must stop on a constraint that matches nothing, an unconstrained endpoint, an illegal macro placement and an unconnected supply, and the floorplan check must fail on a wrong floorplan.
Each was run once on a bad input from tests/cases, in a scratch folder set by ``FLOW_DIR``, against the databases of the first placement.

.. list-table::
   :header-rows: 1

   * - bad input
     - stage
     - what stopped it
   * - ``flow_sdc_unmatched.sdc`` (``FLOW_SDC``)
     - floorplan
     - ``[WARNING STA-0366] port 's_axis_tuser' not found.``, made fatal by ``read_constraints``
   * - ``flow_sdc_clocks_only.sdc`` (``FLOW_SDC``)
     - global placement
     - check_setup: 208 inputs without input delay, 90 outputs without output delay, 9,996 unconstrained endpoints
   * - ``flow_macro_overlap.patch`` on flow/macros.tcl
     - macro placement
     - ``g_bank\[2\].u_bank.u_sram.u_macro overlaps g_bank\[3\].u_bank.u_sram.u_macro``
   * - ``flow_sram_unpowered.patch`` on flow/pdn.tcl
     - power grid
     - ``g_bank\[0\].u_bank.u_sram.u_macro VSS! stripe at x 693.505 um has no via``
   * - ``flow_floorplan_damage.tcl`` then scripts/check_floorplan.tcl
     - floorplan check
     - 8 failures: bank 5 orientation MY, not flush east, keep-outs, orientations, s_axis pin on the north edge, and scan chain 2 (cut short, ending on the core reset synchronizer's first stage, 1,364 flops off the chains)

check_placement can't run before the cells are placed, so the macro stage checks the macros itself (inside the core, on the manufacturing grid, no overlap).
The SRAM unpowered case passed check_power_grid with ``-floorplanning``, which leaves instances out. The power grid stage therefore also requires a via on every supply stripe of every macro, and that check caught it.
The unchanged flow passed all 53 floorplan checks on the placed design.
The scan chain checks were added with the stitch stage: on the stitched database of commit ab9f05d the check passed all 70, and on the damaged copy it failed the eight above.
