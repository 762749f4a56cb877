package me_pkg;

  // Array size
  // Only 12 and 16 are supported. The cost unit forms one rate term a cycle, so a group of 17
  // columns would not get its terms within its 16 cycles.
  localparam int SAD_COLUMNS = 12;
  localparam int SAD_GROUPS = (32 + SAD_COLUMNS - 1) / SAD_COLUMNS;

  // Field widths
  localparam int MV_BITS = 18;
  localparam int COST_BITS = 20;
  localparam int EXTENT_BITS = 12;
  localparam int WINDOW_BANDS = 16;
  localparam int MAP_BANDS = 280;
  localparam int MAP_WORDS_PER_REF = 56;
  localparam logic [COST_BITS-1:0] COST_MAX = '1;

  // Command opcodes
  localparam logic [3:0] OP_SEARCH = 4'h1;
  localparam logic [3:0] OP_MAP_WRITE = 4'h2;
  localparam logic [3:0] OP_MAP_SWAP = 4'h3;

  // Affine loop end reasons
  localparam logic [1:0] END_LIMIT = 2'd0;
  localparam logic [1:0] END_INVALID = 2'd1;
  localparam logic [1:0] END_SINGULAR = 2'd2;
  localparam logic [1:0] END_NOT_RUN = 2'd3;

  typedef struct packed {
    logic [7:0] tag;
    logic [11:0] cu_x;
    logic [11:0] cu_y;
    logic signed [10:0] win_x;
    logic signed [9:0] win_y;
    logic [1:0] ref_idx;
    logic clamp;
    logic [1:0] affine_limit;
    logic [7:0] refill_mask;
    logic [15:0] lambda;
    logic signed [MV_BITS-1:0] mvp_x;
    logic signed [MV_BITS-1:0] mvp_y;
    logic signed [MV_BITS-1:0] start_mv_x;
    logic signed [MV_BITS-1:0] start_mv_y;
    logic signed [MV_BITS-1:0] cp0_x;
    logic signed [MV_BITS-1:0] cp0_y;
    logic signed [MV_BITS-1:0] cp1_x;
    logic signed [MV_BITS-1:0] cp1_y;
  } search_t;

  // Search engine
  localparam int POS_BITS = 16;
  localparam int INT_CYCLES = 256 * SAD_GROUPS + 12;
  localparam int START_BUDGET = 40;
  localparam int FRAC_BUDGET = 400;
  localparam int RESULT_BUDGET = 10;
  localparam logic [9:0] HALF_INDEX = 10'd512;
  localparam logic [9:0] QUARTER_INDEX = 10'd520;

  // Sideband that travels with a window read through the fetcher and the interpolator
  typedef struct packed {
    logic affine;
    logic reverse;
    logic [3:0] fx;
    logic [3:0] fy;
    logic out;
    logic first;
    logic last;
    logic [3:0] row;
    logic [3:0] sb;
    logic [1:0] sb_row;
    logic [SAD_COLUMNS-1:0] ok;
  } span_tag_t;

  // Fractional neighbour k as (dx, dy) in -1..1, in the order of the specification
  function automatic logic signed [1:0] neighbour_dx(input logic [2:0] k);
    case (k)
      3'd0, 3'd3, 3'd5: return -2'sd1;
      3'd1, 3'd6: return 2'sd0;
      default: return 2'sd1;
    endcase
  endfunction

  function automatic logic signed [1:0] neighbour_dy(input logic [2:0] k);
    case (k)
      3'd0, 3'd1, 3'd2: return -2'sd1;
      3'd3, 3'd4: return 2'sd0;
      default: return 2'sd1;
    endcase
  endfunction

  // Bits of one MV difference: 1 for zero, else 2 floor(log2 |d|) + 3
  function automatic logic [5:0] mvd_bits(input logic signed [MV_BITS:0] d);
    logic [MV_BITS:0] magnitude;
    logic [5:0] top;
    magnitude = d[MV_BITS] ? -d : d;
    top = 6'd0;
    for (int b = 0; b <= MV_BITS; b++) begin
      if (magnitude[b]) begin
        top = 6'(b);
      end
    end
    if (magnitude == '0) begin
      return 6'd1;
    end
    return 6'(2 * top + 3);
  endfunction

  // VVC 8-tap luma filter at quarter phase q (1/16 phase 4 q), H.266 8.5.6.3.2
  function automatic logic signed [7:0] luma_tap(input logic [1:0] quarter, input logic [2:0] tap);
    logic signed [7:0] row [8];
    case (quarter)
      2'd0: row = '{8'sd0, 8'sd0, 8'sd0, 8'sd64, 8'sd0, 8'sd0, 8'sd0, 8'sd0};
      2'd1: row = '{-8'sd1, 8'sd4, -8'sd10, 8'sd58, 8'sd17, -8'sd5, 8'sd1, 8'sd0};
      2'd2: row = '{-8'sd1, 8'sd4, -8'sd11, 8'sd40, 8'sd40, -8'sd11, 8'sd4, -8'sd1};
      default: row = '{8'sd0, 8'sd1, -8'sd5, 8'sd17, 8'sd58, -8'sd10, 8'sd4, -8'sd1};
    endcase
    return row[tap];
  endfunction

  // VVC 6-tap luma filter for affine 4x4 subblocks, as eight taps with zero ends
  function automatic logic signed [7:0] affine_tap(input logic [3:0] phase, input logic [2:0] tap);
    logic signed [7:0] row [8];
    case (phase)
      4'd0: row = '{8'sd0, 8'sd0, 8'sd0, 8'sd64, 8'sd0, 8'sd0, 8'sd0, 8'sd0};
      4'd1: row = '{8'sd0, 8'sd1, -8'sd3, 8'sd63, 8'sd4, -8'sd2, 8'sd1, 8'sd0};
      4'd2: row = '{8'sd0, 8'sd1, -8'sd5, 8'sd62, 8'sd8, -8'sd3, 8'sd1, 8'sd0};
      4'd3: row = '{8'sd0, 8'sd2, -8'sd8, 8'sd60, 8'sd13, -8'sd4, 8'sd1, 8'sd0};
      4'd4: row = '{8'sd0, 8'sd3, -8'sd10, 8'sd58, 8'sd17, -8'sd5, 8'sd1, 8'sd0};
      4'd5: row = '{8'sd0, 8'sd3, -8'sd11, 8'sd52, 8'sd26, -8'sd8, 8'sd2, 8'sd0};
      4'd6: row = '{8'sd0, 8'sd2, -8'sd9, 8'sd47, 8'sd31, -8'sd10, 8'sd3, 8'sd0};
      4'd7: row = '{8'sd0, 8'sd3, -8'sd11, 8'sd45, 8'sd34, -8'sd10, 8'sd3, 8'sd0};
      4'd8: row = '{8'sd0, 8'sd3, -8'sd11, 8'sd40, 8'sd40, -8'sd11, 8'sd3, 8'sd0};
      4'd9: row = '{8'sd0, 8'sd3, -8'sd10, 8'sd34, 8'sd45, -8'sd11, 8'sd3, 8'sd0};
      4'd10: row = '{8'sd0, 8'sd3, -8'sd10, 8'sd31, 8'sd47, -8'sd9, 8'sd2, 8'sd0};
      4'd11: row = '{8'sd0, 8'sd2, -8'sd8, 8'sd26, 8'sd52, -8'sd11, 8'sd3, 8'sd0};
      4'd12: row = '{8'sd0, 8'sd1, -8'sd5, 8'sd17, 8'sd58, -8'sd10, 8'sd3, 8'sd0};
      4'd13: row = '{8'sd0, 8'sd1, -8'sd4, 8'sd13, 8'sd60, -8'sd8, 8'sd2, 8'sd0};
      4'd14: row = '{8'sd0, 8'sd1, -8'sd3, 8'sd8, 8'sd62, -8'sd5, 8'sd1, 8'sd0};
      default: row = '{8'sd0, 8'sd1, -8'sd2, 8'sd4, 8'sd63, -8'sd3, 8'sd1, 8'sd0};
    endcase
    return row[tap];
  endfunction

endpackage
