// Score lane
module score_lane #(
  parameter int STEPS = 1
) (
  input  logic                   product_clk,
  input  logic [STEPS-1:0]       accumulate_clk,
  input  logic signed [7:0]      key,
  input  logic signed [7:0]      query,
  input  logic                   step,
  input  logic                   first_channel,
  output logic [STEPS-1:0][22:0] totals
);

  logic signed [15:0]     product;
  logic [STEPS-1:0][22:0] accumulators;
  logic signed [22:0]     previous;
  logic signed [22:0]     total;

  // Multiply
  always_ff @(posedge product_clk) begin
    product <= key * query;
  end

  // Pick the accumulator of this step
  if (STEPS == 1) begin : g_single
    assign previous = accumulators[0];
  end else begin : g_double
    assign previous = step ? accumulators[1] : accumulators[0];
  end

  // Accumulate, restarting on channel 0
  assign total = first_channel ? 23'(product) : previous + 23'(product);

  for (genvar s = 0; s < STEPS; s++) begin : g_step
    logic [22:0] accumulator;

    always_ff @(posedge accumulate_clk[s]) begin
      accumulator <= total;
    end

    assign accumulators[s] = accumulator;
  end

  // Hand over the earlier steps from their accumulators and the last one
  // straight from the adder
  for (genvar s = 0; s < STEPS - 1; s++) begin : g_saved
    assign totals[s] = accumulators[s];
  end
  assign totals[STEPS-1] = total;

endmodule
