// Carry-save reduction tree
module ws_carry_save #(
  parameter int INPUTS  = 16,
  parameter int OUTPUTS = 2,
  parameter int WIDTH   = 16
) (
  input  logic [INPUTS-1:0][WIDTH-1:0]  rows_in,
  output logic [OUTPUTS-1:0][WIDTH-1:0] rows_out
);

  // Rows left after a number of 3:2 levels
  function automatic int rows_after(input int levels);
    int count;
    count = INPUTS;
    for (int i = 0; i < levels; i++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (rows_after(levels) > OUTPUTS) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  logic [LEVELS:0][INPUTS-1:0][WIDTH-1:0] rows;

  assign rows[0] = rows_in;

  // Compress each group of three rows into two, pass the rest down
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int COUNT = rows_after(level);
    localparam int GROUPS = COUNT / 3;

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [WIDTH-1:0] x;
      logic [WIDTH-1:0] y;
      logic [WIDTH-1:0] z;

      assign x = rows[level][3*group];
      assign y = rows[level][3*group+1];
      assign z = rows[level][3*group+2];
      assign rows[level+1][2*group] = x ^ y ^ z;
      assign rows[level+1][2*group+1] = ((x & y) | (x & z) | (y & z)) << 1;
    end

    for (genvar rest = 3 * GROUPS; rest < COUNT; rest++) begin : g_pass
      assign rows[level+1][rest-GROUPS] = rows[level][rest];
    end

    for (genvar unused = COUNT - GROUPS; unused < INPUTS; unused++) begin : g_tie
      assign rows[level+1][unused] = '0;
    end
  end

  assign rows_out = rows[LEVELS][OUTPUTS-1:0];

endmodule
