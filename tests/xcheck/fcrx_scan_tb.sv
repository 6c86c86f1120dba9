module fcrx_scan_tb;

  localparam int CHAINS = 8;
  localparam real SHIFT_PERIOD = 40.0;
  localparam int ALTERNATING_BITS = 32;
  localparam int WALKING_BITS = 64;
  localparam int PATTERN_MARGIN = 128;         // bits beyond the longest chain

  logic shift_clk = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;
  logic       fab_valid;
  logic [127:0] fab_data;
  logic [15:0]  fab_keep;
  logic         fab_first;
  logic         fab_last;
  logic [3:0]   fab_queue;
  logic         fab_marker;
  logic [2:0]   fab_error;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         reg_error;

  // In shift mode one clock drives all three clock ports and the resets are held high.
  fcrx dut (
    .clk_core    (shift_clk),
    .rst_core_n  (1'b1),
    .clk_mac     (shift_clk),
    .rst_mac_n   (1'b1),
    .clk_reg     (shift_clk),
    .rst_reg_n   (1'b1),
    .mac0_valid  (1'b0),
    .mac0_data   (64'd0),
    .mac0_keep   (8'd0),
    .mac0_sof    (3'd0),
    .mac0_eof    (3'd0),
    .mac0_crc_ok (1'b0),
    .mac1_valid  (1'b0),
    .mac1_data   (64'd0),
    .mac1_keep   (8'd0),
    .mac1_sof    (3'd0),
    .mac1_eof    (3'd0),
    .mac1_crc_ok (1'b0),
    .fab_valid   (fab_valid),
    .fab_ready   (1'b0),
    .fab_data    (fab_data),
    .fab_keep    (fab_keep),
    .fab_first   (fab_first),
    .fab_last    (fab_last),
    .fab_queue   (fab_queue),
    .fab_marker  (fab_marker),
    .fab_error   (fab_error),
    .reg_req     (1'b0),
    .reg_write   (1'b0),
    .reg_addr    (12'd0),
    .reg_wdata   (32'd0),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .reg_error   (reg_error),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  always #(SHIFT_PERIOD / 2) shift_clk = ~shift_clk;

  // PATTERNS
  // Each chain gets alternating bits, then a walking one in blocks of eight, then a
  // pseudo-random tail that pins the delay down to one cycle. Seeds differ by chain, so
  // a crossed connection between two chains shows too.
  int length [CHAINS];
  int longest = 0;
  int pattern_bits;
  bit pattern [CHAINS][];

  task automatic make_patterns();
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit [15:0] lfsr = 16'hACE1 ^ 16'(chain * 16'h1357);

      pattern[chain] = new[pattern_bits];
      for (int index = 0; index < pattern_bits; index++) begin
        if (index < ALTERNATING_BITS) begin
          pattern[chain][index] = (index + chain) % 2;
        end else if (index < ALTERNATING_BITS + WALKING_BITS) begin
          int offset = index - ALTERNATING_BITS;

          pattern[chain][index] = offset % 8 == (offset / 8 + chain) % 8;
        end else begin
          pattern[chain][index] = lfsr[0];
          lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
        end
      end
    end
  endtask

  // SHIFT AND COMPARE
  int compared [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];

  int failed = 0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length%0d=%%d", chain), length[chain]) || length[chain] <= 0) begin
        $fatal(1, "SCAN FAIL: no length for chain %0d", chain);
      end
      if (length[chain] > longest) longest = length[chain];
      first_mismatch[chain] = -1;
    end
    pattern_bits = longest + PATTERN_MARGIN;
    make_patterns();

    // The outputs are sampled at the falling edge before the next input bit is driven, so
    // output bit t of a chain of length L is input bit t - L.
    for (int cycle = 0; cycle < pattern_bits + longest; cycle++) begin
      @(negedge shift_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int index = cycle - length[chain];

        if (index >= 0 && index < pattern_bits) begin
          compared[chain]++;
          if (scan_out[chain] !== pattern[chain][index]) begin
            mismatches[chain]++;
            if (first_mismatch[chain] < 0) first_mismatch[chain] = index;
          end
        end
        scan_in[chain] = (cycle < pattern_bits) ? pattern[chain][cycle] : 1'b0;
      end
    end

    // RESULT
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN chain %0d: length %0d, %0d bits compared, %0d mismatches%s", chain, length[chain],
               compared[chain], mismatches[chain],
               mismatches[chain] > 0 ? $sformatf(", first at pattern bit %0d", first_mismatch[chain]) : "");
      if (mismatches[chain] > 0 || compared[chain] != pattern_bits) failed++;
    end
    if (failed > 0) begin
      $error("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
    end else begin
      $display("SCAN PASS: %0d chains, %0d shift cycles", CHAINS, pattern_bits + longest);
    end
    $finish;
  end

endmodule
