// Q16.16 solve of the 4x4 normal equations and the control-point update. We first scale the
// accumulators to 24 bits, then run a fixed schedule of ten divisions and 26 products over one
// divider and one three-stage 40 x 32-bit multiplier: elimination, back substitution, update.
// The schedule depends on no data, so the new control points are out 121 cycles after start,
// unless a pivot of 0 or less stops the solve earlier.
module me_affine_solve (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  input  logic                start,
  input  logic [13:0][35:0]   acc,
  input  logic signed [17:0]  v0_x,
  input  logic signed [17:0]  v0_y,
  input  logic signed [17:0]  v1_x,
  input  logic signed [17:0]  v1_y,

  output logic                done,
  output logic                singular,
  output logic signed [17:0]  new_v0_x,
  output logic signed [17:0]  new_v0_y,
  output logic signed [17:0]  new_v1_x,
  output logic signed [17:0]  new_v1_y
);

  // Accumulator order
  localparam int A00 = 0;
  localparam int A11 = 4;
  localparam int A22 = 7;
  localparam int A33 = 9;
  localparam int B0 = 10;

  // Working entries of M, and the back-substitution sums
  localparam logic [4:0] M00 = 5'd0;
  localparam logic [4:0] M01 = 5'd1;
  localparam logic [4:0] M02 = 5'd2;
  localparam logic [4:0] M03 = 5'd3;
  localparam logic [4:0] M04 = 5'd4;
  localparam logic [4:0] M11 = 5'd5;
  localparam logic [4:0] M12 = 5'd6;
  localparam logic [4:0] M13 = 5'd7;
  localparam logic [4:0] M14 = 5'd8;
  localparam logic [4:0] M21 = 5'd9;
  localparam logic [4:0] M22 = 5'd10;
  localparam logic [4:0] M23 = 5'd11;
  localparam logic [4:0] M24 = 5'd12;
  localparam logic [4:0] M31 = 5'd13;
  localparam logic [4:0] M32 = 5'd14;
  localparam logic [4:0] M33 = 5'd15;
  localparam logic [4:0] M34 = 5'd16;
  localparam logic [4:0] T0 = 5'd17;
  localparam logic [4:0] T1 = 5'd18;
  localparam logic [4:0] T2 = 5'd19;
  localparam int ENTRIES = 17;

  // Factor registers. Elimination factors share three of them over the levels.
  localparam logic [2:0] FA = 3'd0;
  localparam logic [2:0] FB = 3'd1;
  localparam logic [2:0] FC = 3'd2;
  localparam logic [2:0] Q3 = 3'd3;
  localparam logic [2:0] Q2 = 3'd4;
  localparam logic [2:0] Q1 = 3'd5;
  localparam logic [2:0] Q0 = 3'd6;

  localparam logic [6:0] LAST_TICK = 7'd120;

  typedef struct packed {
    logic       issue;
    logic [4:0] num;
    logic [1:0] pivot;
    logic [2:0] dest;
  } div_op_t;

  typedef struct packed {
    logic       issue;
    logic [4:0] x;
    logic [2:0] factor;
    logic [4:0] from;
    logic [4:0] dest;
  } mul_op_t;

  // Divisions, issued 10 cycles before their quotient is needed
  function automatic div_op_t div_schedule(input logic [6:0] tick);
    case (tick)
      7'd3:    return '{1'b1, M01, 2'd0, FA};
      7'd13:   return '{1'b1, M02, 2'd0, FB};
      7'd23:   return '{1'b1, M03, 2'd0, FC};
      7'd33:   return '{1'b1, M21, 2'd1, FA};
      7'd43:   return '{1'b1, M31, 2'd1, FB};
      7'd56:   return '{1'b1, M32, 2'd2, FA};
      7'd71:   return '{1'b1, M34, 2'd3, Q3};
      7'd84:   return '{1'b1, T2, 2'd2, Q2};
      7'd97:   return '{1'b1, T1, 2'd1, Q1};
      7'd110:  return '{1'b1, T0, 2'd0, Q0};
      default: return '0;
    endcase
  endfunction

  // Products: dest = from - rnd(x * factor, 16), three cycles from issue to write
  function automatic mul_op_t mul_schedule(input logic [6:0] tick);
    case (tick)
      7'd13:   return '{1'b1, M01, FA, M11, M11};
      7'd15:   return '{1'b1, M02, FA, M12, M12};
      7'd17:   return '{1'b1, M03, FA, M13, M13};
      7'd19:   return '{1'b1, M04, FA, M14, M14};
      7'd23:   return '{1'b1, M01, FB, M21, M21};
      7'd25:   return '{1'b1, M02, FB, M22, M22};
      7'd27:   return '{1'b1, M03, FB, M23, M23};
      7'd29:   return '{1'b1, M04, FB, M24, M24};
      7'd33:   return '{1'b1, M01, FC, M31, M31};
      7'd35:   return '{1'b1, M02, FC, M32, M32};
      7'd37:   return '{1'b1, M03, FC, M33, M33};
      7'd39:   return '{1'b1, M04, FC, M34, M34};
      7'd43:   return '{1'b1, M12, FA, M22, M22};
      7'd45:   return '{1'b1, M13, FA, M23, M23};
      7'd47:   return '{1'b1, M14, FA, M24, M24};
      7'd53:   return '{1'b1, M12, FB, M32, M32};
      7'd55:   return '{1'b1, M13, FB, M33, M33};
      7'd57:   return '{1'b1, M14, FB, M34, M34};
      7'd66:   return '{1'b1, M23, FA, M33, M33};
      7'd68:   return '{1'b1, M24, FA, M34, M34};
      7'd81:   return '{1'b1, M23, Q3, M24, T2};
      7'd83:   return '{1'b1, M13, Q3, M14, T1};
      7'd85:   return '{1'b1, M03, Q3, M04, T0};
      7'd94:   return '{1'b1, M12, Q2, T1, T1};
      7'd96:   return '{1'b1, M02, Q2, T0, T0};
      7'd107:  return '{1'b1, M01, Q1, T0, T0};
      default: return '0;
    endcase
  endfunction

  // Pivot tests, each in the cycle that issues the level's first division
  function automatic logic [2:0] pivot_check(input logic [6:0] tick);
    case (tick)
      7'd3:    return 3'b100;
      7'd33:   return 3'b101;
      7'd56:   return 3'b110;
      7'd71:   return 3'b111;
      default: return 3'b000;
    endcase
  endfunction

  // Scaling order: accumulator index and the entries it initialises
  function automatic logic [3:0] scale_source(input logic [3:0] step);
    case (step)
      4'd7:    return 4'd10;
      4'd8:    return 4'd11;
      4'd9:    return 4'd7;
      4'd10:   return 4'd8;
      4'd11:   return 4'd12;
      4'd12:   return 4'd9;
      default: return step;
    endcase
  endfunction

  function automatic logic [ENTRIES-1:0] scale_dest(input logic [3:0] step);
    logic [ENTRIES-1:0] mask;
    mask = '0;
    case (step)
      4'd0:    mask[M00] = 1'b1;
      4'd1:    mask[M01] = 1'b1;
      4'd2:    mask[M02] = 1'b1;
      4'd3:    mask[M03] = 1'b1;
      4'd4:    mask[M11] = 1'b1;
      4'd5:    mask[M12] = 1'b1;
      4'd6:    mask[M13] = 1'b1;
      4'd7:    mask[M04] = 1'b1;
      4'd8:    mask[M14] = 1'b1;
      4'd9:    mask[M22] = 1'b1;
      4'd10:   mask[M23] = 1'b1;
      4'd11:   mask[M24] = 1'b1;
      4'd12:   mask[M33] = 1'b1;
      default: mask[M34] = 1'b1;
    endcase
    mask[M21] = step == 4'd5;
    mask[M31] = step == 4'd6;
    mask[M32] = step == 4'd10;
    return mask;
  endfunction

  function automatic logic signed [17:0] clip18(input logic signed [26:0] value);
    if (value > 27'sd131071) begin
      return 18'sd131071;
    end
    if (value < -27'sd131072) begin
      return -18'sd131072;
    end
    return value[17:0];
  endfunction

  // Control. Operations are decoded two cycles ahead: their operands are fetched into registers in
  // the cycle before issue, so each multiplication and division starts from registers.
  logic       busy;
  logic [6:0] tick;
  logic [6:0] next_tick;
  logic       pivot_bad;
  logic       check;
  logic [2:0] next_check;
  mul_op_t    mul_fetch;
  logic       now_issue;
  logic [4:0] now_from;
  logic [4:0] now_dest;
  div_op_t    div_fetch;
  logic       div_issue;

  assign singular = check & pivot_bad;
  assign next_check = pivot_check(next_tick);
  assign done = busy & (singular | (tick == LAST_TICK));
  assign next_tick = start ? 7'd0 : tick + 7'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      tick <= 7'd0;
      check <= 1'b0;
      mul_fetch <= '0;
      now_issue <= 1'b0;
      now_from <= '0;
      now_dest <= '0;
      div_fetch <= '0;
      div_issue <= 1'b0;
    end else begin
      if (start) begin
        busy <= 1'b1;
      end else if (done) begin
        busy <= 1'b0;
      end
      if (start | busy) begin
        tick <= next_tick;
      end
      if (start | busy & !done) begin
        check <= next_check[2];
        mul_fetch <= mul_schedule(next_tick + 7'd1);
        now_issue <= mul_fetch.issue;
        now_from <= mul_fetch.from;
        now_dest <= mul_fetch.dest;
        div_fetch <= div_schedule(next_tick + 7'd1);
        div_issue <= div_fetch.issue;
      end else begin
        check <= 1'b0;
        mul_fetch <= '0;
        now_issue <= 1'b0;
        div_fetch <= '0;
        div_issue <= 1'b0;
      end
    end
  end

  logic sclk;

  me_clock_gate u_gate (
    .clk         (clk),
    .enable      (start | busy),
    .test_enable (scan_en),
    .gclk        (sclk)
  );

  // Scale: s = max(0, bitlen(m) - 24), where m is the largest |A| or |B|. |A[k][l]| never exceeds
  // the larger of A[k][k] and A[l][l], so the diagonal and B are enough.
  logic [35:0]        magnitudes;
  logic [3:0]         scale;
  logic [3:0]         scale_step;
  logic signed [39:0] scaled;

  logic [ENTRIES-1:0] scale_mask;
  logic [15:0][35:0]  acc_padded;

  assign scale_step = 4'(tick - 7'd1);
  assign scale_mask = (busy & (tick >= 7'd1) & (tick < 7'd15)) ? scale_dest(scale_step) : '0;

  always_ff @(posedge sclk) begin
    logic [35:0] any;
    logic [5:0]  length;
    any = acc[A00] | acc[A11] | acc[A22] | acc[A33];
    for (int k = 0; k < 4; k++) begin
      logic signed [35:0] b;
      b = $signed(acc[B0 + k]);
      any = any | 36'(b < 0 ? -b : b);
    end
    if (start) begin
      magnitudes <= any;
    end
    length = 6'd0;
    for (int b = 0; b < 36; b++) begin
      if (magnitudes[b]) begin
        length = 6'(b + 1);
      end
    end
    if (tick == 7'd0) begin
      scale <= (length > 6'd24) ? 4'(length - 6'd24) : 4'd0;
    end
  end

  // Padded to 16 words, so that every scale step reads a defined word
  assign acc_padded = {72'd0, acc};

  // rnd_shift(v, s) = (v + 2^(s-1) - (v < 0)) >>> s for s > 0
  always_comb begin
    logic signed [35:0] value;
    logic signed [36:0] rounded;
    value = $signed(acc_padded[scale_source(scale_step)]);
    if (scale == 4'd0) begin
      rounded = 37'(value);
    end else begin
      rounded = 37'(value) + (37'sd1 <<< (scale - 4'd1)) - $signed({36'd0, value[35]});
    end
    scaled = 40'(rounded >>> scale);
  end

  // Products, in three steps from the operand registers: four 40 x 8-bit partial products of the
  // magnitudes, their sum with the rounding, and the subtraction with the sign of x k applied.
  // A factor that the divider finishes in the fetch cycle is taken from its output.
  logic               high_issue;
  logic [4:0]         high_from;
  logic [4:0]         high_dest;
  logic               sub_issue;
  logic [4:0]         sub_dest;
  logic [39:0]        mul_x;
  logic [31:0]        mul_k;
  logic               mul_negative;
  logic [47:0]        piece [4];
  logic               piece_negative;
  logic [39:0]        partial;
  logic [55:0]        product;
  logic               sub_negative;
  logic signed [57:0] minuend;
  logic signed [58:0] difference;
  logic signed [57:0] mul_result;

  always_ff @(posedge clk) begin
    if (rst) begin
      high_issue <= 1'b0;
      high_from <= '0;
      high_dest <= '0;
      sub_issue <= 1'b0;
      sub_dest <= '0;
    end else begin
      high_issue <= now_issue;
      high_from <= now_from;
      high_dest <= now_dest;
      sub_issue <= high_issue;
      sub_dest <= high_dest;
    end
  end

  // Working registers and the divider result
  logic signed [39:0] entry [ENTRIES];
  logic signed [57:0] sum [3];
  logic signed [31:0] factor [7];
  logic [2:0]         div_dest;
  logic               div_finish;
  logic signed [31:0] quotient;

  // Operand reads by compare. An index past the last entry then reads 0 in every tool, where an
  // indexed read would give whatever value each tool picks.
  logic signed [39:0] check_pivot;
  logic signed [39:0] fetch_x;
  logic signed [31:0] fetch_k;
  logic signed [57:0] high_operand;
  logic signed [57:0] div_operand;
  logic signed [39:0] div_pivot;
  logic               div_scaled;

  always_comb begin
    check_pivot = '0;
    fetch_x = '0;
    high_operand = '0;
    div_operand = '0;
    div_pivot = '0;
    div_scaled = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      if ({next_check[1:0], 2'b00} + {3'b000, next_check[1:0]} == 5'(e)) begin
        check_pivot = entry[e];
      end
      if (mul_fetch.x == 5'(e)) begin
        fetch_x = entry[e];
      end
      if (high_from == 5'(e)) begin
        high_operand = {{18{entry[e][39]}}, entry[e]};
      end
      if (div_fetch.num == 5'(e)) begin
        div_operand = {{18{entry[e][39]}}, entry[e]};
        div_scaled = scale_mask[e];
      end
      if ({div_fetch.pivot, 2'b00} + {3'b000, div_fetch.pivot} == 5'(e)) begin
        div_pivot = entry[e];
      end
    end
    for (int k = 0; k < 3; k++) begin
      if (high_from == T0 + 5'(k)) begin
        high_operand = sum[k];
      end
      if (div_fetch.num == T0 + 5'(k)) begin
        div_operand = sum[k];
      end
    end
  end

  always_comb begin
    fetch_k = '0;
    for (int f = 0; f < 7; f++) begin
      if (mul_fetch.factor == 3'(f)) begin
        fetch_k = factor[f];
      end
    end
    if (div_finish & (div_dest == mul_fetch.factor)) begin
      fetch_k = quotient;
    end
  end

  // The pivot is final at least a cycle before its test, so the test reads it a cycle ahead
  always_ff @(posedge sclk) begin
    pivot_bad <= check_pivot <= 40'sd0;
  end

  // rnd_shift(x k, 16) = sign(x k) ((|x| |k| + 2^15) >> 16), where the low 16 bits of |k| give
  // the rounded carry into the high ones.
  always_ff @(posedge sclk) begin
    if (mul_fetch.issue) begin
      mul_x <= fetch_x[39] ? 40'(-fetch_x) : 40'(fetch_x);
      mul_k <= fetch_k[31] ? 32'(-fetch_k) : 32'(fetch_k);
      mul_negative <= fetch_x[39] ^ fetch_k[31];
    end
    if (now_issue) begin
      for (int j = 0; j < 4; j++) begin
        piece[j] <= 48'(mul_x) * 48'(mul_k[8*j +: 8]);
      end
      piece_negative <= mul_negative;
    end
    if (high_issue) begin
      partial <= 40'((56'(piece[0]) + (56'(piece[1]) << 8) + 56'd32768) >> 16);
      product <= 56'(piece[2]) + (56'(piece[3]) << 8);
      sub_negative <= piece_negative;
      minuend <= high_operand;
    end
  end

  always_comb begin
    logic [56:0] magnitude;
    magnitude = 57'(product) + 57'(partial);
    if (sub_negative) begin
      difference = 59'(minuend) + 59'(magnitude);
    end else begin
      difference = 59'(minuend) - 59'(magnitude);
    end
    if (sub_dest >= T0) begin
      mul_result = 58'(difference);
    end else if (difference > 59'sh7f_ffff_ffff) begin
      mul_result = 58'sh7f_ffff_ffff;
    end else if (difference < -59'sh80_0000_0000) begin
      mul_result = -58'sh80_0000_0000;
    end else begin
      mul_result = 58'(difference);
    end
  end

  // Divider. The dividend is fetched in the cycle before issue, from the product or scaled value
  // that is being written then if it is the one.
  logic signed [57:0] div_num;
  logic [39:0]        div_den;
  logic [43:0]        div_den_3;

  always_ff @(posedge sclk) begin
    if (div_fetch.issue) begin
      if (sub_issue & (sub_dest == div_fetch.num)) begin
        div_num <= mul_result;
      end else if (div_scaled) begin
        div_num <= {{18{scaled[39]}}, scaled};
      end else begin
        div_num <= div_operand;
      end
      div_den <= div_pivot;
      div_den_3 <= {{4{div_pivot[39]}}, div_pivot} * 44'd3;
      div_dest <= div_fetch.dest;
    end
  end

  me_affine_div u_div (
    .clk       (clk),
    .rst       (rst),
    .dclk      (sclk),
    .load      (div_issue),
    .dividend  (div_num),
    .divisor   (div_den),
    .divisor_3 (div_den_3),
    .finish    (div_finish),
    .quotient  (quotient)
  );

  always_ff @(posedge sclk) begin
    if (div_finish) begin
      factor[div_dest] <= quotient;
    end
  end

  // Writes to M and to the sums
  always_ff @(posedge sclk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (scale_mask[e]) begin
        entry[e] <= scaled;
      end else if (sub_issue & (sub_dest == 5'(e))) begin
        entry[e] <= 40'(mul_result);
      end
    end
    for (int k = 0; k < 3; k++) begin
      if (sub_issue & (sub_dest == T0 + 5'(k))) begin
        sum[k] <= mul_result;
      end
    end
  end

  // Update: dv0 = rnd(q0, 11), dv1 = rnd(q0 + 16 q2, 11), likewise in y
  logic signed [25:0] delta [4];

  always_ff @(posedge sclk) begin
    logic signed [36:0] total [4];
    total[0] = 37'(quotient);
    total[1] = 37'(factor[Q1]);
    total[2] = 37'(quotient) + (37'(factor[Q2]) <<< 4);
    total[3] = 37'(factor[Q1]) + (37'(factor[Q3]) <<< 4);
    if (div_finish & (div_dest == Q0)) begin
      for (int k = 0; k < 4; k++) begin
        delta[k] <= 26'((total[k] + 37'sd1024 - $signed({36'd0, total[k][36]})) >>> 11);
      end
    end
  end

  assign new_v0_x = clip18(27'(v0_x) + 27'(delta[0]));
  assign new_v0_y = clip18(27'(v0_y) + 27'(delta[1]));
  assign new_v1_x = clip18(27'(v1_x) + 27'(delta[2]));
  assign new_v1_y = clip18(27'(v1_y) + 27'(delta[3]));

endmodule
