// SCUTUM-ATTN decode attention engine
module scutum_attn #(
  parameter int LANES = 16
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  input  logic         kv_valid,
  output logic         kv_ready,
  input  logic [255:0] kv_data,

  input  logic         query_valid,
  output logic         query_ready,
  input  logic [31:0]  query_data,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [63:0]  out_data,

  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

endmodule
