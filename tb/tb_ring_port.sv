// Configuration ring port and reference hop
`timescale 1ns/1ps

module tb_ring_port (
  input  logic       clk,
  input  logic       reset_pin,
  output logic       ring_in_valid,
  output logic [7:0] ring_in_data,
  input  logic       ring_out_valid,
  input  logic [7:0] ring_out_data
);

  localparam int QUEUE_DEPTH = 256;
  localparam int HISTORY = 16;
  localparam int REPLY_DEPTH = 65536;
  localparam int REPLY_TIMEOUT = 40;
  localparam int POLL_LIMIT = 64;

  // A byte that the block samples at edge n is sampled back from ring_out at
  // edge n + 3: it leaves the hop's output register at edge n + 2, when the
  // hop has seen whether the rest of its packet follows.
  localparam int LATENCY = 3;

  localparam logic [1:0] OP_PASS = 2'b00;
  localparam logic [1:0] OP_WRITE = 2'b01;
  localparam logic [1:0] OP_READ = 2'b10;
  localparam logic [1:0] OP_REPLY = 2'b11;

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h01;
  localparam logic [7:0] ADDRESS_SNAPSHOT = 8'h02;
  localparam logic [7:0] ADDRESS_STATUS = 8'h03;
  localparam logic [7:0] ADDRESS_BLOCKS = 8'h04;
  localparam logic [7:0] ADDRESS_HEADS = 8'h06;
  localparam logic [7:0] ADDRESS_STALLS = 8'h08;
  localparam logic [7:0] ADDRESS_SCRATCH = 8'h0A;

  // bytes waiting to be sent, one per cycle
  logic [7:0] queue [QUEUE_DEPTH];
  int queue_head;
  int queue_tail;

  // what the block sampled at recent edges
  logic       seen_valid [HISTORY];
  logic [7:0] seen_data [HISTORY];
  logic       seen_pin [HISTORY];
  logic       in_reset [HISTORY];
  logic       taken [HISTORY];
  int         position [HISTORY];
  longint     edge_count;
  logic       model_live;
  longint     compare_from;

  // registers as the block should hold them
  logic [1:0] control;
  logic [7:0] scratch;
  logic       snapshot_clear;

  int         replies;
  logic [7:0] reply_data [REPLY_DEPTH];
  int         writes;
  int         bytes_checked;
  logic       busy;
  int         error_count;

  initial begin
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    queue_head = 0;
    queue_tail = 0;
    edge_count = 0;
    model_live = 1'b0;
    compare_from = 0;
    control = 2'b01;
    scratch = '0;
    snapshot_clear = 1'b1;
    replies = 0;
    writes = 0;
    bytes_checked = 0;
    busy = 1'b0;
    error_count = 0;
    for (int i = 0; i < HISTORY; i++) begin
      seen_valid[i] = 1'b0;
      seen_data[i] = '0;
      seen_pin[i] = 1'b0;
      in_reset[i] = 1'b1;
      taken[i] = 1'b0;
      position[i] = 0;
    end
  end

  task automatic fail(input string message);
    $display("BENCH FAIL: ring: %s", message);
    error_count++;
  endtask

  function automatic int slot(input longint edge_number);
    return int'(edge_number % HISTORY);
  endfunction

  // Value that a served read returns, and the bits that are known
  task automatic register_value(input logic [7:0] address, output logic [7:0] value, output logic [7:0] known);
    value = 8'h00;
    known = 8'hFF;
    case (address)
      ADDRESS_ID: begin
        value = 8'h5A;
      end
      ADDRESS_CONTROL: begin
        value = {6'd0, control};
      end
      ADDRESS_SNAPSHOT: begin
        known = snapshot_clear ? 8'hFF : 8'hFE;
      end
      ADDRESS_STATUS: begin
        known = snapshot_clear ? 8'hFF : 8'hF0;
      end
      8'h04, 8'h05, 8'h06, 8'h07, 8'h08, 8'h09: begin
        known = snapshot_clear ? 8'hFF : 8'h00;
      end
      ADDRESS_SCRATCH: begin
        value = scratch;
      end
      default: begin
        value = 8'h00;
      end
    endcase
  endtask

  always @(posedge clk) begin
    longint n;
    longint e;
    int     here;
    int     first;
    logic   whole;
    logic   request;
    logic   served;
    logic [1:0] operation;
    logic [5:0] hops;
    logic [7:0] address;
    logic       expected_valid;
    logic [7:0] expected_data;
    logic [7:0] known;

    n = edge_count;
    here = slot(n);

    // record the sample and whether the hop is in reset at this edge
    seen_valid[here] = (ring_in_valid === 1'b1);
    seen_data[here] = ring_in_data;
    seen_pin[here] = (reset_pin === 1'b1);
    in_reset[here] = (n < 2) ? 1'b1 : !seen_pin[slot(n - 2)];
    if (n >= 2 && !seen_pin[slot(n - 2)] && !model_live) begin
      model_live = 1'b1;
      compare_from = n + 1;
    end
    taken[here] = seen_valid[here] && !in_reset[here];
    if (!taken[here]) begin
      position[here] = 0;
    end else if (n > 0 && taken[slot(n - 1)]) begin
      position[here] = (position[slot(n - 1)] + 1) % 3;
    end else begin
      position[here] = 0;
    end

    // compare ring_out with the byte sampled LATENCY edges ago
    if (model_live && n >= compare_from) begin
      e = n - LATENCY;
      expected_valid = taken[slot(e)] && !in_reset[slot(e + 1)] && !in_reset[slot(e + 2)];
      expected_data = seen_data[slot(e)];
      known = 8'hFF;
      if (expected_valid) begin
        first = slot(e - position[slot(e)]);
        case (position[slot(e)])
          0: whole = taken[slot(e + 1)] && taken[slot(e + 2)];
          1: whole = taken[slot(e + 1)];
          default: whole = 1'b1;
        endcase
        operation = seen_data[first][7:6];
        hops = seen_data[first][5:0];
        address = seen_data[slot(e - position[slot(e)] + 1)];
        request = whole && (operation == OP_WRITE || operation == OP_READ);
        served = request && hops == 6'd0;
        if (position[slot(e)] == 0 && served) begin
          expected_data = {OP_REPLY, 6'd0};
        end else if (position[slot(e)] == 0 && request) begin
          expected_data = {operation, hops - 6'd1};
        end else if (position[slot(e)] == 2 && served && operation == OP_READ) begin
          register_value(address, expected_data, known);
        end else if (position[slot(e)] == 2 && served && operation == OP_WRITE) begin
          case (address)
            ADDRESS_CONTROL: control = expected_data[1:0];
            ADDRESS_SNAPSHOT: snapshot_clear = 1'b0;
            ADDRESS_SCRATCH: scratch = expected_data;
            default: ;
          endcase
          writes++;
        end
        if (ring_out_valid !== 1'b1) begin
          fail($sformatf("byte %h sampled at ring edge %0d did not come out", seen_data[slot(e)], e));
        end else if (((ring_out_data ^ expected_data) & known) !== 8'h00) begin
          fail($sformatf("byte sampled at ring edge %0d left as %h, expected %h (mask %h)", e, ring_out_data, expected_data, known));
        end
        if (position[slot(e)] == 2 && served && operation == OP_READ) begin
          reply_data[replies % REPLY_DEPTH] = ring_out_data;
          replies++;
        end
        bytes_checked++;
      end else if (ring_out_valid !== 1'b0) begin
        if (in_reset[slot(n - 1)]) begin
          fail("ring_out_valid high while the ring is in reset");
        end else begin
          fail($sformatf("ring_out_valid high at ring edge %0d with no byte due", n));
        end
      end
    end

    // reset the registers
    if (in_reset[here]) begin
      control = 2'b01;
      scratch = 8'h00;
      snapshot_clear = 1'b1;
    end

    // send the next queued byte
    if (queue_head != queue_tail) begin
      ring_in_valid <= 1'b1;
      ring_in_data <= queue[queue_head % QUEUE_DEPTH];
      queue_head++;
    end else begin
      ring_in_valid <= 1'b0;
    end

    edge_count++;
  end

  // Queue one byte for the next free cycle
  task automatic push(input logic [7:0] value);
    queue[queue_tail % QUEUE_DEPTH] = value;
    queue_tail++;
  endtask

  task automatic push_packet(input logic [7:0] byte0, input logic [7:0] byte1, input logic [7:0] byte2);
    push(byte0);
    push(byte1);
    push(byte2);
  endtask

  // Wait until every queued byte has been sent and checked on ring_out
  task automatic drain();
    while (queue_head != queue_tail) begin
      @(posedge clk);
    end
    repeat (LATENCY + 2) begin
      @(posedge clk);
    end
  endtask

  task automatic acquire();
    while (busy) begin
      @(posedge clk);
    end
    busy = 1'b1;
  endtask

  task automatic read_register(input logic [7:0] address, output logic [7:0] value);
    int serial;
    int waited;

    acquire();
    @(negedge clk);
    serial = replies;
    push_packet({OP_READ, 6'd0}, address, 8'h00);
    waited = 0;
    while (replies <= serial && waited < REPLY_TIMEOUT) begin
      @(posedge clk);
      waited++;
    end
    if (replies <= serial) begin
      fail($sformatf("no reply to a read of register %h", address));
      value = 8'hxx;
    end else begin
      value = reply_data[serial % REPLY_DEPTH];
    end
    busy = 1'b0;
  endtask

  task automatic write_register(input logic [7:0] address, input logic [7:0] value);
    int serial;
    int waited;

    acquire();
    @(negedge clk);
    serial = writes;
    push_packet({OP_WRITE, 6'd0}, address, value);
    waited = 0;
    while (writes <= serial && waited < REPLY_TIMEOUT) begin
      @(posedge clk);
      waited++;
    end
    if (writes <= serial) begin
      fail($sformatf("no reply to a write of register %h", address));
    end
    busy = 1'b0;
  endtask

  // Poll SNAPSHOT until its pending bit falls
  task automatic wait_snapshot(output logic done);
    logic [7:0] value;

    done = 1'b0;
    for (int poll = 0; poll < POLL_LIMIT && !done; poll++) begin
      read_register(ADDRESS_SNAPSHOT, value);
      if (value[0] === 1'b0) begin
        done = 1'b1;
      end
    end
    if (!done) begin
      fail($sformatf("SNAPSHOT bit 0 still set after %0d reads", POLL_LIMIT));
    end
  endtask

  // Read STATUS and the three counters as seven back-to-back packets
  task automatic read_counters(output logic [7:0] status, output logic [15:0] blocks, output logic [15:0] heads, output logic [15:0] stalls);
    int serial;
    int waited;

    acquire();
    @(negedge clk);
    serial = replies;
    for (int address = 3; address < 10; address++) begin
      push_packet({OP_READ, 6'd0}, 8'(address), 8'h00);
    end
    waited = 0;
    while (replies < serial + 7 && waited < REPLY_TIMEOUT + 21) begin
      @(posedge clk);
      waited++;
    end
    if (replies < serial + 7) begin
      fail("no reply to a read of the snapshot registers");
      status = 8'hxx;
      blocks = 16'hxxxx;
      heads = 16'hxxxx;
      stalls = 16'hxxxx;
    end else begin
      status = reply_data[serial % REPLY_DEPTH];
      blocks = {reply_data[(serial + 2) % REPLY_DEPTH], reply_data[(serial + 1) % REPLY_DEPTH]};
      heads = {reply_data[(serial + 4) % REPLY_DEPTH], reply_data[(serial + 3) % REPLY_DEPTH]};
      stalls = {reply_data[(serial + 6) % REPLY_DEPTH], reply_data[(serial + 5) % REPLY_DEPTH]};
    end
    busy = 1'b0;
  endtask

  // Take a snapshot and read it twice
  task automatic snapshot(output logic [7:0] status, output logic [15:0] blocks, output logic [15:0] heads, output logic [15:0] stalls);
    logic       done;
    logic [7:0] status_again;
    logic [15:0] blocks_again;
    logic [15:0] heads_again;
    logic [15:0] stalls_again;

    write_register(ADDRESS_SNAPSHOT, 8'h01);
    wait_snapshot(done);
    read_counters(status, blocks, heads, stalls);
    read_counters(status_again, blocks_again, heads_again, stalls_again);
    if ({status, blocks, heads, stalls} !== {status_again, blocks_again, heads_again, stalls_again}) begin
      fail($sformatf("snapshot changed between two reads: status %h/%h blocks %0d/%0d heads %0d/%0d stalls %0d/%0d",
                     status, status_again, blocks, blocks_again, heads, heads_again, stalls, stalls_again));
    end
  endtask

endmodule
