// Four-state check that no control output of otm_top is unknown once reset has acted.
`timescale 1ns/1ps
module otm_xcheck_tb;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic mgmt_clk = 1'b0;
  logic rst_n = 1'b0;
  logic mgmt_rst_n = 1'b0;

  always #0.625 clk = ~clk;
  always #2.55 mgmt_clk = ~mgmt_clk;

  // STIMULUS
  logic         desc_valid = 1'b0;
  logic [159:0] desc_data = 'x;
  logic         drop_ready = 1'b1;
  logic         deq_ready = 1'b1;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'bx;
  logic [11:0]  reg_addr = 'x;
  logic [31:0]  reg_wdata = 'x;
  logic         scan_en = 1'b0;
  logic [4:0]   scan_in = 'x;

  logic         desc_ready;
  logic         drop_valid;
  logic [23:0]  drop_handle;
  logic         deq_valid;
  logic [63:0]  deq_data;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [4:0]   scan_out;

`ifdef OTM_TOP16
  otm_top16 dut (.*);
`else
  otm_top dut (.*);
`endif

  // CONTROL OUTPUTS
  int errors = 0;
  bit checking_core = 1'b0;
  bit checking_mgmt = 1'b0;

  always @(negedge clk) begin
    if (checking_core && $isunknown({desc_ready, drop_valid, deq_valid})) begin
      errors++;
      if (errors < 10)
        $display("XCHECK unknown control output at %0t: desc_ready=%b drop_valid=%b deq_valid=%b", $time, desc_ready, drop_valid, deq_valid);
    end
  end

  always @(negedge mgmt_clk) begin
    if (checking_mgmt && $isunknown(reg_ack)) begin
      errors++;
      if (errors < 10)
        $display("XCHECK unknown reg_ack at %0t", $time);
    end
  end

  // SEQUENCE
  initial begin
    repeat (8) @(posedge mgmt_clk);
    rst_n = 1'b1;
    mgmt_rst_n = 1'b1;
    checking_core = 1'b1;
    checking_mgmt = 1'b1;

    // table clear, then the first ready cycle
    repeat (400) @(posedge clk);
    if (desc_ready !== 1'b1) begin
      errors++;
      $display("XCHECK desc_ready not high 400 cycles after reset");
    end

    // one register read across the crossing
    @(posedge mgmt_clk);
    reg_addr <= 12'h000;
    reg_write <= 1'b0;
    reg_req <= 1'b1;
    fork
      begin
        wait (reg_ack === 1'b1);
      end
      begin
        repeat (200) @(posedge mgmt_clk);
        errors++;
        $display("XCHECK no acknowledge within 200 management cycles");
      end
    join_any
    disable fork;
    if ($isunknown(reg_rdata)) begin
      errors++;
      $display("XCHECK reg_rdata unknown with reg_ack high");
    end
    @(posedge mgmt_clk);
    reg_req <= 1'b0;
    reg_addr <= 'x;
    reg_write <= 1'bx;
    repeat (40) @(posedge mgmt_clk);

    if (errors == 0)
      $display("XCHECK PASS");
    else
      $error("XCHECK FAIL with %0d errors", errors);
    $finish;
  end

endmodule
