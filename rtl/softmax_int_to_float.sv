// Integer to FP32 conversion
module softmax_int_to_float #(
  parameter int WIDTH = 23
) (
  input  logic             negative,
  input  logic [WIDTH-1:0] magnitude,
  output logic [31:0]      result
);

  logic [4:0]       leading;
  logic [WIDTH-1:0] normalized;
  logic [7:0]       exponent;

  // Find the leading one
  always_comb begin
    leading = '0;
    for (int position = 1; position < WIDTH; position++) begin
      if (magnitude[position]) begin
        leading = 5'(position);
      end
    end
  end

  // Normalize, exact for every width up to 24 bits
  assign normalized = magnitude << (5'(WIDTH - 1) - leading);
  assign exponent = 8'd127 + {3'd0, leading};

  always_comb begin
    if (magnitude == '0) begin
      result = '0;
    end else begin
      result = {negative, exponent, normalized[WIDTH-2:0], {(24 - WIDTH){1'b0}}};
    end
  end

endmodule
