// One SAD column, a CU row against 16 window samples, summed over the rows of a candidate
module me_sad_column (
  input  logic         clk,
  input  logic [127:0] window_row,
  input  logic [127:0] source_row,
  input  logic         row_ok,
  input  logic         acc_load,
  input  logic         acc_first,
  output logic [15:0]  sad,
  output logic         ok
);

  // Absolute differences. We keep the one's complement and the borrow, and add the borrows back as
  // carry-ins further down the tree, so each sample needs a single subtractor.
  logic [7:0] diff_bits [16];
  logic       diff_sign [16];
  logic       ok_ad;

  always_ff @(posedge clk) begin
    for (int j = 0; j < 16; j++) begin
      logic [8:0] difference;
      difference = {1'b0, window_row[8*j +: 8]} - {1'b0, source_row[8*j +: 8]};
      diff_sign[j] <= difference[8];
      diff_bits[j] <= difference[7:0] ^ {8{difference[8]}};
    end
    ok_ad <= row_ok;
  end

  // Tree levels 1 and 2
  logic [9:0] quarter_sum [4];
  logic [3:0] quarter_carry;
  logic       ok_quarter;

  always_ff @(posedge clk) begin
    for (int q = 0; q < 4; q++) begin
      logic [8:0] pair_low;
      logic [8:0] pair_high;
      pair_low = {1'b0, diff_bits[4*q]} + {1'b0, diff_bits[4*q+1]} + {8'd0, diff_sign[4*q]};
      pair_high = {1'b0, diff_bits[4*q+2]} + {1'b0, diff_bits[4*q+3]} + {8'd0, diff_sign[4*q+2]};
      quarter_sum[q] <= {1'b0, pair_low} + {1'b0, pair_high} + {9'd0, diff_sign[4*q+1]};
      quarter_carry[q] <= diff_sign[4*q+3];
    end
    ok_quarter <= ok_ad;
  end

  // Tree levels 3 and 4
  logic [11:0] row_sum;
  logic        row_carry;
  logic        ok_row;

  always_ff @(posedge clk) begin
    logic [10:0] half_low;
    logic [10:0] half_high;
    half_low = {1'b0, quarter_sum[0]} + {1'b0, quarter_sum[1]} + {10'd0, quarter_carry[0]};
    half_high = {1'b0, quarter_sum[2]} + {1'b0, quarter_sum[3]} + {10'd0, quarter_carry[1]};
    row_sum <= {1'b0, half_low} + {1'b0, half_high} + {11'd0, quarter_carry[2]};
    row_carry <= quarter_carry[3];
    ok_row <= ok_quarter;
  end

  // Accumulator over the rows of one candidate
  always_ff @(posedge clk) begin
    if (acc_load) begin
      if (acc_first) begin
        sad <= {4'd0, row_sum} + {15'd0, row_carry};
        ok <= ok_row;
      end else begin
        sad <= sad + {4'd0, row_sum} + {15'd0, row_carry};
        ok <= ok & ok_row;
      end
    end
  end

endmodule
