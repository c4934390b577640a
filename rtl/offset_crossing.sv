module offset_crossing (
  input  logic        apb_clk,
  input  logic        apb_reset,
  input  logic        core_reset_seen,
  input  logic [23:0] apb_offset_x,
  input  logic [23:0] apb_offset_y,
  input  logic        offset_written,
  input  logic        clk,
  input  logic        core_reset,
  input  logic        apb_reset_seen,
  output logic [23:0] offset_x,
  output logic [23:0] offset_y,
  output logic        offset_valid
);

  logic        request;
  logic        pending;
  logic        launch;
  logic [47:0] held_offset;
  logic        acknowledge;
  logic        acknowledge_seen;
  logic        valid_seen;
  logic        request_synchronized;
  logic        request_seen;

  // apb side
  sync_cell acknowledge_sync (
    .clk(apb_clk),
    .reset(apb_reset),
    .d(acknowledge),
    .q(acknowledge_seen)
  );

  // The core's valid flag reads as set until sampled, because an apb reset must not resend the cleared offset.
  sync_cell #(
    .RESET_VALUE(1'b1)
  ) valid_sync (
    .clk(apb_clk),
    .reset(apb_reset),
    .d(offset_valid),
    .q(valid_seen)
  );

  // send after each write, and whenever the core has no offset (after its reset)
  assign launch = (pending || offset_written || !valid_seen) && !request && !acknowledge_seen && !core_reset_seen;

  always_ff @(posedge apb_clk) begin
    if (apb_reset) begin
      pending <= 1'b0;
      request <= 1'b0;
    end else begin
      pending <= (pending || offset_written) && !launch;
      if (core_reset_seen) begin
        request <= 1'b0;
      end else if (launch) begin
        request <= 1'b1;
      end else if (acknowledge_seen) begin
        request <= 1'b0;
      end
    end
  end

  // held from the rise of the request to the fall of the acknowledge
  always_ff @(posedge apb_clk) begin
    if (launch) begin
      held_offset <= {apb_offset_y, apb_offset_x};
    end
  end

  // core side
  sync_cell request_sync (
    .clk(clk),
    .reset(core_reset),
    .d(request),
    .q(request_synchronized)
  );

  assign request_seen = request_synchronized && !apb_reset_seen;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      acknowledge <= 1'b0;
      offset_valid <= 1'b0;
      offset_x <= '0;
      offset_y <= '0;
    end else if (request_seen && !acknowledge) begin
      acknowledge <= 1'b1;
      offset_valid <= 1'b1;
      offset_x <= held_offset[23:0];
      offset_y <= held_offset[47:24];
    end else if (!request_seen) begin
      acknowledge <= 1'b0;
    end
  end

endmodule
