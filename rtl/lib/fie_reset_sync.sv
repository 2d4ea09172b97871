// Reset synchronizer: the raw active-low reset is sampled by two flops and
// then acts synchronously, so every register sees it on a clock edge.
module fie_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  logic stage1_q;
  logic stage2_q;

  always_ff @(posedge clk) begin
    stage1_q <= rst_n_in;
    stage2_q <= stage1_q;
  end

  assign rst_n_out = stage2_q;

endmodule
