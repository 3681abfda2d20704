`timescale 1ns/1ps

// Reset and job-end cycles inside the unit, watched while the testbench runs one of its cases
module cycles_harness;

  localparam int REGIONS = 9;
  localparam int TILES = 8;
  localparam int TOP_LATENCY = 2;
  localparam int TILE_LATENCY = 4;
  localparam int HISTORY = 64;
  localparam int ERROR_LIMIT = 20;
  localparam int EXAMPLES = 4;

  ewu_tb u_bench ();

  logic clk;
  assign clk = u_bench.clk;

  int errors = 0;

  task automatic fail(input longint cycle, input string text);
    errors += 1;
    if (errors <= ERROR_LIMIT)
      $display("CYCLES error cycle %0d: %s", cycle, text);
  endtask

  // Reset copies, in the order of the specification's table

  string region_names [REGIONS] = '{"port_reset_n", "feeder_reset_n", "spine_west_reset_n", "spine_east_reset_n",
                                    "sums_reset_n", "force_drain_reset_n", "sf_drain_reset_n", "control_reset_n",
                                    "jobs_reset_n"};
  logic [REGIONS-1:0] region_reset_n;
  logic [TILES-1:0]   tile_reset_n;
  logic [TILES-1:0]   tile_term_valid;

  assign region_reset_n = {u_bench.dut.jobs_reset_n, u_bench.dut.control_reset_n, u_bench.dut.sf_drain_reset_n,
                           u_bench.dut.force_drain_reset_n, u_bench.dut.sums_reset_n,
                           u_bench.dut.spine_east_reset_n, u_bench.dut.spine_west_reset_n,
                           u_bench.dut.feeder_reset_n, u_bench.dut.port_reset_n};
  assign tile_reset_n = {u_bench.dut.u_tile_7.rst_n, u_bench.dut.u_tile_6.rst_n, u_bench.dut.u_tile_5.rst_n,
                         u_bench.dut.u_tile_4.rst_n, u_bench.dut.u_tile_3.rst_n, u_bench.dut.u_tile_2.rst_n,
                         u_bench.dut.u_tile_1.rst_n, u_bench.dut.u_tile_0.rst_n};
  assign tile_term_valid = u_bench.dut.term_valid;

  // History by cycle, sampled at the rising edge of clk that ends the cycle
  logic pin [HISTORY];
  logic feeder_valid [HISTORY];
  logic [TILES-1:0] term_history [HISTORY];

  function automatic logic pin_at(input longint cycle);
    return pin[cycle % HISTORY];
  endfunction

  function automatic logic pulse_starts(input longint cycle);
    return !pin_at(cycle) && pin_at(cycle - 1);
  endfunction

  // Low runs of the pin, of every region copy together and of every tile together, paired in order
  logic   tracking = 1'b0;
  logic   pin_before = 1'b1;
  logic   top_before = 1'b1;
  logic   tiles_before = 1'b1;
  longint pin_falls [$];
  longint pin_rises [$];
  longint top_falls [$];
  longint top_rises [$];
  longint tile_falls [$];
  longint tile_rises [$];
  longint previous_end = -1000;
  int     pulses = 0;
  int     back_to_back = 0;
  int     lengths [int];
  int     top_effects = 0;
  int     tile_effects = 0;

  always @(posedge clk) begin
    longint cycle;
    int     gap;
    string  note;
    cycle = u_bench.cycle;
    pin[cycle % HISTORY] = u_bench.rst_n;
    feeder_valid[cycle % HISTORY] = u_bench.dut.feed_op_valid;
    term_history[cycle % HISTORY] = tile_term_valid;

    if (cycle > TILE_LATENCY + 1) begin

      // copies of the pin
      if (u_bench.dut.reset_capture_n !== pin_at(cycle - 1))
        fail(cycle, $sformatf("reset_capture_n %b, rst_n was %b in cycle %0d", u_bench.dut.reset_capture_n,
                              pin_at(cycle - 1), cycle - 1));
      for (int r = 0; r < REGIONS; r++)
        if (region_reset_n[r] !== pin_at(cycle - TOP_LATENCY))
          fail(cycle, $sformatf("%s %b, rst_n was %b in cycle %0d", region_names[r], region_reset_n[r],
                                pin_at(cycle - TOP_LATENCY), cycle - TOP_LATENCY));
      for (int t = 0; t < TILES; t++)
        if (tile_reset_n[t] !== pin_at(cycle - TILE_LATENCY))
          fail(cycle, $sformatf("tile %0d rst_n %b, rst_n was %b in cycle %0d", t, tile_reset_n[t],
                                pin_at(cycle - TILE_LATENCY), cycle - TILE_LATENCY));

      // The reset acts at the edge that ends each cycle of reset, so a broadcast or term that was
      // valid in such a cycle is gone in the next.
      if (!pin_at(cycle - 1 - TOP_LATENCY) && feeder_valid[(cycle - 1) % HISTORY]) begin
        top_effects += 1;
        if (u_bench.dut.feed_op_valid)
          fail(cycle, $sformatf("feeder broadcast still valid after the reset edge of cycle %0d", cycle - 1));
      end
      for (int t = 0; t < TILES; t++) begin
        if (!pin_at(cycle - 1 - TILE_LATENCY) && term_history[(cycle - 1) % HISTORY][t]) begin
          tile_effects += 1;
          if (tile_term_valid[t])
            fail(cycle, $sformatf("tile %0d term still valid after its reset edge of cycle %0d", t, cycle - 1));
        end
      end
      if (pulse_starts(cycle - 1 - TILE_LATENCY) && feeder_valid[(cycle - 1 - TILE_LATENCY + TOP_LATENCY) % HISTORY]
          && term_history[(cycle - 1) % HISTORY] != 0)
        $display("CYCLES pulse from cycle %0d: feeder broadcast last valid in cycle %0d, tile terms in cycle %0d",
                 cycle - 1 - TILE_LATENCY, cycle - 1 - TILE_LATENCY + TOP_LATENCY, cycle - 1);
    end

    // pulses seen
    if (tracking) begin
      if (!u_bench.rst_n && pin_before)
        pin_falls.push_back(cycle);
      if (u_bench.rst_n && !pin_before)
        pin_rises.push_back(cycle);
      if (region_reset_n == '0 && top_before)
        top_falls.push_back(cycle);
      if (region_reset_n == '1 && !top_before)
        top_rises.push_back(cycle);
      if (tile_reset_n == '0 && tiles_before)
        tile_falls.push_back(cycle);
      if (tile_reset_n == '1 && !tiles_before) begin
        tile_rises.push_back(cycle);
        if (pin_falls.size() == 0 || pin_rises.size() == 0 || top_falls.size() == 0 || top_rises.size() == 0) begin
          fail(cycle, "tiles left a reset that rst_n or the top regions did not show");
        end else begin
          pulses += 1;
          lengths[int'(pin_rises[0] - pin_falls[0])] = 1;
          gap = int'(pin_falls[0] - previous_end - 1);
          note = "";
          if (gap == 1)
            note = ", 1 cycle after the last";
          else if (gap == 2)
            note = ", 2 cycles after the last";
          if (gap == 1)
            back_to_back += 1;
          $display("CYCLES pulse %0d: rst_n low in cycles %0d to %0d, top regions %0d to %0d, tiles %0d to %0d%s",
                   pulses, pin_falls[0], pin_rises[0] - 1, top_falls[0], top_rises[0] - 1, tile_falls[0],
                   tile_rises[0] - 1, note);
          previous_end = pin_rises[0] - 1;
          void'(pin_falls.pop_front());
          void'(pin_rises.pop_front());
          void'(top_falls.pop_front());
          void'(top_rises.pop_front());
          void'(tile_falls.pop_front());
          void'(tile_rises.pop_front());
        end
      end
    end
    if (u_bench.rst_n && region_reset_n == '1 && tile_reset_n == '1)
      tracking = 1'b1;
    pin_before = u_bench.rst_n;
    if (region_reset_n == '0)
      top_before = 1'b0;
    if (region_reset_n == '1)
      top_before = 1'b1;
    if (tile_reset_n == '0)
      tiles_before = 1'b0;
    if (tile_reset_n == '1)
      tiles_before = 1'b1;
  end

  // Job end, from the result port and the command, against the job controller and STATUS

  logic       model_active = 1'b0;
  logic       model_mode = 1'b0;
  int         model_expected = 0;
  int         model_taken = 0;
  logic       model_queued = 1'b0;
  logic       queued_mode = 1'b0;
  int         queued_expected = 0;
  logic       ending = 1'b0;
  logic       start_next = 1'b0;
  longint     last_taken = -1;
  int         job_ends = 0;
  int         promotions = 0;
  int         commands_at_end = 0;
  logic       report = 1'b0;
  string      report_text = "";

  function automatic int record_count(input logic mode);
    return mode ? int'(u_bench.dut.cfg_vector_count) : int'(u_bench.dut.cfg_home_count);
  endfunction

  function automatic string status_text(input logic active, input logic queued, input logic pending,
                                        input logic mode);
    return $sformatf("active %b queued %b drain %b mode %b", active, queued, pending, mode);
  endfunction

  always @(posedge clk) begin
    longint cycle;
    logic   done;
    logic   active;
    logic   queued;
    logic   pending;
    logic   mode;
    logic   start;
    logic   command;
    logic   command_mode;
    logic   taken;
    logic   expect_active;
    logic   expect_queued;
    logic   promote;
    logic   finishing;
    logic   start_now;
    logic   queue_now;
    logic   last;

    cycle = u_bench.cycle;
    done = u_bench.dut.force_done || u_bench.dut.sf_done;
    active = u_bench.dut.job_active;
    queued = u_bench.dut.job_queued;
    pending = u_bench.dut.drain_pending;
    mode = u_bench.dut.status_mode;
    start = u_bench.dut.job_start;
    command = u_bench.dut.cmd_valid;
    command_mode = u_bench.dut.cmd_mode;

    if (!u_bench.dut.jobs_reset_n) begin
      model_active = 1'b0;
      model_queued = 1'b0;
      model_taken = 0;
      ending = 1'b0;
      start_next = 1'b0;
      report = 1'b0;
    end else begin
      expect_active = model_active && !(ending && !model_queued);
      expect_queued = model_queued && !ending;

      if (done !== ending)
        fail(cycle, $sformatf("job_done %b, expected %b (last record taken in cycle %0d)", done, ending, last_taken));
      if (active !== expect_active || queued !== expect_queued)
        fail(cycle, $sformatf("STATUS shows %s, expected active %b queued %b (last record taken in cycle %0d)",
                              status_text(active, queued, pending, mode), expect_active, expect_queued, last_taken));
      if (ending && model_queued && mode !== queued_mode)
        fail(cycle, $sformatf("STATUS mode %b in the cycle the queued job became active, expected %b", mode,
                              queued_mode));
      if (ending && pending)
        fail(cycle, "STATUS shows a drain pending in the cycle after the last record was taken");
      if (start !== start_next)
        fail(cycle, $sformatf("job_start %b, expected %b (last record taken in cycle %0d)", start, start_next,
                              last_taken));

      if (ending) begin
        job_ends += 1;
        if (model_queued)
          promotions += 1;
        if (command)
          commands_at_end += 1;
        report = job_ends <= EXAMPLES || (model_queued && promotions <= EXAMPLES);
        report_text = $sformatf("last record taken in cycle %0d, job_done and STATUS (%s) in cycle %0d",
                                last_taken, status_text(active, queued, pending, mode), cycle);
      end else if (report) begin
        report = 1'b0;
        $display("CYCLES job end: %s, job_start %b in cycle %0d", report_text, start, cycle);
      end

      promote = ending && model_queued;
      finishing = ending && !model_queued;
      start_now = command && (!model_active || finishing);
      queue_now = command && model_active && !finishing;
      taken = model_mode ? (u_bench.sf_valid && u_bench.sf_ready) : (u_bench.force_valid && u_bench.force_ready);
      last = model_active && !ending && taken && model_taken + 1 == model_expected;
      if (model_active && !ending && taken)
        model_taken += 1;
      if (last)
        last_taken = cycle;

      if (promote) begin
        model_mode = queued_mode;
        model_expected = queued_expected;
        model_taken = 0;
        model_queued = 1'b0;
      end else if (start_now) begin
        model_active = 1'b1;
        model_mode = command_mode;
        model_expected = record_count(command_mode);
        model_taken = 0;
      end else if (finishing) begin
        model_active = 1'b0;
      end
      if (queue_now) begin
        model_queued = 1'b1;
        queued_mode = command_mode;
        queued_expected = record_count(command_mode);
      end
      ending = last;
      start_next = promote || start_now;
    end
  end

  final begin
    string seen;
    seen = "";
    foreach (lengths[length])
      seen = {seen, seen == "" ? "" : ",", $sformatf("%0d", length)};
    $display("CYCLES resets pulses=%0d back_to_back=%0d lengths=%s top_effects=%0d tile_effects=%0d", pulses,
             back_to_back, seen, top_effects, tile_effects);
    $display("CYCLES jobs ends=%0d promotions=%0d commands_at_end=%0d", job_ends, promotions, commands_at_end);
    $display("CYCLES errors=%0d", errors);
  end

endmodule
