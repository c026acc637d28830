// Four-state check: no control output of sgm_top is unknown after a reset of minimum length
`timescale 1ns / 1ps

module sgm_fourstate_tb;

  localparam int RESET_CYCLES = 8;
  localparam int CHECK_CYCLES = 400;
  localparam int EGRESS_CREDITS = 8;
  localparam logic [11:0] STATUS_ADDRESS = 12'h044;

  logic clk = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  logic ing_valid = 1'b0;
  logic [511:0] ing_data = '0;
  logic ing_credit;

  logic egr_valid;
  logic [511:0] egr_data;
  logic egr_credit = 1'b0;

  logic spl_valid;
  logic [63:0] spl_data;
  logic spl_ready = 1'b1;

  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'b010;
  logic [2:0] ahb_hburst = 3'b000;
  logic [3:0] ahb_hprot = 4'b0011;
  logic ahb_hmastlock = 1'b0;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;

  // one slave on the bus, so HREADY follows HREADYOUT, held known
  assign ahb_hready = (ahb_hreadyout === 1'b0) ? 1'b0 : 1'b1;

  sgm_top dut (
    .clk(clk),
    .scan_clk(scan_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .ing_valid(ing_valid),
    .ing_data(ing_data),
    .ing_credit(ing_credit),
    .egr_valid(egr_valid),
    .egr_data(egr_data),
    .egr_credit(egr_credit),
    .spl_valid(spl_valid),
    .spl_data(spl_data),
    .spl_ready(spl_ready),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(ahb_hburst),
    .ahb_hprot(ahb_hprot),
    .ahb_hmastlock(ahb_hmastlock),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata)
  );

  always #0.5555 clk = ~clk;

  // Control outputs, sampled between edges
  int cycle = 0;
  int unknown = 0;
  int credits = 0;
  bit checking = 1'b0;
  int reads_done = 0;

  // A STATUS read whose address phase ends at edge start + 1. The data phase ends at
  // the first later edge with HREADYOUT high, where HRDATA is sampled before the
  // edge's register updates.
  task automatic status_read_at(input int start);
    wait (cycle == start);
    @(negedge clk);
    ahb_hsel = 1'b1;
    ahb_haddr = STATUS_ADDRESS;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b0;
    @(posedge clk);
    while (ahb_hreadyout !== 1'b1) @(posedge clk);
    @(negedge clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    @(posedge clk);
    while (ahb_hreadyout !== 1'b1 && cycle < CHECK_CYCLES) @(posedge clk);
    if (ahb_hreadyout === 1'b1) begin
      reads_done++;
      $display("fourstate: STATUS read %0h", ahb_hrdata);
      if ($isunknown(ahb_hrdata)) report_unknown("ahb_hrdata of a STATUS read", ahb_hrdata);
      if ($isunknown(ahb_hresp)) report_unknown("ahb_hresp of a STATUS read", ahb_hresp);
    end
  endtask

  task automatic report_unknown(input string name, input logic [511:0] value);
    unknown++;
    if (unknown <= 20) begin
      $display("fourstate: %s is %0h in cycle %0d after reset", name, value, cycle);
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      if ($isunknown(ing_credit)) report_unknown("ing_credit", ing_credit);
      if ($isunknown(egr_valid)) report_unknown("egr_valid", egr_valid);
      if ($isunknown(spl_valid)) report_unknown("spl_valid", spl_valid);
      if ($isunknown(ahb_hreadyout)) report_unknown("ahb_hreadyout", ahb_hreadyout);
      if ($isunknown(ahb_hresp)) report_unknown("ahb_hresp", ahb_hresp);
      if ($isunknown(scan_out)) report_unknown("scan_out", scan_out);
      if (egr_valid === 1'b1 && $isunknown(egr_data)) report_unknown("egr_data with egr_valid", egr_data);
      if (spl_valid === 1'b1 && $isunknown(spl_data)) report_unknown("spl_data with spl_valid", spl_data);
      if (ing_credit === 1'b1) credits++;
    end
  end

  initial begin
    // Reset of the minimum length, or none for the negative test
    if ($test$plusargs("no_reset")) begin
      rst_n = 1'b1;
      $display("fourstate: reset left out");
    end else begin
      repeat (RESET_CYCLES) @(posedge clk);
    end
    #0.2;
    rst_n = 1'b1;
    checking = 1'b1;

    // Cycles counted from the first edge after the release
    fork
      begin
        forever begin
          @(posedge clk);
          cycle++;
        end
      end
      begin
        // Egress credits from cycle 6
        wait (cycle == 6);
        repeat (EGRESS_CREDITS) begin
          @(negedge clk);
          egr_credit = 1'b1;
          @(negedge clk);
          egr_credit = 1'b0;
        end
      end
      begin
        // STATUS reads, one early and one after the init sequence
        status_read_at(9);
        status_read_at(300);
      end
    join_none

    wait (cycle == CHECK_CYCLES);
    @(negedge clk);
    $display("fourstate: %0d ingress credits returned", credits);
    if (reads_done != 2) begin
      unknown++;
      $display("fourstate: %0d of 2 STATUS reads completed", reads_done);
    end
    if (unknown == 0) begin
      $display("PASS fourstate: no control output unknown over %0d cycles after a %0d-cycle reset", CHECK_CYCLES,
               RESET_CYCLES);
    end else begin
      $display("FAIL fourstate: %0d unknown samples of control outputs over %0d cycles after a %0d-cycle reset",
               unknown, CHECK_CYCLES, RESET_CYCLES);
    end
    $finish;
  end

endmodule
