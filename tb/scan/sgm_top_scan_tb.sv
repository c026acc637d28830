// Scan shift through all sixteen chains of the top netlist with its slices
`timescale 1ns / 1ps
module sgm_top_scan_tb;

  logic        scan_clk;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  scan_shift_check #(
    .CHAINS(16)
  ) u_check (
    .clock(scan_clk),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // shift mode: test_mode selects scan_clk and bypasses the reset synchronizer
  sgm_top u_top (
    .clk(1'b0),
    .scan_clk(scan_clk),
    .rst_n(1'b1),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .ing_valid(1'b0),
    .ing_data(512'd0),
    .ing_credit(),
    .egr_valid(),
    .egr_data(),
    .egr_credit(1'b0),
    .spl_valid(),
    .spl_data(),
    .spl_ready(1'b0),
    .ahb_hsel(1'b0),
    .ahb_haddr(12'd0),
    .ahb_htrans(2'd0),
    .ahb_hwrite(1'b0),
    .ahb_hsize(3'd0),
    .ahb_hburst(3'd0),
    .ahb_hprot(4'd0),
    .ahb_hmastlock(1'b0),
    .ahb_hwdata(32'd0),
    .ahb_hready(1'b1),
    .ahb_hreadyout(),
    .ahb_hresp(),
    .ahb_hrdata()
  );

endmodule
