module reuse_valid_bits (
  input  logic       clk,
  input  logic       reset,
  input  logic       scan_enable,
  input  logic       clear,
  input  logic [7:0] set_bank,
  input  logic [5:0] set_index,
  input  logic [7:0] read_bank,
  input  logic [5:0] read_index,
  output logic       read_valid
);

  logic [7:0]  bank_clock;
  logic [7:0]  bank_read;

  for (genvar bank = 0; bank < 8; bank++) begin : banks

    logic [63:0] valid;

    clock_gate valid_gate (
      .clk         (clk),
      .enable      (reset | clear | set_bank[bank]),
      .test_enable (scan_enable),
      .gated_clk   (bank_clock[bank])
    );

    always_ff @(posedge bank_clock[bank]) begin
      if (reset | clear)
        valid <= '0;
      else
        valid[set_index] <= 1'b1;
    end

    assign bank_read[bank] = read_bank[bank] & valid[read_index];

  end

  assign read_valid = |bank_read;

endmodule
