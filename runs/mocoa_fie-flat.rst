Flat timing of the routed hierarchy
===================================

``make flat-timing-mocoa_fie`` times the routed top with all sixteen tiles as netlists instead of timing
views. The router reads the routed top (``final.v``, ``final.spef``) and the routed tile
(``build/fie_tile/views/fie_tile.v`` and ``fie_tile.spef``), links the two as a hierarchy from Liberty
alone, and reads the tile's parasitics once for every copy under its instance path. The functional and
shift SDCs of the top are read as sign-off reads them, and each mode and corner (SS and FF) is a session
of its own. A session takes about 8 s and 1.5 GB. The script fails on a negative setup or hold slack and
on any loaded net without parasitics. It finds 148 drivers without parasitics, all of them unused adder
outputs (``CON`` and ``SN``) whose nets have no load, and it checks each one for loads.

This adds what neither level's own run sees: every register inside the tiles clocked by the top's real
tree, the wires from the top's branch registers to the tile pins together with the tile's input logic,
and the scan hops from tile to tile through the lockup latches.

First run: port budgets on unextracted wires
--------------------------------------------

The first run read the SDC before the parasitics. The SDC counts the port budgets from the register
nearest the mean clock arrival, and on wires without parasitics that was
``u_wr_mgr.g_lane[2].wdata_q[30]``, whose clock arrives at 186.5 ps (early, FF), where sign-off's
reference ``u_cfg_cdc.next_q[164]`` has 208.4 ps. The input budgets moved 22 ps earlier, and 21 AXI read
data and APB write data registers missed hold::

   flat func hold fast: WNS -6.7 ps, TNS -39.6 ps, 21 failing endpoints

The same port, timed on the top alone with the parasitics read first, had +15.3 ps. The script now reads
the parasitics first. The top's final timing report and its route stage read the SDC after the
extraction in the same way.

Results
-------

Two routed tops were timed. The first is the layout of e825a00, whose route stage repaired hold to 2 ps.
On it the closest hold path at FF was the top's own scan hop from the read skid buffer into
``u_rd_mgr.rdata_p[43]`` (+2.3 ps, the same as on the top alone), and eleven ends lay under 10 ps. From
e205a9e the route stage repairs hold to 10 ps, which took 1,634 more delay cells (6,635 in all).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - mode, check, corner
     - e825a00 layout
     - e205a9e layout
     - closest path (e205a9e)
   * - func setup SS
     - +13.6 ps
     - +13.6 ps
     - inside each tile
   * - func hold FF
     - +2.3 ps
     - +11.6 ps
     - inside each tile
   * - shift setup SS
     - +133.6 ps
     - +92.2 ps
     - top
   * - shift hold FF
     - +2.3 ps
     - +11.6 ps
     - inside each tile
   * - func setup FF, hold SS
     - +225.1 ps, +24.9 ps
     - +208.5 ps, +30.6 ps
     -

TNS is 0 in every session. The closest setup path lies in every tile alike: the clock gate enable of a
store entry, from the scaler's ``data2_q[3][33]`` through the depth compare chain to
``u_store_b.g_entry[7].u_clock_gate.u_icg/ENA``. The tile alone, on the same extraction, reads the same
+13.6 ps, so the top's tree costs it nothing. Sign-off's own extraction puts the tile's closest setup
path at +25.6 ps and this one higher. The closest hold ends inside the tiles are scan inputs, at +11.6 ps
against +11.0 ps in the tile's own sign-off.

Fault cases
-----------

Both must fail, and did:

- the top's netlist with its hold delay cells made plain ``BUFx2`` buffers:
  ``flat func hold fast: WNS -21.2 ps, TNS -1054.6 ps, 129 failing endpoints`` on the e825a00 layout
  (5,001 cells), and ``WNS -19.7 ps, TNS -559.7 ps, 110 failing endpoints`` on the e205a9e layout
  (6,635 cells)
- the tile's parasitics cut after 1,000 nets:
  ``g_tile[0].u_tile/_10397_/Y drives 2 loads without parasitics``

Not checked
-----------

The figures rest on the flow's extraction, with one set of RC rules for both corners, and not on
sign-off's. Paths through the SRAMs use their typical views with a 10% derate and are estimates.
Crosstalk is not analysed.
