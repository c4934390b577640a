module triangle_merge
  import back_pipeline_pkg::*;
#(
  parameter int EDGE_UNITS = 2
) (
  input  logic                   clk,
  input  logic                   scan_enable,
  input  logic                   advance,
  input  logic                   part_valid,
  input  merge_t                 control,
  input  shape_t                 shape,
  input  logic                   write_request,
  input  logic [1:0]             write_index,
  input  edge_t [EDGE_UNITS-1:0] unit_edges,
  input  edge_t                  row_edge,
  input  edge_t [2:0]            previous_edges,
  output logic                   push,
  output triangle_t              triangle,
  output logic                   row_write,
  output edge_t                  row_write_edge
);

  localparam int COLLECTOR_SLOTS = (EDGE_UNITS < 3) ? 2 : 1;

  // results of this part by edge slot
  logic [COLLECTOR_SLOTS-1:0] computed_here;
  edge_t [2:0] computed;

  for (genvar slot = 0; slot < 3; slot++) begin : g_computed
    logic [EDGE_UNITS-1:0] unit_hit;

    for (genvar unit = 0; unit < EDGE_UNITS; unit++) begin : g_hit
      assign unit_hit[unit] = control.unit_slot[unit] == 2'(slot);
    end

    if (slot < COLLECTOR_SLOTS) begin : g_here
      assign computed_here[slot] = unit_hit != '0;
    end

    always_comb begin
      computed[slot] = '0;
      for (int unit = 0; unit < EDGE_UNITS; unit++) begin
        if (unit_hit[unit]) begin
          computed[slot] = computed[slot] | unit_edges[unit];
        end
      end
    end
  end

  // collector for edges of earlier parts
  edge_t [COLLECTOR_SLOTS-1:0] collected;

  for (genvar slot = 0; slot < COLLECTOR_SLOTS; slot++) begin : g_collector
    logic gated_clk;

    clock_gate collector_gate (
      .clk        (clk),
      .enable     (advance & part_valid & control.collect & computed_here[slot]),
      .test_enable(scan_enable),
      .gated_clk  (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      collected[slot] <= computed[slot];
    end
  end

  // negated previous or collected edge
  edge_t slot_0_source;
  edge_t slot_0_negated;

  assign slot_0_source = control.from_shared ? previous_edges[control.shared_index] : collected[0];
  assign slot_0_negated = negate_edge(slot_0_source);

  // final edges
  edge_t       slot_1_fallback;
  logic        slot_1_here;
  edge_t [2:0] edges;

  if (COLLECTOR_SLOTS > 1) begin : g_slot_1_collected
    assign slot_1_here = computed_here[1];
    assign slot_1_fallback = collected[1];
  end else begin : g_slot_1_direct
    assign slot_1_here = 1'b0;
    assign slot_1_fallback = computed[1];
  end

  always_comb begin
    if (computed_here[0]) begin
      edges[0] = computed[0];
    end else if (control.from_read[0]) begin
      edges[0] = row_edge;
    end else if (control.from_shared | control.collector_negate) begin
      edges[0] = slot_0_negated;
    end else begin
      edges[0] = collected[0];
    end

    if (slot_1_here) begin
      edges[1] = computed[1];
    end else if (control.from_read[1]) begin
      edges[1] = row_edge;
    end else begin
      edges[1] = slot_1_fallback;
    end

    if (control.from_read[2]) begin
      edges[2] = row_edge;
    end else begin
      edges[2] = computed[2];
    end
  end

  // triangle out and row write
  assign push = advance & part_valid & control.push;
  assign row_write = push & write_request;
  assign row_write_edge = edges[write_index];

  assign triangle.shape = shape;
  assign triangle.edges = edges;

endmodule
