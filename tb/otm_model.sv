package otm_model_pkg;

  // ARITHMETIC

  localparam bit [25:0] HALF_WRAP = 26'h2000000;

  function automatic bit [25:0] later(bit [25:0] x, bit [25:0] y);
    bit [25:0] diff;
    diff = x - y;
    return (diff < HALF_WRAP) ? x : y;
  endfunction

  function automatic bit is_ahead(bit [25:0] x, bit [25:0] y);
    bit [25:0] diff;
    diff = x - y;
    return diff != 0 && diff < HALF_WRAP;
  endfunction

  function automatic bit [31:0] toeplitz(bit [135:0] key, bit [103:0] tuple);
    bit [31:0] result;
    result = 0;
    for (int j = 0; j < 104; j++)
      if (tuple[j]) result ^= key[j + 1 +: 32];
    return result;
  endfunction

  // Reciprocal layout as in the flow entry: exponent 15:12, mantissa 11:0.
  function automatic longint rate_product(bit [13:0] length, bit [15:0] recip);
    longint product;
    product = (longint'(length) * longint'(recip[11:0])) << recip[15:12];
    product = product >> 12;
    if (product > 64'd33554432) product = 64'd33554432;
    return product;
  endfunction

  function automatic bit early_drop(longint p_class, longint r_class, longint n_class,
                                    longint rate, int c1_shift, longint u);
    longint m;
    m = (rate * n_class) << c1_shift;
    if (p_class == 0) return 0;
    if (p_class >= 4096) return 1;
    if (p_class * (r_class + m) < 4096 * r_class) return u * r_class < p_class * m;
    return (4096 - p_class) * r_class < (4096 - u) * m;
  endfunction

  function automatic bit [31:0] lfsr_next(bit [31:0] value);
    return value[0] ? ((value >> 1) ^ 32'h80200003) : (value >> 1);
  endfunction

  function automatic bit [10:0] window_of(bit [25:0] t, int win_shift);
    bit [21:0] cycles;
    cycles = t[25:4];
    return 11'(cycles >> win_shift);
  endfunction

  // Best-effort entry fields after an admitted packet of window w.
  function automatic bit [63:0] rate_update(bit [63:0] entry, bit [13:0] length, bit [10:0] w);
    bit [15:0] rate;
    bit [15:0] bytes;
    bit [10:0] gap;
    int unsigned sum;
    rate = entry[42:27];
    bytes = entry[26:11];
    gap = w - entry[10:0];
    if (gap == 0) begin
      sum = bytes + length;
      bytes = (sum > 65535) ? 16'hFFFF : 16'(sum);
    end else begin
      sum = (rate + bytes) >> 1;
      if (gap >= 17) sum = 0;
      else sum = sum >> (gap - 1);
      rate = 16'(sum);
      bytes = 16'(length);
    end
    entry[42:27] = rate;
    entry[26:11] = bytes;
    entry[10:0] = w;
    return entry;
  endfunction

  // STIMULUS RANDOM NUMBERS

  // xorshift64*, kept in the bench so that every simulator draws the same traffic.
  // Simulators order the calls within one expression or argument list differently,
  // so callers draw at most one number in each argument list.
  class otm_random;
    bit [63:0] state;

    function new(int seed);
      state = 64'h9E3779B97F4A7C15 ^ (64'(seed) << 17) ^ 64'(seed);
      for (int i = 0; i < 8; i++) void'(next());
    endfunction

    function bit [31:0] next();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return 32'((state * 64'h2545F4914F6CDD1D) >> 32);
    endfunction

    function int below(int limit);
      return int'(next() % 32'(limit));
    endfunction

    function bit [103:0] tuple();
      bit [31:0] words[5];
      foreach (words[i]) words[i] = next();
      return {words[0], words[1], 16'(words[2]), 16'(words[3]), 8'(words[4])};
    endfunction
  endclass

  // DESCRIPTOR RECORD

  localparam int IN_PIPE = 0;
  localparam int DROPPED = 1;
  localparam int QUEUED = 2;
  localparam int SENT = 3;
  localparam int NOTICED = 4;
  localparam int LOST = 5;

  class otm_desc;
    int seq;
    longint accepted;
    bit [159:0] data;
    bit [23:0] handle;
    bit [13:0] length;
    bit [3:0] class_id;
    bit guaranteed;
    int state;
    int reason;
    bit has_index;
    bit [25:0] arrival;
    longint walk_lo;
    longint walk_hi;
    longint p_class;
    longint r_class;
    int n_lo;
    int n_hi;
    longint s_class;
    bit [11:0] random;
    bit [15:0] grecip;
    int slice;
    int set;
    bit [13:0] tag;
    longint flow_key;
    bit slice_admitted;
    bit [25:0] departure;
    bit [25:0] departure_alt;
    longint slot_exact;
    longint slot_lo;
    longint slot_hi;
    longint slot_served;                    // last slot sent before pipeline cycle 12
    longint slot_now;                       // slot of now in pipeline cycle 11
    bit slot_checked;
    longint appended;
    longint eligible_figure;
    longint eligible_walk;
    longint noticed;
    bit drop_alone;
    bit grecip_either;                      // a GRECIP write was pending in pipeline cycle 1
    bit [15:0] grecip_other;
    bit has_other;                          // flow created while that write was pending
    bit [25:0] departure_other;
    longint other_lo;
    longint other_hi;
    bit shift_loose;                        // queued or in flight across a SLOT_SHIFT change
    function new();
      state = IN_PIPE;
      reason = 0;
      has_index = 0;
      slice_admitted = 0;
      slot_checked = 1;
      noticed = -1;
      drop_alone = 0;
      grecip_either = 0;
      has_other = 0;
      shift_loose = 0;
    endfunction
  endclass

  // REFERENCE MODEL

  localparam int HISTORY = 16384;
  localparam int LAG = 40;
  localparam int WALK_JITTER = 8;
  localparam int FIGURE_LATENCY = 4;
  localparam int WALK_SLACK = 8;
  localparam int READ_AHEAD = 8;

  typedef struct {
    int unsigned addr;
    bit [31:0] data;
    longint first;
    longint last;
    bit matched;
    bit [31:0] low;
    bit [31:0] high;
    bit has_range;
    bit [31:0] seen_min;
    bit [31:0] seen_max;
  } read_check_t;

  typedef struct {
    int unsigned addr;
    bit [31:0] data;
    longint first;
    longint last;
    bit done;
  } write_t;

  typedef struct {
    longint cycle;
    int slice;
    int set;
    bit [127:0] word;
  } op_history_t;

  typedef struct {
    longint cycle;
    int class_id;
    int delta;
    int bound;                              // 0 both, 1 low only, 2 high only
  } flow_event_t;

  typedef struct {
    longint cycle;
    int slice;
    int set;
  } age_visit_t;

  localparam int AGER_LATE = 400;           // a visit waits at most about 330 cycles
  localparam int FLOWS_MOD = 8192;          // N_x is 13 bits and wraps
  localparam int WRITE_COUNT_SPAN = 12;     // a table write reaches N_x within this many cycles
  localparam int SPACING_PERIOD = 13;       // cycles per class of the spacing divider
  localparam int SHIFT_SETTLE = 16;         // cycles after a SLOT_SHIFT change still judged loosely
  localparam int SHIFT_QUIET = 128;         // cycles with no descriptor held before exact checks resume
  localparam longint NEVER = 64'h7FFFFFFFFFFF;

  class otm_model;
    string label;
    bit trace;
    int errors;
    int shown;
    int classes;

    // port history, indexed by cycle
    bit ev_accept[HISTORY];
    bit [159:0] ev_data[HISTORY];
    bit ev_deq[HISTORY];
    bit [63:0] ev_word[HISTORY];
    bit ev_drop[HISTORY];
    bit [23:0] ev_handle[HISTORY];
    bit ev_desc_ready[HISTORY];
    bit ev_deq_ready[HISTORY];
    bit ev_drop_ready[HISTORY];
    bit ev_deq_valid[HISTORY];
    bit ev_drop_valid[HISTORY];
    longint recorded;
    longint model_cycle;

    // descriptors
    otm_desc descs[int];
    int handle_seq[bit [23:0]];
    int next_seq;
    int max_noticed_seq;
    longint last_drop_idle;
    otm_desc pipe[$];
    otm_desc drop_expect[$];
    int flow_queue[longint][$];
    int flow_generation[int];
    bit [63:0] other_table[int];            // way as created by the other GRECIP value

    // resets
    bit running;
    longint t0;
    longint reset_cycle;
    bit reset_pending;
    longint lost_total;

    // time and configuration
    longint now_abs;
    longint time_offset;
    bit time_fuzzy;
    bit shift_changing;                     // SLOT_SHIFT write requested, not yet settled
    longint shift_settled;                  // last cycle judged loosely after the change
    longint shift_busy;                     // last cycle with a descriptor held after the change
    int shift_epoch;
    bit [31:0] lfsr;
    bit [31:0] cfg_config;
    bit [31:0] cfg_idle;
    bit [31:0] cfg_qmax;
    bit [31:0] cfg_hash[5];
    bit [31:0] ft_addr;
    bit [31:0] ft_lo;
    bit [31:0] ft_hi;
    bit [31:0] cls_min_th[16];
    bit [31:0] cls_inv_span[16];
    bit [31:0] cls_grecip[16];
    bit [31:0] cls_quota[16];

    // class state
    longint backlog[16];
    longint admitted_bytes[16];
    longint q_avg[16];
    longint r_avg[16];
    int n_lo[16];
    int n_hi[16];
    longint stored[16];
    longint p_class[16];
    longint s_class[16];
    bit [25:0] f_class[16];
    longint p_next[16];
    longint p_when[16];
    longint s_next[16];
    longint s_when[16];
    flow_event_t flow_events[$];
    age_visit_t age_visits[$];
    longint sent_bytes[16];                 // dequeue transfers of the last cycle
    longint sent_stored[16];

    // store
    longint held;
    int freed_at[16];
    longint held_release;
    longint stored_release[16];

    // flow table
    bit [63:0] flow_table[4][1024][2];
    op_history_t op_history[$];

    // calendar
    int pend_exact[longint];
    int pend_loose;
    longint walk_floor;
    int figure_events[longint];
    int walk_events[longint];
    int figure_waiting;
    int walk_waiting;
    longint last_sent_slot;
    longint flow_last_slot[longint];

    // counters, with history for reads in flight
    longint cnt_accepted;
    longint cnt_sent;
    longint cnt_drops[8];
    longint hist_accepted[HISTORY];
    longint hist_sent[HISTORY];
    longint hist_drops[8][HISTORY];
    longint hist_held[HISTORY];

    // register traffic
    read_check_t reads[$];
    write_t writes[$];
    bit table_op_pending;
    bit [31:0] table_op_cmd;
    longint table_op_first;

    // figures
    longint figure_from;
    longint figure_to;
    bit figure_on;
    longint figure_cycles;
    longint figure_sent;
    longint outstanding;
    longint admitted_total;
    longint dropped_total;
    longint reason_total[8];
    longint table_ops;
    longint decisions[3][4][3][3][2];
    longint boundaries[3];
    longint late_sent;
    longint late_lagging;

    function new(string name);
      label = name;
      trace = 0;
      errors = 0;
      shown = 0;
      classes = 8;
      recorded = -1;
      model_cycle = 0;
      next_seq = 0;
      max_noticed_seq = -1;
      last_drop_idle = -1;
      running = 0;
      t0 = -1;
      reset_pending = 0;
      reset_cycle = -1;
      lost_total = 0;
      figure_on = 0;
      figure_from = 64'h7FFFFFFFFFFFFFFF;
      figure_to = 64'h7FFFFFFFFFFFFFFF;
      figure_cycles = 0;
      figure_sent = 0;
      table_op_pending = 0;
      for (int i = 0; i < HISTORY; i++) begin
        ev_accept[i] = 0;
        ev_deq[i] = 0;
        ev_drop[i] = 0;
        ev_desc_ready[i] = 0;
        ev_deq_ready[i] = 0;
        ev_drop_ready[i] = 0;
        ev_deq_valid[i] = 0;
        ev_drop_valid[i] = 0;
      end
      reset_state();
    endfunction

    function void fail(longint cycle, string text);
      errors++;
      if (shown < 40) begin
        shown++;
        $display("MISMATCH %s cycle %0d (T0+%0d): %s", label, cycle, cycle - t0, text);
      end
    endfunction

    function void reset_state();
      now_abs = 0;
      time_offset = 0;
      time_fuzzy = 0;
      lfsr = 1;
      cfg_config = 32'h00033A00;
      cfg_idle = 32'h400;
      cfg_qmax = 32'hFFFFFF;
      cfg_hash[0] = 32'h6D5A56DA;
      cfg_hash[1] = 32'h255B0EC2;
      cfg_hash[2] = 32'h4167253D;
      cfg_hash[3] = 32'h43A38FB0;
      cfg_hash[4] = 32'h000000D0;
      ft_addr = 0;
      ft_lo = 0;
      ft_hi = 0;
      for (int x = 0; x < 16; x++) begin
        cls_min_th[x] = 32'hFFFFFF;
        cls_inv_span[x] = 0;
        cls_grecip[x] = 0;
        cls_quota[x] = 32'h400;
        backlog[x] = 0;
        admitted_bytes[x] = 0;
        q_avg[x] = 0;
        r_avg[x] = 1;
        n_lo[x] = 0;
        n_hi[x] = 0;
        stored[x] = 0;
        p_class[x] = 0;
        s_class[x] = 0;
        f_class[x] = 0;
        p_when[x] = -1;
        s_when[x] = -1;
        sent_bytes[x] = 0;
        sent_stored[x] = 0;
      end
      flow_events.delete();
      age_visits.delete();
      held = 0;
      for (int i = 0; i < 16; i++) freed_at[i] = 0;
      for (int s = 0; s < 4; s++)
        for (int r = 0; r < 1024; r++) begin
          flow_table[s][r][0] = 0;
          flow_table[s][r][1] = 0;
        end
      op_history.delete();
      pend_exact.delete();
      pend_loose = 0;
      walk_floor = 0;
      figure_events.delete();
      walk_events.delete();
      figure_waiting = 0;
      walk_waiting = 0;
      last_sent_slot = -1;
      flow_last_slot.delete();
      cnt_accepted = 0;
      cnt_sent = 0;
      for (int r = 0; r < 8; r++) cnt_drops[r] = 0;
      pipe.delete();
      flow_queue.delete();
      flow_generation.delete();
      other_table.delete();
      shift_changing = 0;
      shift_settled = -1;
      shift_busy = -1;
      shift_epoch = 0;
    endfunction

    // CONFIGURATION FIELDS

    function int slot_shift();
      return int'(cfg_config[2:0]);
    endfunction

    function int win_shift();
      return int'(cfg_config[11:8]);
    endfunction

    function int qavg_shift();
      return int'(cfg_config[15:12]);
    endfunction

    function int ravg_shift();
      return int'(cfg_config[19:16]);
    endfunction

    function int c1_shift();
      return int'(cfg_config[22:20]);
    endfunction

    function longint admitted_limit();
      return (longint'(65535) * classes) / 4;
    endfunction

    function bit [135:0] hash_key();
      return {cfg_hash[4][7:0], cfg_hash[3], cfg_hash[2], cfg_hash[1], cfg_hash[0]};
    endfunction

    function bit [25:0] now_ticks();
      return 26'(now_abs * 16);
    endfunction

    function longint span();
      return longint'(511) << (4 + slot_shift());
    endfunction

    // Absolute (unwrapped) tick value of a wrapped time near now.
    function longint unwrap(bit [25:0] t);
      bit [25:0] diff;
      longint offset;
      diff = t - now_ticks();
      offset = (diff >= HALF_WRAP) ? longint'(diff) - 64'd67108864 : longint'(diff);
      return now_abs * 16 + offset;
    endfunction

    function longint slot_of_abs(longint ticks);
      return ticks >>> (4 + slot_shift());
    endfunction

    function longint cycle_of_slot(longint slot);
      return t0 + (slot << slot_shift()) - time_offset;
    endfunction

    // PORT HISTORY

    function void record(longint cycle, bit accept, bit [159:0] data, bit deq, bit [63:0] word,
                         bit drop, bit [23:0] handle, bit desc_ready, bit deq_ready,
                         bit drop_ready, bit deq_valid, bit drop_valid);
      int i;
      otm_desc d;
      i = int'(cycle % HISTORY);
      recorded = cycle;
      ev_accept[i] = accept;
      ev_data[i] = data;
      ev_deq[i] = deq;
      ev_word[i] = word;
      ev_drop[i] = drop;
      ev_handle[i] = handle;
      ev_desc_ready[i] = desc_ready;
      ev_deq_ready[i] = deq_ready;
      ev_drop_ready[i] = drop_ready;
      ev_deq_valid[i] = deq_valid;
      ev_drop_valid[i] = drop_valid;
      if (accept) begin
        d = new();
        d.seq = next_seq++;
        d.accepted = cycle;
        d.data = data;
        d.handle = data[127:104];
        d.length = data[141:128];
        d.class_id = data[145:142];
        d.guaranteed = data[146];
        descs[d.seq] = d;
        if (handle_seq.exists(d.handle)) fail(cycle, $sformatf("bench reused handle %06h", d.handle));
        handle_seq[d.handle] = d.seq;
      end
      if (drop && handle_seq.exists(handle) && descs.exists(handle_seq[handle])) begin
        d = descs[handle_seq[handle]];
        if (d.noticed < 0) d.noticed = cycle;
        if (d.seq > max_noticed_seq) max_noticed_seq = d.seq;
      end
      if (!drop_valid) last_drop_idle = cycle;
    endfunction

    // Whether the DUT dropped d: 1 seen, 0 not dropped, -1 not yet known.
    function int drop_seen(otm_desc d);
      if (d.noticed >= 0) return 1;
      if (max_noticed_seq > d.seq) return 0;
      if (last_drop_idle >= d.accepted + 20) return 0;
      return -1;
    endfunction

    function bit settled(longint cycle);
      foreach (pipe[i])
        if (drop_seen(pipe[i]) < 0) return 0;
      return 1;
    endfunction

    // Step the model as far as the port history allows.
    function void advance();
      while (model_cycle + LAG <= recorded) begin
        if (running && !settled(model_cycle) && model_cycle + HISTORY - 64 > recorded) break;
        step(model_cycle);
        model_cycle++;
      end
    endfunction

    // REGISTER PORT

    function void core_reset(longint cycle);
      reset_pending = 1;
      reset_cycle = cycle;
    endfunction

    function void start(longint cycle);
      t0 = cycle;
    endfunction

    function void write_started(int unsigned addr, bit [31:0] data, longint first);
      write_t w;
      w.addr = addr;
      w.data = data;
      w.first = first;
      w.last = -1;
      w.done = 0;
      writes.push_back(w);
    endfunction

    function void write_acked(longint last);
      foreach (writes[i])
        if (writes[i].last < 0) begin
          writes[i].last = last;
          break;
        end
    endfunction

    // A request cut by the management reset; the bench reads the register back afterwards.
    function void write_abandoned();
      foreach (writes[i])
        if (writes[i].last < 0) begin
          writes.delete(i);
          break;
        end
    endfunction

    function void force_register(int unsigned addr, bit [31:0] data);
      apply_write(addr, data, model_cycle);
    endfunction

    function void read_done(int unsigned addr, bit [31:0] data, longint first, longint last);
      read_check_t r;
      r.addr = addr;
      r.data = data;
      r.first = first;
      r.last = last;
      r.matched = 0;
      r.has_range = 0;
      r.seen_min = 32'hFFFFFFFF;
      r.seen_max = 0;
      reads.push_back(r);
    endfunction

    function bit class_register(int unsigned addr, output int class_id, output int field);
      if (addr < 12'h100 || addr > 12'h1FF) return 0;
      class_id = int'((addr - 12'h100) >> 4);
      field = int'(addr & 15);
      return 1;
    endfunction

    function void apply_write(int unsigned addr, bit [31:0] data, longint cycle);
      int class_id;
      int field;
      case (addr)
        12'h001: begin
          int old_shift;
          old_shift = slot_shift();
          cfg_config = data & 32'h007FFF07;
          if (slot_shift() != old_shift) begin
            loosen_queued(cycle);
            walk_floor = (walk_floor << (4 + old_shift)) >>> (4 + slot_shift());
            last_sent_slot = -1;
            flow_last_slot.delete();
            shift_epoch++;
            shift_changing = 1;
            shift_settled = cycle + SHIFT_SETTLE;
          end
        end
        12'h002: cfg_idle = data & 32'h7FF;
        12'h003: cfg_qmax = data & 32'hFFFFFF;
        12'h004: begin
          longint target;
          longint current;
          target = longint'(data & 32'h3FFFFF);
          current = now_abs & 64'h3FFFFF;
          time_offset += (target - current) & 64'h3FFFFF;
          now_abs += (target - current) & 64'h3FFFFF;
          walk_floor = slot_of_abs(now_abs * 16);
          time_fuzzy = 1;
          last_sent_slot = -1;
          flow_last_slot.delete();

          // A forward load can make every flow idle, and the ager may then remove
          // any unpinned way unseen by the bench, which takes N_x down by up to its
          // class's unpinned ways. A packet that finds such a flow gone creates it
          // again, so the count never rises above the model's.
          for (int s = 0; s < 4; s++)
            for (int r = 0; r < 1024; r++)
              for (int w = 0; w < 2; w++)
                if (flow_table[s][r][w][63] && !flow_table[s][r][w][43])
                  n_lo[flow_table[s][r][w][61:58]]--;
        end
        12'h008, 12'h009, 12'h00A, 12'h00B: cfg_hash[addr - 12'h008] = data;
        12'h00C: cfg_hash[4] = data & 32'hFF;
        12'h010: ft_addr = data & 32'h1FFF;
        12'h011: ft_lo = data;
        12'h012: ft_hi = data;
        default: begin
          if (class_register(addr, class_id, field) && class_id < classes) begin
            case (field)
              0: cls_min_th[class_id] = data & 32'hFFFFFF;
              1: cls_inv_span[class_id] = data & 32'hFFFF;
              3: cls_grecip[class_id] = data & 32'hFFFF;
              4: cls_quota[class_id] = data & 32'h7FF;
              default: ;
            endcase
          end
        end
      endcase
    endfunction

    function void table_op(longint cycle);
      int slice;
      int set;
      int way;
      bit [63:0] old_entry;
      bit [63:0] new_entry;
      op_history_t h;
      slice = int'(ft_addr[11:10]);
      set = int'(ft_addr[9:0]);
      way = int'(ft_addr[12]);
      table_ops++;
      if (table_op_cmd == 1) begin
        {ft_hi, ft_lo} = flow_table[slice][set][way];
        return;
      end
      if (table_op_cmd != 2) return;
      h.cycle = cycle;
      h.slice = slice;
      h.set = set;
      h.word = {flow_table[slice][set][1], flow_table[slice][set][0]};
      op_history.push_back(h);
      old_entry = flow_table[slice][set][way];
      new_entry = {ft_hi, ft_lo};

      // A rewritten finish time or rate may let later packets overtake queued ones.
      if (old_entry[63]) begin
        int key;
        key = {2'(slice), 10'(set), old_entry[57:44], old_entry[61:58], old_entry[62]};
        flow_generation[key] = flow_generation.exists(key) ? flow_generation[key] + 1 : 1;
      end

      // The count moves somewhere between the operation's dispatch and its acknowledge.
      if (old_entry[63] && int'(old_entry[61:58]) < classes) begin
        flow_event(cycle + 1, int'(old_entry[61:58]), -1, 1);
        flow_event(cycle + WRITE_COUNT_SPAN, int'(old_entry[61:58]), -1, 2);
      end
      if (new_entry[63] && int'(new_entry[61:58]) < classes) begin
        flow_event(cycle + 1, int'(new_entry[61:58]), 1, 2);
        flow_event(cycle + WRITE_COUNT_SPAN, int'(new_entry[61:58]), 1, 1);
      end
      flow_table[slice][set][way] = new_entry;
      other_table.delete(way_key(slice, set, way));
    endfunction

    // Register value in the cycle being stepped; has_range asks for a bounded check instead.
    function bit [31:0] register_value(int unsigned addr);
      int class_id;
      int field;
      case (addr)
        12'h000: return 32'h4F544D01;
        12'h001: return cfg_config;
        12'h002: return cfg_idle;
        12'h003: return cfg_qmax;
        12'h004: return 32'(now_abs & 64'h3FFFFF);
        12'h008, 12'h009, 12'h00A, 12'h00B, 12'h00C: return cfg_hash[addr - 12'h008];
        12'h010: return ft_addr;
        12'h011: return ft_lo;
        12'h012: return ft_hi;
        default: ;
      endcase
      if (class_register(addr, class_id, field)) begin
        if (class_id >= classes) return 0;
        case (field)
          0: return cls_min_th[class_id];
          1: return cls_inv_span[class_id];
          3: return cls_grecip[class_id];
          4: return cls_quota[class_id];
          5: return 32'(q_avg[class_id]);
          6: return 32'(r_avg[class_id]);
          8: return 32'(backlog[class_id]);
          9: return 32'(stored[class_id]);
          10: return 32'(p_class[class_id]);
          11: return 32'(f_class[class_id]);
          default: return 0;
        endcase
      end
      return 0;
    endfunction

    function bit counter_register(int unsigned addr);
      return (addr >= 12'h021 && addr <= 12'h027) || addr == 12'h030 || addr == 12'h031;
    endfunction

    function bit range_register(int unsigned addr);
      int class_id;
      int field;
      if (addr == 12'h005) return 1;
      if (class_register(addr, class_id, field) && class_id < classes && field == 7) return 1;
      return 0;
    endfunction

    function longint counter_at(int unsigned addr, longint cycle);
      int i;
      i = int'(cycle % HISTORY);
      if (addr == 12'h030) return hist_accepted[i];
      if (addr == 12'h031) return hist_sent[i];
      return hist_drops[addr - 12'h020][i];
    endfunction

    function void check_reads(longint cycle);
      int class_id;
      int field;
      bit [31:0] value;
      for (int i = 0; i < reads.size(); i++) begin
        if (counter_register(reads[i].addr)) begin
          longint low;
          longint high;
          longint lo_cycle;
          longint hi_cycle;
          if (reads[i].addr == 12'h030 || reads[i].addr == 12'h031) begin
            lo_cycle = reads[i].first - 3;
            hi_cycle = reads[i].last;
          end else begin
            lo_cycle = reads[i].first - 1;
            hi_cycle = reads[i].last + 11;
          end
          if (cycle <= hi_cycle) continue;
          low = (lo_cycle < t0) ? 0 : counter_at(reads[i].addr, lo_cycle);
          high = counter_at(reads[i].addr, hi_cycle);
          if (longint'(reads[i].data) < low || longint'(reads[i].data) > high)
            fail(cycle, $sformatf("register %03h read %0d, expected %0d to %0d", reads[i].addr,
                                  reads[i].data, low, high));
          reads.delete(i);
          i--;
          continue;
        end
        if (cycle < reads[i].first - 2) continue;
        if (reads[i].addr == 12'h005) begin
          longint free_lo;
          longint free_hi;
          int recent;
          recent = 0;
          for (int k = 0; k < 9; k++) recent += freed_at[(cycle - k) % 16];
          free_lo = 1024 - held - 1 - recent;
          free_hi = 1024 - held + 1;
          if (reads[i].data[0] == 1 && reads[i].data[26:16] >= free_lo && reads[i].data[26:16] <= free_hi
              && (reads[i].data & 32'hF800FFFE) == 0)
            reads[i].matched = 1;
          if (free_lo < reads[i].seen_min) reads[i].seen_min = 32'(free_lo);
          if (free_hi > reads[i].seen_max) reads[i].seen_max = 32'(free_hi);
        end else if (class_register(reads[i].addr, class_id, field) && class_id < classes && field == 7) begin
          int low;
          int high;
          flow_range(class_id, low, high);
          if (time_fuzzy) reads[i].matched = 1;
          if (reads[i].data < FLOWS_MOD
              && (low <= high ? reads[i].data >= low && reads[i].data <= high
                              : reads[i].data >= low || reads[i].data <= high))
            reads[i].matched = 1;
          if (low < reads[i].seen_min) reads[i].seen_min = low;
          if (high > reads[i].seen_max) reads[i].seen_max = high;
        end else begin
          bit [31:0] care;
          if (time_fuzzy && (reads[i].addr == 12'h004
                             || (class_register(reads[i].addr, class_id, field) && field == 11)))
            reads[i].matched = 1;

          // The model loads TIME at the acknowledge, and the block some cycles
          // before it, so a finish time or window stamp written since is not exact.
          care = 32'hFFFFFFFF;
          if (time_fuzzy && reads[i].addr == 12'h011) care = ft_hi[30] ? 32'h0001FFFF : 32'hFFFFF800;
          if (time_fuzzy && reads[i].addr == 12'h012 && ft_hi[30]) care = 32'hFFFFF800;
          value = register_value(reads[i].addr);
          if ((value & care) == (reads[i].data & care)) reads[i].matched = 1;
          if (value < reads[i].seen_min) reads[i].seen_min = value;
          if (value > reads[i].seen_max) reads[i].seen_max = value;
        end
        if (cycle >= reads[i].last + 1) begin
          if (!reads[i].matched)
            fail(cycle, $sformatf("register %03h read %08h, expected %08h to %08h in cycles %0d to %0d",
                                  reads[i].addr, reads[i].data, reads[i].seen_min, reads[i].seen_max,
                                  reads[i].first - t0, reads[i].last - t0));
          reads.delete(i);
          i--;
        end
      end
    endfunction

    // A table operation is placed three cycles after the first run of three
    // cycles with desc_ready low that follows its request.
    function void find_table_op(longint cycle);
      longint gap;
      if (!table_op_pending) return;
      gap = cycle - 3;
      if (gap < table_op_first) return;
      for (longint k = gap; k < cycle; k++)
        if (ev_desc_ready[k % HISTORY]) return;
      table_op(cycle);
      table_op_pending = 0;
    endfunction

    function void apply_writes(longint cycle);
      for (int i = 0; i < writes.size(); i++) begin
        if (writes[i].addr == 12'h001 && !writes[i].done && cycle >= writes[i].first
            && writes[i].data[2:0] != cfg_config[2:0]) begin
          writes[i].done = 1;
          loosen_queued(cycle);
          shift_changing = 1;
          shift_settled = NEVER;
        end
        if (writes[i].addr == 12'h013 && !writes[i].done && cycle >= writes[i].first) begin
          if (table_op_pending) continue;
          table_op_pending = 1;
          table_op_cmd = writes[i].data;
          table_op_first = writes[i].first;
          writes[i].done = 1;
        end
        if (writes[i].last >= 0 && cycle >= writes[i].last) begin
          if (writes[i].addr == 12'h013) begin
            if (table_op_pending && table_op_first == writes[i].first) begin
              fail(cycle, "table operation acknowledged without three cycles of desc_ready low");
              table_op(cycle);
              table_op_pending = 0;
            end
          end else begin
            apply_write(writes[i].addr, writes[i].data, cycle);
          end
          writes.delete(i);
          i--;
        end
      end
    endfunction

    // The block may apply a new SLOT_SHIFT to any descriptor from the request on, so every
    // descriptor queued or in flight then is only held to leaving once, with its own fields.
    function void loosen_queued(longint cycle);
      foreach (descs[s]) begin
        otm_desc d;
        d = descs[s];
        if (d.shift_loose) continue;
        d.shift_loose = 1;
        if (d.state != QUEUED) continue;
        if (d.slot_exact >= 0) begin
          pend_exact[d.slot_exact]--;
          if (pend_exact[d.slot_exact] == 0) pend_exact.delete(d.slot_exact);
          pend_loose++;
          d.slot_exact = -1;
        end
        d.slot_checked = 0;
        if (d.eligible_walk <= cycle) walk_waiting--;
        else walk_events[d.eligible_walk]--;
        d.eligible_walk = NEVER;
        walk_events[NEVER] = walk_events.exists(NEVER) ? walk_events[NEVER] + 1 : 1;
      end
    endfunction

    function int way_key(int slice, int set, int way);
      return int'({2'(slice), 10'(set), 1'(way)});
    endfunction

    // GRECIP of a class whose write is requested and not yet acknowledged.
    function bit grecip_pending(int class_id, longint cycle, output bit [15:0] value);
      foreach (writes[i])
        if (writes[i].addr == 12'h103 + 16 * class_id && cycle >= writes[i].first
            && (writes[i].last < 0 || cycle < writes[i].last)) begin
          value = writes[i].data[15:0];
          return 1;
        end
      return 0;
    endfunction

    // WALK BOUNDS

    // Slot range that the walk can be serving in this cycle, with lead extra
    // cycles allowed on now. The walk moves on once a descriptor enters its
    // output buffer, so up to READ_AHEAD queued descriptors may be behind it.
    function void walk_range(int lead, output longint low, output longint high);
      longint slot_now;
      longint slot_past;
      longint first_pending;
      longint first_queued;
      longint slot;
      int skipped;
      slot_now = slot_of_abs((now_abs + lead) * 16);
      slot_past = slot_of_abs((now_abs - WALK_JITTER) * 16);
      first_pending = slot_now;
      first_queued = slot_now;
      skipped = 0;
      if (pend_exact.first(slot)) begin
        first_queued = slot;
        do begin
          skipped += pend_exact[slot];
          if (skipped > READ_AHEAD) begin
            first_pending = slot;
            break;
          end
        end while (pend_exact.next(slot));
      end
      if (first_pending > slot_now) first_pending = slot_now;
      if (first_queued > slot_past) first_queued = slot_past;
      high = first_pending;
      low = (pend_loose > 0) ? walk_floor : first_queued;
      if (low < walk_floor) low = walk_floor;
      if (low > high) low = high;
    endfunction

    // Decide an outcome that the interface note leaves open by what the DUT did.
    function bit follow_dut(otm_desc d, string what);
      int seen;
      seen = drop_seen(d);
      if (seen < 0) begin
        fail(model_cycle, $sformatf("handle %06h: %s undecided, drop link not settled", d.handle, what));
        return 0;
      end
      return seen == 1;
    endfunction

    // CLASS STATE

    function void visit(longint cycle, int x, ref longint next_q, ref longint next_r,
                        ref bit [25:0] next_f);
      longint diff;
      longint product;
      diff = backlog[x] - q_avg[x];
      next_q = q_avg[x] + (diff >>> qavg_shift());
      diff = (4 * admitted_bytes[x]) / classes - r_avg[x];
      next_r = r_avg[x] + (diff >>> ravg_shift());
      if (next_r < 1) next_r = 1;
      next_f = later(f_class[x], now_ticks());
      product = ((q_avg[x] - longint'(cls_min_th[x])) * longint'(cls_inv_span[x])) >>> 12;
      if (product < 0) product = 0;
      if (product > 4096) product = 4096;
      p_next[x] = product;
      p_when[x] = cycle + 3;
    endfunction

    // Class spacing in ticks: the backlog, capped at QMAX, sent at the class's average rate.
    function void divide(longint cycle, int x);
      longint q_used;
      longint quotient;
      q_used = (q_avg[x] < longint'(cfg_qmax)) ? q_avg[x] : longint'(cfg_qmax);
      quotient = (q_used * 128) / r_avg[x];
      if (quotient > 16777215) quotient = 16777215;
      s_next[x] = quotient;
      s_when[x] = cycle + SPACING_PERIOD;
    endfunction

    // N_x as FLOWS reads it. The range wraps past 8191 to 0 when low is above high.
    function void flow_range(int class_id, output int low, output int high);
      if (n_hi[class_id] - n_lo[class_id] >= FLOWS_MOD - 1) begin
        low = 0;
        high = FLOWS_MOD - 1;
      end else begin
        low = n_lo[class_id] & (FLOWS_MOD - 1);
        high = n_hi[class_id] & (FLOWS_MOD - 1);
      end
    endfunction

    function void flow_event(longint cycle, int class_id, int delta, int bound = 0);
      flow_event_t e;
      e.class_id = class_id;
      e.delta = delta;
      e.cycle = cycle;
      e.bound = bound;
      flow_events.push_back(e);
    endfunction

    // AGING

    // The bench places a visit at the cycle that the schedule gives it. The block may start it
    // up to AGER_LATE cycles later, so an aged flow leaves N_x within that range, and the bench
    // keeps packets off the visited ways unless both outcomes are the same.
    function void schedule_age(int slice, int set, longint cycle);
      age_visit_t v;
      v.cycle = cycle;
      v.slice = slice;
      v.set = set;
      age_visits.push_back(v);
    endfunction

    function void age_visit(age_visit_t v, longint cycle);
      op_history_t h;
      h.cycle = cycle;
      h.slice = v.slice;
      h.set = v.set;
      h.word = {flow_table[v.slice][v.set][1], flow_table[v.slice][v.set][0]};
      op_history.push_back(h);
      for (int w = 0; w < 2; w++) begin
        bit [63:0] entry;
        bit [25:0] behind;
        bit [10:0] age;
        bit idle;
        entry = flow_table[v.slice][v.set][w];
        if (!entry[63]) continue;
        if (entry[62]) begin
          behind = now_ticks() - entry[42:17];
          idle = !behind[25] && (longint'(behind[24:0]) >> (4 + win_shift())) >= longint'(cfg_idle);
        end else begin
          age = window_of(now_ticks(), win_shift()) - entry[10:0];
          idle = age >= 11'(cfg_idle);
        end
        if (!idle) continue;
        if (!entry[43]) begin
          int key;
          key = {2'(v.slice), 10'(v.set), entry[57:44], entry[61:58], entry[62]};
          flow_generation[key] = flow_generation.exists(key) ? flow_generation[key] + 1 : 1;
          flow_table[v.slice][v.set][w] = 0;
          other_table.delete(way_key(v.slice, v.set, w));
          if (int'(entry[61:58]) < classes) begin
            flow_event(cycle + 4, int'(entry[61:58]), -1, 1);
            flow_event(cycle + AGER_LATE, int'(entry[61:58]), -1, 2);
          end
        end else if (entry[62]) begin
          flow_table[v.slice][v.set][w][42:17] = now_ticks();
          if (other_table.exists(way_key(v.slice, v.set, w)))
            other_table[way_key(v.slice, v.set, w)][42:17] = now_ticks();
        end
      end
    endfunction

    // FLOW TABLE

    function bit [63:0] early_entry(otm_desc d, longint cycle, int way_hit, bit [127:0] word);
      foreach (op_history[i])
        if (op_history[i].slice == d.slice && op_history[i].set == d.set
            && op_history[i].cycle >= cycle - 2 && op_history[i].cycle < cycle) begin
          word = op_history[i].word;
          break;
        end
      for (int w = 0; w < 2; w++)
        if (word[64 * w + 63] && !word[64 * w + 62] && word[64 * w + 61 -: 4] == d.class_id
            && word[64 * w + 57 -: 14] == d.tag)
          return word[64 * w +: 64];
      return 0;
    endfunction

    // Horizon test of a guaranteed packet for one finish time and reciprocal; sets its departure.
    function bit guaranteed_horizon(otm_desc d, bit [25:0] finish, bit [15:0] recip, output bit [25:0] departure);
      bit [25:0] base;
      longint product;
      longint low_test;
      longint high_test;
      bit drop_low;
      bit drop_high;
      product = rate_product(d.length, recip);
      base = later(finish, d.arrival);
      departure = 26'(base + product);
      low_test = longint'(26'(base - 26'(d.walk_hi << (4 + slot_shift())))) + product;
      high_test = longint'(26'(base - 26'(d.walk_lo << (4 + slot_shift())))) + product;
      drop_low = low_test >= span();
      drop_high = high_test >= span();
      if (d.shift_loose) return follow_dut(d, "guaranteed horizon across a SLOT_SHIFT change");
      if (drop_low != drop_high) return follow_dut(d, "guaranteed horizon");
      return drop_low;
    endfunction

    function void packet_op(otm_desc d, longint cycle);
      bit [63:0] ways[2];
      int hit;
      int target;
      bit [63:0] entry;
      op_history_t h;
      ways[0] = flow_table[d.slice][d.set][0];
      ways[1] = flow_table[d.slice][d.set][1];
      hit = -1;
      for (int w = 0; w < 2; w++)
        if (ways[w][63] && ways[w][62] == d.guaranteed && ways[w][61:58] == d.class_id
            && ways[w][57:44] == d.tag)
          hit = w;
      target = hit;
      if (hit < 0) begin
        if (!ways[0][63]) target = 0;
        else if (!ways[1][63]) target = 1;
        else begin
          for (int w = 1; w >= 0; w--)
            if (!ways[w][43] && (!ways[w][62] || !is_ahead(ways[w][42:17], d.arrival)))
              target = w;
        end
        if (target < 0) begin
          d.reason = 5;
          return;
        end
      end

      h.cycle = cycle;
      h.slice = d.slice;
      h.set = d.set;
      h.word = {ways[1], ways[0]};

      if (d.guaranteed) begin
        bit [15:0] recip;
        bit [15:0] recip_other;
        bit [25:0] finish;
        bit [25:0] finish_other;
        bit drop;
        bit drop_other;
        bit two;
        finish = (hit >= 0) ? ways[hit][42:17] : d.arrival;
        recip = (hit >= 0) ? ways[hit][16:1] : d.grecip;

        // A flow created while a GRECIP write is pending may hold either value, and its later
        // packets keep whichever the creating packet took.
        two = 0;
        if (hit >= 0 && other_table.exists(way_key(d.slice, d.set, hit))) begin
          two = 1;
          finish_other = other_table[way_key(d.slice, d.set, hit)][42:17];
          recip_other = other_table[way_key(d.slice, d.set, hit)][16:1];
        end else if (hit < 0 && d.grecip_either && d.grecip_other != d.grecip) begin
          two = 1;
          finish_other = d.arrival;
          recip_other = d.grecip_other;
        end
        drop = guaranteed_horizon(d, finish, recip, d.departure);
        drop_other = two ? guaranteed_horizon(d, finish_other, recip_other, d.departure_other) : drop;
        if (drop != drop_other) begin
          if (follow_dut(d, "guaranteed horizon under either GRECIP")) begin
            d.reason = 6;
            return;
          end
          if (drop) begin
            d.departure = d.departure_other;
            finish = finish_other;
            recip = recip_other;
          end
          two = 0;
        end else if (drop) begin
          d.reason = 6;
          return;
        end
        d.has_other = two;
        d.departure_alt = d.departure;
        if (hit < 0) begin
          entry = 0;
          entry[63] = 1;
          entry[62] = 1;
          entry[61:58] = d.class_id;
          entry[57:44] = d.tag;
          entry[16:1] = recip;
        end else begin
          entry = ways[hit];
          entry[16:1] = recip;
        end
        entry[42:17] = d.departure;
        other_table.delete(way_key(d.slice, d.set, target));
        if (two) begin
          other_table[way_key(d.slice, d.set, target)] = entry;
          other_table[way_key(d.slice, d.set, target)][16:1] = recip_other;
          other_table[way_key(d.slice, d.set, target)][42:17] = d.departure_other;
        end
      end else begin
        bit [63:0] seen_entry;
        bit drop_lo;
        bit drop_hi;
        seen_entry = early_entry(d, cycle, hit, {ways[1], ways[0]});
        drop_lo = early_drop(d.p_class, d.r_class, d.n_lo, longint'(seen_entry[42:27]), c1_shift(),
                             longint'(d.random));
        drop_hi = early_drop(d.p_class, d.r_class, d.n_hi, longint'(seen_entry[42:27]), c1_shift(),
                             longint'(d.random));
        cover_early(d, seen_entry[42:27], drop_lo);
        if (drop_lo != drop_hi) begin
          if (follow_dut(d, "early drop with the flow count in transition")) begin
            d.reason = 7;
            return;
          end
        end else if (drop_lo) begin
          d.reason = 7;
          return;
        end
        if (hit < 0) begin
          entry = 0;
          entry[63] = 1;
          entry[61:58] = d.class_id;
          entry[57:44] = d.tag;
          entry[10:0] = window_of(d.arrival, win_shift());
        end else begin
          entry = ways[hit];
        end
        entry = rate_update(entry, d.length, window_of(d.arrival, win_shift()));
        other_table.delete(way_key(d.slice, d.set, target));
      end

      // Creation and eviction reach N_x in pipeline cycle 10, eight cycles after dispatch.
      if (hit < 0) begin
        if (ways[target][63]) flow_event(cycle + 8, int'(ways[target][61:58]), -1);
        flow_event(cycle + 8, int'(d.class_id), 1);
      end
      op_history.push_back(h);
      flow_table[d.slice][d.set][target] = entry;
      d.slice_admitted = 1;
    endfunction

    // PIPELINE

    function void stage(otm_desc d, int k, longint cycle, ref longint add_bytes[16],
                        ref bit [25:0] spaced[16], ref bit spaced_valid[16]);
      int x;
      x = int'(d.class_id);
      if (shift_changing) d.shift_loose = 1;
      case (k)
        0: begin
          d.arrival = now_ticks();
          walk_range(0, d.walk_lo, d.walk_hi);
          if (x >= classes) d.reason = 1;
          else if (d.length == 0) d.reason = 2;
          else begin
            int recent;
            recent = 0;
            for (int j = 1; j < 8; j++) recent += freed_at[(cycle - j) % 16];
            if (held + recent < 1024) d.has_index = 1;
            else if (held - freed_at[cycle % 16] - (ev_deq[cycle % HISTORY] ? 1 : 0) >= 1024) d.has_index = 0;
            else d.has_index = !follow_dut(d, "store full within 8 cycles of a free");
            if (d.has_index) begin
              held++;
              stored[x]++;
            end else begin
              d.reason = 3;
            end
          end
        end
        1: begin
          if (d.reason != 0) return;
          d.p_class = p_class[x];
          d.r_class = r_avg[x];
          flow_range(x, d.n_lo, d.n_hi);
          if (d.n_lo > d.n_hi) begin
            d.n_lo = 0;
            d.n_hi = FLOWS_MOD - 1;
          end
          d.s_class = s_class[x];
          d.random = lfsr[11:0];
          d.grecip = cls_grecip[x][15:0];
          d.grecip_either = grecip_pending(x, cycle, d.grecip_other);
          begin
            bit [31:0] hash;
            hash = toeplitz(hash_key(), d.data[103:0]);
            d.slice = int'(hash[1:0]);
            d.set = int'(hash[11:2]);
            d.tag = hash[25:12];
            begin
              int key;
              key = {d.slice[1:0], d.set[9:0], d.tag, d.class_id, d.guaranteed};
              d.flow_key = {longint'(flow_generation.exists(key) ? flow_generation[key] : 0)
                            + (longint'(shift_epoch) << 20), key};
            end
          end
          // the store count already holds this descriptor
          if (!d.guaranteed && stored[x] > longint'(cls_quota[x])) d.reason = 4;
        end
        2: begin
          if (d.reason != 0) return;
          packet_op(d, cycle);
        end
        10: begin
          if (d.reason != 0) return;
          if (!d.guaranteed) begin
            bit [25:0] target;
            bit [25:0] with_visit;
            longint low_test;
            longint high_test;
            bit drop_low;
            bit drop_high;
            target = 26'(d.arrival + 26'(d.s_class));
            d.departure = later(f_class[x], target);
            with_visit = later(later(f_class[x], now_ticks()), target);
            d.departure_alt = with_visit;
            low_test = longint'(26'(d.departure - 26'(d.walk_hi << (4 + slot_shift()))));
            high_test = longint'(26'(d.departure - 26'(d.walk_lo << (4 + slot_shift()))));
            drop_low = low_test >= span();
            drop_high = high_test >= span();
            if (d.shift_loose) begin
              if (follow_dut(d, "best-effort horizon across a SLOT_SHIFT change")) d.reason = 6;
            end else if (drop_low != drop_high) begin
              if (follow_dut(d, "best-effort horizon")) d.reason = 6;
            end else if (drop_low) begin
              d.reason = 6;
            end
            if (d.reason == 0) begin
              spaced[x] = d.departure;
              spaced_valid[x] = 1;
            end
          end
          if (d.reason == 0) add_bytes[x] += d.length;
        end
        12: finish(d, cycle);
        default: ;
      endcase
    endfunction

    // A slot at or behind the walk in pipeline cycle 11 sends the descriptor
    // to the slot being served at the slot of now, else to the one after it.
    // Either target lies between the walk's last sent slot and the slot of now.
    function void slot_bounds(longint slot_d, longint slot_alt, longint high, output longint exact,
                              output longint low_slot, output longint high_slot);
      longint slot_now;
      slot_now = slot_of_abs((now_abs - 1) * 16);
      if (slot_d > high) begin
        exact = slot_d;
        low_slot = slot_d;
        high_slot = slot_alt;
      end else begin
        exact = -1;
        low_slot = (last_sent_slot > slot_d) ? last_sent_slot : slot_d;
        high_slot = (slot_now > slot_alt) ? slot_now : slot_alt;
      end
    endfunction

    function void finish(otm_desc d, longint cycle);
      int x;
      x = int'(d.class_id);
      if (trace)
        $display("TRACE T0+%0d handle %06h %s class %0d length %0d T=%07h walk %0d to %0d D=%07h F_x=%07h S_x=%0d reason %0d",
                 d.accepted - t0, d.handle, d.guaranteed ? "guaranteed" : "best effort", d.class_id, d.length,
                 d.arrival, d.walk_lo, d.walk_hi, d.departure, f_class[x], d.s_class, d.reason);
      if (d.reason != 0) begin
        d.state = DROPPED;
        cnt_drops[d.reason]++;
        reason_total[d.reason]++;
        dropped_total++;
        d.drop_alone = (drop_expect.size() == 0);
        drop_expect.push_back(d);
        if (d.has_index) begin
          held_release++;
          stored_release[x]++;
          freed_at[cycle % 16]++;
        end
        return;
      end
      begin
        longint low;
        longint high;
        longint slot_d;
        longint slot_alt;
        longint slot_now;
        walk_range(0, low, high);
        slot_now = slot_of_abs(now_abs * 16);
        slot_d = slot_of_abs(unwrap(d.departure));
        slot_alt = slot_of_abs(unwrap(d.departure_alt));
        if (slot_alt < slot_d) begin
          longint t;
          t = slot_d;
          slot_d = slot_alt;
          slot_alt = t;
        end
        d.slot_checked = !time_fuzzy && !d.shift_loose;
        d.slot_served = last_sent_slot;
        d.slot_now = slot_of_abs((now_abs - 1) * 16);
        slot_bounds(slot_d, slot_alt, high, d.slot_exact, d.slot_lo, d.slot_hi);

        // Two worlds, one for each GRECIP value that may have created the flow: the descriptor
        // must leave from a slot of either, and the walk is not held to it.
        if (d.has_other) begin
          longint other_exact;
          slot_d = slot_of_abs(unwrap(d.departure_other));
          slot_bounds(slot_d, slot_d, high, other_exact, d.other_lo, d.other_hi);
          d.slot_exact = -1;
        end
        if (d.shift_loose) d.slot_exact = -1;
        if (d.slot_exact >= 0) pend_exact[d.slot_exact] = pend_exact.exists(d.slot_exact) ? pend_exact[d.slot_exact] + 1 : 1;
        else pend_loose++;
        d.appended = cycle;
        d.eligible_figure = cycle + 1;
        if (d.slot_exact >= 0 && cycle_of_slot(d.slot_exact) > d.eligible_figure)
          d.eligible_figure = cycle_of_slot(d.slot_exact);
        d.eligible_walk = d.eligible_figure + WALK_SLACK;
        d.eligible_figure += FIGURE_LATENCY;
        if (time_fuzzy || d.shift_loose || d.has_other) d.eligible_walk = NEVER;
        figure_events[d.eligible_figure] = figure_events.exists(d.eligible_figure) ?
                                           figure_events[d.eligible_figure] + 1 : 1;
        walk_events[d.eligible_walk] = walk_events.exists(d.eligible_walk) ?
                                       walk_events[d.eligible_walk] + 1 : 1;
      end
      d.state = QUEUED;
      admitted_total++;
      flow_queue[d.flow_key].push_back(d.seq);
    endfunction

    // DEQUEUE AND DROP LINKS

    function void dequeued(longint cycle, bit [63:0] word, ref longint removed_bytes[16],
                           ref longint removed_stored[16]);
      otm_desc d;
      longint slot_now;
      longint sent_slot;
      bit [8:0] distance;
      if (!handle_seq.exists(word[23:0]) || !descs.exists(handle_seq[word[23:0]])) begin
        fail(cycle, $sformatf("dequeue of handle %06h that is unknown, lost or already gone", word[23:0]));
        return;
      end
      d = descs[handle_seq[word[23:0]]];
      if (d.state != QUEUED) begin
        fail(cycle, $sformatf("dequeue of handle %06h in state %0d (reason %0d), accepted at T0+%0d, %s class %0d length %0d, T=%07h walk slots %0d to %0d, D=%07h",
                              d.handle, d.state, d.reason, d.accepted - t0, d.guaranteed ? "guaranteed" : "best effort",
                              d.class_id, d.length, d.arrival, d.walk_lo, d.walk_hi, d.departure));
        return;
      end
      if (word[37:24] != d.length || word[41:38] != d.class_id || word[42] != d.guaranteed
          || word[63:52] != 0)
        fail(cycle, $sformatf("dequeue word %016h does not carry length %0d class %0d flag %0d",
                              word, d.length, d.class_id, d.guaranteed));
      slot_now = slot_of_abs(now_abs * 16);
      distance = 9'(slot_now) - word[51:43];
      if (distance > 9'd300 && !time_fuzzy && !d.shift_loose)
        fail(cycle, $sformatf("handle %06h sent from slot %0d ahead of the time base slot %0d",
                              d.handle, word[51:43], 9'(slot_now)));
      sent_slot = slot_now - longint'(distance);
      if (d.slot_checked && d.has_other && (sent_slot < d.slot_lo || sent_slot > d.slot_hi)
          && (sent_slot < d.other_lo || sent_slot > d.other_hi))
        fail(cycle, $sformatf("handle %06h (D=%07h or D=%07h by the other GRECIP) sent from slot %0d, expected slot %0d to %0d or %0d to %0d",
                              d.handle, d.departure, d.departure_other, word[51:43], 9'(d.slot_lo), 9'(d.slot_hi),
                              9'(d.other_lo), 9'(d.other_hi)));
      if (d.slot_checked && !d.has_other && (sent_slot < d.slot_lo || sent_slot > d.slot_hi))
        fail(cycle, $sformatf("handle %06h (D=%07h, %s) sent from slot %0d, expected slot %0d to %0d",
                              d.handle, d.departure, d.guaranteed ? "guaranteed" : "best effort",
                              word[51:43], 9'(d.slot_lo), 9'(d.slot_hi)));

      // Its own slot was already reached by the walk, which lagged real time, so
      // the descriptor belonged in the slot after the one being served.
      if (d.slot_checked && !d.has_other && d.slot_exact < 0 && sent_slot == d.slot_served && sent_slot < d.slot_now
          && sent_slot == slot_of_abs(unwrap(d.departure)))
        fail(cycle, $sformatf("handle %06h (D=%07h) appended late to slot %0d while the walk lagged real time (slot %0d)",
                              d.handle, d.departure, word[51:43], d.slot_now % 512));

      // The walk serves slots in order, and a flow's slots never go back.
      if (!time_fuzzy && !d.shift_loose && sent_slot < last_sent_slot)
        fail(cycle, $sformatf("handle %06h sent from slot %0d after slot %0d", d.handle, word[51:43],
                              last_sent_slot % 512));
      if (!time_fuzzy && !d.shift_loose && flow_last_slot.exists(d.flow_key) && sent_slot < flow_last_slot[d.flow_key])
        fail(cycle, $sformatf("handle %06h sent from slot %0d, behind slot %0d of its flow's previous descriptor",
                              d.handle, word[51:43], flow_last_slot[d.flow_key] % 512));
      if (!d.shift_loose) begin
        if (sent_slot > last_sent_slot) last_sent_slot = sent_slot;
        flow_last_slot[d.flow_key] = sent_slot;
      end
      if (d.slot_checked && d.slot_exact < 0) begin
        late_sent++;
        if (d.slot_served >= 0 && d.slot_served < d.slot_now) late_lagging++;
      end
      if (!d.shift_loose && (flow_queue[d.flow_key].size() == 0 || flow_queue[d.flow_key][0] != d.seq)) begin
        otm_desc first;
        first = descs.exists(flow_queue[d.flow_key][0]) ? descs[flow_queue[d.flow_key][0]] : d;
        fail(cycle, $sformatf("handle %06h (%s class %0d, D=%07h, accepted T0+%0d) left from slot %0d ahead of %06h of its flow (D=%07h, accepted T0+%0d, appended to slot %0d to %0d)",
                              d.handle, d.guaranteed ? "guaranteed" : "best effort", d.class_id, d.departure,
                              d.accepted - t0, word[51:43], first.handle, first.departure, first.accepted - t0,
                              first.slot_lo % 512, first.slot_hi % 512));
      end
      foreach (flow_queue[d.flow_key][i])
        if (flow_queue[d.flow_key][i] == d.seq) begin
          flow_queue[d.flow_key].delete(i);
          break;
        end
      if (flow_queue[d.flow_key].size() == 0) flow_queue.delete(d.flow_key);
      if (!d.shift_loose && sent_slot > walk_floor) walk_floor = sent_slot;
      if (d.slot_exact >= 0) begin
        pend_exact[d.slot_exact]--;
        if (pend_exact[d.slot_exact] == 0) pend_exact.delete(d.slot_exact);
      end else begin
        pend_loose--;
      end
      if (d.eligible_figure <= cycle) figure_waiting--;
      else figure_events[d.eligible_figure]--;
      if (d.eligible_walk <= cycle) walk_waiting--;
      else walk_events[d.eligible_walk]--;
      removed_bytes[d.class_id] += d.length;
      held_release++;
      removed_stored[d.class_id]++;
      freed_at[cycle % 16]++;
      cnt_sent++;
      d.state = SENT;
      descs.delete(d.seq);
    endfunction

    function void drop_noticed(longint cycle, bit [23:0] handle);
      otm_desc d;
      if (drop_expect.size() == 0) begin
        fail(cycle, $sformatf("drop notice for handle %06h that the model did not drop", handle));
        return;
      end
      d = drop_expect.pop_front();
      if (d.handle != handle) begin
        fail(cycle, $sformatf("drop notice for handle %06h, expected %06h (reason %0d)", handle,
                              d.handle, d.reason));
        return;
      end
      d.state = NOTICED;
      descs.delete(d.seq);
    endfunction

    // Drop notice bound: the notice of a drop that found the link idle with
    // drop_ready high is transferred within 16 cycles of acceptance.
    function void check_drop_latency(longint cycle);
      otm_desc d;
      if (drop_expect.size() == 0) return;
      d = drop_expect[0];
      if (!d.drop_alone || cycle != d.accepted + 16) return;
      for (longint k = d.accepted + 1; k <= cycle; k++)
        if (!ev_drop_ready[k % HISTORY]) return;
      fail(cycle, $sformatf("drop notice of handle %06h not on the drop link within 16 cycles", d.handle));
    endfunction

    // CYCLE STEP

    function void step(longint cycle);
      int i;
      longint add_bytes[16];
      longint removed_bytes[16];
      longint removed_stored[16];
      bit [25:0] spaced[16];
      bit spaced_valid[16];
      longint next_q;
      longint next_r;
      bit [25:0] next_f;
      int visit_class;

      i = int'(cycle % HISTORY);

      if (!running) begin
        if (t0 < 0 || cycle < t0) begin
          if (ev_accept[i] || ev_deq[i] || ev_drop[i])
            fail(cycle, "transfer while the core is in reset or clearing");
          return;
        end
        reset_state();
        running = 1;
        now_abs = cycle - t0;
      end

      // scheduled values
      held_release = 0;
      for (int x = 0; x < 16; x++) begin
        stored_release[x] = 0;
        add_bytes[x] = 0;
        removed_bytes[x] = 0;
        removed_stored[x] = 0;
        spaced_valid[x] = 0;
        spaced[x] = 0;
        if (p_when[x] == cycle) p_class[x] = p_next[x];
        if (s_when[x] == cycle) s_class[x] = s_next[x];
      end
      for (int e = 0; e < flow_events.size(); e++)
        if (flow_events[e].cycle == cycle) begin
          if (flow_events[e].bound != 2) n_lo[flow_events[e].class_id] += flow_events[e].delta;
          if (flow_events[e].bound != 1) n_hi[flow_events[e].class_id] += flow_events[e].delta;
          flow_events.delete(e);
          e--;
        end
      while (op_history.size() > 0 && op_history[0].cycle < cycle - 4) void'(op_history.pop_front());
      if (figure_events.exists(cycle)) begin
        figure_waiting += figure_events[cycle];
        figure_events.delete(cycle);
      end
      if (walk_events.exists(cycle)) begin
        walk_waiting += walk_events[cycle];
        walk_events.delete(cycle);
      end
      apply_writes(cycle);
      // After a change the walk can lag real time by up to 511 slots, which moves the late
      // appends and the horizon. It is back at the slot of now once the calendar has stayed
      // empty while the look-ahead covers the lag.
      if (descs.size() != 0 || pipe.size() != 0) shift_busy = cycle;
      if (shift_changing && cycle > shift_settled && cycle - shift_busy > SHIFT_QUIET) shift_changing = 0;
      find_table_op(cycle);
      while (running && age_visits.size() > 0 && age_visits[0].cycle <= cycle) age_visit(age_visits.pop_front(), cycle);

      // core reset cuts the cycle short after its link transfers
      if (reset_pending && cycle == reset_cycle) begin
        if (ev_accept[i]) fail(cycle, "descriptor accepted in the cycle in which rst_n fell");
        if (ev_deq[i]) dequeued(cycle, ev_word[i], removed_bytes, removed_stored);
        if (ev_drop[i]) drop_noticed(cycle, ev_handle[i]);
        foreach (descs[s])
          if (descs[s].state == IN_PIPE || descs[s].state == QUEUED || descs[s].state == DROPPED) begin
            descs[s].state = LOST;
            lost_total++;
          end
        descs.delete();
        drop_expect.delete();
        reads.delete();
        running = 0;
        reset_pending = 0;
        t0 = -1;
        return;
      end

      check_reads(cycle);

      // visits and spacing divisions
      visit_class = -1;
      if (((cycle - t0) % 2) == 0) begin
        visit_class = int'(((cycle - t0) / 2) % classes);
        visit(cycle, visit_class, next_q, next_r, next_f);
      end
      if (((cycle - t0) % SPACING_PERIOD) == 0) divide(cycle, int'(((cycle - t0) / SPACING_PERIOD) % classes));

      // pipeline
      foreach (pipe[p]) stage(pipe[p], int'(cycle - pipe[p].accepted - 1), cycle, add_bytes, spaced,
                              spaced_valid);
      while (pipe.size() > 0 && cycle - pipe[0].accepted - 1 >= 12) void'(pipe.pop_front());

      // figure and walk checks use the waiting counts of this cycle
      figure_on = cycle >= figure_from && cycle < figure_to;
      if (figure_on && (figure_waiting > 0 || ev_deq[i]) && ev_deq_ready[i]) begin
        figure_cycles++;
        if (ev_deq[i]) figure_sent++;
      end
      if (walk_waiting > 0 && !ev_deq_valid[i]) begin
        bit ready_run;
        ready_run = 1;
        for (longint k = cycle - WALK_SLACK; k <= cycle; k++)
          if (!ev_deq_ready[k % HISTORY]) ready_run = 0;
        if (ready_run) fail(cycle, "deq_valid low while a descriptor has been eligible for 8 cycles");
      end

      // link transfers
      if (ev_deq[i]) dequeued(cycle, ev_word[i], removed_bytes, removed_stored);
      if (ev_drop[i]) drop_noticed(cycle, ev_handle[i]);
      check_drop_latency(cycle);

      // acceptance
      if (ev_accept[i]) begin
        otm_desc d;
        d = descs[handle_seq[ev_data[i][127:104]]];
        pipe.push_back(d);
        cnt_accepted++;
      end

      // class state for the next cycle
      for (int x = 0; x < 16; x++) begin
        longint sum;
        // A dequeue transfer reaches B_x and the store count two cycles later.
        backlog[x] = (backlog[x] + add_bytes[x] - sent_bytes[x]) & 64'hFFFFFF;
        sent_bytes[x] = removed_bytes[x];
        sum = admitted_bytes[x] + add_bytes[x];
        if (x == visit_class) sum = add_bytes[x];
        admitted_bytes[x] = (sum > admitted_limit()) ? admitted_limit() : sum;
        if (x == visit_class) begin
          q_avg[x] = next_q & 64'hFFFFFF;
          r_avg[x] = next_r & 64'hFFFF;
          f_class[x] = next_f;
        end
        if (spaced_valid[x]) f_class[x] = later(f_class[x], spaced[x]);
      end

      held -= held_release;
      for (int x = 0; x < 16; x++) begin
        stored[x] -= stored_release[x] + sent_stored[x];
        sent_stored[x] = removed_stored[x];
      end
      if (pend_exact.size() == 0 && pend_loose == 0
          && slot_of_abs((now_abs - WALK_JITTER) * 16) > walk_floor)
        walk_floor = slot_of_abs((now_abs - WALK_JITTER) * 16);
      freed_at[(cycle + 1) % 16] = 0;
      hist_held[i] = held;
      hist_accepted[i] = cnt_accepted;
      hist_sent[i] = cnt_sent;
      for (int r = 0; r < 8; r++) hist_drops[r][i] = cnt_drops[r];
      lfsr = lfsr_next(lfsr);
      now_abs++;
    endfunction

    // Early-drop decisions by P_x, r, N_x and R_x at 0, 1, the top of range and between.
    function void cover_early(otm_desc d, bit [15:0] rate, bit drop);
      int p_bin;
      int r_bin;
      int n_bin;
      int class_bin;
      p_bin = (d.p_class == 0) ? 0 : (d.p_class >= 4096) ? 2 : 1;
      r_bin = (rate == 0) ? 0 : (rate == 1) ? 1 : (rate == 16'hFFFF) ? 2 : 3;
      n_bin = (d.n_lo == 0) ? 0 : (d.n_lo == 1) ? 1 : 2;
      class_bin = (d.r_class == 1) ? 0 : (d.r_class == 65535) ? 2 : 1;
      decisions[p_bin][r_bin][n_bin][class_bin][drop]++;

      // equal sides of each comparison
      if (p_bin == 1 && d.n_lo == d.n_hi) begin
        longint m;
        bit light;
        m = (longint'(rate) * d.n_lo) << c1_shift();
        light = d.p_class * m < (4096 - d.p_class) * d.r_class;
        if (d.p_class * m == (4096 - d.p_class) * d.r_class) boundaries[0]++;
        if (light && longint'(d.random) * d.r_class == d.p_class * m) boundaries[1]++;
        if (!light && (4096 - d.p_class) * d.r_class == (4096 - longint'(d.random)) * m) boundaries[2]++;
      end
    endfunction

    function void report_coverage();
      int hit;
      int both;
      hit = 0;
      both = 0;
      foreach (decisions[p, r, n, c, k]) if (decisions[p][r][n][c][k] != 0) hit++;
      foreach (decisions[p, r, n, c]) if (decisions[p][r][n][c][0] != 0 && decisions[p][r][n][c][1] != 0) both++;
      $display("MEASURE early drop: %0d of 216 bins hit, %0d of 108 combinations seen both kept and dropped", hit, both);
      $display("MEASURE early drop at equal sides: P*M = (4096-P)*R %0d, u*R = P*M %0d, (4096-P)*R = (4096-u)*M %0d",
               boundaries[0], boundaries[1], boundaries[2]);
      for (int p = 0; p < 3; p++)
        for (int r = 0; r < 4; r++)
          $display("MEASURE early drop P bin %0d r bin %0d: kept %0d dropped %0d", p, r,
                   decisions[p][r][0][0][0] + decisions[p][r][0][1][0] + decisions[p][r][0][2][0] + decisions[p][r][1][0][0]
                   + decisions[p][r][1][1][0] + decisions[p][r][1][2][0] + decisions[p][r][2][0][0] + decisions[p][r][2][1][0]
                   + decisions[p][r][2][2][0],
                   decisions[p][r][0][0][1] + decisions[p][r][0][1][1] + decisions[p][r][0][2][1] + decisions[p][r][1][0][1]
                   + decisions[p][r][1][1][1] + decisions[p][r][1][2][1] + decisions[p][r][2][0][1] + decisions[p][r][2][1][1]
                   + decisions[p][r][2][2][1]);
    endfunction

    function longint in_flight();
      return longint'(descs.size());
    endfunction

    function bit idle();
      return running && descs.size() == 0 && pipe.size() == 0 && model_cycle + LAG + 2 >= recorded;
    endfunction
  endclass

endpackage
