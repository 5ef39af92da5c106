diff -ruN a/rtl/lf_ring.sv b/rtl/lf_ring.sv
--- a/rtl/lf_ring.sv	2026-12-25 18:45:34.835139316 +0000
+++ b/rtl/lf_ring.sv	2026-12-25 18:48:20.915996353 +0000
@@ -24,7 +24,8 @@
   input  logic        mem_scrub_done,
   input  logic        mem_ue_valid,
   input  logic [23:0] mem_ue_set,
-  input  logic        mem_ce_valid
+  input  logic        mem_ce_valid,
+  input  logic        mem_retry_valid
 );
 
   // Copy each reset into the other clock
@@ -58,7 +59,7 @@
   logic [31:0] command_data;
   logic        status_toggle;
   logic        status_toggle_sync;
-  logic [44:0] status_data;
+  logic [52:0] status_data;
   logic        status_ack;
   logic        status_ack_sync;
 
@@ -116,7 +117,8 @@
     .mem_scrub_done(mem_scrub_done),
     .mem_ue_valid(mem_ue_valid),
     .mem_ue_set(mem_ue_set),
-    .mem_ce_valid(mem_ce_valid)
+    .mem_ce_valid(mem_ce_valid),
+    .mem_retry_valid(mem_retry_valid)
   );
 
 endmodule
diff -ruN a/rtl/lf_ring_node.sv b/rtl/lf_ring_node.sv
--- a/rtl/lf_ring_node.sv	2026-12-25 18:45:34.835193237 +0000
+++ b/rtl/lf_ring_node.sv	2026-12-25 18:48:20.916184005 +0000
@@ -17,7 +17,7 @@
 
   // status crossing from clk_mem
   input  logic        status_toggle_sync,
-  input  logic [44:0] status_data,
+  input  logic [52:0] status_data,
   output logic        status_ack
 );
 
@@ -38,6 +38,7 @@
   localparam logic [6:0] ADDRESS_SCRUB_SET_LO = 7'h06;
   localparam logic [6:0] ADDRESS_SCRUB_SET_HI = 7'h07;
   localparam logic [6:0] ADDRESS_COMMAND = 7'h08;
+  localparam logic [6:0] ADDRESS_RETRY_COUNT = 7'h09;
 
   localparam logic [15:0] ID_VALUE = 16'h4C46;
 
@@ -76,6 +77,7 @@
   logic        mirror_scrub_busy;
   logic [23:0] mirror_ue_set;
   logic [15:0] mirror_ce_count;
+  logic [7:0]  mirror_retry_count;
 
   assign status_change = status_toggle_sync != status_ack;
 
@@ -85,10 +87,12 @@
       status_ack <= status_toggle_sync;
       mirror_valid <= 1'b0;
       {mirror_command_ack, mirror_ue, mirror_ue_more, mirror_ce, mirror_scrub_busy, mirror_ue_set, mirror_ce_count} <= '0;
+      mirror_retry_count <= '0;
     end else if (status_change) begin
       status_ack <= status_toggle_sync;
       mirror_valid <= 1'b1;
-      {mirror_command_ack, mirror_ue, mirror_ue_more, mirror_ce, mirror_scrub_busy, mirror_ue_set, mirror_ce_count} <= status_data;
+      {mirror_command_ack, mirror_ue, mirror_ue_more, mirror_ce, mirror_scrub_busy, mirror_ue_set, mirror_ce_count} <= status_data[44:0];
+      mirror_retry_count <= status_data[52:45];
     end
   end
 
@@ -237,6 +241,7 @@
       ADDRESS_CE_COUNT: read_value = mirror_ce_count;
       ADDRESS_SCRUB_SET_LO: read_value = scrub_set[15:0];
       ADDRESS_SCRUB_SET_HI: read_value[7:0] = scrub_set[23:16];
+      ADDRESS_RETRY_COUNT: read_value[7:0] = mirror_retry_count;
       default: read_value = '0;
     endcase
   end
diff -ruN a/rtl/lf_ring_status.sv b/rtl/lf_ring_status.sv
--- a/rtl/lf_ring_status.sv	2026-12-25 18:45:34.835239994 +0000
+++ b/rtl/lf_ring_status.sv	2026-12-25 18:48:20.915834189 +0000
@@ -11,7 +11,7 @@
 
   // status crossing to clk_ring
   output logic        status_toggle,
-  output logic [44:0] status_data,
+  output logic [52:0] status_data,
   input  logic        status_ack_sync,
 
   // core
@@ -22,7 +22,8 @@
   input  logic        mem_scrub_done,
   input  logic        mem_ue_valid,
   input  logic [23:0] mem_ue_set,
-  input  logic        mem_ce_valid
+  input  logic        mem_ce_valid,
+  input  logic        mem_retry_valid
 );
 
   // Take commands
@@ -78,6 +79,7 @@
   logic        ce;
   logic [23:0] ue_set;
   logic [15:0] ce_count;
+  logic [7:0]  retry_count;
   logic        ue_kept;
   logic        ue_more_kept;
   logic        ce_kept;
@@ -94,6 +96,7 @@
       ce <= 1'b0;
       ue_set <= '0;
       ce_count <= '0;
+      retry_count <= '0;
     end else begin
       ue <= ue_kept || mem_ue_valid;
       ue_more <= ue_more_kept || (mem_ue_valid && ue_kept && mem_ue_set != ue_set);
@@ -106,6 +109,11 @@
       end else if (mem_ce_valid && ce_count != 16'hFFFF) begin
         ce_count <= ce_count + 16'd1;
       end
+      if (take_clear) begin
+        retry_count <= {7'd0, mem_retry_valid};
+      end else if (mem_retry_valid && retry_count != 8'hFF) begin
+        retry_count <= retry_count + 8'd1;
+      end
     end
   end
 
@@ -125,7 +133,7 @@
   // Leave the held word without reset, so that a reset here never changes it under a sampling receiver
   always_ff @(posedge clk_mem) begin
     if (status_idle) begin
-      status_data <= {command_seen, ue, ue_more, ce, scrub_busy, ue_set, ce_count};
+      status_data <= {retry_count, command_seen, ue, ue_more, ce, scrub_busy, ue_set, ce_count};
     end
   end
 
diff -ruN a/rtl/lf_tag_decoder.sv b/rtl/lf_tag_decoder.sv
--- a/rtl/lf_tag_decoder.sv	2026-12-25 18:45:34.835602664 +0000
+++ b/rtl/lf_tag_decoder.sv	2026-12-25 18:45:40.168403281 +0000
@@ -19,6 +19,8 @@
   output logic                       c0_valid,
   output logic [ENTRY_BITS-1:0]      c0_entry,
   output logic [LINE_BITS-1:0]       c0_data,
+  output logic                       c0_uncorrectable,
+  input  logic                       c0_retry,
 
   // C1 register
   output logic                       c1_valid,
@@ -56,11 +58,14 @@
     .uncorrectable(uncorrectable)
   );
 
+  assign c0_uncorrectable = uncorrectable;
+
+  // Drop the beat of a first read that is read again
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       c1_valid <= 1'b0;
     end else begin
-      c1_valid <= c0_valid;
+      c1_valid <= c0_valid && !c0_retry;
     end
   end
 
diff -ruN a/rtl/lf_tracker.sv b/rtl/lf_tracker.sv
--- a/rtl/lf_tracker.sv	2026-12-25 18:45:34.835646106 +0000
+++ b/rtl/lf_tracker.sv	2026-12-25 19:12:32.428626940 +0000
@@ -33,6 +33,9 @@
   // tag decoder
   input  logic                       c0_valid,
   input  logic [5:0]                 c0_entry,
+  input  logic                       c0_uncorrectable,
+  output logic                       c0_retry,
+  output logic                       retry_seen,
   input  logic                       rbuf_write_pair,
   output logic [TRACKER_DEPTH-1:0]   c1_select,
   output logic [1:0]                 c1_op,
@@ -131,6 +134,7 @@
   logic [E-1:0]        victim_todo;
   logic [E-1:0]        victim_pend;
   logic [E-1:0]        wdata;
+  logic [E-1:0]        retried;
 
   // static fields, written at allocation
   logic [E-1:0][1:0]   op;
@@ -379,6 +383,21 @@
   assign entry_wdata = wdata_next;
 
   // Update the dynamic fields
+  // An uncorrectable first read decides nothing. Its beat never reaches C1, so
+  // no decision, pass or release sees it, and the entry reads once more. The
+  // retry flag is held clear while the entry is free, so each request gets one.
+  assign c0_retry = c0_uncorrectable && |(c0_select & ~retried);
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      retried <= '0;
+      retry_seen <= 1'b0;
+    end else begin
+      retried <= valid & (retried | (c0_select & {E{c0_retry}}));
+      retry_seen <= c0_retry;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       valid <= '0;
@@ -454,6 +473,11 @@
             && !accept_select[e];
           wdata[e] <= wdata_next[e];
         end
+
+        // Send the read again after a retry, over either branch above
+        if (c0_select[e] && c0_retry) begin
+          issued[e] <= 1'b0;
+        end
       end
     end
   end
@@ -543,7 +567,7 @@
     if (!rst_n) begin
       c1_select <= '0;
     end else begin
-      c1_select <= c0_select;
+      c1_select <= c0_select & ~{E{c0_retry}};
     end
   end
 
diff -ruN a/rtl/lionfish_dcc.sv b/rtl/lionfish_dcc.sv
--- a/rtl/lionfish_dcc.sv	2026-12-25 18:45:34.835896455 +0000
+++ b/rtl/lionfish_dcc.sv	2026-12-25 18:48:39.467921997 +0000
@@ -134,6 +134,7 @@
   logic        mem_ue_valid;
   logic [23:0] mem_ue_set;
   logic        mem_ce_valid;
+  logic        mem_retry_valid;
 
   lf_ring u_ring (
     .clk_ring(ring_clk),
@@ -154,7 +155,8 @@
     .mem_scrub_done(mem_scrub_done),
     .mem_ue_valid(mem_ue_valid),
     .mem_ue_set(mem_ue_set),
-    .mem_ce_valid(mem_ce_valid)
+    .mem_ce_valid(mem_ce_valid),
+    .mem_retry_valid(mem_retry_valid)
   );
 
   // request intake
@@ -223,6 +225,8 @@
   logic [55:0]  c1_payload;
   logic         c1_corrected;
   logic         c1_uncorrectable;
+  logic         c0_uncorrectable;
+  logic         c0_retry;
 
   lf_tag_decoder u_tag_decoder (
     .clk(mem_clk),
@@ -234,6 +238,8 @@
     .c0_valid(c0_valid),
     .c0_entry(c0_entry),
     .c0_data(c0_data),
+    .c0_uncorrectable(c0_uncorrectable),
+    .c0_retry(c0_retry),
     .c1_valid(c1_valid),
     .c1_entry(c1_entry),
     .c1_payload(c1_payload),
@@ -354,6 +360,9 @@
     .read_entry(read_entry),
     .c0_valid(c0_valid),
     .c0_entry(c0_entry),
+    .c0_uncorrectable(c0_uncorrectable),
+    .c0_retry(c0_retry),
+    .retry_seen(mem_retry_valid),
     .rbuf_write_pair(rbuf_write_pair),
     .c1_select(c1_select),
     .c1_wdata(c1_wdata),
