Mocoa-FIE interface
===================

Mocoa-FIE is an AXI4 bus manager and an APB3 register target. It reads two
rendered frames (A and B) over a 256-bit AXI4 read channel, writes the
interpolated frame over a 256-bit AXI4 write channel, and is programmed over
APB3. A display controller starts each frame with ``frame_start`` and is told
that it is finished by ``frame_done``. Everything except the APB registers runs
on ``clk``. The APB logic runs on ``pclk``, which is asynchronous to ``clk``.

This document describes what is seen at the ports of ``mocoa_fie`` and of the
tile ``fie_tile``. How the engine works inside is described in the Mocoa-FIE
specification.

Top ports
---------

All ports are synchronous to the clock given in the table, except the two
reset pins.

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 6 66

   * - port
     - dir
     - width
     - clock
     - description
   * - ``clk``
     - in
     - 1
     - 
     - Compute clock, 0.943 ns (1.06 GHz); 0.833 ns (1.20 GHz) in releases
       2.0 and 2.1, the speed grade of release 1.2.1.
   * - ``rst_n``
     - in
     - 1
     - async
     - Reset of the ``clk`` domain, active low. It may change at any time and
       is synchronized inside. The NoC bridge takes the same reset. From
       release 2.1 the pin also holds ``axi_arvalid``, ``axi_awvalid`` and
       ``axi_wvalid`` low directly (`Ports during reset`_).
   * - ``axi_araddr``
     - out
     - 40
     - ``clk``
     - Read address, byte address, always a multiple of 64.
   * - ``axi_arvalid``
     - out
     - 1
     - ``clk``
     - Read address valid.
   * - ``axi_arready``
     - in
     - 1
     - ``clk``
     - Read address ready.
   * - ``axi_rdata``
     - in
     - 256
     - ``clk``
     - Read data, four records per beat, record *i* in bits
       [64\ *i*\ +63 : 64\ *i*].
   * - ``axi_rresp``
     - in
     - 2
     - ``clk``
     - Read response. Any value other than OKAY (0) sets ``STATUS.RD_ERR``.
   * - ``axi_rlast``
     - in
     - 1
     - ``clk``
     - Last beat of a read burst. It must be set on the second beat of every
       burst.
   * - ``axi_rvalid``
     - in
     - 1
     - ``clk``
     - Read data valid.
   * - ``axi_rready``
     - out
     - 1
     - ``clk``
     - Read data ready. It can be low outside reset as well.
   * - ``axi_awaddr``
     - out
     - 40
     - ``clk``
     - Write address, byte address, always a multiple of 64.
   * - ``axi_awvalid``
     - out
     - 1
     - ``clk``
     - Write address valid.
   * - ``axi_awready``
     - in
     - 1
     - ``clk``
     - Write address ready.
   * - ``axi_wdata``
     - out
     - 256
     - ``clk``
     - Write data, eight output pixels per beat.
   * - ``axi_wlast``
     - out
     - 1
     - ``clk``
     - Last beat of a write burst, set on the second beat.
   * - ``axi_wvalid``
     - out
     - 1
     - ``clk``
     - Write data valid.
   * - ``axi_wready``
     - in
     - 1
     - ``clk``
     - Write data ready.
   * - ``axi_bresp``
     - in
     - 2
     - ``clk``
     - Write response. Any value other than OKAY (0) sets ``STATUS.WR_ERR``.
   * - ``axi_bvalid``
     - in
     - 1
     - ``clk``
     - Write response valid.
   * - ``axi_bready``
     - out
     - 1
     - ``clk``
     - Write response ready. It can be low outside reset as well.
   * - ``pclk``
     - in
     - 1
     - 
     - APB clock, 10 ns (100 MHz), asynchronous to ``clk``. It must run
       whenever ``clk`` runs.
   * - ``presetn``
     - in
     - 1
     - async
     - Reset of the ``pclk`` domain, active low, synchronized inside.
   * - ``apb_psel``
     - in
     - 1
     - ``pclk``
     - APB select.
   * - ``apb_penable``
     - in
     - 1
     - ``pclk``
     - APB enable, high in the access phase.
   * - ``apb_pwrite``
     - in
     - 1
     - ``pclk``
     - APB write (1) or read (0).
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     - Byte address of the register.
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     - Write data.
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - Read data, registered.
   * - ``apb_pready``
     - out
     - 1
     - ``pclk``
     - Ready. It is 1 whenever the ``pclk`` logic is out of reset, so an
       access completes without wait states unless it began during reset
       (see `Resets`_).
   * - ``apb_pslverr``
     - out
     - 1
     - ``pclk``
     - Error response, registered. See `APB error responses`_.
   * - ``frame_start``
     - in
     - 1
     - ``clk``
     - Request to process one frame. It is accepted in a cycle in which it is
       sampled high together with ``frame_ready``.
   * - ``frame_ready``
     - out
     - 1
     - ``clk``
     - High while a ``frame_start`` would be accepted.
   * - ``frame_done``
     - out
     - 1
     - ``clk``
     - One-cycle pulse when a frame is complete.
   * - ``scan_en``
     - in
     - 1
     - 
     - Scan shift enable. It must be 0 in functional operation.
   * - ``scan_in``
     - in
     - 14
     - 
     - Scan chain inputs. Bits 5:0 feed the top's own chains (0 to 4 on
       ``clk``, 5 on ``pclk``), bits 13:6 the chains that pass through all
       sixteen tiles. Ignored while ``scan_en`` is 0.
   * - ``scan_out``
     - out
     - 14
     - 
     - Scan chain outputs, in the same order as ``scan_in``. They are 0 in the
       RTL, because the chains are stitched in the layout.

The AXI fields that never change are not ports. The NoC bridge must drive them
with the values below for every transaction.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - field
     - value
     - meaning
   * - ARID, AWID (and RID, BID expected)
     - 0
     - one ID, so responses return in order
   * - ARLEN, AWLEN
     - 1
     - 2 beats per burst
   * - ARSIZE, AWSIZE
     - 5
     - 32 bytes per beat
   * - ARBURST, AWBURST
     - 1
     - INCR
   * - WSTRB
     - all ones
     - every byte written
   * - ARCACHE, AWCACHE
     - 0011
     - normal, non-cacheable, bufferable
   * - ARPROT, AWPROT
     - 000
     - data, secure, unprivileged
   * - ARLOCK, AWLOCK, ARQOS, AWQOS, ARREGION, AWREGION
     - 0
     - normal access, no priority, one region

Port timing
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - ports
     - clock
     - input and output delay outside the block
   * - ``axi_*``
     - ``clk``
     - 470 ps
   * - ``frame_start``, ``frame_ready``, ``frame_done``
     - ``clk``
     - 330 ps
   * - ``apb_*``
     - ``pclk``
     - 4 ns

Every one of these ports is registered next to its pin inside the block.
From release 2.1, ``axi_arvalid``, ``axi_awvalid`` and ``axi_wvalid`` then
pass an AND gate with the ``rst_n`` pin, so they fall between ``clk`` edges
when ``rst_n`` falls, at most 363 ps after it. With the NoC's 470 ps, that
keeps the path from ``rst_n`` to the bridge within one period of 0.833 ns.
The budgets are the same in releases 2.0 and 2.1, since they are wire delays
outside the block.

Tile ports
----------

``fie_tile`` is placed sixteen times in the top. Tile *t* has ``tile_x = t mod 4``
and ``tile_y = t div 4`` and owns the 4 x 4 pixels of the current region at
x = 4 ``tile_x`` to 4 ``tile_x`` + 3, y = 4 ``tile_y`` to 4 ``tile_y`` + 3. Every
port is synchronous to ``clk``, and every input except ``tile_x`` and
``tile_y`` comes straight from a register of the top.

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 70

   * - port
     - dir
     - width
     - description
   * - ``clk``
     - in
     - 1
     - Compute clock.
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset, active low, from a branch register of the top. The
       tile registers it once more before use.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable. It also drives the test enable of every clock gate.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - The tile's eight scan chains. ``scan_out`` is 0 in the RTL.
   * - ``tile_x``, ``tile_y``
     - in
     - 2, 2
     - Position of the tile, tied to constants at the top.
   * - ``cfg_phase``
     - in
     - 8
     - Phase *p* of the frame. Constant from the first ``bc_valid`` of a frame
       until the last ``px_valid`` of that frame.
   * - ``cfg_threshold``
     - in
     - 16
     - Depth threshold *T*, held like ``cfg_phase``.
   * - ``bc_valid``
     - in
     - 1
     - Broadcast valid. High for 512 consecutive cycles per region.
   * - ``bc_first``, ``bc_last``
     - in
     - 1, 1
     - High with the first (read cycle 0) and the last (read cycle 511) beat
       of a region.
   * - ``bc_row``
     - in
     - 5
     - Window row *r* of the beat (image row Y0 - 8 + *r*).
   * - ``bc_pair``
     - in
     - 4
     - Column pair *q* of the beat (image columns X0 - 8 + 2\ *q* and the next).
   * - ``bc_present``
     - in
     - 4
     - Bit 0 for ``bc_a0``, 1 for ``bc_a1``, 2 for ``bc_b0``, 3 for ``bc_b1``. A
       record whose source position lies outside the frame is absent (0) and
       makes no splat, whatever its data.
   * - ``bc_a0``, ``bc_a1``
     - in
     - 64, 64
     - Records of frame A at the even and the odd column of the pair.
   * - ``bc_b0``, ``bc_b1``
     - in
     - 64, 64
     - Records of frame B, in the same way.
   * - ``px_valid``
     - out
     - 1
     - High for 16 consecutive cycles per region. With ``bc_last`` at the pins
       in cycle *n*, it is high in cycles *n* + 7 to *n* + 22.
   * - ``px_data``
     - out
     - 32
     - Output pixel *k* of the tile's block in the *k*-th of those cycles
       (*k* = 0 to 15), where pixel *k* is block column *k* mod 4 and block
       row *k* div 4.

The ``bc_first`` beats of two consecutive regions are at least 528 cycles
apart. Region (band *b*, column *n*) has its origin at X0 = 16\ *n*,
Y0 = 16\ *b*, and read cycle *c* carries *r* = *c* div 16 and *q* = *c* mod 16.
A record at the pins in cycle *n* is written to its store at the end of cycle
*n* + 3. The tile does not use ``bc_first``.

Data formats
------------

A source record is 64 bits.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - bits
     - field
   * - 63:55
     - motion y, signed, in quarter pixels
   * - 54:46
     - motion x, signed, in quarter pixels
   * - 45:30
     - depth, unsigned, smaller is nearer
   * - 29:20
     - red
   * - 19:10
     - green
   * - 9:0
     - blue

An output pixel is 32 bits. Bits 29:0 hold the color in the same order as the
record, bit 30 is always 0 and bit 31 is the hole flag. A hole is written as
``0x8000_0000``.

A frame is W x H regions of 16 x 16 pixels, so 16 W x 16 H pixels, with W and
H from 1 to 256. Frames lie in memory in raster order with a line stride in
bytes. Record (x, y) of frame A is at ``SRC_A + y * SRC_STRIDE + 8 * x``, and
frame B uses ``SRC_B`` with the same stride. Output pixel (x, y) is at
``DST + y * DST_STRIDE + 4 * x``. Every base and stride is a multiple of 64
bytes by construction of the registers. Software must set ``SRC_STRIDE`` to at
least 128 W and ``DST_STRIDE`` to at least 64 W, and no frame may wrap past
the top of the 40-bit address space. The engine does not check either rule.

How the output is computed from the records is given in the specification
(section Algorithm). It is bit-exact, and the reference model follows it.

APB registers
-------------

Addresses are byte addresses on ``apb_paddr``. The reset column gives the
value that ``presetn`` leaves in a field. Bits not listed read 0 and ignore
writes. RW registers read back what was last written to their fields.

.. list-table::
   :header-rows: 1
   :widths: 9 13 8 8 8 54

   * - address
     - register
     - bits
     - access
     - reset
     - field
   * - 0x000
     - CTRL
     - 0
     - W
     - 0
     - COMMIT. Writing 1 copies the programmed configuration to the ``clk``
       side. Reads 0.
   * - 0x004
     - STATUS
     - 0
     - RO
     - 0
     - COMMIT_BUSY. A commit is crossing to ``clk``.
   * - 
     - 
     - 1
     - RO
     - 0
     - CFG_VALID. The ``clk`` side holds a valid configuration.
   * - 
     - 
     - 2
     - RO
     - 0
     - FRAME_BUSY. A frame is in progress.
   * - 
     - 
     - 3
     - W1C
     - 0
     - RD_ERR. A read response was not OKAY since the bit was last cleared.
       Writing 1 clears it (release 1.2.1; before, RO and cleared by
       ``frame_start``).
   * - 
     - 
     - 4
     - W1C
     - 0
     - WR_ERR. A write response was not OKAY since the bit was last cleared.
       Writing 1 clears it (release 1.2.1; before, RO and cleared by
       ``frame_start``).
   * - 0x008
     - REVISION
     - 23:16
     - RO
     - 0x02
     - MAJOR. Major release number (0x01 before release 2.0).
   * - 
     - 
     - 15:8
     - RO
     - 0x01
     - MINOR. Minor release number (0x02 in releases 1.2 and 1.2.1, 0x00 in
       release 2.0).
   * - 
     - 
     - 7:0
     - RO
     - 0x00
     - PATCH. Patch release number (0x01 in release 1.2.1).
   * - 0x010
     - SRC_A_LO
     - 31:6
     - RW
     - 0
     - Bits 31:6 of the base address of frame A. Bits 5:0 read 0.
   * - 0x014
     - SRC_A_HI
     - 7:0
     - RW
     - 0
     - Bits 39:32 of the base address of frame A.
   * - 0x018
     - SRC_B_LO
     - 31:6
     - RW
     - 0
     - Bits 31:6 of the base address of frame B.
   * - 0x01C
     - SRC_B_HI
     - 7:0
     - RW
     - 0
     - Bits 39:32 of the base address of frame B.
   * - 0x020
     - DST_LO
     - 31:6
     - RW
     - 0
     - Bits 31:6 of the base address of the output frame.
   * - 0x024
     - DST_HI
     - 7:0
     - RW
     - 0
     - Bits 39:32 of the base address of the output frame.
   * - 0x028
     - SRC_STRIDE
     - 19:6
     - RW
     - 0
     - Line stride of frames A and B in bytes.
   * - 0x02C
     - DST_STRIDE
     - 19:6
     - RW
     - 0
     - Line stride of the output frame in bytes.
   * - 0x030
     - SIZE
     - 7:0
     - RW
     - 0
     - W - 1, the frame width in regions minus one.
   * - 
     - 
     - 23:16
     - RW
     - 0
     - H - 1, the frame height in regions minus one.
   * - 0x034
     - PHASE
     - 7:0
     - RW
     - 0
     - Phase *p*, 0 for frame A, up to 255.
   * - 0x038
     - THRESHOLD
     - 15:0
     - RW
     - 0
     - Depth threshold *T*.
   * - 0x03C
     - HOLES
     - 24:0
     - RO
     - 0
     - Number of hole pixels (``0x8000_0000``) that the last completed frame
       wrote.

The STATUS bits other than COMMIT_BUSY are flags of the ``clk`` side seen
through two-flop synchronizers, so a read shows them up to three ``pclk``
cycles late. COMMIT_BUSY is 1 from the COMMIT write until the handshake to
``clk`` has completed, and it reads 1 in every access that follows the write
until then. RD_ERR and WR_ERR are held, as `Bus error flags`_ describes.

The register file captures ``apb_prdata`` and ``apb_pslverr`` in the setup
phase. A write takes effect at the end of its access phase, and a read in the
access that follows sees it.

HOLES is new in release 1.1. It counts the hole pixels in the W beats of one
frame, from the accepted ``frame_start`` to ``frame_done``, and holds the
count of the previous frame while a frame runs. A read whose setup phase is
sampled at the 5th rising edge of ``pclk`` after ``frame_done`` rises, or
later, returns the new count, and an earlier read returns the old or the new
one. All 25 bits change at one ``pclk`` edge, so a read never returns a mix of
the two. What the resets do to HOLES is given in `One domain alone`_.

REVISION is new in release 1.2. It holds the release number of the design,
so release 1.2 reads ``0x0001_0200``, release 1.2.1 reads ``0x0001_0201``,
release 2.0 (the function of 1.2.1 at 1.20 GHz) reads ``0x0002_0000``,
release 2.1 (2.0 at a lower power) reads ``0x0002_0100``, and software can
tell the releases and speed grades apart.
Before release 1.2, 0x008 is unmapped, and a read there returns 0 with
``apb_pslverr`` = 1. The number is not kept in flops. Each bit comes from a
tie cell in the layout, which a later metal-only release can swap for the
other polarity to give a new number. The value is therefore a constant that
neither ``rst_n`` nor ``presetn`` changes.

Bus error flags
~~~~~~~~~~~~~~~

The ``clk`` side keeps one flag for each AXI direction. A read response other
than OKAY sets its read flag, and a write response other than OKAY its write
flag, one ``clk`` cycle after the response is taken at the pins. Each ``clk``
flag stays set until the next ``frame_start`` is accepted, and falls two
``clk`` cycles after that. Each crosses to ``pclk`` through a two-flop
synchronizer. From release 1.2.1, STATUS.RD_ERR and STATUS.WR_ERR are flags of
the register file that follow the synchronized flags up and then hold:

* A bit is set at each ``pclk`` edge at which its synchronized ``clk`` flag is
  high, and otherwise keeps its value until a write to STATUS with a 1 in that
  bit takes effect (at the end of its access phase), or until ``presetn``.
  So an error is held across any number of later clean frames.
* A write to STATUS completes without ``apb_pslverr``. It clears each of
  RD_ERR and WR_ERR that it writes with 1, leaves those that it writes with 0,
  and ignores its other bits.
* An error always wins: a clearing write has no effect on a bit while that
  bit's synchronized ``clk`` flag is high, and an error that reaches the
  register file in the same ``pclk`` cycle as a clearing write leaves the bit
  set.
* While the frame that raised an error is still the last frame, that is,
  until the next ``frame_start`` is accepted, the ``clk`` flag is high, and a
  clearing write leaves the bit at 1. A clear takes effect once the ``clk``
  flag has fallen and its fall has passed the synchronizer: a clearing write
  whose access phase ends at the 5th rising ``pclk`` edge after the ``clk``
  edge that accepts the next ``frame_start``, or later, clears the bit, unless
  an error of the new frame has arrived by then.
* Latency: a read whose setup phase is sampled at the 5th rising ``pclk`` edge
  after the ``clk`` edge at which the flag rises, or later, shows the bit. An
  earlier read may or may not. Release 1.2 showed it one ``pclk`` edge
  earlier, since the read took the synchronizer's output itself.

A bit therefore reads 1 if an error occurred since its last effective clear.
Software that reads STATUS after each ``frame_done`` and clears what it saw
should clear after the next ``frame_start`` has been accepted, for instance
once FRAME_BUSY reads 1 and a further 5 ``pclk`` cycles have passed; a clear
written before then, while the frame with the error is still the last, leaves
the bit set, and the next read reports it again. Software that reads STATUS
less often than once a frame sees every error that occurred since its last
clear. What the resets do to the bits is given in `One domain alone`_.

APB error responses
~~~~~~~~~~~~~~~~~~~

An access completes with ``apb_pslverr`` = 1 and has no effect in these cases:

* any address that is not in the table, including addresses whose bits 1:0
  are not 0 (a read returns 0),
* a write to REVISION or HOLES (and, before release 1.2.1, to STATUS),
* a write to CTRL with bit 0 set while COMMIT_BUSY is 1 (the commit is
  ignored, see `Configuration and commit`_).

A write to CTRL with bit 0 clear is accepted and does nothing. From release
1.2.1 a write to STATUS is accepted and clears the error bits written with 1
(`Bus error flags`_).

Configuration and commit
------------------------

The engine works from three copies of the configuration. The APB registers
hold what software programs. Writing CTRL.COMMIT = 1 copies them into a
commit register on the ``pclk`` side and starts a four-phase handshake to
``clk`` (a request level and an acknowledge level, each through a two-flop
synchronizer). The ``clk`` side copies the commit register into its *next*
configuration when it sees the request, marks it valid (CFG_VALID) and
acknowledges. The *working* configuration, which the sequencer, both AXI
managers and the tiles use, is loaded from *next* only at the cycle in which a
``frame_start`` is accepted.

A commit therefore never changes a frame that is already running. It takes
effect at the first ``frame_start`` accepted after the ``clk`` side has taken
it, and software knows that this has happened when COMMIT_BUSY reads 0. A
read whose setup phase is sampled at the 6th rising ``pclk`` edge after the
COMMIT write completes, or later, returns COMMIT_BUSY = 0, unless a reset has
acted since. Every later frame uses the same configuration until the next
commit, so one commit can serve many frames.

Frame protocol
--------------

``frame_ready`` is a registered output. It is high only while the ``clk``
logic is out of reset, the ``clk`` side holds a valid configuration, and no
frame is in progress. A ``frame_start`` is accepted at a rising edge of
``clk`` at which both ``frame_start`` and ``frame_ready`` are sampled high.
``frame_ready`` is cleared directly by that condition, so it is low at the
next edge, and a ``frame_start`` held high is accepted once per frame. A
commit does not lower ``frame_ready``.

``frame_done`` is high for one cycle, at most 4 ``clk`` cycles after the edge
that takes the frame's last write response. ``frame_ready`` rises again in the
cycle after ``frame_done``, provided
that the ``clk`` side still holds a valid configuration. STATUS.FRAME_BUSY
follows the frame in progress through its synchronizer.

The table shows a display controller that holds ``frame_start`` high over two
frames. Cycle *n* is the edge at which both are sampled high, and cycle *m* is
the one in which ``frame_done`` is high.

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 14 44

   * - cycle
     - ``frame_start``
     - ``frame_ready``
     - ``frame_done``
     - what happens
   * - *n* - 1
     - 0
     - 1
     - 0
     - Idle, configured.
   * - *n*
     - 1
     - 1
     - 0
     - Frame 1 accepted. Its working configuration is loaded at the next
       edge and the error flags are cleared at the one after.
   * - *n* + 1
     - 1
     - 0
     - 0
     - Frame 1 runs. The held request is ignored.
   * - *m*
     - 1
     - 0
     - 1
     - Last write response of frame 1 was seen, frame 1 complete.
   * - *m* + 1
     - 1
     - 1
     - 0
     - Frame 2 accepted.
   * - *m* + 2
     - 0
     - 0
     - 0
     - Frame 2 runs.

A ``frame_start`` sampled while ``frame_ready`` is low is ignored and is not
remembered. This covers a request while a frame is in progress, before the
first commit, and after ``rst_n`` until the configuration has been fetched
again.

AXI usage
---------

Every read and write is one burst of 2 beats of 32 bytes, 64 bytes in all, at
an address that is a multiple of 64, so no burst crosses a 4 KB boundary.

Reads fetch half rows of 8 records of frames A and B. Only half rows that lie
inside a frame are read, so every read address lies in a row of frame A or
B, from ``SRC_A + y * SRC_STRIDE`` (or ``SRC_B``) up to 128 W bytes further,
with y from 0 to 16 H - 1. The order of read bursts is free. Up to 32 read bursts can be outstanding (AR accepted,
last R beat not yet received). The four records of a beat go in bits 63:0
(the lowest address) to 255:192. R beats must come back in the order of their
bursts, with ``axi_rlast`` on the second beat of each.

Writes carry one row of a region, 16 pixels. Row *y* (0 to 15) of region
(band *b*, column *n*) goes to ``DST + (16 b + y) * DST_STRIDE + 64 n``. Beat 0
holds pixels 0 to 7 of the row and beat 1 pixels 8 to 15, pixel *x* in bits
[32 (*x* mod 8) + 31 : 32 (*x* mod 8)]. Each output row of the frame is written
exactly once per frame. The order of write bursts is free. W beats follow the
order of their AW, and a W beat can be sent before its AW handshake, as AXI4
allows. Up to 16 write bursts can be outstanding (AW accepted, B not yet
received).

Every read and write of a frame is issued after its ``frame_start`` is
accepted and has completed when ``frame_done`` rises, so no burst is open
between frames. Memory latency and backpressure on any channel only slow the
engine down. Without stalls a region takes 528 cycles.

A read response other than OKAY sets STATUS.RD_ERR and a write response other
than OKAY sets STATUS.WR_ERR. The engine uses the read data as received, does
not retry, and finishes the frame normally with ``frame_done``. From release
1.2.1 the bits stay set until software writes 1 to them (`Bus error flags`_);
before, they were cleared when the next ``frame_start`` was accepted.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - Window SRAM fill against window read
     - They never meet. The window holds three slots per frame in three SRAM
       pairs, a region reads two of them and the third is filled. A fill is
       written only into the pair that the previous region has finished
       reading. No stall or ordering is visible at the ports.
   * - Output SRAM drain against write-out read
     - The tiles drain into the output SRAMs only in the 16 drain cycles of a
       region, and the write manager reads them only in other cycles. A
       region's broadcast does not start until the output slot that it will
       drain into has been read out, so no pixel is overwritten before it is
       sent. Long ``axi_awready`` or ``axi_wready`` backpressure slows the
       regions down and changes no data.
   * - APB write to a configuration register while a frame runs
     - The register takes the new value at once and reads it back. The
       running frame is not affected. The value reaches a frame only through
       a COMMIT and the next accepted ``frame_start``.
   * - APB write to a configuration register while a commit is crossing
     - The register takes the new value. The commit in flight carries the
       values of the moment of its COMMIT write, because they were copied into
       the commit register then.
   * - COMMIT while COMMIT_BUSY is 1
     - The write gets PSLVERR and is ignored. The commit register and the
       handshake in progress are unchanged.
   * - COMMIT during a frame
     - Allowed. The frame in progress keeps its working configuration, and
       the next accepted frame uses the new one.
   * - ``frame_start`` while COMMIT_BUSY is 1
     - If ``frame_ready`` is high the start is accepted, and the frame runs
       with either the previous or the new configuration, never a mix.
       Software must wait for COMMIT_BUSY = 0 to be sure of the new one.
   * - ``frame_start`` while a frame runs, or without a valid configuration
     - Ignored, because ``frame_ready`` is low.
   * - ``frame_start`` held high across frames
     - Accepted once per frame, at the edge where ``frame_ready`` is high.
       Each frame ends with its own ``frame_done``.
   * - AXI response other than OKAY
     - RD_ERR or WR_ERR is set, the data is used as received, the frame
       completes and ``frame_done`` pulses. The bit holds until it is cleared.
   * - Write of 1 to RD_ERR or WR_ERR as an error arrives (release 1.2.1)
     - The error wins. If the synchronized ``clk`` flag is high in the
       ``pclk`` cycle at whose end the write takes effect, the bit stays 1;
       otherwise it is cleared and the error sets it again at the next
       ``pclk`` edge at which the synchronized flag is high. No error is
       lost either way.
   * - Write of 1 to RD_ERR or WR_ERR as a frame starts (release 1.2.1)
     - The ``clk`` flag of the last frame falls two ``clk`` cycles after the
       ``frame_start`` is accepted and passes its synchronizer in two or
       three ``pclk`` cycles. A clearing write that takes effect at the 5th
       rising ``pclk`` edge after the accepting ``clk`` edge or later clears
       the bit; one that takes effect earlier may leave it set, and the
       next read reports the old error again. An error of the new frame
       sets the bit again in either case.
   * - ``rst_n`` while bursts are open
     - Every open read and write is dropped by the engine and, because it is
       reset by the same pin, by the NoC bridge. See `Resets`_.
   * - APB read of HOLES as a frame ends
     - The read returns the count of the previous frame or of the frame that
       has just ended, never a mix of their bits. If its setup phase is
       sampled at the 5th rising ``pclk`` edge after ``frame_done`` rises, or
       later, it returns the new count.
   * - Reset within 5 ``pclk`` cycles after ``frame_done``
     - After ``rst_n`` alone, HOLES holds the count of either the previous
       frame or the frame that has just ended. A reset that includes
       ``presetn`` leaves it at 0, as for any other ``presetn``.

Resets
------

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain. Each
pin passes a two-stage synchronizer in its own domain and then resets every
control register synchronously. The tiles take the ``clk`` reset through the
same branch registers as the broadcast.

Minimum length
~~~~~~~~~~~~~~

``rst_n`` must be low for at least 16 ``clk`` cycles. Counting from the first
edge that samples the pin low, the reset passes 2 synchronizer stages, up to
4 branch stages to the tiles (the most the broadcast may have), the tile's
own register of ``rst_n``, and then up to 9 edges in which the tile must have
cleared every register up to ``px_valid``: 2 + 4 + 1 + 9 = 16. By then every
tile is quiet, so the top, which leaves reset 2 cycles after the pin rises,
never takes a stale pixel of the interrupted region. The configuration handshake needs no extra time, because
the ``clk`` side answers the request level again after its reset.

``presetn`` must be low for at least 4 ``pclk`` cycles: 2 for the synchronizer,
then 2 edges with every ``pclk`` register in reset. The request falls at the
first of these, and the ``clk`` side sees it and drops its acknowledge within
about 4 ``clk`` cycles (4 ns). The acknowledge synchronizer restarts from 0
and only samples again after the second edge, so an acknowledge of an
abandoned handshake is never taken for a new one.

Ports during reset
~~~~~~~~~~~~~~~~~~

The same timing holds in each domain, counted in that domain's own clock.
Edge A0 is the first rising edge that samples the pin low, and edge R0 the
first that samples it high again.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - edge
     - the domain's logic
     - valid and ready outputs, as sampled at this edge
   * - A0, A1
     - runs normally and acts on transfers
     - as in operation, but for the three AXI4 valids (below)
   * - A2
     - every control register takes its reset value, no input is acted on
     - the values set at A1, but for the three AXI4 valids
   * - A3 to R1
     - held in reset
     - low
   * - R2
     - runs normally (an APB transfer in progress is taken here)
     - low
   * - R3 on
     - runs
     - as in operation (``frame_ready`` needs a valid configuration)

The outputs concerned are ``axi_arvalid``, ``axi_rready``, ``axi_awvalid``,
``axi_wvalid``, ``axi_bready``, ``frame_ready`` and ``frame_done`` for
``rst_n``, and ``apb_pready`` for ``presetn``. From A3 until the engine has
left reset, no port accepts a transfer, because every ready and valid that it
drives is low and no input is acted on. A handshake that the other side
completes at A2 is dropped by the engine together with every open
transaction. An APB access may begin in any cycle. One whose setup phase is
sampled before R2 waits in its access phase with ``apb_pready`` low, is taken
at R2 and completes at R3. An access whose setup phase is sampled at R2 or
later completes without wait states.

From release 2.1, ``axi_arvalid``, ``axi_awvalid`` and ``axi_wvalid`` are low
at every edge that samples ``rst_n`` low, from A0 on, as AXI4 requires of a
manager in reset (AMBA AXI and ACE Protocol Specification, section A3.1.2).
The pin masks them itself, at most 363 ps after it falls, and they stay low
until the engine raises them from R3 on. The engine's own logic still runs at
A0 and A1, so an address or data handshake that it counts there on these
channels was not seen by the bridge, and it is dropped at A2 with every open
transaction. Before release 2.1 the three valids follow the table.

One domain alone
~~~~~~~~~~~~~~~~

``rst_n`` alone stops the frame in progress without ``frame_done``, drops
every open AXI transaction and discards what the window, the tiles and the
output SRAMs hold. The ``clk`` side then holds no valid configuration, so ``frame_ready``
stays low. It asks the ``pclk`` side for the last committed configuration
with a level that crosses to ``pclk``. If software has committed since the
last ``presetn`` and no handshake is in progress, the ``pclk`` side runs the
handshake again with the commit register's contents, and COMMIT_BUSY is 1
while it does. ``frame_ready`` rises when the ``clk`` side has taken it, within about 10
``pclk`` cycles after the pin rises. The APB registers are untouched, so
HOLES keeps the count of the last frame that completed before the reset, and
RD_ERR and WR_ERR keep what they hold: an error seen before the reset stays
until software clears it, while the ``clk`` flags fall with the reset, so an
error of the stopped frame that had not yet crossed may be lost, and a clear
after the reset takes effect at once. The
count of the stopped frame is discarded. APB accesses complete as usual
during and after ``rst_n``, and REVISION reads the release's constant
(``0x0002_0100`` in release 2.1) throughout.

``presetn`` alone returns every APB register except REVISION to 0, forgets
that a commit was made, and drops a request in progress. The commit register
holds data only and is not reset, so the ``clk`` side ends with either its
previous complete configuration or the complete new one, never a mix. A frame
in progress runs to the end, and the ``clk`` side keeps its configuration for
later frames.
RD_ERR and WR_ERR read 0 while the register file is held in reset. From R2
each bit follows its synchronized ``clk`` flag again, so a bit whose ``clk``
flag is still high is set at R4, and a read whose setup phase is sampled at
R5 or later shows it. The flag is high if the last frame, or the one in
progress, had such an error, so ``presetn`` alone does not hide an error of
the last frame.
HOLES reads 0 until the count of a frame that ends after the release has
arrived. A frame that ends while ``presetn`` is low is not reported, and
neither may be one that ends within three ``clk`` cycles after the pin rises.
A frame that runs through the reset and ends later is reported with its whole
count.
REVISION is a constant and is not reset. A read of it that starts while the
register file is held in reset waits like any other access (see
`Ports during reset`_) and returns the release's constant (``0x0002_0100``
in release 2.1) when it completes, as does every later read.
After ``presetn`` alone, a later ``rst_n`` alone leaves the engine without a
configuration until software commits again.

Both resets together leave the engine without a configuration, and a
``frame_start`` is not accepted until a commit has completed. HOLES reads 0
until a frame completes. RD_ERR and WR_ERR read 0 until a new error occurs,
since both flags of each pair are reset. REVISION reads as after ``presetn``
alone.

Scan
----

``scan_en`` = 1 selects scan shift, in which ``clk`` and ``pclk`` each run at
100 MHz from the tester. The top has six chains of its own, and tile chain *k*
(*k* = 0 to 7) enters at ``scan_in[6+k]``, passes tile 0 to tile 15 in index
order, and leaves at ``scan_out[6+k]``. A bit shifted in at ``scan_in``
appears at ``scan_out`` after as many cycles of the chain's clock as the
chain has flops, inverted where the table says so.

.. list-table::
   :header-rows: 1
   :widths: 24 8 12 10 46

   * - chain (``scan_in`` to ``scan_out``)
     - clock
     - flops
     - inverted
     - flops in the chain
   * - 0, 2 and 3
     - ``clk``
     - 1,132 each
     - no
     - the top's own
   * - 1
     - ``clk``
     - 1,196 (1,132 before release 1.1)
     - no
     - the top's own
   * - 4
     - ``clk``
     - 1,130
     - no
     - the top's own
   * - 5
     - ``pclk``
     - 458 (428 before release 1.1, 456 in releases 1.1 and 1.2)
     - no
     - the top's own
   * - 6 to 10 (tile chains 0 to 4)
     - ``clk``
     - 5,133 each
     - yes
     - 5,120 in the tiles (320 in each) and 13 retiming flops of the top
   * - 11 to 13 (tile chains 5 to 7)
     - ``clk``
     - 5,117 each
     - yes
     - 5,104 in the tiles (319 in each) and 13 retiming flops of the top

In each tile, every tile chain ends in a lockup latch, which releases its bit
at the falling edge of ``clk`` and adds no cycle. The retiming flops are plain
flops of the top (DFFHQNx1) on ``clk``. One stands on every hop between tiles
longer than 100 um and one after tile 15, before ``scan_out[6+k]``, because
half a period is too short for those hops and for the output budget of
``scan_out``. Only the three hops between tiles stacked in one column (tile 4
to 5, 9 to 10 and 12 to 13) have none. Each scan flop and each retiming flop
passes its inverted output to the next, so a chain with an odd number of
flops inverts. Every tile chain does, and none of the top's own chains.

The lengths and the polarity were traced by the scan flush on the placed and
on the routed netlists (``make scan-flush-mocoa_fie`` and
``make scan-flush-mocoa_fie-routed``), and every chain returned its bits with
no mismatch. The placed run is in the run record "Top clock trees and
routing". Repair may put an inverter on a hop, so a new layout must be traced
again. The longest load takes 5,133 cycles, 51.33 us at 100 MHz.
