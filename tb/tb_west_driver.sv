// West query driver
`timescale 1ns/1ps

module tb_west_driver (
  input  logic        clk,
  input  logic        query_ready,
  output logic        query_valid,
  output logic [31:0] query_data
);

  localparam int WORD_DEPTH = 65536;
  localparam int PLAN_DEPTH = 4096;
  localparam int LOAD_WORDS = 33;

  // Bit 32 stays set in every entry that no case file has written
  logic [32:0] words [WORD_DEPTH];
  int words_loaded;

  // loads to send, one per head, filled by the test
  int plan_first_word [PLAN_DEPTH];

  // A load waits until its head is below gate_limit
  int   gate_limit;
  logic hold_loads;
  int   gap_percent;
  int   gap_longest;
  logic abort;
  int   error_count;

  // word to offer next, as a load of the plan and a word in it
  logic running;
  int   run_head;
  int   run_end;
  int   word;
  int   gap_left;

  initial begin
    query_valid = 1'b0;
    query_data = '0;
    words_loaded = 0;
    gate_limit = PLAN_DEPTH;
    hold_loads = 1'b1;
    gap_percent = 0;
    gap_longest = 1;
    abort = 1'b0;
    error_count = 0;
    running = 1'b0;
    run_head = 0;
    run_end = 0;
    word = 0;
    gap_left = 0;
    for (int i = 0; i < WORD_DEPTH; i++) begin
      words[i] = {1'b1, 32'd0};
    end
  end

  task automatic fail(input string message);
    $display("BENCH FAIL: west: %s", message);
    error_count++;
  endtask

  // Load the query words of one case
  task automatic load(input string name, input int expected_words, output int first_word);
    int count;

    first_word = words_loaded;
    if (words_loaded + expected_words >= WORD_DEPTH) begin
      fail($sformatf("case %s needs %0d query words, more than the bench holds", name, expected_words));
      return;
    end
    $readmemh({"tests/cases/", name, ".query.hex"}, words, words_loaded);

    // count lines read
    count = 0;
    while (words_loaded + count < WORD_DEPTH && !words[words_loaded + count][32]) begin
      count++;
    end
    if (count != expected_words) begin
      fail($sformatf("%s.query.hex has %0d words, its meta file says %0d", name, count, expected_words));
      return;
    end
    if (count % LOAD_WORDS != 0) begin
      fail($sformatf("%s.query.hex has %0d words, not a whole number of loads", name, count));
      return;
    end
    words_loaded += count;
  endtask

  function automatic int pick_gap(input int next_word);
    if ((!hold_loads || next_word == 0) && gap_percent > 0 && ($urandom % 100) < gap_percent) begin
      return 1 + $urandom % gap_longest;
    end
    return 0;
  endfunction

  // Drive the loads from a clocked process so that query_ready is sampled
  // before this edge's updates.
  always @(posedge clk) begin
    if (running && query_valid && query_ready === 1'b1) begin
      word++;
      if (word == LOAD_WORDS) begin
        word = 0;
        run_head++;
      end
      gap_left = pick_gap(word);
    end
    if (running && (abort || run_head >= run_end)) begin
      running = 1'b0;
    end

    if (!running) begin
      query_valid <= 1'b0;
    end else if (word == 0 && run_head >= gate_limit) begin
      query_valid <= 1'b0;
    end else if (gap_left > 0) begin
      gap_left--;
      query_valid <= 1'b0;
    end else begin
      query_valid <= 1'b1;
      query_data <= words[plan_first_word[run_head] + word][31:0];
    end
  end

  // Send the loads of heads first_head to end_head - 1 of the plan
  task automatic play(input int first_head, input int end_head);
    if (first_head < end_head && !abort) begin
      run_head = first_head;
      run_end = end_head;
      word = 0;
      gap_left = pick_gap(0);
      running = 1'b1;
      wait (!running);
    end
  endtask

  // Withdraw the current load at once, as a neighbour does when the core is reset
  task automatic stop();
    abort = 1'b1;
    running = 1'b0;
    query_valid <= 1'b0;
  endtask

endmodule
