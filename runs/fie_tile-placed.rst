Tile placement at the slow corner
=================================

The tile was placed at commit 84ce44c: floorplan, scan swap, slices, grid, then timing-driven global
placement around the fixed slice registers, electrical repair and legal placement. Timing is read at SS
with ideal clocks, 28 ps of setup uncertainty, 5% derates early and late on cells and nets, scan flops
and the 32 clock gates. scan_en is free here, so its paths are timed as well.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup WNS, TNS at SS
     - +42.6 ps, 0 (target: no worse than -47 ps)
   * - hold WNS at SS
     - -6.9 ps, on the input registers (ideal clock, input -min 0)
   * - cells after repair
     - 10,396, of which SLVT 404 (3.9%)
   * - cell area with taps
     - 1,845 um2, 60.4% of the core
   * - global route probe
     - no overflow, 21.8% of the tracks, tightest gcell at 117% (over the depth columns of the bands)
   * - run time
     - floorplan 0.8 s, scan 0.6 s, slices 0.6 s, grid 0.6 s, placement 2.7 s, views 1.4 s a corner
   * - equivalence with the RTL
     - proved (scan_en held at 0, scan outputs left out), 6 s
   * - early sign-off (func and shift)
     - lock, placement taps, sdc, constrained and exceptions pass, 37 s

The worst path is the 9 x 9 motion product of the scaler, from the input register to the move
register, 18 cells deep::

   u_in_reg.a1_q[57]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)          117.38
   _16205_/Y (OA332x1_ASAP7_75t_R)                            263.48
   _16260_/SN (FAx1_ASAP7_75t_R)                              537.77
   _16340_/SN (FAx1_ASAP7_75t_L)                              827.63
   u_scale.step_y_q[1][6]$_DFF_P_/D     required 870.24       slack 42.61

The depth update closes against the slices: the latest clock-gate enable, from the scaler's splat
register through the 16-bit compare with the stored entry, arrives at 718 ps and meets its check with
135 ps to spare. The worst input path is scan_en at +90.6 ps, and the worst output path px_data[12] at
+120.8 ps.

.. image:: fie_tile-placed.png

The picture shows the input registers along the south edge, the 46 store bands in columns 0 to 22, the
scaler and blender east of the bands and north of the motion columns, and the output registers along the
north edge over columns 0 to 15. The space north of the bands over the colour columns stays empty,
because the blender gathers next to the depth columns and the phase. It costs the pixel path about
30 um of wire, within its slack.

Open
----

The clock tree is not built, so the slacks rest on ideal clocks. The hold misses on the input registers
come from the -min 0 budget at the pins and go to hold repair after the tree. Chains are not stitched,
so scan shift is not timed through SI yet, and the views have no scan arcs.
