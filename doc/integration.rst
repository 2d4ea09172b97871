Mocoa-FIE integration notes
===========================

Mocoa-FIE is delivered as one hard macro, ``mocoa_fie``, that contains its
sixteen tiles and fourteen SRAMs. It connects to the NoC through one AXI4
bridge port (read and write, 256 bits, on ``clk``), to the configuration bus
through APB3 (on ``pclk``), and to the display controller through three
sideband signals on ``clk``. The ports and their behaviour are specified in
the Mocoa-FIE interface document. These notes cover what the SoC has to
provide around them.

NoC bridge
----------

The engine has no ports for the AXI fields that never change. The bridge
drives them with the values in the interface document (section Top ports),
so every transaction is a 2-beat INCR burst of 32-byte beats with ID 0 and
all write strobes set. Because there is no RID or BID port, the bridge must
return read data and write responses in the order of the requests. The engine
keeps up to 32 read and 16 write bursts open, and every burst is 64 bytes at
a 64-byte aligned address, so none crosses a 4 KB boundary.

The bridge port must be reset by ``rst_n``, the engine's own reset, and must
drop every transaction that is open when it is asserted. The engine drops its
side at the same time, and after the reset neither side may answer a request
from before it. The pin must be held low for at least 16 ``clk`` cycles (see
the interface document, section Resets). The engine's valid and ready outputs
can still show their old values at the second ``clk`` edge after the pin is
first sampled low, so a handshake that the bridge completes there is one that
both sides drop.

A response other than OKAY does not stop the engine. It sets RD_ERR or WR_ERR
in STATUS, the frame completes, and software decides what to do with it.

Display controller
------------------

The display controller starts each frame with ``frame_start`` and waits for
``frame_done``. It may raise ``frame_start`` at any time and hold it. A
request is taken at the ``clk`` edge where both ``frame_start`` and
``frame_ready`` are high, after which ``frame_ready`` is low until the frame
has finished. A controller that wants one frame drops ``frame_start`` after
that edge. One that keeps ``frame_start`` high gets one frame per
``frame_ready`` pulse, each with its own ``frame_done``. A request while
``frame_ready`` is low is ignored and not remembered, so the controller
should never count a request that it has not seen accepted.

The three signals are on ``clk`` with a budget of 330 ps outside the block in
each direction, and the controller must sit next to the west edge of the
macro.

Clocks
------

``clk`` and ``pclk`` are asynchronous to each other and enter on their own
pins. The port budgets of the interface document (section Port timing) count
from the macro's registers, not from its clock pins. Each constraint file
times a clock's ports against the register whose clock arrival lies nearest
the mean of that clock's registers, so the SoC's clock must reach the NoC
bridge, the display controller and the APB side about as late as it reaches
the macro's registers. At SS that is a few hundred ps after the pin, and the
limits on it are given in the specification (section Clock trees). The
constraint files find that register on the layout with the sign-off
command's SDC procedures (``/opt/signoff/sdc.tcl``), which they source, so an
SoC run that reads them needs that file too.

Software sequence
-----------------

Software programs the frame, commits it, waits for the commit to arrive, and
then lets the display controller start the frame.

#. Write SRC_A, SRC_B and DST (low and high halves), SRC_STRIDE, DST_STRIDE,
   SIZE, PHASE and THRESHOLD.
#. Write CTRL = 1 (COMMIT).
#. Read STATUS until COMMIT_BUSY = 0. CFG_VALID is then 1.
#. Signal the display controller to raise ``frame_start``.
#. After ``frame_done``, read STATUS and check RD_ERR and WR_ERR.

For a 1,920 x 1,920 pixel frame (120 x 120 regions) at the midpoint phase,
with frames in separate 32 MB windows of a 40-bit space:

.. list-table::
   :header-rows: 1
   :widths: 14 18 20 48

   * - address
     - register
     - value
     - meaning
   * - 0x010
     - SRC_A_LO
     - 0x0000_0000
     - frame A at 0x08_0000_0000
   * - 0x014
     - SRC_A_HI
     - 0x08
     -
   * - 0x018
     - SRC_B_LO
     - 0x0200_0000
     - frame B at 0x08_0200_0000
   * - 0x01C
     - SRC_B_HI
     - 0x08
     -
   * - 0x020
     - DST_LO
     - 0x0400_0000
     - output at 0x08_0400_0000
   * - 0x024
     - DST_HI
     - 0x08
     -
   * - 0x028
     - SRC_STRIDE
     - 0x0000_3C00
     - 1,920 records x 8 bytes = 15,360 bytes
   * - 0x02C
     - DST_STRIDE
     - 0x0000_1E00
     - 1,920 pixels x 4 bytes = 7,680 bytes
   * - 0x030
     - SIZE
     - 0x0077_0077
     - W - 1 = H - 1 = 119
   * - 0x034
     - PHASE
     - 0x80
     - *p* = 128
   * - 0x038
     - THRESHOLD
     - 0x0100
     - *T* = 256
   * - 0x000
     - CTRL
     - 0x1
     - COMMIT

Frame A then ends at 0x08_01C2_0000, below frame B, and the frame takes
14,400 regions x 528 cycles, 7.2 ms at 1.06 GHz, well inside the 22 ms of one
interpolated frame at 45 per second.

The configuration stays in force for every later frame, so a new phase alone
needs a write to PHASE, a commit and the wait for COMMIT_BUSY = 0. A commit
may be made while a frame runs, because it only takes effect at the next
accepted start. A COMMIT written while COMMIT_BUSY is 1 gets PSLVERR and is
ignored, and software must repeat it once the bit has cleared.

After ``rst_n`` alone the engine fetches the last committed configuration
again without software. After ``presetn`` the registers are 0 and software
must program and commit them again before the next start.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - edge
     - pins
   * - south
     - all AXI ports, the read channel from x = 148.4 to 229.6 um and the
       write channel from x = 230.7 to 293.3 um, with ``clk`` and ``rst_n``
       between them
   * - west
     - ``pclk``, ``presetn``, the APB ports, ``frame_start``, ``frame_ready``,
       ``frame_done``, ``scan_en``, ``scan_in`` and ``scan_out[5:0]`` from
       y = 2 to 125.6 um, and ``scan_out[13:6]`` above the highest tile row
   * - north, east and the notch edges
     - none

The macro is an L of 534.384 x 255.150 um whose northeast quarter (x from
267.192, y from 127.575 um) is left to the display compositor's scaler. Pin
positions and the outline are derived in the specification (section
Floorplan). The macro routes signals up to M7, and its power grid uses M8 and
M9, with the supply pins on M9, where the SoC grid connects.

Hand-off views
--------------

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - view
     - content
     - make target, file
   * - GDS
     - the routed macro with its tiles merged in, and the routed tile on its
       own
     - ``gds-mocoa_fie``, ``build/mocoa_fie/mocoa_fie.gds``;
       ``gds-fie_tile``, ``build/fie_tile/views/fie_tile.gds``
   * - LEF
     - outline, pins and obstructions of the macro, with the obstructions
       on the L only, so the notch stays free; the same for the tile
     - ``views-mocoa_fie``, ``build/mocoa_fie/views/mocoa_fie.lef``;
       ``views-fie_tile``, ``build/fie_tile/views/fie_tile.lef``
   * - Liberty
     - timing models of the macro and of the tile at the slow, typical and
       fast corners, each written in a session of its own from the
       functional SDC without its driving cells
     - ``views-mocoa_fie``, ``build/mocoa_fie/views/mocoa_fie_slow.lib``,
       ``mocoa_fie_typical.lib`` and ``mocoa_fie_fast.lib``;
       ``views-fie_tile``, ``build/fie_tile/views/fie_tile_slow.lib`` and
       the same two
   * - netlist
     - the routed Verilog netlists without fill, tap and decap cells, the
       top's with the tiles as instances of ``fie_tile``
     - ``route-mocoa_fie``, ``build/mocoa_fie/final.v``;
       ``route-fie_tile``, ``build/fie_tile/views/fie_tile.v``
   * - SPEF
     - extracted parasitics of the routed top and of the routed tile, which
       flat timing reads into every tile copy
     - ``route-mocoa_fie``, ``build/mocoa_fie/final.spef``;
       ``route-fie_tile``, ``build/fie_tile/views/fie_tile.spef``
   * - SDC
     - the constraints of each level in each mode, func and shift
     - ``constraints/mocoa_fie.func.sdc``, ``mocoa_fie.shift.sdc``,
       ``fie_tile.func.sdc`` and ``fie_tile.shift.sdc``
   * - slice-placement script
     - the script that places the tile's sliced registers, for a rebuild of
       the tile
     - ``flow/fie_tile/slices.tcl``, run by ``place-fie_tile``

The LEF's SIZE is the bounding box of the L, and the kit's technology LEF
has no OVERLAP layer that could give the L itself. The SoC floorplan must
therefore allow the compositor inside the macro's box, in the notch, which
the obstructions leave free on every layer. The macro's Liberty leaves ``scan_en`` free, so
that it holds the shift arcs as well, and the model leaves out the path
exceptions with ``-through`` or ``-to``, which makes it tighter than the
macro's own constraints on those paths.

``make signoff`` rebuilds every level from a clean checkout, from synthesis to
GDS, the tile first, since the top is built on the tile's views and its
sign-off needs the tile's pass on the same GDS. It runs the whole sign-off of
the tile and of the top, and the project's own checks on the routed levels:
the equivalence of the routed tile with its RTL, the routed tile's slice and
floorplan check, the scan flush of both routed netlists, flat timing of the
whole macro, the clock tree targets, the summed IR drop, the SLVT share, and
the four-state reset check on the RTL. Every step runs even when an earlier one fails,
and the target fails if any of them does.

The SRAMs are the kit's abstract fakeram_256x64 and fakeram7_64x256 macros,
which have LEF and typical-only Liberty views but no layout. The GDS therefore
holds them as empty cells of their LEF outline, and the SoC must merge in the
memories' layout under the same names and pins. Timing figures that rest on
their views are estimates.

In scan shift, ``clk`` and ``pclk`` each run at 100 MHz from the tester with
``scan_en`` = 1. The fourteen chains are listed in the interface document
(section Scan).
