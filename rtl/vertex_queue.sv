module vertex_queue
  import back_pipeline_pkg::*;
#(
  parameter int DEPTH = 12
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_enable,
  input  logic         push,
  input  queue_entry_t push_entry,
  input  logic         pop,
  output logic         head_valid,
  output queue_entry_t head
);

  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

  typedef logic [COUNT_WIDTH-1:0] count_t;

  queue_entry_t [DEPTH-1:0] entries;
  count_t                   count;
  logic                     occupied;
  logic                     bypass;
  logic                     store;
  count_t                   store_index;
  count_t                   count_next;
  logic                     taken;

  // an empty queue hands the incoming vertex straight to the head
  assign head_valid = occupied | push;
  assign head = occupied ? entries[0] : push_entry;

  assign bypass = pop & !occupied;
  assign store = push & !bypass;
  assign store_index = pop ? count - 1'b1 : count;

  // shift towards the head on every pop
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic         write_here;
    logic         shift_here;
    logic         gated_clk;
    queue_entry_t source;

    assign write_here = store & (store_index == count_t'(index));
    assign shift_here = pop & (count > count_t'(index + 1));

    if (index == DEPTH - 1) begin : g_tail
      assign source = push_entry;
    end else begin : g_body
      assign source = write_here ? push_entry : entries[index+1];
    end

    clock_gate entry_gate (
      .clk        (clk),
      .enable     (write_here | shift_here),
      .test_enable(scan_enable),
      .gated_clk  (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      entries[index] <= source;
    end
  end

  assign taken = pop & occupied;
  assign count_next = count + count_t'(store) - count_t'(taken);

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= '0;
      occupied <= 1'b0;
    end else begin
      count <= count_next;
      occupied <= count_next != '0;
    end
  end

  // the front holds at most DEPTH vertices that have not been released
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(store && !pop && count == count_t'(DEPTH)));
    end
  end

endmodule
