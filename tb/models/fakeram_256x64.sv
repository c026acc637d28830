// Single-port 256x64 SRAM with the pins of the kit's LEF and Liberty views
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input logic [7:0] addr_in,
  input logic we_in,
  input logic [63:0] wd_in,
  input logic clk,
  input logic ce_in
);

  // Time of this event in picoseconds. $realtime goes through a real
  // variable, because Verilator 5.046 gives it in whole time units inside a
  // cast or an assignment pattern.
  function automatic longint picoseconds();
    realtime now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  logic [63:0] memory [0:255];

  // unknown contents until written
  initial begin
    for (int row = 0; row < 256; row++) begin
      memory[row] = {$urandom, $urandom};
    end
  end

  // a write replaces the word, and the read port shows the old word
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
        if (sgm_macro_trace_pkg::record_slab_writes) begin
          sgm_macro_trace_pkg::slab_writes.push_back('{picoseconds(), addr_in, wd_in});
        end
      end
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= {$urandom, $urandom};
    end
  end

endmodule
