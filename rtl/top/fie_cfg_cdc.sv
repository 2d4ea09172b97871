// Configuration crossing from pclk to clk. A COMMIT copies the programmed
// registers into a commit register and raises req, and clk captures that
// register once on req, marks its copy valid and answers with ack (four-phase,
// level synchronizers both ways). After rst_n alone the clk side asks with
// want, and pclk repeats the handshake with the unchanged commit register.
module fie_cfg_cdc
  import fie_config_pkg::*;
(
  input  logic        pclk,
  input  logic        presetn,
  input  fie_config_t programmed,
  input  logic        commit,
  input  logic        commit_queued,
  input  logic        commit_pending,
  output logic        commit_busy,
  output logic        status_cfg_valid,
  output logic        status_frame_busy,
  output logic        status_rd_error,
  output logic        status_wr_error,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        presetn_pin,
  input  logic        frame_accept,
  input  logic        frame_busy,
  input  logic        rd_error,
  input  logic        wr_error,
  input  logic        scan_en,
  output logic        cfg_valid,
  output fie_config_t working
);

  logic ack_q;
  logic cfg_valid_q;
  logic req_q;
  logic has_committed_q;

  // pclk side
  logic ack_pclk;
  logic want_pclk;

  fie_sync u_ack_sync (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (ack_q),
    .q     (ack_pclk)
  );

  fie_sync u_want_sync (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (~cfg_valid_q),
    .q     (want_pclk)
  );

  // Commit register holds data only, so presetn leaves it as it is. Its
  // clock gate opens on the registered COMMIT decision rather than on the
  // access phase, to keep the APB pins out of a clock gate enable.
  fie_config_t commit_q;
  logic        commit_clk;

  fie_clock_gate u_commit_gate (
    .clk       (pclk),
    .enable    (commit_queued),
    .scan_en   (scan_en),
    .gated_clk (commit_clk)
  );

  always_ff @(posedge commit_clk) begin
    commit_q <= programmed;
  end

  always_ff @(posedge pclk) begin
    if (!presetn) begin
      req_q           <= 1'b0;
      has_committed_q <= 1'b0;
    end else if (commit) begin
      req_q           <= 1'b1;
      has_committed_q <= 1'b1;
    end else if (req_q && ack_pclk) begin
      req_q <= 1'b0;
    end else if (!req_q && !ack_pclk && want_pclk && has_committed_q && !commit_pending) begin
      req_q <= 1'b1;
    end
  end

  assign commit_busy = req_q | ack_pclk;

  // Status to pclk
  fie_sync u_cfg_valid_sync (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (cfg_valid_q),
    .q     (status_cfg_valid)
  );

  fie_sync u_frame_busy_sync (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (frame_busy),
    .q     (status_frame_busy)
  );

  fie_sync u_rd_error_sync (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (rd_error),
    .q     (status_rd_error)
  );

  fie_sync u_wr_error_sync (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (wr_error),
    .q     (status_wr_error)
  );

  // clk side
  // With both resets together, rst_n may end while req still stands from a
  // commit that presetn has cancelled. pclk_running keeps the clk side from
  // taking that request.
  logic req_clk;
  logic pclk_running;
  logic capture;

  fie_sync u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req_q),
    .q     (req_clk)
  );

  fie_sync u_presetn_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (presetn_pin),
    .q     (pclk_running)
  );

  assign capture = req_clk && !ack_q && pclk_running;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_q       <= 1'b0;
      cfg_valid_q <= 1'b0;
    end else if (capture) begin
      ack_q       <= 1'b1;
      cfg_valid_q <= 1'b1;
    end else if (!req_clk && ack_q) begin
      ack_q <= 1'b0;
    end
  end

  // Next and working copies
  // commit_q is stable whenever capture is high, since pclk changes it only
  // while req and ack are both low.
  fie_config_t next_q;
  fie_config_t working_q;
  logic        next_clk;
  logic        working_clk;

  fie_clock_gate u_next_gate (
    .clk       (clk),
    .enable    (capture),
    .scan_en   (scan_en),
    .gated_clk (next_clk)
  );

  always_ff @(posedge next_clk) begin
    next_q <= commit_q;
  end

  fie_clock_gate u_working_gate (
    .clk       (clk),
    .enable    (frame_accept),
    .scan_en   (scan_en),
    .gated_clk (working_clk)
  );

  always_ff @(posedge working_clk) begin
    working_q <= next_q;
  end

  assign cfg_valid = cfg_valid_q;
  assign working = working_q;

endmodule
