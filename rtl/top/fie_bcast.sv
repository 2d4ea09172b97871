// Broadcast from S1 to the tile pins, with cfg and the tile reset alongside.
// Of the STAGES registers after S1, any extra ones are shared at the head and
// the last is the branch set (S2), one copy per quadrant of tiles.
module fie_bcast #(
  parameter int STAGES = 1,
  parameter int BRANCHES = 3
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic [255:0]                 s1_records,
  input  logic [15:0]                  s1_control,
  input  logic [7:0]                   phase,
  input  logic [15:0]                  threshold,
  output logic [BRANCHES-1:0][255:0]   records,
  output logic [BRANCHES-1:0][15:0]    control,
  output logic [BRANCHES-1:0][7:0]     cfg_phase,
  output logic [BRANCHES-1:0][15:0]    cfg_threshold,
  output logic [BRANCHES-1:0]          tile_rst_n
);

  // Data word: {rst_n, threshold, phase, records}
  localparam int DATA_WIDTH = 1 + 16 + 8 + 256;

  logic [STAGES-1:0][DATA_WIDTH-1:0] chain_data;
  logic [STAGES-1:0][15:0]           chain_control;

  assign chain_data[0] = {rst_n, threshold, phase, s1_records};
  assign chain_control[0] = s1_control;

  // Shared head stages
  for (genvar stage = 1; stage < STAGES; stage++) begin : g_head
    logic [DATA_WIDTH-1:0] data_q;
    logic [15:0]           control_q;

    always_ff @(posedge clk) begin
      data_q <= chain_data[stage-1];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        control_q <= 16'd0;
      end else begin
        control_q <= chain_control[stage-1];
      end
    end

    assign chain_data[stage] = data_q;
    assign chain_control[stage] = control_q;
  end

  // Branch sets (S2)
  // The copies are equal by design and must not be merged by synthesis.
  for (genvar branch = 0; branch < BRANCHES; branch++) begin : g_branch
    logic [DATA_WIDTH-1:0] data_q;
    logic [15:0]           control_q;

    (* keep *)
    always_ff @(posedge clk) begin
      data_q <= chain_data[STAGES-1];
    end

    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        control_q <= 16'd0;
      end else begin
        control_q <= chain_control[STAGES-1];
      end
    end

    assign records[branch] = data_q[255:0];
    assign cfg_phase[branch] = data_q[263:256];
    assign cfg_threshold[branch] = data_q[279:264];
    assign tile_rst_n[branch] = data_q[280];
    assign control[branch] = control_q;
  end

endmodule
