Fixes of release 2.1: AXI4 valids low while rst_n is low, the tile's output-register check held off in scan
shift, and the bench's tests reset_valids and scan_shift (specification, section Release 2.1: power
recovery of speed grade 2.0).

diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -75,7 +75,8 @@
       "+test=earliest",
       "+test=commit",
       "+test=starts",
-      "+test=reset_random +verilator+rand+reset+2 +verilator+seed+5"
+      "+test=reset_random +verilator+rand+reset+2 +verilator+seed+5",
+      "+test=reset_valids_scan_shift +seed=1"
     ],
     "timescale": "1ns/1ps"
   },
diff -ruN a/rtl/tile/fie_tile.sv b/rtl/tile/fie_tile.sv
--- a/rtl/tile/fie_tile.sv
+++ b/rtl/tile/fie_tile.sv
@@ -202,6 +202,7 @@
   fie_tile_out_reg u_out_reg (
     .clk         (clk),
     .rst_n       (tile_rst_n),
+    .scan_en     (scan_en),
     .pixel_valid (pixel_valid),
     .pixel_data  (pixel_data),
     .px_valid    (px_valid),
diff -ruN a/rtl/tile/fie_tile_out_reg.sv b/rtl/tile/fie_tile_out_reg.sv
--- a/rtl/tile/fie_tile_out_reg.sv
+++ b/rtl/tile/fie_tile_out_reg.sv
@@ -2,6 +2,7 @@
 module fie_tile_out_reg (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        scan_en,
   input  logic        pixel_valid,
   input  logic [31:0] pixel_data,
   output logic        px_valid,
@@ -25,7 +26,10 @@
 
   // Checks
   // The product register holds between drains, so px_data and the top's wires stay still without px_valid.
-  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !px_valid_q |-> px_data_q === $past(px_data_q))
+  // Scan shift opens every clock gate, and the registers behind them keep shifted values for two edges after
+  // scan_en falls, so the check waits out both.
+  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || scan_en !== 1'b0)
+    !px_valid_q && $past(scan_en) === 1'b0 && $past(scan_en, 2) === 1'b0 |-> px_data_q === $past(px_data_q))
     else $error("px_data changed without px_valid");
 
   assign px_valid = px_valid_q;
diff -ruN a/rtl/top/mocoa_fie.sv b/rtl/top/mocoa_fie.sv
--- a/rtl/top/mocoa_fie.sv
+++ b/rtl/top/mocoa_fie.sv
@@ -75,6 +75,19 @@
     .rst_n_out (pclk_rst_n)
   );
 
+  // AXI4 valids in reset
+  // AXI4 wants ARVALID, AWVALID and WVALID low as soon as its reset is
+  // asserted, and clk_rst_n acts two edges later, so the raw rst_n masks
+  // the three registers. Its release changes nothing, since clk_rst_n still
+  // holds the registers low.
+  logic arvalid;
+  logic awvalid;
+  logic wvalid;
+
+  assign axi_arvalid = arvalid & rst_n;
+  assign axi_awvalid = awvalid & rst_n;
+  assign axi_wvalid  = wvalid & rst_n;
+
   // Configuration
   fie_config_t programmed;
   fie_config_t working;
@@ -202,7 +215,7 @@
     .slot_filled   (slot_filled),
     .rd_error      (rd_error),
     .axi_araddr    (axi_araddr),
-    .axi_arvalid   (axi_arvalid),
+    .axi_arvalid   (arvalid),
     .axi_arready   (axi_arready),
     .axi_rdata     (axi_rdata),
     .axi_rresp     (axi_rresp),
@@ -342,11 +355,11 @@
     .read_grant    (output_read_grant),
     .read_data     (output_read_data),
     .axi_awaddr    (axi_awaddr),
-    .axi_awvalid   (axi_awvalid),
+    .axi_awvalid   (awvalid),
     .axi_awready   (axi_awready),
     .axi_wdata     (axi_wdata),
     .axi_wlast     (axi_wlast),
-    .axi_wvalid    (axi_wvalid),
+    .axi_wvalid    (wvalid),
     .axi_wready    (axi_wready),
     .axi_bresp     (axi_bresp),
     .axi_bvalid    (axi_bvalid),
@@ -359,7 +372,7 @@
     .rst_n        (clk_rst_n),
     .frame_accept (frame_accept),
     .frame_done   (frame_done),
-    .w_valid      (axi_wvalid),
+    .w_valid      (wvalid),
     .w_ready      (axi_wready),
     .w_data       (axi_wdata),
     .pclk         (pclk),
diff -ruN a/tb/mocoa_fie_tb.sv b/tb/mocoa_fie_tb.sv
--- a/tb/mocoa_fie_tb.sv
+++ b/tb/mocoa_fie_tb.sv
@@ -27,6 +27,8 @@
   localparam int ClkResetCycles = 16;
   localparam int PclkResetCycles = 4;
   localparam int RegionCycles = 528;
+  localparam int ValidSweepResets = 24;
+  localparam int SeekCycles = 600;
 
   // HOLES takes a frame's count at this rising pclk edge after the clk edge
   // that samples frame_done, and a read must see it once its setup phase
@@ -57,12 +59,13 @@
   logic clk = 1'b0;
   logic pclk = 1'b0;
 
+  // A new clk_period_ns takes effect at the next falling edge of clk.
   initial begin
     real high_ns;
     if ($value$plusargs("period_ns=%f", clk_period_ns))
       $display("clk period %0.3f ns", clk_period_ns);
-    high_ns = $floor(clk_period_ns * 500.0) / 1000.0;
     forever begin
+      high_ns = $floor(clk_period_ns * 500.0) / 1000.0;
       #(clk_period_ns - high_ns) clk = 1'b1;
       #(high_ns) clk = 1'b0;
     end
@@ -111,6 +114,10 @@
   logic [13:0]  scan_in = '0;
   logic [13:0]  scan_out;
 
+  // While the tester shifts, the ports of a netlist carry the chains' bits, so the NoC bridge is held in
+  // reset and the port rules wait until both resets have acted again (test scan_shift).
+  logic scan_shifting = 1'b0;
+
   mocoa_fie dut (
     .clk         (clk),
     .rst_n       (rst_n),
@@ -152,7 +159,7 @@
 
   fie_tb_memory memory (
     .clk         (clk),
-    .rst_n       (rst_n),
+    .rst_n       (rst_n && !scan_shifting),
     .axi_araddr  (axi_araddr),
     .axi_arvalid (axi_arvalid),
     .axi_arready (axi_arready),
@@ -206,7 +213,8 @@
   //
   // Edge A0 is the first to sample a reset pin low and R0 the first to
   // sample it high again. Handshakes may complete up to A2 and from R3 on,
-  // and every valid and ready output must be low from A3 to R2.
+  // and every valid and ready output must be low from A3 to R2. The AR, AW
+  // and W valids are low from A0 (test reset_valids).
 
   int clk_low_edges = 0;
   int clk_high_edges = 0;
@@ -262,7 +270,7 @@
       if (frame_running)
         frames_aborted++;
       frame_running = 1'b0;
-    end else if (clk_checks_on) begin
+    end else if (clk_checks_on && !scan_shifting) begin
       if ($isunknown({axi_arvalid, axi_rready, axi_awvalid, axi_wvalid, axi_bready, frame_ready, frame_done}))
         fail("unknown valid, ready or sideband output after reset");
       if ((axi_arvalid && $isunknown(axi_araddr)) || (axi_awvalid && $isunknown(axi_awaddr))
@@ -270,7 +278,7 @@
         fail("unknown AXI payload with its valid high");
     end
 
-    accepted = clk_checks_on && frame_start && frame_ready;
+    accepted = clk_checks_on && !scan_shifting && frame_start && frame_ready;
     if (accepted) begin
       if (frame_running)
         fail("frame_start accepted while a frame is in progress");
@@ -281,7 +289,7 @@
       pclk_edges_after_accept = 0;
       frame_holes_sent = 0;
     end
-    if (clk_checks_on && !clk_quiet) begin
+    if (clk_checks_on && !clk_quiet && !scan_shifting) begin
       if (accepted_before && frame_ready)
         fail("frame_ready high in the cycle after an accepted start");
       else if (frame_running && !accepted && frame_ready && !frame_done)
@@ -338,7 +346,7 @@
       pclk_checks_on = 1'b1;
       if (apb_pready !== 1'b0)
         fail($sformatf("pclk domain in reset: pready %b", apb_pready));
-    end else if (pclk_checks_on && $isunknown({apb_pready, apb_pslverr})) begin
+    end else if (pclk_checks_on && !scan_shifting && $isunknown({apb_pready, apb_pslverr})) begin
       fail("unknown pready or pslverr after reset");
     end
   end
@@ -1595,6 +1603,242 @@
     run_frame(1, "reset_random");
   endtask
 
+  // AXI4 valids in reset
+  //
+  // AXI4 wants ARVALID, AWVALID and WVALID low during reset, which may be
+  // asserted asynchronously. While valids_watched is set, the monitor checks
+  // them at every edge that samples rst_n low (A0, A1 and on) and at the
+  // first that samples it high again (R0).
+
+  logic valids_watched = 1'b0;
+  string valids_case = "";
+  int reset_edge = -1;
+
+  task automatic check_valids_low(input string edge_name);
+    if (axi_arvalid !== 1'b0)
+      fail($sformatf("%s: axi_arvalid is %b at %s", valids_case, axi_arvalid, edge_name));
+    if (axi_awvalid !== 1'b0)
+      fail($sformatf("%s: axi_awvalid is %b at %s", valids_case, axi_awvalid, edge_name));
+    if (axi_wvalid !== 1'b0)
+      fail($sformatf("%s: axi_wvalid is %b at %s", valids_case, axi_wvalid, edge_name));
+  endtask
+
+  always @(posedge clk) begin
+    if (valids_watched && !rst_n) begin
+      reset_edge++;
+      check_valids_low($sformatf("A%0d", reset_edge));
+    end else if (valids_watched && reset_edge >= 0) begin
+      check_valids_low("R0");
+      reset_edge = -1;
+    end
+  end
+
+  task automatic after_clk_edge(input int offset_ps);
+    @(posedge clk);
+    #(offset_ps / 1000.0);
+  endtask
+
+  // rst_n falls at once, is held for ClkResetCycles edges and rises at a
+  // falling edge. The valids are taken just before it falls.
+  task automatic pulse_rst_n(output logic [2:0] valids);
+    valids = {axi_arvalid, axi_awvalid, axi_wvalid};
+    rst_n = 1'b0;
+    repeat (ClkResetCycles) @(posedge clk);
+    @(negedge clk);
+    rst_n = 1'b1;
+  endtask
+
+  // Offsets of rst_n from a rising clk edge keep 10 ps clear of both edges.
+  function automatic int clk_offset_ps(input real fraction);
+    int period_ps;
+    int high_ps;
+    int offset_ps;
+    period_ps = int'(clk_period_ns * 1000.0);
+    high_ps = int'($floor(clk_period_ns * 500.0));
+    offset_ps = 10 + int'(fraction * real'(period_ps - 40));
+    if (offset_ps >= high_ps - 10)
+      offset_ps += 20;
+    return offset_ps;
+  endfunction
+
+  // Channel 0 is AR, 1 is AW and 2 is W.
+  function automatic string channel_name(input int channel);
+    return channel == 0 ? "AR" : channel == 1 ? "AW" : "W";
+  endfunction
+
+  function automatic logic [1:0] channel_handshake(input int channel);
+    case (channel)
+      0: return {axi_arvalid, axi_arready};
+      1: return {axi_awvalid, axi_awready};
+      default: return {axi_wvalid, axi_wready};
+    endcase
+  endfunction
+
+  task automatic reset_with_channel_held(input int channel, input real fraction);
+    logic [2:0] valids;
+    logic [1:0] handshake;
+    int offset_ps;
+    int waited;
+    memory_fixed(10, 10);
+    if (channel == 0)
+      memory.ar_ready_percent = 0;
+    else if (channel == 1)
+      memory.aw_ready_percent = 0;
+    else
+      memory.w_ready_percent = 0;
+    start_frame(0);
+    for (waited = 0; channel_handshake(channel) !== 2'b10 && waited < 5000; waited++)
+      @(negedge clk);
+    repeat (4) @(negedge clk);
+    handshake = channel_handshake(channel);
+    if (handshake !== 2'b10)
+      fail($sformatf("%s channel: valid %b ready %b after %0d cycles, expected a request held by the memory",
+                     channel_name(channel), handshake[1], handshake[0], waited + 4));
+
+    offset_ps = clk_offset_ps(fraction);
+    valids_case = $sformatf("%s channel held, rst_n low %0d ps after an edge", channel_name(channel), offset_ps);
+    after_clk_edge(offset_ps);
+    pulse_rst_n(valids);
+    if (valids[2 - channel] !== 1'b1)
+      fail($sformatf("%s: the held valid was %b as rst_n fell", valids_case, valids[2 - channel]));
+    $display("reset_valids: %s, valids {ar aw w} %b as rst_n fell", valids_case, valids);
+    memory_fixed(10, 10);
+  endtask
+
+  task automatic test_reset_valids();
+    int held [3] = '{0, 0, 0};
+    int resets_with_valid;
+    cycle_limit = 100000;
+    memory.random_state = 32'h9E37_79B9 ^ 32'(seed);
+    load_case("errors");
+    power_up();
+    program_frame(0);
+    commit();
+    valids_watched = 1'b1;
+
+    // each channel held
+    reset_with_channel_held(0, 0.2);
+    reset_with_channel_held(1, 0.7);
+    reset_with_channel_held(2, 0.4);
+
+    // random points of a frame under backpressure
+    // From a random cycle on, rst_n falls in the first cycle with a valid
+    // high, because a frame leaves every valid low for hundreds of cycles
+    // while its tiles compute.
+    resets_with_valid = 0;
+    for (int trial = 0; trial < ValidSweepResets; trial++) begin
+      logic [2:0] valids;
+      int read_latency;
+      int write_latency;
+      int point;
+      int offset_ps;
+      int done_earlier;
+      int waited;
+      read_latency = 5 + memory.draw(40);
+      write_latency = 5 + memory.draw(40);
+      memory_fixed(read_latency, write_latency);
+      memory.ar_ready_percent = 20 + memory.draw(70);
+      memory.aw_ready_percent = 20 + memory.draw(70);
+      memory.w_ready_percent = 20 + memory.draw(70);
+      point = memory.draw(1500);
+      offset_ps = clk_offset_ps(real'(memory.draw(1000)) / 1000.0);
+      done_earlier = frames_done;
+      start_frame(0);
+      waited = 0;
+      do begin
+        after_clk_edge(offset_ps);
+        waited++;
+      end while (frames_done == done_earlier && waited < point + SeekCycles
+                 && (waited < point || {axi_arvalid, axi_awvalid, axi_wvalid} === 3'b000));
+      if (frames_done != done_earlier) begin
+        check_output("");
+        check_frame_holes(0, "reset_valids, frame that ended before its reset");
+        after_clk_edge(offset_ps);
+      end
+      valids_case = $sformatf("sweep reset %0d, %0d cycles after the start, rst_n low %0d ps after an edge", trial,
+                              waited, offset_ps);
+      pulse_rst_n(valids);
+      if (valids != 3'b000)
+        resets_with_valid++;
+      for (int channel = 0; channel < 3; channel++)
+        if (valids[2 - channel])
+          held[channel]++;
+    end
+    $display("reset_valids: %0d resets at random points, %0d with a valid high as rst_n fell (arvalid %0d, awvalid %0d, wvalid %0d)",
+             ValidSweepResets, resets_with_valid, held[0], held[1], held[2]);
+    if (resets_with_valid < ValidSweepResets / 2)
+      fail($sformatf("only %0d of %0d sweep resets fell with a valid high", resets_with_valid, ValidSweepResets));
+
+    memory_fixed(10, 10);
+    run_frame(0, "reset_valids, frame after the resets");
+    valids_watched = 1'b0;
+  endtask
+
+  // Scan shift
+  //
+  // The tester runs clk and pclk at 10 ns. clk takes the new period at the
+  // falling edge after the change, under 1.5 ns after a rising pclk edge, so
+  // inputs changed 3 ns after a rising pclk edge keep 1.5 ns clear of both
+  // clocks. scan_in is unused on the RTL and feeds the chains of a netlist.
+  localparam real ScanInputNs = 3.0;
+
+  task automatic change_clk_period(input real period_ns);
+    @(posedge pclk);
+    @(posedge clk);
+    #0.1;
+    clk_period_ns = period_ns;
+  endtask
+
+  // After another test, the shift starts from both resets instead of power-up.
+  task automatic test_scan_shift(input logic after_test);
+    real functional_ns;
+    realtime shift_start;
+    int shift_cycles;
+    shift_cycles = 200;
+    if ($value$plusargs("shift_cycles=%d", shift_cycles))
+      $display("shift of %0d cycles", shift_cycles);
+    if (after_test) begin
+      cycle_limit = clk_cycle + 30000;
+      memory_fixed(10, 10);
+      reset_both(1'b0);
+    end else begin
+      cycle_limit = 30000;
+      memory.random_state = 32'h9E37_79B9 ^ 32'(seed);
+      load_case("errors");
+      memory_fixed(10, 10);
+      power_up();
+    end
+    repeat (10) @(negedge clk);
+
+    // shift
+    functional_ns = clk_period_ns;
+    change_clk_period(PclkPeriodNs);
+    repeat (2) @(posedge pclk);
+    for (int cycle = 0; cycle < shift_cycles; cycle++) begin
+      @(posedge pclk);
+      #(ScanInputNs);
+      if (cycle == 0)
+        shift_start = $realtime;
+      scan_shifting = 1'b1;
+      scan_en = 1'b1;
+      scan_in = 14'(memory.draw(1 << 14));
+    end
+    @(posedge pclk);
+    #(ScanInputNs);
+    scan_en = 1'b0;
+    scan_in = '0;
+    repeat (8) @(posedge pclk);
+    change_clk_period(functional_ns);
+    $display("scan_shift: %0d cycles of shift at %0.1f ns from %0t, then %0.3f ns again", shift_cycles,
+             PclkPeriodNs, shift_start, functional_ns);
+
+    // functional frame after both resets
+    repeat (10) @(negedge clk);
+    reset_both(1'b0);
+    scan_shifting = 1'b0;
+    run_frame(0, "scan_shift, frame after the shift");
+  endtask
+
   // The design's own assertions are held off until both synchronized resets
   // have sampled their pins low, because from a random start state the
   // synchronizer outputs, and so every check gated by them, are random.
@@ -1627,6 +1871,13 @@
       "commit": test_commit();
       "starts": test_starts();
       "reset_random": test_reset_random();
+      "reset_valids": test_reset_valids();
+      "scan_shift": test_scan_shift(1'b0);
+      // Sign-off takes at most 12 runs, so the design file runs these two as one.
+      "reset_valids_scan_shift": begin
+        test_reset_valids();
+        test_scan_shift(1'b1);
+      end
       default: fail($sformatf("unknown test %s", test));
     endcase
     repeat (10) @(negedge clk);
