`timescale 1ns/10ps

module scan_shift_tb;

  localparam int CHAINS = 31;
  localparam int PATTERN_BITS = 128;
  localparam int MAX_LENGTH = 1000;
  localparam int MAX_CYCLES = MAX_LENGTH + PATTERN_BITS;

  // both clocks from the tester, at the shift rate and in phase
  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  always #5 clock = !clock;

  // Only the clocks, resets and scan pins are driven. The tester holds both resets
  // released during shift, and scan_mode bypasses their synchronizers. The functional
  // inputs float, because the shift path does not depend on them.
  gab dut (
    .clk_core(clock),
    .clk_ring(clock),
    .rst_core_n(1'b1),
    .rst_ring_n(1'b1),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int length [CHAINS];
  logic [CHAINS-1:0] shifted [MAX_CYCLES];

  initial begin
    string lengths_file;
    int file;
    int chain;
    int value;
    int longest;
    int cycles;
    int seed;
    int errors;
    int chain_errors [CHAINS];
    int checked [CHAINS];

    // chain lengths
    if (!$value$plusargs("lengths=%s", lengths_file)) begin
      $display("ERROR no +lengths= file");
      $finish;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    file = $fopen(lengths_file, "r");
    if (file == 0) begin
      $display("ERROR cannot open %s", lengths_file);
      $finish;
    end
    for (int i = 0; i < CHAINS; i++) begin
      length[i] = 0;
    end
    while ($fscanf(file, "%d %d\n", chain, value) == 2) begin
      if (chain < 0 || chain >= CHAINS || value < 1 || value > MAX_LENGTH) begin
        $display("ERROR chain %0d with length %0d", chain, value);
        $finish;
      end
      length[chain] = value;
    end
    $fclose(file);
    longest = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if (length[i] == 0) begin
        $display("ERROR no length for chain %0d", i);
        $finish;
      end
      if (length[i] > longest) begin
        longest = length[i];
      end
      chain_errors[i] = 0;
      checked[i] = 0;
    end
    cycles = longest + PATTERN_BITS;

    // shift
    // The pattern is followed by zeros, so that only the registers that hold it toggle
    // and the rest of the netlist stays quiet. Each value is driven at a falling edge and taken at the next rising edge. After
    // rising edge k the last register of a chain of length L holds the bit taken at
    // edge k - L + 1.
    errors = 0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clock);
      if (cycle > 0) begin
        for (int i = 0; i < CHAINS; i++) begin
          int source;
          source = cycle - length[i];
          if (source >= 0 && source < cycle) begin
            checked[i]++;
            if (scan_out[i] !== shifted[source][i]) begin
              chain_errors[i]++;
              if (chain_errors[i] <= 3) begin
                $display("mismatch chain %0d cycle %0d: scan_out %b, shifted in %b at cycle %0d",
                  i, cycle, scan_out[i], shifted[source][i], source);
              end
            end
          end
        end
      end
      shifted[cycle] = cycle < PATTERN_BITS ? $random(seed) : '0;
      scan_in = shifted[cycle];
    end

    // result per chain
    for (int i = 0; i < CHAINS; i++) begin
      if (chain_errors[i] > 0 || checked[i] < PATTERN_BITS) begin
        $display("FAIL chain %0d: length %0d, %0d of %0d bits wrong", i, length[i], chain_errors[i], checked[i]);
        errors++;
      end
    end
    if (errors == 0) begin
      $display("SHIFT PASS %0d chains, %0d bits through each after its own length, %0d cycles", CHAINS, PATTERN_BITS, cycles);
    end else begin
      $display("SHIFT FAIL %0d of %0d chains", errors, CHAINS);
    end
    $finish;
  end

endmodule
