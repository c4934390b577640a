`timescale 1ps / 1ps

module four_state_bench;

  localparam int CORE_PERIOD = 943;
  localparam int APB_PERIOD = 10000;
  localparam int HELD_EDGES = 4;

  logic clk = 1'b0;
  logic apb_clk = 1'b0;
  logic reset_n = 1'b0;
  logic apb_reset_n = 1'b0;
  logic point_valid = 1'b0;
  logic [63:0] point_data = '0;
  logic patch_valid = 1'b0;
  logic [255:0] patch_data = '0;
  logic triangle_ready = 1'b1;
  logic apb_sel = 1'b0;
  logic apb_enable = 1'b0;
  logic apb_write = 1'b0;
  logic [11:0] apb_addr = '0;
  logic [31:0] apb_wdata = '0;
  logic scan_enable = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic bist_mode = 1'b0;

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

  tessellator_backend block (
    .clk(clk),
    .reset_n(reset_n),
    .apb_clk(apb_clk),
    .apb_reset_n(apb_reset_n),
    .point_valid(point_valid),
    .point_ready(point_ready),
    .point_data(point_data),
    .patch_valid(patch_valid),
    .patch_ready(patch_ready),
    .patch_data(patch_data),
    .triangle_valid(triangle_valid),
    .triangle_ready(triangle_ready),
    .triangle_data(triangle_data),
    .apb_sel(apb_sel),
    .apb_enable(apb_enable),
    .apb_write(apb_write),
    .apb_addr(apb_addr),
    .apb_wdata(apb_wdata),
    .apb_rdata(apb_rdata),
    .apb_ready(apb_ready),
    .apb_slverr(apb_slverr),
    .scan_enable(scan_enable),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .bist_mode(bist_mode),
    .bist_done(bist_done),
    .bist_fail(bist_fail)
  );

  always #(CORE_PERIOD / 2) clk = ~clk;
  always #(APB_PERIOD / 2) apb_clk = ~apb_clk;

  // checks start once each reset has been held for the specified four edges of its own clock
  int core_edges = 0;
  int apb_edges = 0;
  int unknown_count = 0;

  always @(posedge clk) begin
    core_edges <= core_edges + 1;
    if (core_edges >= HELD_EDGES) begin
      if ($isunknown(point_ready)) begin
        report("point_ready");
      end
      if ($isunknown(patch_ready)) begin
        report("patch_ready");
      end
      if ($isunknown(triangle_valid)) begin
        report("triangle_valid");
      end
      if ($isunknown(bist_done)) begin
        report("bist_done");
      end
      if ($isunknown(bist_fail)) begin
        report("bist_fail");
      end
    end
  end

  always @(posedge apb_clk) begin
    apb_edges <= apb_edges + 1;
    if (apb_edges >= HELD_EDGES) begin
      if ($isunknown(apb_ready)) begin
        report("apb_ready");
      end
      if ($isunknown(apb_slverr)) begin
        report("apb_slverr");
      end
    end
  end

  function automatic void report(input string name);
    unknown_count++;
    if (unknown_count <= 20) begin
      $display("UNKNOWN %s at %0t ps", name, $time);
    end
  endfunction

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data);
    @(posedge apb_clk);
    apb_sel <= 1'b1;
    apb_enable <= 1'b0;
    apb_write <= write;
    apb_addr <= address;
    apb_wdata <= data;
    @(posedge apb_clk);
    apb_enable <= 1'b1;
    @(posedge apb_clk);
    while (apb_ready !== 1'b1) begin
      @(posedge apb_clk);
    end
    apb_sel <= 1'b0;
    apb_enable <= 1'b0;
    apb_write <= 1'b0;
  endtask

  initial begin
    // resets held, then released apart
    repeat (8) @(posedge apb_clk);
    #2300;
    apb_reset_n = 1'b1;
    repeat (12) @(posedge clk);
    #350;
    reset_n = 1'b1;

    // offset, identity, an unmapped address and a refused BIST start
    apb_access(1'b1, 12'h004, 32'h0000_0100);
    apb_access(1'b1, 12'h008, 32'h0000_0200);
    apb_access(1'b0, 12'h000, 32'h0);
    apb_access(1'b0, 12'h100, 32'h0);
    apb_access(1'b1, 12'h00C, 32'h1);
    repeat (300) @(posedge clk);

    if (core_edges < HELD_EDGES + 300 || apb_edges < HELD_EDGES + 20) begin
      $display("FOUR_STATE FAIL: too few edges checked");
    end else if (unknown_count != 0) begin
      $display("FOUR_STATE FAIL: %0d unknown samples", unknown_count);
    end else begin
      $display("FOUR_STATE PASS: %0d core and %0d APB edges checked", core_edges - HELD_EDGES, apb_edges - HELD_EDGES);
    end
    $finish;
  end

endmodule
