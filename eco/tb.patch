--- a/tb/ibw_model_pkg.sv
+++ b/tb/ibw_model_pkg.sv
@@ -8,7 +8,10 @@
   localparam int RD_LATENCY = 9;
   localparam int DATA_PAGES = 7;
   localparam int LATE_LIMIT = 200;
-  localparam logic [31:0] ID_VALUE = 32'h1B57_0103;
+  localparam logic [15:0] ID_DEVICE = 16'h1B57;
+  localparam logic [7:0] ID_MAJOR = 8'h01;
+  localparam logic [7:0] ID_MINOR = 8'h04;
+  localparam logic [31:0] ID_VALUE = {ID_DEVICE, ID_MAJOR, ID_MINOR};
   localparam logic [31:0] INJECT_MASK = 32'h803F_FFFF;
 
   localparam logic [7:0] REG_ID = 8'h00;
@@ -649,7 +652,8 @@
           expect_status = ST_OK;
           clear = 1;
         end else if (p.addr == REG_FAILED_BANK) begin
-          if (p.value[3] && fail_valid) begin
+          // Refuse every write while a bank is marked, whatever bit 3 holds
+          if (fail_valid) begin
             expect_status = ST_REFUSED;
           end else begin
             expect_status = ST_OK;
--- a/tb/ibw_tb.sv
+++ b/tb/ibw_tb.sv
@@ -1465,6 +1465,56 @@
     check_counters();
   endtask
 
+  // ID fields, as the interface gives them for this release
+  function automatic void id_fields(bit [31:0] value);
+    if (value[31:16] != ID_DEVICE) model.error($sformatf("ID: device %h, expected %h", value[31:16], ID_DEVICE));
+    if (value[15:8] != ID_MAJOR) model.error($sformatf("ID: major revision %h, expected %h", value[15:8], ID_MAJOR));
+    if (value[7:0] != ID_MINOR) model.error($sformatf("ID: minor revision %h, expected %h", value[7:0], ID_MINOR));
+    progress($sformatf("ID reads %h", value));
+  endfunction
+
+  // A FAILED_BANK write without the valid bit while no bank is marked is ignored
+  task automatic failed_bank_unmarked(bit [31:0] written);
+    bit [63:0] ack;
+    bit [31:0] value;
+    ctrl_op(8'd1, REG_FAILED_BANK, written, ack, 1);
+    if (ack[61:58] != ST_OK || ack[31:0] != 0)
+      model.error($sformatf("FAILED_BANK write of %h with no bank marked: status %0d, value %h, expected status 0 (OK), value 0",
+                            written, ack[61:58], ack[31:0]));
+    reg_read(REG_FAILED_BANK, value);
+    if (value != 0) model.error($sformatf("FAILED_BANK reads %h after a write of %h with no bank marked", value, written));
+  endtask
+
+  // Every FAILED_BANK write while a bank is marked is refused and changes nothing
+  // The mark clears only with the core reset, so a write that asks to clear it must not be told OK.
+  task automatic failed_bank_refused(int bank);
+    bit [31:0] written [5] = '{32'h5, 32'h0, 32'(bank), 32'h7, 32'h8 | 32'((bank + 1) % 8)};
+    bit [7:0] registers [4] = '{REG_ID, REG_FAILED_BANK, REG_STRIPE_IDLE, REG_ERR_INJECT};
+    bit [31:0] earlier [4];
+    bit [31:0] later [4];
+    bit [63:0] ack;
+    foreach (registers[i]) reg_read(registers[i], earlier[i]);
+    if (earlier[1] != (32'h8 | 32'(bank)))
+      model.error($sformatf("FAILED_BANK reads %h before the refused writes, expected bank %0d marked", earlier[1], bank));
+    foreach (written[i]) begin
+      ctrl_op(8'd1, REG_FAILED_BANK, written[i], ack, 1);
+      if (ack[61:58] != ST_REFUSED)
+        model.error($sformatf("FAILED_BANK write of %h while bank %0d is marked: status %0d, expected %0d (REFUSED)",
+                              written[i], bank, ack[61:58], ST_REFUSED));
+      if (ack[31:0] != 0)
+        model.error($sformatf("FAILED_BANK write of %h while bank %0d is marked: value %h, expected 0",
+                              written[i], bank, ack[31:0]));
+    end
+    foreach (registers[i]) begin
+      reg_read(registers[i], later[i]);
+      if (later[i] != earlier[i])
+        model.error($sformatf("register %h reads %h after the refused FAILED_BANK writes, %h before", registers[i],
+                              later[i], earlier[i]));
+    end
+    progress($sformatf("%0d FAILED_BANK writes while bank %0d is marked, then every register read again",
+                       $size(written), bank));
+  endtask
+
   task automatic test_ctrl();
     bit [63:0] ack;
     bit [31:0] value;
@@ -1478,6 +1528,7 @@
 
     progress("reset values and every register");
     reg_read(REG_ID, value);
+    id_fields(value);
     reg_read(REG_FAILED_BANK, value);
     reg_read(REG_STRIPE_IDLE, value);
     reg_read(REG_ERR_INJECT, value);
@@ -1566,11 +1617,16 @@
     quiesce();
     tr_ctrl_pct = 0;
 
+    progress("FAILED_BANK without the valid bit while no bank is marked");
+    failed_bank_unmarked(32'h5);
+    failed_bank_unmarked(32'h0);
+
     progress("FAILED_BANK, a refused second one and one without the valid bit");
     reg_write(REG_FAILED_BANK, 32'hB);
     reg_write(REG_FAILED_BANK, 32'hD);
     reg_write(REG_FAILED_BANK, 32'h5);
     reg_read(REG_FAILED_BANK, value);
+    failed_bank_refused(3);
     tr_on = 1;
     clocks(2000);
     quiesce();
--- a/tb/ibw_ctrl_tb.sv
+++ b/tb/ibw_ctrl_tb.sv
@@ -14,12 +14,14 @@
   localparam bit [7:0] OP_WRITE = 8'd1;
   localparam bit [7:0] OP_READ = 8'd2;
   localparam bit [7:0] ADDR_ID = 8'h00;
-  localparam bit [31:0] DESIGN_ID = 32'h1B57_0103;
+  localparam bit [7:0] ADDR_FAILED_BANK = 8'h01;
+  localparam bit [31:0] DESIGN_ID = 32'h1B57_0104;
   localparam bit [31:0] LARGEST = 32'hFFFF_FFFF;
 
   localparam bit [3:0] ST_OK = 4'd0;
   localparam bit [3:0] ST_ERROR = 4'd1;
   localparam bit [3:0] ST_CUT = 4'd2;
+  localparam bit [3:0] ST_REFUSED = 4'd5;
 
   localparam int CORRECTED = 0;
   localparam int UNCORRECTABLE = 1;
@@ -92,6 +94,7 @@
   logic fail_act;
   logic [2:0] fail_bank;
   logic fail_valid;
+  logic fail_flushed = 0;
 
   logic inj_armed;
   logic [2:0] inj_bank;
@@ -143,7 +146,7 @@
     .stripe_idle          (stripe_idle),
     .fail_act             (fail_act),
     .fail_bank            (fail_bank),
-    .fail_flushed         (1'b0),
+    .fail_flushed         (fail_flushed),
     .fail_valid           (fail_valid),
     .inj_armed            (inj_armed),
     .inj_bank             (inj_bank),
@@ -215,6 +218,8 @@
   longint counted [4][longint];
   longint driven_total [4];
   longint frames_model;
+  bit bank_marked;
+  bit [2:0] marked_bank;
 
   function automatic void count_event(int counter, longint count_edge, int count);
     if (count == 0) return;
@@ -379,6 +384,23 @@
     end
   end
 
+  // Answer a mark as the allocator does, once the open stripes have flushed
+  int fail_acts;
+  int flush_wait;
+
+  always @(posedge clk_core) begin
+    #(drive_ns);
+    fail_flushed = 0;
+    if (flush_wait > 0) begin
+      flush_wait--;
+      if (flush_wait == 0) fail_flushed = 1;
+    end
+    if (fail_act) begin
+      fail_acts++;
+      flush_wait = 6;
+    end
+  end
+
   // ---------------------------------------------------------------------------
   // Status stream monitor
 
@@ -514,7 +536,8 @@
     foreach (COUNTER_ADDR[k]) if (COUNTER_ADDR[k] == address) counter = k;
     if (counter == NONE) what = $sformatf("0x%02h", address);
     else what = counter_name[counter];
-    if (opcode == OP_WRITE) what = {what, " clear"};
+    if (opcode == OP_WRITE && counter == NONE) what = {what, " write"};
+    else if (opcode == OP_WRITE) what = {what, " clear"};
     else what = {what, " read"};
     if (exact && st_ready_percent < 100) error("exact check asked for with st_ready not held high");
     tag = tag + 8'd1;
@@ -539,6 +562,8 @@
 
     // Check the fields
     expected_status = ending == END_ERROR ? ST_ERROR : ending == END_CUT ? ST_CUT : ST_OK;
+    if (expected_status == ST_OK && opcode == OP_WRITE && address == ADDR_FAILED_BANK && bank_marked)
+      expected_status = ST_REFUSED;
     if (ack_status != expected_status)
       error($sformatf("%s: status %s (expected %s)", what, status_name[ack_status], status_name[expected_status]));
     if (word[57:50] != tag) error($sformatf("%s: tag 0x%02h, expected 0x%02h", what, word[57:50], tag));
@@ -546,8 +571,13 @@
     if (word[41:34] != address) error($sformatf("%s: address 0x%02h, expected 0x%02h", what, word[41:34], address));
     if (word[33:32] != 2'd0) error($sformatf("%s: unlisted bits 33:32 are %0d", what, word[33:32]));
 
-    // Check the value
+    // Mark a bank, then check the value
+    if (expected_status == ST_OK && opcode == OP_WRITE && address == ADDR_FAILED_BANK && value[3]) begin
+      bank_marked = 1;
+      marked_bank = value[2:0];
+    end
     if (expected_status != ST_OK) expected_value = 0;
+    else if (address == ADDR_FAILED_BANK) expected_value = bank_marked ? {28'd0, 1'b1, marked_bank} : 0;
     else if (counter == NONE) expected_value = DESIGN_ID;
     else if (counter == FRAMES) expected_value = saturate(frames_model + 1);
     else expected_value = model_before(counter, clearing_edge);
@@ -1025,6 +1055,50 @@
   endtask
 
   // ---------------------------------------------------------------------------
+  // FAILED_BANK: while a bank is marked, every write is refused and changes nothing
+
+  task automatic failed_bank_write(bit [31:0] value, bit [3:0] status);
+    int acts = fail_acts;
+    access(OP_WRITE, ADDR_FAILED_BANK, END_NORMAL, 1, 0, 1, value);
+    progress($sformatf("write 0x%08h: status %s, value 0x%08h", value, status_name[ack_status], ack_value));
+    if (ack_status != status)
+      error($sformatf("FAILED_BANK write 0x%08h: status %s, expected %s", value, status_name[ack_status],
+                      status_name[status]));
+    if (status != ST_OK && fail_acts != acts) error($sformatf("FAILED_BANK write 0x%08h was refused and still acted", value));
+  endtask
+
+  task automatic test_failed_bank();
+    bit [31:0] value;
+    test_name = "failed bank";
+    settle();
+
+    // Write without the valid bit while no bank is marked
+    failed_bank_write(32'h0000_0005, ST_OK);
+    failed_bank_write(32'h0000_0000, ST_OK);
+    if (fail_valid || fail_acts != 0) error("a FAILED_BANK write without the valid bit marked a bank");
+    access(OP_READ, ADDR_FAILED_BANK);
+
+    // Mark bank 6
+    failed_bank_write(32'h0000_000E, ST_OK);
+    if (!fail_valid || fail_bank != 3'd6) error($sformatf("mark of bank 6: fail_valid %b, fail_bank %0d", fail_valid, fail_bank));
+
+    // Write while marked: without the valid bit, with it, and with other bits set
+    failed_bank_write(32'h0000_0003, ST_REFUSED);
+    failed_bank_write(32'h0000_0000, ST_REFUSED);
+    failed_bank_write(32'h0000_0006, ST_REFUSED);
+    failed_bank_write(32'h0000_000A, ST_REFUSED);
+    failed_bank_write(32'hFFFF_FFF7, ST_REFUSED);
+    if (!fail_valid || fail_bank != 3'd6) error($sformatf("refused writes changed the mark: fail_valid %b, fail_bank %0d",
+                                                          fail_valid, fail_bank));
+
+    // Read every register afterwards
+    access(OP_READ, ADDR_FAILED_BANK);
+    access(OP_READ, ADDR_ID);
+    for (int k = 0; k < COUNTERS; k++) read_counter(k, value);
+    progress($sformatf("fail_bank %0d, %0d mark acted, every register read again", fail_bank, fail_acts));
+  endtask
+
+  // ---------------------------------------------------------------------------
   // A core reset cuts a clear and clears every counter
 
   task automatic start_reset();
@@ -1042,6 +1116,7 @@
     monitor_on = 1;
     for (int k = 0; k < 4; k++) anchor(k, edge_count - 1, 0);
     frames_model = 0;
+    bank_marked = 0;
   endtask
 
   task automatic test_core_reset();
@@ -1072,6 +1147,10 @@
       expect_value($sformatf("%s after the reset", counter_name[k]), value, k == FRAMES ? 5 : 0);
     end
     progress("no acknowledgement for the cut clear, every counter 0 after the reset");
+    access(OP_READ, ADDR_FAILED_BANK);
+    expect_value("FAILED_BANK after the reset", ack_value, 0);
+    if (fail_valid) error("fail_valid still high after the core reset");
+    progress($sformatf("FAILED_BANK reads 0x%08h after the reset", ack_value));
   endtask
 
   // ---------------------------------------------------------------------------
@@ -1100,6 +1179,7 @@
     test_drop_order();
     start_edge = edge_count;
     test_random();
+    test_failed_bank();
     test_core_reset();
 
     test_name = "end";
