Top placement with repair and the tile views
============================================

The placement stage of ``mocoa_fie`` runs timing-driven global placement at the
slow corner, with the SDC's 5% derates and 28 ps of setup uncertainty, around the
fixed tiles and SRAMs. Timing is read with ``scan_en`` low, as functional
sign-off reads it.

Cause and fix
-------------

The first runs stopped after global placement. The worst path then went from S1
at the window to the SE branch of S2, about 200 um away, through two inverters
that the placer had added. The net had 66 fF on an INVx3 and a slew of 1,068 ps::

   u_window.records_q[117]$_DFF_P_/QN -> u_bcast.g_branch[1].data_q[117]$_DFF_P_/D
     1   66.0  362.3  186.3  501.7 v rebuffer3718/Y (INVx3_ASAP7_75t_R)
              1068.3  341.7  843.3 v rebuffer3719/A (INVx5_ASAP7_75t_R)
                            -334.3   slack (VIOLATED)

Global placement sizes only what its own timing estimate asks for, and it leaves
slew and load to a later repair. The stage now buffers every switching port,
repairs slew, load and fanout, and legalizes the rows before it reports. The
port buffers are also what sign-off's electrical check wants.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - run
     - WNS (ps)
     - TNS (ps)
   * - global placement only, stand-in tile timing
     - -334.3
     - -2,134
   * - with port buffers and repair, stand-in tile timing
     - +35.4
     - 0
   * - with port buffers and repair, the tile's views
     - +24.6
     - 0
   * - the same, top RTL at commit 9807cd8
     - +84.1
     - 0

The last run placed 23,350 cells (14,906 from synthesis, 696 port buffers and
the rest buffers and ties added by placement and repair) in 3.6% of the free
rows. It took 0.2 s for the floorplan, 1.1 s for the grid, 0.9 s for the pins,
8.9 s for placement, about 10 s for each mode's constraint check and 3.3 s for
the floorplan check, on four cores.

Closest paths
-------------

The closest paths are logic, not wire. In the run at +24.6 ps the worst ran from
the working configuration through the row offset adder of the read manager,
about 22 cells with 2.4 ps of wire::

   u_cfg_cdc.working_q[54]$_DFF_P_ -> u_rd_mgr.row_offset_q[20]$_DFFE_PP_   arrival 858.9   slack 24.6
   u_cfg_cdc.working_q[54]$_DFF_P_ -> u_rd_mgr.row_offset_q[27]$_DFFE_PP_   arrival 869.7   slack 33.9

On the later RTL the row offset paths no longer lead. The closest are the region
spacing count of the sequencer and the write manager's burst count, which takes
the only long wire among them (41.6 ps from the registered bvalid)::

   u_seq.spacing_q[1]$_DFFE_PP_   -> u_seq.slots_held_q[2]$_DFF_P_         15 cells, wire 7.9 ps    slack 84.1
   u_wr_mgr.bvalid_p$_DFF_P_      -> u_wr_mgr.outstanding_q[4]$_DFF_P_     12 cells, wire 41.6 ps   slack 94.2
   u_seq.spacing_q[1]$_DFFE_PP_   -> u_seq.spacing_q[3]$_DFFE_PP_          16 cells, wire 3.0 ps    slack 123.1

A trial global route of the same placement (not part of the stage) converged
with no overflow after 14 extra passes. Its tightest area, at 119% of what
detailed routing can fill, lies over the west pin edge of pair 1 in the frame B
row, and the row offset path read +16.4 ps there.

Open
----

With ``scan_en`` free, the tiles' ``scan_en`` pins miss the compute period by up
to 657 ps after global routing, because the port takes 470 ps and the enable
fans out over the whole L. Sign-off holds it by case analysis in each mode, and
the later stages must time it the same way.

``signoff run --early`` on this placement passed lock, placement (taps),
constrained and exceptions. It failed sdc only on the tiles' derate, because the
tile has no typical view yet and its slow view stood in for one. The tile chain
hops from tile 1 to tile 2 and from tile 7 to tile 8 cross the memory block
(about 220 um) and were not timed, since the tile's ``scan_out`` pins have no
arcs yet. Hold was not looked at, since the clocks are ideal here.
