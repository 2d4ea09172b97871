Release 2.1: REVISION reads 0x0002_0100; the tile's and the top's clock gates and held broadcast records
(specification, section Release 2.1: power recovery of speed grade 2.0).

diff -ruN a/model/fie_model.py b/model/fie_model.py
--- a/model/fie_model.py
+++ b/model/fie_model.py
@@ -131,7 +131,7 @@
 
 # Release of the design, as REVISION reads it
 REVISION_MAJOR = 2
-REVISION_MINOR = 0
+REVISION_MINOR = 1
 REVISION_PATCH = 0
 
 
diff -ruN a/rtl/tile/fie_tile.sv b/rtl/tile/fie_tile.sv
--- a/rtl/tile/fie_tile.sv
+++ b/rtl/tile/fie_tile.sv
@@ -99,6 +99,7 @@
   fie_tile_scale u_scale (
     .clk              (clk),
     .rst_n            (tile_rst_n),
+    .scan_en          (scan_en),
     .tile_x           (tile_x_q),
     .tile_y           (tile_y_q),
     .phase            (phase),
@@ -184,6 +185,7 @@
   fie_tile_blend u_blend (
     .clk              (clk),
     .rst_n            (tile_rst_n),
+    .scan_en          (scan_en),
     .phase            (phase),
     .phase_complement (phase_complement_q),
     .threshold        (threshold),
diff -ruN a/rtl/tile/fie_tile_blend.sv b/rtl/tile/fie_tile_blend.sv
--- a/rtl/tile/fie_tile_blend.sv
+++ b/rtl/tile/fie_tile_blend.sv
@@ -7,6 +7,7 @@
 module fie_tile_blend (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        scan_en,
   input  logic [7:0]  phase,
   input  logic [8:0]  phase_complement,
   input  logic [15:0] threshold,
@@ -34,10 +35,34 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  // The read register only takes drained entries, a gate for each store.
+  logic read_enable;
+  logic read_a_clk;
+  logic read_b_clk;
+
+  assign read_enable = drain_active;
+
+  fie_clock_gate u_read_gate (
+    .clk       (clk),
+    .enable    (read_enable),
+    .scan_en   (scan_en),
+    .gated_clk (read_a_clk)
+  );
+
+  fie_clock_gate u_read_b_gate (
+    .clk       (clk),
+    .enable    (read_enable),
+    .scan_en   (scan_en),
+    .gated_clk (read_b_clk)
+  );
+
+  always_ff @(posedge read_a_clk) begin
     valid_a_q <= read_valid_a;
-    valid_b_q <= read_valid_b;
     data_a_q  <= read_data_a;
+  end
+
+  always_ff @(posedge read_b_clk) begin
+    valid_b_q <= read_valid_b;
     data_b_q  <= read_data_b;
   end
 
@@ -63,8 +88,8 @@
   logic        blend_q;
   logic        hole_q;
   logic [29:0] single_q;
-  logic [17:0] product_a_q [3];
-  logic [17:0] product_b_q [3];
+  logic [2:0][17:0] product_a_q;
+  logic [2:0][17:0] product_b_q;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -74,14 +99,37 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  // The product register only takes read entries, a gate for the select and
+  // one for each channel's products.
+  logic product_enable;
+  logic product_clk;
+
+  assign product_enable = take_q;
+
+  fie_clock_gate u_product_gate (
+    .clk       (clk),
+    .enable    (product_enable),
+    .scan_en   (scan_en),
+    .gated_clk (product_clk)
+  );
+
+  always_ff @(posedge product_clk) begin
     blend_q  <= valid_a_q && valid_b_q && !far;
     hole_q   <= !valid_a_q && !valid_b_q;
     single_q <= (valid_a_q && (!valid_b_q || a_nearer)) ? data_a_q[29:0] : data_b_q[29:0];
   end
 
   for (genvar c = 0; c < 3; c++) begin : g_product
-    always_ff @(posedge clk) begin
+    logic channel_clk;
+
+    fie_clock_gate u_clock_gate (
+      .clk       (clk),
+      .enable    (product_enable),
+      .scan_en   (scan_en),
+      .gated_clk (channel_clk)
+    );
+
+    always_ff @(posedge channel_clk) begin
       product_a_q[c] <= phase_complement * data_a_q[10*c +: 10];
       product_b_q[c] <= phase * data_b_q[10*c +: 10];
     end
@@ -102,4 +150,11 @@
   assign pixel_valid = done_q;
   assign pixel_data  = hole_q ? 32'h8000_0000 : {2'b00, blend_q ? mixed : single_q};
 
+  // Checks
+  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) take_q |-> $past(read_enable))
+    else $error("product stage took a read register that was not loaded");
+
+  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) done_q |-> $past(product_enable))
+    else $error("pixel taken from a product register that was not loaded");
+
 endmodule
diff -ruN a/rtl/tile/fie_tile_out_reg.sv b/rtl/tile/fie_tile_out_reg.sv
--- a/rtl/tile/fie_tile_out_reg.sv
+++ b/rtl/tile/fie_tile_out_reg.sv
@@ -23,6 +23,11 @@
     px_data_q <= pixel_data;
   end
 
+  // Checks
+  // The product register holds between drains, so px_data and the top's wires stay still without px_valid.
+  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !px_valid_q |-> px_data_q === $past(px_data_q))
+    else $error("px_data changed without px_valid");
+
   assign px_valid = px_valid_q;
   assign px_data  = px_data_q;
 
diff -ruN a/rtl/tile/fie_tile_scale.sv b/rtl/tile/fie_tile_scale.sv
--- a/rtl/tile/fie_tile_scale.sv
+++ b/rtl/tile/fie_tile_scale.sv
@@ -7,6 +7,7 @@
 module fie_tile_scale (
   input  logic             clk,
   input  logic             rst_n,
+  input  logic             scan_en,
   input  logic [1:0]       tile_x,
   input  logic [1:0]       tile_y,
   input  logic [7:0]       phase,
@@ -37,6 +38,15 @@
     end
   endfunction
 
+  // Target relative to the block origin, from the window position and the step
+  function automatic logic [6:0] target_offset(input logic [4:0] position, input logic [1:0] tile,
+                                               input logic [7:0] step);
+    logic [4:0] move;
+
+    move = clamp_move(step);
+    return {2'b00, position} - 7'd8 - {3'b000, tile, 2'b00} + {{2{move[4]}}, move};
+  endfunction
+
   // record r in the order of bc_present
   logic [63:0] record [4];
 
@@ -45,15 +55,41 @@
   assign record[2] = b0;
   assign record[3] = b1;
 
+  // Landing test
+  // The clamp keeps every move within -8..8, so a record can only reach the
+  // block from a window position 0 to 19 past 4*tile on both axes. The stage
+  // 1 and stage 2 registers of any other record are not clocked.
+  logic [5:0] row_distance;
+  logic [3:0] land;
+  logic [3:0] land_q;
+
+  assign row_distance = {1'b0, row} - {2'b00, tile_y, 2'b00};
+
+  for (genvar r = 0; r < 4; r++) begin : g_land
+    logic [5:0] column_distance;
+
+    assign column_distance = {1'b0, pair, 1'(r % 2)} - {2'b00, tile_x, 2'b00};
+    assign land[r] = valid && present[r] && !row_distance[5] && (row_distance < 6'd20)
+                  && !column_distance[5] && (column_distance < 6'd20);
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      land_q <= 4'd0;
+    end else begin
+      land_q <= land;
+    end
+  end
+
   // Scale and round
   logic        valid_q;
   logic        last_q;
   logic [4:0]  row_q;
   logic [3:0]  pair_q;
   logic [3:0]  present_q;
-  logic [7:0]  step_x_q [4];
-  logic [7:0]  step_y_q [4];
-  logic [45:0] data_q [4];
+  logic [3:0][7:0]  step_x_q;
+  logic [3:0][7:0]  step_y_q;
+  logic [3:0][45:0] data_q;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -84,11 +120,41 @@
     assign rounded_x = motion_x * scale + 19'sd512;
     assign rounded_y = motion_y * scale + 19'sd512;
 
+    // One gate for the step and one for the record, so that no gate drives
+    // more registers than a store entry's.
+    logic step_clk;
+    logic data_clk;
+
+    fie_clock_gate u_clock_gate (
+      .clk       (clk),
+      .enable    (land[r]),
+      .scan_en   (scan_en),
+      .gated_clk (step_clk)
+    );
+
+    fie_clock_gate u_data_gate (
+      .clk       (clk),
+      .enable    (land[r]),
+      .scan_en   (scan_en),
+      .gated_clk (data_clk)
+    );
+
     // |m*s| <= 65536, so the rounded step lies within -64..64 and fits 8 bits.
-    always_ff @(posedge clk) begin
+    always_ff @(posedge step_clk) begin
       step_x_q[r] <= rounded_x[17:10];
       step_y_q[r] <= rounded_y[17:10];
-      data_q[r]   <= record[r][45:0];
+    end
+
+    always_ff @(posedge data_clk) begin
+      data_q[r] <= record[r][45:0];
+    end
+
+    // A record left out must miss the block with its own step.
+    always_ff @(posedge clk) begin
+      if (rst_n && valid && present[r] && !land[r]) begin
+        assert (!((target_offset({pair, 1'(r % 2)}, tile_x, rounded_x[17:10]) <= 7'd3)
+               && (target_offset(row, tile_y, rounded_y[17:10]) <= 7'd3)));
+      end
     end
   end
 
@@ -97,37 +163,50 @@
   // every target from -28 to 31 without overflow.
   logic        last2_q;
   logic [3:0]  hit_q;
-  logic [3:0]  index_q [4];
-  logic [45:0] data2_q [4];
+  logic [3:0][3:0]  index_q;
+  logic [3:0][45:0] data2_q;
   logic [1:0]  odd_nearer_q;
 
   for (genvar r = 0; r < 4; r++) begin : g_stage2
-    logic [4:0] move_x;
-    logic [4:0] move_y;
     logic [6:0] offset_x;
     logic [6:0] offset_y;
     logic       in_block;
+    logic       stage2_clk;
 
-    assign move_x   = clamp_move(step_x_q[r]);
-    assign move_y   = clamp_move(step_y_q[r]);
-    assign offset_x = {2'b00, pair_q, 1'(r % 2)} - 7'd8 - {3'b000, tile_x, 2'b00}
-                    + {{2{move_x[4]}}, move_x};
-    assign offset_y = {2'b00, row_q} - 7'd8 - {3'b000, tile_y, 2'b00}
-                    + {{2{move_y[4]}}, move_y};
+    assign offset_x = target_offset({pair_q, 1'(r % 2)}, tile_x, step_x_q[r]);
+    assign offset_y = target_offset(row_q, tile_y, step_y_q[r]);
     assign in_block = (offset_x[6:2] == 5'd0) && (offset_y[6:2] == 5'd0);
 
+    // land_q changes no hit. It keeps a step that was held, or never loaded
+    // since reset, out of the hit, which four-state simulation would
+    // otherwise see as unknown.
     always_ff @(posedge clk) begin
       if (!rst_n) begin
         hit_q[r] <= 1'b0;
       end else begin
-        hit_q[r] <= valid_q & present_q[r] & in_block;
+        hit_q[r] <= valid_q & present_q[r] & land_q[r] & in_block;
       end
     end
 
-    always_ff @(posedge clk) begin
+    fie_clock_gate u_clock_gate (
+      .clk       (clk),
+      .enable    (land_q[r]),
+      .scan_en   (scan_en),
+      .gated_clk (stage2_clk)
+    );
+
+    always_ff @(posedge stage2_clk) begin
       index_q[r] <= {offset_y[1:0], offset_x[1:0]};
       data2_q[r] <= data_q[r];
     end
+
+    // A record held here must also miss by valid, present and in_block
+    // alone. A step never loaded since reset gives an unknown, which passes.
+    always_ff @(posedge clk) begin
+      if (rst_n && !land_q[r]) begin
+        assert ((valid_q && present_q[r] && in_block) !== 1'b1);
+      end
+    end
   end
 
   // Peer depth test, one per source
diff -ruN a/rtl/top/fie_revision.sv b/rtl/top/fie_revision.sv
--- a/rtl/top/fie_revision.sv
+++ b/rtl/top/fie_revision.sv
@@ -4,7 +4,7 @@
 );
 
   localparam logic [7:0] MAJOR = 8'd2;
-  localparam logic [7:0] MINOR = 8'd0;
+  localparam logic [7:0] MINOR = 8'd1;
   localparam logic [7:0] PATCH = 8'd0;
 
   // Synthesis of the ECO keeps this module as a black box, and the layout
diff -ruN a/tb/reset_x_tb.sv b/tb/reset_x_tb.sv
--- a/tb/reset_x_tb.sv
+++ b/tb/reset_x_tb.sv
@@ -15,7 +15,7 @@
   localparam logic [11:0] Status = 12'h004;
   localparam logic [11:0] Revision = 12'h008;
   localparam logic [11:0] Holes = 12'h03C;
-  localparam logic [31:0] RevisionValue = 32'h0002_0000;
+  localparam logic [31:0] RevisionValue = 32'h0002_0100;
 
   // Clocks
   // pclk starts at an odd offset so that its edges drift across those of clk.
diff -ruN a/tests/cases/borders.hex b/tests/cases/borders.hex
--- a/tests/cases/borders.hex
+++ b/tests/cases/borders.hex
@@ -7,7 +7,7 @@
 0000000000000001
 // revision
 @3
-0000000000020000
+0000000000020100
 // surfaces
 @10
 0000000fffffc000
diff -ruN a/tests/cases/commit.hex b/tests/cases/commit.hex
--- a/tests/cases/commit.hex
+++ b/tests/cases/commit.hex
@@ -7,7 +7,7 @@
 0000000000000002
 // revision
 @3
-0000000000020000
+0000000000020100
 // surfaces
 @10
 0000000400000000
diff -ruN a/tests/cases/earliest.hex b/tests/cases/earliest.hex
--- a/tests/cases/earliest.hex
+++ b/tests/cases/earliest.hex
@@ -7,7 +7,7 @@
 0000000000000002
 // revision
 @3
-0000000000020000
+0000000000020100
 // surfaces
 @10
 0000000300000000
diff -ruN a/tests/cases/errors.hex b/tests/cases/errors.hex
--- a/tests/cases/errors.hex
+++ b/tests/cases/errors.hex
@@ -7,7 +7,7 @@
 0000000000000002
 // revision
 @3
-0000000000020000
+0000000000020100
 // surfaces
 @10
 0000000800000000
diff -ruN a/tests/cases/narrow.hex b/tests/cases/narrow.hex
--- a/tests/cases/narrow.hex
+++ b/tests/cases/narrow.hex
@@ -7,7 +7,7 @@
 0000000000000003
 // revision
 @3
-0000000000020000
+0000000000020100
 // surfaces
 @10
 0000000200000000
diff -ruN a/tests/cases/random_1.hex b/tests/cases/random_1.hex
--- a/tests/cases/random_1.hex
+++ b/tests/cases/random_1.hex
@@ -7,7 +7,7 @@
 0000000000000004
 // revision
 @3
-0000000000020000
+0000000000020100
 // surfaces
 @10
 0000009a20007c40
diff -ruN a/tests/cases/random_2.hex b/tests/cases/random_2.hex
--- a/tests/cases/random_2.hex
+++ b/tests/cases/random_2.hex
@@ -7,7 +7,7 @@
 0000000000000004
 // revision
 @3
-0000000000020000
+0000000000020100
 // surfaces
 @10
 0000009e2000b940
diff -ruN a/tests/cases/resets.hex b/tests/cases/resets.hex
--- a/tests/cases/resets.hex
+++ b/tests/cases/resets.hex
@@ -7,7 +7,7 @@
 0000000000000003
 // revision
 @3
-0000000000020000
+0000000000020100
 // surfaces
 @10
 0000000600000000
diff -ruN a/tests/cases/starts.hex b/tests/cases/starts.hex
--- a/tests/cases/starts.hex
+++ b/tests/cases/starts.hex
@@ -7,7 +7,7 @@
 0000000000000001
 // revision
 @3
-0000000000020000
+0000000000020100
 // surfaces
 @10
 0000000900000000
diff -ruN a/tests/cases/workload.hex b/tests/cases/workload.hex
--- a/tests/cases/workload.hex
+++ b/tests/cases/workload.hex
@@ -7,7 +7,7 @@
 0000000000000001
 // revision
 @3
-0000000000020000
+0000000000020100
 // surfaces
 @10
 0000000100000000
