`timescale 1ps / 1ps

module bist_netlist_bench;

  localparam int CORE_PERIOD = 943;
  localparam int APB_PERIOD = 10000;
  localparam int CYCLE_LIMIT = 4000;
  localparam logic [11:0] ADDRESS_BIST_CTRL = 12'h00C;
  localparam logic [11:0] ADDRESS_BIST_DONE = 12'h010;
  localparam logic [11:0] ADDRESS_BIST_FAIL = 12'h014;
  localparam logic [31:0] ALL_MACROS = 32'h001F_FFFF;

  logic clk = 1'b0;
  logic apb_clk = 1'b0;
  logic reset_n = 1'b0;
  logic apb_reset_n = 1'b0;
  logic apb_sel = 1'b0;
  logic apb_enable = 1'b0;
  logic apb_write = 1'b0;
  logic [11:0] apb_addr = '0;
  logic [31:0] apb_wdata = '0;
  logic bist_mode = 1'b1;
  int cycle = 0;
  int errors = 0;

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
    .point_valid(1'b0),
    .point_ready(point_ready),
    .point_data(64'h0),
    .patch_valid(1'b0),
    .patch_ready(patch_ready),
    .patch_data(256'h0),
    .triangle_valid(triangle_valid),
    .triangle_ready(1'b1),
    .triangle_data(triangle_data),
    .apb_sel(apb_sel),
    .apb_enable(apb_enable),
    .apb_write(apb_write),
    .apb_addr(apb_addr),
    .apb_wdata(apb_wdata),
    .apb_rdata(apb_rdata),
    .apb_ready(apb_ready),
    .apb_slverr(apb_slverr),
    .scan_enable(1'b0),
    .test_mode(1'b0),
    .scan_in(16'h0),
    .scan_out(scan_out),
    .bist_mode(bist_mode),
    .bist_done(bist_done),
    .bist_fail(bist_fail)
  );

  always #(CORE_PERIOD / 2) clk = ~clk;
  always #(APB_PERIOD / 2) apb_clk = ~apb_clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic void error(input string message);
    errors++;
    $display("BIST_ERROR %s", message);
  endfunction

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic slave_error);
    int waited;
    @(posedge apb_clk);
    apb_sel <= 1'b1;
    apb_enable <= 1'b0;
    apb_write <= write;
    apb_addr <= address;
    apb_wdata <= data;
    @(posedge apb_clk);
    apb_enable <= 1'b1;
    waited = 0;
    do begin
      @(posedge apb_clk);
      waited++;
    end while (apb_ready !== 1'b1 && waited < 64);
    read_data = apb_rdata;
    slave_error = apb_slverr;
    apb_sel <= 1'b0;
    apb_enable <= 1'b0;
    apb_write <= 1'b0;
    if (waited >= 64) begin
      error($sformatf("APB access to %h never completed", address));
    end
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;
    logic slave_error;
    apb_access(1'b0, address, 32'h0, data, slave_error);
    if (slave_error !== 1'b0 || data !== expected) begin
      error($sformatf("read of %h gave %h (slverr %b), expected %h", address, data, slave_error, expected));
    end
  endtask

  logic [31:0] control;
  logic slave_error;
  int start;
  int polls;

  initial begin
    // power on in BIST mode
    repeat (4) @(posedge apb_clk);
    #2300;
    apb_reset_n = 1'b1;
    repeat (12) @(posedge clk);
    #(CORE_PERIOD * 37 / 100);
    reset_n = 1'b1;
    repeat (4) @(posedge clk);

    // the first access also covers the APB side's reset release and the bist_mode synchronizer
    apb_expect(ADDRESS_BIST_CTRL, 32'h0);

    // start, then count core cycles from the completed write to bist_done
    apb_access(1'b1, ADDRESS_BIST_CTRL, 32'h1, control, slave_error);
    if (slave_error !== 1'b0) begin
      error("BIST start returned apb_slverr");
    end
    @(negedge clk);
    start = cycle;
    while (bist_done !== 1'b1 && cycle - start <= 3 * CYCLE_LIMIT) begin
      @(negedge clk);
    end
    if (bist_done !== 1'b1) begin
      error("bist_done never rose");
    end
    $display("FIGURE bist_cycles %0d", cycle - start);
    if (cycle - start > CYCLE_LIMIT) begin
      error($sformatf("BIST took %0d cycles, limit %0d", cycle - start, CYCLE_LIMIT));
    end
    if (bist_fail !== 1'b0) begin
      error($sformatf("bist_fail is %b", bist_fail));
    end

    // status over APB once the run has returned to the APB side
    polls = 0;
    do begin
      apb_access(1'b0, ADDRESS_BIST_CTRL, 32'h0, control, slave_error);
      polls++;
    end while (control[1] === 1'b1 && polls < 100);
    if (control[7:0] !== 8'h14) begin
      error($sformatf("BIST_CTRL %h, expected tag 1, done and no fail", control));
    end
    apb_expect(ADDRESS_BIST_DONE, ALL_MACROS);
    apb_expect(ADDRESS_BIST_FAIL, 32'h0);

    if (errors == 0) begin
      $display("BIST_NETLIST PASS");
    end else begin
      $display("BIST_NETLIST FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
