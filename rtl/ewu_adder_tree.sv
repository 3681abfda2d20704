// Sum of the eight tiles' terms in three registered levels
module ewu_adder_tree (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                term_valid,
  input  logic [7:0][31:0]    term_re,
  input  logic [7:0][31:0]    term_im,

  output logic                column_valid,
  output logic signed [34:0]  sum_re,
  output logic signed [34:0]  sum_im
);

  logic pair_valid;

  // The tiles enter and leave reset two cycles after us, so terms they send in
  // the first two cycles after our reset belong to a lost pass and are dropped.
  logic [1:0] settled;
  logic       arriving;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settled <= '0;
    end else begin
      settled <= {settled[0], 1'b1};
    end
  end

  assign arriving = settled[1] && term_valid;

  // level 1: the two tiles of each column
  logic [3:0][32:0] column_re_next;
  logic [3:0][32:0] column_im_next;
  logic [3:0][32:0] column_re;
  logic [3:0][32:0] column_im;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      column_re_next[c] = 33'($signed(term_re[c])) + 33'($signed(term_re[c + 4]));
      column_im_next[c] = 33'($signed(term_im[c])) + 33'($signed(term_im[c + 4]));
    end
  end

  ewu_gated_register #(.WIDTH(4 * 33 * 2)) u_column (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (arriving),
    .d       ({column_re_next, column_im_next}),
    .q       ({column_re, column_im})
  );

  // level 2: column pairs
  logic [1:0][33:0] pair_re_next;
  logic [1:0][33:0] pair_im_next;
  logic [1:0][33:0] pair_re;
  logic [1:0][33:0] pair_im;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      pair_re_next[p] = 34'($signed(column_re[2 * p])) + 34'($signed(column_re[2 * p + 1]));
      pair_im_next[p] = 34'($signed(column_im[2 * p])) + 34'($signed(column_im[2 * p + 1]));
    end
  end

  ewu_gated_register #(.WIDTH(2 * 34 * 2)) u_pair (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (column_valid),
    .d       ({pair_re_next, pair_im_next}),
    .q       ({pair_re, pair_im})
  );

  // level 3: the last pair
  logic signed [34:0] sum_re_next;
  logic signed [34:0] sum_im_next;

  assign sum_re_next = 35'($signed(pair_re[0])) + 35'($signed(pair_re[1]));
  assign sum_im_next = 35'($signed(pair_im[0])) + 35'($signed(pair_im[1]));

  ewu_gated_register #(.WIDTH(35 * 2)) u_sum (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (pair_valid),
    .d       ({sum_re_next, sum_im_next}),
    .q       ({sum_re, sum_im})
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column_valid <= 1'b0;
      pair_valid   <= 1'b0;
    end else begin
      column_valid <= arriving;
      pair_valid   <= column_valid;
    end
  end

endmodule
