// Top level of the engine. The clock mux at the root feeds every flop and
// all eight slices. Flits pass from the ingress buffer through the
// distributor into one queue and dispatcher per slice, and the slices' out
// and spill links end in the egress and spill units. AHB-Lite reaches the
// count table, the flush marker and the counters.
module sgm_top
  import sgm_pkg::*;
(
  input  logic                    clk,
  input  logic                    scan_clk,
  input  logic                    rst_n,
  input  logic                    test_mode,
  input  logic                    scan_en,
  input  logic [15:0]             scan_in,
  output logic [15:0]             scan_out,

  input  logic                    ing_valid,
  input  logic [LANES*LANE_W-1:0] ing_data,
  output logic                    ing_credit,

  output logic                    egr_valid,
  output logic [LANES*LANE_W-1:0] egr_data,
  input  logic                    egr_credit,

  output logic                    spl_valid,
  output logic [LANE_W-1:0]       spl_data,
  input  logic                    spl_ready,

  input  logic                    ahb_hsel,
  input  logic [11:0]             ahb_haddr,
  input  logic [1:0]              ahb_htrans,
  input  logic                    ahb_hwrite,
  input  logic [2:0]              ahb_hsize,
  // hburst, hprot and hmastlock carry nothing that a register access needs
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]              ahb_hburst,
  input  logic [3:0]              ahb_hprot,
  input  logic                    ahb_hmastlock,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]             ahb_hwdata,
  input  logic                    ahb_hready,
  output logic                    ahb_hreadyout,
  output logic                    ahb_hresp,
  output logic [31:0]             ahb_hrdata
);

  logic              clk_root;
  logic              rst_sync_n;
  logic              ingress_rst_n;
  logic              distributor_rst_n;
  logic              egress_rst_n;
  logic              spill_rst_n;
  logic              regs_rst_n;
  logic [SLICES-1:0] slice_rst_n;

  // ingress and distributor
  logic                      head_valid;
  logic [SLICES*LANES-1:0]   head_need;
  logic [SLICES-1:0]         head_touched;
  logic [LANES*QUEUED_W-1:0] head_message;
  logic                      head_pop;
  logic [3:0]                reserved_step;
  logic                      all_init_done;
  logic                      ingress_empty;
  logic                      ingress_stall;
  logic                      flush_request;
  logic                      flush_pending;
  logic [SLICES*LANES-1:0]   lane_not_full;
  logic [SLICES*LANES-1:0]   lane_two_free;
  logic [SLICES-1:0]         order_not_full;
  logic [SLICES-1:0]         order_two_free;
  logic [SLICES*LANES-1:0]   lane_push_n;
  logic [LANES*QUEUED_W-1:0] lane_data;
  logic [SLICES-1:0]         order_push_n;
  logic [SLICES*LANES-1:0]   order_mask;

  // slice ports
  logic [1:0]               port_valid [SLICES];
  logic [MSG_W-1:0]         port_msg0 [SLICES];
  logic [MSG_W-1:0]         port_msg1 [SLICES];
  logic [1:0]               spill_room [SLICES];
  logic [SLICES-1:0]        cmp_hold;
  logic [SLICES-1:0]        dispatch_stall;
  logic [SLICES-1:0]        out_valid;
  logic [SLICES*LANE_W-1:0] out_lane;
  logic [SLICES-1:0]        out_credit;
  logic [SLICES-1:0]        spill_valid;
  logic [SLICES*LANE_W-1:0] spill_lane;
  logic [SLICES-1:0]        spill_credit;
  logic                     cfg_valid;
  logic [3:0]               cfg_addr;
  logic [7:0]               cfg_data;
  logic [SLICES-1:0]        slice_cfg_valid;
  logic [4*SLICES-1:0]      slice_cfg_addr;
  logic [8*SLICES-1:0]      slice_cfg_data;
  logic [2*SLICES-1:0]      evt_spill;
  logic [SLICES-1:0]        idle;
  logic [SLICES-1:0]        init_done;
  logic                     egress_stall;

  // clock root
  sgm_clock_mux u_clock_mux (
    .clk(clk),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .clk_out(clk_root)
  );

  // reset path
  sgm_reset_sync u_reset_sync (
    .clk(clk_root),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_sync_n(rst_sync_n)
  );

  // One register stage for each unit of the top and one for each slice, all
  // loaded from the synchronizer in the same cycle, so that everything leaves
  // reset together. They are kept apart, so that synthesis does not merge
  // them and each can sit near its loads.
  (* keep *) always_ff @(posedge clk_root) begin
    ingress_rst_n <= rst_sync_n;
  end

  (* keep *) always_ff @(posedge clk_root) begin
    distributor_rst_n <= rst_sync_n;
  end

  (* keep *) always_ff @(posedge clk_root) begin
    egress_rst_n <= rst_sync_n;
  end

  (* keep *) always_ff @(posedge clk_root) begin
    spill_rst_n <= rst_sync_n;
  end

  (* keep *) always_ff @(posedge clk_root) begin
    regs_rst_n <= rst_sync_n;
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_reset
    (* keep *) always_ff @(posedge clk_root) begin
      slice_rst_n[s] <= rst_sync_n;
    end
  end

  // ingress
  sgm_ingress u_ingress (
    .clk(clk_root),
    .rst_n(ingress_rst_n),
    .scan_en(scan_en),
    .ing_valid(ing_valid),
    .ing_data(ing_data),
    .ing_credit(ing_credit),
    .init_done(init_done),
    .head_pop(head_pop),
    .head_valid(head_valid),
    .head_need(head_need),
    .head_touched(head_touched),
    .head_message(head_message),
    .reserved_step(reserved_step),
    .all_init_done(all_init_done),
    .buffer_empty(ingress_empty)
  );

  sgm_distributor u_distributor (
    .clk(clk_root),
    .rst_n(distributor_rst_n),
    .head_valid(head_valid),
    .head_need(head_need),
    .head_touched(head_touched),
    .head_message(head_message),
    .head_pop(head_pop),
    .flush_request(flush_request),
    .flush_pending(flush_pending),
    .lane_not_full(lane_not_full),
    .lane_two_free(lane_two_free),
    .order_not_full(order_not_full),
    .order_two_free(order_two_free),
    .lane_push_n(lane_push_n),
    .lane_data(lane_data),
    .order_push_n(order_push_n),
    .order_mask(order_mask),
    .stall_event(ingress_stall)
  );

  // queue and dispatcher per slice
  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    logic                queue_rst_n;
    logic                window0_valid;
    logic [QUEUED_W-1:0] window0_n;
    logic                window1_valid;
    logic [QUEUED_W-1:0] window1_n;
    logic                dispatch0;
    logic                dispatch1;

    (* keep *) always_ff @(posedge clk_root) begin
      queue_rst_n <= rst_sync_n;
    end

    // Count-table writes get a register stage beside each slice, since the bus from
    // the AHB unit at the west end of the strip missed the cycle to the far slices by
    // 180 ps. The copies are kept apart, so that synthesis does not merge them.
    (* keep *) always_ff @(posedge clk_root) begin
      if (!queue_rst_n) begin
        slice_cfg_valid[s] <= 1'b0;
      end else begin
        slice_cfg_valid[s] <= cfg_valid;
      end
    end

    (* keep *) always_ff @(posedge clk_root) begin
      slice_cfg_addr[4*s +: 4] <= cfg_addr;
      slice_cfg_data[8*s +: 8] <= cfg_data;
    end

    sgm_slice_queue u_queue (
      .clk(clk_root),
      .rst_n(queue_rst_n),
      .scan_en(scan_en),
      .lane_push_n(lane_push_n[s*LANES +: LANES]),
      .lane_data(lane_data),
      .order_push_n(order_push_n[s]),
      .order_mask(order_mask[s*LANES +: LANES]),
      .lane_not_full(lane_not_full[s*LANES +: LANES]),
      .lane_two_free(lane_two_free[s*LANES +: LANES]),
      .order_not_full(order_not_full[s]),
      .order_two_free(order_two_free[s]),
      .dispatch0(dispatch0),
      .dispatch1(dispatch1),
      .window0_valid(window0_valid),
      .window0_n(window0_n),
      .window1_valid(window1_valid),
      .window1_n(window1_n)
    );

    sgm_dispatcher #(
      .SLICE(s)
    ) u_dispatcher (
      .clk(clk_root),
      .rst_n(queue_rst_n),
      .window0_valid(window0_valid),
      .window0_n(window0_n),
      .window1_valid(window1_valid),
      .window1_n(window1_n),
      .dispatch0(dispatch0),
      .dispatch1(dispatch1),
      .spill_room(spill_room[s]),
      .cmp_hold(cmp_hold[s]),
      .port_valid(port_valid[s]),
      .port_msg0(port_msg0[s]),
      .port_msg1(port_msg1[s]),
      .stall_event(dispatch_stall[s])
    );
  end

  // egress
  sgm_egress u_egress (
    .clk(clk_root),
    .rst_n(egress_rst_n),
    .scan_en(scan_en),
    .out_valid(out_valid),
    .out_lane(out_lane),
    .out_credit(out_credit),
    .egr_valid(egr_valid),
    .egr_data(egr_data),
    .egr_credit(egr_credit),
    .stall_event(egress_stall)
  );

  // spill
  sgm_spill_arbiter u_spill_arbiter (
    .clk(clk_root),
    .rst_n(spill_rst_n),
    .scan_en(scan_en),
    .spill_valid(spill_valid),
    .spill_lane(spill_lane),
    .spill_credit(spill_credit),
    .spl_valid(spl_valid),
    .spl_data(spl_data),
    .spl_ready(spl_ready)
  );

  // registers
  sgm_ahb_regs u_ahb_regs (
    .clk(clk_root),
    .rst_n(regs_rst_n),
    .scan_en(scan_en),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .evt_spill(evt_spill),
    .idle(idle),
    .dispatch_stall(dispatch_stall),
    .ingress_stall(ingress_stall),
    .egress_stall(egress_stall),
    .reserved_step(reserved_step),
    .all_init_done(all_init_done),
    .flush_pending(flush_pending),
    .ingress_empty(ingress_empty),
    .flush_request(flush_request),
    .cfg_valid(cfg_valid),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data)
  );

  // slices
  sgm_slice u_slice_0 (
    .clk(clk_root),
    .rst_n(slice_rst_n[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[1:0]),
    .scan_out(scan_out[1:0]),
    .slice_id(3'd0),
    .port_valid(port_valid[0]),
    .port_msg0(port_msg0[0]),
    .port_msg1(port_msg1[0]),
    .spill_room(spill_room[0]),
    .cmp_hold(cmp_hold[0]),
    .out_valid(out_valid[0]),
    .out_lane(out_lane[0*LANE_W +: LANE_W]),
    .out_credit(out_credit[0]),
    .spill_valid(spill_valid[0]),
    .spill_lane(spill_lane[0*LANE_W +: LANE_W]),
    .spill_credit(spill_credit[0]),
    .cfg_valid(slice_cfg_valid[0]),
    .cfg_addr(slice_cfg_addr[0 +: 4]),
    .cfg_data(slice_cfg_data[0 +: 8]),
    .evt_spill(evt_spill[1:0]),
    .idle(idle[0]),
    .init_done(init_done[0])
  );

  sgm_slice u_slice_1 (
    .clk(clk_root),
    .rst_n(slice_rst_n[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[3:2]),
    .scan_out(scan_out[3:2]),
    .slice_id(3'd1),
    .port_valid(port_valid[1]),
    .port_msg0(port_msg0[1]),
    .port_msg1(port_msg1[1]),
    .spill_room(spill_room[1]),
    .cmp_hold(cmp_hold[1]),
    .out_valid(out_valid[1]),
    .out_lane(out_lane[1*LANE_W +: LANE_W]),
    .out_credit(out_credit[1]),
    .spill_valid(spill_valid[1]),
    .spill_lane(spill_lane[1*LANE_W +: LANE_W]),
    .spill_credit(spill_credit[1]),
    .cfg_valid(slice_cfg_valid[1]),
    .cfg_addr(slice_cfg_addr[4 +: 4]),
    .cfg_data(slice_cfg_data[8 +: 8]),
    .evt_spill(evt_spill[3:2]),
    .idle(idle[1]),
    .init_done(init_done[1])
  );

  sgm_slice u_slice_2 (
    .clk(clk_root),
    .rst_n(slice_rst_n[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[5:4]),
    .scan_out(scan_out[5:4]),
    .slice_id(3'd2),
    .port_valid(port_valid[2]),
    .port_msg0(port_msg0[2]),
    .port_msg1(port_msg1[2]),
    .spill_room(spill_room[2]),
    .cmp_hold(cmp_hold[2]),
    .out_valid(out_valid[2]),
    .out_lane(out_lane[2*LANE_W +: LANE_W]),
    .out_credit(out_credit[2]),
    .spill_valid(spill_valid[2]),
    .spill_lane(spill_lane[2*LANE_W +: LANE_W]),
    .spill_credit(spill_credit[2]),
    .cfg_valid(slice_cfg_valid[2]),
    .cfg_addr(slice_cfg_addr[8 +: 4]),
    .cfg_data(slice_cfg_data[16 +: 8]),
    .evt_spill(evt_spill[5:4]),
    .idle(idle[2]),
    .init_done(init_done[2])
  );

  sgm_slice u_slice_3 (
    .clk(clk_root),
    .rst_n(slice_rst_n[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[7:6]),
    .scan_out(scan_out[7:6]),
    .slice_id(3'd3),
    .port_valid(port_valid[3]),
    .port_msg0(port_msg0[3]),
    .port_msg1(port_msg1[3]),
    .spill_room(spill_room[3]),
    .cmp_hold(cmp_hold[3]),
    .out_valid(out_valid[3]),
    .out_lane(out_lane[3*LANE_W +: LANE_W]),
    .out_credit(out_credit[3]),
    .spill_valid(spill_valid[3]),
    .spill_lane(spill_lane[3*LANE_W +: LANE_W]),
    .spill_credit(spill_credit[3]),
    .cfg_valid(slice_cfg_valid[3]),
    .cfg_addr(slice_cfg_addr[12 +: 4]),
    .cfg_data(slice_cfg_data[24 +: 8]),
    .evt_spill(evt_spill[7:6]),
    .idle(idle[3]),
    .init_done(init_done[3])
  );

  sgm_slice u_slice_4 (
    .clk(clk_root),
    .rst_n(slice_rst_n[4]),
    .scan_en(scan_en),
    .scan_in(scan_in[9:8]),
    .scan_out(scan_out[9:8]),
    .slice_id(3'd4),
    .port_valid(port_valid[4]),
    .port_msg0(port_msg0[4]),
    .port_msg1(port_msg1[4]),
    .spill_room(spill_room[4]),
    .cmp_hold(cmp_hold[4]),
    .out_valid(out_valid[4]),
    .out_lane(out_lane[4*LANE_W +: LANE_W]),
    .out_credit(out_credit[4]),
    .spill_valid(spill_valid[4]),
    .spill_lane(spill_lane[4*LANE_W +: LANE_W]),
    .spill_credit(spill_credit[4]),
    .cfg_valid(slice_cfg_valid[4]),
    .cfg_addr(slice_cfg_addr[16 +: 4]),
    .cfg_data(slice_cfg_data[32 +: 8]),
    .evt_spill(evt_spill[9:8]),
    .idle(idle[4]),
    .init_done(init_done[4])
  );

  sgm_slice u_slice_5 (
    .clk(clk_root),
    .rst_n(slice_rst_n[5]),
    .scan_en(scan_en),
    .scan_in(scan_in[11:10]),
    .scan_out(scan_out[11:10]),
    .slice_id(3'd5),
    .port_valid(port_valid[5]),
    .port_msg0(port_msg0[5]),
    .port_msg1(port_msg1[5]),
    .spill_room(spill_room[5]),
    .cmp_hold(cmp_hold[5]),
    .out_valid(out_valid[5]),
    .out_lane(out_lane[5*LANE_W +: LANE_W]),
    .out_credit(out_credit[5]),
    .spill_valid(spill_valid[5]),
    .spill_lane(spill_lane[5*LANE_W +: LANE_W]),
    .spill_credit(spill_credit[5]),
    .cfg_valid(slice_cfg_valid[5]),
    .cfg_addr(slice_cfg_addr[20 +: 4]),
    .cfg_data(slice_cfg_data[40 +: 8]),
    .evt_spill(evt_spill[11:10]),
    .idle(idle[5]),
    .init_done(init_done[5])
  );

  sgm_slice u_slice_6 (
    .clk(clk_root),
    .rst_n(slice_rst_n[6]),
    .scan_en(scan_en),
    .scan_in(scan_in[13:12]),
    .scan_out(scan_out[13:12]),
    .slice_id(3'd6),
    .port_valid(port_valid[6]),
    .port_msg0(port_msg0[6]),
    .port_msg1(port_msg1[6]),
    .spill_room(spill_room[6]),
    .cmp_hold(cmp_hold[6]),
    .out_valid(out_valid[6]),
    .out_lane(out_lane[6*LANE_W +: LANE_W]),
    .out_credit(out_credit[6]),
    .spill_valid(spill_valid[6]),
    .spill_lane(spill_lane[6*LANE_W +: LANE_W]),
    .spill_credit(spill_credit[6]),
    .cfg_valid(slice_cfg_valid[6]),
    .cfg_addr(slice_cfg_addr[24 +: 4]),
    .cfg_data(slice_cfg_data[48 +: 8]),
    .evt_spill(evt_spill[13:12]),
    .idle(idle[6]),
    .init_done(init_done[6])
  );

  sgm_slice u_slice_7 (
    .clk(clk_root),
    .rst_n(slice_rst_n[7]),
    .scan_en(scan_en),
    .scan_in(scan_in[15:14]),
    .scan_out(scan_out[15:14]),
    .slice_id(3'd7),
    .port_valid(port_valid[7]),
    .port_msg0(port_msg0[7]),
    .port_msg1(port_msg1[7]),
    .spill_room(spill_room[7]),
    .cmp_hold(cmp_hold[7]),
    .out_valid(out_valid[7]),
    .out_lane(out_lane[7*LANE_W +: LANE_W]),
    .out_credit(out_credit[7]),
    .spill_valid(spill_valid[7]),
    .spill_lane(spill_lane[7*LANE_W +: LANE_W]),
    .spill_credit(spill_credit[7]),
    .cfg_valid(slice_cfg_valid[7]),
    .cfg_addr(slice_cfg_addr[28 +: 4]),
    .cfg_data(slice_cfg_data[56 +: 8]),
    .evt_spill(evt_spill[15:14]),
    .idle(idle[7]),
    .init_done(init_done[7])
  );

endmodule
