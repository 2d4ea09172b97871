Top scan chains and setup repair
================================

The top's flow now swaps all 6,085 flops for SDFH scan flops right after the
floorplan and stitches six chains by location after global placement. The flops
of each clock are taken along a serpentine over 20 um bands and cut into equal
chains, five on ``clk`` and one on ``pclk``. The floorplan check traced them::

   scan chains: 1132, 1132, 1132, 1132, 1130, 427 flops

Cause and fix
-------------

The first stitched run missed setup by 201.6 ps. The SDFH setup arcs from SI
carry no condition on SE, so every hop of a chain is timed at the compute
period in functional mode, with ``scan_en`` held low or not. The chains were cut
after the timed placement, so their hops and the wires to the scan ports had
seen no timing repair::

   scan_out[3] (output)                                     445.0  646.6 -201.6 (VIOLATED)
   scan_out[0] (output)                                     445.0  634.1 -189.1 (VIOLATED)
   u_out_collect.write_data_q[124]$_DFF_P_/SI (SDFHx1_...)  854.6  995.9 -141.3 (VIOLATED)

The placement stage now runs a setup repair after the slew and load repair, and
then legalizes.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - run
     - WNS (ps)
     - TNS (ps)
   * - plain flops, no chains
     - +84.1
     - 0
   * - scan flops and chains, slew and load repair only
     - -201.6
     - -829.7
   * - scan flops and chains, with setup repair
     - +75.5
     - 0

The closest paths are again logic in the read manager (``u_rd_mgr.left_start_q``
at +75.5 ps). The scan ports now read about 104 ps of slack.

Open
----

Hold was not looked at, since the clocks are ideal here. The chain hops are
short, so they will need hold buffers once the tree is built. The tile chain
hops between the legs (tile 1 to 2 and tile 7 to 8) are still untimed, because
the tile's view has no arc to ``scan_out``. The scan shift simulation through
the chains has not been run.
