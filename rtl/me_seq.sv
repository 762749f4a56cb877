// Search sequencer. It holds the running search and the next one, starts a search once its refill, its
// source CU and the previous result are in, and steps through the start, integer, fractional, affine
// and result phases. In the search phases it issues one window read a cycle, with a tag that tells the
// array, the interpolator and the cost unit what the returned row is for.
module me_seq
  import me_pkg::*;
(
  input  logic clk,
  input  logic rst,

  // Commands
  input  logic    srch_valid,
  output logic    srch_ready,
  input  search_t srch,
  output logic    ext_pending,

  // Source CU
  input  logic cu_avail,
  output logic copy_start,
  input  logic copy_done,

  // Configuration and status
  input  logic        cfg_frac_enable,
  input  logic [1:0]  cfg_affine_cap,
  output logic        core_idle,
  output logic [15:0] stat_done_count,
  output logic        stat_busy,

  // Fetcher
  output logic                       refill_begin,
  output logic [7:0]                 refill_mask,
  input  logic                       refill_done,
  output logic                       ext_start,
  output logic [1:0]                 ext_ref_idx,
  output logic signed [9:0]          ext_win_y,
  output logic signed [POS_BITS-1:0] ext_x0,
  output logic                       ext_clamp,
  input  logic                       ext_done,
  input  logic [15:0]                band_bad,
  input  logic [15:0]                band_free,
  output logic                       rd_valid,
  output logic [5:0]                 rd_row,
  output logic signed [POS_BITS-1:0] rd_x,
  output logic                       rd_clamp,
  output span_tag_t                  rd_tag,

  // Array and interpolator
  output logic sad_enable,
  output logic use_pred,
  output logic interp_enable,

  // Cost unit
  output logic [7:0]                tag,
  output logic [15:0]               lambda,
  output logic signed [MV_BITS-1:0] mvp_x,
  output logic signed [MV_BITS-1:0] mvp_y,
  output logic                      best_clear,
  output logic                      int_start,
  output logic signed [MV_BITS-1:0] int_base_mv_x,
  output logic signed [MV_BITS-1:0] int_base_mv_y,
  output logic                      frac_valid,
  output logic [9:0]                frac_index,
  output logic signed [MV_BITS-1:0] frac_mv_x,
  output logic signed [MV_BITS-1:0] frac_mv_y,
  input  logic                      best_valid,
  input  logic signed [MV_BITS-1:0] best_mv_x,
  input  logic signed [MV_BITS-1:0] best_mv_y,
  input  logic                      cost_idle,
  output logic                      res_go,
  output logic                      aff_ran,
  input  logic                      res_waiting,
  input  logic                      res_sent,

  // Affine unit
  output logic                      aff_start,
  output logic [1:0]                aff_limit,
  output logic [11:0]               cu_x,
  output logic [11:0]               cu_y,
  output logic signed [13:0]        win_x0,
  output logic signed [13:0]        win_y0,
  output logic                      clamp,
  output logic signed [MV_BITS-1:0] cp0_x,
  output logic signed [MV_BITS-1:0] cp0_y,
  output logic signed [MV_BITS-1:0] cp1_x,
  output logic signed [MV_BITS-1:0] cp1_y,
  input  logic                      sb_req,
  input  logic [16*16-1:0]          sb_xi,
  input  logic [16*16-1:0]          sb_yi,
  input  logic [63:0]               sb_fx,
  input  logic [63:0]               sb_fy,
  input  logic                      aff_done
);

  localparam int C = SAD_COLUMNS;
  localparam int P = POS_BITS;

  typedef enum logic [2:0] {
    IDLE,
    START,
    INTEGER,
    FRACTIONAL,
    AFFINE,
    RESULT
  } state_t;

  state_t state;

  // Running and next search
  search_t pending;
  logic    pending_valid;
  // The refill mask of the running search is no longer needed
  /* verilator lint_off UNUSEDSIGNAL */
  search_t current;
  /* verilator lint_on UNUSEDSIGNAL */
  logic    go_start;

  assign srch_ready = ~pending_valid & ((state == IDLE) | (state == RESULT));
  assign refill_begin = srch_valid & srch_ready;
  assign refill_mask = srch.refill_mask;
  assign go_start = (state == IDLE) & pending_valid & refill_done & cu_avail;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_valid <= 1'b0;
    end else if (refill_begin) begin
      pending_valid <= 1'b1;
    end else if (go_start) begin
      pending_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (refill_begin) begin
      pending <= srch;
    end
    if (go_start) begin
      current <= pending;
    end
  end

  // Fields of the running search
  logic signed [P-1:0] x0;
  logic signed [P-1:0] y0;
  logic signed [P-1:0] cu_x_p;
  logic signed [P-1:0] cu_y_p;

  assign tag = current.tag;
  assign lambda = current.lambda;
  assign mvp_x = current.mvp_x;
  assign mvp_y = current.mvp_y;
  assign cu_x = current.cu_x;
  assign cu_y = current.cu_y;
  assign win_x0 = {current.win_x, 3'b000};
  assign win_y0 = {{2{current.win_y[9]}}, current.win_y, 2'b00};
  assign clamp = current.clamp;
  assign cp0_x = current.cp0_x;
  assign cp0_y = current.cp0_y;
  assign cp1_x = current.cp1_x;
  assign cp1_y = current.cp1_y;
  assign x0 = P'(win_x0);
  assign y0 = P'(win_y0);
  assign cu_x_p = P'({1'b0, current.cu_x});
  assign cu_y_p = P'({1'b0, current.cu_y});
  assign ext_ref_idx = current.ref_idx;
  assign ext_win_y = current.win_y;
  assign ext_x0 = x0;
  assign ext_clamp = current.clamp;
  assign rd_clamp = current.clamp;

  // Phase counters
  logic [5:0] start_count;
  logic       copy_seen;
  logic       ext_seen;
  logic [9:0] int_count;
  logic [8:0] frac_count;
  logic [3:0] result_count;
  logic       start_ready;
  logic       int_last;
  logic       frac_finished;
  logic       aff_skip;
  logic [1:0] limit;

  assign start_ready = (start_count >= 6'd4) & (copy_seen | copy_done) & (ext_seen | ext_done);
  assign int_last = int_count == 10'(INT_CYCLES - 1);
  assign limit = (current.affine_limit < cfg_affine_cap) ? current.affine_limit : cfg_affine_cap;
  assign aff_skip = limit == 2'd0;

  // Phase sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (go_start) begin
            state <= START;
          end
        end
        START: begin
          if (start_ready) begin
            state <= INTEGER;
          end
        end
        INTEGER: begin
          if (int_last) begin
            if (cfg_frac_enable & best_valid) begin
              state <= FRACTIONAL;
            end else if (aff_skip) begin
              state <= RESULT;
            end else begin
              state <= AFFINE;
            end
          end
        end
        FRACTIONAL: begin
          if (frac_finished) begin
            state <= aff_skip ? RESULT : AFFINE;
          end
        end
        AFFINE: begin
          if (aff_done) begin
            state <= RESULT;
          end
        end
        RESULT: begin
          if (res_sent) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Pulses and levels to the other units
  always_ff @(posedge clk) begin
    if (rst) begin
      copy_start <= 1'b0;
      ext_start <= 1'b0;
      best_clear <= 1'b0;
      int_start <= 1'b0;
      aff_start <= 1'b0;
      aff_ran <= 1'b0;
      res_go <= 1'b0;
      sad_enable <= 1'b0;
      interp_enable <= 1'b0;
      stat_done_count <= '0;
    end else begin
      copy_start <= go_start;
      ext_start <= go_start;
      best_clear <= go_start;
      int_start <= (state == START) & start_ready;
      aff_start <= 1'b0;
      res_go <= 1'b0;
      if (go_start) begin
        aff_ran <= 1'b0;
      end
      if (((state == INTEGER) & int_last & ~(cfg_frac_enable & best_valid)) | ((state == FRACTIONAL) & frac_finished)) begin
        aff_start <= ~aff_skip;
        aff_ran <= ~aff_skip;
        res_go <= aff_skip;
      end
      if ((state == AFFINE) & aff_done) begin
        res_go <= 1'b1;
      end
      sad_enable <= ((state == START) & start_ready) | (state == INTEGER) | (state == FRACTIONAL);
      interp_enable <= (state == FRACTIONAL) | (state == AFFINE);
      if (res_sent) begin
        stat_done_count <= stat_done_count + 16'd1;
      end
    end
  end

  assign aff_limit = limit;
  assign use_pred = state == FRACTIONAL;
  assign core_idle = state == IDLE;
  assign stat_busy = state != IDLE;
  assign ext_pending = pending_valid | ((state == START) & ~ext_seen);

  // Raster origin and column validity
  logic signed [P-1:0] x_start;
  logic signed [P-1:0] y_start;
  logic signed [P-1:0] raster_left;
  logic signed [P-1:0] raster_top;
  logic signed [P-1:0] row_origin;
  logic signed [P-1:0] left_gap;
  logic [31:0]         left_ok;
  logic [31:0]         right_ok;

  always_ff @(posedge clk) begin
    if (rst | go_start) begin
      start_count <= '0;
      copy_seen <= 1'b0;
      ext_seen <= 1'b0;
    end else if (state == START) begin
      start_count <= start_count + 6'd1;
      if (copy_done) begin
        copy_seen <= 1'b1;
      end
      if (ext_done) begin
        ext_seen <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == START) begin
      case (start_count)
        6'd0: begin
          x_start <= cu_x_p + P'(current.start_mv_x >>> 4);
          y_start <= cu_y_p + P'(current.start_mv_y >>> 4);
        end
        6'd1: begin
          raster_left <= (x_start - P'(12)) & ~P'(7);
          raster_top <= y_start - P'(8);
        end
        6'd2: begin
          row_origin <= raster_top - y0;
          left_gap <= x0 - raster_left;
          int_base_mv_x <= MV_BITS'(raster_left - cu_x_p) <<< 4;
          int_base_mv_y <= MV_BITS'(raster_top - cu_y_p) <<< 4;
        end
        6'd3: begin
          for (int c = 0; c < 32; c++) begin
            left_ok[c] <= left_gap <= P'(c);
            right_ok[c] <= P'(c) <= left_gap + P'(112);
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Integer raster reads
  logic [3:0]          int_i;
  logic [1:0]          int_g;
  logic [3:0]          int_r;
  logic signed [P-1:0] int_row_base;
  logic signed [P-1:0] int_row;
  logic                int_issue;
  logic [3:0]          next_i;
  logic [1:0]          next_g;
  logic [3:0]          next_r;
  logic signed [P-1:0] next_row_base;
  logic signed [P-1:0] next_row;

  assign int_issue = ((state == START) & start_ready) | ((state == INTEGER) & (int_count < 10'(256 * SAD_GROUPS - 1)));

  always_comb begin
    next_i = int_i + 4'd1;
    next_g = int_g;
    next_r = int_r;
    next_row_base = int_row_base;
    next_row = int_row + P'(1);
    if (state == START) begin
      next_i = '0;
      next_g = '0;
      next_r = '0;
      next_row_base = row_origin;
      next_row = row_origin;
    end else if (int_i == 4'd15) begin
      if (int_g == 2'(SAD_GROUPS - 1)) begin
        next_g = '0;
        next_r = int_r + 4'd1;
        next_row_base = int_row_base + P'(1);
        next_row = int_row_base + P'(1);
      end else begin
        next_g = int_g + 2'd1;
        next_row = int_row_base;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state != INTEGER) begin
      int_count <= '0;
    end else begin
      int_count <= int_count + 10'd1;
    end
    if (int_issue) begin
      int_i <= next_i;
      int_g <= next_g;
      int_r <= next_r;
      int_row_base <= next_row_base;
      int_row <= next_row;
    end
  end

  // Integer candidate validity
  logic                 int_row_in;
  logic                 int_row_bad;
  logic                 int_row_free;
  logic [4:0]           int_column0;
  logic [C-1:0]         int_ok;

  assign int_row_in = (next_row >= P'(0)) & (next_row <= P'(63));
  assign int_row_bad = band_bad[next_row[5:2]];
  assign int_row_free = band_free[next_row[5:2]];
  assign int_column0 = 5'(int'(next_g) * C);

  always_comb begin
    for (int k = 0; k < C; k++) begin
      int_ok[k] = 1'b0;
      if (int'(int_column0) + k < 32) begin
        int_ok[k] = int_row_in & ~int_row_bad & left_ok[int_column0 + 5'(k)] & (right_ok[int_column0 + 5'(k)] | int_row_free);
      end
    end
  end

  // Fractional steps
  logic                      frac_quarter;
  logic [1:0]                setup_stage;
  logic [2:0]                setup_index;
  logic signed [MV_BITS-1:0] centre_x;
  logic signed [MV_BITS-1:0] centre_y;
  logic signed [MV_BITS-1:0] setup_mv_x;
  logic signed [MV_BITS-1:0] setup_mv_y;
  logic signed [P-1:0]       setup_xi;
  logic signed [P-1:0]       setup_yi;
  logic                      ready_valid;
  logic [2:0]                ready_index;
  logic signed [MV_BITS-1:0] ready_mv_x;
  logic signed [MV_BITS-1:0] ready_mv_y;
  logic [3:0]                ready_fx;
  logic [3:0]                ready_fy;
  logic signed [P-1:0]       ready_x;
  logic signed [P-1:0]       ready_row;
  logic                      ready_left_ok;
  logic                      ready_right_ok;
  logic                      candidate_active;
  logic [4:0]                candidate_n;
  logic [4:0]                candidate_rows;
  logic signed [MV_BITS-1:0] candidate_mv_x;
  logic signed [MV_BITS-1:0] candidate_mv_y;
  logic [3:0]                candidate_fx;
  logic [3:0]                candidate_fy;
  logic                      candidate_reverse_x;
  logic                      candidate_reverse_y;
  logic signed [P-1:0]       candidate_x;
  logic signed [P-1:0]       candidate_row;
  logic                      candidate_right_ok;
  logic                      candidate_ok;
  logic [2:0]                candidate_index;
  logic                      candidate_last;
  logic                      frac_issue;
  logic                      frac_draining;
  logic                      step_start;
  logic signed [MV_BITS-1:0] step_size;

  assign step_size = frac_quarter ? MV_BITS'(4) : MV_BITS'(8);
  assign candidate_last = candidate_active & (candidate_n == candidate_rows - 5'd1);
  assign frac_issue = candidate_active;
  assign step_start = ((state == INTEGER) & int_last & cfg_frac_enable & best_valid)
                    | ((state == FRACTIONAL) & frac_draining & ~frac_quarter & cost_idle & ~frac_valid);
  assign frac_finished = (state == FRACTIONAL) & frac_draining & frac_quarter & cost_idle & ~frac_valid;

  // Candidate set-up
  always_ff @(posedge clk) begin
    if (rst) begin
      setup_stage <= '0;
      ready_valid <= 1'b0;
    end else begin
      if (step_start | (candidate_active & (candidate_n == 5'd0) & (candidate_index != 3'd7))) begin
        setup_stage <= 2'd1;
      end else if (setup_stage == 2'd1) begin
        setup_stage <= 2'd2;
      end else if (setup_stage == 2'd2) begin
        setup_stage <= 2'd0;
      end
      if (setup_stage == 2'd2) begin
        ready_valid <= 1'b1;
      end else if (~candidate_active | candidate_last) begin
        ready_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step_start) begin
      setup_index <= '0;
    end else if (candidate_active & (candidate_n == 5'd0)) begin
      setup_index <= candidate_index + 3'd1;
    end
    if (setup_stage == 2'd1) begin
      setup_mv_x <= centre_x + step_size * MV_BITS'(neighbour_dx(setup_index));
      setup_mv_y <= centre_y + step_size * MV_BITS'(neighbour_dy(setup_index));
    end
    if (setup_stage == 2'd2) begin
      ready_index <= setup_index;
      ready_mv_x <= setup_mv_x;
      ready_mv_y <= setup_mv_y;
      ready_fx <= setup_mv_x[3:0];
      ready_fy <= setup_mv_y[3:0];
    end
  end

  // Candidate position
  logic signed [P-1:0] setup_x_left;
  logic signed [P-1:0] setup_x_right;

  always_comb begin
    setup_xi = cu_x_p + P'(setup_mv_x >>> 4);
    setup_yi = cu_y_p + P'(setup_mv_y >>> 4);
    setup_x_left = (setup_mv_x[3:0] != 4'd0) ? setup_xi - P'(3) : setup_xi;
    setup_x_right = (setup_mv_x[3:0] != 4'd0) ? setup_xi + P'(19) : setup_xi + P'(15);
  end

  always_ff @(posedge clk) begin
    if (setup_stage == 2'd2) begin
      ready_x <= setup_xi - P'(3);
      ready_row <= ((setup_mv_y[3:0] != 4'd0) ? setup_yi - P'(3) : setup_yi) - y0;
      ready_left_ok <= setup_x_left >= x0;
      ready_right_ok <= setup_x_right <= x0 + P'(127);
    end
  end

  // Candidate reads. Phase 12 is phase 4 mirrored, so we read such a candidate's rows bottom up, or
  // reverse its span, and the interpolator needs the filters of phases 0, 4 and 8 only. A candidate
  // with fy = 0 reads just its 16 rows, which keeps the fractional phase well inside its budget.
  logic [4:0]          candidate_step;
  logic                candidate_row_in;
  logic signed [P-1:0] candidate_row_now;
  logic                candidate_row_ok;
  logic [3:0]          candidate_band;

  assign candidate_step = candidate_reverse_y ? 5'd22 - candidate_n : candidate_n;
  assign candidate_row_now = candidate_row + P'(candidate_step);
  assign candidate_row_in = (candidate_row_now >= P'(0)) & (candidate_row_now <= P'(63));
  assign candidate_band = candidate_row_now[5:2];
  assign candidate_row_ok = candidate_row_in & ~band_bad[candidate_band] & (candidate_right_ok | band_free[candidate_band]);

  always_ff @(posedge clk) begin
    if (rst) begin
      candidate_active <= 1'b0;
      frac_draining <= 1'b0;
      frac_quarter <= 1'b0;
    end else begin
      if (state == INTEGER) begin
        frac_quarter <= 1'b0;
        frac_draining <= 1'b0;
      end
      if (step_start & (state == FRACTIONAL)) begin
        frac_quarter <= 1'b1;
        frac_draining <= 1'b0;
      end
      if ((state == FRACTIONAL) & ready_valid & (~candidate_active | candidate_last)) begin
        candidate_active <= 1'b1;
      end else if (candidate_last) begin
        candidate_active <= 1'b0;
        if (candidate_index == 3'd7) begin
          frac_draining <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step_start) begin
      centre_x <= best_mv_x;
      centre_y <= best_mv_y;
    end
    if (ready_valid & (~candidate_active | candidate_last)) begin
      candidate_n <= '0;
      candidate_rows <= (ready_fy != 4'd0) ? 5'd23 : 5'd16;
      candidate_mv_x <= ready_mv_x;
      candidate_mv_y <= ready_mv_y;
      candidate_fx <= (ready_fx == 4'd12) ? 4'd4 : ready_fx;
      candidate_fy <= (ready_fy == 4'd12) ? 4'd4 : ready_fy;
      candidate_reverse_x <= ready_fx == 4'd12;
      candidate_reverse_y <= ready_fy == 4'd12;
      candidate_x <= ready_x;
      candidate_row <= ready_row;
      candidate_right_ok <= ready_right_ok;
      candidate_ok <= ready_left_ok;
      candidate_index <= ready_index;
    end else if (candidate_active) begin
      candidate_n <= candidate_n + 5'd1;
      candidate_ok <= candidate_ok & candidate_row_ok;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      frac_count <= '0;
    end else if (state != FRACTIONAL) begin
      frac_count <= '0;
    end else begin
      frac_count <= frac_count + 9'd1;
    end
  end

  // Affine subblock reads
  logic                aff_served;
  logic                sb_active;
  logic [4:0]          sb_next;
  logic [3:0]          aff_sb;
  logic [3:0]          aff_m;
  logic                sb_load;
  logic                aff_issue;
  logic signed [P-1:0] sb_x;
  logic signed [P-1:0] sb_row;
  logic [3:0]          sb_fx_q;
  logic [3:0]          sb_fy_q;
  logic signed [15:0]  sb_xi_pick;
  logic signed [15:0]  sb_yi_pick;

  assign sb_load = (state == AFFINE) & sb_req & ~aff_served & ~sb_next[4] & (~sb_active | (aff_m == 4'd8));
  assign aff_issue = sb_active;
  assign sb_xi_pick = sb_xi[16*sb_next[3:0] +: 16];
  assign sb_yi_pick = sb_yi[16*sb_next[3:0] +: 16];

  always_ff @(posedge clk) begin
    if (rst) begin
      aff_served <= 1'b0;
      sb_active <= 1'b0;
      sb_next <= '0;
    end else begin
      if (sb_load) begin
        sb_active <= 1'b1;
        sb_next <= sb_next + 5'd1;
      end else if (aff_m == 4'd8) begin
        sb_active <= 1'b0;
      end
      if (sb_active & (aff_m == 4'd8) & sb_next[4]) begin
        aff_served <= 1'b1;
      end
      if (~sb_req | (state != AFFINE)) begin
        aff_served <= 1'b0;
        sb_next <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sb_load) begin
      aff_m <= '0;
      aff_sb <= sb_next[3:0];
      sb_x <= P'(sb_xi_pick) - P'(3);
      sb_row <= P'(sb_yi_pick) - P'(2) - y0;
      sb_fx_q <= sb_fx[4*sb_next[3:0] +: 4];
      sb_fy_q <= sb_fy[4*sb_next[3:0] +: 4];
    end else if (sb_active) begin
      aff_m <= aff_m + 4'd1;
    end else begin
      aff_m <= '0;
    end
  end

  // Read request
  logic [5:0] aff_row_now;

  assign aff_row_now = 6'(sb_row + P'(aff_m));

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_valid <= 1'b0;
      frac_valid <= 1'b0;
    end else begin
      rd_valid <= int_issue | frac_issue | aff_issue;
      frac_valid <= candidate_last;
    end
  end

  always_ff @(posedge clk) begin
    rd_tag <= '0;
    if (int_issue) begin
      rd_row <= next_row[5:0];
      rd_x <= raster_left + P'(int_column0);
      rd_tag.out <= 1'b1;
      rd_tag.first <= next_i == 4'd0;
      rd_tag.last <= next_i == 4'd15;
      rd_tag.row <= next_i;
      rd_tag.ok <= int_ok;
    end else if (frac_issue) begin
      rd_row <= candidate_row_now[5:0];
      rd_x <= candidate_x;
      rd_tag.fx <= candidate_fx;
      rd_tag.fy <= candidate_fy;
      rd_tag.out <= candidate_n >= candidate_rows - 5'd16;
      rd_tag.first <= candidate_n == candidate_rows - 5'd16;
      rd_tag.last <= candidate_last;
      rd_tag.reverse <= candidate_reverse_x;
      rd_tag.row <= candidate_reverse_y ? 4'(5'd22 - candidate_n) : 4'(candidate_n - (candidate_rows - 5'd16));
      rd_tag.ok[0] <= candidate_ok & candidate_row_ok;
    end else begin
      rd_row <= aff_row_now;
      rd_x <= sb_x;
      rd_tag.affine <= 1'b1;
      rd_tag.fx <= sb_fx_q;
      rd_tag.fy <= sb_fy_q;
      rd_tag.out <= aff_m >= 4'd5;
      rd_tag.sb <= aff_sb;
      rd_tag.sb_row <= 2'(aff_m - 4'd5);
    end
    if (candidate_last) begin
      frac_index <= (frac_quarter ? QUARTER_INDEX : HALF_INDEX) + {7'd0, candidate_index};
      frac_mv_x <= candidate_mv_x;
      frac_mv_y <= candidate_mv_y;
    end
  end

  // Result phase length without consumer stalls
  always_ff @(posedge clk) begin
    if (state != RESULT) begin
      result_count <= '0;
    end else if (~res_waiting) begin
      result_count <= result_count + 4'd1;
    end
  end

  // Phase budgets, checked once the reset is known
  int_settled : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    (state == INTEGER) && int_last |-> cost_idle);
  int_length : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    (state == INTEGER) |=> ((state == INTEGER) == (int_count != 10'(INT_CYCLES))));
  start_budget : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    (state == START) |-> (start_count < 6'(START_BUDGET)));
  frac_budget : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    (state == FRACTIONAL) |-> (frac_count < 9'(FRAC_BUDGET)));
  result_budget : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    (state == RESULT) |-> (result_count < 4'(RESULT_BUDGET)));

endmodule
