module bist_crossing (
  input  logic        apb_clk,
  input  logic        apb_reset,
  input  logic        core_reset_seen,
  input  logic        bist_mode_seen,
  input  logic        bist_busy,
  input  logic [3:0]  bist_tag,
  output logic        result_valid,
  output logic [3:0]  result_tag,
  output logic [20:0] result_done,
  output logic [20:0] result_fail,
  input  logic        clk,
  input  logic        core_reset,
  input  logic        apb_reset_seen,
  input  logic        bist_mode,
  output logic        run_start,
  input  logic [2:0]  controller_finished,
  input  logic [20:0] macro_done,
  input  logic [20:0] macro_fail,
  output logic        bist_done,
  output logic        bist_fail
);

  logic       request;
  logic       launch;
  logic [3:0] request_tag;
  logic       acknowledge;
  logic       acknowledge_seen;
  logic       request_synchronized;
  logic       request_seen;
  logic       running;
  logic       run_requested;
  logic       accept;
  logic       run_complete;

  // apb side
  // The request is a level held until the acknowledge returns. After a core reset it rises again,
  // and the interrupted run starts once more.
  sync_cell acknowledge_sync (
    .clk(apb_clk),
    .reset(apb_reset),
    .d(acknowledge),
    .q(acknowledge_seen)
  );

  assign launch = bist_busy && bist_mode_seen && !request && !acknowledge_seen && !core_reset_seen;

  always_ff @(posedge apb_clk) begin
    if (apb_reset || core_reset_seen || !bist_mode_seen) begin
      request <= 1'b0;
    end else if (launch) begin
      request <= 1'b1;
    end else if (acknowledge_seen) begin
      request <= 1'b0;
    end
  end

  always_ff @(posedge apb_clk) begin
    if (launch) begin
      request_tag <= bist_tag;
    end
  end

  assign result_valid = request && acknowledge_seen && !core_reset_seen;

  // core side
  sync_cell request_sync (
    .clk(clk),
    .reset(core_reset),
    .d(request),
    .q(request_synchronized)
  );

  assign request_seen = request_synchronized && !apb_reset_seen;
  assign accept = request_seen && bist_mode && !running && !acknowledge;

  // the controllers clear their finished flags at the edge that ends run_start
  assign run_complete = running && !run_start && (&controller_finished) && (&macro_done);

  // A run during which the core sees the APB reset ends without an acknowledge. Its status then never answers a
  // later start, which gets a run of its own. A request that falls and rises again without an APB reset, after a
  // core reset that ended before the apb side saw it, is answered by the run under way.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      running <= 1'b0;
      run_requested <= 1'b0;
      run_start <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      run_start <= accept;
      if (accept) begin
        running <= 1'b1;
      end else if (run_complete) begin
        running <= 1'b0;
      end
      if (accept) begin
        run_requested <= 1'b1;
      end else if (apb_reset_seen) begin
        run_requested <= 1'b0;
      end
      if (run_complete) begin
        acknowledge <= request_seen && run_requested;
      end else if (!request_seen) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // held data returned with the acknowledge
  // These registers have no reset, because a core reset must not change them while the apb side samples them.
  always_ff @(posedge clk) begin
    if (accept) begin
      result_tag <= request_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (run_complete) begin
      result_done <= macro_done;
      result_fail <= macro_fail;
    end
  end

  // summary pins
  always_ff @(posedge clk) begin
    if (core_reset) begin
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
    end else begin
      bist_done <= &macro_done;
      bist_fail <= |macro_fail;
    end
  end

endmodule
