module patch_input (
  input  logic         clk,
  input  logic         reset,
  input  logic         state_reset,
  input  logic         scan_enable,
  input  logic         bist_mode,
  input  logic         patch_valid,
  output logic         patch_ready,
  input  logic [255:0] patch_data,
  input  logic         first_request,
  input  logic [5:0]   first_slot,
  output logic         first_grant,
  output logic         table_enable,
  output logic         table_write_enable,
  output logic [5:0]   table_address,
  output logic [255:0] table_write_data
);

  logic         transfer;
  logic         descriptor_clock;
  logic         descriptor_valid;
  logic         descriptor_valid_next;
  logic [239:0] descriptor_corners;
  logic [5:0]   descriptor_slot;
  logic         descriptor_write;
  logic         table_read;
  logic [63:0]  loaded;

  assign transfer = patch_valid & patch_ready;

  // descriptor register
  clock_gate descriptor_gate (
    .clk         (clk),
    .enable      (transfer),
    .test_enable (scan_enable),
    .gated_clk   (descriptor_clock)
  );

  always_ff @(posedge descriptor_clock) begin
    descriptor_corners <= patch_data[239:0];
    descriptor_slot <= patch_data[245:240];
  end

  // table port: a first point's read wins
  assign first_grant = loaded[first_slot];
  assign table_read = first_request & first_grant;

  // a descriptor for a slot whose corners are not yet read waits until the older patch has read them
  assign descriptor_write = descriptor_valid & ~loaded[descriptor_slot] & ~table_read;

  assign table_enable = table_read | descriptor_write;
  assign table_write_enable = descriptor_write;
  assign table_address = table_read ? first_slot : descriptor_slot;
  assign table_write_data = {16'd0, descriptor_corners};

  // loaded bits
  always_ff @(posedge clk) begin
    if (state_reset) begin
      loaded <= '0;
    end else begin
      if (descriptor_write)
        loaded[descriptor_slot] <= 1'b1;
      if (table_read)
        loaded[first_slot] <= 1'b0;
    end
  end

  // ready only into an empty register, because a new descriptor's slot is known only after it arrives
  assign descriptor_valid_next = transfer | (descriptor_valid & ~descriptor_write);

  always_ff @(posedge clk) begin
    if (state_reset)
      descriptor_valid <= 1'b0;
    else
      descriptor_valid <= descriptor_valid_next;
  end

  always_ff @(posedge clk) begin
    if (reset)
      patch_ready <= 1'b0;
    else
      patch_ready <= ~bist_mode & ~descriptor_valid_next;
  end

endmodule
