--- a/rtl/hoc_regs.sv
+++ b/rtl/hoc_regs.sv
@@ -6,6 +6,7 @@
   input  logic          clk,
   input  logic          rst,
   input  logic          scan_en,
+  input  logic          scan_mode,
 
   // Register bus
   input  logic          reg_valid,
@@ -37,6 +38,7 @@
   input  logic          ev_underflow,
   input  logic          ev_early_sof,
   input  logic          ev_dropped,
+  input  logic          gain_load,
   output logic          irq_level,
 
   // Active per-frame settings
@@ -439,10 +441,14 @@
   logic [4:0]  status_events;
   logic [4:0]  status_clear;
   logic        underflow_full;
+  logic        frame_start_q;
+  logic        frame_start_enable_q;
+  logic        frame_start_clear;
 
   assign status_events = {commit_apply, ev_dropped, ev_early_sof, ev_underflow, ev_frame_done};
   assign status_clear = (write_strobe && (word == ADDR_STATUS)) ? reg_wdata[4:0] : 5'd0;
   assign underflow_full = &underflow_count_q;
+  assign frame_start_clear = write_strobe & (word == ADDR_STATUS) & reg_wdata[5];
 
   // A commit written in the boundary cycle stays pending for the next boundary
   always_ff @(posedge clk) begin
@@ -472,6 +478,24 @@
     end
   end
 
+  // Start of frame (release 1.2). These two flops are on no scan chain, so scan mode holds them at 0
+  // and they cannot feed an unknown value to irq_level or the read data in capture.
+  always_ff @(posedge clk) begin
+    if (rst || scan_mode) begin
+      frame_start_q <= 1'b0;
+    end else begin
+      frame_start_q <= (frame_start_q & ~frame_start_clear) | gain_load;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst || scan_mode) begin
+      frame_start_enable_q <= 1'b0;
+    end else if (write_strobe && (word == ADDR_IRQ_ENABLE)) begin
+      frame_start_enable_q <= reg_wdata[5];
+    end
+  end
+
   // A write clears the count, and an underflow in the same cycle counts once
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -487,7 +511,7 @@
     if (rst) begin
       irq_level <= 1'b0;
     end else begin
-      irq_level <= |(status_q & irq_enable_q);
+      irq_level <= |(status_q & irq_enable_q) | (frame_start_q & frame_start_enable_q);
     end
   end
 
@@ -505,8 +529,8 @@
       ADDR_ID:           local_rdata = ID_VALUE;
       ADDR_CONTROL:      local_rdata = {31'd0, bypass_shadow};
       ADDR_COMMIT:       local_rdata = {31'd0, commit_q};
-      ADDR_STATUS:       local_rdata = {27'd0, status_q};
-      ADDR_IRQ_ENABLE:   local_rdata = {27'd0, irq_enable_q};
+      ADDR_STATUS:       local_rdata = {26'd0, frame_start_q, status_q};
+      ADDR_IRQ_ENABLE:   local_rdata = {26'd0, frame_start_enable_q, irq_enable_q};
       ADDR_UNDERFLOW:    local_rdata = underflow_count_q;
       ADDR_ACTIVE_GAIN:  local_rdata = {16'd0, active_gain};
       ADDR_STATS_ROWS:   local_rdata = {24'd0, stats_rows};
--- a/rtl/jialing_hoc.sv
+++ b/rtl/jialing_hoc.sv
@@ -179,6 +179,7 @@
   logic          ev_underflow;
   logic          ev_early_sof;
   logic          ev_dropped;
+  logic          gain_load;
   logic          act_bypass;
   logic [11:0]   act_frame_height;
   logic [11:0]   act_region_w;
@@ -200,6 +201,7 @@
     .clk              (core_clk),
     .rst              (rst),
     .scan_en          (scan_en),
+    .scan_mode        (scan_mode),
     .reg_valid        (reg_valid),
     .reg_write        (reg_write),
     .reg_addr         (reg_addr),
@@ -221,6 +223,7 @@
     .ev_underflow     (ev_underflow),
     .ev_early_sof     (ev_early_sof),
     .ev_dropped       (ev_dropped),
+    .gain_load        (gain_load),
     .irq_level        (irq_level),
     .act_bypass       (act_bypass),
     .act_frame_height (act_frame_height),
@@ -254,7 +257,6 @@
   logic        stats_idle;
   logic        gain_start;
   logic        gain_done;
-  logic        gain_load;
   logic        stats_frame_start;
   logic        frame_tag;
   logic        gfx_release;
