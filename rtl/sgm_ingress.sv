// Ingress unit. Flits are captured in an input register and written into a
// six-flit buffer, whose head the distributor takes. One credit goes back on
// ing_credit for every flit that leaves the buffer, and the buffer's own
// credits go back only once every slice has finished its init sequence.
module sgm_ingress
  import sgm_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  input  logic                      ing_valid,
  // the zero bits of each lane are not stored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [LANES*LANE_W-1:0]   ing_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                      ing_credit,

  input  logic [SLICES-1:0]         init_done,
  input  logic                      head_pop,
  output logic                      head_valid,
  output logic [SLICES*LANES-1:0]   head_need,
  output logic [SLICES-1:0]         head_touched,
  output logic [LANES*QUEUED_W-1:0] head_message,

  output logic [3:0]                reserved_step,
  output logic                      all_init_done,
  output logic                      buffer_empty
);

  localparam int OWED_W = $clog2(INGRESS_DEPTH + 1);

  logic                      capture_valid;
  logic [LANES*MSG_W-1:0]    capture_data;
  logic [SLICES*LANES-1:0]   capture_need;
  logic [SLICES-1:0]         capture_touched;
  logic [LANES*QUEUED_W-1:0] capture_payload;
  logic [SLICES-1:0]         init_done_q;
  logic [OWED_W-1:0]         credits_owed;
  logic                      credit_next;
  logic [3:0]                reserved_lanes;

  // input register
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      capture_data[lane*MSG_W +: MSG_W] <= {ing_data[lane*LANE_W+62 +: 2], ing_data[lane*LANE_W +: MSG_W-2]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= ing_valid;
    end
  end

  // Flit buffer. The lanes that each slice needs are decoded as the flit is
  // written and sit in a narrow FIFO of their own, with its own pointers, so
  // that the distributor's room check starts from them without the decode
  // and without the fanout of the wide buffer's read selects. The wide buffer
  // holds each lane as queued.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_split
    logic [MSG_W-1:0] captured;
    logic             live;

    assign captured = capture_data[lane*MSG_W +: MSG_W];
    assign live = captured[57] ^ captured[56];

    for (genvar s = 0; s < SLICES; s++) begin : g_slice
      assign capture_need[s*LANES+lane] = live & (captured[40:38] == 3'(s));
    end

    assign capture_payload[lane*QUEUED_W +: QUEUED_W] = {captured[57:56],
                                                         captured[46:41],
                                                         captured[37:36],
                                                         captured[34:32],
                                                         captured[55:47],
                                                         captured[35],
                                                         captured[31:0]};
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_touched
    assign capture_touched[s] = |capture_need[s*LANES +: LANES];
  end

  // The need FIFO keeps the plain read mux, which is the faster one on the
  // room check.
  sgm_gated_fifo #(
    .WIDTH(SLICES * LANES + SLICES),
    .DEPTH(INGRESS_DEPTH),
    .READ_COPIES(SLICES + 1),
    .COPY_W(LANES),
    .GROUPED_READ(1'b0)
  ) u_need (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(capture_valid),
    .push_data({capture_touched, capture_need}),
    .pop(head_pop),
    .head_enable(1'b1),
    .head({head_touched, head_need}),
    .not_empty(head_valid),
    /* verilator lint_off PINCONNECTEMPTY */
    .not_full(),
    .drained()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  // The payload is written inverted, straight from the input register's QN.
  sgm_gated_fifo #(
    .WIDTH(LANES * QUEUED_W),
    .DEPTH(INGRESS_DEPTH),
    .READ_COPIES(LANES),
    .COPY_W(QUEUED_W),
    .PUSH_INVERTED(1'b1),
    .ROW_GATES(LANES)
  ) u_payload (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(capture_valid),
    .push_data(~capture_payload),
    .pop(head_pop),
    .head_enable(1'b1),
    .head(head_message),
    /* verilator lint_off PINCONNECTEMPTY */
    .not_empty(),
    .not_full(),
    .drained()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  // reserved lanes of the captured flit
  always_comb begin
    reserved_lanes = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      reserved_lanes = reserved_lanes + 4'(&capture_data[lane*MSG_W+MSG_W-2 +: 2]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved_step <= '0;
    end else begin
      reserved_step <= capture_valid ? reserved_lanes : 4'd0;
    end
  end

  // credit return
  assign credit_next = all_init_done & ((credits_owed != '0) | head_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_done_q <= '0;
      all_init_done <= 1'b0;
      credits_owed <= OWED_W'(INGRESS_DEPTH);
      ing_credit <= 1'b0;
    end else begin
      init_done_q <= init_done;
      all_init_done <= &init_done_q;
      credits_owed <= credits_owed + OWED_W'(head_pop) - OWED_W'(credit_next);
      ing_credit <= credit_next;
    end
  end

  assign buffer_empty = ~capture_valid & ~head_valid;

endmodule
