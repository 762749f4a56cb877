// Cost and result. A serial pipeline turns candidate MVs into the rate term (lambda * bits) >> 4, one
// candidate a cycle, into a shift register that holds the terms of one SAD group. When the array
// finishes a group, the terms are added to its SADs and a two-stage tree picks the group winner, which
// is then compared with the running best. Fractional candidates skip the tree. The block also forms
// the two result beats of a search.
module me_cost
  import me_pkg::*;
(
  input  logic clk,
  input  logic rst,

  // Search
  input  logic [7:0]                tag,
  input  logic [15:0]               lambda,
  input  logic signed [MV_BITS-1:0] mvp_x,
  input  logic signed [MV_BITS-1:0] mvp_y,
  input  logic                      best_clear,

  // Integer raster
  input  logic                      int_start,
  input  logic signed [MV_BITS-1:0] int_base_mv_x,
  input  logic signed [MV_BITS-1:0] int_base_mv_y,

  // Fractional candidate
  input  logic                      frac_valid,
  input  logic [9:0]                frac_index,
  input  logic signed [MV_BITS-1:0] frac_mv_x,
  input  logic signed [MV_BITS-1:0] frac_mv_y,

  // SAD array
  input  logic                      sad_done,
  input  logic [16*SAD_COLUMNS-1:0] sad,
  input  logic [SAD_COLUMNS-1:0]    sad_ok,

  // Running best
  output logic                      best_valid,
  output logic signed [MV_BITS-1:0] best_mv_x,
  output logic signed [MV_BITS-1:0] best_mv_y,
  output logic                      cost_idle,

  // Result
  input  logic                      res_go,
  input  logic                      aff_ran,
  input  logic                      aff_valid,
  input  logic [COST_BITS-1:0]      aff_cost,
  input  logic signed [MV_BITS-1:0] aff_cp0_x,
  input  logic signed [MV_BITS-1:0] aff_cp0_y,
  input  logic signed [MV_BITS-1:0] aff_cp1_x,
  input  logic signed [MV_BITS-1:0] aff_cp1_y,
  input  logic [1:0]                aff_evals,
  input  logic [1:0]                aff_end,
  input  logic [1:0]                aff_best,
  output logic                      res_out_valid,
  input  logic                      res_out_ready,
  output logic [127:0]              res_out_data,
  output logic                      res_waiting,
  output logic                      res_sent
);

  localparam int C = SAD_COLUMNS;
  localparam int SLOT_FIRST = 16 - C;

  // Integer term schedule. The terms of SAD group n must fill the shift register by cycle 16 n + 23 of
  // the phase, when the array finishes that group, and the term pipeline takes 7 cycles.
  // A short last group (C = 12) still issues C terms, so that its columns meet their own terms at the
  // bottom of the shift register. Terms past column 31 are never used, because those columns are not ok.
  logic       int_running;
  logic [3:0] slot_cycle;
  logic [1:0] slot_group;
  logic [3:0] slot_row;
  logic       slot_issue;
  logic [4:0] slot_column;

  assign slot_issue = int_running & (int'(slot_cycle) >= SLOT_FIRST);
  assign slot_column = 5'(int'(slot_group) * C + int'(slot_cycle) - SLOT_FIRST);

  always_ff @(posedge clk) begin
    if (rst) begin
      int_running <= 1'b0;
      slot_cycle <= '0;
      slot_group <= '0;
      slot_row <= '0;
    end else if (int_start) begin
      int_running <= 1'b1;
      slot_cycle <= '0;
      slot_group <= '0;
      slot_row <= '0;
    end else if (int_running) begin
      slot_cycle <= slot_cycle + 4'd1;
      if (slot_cycle == 4'd15) begin
        if (slot_group == 2'(SAD_GROUPS - 1)) begin
          slot_group <= '0;
          slot_row <= slot_row + 4'd1;
          if (slot_row == 4'd15) begin
            int_running <= 1'b0;
          end
        end else begin
          slot_group <= slot_group + 2'd1;
        end
      end
    end
  end

  // Term pipeline
  logic                      term_in;
  logic signed [MV_BITS-1:0] term_mv_x;
  logic signed [MV_BITS-1:0] term_mv_y;
  logic [4:0]                term_valid;
  logic signed [MV_BITS:0]   diff_x;
  logic signed [MV_BITS:0]   diff_y;
  logic [MV_BITS-1:0]        mag_x;
  logic [MV_BITS-1:0]        mag_y;
  logic [5:0]                bits_x;
  logic [5:0]                bits_y;
  logic [6:0]                bits_sum;
  logic [19:0]               product_low;
  logic [18:0]               product_high;
  logic [18:0]               term_shift [C];

  always_ff @(posedge clk) begin
    if (rst) begin
      term_in <= 1'b0;
      term_valid <= '0;
    end else begin
      term_in <= slot_issue | frac_valid;
      term_valid <= {term_valid[3:0], term_in};
    end
  end

  always_ff @(posedge clk) begin
    if (frac_valid) begin
      term_mv_x <= frac_mv_x;
      term_mv_y <= frac_mv_y;
    end else begin
      term_mv_x <= int_base_mv_x + MV_BITS'({slot_column, 4'b0000});
      term_mv_y <= int_base_mv_y + MV_BITS'({slot_row, 4'b0000});
    end
    diff_x <= term_mv_x - mvp_x;
    diff_y <= term_mv_y - mvp_y;
    mag_x <= MV_BITS'(diff_x[MV_BITS] ? -diff_x : diff_x);
    mag_y <= MV_BITS'(diff_y[MV_BITS] ? -diff_y : diff_y);
    bits_x <= mvd_bits({1'b0, mag_x});
    bits_y <= mvd_bits({1'b0, mag_y});
    bits_sum <= {1'b0, bits_x} + {1'b0, bits_y};
    product_low <= lambda * bits_sum[3:0];
    product_high <= lambda * bits_sum[6:4];
    if (term_valid[4]) begin
      term_shift[C-1] <= 19'(product_low >> 4) + product_high;
      for (int k = 0; k < C - 1; k++) begin
        term_shift[k] <= term_shift[k+1];
      end
    end
  end

  // Group costs. The sum stays below 2^20 (at most 65,280 + 319,480), so the saturation never acts,
  // but we keep it to match the specified cost.
  typedef struct packed {
    logic                 ok;
    logic [COST_BITS-1:0] cost;
    logic [3:0]           column;
  } entry_t;

  function automatic logic [COST_BITS-1:0] saturate(input logic [COST_BITS:0] sum);
    return sum[COST_BITS] ? COST_MAX : sum[COST_BITS-1:0];
  endfunction

  function automatic entry_t pick(input entry_t low, input entry_t high);
    if (high.ok & (~low.ok | (high.cost < low.cost))) begin
      return high;
    end
    return low;
  endfunction

  logic                      frac_pending;
  logic [9:0]                pending_index;
  logic signed [MV_BITS-1:0] pending_mv_x;
  logic signed [MV_BITS-1:0] pending_mv_y;
  logic                      group_valid;
  entry_t                    group_entry [16];
  logic                      single_valid;
  logic                      single_ok;
  logic [COST_BITS-1:0]      single_cost;
  logic [9:0]                single_index;
  logic signed [MV_BITS-1:0] single_mv_x;
  logic signed [MV_BITS-1:0] single_mv_y;

  always_ff @(posedge clk) begin
    if (rst) begin
      frac_pending <= 1'b0;
      group_valid <= 1'b0;
      single_valid <= 1'b0;
    end else begin
      if (frac_valid) begin
        frac_pending <= 1'b1;
      end else if (sad_done) begin
        frac_pending <= 1'b0;
      end
      group_valid <= sad_done & ~frac_pending;
      single_valid <= sad_done & frac_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (frac_valid) begin
      pending_index <= frac_index;
      pending_mv_x <= frac_mv_x;
      pending_mv_y <= frac_mv_y;
    end
    if (sad_done) begin
      for (int k = 0; k < 16; k++) begin
        group_entry[k] <= '{ok: 1'b0, cost: '0, column: 4'(k)};
        if (k < C) begin
          group_entry[k] <= '{ok: sad_ok[k], cost: saturate({5'd0, sad[16*k +: 16]} + {2'b00, term_shift[k]}), column: 4'(k)};
        end
      end
      single_ok <= sad_ok[0];
      single_cost <= saturate({5'd0, sad[15:0]} + {2'b00, term_shift[C-1]});
      single_index <= pending_index;
      single_mv_x <= pending_mv_x;
      single_mv_y <= pending_mv_y;
    end
  end

  // Group winner, lower column on a tie
  logic   quarter_valid;
  entry_t quarter_entry [4];
  logic   winner_valid;
  entry_t winner;

  always_ff @(posedge clk) begin
    if (rst) begin
      quarter_valid <= 1'b0;
      winner_valid <= 1'b0;
    end else begin
      quarter_valid <= group_valid;
      winner_valid <= quarter_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < 4; q++) begin
      quarter_entry[q] <= pick(pick(group_entry[4*q], group_entry[4*q+1]), pick(group_entry[4*q+2], group_entry[4*q+3]));
    end
    winner <= pick(pick(quarter_entry[0], quarter_entry[1]), pick(quarter_entry[2], quarter_entry[3]));
  end

  // Group position at the final compare
  logic [1:0]                final_group;
  logic [3:0]                final_row;
  logic [4:0]                final_column;
  logic signed [MV_BITS-1:0] final_mv_y;

  assign final_column = 5'(int'(final_group) * C) + {1'b0, winner.column};

  always_ff @(posedge clk) begin
    if (int_start) begin
      final_group <= '0;
      final_row <= '0;
      final_mv_y <= int_base_mv_y;
    end else if (winner_valid) begin
      if (final_group == 2'(SAD_GROUPS - 1)) begin
        final_group <= '0;
        final_row <= final_row + 4'd1;
        final_mv_y <= final_mv_y + MV_BITS'(16);
      end else begin
        final_group <= final_group + 2'd1;
      end
    end
  end

  // Running best. Candidates arrive in index order, so a tie keeps the earlier one.
  logic                      in_valid;
  logic                      in_ok;
  logic [COST_BITS-1:0]      in_cost;
  logic [9:0]                in_index;
  logic signed [MV_BITS-1:0] in_mv_x;
  logic signed [MV_BITS-1:0] in_mv_y;
  logic                      in_better;
  logic [COST_BITS-1:0]      best_cost;
  logic [9:0]                best_index;

  always_comb begin
    in_valid = single_valid | winner_valid;
    if (single_valid) begin
      in_ok = single_ok;
      in_cost = single_cost;
      in_index = single_index;
      in_mv_x = single_mv_x;
      in_mv_y = single_mv_y;
    end else begin
      in_ok = winner.ok;
      in_cost = winner.cost;
      in_index = {1'b0, final_row, final_column};
      in_mv_x = int_base_mv_x + MV_BITS'({final_column, 4'b0000});
      in_mv_y = final_mv_y;
    end
  end

  assign in_better = in_valid & in_ok & (~best_valid | (in_cost < best_cost));

  always_ff @(posedge clk) begin
    if (rst | best_clear) begin
      best_valid <= 1'b0;
    end else if (in_better) begin
      best_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (in_better) begin
      best_cost <= in_cost;
      best_index <= in_index;
      best_mv_x <= in_mv_x;
      best_mv_y <= in_mv_y;
    end
  end

  assign cost_idle = ~(int_running | frac_pending | (term_valid != '0) | term_in | group_valid | quarter_valid
                       | winner_valid | single_valid);

  // Result beats
  logic         res_second;
  logic [127:0] beat_translational;
  logic [127:0] beat_affine;

  always_comb begin
    beat_translational = '0;
    beat_translational[7:0] = tag;
    if (best_valid) begin
      beat_translational[9] = 1'b1;
      beat_translational[29:10] = best_cost;
      beat_translational[47:30] = best_mv_x;
      beat_translational[65:48] = best_mv_y;
      beat_translational[75:66] = best_index;
    end
    beat_affine = '0;
    beat_affine[7:0] = tag;
    beat_affine[8] = 1'b1;
    if (aff_ran) begin
      if (aff_valid) begin
        beat_affine[9] = 1'b1;
        beat_affine[29:10] = aff_cost;
        beat_affine[47:30] = aff_cp0_x;
        beat_affine[65:48] = aff_cp0_y;
        beat_affine[83:66] = aff_cp1_x;
        beat_affine[101:84] = aff_cp1_y;
      end
      beat_affine[103:102] = aff_evals;
      beat_affine[105:104] = aff_end;
      beat_affine[107:106] = aff_best;
    end else begin
      beat_affine[105:104] = END_NOT_RUN;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      res_out_valid <= 1'b0;
      res_second <= 1'b0;
      res_sent <= 1'b0;
    end else begin
      res_sent <= 1'b0;
      if (res_go) begin
        res_out_valid <= 1'b1;
        res_second <= 1'b0;
      end else if (res_out_valid & res_out_ready) begin
        if (res_second) begin
          res_out_valid <= 1'b0;
          res_sent <= 1'b1;
        end
        res_second <= ~res_second;
      end
    end
  end

  assign res_waiting = res_out_valid & ~res_out_ready;

  always_ff @(posedge clk) begin
    if (res_go) begin
      res_out_data <= beat_translational;
    end else if (res_out_valid & res_out_ready & ~res_second) begin
      res_out_data <= beat_affine;
    end
  end

endmodule
