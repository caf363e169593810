// Flow-table ager, one row of each bank every 512 cycles.
module otm_slice_ager (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         enable,             // table clear finished

  input  logic [21:0]  cfg_now,
  input  logic [3:0]   cfg_win_shift,
  input  logic [10:0]  cfg_idle,

  // Start of a visit
  output logic [9:0]   candidate_set,
  input  logic         blocked,
  output logic         start,
  output logic         overdue,            // candidate goes down the request pipeline
  input  logic         injected,           // taken into stage 3 as a request
  output logic         bubble,             // ask the top for one free request slot

  // Lane
  output logic [9:4]   stage,              // visit in stage 4 to 9
  output logic [9:0]   visit_set,
  input  logic [127:0] bank_word,          // read data in stage 5
  input  logic [127:0] entry_word,         // own queue entry
  output logic         entry_load,
  output logic [127:0] entry_load_word,

  output logic         aged,
  output logic [3:0]   aged_class
);

  // SCHEDULE
  logic [8:0] phase;
  logic [3:0] armed;
  logic [7:0] row [4];
  logic [3:0] due;
  logic [3:0] late;
  logic [1:0] candidate_bank;
  logic       candidate_valid;
  logic [3:0] taken;
  logic [3:0] pending;
  logic [3:0] waiting;
  logic [1:0] next_bank;
  logic [2:0] inject_recent;
  logic [2:0] bubble_wait;

  // Bank b is due at phase 64b and late once 256 cycles have passed since.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      due[b] = phase == {1'b0, 2'(b), 6'd0};
      late[b] = armed[b] & (9'(phase - {1'b0, 2'(b), 6'd0}) >= 9'd256);
    end
  end

  assign candidate_valid = armed[candidate_bank];
  assign candidate_set = {candidate_bank, row[candidate_bank]};
  assign overdue = candidate_valid & late[candidate_bank] & ~|inject_recent[1:0];

  // No lane start in the three cycles after an injection, so that the two
  // kinds of visit never report an aged flow in the same cycle.
  assign start = candidate_valid & ~blocked & ~|inject_recent;

  // The candidate moves to the next armed bank every cycle unless it is late,
  // so a set kept busy by traffic delays only its own bank.
  always_comb begin
    taken = '0;
    if (start || injected) begin
      taken[candidate_bank] = 1'b1;
    end
    pending = (armed & ~taken) | due;
    waiting = late & ~taken;

    next_bank = candidate_bank;
    for (int k = 4; k >= 1; k--) begin
      if (pending[2'(candidate_bank + 2'(k))]) begin
        next_bank = 2'(candidate_bank + 2'(k));
      end
    end
    for (int b = 3; b >= 0; b--) begin
      if (waiting[b]) begin
        next_bank = 2'(b);
      end
    end
    if (waiting[candidate_bank]) begin
      next_bank = candidate_bank;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= '0;
      armed <= '0;
      candidate_bank <= '0;
      for (int b = 0; b < 4; b++) begin
        row[b] <= '0;
      end
    end else if (enable) begin
      phase <= phase + 9'd1;
      armed <= pending;
      candidate_bank <= next_bank;
      if (start || injected) begin
        row[candidate_bank] <= row[candidate_bank] + 8'd1;
      end
    end
  end

  // BUBBLE REQUEST
  // One cycle of enq_ready low gives one empty request slot a few cycles
  // later. The request repeats every eight cycles until the visit is taken.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_recent <= '0;
      bubble_wait <= '0;
      bubble <= 1'b0;
    end else begin
      inject_recent <= {inject_recent[1:0], injected};
      bubble <= overdue & ~start & ~injected & (bubble_wait == 3'd0);
      if (overdue && !start && !injected && bubble_wait == 3'd0) begin
        bubble_wait <= 3'd7;
      end else if (bubble_wait != 3'd0) begin
        bubble_wait <= bubble_wait - 3'd1;
      end
    end
  end

  // LANE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[8:4], start};
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      visit_set <= candidate_set;
    end
  end

  // IDLE TEST
  logic [25:0] now_ticks;
  logic [10:0] current_window;
  logic [1:0]  remove;
  logic [1:0]  refresh;
  logic [3:0]  way_class [2];
  logic [1:0]  remove_next;
  logic [1:0]  refresh_next;
  logic [21:0] refresh_now;

  assign now_ticks = {cfg_now, 4'd0};
  assign current_window = 11'(cfg_now >> cfg_win_shift);

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      logic [25:0] behind;
      logic [20:0] windows_behind;
      logic [10:0] window_age;
      logic        idle;

      behind = now_ticks - entry_word[64*w + 17 +: 26];
      windows_behind = 21'(behind[24:0] >> (5'd4 + 5'(cfg_win_shift)));
      window_age = current_window - entry_word[64*w +: 11];
      if (entry_word[64*w + 62]) begin
        idle = ~behind[25] & (windows_behind >= 21'(cfg_idle));
      end else begin
        idle = window_age >= cfg_idle;
      end
      idle = idle & entry_word[64*w + 63];
      remove_next[w] = idle & ~entry_word[64*w + 43];
      refresh_next[w] = idle & entry_word[64*w + 43] & entry_word[64*w + 62];
    end
  end

  always_ff @(posedge clk) begin
    if (stage[6]) begin
      remove <= remove_next;
      refresh <= refresh_next;
      refresh_now <= cfg_now;
      way_class[0] <= entry_word[61:58];
      way_class[1] <= entry_word[125:122];
    end
  end

  // WORD UPDATE
  logic [127:0] aged_word;

  always_comb begin
    aged_word = entry_word;
    for (int w = 0; w < 2; w++) begin
      if (remove[w]) begin
        aged_word[64*w +: 64] = '0;
      end else if (refresh[w]) begin
        aged_word[64*w + 17 +: 26] = {refresh_now, 4'd0};
      end
    end
  end

  assign entry_load = stage[5] | stage[7];
  assign entry_load_word = stage[5] ? bank_word : aged_word;

  // EVENTS
  assign aged = (stage[7] & remove[0]) | (stage[8] & remove[1]);
  assign aged_class = stage[7] ? way_class[0] : way_class[1];

  // VISIT BOUND
  // Counts cycles between visits of each bank for the assertions only.
  logic [3:0][11:0] since_visit;

  always_ff @(posedge clk) begin
    if (!rst_n || !enable) begin
      for (int b = 0; b < 4; b++) begin
        since_visit[b] <= '0;
      end
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (taken[b]) begin
          since_visit[b] <= '0;
        end else if (!since_visit[b][11]) begin
          since_visit[b] <= since_visit[b] + 12'd1;
        end
      end
    end
  end

  // ASSERTIONS
  // Four visit periods between visits bound every row to four sweeps. The
  // check fires on the count that would reach the bound, not on the bound
  // itself, so that a counter that starts saturated before the first reset
  // is not taken for a late visit.
  for (genvar b = 0; b < 4; b++) begin : g_bound
    visit_bound: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      !(enable && !taken[b] && since_visit[b] == 12'd2047));

    no_missed_visit: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      !(enable && armed[b] && due[b]));
  end

  injection_when_overdue: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !injected || (overdue && !start));

  bubble_follows_overdue: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !bubble || $past(overdue));

  lane_waits_after_injection: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !start || !($past(injected) || $past(injected, 2) || $past(injected, 3)));

endmodule
