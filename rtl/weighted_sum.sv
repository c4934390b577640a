module weighted_sum #(
  parameter int CORNER_WIDTH = 28,
  parameter bit CORNER_SIGNED = 1'b1,
  parameter int ROUND_SHIFT = 19,
  parameter int SUM_WIDTH = 47
) (
  input  logic product_clk,
  input  logic sum_clk,
  input  logic [CORNER_WIDTH-1:0] base,
  input  logic [CORNER_WIDTH:0] first_difference,
  input  logic [CORNER_WIDTH:0] second_difference,
  input  logic [16:0] first_weight,
  input  logic [16:0] second_weight,
  input  logic [SUM_WIDTH-1:0] addend,
  output logic [SUM_WIDTH-ROUND_SHIFT-1:0] rounded,
  output logic tie
);

  localparam int WEIGHT_SHIFT = 15;
  localparam int DIFFERENCE_WIDTH = CORNER_WIDTH + 1;

  // one constant corrects every inverted sign bit
  function automatic logic [SUM_WIDTH-1:0] sign_constant();
    logic [SUM_WIDTH-1:0] total;
    total = '0;
    for (int digit = 0; digit < 9; digit++) begin
      total = total + (SUM_WIDTH'(2) << (DIFFERENCE_WIDTH + 2 * digit));
    end
    if (CORNER_SIGNED) begin
      total = total + (SUM_WIDTH'(1) << (CORNER_WIDTH - 1 + WEIGHT_SHIFT));
    end
    return -total;
  endfunction

  localparam logic [SUM_WIDTH-1:0] SIGN_CONSTANT = sign_constant();

  logic [8:0][SUM_WIDTH-1:0] first_rows;
  logic [8:0][SUM_WIDTH-1:0] second_rows;
  logic [SUM_WIDTH-1:0] base_row;
  logic [19:0][SUM_WIDTH-1:0] rows;
  logic [1:0][SUM_WIDTH-1:0] partial;
  logic [1:0][SUM_WIDTH-1:0] partial_register;
  logic [SUM_WIDTH-1:0] total;

  // partial products
  booth_rows #(
    .MULTIPLICAND_WIDTH(DIFFERENCE_WIDTH),
    .SUM_WIDTH(SUM_WIDTH)
  ) first_product (
    .multiplicand(first_difference),
    .multiplier(first_weight),
    .rows(first_rows)
  );

  booth_rows #(
    .MULTIPLICAND_WIDTH(DIFFERENCE_WIDTH),
    .SUM_WIDTH(SUM_WIDTH)
  ) second_product (
    .multiplicand(second_difference),
    .multiplier(second_weight),
    .rows(second_rows)
  );

  if (CORNER_SIGNED) begin : signed_base
    assign base_row = SUM_WIDTH'({~base[CORNER_WIDTH-1], base[CORNER_WIDTH-2:0]}) << WEIGHT_SHIFT;
  end else begin : unsigned_base
    assign base_row = SUM_WIDTH'(base) << WEIGHT_SHIFT;
  end

  // the sign constant lies wholly above the bits of the first row
  assign rows[0] = first_rows[0] | SIGN_CONSTANT;
  assign rows[8:1] = first_rows[8:1];
  assign rows[17:9] = second_rows;
  assign rows[18] = base_row;
  assign rows[19] = addend;

  // E2 compression to two rows
  carry_save_tree #(
    .WIDTH(SUM_WIDTH),
    .INPUTS(20),
    .OUTPUTS(2)
  ) product_tree (
    .rows(rows),
    .reduced(partial)
  );

  always_ff @(posedge product_clk) begin
    partial_register <= partial;
  end

  // E3 carry-propagate add
  assign total = partial_register[0] + partial_register[1];

  always_ff @(posedge sum_clk) begin
    rounded <= total[SUM_WIDTH-1:ROUND_SHIFT];
    tie <= total[ROUND_SHIFT-1:0] == '0;
  end

endmodule
