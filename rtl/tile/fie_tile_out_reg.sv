// Pixel output register at the north pins
module fie_tile_out_reg (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pixel_valid,
  input  logic [31:0] pixel_data,
  output logic        px_valid,
  output logic [31:0] px_data
);

  logic        px_valid_q;
  logic [31:0] px_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      px_valid_q <= 1'b0;
    end else begin
      px_valid_q <= pixel_valid;
    end
  end

  always_ff @(posedge clk) begin
    px_data_q <= pixel_data;
  end

  assign px_valid = px_valid_q;
  assign px_data  = px_data_q;

endmodule
