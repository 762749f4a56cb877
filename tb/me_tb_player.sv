`timescale 1ns / 1ps

// Replays a range of one case stream on a valid/ready input port
module me_tb_player #(
  parameter int WIDTH = 128,
  parameter int DEPTH = 4096
) (
  input  logic             clk,
  input  logic             enable,
  input  logic             restart,
  input  int               first,
  input  int               last,
  input  int               gap_percent,
  input  logic             long_gaps,
  input  logic             ready,
  output logic             valid,
  output logic [WIDTH-1:0] data,
  output int               index
);

  logic [WIDTH-1:0] memory [DEPTH];
  int gap_left;

  initial begin
    valid = 1'b0;
    data = '0;
    index = 0;
    gap_left = 0;
  end

  task automatic load(input string path, input int count);
    if (count > 0) begin
      $readmemh(path, memory, 0, count - 1);
    end
  endtask

  function automatic logic pick_beat();
    if (gap_left > 0) begin
      gap_left = gap_left - 1;
      return 1'b0;
    end
    if (gap_percent > 0 && $urandom_range(0, 99) < gap_percent) begin
      if (long_gaps && $urandom_range(0, 99) < 4) begin
        gap_left = $urandom_range(20, 80);
      end
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // Beat selection
  always @(posedge clk) begin
    int next;

    next = index;
    if (valid && ready === 1'b1) begin
      next = index + 1;
    end
    if (restart) begin
      next = first;
    end
    index <= next;

    // The sender holds a beat until it is taken, except when its own side is reset.
    if (!enable || restart) begin
      valid <= 1'b0;
    end else if (!valid || ready === 1'b1) begin
      if (next <= last && pick_beat()) begin
        valid <= 1'b1;
        data <= memory[next];
      end else begin
        valid <= 1'b0;
      end
    end
  end

endmodule
