// Command decoder. Beats arrive through a skid buffer and are handled strictly in order, and a search is
// written into a two-entry queue in two halves that the sequencer sees once both are in. A map write or
// swap waits until the queue is empty and every search already handed over has loaded its band extents,
// so each search reads the map that its place in the stream implies. Other opcodes are taken and dropped.
module me_cmd (
  input  logic            clk,
  input  logic            rst,

  input  logic            cmd_valid,
  output logic            cmd_ready,
  input  logic [127:0]    cmd_data,

  input  logic            cfg_configured,
  input  logic            cfg_enable,

  output logic            srch_valid,
  input  logic            srch_ready,
  output me_pkg::search_t srch,
  input  logic            ext_pending,

  output logic            map_valid,
  input  logic            map_ready,
  output logic            map_swap,
  output logic [1:0]      map_ref,
  output logic [5:0]      map_word,
  output logic [59:0]     map_entries
);

  import me_pkg::*;

  // Input skid buffer
  logic         beat_valid;
  logic         beat_ready;
  logic [127:0] beat;

  me_skid #(.WIDTH(128)) u_cmd_skid (
    .clk       (clk),
    .rst       (rst),
    .enable    (cfg_configured & cfg_enable),
    .in_valid  (cmd_valid),
    .in_ready  (cmd_ready),
    .in_data   (cmd_data),
    .out_valid (beat_valid),
    .out_ready (beat_ready),
    .out_data  (beat)
  );

  // Search queue
  logic [121:4] first_half [2];
  logic [107:0] second_half [2];
  logic [1:0]   entry_valid;
  logic         head;
  logic         tail;
  logic         continuation;

  // Decode
  logic [3:0] opcode;
  logic       is_search;
  logic       is_map;
  logic       map_free;
  logic       take_first;
  logic       take_second;
  logic       take_map;
  logic       pop;

  assign opcode = beat[3:0];
  assign is_search = opcode == OP_SEARCH;
  assign is_map = (opcode == OP_MAP_WRITE) | (opcode == OP_MAP_SWAP);

  assign map_free = (entry_valid == 2'b00) & ~ext_pending;

  always_comb begin
    beat_ready = 1'b0;
    if (~map_valid) begin
      if (continuation) begin
        beat_ready = 1'b1;
      end else if (is_search) begin
        beat_ready = ~entry_valid[tail];
      end else if (is_map) begin
        beat_ready = map_free;
      end else begin
        beat_ready = 1'b1;
      end
    end
  end

  assign take_first = beat_valid & beat_ready & ~continuation & is_search;
  assign take_second = beat_valid & beat_ready & continuation;
  assign take_map = beat_valid & beat_ready & ~continuation & is_map;
  assign pop = srch_valid & srch_ready;

  // Queue control
  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= 2'b00;
      head <= 1'b0;
      tail <= 1'b0;
      continuation <= 1'b0;
    end else begin
      if (take_first) begin
        continuation <= 1'b1;
      end
      if (take_second) begin
        continuation <= 1'b0;
        entry_valid[tail] <= 1'b1;
        tail <= ~tail;
      end
      if (pop) begin
        entry_valid[head] <= 1'b0;
        head <= ~head;
      end
    end
  end

  // Queue data
  always_ff @(posedge clk) begin
    if (take_first) begin
      first_half[tail] <= beat[121:4];
    end
    if (take_second) begin
      second_half[tail] <= beat[107:0];
    end
  end

  // Head search
  logic [121:4] head_first;
  logic [107:0] head_second;

  assign head_first = first_half[head];
  assign head_second = second_half[head];
  assign srch_valid = entry_valid[head];

  always_comb begin
    srch.tag = head_first[11:4];
    srch.cu_x = head_first[23:12];
    srch.cu_y = head_first[35:24];
    srch.win_x = head_first[46:36];
    srch.win_y = head_first[56:47];
    srch.ref_idx = head_first[58:57];
    srch.clamp = head_first[59];
    srch.affine_limit = head_first[61:60];
    srch.refill_mask = head_first[69:62];
    srch.lambda = head_first[85:70];
    srch.mvp_x = head_first[103:86];
    srch.mvp_y = head_first[121:104];
    srch.start_mv_x = head_second[17:0];
    srch.start_mv_y = head_second[35:18];
    srch.cp0_x = head_second[53:36];
    srch.cp0_y = head_second[71:54];
    srch.cp1_x = head_second[89:72];
    srch.cp1_y = head_second[107:90];
  end

  // Map command register
  logic map_word_ok;

  assign map_word_ok = (opcode == OP_MAP_SWAP) | (beat[11:6] < 6'd56);

  always_ff @(posedge clk) begin
    if (rst) begin
      map_valid <= 1'b0;
    end else if (take_map) begin
      map_valid <= map_word_ok;
    end else if (map_ready) begin
      map_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take_map) begin
      map_swap <= opcode == OP_MAP_SWAP;
      map_ref <= beat[5:4];
      map_word <= beat[11:6];
      map_entries <= beat[71:12];
    end
  end

  // Checks
  // The map path relies on ext_pending rising in the cycle after a hand-over.
  pending_after_pop : assert property (@(posedge clk) disable iff (rst) pop |=> ext_pending);
  map_order : assert property (@(posedge clk) disable iff (rst) map_valid |-> (entry_valid == 2'b00) & ~continuation & ~ext_pending);

endmodule
