// Value unpacker
module value_unpack #(
  parameter int LANES = 16
) (
  input  logic         clk,
  input  logic         reset_in,
  input  logic         stall_next,
  input  logic         scan_en,

  input  logic         value_descriptor_valid,
  output logic         value_descriptor_take,
  input  logic [6:0]   value_descriptor_beats,
  input  logic [31:0]  value_descriptor_scale,

  input  logic         value_header_available,
  input  logic         value_payload_available,
  output logic         value_header_request,
  output logic         value_payload_request,
  output logic [3:0]   value_header_urgency,
  output logic [3:0]   value_payload_urgency,
  input  logic [255:0] read_data,
  input  logic [1:0]   read_target,
  input  logic         read_returning,

  output logic         value_write,
  output logic [6:0]   value_write_channel,
  output logic [127:0] value_write_data,
  output logic [31:0]  value_write_scale,
  input  logic [1:0]   value_buffer_empty,

  output logic         error_width,
  output logic         error_count
);

  localparam int Steps = 16 / LANES;

  (* keep *) logic reset;
  (* keep *) logic stall;

  logic               fill_buffer;
  logic               buffer_empty;
  logic               out_valid;
  logic [8*LANES-1:0] out_elements;
  logic               out_step;
  logic               out_last_step;
  logic               out_last_channel;

  // Register the unit's reset and stall
  always_ff @(posedge clk) begin
    reset <= reset_in;
    stall <= stall_next;
  end

  // Write into the filling value SRAM
  // The pipeline fills up behind the write stage and holds there until the
  // SRAM is free. The write follows value_buffer_empty within the cycle, so
  // a block's first write lands right after the last read of the SRAM.
  assign buffer_empty = value_buffer_empty[fill_buffer];
  assign out_last_step = (Steps == 1) || out_step;
  assign value_write = out_valid && out_last_step && buffer_empty && !stall;

  unpack_core #(
    .HEADER_TARGET  (2'd2),
    .PAYLOAD_TARGET (2'd3),
    .INFO_WIDTH     (32),
    .TAG_WIDTH      (1),
    .LANES          (LANES)
  ) u_core (
    .clk               (clk),
    .reset             (reset),
    .stall             (stall),
    .scan_en           (scan_en),
    .descriptor_valid  (value_descriptor_valid),
    .descriptor_take   (value_descriptor_take),
    .descriptor_beats  (value_descriptor_beats),
    .descriptor_info   (value_descriptor_scale),
    .take_allow        (1'b1),
    .take              (),
    .header_available  (value_header_available),
    .payload_available (value_payload_available),
    .header_request    (value_header_request),
    .payload_request   (value_payload_request),
    .header_urgency    (value_header_urgency),
    .payload_urgency   (value_payload_urgency),
    .read_data         (read_data),
    .read_target       (read_target),
    .read_returning    (read_returning),
    .issue_allow       (1'b1),
    .issue_tag         (1'b0),
    .issue             (),
    .issue_first       (),
    .issue_last_step   (),
    .output_accept     (buffer_empty || !out_last_step),
    .out_valid         (out_valid),
    .out_elements      (out_elements),
    .out_channel       (value_write_channel),
    .out_step          (out_step),
    .out_first_channel (),
    .out_last_channel  (out_last_channel),
    .out_tag           (),
    .out_info          (value_write_scale),
    .error_width       (error_width),
    .error_count       (error_count)
  );

  // Collect the steps of a channel into one word
  // Step 0 moves on at once, and the next step 0 can only follow the write
  // of this channel.
  if (Steps == 1) begin : g_whole
    assign value_write_data = out_elements;
  end else begin : g_collect
    logic               collect_clock;
    logic [8*LANES-1:0] collected;

    clock_gate u_collect_gate (
      .clk         (clk),
      .enable      (out_valid && !out_step && !stall),
      .test_enable (scan_en),
      .gated_clk   (collect_clock)
    );

    always_ff @(posedge collect_clock) begin
      collected <= out_elements;
    end

    assign value_write_data = {out_elements, collected};
  end

  // Alternate the SRAMs, block b into SRAM b mod 2
  always_ff @(posedge clk) begin
    if (reset) begin
      fill_buffer <= 1'b0;
    end else if (value_write && out_last_channel) begin
      fill_buffer <= !fill_buffer;
    end
  end

  // Check the stall hold
  // The property uses $past, because the synthesis frontend reads no
  // implication or $stable.
  logic [128:0] held;

  assign held = {fill_buffer, value_write_data};

  write_stage_held : assert property (@(posedge clk) disable iff (reset) !$past(stall) || ($past(held) == held));

endmodule
