--- a/rtl/ibw_ctrl.sv
+++ b/rtl/ibw_ctrl.sv
@@ -58,7 +58,7 @@
   output logic [63:0]  st_data
 );
 
-  localparam logic [31:0] DESIGN_ID = 32'h1B57_0100;
+  localparam logic [31:0] DESIGN_ID = 32'h1B57_0102;
   localparam int STATUS_DEPTH = 8;
 
   localparam logic [7:0] OP_WRITE = 8'd1;
@@ -173,11 +173,26 @@
         read_value = inject_value;
         addr_writable = 1'b1;
       end
-      ADDR_CNT_CORRECTED: read_value = cnt_corrected;
-      ADDR_CNT_UNCORRECTABLE: read_value = cnt_uncorrectable;
-      ADDR_CNT_REBUILT: read_value = cnt_rebuilt;
-      ADDR_CNT_DROPPED: read_value = cnt_dropped;
-      ADDR_CNT_CTRL: read_value = ctrl_count_next;
+      ADDR_CNT_CORRECTED: begin
+        read_value = cnt_corrected;
+        addr_writable = 1'b1;
+      end
+      ADDR_CNT_UNCORRECTABLE: begin
+        read_value = cnt_uncorrectable;
+        addr_writable = 1'b1;
+      end
+      ADDR_CNT_REBUILT: begin
+        read_value = cnt_rebuilt;
+        addr_writable = 1'b1;
+      end
+      ADDR_CNT_DROPPED: begin
+        read_value = cnt_dropped;
+        addr_writable = 1'b1;
+      end
+      ADDR_CNT_CTRL: begin
+        read_value = ctrl_count_next;
+        addr_writable = 1'b1;
+      end
       default: addr_known = 1'b0;
     endcase
   end
@@ -195,14 +210,16 @@
       act_status = ST_OK;
   end
 
-  // Value that a write leaves in its register
+  // Value that a write acknowledges
+  // A counter write reads and clears, so it returns the count from before the clear.
   logic [31:0] write_value;
 
   always_comb begin
     case (frame_addr)
       ADDR_STRIPE_IDLE: write_value = {16'd0, frame_value[15:0]};
       ADDR_ERR_INJECT: write_value = {frame_arm, 9'd0, frame_value};
-      default: write_value = failed_value;
+      ADDR_FAILED_BANK: write_value = failed_value;
+      default: write_value = read_value;
     endcase
   end
 
@@ -386,6 +403,25 @@
     return sum[32] ? 32'hFFFF_FFFF : sum[31:0];
   endfunction
 
+  // Clear a counter on its write
+  // The counter restarts from the events of the clearing cycle, so that none is lost or counted twice.
+  logic clear_corrected;
+  logic clear_uncorrectable;
+  logic clear_rebuilt;
+  logic clear_dropped;
+  logic clear_ctrl;
+  logic ctrl_cleared;
+
+  assign clear_corrected = act_write & (frame_addr == ADDR_CNT_CORRECTED);
+  assign clear_uncorrectable = act_write & (frame_addr == ADDR_CNT_UNCORRECTABLE);
+  assign clear_rebuilt = act_write & (frame_addr == ADDR_CNT_REBUILT);
+  assign clear_dropped = act_write & (frame_addr == ADDR_CNT_DROPPED);
+  assign clear_ctrl = act_write & (frame_addr == ADDR_CNT_CTRL);
+
+  // Leave the clearing frame out of CNT_CTRL
+  // Its own acknowledgement already counts it, as a read's does.
+  assign ctrl_cleared = is_write & (frame_addr == ADDR_CNT_CTRL) & (ack_status == ST_OK);
+
   always_ff @(posedge clk_core) begin
     if (rst) begin
       cnt_corrected <= '0;
@@ -395,11 +431,25 @@
       cnt_ctrl <= '0;
     end
     else begin
-      cnt_corrected <= saturate_add(cnt_corrected, corrected_step);
-      cnt_uncorrectable <= saturate_add(cnt_uncorrectable, uncorrectable_step);
-      cnt_rebuilt <= saturate_add(cnt_rebuilt, {3'd0, rebuilt_q});
-      cnt_dropped <= saturate_add(cnt_dropped, {3'd0, dropped_q});
-      if (ack_push)
+      if (clear_corrected)
+        cnt_corrected <= {28'd0, corrected_step};
+      else
+        cnt_corrected <= saturate_add(cnt_corrected, corrected_step);
+      if (clear_uncorrectable)
+        cnt_uncorrectable <= {28'd0, uncorrectable_step};
+      else
+        cnt_uncorrectable <= saturate_add(cnt_uncorrectable, uncorrectable_step);
+      if (clear_rebuilt)
+        cnt_rebuilt <= {31'd0, rebuilt_q};
+      else
+        cnt_rebuilt <= saturate_add(cnt_rebuilt, {3'd0, rebuilt_q});
+      if (clear_dropped)
+        cnt_dropped <= {31'd0, dropped_q};
+      else
+        cnt_dropped <= saturate_add(cnt_dropped, {3'd0, dropped_q});
+      if (clear_ctrl)
+        cnt_ctrl <= '0;
+      else if (ack_push && !ctrl_cleared)
         cnt_ctrl <= ctrl_count_next;
     end
   end
