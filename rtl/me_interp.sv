// Interpolator. Each returned window row is filtered horizontally (16 outputs of the 8-tap luma filter
// for a fractional candidate, or 4 outputs of the 6-tap affine filter for a subblock) into a row of
// intermediate values. The last eight such rows are kept, and once a candidate or subblock has read
// enough rows, the vertical filter and the uni-prediction rounding give one predicted row a cycle.
// The sequencer mirrors phase 12 into phase 4, so the luma filters only need phases 0, 4 and 8.
module me_interp
  import me_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic interp_enable,

  // Rows from the fetcher
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         span_valid,
  input  logic [255:0] span,
  input  span_tag_t    span_tag,
  input  span_tag_t    span_tag_early,
  /* verilator lint_on UNUSEDSIGNAL */

  // Fractional rows to the SAD array
  output logic         interp_valid,
  output logic [127:0] interp_row,
  output span_tag_t    interp_tag,
  output span_tag_t    interp_tag_early,

  // Subblock rows to the affine unit
  output logic         pred_valid,
  output logic [3:0]   pred_sb,
  output logic [1:0]   pred_row,
  output logic [31:0]  pred_data
);

  logic gclk;

  me_clock_gate u_gate (
    .clk         (clk),
    .enable      (interp_enable),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // Filter choice of one row
  typedef struct packed {
    logic       affine;
    logic       half;
    logic       copy;
    logic [1:0] outer_left;
    logic [3:0] second_left;
    logic [6:0] middle_left;
    logic [6:0] middle_right;
    logic [3:0] second_right;
    logic [1:0] outer_right;
  } taps_t;

  function automatic logic [6:0] magnitude(input logic signed [7:0] coefficient);
    return (coefficient < 0) ? 7'(-coefficient) : 7'(coefficient);
  endfunction

  function automatic taps_t taps_of(input logic affine, input logic [3:0] phase);
    taps_t taps;
    taps.affine = affine;
    taps.half = phase == 4'd8;
    taps.copy = phase == 4'd0;
    taps.outer_left = 2'(magnitude(affine_tap(phase, 3'd1)));
    taps.second_left = 4'(magnitude(affine_tap(phase, 3'd2)));
    taps.middle_left = magnitude(affine_tap(phase, 3'd3));
    taps.middle_right = magnitude(affine_tap(phase, 3'd4));
    taps.second_right = 4'(magnitude(affine_tap(phase, 3'd5)));
    taps.outer_right = 2'(magnitude(affine_tap(phase, 3'd6)));
    return taps;
  endfunction

  // Control on the free-running clock, so that a reset clears it. Integer rows pass the fetcher
  // too, so only rows that arrive while the interpolator is enabled count.
  logic ha_valid;
  logic h_valid;
  logic va_valid;
  logic out_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      ha_valid <= 1'b0;
      h_valid <= 1'b0;
      va_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      ha_valid <= span_valid & interp_enable;
      h_valid <= ha_valid;
      va_valid <= h_valid;
      out_valid <= va_valid;
    end
  end

  // Horizontal taps, decoded a cycle ahead from the early tag
  taps_t row_taps;

  always_ff @(posedge gclk) begin
    row_taps <= taps_of(span_tag_early.affine, span_tag_early.fx);
  end

  // Horizontal filter as three partial sums over taps 0 to 2, 3 to 4 and 5 to 7, with sample t of
  // output j at span[j + t]. Phase 4 is -1 4 -10 58 17 -5 1 0 and phase 8 is -1 4 -11 40 40 -11 4 -1.
  logic signed [15:0] row_part [3][16];

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      logic signed [15:0] s [8];
      for (int t = 0; t < 8; t++) begin
        s[t] = $signed({8'd0, span[8*(j+t) +: 8]});
      end
      row_part[0][j] = -s[0] + (s[1] <<< 2) - (s[2] <<< 3) - (s[2] <<< 1) - (row_taps.half ? s[2] : '0);
      row_part[1][j] = (row_taps.half ? (s[3] <<< 5) : (s[3] <<< 6)) + (row_taps.half ? (s[3] <<< 3) : -(s[3] <<< 3))
                     + (row_taps.half ? '0 : (s[3] <<< 1)) + (row_taps.half ? (s[4] <<< 5) : (s[4] <<< 4))
                     + (row_taps.half ? (s[4] <<< 3) : s[4]);
      row_part[2][j] = (row_taps.half ? -(s[5] <<< 3) : -(s[5] <<< 2)) - s[5] - (row_taps.half ? (s[5] <<< 1) : '0)
                     + (row_taps.half ? (s[6] <<< 2) : s[6]) - (row_taps.half ? s[7] : '0);
      if (row_taps.copy) begin
        row_part[0][j] = '0;
        row_part[1][j] = s[3] <<< 6;
        row_part[2][j] = '0;
      end
    end

    // Affine taps 1 to 6 lie in 0..3, -11..0, 4..64, 4..64, -11..0 and 0..3
    if (row_taps.affine) begin
      for (int j = 0; j < 4; j++) begin
        row_part[0][j] = $signed(16'(row_taps.outer_left) * 16'(span[8*(j+1) +: 8]))
                       - $signed(16'(row_taps.second_left) * 16'(span[8*(j+2) +: 8]));
        row_part[1][j] = $signed(16'(row_taps.middle_left) * 16'(span[8*(j+3) +: 8]))
                       + $signed(16'(row_taps.middle_right) * 16'(span[8*(j+4) +: 8]));
        row_part[2][j] = $signed(16'(row_taps.outer_right) * 16'(span[8*(j+6) +: 8]))
                       - $signed(16'(row_taps.second_right) * 16'(span[8*(j+5) +: 8]));
      end
    end
  end

  logic signed [15:0] ha_part [3][16];
  span_tag_t          ha_tag;

  always_ff @(posedge gclk) begin
    if (span_valid & interp_enable) begin
      ha_part <= row_part;
      ha_tag <= span_tag;
    end
  end

  // Intermediate rows, newest first
  logic signed [15:0] inter [8][16];
  span_tag_t          h_tag;
  taps_t              column_taps;

  always_ff @(posedge gclk) begin
    if (ha_valid) begin
      for (int j = 0; j < 16; j++) begin
        inter[0][j] <= ha_part[0][j] + ha_part[1][j] + ha_part[2][j];
      end
      for (int d = 1; d < 8; d++) begin
        inter[d] <= inter[d-1];
      end
      h_tag <= ha_tag;
      column_taps <= taps_of(ha_tag.affine, ha_tag.fy);
    end
  end

  // Vertical filter as three partial sums. For a fractional candidate tap k takes row 7 - k, and a
  // candidate with fy = 0 reads only its own 16 rows, so it takes the newest row with weight 64. For a
  // subblock tap t (1 to 6) takes row 6 - t.
  logic signed [23:0] column_part [3][16];

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      logic signed [23:0] d [8];
      for (int k = 0; k < 8; k++) begin
        d[k] = 24'(inter[k][j]);
      end
      column_part[0][j] = -d[7] + (d[6] <<< 2) - (d[5] <<< 3) - (d[5] <<< 1) - (column_taps.half ? d[5] : '0);
      column_part[1][j] = (column_taps.half ? (d[4] <<< 5) : (d[4] <<< 6)) + (column_taps.half ? (d[4] <<< 3) : -(d[4] <<< 3))
                        + (column_taps.half ? '0 : (d[4] <<< 1)) + (column_taps.half ? (d[3] <<< 5) : (d[3] <<< 4))
                        + (column_taps.half ? (d[3] <<< 3) : d[3]);
      column_part[2][j] = (column_taps.half ? -(d[2] <<< 3) : -(d[2] <<< 2)) - d[2] - (column_taps.half ? (d[2] <<< 1) : '0)
                        + (column_taps.half ? (d[1] <<< 2) : d[1]) - (column_taps.half ? d[0] : '0);
      if (column_taps.copy) begin
        column_part[0][j] = '0;
        column_part[1][j] = d[0] <<< 6;
        column_part[2][j] = '0;
      end
    end
    if (column_taps.affine) begin
      for (int j = 0; j < 4; j++) begin
        column_part[0][j] = 24'(inter[5][j]) * $signed({22'd0, column_taps.outer_left})
                          - 24'(inter[4][j]) * $signed({20'd0, column_taps.second_left});
        column_part[1][j] = 24'(inter[3][j]) * $signed({17'd0, column_taps.middle_left})
                          + 24'(inter[2][j]) * $signed({17'd0, column_taps.middle_right});
        column_part[2][j] = 24'(inter[0][j]) * $signed({22'd0, column_taps.outer_right})
                          - 24'(inter[1][j]) * $signed({20'd0, column_taps.second_right});
      end
    end
  end

  logic signed [23:0] va_part [3][16];
  span_tag_t          va_tag;

  always_ff @(posedge gclk) begin
    if (h_valid) begin
      va_part <= column_part;
      va_tag <= h_tag;
    end
  end

  // Rounding and clip. ((v >>> 6) + 32) >>> 6 equals (v + 2048) >>> 12.
  logic [7:0] rounded [16];

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      logic signed [23:0] total;
      total = va_part[0][j] + va_part[1][j] + va_part[2][j] + 24'sd2048;
      if (total < 0) begin
        rounded[j] = 8'd0;
      end else if (total[23:12] > 12'd255) begin
        rounded[j] = 8'd255;
      end else begin
        rounded[j] = total[19:12];
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (va_valid) begin
      for (int j = 0; j < 16; j++) begin
        interp_row[8*j +: 8] <= va_tag.reverse ? rounded[15-j] : rounded[j];
      end
      interp_tag <= va_tag;
    end
  end

  assign interp_tag_early = va_tag;
  assign interp_valid = out_valid & ~interp_tag.affine;
  assign pred_valid = out_valid & interp_tag.affine & interp_tag.out;
  assign pred_sb = interp_tag.sb;
  assign pred_row = interp_tag.sb_row;
  assign pred_data = interp_row[31:0];

endmodule
