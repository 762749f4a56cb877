// Shifts a random pattern through all sixteen scan chains of a netlist and measures each chain
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_FLOPS = 4096;
  localparam int TAIL = 256;
  localparam int WIDTH = MAX_FLOPS + TAIL;

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         reg_clk = 1'b0;
  logic         reg_rst_n = 1'b1;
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
  logic         res_ready = 1'b0;
  logic [127:0] res_data;
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [3:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en = 1'b1;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  niltava_me dut (.*);

  // Both clocks at the tester's 100 MHz
  always #5 clk = ~clk;
  always #5 reg_clk = ~reg_clk;

  int unsigned length [CHAINS];
  int unsigned inverted [CHAINS];
  logic [WIDTH-1:0] sent [CHAINS];
  logic [WIDTH-1:0] seen [CHAINS];

  initial begin
    int unsigned cycles;
    int unsigned failures;
    int unsigned measured;
    int unsigned polarity;
    logic [WIDTH-1:0] window;
    logic [WIDTH-1:0] mask;
    logic [WIDTH-1:0] difference;

    // Expected lengths and inversions from the chain report
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("inverted%0d=%%d", chain), inverted[chain]) ||
          length[chain] == 0 || length[chain] > MAX_FLOPS) begin
        $fatal(1, "scan_shift FAIL no usable length or inversion for chain %0d", chain);
      end
      if (length[chain] + TAIL > cycles) begin
        cycles = length[chain] + TAIL;
      end
      for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
        sent[chain][bit_index] = $urandom_range(1);
      end
      seen[chain] = 'x;
    end

    // Each cycle: sample what the last edge shifted out, then present the next bit
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        scan_in[chain] = sent[chain][cycle];
      end
      @(posedge clk);
      #1;
    end

    // A chain of n flops returns the bit sent n cycles earlier, complemented when n flops invert an odd number of times
    failures = 0;
    window = {WIDTH{1'b1}} >> (WIDTH - cycles);
    for (int chain = 0; chain < CHAINS; chain++) begin
      measured = 0;
      polarity = 0;
      for (int delay = 1; delay + TAIL <= cycles && measured == 0; delay++) begin
        mask = ({WIDTH{1'b1}} << delay) & window;
        difference = (seen[chain] ^ (sent[chain] << delay)) & mask;
        if (difference === '0) begin
          measured = delay;
          polarity = 0;
        end else if (difference === mask) begin
          measured = delay;
          polarity = 1;
        end
      end
      if (measured == length[chain] && polarity == inverted[chain]) begin
        $display("chain %2d: %4d flops, inverted %0d", chain, measured, polarity);
      end else begin
        failures++;
        if (measured == 0) begin
          $display("chain %2d: the pattern never came out, %0d flops expected", chain, length[chain]);
        end else begin
          $display("chain %2d: %0d flops, inverted %0d, the report says %0d flops, inverted %0d",
                   chain, measured, polarity, length[chain], inverted[chain]);
        end
      end
    end

    if (failures != 0) begin
      $fatal(1, "scan_shift FAIL %0d of %0d chains differ from the report", failures, CHAINS);
    end
    $display("scan_shift PASS %0d chains, %0d shift cycles", CHAINS, cycles);
    $finish;
  end

endmodule
