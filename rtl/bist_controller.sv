module bist_controller #(
  parameter int ADDRESS_WIDTH = 6
) (
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     scan_enable,
  input  logic                     start,
  output logic                     finished,
  output logic                     command_read,
  output logic                     command_write,
  output logic [ADDRESS_WIDTH-1:0] command_address,
  output logic [1:0]               command_pattern,
  output logic                     command_clear,
  output logic                     command_finish
);

  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam logic [1:0] LAST_BACKGROUND = 2'd3;

  logic                     gated_clk;
  logic                     running;
  logic                     ending;
  logic [1:0]               background;
  logic [2:0]               element;
  logic                     phase;
  logic [ADDRESS_WIDTH-1:0] count;
  logic                     paired;
  logic                     operation_read;
  logic                     polarity;
  logic                     descending;
  logic [ADDRESS_WIDTH-1:0] operation_address;
  logic                     row_stripes;
  logic                     column_stripes;
  logic                     even_value;
  logic                     last_at_address;
  logic                     last_address;

  // clock runs only for a run and its closing commands
  clock_gate gate (
    .clk(clk),
    .enable(reset | start | running | ending | command_clear | command_finish),
    .test_enable(scan_enable),
    .gated_clk(gated_clk)
  );

  // march c- elements
  // 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1), 4 down(r1,w0), 5 up(r0)
  assign paired = element != 3'd0 && element != LAST_ELEMENT;
  assign operation_read = !paired ? element == LAST_ELEMENT : !phase;
  assign descending = element == 3'd3 || element == 3'd4;
  assign polarity = (element == 3'd2 || element == 3'd4) ? operation_read : (paired && !operation_read);
  assign operation_address = descending ? ~count : count;

  // data backgrounds
  // codes 0 solid, 1 checkerboard, 2 row stripe, 3 column stripe
  assign row_stripes = background == 2'd1 || background == 2'd2;
  assign column_stripes = background == 2'd1 || background == 2'd3;
  assign even_value = polarity ^ (row_stripes & operation_address[0]);

  // sequence position
  assign last_at_address = !paired || phase;
  assign last_address = &count;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      running <= 1'b0;
      ending <= 1'b0;
      finished <= 1'b0;
      background <= 2'd0;
      element <= 3'd0;
      phase <= 1'b0;
      count <= '0;
      command_read <= 1'b0;
      command_write <= 1'b0;
      command_clear <= 1'b0;
      command_finish <= 1'b0;
    end else begin
      command_read <= running & operation_read;
      command_write <= running & !operation_read;
      command_clear <= start;
      command_finish <= ending;

      if (ending) begin
        ending <= 1'b0;
        finished <= 1'b1;
      end

      if (start) begin
        running <= 1'b1;
        finished <= 1'b0;
        background <= 2'd0;
        element <= 3'd0;
        phase <= 1'b0;
        count <= '0;
      end else if (running) begin
        phase <= !last_at_address;
        if (last_at_address) begin
          count <= count + 1'b1;
        end
        if (last_at_address && last_address) begin
          if (element == LAST_ELEMENT) begin
            element <= 3'd0;
            background <= background + 1'b1;
            if (background == LAST_BACKGROUND) begin
              running <= 1'b0;
              ending <= 1'b1;
            end
          end else begin
            element <= element + 1'b1;
          end
        end
      end
    end
  end

  // command data, pattern bit 0 for even columns
  always_ff @(posedge gated_clk) begin
    command_address <= operation_address;
    command_pattern <= {even_value ^ column_stripes, even_value};
  end

endmodule
