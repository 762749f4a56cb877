// Two-entry skid buffer with registered ready and registered output
module me_skid #(
  parameter int WIDTH = 128
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             enable,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             in_take;
  logic             out_load;
  logic             skid_valid_next;

  assign in_take = in_valid & in_ready;
  assign out_load = out_ready | ~out_valid;

  always_comb begin
    skid_valid_next = skid_valid;
    if (out_load) begin
      skid_valid_next = 1'b0;
    end else if (in_take) begin
      skid_valid_next = 1'b1;
    end
  end

  // Control state
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      if (out_load) begin
        out_valid <= skid_valid | in_take;
      end
      skid_valid <= skid_valid_next;
      in_ready <= enable & ~skid_valid_next;
    end
  end

  // Data
  // The data registers load without looking at in_valid, and the skid register not at out_ready either,
  // so the late port signals fan out to as few enables as possible.
  always_ff @(posedge clk) begin
    if (out_load) begin
      out_data <= skid_valid ? skid_data : in_data;
    end
    if (in_ready) begin
      skid_data <= in_data;
    end
  end

endmodule
