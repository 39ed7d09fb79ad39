A1 stepping of the RTL: diff -u of an edited copy of rtl/ against rtl/, applied with patch -p1 by make a1-sources

--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -61,7 +61,7 @@
   logic [31:0] writes_copy;
   logic [31:0] held_copy;
   logic [31:0] tiles_copy;
-  logic [3:0]  status_synced;
+  logic [4:0]  status_synced;
 
   logic        control_select;
   logic        status_select;
@@ -81,8 +81,8 @@
   logic        snapshot_request_synced;
   logic        snapshot_acknowledge;
   logic        snapshot_action;
-  logic [3:0]  status_events;
-  logic [3:0]  status_flags;
+  logic [4:0]  status_events;
+  logic [4:0]  status_flags;
   logic [31:0] rows_count;
   logic [31:0] writes_count;
   logic [31:0] held_count;
@@ -112,7 +112,7 @@
   // Captured in the setup phase, and again in every access cycle that waits, so that a
   // transfer started in the last cycle of apb_reset still returns current data.
   assign read_data = ({32{control_select}} & {31'd0, control_merge_enable})
-                   | ({32{status_read_select}} & {28'd0, status_synced})
+                   | ({32{status_read_select}} & {27'd0, status_synced})
                    | ({32{rows_select}} & rows_copy)
                    | ({32{writes_select}} & writes_copy)
                    | ({32{held_select}} & held_copy)
@@ -275,7 +275,7 @@
   assign apb_pready = apb_pready_q & ~apb_reset;
 
   // STATUS copy
-  for (genvar i = 0; i < 4; i++) begin : g_status_sync
+  for (genvar i = 0; i < 5; i++) begin : g_status_sync
     sync_bit u_status_sync (
       .clk      (pclk),
       .data_in  (status_flags[i]),
@@ -314,8 +314,9 @@
   assign snapshot_action = snapshot_request_synced & ~snapshot_acknowledge;
 
   // Sticky flags
-  // An event in the cycle of a clear wins, so the flag stays set.
-  assign status_events = {byte_mismatch_event, zero_mask_event, unknown_ack_event, credit_overflow_event};
+  // An event in the cycle of a clear wins, so the flag stays set. The held flag is set by the kept
+  // net that HELD counts.
+  assign status_events = {held_event, byte_mismatch_event, zero_mask_event, unknown_ack_event, credit_overflow_event};
 
   always_ff @(posedge clk) begin
     if (core_reset) begin
--- a/rtl/write_tracker.sv
+++ b/rtl/write_tracker.sv
@@ -81,6 +81,7 @@
   logic             hit_half1;
   logic [5:0]       hit_id;
   logic             stall;
+  logic             free_below_two;
   logic             t2_go;
   logic             alloc_go;
   logic             merge_go;
@@ -216,7 +217,9 @@
   // Every T2 effect and the upstream hold read the kept net, so a later change to the stall rule
   // reaches all of them at one point.
   assign free_none = (free_count == '0);
-  assign stall = t1_valid & allocate & free_none;
+  assign free_below_two = (free_count[COUNT_BITS-1:1] == '0);
+  // The last free slot is kept for a tile's last row.
+  assign stall = t1_valid & allocate & (free_none | (free_below_two & ~t1_last));
 
   keep_buffer u_t2_advance_keep (
     .in  (~stall),
