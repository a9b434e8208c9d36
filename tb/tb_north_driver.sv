// North stream driver
`timescale 1ns/1ps

module tb_north_driver (
  input  logic         clk,
  input  logic         kv_ready,
  output logic         kv_valid,
  output logic [255:0] kv_data
);

  localparam int BEAT_DEPTH = 65536;
  localparam int PAIR_DEPTH = 4096;
  localparam int PLAN_DEPTH = 4096;

  // Bit 256 stays set in every entry that no case file has written, so short
  // and long files are both caught after $readmemh.
  logic [256:0] beats [BEAT_DEPTH];
  int beats_loaded;

  // block pairs as framed by the descriptors
  int          pairs_loaded;
  int          pair_first_beat [PAIR_DEPTH];
  int          pair_key_last_beat [PAIR_DEPTH];
  int          pair_end_beat [PAIR_DEPTH];
  logic        pair_first [PAIR_DEPTH];
  logic        pair_last [PAIR_DEPTH];
  logic [2:0]  pair_slot [PAIR_DEPTH];

  // heads to send, filled by the test
  int plan_first_beat [PLAN_DEPTH];
  int plan_end_beat [PLAN_DEPTH];
  int plan_idle_before [PLAN_DEPTH];

  int   gap_percent;
  int   gap_longest;
  logic abort;
  int   error_count;

  // beat to offer next, as a position in the plan
  logic running;
  int   run_head;
  int   run_end;
  int   cursor;
  int   gap_left;

  initial begin
    kv_valid = 1'b0;
    kv_data = '0;
    beats_loaded = 0;
    pairs_loaded = 0;
    gap_percent = 0;
    gap_longest = 1;
    abort = 1'b0;
    error_count = 0;
    running = 1'b0;
    run_head = 0;
    run_end = 0;
    cursor = 0;
    gap_left = 0;
    for (int i = 0; i < BEAT_DEPTH; i++) begin
      beats[i] = {1'b1, 256'd0};
    end
    for (int i = 0; i < PLAN_DEPTH; i++) begin
      plan_idle_before[i] = 0;
    end
  end

  task automatic fail(input string message);
    $display("BENCH FAIL: north: %s", message);
    error_count++;
  endtask

  // Load one case and frame it into block pairs
  task automatic load(input string name, input int expected_beats, output int first_pair, output int pair_count);
    int start;
    int count;
    int beat;
    int key_end;
    logic [255:0] descriptor;

    start = beats_loaded;
    first_pair = pairs_loaded;
    pair_count = 0;
    if (start + expected_beats >= BEAT_DEPTH) begin
      fail($sformatf("case %s needs %0d beats, more than the bench holds", name, expected_beats));
      return;
    end
    $readmemh({"tests/cases/", name, ".kv.hex"}, beats, start);

    // count lines read
    count = 0;
    while (start + count < BEAT_DEPTH && !beats[start + count][256]) begin
      count++;
    end
    if (count != expected_beats) begin
      fail($sformatf("%s.kv.hex has %0d beats, its meta file says %0d", name, count, expected_beats));
      return;
    end
    beats_loaded = start + count;

    // frame key and value blocks by their payload counts
    beat = start;
    while (beat < beats_loaded) begin
      descriptor = beats[beat][255:0];
      if (descriptor[0] !== 1'b0) begin
        fail($sformatf("%s: beat %0d should be a key descriptor", name, beat - start));
        return;
      end
      pair_first_beat[pairs_loaded] = beat;
      pair_first[pairs_loaded] = descriptor[4];
      pair_last[pairs_loaded] = descriptor[5];
      pair_slot[pairs_loaded] = descriptor[3:1];
      key_end = beat + 7 + int'(descriptor[17:11]);
      pair_key_last_beat[pairs_loaded] = key_end - 1;
      if (key_end >= beats_loaded) begin
        fail($sformatf("%s: key block at beat %0d runs past the end of the stream", name, beat - start));
        return;
      end
      descriptor = beats[key_end][255:0];
      if (descriptor[0] !== 1'b1) begin
        fail($sformatf("%s: beat %0d should be a value descriptor", name, key_end - start));
        return;
      end
      beat = key_end + 7 + int'(descriptor[17:11]);
      if (beat > beats_loaded) begin
        fail($sformatf("%s: value block at beat %0d runs past the end of the stream", name, key_end - start));
        return;
      end
      pair_end_beat[pairs_loaded] = beat;
      pairs_loaded++;
      pair_count++;
    end
  endtask

  function automatic int pick_gap();
    if (gap_percent > 0 && ($urandom % 100) < gap_percent) begin
      return 1 + $urandom % gap_longest;
    end
    return 0;
  endfunction

  // A planned idle time before a head replaces the random gap
  function automatic int head_gap(input int head);
    if (plan_idle_before[head] > 0) begin
      return plan_idle_before[head];
    end
    return pick_gap();
  endfunction

  // Drive the stream from a clocked process so that kv_ready is sampled
  // before this edge's updates.
  always @(posedge clk) begin
    if (running && kv_valid && kv_ready === 1'b1) begin
      cursor++;
      if (cursor != plan_end_beat[run_head]) begin
        gap_left = pick_gap();
      end else begin
        run_head++;
        if (run_head < run_end) begin
          cursor = plan_first_beat[run_head];
          gap_left = head_gap(run_head);
        end else begin
          gap_left = pick_gap();
        end
      end
    end
    if (running && (abort || run_head >= run_end)) begin
      running = 1'b0;
    end

    if (!running) begin
      kv_valid <= 1'b0;
    end else if (gap_left > 0) begin
      gap_left--;
      kv_valid <= 1'b0;
    end else begin
      kv_valid <= 1'b1;
      kv_data <= beats[cursor][255:0];
    end
  end

  // Send heads first_head to end_head - 1 of the plan
  task automatic play(input int first_head, input int end_head);
    if (first_head < end_head && !abort) begin
      run_head = first_head;
      run_end = end_head;
      cursor = plan_first_beat[first_head];
      gap_left = head_gap(first_head);
      running = 1'b1;
      wait (!running);
    end
  endtask

  // Withdraw the stream at once, as a neighbour does when the core is reset
  task automatic stop();
    abort = 1'b1;
    running = 1'b0;
    kv_valid <= 1'b0;
  endtask

endmodule
