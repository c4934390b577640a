module tessellator_backend #(
  parameter int EDGE_UNITS = 2
) (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         apb_clk,
  input  logic         apb_reset_n,
  input  logic         point_valid,
  output logic         point_ready,
  input  logic [63:0]  point_data,
  input  logic         patch_valid,
  output logic         patch_ready,
  input  logic [255:0] patch_data,
  output logic         triangle_valid,
  input  logic         triangle_ready,
  output logic [511:0] triangle_data,
  input  logic         apb_sel,
  input  logic         apb_enable,
  input  logic         apb_write,
  input  logic [11:0]  apb_addr,
  input  logic [31:0]  apb_wdata,
  output logic [31:0]  apb_rdata,
  output logic         apb_ready,
  output logic         apb_slverr,
  input  logic         scan_enable,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  input  logic         bist_mode,
  output logic         bist_done,
  output logic         bist_fail
);

  localparam int VERTEX_BANKS = 8;
  localparam int ROW_HALVES = 2;
  localparam int MACROS = 21;
  localparam int PATCH_TABLE_MACRO = 20;

  logic                                core_reset;
  logic                                apb_reset;
  logic                                core_reset_seen;
  logic                                apb_reset_seen;
  logic                                bist_mode_seen;

  logic [23:0]                         apb_offset_x;
  logic [23:0]                         apb_offset_y;
  logic                                offset_written;
  logic [23:0]                         offset_x;
  logic [23:0]                         offset_y;
  logic                                offset_valid;

  logic                                bist_busy;
  logic [3:0]                          bist_tag;
  logic                                bist_result_valid;
  logic [3:0]                          bist_result_tag;
  logic [MACROS-1:0]                   bist_result_done;
  logic [MACROS-1:0]                   bist_result_fail;
  logic                                run_start;
  logic [2:0]                          controller_finished;
  logic [MACROS-1:0]                   macro_done;
  logic [MACROS-1:0]                   macro_fail;

  logic [2:0]                          command_read;
  logic [2:0]                          command_write;
  logic [2:0][5:0]                     command_address;
  logic [2:0][1:0]                     command_pattern;
  logic [2:0]                          command_clear;
  logic [2:0]                          command_finish;

  logic [VERTEX_BANKS-1:0]             bank_read_enable;
  logic [5:0]                          bank_read_address [VERTEX_BANKS];
  logic [127:0]                        bank_read_data [VERTEX_BANKS];
  logic [VERTEX_BANKS-1:0]             bank_write_enable;
  logic [5:0]                          bank_write_address [VERTEX_BANKS];
  logic [127:0]                        bank_write_data [VERTEX_BANKS];

  logic [ROW_HALVES-1:0]               row_read_enable;
  logic [ROW_HALVES-1:0][5:0]          row_read_address;
  logic [ROW_HALVES-1:0][127:0]        row_read_data;
  logic [ROW_HALVES-1:0]               row_write_enable;
  logic [ROW_HALVES-1:0][5:0]          row_write_address;
  logic [ROW_HALVES-1:0][127:0]        row_write_data;

  logic                                table_enable;
  logic                                table_write_enable;
  logic [5:0]                          table_address;
  logic [255:0]                        table_write_data;
  logic [255:0]                        table_read_data;

  logic                                vertex_valid;
  logic [23:0]                         vertex_x;
  logic [23:0]                         vertex_y;
  logic [23:0]                         vertex_z;
  logic [25:0]                         vertex_topology;
  logic [5:0]                          vertex_slot;
  logic                                vertex_release;
  logic [1:0]                          release_cycles;

  // chains are stitched after synthesis
  assign scan_out = '0;

  // resets
  reset_sync core_reset_sync (
    .clk(clk),
    .reset_n(reset_n),
    .test_mode(test_mode),
    .reset(core_reset)
  );

  reset_sync apb_reset_sync (
    .clk(apb_clk),
    .reset_n(apb_reset_n),
    .test_mode(test_mode),
    .reset(apb_reset)
  );

  sync_cell core_reset_to_apb (
    .clk(apb_clk),
    .reset(apb_reset),
    .d(core_reset),
    .q(core_reset_seen)
  );

  // The core takes the APB reset from the pin, with no core reset, so that it ignores the APB side's requests
  // from the fall of apb_reset_n until the APB side has been reset, even when the core reset ends first.
  reset_sync apb_reset_to_core (
    .clk(clk),
    .reset_n(apb_reset_n),
    .test_mode(test_mode),
    .reset(apb_reset_seen)
  );

  sync_cell bist_mode_to_apb (
    .clk(apb_clk),
    .reset(apb_reset),
    .d(bist_mode),
    .q(bist_mode_seen)
  );

  // apb block and crossings
  apb_registers registers (
    .clk(apb_clk),
    .reset(apb_reset),
    .apb_sel(apb_sel),
    .apb_enable(apb_enable),
    .apb_write(apb_write),
    .apb_addr(apb_addr),
    .apb_wdata(apb_wdata),
    .apb_rdata(apb_rdata),
    .apb_ready(apb_ready),
    .apb_slverr(apb_slverr),
    .bist_mode_seen(bist_mode_seen),
    .offset_x(apb_offset_x),
    .offset_y(apb_offset_y),
    .offset_written(offset_written),
    .bist_busy(bist_busy),
    .bist_tag(bist_tag),
    .bist_result_valid(bist_result_valid),
    .bist_result_tag(bist_result_tag),
    .bist_result_done(bist_result_done),
    .bist_result_fail(bist_result_fail)
  );

  offset_crossing offset_transfer (
    .apb_clk(apb_clk),
    .apb_reset(apb_reset),
    .core_reset_seen(core_reset_seen),
    .apb_offset_x(apb_offset_x),
    .apb_offset_y(apb_offset_y),
    .offset_written(offset_written),
    .clk(clk),
    .core_reset(core_reset),
    .apb_reset_seen(apb_reset_seen),
    .offset_x(offset_x),
    .offset_y(offset_y),
    .offset_valid(offset_valid)
  );

  bist_crossing bist_transfer (
    .apb_clk(apb_clk),
    .apb_reset(apb_reset),
    .core_reset_seen(core_reset_seen),
    .bist_mode_seen(bist_mode_seen),
    .bist_busy(bist_busy),
    .bist_tag(bist_tag),
    .result_valid(bist_result_valid),
    .result_tag(bist_result_tag),
    .result_done(bist_result_done),
    .result_fail(bist_result_fail),
    .clk(clk),
    .core_reset(core_reset),
    .apb_reset_seen(apb_reset_seen),
    .bist_mode(bist_mode),
    .run_start(run_start),
    .controller_finished(controller_finished),
    .macro_done(macro_done),
    .macro_fail(macro_fail),
    .bist_done(bist_done),
    .bist_fail(bist_fail)
  );

  // bist controllers: 0 vertex banks, 1 row buffer, 2 patch table
  for (genvar controller = 0; controller < 3; controller++) begin : bist
    bist_controller sequencer (
      .clk(clk),
      .reset(core_reset),
      .scan_enable(scan_enable),
      .start(run_start),
      .finished(controller_finished[controller]),
      .command_read(command_read[controller]),
      .command_write(command_write[controller]),
      .command_address(command_address[controller]),
      .command_pattern(command_pattern[controller]),
      .command_clear(command_clear[controller]),
      .command_finish(command_finish[controller])
    );
  end

  // pipeline
  front_pipeline #(
    .EDGE_UNITS(EDGE_UNITS)
  ) front (
    .clk(clk),
    .reset(core_reset),
    .scan_enable(scan_enable),
    .point_valid(point_valid),
    .point_ready(point_ready),
    .point_data(point_data),
    .patch_valid(patch_valid),
    .patch_ready(patch_ready),
    .patch_data(patch_data),
    .bist_mode(bist_mode),
    .offset_x(offset_x),
    .offset_y(offset_y),
    .offset_valid(offset_valid),
    .bank_read_enable(bank_read_enable),
    .bank_read_address(bank_read_address),
    .bank_read_data(bank_read_data),
    .bank_write_enable(bank_write_enable),
    .bank_write_address(bank_write_address),
    .bank_write_data(bank_write_data),
    .table_enable(table_enable),
    .table_write_enable(table_write_enable),
    .table_address(table_address),
    .table_write_data(table_write_data),
    .table_read_data(table_read_data),
    .vertex_valid(vertex_valid),
    .vertex_x(vertex_x),
    .vertex_y(vertex_y),
    .vertex_z(vertex_z),
    .vertex_topology(vertex_topology),
    .vertex_slot(vertex_slot),
    .vertex_release(vertex_release),
    .release_cycles(release_cycles)
  );

  back_pipeline #(
    .EDGE_UNITS(EDGE_UNITS)
  ) back (
    .clk(clk),
    .reset(core_reset),
    .scan_enable(scan_enable),
    .vertex_valid(vertex_valid),
    .vertex_x(vertex_x),
    .vertex_y(vertex_y),
    .vertex_z(vertex_z),
    .vertex_topology(vertex_topology),
    .vertex_slot(vertex_slot),
    .vertex_release(vertex_release),
    .release_cycles(release_cycles),
    .triangle_valid(triangle_valid),
    .triangle_ready(triangle_ready),
    .triangle_data(triangle_data),
    .row_read_enable(row_read_enable),
    .row_read_address(row_read_address),
    .row_read_data(row_read_data),
    .row_write_enable(row_write_enable),
    .row_write_address(row_write_address),
    .row_write_data(row_write_data)
  );

  // vertex banks, macros 2b and 2b+1
  for (genvar bank = 0; bank < VERTEX_BANKS; bank++) begin : vertex_bank
    logic bank_done;

    regfile_pair memory (
      .clk(clk),
      .reset(core_reset),
      .scan_enable(scan_enable),
      .bist_mode(bist_mode),
      .read_enable(bank_read_enable[bank]),
      .read_address(bank_read_address[bank]),
      .read_data(bank_read_data[bank]),
      .write_enable(bank_write_enable[bank]),
      .write_address(bank_write_address[bank]),
      .write_data(bank_write_data[bank]),
      .bist_read(command_read[0]),
      .bist_write(command_write[0]),
      .bist_address(command_address[0]),
      .bist_pattern(command_pattern[0]),
      .bist_clear(command_clear[0]),
      .bist_finish(command_finish[0]),
      .bist_done(bank_done),
      .bist_fail(macro_fail[2*bank +: 2])
    );

    assign macro_done[2*bank +: 2] = {2{bank_done}};
  end

  // row buffer halves, macros 16+2h and 17+2h
  for (genvar half = 0; half < ROW_HALVES; half++) begin : row_half
    logic half_done;

    regfile_pair memory (
      .clk(clk),
      .reset(core_reset),
      .scan_enable(scan_enable),
      .bist_mode(bist_mode),
      .read_enable(row_read_enable[half]),
      .read_address(row_read_address[half]),
      .read_data(row_read_data[half]),
      .write_enable(row_write_enable[half]),
      .write_address(row_write_address[half]),
      .write_data(row_write_data[half]),
      .bist_read(command_read[1]),
      .bist_write(command_write[1]),
      .bist_address(command_address[1]),
      .bist_pattern(command_pattern[1]),
      .bist_clear(command_clear[1]),
      .bist_finish(command_finish[1]),
      .bist_done(half_done),
      .bist_fail(macro_fail[16 + 2*half +: 2])
    );

    assign macro_done[16 + 2*half +: 2] = {2{half_done}};
  end

  // patch table, macro 20
  patch_table_ram patch_table (
    .clk(clk),
    .reset(core_reset),
    .scan_enable(scan_enable),
    .bist_mode(bist_mode),
    .enable(table_enable),
    .write_enable(table_write_enable),
    .address(table_address),
    .write_data(table_write_data),
    .read_data(table_read_data),
    .bist_read(command_read[2]),
    .bist_write(command_write[2]),
    .bist_address(command_address[2]),
    .bist_pattern(command_pattern[2]),
    .bist_clear(command_clear[2]),
    .bist_finish(command_finish[2]),
    .bist_done(macro_done[PATCH_TABLE_MACRO]),
    .bist_fail(macro_fail[PATCH_TABLE_MACRO])
  );

endmodule
