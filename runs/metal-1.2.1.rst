Metal-only ECO of release 1.2.1 on the routed top
=================================================

Release 1.2.1 holds STATUS.RD_ERR and STATUS.WR_ERR until software writes 1 to them and makes REVISION
read 0x0001_0201, as a metal-only ECO on the routed top of release 1.2 (specification, section Release
1.2.1: held bus error flags). The tile is that of 1.2. Figures are from the development build at commit
a8b9f7f unless a line says otherwise; every top figure rests on the SRAMs' typical-only views and is an
estimate.

.. image:: mocoa_fie-metal-fix.png

The wiring of the fix's 31 nets around cluster ``c14`` (M2 blue, M3 red, M4 green, M5 orange, M6 purple;
the kept parts of released nets are drawn too), with the used spares outlined in green and the rewired
released cells in grey (``eco/metal_map.py``).

.. image:: mocoa_fie-metal-spares.png

The spares of the top, with the twelve used ones (and the cluster's low tie) in green.

Spares used and nets changed
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 28 18 16 38

   * - spare
     - kind
     - place (um)
     - function
   * - ``spare_c14_nand2_1``, ``_2``
     - ``nand2``
     - 168.3, 58.1 and 56.7
     - STATUS write decode
   * - ``spare_c14_nor2_1``
     - ``nor2``
     - 168.3, 58.3
     - ``status_write``
   * - ``spare_c14_aoi21_1``, ``inv_1``, ``nor2_2``, ``inv_2``, ``oai21_1``
     - as named
     - 166.3 to 168.1, 56.7 to 58.1
     - RD_ERR keep, clear, set and next state
   * - ``spare_c14_flop_1``
     - ``flop``
     - 166.8, 54.5
     - RD_ERR
   * - ``spare_c14_ao22_1``, ``oai22_1``
     - as named
     - 168.1 and 166.3, 57.5 and 57.8
     - WR_ERR clear and next state
   * - ``spare_c14_flop_2``
     - ``flop``
     - 167.2, 54.8
     - WR_ERR
   * - ``spare_c14_tielo_1``
     - ``tielo``
     - 168.1, 58.3
     - 0 on both inputs of the refusal's STATUS pair (``_25143_`` A1, A2)

The plan step listed 31 changed nets: 12 new, 17 released nets that gain or lose pins, and the two
neighbours ``_09951_`` and ``eco_net171518`` routed again. Of the released nets, 15 kept their wiring
(``_00115_``, ``_05923_``, ``_05924_``, ``_05997_``, ``_05998_``, ``_10109_``, ``_10196_``,
``clknet_leaf_22_pclk``, ``net148341``, ``net160025``, ``net160029``, ``net163030``, ``net171548``,
``spare_c14_hi``, ``u_revision.value_lo_0``), lost vias and pruned branches where pins left them, and reach
their new pins through taps that land on their wire; ``spare_c14_lo``, ``u_revision.value_hi_0`` and the
two neighbours were routed whole. The router took 11 s for 29 nets and left no violation on them (the stage's
check: 0 violations on the fix's nets, 77 of a tap at its own landing).

Masks
-----

``eco/mask_diff.py``, the DEF of 1.2 against that of 1.2.1 (``build/r121/mocoa_fie/reports/masks.txt``):

.. code-block:: text

   mask M1: 8 shapes added, 0 removed
   mask V1: 40 shapes added, 30 removed
   mask M2: 76 shapes added, 62 removed
   mask V2: 88 shapes added, 62 removed
   mask M3: 105 shapes added, 59 removed
   mask V3: 84 shapes added, 18 removed
   mask M4: 95 shapes added, 15 removed
   mask V4: 68 shapes added, 10 removed
   mask M5: 149 shapes added, 10 removed
   mask V5: 75 shapes added, 3 removed
   mask M6: 40 shapes added, 2 removed
   masks changed: M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6
   masks unchanged: V0 V6 M7 V7 M8 V8 M9 V9 Pad
   nets with changed wiring: 31
   MASKS PASS

Components, pins and special nets are equal in both DEFs. The fault case (the plan's layers narrowed to M2
to M4) fails on V4, M5, V5 and M6. The router's rule check gives 1 violation on the DEF of 1.2 and the same
1 on that of 1.2.1 (an end-of-line keep-out of VDD at the die's top edge), and its fault case fails.

Timing, clock and checks
------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.2
     - release 1.2.1
   * - router's final report, func setup SS, hold FF
     - +25.8 ps, +12.6 ps
     - +25.8 ps, +12.6 ps
   * - router's final report, shift setup SS, hold FF
     - +99.2 ps, +12.6 ps
     - +99.2 ps, +12.6 ps
   * - flat timing, func setup SS, hold FF
     - +13.0 ps, +11.7 ps
     - +13.0 ps, +11.7 ps
   * - ``pclk`` registers at SS
     - 456, 207.6 to 253.1 ps
     - 458, 208.1 to 253.5 ps
   * - worst clock pin slew at TT, router's timer
     - 51.7 ps
     - 51.8 ps
   * - skew of the registers off the ports
     - 55.9 ps
     - 55.9 ps
   * - scan chain 5
     - 456 flops
     - 458 flops, not inverted, flush 0 mismatches
   * - spare reach (plan's flops; flops left)
     - 43.0 um
     - 43.0 um; 49.9 um, 7 registers over 47 um

The finish stage's own timing lines and its reports through the used spares
(``build/r121/mocoa_fie/reports/metal_spare_hold.rpt``) are read before the extracted parasitics reach the
router's timer, which takes an extraction only once it is written out and read back, unless the extraction
asks for it: they time wires with no resistance and no capacitance. They read ``metal timing: slow setup 124.3 ps`` and ``fast hold -28.0 ps``, the hold on the
``scan_in`` ports into SI pins against a reference pin that the port budget took from those unloaded clocks
(110 ps at FF, where the loaded clocks' mean is 212 ps), and +25.7 ps for the closest path through the
spares. The lines ``eco timing before repair`` of the ECOs of 1.1 and 1.2 have the same cause (hold -28.0 ps
in each). None of these lines is a gate. ``make metal-spare-timing-mocoa_fie`` (``eco/metal_spare_timing.tcl``,
commit 143ea0d) times the fix on the parasitics that the stage wrote, with the final report's settings; in
the development build, whose layout equals the release run's:

.. code-block:: text

   metal spare timing: 12 spares of the plan, 44 pins
   metal spare timing: whole top, setup slow: WNS 25.8 ps
   metal spare timing: through the spares, setup slow: worst 5446.3 ps, apb_psel to spare_c14_flop_2/D
   metal spare timing: whole top, hold fast: WNS 12.6 ps
   metal spare timing: through the spares, hold fast: worst 40.4 ps, u_apb_regs.config_q[82]$_DFFE_PP_/QN to spare_c14_flop_1/SI

The closest endpoints through the spares at FF (``metal_spare_hold_ends.rpt``):

.. code-block:: text

   spare_c14_flop_1/SI            40.40 ps   (from config_q[82], the scan hop)
   spare_c14_flop_2/D             45.96 ps
   u_apb_regs.config_q[28]/SI     47.48 ps   (from spare_c14_flop_2)
   spare_c14_flop_2/SI            49.59 ps   (from spare_c14_flop_1)
   spare_c14_flop_1/D             57.95 ps
   u_apb_regs.prdata_q[3]/D      272.88 ps   (RD_ERR read)
   u_apb_regs.prdata_q[4]/D      302.78 ps   (WR_ERR read)

No delay cell was needed.

Sign-off
--------

``make signoff-mocoa_fie-metal SIGNOFF_FLAGS=--record`` at a8b9f7f, development build, with the tile's run
of release 1.2:

.. code-block:: text

   PASS  crossings    7 of 7 items passed, 92 s
   PASS  frozen       12 of 12 items passed, 110 s
   PASS  slack        36 of 36 items passed, 164 s
   PASS  clocks       16 of 16 items passed, 543 s
   PASS  equiv        6 of 6 items passed, 815 s
   PASS  drc          3 of 3 items passed, 2132 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS mocoa_fie-metal: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - figure
     - release 1.2 (release run)
     - release 1.2.1
   * - func setup SS, hold FF
     - +32.4 ps, +11.9 ps
     - +32.4 ps, +11.9 ps
   * - shift setup SS, hold FF
     - +102.4 ps, +11.9 ps
     - +102.4 ps, +11.9 ps
   * - clock slew at TT, worst pin
     - 56.4 ps
     - 56.5 ps (``u_holes.holes_q[8]``)
   * - power at TT, IR drop
     - 188.96 mW, 2.23%
     - 188.96 mW, 2.23%
   * - frozen: cells added, removed, moved, resized; nets rerouted
     - (against 1.1) 872, 11, 0, 0; 1,085
     - (against 1.2) 0, 0, 0, 0; 31
   * - frozen layers V6, M7, V7, M8, V8, M9, V9
     - not held
     - 0 changes each

The summed IR drop is 2.70% (VDD) and 2.66% (VSS), and the SRAM estimate counting each SRAM once 2.08% and
2.07%. The clock check gives 55.9 ps of skew off the ports and 458 ``pclk`` registers. The SLVT share is
11.1% at the top and 5.5% in the macro. The scan flush passed on all chains with 0 mismatches, and its fault
case failed. The runs' figures were recorded in ``runs/signoff.csv``.

Trials
------

The wiring method took several trials, each judged at the route, before the stage was run through make.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - trial
     - result
   * - OpenROAD's detailed router in the scratch copy, M2 to M4, nets routed whole or tapped at a pin
     - 24 to 36 shorts in the register file band at x = 156 to 160 um
   * - the same with M5, then M6, 40 to 64 iterations, chosen anchor pins
     - 2 to 10 violations, each at an anchor pin; the early trials also shorted REVISION bit 0's two nets
       at the keeper, since the anchor's via was hidden from the router
   * - the flow's router, taps on anchor pins
     - stopped: no access point on the anchor pins, shut in by the held metal
   * - taps that land on a piece of the net's wire
     - only the refusal's pair at ``_25143_`` left, 1 to 6 violations in every variant of one input
   * - both inputs of the pair to the tie, M1 open, ``_09951_`` routed again
     - clean at the route; the final rule check found an end-of-line fault against ``eco_net171518``,
       which is routed again too
   * - flops on leaf 14
     - clean, but the router's clock report read 59.1 ps at the leaf's worst pin at TT against sign-off's
       60 ps limit; moved to leaf 22 (51.8 ps)
   * - scan hop on leaf 22 between ``config_q[71]`` and ``config_q[81]``
     - a corner-spacing fault at a pruned end of ``_00104_`` in the final check; the hop between
       ``config_q[82]`` and ``config_q[28]`` with one plan keep-out is clean

Hand-off
--------

``make handoff`` in the development build built the set of 1.2.1 and its read-back passed 14 of 15 parts
(the SDC files read with every name matched, port slacks equal to the project's constraints within
0.001 ps, the GDS with every netlist instance). The manifest part failed, as it must: the first attempt
found the tile's sign-off of the development build older than the committed shift constraints of the tile,
and after the tile's sign-off was run again (SIGNOFF PASS, 29 checks) it found the top's run older than the
tile's report that it had read. A set needs both levels' runs made in order on the same files, which the
clean release run does.

Open
----

- The clean release run of 1.2.1 was made at 1512d01, after this record was first written (run record
  "Release 1.2.1 from a clean checkout").
- After the fix, 7 registers beside the register file and the first broadcast branch lie 47.1 to 49.9 um
  from a free spare flop.
- The router does not judge end-of-line and corner spacing against special wiring, so the final rule check
  is the gate for them; it covers the router's rules, not the kit's DRC deck, which sign-off runs.
