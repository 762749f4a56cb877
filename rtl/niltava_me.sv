// niltava_me top level: GDR motion search unit
module niltava_me (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,

  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [127:0] cmd_data,

  input  logic         src_valid,
  output logic         src_ready,
  input  logic [63:0]  src_data,

  input  logic         refill_valid,
  output logic         refill_ready,
  input  logic [127:0] refill_data,

  output logic         res_valid,
  input  logic         res_ready,
  output logic [127:0] res_data,

  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [3:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  logic rst;
  logic reg_rst;

  // Chains are stitched after placement
  assign scan_out = '0;

  // Resets
  me_reset_sync u_rst_sync (
    .clk      (clk),
    .rst_n_in (rst_n),
    .rst_out  (rst)
  );

  me_reset_sync u_reg_rst_sync (
    .clk      (reg_clk),
    .rst_n_in (reg_rst_n),
    .rst_out  (reg_rst)
  );

  // Configuration and status
  logic        cfg_enable;
  logic        cfg_frac_enable;
  logic [1:0]  cfg_affine_cap;
  logic        cfg_configured;
  logic        core_idle;
  logic [15:0] stat_done_count;
  logic        stat_busy;

  logic        cfg_req;
  logic [3:0]  cfg_hold;
  logic        cfg_ack;
  logic        cfg_needed;
  logic        stat_req;
  logic        stat_ack;
  logic [17:0] stat_hold;

  me_regs u_regs (
    .reg_clk    (reg_clk),
    .reg_rst    (reg_rst),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .core_rst   (rst),
    .cfg_req    (cfg_req),
    .cfg_hold   (cfg_hold),
    .cfg_ack    (cfg_ack),
    .cfg_needed (cfg_needed),
    .stat_req   (stat_req),
    .stat_ack   (stat_ack),
    .stat_hold  (stat_hold)
  );

  me_cfg_core u_cfg_core (
    .clk             (clk),
    .rst             (rst),
    .cfg_req         (cfg_req),
    .cfg_hold        (cfg_hold),
    .cfg_ack         (cfg_ack),
    .cfg_needed      (cfg_needed),
    .stat_req        (stat_req),
    .stat_ack        (stat_ack),
    .stat_hold       (stat_hold),
    .core_idle       (core_idle),
    .stat_done_count (stat_done_count),
    .stat_busy       (stat_busy),
    .cfg_enable      (cfg_enable),
    .cfg_frac_enable (cfg_frac_enable),
    .cfg_affine_cap  (cfg_affine_cap),
    .cfg_configured  (cfg_configured)
  );

  // Commands
  logic                srch_valid;
  logic                srch_ready;
  me_pkg::search_t     srch;
  logic                ext_pending;
  logic                map_valid;
  logic                map_ready;
  logic                map_swap;
  logic [1:0]          map_ref;
  logic [5:0]          map_word;
  logic [59:0]         map_entries;

  me_cmd u_cmd (
    .clk            (clk),
    .rst            (rst),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .cmd_data       (cmd_data),
    .cfg_configured (cfg_configured),
    .cfg_enable     (cfg_enable),
    .srch_valid     (srch_valid),
    .srch_ready     (srch_ready),
    .srch           (srch),
    .ext_pending    (ext_pending),
    .map_valid      (map_valid),
    .map_ready      (map_ready),
    .map_swap       (map_swap),
    .map_ref        (map_ref),
    .map_word       (map_word),
    .map_entries    (map_entries)
  );

  // Source samples
  logic          cu_avail;
  logic          copy_start;
  logic          copy_done;
  logic [2047:0] src_cu;

  me_src u_src (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .src_valid  (src_valid),
    .src_ready  (src_ready),
    .src_data   (src_data),
    .cu_avail   (cu_avail),
    .copy_start (copy_start),
    .copy_done  (copy_done),
    .src_cu     (src_cu)
  );

  // Window refill, counted at the port by the fetcher
  logic         refill_open;
  logic         fetch_refill_valid;
  logic         fetch_refill_ready;
  logic [127:0] fetch_refill_data;

  me_skid #(.WIDTH(128)) u_refill_skid (
    .clk       (clk),
    .rst       (rst),
    .enable    (refill_open),
    .in_valid  (refill_valid),
    .in_ready  (refill_ready),
    .in_data   (refill_data),
    .out_valid (fetch_refill_valid),
    .out_ready (fetch_refill_ready),
    .out_data  (fetch_refill_data)
  );

  // Search engine
  localparam int P = me_pkg::POS_BITS;
  localparam int C = me_pkg::SAD_COLUMNS;

  logic                   refill_port_take;
  logic                   refill_begin;
  logic [7:0]             refill_mask;
  logic                   refill_done;
  logic                   ext_start;
  logic [1:0]             ext_ref_idx;
  logic signed [9:0]      ext_win_y;
  logic signed [P-1:0]    ext_x0;
  logic                   ext_clamp;
  logic                   ext_done;
  logic [191:0]           band_f;
  logic [15:0]            band_bad;
  logic [15:0]            band_free;
  logic                   rd_valid;
  logic [5:0]             rd_row;
  logic signed [P-1:0]    rd_x;
  logic                   rd_clamp;
  me_pkg::span_tag_t      rd_tag;
  logic                   span_valid;
  logic [255:0]           span;
  me_pkg::span_tag_t      span_tag;
  me_pkg::span_tag_t      span_tag_early;

  logic                   sad_enable;
  logic                   use_pred;
  logic                   interp_enable;
  logic                   interp_valid;
  logic [127:0]           interp_row;
  me_pkg::span_tag_t      interp_tag;
  me_pkg::span_tag_t      interp_tag_early;
  logic                   sad_done;
  logic [16*C-1:0]        sad;
  logic [C-1:0]           sad_ok;

  logic [7:0]             tag;
  logic [15:0]            lambda;
  logic signed [17:0]     mvp_x;
  logic signed [17:0]     mvp_y;
  logic                   best_clear;
  logic                   int_start;
  logic signed [17:0]     int_base_mv_x;
  logic signed [17:0]     int_base_mv_y;
  logic                   frac_valid;
  logic [9:0]             frac_index;
  logic signed [17:0]     frac_mv_x;
  logic signed [17:0]     frac_mv_y;
  logic                   best_valid;
  logic signed [17:0]     best_mv_x;
  logic signed [17:0]     best_mv_y;
  logic                   cost_idle;
  logic                   res_go;
  logic                   aff_ran;
  logic                   res_waiting;
  logic                   res_sent;
  logic                   res_out_valid;
  logic                   res_out_ready;
  logic [127:0]           res_out_data;

  logic                   aff_start;
  logic [1:0]             aff_limit;
  logic [11:0]            cu_x;
  logic [11:0]            cu_y;
  logic signed [13:0]     win_x0;
  logic signed [13:0]     win_y0;
  logic                   clamp;
  logic signed [17:0]     cp0_x;
  logic signed [17:0]     cp0_y;
  logic signed [17:0]     cp1_x;
  logic signed [17:0]     cp1_y;
  logic                   sb_req;
  logic [16*16-1:0]       sb_xi;
  logic [16*16-1:0]       sb_yi;
  logic [63:0]            sb_fx;
  logic [63:0]            sb_fy;
  logic                   aff_done;
  logic                   pred_valid;
  logic [3:0]             pred_sb;
  logic [1:0]             pred_row;
  logic [31:0]            pred_data;
  logic                   aff_valid;
  logic [19:0]            aff_cost;
  logic signed [17:0]     aff_cp0_x;
  logic signed [17:0]     aff_cp0_y;
  logic signed [17:0]     aff_cp1_x;
  logic signed [17:0]     aff_cp1_y;
  logic [1:0]             aff_evals;
  logic [1:0]             aff_end;
  logic [1:0]             aff_best;

  assign refill_port_take = refill_valid & refill_ready;

  me_seq u_seq (
    .clk             (clk),
    .rst             (rst),
    .srch_valid      (srch_valid),
    .srch_ready      (srch_ready),
    .srch            (srch),
    .ext_pending     (ext_pending),
    .cu_avail        (cu_avail),
    .copy_start      (copy_start),
    .copy_done       (copy_done),
    .cfg_frac_enable (cfg_frac_enable),
    .cfg_affine_cap  (cfg_affine_cap),
    .core_idle       (core_idle),
    .stat_done_count (stat_done_count),
    .stat_busy       (stat_busy),
    .refill_begin    (refill_begin),
    .refill_mask     (refill_mask),
    .refill_done     (refill_done),
    .ext_start       (ext_start),
    .ext_ref_idx     (ext_ref_idx),
    .ext_win_y       (ext_win_y),
    .ext_x0          (ext_x0),
    .ext_clamp       (ext_clamp),
    .ext_done        (ext_done),
    .band_bad        (band_bad),
    .band_free       (band_free),
    .rd_valid        (rd_valid),
    .rd_row          (rd_row),
    .rd_x            (rd_x),
    .rd_clamp        (rd_clamp),
    .rd_tag          (rd_tag),
    .sad_enable      (sad_enable),
    .use_pred        (use_pred),
    .interp_enable   (interp_enable),
    .tag             (tag),
    .lambda          (lambda),
    .mvp_x           (mvp_x),
    .mvp_y           (mvp_y),
    .best_clear      (best_clear),
    .int_start       (int_start),
    .int_base_mv_x   (int_base_mv_x),
    .int_base_mv_y   (int_base_mv_y),
    .frac_valid      (frac_valid),
    .frac_index      (frac_index),
    .frac_mv_x       (frac_mv_x),
    .frac_mv_y       (frac_mv_y),
    .best_valid      (best_valid),
    .best_mv_x       (best_mv_x),
    .best_mv_y       (best_mv_y),
    .cost_idle       (cost_idle),
    .res_go          (res_go),
    .aff_ran         (aff_ran),
    .res_waiting     (res_waiting),
    .res_sent        (res_sent),
    .aff_start       (aff_start),
    .aff_limit       (aff_limit),
    .cu_x            (cu_x),
    .cu_y            (cu_y),
    .win_x0          (win_x0),
    .win_y0          (win_y0),
    .clamp           (clamp),
    .cp0_x           (cp0_x),
    .cp0_y           (cp0_y),
    .cp1_x           (cp1_x),
    .cp1_y           (cp1_y),
    .sb_req          (sb_req),
    .sb_xi           (sb_xi),
    .sb_yi           (sb_yi),
    .sb_fx           (sb_fx),
    .sb_fy           (sb_fy),
    .aff_done        (aff_done)
  );

  me_fetch u_fetch (
    .clk              (clk),
    .rst              (rst),
    .refill_begin     (refill_begin),
    .refill_mask      (refill_mask),
    .refill_done      (refill_done),
    .refill_open      (refill_open),
    .refill_port_take (refill_port_take),
    .refill_valid     (fetch_refill_valid),
    .refill_ready     (fetch_refill_ready),
    .refill_data      (fetch_refill_data),
    .map_valid        (map_valid),
    .map_ready        (map_ready),
    .map_swap         (map_swap),
    .map_ref          (map_ref),
    .map_word         (map_word),
    .map_entries      (map_entries),
    .ext_start        (ext_start),
    .ext_ref_idx      (ext_ref_idx),
    .ext_win_y        (ext_win_y),
    .ext_x0           (ext_x0),
    .ext_clamp        (ext_clamp),
    .ext_done         (ext_done),
    .band_f           (band_f),
    .band_bad         (band_bad),
    .band_free        (band_free),
    .rd_valid         (rd_valid),
    .rd_row           (rd_row),
    .rd_x             (rd_x),
    .rd_clamp         (rd_clamp),
    .rd_tag           (rd_tag),
    .span_valid       (span_valid),
    .span             (span),
    .span_tag         (span_tag),
    .span_tag_early   (span_tag_early)
  );

  me_sad u_sad (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .sad_enable       (sad_enable),
    .use_pred         (use_pred),
    .span_valid       (span_valid),
    .span             (span),
    .span_tag         (span_tag),
    .span_tag_early   (span_tag_early),
    .interp_valid     (interp_valid),
    .interp_row       (interp_row),
    .interp_tag       (interp_tag),
    .interp_tag_early (interp_tag_early),
    .src_cu           (src_cu),
    .sad_done         (sad_done),
    .sad              (sad),
    .sad_ok           (sad_ok)
  );

  me_interp u_interp (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .interp_enable    (interp_enable),
    .span_valid       (span_valid),
    .span             (span),
    .span_tag         (span_tag),
    .span_tag_early   (span_tag_early),
    .interp_valid     (interp_valid),
    .interp_row       (interp_row),
    .interp_tag       (interp_tag),
    .interp_tag_early (interp_tag_early),
    .pred_valid       (pred_valid),
    .pred_sb          (pred_sb),
    .pred_row         (pred_row),
    .pred_data        (pred_data)
  );

  me_cost u_cost (
    .clk           (clk),
    .rst           (rst),
    .tag           (tag),
    .lambda        (lambda),
    .mvp_x         (mvp_x),
    .mvp_y         (mvp_y),
    .best_clear    (best_clear),
    .int_start     (int_start),
    .int_base_mv_x (int_base_mv_x),
    .int_base_mv_y (int_base_mv_y),
    .frac_valid    (frac_valid),
    .frac_index    (frac_index),
    .frac_mv_x     (frac_mv_x),
    .frac_mv_y     (frac_mv_y),
    .sad_done      (sad_done),
    .sad           (sad),
    .sad_ok        (sad_ok),
    .best_valid    (best_valid),
    .best_mv_x     (best_mv_x),
    .best_mv_y     (best_mv_y),
    .cost_idle     (cost_idle),
    .res_go        (res_go),
    .aff_ran       (aff_ran),
    .aff_valid     (aff_valid),
    .aff_cost      (aff_cost),
    .aff_cp0_x     (aff_cp0_x),
    .aff_cp0_y     (aff_cp0_y),
    .aff_cp1_x     (aff_cp1_x),
    .aff_cp1_y     (aff_cp1_y),
    .aff_evals     (aff_evals),
    .aff_end       (aff_end),
    .aff_best      (aff_best),
    .res_out_valid (res_out_valid),
    .res_out_ready (res_out_ready),
    .res_out_data  (res_out_data),
    .res_waiting   (res_waiting),
    .res_sent      (res_sent)
  );

  // Affine unit
  me_affine u_affine (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .aff_start  (aff_start),
    .aff_limit  (aff_limit),
    .cu_x       (cu_x),
    .cu_y       (cu_y),
    .win_x0     (win_x0),
    .win_y0     (win_y0),
    .clamp      (clamp),
    .lambda     (lambda),
    .mvp_x      (mvp_x),
    .mvp_y      (mvp_y),
    .cp0_x      (cp0_x),
    .cp0_y      (cp0_y),
    .cp1_x      (cp1_x),
    .cp1_y      (cp1_y),
    .band_f     (band_f),
    .src_cu     (src_cu),
    .pred_valid (pred_valid),
    .pred_sb    (pred_sb),
    .pred_row   (pred_row),
    .pred_data  (pred_data),
    .sb_req     (sb_req),
    .sb_xi      (sb_xi),
    .sb_yi      (sb_yi),
    .sb_fx      (sb_fx),
    .sb_fy      (sb_fy),
    .aff_done   (aff_done),
    .aff_valid  (aff_valid),
    .aff_cost   (aff_cost),
    .aff_cp0_x  (aff_cp0_x),
    .aff_cp0_y  (aff_cp0_y),
    .aff_cp1_x  (aff_cp1_x),
    .aff_cp1_y  (aff_cp1_y),
    .aff_evals  (aff_evals),
    .aff_end    (aff_end),
    .aff_best   (aff_best)
  );

  // Result output stage
  me_skid #(.WIDTH(128)) u_res_skid (
    .clk       (clk),
    .rst       (rst),
    .enable    (1'b1),
    .in_valid  (res_out_valid),
    .in_ready  (res_out_ready),
    .in_data   (res_out_data),
    .out_valid (res_valid),
    .out_ready (res_ready),
    .out_data  (res_data)
  );

endmodule
