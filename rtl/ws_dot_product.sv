// Probability-value dot product
module ws_dot_product #(
  parameter int LANES = 16
) (
  input  logic               clk,
  input  logic [8*LANES-1:0] values,
  input  logic [8*LANES-1:0] probs,
  input  logic [20:0]        prob_sum_row,
  input  logic [20:0]        prob_carry_row,
  input  logic               first_step,
  input  logic               later_step,
  output logic [20:0]        dot
);

  localparam int STEPS = 16 / LANES;
  localparam int TERMS = 8 * LANES;

  // Offset each INT8 value by 128 so that every partial product is unsigned.
  // The offset comes back as -128 times the sum of all 16 probabilities, which
  // arrives here in carry-save form. Step 0 of a channel subtracts the whole
  // offset and step 1 none, so only the modulo-2^21 sum of the two steps is
  // the exact signed dot product.
  logic [TERMS+2:0][20:0] rows;
  logic                   correct;

  assign correct = (STEPS == 1) || first_step;

  always_comb begin
    for (int t = 0; t < LANES; t++) begin
      logic [7:0] offset_value;
      offset_value = values[8*t +: 8] ^ 8'h80;
      for (int j = 0; j < 8; j++) begin
        rows[8*t+j] = probs[8*t+j] ? (21'(offset_value) << j) : 21'd0;
      end
    end
    rows[TERMS] = correct ? ~(prob_sum_row << 7) : 21'd0;
    rows[TERMS+1] = correct ? ~(prob_carry_row << 7) : 21'd0;
    rows[TERMS+2] = correct ? 21'd2 : 21'd0;
  end

  // Reduce to eight rows
  logic [7:0][20:0] partial;

  ws_carry_save #(
    .INPUTS  (TERMS + 3),
    .OUTPUTS (8),
    .WIDTH   (21)
  ) u_first (
    .rows_in  (rows),
    .rows_out (partial)
  );

  // Stage 1: eight partial rows
  logic [7:0][20:0] stage1_partial;

  always_ff @(posedge clk) begin
    stage1_partial <= partial;
  end

  // Reduce to two rows and add
  logic [1:0][20:0] final_rows;

  if (STEPS == 1) begin : g_one_step
    ws_carry_save #(
      .INPUTS  (8),
      .OUTPUTS (2),
      .WIDTH   (21)
    ) u_second (
      .rows_in  (stage1_partial),
      .rows_out (final_rows)
    );
  end else begin : g_two_steps
    // Add the partial sum of step 0, still in the output register, to step 1
    logic [8:0][20:0] second_rows;

    assign second_rows = {(later_step ? dot : 21'd0), stage1_partial};

    ws_carry_save #(
      .INPUTS  (9),
      .OUTPUTS (2),
      .WIDTH   (21)
    ) u_second (
      .rows_in  (second_rows),
      .rows_out (final_rows)
    );
  end

  // Stage 2: signed dot product, or the partial sum of step 0
  always_ff @(posedge clk) begin
    dot <= final_rows[0] + final_rows[1];
  end

endmodule
