`timescale 1ns/1ps

// Pair-path and structure-factor latency, measured inside a tile and the unit
module latency_harness;

  localparam int SLOTS = ewu_pkg::SLOTS;
  localparam int WAVE_RECORDS = 24;
  localparam int WATCHDOG = 8000;

  logic clk = 1'b0;
  logic hclk = 1'b0;

  always #0.5 clk = ~clk;
  always #1.25 hclk = ~hclk;

  // Edges of clk so far, read on falling edges
  int cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  int failures = 0;

  task automatic fail(input string text);
    failures += 1;
    $display("LATENCY error %s", text);
  endtask

  // Standalone tile
  logic         tile_rst_n = 1'b0;
  logic         bc_mode = 1'b0;
  logic         bc_op_valid = 1'b0;
  logic [3:0]   bc_op_slot = '0;
  logic [103:0] bc_data = '0;
  logic         bc_load_valid = 1'b0;
  logic [3:0]   bc_load_slot = '0;
  logic         cfg_we = 1'b0;
  logic [5:0]   cfg_addr = '0;
  logic [21:0]  cfg_data = '0;
  logic [3:0]   tile_scan_out;
  logic         tile_term_valid;
  logic [31:0]  tile_term_re;
  logic [31:0]  tile_term_im;
  logic         tile_force_valid;
  logic [111:0] tile_force_data;

  ewu_tile u_tile (
    .clk           (clk),
    .rst_n         (tile_rst_n),
    .scan_en       (1'b0),
    .scan_in       (4'd0),
    .scan_out      (tile_scan_out),
    .bc_mode       (bc_mode),
    .bc_op_valid   (bc_op_valid),
    .bc_op_slot    (bc_op_slot),
    .bc_vector     (18'd0),
    .bc_data       (bc_data),
    .bc_load_valid (bc_load_valid),
    .bc_load_slot  (bc_load_slot),
    .bc_clear      (1'b0),
    .bc_read_valid (1'b0),
    .bc_read_slot  (4'd0),
    .cfg_we        (cfg_we),
    .cfg_addr      (cfg_addr),
    .cfg_data      (cfg_data),
    .term_valid    (tile_term_valid),
    .term_re       (tile_term_re),
    .term_im       (tile_term_im),
    .force_valid   (tile_force_valid),
    .force_data    (tile_force_data)
  );

  // Particle record, one position on all three axes
  function automatic logic [103:0] particle(input logic [23:0] position, input logic [15:0] charge,
                                            input logic [15:0] tag);
    return {tag, charge, position, position, position};
  endfunction

  task automatic measure_pairs();
    logic [95:0] previous;
    int          capture;
    int          latency;

    // kernel c0 = 65536 in every segment, cutoff at its maximum
    repeat (4) @(negedge clk);
    tile_rst_n = 1'b1;
    for (int address = 0; address < 64; address++) begin
      cfg_we = 1'b1;
      cfg_addr = 6'(address);
      cfg_data = address == 63 ? 22'h3fffff : (address % 4 == 0 ? 22'h10000 : 22'h0);
      @(negedge clk);
    end
    cfg_we = 1'b0;

    for (int s = 0; s < SLOTS; s++) begin
      bc_load_valid = 1'b1;
      bc_load_slot = 4'(s);
      bc_data = particle(24'h104000, 16'd16384, 16'(s));
      @(negedge clk);
    end
    bc_load_valid = 1'b0;
    repeat (4) @(negedge clk);

    // One pair a slot. The edge that takes the pair from the port counts as the first.
    for (int s = 0; s < SLOTS; s++) begin
      previous = u_tile.u_slots.force_total[s];
      bc_op_valid = 1'b1;
      bc_op_slot = 4'(s);
      bc_data = particle(24'h100000, 16'd16384, 16'hffff);
      capture = cycle + 1;
      @(negedge clk);
      bc_op_valid = 1'b0;
      latency = 0;
      for (int wait_cycles = 0; wait_cycles < 40 && latency == 0; wait_cycles++) begin
        if (u_tile.u_slots.force_total[s] != previous) begin
          latency = cycle - capture + 1;
        end else begin
          @(negedge clk);
        end
      end
      if (latency == 0) begin
        fail($sformatf("slot %0d accumulator unchanged 40 cycles after its pair", s));
      end else begin
        $display("LATENCY pair slot=%0d cycles=%0d", s, latency);
      end
    end
  endtask

  // Unit
  logic         rst_n = 1'b0;
  logic         hresetn = 1'b0;
  logic         particle_valid = 1'b0;
  logic [103:0] particle_data = '0;
  logic         particle_ready;
  logic         force_valid;
  logic [111:0] force_data;
  logic         sf_valid;
  logic [127:0] sf_data;
  logic         hsel = 1'b0;
  logic [31:0]  haddr = '0;
  logic [1:0]   htrans = 2'b00;
  logic         hwrite = 1'b0;
  logic [31:0]  hwdata = '0;
  logic         hreadyout;
  logic [31:0]  hrdata;
  logic         hresp;
  logic [9:0]   scan_out;

  ewu u_unit (
    .clk            (clk),
    .rst_n          (rst_n),
    .particle_valid (particle_valid),
    .particle_ready (particle_ready),
    .particle_data  (particle_data),
    .force_valid    (force_valid),
    .force_ready    (1'b1),
    .force_data     (force_data),
    .sf_valid       (sf_valid),
    .sf_ready       (1'b1),
    .sf_data        (sf_data),
    .hclk           (hclk),
    .hresetn        (hresetn),
    .hsel           (hsel),
    .haddr          (haddr),
    .htrans         (htrans),
    .hwrite         (hwrite),
    .hsize          (3'd2),
    .hburst         (3'd0),
    .hprot          (4'd0),
    .hwdata         (hwdata),
    .hready         (hreadyout),
    .hreadyout      (hreadyout),
    .hrdata         (hrdata),
    .hresp          (hresp),
    .scan_en        (1'b0),
    .scan_in        (10'd0),
    .scan_out       (scan_out)
  );

  // AHB-Lite write, driven and sampled on falling edges of hclk
  task automatic ahb_write(input logic [31:0] address, input logic [31:0] data);
    @(negedge hclk);
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = 1'b1;
    haddr = address;
    while (!hreadyout) @(negedge hclk);
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = data;
    while (!hreadyout) @(negedge hclk);
    if (hresp) begin
      fail($sformatf("write of %08x to %03x answered ERROR", data, address));
    end
  endtask

  // Write enables of the eight sum memories
  logic [7:0] sum_write;

  assign sum_write = {u_unit.u_sum_im_3.u_macro.wen_in, u_unit.u_sum_re_3.u_macro.wen_in,
                      u_unit.u_sum_im_2.u_macro.wen_in, u_unit.u_sum_re_2.u_macro.wen_in,
                      u_unit.u_sum_im_1.u_macro.wen_in, u_unit.u_sum_re_1.u_macro.wen_in,
                      u_unit.u_sum_im_0.u_macro.wen_in, u_unit.u_sum_re_0.u_macro.wen_in};

  // Term edges wait per tile until a bank write takes them
  int term_edge [8][$];
  int terms [8];
  int writes = 0;
  int sf_latency = 0;
  int sf_records = 0;
  logic measuring = 1'b0;

  always @(negedge clk) begin
    if (measuring) begin
      for (int t = 0; t < 8; t++) begin
        if (u_unit.term_valid[t]) begin
          term_edge[t].push_back(cycle);
          terms[t] += 1;
        end
      end
      // A write enable seen now is taken by the next rising edge
      if (sum_write != '0) begin
        writes += 1;
        for (int t = 0; t < 8; t++) begin
          if (term_edge[t].size() == 0) begin
            fail($sformatf("bank write at edge %0d with no term of tile %0d before it", cycle + 1, t));
          end else begin
            int latency;
            latency = cycle + 1 - term_edge[t].pop_front();
            if (latency > sf_latency) sf_latency = latency;
          end
        end
      end
      if (sf_valid) sf_records += 1;
    end
  end

  task automatic measure_wave();
    int accepted;
    int start;
    logic take;

    repeat (4) @(negedge hclk);
    hresetn = 1'b1;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    measuring = 1'b1;

    // 24 records over the 8 vectors of h, k and l in 0 to 1
    ahb_write(32'h01c, WAVE_RECORDS);
    ahb_write(32'h020, 32'h0100);
    ahb_write(32'h024, 32'h0100);
    ahb_write(32'h028, 32'h0100);
    ahb_write(32'h008, 32'd2);

    accepted = 0;
    start = cycle;
    @(negedge clk);
    while (accepted < WAVE_RECORDS && cycle - start < WATCHDOG) begin
      particle_valid = 1'b1;
      particle_data = particle(24'(24'h012345 * (accepted + 1)), 16'(1000 + 37 * accepted), 16'(accepted));
      take = particle_ready;
      @(negedge clk);
      if (take) accepted += 1;
    end
    particle_valid = 1'b0;

    while (sf_records < 8 && cycle - start < WATCHDOG) @(negedge clk);
    if (sf_records < 8) begin
      fail($sformatf("%0d of %0d records taken and %0d of 8 sums drained in %0d cycles", accepted, WAVE_RECORDS,
                     sf_records, WATCHDOG));
    end
    for (int t = 0; t < 8; t++) begin
      if (terms[t] != writes || term_edge[t].size() != 0) begin
        fail($sformatf("tile %0d sent %0d terms for %0d bank writes", t, terms[t], writes));
      end
    end
    if (writes == 0) begin
      fail("no bank write");
    end else begin
      $display("LATENCY sf cycles=%0d writes=%0d", sf_latency, writes);
    end
  endtask

  initial begin
    foreach (terms[t]) terms[t] = 0;
    measure_pairs();
    measure_wave();
    $display("LATENCY slots=%0d failures=%0d", SLOTS, failures);
    $finish;
  end

endmodule
