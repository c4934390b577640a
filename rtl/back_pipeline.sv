module back_pipeline
  import back_pipeline_pkg::*;
#(
  parameter int EDGE_UNITS = 2,
  parameter int VERTEX_QUEUE_DEPTH = 12
) (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_enable,
  input  logic              vertex_valid,
  input  logic [23:0]       vertex_x,
  input  logic [23:0]       vertex_y,
  input  logic [23:0]       vertex_z,
  input  logic [25:0]       vertex_topology,
  input  logic [5:0]        vertex_slot,
  output logic              vertex_release,
  output logic [1:0]        release_cycles,
  output logic              triangle_valid,
  input  logic              triangle_ready,
  output logic [511:0]      triangle_data,
  output logic [1:0]        row_read_enable,
  output logic [1:0][5:0]   row_read_address,
  input  logic [1:0][127:0] row_read_data,
  output logic [1:0]        row_write_enable,
  output logic [1:0][5:0]   row_write_address,
  output logic [1:0][127:0] row_write_data
);

  logic advance;
  logic stall;

  assign advance = !stall;

  // vertex queue
  queue_entry_t incoming;
  logic         head_valid;
  queue_entry_t head;
  logic         pop;

  assign incoming.slot = vertex_slot;
  assign incoming.topology = vertex_topology[21:0];
  assign incoming.vertex.position.x = vertex_x;
  assign incoming.vertex.position.y = vertex_y;
  assign incoming.vertex.z = vertex_z;

  vertex_queue #(.DEPTH(VERTEX_QUEUE_DEPTH)) queue (
    .clk        (clk),
    .reset      (reset),
    .scan_enable(scan_enable),
    .push       (vertex_valid),
    .push_entry (incoming),
    .pop        (pop),
    .head_valid (head_valid),
    .head       (head)
  );

  logic [1:0] head_cycles;
  logic       head_opening;

  // the vertex before set up the patch's opening edge, as the input saw it
  always_ff @(posedge clk) begin
    if (reset)
      head_opening <= 1'b0;
    else if (pop)
      head_opening <= ~head.topology.emit & ~head.topology.first;
  end

  issue_cycles #(.EDGE_UNITS(EDGE_UNITS)) head_cost (
    .topology (head.topology),
    .opening  (head_opening),
    .cycles   (head_cycles)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      vertex_release <= 1'b0;
    end else begin
      vertex_release <= pop;
    end
  end

  always_ff @(posedge clk) begin
    release_cycles <= head_cycles;
  end

  // T1
  logic [EDGE_UNITS-1:0]      unit_valid;
  position_t [EDGE_UNITS-1:0] unit_start;
  position_t [EDGE_UNITS-1:0] unit_finish;
  logic                       planned_valid;
  part_t                      planned;

  triangle_assembly #(.EDGE_UNITS(EDGE_UNITS)) assembly (
    .clk        (clk),
    .reset      (reset),
    .scan_enable(scan_enable),
    .advance    (advance),
    .head_valid (head_valid),
    .head       (head),
    .pop        (pop),
    .unit_valid (unit_valid),
    .unit_start (unit_start),
    .unit_finish(unit_finish),
    .part_valid (planned_valid),
    .part       (planned)
  );

  // D1 to D3
  edge_t [EDGE_UNITS-1:0] unit_edges;

  for (genvar unit = 0; unit < EDGE_UNITS; unit++) begin : g_unit
    edge_setup_unit setup (
      .clk        (clk),
      .reset      (reset),
      .scan_enable(scan_enable),
      .advance    (advance),
      .in_valid   (unit_valid[unit]),
      .in_start   (unit_start[unit]),
      .in_finish  (unit_finish[unit]),
      .out_edge   (unit_edges[unit])
    );
  end

  logic  first_valid;
  part_t first_part;
  logic  second_valid;
  part_t second_part;
  logic  third_valid;
  part_t third_part;

  pipeline_register #(.payload_t(part_t)) part_stage_1 (
    .clk        (clk),
    .reset      (reset),
    .scan_enable(scan_enable),
    .advance    (advance),
    .in_valid   (planned_valid),
    .in_data    (planned),
    .out_valid  (first_valid),
    .out_data   (first_part)
  );

  pipeline_register #(.payload_t(part_t)) part_stage_2 (
    .clk        (clk),
    .reset      (reset),
    .scan_enable(scan_enable),
    .advance    (advance),
    .in_valid   (first_valid),
    .in_data    (first_part),
    .out_valid  (second_valid),
    .out_data   (second_part)
  );

  pipeline_register #(.payload_t(part_t)) part_stage_3 (
    .clk        (clk),
    .reset      (reset),
    .scan_enable(scan_enable),
    .advance    (advance),
    .in_valid   (second_valid),
    .in_data    (second_part),
    .out_valid  (third_valid),
    .out_data   (third_part)
  );

  // row buffer, read for the part that holds D3 in the next cycle
  logic  read_request;
  logic  read_half;
  logic  [5:0] read_column;
  edge_t row_edge;
  logic  row_write;
  edge_t row_write_edge;

  assign read_request = advance ? (second_valid & second_part.row.read) : (third_valid & third_part.row.read);
  assign read_half = advance ? second_part.row.half : third_part.row.half;
  assign read_column = advance ? second_part.row.column : third_part.row.column;

  edge_row_buffer row_buffer (
    .clk              (clk),
    .reset            (reset),
    .scan_enable      (scan_enable),
    .read_request     (read_request),
    .read_half        (read_half),
    .read_column      (read_column),
    .current_half     (third_part.row.half),
    .current_column   (third_part.row.column),
    .read_edge        (row_edge),
    .write_request    (row_write),
    .write_half       (third_part.row.half),
    .write_column     (third_part.row.column),
    .write_edge       (row_write_edge),
    .row_read_enable  (row_read_enable),
    .row_read_address (row_read_address),
    .row_read_data    (row_read_data),
    .row_write_enable (row_write_enable),
    .row_write_address(row_write_address),
    .row_write_data   (row_write_data)
  );

  // D3 merge and output
  logic       push;
  triangle_t  triangle;
  edge_t [2:0] previous_edges;

  triangle_merge #(.EDGE_UNITS(EDGE_UNITS)) merge (
    .clk           (clk),
    .scan_enable   (scan_enable),
    .advance       (advance),
    .part_valid    (third_valid),
    .control       (third_part.merge),
    .shape         (third_part.shape),
    .write_request (third_part.row.write),
    .write_index   (third_part.row.edge_index),
    .unit_edges    (unit_edges),
    .row_edge      (row_edge),
    .previous_edges(previous_edges),
    .push          (push),
    .triangle      (triangle),
    .row_write     (row_write),
    .row_write_edge(row_write_edge)
  );

  output_stage triangle_output (
    .clk           (clk),
    .reset         (reset),
    .scan_enable   (scan_enable),
    .push          (push),
    .triangle      (triangle),
    .triangle_ready(triangle_ready),
    .triangle_valid(triangle_valid),
    .triangle_data (triangle_data),
    .stall         (stall),
    .previous_edges(previous_edges)
  );

endmodule
