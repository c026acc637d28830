// 64x64 register file with one read port and one bit-masked write port,
// with the pins of the kit's LEF and Liberty views (enables and mask active high)
module fakeregfile_64x64 (
  input logic rclk,
  input logic ren_in,
  input logic [5:0] raddr_in,
  output logic [63:0] rdata_out,
  input logic wclk,
  input logic wen_in,
  input logic [5:0] waddr_in,
  input logic [63:0] wdata_in,
  input logic [63:0] wmask_in
);

  // Time of this event in picoseconds. $realtime goes through a real
  // variable, because Verilator 5.046 gives it in whole time units inside a
  // cast or an assignment pattern.
  function automatic longint picoseconds();
    realtime now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  logic [63:0] memory [0:63];

  // unknown contents until written
  initial begin
    for (int row = 0; row < 64; row++) begin
      memory[row] = {$urandom, $urandom};
    end
  end

  // masked write
  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      if (sgm_macro_trace_pkg::record_bitmap_writes) begin
        sgm_macro_trace_pkg::bitmap_writes.push_back('{picoseconds(), waddr_in, wdata_in, wmask_in});
      end
    end
  end

  // a read in the cycle of a write to the same word shows the old word
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end else begin
      rdata_out <= {$urandom, $urandom};
    end
  end

endmodule
