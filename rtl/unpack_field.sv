// Unpacker field shifter and residual extractors
module unpack_field #(
  parameter int LANES = 16
) (
  input  logic [511:0]         window,
  input  logic [256/LANES-1:0] offset_select,
  input  logic [8:1]           width_select,
  output logic [8*LANES-1:0]   residuals
);

  localparam int Positions = 256 / LANES;

  logic [8*LANES-1:0] field;

  // Align the step's bits at LANES-bit units
  // The offset and the width come one-hot from registers, which keeps each
  // select line to one gate for every output bit.
  always_comb begin
    field = '0;
    for (int position = 0; position < Positions; position++) begin
      field = field | (window[LANES*position +: 8*LANES] & {(8*LANES){offset_select[position]}});
    end
  end

  // Extract each lane's residual
  // Widths 0 and 9 to 15 select nothing, so the element is the base.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [7:0] residual;

    always_comb begin
      residual = 8'd0;
      for (int width = 1; width <= 8; width++) begin
        for (int index = 0; index < width; index++) begin
          residual[index] = residual[index] | (field[width*lane + index] & width_select[width]);
        end
      end
    end

    assign residuals[8*lane +: 8] = residual;
  end

endmodule
