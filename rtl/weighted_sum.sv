// Weighted sum of values and accumulator update
module weighted_sum #(
  parameter int LANES = 16
) (
  input  logic         clk,
  input  logic         reset_in,
  input  logic         stall_next,
  input  logic         scan_en,

  input  logic         prob_valid,
  output logic         prob_ready,
  input  logic [127:0] probs,
  input  logic [31:0]  prob_alpha,
  input  logic [31:0]  prob_sum,
  input  logic         prob_first,
  input  logic         prob_last,

  input  logic         value_write,
  input  logic [6:0]   value_write_channel,
  input  logic [127:0] value_write_data,
  input  logic [31:0]  value_write_scale,
  output logic [1:0]   value_buffer_empty,

  output logic         head_done,
  output logic         head_half,
  output logic [31:0]  head_sum,
  input  logic [1:0]   drain_pending,
  output logic         accumulator_phase,
  input  logic         drain_read,
  input  logic [6:0]   drain_address,
  output logic [63:0]  accumulator_data,

  output logic         block_done
);

  // Local reset and stall
  (* keep *) logic reset;
  (* keep *) logic stall;

  always_ff @(posedge clk) begin
    reset <= reset_in;
    stall <= stall_next;
  end

  // Pipeline stage index: 1 and 2 wait for the value word, 3 and 4 form the
  // dot product, 5 holds the FP32 operands, 6 to 8 multiply, 9 to 11 add and
  // stage 11 writes the accumulator. Each entry is one step of a channel.
  localparam int STEPS = 16 / LANES;
  localparam int LAST = 11;

  logic [LAST:0]      stage_valid;
  logic [LAST:0][6:0] stage_channel;
  logic [LAST:0]      stage_step;
  logic [LAST:0]      stage_final_step;
  logic [LAST:0]      stage_tag;
  logic [LAST:0]      stage_first;
  logic [LAST:0]      stage_last;
  logic [LAST:0]      stage_half;

  // Accumulator phase
  always_ff @(posedge clk) begin
    if (reset) begin
      accumulator_phase <= 1'b0;
    end else if (!stall) begin
      accumulator_phase <= !accumulator_phase;
    end
  end

  // Probability buffer control
  logic       prob_write_pointer;
  logic [1:0] prob_loaded;
  logic [1:0] prob_loaded_next;
  logic       prob_ready_register;
  logic       accept;
  logic       release_entry;
  logic       prob_fresh;
  logic       prob_fresh_pointer;

  // Offer ready only while the stall is low, because the entries are a stalled stage
  assign prob_ready = prob_ready_register && !stall;
  assign accept = prob_valid && prob_ready;
  assign release_entry = !stall && stage_valid[LAST] && stage_final_step[LAST] && (stage_channel[LAST] == 7'd127);

  always_comb begin
    prob_loaded_next = prob_loaded;
    if (accept) begin
      prob_loaded_next[prob_write_pointer] = 1'b1;
    end
    if (release_entry) begin
      prob_loaded_next[stage_tag[LAST]] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      prob_write_pointer <= 1'b0;
      prob_loaded <= 2'b00;
      prob_ready_register <= 1'b0;
      prob_fresh <= 1'b0;
    end else begin
      prob_write_pointer <= prob_write_pointer ^ accept;
      prob_loaded <= prob_loaded_next;
      prob_ready_register <= !prob_loaded_next[prob_write_pointer ^ accept];
      prob_fresh <= accept || (prob_fresh && stall);
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      prob_fresh_pointer <= prob_write_pointer;
    end
  end

  // Probability buffer entries
  logic [1:0][127:0] entry_probs;
  logic [1:0][31:0]  entry_alpha;
  logic [1:0][31:0]  entry_sum;
  logic [1:0]        entry_first;
  logic [1:0]        entry_last;
  logic [1:0][20:0]  entry_sum_row;
  logic [1:0][20:0]  entry_carry_row;
  logic [1:0][20:0]  fresh_rows;

  for (genvar i = 0; i < 2; i++) begin : g_entry
    logic         entry_clk;
    logic         rows_clk;
    logic [127:0] stored_probs;
    logic [31:0]  stored_alpha;
    logic [31:0]  stored_sum;
    logic         stored_first;
    logic         stored_last;
    logic [20:0]  stored_sum_row;
    logic [20:0]  stored_carry_row;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (accept && (prob_write_pointer == 1'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_probs <= probs;
      // A first block rescales the -0 accumulator operand by +0, which gives -0
      stored_alpha <= prob_first ? 32'd0 : prob_alpha;
      stored_sum <= prob_sum;
      stored_first <= prob_first;
      stored_last <= prob_last;
    end

    // Load the sums in the first cycle without stall after the accept
    clock_gate u_rows_gate (
      .clk         (clk),
      .enable      (!stall && prob_fresh && (prob_fresh_pointer == 1'(i))),
      .test_enable (scan_en),
      .gated_clk   (rows_clk)
    );

    always_ff @(posedge rows_clk) begin
      stored_sum_row <= fresh_rows[0];
      stored_carry_row <= fresh_rows[1];
    end

    assign entry_probs[i] = stored_probs;
    assign entry_alpha[i] = stored_alpha;
    assign entry_sum[i] = stored_sum;
    assign entry_first[i] = stored_first;
    assign entry_last[i] = stored_last;
    assign entry_sum_row[i] = stored_sum_row;
    assign entry_carry_row[i] = stored_carry_row;
  end

  // Sum the probabilities of a new entry in carry-save form
  logic [127:0]      fresh_entry;
  logic [15:0][20:0] fresh_probs;

  assign fresh_entry = entry_probs[prob_fresh_pointer];

  always_comb begin
    for (int t = 0; t < 16; t++) begin
      fresh_probs[t] = 21'(fresh_entry[8*t +: 8]);
    end
  end

  ws_carry_save #(
    .INPUTS  (16),
    .OUTPUTS (2),
    .WIDTH   (21)
  ) u_prob_total (
    .rows_in  (fresh_probs),
    .rows_out (fresh_rows)
  );

  // Value buffer fill side
  logic        fill_pointer;
  logic [1:0]  value_full;
  logic [1:0]  value_full_next;
  logic [1:0][31:0] value_scale;
  logic        fill_done;

  assign fill_done = value_write && (value_write_channel == 7'd127);

  always_ff @(posedge clk) begin
    if (fill_done) begin
      value_scale[fill_pointer] <= value_write_scale;
    end
  end

  // Block issue, one step a cycle. The position counts the channel in its
  // upper seven bits and the step in the lowest bit at two steps.
  localparam int POSITION_BITS = (STEPS == 2) ? 8 : 7;

  logic                     issue_active;
  logic [POSITION_BITS-1:0] issue_count;
  logic                     issue_pointer;
  logic                     issue_half;
  logic                     start;
  logic                     issue;
  logic [POSITION_BITS-1:0] issue_position;
  logic [6:0]               issue_channel;
  logic                     issue_step;
  logic                     issue_end;

  assign start = !issue_active && prob_loaded[issue_pointer] && value_full[issue_pointer] && (!entry_first[issue_pointer] || !drain_pending[issue_half]);
  assign issue = !stall && !reset && (issue_active || start);
  assign issue_position = issue_active ? issue_count : '0;
  assign issue_channel = issue_position[POSITION_BITS-1 -: 7];
  assign issue_step = (STEPS == 2) ? issue_position[0] : 1'b0;
  assign issue_end = issue && (&issue_position);

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_active <= 1'b0;
      issue_count <= '0;
      issue_pointer <= 1'b0;
      issue_half <= 1'b0;
      block_done <= 1'b0;
    end else begin
      if (issue) begin
        issue_active <= !issue_end;
        issue_count <= issue_position + 1'b1;
      end
      if (issue_end) begin
        issue_pointer <= !issue_pointer;
        issue_half <= issue_half ^ entry_last[issue_pointer];
      end
      block_done <= issue_end;
    end
  end

  always_comb begin
    value_full_next = value_full;
    if (fill_done) begin
      value_full_next[fill_pointer] = 1'b1;
    end
    if (issue_end) begin
      value_full_next[issue_pointer] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_pointer <= 1'b0;
      value_full <= 2'b00;
      value_buffer_empty <= 2'b00;
    end else begin
      fill_pointer <= fill_pointer ^ fill_done;
      value_full <= value_full_next;
      value_buffer_empty <= ~value_full_next;
    end
  end

  // Value SRAMs, read on step 0 of each channel
  logic [1:0][127:0] value_read_data;
  logic         value_read_select;
  logic         value_read;

  assign value_read = issue && !issue_step;

  for (genvar i = 0; i < 2; i++) begin : g_value
    logic writing;
    logic reading;

    assign writing = value_write && (fill_pointer == 1'(i));
    assign reading = value_read && (issue_pointer == 1'(i));

    sram_value u_sram (
      .clk          (clk),
      .enable       (writing || reading),
      .write_enable (writing),
      .address      (writing ? {1'b0, value_write_channel} : {1'b0, issue_channel}),
      .write_data   (value_write_data),
      .read_data    (value_read_data[i])
    );
  end

  always_ff @(posedge clk) begin
    if (value_read) begin
      value_read_select <= issue_pointer;
    end
  end

  // Value read-data buffer. The word of a channel stays until its last step
  // has left stage 2, so the buffer holds at most the words of two channels.
  logic [127:0] value_word;

  ws_read_buffer #(
    .WIDTH (128)
  ) u_value_buffer (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .read      (value_read),
    .read_data (value_read_data[value_read_select]),
    .take      (!stall && stage_valid[2] && stage_final_step[2]),
    .word      (value_word)
  );

  // Accumulator SRAM, drain reads in phase 1. Word k is read in phase 0
  // while stage 1 holds channel 2k or 2k+1 at one step, or channel 2k at two
  // steps. A block has no bubble between its steps, so exactly one of those
  // two cycles is in phase 0, and the word is in the buffer before step 0 of
  // channel 2k reaches stage 4.
  logic        accumulator_read;
  logic        accumulator_write;
  logic [31:0] accumulator_result;

  assign accumulator_read = !stall && !accumulator_phase && stage_valid[1] && !stage_first[1] && ((STEPS == 1) || !stage_channel[1][0]);
  assign accumulator_write = !stall && stage_valid[LAST] && stage_final_step[LAST];

  sram_accumulator u_accumulator (
    .clk           (clk),
    .read_enable   (accumulator_read || (accumulator_phase && drain_read)),
    .read_address  (accumulator_phase ? drain_address : {stage_half[1], stage_channel[1][6:1]}),
    .read_data     (accumulator_data),
    .write_enable  (accumulator_write),
    .write_address ({stage_half[LAST], stage_channel[LAST][6:1]}),
    .write_data    ({accumulator_result, accumulator_result}),
    .write_mask    (stage_channel[LAST][0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}})
  );

  // Accumulator read-data buffer
  logic [63:0] accumulator_word;

  ws_read_buffer #(
    .WIDTH (64)
  ) u_accumulator_buffer (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .read      (accumulator_read),
    .read_data (accumulator_data),
    .take      (!stall && stage_valid[4] && !stage_step[4] && stage_channel[4][0] && !stage_first[4]),
    .word      (accumulator_word)
  );

  // Stage clocks
  logic front_clk;
  logic multiply_clk;
  logic add_clk;

  clock_gate u_front_gate (
    .clk         (clk),
    .enable      ((!stall && (issue || (|stage_valid[5:1]))) || reset),
    .test_enable (scan_en),
    .gated_clk   (front_clk)
  );

  clock_gate u_multiply_gate (
    .clk         (clk),
    .enable      ((!stall && (|stage_valid[8:5])) || reset),
    .test_enable (scan_en),
    .gated_clk   (multiply_clk)
  );

  clock_gate u_add_gate (
    .clk         (clk),
    .enable      ((!stall && (|stage_valid[LAST:8])) || reset),
    .test_enable (scan_en),
    .gated_clk   (add_clk)
  );

  // Stage tags
  assign stage_valid[0] = issue;
  assign stage_channel[0] = issue_channel;
  assign stage_step[0] = issue_step;
  assign stage_tag[0] = issue_pointer;
  assign stage_first[0] = entry_first[issue_pointer];
  assign stage_last[0] = entry_last[issue_pointer];
  assign stage_half[0] = issue_half;

  for (genvar s = 1; s <= LAST; s++) begin : g_stage
    logic       stage_clk;
    logic       valid;
    logic [6:0] channel;
    logic       step;
    logic       tag;
    logic       first;
    logic       last;
    logic       half;

    if (s <= 5) begin : g_front
      assign stage_clk = front_clk;
    end else if (s <= 8) begin : g_multiply
      assign stage_clk = multiply_clk;
    end else begin : g_add
      assign stage_clk = add_clk;
    end

    always_ff @(posedge stage_clk) begin
      if (reset) begin
        valid <= 1'b0;
      end else begin
        valid <= stage_valid[s-1];
      end
      channel <= stage_channel[s-1];
      step <= stage_step[s-1];
      tag <= stage_tag[s-1];
      first <= stage_first[s-1];
      last <= stage_last[s-1];
      half <= stage_half[s-1];
    end

    assign stage_valid[s] = valid;
    assign stage_channel[s] = channel;
    assign stage_step[s] = step;
    assign stage_tag[s] = tag;
    assign stage_first[s] = first;
    assign stage_last[s] = last;
    assign stage_half[s] = half;
  end

  // Mark the last step of a channel
  for (genvar s = 0; s <= LAST; s++) begin : g_final_step
    assign stage_final_step[s] = (STEPS == 1) || stage_step[s];
  end

  // Pick the tokens of the step in stage 2
  logic [8*LANES-1:0] step_values;
  logic [8*LANES-1:0] step_probs;
  logic [127:0]       stage2_probs;

  assign stage2_probs = entry_probs[stage_tag[2]];

  if (STEPS == 1) begin : g_whole_channel
    assign step_values = value_word;
    assign step_probs = stage2_probs;
  end else begin : g_half_channel
    assign step_values = stage_step[2] ? value_word[127:64] : value_word[63:0];
    assign step_probs = stage_step[2] ? stage2_probs[127:64] : stage2_probs[63:0];
  end

  // Dot product, stages 3 and 4
  logic [20:0] dot;

  ws_dot_product #(
    .LANES (LANES)
  ) u_dot (
    .clk            (front_clk),
    .values         (step_values),
    .probs          (step_probs),
    .prob_sum_row   (entry_sum_row[stage_tag[2]]),
    .prob_carry_row (entry_carry_row[stage_tag[2]]),
    .first_step     (!stage_step[2]),
    .later_step     (stage_step[3]),
    .dot            (dot)
  );

  // Convert the dot product to FP32, exactly
  logic        dot_negative;
  logic [20:0] dot_magnitude;
  logic [4:0]  dot_leading_zeros;
  logic [20:0] dot_normalized;
  logic [31:0] dot_float;

  assign dot_negative = dot[20];
  assign dot_magnitude = dot_negative ? -dot : dot;

  always_comb begin
    dot_leading_zeros = 5'd0;
    for (int i = 0; i < 21; i++) begin
      if (dot_magnitude[i]) begin
        dot_leading_zeros = 5'(20 - i);
      end
    end
  end

  assign dot_normalized = dot_magnitude << dot_leading_zeros;
  assign dot_float = (dot_magnitude == 21'd0) ? 32'd0 : {dot_negative, 8'd147 - {3'd0, dot_leading_zeros}, dot_normalized[19:0], 3'd0};

  // Select the accumulator half of the channel in stage 4
  logic [31:0] accumulator_operand;

  always_comb begin
    if (stage_first[4]) begin
      accumulator_operand = 32'h8000_0000;
    end else if (stage_channel[4][0]) begin
      accumulator_operand = accumulator_word[63:32];
    end else begin
      accumulator_operand = accumulator_word[31:0];
    end
  end

  logic [31:0] scaled;
  logic [31:0] rescaled;

  if (STEPS == 1) begin : g_two_multipliers
    // Stage 5: multiplier operands
    logic [31:0] operand_dot;
    logic [31:0] operand_accumulator;

    always_ff @(posedge front_clk) begin
      operand_dot <= dot_float;
      operand_accumulator <= accumulator_operand;
    end

    // Stages 6 to 8: value scale and alpha products
    fp32_mul u_scale (
      .clk    (multiply_clk),
      .a      (operand_dot),
      .b      (value_scale[stage_tag[5]]),
      .result (scaled)
    );

    fp32_mul u_rescale (
      .clk    (multiply_clk),
      .a      (operand_accumulator),
      .b      (entry_alpha[stage_tag[5]]),
      .result (rescaled)
    );

    // Check that a stall holds the operands
    logic [127:0] held_operands;

    assign held_operands = {operand_dot, operand_accumulator, scaled, rescaled};

    stall_holds_operands : assert property (@(posedge clk) disable iff (reset) !$past(stall) || ($past(held_operands) == held_operands));
  end else begin : g_shared_multiplier
    // Stage 5: operands of step 0 (accumulator and alpha) or of step 1 (dot
    // product and value scale)
    logic [31:0] operand_left;
    logic [31:0] operand_right;
    logic [31:0] product;
    logic        hold_clk;

    always_ff @(posedge front_clk) begin
      if (stage_step[4]) begin
        operand_left <= dot_float;
        operand_right <= value_scale[stage_tag[4]];
      end else begin
        operand_left <= accumulator_operand;
        operand_right <= entry_alpha[stage_tag[4]];
      end
    end

    // Stages 6 to 8: one multiplier for both products
    fp32_mul u_product (
      .clk    (multiply_clk),
      .a      (operand_left),
      .b      (operand_right),
      .result (product)
    );

    // Keep the step 0 product beside step 1 for the adder
    clock_gate u_hold_gate (
      .clk         (clk),
      .enable      (!stall && stage_valid[8] && !stage_step[8]),
      .test_enable (scan_en),
      .gated_clk   (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      rescaled <= product;
    end

    assign scaled = product;

    // Check that a stall holds the operands
    logic [127:0] held_operands;

    assign held_operands = {operand_left, operand_right, product, rescaled};

    stall_holds_operands : assert property (@(posedge clk) disable iff (reset) !$past(stall) || ($past(held_operands) == held_operands));
  end

  // Stages 9 to 11: accumulate. A first block adds -0, which leaves w exactly.
  // At two steps only the adder result of step 1 is written.
  fp32_add u_accumulate (
    .clk    (add_clk),
    .a      (rescaled),
    .b      (scaled),
    .result (accumulator_result)
  );

  // Head hand-over after the last write of a head
  always_ff @(posedge clk) begin
    if (reset) begin
      head_done <= 1'b0;
      head_half <= 1'b0;
    end else begin
      head_done <= release_entry && stage_last[LAST];
      if (release_entry && stage_last[LAST]) begin
        head_half <= stage_half[LAST];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (release_entry && stage_last[LAST]) begin
      head_sum <= entry_sum[stage_tag[LAST]];
    end
  end

  // Check that a stall holds the stages. The property is written with
  // $past, because the synthesis frontend reads no implication.
  logic [13*LAST+21+32+2*(128+32+32+1+1+21+21)-1:0] held_stages;

  assign held_stages = {stage_valid[LAST:1], stage_channel[LAST:1], stage_step[LAST:1], stage_tag[LAST:1],
                        stage_first[LAST:1], stage_last[LAST:1], stage_half[LAST:1], dot, accumulator_result,
                        entry_probs, entry_alpha, entry_sum, entry_first, entry_last, entry_sum_row, entry_carry_row};

  stall_holds_stages : assert property (@(posedge clk) disable iff (reset) !$past(stall) || ($past(held_stages) == held_stages));

endmodule
