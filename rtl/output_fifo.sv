// Output FIFO and east register
module output_fifo (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        push,
  input  logic [63:0] push_data,
  output logic [3:0]  count,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_data
);

  // Pointers and count
  logic [2:0] write_pointer;
  logic [2:0] read_pointer;
  logic       load;
  logic       pop;

  // The east register loads straight from out_ready, so that a beat is
  // neither repeated nor dropped.
  assign load = !out_valid || out_ready;
  assign pop = load && (count != 4'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      count <= 4'd0;
      out_valid <= 1'b0;
    end else begin
      write_pointer <= write_pointer + {2'd0, push};
      read_pointer <= read_pointer + {2'd0, pop};
      count <= count + {3'd0, push} - {3'd0, pop};
      if (load) begin
        out_valid <= (count != 4'd0);
      end
    end
  end

  // Storage, one clock gate per beat
  logic [7:0][63:0] beats;

  for (genvar i = 0; i < 8; i++) begin : g_beat
    logic        beat_clk;
    logic [63:0] stored;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (push && (write_pointer == 3'(i))),
      .test_enable (scan_en),
      .gated_clk   (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
      stored <= push_data;
    end

    assign beats[i] = stored;
  end

  // East data register
  logic data_clk;

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    out_data <= beats[read_pointer];
  end

endmodule
