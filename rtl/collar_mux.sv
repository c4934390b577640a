module collar_mux #(
  parameter int WIDTH = 1
) (
  input  logic             bist_mode,
  input  logic [WIDTH-1:0] bist_value,
  input  logic [WIDTH-1:0] functional_value,
  output logic [WIDTH-1:0] selected
);

  logic functional_mode;

  assign functional_mode = !bist_mode;

  // The kit cell is instantiated to keep exactly one cell between the launching register and the macro pin,
  // where synthesis could otherwise merge the select into the logic ahead.
  for (genvar index = 0; index < WIDTH; index++) begin : select_bit
    AO22x2_ASAP7_75t_L select_cell (
      .Y(selected[index]),
      .A1(bist_mode),
      .A2(bist_value[index]),
      .B1(functional_mode),
      .B2(functional_value[index])
    );
  end

endmodule
