// Four-state reset bench
`timescale 1ns/1ps

// Random start values
// Each storage bit gets a hash of the seed and its own path, so that every
// instance of a cell or macro model starts differently but repeatably.
package four_state_random;

  function automatic bit enabled();
    return $test$plusargs("seed=");
  endfunction

  function automatic logic [31:0] draw(input string path, input int index);
    logic [31:0] seed;
    logic [31:0] hash;
    seed = 0;
    void'($value$plusargs("seed=%d", seed));
    hash = 32'h811c9dc5;
    for (int i = 0; i < path.len(); i++) begin
      hash = (hash ^ path[i]) * 32'h01000193;
    end
    hash = hash ^ seed ^ (index * 32'h9e3779b9);
    hash = (hash ^ (hash >> 16)) * 32'h7feb352d;
    hash = (hash ^ (hash >> 15)) * 32'h846ca68b;
    return hash ^ (hash >> 16);
  endfunction

endpackage

module four_state_tb;

  localparam real CORE_HALF = 0.588;
  localparam real RING_HALF = 5.0;
  localparam int CORE_RESET_LENGTH = 8;
  localparam int RING_RESET_LENGTH = 4;

  // The core reset reaches the units three edges after the pin and the port
  // flip-flops one edge later. The ring reset reaches ring_out_valid after
  // three ring edges. From there on every control output must be known.
  localparam int CORE_KNOWN_AFTER = 4;
  localparam int RING_KNOWN_AFTER = 3;

  localparam int IDLE_CYCLES = 400;
  localparam int ALONE_CYCLES = 200;
  localparam int HEAD_BEATS = 32;
  localparam int CORE_FIRST_MARGIN = 4;
  localparam int ERROR_LIMIT = 20;
  localparam int TRAFFIC_LIMIT = 20000;
  localparam int BEAT_DEPTH = 4096;
  localparam int WORD_DEPTH = 1024;
  localparam int OUT_DEPTH = 1024;

  // Ports
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b1;
  logic         kv_valid = 1'b0;
  logic         kv_ready;
  logic [255:0] kv_data = '0;
  logic         query_valid = 1'b0;
  logic         query_ready;
  logic [31:0]  query_data = '0;
  logic         out_valid;
  logic         out_ready = 1'b1;
  logic [63:0]  out_data;
  logic         ring_in_valid = 1'b0;
  logic [7:0]   ring_in_data = '0;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  scutum_attn dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .kv_valid       (kv_valid),
    .kv_ready       (kv_ready),
    .kv_data        (kv_data),
    .query_valid    (query_valid),
    .query_ready    (query_ready),
    .query_data     (query_data),
    .out_valid      (out_valid),
    .out_ready      (out_ready),
    .out_data       (out_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Clocks
  // The ring clock starts 0.3 ns late so that its edges never meet the core's.
  always #(CORE_HALF) core_clk = !core_clk;

  initial begin
    #0.3;
    forever #(RING_HALF) ring_clk = !ring_clk;
  end

  int errors = 0;
  int core_cycle = 0;
  int ring_cycle = 0;
  string phase = "power-up";

  task automatic fail(input string message);
    $display("FAIL at %0.3f ns, %0s: %0s", $realtime, phase, message);
    errors++;
    if (errors == ERROR_LIMIT) begin
      $display("FOUR-STATE FAIL: stopped at %0d errors", errors);
      $fatal(1);
    end
  endtask

  // Count the edges since each reset pin fell
  int core_low_edges = 0;
  int ring_low_edges = 0;
  logic core_armed = 1'b0;
  logic ring_armed = 1'b0;

  always @(posedge core_clk) begin
    core_cycle++;
    core_low_edges = core_rst_n ? 0 : core_low_edges + 1;
    if (core_low_edges == CORE_KNOWN_AFTER) begin
      core_armed = 1'b1;
    end
  end

  always @(posedge ring_clk) begin
    ring_cycle++;
    ring_low_edges = ring_rst_n ? 0 : ring_low_edges + 1;
    if (ring_low_edges == RING_KNOWN_AFTER) begin
      ring_armed = 1'b1;
    end
  end

  // Check the core outputs in the middle of every cycle
  // In a netlist scan_out is the last flip-flop of each chain, which in
  // functional mode can hold data without a reset, so it is not checked there.
  logic netlist = $test$plusargs("netlist");
  logic traffic = 1'b0;
  int core_checks = 0;
  int ring_checks = 0;

  always @(negedge core_clk) begin
    if (core_armed) begin
      core_checks++;
      if ($isunknown(kv_ready)) begin
        fail($sformatf("kv_ready is %b in core cycle %0d", kv_ready, core_cycle));
      end
      if ($isunknown(query_ready)) begin
        fail($sformatf("query_ready is %b in core cycle %0d", query_ready, core_cycle));
      end
      if ($isunknown(out_valid)) begin
        fail($sformatf("out_valid is %b in core cycle %0d", out_valid, core_cycle));
      end
      if (!netlist && $isunknown(scan_out)) begin
        fail($sformatf("scan_out is %h in core cycle %0d", scan_out, core_cycle));
      end
      if (out_valid === 1'b1 && $isunknown(out_data)) begin
        fail($sformatf("out_data is %h with out_valid in core cycle %0d", out_data, core_cycle));
      end
      if (core_low_edges >= CORE_KNOWN_AFTER && (kv_ready !== 1'b0 || query_ready !== 1'b0 || out_valid !== 1'b0)) begin
        fail($sformatf("ports not idle in core reset: kv_ready %b query_ready %b out_valid %b", kv_ready, query_ready, out_valid));
      end
      // Expect no output before the traffic starts
      // This catches state that a reset left behind from a random start.
      if (!traffic && out_valid === 1'b1) begin
        fail($sformatf("out_valid is high with no traffic in core cycle %0d", core_cycle));
      end
    end
  end

  always @(negedge ring_clk) begin
    if (ring_armed) begin
      ring_checks++;
      if ($isunknown(ring_out_valid)) begin
        fail($sformatf("ring_out_valid is %b in ring cycle %0d", ring_out_valid, ring_cycle));
      end
      if (ring_low_edges >= RING_KNOWN_AFTER && ring_out_valid !== 1'b0) begin
        fail("ring_out_valid is high in ring reset");
      end
    end
  end

  // Pulse a reset pin for its minimum length
  // The pins change on falling clock edges, away from the sampling edge.
  task automatic pulse_core_reset();
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (CORE_RESET_LENGTH) @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_ring_reset();
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (RING_RESET_LENGTH) @(negedge ring_clk);
    ring_rst_n = 1'b1;
  endtask

  task automatic report_phase(input int core_from, input int ring_from);
    $display("%0s: %0d core and %0d ring cycles checked, %0d errors so far",
      phase, core_checks - core_from, ring_checks - ring_from, errors);
    $fflush();
  endtask

  // Case files
  string case_name;
  logic [255:0] beats [BEAT_DEPTH];
  logic [31:0] words [WORD_DEPTH];
  logic [63:0] expected [OUT_DEPTH];
  logic [31:0] meta [6];
  int beat_count;
  int word_count;
  int out_count;

  task automatic load_case();
    if (!$value$plusargs("case=%s", case_name)) begin
      fail("no +case given");
      return;
    end
    for (int i = 0; i < 6; i++) begin
      meta[i] = 'x;
    end
    $readmemh({"tests/cases/", case_name, ".meta.hex"}, meta);
    if ($isunknown(meta[0]) || $isunknown(meta[1]) || $isunknown(meta[2])) begin
      fail($sformatf("tests/cases/%0s.meta.hex is missing or short", case_name));
      return;
    end
    beat_count = int'(meta[0]);
    word_count = int'(meta[1]);
    out_count = int'(meta[2]);
    if (beat_count > BEAT_DEPTH || word_count > WORD_DEPTH || out_count > OUT_DEPTH || out_count < HEAD_BEATS) begin
      fail($sformatf("case %0s is larger than the bench holds", case_name));
      return;
    end
    for (int i = 0; i < BEAT_DEPTH; i++) begin
      beats[i] = 'x;
    end
    for (int i = 0; i < WORD_DEPTH; i++) begin
      words[i] = 'x;
    end
    for (int i = 0; i < OUT_DEPTH; i++) begin
      expected[i] = 'x;
    end
    $readmemh({"tests/cases/", case_name, ".kv.hex"}, beats, 0, beat_count - 1);
    $readmemh({"tests/cases/", case_name, ".query.hex"}, words, 0, word_count - 1);
    $readmemh({"tests/cases/", case_name, ".out.hex"}, expected, 0, out_count - 1);
    if ($isunknown(beats[beat_count - 1]) || $isunknown(words[word_count - 1]) || $isunknown(expected[out_count - 1])) begin
      fail($sformatf("case %0s has short hex files", case_name));
      return;
    end
    $display("case %0s: %0d north beats, %0d query words, %0d output beats", case_name, beat_count, word_count, out_count);
  endtask

  // Traffic
  int beat_index = 0;
  int word_index = 0;
  int out_index = 0;
  int first_out_cycle = -1;

  always @(posedge core_clk) begin
    if (traffic) begin
      if (kv_valid && kv_ready) begin
        beat_index++;
      end
      if (query_valid && query_ready) begin
        word_index++;
      end
      if (out_valid === 1'b1 && out_ready) begin
        if (first_out_cycle < 0) begin
          first_out_cycle = core_cycle;
          $display("out_valid first high in core cycle %0d", core_cycle);
        end
        if (out_data !== expected[out_index]) begin
          fail($sformatf("output beat %0d is %h, expected %h", out_index, out_data, expected[out_index]));
        end
        out_index++;
      end
      kv_valid <= beat_index < beat_count;
      kv_data <= beat_index < beat_count ? beats[beat_index] : '0;
      query_valid <= word_index < word_count;
      query_data <= word_index < word_count ? words[word_index] : '0;
    end
  end

  // Sequence
  string order;
  int seed;
  logic seed_given;
  int core_from;
  int ring_from;
  int waited;
  realtime core_release;
  realtime ring_release;

  initial begin
    if (!$value$plusargs("order=%s", order)) begin
      order = "ring_first";
    end
    if (order != "ring_first" && order != "core_first") begin
      $display("FOUR-STATE FAIL: unknown +order=%0s", order);
      $fatal(1);
    end
    seed_given = $value$plusargs("seed=%d", seed);
    if (seed_given) begin
      $display("four-state check of scutum_attn from a random start, seed %0d, %0s", seed, order);
    end else begin
      $display("four-state check of scutum_attn from an unknown start, %0s", order);
    end
    load_case();
    if (errors != 0) begin
      $display("FOUR-STATE FAIL: the case files cannot be read");
      $fatal(1);
    end

    // Run a few cycles from the power-up state
    // A random start leaves no flip-flop unknown, so the ports must be known
    // before any reset.
    repeat (20) @(posedge core_clk);
    if (seed_given && ($isunknown(kv_ready) || $isunknown(query_ready) || $isunknown(out_valid) || $isunknown(ring_out_valid))) begin
      fail($sformatf("ports unknown before reset from a random start: kv_ready %b query_ready %b out_valid %b ring_out_valid %b",
        kv_ready, query_ready, out_valid, ring_out_valid));
    end

    phase = order == "core_first" ? "both resets, core first" : "both resets, ring first";
    core_from = core_checks;
    ring_from = ring_checks;
    if (order == "core_first") begin
      // Reset both domains together and release the core first
      // Both pins fall within one core cycle. The core pin rises after its
      // minimum length, long before the ring pin.
      $display("%0s: core_rst_n low for %0d core cycles and ring_rst_n low for %0d ring cycles, falling together", phase, CORE_RESET_LENGTH, RING_RESET_LENGTH);
      fork
        begin
          pulse_ring_reset();
          ring_release = $realtime;
        end
        begin
          @(negedge ring_clk);
          pulse_core_reset();
          core_release = $realtime;
        end
      join
      $display("%0s: core_rst_n rose at %0.3f ns, ring_rst_n at %0.3f ns", phase, core_release, ring_release);
      if (ring_release - core_release < CORE_FIRST_MARGIN * 2 * CORE_HALF) begin
        fail("core_rst_n did not rise ahead of ring_rst_n");
      end
    end else begin
      // Reset both domains, the ring first
      // The core pulse ends before the ring pulse, and CONTROL is already reset
      // by then, so engine enable is known in the core at its release.
      $display("%0s: core_rst_n low for %0d core cycles inside ring_rst_n low for %0d ring cycles", phase, CORE_RESET_LENGTH, RING_RESET_LENGTH);
      fork
        pulse_ring_reset();
        begin
          @(negedge ring_clk);
          repeat (RING_RESET_LENGTH - 1) @(posedge ring_clk);
          pulse_core_reset();
        end
      join
    end
    repeat (IDLE_CYCLES) @(posedge core_clk);
    report_phase(core_from, ring_from);

    // Reset the core alone
    phase = "core reset alone";
    core_from = core_checks;
    ring_from = ring_checks;
    pulse_core_reset();
    repeat (ALONE_CYCLES) @(posedge core_clk);
    report_phase(core_from, ring_from);

    // Reset the ring alone
    phase = "ring reset alone";
    core_from = core_checks;
    ring_from = ring_checks;
    pulse_ring_reset();
    repeat (ALONE_CYCLES) @(posedge core_clk);
    report_phase(core_from, ring_from);

    // Run the case until the first head has left
    // Every beat of that head is compared with the reference model's output.
    phase = {"traffic ", case_name};
    core_from = core_checks;
    ring_from = ring_checks;
    traffic = 1'b1;
    waited = 0;
    while (out_index < HEAD_BEATS && waited < TRAFFIC_LIMIT) begin
      @(posedge core_clk);
      waited++;
      if (waited % 200 == 0) begin
        $display("%0s: cycle %0d, %0d of %0d beats in, %0d of %0d words in, %0d of %0d beats out",
          phase, waited, beat_index, beat_count, word_index, word_count, out_index, out_count);
        $fflush();
      end
    end
    repeat (50) @(posedge core_clk);
    report_phase(core_from, ring_from);
    if (first_out_cycle < 0) begin
      fail("out_valid never rose");
    end
    if (out_index < HEAD_BEATS) begin
      fail($sformatf("%0d of %0d output beats after %0d cycles", out_index, HEAD_BEATS, waited));
    end

    if (core_checks == 0 || ring_checks == 0) begin
      fail("no cycle was checked");
    end
    if (errors == 0) begin
      $display("FOUR-STATE PASS: %0d core and %0d ring cycles checked, %0d output beats matched", core_checks, ring_checks, out_index);
      $finish;
    end
    $display("FOUR-STATE FAIL: %0d errors", errors);
    $fatal(1);
  end

endmodule
