`timescale 1ns / 1ps

module otm_tb;
  import otm_model_pkg::*;

  // CLOCKS AND RESETS

  real clk_period;
  real mgmt_period;
  real mgmt_phase;
  logic clk;
  logic mgmt_clk;
  logic rst_n;
  logic mgmt_rst_n;

  // DUT PORTS

  logic desc_valid;
  logic desc_ready;
  logic [159:0] desc_data;
  logic drop_valid;
  logic drop_ready;
  logic [23:0] drop_handle;
  logic deq_valid;
  logic deq_ready;
  logic [63:0] deq_data;
  logic reg_req;
  logic reg_ack;
  logic reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic scan_en;
  logic [4:0] scan_in;
  logic [4:0] scan_out;

  // The 16-class derivative is the same design under its own name, chosen by
  // the bench's define OTM_TOP16.
`ifdef OTM_TOP16
  otm_top16 dut (
`else
  otm_top dut (
`endif
    .clk(clk),
    .rst_n(rst_n),
    .mgmt_clk(mgmt_clk),
    .mgmt_rst_n(mgmt_rst_n),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_data(desc_data),
    .drop_valid(drop_valid),
    .drop_ready(drop_ready),
    .drop_handle(drop_handle),
    .deq_valid(deq_valid),
    .deq_ready(deq_ready),
    .deq_data(deq_data),
    .reg_req(reg_req),
    .reg_ack(reg_ack),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // REGISTER ADDRESSES

  localparam bit [11:0] ADDR_ID = 12'h000;
  localparam bit [11:0] ADDR_CONFIG = 12'h001;
  localparam bit [11:0] ADDR_IDLE = 12'h002;
  localparam bit [11:0] ADDR_QMAX = 12'h003;
  localparam bit [11:0] ADDR_TIME = 12'h004;
  localparam bit [11:0] ADDR_STATUS = 12'h005;
  localparam bit [11:0] ADDR_HASH_KEY0 = 12'h008;
  localparam bit [11:0] ADDR_FT_ADDR = 12'h010;
  localparam bit [11:0] ADDR_FT_DATA_LO = 12'h011;
  localparam bit [11:0] ADDR_FT_DATA_HI = 12'h012;
  localparam bit [11:0] ADDR_FT_CMD = 12'h013;
  localparam bit [11:0] ADDR_DROPS = 12'h020;
  localparam bit [11:0] ADDR_ACCEPTED = 12'h030;
  localparam bit [11:0] ADDR_SENT = 12'h031;

  localparam int MIN_TH = 0;
  localparam int INV_SPAN = 1;
  localparam int INV_RATE = 2;                // unlisted: reads 0 and ignores writes
  localparam int GRECIP = 3;
  localparam int QUOTA = 4;
  localparam int Q_AVG = 5;
  localparam int R_AVG = 6;
  localparam int FLOWS = 7;
  localparam int BACKLOG = 8;
  localparam int STORED = 9;
  localparam int P_CLASS = 10;
  localparam int F_CLASS = 11;

  localparam bit [31:0] CONFIG_RESET = 32'h00033A00;
  localparam bit [135:0] KEY_RESET = {8'hD0, 32'h43A38FB0, 32'h4167253D, 32'h255B0EC2, 32'h6D5A56DA};

  function automatic bit [11:0] class_addr(int class_id, int field);
    return 12'(12'h100 + 16 * class_id + field);
  endfunction

  function automatic bit [31:0] config_word(int slot, int window, int qavg, int ravg, int c1);
    return (slot & 7) | ((window & 15) << 8) | ((qavg & 15) << 12) | ((ravg & 15) << 16) | ((c1 & 7) << 20);
  endfunction

  function automatic bit [15:0] recip(int mantissa, int exponent);
    return {4'(exponent), 12'(mantissa)};
  endfunction

  // BENCH STATE

  string test_name;
  int seed;
  otm_model model;
  bit model_on;
  longint cycle;
  longint watchdog_limit;
  bit waiting_t0;
  longint t0_cycle;
  longint core_reset_cycle;
  int classes;
  int bench_errors;
  otm_random stimulus;
  bit [135:0] bench_key;
  bit [23:0] next_handle;

  bit [159:0] send_data[$];
  int send_gap[$];
  int gap_left;
  bit gap_loaded;

  int deq_mode;
  int deq_percent;
  int drop_mode;
  int drop_percent;

  bit enq_measure;
  longint enq_cycles;
  longint enq_accepted;
  longint deq_count;
  longint drop_count;
  bit [23:0] dropped_handles[bit [23:0]];
  bit [23:0] sent_handles[bit [23:0]];
  longint sent_per_class[16];
  longint last_accept_cycle;
  bit [31:0] bench_lfsr;                      // LFSR value in the cycle last recorded
  int epoch;                                  // core resets so far
  int handle_epoch[bit [23:0]];
  longint epoch_accepted[32];
  longint epoch_sent[32];
  longint epoch_dropped[32];

  bit dip_hold;                               // hold the queue head for a table operation
  int dip_offset;                             // cycles after desc_ready returns
  bit dip_watch;
  bit dip_low_seen;
  int dip_high_count;
  longint dip_rise_cycle;
  longint held_accept_cycle;
  bit [23:0] held_handle;
  int ager_phase;                             // cycles from a bank's due time to its refresh in an idle slice
  longint latency_limit;                      // 0 when unchecked
  longint accept_cycle_of[bit [23:0]];
  bit record_accepts;
  bit watching;                               // record the slot that watch_handle leaves from
  bit [23:0] watch_handle;
  int watch_slot;

  function automatic void bench_fail(string text);
    bench_errors++;
    if (bench_errors <= 40) $display("MISMATCH %s cycle %0d (T0+%0d): %s", test_name, cycle, cycle - t0_cycle, text);
  endfunction

  function automatic bit [31:0] random32();
    return stimulus.next();
  endfunction

  function automatic int random_below(int limit);
    return stimulus.below(limit);
  endfunction

  // CLOCK GENERATION

  initial begin
    clk = 0;
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 1.25;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    int phase_ps;
    mgmt_clk = 0;
    if (!$value$plusargs("mgmt_period_ns=%f", mgmt_period)) mgmt_period = 5.0;
    if (!$value$plusargs("mgmt_phase_ps=%d", phase_ps)) phase_ps = 1700;
    mgmt_phase = phase_ps / 1000.0;
    #(mgmt_phase);
    forever #(mgmt_period / 2.0) mgmt_clk = ~mgmt_clk;
  end

  // LINK DRIVERS AND MONITOR

  // Inputs change 0.2 period after the rising edge and outputs are sampled 0.2 period
  // before it, so that no simulator can order an input change against the flops that
  // sample it. The sample taken just before edge c counts as cycle c.
  bit drive_valid;
  bit [159:0] drive_data;
  bit drive_deq_ready;
  bit drive_drop_ready;

  initial begin : link_driver
    wait (clk_period > 0.0);
    #(clk_period * 0.3);
    forever begin
      sample_links();
      @(posedge clk);
      #(clk_period * 0.2);
      desc_valid = drive_valid;
      desc_data = drive_data;
      deq_ready = drive_deq_ready;
      drop_ready = drive_drop_ready;
      #(clk_period * 0.6);
    end
  end

  // The held descriptor is raised while desc_ready is low for a table operation, so that it is
  // taken in the first cycle after, or raised offset cycles after desc_ready has returned.
  function automatic bit dip_release();
    if (!dip_low_seen) return 0;
    if (dip_offset == 0) return 1;
    if (desc_ready !== 1'b1) return 0;
    if (dip_high_count >= dip_offset - 1) return 1;
    dip_high_count++;
    return 0;
  endfunction

  task automatic sample_links();
    bit accept;
    bit deq_take;
    bit drop_take;
    if (dip_watch && desc_ready === 1'b0) dip_low_seen = 1;
    if (dip_watch && dip_low_seen && desc_ready === 1'b1 && dip_rise_cycle < 0) dip_rise_cycle = cycle;
    accept = (desc_valid === 1'b1) && (desc_ready === 1'b1);
    deq_take = (deq_valid === 1'b1) && (deq_ready === 1'b1);
    drop_take = (drop_valid === 1'b1) && (drop_ready === 1'b1);

    // Flops hold their power-up values until the first edge has seen the reset.
    if (cycle == 0) begin
      accept = 0;
      deq_take = 0;
      drop_take = 0;
    end

    if (waiting_t0 && rst_n === 1'b1 && desc_ready === 1'b1) begin
      waiting_t0 = 0;
      t0_cycle = cycle;
      if (model_on) model.start(cycle);
    end
    if (!waiting_t0) bench_lfsr = (cycle == t0_cycle) ? 32'd1 : lfsr_next(bench_lfsr);
    if (waiting_t0 && cycle > core_reset_cycle) begin
      if (deq_valid !== 1'b0 || drop_valid !== 1'b0)
        bench_fail("deq_valid or drop_valid not low while the core is in reset or clearing");
      if (rst_n === 1'b0 && desc_ready !== 1'b0) bench_fail("desc_ready not low while rst_n is low");
    end

    if (deq_valid === 1'b1 && $isunknown(deq_data)) bench_fail($sformatf("unknown bits in deq_data %016h", deq_data));
    if (drop_valid === 1'b1 && $isunknown(drop_handle)) bench_fail($sformatf("unknown bits in drop_handle %06h", drop_handle));
    if (!waiting_t0 && ($isunknown(desc_ready) || $isunknown(deq_valid) || $isunknown(drop_valid)))
      bench_fail("unknown value on desc_ready, deq_valid or drop_valid");
    model.record(cycle, accept, desc_data, deq_take, deq_data, drop_take, drop_handle, desc_ready === 1'b1,
                 deq_ready === 1'b1, drop_ready === 1'b1, deq_valid === 1'b1, drop_valid === 1'b1);
    model.advance();
    if (accept) begin
      last_accept_cycle = cycle;
      handle_epoch[desc_data[127:104]] = epoch;
      epoch_accepted[epoch]++;
      if (latency_limit > 0 || record_accepts) accept_cycle_of[desc_data[127:104]] = cycle;
      if (held_accept_cycle < 0 && desc_data[127:104] == held_handle) held_accept_cycle = cycle;
    end
    if (deq_take) begin
      deq_count++;
      if (latency_limit > 0 && accept_cycle_of.exists(deq_data[23:0])) begin
        if (cycle - accept_cycle_of[deq_data[23:0]] > latency_limit)
          bench_fail($sformatf("handle %06h sent from slot %0d %0d cycles after its acceptance, limit %0d",
                               deq_data[23:0], deq_data[51:43], cycle - accept_cycle_of[deq_data[23:0]],
                               latency_limit));
        if (!record_accepts) accept_cycle_of.delete(deq_data[23:0]);
      end
      sent_handles[deq_data[23:0]] = deq_data[23:0];
      if (watching && deq_data[23:0] == watch_handle) watch_slot = int'(deq_data[51:43]);
      sent_per_class[deq_data[41:38]]++;
      if (handle_epoch.exists(deq_data[23:0])) begin
        epoch_sent[handle_epoch[deq_data[23:0]]]++;
        if (handle_epoch[deq_data[23:0]] != epoch && cycle != core_reset_cycle)
          bench_fail("handle accepted before a core reset was dequeued after it");
      end
    end
    if (drop_take) begin
      drop_count++;
      dropped_handles[drop_handle] = drop_handle;
      if (handle_epoch.exists(drop_handle)) begin
        epoch_dropped[handle_epoch[drop_handle]]++;
        if (handle_epoch[drop_handle] != epoch && cycle != core_reset_cycle)
          bench_fail("handle accepted before a core reset was dropped after it");
      end
    end

    if (enq_measure && desc_valid === 1'b1) begin
      enq_cycles++;
      if (accept) enq_accepted++;
    end

    drive_valid = desc_valid;
    drive_data = desc_data;
    if (accept || desc_valid !== 1'b1) begin
      if (send_data.size() > 0) begin
        if (!gap_loaded) begin
          gap_left = send_gap[0];
          gap_loaded = 1;
        end
        if (gap_left > 0) begin
          gap_left--;
          drive_valid = 1'b0;
        end else if (dip_hold && !dip_release()) begin
          drive_valid = 1'b0;
        end else begin
          drive_valid = 1'b1;
          drive_data = send_data.pop_front();
          void'(send_gap.pop_front());
          gap_loaded = 0;
          if (dip_hold) held_handle = drive_data[127:104];
          dip_hold = 0;
        end
      end else begin
        drive_valid = 1'b0;
      end
    end

    case (deq_mode)
      0: drive_deq_ready = 1'b1;
      1: drive_deq_ready = random_below(100) < deq_percent;
      default: drive_deq_ready = 1'b0;
    endcase
    case (drop_mode)
      0: drive_drop_ready = 1'b1;
      1: drive_drop_ready = random_below(100) < drop_percent;
      default: drive_drop_ready = 1'b0;
    endcase

    if (cycle > watchdog_limit) begin
      $display("MISMATCH %s: watchdog expired at cycle %0d", test_name, cycle);
      $display("BENCH FAIL");
      $finish;
    end
    cycle++;
  endtask

  // REGISTER MASTER

  bit [11:0] port_addr;
  bit port_write;
  bit [31:0] port_data;
  bit port_checked;
  bit [31:0] port_result;
  int port_requested;
  int port_served;

  // The register port follows the same rule on mgmt_clk as the links on clk.
  task automatic mgmt_drive_point();
    @(posedge mgmt_clk);
    #(mgmt_period * 0.2);
  endtask

  task automatic mgmt_sample_point();
    @(negedge mgmt_clk);
    #(mgmt_period * 0.3);
  endtask

  // One process performs every access, so the handshake is not repeated at each call.
  initial begin : register_master
    longint first;
    int wait_count;
    port_requested = 0;
    port_served = 0;
    forever begin
      wait (port_requested != port_served);
      mgmt_drive_point();
      reg_addr = port_addr;
      reg_write = port_write;
      reg_wdata = port_data;
      reg_req = 1'b1;
      first = cycle;
      if (model_on && port_write && port_checked) model.write_started(port_addr, port_data, first);
      wait_count = 0;
      do begin
        mgmt_sample_point();
        wait_count++;
      end while (reg_ack !== 1'b1 && wait_count < 4000);
      if (wait_count >= 4000) bench_fail($sformatf("no acknowledge for register %03h", port_addr));
      port_result = reg_rdata;
      if (model_on && port_checked) begin
        if (port_write) model.write_acked(cycle);
        else model.read_done(port_addr, port_result, first, cycle);
      end
      mgmt_drive_point();
      reg_req = 1'b0;
      wait_count = 0;
      do begin
        mgmt_sample_point();
        wait_count++;
      end while (reg_ack !== 1'b0 && wait_count < 4000);
      if (wait_count >= 4000) bench_fail($sformatf("acknowledge of register %03h never fell", port_addr));

      // The caller resumes at this sample point, and the next access raises reg_req at the
      // following drive point. A caller drives the port's pins only after a drive point of its own.
      port_served++;
    end
  end

  task automatic reg_access(input bit write, input bit [11:0] addr, input bit [31:0] data,
                            output bit [31:0] rdata, input bit checked);
    port_addr = addr;
    port_write = write;
    port_data = data;
    port_checked = checked;
    port_requested++;
    wait (port_served == port_requested);
    rdata = port_result;
  endtask

  task automatic reg_write_word(input bit [11:0] addr, input bit [31:0] data);
    bit [31:0] unused;
    reg_access(1, addr, data, unused, 1);
  endtask

  task automatic reg_read_word(input bit [11:0] addr, output bit [31:0] data);
    reg_access(0, addr, 0, data, 1);
  endtask

  task automatic reg_read_raw(input bit [11:0] addr, output bit [31:0] data);
    reg_access(0, addr, 0, data, 0);
  endtask

  task automatic reg_check(input bit [11:0] addr, input bit [31:0] expected);
    bit [31:0] value;
    reg_read_word(addr, value);
    if (value !== expected) bench_fail($sformatf("register %03h read %08h, expected %08h", addr, value, expected));
  endtask

  task automatic class_setup(int class_id, bit [31:0] min_th, bit [31:0] inv_span, bit [31:0] inv_rate,
                             bit [31:0] grecip, bit [31:0] quota);
    reg_write_word(class_addr(class_id, MIN_TH), min_th);
    reg_write_word(class_addr(class_id, INV_SPAN), inv_span);
    reg_write_word(class_addr(class_id, INV_RATE), inv_rate);
    reg_write_word(class_addr(class_id, GRECIP), grecip);
    reg_write_word(class_addr(class_id, QUOTA), quota);
  endtask

  task automatic write_hash_key(bit [135:0] key);
    reg_write_word(ADDR_HASH_KEY0, key[31:0]);
    reg_write_word(ADDR_HASH_KEY0 + 1, key[63:32]);
    reg_write_word(ADDR_HASH_KEY0 + 2, key[95:64]);
    reg_write_word(ADDR_HASH_KEY0 + 3, key[127:96]);
    reg_write_word(ADDR_HASH_KEY0 + 4, {24'd0, key[135:128]});
    bench_key = key;
  endtask

  task automatic table_write(int slice, int set, int way, bit [63:0] entry);
    reg_write_word(ADDR_FT_ADDR, {19'd0, 1'(way), 2'(slice), 10'(set)});
    reg_write_word(ADDR_FT_DATA_LO, entry[31:0]);
    reg_write_word(ADDR_FT_DATA_HI, entry[63:32]);
    reg_write_word(ADDR_FT_CMD, 2);
  endtask

  task automatic table_read(int slice, int set, int way, output bit [63:0] entry);
    reg_write_word(ADDR_FT_ADDR, {19'd0, 1'(way), 2'(slice), 10'(set)});
    reg_write_word(ADDR_FT_CMD, 1);
    reg_read_word(ADDR_FT_DATA_LO, entry[31:0]);
    reg_read_word(ADDR_FT_DATA_HI, entry[63:32]);
  endtask

  // RESET SEQUENCES

  task automatic core_reset_assert();
    @(posedge clk);
    #(clk_period * 0.37);
    rst_n = 1'b0;
    core_reset_cycle = cycle;
    waiting_t0 = 1;
    epoch++;
    bench_key = KEY_RESET;
    if (model_on) model.core_reset(cycle);
    #0.001;
    if (desc_ready !== 1'b0) bench_fail("desc_ready did not fall with rst_n");
  endtask

  task automatic core_reset_release();
    @(posedge clk);
    #(clk_period * 0.61);
    rst_n = 1'b1;
  endtask

  task automatic wait_t0();
    int count;
    count = 0;
    while (waiting_t0 && count < 5000) begin
      @(posedge clk);
      count++;
    end
    if (waiting_t0) bench_fail("desc_ready never rose after the core reset");
    @(posedge clk);
  endtask

  // Class count from R_AVG, which reads 1 from reset for a valid class and 0 above CLASSES.
  task automatic discover_classes();
    bit [31:0] value;
    int low;
    int high;
    int middle;
    reg_read_raw(class_addr(0, R_AVG), value);
    if (value != 1) bench_fail($sformatf("R_AVG of class 0 reads %08h after reset", value));
    low = 1;
    high = 16;
    while (low < high) begin
      middle = (low + high + 1) / 2;
      reg_read_raw(class_addr(middle - 1, R_AVG), value);
      if (value == 1) low = middle;
      else high = middle - 1;
    end
    classes = low;
  endtask

  // The resets start high and fall before the first clock edge, so that the asynchronous
  // reset sees a falling edge from any power-up value in every simulator.
  task automatic begin_test(bit [31:0] config_value);
    core_reset_cycle = 0;
    waiting_t0 = 1;
    #0.1;
    rst_n = 1'b0;
    mgmt_rst_n = 1'b0;
    repeat (3) @(posedge mgmt_clk);
    #(mgmt_period * 0.3);
    mgmt_rst_n = 1'b1;
    repeat (4) @(posedge clk);
    core_reset_release();
    wait_t0();
    discover_classes();
    model.classes = classes;
    $display("TEST %s seed %0d classes %0d clk %0.3f ns mgmt_clk %0.3f ns phase %0.3f ns", test_name, seed,
             classes, clk_period, mgmt_period, mgmt_phase);

    // The configuration is written while the core clears, so the walk starts with its slot width.
    model_on = 1;
    core_reset_assert();
    fork
      begin
        repeat (2) @(posedge mgmt_clk);
        if (config_value != CONFIG_RESET) reg_write_word(ADDR_CONFIG, config_value);
      end
      begin
        repeat (8) @(posedge clk);
        core_reset_release();
      end
    join
    wait_t0();
  endtask

  // TRAFFIC

  function automatic bit [103:0] random_tuple();
    return stimulus.tuple();
  endfunction

  function automatic bit [159:0] make_desc(bit [103:0] tuple, int length, int class_id, bit guaranteed);
    bit [159:0] d;
    d[103:0] = tuple;
    d[127:104] = next_handle;
    next_handle++;
    d[141:128] = 14'(length);
    d[145:142] = 4'(class_id);
    d[146] = guaranteed;
    d[159:147] = 13'(random32());
    return d;
  endfunction

  function automatic void send(bit [159:0] d, int gap);
    send_data.push_back(d);
    send_gap.push_back(gap);
  endfunction

  // The searches for a tuple in a given set hash thousands of tuples, so the bench hashes by
  // table, with one row of 256 words for each byte of the tuple, built again when the key changes.
  bit [31:0] hash_rows[13][256];
  bit [135:0] hash_rows_key;
  bit hash_rows_built;

  function automatic void build_hash_rows();
    int low;
    for (int row = 0; row < 13; row++) begin
      hash_rows[row][0] = 0;
      for (int value = 1; value < 256; value++) begin
        low = 0;
        while (!value[low]) low++;
        hash_rows[row][value] = hash_rows[row][value & (value - 1)] ^ bench_key[8 * row + low + 1 +: 32];
      end
    end
    hash_rows_key = bench_key;
    hash_rows_built = 1;
  endfunction

  function automatic bit [31:0] flow_hash(bit [103:0] tuple);
    bit [31:0] hash;
    if (!hash_rows_built || hash_rows_key != bench_key) build_hash_rows();
    hash = 0;
    for (int row = 0; row < 13; row++) hash ^= hash_rows[row][tuple[8 * row +: 8]];
    return hash;
  endfunction

  // Class for entries that a run parks in the table by writes alone: CLASSES where the class
  // field has room for it, else class 15, which those runs send no traffic to.
  function automatic int spare_class();
    return (classes < 16) ? classes : 15;
  endfunction

  // A tuple whose hash selects the given slice and set, with a tag not yet used there.
  function automatic bit [103:0] tuple_in_set(int slice, int set, ref bit [13:0] used_tags[$]);
    bit [103:0] tuple;
    bit [31:0] hash;
    bit fresh;
    for (int attempt = 0; attempt < 200000; attempt++) begin
      tuple = random_tuple();
      hash = flow_hash(tuple);
      if (hash[1:0] != 2'(slice) || hash[11:2] != 10'(set)) continue;
      fresh = 1;
      foreach (used_tags[i]) if (used_tags[i] == hash[25:12]) fresh = 0;
      if (!fresh) continue;
      used_tags.push_back(hash[25:12]);
      return tuple;
    end
    bench_fail("no tuple found for the requested set");
    return 0;
  endfunction

  function automatic bit [103:0] tuple_in_slice(int slice, int avoid_set);
    bit [103:0] tuple;
    bit [31:0] hash;
    for (int attempt = 0; attempt < 10000; attempt++) begin
      tuple = random_tuple();
      hash = flow_hash(tuple);
      if (hash[1:0] == 2'(slice) && hash[11:2] != 10'(avoid_set)) return tuple;
    end
    return 0;
  endfunction

  // A tuple in the given bank of a slice, in a set not yet in the list, which it joins.
  function automatic bit [103:0] tuple_in_bank(int slice, int bank, ref int sets[$]);
    bit [103:0] tuple;
    bit [31:0] hash;
    bit fresh;
    for (int attempt = 0; attempt < 20000; attempt++) begin
      tuple = random_tuple();
      hash = flow_hash(tuple);
      if (hash[1:0] != 2'(slice) || hash[11:10] != 2'(bank)) continue;
      fresh = 1;
      foreach (sets[i]) if (sets[i] == int'(hash[11:2])) fresh = 0;
      if (!fresh) continue;
      sets.push_back(int'(hash[11:2]));
      return tuple;
    end
    bench_fail("no tuple found for the requested bank");
    return 0;
  endfunction

  task automatic wait_sent();
    while (send_data.size() > 0 || desc_valid === 1'b1) @(posedge clk);
  endtask

  function automatic bit [11:0] random_at(longint accept_cycle);
    bit [31:0] value;
    value = bench_lfsr;
    for (longint c = cycle - 1; c < accept_cycle + 2; c++) value = lfsr_next(value);
    return value[11:0];
  endfunction

  // Queued at the falling edge before the driver's edge, so that the descriptor
  // is on the link in exactly the cycle asked for.
  task automatic send_at(bit [159:0] data, longint accept_cycle, output bit on_time);
    wait_sent();
    @(negedge clk);
    while (cycle < accept_cycle - 1) @(negedge clk);
    send(data, 0);
    wait_sent();
    @(posedge clk);
    on_time = (last_accept_cycle == accept_cycle);
  endtask

  task automatic wait_drain(int limit);
    int count;
    wait_sent();
    count = 0;
    while (!model.idle() && count < limit) begin
      @(posedge clk);
      count++;
    end
    if (!model.idle())
      bench_fail($sformatf("traffic did not drain: %0d descriptors outstanding", model.in_flight()));
    repeat (LAG + 4) @(posedge clk);
  endtask

  task automatic run_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // MODEL SELF-TEST

  task automatic self_test();
    bit [135:0] key;
    bit [103:0] tuple;
    bit [63:0] entry;
    int failures;
    bit [31:0] value;
    failures = 0;
    key = {8'hD0, 32'h43A38FB0, 32'h4167253D, 32'h255B0EC2, 32'h6D5A56DA};
    tuple = 0;
    tuple[0] = 1;
    if (toeplitz(key, tuple) != 32'h36AD2B6D) failures++;
    tuple = 0;
    tuple[103] = 1;
    if (toeplitz(key, tuple) != 32'hD043A38F) failures++;
    tuple[0] = 1;
    if (toeplitz(key, tuple) != 32'hE6EE88E2) failures++;
    tuple = 0;
    tuple[31] = 1;
    if (toeplitz(key, tuple) != 32'h255B0EC2) failures++;
    if (rate_product(64, recip(2048, 1)) != 64) failures++;
    if (rate_product(1000, recip(3277, 3)) != 6400) failures++;
    if (rate_product(16383, recip(4095, 15)) != 33554432) failures++;
    if (later(26'd5, 26'h3FFFFFD) != 26'd5) failures++;
    if (later(26'h3FFFFFD, 26'd5) != 26'd5) failures++;
    if (later(26'd100, 26'd40) != 26'd100) failures++;
    if (is_ahead(26'd7, 26'd7)) failures++;
    if (!is_ahead(26'd2, 26'h3FFFFFF)) failures++;
    if (early_drop(0, 100, 5, 10, 0, 0) != 0) failures++;
    if (early_drop(4096, 1, 0, 0, 0, 4095) != 1) failures++;
    if (early_drop(2048, 100, 5, 10, 0, 1023) != 1) failures++;
    if (early_drop(2048, 100, 5, 10, 0, 1024) != 0) failures++;
    if (early_drop(2048, 100, 5, 30, 0, 2730) != 1) failures++;
    if (early_drop(2048, 100, 5, 30, 0, 2731) != 0) failures++;
    if (early_drop(1, 1, 0, 0, 0, 0) != 0) failures++;
    if (early_drop(2048, 100, 5, 5, 1, 1023) != 1) failures++;
    value = lfsr_next(1);
    if (value != 32'h80200003) failures++;
    value = lfsr_next(value);
    if (value != 32'hC0300002) failures++;
    if (lfsr_next(value) != 32'h60180001) failures++;
    entry = 0;
    entry[42:27] = 100;
    entry[26:11] = 300;
    entry[10:0] = 5;
    if (rate_update(entry, 64, 5) != {entry[63:43], 16'd100, 16'd364, 11'd5}) failures++;
    if (rate_update(entry, 64, 6) != {entry[63:43], 16'd200, 16'd64, 11'd6}) failures++;
    if (rate_update(entry, 64, 8) != {entry[63:43], 16'd50, 16'd64, 11'd8}) failures++;
    if (rate_update(entry, 64, 22) != {entry[63:43], 16'd0, 16'd64, 11'd22}) failures++;
    entry[26:11] = 16'hFFF0;
    if (rate_update(entry, 64, 5) != {entry[63:43], 16'd100, 16'hFFFF, 11'd5}) failures++;
    if (window_of(26'(16 * 1024 * 3 + 5), 10) != 3) failures++;
    value = 1;
    for (int i = 0; i < 32; i++) begin
      value = lfsr_next(value);
      tuple = {value, ~value, value ^ 32'h5A5A5A5A, value[7:0]};
      if (flow_hash(tuple) != toeplitz(bench_key, tuple)) failures++;
    end
    if (failures != 0) bench_fail($sformatf("model self-test: %0d hand-computed values differ", failures));
  endtask

  // FINAL CHECKS

  task automatic final_checks();
    bit [31:0] value;
    reg_read_word(ADDR_STATUS, value);
    if (value[0] !== 1'b1 || value[26:16] !== 11'd1024)
      bench_fail($sformatf("STATUS reads %08h after the drain, expected ready and 1024 free", value));
    reg_read_word(ADDR_ACCEPTED, value);
    reg_read_word(ADDR_SENT, value);
    for (int r = 1; r <= 7; r++) reg_read_word(ADDR_DROPS + 12'(r), value);
    for (int x = 0; x < classes; x++) begin
      reg_read_word(class_addr(x, FLOWS), value);
      reg_read_word(class_addr(x, BACKLOG), value);
      reg_read_word(class_addr(x, STORED), value);
      reg_read_word(class_addr(x, Q_AVG), value);
      reg_read_word(class_addr(x, R_AVG), value);
      reg_read_word(class_addr(x, P_CLASS), value);
    end
  endtask

  task automatic end_test();
    int total;
    wait_drain(40000);
    final_checks();
    repeat (LAG + 40) @(posedge clk);
    while (model.reads.size() > 0) @(posedge clk);
    total = bench_errors + model.errors;
    $display("RESULT %s accepted %0d admitted %0d dropped %0d (reasons %0d %0d %0d %0d %0d %0d %0d) sent %0d lost %0d",
             test_name, model.next_seq, model.admitted_total, model.dropped_total, model.reason_total[1],
             model.reason_total[2], model.reason_total[3], model.reason_total[4], model.reason_total[5],
             model.reason_total[6], model.reason_total[7], deq_count, model.lost_total);
    $display("MEASURE late appends: %0d sent, %0d of them while the walk lagged real time", model.late_sent,
             model.late_lagging);
    $display("FIGURE cycles %0d", cycle);
    if (total == 0) $display("BENCH PASS");
    else begin
      $display("MISMATCH count %0d (bench %0d, model %0d)", total, bench_errors, model.errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  function automatic int figure(longint part, longint whole);
    if (whole == 0) return 0;
    return int'((part * 1000 + whole / 2) / whole);
  endfunction

  task automatic print_figures(input bit required);
    int enqueue;
    int dequeue;
    enqueue = figure(enq_accepted, enq_cycles);
    dequeue = figure(model.figure_sent, model.figure_cycles);
    $display("FIGURE enqueue_per_kcycle %0d", enqueue);
    $display("FIGURE dequeue_per_kcycle %0d", dequeue);
    $display("MEASURE enqueue %0d of %0d cycles, dequeue %0d of %0d cycles", enq_accepted, enq_cycles,
             model.figure_sent, model.figure_cycles);
    if (required && (enqueue < 1000 || dequeue < 1000))
      bench_fail($sformatf("throughput below one descriptor a cycle: enqueue %0d, dequeue %0d", enqueue, dequeue));
  endtask

  // RESTART WITH A NEW CONFIGURATION

  task automatic restart(bit [31:0] config_value);
    core_reset_assert();
    fork
      begin
        repeat (2) @(posedge mgmt_clk);
        if (config_value != CONFIG_RESET) reg_write_word(ADDR_CONFIG, config_value);
      end
      begin
        repeat (8) @(posedge clk);
        core_reset_release();
      end
    join
    wait_t0();
  endtask

  // WORKLOAD

  task automatic test_workload();
    bit [103:0] guaranteed_flows[48];
    bit [103:0] effort_flows[160];
    int effort_class[160];
    int pick;
    int flow;
    int class_id;
    int length;
    int share;
    begin_test(config_word(1, 7, 2, 2, 1));
    class_setup(0, 24'hFFFFFF, 0, 0, recip(2048, 1), 1024);
    class_setup(1, 24'hFFFFFF, 0, 0, recip(2048, 0), 1024);

    // Best effort spreads over classes 2 and up, so each class's thresholds, slopes and quota
    // scale with its share of that traffic, as set for two such classes.
    share = (classes - 2) / 2;
    for (int x = 2; x < classes; x++)
      case (x % 3)
        0: class_setup(x, 24'hFFFFFF, 0, 64 * share, 0, 1024);
        1: class_setup(x, 1500 / share, 400 * share, 16 * share, 0, 256 / share);
        default: class_setup(x, 3000 / share, 2000 * share, 0, 0, 48 / share);
      endcase
    foreach (guaranteed_flows[f]) guaranteed_flows[f] = random_tuple();
    foreach (effort_flows[f]) begin
      effort_flows[f] = random_tuple();
      effort_class[f] = 2 + f % (classes - 2);
    end

    // Four heavy guaranteed flows run a little over their rate and meet the horizon.
    for (int i = 0; i < 30000; i++) begin
      pick = random_below(1000);
      if (pick < 15 && classes < 16) begin
        class_id = classes + random_below(16 - classes);
        length = 64 + random_below(200);
        send(make_desc(random_tuple(), length, class_id, 1'(pick)), 0);
      end else if (pick < 25) begin
        flow = random_below(160);
        send(make_desc(effort_flows[flow], 0, effort_class[flow], 0), 0);
      end else if (pick < 80) begin
        length = 1200 + random_below(300);
        send(make_desc(guaranteed_flows[random_below(4)], length, 0, 1), 0);
      end else if (pick < 380) begin
        flow = 4 + random_below(44);
        send(make_desc(guaranteed_flows[flow], 64 + random_below(1437), flow % 2, 1), 0);
      end else begin
        flow = random_below(160);
        send(make_desc(effort_flows[flow], 64 + random_below(1437), effort_class[flow], 0), 0);
      end
    end
    enq_measure = 1;
    model.figure_from = cycle;
    wait_sent();
    enq_measure = 0;
    model.figure_to = cycle;
    wait_drain(40000);
    print_figures(1);
    for (int x = 0; x < classes; x++) begin
      $display("MEASURE workload class %0d: %0d sent", x, sent_per_class[x]);
      if (sent_per_class[x] == 0) bench_fail($sformatf("the workload sent nothing of class %0d", x));
    end
  endtask

  // SINGLE FLOW AT LINE RATE

  task automatic test_single_flow();
    bit [103:0] flow;
    begin_test(CONFIG_RESET);
    class_setup(0, 24'hFFFFFF, 0, 0, recip(1024, 0), 1024);
    flow = random_tuple();

    // 64-byte descriptors take 16 ticks, so F stays within a cycle or two of now.
    for (int i = 0; i < 20000; i++) send(make_desc(flow, 48 + random_below(33), 0, 1), 0);
    enq_measure = 1;
    model.figure_from = cycle;
    wait_sent();
    enq_measure = 0;
    model.figure_to = cycle;
    wait_drain(20000);
    print_figures(1);
  endtask

  // CALENDAR APPENDS

  task automatic test_calendar();
    bit [103:0] effort_flows[4];
    bit [103:0] guaranteed_flows[256];
    int gap;
    int length;
    begin_test(CONFIG_RESET);
    class_setup(0, 24'hFFFFFF, 0, 0, recip(1966, 2), 1024);
    class_setup(1, 24'hFFFFFF, 0, 0, 0, 1024);
    foreach (effort_flows[f]) effort_flows[f] = random_tuple();
    foreach (guaranteed_flows[f]) guaranteed_flows[f] = random_tuple();

    // best effort at now, appended to the slot being served every 1, 2 and 3 cycles
    for (int gap = 0; gap < 3; gap++)
      for (int i = 0; i < 1500; i++) begin
        length = 64 + random_below(64);
        send(make_desc(effort_flows[random_below(4)], length, 1, 0), gap);
      end

    // guaranteed about 12 cycles ahead, so that slot(D) is just left, served or next at the append
    for (int gap = 0; gap < 3; gap++)
      for (int i = 0; i < 1200; i++) send(make_desc(guaranteed_flows[i % 64], 90 + random_below(21), 0, 1), gap);

    // both kinds mixed
    for (int i = 0; i < 3000; i++)
      if (random_below(2) == 0) begin
        gap = random_below(3);
        send(make_desc(effort_flows[random_below(4)], 64, 1, 0), gap);
      end else begin
        gap = random_below(2);
        length = 90 + random_below(21);
        send(make_desc(guaranteed_flows[i % 64], length, 0, 1), gap);
      end
    wait_drain(20000);

    // Eight-cycle slots: consecutive descriptors 200 cycles ahead share one future slot.
    restart(config_word(3, 10, 3, 3, 0));
    class_setup(0, 24'hFFFFFF, 0, 0, recip(2048, 6), 1024);
    class_setup(1, 24'hFFFFFF, 0, 0, 0, 1024);
    for (int gap = 0; gap < 3; gap++)
      for (int i = 0; i < 1024; i++)
        if (i % 4 == 3) send(make_desc(effort_flows[random_below(4)], 64, 1, 0), gap);
        else send(make_desc(guaranteed_flows[i % 256], 100, 0, 1), gap);
    wait_drain(20000);

    review_late_append();
    review_full_rate();
    slot_shift_in_service();
    slot_shift_random();
  endtask

  // FORWARDING

  task automatic test_forwarding();
    bit [103:0] flow_a;
    bit [103:0] flow_b;
    bit [103:0] flow_c;
    bit [103:0] flow_d;
    bit [103:0] flow_e;
    bit [103:0] flow_f;
    bit [103:0] flow_g;
    bit [13:0] tags[$];
    bit [31:0] hash_a;
    bit [31:0] hash;
    bit [63:0] entry;
    begin_test(config_word(0, 7, 3, 3, 0));
    class_setup(0, 24'hFFFFFF, 0, 0, recip(3200, 3), 1024);
    class_setup(1, 0, 8000, 0, 0, 1024);
    class_setup(2, 24'hFFFFFF, 0, 0, 0, 1024);
    flow_a = random_tuple();
    hash_a = flow_hash(flow_a);
    flow_b = tuple_in_slice(int'(hash_a[1:0]), int'(hash_a[11:2]));

    // A, then up to five packets of B in the same slice, then A again
    for (int round = 0; round < 30; round++)
      for (int distance = 1; distance <= 6; distance++) begin
        send(make_desc(flow_a, 64, 0, 1), 70);
        for (int k = 1; k < distance; k++) send(make_desc(flow_b, 64, 0, 1), 0);
        send(make_desc(flow_a, 64, 0, 1), 0);
      end

    // two flows in the two ways of one set, back to back
    flow_c = random_tuple();
    hash = flow_hash(flow_c);
    tags.push_back(hash[25:12]);
    flow_d = tuple_in_set(int'(hash[1:0]), int'(hash[11:2]), tags);
    for (int round = 0; round < 40; round++) begin
      send(make_desc(flow_c, 64, 0, 1), 60);
      send(make_desc(flow_d, 64, 0, 1), 0);
      send(make_desc(flow_c, 64, 0, 1), 0);
      send(make_desc(flow_d, 64, 0, 1), 0);
    end
    flow_f = random_tuple();
    hash = flow_hash(flow_f);
    tags.delete();
    tags.push_back(hash[25:12]);
    flow_g = tuple_in_set(int'(hash[1:0]), int'(hash[11:2]), tags);
    for (int i = 0; i < 400; i++) send(make_desc((i % 2) ? flow_g : flow_f, 64 + random_below(1000), 2, 0), 0);
    wait_drain(20000);
    for (int way = 0; way < 2; way++) table_read(int'(hash[1:0]), int'(hash[11:2]), way, entry);

    // packets of A while management rewrites its entry with a pinned rate
    for (int i = 0; i < 240; i++) send(make_desc(flow_a, 64, 0, 1), 3);
    run_cycles(300);
    entry = 0;
    entry[63] = 1;
    entry[62] = 1;
    entry[61:58] = 0;
    entry[57:44] = hash_a[25:12];
    entry[43] = 1;
    entry[16:1] = recip(2048, 1);
    table_write(int'(hash_a[1:0]), int'(hash_a[11:2]), 0, entry);
    wait_drain(20000);
    table_read(int'(hash_a[1:0]), int'(hash_a[11:2]), 0, entry);

    // one best-effort flow at line rate
    flow_e = random_tuple();
    hash = flow_hash(flow_e);
    for (int i = 0; i < 3000; i++) send(make_desc(flow_e, 64 + random_below(1437), 1, 0), 0);
    wait_drain(20000);
    for (int way = 0; way < 2; way++) table_read(int'(hash[1:0]), int'(hash[11:2]), way, entry);

    review_way_choice();
    grecip_write_race();
  endtask

  // HORIZON

  task automatic test_horizon();
    bit [103:0] flow;
    bit [23:0] first_handle;
    int dropped;
    begin_test(CONFIG_RESET);
    class_setup(0, 24'hFFFFFF, 0, 0, recip(2048, 0), 1024);
    flow = random_tuple();

    // twice the reservation: 64 bytes take two cycles and one arrives every cycle
    for (int i = 0; i < 2500; i++) send(make_desc(flow, 64, 0, 1), 0);

    // exactly the reservation
    for (int i = 0; i < 1000; i++) send(make_desc(flow, 64, 0, 1), 1);
    first_handle = next_handle;
    for (int i = 0; i < 1500; i++) send(make_desc(flow, 64, 0, 1), 1);
    wait_sent();
    dropped = 0;
    for (int i = 0; i < 1500; i++)
      if (dropped_handles.exists(24'(first_handle + i))) dropped++;
    $display("MEASURE horizon: %0d of the last 1500 descriptors at the reserved rate dropped", dropped);
    if (dropped > 15) bench_fail($sformatf("%0d drops at exactly the reserved rate", dropped));

    // the same with deq_ready low for 100 slots
    for (int i = 0; i < 1500; i++) send(make_desc(flow, 64, 0, 1), 1);
    run_cycles(600);
    deq_mode = 2;
    run_cycles(100);
    deq_mode = 0;
    wait_drain(20000);

    spacing_from_rate();
    horizon_boundary();
  endtask

  // EVICTION

  task automatic test_eviction();
    bit [103:0] flow_a;
    bit [103:0] flow_b;
    bit [103:0] flow_c;
    bit [103:0] flow_d;
    bit [13:0] tags[$];
    bit [31:0] hash;
    bit [63:0] entry;
    int slice;
    int set;
    bit [31:0] key_words[5];
    bit [135:0] key;
    int row;
    bit [63:0] kept[2][4];
    bit [31:0] value;
    longint visit;
    begin_test(CONFIG_RESET);
    foreach (key_words[k]) key_words[k] = random32();
    key = {8'(key_words[0]), key_words[1], key_words[2], key_words[3], key_words[4]};
    write_hash_key(key);
    class_setup(0, 24'hFFFFFF, 0, 0, recip(3277, 3), 1024);
    class_setup(1, 24'hFFFFFF, 0, 0, 0, 1024);
    flow_a = random_tuple();
    hash = flow_hash(flow_a);
    slice = int'(hash[1:0]);
    set = int'(hash[11:2]);
    tags.push_back(hash[25:12]);
    flow_b = tuple_in_set(slice, set, tags);
    flow_c = tuple_in_set(slice, set, tags);
    flow_d = tuple_in_set(slice, set, tags);

    // A and B fill the set with finish times 400 and more cycles ahead
    for (int i = 0; i < 3; i++) send(make_desc(flow_a, 1000, 0, 1), 0);
    send(make_desc(flow_b, 1000, 0, 1), 0);

    // C and D find no way that may be evicted
    for (int i = 0; i < 5; i++) send(make_desc(flow_c, 1000, 0, 1), 10);
    for (int i = 0; i < 3; i++) send(make_desc(flow_d, 500, 1, 0), 10);
    wait_sent();

    // B's finish time passes first, so C takes way 1 while A still waits
    run_cycles(500);
    send(make_desc(flow_c, 1000, 0, 1), 0);
    send(make_desc(flow_a, 1000, 0, 1), 0);
    send(make_desc(flow_b, 1000, 0, 1), 4);
    wait_sent();
    run_cycles(1800);

    // Way 1 is pinned by management; D then evicts A from way 0 and A evicts D.
    for (int way = 0; way < 2; way++) table_read(slice, set, way, entry);
    table_read(slice, set, 1, entry);
    entry[43] = 1;
    table_write(slice, set, 1, entry);
    send(make_desc(flow_d, 500, 1, 0), 0);
    send(make_desc(flow_a, 1000, 0, 1), 5);
    send(make_desc(flow_d, 500, 1, 0), 5);
    send(make_desc(flow_b, 1000, 0, 1), 5);
    wait_drain(20000);
    for (int way = 0; way < 2; way++) table_read(slice, set, way, entry);

    // A flow parked by table writes on a class that the run sends nothing to is evicted by a
    // new flow, which must leave N_x of every live class as the model has it.
    flow_a = random_tuple();
    hash = flow_hash(flow_a);
    entry = 0;
    entry[63] = 1;
    entry[61:58] = 4'(spare_class());
    for (int way = 0; way < 2; way++) begin
      entry[57:44] = hash[25:12] ^ 14'(way + 1);
      table_write(int'(hash[1:0]), int'(hash[11:2]), way, entry);
    end
    send(make_desc(flow_a, 200, 1, 0), 0);
    wait_drain(20000);
    for (int x = 0; x < classes; x++) reg_read_word(class_addr(x, FLOWS), value);

    // The ager starts at row 0 of each bank when the clear ends and moves on one row every
    // 512 cycles, so idle ways placed a few rows ahead of it are visited soon. Way 0 of the
    // row's set in slices 1 and 2 holds a guaranteed flow of class 0 that management pins once
    // it exists, and both ways in slice 0 hold best-effort flows of class 2 that go idle in the
    // next window. All are created by packets, so FLOWS counts them.
    restart(CONFIG_RESET);
    reg_write_word(ADDR_IDLE, 1);
    class_setup(0, 24'hFFFFFF, 0, 0, recip(2048, 1), 1024);
    row = int'((cycle - t0_cycle) / 512) + 10;
    for (int bank = 0; bank < 4; bank++)
      for (int k = 1; k <= 2; k++) begin
        tags.delete();
        send(make_desc(tuple_in_set(k, 256 * bank + row, tags), 64, 0, 1), 0);
      end
    wait_sent();
    run_cycles(LAG);
    for (int bank = 0; bank < 4; bank++)
      for (int k = 1; k <= 2; k++) begin
        table_read(k, 256 * bank + row, 0, entry);
        entry[43] = 1;
        table_write(k, 256 * bank + row, 0, entry);
        kept[k - 1][bank] = entry;
      end
    for (int bank = 0; bank < 4; bank++) begin
      tags.delete();
      for (int way = 0; way < 2; way++) send(make_desc(tuple_in_set(0, 256 * bank + row, tags), 100, 2, 0), 0);
      model.schedule_age(0, 256 * bank + row, visit_cycle(row, bank));
    end
    wait_sent();
    if (cycle - t0_cycle > 512 * row - 1024)
      bench_fail("idle flows created less than a window before their visit");
    run_cycles(LAG);
    reg_read_word(class_addr(2, FLOWS), value);
    if (value != 8) bench_fail($sformatf("FLOWS of class 2 reads %0d before the visits, expected 8", value));
    wait_until(512 * (row + 1) + 256);

    // The unpinned flows are gone and read back as zero, and N_x falls by exactly their count.
    for (int bank = 0; bank < 4; bank++)
      for (int way = 0; way < 2; way++) begin
        table_read(0, 256 * bank + row, way, entry);
        if (entry != 0) bench_fail($sformatf("aged way %0d of slice 0 bank %0d reads %016h", way, bank, entry));
      end
    reg_read_word(class_addr(2, FLOWS), value);
    if (value != 0) bench_fail($sformatf("FLOWS of class 2 reads %0d after its eight idle flows aged", value));
    reg_read_word(class_addr(0, FLOWS), value);
    if (value != 8) bench_fail($sformatf("FLOWS of class 0 reads %0d after the visits, expected its 8 pinned flows", value));

    // Bank b is visited at phase 64b of the period, so the refreshed F tells the bank apart.
    // Nothing else runs, so every bank of every slice starts its visit the same number of
    // cycles after it is due. The model does not follow a refresh, so these reads are raw.
    ager_phase = -1;
    for (int k = 0; k < 2; k++)
      for (int bank = 0; bank < 4; bank++) begin
        read_way_raw(k + 1, 256 * bank + row, 0, entry);
        visit = longint'(entry[42:21]) - 512 * row - 64 * bank;
        $display("MEASURE ager visit to slice %0d bank %0d row %0d at phase offset %0d", k + 1, bank, row, visit);
        if (entry[63:43] != kept[k][bank][63:43] || entry[16:0] != kept[k][bank][16:0])
          bench_fail($sformatf("idle pinned way of slice %0d bank %0d reads %016h after the ager's visit", k + 1,
                               bank, entry));
        else if (visit < 0 || visit >= 32)
          bench_fail($sformatf("idle pinned way of slice %0d bank %0d refreshed at cycle %0d, not in the bank's visit",
                               k + 1, bank, entry[42:21]));
        else if (ager_phase < 0)
          ager_phase = int'(visit);
        else if (visit != longint'(ager_phase))
          bench_fail($sformatf("idle slice %0d visited bank %0d at phase offset %0d, slice 1 bank 0 at %0d", k + 1,
                               bank, visit, ager_phase));
      end

    ager_traffic(key);
    review_ager_live();
    review_ager_queued();
    review_ager_stream();
  endtask

  // AGER AGAINST TRAFFIC

  task automatic wait_until(longint since_t0);
    while (cycle - t0_cycle < since_t0) @(posedge clk);
  endtask

  task automatic read_way_raw(int slice, int set, int way, output bit [63:0] entry);
    reg_write_word(ADDR_FT_ADDR, {19'd0, 1'(way), 2'(slice), 10'(set)});
    reg_write_word(ADDR_FT_CMD, 1);
    reg_read_raw(ADDR_FT_DATA_LO, entry[31:0]);
    reg_read_raw(ADDR_FT_DATA_HI, entry[63:32]);
  endtask

  // Idle flows in slice 3 are removed while packets reach their set. A stream into the set
  // holds the visit back until it goes down the request pipeline, and packets of a live flow
  // meet the visit at every distance. The model does not follow the ager, so the results are
  // read raw and the core is reset after.
  task automatic ager_traffic(bit [135:0] key);
    bit [13:0] tags[$];
    bit [103:0] idle_flows[2];
    bit [103:0] stream;
    bit [103:0] live[4];
    bit [103:0] quiet[4];
    bit [31:0] hash;
    bit [31:0] value;
    bit [63:0] entry;
    int row;
    longint visit;
    restart(CONFIG_RESET);
    write_hash_key(key);
    reg_write_word(ADDR_IDLE, 1);
    class_setup(0, 24'hFFFFFF, 0, 0, recip(2048, 1), 1024);

    // Idle ways of two classes are visited while a stream into their own set holds the visit back.
    // The stream is dropped for the horizon in the slice, so it neither takes nor evicts a way.
    class_setup(3, 24'hFFFFFF, 0, 0, recip(4095, 15), 1024);
    row = int'((cycle - t0_cycle) / 512) + 4;
    idle_flows[0] = tuple_in_set(3, 256 + row, tags);
    idle_flows[1] = tuple_in_set(3, 256 + row, tags);
    stream = tuple_in_set(3, 256 + row, tags);
    send(make_desc(idle_flows[0], 100, 1, 0), 0);
    send(make_desc(idle_flows[1], 32, 0, 1), 0);
    visit = 512 * row + 64;
    wait_until(visit - 40);
    for (int i = 0; i < 640; i++) send(make_desc(stream, 1000, 3, 1), 0);

    // The visit asks for its own request slot once it is 256 cycles late, so both flows
    // are gone while the stream still holds the set.
    wait_until(visit + 400);
    for (int x = 0; x < 2; x++) begin
      reg_read_raw(class_addr(x, FLOWS), value);
      if (value != 0)
        bench_fail($sformatf("FLOWS of class %0d reads %0d 400 cycles after the visit was due, with the set still busy",
                             x, value));
    end
    if (send_data.size() == 0) bench_fail("the stream ended before the overdue visit was checked");
    wait_sent();
    run_cycles(100);
    for (int way = 0; way < 2; way++) begin
      read_way_raw(3, 256 + row, way, entry);
      if (entry != 0) bench_fail($sformatf("way %0d of a set visited through the request pipeline reads %016h", way, entry));
    end
    for (int x = 0; x < 2; x++) begin
      reg_read_raw(class_addr(x, FLOWS), value);
      if (value != 0) bench_fail($sformatf("FLOWS of class %0d reads %0d after its flow aged", x, value));
    end

    // an idle way next to a live guaranteed flow in each bank, one row apart
    row = int'((cycle - t0_cycle) / 512) + 4;
    for (int bank = 0; bank < 4; bank++) begin
      tags.delete();
      quiet[bank] = tuple_in_set(3, 256 * bank + row + bank, tags);
      live[bank] = tuple_in_set(3, 256 * bank + row + bank, tags);
      send(make_desc(quiet[bank], 100, 1, bank % 2 == 1), 0);
      send(make_desc(live[bank], 32, 0, 1), 0);
    end
    for (int bank = 0; bank < 4; bank++) begin
      visit = 512 * (row + bank) + 64 * bank;
      wait_until(visit - 30 - bank);
      for (int i = 0; i < 30; i++) send(make_desc(live[bank], 32, 0, 1), i % (bank + 2));
      wait_sent();
      run_cycles(60);
    end
    run_cycles(100);
    for (int bank = 0; bank < 4; bank++) begin
      read_way_raw(3, 256 * bank + row + bank, 0, entry);
      if (entry != 0) bench_fail($sformatf("idle way in bank %0d beside a live flow reads %016h", bank, entry));
      read_way_raw(3, 256 * bank + row + bank, 1, entry);
      hash = flow_hash(live[bank]);
      if (entry[63] != 1 || entry[57:44] != hash[25:12])
        bench_fail($sformatf("live flow in bank %0d lost its way: %016h", bank, entry));
    end
    reg_read_raw(class_addr(1, FLOWS), value);
    if (value != 0) bench_fail($sformatf("FLOWS of class 1 reads %0d after its idle flows aged", value));
    wait_drain(20000);
    restart(CONFIG_RESET);
  endtask

  // RESETS

  // Called at a drive point, so the reset is asserted before the next rising edge.
  task automatic mgmt_reset_pulse(int low_cycles);
    #(mgmt_period * 0.25);
    mgmt_rst_n = 1'b0;
    mgmt_sample_point();
    mgmt_sample_point();
    if (reg_ack !== 1'b0) bench_fail("reg_ack not low after the first mgmt_clk edge of the management reset");
    repeat (low_cycles) begin
      mgmt_sample_point();
      if (reg_ack !== 1'b0) bench_fail("reg_ack high during the management reset");
    end
    @(posedge mgmt_clk);
    #(mgmt_period * 0.3);
    mgmt_rst_n = 1'b1;
  endtask

  task automatic raise_request(bit [11:0] addr, bit [31:0] data);
    reg_addr = addr;
    reg_write = 1'b1;
    reg_wdata = data;
    reg_req = 1'b1;
  endtask

  // Samples until reg_ack reads the given level, at most limit times.
  task automatic wait_ack(bit level, int limit, output bit seen);
    seen = 0;
    for (int i = 0; i < limit && !seen; i++) begin
      mgmt_sample_point();
      seen = (reg_ack === level);
    end
  endtask

  // Time since the last rising edge of clk, which rises at half a period and then every period.
  function automatic real clk_phase(real at);
    real since;
    since = at - clk_period / 2.0;
    return since - clk_period * $floor(since / clk_period);
  endfunction

  // Waits at drive points until the next mgmt_clk edge comes 0.1 to 0.3 ns after a clk edge, so
  // that the edge taking reg_req, and the three after it, keep clear of clk and of a reset asserted
  // 0.37 of a clk period after a clk edge. Returns the first clk edge after the one taking reg_req.
  task automatic align_request(output real first_sample);
    real taken;
    do begin
      mgmt_drive_point();
      taken = $realtime + mgmt_period * 0.8;
    end while (clk_phase(taken) < 0.1 || clk_phase(taken) >= 0.3);
    first_sample = taken - clk_phase(taken) + clk_period;
  endtask

  // A write is cut by a management reset asserted 0.37 of a clk period after each clk edge from
  // the rise of reg_req to that of reg_ack. The request and the reset both reach the core side
  // through two flops on clk, so the write is performed exactly when the reset comes after the
  // first clk edge that samples the request, and it is never acknowledged.
  task automatic mgmt_reset_sweep();
    real first_sample;
    real raised;
    real first_edge;
    real reset_at;
    int sampled;
    bit [31:0] value;
    bit [31:0] written;
    bit acked;
    bit expected;
    int performed;
    int cut;
    performed = 0;
    cut = 0;
    value = 0;
    for (int index = 1; index < 40; index++) begin
      if (value != 0) reg_write_word(ADDR_FT_DATA_HI, 0);
      align_request(first_sample);
      written = 32'hC0DE0000 | 32'(index);
      raise_request(ADDR_FT_DATA_HI, written);
      raised = $realtime;
      first_edge = raised + clk_period - clk_phase(raised);
      sampled = 1 + $rtoi((first_sample - first_edge) / clk_period + 0.5);
      reset_at = first_edge + (index - 1) * clk_period + 0.37 * clk_period;
      expected = reset_at > first_sample;

      // past the acknowledge the sweep ends with an uncut write
      acked = 0;
      while ($realtime + mgmt_period < reset_at && !acked) begin
        mgmt_sample_point();
        acked = reg_ack === 1'b1;
      end
      if (!acked) begin
        if (reset_at > $realtime) #(reset_at - $realtime);
        acked = reg_ack === 1'b1;
      end
      if (acked) begin
        mgmt_drive_point();
        reg_req = 1'b0;
        wait_ack(1'b0, 40, acked);
        reg_read_raw(ADDR_FT_DATA_HI, value);
        if (value != written) bench_fail($sformatf("FT_DATA_HI reads %08h after an uncut write", value));
        model.force_register(ADDR_FT_DATA_HI, value);
        $display("MEASURE management reset sweep: %0d writes performed, %0d cut, acknowledge before edge %0d",
                 performed, cut, index);
        if (performed == 0 || cut == 0) bench_fail("the management reset sweep saw no performed or no cut write");
        return;
      end

      mgmt_rst_n = 1'b0;
      repeat (3) begin
        mgmt_sample_point();
        if (reg_ack !== 1'b0) bench_fail("reg_ack high during the management reset");
      end
      @(posedge mgmt_clk);
      #(mgmt_period * 0.3);
      mgmt_rst_n = 1'b1;
      repeat (4) begin
        mgmt_sample_point();
        if (reg_ack !== 1'b0) bench_fail($sformatf("write cut at clk edge %0d of its request was acknowledged", index));
      end
      mgmt_drive_point();
      reg_req = 1'b0;
      repeat (4) mgmt_drive_point();
      reg_read_raw(ADDR_FT_DATA_HI, value);
      $display("MEASURE management reset after clk edge %0d of the request (sampled at edge %0d): FT_DATA_HI %08h",
               index, sampled, value);
      if (value == written) performed++;
      else cut++;
      if (expected && value != written)
        bench_fail($sformatf("write lost, though the management reset came after its request was sampled (edge %0d)",
                             index));
      if (!expected && value != 0)
        bench_fail($sformatf("write performed, though the management reset came before its request was sampled (edge %0d)",
                             index));
      model.force_register(ADDR_FT_DATA_HI, value);
    end
    bench_fail("the management reset sweep never reached the acknowledge");
  endtask

  // A core reset is asserted in the clk cycle after reg_ack rises, and reg_req stays high for hold
  // mgmt_clk cycles. The write is lost with the configuration and must not be performed again.
  task automatic core_reset_after_ack(int hold, bit [31:0] written);
    bit [31:0] value;
    bit seen;
    bit acked;
    int rises;
    real lead;
    string held;
    mgmt_drive_point();
    raise_request(ADDR_FT_DATA_HI, written);
    @(posedge reg_ack);
    lead = clk_period * 0.9 - clk_phase($realtime);
    if (lead > 0.0) #(lead);
    core_reset_assert();
    fork
      begin
        for (int i = 0; i < hold; i++) begin
          mgmt_sample_point();
          if (reg_ack !== 1'b1)
            bench_fail($sformatf("reg_ack fell %0d mgmt_clk cycles into a core reset with reg_req high", i));
        end
        if (waiting_t0) held = "within";
        else held = "past";
        $display("MEASURE core reset after the acknowledge: reg_req held %0d mgmt_clk cycles, %s the clear", hold, held);
        mgmt_drive_point();
        reg_req = 1'b0;
        wait_ack(1'b0, 40, seen);
        if (!seen) bench_fail("reg_ack never fell after the core reset");
      end
      begin
        run_cycles(12);
        core_reset_release();
      end
    join
    wait_t0();

    // one acknowledge only, and the write not repeated after the clear
    rises = 0;
    acked = 0;
    repeat (40) begin
      mgmt_sample_point();
      if (reg_ack === 1'b1 && !acked) rises++;
      acked = reg_ack === 1'b1;
    end
    if (rises != 0) bench_fail("a write acknowledged before the core reset was acknowledged again");
    reg_read_raw(ADDR_FT_DATA_HI, value);
    $display("MEASURE core reset after the acknowledge: FT_DATA_HI %08h after the clear", value);
    if (value != 0)
      bench_fail($sformatf("a write acknowledged before the core reset was performed again (reg_req held %0d cycles)",
                           hold));
    model.force_register(ADDR_FT_DATA_HI, value);
  endtask

  task automatic test_resets();
    bit [103:0] flows[16];
    bit [31:0] value;
    bit seen;
    longint lost_before;
    longint release_cycle;
    longint clear_latency;
    begin_test(CONFIG_RESET);
    class_setup(0, 24'hFFFFFF, 0, 0, recip(2048, 1), 1024);
    class_setup(1, 24'hFFFFFF, 0, 16, 0, 1024);
    foreach (flows[f]) flows[f] = random_tuple();

    // core reset mid-cycle with desc_valid high and both links back-pressured
    deq_mode = 1;
    deq_percent = 70;
    drop_mode = 1;
    drop_percent = 60;
    for (int i = 0; i < 4000; i++) begin
      int f;
      f = random_below(16);
      send(make_desc(flows[f], (random_below(20) == 0) ? 0 : 64 + random_below(900), f % 2, 1'(f < 8)), 0);
    end
    run_cycles(1500);
    while (desc_valid !== 1'b1) @(posedge clk);
    lost_before = model.lost_total;
    core_reset_assert();
    deq_mode = 0;
    drop_mode = 0;

    // a write pending through the reset and the table clear
    fork
      begin
        repeat (2) @(posedge mgmt_clk);
        reg_write_word(ADDR_QMAX, 32'h00123456);
      end
      begin
        run_cycles(24);
        core_reset_release();
      end
    join
    wait_t0();
    reg_check(ADDR_QMAX, 32'h00123456);
    run_cycles(2 * LAG);
    $display("ACCOUNT before the reset: accepted %0d, sent %0d, dropped %0d, lost in flight %0d",
             epoch_accepted[epoch - 1], epoch_sent[epoch - 1], epoch_dropped[epoch - 1],
             model.lost_total - lost_before);
    if (epoch_accepted[epoch - 1] != epoch_sent[epoch - 1] + epoch_dropped[epoch - 1] + model.lost_total - lost_before)
      bench_fail("accepted differs from sent plus dropped plus lost across the core reset");
    class_setup(0, 24'hFFFFFF, 0, 0, recip(2048, 1), 1024);
    class_setup(1, 24'hFFFFFF, 0, 16, 0, 1024);
    for (int i = 0; i < 3000; i++) begin
      int f;
      int gap;
      int length;
      f = random_below(16);
      gap = random_below(2);
      length = 64 + random_below(900);
      send(make_desc(flows[f], length, f % 2, 1'(f < 8)), gap);
    end

    // management reset with a write request already taken: performed or not, never acknowledged
    mgmt_drive_point();
    raise_request(ADDR_IDLE, 32'h2AA);
    mgmt_drive_point();
    mgmt_reset_pulse(6);
    repeat (20) begin
      mgmt_sample_point();
      if (reg_ack !== 1'b0) bench_fail("request acknowledged before reg_req was seen low after the management reset");
    end
    mgmt_drive_point();
    reg_req = 1'b0;
    repeat (4) mgmt_drive_point();
    reg_read_raw(ADDR_IDLE, value);
    if (value != 32'h400 && value != 32'h2AA) bench_fail($sformatf("IDLE reads %08h after the cut write", value));
    model.force_register(ADDR_IDLE, value);

    // request raised in the cycle that the reset arrives, so high at every edge of it: never performed
    mgmt_drive_point();
    raise_request(ADDR_FT_DATA_HI, 32'hA5A5A5A5);
    mgmt_reset_pulse(6);
    repeat (20) begin
      mgmt_sample_point();
      if (reg_ack !== 1'b0) bench_fail("request high through the management reset was acknowledged");
    end
    mgmt_drive_point();
    reg_req = 1'b0;
    repeat (4) mgmt_drive_point();
    reg_check(ADDR_FT_DATA_HI, 0);

    // request raised during the reset after reg_req was low at its first edge: performed and acknowledged
    mgmt_drive_point();
    #(mgmt_period * 0.25);
    mgmt_rst_n = 1'b0;
    mgmt_drive_point();
    raise_request(ADDR_FT_DATA_LO, 32'h00000777);
    model.write_started(ADDR_FT_DATA_LO, 32'h00000777, cycle);
    repeat (6) begin
      mgmt_sample_point();
      if (reg_ack !== 1'b0) bench_fail("reg_ack high during the management reset");
    end
    @(posedge mgmt_clk);
    #(mgmt_period * 0.3);
    mgmt_rst_n = 1'b1;
    wait_ack(1'b1, 40, seen);
    if (!seen) bench_fail("request raised during the management reset was not acknowledged");
    model.write_acked(cycle);
    mgmt_drive_point();
    reg_req = 1'b0;
    wait_ack(1'b0, 40, seen);
    if (!seen) bench_fail("acknowledge of the request raised during the management reset never fell");
    mgmt_drive_point();
    reg_check(ADDR_FT_DATA_LO, 32'h00000777);

    // access in the first mgmt_clk cycle after the management reset ends
    mgmt_drive_point();
    mgmt_reset_pulse(4);
    reg_write_word(ADDR_QMAX, 32'h00ABCDEF);
    reg_check(ADDR_QMAX, 32'h00ABCDEF);

    // write cut by a management reset at every clk edge of its handshake
    mgmt_reset_sweep();
    wait_drain(20000);

    // access in the first clk cycle after the core reset ends
    core_reset_assert();
    run_cycles(12);
    fork
      reg_write_word(ADDR_IDLE, 32'h00000345);
      begin
        @(posedge mgmt_clk);
        core_reset_release();
      end
    join
    wait_t0();
    reg_check(ADDR_IDLE, 32'h00000345);
    reg_check(ADDR_ACCEPTED, 0);
    for (int i = 0; i < 500; i++) send(make_desc(flows[random_below(16)], 64, 0, 1), 0);
    wait_drain(20000);

    // table read pending through the reset and the clear
    core_reset_assert();
    fork
      begin
        repeat (2) @(posedge mgmt_clk);
        reg_write_word(ADDR_FT_CMD, 1);
      end
      begin
        run_cycles(12);
        core_reset_release();
      end
    join
    wait_t0();
    reg_check(ADDR_FT_DATA_LO, 0);
    reg_check(ADDR_FT_DATA_HI, 0);
    for (int i = 0; i < 500; i++) send(make_desc(flows[random_below(16)], 64, 0, 1), 0);
    wait_drain(20000);

    // Core reset just after an acknowledge, with reg_req lowered before the clear ends and,
    // with +hold_past_clear, held past it.
    core_reset_after_ack(1, 32'h5EC00001);
    core_reset_after_ack(4, 32'h5EC00004);
    core_reset_after_ack(16, 32'h5EC00010);
    if ($test$plusargs("hold_past_clear")) core_reset_after_ack(120, 32'h5EC00078);

    case_begin(12, "register accesses that a core reset cuts after the clk side performed them");
    for (int offset = 5; offset <= 10; offset++) read_across_core_reset(offset, 4 + offset % 4);
    core_reset_after_ack(130, 32'h12345679);
    case_end();

    // A write request that has crossed into clk while the core clears is cut by a long management
    // reset that arrives 0 to 8 cycles before T0, a third of a clk period after an edge. The reset
    // reaches the core side two clk edges after it is asserted, and the clear's end starts the
    // access in the cycle after T0. A reset asserted before the edge that opens T0 must therefore
    // stop the write, although the port still holds the request then.
    core_reset_assert();
    run_cycles(8);
    core_reset_release();
    release_cycle = cycle;
    wait_t0();
    clear_latency = t0_cycle - release_cycle;
    for (int lead = 8; lead >= 0; lead--) begin
      longint predicted;
      longint asserted;
      core_reset_assert();
      run_cycles(8);
      core_reset_release();
      predicted = cycle + clear_latency;
      mgmt_drive_point();
      raise_request(ADDR_QMAX, 32'(lead));
      @(posedge mgmt_clk);
      while (cycle < predicted - lead) @(posedge clk);
      #(clk_period * 0.37);
      mgmt_rst_n = 1'b0;
      asserted = cycle;
      repeat (3) @(posedge mgmt_clk);
      mgmt_drive_point();
      reg_req = 1'b0;
      repeat (60) @(posedge mgmt_clk);
      #(mgmt_period * 0.3);
      mgmt_rst_n = 1'b1;
      wait_t0();
      repeat (4) mgmt_drive_point();
      reg_read_raw(ADDR_QMAX, value);
      $display("MEASURE management reset %0d cycles before T0 (predicted %0d): QMAX %08h",
               t0_cycle - asserted, predicted - t0_cycle, value);
      if (t0_cycle != predicted) bench_fail("T0 moved against the measured clear latency");
      if (value != 32'h00FFFFFF && t0_cycle - asserted >= 1)
        bench_fail($sformatf("write performed though the management reset arrived %0d cycles before T0",
                             t0_cycle - asserted));
      model.force_register(ADDR_QMAX, value);
    end
  endtask

  // TIME BASE WRAP

  task automatic wrap_traffic(bit [103:0] flow, bit [103:0] effort, int count);
    for (int i = 0; i < count; i++) begin
      send(make_desc(flow, 64, 0, 1), 3);
      send(make_desc(effort, 64 + random_below(500), 1, 0), 0);
    end
  endtask

  task automatic test_wrap();
    bit [103:0] flow;
    bit [103:0] idle_flow;
    bit [103:0] effort;
    bit [103:0] idle_effort;
    bit [31:0] value;
    longint written;
    bit [159:0] resumed;
    bit [159:0] resumed_effort;
    bit [23:0] resumed_handles[$];
    bit [63:0] entry;
    int way;
    begin_test(CONFIG_RESET);
    class_setup(0, 24'hFFFFFF, 0, 0, recip(2048, 1), 1024);
    class_setup(1, 24'hFFFFFF, 0, 0, 0, 1024);
    class_setup(2, 24'hFFFFFF, 0, 0, 0, 1024);
    flow = random_tuple();
    idle_flow = random_tuple();
    effort = random_tuple();
    idle_effort = random_tuple();

    wrap_traffic(flow, effort, 300);
    send(make_desc(idle_flow, 64, 0, 1), 0);
    send(make_desc(idle_effort, 64, 2, 0), 0);
    wait_drain(20000);

    // load near half-wrap and run across it
    written = (1 << 21) - 3000;
    reg_write_word(ADDR_TIME, 32'(written));
    reg_read_raw(ADDR_TIME, value);
    if (((longint'(value) - written) & 64'h3FFFFF) > 200)
      bench_fail($sformatf("TIME reads %0d just after loading %0d", value, written));
    run_cycles(100);
    wrap_traffic(flow, effort, 200);
    send(make_desc(idle_flow, 64, 0, 1), 0);
    wrap_traffic(flow, effort, 600);
    wait_drain(20000);

    // load near the full wrap; the idle class resumes after both loads
    written = (1 << 22) - 4000;
    reg_write_word(ADDR_TIME, 32'(written));
    run_cycles(100);
    resumed = make_desc(idle_flow, 64, 0, 1);
    send(resumed, 0);
    resumed_effort = make_desc(idle_effort, 64, 2, 0);
    send(resumed_effort, 0);
    resumed_handles.push_back(resumed[127:104]);
    resumed_handles.push_back(resumed_effort[127:104]);
    wait_sent();
    run_cycles(40);

    // Idle for thousands of windows, each flow was aged or is found stale. Either
    // way it resumes as a new flow would: unpinned, with the class's reciprocal,
    // or with r = 0 and the bytes of this one descriptor.
    find_entry(idle_flow, 0, 1, way, entry);
    if (way < 0 || entry[43] || entry[16:1] != recip(2048, 1))
      bench_fail($sformatf("guaranteed flow resumed after idling holds %016h in way %0d", entry, way));
    find_entry(idle_effort, 2, 0, way, entry);
    if (way < 0 || entry[43] || entry[42:27] != 0 || entry[26:11] != 64)
      bench_fail($sformatf("best-effort flow resumed after idling holds %016h in way %0d", entry, way));

    wrap_traffic(flow, effort, 1200);
    send(make_desc(idle_effort, 64, 2, 0), 0);
    wait_drain(20000);
    reg_read_raw(ADDR_DROPS + 6, value);
    if (value != 0) bench_fail($sformatf("%0d horizon drops across the time base wrap", value));
    foreach (resumed_handles[i])
      if (!sent_handles.exists(resumed_handles[i]))
        bench_fail($sformatf("descriptor %06h of a resumed idle flow was not sent", resumed_handles[i]));

    review_ager_pinned();
  endtask

  // STORE QUOTA AND STORE FULL

  task automatic test_quota();
    bit [103:0] burst;
    bit [103:0] conforming;
    bit [103:0] effort[8];
    bit [23:0] conforming_handles[$];
    bit [159:0] d;
    int length;
    int lost;
    begin_test(CONFIG_RESET);
    class_setup(0, 24'hFFFFFF, 0, 0, recip(2048, 1), 1024);
    class_setup(1, 24'hFFFFFF, 0, 0, recip(2048, 2), 1024);
    class_setup(2, 24'hFFFFFF, 0, 256, 0, 24);
    burst = random_tuple();
    conforming = random_tuple();
    foreach (effort[f]) effort[f] = random_tuple();

    // a burst at line rate against a quarter of it, a conforming flow, and best effort over quota
    for (int i = 0; i < 6000; i++)
      if (i % 10 == 0) begin
        d = make_desc(conforming, 64, 1, 1);
        conforming_handles.push_back(d[127:104]);
        send(d, 0);
      end else if (i % 5 == 0) begin
        length = 64 + random_below(1437);
        send(make_desc(effort[random_below(8)], length, 2, 0), 0);
      end else send(make_desc(burst, 64, 0, 1), 0);
    enq_measure = 1;
    wait_sent();
    enq_measure = 0;
    wait_drain(20000);
    lost = 0;
    foreach (conforming_handles[i]) if (dropped_handles.exists(conforming_handles[i])) lost++;
    $display("MEASURE quota: conforming flow lost %0d of %0d", lost, conforming_handles.size());
    if (lost != 0) bench_fail("the conforming flow lost descriptors beside the burst");
    $display("FIGURE enqueue_per_kcycle %0d", figure(enq_accepted, enq_cycles));
    if (figure(enq_accepted, enq_cycles) < 1000) bench_fail("desc_ready fell during the burst");

    // Eight-cycle slots let a flow at twice its rate fill the store before the horizon.
    restart(config_word(3, 10, 3, 3, 0));
    class_setup(0, 24'hFFFFFF, 0, 0, recip(2048, 0), 1024);
    class_setup(1, 24'hFFFFFF, 0, 0, recip(2048, 2), 1024);
    enq_cycles = 0;
    enq_accepted = 0;
    for (int i = 0; i < 5000; i++)
      if (i % 10 == 0) send(make_desc(conforming, 64, 1, 1), 0);
      else send(make_desc(burst, 64, 0, 1), 0);
    enq_measure = 1;
    wait_sent();
    enq_measure = 0;
    $display("MEASURE store full: enqueue %0d per 1000 cycles", figure(enq_accepted, enq_cycles));
    if (figure(enq_accepted, enq_cycles) < 1000) bench_fail("desc_ready fell while the store was full");
    wait_drain(40000);

    store_bank_burst(0);
    store_bank_burst(3);
  endtask

  // EARLY DROP

  task automatic early_drop_round(int c1_shift, int packets);
    bit [103:0] flows[3][64];
    bit [31:0] hash;
    bit [63:0] entry;
    bit [63:0] other;
    int rates[3];
    int class_id;
    int flow;
    int gap;
    int length;
    restart(config_word(7, 10, 0, 0, c1_shift));
    reg_write_word(ADDR_QMAX, 32'd0);
    class_setup(1, 0, 0, 0, 0, 1024);
    class_setup(2, 0, 40, 0, 0, 1024);
    class_setup(3, 0, 16'hFFFF, 0, 0, 1024);
    foreach (flows[c, f]) flows[c][f] = random_tuple();

    // create the flows while the dequeue link is held, so the backlog only grows
    deq_mode = 2;
    for (int f = 0; f < 64; f++)
      for (int c = 0; c < 3; c++)
        if (c != 0 || f < 3) send(make_desc(flows[c][f], 64, c + 1, 0), 0);
    wait_sent();
    run_cycles(LAG);

    // rate estimates 0, 1 and 65535 written into flows of every class
    rates[0] = 0;
    rates[1] = 1;
    rates[2] = 65535;
    for (int c = 0; c < 3; c++)
      for (int f = 0; f < 3; f++) begin
        hash = flow_hash(flows[c][f]);
        table_read(int'(hash[1:0]), int'(hash[11:2]), 0, entry);
        table_read(int'(hash[1:0]), int'(hash[11:2]), 1, other);
        if (other[63] && other[57:44] == hash[25:12] && other[61:58] == 4'(c + 1)) begin
          other[42:27] = 16'(rates[f]);
          other[26:11] = 0;
          table_write(int'(hash[1:0]), int'(hash[11:2]), 1, other);
        end else if (entry[63] && entry[57:44] == hash[25:12] && entry[61:58] == 4'(c + 1)) begin
          entry[42:27] = 16'(rates[f]);
          entry[26:11] = 0;
          table_write(int'(hash[1:0]), int'(hash[11:2]), 0, entry);
        end
      end

    for (int i = 0; i < packets; i++) begin
      class_id = random_below(3);
      flow = (random_below(2) == 0 || class_id == 0) ? random_below(3) : random_below(64);
      gap = random_below(3);
      length = (random_below(4) == 0) ? 16383 : 64 + random_below(200);
      send(make_desc(flows[class_id][flow], length, class_id + 1, 0), gap);
    end
    wait_sent();
    run_cycles(200);
    deq_mode = 0;
    wait_drain(20000);
  endtask

  // Way that holds the flow of a tuple in the given class, or -1.
  task automatic find_entry(bit [103:0] tuple, int class_id, bit guaranteed, output int way,
                            output bit [63:0] entry);
    bit [31:0] hash;
    bit [63:0] candidate;
    hash = flow_hash(tuple);
    way = -1;
    entry = 0;
    for (int w = 0; w < 2; w++) begin
      table_read(int'(hash[1:0]), int'(hash[11:2]), w, candidate);
      if (candidate[63] && candidate[62] == guaranteed && candidate[61:58] == 4'(class_id)
          && candidate[57:44] == hash[25:12]) begin
        way = w;
        entry = candidate;
      end
    end
  endtask

  task automatic write_rate(bit [103:0] tuple, int class_id, int rate);
    bit [31:0] hash;
    bit [63:0] entry;
    int way;
    find_entry(tuple, class_id, 0, way, entry);
    if (way < 0) begin
      bench_fail($sformatf("flow of class %0d missing before its rate was written", class_id));
      return;
    end
    hash = flow_hash(tuple);
    entry[42:27] = 16'(rate);
    entry[26:11] = 0;
    table_write(int'(hash[1:0]), int'(hash[11:2]), way, entry);
  endtask

  // P_x from the backlog read back: 0, a middle value, or 4096 and over.
  task automatic set_probability(int class_id, int level);
    bit [31:0] backlog;
    reg_read_word(class_addr(class_id, BACKLOG), backlog);
    case (level)
      0: reg_write_word(class_addr(class_id, MIN_TH), 24'hFFFFFF);
      1: begin
        reg_write_word(class_addr(class_id, INV_SPAN), 16);
        reg_write_word(class_addr(class_id, MIN_TH), (backlog > 512000) ? backlog - 512000 : 0);
      end
      default: begin
        reg_write_word(class_addr(class_id, INV_SPAN), 16'hFFFF);
        reg_write_word(class_addr(class_id, MIN_TH), 0);
      end
    endcase
    run_cycles(4 * classes + 8);
  endtask

  // With R_x = 1 and M = 1, P_x = u puts the decision exactly on a boundary:
  // u*R = P*M below P = 2048 and (4096-P)*R = (4096-u)*M from there up.
  task automatic boundary_probe(int class_id, bit [103:0] tuple, output bit on_time);
    bit [31:0] backlog;
    bit [11:0] u;
    longint target;
    write_rate(tuple, class_id, 1);
    reg_read_word(class_addr(class_id, BACKLOG), backlog);
    target = cycle + 300;
    u = random_at(target);
    while (u == 0) begin
      target++;
      u = random_at(target);
    end
    reg_write_word(class_addr(class_id, INV_SPAN), 4096);
    reg_write_word(class_addr(class_id, MIN_TH), backlog - u);
    if (cycle + 4 * classes + 8 > target) begin
      on_time = 0;
      return;
    end
    send_at(make_desc(tuple, 64, class_id, 0), target, on_time);
    run_cycles(20);
  endtask

  // A new flow X raises N_x from its pipeline cycle 10, so a packet accepted
  // offset cycles after X sees the new count only from an offset of 9. Y's r is 1,
  // R_x is 1 and n*P <= u < (n+1)*P, so Y is dropped exactly when it sees n+1 flows.
  task automatic flow_count_probe(int class_id, bit [103:0] tuple, int flows, int offset, output bit on_time);
    bit [31:0] backlog;
    bit [11:0] u;
    int p_class;
    longint target;
    bit early;
    bit late;
    write_rate(tuple, class_id, 1);
    reg_read_word(class_addr(class_id, BACKLOG), backlog);
    target = cycle + 300;
    do begin
      target++;
      u = random_at(target);
      p_class = int'(u) / (flows + 1) + 1;
    end while (flows * p_class > int'(u) || (flows + 1) * p_class >= 4096 - p_class);
    reg_write_word(class_addr(class_id, INV_SPAN), 4096);
    reg_write_word(class_addr(class_id, MIN_TH), backlog - 32'(p_class));
    if (cycle + 4 * classes + 8 > target - offset) begin
      on_time = 0;
      return;
    end
    send_at(make_desc(random_tuple(), 64, class_id, 0), target - offset, early);
    send_at(make_desc(tuple, 64, class_id, 0), target, late);
    on_time = early && late;
    run_cycles(20);
  endtask

  // Backlog only grows: class 1 holds one flow, class 2 many. The dequeue link is held in two
  // spells, since the model takes a walk over 300 slots behind the time base for one ahead of it.
  task automatic corners_setup(bit [103:0] single, bit [103:0] crowd[24]);
    restart(config_word(7, 10, 0, 0, 0));
    reg_write_word(ADDR_QMAX, 32'd0);
    class_setup(1, 24'hFFFFFF, 4096, 0, 0, 1024);
    class_setup(2, 24'hFFFFFF, 16, 0, recip(1, 0), 1024);
    deq_mode = 2;
    for (int i = 0; i < 4; i++) send(make_desc(single, 1500, 1, 0), 0);
    foreach (crowd[f]) send(make_desc(crowd[f], 64, 2, 0), 0);
    wait_sent();
    run_cycles(LAG);
  endtask

  task automatic early_drop_corners();
    bit [103:0] single;
    bit [103:0] burst;
    bit [103:0] crowd[24];
    int rates[4];
    int aimed;
    int hits;
    bit on_time;
    single = random_tuple();
    burst = random_tuple();
    foreach (crowd[f]) crowd[f] = random_tuple();
    corners_setup(single, crowd);

    aimed = 0;
    hits = 0;
    for (int i = 0; i < 14; i++) begin
      boundary_probe(1, single, on_time);
      aimed++;
      if (on_time) hits++;
    end
    $display("MEASURE early drop boundary probes: %0d of %0d accepted in the aimed cycle", hits, aimed);

    // A new flow in slice 2 next to a way of another class with a large r must see r = 0.
    set_probability(2, 1);
    for (int i = 0; i < 6; i++) begin
      bit [103:0] fresh;
      bit [31:0] hash;
      bit [63:0] neighbour;
      fresh = tuple_in_slice(2, -1);
      hash = flow_hash(fresh);
      neighbour = 0;
      neighbour[63] = 1;
      neighbour[61:58] = 4'd3;
      neighbour[57:44] = hash[25:12];
      neighbour[42:27] = 16'hFFFF;
      table_write(2, int'(hash[11:2]), 1, neighbour);
      send(make_desc(fresh, 64, 2, 0), 20);
      wait_sent();
      run_cycles(20);
    end

    // the flow count seen one cycle before and from the creator's pipeline cycle 10
    aimed = 0;
    hits = 0;
    for (int i = 0; i < 4; i++) begin
      flow_count_probe(1, single, 1 + i, (i % 2 == 0) ? 9 : 8, on_time);
      aimed++;
      if (on_time) hits++;
    end
    $display("MEASURE flow count probes: %0d of %0d pairs accepted in the aimed cycles", hits, aimed);
    run_cycles(200);
    deq_mode = 0;
    wait_drain(20000);

    // r at 0, 1, a middle value and 65535 against each P_x level, one flow and many
    corners_setup(single, crowd);
    rates = '{0, 1, 300, 65535};
    for (int level = 0; level < 3; level++)
      for (int k = 0; k < 4; k++) begin
        write_rate(single, 1, rates[k]);
        write_rate(crowd[k], 2, rates[k]);
        set_probability(1, level);
        set_probability(2, level);
        for (int i = 0; i < 3; i++) begin
          send(make_desc(single, 64, 1, 0), 20);
          send(make_desc(crowd[k], 64, 2, 0), 20);
        end
        wait_sent();

        // A guaranteed burst over a whole visit interval saturates A_x, and so R_x, of class 2.
        for (int i = 0; i < 2 * classes + 2; i++) send(make_desc(burst, 16383, 2, 1), 0);
        for (int i = 0; i < 4; i++) send(make_desc(crowd[k], 64, 2, 0), 0);
        wait_sent();
        run_cycles(40);
      end

    run_cycles(200);
    deq_mode = 0;
    wait_drain(20000);
  endtask

  // SAME DECISIONS AT ANY CLASS COUNT

  // R_x is in bytes per 8 cycles at any class count, so one class's traffic must be kept and
  // dropped alike at 4 and 16 classes. A guaranteed stream of 64 bytes every 8 cycles holds R_x
  // of class 1 at 64, and 18 descriptors parked 20,000 cycles ahead hold B_x near 295,000 bytes,
  // so that P_x stays on one step of 4,096 bytes with INV_SPAN 1. Test packets come 96 cycles
  // apart, so an admitted one falls outside the visit interval that gives the next one its R_x.
  // With 57 best-effort flows at r = 128 besides the stream and the parked flows, N_x is 64: the
  // design review's example, which R_x over 2 x CLASSES cycles dropped 99.2% at 4 classes and 50%
  // at 16. Bit i of the expected pattern is 1 when test packet i is dropped.
  localparam int CLASS_TESTS = 57;
  localparam bit [2 * CLASS_TESTS - 1:0] CLASS_DECISIONS = 114'h9489b1e7f0adf3ffffffffffffff;

  task automatic early_drop_classes();
    bit [103:0] flows[CLASS_TESTS];
    bit [103:0] parked[6];
    bit [103:0] stream;
    bit [31:0] hash;
    bit [31:0] backlog;
    bit [31:0] value;
    bit [159:0] items[$];
    longint planned[$];
    bit [2 * CLASS_TESTS - 1:0] decisions;
    int dropped[2];
    int late;
    int test;
    longint boundary;
    longint start;
    longint last;
    case_begin(10, "early drop of the same traffic and settings at any class count");
    restart(config_word(7, 10, 0, 0, 0));
    reg_write_word(ADDR_QMAX, 32'd0);
    class_setup(1, 24'hFFFFFF, 1, 0, recip(2496, 5), 1024);
    foreach (flows[f]) flows[f] = tuple_in_fresh_set(hash);
    foreach (parked[f]) parked[f] = tuple_in_fresh_set(hash);
    stream = tuple_in_fresh_set(hash);

    // 19.5 ticks a byte put the three descriptors of each parked flow 20,000 cycles apart.
    for (int i = 0; i < 3; i++) foreach (parked[f]) send(make_desc(parked[f], 16383, 1, 1), 0);
    wait_sent();
    reg_write_word(class_addr(1, GRECIP), recip(2048, 1));

    // Two packets in one window and a third in the next leave r = 128. The u of a packet comes
    // from the cycle it is taken in, so the window boundary and the stream's start are fixed in
    // cycles after T0, where the set-up of either class count ends in time.
    boundary = 1024;
    wait_until(boundary - 200);
    foreach (flows[f]) begin
      send(make_desc(flows[f], 128, 1, 0), 0);
      send(make_desc(flows[f], 128, 1, 0), 0);
    end
    wait_sent();
    if (cycle - t0_cycle >= boundary) bench_fail("set-up packets ran past the window boundary");
    wait_until(boundary + 20);
    foreach (flows[f]) send(make_desc(flows[f], 128, 1, 0), 0);
    send(make_desc(stream, 64, 1, 1), 0);
    wait_sent();
    run_cycles(LAG);
    reg_read_word(class_addr(1, BACKLOG), backlog);
    reg_write_word(class_addr(1, MIN_TH), backlog - 32'(64 * 4096 + 2048));

    // Period k of 8 cycles holds a stream packet, and test packets go 4 cycles into periods
    // 16 + 12j (P_x = 64) and 760 + 12j (P_x = 16).
    start = boundary + 408;
    for (int k = 0; k < 1452; k++) begin
      planned.push_back(t0_cycle + start + 8 * k);
      items.push_back(make_desc(stream, 64, 1, 1));
      for (int group = 0; group < 2; group++) begin
        int j;
        j = k - 16 - 744 * group;
        if (j >= 0 && j < 12 * CLASS_TESTS && j % 12 == 0) begin
          planned.push_back(t0_cycle + start + 8 * k + 4);
          items.push_back(make_desc(flows[j / 12], 128, 1, 0));
        end
      end
    end
    record_accepts = 1;
    wait_sent();
    @(negedge clk);
    while (cycle < planned[0] - 1) @(negedge clk);
    last = planned[0] - 1;
    foreach (items[i]) begin
      send(items[i], int'(planned[i] - last - 1));
      last = planned[i];
    end

    // P_x moves to 16 between the groups, while only the stream runs.
    wait_until(start + 8 * 700);
    reg_read_word(class_addr(1, R_AVG), value);
    if (value != 64) bench_fail($sformatf("R_AVG of class 1 reads %0d beside a stream of 64 bytes every 8 cycles", value));
    reg_read_word(class_addr(1, FLOWS), value);
    if (value != 64) bench_fail($sformatf("FLOWS of class 1 reads %0d, expected 64", value));
    reg_read_word(class_addr(1, BACKLOG), backlog);
    reg_write_word(class_addr(1, MIN_TH), backlog - 32'(16 * 4096 + 2048));
    if (cycle - t0_cycle > start + 8 * 740) bench_fail("P_x was not moved before the second group");
    wait_sent();
    run_cycles(LAG);

    late = 0;
    test = 0;
    dropped = '{0, 0};
    decisions = '0;
    foreach (items[i]) begin
      bit [23:0] handle;
      handle = items[i][127:104];
      if (!accept_cycle_of.exists(handle) || accept_cycle_of[handle] != planned[i]) late++;
      if (items[i][146]) continue;
      if (dropped_handles.exists(handle)) begin
        decisions[test] = 1;
        dropped[test / CLASS_TESTS]++;
      end else if (!sent_handles.exists(handle)) begin
        bench_fail($sformatf("test packet %06h neither sent nor dropped", handle));
      end
      test++;
    end
    record_accepts = 0;
    accept_cycle_of.delete();
    $display("MEASURE early drop at %0d classes: %0d of %0d dropped at P_x 64, %0d of %0d at P_x 16, decisions %0h",
             classes, dropped[0], CLASS_TESTS, dropped[1], CLASS_TESTS, decisions);
    if (late != 0) bench_fail($sformatf("%0d packets of the class count case not taken in their planned cycle", late));
    else if (decisions != CLASS_DECISIONS)
      bench_fail($sformatf("early-drop decisions %0h differ from the ones expected at every class count, %0h",
                           decisions, CLASS_DECISIONS));
    case_end();
  endtask

  // The early-drop cases build backlogs that class spacing would turn into departures tens of
  // thousands of cycles out, so each sets QMAX to 0, which turns spacing off.
  task automatic test_early_drop();
    begin_test(CONFIG_RESET);
    early_drop_classes();
    early_drop_round(0, 700);
    early_drop_round(7, 700);
    early_drop_round(3, 700);
    early_drop_corners();
    model.report_coverage();
  endtask

  // BACK-PRESSURE

  task automatic test_backpressure();
    bit [103:0] flows[64];
    int f;
    int gap;
    int length;
    begin_test(config_word(1, 7, 3, 3, 0));
    class_setup(0, 24'hFFFFFF, 0, 0, recip(2048, 0), 1024);
    class_setup(1, 2000, 800, 8, 0, 1024);
    class_setup(2, 24'hFFFFFF, 0, 32, 0, 64);
    foreach (flows[i]) flows[i] = random_tuple();
    deq_mode = 1;
    deq_percent = 55;
    drop_mode = 1;
    drop_percent = 35;
    for (int i = 0; i < 9000; i++) begin
      f = random_below(64);
      if (random_below(10) == 0) begin
        gap = random_below(2);
        send(make_desc(flows[f], 0, 1, 0), gap);
      end else begin
        gap = random_below(2);
        length = 64 + random_below(1400);
        send(make_desc(flows[f], length, f % 3, 1'(f % 3 == 0)), gap);
      end
    end
    run_cycles(3000);
    drop_mode = 2;
    run_cycles(300);
    drop_mode = 1;
    run_cycles(1000);
    deq_mode = 2;
    run_cycles(400);
    deq_mode = 1;
    wait_sent();
    run_cycles(500);
    deq_mode = 0;
    drop_mode = 0;
    wait_drain(20000);
    one_bank_burst();
  endtask

  // New flows in distinct sets of one bank read that bank in every cycle, so no queued word
  // can drain and the slice's write queue fills until enq_ready falls. Each flow is then sent
  // again and read back, so a queued word that drained into the wrong set or was lost shows.
  task automatic one_bank_burst();
    int sets[$];
    bit [103:0] flows[20];
    bit [31:0] hash;
    bit [63:0] entry;
    case_begin(9, "new flows in one bank of one slice at line rate");
    foreach (flows[f]) flows[f] = tuple_in_bank(1, 2, sets);
    enq_cycles = 0;
    enq_accepted = 0;
    enq_measure = 1;
    foreach (flows[f]) send(make_desc(flows[f], 16000, 0, 1), 0);
    wait_sent();
    enq_measure = 0;
    $display("MEASURE one bank: %0d new flows accepted in %0d cycles", enq_accepted, enq_cycles);
    if (enq_cycles <= enq_accepted) bench_fail("desc_ready never fell for the slice's write queue");
    run_cycles(2 * LAG);

    // 16,000 bytes at half a tick a byte put each flow 500 cycles ahead, so a second packet
    // that found no entry would depart 500 cycles early.
    foreach (flows[f]) send(make_desc(flows[f], 16000, 0, 1), 0);
    wait_sent();
    run_cycles(2 * LAG);
    foreach (flows[f]) begin
      hash = flow_hash(flows[f]);
      for (int way = 0; way < 2; way++) table_read(1, int'(hash[11:2]), way, entry);
    end
    wait_drain(20000);
    case_end();
  endtask

  // REGISTERS

  task automatic read_all_registers();
    bit [31:0] value;
    for (int a = 0; a < 12'h40; a++) if (a != ADDR_FT_CMD) reg_read_word(12'(a), value);
    for (int x = 0; x < 16; x++)
      for (int field = 0; field < 16; field++) reg_read_word(class_addr(x, field), value);
  endtask

  task automatic pattern_register(bit [11:0] addr, bit [31:0] restore);
    bit [31:0] value;
    reg_write_word(addr, 32'hFFFFFFFF);
    reg_read_word(addr, value);
    reg_write_word(addr, 32'h00000000);
    reg_read_word(addr, value);
    reg_write_word(addr, 32'hA5A5A5A5);
    reg_read_word(addr, value);
    reg_write_word(addr, 32'h5A5A5A5A);
    reg_read_word(addr, value);
    reg_write_word(addr, restore);
    reg_read_word(addr, value);
  endtask

  task automatic test_registers();
    bit [31:0] value;
    bit [63:0] entry;
    bit [103:0] flow_a;
    bit [103:0] flow_b;
    bit [103:0] flow_c;
    bit [13:0] tags[$];
    bit [31:0] hash;
    bit [11:0] unmapped[$];
    begin_test(CONFIG_RESET);

    // reset values
    reg_check(ADDR_ID, 32'h4F544D01);
    reg_check(ADDR_CONFIG, CONFIG_RESET);
    reg_check(ADDR_IDLE, 32'h400);
    reg_check(ADDR_QMAX, 32'hFFFFFF);
    reg_check(ADDR_HASH_KEY0, 32'h6D5A56DA);
    reg_check(ADDR_HASH_KEY0 + 4, 32'hD0);
    reg_check(ADDR_STATUS, 32'h04000001);
    reg_check(class_addr(0, MIN_TH), 32'hFFFFFF);
    reg_check(class_addr(0, QUOTA), 32'h400);
    reg_check(class_addr(classes - 1, R_AVG), 1);
    read_all_registers();
    unmapped = '{12'h006, 12'h007, 12'h00D, 12'h00E, 12'h00F, 12'h014, 12'h01F, 12'h020, 12'h028, 12'h02F,
                 12'h032, 12'h0FF, 12'h10C, 12'h10F, 12'h200, 12'h5A5, 12'hFFF};
    foreach (unmapped[i]) reg_read_word(unmapped[i], value);

    // read and write of every RW register that traffic does not depend on
    pattern_register(ADDR_IDLE, 32'h400);
    pattern_register(ADDR_QMAX, 32'hFFFFFF);
    for (int k = 0; k < 5; k++) pattern_register(ADDR_HASH_KEY0 + 12'(k), bench_key[32 * k +: 32]);
    pattern_register(ADDR_FT_ADDR, 0);
    pattern_register(ADDR_FT_DATA_LO, 0);
    pattern_register(ADDR_FT_DATA_HI, 0);
    for (int x = 0; x < 16; x++) begin
      pattern_register(class_addr(x, MIN_TH), 32'hFFFFFF);
      pattern_register(class_addr(x, INV_SPAN), 0);
      pattern_register(class_addr(x, INV_RATE), 0);
      pattern_register(class_addr(x, GRECIP), 0);
      pattern_register(class_addr(x, QUOTA), 32'h400);
    end

    // RO registers, unmapped addresses and classes at or above CLASSES ignore writes
    reg_write_word(ADDR_ID, 32'hFFFFFFFF);
    reg_write_word(ADDR_STATUS, 32'hFFFFFFFF);
    reg_write_word(ADDR_ACCEPTED, 32'hFFFFFFFF);
    reg_write_word(ADDR_SENT, 32'hFFFFFFFF);
    for (int r = 1; r <= 7; r++) reg_write_word(ADDR_DROPS + 12'(r), 32'hFFFFFFFF);
    for (int x = 0; x < 16; x++)
      for (int field = 5; field < 16; field++) reg_write_word(class_addr(x, field), 32'hFFFFFFFF);
    foreach (unmapped[i]) reg_write_word(unmapped[i], 32'hFFFFFFFF);
    read_all_registers();
    foreach (unmapped[i]) reg_read_word(unmapped[i], value);

    // one of each drop reason, then the counters
    class_setup(0, 24'hFFFFFF, 0, 0, recip(4095, 15), 1024);
    class_setup(1, 24'hFFFFFF, 0, 0, 0, 0);
    class_setup(2, 0, 16'hFFFF, 0, recip(3277, 3), 1024);
    class_setup(3, 24'hFFFFFF, 0, 0, recip(3277, 3), 1024);
    flow_a = random_tuple();
    hash = flow_hash(flow_a);
    tags.push_back(hash[25:12]);
    flow_b = tuple_in_set(int'(hash[1:0]), int'(hash[11:2]), tags);
    flow_c = tuple_in_set(int'(hash[1:0]), int'(hash[11:2]), tags);
    if (classes < 16) for (int i = 0; i < 5; i++) send(make_desc(random_tuple(), 100, 15, 0), 2);
    for (int i = 0; i < 5; i++) send(make_desc(random_tuple(), 0, 2, 0), 2);
    for (int i = 0; i < 6; i++) send(make_desc(random_tuple(), 100, 1, 0), 2);
    send(make_desc(flow_a, 1000, 3, 1), 0);
    send(make_desc(flow_b, 1000, 3, 1), 0);
    for (int i = 0; i < 4; i++) send(make_desc(flow_c, 1000, 3, 1), 2);
    for (int i = 0; i < 4; i++) send(make_desc(random_tuple(), 16000, 0, 1), 2);
    for (int i = 0; i < 5; i++) send(make_desc(random_tuple(), 1000, 2, 1), 0);
    run_cycles(60);
    for (int i = 0; i < 20; i++) send(make_desc(random_tuple(), 500, 2, 0), 1);
    for (int i = 0; i < 20; i++) send(make_desc(random_tuple(), 500, 4'(i % classes), 1'(i % 2)), 1);
    wait_sent();
    run_cycles(40);
    for (int r = 1; r <= 7; r++) reg_read_word(ADDR_DROPS + 12'(r), value);
    reg_read_word(ADDR_ACCEPTED, value);
    wait_drain(20000);
    for (int r = 1; r <= 7; r++) reg_read_word(ADDR_DROPS + 12'(r), value);
    reg_read_word(ADDR_ACCEPTED, value);
    reg_read_word(ADDR_SENT, value);

    // table access through the register port
    entry = 64'hC5A5_5A5A_1234_5678;
    table_write(2, 77, 1, entry);
    table_read(2, 77, 1, entry);
    table_read(2, 77, 0, entry);
    reg_read_word(ADDR_FT_CMD, value);

    // configuration and time base last, since they move the walk
    pattern_register(ADDR_CONFIG, CONFIG_RESET);
    reg_write_word(ADDR_TIME, 32'h0012345);
    reg_read_raw(ADDR_TIME, value);
    if (((longint'(value) - 64'h12345) & 64'h3FFFFF) > 200)
      bench_fail($sformatf("TIME reads %06h just after loading 012345", value));
    reg_write_word(ADDR_TIME, 32'hFFFFFFFF);
    reg_read_raw(ADDR_TIME, value);
    if (value > 32'h3FFFFF || ((longint'(value) - 64'h3FFFFF) & 64'h3FFFFF) > 200)
      bench_fail($sformatf("TIME reads %08h just after loading all ones", value));

    table_write_counts();
  endtask

  // REVIEW CASES

  int case_errors;
  int case_number;
  bit [31:0] used_sets[$];

  task automatic case_begin(int number, string what);
    case_number = number;
    case_errors = bench_errors + model.errors;
    $display("CASE %0d %s", number, what);
  endtask

  task automatic case_end();
    $display("MEASURE case %0d: %0d mismatches", case_number, bench_errors + model.errors - case_errors);
  endtask

  // A tuple in a set that no earlier part of the run has used.
  function automatic bit [103:0] tuple_in_fresh_set(output bit [31:0] hash);
    bit [103:0] tuple;
    bit fresh;
    for (int attempt = 0; attempt < 1000; attempt++) begin
      tuple = random_tuple();
      hash = flow_hash(tuple);
      fresh = 1;
      foreach (used_sets[i]) if (used_sets[i] == hash[11:0]) fresh = 0;
      if (!fresh) continue;
      used_sets.push_back(hash[11:0]);
      return tuple;
    end
    bench_fail("no unused set found");
    return 0;
  endfunction

  function automatic bit [63:0] guaranteed_entry(bit [103:0] tuple, int class_id, bit pinned, bit [25:0] finish,
                                                 bit [15:0] rate);
    bit [31:0] hash;
    bit [63:0] entry;
    hash = flow_hash(tuple);
    entry = 0;
    entry[63] = 1;
    entry[62] = 1;
    entry[61:58] = 4'(class_id);
    entry[57:44] = hash[25:12];
    entry[43] = pinned;
    entry[42:17] = finish;
    entry[16:1] = rate;
    return entry;
  endfunction

  function automatic bit [25:0] now_ticks_bench();
    return 26'(16 * (cycle - t0_cycle));
  endfunction

  // WAY CHOICE AGAINST OLDER PACKETS

  // Flow B sits idle in way 0 and way 1 cannot be evicted. A new flow A takes way 0 and B
  // follows distance cycles behind it, so B's way choice and product meet A's update in flight.
  task automatic way_race(bit a_guaranteed, bit b_guaranteed, bit pinned_blocker, int distance);
    bit [13:0] tags[$];
    bit [103:0] flow_a;
    bit [103:0] flow_b;
    bit [103:0] blocker;
    bit [31:0] hash;
    bit [63:0] entry;
    int slice;
    int set;
    flow_b = tuple_in_fresh_set(hash);
    slice = int'(hash[1:0]);
    set = int'(hash[11:2]);
    tags.push_back(hash[25:12]);
    flow_a = tuple_in_set(slice, set, tags);
    blocker = tuple_in_set(slice, set, tags);

    send(make_desc(flow_b, 64, b_guaranteed ? 0 : 1, b_guaranteed), 0);
    if (pinned_blocker) begin
      wait_sent();
      run_cycles(20);
      table_write(slice, set, 1, guaranteed_entry(blocker, 0, 1, 0, recip(2048, 1)));
    end else begin
      send(make_desc(blocker, 4000, 0, 1), 4);
    end
    wait_sent();
    run_cycles(30);

    send(make_desc(flow_a, 64, a_guaranteed ? 0 : 1, a_guaranteed), 0);
    send(make_desc(flow_b, 64, b_guaranteed ? 0 : 1, b_guaranteed), distance - 1);
    send(make_desc(flow_a, 64, a_guaranteed ? 0 : 1, a_guaranteed), 20);
    send(make_desc(flow_b, 64, b_guaranteed ? 0 : 1, b_guaranteed), 20);
    wait_sent();
    run_cycles(LAG);
    for (int way = 0; way < 2; way++) table_read(slice, set, way, entry);
  endtask

  // A table write of a pinned rate, with the flow's packets raised while desc_ready is low for it
  // (offset 0) or offset cycles after desc_ready returns.
  task automatic write_race(bit [103:0] tuple, int way, bit [15:0] rate, int offset, int burst);
    bit [31:0] hash;
    bit [63:0] entry;
    hash = flow_hash(tuple);
    entry = guaranteed_entry(tuple, 0, 1, 0, rate);
    reg_write_word(ADDR_FT_ADDR, {19'd0, 1'(way), hash[1:0], hash[11:2]});
    reg_write_word(ADDR_FT_DATA_LO, entry[31:0]);
    reg_write_word(ADDR_FT_DATA_HI, entry[63:32]);
    wait_sent();
    dip_offset = offset;
    dip_low_seen = 0;
    dip_high_count = 0;
    dip_rise_cycle = -1;
    held_accept_cycle = -1;
    dip_watch = 1;
    dip_hold = 1;
    for (int i = 0; i < burst; i++) send(make_desc(tuple, 500, 0, 1), 0);
    reg_write_word(ADDR_FT_CMD, 2);
    wait_sent();
    run_cycles(4);
    dip_watch = 0;
    $display("MEASURE table write race: packet asked %0d cycles after desc_ready returned, taken after %0d",
             offset, held_accept_cycle - dip_rise_cycle);
    if (held_accept_cycle - dip_rise_cycle != offset)
      bench_fail($sformatf("packet for offset %0d taken %0d cycles after desc_ready returned", offset,
                           held_accept_cycle - dip_rise_cycle));
    run_cycles(300);
  endtask

  task automatic review_way_choice();
    bit [103:0] fresh;
    bit [103:0] managed;
    bit [31:0] hash;
    bit [63:0] entry;
    bit [31:0] value;
    int way;
    case_begin(1, "way choice, product and table writes against older operations on the set");
    restart(config_word(0, 10, 3, 3, 0));
    class_setup(0, 24'hFFFFFF, 0, 0, recip(2048, 1), 1024);
    class_setup(1, 24'hFFFFFF, 0, 0, 0, 1024);
    class_setup(2, 24'hFFFFFF, 0, 0, recip(2048, 1), 1024);
    class_setup(3, 24'hFFFFFF, 0, 0, 0, 1024);

    // Back-to-back packets of a new flow: the second hits the entry of the first.
    for (int distance = 1; distance <= 3; distance++)
      for (int kind = 0; kind < 2; kind++) begin
        fresh = tuple_in_fresh_set(hash);
        send(make_desc(fresh, 300, 2 + kind, kind == 0), 0);
        send(make_desc(fresh, 300, 2 + kind, kind == 0), distance - 1);
        send(make_desc(fresh, 300, 2 + kind, kind == 0), 6);
        wait_sent();
        run_cycles(LAG);
        find_entry(fresh, 2 + kind, kind == 0, way, entry);
        if (way < 0) bench_fail($sformatf("new flow sent at distance %0d has no entry", distance));
      end
    for (int x = 2; x < 4; x++) begin
      reg_read_word(class_addr(x, FLOWS), value);
      if (value != 3) bench_fail($sformatf("FLOWS of class %0d reads %0d after three new flows", x, value));
    end

    for (int distance = 1; distance <= 4; distance++)
      for (int combination = 0; combination < 8; combination++)
        way_race(combination[0], combination[1], combination[2], distance);
    wait_drain(20000);

    // Table writes of a pinned rate against the flow's next packets.
    managed = tuple_in_fresh_set(hash);
    send(make_desc(managed, 64, 0, 1), 0);
    wait_sent();
    run_cycles(LAG);
    find_entry(managed, 0, 1, way, entry);
    for (int offset = 0; offset < 4; offset++)
      for (int burst = 1; burst <= 4; burst += 3)
        write_race(managed, way, ((offset + burst) % 2 == 0) ? recip(2048, 1) : recip(2048, 2), offset, burst);
    wait_drain(20000);
    find_entry(managed, 0, 1, way, entry);
    case_end();
  endtask

  // APPENDS BEHIND A CATCHING-UP WALK

  // With one-cycle slots and a quarter tick a byte, a flow of 64-byte packets puts each
  // descriptor one cycle past its arrival. The dequeue link is held for hold cycles after the first one reaches
  // the calendar, so the walk lags real time by about hold slots and then gains one slot for
  // every spacing - 1 cycles, passing the slots of later descriptors around their cycles 10 to 12.
  // With a second flow whose descriptors go lead cycles past their arrival, occupied slots lie
  // past the slot of each descriptor of the first flow when it reaches the calendar, so the walk's
  // look-ahead can skip its empty slot for the next occupied one between its cycles 10 and 12.
  task automatic walk_catch_up(bit [103:0] tuple, bit [103:0] other, int lead, int spacing, int hold,
                               int count);
    longint start;
    latency_limit = hold + 80;
    deq_mode = 2;
    start = cycle;
    for (int i = 0; i < count; i++)
      if (lead == 0) begin
        send(make_desc(tuple, 64, 0, 1), (i == 0) ? 0 : spacing - 1);
      end else begin
        send(make_desc(tuple, 64, 0, 1), (i == 0) ? 0 : spacing / 2 - 1);
        send(make_desc(other, 64 * lead, 0, 1), spacing / 2 - 1);
      end
    while (last_accept_cycle < start) @(posedge clk);
    run_cycles(14 + hold);
    deq_mode = 0;
    wait_sent();
    run_cycles(120);
    latency_limit = 0;
  endtask

  task automatic review_late_append();
    bit [103:0] flows[6];
    bit [31:0] hash;
    case_begin(2, "appends to slots that a lagging walk passes between pipeline cycles 10 and 12");
    restart(config_word(0, 10, 3, 3, 0));
    class_setup(0, 24'hFFFFFF, 0, 0, recip(1024, 0), 1024);
    foreach (flows[f]) flows[f] = tuple_in_fresh_set(hash);
    for (int hold = 0; hold <= 24; hold++) walk_catch_up(flows[0], 0, 0, 1, hold, 40 + hold);
    for (int hold = 16; hold <= 19; hold++) walk_catch_up(flows[1], 0, 0, 2, hold, 60);
    for (int hold = 24; hold <= 26; hold++) walk_catch_up(flows[2], 0, 0, 3, hold, 60);
    for (int hold = 12; hold <= 27; hold++) walk_catch_up(flows[3], flows[4], 4, 4, hold, 30);
    for (int hold = 12; hold <= 19; hold++) walk_catch_up(flows[3], flows[5], 3, 6, hold, 20);
    wait_drain(20000);
    case_end();
  endtask

  // ONE ENQUEUE AND ONE DEQUEUE A CYCLE

  // A backlog of best-effort descriptors is sent at full rate while a guaranteed flow appends
  // to one future slot that already holds its first descriptor.
  task automatic review_full_rate();
    bit [103:0] stream;
    bit [103:0] effort[8];
    bit [31:0] hash;
    longint target;
    longint arrival;
    int first_length;
    bit on_time;
    case_begin(3, "one enqueue and one dequeue a cycle with every append to an occupied slot");
    restart(config_word(7, 10, 3, 3, 0));
    class_setup(0, 24'hFFFFFF, 0, 0, recip(2048, 2), 1024);
    class_setup(1, 24'hFFFFFF, 0, 0, 0, 1024);
    stream = tuple_in_fresh_set(hash);
    foreach (effort[f]) effort[f] = random_tuple();
    deq_mode = 2;

    // The first descriptor, at two ticks a byte, puts the flow about 2,000 cycles ahead at 16
    // ticks into a 2,048-tick slot, and the later ones of one byte add two ticks each.
    target = cycle + 40;
    arrival = 16 * (target + 1 - t0_cycle);
    first_length = int'(((16 - arrival) & 2047) / 2) + 15360;
    send_at(make_desc(stream, first_length, 0, 1), target, on_time);
    if (!on_time) bench_fail("first descriptor of the stream not taken in the planned cycle");

    for (int i = 0; i < 700; i++) send(make_desc(effort[i % 8], 64, 1, 0), 0);
    wait_sent();
    run_cycles(LAG);

    enq_cycles = 0;
    enq_accepted = 0;
    model.figure_cycles = 0;
    model.figure_sent = 0;
    for (int i = 0; i < 600; i++) send(make_desc(stream, 1, 0, 1), 0);
    deq_mode = 0;
    enq_measure = 1;
    model.figure_from = cycle;
    wait_sent();
    enq_measure = 0;
    model.figure_to = cycle;
    wait_drain(20000);
    print_figures(1);
    case_end();
  endtask

  // AGER VISITS AGAINST A LIVE WAY

  // Row r of bank b is visited at cycle 512r + 64b after T0 when the set is free.
  function automatic longint visit_cycle(int row, int bank);
    return t0_cycle + 512 * row + 64 * bank;
  endfunction

  task automatic review_ager_live();
    bit [13:0] tags[$];
    bit [103:0] live[4];
    bit [103:0] idle[4];
    bit [103:0] racer[8];
    bit [31:0] hash;
    bit [63:0] entry;
    bit [63:0] pinned;
    int spacing[4];
    int offsets[8];
    bit [23:0] first_handles[8];
    bit [159:0] d;
    bit [31:0] value;
    int row;
    int set;
    longint visit;
    case_begin(5, "ager visits to a set whose way 0 is sending");
    restart(config_word(0, 7, 3, 3, 0));
    reg_write_word(ADDR_IDLE, 1);
    class_setup(0, 24'hFFFFFF, 0, 0, recip(2048, 1), 1024);
    class_setup(1, 24'hFFFFFF, 0, 0, recip(2048, 1), 1024);
    class_setup(2, 24'hFFFFFF, 0, 0, 0, 1024);
    class_setup(3, 24'hFFFFFF, 0, 0, recip(2048, 1), 1024);

    // Way 0 sends at its rate plus one cycle a packet, so its finish time runs ahead of now.
    // Every three cycles keeps the set busy for the whole visit window, which sends the visit
    // down the request pipeline; the wider spacings let it start in the lane between packets.
    spacing = '{3, 5, 8, 11};
    row = int'((cycle - t0_cycle) / 512) + 2;
    for (int bank = 0; bank < 4; bank++) begin
      tags.delete();
      set = 256 * bank + row + bank;
      live[bank] = tuple_in_set(1, set, tags);
      idle[bank] = tuple_in_set(1, set, tags);
      send(make_desc(live[bank], 64, 0, 1), 0);
      send(make_desc(idle[bank], 100, 1, bank % 2 == 0), 2);
      model.schedule_age(1, set, visit_cycle(row + bank, bank));
    end
    for (int bank = 0; bank < 4; bank++) begin
      visit = visit_cycle(row + bank, bank);
      while (cycle < visit - 20 * spacing[bank]) @(posedge clk);
      for (int i = 0; i < ((bank == 0) ? 110 : 40); i++)
        send(make_desc(live[bank], 16 * (spacing[bank] + 1), 0, 1), (i == 0) ? 0 : spacing[bank] - 1);
      wait_sent();
    end
    run_cycles(2 * LAG);
    for (int bank = 0; bank < 4; bank++)
      for (int way = 0; way < 2; way++) table_read(1, 256 * bank + row + bank, way, entry);

    // A packet of the idle way 1 raised around the visit: either the ager removes the way first
    // and the packet creates it again, or the packet refreshes it first. Both leave the same
    // entry, departure and flow count, because the way holds its class's reciprocal and a past
    // finish time. Way 0 holds a pinned best-effort entry, which the ager leaves alone.
    offsets = '{-6, -5, -4, -3, -2, -1, 0, 2};
    row = int'((cycle - t0_cycle) / 512) + 4;
    pinned = 0;
    pinned[63] = 1;
    pinned[61:58] = 2;
    pinned[43] = 1;
    for (int k = 0; k < 8; k++) begin
      tags.delete();
      set = 256 * (k % 4) + row + k / 4;
      racer[k] = tuple_in_set(2, set, tags);
      hash = flow_hash(racer[k]);
      pinned[57:44] = hash[25:12] ^ 14'h2AAA;
      table_write(2, set, 0, pinned);
      send(make_desc(racer[k], 64, 3, 1), 0);
      wait_sent();
    end
    record_accepts = 1;
    for (int k = 0; k < 8; k++) begin
      visit = visit_cycle(row + k / 4, k % 4);
      if (cycle > visit + offsets[k] - 1) bench_fail($sformatf("set-up ran past the visit of set %0d", k));
      while (cycle < visit + offsets[k] - 1) @(negedge clk);
      d = make_desc(racer[k], 64, 3, 1);
      first_handles[k] = d[127:104];
      send(d, 0);
      for (int i = 0; i < 5; i++) send(make_desc(racer[k], 64, 3, 1), 0);
      send(make_desc(racer[k], 64, 3, 1), 8);
      wait_sent();
    end
    run_cycles(2 * LAG);
    for (int k = 0; k < 8; k++) begin
      visit = visit_cycle(row + k / 4, k % 4);
      $display("MEASURE ager race in bank %0d: burst taken %0d cycles after the visit was due", k % 4,
               accept_cycle_of[first_handles[k]] - visit);
    end
    record_accepts = 0;
    for (int k = 0; k < 8; k++)
      for (int way = 0; way < 2; way++) table_read(2, 256 * (k % 4) + row + k / 4, way, entry);
    reg_read_word(class_addr(3, FLOWS), value);
    if (value != 8) bench_fail($sformatf("FLOWS of class 3 reads %0d after the race with eight flows", value));
    wait_drain(20000);
    case_end();
  endtask

  // PINNED AND UNPINNED FLOWS THROUGH AN AGER VISIT

  task automatic review_ager_pinned();
    bit [13:0] tags[$];
    bit [103:0] flows[2];
    bit [31:0] hash;
    bit [63:0] entry;
    bit [63:0] written;
    int row;
    int set[2];
    longint visit[2];
    longint refreshed;
    case_begin(6, "pinned and unpinned guaranteed flows written by management through an ager visit");
    restart(config_word(0, 7, 3, 3, 0));
    reg_write_word(ADDR_IDLE, 1);
    class_setup(0, 24'hFFFFFF, 0, 0, recip(2048, 1), 1024);
    row = int'((cycle - t0_cycle) / 512) + 2;

    // Both entries are written with a finish time eight windows behind now and a rate of
    // 2.93 ticks a byte, where the class gives new flows one tick a byte.
    for (int k = 0; k < 2; k++) begin
      tags.delete();
      set[k] = 256 * (k + 1) + row;
      visit[k] = visit_cycle(row, k + 1);
      flows[k] = tuple_in_set(2, set[k], tags);
      written = guaranteed_entry(flows[k], 0, k == 0, 26'(now_ticks_bench() - 26'(16 * 128 * 8)),
                                 recip(3000, 2));
      table_write(2, set[k], 0, written);
      model.schedule_age(2, set[k], visit[k]);
    end
    while (cycle < visit[1] + AGER_LATE) @(posedge clk);

    // The pinned way keeps its rate and has F moved to the visit; the other is gone.
    read_way_raw(2, set[0], 0, entry);
    refreshed = longint'(entry[42:21]) + t0_cycle;
    $display("MEASURE pinned way refreshed at cycle %0d, %0d after its bank's visit was due", refreshed - t0_cycle,
             refreshed - visit[0]);
    written = guaranteed_entry(flows[0], 0, 1, 0, recip(3000, 2));
    if (entry[63:43] != written[63:43] || entry[16:0] != written[16:0])
      bench_fail($sformatf("idle pinned way reads %016h after the ager's visit, expected %016h outside F", entry,
                           written));
    else if (refreshed < visit[0] || refreshed > visit[0] + AGER_LATE)
      bench_fail($sformatf("idle pinned way has F at cycle %0d, not at the visit due at cycle %0d",
                           refreshed - t0_cycle, visit[0] - t0_cycle));
    table_read(2, set[1], 0, entry);
    if (entry != 0) bench_fail($sformatf("idle unpinned way reads %016h after the ager's visit", entry));

    // The next packets use the written rate on the pinned flow and the class's on the new one.
    for (int k = 0; k < 2; k++) begin
      send(make_desc(flows[k], 1000, 0, 1), 0);
      send(make_desc(flows[k], 1000, 0, 1), 5);
    end
    wait_drain(20000);
    for (int k = 0; k < 2; k++) table_read(2, set[k], 0, entry);
    case_end();
  endtask

  // AGER VISITS TO QUEUED SETS

  // Way 0 of each visited set holds an idle way, and eighteen new flows in one bank arrive at
  // line rate as its visit falls due, one of them in the visited set. No word drains while they
  // read the bank, so they fill the queue entries in turn, and the visit must then wait for its
  // own set's word. A visit that started earlier would age the bank's old word, and one of the
  // two words would later overwrite the other.
  task automatic review_ager_queued();
    int sets[$];
    bit [13:0] tags[$];
    bit [103:0] flows[4][18];
    int place[4];
    bit [63:0] idle_entry;
    bit [63:0] entry;
    int row;
    longint visit;
    case_begin(7, "ager visits due while their sets' words wait deep in the write queue");
    restart(config_word(3, 10, 3, 3, 0));
    class_setup(0, 24'hFFFFFF, 0, 0, recip(2048, 1), 1024);
    row = int'((cycle - t0_cycle) / 512) + 3;
    place = '{8, 13, 14, 3};
    for (int bank = 0; bank < 4; bank++) sets.push_back(256 * bank + row);
    for (int bank = 0; bank < 4; bank++)
      for (int k = 0; k < 18; k++)
        if (k == place[bank]) flows[bank][k] = tuple_in_set(0, 256 * bank + row, tags);
        else flows[bank][k] = tuple_in_bank(0, bank, sets);

    // Best effort with a window stamp 1,280 windows old, past the reset IDLE, on the spare class,
    // so that its removal moves no live class's N_x.
    idle_entry = 0;
    idle_entry[63] = 1;
    idle_entry[61:58] = 4'(spare_class());
    idle_entry[10:0] = 11'(((cycle - t0_cycle) >> 10) - 1280);
    for (int bank = 0; bank < 4; bank++) begin
      idle_entry[57:44] = 14'(16'h3690 + bank);
      table_write(0, 256 * bank + row, 0, idle_entry);
    end

    for (int bank = 0; bank < 4; bank++) begin
      visit = visit_cycle(row, bank);
      if (cycle > visit - 10) bench_fail($sformatf("set-up ran past the visit of bank %0d", bank));
      while (cycle < visit - 10) @(posedge clk);
      for (int k = 0; k < 18; k++) send(make_desc(flows[bank][k], 1000, 0, 1), 0);
      wait_sent();
    end
    run_cycles(300);

    // The model does not follow the ager, so the idle way is read raw. The new flow and every
    // other one of the bursts are still there.
    for (int bank = 0; bank < 4; bank++) begin
      read_way_raw(0, 256 * bank + row, 0, entry);
      if (entry != 0) bench_fail($sformatf("idle way of bank %0d reads %016h after its visit", bank, entry));
      table_read(0, 256 * bank + row, 1, entry);
      for (int k = 0; k < 18; k++) send(make_desc(flows[bank][k], 1000, 0, 1), 0);
    end
    wait_drain(20000);
    case_end();
  endtask

  // AGER VISIT BESIDE A STREAM OF QUEUED SETS

  // Seven flows in seven sets of one bank take turns at line rate, so each packet finds its
  // set's word just pushed into the queue and reads no bank. The bank's visit is then free to
  // start when it is due, and the pinned idle way in the visited set gives its cycle.
  task automatic review_ager_stream();
    int sets[$];
    bit [13:0] tags[$];
    bit [103:0] stream[7];
    bit [103:0] idle_flow;
    bit [63:0] entry;
    bit [63:0] expected;
    int bank;
    int row;
    int set;
    longint visit;
    longint phase;
    case_begin(8, "an ager visit beside a line-rate stream whose sets are all queued");
    restart(CONFIG_RESET);
    class_setup(0, 24'hFFFFFF, 0, 0, recip(2048, 1), 1024);
    class_setup(2, 24'hFFFFFF, 0, 0, 0, 1024);
    bank = 2;
    row = int'((cycle - t0_cycle) / 512) + 2;
    set = 256 * bank + row;
    sets.push_back(set);
    foreach (stream[k]) stream[k] = tuple_in_bank(3, bank, sets);
    idle_flow = tuple_in_set(3, set, tags);

    // F is 1,280 windows behind now, past the reset IDLE of 1,024, so nothing else ages.
    table_write(3, set, 0, guaranteed_entry(idle_flow, 0, 1, 26'(now_ticks_bench() - 26'h140_0000),
                                            recip(2048, 1)));

    // The first turn reads the bank for each set, well before the visit is due.
    visit = visit_cycle(row, bank);
    while (cycle < visit - 30) @(posedge clk);
    for (int i = 0; i < 84; i++) send(make_desc(stream[i % 7], 64, 2, 0), 0);
    wait_sent();
    run_cycles(2 * LAG);

    // The model does not follow the ager, so the refreshed way is read raw.
    read_way_raw(3, set, 0, entry);
    phase = longint'(entry[42:21]) - 512 * row - 64 * bank;
    $display("MEASURE ager visit beside the stream at phase offset %0d, %0d in an idle slice", phase, ager_phase);
    expected = guaranteed_entry(idle_flow, 0, 1, 0, recip(2048, 1));
    if (entry[63:43] != expected[63:43] || entry[16:0] != expected[16:0] || phase != longint'(ager_phase))
      bench_fail($sformatf("pinned way beside the stream reads %016h, refreshed at phase offset %0d, not %0d",
                           entry, phase, ager_phase));
    wait_drain(20000);
    case_end();
  endtask

  // SAME-BANK STORE INDICES

  // After reset the store hands out indices 0 to 1023 in turn, so descriptor i of flow i % 8
  // takes index i. Flow b leaves at once while the others wait about 2,000 cycles, so the only
  // free indices are then the 128 of bank b. A burst of 128 descriptors into one calendar slot
  // links each one into a tail of the same bank.
  task automatic store_bank_burst(int bank);
    bit [103:0] flows[8];
    bit [103:0] burst;
    bit [31:0] hash;
    bit [23:0] early_handles[$];
    bit [23:0] burst_handles[$];
    bit [159:0] d;
    longint sent_before;
    int early_sent;
    int burst_sent;
    case_begin(4, $sformatf("a burst into one calendar slot while every free store index is in bank %0d", bank));
    restart(config_word(7, 10, 3, 3, 0));
    class_setup(0, 24'hFFFFFF, 0, 0, recip(1, 0), 1024);
    class_setup(1, 24'hFFFFFF, 0, 0, recip(2048, 2), 1024);
    class_setup(2, 24'hFFFFFF, 0, 0, recip(2048, 1), 1024);
    foreach (flows[f]) flows[f] = tuple_in_fresh_set(hash);
    burst = tuple_in_fresh_set(hash);
    sent_before = deq_count;

    for (int i = 0; i < 1024; i++)
      if (i % 8 == bank) begin
        d = make_desc(flows[bank], 64, 0, 1);
        early_handles.push_back(d[127:104]);
        send(d, 0);
      end else begin
        send(make_desc(flows[i % 8], (i < 8) ? 16383 : 64, 1, 1), 0);
      end
    wait_sent();
    run_cycles(200);
    early_sent = 0;
    foreach (early_handles[i]) if (sent_handles.exists(early_handles[i])) early_sent++;
    $display("MEASURE store banks: %0d of %0d descriptors sent before the burst, %0d of them of flow %0d",
             deq_count - sent_before, early_handles.size(), early_sent, bank);
    if (early_sent != 128 || deq_count - sent_before != 128)
      bench_fail($sformatf("the run of bank-%0d indices was not freed before the burst", bank));

    // The first descriptor of the burst flow puts it 1,024 cycles ahead, and the others of one
    // byte add a tick each, so all 128 are appended to one slot, the first to an empty one.
    // Each takes an index of bank b and links into a tail in bank b, so the bank's link writes
    // back up and desc_ready must fall for the store's staging credit.
    $display("MEASURE store banks: burst starts at cycle %0d (T0+%0d)", cycle, cycle - t0_cycle);
    enq_cycles = 0;
    enq_accepted = 0;
    enq_measure = 1;
    for (int i = 0; i < 128; i++) begin
      d = make_desc(burst, (i == 0) ? 16383 : 1, 2, 1);
      burst_handles.push_back(d[127:104]);
      send(d, 0);
    end
    wait_sent();
    enq_measure = 0;
    $display("MEASURE store banks: burst accepted %0d descriptors in %0d cycles with desc_valid high, %0d per 1000",
             enq_accepted, enq_cycles, figure(enq_accepted, enq_cycles));
    if (enq_accepted != 128 || enq_cycles <= enq_accepted)
      bench_fail($sformatf("desc_ready never fell during the burst into store bank %0d", bank));
    wait_drain(20000);
    burst_sent = 0;
    foreach (burst_handles[i]) if (sent_handles.exists(burst_handles[i])) burst_sent++;
    $display("MEASURE store banks: %0d of the burst's 128 descriptors sent", burst_sent);
    case_end();
  endtask

  // SLOT WIDTH CHANGED WHILE A SLOT IS SERVED

  // Thirty guaranteed descriptors at their arrival fill slots 23 and 24 of 128 cycles, six
  // leave, and SLOT_SHIFT then drops to 1 while the walk still serves slot 23.
  task automatic slot_shift_in_service();
    bit [103:0] flow;
    longint sent_before;
    case_begin(11, "descriptors queued at a SLOT_SHIFT change each leave exactly once");
    restart(32'h00033A07);
    flow = random_tuple();
    deq_mode = 2;
    @(negedge clk);
    while (cycle - t0_cycle < 3048) @(negedge clk);
    for (int i = 0; i < 30; i++) send(make_desc(flow, 64, 0, 1), 0);
    wait_sent();
    sent_before = deq_count;
    deq_mode = 1;
    deq_percent = 10;
    while (deq_count < sent_before + 6) @(posedge clk);
    deq_mode = 2;
    $display("MEASURE SLOT_SHIFT change from 7 to 1 requested at T0+%0d, %0d of 30 sent", cycle - t0_cycle,
             deq_count - sent_before);
    reg_write_word(ADDR_CONFIG, 32'h00033A01);
    deq_mode = 0;
    wait_drain(20000);
    if (deq_count != sent_before + 30)
      bench_fail($sformatf("%0d of 30 descriptors sent across the SLOT_SHIFT change", deq_count - sent_before));
    case_end();
  endtask

  // Mixed traffic with a back-pressured dequeue link while SLOT_SHIFT moves at random.
  task automatic slot_shift_random();
    bit [103:0] flows[12];
    bit [31:0] hash;
    longint sent_before;
    longint dropped_before;
    longint accepted_before;
    int shift;
    case_begin(16, "random SLOT_SHIFT changes under traffic, every descriptor leaving once");
    restart(config_word(2, 10, 3, 3, 0));
    class_setup(0, 24'hFFFFFF, 0, 0, recip(2048, 2), 1024);
    class_setup(1, 24'hFFFFFF, 0, 0, 0, 1024);
    foreach (flows[f]) flows[f] = tuple_in_fresh_set(hash);
    sent_before = deq_count;
    dropped_before = drop_count;
    accepted_before = model.next_seq;
    deq_mode = 1;
    deq_percent = 60;
    for (int round = 0; round < 4; round++) begin
      for (int i = 0; i < 150; i++) begin
        int f;
        f = random_below(12);
        send(make_desc(flows[f], 64 + random_below(400), f % 2, 1'(f < 6)), random_below(2));
      end
      run_cycles(80 + random_below(80));
      shift = random_below(8);
      reg_write_word(ADDR_CONFIG, config_word(shift, 10, 3, 3, 0));
    end
    wait_sent();
    deq_mode = 0;
    wait_drain(20000);
    if (deq_count - sent_before + drop_count - dropped_before != model.next_seq - accepted_before)
      bench_fail($sformatf("%0d accepted, %0d sent and %0d dropped across random SLOT_SHIFT changes",
                           model.next_seq - accepted_before, deq_count - sent_before, drop_count - dropped_before));
    case_end();
  endtask

  // REGISTER PORT ACROSS A CORE RESET

  // A read of ID cut by a core reset offset clk cycles after reg_req rises is acknowledged once
  // with the block identifier, whether the clk side performed it before the reset or performs it
  // after the clear.
  task automatic read_across_core_reset(int offset, int low_cycles);
    bit seen;
    bit acked;
    int rises;
    mgmt_drive_point();
    reg_addr = ADDR_ID;
    reg_write = 1'b0;
    reg_wdata = 0;
    reg_req = 1'b1;
    run_cycles(offset - 1);
    if (reg_ack !== 1'b0) bench_fail("reg_ack high before the core reset meant to cut the read");
    core_reset_assert();
    fork
      begin
        run_cycles(low_cycles);
        core_reset_release();
      end
      begin
        wait_ack(1'b1, 400, seen);
        if (!seen)
          bench_fail($sformatf("read of ID cut by a core reset at clk edge %0d of the request never acknowledged", offset));
        else if (reg_rdata !== 32'h4F544D01)
          bench_fail($sformatf("read of ID cut by a core reset at clk edge %0d of the request (%0d cycles low) returned %08h %s",
                               offset, low_cycles, reg_rdata, waiting_t0 ? "before T0" : "after T0"));
        mgmt_drive_point();
        reg_req = 1'b0;
        wait_ack(1'b0, 40, seen);
        if (!seen) bench_fail("acknowledge of the read cut by a core reset never fell");
      end
    join
    wait_t0();
    rises = 0;
    acked = 0;
    repeat (40) begin
      mgmt_sample_point();
      if (reg_ack === 1'b1 && !acked) rises++;
      acked = reg_ack === 1'b1;
    end
    if (rises != 0) bench_fail("read cut by a core reset acknowledged a second time");
  endtask

  // GRECIP WRITE AGAINST NEW FLOWS

  // New guaranteed flows of class 3 are created while GRECIP of the class is written, each
  // followed one or two cycles later by a packet of the same flow. Whichever value the creating
  // packet took, the second must use the entry's reciprocal. The write lands at a fixed phase of
  // mgmt_clk, so the stream starts at each of the four clk phases against it.
  //
  // A way whose reciprocal differs from the new entry's is needed to expose a wrong choice. For
  // a write from 0 to 0x800 the new flow evicts an idle flow of class 1 with reciprocal 0x800 from
  // way 0, and for a write from 0x800 to 0 it takes an empty way.
  task automatic grecip_write_round(int phase, bit follow_next, bit rising);
    bit [103:0] flows[64];
    int first_length;
    longint started;
    longint requested;
    foreach (flows[f]) flows[f] = random_tuple();
    if (rising) begin
      foreach (flows[f]) send(make_desc(flows[f], 64, 1, 1), 0);
      foreach (flows[f]) send(make_desc(flows[f], 64, 2, 1), 0);
      wait_drain(20000);
    end
    reg_write_word(class_addr(3, GRECIP), rising ? 32'd0 : 32'(recip(2048, 0)));
    first_length = rising ? 99 : 4412;

    mgmt_drive_point();
    run_cycles(phase);
    started = cycle;
    for (int f = 0; f < 64; f += 2)
      if (follow_next) begin
        send(make_desc(flows[f], first_length, 3, 1), 0);
        send(make_desc(flows[f], 4412, 3, 1), 0);
        send(make_desc(flows[f + 1], first_length, 3, 1), 0);
        send(make_desc(flows[f + 1], 4412, 3, 1), 0);
      end else begin
        send(make_desc(flows[f], first_length, 3, 1), 0);
        send(make_desc(flows[f + 1], first_length, 3, 1), 0);
        send(make_desc(flows[f], 4412, 3, 1), 0);
        send(make_desc(flows[f + 1], 4412, 3, 1), 0);
      end
    run_cycles(16);
    requested = cycle;
    reg_write_word(class_addr(3, GRECIP), rising ? 32'(recip(2048, 0)) : 32'd0);
    if (phase == 0 && follow_next == 0)
      $display("MEASURE GRECIP write %s: requested %0d cycles into the stream, handshake %0d cycles",
               rising ? "from 0 to 0x800" : "from 0x800 to 0", requested - started,
               cycle - requested);
    wait_drain(20000);
  endtask

  task automatic grecip_write_race();
    case_begin(13, "packets behind a new flow created during a GRECIP write keep the entry's reciprocal");
    restart(config_word(0, 7, 3, 3, 0));
    class_setup(1, 24'hFFFFFF, 0, 0, recip(2048, 0), 1024);
    class_setup(2, 24'hFFFFFF, 0, 0, recip(2048, 0), 1024);
    for (int rising = 1; rising >= 0; rising--)
      for (int follow_next = 0; follow_next < 2; follow_next++)
        for (int phase = 0; phase < 4; phase++) grecip_write_round(phase, 1'(follow_next), 1'(rising));
    case_end();
  endtask

  // TABLE WRITES IN THE FLOW COUNT

  task automatic expect_flows(int class_id, int expected, string what);
    bit [31:0] value;
    reg_read_word(class_addr(class_id, FLOWS), value);
    if (value != 32'(expected))
      bench_fail($sformatf("FLOWS of class %0d reads %0d after %s, expected %0d", class_id, value, what, expected));
  endtask

  // Every written valid entry counts in N_x of its class field, and every valid entry that a
  // write replaces or a packet evicts leaves it.
  task automatic table_write_counts();
    bit [103:0] tuple;
    bit [31:0] hash;
    bit [63:0] effort;
    bit [63:0] pinned;
    int slice;
    int set;
    case_begin(14, "table writes counted in FLOWS of the classes they add and replace");
    restart(CONFIG_RESET);
    tuple = tuple_in_fresh_set(hash);
    slice = int'(hash[1:0]);
    set = int'(hash[11:2]);
    effort = 0;
    effort[63] = 1;
    effort[61:58] = 2;
    effort[57:44] = hash[25:12] ^ 14'h0001;
    effort[10:0] = window_of(now_ticks_bench(), 10);
    table_write(slice, set, 0, effort);
    expect_flows(2, 1, "a best-effort entry written into an empty set");

    effort[61:58] = 1;
    table_write(slice, set, 0, effort);
    expect_flows(2, 0, "its entry was written over by one of class 1");
    expect_flows(1, 1, "its entry was written over one of class 2");

    table_write(slice, set, 0, 0);
    expect_flows(1, 0, "an invalid entry was written over its entry");

    // way 1 pinned, so the packet's new flow evicts the written entry in way 0
    effort[61:58] = 2;
    table_write(slice, set, 0, effort);
    pinned = 0;
    pinned[63] = 1;
    pinned[62] = 1;
    pinned[61:58] = 3;
    pinned[57:44] = hash[25:12] ^ 14'h0002;
    pinned[43] = 1;
    pinned[42:17] = now_ticks_bench();
    pinned[16:1] = recip(2048, 1);
    table_write(slice, set, 1, pinned);
    expect_flows(2, 1, "a best-effort entry written again");
    expect_flows(3, 1, "a pinned guaranteed entry was written");
    send(make_desc(tuple, 64, 0, 0), 0);
    wait_drain(20000);
    expect_flows(2, 0, "a packet evicted its written entry");
    expect_flows(0, 1, "a packet created a flow");

    table_write(slice, set, 0, 0);
    table_write(slice, set, 1, 0);
    expect_flows(0, 0, "an invalid entry was written over the packet's flow");
    expect_flows(3, 0, "an invalid entry was written over its pinned entry");
    case_end();
  endtask

  // CLASS SPACING FROM THE AVERAGE RATE

  // With the dequeue link held, 256 bytes every 4 cycles set R_x to 512 bytes per 8 cycles
  // and build Q_x to about 103,000 bytes, so one more descriptor is spaced by Q_x / R_x * 8
  // cycles, about 100 slots of 16 cycles.
  task automatic spacing_from_rate();
    bit [103:0] flow;
    bit [159:0] last;
    bit [31:0] rate;
    bit [31:0] average;
    longint accepted;
    case_begin(15, "best-effort spacing from the class's average backlog and rate");
    restart(32'h00033A04);
    flow = random_tuple();
    deq_mode = 2;
    for (int i = 0; i < 425; i++) send(make_desc(flow, 256, 1, 0), 3);
    wait_sent();
    reg_read_word(class_addr(1, R_AVG), rate);
    reg_read_word(class_addr(1, Q_AVG), average);
    $display("MEASURE class spacing: R_AVG %0d, Q_AVG %0d after the stream", rate, average);
    last = make_desc(flow, 256, 1, 0);
    watch_handle = last[127:104];
    watch_slot = -1;
    watching = 1;
    send(last, 0);
    wait_sent();
    accepted = last_accept_cycle;
    run_cycles(40);
    deq_mode = 0;
    wait_drain(20000);
    if (watch_slot < 0) bench_fail("the spaced descriptor was not sent");
    else begin
      int slots;
      slots = int'(9'(watch_slot - int'((accepted - t0_cycle) >> 4)));
      $display("MEASURE class spacing: descriptor accepted at T0+%0d sent from slot %0d, %0d slots after its arrival",
               accepted - t0_cycle, watch_slot, slots);
      if (slots < 90) bench_fail($sformatf("best-effort descriptor behind a backlog sent %0d slots after its arrival", slots));
    end
    case_end();
  endtask

  // GUARANTEED HORIZON AT THE SPAN

  // Twelve descriptors of a parked flow share the slot 40 cycles ahead, more than the dequeue's
  // output buffer takes, so with deq_ready low the walk stays in that slot and W is known. A
  // second flow starts offset cycles after the parked slot's start with a descriptor of 6,400
  // ticks and follows with 64-byte ones of 32 ticks, one a cycle. For an odd offset some of them
  // find wrap(base - W) + P exactly at the span, and those must be dropped. The first descriptor
  // books the flow far ahead so that the walk lags real time by only about 120 slots when the
  // dequeue link is released, which the model can follow.
  task automatic boundary_round(int offset, ref int exact, ref int rounds);
    bit [103:0] parked;
    bit [103:0] flow;
    bit [31:0] hash;
    bit [159:0] d;
    bit [23:0] handles[8];
    bit [25:0] walk;
    bit [25:0] arrival;
    bit [25:0] base;
    bit [25:0] finish;
    longint target;
    longint product;
    longint test;
    bit on_time;
    bit drop;
    int found;
    parked = tuple_in_fresh_set(hash);
    flow = tuple_in_fresh_set(hash);
    deq_mode = 2;

    // park the walk
    target = cycle + 20;
    send_at(make_desc(parked, 1280, 0, 1), target, on_time);
    if (!on_time) bench_fail("first parked descriptor not taken in the planned cycle");
    walk = 26'(16 * (target + 1 - t0_cycle) + 640);
    for (int i = 0; i < 11; i++) send(make_desc(parked, 1, 0, 1), 0);
    wait_sent();

    // burst near the span
    @(negedge clk);
    while (cycle < target + 40 + offset - 1) @(negedge clk);
    foreach (handles[k]) begin
      d = make_desc(flow, (k == 0) ? 12800 : 64, 0, 1);
      handles[k] = d[127:104];
      send(d, 0);
    end
    wait_sent();
    deq_mode = 0;
    wait_drain(20000);

    // decisions from the acceptance cycles
    found = 0;
    foreach (handles[k]) begin
      arrival = 26'(16 * (accept_cycle_of[handles[k]] + 1 - t0_cycle));
      base = (k == 0) ? arrival : later(finish, arrival);
      product = (k == 0) ? 6400 : 32;
      test = longint'(26'(base - walk)) + product;
      drop = test >= 8176;
      if (k > 0 && test == 8176) found++;
      if (!drop) finish = 26'(base + product);
      if (dropped_handles.exists(handles[k]) != drop)
        bench_fail($sformatf("offset %0d: descriptor %0d of the flow %s with wrap(base - W) + P = %0d",
                             offset, k, drop ? "admitted" : "dropped", test));
    end
    exact += found;
    if (found > 0) rounds++;
  endtask

  task automatic horizon_boundary();
    int exact;
    int rounds;
    case_begin(17, "guaranteed packets of an existing flow that reach exactly the horizon span");
    restart(CONFIG_RESET);
    class_setup(0, 24'hFFFFFF, 0, 0, recip(2048, 0), 1024);
    record_accepts = 1;
    exact = 0;
    rounds = 0;
    for (int offset = 100; offset <= 103; offset++) boundary_round(offset, exact, rounds);
    record_accepts = 0;
    $display("MEASURE horizon boundary: %0d descriptors of existing flows exactly at the span, in %0d of 4 rounds",
             exact, rounds);
    if (rounds < 2) bench_fail($sformatf("only %0d rounds reached the horizon span exactly", rounds));
    case_end();
  endtask

  // MAIN

  initial begin
    bench_errors = 0;
    model_on = 0;
    cycle = 0;
    watchdog_limit = 200000;
    waiting_t0 = 0;
    t0_cycle = 0;
    core_reset_cycle = 0;
    classes = 8;
    gap_left = 0;
    gap_loaded = 0;
    deq_mode = 0;
    deq_percent = 100;
    drop_mode = 0;
    drop_percent = 100;
    enq_measure = 0;
    enq_cycles = 0;
    enq_accepted = 0;
    dip_hold = 0;
    dip_watch = 0;
    latency_limit = 0;
    record_accepts = 0;
    watching = 0;
    held_handle = 0;
    held_accept_cycle = 0;
    ager_phase = -1;
    epoch = 0;
    for (int e = 0; e < 32; e++) begin
      epoch_accepted[e] = 0;
      epoch_sent[e] = 0;
      epoch_dropped[e] = 0;
    end
    deq_count = 0;
    drop_count = 0;
    foreach (sent_per_class[x]) sent_per_class[x] = 0;
    bench_key = KEY_RESET;
    hash_rows_built = 0;
    rst_n = 1'b1;
    mgmt_rst_n = 1'b1;
    desc_valid = 1'b0;
    desc_data = 0;
    drop_ready = 1'b1;
    deq_ready = 1'b1;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = 0;
    reg_wdata = 0;
    scan_en = 1'b0;
    scan_in = 0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    stimulus = new(seed);
    next_handle = 24'(random32());
    model = new(test_name);
    model.trace = $test$plusargs("trace");
    self_test();

    case (test_name)
      "workload": test_workload();
      "single_flow": test_single_flow();
      "calendar": test_calendar();
      "forwarding": test_forwarding();
      "horizon": test_horizon();
      "eviction": test_eviction();
      "resets": test_resets();
      "wrap": test_wrap();
      "quota": test_quota();
      "early_drop": test_early_drop();
      "backpressure": test_backpressure();
      "registers": test_registers();
      default: bench_fail($sformatf("unknown test %s", test_name));
    endcase
    end_test();
  end

endmodule
