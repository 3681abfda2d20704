// Two-cycle signed multiply-add, shared by the pair and wave paths
//
// The unit computes multiplicand x multiplier + addend x 2^17 and narrows the sum in the pair or
// the wave format, chosen per operation by the wave bit that enters with the operands. The first
// cycle is the partial-product tree, which also adds the rounding half. The second cycle adds the
// two carry-save rows, clears the LSB on an exact tie and saturates.
module ewu_mul_add #(
  parameter int PAIR_SHIFT   = 17,
  parameter int PAIR_WIDTH   = 18,
  parameter int WAVE_SHIFT   = 17,
  parameter int WAVE_WIDTH   = 18,
  parameter bit WAVE_QUARTER = 1'b0,
  parameter int RESULT_WIDTH = 36
) (
  input  logic                           clk,
  input  logic                           wave,
  input  logic signed [17:0]             multiplicand,
  input  logic [26:0]                    multiplier_digits,
  input  logic signed [17:0]             addend,
  output logic signed [RESULT_WIDTH-1:0] result
);

  // A width of 0 leaves the result unsaturated. WAVE_QUARTER replaces the wave format by
  // sat_16(RNE(sat_18(RNE(x / 2^17)) / 2^2)), the sine and cosine rounding, whose extra 2^18 can
  // carry the largest sum past 36 bits.
  localparam int WIDTH = WAVE_QUARTER ? 37 : 36;
  localparam int PAIR_BIAS = PAIR_SHIFT > 0 ? 1 << (PAIR_SHIFT - 1) : 0;
  localparam int WAVE_BIAS = WAVE_QUARTER ? (1 << 16) + (1 << 18) : (WAVE_SHIFT > 0 ? 1 << (WAVE_SHIFT - 1) : 0);

  function automatic logic signed [WIDTH-1:0] narrow(input logic signed [WIDTH-1:0] total, input int shift, input int width);
    logic signed [WIDTH-1:0] quotient;
    logic signed [WIDTH-1:0] upper;
    logic [WIDTH-1:0] mask;
    quotient = total >>> shift;
    mask = (WIDTH'(1) << shift) - WIDTH'(1);
    if (shift > 0 && (total & mask) == '0) begin
      quotient[0] = 1'b0;
    end
    if (width > 0) begin
      upper = quotient >>> (width - 1);
      if (upper != '0 && upper != '1) begin
        quotient = quotient[WIDTH-1] ? -(WIDTH'(1) <<< (width - 1)) : (WIDTH'(1) <<< (width - 1)) - WIDTH'(1);
      end
    end
    return quotient;
  endfunction

  // The sum holds 2^16 + 2^18, the half of the first rounding and, shifted up, the half of the
  // second. The first tie only clears an odd LSB, which never changes the second quotient, so one
  // add serves both roundings. Bits 18 and 17 read as the first result's low bits plus two.
  function automatic logic signed [WIDTH-1:0] quarter(input logic signed [WIDTH-1:0] total);
    logic signed [WIDTH-1:0] quotient;
    logic first_tie;
    logic second_tie;
    first_tie = total[16:0] == '0;
    second_tie = ~total[18] & (~total[17] | first_tie);
    quotient = total >>> 19;
    if (second_tie) begin
      quotient[0] = 1'b0;
    end
    return narrow(quotient, 0, 16);
  endfunction

  // Partial products to carry-save form
  logic [WIDTH-1:0] partial_sum;
  logic [WIDTH-1:0] partial_carry;
  logic             partial_wave;

  ewu_mul_tree #(
    .WIDTH     (WIDTH),
    .PAIR_BIAS (PAIR_BIAS),
    .WAVE_BIAS (WAVE_BIAS)
  ) u_tree (
    .clk               (clk),
    .wave              (wave),
    .multiplicand      (multiplicand),
    .multiplier_digits (multiplier_digits),
    .addend            (addend),
    .partial_sum       (partial_sum),
    .partial_carry     (partial_carry),
    .partial_wave      (partial_wave)
  );

  // Final add, rounding and saturation, keeping only the bits a format can set
  logic signed [WIDTH-1:0]        total;
  logic signed [RESULT_WIDTH-1:0] pair_value;
  logic signed [RESULT_WIDTH-1:0] wave_value;

  assign total = partial_sum + partial_carry;
  assign pair_value = RESULT_WIDTH'(narrow(total, PAIR_SHIFT, PAIR_WIDTH));
  assign wave_value = RESULT_WIDTH'(WAVE_QUARTER ? quarter(total) : narrow(total, WAVE_SHIFT, WAVE_WIDTH));

  always_ff @(posedge clk) begin
    result <= partial_wave ? wave_value : pair_value;
  end

endmodule
