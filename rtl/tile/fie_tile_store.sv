// Depth store of one source: 16 entries of valid, depth and color, one per
// pixel of the block. Each cycle the even and odd splat of the source can hit
// an entry. Of two that hit the same entry the nearer one is the candidate,
// the even one on a tie, and it replaces the stored splat only if it is
// strictly nearer, so the earlier splat in raster order stays on equal depth.
// During the drain one entry a cycle is read and cleared.
module fie_tile_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        even_hit,
  input  logic [3:0]  even_index,
  input  logic [45:0] even_data,
  input  logic        odd_hit,
  input  logic [3:0]  odd_index,
  input  logic [45:0] odd_data,
  input  logic        odd_nearer,
  input  logic        drain_active,
  input  logic [3:0]  drain_index,
  output logic        read_valid,
  output logic [45:0] read_data
);

  // Entry bit i holds record bit i (color in 29:0, depth in 45:30). Each
  // entry is a register of its own under its own gated clock, and the drain
  // reads them through the array of wires below.
  logic [15:0] valid_q;
  logic [45:0] entry_word [16];

  for (genvar k = 0; k < 16; k++) begin : g_entry
    logic even_here;
    logic odd_here;
    logic take_odd;
    logic even_beats;
    logic odd_beats;
    logic write;
    logic clear;
    logic waiting;
    logic entry_clk;
    logic [45:0] entry_q;

    assign even_here  = even_hit && (even_index == 4'(k));
    assign odd_here   = odd_hit && (odd_index == 4'(k));
    assign take_odd   = odd_here && (!even_here || odd_nearer);
    assign even_beats = !valid_q[k] || (even_data[45:30] < entry_q[45:30]);
    assign odd_beats  = !valid_q[k] || (odd_data[45:30] < entry_q[45:30]);
    assign write      = take_odd ? odd_beats : (even_here && even_beats);
    assign clear      = drain_active && (drain_index == 4'(k));
    assign waiting    = drain_active && (drain_index <= 4'(k));

    fie_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (write || clear || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    // The gated clock only ticks on a write, a clear or reset, so a tick
    // without a write is a clear.
    always_ff @(posedge entry_clk) begin
      if (!rst_n) begin
        valid_q[k] <= 1'b0;
      end else begin
        valid_q[k] <= write;
      end
    end

    always_ff @(posedge entry_clk) begin
      entry_q <= take_odd ? odd_data : even_data;
    end

    assign entry_word[k] = entry_q;

    // The store is single-buffered. A splat of the next region that reaches
    // an entry before its drain would be compared with the old region's splat.
    always_ff @(posedge clk) begin
      if (rst_n && waiting) begin
        assert (!(even_here || odd_here));
      end
    end
  end

  // drain read
  assign read_valid = valid_q[drain_index];
  assign read_data  = entry_word[drain_index];

endmodule
