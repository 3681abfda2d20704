`timescale 1ns/1ps

// Self-checking testbench of ewu, driven by the case files of tests/cases/<test>/
module ewu_tb;

  // Script operations, as numbered by tests/cases/generate.py
  localparam int OP_END = 'h00;
  localparam int OP_HEADER = 'h01;
  localparam int OP_BEAT = 'h02;
  localparam int OP_RUN = 'h03;
  localparam int OP_WAIT_CYCLES = 'h04;
  localparam int OP_WAIT_FORCE = 'h05;
  localparam int OP_WAIT_SF = 'h06;
  localparam int OP_WAIT_ACCEPT = 'h07;
  localparam int OP_RELEASE = 'h08;
  localparam int OP_GAPS = 'h09;
  localparam int OP_FORCE_READY = 'h0A;
  localparam int OP_SF_READY = 'h0B;
  localparam int OP_WAIT_STATUS = 'h0C;
  localparam int OP_DUE = 'h0D;
  localparam int OP_FIGURE_PAIRS = 'h0E;
  localparam int OP_CHECK_SPAN = 'h0F;
  localparam int OP_FIGURE_WAVE = 'h10;
  localparam int OP_MARK_SF = 'h11;
  localparam int OP_RESYNC = 'h12;
  localparam int OP_CORE_RESET = 'h13;
  localparam int OP_FABRIC_RESET = 'h14;
  localparam int OP_CHECK_ID = 'h15;
  localparam int OP_HCLK_SHIFT = 'h16;
  localparam int OP_NOTE = 'h17;
  localparam int OP_COUNTS = 'h18;
  localparam int OP_ARM_READY = 'h19;
  localparam int OP_ARM_RELEASE = 'h1A;
  localparam int OP_CHECK_STREAM = 'h1B;
  localparam int OP_CORE_PATTERN = 'h1C;

  localparam int SCRIPT_WORDS = 5 * 4096;
  localparam int PARTICLES = 8192;
  localparam int WAIT_LIMIT = 60000;
  localparam int ERROR_LIMIT = 30;
  localparam int RESET_LATENCY = 2;

  localparam logic [31:0] STATUS = 32'h004;
  localparam logic [31:0] COMMAND = 32'h008;
  localparam logic [31:0] ID = 32'h000;
  // beat control words of ewu_tb_ahb
  localparam logic [31:0] READ_PLAIN = 32'h0000_0212;
  localparam logic [31:0] WRITE_PLAIN = 32'h0000_0216;
  localparam logic [31:0] READ_WAITED = 32'h0010_0A12;

  // Clocks and resets

  real    clk_period = 0.943;
  real    clk_high = 0.471;
  real    clk_low = 0.472;
  real    hclk_half = 1.25;
  real    hclk_phase = 0.5;
  real    hclk_shift = 0.0;
  real    hclk_next_rise = 0.0;
  logic   clocks_on = 1'b0;
  logic   clk = 1'b0;
  logic   hclk = 1'b0;
  logic   rst_n = 1'b0;
  logic   hresetn = 1'b0;

  // The clk domain follows rst_n two cycles late. Between two edges core_rst_n
  // holds the value that the domain's logic samples at the next edge.
  logic   rst_n_captured = 1'b0;
  logic   core_rst_n = 1'b0;

  always @(posedge clk) begin
    rst_n_captured <= rst_n;
    core_rst_n <= rst_n_captured;
  end

  initial begin
    wait (clocks_on);
    forever begin
      #(clk_low);
      clk = 1'b1;
      #(clk_high);
      clk = 1'b0;
    end
  end

  initial begin
    wait (clocks_on);
    hclk_next_rise = hclk_phase;
    #(hclk_phase);
    forever begin
      hclk = 1'b1;
      hclk_next_rise = $realtime + 2.0 * hclk_half + hclk_shift;
      #(hclk_half);
      hclk = 1'b0;
      hclk_next_rise = $realtime + hclk_half + hclk_shift;
      #(hclk_half + hclk_shift);
      hclk_shift = 0.0;
    end
  end

  function automatic real hclk_rise_after(input real time_ns);
    real rise;
    rise = hclk_next_rise;
    while (rise <= time_ns)
      rise += 2.0 * hclk_half;
    return rise;
  endfunction

  // Design

  logic          particle_valid;
  logic          particle_ready;
  logic [103:0]  particle_data;
  logic          force_valid;
  logic          force_ready;
  logic [111:0]  force_data;
  logic          sf_valid;
  logic          sf_ready;
  logic [127:0]  sf_data;
  logic          hsel;
  logic [31:0]   haddr;
  logic [1:0]    htrans;
  logic          hwrite;
  logic [2:0]    hsize;
  logic [2:0]    hburst;
  logic [3:0]    hprot;
  logic [31:0]   hwdata;
  logic          hready;
  logic          hreadyout;
  logic          hresp;
  logic [31:0]   hrdata;
  logic [9:0]    scan_out;

  ewu dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .particle_valid (particle_valid),
    .particle_ready (particle_ready),
    .particle_data  (particle_data),
    .force_valid    (force_valid),
    .force_ready    (force_ready),
    .force_data     (force_data),
    .sf_valid       (sf_valid),
    .sf_ready       (sf_ready),
    .sf_data        (sf_data),
    .hclk           (hclk),
    .hresetn        (hresetn),
    .hsel           (hsel),
    .haddr          (haddr),
    .htrans         (htrans),
    .hwrite         (hwrite),
    .hsize          (hsize),
    .hburst         (hburst),
    .hprot          (hprot),
    .hwdata         (hwdata),
    .hready         (hready),
    .hreadyout      (hreadyout),
    .hresp          (hresp),
    .hrdata         (hrdata),
    .scan_en        (1'b0),
    .scan_in        (10'b0),
    .scan_out       (scan_out)
  );

  // Bench state

  string        test = "";
  logic [31:0]  script [0:SCRIPT_WORDS-1];
  int           step = 0;
  int           errors = 0;
  longint       cycle = 0;
  longint       limit = 100000;
  int unsigned  seed = 1;
  int           slots = 0;
  logic         start = 1'b0;
  logic         checking = 1'b0;

  int           released = 0;
  int           gap_chance = 0;
  int           force_mode = 0;
  int           force_chance = 256;
  int           sf_mode = 0;
  int           sf_chance = 256;
  int           force_count = 0;
  int           sf_count = 0;
  int           particle_count = 0;
  int           sf_mark = -1;
  logic [31:0]  last_status = '0;
  logic         resync_armed = 1'b0;
  int           resync_force = 0;
  int           resync_sf = 0;
  int           resync_particle = 0;
  int           armed_delay = -1;
  int           armed_port = 0;
  int           armed_release_delay = -1;
  int           armed_release = 0;

  longint       stamp [0:PARTICLES-1];
  longint       due_total = 0;
  longint       due_base = 0;
  longint       accepted_total = 0;
  longint       accepted_base = 0;
  logic         reset_before = 1'b0;
  logic         fabric_reset_before = 1'b0;

  int           source_position;
  int           force_position;
  int           sf_position;
  int           force_errors;
  int           sf_errors;
  int           ahb_errors;
  longint       sf_mark_cycle;
  longint       force_mark_cycle;

  ewu_tb_source u_source (
    .clk          (clk),
    .core_rst_n   (core_rst_n),
    .start        (start),
    .ready        (particle_ready),
    .valid        (particle_valid),
    .data         (particle_data),
    .released     (released),
    .gap_chance   (gap_chance),
    .seed         (seed),
    .cycle        (cycle),
    .resync_armed (resync_armed),
    .resync_index (resync_particle),
    .position     (source_position)
  );

  ewu_tb_sink u_force (
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .start          (start),
    .checking       (checking),
    .kind           (0),
    .valid          (force_valid),
    .data           ({16'b0, force_data}),
    .ready          (force_ready),
    .mode           (force_mode),
    .chance         (force_chance),
    .seed           (seed),
    .cycle          (cycle),
    .resync_armed   (resync_armed),
    .resync_index   (resync_force),
    .expected_count (force_count),
    .mark_index     (-1),
    .mark_cycle     (force_mark_cycle),
    .position       (force_position),
    .errors         (force_errors)
  );

  ewu_tb_sink u_sf (
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .start          (start),
    .checking       (checking),
    .kind           (1),
    .valid          (sf_valid),
    .data           (sf_data),
    .ready          (sf_ready),
    .mode           (sf_mode),
    .chance         (sf_chance),
    .seed           (seed),
    .cycle          (cycle),
    .resync_armed   (resync_armed),
    .resync_index   (resync_sf),
    .expected_count (sf_count),
    .mark_index     (sf_mark),
    .mark_cycle     (sf_mark_cycle),
    .position       (sf_position),
    .errors         (sf_errors)
  );

  ewu_tb_ahb u_ahb (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hburst    (hburst),
    .hprot     (hprot),
    .hwdata    (hwdata),
    .hready    (hready),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .hrdata    (hrdata),
    .errors    (ahb_errors)
  );

  // Reporting

  function automatic int total_errors();
    return errors + force_errors + sf_errors + ahb_errors;
  endfunction

  task automatic fail(input string text);
    errors += 1;
    $display("ERROR: cycle %0d, step %0d: %s", cycle, step, text);
  endtask

  task automatic progress_report();
    $display("at cycle %0d: %0d of %0d particle records taken (%0d released), %0d of %0d force and %0d of %0d structure-factor records",
             cycle, source_position, particle_count, released, force_position, force_count, sf_position, sf_count);
    $display("  particle_valid %b particle_ready %b force_valid %b force_ready %b sf_valid %b sf_ready %b, last STATUS %02x",
             particle_valid, particle_ready, force_valid, force_ready, sf_valid, sf_ready, last_status);
  endtask

  task automatic verdict();
    if (total_errors() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in test %s", total_errors(), test);
    end
    $finish;
  endtask

  always @(posedge clk) begin
    if (total_errors() >= ERROR_LIMIT) begin
      $display("too many errors, stopping");
      verdict();
    end
    if (cycle > limit) begin
      fail($sformatf("watchdog: %0d cycles", limit));
      progress_report();
      verdict();
    end
  end

  // Core domain monitor

  // In the two cycles after rst_n falls the port still runs, and a record it
  // accepts then is lost with its job.
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (checking) begin
      if (!core_rst_n && particle_ready)
        fail($sformatf("particle_ready high while the clk domain is in reset (rst_n %b)", rst_n));
      if (!core_rst_n && particle_valid && particle_ready)
        fail("particle record accepted while the clk domain is in reset");
      if (reset_before && (particle_ready || force_valid || sf_valid))
        fail($sformatf("outputs not reset: particle_ready %b force_valid %b sf_valid %b",
                       particle_ready, force_valid, sf_valid));
      if (core_rst_n && particle_ready && accepted_total - accepted_base >= due_total - due_base)
        fail($sformatf("particle_ready high with every record of the commanded jobs taken (%0d)",
                       accepted_total - accepted_base));
      if (core_rst_n && particle_valid && particle_ready) begin
        if (source_position >= 0 && source_position < PARTICLES)
          stamp[source_position] <= cycle;
        accepted_total <= accepted_total + 1;
      end
    end
    if (!core_rst_n && resync_armed) begin
      due_base <= due_total;
      accepted_base <= accepted_total;
    end
    reset_before <= !core_rst_n;
  end

  // Fabric domain monitor

  always @(posedge hclk) begin
    if (checking && fabric_reset_before && (!hreadyout || hresp))
      fail($sformatf("AHB slave not idle while hresetn is low (hreadyout %b, hresp %b)", hreadyout, hresp));
    fabric_reset_before <= !hresetn;
  end

  // Script access

  function automatic logic [31:0] word(input int index, input int field);
    return script[5 * index + field];
  endfunction

  function automatic int progress(input int counter);
    case (counter)
      0: return force_position;
      1: return sf_position;
      default: return source_position;
    endcase
  endfunction

  task automatic wait_for(input string what, input int target, input int counter);
    longint deadline;
    deadline = cycle + WAIT_LIMIT;
    while (progress(counter) < target) begin
      @(posedge clk);
      if (cycle > deadline) begin
        fail($sformatf("timeout waiting for %s %0d, at %0d", what, target, progress(counter)));
        progress_report();
        verdict();
      end
    end
  endtask

  task automatic read_register(input logic [31:0] address, output logic [31:0] data);
    logic resp;
    u_ahb.read(address, data, resp);
    if (address == STATUS)
      last_status = data;
    if (resp)
      fail($sformatf("read of %03x answered ERROR", address));
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value);
    logic [31:0] data;
    longint deadline;
    deadline = cycle + WAIT_LIMIT;
    forever begin
      read_register(STATUS, data);
      if ((data & mask) == value)
        break;
      if (cycle > deadline) begin
        fail($sformatf("timeout waiting for STATUS %02x under mask %02x, last %02x", value, mask, data));
        progress_report();
        verdict();
      end
    end
  endtask

  task automatic check_id(input int expected_slots, input logic [31:0] expected);
    logic [31:0] data;
    read_register(ID, data);
    if (data[7:0] != expected_slots[7:0])
      fail($sformatf("ID reads SLOTS = %0d, but the cases were written for SLOTS = %0d", data[7:0], expected_slots));
    if (data != expected)
      fail($sformatf("ID reads %08x, expected %08x", data, expected));
  endtask

  // Reset sequences

  // Wait states of the first transfer after a reset, against bounds from a reset operation's flags
  // (bits 23:16 and 31:24; both zero for no check). A transfer that starts a number of hclk cycles
  // later than the bounds assume waits that many cycles less, down to seven.
  task automatic check_first_waits(input string what, input logic [31:0] flags, input int later = 0);
    int low;
    int high;
    low = int'(flags[23:16]) - later;
    high = int'(flags[31:24]) - later;
    if (low < 7)
      low = 7;
    if (high < 7)
      high = 7;
    $display("cycle %0d: %s, started %0d hclk cycles late, completed after %0d wait states", cycle, what,
             later, u_ahb.last_waits);
    if (high != 0 && (u_ahb.last_waits < low || u_ahb.last_waits > high))
      fail($sformatf("%s completed after %0d wait states, expected %0d to %0d", what, u_ahb.last_waits,
                     low, high));
  endtask

  // Pulses rst_n for a number of clk cycles, placed by where the clk domain sees it, RESET_LATENCY
  // cycles later. With LAUNCH, the pushed beats start first and the domain enters reset in the first
  // hclk cycle of the first beat's data phase, or a number of hclk cycles later (bits 11:8). A
  // one-cycle pulse is placed so that no rising hclk edge falls inside the domain's reset. With
  // EITHER, the launched beat is a configuration write that may end either way, and its register must
  // then read its data after OKAY and zero after ERROR. With BOTH, hresetn falls just before rst_n
  // and stays low for two hclk cycles. READ_AFTER starts a read at the first rising hclk edge after
  // the resets have ended, or with AFTER_DOMAIN at the first one after the clk domain has left reset,
  // which lowers the bounds by the cycles between the two. With READY_IN_RESET, both result ports' ready, held low before, rises in
  // the domain's first reset cycle, so that a held record must stay offered up to that edge and move.
  task automatic core_reset(input int cycles, input logic [31:0] flags, input logic [31:0] address,
                            input logic [31:0] expect_data);
    logic launch;
    logic after;
    logic during;
    logic either;
    logic both;
    logic ready_in_reset;
    logic after_domain;
    int   delay;
    int   later;
    logic [31:0] written;
    logic [31:0] target;
    logic [31:0] data;
    logic        outcome;
    real  fall;
    real  rise;
    real  edge_after;
    real  call;
    real  lead;

    launch = flags[0];
    after = flags[1];
    during = flags[2];
    either = flags[3];
    both = flags[4];
    ready_in_reset = flags[5];
    after_domain = flags[6];
    delay = int'(flags[11:8]);
    target = u_ahb.beat_address[0];
    written = u_ahb.beat_data[0];
    lead = RESET_LATENCY * clk_period;
    resync_armed = 1'b1;
    fork
      begin
        if (launch) begin
          @(negedge hclk);
          #0.1;
          u_ahb.run();
          if (during) begin
            if (core_rst_n) begin
              $display("note: cycle %0d, the transfer in flight ended after the reset", cycle);
            end else begin
              u_ahb.push(address, expect_data, READ_WAITED, read_mask(address, expect_data));
              @(negedge hclk);
              #0.1;
              u_ahb.run();
            end
          end
        end
      end
      begin
        if (launch) begin
          @(negedge hclk);
          @(posedge hclk);
          $display("cycle %0d (%0.3f ns): transfer in flight from this hclk edge", cycle, $realtime);
          call = $realtime + delay * 2.0 * hclk_half - lead;
          if (call > $realtime)
            #(call - $realtime);
        end else begin
          @(posedge hclk);
        end
        if (both) begin
          @(negedge hclk);
          hresetn = 1'b0;
          $display("cycle %0d (%0.3f ns): hresetn low for 2 hclk cycles", cycle, $realtime);
          fork
            begin
              repeat (2) @(negedge hclk);
              hresetn = 1'b1;
            end
          join_none
        end
        forever begin
          @(posedge clk);
          fall = $realtime + 0.1;
          rise = fall + cycles * clk_period;
          edge_after = hclk_rise_after(rise);
          if (cycles == 1 && hclk_rise_after(fall + lead) < rise + lead)
            continue;
          if (after && edge_after - rise < 0.3)
            continue;
          if (after_domain && hclk_rise_after(rise + lead) - (rise + lead) < 0.3)
            continue;
          break;
        end
        #0.1;
        rst_n = 1'b0;
        $display("cycle %0d (%0.3f ns): rst_n low for %0d cycles", cycle, $realtime, cycles);
        if (ready_in_reset) begin
          fork
            begin
              repeat (RESET_LATENCY) @(posedge clk);
              #0.1;
              force_mode = 0;
              sf_mode = 0;
            end
          join_none
        end
        repeat (cycles) @(posedge clk);
        #0.1;
        rst_n = 1'b1;
        if (both && !hresetn)
          @(posedge hresetn);
        if (after) begin
          edge_after = hclk_rise_after($realtime);
          call = after_domain ? hclk_rise_after(rise + lead) : edge_after;
          later = int'((call - edge_after) / (2.0 * hclk_half));
          call -= hclk_half;
          if (call > $realtime)
            #(call - $realtime);
          u_ahb.push(address, expect_data, READ_WAITED, read_mask(address, expect_data));
          u_ahb.run();
          check_first_waits(both ? "first read after rst_n and hresetn" : "first read after rst_n", flags, later);
        end
      end
    join
    while (!rst_n_captured || !core_rst_n)
      @(posedge clk);
    @(posedge clk);
    resync_armed = 1'b0;
    if (either) begin
      outcome = u_ahb.last_resp;
      $display("cycle %0d: write of %03x in flight ended with %s", cycle, target, outcome ? "ERROR" : "OKAY");
      read_register(target, data);
      if (data != (outcome ? 32'h0 : written))
        fail($sformatf("%03x reads %08x after its write in flight ended with %s", target, data,
                       outcome ? "ERROR" : "OKAY"));
    end
  endtask

  // Drives rst_n from a pattern, one bit a clk cycle from bit 0, low where the bit is set. It gives
  // pulses back to back, which reach the clk domain as the same pattern RESET_LATENCY cycles later.
  task automatic core_pattern(input logic [31:0] pattern, input int length);
    string levels;
    levels = "";
    for (int i = 0; i < length; i++)
      levels = {levels, pattern[i] ? "0" : "1"};
    resync_armed = 1'b1;
    @(posedge clk);
    #0.1;
    $display("cycle %0d (%0.3f ns): rst_n follows %s, one level a cycle", cycle, $realtime, levels);
    for (int i = 0; i < length; i++) begin
      rst_n = !pattern[i];
      @(posedge clk);
      #0.1;
    end
    rst_n = 1'b1;
    while (!rst_n_captured || !core_rst_n)
      @(posedge clk);
    @(posedge clk);
    resync_armed = 1'b0;
  endtask

  // Pulses hresetn for a number of hclk cycles. With LAUNCH, the pushed beats start first and the
  // pulse falls a given number of hclk cycles into the first beat's data phase, which the master
  // then abandons. A gap in bits 15:12 repeats the pulse for one cycle after that many hclk cycles.
  // READ_AFTER starts a read in the first cycle after the last pulse, or a number of cycles later
  // (bits 7:4), and with EITHER accepts the abandoned write's data as well. COMMAND_RETRY checks that
  // an abandoned COMMAND was taken at most once and repeats it when it was not. The first read after
  // the pulses must meet the wait-state bounds in the flags.
  task automatic fabric_reset(input int cycles, input logic [31:0] flags, input logic [31:0] address,
                              input logic [31:0] expect_data);
    logic        launch;
    logic        after;
    logic        retry;
    logic        either;
    int          delay;
    int          gap;
    int          start;
    logic [31:0] abandoned_data;
    logic [31:0] status;
    logic        resp;

    launch = flags[0];
    after = flags[1];
    retry = flags[2];
    either = flags[3];
    delay = int'(flags[11:8]);
    gap = int'(flags[15:12]);
    start = int'(flags[7:4]);
    abandoned_data = u_ahb.beat_data[0];
    fork
      begin
        if (launch) begin
          @(negedge hclk);
          #0.1;
          u_ahb.run();
          if (!u_ahb.abandoned)
            $display("note: cycle %0d, the transfer completed before hresetn fell", cycle);
        end
      end
      begin
        @(negedge hclk);
        if (launch)
          repeat (1 + delay) @(negedge hclk);
        hresetn = 1'b0;
        $display("cycle %0d (%0.3f ns): hresetn low for %0d hclk cycles", cycle, $realtime, cycles);
        repeat (cycles) @(negedge hclk);
        hresetn = 1'b1;
        if (gap > 0) begin
          repeat (gap) @(negedge hclk);
          hresetn = 1'b0;
          $display("cycle %0d (%0.3f ns): hresetn low again for 1 hclk cycle", cycle, $realtime);
          @(negedge hclk);
          hresetn = 1'b1;
        end
        if (after)
          repeat (start) @(negedge hclk);
        if (after && either) begin
          u_ahb.push(address, '0, READ_PLAIN, '0);
          u_ahb.run();
          check_first_waits("first read after hresetn", flags);
          if (u_ahb.last_resp)
            fail($sformatf("first read after hresetn, of %03x, answered ERROR", address));
          else if (u_ahb.last_rdata != expect_data && u_ahb.last_rdata != abandoned_data)
            fail($sformatf("first read after hresetn, of %03x, returned %08x, expected %08x or the abandoned %08x",
                           address, u_ahb.last_rdata, expect_data, abandoned_data));
        end else if (after) begin
          u_ahb.push(address, expect_data, READ_WAITED, read_mask(address, expect_data));
          u_ahb.run();
          check_first_waits("first read after hresetn", flags);
        end
        if (retry) begin
          u_ahb.push(STATUS, '0, READ_PLAIN, '0);
          u_ahb.run();
          if (!after)
            check_first_waits("first read after hresetn", flags);
          status = u_ahb.last_rdata;
          resp = u_ahb.last_resp;
          if (resp)
            fail("first read after hresetn answered ERROR");
          if (status[1])
            fail($sformatf("abandoned COMMAND taken twice (STATUS %02x)", status));
          if (!status[0]) begin
            $display("note: cycle %0d, the abandoned COMMAND was not taken; writing it again", cycle);
            u_ahb.push(COMMAND, abandoned_data, WRITE_PLAIN, '0);
            @(negedge hclk);
            #0.1;
            u_ahb.run();
          end else begin
            $display("note: cycle %0d, the abandoned COMMAND was taken once", cycle);
          end
        end
      end
    join
  endtask

  // Raises a held ready a number of cycles after the next transfer starts, to meet its commit
  task automatic release_ready(input int delay, input int port);
    fork
      begin
        repeat (delay) @(posedge clk);
        if (port == 0)
          force_mode = 0;
        else
          sf_mode = 0;
      end
    join_none
  endtask

  // Releases particle records a number of cycles after the next transfer starts, to meet its commit
  task automatic release_particles(input int delay, input int count);
    fork
      begin
        repeat (delay) @(posedge clk);
        released = count;
      end
    join_none
  endtask

  // Initial resets of both domains

  task automatic power_up();
    fork
      begin
        repeat (8) @(posedge clk);
        #0.1;
        rst_n = 1'b1;
      end
      begin
        repeat (4) @(negedge hclk);
        hresetn = 1'b1;
      end
      begin
        repeat (RESET_LATENCY + 2) @(posedge clk);
        checking = 1'b1;
      end
    join
    repeat (10) @(posedge clk);
  endtask

  // Interpreter

  task automatic figure_pairs(input int first, input int last, input longint pairs);
    longint cycles;
    cycles = stamp[last] - stamp[first];
    if (cycles <= 0) begin
      fail($sformatf("pair window of %0d cycles between records %0d and %0d", cycles, first, last));
      return;
    end
    $display("pair window: records %0d to %0d accepted %0d cycles apart, %0d pairs", first, last, cycles, pairs);
    $display("FIGURE pairs_per_cycle %0.3f", real'(pairs) / real'(cycles));
    if (pairs < 8 * cycles)
      fail($sformatf("pairs_per_cycle %0.3f below 8.0", real'(pairs) / real'(cycles)));
  endtask

  task automatic check_span(input int first, input int last, input longint most);
    longint cycles;
    cycles = stamp[last] - stamp[first];
    $display("records %0d to %0d accepted %0d cycles apart (at most %0d)", first, last, cycles, most);
    if (cycles > most || cycles <= 0)
      fail($sformatf("records %0d to %0d accepted %0d cycles apart, expected at most %0d", first, last, cycles, most));
  endtask

  // Records first to last of one result port taken in consecutive cycles
  task automatic check_stream(input int port, input int first, input int last);
    longint first_cycle;
    longint last_cycle;
    string  name;
    name = port == 0 ? "force" : "structure-factor";
    first_cycle = port == 0 ? u_force.taken_cycle[first] : u_sf.taken_cycle[first];
    last_cycle = port == 0 ? u_force.taken_cycle[last] : u_sf.taken_cycle[last];
    $display("%s records %0d to %0d taken in cycles %0d to %0d", name, first, last, first_cycle, last_cycle);
    if (first_cycle < 0 || last_cycle - first_cycle != longint'(last - first)) begin
      fail($sformatf("%s records %0d to %0d taken over %0d cycles, expected one record every cycle",
                     name, first, last, last_cycle - first_cycle + 1));
      for (int i = first; i <= last; i++)
        $display("  %s record %0d taken in cycle %0d", name, i,
                 port == 0 ? u_force.taken_cycle[i] : u_sf.taken_cycle[i]);
    end
  endtask

  task automatic figure_wave(input int last, input longint most);
    longint cycles;
    if (sf_mark_cycle < 0) begin
      fail("no structure-factor record seen for the wave figure");
      return;
    end
    cycles = sf_mark_cycle - stamp[last];
    $display("FIGURE wave_pass_cycles %0d", cycles);
    if (cycles > most || cycles <= 0)
      fail($sformatf("wave_pass_cycles %0d, expected at most %0d", cycles, most));
  endtask

  // STATUS[3] gives the mode of the active job, so it is ignored while bit 0 is low
  function automatic logic [31:0] read_mask(input logic [31:0] address, input logic [31:0] expect_data);
    if (address == STATUS && !expect_data[0])
      return 32'hFFFF_FFF7;
    return 32'hFFFF_FFFF;
  endfunction

  task automatic finish_run(input int forces, input int factors, input int particles);
    logic [31:0] status;
    wait_for("force record", forces, 0);
    wait_for("structure-factor record", factors, 1);
    read_register(STATUS, status);
    if ((status & read_mask(STATUS, 0)) != 0)
      fail($sformatf("STATUS %02x at the end, expected 0", status));
    force_mode = 0;
    sf_mode = 0;
    repeat (200) @(posedge clk);
    if (force_position != forces)
      fail($sformatf("%0d force records, expected %0d", force_position, forces));
    if (sf_position != factors)
      fail($sformatf("%0d structure-factor records, expected %0d", sf_position, factors));
    if (source_position != particles)
      fail($sformatf("%0d particle records taken, expected %0d", source_position, particles));
    $display("%0d force and %0d structure-factor records checked, %0d particle records sent",
             force_position, sf_position, source_position);
    $display("FIGURE cycles %0d", cycle);
    verdict();
  endtask

  task automatic interpret();
    int          code;
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
    logic [31:0] d;

    for (step = 1; step < SCRIPT_WORDS / 5; step++) begin
      code = int'(word(step, 0));
      a = word(step, 1);
      b = word(step, 2);
      c = word(step, 3);
      d = word(step, 4);
      case (code)
        OP_END: finish_run(int'(a), int'(b), int'(c));
        OP_BEAT: u_ahb.push(a, b, c, d);
        OP_RUN: begin
          if (armed_delay >= 0)
            release_ready(armed_delay, armed_port);
          if (armed_release_delay >= 0)
            release_particles(armed_release_delay, armed_release);
          armed_delay = -1;
          armed_release_delay = -1;
          @(negedge hclk);
          #0.1;
          u_ahb.run();
        end
        OP_ARM_READY: begin
          armed_delay = int'(a);
          armed_port = int'(b);
        end
        OP_ARM_RELEASE: begin
          armed_release_delay = int'(a);
          armed_release = int'(b);
        end
        OP_WAIT_CYCLES: repeat (int'(a)) @(posedge clk);
        OP_WAIT_FORCE: wait_for("force record", int'(a), 0);
        OP_WAIT_SF: wait_for("structure-factor record", int'(a), 1);
        OP_WAIT_ACCEPT: wait_for("particle record", int'(a), 2);
        OP_RELEASE: released = int'(a);
        OP_GAPS: gap_chance = int'(a);
        OP_FORCE_READY: begin
          force_mode = int'(a);
          force_chance = int'(b);
        end
        OP_SF_READY: begin
          sf_mode = int'(a);
          sf_chance = int'(b);
        end
        OP_WAIT_STATUS: wait_status(a, b);
        OP_DUE: due_total += longint'(a);
        OP_FIGURE_PAIRS: figure_pairs(int'(a), int'(b), longint'(c));
        OP_CHECK_SPAN: check_span(int'(a), int'(b), longint'(c));
        OP_FIGURE_WAVE: figure_wave(int'(a), longint'(b));
        OP_CHECK_STREAM: check_stream(int'(a), int'(b), int'(c));
        OP_MARK_SF: sf_mark = int'(a);
        OP_RESYNC: begin
          resync_force = int'(a);
          resync_sf = int'(b);
          resync_particle = int'(c);
        end
        OP_CORE_RESET: core_reset(int'(a), b, c, d);
        OP_CORE_PATTERN: core_pattern(a, int'(b));
        OP_FABRIC_RESET: fabric_reset(int'(a), b, c, d);
        OP_CHECK_ID: check_id(int'(a), b);
        OP_HCLK_SHIFT: hclk_shift = real'(a) / 1000.0;
        OP_NOTE: $display("cycle %0d: step %0d", cycle, step);
        OP_COUNTS: ;
        default: begin
          fail($sformatf("unknown operation %0d", code));
          verdict();
        end
      endcase
    end
    fail("script ended without END");
    verdict();
  endtask

  initial begin
    foreach (script[i]) script[i] = '0;
    foreach (stamp[i]) stamp[i] = 0;
    if (!$value$plusargs("test=%s", test)) begin
      $display("ERROR: no +test=NAME");
      $display("BENCH FAIL");
      $finish;
    end
    if ($value$plusargs("period_ns=%f", clk_period)) begin
      clk_high = real'($rtoi(clk_period * 500.0)) / 1000.0;
      clk_low = clk_period - clk_high;
    end
    $readmemh({"tests/cases/", test, "/script.hex"}, script);
    if (word(0, 0) != OP_HEADER || word(1, 0) != OP_COUNTS) begin
      $display("ERROR: tests/cases/%s/script.hex has no header", test);
      $display("BENCH FAIL");
      $finish;
    end
    slots = int'(word(0, 1));
    hclk_phase = real'(word(0, 2)) / 1000.0;
    seed = word(0, 3);
    limit = longint'(word(0, 4));
    force_count = int'(word(1, 1));
    sf_count = int'(word(1, 2));
    particle_count = int'(word(1, 3));
    $display("test %s: clk %0.3f ns, hclk 2.5 ns at phase %0.3f ns, SLOTS %0d, seed %0d",
             test, clk_period, hclk_phase, slots, seed);
    start = 1'b1;
    clocks_on = 1'b1;
    power_up();
    step = 1;
    interpret();
  end

endmodule
