module patch_table_ram (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_enable,
  input  logic         bist_mode,
  input  logic         enable,
  input  logic         write_enable,
  input  logic [5:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data,
  input  logic         bist_read,
  input  logic         bist_write,
  input  logic [5:0]   bist_address,
  input  logic [1:0]   bist_pattern,
  input  logic         bist_clear,
  input  logic         bist_finish,
  output logic         bist_done,
  output logic         bist_fail
);

  logic         collar_read;
  logic         collar_write;
  logic [5:0]   collar_address;
  logic [255:0] collar_write_data;
  logic         macro_enable;
  logic         macro_write_enable;
  logic [5:0]   macro_address;
  logic [255:0] macro_write_data;

  bist_collar #(
    .WORDS(1),
    .WIDTH(256)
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

  // collar select
  assign macro_enable = bist_mode ? (collar_read | collar_write) : enable;
  assign macro_write_enable = bist_mode ? collar_write : write_enable;
  assign macro_address = bist_mode ? collar_address : address;
  assign macro_write_data = bist_mode ? collar_write_data : write_data;

  fakeram7_64x256 table_macro (
    .rd_out(read_data),
    .addr_in(macro_address),
    .we_in(macro_write_enable),
    .wd_in(macro_write_data),
    .clk(clk),
    .ce_in(macro_enable)
  );

endmodule
