--- a/tb/jialing_hoc_xcheck_tb.sv
+++ b/tb/jialing_hoc_xcheck_tb.sv
@@ -18,6 +18,21 @@
   // after it falls
   localparam int SYNC_EDGES = 3;
 
+  // With scan_mode at 1 the resets are held inactive, so every chain is first shifted from scan_in
+  // held at 0, and the outputs are checked in the capture cycles after scan_en falls.
+`ifndef XCHECK_SCAN_MODE
+  `define XCHECK_SCAN_MODE 0
+`endif
+`ifndef XCHECK_CORE_SHIFT_CYCLES
+  `define XCHECK_CORE_SHIFT_CYCLES 0
+`endif
+`ifndef XCHECK_FABRIC_SHIFT_CYCLES
+  `define XCHECK_FABRIC_SHIFT_CYCLES 0
+`endif
+  localparam bit SCAN_MODE = `XCHECK_SCAN_MODE;
+  localparam int CORE_SHIFT_CYCLES = `XCHECK_CORE_SHIFT_CYCLES;
+  localparam int FABRIC_SHIFT_CYCLES = `XCHECK_FABRIC_SHIFT_CYCLES;
+
   logic core_clk = 1'b0;
   logic fabric_clk = 1'b0;
   logic core_rst_n = 1'b0;
@@ -50,6 +65,7 @@
   wire  [31:0]  ahb_hrdata;
   wire          irq;
   wire  [7:0]   scan_out;
+  logic         scan_en = SCAN_MODE;
 
   jialing_hoc dut (
     .core_clk       (core_clk),
@@ -82,8 +98,8 @@
     .ahb_hresp      (ahb_hresp),
     .ahb_hrdata     (ahb_hrdata),
     .irq            (irq),
-    .scan_mode      (1'b0),
-    .scan_en        (1'b0),
+    .scan_mode      (SCAN_MODE),
+    .scan_en        (scan_en),
     .scan_in        (8'd0),
     .scan_out       (scan_out)
   );
@@ -105,6 +121,10 @@
   bit ahb_reading = 1'b0;
   bit finished = 1'b0;
 
+  int core_check_from = SCAN_MODE ? 32'h7FFF_FFFF : SYNC_EDGES;
+  int fabric_check_from = SCAN_MODE ? 32'h7FFF_FFFF : SYNC_EDGES;
+  bit shift_done = !SCAN_MODE;
+
   int last_unknown [OUTPUTS];
   int last_checked [OUTPUTS];
   int unknown_count [OUTPUTS];
@@ -120,10 +140,12 @@
   function automatic void check_output(input int index, input logic value, input int cycle,
                                         input int rise_cycle);
     bit in_reset;
-    in_reset = cycle >= SYNC_EDGES && cycle <= reset_last_cycle(rise_cycle);
+    int check_from;
+    check_from = index < CORE_OUTPUTS ? core_check_from : fabric_check_from;
+    in_reset = !SCAN_MODE && cycle >= SYNC_EDGES && cycle <= reset_last_cycle(rise_cycle);
     if (value !== 1'b0 && value !== 1'b1) begin
       last_unknown[index] = cycle;
-      if (cycle >= SYNC_EDGES) begin
+      if (cycle >= check_from) begin
         unknown_count[index]++;
         if (report_count < REPORT_LIMIT)
           $display("ERROR %s is %b in cycle %0d at %0t ps", output_name[index], value, cycle, $time);
@@ -136,16 +158,58 @@
                  $time);
       report_count++;
     end
-    if (cycle >= SYNC_EDGES)
+    if (cycle >= check_from)
       last_checked[index] = cycle;
   endfunction
 
+  // Flops on no scan chain, named by the patch table, must be known from the third core_clk edge
+  // in either mode: scan mode holds them, since no shift reaches them.
+`ifdef XCHECK_FLOP_NAMES
+  localparam int FLOPS = `XCHECK_FLOP_COUNT;
+  string flop_name [FLOPS] = `XCHECK_FLOP_NAMES;
+  wire [FLOPS-1:0] flop_value = `XCHECK_FLOP_VALUES;
+  int flop_last_unknown [FLOPS];
+  int flop_last_checked [FLOPS];
+  int flop_unknown_count [FLOPS];
+
+  initial begin
+    for (int index = 0; index < FLOPS; index++) begin
+      flop_last_unknown[index] = -1;
+      flop_last_checked[index] = -1;
+      flop_unknown_count[index] = 0;
+    end
+  end
+
+  function automatic void check_flops();
+    for (int index = 0; index < FLOPS; index++) begin
+      if (flop_value[index] !== 1'b0 && flop_value[index] !== 1'b1) begin
+        flop_last_unknown[index] = core_cycle;
+        if (core_cycle >= SYNC_EDGES) begin
+          flop_unknown_count[index]++;
+          if (report_count < REPORT_LIMIT)
+            $display("ERROR %s is %b in cycle %0d at %0t ps", flop_name[index], flop_value[index], core_cycle,
+                     $time);
+          report_count++;
+        end
+      end
+      if (core_cycle >= SYNC_EDGES)
+        flop_last_checked[index] = core_cycle;
+    end
+  endfunction
+`else
+  localparam int FLOPS = 0;
+
+  function automatic void check_flops();
+  endfunction
+`endif
+
   function automatic void sample_core();
     if (finished)
       return;
     check_output(0, s_video_tready, core_cycle, core_rise_cycle);
     check_output(1, s_gfx_tready, core_cycle, core_rise_cycle);
     check_output(2, m_video_tvalid, core_cycle, core_rise_cycle);
+    check_flops();
   endfunction
 
   function automatic void sample_fabric();
@@ -257,6 +321,27 @@
     join
   end
 
+  // Shift, then scan_en falls between the edges of both clocks
+  int shift_end_ps;
+  int shift_start_ps;
+
+  initial begin
+    if (SCAN_MODE) begin
+      wait (core_cycle >= CORE_SHIFT_CYCLES && fabric_cycle >= FABRIC_SHIFT_CYCLES);
+      shift_end_ps = $time + CORE_PERIOD_PS / 4;
+      do begin
+        shift_start_ps = shift_end_ps;
+        shift_end_ps = off_edge(shift_end_ps, CORE_PERIOD_PS / 2, CORE_PERIOD_PS);
+        shift_end_ps = off_edge(shift_end_ps, fabric_phase_ps + FABRIC_PERIOD_PS / 2, FABRIC_PERIOD_PS);
+      end while (shift_end_ps != shift_start_ps);
+      #(shift_end_ps - $time);
+      scan_en = 1'b0;
+      core_check_from = core_cycle + 1;
+      fabric_check_from = fabric_cycle + 1;
+      shift_done = 1'b1;
+    end
+  end
+
   // Register read through the bridge, to show that the netlist runs
   logic [31:0] id_read;
   bit id_done = 1'b0;
@@ -304,6 +389,7 @@
   int fabric_end_cycle;
   string clock_name;
   int rise_cycle;
+  int check_from;
   bit passed;
 
   initial begin
@@ -313,31 +399,55 @@
       unknown_count[index] = 0;
       wrong_count[index] = 0;
     end
-    wait (core_rise_cycle >= 0 && fabric_rise_cycle >= 0);
-    core_end_cycle = core_rise_cycle + SYNC_EDGES + CHECK_CYCLES;
-    fabric_end_cycle = fabric_rise_cycle + SYNC_EDGES + CHECK_CYCLES;
+    wait (core_rise_cycle >= 0 && fabric_rise_cycle >= 0 && shift_done);
+    if (SCAN_MODE) begin
+      core_end_cycle = core_check_from + CHECK_CYCLES;
+      fabric_end_cycle = fabric_check_from + CHECK_CYCLES;
+    end else begin
+      core_end_cycle = core_rise_cycle + SYNC_EDGES + CHECK_CYCLES;
+      fabric_end_cycle = fabric_rise_cycle + SYNC_EDGES + CHECK_CYCLES;
+    end
     wait (core_cycle > core_end_cycle && fabric_cycle > fabric_end_cycle);
-    read_id();
+    // The bridge holds whatever the shift left in it, so the ID read is made after reset only.
+    if (!SCAN_MODE)
+      read_id();
     repeat (4) @(posedge fabric_clk);
     finished = 1'b1;
 
-    $display("XCHECK netlist, seed %0d, fabric_clk phase %0d ps, core_rst_n rises at %0d ps, %s %0d ps",
-             seed_given, fabric_phase_ps, core_release_ps, "fabric_rst_n at", fabric_release_ps);
-    $display("%-16s %-10s %11s %11s %13s %8s %15s  %s", "output", "clock", "first known", "reset ends",
-             "last checked", "unknown", "wrong in reset", "result");
+    $display("XCHECK netlist, seed %0d, scan_mode %0d, fabric_clk phase %0d ps, %s %0d ps, %s %0d ps",
+             seed_given, SCAN_MODE, fabric_phase_ps, "core_rst_n rises at", core_release_ps,
+             "fabric_rst_n at", fabric_release_ps);
+    $display("%-16s %-10s %11s %11s %13s %8s %15s  %s", "output", "clock", "first known",
+             SCAN_MODE ? "shift ends" : "reset ends", "last checked", "unknown", "wrong in reset", "result");
     failures = 0;
     for (int index = 0; index < OUTPUTS; index++) begin
       clock_name = index < CORE_OUTPUTS ? "core_clk" : "fabric_clk";
       rise_cycle = index < CORE_OUTPUTS ? core_rise_cycle : fabric_rise_cycle;
+      if (SCAN_MODE)
+        check_from = index < CORE_OUTPUTS ? core_check_from : fabric_check_from;
+      else
+        check_from = rise_cycle + SYNC_EDGES;
       passed = unknown_count[index] == 0 && wrong_count[index] == 0 &&
-               last_checked[index] >= rise_cycle + SYNC_EDGES + CHECK_CYCLES;
+               last_checked[index] >= check_from + CHECK_CYCLES;
       if (!passed)
         failures++;
       $display("%-16s %-10s %11d %11d %13d %8d %15d  %s", output_name[index], clock_name,
-               last_unknown[index] + 1, rise_cycle + SYNC_EDGES, last_checked[index], unknown_count[index],
+               last_unknown[index] + 1, check_from, last_checked[index], unknown_count[index],
                wrong_count[index], passed ? "PASS" : "FAIL");
     end
-    if (!id_done || id_read !== ID_VALUE) begin
+`ifdef XCHECK_FLOP_NAMES
+    for (int index = 0; index < FLOPS; index++) begin
+      passed = flop_unknown_count[index] == 0 && flop_last_checked[index] >= core_end_cycle;
+      if (!passed)
+        failures++;
+      $display("%-16s %-10s %11d %11d %13d %8d %15s  %s", flop_name[index], "core_clk",
+               flop_last_unknown[index] + 1, SYNC_EDGES, flop_last_checked[index], flop_unknown_count[index],
+               "-", passed ? "PASS" : "FAIL");
+    end
+`endif
+    if (SCAN_MODE) begin
+      $display("ID read skipped in scan mode");
+    end else if (!id_done || id_read !== ID_VALUE) begin
       $display("ERROR read of ID gave %h, expected %h", id_read, ID_VALUE);
       failures++;
     end else begin
@@ -345,9 +455,14 @@
     end
 
     if (failures != 0)
-      $fatal(1, "XCHECK FAIL: %0d of %0d checks failed, %0d errors", failures, OUTPUTS + 1, report_count);
-    $display("XCHECK PASS: %0d control outputs known from cycle %0d of their clock to %0d cycles after reset",
-             OUTPUTS, SYNC_EDGES, CHECK_CYCLES);
+      $fatal(1, "XCHECK FAIL: %0d of %0d checks failed, %0d errors", failures, OUTPUTS + FLOPS + !SCAN_MODE,
+             report_count);
+    if (SCAN_MODE)
+      $display("XCHECK PASS: %0d control outputs known for %0d cycles after shift, %s %0d flops %s %0d",
+               OUTPUTS, CHECK_CYCLES, "scan_mode 1;", FLOPS, "off the chains known from cycle", SYNC_EDGES);
+    else
+      $display("XCHECK PASS: %0d control outputs and %0d flops off the chains known from cycle %0d %s %0d %s",
+               OUTPUTS, FLOPS, SYNC_EDGES, "of their clock to", CHECK_CYCLES, "cycles after reset");
     $finish;
   end
 
