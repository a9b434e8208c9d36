// Two-word SRAM read-data buffer
module ws_read_buffer #(
  parameter int WIDTH = 128
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             read,
  input  logic [WIDTH-1:0] read_data,
  input  logic             take,
  output logic [WIDTH-1:0] word
);

  // Capture the word in the cycle after its read, whatever the stall
  logic returning;

  always_ff @(posedge clk) begin
    if (reset) begin
      returning <= 1'b0;
    end else begin
      returning <= read;
    end
  end

  // Pointers
  logic write_pointer;
  logic read_pointer;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
    end else begin
      if (returning) begin
        write_pointer <= !write_pointer;
      end
      if (take) begin
        read_pointer <= !read_pointer;
      end
    end
  end

  // Storage, one clock gate per word
  for (genvar i = 0; i < 2; i++) begin : g_word
    logic             word_clk;
    logic [WIDTH-1:0] stored;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (returning && (write_pointer == 1'(i))),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      stored <= read_data;
    end
  end

  assign word = read_pointer ? g_word[1].stored : g_word[0].stored;

endmodule
