Mocoa-FIE design review
=======================

The plan was reviewed before design work began. Concrete cases were worked
through it (area and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the design's own
hazards), and a fault was entered only where a failing case showed it. The
plan was then fixed, and the fixed plan is what the specification and the
interface document describe. A second review of the fixed plan found four more
cases, entered below as A to D.

Bench runs are named by their plusarg (for example ``+test=borders``). Every
bench run named below passes, bit-exact against the reference model, in the
run record "Top-level testbench and mutants on the RTL". Flow runs are cited
by the title of their run record, and make targets by name.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - no.
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 1
     - A 4-beat read of a whole group row can cross a 4 KB boundary. With a
       1,920-pixel frame at a 4 KB-aligned base, group 32 of row 0 reads
       0x...0FC0 to 0x...103F. Group 0 also read 64 bytes before the base,
       and the top and bottom bands read 8 rows outside the frame.
     - serious
     - Every half row is one aligned 64-byte burst of 2 beats, bases and
       strides are multiples of 64 bytes, and half rows outside the frame are
       not fetched and are marked absent.
     - ``+test=borders`` (a frame 1,024 pixels wide at 4 KB-aligned bases,
       with every border) and ``+test=random``, both passing, with the memory
       model checking every burst
   * - 2
     - ``rst_n`` alone in mid-traffic leaves up to 32 reads and half a write
       burst open. After the reset the first reads take stale beats and W
       beats fall out of step with ``axi_wlast``. The synchronizer also keeps
       the valids high for 2 to 3 cycles after the pin falls.
     - serious
     - ``rst_n`` resets both AXI ports, and the NoC bridge port must be reset
       with it. While the logic is in reset every valid and ready output is
       low, and the synchronizer latency is specified edge by edge.
     - ``+test=resets`` (``rst_n`` alone in mid-traffic with the memory model
       reset by it, no handshake in reset, a transfer in the first cycle
       after reset) and ``+test=reset_random``, both passing
   * - 3
     - An output slot is reused before it has been read out. With the slot
       restarting at every band, region 0 of band *b* + 1 drains over region
       88 of band *b* at a width of 90, and at a width of 1 every region uses
       slot 0. With ``axi_awready`` low for 2,000 cycles the output is wrong
       without any error.
     - serious
     - The slot is a free-running region count modulo 4 across bands and
       frames, and a region's broadcast waits until its slot has been read
       out.
     - ``+test=narrow`` (widths of 1, 2 and 3 regions, 2,000 cycles of AW
       and W backpressure), passing
   * - 4
     - ``rst_n`` alone loses the committed configuration. The ``clk`` copy
       returns to its reset values while the APB registers keep the
       programmed ones, and the next frame runs with a width of 0.
     - serious
     - After ``rst_n`` the ``clk`` side holds no valid configuration and asks
       the ``pclk`` side for the last committed one. ``frame_ready`` stays
       low until it has it.
     - ``+test=resets`` (commit, ``rst_n`` alone, ``frame_start``, bit-exact
       frame, and a start before any commit after both resets), passing
   * - 5
     - A ``frame_start`` in the first cycle after ``rst_n`` rises, or while a
       frame runs, is dropped, and no ``frame_done`` ever comes.
     - serious
     - The new output ``frame_ready``. A start is accepted only while it is
       high, and it is low in reset, during a frame and without a valid
       configuration.
     - ``+test=resets`` and ``+test=starts``, both passing
   * - 6
     - No register fits its slice. An 84 um tile over 64 record-bit slices
       gives 1.31 um, and the narrowest scan flop is 1.35 um, so the slice
       check fails on every slice.
     - serious
     - Each slice column carries two record bits, with bit 2 *k* and bit
       2 *k* + 1 in bands one above the other. The geometry is derived from
       the site and flop widths, and the built tile has columns of 37 sites
       (1.998 um).
     - The slice check of the tile's floorplan check, which passes on the
       placed tile ("Tile floorplan and slices", "Tile placement at the slow
       corner") and fails on its fault case ("Tile flow checks"). On the
       routed tile (``make check-fie_tile-routed``) every depth store,
       broadcast input and blend output register lies inside its slice
       ("Tile clock tree and routing").
   * - 7
     - The memory block cannot hold the SRAMs as drawn. Three rows of window
       SRAMs are 126 um high, and with the output SRAMs below them they need
       173 um of a 144 um block. Side by side they leave 17 um for pin
       channels and hold buffers and 80 um of south edge for the AXI pins.
     - serious
     - The window SRAMs stand in two rows of six in the memory block, the
       output SRAMs are stacked in the east corridor with their pins facing
       west, the AXI pins run along the south edge under both, and pin
       channels and a band along the output SRAM pins are kept for hold
       delay cells. As built, the window array is 118.5 um wide and the AXI
       pins run from x = 148.4 to 293.3 um (specification, section
       Floorplan, Top).
     - The top placed with legal macros, the floorplan check passing on it
       and failing on its fault case, and a trial global route without
       overflow ("Top outline from the hardened tile"). The top routed with no
       overflow and no router marker ("Top clock trees and routing"), and its
       whole sign-off, whose placement and macros checks pass ("Top whole
       sign-off").
   * - 8
     - The schedule gave a gap of 16 cycles between the last splat of a
       region and the first of the next, but with reads in cycles 0 to 511
       and the next start at 528 it is 17. The stated hazard (pixel 15) was
       wrong, because pixel (*x*, *y*) can first be hit at read cycle
       16 *y* + floor(*x* / 2) of the next region.
     - minor
     - Text corrected, with the per-pixel rule and the least slack of 14
       cycles (tile 0, pixel 3).
     - ``+test=earliest`` (the next region moves by (+8, +8) and hits pixels
       (0, 0) to (3, 0) at the earliest cycles), passing
   * - 9
     - A 12-tile engine cannot take heights in 16-row regions (1,600 rows
       leave a band of 4 rows), and its output mapping differs.
     - minor
     - The specification states that a 12-tile engine needs 12-row height
       units and its own mapping, and it is not built unless synthesis calls
       for it.
     - Nothing to cover. The first synthesis kept 16 tiles ("First synthesis
       of the tile and the top"), so the 12-tile engine is not built.
   * - 10
     - The IR split of 1.0% in the tile and 2.0% at the top is weighted
       against the top, where 60 mW of SRAMs sit in about 0.02 mm2, while a
       block's own drop on this kit reads about 0.2%.
     - minor
     - The split is 0.5% in the tile and 2.5% at the top, in the locked
       limits.
     - The IR check of each level's whole sign-off, the tile at 0.46% on VDD
       and 0.43% on VSS against 0.5% ("First whole sign-off of the routed
       tile") and the top against 2.5% ("Top whole sign-off"), and the
       summed drop of both against 3% (``make check-ir-sum``)
   * - 11
     - The budgets were optimistic. The SRAM clock-to-output with its derate
       is 240 ps, and about 830 ps, not 870, remain for logic after
       uncertainty, setup and OCV.
     - minor
     - Budget table corrected.
     - Placed timing at SS, +35.0 ps in the tile ("Tile scan chains and
       views with scan arcs") and +75.5 ps in the top ("Top scan chains and
       setup repair"). Routed timing at SS and FF in each level's whole
       sign-off, +25.6 ps of setup and +11.0 ps of hold in the tile ("First
       whole sign-off of the routed tile") and the top's in "Top whole
       sign-off". Flat timing of the whole macro
       (``make flat-timing-mocoa_fie``).
   * - A
     - A configuration commit during a frame could change that frame's
       settings, because the ``clk`` side used the committed copy directly.
     - serious
     - The working configuration is loaded only when a ``frame_start`` is
       accepted, and STATUS.COMMIT_BUSY shows when a commit has arrived.
     - ``+test=commit`` (frame 1 at phase 128, frame 2's bases and phase 64
       committed during it), passing
   * - B
     - The top's IR budget counted only the 60 mW of SRAMs and left out the
       current of the sixteen tiles, which flows through the top's grid.
     - serious
     - Fixed in the budget. The tiles' power from the sustained workload is
       applied at every tile in the top's IR analysis.
     - The IR check of the top's whole sign-off, with each tile's power from
       the workload run applied at that tile ("Top whole sign-off")
   * - C
     - Every band change stalled for a window refill of about 384 cycles,
       because slots were numbered per band and the first slot of a band fell
       into a pair still being read. The sustained rate missed 528 cycles per
       region.
     - serious
     - Slots are numbered continuously over the frame, and the slot at a band
       change serves the last region of one band and the first of the next.
     - ``+test=workload``, passing with ``region_cycles`` at 528 across band
       changes
   * - D
     - With registered sideband ports, the engine saw ``frame_start`` one
       cycle late while ``frame_ready`` was still high. A held request could
       then be accepted twice for one frame, and the controller waited for a
       second ``frame_done`` that never came.
     - serious
     - ``frame_ready`` is cleared directly from the ``frame_start`` pin when
       both are high, so it is low in the next cycle and a held request is
       accepted once per frame.
     - ``+test=starts``, passing

Release 1.2
-----------

The plan of release 1.2 (specification, section Spare cells and REVISION of
release 1.2) was reviewed before its layout runs, and rows E to G are its
findings. A second review, by an engineer who did not write the plan, worked
through the plan and a trial layout of it with the first metal fix (sticky
bus error flags, section Spare cells and REVISION of release 1.2) drawn as an
edit of its DEF, and gave rows H to T. Run titles name run records.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - no.
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - E
     - A REVISION bit moved between tie cells by a metal fix would add or
       remove a cell in sign-off's frozen count, since a cell counts only
       while one of its signal pins is on a net.
     - serious
     - Both polarities stand beside each bit, each tie on a net of its own
       with a load that no fix takes (row H).
     - ``make check-spares`` (REVISION rules and their fault cases) on 1.2;
       1.2.1's frozen check with all four cell goals at 0
   * - F
     - The spare flops are on no chain, so the routed tile's slice and scan
       check and the scan trace fail unless they are exempt.
     - serious
     - Flops named ``spare_c*`` are exempt by name from the scan and chain
       counts, and nowhere else.
     - ``make check-fie_tile-spares-routed``; the fault cases of
       ``make check-spares``, where a real flop left off a chain and spare
       flops renamed out of the pattern still fail
   * - G
     - The top bits of the hole count and the whole handshake window had no
       test: no case counted above 6,299 holes, and no reset fell within 5
       ``pclk`` cycles of ``frame_done``.
     - serious
     - Unit bench of the hole counter: frames of 2^24 - 1 and 2^24 holes,
       HOLES read at every ``pclk`` edge, and each reset alone and both at
       every cycle from ``frame_done`` until the ``clk`` side sees the
       acknowledge fall.
     - ``make holes-benches``, with three fault cases that must fail
   * - H
     - In the trial the 48 REVISION ties drove the gate inputs of the two
       clusters nearest the register file (c14 and c17), the very gates the
       first fix needs. The fix drawn on the DEF freed 9 ties, which would
       count as removed.
     - serious
     - Each bit has a keeper (``u_revision.keep_k``, a NAND2 on both tie
       nets) beside its ties, so no spare input carries a REVISION tie.
     - ``make check-spares`` (each tie keeps a load; a keeper is not a
       spare); the run record of 1.2
   * - I
     - Every cluster's ``tiehi`` had only the two ``nand2`` inputs as loads,
       so a fix that uses both ``nand2`` frees it.
     - minor
     - The last input of each AOI, OAI and ``ao22`` also goes to ``tiehi``
       (7 loads; ``tielo`` has 33).
     - ``make check-spares`` (every tie net has a load)
   * - J
     - The spare checks decide by name, so a layout of 1.2.1 with a used spare
       flop on a chain fails them (the chained-spare fault case shows it).
     - serious for 1.2.1
     - Left for 1.2.1, whose plan must count a spare flop whose clock pin is
       off its tie as a register that must be on a chain. Release 1.2 keeps
       the exemption by name that its plan asks for. In 1.2.1 the scan trace
       exempts a spare flop only while its clock is on its cluster's tie, the
       shift constraints hold SE at 1 on every flop whose SE is off the tie,
       and the spare check counts used flops as registers.
     - the scan flush and spare check of 1.2.1
   * - K
     - The spare flops are unclocked registers for the timer, and the
       hand-off read-back counts every unclocked register as a gap.
     - serious
     - The read-back leaves out unclocked pins of flops named
       ``spare_c*_flop_*`` only. Any other unclocked register still fails.
     - ``make handoff`` on the set of 1.2
   * - L
     - The plan said the skew stays since no clock net changes, but the
       incremental route moved the wires of a few clock nets aside (11 in the
       trial, 8 in the layout of 1.2).
     - minor
     - Wording corrected: no clock net gains or loses a pin. The skew is
       measured again.
     - ``make check-clock-spares``: 55.9 ps off the ports, as in 1.1
   * - M
     - Some clusters lie far from a clock leaf (c03's flops 40.6 um from the
       nearest ungated ``clk`` leaf), and a branch that long would make the
       new flop about 12 ps late against 2 to 4 ps of skew margin.
     - minor
     - Not changed in 1.2. A fix that needs a flop near c03 to c05 must take
       it from another cluster or check the skew. The cluster by the APB
       registers (c14) is 4 to 6 um from an ungated ``pclk`` leaf.
     - the clock check of each fix
   * - N
     - The plan did not say that the cut chain hop must be on the leaf that
       the spare's clock takes, and a hop across leaves puts their skew on
       the scan hold, which only two delay spares can mend.
     - minor
     - Specification corrected.
     - the scan flush and shift hold of each fix
   * - O
     - The first fix only just fits one cluster (flop, NOR2, OAI, NAND2 and
       INV per bit, and a write strobe, since STATUS writes are refused
       today).
     - minor
     - The fix may use c14 and c17 together. Its gate-level plan comes first
       in 1.2.1.
     - 1.2.1's plan
   * - P
     - The spare check accepted REVISION ties up to 1 um apart in a row, with
       room for another cell between them.
     - minor
     - The ties must stand within 0.2 um, centre to centre (they abut).
     - ``make check-spares`` fault case with bit 3's ties four sites apart
   * - Q
     - The nets of the matching REVISION ties had no names that a later fix
       could find (``eco_net_*`` in the trial).
     - minor
     - Every tie net is named ``u_revision.value_hi_k`` or
       ``u_revision.value_lo_k``.
     - the DEF of 1.2 (48 such nets)
   * - R
     - Release 1.2's sign-off keeps placement only, and 1.2.1 must keep the
       base layers, run without fill and repair, and list its used flops for
       the clock tree check.
     - minor
     - 1.2.1 keeps base layers and the masks V6 to M9, and has no fill or
       repair stage. The clock check takes every register on the tree, the
       used flops included, without a list.
     - the frozen check and the clock check of 1.2.1
   * - S
     - The spare shares in the plan are taken on the routed cells of 1.1,
       the check's on the layout of 1.2, spares included.
     - none
     - Both lie within 1% to 2%. The run record gives the check's figures.
     - ``make check-spares``
   * - T
     - The netlist step's read logic holds fractional-drive cells (31
       INVxp33, one NOR2xp33) that the flow's repair does not use.
     - serious
     - First left, since they timed. The first release run then failed
       sign-off's slew limit by 7 ps at one such inverter on a 24 um wire,
       which the router's timer had under the limit. The stage now gives
       each the x1 cell of its kind, and the repair keeps a slew margin of
       10%.
     - the electrical check of the sign-off of 1.2

Release 1.2.1
-------------

The plan of release 1.2.1 (specification, section Release 1.2.1: held bus
error flags) was reviewed before it was laid out, and rows U and V are its
findings. Rows W to Z came from the route trials of the plan. An engineer who
did not write the plan then reviewed it with a trial layout and gave rows AA
to AL, and the later route trials rows AM to AO. Rows AP and AQ came from
the release run and the reading of its logs.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - no.
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - U
     - A tie cell moved or freed by the fix would count as added or removed.
     - serious
     - The fix moves pins only. Every tie keeps a load: the cluster's high
       tie keeps two, its low tie nine, and REVISION bit 0 swaps the pins of
       its two ties, each of which keeps the keeper.
     - the frozen check of 1.2.1, with all four cell goals at 0
   * - V
     - An incremental route would move released wires and the clock trunks,
       changing more masks and the skew off the ports.
     - serious
     - Every net that the fix leaves alone is held as fixed shapes in a
       scratch copy, and only the changed nets' routes are spliced into the
       DEF of 1.2.
     - the frozen check with V6 to M9 under layers, the mask comparison, and
       the clock check of 1.2.1
   * - W
     - The global router does not see the held wiring, which is all special
       in the scratch copy, so its guides lead through the busiest channels.
     - minor
     - The detailed router leaves the guides where it must. Guides of the
       whole pin box on every layer gave the same result.
     - the route trials
   * - X
     - Routed whole, a released net that gained a pin in the register file
       (write data, reset, index) had to cross the band of held wiring at
       x = 156 to 160 um, and M2 to M4 and M2 to M5 left 24 to 36 shorts.
     - serious
     - Taps from a kept pin in place of whole reroutes, and M6 for the fix's
       eastward nets.
     - the stage's router violation check
   * - Y
     - The refusal's STATUS pair shares one M2 wire across both pins, so no
       trial reached one pin of the pair alone, whether from the inverted
       decode beside it or from a tie.
     - serious
     - Both pins go to the cluster's low tie, with M1 open to the router and
       the neighbour ``_09951_`` routed again.
     - the equivalence check and the rule check of 1.2.1
   * - Z
     - Clearing the held flags from a level cannot tell a clear of the last
       frame's error from one of the running frame.
     - minor
     - An edge detector could lose an error; the level cannot. The clear rule
       is given in the interface document, and the bench checks it at every
       ``pclk`` edge from -1 to 8 after the flag rises.
     - ``+test=errors``
   * - AA
     - The scratch copy left each anchor's own via out and the splice put it
       back, so the router ran REVISION bit 0's low net over the via of its
       high net on the keeper: the two ties shorted, and no check of the
       stage saw it.
     - serious
     - A tap now lands on a piece of its net's wire, never on a pin, the
       stage fails on any router violation on the fix's nets but one of a
       tap at its own landing, and the router's rule check compares the DEF
       of 1.2.1 with that of 1.2. The short is that check's fault case.
     - ``make check-drc-metal``; the stage's violation check
   * - AB
     - The sign-off configuration held V5 and M6 frozen, which the fix routes.
     - serious
     - The list starts at V6.
     - the frozen check of 1.2.1
   * - AC
     - The route step passed with router violations left.
     - serious
     - As row AA.
     - the stage's violation check
   * - AD
     - The finish stage's path reports named no pin and would have stopped.
     - minor
     - The pattern takes the spares' pins.
     - the finish stage
   * - AE
     - Measured to the spare flops that the fix leaves, 7 registers lie
       beyond the 47 um reach.
     - minor
     - Accepted and stated in the specification; the spare check holds the
       plan's limit to the flops as placed and reports the rest.
     - the spare check of 1.2.1 (its note line)
   * - AF
     - A tap that lands on its anchor's via repeats it, which the router's
       check reports as a cut short.
     - minor
     - The splice leaves out a tap via that repeats one of its net; taps no
       longer end on pins.
     - ``make check-drc-metal``
   * - AG
     - The spare flops' clock is a plain branch from a flop's clock pin,
       outside the built tree, so they are clocked a little late, and the
       scan hop into them is timed with that.
     - minor
     - Timed by sign-off in both modes; the clock report gives their latency.
     - the slack and clock checks of 1.2.1
   * - AH
     - The specification's timing text undercounted the gates of the longest
       new path and claimed no skew from other leaves.
     - minor
     - Corrected: five gates, three other leaves within 27 ps.
     - the slack check of 1.2.1
   * - AI
     - The mask comparison passed whatever changed.
     - serious
     - It fails where a mask outside the plan's layers changed, with a fault
       case that narrows the layers to M2 to M4.
     - the stage's mask report
   * - AJ
     - The refusal's STATUS term is removed by a contradiction, which pulses
       briefly when the address leaves STATUS and leaves untestable faults.
     - remark
     - Both loads are flops that never sample the pulse. Stated in the
       specification.
     - the equivalence check of 1.2.1
   * - AK
     - The interface document's chain lengths, the REVISION flip of 1.2 and
       the tie loads of c14 were out of date or unclear.
     - remark
     - Corrected in the interface document and the specification.
     - none
   * - AL
     - The checks tell a used spare flop from a free one by different pins
       (SE for the shift constraints, CLK for the scan trace), and the spare
       check does not look at a used spare's inputs.
     - remark
     - Each pin is moved off the tie by the plan, so both agree on 1.2.1; the
       scan flush and the equivalence check cover a used spare's inputs.
     - the scan flush and equivalence check of 1.2.1
   * - AM
     - On leaf 14, the tap to the cluster raised the leaf's worst clock pin
       slew at TT to 59.1 ps by the router's timer, against sign-off's
       60 ps limit, which reads some 5 ps higher.
     - serious
     - The flops take leaf 22, 9 um from the cluster (51.8 ps), and a scan
       hop on that leaf.
     - the clocks check of 1.2.1 sign-off
   * - AN
     - Make's check recipes piped a check into ``tee`` or ``tail``, so a
       failing check passed, the spare checks of 1.2 included.
     - serious
     - ``set -o pipefail`` on those lines. The spare checks of 1.2 passed in
       their logs, so no result of 1.2 changes.
     - the mask, rule-check and spare targets
   * - AO
     - The router does not judge end-of-line and corner spacing against
       special wiring, and pruning leaves new line ends on kept wires.
     - serious
     - The rule check of the final DEF against 1.2 gates the stage; one
       fault was cleared by a plan keep-out, one by another scan hop.
     - ``make check-drc-metal``
   * - AP
     - The finish stage's timing lines and its reports through the used
       spares are read before the extraction reaches the router's timer, so
       they time unloaded wires: hold -28.0 ps on the ``scan_in`` ports and
       +25.7 ps through the spares, figures that the run record of the fix
       had quoted.
     - serious
     - A report on the stage's parasitics, as the final report reads them
       (``make metal-spare-timing-mocoa_fie``): +40.4 ps hold through the
       spares, +12.6 ps over the whole top. The run record was corrected; the
       finish stage is left as released, since no gate reads its lines.
     - the spare timing report, the final report and sign-off's slack check
   * - AQ
     - ``make signoff`` rebuilt the fix with its route check, but left out
       the stage's rule check against 1.2 and its mask comparison.
     - serious
     - Both ran by ``make metal-mocoa_fie`` in the clone of the release run,
       at the release commit, and passed; ``make signoff`` runs them since.
     - the release run of 1.2.1 and its record
   * - AR
     - Speed grade 2.0: views of a placed tile with ideal clocks read the
       top's tile-pin paths about 80 ps too kindly.
     - serious
     - The top's study was placed and clocked against views written from
       the tile after its clock tree (``make views-cts-fie_tile-2.0``), and
       the layouts of 2.0 against the routed tile's views.
     - run record "Feasibility of speed grade 2.0 at placement"
   * - AS
     - Scaling the margin of the S2 to in_reg path with the period leaves
       about 21 ps for the tiles' offset.
     - serious
     - The margin keeps its 141 ps, and the two levels split the rest by
       what each uses (specification, section Speed grade 2.0 at 1.2 GHz).
       The tiles' registers lie -6.4 ps from the top's mean on the routed
       top.
     - ``make check-clock-2.0``, run record "Layouts of speed grade 2.0"
   * - AT
     - The port registers' bar falls to 41.7 ps, and the late output launch
       of 1.2.1 already uses 40.1 ps of it.
     - serious
     - Aimed 20 ps after the mean, the output registers of a first layout of
       2.0 lay at +48.1 ps; they are aimed 10 ps after it and lie within
       +27.7 ps, with 2,573 hold delay cells in the top. The first flop of a
       chain, which sign-off counts as a port register, once lay at +63 ps,
       so the top's chains start and end in retiming flops.
     - sign-off's clocks check of ``mocoa_fie-2.0``, ``make check-clock-2.0``
   * - AU
     - The spare reach at 833 ps (42 um) and clusters of 20 cells at the top
       would exceed the share of 2%.
     - serious
     - The top's clusters have 15 cells with two flops: 40 clusters, 600
       spares, 1.71%, farthest register 37.1 um; the tile keeps its eight
       clusters of 20 cells.
     - ``make check-spares-2.0``, with its two fault cases
   * - AV
     - A listed bench or timing item could reach the hand-off.
     - serious
     - The hand-off reads each level's report and refuses a set from a run
       without the release bars; a damaged manifest that says so fails the
       read-back. Both levels of 2.0 passed under the release bars in the
       release run from a clean checkout, and the set read back clean.
     - ``make handoff`` and its fault case, run records "Speed grade 2.0
       from a clean checkout" and "Release 2.0 from a clean checkout"
   * - AW
     - Power and IR drop at 1.2 GHz were planned only after routing.
     - serious
     - Scaled from 1.2.1 the tile would read 0.52% against 0.5%, so its M5
       straps stand on every second column from the start; at placement the
       denser grid read 0.65 of the old one on the same netlist. The routed
       tile reads 0.28% and 0.30%, and the sum 2.58% and 2.16%.
     - ``make study-grid``, ``make check-ir-sum-2.0``
   * - AX
     - The workload run averages over 14.3% of reset, set-up, fill and tail
       cycles against 3.0% in sustained use, so a fix that stops clocks or
       buses while nothing is valid is credited about five times its real
       saving.
     - serious
     - The project also measures the logic's power over 16 whole steady
       regions of the same run on the routed layouts of 1.2.1, 2.0 and 2.1,
       and a cut counts only where it holds in both measures. The gates of
       2.1 hold registers of records that cannot land and of the blend
       between drains, which the window sees as well as the whole run.
     - ``make -f flow/power_window.mk power-window-1.2.1 power-window-2.0
       power-window-2.1`` and its fault case (a window three cycles off),
       run records "Power study of release 2.0" and "Layouts of release 2.1"
   * - AY
     - The top's tree levers were spent in 2.0 (30 um leaf clusters gave
       98.8 ps of skew, an 80 um feed put output registers 56.3 ps off the
       mean), and a change of the top moves its tree by 20 to 40 ps.
     - serious
     - The clock check of 2.1 holds the two listed misses of 2.0 to their
       figures and fails either one that gets worse. The top's RTL stays
       that of 2.0: a layout trial with held branch records and 50 clock
       gates at the top saved 5.2 mW more but missed setup on the AXI
       read-data inputs by 15.8 ps, with 4,110 delay cells.
     - ``make check-clock-2.1`` with its fault cases (each listed figure
       0.1 ps beyond its bound), run record "Layouts of release 2.1"
   * - AZ
     - A missed power target would leave no release and no hand-off,
       against the rule that a target missed three times stays listed and
       the release goes on.
     - moderate
     - The specification (section Release 2.1: power recovery of speed grade
       2.0) writes both outcomes: with the power goals met both runs and the
       hand-off are under the release bars; otherwise the runs are plain
       sign-off runs whose only open items are those goals, and the hand-off's
       manifest names them. Both goals were met: the tile takes 2.545 mW
       against 3.5 and the top's own cells 22.56 mW against 27.0.
     - sign-off's goals check of ``fie_tile-2.1`` and ``mocoa_fie-2.1``
   * - BA
     - One placement-to-sign-off ratio assumes 2.0's mix of power groups,
       which gating changes, and the top's feeds, repair buffers and hold
       cells settle only after global route.
     - moderate
     - The estimate at placement and after the tree is calibrated by group
       against sign-off on 2.0 (within 4% by group after the tree; at
       placement the clock and hold groups are taken from a later stage, and
       the top's logic reads 1.36 times low), ranks ideas only, and savings
       count on routed sign-off runs.
     - ``make -f flow/power_window.mk power-estimate-2.0``, run record
       "Power study of release 2.0"
   * - BB
     - New gates land on the tile's closest paths: the closest flat path of
       2.0 ends in a store clock-gate enable at +6.1 ps, and the worst hold is
       a scan hop between gated store entries at +11.2 ps.
     - serious
     - Every enable of 2.1 comes from registers of the stage before through
       a few levels of logic or none (+305 ps or more at synthesis), the
       held values are kept by the gates rather than by logic in the data
       path, and the hold cells are counted on every run. The gates' test
       enables first missed setup from ``scan_en`` by 11 ps, since the tree
       had sized them to dual-drive gates with 87 to 94 ps of setup, which
       the tile of 2.1 no longer uses.
     - run record "Layouts of release 2.1"; sign-off's slack check of
       ``fie_tile-2.1``; ``make flat-timing-2.1``
   * - BC
     - With a channel held, ``axi_arvalid`` (and likewise ``axi_awvalid`` and
       ``axi_wvalid``) stays 1 at A0 to A2 after ``rst_n`` falls, since its
       register takes the synchronized reset, which acts at A2; AXI4 wants it
       low during reset.
     - serious
     - The three ports pass an AND gate with the ``rst_n`` pin after their
       registers, added to the routed top of 2.1 by an ECO stage; the path is
       bounded to 363 ps from pin to pin.
     - ``+test=reset_valids_scan_shift``; run record "Fixes of release 2.1"
   * - BD
     - In scan shift every clock gate of the tile is open, so ``px_data``
       follows the blend's registers, and the output register's check fires
       in all sixteen tiles.
     - moderate
     - The check waits while ``scan_en`` is 1 and for two edges after; the
       other checks of the gates hold in shift.
     - ``+test=reset_valids_scan_shift``; run record "Fixes of release 2.1"
   * - BE
     - The hand-off's stand-alone constraints fold the reference register's
       arrival into each output delay, and a bound with
       ``-ignore_clock_latency`` does not take it out again, so the bound
       from ``rst_n`` to the three valids grew by 392.9 ps at SS and the
       read-back failed on three port slacks.
     - moderate
     - A bound that ends at such an output takes the same arrival off its
       value; one to a clock or without ``-to`` stops the rewrite if it times
       a path to such an output.
     - ``make handoff`` read-back and its fault case; run record "Hand-off
       of release 2.1"

The parts below were also worked through in the reviews, and no fault was
found in them: the phase arithmetic (18-bit product, rounding, clamp, a blend
that never exceeds 1,023), the tie order, the window geometry and the
separation of fill and read, the 272-bit broadcast and its latency of three
stages, the output word layout and the 64-byte write bursts, the cell totals,
the heights of tile rows and channels, the tile pin pitch, the port budgets,
the fill rate within the 544 cycles available, and 514 Mpixel/s at 528 cycles.

The testbench also found two faults of the RTL that no review had raised,
and both were fixed. With both resets together shortly after a COMMIT write,
the ``clk`` side took the commit that ``presetn`` had cancelled. An APB write
begun in the first cycle after ``presetn`` rose was completed and dropped.
Both are listed in the run record "Top-level testbench and mutants on the
RTL". The bench keeps both cases. Every run begins with an APB write in the
first cycle after ``presetn``, and ``+test=resets`` applies both resets at
every ``pclk`` cycle of a commit handshake.
