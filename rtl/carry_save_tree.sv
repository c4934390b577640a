module carry_save_tree #(
  parameter int WIDTH = 47,
  parameter int INPUTS = 20,
  parameter int OUTPUTS = 2
) (
  input  logic [INPUTS-1:0][WIDTH-1:0] rows,
  output logic [OUTPUTS-1:0][WIDTH-1:0] reduced
);

  function automatic int rows_after(int levels);
    int count;
    count = INPUTS;
    for (int level = 0; level < levels; level++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int count;
    int levels;
    count = INPUTS;
    levels = 0;
    while (count > OUTPUTS) begin
      count = count - count / 3;
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();
  localparam int FINAL_ROWS = rows_after(LEVELS);

  // 3:2 compression, leftover rows pass through
  for (genvar level = 0; level <= LEVELS; level++) begin : stage
    localparam int COUNT = rows_after(level);

    logic [COUNT-1:0][WIDTH-1:0] current;

    if (level == 0) begin : head
      assign current = rows;
    end else begin : body
      localparam int PREVIOUS = rows_after(level - 1);
      localparam int GROUPS = PREVIOUS / 3;

      for (genvar group = 0; group < GROUPS; group++) begin : adder
        logic [WIDTH-1:0] first;
        logic [WIDTH-1:0] second;
        logic [WIDTH-1:0] third;
        logic [WIDTH-2:0] majority;

        assign first = stage[level-1].current[3*group];
        assign second = stage[level-1].current[3*group+1];
        assign third = stage[level-1].current[3*group+2];
        assign majority = (first[WIDTH-2:0] & second[WIDTH-2:0]) | (first[WIDTH-2:0] & third[WIDTH-2:0]) | (second[WIDTH-2:0] & third[WIDTH-2:0]);
        assign current[2*group] = first ^ second ^ third;
        assign current[2*group+1] = {majority, 1'b0};
      end

      for (genvar row = 3 * GROUPS; row < PREVIOUS; row++) begin : pass
        assign current[row-GROUPS] = stage[level-1].current[row];
      end
    end
  end

  for (genvar row = 0; row < OUTPUTS; row++) begin : output_row
    if (row < FINAL_ROWS) begin : used
      assign reduced[row] = stage[LEVELS].current[row];
    end else begin : empty
      assign reduced[row] = '0;
    end
  end

endmodule
