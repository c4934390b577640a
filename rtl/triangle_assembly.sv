module triangle_assembly
  import back_pipeline_pkg::*;
#(
  parameter int EDGE_UNITS = 2
) (
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       scan_enable,
  input  logic                       advance,
  input  logic                       head_valid,
  input  queue_entry_t               head,
  output logic                       pop,
  output logic [EDGE_UNITS-1:0]      unit_valid,
  output position_t [EDGE_UNITS-1:0] unit_start,
  output position_t [EDGE_UNITS-1:0] unit_finish,
  output logic                       part_valid,
  output part_t                      part
);

  function automatic logic [23:0] minimum_of_three(input logic [23:0] first, input logic [23:0] second,
                                                   input logic [23:0] third);
    logic first_below_second;
    logic first_below_third;
    logic second_below_third;
    first_below_second = signed'(first) < signed'(second);
    first_below_third = signed'(first) < signed'(third);
    second_below_third = signed'(second) < signed'(third);
    if (first_below_second) begin
      return first_below_third ? first : third;
    end
    return second_below_third ? second : third;
  endfunction

  function automatic logic [23:0] maximum_of_three(input logic [23:0] first, input logic [23:0] second,
                                                   input logic [23:0] third);
    logic first_above_second;
    logic first_above_third;
    logic second_above_third;
    first_above_second = signed'(first) > signed'(second);
    first_above_third = signed'(first) > signed'(third);
    second_above_third = signed'(second) > signed'(third);
    if (first_above_second) begin
      return first_above_third ? first : third;
    end
    return second_above_third ? second : third;
  endfunction

  topology_t topology;
  vertex_t   vertex_0;
  vertex_t   vertex_1;
  vertex_t   vertex_2;
  position_t newest;

  assign topology = head.topology;
  assign vertex_2 = head.vertex;

  vertex_window window (
    .clk        (clk),
    .scan_enable(scan_enable),
    .shift      (pop),
    .in_vertex  (head.vertex),
    .ref0       (topology.ref0),
    .ref1       (topology.ref1),
    .vertex_0   (vertex_0),
    .vertex_1   (vertex_1),
    .newest     (newest)
  );

  // edge sources
  logic       shared_on;
  logic       read_on;
  logic       write_on;
  logic [2:0] read_slot;

  assign shared_on = topology.emit & (topology.shared != NO_EDGE);
  assign read_on = topology.emit & (topology.row_op == ROW_READ) & (topology.row_edge != NO_EDGE);
  assign write_on = topology.emit & (topology.row_op == ROW_WRITE) & (topology.row_edge != NO_EDGE);

  assign read_slot[0] = read_on & (topology.row_edge == 2'd0) & !shared_on;
  assign read_slot[1] = read_on & (topology.row_edge == 2'd1);
  assign read_slot[2] = read_on & (topology.row_edge == 2'd2);

  // The second point of a patch sets up the edge from the first point to itself while the units
  // are idle. The first triangle then takes its e0 from the collector, forwards or negated, and
  // issues in one cycle with two units.
  logic opening_issue;
  logic opening_ready;
  logic opening_forward;
  logic opening_reverse;
  logic opening_use;

  assign opening_issue = !topology.emit & !topology.first;
  assign opening_forward = (topology.ref0 == 3'd1) & (topology.ref1 == 3'd0);
  assign opening_reverse = (topology.ref0 == 3'd0) & (topology.ref1 == 3'd1);
  assign opening_use = topology.emit & opening_ready & !shared_on & !read_slot[0] & (opening_forward | opening_reverse);

  // unit assignment, lowest remaining edge first
  logic [2:0]                 new_edges;
  logic [1:0]                 issued;
  logic [EDGE_UNITS:0][2:0]   left;
  logic [EDGE_UNITS-1:0][2:0] take;
  logic [1:0]                 assigned;
  logic                       final_part;

  assign new_edges[0] = topology.emit & !shared_on & !read_slot[0] & !opening_use;
  assign new_edges[1] = topology.emit & !read_slot[1];
  assign new_edges[2] = topology.emit & !read_slot[2];

  assign left[0] = new_edges & ~{1'b0, issued};

  for (genvar unit = 0; unit < EDGE_UNITS; unit++) begin : g_take
    assign take[unit] = left[unit] & (~left[unit] + 3'd1);
    assign left[unit+1] = left[unit] & ~take[unit];
  end

  assign assigned = left[0][1:0] & ~left[EDGE_UNITS][1:0];
  assign final_part = left[EDGE_UNITS] == '0;
  assign pop = advance & head_valid & final_part;

  // unit operands
  logic [2:0][1:0] unit_slot;

  for (genvar unit = 0; unit < 3; unit++) begin : g_unit
    if (unit < EDGE_UNITS) begin : g_present
      logic opening_here;

      assign opening_here = (unit == 0) & opening_issue;
      assign unit_valid[unit] = head_valid & ((take[unit] != '0) | opening_here);

      assign unit_start[unit] = take[unit][0] ? vertex_0.position
                              : take[unit][1] ? vertex_1.position
                              : take[unit][2] ? vertex_2.position
                              : newest;
      assign unit_finish[unit] = take[unit][0] ? vertex_1.position
                               : take[unit][2] ? vertex_0.position
                               : vertex_2.position;

      assign unit_slot[unit] = (take[unit][0] | opening_here) ? 2'd0
                             : take[unit][1] ? 2'd1
                             : take[unit][2] ? 2'd2
                             : NO_EDGE;
    end else begin : g_absent
      assign unit_slot[unit] = NO_EDGE;
    end
  end

  // patch state
  logic first_pending;

  always_ff @(posedge clk) begin
    if (reset) begin
      issued <= '0;
      opening_ready <= 1'b0;
      first_pending <= 1'b0;
    end else begin
      if (advance & head_valid) begin
        issued <= final_part ? '0 : (issued | assigned);
      end
      if (pop) begin
        opening_ready <= opening_issue;
        first_pending <= topology.first | (first_pending & !topology.emit);
      end
    end
  end

  // part record
  assign part_valid = head_valid & (topology.emit | opening_issue);

  always_comb begin
    part.merge.push = topology.emit & final_part;
    part.merge.collect = !(topology.emit & final_part);
    part.merge.unit_slot = unit_slot;
    part.merge.from_read = read_slot;
    part.merge.from_shared = shared_on;
    part.merge.shared_index = topology.shared;
    part.merge.collector_negate = opening_use & opening_reverse;
    part.row.read = (read_slot != '0) & final_part;
    part.row.write = write_on & final_part;
    part.row.edge_index = topology.row_edge;
    part.row.half = topology.half;
    part.row.column = topology.column;
    part.shape.first = first_pending;
    part.shape.last = topology.last;
    part.shape.slot = head.slot;
    part.shape.x_min = minimum_of_three(vertex_0.position.x, vertex_1.position.x, vertex_2.position.x);
    part.shape.x_max = maximum_of_three(vertex_0.position.x, vertex_1.position.x, vertex_2.position.x);
    part.shape.y_min = minimum_of_three(vertex_0.position.y, vertex_1.position.y, vertex_2.position.y);
    part.shape.y_max = maximum_of_three(vertex_0.position.y, vertex_1.position.y, vertex_2.position.y);
    part.shape.depth = {vertex_2.z, vertex_1.z, vertex_0.z};
  end

endmodule
