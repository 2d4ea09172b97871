// Scan shift flush: random bits into every chain, compared at its output one chain length later
module scan_flush_check #(
  parameter int CHAINS = 8,
  parameter int EXTRA_BITS = 128,
  parameter realtime STROBE = 4ns
) (
  input  logic [CHAINS-1:0] chain_clock,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  // Chain table
  // One line a chain, written by the trace of the placed netlist: index, flops, 1 if the chain inverts.
  int lengths [CHAINS];
  bit inverts [CHAINS];
  int cycles;
  bit table_read = 1'b0;

  initial begin
    string path;
    int file;
    int chain;
    int length;
    int inverted;

    scan_in = '0;
    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "no chain table: give +chains=FILE");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "cannot read the chain table %s", path);
    for (int line = 0; line < CHAINS; line++) begin
      if ($fscanf(file, "%d %d %d", chain, length, inverted) != 3 || chain != line || length < 1)
        $fatal(1, "chain table %s: line %0d is not chain %0d", path, line + 1, line);
      lengths[chain] = length;
      inverts[chain] = inverted[0];
    end
    $fclose(file);
    cycles = lengths.max()[0] + EXTRA_BITS;
    table_read = 1'b1;
  end

  // Shifting
  // Each chain's bit changes at the falling edge of its clock and its output is strobed just before the
  // rising edge, as a tester does. The bit taken at rising edge n must be out before edge n + length.
  int mismatches [CHAINS];
  int compared [CHAINS];
  int first_mismatch [CHAINS];
  bit chain_done [CHAINS];

  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    initial begin
      bit sent [];
      logic received;
      logic [31:0] state;

      wait (table_read);
      sent = new[cycles];
      mismatches[chain] = 0;
      compared[chain] = 0;
      first_mismatch[chain] = -1;
      state = 32'h1234_5678 ^ (32'h9E37_79B9 * (chain + 1));

      for (int cycle = 0; cycle < cycles; cycle++) begin
        @(negedge chain_clock[chain]);
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        sent[cycle] = state[0];
        scan_in[chain] = state[0];
        #(STROBE);
        received = scan_out[chain];
        if (cycle >= lengths[chain]) begin
          compared[chain]++;
          if (received !== (sent[cycle - lengths[chain]] ^ inverts[chain])) begin
            mismatches[chain]++;
            if (first_mismatch[chain] < 0)
              first_mismatch[chain] = cycle;
          end
        end
      end
      chain_done[chain] = 1'b1;
    end
  end

  // Verdict
  initial begin
    int failed;

    wait (table_read);
    for (int chain = 0; chain < CHAINS; chain++)
      wait (chain_done[chain]);
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %s, %0d bits in, %0d compared, %0d mismatches%s", chain, lengths[chain],
               inverts[chain] ? "inverted" : "not inverted", cycles, compared[chain], mismatches[chain],
               first_mismatch[chain] < 0 ? "" : $sformatf(" from bit %0d", first_mismatch[chain]));
      failed += mismatches[chain] != 0;
    end
    if (failed == 0) begin
      $display("SCAN FLUSH PASS");
    end else begin
      $error("%0d of %0d chains mismatch", failed, CHAINS);
      $display("SCAN FLUSH FAIL");
    end
    $finish;
  end

endmodule
