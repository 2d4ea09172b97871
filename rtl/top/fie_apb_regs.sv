// APB3 configuration registers. Address, write data and the response are
// taken in the setup phase, and a write lands at the end of the access phase,
// so pready can stay high with no wait states. A transfer whose setup phase
// fell in reset is taken in its first access cycle after reset and completes
// one cycle later. A COMMIT write is refused with PSLVERR while the previous
// commit is still crossing to clk.
module fie_apb_regs
  import fie_config_pkg::*;
(
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        commit_busy,
  input  logic        cfg_valid,
  input  logic        frame_busy,
  input  logic        rd_error,
  input  logic        wr_error,
  output fie_config_t programmed,
  output logic        commit,
  output logic        commit_queued,
  output logic        commit_pending
);

  // Word index of each register (byte address / 4)
  localparam logic [3:0] INDEX_CTRL       = 4'd0;
  localparam logic [3:0] INDEX_STATUS     = 4'd1;
  localparam logic [3:0] INDEX_SRC_A_LO   = 4'd4;
  localparam logic [3:0] INDEX_SRC_A_HI   = 4'd5;
  localparam logic [3:0] INDEX_SRC_B_LO   = 4'd6;
  localparam logic [3:0] INDEX_SRC_B_HI   = 4'd7;
  localparam logic [3:0] INDEX_DST_LO     = 4'd8;
  localparam logic [3:0] INDEX_DST_HI     = 4'd9;
  localparam logic [3:0] INDEX_SRC_STRIDE = 4'd10;
  localparam logic [3:0] INDEX_DST_STRIDE = 4'd11;
  localparam logic [3:0] INDEX_SIZE       = 4'd12;
  localparam logic [3:0] INDEX_PHASE      = 4'd13;
  localparam logic [3:0] INDEX_THRESHOLD  = 4'd14;

  fie_config_t config_q;

  logic access;
  logic taken_q;
  logic capture;
  assign access = apb_psel & apb_penable;
  assign capture = apb_psel & ~taken_q;

  // Address decode
  logic [3:0] index;
  logic       in_range;
  logic       mapped;
  assign index = apb_paddr[5:2];
  assign in_range = (apb_paddr[11:6] == 6'd0) && (apb_paddr[1:0] == 2'd0);

  always_comb begin
    case (index)
      INDEX_CTRL,
      INDEX_STATUS,
      INDEX_SRC_A_LO,
      INDEX_SRC_A_HI,
      INDEX_SRC_B_LO,
      INDEX_SRC_B_HI,
      INDEX_DST_LO,
      INDEX_DST_HI,
      INDEX_SRC_STRIDE,
      INDEX_DST_STRIDE,
      INDEX_SIZE,
      INDEX_PHASE,
      INDEX_THRESHOLD: mapped = in_range;
      default:         mapped = 1'b0;
    endcase
  end

  // Read data
  logic [31:0] read_value;

  always_comb begin
    case (index)
      INDEX_STATUS:     read_value = {27'd0, wr_error, rd_error, frame_busy, cfg_valid, commit_busy};
      INDEX_SRC_A_LO:   read_value = {config_q.src_a_base[25:0], 6'd0};
      INDEX_SRC_A_HI:   read_value = {24'd0, config_q.src_a_base[33:26]};
      INDEX_SRC_B_LO:   read_value = {config_q.src_b_base[25:0], 6'd0};
      INDEX_SRC_B_HI:   read_value = {24'd0, config_q.src_b_base[33:26]};
      INDEX_DST_LO:     read_value = {config_q.dst_base[25:0], 6'd0};
      INDEX_DST_HI:     read_value = {24'd0, config_q.dst_base[33:26]};
      INDEX_SRC_STRIDE: read_value = {12'd0, config_q.src_stride, 6'd0};
      INDEX_DST_STRIDE: read_value = {12'd0, config_q.dst_stride, 6'd0};
      INDEX_SIZE:       read_value = {8'd0, config_q.height_m1, 8'd0, config_q.width_m1};
      INDEX_PHASE:      read_value = {24'd0, config_q.phase};
      INDEX_THRESHOLD:  read_value = {16'd0, config_q.threshold};
      default:          read_value = 32'd0;
    endcase
  end

  // Response
  logic commit_request;
  logic write_refused;
  logic refused;
  assign commit_request = (index == INDEX_CTRL) && apb_pwdata[0];
  assign write_refused = !mapped || (index == INDEX_STATUS) || (commit_request && commit_busy);
  assign refused = apb_pwrite ? write_refused : !mapped;

  // Transfer capture
  logic        pready_q;
  logic [31:0] prdata_q;
  logic        pslverr_q;
  logic        write_q;
  logic [3:0]  write_index_q;
  logic [31:0] write_data_q;

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      pready_q  <= 1'b0;
      taken_q   <= 1'b0;
      prdata_q  <= 32'd0;
      pslverr_q <= 1'b0;
      write_q   <= 1'b0;
    end else begin
      pready_q <= 1'b1;
      if (capture) begin
        taken_q   <= 1'b1;
        prdata_q  <= (apb_pwrite || !mapped) ? 32'd0 : read_value;
        pslverr_q <= refused;
        write_q   <= apb_pwrite && !write_refused;
      end else if (access) begin
        taken_q <= 1'b0;
        write_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge pclk) begin
    if (capture) begin
      write_index_q <= index;
      write_data_q  <= apb_pwdata;
    end
  end

  assign apb_pready = pready_q;
  assign apb_prdata = prdata_q;
  assign apb_pslverr = pslverr_q;

  // Register writes
  logic write_now;
  assign write_now = access && write_q;

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      config_q <= '0;
    end else if (write_now) begin
      case (write_index_q)
        INDEX_SRC_A_LO:   config_q.src_a_base[25:0] <= write_data_q[31:6];
        INDEX_SRC_A_HI:   config_q.src_a_base[33:26] <= write_data_q[7:0];
        INDEX_SRC_B_LO:   config_q.src_b_base[25:0] <= write_data_q[31:6];
        INDEX_SRC_B_HI:   config_q.src_b_base[33:26] <= write_data_q[7:0];
        INDEX_DST_LO:     config_q.dst_base[25:0] <= write_data_q[31:6];
        INDEX_DST_HI:     config_q.dst_base[33:26] <= write_data_q[7:0];
        INDEX_SRC_STRIDE: config_q.src_stride <= write_data_q[19:6];
        INDEX_DST_STRIDE: config_q.dst_stride <= write_data_q[19:6];
        INDEX_SIZE: begin
          config_q.width_m1  <= write_data_q[7:0];
          config_q.height_m1 <= write_data_q[23:16];
        end
        INDEX_PHASE:      config_q.phase <= write_data_q[7:0];
        INDEX_THRESHOLD:  config_q.threshold <= write_data_q[15:0];
        default:          config_q <= config_q;
      endcase
    end
  end

  assign programmed = config_q;

  // Commit
  // The pending flag covers the capture cycle as well, so that a re-request of
  // the configuration cannot raise COMMIT_BUSY under an accepted COMMIT.
  assign commit_queued = write_q && (write_index_q == INDEX_CTRL) && write_data_q[0];
  assign commit = access && commit_queued;
  assign commit_pending = commit_queued || (capture && apb_pwrite && commit_request);

endmodule
