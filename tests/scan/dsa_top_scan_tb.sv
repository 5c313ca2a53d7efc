// Shifts random bits through every scan chain of the placed top, slices included, and checks each chain's length.
`timescale 1ns/1ps
module dsa_top_scan_tb;

  localparam int CHAINS     = 85;
  localparam int MAX_CYCLES = 4000;
  localparam int REG_CHAIN  = 84;

  logic              clk = 1'b0;
  logic              reg_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] sent [MAX_CYCLES];
  logic [CHAINS-1:0] seen [MAX_CYCLES];
  int                stitched [CHAINS];

  dsa_top dut (
    .clk           (clk),
    .reg_clk       (reg_clk),
    .rst_n         (1'b1),
    .reg_rst_n     (1'b1),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .dt0_req_valid (1'b0),
    .dt0_req_op    (2'd0),
    .dt0_req_tile  (24'd0),
    .dt0_req_data  (256'd0),
    .dt0_req_mask  (32'd0),
    .dt1_req_valid (1'b0),
    .dt1_req_op    (2'd0),
    .dt1_req_tile  (24'd0),
    .dt1_req_data  (256'd0),
    .dt1_req_mask  (32'd0),
    .dt2_req_valid (1'b0),
    .dt2_req_op    (2'd0),
    .dt2_req_tile  (24'd0),
    .dt2_req_data  (256'd0),
    .dt2_req_mask  (32'd0),
    .dt3_req_valid (1'b0),
    .dt3_req_op    (2'd0),
    .dt3_req_tile  (24'd0),
    .dt3_req_data  (256'd0),
    .dt3_req_mask  (32'd0),
    .l2_req_credit (1'b0),
    .l2_rsp_valid  (1'b0),
    .l2_rsp_tag    (8'd0),
    .l2_rsp_data   (256'd0),
    .reg_req       (1'b0),
    .reg_write     (1'b0),
    .reg_addr      (16'd0),
    .reg_wdata     (32'd0)
  );

  // STITCHED LENGTHS
  // One line a chain, "<chain> <flops>", written by the flush script from
  // the flow's chain lists.
  function automatic int read_lengths(string path);
    int file;
    int chain;
    int length;
    int count;
    for (int index = 0; index < CHAINS; index++)
      stitched[index] = 0;
    file = $fopen(path, "r");
    if (file == 0)
      return -1;
    count = 0;
    while ($fscanf(file, "%d %d\n", chain, length) == 2) begin
      if (chain < 0 || chain >= CHAINS || length < 1 || stitched[chain] != 0) begin
        $fclose(file);
        return -1;
      end
      stitched[chain] = length;
      count++;
    end
    $fclose(file);
    return count;
  endfunction

  initial begin
    string lengths_file;
    int    pattern;
    int    longest;
    int    cycles;
    int    failures;

    if (!$value$plusargs("lengths=%s", lengths_file)) begin
      $display("SCAN FAIL no +lengths file");
      $finish;
    end
    if (read_lengths(lengths_file) != CHAINS) begin
      $display("SCAN FAIL %s does not give one length for each of the %0d chains", lengths_file, CHAINS);
      $finish;
    end
    if (!$value$plusargs("pattern=%d", pattern))
      pattern = 100;

    // Every chain is compared over at least the pattern's bits after the
    // longest stitched chain has filled.
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      if (stitched[chain] > longest)
        longest = stitched[chain];
    cycles = longest + pattern;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN FAIL %0d shift cycles needed, the bench holds %0d", cycles, MAX_CYCLES);
      $finish;
    end
    $display("shifting %0d bits, longest stitched chain %0d flops", cycles, longest);

    // SHIFT
    // Both clocks run at the 10 ns shift period. Only chain 84 is on
    // reg_clk, and no chain crosses between the clocks.
    for (int t = 0; t < cycles; t++) begin
      scan_in = {$urandom, $urandom, $urandom};
      sent[t] = scan_in;
      #5;
      clk = 1'b1;
      reg_clk = 1'b1;
      #4;
      seen[t] = scan_out;
      #1;
      clk = 1'b0;
      reg_clk = 1'b0;
      if ((t + 1) % 100 == 0) begin
        $display("shifted %0d bits", t + 1);
        $fflush;
      end
    end

    // LENGTH AND POLARITY OF EACH CHAIN
    // After edge t the last flop of a chain of n holds the bit sent at edge
    // t-n+1, inverted once per flop, since the scan flops give only QN.
    // Candidates are compared over at least half the pattern.
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int    found;
      string name;
      if (chain == REG_CHAIN)
        name = $sformatf("chain %0d (top, reg_clk)", chain);
      else if (chain >= 64)
        name = $sformatf("chain %0d (top, clk)", chain);
      else
        name = $sformatf("chain %0d (u_slice%0d chain %0d)", chain, chain / 16, chain % 16);
      found = 0;
      for (int length = 1; length <= cycles - pattern / 2 && found == 0; length++) begin
        for (int polarity = 0; polarity < 2 && found == 0; polarity++) begin
          bit match;
          match = 1'b1;
          for (int t = length - 1; t < cycles && match; t++)
            if (seen[t][chain] !== (sent[t - length + 1][chain] ^ polarity[0]))
              match = 1'b0;
          if (match)
            found = length * 2 + polarity;
        end
      end
      if (found == 0) begin
        $display("SCAN FAIL %s: no length up to %0d carries the bits through, stitched %0d", name, cycles - pattern / 2, stitched[chain]);
        failures++;
      end else if ((found % 2) != ((found / 2) % 2)) begin
        $display("SCAN FAIL %s: %0d flops but polarity %0d", name, found / 2, found % 2);
        failures++;
      end else if (found / 2 != stitched[chain]) begin
        $display("SCAN FAIL %s: %0d flops, stitched %0d", name, found / 2, stitched[chain]);
        failures++;
      end else begin
        $display("SCAN PASS %s: %0d flops", name, found / 2);
      end
    end

    if (failures == 0)
      $display("SCAN PASS all %0d chains as stitched", CHAINS);
    else
      $display("SCAN FAIL %0d of %0d chains", failures, CHAINS);
    $finish;
  end

endmodule
