module bist_collar #(
  parameter int WORDS = 2,
  parameter int WIDTH = 64
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_enable,
  input  logic                   bist_mode,
  input  logic                   bist_read,
  input  logic                   bist_write,
  input  logic [5:0]             bist_address,
  input  logic [1:0]             bist_pattern,
  input  logic                   bist_clear,
  input  logic                   bist_finish,
  input  logic [WORDS*WIDTH-1:0] read_data,
  output logic                   macro_read,
  output logic                   macro_write,
  output logic [5:0]             macro_address,
  output logic [WIDTH-1:0]       macro_write_data,
  output logic                   done,
  output logic [WORDS-1:0]       fail
);

  logic             gated_clk;
  logic [1:0]       macro_pattern;
  logic             clear;
  logic             finish;
  logic             compare;
  logic [1:0]       expected_pattern;
  logic             compare_clear;
  logic             compare_finish;
  logic [WIDTH-1:0] expected;

  // collar flops toggle only in bist mode
  clock_gate gate (
    .clk(clk),
    .enable(bist_mode | reset),
    .test_enable(scan_enable),
    .gated_clk(gated_clk)
  );

  // command register
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      macro_read <= 1'b0;
      macro_write <= 1'b0;
      clear <= 1'b0;
      finish <= 1'b0;
    end else begin
      macro_read <= bist_read;
      macro_write <= bist_write;
      clear <= bist_clear;
      finish <= bist_finish;
    end
  end

  always_ff @(posedge gated_clk) begin
    macro_address <= bist_address;
    macro_pattern <= bist_pattern;
  end

  assign macro_write_data = {(WIDTH / 2){macro_pattern}};

  // expected value, one cycle behind for the macro latency
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      compare <= 1'b0;
      compare_clear <= 1'b0;
      compare_finish <= 1'b0;
    end else begin
      compare <= macro_read;
      compare_clear <= clear;
      compare_finish <= finish;
    end
  end

  always_ff @(posedge gated_clk) begin
    expected_pattern <= macro_pattern;
  end

  assign expected = {(WIDTH / 2){expected_pattern}};

  // sticky status
  always_ff @(posedge gated_clk) begin
    if (reset || compare_clear) begin
      done <= 1'b0;
    end else if (compare_finish) begin
      done <= 1'b1;
    end
  end

  for (genvar word = 0; word < WORDS; word++) begin : compare_word
    always_ff @(posedge gated_clk) begin
      if (reset || compare_clear) begin
        fail[word] <= 1'b0;
      end else if (compare && read_data[word*WIDTH +: WIDTH] != expected) begin
        fail[word] <= 1'b1;
      end
    end
  end

endmodule
