// Top-level testbench of sgm_top, checked against the reference model at the ports
module sgm_tb;

  import sgm_model_pkg::*;

  // figures of the specification; cycle n after reset begins at the n-th
  // rising edge after rst_n rises
  localparam int INGRESS_CREDITS = 6;
  localparam int FIRST_CREDIT_EARLIEST = 256;
  localparam int FIRST_CREDIT_LATEST = 272;
  localparam int RESET_MIN_CYCLES = 8;
  localparam int RESET_SETTLE_EDGES = 3;
  localparam int RESET_SYNC_EDGES = 2;
  localparam int SENDER_CREDIT_TO_FLIT = 3;
  localparam int EGR_CREDIT_START = 6;
  localparam int AHB_FIRST_CYCLE = 6;
  localparam int EGRESS_CREDIT_MAX = 15;
  localparam int STRIDE8_BOUND_CYCLES = 300;

  // block drain, first lane to last: one lane a cycle as asked, and the
  // engine's figure, which is listed as a miss
  localparam int BLOCK_DRAIN_ASKED_CYCLES = 64;
  localparam int BLOCK_DRAIN_LISTED_CYCLES = 79;

  // Edges from the ingress input register to the slice port register in an
  // idle engine: buffer, lane FIFO, dispatch window, top port register and
  // slice port register. The specification gives only the slice's part of the
  // update latency, so this is the top's idle path as its RTL builds it, and
  // the bench prints the raw figure beside the net one.
  localparam int INGRESS_TO_PORT_CYCLES = 5;

  // register map
  localparam logic [11:0] ADDR_COUNT = 12'h000;
  localparam logic [11:0] ADDR_FLUSH = 12'h040;
  localparam logic [11:0] ADDR_STATUS = 12'h044;
  localparam logic [11:0] ADDR_SPILL_COUNT = 12'h080;
  localparam logic [11:0] ADDR_DISPATCH_STALL = 12'h0A0;
  localparam logic [11:0] ADDR_INGRESS_STALL = 12'h0C0;
  localparam logic [11:0] ADDR_EGRESS_STALL = 12'h0C4;
  localparam logic [11:0] ADDR_RESERVED_KIND = 12'h0C8;

  localparam logic [1:0] HTRANS_IDLE = 2'b00;
  localparam logic [1:0] HTRANS_BUSY = 2'b01;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ = 2'b11;

  // ports
  logic clk;
  logic scan_clk;
  logic rst_n;
  logic test_mode;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic ing_valid;
  logic [511:0] ing_data;
  logic ing_credit;
  logic egr_valid;
  logic [511:0] egr_data;
  logic egr_credit;
  logic spl_valid;
  logic [63:0] spl_data;
  logic spl_ready;
  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [2:0] ahb_hburst;
  logic [3:0] ahb_hprot;
  logic ahb_hmastlock;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;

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

  // single slave on the bus
  assign ahb_hready = ahb_hreadyout;

  // run control
  longint cycle = 0;
  string test_name = "workload";
  int seed = 1;
  int error_count = 0;
  longint watchdog_cycles = 200000;
  bit finished = 1'b0;

  // set while the engine runs from scan_clk, when the processes on clk rest
  bit scan_clock_run = 1'b0;

  function automatic void fail(string text);
    error_count++;
    if (error_count <= 40) begin
      $display("BENCH FAIL %s at cycle %0d: %s", test_name, cycle, text);
    end
  endfunction

  function automatic void note(string text);
    $display("[%0d] %s", cycle, text);
  endfunction

  // clocks
  // Every bench process drives and samples on the falling edge, so nothing
  // races the rising edge in RTL or in zero-delay netlists.
  real period_ns = 1.111;
  real low_ns = 0.555;
  real high_ns = 0.556;
  longint rise_times[$];

  initial begin
    int period_ps;
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.111;
    end
    period_ps = int'(period_ns * 1000.0);
    low_ns = real'(period_ps / 2) / 1000.0;
    high_ns = real'(period_ps - period_ps / 2) / 1000.0;
    forever begin
      #(low_ns);
      clk = 1'b1;
      #(high_ns);
      clk = 1'b0;
    end
  end

  initial begin
    scan_clk = 1'b0;
    forever begin
      #5.0;
      scan_clk = ~scan_clk;
    end
  end

  // $realtime through a real variable, as in the macro models
  always @(posedge clk) begin
    realtime now;
    now = $realtime;
    rise_times.push_back(longint'(now * 1000.0));
    cycle <= cycle + 1;
  end

  // number of the last rising edge at or before a time in picoseconds
  function automatic longint edge_of(longint when);
    int lo;
    int hi;
    int mid;
    lo = 0;
    hi = rise_times.size();
    while (lo < hi) begin
      mid = (lo + hi) / 2;
      if (rise_times[mid] <= when) begin
        lo = mid + 1;
      end else begin
        hi = mid;
      end
    end
    return longint'(lo - 1);
  endfunction

  // Rising edges since rst_n rose (edge n ends cycle n - 1 and begins cycle
  // n) and since it fell, read on the falling edge inside cycle n.
  longint edges_since_rise = 0;
  longint edges_in_reset = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      edges_since_rise = edges_since_rise + 1;
      edges_in_reset = 0;
    end else begin
      edges_since_rise = 0;
      edges_in_reset = edges_in_reset + 1;
    end
  end

  // nothing leaves the engine while it is held in reset
  always @(negedge clk) begin
    if (!rst_n && edges_in_reset >= RESET_SETTLE_EDGES && !scan_clock_run) begin
      if (egr_valid) begin
        fail("egr_valid high in reset");
      end
      if (spl_valid) begin
        fail("spl_valid high in reset");
      end
      if (ing_credit) begin
        fail("ing_credit high in reset");
      end
      if (!ahb_hreadyout || ahb_hresp || ahb_hrdata != 32'b0) begin
        fail($sformatf("AHB outputs in reset: hreadyout %b, hresp %b, hrdata %08h", ahb_hreadyout, ahb_hresp, ahb_hrdata));
      end
    end
  end

  // epoch: traffic between two resets and what it produced
  epoch_checker epoch;
  int epoch_number = 0;
  longint epoch_flit_cycle[$];
  int spills_seen[SLICES];
  int spills_at_clear[SLICES];
  int reserved_at_clear = 0;
  longint block_first_cycle[int unsigned];
  longint block_last_cycle[int unsigned];
  int forced_blocks_seen = 0;
  int blocks_seen = 0;
  longint last_activity = 0;
  int total_blocks_checked = 0;
  int total_entries_checked = 0;
  int total_spills_checked = 0;

  function automatic void start_epoch();
    epoch = new($sformatf("epoch %0d", epoch_number));
    epoch_number++;
    epoch_flit_cycle.delete();
    block_first_cycle.delete();
    block_last_cycle.delete();
    for (int s = 0; s < SLICES; s++) begin
      spills_seen[s] = 0;
      spills_at_clear[s] = 0;
    end
    reserved_at_clear = 0;
    forced_blocks_seen = 0;
    blocks_seen = 0;
  endfunction

  function automatic void close_epoch(bit relaxed);
    int errors;
    string how;
    epoch.relaxed = relaxed;
    errors = epoch.check();
    for (int k = 0; k < errors; k++) begin
      fail(epoch.errors[k]);
    end
    total_blocks_checked += epoch.blocks_checked;
    total_entries_checked += epoch.entries_checked;
    total_spills_checked += epoch.spills_checked;
    how = relaxed ? $sformatf("checked as cut by reset (%0d slots left unchecked after the cut)", epoch.slots_unchecked)
                  : "checked";
    note($sformatf("%s %s: %0d flits, %0d blocks, %0d entries merged, %0d spills, %0d errors, %0d search trials at most",
                   epoch.name, how, epoch.flits.size(), epoch.blocks_checked,
                   epoch.entries_checked, epoch.spills_checked, errors, epoch.search_trials));
  endfunction

  // ingress sender
  // The sender starts from zero credits after reset and turns a credit of
  // cycle k into a flit in cycle k + 3, the slowest sender that the
  // specification allows at full rate.
  logic [511:0] send_flits[$];
  longint send_not_before[$];
  int sender_credits = 0;
  longint sender_credit_due[$];
  int sender_extra_min = 0;
  int sender_extra_max = 0;
  bit sender_hold = 1'b0;
  bit force_flit_pending = 1'b0;
  logic [511:0] force_flit;
  longint first_credit_cycle = -1;
  longint credit_pulses_after_reset = 0;
  longint last_credit_cycle = -1;

  function automatic int sender_balance();
    return sender_credits + sender_credit_due.size();
  endfunction

  always @(negedge clk) begin
    if (scan_clock_run) begin
      ing_valid <= 1'b0;
    end else if (!rst_n) begin
      ing_valid <= 1'b0;
      ing_data <= {16{$urandom}};
      sender_credits = 0;
      sender_credit_due.delete();
      first_credit_cycle = -1;
      credit_pulses_after_reset = 0;
    end else begin
      if (ing_credit) begin
        // the six initial credits come on consecutive cycles
        if (first_credit_cycle < 0) begin
          first_credit_cycle = edges_since_rise;
        end else if (credit_pulses_after_reset < INGRESS_CREDITS && edges_since_rise != last_credit_cycle + 1) begin
          fail($sformatf("initial ingress credit %0d in cycle %0d after reset, not right after the previous one",
                         credit_pulses_after_reset + 1, edges_since_rise));
        end
        credit_pulses_after_reset++;
        last_credit_cycle = edges_since_rise;
        sender_credit_due.push_back(cycle + SENDER_CREDIT_TO_FLIT + $urandom_range(sender_extra_min, sender_extra_max));
        if (sender_balance() > INGRESS_CREDITS) begin
          fail($sformatf("ingress credits exceed the buffer: the sender holds %0d", sender_balance()));
        end
      end
      while (sender_credit_due.size() > 0 && sender_credit_due[0] <= cycle) begin
        void'(sender_credit_due.pop_front());
        sender_credits++;
      end
      if (force_flit_pending) begin
        // sent in the first cycle after reset, while the ingress unit is still
        // in reset and must ignore it
        ing_valid <= 1'b1;
        ing_data <= force_flit;
        force_flit_pending = 1'b0;
      end else if (!sender_hold && sender_credits > 0 && send_flits.size() > 0 && send_not_before[0] <= cycle) begin
        ing_valid <= 1'b1;
        ing_data <= send_flits[0];
        sender_credits--;
        record_flit(send_flits[0], cycle);
        void'(send_flits.pop_front());
        void'(send_not_before.pop_front());
      end else begin
        ing_valid <= 1'b0;
        ing_data <= {16{$urandom}};
      end
    end
  end

  function automatic void record_flit(logic [511:0] flit, longint capture);
    epoch.flits.push_back(flit);
    epoch_flit_cycle.push_back(capture);
    last_activity = cycle;
    for (int l = 0; l < LANES; l++) begin
      if (flit[64 * l + 62 +: 2] == KIND_RESERVED) begin
        epoch.reserved_lanes++;
      end
    end
  endfunction

  // egress receiver
  // It hands out egress_credits places, from EGR_CREDIT_START cycles after
  // reset, and returns the place of each flit after a delay.
  int egress_credits = 8;
  int egress_delay_min = 1;
  int egress_delay_max = 1;
  bit egress_hold = 1'b0;
  int egress_outstanding = 0;
  int egress_initial = 0;
  int egress_debt = 0;
  longint egress_return_due[$];
  bit egress_open[SLICES];
  logic [23:0] egress_previous[SLICES];
  bit egress_forced[SLICES];

  always @(negedge clk) begin
    if (scan_clock_run) begin
      egr_credit <= 1'b0;
    end else if (!rst_n) begin
      egr_credit <= 1'b0;
      egress_outstanding = 0;
      egress_initial = egress_credits;
      egress_return_due.delete();
      egress_debt = 0;
      for (int s = 0; s < SLICES; s++) begin
        egress_open[s] = 1'b0;
      end
    end else begin
      if (egr_valid) begin
        if (egress_outstanding <= 0) begin
          fail("egress flit sent without a credit");
        end else begin
          egress_outstanding--;
        end
        for (int s = 0; s < SLICES; s++) begin
          if (egr_data[64 * s + 62 +: 2] != OUT_NONE) begin
            egress_lane(s, egr_data[64 * s +: 64]);
          end else if (egr_data[64 * s +: 64] != 64'b0) begin
            fail($sformatf("egress lane %0d of kind none is not all zero: %016h", s, egr_data[64 * s +: 64]));
          end
        end
        egress_return_due.push_back(cycle + $urandom_range(egress_delay_min, egress_delay_max));
        last_activity = cycle;
      end
      egr_credit <= 1'b0;
      if (edges_since_rise >= EGR_CREDIT_START && !egress_hold) begin
        if (egress_initial > 0) begin
          egr_credit <= 1'b1;
          egress_initial--;
          egress_outstanding++;
        end else if (egress_return_due.size() > 0 && egress_return_due[0] <= cycle) begin
          void'(egress_return_due.pop_front());
          if (egress_debt > 0) begin
            egress_debt--;
          end else begin
            egr_credit <= 1'b1;
            egress_outstanding++;
          end
        end
      end
    end
  end

  // egress lane format and index order within a block
  function automatic void egress_lane(int s, logic [63:0] lane);
    logic [23:0] index;
    index = lane[55:32];
    epoch.egress_lanes[s].push_back(lane);
    if (lane[63:62] == 2'b11) begin
      fail($sformatf("egress lane %0d has the reserved kind", s));
    end
    if (lane[59:56] != 4'b0) begin
      fail($sformatf("egress lane %0d has zero bits set: %016h", s, lane));
    end
    if (slice_of(index) != s) begin
      fail($sformatf("egress lane %0d carries index %06h of slice %0d", s, index, slice_of(index)));
    end
    if (lane[63:62] == OUT_EMPTY) begin
      if (egress_open[s]) begin
        fail($sformatf("egress lane %0d: empty-block lane inside block %05h", s, block_of(egress_previous[s])));
      end
      if (!lane[61] || index[5:0] != 6'b0 || lane[31:0] != 32'b0) begin
        fail($sformatf("egress lane %0d: malformed empty-block lane %016h", s, lane));
      end
    end
    if (lane[63:62] == OUT_ENTRY && egress_open[s]) begin
      // assertion: entries of a block leave in increasing index order
      if (block_of(index) != block_of(egress_previous[s])) begin
        fail($sformatf("egress lane %0d: block %05h starts before block %05h has its last lane", s,
                       block_of(index), block_of(egress_previous[s])));
      end else if (index <= egress_previous[s]) begin
        fail($sformatf("egress lane %0d: index %06h follows %06h, out of index order", s, index, egress_previous[s]));
      end
      if (lane[60] != egress_forced[s]) begin
        fail($sformatf("egress lane %0d: forced flag changes inside block %05h", s, block_of(index)));
      end
    end
    if (!egress_open[s]) begin
      block_first_cycle[block_of(index)] = cycle;
    end
    egress_previous[s] = index;
    egress_forced[s] = lane[60];
    egress_open[s] = !lane[61];
    if (lane[61]) begin
      block_last_cycle[block_of(index)] = cycle;
      blocks_seen++;
      if (lane[60]) begin
        forced_blocks_seen++;
      end
    end
  endfunction

  // spill receiver
  int spill_ready_percent = 100;
  int spill_order[$];
  bit spill_hold = 1'b0;
  bit spill_waiting = 1'b0;
  logic [63:0] spill_waiting_data;

  always @(negedge clk) begin
    bit ready;
    if (scan_clock_run) begin
      spl_ready <= 1'b0;
    end else if (!rst_n) begin
      spl_ready <= 1'b0;
      spill_waiting = 1'b0;
    end else begin
      if (spill_waiting && (!spl_valid || spl_data != spill_waiting_data)) begin
        fail("spill lane withdrawn or changed before it was taken");
      end
      ready = !spill_hold && ($urandom_range(0, 99) < spill_ready_percent);
      spl_ready <= ready;
      if (spl_valid && ready) begin
        spill_lane(spl_data);
      end
      spill_waiting = spl_valid && !ready;
      spill_waiting_data = spl_data;
    end
  end

  function automatic void spill_lane(logic [63:0] lane);
    int s;
    s = int'(slice_of(lane[55:32]));
    if (lane[63:62] != KIND_ENTRY && lane[63:62] != KIND_CLOSE) begin
      fail($sformatf("spill port shows kind %0b: %016h", lane[63:62], lane));
    end
    if (lane[61:56] != 6'b0) begin
      fail($sformatf("spill lane has zero bits set: %016h", lane));
    end
    epoch.spill_lanes[s].push_back(lane);
    spill_order.push_back(s);
    spills_seen[s]++;
    last_activity = cycle;
  endfunction

  // AHB-Lite master
  // Requests run back to back. The address of a request stays on the bus
  // until hready takes it, and its write data follows in the next cycle.
  typedef struct {
    bit write;
    logic [11:0] address;
    logic [2:0] size;
    logic [1:0] trans;
    logic [31:0] wdata;
  } ahb_request_t;

  typedef struct {
    bit error;
    logic [31:0] rdata;
  } ahb_response_t;

  ahb_request_t ahb_requests[$];
  ahb_response_t ahb_responses[$];
  longint ahb_accept_cycle[$];
  bit ahb_busy = 1'b0;
  bit ahb_check_timing = 1'b1;

  // hrdata is 0 whenever no read ends
  always @(negedge clk) begin
    if (rst_n && !ahb_busy && ahb_check_timing && !scan_clock_run && ahb_hrdata != 32'b0) begin
      fail($sformatf("ahb_hrdata %08h with no transfer", ahb_hrdata));
    end
  end

  task automatic ahb_idle_bus();
    ahb_hsel <= 1'b0;
    ahb_htrans <= HTRANS_IDLE;
    ahb_haddr <= 12'($urandom);
    ahb_hwrite <= 1'($urandom);
    ahb_hsize <= 3'd2;
    ahb_hburst <= 3'd0;
    ahb_hprot <= 4'b0011;
    ahb_hmastlock <= 1'b0;
  endtask

  // Wait states are checked as specified: one for an OKAY transfer, the
  // wait state and two ERROR cycles for a refused one, none for IDLE or BUSY.
  // One process runs every request list, because Verilator copies a task
  // into each place that calls it, and this one is called from many.
  bit ahb_start = 1'b0;

  initial begin : ahb_master
    int address_item;
    int data_item;
    int next_item;
    int wait_cycles;
    bit error_first;
    bit error_early;
    bit final_read;
    ahb_response_t response;
    forever begin
      wait (ahb_start);
      ahb_start = 1'b0;
      ahb_responses.delete();
      ahb_accept_cycle.delete();
      address_item = 0;
      data_item = -1;
      next_item = 1;
      wait_cycles = 0;
      error_first = 1'b0;
      error_early = 1'b0;
      forever begin
        @(negedge clk);
        if (address_item >= 0) begin
          ahb_hsel <= 1'b1;
          ahb_htrans <= ahb_requests[address_item].trans;
          ahb_haddr <= ahb_requests[address_item].address;
          ahb_hwrite <= ahb_requests[address_item].write;
          ahb_hsize <= ahb_requests[address_item].size;
          ahb_hburst <= 3'd1;
          ahb_hprot <= 4'b0011;
          ahb_hmastlock <= 1'b0;
        end else begin
          ahb_idle_bus();
        end
        if (data_item >= 0 && ahb_requests[data_item].write) begin
          ahb_hwdata <= ahb_requests[data_item].wdata;
        end else begin
          ahb_hwdata <= $urandom;
        end
        if (!rst_n) begin
          continue;
        end
        final_read = data_item >= 0 && ahb_hreadyout && !ahb_requests[data_item].write
                     && ahb_requests[data_item].trans[1];
        if (!final_read && ahb_hrdata != 32'b0 && ahb_check_timing) begin
          fail($sformatf("ahb_hrdata %08h outside the final cycle of a read", ahb_hrdata));
        end
        if (ahb_hreadyout) begin
          if (data_item >= 0) begin
            response.error = ahb_hresp;
            response.rdata = ahb_hrdata;
            ahb_responses.push_back(response);
            if (ahb_check_timing) begin
              if (!ahb_requests[data_item].trans[1]) begin
                if (wait_cycles != 0 || ahb_hresp) begin
                  fail($sformatf("IDLE or BUSY transfer to %03h: %0d wait states, hresp %b",
                                 ahb_requests[data_item].address, wait_cycles, ahb_hresp));
                end
              end else if (ahb_hresp) begin
                if (wait_cycles != 2 || !error_first || error_early) begin
                  fail($sformatf("ERROR response to %03h after %0d low cycles, not a wait state and two ERROR cycles",
                                 ahb_requests[data_item].address, wait_cycles));
                end
              end else if (wait_cycles != 1) begin
                fail($sformatf("OKAY transfer to %03h with %0d wait states, expected one",
                               ahb_requests[data_item].address, wait_cycles));
              end
            end
          end
          error_first = 1'b0;
          error_early = 1'b0;
          wait_cycles = 0;
          if (address_item >= 0) begin
            ahb_accept_cycle.push_back(cycle);
          end
          if (data_item >= 0 || address_item >= 0) begin
            data_item = address_item;
            if (address_item >= 0) begin
              address_item = (next_item < ahb_requests.size()) ? next_item : -1;
              next_item++;
            end
          end
          if (data_item < 0 && address_item < 0) begin
            break;
          end
        end else begin
          if (data_item >= 0) begin
            if (ahb_hresp) begin
              if (wait_cycles == 0) begin
                error_early = 1'b1;
              end
              error_first = 1'b1;
            end else if (error_first) begin
              fail("AHB hresp falls inside an error response");
            end
          end
          wait_cycles++;
          if (wait_cycles > 2000) begin
            fail("AHB transfer never completes");
            break;
          end
        end
      end
      @(negedge clk);
      ahb_idle_bus();
      if (rst_n && ahb_hrdata != 32'b0 && ahb_check_timing) begin
        fail($sformatf("ahb_hrdata %08h after the final cycle of a read", ahb_hrdata));
      end
      ahb_busy = 1'b0;
    end
  end

  task automatic ahb_execute();
    while (ahb_busy) begin
      @(negedge clk);
    end
    ahb_busy = 1'b1;
    ahb_start = 1'b1;
    wait (!ahb_busy);
  endtask

  function automatic ahb_request_t ahb_item(bit write, logic [11:0] address, logic [31:0] wdata);
    ahb_request_t item;
    item.write = write;
    item.address = address;
    item.size = 3'd2;
    item.trans = HTRANS_NONSEQ;
    item.wdata = wdata;
    return item;
  endfunction

  function automatic string response_name(bit error);
    if (error) begin
      return "ERROR";
    end
    return "OKAY";
  endfunction

  task automatic ahb_write(logic [11:0] address, logic [31:0] data, bit expect_error = 1'b0);
    ahb_requests.delete();
    ahb_requests.push_back(ahb_item(1'b1, address, data));
    ahb_execute();
    if (ahb_responses.size() != 1) begin
      fail($sformatf("AHB write to %03h got no response", address));
    end else if (ahb_responses[0].error != expect_error) begin
      fail($sformatf("AHB write to %03h: %s, expected %s", address, response_name(ahb_responses[0].error),
                     response_name(expect_error)));
    end
  endtask

  task automatic ahb_read(logic [11:0] address, output logic [31:0] data, input bit expect_error = 1'b0);
    ahb_requests.delete();
    ahb_requests.push_back(ahb_item(1'b0, address, 32'b0));
    ahb_execute();
    data = 32'b0;
    if (ahb_responses.size() != 1) begin
      fail($sformatf("AHB read of %03h got no response", address));
    end else begin
      data = ahb_responses[0].rdata;
      if (ahb_responses[0].error != expect_error) begin
        fail($sformatf("AHB read of %03h: %s, expected %s", address, response_name(ahb_responses[0].error),
                       response_name(expect_error)));
      end
    end
  endtask

  task automatic ahb_expect(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    ahb_read(address, data);
    if (data != expected) begin
      fail($sformatf("%s: register %03h reads %08h, expected %08h", what, address, data, expected));
    end
  endtask

  // stimulus
  // Loops with a heavy body run over these, because Verilator unrolls a loop
  // with constant bounds into a copy of its body for every pass.
  int all_slots[$];
  int flush_pair_rounds = 12;
  int count_now[REGIONS];
  logic [63:0] push_lanes[$];
  bit used_entries[logic [55:0]];
  int close_serial = 0;
  logic [63:0] build_lanes[$];

  function automatic logic [23:0] make_index(int slice, int slot, int tag, int offset);
    int unsigned block;
    block = (tag * SLAB_SLOTS + slot) * SLICES + slice;
    return {block[17:0], 6'(offset)};
  endfunction

  function automatic int unsigned make_block(int slice, int slot, int tag);
    return (tag * SLAB_SLOTS + slot) * SLICES + slice;
  endfunction

  function automatic logic [31:0] normal_value();
    return {1'($urandom), 8'($urandom_range(112, 142)), 23'($urandom)};
  endfunction

  function automatic logic [31:0] special_value();
    case ($urandom_range(0, 9))
      0: return 32'h7FC00000;
      1: return 32'hFF812345;
      2: return 32'h7F800000;
      3: return 32'hFF800000;
      4: return 32'h00000000;
      5: return 32'h80000000;
      6: return {1'($urandom), 8'h00, 23'($urandom)};
      7: return {1'($urandom), 8'h01, 23'($urandom)};
      8: return {1'($urandom), 8'hFE, 23'($urandom)};
      default: return {1'($urandom), 8'($urandom_range(1, 254)), 23'($urandom)};
    endcase
  endfunction

  // entries are kept distinct, so every spill names one message
  function automatic logic [63:0] entry(logic [23:0] index, logic [31:0] value);
    logic [31:0] unique_value;
    unique_value = value;
    while (used_entries.exists({index, unique_value})) begin
      unique_value = {unique_value[31:23], 23'($urandom)};
    end
    used_entries[{index, unique_value}] = 1'b1;
    return entry_lane(index, unique_value);
  endfunction

  function automatic logic [63:0] close(int unsigned block, int contributor);
    close_serial++;
    return close_lane({block[17:0], 6'(contributor)}, 32'(close_serial));
  endfunction

  function automatic logic [63:0] none_lane();
    return {KIND_NONE, 30'($urandom), 32'($urandom)};
  endfunction

  task automatic send_flit(logic [511:0] flit, longint not_before = 0);
    send_flits.push_back(flit);
    send_not_before.push_back(not_before);
  endtask

  // lanes packed eight to a flit, in order
  task automatic send_lanes(logic [63:0] lanes[$], longint not_before = 0);
    logic [511:0] flit;
    int l;
    l = 0;
    flit = '0;
    foreach (lanes[k]) begin
      flit[64 * l +: 64] = lanes[k];
      l++;
      if (l == LANES) begin
        send_flit(flit, not_before);
        l = 0;
        flit = '0;
      end
    end
    if (l != 0) begin
      for (int m = l; m < LANES; m++) begin
        flit[64 * m +: 64] = none_lane();
      end
      send_flit(flit, not_before);
    end
  endtask

  task automatic wait_cycles(int n);
    repeat (n) @(negedge clk);
  endtask

  task automatic wait_sent();
    while (send_flits.size() > 0) begin
      @(negedge clk);
    end
  endtask

  // every flit sent and taken, and no output for a while from the call on
  task automatic drain(int quiet = 120);
    longint start;
    wait_sent();
    start = cycle;
    while (sender_balance() < INGRESS_CREDITS || cycle - ((last_activity > start) ? last_activity : start) < quiet) begin
      @(negedge clk);
      if (cycle - start > 60000) begin
        fail("engine does not drain");
        break;
      end
    end
    // a long quiet spell with both outputs open is a rest point for the model
    if (quiet >= 100 && !egress_hold && !spill_hold) begin
      epoch.add_rest();
    end
  endtask

  task automatic clear_counters();
    for (int s = 0; s < SLICES; s++) begin
      ahb_write(ADDR_SPILL_COUNT + 12'(4 * s), 32'b0);
      spills_at_clear[s] = spills_seen[s];
    end
    ahb_write(ADDR_RESERVED_KIND, 32'b0);
    reserved_at_clear = epoch.reserved_lanes;
  endtask

  // count changes only at rest, so every slice sees them at one place in its stream
  task automatic set_count(int region, int value);
    drain(40);
    ahb_write(ADDR_COUNT + 12'(4 * region), 32'(value));
    epoch.add_count(region, value);
    count_now[region] = value;
    wait_cycles(8);
  endtask

  task automatic set_all_counts(int value);
    drain(40);
    for (int r = 0; r < REGIONS; r++) begin
      ahb_write(ADDR_COUNT + 12'(4 * r), 32'(value));
      epoch.add_count(r, value);
      count_now[r] = value;
    end
    wait_cycles(8);
  endtask

  // Every flit from the first cycle of the FLUSH write's data phase on is
  // behind the marker, and the order of earlier flits still in the input
  // register or the buffer is free, so the model gets that window. The write
  // may be given a cycle for its address phase.
  task automatic flush_engine(longint address_cycle = -1);
    int lo;
    int hi;
    logic [31:0] status;
    longint start;
    longint accepted;
    while (cycle < address_cycle - 1) begin
      @(negedge clk);
    end
    ahb_write(ADDR_FLUSH, 32'h1);
    if (address_cycle >= 0 && ahb_accept_cycle[0] != address_cycle) begin
      fail($sformatf("FLUSH address phase in cycle %0d, not %0d", ahb_accept_cycle[0], address_cycle));
    end
    accepted = ahb_accept_cycle[0];
    hi = epoch_flit_cycle.size();
    while (hi > 0 && epoch_flit_cycle[hi - 1] > accepted) begin
      hi--;
    end
    lo = hi - INGRESS_CREDITS - 2;
    start = cycle;
    do begin
      ahb_read(ADDR_STATUS, status);
      if (cycle - start > 5000) begin
        fail("flush stays pending");
        break;
      end
    end while (status[1]);
    epoch.add_flush(lo, hi);
  endtask

  // A flush written while the spill port is held, which is let go after a delay
  task automatic flush_under_spill_hold(int delay);
    spill_hold = 1'b1;
    wait_cycles(delay / 2);
    fork
      begin
        wait_cycles(delay);
        spill_hold = 1'b0;
      end
    join_none
    flush_engine();
  endtask

  // Two FLUSH writes with idle bus cycles between them. The second one may
  // come while the first marker is still pending and then adds no marker, so
  // the model may place it as far back as the first.
  task automatic flush_pair(int idle_cycles);
    int hi[2];
    longint accepted[2];
    logic [31:0] status;
    longint start;
    ahb_request_t item;
    ahb_requests.delete();
    ahb_requests.push_back(ahb_item(1'b1, ADDR_FLUSH, 32'h1));
    for (int k = 0; k < idle_cycles; k++) begin
      item = ahb_item(1'b0, ADDR_STATUS, 32'b0);
      item.trans = HTRANS_IDLE;
      ahb_requests.push_back(item);
    end
    ahb_requests.push_back(ahb_item(1'b1, ADDR_FLUSH, 32'h1));
    ahb_execute();
    if (ahb_responses.size() != idle_cycles + 2 || ahb_responses[0].error || ahb_responses[idle_cycles + 1].error) begin
      fail($sformatf("two FLUSH writes %0d idle cycles apart not both taken", idle_cycles));
    end
    accepted[0] = ahb_accept_cycle[0];
    accepted[1] = ahb_accept_cycle[idle_cycles + 1];
    for (int w = 0; w < 2; w++) begin
      hi[w] = epoch_flit_cycle.size();
      while (hi[w] > 0 && epoch_flit_cycle[hi[w] - 1] > accepted[w]) begin
        hi[w]--;
      end
    end
    start = cycle;
    do begin
      ahb_read(ADDR_STATUS, status);
      if (cycle - start > 5000) begin
        fail("flush stays pending");
        break;
      end
    end while (status[1]);
    epoch.add_flush(hi[0] - INGRESS_CREDITS - 2, hi[0]);
    epoch.add_flush(hi[0] - INGRESS_CREDITS - 2, hi[1]);
  endtask

  // reset at a random phase, held for the given number of cycles
  task automatic reset_engine(int length, bit cut_traffic, bit first_cycle_access = 1'b0,
                              logic [511:0] first_flit = '0);
    @(negedge clk);
    #(real'($urandom_range(1, 999)) * period_ns / 1000.0);
    rst_n = 1'b0;
    send_flits.delete();
    send_not_before.delete();
    #(real'(length) * period_ns);
    force_flit = first_flit;
    force_flit_pending = first_cycle_access;
    rst_n = 1'b1;
    close_epoch(cut_traffic);
    start_epoch();
  endtask

  // returns on the falling edge before cycle n after reset, so that the next
  // transfer's address phase is in cycle n
  task automatic wait_cycle_after_reset(int n);
    while (edges_since_rise < n - 1) begin
      @(negedge clk);
    end
    if (edges_since_rise != n - 1) begin
      fail($sformatf("cycle %0d after reset already past", n));
    end
  endtask

  // credits come back once the init sequence has run
  task automatic wait_ready();
    logic [31:0] status;
    longint start;
    start = cycle;
    while (sender_balance() < INGRESS_CREDITS) begin
      @(negedge clk);
      if (cycle - start > 4 * FIRST_CREDIT_LATEST) begin
        fail($sformatf("only %0d ingress credits after reset", sender_balance()));
        break;
      end
    end
    if (first_credit_cycle < FIRST_CREDIT_EARLIEST || first_credit_cycle > FIRST_CREDIT_LATEST) begin
      fail($sformatf("first ingress credit in cycle %0d after reset, outside cycles %0d to %0d",
                     first_credit_cycle, FIRST_CREDIT_EARLIEST, FIRST_CREDIT_LATEST));
    end
    wait_cycles(20);
    if (sender_balance() != INGRESS_CREDITS) begin
      fail($sformatf("%0d ingress credits after reset, expected %0d", sender_balance(), INGRESS_CREDITS));
    end
    ahb_read(ADDR_STATUS, status);
    if (!status[0]) begin
      fail($sformatf("STATUS %08h: init not done although credits are back", status));
    end
  endtask

  // end of a run: everything out, forced or not, and the counters agree
  task automatic end_test();
    logic [31:0] status;
    longint start;
    egress_hold = 1'b0;
    spill_hold = 1'b0;
    if (spill_ready_percent < 20) begin
      spill_ready_percent = 100;
    end
    sender_hold = 1'b0;
    drain();
    flush_engine();
    drain();
    start = cycle;
    do begin
      ahb_read(ADDR_STATUS, status);
      if (cycle - start > 4000) begin
        fail($sformatf("engine not idle at the end: STATUS %08h", status));
        break;
      end
    end while (status[15:8] != 8'hFF || !status[16] || status[1]);
    if (status[0] != 1'b1) begin
      fail($sformatf("STATUS %08h at the end", status));
    end
    for (int s = 0; s < SLICES; s++) begin
      ahb_expect(ADDR_SPILL_COUNT + 12'(4 * s), 32'(spills_seen[s] - spills_at_clear[s]),
                 $sformatf("SPILL_COUNT_%0d against the spill port", s));
    end
    ahb_expect(ADDR_RESERVED_KIND, 32'(epoch.reserved_lanes - reserved_at_clear), "RESERVED_KIND");
    if (sender_balance() != INGRESS_CREDITS) begin
      fail($sformatf("sender holds %0d credits at the end", sender_balance()));
    end
    close_epoch(1'b0);
  endtask

  // tests

  // Update latency: an entry into an idle engine, from ingress capture to the
  // slab write that the bank model records.
  task automatic measure_update_latency();
    logic [63:0] lanes[$];
    logic [63:0] closes[$];
    logic [63:0] e0;
    logic [63:0] e1;
    int raw_max;
    int net_max;
    int samples;
    longint capture;
    sgm_macro_trace_pkg::record_slab_writes = 1'b1;
    raw_max = -1;
    samples = 0;
    for (int k = 0; k < 16; k++) begin
      int s;
      s = k % SLICES;
      lanes.delete();
      e0 = entry(make_index(s, 40 + k / SLICES, 0, (k * 3) % 8 + 16 * (k % 4)), normal_value());
      lanes.push_back(e0);
      if (k % 2 == 1) begin
        e1 = entry(make_index(s, 40 + k / SLICES, 0, ((k * 3) % 8 + 4) % 8 + 16 * ((k + 1) % 4) + 8), normal_value());
        lanes.push_back(e1);
      end
      closes.push_back(close(block_of(lane_index(e0)), 0));
      sgm_macro_trace_pkg::slab_writes.delete();
      send_lanes(lanes, cycle + 2);
      wait_sent();
      capture = epoch_flit_cycle[epoch_flit_cycle.size() - 1];
      wait_cycles(40);
      foreach (lanes[m]) begin
        int raw;
        raw = -1;
        foreach (sgm_macro_trace_pkg::slab_writes[w]) begin
          if (sgm_macro_trace_pkg::slab_writes[w].address == row_of(lane_index(lanes[m]))
              && (sgm_macro_trace_pkg::slab_writes[w].data[31:0] == lane_value(lanes[m])
                  || sgm_macro_trace_pkg::slab_writes[w].data[63:32] == lane_value(lanes[m]))
              && edge_of(sgm_macro_trace_pkg::slab_writes[w].time_ps) > capture) begin
            raw = int'(edge_of(sgm_macro_trace_pkg::slab_writes[w].time_ps) - capture);
            if (k < 2) begin
              note($sformatf("%s: taken at ingress at edge %0d, slab row %02h written at edge %0d", lane_text(lanes[m]),
                             capture, sgm_macro_trace_pkg::slab_writes[w].address,
                             edge_of(sgm_macro_trace_pkg::slab_writes[w].time_ps)));
            end
            break;
          end
        end
        if (raw < 0) begin
          fail($sformatf("no slab write of %s within 40 cycles", lane_text(lanes[m])));
        end else begin
          samples++;
          if (raw > raw_max) begin
            raw_max = raw;
          end
        end
      end
    end
    sgm_macro_trace_pkg::record_slab_writes = 1'b0;
    sgm_macro_trace_pkg::slab_writes.delete();
    send_lanes(closes);
    drain();
    net_max = raw_max - INGRESS_TO_PORT_CYCLES;
    note($sformatf("update latency over %0d entries into an idle engine: %0d edges at most from ingress capture to the slab write, less %0d from ingress capture to the slice port register, gives %0d",
                   samples, raw_max, INGRESS_TO_PORT_CYCLES, raw_max - INGRESS_TO_PORT_CYCLES));
    $display("FIGURE update_latency_ingress_to_write_max %0d", raw_max);
    $display("FIGURE update_latency_max %0d", net_max);
    if (samples == 0) begin
      fail("no update latency measured");
    end
  endtask

  // one window of the sustained workload: four contributors, each with half
  // of the indices of every block, entries spread over the whole window
  function automatic void build_window(int first_block, int blocks);
    int items[$];
    int remaining[];
    int unsigned block;
    int contributor;
    int offset;
    bit mine;
    remaining = new[blocks * 4];
    for (int b = 0; b < blocks; b++) begin
      for (int c = 0; c < 4; c++) begin
        remaining[b * 4 + c] = 32;
        for (int i = 0; i < BLOCK_INDICES; i++) begin
          mine = (c < 2) ? (i[0] == c[0]) : (i[1] == c[0]);
          if (mine) begin
            items.push_back((b * 4 + c) * BLOCK_INDICES + i);
          end
        end
      end
    end
    items.shuffle();
    build_lanes.delete();
    foreach (items[k]) begin
      offset = items[k] % BLOCK_INDICES;
      contributor = (items[k] / BLOCK_INDICES) % 4;
      block = 32'(first_block) + 32'(items[k] / (BLOCK_INDICES * 4));
      build_lanes.push_back(entry_lane({block[17:0], 6'(offset)}, normal_value()));
      remaining[items[k] / BLOCK_INDICES]--;
      if (remaining[items[k] / BLOCK_INDICES] == 0) begin
        build_lanes.push_back(close(block, contributor));
      end
    end
  endfunction

  task automatic test_workload();
    int windows;
    int window_blocks;
    int first_flit[$];
    int measure_from;
    int measure_to;
    longint entries;
    longint cycles;
    int spills;
    if (!$value$plusargs("windows=%d", windows)) begin
      windows = 6;
    end
    window_blocks = 4 * SLAB_SLOTS;
    measure_update_latency();
    set_all_counts(4);
    egress_credits = 8;
    for (int w = 0; w < windows; w++) begin
      first_flit.push_back(epoch.flits.size() + send_flits.size());
      build_window(8 * SLAB_SLOTS + w * window_blocks, window_blocks);
      send_lanes(build_lanes);
    end
    drain();
    measure_from = first_flit[1];
    measure_to = epoch.flits.size() - 1;
    entries = 0;
    for (int f = measure_from; f <= measure_to; f++) begin
      for (int l = 0; l < LANES; l++) begin
        if (epoch.flits[f][64 * l + 62 +: 2] == KIND_ENTRY) begin
          entries++;
        end
      end
    end
    cycles = epoch_flit_cycle[measure_to] - epoch_flit_cycle[measure_from] + 1;
    note($sformatf("sustained workload: %0d entries in %0d cycles over windows 1 to %0d of %0d blocks",
                   entries, cycles, windows - 1, window_blocks));
    $display("FIGURE sustained_entries_per_kcycle %0d", (entries * 1000) / cycles);
    spills = 0;
    for (int s = 0; s < SLICES; s++) begin
      spills += spills_seen[s];
    end
    if (spills != 0) begin
      fail($sformatf("%0d messages spilled in the sustained workload, where no two blocks meet on a slot", spills));
    end
  endtask

  // traffic tasks

  function automatic void reset_counts();
    for (int r = 0; r < REGIONS; r++) begin
      count_now[r] = 1;
    end
  endfunction

  // one push of a block: every contributor's entries, each followed by its close
  function automatic void make_push(int unsigned block, int special_percent, int odd_percent);
    int contributors;
    int entries;
    int offsets[$];
    int offset;
    logic [31:0] value;
    contributors = count_now[region_of({block[17:0], 6'b0})];
    push_lanes.delete();
    for (int k = 0; k < 6; k++) begin
      offsets.push_back($urandom_range(0, BLOCK_INDICES - 1));
    end
    for (int c = 0; c < contributors; c++) begin
      if ($urandom_range(0, 99) < odd_percent) begin
        push_lanes.push_back(close(block, c));
        continue;
      end
      entries = $urandom_range(1, 10);
      for (int e = 0; e < entries; e++) begin
        offset = ($urandom_range(0, 2) == 0) ? offsets[$urandom_range(0, offsets.size() - 1)] : $urandom_range(0, BLOCK_INDICES - 1);
        value = ($urandom_range(0, 99) < special_percent) ? special_value() : normal_value();
        push_lanes.push_back(entry({block[17:0], 6'(offset)}, value));
      end
      push_lanes.push_back(close(block, c));
    end
    if ($urandom_range(0, 99) < odd_percent) begin
      push_lanes.push_back(entry({block[17:0], 6'($urandom_range(0, BLOCK_INDICES - 1))}, normal_value()));
    end
    if ($urandom_range(0, 99) < odd_percent) begin
      push_lanes.push_back(close(block, contributors));
    end
  endfunction

  // random pushes over a few slots and tags, six at a time, lane by lane
  function automatic void build_random(int pushes, int slot_first, int slot_count, int tags[$],
                                       int special_percent, int odd_percent);
    logic [63:0] active[6][$];
    logic [63:0] taken[$];
    int started;
    int live;
    int k;
    build_lanes.delete();
    started = 0;
    forever begin
      live = 0;
      for (int a = 0; a < 6; a++) begin
        if (active[a].size() == 0 && started < pushes) begin
          make_push(make_block($urandom_range(0, SLICES - 1), slot_first + $urandom_range(0, slot_count - 1),
                               tags[$urandom_range(0, tags.size() - 1)]), special_percent, odd_percent);
          active[a] = push_lanes;
          started++;
        end
        if (active[a].size() > 0) begin
          live++;
        end
      end
      if (live == 0) begin
        break;
      end
      k = $urandom_range(0, 5);
      while (active[k].size() == 0) begin
        k = (k + 1) % 6;
      end
      // copied out and back: Verilator 5.046 empties an element queue of an
      // array when pop_front is called on it through a variable index
      taken = active[k];
      build_lanes.push_back(taken.pop_front());
      active[k] = taken;
      if ($urandom_range(0, 9) == 0) begin
        build_lanes[build_lanes.size() - 1][61:56] = 6'($urandom_range(1, 63));
      end
      if ($urandom_range(0, 199) < 2) begin
        build_lanes.push_back({KIND_RESERVED, 30'($urandom), 32'($urandom)});
      end
      if ($urandom_range(0, 99) < 2) begin
        build_lanes.push_back(none_lane());
      end
    end
  endfunction

  // all 64 entries of a block from one contributor, then its close
  function automatic void full_block(int unsigned block, int contributor);
    for (int i = 0; i < BLOCK_INDICES; i++) begin
      build_lanes.push_back(entry({block[17:0], 6'(i)}, normal_value()));
    end
    build_lanes.push_back(close(block, contributor));
  endfunction

  // more places take effect at once, fewer as flits come back
  task automatic set_egress_credits(int places);
    if (places > egress_credits) begin
      egress_initial += places - egress_credits;
    end else begin
      egress_debt += egress_credits - places;
    end
    egress_credits = places;
  endtask

  // the last sum of an index on egress in this epoch
  function automatic bit egress_sum(logic [23:0] index, output logic [31:0] sum);
    int s;
    bit found;
    s = int'(slice_of(index));
    found = 1'b0;
    sum = 32'b0;
    foreach (epoch.egress_lanes[s][k]) begin
      if (epoch.egress_lanes[s][k][63:62] == OUT_ENTRY && epoch.egress_lanes[s][k][55:32] == index) begin
        sum = epoch.egress_lanes[s][k][31:0];
        found = 1'b1;
      end
    end
    return found;
  endfunction

  task automatic expect_sum(logic [23:0] index, logic [31:0] expected, string what);
    logic [31:0] sum;
    if (!egress_sum(index, sum)) begin
      fail($sformatf("%s: index %06h never leaves on egress", what, index));
    end else if (sum != expected) begin
      fail($sformatf("%s: index %06h sum %08h, expected %08h", what, index, sum, expected));
    end
  endtask

  // how many of the given messages left on the spill port in this epoch
  function automatic int spilled(logic [63:0] lanes[$]);
    int found;
    found = 0;
    foreach (lanes[k]) begin
      foreach (epoch.spill_lanes[slice_of(lane_index(lanes[k]))][m]) begin
        if (epoch.spill_lanes[slice_of(lane_index(lanes[k]))][m] == lanes[k]) begin
          found++;
          break;
        end
      end
    end
    return found;
  endfunction

  // entries that the egress shows for one block in this epoch
  function automatic int egress_entries(int unsigned block);
    int s;
    int found;
    s = int'(slice_of({block[17:0], 6'b0}));
    found = 0;
    foreach (epoch.egress_lanes[s][k]) begin
      if (epoch.egress_lanes[s][k][63:62] == OUT_ENTRY && block_of(epoch.egress_lanes[s][k][55:32]) == block) begin
        found++;
      end
    end
    return found;
  endfunction

  // Reset: credits outstanding on both links, a cut in mid-traffic with an
  // access in the first cycle after it, live slots, a cut in compaction, and
  // a reset in test mode on scan_clk.
  task automatic test_reset();
    logic [31:0] data;
    logic [511:0] stray;
    int unsigned blocks[$];
    int spills_before;
    int tags[$];
    tags = '{0, 1, 2};

    // credits outstanding on both links through a reset
    egress_hold = 1'b1;
    build_lanes.delete();
    for (int s = 0; s < SLICES; s++) begin
      blocks.push_back(make_block(s, 3, 0));
      full_block(blocks[s], 0);
    end
    send_lanes(build_lanes);
    drain(200);
    note($sformatf("before reset: sender holds %0d credits, egress receiver owes %0d", sender_balance(),
                   egress_return_due.size()));
    reset_engine(RESET_MIN_CYCLES, 1'b1);
    reset_counts();
    egress_hold = 1'b0;
    wait_cycle_after_reset(AHB_FIRST_CYCLE);
    ahb_write(ADDR_COUNT + 12'd8, 32'd2);
    ahb_expect(ADDR_COUNT + 12'd8, 32'd2, "COUNT_2 written in cycle 6 after reset");
    epoch.add_count(2, 2);
    count_now[2] = 2;
    wait_ready();
    build_lanes.delete();
    foreach (blocks[s]) begin
      full_block(blocks[s], 0);
    end
    send_lanes(build_lanes);
    drain();
    foreach (blocks[s]) begin
      if (egress_entries(blocks[s]) != BLOCK_INDICES) begin
        fail($sformatf("after reset, block %05h shows %0d of 64 entries", blocks[s], egress_entries(blocks[s])));
      end
    end

    // a reset in mid-traffic at a random point, then an AHB read and a flit in its first cycle
    set_all_counts(2);
    egress_delay_max = 6;
    spill_ready_percent = 70;
    build_random(120, 0, 6, tags, 3, 5);
    send_lanes(build_lanes);
    wait_cycles($urandom_range(40, 1200));
    for (int l = 0; l < LANES; l++) begin
      stray[64 * l +: 64] = entry(make_index(l, 60, 7, l), normal_value());
    end
    reset_engine(RESET_MIN_CYCLES, 1'b1, 1'b1, stray);
    reset_counts();
    ahb_check_timing = 1'b0;
    ahb_read(ADDR_COUNT + 12'd12, data);
    ahb_check_timing = 1'b1;
    if (data != 32'd1 && data != 32'd0) begin
      fail($sformatf("COUNT_3 reads %08h in the first cycle after reset, expected 1, or 0 if ignored", data));
    end
    wait_cycle_after_reset(AHB_FIRST_CYCLE);
    ahb_expect(ADDR_COUNT + 12'd12, 32'd1, "COUNT_3 read in cycle 6 after reset");
    wait_ready();
    egress_delay_max = 1;
    spill_ready_percent = 100;
    build_lanes.delete();
    for (int l = 0; l < LANES; l++) begin
      build_lanes.push_back(entry(make_index(l, 60, 7, l), normal_value()));
      build_lanes.push_back(close(make_block(l, 60, 7), 0));
    end
    send_lanes(build_lanes);
    drain();

    // a reset with a live block on every slot, then the same blocks again
    // must merge in full
    set_all_counts(2);
    blocks.delete();
    build_lanes.delete();
    for (int k = 0; k < SLICES * SLAB_SLOTS; k++) begin
      blocks.push_back(make_block(k % SLICES, k / SLICES, 3));
      for (int i = 0; i < 3; i++) begin
        build_lanes.push_back(entry({blocks[k][17:0], 6'(5 * i)}, normal_value()));
      end
      build_lanes.push_back(close(blocks[k], 0));
    end
    send_lanes(build_lanes);
    drain();
    reset_engine(RESET_MIN_CYCLES, 1'b0, 1'b1, stray);
    reset_counts();
    ahb_check_timing = 1'b0;
    ahb_write(ADDR_COUNT, 32'd2);
    ahb_check_timing = 1'b1;
    wait_cycle_after_reset(AHB_FIRST_CYCLE + 2);
    ahb_read(ADDR_COUNT, data);
    if (data != 32'd1 && data != 32'd2) begin
      fail($sformatf("COUNT_0 reads %08h after a write in the first cycle after reset", data));
    end
    wait_ready();
    set_all_counts(2);
    spills_before = spills_seen[0] + spills_seen[1] + spills_seen[2] + spills_seen[3]
             + spills_seen[4] + spills_seen[5] + spills_seen[6] + spills_seen[7];
    build_lanes.delete();
    for (int c = 0; c < 2; c++) begin
      foreach (blocks[k]) begin
        for (int i = 0; i < 3; i++) begin
          build_lanes.push_back(entry({blocks[k][17:0], 6'(5 * i + c)}, normal_value()));
        end
        build_lanes.push_back(close(blocks[k], c));
      end
    end
    send_lanes(build_lanes);
    drain();
    foreach (blocks[k]) begin
      if (egress_entries(blocks[k]) != 6) begin
        fail($sformatf("block %05h pushed again after a reset with live slots shows %0d of 6 entries",
                       blocks[k], egress_entries(blocks[k])));
      end
    end
    if (spills_seen[0] + spills_seen[1] + spills_seen[2] + spills_seen[3] + spills_seen[4] + spills_seen[5]
        + spills_seen[6] + spills_seen[7] != spills_before) begin
      fail("messages spilled when blocks were pushed again after a reset with live slots");
    end

    // a reset during compaction, with egress and the spill port held
    egress_hold = 1'b1;
    spill_hold = 1'b1;
    build_random(100, 0, 4, tags, 0, 10);
    send_lanes(build_lanes);
    wait_cycles($urandom_range(300, 700));
    reset_engine(RESET_MIN_CYCLES, 1'b1);
    reset_counts();
    egress_hold = 1'b0;
    spill_hold = 1'b0;
    wait_ready();
    build_random(100, 0, 4, tags, 0, 10);
    send_lanes(build_lanes);
    drain();

    // a reset and the init sequence on scan_clk, then traffic after a
    // reset under clk
    scan_clock_reset();
    build_random(40, 0, 4, tags, 0, 10);
    send_lanes(build_lanes);
    drain();
  endtask

  // Test mode with scan_en low clocks the engine from scan_clk and bypasses
  // the reset synchronizer, so a reset and the init sequence run on scan_clk
  // and the six ingress credits come on it, RESET_SYNC_EDGES edges earlier
  // than through the synchronizer. The engine must then be reset under clk.
  task automatic scan_clock_reset();
    int first;
    int pulses;
    int last;
    drain();
    scan_clock_run = 1'b1;
    @(negedge scan_clk);
    test_mode = 1'b1;
    rst_n = 1'b0;
    for (int n = 1; n <= RESET_MIN_CYCLES; n++) begin
      @(negedge scan_clk);
      if (n >= RESET_SETTLE_EDGES && (egr_valid || spl_valid || ing_credit)) begin
        fail($sformatf("in reset on scan_clk: egr_valid %b, spl_valid %b, ing_credit %b", egr_valid, spl_valid, ing_credit));
      end
    end
    rst_n = 1'b1;
    first = -1;
    pulses = 0;
    last = -1;
    for (int n = 1; n <= FIRST_CREDIT_LATEST + 20; n++) begin
      @(negedge scan_clk);
      if (egr_valid || spl_valid) begin
        fail($sformatf("egr_valid %b, spl_valid %b after a reset on scan_clk", egr_valid, spl_valid));
      end
      if (ing_credit) begin
        if (first < 0) begin
          first = n;
        end else if (n != last + 1) begin
          fail($sformatf("ingress credit in scan_clk cycle %0d, not right after the one in cycle %0d", n, last));
        end
        pulses++;
        last = n;
      end
    end
    note($sformatf("test mode: %0d ingress credits on scan_clk, the first in cycle %0d after reset", pulses, first));
    if (pulses != INGRESS_CREDITS) begin
      fail($sformatf("%0d ingress credits after a reset on scan_clk, expected %0d", pulses, INGRESS_CREDITS));
    end else if (first < FIRST_CREDIT_EARLIEST - RESET_SYNC_EDGES || first > FIRST_CREDIT_LATEST - RESET_SYNC_EDGES) begin
      fail($sformatf("first ingress credit in scan_clk cycle %0d after reset, outside cycles %0d to %0d", first,
                     FIRST_CREDIT_EARLIEST - RESET_SYNC_EDGES, FIRST_CREDIT_LATEST - RESET_SYNC_EDGES));
    end
    rst_n = 1'b0;
    @(negedge clk);
    test_mode = 1'b0;
    scan_clock_run = 1'b0;
    reset_engine(RESET_MIN_CYCLES, 1'b0);
    reset_counts();
    wait_ready();
  endtask

  // Spills: blocks that differ above the slot bits, both lanes at once,
  // late entries, close order, count changes, spill back-pressure and the
  // round robin across slices.
  task automatic test_spill();
    int unsigned a;
    int unsigned b;
    int unsigned c;
    int unsigned d;
    int unsigned e;
    int unsigned blk;
    logic [63:0] lanes[$];
    logic [63:0] late[$];
    int base;
    int tags[$];
    set_all_counts(2);

    // two blocks that differ only above the slot bits
    for (int t = 0; t < 3; t++) begin
      a = make_block(2, 5 + t, 0);
      b = make_block(2, 5 + t, (t == 0) ? 1 : (t == 1) ? 8 : 256);
      lanes.delete();
      for (int i = 0; i < 10; i++) begin
        lanes.push_back(entry({a[17:0], 6'(6 * i)}, normal_value()));
      end
      lanes.push_back(close(a, 0));
      late.delete();
      for (int i = 0; i < 10; i++) begin
        late.push_back(entry({b[17:0], 6'(6 * i)}, normal_value()));
      end
      late.push_back(close(b, 0));
      lanes = {lanes, late};
      lanes.push_back(close(a, 1));
      send_lanes(lanes);
      drain();
      if (spilled(late) != 11) begin
        fail($sformatf("block %05h on the slot of live block %05h: %0d of 11 messages spilled", b, a, spilled(late)));
      end
      if (egress_entries(a) != 10) begin
        fail($sformatf("block %05h shows %0d of 10 entries beside block %05h", a, egress_entries(a), b));
      end
      lanes.delete();
      for (int i = 0; i < 10; i++) begin
        lanes.push_back(entry({b[17:0], 6'(6 * i + 1)}, normal_value()));
      end
      lanes.push_back(close(b, 0));
      lanes.push_back(close(b, 1));
      send_lanes(lanes);
      drain();
    end

    // both lanes spilling in one cycle, against the counter
    clear_counters();
    c = make_block(4, 9, 0);
    d = make_block(4, 9, 1);
    lanes.delete();
    for (int i = 0; i < 3; i++) begin
      lanes.push_back(entry({c[17:0], 6'(i)}, normal_value()));
    end
    lanes.push_back(close(c, 0));
    send_lanes(lanes);
    drain(30);
    late.delete();
    for (int p = 0; p < 8; p++) begin
      logic [511:0] flit;
      for (int l = 0; l < LANES; l++) begin
        flit[64 * l +: 64] = none_lane();
      end
      flit[63:0] = entry({d[17:0], 2'(p), 1'b0, 3'(p)}, normal_value());
      flit[127:64] = entry({d[17:0], 2'(p + 1), 1'b1, 3'(p + 3)}, normal_value());
      late.push_back(flit[63:0]);
      late.push_back(flit[127:64]);
      send_flit(flit, cycle + 12 * p);
    end
    for (int p = 0; p < 2; p++) begin
      logic [511:0] flit;
      for (int l = 0; l < LANES; l++) begin
        flit[64 * l +: 64] = none_lane();
      end
      flit[63:0] = close(d, 2 * p);
      flit[127:64] = close(d, 2 * p + 1);
      late.push_back(flit[63:0]);
      late.push_back(flit[127:64]);
      send_flit(flit, cycle + 100 + 12 * p);
    end
    drain(40);
    send_lanes('{close(c, 1)});
    drain();
    if (spilled(late) != 20) begin
      fail($sformatf("%0d of 20 paired messages spilled", spilled(late)));
    end
    for (int s = 0; s < SLICES; s++) begin
      ahb_expect(ADDR_SPILL_COUNT + 12'(4 * s), 32'(spills_seen[s] - spills_at_clear[s]),
                 $sformatf("SPILL_COUNT_%0d after paired spills", s));
    end

    // late entries and a late close of a finished block held on its slot
    egress_hold = 1'b1;
    e = make_block(6, 20, 0);
    build_lanes.delete();
    full_block(e, 0);
    build_lanes.push_back(close(e, 1));
    send_lanes(build_lanes);
    drain(60);
    late.delete();
    for (int i = 0; i < 5; i++) begin
      late.push_back(entry({e[17:0], 6'(7 * i)}, normal_value()));
    end
    late.push_back(close(e, 2));
    send_lanes(late);
    drain(60);
    if (spilled(late) != 6) begin
      fail($sformatf("%0d of 6 late messages of finished block %05h spilled", spilled(late), e));
    end
    egress_hold = 1'b0;
    drain();

    // One message a cycle for a slot across the end of its compaction: the
    // first ones spill, and once the slot is free the rest open a new block.
    for (int variant = 0; variant < 4; variant++) begin
      int unsigned next_block;
      blk = make_block(5, 24 + variant, 0);
      next_block = (variant < 2) ? blk : make_block(5, 24 + variant, 1);
      build_lanes.delete();
      full_block(blk, 0);
      build_lanes.push_back(close(blk, 1));
      send_lanes(build_lanes);
      for (int k = 0; k < 160; k++) begin
        logic [511:0] flit;
        for (int l = 0; l < LANES; l++) begin
          flit[64 * l +: 64] = none_lane();
        end
        flit[64 * (k % LANES) +: 64] = (variant % 2 == 1 && k % 5 == 4) ? close(next_block, 8 + k)
                                     : entry({next_block[17:0], 6'(k % BLOCK_INDICES)}, normal_value());
        send_flit(flit);
      end
      drain();
      send_lanes('{close(next_block, 0), close(next_block, 1)});
      drain();
    end

    // close order
    lanes.delete();
    blk = make_block(1, 30, 0);
    lanes.push_back(close(blk, 0));
    for (int i = 0; i < 5; i++) begin
      lanes.push_back(entry({blk[17:0], 6'(9 * i)}, normal_value()));
    end
    lanes.push_back(close(blk, 1));
    blk = make_block(3, 31, 0);
    lanes.push_back(close(blk, 0));
    lanes.push_back(close(blk, 1));
    blk = make_block(5, 32, 0);
    for (int i = 0; i < 6; i++) begin
      lanes.push_back(entry({blk[17:0], 6'(63 - i)}, normal_value()));
    end
    lanes.push_back(close(blk, 0));
    lanes.push_back(close(blk, 1));
    blk = make_block(7, 33, 0);
    lanes.push_back(entry({blk[17:0], 6'(1)}, normal_value()));
    lanes.push_back(close(blk, 0));
    lanes.push_back(entry({blk[17:0], 6'(2)}, normal_value()));
    lanes.push_back(entry({blk[17:0], 6'(1)}, normal_value()));
    lanes.push_back(close(blk, 1));
    lanes.push_back(entry({blk[17:0], 6'(3)}, normal_value()));
    lanes.push_back(close(blk, 2));
    send_lanes(lanes);
    drain();
    if (egress_entries(make_block(3, 31, 0)) != 0) begin
      fail("a block of closes only shows entries");
    end

    // lowering a count completes a block at its next close
    blk = make_block(0, 34, 32);
    set_count(1, 3);
    lanes.delete();
    for (int i = 0; i < 4; i++) begin
      lanes.push_back(entry({blk[17:0], 6'(i)}, normal_value()));
    end
    lanes.push_back(close(blk, 0));
    lanes.push_back(close(blk, 1));
    send_lanes(lanes);
    drain();
    set_count(1, 2);
    lanes.delete();
    lanes.push_back(entry({blk[17:0], 6'(10)}, normal_value()));
    lanes.push_back(close(blk, 2));
    lanes.push_back(entry({blk[17:0], 6'(11)}, normal_value()));
    send_lanes(lanes);
    drain();
    if (egress_entries(blk) != 5) begin
      fail($sformatf("block %05h after its count was lowered shows %0d of 5 entries", blk, egress_entries(blk)));
    end
    set_count(1, 255);
    lanes.delete();
    blk = make_block(1, 34, 32);
    for (int k = 0; k < 254; k++) begin
      lanes.push_back(close(blk, k % 64));
    end
    lanes.push_back(entry({blk[17:0], 6'(4)}, normal_value()));
    lanes.push_back(close(blk, 1));
    send_lanes(lanes);
    drain();

    // Closes of another block on every slot right behind the blocks that
    // complete there. Those that reach the slot lookup before the compactor
    // has freed the slot must spill, and the later ones open the new block.
    build_lanes.delete();
    for (int k = 0; k < SLAB_SLOTS * SLICES; k++) begin
      for (int i = 0; i < 3; i++) begin
        build_lanes.push_back(entry(make_index(k % SLICES, k / SLICES, 12, 20 * i + k % SLICES), normal_value()));
      end
      build_lanes.push_back(close(make_block(k % SLICES, k / SLICES, 12), 0));
      build_lanes.push_back(close(make_block(k % SLICES, k / SLICES, 12), 1));
    end
    for (int k = 0; k < SLAB_SLOTS * SLICES; k++) begin
      build_lanes.push_back(close(make_block(k % SLICES, k / SLICES, 13), 0));
      build_lanes.push_back(close(make_block(k % SLICES, k / SLICES, 13), 1));
    end
    send_lanes(build_lanes);
    drain();

    // Close counts up to 24 on every slot, with the closes of a slice in
    // pairs that go out in one dispatch, then one at a time, so that every
    // row's count is written from lane 1 and then from lane 0. Four slots take
    // turns, so that each lookup reads the count from its row and not from
    // the write of the cycle before.
    set_count(1, 24);
    for (int variant = 0; variant < 2; variant++) begin
      // flits in turn: an entry for each slice, then 24 flits of closes
      build_lanes.delete();
      for (int k = 0; k < SLAB_SLOTS * 25 * LANES; k++) begin
        int x;
        int step;
        int l;
        x = 4 * (k / (100 * LANES)) + (k / LANES) % 4;
        step = (k / (4 * LANES)) % 25;
        l = k % LANES;
        if (step == 0) begin
          build_lanes.push_back(entry(make_index(l, x, 32 + variant, x % BLOCK_INDICES), normal_value()));
        end else if (variant == 0) begin
          build_lanes.push_back(close(make_block(l / 2 + 4 * ((step - 1) % 2), x, 32), 2 * ((step - 1) / 2) + l % 2));
        end else begin
          build_lanes.push_back(close(make_block(l, x, 33), step - 1));
        end
      end
      send_lanes(build_lanes);
      drain();
    end
    set_count(1, 2);

    // spill back-pressure: the spill FIFO fills and dispatch waits
    spill_hold = 1'b1;
    a = make_block(0, 40, 0);
    b = make_block(0, 40, 1);
    build_lanes.delete();
    build_lanes.push_back(close(a, 0));
    for (int i = 0; i < 40; i++) begin
      build_lanes.push_back(entry({b[17:0], 6'(i)}, normal_value()));
    end
    for (int s = 1; s < SLICES; s++) begin
      full_block(make_block(s, 40, 0), 0);
      build_lanes.push_back(close(make_block(s, 40, 0), 1));
    end
    build_lanes.push_back(close(a, 1));
    send_lanes(build_lanes);
    wait_cycles(500);
    spill_hold = 1'b0;
    drain();

    // Round robin on the spill port. Every slice spills 24 entries while the
    // port is held, and once it opens every receive buffer stays full, so
    // the slices must take turns in order, each after the one served last.
    // The first three words were granted into the output stage while the
    // port was held, perhaps before every slice had a word waiting.
    spill_hold = 1'b1;
    build_lanes.delete();
    for (int s = 0; s < SLICES; s++) begin
      build_lanes.push_back(entry(make_index(s, 41, 0, s), normal_value()));
    end
    for (int k = 0; k < 24 * SLICES; k++) begin
      build_lanes.push_back(entry(make_index(k % SLICES, 41, 1, (k / SLICES + k % SLICES) % BLOCK_INDICES), normal_value()));
    end
    send_lanes(build_lanes);
    wait_cycles(400);
    spill_order.delete();
    spill_hold = 1'b0;
    drain();
    check_round_robin(24);
    build_lanes.delete();
    for (int s = 0; s < SLICES; s++) begin
      build_lanes.push_back(close(make_block(s, 41, 0), 0));
      build_lanes.push_back(close(make_block(s, 41, 0), 1));
    end
    send_lanes(build_lanes);
    drain();

    // random ready on the spill port
    spill_ready_percent = 25;
    tags = '{0, 1, 2, 3};
    build_random(80, 44, 3, tags, 0, 10);
    send_lanes(build_lanes);
    drain();
    spill_ready_percent = 100;
  endtask

  // Slice order of the words taken on the spill port since spill_order was
  // emptied, each slice with the given number of words. From the fourth word
  // on, while at least three slices have words left, each word must come
  // from the next slice after the one before that still has words left.
  function automatic void check_round_robin(int words);
    int left[SLICES];
    int expected;
    int active;
    for (int s = 0; s < SLICES; s++) begin
      left[s] = words;
    end
    if (spill_order.size() != SLICES * words) begin
      fail($sformatf("%0d words on the spill port, expected %0d", spill_order.size(), SLICES * words));
      return;
    end
    foreach (spill_order[k]) begin
      active = 0;
      for (int s = 0; s < SLICES; s++) begin
        active += (left[s] > 0);
      end
      if (k >= 3 && active >= 3) begin
        expected = (spill_order[k - 1] + 1) % SLICES;
        while (left[expected] == 0) begin
          expected = (expected + 1) % SLICES;
        end
        if (spill_order[k] != expected) begin
          fail($sformatf("spill word %0d from slice %0d after slice %0d, expected slice %0d in round robin",
                         k, spill_order[k], spill_order[k - 1], expected));
          return;
        end
      end
      left[spill_order[k]]--;
    end
  endfunction

  // Flush: at rest, every slot from each lane, in traffic, in compaction, a
  // stranded slot, a FLUSH write without its bit, and two markers in flight
  task automatic test_flush();
    int unsigned blk;
    int unsigned other;
    int forced_before;
    int tags[$];
    logic [63:0] lanes[$];
    set_all_counts(2);

    // live slots flushed at rest
    build_lanes.delete();
    for (int s = 0; s < SLICES; s++) begin
      blk = make_block(s, 12, 0);
      for (int i = 0; i < 8; i++) begin
        build_lanes.push_back(entry({blk[17:0], 6'(8 * i + s)}, normal_value()));
      end
      build_lanes.push_back(close(blk, 0));
    end
    send_lanes(build_lanes);
    drain();
    forced_before = forced_blocks_seen;
    flush_engine();
    drain();
    if (forced_blocks_seen - forced_before != SLICES) begin
      fail($sformatf("flush at rest forced %0d of %0d live blocks", forced_blocks_seen - forced_before, SLICES));
    end

    // Every slot of every slice live, with a spill on each, then a flush.
    // A flit gives four slices two entries each on neighbouring banks, which
    // go out in one dispatch, so that each slot is opened from lane 0 in one
    // round and from lane 1 in the other. Then every slot takes a close and
    // an entry of another block, which must spill.
    for (int round = 0; round < 2; round++) begin
      build_lanes.delete();
      for (int k = 0; k < SLAB_SLOTS / 2 * SLICES; k++) begin
        int x;
        int s;
        int older;
        int younger;
        x = k / SLICES;
        s = k % SLICES;
        older = (round == 0) ? x : x + SLAB_SLOTS / 2;
        younger = (round == 0) ? x + SLAB_SLOTS / 2 : x;
        build_lanes.push_back(entry(make_index(s, older, 4, 16 * (x % 4) + (2 * x) % 8), normal_value()));
        build_lanes.push_back(entry(make_index(s, younger, 4, 16 * (x % 4) + (2 * x) % 8 + 1), normal_value()));
      end
      send_lanes(build_lanes);
      build_lanes.delete();
      for (int k = 0; k < SLAB_SLOTS * 2 * SLICES; k++) begin
        int x;
        int s;
        x = k / (2 * SLICES);
        s = k % SLICES;
        if (k % (2 * SLICES) < SLICES) begin
          build_lanes.push_back(close(make_block(s, x, 4), 0));
        end else begin
          build_lanes.push_back(entry(make_index(s, x, 5 + round, s), normal_value()));
        end
      end
      send_lanes(build_lanes);
      drain();
      forced_before = forced_blocks_seen;
      flush_engine();
      drain();
      if (forced_blocks_seen - forced_before != SLICES * SLAB_SLOTS) begin
        fail($sformatf("flush with every slot live forced %0d of %0d blocks", forced_blocks_seen - forced_before,
                       SLICES * SLAB_SLOTS));
      end
    end

    // A marker in lane 1 beside a message in lane 0, on every slot. Two
    // entries on one word wait for the word rule, and the FLUSH write is timed
    // so that its marker joins the second entry in each slice's dispatch
    // window. The idle engine moves a flit from the ingress buffer two cycles
    // after it was sent and a marker three cycles after the FLUSH address
    // phase, so the marker follows the second flit by one cycle.
    foreach (all_slots[x]) begin
      longint start;
      logic [511:0] flit;
      drain(20);
      start = cycle + 4;
      for (int half = 0; half < 2; half++) begin
        for (int k = 0; k < 4; k++) begin
          flit[128 * k +: 64] = entry(make_index(4 * half + k, x, 10, 16 * k + x % 8), normal_value());
          flit[128 * k + 64 +: 64] = entry(make_index(4 * half + k, x, 10, 16 * k + x % 8 + 8), normal_value());
        end
        send_flit(flit, start + half);
      end
      forced_before = forced_blocks_seen;
      flush_engine(start + 1);
      drain(20);
      if (forced_blocks_seen - forced_before != SLICES) begin
        fail($sformatf("marker beside entries on slot %0d forced %0d of %0d blocks", x, forced_blocks_seen - forced_before,
                       SLICES));
      end
    end

    // the same blocks again start from zero
    build_lanes.delete();
    for (int s = 0; s < SLICES; s++) begin
      blk = make_block(s, 12, 0);
      for (int i = 0; i < 8; i++) begin
        build_lanes.push_back(entry({blk[17:0], 6'(8 * i + s)}, normal_value()));
      end
      build_lanes.push_back(close(blk, 0));
      build_lanes.push_back(close(blk, 1));
    end
    send_lanes(build_lanes);
    drain();

    // flush during traffic
    tags = '{0, 1};
    build_random(70, 12, 4, tags, 2, 5);
    send_lanes(build_lanes);
    wait_cycles($urandom_range(60, 300));
    flush_engine();
    wait_sent();
    build_random(40, 12, 4, tags, 2, 5);
    send_lanes(build_lanes);
    drain();

    // entries in each cycle around the marker, then new blocks on the same slots
    build_lanes.delete();
    for (int s = 0; s < SLICES; s++) begin
      build_lanes.push_back(close(make_block(s, 13, 0), 0));
    end
    send_lanes(build_lanes);
    drain();
    for (int k = 0; k < 48; k++) begin
      logic [511:0] flit;
      for (int l = 0; l < LANES; l++) begin
        flit[64 * l +: 64] = entry(make_index(l, 13, 0, k), normal_value());
      end
      send_flit(flit);
    end
    wait_cycles(14);
    flush_engine();
    drain();
    build_lanes.delete();
    for (int s = 0; s < SLICES; s++) begin
      blk = make_block(s, 13, 0);
      for (int i = 0; i < 16; i++) begin
        build_lanes.push_back(entry({blk[17:0], 6'(4 * i + 1)}, normal_value()));
      end
      build_lanes.push_back(close(blk, 0));
      build_lanes.push_back(close(blk, 1));
    end
    send_lanes(build_lanes);
    drain();

    // flush during compaction
    egress_hold = 1'b1;
    build_lanes.delete();
    for (int s = 0; s < SLICES; s++) begin
      full_block(make_block(s, 14, 0), 0);
      build_lanes.push_back(close(make_block(s, 14, 0), 1));
      blk = make_block(s, 15, 0);
      for (int i = 0; i < 5; i++) begin
        build_lanes.push_back(entry({blk[17:0], 6'(3 * i)}, normal_value()));
      end
      build_lanes.push_back(close(blk, 0));
    end
    send_lanes(build_lanes);
    drain(60);
    flush_engine();
    wait_cycles(50);
    egress_hold = 1'b0;
    drain();
    build_lanes.delete();
    for (int s = 0; s < SLICES; s++) begin
      full_block(make_block(s, 14, 1), 0);
      build_lanes.push_back(close(make_block(s, 14, 1), 1));
      blk = make_block(s, 15, 0);
      for (int i = 0; i < 5; i++) begin
        build_lanes.push_back(entry({blk[17:0], 6'(3 * i)}, normal_value()));
      end
      build_lanes.push_back(close(blk, 0));
      build_lanes.push_back(close(blk, 1));
    end
    send_lanes(build_lanes);
    drain();

    // Flushes while dispatch waits for spill credits, so that the marker
    // meets allocating and spilling messages in one dispatch pair
    for (int r = 0; r < 6; r++) begin
      build_random(24, 56, 3, tags, 0, 10);
      send_lanes(build_lanes);
      wait_cycles($urandom_range(10, 40));
      flush_under_spill_hold($urandom_range(20, 80));
      drain();
    end
    flush_engine();
    drain();

    // a block whose closes spilled strands its slot until a flush
    blk = make_block(2, 50, 0);
    other = make_block(2, 50, 1);
    lanes.delete();
    for (int i = 0; i < 3; i++) begin
      lanes.push_back(entry({blk[17:0], 6'(i)}, normal_value()));
    end
    lanes.push_back(close(blk, 0));
    lanes.push_back(close(other, 0));
    lanes.push_back(close(other, 1));
    lanes.push_back(close(blk, 1));
    send_lanes(lanes);
    drain();
    lanes.delete();
    for (int i = 0; i < 4; i++) begin
      lanes.push_back(entry({other[17:0], 6'(i)}, normal_value()));
    end
    send_lanes(lanes);
    drain();
    forced_before = forced_blocks_seen;
    flush_engine();
    drain();
    if (forced_blocks_seen - forced_before != 1) begin
      fail($sformatf("flush after stranded block %05h forced %0d blocks", other, forced_blocks_seen - forced_before));
    end

    // a FLUSH write without bit 0 inserts no marker
    blk = make_block(3, 51, 0);
    lanes.delete();
    lanes.push_back(entry({blk[17:0], 6'(9)}, normal_value()));
    lanes.push_back(close(blk, 0));
    send_lanes(lanes);
    drain();
    ahb_write(ADDR_FLUSH, 32'hFFFF_FFFE);
    wait_cycles(60);
    send_lanes('{close(blk, 1)});
    drain();

    // two flushes back to back
    build_lanes.delete();
    for (int s = 0; s < SLICES; s++) begin
      build_lanes.push_back(entry(make_index(s, 52, 0, s), normal_value()));
      build_lanes.push_back(close(make_block(s, 52, 0), 0));
    end
    send_lanes(build_lanes);
    drain();
    flush_engine();
    flush_engine();
    drain();

    // Two markers in flight. FLUSH writes fall into a stream of entries for
    // free slots, so that a slice takes a marker, then new blocks, then the
    // second marker a few cycles later. The older marker must leave the slots
    // that the younger one has forced until the younger one has passed W.
    // Each flit takes lower slots than the one before, because the compactor
    // serves the lowest ready slot first, and the block opened just ahead of
    // the younger marker is then the first one read. The same slots are used
    // again in each round, so a late write would also show in the next block.
    for (int round = 0; round < flush_pair_rounds; round++) begin
      build_lanes.delete();
      for (int k = 0; k < 20 * LANES; k++) begin
        build_lanes.push_back(entry(make_index(k % LANES, 19 - k / LANES, round % 3, $urandom_range(0, BLOCK_INDICES - 1)),
                                    normal_value()));
      end
      send_lanes(build_lanes);
      wait_cycles(2 + round % 4);
      flush_pair(round % 5);
      drain();
      flush_engine();
      drain();
    end
  endtask

  // one or two flits at exact times into an idle engine
  task automatic timed_pair(logic [63:0] first[$], logic [63:0] second[$], int gap);
    longint start;
    drain(20);
    start = cycle + 3;
    if (gap == 0) begin
      send_lanes({first, second}, start);
    end else begin
      send_lanes(first, start);
      send_lanes(second, start + gap);
    end
    wait_sent();
    wait_cycles(16);
  endtask

  // Order: the +2^24/-2^24 case, an entry held by the bank rule just ahead
  // of its block's last close, and repeated indices at every gap
  task automatic test_order();
    int unsigned blk;
    logic [63:0] first[$];
    logic [23:0] index;

    // +2^24 then -2^24 after 1.0 gives 0.0, the other order 1.0
    blk = make_block(1, 3, 0);
    send_lanes('{entry({blk[17:0], 6'd5}, 32'h3F800000), entry({blk[17:0], 6'd5}, 32'h4B800000),
                 entry({blk[17:0], 6'd5}, 32'hCB800000), entry({blk[17:0], 6'd6}, 32'h3F800000),
                 entry({blk[17:0], 6'd6}, 32'hCB800000), entry({blk[17:0], 6'd6}, 32'h4B800000),
                 close(blk, 0)});
    blk = make_block(2, 3, 0);
    send_lanes('{entry({blk[17:0], 6'd13}, 32'h3F800000), entry(make_index(3, 3, 0, 1), normal_value())});
    send_lanes('{entry(make_index(4, 3, 0, 1), normal_value()), entry({blk[17:0], 6'd13}, 32'h4B800000)});
    send_lanes('{entry({blk[17:0], 6'd13}, 32'hCB800000), close(blk, 0), close(make_block(3, 3, 0), 0),
                 close(make_block(4, 3, 0), 0)});
    drain();
    expect_sum(make_index(1, 3, 0, 5), 32'h00000000, "1.0 + 2^24 - 2^24 in one flit");
    expect_sum(make_index(1, 3, 0, 6), 32'h3F800000, "1.0 - 2^24 + 2^24 in one flit");
    expect_sum(make_index(2, 3, 0, 13), 32'h00000000, "1.0 + 2^24 - 2^24 over three flits");

    // an entry held by the bank or word rule just ahead of its block's last close
    for (int g = 0; g < 8; g++) begin
      blk = make_block(g, 8 + g, 1);
      timed_pair('{entry({blk[17:0], 6'd5}, normal_value())},
                 '{entry({blk[17:0], 6'd21}, normal_value()), close(blk, 0)}, g);
      blk = make_block(g, 16 + g, 1);
      timed_pair('{entry({blk[17:0], 6'd5}, normal_value())},
                 '{entry({blk[17:0], 6'd13}, normal_value()), close(blk, 0)}, g);
    end
    drain();
    for (int g = 0; g < 8; g++) begin
      if (egress_entries(make_block(g, 8 + g, 1)) != 2) begin
        fail($sformatf("bank rule at gap %0d: block %05h shows %0d of 2 entries", g, make_block(g, 8 + g, 1),
                       egress_entries(make_block(g, 8 + g, 1))));
      end
      if (egress_entries(make_block(g, 16 + g, 1)) != 2) begin
        fail($sformatf("word rule at gap %0d: block %05h shows %0d of 2 entries", g, make_block(g, 16 + g, 1),
                       egress_entries(make_block(g, 16 + g, 1))));
      end
    end

    // one index many times in back-to-back flits
    blk = make_block(6, 41, 2);
    index = {blk[17:0], 6'd33};
    first.delete();
    for (int k = 0; k < 24; k++) begin
      first.push_back(entry(index, normal_value()));
    end
    send_lanes(first);
    send_lanes('{close(blk, 0)});
    drain();
  endtask

  // Gaps: repeated indices and the two halves of one word at every gap from
  // 0 to 6 cycles, each entry in lane 0 or lane 1 of its dispatch, and chains
  // that forward the whole word
  task automatic test_gaps();
    int unsigned blk;
    logic [63:0] closes[$];
    logic [63:0] first[$];
    logic [63:0] second[$];
    int case_number;
    case_number = 0;
    for (int half = 0; half < 2; half++) begin
      for (int g = 0; g < 7; g++) begin
        for (int placement = 0; placement < 4; placement++) begin
          blk = make_block(case_number % SLICES, 24 + case_number / SLICES, 2);
          first.delete();
          second.delete();
          if (placement[0]) begin
            first.push_back(entry({blk[17:0], 6'd37}, normal_value()));
          end
          first.push_back(entry({blk[17:0], 6'd2}, normal_value()));
          if (placement[1]) begin
            second.push_back(entry({blk[17:0], 6'd52}, normal_value()));
          end
          second.push_back(entry({blk[17:0], half ? 6'd10 : 6'd2}, normal_value()));
          timed_pair(first, second, g);
          closes.push_back(close(blk, 0));
          case_number++;
        end
      end
    end

    // chains that forward the whole word at gaps of three and four
    for (int g = 3; g < 5; g++) begin
      longint start;
      blk = make_block(g, 40, 2);
      drain(20);
      start = cycle + 3;
      for (int k = 0; k < 6; k++) begin
        send_lanes('{entry({blk[17:0], (k % 2 == 1) ? 6'd10 : 6'd2}, normal_value())}, start + g * k);
      end
      wait_sent();
      closes.push_back(close(blk, 0));
    end

    // one entry a cycle on each half of a word in turn, across lanes
    for (int g = 1; g < 7; g++) begin
      longint start;
      blk = make_block(g, 42, 2);
      drain(20);
      start = cycle + 3;
      for (int k = 0; k < 8; k++) begin
        logic [63:0] lanes[$];
        lanes.delete();
        if (k % 3 == 1) begin
          lanes.push_back(entry({blk[17:0], 6'(40 + k)}, normal_value()));
        end
        lanes.push_back(entry({blk[17:0], (k % 2 == 1) ? 6'd14 : 6'd6}, normal_value()));
        send_lanes(lanes, start + g * k);
      end
      wait_sent();
      closes.push_back(close(blk, 0));
    end
    send_lanes(closes);
    drain();
  endtask

  // AHB map, error responses, pipelined transfers and the counters
  task automatic test_ahb();
    logic [31:0] data;
    logic [31:0] values[REGIONS];
    logic [11:0] unmapped[$];
    int unsigned blk;
    ahb_request_t item;

    // values after reset
    for (int r = 0; r < REGIONS; r++) begin
      ahb_expect(ADDR_COUNT + 12'(4 * r), 32'd1, "COUNT after reset");
    end
    ahb_expect(ADDR_FLUSH, 32'd0, "FLUSH reads zero");
    ahb_expect(ADDR_STATUS, 32'h0001FF01, "STATUS at rest");
    for (int s = 0; s < SLICES; s++) begin
      ahb_expect(ADDR_SPILL_COUNT + 12'(4 * s), 32'd0, "SPILL_COUNT after reset");
      ahb_expect(ADDR_DISPATCH_STALL + 12'(4 * s), 32'd0, "DISPATCH_STALL after reset");
    end
    ahb_expect(ADDR_INGRESS_STALL, 32'd0, "INGRESS_STALL after reset");
    ahb_expect(ADDR_EGRESS_STALL, 32'd0, "EGRESS_STALL after reset");
    ahb_expect(ADDR_RESERVED_KIND, 32'd0, "RESERVED_KIND after reset");

    // idle bits while slices 1, 4 and 6 hold a live block
    send_lanes('{entry(make_index(1, 20, 0, 3), normal_value()), entry(make_index(4, 20, 0, 5), normal_value()),
                 entry(make_index(6, 21, 0, 7), normal_value())});
    drain();
    ahb_expect(ADDR_STATUS, 32'h0001AD01, "STATUS with live blocks in slices 1, 4 and 6");
    send_lanes('{close(make_block(1, 20, 0), 0), close(make_block(4, 20, 0), 0), close(make_block(6, 21, 0), 0)});
    drain();
    ahb_expect(ADDR_STATUS, 32'h0001FF01, "STATUS after those blocks closed");

    // count table, every region
    drain(20);
    for (int r = 0; r < REGIONS; r++) begin
      values[r] = 32'($urandom_range(1, 255));
      ahb_write(ADDR_COUNT + 12'(4 * r), values[r]);
      epoch.add_count(r, int'(values[r]));
      count_now[r] = int'(values[r]);
    end
    for (int r = 0; r < REGIONS; r++) begin
      ahb_expect(ADDR_COUNT + 12'(4 * r), values[r], "COUNT read back");
    end

    // a zero count is refused
    ahb_write(ADDR_COUNT + 12'd12, 32'd0, 1'b1);
    ahb_expect(ADDR_COUNT + 12'd12, values[3], "COUNT_3 after a refused zero");

    // sizes other than a word
    for (int size = 0; size < 8; size++) begin
      if (size == 2) begin
        continue;
      end
      ahb_requests.delete();
      item = ahb_item(1'b1, ADDR_COUNT + 12'd4, 32'd77);
      item.size = 3'(size);
      ahb_requests.push_back(item);
      item = ahb_item(1'b0, ADDR_COUNT + 12'd4, 32'd0);
      item.size = 3'(size);
      ahb_requests.push_back(item);
      ahb_execute();
      if (ahb_responses.size() != 2 || !ahb_responses[0].error || !ahb_responses[1].error) begin
        fail($sformatf("transfers of size %0d not refused", size));
      end
    end
    ahb_expect(ADDR_COUNT + 12'd4, values[1], "COUNT_1 after refused sizes");

    // unaligned and unmapped addresses, and writes to read-only registers
    for (int offset = 1; offset < 4; offset++) begin
      ahb_write(ADDR_COUNT + 12'd8 + 12'(offset), 32'd55, 1'b1);
      ahb_read(ADDR_COUNT + 12'd8 + 12'(offset), data, 1'b1);
    end
    ahb_expect(ADDR_COUNT + 12'd8, values[2], "COUNT_2 after unaligned writes");
    unmapped = '{12'h048, 12'h04C, 12'h060, 12'h07C, 12'h0CC, 12'h0D0, 12'h0FC, 12'h100, 12'h400, 12'h800, 12'hFFC};
    foreach (unmapped[k]) begin
      ahb_write(unmapped[k], 32'd1, 1'b1);
      ahb_read(unmapped[k], data, 1'b1);
    end
    ahb_write(ADDR_STATUS, 32'hFFFFFFFF, 1'b1);
    ahb_expect(ADDR_STATUS, 32'h0001FF01, "STATUS after a refused write");

    // back-to-back transfers, an error in the middle, a burst and idle cycles
    ahb_requests.delete();
    ahb_requests.push_back(ahb_item(1'b1, ADDR_COUNT + 12'd16, 32'd9));
    ahb_requests.push_back(ahb_item(1'b0, ADDR_COUNT + 12'd16, 32'd0));
    ahb_requests.push_back(ahb_item(1'b1, ADDR_COUNT + 12'd20, 32'd0));
    ahb_requests.push_back(ahb_item(1'b0, ADDR_COUNT + 12'd20, 32'd0));
    item = ahb_item(1'b0, ADDR_COUNT + 12'd28, 32'd0);
    item.trans = HTRANS_IDLE;
    ahb_requests.push_back(item);
    item = ahb_item(1'b1, ADDR_COUNT + 12'd24, 32'd0);
    item.trans = HTRANS_BUSY;
    ahb_requests.push_back(item);
    ahb_requests.push_back(ahb_item(1'b0, ADDR_COUNT, 32'd0));
    for (int r = 1; r < 4; r++) begin
      item = ahb_item(1'b0, ADDR_COUNT + 12'(4 * r), 32'd0);
      item.trans = HTRANS_SEQ;
      ahb_requests.push_back(item);
    end
    ahb_requests.push_back(ahb_item(1'b1, ADDR_COUNT + 12'd24, 32'd200));
    ahb_requests.push_back(ahb_item(1'b0, ADDR_COUNT + 12'd24, 32'd0));
    ahb_execute();
    values[4] = 32'd9;
    values[6] = 32'd200;
    if (ahb_responses.size() != 12) begin
      fail($sformatf("pipelined transfers: %0d of 12 responses", ahb_responses.size()));
    end else begin
      if (ahb_responses[0].error || ahb_responses[1].error || ahb_responses[1].rdata != 32'd9) begin
        fail("write then read back to back on COUNT_4");
      end
      if (!ahb_responses[2].error || ahb_responses[3].error || ahb_responses[3].rdata != values[5]) begin
        fail("read after a refused write of COUNT_5");
      end
      if (ahb_responses[4].error || ahb_responses[5].error) begin
        fail("idle or busy transfer answered with an error");
      end
      for (int r = 0; r < 4; r++) begin
        if (ahb_responses[6 + r].error || ahb_responses[6 + r].rdata != values[r]) begin
          fail($sformatf("burst read of COUNT_%0d gives %08h", r, ahb_responses[6 + r].rdata));
        end
      end
      if (ahb_responses[11].error || ahb_responses[11].rdata != 32'd200) begin
        fail("write then read back to back on COUNT_6");
      end
    end
    epoch.add_count(4, 9);
    epoch.add_count(6, 200);
    count_now[4] = 9;
    count_now[6] = 200;
    ahb_expect(ADDR_COUNT + 12'd28, values[7], "COUNT_7 after an idle transfer to it");

    // a transfer without hsel is not taken
    @(negedge clk);
    ahb_hsel <= 1'b0;
    ahb_htrans <= HTRANS_NONSEQ;
    ahb_haddr <= ADDR_COUNT + 12'd32;
    ahb_hwrite <= 1'b1;
    ahb_hsize <= 3'd2;
    @(negedge clk);
    ahb_hwdata <= 32'd3;
    ahb_idle_bus();
    wait_cycles(4);
    ahb_expect(ADDR_COUNT + 12'd32, values[8], "COUNT_8 after a deselected write");
    for (int r = 0; r < REGIONS; r++) begin
      ahb_write(ADDR_COUNT + 12'(4 * r), 32'd1);
      epoch.add_count(r, 1);
      count_now[r] = 1;
    end

    // reserved kinds are dropped and counted
    for (int f = 0; f < 5; f++) begin
      logic [511:0] flit;
      for (int l = 0; l < LANES; l++) begin
        flit[64 * l +: 64] = ((l + f) % 3 == 0) ? {KIND_RESERVED, 30'($urandom), 32'($urandom)}
                                                : entry(make_index(l, 30 + f, 0, l), normal_value());
      end
      send_flit(flit);
    end
    drain();
    ahb_expect(ADDR_RESERVED_KIND, 32'(epoch.reserved_lanes - reserved_at_clear), "RESERVED_KIND after reserved lanes");
    ahb_write(ADDR_RESERVED_KIND, 32'd0);
    reserved_at_clear = epoch.reserved_lanes;
    ahb_expect(ADDR_RESERVED_KIND, 32'd0, "RESERVED_KIND after a clear");

    // dispatch stall: the second entry on one word waits for the word rule
    for (int s = 0; s < SLICES; s++) begin
      ahb_write(ADDR_DISPATCH_STALL + 12'(4 * s), 32'd0);
    end
    blk = make_block(2, 36, 0);
    send_lanes('{entry({blk[17:0], 6'd2}, normal_value()), entry({blk[17:0], 6'd10}, normal_value()),
                 close(blk, 0)});
    drain();
    ahb_read(ADDR_DISPATCH_STALL + 12'd8, data);
    if (data == 32'd0) begin
      fail("DISPATCH_STALL_2 stays zero although an entry waited for the word rule");
    end
    ahb_expect(ADDR_DISPATCH_STALL + 12'd12, 32'd0, "DISPATCH_STALL_3 without traffic");

    // egress stall while the receiver holds its credits
    ahb_write(ADDR_EGRESS_STALL, 32'd0);
    ahb_expect(ADDR_EGRESS_STALL, 32'd0, "EGRESS_STALL after a clear");
    egress_hold = 1'b1;
    build_lanes.delete();
    full_block(make_block(5, 37, 0), 0);
    send_lanes(build_lanes);
    wait_cycles(200);
    ahb_read(ADDR_EGRESS_STALL, data);
    if (data < 32'd100) begin
      fail($sformatf("EGRESS_STALL %0d after 200 cycles with egress held", data));
    end
    egress_hold = 1'b0;
    drain();
    ahb_write(ADDR_EGRESS_STALL, 32'd0);
    wait_cycles(10);
    ahb_expect(ADDR_EGRESS_STALL, 32'd0, "EGRESS_STALL at rest after a clear");

    // ingress stall while a slice cannot dispatch for want of spill credits
    ahb_write(ADDR_INGRESS_STALL, 32'd0);
    spill_hold = 1'b1;
    build_lanes.delete();
    build_lanes.push_back(entry(make_index(0, 38, 0, 0), normal_value()));
    for (int i = 0; i < 120; i++) begin
      build_lanes.push_back(entry(make_index(0, 38, 1, i % 64), normal_value()));
    end
    send_lanes(build_lanes);
    wait_cycles(300);
    ahb_read(ADDR_INGRESS_STALL, data);
    if (data == 32'd0) begin
      fail("INGRESS_STALL stays zero while the spill port is held");
    end
    ahb_read(ADDR_DISPATCH_STALL, data);
    if (data < 32'd100) begin
      fail($sformatf("DISPATCH_STALL_0 %0d while the spill port is held", data));
    end
    spill_hold = 1'b0;
    build_lanes.delete();
    build_lanes.push_back(close(make_block(0, 38, 0), 0));
    send_lanes(build_lanes);
    drain();
    ahb_write(ADDR_INGRESS_STALL, 32'd0);
    ahb_write(ADDR_DISPATCH_STALL, 32'd0);
    wait_cycles(10);
    ahb_expect(ADDR_INGRESS_STALL, 32'd0, "INGRESS_STALL at rest after a clear");
    ahb_expect(ADDR_DISPATCH_STALL, 32'd0, "DISPATCH_STALL_0 at rest after a clear");

    // reads while traffic flows
    build_lanes.delete();
    for (int s = 0; s < SLICES; s++) begin
      full_block(make_block(s, 39, 0), 0);
    end
    send_lanes(build_lanes);
    while (send_flits.size() > 0) begin
      ahb_read(ADDR_COUNT + 12'(4 * $urandom_range(0, 15)), data);
      if (data != 32'd1) begin
        fail($sformatf("COUNT reads %08h in traffic", data));
      end
      ahb_read(ADDR_STATUS, data);
      if (!data[0]) begin
        fail($sformatf("STATUS %08h in traffic", data));
      end
    end
    drain();
  endtask

  // Fully touched blocks, at most one a slice, with all their entries in
  // random order and then one close each. The lanes that each slice lets
  // out must be exactly its block, index by index, and the time from the
  // block's first lane to its last is bounded by the listed figure.
  task automatic drain_blocks(int unsigned blocks[$], output longint longest);
    logic [63:0] entries[$];
    logic [63:0] closes[$];
    logic [31:0] sent[logic [23:0]];
    int lanes_before[SLICES];
    int s;
    int lanes_new;
    logic [63:0] lane;
    logic [23:0] index;
    longint cycles;
    longest = 0;

    // stimulus
    for (int k = 0; k < SLICES; k++) begin
      lanes_before[k] = epoch.egress_lanes[k].size();
    end
    foreach (blocks[b]) begin
      for (int i = 0; i < BLOCK_INDICES; i++) begin
        entries.push_back(entry({blocks[b][17:0], 6'(i)}, normal_value()));
        sent[lane_index(entries[entries.size() - 1])] = lane_value(entries[entries.size() - 1]);
      end
      closes.push_back(close(blocks[b], 0));
    end
    entries.shuffle();
    send_lanes(entries);
    send_lanes(closes);
    drain();
    if (spilled(entries) != 0 || spilled(closes) != 0) begin
      fail($sformatf("%0d messages of fully touched blocks spilled", spilled(entries) + spilled(closes)));
    end

    // lanes of each block
    foreach (blocks[b]) begin
      s = int'(slice_of(block_base(blocks[b])));
      lanes_new = epoch.egress_lanes[s].size() - lanes_before[s];
      if (lanes_new != BLOCK_INDICES) begin
        fail($sformatf("block %05h: slice %0d let out %0d lanes, expected %0d", blocks[b], s, lanes_new, BLOCK_INDICES));
      end
      for (int k = 0; k < lanes_new && k < BLOCK_INDICES; k++) begin
        lane = epoch.egress_lanes[s][lanes_before[s] + k];
        index = block_base(blocks[b]) | 24'(k);
        if (lane[63:62] != OUT_ENTRY || lane[55:32] != index) begin
          fail($sformatf("block %05h: lane %0d is %016h, expected an entry of index %06h", blocks[b], k, lane, index));
          break;
        end
        if (lane[61] != (k == BLOCK_INDICES - 1) || lane[60]) begin
          fail($sformatf("block %05h: lane %0d has last %b and forced %b", blocks[b], k, lane[61], lane[60]));
        end
        if (lane[31:0] != fp32_add(32'b0, sent[index])) begin
          fail($sformatf("block %05h: index %06h sum %08h, expected %08h", blocks[b], index, lane[31:0],
                         fp32_add(32'b0, sent[index])));
        end
      end

      // first lane to last
      if (!block_first_cycle.exists(blocks[b]) || !block_last_cycle.exists(blocks[b])) begin
        fail($sformatf("block %05h: no first or last lane on egress, drain not measured", blocks[b]));
        continue;
      end
      cycles = block_last_cycle[blocks[b]] - block_first_cycle[blocks[b]] + 1;
      note($sformatf("block %05h: %0d lanes in egress lane %0d from cycle %0d to cycle %0d, %0d cycles", blocks[b],
                     lanes_new, s, block_first_cycle[blocks[b]], block_last_cycle[blocks[b]], cycles));
      if (cycles > BLOCK_DRAIN_LISTED_CYCLES) begin
        fail($sformatf("block %05h took %0d cycles from its first lane to its last, bound %0d", blocks[b], cycles,
                       BLOCK_DRAIN_LISTED_CYCLES));
      end
      if (cycles > longest) begin
        longest = cycles;
      end
    end
  endtask

  // Block drain with egress credit that never runs short: fifteen places,
  // each returned one cycle after its flit. The counts are still 1 from reset.
  task automatic measure_block_drain();
    int unsigned blocks[$];
    longint alone;
    longint together;
    for (int r = 0; r < REGIONS; r++) begin
      ahb_expect(ADDR_COUNT + 12'(4 * r), 32'd1, "COUNT before the block drain");
    end
    set_egress_credits(EGRESS_CREDIT_MAX);
    egress_delay_min = 1;
    egress_delay_max = 1;
    drain(20);
    ahb_write(ADDR_EGRESS_STALL, 32'b0);

    // one slice alone
    blocks.push_back(make_block(3, 2, 0));
    drain_blocks(blocks, alone);

    // every slice at once
    blocks.delete();
    for (int k = 0; k < SLICES; k++) begin
      blocks.push_back(make_block(k, 3, 0));
    end
    drain_blocks(blocks, together);

    ahb_expect(ADDR_EGRESS_STALL, 32'b0, "EGRESS_STALL with fifteen egress credits");
    $display("FIGURE block_drain_cycles %0d", alone);
    $display("FIGURE block_drain_cycles_all_slices %0d", together);
    $display("block drain: the statement of work (Function) asks for %0d cycles, one lane a cycle; the engine takes %0d alone and %0d in every slice at once, a listed miss",
             BLOCK_DRAIN_ASKED_CYCLES, alone, together);
  endtask

  // Credits on every link: full blocks drained with egress credit to spare,
  // slow sender, one egress place with long returns, fifteen places, random
  // holds, and a random spill port
  task automatic test_credits();
    int tags[$];
    logic [31:0] data;
    tags = '{0, 1, 2};
    measure_block_drain();
    set_all_counts(2);

    sender_extra_max = 4;
    set_egress_credits(1);
    egress_delay_min = 0;
    egress_delay_max = 12;
    spill_ready_percent = 50;
    build_random(150, 0, 8, tags, 2, 5);
    send_lanes(build_lanes);
    drain();
    ahb_read(ADDR_EGRESS_STALL, data);
    if (data == 32'd0) begin
      fail("EGRESS_STALL stays zero with one egress credit");
    end

    sender_extra_max = 0;
    set_egress_credits(EGRESS_CREDIT_MAX);
    egress_delay_min = 0;
    egress_delay_max = 1;
    spill_ready_percent = 100;
    build_random(150, 0, 8, tags, 2, 5);
    send_lanes(build_lanes);
    drain();

    set_egress_credits(4);
    egress_delay_max = 3;
    build_random(200, 0, 8, tags, 2, 5);
    send_lanes(build_lanes);
    while (send_flits.size() > 0) begin
      egress_hold = $urandom_range(0, 2) == 0;
      spill_hold = $urandom_range(0, 2) == 0;
      sender_hold = $urandom_range(0, 3) == 0;
      wait_cycles($urandom_range(20, 200));
    end
    egress_hold = 1'b0;
    spill_hold = 1'b0;
    sender_hold = 1'b0;
    drain();
  endtask

  // Stride-8 traffic at full rate keeps bank 3 busy in every slice while a
  // block completes, and that block must still leave within the bound. Each
  // slice takes its turn with the target block, because a hold in any slice
  // stops ingress and so also frees the banks of the others. The blocks of
  // the traffic stay live through all turns and close at the end.
  task automatic test_stride8();
    int unsigned target;
    int target_flit;
    longint close_cycle;
    longint taken;
    longint taken_max;
    int unsigned blocks[$];
    int offsets[$];
    set_all_counts(2);
    compaction_without_hold();
    for (int slot = 11; slot < 43; slot++) begin
      for (int s = 0; s < SLICES; s++) begin
        blocks.push_back(make_block(s, slot, 0));
      end
    end
    offsets = '{3, 19, 35, 51, 11, 27, 43, 59};
    taken_max = 0;
    for (int turn = 0; turn < SLICES; turn++) begin
      target = make_block(turn, 10, 0);
      build_lanes.delete();
      full_block(target, 0);
      send_lanes(build_lanes);
      drain();

      build_lanes.delete();
      target_flit = -1;
      foreach (offsets[k]) begin
        foreach (blocks[b]) begin
          if (k == 1 && b == 0) begin
            target_flit = epoch.flits.size() + build_lanes.size() / LANES;
            build_lanes.push_back(close(target, 1));
          end
          build_lanes.push_back(entry({blocks[b][17:0], 6'(offsets[k])}, normal_value()));
        end
      end
      send_lanes(build_lanes);
      drain();
      close_cycle = epoch_flit_cycle[target_flit];
      if (!block_last_cycle.exists(target)) begin
        fail($sformatf("block %05h never leaves under stride-8 traffic", target));
        continue;
      end
      taken = block_last_cycle[target] - close_cycle;
      if (taken > taken_max) begin
        taken_max = taken;
      end
      note($sformatf("block %05h: last close taken at cycle %0d, last lane out at cycle %0d; stride-8 traffic ran until cycle %0d",
                     target, close_cycle, block_last_cycle[target], epoch_flit_cycle[epoch_flit_cycle.size() - 1]));
      if (taken > STRIDE8_BOUND_CYCLES) begin
        fail($sformatf("block %05h took %0d cycles from its last close to egress under stride-8 traffic, bound %0d",
                       target, taken, STRIDE8_BOUND_CYCLES));
      end
    end
    $display("FIGURE stride8_completion_cycles %0d", taken_max);
    build_lanes.delete();
    foreach (blocks[b]) begin
      build_lanes.push_back(close(blocks[b], 0));
      build_lanes.push_back(close(blocks[b], 1));
    end
    send_lanes(build_lanes);
    drain();
  endtask

  // A block compacts while one entry every four cycles uses bank 3 of its
  // slice. The bank is then free in two of every four cycles, so the
  // compactor never waits 32 cycles, cmp_hold stays low, and every entry is
  // written at the idle latency.
  task automatic compaction_without_hold();
    int unsigned target;
    logic [63:0] stream[$];
    longint capture[$];
    longint start;
    int idle_latency;
    int delayed;
    target = make_block(2, 9, 0);
    build_lanes.delete();
    full_block(target, 0);
    send_lanes(build_lanes);
    drain();
    sgm_macro_trace_pkg::slab_writes.delete();
    sgm_macro_trace_pkg::record_slab_writes = 1'b1;
    start = cycle + 4;
    send_lanes('{close(target, 1)}, start);
    for (int k = 0; k < 96; k++) begin
      stream.push_back(entry(make_index(2, 16 + k / 8, 0, 8 * (k % 8) + 3), normal_value()));
      send_lanes('{stream[k]}, start + 4 + 4 * k);
    end
    wait_sent();
    wait_cycles(40);
    sgm_macro_trace_pkg::record_slab_writes = 1'b0;
    for (int f = epoch.flits.size() - 96; f < epoch.flits.size(); f++) begin
      capture.push_back(epoch_flit_cycle[f]);
    end
    idle_latency = -1;
    delayed = 0;
    foreach (stream[k]) begin
      int latency;
      latency = -1;
      foreach (sgm_macro_trace_pkg::slab_writes[w]) begin
        if (sgm_macro_trace_pkg::slab_writes[w].address == row_of(lane_index(stream[k]))
            && (sgm_macro_trace_pkg::slab_writes[w].data[31:0] == lane_value(stream[k])
                || sgm_macro_trace_pkg::slab_writes[w].data[63:32] == lane_value(stream[k]))
            && edge_of(sgm_macro_trace_pkg::slab_writes[w].time_ps) > capture[k]) begin
          latency = int'(edge_of(sgm_macro_trace_pkg::slab_writes[w].time_ps) - capture[k]);
          break;
        end
      end
      if (latency < 0) begin
        fail($sformatf("no slab write of %s beside a compaction", lane_text(stream[k])));
      end else if (idle_latency < 0) begin
        idle_latency = latency;
      end else if (latency != idle_latency) begin
        delayed++;
        if (delayed <= 4) begin
          note($sformatf("entry %0d (%s) captured at %0d: written %0d edges after capture, not %0d", k,
                         lane_text(stream[k]), capture[k], latency, idle_latency));
        end
      end
    end
    sgm_macro_trace_pkg::slab_writes.delete();
    if (delayed != 0) begin
      fail($sformatf("%0d of 96 entries beside a compaction were held, although the compactor never waits 32 cycles",
                     delayed));
    end
    note($sformatf("compaction beside one entry every four cycles on its bank: every entry written %0d edges after capture",
                   idle_latency));
    drain();
  endtask

  // Random traffic over a few slots and tags, specials, reserved kinds, holds
  // on every link, flushes in traffic and count changes at rest
  task automatic test_random();
    int tags[$];
    logic [31:0] data;
    int r;
    logic [11:0] readable[$];
    tags = '{0, 1, 32, 33, 64, 65};
    readable = '{ADDR_FLUSH, ADDR_STATUS, ADDR_INGRESS_STALL, ADDR_EGRESS_STALL, ADDR_RESERVED_KIND};
    for (int s = 0; s < SLICES; s++) begin
      readable.push_back(ADDR_SPILL_COUNT + 12'(4 * s));
      readable.push_back(ADDR_DISPATCH_STALL + 12'(4 * s));
    end
    for (int phase = 0; phase < 2; phase++) begin
      for (int region = 0; region < 3; region++) begin
        set_count(region, $urandom_range(1, 3));
      end
      set_egress_credits($urandom_range(1, EGRESS_CREDIT_MAX));
      egress_delay_min = 0;
      egress_delay_max = $urandom_range(0, 8);
      spill_ready_percent = $urandom_range(40, 100);
      sender_extra_max = $urandom_range(0, 3);
      build_random(220, $urandom_range(0, 56), 8, tags, 4, 6);
      send_lanes(build_lanes);
      while (send_flits.size() > 0) begin
        case ($urandom_range(0, 9))
          0: begin
            if ($urandom_range(0, 1) == 1) begin
              flush_under_spill_hold($urandom_range(10, 120));
            end else begin
              flush_engine();
            end
          end
          1: begin
            egress_hold = 1'b1;
            wait_cycles($urandom_range(10, 150));
            egress_hold = 1'b0;
          end
          2: begin
            spill_hold = 1'b1;
            wait_cycles($urandom_range(10, 150));
            spill_hold = 1'b0;
          end
          3: begin
            r = $urandom_range(0, REGIONS - 1);
            ahb_expect(ADDR_COUNT + 12'(4 * r), 32'(count_now[r]), "COUNT in traffic");
          end
          default: begin
            ahb_read(readable[$urandom_range(0, readable.size() - 1)], data);
            wait_cycles($urandom_range(5, 60));
          end
        endcase
      end
      drain();
    end
  endtask

  task automatic run_test();
    reset_counts();
    case (test_name)
      "workload": test_workload();
      "reset": test_reset();
      "spill": test_spill();
      "flush": test_flush();
      "order": test_order();
      "gaps": test_gaps();
      "ahb": test_ahb();
      "credits": test_credits();
      "stride8": test_stride8();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  initial begin
    rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 16'b0;
    ing_valid = 1'b0;
    ing_data = '0;
    egr_credit = 1'b0;
    spl_ready = 1'b0;
    ahb_hsel = 1'b0;
    ahb_haddr = 12'b0;
    ahb_htrans = HTRANS_IDLE;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hburst = 3'd0;
    ahb_hprot = 4'b0011;
    ahb_hmastlock = 1'b0;
    ahb_hwdata = 32'b0;
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    for (int x = 0; x < SLAB_SLOTS; x++) begin
      all_slots.push_back(x);
    end
    start_epoch();
    wait_cycles(RESET_MIN_CYCLES + 2);
    rst_n = 1'b1;
    close_epoch(1'b1);
    start_epoch();
    wait_ready();
    run_test();
    end_test();
    note($sformatf("run checked %0d blocks, %0d merged entries and %0d spills against the model",
                   total_blocks_checked, total_entries_checked, total_spills_checked));
    finished = 1'b1;
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", error_count);
    end
    $finish;
  end

  // watchdog
  always @(negedge clk) begin
    if (!finished && cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: test still running after %0d cycles", watchdog_cycles));
      $display("BENCH FAIL (%0d errors)", error_count);
      $finish;
    end
  end

endmodule
