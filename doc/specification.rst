Mocoa-FIE specification
=======================

Mocoa-FIE builds the in-between frame that takes the headset from 45 rendered
to 90 displayed frames per second. It reads two rendered frames, A and B,
moves every source pixel along its motion vector scaled to the output phase,
keeps the nearest splat per output pixel and source, and blends the two
sources. The engine is an ASAP7 hard macro. A control top, ``mocoa_fie``,
holds fourteen SRAMs and sixteen copies of one hardened tile, ``fie_tile``,
about 173,000 cells in all (section Cells).
Everything except the APB registers runs on one compute clock of 1.06 GHz
(0.943 ns).

The output frame is cut into regions of 16 x 16 pixels. For each region the
top streams the 32 x 32 source pixels of each frame that can land in it to all
sixteen tiles at once, and each tile computes a 4 x 4 block of the region.
Without memory stalls a region takes 528 cycles, so the engine makes 256
pixels every 497.9 ns, or 514 Mpixel/s. The largest frame (4,096 x 4,096
pixels, 65,536 regions) then takes 32.6 ms.

The ports, registers and protocols are specified in the Mocoa-FIE interface
document. This document describes how the engine works and how its sizes and
budgets follow.

Data formats
------------

A source record is 64 bits and holds two signed 9-bit motion components in
quarter pixels, a 16-bit depth (smaller is nearer) and 10-bit red, green and
blue. An output pixel is 32 bits, with the color in bits 29:0 and a hole flag
in bit 31. Frames are stored in raster order with a programmed line stride.
The bit fields and addresses are given in the interface document (section
Data formats).

Algorithm
---------

The phase *p* (0 to 255) places the new frame between A (*p* = 0) and B.
Every record of A is scaled by *s* = *p* and every record of B by
*s* = 256 - *p*. Both frames' vectors point away from their own frame, so B is
not negated. For each motion component *m* the move in pixels is

    move = clamp((*m* · *s* + 512) >>> 10, -8, +8)

where >>> is an arithmetic shift, that is a floor division by 1,024. Because
*m* is in quarter pixels and *s* in 1/256, this rounds *m* · *s* / 1024 to the
nearest pixel with ties toward plus infinity. The product needs 18 bits
signed (-256 · 256 = -65,536 is the extreme). A few examples:

.. list-table::
   :header-rows: 1
   :widths: 15 15 30 40

   * - *m*
     - *s*
     - *m* · *s* + 512
     - move
   * - +6
     - 128
     - 1,280
     - 1 (0.75 pixel rounds up)
   * - -2
     - 256
     - 0
     - 0 (the tie at -0.5 goes up)
   * - -6
     - 256
     - -1,024
     - -1 (exactly -1.5 pixels rounds up to -1)
   * - -255
     - 256
     - -64,768
     - -8 (floor gives -64, clamped)

The splat lands at the source position plus (move x, move y). A source
position outside the frame holds no record and makes no splat.

For every output pixel and source the splat of least depth is kept. On equal
depth the earlier splat in raster order of source position stays (rows top to
bottom, then columns left to right). Two splats of one cycle come from the
even and the odd column of a pair, and the even one is the earlier. Because
the broadcast runs in raster order, a new splat replaces the stored one only
if its depth is strictly less.

When a region is complete, each pixel is resolved from its two kept splats
(depths *dA*, *dB*, colors *cA*, *cB*):

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - splats present
     - output pixel
   * - both, \|\ *dA* - *dB*\ \| <= *T*
     - each channel (*wA* · *cA* + *wB* · *cB* + 128) >> 8, with *wA* = 256 - *p*
       and *wB* = *p*, bit 31 = 0
   * - both, \|\ *dA* - *dB*\ \| > *T*
     - the color of the splat with the smaller depth
   * - one
     - its color
   * - none
     - ``0x8000_0000`` (hole)

*T* is the 16-bit programmed threshold. Since *wA* + *wB* = 256, a blended
channel never exceeds 1,023. Bit 30 is always 0. The reference model follows
this section literally, and the testbench compares the output with it bit for
bit.

Region schedule
---------------

The frame is W x H regions (W and H from 1 to 256). Regions go left to right
along bands of 16 rows, and bands from top to bottom, so region (band *b*,
column *n*) is number *g* = *b* · W + *n* and has its origin at X0 = 16 *n*,
Y0 = 16 *b*. A splat moves at most 8 pixels, so the sources that can land in
a region are the 32 x 32 window of columns X0 - 8 to X0 + 23 and rows Y0 - 8
to Y0 + 23, 1,024 records per frame.

The top broadcasts the window in raster order, two horizontally adjacent
records of each frame per cycle, for 512 read cycles. Read cycle *c* carries
window row *r* = *c* div 16 and pair *q* = *c* mod 16, that is image row
Y0 - 8 + *r* and columns X0 - 8 + 2 *q* and X0 - 7 + 2 *q*. A splat from
window position (2 *q* + *e*, *r*) with moves (*mx*, *my*) lands at region
coordinates (2 *q* + *e* - 8 + *mx*, *r* - 8 + *my*). The presence bit of a
record is computed by the sequencer from its coordinates (inside when
0 <= x < 16 W and 0 <= y < 16 H). It is not stored.

Tile (``tile_x``, ``tile_y``) owns region pixels x = 4 ``tile_x`` to
4 ``tile_x`` + 3 and y = 4 ``tile_y`` to 4 ``tile_y`` + 3. After the splat of
read cycle 511 has been written, the tile drains its 16 pixels through the
blender, one a cycle, in raster order within its block (pixel *k* is block
column *k* mod 4, block row *k* div 4). Each drained entry is cleared at once,
so the store is empty for the next region.

Region starts are at least 528 cycles apart. With reads in cycles 0 to 511
the next region's first splat reaches the depth store 528 - 511 = 17 cycles
after the last one. The drain of pixels 0 to 15 takes store cycles 512 to
527, just inside that gap.

The depth store is single-buffered, so every pixel must be drained before the
next region can first hit it. The earliest splat on region pixel (x, y) comes
from window row *r* = *y* with *my* = +8 and column 2 *q* + *e* = *x* with
*mx* = +8, so it arrives at read cycle 16 *y* + floor(*x* / 2) of the next
region. Counting in store cycles from the first splat of a region, pixel *k*
is cleared in cycle 512 + *k* and the next region can hit it in cycle
528 + 16 *y* + floor(*x* / 2). The slack is

    slack = 16 + 16 *y* + floor(*x* / 2) - *k*

which is least in tile 0, whose first row has *y* = 0 and *x* = *k*:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - pixel *k* of tile 0
     - cleared in cycle
     - first hit in cycle
     - slack
   * - 0
     - 512
     - 528
     - 16
   * - 1
     - 513
     - 528
     - 15
   * - 2
     - 514
     - 529
     - 15
   * - 3
     - 515
     - 529
     - 14
   * - 4
     - 516
     - 544
     - 28

Pixel 3 of tile 0 has the least slack, 14 cycles. Every other tile has more,
because its pixels lie further right or lower. The tile checks the hazard with
an assertion that no splat writes an entry that is still waiting to be
drained.

Window
------

Each frame has six fakeram_256x64 SRAMs, arranged as three pairs. The even
columns of a pair go to one SRAM and the odd columns to the other, so that a
pair delivers two adjacent records per cycle.

A *slot* is a group of 16 source columns by 32 rows held in one pair. Column
*i* of the group (0 to 15) and window row *r* are at address 8 *r* + *i* div 2
of the even (*i* even) or odd SRAM, so the left half of the group (columns 0
to 7) fills addresses 8 *r* to 8 *r* + 3 and the right half 8 *r* + 4 to
8 *r* + 7. Slots are numbered over the whole frame, not per band:
slot *s* = *b* · W + *j* for *j* = 0 to W - 1, plus one final slot H · W. Slot
*s* lives in pair *s* mod 3.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - half of slot *s*
     - source pixels (rows 16 *b* - 8 to 16 *b* + 23 of band *b* unless noted)
   * - right, *s* < H · W
     - columns 16 *j* to 16 *j* + 7 of band *b* (*j* = *s* mod W,
       *b* = *s* div W)
   * - left, *j* > 0
     - columns 16 *j* - 8 to 16 *j* - 1 of band *b*
   * - left, *j* = 0
     - columns 16 W - 8 to 16 W - 1 of the rows of band *b* - 1 (absent for
       *b* = 0)
   * - right, *s* = H · W
     - absent

Region *g* reads slot *g* for pairs *q* = 0 to 7 and slot *g* + 1 for
*q* = 8 to 15, at address 8 *r* + (*q* mod 8), from pair
(*g* + (*q* >= 8)) mod 3, for both frames at once. A half that lies outside
the frame is always marked absent by its coordinates, whatever the SRAM holds.

The slot at a band change is shared. Take W = 120. Slot 120 *b* + 120 (which
is slot 120 (*b* + 1), *j* = 0) holds in its left half columns 1,912 to 1,919
of band *b*, and in its right half columns 0 to 7 of band *b* + 1. The last
region of band *b*, *g* = 120 *b* + 119 with X0 = 1,904, reads it as its
columns X0 + 8 to X0 + 23. Columns 1,912 to 1,919 come from the left half,
and columns 1,920 to 1,927 lie outside the frame and are absent. The first
region of band *b* + 1, with X0 = 0, reads the same slot as its columns -8 to
7. Columns -8 to -1 are absent and columns 0 to 7 come from the right half.
One slot thus serves both regions, and the numbering runs on across the band
change without a gap.

Slot *s* + 2 is fetched during region *s*, into pair (*s* + 2) mod 3, which
region *s* - 1 has finished reading. At the frame start slots 0 and 1 are
fetched before region 0. A fill write therefore never addresses an SRAM that
is being read, and every band change runs at the steady 528-cycle rate. Only
the first region of a frame waits for its fill.

We first numbered slots per band, with slot 0 of every band at the left edge.
The first slot of band *b* + 1 then falls into a pair that the last region of
band *b* is still reading, so its fill can only start after read cycle 511.
It then takes about 100 cycles of memory latency and 256 cycles of data
(128 beats for each frame over one read channel), plus the pipeline of the
read manager and the sequencer, so the first region of each band started about
384 cycles late. That cost about 3 cycles per region at W = 120 and made the
sustained rate miss 528. The continuous numbering removes it.

Region *s* may start only when slot *s* + 1 is completely written, the output
slot that it will drain into has been read out, and 528 cycles have passed
since the previous region started.

Fill rate
~~~~~~~~~

Each half row is one aligned 64-byte burst of 2 beats (8 records). Half rows
outside the frame (rows below 0 or at 16 H and above, columns outside 0 to
16 W - 1) are not fetched. A slot is 32 rows x 2 halves = 64 bursts, or 128
beats, per frame. A beat carries 4 records and takes 2 cycles on its pair (the
even SRAM takes records 0 and 2, the odd one records 1 and 3), so a frame's
slot takes 256 cycles to write. The pair is free from read cycle 512 of region
*s* - 1 until region *s* + 1 starts, at least 2 · 528 - 512 = 544 cycles.

The read channel delivers 256 beats per slot for both frames, in 528 cycles,
so it is busy 48% of the time. The read manager alternates A and B bursts, and
each frame's fill path buffers one beat besides the one being written. With 32
bursts (64 beats) outstanding against a memory that answers in 100 cycles, the
channel carries about 64 beats per 100 cycles, so a slot arrives in about
100 + 256 · 100 / 64 = 500 cycles, within the 544 available.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 16 18 8 58

   * - memory
     - macro
     - count
     - organisation
   * - window A, B
     - fakeram_256x64
     - 12
     - per frame 3 pairs of even and odd SRAMs, each pair holding one slot
       (16 columns x 32 rows, 256 records per SRAM pair)
   * - output
     - fakeram7_64x256
     - 2
     - SRAM *h* holds tiles 8 *h* to 8 *h* + 7, 4 region slots of 16 words

Both macros are single-port. Read data appears after the edge that samples
``ce`` with ``we`` = 0 and holds while ``ce`` is low. Their Liberty views are
typical only (0.7 V, 25 C) with a clock-to-output of 218 ps, so we derate them
by 10% to 240 ps at the slow corner. Setup and hold are 50 ps on every input.
Figures that rest on these views are estimates.

Broadcast
---------

The broadcast is 272 bits: ``bc_valid``, ``bc_first``, ``bc_last``,
``bc_row[4:0]``, ``bc_pair[3:0]``, ``bc_present[3:0]``, and the four records
``bc_a0``, ``bc_a1``, ``bc_b0``, ``bc_b1`` of 64 bits. ``cfg_phase``,
``cfg_threshold`` and the tiles' ``rst_n`` travel with it through the same
branch registers.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - cycle
     - stage
   * - *t*
     - the sequencer registers the window read address and read enable
   * - *t* + 1
     - the SRAM read edge, data at the SRAM outputs
   * - *t* + 2
     - S1, after the group mux, at the memory block
   * - *t* + 3
     - S2, one branch register set per quadrant
   * - *t* + 4
     - the tile's in_reg

From the SRAM read edge to in_reg there are three register stages. The
requirement allows at most five, because the sequencer counts this latency.
The sequencer carries it as the parameter ``BCAST_STAGES`` (the top's stages,
S1 and S2, so 2 now), and the latency is ``BCAST_STAGES`` + 1. One or two
stages may be added to meet timing, so ``BCAST_STAGES`` is at most 4. The top
checks the constant with an assertion and the limit with a static check.

Tile
----

The tile is a pipeline of the five units below, and the tile's top holds the
drain control. The register counts are those of the RTL, 2,557 in all.

.. list-table::
   :header-rows: 1
   :widths: 18 66 16

   * - unit
     - function
     - registers
   * - in_reg
     - registers the broadcast except ``bc_first``, which the tile does not
       need, with ``cfg_phase``, ``cfg_threshold``, ``tile_x``, ``tile_y`` and
       ``rst_n``
     - 300
   * - scale
     - eight products *m* · *s* with rounding in the first stage, clamp,
       target pixel, hit and the peer depth compare in the second, with depth
       and color carried alongside, and the registered phase complement
       256 - *p*
     - 479
   * - store_a, store_b
     - 16 entries each of valid, depth and color in flip-flops, one update
       cycle from registered splats
     - 1,504
   * - blend
     - drain read of both stores, products, rounded sum and output select,
       one pixel a cycle
     - 236
   * - out_reg
     - registers ``px_valid`` and ``px_data`` next to the north pins
     - 33
   * - drain control
     - drain active flag and entry index
     - 5

A record at the tile pins reaches its store three cycles later, and the first
pixel of a region leaves seven cycles after ``bc_last`` is at the pins. The
exact cycles are given in the interface document (section Tile ports).

The depth update is a single cycle. The even and odd splat of a source are
compared with each other once, in the second stage of the scaler, and the
result is registered with them. Each entry compares both splats that hit it
with its stored depth (two 16-bit compares in parallel), takes the odd splat
only if it is strictly nearer than the even one, and writes the candidate if
it is strictly nearer than the stored splat or the entry is empty. Every entry
has its own clock gate, enabled by a write, a clear or the reset, so no
register of the store needs a hold multiplexer.

Output path
-----------

The output slot of a region is a free-running region count modulo 4. It
carries on across bands and frames and is reset only by ``rst_n``. In drain
cycle *k* (0 to 15) both output SRAMs are written at address
16 · slot + *k*. Bits [32 *i* + 31 : 32 *i*] of SRAM *h* hold pixel *k* of tile
8 *h* + *i*.

Tile 8 *h* + *i* has ``tile_x`` = *i* mod 4 and ``tile_y`` = 2 *h* + *i* div 4,
so its pixel *k* is in region row 8 *h* + 4 (*i* div 4) + *k* div 4. Words
4 *j* to 4 *j* + 3 of a slot in SRAM *h* therefore hold region row 8 *h* + *j*
(from tiles 8 *h* to 8 *h* + 3) and row 8 *h* + 4 + *j* (from tiles 8 *h* + 4
to 8 *h* + 7), both complete. The write manager reads these four words, puts
the pixels of each row in column order, and sends each row as one 2-beat
burst. For example, word 4 *j* + 2 of SRAM 0 holds pixel 2 + 4 *j* of tiles 0
to 7, which is column 2 of tiles 0 to 3 (row *j*, columns 2, 6, 10 and 14) and
of tiles 4 to 7 (row 4 + *j*).

Output words are written only in the 16 drain cycles, and the write manager
reads them in the other 512 cycles of the region, 32 reads per region. A
region's broadcast does not start until its output slot has been read out, so
with four slots the write-out can fall three regions behind before it stalls
the engine. Up to 16 write bursts may be outstanding, and ``frame_done``
follows the last write response. A region writes 16 bursts, 32 beats of
``axi_wdata``, so the write channel is busy about 6% of the time.

Configuration and frame control
-------------------------------

The APB registers on ``pclk`` hold the programmed configuration. A commit
copies it to a commit register and sends it to the ``clk`` side with a
four-phase handshake of two levels through two-flop synchronizers. The ``clk``
side keeps it as its next configuration and loads the working configuration
from it only when a ``frame_start`` is accepted, so a commit never changes a
running frame. After ``rst_n`` alone the ``clk`` side asks for the last
committed configuration again with a level that crosses to ``pclk``. The
handshake, its status bits and the frame protocol are specified in the
interface document (sections Configuration and commit, Frame protocol and
Resets).

Hole count
~~~~~~~~~~

The HOLES register tells the display software how many pixels of the last
frame neither source reached, and the software tunes THRESHOLD from it. HOLES
is new in release 1.1. The count is kept by ``fie_holes`` (instance
``u_holes`` in ``mocoa_fie``) and read through ``fie_apb_regs``. It is 25 bits
wide, so that it holds the largest frame, 256 x 256 regions of 256 pixels or
16,777,216 (2^24) pixels.

The count is taken on the write channel at the top's pins. In every ``clk``
cycle the eight pixels of ``axi_wdata`` are compared with ``0x8000_0000`` and
the eight flags are registered. A separate register records whether the beat
was sent (``axi_wvalid`` and ``axi_wready`` both high), and in the next cycle
the flags of a sent beat are added to the count. Because ``axi_wready``
arrives late in the cycle (section Budgets), the handshake is registered on
its own, which keeps that pin on a single flop. The count is cleared when a
``frame_start`` is accepted, so it holds only the pixels of the frame's own W
beats. ``frame_done`` comes after the frame's last write response, at least
three cycles after its last beat was counted, so the count is complete by
then.

At ``frame_done`` the ``clk`` side copies the count into a holding register
(``last_q``) and raises a request (``req_q``). The request crosses to
``pclk`` through a two-stage synchronizer. On the rising edge of the
synchronized request the ``pclk`` side loads HOLES (``holes_q``) from the
holding register and raises an acknowledge (``ack_q``), which crosses back
through a two-stage synchronizer. The ``clk`` side then drops the request,
and ``pclk`` drops the acknowledge. This is the four-phase handshake of the
configuration commit, run in the other direction. The holding register
changes only at a ``frame_done`` while the handshake is idle, or while the
``pclk`` side is in reset, so it is stable whenever ``pclk`` samples it.
HOLES takes all 25 bits at one ``pclk`` edge, and a read returns either the
old or the new count, never a mix of their bits.

The handshake takes under 10 ``pclk`` cycles plus a few ``clk`` cycles, and a
frame takes at least 528 ``clk`` cycles per region, so a frame never ends
while the previous count is still crossing. An assertion in ``fie_holes``
checks this at every ``frame_done``. The sign-off crossing check takes
``u_holes.req_q`` and ``u_holes.ack_q`` as synchronizers, and
``u_holes.last_q`` as data qualified by the synchronized request, which is
held while the request is high. ``presetn`` reaches the ``clk`` side through
the reset crossing, as it does for the configuration handshake.

The table counts the edges from ``frame_done`` to the first read that sees
the new count. A read captures its data in the setup phase, so it returns the
value that HOLES held just before the edge that samples its setup phase.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - edge
     - what happens
   * - ``clk`` edge that samples ``frame_done`` high
     - ``last_q`` takes the count and ``req_q`` rises, one ``clk`` cycle
       after ``frame_done`` rose
   * - 1st ``pclk`` edge after it
     - the request enters the synchronizer's first stage
   * - 2nd
     - the request enters the second stage
   * - 3rd
     - ``holes_q`` takes the new count. A read whose setup phase is sampled
       here still returns the old count.
   * - 4th
     - a read whose setup phase is sampled here returns the new count

We allow one more edge, for a request that rises too close to a ``pclk`` edge
for the first stage to settle. Counting from the rise of ``frame_done`` costs
no further edge. A ``pclk`` edge that falls in the ``clk`` cycle before the
request rises is followed 10 ns later by one that takes the request cleanly.
So a read whose setup phase is sampled at the 5th rising ``pclk`` edge after
``frame_done`` rises, or later, returns the new count, and an earlier read
returns the old or the new one.

The resets act on HOLES as follows.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - reset
     - HOLES and the reason
   * - both
     - Reads 0 until a frame completes. ``presetn`` clears ``holes_q``, and
       ``rst_n`` clears the count and the request.
   * - ``presetn`` alone
     - Reads 0 until the count of a frame that ends after the release lands.
       The ``clk`` side sees ``presetn`` through its own two-stage
       synchronizer and withdraws its request while the ``pclk`` side is in
       reset, since that side can neither take a count nor acknowledge it.
       So a frame that ends while ``presetn`` is low is not reported. The
       release also reaches the ``clk`` side two or three ``clk`` cycles late,
       and a frame that ends within that time is not reported either. A frame
       that runs through the reset goes on, and its count, which lives on the
       ``clk`` side, lands whole if the frame ends after the release.
   * - ``rst_n`` alone
     - Keeps its value, the count of the last frame that completed before the
       reset, because ``holes_q`` is on ``pclk``. The frame in progress is
       stopped without ``frame_done``, so its partial count is never sent,
       and the reset clears it.
   * - any, within 5 ``pclk`` cycles after ``frame_done``
     - With ``rst_n`` alone, HOLES may hold the old or the new count, since
       the reset can cut the handshake before or after ``pclk`` has loaded
       it. It is never a mix, because ``last_q`` holds data only and does not
       change during the reset. A reset that includes ``presetn`` leaves 0, as
       above.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - clock
     - period
     - drives
   * - ``clk``
     - 0.943 ns
     - both AXI4 managers, the sideband, the sequencer, the hole counter, all
       SRAMs and the tiles
   * - ``pclk``
     - 10 ns
     - the APB registers and the ``pclk`` halves of the configuration and
       hole count crossings

``clk`` and ``pclk`` are asynchronous. Only the configuration handshake, the
hole count handshake and the status synchronizers cross between them, and each
crossing is a level through a two-flop synchronizer (``fie_sync``) or data held
stable by its handshake.

Each reset passes a two-stage synchronizer (``fie_reset_sync``) in its own
domain and then acts synchronously on every control register. Registers that
hold data only have no reset. The minimum lengths (16 ``clk`` cycles for
``rst_n`` and 4 ``pclk`` cycles for ``presetn``), their derivation, and what a
reset of one domain alone does are given in the interface document (section
Resets).

There are two modes. In func, ``scan_en`` is 0. In shift, ``scan_en`` is 1 and
``clk`` and ``pclk`` each run at 100 MHz from the tester. All flops are scan
flops with synchronous resets, and the clock gates are ICGs whose test enable
is ``scan_en``. The shift constraints hold ``scan_en`` at 1 on the scan flops'
select pins and the tiles' ``scan_en`` pins, and leave the gates' test
enables free. In the kit's view of the ICG only the arc without a condition
passes a rising clock edge, and the timer disables that arc when SE or ENA is
held at 1, which would leave every register behind a gate untimed in shift.
The one gate on ``pclk`` has its checks on SE disabled in shift, because
``scan_en`` reaches it from ``clk`` and does not change while the mode holds.

Scan
~~~~

The flow swaps every flop for its scan twin right after the floorplan, and it
stitches the chains by location after the first global placement. The RTL ties
every ``scan_out`` low.

A tile has 2,557 flops in 8 chains, from ``scan_in[k]`` to ``scan_out[k]``.
Chains 0 to 4 hold 320 flops and chains 5 to 7 hold 319. The flops are sorted
by x and cut into eight strips, so that chain *k* lies over its own pins
(``scan_in[k]`` under column 4 *k* + 1, ``scan_out[k]`` over column
4 *k* + 2) as far as the flop density allows. Each strip is walked from the
south edge to the north edge in bands of six to ten rows, which keeps the scan
wire of a chain between 257 and 532 um. The store columns hold about 95 flops
each and the motion columns far fewer, so chains 4 to 6 lie one or two columns
west of their pins (run record "Tile scan chains and views with scan arcs").

Every tile chain ends in a lockup latch (DLLx1 on ``clk``) that drives
``scan_out[k]``. Tile chain *k* passes all sixteen tiles, and the clock
insertion delay differs from tile to tile. The latch is open while ``clk`` is
low, so it holds the last bit through the high phase and releases the new one
at the falling edge. The next tile's first flop then has half a period of
margin against the skew between the two trees. The latch adds no shift cycle,
so a chain shifts in as many cycles as it has flops. Because the bit cannot
leave the tile before the falling edge, ``scan_out`` has its own output budget
(section Budgets).

The top has 6,086 scan flops of its own. Placement stitches them along a
serpentine over 20 um bands across the whole L, one clock at a time, and cuts
them into chains of nearly equal length, chains 0 to 4 from the 5,658 ``clk``
flops and chain 5 from the 428 ``pclk`` flops (run records "Top scan chains
and setup repair" and "Top outline from the hardened tile"). Stitched before
the tree, most hops joined flops on different leaves of it, and 2,862 hold
delay cells sat on them. Once the tree is built, the chains are therefore
stitched again in clock-leaf order (``flow/mocoa_fie/scan_order.tcl``): the
leaves of each clock are taken along the same serpentine, the flops of a leaf
by nearest neighbour, and the order is cut into chains of the same lengths.
Where a hop leaves one leaf for another, a lockup latch (DLLx1) on the
launching flop's leaf holds the bit until the falling edge, so the hop has half
a period of hold margin against the skew between the leaves. The routed top
has 326 such latches, and 22 delay cells remain on scan hops (run record
"Top clock tree closure"). The latches add no shift cycle and do not invert,
so the lengths and polarities at the ports are unchanged. A synchronizer's
second stage always follows its first stage, with no latch between them,
because the first stage must feed the second stage alone, and no chain ends
on a first stage.

The top threads tile chain *k* from ``scan_in[6+k]`` through tiles 0 to 15 in
index order to ``scan_out[6+k]``. The half period that a lockup latch leaves
is too short for three kinds of hop: the hops from tile 1 to tile 2 and from
tile 7 to tile 8, which cross the memory block (about 280 um), the hops of
about 126 um between tiles side by side once the tiles' clocks differ by some
30 ps, and the path from tile 15 to ``scan_out`` against its output budget. On
the top's first clock tree the hop from tile 1 to tile 2 missed setup by 66.6
ps and the one from tile 11 to tile 12 by 34.9 ps (run record "Top clock trees
and routing"). So the top puts a plain flop on ``clk`` (DFFHQNx1) halfway
along every hop longer than 100 um and one more after tile 15, and each of
those hops gets a whole cycle. Only the three hops between tiles stacked in
one column (tile 4 to 5, 9 to 10 and 12 to 13) stay without one. Every tile
chain thus carries 13 retiming flops of the top. Each of them inverts like a
scan flop, and the tiles' part of every chain has an even number of flops, so
every tile chain inverts at the top's ports. ``scan_out[13:6]`` now leave from
these flops, and the functional constraints time them like any other output.
The chain lengths and polarities at the top's ports are given in the interface
document (section Scan).

We check the chains with a scan flush in the simulator, on the placed and on
the routed netlist of each level (``make scan-flush-fie_tile``,
``scan-flush-fie_tile-routed``, ``scan-flush-mocoa_fie`` and
``scan-flush-mocoa_fie-routed``). Each run traces every chain from port to
port on the layout, through buffers, inverters, lockup latches and, at the
top, the tiles, and stops on a fork, a dead end, a loop or a scan flop that is
on no chain. The simulator then shifts random bits through every chain at
100 MHz and compares what comes out one chain length later, inverted where the
chain inverts. At both levels, placed and routed, every chain returned its
bits with no mismatch (run records "Scan shift flush of the placed tile and
top", "First whole sign-off of the routed tile" and "Top clock trees and
routing"). Each run also has a fault case that must fail it. In the tile,
chains 2 and 3 are crossed at their 161st flop, and at the top, tile chain 3
skips tile 7. Both failed on every netlist, with mismatches on those chains
alone. The flush runs without cell delays, so it shows that the chains shift
as traced, not that the hops meet hold. Hold on the hops is timed in both
modes, since a scan input keeps its hold check whatever ``scan_en`` is.

Clock trees
-----------

Each level builds its clock trees after placement. The top sees a tile's tree
only through the tile's timing view, so it balances its own tree against the
delay that the view gives.

Tile tree
~~~~~~~~~

The tile's ``clk`` pin sits in the middle of the south edge, under column 16,
so the longest branch runs half the width and the whole height, about
32 + 48 um. The tree has 2,565 sinks: the 2,557 scan flops, 1,472 of them
behind the 32 store clock gates, and the 8 lockup latches. It is built from
LVT buffers (BUFx4 to BUFx12f, with BUFx12f at the root) and routed on M4 to
M6, with a skew bound of 20 ps and a slew aim of 40 ps at SS. The routed tree
has 150 buffers in four levels and 6,199 um of wire (run record "Tile clock
tree and routing").

After the tree the constraints are read again, so that every port delay counts
from the register at the mean clock arrival, and setup and hold are repaired
at the slow, typical and fast corners. Every input register has to hold its
data past a pin whose hold budget is 0 ps, against a clock that reaches it up
to 12 ps after the mean. Hold repair may therefore use the kit's delay cells
(HB1 to HB4), which the platform bars with the other fractional drives. They
cut the repair from 3.9% to 1.7% of the tile's area. The views written from
the routed tile then give the top the delay from the ``clk`` pin to the
registers as a table over the slew at the pin (the ``max_clock_tree_path``
arc).

Top trees
~~~~~~~~~

``clk`` reaches 5,762 flops (the top's 5,658 scan flops and the 104 retiming
flops of the tile chains), 16 clock gates, the 326 lockup latches of the
top's chains, the 16 tile clock pins and the 14 SRAM clock pins. ``pclk``
reaches 428 flops. Both trees are built from LVT buffers (BUFx4 to BUFx12f,
BUFx16f at the root) at a slew aim of 60 ps at SS, a skew bound of 30 ps and
leaf clusters of at most 40 um, and routed on M4 to M7. The ``pclk`` tree has
no macro behind it and needs no more than the slew steps at the end of this
section. On the ``clk`` tree the tiles, the SRAMs and the output port
registers are then placed on their aims by hand, after the tree is built and
again on the global routes (run record "Top clock tree closure").

A tile is one sink of the ``clk`` tree, with its registers behind a tree of
its own. The tree builder reads that tree's delay from the routed tile's view
at the slew of the tile's pin and balances the tile's registers, not the pin,
against the top's registers. Each tile ``clk`` pin gets a buffer of its own in
the channel just below it, so that the top's wires end in the channel and the
pin sees a sharp edge. Leaf buffers shared by two tiles had sat up to 75 um
from a pin, round the tile, and gave 80 ps of slew.

The SRAM clock pins are taken off the ``clk`` net while the tree is built.
Left on it, they would form a macro tree of their own, balanced apart from the
registers that drive the SRAM inputs. Each SRAM then gets a buffer of its own
beside its clock pin, since one SRAM's 25 fF on a shared tree net gave 166 ps
of slew.

The builder still leaves the tiles' registers up to 75 ps apart, the near
tiles early, so every tile and SRAM buffer is fed from the register tree by
hand. In each of three rounds the buffer moves to the net of the ungated
``clk`` tree within 40 um whose arrival brings it closest to its aim,
measuring the buffer and its wire as they stand. A tile's aim is its
registers (the arrival at its pin plus the delay from its view) at the mean
arrival of the top's ``clk`` flops. An SRAM's aim is its clock pin 50 ps
before that mean, because every SRAM input needs 50 ps of hold in the SRAM
views and the SRAM input paths have the setup to spare. Tree buffers that
drive nothing after the feeding are removed.

A register that gives data to an output port is clocked about 20 ps after the
registers' mean. The output budgets count from the register at the mean, and
the output's hold check charges the OCV of both clock paths, about 20 ps at
FF, without common-path credit, so a late launch buys that hold for setup
that the outputs have to spare. The output registers of one leaf net get a
clock buffer of their own (BUFx4) from that net. This took the delay cells on
output paths from 560 to 66. Input port registers stay at the mean. Moving
them earlier means one level up the tree, some 40 ps, too close to the 47 ps
that sign-off allows a port register, and a buffer back down from there left
them within 15 ps of where they were. Tried with an aim of 30 ps early, it
left more delay cells than the mean, 748 on input paths and 1,267 on logic
against 689 and 1,194 (run record "Top clock tree closure").

Two more steps hold the slew. A clock gate over 30 um from its driver gets a
buffer beside it (one gate had 93 ps of slew at its clock pin), and every tree
buffer with a clock pin over 55 ps at SS on its net is sized up, which leaves
room for the routed wires. Both run once, after the tree. Hold is repaired
with ``scan_en`` low, as sign-off holds it in each mode. The scan inputs keep
their hold checks whatever ``scan_en`` is, which is why the chains are
stitched in leaf order.

A designed trunk was tried in place of the builder's top levels: a root at
the port, one branch to a driver in the channel between each leg's two tile
rows, a driver over each tile column, taps for the top's registers with trees
of their own below them, and delay chains that brought every column and tap
to one aim. Four versions of it were routed, and none was carried on (run
record "Top clock tree closure"). Each buffer stage of the trunk costs about
30 ps at SS, so the tiles' registers came 30 to 60 ps later than on the
builder's tree. The estimates by which the chains were set moved by up to
25 ps between global and detailed routing, which left the tiles 25 to 33 ps
after the top's registers and 50 ps apart. The best version still needed
3,292 delay cells and failed flat timing by 18 ps at SS on input ports.

Clock targets
~~~~~~~~~~~~~

Each target below comes from a budget that the tree serves. The project's
clock check (``scripts/check_clock.tcl``, run by ``make check-clock``) reads
the clock reports of the routed tile and the routed top, one corner a session
on the extracted wires, and fails on any miss. It was seen to fail on its
fault case, a pair of reports that misses every target and lacks a corner at
each level. An arrival at the top's tiles is the arrival at the tile's pin
plus the delay from its view. The measured figures are from the routed
levels' clock reports (run record "Top clock tree closure").

.. list-table::
   :header-rows: 1
   :widths: 28 14 20 38

   * - target
     - limit
     - measured (SS, TT, FF)
     - budget
   * - tile: skew between registers, every corner
     - 25 ps
     - 11.3, 10.6, 11.2 ps
     - The tree is built to 20 ps, and more skew comes straight off the hold
       margin of the scan hops between gated store entries.
   * - tile: insertion delay at SS, latest register
     - 160 ps
     - 149.3 ps
     - The top balances its tree against the latency in the tile's views
       (128 to 160 ps over the pin slews that the view holds), and the
       routed tile must stay inside that table.
   * - top: skew between the ``clk`` registers that are not port registers,
       at SS
     - 60 ps
     - 58.0 ps
     - Sign-off holds every port register within 47 ps (5% of the period) of
       the registers' mean. An output register hangs 20 ps after its leaf, so
       its leaf must lie within 27 ps of the mean. A tree built about its mean
       may thus spread over about 2 x 27 ps, with a few ps for the routed
       wires.
   * - top: port registers against the registers' mean, every corner
     - within 47 ps
     - inputs -29.6 to +27.7 ps, outputs -28.6 to +40.1 ps at SS
     - Sign-off's own limit on a port register, checked here so that the
       figure is kept with the tree.
   * - top: mean arrival of the tiles' registers against the mean of the
       top's ``clk`` registers, every corner
     - within 30 ps
     - +8.1, +9.2, +10.3 ps
     - The S2 to in_reg path keeps 15% of the period, 141 ps, for
       uncertainty (28 ps), flop setup (about 40 ps), OCV (5% of about
       400 ps each way, 40 ps) and the skew between the levels, which leaves
       about 33 ps.
   * - top: spread of all tile registers' arrivals, every corner
     - 50 ps
     - 41.8, 40.4, 38.4 ps
     - Every tile must stand within the 30 ps of the line above. With the
       tiles' mean on the top's, they may spread over 60 ps. 50 ps leaves
       5 ps each way for the hold that flat timing finds 4 to 6 ps worse
       inside a tile than its view gives.
   * - top: lead of the SRAM clock pins on the registers' mean, at SS
     - 0 to 60 ps
     - 18.8 to 52.0 ps
     - Every SRAM input needs 50 ps of hold in the views, which a lead pays
       for, and a lag would add to. 60 ps is that hold with 10 ps of margin,
       taken from the SRAM input paths' setup.
   * - top: mean latency of the ``clk`` registers at SS
     - 400 ps
     - 357.3 ps
     - The OCV term of the S2 to in_reg budget above is 10% of the latency
       that the two levels do not share, so 40 ps allows 400 ps. The SoC
       must also match this latency at the macro's pins (integration notes,
       section Clocks).

``pclk`` has no target. Its APB budgets are 4 ns of a 10 ns period, and its
tree of 428 flops reaches them at 207 to 238 ps at SS.

The slew at the clock pins is a sign-off check, at most 60 ps at TT. It reads
28.7 ps in the tile (run record "First whole sign-off of the routed tile") and
41.3 ps at the top (run record "Top clock tree closure").

Floorplan
---------

Tile
~~~~

The tile is sized from its first synthesis: 9,880 cells in 1,589 um2, of
which 2,557 are flops (run record "First synthesis of the tile and the top").
The layout swaps every flop for its scan twin, an SDFHx1 of 1.350 x 0.270 um
(25 sites), which adds 0.073 um2 a flop. The cells then need 1,775 um2, and a
core of 3,061 um2 at the target of 58%.

The width follows from the slices. Each slice column *k* (0 to 31) carries
record bits 2 *k* and 2 *k* + 1, because one bit alone would get 1.0 um, less
than a scan flop. A column must take one scan flop in every row with room for
the bit's logic beside it, and we give it 37 sites (1.998 um), which leaves 12
sites next to the flop. The height then follows from the area.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - quantity
     - value
   * - site and row
     - 0.054 x 0.270 um
   * - slice column, 37 sites
     - 1.998 um
   * - core width, 32 columns
     - 63.936 um
   * - core height, 3,061 / 63.936 = 47.87 um, in whole rows
     - 177 rows, 47.790 um
   * - core area
     - 3,055 um2
   * - utilization after synthesis, 1,775 / 3,055
     - 58.1%
   * - die, with a ring of 0.54 um (two rows) for the pins
     - 65.016 x 48.870 um
   * - aspect, 65.016 / 48.870
     - 1.33

After placement, with taps, repair buffers, the ``scan_en`` tree and the
lockup latches, the cells cover 1,847 um2, about 60.5% of the core (run record
"Tile scan chains and views with scan arcs"). The clock tree and the hold
cells take that to 63.5% in the routed tile (run record "Tile clock tree and
routing"). The plan had sized the tile at 82.944 x 59.400 um from its estimate
of 22,000 cells. The built tile has 64% of that area (section Cells).

Rows are counted from the south edge of the core, so row *r* lies at
y = 0.54 + 0.27 *r* um, and column *k* starts at x = 0.54 + 1.998 *k* um.
The sliced registers stand as follows.

.. list-table::
   :header-rows: 1
   :widths: 24 14 16 46

   * - slice group
     - columns
     - rows
     - registers of column *k*
   * - input registers
     - 0 to 31
     - 0 to 7
     - ``bc_a0``, ``bc_a1``, ``bc_b0``, ``bc_b1`` of bit 2 *k* in rows 0 to 3,
       then of bit 2 *k* + 1 in rows 4 to 7
   * - store band of bit 2 *k*
     - 0 to 22
     - 56 to 87
     - entries 0 to 15 of store A, then of store B, one a row
   * - store band of bit 2 *k* + 1
     - 0 to 22
     - 88 to 119
     - the same
   * - output registers
     - 0 to 15
     - 175 and 176
     - ``px_data`` bits 2 *k* and 2 *k* + 1

Columns 0 to 22 carry the color and depth bits 0 to 45. Columns 23 to 31
carry the motion bits 46 to 63, which only the scaler reads, so they hold
input registers only. The store bands are centred in the height, and the
output registers take the two top rows under their pins. Column 15 carries
``px_data[31:30]``, so every output bit sits over the record bit of the same
number. In each row a register takes the westmost free place of its column.
The sliced registers fill 74 of the 177 rows of a color column, at 25 of its
37 sites. The slice script places and fixes them first, and the logic is
placed around them. In the routed tile every one of them must lie inside its
slice.

The floorplan places the taps on column edges only, at both ends of every row
and at the west edge of column 16. Every cell is then within 16 um of a tap,
and every slice keeps room for a whole flop in each row. The stock tap
placement, at a fixed step, put taps 11 to 24 sites into a column, where a
25-site flop fits on neither side (run record "Tile floorplan and slices").

Pins are on M5, centred in their column on every other track. A column is
about 41 tracks of 0.048 um wide, and the busiest ones (columns 30 and 31)
take 20 pins each.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - place
     - pins
   * - south, column *k*
     - bits 2 *k* and 2 *k* + 1 of ``bc_a0``, ``bc_a1``, ``bc_b0`` and ``bc_b1``
   * - south, column 4 *k* + 1
     - ``scan_in[k]`` as well
   * - south, columns 0 and 1
     - ``rst_n``, ``scan_en`` and ``cfg_threshold``
   * - south, column 16
     - ``clk``, in the middle, which gives the tile's clock tree its shortest
       longest branch
   * - south, columns 29 to 31
     - the fields that the scaler reads, next to the motion columns:
       ``cfg_phase``, ``bc_row``, ``bc_pair``, ``bc_present``, ``tile_x``,
       ``tile_y``, ``bc_valid``, ``bc_first`` and ``bc_last``
   * - north, column *k* < 16
     - ``px_data`` bits 2 *k* and 2 *k* + 1, and ``px_valid`` in column 15
   * - north, column 4 *k* + 2
     - ``scan_out[k]``

The power grid has rails on M1 and M2 along the rows, M5 straps on every third
column edge and M6 straps at a pitch of 5.4 um. The power pins lie on the M6
straps, where the top reaches them from M7. Signals route on M2 to M6.

Top
~~~

The top is an L whose northeast quarter is cut out for the display
compositor's scaler. It is derived from the views placed in it: the tile
(65.016 x 48.870 um), the window SRAM fakeram_256x64 (16.72 x 42.0 um), the
output SRAM fakeram7_64x256 (33.25 x 46.8 um), channels of 11.88 um (44 rows)
under the 12 um limit, and the room that the top's own cells need (run record
"Top outline from the hardened tile"). The first top floorplan (run record
"Top floorplan from the first tile views") had kept the plan's 684 x 300 um
L, drawn for a tile of about 84 x 60 um, and its standard cells filled 4.2%
of its free rows.

.. code-block:: text

   255.150 +------------------------------+---------+
           | NW leg: tiles 10 to 15,      | north   |
           | 3 x 2                        | corridor|   notch, no pins
   127.575 +-------------+----------------+---------+---------+----------------------+
           | SW leg:     | window SRAMs: frame A    | output  | SE leg: tiles 2 to 7,|
           | tiles 0, 1, | above the street,        | SRAMs   | 3 x 2                |
           | 8, 9, 2 x 2 | frame B below            |         |                      |
         0 +-------------+--------------------------+---------+----------------------+
           0          146.232                    267.192   314.496             534.384

The height comes from the tile rows. Every row has a broadcast channel below
it and a pixel channel above it, and the die edges count as channels, so four
rows and five channels give 4 x 48.870 + 5 x 11.880 = 254.880 um. That is an
even number of rows (944), which would put the notch edge on a row boundary
and cut the rail along it off from the grid east of the notch. One more row
makes the height 255.150 um, and the notch edge at y = 127.575 um falls in the
middle of a row and in the channel between the second and third tile rows.
The SE leg then has 6.075 um above its upper row for its 99 pixel wires.

The width comes from the south half, which holds the most in one row. Going
east along the south edge:

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - item
     - width (um)
     - what sets it
   * - west margin
     - 4.320
     - 115 west pins with their jogs to the channels and their port buffers
   * - SW leg, two tile columns
     - 141.912
     - 2 x 65.016 + 11.880
   * - gap to the window SRAMs
     - 2.160
     - two halos of 1 um, with no row between
   * - window SRAMs, three pairs
     - 118.510
     - 6 x 16.72, three pin channels of 4.61 and two back gaps of 2.18
   * - corridor strip
     - 12.224
     - collector and write manager, a 2.7 um band of hold cells along the
       output SRAM pins, two halos
   * - output SRAMs, one above the other
     - 33.250
     - one SRAM width
   * - gap to the SE leg
     - 2.120
     - two halos, up to the tile grid
   * - SE leg, three tile columns
     - 218.808
     - 3 x 65.016 + 2 x 11.880
   * - east margin
     - 1.080
     - one halo, up to an even number of sites so that the notch corner lies
       on a site
   * - total
     - 534.384
     -

The north half is half as wide, 267.192 um. The NW leg takes 218.808 um from
the same west margin, which leaves a north corridor of 44.064 um. Its load is
small (the NW branch of 297 nets up and the NW pixel return of 198 nets
down), so the south half sets both widths. The outline is 534.384 x
255.150 um less the notch from (267.192, 127.575), 102,261 um2.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - macros
     - lower left corner (um), R0 unless noted
   * - tile rows
     - y = 11.880, 72.630, 133.380 and 194.130 (pitch 60.750)
   * - SW leg: tiles 0 and 1 (lower row), 9 and 8 (upper row)
     - x = 4.320 and 81.216
   * - SE leg: tiles 2 to 4 (lower row), 7 to 5 (upper row)
     - x = 314.496, 391.392 and 468.288
   * - NW leg: tiles 10 to 12 (lower row), 15 to 13 (upper row)
     - x = 4.320, 81.216 and 158.112
   * - window pairs 0, 1 and 2, even SRAM (MY) and odd SRAM
     - x = 148.392 and 169.722, 188.622 and 209.952, 228.852 and 250.182;
       frame B at y = 17.280, frame A at y = 73.440
   * - output SRAMs 0 and 1, pins facing west
     - x = 279.126, y = 12.960 and 73.440

Tile origins step on a grid of 0.432 um (whole sites and whole M5 tracks), so
the tiles' pins land on the top's tracks, and SRAM origins on a grid of
2.16 um (whole rows and M4 tracks). Columns are 76.896 um apart and rows
60.750 um, which leaves 11.88 um between neighbours in both directions.
Tiles 0 to 7 drain into output SRAM 0 and tiles 8 to 15 into SRAM 1, and
consecutive tiles are neighbours wherever the memory block allows, to keep the
hops of the tile scan chains short. Only the hops from tile 1 to tile 2 and
from tile 7 to tile 8 cross the memory block.

The channel between the two lower tile rows (y = 60.75 to 72.63) runs on from
the SW leg through the memory block and the corridor into the SE leg. Frame B
of the window stands below it and frame A above it, and the two output SRAMs
stand on either side of it, so it serves as a street for the group mux, S1
and the branch registers. In each pair the even SRAM is mirrored, so that the
pin edges of both face one pin channel, and the pairs stand back to back. The
16.28 um under frame B take the AXI pin registers and the read manager. The
window SRAMs block only M1 to M4, so the top's signals cross them on M5 to M7.

Every SRAM input needs about 50 ps of hold in these views, three to five delay
cells. A window pin channel faces 148 inputs in each frame row (64 data, 8
address, ``ce`` and ``we`` of each SRAM), 32 to 54 um2 of delay cells, and its
two halos and about 2.5 um of rows (107 um2) hold that at 30 to 50%. The 264
inputs of each output SRAM take 116 to 193 um2 in all, which go into the
2.7 um band along their pin edges (253 um2). Soft blockages keep these hold
rooms free of other logic. The tile channels get soft blockages too, so that
the placer's logic settles in the memory block and the corridors, while repair
can still buffer the long wires in the channels. In the built top the SRAM
clocks lead the registers instead (section Clock trees), and only 28 SRAM
inputs take delay cells.

Each branch of the broadcast runs along the channels of its leg, and the
pixel wires return through the channel above each row. An 11.88 um channel has
247 tracks of M4 and 185 of M6 (432 on the two upper horizontal layers).

.. list-table::
   :header-rows: 1
   :widths: 46 30 24

   * - channel
     - nets
     - of 432 M4 and M6 tracks
   * - below the lowest row of a leg
     - 297 broadcast
     - 69%
   * - between two rows of three tiles
     - 297 + 3 x 33 pixels = 396
     - 92%
   * - between two rows of two tiles (SW)
     - 297 + 2 x 33 = 363
     - 84%
   * - above the highest row of a leg
     - 99 pixels
     - 23%

The busiest channels need M2 as well. A trial global route of the placed
top had no overflow and left 11 gcell edges one track over the router's
reserve, none over the real capacity (run record "Top outline from the
hardened tile"). The routed top has no overflow and no marker from the
detailed router (run record "Top clock trees and routing").

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - edge
     - pins
   * - south
     - 610 pins on M5, in groups two tracks (0.096 um) apart: the 303 of the
       AXI read channel from x = 148.4 to 229.6 um under the window, ``clk``
       at 230.028 and ``rst_n`` at 230.22 um, and the 305 of the write
       channel from x = 230.7 to 293.3 um
   * - west
     - 115 pins on M4: ``pclk``, ``presetn``, APB, sideband, ``scan_en``,
       ``scan_in`` and ``scan_out[5:0]`` (107 pins) from y = 2 to 125.6 um,
       facing the SW leg, and the tile chain outputs ``scan_out[13:6]`` above
       the highest tile row, where the chains leave tile 15
   * - north, east and the notch edges
     - none

The power grid has rails on M1 and M2, M5 straps every 5.4 um and M6 straps
every 10.8 um, which leaves most M6 tracks of the channels to the broadcast.
M7 straps every 10.8 um cross the tiles and pick up the tiles' M6 straps, and
M8 and M9 straps every 10.8 um carry the current over the whole L, with the
supply pins on M9. At 21.6 um the memory block's 60 mW of SRAMs dropped VDD by
3.23%, over the top's 2.5% (run record "Top whole sign-off"). The M8 and M9
straps of the two rails stand 1 um apart, as the wide-metal rule asks, and the
core's straps stop 1 um short of the tiles, so that the signals leaving a
tile's pin strip on M5 do not end beside a strap end. The SRAMs' M4 supply
rails are joined to the grid by M5 straps every 2.16 um over each SRAM. The
top routes signals on M2 to M7 and over the tiles on M7 only, which leaves M5
open over the tiles' pin strips.

After placement the top's standard cells cover 4,934 um2 of 33,970 um2 of free
rows (14.5%). Most of the area beyond the first floorplan's is repeaters on
the broadcast, since the branch registers sit by S1 near the inner corner and
each of the 891 branch nets crosses its whole leg. The densest place is the
street between the window frames, at 70%. The north corridor stands nearly
empty at 3.4%, but it follows from the south half and can only shrink with
it. Since the SRAM inputs take few delay cells, narrower window pin channels
are where the south half could give up width.

Budgets
-------

Timing
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - path
     - budget at SS
   * - register to register
     - (943 - 28 ps uncertainty - about 40 ps scan flop setup) / 1.05 OCV
       = 833 ps of logic and wire, about 830 ps
   * - window read to S1
     - 240 ps SRAM clock-to-output, then the group mux and the wire to S1
       within the 830 ps
   * - AXI pin to pin register
     - (943 - 470 - 28 - 40) / 1.05 = 386 ps
   * - sideband pin to pin register
     - (943 - 330 - 28 - 40) / 1.05 = 519 ps
   * - APB pin to pin register
     - (10,000 - 4,000 - 28 - 40) / 1.05, about 5.6 ns
   * - S2 to the tile pin
     - 60% of the period, 566 ps, in the top
   * - tile pin to in_reg
     - 25%, 236 ps, in the tile
   * - margin of the S2 to in_reg path
     - 15%, 141 ps, for uncertainty, setup, OCV and the skew between the
       top's and the tile's clock trees
   * - out_reg to the ``px_data`` pin
     - 25%, 236 ps, in the tile
   * - ``px_data`` pin to the collector register
     - 60%, 566 ps, in the top
   * - depth update
     - one cycle from registered splats: 16-bit compares with the stored
       splat, select, clock gate enable and write

The tile is therefore constrained with an input delay of 0.60 x 943 = 566 ps
on its broadcast, configuration, reset and scan inputs, and an output delay of
0.75 x 943 = 707 ps on ``px_valid`` and ``px_data``. ``scan_out`` gets an
output delay of 25% (236 ps) instead. Its lockup latch releases the bit at the
falling edge, at 471.5 ps, and the pixel budget would want it by 236 ps, a
quarter period before the latch opens. With 25% the tile keeps three quarters
of the period, and the top's wire and the next tile's first flop share the
last quarter. Every AXI, sideband and APB port of the top is registered next
to its pin.

Both levels have been placed at the slow corner, with ideal clocks, the 5%
derates and 28 ps of setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 36

   * - run record
     - setup WNS
     - hold WNS
     - closest path
   * - Tile placement at the slow corner
     - +42.6 ps
     - -6.9 ps
     - the scaler's 9 x 9 motion product, 18 cells
   * - Tile scan chains and views with scan arcs
     - +35.0 ps
     - -9.0 ps
     - the same product, whose first flop now also drives a scan input
   * - Top placement with repair and the tile views
     - +84.1 ps
     - not read
     - the sequencer's region spacing count
   * - Top scan chains and setup repair
     - +75.5 ps
     - not read
     - logic of the read manager
   * - Top outline from the hardened tile
     - -2.2 ps
     - not read
     - the tile chain hop from tile 7 to tile 8

Setup TNS is 0 in the first four runs and -5.1 ps in the last. The last run of
the top already used views written from the routed tile, and on the placed
tile's views the same outline placed at +79.8 ps. In the tile the latest clock
gate enable of the depth update arrives at 718 ps and meets its check with 135
ps to spare, so the update closes against the slices. The tile's scan outputs
meet their budget with 109.7 ps to spare, and with the pixel budget they had
missed by 353.9 ps. The tile's hold misses lay at its input pins, from the
budget of 0 ps there, and hold repair after the clock tree took them up
(section Clock trees).

At the placed top the closest paths were the two tile chain hops that cross
the memory block, from the lockup latch of tile 1 to tile 2 and of tile 7 to
tile 8. They ran about 340 um through seven buffers in half a period and read
+16.8 ps on the wires of a trial global route. On the first clock tree this
hop and one between tiles side by side missed setup, so every hop over 100 um
now has a retiming flop of the top and a whole cycle, and ``scan_out[13:6]``
leave from such flops, which the functional constraints time (section Scan).

Both levels are routed and have been taken through the whole sign-off, the
tile in the run record "First whole sign-off of the routed tile" and the top
in the run record "Top whole sign-off". The verdicts and the routed figures
are in those records and in the README's table of targets. The top's figures
rest on the typical-only SRAM views and are estimates.

Flat timing
~~~~~~~~~~~

Each level's own run sees the other only through a model. The tile is timed
against its port budgets, and the top against the tile's timing views. The
flat run (``make flat-timing-mocoa_fie``, ``flow/mocoa_fie/flat_timing.tcl``)
reads the routed top's netlist and parasitics, the routed tile's netlist, and
the tile's parasitics into each of the sixteen tile copies, and times the
whole macro in one corner and mode per session (func and shift, at SS and
FF). It adds three checks that neither level's run makes:

* the paths inside every tile, clocked by the top's real tree through the
  tile's own,
* the wires on the tile pins, from the top's registers to the tile's and
  back, with both trees in place,
* the scan hops between tiles and to the retiming flops.

The run fails on negative setup or hold slack, and on any net that has a load
but no parasitics, since its figures would then not be those of the layout.
It was seen to fail on two bad inputs: the top's netlist with its hold cells
made plain buffers, and the tile's parasitics cut short. On the routed design
the closest setup path lies inside the tiles, from the scaler's product to the
enable of a store clock gate, and so does the closest hold end since the top's
hold was repaired to 10 ps (run record "Flat timing of the routed
hierarchy").

IR drop
~~~~~~~

The static IR drop must stay within 3% per rail, and the drops of the two
levels add. We give 0.5% to the tile and 2.5% to the top (3.5 mV and 17.5 mV
at 0.7 V). The tile's own grid is short and dense, and a block's own drop on
this kit has read about 0.2%. The top carries the current of everything on its
grid: 60 mW of SRAMs (12 x 4 mW + 2 x 6 mW, the requirement's figures) in
about 0.02 mm2 at the inner corner, its own logic, and all sixteen tiles. The
tiles' power comes from the sustained workload run of the testbench, and the
top's IR analysis applies each tile's power at that tile's supply pins.
Without the tiles the top's figure would leave out most of the current.

Sign-off adds to each SRAM's 4 mW or 6 mW the power of its Liberty view on the
workload, about 3 mW, which is almost all the clock energy of the view. The
requirement's figure already stands for the whole active SRAM, so the SRAMs
count twice. The top's 188.9 mW at TT is therefore 42.0 mW (22%) above the
146.9 mW that the SRAMs counted once give, and its drops of 2.22% (VDD) and
2.24% (VSS) are 0.16 points above the 2.07% and 2.08% that the same grid gives
with each SRAM at the requirement's figure alone (``make ir-sram-estimate``,
run record "Release 1.0.1 from a clean checkout"). The drop falls less than
the power, because the worst points are clock buffers in the logic area. The
budgets and the locked limits are kept as they are, and the signed-off drops
are pessimistic by that much.

The sum is checked per rail by ``scripts/check_ir_sum.tcl``
(``make check-ir-sum``), which runs after both whole sign-off runs. It adds
each level's worst drop from its own run and fails above 3%. It also fails
when the top's run did not pass its levels check, since the top's run then
counts the tiles at no power and its drop reads low. The sum takes the
tile's worst point to lie under the top's worst point, the worst case that can
occur. The check was seen to fail on its fault case. The tile reads 0.46% on
VDD and 0.43% on VSS (run record "First whole sign-off of the routed tile").

Cells
~~~~~

The first synthesis gave 9,880 cells per tile and 14,880 for the top's own
logic, with every RTL register kept under its own name (run record "First
synthesis of the tile and the top"). With sixteen tiles the design is about
173,000 cells, against the plan's estimate of 366,000. Later changes to the
top's RTL moved its count by a few cells (14,867 in the run record "Top
outline from the hardened tile"). The tile's store was later rewritten with
each entry a register of its own, and the placed and routed tile came out the
same (run record "First whole sign-off of the routed tile").

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - part
     - plan
     - first synthesis
   * - one tile
     - 22,000
     - 9,880 (2,557 registers)
   * - sixteen tiles
     - 352,000
     - 158,080
   * - the top's own logic
     - 14,000
     - 14,880 (6,085 registers)
   * - total
     - 366,000
     - 172,960

The top came out near its estimate and the tile at 45% of it. The estimate
had the tile's register count about right (about 2,600 against 2,557), but it
put about 7.5 cells of logic beside every register, and synthesis needs 2.9.
Most of a tile is the depth stores, with 1,504 of its 2,557 registers, and a
store bit needs little logic. Each entry is written through its own clock
gate, so no bit needs a hold multiplexer, and the even and odd splat are
compared once per source in the scaler rather than in each of the 16 entries.
Counted by the input cone of each register group in the synthesized tile, the
stores take about 3,000 cells (about two a bit, for the choice of splat and a
share of the depth compares), the scaler's eight products about 1,700, the
drain read of both stores about 800, and the blender's products, sum and
output select about 1,500. The cells are also larger on average than assumed
(0.161 um2 against 0.13 um2), because flops are 26% of them rather than 12%,
so the tile's cell area is 56% of the plan's.

Placement adds port buffers, repair buffers, the ``scan_en`` tree and the
lockup latches, and the placed tile has 10,405 cells. The clock tree, hold
repair and routing bring the routed tile to 11,249 cells, 638 of them hold
cells, without fill and taps (run record "Tile clock tree and routing", on the
layout of the run record "First whole sign-off of the routed tile").

SLVT cells may make up at most 32% of the cells, and LVT is unrestricted.
Synthesis used none, and the placed tile has 404 (3.9%), all from the repair
after placement. The routed tile has 509 of 11,249 (4.5%). The share is
checked on the routed netlists by ``scripts/check_slvt.tcl``
(``make check-slvt``), which counts the SLVT cells per level and over the
whole macro, each tile copy counted sixteen times, and fails above 32%. Fill,
tap and decap cells are not in these netlists. The check was seen to fail on
its fault case.

The plan's hold delay cells at the SRAM inputs, about 4,000, were not needed,
because the SRAM clocks lead the registers (section Clock trees). Repaired to
10 ps on the extracted wires, the routed top first had 6,635 delay cells,
2,862 of them on scan hops (run record "Top clock trees and routing"). With
the chains stitched in clock-leaf order and the output registers clocked
late, it has 3,156: 1,194 on logic between the top's registers, 882 on the
tile pins, 689 on input ports (601 of them on the AXI read data), 303 on SRAM
inputs, 66 on output ports and 22 on scan hops. The top's routed cells number
33,820, and 3,838 of them (11.3%) are SLVT, 5.6% over the whole macro (run
record "Top clock tree closure").

Tile count
----------

The engine has 16 tiles. The requirement accepts 12 to 16 once trial
synthesis gives the area, and asks for about 366,000 cells in all. With the
measured tile, 16 tiles give about 173,000 cells and 12 would give about
133,000. Sixteen is the top of the accepted range and the count nearest the
required total, so the tile count stays at 16. No function was added to make
up the difference and none was cut. The design holds the units that this
specification describes and no others.

Throughput scales with the tile count. 16 tiles make 256 pixels per 528
cycles (514 Mpixel/s), and 12 tiles would make 192 (386 Mpixel/s). A 12-tile
engine would also need regions of 16 x 12 pixels, frame heights programmed in
12-row units and its own output mapping. It is not built.

ECO of release 1.1
------------------

Release 1.1 adds HOLES (section Hole count) as a functional ECO on the routed
top of release 1.0.1. The tile, the top's released sources and its layout
stages are unchanged, so make still rebuilds release 1.0.1 exactly
(``make check-release-1.0.1`` compares both levels' layouts with the sums of
that release). The RTL, model and testbench changes are the patch
``eco/holes.patch``, which make applies to a copy of the released sources in
``build/eco/tree``. That copy is synthesized as the released top is, and its
netlist is the ECO's.

Netlist
~~~~~~~

The synthesized netlist has no scan, so a target netlist is made from it
first (``eco/target.tcl``). Every register of the released top keeps the
master that the layout gave it, the lockup latches and the tile chain
retiming flops come back under their names, and every scan pin is wired to
the source that it has in the released top, read from the routed database
(``eco/scan_view.tcl``). New flops become SDFH flops with their scan input
open. Combinational cells and nets are renamed, so that only registers,
clock gates, latches and blocks pair with the layout by name. Three
registers that synthesis named after another cell kind take their released
names.

The router's netlist step then brings the target into the routed top. It
keeps every cell whose function still serves and builds the fan-in cones of
the new and changed registers. With the target of the released RTL it changes
nothing, which shows that the target reproduces the released netlist. With
the patched RTL it plans:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - change
     - count
   * - cells added
     - 470, of them 92 flops: 64 on ``clk`` (8 flags, the sent flag, 25
       count, 25 holding, the request, and two synchronizers of two stages)
       and 28 on ``pclk`` (25 HOLES, the acknowledge and one synchronizer)
   * - cells removed
     - 59, the released read multiplexer of PRDATA and PSLVERR
   * - nets whose pins change
     - 931, among them the 256 ``axi_wdata`` nets that the comparators load

Placement
~~~~~~~~~

Every released cell is locked, and only fill gives way. Left beside their
logic, the hole count's cells went into the channel between the first two
tile rows, which the released wires already fill, and a trial route left
4,898 violations there. The new cells are therefore placed in three boxes.

.. list-table::
   :header-rows: 1
   :widths: 20 35 45

   * - cells
     - box (um)
     - why
   * - ``clk`` side of the count
     - x 292 to 340, y 0.5 to 11.4
     - the strip below tile 2, beside the ``wdata`` pin registers, at 8 to
       28% use
   * - ``pclk`` side
     - x 95 to 140, y 0.5 to 11.4
     - the strip below tile 1, under the APB registers, at 3 to 7% use
   * - read multiplexer
     - the middle 80% of the removed cells' spread (about x 156 to 173,
       y 62 to 67)
     - beside the configuration registers that it reads, so that only its
       outputs cross the junction of the tile channel and the gap beside
       tile 1
   
A cell belongs to a box when it feeds that box's registers. The netlist
step's own inverters join the box of most new cells on their nets. Within its
box a cell is drawn thirty times to the mean place of the pins on its nets,
and the legalizer then takes it to the nearest free site. With the read
multiplexer west of that junction a trial route left 33 violations there,
and none once it took the removed cells' place.

Clocks and scan
~~~~~~~~~~~~~~~

Each new flop goes onto the nearest leaf of the register tree of its clock,
with at most four new flops on one leaf. The nets of the port registers, the
tiles and the SRAMs are balanced to other latencies and are not used. The
tree is not rebuilt, so the skew of the registers off the ports must stay
within its 60 ps (section Clock targets).

The 64 ``clk`` flops join chain 1 as one run, between two released flops on
one leaf, and the 28 ``pclk`` flops join chain 5 the same way, each run in
nearest-neighbour order. Chain 1 grows from 1,132 to 1,196 flops and chain 5
from 428 to 456. No chain ends on a synchronizer's first stage.

Routing, repair and fill
~~~~~~~~~~~~~~~~~~~~~~~~

The changed nets are routed incrementally with the released top's layers
(signals M2 to M7, clocks M4 to M7). The released wires are kept, and the
global router gets no track reserve, since those wires already stand where
the detailed router put them. Repair then works on the extracted wires with
every released cell locked and kept (``dont_touch``), so that only the ECO's
cells are sized and moved. Hold is repaired to 10 ps, as in the released top,
and setup to 20 ps, so that a released net that gained a load gets a buffer in
front of that load. Fill is laid again over the free sites.

Timing plan
~~~~~~~~~~~

The new paths are short. The comparators take the ``wdata`` pin registers to
the flags in one cycle, the count adds at most 8 to 25 bits, and the
crossing to ``pclk`` is bounded to one ``clk`` period like the configuration
crossing. ``axi_wready`` gains one flop load beside the released write
manager's. Each path must meet setup at SS and hold at FF by the router's
timer after repair, in both modes, before sign-off runs.

Frozen check and goals
~~~~~~~~~~~~~~~~~~~~~~

The ECO has its own sign-off configuration (``signoff/mocoa_fie-eco.toml``)
with the same locked limits. Its frozen check starts from the routed top of
release 1.0.1 and keeps the ports, pin shapes, pin order, outline and the
place of every released cell. The 59 removed cells are listed as the
exception, with the reason that the new multiplexer replaces them. The goals
on the check's figures come from the plan above:

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - figure
     - at most
     - from
   * - cells added
     - 800
     - 470 from the netlist step and up to 330 repair and hold cells
   * - cells removed
     - 59
     - the released multiplexer
   * - cells moved
     - 0
     - every released cell locked
   * - cells resized
     - 0
     - every released cell kept
   * - nets rerouted
     - 2,000
     - the 931 nets whose pins change and about as many released nets that
       the router moves aside

Spare cells and REVISION of release 1.2
---------------------------------------

Neither level of releases 1.0.1 and 1.1 holds a spare cell, so a fault found
after the base layers are made would need a new base. Release 1.2 adds spare
cells to the tile and to the top, and a REVISION register that tells the
software which metal revision it runs on. Later fixes can then be made on the
metal and via masks alone. Both are an all-layer ECO on the routed layouts of
release 1.1: the tile, which 1.1 left as it was, and the ECO'd top. Make still
rebuilds releases 1.0.1 and 1.1 exactly, and checks them against the sums of
their layouts.

Kinds and counts
~~~~~~~~~~~~~~~~

Spares come in clusters of 20 cells, the same at both levels. The kinds are
those that a metal fix of this design would need, in the drive strengths that
synthesis uses, so that a fix behaves like the logic around it.

.. list-table::
   :header-rows: 1
   :widths: 18 30 8 44

   * - kind
     - cell
     - count
     - use in a fix
   * - ``nand2``
     - ``NAND2x1_ASAP7_75t_R``
     - 2
     - gating, decode
   * - ``nor2``
     - ``NOR2x1_ASAP7_75t_R``
     - 2
     - gating, decode
   * - ``inv``
     - ``INVx1_ASAP7_75t_R``
     - 2
     - polarity, a multiplexer's select
   * - ``aoi21``, ``oai21``
     - ``AOI21x1_ASAP7_75t_R``, ``OAI21x1_ASAP7_75t_R``
     - 1 each
     - set and clear terms of a held flag
   * - ``aoi22``, ``oai22``
     - ``AOI22x1_ASAP7_75t_R``, ``OAI22x1_ASAP7_75t_R``
     - 1 each
     - two-term selects
   * - ``xor2``
     - ``XOR2x1_ASAP7_75t_R``
     - 1
     - compares, a count bit
   * - ``ao22``
     - ``AO22x1_ASAP7_75t_R``
     - 1
     - a 2:1 multiplexer with an ``inv`` on the select (the kit has no
       multiplexer cell)
   * - ``buf``
     - ``BUFx2_ASAP7_75t_R``
     - 2
     - a long wire or a load split
   * - ``delay``
     - ``HB1xp67_ASAP7_75t_R``
     - 2
     - hold on a new path, since a metal fix cannot add a hold cell
   * - ``flop``
     - ``SDFHx1_ASAP7_75t_R``
     - 2
     - a new register bit, the scan flop that the design uses
   * - ``tielo``, ``tiehi``
     - ``TIELOx1_ASAP7_75t_R``, ``TIEHIx1_ASAP7_75t_R``
     - 1 each
     - the cluster's own input ties, and a constant for a fix

The flops are a tenth of each cluster. The counts per level are set by where
the clusters must stand (next section) and by the share of the level's routed
standard cells (fill, decap and tap cells left out), which must lie between 1%
and 2%.

.. list-table::
   :header-rows: 1
   :widths: 22 18 20 20 20

   * - level
     - clusters
     - spare cells
     - spare flops
     - share of the routed cells
   * - ``fie_tile``
     - 8
     - 160
     - 16
     - 1.42% of 11,249
   * - ``mocoa_fie``
     - 33
     - 660
     - 66
     - 1.92% of 34,441

Distance to a spare flop
~~~~~~~~~~~~~~~~~~~~~~~~

A fix that needs a new register takes a spare flop and wires it to the logic
that it serves, so every register of a level must have a cluster with a flop
within reach. We give the wire between a register and the spare a tenth of
the period at 1.06 GHz (94 ps at the slow corner), which leaves the rest of
the cycle to the fix's logic, the flop and the clock's margins. Driven by the
spare flop's output or an x1 spare gate, which give about 6.6 ps per fF at
the slow corner, a wire of 0.173 fF and 32.3 ohm per um (the platform's
signal estimate) reaches 70 um in 94 ps. A fix's route at the top goes round
tiles and SRAMs and through busy channels, so we allow half as much again for
detours. The limit is therefore 47 um, measured from a register to the
nearest spare flop in Manhattan distance, at both levels.

The sites are chosen by ``eco/spare_sites.py`` from the routed layouts of
release 1.1, and written with each cluster's kinds and counts to
``eco/spares.json``, which the script generates and the project commits.

* The tile has no macros and its logic fills the core, so its clusters stand
  on a regular grid of 4 x 2, at pitches of 16.3 um and 24.4 um. The farthest
  register is 20.1 um from a site.
* At the top the logic lies in the channels and strips between the tiles and
  SRAMs. A site may stand on a 5 um grid inside the die, at least 2 um from
  every tile and SRAM, and in a 10 um square whose released wiring uses less
  than 35% of the M2 to M7 tracks. The squares above that share are the
  channels that the top's routes need, such as the junction of the channel
  between the first two tile rows and the gap beside tile 1. From these
  candidates the script takes, one at a time, the site that serves the most
  registers not yet within 42 um of a site, until every register is served.
  This gives 33 sites, and the 5 um left to the limit allow for the
  legalizer, which moves each cell to the nearest free site. No cluster stands
  over a tile or an SRAM.

How spares are held
~~~~~~~~~~~~~~~~~~~

Every spare input is tied through a tie cell of its cluster, and every spare
output is left open. The second input of each ``nand2`` and the last input of
each ``aoi21``, ``oai21``, ``aoi22``, ``oai22`` and ``ao22`` go to the
cluster's ``tiehi``, and all other inputs to its ``tielo``, so that no gate has
a floating input and the ties have 7 and 33 loads. The flops' ``CLK``,
``D``, ``SI`` and ``SE`` pins are tied low, and the flops are on no scan
chain. Each spare is named ``spare_cNN_KIND_n`` (for example
``spare_c07_flop_2``), with NN the cluster's number in the site list, and keeps
that name through any later fix. The spares and their tie nets are
``dont_touch`` during the ECO's repair, so that repair neither sizes nor
buffers them. The own checks on the routed tile exempt spare flops from the
scan and chain counts by their name alone.

A later fix uses a spare by cutting its inputs from the tie net and wiring it
to its new nets. A tie keeps its cell only while one of its pins is on a net,
so a fix must leave at least one spare input on every tie net. With 7 and 33
loads on a cluster's ties, that is normally the case.

A new register reaches its clock, scan enable and chain on metal alone:

* Clock: the flop's ``CLK`` pin is cut from the tie and wired to the nearest
  ungated leaf of the register tree of its clock, with at most four new loads
  on one leaf, as the ECO of release 1.1 did. The tree is not rebuilt, so the
  fix's sign-off must show the skew off the ports still within 60 ps.
* Scan enable: ``SE`` goes onto the enable net of the nearest released scan
  flop, again with at most four new loads a net.
* Scan chain: the chain hop between two released flops on the leaf that the
  spare's clock takes is cut, and the spare joins between them (launch ``QN`` to the
  spare's ``SI``, the spare's ``QN`` to the capture's ``SI``). The SDFH flop
  has only ``QN``, so the chain's polarity from there inverts, which the scan
  flush follows from the netlist.

REVISION
~~~~~~~~

REVISION (interface document, section Registers) is read-only at 0x008 and
holds the release's major, minor and patch numbers in bits 23:16, 15:8 and
7:0, so release 1.2 reads 0x0001_0200. In the RTL the value comes from the
module ``fie_revision`` (instance ``u_revision``). The ECO's synthesis takes
that module as a black box, so the read multiplexer keeps an input for every
bit, and the ECO puts tie cells in its place.

Each bit ``k`` has two tie cells side by side, ``u_revision.hi_k``
(``TIEHIx1_ASAP7_75t_R``) and ``u_revision.lo_k`` (``TIELOx1_ASAP7_75t_R``).
Each drives a net of its own, and no two ties share a net. The tie that
matches the bit's value also drives the bit's input of the read multiplexer.
Beside each pair stands a keeper, ``u_revision.keep_k``
(``NAND2x1_ASAP7_75t_R``), whose two inputs take the two tie nets, so that
each tie has a load whatever the multiplexer reads. The three cells take
abutting sites in a free gap of a row near the site of the cluster nearest the
read multiplexer, which lies off the busy channels. Among the read multiplexer
itself, in the channel between the first two tile rows, a trial route left
violations. A metal fix
that flips bit ``k`` moves the multiplexer's pin from one tie net to the
other. Both ties keep the keeper as a load, so no cell is added or removed,
and sign-off's frozen check, which counts a cell while one of its signal pins
is on a net, sees the same cells.

The ECO stages
~~~~~~~~~~~~~~

Each level has a scripted stage, as release 1.1 has for the top. Every
released cell is locked in place.

* Tile: fill gives way at the eight sites, the spares are placed at their
  site by the legalizer, their tie nets are routed incrementally, and fill and
  extraction follow. The tile's views (LEF, Liberty at the three corners, each
  written in a session of its own, and GDS) are written again from this
  layout, and the top of release 1.2 uses them.
* Top: the netlist step brings in the REVISION read logic. It would fold the
  ties' constants into the logic, so the netlist that it reads has a flop
  with tied inputs in place of each bit (``eco/revision_ties.py``), which
  gives the read logic an input for every bit. The stage then puts the tie of
  each bit's value in its flop's place and removes the flops. The new cells
  take the place of the read multiplexer cells that they replace, as in
  release 1.1. The netlist step takes fractional drives, which the flow
  bars, so each gets the x1 cell of its kind, and the repair keeps a slew
  margin of 10% of the limit. The 24 other
  ties and the 33 clusters are then added, the changed nets are routed
  incrementally, and the new read logic is repaired with every released cell,
  spare and tie locked and kept. Fill and extraction follow.

Targets
~~~~~~~

Each level has its own sign-off configuration, with the same locked limits
and a frozen check whose start is that level's routed layout of release 1.1.
It keeps the ports, pin shapes, pin order, outline and the place of every
released cell, and the top lists the replaced multiplexer cells as its
exception. The goals on the check's figures:

.. list-table::
   :header-rows: 1
   :widths: 22 16 16 46

   * - figure
     - ``fie_tile``
     - ``mocoa_fie``
     - from
   * - cells added
     - 160
     - 900
     - the spares, and at the top 48 ties and 24 keepers, the REVISION
       read logic (up to about 80 cells) and up to 100 repair cells
   * - cells removed
     - 0
     - 100
     - the read multiplexer cells that the new one replaces (59 in 1.1)
   * - cells moved, resized
     - 0
     - 0
     - every released cell locked and kept
   * - nets rerouted
     - 200
     - 1,200
     - 16 tie nets in the tile; at the top 66 cluster tie nets, 48 REVISION
       nets and about 300 nets of the read logic and ties, and up to 1.5
       times as many released nets that the router moves aside

The plan first allowed 1,000 nets at the top, with as many released nets
moved aside as nets changed (1.1 rerouted 1,843 for 931). The first trial of
the top changed 332 nets and moved 734 released nets aside, 2.2 for each, in
the busy channels around the read logic, and the goal was raised to 1,200.
The incremental router keeps released wires where it can, but may move
them aside.

The spares switch nothing, so timing, power and IR drop should stay at the
figures of release 1.1: the tile at +25.6 ps setup and +11.0 ps hold, the top
at +32.4 ps and +11.9 ps in func, within a few ps, the skew off the ports at
55.9 ps, since no clock net gains or loses a pin, and IR drop at 0.46% in the tile and
2.24% at the top. The spares are RVT, so the SLVT share falls slightly, to
4.4% in the tile and 11.2% at the top. An own check on each routed level
(``scripts/check_spares.py``) counts the spares by kind against
``eco/spares.json``, measures every register's distance to the nearest spare
flop against the 47 um limit, and checks how the spares and the REVISION ties
are held.

Release 1.2.1: held bus error flags
-----------------------------------

In release 1.2, STATUS.RD_ERR and STATUS.WR_ERR show the synchronized error
flags of the ``clk`` side, which fall when the next ``frame_start`` is
accepted, so software that reads STATUS less often than once a frame can miss
a bus error. Release 1.2.1 holds both bits in the register file until software
writes 1 to them. The base layers of release 1.2 are made, so the change is a
metal-only ECO on the routed top of release 1.2, built from its spare cells.
The tile does not change. REVISION reads ``0x0001_0201``.

Function
~~~~~~~~

The behaviour seen at the ports is given in the interface document (sections
APB registers, Bus error flags, APB error responses, Where requests meet and
One domain alone). In the register file each bit is a flop, set at every
``pclk`` edge at which its synchronized ``clk`` flag is high and cleared by a
write to STATUS with a 1 in that bit, ``presetn`` clearing it too:

.. code-block:: text

   held_next = rst_n & (flag_sync | (held & ~(status_write & write_data[k])))
   status_write = write_now & (write_index == STATUS)

We keep the ``clk`` side as it is. Its flag stays high from the first error of
a frame until the next ``frame_start`` is accepted, so the held bit follows it
without edge detection. A bit set from a level cannot lose an error, however
short the gap between two frames' flags: an edge detector in ``pclk`` would
miss the fall and rise of a flag that lie closer together than the
synchronizer's two cycles, which happens when the first response of the next
frame is an error and the memory answers within 20 ns. The price is that a
clear has no effect while the frame with the error is still the last frame.
The interface document gives the rule for software and the exact cycles.

The STATUS term of the write refusal is dropped, so a STATUS write completes
without PSLVERR, reaches ``write_q`` and clears through ``status_write``.
Writes to REVISION and HOLES are still refused.

No crossing changes. The two flags cross through the same two-flop
synchronizers as before (``u_rd_mgr.rd_error_q`` and ``u_wr_mgr.wr_error_q``
in the sign-off configuration's synchroniser crossing), and the held flops
take the synchronizers' outputs in ``pclk`` only. ``rst_n`` resets the
``clk`` flags and leaves the held bits, and ``presetn`` resets the held bits
and leaves the ``clk`` flags, so after ``presetn`` alone a bit whose ``clk``
flag is still high is set again in the first cycle after the reset.

The RTL, model and bench changes are ``eco/sticky.patch``, applied after the
patches of releases 1.1 and 1.2.

Plan of the metal-only ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~

The logic needs two flops and ten gates. Cluster ``c14`` at (167.5, 57.5) is
the cluster nearest the register file and holds them all. The gates are
chosen from the cluster's kinds so that its two inverters suffice and no
released cell is sized.
The flops hold the flags true, so their QN gives the inverted level that each
read multiplexer input already takes. The plan is ``eco/metal_plan.json``,
which lists every pin that moves.

.. list-table::
   :header-rows: 1
   :widths: 26 16 58

   * - spare
     - kind
     - function
   * - ``spare_c14_nand2_1``
     - ``nand2``
     - write in its access phase (``_10109_``) and index bits 1:0 = 01
       (``_10196_``)
   * - ``spare_c14_nand2_2``
     - ``nand2``
     - index bits 3:2 = 00, from the index flops' QN (``_05923_``,
       ``_05924_``)
   * - ``spare_c14_nor2_1``
     - ``nor2``
     - ``status_write``, the write to STATUS
   * - ``spare_c14_aoi21_1``
     - ``aoi21``
     - RD_ERR kept: not reset and not cleared (write data bit 3,
       ``net160025``; reset ``net148341``)
   * - ``spare_c14_inv_1``
     - ``inv``
     - RD_ERR clear or reset
   * - ``spare_c14_nor2_2``
     - ``nor2``
     - RD_ERR set: not reset and the synchronized flag (from its QN,
       ``_05997_``)
   * - ``spare_c14_inv_2``
     - ``inv``
     - RD_ERR set, inverted
   * - ``spare_c14_oai21_1``
     - ``oai21``
     - next RD_ERR
   * - ``spare_c14_flop_1``
     - ``flop``
     - RD_ERR; its QN replaces the synchronizer's QN at the read
       multiplexer's inverter ``eco171584``
   * - ``spare_c14_ao22_1``
     - ``ao22``
     - WR_ERR clear or reset (write data bit 4, ``net160029``; its last
       input stays on the cluster's high tie)
   * - ``spare_c14_oai22_1``
     - ``oai22``
     - next WR_ERR, from the synchronizer's QN (``_05998_``)
   * - ``spare_c14_flop_2``
     - ``flop``
     - WR_ERR; its QN replaces the synchronizer's QN at the read
       multiplexer's input ``eco_cell_2222/B3``

The refusal's STATUS term is the first input pair of ``_25143_`` (an
``AO221``), both inputs on the STATUS decode ``net171548``, which joins them
with one M2 wire across both pins. Both inputs move to the cluster's low tie
``spare_c14_lo``, so the term is 0 and ``net171548`` loses its branch onto
the cell. Moving one input only, onto the inverted decode ``_09950_`` beside
it (``st & ~st``), left the other input's wire over the moved pin, and no
trial route reached that pin without a violation. Nor did the tie on M2 to
M6, since its wire ended too close to that of ``_09951_`` on the cell's B1
input. With M1 open to the router and ``_09951_`` routed again, the tie
reaches both pins clean. Bit 0 of REVISION flips by swapping the
two tie pins of its pair: the high tie's pin moves onto
``u_revision.value_lo_0``, which keeps its wiring to the read logic, and the
low tie's pin onto ``u_revision.value_hi_0``, which then joins only the low
tie and the keeper. Both ties and the keeper keep a load, and the net names of
bit 0 stay, so ``u_revision.value_lo_0`` is the one that carries 1.

Both flops take ``clknet_leaf_22_pclk``, the ungated ``pclk`` leaf whose
buffer stands 9 um from the cluster, and the leaf gains two loads. A first
layout put them on ``clknet_leaf_14_pclk``, the leaf of the synchronizers and
index flops that launch into them, but that leaf runs 76 um down to the hole
count's registers, and the tap to the cluster raised its worst clock pin's
slew at the typical corner from 51.7 to 59.1 ps by the router's timer, within
a few ps of sign-off's 60 ps limit. On leaf 22 it stays at 51.8 ps. Their
scan enable is ``net163030``, the enable net of the register file flops on
that leaf (two new loads). They join chain 5, the ``pclk`` chain, between
``u_apb_regs.config_q[82]`` and ``u_apb_regs.config_q[28]``, both on leaf 22:
``config_q[82]`` QN to ``spare_c14_flop_1/SI``, its QN to
``spare_c14_flop_2/SI``, and its QN to ``config_q[28]/SI``. Chain 5 grows from
456 to 458 flops, and its polarity from ``config_q[28]`` on is inverted twice
more, so the chain stays non-inverting.

Every instance keeps its name and at least one connected signal pin: the
cluster's high tie keeps the unused ``aoi22``'s input and the ``ao22``'s last
input, the low tie keeps the inputs of the cluster's unused ``xor2``,
``aoi22``, buffers and delay cells, and no released cell loses its last pin.

Nets and masks
~~~~~~~~~~~~~~

31 nets change: 12 new nets of the fix, 17 released nets that gain or lose
pins (listed by the stage), and two released neighbours that are routed again
to make room: ``_09951_`` beside ``_25143_``, and ``eco_net171518``, whose
M4 wire the tie's route otherwise passed within the end-of-line keep-out. The
stage (``eco/metal_route.py``, ``eco/metal_edit.py``, the router's script
``eco/metal_route.tcl`` and ``eco/metal_splice.py``) wires them by these
rules:

* A new net, and a neighbour that the plan names, is routed whole.
* A released net keeps its wiring. The vias onto pins that it lost are
  removed with the branch that they leave dangling, as far as that lies on
  the fix's routing layers (M1 to M6), so that the pin is free for its new
  net. The pins that it gained are reached by a net of their own (a tap)
  that lands on a straight piece of its kept wire near them, at least 0.3 um
  long and preferably on M4 to M6, where tracks are freer. The router takes
  the middle of that piece as a pin of the tap, and its two ends, 0.1 um
  each, as held shapes. A pin of the released net is a poor landing: the
  held metal around it, its own via included, leaves the router no access.
* A released net that loses a pin without a via of its own (a flop pin on
  M2, which a wire crosses) is routed whole, which the stage allows only if
  all its wiring lies on the fix's layers. This is the cluster's low tie
  ``spare_c14_lo``. A kept net of which too little is left to land on is
  routed whole in the same way (``u_revision.value_hi_0``).
* Every other net is held: in a scratch copy of the layout it becomes a
  special net whose wires are fixed shapes, so the router can neither move
  nor reroute it. The routed nets are then spliced into the DEF of release
  1.2, and all other text stays as it was.

The router does not judge end-of-line and corner spacing against special
wiring, and pruning can leave a kept wire with a new line end. So the rule
check of the final DEF against that of 1.2 is the stage's gate for these.
Trials with the scan hop between ``config_q[71]`` and ``config_q[81]`` left a
corner-spacing fault at a pruned end of ``_00104_``, and with the hop used now
an end-of-line fault of the ``_05997_`` tap's M6 wire, which a keep-out that
the plan gives to the router (``keepouts``, 0.23 by 0.15 um on M6 at (157.1,
60.1)) removes.

The stage fails on any violation that the router leaves on the fix's nets,
except one between a tap and its own net at the tap's landing, where the
final layout has one continuous wire. The router also reports some 38,800
violations among the held nets alone, which come from their wiring being
special in the scratch copy and are not in the layout: the rule check of the
final DEF against that of release 1.2 judges them (``make check-drc-metal``),
and the fix may add no violation of any type on any layer there.

The first trials routed on M2 to M4 and on M2 to M5, with whole reroutes and
taps onto pins, and left 24 to 36 shorts in the band of register file wiring
at x = 156 to 160 um, between the read logic and the cluster, which the
eastward nets must cross on horizontal tracks. M6 gives them the next
horizontal layer, and taps that land on wire keep the released wiring of the
register file where it is. M1 serves only the two inputs of ``_25143_``. So
the masks that may change are M1 to M6 and the vias V1 to V5; V6, M7, V7, M8,
V8 and M9 must stay as in release 1.2, and sign-off's frozen check holds them
under ``layers``. The stage reports the shapes added and removed on each mask
(``eco/mask_diff.py``), and fails where a mask outside these changed.

Timing and hold
~~~~~~~~~~~~~~~

Every new path runs on ``pclk`` (10 ns) and crosses at most five new gates
(the RD_ERR clear: ``nand2``, ``nor2``, ``aoi21``, ``inv`` and ``oai21``)
and the longest new nets, ``rd_error_held_n`` and ``wr_error_held_n`` at
about 39 and 28 um, about 0.4 ns at the slow corner, so setup is not in
question. Hold is: the synchronizers and index flops (leaf 14), ``write_q``
(leaf 16), the write data (leaf 3) and the reset (leaf 5) launch from other
leaves of the ``pclk`` tree than the flops' leaf 22, and the tree's registers
lie within 27 ps of each other at the fast corner. The
shortest new path (a held flop's QN through one gate back to its own D) has
the flop's clock-to-QN of at least 33 ps and a gate at the fast corner,
against a hold time under 10 ps, and the paths from other leaves have three
gates or more. The flops' clock is a tap of the leaf, plain wire from a piece
of the leaf's wiring outside the built tree, so they are clocked a few ps
after the leaf's other flops; the clock report gives their latency. The scan
hops ``config_q[82]`` to ``spare_c14_flop_1`` and between the two flops are
direct wires on one leaf, as every released hop on a leaf is. Should a path
miss hold, the cluster's two ``HB1`` delay cells and two buffers are the
remedy, put in by a move of pins in the plan, since no cell may be added,
moved or resized. The fix adds no repair stage.

Targets
~~~~~~~

The top of 1.2.1 has its own sign-off configuration,
``signoff/mocoa_fie-metal.toml``, with the same locked limits and a frozen
check whose start is the routed top of release 1.2. It keeps ports, pin
shapes, pin order, outline and base layers (the same cells in the same places,
fill included), and holds the masks V6 to M9 under ``layers``. Its goals are
0 cells added, removed, moved and resized, and at most 31 nets rerouted, the
plan's count, which leaves no room for a hold fix or a neighbour moved
aside: either would need a new plan. The
skew off the ports must stay within 60 ps, and flat timing, the scan flush
with the new chain length, the clock, IR drop and SLVT checks run on the top
of 1.2.1. The own spare check counts the fix's spares as used and its flops as
registers. It holds the 47 um reach of the plan to the spare flops as placed,
and reports the reach to the 64 flops that the fix leaves. Measured so, 7
registers beside the register file and the first broadcast branch lie up to
49.9 um from a free spare flop, beyond the limit, which release 1.2.1 accepts:
a later fix that needs a register there takes a flop from ``c17`` or ``c09``
and must check its wire.

Speed grade 2.0 at 1.2 GHz
--------------------------

A headset with a denser panel needs about 580 Mpixel/s, so release 2.0 is a
second speed grade of release 1.2.1: the same function at a compute clock of
1.20 GHz (833 ps at SS, 0.63 V, 100 C), laid out anew on all layers from
synthesis, as a drop-in for the same place in the SoC floorplan. A region
still takes 528 cycles without memory stalls, which at 833 ps gives 256
pixels every 439.8 ns, or 582 Mpixel/s. REVISION reads ``0x0002_0000``, so
that software can tell the grades apart. Releases 1.0.1 to 1.2.1 stay as they
are, and make still rebuilds them.

What stays
~~~~~~~~~~

The RTL is that of release 1.2.1 with the patch ``eco/grade.patch``, which
sets the REVISION value and nothing else. Both outlines, the top's pins,
power straps and M9 feed points, the sixteen tiles, the 12 um channels, the
14 SRAMs, both modes, the scan chains (8 a tile, 6 at the top), the ``pclk``
domain and scan shift at 100 MHz are those of 1.2.1. Every locked limit of
both levels holds, and the port budgets of the interface stay absolute, since
they are wire delays outside the macro: AXI 470 ps, sideband 330 ps and APB
4 ns. The flows of the releases build 2.0 in folders of their own
(``flow/grade.mk``), from the constraints in ``constraints/2.0/`` and the
settings that this section names.

Budgets
~~~~~~~

Each budget is derived again from its fixed terms in ps rather than scaled
as a share of the period.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - path
     - budget at SS
   * - register to register
     - (833 - 28 ps uncertainty - about 40 ps scan flop setup) / 1.05 OCV
       = 729 ps of logic and wire
   * - AXI pin to pin register
     - (833 - 470 - 28 - 40) / 1.05 = 281 ps
   * - sideband pin to pin register
     - (833 - 330 - 28 - 40) / 1.05 = 414 ps
   * - APB pin to pin register
     - (10,000 - 4,000 - 28 - 40) / 1.05, about 5.6 ns, as before
   * - margin of the S2 to in_reg path
     - 141 ps, as at 943 ps
   * - S2 to the tile pin
     - 542 ps, in the top
   * - tile pin to in_reg
     - 150 ps, in the tile
   * - out_reg to the ``px_data`` pin
     - 160 ps, in the tile
   * - ``px_data`` pin to the collector register
     - 532 ps, in the top

The margin of the S2 to in_reg path holds the setup uncertainty (28 ps), the
flop's setup (about 40 ps), the OCV on the clock latency that the two levels
do not share (10% of about 360 ps, 36 ps) and the offset of the tiles'
registers from the top's, which leaves 37 ps for that offset. Scaled with the
period to 15% of 833 ps, the margin would be 125 ps and leave only 21 ps, so
it keeps its 141 ps. The rest, 692 ps, is split by what each side uses. In
release 1.2.1 the closest broadcast path takes 684 ps from S2 to the tile
pin at SS, most of it the 14 repair buffers of a wire across the top, and
the tile takes about 110 ps from its pin to in_reg, most of it a hold delay
cell, since the hold budget at the pin is 0 ps. The top therefore gets 542 ps
and the tile 150 ps. The broadcast wire must then get faster by stronger
buffers (the repair takes LVT and SLVT cells where it needs them), and
``BCAST_STAGES`` can add a branch stage if it cannot. On the way back the
tile's out_reg reaches its pin in about 115 ps (clock to output and one
inverter), so the tile gets 160 ps and the top 532 ps, against the 614 ps that
the pixel wires of 1.2.1 took with x2 buffers, which had slack to spare.

The tile is therefore constrained with an input delay of 542 ps on its
broadcast, configuration, reset and scan inputs, and an output delay of
833 - 160 = 673 ps on ``px_valid`` and ``px_data``. ``scan_out`` keeps its
output delay of a quarter period (208 ps), which follows from the lockup
latch that releases the bit at the falling edge. The reset and crossing
bounds of the top (``set_max_delay``) are one compute period, 833 ps.

Cell choice
~~~~~~~~~~~

Synthesis still maps with LVT and RVT cells. The repair of each stage may
swap any cell for its LVT or SLVT twin where a path needs it, and the SLVT
share is held at 32% of each level's cells by sign-off and by the project's
SLVT check. The delay cells of hold repair stay as they were.

Clock targets
~~~~~~~~~~~~~

The targets of section Clock targets hold at 2.0 with these changes. Sign-off
holds every port register within 5% of the period of the registers' mean,
41.7 ps at 833 ps, and the project's clock check holds the same bar at every
corner (``scripts/clock_targets-2.0.tcl``). The output registers of 1.2.1 sit
up to 40.1 ps after the mean at SS, and on a first layout of 2.0 with the
late launch of section Top trees, aimed 20 ps after the mean, they lay up to
48.1 ps after it. The late launch is therefore aimed 10 ps after the mean in
2.0 (``flow/mocoa_fie/settings-2.0.tcl``), which leaves about 20 ps for the
routed wires and for a leaf that the repair cannot move. It costs hold delay
cells on the output paths, which the output ports' hold at FF pays: the
routed top of 2.0 has 2,573 delay cells of kinds HB1 to HB4 besides its spares,
1,051 of them from hold repair, against 3,156 by the same count in release
1.0.1 (run record "Power study of release 2.0"; an earlier text gave 3,219, a
figure of a layout before the release's).

The skew target follows as in section Clock targets. An output register is
aimed 10 ps after the mean, so its leaf must lie within 41.7 - 10 = 31.7 ps of
the mean, and a tree built about its mean may spread over about 2 x 31.7 ps,
which with a few ps for the routed wires holds the skew of the registers off
the ports to 70 ps. The tiles' registers stay within 30 ps of the top's mean
and within 50 ps of each other, and the tile's own skew and insertion delay
are as before. The mean latency follows from the margin of the S2 to in_reg
path: 141 - 28 - 40 - 30 = 43 ps is left for the OCV term, 10% of the latency,
which allows 430 ps, against 400 ps at 943 ps, where the term had 40 ps.

Scan outputs
~~~~~~~~~~~~

The top's own chains on ``clk`` (0 to 4) end wherever the serpentine is cut,
and in the study the last flops of chains 0, 2 and 4 lay seven to nine
buffers of wire from their ports and missed the 470 ps of the scan outputs by
up to 21 ps. In 2.0 each of these chains ends in a retiming flop beside its
``scan_out`` port (``scan_out_retime_top_0`` to ``_4``), as the tile chains
do behind tile 15, so a whole cycle lies between its last flop and the
retiming flop. Sign-off's clocks check counts the first flop of a chain as a
port register, and on a first layout of 2.0 the first flop of chain 2 (a
broadcast register) lay 63 ps after the mean, so each of these chains also
starts in a retiming flop halfway from its ``scan_in`` port to its first flop
(``scan_in_retime_top_0`` to ``_4``). Each chain is therefore two bits longer
than in 1.2.1.

Power grid
~~~~~~~~~~

Power grows with the clock, by 943 / 833 = 1.13. Scaled so, the tile's drop
of 0.46% would reach 0.52% against its 0.5%, and the summed drop 2.97% against
3%. The tile's M5 straps therefore stand on every second slice column instead
of every third (``flow/fie_tile/settings-2.0.tcl``), which shortens the M1
and M2 rails between straps by a third. The tile's M6 straps and pins and the
top's grid are unchanged, so the SoC sees the same M9 straps and feed points.

Spares and REVISION
~~~~~~~~~~~~~~~~~~~

The spare cells of section Spare cells and REVISION of release 1.2 and the
REVISION tie pairs are placed by the flow of 2.0 after the clock tree and
before routing, with the kinds, the holding of inputs and the names of
release 1.2. The reach from a register to a spare flop follows from the
shorter period. A tenth of 833 ps, 83.3 ps, on the wire and drive of section
Distance to a spare flop reaches 63 um, and with the same allowance for
detours the limit is 42 um, with sites chosen for 37 um. The tile keeps its
eight clusters of 20 cells on the grid of release 1.2, whose farthest
register is about 20 um from a site. At the top, clusters of 20 cells at that
reach would take 2.1% to 2.4% of the cells, so the top uses clusters of 15
cells with two flops (one ``nand2``, ``nor2``, ``aoi21``, ``oai21``,
``oai22``, ``ao22``, ``xor2``, ``buf`` and ``delay`` each, two ``inv``, two
``flop``, a ``tielo`` and a ``tiehi``), which keeps the flops at 13% and the
share under 2%.

The plan is ``eco/spares-2.0.json``, written by ``eco/spare_sites.py``
(``make spares-plan-2.0``). The tile's sites are those of release 1.2. The
top's are chosen as in release 1.2, greedily for the 37 um reach, from the
registers of the placed and the routed top of 2.0, off the busy channels of
the routed top of 1.2.1, whose floorplan 2.0 keeps, and off every 10 um square
where cells already take more than 75% of the rows, since the legalizer would
spread a cluster there beyond the 10 um that the spare check allows. This
gives 40 sites and 600 spares at the top (1.71% of its routed cells). The spares and the REVISION ties go
in at the end of each level's clock tree stage (``flow/common/spares.tcl``),
with every other cell locked, and stay FIRM and ``dont_touch`` after. Placed
before the tree and held against the legalizer, they made the tree builder cut
its leaves in half (268 buffers against 119 in the tile, 23 ps more insertion
delay). Since no register moves for them, a plan made from a top of 2.0 holds
for the top that it gives, and the committed plan is written again unchanged
from the layout that it produced.

Pins
~~~~

The top of 2.0 takes every signal pin, with its layer, shape and place, from
the released top (``MOCOA_FIE_PINS_FROM``, ``flow/mocoa_fie/pins.tcl``),
whose pins releases 1.1 to 1.2.1 kept. Placed anew, 574 of the 725 signal
pins moved along their edges. The project's check ``make check-lef-pins-2.0``
compares the top's LEF pins with those of 1.2.1, every shape as a set per pin,
and failed on a copy with one pin moved by 24 nm.

Release 2.1: power recovery of speed grade 2.0
----------------------------------------------

The thermal budget of the denser-panel headset leaves the macro's logic the
power that it took in release 1.2.1 at 1.06 GHz, while the panel needs the
rate of speed grade 2.0. At TT on the workload, sign-off gave the logic of
1.2.1 87.0 mW (sixteen tiles at 3.95 mW and the top's own cells at 23.8 mW)
and that of 2.0 97.6 mW (tiles 71.5 mW, top's own cells 26.1 mW). Release
2.1 is speed grade 2.0 with its logic at no more than 87.0 mW at 833 ps, laid
out anew on all layers from synthesis, with the same function, cycle count
and port behaviour, but for ``axi_arvalid``, ``axi_awvalid`` and
``axi_wvalid``, which are low from the first edge that samples ``rst_n`` low
(section AXI4 valids in reset). REVISION reads ``0x0002_0100``. Releases 1.0.1
to 2.0 stay as they are, and make still rebuilds them.

What stays
~~~~~~~~~~

Everything of section Speed grade 2.0 at 1.2 GHz that this section does not
change: the function, bit-exact against the model, at 528 cycles a region (582
Mpixel/s at 833 ps), HOLES, the held error flags and every port's cycle
behaviour; both outlines, the top's pins (its LEF pins equal those of 2.0),
straps and feed points; the tiles, channels and SRAMs, with the SRAMs' clocks,
chip enables and clock pins; both modes and the scan chains with the retiming
flops of 2.0; every locked limit, the port budgets and the budget table of 2.0,
with the constraints of 2.0 but for the top's reset bounds;
the spare plan of 2.0 (kinds, 1% to 2% of each level's cells, flops at least a
tenth, 42 um reach) on sites chosen for the registers of 2.1
(``eco/spares-2.1.json``, section Flow settings), and the REVISION tie pairs,
placed by the flow of 2.1;
the clock targets of 2.0 and, as the starting point, the top's tree settings.
The two listed misses of the clock check of 2.0 may stay listed only at their
2.0 figures or better: the clock check of 2.1
(``scripts/clock_targets-2.1.tcl``) fails if the skew of the registers off
the ports exceeds 75.1 ps or the lead of an SRAM clock pin leaves -0.4 to
80.8 ps. In 2.1 the skew meets its 70 ps, so only the lead stays listed.

The RTL changes are the patches ``eco/power.patch`` and
``eco/fixes-2.1.patch`` on those of 1.1 to 2.0. Both levels are built by the
flows of 2.0 with the settings of 2.1 (``flow/power.mk``,
``flow/fie_tile/settings-2.1.tcl``, ``flow/mocoa_fie/settings-2.1.tcl``), the
tile from the constraints of 2.0 and the top from those in
``constraints/2.1/``.

Where the power of 2.0 goes
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The study of sign-off's per-instance power of the release runs of 2.0 and
1.2.1 (``make -f flow/power_study.mk power-study-compare``; run record "Power
study of release 2.0") gives the tile's 4.47 mW as 0.80 mW of clock network,
2.33 mW of registers and 1.34 mW of logic. All 1,061 registers outside the
stores clock in every cycle, and take 2.0 mW, although the blend and output
registers change in fewer than 1.3% of the cycles. The stores' 1,504 registers
sit behind gates that are open in 0.4 to 0.5% of the cycles, yet their
compare and select logic takes 0.99 mW, because the scaler's second stage
presents a new splat to all 64 depth compares in every cycle. At the top,
half of the own 26.1 mW is in the repeaters of the broadcast wires (9,088
buffers on the branch records, 11.7 mW, and 1.5 mW on the S1 records), which
carry real records.

Records that cannot land
~~~~~~~~~~~~~~~~~~~~~~~~

A broadcast cycle carries the records of window row *r* at the columns
*x* = 2 *q* and 2 *q* + 1 of pair *q*. The tile at (*tx*, *ty*) takes the
pixels whose offset, position - 8 - 4 *t* + move, lies in 0 to 3 on both
axes, and the scaler clamps every move to -8 to +8. A record can therefore land
in that tile only if

   *r* - 4 *ty* lies in 0 to 19, and *x* - 4 *tx* lies in 0 to 19,

and for any other record ``in_block`` is false whatever its motion. These are
20 of the 32 rows and 20 of the 32 columns for every tile, so a tile can use
at most 39% of a region's record positions; with the valid and present bits,
the stages behind this test are open in 28.7% of the workload's cycles.

Clock gates of the tile
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 22 14 40

   * - registers
     - enable
     - gates, bits
     - why a held value is never read where the loaded one would differ
   * - scaler, first stage, record *r*: ``step_x_q``, ``step_y_q`` and
       ``data_q``
     - ``land[r]`` = valid, present and both range tests, from the input
       register's outputs
     - 8, 248
     - A record left out cannot give ``in_block`` with its own step (above),
       and the hit of the next stage needs ``land_q``. The peer depth test is
       read only where both records of a source hit, and then both loaded.
   * - scaler, second stage, record *r*: ``index_q``, ``data2_q``
     - ``land_q[r]``, the registered ``land[r]``
     - 4, 200
     - The stores read index and data only with ``hit_q``, which needs
       ``land_q`` in the cycle that loads them. The stores' compares now see
       a new splat only where one may land.
   * - blend read register, per store
     - ``drain_active``
     - 2, 94
     - The product stage takes them only on ``take_q``, ``drain_active`` a
       cycle later.
   * - blend product register: select, and the products of each channel
     - ``take_q``
     - 4, 140
     - The output register takes the pixel only on ``done_q``, ``take_q`` a
       cycle later; between drains ``px_data`` keeps the last pixel, which the
       top reads only with ``px_valid``.

``land_q`` is the one new register (four bits, reset like ``hit_q``), and
``hit_q`` takes ``land_q`` as one more term, which changes no hit, since
``land_q`` is 0 only where ``in_block`` is. Without it a step that no record
has loaded since reset is unknown in four-state simulation and makes the hit
unknown. A gate drives at most 50 registers, as a store entry's does, so that
each gated group hangs from the tree as one leaf; with one gate for the 140
product registers and one for the 94 read registers the tree builder put two
levels of buffers under the large gates and took the tile's insertion delay
from 145 to 174 ps at SS, which every input port paid for. Every new gate
takes ``scan_en`` on its test enable. The output register stays on the free
clock: it sits on the tile's 160 ps output budget, which a gated leaf later
than the mean would take from, and the held product register keeps
``px_data`` and the pixel wires at the top still anyway.

Every enable comes straight from registers: ``land`` is a few levels of logic
on the input register's row, pair, present and valid against ``tile_x_q`` and
``tile_y_q`` (+305 ps at synthesis), and the other enables are registers
(+545 ps or more). The store entries' enables, within 100 ps in 2.0, now start
at registers behind the second-stage gates.

Each group has an assertion in the RTL that fires if a held value would be
read where a loaded one differs: in the first stage, that a record left out
misses the block with its own step; in the second, that a held record gives no
hit; in the blend, that the product and pixel stages take only loaded
registers; at the output register, that ``px_data`` holds while ``px_valid``
is 0 (section Checks in scan shift). The unit bench ``tests/units/tile_gating_tb.sv`` (``make power-units``)
runs the tile of 2.1 beside the tile of 2.0 on regions of random records, with
the records held in every cycle where the top may hold them, and compares
``px_valid`` in every cycle and ``px_data`` wherever ``px_valid`` is 1, for each
tile position; each assertion and the bench were seen to fail on copies with a
range one short at either end, an enable that takes another record's present
bit, and enables a cycle early or late.

The top
~~~~~~~

The top's RTL is that of 2.0 but for REVISION and the reset mask of three
AXI4 valids (section AXI4 valids in reset), and its tree keeps the
settings of 2.0 with the changes of section Flow settings below. A layout trial held the
branch records of the broadcast where no tile of the branch could use them
(45% of the record cycles of branch 0, 40% of the others), the S1 records
while no record was read, and the output SRAMs' input registers between
drains, behind 50 clock gates of at most 32 registers. It took the top's own
cells from 26.0 to 20.8 mW on the workload (the project's whole-run measure on
the flow's parasitics) and the tiles from 2.45 to 2.25 mW each, since the held
records also hold the tiles' input registers. But it moved the top's tree: the
routed top missed setup on the AXI read-data inputs by 15.8 ps with 4,110
delay cells. The top's tree was tried hard in 2.0 and moves by 20 to 40 ps with
small changes of its netlist, and the tile's gates alone bring the logic far
under its budget, so 2.1 keeps the top's RTL and tree. The trial's patch is
kept as a measured option for a later release.

Flow settings
~~~~~~~~~~~~~

- Tile: no dual-drive clock gates (``ICGx*DC``). With eleven more gates in the
  tree, its sizing took gates from x3 to x5 to x6.67 and x8 DC, whose test
  enables need 87 to 94 ps of setup against about 50; ``scan_en``, which
  reaches the gates through the flops' enable tree, then missed them by
  11 ps at global route.
- Tile: an x24 root buffer and x16 buffers in the upper levels of the tree.
  The gated registers hang one level deeper than in 2.0, and the latest
  register reached 160.5 ps at SS against the 160 ps of the tile's clock
  targets; with the stronger buffers it reads about 154 ps.
- Spares: the sites of 2.0 left 13 branch registers of the top up to
  66.7 um from a spare flop, so the sites are chosen again for the registers
  of 2.1 by the generator of 2.0 (``make spares-plan-2.1``): the tile keeps
  its eight sites, and the top has 38 clusters of 15 cells (570 spares,
  1.77%), farthest register 36.9 um.
- Top: the REVISION tie pairs may lie up to 15 um from their site (10 um in
  2.0); in a layout trial the rows within 10 um of the site held no free gap
  for a pair.
- Top's tree. The tile and SRAM clock buffers are fed at the clock tree stage
  only: the second feed on the global routes read the registers 50 ps later
  than the extracted wires do (435 against 386 ps) and the buffers by less,
  and put a tile 29 ps after the mean and the tiles' registers 56 ps apart.
  An SRAM that the nets within 40 um leave more than 10 ps off its aim may
  take a net of a strong driver (x12 to x24) up to 50 um away, and an SRAM
  that stays more than 10 ps early takes a second buffer: window pair 0 (a)
  had no net early enough within 40 um and sat after the mean, and pair 2
  (b) no net late enough and led the mean by 81.5 ps. The setup repair of
  the clock tree stage resizes only the cells of paths that stay failing:
  where one tile-to-tile scan hop stayed at -20 ps, it had sized all cells
  of the top together (32,048 resizes, 4,258 buffers) and moved the mean by
  14 ps and the tiles' pins by up to 25 ps after the feed. The later stages
  close such paths on routed wires.

Measuring the power
~~~~~~~~~~~~~~~~~~~

The figure is sign-off's power at TT on the workload, made as in 2.0: the
same ``workload`` test on the locked case images with only the REVISION words
changed, tile 0 in the top's run as the measured tile, the same ``[power]``
sections and SRAM counts. The tiles' part is sixteen times the tile run's
``power_mw``, the top's own part its ``power_mw`` less ``macro_power_mw``. The
goals of 2.1 are ``power_mw`` at most 3.5 mW for the tile and
``power_mw - macro_power_mw`` at most 27.0 mW for the top, which add to
83.0 mW with sixteen tiles.

Only the power goals may stand open in 2.1. If three different, well-founded
attempts miss one, it stays in the pending list with its best figure and
cause, the runs of 2.1 are plain sign-off runs whose only open items are those
goals, ``make handoff`` builds the set of 2.1 from them with the open goals in
its manifest, and the README and the integration notes say that 2.1 is not
signed off on power. With the goals met, both runs and the hand-off are under
the release bars, with nothing open.

The workload run averages over all 11,955 cycles, of which 14.3% carry no
records, against 3.0% in sustained use, so a fix that stops clocks while
nothing is valid is over-credited. The project therefore also measures the
logic's power over a window of whole steady regions of the same run
(``scripts/power_window.py``, ``make -f flow/power_window.mk
power-window-NAME``): regions 2 to 17 (8,448 cycles from the start of region 2
to that of region 18), found from ``bc_first`` at tile 0's pins in the gate
simulation of the routed netlists. The script fails when the window does not
begin and end on region starts or does not hold whole regions of 528 cycles,
and was seen to fail on a window shifted by three cycles. Over the whole run it
lands within 1.1% of sign-off for 2.0 and 1.2.1. A cut counts only where it
holds in both measures: 2.1's logic at most 87.0 mW in sign-off's figure, and
at most 1.2.1's logic, 95.8 mW, in the steady window.

The same method on the placed database and after the clock tree
(``make -f flow/power_window.mk power-estimate-2.0``) ranks ideas before
routing. Calibrated by group against sign-off on 2.0, the estimate after the
tree is within 4% for every group (hold cells 10% at the top); at placement
there is no tree and there are no hold cells, so those two groups are taken
from a clocked or routed figure, and the top's logic reads 1.36 times low
before the repair's buffers.

Hold cells
~~~~~~~~~~

The layouts' records count delay cells as every cell of kinds HB1 to HB4 but
the spares, whatever its name; by that count the routed top of 2.0 has 2,573,
of which 1,051 are the hold repair's (named ``hold``) and the rest buffers
that the repair built from delay cells, and the top of 2.1 has 1,862, of
which 1,622 are the hold repair's. Both levels count them on every run. The
tile's chains stay stitched by location: in the tile of 2.1 the hold cells on
scan hops rose from 140 to 251, since more hops now join one gated group to
another, but sign-off gives the tile's hold cells 0.056 mW against 0.049 mW in
2.0, because most of the new hops start at registers that are held.

AXI4 valids in reset
~~~~~~~~~~~~~~~~~~~~

AXI4 lets a reset be asserted asynchronously and wants a manager to drive
ARVALID, AWVALID and WVALID low during reset (AMBA AXI and ACE Protocol
Specification, section A3.1.2). ``rst_n`` is the reset of both managers and of
the NoC bridge. Up to 2.1 as first laid out, the three valid registers took
their reset from the synchronizer ``u_clk_reset``, which acts at A2, so a
valid held high for a stalled channel stayed high at A0 and A1 and kept its
value at A2.

The top now takes each of the three ports through an AND gate with the
``rst_n`` pin, after the valid register. The ports then fall between edges
when the pin falls, and are low at every edge that samples it low. Its
release changes nothing, since ``clk_rst_n`` holds the registers low until R2
and the engine raises no valid before R3. The registers keep their
synchronous reset and their place on the scan chains, and the hole counter
takes the register's value, not the port's, so that ``rst_n`` reaches no
register but the synchronizer's first stage (sign-off's crossing check). A
handshake that the engine counts at A0 or A1 on these channels was not seen
by the bridge, which is in reset, and it is dropped at A2 with every open
transaction.

The path from the pin to the three ports is asynchronous, and it ends at the
NoC's 470 ps budget. The SoC's 470 ps of reset wire, the input delay that
``rst_n`` had, cannot come on top within one period. In the functional
constraints of 2.1 ``rst_n`` therefore counts from the ``clk`` edge at its
pin, and its bounds are:

.. list-table::
   :header-rows: 1
   :widths: 36 20 44

   * - path
     - bound
     - derivation
   * - ``rst_n`` to the synchronizer's first stage
     - 363 ps
     - 833 ps less the 470 ps outside, as before
   * - ``rst_n`` to ``axi_arvalid``, ``axi_awvalid``, ``axi_wvalid``
     - 833 ps
     - with the 470 ps output delay, 363 ps from pin to pin

Sign-off's early check takes ``rst_n`` as timed by its bounds alone. In scan
shift the tester holds ``rst_n`` high, and the valids' 3 ns tester budget
would not fit any reset bound, so the shift constraints hold ``rst_n`` at 1 by
case analysis and functional mode times both paths.

The top keeps its routed layout of 2.1 as first released, and an ECO stage
adds the gates. New layouts with the mask in the netlist moved the top's
clock tree by tens of picoseconds, as small changes of the netlist do here:
the registers off the ports spread over 91 to 96 ps against 70, or the
tiles over 85 to 88 ps against 50, or a port register lay 44.8 ps after the
mean against sign-off's 41.7 ps. The top is therefore laid out from the
sources without ``eco/fixes-2.1.patch`` and from the constraints of 2.0,
which rebuilds the route stage of the first release exactly. The stage
``eco/reset_valids.tcl`` then adds an inverter on the buffered ``rst_n`` and,
in front of each of the three port buffers, a NOR2 of the valid register's
inverted output and of ``rst_n`` inverted, as the synthesis of the patched
sources has it. It legalizes the four new cells with every other cell
locked and routes only the changed nets. The finished top is timed, and its
views are written, on the constraints of 2.1 (``MOCOA_FIE_FINAL_SDC``), and
sign-off proves its netlist equal to the patched sources. The paths from
``rst_n`` to the three ports take 110.5 to 112.1 ps at SS, the valid
registers reach their ports with 165.8 ps of setup slack or more, and the
tree and every other path are those of the first layout.

The testbench's ``reset_valids`` test holds each of the AR, AW and W channels
until its valid is high, drops ``rst_n`` between edges, and checks the three
valids at every edge that samples it low and at R0, then sweeps 24 resets
over running traffic; it fails on the RTL of 2.1 without the mend. Sign-off
takes at most 12 runs, so the design file runs it and the ``scan_shift``
test below as one (``+test=reset_valids_scan_shift``).

Checks in scan shift
~~~~~~~~~~~~~~~~~~~~

Scan shift opens every clock gate of the tile, so the read and product
registers of the blend load in every cycle and ``px_data`` follows them. The
output register's check that ``px_data`` holds while ``px_valid`` is 0 is
therefore held off while ``scan_en`` is 1 and for the two ``clk`` edges after
it falls, in which the registers it compares still hold shifted values. The
tile brings ``scan_en`` to ``fie_tile_out_reg`` for it, and the netlist is
unchanged. The other checks of 2.1's gates hold in shift as they stand: each
of the blend's two compares a free-running register with its input of the
cycle before, and the scaler's two compare registers that load at the same
edge, whatever values they hold. The testbench's ``scan_shift`` test shifts random bits at 10 ns for
200 cycles with both clocks running and then runs a frame; it fails on the
RTL of 2.1 without the mend.

Checks of the layouts
~~~~~~~~~~~~~~~~~~~~~

The placed checks of both levels and the routed slice check run on the
layouts of 2.1 (``make check-fie_tile-2.1``, ``check-fie_tile-routed-2.1``,
``check-mocoa_fie-2.1``), and CI runs the placed checks and the early
sign-off of both levels. The top's early check reads its finished layout,
since its placed database is laid out from the sources without the fixes, in
which the bound from ``rst_n`` to the valids matches no path. Two targets of
the checks are missed and listed in
the settings of 2.1, each check failing beyond its listed figure:

- The placed tile fills 63.7% of its core against the 63% that its 58%
  target allows (2.0: 62.8%). The outline of 1.0 stays, since the top's
  floorplan is built round it, and the tile routes clean. The miss is listed
  up to 64.0%.
- The top's own clk chains of 2.0 and 2.1 hold 1,145, 1,145, 1,145, 1,145
  and 1,142 scan flops, 3 apart against 2. The longest is as long as in an
  even split, so the shift takes as many cycles. The spread is listed up to
  3.

On the routed tile of 2.1 every one of the 1,760 slice registers lies in its
slice.
