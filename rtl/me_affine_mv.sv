// Subblock MVs and clean-area verdict of one affine control-point set. We derive the MVs of one
// subblock row (four subblocks) a cycle, turn them into sample positions and check each footprint
// against the window and our own copy of the band extents, which we keep as two flags per band.
// A set past the spread bound of H.266 8.5.5.9 (fallback mode) gives every subblock the MV at the CU
// centre (8, 8). The verdict is out eight cycles after start, and the positions stay registered for
// the interpolator.
module me_affine_mv (
  input  logic                clk,
  input  logic                rst,

  // Search constants, captured at load
  input  logic                load,
  input  logic [191:0]        band_f,
  input  logic signed [13:0]  win_x0,
  input  logic signed [13:0]  win_y0,
  input  logic [11:0]         cu_x,
  input  logic [11:0]         cu_y,
  input  logic                clamp,

  // Control points, valid in the start cycle
  input  logic                start,
  input  logic signed [17:0]  v0_x,
  input  logic signed [17:0]  v0_y,
  input  logic signed [17:0]  v1_x,
  input  logic signed [17:0]  v1_y,

  output logic                verdict_done,
  output logic                verdict_ok,
  output logic [255:0]        sb_xi,
  output logic [255:0]        sb_yi,
  output logic [63:0]         sb_fx,
  output logic [63:0]         sb_fy
);

  // Round half toward zero by 2^7 and clip to 18 bits. The argument is the MV sum divided by 16 plus
  // 4, so rounding only has to take 1 back on a tie at or above 0. The whole samples of the MV are
  // returned as whole - 1 + carry, which lets the position adds (offsets less 1) take the rounding
  // as their carry-in.
  typedef struct packed {
    logic signed [15:0] whole;
    logic               carry;
    logic [3:0]         frac;
  } mv_parts_t;

  function automatic mv_parts_t round_clip(input logic signed [24:0] sum);
    logic signed [21:0] eighth;
    logic               tie;
    eighth = 22'(sum >>> 3);
    tie = (sum[2:0] == 3'd0) & !sum[24] & (eighth != 22'sd0);
    if ((eighth > 22'sd131072) | ((eighth == 22'sd131072) & !tie)) begin
      return '{16'sd8191, 1'b1, 4'd15};
    end
    if ((eighth < -22'sd131072) | ((eighth == -22'sd131072) & tie)) begin
      return '{-16'sd8192, 1'b1, 4'd0};
    end
    return '{16'(eighth >>> 4), !(tie & (eighth[3:0] == 4'd0)), eighth[3:0] - 4'(tie)};
  endfunction

  // Band flags and per-CU offsets less 1, in the two cycles after load
  logic                load_late;
  logic signed [13:0]  origin_x;
  logic signed [13:0]  origin_y;
  logic [15:0]         band_dead;
  logic [15:0]         band_wide;
  logic signed [13:0]  col_base [4];
  logic signed [13:0]  row_base [4];
  logic signed [15:0]  col_rel [4];
  logic signed [15:0]  row_rel [4];

  always_ff @(posedge clk) begin
    if (rst) begin
      load_late <= 1'b0;
    end else begin
      load_late <= load;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      origin_x <= win_x0;
      origin_y <= win_y0;
      for (int s = 0; s < 4; s++) begin
        col_base[s] <= $signed({2'b00, cu_x}) + 14'(4 * s) - 14'sd1;
        row_base[s] <= $signed({2'b00, cu_y}) + 14'(4 * s) - 14'sd1;
      end
    end
    if (load_late) begin
      for (int k = 0; k < 16; k++) begin
        logic signed [14:0] extent;
        extent = $signed({3'b000, band_f[12*k +: 12]});
        band_dead[k] <= clamp & ((extent == 15'sd0) | (extent <= 15'(origin_x)));
        band_wide[k] <= !clamp | (extent >= 15'(origin_x) + 15'sd129);
      end
      for (int s = 0; s < 4; s++) begin
        col_rel[s] <= 16'(col_base[s]) - 16'(origin_x);
        row_rel[s] <= 16'(row_base[s]) - 16'(origin_y);
      end
    end
  end

  // Row sequence
  logic [2:0] row_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      row_count <= 3'd4;
    end else if (start) begin
      row_count <= 3'd0;
    end else if (row_count != 3'd4) begin
      row_count <= row_count + 3'd1;
    end
  end

  // Set constants: MV sums of subblock (0, 0) divided by 16, plus 4, and the steps between subblocks
  logic signed [18:0] diff_x;
  logic signed [18:0] diff_y;
  logic signed [24:0] base_x;
  logic signed [24:0] base_y;
  logic signed [24:0] step_x;
  logic signed [24:0] step_y;
  logic signed [24:0] step3_x;
  logic signed [24:0] step3_y;

  assign diff_x = 19'(v1_x) - 19'(v0_x);
  assign diff_y = 19'(v1_y) - 19'(v0_y);

  // Fallback test of 8.5.5.9 for uni-prediction. With W = 16 both of its products equal
  // (9 + (|dx + 256| >> 6)) x (9 + (|dy| >> 6)), for dx, dy the control-point differences, and the
  // set falls back when that exceeds 165. Each factor is taken up to 19, which already exceeds it.
  logic signed [19:0] spread_x;
  logic [19:0]        span_x;
  logic [18:0]        span_y;
  logic [4:0]         factor_x;
  logic [4:0]         factor_y;
  logic               fallback_now;
  logic               fallback;
  logic signed [24:0] centre_x;
  logic signed [24:0] centre_y;

  always_comb begin
    spread_x = 20'(diff_x) + 20'sd256;
    span_x = spread_x[19] ? 20'(-spread_x) : 20'(spread_x);
    span_y = diff_y[18] ? 19'(-diff_y) : 19'(diff_y);
    factor_x = (span_x >= 20'd640) ? 5'd19 : 5'd9 + 5'(span_x >> 6);
    factor_y = (span_y >= 19'd640) ? 5'd19 : 5'd9 + 5'(span_y >> 6);
    fallback_now = 10'(factor_x) * 10'(factor_y) > 10'd165;
  end

  // The centre MV sums, divided by 16 and plus 4 as the base: (8, 8) takes four subblock steps
  always_ff @(posedge clk) begin
    if (start) begin
      fallback <= fallback_now;
      centre_x <= (25'(v0_x) <<< 3) + ((25'(diff_x) - 25'(diff_y)) <<< 2) + 25'sd4;
      centre_y <= (25'(v0_y) <<< 3) + ((25'(diff_y) + 25'(diff_x)) <<< 2) + 25'sd4;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      base_x <= (25'(v0_x) <<< 3) + 25'(diff_x) - 25'(diff_y) + 25'sd4;
      base_y <= (25'(v0_y) <<< 3) + 25'(diff_y) + 25'(diff_x) + 25'sd4;
      step_x <= 25'(diff_x) <<< 1;
      step_y <= 25'(diff_y) <<< 1;
      step3_x <= 25'(diff_x) * 25'sd6;
      step3_y <= 25'(diff_y) * 25'sd6;
    end else if (row_count < 3'd3) begin
      base_x <= base_x - step_y;
      base_y <= base_y + step_x;
    end
  end

  // Stage 1: MV sums of one subblock row
  logic               sum_valid;
  logic [1:0]         sum_row;
  logic signed [24:0] sum_x [4];
  logic signed [24:0] sum_y [4];

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= row_count < 3'd4;
    end
  end

  always_ff @(posedge clk) begin
    sum_row <= row_count[1:0];
    sum_x[0] <= fallback ? centre_x : base_x;
    sum_y[0] <= fallback ? centre_y : base_y;
    sum_x[1] <= fallback ? centre_x : base_x + step_x;
    sum_y[1] <= fallback ? centre_y : base_y + step_y;
    sum_x[2] <= fallback ? centre_x : base_x + (step_x <<< 1);
    sum_y[2] <= fallback ? centre_y : base_y + (step_y <<< 1);
    sum_x[3] <= fallback ? centre_x : base_x + step3_x;
    sum_y[3] <= fallback ? centre_y : base_y + step3_y;
  end

  // Stage 2: rounded MVs, positions and positions relative to the window
  logic               pos_valid;
  logic [1:0]         pos_row;
  logic signed [15:0] rel_x [4];
  logic signed [15:0] rel_y [4];
  logic [3:0]         frac_x;
  logic [3:0]         frac_y;

  always_ff @(posedge clk) begin
    if (rst) begin
      pos_valid <= 1'b0;
    end else begin
      pos_valid <= sum_valid;
    end
  end

  mv_parts_t mv_x [4];
  mv_parts_t mv_y [4];

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      mv_x[s] = round_clip(sum_x[s]);
      mv_y[s] = round_clip(sum_y[s]);
    end
  end

  always_ff @(posedge clk) begin
    pos_row <= sum_row;
    for (int s = 0; s < 4; s++) begin
      rel_x[s] <= col_rel[s] + mv_x[s].whole + 16'(mv_x[s].carry);
      rel_y[s] <= row_rel[sum_row] + mv_y[s].whole + 16'(mv_y[s].carry);
      frac_x[s] <= mv_x[s].frac != 4'd0;
      frac_y[s] <= mv_y[s].frac != 4'd0;
    end
  end

  // Each subblock gets its own write enable. A write through a variable part-select kept only
  // entry 0 in one front end's reading.
  always_ff @(posedge clk) begin
    for (int n = 0; n < 16; n++) begin
      if (sum_valid & (sum_row == 2'(n / 4))) begin
        sb_xi[16*n +: 16] <= 16'(col_base[n % 4]) + mv_x[n % 4].whole + 16'(mv_x[n % 4].carry);
        sb_yi[16*n +: 16] <= 16'(row_base[n / 4]) + mv_y[n % 4].whole + 16'(mv_y[n % 4].carry);
        sb_fx[4*n +: 4] <= mv_x[n % 4].frac;
        sb_fy[4*n +: 4] <= mv_y[n % 4].frac;
      end
    end
  end

  // Stage 3: window tests and the band range of each footprint
  logic       test_valid;
  logic [1:0] test_row;
  logic [3:0] left_ok;
  logic [3:0] right_over;
  logic [3:0] rows_ok;
  logic [3:0] band_top [4];
  logic [3:0] band_bottom [4];

  always_ff @(posedge clk) begin
    if (rst) begin
      test_valid <= 1'b0;
    end else begin
      test_valid <= pos_valid;
    end
  end

  always_ff @(posedge clk) begin
    test_row <= pos_row;
    for (int s = 0; s < 4; s++) begin
      left_ok[s] <= rel_x[s] >= (frac_x[s] ? 16'sd2 : 16'sd0);
      right_over[s] <= rel_x[s] > (frac_x[s] ? 16'sd121 : 16'sd124);
      rows_ok[s] <= (rel_y[s] >= (frac_y[s] ? 16'sd2 : 16'sd0)) & (rel_y[s] <= (frac_y[s] ? 16'sd57 : 16'sd60));
      band_top[s] <= 4'((rel_y[s][5:0] - (frac_y[s] ? 6'd2 : 6'd0)) >> 2);
      band_bottom[s] <= 4'((rel_y[s][5:0] + (frac_y[s] ? 6'd6 : 6'd3)) >> 2);
    end
  end

  // Stage 4: band flags over each footprint, collected over the four rows
  logic [3:0] subblock_bad;
  logic       row_bad;
  logic       set_bad;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      logic [15:0] in_range;
      for (int k = 0; k < 16; k++) begin
        in_range[k] = (4'(k) >= band_top[s]) & (4'(k) <= band_bottom[s]);
      end
      subblock_bad[s] = !left_ok[s] | !rows_ok[s] | (|(in_range & band_dead)) | (right_over[s] & (|(in_range & band_wide)));
    end
    row_bad = |subblock_bad;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      set_bad <= 1'b0;
      verdict_done <= 1'b0;
      verdict_ok <= 1'b0;
    end else begin
      verdict_done <= test_valid & (test_row == 2'd3);
      if (test_valid) begin
        set_bad <= (test_row != 2'd0) & set_bad | row_bad;
      end
      if (test_valid & (test_row == 2'd3)) begin
        verdict_ok <= !(set_bad | row_bad);
      end
    end
  end

endmodule
