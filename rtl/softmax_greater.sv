// FP32 greater-than
module softmax_greater (
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic        greater
);

  logic        a_zero;
  logic        b_zero;

  // Compare magnitudes as they are
  // Both operands come from the multiplier, which returns every zero with a
  // zero fraction, so no subnormal encoding needs flushing here.
  assign a_zero = a[30:23] == 8'd0;
  assign b_zero = b[30:23] == 8'd0;

  always_comb begin
    if (a_zero && b_zero) begin
      greater = 1'b0;
    end else if (a[31] != b[31]) begin
      greater = b[31];
    end else if (a[31]) begin
      greater = a[30:0] < b[30:0];
    end else begin
      greater = a[30:0] > b[30:0];
    end
  end

endmodule
