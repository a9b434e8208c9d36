// SCUTUM-ATTN decode attention engine
module scutum_attn #(
  parameter int LANES = 8
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  input  logic         kv_valid,
  output logic         kv_ready,
  input  logic [255:0] kv_data,

  input  logic         query_valid,
  output logic         query_ready,
  input  logic [31:0]  query_data,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [63:0]  out_data,

  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Accept 8 or 16 lanes. Any other value declares an array of negative
  // size, which stops elaboration.
  if (LANES != 8 && LANES != 16) begin : g_lanes_unsupported
    logic lanes_must_be_8_or_16 [-1];
  end

  // Resets
  logic         core_reset_n_sync;
  logic         ring_reset_n_sync;
  logic         core_reset;
  logic         ring_reset;

  // Control
  logic         stall_next;
  logic         engine_enable;
  logic         status_clear;
  logic         block_start;
  logic         block_done;
  logic         block_credit;
  logic         head_drained;
  logic [3:0]   fifo_count;
  logic         error_descriptor;
  logic         error_scale;
  logic         key_error_width;
  logic         key_error_count;
  logic         value_error_width;
  logic         value_error_count;
  logic [3:0]   status;
  logic [15:0]  block_count;
  logic [15:0]  head_count;
  logic [15:0]  stall_count;

  // Ingress to the unpackers
  logic         key_descriptor_valid;
  logic         key_descriptor_take;
  logic [2:0]   key_descriptor_slot;
  logic         key_descriptor_first;
  logic         key_descriptor_last;
  logic [4:0]   key_descriptor_tokens;
  logic [6:0]   key_descriptor_beats;
  logic [31:0]  key_descriptor_scale;
  logic         key_header_available;
  logic         key_payload_available;
  logic         key_header_request;
  logic         key_payload_request;
  logic [3:0]   key_header_urgency;
  logic [3:0]   key_payload_urgency;
  logic         value_descriptor_valid;
  logic         value_descriptor_take;
  logic [6:0]   value_descriptor_beats;
  logic [31:0]  value_descriptor_scale;
  logic         value_header_available;
  logic         value_payload_available;
  logic         value_header_request;
  logic         value_payload_request;
  logic [3:0]   value_header_urgency;
  logic [3:0]   value_payload_urgency;
  logic [255:0] read_data;
  logic [1:0]   read_target;
  logic         read_returning;

  // Key unpacker, query store and score array
  logic               key_valid;
  logic [8*LANES-1:0] key_elements;
  logic               key_step;
  logic [7:0]         key_query;
  logic               key_first_channel;
  logic               key_last_channel;
  logic [31:0]        key_block_scale;
  logic [4:0]         key_block_tokens;
  logic               key_block_first;
  logic               key_block_last;
  logic [2:0]         key_block_slot;
  logic               announce_ready;
  logic               announce;
  logic [2:0]         announce_slot;
  logic               announce_first;
  logic               element_valid;
  logic [7:0]         element;
  logic               element_take;
  logic               release_valid;
  logic [2:0]         release_slot;

  // Score array to softmax
  logic         score_valid;
  logic [367:0] scores;
  logic [31:0]  score_scale;
  logic [4:0]   score_tokens;
  logic         score_first;
  logic         score_last;

  // Softmax to weighted sum
  logic         prob_valid;
  logic         prob_ready;
  logic [127:0] probs;
  logic [31:0]  prob_alpha;
  logic [31:0]  prob_sum;
  logic         prob_first;
  logic         prob_last;

  // Value unpacker to weighted sum
  logic         value_write;
  logic [6:0]   value_write_channel;
  logic [127:0] value_write_data;
  logic [31:0]  value_write_scale;
  logic [1:0]   value_buffer_empty;

  // Weighted sum to output stage
  logic         head_done;
  logic         head_half;
  logic [31:0]  head_sum;
  logic [1:0]   drain_pending;
  logic         accumulator_phase;
  logic         drain_read;
  logic [6:0]   drain_address;
  logic [63:0]  accumulator_data;

  // Synchronize the reset pins
  sync_2ff u_core_reset_sync (
    .clk (core_clk),
    .d   (core_rst_n),
    .q   (core_reset_n_sync)
  );

  sync_2ff u_ring_reset_sync (
    .clk (ring_clk),
    .d   (ring_rst_n),
    .q   (ring_reset_n_sync)
  );

  assign core_reset = !core_reset_n_sync;
  assign ring_reset = !ring_reset_n_sync;

  // Tie scan_out low until the chains are stitched after placement
  assign scan_out = 16'd0;

  kv_ingress u_kv_ingress (
    .clk                     (core_clk),
    .reset_in                (core_reset),
    .stall_next              (stall_next),
    .scan_en                 (scan_en),
    .engine_enable           (engine_enable),
    .kv_valid                (kv_valid),
    .kv_ready                (kv_ready),
    .kv_data                 (kv_data),
    .key_descriptor_valid    (key_descriptor_valid),
    .key_descriptor_take     (key_descriptor_take),
    .key_descriptor_slot     (key_descriptor_slot),
    .key_descriptor_first    (key_descriptor_first),
    .key_descriptor_last     (key_descriptor_last),
    .key_descriptor_tokens   (key_descriptor_tokens),
    .key_descriptor_beats    (key_descriptor_beats),
    .key_descriptor_scale    (key_descriptor_scale),
    .key_header_available    (key_header_available),
    .key_payload_available   (key_payload_available),
    .key_header_request      (key_header_request),
    .key_payload_request     (key_payload_request),
    .key_header_urgency      (key_header_urgency),
    .key_payload_urgency     (key_payload_urgency),
    .key_header_grant        (),
    .key_payload_grant       (),
    .value_descriptor_valid  (value_descriptor_valid),
    .value_descriptor_take   (value_descriptor_take),
    .value_descriptor_slot   (),
    .value_descriptor_first  (),
    .value_descriptor_last   (),
    .value_descriptor_tokens (),
    .value_descriptor_beats  (value_descriptor_beats),
    .value_descriptor_scale  (value_descriptor_scale),
    .value_header_available  (value_header_available),
    .value_payload_available (value_payload_available),
    .value_header_request    (value_header_request),
    .value_payload_request   (value_payload_request),
    .value_header_urgency    (value_header_urgency),
    .value_payload_urgency   (value_payload_urgency),
    .value_header_grant      (),
    .value_payload_grant     (),
    .read_data               (read_data),
    .read_target             (read_target),
    .read_returning          (read_returning),
    .error_descriptor        (error_descriptor),
    .error_scale             (error_scale)
  );

  key_unpack #(
    .LANES (LANES)
  ) u_key_unpack (
    .clk                   (core_clk),
    .reset_in              (core_reset),
    .stall_next            (stall_next),
    .scan_en               (scan_en),
    .key_descriptor_valid  (key_descriptor_valid),
    .key_descriptor_take   (key_descriptor_take),
    .key_descriptor_slot   (key_descriptor_slot),
    .key_descriptor_first  (key_descriptor_first),
    .key_descriptor_last   (key_descriptor_last),
    .key_descriptor_tokens (key_descriptor_tokens),
    .key_descriptor_beats  (key_descriptor_beats),
    .key_descriptor_scale  (key_descriptor_scale),
    .key_header_available  (key_header_available),
    .key_payload_available (key_payload_available),
    .key_header_request    (key_header_request),
    .key_payload_request   (key_payload_request),
    .key_header_urgency    (key_header_urgency),
    .key_payload_urgency   (key_payload_urgency),
    .read_data             (read_data),
    .read_target           (read_target),
    .read_returning        (read_returning),
    .key_valid             (key_valid),
    .key_elements          (key_elements),
    .key_step              (key_step),
    .key_query             (key_query),
    .key_first_channel     (key_first_channel),
    .key_last_channel      (key_last_channel),
    .key_block_scale       (key_block_scale),
    .key_block_tokens      (key_block_tokens),
    .key_block_first       (key_block_first),
    .key_block_last        (key_block_last),
    .key_block_slot        (key_block_slot),
    .announce_ready        (announce_ready),
    .announce              (announce),
    .announce_slot         (announce_slot),
    .announce_first        (announce_first),
    .element_valid         (element_valid),
    .element               (element),
    .element_take          (element_take),
    .block_start           (block_start),
    .block_credit          (block_credit),
    .error_width           (key_error_width),
    .error_count           (key_error_count)
  );

  value_unpack #(
    .LANES (LANES)
  ) u_value_unpack (
    .clk                     (core_clk),
    .reset_in                (core_reset),
    .stall_next              (stall_next),
    .scan_en                 (scan_en),
    .value_descriptor_valid  (value_descriptor_valid),
    .value_descriptor_take   (value_descriptor_take),
    .value_descriptor_beats  (value_descriptor_beats),
    .value_descriptor_scale  (value_descriptor_scale),
    .value_header_available  (value_header_available),
    .value_payload_available (value_payload_available),
    .value_header_request    (value_header_request),
    .value_payload_request   (value_payload_request),
    .value_header_urgency    (value_header_urgency),
    .value_payload_urgency   (value_payload_urgency),
    .read_data               (read_data),
    .read_target             (read_target),
    .read_returning          (read_returning),
    .value_write             (value_write),
    .value_write_channel     (value_write_channel),
    .value_write_data        (value_write_data),
    .value_write_scale       (value_write_scale),
    .value_buffer_empty      (value_buffer_empty),
    .error_width             (value_error_width),
    .error_count             (value_error_count)
  );

  query_store #(
    .LANES (LANES)
  ) u_query_store (
    .clk            (core_clk),
    .reset_in       (core_reset),
    .stall_next     (stall_next),
    .scan_en        (scan_en),
    .engine_enable  (engine_enable),
    .query_valid    (query_valid),
    .query_ready    (query_ready),
    .query_data     (query_data),
    .announce_ready (announce_ready),
    .announce       (announce),
    .announce_slot  (announce_slot),
    .announce_first (announce_first),
    .element_valid  (element_valid),
    .element        (element),
    .element_take   (element_take),
    .release_valid  (release_valid),
    .release_slot   (release_slot)
  );

  score_array #(
    .LANES (LANES)
  ) u_score_array (
    .clk               (core_clk),
    .reset_in          (core_reset),
    .stall_next        (stall_next),
    .scan_en           (scan_en),
    .key_valid         (key_valid),
    .key_elements      (key_elements),
    .key_step          (key_step),
    .key_query         (key_query),
    .key_first_channel (key_first_channel),
    .key_last_channel  (key_last_channel),
    .key_block_scale   (key_block_scale),
    .key_block_tokens  (key_block_tokens),
    .key_block_first   (key_block_first),
    .key_block_last    (key_block_last),
    .key_block_slot    (key_block_slot),
    .score_valid       (score_valid),
    .scores            (scores),
    .score_scale       (score_scale),
    .score_tokens      (score_tokens),
    .score_first       (score_first),
    .score_last        (score_last),
    .release_valid     (release_valid),
    .release_slot      (release_slot)
  );

  softmax u_softmax (
    .clk          (core_clk),
    .reset_in     (core_reset),
    .stall_next   (stall_next),
    .scan_en      (scan_en),
    .score_valid  (score_valid),
    .scores       (scores),
    .score_scale  (score_scale),
    .score_tokens (score_tokens),
    .score_first  (score_first),
    .score_last   (score_last),
    .prob_valid   (prob_valid),
    .prob_ready   (prob_ready),
    .probs        (probs),
    .prob_alpha   (prob_alpha),
    .prob_sum     (prob_sum),
    .prob_first   (prob_first),
    .prob_last    (prob_last)
  );

  weighted_sum #(
    .LANES (LANES)
  ) u_weighted_sum (
    .clk                 (core_clk),
    .reset_in            (core_reset),
    .stall_next          (stall_next),
    .scan_en             (scan_en),
    .prob_valid          (prob_valid),
    .prob_ready          (prob_ready),
    .probs               (probs),
    .prob_alpha          (prob_alpha),
    .prob_sum            (prob_sum),
    .prob_first          (prob_first),
    .prob_last           (prob_last),
    .value_write         (value_write),
    .value_write_channel (value_write_channel),
    .value_write_data    (value_write_data),
    .value_write_scale   (value_write_scale),
    .value_buffer_empty  (value_buffer_empty),
    .head_done           (head_done),
    .head_half           (head_half),
    .head_sum            (head_sum),
    .drain_pending       (drain_pending),
    .accumulator_phase   (accumulator_phase),
    .drain_read          (drain_read),
    .drain_address       (drain_address),
    .accumulator_data    (accumulator_data),
    .block_done          (block_done)
  );

  output_stage u_output_stage (
    .clk               (core_clk),
    .reset_in          (core_reset),
    .stall_next        (stall_next),
    .scan_en           (scan_en),
    .head_done         (head_done),
    .head_half         (head_half),
    .head_sum          (head_sum),
    .drain_pending     (drain_pending),
    .accumulator_phase (accumulator_phase),
    .drain_read        (drain_read),
    .drain_address     (drain_address),
    .accumulator_data  (accumulator_data),
    .out_valid         (out_valid),
    .out_ready         (out_ready),
    .out_data          (out_data),
    .fifo_count        (fifo_count),
    .head_drained      (head_drained)
  );

  engine_control u_engine_control (
    .clk               (core_clk),
    .reset_in          (core_reset),
    .scan_en           (scan_en),
    .fifo_count        (fifo_count),
    .stall_next        (stall_next),
    .block_start       (block_start),
    .block_done        (block_done),
    .block_credit      (block_credit),
    .head_drained      (head_drained),
    .status_clear      (status_clear),
    .error_descriptor  (error_descriptor),
    .error_scale       (error_scale),
    .key_error_width   (key_error_width),
    .key_error_count   (key_error_count),
    .value_error_width (value_error_width),
    .value_error_count (value_error_count),
    .status            (status),
    .block_count       (block_count),
    .head_count        (head_count),
    .stall_count       (stall_count)
  );

  config_ring u_config_ring (
    .core_clk       (core_clk),
    .scan_en        (scan_en),
    .ring_clk       (ring_clk),
    .ring_reset     (ring_reset),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .engine_enable  (engine_enable),
    .status_clear   (status_clear),
    .status         (status),
    .block_count    (block_count),
    .head_count     (head_count),
    .stall_count    (stall_count)
  );

endmodule
