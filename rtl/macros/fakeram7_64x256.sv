module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input  logic [5:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [255:0] memory [64];

  // injected fault
  // +macro_fault=TEXT picks every instance whose path contains TEXT, and its read data bit 0 then reads 1
  // until +macro_fault_writes=N writes have been made. Without the plusargs the model has no fault.
  string fault_path = "";
  int fault_writes = 0;
  int write_count;
  logic [255:0] fault_mask;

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

  always @(posedge clk) begin
    if (ce_in && we_in) begin
      write_count <= write_count + 1;
    end
  end

  assign fault_mask = write_count < fault_writes ? 256'h1 : 256'h0;

  // single port
  // The model returns unknown on a write cycle, which has no defined read data.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
        rd_out <= 'x;
      end else begin
        rd_out <= memory[addr_in] | fault_mask;
      end
    end
  end

endmodule
