diff -ru a/rtl/tgen.sv b/rtl/tgen.sv
--- a/rtl/tgen.sv
+++ b/rtl/tgen.sv
@@ -107,6 +107,7 @@
   logic [31:0]       entry_read;
   logic [31:0]       head_empty;
   logic [31:0]       read_in_flight;
+  logic [31:0]       fifo_holding;
   logic [31:0]       head_load;
   logic [1:0][86:0]  head_record;
   logic              link_err_clear;
@@ -230,6 +231,7 @@
     .almost_full    (fifo_almost_full[15:0]),
     .head_empty     (head_empty[15:0]),
     .read_in_flight (read_in_flight[15:0]),
+    .holding        (fifo_holding[15:0]),
     .head_load      (head_load[15:0]),
     .head_record    (head_record[0]),
     .entry_read     (entry_read[15:0])
@@ -245,6 +247,7 @@
     .almost_full    (fifo_almost_full[31:16]),
     .head_empty     (head_empty[31:16]),
     .read_in_flight (read_in_flight[31:16]),
+    .holding        (fifo_holding[31:16]),
     .head_load      (head_load[31:16]),
     .head_record    (head_record[1]),
     .entry_read     (entry_read[31:16])
@@ -299,7 +302,9 @@
     .clk                 (core_clk),
     .rst                 (core_reset),
     .late_flag           (late_flag),
-    .active              (channel_active),
+    // A record waiting in its channel's FIFO or read from it counts as held
+    // by the channel (release 1.2)
+    .active              (channel_active | fifo_holding),
     .late_clear          (late_clear),
     .link_err_count      (link_err_count),
     .link_err_clear      (link_err_clear),
diff -ru a/rtl/tgen_event_fifo.sv b/rtl/tgen_event_fifo.sv
--- a/rtl/tgen_event_fifo.sv
+++ b/rtl/tgen_event_fifo.sv
@@ -14,6 +14,7 @@
 
   input  logic [15:0] head_empty,
   output logic [15:0] read_in_flight,
+  output logic [15:0] holding,
   output logic [15:0] head_load,
   output logic [86:0] head_record,
   output logic [15:0] entry_read
@@ -141,6 +142,11 @@
   // in which the read is in flight
   assign head_load = read_in_flight;
 
+  // A channel holds a record here while its FIFO count is not zero, which
+  // the nonempty register follows clock by clock, or while its read is in
+  // flight to the head register (release 1.2)
+  assign holding = nonempty | read_in_flight;
+
   // =========================================================================
   // Memories
   // =========================================================================
