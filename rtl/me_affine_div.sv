// Q16.16 division a * 2^16 / b, rounded half away from zero and saturated to 32 bits, for b > 0.
// We take |a| * 2^17 / b as a 32-bit integer quotient by restoring division, four bits a cycle
// against the 15 multiples of b, and round it by (Q + 1) >> 1. Issue to result is 10 cycles.
// The caller gives 3 b with b, so every multiple is one addition away.
module me_affine_div (
  input  logic               clk,
  input  logic               rst,
  input  logic               dclk,

  input  logic               load,
  input  logic signed [57:0] dividend,
  input  logic [39:0]        divisor,
  input  logic [43:0]        divisor_3,

  output logic               finish,
  output logic signed [31:0] quotient
);

  // Cycle count: 1 to 8 are the quotient steps, 9 rounds
  logic [3:0] count;

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= 4'd0;
    end else if (load) begin
      count <= 4'd1;
    end else if (count == 4'd9) begin
      count <= 4'd0;
    end else if (count != 4'd0) begin
      count <= count + 4'd1;
    end
  end

  assign finish = count == 4'd9;

  // Setup: magnitude and sign of the dividend saturated to 40 bits, and the odd multiples of b
  logic               negative;
  logic               saturated;
  logic [43:0]        remainder;
  logic [31:0]        low_bits;
  logic [31:0]        digits;
  logic [43:0]        multiple [16];
  logic [43:0]        odd [8];

  always_comb begin
    multiple[0] = '0;
    for (int k = 1; k < 16; k++) begin
      if (k % 2 == 1) begin
        multiple[k] = odd[k / 2];
      end else if (k % 4 == 2) begin
        multiple[k] = odd[k / 4] << 1;
      end else if (k % 8 == 4) begin
        multiple[k] = odd[k / 8] << 2;
      end else begin
        multiple[k] = odd[0] << 3;
      end
    end
  end

  // Quotient step: the largest k with k b <= 16 R + next four bits
  logic [43:0] shifted;
  logic [44:0] difference [16];
  logic [3:0]  digit;

  always_comb begin
    shifted = {remainder[39:0], low_bits[31:28]};
    digit = 4'd0;
    for (int k = 0; k < 16; k++) begin
      difference[k] = {1'b0, shifted} - {1'b0, multiple[k]};
      if (!difference[k][44]) begin
        digit = 4'(k);
      end
    end
  end

  // Rounding: (Q + 1) >> 1. For a negative dividend -((Q + 1) >> 1) = (~Q + 1) >>> 1.
  logic signed [33:0] signed_digits;
  logic [31:0]        rounded;

  assign signed_digits = negative ? ~{2'b00, digits} : {2'b00, digits};
  assign rounded = 32'((signed_digits + 34'sd1) >>> 1);

  always_ff @(posedge dclk) begin
    if (load) begin
      logic signed [39:0] clipped;
      logic [39:0]        magnitude;
      logic [43:0]        base;
      if (dividend > 58'sh7f_ffff_ffff) begin
        clipped = 40'sh7f_ffff_ffff;
      end else if (dividend < -58'sh80_0000_0000) begin
        clipped = -40'sh80_0000_0000;
      end else begin
        clipped = 40'(dividend);
      end
      magnitude = clipped[39] ? 40'(-clipped) : 40'(clipped);
      negative <= clipped[39];
      remainder <= 44'(magnitude >> 15);
      low_bits <= {magnitude[14:0], 17'd0};
      base = 44'(divisor);
      odd[0] <= base;
      odd[1] <= divisor_3;
      odd[2] <= (base << 2) + base;
      odd[3] <= (base << 3) - base;
      odd[4] <= (base << 3) + base;
      odd[5] <= (base << 3) + divisor_3;
      odd[6] <= (base << 4) - divisor_3;
      odd[7] <= (base << 4) - base;
    end else if (count != 4'd0 && count != 4'd9) begin
      if (count == 4'd1) begin
        saturated <= remainder >= odd[0];
      end
      remainder <= difference[digit][43:0];
      low_bits <= low_bits << 4;
      digits <= {digits[27:0], digit};
    end
  end

  // Saturation: a quotient of 2^31 or more becomes 2^31 - 1, or -2^31 for a negative dividend
  always_comb begin
    if (saturated | (!negative & rounded[31])) begin
      quotient = negative ? 32'sh8000_0000 : 32'sh7fff_ffff;
    end else begin
      quotient = rounded;
    end
  end

endmodule
