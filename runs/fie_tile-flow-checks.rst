Tile flow checks
================

The tile flow must stop on an unconstrained endpoint, a constraint that matches nothing, an illegal
macro or an open supply. Each check was run once on a broken copy of the placed tile's inputs, and the
floorplan check once on the case in ``tests/cases``.

.. list-table::
   :header-rows: 1

   * - fault
     - where it stopped
   * - no output delay on px_data and px_valid
     - placement, 66 gaps from check_setup (33 unconstrained endpoints, 33 outputs without a delay)
   * - ``bc_c0[*]`` added to the south inputs
     - reading the SDC: ``get_ports bc_c0[*] matches nothing``
   * - VDD of one cell disconnected
     - ``supplies: _10464_/VDD is not connected``
   * - an SRAM rotated and placed half outside the core
     - ``macros: u_stray_sram lies outside the core``
   * - ``tests/cases/fie_tile_check_faults.tcl``
     - the floorplan check: px_data[0] on the south edge, a store register out of its band, a flop off
       scan_en

Cause and fix
-------------

The first placement stopped on its own check: check_setup counted all 2,557 SI pins as unconstrained,
because the chains are stitched after placement and an open pin has no arrival. The check now lets pass
exactly the SI pins that have no net, and every other gap still fails it. Early sign-off makes the same
allowance and says so in a note.

OpenSTA only warns when a pattern of an SDC query finds nothing, and returns the objects of the other
patterns. The flow reads its SDC with every query pattern looked up on its own, and stops at the first
that is empty.

The first equivalence run failed, for two reasons. The RTL had changed between the synthesis and the
reference, and the placed netlist had open SI pins, which the checker refuses to compare. The make
target now writes the reference from the same RTL files that it hashes for synthesis, and the netlist
copy ties the open scan inputs low, which changes nothing while scan_en is 0. The run then passed in
6 s.

Not checked
-----------

The tile has no macro, so the macro check was shown on a stray SRAM added for the test.
