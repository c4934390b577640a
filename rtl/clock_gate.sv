module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  ICGx2_ASAP7_75t_L integrated_gate (
    .GCLK(gated_clk),
    .ENA(enable),
    .SE(test_enable),
    .CLK(clk)
  );

endmodule
