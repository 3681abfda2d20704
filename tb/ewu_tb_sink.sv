`timescale 1ns/1ps

// Result port receiver and scoreboard for the ewu testbench
module ewu_tb_sink (
  input  logic          clk,
  input  logic          core_rst_n,
  input  logic          start,
  input  logic          checking,
  input  int            kind,
  input  logic          valid,
  input  logic [127:0]  data,
  output logic          ready,
  input  int            mode,
  input  int            chance,
  input  int unsigned   seed,
  input  longint        cycle,
  input  logic          resync_armed,
  input  int            resync_index,
  input  int            expected_count,
  input  int            mark_index,
  output longint        mark_cycle,
  output int            position,
  output int            errors
);

  localparam int DEPTH = 4096;

  logic [127:0] expected [0:DEPTH-1];
  longint       taken_cycle [0:DEPTH-1];
  logic         holding = 1'b0;
  logic [127:0] held = '0;
  logic         reset_before = 1'b0;
  string        test = "";
  string        name = "";

  initial begin
    ready = 1'b0;
    position = 0;
    errors = 0;
    mark_cycle = -1;
    foreach (expected[i]) expected[i] = '0;
    foreach (taken_cycle[i]) taken_cycle[i] = -1;
    wait (start);
    void'($value$plusargs("test=%s", test));
    name = kind == 0 ? "force" : "structure-factor";
    $readmemh({"tests/cases/", test, kind == 0 ? "/force.hex" : "/sf.hex"}, expected);
  end

  function automatic int unsigned mix(input int unsigned a, input int unsigned b);
    int unsigned x;
    x = a ^ (b * 32'h9E3779B9);
    x = (x ^ (x >> 16)) * 32'h85EBCA6B;
    x = (x ^ (x >> 13)) * 32'hC2B2AE35;
    return x ^ (x >> 16);
  endfunction

  function automatic string describe(input logic [127:0] word);
    if (kind == 0)
      return $sformatf("fx %0d fy %0d fz %0d tag %04x", $signed(word[31:0]), $signed(word[63:32]),
                       $signed(word[95:64]), word[111:96]);
    return $sformatf("real %0d imaginary %0d", $signed(word[63:0]), $signed(word[127:64]));
  endfunction

  task automatic fail(input string text);
    errors <= errors + 1;
    $display("ERROR: %s port, cycle %0d: %s", name, cycle, text);
  endtask

  task automatic take();
    if (position >= expected_count)
      fail($sformatf("record %0d beyond the %0d expected: %s", position, expected_count, describe(data)));
    else if (data != expected[position])
      fail($sformatf("record %0d is %s, expected %s", position, describe(data), describe(expected[position])));
    if (position >= 0 && position < DEPTH)
      taken_cycle[position] <= cycle;
    position <= position + 1;
  endtask

  // ready pattern
  always @(negedge clk) begin
    case (mode)
      0: ready <= 1'b1;
      1: ready <= (mix(seed ^ (32'h3C3C0000 + 32'(kind)), 32'(cycle)) & 255) < chance;
      default: ready <= 1'b0;
    endcase
  end

  // A record offered in the first cycle of the clk domain's reset moves at that edge if ready is
  // high, and counts as delivered. From the next edge on, valid must be low until the domain leaves
  // reset.
  always @(posedge clk) begin
    if (!core_rst_n) begin
      if (checking && reset_before && valid)
        fail("valid high while the clk domain is in reset");
      if (checking && !reset_before && holding && !valid)
        fail($sformatf("record %0d withdrawn before the clk domain entered reset", position));
      else if (checking && !reset_before && holding && data != held)
        fail($sformatf("record %0d changed before the clk domain entered reset", position));
      if (checking && !reset_before && valid && ready)
        take();
      if (resync_armed)
        position <= resync_index;
      holding <= 1'b0;
    end else if (checking) begin
      if (holding && !valid)
        fail($sformatf("record %0d withdrawn before it was taken", position));
      else if (holding && data != held)
        fail($sformatf("record %0d changed while held: %s, then %s", position, describe(held), describe(data)));
      if (valid && !holding && position == mark_index)
        mark_cycle <= cycle;
      if (valid && ready)
        take();
      holding <= valid && !ready;
      held <= data;
    end
    reset_before <= !core_rst_n;
  end

endmodule
