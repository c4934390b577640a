module edge_row_buffer
  import back_pipeline_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_enable,
  input  logic                  read_request,
  input  logic                  read_half,
  input  logic [5:0]            read_column,
  input  logic                  current_half,
  input  logic [5:0]            current_column,
  output edge_t                 read_edge,
  input  logic                  write_request,
  input  logic                  write_half,
  input  logic [5:0]            write_column,
  input  edge_t                 write_edge,
  output logic [1:0]            row_read_enable,
  output logic [1:0][5:0]       row_read_address,
  input  logic [1:0][127:0]     row_read_data,
  output logic [1:0]            row_write_enable,
  output logic [1:0][5:0]       row_write_address,
  output logic [1:0][127:0]     row_write_data
);

  // write register, written to the macro one cycle after the triangle leaves D3
  logic       pending_valid;
  logic       pending_half;
  logic [5:0] pending_column;
  edge_t      pending_edge;
  logic       pending_clk;

  clock_gate pending_gate (
    .clk        (clk),
    .enable     (write_request),
    .test_enable(scan_enable),
    .gated_clk  (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_half <= write_half;
    pending_column <= write_column;
    pending_edge <= write_edge;
  end

  // An entry holds the negated edge, so that the late read in D3 needs no negation before the
  // output register.
  edge_t stored_edge;

  assign stored_edge = negate_edge(pending_edge);

  // macro ports
  for (genvar half = 0; half < 2; half++) begin : g_half
    assign row_write_enable[half] = pending_valid & (pending_half == 1'(half));
    assign row_write_address[half] = pending_column;
    assign row_write_data[half] = 128'(stored_edge);
    assign row_read_enable[half] = read_request & (read_half == 1'(half));
    assign row_read_address[half] = read_column;
  end

  // The macro gives no defined data when one address is read and written at the same edge,
  // so the entry being written is captured for the read sampled at that edge.
  logic  collision;
  logic  captured_valid;
  edge_t captured_edge;
  logic  captured_clk;

  assign collision = pending_valid & read_request & (pending_half == read_half) & (pending_column == read_column);

  clock_gate captured_gate (
    .clk        (clk),
    .enable     (collision),
    .test_enable(scan_enable),
    .gated_clk  (captured_clk)
  );

  always_ff @(posedge captured_clk) begin
    captured_edge <= stored_edge;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pending_valid <= 1'b0;
      captured_valid <= 1'b0;
    end else begin
      pending_valid <= write_request;
      captured_valid <= collision;
    end
  end

  // read in D3, youngest writer first
  logic         pending_match;
  logic [127:0] macro_word;

  assign pending_match = pending_valid & (pending_half == current_half) & (pending_column == current_column);

  assign macro_word = row_read_data[current_half];

  always_comb begin
    if (pending_match) begin
      read_edge = stored_edge;
    end else if (captured_valid) begin
      read_edge = captured_edge;
    end else begin
      read_edge = macro_word[97:0];
    end
  end

endmodule
