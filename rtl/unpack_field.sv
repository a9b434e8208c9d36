// Unpacker field shifter and residual extractors
module unpack_field (
  input  logic [511:0] window,
  input  logic [15:0]  offset_select,
  input  logic [8:1]   width_select,
  output logic [127:0] residuals
);

  logic [127:0] field;

  // Align the channel's bits at 16-bit steps
  // The offset and the width come one-hot from registers, which keeps each
  // select line to one gate for every output bit.
  always_comb begin
    field = '0;
    for (int step = 0; step < 16; step++) begin
      field = field | (window[16*step +: 128] & {128{offset_select[step]}});
    end
  end

  // Extract each token's residual
  // Widths 0 and 9 to 15 select nothing, so the element is the base.
  for (genvar token = 0; token < 16; token++) begin : g_token
    logic [7:0] residual;

    always_comb begin
      residual = 8'd0;
      for (int width = 1; width <= 8; width++) begin
        for (int index = 0; index < width; index++) begin
          residual[index] = residual[index] | (field[width*token + index] & width_select[width]);
        end
      end
    end

    assign residuals[8*token +: 8] = residual;
  end

endmodule
