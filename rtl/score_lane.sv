// Score lane
module score_lane (
  input  logic               product_clk,
  input  logic               accumulate_clk,
  input  logic signed [7:0]  key,
  input  logic signed [7:0]  query,
  input  logic               first_channel,
  output logic signed [22:0] total
);

  logic signed [15:0] product;
  logic signed [22:0] accumulator;

  // Multiply
  always_ff @(posedge product_clk) begin
    product <= key * query;
  end

  // Accumulate, restarting on channel 0
  assign total = first_channel ? 23'(product) : accumulator + 23'(product);

  always_ff @(posedge accumulate_clk) begin
    accumulator <= total;
  end

endmodule
