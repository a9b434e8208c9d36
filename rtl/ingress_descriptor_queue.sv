// Ingress descriptor queue
module ingress_descriptor_queue #(
  parameter int WIDTH = 49
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,

  output logic             valid,
  output logic [WIDTH-1:0] head,
  output logic [3:0]       count
);

  logic [WIDTH-1:0] entry [8];
  logic [2:0]       write_pointer;
  logic [2:0]       read_pointer;
  logic             pop_accepted;

  // Store the entries
  for (genvar index = 0; index < 8; index++) begin : g_entry
    logic             entry_clock;
    logic [WIDTH-1:0] stored;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_pointer == 3'(index)),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored <= push_data;
    end

    assign entry[index] = stored;
  end

  assign pop_accepted = pop && count != 4'd0;

  // Advance the pointers and count
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop_accepted) begin
        read_pointer <= read_pointer + 3'd1;
      end
      count <= count + 4'(push) - 4'(pop_accepted);
    end
  end

  assign valid = count != 4'd0;
  assign head = entry[read_pointer];

endmodule
