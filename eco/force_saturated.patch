diff --git a/design.json b/design.json
index ed8e512..c377264 100644
--- a/design.json
+++ b/design.json
@@ -82,7 +82,8 @@
       "+test=reset_core",
       "+test=reset_fabric",
       "+test=random_1",
-      "+test=random_2"
+      "+test=random_2",
+      "+test=force_saturated"
     ]
   },
   "spec": "doc/specification.rst",
diff --git a/doc/interface.rst b/doc/interface.rst
index 050659a..2f0d71e 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -64,14 +64,15 @@ and ignore writes.
 ======= =================== ====== ============================================
 Offset  Name                Access Fields
 ======= =================== ====== ============================================
-0x000   ``ID``              RO     [7:0] ``SLOTS``, [15:8] version (1),
+0x000   ``ID``              RO     [7:0] ``SLOTS``, [15:8] version (2),
                                    [31:16] 0x4557
 0x004   ``STATUS``          RO     [0] job active, [1] job queued,
                                    [2] drain pending (the active job's results
                                    are all computed and not all accepted),
                                    [3] mode of the active job, or of the last
                                    one when none is active (1 wave),
-                                   [4] particle input open
+                                   [4] particle input open,
+                                   [5] force saturated
 0x008   ``COMMAND``         WO     [1:0] 1 start real-space job, 2 start wave
                                    pass; reads as zero
 0x010   ``HOME_COUNT``      RW     [6:0] H, 1 to HMAX
@@ -154,6 +155,16 @@ pair within the cutoff, accumulated in neighbour order with saturation to 32
 bits, and the tag of home record i. A pass's structure-factor records come in
 vector order, with each vector's sums over the pass's P records.
 
+``STATUS[5]`` tells the host that a force has saturated. A force record that
+moves in cycle c with fx, fy or fz equal to 0x7FFF_FFFF or 0x8000_0000 sets
+it, and it reads 1 from cycle c + 1 until it is cleared. The start of a
+real-space job clears it, and it reads 0 from the second cycle in which
+``STATUS`` shows that job active (bit 0 high, bit 3 low). Wave passes neither
+set nor clear it. For example, when job A's last force record saturates and
+moves in cycle c and a queued real-space job B follows, B is shown active from
+cycle c + 1, and the bit reads 1 in cycle c + 1 and 0 from cycle c + 2 until
+one of B's own records saturates.
+
 Throughput
 ----------
 
@@ -204,6 +215,14 @@ Particles offered with no job open               not accepted
                                                  (``particle_ready`` low)
 Wave pass queued behind a real-space job, or the no difference: each job
 other way round                                  waits for the previous drain
+Saturated force record moving in the first cycle ``STATUS[5]`` stays 1, as the
+in which ``STATUS`` shows a real-space job       set wins over the clear. The
+active                                           job rules never let the two
+                                                 meet, because a job becomes
+                                                 active only in the cycle after
+                                                 the previous job's last force
+                                                 record moved, and its own
+                                                 records come much later.
 ================================================ ==============================
 
 Resets
@@ -244,6 +263,11 @@ cycle 12, a force record offered in cycle 12 with ``force_ready`` high is
 delivered, and from cycle 13 the unit is idle with no job and both valids
 low.
 
+The edge at the end of cycle n + 2 also clears ``STATUS[5]``, so the bit
+reads 0 from cycle n + 3 even when a saturated force record moved in cycles n
+to n + 2, and a read of ``STATUS`` as the first transfer after ``rst_n`` rises
+returns bit 5 as 0.
+
 At power-up the registers hold unknown values until the reset reaches them.
 With ``rst_n`` low from the first rising edge of ``clk``, ``particle_ready``
 is unknown until the second edge and ``force_valid`` and ``sf_valid`` until
@@ -287,7 +311,10 @@ abandoned by the master, and the ``clk`` domain commits it at most once (a
 write may or may not have taken effect, a read has no effect). The first
 transfer after ``hresetn`` rises waits until the ``clk`` domain has seen that
 reset, and then completes normally with its own data, never with data of the
-abandoned transfer.
+abandoned transfer. ``hresetn`` neither sets nor clears ``STATUS[5]``, so a
+read of ``STATUS`` as the first transfer after ``hresetn`` rises returns bit 5
+as it would be without the reset (1 when a force saturated before the reset and
+no real-space job has started since).
 
 The wait states of that first transfer depend only on when it starts and on
 the phase of ``clk`` against ``hclk``. Number the rising edges of ``hclk``
diff --git a/model/ewu_model.py b/model/ewu_model.py
index 7c6169d..08219ac 100644
--- a/model/ewu_model.py
+++ b/model/ewu_model.py
@@ -140,6 +140,31 @@ def wave_pass(records, bounds):
     return sums
 
 
+# Registers
+
+IDENTITY_MARK = 0x4557
+VERSION = 2
+FORCE_HIGH = (1 << 31) - 1
+FORCE_LOW = -(1 << 31)
+
+
+def identity(slots):
+    return IDENTITY_MARK << 16 | VERSION << 8 | slots
+
+
+def force_saturated(record):
+    return any(value in (FORCE_HIGH, FORCE_LOW) for value in record[:3])
+
+
+def saturated_flag(flag, jobs):
+    # STATUS[5] after each job of the list has sent its last record. A real-space job starts with the
+    # flag clear and a wave pass leaves it alone.
+    for kind, forces in jobs:
+        if kind == "real":
+            flag = any(force_saturated(record) for record in forces)
+    return flag
+
+
 # Records
 
 def pack_particle(record):
diff --git a/model/test_model.py b/model/test_model.py
index b72775b..c7b63fa 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -5,10 +5,10 @@ import sys
 import traceback
 
 import sincos_tables
-from ewu_model import (charge_product, displacement, pack_force, pack_particle,
-                       pack_structure_factor, pair_contribution, real_space_job,
-                       rne_shift, sat, unpack_force, unpack_particle,
-                       unpack_structure_factor, wave_term, wrap)
+from ewu_model import (charge_product, displacement, force_saturated, identity, pack_force,
+                       pack_particle, pack_structure_factor, pair_contribution,
+                       real_space_job, rne_shift, sat, saturated_flag, unpack_force,
+                       unpack_particle, unpack_structure_factor, wave_term, wrap)
 
 CUTOFF_MAX = (1 << 22) - 1
 
@@ -70,6 +70,43 @@ def test_force_accumulator_saturates():
     assert forces == [((1 << 31) - 1 - step, 0, 0, 7)]
 
 
+def test_saturated_records():
+    high, low = (1 << 31) - 1, -(1 << 31)
+    for axis in range(3):
+        for limit in (high, low):
+            values = [high - 1, low + 1, 0]
+            values[axis] = limit
+            assert force_saturated((values[0], values[1], values[2], 5))
+        for inside in (high - 1, low + 1):
+            values = [0, 0, 0]
+            values[axis] = inside
+            assert not force_saturated((values[0], values[1], values[2], 5))
+
+    # a record read back from its 32-bit fields
+    assert force_saturated(unpack_force(pack_force((0, low, 7, 0xFFFF))))
+    assert not force_saturated(unpack_force(pack_force((high - 1, low + 1, -1, 0xFFFF))))
+
+    # the tag is not a force
+    assert not force_saturated((0, 0, 0, high))
+
+
+def test_saturated_flag_by_job():
+    saturated = [(0, 0, 0, 1), ((1 << 31) - 1, 0, 0, 2)]
+    plain = [(1, 2, 3, 1), (4, 5, 6, 2)]
+    assert saturated_flag(False, [("real", saturated)])
+    assert not saturated_flag(True, [("real", plain)])
+    assert saturated_flag(True, [("wave", None)])
+    assert not saturated_flag(False, [("wave", None)])
+    assert saturated_flag(False, [("real", saturated), ("wave", None), ("wave", None)])
+    assert not saturated_flag(False, [("real", saturated), ("real", plain)])
+    assert saturated_flag(False, [("real", plain), ("real", saturated[1:])])
+
+
+def test_identity():
+    assert identity(4) == 0x45570204
+    assert identity(12) >> 8 == 0x455702
+
+
 def test_wave_term_phase_zero_and_quarter_turn():
     assert wave_term((0, 0, 0, 1000, 0), 5, -3, 7) == (16384 * 1000, 0)
     assert wave_term((1 << 22, 0, 0, 1000, 0), 1, 0, 0) == (0, 16384 * 1000)
diff --git a/rtl/ewu.sv b/rtl/ewu.sv
index 21f6bfe..a15639e 100644
--- a/rtl/ewu.sv
+++ b/rtl/ewu.sv
@@ -91,6 +91,9 @@ module ewu (
   logic              drain_pending;
   logic              status_mode;
   logic              port_open;
+  logic              real_start;
+  logic              force_taken;
+  logic              force_at_limit;
   logic              tile_cfg_we;
   logic [5:0]        tile_cfg_addr;
   logic [21:0]       tile_cfg_data;
@@ -130,6 +133,9 @@ module ewu (
     .drain_pending       (drain_pending),
     .active_mode         (status_mode),
     .port_open           (port_open),
+    .real_start          (real_start),
+    .force_taken         (force_taken),
+    .force_at_limit      (force_at_limit),
     .tile_cfg_we         (tile_cfg_we),
     .tile_cfg_addr       (tile_cfg_addr),
     .tile_cfg_data       (tile_cfg_data)
@@ -173,6 +179,7 @@ module ewu (
     .drain_pending    (drain_pending),
     .status_mode      (status_mode),
     .job_start        (job_start),
+    .real_start       (real_start),
     .active_mode      (active_mode),
     .home_last        (home_last),
     .record_last      (record_last),
@@ -790,9 +797,18 @@ module ewu (
     .force_valid (force_valid),
     .force_ready (force_ready),
     .force_data  (force_data),
+    .force_taken (force_taken),
     .job_done    (force_done)
   );
 
+  // force record with an axis at a saturation limit
+  function automatic logic saturated(input logic [31:0] axis);
+    return (axis == 32'h7FFF_FFFF) || (axis == 32'h8000_0000);
+  endfunction
+
+  assign force_at_limit = saturated(force_data[31:0]) || saturated(force_data[63:32])
+                       || saturated(force_data[95:64]);
+
   ewu_sf_drain u_sf_drain (
     .clk         (clk),
     .rst_n       (sf_drain_reset_n),
diff --git a/rtl/ewu_control.sv b/rtl/ewu_control.sv
index 6032191..dd0afd3 100644
--- a/rtl/ewu_control.sv
+++ b/rtl/ewu_control.sv
@@ -40,6 +40,11 @@ module ewu_control (
   input  logic              drain_pending,
   input  logic              active_mode,
   input  logic              port_open,
+  input  logic              real_start,
+
+  // force port
+  input  logic              force_taken,
+  input  logic              force_at_limit,
 
   // tile coefficient port
   output logic              tile_cfg_we,
@@ -165,6 +170,9 @@ module ewu_control (
     .drain_pending       (drain_pending),
     .active_mode         (active_mode),
     .port_open           (port_open),
+    .real_start          (real_start),
+    .force_taken         (force_taken),
+    .force_at_limit      (force_at_limit),
     .tile_cfg_we         (tile_cfg_we),
     .tile_cfg_addr       (tile_cfg_addr),
     .tile_cfg_data       (tile_cfg_data)
diff --git a/rtl/ewu_force_drain.sv b/rtl/ewu_force_drain.sv
index 1f95e61..599bf0c 100644
--- a/rtl/ewu_force_drain.sv
+++ b/rtl/ewu_force_drain.sv
@@ -14,6 +14,7 @@ module ewu_force_drain (
   output logic                 force_valid,
   input  logic                 force_ready,
   output logic [111:0]         force_data,
+  output logic                 force_taken,
   output logic                 job_done
 );
 
@@ -78,7 +79,8 @@ module ewu_force_drain (
   );
 
   // records sent, counted a cycle after each was taken
-  assign job_done = taken && (sent == home_last);
+  assign force_taken = taken;
+  assign job_done    = taken && (sent == home_last);
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
diff --git a/rtl/ewu_job_controller.sv b/rtl/ewu_job_controller.sv
index 719cb58..5bea1a0 100644
--- a/rtl/ewu_job_controller.sv
+++ b/rtl/ewu_job_controller.sv
@@ -28,6 +28,7 @@ module ewu_job_controller (
   output logic              drain_pending,
   output logic              status_mode,
   output logic              job_start,
+  output logic              real_start,
 
   output logic              active_mode,
   output logic [6:0]        home_last,
@@ -54,6 +55,7 @@ module ewu_job_controller (
   logic                finishing;
   logic                start_now;
   logic                queue_now;
+  logic                command_started;
 
   logic [6:0] command_home_last;
   logic [7:0] command_record_last;
@@ -85,8 +87,10 @@ module ewu_job_controller (
       queued    <= 1'b0;
       pending   <= 1'b0;
       job_start <= 1'b0;
+      command_started <= 1'b0;
     end else begin
       job_start <= promote || start_now;
+      command_started <= start_now;
 
       if (promote || start_now) begin
         active <= 1'b1;
@@ -114,6 +118,10 @@ module ewu_job_controller (
   assign drain_pending = pending && !job_done;
   assign status_mode   = promote ? queued_mode : active_mode;
 
+  // First cycle in which the status shows a real-space job active. A promoted job
+  // shows in its promote cycle, a job started by a command in the cycle after it.
+  assign real_start = (promote && !queued_mode) || (command_started && !active_mode);
+
   // parameters
   always_ff @(posedge clk) begin
     if (!rst_n) begin
diff --git a/rtl/ewu_regs.sv b/rtl/ewu_regs.sv
index c72b470..a4d55e8 100644
--- a/rtl/ewu_regs.sv
+++ b/rtl/ewu_regs.sv
@@ -38,6 +38,11 @@ module ewu_regs (
   input  logic              drain_pending,
   input  logic              active_mode,
   input  logic              port_open,
+  input  logic              real_start,
+
+  // force port
+  input  logic              force_taken,
+  input  logic              force_at_limit,
 
   // tile coefficient port
   output logic              tile_cfg_we,
@@ -45,7 +50,7 @@ module ewu_regs (
   output logic [21:0]       tile_cfg_data
 );
 
-  localparam logic [31:0] ID_VALUE = {16'h4557, 8'd1, 8'(ewu_pkg::SLOTS)};
+  localparam logic [31:0] ID_VALUE = {16'h4557, 8'd2, 8'(ewu_pkg::SLOTS)};
 
   localparam logic [11:0] ID_OFFSET              = 12'h000;
   localparam logic [11:0] STATUS_OFFSET          = 12'h004;
@@ -90,6 +95,10 @@ module ewu_regs (
   logic       tile_write;
   logic       configuration_clock;
 
+  logic offered_saturated;
+  logic force_saturated;
+  logic status_saturated;
+
   logic [6:0]  h_range;
   logic [6:0]  k_range;
   logic [6:0]  l_range;
@@ -187,8 +196,8 @@ module ewu_regs (
 
   // read data
   assign access_rdata = ({32{is_id}} & ID_VALUE)
-                      | ({32{is_status}} & {27'd0, port_open, active_mode, drain_pending,
-                                            job_queued, job_active})
+                      | ({32{is_status}} & {26'd0, status_saturated, port_open, active_mode,
+                                            drain_pending, job_queued, job_active})
                       | ({32{is_home_count}} & {25'd0, cfg_home_count})
                       | ({32{is_neighbour_count}} & {16'd0, cfg_neighbour_count})
                       | ({32{is_cutoff}} & {10'd0, cutoff})
@@ -198,6 +207,22 @@ module ewu_regs (
                       | ({32{is_l_bounds}} & {18'd0, cfg_l_max, 2'd0, cfg_l_min})
                       | ({32{is_vector_count}} & {22'd0, cfg_vector_count});
 
+  // Force saturation flag. force_ready reaches only the force drain's output stage,
+  // so we see a saturated record a cycle after it moved, through the registered
+  // acceptance, and STATUS ORs that cycle in. The set thus reaches the register a
+  // cycle after a clear of the same cycle, and wins over it.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      offered_saturated <= 1'b0;
+      force_saturated   <= 1'b0;
+    end else begin
+      offered_saturated <= force_at_limit;
+      force_saturated   <= status_saturated && !real_start;
+    end
+  end
+
+  assign status_saturated = force_saturated || (force_taken && offered_saturated);
+
   // configuration registers
   ewu_clock_gate u_configuration_gate (
     .clk       (clk),
diff --git a/tb/ewu_tb.sv b/tb/ewu_tb.sv
index a1d252f..5b0d846 100644
--- a/tb/ewu_tb.sv
+++ b/tb/ewu_tb.sv
@@ -1,6 +1,6 @@
 `timescale 1ns/1ps
 
-// Self-checking testbench of ewu, driven by the case files of tests/cases/<test>/
+// Self-checking testbench of ewu, driven by the case files of tests/cases/<test>/ (or +cases=DIR)
 module ewu_tb;
 
   // Script operations, as numbered by tests/cases/generate.py
@@ -33,6 +33,7 @@ module ewu_tb;
   localparam int OP_ARM_RELEASE = 'h1A;
   localparam int OP_CHECK_STREAM = 'h1B;
   localparam int OP_CORE_PATTERN = 'h1C;
+  localparam int OP_RESET_READ_MASK = 'h1D;
 
   localparam int SCRIPT_WORDS = 5 * 4096;
   localparam int PARTICLES = 8192;
@@ -165,6 +166,7 @@ module ewu_tb;
   // Bench state
 
   string        test = "";
+  string        cases = "tests/cases";
   logic [31:0]  script [0:SCRIPT_WORDS-1];
   int           step = 0;
   int           errors = 0;
@@ -194,6 +196,7 @@ module ewu_tb;
   int           armed_port = 0;
   int           armed_release_delay = -1;
   int           armed_release = 0;
+  logic [31:0]  reset_read_mask = '1;  // bits that the first read after the next reset compares
 
   longint       stamp [0:PARTICLES-1];
   longint       due_total = 0;
@@ -547,7 +550,8 @@ module ewu_tb;
         end
         #0.1;
         rst_n = 1'b0;
-        $display("cycle %0d (%0.3f ns): rst_n low for %0d cycles", cycle, $realtime, cycles);
+        $display("cycle %0d (%0.3f ns): rst_n low for %0d cycles, %0d force and %0d structure-factor records taken",
+                 cycle, $realtime, cycles, force_position, sf_position);
         if (ready_in_reset) begin
           fork
             begin
@@ -570,7 +574,7 @@ module ewu_tb;
           call -= hclk_half;
           if (call > $realtime)
             #(call - $realtime);
-          u_ahb.push(address, expect_data, READ_WAITED, read_mask(address, expect_data));
+          u_ahb.push(address, expect_data, READ_WAITED, read_mask(address, expect_data) & reset_read_mask);
           u_ahb.run();
           check_first_waits(both ? "first read after rst_n and hresetn" : "first read after rst_n", flags, later);
         end
@@ -656,7 +660,8 @@ module ewu_tb;
         if (launch)
           repeat (1 + delay) @(negedge hclk);
         hresetn = 1'b0;
-        $display("cycle %0d (%0.3f ns): hresetn low for %0d hclk cycles", cycle, $realtime, cycles);
+        $display("cycle %0d (%0.3f ns): hresetn low for %0d hclk cycles, %0d force and %0d structure-factor records taken",
+                 cycle, $realtime, cycles, force_position, sf_position);
         repeat (cycles) @(negedge hclk);
         hresetn = 1'b1;
         if (gap > 0) begin
@@ -678,7 +683,7 @@ module ewu_tb;
             fail($sformatf("first read after hresetn, of %03x, returned %08x, expected %08x or the abandoned %08x",
                            address, u_ahb.last_rdata, expect_data, abandoned_data));
         end else if (after) begin
-          u_ahb.push(address, expect_data, READ_WAITED, read_mask(address, expect_data));
+          u_ahb.push(address, expect_data, READ_WAITED, read_mask(address, expect_data) & reset_read_mask);
           u_ahb.run();
           check_first_waits("first read after hresetn", flags);
         end
@@ -811,13 +816,13 @@ module ewu_tb;
     return 32'hFFFF_FFFF;
   endfunction
 
-  task automatic finish_run(input int forces, input int factors, input int particles);
+  task automatic finish_run(input int forces, input int factors, input int particles, input logic [31:0] idle);
     logic [31:0] status;
     wait_for("force record", forces, 0);
     wait_for("structure-factor record", factors, 1);
     read_register(STATUS, status);
-    if ((status & read_mask(STATUS, 0)) != 0)
-      fail($sformatf("STATUS %02x at the end, expected 0", status));
+    if ((status & read_mask(STATUS, 0)) != idle)
+      fail($sformatf("STATUS %02x at the end, expected %02x", status, idle));
     force_mode = 0;
     sf_mode = 0;
     repeat (200) @(posedge clk);
@@ -847,7 +852,7 @@ module ewu_tb;
       c = word(step, 3);
       d = word(step, 4);
       case (code)
-        OP_END: finish_run(int'(a), int'(b), int'(c));
+        OP_END: finish_run(int'(a), int'(b), int'(c), d);
         OP_BEAT: u_ahb.push(a, b, c, d);
         OP_RUN: begin
           if (armed_delay >= 0)
@@ -894,9 +899,16 @@ module ewu_tb;
           resync_sf = int'(b);
           resync_particle = int'(c);
         end
-        OP_CORE_RESET: core_reset(int'(a), b, c, d);
+        OP_CORE_RESET: begin
+          core_reset(int'(a), b, c, d);
+          reset_read_mask = '1;
+        end
         OP_CORE_PATTERN: core_pattern(a, int'(b));
-        OP_FABRIC_RESET: fabric_reset(int'(a), b, c, d);
+        OP_FABRIC_RESET: begin
+          fabric_reset(int'(a), b, c, d);
+          reset_read_mask = '1;
+        end
+        OP_RESET_READ_MASK: reset_read_mask = a;
         OP_CHECK_ID: check_id(int'(a), b);
         OP_HCLK_SHIFT: hclk_shift = real'(a) / 1000.0;
         OP_NOTE: $display("cycle %0d: step %0d", cycle, step);
@@ -923,9 +935,10 @@ module ewu_tb;
       clk_high = real'($rtoi(clk_period * 500.0)) / 1000.0;
       clk_low = clk_period - clk_high;
     end
-    $readmemh({"tests/cases/", test, "/script.hex"}, script);
+    void'($value$plusargs("cases=%s", cases));
+    $readmemh({cases, "/", test, "/script.hex"}, script);
     if (word(0, 0) != OP_HEADER || word(1, 0) != OP_COUNTS) begin
-      $display("ERROR: tests/cases/%s/script.hex has no header", test);
+      $display("ERROR: %s/%s/script.hex has no header", cases, test);
       $display("BENCH FAIL");
       $finish;
     end
diff --git a/tb/ewu_tb_sink.sv b/tb/ewu_tb_sink.sv
index eeacc7b..954a6e8 100644
--- a/tb/ewu_tb_sink.sv
+++ b/tb/ewu_tb_sink.sv
@@ -31,6 +31,7 @@ module ewu_tb_sink (
   logic [127:0] held = '0;
   logic         reset_before = 1'b0;
   string        test = "";
+  string        cases = "tests/cases";
   string        name = "";
 
   initial begin
@@ -42,8 +43,9 @@ module ewu_tb_sink (
     foreach (taken_cycle[i]) taken_cycle[i] = -1;
     wait (start);
     void'($value$plusargs("test=%s", test));
+    void'($value$plusargs("cases=%s", cases));
     name = kind == 0 ? "force" : "structure-factor";
-    $readmemh({"tests/cases/", test, kind == 0 ? "/force.hex" : "/sf.hex"}, expected);
+    $readmemh({cases, "/", test, kind == 0 ? "/force.hex" : "/sf.hex"}, expected);
   end
 
   function automatic int unsigned mix(input int unsigned a, input int unsigned b);
diff --git a/tb/ewu_tb_source.sv b/tb/ewu_tb_source.sv
index 2cac3e6..f08bec2 100644
--- a/tb/ewu_tb_source.sv
+++ b/tb/ewu_tb_source.sv
@@ -22,6 +22,7 @@ module ewu_tb_source (
   logic [103:0] records [0:DEPTH-1];
   logic         taken = 1'b0;
   string        test = "";
+  string        cases = "tests/cases";
 
   initial begin
     valid = 1'b0;
@@ -30,7 +31,8 @@ module ewu_tb_source (
     foreach (records[i]) records[i] = '0;
     wait (start);
     void'($value$plusargs("test=%s", test));
-    $readmemh({"tests/cases/", test, "/particles.hex"}, records);
+    void'($value$plusargs("cases=%s", cases));
+    $readmemh({cases, "/", test, "/particles.hex"}, records);
   end
 
   function automatic int unsigned mix(input int unsigned a, input int unsigned b);
diff --git a/tests/cases/generate.py b/tests/cases/generate.py
index 33f2ced..107b597 100644
--- a/tests/cases/generate.py
+++ b/tests/cases/generate.py
@@ -46,6 +46,7 @@ QUEUED = 0x02
 DRAIN = 0x04
 WAVE_MODE = 0x08
 OPEN = 0x10
+SATURATED = 0x20
 
 # Bench operations, in the order of the decoder in tb/ewu_tb.sv
 OP_END = 0x00
@@ -77,6 +78,7 @@ OP_ARM_READY = 0x19
 OP_ARM_RELEASE = 0x1A
 OP_CHECK_STREAM = 0x1B
 OP_CORE_PATTERN = 0x1C
+OP_RESET_READ_MASK = 0x1D
 
 # Beat control word
 IDLE, BUSY, NONSEQ, SEQ = 0, 1, 2, 3
@@ -170,9 +172,11 @@ class Case:
         self.released = 0
         self.busy = False
         self.offered = []
+        self.saturated = False
+        self.jobs = []
         self.clear_registers()
         self.op(OP_HEADER, SLOTS, hclk_phase_ps, seed, limit_cycles, f"SLOTS {SLOTS}, hclk phase, seed, cycle limit")
-        self.op(OP_CHECK_ID, SLOTS, 0x45570100 | SLOTS, 0, 0, "ID and SLOTS of these cases")
+        self.op(OP_CHECK_ID, SLOTS, model.identity(SLOTS), 0, 0, "ID and SLOTS of these cases")
 
     def core_reset(self, cycles, flags, address=0, expect=0, offer=()):
         # The next job's records are offered from the reset on, so the port is tried in its first cycle.
@@ -181,6 +185,8 @@ class Case:
         self.op(OP_CORE_RESET, cycles, flags, address, expect)
         self.clear_registers()
         self.busy = False
+        self.saturated = False
+        self.jobs = []
 
     def core_pattern(self, levels, offer=()):
         # rst_n levels, one a clk cycle, for pulses back to back
@@ -192,6 +198,8 @@ class Case:
         self.op(OP_CORE_PATTERN, low, len(levels), note=f"rst_n {levels}")
         self.clear_registers()
         self.busy = False
+        self.saturated = False
+        self.jobs = []
 
     def clear_registers(self):
         self.registers = {address: 0 for address in CONFIG_FIELDS}
@@ -226,8 +234,16 @@ class Case:
         self.beat(address, expect, beat_control(NONSEQ, 0, resp=resp, check=check), mask, note or f"read {address:03x}")
         self.run()
 
-    def read_status(self, value):
-        mask = 0xFFFFFFFF if value & ACTIVE else ~WAVE_MODE
+    def read_status(self, value, saturated=None, mask=0xFFFFFFFF):
+        # The flag is known between jobs, or when the caller gives it
+        if saturated is None and not self.busy and not self.jobs:
+            saturated = self.saturated
+        if saturated is None:
+            mask &= ~SATURATED
+        elif saturated:
+            value |= SATURATED
+        if not value & ACTIVE:
+            mask &= ~WAVE_MODE
         self.read(STATUS, value, mask=mask, note="status")
 
     def read_back(self):
@@ -297,6 +313,7 @@ class Case:
         start = self.add_particles(home + neighbours)
         forces = model.real_space_job(home, neighbours, cutoff, table)
         self.forces += [model.pack_force(record) for record in forces]
+        self.jobs.append(("real", forces))
         if release:
             self.release_all()
         if command:
@@ -308,6 +325,7 @@ class Case:
         start = self.add_particles(records)
         sums = model.wave_pass(records, bounds)
         self.factors += [model.pack_structure_factor(record) for record in sums]
+        self.jobs.append(("wave", None))
         if release:
             self.release_all()
         if command:
@@ -332,10 +350,13 @@ class Case:
         self.op(OP_WAIT_SF, len(self.factors))
         self.op(OP_WAIT_STATUS, ACTIVE | QUEUED | DRAIN | OPEN, 0)
         self.busy = False
+        self.saturated = model.saturated_flag(self.saturated, self.jobs)
+        self.jobs = []
 
     def finish(self):
         self.wait_done()
-        self.op(OP_END, len(self.forces), len(self.factors), len(self.particles))
+        status = SATURATED if self.saturated else 0
+        self.op(OP_END, len(self.forces), len(self.factors), len(self.particles), status)
 
     def save(self):
         folder = os.path.join(CASES, self.name)
@@ -458,6 +479,102 @@ def segment_neighbours(generator, origin, charge_span, fractions=(0.02, 0.26, 0.
     return records
 
 
+# Forces at the accumulator's limits
+
+# Every segment's kernel is the largest coefficient, so a pair's contribution depends only on the
+# charges and the displacement. With the home charge at -32768, a neighbour of -32768 gives about
+# 2^28 per pair at the largest displacement, and one of -16 gives f = 64, a contribution equal to
+# the displacement.
+SATURATING_TABLE = [[(1 << 17) - 1, 0, 0] for _ in range(16)]
+SATURATING_CUTOFF = 0x3FFFFF
+SATURATING_NEIGHBOURS = 96
+HOME_CHARGE = -32768
+LARGE_STEP = ((1 << 17) - 1, -32768)
+UNIT_STEP_CHARGE = -16
+
+
+def corner(index):
+    # Homes sit on the corners of a cube of half the box, so no neighbour is in range of two of them
+    base = 0x0C0000
+    return tuple(wrap24(base + ((index >> axis) & 1) * (1 << 23)) for axis in range(3))
+
+
+def far_point():
+    return tuple(wrap24(value + (1 << 22)) for value in corner(0))
+
+
+def axis_steps(target, mode):
+    # Displacements (in units of 2^-20 L) and neighbour charges along one axis. "exact" adds up to the
+    # target without clamping, "clamp" passes the limit, and "back" passes it and steps back one LSB.
+    sign = 1 if target > 0 else -1
+    home = (0, 0, 0, HOME_CHARGE, 0)
+    displacement, charge = LARGE_STEP
+    large = model.pair_contribution(home, (wrap24(-16 * sign * displacement), 0, 0, charge, 0),
+                                    SATURATING_CUTOFF, SATURATING_TABLE)[0]
+    if mode == "exact":
+        count = abs(target) // abs(large)
+        rest = abs(target) - count * abs(large)
+        if rest >= (1 << 17):
+            raise SystemExit(f"no exact steps to {target}")
+        steps = [(sign * displacement, charge)] * count
+        return steps + ([(sign * rest, UNIT_STEP_CHARGE)] if rest else [])
+    steps = [(sign * displacement, charge)] * (model.FORCE_HIGH // abs(large) + 1)
+    if mode == "back":
+        steps.append((-sign, UNIT_STEP_CHARGE))
+    return steps
+
+
+def saturating_job(generator, plan, tag_base):
+    # Eight homes, one a tile. Each home in the plan gets the (value, mode) of every axis; the others
+    # get a few random neighbours and forces far from the limits.
+    homes = []
+    groups = []
+    for index in range(8):
+        position = corner(index)
+        if index not in plan:
+            homes.append(position + (generator.choice([-1, 1]) * generator.randint(1000, 20000), tag_base + index))
+            continue
+        homes.append(position + (HOME_CHARGE, tag_base + index))
+        group = []
+        for axis, (value, mode) in enumerate(plan[index]):
+            if value == 0:
+                continue
+            for displacement, charge in axis_steps(value, mode):
+                point = list(position)
+                point[axis] = wrap24(point[axis] - 16 * displacement)
+                group.append(tuple(point) + (charge, 0))
+        groups.append(group)
+
+    spare = SATURATING_NEIGHBOURS - sum(len(group) for group in groups)
+    if spare < 0:
+        raise SystemExit(f"saturating job needs {-spare} more neighbours")
+    others = [index for index in range(8) if index not in plan]
+    extra = []
+    for number in range(spare):
+        if others and number % 3:
+            position = corner(generator.choice(others))
+            point = [wrap24(position[axis] + generator.randint(-(1 << 20), 1 << 20)) for axis in range(3)]
+            extra.append(tuple(point) + (generator.randint(-20000, 20000), 0))
+        else:
+            extra.append(far_point() + (generator.randint(-32768, 32767), 0))
+    groups.append(extra)
+
+    # Interleave the groups, each in its own order, since a step back must follow the clamp
+    neighbours = []
+    while any(groups):
+        group = generator.choice([group for group in groups if group])
+        neighbours.append(group.pop(0))
+
+    forces = model.real_space_job(homes, neighbours, SATURATING_CUTOFF, SATURATING_TABLE)
+    for index, record in enumerate(forces):
+        wanted = [value for value, _ in plan[index]] if index in plan else None
+        if wanted is not None and list(record[:3]) != wanted:
+            raise SystemExit(f"saturating job: home {index} has {record[:3]}, planned {wanted}")
+        if wanted is None and model.force_saturated(record):
+            raise SystemExit(f"saturating job: home {index} saturates unplanned")
+    return homes, neighbours
+
+
 WORKLOAD_BOUNDS = (-4, 3, -4, 3, -4, 3)
 
 
@@ -995,7 +1112,7 @@ def ahb():
     case.write(ID, 0, ERROR)
     case.write(STATUS, 0xFFFFFFFF, ERROR)
     case.write(VECTOR_COUNT, 9, ERROR)
-    case.read(ID, 0x45570100 | SLOTS)
+    case.read(ID, model.identity(SLOTS))
     case.read_back()
 
     case.note("vector counts")
@@ -1519,8 +1636,168 @@ def random_mix(name, seed, phase, budget):
     return case
 
 
+def force_saturated():
+    case = Case("force_saturated", 22, 1230, 40000)
+    generator = case.random
+    high, low = model.FORCE_HIGH, model.FORCE_LOW
+    bounds = (0, 1, 0, 1, -1, 0)
+    long_bounds = (0, 3, 0, 3, 0, 3)
+    plain = (0, None)
+    tags = iter(range(0xB000, 0xC000, 0x10))
+
+    def job(plan):
+        homes, neighbours = saturating_job(generator, plan, next(tags))
+        case.real_job(homes, neighbours, SATURATING_CUTOFF, SATURATING_TABLE)
+
+    def expect(flag):
+        if case.saturated != flag:
+            raise SystemExit(f"force_saturated: the model gives STATUS[5] = {case.saturated:d}, the case {flag:d}")
+        case.read_status(0, saturated=flag)
+
+    case.op(OP_FORCE_READY, READY_ALWAYS)
+    case.op(OP_SF_READY, READY_ALWAYS)
+    case.configure_real(8, SATURATING_NEIGHBOURS, SATURATING_CUTOFF, SATURATING_TABLE)
+    case.configure_wave(8, bounds)
+
+    # One LSB inside both limits on every axis, reached exactly and by stepping back after a clamp
+    case.note("one LSB inside each limit on every axis")
+    job({2: ((high - 1, "exact"), (low + 1, "back"), (high - 1, "exact")),
+         5: ((low + 1, "back"), (high - 1, "exact"), (low + 1, "back"))})
+    case.wait_done()
+    expect(False)
+
+    # Each axis at each limit in a record of its own tile. The drain is held first, so that the
+    # clear by the job's start is read before any record moves.
+    limits = [(0, high, "clamp"), (0, low, "exact"), (1, high, "exact"), (1, low, "clamp"),
+              (2, high, "clamp"), (2, low, "exact")]
+    for number, (axis, limit, mode) in enumerate(limits):
+        case.note(f"axis {'xyz'[axis]} at {limit:#x}, {mode}")
+        targets = [(high - 1, "exact"), (low + 1, "exact"), (high - 1, "exact")]
+        targets[axis] = (limit, mode)
+        case.op(OP_FORCE_READY, READY_LOW)
+        job({(3 * number + 1) % 8: tuple(targets)})
+        case.op(OP_WAIT_STATUS, 0x1F, ACTIVE | DRAIN)
+        case.read_status(ACTIVE | DRAIN, saturated=False)
+        case.op(OP_FORCE_READY, READY_ALWAYS)
+        case.wait_done()
+        expect(True)
+
+    # A wave pass started with the flag set leaves it set
+    case.note("wave pass started by COMMAND with the flag set")
+    case.op(OP_SF_READY, READY_LOW)
+    case.wave_job(box(generator, 8, 32767), bounds)
+    case.read_status(ACTIVE | WAVE_MODE, saturated=True, mask=ACTIVE | WAVE_MODE | SATURATED)
+    case.op(OP_WAIT_STATUS, 0x1F, ACTIVE | DRAIN | WAVE_MODE)
+    case.read_status(ACTIVE | DRAIN | WAVE_MODE, saturated=True)
+    case.op(OP_SF_READY, READY_ALWAYS)
+    case.wait_done()
+    expect(True)
+
+    # A pass promoted behind a saturated job keeps the flag, and a real-space job promoted behind
+    # the pass clears it
+    case.note("wave pass promoted behind a saturated job, real-space job promoted behind the pass")
+    case.op(OP_FORCE_READY, READY_LOW)
+    case.op(OP_SF_READY, READY_LOW)
+    job({7: ((low, "clamp"), plain, plain)})
+    case.wave_job(box(generator, 8, 32767), bounds)
+    case.op(OP_WAIT_ACCEPT, len(case.particles))
+    case.op(OP_WAIT_STATUS, 0x1F, ACTIVE | QUEUED | DRAIN)
+    case.read_status(ACTIVE | QUEUED | DRAIN, saturated=False)
+    case.op(OP_FORCE_READY, READY_ALWAYS)
+    case.op(OP_WAIT_STATUS, 0x1F, ACTIVE | DRAIN | WAVE_MODE)
+    case.read_status(ACTIVE | DRAIN | WAVE_MODE, saturated=True)
+    case.op(OP_FORCE_READY, READY_LOW)
+    job({})
+    case.op(OP_WAIT_ACCEPT, len(case.particles))
+    case.op(OP_WAIT_STATUS, 0x1F, ACTIVE | QUEUED | DRAIN | WAVE_MODE)
+    case.read_status(ACTIVE | QUEUED | DRAIN | WAVE_MODE, saturated=True)
+    case.op(OP_SF_READY, READY_ALWAYS)
+    case.op(OP_WAIT_STATUS, 0x1F, ACTIVE | DRAIN)
+    case.read_status(ACTIVE | DRAIN, saturated=False)
+    case.op(OP_FORCE_READY, READY_ALWAYS)
+    case.wait_done()
+    expect(False)
+
+    # Job A's last record is saturated and the queued job B becomes active in the next cycle. B's
+    # start clears the flag, and only B's own records set it again.
+    for name, second in (("with", {0: (plain, (high, "clamp"), plain)}), ("without", {})):
+        case.note(f"last record of a job saturated, the queued job {name} a saturated record")
+        case.op(OP_FORCE_READY, READY_LOW)
+        job({3: ((high - 1, "exact"), plain, (low + 1, "exact")),
+             7: ((low + 1, "back"), plain, (low, "clamp"))})
+        job(second)
+        case.op(OP_WAIT_ACCEPT, len(case.particles))
+        case.op(OP_WAIT_STATUS, 0x1F, ACTIVE | QUEUED | DRAIN)
+        case.read_status(ACTIVE | QUEUED | DRAIN, saturated=False)
+        case.op(OP_FORCE_READY, READY_ALWAYS)
+        case.op(OP_WAIT_FORCE, len(case.forces) - 8)
+        case.op(OP_FORCE_READY, READY_LOW)
+        case.read_status(ACTIVE, saturated=False, mask=ACTIVE | QUEUED | WAVE_MODE | SATURATED)
+        case.op(OP_WAIT_STATUS, 0x1F, ACTIVE | DRAIN)
+        case.read_status(ACTIVE | DRAIN, saturated=False)
+        case.op(OP_FORCE_READY, READY_ALWAYS)
+        case.wait_done()
+        expect(bool(second))
+
+    # rst_n while saturated records flow, STATUS first after it
+    case.note("rst_n during a saturated force drain, STATUS at the first hclk edge after")
+    case.op(OP_HCLK_SHIFT, 730)
+    case.op(OP_FORCE_READY, READY_RANDOM, 24)
+    job({0: ((high, "clamp"), plain, plain), 2: (plain, (low, "clamp"), plain),
+         4: (plain, plain, (high, "exact")), 6: ((low, "exact"), plain, plain)})
+    case.op(OP_WAIT_FORCE, len(case.forces) - 7)
+    case.read_status(0, saturated=True, mask=SATURATED)
+    held = {index: ((high, "clamp"), plain, plain) if index % 2 else (plain, (low, "clamp"), plain)
+            for index in range(8)}
+    homes, neighbours = saturating_job(generator, held, next(tags))
+    case.core_reset(2, READ_AFTER | first_waits(WAITS_AFTER_RST_N), STATUS, 0, offer=homes + neighbours)
+
+    # A saturated record held until the first cycle of the reset moves then and leaves the flag clear
+    case.note("rst_n with a saturated record moving in its first reset cycle, ID first after it")
+    case.op(OP_FORCE_READY, READY_LOW)
+    case.real_job(homes, neighbours, SATURATING_CUTOFF, SATURATING_TABLE)
+    case.op(OP_WAIT_STATUS, 0x1F, ACTIVE | DRAIN)
+    case.read_status(ACTIVE | DRAIN, saturated=False)
+    case.op(OP_HCLK_SHIFT, 1610)
+    case.core_reset(3, READY_IN_RESET | READ_AFTER | first_waits(WAITS_AFTER_RST_N), ID, model.identity(SLOTS))
+    expect(False)
+
+    # hresetn alone while records flow leaves the flag as it was, set and clear
+    case.note("hresetn during a saturated force drain, STATUS first after it")
+    case.op(OP_FORCE_READY, READY_RANDOM, 24)
+    case.configure_real(8, SATURATING_NEIGHBOURS, SATURATING_CUTOFF, SATURATING_TABLE)
+    case.configure_wave(64, long_bounds)
+    job({0: (plain, plain, (low, "clamp")), 5: ((high, "exact"), plain, plain)})
+    case.op(OP_WAIT_FORCE, len(case.forces) - 7)
+    case.op(OP_RESET_READ_MASK, SATURATED)
+    case.op(OP_FABRIC_RESET, 2, READ_AFTER | first_waits(WAITS_AFTER_HRESETN), STATUS, SATURATED)
+    case.wait_done()
+    expect(True)
+
+    case.note("hresetn during a wave pass with the flag set, ID first after it")
+    case.op(OP_SF_READY, READY_RANDOM, 64)
+    case.wave_job(box(generator, 64, 32767), long_bounds)
+    case.op(OP_WAIT_SF, len(case.factors) - 56)
+    case.op(OP_HCLK_SHIFT, 380)
+    case.op(OP_FABRIC_RESET, 3, READ_AFTER | first_waits(WAITS_AFTER_HRESETN), ID, model.identity(SLOTS))
+    case.read_status(0, saturated=True, mask=SATURATED)
+    case.wait_done()
+    expect(True)
+
+    case.note("hresetn during a force drain with the flag clear, STATUS first after it")
+    job({})
+    case.op(OP_WAIT_FORCE, len(case.forces) - 7)
+    case.op(OP_RESET_READ_MASK, SATURATED)
+    case.op(OP_FABRIC_RESET, 1, READ_AFTER | first_waits(WAITS_AFTER_HRESETN), STATUS, 0)
+    case.op(OP_FORCE_READY, READY_ALWAYS)
+    case.op(OP_SF_READY, READY_ALWAYS)
+    case.finish()
+    return case
+
+
 RUNS = [workload, home_sizes, wave_sets, edges, back_pressure, ahb, meetings, reset_core, reset_fabric,
-        lambda: random_mix("random_1", 19, 2210, 5000), lambda: random_mix("random_2", 20, 80, 5000)]
+        lambda: random_mix("random_1", 19, 2210, 5000), lambda: random_mix("random_2", 20, 80, 5000),
+        force_saturated]
 
 
 def main():
