// Small flop FIFO, up to four entries, each behind its own clock gate
module fie_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic             empty,
  output logic [2:0]       count
);

  localparam int POINTER_WIDTH = (DEPTH > 2) ? 2 : 1;

  logic [POINTER_WIDTH-1:0] write_pointer_q;
  logic [POINTER_WIDTH-1:0] read_pointer_q;
  logic [2:0]               count_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      read_pointer_q  <= '0;
      count_q         <= 3'd0;
    end else begin
      if (push) begin
        write_pointer_q <= (write_pointer_q == POINTER_WIDTH'(DEPTH - 1)) ? '0 : write_pointer_q + 1'b1;
      end
      if (pop) begin
        read_pointer_q <= (read_pointer_q == POINTER_WIDTH'(DEPTH - 1)) ? '0 : read_pointer_q + 1'b1;
      end
      count_q <= count_q + {2'd0, push} - {2'd0, pop};
    end
  end

  // Entries
  logic [WIDTH-1:0] entry [DEPTH];

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry_q;

    fie_clock_gate u_gate (
      .clk       (clk),
      .enable    (push && (write_pointer_q == POINTER_WIDTH'(index))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= push_data;
    end

    assign entry[index] = entry_q;
  end

  always_comb begin
    head = entry[0];
    for (int index = 1; index < DEPTH; index++) begin
      if (read_pointer_q == POINTER_WIDTH'(index)) begin
        head = entry[index];
      end
    end
  end

  assign empty = count_q == 3'd0;
  assign count = count_q;

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(push && !pop && count_q == 3'(DEPTH)))
    else $error("FIFO overflow");

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(pop && count_q == 3'd0))
    else $error("FIFO underflow");

endmodule
