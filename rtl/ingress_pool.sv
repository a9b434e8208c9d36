// Ingress buffer pool
module ingress_pool (
  input  logic         clk,
  input  logic         reset,

  input  logic         write,
  input  logic [1:0]   write_queue,
  input  logic [255:0] write_data,

  input  logic [3:0]   read_grant,
  output logic [255:0] read_data,

  output logic [3:0]   queue_ready,
  output logic [6:0]   free_count
);

  logic [5:0] link [64];
  logic [5:0] queue_head [4];
  logic [5:0] queue_tail [4];
  logic [6:0] queue_count [4];
  logic [3:0] queue_link_write;
  logic [5:0] free_head;
  logic [5:0] free_tail;
  logic       free_link_write;
  logic       read;
  logic [5:0] read_address;
  logic [5:0] tail_written;

  // Link the index queues
  for (genvar queue = 0; queue < 4; queue++) begin : g_queue
    ingress_list u_list (
      .clk        (clk),
      .reset      (reset),
      .push       (write && write_queue == 2'(queue)),
      .push_entry (free_head),
      .pop        (read_grant[queue]),
      .successor  (link[queue_head[queue]]),
      .head       (queue_head[queue]),
      .tail       (queue_tail[queue]),
      .count      (queue_count[queue]),
      .link_write (queue_link_write[queue])
    );

    assign queue_ready[queue] = queue_count[queue] != 7'd0;
  end

  // Read the head of the granted queue
  always_comb begin
    read_address = '0;
    for (int queue = 0; queue < 4; queue++) begin
      read_address = read_address | (queue_head[queue] & {6{read_grant[queue]}});
    end
  end

  assign read = |read_grant;

  // Link the free entries, all in order after reset
  ingress_list #(
    .RESET_HEAD  (6'd0),
    .RESET_TAIL  (6'd63),
    .RESET_COUNT (7'd64)
  ) u_free_list (
    .clk        (clk),
    .reset      (reset),
    .push       (read),
    .push_entry (read_address),
    .pop        (write),
    .successor  (link[free_head]),
    .head       (free_head),
    .tail       (free_tail),
    .count      (free_count),
    .link_write (free_link_write)
  );

  assign tail_written = queue_tail[write_queue];

  // Write the links
  // The tail written for an index queue is an allocated entry and the free
  // list tail is a free one, so the two writes never meet.
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 64; entry++) begin
      if (reset) begin
        link[entry] <= 6'(entry + 1);
      end else if (|queue_link_write && tail_written == 6'(entry)) begin
        link[entry] <= free_head;
      end else if (free_link_write && free_tail == 6'(entry)) begin
        link[entry] <= read_address;
      end
    end
  end

  // Store one 256-bit entry across four slices
  for (genvar slice = 0; slice < 4; slice++) begin : g_slice
    sram_ingress u_sram (
      .clk           (clk),
      .read_enable   (read),
      .read_address  (read_address),
      .read_data     (read_data[64*slice +: 64]),
      .write_enable  (write),
      .write_address (free_head),
      .write_data    (write_data[64*slice +: 64])
    );
  end

endmodule
