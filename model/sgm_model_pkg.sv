// Reference model of the sparse gradient merge engine, as seen at its ports
package sgm_model_pkg;

  // geometry of the specification
  localparam int SLAB_SLOTS = 64;
  localparam int SLICES = 8;
  localparam int LANES = 8;
  localparam int REGIONS = 16;
  localparam int BLOCK_INDICES = 64;

  // message kinds
  localparam logic [1:0] KIND_NONE = 2'b00;
  localparam logic [1:0] KIND_ENTRY = 2'b01;
  localparam logic [1:0] KIND_CLOSE = 2'b10;
  localparam logic [1:0] KIND_RESERVED = 2'b11;

  // egress lane kinds
  localparam logic [1:0] OUT_NONE = 2'b00;
  localparam logic [1:0] OUT_ENTRY = 2'b01;
  localparam logic [1:0] OUT_EMPTY = 2'b10;

  localparam logic [31:0] FP32_QUIET_NAN = 32'h7FC00000;

  // FP32 addition
  // Both operands are placed exactly on a fixed-point grid of 2^-149, so the
  // sum is exact before the single rounding to nearest even.
  function automatic logic [31:0] fp32_add(input logic [31:0] a, input logic [31:0] b);
    logic sign_a;
    logic sign_b;
    logic [7:0] exp_a;
    logic [7:0] exp_b;
    logic [22:0] frac_a;
    logic [22:0] frac_b;
    logic [279:0] mag_a;
    logic [279:0] mag_b;
    logic [279:0] mag;
    logic [279:0] kept;
    logic [279:0] rest;
    logic [279:0] half;
    logic sign;
    int msb;
    int shift;
    int exponent;

    sign_a = a[31];
    sign_b = b[31];
    exp_a = a[30:23];
    exp_b = b[30:23];
    frac_a = a[22:0];
    frac_b = b[22:0];

    // NaN and infinity
    if ((exp_a == 8'hFF && frac_a != 0) || (exp_b == 8'hFF && frac_b != 0)) begin
      return FP32_QUIET_NAN;
    end
    if (exp_a == 8'hFF && exp_b == 8'hFF) begin
      return (sign_a == sign_b) ? a : FP32_QUIET_NAN;
    end
    if (exp_a == 8'hFF) begin
      return a;
    end
    if (exp_b == 8'hFF) begin
      return b;
    end

    // subnormal inputs count as zero of their sign
    mag_a = '0;
    mag_b = '0;
    if (exp_a != 0) begin
      mag_a = 280'({1'b1, frac_a}) << (exp_a - 1);
    end
    if (exp_b != 0) begin
      mag_b = 280'({1'b1, frac_b}) << (exp_b - 1);
    end
    if (mag_a == 0 && mag_b == 0) begin
      return {sign_a & sign_b, 31'b0};
    end

    // exact signed sum
    if (sign_a == sign_b) begin
      mag = mag_a + mag_b;
      sign = sign_a;
    end else if (mag_a > mag_b) begin
      mag = mag_a - mag_b;
      sign = sign_a;
    end else if (mag_b > mag_a) begin
      mag = mag_b - mag_a;
      sign = sign_b;
    end else begin
      return 32'h00000000;
    end

    msb = 0;
    for (int k = 279; k >= 0; k--) begin
      if (mag[k]) begin
        msb = k;
        break;
      end
    end

    // below 2^-126 the exact result is subnormal and is flushed
    if (msb < 23) begin
      return {sign, 31'b0};
    end

    // round to nearest even
    shift = msb - 23;
    kept = mag >> shift;
    if (shift > 0) begin
      rest = mag & ((280'b1 << shift) - 1);
      half = 280'b1 << (shift - 1);
      if (rest > half || (rest == half && kept[0])) begin
        kept = kept + 1;
      end
    end
    exponent = msb - 22;
    if (kept[24]) begin
      kept = kept >> 1;
      exponent = exponent + 1;
    end
    if (exponent >= 255) begin
      return {sign, 8'hFF, 23'b0};
    end
    return {sign, exponent[7:0], kept[22:0]};
  endfunction

  // index fields
  function automatic int unsigned block_of(input logic [23:0] index);
    return int'(index[23:6]);
  endfunction

  function automatic int unsigned slice_of(input logic [23:0] index);
    return int'(index[8:6]);
  endfunction

  function automatic int unsigned slot_of(input logic [23:0] index);
    return int'(index[23:9]) % SLAB_SLOTS;
  endfunction

  function automatic int unsigned region_of(input logic [23:0] index);
    return int'(index[23:20]);
  endfunction

  function automatic int unsigned bank_of(input logic [23:0] index);
    return int'(index[2:0]);
  endfunction

  // slab row {slot, index[5:4]} as the macro sees it
  function automatic logic [7:0] row_of(input logic [23:0] index);
    logic [5:0] slot;
    slot = 6'(slot_of(index));
    return {slot, index[5:4]};
  endfunction

  // first index of a block
  function automatic logic [23:0] block_base(input int unsigned block);
    return {block[17:0], 6'b0};
  endfunction

  // ingress and spill lanes
  function automatic logic [63:0] entry_lane(input logic [23:0] index, input logic [31:0] value);
    return {KIND_ENTRY, 6'b0, index, value};
  endfunction

  function automatic logic [63:0] close_lane(input logic [23:0] index, input logic [31:0] value);
    return {KIND_CLOSE, 6'b0, index, value};
  endfunction

  function automatic logic [1:0] lane_kind(input logic [63:0] lane);
    return lane[63:62];
  endfunction

  function automatic logic [23:0] lane_index(input logic [63:0] lane);
    return lane[55:32];
  endfunction

  function automatic logic [31:0] lane_value(input logic [63:0] lane);
    return lane[31:0];
  endfunction

  function automatic string lane_text(input logic [63:0] lane);
    string kind;
    case (lane[63:62])
      KIND_ENTRY: kind = "entry";
      KIND_CLOSE: kind = "close";
      KIND_RESERVED: kind = "reserved";
      default: kind = "none";
    endcase
    return $sformatf("%s index %06h value %08h", kind, lane[55:32], lane[31:0]);
  endfunction

  // a merged block, expected or seen on egress
  class block_result;
    int unsigned block;
    bit forced;
    bit complete;
    int last_lane;
    logic [23:0] index[$];
    logic [31:0] sum[$];

    function string text();
      string line;
      line = $sformatf("block %05h, %0d entries", block, index.size());
      if (forced) begin
        line = {line, ", forced"};
      end
      if (!complete) begin
        line = {line, " (no last lane)"};
      end
      return line;
    endfunction
  endclass

  // empty string when the observed block matches, else the first difference
  function automatic string compare_blocks(block_result expected, block_result observed, bit allow_prefix);
    if (observed.block != expected.block) begin
      return $sformatf("egress shows %s where %s is expected", observed.text(), expected.text());
    end
    if (observed.forced != expected.forced) begin
      return $sformatf("forced flag of block %05h is %0d, expected %0d", expected.block, observed.forced, expected.forced);
    end
    if (!observed.complete && !allow_prefix) begin
      return $sformatf("block %05h has no last lane", expected.block);
    end
    if (observed.complete && observed.index.size() != expected.index.size()) begin
      return $sformatf("block %05h has %0d entries on egress, expected %0d", expected.block, observed.index.size(), expected.index.size());
    end
    if (observed.index.size() > expected.index.size()) begin
      return $sformatf("block %05h has %0d entries on egress, expected %0d", expected.block, observed.index.size(), expected.index.size());
    end
    for (int k = 0; k < observed.index.size(); k++) begin
      if (observed.index[k] != expected.index[k]) begin
        return $sformatf("block %05h lane %0d is index %06h, expected %06h", expected.block, k, observed.index[k], expected.index[k]);
      end
      if (observed.sum[k] != expected.sum[k]) begin
        return $sformatf("index %06h sum is %08h, expected %08h", expected.index[k], observed.sum[k], expected.sum[k]);
      end
    end
    return "";
  endfunction

  // Events of an epoch, placed at flit boundaries (boundary b: after b
  // accepted flits). At a rest point the engine had taken every flit and let
  // out everything that it was going to, so the model must have explained
  // exactly the egress lanes and spills seen until then. This cuts off wrong
  // placements of flush markers early. The search may still not commit to a
  // placement there, because a close can open a block on either side of a
  // marker with nothing to show for it until that block ends.
  typedef enum int {EVENT_COUNT, EVENT_FLUSH, EVENT_REST} event_kind_e;

  typedef struct {
    event_kind_e kind;
    int lo;
    int hi;
    int region;
    int value;
    int egress_seen[SLICES];
    int spills_seen[SLICES];
  } epoch_event_t;

  // candidate placements that one slice's search may try
  localparam int SEARCH_TRIALS = 5000;

  typedef enum logic [1:0] {SLOT_FREE, SLOT_LIVE, SLOT_DONE} slot_state_e;

  // state of one slice in the model
  class slice_state;
    slot_state_e state[SLAB_SLOTS];
    int unsigned block[SLAB_SLOTS];
    int closes[SLAB_SLOTS];
    logic [63:0] touched[SLAB_SLOTS];
    logic [31:0] sum[SLAB_SLOTS][BLOCK_INDICES];
    int count[REGIONS];
    int message_pos;
    int spill_pos;
    int egress_pos[SLAB_SLOTS];
    bit spill_truncated;
    bit egress_truncated[SLAB_SLOTS];
    bit unchecked[SLAB_SLOTS];
    int blocks_done;
    int entries_merged;

    function new();
      for (int x = 0; x < SLAB_SLOTS; x++) begin
        state[x] = SLOT_FREE;
        block[x] = 0;
        closes[x] = 0;
        touched[x] = '0;
        egress_pos[x] = 0;
        egress_truncated[x] = 0;
        unchecked[x] = 0;
        for (int i = 0; i < BLOCK_INDICES; i++) begin
          sum[x][i] = '0;
        end
      end
      for (int r = 0; r < REGIONS; r++) begin
        count[r] = 1;
      end
      message_pos = 0;
      spill_pos = 0;
      spill_truncated = 0;
      blocks_done = 0;
      entries_merged = 0;
    endfunction

    function slice_state copy();
      slice_state c;
      c = new();
      c.state = state;
      c.block = block;
      c.closes = closes;
      c.touched = touched;
      c.sum = sum;
      c.count = count;
      c.message_pos = message_pos;
      c.spill_pos = spill_pos;
      c.egress_pos = egress_pos;
      c.spill_truncated = spill_truncated;
      c.egress_truncated = egress_truncated;
      c.unchecked = unchecked;
      c.blocks_done = blocks_done;
      c.entries_merged = entries_merged;
      return c;
    endfunction
  endclass

  // Checks one slice's spill and egress streams against its message stream.
  // The slice's choices that the specification leaves free (when a finished
  // slot is freed, where a flush marker falls in the stream) are resolved by
  // trying each choice that the observed streams allow.
  class slice_checker;
    int slice;
    bit relaxed;
    logic [63:0] messages[$];
    int message_flit[$];
    epoch_event_t events[$];
    logic [63:0] spills[$];
    block_result observed[SLAB_SLOTS][$];
    string error_text;
    int error_depth;
    slice_state result;
    int trials;

    function new(int slice_number);
      slice = slice_number;
      relaxed = 0;
      error_text = "";
      error_depth = -1;
      result = null;
      trials = 0;
    endfunction

    function bit fail(slice_state st, string text);
      int depth;
      depth = st.message_pos;
      if (depth > error_depth) begin
        error_depth = depth;
        if (st.message_pos < messages.size()) begin
          error_text = $sformatf("slice %0d, message %0d (flit %0d, %s): %s", slice, st.message_pos,
                                 message_flit[st.message_pos], lane_text(messages[st.message_pos]), text);
        end else begin
          error_text = $sformatf("slice %0d, end of stream: %s", slice, text);
        end
      end
      return 0;
    endfunction

    function bit finalize(slice_state st, int x, bit forced);
      block_result expected;
      block_result seen;
      string difference;
      bit last_seen;

      expected = new();
      expected.block = st.block[x];
      expected.forced = forced;
      expected.complete = 1;
      for (int i = 0; i < BLOCK_INDICES; i++) begin
        if (st.touched[x][i]) begin
          expected.index.push_back(block_base(st.block[x]) | 24'(i));
          expected.sum.push_back(st.sum[x][i]);
        end
      end
      st.state[x] = SLOT_DONE;
      st.blocks_done++;

      if (st.egress_pos[x] >= observed[x].size()) begin
        if (relaxed) begin
          st.egress_truncated[x] = 1;
          return 1;
        end
        return fail(st, $sformatf("%s never appears on egress", expected.text()));
      end
      if (st.egress_truncated[x]) begin
        return fail(st, $sformatf("egress shows a block on slot %0d after one that is missing", x));
      end
      seen = observed[x][st.egress_pos[x]];
      last_seen = (st.egress_pos[x] == observed[x].size() - 1);
      difference = compare_blocks(expected, seen, relaxed && last_seen);
      st.egress_pos[x]++;
      if (difference != "") begin
        return fail(st, difference);
      end
      return 1;
    endfunction

    function bit apply(slice_state st, int x, logic [63:0] message);
      logic [23:0] index;
      int i;
      int unsigned region;
      index = lane_index(message);
      if (lane_kind(message) == KIND_ENTRY) begin
        i = int'(index[5:0]);
        st.sum[x][i] = fp32_add(st.touched[x][i] ? st.sum[x][i] : 32'h0, lane_value(message));
        st.touched[x][i] = 1'b1;
        st.entries_merged++;
        return 1;
      end
      region = region_of(index);
      st.closes[x]++;
      if (st.closes[x] >= st.count[region]) begin
        return finalize(st, x, 0);
      end
      return 1;
    endfunction

    function void allocate(slice_state st, int x, int unsigned block);
      st.state[x] = SLOT_LIVE;
      st.block[x] = block;
      st.closes[x] = 0;
      st.touched[x] = '0;
      for (int i = 0; i < BLOCK_INDICES; i++) begin
        st.sum[x][i] = '0;
      end
    endfunction

    // one message through the slot lookup
    function bit step(slice_state st);
      logic [63:0] message;
      logic [23:0] index;
      int unsigned block;
      int x;
      bit spill_next;
      bit spills_left;

      message = messages[st.message_pos];
      index = lane_index(message);
      block = block_of(index);
      x = int'(slot_of(index));
      spills_left = st.spill_pos < spills.size();
      spill_next = spills_left && spills[st.spill_pos] == message;
      if (st.unchecked[x]) begin
        if (spill_next) begin
          st.spill_pos++;
        end
        st.message_pos++;
        return 1;
      end

      case (st.state[x])
        SLOT_FREE: begin
          if (spill_next) begin
            return fail(st, $sformatf("spilled although slot %0d was free", x));
          end
          allocate(st, x, block);
          if (!apply(st, x, message)) begin
            return 0;
          end
        end
        SLOT_LIVE: begin
          if (st.block[x] == block) begin
            if (spill_next) begin
              return fail(st, $sformatf("spilled although its block was live on slot %0d", x));
            end
            if (!apply(st, x, message)) begin
              return 0;
            end
          end else if (spill_next) begin
            st.spill_pos++;
          end else if (relaxed && !spills_left) begin
            st.spill_truncated = 1;
          end else begin
            return fail(st, $sformatf("must spill, slot %0d is held by live block %05h", x, st.block[x]));
          end
        end
        default: begin
          // Finished block still on the slot, or the slot already freed. With
          // the spill stream cut by a reset the message may have spilled and
          // been lost, so the slot is not checked from here on.
          if (spill_next) begin
            st.spill_pos++;
          end else if (relaxed && !spills_left) begin
            st.spill_truncated = 1;
            st.unchecked[x] = 1;
          end else begin
            allocate(st, x, block);
            if (!apply(st, x, message)) begin
              return 0;
            end
          end
        end
      endcase
      st.message_pos++;
      return 1;
    endfunction

    function bit advance(slice_state st, int target);
      while (st.message_pos < target) begin
        if (!step(st)) begin
          return 0;
        end
      end
      return 1;
    endfunction

    function bit apply_event(slice_state st, epoch_event_t event_item);
      int blocks;
      if (event_item.kind == EVENT_COUNT) begin
        st.count[event_item.region] = event_item.value;
        return 1;
      end
      if (event_item.kind == EVENT_REST) begin
        if (!st.spill_truncated && st.spill_pos != event_item.spills_seen[slice]) begin
          return fail(st, $sformatf("at rest after flit %0d, %0d spills explained of %0d seen", event_item.lo - 1,
                                    st.spill_pos, event_item.spills_seen[slice]));
        end
        for (int x = 0; x < SLAB_SLOTS; x++) begin
          blocks = 0;
          foreach (observed[x][b]) begin
            blocks += (observed[x][b].last_lane < event_item.egress_seen[slice]);
          end
          if (!st.unchecked[x] && st.egress_pos[x] != blocks) begin
            return fail(st, $sformatf("at rest after flit %0d, %0d blocks on slot %0d explained of %0d seen on egress",
                                      event_item.lo - 1, st.egress_pos[x], x, blocks));
          end
        end
        return 1;
      end
      for (int x = 0; x < SLAB_SLOTS; x++) begin
        if (st.state[x] == SLOT_LIVE && !st.unchecked[x]) begin
          if (!finalize(st, x, 1)) begin
            return 0;
          end
        end
      end
      return 1;
    endfunction

    function bit finish(slice_state st);
      if (st.spill_pos < spills.size()) begin
        return fail(st, $sformatf("spill of %s is not explained", lane_text(spills[st.spill_pos])));
      end
      for (int x = 0; x < SLAB_SLOTS; x++) begin
        if (st.egress_pos[x] < observed[x].size() && !st.unchecked[x]) begin
          return fail(st, $sformatf("egress %s on slot %0d is not explained", observed[x][st.egress_pos[x]].text(), x));
        end
      end
      return 1;
    endfunction

    // first message position at or after a flit boundary
    function int position_of(int flit);
      int lo;
      int hi;
      int mid;
      lo = 0;
      hi = message_flit.size();
      while (lo < hi) begin
        mid = (lo + hi) / 2;
        if (message_flit[mid] < flit) begin
          lo = mid + 1;
        end else begin
          hi = mid;
        end
      end
      return lo;
    endfunction

    // depth-first search over the positions of flush markers
    function bit run();
      slice_state st;
      slice_state base_stack[$];
      int event_stack[$];
      int pos_stack[$];
      int hi_stack[$];
      int k;
      int lo_pos;
      int hi_pos;
      bit descend;

      st = new();
      k = 0;
      forever begin
        descend = 0;
        if (k == events.size()) begin
          if (advance(st, messages.size()) && finish(st)) begin
            result = st;
            return 1;
          end
        end else begin
          lo_pos = position_of(events[k].lo);
          hi_pos = position_of(events[k].hi);
          if (advance(st, lo_pos)) begin
            base_stack.push_back(st);
            event_stack.push_back(k);
            pos_stack.push_back((st.message_pos > lo_pos) ? st.message_pos : lo_pos);
            hi_stack.push_back((st.message_pos > hi_pos) ? st.message_pos : hi_pos);
          end
        end

        // next candidate of the innermost open event
        while (!descend && base_stack.size() > 0) begin
          slice_state candidate;
          int top;
          int pos;
          top = base_stack.size() - 1;
          if (pos_stack[top] > hi_stack[top]) begin
            void'(base_stack.pop_back());
            void'(event_stack.pop_back());
            void'(pos_stack.pop_back());
            void'(hi_stack.pop_back());
            continue;
          end
          pos = pos_stack[top];
          pos_stack[top] = pos + 1;
          trials++;
          if (trials > SEARCH_TRIALS) begin
            error_text = {error_text, $sformatf(" (search stopped after %0d trials)", SEARCH_TRIALS)};
            return 0;
          end
          candidate = base_stack[top].copy();
          if (!advance(candidate, pos)) begin
            pos_stack[top] = hi_stack[top] + 1;
            continue;
          end
          if (!apply_event(candidate, events[event_stack[top]])) begin
            continue;
          end
          st = candidate;
          k = event_stack[top] + 1;
          descend = 1;
        end
        if (!descend) begin
          return 0;
        end
      end
    endfunction
  endclass

  // One epoch: the traffic between two resets and what it produced
  class epoch_checker;
    string name;
    bit relaxed;
    logic [511:0] flits[$];
    epoch_event_t events[$];
    logic [63:0] spill_lanes[SLICES][$];
    logic [63:0] egress_lanes[SLICES][$];
    int reserved_lanes;
    int spills_checked;
    int blocks_checked;
    int entries_checked;
    int slots_unchecked;
    int search_trials;
    string errors[$];

    function new(string epoch_name);
      name = epoch_name;
      relaxed = 0;
      reserved_lanes = 0;
      spills_checked = 0;
      blocks_checked = 0;
      entries_checked = 0;
      slots_unchecked = 0;
      search_trials = 0;
    endfunction

    function void add_flush(int lo, int hi);
      epoch_event_t item;
      item.kind = EVENT_FLUSH;
      item.lo = (lo < 0) ? 0 : lo;
      item.hi = (hi < item.lo) ? item.lo : hi;
      item.region = 0;
      item.value = 0;
      events.push_back(item);
    endfunction

    function void add_rest();
      epoch_event_t item;
      item.kind = EVENT_REST;
      item.lo = flits.size();
      item.hi = flits.size();
      item.region = 0;
      item.value = 0;
      for (int s = 0; s < SLICES; s++) begin
        item.egress_seen[s] = egress_lanes[s].size();
        item.spills_seen[s] = spill_lanes[s].size();
      end
      events.push_back(item);
    endfunction

    function void add_count(int region, int value);
      epoch_event_t item;
      item.kind = EVENT_COUNT;
      item.lo = flits.size();
      item.hi = flits.size();
      item.region = region;
      item.value = value;
      events.push_back(item);
    endfunction

    // egress lanes of one slice into blocks per slot
    function void parse_egress(int s, slice_checker verifier);
      block_result current;
      logic [63:0] lane;
      logic [23:0] index;
      current = null;
      for (int k = 0; k < egress_lanes[s].size(); k++) begin
        lane = egress_lanes[s][k];
        index = lane[55:32];
        if (current == null) begin
          current = new();
          current.block = block_of(index);
          current.forced = lane[60];
          current.complete = 0;
          current.last_lane = egress_lanes[s].size();
          verifier.observed[slot_of(index)].push_back(current);
        end
        if (lane[63:62] == OUT_ENTRY) begin
          current.index.push_back(index);
          current.sum.push_back(lane[31:0]);
        end
        if (lane[61]) begin
          current.complete = 1;
          current.last_lane = k;
          current = null;
        end
      end
    endfunction

    function int check();
      slice_checker verifier;
      logic [63:0] lane;
      for (int s = 0; s < SLICES; s++) begin
        verifier = new(s);
        verifier.relaxed = relaxed;
        verifier.events = events;
        verifier.spills = spill_lanes[s];
        parse_egress(s, verifier);
        for (int f = 0; f < flits.size(); f++) begin
          for (int l = 0; l < LANES; l++) begin
            lane = flits[f][64 * l +: 64];
            // bits [61:56] are ignored on ingress and zero on the spill port
            lane[61:56] = 6'b0;
            if ((lane[63:62] == KIND_ENTRY || lane[63:62] == KIND_CLOSE) && slice_of(lane[55:32]) == s) begin
              verifier.messages.push_back(lane);
              verifier.message_flit.push_back(f);
            end
          end
        end
        if (verifier.run()) begin
          spills_checked += verifier.spills.size();
          if (verifier.trials > search_trials) begin
            search_trials = verifier.trials;
          end
          blocks_checked += verifier.result.blocks_done;
          entries_checked += verifier.result.entries_merged;
          for (int x = 0; x < SLAB_SLOTS; x++) begin
            slots_unchecked += verifier.result.unchecked[x];
          end
        end else begin
          errors.push_back($sformatf("%s: %s", name, verifier.error_text));
        end
      end
      return errors.size();
    endfunction
  endclass

endpackage
