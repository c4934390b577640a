module snapper (
  input  logic clk,
  input  logic scan_enable,
  input  logic enable,
  input  logic [27:0] rounded_x,
  input  logic tie_x,
  input  logic [27:0] rounded_y,
  input  logic tie_y,
  input  logic [27:0] rounded_z,
  input  logic tie_z,
  output logic [23:0] x,
  output logic [23:0] y,
  output logic [23:0] z
);

  logic snap_clk;
  logic [27:0] even_x;
  logic [27:0] even_y;
  logic [27:0] even_z;

  function automatic logic [23:0] clamp_signed(logic [27:0] value);
    if (value[27:23] == {5{value[27]}}) begin
      return value[23:0];
    end
    return value[27] ? 24'h800000 : 24'h7fffff;
  endfunction

  function automatic logic [23:0] clamp_unsigned(logic [27:0] value);
    if (value[27]) begin
      return 24'h000000;
    end
    if (value[26:24] != 3'b000) begin
      return 24'hffffff;
    end
    return value[23:0];
  endfunction

  // an exact half was rounded up, so clearing the lsb picks the even neighbour
  assign even_x = {rounded_x[27:1], rounded_x[0] & ~tie_x};
  assign even_y = {rounded_y[27:1], rounded_y[0] & ~tie_y};
  assign even_z = {rounded_z[27:1], rounded_z[0] & ~tie_z};

  clock_gate snap_gate (
    .clk(clk),
    .enable(enable),
    .test_enable(scan_enable),
    .gated_clk(snap_clk)
  );

  always_ff @(posedge snap_clk) begin
    x <= clamp_signed(even_x);
    y <= clamp_signed(even_y);
    z <= clamp_unsigned(even_z);
  end

endmodule
