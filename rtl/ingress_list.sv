// Linked list pointers of the ingress pool
module ingress_list #(
  parameter logic [5:0] RESET_HEAD  = 6'd0,
  parameter logic [5:0] RESET_TAIL  = 6'd0,
  parameter logic [6:0] RESET_COUNT = 7'd0
) (
  input  logic       clk,
  input  logic       reset,

  input  logic       push,
  input  logic [5:0] push_entry,
  input  logic       pop,
  input  logic [5:0] successor,

  output logic [5:0] head,
  output logic [5:0] tail,
  output logic [6:0] count,
  output logic       link_write
);

  logic refill_head;

  // A push onto an empty list, or onto a list whose last entry leaves now,
  // becomes the head directly, because its link is not written yet.
  assign refill_head = push && (count == 7'd0 || (count == 7'd1 && pop));

  // The link of the old tail points to the pushed entry
  assign link_write = push && count != 7'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      head <= RESET_HEAD;
      tail <= RESET_TAIL;
      count <= RESET_COUNT;
    end else begin
      if (refill_head) begin
        head <= push_entry;
      end else if (pop) begin
        head <= successor;
      end
      if (push) begin
        tail <= push_entry;
      end
      count <= count + 7'(push) - 7'(pop);
    end
  end

endmodule
