// AXI4 write manager. Each drained region leaves as 16 row bursts of 2 beats,
// row y at dst_base + (16*band + y)*dst_stride + 64*column. A beat is built
// in the wdata pin register from four reads of one output SRAM (words 4j to
// 4j+3 for row 8h + 4u + j), each giving two pixels, and the slot is free for
// the next region once its last word has been read.
module fie_wr_mgr
  import fie_config_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  fie_config_t       working,
  input  logic              frame_accept,
  input  logic              slot_drained,
  output logic              slot_released,
  output logic              frame_written,
  output logic              wr_error,
  output logic [1:0]        read_enable,
  output logic [5:0]        read_address,
  input  logic              read_grant,
  input  logic [1:0][255:0] read_data,
  output logic [39:0]       axi_awaddr,
  output logic              axi_awvalid,
  input  logic              axi_awready,
  output logic [255:0]      axi_wdata,
  output logic              axi_wlast,
  output logic              axi_wvalid,
  input  logic              axi_wready,
  input  logic [1:0]        axi_bresp,
  input  logic              axi_bvalid,
  output logic              axi_bready
);

  localparam int MAX_OUTSTANDING = 16;

  // Frame start, a cycle after the working configuration is loaded
  logic frame_begin;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_begin <= 1'b0;
    end else begin
      frame_begin <= frame_accept;
    end
  end

  // Region counts
  // Both sides walk the drained slots in order. AW may run ahead of W, and a
  // W burst starts only behind its own AW.
  logic [2:0] drained_q;
  logic [2:0] aw_regions_q;
  logic [4:0] bursts_ahead_q;
  logic       aw_region_end;
  logic       aw_emit;
  logic       w_burst_start;
  logic       slot_read_out;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drained_q      <= 3'd0;
      aw_regions_q   <= 3'd0;
      bursts_ahead_q <= 5'd0;
    end else begin
      drained_q      <= drained_q + {2'd0, slot_drained} - {2'd0, slot_read_out};
      aw_regions_q   <= aw_regions_q + {2'd0, slot_drained} - {2'd0, aw_region_end};
      bursts_ahead_q <= bursts_ahead_q + {4'd0, aw_emit} - {4'd0, w_burst_start};
    end
  end

  // AW walk
  // The band and region addresses are kept ready in registers, so that a
  // region start only copies one and each row adds the stride once.
  logic        region_open_q;
  logic        aw_finished_q;
  logic [7:0]  aw_column_q;
  logic [7:0]  aw_band_q;
  logic [3:0]  aw_row_q;
  logic [33:0] band_address_q;
  logic [33:0] next_band_address_q;
  logic [33:0] region_address_q;
  logic [33:0] row_address_q;
  logic        aw_staging_valid_q;
  logic [33:0] aw_staging_address_q;
  logic [4:0]  outstanding_q;
  logic        room_q;
  logic        region_begin;
  logic        last_column;
  logic        last_band;

  assign region_begin = !region_open_q && (aw_regions_q != 3'd0);
  assign aw_emit = region_open_q && !aw_staging_valid_q && room_q;
  assign aw_region_end = aw_emit && (aw_row_q == 4'd15);
  assign last_column = aw_column_q == working.width_m1;
  assign last_band = aw_band_q == working.height_m1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      region_open_q <= 1'b0;
      aw_finished_q <= 1'b0;
    end else begin
      if (region_begin) begin
        region_open_q <= 1'b1;
      end else if (aw_region_end) begin
        region_open_q <= 1'b0;
      end
      if (aw_region_end && last_column && last_band) begin
        aw_finished_q <= 1'b1;
      end else if (frame_written) begin
        aw_finished_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    next_band_address_q <= band_address_q + {16'd0, working.dst_stride, 4'd0};
  end

  always_ff @(posedge clk) begin
    if (frame_begin) begin
      aw_column_q      <= 8'd0;
      aw_band_q        <= 8'd0;
      band_address_q   <= working.dst_base;
      region_address_q <= working.dst_base;
    end else if (aw_region_end) begin
      if (last_column) begin
        aw_column_q      <= 8'd0;
        aw_band_q        <= aw_band_q + 8'd1;
        band_address_q   <= next_band_address_q;
        region_address_q <= next_band_address_q;
      end else begin
        aw_column_q      <= aw_column_q + 8'd1;
        region_address_q <= region_address_q + 34'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (region_begin) begin
      aw_row_q      <= 4'd0;
      row_address_q <= region_address_q;
    end else if (aw_emit) begin
      aw_row_q      <= aw_row_q + 4'd1;
      row_address_q <= row_address_q + {20'd0, working.dst_stride};
    end
  end

  always_ff @(posedge clk) begin
    if (aw_emit) begin
      aw_staging_address_q <= row_address_q;
    end
  end

  // AW pin register
  logic        awvalid_q;
  logic [33:0] awaddr_q;
  logic        aw_free;
  assign aw_free = !awvalid_q || axi_awready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_staging_valid_q <= 1'b0;
      awvalid_q          <= 1'b0;
    end else begin
      if (aw_emit) begin
        aw_staging_valid_q <= 1'b1;
      end else if (aw_free) begin
        aw_staging_valid_q <= 1'b0;
      end
      if (aw_free) begin
        awvalid_q <= aw_staging_valid_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (aw_free && aw_staging_valid_q) begin
      awaddr_q <= aw_staging_address_q;
    end
  end

  assign axi_awvalid = awvalid_q;
  assign axi_awaddr = {awaddr_q, 6'd0};

  // B pin registers
  logic       bready_q;
  logic       bvalid_p;
  logic [1:0] bresp_p;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bready_q <= 1'b0;
      bvalid_p <= 1'b0;
    end else begin
      bready_q <= 1'b1;
      bvalid_p <= axi_bvalid && bready_q;
    end
  end

  always_ff @(posedge clk) begin
    bresp_p <= axi_bresp;
  end

  assign axi_bready = bready_q;

  logic [4:0] outstanding_next;
  assign outstanding_next = outstanding_q + {4'd0, aw_emit} - {4'd0, bvalid_p};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding_q <= 5'd0;
      room_q        <= 1'b0;
    end else begin
      outstanding_q <= outstanding_next;
      room_q        <= outstanding_next != 5'(MAX_OUTSTANDING);
    end
  end

  // Frame end and error flag
  logic frame_written_q;
  logic wr_error_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_written_q <= 1'b0;
      wr_error_q      <= 1'b0;
    end else begin
      frame_written_q <= aw_finished_q && !frame_written_q && (outstanding_q == 5'd0);
      if (bvalid_p && (bresp_p != 2'd0)) begin
        wr_error_q <= 1'b1;
      end else if (frame_begin) begin
        wr_error_q <= 1'b0;
      end
    end
  end

  assign frame_written = frame_written_q;
  assign wr_error = wr_error_q;

  // W walk
  // A beat takes four granted reads, and the data of each lands a cycle later.
  logic [1:0] w_slot_q;
  logic [3:0] w_row_q;
  logic       w_beat_q;
  logic       beat_busy_q;
  logic       reading_q;
  logic [1:0] read_index_q;
  logic       landing_q;
  logic [1:0] landing_index_q;
  logic       wvalid_q;
  logic       wlast_q;
  logic       sent_q;
  logic       beat_begin;
  logic       granted;
  logic       w_sent;

  assign beat_begin = !beat_busy_q && (w_beat_q || ((drained_q != 3'd0) && (bursts_ahead_q != 5'd0)));
  assign w_burst_start = beat_begin && !w_beat_q;
  assign granted = reading_q && read_grant;
  assign slot_read_out = granted && (read_index_q == 2'd3) && w_beat_q && (w_row_q == 4'd15);
  assign w_sent = wvalid_q && axi_wready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_slot_q    <= 2'd0;
      w_row_q     <= 4'd0;
      w_beat_q    <= 1'b0;
      beat_busy_q <= 1'b0;
      reading_q   <= 1'b0;
      landing_q   <= 1'b0;
      wvalid_q    <= 1'b0;
      sent_q      <= 1'b0;
    end else begin
      if (beat_begin) begin
        beat_busy_q <= 1'b1;
      end else if (sent_q) begin
        beat_busy_q <= 1'b0;
      end
      if (beat_begin) begin
        reading_q <= 1'b1;
      end else if (granted && (read_index_q == 2'd3)) begin
        reading_q <= 1'b0;
      end
      landing_q <= granted;
      if (landing_q && (landing_index_q == 2'd3)) begin
        wvalid_q <= 1'b1;
      end else if (w_sent) begin
        wvalid_q <= 1'b0;
      end
      sent_q <= w_sent;
      if (sent_q) begin
        w_beat_q <= !w_beat_q;
        if (w_beat_q) begin
          w_row_q <= w_row_q + 4'd1;
          if (w_row_q == 4'd15) begin
            w_slot_q <= w_slot_q + 2'd1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_begin) begin
      read_index_q <= 2'd0;
    end else if (granted) begin
      read_index_q <= read_index_q + 2'd1;
    end
    landing_index_q <= read_index_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wlast_q <= 1'b0;
    end else if (landing_q && (landing_index_q == 2'd3)) begin
      wlast_q <= w_beat_q;
    end
  end

  assign read_enable = reading_q ? (w_row_q[3] ? 2'b10 : 2'b01) : 2'b00;
  assign read_address = {w_slot_q, w_row_q[1:0], read_index_q};

  // wdata lanes
  // Read m of beat b in row 8h + 4u + j gives pixels m and m+4 of the beat,
  // which sit in lanes 4u+2b and 4u+2b+1 of the SRAM word.
  logic [63:0] selected;
  assign selected = read_data[w_row_q[3]][64*{w_row_q[2], w_beat_q} +: 64];

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic        lane_clk;
    logic [63:0] wdata_q;

    fie_clock_gate u_gate (
      .clk       (clk),
      .enable    (landing_q && (landing_index_q == 2'(lane))),
      .scan_en   (scan_en),
      .gated_clk (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      wdata_q <= selected;
    end

    assign axi_wdata[32*lane +: 32] = wdata_q[31:0];
    assign axi_wdata[32*(lane+4) +: 32] = wdata_q[63:32];
  end

  assign axi_wlast = wlast_q;
  assign axi_wvalid = wvalid_q;
  assign slot_released = slot_read_out;

  // Checks
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(slot_read_out && drained_q == 3'd0))
    else $error("output slot read before it was drained");

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(bvalid_p && outstanding_q == 5'd0))
    else $error("write response with no burst outstanding");

endmodule
