module issue_cycles #(
  parameter int EDGE_UNITS = 2
) (
  input  logic [21:0] topology,
  input  logic        opening,
  output logic [1:0]  cycles
);

  logic       emit;
  logic       shared_on;
  logic       read_on;
  logic [1:0] read_edge;
  logic       read_taken;
  logic       opening_on;
  logic [1:0] taken;
  logic [1:0] new_edges;

  // topology fields, as point_data[59:38]
  assign emit = topology[2];
  assign shared_on = emit & (topology[10:9] != 2'd3);
  assign read_on = emit & (topology[12:11] == 2'd2) & (topology[14:13] != 2'd3);
  assign read_edge = topology[14:13];

  // e0 from the opening edge, which the point before set up
  assign opening_on = emit & opening & ~shared_on & ~(read_on & (read_edge == 2'd0))
                    & ((topology[8:3] == {3'd0, 3'd1}) | (topology[8:3] == {3'd1, 3'd0}));

  // edges that need a unit
  assign read_taken = read_on & ((read_edge != 2'd0) | ~shared_on);
  assign taken = 2'(shared_on) + 2'(read_taken) + 2'(opening_on);
  assign new_edges = emit ? 2'd3 - taken : 2'd0;

  always_comb begin
    if (new_edges == 2'd0)
      cycles = 2'd1;
    else
      cycles = 2'((32'(new_edges) + EDGE_UNITS - 1) / EDGE_UNITS);
  end

endmodule
