`timescale 1ns/1ps

// Particle port driver for the ewu testbench
module ewu_tb_source (
  input  logic          clk,
  input  logic          core_rst_n,
  input  logic          start,
  input  logic          ready,
  output logic          valid,
  output logic [103:0]  data,
  input  int            released,
  input  int            gap_chance,
  input  int unsigned   seed,
  input  longint        cycle,
  input  logic          resync_armed,
  input  int            resync_index,
  output int            position
);

  localparam int DEPTH = 8192;

  logic [103:0] records [0:DEPTH-1];
  logic         taken = 1'b0;
  string        test = "";

  initial begin
    valid = 1'b0;
    data = '0;
    position = 0;
    foreach (records[i]) records[i] = '0;
    wait (start);
    void'($value$plusargs("test=%s", test));
    $readmemh({"tests/cases/", test, "/particles.hex"}, records);
  end

  function automatic int unsigned mix(input int unsigned a, input int unsigned b);
    int unsigned x;
    x = a ^ (b * 32'h9E3779B9);
    x = (x ^ (x >> 16)) * 32'h85EBCA6B;
    x = (x ^ (x >> 13)) * 32'hC2B2AE35;
    return x ^ (x >> 16);
  endfunction

  // acceptance
  always @(posedge clk) begin
    taken <= 1'b0;
    if (!core_rst_n) begin
      if (resync_armed)
        position <= resync_index;
    end else if (valid && ready) begin
      position <= position + 1;
      taken <= 1'b1;
    end
  end

  // An offer that was not taken stays up, so gaps only open between records. No gap opens while
  // the clk domain is in reset, so the first cycle after a reset always sees a record offered.
  always @(negedge clk) begin
    if (valid && !taken && core_rst_n) begin
      data <= records[position];
    end else if (position < released && position < DEPTH
                 && (gap_chance == 0 || !core_rst_n || (mix(seed ^ 32'h5A5A0001, 32'(cycle)) & 255) >= gap_chance)) begin
      valid <= 1'b1;
      data <= records[position];
    end else begin
      valid <= 1'b0;
    end
  end

endmodule
