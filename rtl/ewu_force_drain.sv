// Force drain: collects the force record of the tile that was read and sends it
module ewu_force_drain (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic [6:0]           home_last,
  input  logic                 issue,
  output logic                 can_issue,

  input  logic [7:0]           tile_valid,
  input  logic [7:0][111:0]    tile_data,

  output logic                 force_valid,
  input  logic                 force_ready,
  output logic [111:0]         force_data,
  output logic                 job_done
);

  // The tiles enter and leave reset two cycles after us, so a record they send
  // in the first two cycles after our reset answers a read from before it and
  // is dropped.
  logic [1:0] settled;
  logic       arriving;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settled <= '0;
    end else begin
      settled <= {settled[0], 1'b1};
    end
  end

  assign arriving = settled[1] && (|tile_valid);

  // collect register: one tile answers each read
  logic         collect_valid;
  logic [111:0] collect_data;
  logic [111:0] selected;
  logic         taken;
  logic [6:0]   sent;

  always_comb begin
    selected = '0;
    for (int t = 0; t < 8; t++) begin
      selected = selected | (tile_valid[t] ? tile_data[t] : 112'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      collect_valid <= 1'b0;
    end else begin
      collect_valid <= arriving;
    end
  end

  ewu_gated_register #(.WIDTH(112)) u_collect (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (arriving),
    .d       (selected),
    .q       (collect_data)
  );

  ewu_result_queue #(.WIDTH(112), .DEPTH(2)) u_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .issue     (issue),
    .can_issue (can_issue),
    .in_valid  (collect_valid),
    .in_data   (collect_data),
    .out_valid (force_valid),
    .out_ready (force_ready),
    .out_data  (force_data),
    .out_taken (taken)
  );

  // records sent, counted a cycle after each was taken
  assign job_done = taken && (sent == home_last);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent <= '0;
    end else if (job_done) begin
      sent <= '0;
    end else if (taken) begin
      sent <= sent + 7'd1;
    end
  end

endmodule
