// Register port front end on mgmt_clk.
module otm_reg_port (
  input  logic        mgmt_clk,
  input  logic        rst_n,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        request,
  output logic        request_write,
  output logic [11:0] request_addr,
  output logic [31:0] request_wdata,
  input  logic        core_done,
  input  logic [31:0] core_rdata
);

  typedef enum logic [2:0] {
    WAIT_LOW,
    ARMED,
    IDLE,
    REQUEST,
    ACKNOWLEDGE,
    RELEASE
  } port_state_t;

  port_state_t state;
  logic        done_seen;

  otm_sync u_done_sync (
    .clk   (mgmt_clk),
    .rst_n (rst_n),
    .d     (core_done),
    .q     (done_seen)
  );

  // A request that was high when the reset arrived must not be taken after
  // the release. The port watches reg_req during the reset: ARMED means it
  // has been seen low since the reset began, so an access that starts in the
  // first cycle after the release is still taken.
  always_ff @(posedge mgmt_clk)
    if (!rst_n) begin
      request <= 1'b0;
      reg_ack <= 1'b0;
      if (state == ARMED || !reg_req)
        state <= ARMED;
      else
        state <= WAIT_LOW;
    end else
      case (state)
        WAIT_LOW:
          if (!reg_req)
            state <= IDLE;
        ARMED, IDLE:
          if (reg_req) begin
            request <= 1'b1;
            state   <= REQUEST;
          end else
            state <= IDLE;
        REQUEST:
          if (done_seen) begin
            reg_ack <= 1'b1;
            state   <= ACKNOWLEDGE;
          end
        ACKNOWLEDGE:
          if (!reg_req) begin
            request <= 1'b0;
            state   <= RELEASE;
          end
        default:
          if (!done_seen) begin
            reg_ack <= 1'b0;
            state   <= IDLE;
          end
      endcase

  // Held from the rise of request until the next one, so the core side can
  // sample them once it sees request.
  always_ff @(posedge mgmt_clk)
    if ((state == ARMED || state == IDLE) && reg_req && rst_n) begin
      request_write <= reg_write;
      request_addr  <= reg_addr;
      request_wdata <= reg_wdata;
    end

  always_ff @(posedge mgmt_clk)
    if (state == REQUEST && done_seen)
      reg_rdata <= core_rdata;

endmodule
