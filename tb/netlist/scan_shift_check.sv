// Scan shift of a known pattern through every chain at once, judged at the scan outputs
module scan_shift_check #(
  parameter int CHAINS = 4,
  parameter int MAX_SHIFTS = 4096
) (
  input  logic              clk,
  output logic              reset_n,
  output logic              scan_en,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  int length [CHAINS];
  bit inverted [CHAINS];
  int order_difference [CHAINS];
  bit [MAX_SHIFTS:0] pattern [CHAINS];
  logic [MAX_SHIFTS:0] seen [CHAINS];
  int shifts;
  int failed;

  // Expected length and polarity of each chain, and where its traced order
  // leaves the flow's record (-1 where it doesn't)

  initial begin
    string path;
    int file;
    int chain;
    int chain_length;
    int chain_inverted;
    int chain_difference;
    int longest;
    int count;

    if (!$value$plusargs("expect=%s", path))
      $fatal(1, "SCAN SHIFT FAIL: no +expect=FILE");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "SCAN SHIFT FAIL: cannot read %s", path);
    foreach (length[c])
      length[c] = 0;
    longest = 0;
    count = 0;
    while ($fscanf(file, "%d %d %d %d", chain, chain_length, chain_inverted, chain_difference) == 4) begin
      if (chain < 0 || chain >= CHAINS || chain_length < 1 || length[chain] != 0)
        $fatal(1, "SCAN SHIFT FAIL: bad line for chain %0d in %s", chain, path);
      length[chain] = chain_length;
      inverted[chain] = chain_inverted != 0;
      order_difference[chain] = chain_difference;
      if (chain_length > longest)
        longest = chain_length;
      count++;
    end
    $fclose(file);
    if (count != CHAINS)
      $fatal(1, "SCAN SHIFT FAIL: %s gives %0d chains of %0d", path, count, CHAINS);

    // The pattern runs 64 bits past the longest chain, so every chain shows at least that many
    shifts = longest + 64;
    if (shifts > MAX_SHIFTS)
      $fatal(1, "SCAN SHIFT FAIL: %0d shifts exceed the testbench's %0d", shifts, MAX_SHIFTS);
  end

  // Pattern from a 31-bit LFSR, seeded for each chain

  initial begin
    bit [30:0] state;
    foreach (pattern[c]) begin
      state = 31'h1234567 ^ (31'(c) * 31'h9e3779b);
      if (state == 0)
        state = 1;
      for (int n = 0; n <= MAX_SHIFTS; n++) begin
        pattern[c][n] = state[30];
        state = {state[29:0], state[30] ^ state[27]};
      end
    end
  end

  // Reset in test mode, then shift, driving at the falling edge and sampling
  // at the next one

  initial begin
    reset_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    repeat (8) @(negedge clk);
    reset_n = 1'b1;
    repeat (4) @(negedge clk);
    scan_en = 1'b1;
    for (int n = 0; n < shifts; n++) begin
      foreach (pattern[c])
        scan_in[c] = pattern[c][n];
      @(negedge clk);
      foreach (seen[c])
        seen[c][n + 1] = scan_out[c];
    end
    judge();
    if (failed)
      $fatal(1, "SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    $display("SCAN SHIFT PASS: %0d chains, %0d shifts", CHAINS, shifts);
    $finish;
  end

  // Scan output after shift n against pattern bit n - delay, over the whole window
  function automatic bit pattern_at(int c, int delay, bit invert);
    for (int n = delay; n <= shifts; n++) begin
      if (seen[c][n] !== (pattern[c][n - delay] ^ invert))
        return 0;
    end
    return 1;
  endfunction

  task automatic judge();
    failed = 0;
    foreach (length[c]) begin
      int unknown;
      int found;
      bit found_inverted;
      bit chain_failed;
      string polarity;

      unknown = 0;
      for (int n = length[c]; n <= shifts; n++) begin
        if ($isunknown(seen[c][n]))
          unknown++;
      end
      polarity = inverted[c] ? "inverted" : "true";

      chain_failed = order_difference[c] >= 0;
      if (chain_failed)
        $display("chain %0d: FAIL, the netlist leaves the recorded flop order at position %0d",
                 c, order_difference[c]);

      if (unknown == 0 && pattern_at(c, length[c], inverted[c])) begin
        $display("chain %0d: %s, pattern after %0d shifts, %s, %0d bits compared",
                 c, chain_failed ? "FAIL" : "pass", length[c], polarity, shifts - length[c] + 1);
      end else begin
        // Where the pattern does come out, if anywhere
        chain_failed = 1;
        found = 0;
        for (int delay = 1; delay <= shifts - 16 && found == 0; delay++) begin
          for (int invert = 0; invert < 2; invert++) begin
            if (found == 0 && pattern_at(c, delay, invert)) begin
              found = delay;
              found_inverted = invert;
            end
          end
        end
        if (unknown)
          $display("chain %0d: FAIL, %0d unknown bits where the pattern should be", c, unknown);
        else if (found)
          $display("chain %0d: FAIL, pattern after %0d shifts, %s, expected %0d shifts, %s",
                   c, found, found_inverted ? "inverted" : "true", length[c], polarity);
        else
          $display("chain %0d: FAIL, no pattern at the scan output", c);
      end
      failed += chain_failed;
    end
  endtask

endmodule
