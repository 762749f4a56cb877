// Integer SAD array. Each of the SAD_COLUMNS columns compares one CU row with 16 samples of the
// clamped span, at an offset of one sample per column, and accumulates its candidate's SAD over 16
// rows. In the fractional phase column 0 takes the interpolated row instead of the span. The datapath
// runs on a gated clock that is on only while the sequencer feeds the array.
module me_sad
  import me_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic sad_enable,
  input  logic use_pred,

  // Only the row of the early tags is used, and the last span samples only when C is 17
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic          span_valid,
  input  logic [255:0]  span,
  input  span_tag_t     span_tag,
  input  span_tag_t     span_tag_early,
  input  logic          interp_valid,
  input  logic [127:0]  interp_row,
  input  span_tag_t     interp_tag,
  input  span_tag_t     interp_tag_early,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [2047:0] src_cu,

  output logic                      sad_done,
  output logic [16*SAD_COLUMNS-1:0] sad,
  output logic [SAD_COLUMNS-1:0]    sad_ok
);

  logic gclk;

  me_clock_gate u_gate (
    .clk         (clk),
    .enable      (sad_enable),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // Input row and source row
  logic      row_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  span_tag_t row_tag;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0] next_row;
  logic [127:0] source_row;

  assign row_valid = use_pred ? (interp_valid & interp_tag.out) : span_valid;
  assign row_tag = use_pred ? interp_tag : span_tag;
  assign next_row = use_pred ? interp_tag_early.row : span_tag_early.row;

  always_ff @(posedge gclk) begin
    source_row <= src_cu[128*next_row +: 128];
  end

  // Row control
  logic [2:0] stage_valid;
  logic [2:0] stage_first;
  logic [2:0] stage_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
      sad_done <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[1:0], row_valid};
      sad_done <= stage_valid[2] & stage_last[2];
    end
  end

  always_ff @(posedge clk) begin
    stage_first <= {stage_first[1:0], row_tag.first};
    stage_last <= {stage_last[1:0], row_tag.last};
  end

  // Columns
  for (genvar k = 0; k < SAD_COLUMNS; k++) begin : u_column
    logic [127:0] window_row;

    if (k == 0) begin : g_pred
      assign window_row = use_pred ? interp_row : span[127:0];
    end else begin : g_span
      assign window_row = span[8*k +: 128];
    end

    me_sad_column u_sad_column (
      .clk        (gclk),
      .window_row (window_row),
      .source_row (source_row),
      .row_ok     (row_tag.ok[k]),
      .acc_load   (stage_valid[2]),
      .acc_first  (stage_first[2]),
      .sad        (sad[16*k +: 16]),
      .ok         (sad_ok[k])
    );
  end

endmodule
