// Per-class state, averages, early-drop probability and class spacing.
module otm_class #(
  parameter int CLASSES = 4
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            advance,
  input  logic [21:0]     now_cycles,
  input  logic [3:0]      qavg_shift,
  input  logic [3:0]      ravg_shift,
  input  logic [23:0]     qmax,

  input  logic            alloc_valid,
  input  logic [3:0]      alloc_class,

  input  logic [3:0]      lookup_class,
  output logic [15:0]     lookup_recip,
  output logic [12:0]     lookup_pclass,
  output logic [15:0]     lookup_rclass,
  output logic [12:0]     lookup_nclass,
  output logic [23:0]     lookup_spacing,
  output logic            lookup_over_quota,

  input  logic            admit_valid,
  input  logic [3:0]      admit_class,
  input  logic [13:0]     admit_length,
  input  logic [3:0]      finish_class,
  output logic [25:0]     finish_time,
  input  logic            spacing_write,
  input  logic [25:0]     spacing_time,

  input  logic            sent_valid,
  input  logic [3:0]      sent_class,
  input  logic [13:0]     sent_length,
  input  logic            free_valid,
  input  logic [3:0]      free_class,

  input  logic            created_valid,
  input  logic [3:0]      created_class,
  input  logic            evicted_valid,
  input  logic [3:0]      evicted_class,
  input  logic [3:0]      aged_valid,
  input  logic [3:0][3:0] aged_class,

  input  logic            reg_write,
  input  logic [3:0]      reg_class,
  input  logic [3:0]      reg_field,
  input  logic [23:0]     reg_wdata,
  output logic [31:0]     reg_rdata
);

  localparam logic [23:0] MIN_TH_RESET = 24'hFF_FFFF;
  localparam logic [10:0] QUOTA_RESET  = 11'd1024;
  localparam logic [12:0] P_ONE        = 13'd4096;
  localparam logic [23:0] S_LIMIT      = 24'hFF_FFFF;

  // A_x saturates where a_x = (4 * A_x) / CLASSES reaches 16 bits.
  localparam int          ADMIT_LIMIT  = (65535 * CLASSES) / 4;
  localparam int          ADMIT_BITS   = $clog2(ADMIT_LIMIT + 1);

  // STATE

  logic [CLASSES-1:0][23:0] backlog;
  logic [CLASSES-1:0][ADMIT_BITS-1:0] admitted;
  logic [CLASSES-1:0][23:0] qavg;
  logic [CLASSES-1:0][15:0] ravg;
  logic [CLASSES-1:0][12:0] flows;
  logic [CLASSES-1:0][10:0] stored;
  logic [CLASSES-1:0][12:0] pclass;
  logic [CLASSES-1:0][23:0] spacing;
  logic [CLASSES-1:0][25:0] ftime;

  logic [CLASSES-1:0][23:0] min_th;
  logic [CLASSES-1:0][15:0] inv_span;
  logic [CLASSES-1:0][15:0] grecip;
  logic [CLASSES-1:0][10:0] quota;
  logic [CLASSES-1:0]       over_quota;   // stored > quota, kept a cycle ahead

  // LOOKUP IN PIPELINE CYCLE 1

  always_comb begin
    lookup_recip      = '0;
    lookup_pclass     = '0;
    lookup_rclass     = '0;
    lookup_nclass     = '0;
    lookup_spacing    = '0;
    lookup_over_quota = 1'b0;
    for (int x = 0; x < CLASSES; x++)
      if (lookup_class == 4'(x)) begin
        lookup_recip      = grecip[x];
        lookup_pclass     = pclass[x];
        lookup_rclass     = ravg[x];
        lookup_nclass     = flows[x];
        lookup_spacing    = spacing[x];
        lookup_over_quota = over_quota[x];
      end
  end

  // VISIT SCHEDULE

  logic               visit;
  logic               visit_phase;
  logic [3:0]         visit_class;
  logic [CLASSES-1:0] visit_select;    // visit_class, one-hot

  assign visit = advance & !visit_phase;

  // The visit's operands are picked by a one-hot copy of visit_class, so
  // that no decode lies in front of the averages.
  always_ff @(posedge clk)
    if (!rst_n) begin
      visit_phase  <= 1'b0;
      visit_class  <= '0;
      visit_select <= CLASSES'(1);
    end else if (advance) begin
      visit_phase <= !visit_phase;
      if (visit) begin
        visit_class  <= (visit_class == 4'(CLASSES - 1)) ? 4'd0 : visit_class + 4'd1;
        visit_select <= {visit_select[CLASSES-2:0], visit_select[CLASSES-1]};
      end
    end

  logic [23:0] visit_backlog;
  logic [ADMIT_BITS-1:0] visit_admitted;
  logic [15:0] visit_sample;           // a_x
  logic [23:0] visit_qavg;
  logic [15:0] visit_ravg;
  logic [25:0] visit_ftime;
  logic [23:0] visit_min_th;
  logic [15:0] visit_inv_span;

  always_comb begin
    visit_backlog  = '0;
    visit_admitted = '0;
    visit_qavg     = '0;
    visit_ravg     = '0;
    visit_ftime    = '0;
    visit_min_th   = '0;
    visit_inv_span = '0;
    for (int x = 0; x < CLASSES; x++)
      if (visit_select[x]) begin
        visit_backlog  = backlog[x];
        visit_admitted = admitted[x];
        visit_qavg     = qavg[x];
        visit_ravg     = ravg[x];
        visit_ftime    = ftime[x];
        visit_min_th   = min_th[x];
        visit_inv_span = inv_span[x];
      end
  end

  // Bytes per 8 cycles
  if (CLASSES > 4) begin : gen_sample_scaled
    assign visit_sample = 16'((4 * 32'(visit_admitted)) / CLASSES);
  end else begin : gen_sample_direct
    assign visit_sample = visit_admitted;
  end

  // ADDERS

  import otm_adder_pkg::*;

  // Averages
  // Each average moves by the error shifted right, floor((b - q) / 2^k),
  // which is summed as (b >> k) - (q >> k) less a borrow from the low k
  // bits, so that the shift comes before the sum instead of between two.
  logic [23:0] queue_mask;
  logic        queue_borrow;
  logic [23:0] qavg_next;
  logic [15:0] rate_mask;
  logic        rate_borrow;
  logic [15:0] rate_sum;
  logic [15:0] ravg_next;

  assign queue_mask   = ~(24'hFF_FFFF << qavg_shift);
  assign queue_borrow = below32(32'(visit_backlog & queue_mask), 32'(visit_qavg & queue_mask));
  assign qavg_next    = 24'(sum_of_three(32'(visit_qavg), 32'(visit_backlog >> qavg_shift),
                                         ~32'(visit_qavg >> qavg_shift), !queue_borrow));

  assign rate_mask   = ~(16'hFFFF << ravg_shift);
  assign rate_borrow = below32(32'(visit_sample & rate_mask), 32'(visit_ravg & rate_mask));
  assign rate_sum    = 16'(sum_of_three(32'(visit_ravg), 32'(visit_sample >> ravg_shift),
                                        ~32'(visit_ravg >> ravg_shift), !rate_borrow));
  assign ravg_next   = (rate_sum == '0) ? 16'd1 : rate_sum;

  // Class finish time follows real time
  // Both candidates of later() are formed before the class spacing update is
  // known, so that the update only selects between them.
  logic [25:0] now_ticks;
  logic [25:0] ftime_next;
  logic [25:0] spaced_next;

  assign now_ticks   = {now_cycles, 4'b0};
  assign ftime_next  = (visit_ftime - now_ticks < 26'h200_0000) ? visit_ftime : now_ticks;
  assign spaced_next = (spacing_time - now_ticks < 26'h200_0000) ? spacing_time : now_ticks;

  // DROP PROBABILITY MULTIPLIER

  // Visit in cycle v: operands in v+1, straight from flops. The first stage
  // reduces the sixteen partial products to a sum and a carry word with no
  // carry chain, and the second stage adds the two, so P is written in v+2.
  logic        multiply_p;
  logic        multiply_s;
  logic [3:0]  operand_class;
  logic [23:0] multiplicand;
  logic [15:0] multiplier;
  logic [39:0] partial [16];
  logic [39:0] partial_sum;
  logic [39:0] partial_carry;
  logic [39:0] product_sum;
  logic [39:0] product_carry;
  logic [39:0] product_full;
  logic [31:0] product;             // full product without its low 8 bits
  logic [3:0]  product_class;
  logic [12:0] pclass_next;

  always_ff @(posedge clk)
    if (!rst_n) begin
      multiply_p <= 1'b0;
      multiply_s <= 1'b0;
    end else begin
      multiply_p <= visit;
      multiply_s <= multiply_p;
    end

  always_ff @(posedge clk)
    if (visit) begin
      multiplicand  <= (visit_qavg > visit_min_th) ? visit_qavg - visit_min_th : 24'd0;
      multiplier    <= visit_inv_span;
      operand_class <= visit_class;
    end

  // Four words to a carry word and a sum word
  function automatic logic [79:0] compress(input logic [39:0] a, input logic [39:0] b,
                                           input logic [39:0] c, input logic [39:0] d);
    logic [39:0] sum;
    logic [39:0] carry;
    sum   = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    compress = {(sum & carry | sum & d | carry & d) << 1, sum ^ carry ^ d};
  endfunction

  // Carry-save tree
  always_comb begin
    logic [79:0] group [4];
    logic [79:0] pair  [2];
    logic [79:0] tree;

    for (int i = 0; i < 16; i++)
      partial[i] = multiplier[i] ? 40'(multiplicand) << i : 40'd0;
    for (int g = 0; g < 4; g++)
      group[g] = compress(partial[4*g], partial[4*g + 1], partial[4*g + 2], partial[4*g + 3]);
    for (int h = 0; h < 2; h++)
      pair[h] = compress(group[2*h][39:0], group[2*h][79:40], group[2*h + 1][39:0], group[2*h + 1][79:40]);
    tree = compress(pair[0][39:0], pair[0][79:40], pair[1][39:0], pair[1][79:40]);

    partial_sum   = tree[39:0];
    partial_carry = tree[79:40];
  end

  always_ff @(posedge clk) begin
    product_sum   <= partial_sum;
    product_carry <= partial_carry;
    product_class <= operand_class;
  end

  // The product stays below 2^40, so the 40-bit sum of the two words is exact.
  assign product_full = product_sum + product_carry;
  assign product      = product_full[39:8];
  assign pclass_next  = (product[31:4] > 28'(P_ONE)) ? P_ONE : product[16:4];

  // SPACING DIVIDER

  // S_x = min(Q_x, QMAX) * 128 / R_x ticks, since R_x counts bytes per 8
  // cycles. One divider serves the classes in turn, two quotient bits a
  // cycle: division j loads its operands in cycle 13j after T0 and writes
  // S_x at the end of cycle 13j + 12. The quotient reaches 2^24 exactly when
  // min(Q_x, QMAX) >> 17 is at least R_x, which is tested at the load.
  localparam logic [3:0] DIVIDE_LAST = 4'd12;

  logic [3:0]  divide_step;            // 0 loads the operands
  logic [3:0]  divide_class;
  logic [23:0] divide_backlog;         // min(Q_x, QMAX) of the class loaded
  logic [15:0] divide_rate;
  logic [15:0] divisor;
  logic [16:0] remainder;
  logic [23:0] dividend;               // bits still to shift in, then the quotient
  logic        saturated;
  logic        spacing_write_class;
  logic [16:0] remainder_first;
  logic [16:0] remainder_second;
  logic [32:0] difference_first;
  logic [32:0] difference_second;
  logic        quotient_first;
  logic        quotient_second;
  logic [23:0] spacing_next;

  always_comb begin
    divide_backlog = '0;
    divide_rate    = '0;
    for (int x = 0; x < CLASSES; x++)
      if (divide_class == 4'(x)) begin
        divide_backlog = (qavg[x] < qmax) ? qavg[x] : qmax;
        divide_rate    = ravg[x];
      end
  end

  assign remainder_first   = {remainder[15:0], dividend[23]};
  assign difference_first  = sum32(32'(remainder_first), ~32'(divisor), 1'b1);
  assign quotient_first    = difference_first[32];
  assign remainder_second  = {quotient_first ? difference_first[15:0] : remainder_first[15:0], dividend[22]};
  assign difference_second = sum32(32'(remainder_second), ~32'(divisor), 1'b1);
  assign quotient_second   = difference_second[32];
  assign spacing_next      = saturated ? S_LIMIT : {dividend[21:0], quotient_first, quotient_second};
  assign spacing_write_class = advance && divide_step == DIVIDE_LAST;

  always_ff @(posedge clk)
    if (!rst_n) begin
      divide_step  <= '0;
      divide_class <= '0;
    end else if (advance) begin
      if (divide_step == DIVIDE_LAST) begin
        divide_step  <= '0;
        divide_class <= (divide_class == 4'(CLASSES - 1)) ? 4'd0 : divide_class + 4'd1;
      end else begin
        divide_step <= divide_step + 4'd1;
      end
    end

  always_ff @(posedge clk)
    if (advance) begin
      if (divide_step == '0) begin
        divisor   <= divide_rate;
        remainder <= 17'(divide_backlog[23:17]);
        dividend  <= {divide_backlog[16:0], 7'd0};
        saturated <= !below32(32'(divide_backlog[23:17]), 32'(divide_rate));
      end else begin
        remainder <= quotient_second ? difference_second[16:0] : remainder_second;
        dividend  <= {dividend[21:0], quotient_first, quotient_second};
      end
    end

  // CLASS SELECTS

  logic [23:0] sent_backlog;

  always_comb begin
    sent_backlog = '0;
    finish_time  = '0;
    for (int x = 0; x < CLASSES; x++) begin
      if (sent_class == 4'(x))
        sent_backlog = backlog[x];
      if (finish_class == 4'(x))
        finish_time = ftime[x];
    end
  end

  // PER-CLASS UPDATE

  for (genvar x = 0; x < CLASSES; x++) begin : gen_class
    logic        is_visit;
    logic        is_admit;
    logic        is_sent;
    logic        is_spaced;
    logic [2:0]  removed;
    logic        is_alloc;
    logic        is_free;
    logic [32:0] stored_kept_sum;      // next count without a send
    logic [32:0] stored_sent_sum;      // and with one
    logic [10:0] stored_kept;
    logic [10:0] stored_sent;
    logic [10:0] quota_next;
    logic [23:0] backlog_after_both;
    logic [23:0] backlog_after_admit;
    logic [23:0] backlog_after_sent;
    logic [ADMIT_BITS:0]   admitted_sum;
    logic [ADMIT_BITS-1:0] admitted_after_admit;

    assign is_visit  = visit && visit_select[x];
    assign is_admit  = admit_valid && admit_class == 4'(x);
    assign is_sent   = sent_valid && sent_class == 4'(x);
    assign is_spaced = spacing_write && finish_class == 4'(x);

    // Every class forms its own sums, so the admit and sent class
    // compares only pick the result.
    assign backlog_after_both   = 24'(sum_of_three(32'(backlog[x]), 32'(admit_length), ~32'(sent_length), 1'b1));
    assign backlog_after_admit  = 24'(sum32(32'(backlog[x]), 32'(admit_length), 1'b0));
    assign backlog_after_sent   = 24'(sum32(32'(backlog[x]), ~32'(sent_length), 1'b1));
    assign admitted_sum         = (ADMIT_BITS + 1)'(sum32(32'(admitted[x]), 32'(admit_length), 1'b0));

    if (CLASSES > 4) begin : gen_admit_limit
      assign admitted_after_admit = (admitted_sum > (ADMIT_BITS + 1)'(ADMIT_LIMIT)) ? ADMIT_BITS'(ADMIT_LIMIT)
                                                                                   : admitted_sum[ADMIT_BITS-1:0];
    end else begin : gen_admit_full
      assign admitted_after_admit = admitted_sum[16] ? 16'hFFFF : admitted_sum[15:0];
    end

    // The send comes from the east edge of the top, so both counts and
    // both quota tests are formed before it picks one.
    assign is_alloc        = alloc_valid && alloc_class == 4'(x);
    assign is_free         = free_valid && free_class == 4'(x);
    assign stored_kept_sum = sum_of_three(32'(stored[x]), 32'(is_alloc), ~32'(is_free), 1'b1);
    assign stored_sent_sum = sum_of_three(32'(stored[x]), 32'(is_alloc), ~32'(is_free), 1'b0);
    assign stored_kept     = stored_kept_sum[10:0];
    assign stored_sent     = stored_sent_sum[10:0];
    assign quota_next  = (reg_write && reg_class == 4'(x) && reg_field == 4'd4) ? reg_wdata[10:0] : quota[x];

    always_comb begin
      removed = 3'(evicted_valid && evicted_class == 4'(x));
      for (int s = 0; s < 4; s++)
        removed = removed + 3'(aged_valid[s] && aged_class[s] == 4'(x));
    end

    always_ff @(posedge clk)
      if (!rst_n) begin
        backlog[x]    <= '0;
        admitted[x]   <= '0;
        qavg[x]       <= '0;
        ravg[x]       <= 16'd1;
        flows[x]      <= '0;
        stored[x]     <= '0;
        pclass[x]     <= '0;
        spacing[x]    <= '0;
        ftime[x]      <= '0;
        over_quota[x] <= 1'b0;
      end else begin
        if (is_admit)
          backlog[x] <= is_sent ? backlog_after_both : backlog_after_admit;
        else if (is_sent)
          backlog[x] <= backlog_after_sent;

        if (is_visit)
          admitted[x] <= is_admit ? ADMIT_BITS'(admit_length) : '0;
        else if (is_admit)
          admitted[x] <= admitted_after_admit;

        if (is_visit) begin
          qavg[x] <= qavg_next;
          ravg[x] <= ravg_next;
        end

        if (is_visit)
          ftime[x] <= is_spaced ? spaced_next : ftime_next;
        else if (is_spaced)
          ftime[x] <= spacing_time;

        flows[x] <= flows[x] + 13'(created_valid && created_class == 4'(x)) - 13'(removed);

        stored[x]     <= is_sent ? stored_sent : stored_kept;
        over_quota[x] <= is_sent ? below32(32'(quota_next), 32'(stored_sent))
                                 : below32(32'(quota_next), 32'(stored_kept));

        if (multiply_s && product_class == 4'(x))
          pclass[x] <= pclass_next;

        if (spacing_write_class && divide_class == 4'(x))
          spacing[x] <= spacing_next;
      end

    // Management registers
    always_ff @(posedge clk)
      if (!rst_n) begin
        min_th[x]   <= MIN_TH_RESET;
        inv_span[x] <= '0;
        grecip[x]   <= '0;
        quota[x]    <= QUOTA_RESET;
      end else if (reg_write && reg_class == 4'(x)) begin
        case (reg_field)
          4'd0: min_th[x]   <= reg_wdata[23:0];
          4'd1: inv_span[x] <= reg_wdata[15:0];
          4'd3: grecip[x]   <= reg_wdata[15:0];
          4'd4: quota[x]    <= reg_wdata[10:0];
          default: ;
        endcase
      end

    quota_flag_current: assert property (@(posedge clk) disable iff (!rst_n)
      over_quota[x] == (stored[x] > quota[x]));
  end

  // REGISTER READ

  always_comb begin
    reg_rdata = '0;
    for (int x = 0; x < CLASSES; x++)
      if (reg_class == 4'(x))
        case (reg_field)
          4'd0:  reg_rdata = 32'(min_th[x]);
          4'd1:  reg_rdata = 32'(inv_span[x]);
          4'd3:  reg_rdata = 32'(grecip[x]);
          4'd4:  reg_rdata = 32'(quota[x]);
          4'd5:  reg_rdata = 32'(qavg[x]);
          4'd6:  reg_rdata = 32'(ravg[x]);
          4'd7:  reg_rdata = 32'(flows[x]);
          4'd8:  reg_rdata = 32'(backlog[x]);
          4'd9:  reg_rdata = 32'(stored[x]);
          4'd10: reg_rdata = 32'(pclass[x]);
          4'd11: reg_rdata = 32'(ftime[x]);
          default: ;
        endcase
  end

  // ASSERTIONS

  visit_select_current: assert property (@(posedge clk) disable iff (!rst_n)
    visit_select == CLASSES'(1) << visit_class);

  backlog_never_short: assert property (@(posedge clk) disable iff (!rst_n)
    !(sent_valid && !(admit_valid && admit_class == sent_class) && sent_backlog < 24'(sent_length)));

endmodule
