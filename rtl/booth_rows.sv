module booth_rows #(
  parameter int MULTIPLICAND_WIDTH = 29,
  parameter int SUM_WIDTH = 47
) (
  input  logic [MULTIPLICAND_WIDTH-1:0] multiplicand,
  input  logic [16:0] multiplier,
  output logic [8:0][SUM_WIDTH-1:0] rows
);

  localparam int ROW_WIDTH = MULTIPLICAND_WIDTH + 1;

  logic [ROW_WIDTH-1:0] single;
  logic [ROW_WIDTH-1:0] double;
  logic [16:0] window;
  logic [8:0] pick_single;
  logic [8:0] pick_double;
  logic [8:0] negate;

  assign single = {multiplicand[MULTIPLICAND_WIDTH-1], multiplicand};
  assign double = {multiplicand, 1'b0};
  assign window = {multiplier[15:0], 1'b0};

  // radix-4 digits
  for (genvar digit = 0; digit < 8; digit++) begin : encode
    logic low;
    logic middle;
    logic high;

    assign low = window[2*digit];
    assign middle = window[2*digit+1];
    assign high = window[2*digit+2];
    assign pick_single[digit] = middle ^ low;
    assign pick_double[digit] = (high & ~middle & ~low) | (~high & middle & low);
    assign negate[digit] = high & ~(middle & low);
  end

  // multipliers lie in [-2^15, 2^16), so the top digit is only 0 or +1
  assign pick_single[8] = multiplier[15] & ~multiplier[16];
  assign pick_double[8] = 1'b0;
  assign negate[8] = 1'b0;

  // rows with inverted sign bits, the caller adds the matching constant
  for (genvar digit = 0; digit < 9; digit++) begin : place
    logic [ROW_WIDTH-1:0] magnitude;
    logic [ROW_WIDTH-1:0] product;
    logic [SUM_WIDTH-1:0] shifted;

    assign magnitude = ({ROW_WIDTH{pick_single[digit]}} & single) | ({ROW_WIDTH{pick_double[digit]}} & double);
    assign product = magnitude ^ {ROW_WIDTH{negate[digit]}};
    assign shifted = SUM_WIDTH'({~product[ROW_WIDTH-1], product[ROW_WIDTH-2:0]}) << (2 * digit);

    // the increment of a negated row sits in the free low bits of the next row
    if (digit == 0) begin : first
      assign rows[digit] = shifted;
    end else begin : next
      assign rows[digit] = shifted | (SUM_WIDTH'(negate[digit-1]) << (2 * digit - 2));
    end
  end

endmodule
