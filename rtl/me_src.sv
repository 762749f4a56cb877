// Source buffer. Source beats are written into two 32-word slots of the single-port macro, filled
// alternately, and a full slot is copied into the 16x16 CU register array when the sequencer asks.
// The copy reads one word a cycle and has priority on the macro, so pending writes wait in the skid
// buffer and src_ready falls while a copy runs. A slot is freed in the cycle its copy ends.
module me_src (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,

  input  logic          src_valid,
  output logic          src_ready,
  input  logic [63:0]   src_data,

  output logic          cu_avail,
  input  logic          copy_start,
  output logic          copy_done,
  output logic [2047:0] src_cu
);

  // Port-side slot accounting
  logic       copy_slot;
  logic       port_take;
  logic       port_slot;
  logic [4:0] port_beat;
  logic       port_last;
  logic [1:0] slot_owned;
  logic [1:0] slot_kept;
  logic       open_if_idle;
  logic       open_if_take;
  logic       port_open;

  assign port_take = src_valid & src_ready;
  assign port_last = port_take & (port_beat == 5'd31);
  assign slot_kept = slot_owned & ~({copy_slot, ~copy_slot} & {2{copy_done}});

  // src_valid arrives late in the cycle, so the next src_ready is prepared for both outcomes.
  assign open_if_idle = ~slot_kept[port_slot];
  assign open_if_take = (port_beat == 5'd31) ? ~slot_kept[~port_slot] : ~slot_kept[port_slot];
  assign port_open = port_take ? open_if_take : open_if_idle;

  always_ff @(posedge clk) begin
    if (rst) begin
      port_slot <= 1'b0;
      port_beat <= 5'd0;
      slot_owned <= 2'b00;
    end else begin
      if (port_take) begin
        port_beat <= port_beat + 5'd1;
      end
      if (port_last) begin
        port_slot <= ~port_slot;
      end
      slot_owned <= slot_kept;
      if (port_last) begin
        slot_owned[port_slot] <= 1'b1;
      end
    end
  end

  // Input skid buffer
  logic        beat_valid;
  logic        beat_ready;
  logic [63:0] beat;

  me_skid #(.WIDTH(64)) u_src_skid (
    .clk       (clk),
    .rst       (rst),
    .enable    (port_open),
    .in_valid  (src_valid),
    .in_ready  (src_ready),
    .in_data   (src_data),
    .out_valid (beat_valid),
    .out_ready (beat_ready),
    .out_data  (beat)
  );

  // Copy sequence
  // Word n is addressed n + 1 cycles after copy_start and reaches the array two cycles later through the
  // wrapper register, so copy_done follows copy_start by 35 cycles.
  logic       copy_busy;
  logic       reading;
  logic [4:0] read_word;
  logic       read_next;
  logic       load_pending;
  logic [4:0] load_index;
  logic [31:0] word_load;

  assign read_next = copy_start | (reading & (read_word != 5'd31));

  always_ff @(posedge clk) begin
    if (rst) begin
      copy_slot <= 1'b0;
      copy_busy <= 1'b0;
      reading <= 1'b0;
      load_pending <= 1'b0;
      word_load <= '0;
      copy_done <= 1'b0;
    end else begin
      if (copy_start) begin
        copy_busy <= 1'b1;
      end else if (copy_done) begin
        copy_busy <= 1'b0;
      end
      if (copy_done) begin
        copy_slot <= ~copy_slot;
      end
      reading <= read_next;
      load_pending <= reading;
      word_load <= '0;
      if (load_pending) begin
        word_load[load_index] <= 1'b1;
      end
      copy_done <= word_load[31];
    end
  end

  always_ff @(posedge clk) begin
    if (copy_start) begin
      read_word <= 5'd0;
    end else if (reading) begin
      read_word <= read_word + 5'd1;
    end
    load_index <= read_word;
  end

  // Macro write side
  logic       write_slot;
  logic [4:0] write_beat;
  logic       write_take;
  logic [1:0] slot_full;

  assign beat_ready = ~read_next;
  assign write_take = beat_valid & beat_ready;
  assign cu_avail = slot_full[copy_slot] & ~copy_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_slot <= 1'b0;
      write_beat <= 5'd0;
      slot_full <= 2'b00;
    end else begin
      if (write_take) begin
        write_beat <= write_beat + 5'd1;
      end
      if (write_take & (write_beat == 5'd31)) begin
        write_slot <= ~write_slot;
        slot_full[write_slot] <= 1'b1;
      end
      if (copy_done) begin
        slot_full[copy_slot] <= 1'b0;
      end
    end
  end

  // Macro pins, driven from flops
  logic        sram_ce;
  logic        sram_we;
  logic [6:0]  sram_addr;
  logic [63:0] sram_wdata;
  logic [63:0] sram_rdata;

  always_ff @(posedge clk) begin
    if (rst) begin
      sram_ce <= 1'b0;
      sram_we <= 1'b0;
    end else begin
      sram_ce <= read_next | write_take;
      sram_we <= write_take;
    end
  end

  always_ff @(posedge clk) begin
    if (copy_start) begin
      sram_addr <= {1'b0, copy_slot, 5'd0};
    end else if (read_next) begin
      sram_addr <= {1'b0, copy_slot, read_word + 5'd1};
    end else if (write_take) begin
      sram_addr <= {1'b0, write_slot, write_beat};
    end
    if (write_take) begin
      sram_wdata <= beat;
    end
  end

  me_sram_128x64 u_src_buf (
    .clk   (clk),
    .ce    (sram_ce),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (sram_wdata),
    .rdata (sram_rdata)
  );

  // CU register array, one gated 64-bit word per beat
  for (genvar word = 0; word < 32; word++) begin : g_cu_word
    logic        gclk;
    logic [63:0] samples;

    me_clock_gate u_word_gate (
      .clk         (clk),
      .enable      (word_load[word]),
      .test_enable (scan_en),
      .gclk        (gclk)
    );

    always_ff @(posedge gclk) begin
      samples <= sram_rdata;
    end

    assign src_cu[64 * word +: 64] = samples;
  end

  // Checks
  copy_when_full : assert property (@(posedge clk) disable iff (rst) copy_start |-> cu_avail);

endmodule
