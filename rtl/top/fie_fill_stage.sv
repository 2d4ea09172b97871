// Window fill of one frame. A beat of four records goes into its SRAM pair
// over two cycles, records 0 and 1 then 2 and 3 (even SRAM, odd SRAM), from
// the write register, while one more beat waits in the buffer.
module fie_fill_stage (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         load,
  input  logic [255:0] beat,
  input  logic [1:0]   pair,
  input  logic [4:0]   row,
  input  logic         half,
  input  logic         beat_index,
  input  logic         slot_last,
  output logic         ready,
  output logic [2:0]   write_enable,
  output logic [7:0]   write_address,
  output logic [63:0]  write_even,
  output logic [63:0]  write_odd,
  output logic         slot_done
);

  // Tag: {slot_last, pair, row, half, beat_index}
  localparam int TAG_WIDTH = 10;

  logic                 write_valid_q;
  logic                 phase_q;
  logic                 buffer_valid_q;
  logic [255:0]         write_data_q;
  logic [TAG_WIDTH-1:0] write_tag_q;
  logic [255:0]         buffer_data_q;
  logic [TAG_WIDTH-1:0] buffer_tag_q;
  logic                 slot_done_q;

  logic [TAG_WIDTH-1:0] tag;
  logic                 finishing;
  logic                 write_free;
  logic                 load_write;
  logic                 load_buffer;

  assign tag = {slot_last, pair, row, half, beat_index};
  assign finishing = write_valid_q && phase_q;
  assign write_free = !write_valid_q || finishing;
  assign load_write = write_free && (buffer_valid_q || load);
  assign load_buffer = load && !write_free;
  assign ready = !buffer_valid_q;

  // Control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid_q  <= 1'b0;
      phase_q        <= 1'b0;
      buffer_valid_q <= 1'b0;
      slot_done_q    <= 1'b0;
    end else begin
      if (load_write) begin
        write_valid_q <= 1'b1;
        phase_q       <= 1'b0;
      end else if (finishing) begin
        write_valid_q <= 1'b0;
        phase_q       <= 1'b0;
      end else if (write_valid_q) begin
        phase_q <= 1'b1;
      end
      if (load_buffer) begin
        buffer_valid_q <= 1'b1;
      end else if (load_write) begin
        buffer_valid_q <= 1'b0;
      end
      slot_done_q <= finishing && write_tag_q[TAG_WIDTH-1];
    end
  end

  // Beat registers
  logic write_clk;
  logic buffer_clk;

  fie_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (load_write),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  fie_clock_gate u_buffer_gate (
    .clk       (clk),
    .enable    (load_buffer),
    .scan_en   (scan_en),
    .gated_clk (buffer_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data_q <= buffer_valid_q ? buffer_data_q : beat;
    write_tag_q  <= buffer_valid_q ? buffer_tag_q : tag;
  end

  always_ff @(posedge buffer_clk) begin
    buffer_data_q <= beat;
    buffer_tag_q  <= tag;
  end

  // SRAM write: address row*8 + half*4 + beat*2 + phase
  logic [1:0] write_pair;
  assign write_pair = write_tag_q[8:7];

  always_comb begin
    write_enable = 3'd0;
    if (write_valid_q) begin
      write_enable[write_pair] = 1'b1;
    end
  end

  assign write_address = {write_tag_q[6:0], phase_q};
  assign write_even = phase_q ? write_data_q[191:128] : write_data_q[63:0];
  assign write_odd = phase_q ? write_data_q[255:192] : write_data_q[127:64];
  assign slot_done = slot_done_q;

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(load && buffer_valid_q))
    else $error("fill beat offered while the buffer is full");

endmodule
