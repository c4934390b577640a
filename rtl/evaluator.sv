module evaluator (
  input  logic clk,
  input  logic reset,
  input  logic scan_enable,
  input  logic load_valid,
  input  logic load_set,
  input  logic [239:0] load_corners,
  input  logic [23:0] load_offset_x,
  input  logic [23:0] load_offset_y,
  input  logic in_valid,
  input  logic in_evaluate,
  input  logic in_set,
  input  logic [15:0] in_u,
  input  logic [15:0] in_v,
  output logic out_valid,
  output logic [23:0] out_x,
  output logic [23:0] out_y,
  output logic [23:0] out_z
);

  typedef struct packed {
    logic [23:0] z;
    logic [27:0] y;
    logic [27:0] x;
  } corner_t;

  typedef struct packed {
    logic [24:0] z;
    logic [28:0] y;
    logic [28:0] x;
  } difference_t;

  // side k lies opposite corner k, between its low and high corners
  function automatic int side_low(int side);
    return side == 0 ? 1 : 0;
  endfunction

  function automatic int side_high(int side);
    return side == 2 ? 1 : 2;
  endfunction

  function automatic logic [79:0] order_key(corner_t corner);
    return {~corner.y[27], corner.y[26:0], ~corner.x[27], corner.x[26:0], corner.z};
  endfunction

  function automatic difference_t subtract(corner_t minuend, corner_t subtrahend);
    difference_t difference;
    difference.x = {minuend.x[27], minuend.x} - {subtrahend.x[27], subtrahend.x};
    difference.y = {minuend.y[27], minuend.y} - {subtrahend.y[27], subtrahend.y};
    difference.z = {1'b0, minuend.z} - {1'b0, subtrahend.z};
    return difference;
  endfunction

  corner_t [2:0] load_corner;
  logic [2:0] load_low_first;

  corner_t [2:0] corner;
  logic [2:0] low_first;
  logic u_zero;
  logic v_zero;
  logic w_zero;
  logic [2:0] zero_weight;
  logic interior;
  logic [2:0] on_side;
  logic [2:0] at_corner;
  logic [2:0] take_corner;
  difference_t [2:0] side_difference;
  logic side_low_first;
  logic [15:0] high_weight;
  logic [16:0] mirrored_weight;
  corner_t base;
  difference_t first_difference;
  logic [16:0] first_weight;
  logic [15:0] second_weight;
  logic [46:0] addend_x;
  logic [46:0] addend_y;
  logic entry_enable;
  logic entry_clk;
  logic product_clk;
  logic sum_clk;

  corner_t base_e1;
  difference_t first_difference_e1;
  difference_t second_difference_e1;
  logic [16:0] first_weight_e1;
  logic [15:0] second_weight_e1;
  logic [23:0] offset_x_e1;
  logic [23:0] offset_y_e1;
  logic [3:0] valid_stage;
  logic [2:0] evaluate_stage;
  logic [27:0] rounded_x;
  logic [27:0] rounded_y;
  logic [27:0] rounded_z;
  logic tie_x;
  logic tie_y;
  logic tie_z;

  // corner load and canonical order of each side
  assign load_corner = load_corners;

  for (genvar side = 0; side < 3; side++) begin : load_order
    assign load_low_first[side] = order_key(load_corner[side_low(side)]) <= order_key(load_corner[side_high(side)]);
  end

  for (genvar set = 0; set < 2; set++) begin : corner_set
    logic load_clk;
    corner_t [2:0] stored_corner;
    logic [23:0] stored_offset_x;
    logic [23:0] stored_offset_y;
    logic [2:0] stored_low_first;

    clock_gate load_gate (
      .clk(clk),
      .enable(load_valid && load_set == 1'(set)),
      .test_enable(scan_enable),
      .gated_clk(load_clk)
    );

    always_ff @(posedge load_clk) begin
      stored_corner <= load_corner;
      stored_offset_x <= load_offset_x;
      stored_offset_y <= load_offset_y;
      stored_low_first <= load_low_first;
    end
  end

  // set select
  assign corner = in_set ? corner_set[1].stored_corner : corner_set[0].stored_corner;
  assign low_first = in_set ? corner_set[1].stored_low_first : corner_set[0].stored_low_first;

  // weight classes
  assign u_zero = in_u == 16'h0000;
  assign v_zero = in_v == 16'h0000;
  assign w_zero = ({1'b0, in_u} + {1'b0, in_v}) == 17'h08000;
  assign zero_weight = {v_zero, u_zero, w_zero};
  assign interior = zero_weight == 3'b000;

  // one zero weight puts the point on the side opposite that corner, two put it on the third corner
  for (genvar index = 0; index < 3; index++) begin : classify
    assign on_side[index] = zero_weight == 3'(1 << index);
    assign at_corner[index] = zero_weight == ~3'(1 << index);
  end

  // base corner
  assign take_corner[0] = interior | at_corner[0] | (on_side[1] & low_first[1]) | (on_side[2] & low_first[2]);
  assign take_corner[1] = at_corner[1] | (on_side[0] & low_first[0]) | (on_side[2] & ~low_first[2]);
  assign take_corner[2] = at_corner[2] | (on_side[0] & ~low_first[0]) | (on_side[1] & ~low_first[1]);

  always_comb begin
    base = '0;
    for (int index = 0; index < 3; index++) begin
      base = base | ({80{take_corner[index]}} & corner[index]);
    end
  end

  // differences and weights
  for (genvar side = 0; side < 3; side++) begin : side_subtract
    assign side_difference[side] = subtract(corner[side_high(side)], corner[side_low(side)]);
  end

  assign first_difference = on_side[0] ? side_difference[0] : on_side[1] ? side_difference[1] : side_difference[2];
  assign side_low_first = |(on_side & low_first);
  assign high_weight = on_side[2] ? in_u : in_v;

  // with the high corner first, w_low * (c_low - c_high) is taken as (w_high - 1.0) * (c_high - c_low)
  assign mirrored_weight = {~high_weight[15], ~high_weight[15], high_weight[14:0]};

  always_comb begin
    if (interior) begin
      first_weight = {1'b0, in_u};
    end else if (on_side != 3'b000) begin
      first_weight = side_low_first ? {1'b0, high_weight} : mirrored_weight;
    end else begin
      first_weight = '0;
    end
  end

  assign second_weight = interior ? in_v : 16'h0000;

  // E1 registers
  // the E1 registers take every valid point, so that their clock gate is enabled by a register; the
  // miss decision of the reuse lookup, which follows the vertex macros' read data, gates only the
  // later stages.
  assign entry_enable = in_valid & in_evaluate;

  clock_gate entry_gate (
    .clk(clk),
    .enable(in_valid),
    .test_enable(scan_enable),
    .gated_clk(entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    base_e1 <= base;
    first_difference_e1 <= first_difference;
    second_difference_e1 <= side_difference[1];
    first_weight_e1 <= first_weight;
    second_weight_e1 <= second_weight;
    offset_x_e1 <= in_set ? corner_set[1].stored_offset_x : corner_set[0].stored_offset_x;
    offset_y_e1 <= in_set ? corner_set[1].stored_offset_y : corner_set[0].stored_offset_y;
  end

  // stage valids
  always_ff @(posedge clk) begin
    if (reset) begin
      valid_stage <= '0;
      evaluate_stage <= '0;
    end else begin
      valid_stage <= {valid_stage[2:0], in_valid};
      evaluate_stage <= {evaluate_stage[1:0], entry_enable};
    end
  end

  assign out_valid = valid_stage[3];

  // E2 and E3, with the viewport offset and the rounding half as one addend
  assign addend_x = {{4{offset_x_e1[23]}}, offset_x_e1, 1'b1, 18'h00000};
  assign addend_y = {{4{offset_y_e1[23]}}, offset_y_e1, 1'b1, 18'h00000};

  clock_gate product_gate (
    .clk(clk),
    .enable(evaluate_stage[0]),
    .test_enable(scan_enable),
    .gated_clk(product_clk)
  );

  clock_gate sum_gate (
    .clk(clk),
    .enable(evaluate_stage[1]),
    .test_enable(scan_enable),
    .gated_clk(sum_clk)
  );

  weighted_sum #(
    .CORNER_WIDTH(28),
    .CORNER_SIGNED(1'b1),
    .ROUND_SHIFT(19),
    .SUM_WIDTH(47)
  ) sum_x (
    .product_clk(product_clk),
    .sum_clk(sum_clk),
    .base(base_e1.x),
    .first_difference(first_difference_e1.x),
    .second_difference(second_difference_e1.x),
    .first_weight(first_weight_e1),
    .second_weight({1'b0, second_weight_e1}),
    .addend(addend_x),
    .rounded(rounded_x),
    .tie(tie_x)
  );

  weighted_sum #(
    .CORNER_WIDTH(28),
    .CORNER_SIGNED(1'b1),
    .ROUND_SHIFT(19),
    .SUM_WIDTH(47)
  ) sum_y (
    .product_clk(product_clk),
    .sum_clk(sum_clk),
    .base(base_e1.y),
    .first_difference(first_difference_e1.y),
    .second_difference(second_difference_e1.y),
    .first_weight(first_weight_e1),
    .second_weight({1'b0, second_weight_e1}),
    .addend(addend_y),
    .rounded(rounded_y),
    .tie(tie_y)
  );

  weighted_sum #(
    .CORNER_WIDTH(24),
    .CORNER_SIGNED(1'b0),
    .ROUND_SHIFT(15),
    .SUM_WIDTH(43)
  ) sum_z (
    .product_clk(product_clk),
    .sum_clk(sum_clk),
    .base(base_e1.z),
    .first_difference(first_difference_e1.z),
    .second_difference(second_difference_e1.z),
    .first_weight(first_weight_e1),
    .second_weight({1'b0, second_weight_e1}),
    .addend(43'h00000004000),
    .rounded(rounded_z),
    .tie(tie_z)
  );

  // S1
  snapper snap (
    .clk(clk),
    .scan_enable(scan_enable),
    .enable(evaluate_stage[2]),
    .rounded_x(rounded_x),
    .tie_x(tie_x),
    .rounded_y(rounded_y),
    .tie_y(tie_y),
    .rounded_z(rounded_z),
    .tie_z(tie_z),
    .x(out_x),
    .y(out_y),
    .z(out_z)
  );

endmodule
