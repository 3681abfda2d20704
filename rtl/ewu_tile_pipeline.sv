// Pair-force and wave-term pipeline of one tile, cycles 1 to 14
//
// A pair turns a home and a neighbour record into three force contributions for the slot
// accumulators, and a wave operation turns a home record and a wave vector into a cosine and a
// sine term, both exactly 15 cycles after the tile port. The sine chain runs on the kernel's two
// polynomial units and the scaling unit in the pair path's own cycles, while the cosine chain runs
// on the three force units six, four and two cycles before the pair path needs them. A force unit
// takes wave operands whenever its wave stage holds a wave operation, which works only because a
// job never starts while the previous one still has operations in the pipeline.
module ewu_tile_pipeline #(
  parameter int SLOTS = ewu_pkg::SLOTS,
  parameter int SLOT_BITS = $clog2(SLOTS)
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 operation_valid,
  input  logic                 operation_wave,
  input  logic [SLOT_BITS-1:0] operation_slot,
  input  logic [17:0]          operation_vector,
  input  logic [87:0]          neighbour_record,
  input  logic [87:0]          home_record,
  input  logic                 home_valid,

  input  logic [21:0]          cutoff,
  output logic [3:0]           kernel_segment,
  input  logic signed [17:0]   kernel_c0,
  input  logic signed [17:0]   kernel_c1,
  input  logic signed [17:0]   kernel_c2,

  output logic [SLOT_BITS-1:0] fetch_slot,
  output logic                 accumulate_valid,
  output logic [SLOT_BITS-1:0] accumulate_slot,
  output logic signed [30:0]   contribution_x,
  output logic signed [30:0]   contribution_y,
  output logic signed [30:0]   contribution_z,

  output logic                 term_valid,
  output logic signed [31:0]   term_re,
  output logic signed [31:0]   term_im
);

  // Cycle 1: slot read, displacement and rounding to 18 bits

  // Home positions are stored with 8 added, so the difference is already D + 8
  logic [23:0] home_position [3];
  logic [23:0] neighbour_position [3];
  logic [23:0] difference [3];
  logic [17:0] displacement [3];

  for (genvar axis = 0; axis < 3; axis++) begin : g_displacement
    assign home_position[axis] = home_record[24 * axis +: 24];
    assign neighbour_position[axis] = neighbour_record[24 * axis +: 24];
    assign difference[axis] = home_position[axis] - neighbour_position[axis];
    assign displacement[axis] = {difference[axis][21:5], difference[axis][4] & (difference[axis][3:0] != 4'd0)};
  end

  logic                 p1_pair;
  logic                 p1_wave;
  logic [SLOT_BITS-1:0] p1_slot;
  logic [2:0][23:0]     p1_position;
  logic [15:0]          p1_home_charge;
  logic [15:0]          p1_neighbour_charge;
  logic [17:0]          p1_vector;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p1_pair <= 1'b0;
      p1_wave <= 1'b0;
    end else begin
      p1_pair <= operation_valid && !operation_wave && home_valid;
      p1_wave <= operation_valid && operation_wave;
    end
  end

  // A wave operation carries its home position and a pair its displacement in the same register,
  // with the top three bits of D + 8 above it for the range test in cycle 2
  always_ff @(posedge clk) begin
    p1_slot <= operation_slot;
    for (int axis = 0; axis < 3; axis++) begin
      p1_position[axis] <= operation_wave ? home_position[axis] : {3'b000, difference[axis][23:21], displacement[axis]};
    end
    p1_home_charge <= home_record[87:72];
    p1_neighbour_charge <= neighbour_record[87:72];
    p1_vector <= operation_vector;
  end

  // Cycles 2 and 3: range test, squares, charge product and phase

  // The range test reads D + 8 instead of D. That only moves pairs whose rounded displacement is
  // -2^17 or wraps to it on some axis, and such a pair fails the cutoff either way.
  logic [2:0] axis_near;

  for (genvar axis = 0; axis < 3; axis++) begin : g_range
    assign axis_near[axis] = p1_position[axis][20:18] == 3'b000 || p1_position[axis][20:18] == 3'b111;
  end

  logic [36:0]        radius_sum;
  logic [36:0]        radius_carry;
  logic [26:0]        neighbour_charge_digits;
  logic signed [17:0] charge_product;
  logic [23:0]        phase;

  ewu_tile_radius u_radius (
    .clk          (clk),
    .displacement ({p1_position[2][17:0], p1_position[1][17:0], p1_position[0][17:0]}),
    .radius_sum   (radius_sum),
    .radius_carry (radius_carry)
  );

  ewu_mul_booth u_neighbour_charge_booth (
    .value  (18'(signed'(p1_neighbour_charge))),
    .digits (neighbour_charge_digits)
  );

  ewu_mul_add #(
    .PAIR_SHIFT   (13),
    .PAIR_WIDTH   (18),
    .WAVE_SHIFT   (13),
    .WAVE_WIDTH   (18),
    .RESULT_WIDTH (18)
  ) u_charge (
    .clk               (clk),
    .wave              (1'b0),
    .multiplicand      (18'(signed'(p1_home_charge))),
    .multiplier_digits (neighbour_charge_digits),
    .addend            (18'sd0),
    .result            (charge_product)
  );

  ewu_tile_phase u_phase (
    .clk      (clk),
    .position (p1_position),
    .vector   (p1_vector),
    .phase    (phase)
  );

  logic                 p2_pair;
  logic                 p2_wave;
  logic [SLOT_BITS-1:0] p2_slot;
  logic [2:0][17:0]     p2_displacement;
  logic [15:0]          p2_home_charge;
  logic                 p3_pair;
  logic                 p3_wave;
  logic [SLOT_BITS-1:0] p3_slot;
  logic [2:0][17:0]     p3_displacement;
  logic [15:0]          p3_home_charge;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p2_pair <= 1'b0;
      p2_wave <= 1'b0;
      p3_pair <= 1'b0;
      p3_wave <= 1'b0;
    end else begin
      p2_pair <= p1_pair && &axis_near;
      p2_wave <= p1_wave;
      p3_pair <= p2_pair;
      p3_wave <= p2_wave;
    end
  end

  always_ff @(posedge clk) begin
    p2_slot <= p1_slot;
    p3_slot <= p2_slot;
    p2_displacement <= {p1_position[2][17:0], p1_position[1][17:0], p1_position[0][17:0]};
    p3_displacement <= p2_displacement;
    p2_home_charge <= p1_home_charge;
    p3_home_charge <= p2_home_charge;
  end

  // Cycle 4: r-squared, cutoff compare, segment rounding and offset

  // The carry-save pair holds r2 + 2^11, whose bits 33 to 12 are the segment value before the
  // tie correction. For a hit r2 is below 2^34, so 34 bits of the sum are enough.
  logic [33:0] radius_rounded;
  logic        radius_tie;

  assign radius_rounded = radius_sum[33:0] + radius_carry[33:0];
  assign radius_tie = radius_rounded[11:0] == 12'd0;

  // r2 + 2^11 - (C x 2^12 + 2^11) beside the sum above, as a third row whose +1 fills the free
  // LSB of the carry row
  logic [36:0] cutoff_row;
  logic [36:0] cutoff_sum;
  logic [36:0] cutoff_carry;
  // verilator lint_off UNUSEDSIGNAL
  logic [36:0] cutoff_margin;
  // verilator lint_on UNUSEDSIGNAL
  logic        within_cutoff;

  assign cutoff_row = ~{3'b000, cutoff, 12'h800};
  assign cutoff_sum = radius_sum ^ radius_carry ^ cutoff_row;
  assign cutoff_carry = {(radius_sum[35:0] & radius_carry[35:0]) | (radius_sum[35:0] & cutoff_row[35:0]) | (radius_carry[35:0] & cutoff_row[35:0]), 1'b1};
  assign cutoff_margin = cutoff_sum + cutoff_carry;
  assign within_cutoff = cutoff_margin[36];

  logic                 p4_hit;
  logic                 p4_wave;
  logic [SLOT_BITS-1:0] p4_slot;
  logic [5:0]           p4_segment;
  logic [17:0]          p4_offset;
  logic [17:0]          p4_charge;
  logic [2:0][17:0]     p4_displacement;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p4_hit <= 1'b0;
      p4_wave <= 1'b0;
    end else begin
      p4_hit <= p3_pair && within_cutoff;
      p4_wave <= p3_wave;
    end
  end

  // The charge register holds qq for a pair and the home charge for a wave operation
  always_ff @(posedge clk) begin
    p4_slot <= p3_slot;
    if (p3_wave) begin
      p4_segment <= phase[23:18];
      p4_offset <= {~phase[17], phase[16:0]};
      p4_charge <= 18'(signed'(p3_home_charge));
    end else begin
      p4_segment <= {2'b00, radius_rounded[33:30]};
      p4_offset <= {~radius_rounded[29], radius_rounded[28:13], radius_rounded[12] & ~radius_tie};
      p4_charge <= charge_product;
    end
    p4_displacement <= p3_displacement;
  end

  // Cycle 5: coefficient lookup, and Booth digits of the offset

  logic signed [17:0] sin_c0;
  logic signed [17:0] sin_c1;
  logic signed [17:0] sin_c2;
  logic signed [17:0] cos_c0;
  logic signed [17:0] cos_c1;
  logic signed [17:0] cos_c2;
  logic [26:0]        offset_digits;

  assign kernel_segment = p4_segment[3:0];

  ewu_sincos_table u_sincos (
    .segment (p4_segment),
    .sin_c0  (sin_c0),
    .sin_c1  (sin_c1),
    .sin_c2  (sin_c2),
    .cos_c0  (cos_c0),
    .cos_c1  (cos_c1),
    .cos_c2  (cos_c2)
  );

  ewu_mul_booth u_offset_booth (
    .value  (p4_offset),
    .digits (offset_digits)
  );

  logic                 p5_hit;
  logic                 p5_wave;
  logic [SLOT_BITS-1:0] p5_slot;
  logic [26:0]          p5_offset_digits;
  logic signed [17:0]   p5_charge;
  logic [2:0][17:0]     p5_displacement;
  logic signed [17:0]   p5_c0;
  logic signed [17:0]   p5_c1;
  logic signed [17:0]   p5_c2;
  logic signed [17:0]   p5_cos_c0;
  logic signed [17:0]   p5_cos_c1;
  logic signed [17:0]   p5_cos_c2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p5_hit <= 1'b0;
      p5_wave <= 1'b0;
    end else begin
      p5_hit <= p4_hit;
      p5_wave <= p4_wave;
    end
  end

  // The kernel row and the sine row share the registers of the sine chain
  always_ff @(posedge clk) begin
    p5_slot <= p4_slot;
    p5_offset_digits <= offset_digits;
    p5_charge <= p4_charge;
    p5_displacement <= p4_displacement;
    p5_c0 <= p4_wave ? sin_c0 : kernel_c0;
    p5_c1 <= p4_wave ? sin_c1 : kernel_c1;
    p5_c2 <= p4_wave ? sin_c2 : kernel_c2;
    p5_cos_c0 <= cos_c0;
    p5_cos_c1 <= cos_c1;
    p5_cos_c2 <= cos_c2;
  end

  // Cycles 6 and 7: c2 u + c1

  logic signed [17:0] poly_inner;

  ewu_mul_add #(
    .PAIR_SHIFT   (17),
    .PAIR_WIDTH   (18),
    .WAVE_SHIFT   (17),
    .WAVE_WIDTH   (18),
    .RESULT_WIDTH (18)
  ) u_poly_inner (
    .clk               (clk),
    .wave              (p5_wave),
    .multiplicand      (p5_c2),
    .multiplier_digits (p5_offset_digits),
    .addend            (p5_c1),
    .result            (poly_inner)
  );

  logic                 p6_hit;
  logic                 p6_wave;
  logic [SLOT_BITS-1:0] p6_slot;
  logic [26:0]          p6_offset_digits;
  logic signed [17:0]   p6_charge;
  logic [2:0][17:0]     p6_displacement;
  logic signed [17:0]   p6_c0;
  logic signed [17:0]   p6_cos_c0;
  logic                 p7_hit;
  logic                 p7_wave;
  logic [SLOT_BITS-1:0] p7_slot;
  logic [26:0]          p7_offset_digits;
  logic signed [17:0]   p7_charge;
  logic [2:0][17:0]     p7_displacement;
  logic signed [17:0]   p7_c0;
  logic signed [17:0]   p7_cos_c0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p6_hit <= 1'b0;
      p6_wave <= 1'b0;
      p7_hit <= 1'b0;
      p7_wave <= 1'b0;
    end else begin
      p6_hit <= p5_hit;
      p6_wave <= p5_wave;
      p7_hit <= p6_hit;
      p7_wave <= p6_wave;
    end
  end

  always_ff @(posedge clk) begin
    p6_slot <= p5_slot;
    p6_offset_digits <= p5_offset_digits;
    p6_charge <= p5_charge;
    p6_displacement <= p5_displacement;
    p6_c0 <= p5_c0;
    p6_cos_c0 <= p5_cos_c0;
    p7_slot <= p6_slot;
    p7_offset_digits <= p6_offset_digits;
    p7_charge <= p6_charge;
    p7_displacement <= p6_displacement;
    p7_c0 <= p6_c0;
    p7_cos_c0 <= p6_cos_c0;
  end

  // Cycles 8 and 9: a u + c0, and for a wave operation the rounding to 16 bits

  logic signed [17:0] poly_outer;

  ewu_mul_add #(
    .PAIR_SHIFT   (17),
    .PAIR_WIDTH   (18),
    .WAVE_QUARTER (1'b1),
    .RESULT_WIDTH (18)
  ) u_poly_outer (
    .clk               (clk),
    .wave              (p7_wave),
    .multiplicand      (poly_inner),
    .multiplier_digits (p7_offset_digits),
    .addend            (p7_c0),
    .result            (poly_outer)
  );

  logic                 p8_hit;
  logic                 p8_wave;
  logic [SLOT_BITS-1:0] p8_slot;
  logic signed [17:0]   p8_charge;
  logic [2:0][17:0]     p8_displacement;
  logic                 p9_hit;
  logic                 p9_wave;
  logic [SLOT_BITS-1:0] p9_slot;
  logic [26:0]          p9_charge_digits;
  logic [2:0][17:0]     p9_displacement;
  logic [26:0]          charge_digits;

  ewu_mul_booth u_charge_booth (
    .value  (p8_charge),
    .digits (charge_digits)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p8_hit <= 1'b0;
      p8_wave <= 1'b0;
      p9_hit <= 1'b0;
      p9_wave <= 1'b0;
    end else begin
      p8_hit <= p7_hit;
      p8_wave <= p7_wave;
      p9_hit <= p8_hit;
      p9_wave <= p8_wave;
    end
  end

  always_ff @(posedge clk) begin
    p8_slot <= p7_slot;
    p8_charge <= p7_charge;
    p8_displacement <= p7_displacement;
    p9_slot <= p8_slot;
    p9_charge_digits <= charge_digits;
    p9_displacement <= p8_displacement;
  end

  // Cycles 10 and 11: kernel times qq, or sine times charge

  logic signed [31:0] scaled;

  ewu_mul_add #(
    .PAIR_SHIFT   (17),
    .PAIR_WIDTH   (18),
    .WAVE_SHIFT   (0),
    .WAVE_WIDTH   (0),
    .RESULT_WIDTH (32)
  ) u_scale (
    .clk               (clk),
    .wave              (p9_wave),
    .multiplicand      (poly_outer),
    .multiplier_digits (p9_charge_digits),
    .addend            (18'sd0),
    .result            (scaled)
  );

  logic                 p10_hit;
  logic                 p10_wave;
  logic [SLOT_BITS-1:0] p10_slot;
  logic [2:0][17:0]     p10_displacement;
  logic                 p11_hit;
  logic                 p11_wave;
  logic [SLOT_BITS-1:0] p11_slot;
  logic [2:0][26:0]     p11_displacement_digits;
  logic [26:0]          displacement_digits [3];

  for (genvar axis = 0; axis < 3; axis++) begin : g_displacement_booth
    ewu_mul_booth u_booth (
      .value  (p10_displacement[axis]),
      .digits (displacement_digits[axis])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p10_hit <= 1'b0;
      p10_wave <= 1'b0;
      p11_hit <= 1'b0;
      p11_wave <= 1'b0;
    end else begin
      p10_hit <= p9_hit;
      p10_wave <= p9_wave;
      p11_hit <= p10_hit;
      p11_wave <= p10_wave;
    end
  end

  always_ff @(posedge clk) begin
    p10_slot <= p9_slot;
    p10_displacement <= p9_displacement;
    p11_slot <= p10_slot;
    p11_displacement_digits <= {displacement_digits[2], displacement_digits[1], displacement_digits[0]};
  end

  // Force units: f times dx, dy and dz in cycles 12 and 13, or the cosine chain in cycles 6 to 11

  logic signed [30:0] force_x;
  logic signed [30:0] force_y;
  logic signed [31:0] force_z;

  ewu_mul_add #(
    .PAIR_SHIFT   (6),
    .PAIR_WIDTH   (0),
    .WAVE_SHIFT   (17),
    .WAVE_WIDTH   (18),
    .RESULT_WIDTH (31)
  ) u_force_x (
    .clk               (clk),
    .wave              (p5_wave),
    .multiplicand      (p5_wave ? p5_cos_c2 : scaled[17:0]),
    .multiplier_digits (p5_wave ? p5_offset_digits : p11_displacement_digits[0]),
    .addend            (p5_wave ? p5_cos_c1 : 18'sd0),
    .result            (force_x)
  );

  ewu_mul_add #(
    .PAIR_SHIFT   (6),
    .PAIR_WIDTH   (0),
    .WAVE_QUARTER (1'b1),
    .RESULT_WIDTH (31)
  ) u_force_y (
    .clk               (clk),
    .wave              (p7_wave),
    .multiplicand      (p7_wave ? force_x[17:0] : scaled[17:0]),
    .multiplier_digits (p7_wave ? p7_offset_digits : p11_displacement_digits[1]),
    .addend            (p7_wave ? p7_cos_c0 : 18'sd0),
    .result            (force_y)
  );

  ewu_mul_add #(
    .PAIR_SHIFT   (6),
    .PAIR_WIDTH   (0),
    .WAVE_SHIFT   (0),
    .WAVE_WIDTH   (0),
    .RESULT_WIDTH (32)
  ) u_force_z (
    .clk               (clk),
    .wave              (p9_wave),
    .multiplicand      (p9_wave ? force_y[17:0] : scaled[17:0]),
    .multiplier_digits (p9_wave ? p9_charge_digits : p11_displacement_digits[2]),
    .addend            (18'sd0),
    .result            (force_z)
  );

  logic                 p12_hit;
  logic                 p12_wave;
  logic [SLOT_BITS-1:0] p12_slot;
  logic signed [31:0]   p12_re;
  logic signed [31:0]   p12_im;
  logic                 p13_hit;
  logic                 p13_wave;
  logic [SLOT_BITS-1:0] p13_slot;
  logic signed [31:0]   p13_re;
  logic signed [31:0]   p13_im;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p12_hit <= 1'b0;
      p12_wave <= 1'b0;
      p13_hit <= 1'b0;
      p13_wave <= 1'b0;
    end else begin
      p12_hit <= p11_hit;
      p12_wave <= p11_wave;
      p13_hit <= p12_hit;
      p13_wave <= p12_wave;
    end
  end

  // Wave terms wait two cycles, so that they leave with the pair path's timing
  always_ff @(posedge clk) begin
    p12_slot <= p11_slot;
    p12_re <= force_z;
    p12_im <= scaled;
    p13_slot <= p12_slot;
    p13_re <= p12_re;
    p13_im <= p12_im;
  end

  // Cycle 13 fetches the accumulators of the pair that adds in cycle 14
  assign fetch_slot = p12_slot;

  // Cycle 14: accumulation in the slot store, and the term output register

  assign accumulate_valid = p13_hit;
  assign accumulate_slot = p13_slot;
  assign contribution_x = force_x;
  assign contribution_y = force_y;
  assign contribution_z = force_z[30:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      term_valid <= 1'b0;
      term_re <= '0;
      term_im <= '0;
    end else begin
      term_valid <= p13_wave;
      term_re <= p13_wave ? p13_re : '0;
      term_im <= p13_wave ? p13_im : '0;
    end
  end

endmodule
