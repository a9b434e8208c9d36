// Score array
module score_array #(
  parameter int LANES = 16
) (
  input  logic         clk,
  input  logic         reset_in,
  input  logic         stall_next,
  input  logic         scan_en,

  input  logic         key_valid,
  input  logic [8*LANES-1:0] key_elements,
  input  logic         key_step,
  input  logic [7:0]   key_query,
  input  logic         key_first_channel,
  input  logic         key_last_channel,
  input  logic [31:0]  key_block_scale,
  input  logic [4:0]   key_block_tokens,
  input  logic         key_block_first,
  input  logic         key_block_last,
  input  logic [2:0]   key_block_slot,

  output logic         score_valid,
  output logic [367:0] scores,
  output logic [31:0]  score_scale,
  output logic [4:0]   score_tokens,
  output logic         score_first,
  output logic         score_last,

  output logic         release_valid,
  output logic [2:0]   release_slot
);

  localparam int STEPS = 16 / LANES;

  (* keep *) logic reset;
  (* keep *) logic stall;

  logic         control_clk;
  logic         input_clk;
  logic         product_clk;
  logic [STEPS-1:0] accumulate_clk;
  logic         output_clk;

  logic         input_valid;
  logic [8*LANES-1:0] input_elements;
  logic [7:0]   input_query;
  logic         input_step;
  logic         input_first;
  logic         input_last;
  logic [31:0]  block_scale;
  logic [4:0]   block_tokens;
  logic         block_first;
  logic         block_last;
  logic [2:0]   block_slot;

  logic         product_valid;
  logic         product_step;
  logic         product_first;
  logic         product_last;

  logic [STEPS-1:0][22:0] lane_totals [LANES];
  logic         scores_done;
  logic         score_pending;
  logic         release_pending;
  logic         release_event;

  // Register reset and stall
  always_ff @(posedge clk) begin
    reset <= reset_in;
    stall <= stall_next;
  end

  // Gate the stage clocks
  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (reset || !stall),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  clock_gate u_input_gate (
    .clk         (clk),
    .enable      (!stall && key_valid),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (!stall && input_valid),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  // Gate one accumulator group per step
  for (genvar s = 0; s < STEPS; s++) begin : g_accumulate_gate
    clock_gate u_gate (
      .clk         (clk),
      .enable      (!stall && product_valid && (product_step == 1'(s))),
      .test_enable (scan_en),
      .gated_clk   (accumulate_clk[s])
    );
  end

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (scores_done),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  // Advance the valid bits
  always_ff @(posedge control_clk) begin
    if (reset) begin
      input_valid <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      input_valid <= key_valid;
      product_valid <= input_valid;
    end
  end

  // Register the channel. The query element is registered here at the array,
  // because its wire from the key unpacker crosses the block.
  always_ff @(posedge input_clk) begin
    input_elements <= key_elements;
    input_query <= key_query;
    input_step <= (STEPS == 1) ? 1'b0 : key_step;
    input_first <= key_first_channel;
    input_last <= key_last_channel;
  end

  // Keep the descriptor of the block whose last channel entered
  always_ff @(posedge input_clk) begin
    if (key_last_channel) begin
      block_scale <= key_block_scale;
      block_tokens <= key_block_tokens;
      block_first <= key_block_first;
      block_last <= key_block_last;
      block_slot <= key_block_slot;
    end
  end

  // Carry the channel flags
  always_ff @(posedge product_clk) begin
    product_step <= input_step;
    product_first <= input_first;
    product_last <= input_last;
  end

  // Multiply and accumulate in each lane
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    score_lane #(
      .STEPS (STEPS)
    ) u_lane (
      .product_clk    (product_clk),
      .accumulate_clk (accumulate_clk),
      .key            (input_elements[8 * lane +: 8]),
      .query          (input_query),
      .step           (product_step),
      .first_channel  (product_first),
      .totals         (lane_totals[lane])
    );
  end

  // Hand over the scores after the last step of channel 127. Lane l of step s
  // holds token s * LANES + l.
  assign scores_done = !stall && product_valid && product_last && (product_step == 1'(STEPS - 1));

  always_ff @(posedge output_clk) begin
    for (int s = 0; s < STEPS; s++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        scores[23 * (s * LANES + lane) +: 23] <= lane_totals[lane][s];
      end
    end
    score_scale <= block_scale;
    score_tokens <= block_tokens;
    score_first <= block_first;
    score_last <= block_last;
    release_slot <= block_slot;
  end

  // Raise score_valid and release_valid in a cycle without stall only, so
  // that a receiver sees each exactly once whether or not it is stalled.
  assign release_event = scores_done && block_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      score_valid <= 1'b0;
      score_pending <= 1'b0;
      release_valid <= 1'b0;
      release_pending <= 1'b0;
    end else begin
      score_valid <= (scores_done || score_pending) && !stall_next;
      score_pending <= (scores_done || score_pending) && stall_next;
      release_valid <= (release_event || release_pending) && !stall_next;
      release_pending <= (release_event || release_pending) && stall_next;
    end
  end

  // Check that a stall holds the stages. The property is written with
  // $past, because the synthesis frontend reads no implication.
  logic [8*LANES+57:0] held_registers;

  assign held_registers = {input_valid, product_valid, input_elements, input_query, input_step, input_first, input_last,
                           block_scale, block_tokens, block_first, block_last, block_slot,
                           product_step, product_first, product_last};

  stall_holds_stages : assert property (@(posedge clk) disable iff (reset) !$past(stall) || ($past(held_registers) == held_registers));

endmodule
