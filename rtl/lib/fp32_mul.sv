// FP32 multiplier
module fp32_mul (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] result
);

  // Decode operands, subnormals flushed
  logic        sign;
  logic        zero;
  logic [9:0]  exponent_sum;
  logic [23:0] mantissa_a;
  logic [23:0] mantissa_b;

  assign sign = a[31] ^ b[31];
  assign zero = (a[30:23] == 8'd0) || (b[30:23] == 8'd0);
  assign exponent_sum = {2'b00, a[30:23]} + {2'b00, b[30:23]} - 10'd127;
  assign mantissa_a = {1'b1, a[22:0]};
  assign mantissa_b = {1'b1, b[22:0]};

  // Reduce the 24 partial products to two rows with 3:2 compressors
  logic [47:0] level0 [24];
  logic [47:0] level1 [16];
  logic [47:0] level2 [11];
  logic [47:0] level3 [8];
  logic [47:0] level4 [6];
  logic [47:0] level5 [4];
  logic [47:0] level6 [3];
  logic [47:0] level7 [2];

  function automatic logic [95:0] compress(input logic [47:0] x, input logic [47:0] y, input logic [47:0] z);
    logic [47:0] sum;
    logic [47:0] carry;
    sum = x ^ y ^ z;
    carry = ((x & y) | (x & z) | (y & z)) << 1;
    return {carry, sum};
  endfunction

  always_comb begin
    for (int i = 0; i < 24; i++) begin
      level0[i] = mantissa_b[i] ? ({24'd0, mantissa_a} << i) : 48'd0;
    end
    for (int i = 0; i < 8; i++) begin
      {level1[2*i+1], level1[2*i]} = compress(level0[3*i], level0[3*i+1], level0[3*i+2]);
    end
    for (int i = 0; i < 5; i++) begin
      {level2[2*i+1], level2[2*i]} = compress(level1[3*i], level1[3*i+1], level1[3*i+2]);
    end
    level2[10] = level1[15];
    for (int i = 0; i < 3; i++) begin
      {level3[2*i+1], level3[2*i]} = compress(level2[3*i], level2[3*i+1], level2[3*i+2]);
    end
    level3[6] = level2[9];
    level3[7] = level2[10];
    for (int i = 0; i < 2; i++) begin
      {level4[2*i+1], level4[2*i]} = compress(level3[3*i], level3[3*i+1], level3[3*i+2]);
    end
    level4[4] = level3[6];
    level4[5] = level3[7];
    for (int i = 0; i < 2; i++) begin
      {level5[2*i+1], level5[2*i]} = compress(level4[3*i], level4[3*i+1], level4[3*i+2]);
    end
    {level6[1], level6[0]} = compress(level5[0], level5[1], level5[2]);
    level6[2] = level5[3];
    {level7[1], level7[0]} = compress(level6[0], level6[1], level6[2]);
  end

  // Stage 1: product in carry-save form
  logic        stage1_sign;
  logic        stage1_zero;
  logic [9:0]  stage1_exponent;
  logic [47:0] stage1_sum;
  logic [47:0] stage1_carry;

  always_ff @(posedge clk) begin
    stage1_sign <= sign;
    stage1_zero <= zero;
    stage1_exponent <= exponent_sum;
    stage1_sum <= level7[0];
    stage1_carry <= level7[1];
  end

  // Exponent candidates for a normalize and a rounding carry
  logic [2:0][7:0] exponent_field;
  logic [2:0]  exponent_low;
  logic [2:0]  exponent_high;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      logic [9:0] candidate;
      candidate = stage1_exponent + 10'(i);
      exponent_field[i] = candidate[7:0];
      exponent_low[i] = candidate[9] || (candidate == 10'd0);
      exponent_high[i] = !candidate[9] && (candidate[8:0] >= 9'd255);
    end
  end

  // Add the upper rows with each possible carry from the low rows and each
  // rounding increment, so that stage 3 rounds by selection and has no adder.
  logic [23:0] low_sum;
  logic [25:0] upper [4];
  logic [25:0] upper_sum;
  logic [25:0] upper_carry;

  assign low_sum = {1'b0, stage1_sum[22:0]} + {1'b0, stage1_carry[22:0]};
  assign upper_sum = {1'b0, stage1_sum[47:23]};
  assign upper_carry = {1'b0, stage1_carry[47:23]};

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic [25:0] constant;
      logic [25:0] sum_row;
      logic [25:0] carry_row;
      constant = 26'(i);
      sum_row = upper_sum ^ upper_carry ^ constant;
      carry_row = ((upper_sum & upper_carry) | (upper_sum & constant) | (upper_carry & constant)) << 1;
      upper[i] = sum_row + carry_row;
    end
  end

  // Stage 2: truncated product with its increments
  logic        stage2_sign;
  logic        stage2_zero;
  logic [2:0][7:0] stage2_exponent_field;
  logic [2:0]  stage2_underflow;
  logic [2:0]  stage2_overflow;
  logic [25:0] stage2_upper;
  logic [25:0] stage2_upper_plus1;
  logic [25:0] stage2_upper_plus2;
  logic        stage2_bit22;
  logic        stage2_sticky;

  always_ff @(posedge clk) begin
    stage2_sign <= stage1_sign;
    stage2_zero <= stage1_zero;
    stage2_exponent_field <= exponent_field;
    stage2_underflow <= exponent_low;
    stage2_overflow <= exponent_high;
    stage2_upper <= low_sum[23] ? upper[1] : upper[0];
    stage2_upper_plus1 <= low_sum[23] ? upper[2] : upper[1];
    stage2_upper_plus2 <= low_sum[23] ? upper[3] : upper[2];
    stage2_bit22 <= low_sum[22];
    stage2_sticky <= |low_sum[21:0];
  end

  // Round to nearest even on the normalized product in [1, 4)
  logic        high;
  logic        guard;
  logic        sticky;
  logic        round_up;
  logic [25:0] rounded;
  logic [22:0] fraction;
  logic        carry_out;
  logic [1:0]  select;

  assign high = stage2_upper[24];
  assign guard = high ? stage2_upper[0] : stage2_bit22;
  assign sticky = stage2_sticky || (high && stage2_bit22);
  assign round_up = guard && (sticky || (high ? stage2_upper[1] : stage2_upper[0]));

  always_comb begin
    if (high) begin
      rounded = round_up ? stage2_upper_plus2 : stage2_upper;
      fraction = rounded[23:1];
      carry_out = rounded[25];
    end else begin
      rounded = round_up ? stage2_upper_plus1 : stage2_upper;
      fraction = rounded[22:0];
      carry_out = rounded[24];
    end
  end

  assign select = {1'b0, high} + {1'b0, carry_out};

  // Flush below 2^-126, saturate above the largest finite value
  logic [31:0] packed_result;

  always_comb begin
    packed_result = {stage2_sign, stage2_exponent_field[select], fraction};
    if (stage2_zero || stage2_underflow[select]) begin
      packed_result = {stage2_sign, 31'd0};
    end else if (stage2_overflow[select]) begin
      packed_result = {stage2_sign, 8'hfe, 23'h7fffff};
    end
  end

  // Stage 3: result register
  always_ff @(posedge clk) begin
    result <= packed_result;
  end

endmodule
