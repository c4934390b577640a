module output_stage
  import back_pipeline_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_enable,
  input  logic         push,
  input  triangle_t    triangle,
  input  logic         triangle_ready,
  output logic         triangle_valid,
  output logic [511:0] triangle_data,
  output logic         stall,
  output edge_t [2:0]  previous_edges
);

  triangle_t output_register;
  triangle_t skid_register;
  logic      skid_valid;
  logic      output_load;
  logic      skid_load;
  logic      output_clk;
  logic      skid_clk;

  // triangle_ready reaches only these enables and the valid flops, the rest stalls on skid_valid
  assign output_load = (triangle_ready | !triangle_valid) & (skid_valid | push);
  assign skid_load = push & triangle_valid & !triangle_ready;

  clock_gate output_gate (
    .clk        (clk),
    .enable     (output_load),
    .test_enable(scan_enable),
    .gated_clk  (output_clk)
  );

  clock_gate skid_gate (
    .clk        (clk),
    .enable     (skid_load),
    .test_enable(scan_enable),
    .gated_clk  (skid_clk)
  );

  always_ff @(posedge output_clk) begin
    output_register <= skid_valid ? skid_register : triangle;
  end

  always_ff @(posedge skid_clk) begin
    skid_register <= triangle;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      triangle_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (triangle_ready | !triangle_valid) begin
        triangle_valid <= skid_valid | push;
      end
      skid_valid <= skid_valid ? !triangle_ready : skid_load;
    end
  end

  assign triangle_data = 512'(output_register);
  assign stall = skid_valid;

  // a new triangle is pushed only while the skid is empty, so its predecessor is in the output register
  assign previous_edges = output_register.edges;

endmodule
