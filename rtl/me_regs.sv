// Register port on reg_clk and the reg_clk side of both crossings.
// A host access is captured into request registers and answered two cycles after it was raised, except a
// STATUS read, which asks the core for a snapshot over the sreq/sack handshake and answers when it arrives.
// CONTROL is sent to the core over a four-phase handshake from the holding register cfg_hold, after each
// CONTROL write, after a reg reset and whenever the core reports that it needs a configuration.
module me_regs (
  input  logic        reg_clk,
  input  logic        reg_rst,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [3:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        core_rst,

  output logic        cfg_req,
  output logic [3:0]  cfg_hold,
  input  logic        cfg_ack,
  input  logic        cfg_needed,

  output logic        stat_req,
  input  logic        stat_ack,
  input  logic [17:0] stat_hold
);

  localparam logic [3:0] ADDR_ID = 4'd0;
  localparam logic [3:0] ADDR_CONTROL = 4'd1;
  localparam logic [3:0] ADDR_STATUS = 4'd2;
  localparam logic [3:0] CONTROL_RESET = 4'hF;
  localparam logic [7:0] VERSION = 8'h01;
  localparam logic [31:0] ID_VALUE = {16'h4D45, 8'(me_pkg::SAD_COLUMNS), VERSION};

  // Receivers of the core's signals
  logic core_in_reset_sync;
  logic cfg_ack_sync;
  logic cfg_needed_sync;
  logic stat_ack_sync;

  me_sync u_core_rst_sync (
    .clk (reg_clk),
    .d   (core_rst),
    .q   (core_in_reset_sync)
  );

  me_sync u_cfg_ack_sync (
    .clk (reg_clk),
    .d   (cfg_ack),
    .q   (cfg_ack_sync)
  );

  me_sync u_cfg_needed_sync (
    .clk (reg_clk),
    .d   (cfg_needed),
    .q   (cfg_needed_sync)
  );

  me_sync u_stat_ack_sync (
    .clk (reg_clk),
    .d   (stat_ack),
    .q   (stat_ack_sync)
  );

  // Host access
  logic        access_valid;
  logic        access_we;
  logic [3:0]  access_addr;
  logic [3:0]  access_wdata;
  logic        access_take;
  logic        ack_q;
  logic [31:0] rdata_q;

  assign access_take = reg_req & ~ack_q & ~access_valid;

  always_ff @(posedge reg_clk) begin
    if (access_take) begin
      access_we <= reg_we;
      access_addr <= reg_addr;
      access_wdata <= reg_wdata[3:0];
    end
  end

  // Decode
  logic control_write;
  logic status_read;
  logic status_start;
  logic status_wait;
  logic status_abandon;
  logic status_done;
  logic answer_now;
  logic answer;

  assign control_write = access_valid & ~status_wait & access_we & (access_addr == ADDR_CONTROL);
  assign status_read = access_valid & ~status_wait & ~access_we & (access_addr == ADDR_STATUS);
  assign status_start = status_read & ~core_in_reset_sync;
  assign status_abandon = status_wait & core_in_reset_sync;
  assign status_done = status_wait & stat_req & stat_ack_sync & ~core_in_reset_sync;
  assign answer_now = access_valid & ~status_wait & ~status_start;
  assign answer = answer_now | status_abandon | status_done;

  // CONTROL
  logic [3:0] control;

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      control <= CONTROL_RESET;
    end else if (control_write) begin
      control <= access_wdata;
    end
  end

  // Configuration transfer
  logic       cfg_ack_seen;
  logic       cfg_load;
  logic       cfg_want;
  logic       cfg_req_last;
  logic       cfg_idle;
  logic       cfg_start;
  logic       cfg_pending;

  assign cfg_idle = ~cfg_req & ~cfg_req_last & ~cfg_load & ~cfg_ack_seen;
  assign cfg_start = cfg_idle & (cfg_want | cfg_needed_sync);
  assign cfg_pending = cfg_want | cfg_load | cfg_req;

  // The acknowledge seen by the transfer resets to 1, so that after a reg reset the holding register
  // stays untouched until the core shows a real 0. The holding register also waits a second cycle after
  // cfg_req falls, because after a core reset cfg_ack can be 0 while the core still sees the old request.
  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      cfg_ack_seen <= 1'b1;
      cfg_load <= 1'b0;
      cfg_req <= 1'b0;
      cfg_want <= 1'b1;
      cfg_req_last <= 1'b0;
    end else begin
      cfg_ack_seen <= cfg_ack_sync;
      cfg_load <= cfg_start;
      cfg_req_last <= cfg_req;
      if (cfg_load) begin
        cfg_req <= 1'b1;
      end else if (cfg_req & cfg_ack_seen) begin
        cfg_req <= 1'b0;
      end
      if (control_write) begin
        cfg_want <= 1'b1;
      end else if (cfg_start) begin
        cfg_want <= 1'b0;
      end
    end
  end

  // Holding register, no reset
  always_ff @(posedge reg_clk) begin
    if (cfg_start & ~reg_rst) begin
      cfg_hold <= control;
    end
  end

  // Status snapshot
  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      status_wait <= 1'b0;
      stat_req <= 1'b0;
    end else begin
      if (status_start) begin
        status_wait <= 1'b1;
      end else if (status_abandon | status_done) begin
        status_wait <= 1'b0;
      end
      if (status_abandon | status_done) begin
        stat_req <= 1'b0;
      end else if (status_wait & ~stat_ack_sync) begin
        stat_req <= 1'b1;
      end
    end
  end

  // Answer
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (status_wait) begin
      read_value[18] = cfg_pending;
      if (status_done) begin
        read_value[17:0] = stat_hold;
      end
    end else if (~access_we) begin
      case (access_addr)
        ADDR_ID: read_value = ID_VALUE;
        ADDR_CONTROL: read_value[3:0] = control;
        ADDR_STATUS: read_value[18] = cfg_pending;
        default: read_value = '0;
      endcase
    end
  end

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      access_valid <= 1'b0;
      ack_q <= 1'b0;
      rdata_q <= '0;
    end else begin
      if (access_take) begin
        access_valid <= 1'b1;
      end else if (answer) begin
        access_valid <= 1'b0;
      end
      ack_q <= answer;
      if (answer) begin
        rdata_q <= read_value;
      end else begin
        rdata_q <= '0;
      end
    end
  end

  // Gate the port while in reset, so that an answer registered in the cycle the reset arrived never leaves.
  assign reg_ack = ack_q & ~reg_rst;
  assign reg_rdata = rdata_q & {32{~reg_rst}};

  // Checks
  hold_stable : assert property (@(posedge reg_clk) disable iff (reg_rst)
    (cfg_req | cfg_ack_seen | cfg_load) |=> (cfg_hold === $past(cfg_hold)));

  req_after_hold : assert property (@(posedge reg_clk) disable iff (reg_rst)
    $rose(cfg_req) |-> $past(cfg_load));

  ack_one_cycle : assert property (@(posedge reg_clk) disable iff (reg_rst)
    reg_ack |=> ~reg_ack);

  sreq_after_sack_low : assert property (@(posedge reg_clk) disable iff (reg_rst)
    $rose(stat_req) |-> $past(~stat_ack_sync));

endmodule
