// Partial-product tree: first cycle of every multiply
//
// The tree forms multiplicand x multiplier + addend x 2^17 + bias in carry-save form, from the
// multiplier's Booth digits, and registers the two rows. The sign corrections of the nine Booth
// rows are folded into the rows themselves and each negation one sits in a free bit of a later
// row, so ten rows remain. They are reduced by a level of full adders and two levels of 4:2
// compressors, eight XOR delays in all.
module ewu_mul_tree #(
  parameter int WIDTH = 36,
  parameter int PAIR_BIAS = 0,
  parameter int WAVE_BIAS = 0
) (
  input  logic               clk,
  input  logic               wave,
  input  logic signed [17:0] multiplicand,
  input  logic [26:0]        multiplier_digits,
  input  logic signed [17:0] addend,
  output logic [WIDTH-1:0]   partial_sum,
  output logic [WIDTH-1:0]   partial_carry,
  output logic               partial_wave
);

  // A bias may be 0, a power of two up to 2^16, or 2^16 + 2^18. Bits up to 15 go into the
  // addend row below the addend, 2^16 is split as 2^15 in the addend row and 2^15 in row 8, and
  // 2^18 changes the sign prefix of row 0.
  localparam logic [15:0] PAIR_LOW = 16'(PAIR_BIAS) | {PAIR_BIAS[16], 15'd0};
  localparam logic [15:0] WAVE_LOW = 16'(WAVE_BIAS) | {WAVE_BIAS[16], 15'd0};

  logic [15:0] bias_low;
  logic        bias_half;
  logic        bias_quarter;

  assign bias_low = wave ? WAVE_LOW : PAIR_LOW;
  assign bias_half = wave ? WAVE_BIAS[16] : PAIR_BIAS[16];
  assign bias_quarter = wave ? WAVE_BIAS[18] : PAIR_BIAS[18];

  function automatic logic [WIDTH-1:0] majority(input logic [WIDTH-1:0] a, input logic [WIDTH-1:0] b, input logic [WIDTH-1:0] c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // 4:2 compressor, {carry, sum}. The carry into each bit is the first majority of the bit below,
  // which does not depend on that bit's own carry in, so nothing ripples.
  function automatic logic [2*WIDTH-1:0] compress(input logic [WIDTH-1:0] a, input logic [WIDTH-1:0] b, input logic [WIDTH-1:0] c, input logic [WIDTH-1:0] d);
    logic [WIDTH-1:0] first;
    logic [WIDTH-1:0] second;
    logic [WIDTH-1:0] parity;
    logic [WIDTH-1:0] carry_out;
    logic [WIDTH-1:0] carry_in;
    first = a ^ b;
    second = c ^ d;
    parity = first ^ second;
    carry_out = (first & c) | (~first & a);
    carry_in = carry_out << 1;
    return {((parity & carry_in) | (~parity & d)) << 1, parity ^ carry_in};
  endfunction

  // Booth partial products, 19 bits each
  logic [18:0] product [9];
  logic [8:0]  negative;

  for (genvar i = 0; i < 9; i++) begin : g_product
    logic        one;
    logic        two;
    logic [18:0] selected;

    assign one = multiplier_digits[3 * i];
    assign two = multiplier_digits[3 * i + 1];
    assign negative[i] = multiplier_digits[3 * i + 2];
    assign selected = one ? {multiplicand[17], multiplicand} : (two ? {multiplicand, 1'b0} : '0);
    assign product[i] = selected ^ {19{negative[i]}};
  end

  // Rows with folded sign prefixes
  logic [WIDTH-1:0] rows [10];
  logic [2:0]       prefix_first;

  assign prefix_first = bias_quarter ? {2'b10, ~product[0][18]} : {~product[0][18], {2{product[0][18]}}};
  assign rows[0] = WIDTH'({prefix_first, product[0][17:0]});

  for (genvar i = 1; i < 8; i++) begin : g_row
    assign rows[i] = (WIDTH'({1'b1, ~product[i][18], product[i][17:0]}) << (2 * i)) | (WIDTH'(negative[i - 1]) << (2 * i - 2));
  end

  // Bit 36 of a 37-bit tree carries the sign corrections' borrow
  logic [WIDTH-1:0] row_last;

  assign row_last = (WIDTH'({1'b1, ~product[8][18], product[8][17:0]}) << 16) | (WIDTH'(negative[7]) << 14) | (WIDTH'(bias_half) << 15);
  assign rows[8] = WIDTH > 36 ? row_last | (WIDTH'(1) << 36) : row_last;
  assign rows[9] = (WIDTH'(addend) << 17) | (WIDTH'(negative[8]) << 16) | WIDTH'(bias_low);

  // Full adders, ten rows to seven
  logic [WIDTH-1:0] sum_1 [3];
  logic [WIDTH-1:0] carry_1 [3];

  for (genvar g = 0; g < 3; g++) begin : g_level_1
    assign sum_1[g] = rows[3 * g] ^ rows[3 * g + 1] ^ rows[3 * g + 2];
    assign carry_1[g] = majority(rows[3 * g], rows[3 * g + 1], rows[3 * g + 2]);
  end

  // 4:2 and full adders, seven rows to four
  logic [WIDTH-1:0] sum_2 [2];
  logic [WIDTH-1:0] carry_2 [2];

  assign {carry_2[0], sum_2[0]} = compress(sum_1[0], carry_1[0], sum_1[1], carry_1[1]);
  assign sum_2[1] = sum_1[2] ^ carry_1[2] ^ rows[9];
  assign carry_2[1] = majority(sum_1[2], carry_1[2], rows[9]);

  // Carry-save register
  always_ff @(posedge clk) begin
    {partial_carry, partial_sum} <= compress(sum_2[0], carry_2[0], sum_2[1], carry_2[1]);
    partial_wave <= wave;
  end

endmodule
