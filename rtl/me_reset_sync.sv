// Reset synchroniser, synchronous assert and release
module me_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_out
);

  logic meta;
  logic rst_n_sync;

  always_ff @(posedge clk) begin
    meta <= rst_n_in;
    rst_n_sync <= meta;
  end

  assign rst_out = ~rst_n_sync;

endmodule
