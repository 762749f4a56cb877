`timescale 1ns / 1ps

// Self-checking top-level testbench: case replay, result compare, register port and resets
module niltava_me_tb;

  // Bench sizes
  localparam int CMD_DEPTH = 4096;
  localparam int SRC_DEPTH = 32768;
  localparam int REFILL_DEPTH = 32768;
  localparam int RES_DEPTH = 4096;
  localparam int SEARCH_DEPTH = 2048;
  localparam int SEGMENT_DEPTH = 16;

  // Register map
  localparam logic [3:0] ADDR_ID = 4'd0;
  localparam logic [3:0] ADDR_CONTROL = 4'd1;
  localparam logic [3:0] ADDR_STATUS = 4'd2;
  localparam logic [31:0] CONTROL_RESET = 32'h0000_000f;
  localparam logic [31:0] CONTROL_DISABLED = 32'h0000_000e;

  // Time-outs and latencies
  localparam int RESULT_TIMEOUT = 30000;
  localparam int REG_TIMEOUT = 200;
  localparam int FAST_LATENCY = 3;
  localparam int STATUS_LATENCY = 40;
  localparam int RESET_STATUS_LATENCY = 12;
  localparam int CU_INTERVAL_LIMIT = 2298;

  // Sequences change dut inputs this long after the clock edge. Verilator applies non-blocking writes made
  // by a suspended process before the clocked blocks of the same edge run, so writing on the edge would race.
  localparam real DRIVE_DELAY = 0.1;

  // Ports
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic cmd_valid;
  logic cmd_ready;
  logic [127:0] cmd_data;
  logic src_valid;
  logic src_ready;
  logic [63:0] src_data;
  logic refill_valid;
  logic refill_ready;
  logic [127:0] refill_data;
  logic res_valid;
  logic res_ready = 1'b0;
  logic [127:0] res_data;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [3:0] reg_addr = 4'd0;
  logic [31:0] reg_wdata = 32'd0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = 16'd0;
  logic [15:0] scan_out;

  niltava_me dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_data(cmd_data),
    .src_valid(src_valid),
    .src_ready(src_ready),
    .src_data(src_data),
    .refill_valid(refill_valid),
    .refill_ready(refill_ready),
    .refill_data(refill_data),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run settings
  string test_name = "workload";
  string case_name = "";
  string case_dir = "";
  int seed = 1;
  real period_ns = 0.889;
  int cmd_gap = 0;
  int src_gap = 0;
  int refill_gap = 0;
  int res_stall = 0;
  logic long_gaps = 1'b0;

  // Players
  logic cmd_enable = 1'b0;
  logic src_enable = 1'b0;
  logic refill_enable = 1'b0;
  logic players_restart = 1'b0;
  int cmd_first = 0;
  int cmd_last = -1;
  int src_first = 0;
  int src_last = -1;
  int refill_first = 0;
  int refill_last = -1;
  int cmd_index;
  int src_index;
  int refill_index;

  me_tb_player #(.WIDTH(128), .DEPTH(CMD_DEPTH)) cmd_player (
    .clk(clk),
    .enable(cmd_enable),
    .restart(players_restart),
    .first(cmd_first),
    .last(cmd_last),
    .gap_percent(cmd_gap),
    .long_gaps(long_gaps),
    .ready(cmd_ready),
    .valid(cmd_valid),
    .data(cmd_data),
    .index(cmd_index)
  );

  me_tb_player #(.WIDTH(64), .DEPTH(SRC_DEPTH)) src_player (
    .clk(clk),
    .enable(src_enable),
    .restart(players_restart),
    .first(src_first),
    .last(src_last),
    .gap_percent(src_gap),
    .long_gaps(long_gaps),
    .ready(src_ready),
    .valid(src_valid),
    .data(src_data),
    .index(src_index)
  );

  me_tb_player #(.WIDTH(128), .DEPTH(REFILL_DEPTH)) refill_player (
    .clk(clk),
    .enable(refill_enable),
    .restart(players_restart),
    .first(refill_first),
    .last(refill_last),
    .gap_percent(refill_gap),
    .long_gaps(long_gaps),
    .ready(refill_ready),
    .valid(refill_valid),
    .data(refill_data),
    .index(refill_index)
  );

  // Case contents
  logic [31:0] counts [6];
  logic [127:0] segments [SEGMENT_DEPTH];
  logic [127:0] res_expected [RES_DEPTH];
  int cmd_total;
  int src_total;
  int refill_total;
  int res_total;
  int segment_total;
  logic [31:0] control_value;

  // Searches and segments of the case
  int search_total;
  int search_beat0 [SEARCH_DEPTH];
  int search_beat1 [SEARCH_DEPTH];
  int search_refill_first [SEARCH_DEPTH];
  int search_refill_beats [SEARCH_DEPTH];
  int refill_opens_search [REFILL_DEPTH];
  bit cmd_ends_search [CMD_DEPTH];
  int segment_cmd [SEGMENT_DEPTH + 1];
  int segment_src [SEGMENT_DEPTH + 1];
  int segment_refill [SEGMENT_DEPTH + 1];
  int segment_res [SEGMENT_DEPTH + 1];

  // Transfer cycles, -1 until the beat moves
  int cmd_cycle [CMD_DEPTH];
  int src_cycle [SRC_DEPTH];
  int refill_cycle [REFILL_DEPTH];
  int res_cycle [RES_DEPTH];
  int res_seen_cycle [RES_DEPTH];

  // Shared bench state
  int cycle = 0;
  int cycle_limit = 100000;
  int sad_columns = 0;
  int integer_reads = 0;
  logic traffic_running = 1'b0;
  logic traffic_done = 1'b0;
  logic cmd_block_expected = 1'b0;
  logic control_settled = 1'b0;
  logic [31:0] control_expected = CONTROL_RESET;
  int core_reset_events = 0;
  int epoch_search_first = 0;
  int epoch_start_cycle = 0;

  // Result checker state
  int res_index = 0;
  int res_last = -1;
  int res_stop_index = -1;
  int restart_request = 0;
  int restart_served = 0;
  int restart_res_first = 0;
  int restart_res_last = -1;

  // Core-side counters since the last core reset
  int epoch = 0;
  int searches_accepted = 0;
  int searches_done = 0;
  logic epoch_cmd_seen = 1'b0;

  // STATUS reads, kept for the checks at the end
  typedef struct {
    int start_cycle;
    int end_cycle;
    int epoch;
    logic [31:0] value;
  } status_read_t;
  status_read_t status_log [$];
  int status_count_before = 0;
  int status_count_epoch = -1;

  // Register port sharing
  logic background_enable = 1'b0;
  logic background_busy = 1'b0;
  logic reg_latency_check = 1'b1;

  // Failure report
  function automatic void fail(input string message);
    $display("ERROR at %0.3f ns (clk cycle %0d): %s", $realtime, cycle, message);
    $display("BENCH FAIL %s", message);
    $finish;
  endfunction

  // Result beat layout
  function automatic void show_field(input string name, input logic [127:0] expected, input logic [127:0] actual,
                                     input int lsb, input int width, input bit is_signed);
    logic [127:0] mask;
    logic [127:0] want;
    logic [127:0] got;
    longint want_value;
    longint got_value;
    string marker;
    string label;

    mask = (width >= 128) ? '1 : ((128'd1 << width) - 128'd1);
    want = (expected >> lsb) & mask;
    got = (actual >> lsb) & mask;
    want_value = longint'(want[63:0]);
    got_value = longint'(got[63:0]);
    if (is_signed && want[width-1]) begin
      want_value = want_value - (longint'(1) << width);
    end
    if (is_signed && got[width-1]) begin
      got_value = got_value - (longint'(1) << width);
    end
    marker = "";
    if (want !== got) begin
      marker = "   <-- differs";
    end

    // Left-justified names by hand, since %-14s is outside the standard's formats
    label = name;
    while (label.len() < 14) begin
      label = {label, " "};
    end
    $display("    %s expected %8d got %8d%s", label, want_value, got_value, marker);
  endfunction

  function automatic void show_result(input int index, input logic [127:0] expected, input logic [127:0] actual);
    int search;

    search = index / 2;
    $display("  result beat %0d (search %0d of the case, command beat %0d)", index, search,
             (search < search_total) ? search_beat0[search] : -1);
    $display("    expected %h", expected);
    $display("    got      %h", actual);
    show_field("tag", expected, actual, 0, 8, 0);
    show_field("beat", expected, actual, 8, 1, 0);
    if (!expected[8]) begin
      show_field("t_valid", expected, actual, 9, 1, 0);
      show_field("t_cost", expected, actual, 10, 20, 0);
      show_field("t_mv_x", expected, actual, 30, 18, 1);
      show_field("t_mv_y", expected, actual, 48, 18, 1);
      show_field("t_index", expected, actual, 66, 10, 0);
      show_field("reserved", expected, actual, 76, 52, 0);
    end else begin
      show_field("a_valid", expected, actual, 9, 1, 0);
      show_field("a_cost", expected, actual, 10, 20, 0);
      show_field("cp0_x", expected, actual, 30, 18, 1);
      show_field("cp0_y", expected, actual, 48, 18, 1);
      show_field("cp1_x", expected, actual, 66, 18, 1);
      show_field("cp1_y", expected, actual, 84, 18, 1);
      show_field("evaluations", expected, actual, 102, 2, 0);
      show_field("end_reason", expected, actual, 104, 2, 0);
      show_field("best_eval", expected, actual, 106, 2, 0);
      show_field("reserved", expected, actual, 108, 20, 0);
    end
  endfunction

  // Run settings from plusargs
  task automatic read_settings();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end

    case (test_name)
      "workload", "raster", "reset_core": begin
      end
      "clamp": begin
        cmd_gap = 20;
        res_stall = 10;
      end
      "affine": begin
        src_gap = 10;
        refill_gap = 10;
      end
      "order": begin
        refill_gap = 30;
        res_stall = 20;
      end
      "config_frac": begin
        cmd_gap = 10;
      end
      "config_cap": begin
        res_stall = 30;
      end
      "random": begin
        cmd_gap = 15;
        src_gap = 15;
        refill_gap = 15;
        res_stall = 15;
      end
      "stall": begin
        cmd_gap = 40;
        src_gap = 40;
        refill_gap = 40;
        res_stall = 40;
        long_gaps = 1'b1;
      end
      "reset_reg": begin
        src_gap = 20;
        refill_gap = 20;
        res_stall = 20;
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    case (test_name)
      "stall": case_name = "random";
      "reset_core", "reset_reg": case_name = "reset";
      default: case_name = test_name;
    endcase
    void'($value$plusargs("case=%s", case_name));
    case_dir = {"tests/cases/", case_name};
    $display("test %s, case %s, seed %0d, clk period %0.3f ns", test_name, case_name, seed, period_ns);
  endtask

  // Case files
  task automatic load_case();
    int beat;
    int search;
    int refill_sum;

    foreach (counts[k]) begin
      counts[k] = 32'd0;
    end
    $readmemh({case_dir, "/counts.hex"}, counts);
    cmd_total = int'(counts[0]);
    src_total = int'(counts[1]);
    refill_total = int'(counts[2]);
    res_total = int'(counts[3]);
    segment_total = int'(counts[4]);
    control_value = counts[5];
    if (segment_total < 1 || cmd_total < 1 || res_total < 2) begin
      fail($sformatf("case %s: counts.hex is missing or empty", case_name));
    end
    if (cmd_total > CMD_DEPTH || src_total > SRC_DEPTH || refill_total > REFILL_DEPTH || res_total > RES_DEPTH ||
        segment_total > SEGMENT_DEPTH) begin
      fail($sformatf("case %s is larger than the bench's memories", case_name));
    end
    if (control_value[31:4] != 28'd0 || !control_value[0]) begin
      fail($sformatf("case %s: CONTROL value %h is not a usable setting", case_name, control_value));
    end

    cmd_player.load({case_dir, "/cmd.hex"}, cmd_total);
    src_player.load({case_dir, "/src.hex"}, src_total);
    refill_player.load({case_dir, "/refill.hex"}, refill_total);
    $readmemh({case_dir, "/res.hex"}, res_expected, 0, res_total - 1);
    $readmemh({case_dir, "/seg.hex"}, segments, 0, segment_total - 1);

    // Searches in command order
    for (int k = 0; k < CMD_DEPTH; k++) begin
      cmd_ends_search[k] = 1'b0;
    end
    for (int k = 0; k < REFILL_DEPTH; k++) begin
      refill_opens_search[k] = -1;
    end
    search = 0;
    refill_sum = 0;
    beat = 0;
    while (beat < cmd_total) begin
      if (cmd_player.memory[beat][3:0] == 4'h1) begin
        if (beat + 1 >= cmd_total || search >= SEARCH_DEPTH) begin
          fail($sformatf("case %s: search at command beat %0d has no second beat", case_name, beat));
        end
        search_beat0[search] = beat;
        search_beat1[search] = beat + 1;
        search_refill_first[search] = refill_sum;
        search_refill_beats[search] = 64 * $countones(cmd_player.memory[beat][69:62]);
        if (search_refill_beats[search] > 0 && refill_sum < REFILL_DEPTH) begin
          refill_opens_search[refill_sum] = search;
        end
        refill_sum = refill_sum + search_refill_beats[search];
        cmd_ends_search[beat + 1] = 1'b1;
        search = search + 1;
        beat = beat + 2;
      end else begin
        beat = beat + 1;
      end
    end
    search_total = search;
    if (src_total != 32 * search_total || refill_total != refill_sum || res_total != 2 * search_total) begin
      fail($sformatf("case %s: %0d searches do not match %0d source, %0d refill and %0d result beats",
                     case_name, search_total, src_total, refill_total, res_total));
    end

    // Segment boundaries, with one past the end as a last entry
    for (int k = 0; k < segment_total; k++) begin
      segment_cmd[k] = int'(segments[k][127:96]);
      segment_src[k] = int'(segments[k][95:64]);
      segment_refill[k] = int'(segments[k][63:32]);
      segment_res[k] = int'(segments[k][31:0]);
      search = segment_res[k] / 2;
      if (segment_res[k] % 2 != 0 || segment_src[k] != 32 * search ||
          (search < search_total && (segment_refill[k] != search_refill_first[search] ||
                                     search_beat0[search] < segment_cmd[k]))) begin
        fail($sformatf("case %s: segment %0d does not start on a search", case_name, k));
      end
    end
    segment_cmd[segment_total] = cmd_total;
    segment_src[segment_total] = src_total;
    segment_refill[segment_total] = refill_total;
    segment_res[segment_total] = res_total;

    foreach (cmd_cycle[k]) begin
      cmd_cycle[k] = -1;
    end
    foreach (src_cycle[k]) begin
      src_cycle[k] = -1;
    end
    foreach (refill_cycle[k]) begin
      refill_cycle[k] = -1;
    end
    foreach (res_cycle[k]) begin
      res_cycle[k] = -1;
      res_seen_cycle[k] = -1;
    end
    cycle_limit = 50000 + 12000 * search_total;
    $display("case %s: %0d searches, %0d segments, CONTROL %h", case_name, search_total, segment_total, control_value);
  endtask

  // Clocks
  initial begin : core_clock
    real high_ns;
    real low_ns;

    #0.001;
    high_ns = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
    low_ns = period_ns - high_ns;
    forever begin
      #(low_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // The register clock starts 1.3 ns late, so its edges drift across the core clock's.
  initial begin : register_clock
    #1.3;
    forever begin
      reg_clk = 1'b1;
      #2.0;
      reg_clk = 1'b0;
      #2.0;
    end
  end

  // Core-side monitor
  logic [3:0] rst_history = 4'hf;
  logic core_checks_on = 1'b0;
  logic res_valid_before = 1'b0;
  logic res_ready_before = 1'b0;
  logic [127:0] res_data_before = '0;
  int res_stall_left = 0;
  int last_result_cycle = 0;

  always @(posedge clk) begin
    logic reset_in_effect;
    logic ports_quiet;
    logic reset_quiet;
    logic stall;
    int search;
    int previous;

    // The ports must be quiet from the third cycle after rst_n falls, which the fourth edge sees, until the
    // second edge after it is sampled high. The bench's own bookkeeping switches one edge later.
    reset_in_effect = !rst_history[2] && !rst_history[3];
    ports_quiet = !rst_history[2] && (!rst_history[1] || !rst_history[3]);
    reset_quiet = (rst_history == 4'hf) && rst_n;
    cycle <= cycle + 1;
    rst_history <= {rst_history[2:0], rst_n};
    if (reset_in_effect) begin
      core_checks_on <= 1'b1;
    end

    // Epoch change on a core reset
    if (reset_in_effect && restart_request != restart_served) begin
      restart_served = restart_request;
      res_index = restart_res_first;
      res_last = restart_res_last;
      res_stop_index = -1;
      epoch = epoch + 1;
      epoch_start_cycle = cycle;
      searches_accepted = 0;
      searches_done = 0;
      epoch_cmd_seen = 1'b0;
    end

    // Port rules
    if (core_checks_on) begin
      if ($isunknown({cmd_ready, src_ready, refill_ready, res_valid})) begin
        fail("unknown value on cmd_ready, src_ready, refill_ready or res_valid after reset");
      end
      if (ports_quiet && (cmd_ready || src_ready || refill_ready)) begin
        fail($sformatf("input port ready during core reset (cmd %b, src %b, refill %b)", cmd_ready, src_ready,
                       refill_ready));
      end
      if (ports_quiet && res_valid) begin
        fail("res_valid during core reset");
      end
      if (cmd_block_expected && cmd_ready) begin
        fail("cmd_ready while CONTROL enable is 0");
      end
      if (reset_quiet && res_valid_before && !res_ready_before) begin
        if (!res_valid) begin
          fail("res_valid dropped before the beat was accepted");
        end else if (res_data !== res_data_before) begin
          fail($sformatf("res_data changed while waiting for res_ready: %h became %h", res_data_before, res_data));
        end
      end
      if (res_valid && res_index > res_last) begin
        fail($sformatf("unexpected result beat %h after the last expected one", res_data));
      end
    end
    res_valid_before = core_checks_on && res_valid === 1'b1;
    res_ready_before = res_ready;
    res_data_before = res_data;

    // Accepted input beats
    if (cmd_valid && cmd_ready === 1'b1) begin
      cmd_cycle[cmd_index] = cycle;
      epoch_cmd_seen = 1'b1;
      if (cmd_ends_search[cmd_index]) begin
        searches_accepted = searches_accepted + 1;
      end
    end
    if (src_valid && src_ready === 1'b1) begin
      src_cycle[src_index] = cycle;
    end
    if (refill_valid && refill_ready === 1'b1) begin
      refill_cycle[refill_index] = cycle;

      // Refill beats of a search only follow the last window read of the search before, which makes its
      // integer span reads after its own last refill beat.
      search = refill_opens_search[refill_index];
      if (search > 0 && search_refill_beats[search - 1] > 0) begin
        previous = refill_cycle[search_refill_first[search] - 1];
        if (previous >= epoch_start_cycle && cycle - previous <= integer_reads) begin
          fail($sformatf("refill of search %0d began %0d cycles after search %0d's ended, within its %0d span reads",
                         search, cycle - previous, search - 1, integer_reads));
        end
      end
    end

    // Result beats in order
    if (core_checks_on && res_valid === 1'b1 && res_index <= res_last && res_seen_cycle[res_index] < 0) begin
      res_seen_cycle[res_index] = cycle;
    end
    if (core_checks_on && res_valid === 1'b1 && res_ready) begin
      if (res_data !== res_expected[res_index]) begin
        $display("ERROR: result beat %0d mismatch", res_index);
        show_result(res_index, res_expected[res_index], res_data);
        fail($sformatf("result beat %0d mismatch", res_index));
      end
      res_cycle[res_index] = cycle;
      if (res_expected[res_index][8]) begin
        searches_done = searches_done + 1;
      end
      res_index = res_index + 1;
      last_result_cycle = cycle;
    end

    // Result sink pattern
    stall = 1'b0;
    if (res_stall_left > 0) begin
      res_stall_left = res_stall_left - 1;
      stall = 1'b1;
    end else if (res_stall > 0 && $urandom_range(0, 99) < res_stall) begin
      stall = 1'b1;
      if (long_gaps && $urandom_range(0, 99) < 4) begin
        res_stall_left = $urandom_range(20, 80);
      end
    end
    res_ready <= !stall && res_index != res_stop_index;

    // Watchdogs
    if (!traffic_running) begin
      last_result_cycle = cycle;
    end
    if (traffic_running && res_index <= res_last && cycle - last_result_cycle > RESULT_TIMEOUT) begin
      fail($sformatf("time-out: no result beat for %0d cycles while waiting for beat %0d", RESULT_TIMEOUT, res_index));
    end
    if (cycle > cycle_limit) begin
      fail($sformatf("time-out: the run took more than %0d clk cycles", cycle_limit));
    end
  end

  // Register-side monitor
  logic [3:0] reg_history = 4'hf;
  logic reg_checks_on = 1'b0;
  logic reg_ack_before = 1'b0;

  always @(posedge reg_clk) begin
    logic reset_in_effect;
    logic reset_quiet;

    reset_in_effect = !reg_history[2] && !reg_history[3];
    reset_quiet = (reg_history == 4'hf) && reg_rst_n;
    reg_history <= {reg_history[2:0], reg_rst_n};
    if (reset_in_effect) begin
      reg_checks_on <= 1'b1;
    end

    if (reg_checks_on) begin
      if ($isunknown({reg_ack, reg_rdata})) begin
        fail("unknown value on reg_ack or reg_rdata after reset");
      end
      if (!reg_ack && reg_rdata != 32'd0) begin
        fail($sformatf("reg_rdata is %h without reg_ack", reg_rdata));
      end
      if (reg_ack && reg_ack_before) begin
        fail("reg_ack high for two cycles");
      end
      if (reg_ack && reset_in_effect) begin
        fail("reg_ack during register-port reset");
      end
      if (reg_ack && !reg_req && reset_quiet) begin
        fail("reg_ack without a request");
      end
    end
    reg_ack_before = reg_checks_on && reg_ack === 1'b1;
  end

  // One register access, called on a reg_clk edge. With hold set the request stays up after reg_ack,
  // which starts the next access at once.
  task automatic reg_access(input logic write, input logic [3:0] address, input logic [31:0] value, input bit hold,
                            output logic [31:0] rdata, output int edges);
    #(DRIVE_DELAY);
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = write ? value : 32'd0;
    edges = 0;
    rdata = 32'd0;
    forever begin
      @(posedge reg_clk);
      edges = edges + 1;
      if (reg_ack === 1'b1) begin
        break;
      end
      if (edges > REG_TIMEOUT) begin
        fail($sformatf("time-out: no reg_ack for %s of address %0d", write ? "a write" : "a read", address));
      end
    end
    rdata = reg_rdata;
    if (edges < 2) begin
      fail($sformatf("reg_ack in the cycle of the request to address %0d", address));
    end
    if (reg_latency_check && address != ADDR_STATUS && edges > FAST_LATENCY) begin
      fail($sformatf("register address %0d answered after %0d cycles", address, edges - 1));
    end
    if (reg_latency_check && address == ADDR_STATUS && edges > STATUS_LATENCY) begin
      fail($sformatf("STATUS answered after %0d cycles", edges - 1));
    end
    if (!hold) begin
      #(DRIVE_DELAY);
      reg_req = 1'b0;
      reg_we = 1'b0;
      reg_addr = 4'd0;
      reg_wdata = 32'd0;
    end
  endtask

  task automatic reg_read(input logic [3:0] address, output logic [31:0] value);
    int edges;

    reg_access(1'b0, address, 32'd0, 1'b0, value, edges);
  endtask

  task automatic reg_write(input logic [3:0] address, input logic [31:0] value);
    logic [31:0] ignored;
    int edges;

    if (address == ADDR_CONTROL) begin
      control_settled = 1'b0;
      control_expected = {28'd0, value[3:0]};
    end
    reg_access(1'b1, address, value, 1'b0, ignored, edges);
  endtask

  task automatic expect_register(input logic [3:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;

    reg_read(address, value);
    if (value !== expected) begin
      fail($sformatf("%s: register %0d reads %h, expected %h", what, address, value, expected));
    end
  endtask

  // STATUS read with the checks that hold whatever the traffic
  task automatic status_read(output logic [31:0] value);
    int edges;
    int start_cycle;
    int start_events;
    int start_epoch;
    int done_before;
    logic configured_expected;
    logic settled_before;
    int count;
    status_read_t entry;

    start_cycle = cycle;
    start_events = core_reset_events;
    start_epoch = epoch;
    done_before = searches_done;
    configured_expected = epoch_cmd_seen;
    settled_before = control_settled;
    reg_access(1'b0, ADDR_STATUS, 32'd0, 1'b0, value, edges);

    if (value[31:19] != 13'd0) begin
      fail($sformatf("STATUS %h has reserved bits set", value));
    end
    if (start_events == core_reset_events && start_epoch == epoch && rst_n) begin
      count = int'(value[15:0]);
      if (count < done_before || count > searches_done + 1 || count > searches_accepted) begin
        fail($sformatf("STATUS count %0d outside %0d..%0d (%0d searches taken)", count, done_before,
                       searches_done + 1, searches_accepted));
      end
      if (status_count_epoch == epoch && count < status_count_before) begin
        fail($sformatf("STATUS count fell from %0d to %0d", status_count_before, count));
      end
      status_count_before = count;
      status_count_epoch = epoch;
      if (value[16] && searches_accepted <= done_before) begin
        fail($sformatf("STATUS busy with every taken search finished (%0d)", done_before));
      end
      if (configured_expected && !value[17]) begin
        fail("STATUS configured is 0 after commands were taken");
      end
      if (settled_before && control_settled && value[18]) begin
        fail("STATUS cfg_pending is 1 with no CONTROL value on its way");
      end
      entry.start_cycle = start_cycle;
      entry.end_cycle = cycle;
      entry.epoch = epoch;
      entry.value = value;
      status_log.push_back(entry);
    end
  endtask

  // Poll until the core holds the last CONTROL value, then check that it says so
  task automatic wait_control_loaded(input string what);
    logic [31:0] value;
    int attempts;

    attempts = 0;
    forever begin
      status_read(value);
      if (!value[18] && value[17]) begin
        break;
      end
      attempts = attempts + 1;
      if (attempts > 40) begin
        fail($sformatf("%s: STATUS cfg_pending still 1 after %0d reads", what, attempts));
      end
      @(posedge reg_clk);
    end
    @(posedge reg_clk);
    status_read(value);
    if (!value[17] || value[18]) begin
      fail($sformatf("%s: STATUS %h after the CONTROL value was loaded", what, value));
    end
    control_settled = 1'b1;
  endtask

  // Background STATUS reads during traffic
  task automatic background_status();
    logic [31:0] value;

    while (!traffic_done) begin
      @(posedge reg_clk);
      background_busy = 1'b1;
      if (background_enable) begin
        status_read(value);
      end
      background_busy = 1'b0;
      repeat ($urandom_range(2, 12)) @(posedge reg_clk);
    end
  endtask

  task automatic pause_background();
    background_enable = 1'b0;
    wait (!background_busy);
    @(posedge reg_clk);
  endtask

  // Reset both domains from the start
  task automatic startup_reset();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (6) @(posedge reg_clk);
    @(posedge clk);
    #(DRIVE_DELAY);
    rst_n = 1'b1;
    @(posedge reg_clk);
    #(DRIVE_DELAY);
    reg_rst_n = 1'b1;
    repeat (3) @(posedge reg_clk);
  endtask

  // Register checks before traffic, ending with the case's CONTROL value in the core
  task automatic register_startup();
    logic [31:0] value;
    int edges;

    // ID and CONTROL on one held request
    @(posedge reg_clk);
    reg_access(1'b0, ADDR_ID, 32'd0, 1'b1, value, edges);
    if (value[31:16] != 16'h4d45 || value[7:0] != 8'h01) begin
      fail($sformatf("ID reads %h", value));
    end
    sad_columns = int'(value[15:8]);
    if (sad_columns != 12 && sad_columns != 16 && sad_columns != 17) begin
      fail($sformatf("ID gives %0d SAD columns", sad_columns));
    end
    integer_reads = 256 * ((32 + sad_columns - 1) / sad_columns);
    reg_access(1'b0, ADDR_CONTROL, 32'd0, 1'b0, value, edges);
    if (value !== CONTROL_RESET) begin
      fail($sformatf("CONTROL reads %h after reset", value));
    end

    // Read-only and unlisted addresses
    reg_write(ADDR_ID, 32'h0000_0000);
    reg_write(ADDR_STATUS, 32'hffff_ffff);
    for (int address = 3; address < 16; address++) begin
      reg_write(4'(address), 32'hffff_ffff);
    end
    for (int address = 3; address < 16; address++) begin
      expect_register(4'(address), 32'd0, "unlisted address");
    end
    expect_register(ADDR_ID, {16'h4d45, 8'(sad_columns), 8'h01}, "ID after a write");
    expect_register(ADDR_CONTROL, CONTROL_RESET, "CONTROL after writes elsewhere");

    // Commands stay out while enable is 0
    reg_write(ADDR_CONTROL, 32'hffff_fff2);
    expect_register(ADDR_CONTROL, 32'h0000_0002, "CONTROL with enable 0");
    wait_control_loaded("enable 0");
    repeat (2) @(posedge reg_clk);
    #(DRIVE_DELAY);
    cmd_block_expected = 1'b1;
    cmd_enable = 1'b1;
    repeat (20) @(posedge reg_clk);
    #(DRIVE_DELAY);
    cmd_block_expected = 1'b0;

    // Case setting, with the unused bits written as ones
    reg_write(ADDR_CONTROL, control_value | 32'hffff_fff0);
    expect_register(ADDR_CONTROL, control_value, "CONTROL");
    wait_control_loaded("case CONTROL value");
  endtask

  // Traffic over a range of segments
  task automatic set_ranges(input int first_segment, input int end_segment);
    cmd_first = segment_cmd[first_segment];
    cmd_last = segment_cmd[end_segment] - 1;
    src_first = segment_src[first_segment];
    src_last = segment_src[end_segment] - 1;
    refill_first = segment_refill[first_segment];
    refill_last = segment_refill[end_segment] - 1;
  endtask

  task automatic restart_players();
    @(posedge clk);
    #(DRIVE_DELAY);
    players_restart = 1'b1;
    @(posedge clk);
    #(DRIVE_DELAY);
    players_restart = 1'b0;
  endtask

  // Start of a search as the throughput figures count it, -1 while an input is missing
  function automatic int search_start(input int search, input int first_search);
    int start;
    int beat;

    start = cmd_cycle[search_beat1[search]];
    if (start < 0) begin
      return -1;
    end
    if (search_refill_beats[search] > 0) begin
      beat = search_refill_first[search] + search_refill_beats[search] - 1;
      if (refill_cycle[beat] < 0) begin
        return -1;
      end
      start = (refill_cycle[beat] > start) ? refill_cycle[beat] : start;
    end
    if (src_cycle[32 * search + 31] < 0) begin
      return -1;
    end
    start = (src_cycle[32 * search + 31] > start) ? src_cycle[32 * search + 31] : start;
    if (search > first_search) begin
      if (res_cycle[2 * search - 1] < 0) begin
        return -1;
      end
      start = (res_cycle[2 * search - 1] > start) ? res_cycle[2 * search - 1] : start;
    end
    return start;
  endfunction

  // A search that started well before a read and showed no result until well after it was busy all along.
  task automatic check_busy_log();
    int start;
    int seen;

    foreach (status_log[k]) begin
      if (status_log[k].epoch == epoch && !status_log[k].value[16]) begin
        for (int search = epoch_search_first; search < search_total; search++) begin
          start = search_start(search, epoch_search_first);
          seen = res_seen_cycle[2 * search];
          if (start >= 0 && start + 50 <= status_log[k].start_cycle && seen > status_log[k].end_cycle + 30) begin
            fail($sformatf("STATUS busy 0 at clk cycles %0d..%0d while search %0d ran (start %0d, first result %0d)",
                           status_log[k].start_cycle, status_log[k].end_cycle, search, start, seen));
          end
        end
      end
    end
  endtask

  // Throughput figures of the workload
  task automatic report_figures();
    int worst_cycles;
    int worst_latency;
    int interval;
    int start;
    int limit;

    worst_cycles = 0;
    worst_latency = 0;
    for (int search = 0; search < search_total; search++) begin
      start = search_start(search, 0);
      if (res_cycle[2 * search + 1] - start + 1 > worst_cycles) begin
        worst_cycles = res_cycle[2 * search + 1] - start + 1;
      end
      if (res_cycle[2 * search + 1] - cmd_cycle[search_beat0[search]] + 1 > worst_latency) begin
        worst_latency = res_cycle[2 * search + 1] - cmd_cycle[search_beat0[search]] + 1;
      end
    end
    interval = 0;
    if (search_total > 1) begin
      interval = (res_cycle[2 * search_total - 1] - res_cycle[1] + (search_total - 1) / 2) / (search_total - 1);
    end
    $display("FIGURE cu_cycles %0d", worst_cycles);
    $display("FIGURE cu_latency %0d", worst_latency);
    $display("FIGURE sad_columns %0d", sad_columns);
    $display("FIGURE cu_interval %0d", interval);

    limit = 8192 / sad_columns + 1500;
    if (worst_cycles > limit) begin
      fail($sformatf("a CU took %0d cycles from its start, above %0d", worst_cycles, limit));
    end
    if (interval > CU_INTERVAL_LIMIT) begin
      fail($sformatf("results came every %0d cycles on average, above %0d", interval, CU_INTERVAL_LIMIT));
    end
  endtask

  // Core reset with a STATUS read racing it, then segment next from its start. With a search given, the reset
  // comes eight cycles after that search's last source beat, while the search loads its band extents and
  // copies its source. Otherwise the held result beat is still waiting.
  task automatic core_reset(input int next, input int search);
    logic [31:0] value;
    int edges;
    logic [31:0] racing_value;
    int racing_edges;
    int accepted_before;
    int held_beat;

    pause_background();
    restart_res_first = segment_res[next];
    restart_res_last = segment_res[next + 1] - 1;
    cmd_enable = 1'b0;
    refill_enable = 1'b0;
    if (search < 0) begin
      src_enable = 1'b0;
    end
    fork
      reg_access(1'b0, ADDR_STATUS, 32'd0, 1'b0, racing_value, racing_edges);
      begin
        @(posedge reg_clk);
        if (search >= 0) begin
          held_beat = 32 * search + 31;
          src_last = held_beat;
          wait (src_cycle[held_beat] >= 0);
          src_enable = 1'b0;
          repeat (7) @(posedge clk);
        end
        @(posedge clk);
        #(DRIVE_DELAY);
        accepted_before = searches_accepted;
        rst_n = 1'b0;
        core_reset_events = core_reset_events + 1;
        control_settled = 1'b0;
        restart_request = restart_request + 1;
      end
    join
    if (racing_value[31:19] != 13'd0 || int'(racing_value[15:0]) > accepted_before) begin
      fail($sformatf("STATUS read across the core reset gave %h", racing_value));
    end

    // A STATUS read inside the reset answers at once with 0 in every core field. The register side
    // keeps cfg_pending valid through a core reset, so bit 18 may be set.
    @(posedge reg_clk);
    reg_access(1'b0, ADDR_STATUS, 32'd0, 1'b0, value, edges);
    if ((value & ~32'h0004_0000) !== 32'd0 || edges > RESET_STATUS_LATENCY) begin
      fail($sformatf("STATUS during core reset gave %h after %0d cycles", value, edges - 1));
    end
    if (restart_served != restart_request) begin
      fail("core reset not seen by the bench's monitor");
    end

    // Release with a command beat presented in the first cycle
    epoch_search_first = segment_res[next] / 2;
    set_ranges(next, next + 1);
    restart_players();
    @(posedge clk);
    #(DRIVE_DELAY);
    cmd_enable = 1'b1;
    src_enable = 1'b1;
    refill_enable = 1'b1;
    @(posedge clk);
    #(DRIVE_DELAY);
    rst_n = 1'b1;
    core_reset_events = core_reset_events + 1;

    // A register access in the first reg_clk cycle after the release
    @(posedge reg_clk);
    reg_latency_check = 1'b0;
    reg_access(1'b0, ADDR_STATUS, 32'd0, 1'b0, value, edges);
    reg_latency_check = 1'b1;
    if (value[16:0] != 17'd0 || value[31:19] != 13'd0 || edges > STATUS_LATENCY) begin
      fail($sformatf("STATUS right after the core reset gave %h after %0d cycles", value, edges - 1));
    end
    wait_control_loaded("after the core reset");
    expect_register(ADDR_CONTROL, control_expected, "CONTROL after the core reset");
    background_enable = 1'b1;
  endtask

  // One core reset at the end of every segment but the last. The first comes while a result beat waits,
  // the others at the start of the third search of the segment.
  task automatic core_reset_run();
    int search;

    wait (res_index == res_stop_index);
    repeat (20) @(posedge clk);
    if (res_valid !== 1'b1) begin
      fail($sformatf("result beat %0d not presented while the bench held res_ready low", res_stop_index));
    end
    core_reset(1, -1);

    for (int next = 2; next < segment_total; next++) begin
      search = segment_res[next - 1] / 2 + 2;
      if (search >= segment_res[next] / 2) begin
        fail($sformatf("segment %0d has fewer than three searches", next - 1));
      end
      src_last = 32 * search + 30;
      wait (src_cycle[32 * search + 30] >= 0 && cmd_cycle[search_beat1[search]] >= 0 && res_index >= 2 * search &&
            (search_refill_beats[search] == 0 ||
             refill_cycle[search_refill_first[search] + search_refill_beats[search] - 1] >= 0));
      core_reset(next, search);
    end
  endtask

  // Register-port reset, from the first reg_clk edge of the pin low to the access in the first cycle after it
  task automatic register_reset(input int hold_cycles);
    #(DRIVE_DELAY);
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = 4'd0;
    reg_wdata = 32'd0;
    reg_rst_n = 1'b0;
    control_settled = 1'b0;
    control_expected = CONTROL_RESET;
    repeat (hold_cycles) @(posedge reg_clk);
    #(DRIVE_DELAY);
    reg_rst_n = 1'b1;

    // The first access is raised with the release, while the synchronised reset still holds
    reg_latency_check = 1'b0;
    expect_register(ADDR_CONTROL, CONTROL_RESET, "CONTROL after a register-port reset");
    reg_latency_check = 1'b1;
    wait_control_loaded("after a register-port reset");
  endtask

  // Register-port resets during traffic: in a STATUS read, then at several points of a CONTROL transfer.
  // CONTROL_DISABLED only pauses commands, so the results stay the same whichever value the core keeps.
  task automatic register_reset_run();
    int results_before;

    if (control_value !== CONTROL_RESET) begin
      fail($sformatf("test reset_reg needs a case with CONTROL %h, not %h", CONTROL_RESET, control_value));
    end
    wait (res_index >= 2);
    pause_background();
    #(DRIVE_DELAY);
    reg_req = 1'b1;
    reg_we = 1'b0;
    reg_addr = ADDR_STATUS;
    repeat (2) @(posedge reg_clk);
    register_reset(5);
    background_enable = 1'b1;

    for (int delay = -1; delay <= 3; delay++) begin
      results_before = res_index;
      wait (res_index > results_before || res_index > res_last);
      pause_background();
      control_expected = CONTROL_DISABLED;
      control_settled = 1'b0;
      if (delay < 0) begin
        #(DRIVE_DELAY);
        reg_req = 1'b1;
        reg_we = 1'b1;
        reg_addr = ADDR_CONTROL;
        reg_wdata = CONTROL_DISABLED;
        @(posedge reg_clk);
      end else begin
        reg_write(ADDR_CONTROL, CONTROL_DISABLED);
        repeat (delay) @(posedge reg_clk);
      end
      register_reset(4);
      background_enable = 1'b1;
    end
  endtask

  // Final checks once every result has arrived
  task automatic finish_run();
    logic [31:0] value;
    int searches;

    repeat (200) @(posedge clk);
    if (cmd_index <= cmd_last || src_index <= src_last || refill_index <= refill_last) begin
      fail($sformatf("input beats left over: command %0d of %0d, source %0d of %0d, refill %0d of %0d",
                     cmd_index, cmd_last + 1, src_index, src_last + 1, refill_index, refill_last + 1));
    end
    traffic_done = 1'b1;
    pause_background();
    status_read(value);
    searches = search_total - epoch_search_first;
    if (value[15:0] != 16'(searches) || value[16] || !value[17] || value[18]) begin
      fail($sformatf("STATUS %h at the end, expected %0d searches, idle and configured", value, searches));
    end
    expect_register(ADDR_CONTROL, control_expected, "CONTROL at the end");
    check_busy_log();
    $display("%0d result beats checked, %0d STATUS reads", res_total - 2 * epoch_search_first, status_log.size());
    if (test_name == "workload") begin
      report_figures();
    end
    $display("BENCH PASS");
    $finish;
  endtask

  // Test sequence
  initial begin : director
    read_settings();
    load_case();
    startup_reset();

    // The segment ranges are loaded before the command player is first enabled
    if (test_name == "reset_core") begin
      if (segment_total < 2) begin
        fail($sformatf("test reset_core needs a case with two segments, %s has %0d", case_name, segment_total));
      end
      set_ranges(0, 1);
      res_last = segment_res[1] - 1;
      res_stop_index = segment_res[0] + ((segment_res[1] - segment_res[0]) / 2 | 1);
    end else begin
      set_ranges(0, segment_total);
      res_last = res_total - 1;
    end
    restart_players();

    register_startup();
    #(DRIVE_DELAY);
    src_enable = 1'b1;
    refill_enable = 1'b1;
    traffic_running = 1'b1;
    background_enable = 1'b1;
    fork
      background_status();
    join_none

    if (test_name == "reset_core") begin
      core_reset_run();
    end else if (test_name == "reset_reg") begin
      register_reset_run();
    end
    wait (res_index > res_last);
    finish_run();
  end

endmodule
