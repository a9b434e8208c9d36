// Unpacker core
module unpack_core #(
  parameter logic [1:0] HEADER_TARGET  = 2'd0,
  parameter logic [1:0] PAYLOAD_TARGET = 2'd1,
  parameter int         INFO_WIDTH     = 32,
  parameter int         TAG_WIDTH      = 8,
  parameter int         LANES          = 16
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  stall,
  input  logic                  scan_en,

  input  logic                  descriptor_valid,
  output logic                  descriptor_take,
  input  logic [6:0]            descriptor_beats,
  input  logic [INFO_WIDTH-1:0] descriptor_info,
  input  logic                  take_allow,
  output logic                  take,

  input  logic                  header_available,
  input  logic                  payload_available,
  output logic                  header_request,
  output logic                  payload_request,
  output logic [3:0]            header_urgency,
  output logic [3:0]            payload_urgency,
  input  logic [255:0]          read_data,
  input  logic [1:0]            read_target,
  input  logic                  read_returning,

  input  logic                  issue_allow,
  input  logic [TAG_WIDTH-1:0]  issue_tag,
  output logic                  issue,
  output logic                  issue_first,
  output logic                  issue_last_step,

  input  logic                  output_accept,
  output logic                  out_valid,
  output logic [8*LANES-1:0]    out_elements,
  output logic [6:0]            out_channel,
  output logic                  out_step,
  output logic                  out_first_channel,
  output logic                  out_last_channel,
  output logic [TAG_WIDTH-1:0]  out_tag,
  output logic [INFO_WIDTH-1:0] out_info,

  output logic                  error_width,
  output logic                  error_count
);

  localparam int Steps = 16 / LANES;
  localparam int Positions = 256 / LANES;
  localparam int OffsetBits = $clog2(Positions);
  localparam int SumBits = OffsetBits + 7;

  logic                  header_valid;
  logic [3:0]            header_width;
  logic [8:1]            header_width_select;
  logic [7:0]            header_base;

  logic [511:0]          window;
  logic                  low_valid;
  logic                  high_valid;
  logic                  block_drained;

  logic                  next_clock;
  logic                  next_valid;
  logic [6:0]            next_beats;
  logic [INFO_WIDTH-1:0] next_info;

  logic                  block_clock;
  logic                  block_active;
  logic [6:0]            block_beats;
  logic [INFO_WIDTH-1:0] block_info;
  logic                  activate;

  logic [6:0]            channel;
  logic                  step;
  logic [SumBits-1:0]    step_sum;
  logic [Positions-1:0]  offset_select;
  logic                  width_flag;
  logic                  width_decoded;
  logic [OffsetBits:0]   end_offset;
  logic                  need_high;
  logic                  window_advance;
  logic                  last_channel;
  logic                  last_step;
  logic                  block_end;
  logic [SumBits-1:0]    sum_after;

  logic                  stage_clock;
  logic                  stage_valid;
  logic [8*LANES-1:0]    stage_residuals;
  logic [7:0]            stage_base;
  logic [6:0]            stage_channel;
  logic                  stage_step;
  logic [TAG_WIDTH-1:0]  stage_tag;
  logic [8*LANES-1:0]    residuals;
  logic                  stage_free;

  logic                  out_clock;
  logic                  info_clock;
  logic                  out_free;
  logic                  out_load;
  logic [8*LANES-1:0]    elements;

  logic                  check_clock;
  logic                  check_valid;
  logic [SumBits-1:0]    check_sum;
  logic [6:0]            check_beats;
  logic [6:0]            check_needed;

  // Extract the headers
  unpack_header #(
    .LANES (LANES)
  ) u_header (
    .clk                 (clk),
    .reset               (reset),
    .stall               (stall),
    .scan_en             (scan_en),
    .header_available    (header_available),
    .header_request      (header_request),
    .header_urgency      (header_urgency),
    .header_returning    (read_returning && read_target == HEADER_TARGET),
    .read_data           (read_data),
    .header_take         (issue && last_step),
    .header_valid        (header_valid),
    .header_width        (header_width),
    .header_width_select (header_width_select),
    .header_base         (header_base)
  );

  // Feed the payload window
  unpack_payload #(
    .LANES (LANES)
  ) u_payload (
    .clk               (clk),
    .reset             (reset),
    .stall             (stall),
    .scan_en           (scan_en),
    .payload_available (payload_available),
    .payload_request   (payload_request),
    .payload_urgency   (payload_urgency),
    .payload_returning (read_returning && read_target == PAYLOAD_TARGET),
    .read_data         (read_data),
    .block_active      (block_active),
    .activate          (activate),
    .activate_beats    (next_beats),
    .window_advance    (issue && window_advance),
    .window            (window),
    .low_valid         (low_valid),
    .high_valid        (high_valid),
    .block_drained     (block_drained)
  );

  // Take the next descriptor as soon as its register is free
  // The take pulse reaches the queue one cycle later, so a take never
  // follows another directly.
  assign take = descriptor_valid && !next_valid && !descriptor_take && take_allow && !stall && !reset;

  clock_gate u_next_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (next_clock)
  );

  always_ff @(posedge next_clock) begin
    next_beats <= descriptor_beats;
    next_info <= descriptor_info;
  end

  // Decode this cycle's step
  // A step of w-bit residuals spans w units of LANES bits.
  assign width_decoded = header_width <= 4'd8;
  assign end_offset = {1'b0, step_sum[OffsetBits-1:0]} + (OffsetBits+1)'(header_width);
  assign need_high = width_decoded && end_offset > (OffsetBits+1)'(Positions);
  assign window_advance = end_offset[OffsetBits];
  assign last_channel = channel == 7'd127;
  assign last_step = (Steps == 1) || step;
  assign block_end = last_channel && last_step;
  assign issue_first = channel == 7'd0 && !step;
  assign issue_last_step = last_step;

  // Issue one step a cycle
  assign out_free = !out_valid || output_accept;
  assign stage_free = !stage_valid || out_free;
  assign issue = block_active && header_valid && low_valid && (high_valid || !need_high) && stage_free && issue_allow && !stall;

  // Start a block at the end of the last one, or when idle
  // The surplus beats of a block must be dropped first.
  assign activate = next_valid && block_drained && !stall && (!block_active || (issue && block_end));

  clock_gate u_block_gate (
    .clk         (clk),
    .enable      (activate),
    .test_enable (scan_en),
    .gated_clk   (block_clock)
  );

  always_ff @(posedge block_clock) begin
    block_beats <= next_beats;
    block_info <= next_info;
  end

  // Sum the widths, once for every step of a channel
  assign sum_after = step_sum + SumBits'(header_width);

  always_ff @(posedge clk) begin
    if (reset) begin
      descriptor_take <= 1'b0;
      next_valid <= 1'b0;
      block_active <= 1'b0;
      channel <= '0;
      step <= 1'b0;
      step_sum <= '0;
      offset_select <= Positions'(1);
      width_flag <= 1'b0;
    end else begin
      descriptor_take <= take;
      if (take) begin
        next_valid <= 1'b1;
      end else if (activate) begin
        next_valid <= 1'b0;
      end
      if (activate) begin
        block_active <= 1'b1;
      end else if (issue && block_end) begin
        block_active <= 1'b0;
      end
      if (issue) begin
        if (last_step) begin
          channel <= channel + 7'd1;
        end
        step <= (Steps == 2) && !step;
        step_sum <= block_end ? '0 : sum_after;
        offset_select <= block_end ? Positions'(1) : Positions'(1) << sum_after[OffsetBits-1:0];
        width_flag <= !block_end && (width_flag || !width_decoded);
      end
    end
  end

  // Shift and extract
  unpack_field #(
    .LANES (LANES)
  ) u_field (
    .window        (window),
    .offset_select (offset_select),
    .width_select  (header_width_select),
    .residuals     (residuals)
  );

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    stage_residuals <= residuals;
    stage_base <= header_base;
    stage_channel <= channel;
    stage_step <= step;
    stage_tag <= issue_tag;
  end

  // Add the base and saturate
  for (genvar lane = 0; lane < LANES; lane++) begin : g_element
    logic [9:0] sum;

    assign sum = {{2{stage_base[7]}}, stage_base} + {2'b00, stage_residuals[8*lane +: 8]};
    assign elements[8*lane +: 8] = (!sum[9] && sum[8:7] != 2'b00) ? 8'd127 : sum[7:0];
  end

  // Load the output register
  assign out_load = stage_valid && out_free && !stall;

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gated_clk   (out_clock)
  );

  always_ff @(posedge out_clock) begin
    out_elements <= elements;
    out_channel <= stage_channel;
    out_step <= stage_step;
    out_first_channel <= stage_channel == 7'd0;
    out_last_channel <= stage_channel == 7'd127;
    out_tag <= stage_tag;
  end

  // Hold the block fields from channel 0 to channel 127
  // Channel 0 reaches the output long before the block's last channel is
  // issued, so the current descriptor still belongs to it.
  clock_gate u_info_gate (
    .clk         (clk),
    .enable      (out_load && stage_channel == 7'd0),
    .test_enable (scan_en),
    .gated_clk   (info_clock)
  );

  always_ff @(posedge info_clock) begin
    out_info <= block_info;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= 1'b0;
      out_valid <= 1'b0;
    end else if (!stall) begin
      if (stage_free) begin
        stage_valid <= issue;
      end
      if (out_free) begin
        out_valid <= stage_valid;
      end
    end
  end

  // Check the block's beat count
  clock_gate u_check_gate (
    .clk         (clk),
    .enable      (issue && block_end),
    .test_enable (scan_en),
    .gated_clk   (check_clock)
  );

  always_ff @(posedge check_clock) begin
    check_sum <= sum_after;
    check_beats <= block_beats;
  end

  assign check_needed = check_sum[SumBits-1:OffsetBits] + 7'(check_sum[OffsetBits-1:0] != '0);

  // Pulse each error once per block
  always_ff @(posedge clk) begin
    if (reset) begin
      check_valid <= 1'b0;
      error_width <= 1'b0;
      error_count <= 1'b0;
    end else begin
      check_valid <= issue && block_end;
      error_width <= issue && block_end && (width_flag || !width_decoded);
      error_count <= check_valid && check_needed != check_beats;
    end
  end

  // Check the stall hold
  // The property uses $past, because the synthesis frontend reads no
  // implication or $stable.
  localparam int HeldBits = 3 * INFO_WIDTH + 2 * TAG_WIDTH + 16 * LANES + SumBits + Positions + 53;

  logic [HeldBits-1:0] held;

  assign held = {next_valid, next_beats, next_info, block_active, block_beats, block_info, channel, step,
                  step_sum, offset_select, width_flag, stage_valid, stage_residuals, stage_base, stage_channel,
                  stage_step, stage_tag, out_valid, out_elements, out_channel, out_step, out_first_channel,
                  out_last_channel, out_tag, out_info};

  stages_held : assert property (@(posedge clk) disable iff (reset) !$past(stall) || ($past(held) == held));

endmodule
