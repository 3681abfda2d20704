`timescale 1ns/1ps

// Unit from an all-X start through reset into idle, counting unknown control outputs
module four_state_harness;

  localparam int RESET_CYCLES = 4;
  localparam int RESET_LATENCY = 2;
  localparam int IDLE_CYCLES = 300;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  always #0.4715 clk = ~clk;
  always #1.25 hclk = ~hclk;

  logic         particle_ready;
  logic         force_valid;
  logic [111:0] force_data;
  logic         sf_valid;
  logic [127:0] sf_data;
  logic         hreadyout;
  logic [31:0]  hrdata;
  logic         hresp;
  logic [9:0]   scan_out;

  ewu dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .particle_valid (1'b0),
    .particle_ready (particle_ready),
    .particle_data  (104'd0),
    .force_valid    (force_valid),
    .force_ready    (1'b0),
    .force_data     (force_data),
    .sf_valid       (sf_valid),
    .sf_ready       (1'b0),
    .sf_data        (sf_data),
    .hclk           (hclk),
    .hresetn        (hresetn),
    .hsel           (1'b0),
    .haddr          (32'd0),
    .htrans         (2'b00),
    .hwrite         (1'b0),
    .hsize          (3'd2),
    .hburst         (3'd0),
    .hprot          (4'd0),
    .hwdata         (32'd0),
    .hready         (1'b1),
    .hreadyout      (hreadyout),
    .hrdata         (hrdata),
    .hresp          (hresp),
    .scan_en        (1'b0),
    .scan_in        (10'd0),
    .scan_out       (scan_out)
  );

  // Resets
  int clk_edges = 0;
  int hclk_edges = 0;

  always @(posedge clk) clk_edges <= clk_edges + 1;
  always @(posedge hclk) hclk_edges <= hclk_edges + 1;

  always @(negedge clk) if (clk_edges == RESET_CYCLES) rst_n <= 1'b1;
  always @(negedge hclk) if (hclk_edges == RESET_CYCLES) hresetn <= 1'b1;

  // Sampling
  // clk outputs are judged from the first falling edge after the rising edge
  // at which the core reset acts, which is the third with rst_n low, since
  // rst_n passes the capture and distribution registers first. hclk outputs
  // are judged after one rising edge in reset.
  int samples = 0;
  int unknown = 0;
  int clk_checked = 0;
  int hclk_checked = 0;

  task automatic judge(input string name, input logic value);
    samples += 1;
    if ($isunknown(value)) begin
      unknown += 1;
      if (unknown <= 10) begin
        $display("UNKNOWN %s = %b at %0.3f ns", name, value, $realtime);
      end
    end
  endtask

  always @(negedge clk) begin
    if (clk_edges >= 1 + RESET_LATENCY) begin
      clk_checked += 1;
      judge("particle_ready", particle_ready);
      judge("force_valid", force_valid);
      judge("sf_valid", sf_valid);
    end
  end

  always @(negedge hclk) begin
    if (hclk_edges >= 1) begin
      hclk_checked += 1;
      judge("hreadyout", hreadyout);
      judge("hresp", hresp);
    end
  end

  initial begin
    wait (rst_n && hresetn);
    repeat (IDLE_CYCLES) @(negedge clk);
    $display("FOUR_STATE samples=%0d unknown=%0d clk_cycles=%0d hclk_cycles=%0d", samples, unknown, clk_checked,
             hclk_checked);
    $finish;
  end

endmodule
