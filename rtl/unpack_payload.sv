// Unpacker payload window
module unpack_payload #(
  parameter int LANES         = 16,
  parameter int PAYLOAD_AHEAD = (LANES == 16) ? 8 : 4
) (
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

  localparam int Steps = 16 / LANES;
  localparam int PointerBits = $clog2(PAYLOAD_AHEAD);
  localparam int CountBits = $clog2(PAYLOAD_AHEAD + 1);

  logic [255:0]             buffer_entry [PAYLOAD_AHEAD];
  logic [PointerBits-1:0]   buffer_write_pointer;
  logic [PAYLOAD_AHEAD-1:0] buffer_read_select;
  logic [CountBits-1:0]     buffer_count;
  logic                     buffer_ready;
  logic                     buffer_pop;
  logic [255:0]             buffer_head;
  logic [7:0]               cycles_left;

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
  for (genvar index = 0; index < PAYLOAD_AHEAD; index++) begin : g_entry
    logic         entry_clock;
    logic [255:0] stored;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (payload_returning && buffer_write_pointer == PointerBits'(index)),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored <= read_data;
    end

    assign buffer_entry[index] = stored;
  end

  assign buffer_ready = buffer_count != '0;

  // Read the oldest word through a one-hot select, to keep select fanout low
  always_comb begin
    buffer_head = '0;
    for (int index = 0; index < PAYLOAD_AHEAD; index++) begin
      buffer_head = buffer_head | (buffer_entry[index] & {256{buffer_read_select[index]}});
    end
  end

  // Request while the buffer has room for the word in flight
  assign payload_request = payload_available
                           && buffer_count != CountBits'(PAYLOAD_AHEAD)
                           && !(buffer_count == CountBits'(PAYLOAD_AHEAD - 1) && payload_returning)
                           && !reset;

  // Estimate the cycles left at the rate of 8-bit channels, 2*Steps cycles a
  // beat, with the high window beat as half a beat
  assign cycles_left = 8'(2 * Steps) * 8'(buffer_count) + 8'(Steps) * 8'(high_valid);
  assign payload_urgency = (cycles_left > 8'd15) ? 4'd15 : cycles_left[3:0];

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
      buffer_read_select <= PAYLOAD_AHEAD'(1);
      buffer_count <= '0;
      beats_left <= '0;
      low_valid <= 1'b0;
      high_valid <= 1'b0;
    end else begin
      if (payload_returning) begin
        buffer_write_pointer <= (buffer_write_pointer == PointerBits'(PAYLOAD_AHEAD - 1)) ? '0 : buffer_write_pointer + PointerBits'(1);
      end
      if (buffer_pop) begin
        buffer_read_select <= {buffer_read_select[PAYLOAD_AHEAD-2:0], buffer_read_select[PAYLOAD_AHEAD-1]};
      end
      buffer_count <= buffer_count + CountBits'(payload_returning) - CountBits'(buffer_pop);

      if (!stall) begin
        beats_left <= buffer_pop ? beats_due - 7'd1 : beats_due;
        low_valid <= low_kept || fill_low;
        high_valid <= high_kept || fill_high;
      end
    end
  end

  assign block_drained = beats_left == 7'd0;

  // Check the stall hold
  // The property uses $past, because the synthesis frontend reads no
  // implication or $stable.
  logic [520:0] held;

  assign held = {window_low, window_high, low_valid, high_valid, beats_left};

  window_held : assert property (@(posedge clk) disable iff (reset) !$past(stall) || ($past(held) == held));

endmodule
