// exp2 by table interpolation
module exp2_unit (
  input  logic        clk,
  input  logic [31:0] argument,
  output logic [31:0] result,
  output logic [7:0]  probability
);

  logic [7:0]  argument_exponent;
  logic [7:0]  shift;
  logic [21:0] fixed_point;
  logic [23:0] table_entry;
  logic [16:0] table_slope;

  logic        out_of_range_1;
  logic [5:0]  octave_1;
  logic [9:0]  remainder_1;
  logic [23:0] entry_1;
  logic [16:0] slope_1;

  logic        out_of_range_2;
  logic [5:0]  octave_2;
  logic [23:0] entry_2;
  logic [20:0] drop_low_2;
  logic [19:0] drop_middle_2;
  logic [19:0] drop_high_2;
  logic [33:0] interpolated;

  logic        out_of_range_3;
  logic [5:0]  octave_3;
  logic [23:0] mantissa_3;

  logic [7:0]  result_exponent;
  logic [23:0] scaled;
  logic [23:0] lost_mask;
  logic        lost;
  logic [8:0]  quotient;
  logic        guard;
  logic        sticky;
  logic [8:0]  rounded;

  // Scale the magnitude to 16 fraction bits
  assign argument_exponent = argument[30:23];
  assign shift = 8'd134 - argument_exponent;

  always_comb begin
    if (argument_exponent < 8'd111) begin
      fixed_point = '0;
    end else begin
      fixed_point = 22'({1'b1, argument[22:0]} >> shift[4:0]);
    end
  end

  // Look up the segment
  exp2_table u_table (
    .index (fixed_point[15:10]),
    .entry (table_entry),
    .slope (table_slope)
  );

  always_ff @(posedge clk) begin
    out_of_range_1 <= argument_exponent > 8'd132;
    octave_1 <= fixed_point[21:16];
    remainder_1 <= fixed_point[9:0];
    entry_1 <= table_entry;
    slope_1 <= table_slope;
  end

  // Multiply the slope by the remainder in three parts
  always_ff @(posedge clk) begin
    out_of_range_2 <= out_of_range_1;
    octave_2 <= octave_1;
    entry_2 <= entry_1;
    drop_low_2 <= slope_1 * remainder_1[3:0];
    drop_middle_2 <= slope_1 * remainder_1[6:4];
    drop_high_2 <= slope_1 * remainder_1[9:7];
  end

  // Subtract the floor of the drop from the entry
  // The ten low ones turn the truncating shift into that floor.
  assign interpolated = {entry_2, 10'h3FF} - 34'(drop_low_2) - {10'd0, drop_middle_2, 4'd0} - {7'd0, drop_high_2, 7'd0};

  always_ff @(posedge clk) begin
    out_of_range_3 <= out_of_range_2;
    octave_3 <= octave_2;
    mantissa_3 <= interpolated[33:10];
  end

  // Pack the power of two
  assign result_exponent = (mantissa_3[23] ? 8'd127 : 8'd126) - {2'd0, octave_3};

  // Round 256 times the power to an unsigned byte
  assign scaled = mantissa_3 >> octave_3[3:0];
  assign lost_mask = ~(24'hFFFFFF << octave_3[3:0]);
  assign lost = (mantissa_3 & lost_mask) != 24'd0;
  assign quotient = scaled[23:15];
  assign guard = scaled[14];
  assign sticky = lost || (scaled[13:0] != 14'd0);
  assign rounded = quotient + {8'd0, guard && (sticky || quotient[0])};

  always_ff @(posedge clk) begin
    if (out_of_range_3) begin
      result <= '0;
    end else if (mantissa_3[23]) begin
      result <= {1'b0, result_exponent, 23'd0};
    end else begin
      result <= {1'b0, result_exponent, mantissa_3[21:0], 1'b0};
    end

    if (out_of_range_3 || octave_3 > 6'd8) begin
      probability <= '0;
    end else if (rounded[8]) begin
      probability <= 8'd255;
    end else begin
      probability <= rounded[7:0];
    end
  end

endmodule
