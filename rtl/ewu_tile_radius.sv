// Three squares summed to r-squared + 2^11, cycles 2 and 3
//
// Each displacement is squared by a partial-product tree, and the three carry-save pairs are
// reduced to one pair in the second cycle, leaving a single carry-propagate add for cycle 4. The
// 2^11 is the rounding half of the segment value. The trees are 37 bits wide so that
// r-squared + 2^11 minus the cutoff is exact in two's complement, whatever the carry-save rows hold.
module ewu_tile_radius (
  input  logic             clk,
  input  logic [2:0][17:0] displacement,
  output logic [36:0]      radius_sum,
  output logic [36:0]      radius_carry
);

  function automatic logic [36:0] majority(input logic [36:0] a, input logic [36:0] b, input logic [36:0] c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // 4:2 compressor, {carry, sum}
  function automatic logic [73:0] compress(input logic [36:0] a, input logic [36:0] b, input logic [36:0] c, input logic [36:0] d);
    logic [36:0] first;
    logic [36:0] second;
    logic [36:0] parity;
    logic [36:0] carry_in;
    first = a ^ b;
    second = c ^ d;
    parity = first ^ second;
    carry_in = ((first & c) | (~first & a)) << 1;
    return {((parity & carry_in) | (~parity & d)) << 1, parity ^ carry_in};
  endfunction

  // Squares
  logic [36:0] square_sum [3];
  logic [36:0] square_carry [3];

  for (genvar axis = 0; axis < 3; axis++) begin : g_square
    logic [26:0] digits;

    ewu_mul_booth u_booth (
      .value  (displacement[axis]),
      .digits (digits)
    );

    // verilator lint_off PINCONNECTEMPTY
    ewu_mul_tree #(
      .WIDTH     (37),
      .PAIR_BIAS (axis == 0 ? 2048 : 0),
      .WAVE_BIAS (axis == 0 ? 2048 : 0)
    ) u_tree (
      .clk               (clk),
      .wave              (1'b0),
      .multiplicand      (displacement[axis]),
      .multiplier_digits (digits),
      .addend            (18'sd0),
      .partial_sum       (square_sum[axis]),
      .partial_carry     (square_carry[axis]),
      .partial_wave      ()
    );
    // verilator lint_on PINCONNECTEMPTY
  end

  // Six rows to two
  logic [36:0] sum_first;
  logic [36:0] carry_first;
  logic [36:0] sum_second;
  logic [36:0] carry_second;

  assign sum_first = square_sum[0] ^ square_carry[0] ^ square_sum[1];
  assign carry_first = majority(square_sum[0], square_carry[0], square_sum[1]);
  assign sum_second = square_carry[1] ^ square_sum[2] ^ square_carry[2];
  assign carry_second = majority(square_carry[1], square_sum[2], square_carry[2]);

  always_ff @(posedge clk) begin
    {radius_carry, radius_sum} <= compress(sum_first, carry_first, sum_second, carry_second);
  end

endmodule
