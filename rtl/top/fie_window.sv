// Window memories and the first broadcast stage (S1). Each frame has three
// SRAM pairs, even columns in one SRAM and odd in the other. The sequencer
// reads one pair per frame in a cycle while the fill writes another, and the
// group multiplexer after the read feeds S1, which sits next to the SRAMs.
module fie_window (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [2:0]       read_enable,
  input  logic [7:0]       read_address,
  input  logic [15:0]      read_control,
  input  logic [1:0][2:0]  write_enable,
  input  logic [1:0][7:0]  write_address,
  input  logic [1:0][63:0] write_even,
  input  logic [1:0][63:0] write_odd,
  output logic [255:0]     s1_records,
  output logic [15:0]      s1_control
);

  localparam int FRAME_A = 0;
  localparam int FRAME_B = 1;

  logic [2:0][63:0] a_even_data;
  logic [2:0][63:0] a_odd_data;
  logic [2:0][63:0] b_even_data;
  logic [2:0][63:0] b_odd_data;

  // SRAM pairs
  for (genvar pair = 0; pair < 3; pair++) begin : g_pair
    logic       a_write;
    logic       b_write;
    logic [7:0] a_address;
    logic [7:0] b_address;

    assign a_write = write_enable[FRAME_A][pair];
    assign b_write = write_enable[FRAME_B][pair];
    assign a_address = a_write ? write_address[FRAME_A] : read_address;
    assign b_address = b_write ? write_address[FRAME_B] : read_address;

    fie_sram_256x64 u_a_even (
      .clk   (clk),
      .ce    (read_enable[pair] | a_write),
      .we    (a_write),
      .addr  (a_address),
      .wdata (write_even[FRAME_A]),
      .rdata (a_even_data[pair])
    );

    fie_sram_256x64 u_a_odd (
      .clk   (clk),
      .ce    (read_enable[pair] | a_write),
      .we    (a_write),
      .addr  (a_address),
      .wdata (write_odd[FRAME_A]),
      .rdata (a_odd_data[pair])
    );

    fie_sram_256x64 u_b_even (
      .clk   (clk),
      .ce    (read_enable[pair] | b_write),
      .we    (b_write),
      .addr  (b_address),
      .wdata (write_even[FRAME_B]),
      .rdata (b_even_data[pair])
    );

    fie_sram_256x64 u_b_odd (
      .clk   (clk),
      .ce    (read_enable[pair] | b_write),
      .we    (b_write),
      .addr  (b_address),
      .wdata (write_odd[FRAME_B]),
      .rdata (b_odd_data[pair])
    );
  end

  // Read side, aligned with the SRAM output
  logic [2:0]  select_q;
  logic [15:0] control_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_q  <= 3'd0;
      control_q <= 16'd0;
    end else begin
      select_q  <= read_enable;
      control_q <= read_control;
    end
  end

  // Group multiplexer
  logic [255:0] selected;

  always_comb begin
    selected = 256'd0;
    for (int pair = 0; pair < 3; pair++) begin
      if (select_q[pair]) begin
        selected = selected | {b_odd_data[pair], b_even_data[pair], a_odd_data[pair], a_even_data[pair]};
      end
    end
  end

  // S1
  logic [255:0] records_q;
  logic [15:0]  s1_control_q;

  always_ff @(posedge clk) begin
    records_q <= selected;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_control_q <= 16'd0;
    end else begin
      s1_control_q <= control_q;
    end
  end

  assign s1_records = records_q;
  assign s1_control = s1_control_q;

  // A fill write never shares a pair with a read
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (read_enable & (write_enable[FRAME_A] | write_enable[FRAME_B])) == 3'd0)
    else $error("window fill writes a pair that is being read");

endmodule
