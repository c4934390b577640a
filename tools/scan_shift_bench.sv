`timescale 1ps / 1ps

module scan_shift_bench;

  localparam int HALF_PERIOD = 5000;

  logic clk = 1'b0;
  logic [15:0] scan_in = '0;
  logic [31:0] state [16];
  int cycles;

  wire point_ready;
  wire patch_ready;
  wire triangle_valid;
  wire [511:0] triangle_data;
  wire [31:0] apb_rdata;
  wire apb_ready;
  wire apb_slverr;
  wire [15:0] scan_out;
  wire bist_done;
  wire bist_fail;

  // shift mode: both clocks from one tester clock, the reset pins inactive and every other input low
  tessellator_backend block (
    .clk(clk),
    .reset_n(1'b1),
    .apb_clk(clk),
    .apb_reset_n(1'b1),
    .point_valid(1'b0),
    .point_ready(point_ready),
    .point_data(64'h0),
    .patch_valid(1'b0),
    .patch_ready(patch_ready),
    .patch_data(256'h0),
    .triangle_valid(triangle_valid),
    .triangle_ready(1'b0),
    .triangle_data(triangle_data),
    .apb_sel(1'b0),
    .apb_enable(1'b0),
    .apb_write(1'b0),
    .apb_addr(12'h0),
    .apb_wdata(32'h0),
    .apb_rdata(apb_rdata),
    .apb_ready(apb_ready),
    .apb_slverr(apb_slverr),
    .scan_enable(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .bist_mode(1'b0),
    .bist_done(bist_done),
    .bist_fail(bist_fail)
  );

  // each chain gets its own pseudo-random sequence, so a wrong length or a swapped chain can't match
  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $display("SHIFT_ERROR no +cycles");
      $finish;
    end
    for (int chain = 0; chain < 16; chain++) begin
      state[chain] = 32'h1234_5677 + 32'h0101_9E37 * chain;
    end

    // bit t is applied before rising edge t, and scan_out is sampled just before it
    for (int shift = 0; shift < cycles; shift++) begin
      #(HALF_PERIOD / 5);
      for (int chain = 0; chain < 16; chain++) begin
        scan_in[chain] = state[chain][0];
        state[chain] = {state[chain][0] ^ state[chain][1] ^ state[chain][21] ^ state[chain][31], state[chain][31:1]};
      end
      #(HALF_PERIOD * 3 / 5);
      $display("SHIFT %0d %b %b", shift, scan_in, scan_out);
      #(HALF_PERIOD / 5);
      clk = 1'b1;
      #HALF_PERIOD;
      clk = 1'b0;
    end
    $display("SHIFT_END");
    $finish;
  end

endmodule
