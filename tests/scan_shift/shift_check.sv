module shift_check #(
  parameter int FIRST = 0,
  parameter int CHAINS = 4
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out,
  output logic              done,
  output int                failed,
  output int                cycles
);

  localparam int MAX_LENGTH = 20000;
  localparam int CHECKED_BITS = 512;
  localparam int MAX_BITS = MAX_LENGTH + CHECKED_BITS;

  // traced chains: index, length in flops, inversion parity
  int    length [CHAINS];
  bit    inverted [CHAINS];
  string chain_path = "chains.txt";

  task automatic read_chains();
    int handle;
    int chain;
    int flops;
    int parity;
    bit seen [CHAINS];
    if (!$value$plusargs("chains=%s", chain_path))
      chain_path = "chains.txt";
    handle = $fopen(chain_path, "r");
    if (handle == 0)
      stop($sformatf("cannot open %s", chain_path));
    while ($fscanf(handle, "%d %d %d", chain, flops, parity) == 3) begin
      if (chain < FIRST || chain >= FIRST + CHAINS)
        continue;
      if (seen[chain - FIRST])
        stop($sformatf("chain %0d twice in %s", chain, chain_path));
      if (flops < 1 || flops > MAX_LENGTH)
        stop($sformatf("chain %0d: length %0d outside 1 to %0d", chain, flops, MAX_LENGTH));
      seen[chain - FIRST] = 1'b1;
      length[chain - FIRST] = flops;
      inverted[chain - FIRST] = parity[0];
    end
    $fclose(handle);
    for (int c = 0; c < CHAINS; c++)
      if (!seen[c])
        stop($sformatf("chain %0d missing from %s", FIRST + c, chain_path));
  endtask

  task automatic stop(input string message);
    $display("SCAN-SHIFT FAIL: %s", message);
    $finish;
  endtask

  // one xorshift generator a chain
  logic [31:0] state [CHAINS];
  bit          pattern [CHAINS][MAX_BITS];

  function automatic bit next_bit(input int chain);
    state[chain] ^= state[chain] << 13;
    state[chain] ^= state[chain] >> 17;
    state[chain] ^= state[chain] << 5;
    return state[chain][31];
  endfunction

  // Inputs change and outputs are sampled at the falling edge, so the
  // output read before bit t goes in was shifted in length cycles earlier.
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  bit expected;

  initial begin
    done = 1'b0;
    failed = 0;
    scan_in = '0;
    read_chains();
    cycles = 0;
    for (int c = 0; c < CHAINS; c++) begin
      state[c] = 32'h2545_f491 + 32'h9e37_79b9 * (FIRST + c);
      mismatches[c] = 0;
      first_mismatch[c] = -1;
      if (length[c] + CHECKED_BITS > cycles)
        cycles = length[c] + CHECKED_BITS;
    end

    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        if (t >= length[c]) begin
          expected = pattern[c][t - length[c]] ^ inverted[c];
          if (scan_out[c] !== expected) begin
            if (first_mismatch[c] < 0)
              first_mismatch[c] = t;
            mismatches[c]++;
          end
        end
        // Only the first CHECKED_BITS bits are random, so the logic behind
        // a flop is quiet once they have passed it, which more than halves
        // the run time.
        pattern[c][t] = t < CHECKED_BITS ? next_bit(c) : 1'b0;
        scan_in[c] = pattern[c][t];
      end
    end

    for (int c = 0; c < CHAINS; c++) begin
      if (mismatches[c] > 0) begin
        $display("SCAN-SHIFT FAIL: chain %0d: %0d of %0d bits wrong, the first at cycle %0d, for a length of %0d",
                 FIRST + c, mismatches[c], cycles - length[c], first_mismatch[c], length[c]);
        failed++;
      end else begin
        $display("chain %0d: %0d flops, %0sinverting, %0d bits out as shifted in",
                 FIRST + c, length[c], inverted[c] ? "" : "not ", cycles - length[c]);
      end
    end
    done = 1'b1;
  end

endmodule
