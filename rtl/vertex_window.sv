module vertex_window
  import back_pipeline_pkg::*;
#(
  parameter int DEPTH = 8
) (
  input  logic                     clk,
  input  logic                     scan_enable,
  input  logic                     shift,
  input  vertex_t                  in_vertex,
  input  logic [$clog2(DEPTH)-1:0] ref0,
  input  logic [$clog2(DEPTH)-1:0] ref1,
  output vertex_t                  vertex_0,
  output vertex_t                  vertex_1,
  output position_t                newest
);

  vertex_t [DEPTH-1:0] entries;
  logic                gated_clk;

  clock_gate shift_gate (
    .clk        (clk),
    .enable     (shift),
    .test_enable(scan_enable),
    .gated_clk  (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    entries <= {entries[DEPTH-2:0], in_vertex};
  end

  assign vertex_0 = entries[ref0];
  assign vertex_1 = entries[ref1];
  assign newest = entries[0].position;

endmodule
