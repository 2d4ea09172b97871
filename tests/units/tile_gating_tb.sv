// Unit testbench of the tile's clock gating, run beside the tile of release 2.0
module tile_gating_tb;

  localparam int ReadCycles = 512;
  localparam int PixelsPerRegion = 16;
  localparam int ReportLimit = 20;
  localparam logic [31:0] HolePixel = 32'h8000_0000;

  // The next region's first record may reach the pins 17 cycles after
  // bc_last, as at the top's spacing of 528 cycles. Pixel 3 of tile 0 then has
  // its 14 cycles of slack and no less.
  localparam int RegionGapMin = 16;

  // Configuration changes only once the last drain is out, as between frames
  // at the top, and holds for a few cycles before the next region.
  localparam int DrainCycles = 24;
  localparam int ConfigSettle = 8;

  // Clock
  logic clk = 1'b0;

  initial begin
    forever #0.5 clk = ~clk;
  end

  // Both tiles
  logic        rst_n = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [1:0]  tile_x = '0;
  logic [1:0]  tile_y = '0;
  logic [7:0]  cfg_phase = '0;
  logic [15:0] cfg_threshold = '0;
  logic        bc_valid = 1'b0;
  logic        bc_first = 1'b0;
  logic        bc_last = 1'b0;
  logic [4:0]  bc_row = '0;
  logic [3:0]  bc_pair = '0;
  logic [3:0]  bc_present = '0;
  logic [63:0] bc_a0 = '0;
  logic [63:0] bc_a1 = '0;
  logic [63:0] bc_b0 = '0;
  logic [63:0] bc_b1 = '0;

  logic        reference_px_valid;
  logic [31:0] reference_px_data;
  logic [7:0]  reference_scan_out;
  logic        dut_px_valid;
  logic [31:0] dut_px_data;
  logic [7:0]  dut_scan_out;

  fie_tile_ref u_ref (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .scan_in       (scan_in),
    .scan_out      (reference_scan_out),
    .tile_x        (tile_x),
    .tile_y        (tile_y),
    .cfg_phase     (cfg_phase),
    .cfg_threshold (cfg_threshold),
    .bc_valid      (bc_valid),
    .bc_first      (bc_first),
    .bc_last       (bc_last),
    .bc_row        (bc_row),
    .bc_pair       (bc_pair),
    .bc_present    (bc_present),
    .bc_a0         (bc_a0),
    .bc_a1         (bc_a1),
    .bc_b0         (bc_b0),
    .bc_b1         (bc_b1),
    .px_valid      (reference_px_valid),
    .px_data       (reference_px_data)
  );

  fie_tile u_dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .scan_in       (scan_in),
    .scan_out      (dut_scan_out),
    .tile_x        (tile_x),
    .tile_y        (tile_y),
    .cfg_phase     (cfg_phase),
    .cfg_threshold (cfg_threshold),
    .bc_valid      (bc_valid),
    .bc_first      (bc_first),
    .bc_last       (bc_last),
    .bc_row        (bc_row),
    .bc_pair       (bc_pair),
    .bc_present    (bc_present),
    .bc_a0         (bc_a0),
    .bc_a1         (bc_a1),
    .bc_b0         (bc_b0),
    .bc_b1         (bc_b1),
    .px_valid      (dut_px_valid),
    .px_data       (dut_px_data)
  );

  // Verdict
  int failures = 0;
  int region_count = 48;
  string present_mode = "top";

  longint cycles = 0;
  int regions_sent = 0;
  int compared = 0;
  int holes = 0;
  int blends = 0;
  int holdable_reads = 0;
  int held_reads = 0;
  int gap_cycles = 0;
  int held_gaps = 0;
  int clamped_moves = 0;
  int landings = 0;
  int edge_landings = 0;
  int depth_ties = 0;

  task automatic finish_bench();
    $display("tile (%0d, %0d), present bits from the %s, %0d regions in %0d cycles", tile_x, tile_y,
             present_mode == "top" ? "region borders" : "records", regions_sent, cycles);
    $display("records held in %0d of %0d reads that cannot land and %0d of %0d gap cycles", held_reads,
             holdable_reads, held_gaps, gap_cycles);
    $display("%0d records landed in the tile, %0d of them from the edges of the range", landings, edge_landings);
    $display("%0d moves beyond the clamp, %0d even and odd depth ties", clamped_moves, depth_ties);
    $display("%0d compared pixels, %0d holes, %0d blends", compared, holes, blends);
    if (failures == 0) begin
      $display("UNITS PASS");
    end else begin
      $display("%0d failed checks", failures);
      $display("UNITS FAIL");
    end
    $finish;
  endtask

  task automatic fail(input string message);
    failures++;
    if (failures <= ReportLimit)
      $error("cycle %0d: %s", cycles, message);
    if (failures == ReportLimit)
      finish_bench();
  endtask

  // Output compare
  // Outputs are registered, so they are read at the falling edge. Checking
  // starts once reset has reached the reference's px_valid.
  logic checking = 1'b0;
  int reference_pixels = 0;
  int reference_hits = 0;

  always @(negedge clk) begin
    cycles++;
    if (!checking && rst_n === 1'b0 && (reference_px_valid === 1'b0 || reference_px_valid === 1'b1))
      checking = 1'b1;

    if (checking) begin
      if (reference_px_valid !== 1'b0 && reference_px_valid !== 1'b1)
        fail($sformatf("reference px_valid is %b", reference_px_valid));
      if (dut_px_valid !== reference_px_valid) begin
        fail($sformatf("px_valid mismatch: %b, expected %b", dut_px_valid, reference_px_valid));
      end else if (reference_px_valid === 1'b1) begin
        compared++;
        if (reference_px_data === HolePixel)
          holes++;
        if (dut_px_data !== reference_px_data)
          fail($sformatf("px_data mismatch in region %0d pixel %0d: %h, expected %h", reference_pixels / PixelsPerRegion,
                         reference_pixels % PixelsPerRegion, dut_px_data, reference_px_data));
      end
      if (reference_px_valid === 1'b1)
        reference_pixels++;
    end

    if (u_ref.u_blend.done_q === 1'b1 && u_ref.u_blend.blend_q === 1'b1 && u_ref.u_blend.hole_q === 1'b0)
      blends++;
    reference_hits += $countones(u_ref.u_scale.hit_q);
  end

  // Records
  // Bits 63:55 and 54:46 are the signed motion in quarter pixels, 45:30 the
  // depth and 29:0 the color.
  int depth_mode = 0;
  logic [15:0] depth_base = '0;

  function automatic logic [8:0] random_motion();
    case ($urandom_range(7))
      0, 1: return 9'($urandom);
      2: return $urandom_range(1) ? 9'($urandom_range(40, 30)) : -9'($urandom_range(40, 30));
      default: return 9'($urandom_range(64) - 32);
    endcase
  endfunction

  function automatic logic [15:0] random_depth();
    case (depth_mode)
      0: return 16'($urandom);
      1: return 16'($urandom_range(3));
      default: return depth_base + 16'($urandom_range(63));
    endcase
  endfunction

  function automatic logic [63:0] random_record();
    return {random_motion(), random_motion(), random_depth(), 30'($urandom)};
  endfunction

  // The move of one motion component as the scaler makes it, before the clamp
  function automatic int unclamped_move(input logic [8:0] motion, input int scale);
    return (int'(signed'(motion)) * scale + 512) >>> 10;
  endfunction

  function automatic int clamp(input int move);
    return move > 8 ? 8 : move < -8 ? -8 : move;
  endfunction

  // A record at window row r and column x can land in the tile only when
  // r - 4 tile_y and x - 4 tile_x both lie in 0..19.
  function automatic logic can_land(input logic [4:0] row, input logic [3:0] pair);
    int x;
    int y;
    y = int'(row) - 4 * int'(tile_y);
    for (int parity = 0; parity < 2; parity++) begin
      x = 2 * int'(pair) + parity - 4 * int'(tile_x);
      if (x >= 0 && x <= 19 && y >= 0 && y <= 19)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // Landings in the tile, and those from the first or last row or column of the range that can land
  task automatic count_landing(input logic [63:0] record, input int r, input logic [4:0] row,
                               input logic [3:0] pair);
    int scale;
    int move_x;
    int move_y;
    int column;
    int line;

    scale = r < 2 ? int'(cfg_phase) : 256 - int'(cfg_phase);
    move_x = unclamped_move(record[54:46], scale);
    move_y = unclamped_move(record[63:55], scale);
    clamped_moves += int'(move_x != clamp(move_x)) + int'(move_y != clamp(move_y));
    column = 2 * int'(pair) + r % 2 - 4 * int'(tile_x);
    line = int'(row) - 4 * int'(tile_y);
    if (column - 8 + clamp(move_x) inside {[0:3]} && line - 8 + clamp(move_y) inside {[0:3]}) begin
      landings++;
      if (column inside {0, 19} || line inside {0, 19})
        edge_landings++;
    end
  endtask

  // One cycle at the pins
  // Records are held with a chance of one half in every cycle where the top
  // may hold them, and are new in every other cycle.
  task automatic drive(input logic valid, input logic first, input logic last, input logic [4:0] row,
                       input logic [3:0] pair, input logic [3:0] present);
    logic [63:0] records [4];
    logic holdable;

    @(negedge clk);
    holdable = !valid || !can_land(row, pair);
    if (valid)
      holdable_reads += int'(holdable);
    else
      gap_cycles++;

    if (holdable && $urandom_range(1) == 1) begin
      if (valid)
        held_reads++;
      else
        held_gaps++;
    end else begin
      for (int r = 0; r < 4; r++)
        records[r] = random_record();
      bc_a0 <= records[0];
      bc_a1 <= records[1];
      bc_b0 <= records[2];
      bc_b1 <= records[3];
      if (valid) begin
        for (int r = 0; r < 4; r++)
          if (present[r])
            count_landing(records[r], r, row, pair);
        depth_ties += int'(present[0] && present[1] && records[0][45:30] == records[1][45:30]);
        depth_ties += int'(present[2] && present[3] && records[2][45:30] == records[3][45:30]);
      end
    end

    bc_valid   <= valid;
    bc_first   <= first;
    bc_last    <= last;
    bc_row     <= row;
    bc_pair    <= pair;
    bc_present <= present;
    scan_in    <= 8'($urandom);
  endtask

  task automatic idle(input int count);
    repeat (count)
      drive(1'b0, 1'b0, 1'b0, 5'($urandom), 4'($urandom), 4'd0);
  endtask

  // Regions
  // Each region gets its own borders of the frame, depth spread and rate of
  // gaps within the broadcast.
  task automatic send_region();
    logic first_band;
    logic last_band;
    logic first_column;
    logic last_column;
    logic in_frame;
    logic [3:0] present;
    logic [4:0] row;
    logic [3:0] pair;
    int gap_rate;

    first_band = $urandom_range(3) == 0;
    last_band = $urandom_range(3) == 0;
    first_column = $urandom_range(3) == 0;
    last_column = $urandom_range(3) == 0;
    depth_mode = $urandom_range(2);
    depth_base = 16'($urandom);
    gap_rate = $urandom_range(2) == 0 ? 0 : $urandom_range(16, 3);

    for (int cycle = 0; cycle < ReadCycles; cycle++) begin
      if (gap_rate > 0)
        while ($urandom_range(gap_rate - 1) == 0)
          idle(1);
      row = 5'(cycle / 16);
      pair = 4'(cycle % 16);
      in_frame = !(first_band && row < 8) && !(last_band && row >= 24) && !(first_column && pair < 4)
               && !(last_column && pair >= 12);
      if (present_mode == "top")
        present = {4{in_frame}};
      else
        present = 4'($urandom) | 4'($urandom) | 4'($urandom);
      drive(1'b1, cycle == 0, cycle == ReadCycles - 1, row, pair, present);
    end
    regions_sent++;
  endtask

  task automatic new_config();
    case ($urandom_range(3))
      0: cfg_phase <= 8'd0;
      1: cfg_phase <= 8'd255;
      2: cfg_phase <= 8'd128;
      default: cfg_phase <= 8'($urandom);
    endcase
    case ($urandom_range(3))
      0: cfg_threshold <= 16'd0;
      1: cfg_threshold <= 16'hFFFF;
      2: cfg_threshold <= 16'($urandom_range(48));
      default: cfg_threshold <= 16'($urandom);
    endcase
  endtask

  // Run
  // Frames of one to six regions. The gap after a region is the least the
  // top leaves in half the cases.
  initial begin
    int seed;
    int reset_cycles;
    int tile;
    int frame_left;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("regions=%d", region_count));
    void'($value$plusargs("present=%s", present_mode));
    process::self().srandom(seed);
    tile = $urandom_range(15);
    void'($value$plusargs("tile=%d", tile));
    tile_x <= 2'(tile % 4);
    tile_y <= 2'(tile / 4);

    new_config();
    reset_cycles = $urandom_range(12, 3);
    repeat (reset_cycles)
      drive(1'b0, 1'b0, 1'b0, 5'($urandom), 4'($urandom), 4'd0);
    rst_n <= 1'b1;
    idle($urandom_range(20, 2));

    frame_left = $urandom_range(6, 1);
    while (regions_sent < region_count) begin
      send_region();
      frame_left--;
      if (frame_left == 0 && regions_sent < region_count) begin
        idle(DrainCycles);
        new_config();
        idle(ConfigSettle + $urandom_range(16));
        frame_left = $urandom_range(6, 1);
      end else begin
        idle($urandom_range(1) == 0 ? RegionGapMin : RegionGapMin + $urandom_range(24));
      end
    end
    idle(DrainCycles + 16);

    if (reference_pixels != PixelsPerRegion * region_count)
      fail($sformatf("the reference gave %0d pixels for %0d regions", reference_pixels, region_count));
    if (reference_hits != landings)
      fail($sformatf("the reference took %0d splats, the bench counted %0d landings", reference_hits, landings));
    finish_bench();
  end

endmodule
