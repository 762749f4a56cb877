`timescale 1ns / 1ps

// Clock-gate activity check, added to the testbench by the clock-gate check script
package me_tb_clock_gates_pkg;

  typedef enum int {
    GATE_INTERP,
    GATE_SAD,
    GATE_ACCUM_LINE,
    GATE_ACCUM_BANK,
    GATE_SOLVE,
    GATE_SOURCE_WORD,
    GATE_GROUPS
  } gate_group_t;

  // Instance path of each group's gate cells, and how many cells each group holds
  localparam string GATE_PATHS [GATE_GROUPS] = '{
    "u_interp.u_gate.u_icg.",
    "u_sad.u_gate.u_icg.",
    "u_accum.u_line_gate.u_icg.",
    "u_accum.u_bank_gate.u_icg.",
    "u_solve.u_gate.u_icg.",
    ".u_word_gate.u_icg."
  };
  localparam int GATE_EXPECTED [GATE_GROUPS] = '{1, 1, 1, 1, 1, 32};

  int gate_cells [GATE_GROUPS] = '{default: 0};
  int gate_others = 0;
  longint gate_edges [GATE_GROUPS] = '{default: 0};

  // Netlists keep a gate's RTL path as one escaped name, which a simulator may print with its backslash and
  // closing space, so both are dropped before the path is matched.
  function automatic string plain_path(input string path);
    string text;

    text = "";
    for (int k = 0; k < path.len(); k++) begin
      if (path[k] != "\\" && path[k] != " ") begin
        text = {text, string'(path[k])};
      end
    end
    return text;
  endfunction

  function automatic bit path_has(input string path, input string part);
    for (int k = 0; k + part.len() <= path.len(); k++) begin
      if (path.substr(k, k + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic int gate_group_of(input string path);
    string text;

    text = plain_path(path);
    for (int group = 0; group < int'(GATE_GROUPS); group++) begin
      if (path_has(text, GATE_PATHS[group])) begin
        return group;
      end
    end
    return -1;
  endfunction

endpackage

// Rising edges of one gate cell's output. Gates that synthesis inserted for enabled registers fall in no
// group and are only counted.
module me_tb_clock_gate_monitor (
  input wire GCLK
);
  import me_tb_clock_gates_pkg::*;

  int group = -1;

  initial begin
    group = gate_group_of($sformatf("%m"));
    if (group < 0) begin
      gate_others++;
    end else begin
      gate_cells[group]++;
    end
  end

  always @(posedge GCLK) begin
    if (group >= 0) begin
      gate_edges[group]++;
    end
  end

endmodule

// The gating rules of the specification, judged from the testbench's own record of the ports
module me_tb_clock_gate_check #(
  parameter int SETTLE = 32
) (
  input logic         clk,
  input logic         rst_n,
  input int           cycle,
  input logic         core_checks_on,
  input int           epoch,
  input int           searches_accepted,
  input int           searches_done,
  input logic         frac_enable,
  input logic         res_valid,
  input logic         res_ready,
  input logic [127:0] res_data,
  input logic         traffic_done
);
  import me_tb_clock_gates_pkg::*;

  logic checking = 1'b0;
  longint edges_before [GATE_GROUPS] = '{default: 0};
  int quiet_from = 0;
  logic rst_n_before = 1'b0;
  int done_before = 0;
  int epoch_before = 0;
  int idle_cycles = 0;

  // Interpolator edges over the window of each search
  longint interp_at_window = 0;
  longint interp_at_first = 0;
  logic first_seen = 1'b0;
  logic first_valid = 1'b0;
  int window_epoch = 0;
  int plain_searches = 0;

  function automatic void fail(input string message);
    $display("ERROR at %0.3f ns (clk cycle %0d): %s", $realtime, cycle, message);
    $display("BENCH FAIL %s", message);
    $finish;
  endfunction

  // Census once the first reset has acted
  initial begin
    int found;

    wait (core_checks_on === 1'b1);
    found = 0;
    foreach (gate_cells[group]) begin
      found += gate_cells[group];
      if (gate_cells[group] != GATE_EXPECTED[group]) begin
        fail($sformatf("clock gates: %0d gate cells under %s, expected %0d", gate_cells[group], GATE_PATHS[group],
                       GATE_EXPECTED[group]));
      end
    end
    $display("clock gates: %0d of the RTL's gates watched, %0d other gate cells", found, gate_others);
    edges_before = gate_edges;
    quiet_from = SETTLE;
    rst_n_before = rst_n;
    done_before = searches_done;
    epoch_before = epoch;
    interp_at_window = gate_edges[GATE_INTERP];
    window_epoch = epoch;
    checking = 1'b1;
  end

  // The edges of a rising clk edge are all counted by the falling edge after it, which sees cycle one ahead.
  always @(negedge clk) begin
    int edge_cycle;
    logic idle;

    edge_cycle = cycle - 1;
    if (checking) begin

      // Quiet time after the last result of a search, and after rst_n falls, which rst_n held from the start
      // counts as at cycle 0. A core reset restarts the bench's search count, which is no result.
      if (rst_n_before && !rst_n) begin
        quiet_from = edge_cycle + SETTLE;
      end
      if (epoch == epoch_before && searches_done != done_before) begin
        quiet_from = edge_cycle + SETTLE;
      end
      rst_n_before = rst_n;
      done_before = searches_done;
      epoch_before = epoch;
      idle = core_checks_on && searches_accepted == searches_done && edge_cycle >= quiet_from;
      if (idle) begin
        idle_cycles++;
      end

      foreach (gate_edges[group]) begin
        if (gate_edges[group] != edges_before[group]) begin
          if (idle) begin
            fail($sformatf("clock gate %s ran in clk cycle %0d with the block idle", GATE_PATHS[group], edge_cycle));
          end
        end
      end
      edges_before = gate_edges;
    end
  end

  // A search whose results show neither a fractional phase (frac_enable with a valid translational result) nor
  // an affine one (evaluations 0) must not clock the interpolator. Its window opens when the results of the
  // search before it are taken, or at a core reset, and closes when its own first result beat shows, before
  // any later search can reach a fractional phase.
  always @(posedge clk) begin
    if (checking) begin
      if (epoch != window_epoch) begin
        interp_at_window = gate_edges[GATE_INTERP];
        first_seen = 1'b0;
        window_epoch = epoch;
      end
      if (res_valid === 1'b1 && !res_data[8] && !first_seen) begin
        interp_at_first = gate_edges[GATE_INTERP];
        first_seen = 1'b1;
        first_valid = res_data[9];
      end
      if (res_valid === 1'b1 && res_ready === 1'b1 && res_data[8] && first_seen) begin
        if (!(frac_enable && first_valid) && res_data[103:102] == 2'd0) begin
          plain_searches++;
          if (interp_at_first != interp_at_window) begin
            fail($sformatf("interpolator clock ran %0d times in a search without fractional or affine phase",
                           interp_at_first - interp_at_window));
          end
        end
        interp_at_window = gate_edges[GATE_INTERP];
        first_seen = 1'b0;
      end
    end
  end

  always @(posedge traffic_done) begin
    $display("clock gates: %0d idle cycles and %0d searches without the interpolator checked", idle_cycles,
             plain_searches);
    if (idle_cycles == 0) begin
      fail("clock gates: no idle cycle was checked");
    end
  end

endmodule

// The layout stages resize the RTL's gates, so every size of the kit's gate cell is watched. Netlist runs map the other
// thresholds to these RVT cells.
bind ICGx1_ASAP7_75t_R me_tb_clock_gate_monitor u_tb_gate_monitor (.GCLK(GCLK));
bind ICGx2_ASAP7_75t_R me_tb_clock_gate_monitor u_tb_gate_monitor (.GCLK(GCLK));
bind ICGx2p67DC_ASAP7_75t_R me_tb_clock_gate_monitor u_tb_gate_monitor (.GCLK(GCLK));
bind ICGx3_ASAP7_75t_R me_tb_clock_gate_monitor u_tb_gate_monitor (.GCLK(GCLK));
bind ICGx4_ASAP7_75t_R me_tb_clock_gate_monitor u_tb_gate_monitor (.GCLK(GCLK));
bind ICGx4DC_ASAP7_75t_R me_tb_clock_gate_monitor u_tb_gate_monitor (.GCLK(GCLK));
bind ICGx5_ASAP7_75t_R me_tb_clock_gate_monitor u_tb_gate_monitor (.GCLK(GCLK));
bind ICGx5p33DC_ASAP7_75t_R me_tb_clock_gate_monitor u_tb_gate_monitor (.GCLK(GCLK));
bind ICGx6p67DC_ASAP7_75t_R me_tb_clock_gate_monitor u_tb_gate_monitor (.GCLK(GCLK));
bind ICGx8DC_ASAP7_75t_R me_tb_clock_gate_monitor u_tb_gate_monitor (.GCLK(GCLK));

bind niltava_me_tb me_tb_clock_gate_check u_clock_gate_check (
  .clk(clk),
  .rst_n(rst_n),
  .cycle(cycle),
  .core_checks_on(core_checks_on),
  .epoch(epoch),
  .searches_accepted(searches_accepted),
  .searches_done(searches_done),
  .frac_enable(control_value[1]),
  .res_valid(res_valid),
  .res_ready(res_ready),
  .res_data(res_data),
  .traffic_done(traffic_done)
);
