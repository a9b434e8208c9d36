// FP32 by FP32 divider with BF16 result
module bf16_divide (
  input  logic            clk,
  input  logic [31:0]     numerator,
  input  logic            select,
  input  logic [1:0][31:0] divisors,
  input  logic [1:0][26:0] triples,
  output logic [15:0]     result
);

  // Five radix-4 restoring steps against twice the divisor significand give
  // the 10-bit quotient floor(2^9 x numerator / divisor), which holds the
  // 8-bit significand and a guard bit whether the quotient lands in [1, 2) or
  // in [0.5, 1). The remainder gives the sticky bit. The caller supplies six
  // times the divisor significand, so that each step subtracts its three
  // multiples in parallel.
  localparam int STAGES = 5;

  // Decode operands, subnormal numerators flushed
  logic [31:0] divisor;
  logic        sign;
  logic        zero;
  logic [9:0]  exponent;

  assign divisor = divisors[select];
  assign sign = numerator[31] ^ divisor[31];
  assign zero = (numerator[30:23] == 8'd0);
  assign exponent = {2'b00, numerator[30:23]} - {2'b00, divisor[30:23]} + 10'd127;

  logic [STAGES:0][24:0] remainder;
  logic [STAGES:0][9:0]  quotient;
  logic [STAGES:0][9:0]  stage_exponent;
  logic [STAGES:0]       stage_sign;
  logic [STAGES:0]       stage_zero;
  logic [STAGES:0]       stage_select;

  assign remainder[0] = {2'b01, numerator[22:0]};
  assign quotient[0] = 10'd0;
  assign stage_exponent[0] = exponent;
  assign stage_sign[0] = sign;
  assign stage_zero[0] = zero;
  assign stage_select[0] = select;

  // Stages 1 to 5: one radix-4 digit each
  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    logic [31:0] stage_divisor;
    logic [24:0] single;
    logic [25:0] double;
    logic [26:0] triple;
    logic [26:0] shifted;
    logic [27:0] minus_single;
    logic [27:0] minus_double;
    logic [27:0] minus_triple;
    logic [24:0] partial;
    logic [9:0]  bits;
    logic [24:0] next_remainder;
    logic [9:0]  next_quotient;
    logic [9:0]  next_exponent;
    logic        next_sign;
    logic        next_zero;
    logic        next_select;

    assign stage_divisor = divisors[stage_select[s]];
    assign single = {1'b1, stage_divisor[22:0], 1'b0};
    assign double = {single, 1'b0};
    assign triple = triples[stage_select[s]];
    assign shifted = {remainder[s], 2'b00};
    assign minus_single = {1'b0, shifted} - {3'b000, single};
    assign minus_double = {1'b0, shifted} - {2'b00, double};
    assign minus_triple = {1'b0, shifted} - {1'b0, triple};

    always_comb begin
      if (!minus_triple[27]) begin
        partial = minus_triple[24:0];
        bits = {quotient[s][7:0], 2'd3};
      end else if (!minus_double[27]) begin
        partial = minus_double[24:0];
        bits = {quotient[s][7:0], 2'd2};
      end else if (!minus_single[27]) begin
        partial = minus_single[24:0];
        bits = {quotient[s][7:0], 2'd1};
      end else begin
        partial = shifted[24:0];
        bits = {quotient[s][7:0], 2'd0};
      end
    end

    always_ff @(posedge clk) begin
      next_remainder <= partial;
      next_quotient <= bits;
      next_exponent <= stage_exponent[s];
      next_sign <= stage_sign[s];
      next_zero <= stage_zero[s];
      next_select <= stage_select[s];
    end

    assign remainder[s+1] = next_remainder;
    assign quotient[s+1] = next_quotient;
    assign stage_exponent[s+1] = next_exponent;
    assign stage_sign[s+1] = next_sign;
    assign stage_zero[s+1] = next_zero;
    assign stage_select[s+1] = next_select;
  end

  // Normalize and round to nearest even
  logic       high;
  logic [7:0] mantissa;
  logic       guard;
  logic       sticky;
  logic       round_up;
  logic [8:0] rounded;
  logic [9:0] result_exponent;

  assign high = quotient[STAGES][9];
  assign mantissa = high ? quotient[STAGES][9:2] : quotient[STAGES][8:1];
  assign guard = high ? quotient[STAGES][1] : quotient[STAGES][0];
  assign sticky = (high && quotient[STAGES][0]) || (remainder[STAGES] != 25'd0);
  assign round_up = guard && (sticky || mantissa[0]);
  assign rounded = {1'b0, mantissa} + {8'd0, round_up};
  assign result_exponent = stage_exponent[STAGES] - {9'd0, !high} + {9'd0, rounded[8]};

  // Stage 6: flush, saturate and pack
  always_ff @(posedge clk) begin
    if (stage_zero[STAGES] || result_exponent[9] || (result_exponent == 10'd0)) begin
      result <= {stage_sign[STAGES], 15'd0};
    end else if (result_exponent[8:0] >= 9'd255) begin
      result <= {stage_sign[STAGES], 8'hfe, 7'h7f};
    end else begin
      result <= {stage_sign[STAGES], result_exponent[7:0], rounded[6:0]};
    end
  end

endmodule
