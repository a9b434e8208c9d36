// Scan shift bench
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam real HALF_PERIOD = 5.0;
  localparam int MARGIN = 200;
  localparam int REPORT_LIMIT = 5;

  // Ports
  logic         core_clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         ring_rst_n = 1'b1;
  logic         kv_ready;
  logic         query_ready;
  logic         out_valid;
  logic [63:0]  out_data;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;
  logic         scan_en = 1'b1;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  scutum_attn dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .kv_valid       (1'b0),
    .kv_ready       (kv_ready),
    .kv_data        (256'd0),
    .query_valid    (1'b0),
    .query_ready    (query_ready),
    .query_data     (32'd0),
    .out_valid      (out_valid),
    .out_ready      (1'b0),
    .out_data       (out_data),
    .ring_in_valid  (1'b0),
    .ring_in_data   (8'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Both clocks at 10 ns, in phase
  always #(HALF_PERIOD) begin
    core_clk = !core_clk;
    ring_clk = !ring_clk;
  end

  // Chain lengths and scan_out inversions
  int   length [CHAINS];
  logic invert [CHAINS];
  int   longest = 0;

  // Pseudo-random pattern, one LFSR per chain
  // Each chain starts from its own seed, so a link to another chain or an
  // offset in length shows as a mismatch.
  logic [30:0] lfsr [CHAINS];
  logic [CHAINS-1:0] sent [];

  function automatic logic [30:0] lfsr_next(input logic [30:0] state);
    return {state[29:0], state[30] ^ state[27]};
  endfunction

  int checked [CHAINS];
  int mismatches [CHAINS];
  int errors = 0;

  initial begin
    int cycles;
    int expected;
    string key;

    $display("scan shift of scutum_attn: %0d chains, both clocks at %0.1f ns", CHAINS, 2 * HALF_PERIOD);

    // Read the chains from the plusargs
    for (int chain = 0; chain < CHAINS; chain++) begin
      key = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(key, length[chain]) || length[chain] < 1) begin
        $display("FAIL: no length for chain %0d", chain);
        errors++;
        length[chain] = 1;
      end
      key = $sformatf("invert%0d=%%d", chain);
      if (!$value$plusargs(key, expected)) begin
        $display("FAIL: no inversion for chain %0d", chain);
        errors++;
      end
      invert[chain] = expected[0];
      if (length[chain] > longest) begin
        longest = length[chain];
      end
      lfsr[chain] = 31'h1234567 + 31'(chain * 7919);
      checked[chain] = 0;
      mismatches[chain] = 0;
    end
    cycles = longest + MARGIN;
    sent = new[cycles];

    // Shift one bit a cycle and read scan_out 1 ns after the rising edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[cycle][chain] = lfsr[chain][0];
        lfsr[chain] = lfsr_next(lfsr[chain]);
      end
      scan_in = sent[cycle];
      @(posedge core_clk);
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain] - 1) begin
          checked[chain]++;
          if (scan_out[chain] !== (sent[cycle - length[chain] + 1][chain] ^ invert[chain])) begin
            if (mismatches[chain] < REPORT_LIMIT) begin
              $display("FAIL: chain %0d, shift %0d: scan_out %b, expected %b", chain, cycle + 1,
                scan_out[chain], sent[cycle - length[chain] + 1][chain] ^ invert[chain]);
            end
            mismatches[chain]++;
          end
        end
      end
      @(negedge core_clk);
      if ((cycle + 1) % 500 == 0) begin
        $display("shifted %0d of %0d cycles", cycle + 1, cycles);
      end
    end

    // Report every chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d: %5d flops, scan_out %0s, %4d bits checked, %0d mismatches", chain, length[chain],
        invert[chain] ? "inverted" : "not inverted", checked[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || checked[chain] < MARGIN) begin
        errors++;
      end
    end
    if (errors == 0) begin
      $display("SCAN SHIFT PASS: %0d chains flushed over %0d cycles", CHAINS, cycles);
    end else begin
      $display("SCAN SHIFT FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
