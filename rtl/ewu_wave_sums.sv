// Read-modify-write of the wave-vector sums in four banks of real and imaginary
// memories, vector v in bank v mod 4 at row v div 4. We issue the read when the
// vector's terms leave the first adder level, so its data is registered when the
// tree's sum arrives, and write a cycle later. Round 0 writes without reading, and
// the structure-factor drain borrows the read port once the pass has finished.
module ewu_wave_sums (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 job_start,
  input  logic [8:0]           vector_last,
  input  logic [4:0]           round_last,

  // adder tree
  input  logic                 column_valid,
  input  logic signed [34:0]   sum_re,
  input  logic signed [34:0]   sum_im,
  output logic                 pass_done,

  // drain
  input  logic                 drain_read_valid,
  input  logic [8:0]           drain_read_vector,
  output logic                 drain_data_valid,
  output logic [127:0]         drain_data,

  // sum memories
  output logic [3:0]           read_enable,
  output logic [6:0]           read_address,
  input  logic [3:0][63:0]     read_re,
  input  logic [3:0][63:0]     read_im,
  output logic [3:0]           write_enable,
  output logic [6:0]           write_address,
  output logic [63:0]          write_re,
  output logic [63:0]          write_im
);

  // vector and round of the terms in the first adder level
  logic [8:0] vector;
  logic [4:0] round;
  logic       first_round;
  logic       pass_last;

  assign first_round = (round == 5'd0);
  assign pass_last   = (round == round_last) && (vector == vector_last);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vector <= '0;
      round  <= '0;
    end else if (job_start) begin
      vector <= '0;
      round  <= '0;
    end else if (column_valid) begin
      if (vector == vector_last) begin
        vector <= '0;
        round  <= round + 5'd1;
      end else begin
        vector <= vector + 9'd1;
      end
    end
  end

  // read issue
  logic       update_read;
  logic [1:0] read_bank;

  assign update_read  = column_valid && !first_round;
  assign read_bank    = drain_read_valid ? drain_read_vector[1:0] : vector[1:0];
  assign read_address = drain_read_valid ? drain_read_vector[8:2] : vector[8:2];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      read_enable[b] = (update_read || drain_read_valid) && (read_bank == 2'(b));
    end
  end

  // stage 2: the memories answer
  logic       s2_update;
  logic       s2_drain;
  logic       s2_first;
  logic       s2_last;
  logic [1:0] s2_bank;
  logic [6:0] s2_row;
  logic [3:0] capture;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_update <= 1'b0;
      s2_drain  <= 1'b0;
      s2_first  <= 1'b0;
      s2_last   <= 1'b0;
      s2_bank   <= '0;
      s2_row    <= '0;
      capture   <= '0;
    end else begin
      s2_update <= column_valid;
      s2_drain  <= drain_read_valid;
      s2_first  <= column_valid && first_round;
      s2_last   <= pass_last;
      s2_bank   <= read_bank;
      s2_row    <= read_address;
      capture   <= read_enable;
    end
  end

  // read data goes straight into its own register
  logic [3:0][63:0] held_re;
  logic [3:0][63:0] held_im;

  for (genvar b = 0; b < 4; b++) begin : g_capture
    ewu_gated_register #(.WIDTH(128)) u_held (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (capture[b]),
      .d       ({read_im[b], read_re[b]}),
      .q       ({held_im[b], held_re[b]})
    );
  end

  // stage 3: add
  logic       s3_update;
  logic       s3_drain;
  logic       s3_last;
  logic [1:0] s3_bank;
  logic [6:0] s3_row;
  logic [3:0] s3_select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_update <= 1'b0;
      s3_drain  <= 1'b0;
      s3_last   <= 1'b0;
      s3_bank   <= '0;
      s3_row    <= '0;
      s3_select <= '0;
    end else begin
      s3_update <= s2_update;
      s3_drain  <= s2_drain;
      s3_last   <= s2_last;
      s3_bank   <= s2_bank;
      s3_row    <= s2_row;
      // round 0 adds to zero, so old contents never reach a sum
      s3_select <= s2_first ? 4'd0 : (4'd1 << s2_bank);
    end
  end

  logic [63:0] base_re;
  logic [63:0] base_im;

  always_comb begin
    base_re = '0;
    base_im = '0;
    for (int b = 0; b < 4; b++) begin
      base_re = base_re | (s3_select[b] ? held_re[b] : 64'd0);
      base_im = base_im | (s3_select[b] ? held_im[b] : 64'd0);
    end
  end

  // The 35-bit sum changes the upper 29 bits by -1, 0 or +1 only, so they are
  // taken from an incremented and a decremented copy beside the 35-bit add.
  function automatic logic [63:0] accumulate(input logic [63:0] base, input logic [34:0] sum);
    logic [35:0] low;
    logic [28:0] high;
    low  = {1'b0, base[34:0]} + {1'b0, sum};
    high = base[63:35];
    if (low[35] && !sum[34]) begin
      high = high + 29'd1;
    end else if (!low[35] && sum[34]) begin
      high = high - 29'd1;
    end
    accumulate = {high, low[34:0]};
  endfunction

  // stage 4: write
  logic       s4_update;
  logic       s4_last;
  logic [1:0] s4_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_update     <= 1'b0;
      s4_last       <= 1'b0;
      s4_bank       <= '0;
      write_address <= '0;
    end else begin
      s4_update     <= s3_update;
      s4_last       <= s3_last;
      s4_bank       <= s3_bank;
      write_address <= s3_row;
    end
  end

  ewu_gated_register #(.WIDTH(128)) u_write_data (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (s3_update),
    .d       ({accumulate(base_im, sum_im), accumulate(base_re, sum_re)}),
    .q       ({write_im, write_re})
  );

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      write_enable[b] = s4_update && (s4_bank == 2'(b));
    end
  end

  assign pass_done = s4_update && s4_last;

  // drain data
  assign drain_data_valid = s3_drain;
  assign drain_data       = {base_im, base_re};

endmodule
