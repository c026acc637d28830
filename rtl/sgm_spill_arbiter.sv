// Spill unit. Each slice's spill link ends in a receive FIFO that returns a
// credit for every lane granted from it. A round-robin arbiter grants one lane
// a cycle; the registered grant then selects the lane and moves it into a
// three-entry output stage, whose head drives the spill port. Registering the
// grant keeps the arbitration and the wide select across the die in separate
// cycles.
module sgm_spill_arbiter
  import sgm_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic [SLICES-1:0]        spill_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SLICES*LANE_W-1:0] spill_lane,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SLICES-1:0]        spill_credit,

  output logic                     spl_valid,
  output logic [LANE_W-1:0]        spl_data,
  input  logic                     spl_ready
);

  // zero bits [61:56] of a spill lane are not stored
  localparam int STORED_W = MSG_W;

  logic [SLICES-1:0]   request;
  logic [SLICES-1:0]   drained;
  logic [SLICES-1:0]   leaving;
  logic [SLICES-1:0]   grant;
  logic [SLICES-1:0]   grant_q;
  logic [SLICES-1:0]   last_grant;
  logic [SLICES-1:0]   above_last;
  logic [SLICES-1:0]   request_high;
  logic [STORED_W-1:0] lane_head_n [SLICES];
  logic [STORED_W-1:0] granted_lane;
  logic                advance;
  logic                arriving;

  logic                head_valid;
  logic [STORED_W-1:0] head_lane_n;
  logic                skid_valid;
  logic [STORED_W-1:0] skid_lane_n;
  logic                tail_valid;
  logic [STORED_W-1:0] tail_lane_n;
  logic                fire;
  logic                head_load;
  logic                skid_load;
  logic                tail_load;
  logic                head_clk;
  logic                skid_clk;
  logic                tail_clk;
  logic [SLICES-1:0]   spill_credit_n;

  // bit i set when any lower bit of mask is set
  function automatic logic [SLICES-1:0] below_any(input logic [SLICES-1:0] mask);
    logic [SLICES-1:0] below;
    below[0] = 1'b0;
    for (int i = 1; i < SLICES; i++) begin
      below[i] = below[i-1] | mask[i-1];
    end
    return below;
  endfunction

  function automatic logic [SLICES-1:0] lowest(input logic [SLICES-1:0] mask);
    return mask & ~below_any(mask);
  endfunction

  // Receive FIFOs, written straight from the slice's output flops. A lane is
  // taken from its FIFO in the cycle after its grant, by the registered grant,
  // which also selects it.
  for (genvar s = 0; s < SLICES; s++) begin : g_link
    logic [STORED_W-1:0] arriving_lane;

    assign arriving_lane = {spill_lane[s*LANE_W+62 +: 2], spill_lane[s*LANE_W +: 56]};

    sgm_gated_fifo #(
      .WIDTH(STORED_W),
      .DEPTH(SPL_LINK_DEPTH),
      .HEAD_INVERTED(1'b1)
    ) u_fifo (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .push(spill_valid[s]),
      .push_data(arriving_lane),
      .pop(grant_q[s]),
      .head_enable(grant_q[s]),
      .head(lane_head_n[s]),
      .not_empty(request[s]),
      .drained(drained[s]),
      /* verilator lint_off PINCONNECTEMPTY */
      .not_full()
      /* verilator lint_on PINCONNECTEMPTY */
    );
  end

  // a FIFO whose last lane leaves in this cycle has nothing more to grant
  assign leaving = grant_q & drained;

  // round robin, starting after the last grant
  assign above_last = below_any(last_grant);

  assign request_high = request & ~leaving & above_last;

  // The output stage holds three lanes. A grant is given only while the
  // stage can take the granted lane in the next cycle even if spl_ready stays
  // low, so that spl_ready reaches only the stage's load enables.
  assign arriving = |grant_q;
  assign advance = ~tail_valid & ~(skid_valid & arriving) & (|(request & ~leaving));
  assign grant = advance ? lowest((|request_high) ? request_high : (request & ~leaving)) : '0;

  // the heads come inverted, all ones where not selected
  always_comb begin
    granted_lane = '1;
    for (int s = 0; s < SLICES; s++) begin
      granted_lane = granted_lane & lane_head_n[s];
    end
    granted_lane = ~granted_lane;
  end

  // output stage: head, skid and tail, in order of age
  assign fire = head_valid & spl_ready;
  assign head_load = ~head_valid | fire | ~rst_n;
  assign skid_load = ~skid_valid | fire | ~rst_n;
  assign tail_load = ~tail_valid | fire | ~rst_n;

  sgm_clock_gate u_head_gate (
    .clk(clk),
    .enable(head_load),
    .scan_en(scan_en),
    .clk_gated(head_clk)
  );

  sgm_clock_gate u_skid_gate (
    .clk(clk),
    .enable(skid_load),
    .scan_en(scan_en),
    .clk_gated(skid_clk)
  );

  sgm_clock_gate u_tail_gate (
    .clk(clk),
    .enable(tail_load),
    .scan_en(scan_en),
    .clk_gated(tail_clk)
  );

  // The stage's lanes and the credits are held inverted, so that spl_data
  // and spill_credit come straight from the flops' QN. Each place takes the
  // next older lane if there is one, else the arriving lane; a place loaded
  // with no lane stays invalid.
  always_ff @(posedge head_clk) begin
    head_lane_n <= skid_valid ? skid_lane_n : ~granted_lane;
  end

  always_ff @(posedge skid_clk) begin
    skid_lane_n <= tail_valid ? tail_lane_n : ~granted_lane;
  end

  always_ff @(posedge tail_clk) begin
    tail_lane_n <= ~granted_lane;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      tail_valid <= 1'b0;
      grant_q <= '0;
      last_grant <= SLICES'(1) << (SLICES - 1);
      spill_credit_n <= '1;
    end else begin
      if (fire) begin
        head_valid <= skid_valid | arriving;
        skid_valid <= tail_valid | (skid_valid & arriving);
        tail_valid <= tail_valid & arriving;
      end else begin
        head_valid <= head_valid | arriving;
        skid_valid <= skid_valid | (head_valid & arriving);
        tail_valid <= tail_valid | (skid_valid & arriving);
      end
      grant_q <= grant;
      if (advance) begin
        last_grant <= grant;
      end
      spill_credit_n <= ~grant;
    end
  end

  assign spl_valid = head_valid;
  assign spl_data = {~head_lane_n[STORED_W-1 -: 2], 6'b0, ~head_lane_n[55:0]};
  assign spill_credit = ~spill_credit_n;

endmodule
