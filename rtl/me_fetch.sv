// Reference fetcher. It owns the four window banks and the two boundary-map macros. A read names a
// window row and an absolute start column and returns the 32 samples from that column on, four cycles
// later, with every sample at or right of the band's first dirty column replaced by the last clean one
// when the search clamps. Refill beats and map commands use the macro pins in cycles without reads, and
// the 16 band extents of a search are loaded from the active map into registers at its start.
module me_fetch
  import me_pkg::*;
(
  input  logic clk,
  input  logic rst,

  // Window refill
  input  logic         refill_begin,
  input  logic [7:0]   refill_mask,
  output logic         refill_done,
  output logic         refill_open,
  input  logic         refill_port_take,
  input  logic         refill_valid,
  output logic         refill_ready,
  input  logic [127:0] refill_data,

  // Map commands
  input  logic        map_valid,
  output logic        map_ready,
  input  logic        map_swap,
  input  logic [1:0]  map_ref,
  input  logic [5:0]  map_word,
  input  logic [59:0] map_entries,

  // Band extents of the search
  input  logic                       ext_start,
  input  logic [1:0]                 ext_ref_idx,
  input  logic signed [9:0]          ext_win_y,
  input  logic signed [POS_BITS-1:0] ext_x0,
  input  logic                       ext_clamp,
  output logic                       ext_done,
  output logic [16*EXTENT_BITS-1:0]  band_f,
  output logic [15:0]                band_bad,
  output logic [15:0]                band_free,

  // Span read
  input  logic                       rd_valid,
  input  logic [5:0]                 rd_row,
  input  logic signed [POS_BITS-1:0] rd_x,
  input  logic                       rd_clamp,
  input  span_tag_t                  rd_tag,
  output logic                       span_valid,
  output logic [255:0]               span,
  output span_tag_t                  span_tag,
  output span_tag_t                  span_tag_early
);

  // Refill beats at the port. The skid buffer's ready is a register, so the window closes in the cycle
  // that takes the last beat, to avoid accepting a beat of the next search.
  logic [9:0] port_left;
  logic [9:0] port_total;

  always_comb begin
    port_total = '0;
    for (int s = 0; s < 8; s++) begin
      port_total = port_total + {9'd0, refill_mask[s]};
    end
    port_total = port_total << 6;
  end

  assign refill_open = port_left > {9'd0, refill_port_take};

  always_ff @(posedge clk) begin
    if (rst) begin
      port_left <= '0;
    end else if (refill_begin) begin
      port_left <= port_total;
    end else if (refill_port_take) begin
      port_left <= port_left - 10'd1;
    end
  end

  // Refill writes
  logic [7:0] stripes_left;
  logic [5:0] refill_row;
  logic [2:0] stripe;
  logic       refill_take;

  always_comb begin
    stripe = '0;
    for (int s = 7; s >= 0; s--) begin
      if (stripes_left[s]) begin
        stripe = 3'(s);
      end
    end
  end

  assign refill_ready = stripes_left != '0;
  assign refill_done = stripes_left == '0;
  assign refill_take = refill_valid & refill_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      stripes_left <= '0;
      refill_row <= '0;
    end else if (refill_begin) begin
      stripes_left <= refill_mask;
      refill_row <= '0;
    end else if (refill_take) begin
      refill_row <= refill_row + 6'd1;
      for (int s = 0; s < 8; s++) begin
        if ((refill_row == 6'd63) & (stripe == 3'(s))) begin
          stripes_left[s] <= 1'b0;
        end
      end
    end
  end

  // Read address
  logic [EXTENT_BITS-1:0]       rd_f;
  logic signed [POS_BITS-1:0]   rd_word_x;
  logic                         rd_left;
  logic [3:0]                   rd_f_word;
  logic [3:0]                   rd_word;
  logic [1:0]                   bank_word [4];

  logic [EXTENT_BITS-1:0] band_extent [WINDOW_BANDS];

  for (genvar k = 0; k < WINDOW_BANDS; k++) begin : g_band_extent
    assign band_extent[k] = band_f[EXTENT_BITS*k +: EXTENT_BITS];
  end

  assign rd_f = band_extent[rd_row[5:2]];
  assign rd_word = rd_x[6:3];
  assign rd_word_x = {rd_x[POS_BITS-1:3], 3'b000};
  assign rd_left = rd_clamp & ($signed({{(POS_BITS-EXTENT_BITS){1'b0}}, rd_f}) <= rd_word_x);
  assign rd_f_word = rd_f[6:3] - {3'b000, rd_f[2:0] == 3'd0};

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_word[b] = rd_word[3:2] + {1'b0, 2'(b) < rd_word[1:0]};
      if (rd_left & (rd_f_word[1:0] == 2'(b))) begin
        bank_word[b] = rd_f_word[3:2];
      end
    end
  end

  // Window bank pins
  logic [3:0]  bank_ce;
  logic [3:0]  bank_we;
  logic [7:0]  bank_addr [4];
  logic [63:0] bank_wdata [4];
  logic [63:0] bank_rdata [4];

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_ce <= '0;
      bank_we <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        bank_ce[b] <= rd_valid | (refill_take & (stripe[0] == 1'(b >> 1)));
        bank_we[b] <= ~rd_valid & refill_take;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (rd_valid) begin
        bank_addr[b] <= {rd_row, bank_word[b]};
      end else if (refill_take) begin
        bank_addr[b] <= {refill_row, stripe[2:1]};
        bank_wdata[b] <= refill_data[64*(b & 1) +: 64];
      end
    end
  end

  for (genvar b = 0; b < 4; b++) begin : u_win_bank
    me_sram_256x64 u_sram (
      .clk   (clk),
      .ce    (bank_ce[b]),
      .we    (bank_we[b]),
      .addr  (bank_addr[b]),
      .wdata (bank_wdata[b]),
      .rdata (bank_rdata[b])
    );
  end

  // Read pipeline
  logic                       p1_valid;
  logic                       p1_clamp;
  logic [EXTENT_BITS-1:0]     p1_f;
  logic signed [POS_BITS-1:0] p1_x;
  span_tag_t                  p1_tag;
  logic                       p2_valid;
  logic                       p2_clamp;
  logic [EXTENT_BITS-1:0]     p2_f;
  logic signed [POS_BITS-1:0] p2_x;
  span_tag_t                  p2_tag;
  logic                       p3_valid;
  logic [31:0]                p3_raw;
  logic [4:0]                 p3_rep;
  logic [4:0]                 p3_rotate;
  span_tag_t                  p3_tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      p1_valid <= 1'b0;
      p2_valid <= 1'b0;
      p3_valid <= 1'b0;
      span_valid <= 1'b0;
    end else begin
      p1_valid <= rd_valid;
      p2_valid <= p1_valid;
      p3_valid <= p2_valid;
      span_valid <= p3_valid;
    end
  end

  always_ff @(posedge clk) begin
    p1_clamp <= rd_clamp;
    p1_f <= rd_f;
    p1_x <= rd_x;
    p1_tag <= rd_tag;
    p2_clamp <= p1_clamp;
    p2_f <= p1_f;
    p2_x <= p1_x;
    p2_tag <= p1_tag;
  end

  // Clamp mask, sample p raw while x + p <= F - 1
  logic signed [POS_BITS:0] p2_reach;
  logic [31:0]              p2_raw;

  assign p2_reach = $signed({1'b0, {(POS_BITS-EXTENT_BITS){1'b0}}, p2_f}) + $signed({~p2_x[POS_BITS-1], ~p2_x});

  always_comb begin
    for (int p = 0; p < 32; p++) begin
      p2_raw[p] = 5'(p) <= p2_reach[4:0];
    end
    if (~p2_clamp | (p2_reach > 17'sd30)) begin
      p2_raw = '1;
    end else if (p2_reach < 17'sd0) begin
      p2_raw = '0;
    end
  end

  always_ff @(posedge clk) begin
    p3_raw <= p2_raw;
    p3_rep <= p2_f[4:0] - 5'd1;
    p3_rotate <= p2_x[4:0];
    p3_tag <= p2_tag;
  end

  assign span_tag_early = p3_tag;

  // Rotation and clamp. Byte q of the four bank words is window column q mod 32, so a rotation by the
  // start column gives the span, and the last clean sample sits at (F - 1) mod 32 in every case.
  logic [7:0]   bank_byte [32];
  logic [7:0]   replica;
  logic [255:0] clamped;

  always_comb begin
    for (int q = 0; q < 32; q++) begin
      bank_byte[q] = bank_rdata[q >> 3][8*(q & 7) +: 8];
    end
  end

  assign replica = bank_byte[p3_rep];

  always_comb begin
    for (int p = 0; p < 32; p++) begin
      clamped[8*p +: 8] = p3_raw[p] ? bank_byte[5'(p) + p3_rotate] : replica;
    end
  end

  // A reversed span (samples 22 down to 0) lets the interpolator use phase 4 for phase 12
  always_ff @(posedge clk) begin
    if (p3_valid) begin
      span <= clamped;
      if (p3_tag.reverse) begin
        for (int p = 0; p < 23; p++) begin
          span[8*p +: 8] <= clamped[8*(22-p) +: 8];
        end
      end
      span_tag <= p3_tag;
    end
  end

  // Active map
  logic       map_active;
  logic       ext_busy;
  logic       map_take;
  logic [7:0] map_base;

  assign map_ready = ~ext_busy;
  assign map_take = map_valid & map_ready;
  assign map_base = 8'(MAP_WORDS_PER_REF * map_ref);

  always_ff @(posedge clk) begin
    if (rst) begin
      map_active <= 1'b0;
    end else if (map_take & map_swap) begin
      map_active <= ~map_active;
    end
  end

  // Extent load
  logic [1:0]               ext_step;
  logic                     ext_reading;
  logic [1:0]               ext_ref;
  logic signed [10:0]       ext_band;
  logic [8:0]               ext_first;
  logic [5:0]               ext_quotient;
  logic [5:0]               ext_word;
  logic [2:0]               ext_entry;
  logic [3:0]               ext_count;
  logic signed [POS_BITS:0] ext_x0_q;
  logic signed [POS_BITS:0] ext_free_limit;
  logic                     ext_clamp_q;
  logic signed [10:0]       ext_band_next;
  logic                     ext_advance;

  assign ext_band_next = ext_band + 11'sd1;
  assign ext_advance = (ext_band_next >= 11'sd1) & (ext_band_next <= $signed(11'(MAP_BANDS - 1)));

  always_ff @(posedge clk) begin
    if (rst) begin
      ext_busy <= 1'b0;
      ext_step <= '0;
      ext_reading <= 1'b0;
    end else begin
      if (ext_start) begin
        ext_busy <= 1'b1;
        ext_step <= 2'd1;
      end else if (ext_step == 2'd1) begin
        ext_step <= 2'd2;
      end else if (ext_step == 2'd2) begin
        ext_step <= 2'd0;
        ext_reading <= 1'b1;
      end
      if (ext_reading & (ext_count == 4'(WINDOW_BANDS - 1))) begin
        ext_reading <= 1'b0;
      end
      if (ext_done) begin
        ext_busy <= 1'b0;
      end
    end
  end

  // First band and its map word. The division by 5 is a multiply by 205 / 1024, exact below 1024.
  always_ff @(posedge clk) begin
    if (ext_start) begin
      ext_ref <= ext_ref_idx;
      ext_band <= {ext_win_y[9], ext_win_y};
      ext_x0_q <= {ext_x0[POS_BITS-1], ext_x0};
      ext_free_limit <= {ext_x0[POS_BITS-1], ext_x0} + (POS_BITS+1)'(128);
      ext_clamp_q <= ext_clamp;
      if (ext_win_y < 10'sd0) begin
        ext_first <= '0;
      end else if (ext_win_y > $signed(10'(MAP_BANDS - 1))) begin
        ext_first <= 9'(MAP_BANDS - 1);
      end else begin
        ext_first <= 9'(ext_win_y);
      end
    end
    if (ext_step == 2'd1) begin
      ext_quotient <= 6'((ext_first * 17'd205) >> 10);
    end
    if (ext_step == 2'd2) begin
      ext_word <= ext_quotient;
      ext_entry <= 3'(ext_first - 9'(5 * ext_quotient));
      ext_count <= '0;
    end
    if (ext_reading) begin
      ext_count <= ext_count + 4'd1;
      ext_band <= ext_band_next;
      if (ext_advance) begin
        if (ext_entry == 3'd4) begin
          ext_entry <= '0;
          ext_word <= ext_word + 6'd1;
        end else begin
          ext_entry <= ext_entry + 3'd1;
        end
      end
    end
  end

  // Map pins
  logic [1:0]  map_ce;
  logic [1:0]  map_we;
  logic [7:0]  map_addr [2];
  logic [63:0] map_wdata [2];
  logic [63:0] map_rdata [2];
  logic        map_write;

  assign map_write = map_take & ~map_swap & (map_word < 6'(MAP_WORDS_PER_REF));

  always_ff @(posedge clk) begin
    if (rst) begin
      map_ce <= '0;
      map_we <= '0;
    end else begin
      for (int m = 0; m < 2; m++) begin
        map_ce[m] <= (ext_reading & (map_active == 1'(m))) | (map_write & (map_active != 1'(m)));
        map_we[m] <= map_write & (map_active != 1'(m));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 2; m++) begin
      if (ext_reading) begin
        map_addr[m] <= 8'(MAP_WORDS_PER_REF * ext_ref) + {2'b00, ext_word};
      end else if (map_write) begin
        map_addr[m] <= map_base + {2'b00, map_word};
        map_wdata[m] <= {4'b0000, map_entries};
      end
    end
  end

  for (genvar m = 0; m < 2; m++) begin : u_map
    me_sram_256x64 u_sram (
      .clk   (clk),
      .ce    (map_ce[m]),
      .we    (map_we[m]),
      .addr  (map_addr[m]),
      .wdata (map_wdata[m]),
      .rdata (map_rdata[m])
    );
  end

  // Extent cache
  logic [2:0]             ext_entry_d [3];
  logic [3:0]             ext_count_d [3];
  logic [2:0]             ext_read_d;
  logic [2:0]             ext_active_d;
  logic [63:0]            ext_rdata;
  logic [EXTENT_BITS-1:0] ext_f;

  always_ff @(posedge clk) begin
    if (rst) begin
      ext_read_d <= '0;
    end else begin
      ext_read_d <= {ext_read_d[1:0], ext_reading};
    end
  end

  always_ff @(posedge clk) begin
    ext_entry_d[0] <= ext_entry;
    ext_count_d[0] <= ext_count;
    ext_active_d[0] <= map_active;
    for (int d = 1; d < 3; d++) begin
      ext_entry_d[d] <= ext_entry_d[d-1];
      ext_count_d[d] <= ext_count_d[d-1];
      ext_active_d[d] <= ext_active_d[d-1];
    end
  end

  logic ext_f_bad;
  logic ext_f_free;

  assign ext_rdata = map_rdata[ext_active_d[2]];
  assign ext_done = ext_read_d[2] & (ext_count_d[2] == 4'(WINDOW_BANDS - 1));

  // Entries and bands are selected by compares. A variable part-select here could point past the
  // vector (entry 5 to 7 of a map word), and tools disagree on what such a read or write gives.
  always_comb begin
    ext_f = ext_rdata[EXTENT_BITS-1:0];
    for (int k = 1; k < 5; k++) begin
      if (ext_entry_d[2] == 3'(k)) begin
        ext_f = ext_rdata[EXTENT_BITS*k +: EXTENT_BITS];
      end
    end
  end

  assign ext_f_bad = ext_clamp_q & ((ext_f == '0) | ($signed({5'b00000, ext_f}) <= ext_x0_q));
  assign ext_f_free = ext_clamp_q & ($signed({5'b00000, ext_f}) <= ext_free_limit);

  always_ff @(posedge clk) begin
    for (int k = 0; k < WINDOW_BANDS; k++) begin
      if (ext_read_d[2] & (ext_count_d[2] == 4'(k))) begin
        band_f[EXTENT_BITS*k +: EXTENT_BITS] <= ext_f;
        band_bad[k] <= ext_f_bad;
        band_free[k] <= ext_f_free;
      end
    end
  end

  // Reads and refill writes exclusive. Like every check here it waits for a known reset, because
  // four-state runs start with unknown registers.
  read_write_exclusive : assert property (@(posedge clk) disable iff (rst !== 1'b0) !(rd_valid && refill_take));

endmodule
