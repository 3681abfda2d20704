// Wave phase h x + k y + l z modulo 2^24
//
// Each 6-bit index is recoded into three radix-4 Booth digits that select the position, twice it
// or nothing, inverted for a negative digit. The nine rows and one row of negation ones are
// reduced to carry-save form in the first cycle and added in the second. Because the slot store
// keeps every position with 8 added, the second cycle also adds -8 (h + k + l) as a third row.
module ewu_tile_phase (
  input  logic        clk,
  input  logic [71:0] position,
  input  logic [17:0] vector,
  output logic [23:0] phase
);

  function automatic logic [23:0] majority(input logic [23:0] a, input logic [23:0] b, input logic [23:0] c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // 4:2 compressor, {carry, sum}
  function automatic logic [47:0] compress(input logic [23:0] a, input logic [23:0] b, input logic [23:0] c, input logic [23:0] d);
    logic [23:0] first;
    logic [23:0] second;
    logic [23:0] parity;
    logic [23:0] carry_in;
    first = a ^ b;
    second = c ^ d;
    parity = first ^ second;
    carry_in = ((first & c) | (~first & a)) << 1;
    return {((parity & carry_in) | (~parity & d)) << 1, parity ^ carry_in};
  endfunction

  // Booth rows, three per axis, with the lower negation ones in free bits of the next row
  logic [23:0] rows [10];
  logic [2:0]  negative_top;

  for (genvar axis = 0; axis < 3; axis++) begin : g_axis
    logic [23:0] coordinate;
    logic [6:0]  index_bits;
    logic [2:0]  negative;

    assign coordinate = position[24 * axis +: 24];
    assign index_bits = {vector[6 * axis +: 6], 1'b0};

    for (genvar i = 0; i < 3; i++) begin : g_digit
      logic        one;
      logic        two;
      logic [23:0] selected;
      logic [23:0] product;

      assign one = index_bits[2 * i + 1] ^ index_bits[2 * i];
      assign two = (index_bits[2 * i + 2] ^ index_bits[2 * i + 1]) & ~one;
      assign negative[i] = index_bits[2 * i + 2];

      assign selected = one ? coordinate : (two ? {coordinate[22:0], 1'b0} : '0);
      assign product = (selected ^ {24{negative[i]}}) << (2 * i);

      if (i == 0) begin : g_first
        assign rows[3 * axis] = product;
      end else begin : g_next
        assign rows[3 * axis + i] = product | (24'(negative[i - 1]) << (2 * i - 2));
      end
    end

    assign negative_top[axis] = negative[2];
  end

  // The three top negation ones, all of weight 16, counted into two bits
  logic [1:0] negative_count;

  assign negative_count[0] = ^negative_top;
  assign negative_count[1] = (negative_top[0] & negative_top[1]) | (negative_top[0] & negative_top[2]) | (negative_top[1] & negative_top[2]);
  assign rows[9] = {18'd0, negative_count, 4'd0};

  // Full adders and 4:2 compressors, ten rows to two
  logic [23:0] sum_1 [3];
  logic [23:0] carry_1 [3];
  logic [23:0] sum_2 [2];
  logic [23:0] carry_2 [2];

  for (genvar g = 0; g < 3; g++) begin : g_level_1
    assign sum_1[g] = rows[3 * g] ^ rows[3 * g + 1] ^ rows[3 * g + 2];
    assign carry_1[g] = majority(rows[3 * g], rows[3 * g + 1], rows[3 * g + 2]);
  end

  assign {carry_2[0], sum_2[0]} = compress(sum_1[0], carry_1[0], sum_1[1], carry_1[1]);
  assign sum_2[1] = sum_1[2] ^ carry_1[2] ^ rows[9];
  assign carry_2[1] = majority(sum_1[2], carry_1[2], rows[9]);

  // Carry-save register and the position offset correction
  logic [23:0] partial_sum;
  logic [23:0] partial_carry;
  logic [8:0]  correction;

  always_ff @(posedge clk) begin
    {partial_carry, partial_sum} <= compress(sum_2[0], carry_2[0], sum_2[1], carry_2[1]);
    correction <= -(9'(signed'(vector[5:0])) + 9'(signed'(vector[11:6])) + 9'(signed'(vector[17:12])));
  end

  // Final add, with -8 (h + k + l) as a third row
  logic [23:0] correction_row;
  logic [23:0] final_sum;
  logic [23:0] final_carry;

  assign correction_row = {{12{correction[8]}}, correction, 3'b000};
  assign final_sum = partial_sum ^ partial_carry ^ correction_row;
  assign final_carry = majority(partial_sum, partial_carry, correction_row);

  always_ff @(posedge clk) begin
    phase <= final_sum + final_carry;
  end

endmodule
