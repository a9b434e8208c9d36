// Online softmax
module softmax (
  input  logic         clk,
  input  logic         reset_in,
  input  logic         stall_next,
  input  logic         scan_en,

  input  logic         score_valid,
  input  logic [367:0] scores,
  input  logic [31:0]  score_scale,
  input  logic [4:0]   score_tokens,
  input  logic         score_first,
  input  logic         score_last,

  output logic         prob_valid,
  input  logic         prob_ready,
  output logic [127:0] probs,
  output logic [31:0]  prob_alpha,
  output logic [31:0]  prob_sum,
  output logic         prob_first,
  output logic         prob_last
);

  // Schedule in cycles after the block starts
  // One multiplier and one adder are shared. Pass one selects token t in cycle t
  // for the block maximum, and pass two selects it again in cycle PASS_TWO + t
  // for the probabilities, so no scaled score is stored.
  localparam int CONVERT_LATENCY = 2;
  localparam int FP_LATENCY = 3;
  localparam int EXP2_LATENCY = 4;
  localparam int SCALE_LOAD = CONVERT_LATENCY - 1;
  localparam int MAX_FIRST = CONVERT_LATENCY + FP_LATENCY;
  localparam int MAX_LAST = MAX_FIRST + 15;
  localparam int ALPHA_ISSUE = MAX_LAST + 1;
  localparam int ALPHA_READY = ALPHA_ISSUE + 1 + FP_LATENCY + EXP2_LATENCY;
  localparam int PASS_TWO = ALPHA_ISSUE + 1 - CONVERT_LATENCY - FP_LATENCY;
  localparam int PROB_FIRST = ALPHA_ISSUE + 2 + FP_LATENCY + EXP2_LATENCY;
  localparam int PROB_LAST = PROB_FIRST + 15;
  localparam int SUM_SCALE = PASS_TWO + 15 + CONVERT_LATENCY;
  localparam int SUM_PRODUCT = SUM_SCALE + 1 + FP_LATENCY;
  localparam int SUM_ISSUE = PROB_LAST + 1;
  localparam int FINISH = SUM_ISSUE + 1 + FP_LATENCY;

  (* keep *) logic reset;
  (* keep *) logic stall;

  logic         capture;
  logic         take;
  logic         start;
  logic         finish;
  logic         pending;
  logic         running;
  logic [5:0]   step;

  logic [367:0] held_scores;
  logic [31:0]  block_scale;
  logic [4:0]   block_tokens;
  logic         block_first;
  logic         block_last;

  logic [3:0]   token;
  logic [22:0]  token_scores [16];
  logic [22:0]  score;
  logic         score_negative;
  logic [22:0]  score_magnitude;
  logic [31:0]  score_float;

  logic [31:0]  multiplier_a;
  logic [31:0]  multiplier_b;
  logic [31:0]  product;
  logic [31:0]  adder_a;
  logic [31:0]  adder_b;
  logic [31:0]  adder_result;

  logic [4:0]   max_token;
  logic         product_greater;
  logic [31:0]  block_max;
  logic         block_max_greater;
  logic [31:0]  running_max;
  logic [31:0]  max_next;

  logic [31:0]  exp2_result;
  logic [7:0]   exp2_probability;
  logic [4:0]   prob_token;
  logic [7:0]   prob_masked;
  logic [11:0]  prob_total;
  logic [31:0]  total_float;

  logic control_clk;
  logic input_clk;
  logic pipe_clk;
  logic scale_clk;
  logic max_clk;
  logic running_max_clk;
  logic adder_a_clk;
  logic adder_b_clk;
  logic prob_clk;
  logic alpha_clk;
  logic result_clk;

  // Register reset and stall
  always_ff @(posedge clk) begin
    reset <= reset_in;
    stall <= stall_next;
  end

  // Sequence the blocks
  // A transfer on either side counts only in a cycle without stall, when the
  // registers of both units move. A block starts only into an empty output
  // register, because the probabilities are shifted straight into it.
  assign capture = score_valid && !stall && !reset;
  assign take = prob_valid && prob_ready && !stall;
  assign finish = running && (step == 6'(FINISH)) && !stall;
  assign start = (pending || capture) && !running && (!prob_valid || take) && !stall && !reset;

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (!stall || reset),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (reset) begin
      pending <= 1'b0;
      running <= 1'b0;
      step <= '0;
      prob_valid <= 1'b0;
    end else begin
      pending <= (pending || capture) && !start;
      running <= start || (running && !finish);
      if (start) begin
        step <= '0;
      end else if (running) begin
        step <= step + 6'd1;
      end
      prob_valid <= finish || (prob_valid && !take);
    end
  end

  // Capture the scores
  clock_gate u_input_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    held_scores <= scores;
    block_scale <= score_scale;
    block_tokens <= score_tokens;
    block_first <= score_first;
    block_last <= score_last;
  end

  // Gate the shared pipeline
  clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (running && !stall),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  // Select the token of this cycle
  // Pass two starts one step past a multiple of 16, so its token is the low
  // step bits less one.
  assign token = step[3:0] - {3'd0, step[5:4] != 2'd0};

  always_comb begin
    for (int index = 0; index < 16; index++) begin
      token_scores[index] = held_scores[23*index +: 23];
    end
  end

  assign score = token_scores[token];

  // Convert the score to FP32
  always_ff @(posedge pipe_clk) begin
    score_negative <= score[22];
    score_magnitude <= score[22] ? 23'(-score) : score;
  end

  softmax_int_to_float #(
    .WIDTH (23)
  ) u_score_float (
    .negative  (score_negative),
    .magnitude (score_magnitude),
    .result    (score_float)
  );

  // Load multiplier operands
  always_ff @(posedge pipe_clk) begin
    if (step == 6'(SUM_SCALE)) begin
      multiplier_a <= prob_sum;
    end else begin
      multiplier_a <= score_float;
    end
  end

  clock_gate u_scale_gate (
    .clk         (clk),
    .enable      (running && !stall && (step == 6'(SCALE_LOAD) || step == 6'(SUM_SCALE))),
    .test_enable (scan_en),
    .gated_clk   (scale_clk)
  );

  always_ff @(posedge scale_clk) begin
    if (step == 6'(SUM_SCALE)) begin
      multiplier_b <= prob_alpha;
    end else begin
      multiplier_b <= block_scale;
    end
  end

  fp32_mul u_multiplier (
    .clk    (pipe_clk),
    .a      (multiplier_a),
    .b      (multiplier_b),
    .result (product)
  );

  // Track the block maximum over the valid tokens
  assign max_token = 5'(step - 6'(MAX_FIRST));

  softmax_greater u_block_compare (
    .a       (product),
    .b       (block_max),
    .greater (product_greater)
  );

  clock_gate u_max_gate (
    .clk         (clk),
    .enable      (running && !stall && step >= 6'(MAX_FIRST) && step <= 6'(MAX_LAST) && (step == 6'(MAX_FIRST) || (max_token < block_tokens && product_greater))),
    .test_enable (scan_en),
    .gated_clk   (max_clk)
  );

  always_ff @(posedge max_clk) begin
    block_max <= product;
  end

  // Update the running maximum
  softmax_greater u_running_compare (
    .a       (block_max),
    .b       (running_max),
    .greater (block_max_greater)
  );

  assign max_next = (block_first || block_max_greater) ? block_max : running_max;

  clock_gate u_running_max_gate (
    .clk         (clk),
    .enable      (running && !stall && step == 6'(ALPHA_ISSUE)),
    .test_enable (scan_en),
    .gated_clk   (running_max_clk)
  );

  always_ff @(posedge running_max_clk) begin
    running_max <= max_next;
  end

  // Load adder operands
  // Operand a holds l * alpha from SUM_PRODUCT until the sum of the
  // probabilities joins it in operand b at SUM_ISSUE. The first block of a
  // head takes zero instead, because l is not reset and may be unknown.
  clock_gate u_adder_a_gate (
    .clk         (clk),
    .enable      (running && !stall && step >= 6'(ALPHA_ISSUE) && step <= 6'(SUM_PRODUCT)),
    .test_enable (scan_en),
    .gated_clk   (adder_a_clk)
  );

  always_ff @(posedge adder_a_clk) begin
    if (step == 6'(ALPHA_ISSUE)) begin
      adder_a <= running_max;
    end else if (step == 6'(SUM_PRODUCT) && block_first) begin
      adder_a <= '0;
    end else begin
      adder_a <= product;
    end
  end

  clock_gate u_adder_b_gate (
    .clk         (clk),
    .enable      (running && !stall && (step == 6'(ALPHA_ISSUE) || step == 6'(SUM_ISSUE))),
    .test_enable (scan_en),
    .gated_clk   (adder_b_clk)
  );

  always_ff @(posedge adder_b_clk) begin
    if (step == 6'(ALPHA_ISSUE)) begin
      adder_b <= {!max_next[31], max_next[30:0]};
    end else begin
      adder_b <= total_float;
    end
  end

  fp32_add u_adder (
    .clk    (pipe_clk),
    .a      (adder_a),
    .b      (adder_b),
    .result (adder_result)
  );

  // Evaluate exp2
  exp2_unit u_exp2 (
    .clk         (pipe_clk),
    .argument    (adder_result),
    .result      (exp2_result),
    .probability (exp2_probability)
  );

  // Shift the probabilities into the output register and sum them
  assign prob_token = 5'(step - 6'(PROB_FIRST));
  assign prob_masked = (prob_token < block_tokens) ? exp2_probability : 8'd0;

  clock_gate u_prob_gate (
    .clk         (clk),
    .enable      (running && !stall && step >= 6'(PROB_FIRST) && step <= 6'(PROB_LAST)),
    .test_enable (scan_en),
    .gated_clk   (prob_clk)
  );

  always_ff @(posedge prob_clk) begin
    probs <= {prob_masked, probs[127:8]};
    if (step == 6'(PROB_FIRST)) begin
      prob_total <= {4'd0, prob_masked};
    end else begin
      prob_total <= prob_total + {4'd0, prob_masked};
    end
  end

  softmax_int_to_float #(
    .WIDTH (12)
  ) u_total_float (
    .negative  (1'b0),
    .magnitude (prob_total),
    .result    (total_float)
  );

  // Load alpha, zero on the first block of a head
  clock_gate u_alpha_gate (
    .clk         (clk),
    .enable      (running && !stall && step == 6'(ALPHA_READY)),
    .test_enable (scan_en),
    .gated_clk   (alpha_clk)
  );

  always_ff @(posedge alpha_clk) begin
    if (block_first) begin
      prob_alpha <= '0;
    end else begin
      prob_alpha <= exp2_result;
    end
  end

  // Load the running sum, which is also the next block's l
  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (finish),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    prob_sum <= adder_result;
    prob_first <= block_first;
    prob_last <= block_last;
  end

endmodule
