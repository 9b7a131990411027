// Negative check: `make scan-flush-fails` swaps the scan inputs of two flops of chain 5 in a copy of the database, and the flush must fail.
`timescale 1ns / 1ps

module scan_flush_tb;

  localparam int Chains = 20;
  localparam int FixedBits = 64;
  localparam realtime Period = 40ns;

  logic clock = 1'b0;
  logic [Chains-1:0] scan_in = '0;
  wire  [Chains-1:0] scan_out;

  beam_searcher dut (
    .core_clk         (clock),
    .core_rst_n       (1'b1),
    .lane0_clk        (clock),
    .lane0_rst_n      (1'b1),
    .lane1_clk        (clock),
    .lane1_rst_n      (1'b1),
    .ctrl_clk         (clock),
    .ctrl_rst_n       (1'b1),
    .lane0_sample     (16'h0000),
    .lane0_stream     (3'b000),
    .lane0_valid      (1'b0),
    .lane0_slot_start (1'b0),
    .lane1_sample     (16'h0000),
    .lane1_stream     (3'b000),
    .lane1_valid      (1'b0),
    .lane1_slot_start (1'b0),
    .result_tdata     (),
    .result_tvalid    (),
    .result_tlast     (),
    .result_tready    (1'b1),
    .ctrl_req         (1'b0),
    .ctrl_write       (1'b0),
    .ctrl_addr        (8'h00),
    .ctrl_wdata       (32'h0000_0000),
    .ctrl_ack         (),
    .ctrl_rdata       (),
    .scan_en          (1'b1),
    .scan_mode        (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // All four clock ports at the 25 MHz shift rate
  always #(Period / 2) clock = ~clock;

  string chain_clock [Chains];
  int chain_length [Chains];
  logic [31:0] lfsr [Chains];
  logic [Chains-1:0] pattern [$];
  logic [Chains-1:0] observed [$];

  function automatic logic [Chains-1:0] random_bits();
    logic [Chains-1:0] bits;
    for (int chain = 0; chain < Chains; chain++) begin
      bits[chain] = lfsr[chain][0];
      lfsr[chain] = (lfsr[chain] >> 1) ^ (lfsr[chain][0] ? 32'h8020_0003 : 32'h0);
    end
    return bits;
  endfunction

  function automatic bit returns_after(int chain, int delay);
    for (int bit_index = 0; bit_index < pattern.size(); bit_index++)
      if (observed[bit_index + delay][chain] !== pattern[bit_index][chain])
        return 1'b0;
    return 1'b1;
  endfunction

  initial begin
    string path;
    string clock_name;
    int file;
    int index;
    int length;
    int count;
    int max_length;
    int search_limit;
    int cycles;
    int passed;
    int failed;
    int measured;

    // Chain list: index, clock and flop count per line
    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "No chain list given (+chains=FILE)");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "Cannot open chain list %s", path);
    foreach (chain_length[chain])
      chain_length[chain] = -1;
    count = 0;
    max_length = 0;
    while ($fscanf(file, "%d %s %d\n", index, clock_name, length) == 3) begin
      if (index < 0 || index >= Chains || chain_length[index] >= 0)
        $fatal(1, "Chain list %s: bad or repeated chain %0d", path, index);
      chain_clock[index] = clock_name;
      chain_length[index] = length;
      max_length = length > max_length ? length : max_length;
      count++;
    end
    $fclose(file);
    if (count != Chains)
      $fatal(1, "Chain list %s holds %0d chains, not %0d", path, count, Chains);

    // Pattern: zeros, ones, alternating, then a pseudo-random run longer than any chain.
    // Every chain gets its own seed, so that swapped chains of equal length still fail.
    foreach (lfsr[chain])
      lfsr[chain] = 32'hACE1_0000 + 32'h0001_3579 * (chain + 1);
    repeat (FixedBits) pattern.push_back('0);
    repeat (FixedBits) pattern.push_back('1);
    for (int bit_index = 0; bit_index < FixedBits; bit_index++)
      pattern.push_back(bit_index[0] ? {(Chains / 2){2'b01}} : {(Chains / 2){2'b10}});
    repeat (max_length + 64) pattern.push_back(random_bits());

    // Shift: sample scan_out and drive scan_in on the falling edge
    search_limit = 2 * max_length + 64;
    cycles = pattern.size() + search_limit;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clock);
      observed.push_back(scan_out);
      scan_in = cycle < pattern.size() ? pattern[cycle] : random_bits();
    end

    // Each scan_out must repeat its pattern exactly one chain length later
    passed = 0;
    failed = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      if (returns_after(chain, chain_length[chain])) begin
        passed++;
        $display("PASS chain %0d (%s): %0d bits delayed by %0d cycles", chain, chain_clock[chain],
                 pattern.size(), chain_length[chain]);
      end else begin
        failed++;
        measured = -1;
        for (int delay = 0; delay <= search_limit && measured < 0; delay++)
          if (returns_after(chain, delay))
            measured = delay;
        if (measured >= 0)
          $display("FAIL chain %0d (%s): %0d flops listed, pattern returns after %0d cycles", chain,
                   chain_clock[chain], chain_length[chain], measured);
        else
          $display("FAIL chain %0d (%s): %0d flops listed, pattern never returns within %0d cycles",
                   chain, chain_clock[chain], chain_length[chain], search_limit);
      end
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0)
      $fatal(1, "Scan flush failed");
    $finish;
  end

endmodule
