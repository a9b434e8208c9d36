// Key unpacker
module key_unpack #(
  parameter int LANES = 16
) (
  input  logic               clk,
  input  logic               reset_in,
  input  logic               stall_next,
  input  logic               scan_en,

  input  logic               key_descriptor_valid,
  output logic               key_descriptor_take,
  input  logic [2:0]         key_descriptor_slot,
  input  logic               key_descriptor_first,
  input  logic               key_descriptor_last,
  input  logic [4:0]         key_descriptor_tokens,
  input  logic [6:0]         key_descriptor_beats,
  input  logic [31:0]        key_descriptor_scale,

  input  logic               key_header_available,
  input  logic               key_payload_available,
  output logic               key_header_request,
  output logic               key_payload_request,
  output logic [3:0]         key_header_urgency,
  output logic [3:0]         key_payload_urgency,
  input  logic [255:0]       read_data,
  input  logic [1:0]         read_target,
  input  logic               read_returning,

  input  logic               block_credit,
  output logic               block_start,

  input  logic               announce_ready,
  output logic               announce,
  output logic [2:0]         announce_slot,
  output logic               announce_first,
  input  logic               element_valid,
  input  logic [7:0]         element,
  output logic               element_take,

  output logic               key_valid,
  output logic [8*LANES-1:0] key_elements,
  output logic               key_step,
  output logic [7:0]         key_query,
  output logic               key_first_channel,
  output logic               key_last_channel,
  output logic [31:0]        key_block_scale,
  output logic [4:0]         key_block_tokens,
  output logic               key_block_first,
  output logic               key_block_last,
  output logic [2:0]         key_block_slot,

  output logic               error_width,
  output logic               error_count
);

  (* keep *) logic reset;
  (* keep *) logic stall;

  logic        take;
  logic        take_allow;
  logic        issue;
  logic        issue_allow;
  logic        issue_first;
  logic        issue_last_step;
  logic        announce_due;
  logic        announce_pending;
  logic        start_due;
  logic        start_pending;

  // Register the unit's reset and stall
  always_ff @(posedge clk) begin
    reset <= reset_in;
    stall <= stall_next;
  end

  // Announce every key block as its descriptor is taken
  // A take waits until the last announcement has been seen by the query
  // store's ready.
  assign take_allow = announce_ready && !announce && !announce_pending;

  // Issue with the query element, and channel 0 only with a block credit
  // Every step of a channel uses the same element, which is taken with the
  // channel's last step.
  assign issue_allow = element_valid && (block_credit || !issue_first);
  assign element_take = issue && issue_last_step;

  unpack_core #(
    .HEADER_TARGET  (2'd0),
    .PAYLOAD_TARGET (2'd1),
    .INFO_WIDTH     (42),
    .TAG_WIDTH      (8),
    .LANES          (LANES)
  ) u_core (
    .clk               (clk),
    .reset             (reset),
    .stall             (stall),
    .scan_en           (scan_en),
    .descriptor_valid  (key_descriptor_valid),
    .descriptor_take   (key_descriptor_take),
    .descriptor_beats  (key_descriptor_beats),
    .descriptor_info   ({key_descriptor_slot, key_descriptor_last, key_descriptor_first, key_descriptor_tokens, key_descriptor_scale}),
    .take_allow        (take_allow),
    .take              (take),
    .header_available  (key_header_available),
    .payload_available (key_payload_available),
    .header_request    (key_header_request),
    .payload_request   (key_payload_request),
    .header_urgency    (key_header_urgency),
    .payload_urgency   (key_payload_urgency),
    .read_data         (read_data),
    .read_target       (read_target),
    .read_returning    (read_returning),
    .issue_allow       (issue_allow),
    .issue_tag         (element),
    .issue             (issue),
    .issue_first       (issue_first),
    .issue_last_step   (issue_last_step),
    .output_accept     (1'b1),
    .out_valid         (key_valid),
    .out_elements      (key_elements),
    .out_channel       (),
    .out_step          (key_step),
    .out_first_channel (key_first_channel),
    .out_last_channel  (key_last_channel),
    .out_tag           (key_query),
    .out_info          ({key_block_slot, key_block_last, key_block_first, key_block_tokens, key_block_scale}),
    .error_width       (error_width),
    .error_count       (error_count)
  );

  // Send the pulses to stalled units
  // Announce and block start are sent only into a cycle without stall, so
  // that a receiver sees each once whether or not it holds under the stall.
  assign announce_due = take || announce_pending;
  assign start_due = (issue && issue_first) || start_pending;

  always_ff @(posedge clk) begin
    if (reset) begin
      announce <= 1'b0;
      announce_pending <= 1'b0;
      block_start <= 1'b0;
      start_pending <= 1'b0;
    end else begin
      announce <= announce_due && !stall_next;
      announce_pending <= announce_due && stall_next;
      block_start <= start_due && !stall_next;
      start_pending <= start_due && stall_next;
    end
  end

  // Hold the announced slot
  always_ff @(posedge clk) begin
    if (take) begin
      announce_slot <= key_descriptor_slot;
      announce_first <= key_descriptor_first;
    end
  end

endmodule
