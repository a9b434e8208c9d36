// North ingress
module kv_ingress (
  input  logic         clk,
  input  logic         reset_in,
  input  logic         stall_next,
  input  logic         scan_en,

  input  logic         kv_valid,
  output logic         kv_ready,
  input  logic [255:0] kv_data,

  input  logic         engine_enable,
  output logic         error_descriptor,
  output logic         error_scale,

  output logic         key_descriptor_valid,
  input  logic         key_descriptor_take,
  output logic [2:0]   key_descriptor_slot,
  output logic         key_descriptor_first,
  output logic         key_descriptor_last,
  output logic [4:0]   key_descriptor_tokens,
  output logic [6:0]   key_descriptor_beats,
  output logic [31:0]  key_descriptor_scale,

  output logic         value_descriptor_valid,
  input  logic         value_descriptor_take,
  output logic [2:0]   value_descriptor_slot,
  output logic         value_descriptor_first,
  output logic         value_descriptor_last,
  output logic [4:0]   value_descriptor_tokens,
  output logic [6:0]   value_descriptor_beats,
  output logic [31:0]  value_descriptor_scale,

  output logic         key_header_available,
  output logic         key_payload_available,
  output logic         value_header_available,
  output logic         value_payload_available,
  input  logic         key_header_request,
  input  logic         key_payload_request,
  input  logic         value_header_request,
  input  logic         value_payload_request,
  input  logic [3:0]   key_header_urgency,
  input  logic [3:0]   key_payload_urgency,
  input  logic [3:0]   value_header_urgency,
  input  logic [3:0]   value_payload_urgency,
  output logic         key_header_grant,
  output logic         key_payload_grant,
  output logic         value_header_grant,
  output logic         value_payload_grant,

  output logic [255:0] read_data,
  output logic [1:0]   read_target,
  output logic         read_returning
);

  (* keep *) logic reset;
  (* keep *) logic stall;

  logic         input_clock;
  logic         input_valid;
  logic [255:0] input_data;

  logic         frame_descriptor;
  logic         frame_kind;
  logic [2:0]   header_left;
  logic [6:0]   payload_left;
  logic         descriptor_beat;
  logic         header_beat;
  logic         payload_beat;

  logic         beat_kind;
  logic [2:0]   beat_slot;
  logic         beat_first;
  logic         beat_last;
  logic [4:0]   beat_tokens;
  logic [6:0]   beat_beats;
  logic [31:0]  beat_scale;
  logic         tokens_bad;
  logic         beats_bad;
  logic         scale_bad;
  logic [4:0]   clean_tokens;
  logic [31:0]  clean_scale;

  logic [48:0]  key_entry;
  logic [38:0]  value_entry;
  logic [3:0]   key_queue_count;
  logic [3:0]   value_queue_count;

  logic [3:0]   queue_ready;
  logic [6:0]   free_count;
  logic [3:0]   read_request;
  logic [3:0]   read_grant;

  // Register the unit's reset and stall
  always_ff @(posedge clk) begin
    reset <= reset_in;
    stall <= stall_next;
  end

  // Capture the north beat
  // The data register loads whenever ready is high, so its clock gate is
  // enabled from a flop and kv_valid reaches one flop only.
  clock_gate u_input_gate (
    .clk         (clk),
    .enable      (kv_ready),
    .test_enable (scan_en),
    .gated_clk   (input_clock)
  );

  always_ff @(posedge input_clock) begin
    input_data <= kv_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= kv_valid && kv_ready;
    end
  end

  // Compute ready for the next cycle
  // Three beats can still need an entry that the free count does not show:
  // the one in the input register, one taken now and one taken next cycle.
  // Ready also follows the incoming reset, so that it is already low in the
  // first cycle of the unit's reset.
  always_ff @(posedge clk) begin
    if (reset) begin
      kv_ready <= 1'b0;
    end else begin
      kv_ready <= !reset_in && engine_enable && free_count >= 7'd3 && key_queue_count <= 4'd5 && value_queue_count <= 4'd5;
    end
  end

  // Classify the beat by framing
  assign descriptor_beat = input_valid && frame_descriptor;
  assign header_beat = input_valid && !frame_descriptor && header_left != 3'd0;
  assign payload_beat = input_valid && !frame_descriptor && header_left == 3'd0;

  // Track the framing
  always_ff @(posedge clk) begin
    if (reset) begin
      frame_descriptor <= 1'b1;
      frame_kind <= 1'b0;
      header_left <= '0;
      payload_left <= '0;
    end else begin
      if (descriptor_beat) begin
        frame_descriptor <= 1'b0;
        frame_kind <= beat_kind;
        header_left <= 3'd6;
        payload_left <= beat_beats;
      end
      if (header_beat) begin
        header_left <= header_left - 3'd1;
        if (header_left == 3'd1 && payload_left == 7'd0) begin
          frame_descriptor <= 1'b1;
        end
      end
      if (payload_beat) begin
        payload_left <= payload_left - 7'd1;
        if (payload_left == 7'd1) begin
          frame_descriptor <= 1'b1;
        end
      end
    end
  end

  // Split the descriptor fields
  assign beat_kind = input_data[0];
  assign beat_slot = input_data[3:1];
  assign beat_first = input_data[4];
  assign beat_last = input_data[5];
  assign beat_tokens = input_data[10:6];
  assign beat_beats = input_data[17:11];
  assign beat_scale = input_data[63:32];

  // Clean the descriptor
  assign tokens_bad = beat_tokens == 5'd0 || beat_tokens > 5'd16;
  assign beats_bad = beat_beats > 7'd120;
  assign scale_bad = beat_scale[30:23] == 8'hff;
  assign clean_tokens = tokens_bad ? 5'd16 : beat_tokens;

  always_comb begin
    clean_scale = beat_scale;
    if (scale_bad) begin
      clean_scale = '0;
    end else if (beat_scale[30:23] == 8'h00) begin
      clean_scale = {beat_scale[31], 31'd0};
    end
  end

  // Flag descriptor errors
  // Tokens count only on key blocks, whose fields are the ones used.
  always_ff @(posedge clk) begin
    if (reset) begin
      error_descriptor <= 1'b0;
      error_scale <= 1'b0;
    end else begin
      error_descriptor <= descriptor_beat && (beats_bad || (!beat_kind && tokens_bad));
      error_scale <= descriptor_beat && scale_bad;
    end
  end

  // Queue the descriptors by kind
  assign key_entry = {beat_slot, beat_first, beat_last, clean_tokens, beat_beats, clean_scale};
  assign value_entry = {beat_beats, clean_scale};

  ingress_descriptor_queue #(
    .WIDTH (49)
  ) u_key_queue (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .push      (descriptor_beat && !beat_kind),
    .push_data (key_entry),
    .pop       (key_descriptor_take),
    .valid     (key_descriptor_valid),
    .head      ({key_descriptor_slot, key_descriptor_first, key_descriptor_last, key_descriptor_tokens, key_descriptor_beats, key_descriptor_scale}),
    .count     (key_queue_count)
  );

  ingress_descriptor_queue #(
    .WIDTH (39)
  ) u_value_queue (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .push      (descriptor_beat && beat_kind),
    .push_data (value_entry),
    .pop       (value_descriptor_take),
    .valid     (value_descriptor_valid),
    .head      ({value_descriptor_beats, value_descriptor_scale}),
    .count     (value_queue_count)
  );

  // Value blocks take these fields from their key block
  assign value_descriptor_slot = '0;
  assign value_descriptor_first = 1'b0;
  assign value_descriptor_last = 1'b0;
  assign value_descriptor_tokens = '0;

  // Arbitrate the read port
  // No read is issued while the stall is high.
  assign read_request = {value_payload_request, value_header_request, key_payload_request, key_header_request} & queue_ready & {4{!stall && !reset}};

  ingress_arbiter u_arbiter (
    .request (read_request),
    .urgency ({value_payload_urgency, value_header_urgency, key_payload_urgency, key_header_urgency}),
    .grant   (read_grant)
  );

  assign key_header_grant = read_grant[0];
  assign key_payload_grant = read_grant[1];
  assign value_header_grant = read_grant[2];
  assign value_payload_grant = read_grant[3];

  assign key_header_available = queue_ready[0];
  assign key_payload_available = queue_ready[1];
  assign value_header_available = queue_ready[2];
  assign value_payload_available = queue_ready[3];

  // Store the beats in the pool
  ingress_pool u_pool (
    .clk         (clk),
    .reset       (reset),
    .write       (header_beat || payload_beat),
    .write_queue ({frame_kind, payload_beat}),
    .write_data  (input_data),
    .read_grant  (read_grant),
    .read_data   (read_data),
    .queue_ready (queue_ready),
    .free_count  (free_count)
  );

  // Mark the returning word
  always_ff @(posedge clk) begin
    if (reset) begin
      read_target <= '0;
      read_returning <= 1'b0;
    end else begin
      read_target <= {read_grant[3] || read_grant[2], read_grant[3] || read_grant[1]};
      read_returning <= |read_grant;
    end
  end

endmodule
