// Deliberately faulty otm_top for the four-state check's own failure test: deq_valid is never reset.
module otm_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         mgmt_clk,
  input  logic         mgmt_rst_n,
  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [159:0] desc_data,
  output logic         drop_valid,
  input  logic         drop_ready,
  output logic [23:0]  drop_handle,
  output logic         deq_valid,
  input  logic         deq_ready,
  output logic [63:0]  deq_data,
  input  logic         reg_req,
  output logic         reg_ack,
  input  logic         reg_write,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,
  input  logic         scan_en,
  input  logic [4:0]   scan_in,
  output logic [4:0]   scan_out
);

  logic held;

  always_ff @(posedge clk) begin
    if (!rst_n)
      desc_ready <= 1'b0;
    else
      desc_ready <= 1'b1;
  end

  always_ff @(posedge clk) begin
    held <= deq_ready & held;
  end

  always_ff @(posedge mgmt_clk) begin
    if (!mgmt_rst_n)
      reg_ack <= 1'b0;
    else
      reg_ack <= reg_req;
  end

  assign drop_valid = 1'b0;
  assign drop_handle = '0;
  assign deq_valid = held;
  assign deq_data = '0;
  assign reg_rdata = 32'h4F544D01;
  assign scan_out = '0;

endmodule
