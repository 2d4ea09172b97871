Four-state reset check
======================

``make check-reset-x`` runs ``tb/reset_x_tb.sv`` on the RTL in the simulator, in four states and from an
unknown start. Every input but the clocks and resets is held at an idle value (no APB access, no AXI
response, no ``frame_start``, ``scan_en`` low). Both resets are unknown at first, then fall together and
are held for their minimum length, 16 ``clk`` cycles for ``rst_n`` and 4 ``pclk`` cycles for
``presetn``, so ``rst_n`` rises while ``presetn`` is still low.

The bench reads the outputs at each falling edge, which is the value that the next rising edge samples,
and counts edges as the interface document's Resets section does (A0 samples the pin low, R0 samples it
high). From A3 to R2 it requires ``axi_arvalid``, ``axi_rready``, ``axi_awvalid``, ``axi_wvalid``,
``axi_bready``, ``frame_ready``, ``frame_done`` and ``apb_pready`` to be 0, not merely known. From R3 it
requires those and ``axi_wlast``, ``apb_pslverr`` and ``scan_out`` to be known at every edge, for 4,400
``clk`` cycles and 400 ``pclk`` cycles, about 4 us in each domain.

Results
-------

The RTL passes. The first lines show that the start really was unknown::

   clk: controls unknown at 36 edges before reset, handshakes checked low at A3 to R2, controls known at R3 to R4402
   pclk: controls unknown at 3 edges before reset, apb_pready checked low at A3 to R2, controls known at R3 to R402
   RESET X PASS

The fault case ``tests/cases/reset_x_arvalid.patch`` takes the reset off the read manager's
``arvalid_q`` in a copy of ``rtl/`` under ``build/checks/reset_x/fault``. The check then fails from the
first edge that it judges, and the simulator exits 1::

   ERROR: tb/reset_x_tb.sv:112: 37720: clk edge A3: a valid or ready output is not low in reset: arvalid x rready 0 ...
   4416 failed checks
   RESET X FAIL

.. list-table::
   :header-rows: 1

   * - RTL
     - failed checks
     - verdict
     - exit
     - run time
   * - as committed
     - 0
     - RESET X PASS
     - 0
     - 0.2 s
   * - ``arvalid_q`` without its reset
     - 4,416 (A3 to R4402, every edge)
     - RESET X FAIL
     - 1
     - 0.2 s

The make target passes only when the first run passes and the second fails with its FAIL line.

Not checked
-----------

Data outputs (``axi_araddr``, ``axi_awaddr``, ``axi_wdata``, ``apb_prdata``) are not judged, since they
may stay unknown until their first transfer. Each reset alone, resets in mid-traffic and a random
two-state start are the top-level testbench's ``resets`` and ``reset_random`` runs, not this one. The
check ran only in the simulator, not in Verilator, and only on the RTL, not on a netlist.
