deliberate test bug: a FAILED_BANK write without the valid bit while a bank is marked is acknowledged OK, as in release 1.3
--- a/build/eco/rtl/ibw_ctrl.sv
+++ b/build/eco/rtl/ibw_ctrl.sv
@@ -212,7 +212,7 @@
       act_status = ST_BAD_OP;
     else if (!addr_known || (is_write && !addr_writable))
       act_status = ST_BAD_ADDR;
-    else if (is_write && frame_addr == ADDR_FAILED_BANK && failed_marked)
+    else if (mark_request && failed_marked)
       act_status = ST_REFUSED;
     else
       act_status = ST_OK;
