// Engine control
module engine_control (
  input  logic        clk,
  input  logic        reset_in,
  input  logic        scan_en,

  input  logic [3:0]  fifo_count,
  output logic        stall_next,

  input  logic        block_start,
  input  logic        block_done,
  output logic        block_credit,

  input  logic        head_drained,
  input  logic        status_clear,
  input  logic        error_descriptor,
  input  logic        error_scale,
  input  logic        key_error_width,
  input  logic        key_error_count,
  input  logic        value_error_width,
  input  logic        value_error_count,

  output logic [3:0]  status,
  output logic [15:0] block_count,
  output logic [15:0] head_count,
  output logic [15:0] stall_count
);

  (* keep *) logic reset;
  (* keep *) logic stall;

  logic       start_seen;
  logic       done_seen;
  logic       drained_seen;
  logic       start_event;
  logic       done_event;
  logic       drained_event;
  logic [1:0] outstanding;
  logic [1:0] outstanding_next;
  logic [3:0] errors;
  logic       counter_enable;
  logic       counter_clk;

  // Register reset and stall
  always_ff @(posedge clk) begin
    reset <= reset_in;
    stall <= stall_next;
  end

  // Stall on six or more beats in the output FIFO
  assign stall_next = !reset && (fifo_count >= 4'd6);

  // Take each pulse once. A sender may hold a pulse through a stall, so a
  // pulse still high after a stalled cycle is the same event.
  assign start_event = block_start && !start_seen;
  assign done_event = block_done && !done_seen;
  assign drained_event = head_drained && !drained_seen;

  always_ff @(posedge clk) begin
    if (reset) begin
      start_seen <= 1'b0;
      done_seen <= 1'b0;
      drained_seen <= 1'b0;
    end else begin
      start_seen <= block_start && stall;
      done_seen <= block_done && stall;
      drained_seen <= head_drained && stall;
    end
  end

  // Count the blocks in flight
  always_comb begin
    outstanding_next = outstanding;
    if (start_event && !done_event) begin
      outstanding_next = outstanding + 2'd1;
    end
    if (done_event && !start_event) begin
      outstanding_next = outstanding - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      outstanding <= 2'd0;
      block_credit <= 1'b0;
    end else begin
      outstanding <= outstanding_next;
      block_credit <= (outstanding_next < 2'd3);
    end
  end

  // Update status and counters
  assign errors = {error_descriptor,
                   error_scale,
                   key_error_width || value_error_width,
                   key_error_count || value_error_count};

  assign counter_enable = reset || status_clear || stall || done_event || drained_event || (errors != 4'd0);

  clock_gate u_counter_gate (
    .clk         (clk),
    .enable      (counter_enable),
    .test_enable (scan_en),
    .gated_clk   (counter_clk)
  );

  always_ff @(posedge counter_clk) begin
    if (reset || status_clear) begin
      status <= 4'd0;
    end else begin
      status <= status | errors;
    end
  end

  always_ff @(posedge counter_clk) begin
    if (reset) begin
      block_count <= 16'd0;
      head_count <= 16'd0;
      stall_count <= 16'd0;
    end else begin
      block_count <= block_count + {15'd0, done_event};
      head_count <= head_count + {15'd0, drained_event};
      stall_count <= stall_count + {15'd0, stall};
    end
  end

endmodule
