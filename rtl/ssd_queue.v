// Eight-entry FIFO whose oldest entry sits in its own head register.
// The head comes straight from a flop, so the reader sees no storage mux and
// the register can be placed next to the reader. The other seven entries sit
// in a circular body indexed modulo 7. An entry pushed into an empty queue,
// or into a queue whose only entry leaves in the same cycle, goes to the head.

module ssd_queue #(
  parameter WIDTH = 8
) (
  input              core_clk,
  input              rst_n,
  input              push,
  input  [WIDTH-1:0] push_data,
  input              pop,
  output [3:0]       count,
  output             head_valid,
  output [WIDTH-1:0] head_data
);

  reg [WIDTH-1:0]   head;
  reg [7*WIDTH-1:0] body;
  reg [WIDTH-1:0]   body_oldest;
  reg [2:0]       write_index;
  reg [2:0]       read_index;
  reg [3:0]       occupancy;
  reg             not_empty;

  // occupancy decode
  wire holds_none = (occupancy == 4'd0);
  wire holds_one  = (occupancy == 4'd1);
  wire holds_more = !holds_none && !holds_one;

  // where a push goes
  wire push_to_head = push && (holds_none || (holds_one && pop));
  wire push_to_body = push && !push_to_head;
  wire head_refill  = pop && holds_more;
  wire head_load    = push_to_head || head_refill;

  integer k;

  always @(*) begin
    body_oldest = {WIDTH{1'b0}};
    for (k = 0; k < 7; k = k + 1) begin
      if (read_index == k[2:0])
        body_oldest = body[k*WIDTH +: WIDTH];
    end
  end

  wire [WIDTH-1:0] head_next = holds_more ? body_oldest : push_data;

  wire [2:0] write_index_next = (write_index == 3'd6) ? 3'd0 : write_index + 3'd1;
  wire [2:0] read_index_next  = (read_index == 3'd6) ? 3'd0 : read_index + 3'd1;

  wire [3:0] occupancy_next = occupancy + {3'd0, push} - {3'd0, pop};

  // head
  always @(posedge core_clk) begin
    if (head_load)
      head <= head_next;
  end

  // body
  integer slot;

  always @(posedge core_clk) begin
    for (slot = 0; slot < 7; slot = slot + 1) begin
      if (push_to_body && write_index == slot[2:0])
        body[slot*WIDTH +: WIDTH] <= push_data;
    end
  end

  // pointers and occupancy
  always @(posedge core_clk) begin
    if (!rst_n) begin
      write_index <= 3'd0;
      read_index <= 3'd0;
      occupancy <= 4'd0;
      not_empty <= 1'b0;
    end else begin
      if (push_to_body)
        write_index <= write_index_next;
      if (head_refill)
        read_index <= read_index_next;
      occupancy <= occupancy_next;
      not_empty <= (occupancy_next != 4'd0);
    end
  end

  assign count = occupancy;
  assign head_valid = not_empty;
  assign head_data = head;

endmodule
