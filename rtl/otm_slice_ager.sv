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
  output logic         candidate_valid,
  input  logic         blocked,
  output logic         starving,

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
  logic [1:0] candidate_bank;
  logic       start;
  logic [9:0] wait_count;

  always_comb begin
    candidate_bank = 2'd0;
    for (int b = 3; b >= 0; b--) begin
      if (armed[b]) begin
        candidate_bank = 2'(b);
      end
    end
  end

  assign candidate_valid = |armed;
  assign candidate_set = {candidate_bank, row[candidate_bank]};
  assign start = candidate_valid & ~blocked;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= '0;
      armed <= '0;
      for (int b = 0; b < 4; b++) begin
        row[b] <= '0;
      end
    end else if (enable) begin
      phase <= phase + 9'd1;
      for (int b = 0; b < 4; b++) begin
        if (phase == {1'b0, 2'(b), 6'd0}) begin
          armed[b] <= 1'b1;
        end
      end
      if (start) begin
        armed[candidate_bank] <= 1'b0;
        row[candidate_bank] <= row[candidate_bank] + 8'd1;
      end
    end
  end

  // A visit kept waiting for 512 cycles asks the slice to hold requests off,
  // because a flow at line rate keeps its set in flight without a gap.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_count <= '0;
      starving <= 1'b0;
    end else begin
      if (!candidate_valid || start) begin
        wait_count <= '0;
      end else if (!wait_count[9]) begin
        wait_count <= wait_count + 10'd1;
      end
      starving <= candidate_valid & ~start & wait_count[9];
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
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aged <= 1'b0;
      aged_class <= '0;
    end else begin
      aged <= (stage[7] & remove[0]) | (stage[8] & remove[1]);
      aged_class <= stage[7] ? way_class[0] : way_class[1];
    end
  end

  // VISIT BOUND
  // Counts cycles between visits of each bank for the assertion only.
  logic [3:0][11:0] since_visit;

  always_ff @(posedge clk) begin
    if (!rst_n || !enable) begin
      for (int b = 0; b < 4; b++) begin
        since_visit[b] <= '0;
      end
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (start && candidate_bank == 2'(b)) begin
          since_visit[b] <= '0;
        end else if (!since_visit[b][11]) begin
          since_visit[b] <= since_visit[b] + 12'd1;
        end
      end
    end
  end

  // Four visit periods between visits bound every row to four sweeps.
  for (genvar b = 0; b < 4; b++) begin : g_bound
    visit_bound: assert property (@(posedge clk) disable iff (!rst_n)
      !since_visit[b][11]);
  end

endmodule
