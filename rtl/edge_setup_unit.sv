module edge_setup_unit
  import back_pipeline_pkg::*;
(
  input  logic      clk,
  input  logic      reset,
  input  logic      scan_enable,
  input  logic      advance,
  input  logic      in_valid,
  input  position_t in_start,
  input  position_t in_finish,
  output edge_t     out_edge
);

  localparam int DIGITS = 12;
  localparam int PRODUCT_ROWS = 2 * DIGITS + 2;

  // constant that turns every inverted row sign bit back into a sign extension
  function automatic logic [47:0] sign_correction();
    logic [47:0] total;
    total = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      total = total - (48'd1 << (26 + 2 * digit));
    end
    return total;
  endfunction

  localparam logic [47:0] SIGN_CORRECTION = sign_correction();

  typedef struct packed {
    position_t start;
    position_t finish;
  } endpoints_t;

  typedef struct packed {
    logic [5:0][47:0] rows;
    logic [24:0]      b;
    logic [24:0]      a;
  } reduced_t;

  typedef struct packed {
    logic [1:0][47:0] rows;
    logic [24:0]      b;
    logic [24:0]      a;
  } summed_t;

  logic       operands_valid;
  endpoints_t operands;
  logic       reduced_valid;
  reduced_t   reduced;
  reduced_t   reduced_next;
  summed_t    summed;
  summed_t    summed_next;

  // D1 operand register
  pipeline_register #(.payload_t(endpoints_t)) operand_stage (
    .clk        (clk),
    .reset      (reset),
    .scan_enable(scan_enable),
    .advance    (advance),
    .in_valid   (in_valid),
    .in_data    ({in_start, in_finish}),
    .out_valid  (operands_valid),
    .out_data   (operands)
  );

  // D1: a and b, booth rows of xa*yb and of xb*(-ya)
  logic signed [23:0]            start_x;
  logic signed [23:0]            start_y;
  logic signed [23:0]            end_x;
  logic signed [23:0]            end_y;
  logic [1:0][23:0]              multiplicand;
  logic [1:0][24:0]              multiplier;
  logic [1:0][DIGITS-1:0]        negative;
  logic [PRODUCT_ROWS-1:0][47:0] product_rows;

  assign start_x = operands.start.x;
  assign start_y = operands.start.y;
  assign end_x = operands.finish.x;
  assign end_y = operands.finish.y;

  assign reduced_next.a = 25'(start_y) - 25'(end_y);
  assign reduced_next.b = 25'(end_x) - 25'(start_x);

  assign multiplicand[0] = start_x;
  assign multiplicand[1] = end_x;
  assign multiplier[0] = {end_y, 1'b0};
  assign multiplier[1] = {start_y, 1'b0};

  for (genvar product = 0; product < 2; product++) begin : g_product
    logic [25:0] single;

    assign single = 26'(signed'(multiplicand[product]));

    for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
      logic [2:0]  triplet;
      logic        one;
      logic        two;
      logic [25:0] magnitude;
      logic [25:0] row;

      assign triplet = multiplier[product][2*digit +: 3];
      assign one = triplet[1] ^ triplet[0];
      assign two = (triplet[2] & ~triplet[1] & ~triplet[0]) | (~triplet[2] & triplet[1] & triplet[0]);

      // the second product takes the negated digits, giving -(xb*ya)
      assign negative[product][digit] = triplet[2] ^ (product == 1);

      assign magnitude = ({26{one}} & single) | ({26{two}} & (single << 1));
      assign row = magnitude ^ {26{negative[product][digit]}};
      assign product_rows[2*digit + product] = 48'({~row[25], row[24:0]}) << (2 * digit);
    end
  end

  // the +1 of each negative row, at the row's own weight
  for (genvar product = 0; product < 2; product++) begin : g_negative
    logic [47:0] bits;

    for (genvar digit = 0; digit < DIGITS; digit++) begin : g_bit
      assign bits[2*digit] = negative[product][digit];
      assign bits[2*digit+1] = 1'b0;
    end

    assign bits[47:2*DIGITS] = '0;
    assign product_rows[2*DIGITS + product] = (product == 0) ? (bits | SIGN_CORRECTION) : bits;
  end

  logic [17:0][47:0] level_1;
  logic [11:0][47:0] level_2;
  logic [7:0][47:0]  level_3;

  carry_save_level #(.ROWS(26)) reduce_1 (.rows_in(product_rows), .rows_out(level_1));
  carry_save_level #(.ROWS(18)) reduce_2 (.rows_in(level_1), .rows_out(level_2));
  carry_save_level #(.ROWS(12)) reduce_3 (.rows_in(level_2), .rows_out(level_3));
  carry_save_level #(.ROWS(8)) reduce_4 (.rows_in(level_3), .rows_out(reduced_next.rows));

  // D2 register
  pipeline_register #(.payload_t(reduced_t)) reduced_stage (
    .clk        (clk),
    .reset      (reset),
    .scan_enable(scan_enable),
    .advance    (advance),
    .in_valid   (operands_valid),
    .in_data    (reduced_next),
    .out_valid  (reduced_valid),
    .out_data   (reduced)
  );

  // D2: six rows down to sum and carry
  logic [3:0][47:0] level_5;
  logic [2:0][47:0] level_6;

  carry_save_level #(.ROWS(6)) reduce_5 (.rows_in(reduced.rows), .rows_out(level_5));
  carry_save_level #(.ROWS(4)) reduce_6 (.rows_in(level_5), .rows_out(level_6));
  carry_save_level #(.ROWS(3)) reduce_7 (.rows_in(level_6), .rows_out(summed_next.rows));

  assign summed_next.a = reduced.a;
  assign summed_next.b = reduced.b;

  // D3 register
  logic summed_clk;

  clock_gate summed_gate (
    .clk        (clk),
    .enable     (advance & reduced_valid),
    .test_enable(scan_enable),
    .gated_clk  (summed_clk)
  );

  always_ff @(posedge summed_clk) begin
    summed <= summed_next;
  end

  // D3: final add
  assign out_edge.a = summed.a;
  assign out_edge.b = summed.b;
  assign out_edge.c = summed.rows[0] + summed.rows[1];

endmodule
