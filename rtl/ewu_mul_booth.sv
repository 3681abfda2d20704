// Radix-4 Booth recoding of an 18-bit signed multiplier
module ewu_mul_booth (
  input  logic [17:0] value,
  output logic [26:0] digits
);

  // Digit i is {negative, two, one} in bits 3i + 2 to 3i
  logic [18:0] value_bits;

  assign value_bits = {value, 1'b0};

  for (genvar i = 0; i < 9; i++) begin : g_digit
    logic one;

    assign one = value_bits[2 * i + 1] ^ value_bits[2 * i];
    assign digits[3 * i] = one;
    assign digits[3 * i + 1] = (value_bits[2 * i + 2] ^ value_bits[2 * i + 1]) & ~one;
    assign digits[3 * i + 2] = value_bits[2 * i + 2];
  end

endmodule
