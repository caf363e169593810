// Core-side register file, counters, time base and indirect flow-table access.
module otm_regfile (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         mgmt_rst_n,
  input  logic         handshake_rst_n,  // both resets asserted
  input  logic         running,
  input  logic         advance,

  input  logic         request,
  input  logic         request_write,
  input  logic [11:0]  request_addr,
  input  logic [31:0]  request_wdata,
  output logic         core_done,
  output logic [31:0]  core_rdata,

  output logic [21:0]  now_cycles,
  output logic [21:0]  queue_now,
  output logic [2:0]   slot_shift,
  output logic [2:0]   queue_slot_shift,
  output logic [3:0]   win_shift,
  output logic [3:0]   qavg_shift,
  output logic [3:0]   ravg_shift,
  output logic [2:0]   c1_shift,
  output logic [10:0]  idle_windows,
  output logic [23:0]  qmax,
  output logic [135:0] hash_key,

  input  logic [10:0]  free_count,
  input  logic         accept,
  input  logic         sent_valid,
  input  logic         notice_valid,
  input  logic [2:0]   notice_reason,

  output logic         table_start,
  output logic [1:0]   table_op,
  output logic [1:0]   table_slice,
  output logic [9:0]   table_set,
  output logic         table_way,
  output logic [63:0]  table_entry,
  input  logic         table_done,
  input  logic [63:0]  table_rdata,

  output logic         class_write,
  output logic [3:0]   class_index,
  output logic [3:0]   class_field,
  output logic [23:0]  class_wdata,
  input  logic [31:0]  class_rdata
);

  localparam logic [31:0] BLOCK_ID = 32'h4F54_4D01;

  localparam logic [7:0] ADDR_ID         = 8'h00;
  localparam logic [7:0] ADDR_CONFIG     = 8'h01;
  localparam logic [7:0] ADDR_IDLE       = 8'h02;
  localparam logic [7:0] ADDR_QMAX       = 8'h03;
  localparam logic [7:0] ADDR_TIME       = 8'h04;
  localparam logic [7:0] ADDR_STATUS     = 8'h05;
  localparam logic [7:0] ADDR_HASH_KEY0  = 8'h08;
  localparam logic [7:0] ADDR_HASH_KEY1  = 8'h09;
  localparam logic [7:0] ADDR_HASH_KEY2  = 8'h0A;
  localparam logic [7:0] ADDR_HASH_KEY3  = 8'h0B;
  localparam logic [7:0] ADDR_HASH_KEY4  = 8'h0C;
  localparam logic [7:0] ADDR_FT_ADDR    = 8'h10;
  localparam logic [7:0] ADDR_FT_DATA_LO = 8'h11;
  localparam logic [7:0] ADDR_FT_DATA_HI = 8'h12;
  localparam logic [7:0] ADDR_FT_CMD     = 8'h13;
  localparam logic [7:0] ADDR_DROPS1     = 8'h21;
  localparam logic [7:0] ADDR_ACCEPTED   = 8'h30;
  localparam logic [7:0] ADDR_SENT       = 8'h31;

  localparam logic [135:0] HASH_KEY_RESET = {
    8'hD0, 32'h43A3_8FB0, 32'h4167_253D, 32'h255B_0EC2, 32'h6D5A_56DA
  };

  // REQUEST SYNCHRONIZER

  // The clk side of the handshake is not on the core reset, so that an
  // access performed before a core reset is acknowledged with its own data
  // and a request held past the clear is not performed again.

  logic request_seen;

  otm_sync u_request_sync (
    .clk   (clk),
    .rst_n (handshake_rst_n),
    .d     (request),
    .q     (request_seen)
  );

  // ADDRESS DECODE

  logic       global_space;
  logic       class_space;
  logic [7:0] offset;
  logic       table_command;
  logic       start;

  assign global_space  = request_addr[11:8] == 4'h0;
  assign class_space   = request_addr[11:8] == 4'h1;
  assign offset        = request_addr[7:0];
  assign table_command = global_space && offset == ADDR_FT_CMD
                         && (request_wdata == 32'd1 || request_wdata == 32'd2);

  // ACCESS STATE MACHINE

  typedef enum logic [1:0] {
    IDLE,
    TABLE,
    DONE,
    WAIT_LOW
  } access_state_t;

  access_state_t state;

  // Accesses wait for the table clear after a core reset. During a management
  // reset no new access starts, and the next one needs request seen low.
  assign start = state == IDLE && request_seen && mgmt_rst_n && running && rst_n;

  always_ff @(posedge clk)
    if (!rst_n)
      table_start <= 1'b0;
    else
      table_start <= start && request_write && table_command;

  // A core reset cuts off a table operation, which is then performed again
  // from its beginning once the clear has ended.
  always_ff @(posedge clk)
    if (!handshake_rst_n) begin
      state     <= IDLE;
      core_done <= 1'b0;
    end else begin
      case (state)
        IDLE:
          if (!mgmt_rst_n)
            state <= WAIT_LOW;
          else if (start) begin
            if (request_write && table_command) begin
              state <= TABLE;
            end else begin
              core_done <= 1'b1;
              state     <= DONE;
            end
          end
        TABLE:
          if (!rst_n)
            state <= IDLE;
          else if (table_done) begin
            core_done <= 1'b1;
            state     <= DONE;
          end
        DONE:
          if (!mgmt_rst_n) begin
            core_done <= 1'b0;
            state     <= WAIT_LOW;
          end else if (!request_seen) begin
            core_done <= 1'b0;
            state     <= IDLE;
          end
        default:
          if (mgmt_rst_n && !request_seen)
            state <= IDLE;
      endcase
    end

  // WRITES

  logic write_strobe;

  assign write_strobe = start & request_write;

  always_ff @(posedge clk)
    if (!rst_n) begin
      slot_shift   <= 3'd0;
      win_shift    <= 4'd10;
      qavg_shift   <= 4'd3;
      ravg_shift   <= 4'd3;
      c1_shift     <= 3'd0;
      idle_windows <= 11'h400;
      qmax         <= 24'hFF_FFFF;
      hash_key     <= HASH_KEY_RESET;
      table_slice  <= '0;
      table_set    <= '0;
      table_way    <= 1'b0;
      table_entry  <= '0;
    end else if (write_strobe && global_space) begin
      case (offset)
        ADDR_CONFIG: begin
          slot_shift <= request_wdata[2:0];
          win_shift  <= request_wdata[11:8];
          qavg_shift <= request_wdata[15:12];
          ravg_shift <= request_wdata[19:16];
          c1_shift   <= request_wdata[22:20];
        end
        ADDR_IDLE:
          idle_windows <= request_wdata[10:0];
        ADDR_QMAX:
          qmax <= request_wdata[23:0];
        ADDR_HASH_KEY0:
          hash_key[31:0] <= request_wdata;
        ADDR_HASH_KEY1:
          hash_key[63:32] <= request_wdata;
        ADDR_HASH_KEY2:
          hash_key[95:64] <= request_wdata;
        ADDR_HASH_KEY3:
          hash_key[127:96] <= request_wdata;
        ADDR_HASH_KEY4:
          hash_key[135:128] <= request_wdata[7:0];
        ADDR_FT_ADDR: begin
          table_set   <= request_wdata[9:0];
          table_slice <= request_wdata[11:10];
          table_way   <= request_wdata[12];
        end
        ADDR_FT_DATA_LO:
          table_entry[31:0] <= request_wdata;
        ADDR_FT_DATA_HI:
          table_entry[63:32] <= request_wdata;
        default: ;
      endcase
    end else if (state == TABLE && table_done && table_op == 2'd1) begin
      table_entry <= table_rdata;
    end

  always_ff @(posedge clk)
    if (!rst_n)
      table_op <= 2'd0;
    else if (write_strobe && table_command)
      table_op <= request_wdata[1:0];

  assign class_write = write_strobe & class_space;
  assign class_index = request_addr[7:4];
  assign class_field = request_addr[3:0];
  assign class_wdata = request_wdata[23:0];

  // TIME BASE

  logic time_load;

  assign time_load = write_strobe && global_space && offset == ADDR_TIME;

  always_ff @(posedge clk)
    if (!rst_n)
      now_cycles <= '0;
    else if (time_load)
      now_cycles <= request_wdata[21:0];
    else if (advance)
      now_cycles <= now_cycles + 22'd1;

  // The queue gets its own copy of the slot width too, which drives the
  // walk's and the calendar's shifters from beside them. The two must never
  // be merged.
  always_ff @(posedge clk)
    if (!rst_n)
      queue_slot_shift <= 3'd0;
    else if (write_strobe && global_space && offset == ADDR_CONFIG)
      queue_slot_shift <= request_wdata[2:0];

  // The queue gets a counter of its own, loaded and stepped with the time
  // base, so that it can be placed beside the walk instead of the register
  // file. The two must never be merged.
  always_ff @(posedge clk)
    if (!rst_n)
      queue_now <= '0;
    else if (time_load)
      queue_now <= request_wdata[21:0];
    else if (advance)
      queue_now <= queue_now + 22'd1;

  // COUNTERS

  logic [6:0][31:0] drops;
  logic [31:0]      accepted;
  logic [31:0]      sent;

  always_ff @(posedge clk)
    if (!rst_n) begin
      drops    <= '0;
      accepted <= '0;
      sent     <= '0;
    end else begin
      for (int r = 0; r < 7; r++)
        if (notice_valid && notice_reason == 3'(r + 1))
          drops[r] <= drops[r] + 32'd1;
      if (accept)
        accepted <= accepted + 32'd1;
      if (sent_valid)
        sent <= sent + 32'd1;
    end

  // READS

  logic [31:0] read_data;

  always_comb begin
    read_data = '0;
    if (class_space)
      read_data = class_rdata;
    else if (global_space)
      case (offset)
        ADDR_ID:
          read_data = BLOCK_ID;
        ADDR_CONFIG:
          read_data = {9'd0, c1_shift, ravg_shift, qavg_shift, win_shift, 5'd0, slot_shift};
        ADDR_IDLE:
          read_data = 32'(idle_windows);
        ADDR_QMAX:
          read_data = 32'(qmax);
        ADDR_TIME:
          read_data = 32'(now_cycles);
        ADDR_STATUS:
          read_data = {5'd0, free_count, 15'd0, running};
        ADDR_HASH_KEY0:
          read_data = hash_key[31:0];
        ADDR_HASH_KEY1:
          read_data = hash_key[63:32];
        ADDR_HASH_KEY2:
          read_data = hash_key[95:64];
        ADDR_HASH_KEY3:
          read_data = hash_key[127:96];
        ADDR_HASH_KEY4:
          read_data = 32'(hash_key[135:128]);
        ADDR_FT_ADDR:
          read_data = {19'd0, table_way, table_slice, table_set};
        ADDR_FT_DATA_LO:
          read_data = table_entry[31:0];
        ADDR_FT_DATA_HI:
          read_data = table_entry[63:32];
        ADDR_ACCEPTED:
          read_data = accepted;
        ADDR_SENT:
          read_data = sent;
        default:
          for (int r = 0; r < 7; r++)
            if (offset == ADDR_DROPS1 + 8'(r))
              read_data = drops[r];
      endcase
  end

  always_ff @(posedge clk)
    if (!handshake_rst_n)
      core_rdata <= '0;
    else if (start)
      core_rdata <= request_write ? 32'd0 : read_data;

  // ASSERTIONS

  queue_time_equal: assert property (@(posedge clk) disable iff (!rst_n)
    queue_now == now_cycles);

  queue_slot_equal: assert property (@(posedge clk) disable iff (!rst_n)
    queue_slot_shift == slot_shift);

  table_result_expected: assert property (@(posedge clk) disable iff (!rst_n)
    !(table_done && state != TABLE));

endmodule
