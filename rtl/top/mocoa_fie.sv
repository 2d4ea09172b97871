// Mocoa-FIE control top with its sixteen tiles. The read manager fills the
// window from frames A and B, the sequencer reads it out region by region
// and broadcasts the records to every tile, and the tiles' pixels return
// through the output SRAMs to the write manager. Configuration arrives on
// APB and crosses to clk by handshake.
module mocoa_fie
  import fie_config_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  output logic [39:0]  axi_araddr,
  output logic         axi_arvalid,
  input  logic         axi_arready,
  input  logic [255:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,
  input  logic         axi_rvalid,
  output logic         axi_rready,
  output logic [39:0]  axi_awaddr,
  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [255:0] axi_wdata,
  output logic         axi_wlast,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  input  logic [1:0]   axi_bresp,
  input  logic         axi_bvalid,
  output logic         axi_bready,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  input  logic         frame_start,
  output logic         frame_ready,
  output logic         frame_done,
  input  logic         scan_en,
  input  logic [13:0]  scan_in,
  output logic [13:0]  scan_out
);

  // Registers from the window read to the tile pins (S1 and S2). The tile
  // adds its input register, and the sequencer counts the same figure.
  localparam int BCAST_STAGES = 2;
  localparam int TILE_INPUT_STAGES = 1;
  localparam int TILES = 16;

  // One branch set (S2) per quadrant that holds tiles, by the places of the
  // floorplan. Branch 0 feeds SW (tiles 0, 1, 8, 9), 1 SE (tiles 2 to 7) and
  // 2 NW (tiles 10 to 15).
  localparam int BRANCHES = 3;
  localparam logic [TILES-1:0][1:0] TILE_BRANCH = {
    2'd2, 2'd2, 2'd2, 2'd2, 2'd2, 2'd2, 2'd0, 2'd0,
    2'd1, 2'd1, 2'd1, 2'd1, 2'd1, 2'd1, 2'd0, 2'd0
  };

  // Reset synchronizers
  logic clk_rst_n;
  logic pclk_rst_n;

  fie_reset_sync u_clk_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (clk_rst_n)
  );

  fie_reset_sync u_pclk_reset (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .rst_n_out (pclk_rst_n)
  );

  // Configuration
  fie_config_t programmed;
  fie_config_t working;
  logic        commit;
  logic        commit_queued;
  logic        commit_pending;
  logic        commit_busy;
  logic        status_cfg_valid;
  logic        status_frame_busy;
  logic        status_rd_error;
  logic        status_wr_error;
  logic        cfg_valid;
  logic        frame_accept;
  logic        frame_busy;
  logic        rd_error;
  logic        wr_error;

  fie_apb_regs u_apb_regs (
    .pclk           (pclk),
    .rst_n          (pclk_rst_n),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .commit_busy    (commit_busy),
    .cfg_valid      (status_cfg_valid),
    .frame_busy     (status_frame_busy),
    .rd_error       (status_rd_error),
    .wr_error       (status_wr_error),
    .programmed     (programmed),
    .commit         (commit),
    .commit_queued  (commit_queued),
    .commit_pending (commit_pending)
  );

  fie_cfg_cdc u_cfg_cdc (
    .pclk              (pclk),
    .presetn           (pclk_rst_n),
    .programmed        (programmed),
    .commit            (commit),
    .commit_queued     (commit_queued),
    .commit_pending    (commit_pending),
    .commit_busy       (commit_busy),
    .status_cfg_valid  (status_cfg_valid),
    .status_frame_busy (status_frame_busy),
    .status_rd_error   (status_rd_error),
    .status_wr_error   (status_wr_error),
    .clk               (clk),
    .rst_n             (clk_rst_n),
    .presetn_pin       (presetn),
    .frame_accept      (frame_accept),
    .frame_busy        (frame_busy),
    .rd_error          (rd_error),
    .wr_error          (wr_error),
    .scan_en           (scan_en),
    .cfg_valid         (cfg_valid),
    .working           (working)
  );

  // Sequencer
  logic        slot_filled;
  logic        slot_released;
  logic        frame_written;
  logic        region_start;
  logic [2:0]  read_enable;
  logic [7:0]  read_address;
  logic [15:0] read_control;
  logic        tiles_valid;
  logic        tiles_last;
  logic [1:0]  tiles_slot;

  fie_seq #(
    .BCAST_STAGES (BCAST_STAGES)
  ) u_seq (
    .clk           (clk),
    .rst_n         (clk_rst_n),
    .frame_start   (frame_start),
    .frame_ready   (frame_ready),
    .frame_done    (frame_done),
    .cfg_valid     (cfg_valid),
    .width_m1      (working.width_m1),
    .height_m1     (working.height_m1),
    .frame_accept  (frame_accept),
    .frame_busy    (frame_busy),
    .slot_filled   (slot_filled),
    .slot_released (slot_released),
    .frame_written (frame_written),
    .region_start  (region_start),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_control  (read_control),
    .tiles_valid   (tiles_valid),
    .tiles_last    (tiles_last),
    .tiles_slot    (tiles_slot)
  );

  // Read manager and window
  logic [1:0][2:0]  fill_enable;
  logic [1:0][7:0]  fill_address;
  logic [1:0][63:0] fill_even;
  logic [1:0][63:0] fill_odd;
  logic [255:0]     s1_records;
  logic [15:0]      s1_control;

  fie_rd_mgr u_rd_mgr (
    .clk           (clk),
    .rst_n         (clk_rst_n),
    .scan_en       (scan_en),
    .working       (working),
    .frame_accept  (frame_accept),
    .region_start  (region_start),
    .slot_filled   (slot_filled),
    .rd_error      (rd_error),
    .axi_araddr    (axi_araddr),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .axi_rlast     (axi_rlast),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .write_enable  (fill_enable),
    .write_address (fill_address),
    .write_even    (fill_even),
    .write_odd     (fill_odd)
  );

  fie_window u_window (
    .clk           (clk),
    .rst_n         (clk_rst_n),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_control  (read_control),
    .write_enable  (fill_enable),
    .write_address (fill_address),
    .write_even    (fill_even),
    .write_odd     (fill_odd),
    .s1_records    (s1_records),
    .s1_control    (s1_control)
  );

  // Broadcast
  logic [BRANCHES-1:0][255:0] branch_records;
  logic [BRANCHES-1:0][15:0]  branch_control;
  logic [BRANCHES-1:0][7:0]   branch_phase;
  logic [BRANCHES-1:0][15:0]  branch_threshold;
  logic [BRANCHES-1:0]        branch_rst_n;

  fie_bcast #(
    .STAGES   (BCAST_STAGES - 1),
    .BRANCHES (BRANCHES)
  ) u_bcast (
    .clk           (clk),
    .rst_n         (clk_rst_n),
    .s1_records    (s1_records),
    .s1_control    (s1_control),
    .phase         (working.phase),
    .threshold     (working.threshold),
    .records       (branch_records),
    .control       (branch_control),
    .cfg_phase     (branch_phase),
    .cfg_threshold (branch_threshold),
    .tile_rst_n    (branch_rst_n)
  );

  // Tiles
  // Tile scan chain k runs through the tiles in index order from
  // scan_in[6+k] to scan_out[6+k].
  logic [TILES-1:0]       px_valid;
  logic [TILES-1:0][31:0] px_data;
  logic [TILES:0][7:0]    tile_chain;

  assign tile_chain[0] = scan_in[13:6];

  for (genvar tile = 0; tile < TILES; tile++) begin : g_tile
    localparam int BRANCH = int'(TILE_BRANCH[tile]);

    fie_tile u_tile (
      .clk           (clk),
      .rst_n         (branch_rst_n[BRANCH]),
      .scan_en       (scan_en),
      .scan_in       (tile_chain[tile]),
      .scan_out      (tile_chain[tile+1]),
      .tile_x        (2'(tile % 4)),
      .tile_y        (2'(tile / 4)),
      .cfg_phase     (branch_phase[BRANCH]),
      .cfg_threshold (branch_threshold[BRANCH]),
      .bc_valid      (branch_control[BRANCH][15]),
      .bc_first      (branch_control[BRANCH][14]),
      .bc_last       (branch_control[BRANCH][13]),
      .bc_row        (branch_control[BRANCH][12:8]),
      .bc_pair       (branch_control[BRANCH][7:4]),
      .bc_present    (branch_control[BRANCH][3:0]),
      .bc_a0         (branch_records[BRANCH][63:0]),
      .bc_a1         (branch_records[BRANCH][127:64]),
      .bc_b0         (branch_records[BRANCH][191:128]),
      .bc_b1         (branch_records[BRANCH][255:192]),
      .px_valid      (px_valid[tile]),
      .px_data       (px_data[tile])
    );
  end

  // Scan chains are stitched after placement.
  assign scan_out = {tile_chain[TILES], 6'd0};

  // Output path
  logic              output_write;
  logic [5:0]        output_write_address;
  logic [1:0][255:0] output_write_data;
  logic              slot_drained;
  logic [1:0]        output_read;
  logic [5:0]        output_read_address;
  logic              output_read_grant;
  logic [1:0][255:0] output_read_data;

  fie_out_collect u_out_collect (
    .clk           (clk),
    .rst_n         (clk_rst_n),
    .px_valid      (px_valid),
    .px_data       (px_data),
    .tiles_last    (tiles_last),
    .tiles_slot    (tiles_slot),
    .write_enable  (output_write),
    .write_address (output_write_address),
    .write_data    (output_write_data),
    .slot_drained  (slot_drained)
  );

  fie_output u_output (
    .clk           (clk),
    .write_enable  (output_write),
    .write_address (output_write_address),
    .write_data    (output_write_data),
    .read_enable   (output_read),
    .read_address  (output_read_address),
    .read_grant    (output_read_grant),
    .read_data     (output_read_data)
  );

  fie_wr_mgr u_wr_mgr (
    .clk           (clk),
    .rst_n         (clk_rst_n),
    .scan_en       (scan_en),
    .working       (working),
    .frame_accept  (frame_accept),
    .slot_drained  (slot_drained),
    .slot_released (slot_released),
    .frame_written (frame_written),
    .wr_error      (wr_error),
    .read_enable   (output_read),
    .read_address  (output_read_address),
    .read_grant    (output_read_grant),
    .read_data     (output_read_data),
    .axi_awaddr    (axi_awaddr),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_wdata     (axi_wdata),
    .axi_wlast     (axi_wlast),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_bresp     (axi_bresp),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready)
  );

  // Broadcast latency
  // The window read to tile in_reg may take five clocks at most.
  always_comb begin
    assert (BCAST_STAGES + TILE_INPUT_STAGES <= 5)
      else $error("broadcast takes %0d clocks to the tile input register", BCAST_STAGES + TILE_INPUT_STAGES);
  end

  // These checks, like those of the units, wait until the reset synchronizer
  // holds a known value, so that a four-state start passes them.
  for (genvar branch = 0; branch < BRANCHES; branch++) begin : g_latency
    assert property (@(posedge clk) disable iff (clk_rst_n !== 1'b1)
                     (branch_control[branch][15] == tiles_valid) && (branch_control[branch][13] == tiles_last))
      else $error("branch %0d broadcast latency differs from the sequencer count", branch);
  end

endmodule
