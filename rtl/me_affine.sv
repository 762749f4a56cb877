// Affine control-point search of one CU. Each control-point set first gets its clean-area verdict;
// the interpolator then predicts a valid set, and we take its SAD and cost and keep the best set.
// Unless the set was the last one allowed, we accumulate and solve the gradient normal equations,
// update the control points and evaluate again. An invalid set or a pivot of zero or less ends the loop.
module me_affine
  import me_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  // Search, held from aff_start to aff_done
  input  logic                aff_start,
  input  logic [1:0]          aff_limit,
  input  logic [11:0]         cu_x,
  input  logic [11:0]         cu_y,
  input  logic signed [13:0]  win_x0,
  input  logic signed [13:0]  win_y0,
  input  logic                clamp,
  input  logic [15:0]         lambda,
  input  logic signed [17:0]  mvp_x,
  input  logic signed [17:0]  mvp_y,
  input  logic signed [17:0]  cp0_x,
  input  logic signed [17:0]  cp0_y,
  input  logic signed [17:0]  cp1_x,
  input  logic signed [17:0]  cp1_y,
  input  logic [191:0]        band_f,
  input  logic [2047:0]       src_cu,

  // Predicted subblock rows
  input  logic                pred_valid,
  input  logic [3:0]          pred_sb,
  input  logic [1:0]          pred_row,
  input  logic [31:0]         pred_data,

  // Subblock positions of the set to predict
  output logic                sb_req,
  output logic [255:0]        sb_xi,
  output logic [255:0]        sb_yi,
  output logic [63:0]         sb_fx,
  output logic [63:0]         sb_fy,

  // Result
  output logic                aff_done,
  output logic                aff_valid,
  output logic [19:0]         aff_cost,
  output logic signed [17:0]  aff_cp0_x,
  output logic signed [17:0]  aff_cp0_y,
  output logic signed [17:0]  aff_cp1_x,
  output logic signed [17:0]  aff_cp1_y,
  output logic [1:0]          aff_evals,
  output logic [1:0]          aff_end,
  output logic [1:0]          aff_best
);

  typedef enum logic [2:0] {
    IDLE,
    VERDICT,
    PREDICT,
    COST,
    ACCUMULATE,
    SOLVE,
    FINISH
  } state_t;

  state_t state;

  // Control points of the current set
  logic               cp_load;
  logic               set_start;
  logic signed [17:0] v0_x;
  logic signed [17:0] v0_y;
  logic signed [17:0] v1_x;
  logic signed [17:0] v1_y;
  logic               solve_done;
  logic               solve_singular;
  logic signed [17:0] next_v0_x;
  logic signed [17:0] next_v0_y;
  logic signed [17:0] next_v1_x;
  logic signed [17:0] next_v1_y;

  assign cp_load = (state == IDLE) & aff_start | (state == SOLVE) & solve_done & !solve_singular;

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      v0_x <= cp0_x;
      v0_y <= cp0_y;
      v1_x <= cp1_x;
      v1_y <= cp1_y;
    end else if (cp_load) begin
      v0_x <= next_v0_x;
      v0_y <= next_v0_y;
      v1_x <= next_v1_x;
      v1_y <= next_v1_y;
    end
  end

  // Verdict
  logic verdict_done;
  logic verdict_ok;

  me_affine_mv u_mv (
    .clk          (clk),
    .rst          (rst),
    .load         (aff_start & (state == IDLE)),
    .band_f       (band_f),
    .win_x0       (win_x0),
    .win_y0       (win_y0),
    .cu_x         (cu_x),
    .cu_y         (cu_y),
    .clamp        (clamp),
    .start        (set_start),
    .v0_x         (v0_x),
    .v0_y         (v0_y),
    .v1_x         (v1_x),
    .v1_y         (v1_y),
    .verdict_done (verdict_done),
    .verdict_ok   (verdict_ok),
    .sb_xi        (sb_xi),
    .sb_yi        (sb_yi),
    .sb_fx        (sb_fx),
    .sb_fy        (sb_fy)
  );

  // SAD and normal equations
  logic               accum_start;
  logic               sad_done;
  logic [15:0]        sad;
  logic               acc_done;
  logic [13:0][35:0]  acc;

  assign accum_start = (state == VERDICT) & verdict_done & verdict_ok;

  me_affine_accum u_accum (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .start      (accum_start),
    .pred_valid (pred_valid),
    .pred_data  (pred_data),
    .src_cu     (src_cu),
    .sad_done   (sad_done),
    .sad        (sad),
    .acc_done   (acc_done),
    .acc        (acc)
  );

  // Solve and update
  me_affine_solve u_solve (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .start    ((state == ACCUMULATE) & acc_done),
    .acc      (acc),
    .v0_x     (v0_x),
    .v0_y     (v0_y),
    .v1_x     (v1_x),
    .v1_y     (v1_y),
    .done     (solve_done),
    .singular (solve_singular),
    .new_v0_x (next_v0_x),
    .new_v0_y (next_v0_y),
    .new_v1_x (next_v1_x),
    .new_v1_y (next_v1_y)
  );

  // Rate term of the cost, settled a few cycles after each control-point load
  logic signed [18:0] mvd [4];
  logic [7:0]         mv_bits;
  logic [19:0]        rate;

  always_ff @(posedge clk) begin
    mvd[0] <= 19'(v0_x) - 19'(mvp_x);
    mvd[1] <= 19'(v0_y) - 19'(mvp_y);
    mvd[2] <= 19'(v1_x) - 19'(v0_x);
    mvd[3] <= 19'(v1_y) - 19'(v0_y);
    mv_bits <= 8'(mvd_bits(mvd[0])) + 8'(mvd_bits(mvd[1])) + 8'(mvd_bits(mvd[2])) + 8'(mvd_bits(mvd[3]));
    rate <= 20'((24'(lambda) * 24'(mv_bits)) >> 4);
  end

  // Cost. The sum stays below 2^20 (at most 65,280 + 638,966), so it needs no saturation.
  logic        cost_valid;
  logic [19:0] cost;

  always_ff @(posedge clk) begin
    cost <= 20'(sad) + rate;
  end

  // Sequence
  logic [1:0] evals;
  logic [6:0] beats;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      set_start <= 1'b0;
      cost_valid <= 1'b0;
      sb_req <= 1'b0;
      aff_done <= 1'b0;
      evals <= 2'd0;
      beats <= 7'd0;
      aff_end <= END_LIMIT;
    end else begin
      set_start <= cp_load;
      cost_valid <= (state == COST) & sad_done;
      aff_done <= 1'b0;
      if (pred_valid) begin
        beats <= beats + 7'd1;
      end
      case (state)
        IDLE: begin
          if (aff_start) begin
            state <= VERDICT;
            evals <= 2'd1;
          end
        end
        VERDICT: begin
          beats <= 7'd0;
          if (verdict_done & verdict_ok) begin
            state <= PREDICT;
            sb_req <= 1'b1;
          end else if (verdict_done) begin
            state <= FINISH;
            aff_end <= END_INVALID;
          end
        end
        PREDICT: begin
          if (pred_valid & (beats == 7'd63)) begin
            state <= COST;
            sb_req <= 1'b0;
          end
        end
        COST: begin
          if (cost_valid & (evals == aff_limit)) begin
            state <= FINISH;
            aff_end <= END_LIMIT;
          end else if (cost_valid) begin
            state <= ACCUMULATE;
          end
        end
        ACCUMULATE: begin
          if (acc_done) begin
            state <= SOLVE;
          end
        end
        SOLVE: begin
          if (solve_done & solve_singular) begin
            state <= FINISH;
            aff_end <= END_SINGULAR;
          end else if (solve_done) begin
            state <= VERDICT;
            evals <= evals + 2'd1;
          end
        end
        default: begin
          state <= IDLE;
          aff_done <= 1'b1;
        end
      endcase
    end
  end

  // Best set: valid and lower cost, ties to the earlier evaluation
  always_ff @(posedge clk) begin
    if (rst) begin
      aff_valid <= 1'b0;
      aff_cost <= '0;
      aff_cp0_x <= '0;
      aff_cp0_y <= '0;
      aff_cp1_x <= '0;
      aff_cp1_y <= '0;
      aff_best <= 2'd0;
    end else if ((state == IDLE) & aff_start) begin
      aff_valid <= 1'b0;
      aff_cost <= '0;
      aff_cp0_x <= '0;
      aff_cp0_y <= '0;
      aff_cp1_x <= '0;
      aff_cp1_y <= '0;
      aff_best <= 2'd0;
    end else if (cost_valid & (!aff_valid | (cost < aff_cost))) begin
      aff_valid <= 1'b1;
      aff_cost <= cost;
      aff_cp0_x <= v0_x;
      aff_cp0_y <= v0_y;
      aff_cp1_x <= v1_x;
      aff_cp1_y <= v1_y;
      aff_best <= evals;
    end
  end

  assign aff_evals = evals;

  // Cycle budgets: verdict 8, evaluation 170 from the control points to the cost, solve and
  // update 140 from the cost to the next control points
  logic [7:0] budget_cycles;

  always_ff @(posedge clk) begin
    if (rst | set_start | cost_valid) begin
      budget_cycles <= 8'd0;
    end else if (budget_cycles != 8'hff) begin
      budget_cycles <= budget_cycles + 8'd1;
    end
  end

  verdict_latency: assert property (@(posedge clk) disable iff (rst !== 1'b0) verdict_done |-> budget_cycles < 8'd8)
    else $error("affine verdict later than 8 cycles after the control points");
  evaluation_budget: assert property (@(posedge clk) disable iff (rst !== 1'b0) cost_valid |-> budget_cycles < 8'd170)
    else $error("affine evaluation over 170 cycles");
  solve_budget: assert property (@(posedge clk) disable iff (rst !== 1'b0) set_start & (evals != 2'd1) |-> budget_cycles < 8'd140)
    else $error("affine solve and update over 140 cycles");
  row_order: assert property (@(posedge clk) disable iff (rst !== 1'b0) pred_valid |-> (state == PREDICT) & ({pred_sb, pred_row} == beats[5:0]))
    else $error("prediction row out of order");

endmodule
