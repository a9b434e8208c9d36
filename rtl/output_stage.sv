// Head drain, divide and output FIFO
module output_stage (
  input  logic        clk,
  input  logic        reset_in,
  input  logic        stall_next,
  input  logic        scan_en,

  input  logic        head_done,
  input  logic        head_half,
  input  logic [31:0] head_sum,
  output logic [1:0]  drain_pending,
  input  logic        accumulator_phase,
  output logic        drain_read,
  output logic [6:0]  drain_address,
  input  logic [63:0] accumulator_data,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_data,

  output logic [3:0]  fifo_count,
  output logic        head_drained
);

  // Local reset and stall
  (* keep *) logic reset;
  (* keep *) logic stall;

  always_ff @(posedge clk) begin
    reset <= reset_in;
    stall <= stall_next;
  end

  // Pending heads. A head_done pulse can arrive while the stall is high, so
  // the queue takes it in every cycle.
  logic       queue_write_pointer;
  logic       queue_read_pointer;
  logic [1:0] queue_valid;
  logic [1:0] queue_valid_next;
  logic [1:0] queue_half;
  logic [1:0] queue_half_next;
  logic [1:0][31:0] queue_sum;
  logic       start;

  always_comb begin
    queue_valid_next = queue_valid;
    queue_half_next = queue_half;
    if (start) begin
      queue_valid_next[queue_read_pointer] = 1'b0;
    end
    if (head_done) begin
      queue_valid_next[queue_write_pointer] = 1'b1;
      queue_half_next[queue_write_pointer] = head_half;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_write_pointer <= 1'b0;
      queue_read_pointer <= 1'b0;
      queue_valid <= 2'b00;
      queue_half <= 2'b00;
      drain_pending <= 2'b00;
    end else begin
      queue_write_pointer <= queue_write_pointer ^ head_done;
      queue_read_pointer <= queue_read_pointer ^ start;
      queue_valid <= queue_valid_next;
      queue_half <= queue_half_next;
      drain_pending[0] <= |(queue_valid_next & ~queue_half_next);
      drain_pending[1] <= |(queue_valid_next & queue_half_next);
    end
  end

  always_ff @(posedge clk) begin
    if (head_done) begin
      queue_sum[queue_write_pointer] <= head_sum;
    end
  end

  // Drain reads, one word in every phase-1 cycle. The next head starts in the
  // phase-1 cycle after word 63 of the previous one, with no gap.
  logic       drain_active;
  logic       drain_half;
  logic [5:0] drain_index;
  logic       drain_tag;
  logic       read_half;
  logic [5:0] read_word;
  logic       read_tag;
  logic [1:0][31:0] divisors;

  assign start = drain_read && !drain_active;
  assign drain_read = accumulator_phase && !stall && !reset && (drain_active || queue_valid[queue_read_pointer]);
  assign read_half = drain_active ? drain_half : queue_half[queue_read_pointer];
  assign read_word = drain_active ? drain_index : 6'd0;
  assign read_tag = drain_active ? drain_tag : !drain_tag;
  assign drain_address = {read_half, read_word};

  always_ff @(posedge clk) begin
    if (reset) begin
      drain_active <= 1'b0;
      drain_tag <= 1'b0;
    end else if (drain_read) begin
      drain_active <= (read_word != 6'd63);
      drain_tag <= read_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (drain_read) begin
      drain_half <= read_half;
      drain_index <= read_word + 6'd1;
    end
  end

  // Capture the head's running sum when its drain starts
  always_ff @(posedge clk) begin
    if (start) begin
      divisors[read_tag] <= queue_sum[queue_read_pointer];
    end
  end

  // Six times the divisor significand, one cycle after the capture
  logic             triple_load;
  logic [1:0][26:0] triples;
  logic [31:0]      divisor;
  logic [23:0]      divisor_mantissa;

  assign divisor = divisors[drain_tag];
  assign divisor_mantissa = {1'b1, divisor[22:0]};

  always_ff @(posedge clk) begin
    if (reset) begin
      triple_load <= 1'b0;
    end else begin
      triple_load <= start;
    end
  end

  always_ff @(posedge clk) begin
    if (triple_load) begin
      triples[drain_tag] <= {1'b0, divisor_mantissa, 2'b00} + {2'b00, divisor_mantissa, 1'b0};
    end
  end

  // Drain read-data buffer
  logic [63:0] drain_word_data;
  logic        take;

  ws_read_buffer #(
    .WIDTH (64)
  ) u_drain_buffer (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .read      (drain_read),
    .read_data (accumulator_data),
    .take      (take),
    .word      (drain_word_data)
  );

  // Pipeline clock
  localparam int LAST = 6;

  logic             pipeline_clk;
  logic [2:1]       word_valid;
  logic [2:1]       word_tag;
  logic [2:1][5:0]  word_index;
  logic [LAST:0]    channel_valid;
  logic [LAST:0][1:0] channel_position;
  logic [LAST:0]    channel_last;

  clock_gate u_pipeline_gate (
    .clk         (clk),
    .enable      ((!stall && (drain_read || (|word_valid) || (|channel_valid))) || reset),
    .test_enable (scan_en),
    .gated_clk   (pipeline_clk)
  );

  // Stages 1 and 2: word on the SRAM output, then in the buffer
  always_ff @(posedge pipeline_clk) begin
    if (reset) begin
      word_valid <= 2'b00;
    end else begin
      word_valid <= {word_valid[1], drain_read};
    end
    word_tag <= {word_tag[1], read_tag};
    word_index <= {word_index[1], read_word};
  end

  // Split each word into channels 2k and 2k+1 on consecutive cycles
  logic       upper_pending;
  logic       upper_tag;
  logic [5:0] upper_index;
  logic       upper;
  logic [5:0] channel_index;

  always_ff @(posedge pipeline_clk) begin
    if (reset) begin
      upper_pending <= 1'b0;
    end else begin
      upper_pending <= word_valid[2];
    end
    upper_tag <= word_tag[2];
    upper_index <= word_index[2];
  end

  assign upper = !word_valid[2];
  assign take = !stall && upper_pending && upper;
  assign channel_index = upper ? upper_index : word_index[2];
  assign channel_valid[0] = word_valid[2] || upper_pending;
  assign channel_position[0] = {channel_index[0], upper};
  assign channel_last[0] = upper && (channel_index == 6'd63);

  // Stages 3 to 8: divide
  logic [15:0] quotient;

  bf16_divide u_divide (
    .clk       (pipeline_clk),
    .numerator (upper ? drain_word_data[63:32] : drain_word_data[31:0]),
    .select    (upper ? upper_tag : word_tag[2]),
    .divisors  (divisors),
    .triples   (triples),
    .result    (quotient)
  );

  for (genvar s = 1; s <= LAST; s++) begin : g_channel
    logic       valid;
    logic [1:0] position;
    logic       last;

    always_ff @(posedge pipeline_clk) begin
      if (reset) begin
        valid <= 1'b0;
      end else begin
        valid <= channel_valid[s-1];
      end
      position <= channel_position[s-1];
      last <= channel_last[s-1];
    end

    assign channel_valid[s] = valid;
    assign channel_position[s] = position;
    assign channel_last[s] = last;
  end

  // Pack four results a beat, channel 4i in bits 15:0
  logic [2:0][15:0] packed_results;
  logic             push;

  assign push = !stall && channel_valid[LAST] && (channel_position[LAST] == 2'd3);

  always_ff @(posedge pipeline_clk) begin
    if (channel_valid[LAST] && (channel_position[LAST] != 2'd3)) begin
      packed_results[channel_position[LAST]] <= quotient;
    end
  end

  // Output FIFO and east register
  output_fifo u_fifo (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .push      (push),
    .push_data ({quotient, packed_results[2], packed_results[1], packed_results[0]}),
    .count     (fifo_count),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      head_drained <= 1'b0;
    end else begin
      head_drained <= push && channel_last[LAST];
    end
  end

endmodule
