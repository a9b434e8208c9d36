// FP32 adder
module fp32_add (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] result
);

  // Flush subnormal operands
  logic        zero_a;
  logic        zero_b;
  logic [30:0] magnitude_a;
  logic [30:0] magnitude_b;

  assign zero_a = (a[30:23] == 8'd0);
  assign zero_b = (b[30:23] == 8'd0);
  assign magnitude_a = zero_a ? 31'd0 : a[30:0];
  assign magnitude_b = zero_b ? 31'd0 : b[30:0];

  // Order operands by magnitude
  logic        swap;
  logic [30:0] magnitude_big;
  logic [30:0] magnitude_small;
  logic        sign_big;

  assign swap = magnitude_b > magnitude_a;
  assign magnitude_big = swap ? magnitude_b : magnitude_a;
  assign magnitude_small = swap ? magnitude_a : magnitude_b;
  assign sign_big = swap ? b[31] : a[31];

  // Take the exponent difference from the exponents alone, in parallel with the compare
  logic [8:0]  difference_ab;
  logic [8:0]  difference_ba;
  logic [7:0]  difference;
  logic [4:0]  shift;

  assign difference_ab = {1'b0, magnitude_a[30:23]} - {1'b0, magnitude_b[30:23]};
  assign difference_ba = {1'b0, magnitude_b[30:23]} - {1'b0, magnitude_a[30:23]};
  assign difference = difference_ab[8] ? difference_ba[7:0] : difference_ab[7:0];
  assign shift = (difference > 8'd31) ? 5'd31 : difference[4:0];

  // Align the smaller operand, keeping guard, round and sticky bits
  logic [23:0] mantissa_big;
  logic [23:0] mantissa_small;
  logic [55:0] shifted;
  logic [26:0] aligned;

  assign mantissa_big = {(magnitude_big[30:23] != 8'd0), magnitude_big[22:0]};
  assign mantissa_small = {(magnitude_small[30:23] != 8'd0), magnitude_small[22:0]};
  assign shifted = {mantissa_small, 32'd0} >> shift;
  assign aligned = {shifted[55:30], |shifted[29:0]};

  // Stage 1: aligned operands
  logic        stage1_subtract;
  logic        stage1_sign;
  logic        stage1_negative_zeros;
  logic [7:0]  stage1_exponent;
  logic [23:0] stage1_big;
  logic [26:0] stage1_small;

  always_ff @(posedge clk) begin
    stage1_subtract <= a[31] ^ b[31];
    stage1_sign <= sign_big;
    stage1_negative_zeros <= zero_a && zero_b && a[31] && b[31];
    stage1_exponent <= magnitude_big[30:23];
    stage1_big <= mantissa_big;
    stage1_small <= aligned;
  end

  // Form the sum and the sum plus each rounding increment (4, 8 and 16), so
  // that stage 3 rounds by selection and has no adder.
  logic [28:0] big_extended;
  logic [28:0] small_extended;
  logic [28:0] sums [4];

  assign big_extended = {2'b00, stage1_big, 3'd0};
  assign small_extended = stage1_subtract ? ~{2'b00, stage1_small} : {2'b00, stage1_small};

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic [28:0] constant;
      logic [28:0] sum_row;
      logic [28:0] carry_row;
      constant = (i == 0) ? 29'd0 : (29'd2 << i);
      constant = constant + {28'd0, stage1_subtract};
      sum_row = big_extended ^ small_extended ^ constant;
      carry_row = ((big_extended & small_extended) | (big_extended & constant) | (small_extended & constant)) << 1;
      sums[i] = sum_row + carry_row;
    end
  end

  // Count leading zeros below the carry bit
  logic [4:0]  leading_zeros;

  always_comb begin
    leading_zeros = 5'd27;
    for (int i = 0; i < 27; i++) begin
      if (sums[0][i]) begin
        leading_zeros = 5'(26 - i);
      end
    end
  end

  // Exponent candidates for the rounding cases
  logic [3:0][7:0] exponent_field;
  logic [3:0]  exponent_low;
  logic [3:0]  exponent_high;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic [9:0] candidate;
      candidate = {2'b00, stage1_exponent} + 10'(i) - 10'd1;
      exponent_field[i] = candidate[7:0];
      exponent_low[i] = candidate[9] || (candidate == 10'd0);
      exponent_high[i] = !candidate[9] && (candidate[8:0] >= 9'd255);
    end
  end

  // Stage 2: raw sum and rounded alternatives
  logic        stage2_sign;
  logic        stage2_negative_zeros;
  logic [7:0]  stage2_exponent;
  logic [3:0][7:0] stage2_exponent_field;
  logic [3:0]  stage2_underflow;
  logic [3:0]  stage2_overflow;
  logic [27:0] stage2_sum;
  logic [28:0] stage2_sum_plus4;
  logic [28:0] stage2_sum_plus8;
  logic [28:0] stage2_sum_plus16;
  logic [4:0]  stage2_leading_zeros;

  always_ff @(posedge clk) begin
    stage2_sign <= stage1_sign;
    stage2_negative_zeros <= stage1_negative_zeros;
    stage2_exponent <= stage1_exponent;
    stage2_exponent_field <= exponent_field;
    stage2_underflow <= exponent_low;
    stage2_overflow <= exponent_high;
    stage2_sum <= sums[0][27:0];
    stage2_sum_plus4 <= sums[1];
    stage2_sum_plus8 <= sums[2];
    stage2_sum_plus16 <= sums[3];
    stage2_leading_zeros <= leading_zeros;
  end

  // Round the sums that need it, by selecting the incremented alternative
  logic        round_up;
  logic [28:0] rounded;
  logic [22:0] fraction;
  logic [1:0]  select;
  logic        cancelled;

  always_comb begin
    cancelled = 1'b0;
    if (stage2_sum[27]) begin
      round_up = stage2_sum[3] && ((|stage2_sum[2:0]) || stage2_sum[4]);
      rounded = round_up ? stage2_sum_plus16 : {1'b0, stage2_sum};
      fraction = rounded[26:4];
      select = rounded[28] ? 2'd3 : 2'd2;
    end else if (stage2_sum[26]) begin
      round_up = stage2_sum[2] && ((|stage2_sum[1:0]) || stage2_sum[3]);
      rounded = round_up ? stage2_sum_plus8 : {1'b0, stage2_sum};
      fraction = rounded[25:3];
      select = rounded[27] ? 2'd2 : 2'd1;
    end else if (stage2_sum[25]) begin
      round_up = stage2_sum[1] && (stage2_sum[0] || stage2_sum[2]);
      rounded = round_up ? stage2_sum_plus4 : {1'b0, stage2_sum};
      fraction = rounded[24:2];
      select = rounded[26] ? 2'd1 : 2'd0;
    end else begin
      round_up = 1'b0;
      rounded = {1'b0, stage2_sum};
      fraction = 23'd0;
      select = 2'd0;
      cancelled = 1'b1;
    end
  end

  // Normalize a cancellation of two or more leading bits, which is always exact
  logic [26:0] normalized;
  logic [8:0]  exponent_cancelled;

  assign normalized = stage2_sum[26:0] << stage2_leading_zeros;
  assign exponent_cancelled = {1'b0, stage2_exponent} - {4'd0, stage2_leading_zeros};

  // Apply zero, flush and saturation rules
  logic        exact_zero;
  logic [31:0] packed_result;

  assign exact_zero = (stage2_sum == 28'd0);

  always_comb begin
    packed_result = {stage2_sign, stage2_exponent_field[select], fraction};
    if (exact_zero) begin
      packed_result = {stage2_negative_zeros, 31'd0};
    end else if (cancelled) begin
      packed_result = {stage2_sign, exponent_cancelled[7:0], normalized[25:3]};
      if (exponent_cancelled[8] || (exponent_cancelled == 9'd0)) begin
        packed_result = {stage2_sign, 31'd0};
      end
    end else if (stage2_underflow[select]) begin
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
