// Configuration ring hop and crossings
module config_ring (
  input  logic        core_clk,
  input  logic        scan_en,
  input  logic        ring_clk,
  input  logic        ring_reset,
  input  logic        ring_rst_n,

  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  output logic        engine_enable,
  output logic        status_clear,

  input  logic [3:0]  status,
  input  logic [15:0] block_count,
  input  logic [15:0] head_count,
  input  logic [15:0] stall_count
);

  localparam logic [1:0] OpWrite = 2'b01;
  localparam logic [1:0] OpRead = 2'b10;
  localparam logic [1:0] OpReply = 2'b11;

  localparam logic [7:0] AddressId = 8'h00;
  localparam logic [7:0] AddressControl = 8'h01;
  localparam logic [7:0] AddressSnapshot = 8'h02;
  localparam logic [7:0] AddressStatus = 8'h03;
  localparam logic [7:0] AddressBlocksLow = 8'h04;
  localparam logic [7:0] AddressBlocksHigh = 8'h05;
  localparam logic [7:0] AddressHeadsLow = 8'h06;
  localparam logic [7:0] AddressHeadsHigh = 8'h07;
  localparam logic [7:0] AddressStallsLow = 8'h08;
  localparam logic [7:0] AddressStallsHigh = 8'h09;
  localparam logic [7:0] AddressScratch = 8'h0A;

  localparam logic [7:0] BlockId = 8'h5A;

  // Ring side
  logic        in_valid;
  logic [7:0]  in_data;
  logic [1:0]  in_position;
  logic        middle_valid;
  logic [7:0]  middle_data;
  logic [1:0]  middle_position;
  logic        whole;
  logic        access;
  logic        packet_serve;
  logic        packet_write;
  logic [7:0]  packet_address;
  logic        serve_write;
  logic [7:0]  read_value;
  logic [7:0]  out_byte;

  logic [1:0]  control;
  logic [7:0]  scratch;
  logic        snapshot_request;
  logic        snapshot_pending;
  logic        snapshot_busy;
  logic        snapshot_copy;
  logic        acknowledge_sync;
  logic [3:0]  snapshot_status;
  logic [15:0] snapshot_blocks;
  logic [15:0] snapshot_heads;
  logic [15:0] snapshot_stalls;

  // Core side
  logic        ring_running;
  logic [1:0]  control_sync;
  logic [1:0]  control_core;
  logic        request_sync;
  logic        acknowledge;
  logic        capture;
  logic        holding_clk;
  logic [3:0]  holding_status;
  logic [15:0] holding_blocks;
  logic [15:0] holding_heads;
  logic [15:0] holding_stalls;

  // Capture the ring byte and its position in the packet
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      in_valid <= 1'b0;
      in_position <= 2'd0;
    end else begin
      in_valid <= ring_in_valid;
      if (in_valid && (in_position != 2'd2)) begin
        in_position <= in_position + 2'd1;
      end else begin
        in_position <= 2'd0;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    in_data <= ring_in_data;
  end

  // Hold each byte one more cycle, so that byte 0 leaves only once the hop
  // knows whether bytes 1 and 2 follow
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      middle_valid <= 1'b0;
    end else begin
      middle_valid <= in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    middle_data <= in_data;
    middle_position <= in_position;
  end

  // Decode byte 0. Byte 2 is sampled at the same edge as byte 0 leaves, so
  // ring_in_valid is taken straight from the pin here, well inside the
  // ring's input budget.
  assign whole = in_valid && ring_in_valid;
  assign access = (middle_data[7:6] == OpWrite) || (middle_data[7:6] == OpRead);

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      packet_serve <= 1'b0;
      packet_write <= 1'b0;
    end else if (middle_valid && (middle_position == 2'd0)) begin
      packet_serve <= whole && access && (middle_data[5:0] == 6'd0);
      packet_write <= (middle_data[7:6] == OpWrite);
    end
  end

  always_ff @(posedge ring_clk) begin
    if (middle_valid && (middle_position == 2'd1)) begin
      packet_address <= middle_data;
    end
  end

  assign serve_write = middle_valid && (middle_position == 2'd2) && packet_serve && packet_write;

  // Select the register to read
  always_comb begin
    case (packet_address)
      AddressId:         read_value = BlockId;
      AddressControl:    read_value = {6'd0, control};
      AddressSnapshot:   read_value = {7'd0, snapshot_busy};
      AddressStatus:     read_value = {4'd0, snapshot_status};
      AddressBlocksLow:  read_value = snapshot_blocks[7:0];
      AddressBlocksHigh: read_value = snapshot_blocks[15:8];
      AddressHeadsLow:   read_value = snapshot_heads[7:0];
      AddressHeadsHigh:  read_value = snapshot_heads[15:8];
      AddressStallsLow:  read_value = snapshot_stalls[7:0];
      AddressStallsHigh: read_value = snapshot_stalls[15:8];
      AddressScratch:    read_value = scratch;
      default:           read_value = 8'h00;
    endcase
  end

  // Rewrite byte 0 of a whole request and the data byte of a served read
  always_comb begin
    out_byte = middle_data;
    if ((middle_position == 2'd0) && whole && access) begin
      if (middle_data[5:0] == 6'd0) begin
        out_byte = {OpReply, 6'd0};
      end else begin
        out_byte = {middle_data[7:6], middle_data[5:0] - 6'd1};
      end
    end
    if ((middle_position == 2'd2) && packet_serve && !packet_write) begin
      out_byte = read_value;
    end
  end

  // Register the outgoing byte
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= middle_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    ring_out_data <= out_byte;
  end

  // Update the writable registers
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      control <= 2'b01;
      scratch <= 8'h00;
    end else if (serve_write) begin
      if (packet_address == AddressControl) begin
        control <= middle_data[1:0];
      end
      if (packet_address == AddressScratch) begin
        scratch <= middle_data;
      end
    end
  end

  // Request a snapshot. The request and the core's acknowledge are
  // toggles. After a reset of either side they may differ for a few cycles,
  // so a new request waits until they agree and only an acknowledge of an
  // own pending request copies the holding register.
  assign snapshot_busy = snapshot_pending || (snapshot_request != acknowledge_sync);
  assign snapshot_copy = snapshot_pending && (snapshot_request == acknowledge_sync);

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      snapshot_request <= 1'b0;
      snapshot_pending <= 1'b0;
    end else if (serve_write && (packet_address == AddressSnapshot) && !snapshot_busy) begin
      snapshot_request <= !snapshot_request;
      snapshot_pending <= 1'b1;
    end else if (snapshot_copy) begin
      snapshot_pending <= 1'b0;
    end
  end

  sync_2ff u_acknowledge_sync (
    .clk (ring_clk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  // Copy the holding register once the acknowledge has crossed
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      snapshot_status <= 4'd0;
      snapshot_blocks <= 16'd0;
      snapshot_heads <= 16'd0;
      snapshot_stalls <= 16'd0;
    end else if (snapshot_copy) begin
      snapshot_status <= holding_status;
      snapshot_blocks <= holding_blocks;
      snapshot_heads <= holding_heads;
      snapshot_stalls <= holding_stalls;
    end
  end

  // Synchronize the control bits into the core
  sync_2ff #(
    .WIDTH (2)
  ) u_control_sync (
    .clk (core_clk),
    .d   (control),
    .q   (control_sync)
  );

  // Follow the ring reset pin in the core. CONTROL has no known value until
  // the ring reset has acted, so the core uses its reset value for as long as
  // ring_rst_n is low and switches to the synchronized bits only after the
  // pin has risen, by which time they hold the reset value or a later write.
  sync_2ff u_ring_reset_core_sync (
    .clk (core_clk),
    .d   (ring_rst_n),
    .q   (ring_running)
  );

  control_select u_control_select (
    .ring_running (ring_running),
    .control_sync (control_sync),
    .control      (control_core)
  );

  assign engine_enable = control_core[0];
  assign status_clear = control_core[1];

  // Capture the snapshot in the core. The acknowledge follows the request
  // and has no reset, so a core reset alone can neither lose nor repeat a
  // handshake, and the holding register only changes while no copy can be in
  // progress.
  sync_2ff u_request_sync (
    .clk (core_clk),
    .d   (snapshot_request),
    .q   (request_sync)
  );

  assign capture = (request_sync != acknowledge);

  always_ff @(posedge core_clk) begin
    acknowledge <= request_sync;
  end

  clock_gate u_holding_gate (
    .clk         (core_clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (holding_clk)
  );

  always_ff @(posedge holding_clk) begin
    holding_status <= status;
    holding_blocks <= block_count;
    holding_heads <= head_count;
    holding_stalls <= stall_count;
  end

endmodule
