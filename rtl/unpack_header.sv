// Unpacker header window
module unpack_header #(
  parameter int LANES = 16
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         stall,
  input  logic         scan_en,

  input  logic         header_available,
  output logic         header_request,
  output logic [3:0]   header_urgency,
  input  logic         header_returning,
  input  logic [255:0] read_data,

  input  logic         header_take,
  output logic         header_valid,
  output logic [3:0]   header_width,
  output logic [8:1]   header_width_select,
  output logic [7:0]   header_base
);

  localparam int Steps = 16 / LANES;

  logic [255:0] buffer_entry [2];
  logic         buffer_write_pointer;
  logic         buffer_read_pointer;
  logic [1:0]   buffer_count;
  logic         buffer_ready;
  logic [255:0] buffer_head;

  logic         window_clock;
  logic [255:0] window_data;
  logic         window_valid;
  logic [5:0]   window_offset;
  logic         window_wrap;
  logic         window_load;
  logic [7:0]   cycles_left;

  logic         header_clock;
  logic         extract_ready;
  logic         header_load;
  logic [263:0] extract_window;
  logic [11:0]  extract_field;
  logic [8:1]   extract_width_select;

  // Store the read-ahead words
  // A returning word loads whatever the stall, because its read was issued
  // before the stall rose.
  for (genvar index = 0; index < 2; index++) begin : g_entry
    logic         entry_clock;
    logic [255:0] stored;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (header_returning && buffer_write_pointer == 1'(index)),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored <= read_data;
    end

    assign buffer_entry[index] = stored;
  end

  assign buffer_ready = buffer_count != 2'd0;
  assign buffer_head = buffer_read_pointer ? buffer_entry[1] : buffer_entry[0];

  // Request while the buffer has room for the word in flight
  assign header_request = header_available && (buffer_count == 2'd0 || (buffer_count == 2'd1 && !header_returning)) && !reset;

  // Estimate the cycles left, about three channels for every four offset
  // steps at Steps cycles a channel
  assign cycles_left = 8'(Steps) * {4'd0, ~window_offset[5:2]};
  always_comb begin
    if (buffer_ready || (window_valid && cycles_left > 8'd15)) begin
      header_urgency = 4'd15;
    end else if (window_valid) begin
      header_urgency = cycles_left[3:0];
    end else begin
      header_urgency = 4'd0;
    end
  end

  // Extract the next channel's header
  // 128 headers of 12 bits fill six beats exactly, so the offset advances
  // in 4-bit steps and wraps to zero at every block boundary.
  assign extract_window = {buffer_head[7:0], window_data};
  assign extract_field = extract_window[{1'b0, window_offset, 2'b00} +: 12];
  assign extract_ready = window_valid && (window_offset < 6'd62 || buffer_ready);
  assign header_load = extract_ready && (!header_valid || header_take) && !stall;
  assign window_wrap = window_offset >= 6'd61;
  assign window_load = buffer_ready && !stall && (!window_valid || (header_load && window_wrap));

  // Decode widths 1 to 8 for the residual extractors
  always_comb begin
    extract_width_select = '0;
    for (int width = 1; width <= 8; width++) begin
      extract_width_select[width] = extract_field[11:8] == 4'(width);
    end
  end

  // Load the window beat
  clock_gate u_window_gate (
    .clk         (clk),
    .enable      (window_load),
    .test_enable (scan_en),
    .gated_clk   (window_clock)
  );

  always_ff @(posedge window_clock) begin
    window_data <= buffer_head;
  end

  // Register the next header
  clock_gate u_header_gate (
    .clk         (clk),
    .enable      (header_load),
    .test_enable (scan_en),
    .gated_clk   (header_clock)
  );

  always_ff @(posedge header_clock) begin
    header_width <= extract_field[11:8];
    header_width_select <= extract_width_select;
    header_base <= extract_field[7:0];
  end

  // Update the pointers and valid bits
  always_ff @(posedge clk) begin
    if (reset) begin
      buffer_write_pointer <= 1'b0;
      buffer_read_pointer <= 1'b0;
      buffer_count <= '0;
      window_valid <= 1'b0;
      window_offset <= '0;
      header_valid <= 1'b0;
    end else begin
      if (header_returning) begin
        buffer_write_pointer <= !buffer_write_pointer;
      end
      if (window_load) begin
        buffer_read_pointer <= !buffer_read_pointer;
      end
      buffer_count <= buffer_count + 2'(header_returning) - 2'(window_load);

      if (window_load) begin
        window_valid <= 1'b1;
      end else if (header_load && window_wrap) begin
        window_valid <= 1'b0;
      end
      if (header_load) begin
        window_offset <= window_offset + 6'd3;
      end

      if (header_load) begin
        header_valid <= 1'b1;
      end else if (header_take) begin
        header_valid <= 1'b0;
      end
    end
  end

  // Check the stall hold
  // The property uses $past, because the synthesis frontend reads no
  // implication or $stable.
  logic [283:0] held;

  assign held = {window_data, window_valid, window_offset, header_valid, header_width, header_width_select,
                  header_base};

  header_held : assert property (@(posedge clk) disable iff (reset) !$past(stall) || ($past(held) == held));

endmodule
