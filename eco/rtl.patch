--- a/rtl/ibw_ctrl.sv
+++ b/rtl/ibw_ctrl.sv
@@ -212,7 +212,7 @@
       act_status = ST_BAD_OP;
     else if (!addr_known || (is_write && !addr_writable))
       act_status = ST_BAD_ADDR;
-    else if (mark_request && failed_marked)
+    else if (is_write && frame_addr == ADDR_FAILED_BANK && failed_marked)
       act_status = ST_REFUSED;
     else
       act_status = ST_OK;
--- a/rtl/ibw_revision.sv
+++ b/rtl/ibw_revision.sv
@@ -4,18 +4,18 @@
   output logic [7:0] revision
 );
 
-  // Tie each bit to its value, 0x03
+  // Tie each bit to its value, 0x04
   // Each bit has a tie-high and a tie-low cell, and the cell that it does not read has its output open. A
   // metal-only change moves a bit by rewiring it to the other cell of its pair.
   /* verilator lint_off PINCONNECTEMPTY */
-  TIEHIx1_ASAP7_75t_R tie_high_0 (.H(revision[0]));
-  TIELOx1_ASAP7_75t_R tie_low_0 (.L());
+  TIEHIx1_ASAP7_75t_R tie_high_0 (.H());
+  TIELOx1_ASAP7_75t_R tie_low_0 (.L(revision[0]));
 
-  TIEHIx1_ASAP7_75t_R tie_high_1 (.H(revision[1]));
-  TIELOx1_ASAP7_75t_R tie_low_1 (.L());
+  TIEHIx1_ASAP7_75t_R tie_high_1 (.H());
+  TIELOx1_ASAP7_75t_R tie_low_1 (.L(revision[1]));
 
-  TIEHIx1_ASAP7_75t_R tie_high_2 (.H());
-  TIELOx1_ASAP7_75t_R tie_low_2 (.L(revision[2]));
+  TIEHIx1_ASAP7_75t_R tie_high_2 (.H(revision[2]));
+  TIELOx1_ASAP7_75t_R tie_low_2 (.L());
 
   TIEHIx1_ASAP7_75t_R tie_high_3 (.H());
   TIELOx1_ASAP7_75t_R tie_low_3 (.L(revision[3]));
