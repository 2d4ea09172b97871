Top-level testbench and mutants on the RTL
==========================================

The bench ran under ``signoff run --only lock,design,bench`` on both levels at commit 471f3f0, and the
mutant draw under ``--only mutants`` at commit 559c870's RTL less the APB capture change of 9cded9d
(the draw was started before it). The tile is tested where it stands, in the top's bench, so both
levels run the same eleven runs.

Bench
-----

.. list-table::
   :header-rows: 1

   * - run
     - clk cycles
     - result
   * - workload (5 x 4 regions, memory latency 100 cycles, no stalls)
     - 11,955
     - pass, region_cycles 528, region_cycles_in_band 528
   * - random, seeds 1 and 2
     - 11,740 and 15,027
     - pass, bit-exact
   * - borders (1,024 pixels wide, 4 KB-aligned bases)
     - 34,788
     - pass
   * - narrow (widths 1, 2 and 3, 2,000 cycles of AW and W backpressure)
     - 19,876
     - pass
   * - resets
     - 164,954
     - pass
   * - errors, earliest, commit, starts, reset_random
     - 1,700 to 8,400
     - pass

All eleven runs take about 35 s together in Verilator, including the build, and every output frame is
compared bit for bit with the reference model's. The workload's region_cycles counts band changes too,
so the 528 shows that the continuous slot numbering removed the refill stall at every band change. It
gives 256,000 / (528 x 0.943 ns) = 514 Mpixel/s.

Two faults of the RTL were found by the bench and fixed. With both resets together shortly after a
COMMIT write, the clk side took the commit that presetn had cancelled (fixed at 0556121). A write begun
in the first cycle after presetn rose was completed and dropped (fixed at 9cded9d). The bench's
random-start run first failed on the design's own assertions at 0 ns, because the checks are gated by
the synchronized resets, which are random until two edges have sampled the pins. The bench now holds
the assertions off until then (cfc4b31).

Mutants
-------

.. list-table::
   :header-rows: 1

   * - level
     - all (bar 85%)
     - control (bar 70%)
     - time
   * - ``mocoa_fie``
     - 27 of 30
     - 18 of 20
     - 88 s
   * - ``fie_tile``
     - 29 of 30
     - 20 of 20
     - 106 s

The survivors and why no run of the bench can catch them:

.. list-table::
   :header-rows: 1

   * - mutant
     - reason
   * - scan_en stuck at 0 on the SE pin of one store clock gate
     - It changes only scan shift, which the RTL bench does not run. The scan shift simulation of the
       netlist, not written yet, is where SE will be exercised.
   * - reset value of bit 0 of a broadcast branch control register
     - Bit 0 is the present bit of record a0. The mutant raises it only while the branch is in reset,
       when bc_valid is low, and a tile makes a splat only from a valid and present record.
   * - one window SRAM address bit inverted at its pin
     - The same pin carries the write and the read address, so the words are only stored elsewhere.
   * - ``drain_index == k`` stuck at 1 in one entry's clear
     - The entry is cleared again during the rest of its drain, when no splat can reach it.
   * - the scaler's valid stuck at 1 in tile 4
     - Outside a region's 512 read cycles the sequencer drives every present bit low, so a valid held
       high finds no present record and makes no splat.
   * - ``drain_active`` stuck at 1 in one entry's clear (tile draw)
     - The drain index rests at 0 outside the drain, so the clear of entry 11 never fires there.

CI at 91b4961, which runs coverage with the bench from RTL freeze on, drew again: ``mocoa_fie`` caught 30
of 30 and 19 of 20 control mutants (one more proved equivalent, two set aside by rule as changing only a
RAM's idle pins or scan mode), and ``fie_tile`` 30 of 30 and 20 of 20. The one survivor is again
``drain_index == k`` stuck at 1 in the clear of entry 0 of one tile's source A store. Entry 0 is drained
in store cycle 512, and the next region's first splat comes in cycle 528 at the earliest (specification,
section Region schedule), so the extra clears in cycles 513 to 527 meet an empty entry. Coverage was
100% of lines and branches at both levels.

Sign-off's own proof of equivalence could not run on these (the SRAM models are memories it cannot
model), so these reasons rest on reading the RTL. The scan_en one is a known weakness: the RTL bench
never raises scan_en.
