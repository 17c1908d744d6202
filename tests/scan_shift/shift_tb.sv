module shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 4;
  localparam int MAX_LENGTH = 20000;
  localparam int CHECKED_BITS = 512;
  localparam int MAX_BITS = MAX_LENGTH + CHECKED_BITS;
  localparam real PERIOD = 10.0;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  bvh_lane dut (
    .clk            (clk),
    .rst_n          (1'b0),
    .xi_valid       (2'b0),
    .xi_data        (248'b0),
    .xo_valid       (),
    .xo_data        (),
    .hist_valid     (),
    .hist_count     (),
    .offs_valid     (1'b0),
    .offs_value     (11'b0),
    .ctl_lane       (2'b0),
    .ctl_phase      (3'b0),
    .ctl_start      (1'b0),
    .ctl_pass       (3'b0),
    .ctl_count      (12'b0),
    .ctl_credit     (2'b0),
    .ctl_done       (),
    .ctl_idle       (),
    .ctl_error      (),
    .ctl_root_valid (),
    .ctl_root_index (),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  always #(PERIOD / 2.0) clk = ~clk;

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
      if (chain < 0 || chain >= CHAINS || seen[chain])
        stop($sformatf("bad chain %0d in %s", chain, chain_path));
      if (flops < 1 || flops > MAX_LENGTH)
        stop($sformatf("chain %0d: length %0d outside 1 to %0d", chain, flops, MAX_LENGTH));
      seen[chain] = 1'b1;
      length[chain] = flops;
      inverted[chain] = parity[0];
    end
    $fclose(handle);
    for (int c = 0; c < CHAINS; c++)
      if (!seen[c])
        stop($sformatf("chain %0d missing from %s", c, chain_path));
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
  int  cycles;
  int  mismatches [CHAINS];
  int  first_mismatch [CHAINS];
  int  failed;
  bit  expected;

  initial begin
    read_chains();
    cycles = 0;
    for (int c = 0; c < CHAINS; c++) begin
      state[c] = 32'h2545_f491 + 32'h9e37_79b9 * c;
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
        pattern[c][t] = next_bit(c);
        scan_in[c] = pattern[c][t];
      end
    end

    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (mismatches[c] > 0) begin
        $display("SCAN-SHIFT FAIL: chain %0d: %0d of %0d bits wrong, the first at cycle %0d, for a length of %0d",
                 c, mismatches[c], cycles - length[c], first_mismatch[c], length[c]);
        failed++;
      end else begin
        $display("chain %0d: %0d flops, %0sinverting, %0d bits out as shifted in",
                 c, length[c], inverted[c] ? "" : "not ", cycles - length[c]);
      end
    end
    if (failed == 0)
      $display("SCAN-SHIFT PASS: %0d chains shifted for %0d cycles", CHAINS, cycles);
    $finish;
  end

endmodule
