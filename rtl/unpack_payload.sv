// Unpacker payload window
module unpack_payload (
  input  logic         clk,
  input  logic         reset,
  input  logic         stall,
  input  logic         scan_en,

  input  logic         payload_available,
  output logic         payload_request,
  output logic [3:0]   payload_urgency,
  input  logic         payload_returning,
  input  logic [255:0] read_data,

  input  logic         block_active,
  input  logic         activate,
  input  logic [6:0]   activate_beats,
  input  logic         window_advance,

  output logic [511:0] window,
  output logic         low_valid,
  output logic         high_valid,
  output logic         block_drained
);

  logic [255:0] buffer_entry [8];
  logic [2:0]   buffer_write_pointer;
  logic [7:0]   buffer_read_select;
  logic [3:0]   buffer_count;
  logic         buffer_ready;
  logic         buffer_pop;
  logic [255:0] buffer_head;

  logic [6:0]   beats_left;
  logic [6:0]   beats_due;
  logic         source_zero;
  logic         low_kept;
  logic         high_kept;
  logic         fill;
  logic         fill_low;
  logic         fill_high;
  logic         shift_high;
  logic         drain;
  logic [255:0] fill_data;

  logic         low_clock;
  logic         high_clock;
  logic [255:0] window_low;
  logic [255:0] window_high;

  // Store the read-ahead words
  // A returning word loads whatever the stall, because its read was issued
  // before the stall rose.
  for (genvar index = 0; index < 8; index++) begin : g_entry
    logic         entry_clock;
    logic [255:0] stored;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (payload_returning && buffer_write_pointer == 3'(index)),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored <= read_data;
    end

    assign buffer_entry[index] = stored;
  end

  assign buffer_ready = buffer_count != 4'd0;

  // Read the oldest word through a one-hot select, to keep select fanout low
  always_comb begin
    buffer_head = '0;
    for (int index = 0; index < 8; index++) begin
      buffer_head = buffer_head | (buffer_entry[index] & {256{buffer_read_select[index]}});
    end
  end

  // Request while the buffer has room for the word in flight
  assign payload_request = payload_available && !buffer_count[3] && !(buffer_count == 4'd7 && payload_returning) && !reset;

  // Estimate the cycles left at two cycles a beat, the rate of 8-bit channels
  assign payload_urgency = buffer_count[3] ? 4'd15 : {buffer_count[2:0], high_valid};

  // Advance the window
  // A new block starts with an empty window and its own beat count.
  assign low_kept = !activate && (window_advance ? high_valid : low_valid);
  assign high_kept = !activate && !window_advance && high_valid;
  assign beats_due = activate ? activate_beats : beats_left;

  // Fill the window in order
  // Once the block's beats are used up the window fills with zeros, so that
  // bits at and above the payload count read as zero.
  assign source_zero = beats_due == 7'd0;
  assign fill = !stall && (block_active || activate) && !(low_kept && high_kept) && (source_zero || buffer_ready);
  assign fill_low = fill && !low_kept;
  assign fill_high = fill && low_kept;
  assign shift_high = !stall && window_advance && !activate && high_valid;
  assign fill_data = buffer_head & {256{!source_zero}};

  // Drop the surplus beats of a finished block
  assign drain = !stall && !block_active && !activate && beats_left != 7'd0 && buffer_ready;
  assign buffer_pop = (fill && !source_zero) || drain;

  // Load the window beats
  clock_gate u_low_gate (
    .clk         (clk),
    .enable      (shift_high || fill_low),
    .test_enable (scan_en),
    .gated_clk   (low_clock)
  );

  always_ff @(posedge low_clock) begin
    window_low <= shift_high ? window_high : fill_data;
  end

  clock_gate u_high_gate (
    .clk         (clk),
    .enable      (fill_high),
    .test_enable (scan_en),
    .gated_clk   (high_clock)
  );

  always_ff @(posedge high_clock) begin
    window_high <= fill_data;
  end

  assign window = {window_high, window_low};

  // Update the pointers, counts and valid bits
  always_ff @(posedge clk) begin
    if (reset) begin
      buffer_write_pointer <= '0;
      buffer_read_select <= 8'd1;
      buffer_count <= '0;
      beats_left <= '0;
      low_valid <= 1'b0;
      high_valid <= 1'b0;
    end else begin
      if (payload_returning) begin
        buffer_write_pointer <= buffer_write_pointer + 3'd1;
      end
      if (buffer_pop) begin
        buffer_read_select <= {buffer_read_select[6:0], buffer_read_select[7]};
      end
      buffer_count <= buffer_count + 4'(payload_returning) - 4'(buffer_pop);

      if (!stall) begin
        beats_left <= buffer_pop ? beats_due - 7'd1 : beats_due;
        low_valid <= low_kept || fill_low;
        high_valid <= high_kept || fill_high;
      end
    end
  end

  assign block_drained = beats_left == 7'd0;

endmodule
