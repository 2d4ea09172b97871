// AXI4 read manager and window fill. The request side walks the window slots
// of the frame and sends, for every half row of a slot inside the frame, one
// aligned 2-beat burst for A and then one for B. The response side replays
// the same walk from a small descriptor queue to tag each beat with its pair
// and address, and the two fill stages write the beats into the window.
module fie_rd_mgr
  import fie_config_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  fie_config_t      working,
  input  logic             frame_accept,
  input  logic             region_start,
  output logic             slot_filled,
  output logic             rd_error,
  output logic [39:0]      axi_araddr,
  output logic             axi_arvalid,
  input  logic             axi_arready,
  input  logic [255:0]     axi_rdata,
  input  logic [1:0]       axi_rresp,
  input  logic             axi_rlast,
  input  logic             axi_rvalid,
  output logic             axi_rready,
  output logic [1:0][2:0]  write_enable,
  output logic [1:0][7:0]  write_address,
  output logic [1:0][63:0] write_even,
  output logic [1:0][63:0] write_odd
);

  localparam int MAX_OUTSTANDING = 32;
  localparam int SKID_DEPTH = 3;

  // Descriptor: {pair, left_valid, right_valid, left_first, left_last, right_first, right_last}
  localparam int DESCRIPTOR_WIDTH = 8;

  logic [7:0] width_m1;
  logic [7:0] height_m1;
  assign width_m1 = working.width_m1;
  assign height_m1 = working.height_m1;

  // Frame start, a cycle after the working configuration is loaded
  logic frame_begin;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_begin <= 1'b0;
    end else begin
      frame_begin <= frame_accept;
    end
  end

  // Fetch credits
  // Two slots are fetched ahead of the first region, then one more at each
  // region start, into the pair that the previous region has finished with.
  logic [1:0] credits_q;
  logic       slot_begin;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_q <= 2'd0;
    end else if (frame_begin) begin
      credits_q <= 2'd2;
    end else begin
      credits_q <= credits_q + {1'b0, region_start} - {1'b0, slot_begin};
    end
  end

  // Slot walk
  logic        walk_done_q;
  logic        fetching_q;
  logic [7:0]  slot_column_q;
  logic [8:0]  slot_band_q;
  logic [1:0]  slot_pair_q;
  logic [27:0] band_offset_q;
  logic [27:0] previous_band_offset_q;

  logic band_zero;
  logic band_one;
  logic band_last;
  logic band_end;
  logic column_zero;
  logic column_last;
  assign band_zero = slot_band_q == 9'd0;
  assign band_one = slot_band_q == 9'd1;
  assign band_last = slot_band_q == {1'b0, height_m1};
  assign band_end = slot_band_q == ({1'b0, height_m1} + 9'd1);
  assign column_zero = slot_column_q == 8'd0;
  assign column_last = slot_column_q == width_m1;

  // The left half of a slot in column 0 holds the right edge of the band
  // above, so its rows and offset come from the previous band.
  logic left_valid;
  logic right_valid;
  logic left_first;
  logic left_last;
  logic right_first;
  logic right_last;
  assign left_valid = !column_zero || !band_zero;
  assign right_valid = !band_end;
  assign left_first = column_zero ? band_one : band_zero;
  assign left_last = column_zero ? band_end : band_last;
  assign right_first = band_zero;
  assign right_last = band_last;

  // Start offsets of both halves, ready a cycle after the walk moves
  logic [27:0] left_start_q;
  logic [27:0] right_start_q;
  logic [27:0] band_step_q;
  logic [8:0]  left_column;
  assign left_column = column_zero ? {width_m1, 1'b1} : {slot_column_q - 8'd1, 1'b1};

  always_ff @(posedge clk) begin
    left_start_q  <= (column_zero ? previous_band_offset_q : band_offset_q) + {19'd0, left_column};
    right_start_q <= band_offset_q + {19'd0, slot_column_q, 1'b0};
    band_step_q   <= band_zero ? {11'd0, working.src_stride, 3'd0} : {10'd0, working.src_stride, 4'd0};
  end

  // Half-row bursts
  logic        half_q;
  logic [4:0]  row_q;
  logic [4:0]  row_end_q;
  logic        frame_b_q;
  logic [27:0] row_offset_q;
  logic        right_valid_q;
  logic        right_first_q;
  logic        right_last_q;
  logic        settle_q;
  logic [33:0] frame_base_q;
  logic        staging_valid_q;
  logic [33:0] staging_address_q;
  logic [5:0]  outstanding_q;
  logic        room_q;
  logic        emit;
  logic        row_done;
  logic        slot_end;
  logic [2:0]  descriptor_count;

  assign slot_begin = !walk_done_q && !fetching_q && !settle_q && (credits_q != 2'd0) && (descriptor_count < 3'd2);
  assign emit = fetching_q && !staging_valid_q && room_q;
  assign row_done = emit && frame_b_q;
  assign slot_end = row_done && (row_q == row_end_q) && (half_q || !right_valid_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle_q <= 1'b0;
    end else begin
      settle_q <= frame_begin || slot_end;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_done_q <= 1'b1;
      fetching_q  <= 1'b0;
    end else if (frame_begin) begin
      walk_done_q <= 1'b0;
      fetching_q  <= 1'b0;
    end else if (slot_begin) begin
      fetching_q <= 1'b1;
    end else if (slot_end) begin
      fetching_q  <= 1'b0;
      walk_done_q <= band_end;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_begin) begin
      slot_column_q          <= 8'd0;
      slot_band_q            <= 9'd0;
      slot_pair_q            <= 2'd0;
      band_offset_q          <= 28'd0;
      previous_band_offset_q <= 28'd0;
    end else if (slot_end) begin
      slot_pair_q <= (slot_pair_q == 2'd2) ? 2'd0 : slot_pair_q + 2'd1;
      if (column_last) begin
        slot_column_q          <= 8'd0;
        slot_band_q            <= slot_band_q + 9'd1;
        previous_band_offset_q <= band_offset_q;
        band_offset_q          <= band_offset_q + band_step_q;
      end else begin
        slot_column_q <= slot_column_q + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (slot_begin) begin
      half_q        <= !left_valid;
      row_q         <= (left_valid ? left_first : right_first) ? 5'd8 : 5'd0;
      row_end_q     <= (left_valid ? left_last : right_last) ? 5'd23 : 5'd31;
      row_offset_q  <= left_valid ? left_start_q : right_start_q;
      frame_b_q     <= 1'b0;
      right_valid_q <= right_valid;
      right_first_q <= right_first;
      right_last_q  <= right_last;
    end else if (emit) begin
      frame_b_q <= !frame_b_q;
      if (row_done) begin
        if (row_q != row_end_q) begin
          row_q        <= row_q + 5'd1;
          row_offset_q <= row_offset_q + {14'd0, working.src_stride};
        end else begin
          half_q       <= 1'b1;
          row_q        <= right_first_q ? 5'd8 : 5'd0;
          row_end_q    <= right_last_q ? 5'd23 : 5'd31;
          row_offset_q <= right_start_q;
        end
      end
    end
  end

  // Staging register and AR pin register
  logic        arvalid_q;
  logic [33:0] araddr_q;
  logic        ar_free;
  assign ar_free = !arvalid_q || axi_arready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staging_valid_q <= 1'b0;
      arvalid_q       <= 1'b0;
    end else begin
      if (emit) begin
        staging_valid_q <= 1'b1;
      end else if (ar_free) begin
        staging_valid_q <= 1'b0;
      end
      if (ar_free) begin
        arvalid_q <= staging_valid_q;
      end
    end
  end

  // frame_base_q holds the base of the next burst's frame, A after a slot
  // begins or a B burst, else B.
  always_ff @(posedge clk) begin
    if (slot_begin || (emit && frame_b_q)) begin
      frame_base_q <= working.src_a_base;
    end else if (emit) begin
      frame_base_q <= working.src_b_base;
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      staging_address_q <= frame_base_q + {6'd0, row_offset_q};
    end
  end

  always_ff @(posedge clk) begin
    if (ar_free && staging_valid_q) begin
      araddr_q <= staging_address_q;
    end
  end

  assign axi_arvalid = arvalid_q;
  assign axi_araddr = {araddr_q, 6'd0};

  // R pin registers
  logic         rready_q;
  logic         rvalid_p;
  logic [255:0] rdata_p;
  logic [1:0]   rresp_p;
  logic         rlast_p;
  logic         second_beat_q;
  logic         burst_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rvalid_p <= 1'b0;
    end else begin
      rvalid_p <= axi_rvalid && rready_q;
    end
  end

  always_ff @(posedge clk) begin
    rdata_p <= axi_rdata;
    rresp_p <= axi_rresp;
    rlast_p <= axi_rlast;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_beat_q <= 1'b0;
    end else if (rvalid_p) begin
      second_beat_q <= !second_beat_q;
    end
  end

  assign burst_done = rvalid_p && second_beat_q;

  logic [5:0] outstanding_next;
  assign outstanding_next = outstanding_q + {5'd0, emit} - {5'd0, burst_done};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding_q <= 6'd0;
      room_q        <= 1'b0;
    end else begin
      outstanding_q <= outstanding_next;
      room_q        <= outstanding_next != 6'(MAX_OUTSTANDING);
    end
  end

  // Error flag
  logic rd_error_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_error_q <= 1'b0;
    end else if (rvalid_p && (rresp_p != 2'd0)) begin
      rd_error_q <= 1'b1;
    end else if (frame_begin) begin
      rd_error_q <= 1'b0;
    end
  end

  assign rd_error = rd_error_q;

  // Skid buffer
  // rready is registered and the R pins are registered too, so after rready
  // falls up to two more beats still arrive. rready stays high only while
  // the buffer keeps room for them.
  logic [255:0] skid_head;
  logic         skid_empty;
  logic [2:0]   skid_count;
  logic         skid_pop;
  logic [2:0]   skid_count_next;

  fie_fifo #(
    .WIDTH (256),
    .DEPTH (SKID_DEPTH)
  ) u_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (rvalid_p),
    .push_data (rdata_p),
    .pop       (skid_pop),
    .head      (skid_head),
    .empty     (skid_empty),
    .count     (skid_count)
  );

  assign skid_count_next = skid_count + {2'd0, rvalid_p} - {2'd0, skid_pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rready_q <= 1'b0;
    end else begin
      rready_q <= (skid_count_next + {2'd0, rready_q}) <= 3'(SKID_DEPTH - 1);
    end
  end

  assign axi_rready = rready_q;

  // Descriptor queue
  logic [DESCRIPTOR_WIDTH-1:0] descriptor;
  logic                        descriptor_empty;
  logic                        descriptor_pop;

  fie_fifo #(
    .WIDTH (DESCRIPTOR_WIDTH),
    .DEPTH (2)
  ) u_descriptors (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (slot_begin),
    .push_data ({slot_pair_q, left_valid, right_valid, left_first, left_last, right_first, right_last}),
    .pop       (descriptor_pop),
    .head      (descriptor),
    .empty     (descriptor_empty),
    .count     (descriptor_count)
  );

  logic [1:0] response_pair;
  logic       response_left_valid;
  logic       response_right_valid;
  logic       response_left_first;
  logic       response_left_last;
  logic       response_right_first;
  logic       response_right_last;
  assign {response_pair, response_left_valid, response_right_valid, response_left_first, response_left_last,
          response_right_first, response_right_last} = descriptor;

  // Response walk
  logic       response_active_q;
  logic       response_half_q;
  logic [4:0] response_row_q;
  logic [4:0] response_row_end_q;
  logic       response_frame_b_q;
  logic       response_beat_q;
  logic [1:0] fill_ready;
  logic [1:0] fill_done;
  logic       response_last_half;
  logic       response_row_last;
  logic       response_slot_last;

  assign response_last_half = response_half_q || !response_right_valid;
  assign response_row_last = response_row_q == response_row_end_q;
  assign response_slot_last = response_last_half && response_row_last && response_beat_q;
  assign skid_pop = response_active_q && !skid_empty && fill_ready[response_frame_b_q];
  assign descriptor_pop = skid_pop && response_slot_last && response_frame_b_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_active_q <= 1'b0;
    end else if (!response_active_q) begin
      response_active_q <= !descriptor_empty;
    end else if (descriptor_pop) begin
      response_active_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!response_active_q) begin
      response_half_q    <= !response_left_valid;
      response_row_q     <= (response_left_valid ? response_left_first : response_right_first) ? 5'd8 : 5'd0;
      response_row_end_q <= (response_left_valid ? response_left_last : response_right_last) ? 5'd23 : 5'd31;
      response_frame_b_q <= 1'b0;
      response_beat_q    <= 1'b0;
    end else if (skid_pop) begin
      response_beat_q <= !response_beat_q;
      if (response_beat_q) begin
        response_frame_b_q <= !response_frame_b_q;
        if (response_frame_b_q && !response_row_last) begin
          response_row_q <= response_row_q + 5'd1;
        end else if (response_frame_b_q) begin
          response_half_q    <= 1'b1;
          response_row_q     <= response_right_first ? 5'd8 : 5'd0;
          response_row_end_q <= response_right_last ? 5'd23 : 5'd31;
        end
      end
    end
  end

  // Fill stages
  for (genvar frame = 0; frame < 2; frame++) begin : g_fill
    fie_fill_stage u_fill (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .load          (skid_pop && (response_frame_b_q == 1'(frame))),
      .beat          (skid_head),
      .pair          (response_pair),
      .row           (response_row_q),
      .half          (response_half_q),
      .beat_index    (response_beat_q),
      .slot_last     (response_slot_last),
      .ready         (fill_ready[frame]),
      .write_enable  (write_enable[frame]),
      .write_address (write_address[frame]),
      .write_even    (write_even[frame]),
      .write_odd     (write_odd[frame]),
      .slot_done     (fill_done[frame])
    );
  end

  // Slot complete once both frames have written their last beat
  logic a_done_q;
  logic b_done_q;
  logic slot_filled_q;
  logic a_seen;
  logic b_seen;
  assign a_seen = a_done_q || fill_done[0];
  assign b_seen = b_done_q || fill_done[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_done_q      <= 1'b0;
      b_done_q      <= 1'b0;
      slot_filled_q <= 1'b0;
    end else if (a_seen && b_seen) begin
      a_done_q      <= 1'b0;
      b_done_q      <= 1'b0;
      slot_filled_q <= 1'b1;
    end else begin
      a_done_q      <= a_seen;
      b_done_q      <= b_seen;
      slot_filled_q <= 1'b0;
    end
  end

  assign slot_filled = slot_filled_q;

  // Checks
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) rvalid_p |-> (rlast_p == second_beat_q))
    else $error("rlast out of step with the 2-beat bursts");

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) rvalid_p |-> !descriptor_empty)
    else $error("read data with no slot outstanding");

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(region_start && credits_q == 2'd3))
    else $error("fetch credit overflow");

endmodule
