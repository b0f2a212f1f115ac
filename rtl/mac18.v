module mac18 (
  input clk,
  input first,
  input [17:0] multiplicand,
  input [17:0] multiplier,
  input [15:0] addend,
  output reg [20:0] accumulator
);

  // minus the sum of 2^(18+2i) over the nine rows, which replaces their sign extension, plus 8192 for rnd14
  localparam [35:0] ROUND_OFFSET = 36'haaaac2000;

  function [35:0] carry_save_sum;
    input [35:0] x;
    input [35:0] y;
    input [35:0] z;
    begin
      carry_save_sum = x ^ y ^ z;
    end
  endfunction

  function [35:0] carry_save_carry;
    input [35:0] x;
    input [35:0] y;
    input [35:0] z;
    begin
      carry_save_carry = ((x & y) | (x & z) | (y & z)) << 1;
    end
  endfunction

  // radix-4 booth rows
  wire [18:0] multiplier_bits = {multiplier, 1'b0};
  wire [8:0] negative;
  wire [9*36-1:0] rows;

  genvar i;
  generate
    for (i = 0; i < 9; i = i + 1) begin : booth
      wire [2:0] digit = multiplier_bits[2*i+2:2*i];
      wire one = digit[1] ^ digit[0];
      wire two = (digit == 3'b011) | (digit == 3'b100);
      wire [18:0] magnitude = one ? {multiplicand[17], multiplicand} : (two ? {multiplicand, 1'b0} : 19'd0);
      wire [18:0] signed_row = digit[2] ? ~magnitude : magnitude;
      wire [18:0] encoded = {~signed_row[18], signed_row[17:0]};

      assign negative[i] = digit[2];

      // the +1 of a negated row rides two bits below the next row
      if (i == 0) begin : lowest
        assign rows[35:0] = {17'd0, encoded};
      end else begin : upper
        wire [35:0] placed = {15'd0, encoded, 1'b0, negative[i-1]};
        assign rows[36*i+35:36*i] = placed << (2 * i - 2);
      end
    end
  endgenerate

  // carry-save tree, nine rows to two
  wire [35:0] level1_sum_a = carry_save_sum(rows[35:0], rows[71:36], rows[107:72]);
  wire [35:0] level1_carry_a = carry_save_carry(rows[35:0], rows[71:36], rows[107:72]);
  wire [35:0] level1_sum_b = carry_save_sum(rows[143:108], rows[179:144], rows[215:180]);
  wire [35:0] level1_carry_b = carry_save_carry(rows[143:108], rows[179:144], rows[215:180]);
  wire [35:0] level1_sum_c = carry_save_sum(rows[251:216], rows[287:252], rows[323:288]);
  wire [35:0] level1_carry_c = carry_save_carry(rows[251:216], rows[287:252], rows[323:288]);

  wire [35:0] level2_sum_a = carry_save_sum(level1_sum_a, level1_carry_a, level1_sum_b);
  wire [35:0] level2_carry_a = carry_save_carry(level1_sum_a, level1_carry_a, level1_sum_b);
  wire [35:0] level2_sum_b = carry_save_sum(level1_carry_b, level1_sum_c, level1_carry_c);
  wire [35:0] level2_carry_b = carry_save_carry(level1_carry_b, level1_sum_c, level1_carry_c);

  wire [35:0] level3_sum = carry_save_sum(level2_sum_a, level2_carry_a, level2_sum_b);
  wire [35:0] level3_carry = carry_save_carry(level2_sum_a, level2_carry_a, level2_sum_b);

  wire [35:0] level4_sum = carry_save_sum(level3_sum, level3_carry, level2_carry_b);
  wire [35:0] level4_carry = carry_save_carry(level3_sum, level3_carry, level2_carry_b);

  // stage 1
  reg [35:0] sum_q;
  reg [35:0] carry_q;
  reg negative_last_q;
  reg first_q;
  reg [15:0] addend_q;

  always @(posedge clk) begin
    sum_q <= level4_sum;
    carry_q <= level4_carry;
    negative_last_q <= negative[8];
    first_q <= first;
    addend_q <= addend;
  end

  // stage 2 adds, rounds and accumulates in one sum, which is exact because base * 16384 has no bits below 14
  wire [20:0] base = first_q ? {{5{addend_q[15]}}, addend_q} : accumulator;
  /* verilator lint_off UNUSEDSIGNAL */
  wire [35:0] total = {base[20], base, 14'd0} + sum_q + carry_q + {19'd0, negative_last_q, 16'd0} + ROUND_OFFSET;
  /* verilator lint_on UNUSEDSIGNAL */

  always @(posedge clk) begin
    accumulator <= total[34:14];
  end

endmodule
