module regfile_pair (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_enable,
  input  logic         bist_mode,
  input  logic         read_enable,
  input  logic [5:0]   read_address,
  output logic [127:0] read_data,
  input  logic         write_enable,
  input  logic [5:0]   write_address,
  input  logic [127:0] write_data,
  input  logic         bist_read,
  input  logic         bist_write,
  input  logic [5:0]   bist_address,
  input  logic [1:0]   bist_pattern,
  input  logic         bist_clear,
  input  logic         bist_finish,
  output logic         bist_done,
  output logic [1:0]   bist_fail
);

  logic        collar_read;
  logic        collar_write;
  logic [5:0]  collar_address;
  logic [63:0] collar_write_data;
  logic        macro_read_enable;
  logic [5:0]  macro_read_address;
  logic        macro_write_enable;
  logic [5:0]  macro_write_address;
  logic [63:0] macro_write_low;
  logic [63:0] macro_write_high;

  // the comparator taps the read data, which reaches read_data with no logic
  bist_collar #(
    .WORDS(2),
    .WIDTH(64)
  ) collar (
    .clk(clk),
    .reset(reset),
    .scan_enable(scan_enable),
    .bist_mode(bist_mode),
    .bist_read(bist_read),
    .bist_write(bist_write),
    .bist_address(bist_address),
    .bist_pattern(bist_pattern),
    .bist_clear(bist_clear),
    .bist_finish(bist_finish),
    .read_data(read_data),
    .macro_read(collar_read),
    .macro_write(collar_write),
    .macro_address(collar_address),
    .macro_write_data(collar_write_data),
    .done(bist_done),
    .fail(bist_fail)
  );

  // one cell on every address and enable pin
  collar_mux #(
    .WIDTH(14)
  ) pin_select (
    .bist_mode(bist_mode),
    .bist_value({collar_write, collar_address, collar_read, collar_address}),
    .functional_value({write_enable, write_address, read_enable, read_address}),
    .selected({macro_write_enable, macro_write_address, macro_read_enable, macro_read_address})
  );

  assign macro_write_low = bist_mode ? collar_write_data : write_data[63:0];
  assign macro_write_high = bist_mode ? collar_write_data : write_data[127:64];

  // record bits 63:0
  fakeregfile_64x64 low_half (
    .rdata_out(read_data[63:0]),
    .raddr_in(macro_read_address),
    .ren_in(macro_read_enable),
    .rclk(clk),
    .wdata_in(macro_write_low),
    .waddr_in(macro_write_address),
    .wen_in(macro_write_enable),
    .wmask_in({64{1'b1}}),
    .wclk(clk)
  );

  // record bits 127:64
  fakeregfile_64x64 high_half (
    .rdata_out(read_data[127:64]),
    .raddr_in(macro_read_address),
    .ren_in(macro_read_enable),
    .rclk(clk),
    .wdata_in(macro_write_high),
    .waddr_in(macro_write_address),
    .wen_in(macro_write_enable),
    .wmask_in({64{1'b1}}),
    .wclk(clk)
  );

endmodule
