`timescale 1ns / 1ps

module scan_shift;

  localparam int CHAINS = 8;
  localparam int MAX_PATTERN = 8192;
  localparam time PERIOD = 40ns;

  logic        clk_core = 1'b0;
  logic        clk_ring = 1'b0;
  logic        clk_scan = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_ring_n = 1'b0;
  logic        scan_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic [13:0] kick_data;
  logic        kick_valid;
  logic        kick_bunch_start;
  logic        kick_turn_start;
  logic [7:0]  ring_out_data;
  logic        ring_out_frame;

  `ifdef LAUNEDDAS_WBD_M4 launeddas_wbd_m4 `else launeddas_wbd `endif dut (
    .clk_core          (clk_core),
    .rst_core_n        (rst_core_n),
    .slice_data        (12'd0),
    .slice_valid       (1'b0),
    .slice_bunch_start (1'b0),
    .slice_turn_start  (1'b0),
    .slice_set         (4'd0),
    .kick_data         (kick_data),
    .kick_valid        (kick_valid),
    .kick_bunch_start  (kick_bunch_start),
    .kick_turn_start   (kick_turn_start),
    .clk_ring          (clk_ring),
    .rst_ring_n        (rst_ring_n),
    .ring_in_data      (8'd0),
    .ring_in_frame     (1'b0),
    .ring_out_data     (ring_out_data),
    .ring_out_frame    (ring_out_frame),
    .ring_node_id      (4'd0),
    .clk_scan          (clk_scan),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  int unsigned chain_length [CHAINS];
  int unsigned length;
  int unsigned longest;
  int unsigned pattern_length;
  logic        pattern [CHAINS][MAX_PATTERN];
  int unsigned checked [CHAINS];
  int unsigned mismatches [CHAINS];
  int          first_mismatch [CHAINS];
  int unsigned failed_chains;
  logic [31:0] state;
  string       name;

  initial begin
    // CHAIN LENGTHS
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      name = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(name, length) || length == 0) begin
        $display("FAIL scan shift: no length given for chain %0d", chain);
        $fatal(1);
      end
      chain_length[chain] = length;
      if (chain_length[chain] > longest)
        longest = chain_length[chain];
    end
    pattern_length = longest + 16;

    // PATTERNS
    // Each chain gets its own stretch of one xorshift sequence
    state = 32'h1d87_2b41;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int bit_index = 0; bit_index < pattern_length; bit_index++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain][bit_index] = state[0];
      end
      checked[chain] = 0;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
    end

    // RESET
    // The resets are pulsed with every clock stopped, then scan_mode holds both domains out of reset
    #(PERIOD);
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    #(PERIOD);

    // SHIFT
    // The bit driven before edge n must appear on scan_out after edge n + length - 1, so it is read
    // just before edge n + length.
    for (int cycle = 0; cycle < pattern_length + longest; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= chain_length[chain] && cycle - chain_length[chain] < pattern_length) begin
          checked[chain]++;
          if (scan_out[chain] !== pattern[chain][cycle - chain_length[chain]]) begin
            mismatches[chain]++;
            if (first_mismatch[chain] < 0)
              first_mismatch[chain] = cycle;
          end
        end
        scan_in[chain] = cycle < pattern_length ? pattern[chain][cycle] : 1'b0;
      end
      #(PERIOD / 2);
      clk_scan = 1'b1;
      #(PERIOD / 2);
      clk_scan = 1'b0;
    end

    // RESULT
    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0 && checked[chain] == pattern_length) begin
        $display("PASS chain %0d: %0d flops, %0d bits out after exactly %0d cycles",
                 chain, chain_length[chain], checked[chain], chain_length[chain]);
      end else begin
        failed_chains++;
        $display("FAIL chain %0d: %0d flops, %0d of %0d bits wrong, first at cycle %0d",
                 chain, chain_length[chain], mismatches[chain], checked[chain], first_mismatch[chain]);
      end
    end
    if (failed_chains == 0) begin
      $display("SCAN SHIFT PASS: %0d chains, pattern of %0d bits", CHAINS, pattern_length);
      $finish;
    end
    $display("SCAN SHIFT FAIL: %0d of %0d chains", failed_chains, CHAINS);
    $fatal(1);
  end

endmodule
