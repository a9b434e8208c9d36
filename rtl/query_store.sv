// Query store
module query_store #(
  parameter int LANES = 16
) (
  input  logic        clk,
  input  logic        reset_in,
  input  logic        stall_next,
  input  logic        scan_en,
  input  logic        engine_enable,

  input  logic        query_valid,
  output logic        query_ready,
  input  logic [31:0] query_data,

  output logic        announce_ready,
  input  logic        announce,
  input  logic [2:0]  announce_slot,
  input  logic        announce_first,

  output logic        element_valid,
  output logic [7:0]  element,
  input  logic        element_take,

  input  logic        release_valid,
  input  logic [2:0]  release_slot
);

  localparam int PhaseBits = $clog2(64 / LANES);

  localparam logic [1:0] SlotEmpty = 2'd0;
  localparam logic [1:0] SlotReady = 2'd1;
  localparam logic [1:0] SlotInUse = 2'd2;

  (* keep *) logic reset;
  (* keep *) logic stall;

  // Loader
  logic        accept;
  logic [5:0]  accepted_words;
  logic        west_valid;
  logic        west_descriptor;
  logic [31:0] west_data;
  logic        holding_valid;
  logic        holding_descriptor;
  logic [31:0] holding_data;
  logic        head_valid;
  logic        head_descriptor;
  logic [31:0] head_data;
  logic        head_pop;
  logic        west_leaves;
  logic        west_valid_next;
  logic        west_descriptor_next;
  logic        holding_valid_next;
  logic        holding_descriptor_next;
  logic [1:0]  queued_next;
  logic [2:0]  load_slot;
  logic [4:0]  load_word;
  logic        load_write;
  logic        load_done;

  // Slot table
  logic [1:0]  slot_state [8];

  // Announced blocks
  logic        announce_seen;
  logic        announce_push;
  logic [3:0]  announce_entry [4];
  logic [1:0]  announce_write_pointer;
  logic [1:0]  announce_read_pointer;
  logic [2:0]  announce_count;
  logic [2:0]  announce_count_next;
  logic [2:0]  next_slot;
  logic        next_first;
  logic        next_startable;

  // Element stream
  logic        stream_clk;
  logic        buffer_clk;
  logic [PhaseBits-1:0] phase;
  logic        read_cycle;
  logic        block_active;
  logic [2:0]  block_slot;
  logic [4:0]  read_word;
  logic        read_issue;
  logic        block_start;
  logic        read_in_flight;
  logic [31:0] buffer_word [4];
  logic [1:0]  buffer_write_pointer;
  logic [1:0]  buffer_read_pointer;
  logic [2:0]  buffer_count;
  logic        buffer_room;
  logic [1:0]  byte_select;
  logic        element_load;
  logic        word_pop;

  // SRAM port
  logic        sram_enable;
  logic [7:0]  sram_address;
  logic [31:0] sram_read_data;

  // Register reset and stall
  always_ff @(posedge clk) begin
    reset <= reset_in;
    stall <= stall_next;
  end

  // Reserve one cycle in 64/LANES for reads, counting only cycles without
  // stall, which is one read for every four channels
  assign read_cycle = (phase == '0) && !stall;

  // Pick the oldest loader word
  assign head_valid = holding_valid || west_valid;
  assign head_descriptor = holding_valid ? holding_descriptor : west_descriptor;
  assign head_data = holding_valid ? holding_data : west_data;

  // Pop a descriptor once its slot is empty and a data word once it is written
  assign load_write = head_valid && !head_descriptor && !read_cycle;
  assign head_pop = load_write || (head_valid && head_descriptor && (slot_state[head_data[2:0]] == SlotEmpty));
  assign load_done = load_write && (load_word == 5'd31);

  // Move the west words. The input register keeps its word only while the
  // holding register is full and not written, and query_ready guarantees
  // that no word arrives then.
  assign accept = query_valid && query_ready;
  assign west_leaves = !holding_valid || head_pop;

  always_comb begin
    holding_valid_next = holding_valid;
    holding_descriptor_next = holding_descriptor;
    if (holding_valid && head_pop) begin
      holding_valid_next = west_valid;
      holding_descriptor_next = west_descriptor;
    end
    if (!holding_valid && !head_pop) begin
      holding_valid_next = west_valid;
      holding_descriptor_next = west_descriptor;
    end
    west_valid_next = west_valid && !west_leaves;
    west_descriptor_next = west_descriptor;
    if (accept) begin
      west_valid_next = 1'b1;
      west_descriptor_next = (accepted_words == 6'd0);
    end
  end

  assign queued_next = {1'b0, holding_valid_next} + {1'b0, west_valid_next};

  always_ff @(posedge clk) begin
    if (reset) begin
      west_valid <= 1'b0;
      holding_valid <= 1'b0;
      accepted_words <= 6'd0;
      query_ready <= 1'b0;
    end else begin
      west_valid <= west_valid_next;
      holding_valid <= holding_valid_next;
      if (accept) begin
        accepted_words <= (accepted_words == 6'd32) ? 6'd0 : accepted_words + 6'd1;
      end
      // Use reset_in as well, so that no word is taken in the cycle before
      // the local reset register rises
      query_ready <= engine_enable
                     && !reset_in
                     && (queued_next <= 2'd1)
                     && !(holding_valid_next && holding_descriptor_next)
                     && !(west_valid_next && west_descriptor_next);
    end
  end

  always_ff @(posedge clk) begin
    west_descriptor <= west_descriptor_next;
    holding_descriptor <= holding_descriptor_next;
    if (accept) begin
      west_data <= query_data;
    end
    if ((holding_valid && head_pop) || (!holding_valid && !head_pop)) begin
      holding_data <= west_data;
    end
  end

  // Set the load address
  always_ff @(posedge clk) begin
    if (head_pop && head_descriptor) begin
      load_slot <= head_data[2:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      load_word <= 5'd0;
    end else if (head_pop) begin
      load_word <= head_descriptor ? 5'd0 : load_word + 5'd1;
    end
  end

  // Update the slot table
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 8; slot++) begin
      if (reset) begin
        slot_state[slot] <= SlotEmpty;
      end else if (release_valid && (release_slot == slot[2:0])) begin
        slot_state[slot] <= SlotEmpty;
      end else if (load_done && (load_slot == slot[2:0])) begin
        slot_state[slot] <= SlotReady;
      end else if (block_start && next_first && (next_slot == slot[2:0])) begin
        slot_state[slot] <= SlotInUse;
      end
    end
  end

  // Queue the announced blocks. Take an announcement once, even when the key
  // unpacker holds it through a stall.
  assign announce_push = announce && !announce_seen;

  always_comb begin
    announce_count_next = announce_count;
    if (announce_push && !block_start) begin
      announce_count_next = announce_count + 3'd1;
    end
    if (block_start && !announce_push) begin
      announce_count_next = announce_count - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      announce_seen <= 1'b0;
      announce_count <= 3'd0;
      announce_write_pointer <= 2'd0;
      announce_read_pointer <= 2'd0;
      announce_ready <= 1'b0;
    end else begin
      announce_seen <= announce && stall;
      announce_count <= announce_count_next;
      if (announce_push) begin
        announce_write_pointer <= announce_write_pointer + 2'd1;
      end
      if (block_start) begin
        announce_read_pointer <= announce_read_pointer + 2'd1;
      end
      announce_ready <= (announce_count_next < 3'd4);
    end
  end

  always_ff @(posedge clk) begin
    if (announce_push) begin
      announce_entry[announce_write_pointer] <= {announce_first, announce_slot};
    end
  end

  assign next_slot = announce_entry[announce_read_pointer][2:0];
  assign next_first = announce_entry[announce_read_pointer][3];
  assign next_startable = (announce_count != 3'd0) && (!next_first || (slot_state[next_slot] == SlotReady));

  // Prefetch the elements. Count the words held and the read in flight, so
  // that a returning word always has a place whatever the stall.
  assign buffer_room = ({1'b0, buffer_count} + {3'd0, read_in_flight}) < 4'd4;
  assign read_issue = !stall && buffer_room && (block_active || next_startable) && (read_cycle || !load_write);
  assign block_start = read_issue && !block_active;

  clock_gate u_stream_gate (
    .clk         (clk),
    .enable      (reset || !stall),
    .test_enable (scan_en),
    .gated_clk   (stream_clk)
  );

  always_ff @(posedge stream_clk) begin
    if (reset) begin
      phase <= '0;
      block_active <= 1'b0;
      read_word <= 5'd0;
    end else begin
      phase <= phase + PhaseBits'(1);
      if (read_issue) begin
        block_active <= (read_word != 5'd31);
        read_word <= read_word + 5'd1;
      end
    end
  end

  always_ff @(posedge stream_clk) begin
    if (block_start) begin
      block_slot <= next_slot;
    end
  end

  // Share the SRAM port
  assign sram_enable = load_write || read_issue;
  assign sram_address = load_write ? {load_slot, load_word} : {block_active ? block_slot : next_slot, read_word};

  sram_query u_sram (
    .clk          (clk),
    .enable       (sram_enable),
    .write_enable (load_write),
    .address      (sram_address),
    .write_data   (head_data),
    .read_data    (sram_read_data)
  );

  // Buffer the read data in the cycle after the read, whatever the stall
  clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (read_in_flight),
    .test_enable (scan_en),
    .gated_clk   (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    buffer_word[buffer_write_pointer] <= sram_read_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_in_flight <= 1'b0;
      buffer_write_pointer <= 2'd0;
      buffer_read_pointer <= 2'd0;
      buffer_count <= 3'd0;
    end else begin
      read_in_flight <= read_issue;
      if (read_in_flight) begin
        buffer_write_pointer <= buffer_write_pointer + 2'd1;
      end
      if (word_pop) begin
        buffer_read_pointer <= buffer_read_pointer + 2'd1;
      end
      buffer_count <= buffer_count + {2'd0, read_in_flight} - {2'd0, word_pop};
    end
  end

  // Offer one byte of the oldest word at a time
  assign element_load = !stall && (!element_valid || element_take) && (buffer_count != 3'd0);
  assign word_pop = element_load && (byte_select == 2'd3);

  always_ff @(posedge stream_clk) begin
    if (reset) begin
      element_valid <= 1'b0;
      byte_select <= 2'd0;
    end else if (element_load) begin
      element_valid <= 1'b1;
      byte_select <= byte_select + 2'd1;
    end else if (element_take) begin
      element_valid <= 1'b0;
    end
  end

  always_ff @(posedge stream_clk) begin
    if (element_load) begin
      element <= buffer_word[buffer_read_pointer][8 * byte_select +: 8];
    end
  end

  // Check the stall hold
  // The property uses $past, because the synthesis frontend reads no
  // implication or $stable.
  logic [PhaseBits+19:0] held;

  assign held = {phase, block_active, block_slot, read_word, element_valid, byte_select, element};

  element_stream_held : assert property (@(posedge clk) disable iff (reset) !$past(stall) || ($past(held) == held));

endmodule
