ECO of release 1.1 on the routed top
====================================

Release 1.1 adds the HOLES register as a functional ECO on the routed top of release 1.0.1
(specification, sections Hole count and ECO of release 1.1). The tile and the released sources are
unchanged. The RTL, model and bench changes are ``eco/holes.patch``, and ``make eco-mocoa_fie`` takes the
released top through the ECO stage (``eco/*.tcl``). This record gives the steps that led to the stage as
committed at f04e4b7, and its figures. The final figures are those of the clean run of the release
(run record "Release 1.1 from a clean checkout", commit 6a83e9f), whose ECO'd layout has the same DEF as
the development build (SHA-256 1f485728...).

.. image:: mocoa_fie-eco-cells.png

The ECO's 470 cells from the netlist step in red, over the tiles and SRAMs (``make eco-mocoa_fie``,
``eco/cell_map.py``), and the routed top below, drawn like that of release 1.0.1.

.. image:: mocoa_fie-eco-routed.png

Patch and bench
---------------

The patch adds ``fie_holes`` (the count, its holding register and the four-phase crossing to ``pclk``),
the HOLES read and its refused write in ``fie_apb_regs``, the model's count of hole pixels per frame, the
count in word 7 of each frame's entry in the cases, and the bench's HOLES checks. The bench was written
from the specification by another author than the RTL's. It reads HOLES after every frame of every run
and compares it with the model, reads it across the update edge, refuses writes, and reads it after each
reset alone and both, in mid-frame and with ``presetn`` held across two frames.

The bench found one fault in the first RTL. With ``presetn`` held low across two frame ends, the
``clk`` side raised a second request over the first and its assertion stopped the run. The ``clk`` side
now follows ``presetn`` through its own synchronizer and withdraws the request while the ``pclk`` side is
in reset, and the specification says that a frame that ends then is not reported. The bench's own faults
(12 RTL variants such as a count that ignores ``axi_wready``, an update one edge early or late, and HOLES
cleared by ``rst_n``) each failed it.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - patched design, ``make bench-mocoa_fie-eco``
     - result
   * - bench runs
     - 11 of 11 BENCH PASS, bit-exact against the model
   * - line and branch coverage
     - 100% and 100% (762 lines, 353 branches)
   * - mutants, all and control
     - 30 of 30 and 19 of 20 (the survivor is the released tile store's, section Mutants of the bench record)

Netlist step
------------

The ECO's netlist is the synthesis of the patched copy. A target netlist gives it the released top's
scan (``eco/target.tcl``): 6,102 registers take the masters that the layout gave them, 430 cells that only
the layout has (326 lockup latches, 104 tile chain retiming flops) come back, and every scan pin is wired as
in the released top, read from the routed database (``eco/scan_view.tcl``). With the target made from the
released RTL the router's netlist step changed nothing::

   Of 32050 inputs of registers, blocks and output ports 0 get another signal.
   Of 169113 cells 0 go and 0 come; 0 pins of cells that stay change nets; 0 nets have other pins.

With the patched RTL it added 470 cells (92 flops), removed 59 (the released read multiplexer of PRDATA
and PSLVERR) and changed the pins of 931 nets.

Placement
---------

Each row is a trial of the stage, with the route that the router's edit session gave.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - new cells
     - overflow
     - violations
     - stage
   * - where the netlist step put them, beside their logic
     - 3,277
     - 4,898
     - 131 s
   * - the same, global route with no track reserve
     - 1,131
     - 4,787
     - 118 s
   * - hole count in two boxes on the south strip (on a grid in name order), read multiplexer and the netlist
       step's inverters beside their logic
     - 155
     - 33
     - 403 s
   * - read multiplexer also moved east of the tile 1 junction, into the removed cells' place
     - 1
     - 0
     - 48 s

The first two left their violations in the channel between the first two tile rows. In the third, all 33
lay within x 146.0 to 147.4 and y 67.8 to 72.5 um, the junction of that channel with the 2.2 um gap
beside tile 1, and were shorts between released nets that the router had moved there. The read
multiplexer had been placed west of the junction, near PRDATA, while its inputs, the configuration
registers, lie east of it, so every input crossed it. The released multiplexer stood east of it, and in
that place only its outputs cross.

Timing
------

The router's timer, func mode, after the stage's repair (setup at SS, hold at FF):

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - step
     - setup
     - hold
     - cause of the worst
   * - boxed cells on a grid in name order
     - -1,819 ps
     - +12.6 ps
     - the count's adder spread over its box, through the netlist step's inverters left outside
   * - cells drawn to their nets' pins, inverters in the box of their cluster
     - -74.2 ps
     - +12.5 ps
     - ``axi_wready`` into the flags, through a released AND3 that took 8 new loads
   * - the handshake registered on its own flop (RTL)
     - +16.4 ps
     - +12.6 ps
     - the released path ``axi_wready`` to ``u_wr_mgr.sent_q``
   * - setup repaired to 20 ps, so that the new load is buffered
     - +25.9 ps
     - +12.6 ps
     - released paths, as in release 1.0.1

The RTL change keeps the late ``axi_wready`` on one flop (``beat_sent_q``) and counts the flags a cycle
later, which the count's timing allows.

Clocks and scan enables
-----------------------

The new flops first went onto the nearest net named as a leaf of their clock. Some of those nets are the
port registers' (late by design) or feed further buffers (150 ps early), and the skew of the registers off
the ports rose to 151.3 ps. Taking only true leaves of the register tree gave 78.6 ps, and at most four new
flops to a leaf 56.0 ps, against the target's 60 ps and release 1.0.1's 58.0 ps.

The first whole sign-off of the ECO'd top failed electrical: the netlist step had put the 92 new SE pins
on one net of the scan enable tree, 86 pins over the 320 ps slew limit at SS (worst 607 ps). Each new
flop's SE now goes onto the SE net of the nearest released scan flop, at most four to a net (24 nets).
That run also failed power and IR on the configuration's workload name, since the patched bench's runs
carry ``+cases``; the workload is now given as the run's plusargs.

Scan
----

The 64 ``clk`` flops joined chain 1 between ``u_bcast.g_branch[1].data_q[217]`` and
``u_out_collect.write_data_q[153]``, and the 28 ``pclk`` flops joined chain 5 between
``u_apb_regs.config_q[86]`` and ``config_q[88]``. The netlist flush of the ECO'd top
(``make scan-flush-mocoa_fie-eco``) passed::

   chain 1: 1196 flops, not inverted, 5261 bits in, 4065 compared, 0 mismatches
   chain 5: 456 flops, not inverted, 5261 bits in, 4805 compared, 0 mismatches
   6178 of 6178 scan flops on the chains

and its fault case (a cut chain) failed with 63 mismatches.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.0.1
     - ECO'd top
   * - router's final report, func, setup SS and hold FF
     - +25.8 ps, +12.6 ps
     - +25.8 ps, +12.6 ps
   * - router's final report, shift, setup SS and hold FF
     - +148.2 ps, +12.6 ps
     - +98.3 ps, +12.6 ps
   * - flat timing, func, setup SS and hold FF
     - +13.6 ps, +11.6 ps
     - +13.6 ps, +11.6 ps
   * - flat timing, shift, setup SS and hold FF
     - +148.2 ps, +11.6 ps
     - +98.3 ps, +11.6 ps
   * - sign-off, func, setup SS and hold FF
     - +32.4 ps, +11.9 ps
     - +32.4 ps, +11.9 ps
   * - sign-off, shift, setup SS and hold FF
     - +151.4 ps, +11.9 ps
     - +101.3 ps, +11.9 ps
   * - skew of the registers off the ports, SS (``make check-clock-eco``)
     - 58.0 ps
     - 55.9 ps
   * - clock slew, sign-off's worst pin
     - 38.7 ps
     - 56.1 ps
   * - routed cells of the top
     - 33,820
     - 34,441
   * - SLVT share, top and macro
     - 11.3%, 5.6%
     - 11.4%, 5.6%
   * - static IR drop of the top, VDD and VSS (sign-off)
     - 2.22%, 2.24%
     - 2.24%, 2.23%
   * - the same with each SRAM counted once (``make ir-sram-estimate-eco``)
     - 2.07%, 2.08%
     - 2.08%, 2.07%
   * - scan flops, chains 1 and 5
     - 6,086; 1,132 and 428
     - 6,178; 1,196 and 456
   * - power at TT (sign-off)
     - 188.91 mW
     - 188.97 mW

The shift setup figure fell because the new flops' scan hops and the count's paths are timed at the
tester's period from the tester's budgets, and it is far from zero. The worst clock pin is a new flop at
the end of a leaf's longest wire (51.6 ps at TT in the router's report), within the specification's 60 ps
but 17 ps over release 1.0.1's.

Frozen check and goals
----------------------

Sign-off's frozen check compared the ECO'd top with the routed top of release 1.0.1 and passed 6 of 6
items: no change to the ports, pin shapes, pin order or outline, and no released cell moved, with the 59
listed cells of the old multiplexer as its only placement changes.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - goal (plan)
     - measured
   * - cells added
     - at most 800
     - 680 (470 from the netlist step, 210 from repair, 134 of them hold buffers)
   * - cells removed
     - at most 59
     - 59
   * - cells moved
     - 0
     - 0
   * - cells resized
     - 0
     - 0
   * - nets rerouted
     - at most 2,000
     - 1,843

Not checked here
----------------

The HOLES count above 6,299 is not reached by any case, so bits 13 to 24 of the count are exercised only
by the adder's structure and by the equivalence and RTL checks of sign-off. The bench does not test a reset
within 5 ``pclk`` cycles after ``frame_done``, which the specification leaves open between two values.
