--- a/rtl/snare_channel_ctrl.sv
+++ b/rtl/snare_channel_ctrl.sv
@@ -45,8 +45,14 @@
   logic       search;
   logic       abort_next;
   logic       searching;
+  logic       running;
 
-  assign arm        = cmd_valid & (cmd_op == OP_ARM);
+  // From release 1.3 an arm or a release is ignored while a search runs
+  // (SEARCHING with stat_done low), so that the builder never writes the
+  // tree while the walkers read it. A search outside READY and an abort
+  // outside SEARCHING were already ignored.
+  assign running    = searching & ~stat_done;
+  assign arm        = cmd_valid & (cmd_op == OP_ARM) & ~running;
   assign search     = cmd_valid & (cmd_op == OP_SEARCH) & (state == STATE_READY);
   assign abort_next = cmd_valid & (cmd_op == OP_ABORT) & (state == STATE_SEARCHING);
   assign armed      = (state == STATE_ARMED);
@@ -74,7 +80,7 @@
           end
         end
         STATE_SEARCHING: begin
-          if (cmd_valid && cmd_op == OP_RELEASE) begin
+          if (cmd_valid && cmd_op == OP_RELEASE && !running) begin
             state_next = STATE_READY;
           end
         end
@@ -110,13 +116,11 @@
   // Search counters
   // --------------------------------------------------------------------------
 
-  logic               running;
   logic [25:0]        search_count;
   logic [WALKERS-1:0] leaf_push_q;
   logic               hit_push_q;
   logic [2:0]         leaf_count;
 
-  assign running      = searching & ~stat_done;
   assign search_count = (&stat_search_cycles) ? stat_search_cycles : stat_search_cycles + 1'b1;
 
   // Handshakes are registered first to keep the adders off the port paths
