// Pixel return from the tiles to the output SRAM inputs. The sequencer arms
// the collector with the output slot when a region's last record reaches the
// tiles, and the 16 pixels that follow on px_valid are written to words
// 16*slot + k, k = 0 to 15, whatever the tiles' drain latency.
module fie_out_collect (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [15:0]       px_valid,
  input  logic [15:0][31:0] px_data,
  input  logic              tiles_last,
  input  logic [1:0]        tiles_slot,
  output logic              write_enable,
  output logic [5:0]        write_address,
  output logic [1:0][255:0] write_data,
  output logic              slot_drained
);

  // Return registers
  logic [15:0]       pixel_valid_q;
  logic [15:0][31:0] pixel_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pixel_valid_q <= 16'd0;
    end else begin
      pixel_valid_q <= px_valid;
    end
  end

  always_ff @(posedge clk) begin
    pixel_data_q <= px_data;
  end

  // Drain slot and pixel index
  logic       armed_q;
  logic [1:0] drain_slot_q;
  logic [3:0] drain_index_q;
  logic       drain;
  logic       drain_end;

  assign drain = armed_q && pixel_valid_q[0];
  assign drain_end = drain && (drain_index_q == 4'd15);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed_q       <= 1'b0;
      drain_index_q <= 4'd0;
    end else if (tiles_last) begin
      armed_q       <= 1'b1;
      drain_index_q <= 4'd0;
    end else if (drain) begin
      armed_q       <= !drain_end;
      drain_index_q <= drain_index_q + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (tiles_last) begin
      drain_slot_q <= tiles_slot;
    end
  end

  // SRAM input registers
  // SRAM h takes tiles 8h to 8h+7, tile 8h+i in bits 32i+31:32i.
  logic             write_valid_q;
  logic [5:0]       write_address_q;
  logic [1:0][255:0] write_data_q;
  logic             drained_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid_q <= 1'b0;
      drained_q     <= 1'b0;
    end else begin
      write_valid_q <= drain;
      drained_q     <= drain_end;
    end
  end

  always_ff @(posedge clk) begin
    write_address_q <= {drain_slot_q, drain_index_q};
    write_data_q    <= pixel_data_q;
  end

  assign write_enable = write_valid_q;
  assign write_address = write_address_q;
  assign write_data = write_data_q;
  assign slot_drained = drained_q;

  // Checks
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (pixel_valid_q == 16'd0) || (pixel_valid_q == 16'hffff))
    else $error("tiles drain out of step");

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) pixel_valid_q[0] |-> armed_q)
    else $error("tile pixels with no region to drain");

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) tiles_last |-> !armed_q)
    else $error("region ended before the previous drain finished");

endmodule
