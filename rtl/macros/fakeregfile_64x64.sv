module fakeregfile_64x64 (
  output logic [63:0] rdata_out,
  input  logic [5:0]  raddr_in,
  input  logic        ren_in,
  input  logic        rclk,
  input  logic [63:0] wdata_in,
  input  logic [5:0]  waddr_in,
  input  logic        wen_in,
  input  logic [63:0] wmask_in,
  input  logic        wclk
);

  logic [63:0] memory [64];

  // injected fault
  // +macro_fault=TEXT picks every instance whose path contains TEXT, and its read data bit 0 then reads 1
  // until +macro_fault_writes=N writes have been made. Without the plusargs the model has no fault.
  string fault_path = "";
  int fault_writes = 0;
  int write_count;
  logic [63:0] fault_mask;

  function automatic bit path_contains(string path, string part);
    for (int start = 0; start + part.len() <= path.len(); start++) begin
      if (path.substr(start, start + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  initial begin
    string path;
    write_count = 0;
    path = $sformatf("%m");

    // a flattened netlist names the instance with slashes
    for (int index = 0; index < path.len(); index++) begin
      if (path[index] == "/") begin
        path[index] = ".";
      end
    end

    if ($value$plusargs("macro_fault=%s", fault_path) && fault_path.len() > 0 && path_contains(path, fault_path)) begin
      void'($value$plusargs("macro_fault_writes=%d", fault_writes));
    end
  end

  always @(posedge wclk) begin
    if (wen_in) begin
      write_count <= write_count + 1;
    end
  end

  assign fault_mask = write_count < fault_writes ? 64'h1 : 64'h0;

  // read port
  // A read of the word written at the same edge returns unknown, since the macro defines no result for it.
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && waddr_in == raddr_in) begin
        rdata_out <= 'x;
      end else begin
        rdata_out <= memory[raddr_in] | fault_mask;
      end
    end
  end

  // write port, masked per bit
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

endmodule
