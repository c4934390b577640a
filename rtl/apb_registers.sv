module apb_registers (
  input  logic        clk,
  input  logic        reset,
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [11:0] apb_addr,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,
  input  logic        bist_mode_seen,
  output logic [23:0] offset_x,
  output logic [23:0] offset_y,
  output logic        offset_written,
  output logic        bist_busy,
  output logic [3:0]  bist_tag,
  input  logic        bist_result_valid,
  input  logic [3:0]  bist_result_tag,
  input  logic [20:0] bist_result_done,
  input  logic [20:0] bist_result_fail
);

  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [11:0] OFFSET_X_ADDRESS = 12'h004;
  localparam logic [11:0] OFFSET_Y_ADDRESS = 12'h008;
  localparam logic [11:0] BIST_CTRL_ADDRESS = 12'h00C;
  localparam logic [11:0] BIST_DONE_ADDRESS = 12'h010;
  localparam logic [11:0] BIST_FAIL_ADDRESS = 12'h014;
  localparam logic [23:0] IDENTIFIER = 24'h7E_5501;

  logic        id_selected;
  logic        offset_x_selected;
  logic        offset_y_selected;
  logic        control_selected;
  logic        done_selected;
  logic        fail_selected;
  logic        start;
  logic        error;
  logic        waiting;
  logic        write_commit;
  logic        result_accepted;
  logic        bist_completed;
  logic [20:0] done_status;
  logic [20:0] fail_status;
  logic [31:0] read_value;
  logic [7:0]  revision;

  // metal revision, set in the wiring
  metal_revision metal_revision (
    .revision(revision)
  );

  // address decode
  assign id_selected = apb_addr == ID_ADDRESS;
  assign offset_x_selected = apb_addr == OFFSET_X_ADDRESS;
  assign offset_y_selected = apb_addr == OFFSET_Y_ADDRESS;
  assign control_selected = apb_addr == BIST_CTRL_ADDRESS;
  assign done_selected = apb_addr == BIST_DONE_ADDRESS;
  assign fail_selected = apb_addr == BIST_FAIL_ADDRESS;

  // errors: unmapped address, write to a read-only register, start outside bist mode or while busy
  assign start = control_selected && apb_wdata[0];
  always_comb begin
    error = !(id_selected || offset_x_selected || offset_y_selected || control_selected || done_selected || fail_selected);
    if (apb_write && (id_selected || done_selected || fail_selected)) begin
      error = 1'b1;
    end
    if (apb_write && start && !bist_mode_seen) begin
      error = 1'b1;
    end
    if (apb_write && start && bist_busy) begin
      error = 1'b1;
    end
  end

  // read mux
  always_comb begin
    read_value = '0;
    if (id_selected) begin
      read_value = {IDENTIFIER, revision};
    end
    if (offset_x_selected) begin
      read_value[23:0] = offset_x;
    end
    if (offset_y_selected) begin
      read_value[23:0] = offset_y;
    end
    if (control_selected) begin
      read_value[7:0] = {bist_tag, |fail_status, bist_completed, bist_busy, 1'b0};
    end
    if (done_selected) begin
      read_value[20:0] = done_status;
    end
    if (fail_selected) begin
      read_value[20:0] = fail_status;
    end
  end

  // no access completes while this side is in reset
  assign apb_ready = !reset;

  // response registers
  // Read data and slverr are taken in every cycle of a transfer before its last. They are then ready
  // when apb_ready rises, even for a transfer held waiting through reset.
  assign waiting = apb_sel && !(apb_enable && apb_ready);

  always_ff @(posedge clk) begin
    apb_slverr <= waiting && error;
  end

  always_ff @(posedge clk) begin
    if (waiting) begin
      apb_rdata <= read_value;
    end else if (reset) begin
      apb_rdata <= '0;
    end
  end

  // register writes
  // A write commits on the error that apb_slverr returns, not on the error of its last cycle, because busy and
  // bist_mode_seen can change at the edge between the phases.
  assign write_commit = apb_sel && apb_enable && apb_ready && apb_write && !apb_slverr;
  assign result_accepted = bist_result_valid && bist_busy && bist_result_tag == bist_tag;

  always_ff @(posedge clk) begin
    if (reset) begin
      offset_x <= '0;
      offset_y <= '0;
      offset_written <= 1'b0;
    end else begin
      offset_written <= write_commit && (offset_x_selected || offset_y_selected);
      if (write_commit && offset_x_selected) begin
        offset_x <= apb_wdata[23:0];
      end
      if (write_commit && offset_y_selected) begin
        offset_y <= apb_wdata[23:0];
      end
    end
  end

  // bist status, kept for the current start only
  always_ff @(posedge clk) begin
    if (reset) begin
      bist_busy <= 1'b0;
      bist_completed <= 1'b0;
      bist_tag <= 4'd0;
      done_status <= '0;
      fail_status <= '0;
    end else if (write_commit && start) begin
      bist_busy <= 1'b1;
      bist_completed <= 1'b0;
      bist_tag <= bist_tag + 1'b1;
      done_status <= '0;
      fail_status <= '0;
    end else if (!bist_mode_seen) begin
      bist_busy <= 1'b0;
    end else if (result_accepted) begin
      bist_busy <= 1'b0;
      bist_completed <= 1'b1;
      done_status <= bist_result_done;
      fail_status <= bist_result_fail;
    end
  end

endmodule
