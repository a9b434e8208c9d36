// SCUTUM-ATTN top-level testbench
`timescale 1ns/1ps

module scutum_attn_tb;

  localparam int LANES = 8;

  // A block takes 128 channels of 16 / LANES steps at full rate
  localparam int BLOCK_CYCLES = 128 * 16 / LANES;

  localparam int CASE_DEPTH = 8;
  localparam int HEAD_DEPTH = 8192;
  localparam int PLAN_DEPTH = 4096;
  localparam int LOAD_WORDS = 33;
  localparam int HEAD_BEATS = 32;

  localparam int CORE_RESET_MINIMUM = 8;
  localparam int RING_RESET_MINIMUM = 4;
  localparam real RING_PERIOD = 10.0;

  // The core reset reaches the units three edges after the pin and the port
  // flip-flops one edge later, so the ports are checked from the fourth edge.
  localparam int RESET_TO_PORTS = 4;

  // Idle time on the north port that lets the pipeline run dry
  localparam int IDLE_RESTART = 700 * 16 / LANES;
  localparam int RESTARTS = 3;

  // Beats of a restarting head taken before its query load is sent. At 16
  // lanes the north port only just keeps up with the blocks, so each value
  // block of a cold restart arrives behind its key block and the first blocks
  // run two cycles late, which the design review accepts (R17). At 8 lanes
  // the port can send twice what the blocks use, so odd restarts are
  // measured from their first beat with the query already loaded. Even
  // restarts hold the query back, so the value unpacker's lead settles at
  // its minimum of 62 cycles and the key unpacker paces every later block. A
  // block that starts a cycle late then reaches the east port late.
  localparam int RESTART_LEAD = 40;

  // Spacing of two one-block heads on the north port, from the first beat of
  // one to the first beat of the other (300 cycles at 16 lanes, 428 at 8).
  // The second block's scores are then complete while the first head drains,
  // well after its output FIFO filled. Both the spacing and the start of the
  // pair are stepped over one period of the query element stream's read slot
  // (4 x 16 / LANES cycles), because the drain and the element stream each
  // keep their own phase.
  localparam int SPACING_FIRST = BLOCK_CYCLES + 172;
  localparam int SPACING_STEPS = 4 * 16 / LANES;

  // Cycles that the query element stream may take from the 32 element words
  // of a load, one in every 4 x 16 / LANES. The descriptor word is left out,
  // because query_ready falls after it while the slot is checked.
  localparam int LOAD_EXTRA_LIMIT = (LOAD_WORDS - 1 + 4 * 16 / LANES - 2) / (4 * 16 / LANES - 1);

  // Steps of a ring reset edge against core_clk, over the three core cycles
  // of the core's ring reset synchronizer and its port register
  localparam int PHASE_STEPS = 8;
  localparam int PHASE_CYCLES = 3;

  // Core releases around the ring release, in half core cycles
  localparam int RELEASE_FIRST = -4;
  localparam int RELEASE_LAST = 6;

  localparam int WATCHDOG_IDLE = 20000 * 16 / LANES;
  localparam int WATCHDOG_TOTAL = 400000 * 16 / LANES;
  localparam int SWEEP_OFFSETS = 48;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_BURSTS = 2;
  localparam int READY_PATTERN = 3;
  localparam int READY_LONG_LOW = 4;
  localparam int READY_SWEEP = 5;
  localparam int READY_TRICKLE = 6;

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h01;
  localparam logic [7:0] ADDRESS_SNAPSHOT = 8'h02;
  localparam logic [7:0] ADDRESS_STATUS = 8'h03;
  localparam logic [7:0] ADDRESS_SCRATCH = 8'h0A;

  // clocks, resets and ports
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         kv_valid;
  logic         kv_ready;
  logic [255:0] kv_data;
  logic         query_valid;
  logic         query_ready;
  logic [31:0]  query_data;
  logic         out_valid;
  logic         out_ready;
  logic [63:0]  out_data;
  logic         ring_in_valid;
  logic [7:0]   ring_in_data;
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

  logic checks_paused;
  logic first_reset_done = 1'b0;

  tb_north_driver u_north (
    .clk      (core_clk),
    .kv_ready (kv_ready),
    .kv_valid (kv_valid),
    .kv_data  (kv_data)
  );

  tb_west_driver u_west (
    .clk         (core_clk),
    .query_ready (query_ready),
    .query_valid (query_valid),
    .query_data  (query_data)
  );

  tb_east_monitor u_east (
    .clk           (core_clk),
    .block_cycles  (BLOCK_CYCLES),
    .out_valid     (out_valid),
    .out_data      (out_data),
    .out_ready     (out_ready),
    .checks_paused (checks_paused),
    .reset_done    (first_reset_done)
  );

  tb_ring_port u_ring (
    .clk            (ring_clk),
    .reset_pin      (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // run settings
  string test_name;
  int    seed;
  real   core_period;
  real   ring_phase;
  int    errors = 0;

  // cases
  int    cases_loaded = 0;
  string case_name [CASE_DEPTH];
  int    case_status [CASE_DEPTH];
  int    case_blocks [CASE_DEPTH];
  int    case_heads [CASE_DEPTH];
  int    case_first_head [CASE_DEPTH];
  int    case_first_word [CASE_DEPTH];
  int    case_first_out [CASE_DEPTH];
  int    heads_loaded = 0;
  logic [32:0] head_blocks [HEAD_DEPTH];
  int    head_first_pair [HEAD_DEPTH];
  logic [32:0] meta [8];

  // plan of heads for the current run
  int     plan_heads = 0;
  longint plan_beats_total = 0;
  int     plan_case [PLAN_DEPTH];
  longint plan_stream_start [PLAN_DEPTH];
  longint plan_keys_done [PLAN_DEPTH];
  int     load_previous [PLAN_DEPTH];
  int     slot_user [8];
  longint plan_first_taken [PLAN_DEPTH];
  int     north_head = 0;

  // query loads taken with query_valid held high and their slot free
  logic   time_loads = 1'b0;
  logic   load_timed;
  longint load_start;
  int     loads_timed = 0;
  int     load_extra_most = 0;

  // port bookkeeping
  longint core_cycle = 0;
  longint north_taken = 0;
  longint west_taken = 0;
  int     busy_slot_loads = 0;
  int     idle_cycles = 0;
  logic [15:0] core_pin_samples = '1;
  logic   engine_off = 1'b0;

  // ring reset pin as the core samples it
  logic   order_checks = 1'b0;
  logic [7:0] ring_pin_samples = '0;
  int     ring_pin_run = 0;
  logic   control_enabled = 1'b1;
  logic   ready_expected = 1'b0;
  logic   core_reset_acted = 1'b0;
  longint ring_low_north = 0;
  longint ring_low_west = 0;

  // counts that a snapshot must show
  int   expect_blocks = 0;
  int   expect_heads = 0;
  logic [3:0] expect_status = 4'h0;
  logic status_exact = 1'b1;

  function automatic int restart_lead(input int index);
    return (LANES == 16 || index % 2 == 0) ? RESTART_LEAD : 0;
  endfunction

  function automatic int total_errors();
    return errors + u_north.error_count + u_west.error_count + u_east.error_count + u_ring.error_count;
  endfunction

  task automatic fail(input string message);
    $display("BENCH FAIL: %s: %s", test_name, message);
    errors++;
  endtask

  task automatic note(input string message);
    $display("%t %s: %s", $realtime, test_name, message);
  endtask

  // port checks

  assign checks_paused = !first_reset_done || !core_rst_n || (core_pin_samples != 16'hFFFF);

  always @(posedge core_clk) begin
    int head;
    int word;
    int previous;
    int load_extra;

    core_cycle++;

    // check that no port accepts a transfer in reset
    if (core_pin_samples[RESET_TO_PORTS - 1] == 1'b0) begin
      if (kv_ready !== 1'b0) begin
        fail("kv_ready is not low while the core is in reset");
      end
      if (query_ready !== 1'b0) begin
        fail("query_ready is not low while the core is in reset");
      end
      if (out_valid !== 1'b0) begin
        fail("out_valid is not low while the core is in reset");
      end
    end

    // check control outputs for unknowns
    if (!checks_paused && (^{kv_ready, query_ready, out_valid}) === 1'bx) begin
      fail($sformatf("unknown control output: kv_ready %b query_ready %b out_valid %b", kv_ready, query_ready, out_valid));
    end

    // Follow the ring reset pin. The core must use the reset value of
    // CONTROL from the second or third edge that samples the pin low, which
    // the port registers show one edge later.
    if (order_checks) begin
      if (!ring_pin_samples[2]) begin
        engine_off = 1'b0;
      end
      if (!ring_pin_samples[2] && !ring_pin_samples[3]) begin
        control_enabled = 1'b1;
      end
      if (core_pin_samples[RESET_TO_PORTS - 1] == 1'b0) begin
        core_reset_acted = 1'b1;
      end

      // check the control outputs once the internal reset has acted
      if (core_reset_acted && (^{kv_ready, query_ready, out_valid}) === 1'bx) begin
        fail($sformatf("unknown control output after the core reset acted: kv_ready %b query_ready %b out_valid %b", kv_ready, query_ready, out_valid));
      end

      // check that an idle core with the engine enabled is ready
      if (ready_expected && control_enabled && core_reset_acted && core_pin_samples[RESET_TO_PORTS - 1:0] == '1 && (kv_ready !== 1'b1 || query_ready !== 1'b1)) begin
        fail($sformatf("kv_ready %b query_ready %b on an idle core with ring_rst_n %0s for %0d core cycles, engine enable should be 1",
                       kv_ready, query_ready, ring_pin_samples[0] ? "high" : "low", ring_pin_run));
      end

      // count transfers taken while the ring is in reset
      if (!ring_rst_n && kv_valid && kv_ready === 1'b1) begin
        ring_low_north++;
      end
      if (!ring_rst_n && query_valid && query_ready === 1'b1) begin
        ring_low_west++;
      end
    end

    // check the engine enable
    if (engine_off && (kv_ready !== 1'b0 || query_ready !== 1'b0)) begin
      fail($sformatf("kv_ready %b query_ready %b with CONTROL bit 0 cleared", kv_ready, query_ready));
    end

    // follow query loads and their slots
    if (query_valid && query_ready === 1'b1) begin
      head = int'(west_taken / LOAD_WORDS);
      word = int'(west_taken % LOAD_WORDS);
      if (head < PLAN_DEPTH && word == 0) begin
        previous = slot_user[query_data[2:0]];
        load_previous[head] = previous;
        slot_user[query_data[2:0]] = head;
        if (previous >= 0 && north_taken < plan_keys_done[previous]) begin
          busy_slot_loads++;
        end

        // A head's output follows the release of its slot
        load_timed = time_loads && (previous < 0 || u_east.head_next > previous);
      end else if (head < PLAN_DEPTH && word >= 2 && load_previous[head] >= 0) begin
        // One word may wait in the loader's holding register, the rest must wait for the slot.
        if (north_taken < plan_keys_done[load_previous[head]]) begin
          fail($sformatf("word %0d of the query load of head %0d taken while head %0d still holds its slot", word, head, load_previous[head]));
        end
      end

      // time the element words of a load
      if (word == 1) begin
        load_start = core_cycle;
      end
      if (head < PLAN_DEPTH && word == LOAD_WORDS - 1 && load_timed) begin
        load_extra = int'(core_cycle - load_start) + 2 - LOAD_WORDS;
        if (load_extra > load_extra_most) begin
          load_extra_most = load_extra;
        end
        loads_timed++;
        if (load_extra > LOAD_EXTRA_LIMIT) begin
          fail($sformatf("the %0d element words of the query load of head %0d took %0d cycles with its slot free",
                         LOAD_WORDS - 1, head, load_extra + LOAD_WORDS - 1));
        end
      end
      west_taken++;
      idle_cycles = 0;
    end

    // An idle north port stretches the interval that ends with the first
    // offer of the head after the one being sent, and that of the head being
    // sent unless all of its beats are in
    if (!kv_valid && north_head > 0) begin
      u_east.north_idle[north_head] = 1'b1;
      if (north_taken < ((north_head < plan_heads) ? plan_stream_start[north_head] : plan_beats_total)) begin
        u_east.north_idle[north_head - 1] = 1'b1;
      end
    end

    if (kv_valid && kv_ready === 1'b1) begin
      north_taken++;
      idle_cycles = 0;

      // note the cycle of each head's first beat
      while (north_head < plan_heads && north_taken > plan_stream_start[north_head]) begin
        plan_first_taken[north_head] = core_cycle;
        north_head++;
      end
    end
    if (out_valid === 1'b1 && out_ready) begin
      idle_cycles = 0;
    end

    core_pin_samples = {core_pin_samples[14:0], core_rst_n};
    ring_pin_run = (ring_pin_samples[0] == ring_rst_n) ? ring_pin_run + 1 : 1;
    ring_pin_samples = {ring_pin_samples[6:0], ring_rst_n};

    // watch for a stalled run
    idle_cycles++;
    if (idle_cycles > WATCHDOG_IDLE) begin
      fail($sformatf("no transfer on any port for %0d cycles (%0d of %0d heads out)", WATCHDOG_IDLE, u_east.head_next, u_east.head_end));
      idle_cycles = 0;
    end
    if (core_cycle > WATCHDOG_TOTAL) begin
      fail($sformatf("run still going after %0d core cycles", WATCHDOG_TOTAL));
    end
  end

  // End the run shortly after the first failure
  initial begin
    forever begin
      @(posedge core_clk);
      if (total_errors() > 0) begin
        repeat (20) begin
          @(posedge core_clk);
        end
        $display("BENCH FAIL: %s: %0d checks failed", test_name, total_errors());
        $finish;
      end
    end
  end

  // cases and plans

  task automatic load_case(input string name, output int id);
    int count;
    int sum;
    int first_pair;
    int pair_count;
    int first_word;
    int first_out;
    int pair;
    logic [31:0] descriptor;

    id = cases_loaded;
    for (int i = 0; i < 8; i++) begin
      meta[i] = {1'b1, 32'd0};
    end
    $readmemh({"tests/cases/", name, ".meta.hex"}, meta);
    count = 0;
    while (count < 8 && !meta[count][32]) begin
      count++;
    end
    if (count != 6) begin
      fail($sformatf("%s.meta.hex has %0d lines, expected 6", name, count));
      return;
    end

    // read the heads and their block counts
    for (int i = heads_loaded; i < HEAD_DEPTH; i++) begin
      head_blocks[i] = {1'b1, 32'd0};
    end
    $readmemh({"tests/cases/", name, ".heads.hex"}, head_blocks, heads_loaded);
    count = 0;
    sum = 0;
    while (heads_loaded + count < HEAD_DEPTH && !head_blocks[heads_loaded + count][32]) begin
      sum += int'(head_blocks[heads_loaded + count][31:0]);
      count++;
    end
    if (count != int'(meta[5][31:0]) || sum != int'(meta[4][31:0])) begin
      fail($sformatf("%s.heads.hex has %0d heads of %0d blocks, its meta file says %0d of %0d", name, count, sum, meta[5][31:0], meta[4][31:0]));
      return;
    end

    u_north.load(name, int'(meta[0][31:0]), first_pair, pair_count);
    u_west.load(name, int'(meta[1][31:0]), first_word);
    u_east.load(name, int'(meta[2][31:0]), first_out);
    if (total_errors() > 0) begin
      return;
    end
    if (pair_count != sum) begin
      fail($sformatf("%s.kv.hex frames %0d key and value pairs, its meta file says %0d blocks", name, pair_count, sum));
      return;
    end
    if (int'(meta[1][31:0]) != LOAD_WORDS * count || int'(meta[2][31:0]) != HEAD_BEATS * count) begin
      fail($sformatf("%s: %0d query words and %0d output beats do not fit %0d heads", name, meta[1][31:0], meta[2][31:0], count));
      return;
    end

    // check heads against key descriptors and query loads
    pair = first_pair;
    for (int head = 0; head < count; head++) begin
      head_first_pair[heads_loaded + head] = pair;
      for (int block = 0; block < int'(head_blocks[heads_loaded + head][31:0]); block++) begin
        if (u_north.pair_first[pair] !== (block == 0) || u_north.pair_last[pair] !== (block == int'(head_blocks[heads_loaded + head][31:0]) - 1)) begin
          fail($sformatf("%s: first and last flags of block %0d of head %0d disagree with %s.heads.hex", name, block, head, name));
          return;
        end
        pair++;
      end
      descriptor = u_west.words[first_word + LOAD_WORDS * head][31:0];
      if (descriptor[2:0] !== u_north.pair_slot[head_first_pair[heads_loaded + head]]) begin
        fail($sformatf("%s: head %0d loads slot %0d but its key blocks name slot %0d", name, head, descriptor[2:0], u_north.pair_slot[head_first_pair[heads_loaded + head]]));
        return;
      end
    end

    case_name[id] = name;
    case_status[id] = int'(meta[3][31:0]);
    case_blocks[id] = sum;
    case_heads[id] = count;
    case_first_head[id] = heads_loaded;
    case_first_word[id] = first_word;
    case_first_out[id] = first_out;
    heads_loaded += count;
    cases_loaded++;
    note($sformatf("case %s: %0d heads, %0d blocks, %0d north beats, status %h", name, count, sum, meta[0][31:0], meta[3][3:0]));
  endtask

  task automatic plan_clear();
    plan_heads = 0;
    plan_beats_total = 0;
    north_taken = 0;
    north_head = 0;
    west_taken = 0;
    for (int i = 0; i < 8; i++) begin
      slot_user[i] = -1;
    end
  endtask

  // Append heads first .. first + count - 1 of a case to the plan
  task automatic plan_add(input int id, input int first, input int count, input int ready_mode);
    int head;
    int first_pair;
    int last_pair;
    int first_beat;

    for (int i = first; i < first + count; i++) begin
      head = case_first_head[id] + i;
      first_pair = head_first_pair[head];
      last_pair = first_pair + int'(head_blocks[head][31:0]) - 1;
      first_beat = u_north.pair_first_beat[first_pair];
      u_north.plan_first_beat[plan_heads] = first_beat;
      u_north.plan_end_beat[plan_heads] = u_north.pair_end_beat[last_pair];
      u_north.plan_idle_before[plan_heads] = 0;
      u_west.plan_first_word[plan_heads] = case_first_word[id] + LOAD_WORDS * i;
      u_east.plan_first_beat[plan_heads] = case_first_out[id] + HEAD_BEATS * i;
      u_east.plan_blocks[plan_heads] = int'(head_blocks[head][31:0]);
      u_east.plan_ready_mode[plan_heads] = ready_mode;
      plan_case[plan_heads] = id;
      plan_stream_start[plan_heads] = plan_beats_total;
      plan_keys_done[plan_heads] = plan_beats_total + (u_north.pair_key_last_beat[last_pair] - first_beat) + 1;
      load_previous[plan_heads] = -1;
      plan_beats_total += u_north.pair_end_beat[last_pair] - first_beat;
      plan_heads++;
    end

    // leave the status open for part of a case with errors
    if (case_status[id] != 0 && (first != 0 || count != case_heads[id])) begin
      status_exact = 1'b0;
    end
  endtask

  function automatic logic [2:0] head_slot(input int id, input int head);
    return u_north.pair_slot[head_first_pair[case_first_head[id] + head]];
  endfunction

  // Send heads first .. end - 1 of the plan and check every output beat
  task automatic run_plan(input int first, input int end_head);
    u_north.abort = 1'b0;
    u_west.abort = 1'b0;
    fork
      u_north.play(first, end_head);
      u_west.play(first, end_head);
      u_east.expect_heads(first, end_head);
    join
  endtask

  // Add finished heads to the counts that a snapshot must show
  task automatic count_heads(input int first, input int end_head);
    for (int g = first; g < end_head; g++) begin
      expect_blocks += u_east.plan_blocks[g];
      expect_heads++;
      expect_status |= case_status[plan_case[g]][3:0];
    end
  endtask

  task automatic forget_counts();
    expect_blocks = 0;
    expect_heads = 0;
    expect_status = 4'h0;
    status_exact = 1'b1;
  endtask

  // Load, plan and run one whole case
  task automatic run_case(input int id, input int ready_mode);
    plan_clear();
    plan_add(id, 0, case_heads[id], ready_mode);
    note($sformatf("sending case %s", case_name[id]));
    run_plan(0, plan_heads);
    count_heads(0, plan_heads);
  endtask

  // resets and snapshots

  // Hold core_rst_n low across exactly cycles rising edges
  task automatic core_reset(input int cycles);
    @(posedge core_clk);
    #(core_period * 0.17);
    core_rst_n = 1'b0;
    repeat (cycles) begin
      @(posedge core_clk);
    end
    #(core_period * 0.17);
    core_rst_n = 1'b1;
  endtask

  // Hold ring_rst_n low across exactly cycles ring edges, from now or from
  // just after the next edge. The task returns so that the next ring byte
  // queued is the first one that the hop can take.
  task automatic ring_reset(input int cycles, input logic align);
    if (align) begin
      @(posedge ring_clk);
      #1.0;
    end
    ring_rst_n = 1'b0;
    repeat (cycles) begin
      @(posedge ring_clk);
    end
    #1.0;
    ring_rst_n = 1'b1;
    @(posedge ring_clk);
  endtask

  task automatic wait_ring_running();
    wait (ring_rst_n === 1'b1);
    repeat (2) begin
      @(posedge ring_clk);
    end
  endtask

  // Wait until the core ports are out of reset
  task automatic wait_core_running();
    repeat (RESET_TO_PORTS + 2) begin
      @(posedge core_clk);
    end
  endtask

  task automatic check_snapshot(input string when);
    logic [7:0]  status;
    logic [15:0] blocks;
    logic [15:0] heads;
    logic [15:0] stalls;

    u_ring.snapshot(status, blocks, heads, stalls);
    note($sformatf("snapshot %s: status %h, %0d blocks, %0d heads, %0d stall cycles", when, status, blocks, heads, stalls));
    if (blocks !== expect_blocks[15:0]) begin
      fail($sformatf("BLOCKS %s is %0d, expected %0d", when, blocks, expect_blocks[15:0]));
    end
    if (heads !== expect_heads[15:0]) begin
      fail($sformatf("HEADS %s is %0d, expected %0d", when, heads, expect_heads[15:0]));
    end
    if (status_exact && status !== {4'h0, expect_status}) begin
      fail($sformatf("STATUS %s is %h, expected %h", when, status, expect_status));
    end
    if (!status_exact && (status & ~{4'h0, expect_status}) !== 8'h00) begin
      fail($sformatf("STATUS %s is %h, expected bits of %h only", when, status, expect_status));
    end
  endtask

  task automatic check_register(input logic [7:0] address, input logic [7:0] expected);
    logic [7:0] value;

    u_ring.read_register(address, value);
    if (value !== expected) begin
      fail($sformatf("register %h reads %h, expected %h", address, value, expected));
    end
  endtask

  // tests

  // Residual width of a channel, from the header beats after a descriptor
  function automatic int header_width(input int descriptor_beat, input int channel);
    int width;
    int position;

    width = 0;
    for (int k = 0; k < 4; k++) begin
      position = 12 * channel + 8 + k;
      width |= int'(u_north.beats[descriptor_beat + 1 + position / 256][position % 256]) << k;
    end
    return width;
  endfunction

  // Find which width pattern of the design review a block pair follows: 0
  // for keys at 8 and values at 6 bits (R2), 1 for the offset 8-bit channels
  // (R3), 2 for zero-width channels at the block edges (R13), -1 for none
  function automatic int pair_pattern(input int pair);
    int   key_beat;
    int   value_beat;
    int   key;
    int   value;
    int   low;
    int   high;
    logic eight_six;
    logic offset_eights;
    logic low_high;
    logic high_low;

    key_beat = u_north.pair_first_beat[pair];
    value_beat = u_north.pair_key_last_beat[pair] + 1;
    eight_six = 1'b1;
    offset_eights = 1'b1;
    low_high = 1'b1;
    high_low = 1'b1;
    for (int c = 0; c < 128; c++) begin
      key = header_width(key_beat, c);
      value = header_width(value_beat, c);
      low = (c < 16) ? 0 : 8;
      high = (c < 112) ? 8 : 0;
      eight_six &= (key == 8) && (value == 6);
      offset_eights &= (key == ((c >= 30 && c <= 93) ? 8 : 6)) && (value == ((c <= 63) ? 8 : 6));
      low_high &= (key == low) && (value == high);
      high_low &= (key == high) && (value == low);
    end
    return eight_six ? 0 : offset_eights ? 1 : (low_high || high_low) ? 2 : -1;
  endfunction

  function automatic string pattern_name(input int pattern);
    case (pattern)
      0: return "keys at 8 and values at 6 bits (R2)";
      1: return "keys at 8 bits on channels 30 to 93 and values on 0 to 63 (R3)";
      default: return "zero-width channels at the block edges (R13)";
    endcase
  endfunction

  task automatic test_workload();
    int id;
    int restart [RESTARTS + 1];
    int latency;
    int latency_low;
    int latency_high;
    int pattern;
    int pattern_blocks [3];
    int pattern_measured [3];

    load_case("workload", id);
    if (total_errors() > 0) begin
      return;
    end
    u_north.gap_percent = 0;
    u_west.hold_loads = 1'b1;
    u_west.gap_percent = 0;
    plan_clear();
    plan_add(id, 0, case_heads[id], READY_BURSTS);

    // Start the stream from idle four times, after idle times one cycle
    // apart. The query of a restarting head is held back until its first
    // beats wait in the buffer, as in a running stream, at every restart at
    // 16 lanes and at even ones at 8. The output of a restarting head and of
    // the head after it is taken at once.
    for (int r = 0; r <= RESTARTS; r++) begin
      restart[r] = r * plan_heads / (RESTARTS + 1);
      u_north.plan_idle_before[restart[r]] = IDLE_RESTART + r;
      u_east.plan_ready_mode[restart[r]] = READY_ALWAYS;
      u_east.plan_ready_mode[restart[r] + 1] = READY_ALWAYS;
    end
    note($sformatf("sending case workload at %0d cycles a block, with %0d stops of %0d cycles or more on the north port",
                   BLOCK_CYCLES, RESTARTS, IDLE_RESTART));
    u_east.measure = 1'b1;
    u_west.gate_limit = 0;
    fork
      run_plan(0, plan_heads);
      begin
        for (int r = 0; r <= RESTARTS; r++) begin
          wait (north_taken >= plan_stream_start[restart[r]] + restart_lead(r));
          u_west.gate_limit = (r < RESTARTS) ? restart[r + 1] : PLAN_DEPTH;
        end
      end
    join
    count_heads(0, plan_heads);
    u_east.measure = 1'b0;

    // report each restart from its first north beat to its first output
    latency_low = 0;
    latency_high = 0;
    for (int r = 0; r <= RESTARTS; r++) begin
      latency = int'(u_east.first_offer[restart[r]] - plan_first_taken[restart[r]]) - BLOCK_CYCLES * u_east.plan_blocks[restart[r]];
      note($sformatf("restart %0d at head %0d (%0d blocks, query after %0d beats): first output %0d cycles after its first beat, %0d beyond %0d a block",
                     r, restart[r], u_east.plan_blocks[restart[r]], restart_lead(r),
                     u_east.first_offer[restart[r]] - plan_first_taken[restart[r]], latency, BLOCK_CYCLES));
      if (r == 0 || latency < latency_low) begin
        latency_low = latency;
      end
      if (r == 0 || latency > latency_high) begin
        latency_high = latency;
      end
      if (!u_east.measured[restart[r] + 1]) begin
        fail($sformatf("the interval of head %0d, the second after a start of the stream, was not measured", restart[r] + 1));
      end
    end

    // count measured blocks of each width pattern
    for (int i = 0; i < 3; i++) begin
      pattern_blocks[i] = 0;
      pattern_measured[i] = 0;
    end
    for (int g = 0; g < plan_heads; g++) begin
      for (int b = 0; b < u_east.plan_blocks[g]; b++) begin
        pattern = pair_pattern(head_first_pair[case_first_head[id] + g] + b);
        if (pattern >= 0) begin
          pattern_blocks[pattern]++;
          pattern_measured[pattern] += int'(u_east.measured[g]);
        end
      end
    end
    for (int i = 0; i < 3; i++) begin
      note($sformatf("%0d of %0d blocks measured with %s", pattern_measured[i], pattern_blocks[i], pattern_name(i)));
      if (pattern_measured[i] == 0) begin
        fail($sformatf("no block measured with %s", pattern_name(i)));
      end
    end

    note($sformatf("%0d refused beats, %0d cycles with out_ready low", u_east.refusals, u_east.ready_low_cycles));
    $display("FIGURE cycles %0d", core_cycle);
    if (u_east.intervals_measured > 0) begin
      $display("FIGURE block_cycles_over %0d", u_east.largest_over);
    end
    $display("FIGURE blocks_measured %0d", u_east.blocks_measured);
    $display("FIGURE offset_blocks_measured %0d", pattern_measured[1]);
    $display("FIGURE restart_latency_min %0d", latency_low);
    $display("FIGURE restart_latency_max %0d", latency_high);
    if (u_east.intervals_measured == 0) begin
      fail("no interval between heads could be measured");
    end else if (u_east.largest_over > 0) begin
      fail($sformatf("a measured head took %0d cycles more than %0d a block", u_east.largest_over, BLOCK_CYCLES));
    end
    if (u_east.blocks_measured < 64) begin
      fail($sformatf("only %0d blocks measured, at least 64 are needed", u_east.blocks_measured));
    end
    check_snapshot("after the workload");
  endtask

  task automatic test_traffic(input string name, input int north_gaps, input int west_gaps, input int ready_percent);
    int id;

    load_case(name, id);
    if (total_errors() > 0) begin
      return;
    end
    u_north.gap_percent = north_gaps;
    u_north.gap_longest = 6;
    u_west.hold_loads = (west_gaps == 0);
    u_west.gap_percent = west_gaps;
    u_west.gap_longest = 5;
    u_east.ready_percent = ready_percent;
    run_case(id, READY_RANDOM);
    check_snapshot($sformatf("after case %s", name));
  endtask

  task automatic test_stall();
    int id;
    int passes;
    int needed;
    int first_single;
    int second_single;
    logic [7:0]  status;
    logic [15:0] blocks;
    logic [15:0] heads;
    logic [15:0] stalls;

    load_case("heads", id);
    if (total_errors() > 0) begin
      return;
    end

    // set ready patterns by head
    needed = 8 + 4 + u_east.sweep_heads;
    passes = (needed + case_heads[id] - 1) / case_heads[id];
    if (passes < 2) begin
      passes = 2;
    end
    plan_clear();
    for (int pass = 0; pass < passes; pass++) begin
      plan_add(id, 0, case_heads[id], READY_SWEEP);
    end
    for (int g = 0; g < 8 && g < plan_heads; g++) begin
      u_east.plan_ready_mode[g] = READY_PATTERN;
    end
    for (int g = 8; g < 12 && g < plan_heads; g++) begin
      u_east.plan_ready_mode[g] = READY_LONG_LOW;
    end
    note($sformatf("%0d passes of case heads: ready 1,1,0,1, long drops, then drops at every offset of a head's output", passes));
    run_plan(0, plan_heads);
    count_heads(0, plan_heads);

    note($sformatf("%0d refused beats, %0d cycles with out_ready low, drops from 0 to %0d cycles into a head's output",
                   u_east.refusals, u_east.ready_low_cycles, u_east.sweep_offset - 1 + 2 * u_east.sweep_heads));
    if (u_east.sweep_offset < u_east.sweep_heads) begin
      fail($sformatf("the sweep covered only %0d of %0d heads", u_east.sweep_offset, u_east.sweep_heads));
    end
    check_snapshot("after the stall patterns");
    u_ring.read_counters(status, blocks, heads, stalls);
    if (stalls == 16'd0) begin
      fail("STALLS is 0, the global stall never rose");
    end

    // pick two one-block heads on different slots
    first_single = -1;
    second_single = -1;
    for (int h = 0; h < case_heads[id] && second_single < 0; h++) begin
      if (head_blocks[case_first_head[id] + h][31:0] == 1) begin
        if (first_single < 0) begin
          first_single = h;
        end else if (head_slot(id, h) != head_slot(id, first_single)) begin
          second_single = h;
        end
      end
    end
    if (second_single < 0) begin
      fail("case heads has no two one-block heads on different slots");
      return;
    end

    // While the first head drains at one beat in eight, the stall rises at
    // every beat that enters the output FIFO. Moving the second head by one
    // cycle at a time puts the end of its block at each cycle of that pattern.
    note($sformatf("heads %0d and %0d sent %0d to %0d cycles apart, the first taken at one beat in eight cycles",
                   first_single, second_single, SPACING_FIRST, SPACING_FIRST + SPACING_STEPS - 1));
    for (int spacing = SPACING_FIRST; spacing < SPACING_FIRST + SPACING_STEPS; spacing++) begin
      for (int delay = 1; delay <= SPACING_STEPS; delay++) begin
        plan_clear();
        plan_add(id, first_single, 1, READY_TRICKLE);
        plan_add(id, second_single, 1, READY_ALWAYS);
        u_north.plan_idle_before[0] = delay;
        u_north.plan_idle_before[1] = 0;
        u_north.abort = 1'b0;
        u_west.abort = 1'b0;

        // Start the second head a fixed time after the first, because at 8
        // lanes kv_ready holds back the end of the first head
        @(posedge core_clk);
        #(core_period * 0.17);
        fork
          begin
            fork
              u_north.play(0, 1);
              begin
                repeat (delay + spacing) begin
                  @(posedge core_clk);
                end
                #(core_period * 0.17);
                if (u_north.running) begin
                  fail($sformatf("head %0d is still being sent %0d cycles after its start", first_single, spacing));
                end
              end
            join
            u_north.play(1, 2);
          end
          u_west.play(0, 2);
          u_east.expect_heads(0, 2);
        join
        count_heads(0, 2);
      end
    end
    check_snapshot("after the trickled heads");
  endtask

  task automatic test_zero();
    int id;
    longint taken_before;
    longint taken_during;

    load_case("zero", id);
    if (total_errors() > 0) begin
      return;
    end
    u_east.ready_percent = 80;
    u_east.hold_low = 1'b1;
    plan_clear();
    plan_add(id, 0, case_heads[id], READY_RANDOM);
    note("sending case zero with out_ready held low");
    fork
      run_plan(0, plan_heads);
      begin
        wait (out_valid === 1'b1);
        taken_before = north_taken;
        repeat (4000) begin
          @(posedge core_clk);
        end
        taken_during = north_taken - taken_before;
        note($sformatf("out_ready released after 4000 cycles, %0d of %0d north beats taken meanwhile", taken_during, plan_beats_total));
        u_east.hold_low = 1'b0;
        if (north_taken >= plan_beats_total) begin
          fail("kv_ready never fell while the east port was blocked");
        end
      end
    join
    count_heads(0, plan_heads);
    check_snapshot("after case zero");
  endtask

  task automatic test_query();
    int id;
    int heads;

    load_case("heads", id);
    if (total_errors() > 0) begin
      return;
    end
    heads = case_heads[id];
    u_east.ready_percent = 90;
    plan_clear();
    plan_add(id, 0, heads, READY_ALWAYS);
    plan_add(id, 0, heads, READY_RANDOM);
    plan_add(id, 0, heads, READY_RANDOM);
    u_west.hold_loads = 1'b1;
    u_west.gap_percent = 0;

    // Each load of the first pass is sent whole while a block of an earlier
    // head runs, four heads ahead, so no head waits for its query and every
    // interval between heads of that pass is measured.
    note($sformatf("first pass: each query load sent four heads ahead while blocks run, measured at %0d cycles a block", BLOCK_CYCLES));
    u_west.gate_limit = 4;
    u_east.measure = 1'b1;
    u_east.measure_end = heads;
    time_loads = 1'b1;
    fork
      run_plan(0, plan_heads);
      begin
        for (int g = 0; g < heads; g++) begin
          wait (north_taken > plan_stream_start[g]);
          repeat (20 + $urandom % (180 * 16 / LANES)) begin
            @(posedge core_clk);
          end
          u_west.gate_limit = (g + 5 < heads) ? g + 5 : heads + 1;
        end
        time_loads = 1'b0;
        note("second pass: each query load released while the previous head streams");
        for (int g = heads + 1; g < 2 * heads; g++) begin
          wait (north_taken > plan_stream_start[g - 1]);
          repeat (20 + $urandom % (180 * 16 / LANES)) begin
            @(posedge core_clk);
          end
          u_west.gate_limit = g + 1;
        end
        note("third pass: query loads sent ahead into slots still in use");
        u_west.gate_limit = PLAN_DEPTH;
      end
    join
    count_heads(0, plan_heads);
    u_east.measure = 1'b0;

    note($sformatf("%0d query loads met a slot still in use", busy_slot_loads));
    if (busy_slot_loads == 0) begin
      fail("no query load met a slot still in use");
    end
    note($sformatf("%0d loads with a free slot took at most %0d cycles beyond their %0d element words, %0d allowed",
                   loads_timed, load_extra_most, LOAD_WORDS - 1, LOAD_EXTRA_LIMIT));
    if (loads_timed < heads / 2) begin
      fail($sformatf("only %0d query loads were timed", loads_timed));
    end
    $display("FIGURE query_block_cycles_over %0d", u_east.largest_over);
    $display("FIGURE query_blocks_measured %0d", u_east.blocks_measured);
    if (u_east.intervals_measured < heads / 2) begin
      fail($sformatf("only %0d intervals between heads of the first pass measured", u_east.intervals_measured));
    end else if (u_east.largest_over > 0) begin
      fail($sformatf("a head of the first pass took %0d cycles more than %0d a block while query loads ran", u_east.largest_over, BLOCK_CYCLES));
    end
    check_snapshot("after the query loads");
  endtask

  task automatic test_reset_core();
    int   id_a;
    int   id_b;
    int   interrupt_after;
    int   length;
    logic late_start;
    logic [7:0] scratch_value;

    load_case("reset_a", id_a);
    load_case("reset_b", id_b);
    if (total_errors() > 0) begin
      return;
    end
    u_north.gap_percent = 10;
    u_north.gap_longest = 4;
    u_west.hold_loads = 1'b0;
    u_west.gap_percent = 10;
    u_west.gap_longest = 4;
    u_east.ready_percent = 85;

    for (int round = 0; round < 4; round++) begin
      scratch_value = 8'h30 + round[7:0];
      u_ring.write_register(ADDRESS_SCRATCH, scratch_value);

      // send reset_a and cut it short
      plan_clear();
      plan_add(id_a, 0, case_heads[id_a], READY_RANDOM);
      interrupt_after = int'(plan_beats_total * (5 + $urandom % 91) / 100);
      length = (round == 0) ? CORE_RESET_MINIMUM : CORE_RESET_MINIMUM + $urandom % 24;
      late_start = round[0];
      note($sformatf("round %0d: case reset_a, core reset of %0d cycles after %0d north beats", round, length, interrupt_after));
      fork
        run_plan(0, plan_heads);
        begin
          wait (north_taken >= interrupt_after);
          repeat ($urandom % 300) begin
            @(posedge core_clk);
          end
          #(core_period * (0.1 + 0.8 * ($urandom % 100) / 100.0));
          core_rst_n = 1'b0;
          u_north.stop();
          u_west.stop();
          note($sformatf("core_rst_n low after %0d of %0d heads of reset_a", u_east.head_next, plan_heads));
          repeat (RESET_TO_PORTS) begin
            @(posedge core_clk);
          end
          #(core_period * 0.17);
          u_east.stop();
        end
      join
      forget_counts();

      // send reset_b with the ring in use
      plan_clear();
      plan_add(id_b, 0, case_heads[id_b], READY_RANDOM);
      fork
        begin
          repeat (length - RESET_TO_PORTS) begin
            @(posedge core_clk);
          end
          #(core_period * 0.17);
          core_rst_n = 1'b1;
        end
        begin
          if (late_start) begin
            wait (core_rst_n === 1'b1);
          end
          run_plan(0, plan_heads);
        end
        begin
          check_register(ADDRESS_SCRATCH, scratch_value);
          check_register(ADDRESS_CONTROL, 8'h01);
        end
      join
      count_heads(0, plan_heads);
      check_snapshot($sformatf("after round %0d", round));
      check_register(ADDRESS_SCRATCH, scratch_value);
    end
  endtask

  // Random ring packets, checked byte for byte by the reference hop
  task automatic ring_traffic(input int packets);
    logic [7:0] value;
    int kind;

    for (int i = 0; i < packets; i++) begin
      kind = $urandom % 8;
      case (kind)
        0: u_ring.write_register(ADDRESS_SCRATCH, 8'($urandom));
        1: u_ring.read_register(ADDRESS_SCRATCH, value);
        2: u_ring.read_register(ADDRESS_ID, value);
        3: u_ring.write_register(ADDRESS_CONTROL, {6'($urandom), 2'b01});
        4: u_ring.read_register(8'($urandom % 16), value);
        default: begin
          u_ring.acquire();
          @(negedge ring_clk);
          u_ring.push_packet({2'($urandom), 6'(1 + $urandom % 63)}, 8'($urandom), 8'($urandom));
          if (kind == 7) begin
            u_ring.push_packet({2'b11, 6'($urandom)}, 8'($urandom), 8'($urandom));
          end
          u_ring.drain();
          u_ring.busy = 1'b0;
        end
      endcase
    end
  endtask

  task automatic test_reset_ring();
    int   id;
    int   length;
    logic done;

    load_case("heads", id);
    if (total_errors() > 0) begin
      return;
    end
    u_north.gap_percent = 5;
    u_north.gap_longest = 3;
    u_east.ready_percent = 90;
    plan_clear();
    plan_add(id, 0, case_heads[id], READY_RANDOM);
    note("sending case heads while the ring is reset twice");
    done = 1'b0;
    fork
      begin
        run_plan(0, plan_heads);
        done = 1'b1;
      end
      begin
        u_ring.write_register(ADDRESS_SCRATCH, 8'hC3);
        u_ring.write_register(ADDRESS_SNAPSHOT, 8'h01);
        while (u_east.heads_received < case_heads[id] / 3) begin
          ring_traffic(1);
        end

        // reset mid-packet, then access at once
        u_ring.acquire();
        @(negedge ring_clk);
        u_ring.push_packet({2'b10, 6'd0}, ADDRESS_SCRATCH, 8'h00);
        u_ring.busy = 1'b0;
        repeat ($urandom % 3) begin
          @(posedge ring_clk);
        end
        note("ring_rst_n low for 4 ring cycles, in the middle of a packet");
        ring_reset(RING_RESET_MINIMUM, 1'b1);
        check_register(ADDRESS_SCRATCH, 8'h00);
        check_register(ADDRESS_CONTROL, 8'h01);
        check_register(ADDRESS_SNAPSHOT, 8'h00);
        check_register(ADDRESS_STATUS, 8'h00);
        check_register(8'h04, 8'h00);
        check_register(8'h06, 8'h00);
        check_register(8'h08, 8'h00);
        check_register(ADDRESS_ID, 8'h5A);
        while (u_east.heads_received < 2 * case_heads[id] / 3) begin
          ring_traffic(1);
        end

        // The bytes that arrive while the synchronized reset is still high
        // are dropped, so a packet sent as the pin rises loses its first two.
        note("ring_rst_n low again, with a packet sent as it rises");
        length = RING_RESET_MINIMUM + $urandom % 4;
        fork
          ring_reset(length, 1'b1);
          begin
            wait (ring_rst_n === 1'b0);
            repeat (length - 1) begin
              @(posedge ring_clk);
            end
            @(negedge ring_clk);
            u_ring.push_packet({2'b10, 6'd0}, ADDRESS_ID, 8'h00);
          end
        join
        u_ring.drain();
        check_register(ADDRESS_SCRATCH, 8'h00);
        while (!done) begin
          ring_traffic(1);
        end
      end
    join
    count_heads(0, plan_heads);
    check_snapshot("after the ring resets");
  endtask

  // Run one head of a case
  task automatic short_case(input int id, input int head);
    plan_clear();
    plan_add(id, head, 1, READY_ALWAYS);
    run_plan(0, 1);
    count_heads(0, 1);
  endtask

  // Queue a SNAPSHOT write and return at the ring edge that samples its data
  task automatic request_snapshot();
    u_ring.acquire();
    @(negedge ring_clk);
    u_ring.push_packet({2'b01, 6'd0}, ADDRESS_SNAPSHOT, 8'h01);
    u_ring.busy = 1'b0;
    repeat (3) begin
      @(posedge ring_clk);
    end
  endtask

  // After a reset across a snapshot, the pending one ends with old or new counts
  task automatic settle_snapshot(input int old_blocks, input int old_heads, input int new_blocks, input int new_heads);
    logic        done;
    logic [7:0]  status;
    logic [15:0] blocks;
    logic [15:0] heads;
    logic [15:0] stalls;

    u_ring.wait_snapshot(done);
    u_ring.read_counters(status, blocks, heads, stalls);
    if (!((blocks == old_blocks[15:0] && heads == old_heads[15:0]) || (blocks == new_blocks[15:0] && heads == new_heads[15:0]))) begin
      fail($sformatf("snapshot across the reset shows %0d blocks and %0d heads, neither %0d/%0d nor %0d/%0d",
                     blocks, heads, old_blocks, old_heads, new_blocks, new_heads));
    end
  endtask

  task automatic test_reset_min();
    int   id_a;
    int   id_b;
    int   head;
    int   old_blocks;
    int   old_heads;
    int   low_blocks;
    int   low_heads;
    int   last_blocks;
    logic sweep_done;
    logic done;
    logic [7:0]  status;
    logic [15:0] blocks;
    logic [15:0] heads;
    logic [15:0] stalls;

    load_case("reset_a", id_a);
    load_case("reset_b", id_b);
    if (total_errors() > 0) begin
      return;
    end
    head = 0;
    for (int h = case_heads[id_a] - 1; h >= 0; h--) begin
      if (head_blocks[case_first_head[id_a] + h][31:0] <= head_blocks[case_first_head[id_a] + head][31:0]) begin
        head = h;
      end
    end

    note("both resets at their minimum length from time zero");
    check_register(ADDRESS_ID, 8'h5A);
    check_register(ADDRESS_CONTROL, 8'h01);
    check_register(ADDRESS_SNAPSHOT, 8'h00);
    check_snapshot("after the first resets");
    run_case(id_a, READY_ALWAYS);
    check_snapshot("after case reset_a");

    note("core reset alone at 8 cycles");
    core_reset(CORE_RESET_MINIMUM);
    forget_counts();
    wait_core_running();
    check_snapshot("after the core reset");
    short_case(id_a, head);

    note("ring reset alone at 4 cycles");
    ring_reset(RING_RESET_MINIMUM, 1'b1);
    check_register(ADDRESS_SNAPSHOT, 8'h00);
    check_snapshot("after the ring reset");
    short_case(id_a, head);

    note("both resets together at their minimum length");
    fork
      core_reset(CORE_RESET_MINIMUM);
      ring_reset(RING_RESET_MINIMUM, 1'b1);
    join
    forget_counts();
    wait_core_running();
    check_snapshot("after both resets");
    short_case(id_a, head);

    // The pending snapshot is read while the next short case runs, because
    // its counts were copied before that case can finish a block.
    note($sformatf("core reset at each of %0d core cycles after a snapshot request", SWEEP_OFFSETS));
    for (int offset = 0; offset < SWEEP_OFFSETS; offset++) begin
      old_blocks = expect_blocks;
      old_heads = expect_heads;
      request_snapshot();
      repeat (offset) begin
        @(posedge core_clk);
      end
      core_reset(CORE_RESET_MINIMUM);
      forget_counts();
      wait_core_running();
      fork
        settle_snapshot(old_blocks, old_heads, 0, 0);
        short_case(id_a, head);
      join
      if (offset % 8 == 7) begin
        note($sformatf("core reset sweep at offset %0d", offset));
      end
    end
    check_snapshot("after the core reset sweep");

    // The ring reset drops the pending snapshot with the ring's copy, so
    // SNAPSHOT reads 0 at once and the next request must be served. Its
    // counts lie between none and those of the short case that runs meanwhile.
    note($sformatf("both resets at each of %0d core cycles after a snapshot request", SWEEP_OFFSETS));
    for (int offset = 0; offset < SWEEP_OFFSETS; offset++) begin
      request_snapshot();
      repeat (offset) begin
        @(posedge core_clk);
      end
      fork
        core_reset(CORE_RESET_MINIMUM);
        begin
          #(core_period * 0.17);
          ring_reset(RING_RESET_MINIMUM, 1'b0);
        end
      join
      forget_counts();
      wait_core_running();
      fork
        begin
          check_register(ADDRESS_SNAPSHOT, 8'h00);
          u_ring.write_register(ADDRESS_SNAPSHOT, 8'h01);
          u_ring.wait_snapshot(done);
          u_ring.read_counters(status, blocks, heads, stalls);
          if ((status & ~8'(case_status[id_a])) !== 8'h00 || blocks > head_blocks[case_first_head[id_a] + head][31:0] || heads > 16'd1) begin
            fail($sformatf("snapshot after both resets at offset %0d shows status %h, %0d blocks and %0d heads", offset, status, blocks, heads));
          end
        end
        short_case(id_a, head);
      join
      if (offset % 8 == 7) begin
        note($sformatf("sweep of both resets at offset %0d", offset));
      end
    end
    check_snapshot("after the sweep of both resets");

    // The data path keeps running through the ring resets, so each snapshot
    // lies between the cases finished before it and those started.
    note($sformatf("ring reset at each of %0d core cycles after a snapshot request, with traffic", SWEEP_OFFSETS));
    sweep_done = 1'b0;
    last_blocks = expect_blocks;
    fork
      begin
        while (!sweep_done) begin
          run_case(id_b, READY_RANDOM);
          if (!sweep_done) begin
            run_case(id_a, READY_RANDOM);
          end
        end
      end
      begin
        for (int offset = 0; offset < SWEEP_OFFSETS; offset++) begin
          request_snapshot();
          repeat (offset) begin
            @(posedge core_clk);
          end
          #(core_period * 0.17);
          ring_reset(RING_RESET_MINIMUM, 1'b0);
          check_register(ADDRESS_SNAPSHOT, 8'h00);
          low_blocks = expect_blocks;
          low_heads = expect_heads;
          u_ring.write_register(ADDRESS_SNAPSHOT, 8'h01);
          u_ring.wait_snapshot(done);
          u_ring.read_counters(status, blocks, heads, stalls);
          if (blocks < low_blocks || blocks > low_blocks + case_blocks[id_a] + case_blocks[id_b] || blocks < last_blocks ||
              heads < low_heads || heads > low_heads + case_heads[id_a] + case_heads[id_b]) begin
            fail($sformatf("snapshot after the ring reset at offset %0d shows %0d blocks and %0d heads, %0d blocks and %0d heads were finished",
                           offset, blocks, heads, low_blocks, low_heads));
          end
          last_blocks = blocks;
          if (offset % 8 == 7) begin
            note($sformatf("ring reset sweep at offset %0d", offset));
          end
        end
        sweep_done = 1'b1;
      end
    join
    check_snapshot("after the ring reset sweep");
  endtask

  // Write CONTROL bit 0 and wait until the core has it
  task automatic set_engine(input logic enable);
    if (enable) begin
      engine_off = 1'b0;
    end else begin
      control_enabled = 1'b0;
    end
    u_ring.write_register(ADDRESS_CONTROL, {7'd0, enable});
    repeat (8) begin
      @(posedge core_clk);
    end
    if (enable) begin
      control_enabled = 1'b1;
    end else begin
      engine_off = 1'b1;
    end
  endtask

  // Time of a ring reset edge, in even picoseconds after a core edge so
  // that it meets neither clock
  function automatic real phase_delay(input int step);
    return 0.002 * $rtoi(core_period * 500.0 * (2 * step + 1) / (2 * PHASE_STEPS) + 0.5);
  endfunction

  // Drop ring_rst_n at one phase of core_clk and raise it at another, after
  // the ring has sampled it low at RING_RESET_MINIMUM edges
  task automatic ring_reset_phased(input int fall_step, input int rise_step);
    @(posedge core_clk);
    #(phase_delay(fall_step));
    ring_rst_n = 1'b0;
    repeat (RING_RESET_MINIMUM) begin
      @(posedge ring_clk);
    end
    @(posedge core_clk);
    #(phase_delay(rise_step));
    ring_rst_n = 1'b1;
    @(posedge ring_clk);
  endtask

  task automatic test_reset_order();
    int     id;
    int     head;
    int     fall_step;
    int     rise_step;
    longint north_before;
    longint west_before;

    load_case("reset_a", id);
    if (total_errors() > 0) begin
      return;
    end
    head = 0;
    for (int h = case_heads[id] - 1; h >= 0; h--) begin
      if (head_blocks[case_first_head[id] + h][31:0] <= head_blocks[case_first_head[id] + head][31:0]) begin
        head = h;
      end
    end

    // power-up with the core released first
    note("both resets from time zero at their minimum length, core_rst_n released first");
    wait (first_reset_done);
    if (ring_rst_n !== 1'b0) begin
      fail("ring_rst_n rose before the core ports left reset");
    end
    repeat (4) begin
      @(posedge core_clk);
    end
    ready_expected = 1'b0;
    short_case(id, head);
    note($sformatf("%0d north beats and %0d query words taken while ring_rst_n was low", ring_low_north, ring_low_west));
    if (ring_low_north == 0 || ring_low_west == 0) begin
      fail("the core took no transfer on both ports while the ring was in reset");
    end
    check_register(ADDRESS_ID, 8'h5A);
    check_register(ADDRESS_CONTROL, 8'h01);
    check_snapshot("after the power-up");

    // Engine enable 0 stands in for the unknown CONTROL of a power-up
    note("both resets together at their minimum length, core first, CONTROL 0x00 before");
    set_engine(1'b0);
    ready_expected = 1'b1;
    repeat (20) begin
      @(posedge core_clk);
    end
    north_before = ring_low_north;
    west_before = ring_low_west;
    @(posedge core_clk);
    #(core_period * 0.17);
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    fork
      begin
        repeat (CORE_RESET_MINIMUM) begin
          @(posedge core_clk);
        end
        #(core_period * 0.17);
        core_rst_n = 1'b1;
      end
      begin
        repeat (RING_RESET_MINIMUM) begin
          @(posedge ring_clk);
        end
        #1.0;
        ring_rst_n = 1'b1;
        @(posedge ring_clk);
      end
      begin
        wait (core_rst_n === 1'b1);
        forget_counts();
        repeat (RESET_TO_PORTS + 4) begin
          @(posedge core_clk);
        end
        if (ring_rst_n !== 1'b0) begin
          fail("ring_rst_n rose before the core ports left reset");
        end
        ready_expected = 1'b0;
        short_case(id, head);
      end
    join
    if (ring_low_north == north_before || ring_low_west == west_before) begin
      fail("the core took no transfer on both ports while the ring was in reset");
    end
    check_register(ADDRESS_CONTROL, 8'h01);

    // check that CONTROL is followed again
    note("CONTROL 0x00 with both ports offered for 300 cycles, then 0x01");
    set_engine(1'b0);
    fork
      short_case(id, head);
      begin
        repeat (300) begin
          @(posedge core_clk);
        end
        if (!kv_valid || !query_valid) begin
          fail("the north and west ports were not both offered while the engine was off");
        end
        if (north_taken != 0 || west_taken != 0) begin
          fail($sformatf("%0d north beats and %0d query words taken with CONTROL bit 0 cleared", north_taken, west_taken));
        end
        set_engine(1'b1);
      end
    join
    check_snapshot("after the core-first resets");

    // Release the core from 2 cycles ahead of the ring to 3 after it
    note($sformatf("both resets together, core released %0d to %0d half cycles after the ring, CONTROL 0x00 before",
                   RELEASE_FIRST, RELEASE_LAST));
    for (int offset = RELEASE_FIRST; offset <= RELEASE_LAST; offset++) begin
      set_engine(1'b0);
      ready_expected = 1'b1;
      @(posedge ring_clk);
      #1.0;
      core_rst_n = 1'b0;
      ring_rst_n = 1'b0;
      fork
        begin
          #(RING_RESET_MINIMUM * RING_PERIOD);
          ring_rst_n = 1'b1;
        end
        begin
          #(RING_RESET_MINIMUM * RING_PERIOD + core_period * offset / 2.0);
          core_rst_n = 1'b1;
        end
      join
      forget_counts();
      wait_core_running();
      wait_ring_running();
      ready_expected = 1'b0;
      short_case(id, head);
      check_register(ADDRESS_CONTROL, 8'h01);
    end
    check_snapshot("after the release sweep");

    // Step the fall and the rise of a ring reset alone over every phase of
    // the core synchronizer. The first pass sends traffic from the fifth
    // core edge of the reset, across the rise. The second keeps the core
    // idle across the rise, so that engine enable is seen to stay 1.
    note($sformatf("ring reset alone with its edges at %0d phases over %0d core cycles, CONTROL 0x00 before",
                   PHASE_STEPS * PHASE_CYCLES, PHASE_CYCLES));
    north_before = ring_low_north;
    west_before = ring_low_west;
    for (int step = 0; step < 2 * PHASE_STEPS * PHASE_CYCLES; step++) begin
      fall_step = step % (PHASE_STEPS * PHASE_CYCLES);
      rise_step = (step < PHASE_STEPS * PHASE_CYCLES) ? (5 * fall_step + 3) % (PHASE_STEPS * PHASE_CYCLES)
                                                      : (7 * fall_step + 11) % (PHASE_STEPS * PHASE_CYCLES);
      set_engine(1'b0);
      ready_expected = 1'b1;
      repeat (8) begin
        @(posedge core_clk);
      end
      fork
        ring_reset_phased(fall_step, rise_step);
        begin
          if (step < PHASE_STEPS * PHASE_CYCLES) begin
            wait (ring_rst_n === 1'b0);
            repeat (6) begin
              @(posedge core_clk);
            end
            ready_expected = 1'b0;
            short_case(id, head);
          end
        end
      join
      if (step >= PHASE_STEPS * PHASE_CYCLES) begin
        repeat (8) begin
          @(posedge core_clk);
        end
        ready_expected = 1'b0;
        short_case(id, head);
      end
      check_register(ADDRESS_CONTROL, 8'h01);
      if (step % 8 == 7) begin
        note($sformatf("ring reset phase sweep at step %0d", step));
      end
    end
    note($sformatf("%0d north beats and %0d query words taken while ring_rst_n was low", ring_low_north - north_before, ring_low_west - west_before));
    if (ring_low_north == north_before || ring_low_west == west_before) begin
      fail("the core took no transfer on both ports during the ring resets alone");
    end
    check_snapshot("after the ring reset sweep");
  endtask

  task automatic test_ring();
    int id_arith;
    int id_small;
    logic [7:0]  value;
    logic [7:0]  status;
    logic [15:0] blocks;
    logic [15:0] heads;
    logic [15:0] stalls;
    logic        done;

    note("registers at their reset values");
    check_register(ADDRESS_ID, 8'h5A);
    check_register(ADDRESS_CONTROL, 8'h01);
    check_register(ADDRESS_SNAPSHOT, 8'h00);
    for (int address = 3; address < 10; address++) begin
      check_register(8'(address), 8'h00);
    end
    check_register(ADDRESS_SCRATCH, 8'h00);
    check_register(8'h0B, 8'h00);
    check_register(8'h80, 8'h00);
    check_register(8'hFF, 8'h00);

    note("writes, read-only registers and unused addresses");
    u_ring.write_register(ADDRESS_SCRATCH, 8'hA5);
    check_register(ADDRESS_SCRATCH, 8'hA5);
    u_ring.write_register(ADDRESS_CONTROL, 8'hFD);
    check_register(ADDRESS_CONTROL, 8'h01);
    u_ring.write_register(ADDRESS_ID, 8'h00);
    check_register(ADDRESS_ID, 8'h5A);
    u_ring.write_register(ADDRESS_STATUS, 8'hFF);
    check_register(ADDRESS_STATUS, 8'h00);
    u_ring.write_register(8'h04, 8'h12);
    check_register(8'h04, 8'h00);
    u_ring.write_register(8'h0B, 8'h77);
    check_register(8'h0B, 8'h00);

    note("hop counts, replies and passes");
    u_ring.acquire();
    @(negedge ring_clk);
    u_ring.push_packet({2'b01, 6'd5}, ADDRESS_SCRATCH, 8'h3C);
    u_ring.push_packet({2'b10, 6'd1}, ADDRESS_ID, 8'h99);
    u_ring.push_packet({2'b01, 6'd63}, ADDRESS_CONTROL, 8'h00);
    u_ring.push_packet({2'b11, 6'd0}, ADDRESS_SCRATCH, 8'h11);
    u_ring.push_packet({2'b11, 6'd9}, ADDRESS_CONTROL, 8'h00);
    u_ring.push_packet({2'b00, 6'd0}, ADDRESS_SCRATCH, 8'h22);
    u_ring.push_packet({2'b00, 6'd33}, 8'hFF, 8'hFF);
    u_ring.drain();
    u_ring.busy = 1'b0;
    check_register(ADDRESS_SCRATCH, 8'hA5);
    check_register(ADDRESS_CONTROL, 8'h01);

    note("back-to-back packets and runs that are not whole packets");
    u_ring.acquire();
    @(negedge ring_clk);
    u_ring.push_packet({2'b01, 6'd0}, ADDRESS_SCRATCH, 8'h3C);
    u_ring.push_packet({2'b10, 6'd0}, ADDRESS_SCRATCH, 8'h00);
    u_ring.push_packet({2'b10, 6'd0}, ADDRESS_ID, 8'h00);
    u_ring.drain();
    u_ring.push({2'b10, 6'd0});
    u_ring.drain();
    u_ring.push({2'b01, 6'd0});
    u_ring.push(ADDRESS_SCRATCH);
    u_ring.drain();
    u_ring.push_packet({2'b10, 6'd0}, ADDRESS_SCRATCH, 8'h00);
    u_ring.push({2'b01, 6'd0});
    u_ring.drain();
    u_ring.push_packet({2'b01, 6'd0}, ADDRESS_SCRATCH, 8'h5F);
    u_ring.push({2'b01, 6'd0});
    u_ring.push(ADDRESS_SCRATCH);
    u_ring.drain();
    u_ring.busy = 1'b0;
    check_register(ADDRESS_SCRATCH, 8'h5F);
    ring_traffic(40);

    load_case("arith", id_arith);
    load_case("reset_a", id_small);
    if (total_errors() > 0) begin
      return;
    end

    // switch the engine off mid-case
    plan_clear();
    plan_add(id_arith, 0, case_heads[id_arith], READY_ALWAYS);
    note("case arith, with CONTROL bit 0 cleared for 1500 cycles");
    fork
      run_plan(0, plan_heads);
      begin
        wait (north_taken > 200);
        u_ring.write_register(ADDRESS_CONTROL, 8'h00);
        repeat (8) begin
          @(posedge core_clk);
        end
        engine_off = 1'b1;
        repeat (1500) begin
          @(posedge core_clk);
        end
        if (!kv_valid) begin
          fail("the north stream was not offered while the engine was off");
        end
        engine_off = 1'b0;
        u_ring.write_register(ADDRESS_CONTROL, 8'h01);
      end
    join
    count_heads(0, plan_heads);
    check_snapshot("after case arith");
    u_ring.read_counters(status, blocks, heads, stalls);
    if (stalls !== 16'd0) begin
      fail($sformatf("STALLS is %0d with out_ready always high", stalls));
    end

    note("status clear");
    if (expect_status == 4'h0) begin
      fail("case arith sets no status bit, so status clear cannot be tested");
    end
    u_ring.write_register(ADDRESS_CONTROL, 8'h03);
    check_register(ADDRESS_CONTROL, 8'h03);
    repeat (20) begin
      @(posedge core_clk);
    end
    expect_status = 4'h0;
    check_snapshot("with status clear set");
    u_ring.write_register(ADDRESS_CONTROL, 8'h01);
    repeat (20) begin
      @(posedge core_clk);
    end
    check_snapshot("after status clear");

    note("case reset_a with out_ready low for 400 cycles");
    u_east.hold_low = 1'b1;
    plan_clear();
    plan_add(id_small, 0, case_heads[id_small], READY_ALWAYS);
    fork
      run_plan(0, plan_heads);
      begin
        wait (out_valid === 1'b1);
        repeat (400) begin
          @(posedge core_clk);
        end
        u_east.hold_low = 1'b0;
      end
    join
    count_heads(0, plan_heads);
    check_snapshot("after case reset_a");
    u_ring.read_counters(status, blocks, heads, stalls);
    if (stalls == 16'd0 || stalls > 16'd416) begin
      fail($sformatf("STALLS is %0d after 400 cycles with out_ready low", stalls));
    end

    note("a second SNAPSHOT write while one is pending");
    u_ring.acquire();
    @(negedge ring_clk);
    u_ring.push_packet({2'b01, 6'd0}, ADDRESS_SNAPSHOT, 8'h01);
    u_ring.push_packet({2'b01, 6'd0}, ADDRESS_SNAPSHOT, 8'h01);
    u_ring.drain();
    u_ring.busy = 1'b0;
    u_ring.wait_snapshot(done);
    for (int i = 0; i < 3; i++) begin
      u_ring.read_register(ADDRESS_SNAPSHOT, value);
      if (value !== 8'h00) begin
        fail($sformatf("SNAPSHOT reads %h after the snapshot ended", value));
      end
    end
  endtask

  // main

  initial begin : main
    int seed_copy;
    int core_reset_cycles;
    int ring_reset_cycles;

    $timeformat(-9, 1, " ns", 12);
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 1.176;
    end
    // Icarus writes the seed argument back, so seed from a copy
    seed_copy = seed;
    void'($urandom(seed_copy));

    // Start the ring clock at an odd picosecond so its edges never meet the core's
    ring_phase = 0.001 * (1 + 2 * ($urandom % 2000));
    $display("scutum_attn_tb: test %s, seed %0d, core_clk %0.3f ns, ring_clk %0.1f ns", test_name, seed, core_period, RING_PERIOD);

    fork
      forever begin
        #(core_period / 2.0);
        core_clk = ~core_clk;
      end
      begin
        #(ring_phase);
        forever begin
          #(RING_PERIOD / 2.0);
          ring_clk = ~ring_clk;
        end
      end
    join_none

    // release both resets from time zero
    core_reset_cycles = (test_name == "reset_min" || test_name == "reset_order") ? CORE_RESET_MINIMUM : 12;
    ring_reset_cycles = (test_name == "reset_min" || test_name == "reset_order") ? RING_RESET_MINIMUM : 5;
    order_checks = (test_name == "reset_order");
    ready_expected = order_checks;
    fork
      begin
        repeat (core_reset_cycles) begin
          @(posedge core_clk);
        end
        #(core_period * 0.17);
        core_rst_n = 1'b1;
        repeat (RESET_TO_PORTS) begin
          @(posedge core_clk);
        end
        first_reset_done = 1'b1;
      end
      begin
        repeat (ring_reset_cycles) begin
          @(posedge ring_clk);
        end
        #1.0;
        ring_rst_n = 1'b1;
      end
    join_none
    wait (core_rst_n === 1'b1);
    if (test_name != "reset_order") begin
      wait_ring_running();
    end

    // Icarus cannot take a string as a case expression
    if (test_name == "workload") begin
      test_workload();
    end else if (test_name == "heads") begin
      test_traffic("heads", 25, 30, 70);
    end else if (test_name == "widths") begin
      test_traffic("widths", 5, 0, 85);
    end else if (test_name == "arith") begin
      test_traffic("arith", 5, 0, 85);
    end else if (test_name == "stall") begin
      test_stall();
    end else if (test_name == "zero") begin
      test_zero();
    end else if (test_name == "query") begin
      test_query();
    end else if (test_name == "reset_core") begin
      test_reset_core();
    end else if (test_name == "reset_ring") begin
      test_reset_ring();
    end else if (test_name == "reset_min") begin
      test_reset_min();
    end else if (test_name == "reset_order") begin
      test_reset_order();
    end else if (test_name == "ring") begin
      test_ring();
    end else begin
      fail($sformatf("unknown test %s", test_name));
    end

    // wait for any stray output
    repeat (200) begin
      @(posedge core_clk);
    end
    u_ring.drain();
    if (total_errors() > 0) begin
      $display("BENCH FAIL: %s: %0d checks failed", test_name, total_errors());
    end else begin
      note($sformatf("%0d core cycles, %0d north beats, %0d output beats, %0d ring bytes checked",
                     core_cycle, north_taken, u_east.beats_received, u_ring.bytes_checked));
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
