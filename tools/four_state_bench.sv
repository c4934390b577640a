`timescale 1ps / 1ps

module four_state_bench;

  localparam int CORE_PERIOD = 943;
  localparam int APB_PERIOD = 10000;
  localparam int HELD_EDGES = 4;
  localparam logic [31:0] CASE_MAGIC = 32'h7E55_CA5E;
  localparam int POINT_LIMIT = 1024;
  localparam int PATCH_LIMIT = 64;
  localparam int TRIANGLE_LIMIT = 1024;
  localparam int TRAFFIC_CYCLES = 20000;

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

  // traffic: the four_state case of tests/cases, named by +cases=PREFIX, descriptors first and then the points at
  // full rate with triangle_ready high. Each triangle must be known and equal to the reference model's.
  logic [255:0] segment_words [2];
  logic [63:0] point_words [POINT_LIMIT];
  logic [255:0] patch_words [PATCH_LIMIT];
  logic [511:0] triangle_words [TRIANGLE_LIMIT];
  int point_count = 0;
  int patch_count = 0;
  int triangle_count = 0;
  int triangle_index = 0;
  int triangle_errors = 0;
  bit traffic = 1'b0;

  always @(posedge clk) begin
    if (traffic && triangle_valid === 1'b1) begin
      if ($isunknown(triangle_data)) begin
        report($sformatf("triangle_data of triangle %0d", triangle_index));
      end else if (triangle_index >= triangle_count || triangle_data !== triangle_words[triangle_index]) begin
        triangle_errors++;
        if (triangle_errors <= 10) begin
          $display("TRIANGLE %0d differs at %0t ps: expected %h got %h", triangle_index, $time,
                   triangle_words[triangle_index], triangle_data);
        end
      end
      triangle_index++;
    end
  end

  function automatic bit read_case();
    string prefix;
    if (!$value$plusargs("cases=%s", prefix)) begin
      $display("no +cases plusarg");
      return 1'b0;
    end
    segment_words[0] = 'x;
    $readmemh({prefix, "_segments.hex"}, segment_words);
    if (segment_words[0][255:224] !== CASE_MAGIC || segment_words[0][31:0] !== 32'd1) begin
      $display("%s_segments.hex does not hold one segment", prefix);
      return 1'b0;
    end
    point_count = segment_words[1][223:192];
    patch_count = segment_words[1][159:128];
    triangle_count = segment_words[1][95:64];
    if (point_count == 0 || point_count > POINT_LIMIT || patch_count == 0 || patch_count > PATCH_LIMIT
        || triangle_count == 0 || triangle_count > TRIANGLE_LIMIT) begin
      $display("case counts out of range: %0d points, %0d patches, %0d triangles", point_count, patch_count,
               triangle_count);
      return 1'b0;
    end
    $readmemh({prefix, "_points.hex"}, point_words, 0, point_count - 1);
    $readmemh({prefix, "_patches.hex"}, patch_words, 0, patch_count - 1);
    $readmemh({prefix, "_triangles.hex"}, triangle_words, 0, triangle_count - 1);
    if ($isunknown(point_words[point_count - 1]) || $isunknown(patch_words[patch_count - 1])
        || $isunknown(triangle_words[triangle_count - 1])) begin
      $display("a case file of %s is short", prefix);
      return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic send_traffic();
    int waited;
    traffic = 1'b1;
    for (int index = 0; index < patch_count; index++) begin
      patch_valid <= 1'b1;
      patch_data <= patch_words[index];
      @(posedge clk);
      while (patch_ready !== 1'b1) begin
        @(posedge clk);
      end
    end
    patch_valid <= 1'b0;
    for (int index = 0; index < point_count; index++) begin
      point_valid <= 1'b1;
      point_data <= point_words[index];
      @(posedge clk);
      while (point_ready !== 1'b1) begin
        @(posedge clk);
      end
    end
    point_valid <= 1'b0;
    waited = 0;
    while (triangle_index < triangle_count && waited < TRAFFIC_CYCLES) begin
      @(posedge clk);
      waited++;
    end
    repeat (20) @(posedge clk);
  endtask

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

    // points and descriptors after the offset has reached the core
    if (!read_case()) begin
      $display("FOUR_STATE FAIL: the case files cannot be read");
      $finish;
    end
    send_traffic();

    if (core_edges < HELD_EDGES + 300 || apb_edges < HELD_EDGES + 20) begin
      $display("FOUR_STATE FAIL: too few edges checked");
    end else if (unknown_count != 0 || triangle_index != triangle_count || triangle_errors != 0) begin
      $display("FOUR_STATE FAIL: %0d unknown samples, %0d of %0d triangles out, %0d known ones differ", unknown_count,
               triangle_index, triangle_count, triangle_errors);
    end else begin
      $display("FOUR_STATE PASS: %0d core and %0d APB edges checked, %0d triangles known and as expected",
               core_edges - HELD_EDGES, apb_edges - HELD_EDGES, triangle_count);
    end
    $finish;
  end

endmodule
