module point_input #(
  parameter int EDGE_UNITS = 2,
  parameter int VERTEX_QUEUE_DEPTH = 12
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        state_reset,
  input  logic        scan_enable,
  input  logic        bist_mode,
  input  logic        offset_valid,
  input  logic        point_valid,
  output logic        point_ready,
  input  logic [63:0] point_data,
  input  logic        vertex_release,
  input  logic [1:0]  release_cycles,
  input  logic        head_advance,
  output logic        head_valid,
  output logic [31:0] head_key,
  output logic [5:0]  head_slot,
  output logic [21:0] head_topology,
  output logic [7:0]  head_bank,
  output logic [5:0]  head_set
);

  localparam int MOST_CYCLES = (3 + EDGE_UNITS - 1) / EDGE_UNITS;
  localparam logic [4:0] CREDIT_LIMIT = 5'(VERTEX_QUEUE_DEPTH - MOST_CYCLES);

  // A triangle whose issue ends within 7 cycles of its vertex reaching T1 meets the latency bound, and the
  // backlog loses one cycle between the ready flop and the transfer that it admits.
  localparam int ISSUE_WINDOW = 7;
  localparam int BACKLOG_LIMIT = ISSUE_WINDOW + 1 - MOST_CYCLES;

  logic        transfer;
  logic        head_load;
  logic        skid_load;
  logic        head_clock;
  logic        skid_clock;
  logic [59:0] head_point;
  logic [59:0] skid_point;
  logic        skid_valid;
  logic        skid_valid_next;
  logic [1:0]  point_cycles;
  logic        opening_ready;
  logic [4:0]  outstanding;
  logic [4:0]  outstanding_next;
  logic [2:0]  backlog;
  logic [2:0]  backlog_next;
  logic [15:0] u;
  logic [15:0] v;
  logic [8:0]  hash;

  assign transfer = point_valid & point_ready;

  // head register and one-entry skid
  assign head_load = head_advance | ~head_valid;
  assign skid_load = transfer & ~head_load;

  clock_gate head_gate (
    .clk         (clk),
    .enable      (head_load & (skid_valid | point_valid)),
    .test_enable (scan_enable),
    .gated_clk   (head_clock)
  );

  always_ff @(posedge head_clock) begin
    if (skid_valid)
      head_point <= skid_point;
    else
      head_point <= point_data[59:0];
  end

  clock_gate skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_enable),
    .gated_clk   (skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid_point <= point_data[59:0];
  end

  // a transfer never meets a full skid, because point_ready is low while the skid is full
  assign skid_valid_next = skid_valid ? ~head_load : skid_load;

  always_ff @(posedge clk) begin
    if (state_reset) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (head_load)
        head_valid <= skid_valid | transfer;
      skid_valid <= skid_valid_next;
    end
  end

  // a point without FIRST or EMIT sets up its patch's opening edge
  always_ff @(posedge clk) begin
    if (state_reset)
      opening_ready <= 1'b0;
    else if (transfer)
      opening_ready <= ~point_data[40] & ~point_data[38];
  end

  // issue cycles accepted and not yet released
  // Each point is charged the back end's issue cycles for its triangle, so that the work queued
  // ahead of a point, and with it the latency, stays bounded whatever the topology.
  issue_cycles #(.EDGE_UNITS(EDGE_UNITS)) point_cost (
    .topology (point_data[59:38]),
    .opening  (opening_ready),
    .cycles   (point_cycles)
  );

  always_comb begin
    outstanding_next = outstanding;
    if (transfer)
      outstanding_next = outstanding_next + 5'(point_cycles);
    if (vertex_release)
      outstanding_next = outstanding_next - 5'(release_cycles);
  end

  always_ff @(posedge clk) begin
    if (state_reset)
      outstanding <= '0;
    else
      outstanding <= outstanding_next;
  end

  // backlog: issue cycles still owed if edge setup took each vertex at its point's transfer
  // After idle the charges outstanding can all belong to points still in the front, and none of them is
  // worked off while a new point passes the front. The backlog bounds the wait in that case.
  always_comb begin
    backlog_next = backlog;
    if (backlog != '0)
      backlog_next = backlog_next - 3'd1;
    if (transfer)
      backlog_next = backlog_next + 3'(point_cycles);
  end

  always_ff @(posedge clk) begin
    if (state_reset)
      backlog <= '0;
    else
      backlog <= backlog_next;
  end

  // ready for the next edge
  always_ff @(posedge clk) begin
    if (reset)
      point_ready <= 1'b0;
    else
      point_ready <= ~bist_mode & offset_valid & ~skid_valid_next & (outstanding_next <= CREDIT_LIMIT)
                     & (int'(backlog_next) <= BACKLOG_LIMIT);
  end

  // bank and set hash of the key
  assign u = head_point[15:0];
  assign v = head_point[31:16];
  assign hash = u[15:7] ^ {v[10:7], v[15:11]} ^ {2'b00, u[6:0]} ^ {v[6:0], 2'b00};

  assign head_key = head_point[31:0];
  assign head_slot = head_point[37:32];
  assign head_topology = head_point[59:38];
  assign head_set = hash[8:3];
  assign head_bank = 8'b1 << hash[2:0];

endmodule
