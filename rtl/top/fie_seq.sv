// Frame and region sequencer. It accepts frame_start, walks the regions of the
// frame left to right and band by band, and starts a region when its second
// window slot is written, its output slot has been read out and 528 cycles
// have passed since the previous start. A started region reads the window for
// 512 cycles, and the sequencer follows the broadcast for BCAST_STAGES more
// cycles to tell the output collector when bc_last reaches the tiles.
module fie_seq #(
  parameter int BCAST_STAGES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        frame_start,
  output logic        frame_ready,
  output logic        frame_done,
  input  logic        cfg_valid,
  input  logic [7:0]  width_m1,
  input  logic [7:0]  height_m1,
  output logic        frame_accept,
  output logic        frame_busy,
  input  logic        slot_filled,
  input  logic        slot_released,
  input  logic        frame_written,
  output logic        region_start,
  output logic [2:0]  read_enable,
  output logic [7:0]  read_address,
  output logic [15:0] read_control,
  output logic        tiles_valid,
  output logic        tiles_last,
  output logic [1:0]  tiles_slot
);

  localparam int REGION_CYCLES = 528;
  localparam int READ_CYCLES = 512;

  // Sideband pin registers
  // frame_ready falls straight from the frame_start pin so that a start held
  // high is taken once.
  logic frame_ready_q;
  logic accept_q;
  logic begin_q;
  logic busy_q;
  logic frame_done_q;
  logic start_taken;

  assign start_taken = frame_start && frame_ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_ready_q <= 1'b0;
      accept_q      <= 1'b0;
      begin_q       <= 1'b0;
      busy_q        <= 1'b0;
      frame_done_q  <= 1'b0;
    end else begin
      frame_ready_q <= cfg_valid && !busy_q && !accept_q && !start_taken;
      accept_q      <= start_taken;
      begin_q       <= accept_q;
      frame_done_q  <= busy_q && frame_written;
      if (accept_q) begin
        busy_q <= 1'b1;
      end else if (frame_written) begin
        busy_q <= 1'b0;
      end
    end
  end

  assign frame_ready = frame_ready_q;
  assign frame_done = frame_done_q;
  assign frame_accept = accept_q;
  assign frame_busy = busy_q;

  // Region walk
  logic [7:0] next_column_q;
  logic [7:0] next_band_q;
  logic       regions_left_q;
  logic [2:0] next_pair_q;
  logic [2:0] left_pair_q;
  logic       first_column_q;
  logic       last_column_q;
  logic       first_band_q;
  logic       last_band_q;
  logic       next_last_column;
  logic       next_last_band;
  logic       start;

  assign next_last_column = next_column_q == width_m1;
  assign next_last_band = next_band_q == height_m1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      regions_left_q <= 1'b0;
    end else if (begin_q) begin
      regions_left_q <= 1'b1;
    end else if (start && next_last_column && next_last_band) begin
      regions_left_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (begin_q) begin
      next_column_q <= 8'd0;
      next_band_q   <= 8'd0;
      next_pair_q   <= 3'b001;
    end else if (start) begin
      next_pair_q <= {next_pair_q[1:0], next_pair_q[2]};
      if (next_last_column) begin
        next_column_q <= 8'd0;
        next_band_q   <= next_band_q + 8'd1;
      end else begin
        next_column_q <= next_column_q + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      left_pair_q    <= next_pair_q;
      first_column_q <= next_column_q == 8'd0;
      last_column_q  <= next_last_column;
      first_band_q   <= next_band_q == 8'd0;
      last_band_q    <= next_last_band;
    end
  end

  // Start conditions
  // slots_ready counts window slots written and not yet taken by a region.
  // Region g takes slot g and needs slot g+1 as well.
  logic [1:0] slots_ready_q;
  logic [2:0] slots_held_q;
  logic [9:0] spacing_q;
  logic [1:0] output_slot_q;
  logic [1:0] region_slot_q;

  assign start = busy_q && regions_left_q && (slots_ready_q == 2'd2) && (slots_held_q != 3'd4) && (spacing_q == 10'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slots_ready_q <= 2'd0;
    end else if (begin_q) begin
      slots_ready_q <= 2'd0;
    end else begin
      slots_ready_q <= slots_ready_q + {1'b0, slot_filled} - {1'b0, start};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slots_held_q  <= 3'd0;
      output_slot_q <= 2'd0;
      spacing_q     <= 10'd0;
    end else begin
      slots_held_q <= slots_held_q + {2'd0, start} - {2'd0, slot_released};
      if (start) begin
        output_slot_q <= output_slot_q + 2'd1;
        spacing_q     <= 10'(REGION_CYCLES - 1);
      end else if (spacing_q != 10'd0) begin
        spacing_q <= spacing_q - 10'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      region_slot_q <= output_slot_q;
    end
  end

  assign region_start = start;

  // Read cycle counter
  logic       reading_q;
  logic [8:0] cycle_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading_q <= 1'b0;
      cycle_q   <= 9'd0;
    end else if (start) begin
      reading_q <= 1'b1;
      cycle_q   <= 9'd0;
    end else if (reading_q) begin
      reading_q <= cycle_q != 9'(READ_CYCLES - 1);
      cycle_q   <= cycle_q + 9'd1;
    end
  end

  // Window read register
  // Pairs 0 to 7 of a row come from the left slot, 8 to 15 from the right.
  logic [4:0] row;
  logic [3:0] pair;
  logic [2:0] right_pair;
  logic       row_inside;
  logic       column_inside;
  logic       present;
  assign row = cycle_q[8:4];
  assign pair = cycle_q[3:0];
  assign right_pair = {left_pair_q[1:0], left_pair_q[2]};
  assign row_inside = !(first_band_q && row < 5'd8) && !(last_band_q && row >= 5'd24);
  assign column_inside = !(first_column_q && pair < 4'd4) && !(last_column_q && pair >= 4'd12);
  assign present = row_inside && column_inside;

  logic [2:0]  read_enable_q;
  logic [7:0]  read_address_q;
  logic        read_valid_q;
  logic        read_first_q;
  logic        read_last_q;
  logic [4:0]  read_row_q;
  logic [3:0]  read_pair_q;
  logic [3:0]  read_present_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_enable_q  <= 3'd0;
      read_valid_q   <= 1'b0;
      read_first_q   <= 1'b0;
      read_last_q    <= 1'b0;
      read_row_q     <= 5'd0;
      read_pair_q    <= 4'd0;
      read_present_q <= 4'd0;
    end else begin
      read_enable_q  <= reading_q ? (pair[3] ? right_pair : left_pair_q) : 3'd0;
      read_valid_q   <= reading_q;
      read_first_q   <= reading_q && (cycle_q == 9'd0);
      read_last_q    <= reading_q && (cycle_q == 9'(READ_CYCLES - 1));
      read_row_q     <= row;
      read_pair_q    <= pair;
      read_present_q <= {4{reading_q && present}};
    end
  end

  always_ff @(posedge clk) begin
    read_address_q <= {row, pair[2:0]};
  end

  assign read_enable = read_enable_q;
  assign read_address = read_address_q;
  assign read_control = {read_valid_q, read_first_q, read_last_q, read_row_q, read_pair_q, read_present_q};

  // Broadcast count
  // One cycle for the window read and BCAST_STAGES registers after it bring
  // a read to the tile pins.
  localparam int DELAY = BCAST_STAGES + 1;

  logic [DELAY-1:0] valid_delay_q;
  logic [DELAY-1:0] last_delay_q;
  logic [1:0]       slot_delay_q [DELAY];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_delay_q <= '0;
      last_delay_q  <= '0;
    end else begin
      valid_delay_q <= {valid_delay_q[DELAY-2:0], read_valid_q};
      last_delay_q  <= {last_delay_q[DELAY-2:0], read_last_q};
    end
  end

  always_ff @(posedge clk) begin
    slot_delay_q[0] <= region_slot_q;
    for (int stage = 1; stage < DELAY; stage++) begin
      slot_delay_q[stage] <= slot_delay_q[stage-1];
    end
  end

  assign tiles_valid = valid_delay_q[DELAY-1];
  assign tiles_last = last_delay_q[DELAY-1];
  assign tiles_slot = slot_delay_q[DELAY-1];

  // Checks
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(slot_filled && slots_ready_q == 2'd3))
    else $error("window slot count overflow");

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(slot_released && slots_held_q == 3'd0))
    else $error("output slot released that was not held");

endmodule
