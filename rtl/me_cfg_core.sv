// Core side of the configuration and status crossings.
// A rising synchronised cfg_req loads the held CONTROL bus into staging and raises cfg_ack, which follows the
// request down again. Staging becomes the active configuration in a cycle with core_idle, and cfg_needed stays
// 1 from a core reset until a transfer has been loaded. A rising synchronised stat_req copies the status into
// stat_hold, and stat_ack tells the register side that the copy is stable.
module me_cfg_core (
  input  logic        clk,
  input  logic        rst,

  input  logic        cfg_req,
  input  logic [3:0]  cfg_hold,
  output logic        cfg_ack,
  output logic        cfg_needed,

  input  logic        stat_req,
  output logic        stat_ack,
  output logic [17:0] stat_hold,

  input  logic        core_idle,
  input  logic [15:0] stat_done_count,
  input  logic        stat_busy,

  output logic        cfg_enable,
  output logic        cfg_frac_enable,
  output logic [1:0]  cfg_affine_cap,
  output logic        cfg_configured
);

  // Receivers of the register side's signals
  logic cfg_req_sync;
  logic stat_req_sync;

  me_sync u_cfg_req_sync (
    .clk (clk),
    .d   (cfg_req),
    .q   (cfg_req_sync)
  );

  me_sync u_stat_req_sync (
    .clk (clk),
    .d   (stat_req),
    .q   (stat_req_sync)
  );

  // Configuration transfer
  logic       cfg_load;
  logic [3:0] staging;
  logic       staging_valid;
  logic       cfg_apply;
  logic [3:0] active;

  // cfg_ack resets to 0, so a request still held after a core reset is loaded again in the first cycle
  // after it. The holding register cannot change while that request is 1.
  assign cfg_load = cfg_req_sync & ~cfg_ack;
  assign cfg_apply = staging_valid & core_idle;

  always_ff @(posedge clk) begin
    if (cfg_load & ~rst) begin
      staging <= cfg_hold;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_ack <= 1'b0;
      cfg_needed <= 1'b1;
      staging_valid <= 1'b0;
    end else begin
      cfg_ack <= cfg_req_sync;
      if (cfg_load) begin
        cfg_needed <= 1'b0;
        staging_valid <= 1'b1;
      end else if (cfg_apply) begin
        staging_valid <= 1'b0;
      end
    end
  end

  // Active configuration
  always_ff @(posedge clk) begin
    if (rst) begin
      active <= '0;
      cfg_configured <= 1'b0;
    end else if (cfg_apply) begin
      active <= staging;
      cfg_configured <= 1'b1;
    end
  end

  assign cfg_enable = active[0];
  assign cfg_frac_enable = active[1];
  assign cfg_affine_cap = active[3:2];

  // Status snapshot
  logic stat_req_prev;
  logic stat_take;

  // The edge detector and the snapshot are left out of the core reset. A request held across a short
  // reset then finds the copy it already made and never a new one, so the register side cannot sample
  // stat_hold while it changes. A request that rises during the reset copies the reset state.
  assign stat_take = stat_req_sync & ~stat_req_prev;

  always_ff @(posedge clk) begin
    stat_req_prev <= stat_req_sync;
    if (stat_take) begin
      stat_hold <= {cfg_configured, stat_busy, stat_done_count};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stat_ack <= 1'b0;
    end else begin
      stat_ack <= stat_req_sync;
    end
  end

  // Checks
  apply_when_idle : assert property (@(posedge clk) disable iff (rst)
    ~core_idle & ~rst |=> $stable(active));

  snapshot_stable : assert property (@(posedge clk) disable iff (rst)
    stat_ack |=> (stat_hold === $past(stat_hold)));

  ack_follows_req : assert property (@(posedge clk) disable iff (rst)
    $rose(cfg_ack) |-> $past(cfg_load));

endmodule
