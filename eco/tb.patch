--- a/tb/ibw_model_pkg.sv
+++ b/tb/ibw_model_pkg.sv
@@ -8,7 +8,7 @@
   localparam int RD_LATENCY = 9;
   localparam int DATA_PAGES = 7;
   localparam int LATE_LIMIT = 200;
-  localparam logic [31:0] ID_VALUE = 32'h1B57_0100;
+  localparam logic [31:0] ID_VALUE = 32'h1B57_0102;
   localparam logic [31:0] INJECT_MASK = 32'h803F_FFFF;
 
   localparam logic [7:0] REG_ID = 8'h00;
@@ -21,6 +21,11 @@
   localparam logic [7:0] REG_CNT_DROPPED = 8'h13;
   localparam logic [7:0] REG_CNT_CTRL = 8'h14;
 
+  // Latency from the sampled beat to the counting edge, and the acknowledgement's edge to the clearing edge
+  localparam int ECC_COUNT_DELAY = 3;
+  localparam int REBUILT_COUNT_DELAY = 2;
+  localparam int ACK_DELAY = 3;
+
   localparam int ST_OK = 0;
   localparam int ST_ERROR = 1;
   localparam int ST_CUT = 2;
@@ -48,6 +53,10 @@
     bit [7:0] tag;
     bit [31:0] value;
     bit check_value;
+    bit timed;
+    bit bounded;
+    int end_cycle = -1;
+    int offered_rx_cycle = -1;
 
     int force_lane = -1;
     int acc_bank = -1;
@@ -192,6 +201,22 @@
     bit [3:0] rebuilt_skip[4];
   endclass
 
+  // Counting edges of one counter
+  // Each counter keeps its own object, because Verilator 5.046 lost pushes to a queue in an array of queues.
+  class event_log;
+    int edges[$];
+
+    function void add(int edge_cycle);
+      edges.push_back(edge_cycle);
+    endfunction
+
+    function longint count_before(int edge_cycle);
+      longint n = edges.size();
+      for (int i = edges.size() - 1; i >= 0 && edges[i] >= edge_cycle; i--) n--;
+      return n;
+    endfunction
+  endclass
+
   class ibw_model;
     real period_ns = 1.0;
     int errors;
@@ -238,6 +263,16 @@
     longint cnt_dropped;
     longint cnt_ctrl;
 
+    // Counter clears
+    longint cleared[5];
+    event_log events[3];
+    int acc_mode;
+    bit status_exact;
+    int offset_seen[3][16];
+    int clears_exact;
+    int clears_bounded;
+    int clears[5];
+
     // reads
     ibw_read_exp rq[$];
     int last_launch;
@@ -309,6 +344,9 @@
       cnt_rebuilt = 0;
       cnt_dropped = 0;
       cnt_ctrl = 0;
+      foreach (cleared[i]) cleared[i] = 0;
+      foreach (events[i]) events[i] = new();
+      acc_mode = 0;
       last_launch = -1000;
       last_release_cycle = -1000;
       releases_since_read = 0;
@@ -371,11 +409,8 @@
         REG_FAILED_BANK: return fail_valid ? {28'd0, 1'b1, fail_bank} : 32'd0;
         REG_STRIPE_IDLE: return {16'd0, stripe_idle};
         REG_ERR_INJECT: return err_inject;
-        REG_CNT_CORRECTED: return sat32(cnt_corrected);
-        REG_CNT_UNCORRECTABLE: return sat32(cnt_uncorrectable);
-        REG_CNT_REBUILT: return sat32(cnt_rebuilt);
-        REG_CNT_DROPPED: return sat32(cnt_dropped);
-        REG_CNT_CTRL: return sat32(cnt_ctrl);
+        REG_CNT_CORRECTED, REG_CNT_UNCORRECTABLE, REG_CNT_REBUILT, REG_CNT_DROPPED, REG_CNT_CTRL:
+          return sat32(counter_total(address) - cleared[address - REG_CNT_CORRECTED]);
         default: return 32'd0;
       endcase
     endfunction
@@ -392,7 +427,73 @@
     endfunction
 
     function bit writable(bit [7:0] address);
-      return address inside {REG_FAILED_BANK, REG_STRIPE_IDLE, REG_ERR_INJECT};
+      return address inside {REG_FAILED_BANK, REG_STRIPE_IDLE, REG_ERR_INJECT} || is_counter(address);
+    endfunction
+
+    function bit is_counter(bit [7:0] address);
+      return address inside {REG_CNT_CORRECTED, REG_CNT_UNCORRECTABLE, REG_CNT_REBUILT, REG_CNT_DROPPED, REG_CNT_CTRL};
+    endfunction
+
+    // Events counted since the core reset
+    function longint counter_total(bit [7:0] address);
+      case (address)
+        REG_CNT_CORRECTED: return cnt_corrected;
+        REG_CNT_UNCORRECTABLE: return cnt_uncorrectable;
+        REG_CNT_REBUILT: return cnt_rebuilt;
+        REG_CNT_DROPPED: return cnt_dropped;
+        default: return cnt_ctrl;
+      endcase
+    endfunction
+
+    function void count_event(int kind, int cycle);
+      events[kind].add(cycle + (kind == 2 ? REBUILT_COUNT_DELAY : ECC_COUNT_DELAY));
+    endfunction
+
+    // A counter's value in an acknowledgement, against the events around the frame. The sums of earlier
+    // clears are cumulative, so each clear takes every rd_ event counted before its clearing edge.
+    // Accumulator errors have no edge that the ports show: they may fall on either side unless the test
+    // has let their stripes flush (acc_mode 2), and while they are in flight (acc_mode 1) the model may
+    // predict them after the design has counted them.
+    function void counter_value(ibw_packet p, bit [31:0] value, int cycle, bit clear, string where);
+      int index = p.addr - REG_CNT_CORRECTED;
+      longint total = counter_total(p.addr);
+      longint sum = cleared[index] + value;
+      longint low;
+      longint high;
+      longint unknown;
+      bit exact = clear && status_exact;
+      if (p.timed && !status_exact)
+        error($sformatf("%s: the test needs the acknowledgement at the second edge after the clear, and it was not", where));
+      if (index >= 3) begin
+        if (value != sat32(total - cleared[index]))
+          error($sformatf("%s: value %0d, expected %0d", where, value, total - cleared[index]));
+        if (clear) cleared[index] = total;
+        return;
+      end
+
+      // Bound the clearing edge
+      unknown = total - events[index].edges.size();
+      high = events[index].count_before(clear ? cycle - ACK_DELAY : cycle);
+      low = exact ? high : events[index].count_before(p.end_cycle);
+      if (acc_mode == 2) low += unknown;
+      if (acc_mode != 1) high += unknown;
+      if (sum < low || acc_mode != 1 && sum > high) begin
+        string seen = "";
+        for (int i = events[index].edges.size() - 1; i >= 0 && events[index].edges[i] > cycle - 24; i--)
+          seen = {seen, $sformatf(" %0d", cycle - events[index].edges[i] + (index == 2 ? REBUILT_COUNT_DELAY : ECC_COUNT_DELAY))};
+        error($sformatf("%s: value %0d makes %0d counted since the core reset, expected %0d to %0d (%s, %0d events of unknown edge; events seen this many cycles before:%s)",
+                        where, value, sum, low, high, exact ? "exact timing" : "bounds", unknown, seen));
+      end
+      if (exact) begin
+        clears_exact++;
+        for (int i = events[index].edges.size() - 1; i >= 0 && events[index].edges[i] > cycle - 24; i--) begin
+          int offset = cycle - events[index].edges[i] + (index == 2 ? REBUILT_COUNT_DELAY : ECC_COUNT_DELAY);
+          if (offset >= 0 && offset < 16) offset_seen[index][offset]++;
+        end
+      end else if (clear) begin
+        clears_bounded++;
+      end
+      if (clear) cleared[index] = sum;
     endfunction
 
     // Whether a read value can be predicted whatever the traffic around it
@@ -431,7 +532,7 @@
       case (word[63:62])
         2'd0: page_report(p, word);
         2'd1: drop_report(p, word);
-        default: ack_word(p, word);
+        default: ack_word(p, word, cycle);
       endcase
     endfunction
 
@@ -513,10 +614,11 @@
       void'(expect_q.pop_front());
     endfunction
 
-    function void ack_word(ibw_packet p, bit [63:0] word);
+    function void ack_word(ibw_packet p, bit [63:0] word, int cycle);
       int status = word[61:58];
       int expect_status;
       bit [31:0] expect_value = 0;
+      bit clear = 0;
       string where = $sformatf("acknowledgement of %s (opcode %0d, address %h)", p.name(), p.opcode, p.addr);
 
       if (word[63:62] != 2'd2) error($sformatf("%s has kind %0d", where, word[63:62]));
@@ -543,6 +645,9 @@
       end else if (p.opcode == 8'd1) begin
         if (!writable(p.addr)) begin
           expect_status = ST_BAD_ADDR;
+        end else if (is_counter(p.addr)) begin
+          expect_status = ST_OK;
+          clear = 1;
         end else if (p.addr == REG_FAILED_BANK) begin
           if (p.value[3] && fail_valid) begin
             expect_status = ST_REFUSED;
@@ -571,8 +676,19 @@
         error($sformatf("%s: status %0d, expected %0d", where, status, expect_status));
         return;
       end
-      if (expect_status == ST_OK && p.opcode == 8'd2 && p.addr == REG_CNT_CORRECTED) counted_corrected = word[31:0];
-      if (expect_status == ST_OK && p.opcode == 8'd2 && p.addr == REG_CNT_UNCORRECTABLE) counted_uncorrectable = word[31:0];
+      if (clear) begin
+        counter_value(p, word[31:0], cycle, 1, where);
+        if (p.addr == REG_CNT_CORRECTED) counted_corrected = cleared[0];
+        if (p.addr == REG_CNT_UNCORRECTABLE) counted_uncorrectable = cleared[1];
+        clears[p.addr - REG_CNT_CORRECTED]++;
+        return;
+      end
+      if (p.bounded && expect_status == ST_OK && p.opcode == 8'd2 && is_counter(p.addr)) begin
+        counter_value(p, word[31:0], cycle, 0, where);
+        return;
+      end
+      if (expect_status == ST_OK && p.opcode == 8'd2 && p.addr == REG_CNT_CORRECTED) counted_corrected = cleared[0] + word[31:0];
+      if (expect_status == ST_OK && p.opcode == 8'd2 && p.addr == REG_CNT_UNCORRECTABLE) counted_uncorrectable = cleared[1] + word[31:0];
       if (expect_status != ST_OK || p.opcode != 8'd2 || value_checked(p)) begin
         if (word[31:0] != expect_value)
           error($sformatf("%s: value %h, expected %h", where, word[31:0], expect_value));
@@ -884,14 +1000,20 @@
           break;
         end
       end
-      if (err) cnt_uncorrectable++;
-      else if (expect_corr) cnt_corrected++;
+      if (err) begin
+        cnt_uncorrectable++;
+        count_event(1, cycle);
+      end else if (expect_corr) begin
+        cnt_corrected++;
+        count_event(0, cycle);
+      end
 
       e.seen++;
       if (e.seen == e.beats) begin
         void'(rq.pop_front());
         if (e.got_rebuilt) begin
           cnt_rebuilt++;
+          count_event(2, cycle);
           rebuilt_reads++;
         end
       end
--- a/tb/ibw_tb.sv
+++ b/tb/ibw_tb.sv
@@ -119,6 +119,7 @@
   int tr_fixed_len;
   int tr_err_pct = 3;
   int tr_ctrl_pct = 0;
+  int tr_clear_pct = 0;
   int tr_next_sub;
   int frame_tags;
 
@@ -193,6 +194,8 @@
   bit mac_marker_due;
   int rx_accepts;
   ibw_packet last_marker;
+  ibw_packet marker_frame;
+  bit marker_is_frame;
 
   function automatic bit mac_busy();
     return beat_pending || bus_open || mac_q.size() > 0;
@@ -219,6 +222,7 @@
       beat_cont.beat_ns.push_back(now);
       if (has_end) begin
         beat_cont.eop_sent = 1;
+        beat_cont.end_cycle = cyc;
         if (beat_cont.ctrl) model.frame_end_sent(beat_cont);
       end
     end
@@ -312,6 +316,7 @@
         bus_cur = next;
         bus_open = 1;
         beat_start = next;
+        next.offered_rx_cycle = rx_cyc;
         has_start = 1;
         any = 1;
         if (next.gap_after_beat == 0) mac_gap = next.gap_cycles;
@@ -346,7 +351,9 @@
       end
       if (mac_marker_due) begin
         mac_marker_due = 0;
-        last_marker = new(64, 5'd31);
+        if (marker_is_frame) last_marker = marker_frame;
+        else last_marker = new(64, 5'd31);
+        marker_is_frame = 0;
         mac_q.push_front(last_marker);
       end
       if (beat_pending) continue;
@@ -395,12 +402,36 @@
     return make_frame(8'd2, address, $urandom, urange(64, 160));
   endfunction
 
+  // Read or clear of one counter, its value held to the events around it
+  function automatic ibw_packet random_counter_frame();
+    ibw_packet p = make_frame(urange(1, 2), 8'(REG_CNT_CORRECTED + urange(0, 4)), $urandom, urange(64, 160));
+    p.bounded = 1;
+    return p;
+  endfunction
+
+  // Clear each counter in turn every so many cycles, whatever the traffic
+  int clear_every;
+
+  task automatic clear_loop();
+    int next_counter;
+    forever begin
+      clocks(clear_every > 0 ? clear_every : 100);
+      if (clear_every > 0 && rst_core_n) begin
+        ibw_packet p = make_frame(8'd1, 8'(REG_CNT_CORRECTED + next_counter), $urandom);
+        mac_q.push_back(p);
+        next_counter = (next_counter + 1) % 5;
+      end
+    end
+  endtask
+
   task automatic traffic_loop();
     forever begin
       @(posedge clk_rx);
       if (!tr_on || mac_q.size() >= 4) continue;
       if (tr_ctrl_pct > 0 && chance(tr_ctrl_pct)) begin
         mac_q.push_back(random_read_frame());
+      end else if (tr_clear_pct > 0 && chance(tr_clear_pct)) begin
+        mac_q.push_back(random_counter_frame());
       end else begin
         int subport;
         if (tr_round_robin) begin
@@ -418,14 +449,22 @@
   // Status monitor
 
   int last_status_cycle;
+  int st_ready_run;
+  bit st_valid_before;
 
+  // A word is taken at its earliest edge when st_valid was low at the edge before and st_ready
+  // has been high for four edges
   task automatic status_loop();
     forever begin
       @(posedge clk_core);
+      if (st_ready === 1'b1) st_ready_run++;
+      else st_ready_run = 0;
       if (running && rst_core_n && st_valid && st_ready) begin
+        model.status_exact = st_ready_run >= 4 && !st_valid_before;
         model.status_word(st_data, cyc);
         last_status_cycle = cyc;
       end
+      st_valid_before = st_valid === 1'b1;
       st_ready <= #(drive_ns) chance(st_ready_pct);
     end
   endtask
@@ -793,6 +832,7 @@
     tr_fixed_len = 0;
     tr_err_pct = 3;
     tr_ctrl_pct = 0;
+    tr_clear_pct = 0;
   endfunction
 
   function automatic void release_held();
@@ -989,10 +1029,12 @@
     tr_small_pct = 60;
     tr_err_pct = 5;
     tr_ctrl_pct = 2;
+    tr_clear_pct = 5;
+    clear_every = 300;
     model.strict_close = 1;
     model.strict_timing = 1;
     model.drops_allowed = 1;
-    progress("mixed sizes on 12 subports");
+    progress("mixed sizes on 12 subports, with counters read and cleared");
     tr_on = 1;
     clocks(4000);
     progress($sformatf("holding the pages of bank %0d", bank));
@@ -1016,7 +1058,9 @@
     foreach (injected[i]) held.push_back(injected[i]);
     fail_and_rebuild_held(bank);
     clocks(2500);
+    clear_every = 0;
     check_counters();
+    clear_figures();
   endtask
 
   // The failure has taken effect: read the held pages of the bank, rebuilt
@@ -1099,6 +1143,8 @@
     poison_slots(5);
     slot_reuse_under_flush(1, 0);
     slot_reuse_under_flush(1, 12);
+    clear_offsets();
+    clear_accumulator();
   endtask
 
   // A slot stays in use until the last flush read of its stripe, even when the flush waits behind reads.
@@ -1326,6 +1372,7 @@
     bit [31:0] value;
     int pages0;
     int start;
+    int drop_clears = 0;
     default_settings();
     tr_subports = 12;
     tr_max_len = 1500;
@@ -1339,8 +1386,15 @@
     pages0 = model.pages_reported;
     tr_on = 1;
     start = cyc;
-    while (model.drops_seen < 8 && cyc - start < 40000) clocks(100);
+    while ((model.drops_seen < 8 || drop_clears < 6) && cyc - start < 40000) begin
+      clocks(100);
+      if (model.drops_seen > 0 && drop_clears < 6) begin
+        mac_q.push_back(make_frame(8'd1, drop_clears % 3 ? REG_CNT_DROPPED : REG_CNT_CTRL, $urandom));
+        drop_clears++;
+      end
+    end
     progress($sformatf("%0d pages stored before the first drop, %0d drops", model.first_drop_pages - pages0, model.drops_seen));
+    clear_figures();
     if (model.drops_seen == 0) model.error("the buffer never filled");
     else if (model.first_drop_pages - pages0 < 352)
       model.error($sformatf("only %0d data pages stored before the first drop", model.first_drop_pages - pages0));
@@ -1398,6 +1452,7 @@
     ibw_packet p;
     ibw_packet frames[$];
     ibw_page page;
+    bit found;
     default_settings();
     model.strict_close = 1;
     model.strict_timing = 1;
@@ -1413,17 +1468,13 @@
     reg_read(REG_CNT_DROPPED, value);
     reg_read(REG_CNT_CTRL, value);
 
-    progress("unlisted addresses, read-only registers and bad opcodes");
+    progress("unlisted addresses, a write to ID and bad opcodes");
     reg_read(8'h04, value);
     reg_read(8'h0F, value);
     reg_read(8'h15, value);
     reg_read(8'hFF, value);
     reg_write(REG_ID, 32'h1234_5678);
-    reg_write(REG_CNT_CORRECTED, 32'h1);
-    reg_write(REG_CNT_UNCORRECTABLE, 32'h1);
-    reg_write(REG_CNT_REBUILT, 32'h1);
-    reg_write(REG_CNT_DROPPED, 32'h1);
-    reg_write(REG_CNT_CTRL, 32'h1);
+    reg_write(REG_ID, 32'h1B57_0102);
     reg_write(8'h05, 32'h1);
     reg_write(8'h20, 32'h1);
     ctrl_op(8'd0, REG_STRIPE_IDLE, 32'h5, ack);
@@ -1434,6 +1485,28 @@
     reg_read(REG_STRIPE_IDLE, value);
     reg_read(REG_FAILED_BANK, value);
 
+    progress("counter writes read and clear, whatever their value");
+    reg_write(REG_CNT_CORRECTED, 32'h1);
+    reg_write(REG_CNT_UNCORRECTABLE, 32'h0);
+    reg_write(REG_CNT_REBUILT, 32'hFFFF_FFFF);
+    reg_write(REG_CNT_DROPPED, $urandom);
+    ctrl_op(8'd1, REG_CNT_CTRL, $urandom, ack);
+    progress($sformatf("CNT_CTRL cleared with %0d frames counted, its own included", ack[31:0]));
+    reg_read(REG_CNT_CTRL, value);
+    progress($sformatf("CNT_CTRL reads %0d right after its clear", value));
+
+    // Clear CNT_CTRL back to back
+    mac_pack_pct = 100;
+    mac_gap_pct = 0;
+    for (int i = 0; i < 8; i++) begin
+      frames.push_back(make_frame(8'(i % 3 == 1 ? 2 : 1), REG_CNT_CTRL, $urandom, urange(64, 90)));
+      mac_q.push_back(frames[i]);
+    end
+    foreach (frames[i]) wait_done(frames[i]);
+    frames.delete();
+    mac_pack_pct = 60;
+    mac_gap_pct = 10;
+
     progress("writable registers");
     reg_write(REG_STRIPE_IDLE, 32'hFFFF_0123);
     reg_write(REG_STRIPE_IDLE, 32'h0);
@@ -1484,9 +1557,11 @@
     quiesce();
 
     progress("frames and a packet cut by an rx reset");
-    for (int i = 0; i < 3; i++) begin
+    for (int i = 0; i < 5; i++) begin
       ibw_packet victim = i == 1 ? make_packet(4, 9600) : make_frame(8'd1, REG_STRIPE_IDLE, 32'd77, 9600);
       if (i == 2) victim = make_frame(8'd2, REG_ID, 0, 9600);
+      if (i == 3) victim = make_frame(8'd1, REG_CNT_DROPPED, $urandom, 9600);
+      if (i == 4) victim = make_frame(8'd1, REG_CNT_CTRL, $urandom, 9600);
       mac_q.push_back(victim);
       while (victim.beat_ns.size() < 60) @(posedge clk_rx);
       #(off_edges(0.2 + 0.3 * i));
@@ -1503,6 +1578,38 @@
     rx_reset_pulse(reset_min_ns);
     settle_rx_reset();
     reg_read(REG_STRIPE_IDLE, value);
+    p = make_frame(8'd1, REG_CNT_CTRL, $urandom, 64);
+    mac_q.push_back(p);
+    while (p.beat_ns.size() < 1) @(posedge clk_rx);
+    #(off_edges(1.5));
+    rx_reset_pulse(reset_min_ns);
+    settle_rx_reset();
+    reg_read(REG_CNT_CTRL, value);
+
+    progress("clears that end with rx_error change nothing");
+    hold_mask = 8'hFF;
+    inject_memory(0, 1, 9, -1, 2, 200, page, found);
+    if (found) begin
+      take_page(page);
+      issue(page, OP_READ_RELEASE);
+    end
+    inject_memory(4, 2, 3, 70, 2, 200, page, found);
+    if (found) begin
+      take_page(page);
+      issue(page, OP_READ_RELEASE);
+    end
+    hold_mask = 0;
+    release_held();
+    wait_reads();
+    for (int i = 0; i < 5; i++) ctrl_op(8'd1, 8'(REG_CNT_CORRECTED + i), $urandom, ack, 1, urange(64, 200), 1);
+    check_counters();
+
+    progress("clears of every counter after traffic");
+    for (int i = 0; i < 5; i++) begin
+      ctrl_op(8'd1, 8'(REG_CNT_CORRECTED + i), $urandom, ack);
+      progress($sformatf("counter %h cleared at %0d", REG_CNT_CORRECTED + i, ack[31:0]));
+    end
+    check_counters();
 
     progress("STRIPE_IDLE values, 0 included");
     hold_mask = 8'hFF;
@@ -1629,6 +1736,230 @@
       progress($sformatf("STRIPE_IDLE %0d, gap %0d: rows %0d and %0d", model.stripe_idle, gap, a.row, b.row));
   endtask
 
+  // ---------------------------------------------------------------------------
+  // Counter clears
+
+  task automatic counter_clear(bit [7:0] address, output bit [31:0] value, input bit timed = 0);
+    ibw_packet p = make_frame(8'd1, address, $urandom, urange(64, 96));
+    p.timed = timed;
+    mac_q.push_back(p);
+    wait_done(p);
+    value = p.ack[31:0];
+  endtask
+
+  // Check offset coverage
+  function automatic void offsets_met(int kind, int first, int last, string what);
+    string line = "";
+    int missing = 0;
+    for (int d = first; d <= last; d++) begin
+      line = {line, $sformatf(" %0d:%0d", d, model.offset_seen[kind][d])};
+      if (model.offset_seen[kind][d] == 0) missing++;
+    end
+    progress($sformatf("%s beats met by exact clears, by cycles before the acknowledgement:%s", what, line));
+    if (missing > 0) model.error($sformatf("%s: %0d offsets around the clear were never met", what, missing));
+  endfunction
+
+  function automatic void clear_figures();
+    progress($sformatf("clears: %0d corrected, %0d uncorrectable, %0d rebuilt, %0d dropped, %0d frames; %0d exact, %0d held to bounds",
+                       model.clears[0], model.clears[1], model.clears[2], model.clears[3], model.clears[4],
+                       model.clears_exact, model.clears_bounded));
+  endfunction
+
+  // Clears of the rd_ counters while reads return counted beats back to back. Each acknowledgement
+  // comes at its earliest edge, so every beat lies on the side of the clear that its offset gives.
+  task automatic clear_offsets();
+    ibw_page corrected;
+    ibw_page uncorrectable;
+    ibw_page rebuilt;
+    ibw_page pages[$];
+    bit tight[$];
+    bit found_corrected;
+    bit found_uncorrectable;
+    bit [31:0] value;
+    bit [7:0] address;
+    int fail = -1;
+    clean_core_reset();
+    progress("clears of the ECC counters while corrected and uncorrectable beats are read");
+    default_settings();
+    rd_auto = 0;
+    hold_mask = 8'hFF;
+    mac_gap_pct = 0;
+    st_ready_pct = 100;
+    inject_memory(1, 0, 7, -1, 3, 64, corrected, found_corrected);
+    inject_memory(2, 3, 12, 50, 3, 64, uncorrectable, found_uncorrectable);
+    if (!found_corrected || !found_uncorrectable) return;
+
+    // Clear at random phases
+    pages.push_back(corrected);
+    pages.push_back(uncorrectable);
+    tight = '{0, 0};
+    stream_set(pages, tight);
+    stream_on = 1;
+    clocks(20);
+    for (int trial = 0; trial < 32; trial++) begin
+      clocks(urange(0, 7));
+      counter_clear(trial % 2 ? REG_CNT_UNCORRECTABLE : REG_CNT_CORRECTED, value, 1);
+    end
+    offsets_met(0, 3, 10, "corrected");
+    offsets_met(1, 3, 10, "uncorrectable");
+    stream_on = 0;
+    wait_reads();
+
+    // Put a page in every bank
+    for (int i = 0; i < 14; i++) mac_q.push_back(make_packet(4, 64));
+    quiesce();
+    foreach (held[i]) begin
+      if (fail < 0 && held[i].pkt.subport == 4 && held[i].bank != corrected.bank && held[i].bank != uncorrectable.bank) begin
+        fail = held[i].bank;
+        rebuilt = held[i];
+      end
+    end
+    if (fail < 0) begin
+      model.error("no page of subport 4 outside the banks of the injected pages");
+      return;
+    end
+    progress($sformatf("clears of the counters while pages of failed bank %0d are rebuilt back to back", fail));
+    reg_write(REG_FAILED_BANK, 32'h8 | fail);
+    pages = '{rebuilt, corrected, rebuilt, uncorrectable};
+    tight = '{0, 0, 0, 0};
+    stream_set(pages, tight);
+    stream_on = 1;
+    clocks(20);
+    for (int trial = 0; trial < 36; trial++) begin
+      clocks(urange(0, 7));
+      case (trial % 4)
+        0, 2: address = REG_CNT_REBUILT;
+        1: address = REG_CNT_CORRECTED;
+        default: address = REG_CNT_UNCORRECTABLE;
+      endcase
+      counter_clear(address, value, 1);
+    end
+    offsets_met(2, 2, 9, "rebuilt");
+    stream_on = 0;
+    wait_reads();
+    hold_mask = 0;
+    release_held();
+    rd_auto = 1;
+    check_counters();
+    clear_figures();
+  endtask
+
+  // Clears of the ECC counters while the updates and the flush of a stripe read an accumulator word
+  // with an error. The order is free for those reads, so the sum is what is held. Stripes flushed
+  // before a clear are in its value, and a stripe opened after it is not.
+  task automatic clear_accumulator();
+    ibw_packet p;
+    ibw_packet frame;
+    bit [31:0] value;
+    int parity;
+    clean_core_reset();
+    progress("clears of the ECC counters while accumulator words with errors are read");
+    default_settings();
+    rd_auto = 0;
+    hold_mask = 8'hFF;
+    mac_gap_pct = 0;
+    mac_pack_pct = 100;
+    st_ready_pct = 100;
+    reg_write(REG_STRIPE_IDLE, 0);
+
+    // Subport 12 fills one stripe at a time, whose parity bank follows its rotation from the core reset.
+    // A double error lands on the stripe's first update and is read by every later one and the flush.
+    // The clear goes behind page 1 to 7 in turn, and the last stripe takes a single error on its
+    // seventh page, which only the flush reads.
+    for (int stripe = 0; stripe < 8; stripe++) begin
+      int start_count = model.acc_injections;
+      bit single = stripe == 7;
+      parity = (12 + stripe) % 8;
+      model.acc_mode = 1;
+      if (!single) reg_write(REG_ERR_INJECT, double_error(parity, stripe));
+      for (int page = 0; page < 7; page++) begin
+        if (single && page == 6) begin
+          wait_done(p);
+          reg_write(REG_ERR_INJECT, 32'h8000_2020 | parity | 2 << 3 | 33 << 6);
+        end
+        p = make_packet(12, 128);
+        if (single && page == 6) p.acc_bank = parity;
+        mac_q.push_back(p);
+        if (page == (single ? 6 : stripe)) begin
+          frame = make_frame(8'd1, single ? REG_CNT_CORRECTED : REG_CNT_UNCORRECTABLE, $urandom);
+          mac_q.push_back(frame);
+        end
+      end
+      wait_done(p);
+      wait_done(frame);
+      if (model.acc_injections == start_count)
+        model.error($sformatf("accumulator injection into bank %0d did not land in the stripe of subport 12", parity));
+    end
+    quiesce();
+
+    progress("clears after the stripes have flushed, and before a stripe opens");
+    model.acc_mode = 2;
+    counter_clear(REG_CNT_CORRECTED, value);
+    counter_clear(REG_CNT_UNCORRECTABLE, value);
+    model.acc_mode = 0;
+    parity = (12 + 8) % 8;
+    reg_write(REG_ERR_INJECT, double_error(parity, 5));
+    counter_clear(REG_CNT_UNCORRECTABLE, value);
+    for (int page = 0; page < 7; page++) mac_q.push_back(make_packet(12, 128));
+    quiesce();
+    model.acc_mode = 2;
+    counter_clear(REG_CNT_UNCORRECTABLE, value);
+    progress($sformatf("the poisoned stripe opened after the clear counted %0d uncorrectable reads", value));
+    model.acc_mode = 0;
+    hold_mask = 0;
+    release_held();
+    rd_auto = 1;
+    check_counters();
+    clear_figures();
+  endtask
+
+  // A clear offered at the first clk_rx edge after a reset ends is taken when rx_ready rises
+  task automatic clear_after_reset(int kind, bit [7:0] address);
+    ibw_packet frame = make_frame(8'd1, address, $urandom);
+    int release_edge;
+    int taken_edge;
+    string which = kind == 0 ? "rx reset" : kind == 1 ? "core reset" : "both resets";
+    tr_on = 0;
+    quiesce(20);
+    #(off_edges(0.4));
+    if (kind != 1) begin
+      marker_frame = frame;
+      marker_is_frame = 1;
+    end
+    case (kind)
+      0: rx_reset_pulse(reset_min_ns);
+      1: core_reset_pulse(reset_min_ns);
+      default: fork
+        core_reset_pulse(reset_min_ns);
+        rx_reset_pulse(reset_min_ns);
+      join
+    endcase
+    release_edge = rx_cyc;
+    if (kind == 1) mac_q.push_back(frame);
+    while (frame.beat_ns.size() == 0 && rx_cyc - release_edge < 1000) @(posedge clk_rx);
+    taken_edge = rx_cyc;
+    wait_done(frame);
+    if (frame.offered_rx_cycle != release_edge)
+      model.error($sformatf("the clear after the %s was offered at clk_rx edge %0d, not at the first edge %0d after it",
+                            which, frame.offered_rx_cycle, release_edge));
+    progress($sformatf("clear of counter %h offered at the first clk_rx edge after the %s, taken about %0d edges later, value %0d",
+                       address, which, taken_edge - release_edge, frame.ack[31:0]));
+  endtask
+
+  // A clear cut by a core reset gets no acknowledgement, and every counter starts again from 0
+  task automatic clear_cut_by_core_reset();
+    ibw_packet victim = make_frame(8'd1, REG_CNT_CTRL, $urandom, 9600);
+    progress("a clear cut by a core reset");
+    tr_on = 0;
+    quiesce(20);
+    mac_q.push_back(victim);
+    while (victim.beat_ns.size() < 60) @(posedge clk_rx);
+    #(off_edges(0.7));
+    core_reset_pulse(reset_min_ns);
+    if (!victim.lost) model.error($sformatf("%s was not cut by the core reset", victim.name()));
+    check_counters();
+  endtask
+
   // Resets in mid-traffic (kind 0 rx alone, 1 core alone, 2 both)
   task automatic test_resets(int kind);
     int reps = kind == 1 ? 10 : 14;
@@ -1660,6 +1991,10 @@
       offset = offset - 12.0 * $floor(offset / 12.0);
       #(off_edges(offset + 0.05));
       progress($sformatf("reset %0d of %0d, %.2f ns after a beat, %0d rows live", rep + 1, reps, offset, model.live_rows()));
+      if (kind == 0 && rep % 3 == 1) begin
+        marker_frame = make_frame(8'd1, rep % 2 ? REG_CNT_DROPPED : REG_CNT_CTRL, $urandom);
+        marker_is_frame = 1;
+      end
       if (kind == 0) begin
         rx_reset_pulse(reset_min_ns);
       end else if (kind == 1) begin
@@ -1697,6 +2032,7 @@
         reg_read(REG_CNT_CTRL, value, 0);
       end else begin
         hold_mask = 0;
+        if (rep % 2 == 0) reg_write(8'(REG_CNT_CORRECTED + rep / 2 % 5), $urandom, 0);
         reg_read(REG_ID, value, 0);
         reg_read(REG_FAILED_BANK, value, 0);
         reg_read(REG_STRIPE_IDLE, value, 0);
@@ -1714,6 +2050,10 @@
       end
     end
     check_counters();
+    for (int i = 0; i < 5; i++) clear_after_reset(kind, 8'(REG_CNT_CORRECTED + (i + kind) % 5));
+    if (kind == 1) clear_cut_by_core_reset();
+    check_counters();
+    clear_figures();
     if (kind == 0) begin
       for (int rep = 0; rep < 4; rep++) rebuild_after_cut(rep);
       check_counters();
@@ -2152,6 +2492,7 @@
       st_ready_pct = urange(40, 100);
       rd_gap_pct = urange(0, 40);
       op_read_release_pct = urange(20, 90);
+      tr_clear_pct = urange(0, 3);
       progress($sformatf("phase %0d: %0d subports, up to %0d bytes, event %0d", phase, tr_subports, tr_max_len, event_kind));
       if (event_kind == 3 && !model.fail_valid) begin
         hold_mask = 8'(1 << urange(0, 7));
@@ -2186,6 +2527,7 @@
       release_held();
     end
     check_counters();
+    clear_figures();
   endtask
 
   // The two stripes written least recently close when a new stripe finds two free contexts. Subport 0
@@ -2428,6 +2770,7 @@
       status_loop();
       reader_loop();
       stream_loop();
+      clear_loop();
     join_none
     start_resets();
     clocks(2);
