// Scan shift flush of the placed mocoa_fie netlist with its tiles, clk and pclk at 100 MHz
module scan_flush_top_tb;

  // pclk lags clk by a quarter period, and chain 5 shifts on it alone.
  logic clk = 1'b0;
  logic pclk = 1'b0;

  always #5ns clk = ~clk;

  initial begin
    #2.5ns;
    forever #5ns pclk = ~pclk;
  end

  logic [13:0]  scan_in;
  logic [13:0]  scan_out;
  logic [39:0]  axi_araddr;
  logic         axi_arvalid;
  logic         axi_rready;
  logic [39:0]  axi_awaddr;
  logic         axi_awvalid;
  logic [255:0] axi_wdata;
  logic         axi_wlast;
  logic         axi_wvalid;
  logic         axi_bready;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         frame_ready;
  logic         frame_done;

  mocoa_fie dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .axi_araddr  (axi_araddr),
    .axi_arvalid (axi_arvalid),
    .axi_arready (1'b0),
    .axi_rdata   (256'd0),
    .axi_rresp   (2'b00),
    .axi_rlast   (1'b0),
    .axi_rvalid  (1'b0),
    .axi_rready  (axi_rready),
    .axi_awaddr  (axi_awaddr),
    .axi_awvalid (axi_awvalid),
    .axi_awready (1'b0),
    .axi_wdata   (axi_wdata),
    .axi_wlast   (axi_wlast),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (1'b0),
    .axi_bresp   (2'b00),
    .axi_bvalid  (1'b0),
    .axi_bready  (axi_bready),
    .pclk        (pclk),
    .presetn     (1'b1),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'h000),
    .apb_pwdata  (32'h0000_0000),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .frame_start (1'b0),
    .frame_ready (frame_ready),
    .frame_done  (frame_done),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Chains 0 to 4 and the tile chains shift on clk, chain 5 on pclk.
  scan_flush_check #(
    .CHAINS (14)
  ) check (
    .chain_clock ({{8{clk}}, pclk, {5{clk}}}),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

endmodule
