// FIFO with one clock gate per row and one-hot pointers. The flags are
// registered and ignore a pop in the same cycle, so a producer may push
// whenever not_full is high. head shows the oldest row while head_enable is
// high and is zero otherwise. drained tells that no row is left after this
// cycle's pop, not counting this cycle's push.
//
// The kit's scan flops have only an inverted output. PUSH_INVERTED says that
// push_data carries the word inverted, as it comes from the QN of a register,
// and HEAD_INVERTED that head is the inverted word, all ones while head_enable
// is low, for a register that stores it inverted. Either way the one-hot read
// mux takes the rows' QN with no inverter on each row bit.
//
// The read pointer is kept in READ_COPIES identical registers, each selecting
// its own group of columns, COPY_W wide from the top. The last group takes
// the rest and uses read_ptr itself. This bounds the fanout of the read
// selects on wide FIFOs and gives a narrow group of timing-critical columns a
// select of its own.
module sgm_gated_fifo #(
  parameter int WIDTH = 58,
  parameter int DEPTH = 3,
  parameter int READ_COPIES = 1,
  parameter int COPY_W = WIDTH,
  parameter bit PUSH_INVERTED = 1'b0,
  parameter bit HEAD_INVERTED = 1'b0,
  parameter bit GROUPED_READ = 1'b1,
  parameter int ROW_GATES = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  input  logic             head_enable,
  output logic [WIDTH-1:0] head,
  output logic             not_empty,
  output logic             not_full,
  output logic             drained
);

  localparam int GROUPS = DEPTH / 3;

  logic [DEPTH-1:0] write_ptr;
  logic [DEPTH-1:0] read_ptr;
  logic [DEPTH-1:0] write_next;
  logic [DEPTH-1:0] read_next;
  logic [DEPTH-1:0] row_enable;
  logic [WIDTH-1:0] column_select [DEPTH];
  logic [WIDTH-1:0] row_qn [DEPTH];
  logic [WIDTH-1:0] head_word;
  logic             last_row;
  logic             last_place;

  assign write_next = {write_ptr[DEPTH-2:0], write_ptr[DEPTH-1]};
  assign read_next = {read_ptr[DEPTH-2:0], read_ptr[DEPTH-1]};

  // read pointer copies; the last group uses read_ptr itself
  for (genvar c = 0; c < READ_COPIES; c++) begin : g_copy
    localparam int TOP = WIDTH - 1 - c * COPY_W;
    localparam int BOTTOM = (c == READ_COPIES - 1) ? 0 : TOP - COPY_W + 1;

    logic [DEPTH-1:0] copy_ptr;

    if (c == READ_COPIES - 1) begin : g_main
      assign copy_ptr = read_ptr;
    end else begin : g_extra
      (* keep *) always_ff @(posedge clk) begin
        if (!rst_n) begin
          copy_ptr <= DEPTH'(1);
        end else if (pop) begin
          copy_ptr <= {copy_ptr[DEPTH-2:0], copy_ptr[DEPTH-1]};
        end
      end
    end

    for (genvar i = 0; i < DEPTH; i++) begin : g_select
      assign column_select[i][TOP:BOTTOM] = {(TOP - BOTTOM + 1){copy_ptr[i] & head_enable}};
    end
  end

  // Rows. A wide row has one clock gate for each of ROW_GATES groups of columns,
  // so that each gate clocks a group that is placed together.
  for (genvar i = 0; i < DEPTH; i++) begin : g_row
    logic [WIDTH-1:0] row;

    assign row_enable[i] = (push & write_ptr[i]) | ~rst_n;

    for (genvar g = 0; g < ROW_GATES; g++) begin : g_gate
      localparam int LOW = g * WIDTH / ROW_GATES;
      localparam int HIGH = (g + 1) * WIDTH / ROW_GATES - 1;

      logic group_clk;

      sgm_clock_gate u_gate (
        .clk(clk),
        .enable(row_enable[i]),
        .scan_en(scan_en),
        .clk_gated(group_clk)
      );

      always_ff @(posedge group_clk) begin
        row[HIGH:LOW] <= push_data[HIGH:LOW];
      end
    end

    assign row_qn[i] = ~row;
  end

  // With GROUPED_READ the read mux is built from selects of three rows each,
  // kept apart so that each one maps to a single AND-OR or OR-AND cell on the
  // rows' QN, and the rows left over join in this module.
  if (GROUPED_READ) begin : g_grouped
    logic [WIDTH-1:0] group_qn [GROUPS];
    logic [WIDTH-1:0] head_word_n;

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      for (genvar c = 0; c < READ_COPIES; c++) begin : g_copy
        localparam int TOP = WIDTH - 1 - c * COPY_W;
        localparam int BOTTOM = (c == READ_COPIES - 1) ? 0 : TOP - COPY_W + 1;
        localparam int COLUMNS = TOP - BOTTOM + 1;

        logic [3*COLUMNS-1:0] group_rows;
        logic [2:0]           group_select;

        for (genvar w = 0; w < 3; w++) begin : g_way
          assign group_rows[w*COLUMNS +: COLUMNS] = row_qn[3*g+w][TOP:BOTTOM];
          assign group_select[w] = column_select[3*g+w][TOP];
        end

        sgm_head_select #(
          .WIDTH(COLUMNS),
          .WAYS(3),
          .INVERTED(!PUSH_INVERTED)
        ) u_select (
          .head(group_rows),
          .select(group_select),
          .message(group_qn[g][TOP:BOTTOM])
        );
      end
    end

    // groups' words, true or inverted as the rows' QN are
    always_comb begin
      if (PUSH_INVERTED) begin
        head_word = '0;
        for (int g = 0; g < GROUPS; g++) begin
          head_word = head_word | group_qn[g];
        end
        for (int i = 3 * GROUPS; i < DEPTH; i++) begin
          head_word = head_word | (row_qn[i] & column_select[i]);
        end
        head_word_n = ~head_word;
      end else begin
        head_word_n = '1;
        for (int g = 0; g < GROUPS; g++) begin
          head_word_n = head_word_n & group_qn[g];
        end
        for (int i = 3 * GROUPS; i < DEPTH; i++) begin
          head_word_n = head_word_n & (row_qn[i] | ~column_select[i]);
        end
        head_word = ~head_word_n;
      end
    end
  end else begin : g_plain
    always_comb begin
      head_word = '0;
      for (int i = 0; i < DEPTH; i++) begin
        head_word = head_word | ((PUSH_INVERTED ? row_qn[i] : ~row_qn[i]) & column_select[i]);
      end
    end
  end

  assign head = HEAD_INVERTED ? ~head_word : head_word;

  // flags from the pointers
  assign last_row = |(read_next & write_ptr);
  assign last_place = |(write_next & read_ptr);
  assign drained = ~not_empty | (pop & last_row);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= DEPTH'(1);
      read_ptr <= DEPTH'(1);
      not_empty <= 1'b0;
      not_full <= 1'b1;
    end else begin
      if (push) begin
        write_ptr <= write_next;
      end
      if (pop) begin
        read_ptr <= read_next;
      end
      not_empty <= push | ~drained;
      not_full <= pop | (not_full & ~(push & last_place));
    end
  end

endmodule
