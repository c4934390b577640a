module front_pipeline #(
  parameter int EDGE_UNITS = 2,
  parameter int VERTEX_QUEUE_DEPTH = 12
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_enable,
  input  logic         point_valid,
  output logic         point_ready,
  input  logic [63:0]  point_data,
  input  logic         patch_valid,
  output logic         patch_ready,
  input  logic [255:0] patch_data,
  input  logic         bist_mode,
  input  logic [23:0]  offset_x,
  input  logic [23:0]  offset_y,
  input  logic         offset_valid,
  output logic [7:0]   bank_read_enable,
  output logic [5:0]   bank_read_address [8],
  input  logic [127:0] bank_read_data [8],
  output logic [7:0]   bank_write_enable,
  output logic [5:0]   bank_write_address [8],
  output logic [127:0] bank_write_data [8],
  output logic         table_enable,
  output logic         table_write_enable,
  output logic [5:0]   table_address,
  output logic [255:0] table_write_data,
  input  logic [255:0] table_read_data,
  output logic         vertex_valid,
  output logic [23:0]  vertex_x,
  output logic [23:0]  vertex_y,
  output logic [23:0]  vertex_z,
  output logic [25:0]  vertex_topology,
  output logic [5:0]   vertex_slot,
  input  logic         vertex_release,
  input  logic [1:0]   release_cycles
);

  logic        state_reset;
  logic        head_valid;
  logic [31:0] head_key;
  logic [5:0]  head_slot;
  logic [21:0] head_topology;
  logic [7:0]  head_bank;
  logic [5:0]  head_set;
  logic        head_first;
  logic        head_advance;
  logic [1:0]  head_generation;
  logic        first_grant;
  logic [1:0]  generation;
  logic        slot_clock;
  logic [5:0]  slot_by_generation [4];
  logic        first_transfer;
  logic        offset_clock;
  logic [23:0] first_offset_x;
  logic [23:0] first_offset_y;
  logic        load_pending;
  logic        load_set;
  logic        evaluate_valid;
  logic        evaluate_miss;
  logic        evaluate_set;
  logic [15:0] evaluate_u;
  logic [15:0] evaluate_v;
  logic        evaluated_valid;
  logic [23:0] evaluated_x;
  logic [23:0] evaluated_y;
  logic [23:0] evaluated_z;
  logic        stream_valid;
  logic [71:0] stream_position;
  logic [21:0] stream_topology;
  logic [1:0]  stream_generation;

  // the state follows reset one edge after the ready flops, to avoid a transfer completing into state in reset
  always_ff @(posedge clk) begin
    state_reset <= reset;
  end

  // P0
  point_input #(
    .EDGE_UNITS         (EDGE_UNITS),
    .VERTEX_QUEUE_DEPTH (VERTEX_QUEUE_DEPTH)
  ) point_input (
    .clk            (clk),
    .reset          (reset),
    .state_reset    (state_reset),
    .scan_enable    (scan_enable),
    .bist_mode      (bist_mode),
    .offset_valid   (offset_valid),
    .point_valid    (point_valid),
    .point_ready    (point_ready),
    .point_data     (point_data),
    .vertex_release (vertex_release),
    .release_cycles (release_cycles),
    .head_advance   (head_advance),
    .head_valid     (head_valid),
    .head_key       (head_key),
    .head_slot      (head_slot),
    .head_topology  (head_topology),
    .head_bank      (head_bank),
    .head_set       (head_set)
  );

  patch_input patch_input (
    .clk                (clk),
    .reset              (reset),
    .state_reset        (state_reset),
    .scan_enable        (scan_enable),
    .bist_mode          (bist_mode),
    .patch_valid        (patch_valid),
    .patch_ready        (patch_ready),
    .patch_data         (patch_data),
    .first_request      (head_valid & head_first),
    .first_slot         (head_slot),
    .first_grant        (first_grant),
    .table_enable       (table_enable),
    .table_write_enable (table_write_enable),
    .table_address      (table_address),
    .table_write_data   (table_write_data)
  );

  // a first point leaves P0 in the cycle it reads its slot
  assign head_first = head_topology[0];
  assign head_advance = head_valid & (~head_first | first_grant);

  // patch generation
  assign head_generation = generation + {1'b0, head_first};

  always_ff @(posedge clk) begin
    if (state_reset)
      generation <= '0;
    else if (head_advance)
      generation <= head_generation;
  end

  // four generations cover the patches in flight, since a patch has at least two points
  clock_gate slot_gate (
    .clk         (clk),
    .enable      (head_advance & head_first),
    .test_enable (scan_enable),
    .gated_clk   (slot_clock)
  );

  always_ff @(posedge slot_clock) begin
    slot_by_generation[head_generation] <= head_slot;
  end

  // offset of a FIRST point, taken at its transfer
  // The corners load only when the point leaves P0, which can be long after its transfer if it waits for its
  // descriptor. The next FIRST point is transferred only after that load, because a patch has at least three points.
  assign first_transfer = point_valid & point_ready & point_data[38];

  clock_gate offset_gate (
    .clk         (clk),
    .enable      (first_transfer),
    .test_enable (scan_enable),
    .gated_clk   (offset_clock)
  );

  always_ff @(posedge offset_clock) begin
    first_offset_x <= offset_x;
    first_offset_y <= offset_y;
  end

  // corner load in L1, when the table read data arrives
  always_ff @(posedge clk) begin
    if (state_reset)
      load_pending <= 1'b0;
    else
      load_pending <= head_advance & head_first;
  end

  always_ff @(posedge clk) begin
    if (head_advance)
      load_set <= head_generation[0];
  end

  // L1 to W1
  reuse_cache reuse_cache (
    .clk                (clk),
    .reset              (state_reset),
    .scan_enable        (scan_enable),
    .lookup_valid       (head_advance),
    .lookup_key         (head_key),
    .lookup_topology    (head_topology),
    .lookup_generation  (head_generation),
    .lookup_bank        (head_bank),
    .lookup_set         (head_set),
    .bank_read_enable   (bank_read_enable),
    .bank_read_address  (bank_read_address),
    .bank_read_data     (bank_read_data),
    .bank_write_enable  (bank_write_enable),
    .bank_write_address (bank_write_address),
    .bank_write_data    (bank_write_data),
    .evaluate_valid     (evaluate_valid),
    .evaluate_miss      (evaluate_miss),
    .evaluate_set       (evaluate_set),
    .evaluate_u         (evaluate_u),
    .evaluate_v         (evaluate_v),
    .evaluated_valid    (evaluated_valid),
    .evaluated_x        (evaluated_x),
    .evaluated_y        (evaluated_y),
    .evaluated_z        (evaluated_z),
    .vertex_valid       (stream_valid),
    .vertex_position    (stream_position),
    .vertex_topology    (stream_topology),
    .vertex_generation  (stream_generation)
  );

  // E1 to S1
  evaluator evaluator (
    .clk           (clk),
    .reset         (state_reset),
    .scan_enable   (scan_enable),
    .load_valid    (load_pending),
    .load_set      (load_set),
    .load_corners  (table_read_data[239:0]),
    .load_offset_x (first_offset_x),
    .load_offset_y (first_offset_y),
    .in_valid      (evaluate_valid),
    .in_evaluate   (evaluate_miss),
    .in_set        (evaluate_set),
    .in_u          (evaluate_u),
    .in_v          (evaluate_v),
    .out_valid     (evaluated_valid),
    .out_x         (evaluated_x),
    .out_y         (evaluated_y),
    .out_z         (evaluated_z)
  );

  // a vertex from before a one-cycle reset is held back, because the back end leaves reset an edge earlier
  assign vertex_valid = stream_valid & ~state_reset;
  assign vertex_x = stream_position[23:0];
  assign vertex_y = stream_position[47:24];
  assign vertex_z = stream_position[71:48];
  assign vertex_topology = {4'd0, stream_topology};
  assign vertex_slot = slot_by_generation[stream_generation];

endmodule
