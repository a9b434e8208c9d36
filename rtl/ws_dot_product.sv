// Probability-value dot product
module ws_dot_product (
  input  logic        clk,
  input  logic [127:0] values,
  input  logic [127:0] probs,
  input  logic [20:0] prob_sum_row,
  input  logic [20:0] prob_carry_row,
  output logic [20:0] dot
);

  // Offset each INT8 value by 128 so that every partial product is unsigned.
  // The offset comes back as -128 times the sum of the probabilities, which is
  // fixed for the block and arrives here in carry-save form.
  logic [130:0][20:0] rows;

  always_comb begin
    for (int t = 0; t < 16; t++) begin
      logic [7:0] offset_value;
      offset_value = values[8*t +: 8] ^ 8'h80;
      for (int j = 0; j < 8; j++) begin
        rows[8*t+j] = probs[8*t+j] ? (21'(offset_value) << j) : 21'd0;
      end
    end
    rows[128] = ~(prob_sum_row << 7);
    rows[129] = ~(prob_carry_row << 7);
    rows[130] = 21'd2;
  end

  // Reduce to eight rows
  logic [7:0][20:0] partial;

  ws_carry_save #(
    .INPUTS  (131),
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

  ws_carry_save #(
    .INPUTS  (8),
    .OUTPUTS (2),
    .WIDTH   (21)
  ) u_second (
    .rows_in  (stage1_partial),
    .rows_out (final_rows)
  );

  // Stage 2: signed dot product
  always_ff @(posedge clk) begin
    dot <= final_rows[0] + final_rows[1];
  end

endmodule
