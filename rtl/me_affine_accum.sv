// SAD and gradient normal equations of one predicted affine set. Prediction rows enter a delay line
// in arrival order, and each row is processed as the row 13 places behind it arrives, which brings
// every neighbour of its four samples to a fixed tap. Per row we form the products of the gradients
// and the error, sum them over the four lanes, weight the sums by the row's position and add them
// into the 14 accumulators. After the last row the line shifts on its own to drain.
module me_affine_accum (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  input  logic                 start,
  input  logic                 pred_valid,
  input  logic [31:0]          pred_data,
  input  logic [2047:0]        src_cu,

  output logic                 sad_done,
  output logic [15:0]          sad,
  output logic                 acc_done,
  output logic [13:0][35:0]    acc
);

  localparam int LAG = 13;
  localparam int LINE = 2 * LAG;
  localparam int SHIFTS = 64 + LAG;

  // Stream control
  logic       busy;
  logic [6:0] arrivals;
  logic [6:0] shifts;
  logic       shift;
  logic       arrived;

  assign shift = pred_valid | ((arrivals == 7'd64) & (shifts != 7'(SHIFTS)) & busy);

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      arrivals <= 7'd0;
      shifts <= 7'd0;
      arrived <= 1'b0;
    end else begin
      arrived <= pred_valid;
      if (start) begin
        busy <= 1'b1;
        arrivals <= 7'd0;
        shifts <= 7'd0;
      end else begin
        if (acc_done) begin
          busy <= 1'b0;
        end
        if (pred_valid) begin
          arrivals <= arrivals + 7'd1;
        end
        if (shift) begin
          shifts <= shifts + 7'd1;
        end
      end
    end
  end

  // Clock gates: the line moves only on a shift, the rest runs while a set is in flight
  logic line_clk;
  logic bank_clk;

  me_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (shift),
    .test_enable (scan_en),
    .gclk        (line_clk)
  );

  me_clock_gate u_bank_gate (
    .clk         (clk),
    .enable      (start | busy),
    .test_enable (scan_en),
    .gclk        (bank_clk)
  );

  // Source row of the arriving beat: beat 16 sy + 4 sx + r holds CU row 4 sy + r, columns 4 sx to 4 sx + 3
  logic [5:0]  src_word;
  logic [31:0] src_row;
  logic [35:0] error_row;

  assign src_word = {arrivals[5:4], arrivals[1:0], arrivals[3:2]};
  assign src_row = src_cu[32*src_word +: 32];

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      error_row[9*c +: 9] = {1'b0, src_row[8*c +: 8]} - {1'b0, pred_data[8*c +: 8]};
    end
  end

  // Delay line of predicted rows and of their errors
  logic [31:0] line [LINE];
  logic [35:0] error_line [LAG];

  always_ff @(posedge line_clk) begin
    line[0] <= pred_data;
    error_line[0] <= error_row;
    for (int k = 1; k < LINE; k++) begin
      line[k] <= line[k-1];
    end
    for (int k = 1; k < LAG; k++) begin
      error_line[k] <= error_line[k-1];
    end
  end

  // SAD of the newest row
  logic [9:0] sad_part;
  logic       sad_part_valid;
  logic       sad_part_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      sad_part_valid <= 1'b0;
      sad_part_last <= 1'b0;
      sad_done <= 1'b0;
    end else begin
      sad_part_valid <= arrived;
      sad_part_last <= arrived & (arrivals == 7'd64);
      sad_done <= sad_part_last;
    end
  end

  always_ff @(posedge bank_clk) begin
    logic [9:0] part;
    part = '0;
    for (int c = 0; c < 4; c++) begin
      logic signed [8:0] error;
      error = $signed(error_line[0][9*c +: 9]);
      part = part + 10'(error < 0 ? -error : error);
    end
    sad_part <= part;
    if (start) begin
      sad <= '0;
    end else if (sad_part_valid) begin
      sad <= sad + 16'(sad_part);
    end
  end

  // Tap: in the cycle of a shift, the row LAG places ahead of the incoming one sits at LAG - 1.
  // On a drain shift the incoming row is not real, and no row that reads it is processed.
  logic       tap_valid;
  logic [5:0] tap_beat;

  assign tap_valid = shift & (shifts >= 7'(LAG));
  assign tap_beat = 6'(shifts - 7'(LAG));

  // Stage valid flags and the last-row mark
  logic [6:0] stage_valid;
  logic [6:0] stage_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
      stage_last <= '0;
      acc_done <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[5:0], tap_valid};
      stage_last <= {stage_last[5:0], tap_valid & (tap_beat == 6'd63)};
      acc_done <= stage_valid[6] & stage_last[6];
    end
  end

  // Stage G: gradients and errors of the four lanes. Neighbours outside the CU repeat the sample itself.
  logic signed [8:0] grad_x [4];
  logic signed [8:0] grad_y [4];
  logic signed [8:0] error_g [4];
  logic [1:0]        column_g;
  logic [3:0]        row_g;

  always_ff @(posedge bank_clk) begin
    logic [1:0]  sy;
    logic [1:0]  sx;
    logic [1:0]  r;
    logic [31:0] up;
    logic [31:0] down;
    logic [7:0]  left_edge;
    logic [7:0]  right_edge;
    sy = tap_beat[5:4];
    sx = tap_beat[3:2];
    r = tap_beat[1:0];
    up = (r != 2'd0) ? line[LAG] : ((sy != 2'd0) ? line[2 * LAG - 1] : line[LAG - 1]);
    down = (r != 2'd3) ? line[LAG - 2] : ((sy != 2'd3) ? pred_data : line[LAG - 1]);
    left_edge = (sx != 2'd0) ? line[LAG + 3][31:24] : line[LAG - 1][7:0];
    right_edge = (sx != 2'd3) ? line[LAG - 5][7:0] : line[LAG - 1][31:24];
    for (int c = 0; c < 4; c++) begin
      logic [7:0] left;
      logic [7:0] right;
      left = (c == 0) ? left_edge : line[LAG - 1][8*(c-1) +: 8];
      right = (c == 3) ? right_edge : line[LAG - 1][8*(c+1) +: 8];
      grad_x[c] <= $signed({1'b0, right}) - $signed({1'b0, left});
      grad_y[c] <= $signed({1'b0, down[8*c +: 8]}) - $signed({1'b0, up[8*c +: 8]});
      error_g[c] <= $signed(error_line[LAG - 1][9*c +: 9]);
    end
    column_g <= sx;
    row_g <= {sy, r};
  end

  // Stages M1 and M2: per-lane products, split at bit 4 of the second factor
  logic signed [12:0] low [5][4];
  logic signed [13:0] high [5][4];
  logic [1:0]         column_p;
  logic [3:0]         row_p;
  logic signed [16:0] product [5][4];
  logic [1:0]         column_m;
  logic [3:0]         row_m;

  always_ff @(posedge bank_clk) begin
    for (int c = 0; c < 4; c++) begin
      logic signed [8:0] first [5];
      logic signed [8:0] second [5];
      first = '{grad_x[c], grad_x[c], grad_y[c], grad_x[c], grad_y[c]};
      second = '{grad_x[c], grad_y[c], grad_y[c], error_g[c], error_g[c]};
      for (int b = 0; b < 5; b++) begin
        low[b][c] <= 13'(first[b]) * $signed({9'd0, second[b][3:0]});
        high[b][c] <= 14'(first[b]) * 14'($signed(second[b][8:4]));
      end
    end
    column_p <= column_g;
    row_p <= row_g;
  end

  always_ff @(posedge bank_clk) begin
    for (int b = 0; b < 5; b++) begin
      for (int c = 0; c < 4; c++) begin
        product[b][c] <= 17'(low[b][c]) + (17'(high[b][c]) <<< 4);
      end
    end
    column_m <= column_p;
    row_m <= row_p;
  end

  // Stage T: lane sums weighted by lane 1, c and c^2, for the bases gx^2, gx gy, gy^2, gx e and gy e
  localparam int BASES = 5;

  logic signed [21:0] lane [BASES][4];
  logic signed [21:0] sum0 [BASES];
  logic signed [21:0] sum1 [BASES];
  logic signed [21:0] sum2 [3];
  logic signed [5:0] weight_x;
  logic signed [5:0] weight_y;
  logic signed [9:0] weight_xx;
  logic signed [9:0] weight_xy;
  logic signed [9:0] weight_yy;

  always_comb begin
    for (int b = 0; b < BASES; b++) begin
      for (int c = 0; c < 4; c++) begin
        lane[b][c] = 22'(product[b][c]);
      end
    end
  end

  always_ff @(posedge bank_clk) begin
    for (int b = 0; b < BASES; b++) begin
      sum0[b] <= lane[b][0] + lane[b][1] + lane[b][2] + lane[b][3];
      sum1[b] <= lane[b][1] + (lane[b][2] <<< 1) + lane[b][3] * 22'sd3;
    end
    for (int b = 0; b < 3; b++) begin
      sum2[b] <= lane[b][1] + (lane[b][2] <<< 2) + lane[b][3] * 22'sd9;
    end
    weight_x <= $signed({2'b00, column_m, 2'b00});
    weight_y <= $signed({2'b00, row_m});
    weight_xx <= $signed(10'({column_m, 2'b00}) * 10'({column_m, 2'b00}));
    weight_xy <= $signed(10'({column_m, 2'b00}) * 10'(row_m));
    weight_yy <= $signed(10'(row_m) * 10'(row_m));
  end

  // Stage W1: the lane sums times the position weights
  logic signed [21:0] pass0 [BASES];
  logic signed [21:0] pass1 [BASES];
  logic signed [21:0] pass2 [3];
  logic signed [27:0] by_x [BASES];
  logic signed [27:0] by_y [BASES];
  logic signed [27:0] by_xx [3];
  logic signed [27:0] by_xy [3];
  logic signed [27:0] by_yy [3];
  logic signed [27:0] first_by_x [3];
  logic signed [27:0] first_by_y [3];

  always_ff @(posedge bank_clk) begin
    for (int b = 0; b < BASES; b++) begin
      pass0[b] <= sum0[b];
      pass1[b] <= sum1[b];
      by_x[b] <= 28'(sum0[b]) * 28'(weight_x);
      by_y[b] <= 28'(sum0[b]) * 28'(weight_y);
    end
    for (int b = 0; b < 3; b++) begin
      pass2[b] <= sum2[b];
      by_xx[b] <= 28'(sum0[b]) * 28'(weight_xx);
      by_xy[b] <= 28'(sum0[b]) * 28'(weight_xy);
      by_yy[b] <= 28'(sum0[b]) * 28'(weight_yy);
      first_by_x[b] <= 28'(sum1[b]) * 28'(weight_x <<< 1);
      first_by_y[b] <= 28'(sum1[b]) * 28'(weight_y);
    end
  end

  // Stage W2: moments of each base over x = 4 sx + c and y
  logic signed [29:0] mom_0 [BASES];
  logic signed [29:0] mom_x [BASES];
  logic signed [29:0] mom_y [BASES];
  logic signed [29:0] mom_xx [3];
  logic signed [29:0] mom_xy [3];
  logic signed [29:0] mom_yy [3];

  always_ff @(posedge bank_clk) begin
    for (int b = 0; b < BASES; b++) begin
      mom_0[b] <= 30'(pass0[b]);
      mom_x[b] <= 30'(by_x[b]) + 30'(pass1[b]);
      mom_y[b] <= 30'(by_y[b]);
    end
    for (int b = 0; b < 3; b++) begin
      mom_xx[b] <= 30'(by_xx[b]) + 30'(first_by_x[b]) + 30'(pass2[b]);
      mom_xy[b] <= 30'(by_xy[b]) + 30'(first_by_y[b]);
      mom_yy[b] <= 30'(by_yy[b]);
    end
  end

  // Stage W3: increments of A and B
  logic signed [29:0] delta [14];

  always_ff @(posedge bank_clk) begin
    delta[0] <= mom_0[0];
    delta[1] <= mom_0[1];
    delta[2] <= mom_x[0] + mom_y[1];
    delta[3] <= mom_x[1] - mom_y[0];
    delta[4] <= mom_0[2];
    delta[5] <= mom_x[1] + mom_y[2];
    delta[6] <= mom_x[2] - mom_y[1];
    delta[7] <= mom_xx[0] + (mom_xy[1] <<< 1) + mom_yy[2];
    delta[8] <= mom_xx[1] - mom_yy[1] + mom_xy[2] - mom_xy[0];
    delta[9] <= mom_xx[2] - (mom_xy[1] <<< 1) + mom_yy[0];
    delta[10] <= mom_0[3];
    delta[11] <= mom_0[4];
    delta[12] <= mom_x[3] + mom_y[4];
    delta[13] <= mom_x[4] - mom_y[3];
  end

  // Stage A: accumulators
  always_ff @(posedge bank_clk) begin
    for (int k = 0; k < 14; k++) begin
      if (start) begin
        acc[k] <= '0;
      end else if (stage_valid[6]) begin
        acc[k] <= acc[k] + 36'(delta[k]);
      end
    end
  end

endmodule
