// East port scoreboard and ready source
`timescale 1ns/1ps

module tb_east_monitor (
  input  logic        clk,
  input  int          block_cycles,
  input  logic        out_valid,
  input  logic [63:0] out_data,
  output logic        out_ready,
  input  logic        checks_paused,
  input  logic        reset_done
);

  localparam int BEAT_DEPTH = 65536;
  localparam int PLAN_DEPTH = 4096;
  localparam int HEAD_BEATS = 32;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_BURSTS = 2;
  localparam int READY_PATTERN = 3;
  localparam int READY_LONG_LOW = 4;
  localparam int READY_SWEEP = 5;
  localparam int READY_TRICKLE = 6;

  // Each swept head gets three drops of 32 cycles, a third of a block apart,
  // so the swept heads cover every offset from 0 to a whole block of a head's
  // output (43 heads at 128 cycles a block). A 32-cycle drop fills the output
  // FIFO past its stall level.
  localparam int SWEEP_DROP = 32;

  // A trickled head is refused for its first 32 cycles, which fills the
  // output FIFO to its stall level, and is then taken one beat in eight
  // cycles. Each beat taken lets exactly one more in, so the stall rises
  // again at every beat that enters the FIFO.
  localparam int TRICKLE_FILL = 32;
  localparam int TRICKLE_EVERY = 8;

  // Bit 64 stays set in every entry that no case file has written
  logic [64:0] beats [BEAT_DEPTH];
  int beats_loaded;

  // expected heads, filled by the test
  int plan_first_beat [PLAN_DEPTH];
  int plan_blocks [PLAN_DEPTH];
  int plan_ready_mode [PLAN_DEPTH];

  int     head_first;
  int     head_next;
  int     head_end;
  int     beat_in_head;
  int     heads_received;
  int     beats_received;
  int     progress_every;
  longint cycle;
  int     error_count;

  // ready source
  int     ready_percent;
  logic   hold_low;
  int     phase_left;
  logic   phase_noisy;
  int     burst_left;
  logic   burst_low;
  int     pattern_index;
  longint ready_low_cycles;
  longint refusals;

  // stall sweep
  int     sweep_heads;
  int     sweep_offset;
  longint drop_start [3];

  assign sweep_heads = (block_cycles + 3) / 3;

  // throughput measured at the ports
  logic   measure;
  int     measure_end;
  logic   offered [PLAN_DEPTH];
  logic   measured [PLAN_DEPTH];
  longint first_offer [PLAN_DEPTH];
  longint last_refusal;

  // A refused beat this long before the previous head's first offer can
  // still delay the next one
  int     quiet_before;

  assign quiet_before = 2 * block_cycles;

  // heads whose interval an idle north port stretches, marked by the test
  logic   north_idle [PLAN_DEPTH];
  int     blocks_measured;
  int     intervals_measured;
  int     largest_over;

  logic        refused_before;
  logic [63:0] held_data;

  initial begin
    out_ready = 1'b0;
    beats_loaded = 0;
    head_first = 0;
    head_next = 0;
    head_end = 0;
    beat_in_head = 0;
    heads_received = 0;
    beats_received = 0;
    progress_every = 8;
    cycle = 0;
    error_count = 0;
    ready_percent = 100;
    hold_low = 1'b0;
    phase_left = 0;
    phase_noisy = 1'b1;
    burst_left = 0;
    burst_low = 1'b0;
    pattern_index = 0;
    ready_low_cycles = 0;
    refusals = 0;
    sweep_offset = 0;
    for (int i = 0; i < 3; i++) begin
      drop_start[i] = -1000;
    end
    measure = 1'b0;
    measure_end = PLAN_DEPTH;
    last_refusal = -1000000;
    blocks_measured = 0;
    intervals_measured = 0;
    largest_over = 0;
    refused_before = 1'b0;
    held_data = '0;
    for (int i = 0; i < PLAN_DEPTH; i++) begin
      plan_ready_mode[i] = READY_ALWAYS;
      offered[i] = 1'b0;
      measured[i] = 1'b0;
      north_idle[i] = 1'b0;
    end
    for (int i = 0; i < BEAT_DEPTH; i++) begin
      beats[i] = {1'b1, 64'd0};
    end
  end

  task automatic fail(input string message);
    $display("BENCH FAIL: east: %s", message);
    error_count++;
  endtask

  // Load the expected beats of one case
  task automatic load(input string name, input int expected_beats, output int first_beat);
    int count;

    first_beat = beats_loaded;
    if (beats_loaded + expected_beats >= BEAT_DEPTH) begin
      fail($sformatf("case %s needs %0d output beats, more than the bench holds", name, expected_beats));
      return;
    end
    $readmemh({"tests/cases/", name, ".out.hex"}, beats, beats_loaded);

    // count lines read
    count = 0;
    while (beats_loaded + count < BEAT_DEPTH && !beats[beats_loaded + count][64]) begin
      count++;
    end
    if (count != expected_beats) begin
      fail($sformatf("%s.out.hex has %0d beats, its meta file says %0d", name, count, expected_beats));
      return;
    end
    beats_loaded += count;
  endtask

  // Wait for heads first_head to end_head - 1 of the plan, exactly once and in order
  task automatic expect_heads(input int first_head, input int end_head);
    for (int head = first_head; head < end_head; head++) begin
      offered[head] = 1'b0;
      measured[head] = 1'b0;
      north_idle[head] = 1'b0;
    end
    beat_in_head = 0;
    heads_received = 0;
    head_first = first_head;
    head_next = first_head;
    head_end = end_head;
    while (head_next < head_end) begin
      @(posedge clk);
    end
  endtask

  // Drop every pending result, as the core does in reset
  task automatic stop();
    head_end = head_next;
    beat_in_head = 0;
  endtask

  // Measure the interval that ends with the first offer of head
  task automatic measure_interval(input int head);
    longint window_start;
    int over;

    if (head > head_first && offered[head - 1]) begin
      window_start = first_offer[head - 1] - quiet_before;
      if (last_refusal < window_start && !north_idle[head]) begin
        over = int'(cycle - first_offer[head - 1]) - block_cycles * plan_blocks[head];
        if (over > 0) begin
          $display("%t east: head %0d of %0d blocks offered %0d cycles late", $realtime, head, plan_blocks[head], over);
        end
        if (intervals_measured == 0 || over > largest_over) begin
          largest_over = over;
        end
        intervals_measured++;
        blocks_measured += plan_blocks[head];
        measured[head] = 1'b1;
      end
    end
  endtask

  // Pick out_ready for the next cycle
  function automatic logic next_ready(input int mode);
    logic ready;

    ready = 1'b1;
    case (mode)
      READY_RANDOM: begin
        ready = ($urandom % 100) < ready_percent;
      end
      READY_BURSTS: begin
        // Calm stretches of 8 to 16 blocks alternate with noisy ones of 60
        // to 200 cycles. Shorter calm stretches leave too few intervals
        // without a refused beat to measure 64 blocks.
        if (phase_left <= 0) begin
          phase_noisy = !phase_noisy;
          phase_left = phase_noisy ? 60 + $urandom % 141 : (1000 + $urandom % 1001) * block_cycles / 128;
          burst_left = 0;
        end
        phase_left--;
        if (phase_noisy) begin
          if (burst_left <= 0) begin
            burst_low = !burst_low;
            burst_left = burst_low ? 1 + $urandom % 24 : 1 + $urandom % 8;
          end
          burst_left--;
          ready = !burst_low;
        end
      end
      READY_PATTERN: begin
        ready = (pattern_index % 4) != 2;
        pattern_index++;
      end
      READY_LONG_LOW: begin
        if (phase_left <= 0) begin
          phase_noisy = !phase_noisy;
          phase_left = phase_noisy ? 300 + $urandom % 901 : 100 + $urandom % 301;
        end
        phase_left--;
        ready = !phase_noisy;
      end
      READY_SWEEP: begin
        for (int i = 0; i < 3; i++) begin
          if (cycle + 1 >= drop_start[i] && cycle + 1 < drop_start[i] + SWEEP_DROP) begin
            ready = 1'b0;
          end
        end
      end
      READY_TRICKLE: begin
        ready = offered[head_next] && (cycle + 1 - first_offer[head_next] >= TRICKLE_FILL) &&
                ((cycle + 1 - first_offer[head_next]) % TRICKLE_EVERY == 0);
      end
      default: begin
        ready = 1'b1;
      end
    endcase
    return ready;
  endfunction

  always @(posedge clk) begin
    int mode;
    logic [64:0] expected;

    cycle++;

    // check that a refused beat is held
    if (!checks_paused && refused_before && !(out_valid === 1'b1 && out_data === held_data)) begin
      fail($sformatf("beat %0d of head %0d withdrawn or changed before it was taken", beat_in_head, head_next));
    end
    refused_before = (out_valid === 1'b1) && !out_ready;
    held_data = out_data;

    if (out_valid === 1'b1 && !out_ready) begin
      last_refusal = cycle;
      refusals++;
    end

    // note the first offer of a head
    if (out_valid === 1'b1 && head_next < head_end && beat_in_head == 0 && !offered[head_next]) begin
      offered[head_next] = 1'b1;
      first_offer[head_next] = cycle;
      if (measure && head_next < measure_end) begin
        measure_interval(head_next);
      end
      if (plan_ready_mode[head_next] == READY_SWEEP && sweep_offset < sweep_heads) begin
        for (int i = 0; i < 3; i++) begin
          drop_start[i] = cycle + 1 + sweep_offset + i * sweep_heads;
        end
        sweep_offset++;
      end
    end

    // check a taken beat
    // Until the first core reset has acted, the output register holds its
    // power-up value, so beats taken then are not judged.
    if (!reset_done) begin
      // nothing to judge yet
    end else if (out_valid === 1'b1 && out_ready) begin
      if (head_next >= head_end) begin
        fail($sformatf("beat %h taken with no result pending", out_data));
      end else begin
        expected = beats[plan_first_beat[head_next] + beat_in_head];
        if (out_data !== expected[63:0]) begin
          fail($sformatf("head %0d beat %0d is %h, expected %h", head_next, beat_in_head, out_data, expected[63:0]));
        end
        beats_received++;
        beat_in_head++;
        if (beat_in_head == HEAD_BEATS) begin
          beat_in_head = 0;
          head_next++;
          heads_received++;
          if (heads_received % progress_every == 0 || head_next == head_end) begin
            $display("%t east: %0d heads received, %0d to go", $realtime, heads_received, head_end - head_next);
          end
        end
      end
    end else if (!checks_paused && out_valid !== 1'b0 && head_next >= head_end) begin
      fail($sformatf("beat %h offered with no result pending", out_data));
    end

    // drive ready for the next cycle
    mode = (head_next < head_end) ? plan_ready_mode[head_next] : READY_ALWAYS;
    if (hold_low) begin
      out_ready <= 1'b0;
      ready_low_cycles++;
    end else if (next_ready(mode)) begin
      out_ready <= 1'b1;
    end else begin
      out_ready <= 1'b0;
      ready_low_cycles++;
    end
  end

endmodule
