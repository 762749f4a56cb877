// Harness of the refill skid proof, around the whole top level
module refill_skid_proof #(
  parameter bit CLAIM_OUTPUT_EMPTY = 1'b0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         cmd_valid,
  input  logic [127:0] cmd_data,
  input  logic         src_valid,
  input  logic [63:0]  src_data,
  input  logic         refill_valid,
  input  logic [127:0] refill_data,
  input  logic         res_ready,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [3:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  input  logic         scan_en,
  input  logic [15:0]  scan_in
);

  logic         cmd_ready;
  logic         src_ready;
  logic         refill_ready;
  logic         res_valid;
  logic [127:0] res_data;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [15:0]  scan_out;

  niltava_me u_dut (.*);

  // Registers start at any value, so the checks wait for the first core reset. Resets after it can come
  // at any time, because rst_n is free.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (u_dut.rst) begin
      reset_seen <= 1'b1;
    end
  end

  // Beats that the fetcher still expects
  logic [7:0] stripes_left;
  logic [5:0] refill_row;
  logic [9:0] port_left;
  logic [9:0] fetch_left;
  logic       output_valid;

  assign stripes_left = u_dut.u_fetch.stripes_left;
  assign refill_row = u_dut.u_fetch.refill_row;
  assign port_left = u_dut.u_fetch.port_left;
  assign output_valid = u_dut.u_refill_skid.out_valid;

  always_comb begin
    fetch_left = '0;
    for (int s = 0; s < 8; s++) begin
      fetch_left = fetch_left + (stripes_left[s] ? 10'd64 : 10'd0);
    end
    if (stripes_left != '0) begin
      fetch_left = fetch_left - {4'd0, refill_row};
    end
  end

  // Claim
  refill_skid_check u_skid_empty (.bad(reset_seen & u_dut.u_refill_skid.skid_valid));

  // Invariants that make the claim inductive
  refill_skid_check u_output_taken (.bad(reset_seen & output_valid & ~u_dut.fetch_refill_ready));
  refill_skid_check u_beats_expected (.bad(reset_seen & (port_left + {9'd0, output_valid} != fetch_left)));
  refill_skid_check u_refill_pending (.bad(reset_seen & (stripes_left != '0) & ~u_dut.u_seq.pending_valid));

  // False claim, which the test run must disprove
  if (CLAIM_OUTPUT_EMPTY) begin : g_output_empty
    refill_skid_check u_output_empty (.bad(reset_seen & output_valid));
  end

endmodule
