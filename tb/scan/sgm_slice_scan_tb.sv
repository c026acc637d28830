// Scan shift through both chains of the slice netlist
`timescale 1ns / 1ps
module sgm_slice_scan_tb;

  logic       clk;
  logic [1:0] scan_in;
  logic [1:0] scan_out;

  scan_shift_check #(
    .CHAINS(2)
  ) u_check (
    .clock(clk),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // shift mode: scan_en high, every functional input held
  sgm_slice u_slice (
    .clk(clk),
    .rst_n(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .slice_id(3'd0),
    .port_valid(2'b00),
    .port_msg0(58'd0),
    .port_msg1(58'd0),
    .spill_room(),
    .cmp_hold(),
    .out_valid(),
    .out_lane(),
    .out_credit(1'b0),
    .spill_valid(),
    .spill_lane(),
    .spill_credit(1'b0),
    .cfg_valid(1'b0),
    .cfg_addr(4'd0),
    .cfg_data(8'd0),
    .evt_spill(),
    .idle(),
    .init_done()
  );

endmodule
