module pipeline_register #(
  parameter type payload_t = logic
) (
  input  logic     clk,
  input  logic     reset,
  input  logic     scan_enable,
  input  logic     advance,
  input  logic     in_valid,
  input  payload_t in_data,
  output logic     out_valid,
  output payload_t out_data
);

  logic load;
  logic gated_clk;

  assign load = advance & in_valid;

  clock_gate data_gate (
    .clk        (clk),
    .enable     (load),
    .test_enable(scan_enable),
    .gated_clk  (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    out_data <= in_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= in_valid;
    end
  end

endmodule
