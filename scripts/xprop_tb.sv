// Four-state check that no control output is unknown once both resets have been applied
`timescale 1ns / 1ps

module xprop_tb;

  localparam int RESET_CYCLES = 8;
  localparam int IDLE_CYCLES = 1500;
  localparam int STATUS_ADDRESS = 2;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         reg_clk = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         cmd_valid = 1'b0;
  logic         cmd_ready;
  logic [127:0] cmd_data = '0;
  logic         src_valid = 1'b0;
  logic         src_ready;
  logic [63:0]  src_data = '0;
  logic         refill_valid = 1'b0;
  logic         refill_ready;
  logic [127:0] refill_data = '0;
  logic         res_valid;
  logic         res_ready = 1'b1;
  logic [127:0] res_data;
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [3:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  niltava_me dut (.*);

  // Core clock at 889 ps, register clock at 4 ns
  always begin
    #0.444 clk = 1'b1;
    #0.445 clk = 1'b0;
  end
  always #2 reg_clk = ~reg_clk;

  // Every control output is checked at each falling core edge once the resets rise
  logic checking = 1'b0;
  int unsigned unknown = 0;
  int unsigned ready_cycles = 0;
  always @(negedge clk) begin
    if (checking) begin
      if ($isunknown({cmd_ready, src_ready, refill_ready, res_valid, reg_ack})) begin
        if (unknown < 10) begin
          $display("%t: cmd_ready %b src_ready %b refill_ready %b res_valid %b reg_ack %b", $time,
                   cmd_ready, src_ready, refill_ready, res_valid, reg_ack);
        end
        unknown++;
      end
      if (cmd_ready === 1'b1) begin
        ready_cycles++;
      end
    end
  end

  initial begin
    bit acknowledged;
    logic [31:0] status;

    repeat (RESET_CYCLES) @(posedge reg_clk);
    @(negedge clk);
    checking = 1'b1;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (IDLE_CYCLES) @(posedge clk);

    // One STATUS read, which crosses to the core and back
    @(negedge reg_clk);
    reg_addr = 4'(STATUS_ADDRESS);
    reg_req = 1'b1;
    acknowledged = 1'b0;
    for (int cycle = 0; cycle < 40 && !acknowledged; cycle++) begin
      @(posedge reg_clk);
      acknowledged = reg_ack === 1'b1;
      status = reg_rdata;
    end
    @(negedge reg_clk);
    reg_req = 1'b0;
    repeat (100) @(posedge clk);

    if (unknown != 0) begin
      $fatal(1, "xprop FAIL control outputs unknown in %0d core cycles after reset", unknown);
    end
    if (ready_cycles == 0 || !acknowledged) begin
      $fatal(1, "xprop FAIL the design did not come out of reset (cmd_ready high %0d cycles, STATUS acknowledged %0d)",
             ready_cycles, acknowledged);
    end
    $display("xprop PASS no control output unknown in %0d core cycles after reset, cmd_ready rose, STATUS read 0x%08x",
             IDLE_CYCLES + 100, status);
    $finish;
  end

endmodule
