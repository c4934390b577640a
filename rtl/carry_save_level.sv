module carry_save_level #(
  parameter int ROWS = 3,
  parameter int WIDTH = 48
) (
  input  logic [ROWS-1:0][WIDTH-1:0]                   rows_in,
  output logic [ROWS/3*2 + ROWS%3 - 1:0][WIDTH-1:0]    rows_out
);

  localparam int GROUPS = ROWS / 3;

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    logic [WIDTH-1:0] first;
    logic [WIDTH-1:0] second;
    logic [WIDTH-1:0] third;
    logic [WIDTH-1:0] majority;

    assign first = rows_in[3*group];
    assign second = rows_in[3*group+1];
    assign third = rows_in[3*group+2];
    assign majority = (first & second) | (first & third) | (second & third);

    assign rows_out[2*group] = first ^ second ^ third;
    assign rows_out[2*group+1] = majority << 1;
  end

  for (genvar row = 3 * GROUPS; row < ROWS; row++) begin : g_pass
    assign rows_out[row - GROUPS] = rows_in[row];
  end

endmodule
