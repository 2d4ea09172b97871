// Resolves one drained pixel a cycle from the entries of both stores. The
// read register takes the two entries as they leave the stores. The next
// stage forms the products wA*cA and wB*cB of each channel and the depth
// test, and registers them with the color of the nearer or only source. The
// last stage adds the products with rounding, (wA*cA + wB*cB + 128) >> 8, and
// picks blend, single source or hole for the output register.
module fie_tile_blend (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  phase,
  input  logic [8:0]  phase_complement,
  input  logic [15:0] threshold,
  input  logic        drain_active,
  input  logic        read_valid_a,
  input  logic [45:0] read_data_a,
  input  logic        read_valid_b,
  input  logic [45:0] read_data_b,
  output logic        pixel_valid,
  output logic [31:0] pixel_data
);

  // Read register
  logic        take_q;
  logic        valid_a_q;
  logic        valid_b_q;
  logic [45:0] data_a_q;
  logic [45:0] data_b_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_q <= 1'b0;
    end else begin
      take_q <= drain_active;
    end
  end

  always_ff @(posedge clk) begin
    valid_a_q <= read_valid_a;
    valid_b_q <= read_valid_b;
    data_a_q  <= read_data_a;
    data_b_q  <= read_data_b;
  end

  // Depth test
  // |dA - dB| > T is taken as dA - dB - T - 1 >= 0 or dB - dA - T - 1 >= 0,
  // one three-input sum each instead of a subtraction and a compare.
  logic [15:0] depth_a;
  logic [15:0] depth_b;
  logic [17:0] excess_a;
  logic [17:0] excess_b;
  logic        far;
  logic        a_nearer;

  assign depth_a  = data_a_q[45:30];
  assign depth_b  = data_b_q[45:30];
  assign excess_a = {2'b00, depth_a} - {2'b00, depth_b} + ~{2'b00, threshold};
  assign excess_b = {2'b00, depth_b} - {2'b00, depth_a} + ~{2'b00, threshold};
  assign far      = !excess_a[17] || !excess_b[17];
  assign a_nearer = depth_a < depth_b;

  // Product register
  logic        done_q;
  logic        blend_q;
  logic        hole_q;
  logic [29:0] single_q;
  logic [17:0] product_a_q [3];
  logic [17:0] product_b_q [3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_q <= 1'b0;
    end else begin
      done_q <= take_q;
    end
  end

  always_ff @(posedge clk) begin
    blend_q  <= valid_a_q && valid_b_q && !far;
    hole_q   <= !valid_a_q && !valid_b_q;
    single_q <= (valid_a_q && (!valid_b_q || a_nearer)) ? data_a_q[29:0] : data_b_q[29:0];
  end

  for (genvar c = 0; c < 3; c++) begin : g_product
    always_ff @(posedge clk) begin
      product_a_q[c] <= phase_complement * data_a_q[10*c +: 10];
      product_b_q[c] <= phase * data_b_q[10*c +: 10];
    end
  end

  // Rounded sum and output select
  // The sum never exceeds 256*1023 + 128, so it fits 18 bits.
  logic [29:0] mixed;

  for (genvar c = 0; c < 3; c++) begin : g_channel
    logic [17:0] sum;

    assign sum = product_a_q[c] + product_b_q[c] + 18'd128;

    assign mixed[10*c +: 10] = sum[17:8];
  end

  assign pixel_valid = done_q;
  assign pixel_data  = hole_q ? 32'h8000_0000 : {2'b00, blend_q ? mixed : single_q};

endmodule
