// Top-level testbench of the ingress buffer writer
module ibw_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import ibw_model_pkg::*;

  // Run options
  real period_ns = 1.0;
  real rx_period_ns = 1.28;
  real rx_offset_ns;
  real reset_min_ns = 20.5;
  real drive_ns = 0.1;
  string test_name = "workload";
  int seed = 1;
  real time_limit_ns = 400000.0;

  // Ports
  logic clk_core = 0;
  logic clk_rx = 0;
  logic rst_core_n = 0;
  logic rst_rx_n = 0;

  logic rx_valid = 0;
  logic rx_ready;
  logic [255:0] rx_data = '0;
  logic rx_sop = 0;
  logic [1:0] rx_sop_lane = 0;
  logic rx_eop = 0;
  logic [4:0] rx_eop_byte = 0;
  logic [4:0] rx_subport = 0;
  logic rx_ctrl = 0;
  logic rx_error = 0;

  logic rd_req_valid = 0;
  logic rd_req_ready;
  logic [2:0] rd_req_bank = 0;
  logic [5:0] rd_req_row = 0;
  logic [1:0] rd_req_beats = 0;
  logic [1:0] rd_req_op = 0;
  logic rd_data_valid;
  logic [255:0] rd_data;
  logic rd_data_last;
  logic rd_data_err;
  logic rd_data_rebuilt;

  logic st_valid;
  logic st_ready = 0;
  logic [63:0] st_data;

  logic [43:0] scan_out;

  ibw_top dut (
    .clk_core        (clk_core),
    .clk_rx          (clk_rx),
    .rst_core_n      (rst_core_n),
    .rst_rx_n        (rst_rx_n),
    .scan_en         (1'b0),
    .scan_mode       (1'b0),
    .scan_in         (44'd0),
    .scan_out        (scan_out),
    .rx_valid        (rx_valid),
    .rx_ready        (rx_ready),
    .rx_data         (rx_data),
    .rx_sop          (rx_sop),
    .rx_sop_lane     (rx_sop_lane),
    .rx_eop          (rx_eop),
    .rx_eop_byte     (rx_eop_byte),
    .rx_subport      (rx_subport),
    .rx_ctrl         (rx_ctrl),
    .rx_error        (rx_error),
    .rd_req_valid    (rd_req_valid),
    .rd_req_ready    (rd_req_ready),
    .rd_req_bank     (rd_req_bank),
    .rd_req_row      (rd_req_row),
    .rd_req_beats    (rd_req_beats),
    .rd_req_op       (rd_req_op),
    .rd_data_valid   (rd_data_valid),
    .rd_data         (rd_data),
    .rd_data_last    (rd_data_last),
    .rd_data_err     (rd_data_err),
    .rd_data_rebuilt (rd_data_rebuilt),
    .st_valid        (st_valid),
    .st_ready        (st_ready),
    .st_data         (st_data)
  );

  ibw_model model = new();

  int cyc;
  int rx_cyc;
  bit running;

  // Traffic and reader settings, changed by the tests
  int mac_pack_pct = 60;
  int mac_gap_pct = 10;
  int mac_gap_max = 3;
  bit mac_lane_random = 1;
  int st_ready_pct = 85;
  bit rd_auto = 1;
  int rd_gap_pct = 10;
  int rd_gap_max = 3;
  int op_read_release_pct = 60;
  int op_split_pct = 15;
  int op_double_pct = 10;
  int op_release_pct = 8;
  bit [7:0] hold_mask = 0;
  int hold_cap = 1000;
  int hold_rows_below = 0;
  bit hold_first_pages;

  bit tr_on;
  int tr_subports = 8;
  int tr_sub_base = 0;
  bit tr_round_robin;
  int tr_min_len = 64;
  int tr_max_len = 2000;
  int tr_small_pct = 50;
  int tr_fixed_len;
  int tr_err_pct = 3;
  int tr_ctrl_pct = 0;
  int tr_clear_pct = 0;
  int tr_next_sub;
  int frame_tags;

  // Beat rates of the summary, the mean over the whole run unless a test sets them
  int summary_write_rate = -1;
  int summary_read_rate = -1;

  // ---------------------------------------------------------------------------
  // Clocks
  //
  // Inputs change drive_ns after the edge that computes them, because Verilator may
  // commit a process's nonblocking writes at an edge before the design samples them.
  // Processes keep flags beside their object handles: Verilator 5.046 misjudged a
  // handle's test against null after a conditional assignment in the same process.

  task automatic run_clocks();
    fork
      forever #(period_ns / 2.0) clk_core = ~clk_core;
      begin
        #(rx_offset_ns);
        forever #(rx_period_ns / 2.0) clk_rx = ~clk_rx;
      end
    join_none
  endtask

  always @(posedge clk_core) cyc <= cyc + 1;
  always @(posedge clk_rx) rx_cyc <= rx_cyc + 1;

  // Track the largest count of rows with live pages over the last cycles
  int live_rows_max;
  int live_rows_age;
  always @(posedge clk_core) begin
    int rows;
    rows = model.live_rows();
    if (rows >= live_rows_max || live_rows_age > 128) begin
      live_rows_max = rows;
      live_rows_age = 0;
    end else begin
      live_rows_age++;
    end
    model.live_rows_recent = live_rows_max;
  end

  function automatic int urange(int low, int high);
    if (high <= low) return low;
    return low + int'($urandom_range(high - low));
  endfunction

  function automatic bit chance(int percent);
    return int'($urandom_range(99)) < percent;
  endfunction

  // ---------------------------------------------------------------------------
  // MAC driver

  ibw_packet mac_q[$];
  ibw_packet bus_cur;
  bit bus_open;
  int bus_pos;
  bit beat_pending;
  ibw_packet beat_start;
  ibw_packet beat_end;
  ibw_packet beat_cont;
  bit has_start;
  bit has_end;
  bit has_cont;
  int mac_gap;
  bit mac_marker_due;
  int rx_accepts;
  ibw_packet last_marker;
  ibw_packet marker_frame;
  bit marker_is_frame;

  function automatic bit mac_busy();
    return beat_pending || bus_open || mac_q.size() > 0;
  endfunction

  function automatic void mac_abandon();
    if (beat_pending && has_start) begin
      beat_start.beat_ns.delete();
      beat_start.beats_sent = 0;
      mac_q.push_front(beat_start);
    end
    bus_open = 0;
    beat_pending = 0;
    has_start = 0;
    has_end = 0;
    has_cont = 0;
    mac_gap = 0;
  endfunction

  function automatic void mac_taken();
    real now = $realtime;
    rx_accepts++;
    if (has_cont) begin
      beat_cont.beat_ns.push_back(now);
      if (has_end) begin
        beat_cont.eop_sent = 1;
        beat_cont.end_cycle = cyc;
        if (beat_cont.ctrl) model.frame_end_sent(beat_cont);
      end
    end
    if (has_start) begin
      beat_start.beat_ns.push_back(now);
      if (!rst_core_n) beat_start.lost = 1;
      else model.add_packet(beat_start);
    end
    beat_pending = 0;
  endfunction

  task automatic mac_build();
    logic [255:0] data;
    bit sop;
    bit eop;
    int lane;
    int eop_byte;
    int subport;
    bit ctrl;
    bit error;
    bit any;
    int n;
    int lane_min;
    int start_lane;
    bit can;
    bit bus_free;
    ibw_packet next;

    sop = 0;
    eop = 0;
    any = 0;
    lane = urange(0, 3);
    eop_byte = urange(0, 31);
    subport = urange(0, 31);
    ctrl = chance(50);
    error = chance(50);
    for (int i = 0; i < 8; i++) data[32 * i +: 32] = $urandom;
    has_start = 0;
    has_end = 0;
    has_cont = 0;
    bus_free = !bus_open;

    // Continue the packet on the bus
    if (!bus_free) begin
      n = bus_cur.len - bus_pos;
      if (n > 32) n = 32;
      for (int i = 0; i < n; i++) data[8 * i +: 8] = bus_cur.data[bus_pos + i];
      bus_pos += n;
      bus_cur.beats_sent++;
      beat_cont = bus_cur;
      has_cont = 1;
      any = 1;
      if (bus_pos == bus_cur.len) begin
        eop = 1;
        eop_byte = n - 1;
        error = bus_cur.error;
        beat_end = bus_cur;
        has_end = 1;
        bus_open = 0;
        bus_free = 1;
      end else if (bus_cur.gap_after_beat == bus_cur.beats_sent - 1) begin
        mac_gap = bus_cur.gap_cycles;
      end
    end

    // Start the next packet, packed behind the end when it fits
    if (bus_free && mac_q.size() > 0 && mac_gap == 0) begin
      next = mac_q[0];
      lane_min = eop ? eop_byte / 8 + 1 : 0;
      can = lane_min <= 3 && (!eop || chance(mac_pack_pct));
      start_lane = lane_min;
      if (can) begin
        if (next.force_lane >= 0) begin
          start_lane = next.force_lane;
          if (start_lane < lane_min) can = 0;
        end else if (mac_lane_random) begin
          start_lane = urange(lane_min, 3);
        end
      end
      if (can) begin
        n = 32 - 8 * start_lane;
        void'(mac_q.pop_front());
        sop = 1;
        lane = start_lane;
        subport = next.subport;
        ctrl = next.ctrl;
        next.sop_offset = 8 * start_lane;
        next.beats_sent = 1;
        for (int i = 0; i < n; i++) data[8 * (8 * start_lane + i) +: 8] = next.data[i];
        bus_pos = n;
        bus_cur = next;
        bus_open = 1;
        beat_start = next;
        next.offered_rx_cycle = rx_cyc;
        has_start = 1;
        any = 1;
        if (next.gap_after_beat == 0) mac_gap = next.gap_cycles;
      end
    end

    if (any) begin
      beat_pending = 1;
      rx_valid <= #(drive_ns) 1;
      rx_data <= #(drive_ns) data;
      rx_sop <= #(drive_ns) sop;
      rx_sop_lane <= #(drive_ns) 2'(lane);
      rx_eop <= #(drive_ns) eop;
      rx_eop_byte <= #(drive_ns) 5'(eop_byte);
      rx_subport <= #(drive_ns) 5'(subport);
      rx_ctrl <= #(drive_ns) ctrl;
      rx_error <= #(drive_ns) error;
      if (mac_gap == 0 && chance(mac_gap_pct)) mac_gap = urange(1, mac_gap_max);
    end else begin
      rx_valid <= #(drive_ns) 0;
    end
  endtask

  task automatic mac_loop();
    forever begin
      @(posedge clk_rx);
      if (beat_pending && rx_valid && rx_ready) mac_taken();
      if (!rst_rx_n) begin
        if (beat_pending || bus_open) mac_abandon();
        rx_valid <= #(drive_ns) 0;
        continue;
      end
      if (mac_marker_due) begin
        mac_marker_due = 0;
        if (marker_is_frame) last_marker = marker_frame;
        else last_marker = new(64, 5'd31);
        marker_is_frame = 0;
        mac_q.push_front(last_marker);
      end
      if (beat_pending) continue;
      if (mac_gap > 0) begin
        mac_gap--;
        rx_valid <= #(drive_ns) 0;
        continue;
      end
      mac_build();
    end
  endtask

  // ---------------------------------------------------------------------------
  // Traffic generator

  function automatic int pick_len();
    if (tr_fixed_len > 0) return tr_fixed_len;
    if (chance(tr_small_pct)) return urange(tr_min_len, tr_min_len + 192 < tr_max_len ? tr_min_len + 192 : tr_max_len);
    return urange(tr_min_len, tr_max_len);
  endfunction

  function automatic ibw_packet make_packet(int subport, int len, bit error = 0);
    ibw_packet p = new(len, 5'(subport));
    p.error = error;
    return p;
  endfunction

  function automatic ibw_packet make_frame(bit [7:0] opcode, bit [7:0] address, bit [31:0] value,
                                            int len = 64, bit error = 0);
    ibw_packet p = new(len, 5'(urange(0, 30)));
    p.set_frame(opcode, address, 8'(frame_tags++), value);
    p.error = error;
    return p;
  endfunction

  function automatic ibw_packet random_read_frame();
    bit [7:0] address;
    case (urange(0, 5))
      0: address = REG_ID;
      1: address = REG_FAILED_BANK;
      2: address = REG_STRIPE_IDLE;
      3: address = REG_CNT_CTRL;
      4: address = REG_CNT_DROPPED;
      default: address = REG_CNT_REBUILT;
    endcase
    return make_frame(8'd2, address, $urandom, urange(64, 160));
  endfunction

  // Read or clear of one counter, its value held to the events around it
  function automatic ibw_packet random_counter_frame();
    ibw_packet p = make_frame(urange(1, 2), 8'(REG_CNT_CORRECTED + urange(0, 4)), $urandom, urange(64, 160));
    p.bounded = 1;
    return p;
  endfunction

  // Clear each counter in turn every so many cycles, whatever the traffic
  int clear_every;

  task automatic clear_loop();
    int next_counter;
    forever begin
      clocks(clear_every > 0 ? clear_every : 100);
      if (clear_every > 0 && rst_core_n) begin
        ibw_packet p = make_frame(8'd1, 8'(REG_CNT_CORRECTED + next_counter), $urandom);
        mac_q.push_back(p);
        next_counter = (next_counter + 1) % 5;
      end
    end
  endtask

  task automatic traffic_loop();
    forever begin
      @(posedge clk_rx);
      if (!tr_on || mac_q.size() >= 4) continue;
      if (tr_ctrl_pct > 0 && chance(tr_ctrl_pct)) begin
        mac_q.push_back(random_read_frame());
      end else if (tr_clear_pct > 0 && chance(tr_clear_pct)) begin
        mac_q.push_back(random_counter_frame());
      end else begin
        int subport;
        if (tr_round_robin) begin
          subport = tr_sub_base + tr_next_sub;
          tr_next_sub = (tr_next_sub + 1) % tr_subports;
        end else begin
          subport = tr_sub_base + urange(0, tr_subports - 1);
        end
        mac_q.push_back(make_packet(subport, pick_len(), chance(tr_err_pct)));
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Status monitor

  int last_status_cycle;
  int st_ready_run;
  bit st_valid_before;

  // A word is taken at its earliest edge when st_valid was low at the edge before and st_ready
  // has been high for four edges
  task automatic status_loop();
    forever begin
      @(posedge clk_core);
      if (st_ready === 1'b1) st_ready_run++;
      else st_ready_run = 0;
      if (running && rst_core_n && st_valid && st_ready) begin
        model.status_exact = st_ready_run >= 4 && !st_valid_before;
        model.status_word(st_data, cyc);
        last_status_cycle = cyc;
      end
      st_valid_before = st_valid === 1'b1;
      st_ready <= #(drive_ns) chance(st_ready_pct);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Egress reader

  ibw_page avail[$];
  ibw_page held[$];
  ibw_request req_q[$];
  ibw_request cur_req;
  bit cur_has;
  int rd_gap;
  int rd_last_accept;
  int rd_accepts;

  function automatic ibw_request make_request(ibw_page page, int op);
    ibw_request r = new();
    r.page = page;
    r.op = op;
    r.bank = page.bank;
    r.row = page.row;
    r.beats = page.beats;
    return r;
  endfunction

  function automatic void issue(ibw_page page, int op);
    req_q.push_back(make_request(page, op));
  endfunction

  // Choose how the egress treats one page
  function automatic void plan(ibw_page page);
    int r = urange(0, 99);
    if (r < op_read_release_pct) begin
      issue(page, OP_READ_RELEASE);
    end else if (r < op_read_release_pct + op_split_pct) begin
      issue(page, OP_READ);
      issue(page, chance(20) ? OP_RESERVED : OP_RELEASE);
    end else if (r < op_read_release_pct + op_split_pct + op_double_pct) begin
      issue(page, OP_READ);
      issue(page, OP_READ);
      issue(page, OP_READ_RELEASE);
    end else if (r < op_read_release_pct + op_split_pct + op_double_pct + op_release_pct) begin
      issue(page, OP_RELEASE);
    end else begin
      issue(page, OP_READ_RELEASE);
    end
  endfunction

  function automatic void reader_reset();
    ibw_request dummy = new();
    avail.delete();
    held.delete();
    req_q.delete();
    dummy.op = OP_RELEASE;
    dummy.dummy = 1;
    cur_req = dummy;
    cur_has = 1;
    rd_gap = 0;
  endfunction

  function automatic bit reader_busy();
    return cur_has || req_q.size() > 0 || model.rq.size() > 0 || rd_auto && avail.size() > 0;
  endfunction

  task automatic reader_loop();
    forever begin
      @(posedge clk_core);
      if (cur_has && rd_req_valid && rd_req_ready) begin
        rd_last_accept = cyc;
        rd_accepts++;
        if (rst_core_n) model.read_accept(cur_req, cyc);
        cur_has = 0;
        if (chance(rd_gap_pct)) rd_gap = urange(1, rd_gap_max);
      end
      while (model.new_pages.size() > 0) begin
        ibw_page page = model.new_pages.pop_front();
        if (hold_mask[page.bank] || page.row < hold_rows_below || hold_first_pages && page.stripe.pages[0] == page) begin
          held.push_back(page);
          if (held.size() > hold_cap) avail.push_back(held.pop_front());
        end else begin
          avail.push_back(page);
        end
      end
      if (!cur_has && rst_core_n) begin
        if (rd_gap > 0) begin
          rd_gap--;
        end else begin
          if (req_q.size() == 0 && rd_auto && avail.size() > 0) plan(avail.pop_front());
          if (req_q.size() > 0) begin
            cur_req = req_q.pop_front();
            cur_has = 1;
          end
        end
      end
      rd_req_valid <= #(drive_ns) cur_has;
      if (cur_has) begin
        rd_req_bank <= #(drive_ns) 3'(cur_req.bank);
        rd_req_row <= #(drive_ns) 6'(cur_req.row);
        rd_req_beats <= #(drive_ns) 2'(cur_req.beats - 1);
        rd_req_op <= #(drive_ns) 2'(cur_req.op);
      end
    end
  endtask

  // Continuous reads of a list of pages, for contention cases
  bit stream_on;
  ibw_page stream_pages[$];
  bit stream_tight[$];
  int stream_ops[$];
  int stream_pos;

  task automatic stream_loop();
    forever begin
      @(posedge clk_core);
      if (stream_on && rst_core_n && req_q.size() < 2 && stream_pages.size() > 0) begin
        ibw_request request;
        if (stream_pos >= stream_pages.size()) stream_pos = 0;
        request = make_request(stream_pages[stream_pos], stream_pos < stream_ops.size() ? stream_ops[stream_pos] : OP_READ);
        request.tight = stream_tight[stream_pos];
        request.dummy = request.op >= OP_RELEASE && !stream_pages[stream_pos].live;
        req_q.push_back(request);
        stream_pos++;
      end
    end
  endtask

  function automatic void stream_set(ibw_page pages[$], bit tight[$]);
    stream_pages = pages;
    stream_tight = tight;
    stream_ops.delete();
    stream_pos = 0;
  endfunction

  // ---------------------------------------------------------------------------
  // Protocol checks

  int rx_up_edges;
  int rx_core_low_edges;
  int core_up_edges;
  logic st_valid_q;
  logic st_ready_q;
  logic [63:0] st_data_q;
  bit rd_idle;
  bit rd_idle_q;

  // Outputs are judged only once the first reset has acted, since a netlist starts from random state
  always @(posedge clk_rx) begin
    if (running && !rst_rx_n && rx_ready) model.error("rx_ready is high while rst_rx_n is low");
    if (!rst_core_n) rx_core_low_edges++;
    else rx_core_low_edges = 0;
    if (running && rx_core_low_edges >= 4 && rx_ready)
      model.error($sformatf("rx_ready is high %0d clk_rx edges after rst_core_n fell", rx_core_low_edges));
    if (!rst_rx_n || !rst_core_n) rx_up_edges = 0;
    else if (rx_up_edges < 1000) rx_up_edges++;
    if (running && rx_up_edges >= 1 && rx_up_edges <= 4 && rx_ready)
      model.error($sformatf("rx_ready is high at clk_rx edge %0d after both resets ended", rx_up_edges));
    if (running && rst_rx_n && rst_core_n && $isunknown(rx_ready)) model.error("rx_ready is unknown");
  end

  always @(posedge clk_core) begin
    if (running && !rst_core_n && (rd_req_ready || st_valid || rd_data_valid))
      model.error($sformatf("port active while rst_core_n is low (rd_req_ready %b st_valid %b rd_data_valid %b)",
                            rd_req_ready, st_valid, rd_data_valid));
    if (!rst_core_n) core_up_edges = 0;
    else if (core_up_edges < 1000) core_up_edges++;
    if (running && core_up_edges >= 1 && core_up_edges <= 2 && (rd_req_ready || st_valid))
      model.error($sformatf("rd_req_ready or st_valid is high at clk_core edge %0d after rst_core_n rose", core_up_edges));
    if (running && rst_core_n && $isunknown({rd_req_ready, st_valid, rd_data_valid}))
      model.error("a ready or valid output is unknown");
    if (running && rst_core_n && st_valid_q && !st_ready_q && core_up_edges > 1) begin
      if (!st_valid) model.error("st_valid fell before its word was taken");
      else if (st_data !== st_data_q) model.error("st_data changed while st_ready was low");
    end
    st_valid_q <= st_valid;
    st_ready_q <= st_ready;
    st_data_q <= st_data;
    rd_idle = running && rst_core_n && core_up_edges > 16 && model.rq.size() == 0 && cyc - rd_last_accept > 4;
    if (rd_idle && rd_idle_q && !rd_req_ready) model.error("rd_req_ready is low with no request outstanding");
    rd_idle_q <= rd_idle;
    if (running && rst_core_n && rd_data_valid) model.read_beat(rd_data, rd_data_last, rd_data_err, rd_data_rebuilt, cyc);
  end

  // ---------------------------------------------------------------------------
  // Helpers for the tests

  task automatic clocks(int n);
    repeat (n) @(posedge clk_core);
  endtask

  function automatic void progress(string text);
    $display("[%.1f ns] %s: %s", $realtime, test_name, text);
  endfunction

  task automatic wait_done(ibw_packet p, int limit = 100000);
    int start = cyc;
    while (!p.done && !p.lost) begin
      @(posedge clk_core);
      if (cyc - start > limit) begin
        model.error($sformatf("%s not reported within %0d cycles", p.name(), limit));
        return;
      end
    end
  endtask

  task automatic wait_until_sent();
    int start = cyc;
    while (mac_busy()) begin
      @(posedge clk_core);
      if (cyc - start > 200000) begin
        model.error("MAC queue does not drain");
        return;
      end
    end
  endtask

  task automatic wait_reports(int limit = 100000);
    int start = cyc;
    while (model.pending() > 0) begin
      bit only_affected = 1;
      foreach (model.expect_q[i]) if (!model.expect_q[i].may_cut) only_affected = 0;
      if (only_affected && cyc - last_status_cycle > 2000) break;
      @(posedge clk_core);
      if (cyc - start > limit) begin
        model.error($sformatf("%0d packets not reported within %0d cycles, first %s",
                              model.pending(), limit, model.expect_q[0].name()));
        return;
      end
    end
  endtask

  task automatic wait_reads(int limit = 100000);
    int start = cyc;
    while (reader_busy()) begin
      @(posedge clk_core);
      if (cyc - start > limit) begin
        model.error("egress reads do not complete");
        return;
      end
    end
  endtask

  // Stop the MAC and let every report and read finish
  task automatic quiesce(int extra = 100);
    tr_on = 0;
    wait_until_sent();
    wait_reports();
    wait_reads();
    clocks(extra);
  endtask

  task automatic ctrl_op(bit [7:0] opcode, bit [7:0] address, bit [31:0] value, output bit [63:0] ack,
                         input bit quiet = 0, int len = 64, bit error = 0);
    ibw_packet p = make_frame(opcode, address, value, len, error);
    p.check_value = quiet;
    mac_q.push_back(p);
    wait_done(p);
    ack = p.ack;
  endtask

  task automatic reg_write(bit [7:0] address, bit [31:0] value, input bit quiet = 1);
    bit [63:0] ack;
    ctrl_op(8'd1, address, value, ack, quiet);
  endtask

  task automatic reg_read(bit [7:0] address, output bit [31:0] value, input bit quiet = 1);
    bit [63:0] ack;
    ctrl_op(8'd2, address, 0, ack, quiet);
    value = ack[31:0];
  endtask

  // Read every counter at a quiet point, where the model predicts them exactly
  task automatic check_counters();
    bit [31:0] value;
    quiesce();
    reg_read(REG_CNT_CORRECTED, value);
    reg_read(REG_CNT_UNCORRECTABLE, value);
    reg_read(REG_CNT_REBUILT, value);
    reg_read(REG_CNT_DROPPED, value);
    reg_read(REG_CNT_CTRL, value);
    progress($sformatf("counters corrected %0d uncorrectable %0d rebuilt %0d dropped %0d frames %0d",
                       model.cnt_corrected, model.cnt_uncorrectable, model.cnt_rebuilt, model.cnt_dropped,
                       model.cnt_ctrl));
  endtask

  // Move a reset edge off any clock edge
  function automatic real off_edges(real delay);
    real t = $realtime + delay;
    real core_phase = t - period_ns / 2.0 * $floor(t / (period_ns / 2.0));
    real rx_phase = (t - rx_offset_ns) - rx_period_ns / 2.0 * $floor((t - rx_offset_ns) / (rx_period_ns / 2.0));
    if (core_phase < 0.004 || core_phase > period_ns / 2.0 - 0.004) delay += 0.011;
    t = $realtime + delay;
    rx_phase = (t - rx_offset_ns) - rx_period_ns / 2.0 * $floor((t - rx_offset_ns) / (rx_period_ns / 2.0));
    if (rx_phase < 0.004 || rx_phase > rx_period_ns / 2.0 - 0.004) delay += 0.013;
    return delay;
  endfunction

  function automatic void core_reset_fall();
    rst_core_n = 0;
    model.core_reset();
    if (bus_open) bus_cur.lost = 1;
    reader_reset();
  endfunction

  function automatic void rx_reset_fall();
    rst_rx_n = 0;
    model.rx_reset();
    mac_marker_due = 1;
  endfunction

  task automatic core_reset_pulse(real len_ns);
    core_reset_fall();
    #(len_ns);
    rst_core_n = 1;
  endtask

  task automatic rx_reset_pulse(real len_ns);
    rx_reset_fall();
    #(len_ns);
    rst_rx_n = 1;
  endtask

  // Wait for the marker packet that follows an rx reset, so every packet before it is settled
  task automatic settle_rx_reset();
    int start = cyc;
    while (mac_marker_due || !last_marker.done && !last_marker.lost) begin
      @(posedge clk_core);
      if (cyc - start > 100000) begin
        model.error("packet after the rx reset not reported");
        return;
      end
    end
  endtask

  // Clean start between sections: core reset at the minimum length
  task automatic clean_core_reset();
    quiesce(20);
    #(off_edges(0.3));
    core_reset_pulse(reset_min_ns);
    clocks(10);
  endtask

  function automatic void default_settings();
    mac_pack_pct = 60;
    mac_gap_pct = 10;
    mac_gap_max = 3;
    mac_lane_random = 1;
    st_ready_pct = 85;
    rd_auto = 1;
    rd_gap_pct = 10;
    rd_gap_max = 3;
    op_read_release_pct = 60;
    op_split_pct = 15;
    op_double_pct = 10;
    op_release_pct = 8;
    hold_mask = 0;
    hold_cap = 1000;
    hold_rows_below = 0;
    hold_first_pages = 0;
    stream_on = 0;
    tr_subports = 8;
    tr_sub_base = 0;
    tr_round_robin = 0;
    tr_min_len = 64;
    tr_max_len = 2000;
    tr_small_pct = 50;
    tr_fixed_len = 0;
    tr_err_pct = 3;
    tr_ctrl_pct = 0;
    tr_clear_pct = 0;
  endfunction

  function automatic void release_held();
    while (held.size() > 0) avail.push_back(held.pop_front());
  endfunction

  // Bank holding the most of the given pages
  function automatic int busiest_bank(ibw_page pages[$]);
    int count[8];
    int best = 0;
    foreach (pages[i]) count[pages[i].bank]++;
    for (int b = 1; b < 8; b++) if (count[b] > count[best]) best = b;
    return best;
  endfunction

  // Wait for a new page of a subport to be reported
  task automatic wait_page(ibw_packet p, int seq, output ibw_page page, output bit found);
    int start = cyc;
    found = 0;
    while (!found) begin
      foreach (avail[i]) if (avail[i].pkt == p && avail[i].seq == seq) begin page = avail[i]; found = 1; end
      foreach (held[i]) if (held[i].pkt == p && held[i].seq == seq) begin page = held[i]; found = 1; end
      if (found) break;
      @(posedge clk_core);
      if (cyc - start > 50000) begin
        model.error($sformatf("page %0d of %s not reported", seq, p.name()));
        return;
      end
    end
  endtask

  function automatic void take_page(ibw_page page);
    ibw_page rest[$];
    foreach (avail[i]) if (avail[i] != page) rest.push_back(avail[i]);
    avail = rest;
    rest.delete();
    foreach (held[i]) if (held[i] != page) rest.push_back(held[i]);
    held = rest;
  endfunction

  // ---------------------------------------------------------------------------
  // Tests

  // Port rates of one subport count, as the worst 1,000-cycle window of a measurement
  task automatic measure_rates(int subports, int settle, int length, output int write_worst, output int read_worst);
    longint write_at[$];
    longint read_at[$];
    int rx0;
    int rx_cycle0;
    int ready_low;
    int drops0;
    int write_mean;
    int read_mean;
    int cycle0;
    int worst_cycle;
    tr_subports = subports;
    tr_next_sub = 0;
    progress($sformatf("65-byte packets on %0d subports, continuous reads in report order", subports));
    tr_on = 1;
    clocks(settle);
    rx0 = rx_accepts;
    rx_cycle0 = rx_cyc;
    ready_low = 0;
    drops0 = model.drops_seen;
    cycle0 = cyc;
    write_at.push_back(model.write_beats);
    read_at.push_back(model.read_beats);
    repeat (length) begin
      @(posedge clk_core);
      if (!rx_ready) ready_low++;
      write_at.push_back(model.write_beats);
      read_at.push_back(model.read_beats);
    end

    // Slide a 1,000-cycle window over the measurement
    write_worst = int'(write_at[1000] - write_at[0]);
    read_worst = int'(read_at[1000] - read_at[0]);
    worst_cycle = cycle0;
    for (int i = 1001; i <= length; i++) begin
      if (write_at[i] - write_at[i - 1000] < write_worst) begin
        write_worst = int'(write_at[i] - write_at[i - 1000]);
        worst_cycle = cycle0 + i - 1000;
      end
      if (read_at[i] - read_at[i - 1000] < read_worst) read_worst = int'(read_at[i] - read_at[i - 1000]);
    end
    write_mean = int'((write_at[length] - write_at[0]) * 1000 / length);
    read_mean = int'((read_at[length] - read_at[0]) * 1000 / length);
    progress($sformatf("%0d subports: %0d beats written and %0d read in the worst 1,000 cycles, %0d and %0d a kcycle over %0d cycles",
                       subports, write_worst, read_worst, write_mean, read_mean, length));
    progress($sformatf("%0d subports: fewest beats written in the 1,000 cycles from cycle %0d", subports, worst_cycle));
    progress($sformatf("%0d subports: MAC beats taken in %0d of %0d clk_rx cycles, rx_ready low in %0d of %0d clk_core cycles, %0d drops",
                       subports, rx_accepts - rx0, rx_cyc - rx_cycle0, ready_low, length, model.drops_seen - drops0));
    quiesce();
  endtask

  // Run more subports than OPEN_STRIPES first, because that part alone gives the activity for power.
  // The other counts are a channelized port's 16 subports, its four 50GbE channels and one 200GbE port.
  task automatic test_workload();
    int counts[$] = '{20, 16, 4, 1};
    int only;
    int write_rate;
    int read_rate;
    int write_worst = 1000;
    int read_worst = 1000;
    default_settings();
    tr_round_robin = 1;
    tr_fixed_len = 65;
    tr_err_pct = 0;
    mac_pack_pct = 100;
    mac_gap_pct = 0;
    mac_lane_random = 0;
    st_ready_pct = 100;
    rd_gap_pct = 0;
    op_read_release_pct = 100;
    model.drops_allowed = 1;
    if ($value$plusargs("subports=%d", only)) counts = '{only};

    foreach (counts[i]) begin
      if (i == 0) begin
        $display("FIGURE workload_start_ns %0d", int'($realtime));
        measure_rates(counts[i], 2000, 8000, write_rate, read_rate);
        $display("FIGURE workload_end_ns %0d", int'($realtime));
      end else begin
        clean_core_reset();
        measure_rates(counts[i], 1000, 4000, write_rate, read_rate);
      end
      if (write_rate < write_worst) write_worst = write_rate;
      if (read_rate < read_worst) read_worst = read_rate;
    end

    summary_write_rate = write_worst;
    summary_read_rate = read_worst;
    $display("FIGURE write_beats_per_kcycle %0d", write_worst);
    $display("FIGURE read_beats_per_kcycle %0d", read_worst);
  endtask

  task automatic test_latency();
    ibw_packet p;
    ibw_page pages[$];
    int bank;
    int normal_max = 0;
    int rebuilt_max = 0;
    default_settings();
    rd_auto = 0;
    model.strict_timing = 1;
    st_ready_pct = 100;
    progress("writing pages for idle reads");
    for (int i = 0; i < 6; i++) begin
      p = make_packet(2, i < 3 ? 512 : urange(64, 400));
      mac_q.push_back(p);
    end
    quiesce();
    pages = avail;
    avail.delete();
    progress($sformatf("%0d normal reads on an idle read path", pages.size() / 2));
    for (int i = 0; i < pages.size() / 2; i++) begin
      issue(pages[i], i % 2 ? OP_READ_RELEASE : OP_READ);
      wait_reads();
      clocks(urange(12, 30));
    end
    if (pages.size() == 0) begin
      model.error("no page was reported");
      return;
    end
    bank = pages[pages.size() - 1].bank;
    reg_write(REG_FAILED_BANK, 32'h8 | bank);
    progress($sformatf("rebuilt reads of bank %0d on an idle read path", bank));
    foreach (pages[i]) begin
      if (pages[i].live && pages[i].bank == bank) begin
        issue(pages[i], OP_READ);
        wait_reads();
        clocks(urange(12, 30));
        issue(pages[i], OP_READ_RELEASE);
        wait_reads();
        clocks(urange(12, 30));
      end
    end
    foreach (pages[i]) begin
      if (pages[i].live) begin
        issue(pages[i], OP_READ_RELEASE);
        wait_reads();
        clocks(12);
      end
    end
    foreach (model.lat_normal[i]) if (model.lat_normal[i] > normal_max) normal_max = model.lat_normal[i];
    foreach (model.lat_rebuilt[i]) if (model.lat_rebuilt[i] > rebuilt_max) rebuilt_max = model.lat_rebuilt[i];
    $display("FIGURE read_latency_cycles %0d", normal_max);
    $display("FIGURE rebuild_latency_cycles %0d", rebuilt_max);
    if (model.lat_normal.size() == 0 || normal_max != RD_LATENCY)
      model.error($sformatf("read latency %0d over %0d reads, expected %0d", normal_max, model.lat_normal.size(), RD_LATENCY));
    if (model.lat_rebuilt.size() == 0 || rebuilt_max != RD_LATENCY)
      model.error($sformatf("rebuild latency %0d over %0d reads, expected %0d", rebuilt_max, model.lat_rebuilt.size(), RD_LATENCY));
    check_counters();
  endtask

  // Arm one memory injection and send packets until it lands
  task automatic inject_memory(int bank, int lane, int bit_a, int bit_b, int subport, int len,
                               output ibw_page page, output bit found);
    bit [31:0] value = 32'h8000_0000 | bank | lane << 3 | bit_a << 6 | 1 << 13;
    int start_count = model.mem_injections;
    if (bit_b >= 0) value |= bit_b << 14 | 1 << 21;
    quiesce();
    reg_write(REG_ERR_INJECT, value);
    found = 0;
    for (int i = 0; i < 12 && model.mem_injections == start_count; i++) begin
      ibw_packet p = make_packet(subport, len);
      mac_q.push_back(p);
      wait_done(p);
    end
    if (model.mem_injections == start_count) begin
      model.error($sformatf("memory injection into bank %0d never landed", bank));
      return;
    end
    foreach (held[i]) if (held[i].bank == bank && held[i].pkt.id > model.inject_arm_id && !found) begin
      page = held[i];
      found = 1;
    end
    foreach (avail[i]) if (avail[i].bank == bank && avail[i].pkt.id > model.inject_arm_id && !found) begin
      page = avail[i];
      found = 1;
    end
    progress($sformatf("memory injection of %0d bits in bank %0d lane %0d landed in row %0d",
                       bit_b >= 0 ? 2 : 1, bank, lane, found ? page.row : -1));
  endtask

  task automatic test_mixed();
    int bank = seed % 8;
    ibw_page page;
    bit found;
    ibw_page injected[$];
    ibw_page idle_pages[$];
    ibw_page rest[$];
    ibw_packet frame;
    default_settings();
    tr_subports = 12;
    tr_min_len = 64;
    tr_max_len = 9600;
    tr_small_pct = 60;
    tr_err_pct = 5;
    tr_ctrl_pct = 2;
    tr_clear_pct = 5;
    clear_every = 300;
    model.strict_close = 1;
    model.strict_timing = 1;
    model.drops_allowed = 1;
    progress("mixed sizes on 12 subports, with counters read and cleared");
    tr_on = 1;
    clocks(4000);
    progress($sformatf("holding the pages of bank %0d", bank));
    hold_mask = 8'(1 << bank);
    hold_cap = 24;
    clocks(2000);
    for (int i = 0; i < 3; i++) begin
      inject_memory(bank, i, 3 + 20 * i, i == 2 ? 68 : 40 + i, i, 600, page, found);
      if (found) begin
        take_page(page);
        injected.push_back(page);
        issue(page, OP_READ);
      end
      tr_on = 1;
      clocks(600);
    end
    progress("FAILED_BANK in mid-traffic");
    frame = make_frame(8'd1, REG_FAILED_BANK, 32'h8 | bank);
    mac_q.push_back(frame);
    wait_done(frame);

    // Keep four held pages of the bank for reads on an idle read path
    foreach (held[i]) begin
      if (held[i].live && held[i].bank == bank && idle_pages.size() < 4) idle_pages.push_back(held[i]);
      else rest.push_back(held[i]);
    end
    held = rest;
    foreach (injected[i]) held.push_back(injected[i]);
    fail_and_rebuild_held(bank);
    clocks(2500);

    // Read the kept pages one at a time once traffic has stopped
    quiesce();
    progress($sformatf("%0d rebuilt reads of bank %0d on an idle read path", idle_pages.size(), bank));
    foreach (idle_pages[i]) begin
      issue(idle_pages[i], OP_READ_RELEASE);
      wait_reads();
      clocks(12);
    end
    if (model.lat_rebuilt.size() == 0) model.error("no rebuilt read found the read path idle");
    clear_every = 0;
    check_counters();
    clear_figures();
  endtask

  // The failure has taken effect: read the held pages of the bank, rebuilt
  task automatic fail_and_rebuild_held(int bank);
    int start_count = model.rebuilt_reads;
    int count = 0;
    foreach (held[i]) begin
      if (held[i].live && held[i].bank == bank) begin
        issue(held[i], OP_READ_RELEASE);
        count++;
      end else if (held[i].live) begin
        avail.push_back(held[i]);
      end
    end
    held.delete();
    hold_mask = 0;
    wait_reads();
    progress($sformatf("%0d of %0d held pages of bank %0d read rebuilt", model.rebuilt_reads - start_count, count, bank));
    if (model.rebuilt_reads - start_count < count) model.error("a held page of the failed bank was not read rebuilt");
  endtask

  task automatic test_ecc();
    int fail = (seed + 5) % 8;
    int acc_bank = (fail + 4) % 8;
    ibw_page page;
    bit found;
    ibw_packet p;
    bit [31:0] value;
    default_settings();
    rd_auto = 0;
    hold_mask = 8'hFF;
    model.strict_timing = 1;
    model.strict_close = 1;
    progress("full stripes of one subport");
    for (int i = 0; i < 2; i++) mac_q.push_back(make_packet(0, 896));
    quiesce();

    progress("single and double errors in bank memory");
    inject_memory((fail + 1) % 8, 2, 17, -1, 0, 896, page, found);
    if (found) begin
      issue(page, OP_READ);
      issue(page, OP_READ);
    end
    reg_read(REG_ERR_INJECT, value);
    inject_memory((fail + 2) % 8, 1, 5, 66, 0, 896, page, found);
    if (found) issue(page, OP_READ);
    inject_memory((fail + 3) % 8, 3, 70, -1, 0, 896, page, found);
    if (found) issue(page, OP_READ);
    check_counters();

    progress("single and double errors in the parity accumulator");
    for (int flips = 1; flips <= 2; flips++) begin
      int start_count = model.acc_injections;
      value = 32'h8000_0020 | acc_bank | (flips == 1 ? 0 : 3) << 3 | (flips == 1 ? 9 : 1) << 6 | 1 << 13;
      if (flips == 2) value |= 2 << 14 | 1 << 21;
      quiesce();
      reg_write(REG_ERR_INJECT, value);
      for (int i = 0; i < 9 && model.acc_injections == start_count; i++) begin
        p = make_packet(0, 896);
        mac_q.push_back(p);
        quiesce();
        reg_read(REG_ERR_INJECT, value);
      end
      if (model.acc_injections == start_count) model.error($sformatf("accumulator injection into bank %0d never landed", acc_bank));
      else progress($sformatf("accumulator injection of %0d bits landed in the stripe in row %0d", flips, model.acc_target.row));
    end
    check_counters();

    progress($sformatf("rebuilt reads with bank %0d failed", fail));
    reg_write(REG_FAILED_BANK, 32'h8 | fail);
    foreach (held[i]) if (held[i].bank == fail) issue(held[i], OP_READ);
    wait_reads();
    foreach (held[i]) if (held[i].bank != fail) issue(held[i], OP_READ_RELEASE);
    foreach (held[i]) if (held[i].bank == fail) issue(held[i], OP_RELEASE);
    held.delete();
    wait_reads();
    check_counters();

    ecc_sweep();
    poison_slots(5);
    slot_reuse_under_flush(1, 0);
    slot_reuse_under_flush(1, 12);
    clear_offsets();
    clear_accumulator();
    bypassed_double_error();
  endtask

  // One subport sends one-page packets of two beats back to back, so that its updates of a word come two or
  // three cycles apart and some of them are served by the update bypass. A double error on the first update
  // of a stripe is read by its six later pages and its flush, and each of the seven reads counts.
  task automatic bypassed_double_error();
    bit [31:0] value;
    int start_count;
    clean_core_reset();
    progress("a double accumulator error read through the update bypass, 70 packets of 64 bytes back to back");
    default_settings();
    rd_auto = 0;
    hold_mask = 8'hFF;
    mac_gap_pct = 0;
    mac_lane_random = 0;
    st_ready_pct = 100;
    reg_write(REG_STRIPE_IDLE, 0);

    // Subport 3 starts its rotation at parity bank 3, so its first stripe takes the error
    start_count = model.acc_injections;
    reg_write(REG_ERR_INJECT, 32'h802A_20E3);
    for (int i = 0; i < 70; i++) mac_q.push_back(make_packet(3, 64));
    quiesce();
    if (model.acc_injections == start_count) model.error("the double error armed for bank 3 did not land");
    model.acc_mode = 2;
    reg_read(REG_CNT_UNCORRECTABLE, value);
    progress($sformatf("CNT_UNCORRECTABLE reads %0d, expected 7", value));
    if (value != 7) model.error($sformatf("CNT_UNCORRECTABLE reads %0d, expected 7 for the seven reads of the word", value));

    model.acc_mode = 0;
    hold_mask = 0;
    release_held();
    rd_auto = 1;
    check_counters();
  endtask

  // A slot stays in use until the last flush read of its stripe, even when the flush waits behind reads.
  // The new stripe opens right behind the stripe's last page, or some cycles after its report, once the
  // flush has read its first word.
  task automatic slot_reuse_under_flush(int bank, int delay);
    ibw_page base[$];
    ibw_page pages[$];
    bit tight[$];
    ibw_packet fill;
    ibw_packet next;
    ibw_page page;
    bit found;
    string when = delay > 0 ? $sformatf("%0d cycles after", delay) : "right behind";
    clean_core_reset();
    progress($sformatf("a new stripe opens in bank %0d %s the stripe in slot 0, which flushes behind reads", bank, when));
    open_slot_stripes(8);
    pages_in_every_bank(base);
    pages.push_back(base[page_in_bank(base, bank)]);
    tight.push_back(0);
    stream_set(pages, tight);
    stream_on = 1;
    clocks(20);
    fill = make_packet(bank, 768);
    next = make_packet(bank + 8, 128);
    mac_q.push_back(fill);
    if (delay > 0) begin
      wait_done(fill);
      clocks(delay);
    end
    mac_q.push_back(next);
    wait_done(next);
    clocks(150);
    stream_on = 0;
    quiesce();
    wait_page(next, 0, page, found);
    if (!found) return;
    reg_write(REG_FAILED_BANK, 32'h8 | page.bank);
    rd_auto = 1;
    fail_and_rebuild_held(page.bank);
    check_counters();
  endtask

  // Single-bit errors at every position of every lane of bank 0, and at every other position of the
  // other banks, in bank memory and in the accumulators
  task automatic ecc_sweep();
    int memory0;
    int accumulator0;
    int bank0_done;
    int other_done;
    int fill_pages;
    int page_count;
    ibw_packet previous;
    clean_core_reset();
    default_settings();
    mac_gap_pct = 0;
    mac_pack_pct = 100;
    st_ready_pct = 100;
    rd_gap_pct = 0;
    op_read_release_pct = 100;
    reg_write(REG_STRIPE_IDLE, 0);

    // Subport 11 sends one full stripe a packet, so every bank but the parity bank takes a page of it
    progress("single-bit errors in bank memory");
    memory0 = model.mem_injections;
    bank0_done = 0;
    other_done = 0;
    for (int i = 0; bank0_done < 288 || other_done < 144; i++) begin
      int parity = (11 + i) % 8;
      int bank;
      int code;
      ibw_packet frame;
      if (parity != 0 && bank0_done < 288) begin
        bank = 0;
        code = bank0_done++;
      end else begin
        bank = (parity + 1 + other_done % 7) % 8;
        code = 2 * other_done++;
      end
      frame = make_frame(8'd1, REG_ERR_INJECT, 32'h8000_2000 | bank | (code / 72) << 3 | (code % 72) << 6);
      frame.check_value = 1;
      if (previous != null) wait_done(previous);
      mac_q.push_back(frame);
      previous = make_packet(11, 896);
      mac_q.push_back(previous);
    end
    quiesce();
    progress($sformatf("%0d of 432 memory injections landed", model.mem_injections - memory0));
    if (model.mem_injections - memory0 != 432) model.error("a memory injection of the sweep did not land on its packet");

    // Subport 12 fills stripes of seven one-page packets, so the parity bank of each page is known.
    // Pages without an injection go out as longer packets.
    progress("single-bit errors in the accumulators");
    accumulator0 = model.acc_injections;
    previous = null;
    bank0_done = 0;
    other_done = 0;
    fill_pages = 0;
    page_count = 0;
    while (bank0_done < 288 || page_count % 7 != 0) begin
      int parity = (12 + page_count / 7) % 8;
      int code = -1;
      if (parity == 0 && bank0_done < 288) code = bank0_done++;
      else if (parity != 0 && other_done < 144) code = 2 * other_done++ + 1;
      if (code < 0) begin
        fill_pages++;
      end else begin
        ibw_packet frame;
        if (fill_pages > 0) begin
          mac_q.push_back(make_packet(12, 128 * fill_pages));
          fill_pages = 0;
        end
        frame = make_frame(8'd1, REG_ERR_INJECT, 32'h8000_2020 | parity | (code / 72) << 3 | (code % 72) << 6);
        frame.check_value = 1;
        if (previous != null) wait_done(previous);
        while (mac_q.size() > 0 || bus_open) @(posedge clk_core);
        if (model.pending() > 0) wait_reports();
        mac_q.push_back(frame);
        previous = make_packet(12, 128);
        previous.acc_bank = parity;
        mac_q.push_back(previous);
      end
      page_count++;
      if (fill_pages == 70) begin
        mac_q.push_back(make_packet(12, 128 * fill_pages));
        fill_pages = 0;
      end
    end
    if (fill_pages > 0) mac_q.push_back(make_packet(12, 128 * fill_pages));
    quiesce();
    progress($sformatf("%0d of 432 accumulator injections landed", model.acc_injections - accumulator0));
    if (model.acc_injections - accumulator0 != 432) model.error("an accumulator injection of the sweep did not land on its packet");
    check_counters();
  endtask

  // Open one stripe on each of subports 0 to count - 1 in turn, after a core reset. Each stripe takes,
  // among the banks whose lowest free slot is lowest, the first after its subport's previous parity bank,
  // which is bank (p + 7) mod 8 for subport p after the reset. Subport s takes slot s / 8 of bank s mod 8.
  task automatic open_slot_stripes(input int count = 16);
    ibw_packet p;
    default_settings();
    mac_gap_pct = 0;
    st_ready_pct = 100;
    op_read_release_pct = 100;
    reg_write(REG_STRIPE_IDLE, 0);
    rd_auto = 0;
    hold_mask = 8'hFF;
    for (int s = 0; s < count; s++) begin
      p = make_packet(s, 128);
      mac_q.push_back(p);
      wait_done(p);
    end
    progress($sformatf("%0d stripes open, subport s in slot s / 8 of bank s mod 8", count));
  endtask

  // Arm a double error in the accumulator of a bank, in the lane and bits given by an index.
  // Some indices take two check bits, whose syndrome of weight two lies one bit from a data column.
  function automatic bit [31:0] double_error(int bank, int index);
    int first = index * 7 % 64;
    int second = 64 + index % 8;
    if (index == 9) begin
      first = 68;
      second = 70;
    end else if (index % 4 == 3) begin
      first = 64 + index % 8;
      second = 64 + (index + 3) % 8;
    end
    return 32'h8020_2020 | bank | (index % 4) << 3 | first << 6 | second << 14;
  endfunction

  // A double accumulator error poisons the parity page of its stripe in slots 0 and 1 of every bank, and a
  // core reset clears it. The stripes whose parity bank is the failed bank stay clean, so a rebuild reads
  // every poisoned parity page.
  task automatic poison_slots(int fail);
    bit poison[16] = '{1, 1, 0, 1, 1, 0, 1, 0, 1, 1, 0, 1, 1, 0, 1, 0};
    ibw_packet p;
    ibw_page page;
    bit found;

    clean_core_reset();
    progress("poisoned slot 1 of bank 7, then a core reset before its flush");
    open_slot_stripes();
    reg_write(REG_ERR_INJECT, double_error(7, 15));
    p = make_packet(15, 256);
    mac_q.push_back(p);
    wait_done(p);
    clean_core_reset();

    progress($sformatf("double accumulator errors in slots 0 and 1 of every bank, rebuilt reads of bank %0d", fail));
    open_slot_stripes();
    for (int s = 0; s < 16; s++) begin
      if (poison[s]) reg_write(REG_ERR_INJECT, double_error(s % 8, s));
      p = make_packet(s, 768);
      mac_q.push_back(p);
      wait_done(p);
      wait_page(p, 5, page, found);
      if (!found) continue;
      if (page.stripe.parity != s % 8)
        model.error($sformatf("stripe of subport %0d in row %0d has parity bank %0d, expected %0d",
                              s, page.row, page.stripe.parity, s % 8));
      // The error lands on word 0 of the stripe's second page and is read by five updates and the flush
      if (poison[s]) begin
        model.err_inject[31] = 0;
        model.acc_injections++;
        page.stripe.poisoned = 1;
        model.cnt_uncorrectable += 6;
      end
    end
    reg_write(REG_FAILED_BANK, 32'h8 | fail);
    rd_auto = 1;
    fail_and_rebuild_held(fail);
    check_counters();
  endtask

  task automatic test_full();
    bit [31:0] value;
    int pages0;
    int start;
    int drop_clears = 0;
    default_settings();
    tr_subports = 12;
    tr_max_len = 1500;
    st_ready_pct = 70;
    model.strict_close = 1;
    model.drops_allowed = 1;
    reg_write(REG_STRIPE_IDLE, 0);
    progress("filling the buffer with the egress stopped");
    rd_auto = 0;
    model.full_check = 1;
    pages0 = model.pages_reported;
    tr_on = 1;
    start = cyc;
    while ((model.drops_seen < 8 || drop_clears < 6) && cyc - start < 40000) begin
      clocks(100);
      if (model.drops_seen > 0 && drop_clears < 6) begin
        mac_q.push_back(make_frame(8'd1, drop_clears % 3 ? REG_CNT_DROPPED : REG_CNT_CTRL, $urandom));
        drop_clears++;
      end
    end
    progress($sformatf("%0d pages stored before the first drop, %0d drops", model.first_drop_pages - pages0, model.drops_seen));
    clear_figures();
    if (model.drops_seen == 0) model.error("the buffer never filled");
    else if (model.first_drop_pages - pages0 < 352)
      model.error($sformatf("only %0d data pages stored before the first drop", model.first_drop_pages - pages0));
    progress("egress resumes");
    model.full_check = 0;
    op_read_release_pct = 100;
    rd_gap_pct = 0;
    rd_auto = 1;
    clocks(6000);
    start = model.drops_seen;
    clocks(3000);
    if (model.drops_seen != start) model.error("packets still dropped after the egress recovered");
    check_counters();

    live_rows_kept();
  endtask

  // Rows 0 to 31 keep live pages while releases and new stripes cycle through the other rows
  task automatic live_rows_kept();
    int start;
    int kept = 0;
    clean_core_reset();
    progress("rows 0 to 31 hold live pages while the other rows are reused");
    default_settings();
    tr_subports = 10;
    tr_max_len = 900;
    model.drops_allowed = 1;
    rd_auto = 0;
    hold_mask = 8'hFF;
    tr_on = 1;
    start = cyc;
    while (model.live_rows() < 36 && cyc - start < 20000) clocks(20);
    hold_rows_below = 32;
    foreach (held[i]) if (held[i].row < 32) kept++;
    hold_mask = 0;
    begin
      ibw_page keep[$];
      foreach (held[i]) if (held[i].row < 32) keep.push_back(held[i]); else avail.push_back(held[i]);
      held = keep;
    end
    rd_auto = 1;
    op_read_release_pct = 70;
    progress($sformatf("%0d pages held in rows 0 to 31, %0d rows live", kept, model.live_rows()));
    clocks(5000);
    tr_on = 0;
    quiesce();
    hold_rows_below = 0;
    release_held();
    check_counters();
  endtask

  // ID fields, as the interface gives them for this release
  function automatic void id_fields(bit [31:0] value);
    if (value[31:16] != ID_DEVICE) model.error($sformatf("ID: device %h, expected %h", value[31:16], ID_DEVICE));
    if (value[15:8] != ID_MAJOR) model.error($sformatf("ID: major revision %h, expected %h", value[15:8], ID_MAJOR));
    if (value[7:0] != ID_MINOR) model.error($sformatf("ID: minor revision %h, expected %h", value[7:0], ID_MINOR));
    progress($sformatf("ID reads %h", value));
  endfunction

  // A FAILED_BANK write without the valid bit while no bank is marked is ignored
  task automatic failed_bank_unmarked(bit [31:0] written);
    bit [63:0] ack;
    bit [31:0] value;
    ctrl_op(8'd1, REG_FAILED_BANK, written, ack, 1);
    if (ack[61:58] != ST_OK || ack[31:0] != 0)
      model.error($sformatf("FAILED_BANK write of %h with no bank marked: status %0d, value %h, expected status 0 (OK), value 0",
                            written, ack[61:58], ack[31:0]));
    reg_read(REG_FAILED_BANK, value);
    if (value != 0) model.error($sformatf("FAILED_BANK reads %h after a write of %h with no bank marked", value, written));
  endtask

  // Every FAILED_BANK write while a bank is marked is refused and changes nothing
  // The mark clears only with the core reset, so a write that asks to clear it must not be told OK.
  task automatic failed_bank_refused(int bank);
    bit [31:0] written [5] = '{32'h5, 32'h0, 32'(bank), 32'h7, 32'h8 | 32'((bank + 1) % 8)};
    bit [7:0] registers [4] = '{REG_ID, REG_FAILED_BANK, REG_STRIPE_IDLE, REG_ERR_INJECT};
    bit [31:0] earlier [4];
    bit [31:0] later [4];
    bit [63:0] ack;
    foreach (registers[i]) reg_read(registers[i], earlier[i]);
    if (earlier[1] != (32'h8 | 32'(bank)))
      model.error($sformatf("FAILED_BANK reads %h before the refused writes, expected bank %0d marked", earlier[1], bank));
    foreach (written[i]) begin
      ctrl_op(8'd1, REG_FAILED_BANK, written[i], ack, 1);
      if (ack[61:58] != ST_REFUSED)
        model.error($sformatf("FAILED_BANK write of %h while bank %0d is marked: status %0d, expected %0d (REFUSED)",
                              written[i], bank, ack[61:58], ST_REFUSED));
      if (ack[31:0] != 0)
        model.error($sformatf("FAILED_BANK write of %h while bank %0d is marked: value %h, expected 0",
                              written[i], bank, ack[31:0]));
    end
    foreach (registers[i]) begin
      reg_read(registers[i], later[i]);
      if (later[i] != earlier[i])
        model.error($sformatf("register %h reads %h after the refused FAILED_BANK writes, %h before", registers[i],
                              later[i], earlier[i]));
    end
    progress($sformatf("%0d FAILED_BANK writes while bank %0d is marked, then every register read again",
                       $size(written), bank));
  endtask

  task automatic test_ctrl();
    bit [63:0] ack;
    bit [31:0] value;
    ibw_packet p;
    ibw_packet frames[$];
    ibw_page page;
    bit found;
    default_settings();
    model.strict_close = 1;
    model.strict_timing = 1;

    progress("reset values and every register");
    reg_read(REG_ID, value);
    id_fields(value);
    reg_read(REG_FAILED_BANK, value);
    reg_read(REG_STRIPE_IDLE, value);
    reg_read(REG_ERR_INJECT, value);
    reg_read(REG_CNT_CORRECTED, value);
    reg_read(REG_CNT_UNCORRECTABLE, value);
    reg_read(REG_CNT_REBUILT, value);
    reg_read(REG_CNT_DROPPED, value);
    reg_read(REG_CNT_CTRL, value);

    progress("unlisted addresses, a write to ID and bad opcodes");
    reg_read(8'h04, value);
    reg_read(8'h0F, value);
    reg_read(8'h15, value);
    reg_read(8'hFF, value);
    reg_write(REG_ID, 32'h1234_5678);
    reg_write(REG_ID, 32'h1B57_0103);
    reg_write(8'h05, 32'h1);
    reg_write(8'h20, 32'h1);
    ctrl_op(8'd0, REG_STRIPE_IDLE, 32'h5, ack);
    ctrl_op(8'd3, REG_STRIPE_IDLE, 32'h5, ack);
    ctrl_op(8'h81, REG_STRIPE_IDLE, 32'h5, ack);
    ctrl_op(8'hFF, REG_FAILED_BANK, 32'h9, ack);
    reg_read(REG_ID, value);
    reg_read(REG_STRIPE_IDLE, value);
    reg_read(REG_FAILED_BANK, value);

    progress("counter writes read and clear, whatever their value");
    reg_write(REG_CNT_CORRECTED, 32'h1);
    reg_write(REG_CNT_UNCORRECTABLE, 32'h0);
    reg_write(REG_CNT_REBUILT, 32'hFFFF_FFFF);
    reg_write(REG_CNT_DROPPED, $urandom);
    ctrl_op(8'd1, REG_CNT_CTRL, $urandom, ack);
    progress($sformatf("CNT_CTRL cleared with %0d frames counted, its own included", ack[31:0]));
    reg_read(REG_CNT_CTRL, value);
    progress($sformatf("CNT_CTRL reads %0d right after its clear", value));

    // Clear CNT_CTRL back to back
    mac_pack_pct = 100;
    mac_gap_pct = 0;
    for (int i = 0; i < 8; i++) begin
      frames.push_back(make_frame(8'(i % 3 == 1 ? 2 : 1), REG_CNT_CTRL, $urandom, urange(64, 90)));
      mac_q.push_back(frames[i]);
    end
    foreach (frames[i]) wait_done(frames[i]);
    frames.delete();
    mac_pack_pct = 60;
    mac_gap_pct = 10;

    progress("writable registers");
    reg_write(REG_STRIPE_IDLE, 32'hFFFF_0123);
    reg_write(REG_STRIPE_IDLE, 32'h0);
    reg_write(REG_STRIPE_IDLE, 32'd256);
    reg_write(REG_ERR_INJECT, 32'h7FFF_FFFF);
    reg_read(REG_ERR_INJECT, value);
    reg_write(REG_ERR_INJECT, 32'h0);

    progress("frames that end in error");
    ctrl_op(8'd1, REG_FAILED_BANK, 32'hD, ack, 1, 100, 1);
    ctrl_op(8'd1, REG_STRIPE_IDLE, 32'h5, ack, 1, 64, 1);
    ctrl_op(8'd2, REG_ID, 32'h0, ack, 1, 64, 1);
    ctrl_op(8'd2, REG_STRIPE_IDLE, 32'h0, ack, 1, 4000, 1);
    reg_read(REG_FAILED_BANK, value);
    reg_read(REG_STRIPE_IDLE, value);
    ctrl_op(8'd2, REG_ID, 32'h0, ack, 1, 9600);

    progress("back-to-back frames between packets");
    mac_pack_pct = 100;
    mac_gap_pct = 0;
    for (int i = 0; i < 12; i++) begin
      if (i % 4 == 3) mac_q.push_back(make_packet(3, urange(64, 300)));
      else if (i % 4 == 1) frames.push_back(make_frame(8'd1, REG_STRIPE_IDLE, 32'd200 + i, urange(64, 90)));
      else frames.push_back(make_frame(8'd2, i % 3 ? REG_CNT_CTRL : REG_ID, 0, urange(64, 90)));
      if (i % 4 != 3) mac_q.push_back(frames[frames.size() - 1]);
    end
    foreach (frames[i]) wait_done(frames[i]);
    frames.delete();
    mac_pack_pct = 60;
    mac_gap_pct = 10;

    progress("frames in mid-traffic");
    tr_subports = 6;
    tr_max_len = 1200;
    tr_ctrl_pct = 10;
    tr_on = 1;
    clocks(3000);
    quiesce();
    tr_ctrl_pct = 0;

    progress("FAILED_BANK without the valid bit while no bank is marked");
    failed_bank_unmarked(32'h5);
    failed_bank_unmarked(32'h0);

    progress("FAILED_BANK, a refused second one and one without the valid bit");
    reg_write(REG_FAILED_BANK, 32'hB);
    reg_write(REG_FAILED_BANK, 32'hD);
    reg_write(REG_FAILED_BANK, 32'h5);
    reg_read(REG_FAILED_BANK, value);
    failed_bank_refused(3);
    tr_on = 1;
    clocks(2000);
    quiesce();

    progress("frames and a packet cut by an rx reset");
    for (int i = 0; i < 5; i++) begin
      ibw_packet victim = i == 1 ? make_packet(4, 9600) : make_frame(8'd1, REG_STRIPE_IDLE, 32'd77, 9600);
      if (i == 2) victim = make_frame(8'd2, REG_ID, 0, 9600);
      if (i == 3) victim = make_frame(8'd1, REG_CNT_DROPPED, $urandom, 9600);
      if (i == 4) victim = make_frame(8'd1, REG_CNT_CTRL, $urandom, 9600);
      mac_q.push_back(victim);
      while (victim.beat_ns.size() < 60) @(posedge clk_rx);
      #(off_edges(0.2 + 0.3 * i));
      rx_reset_pulse(reset_min_ns);
      settle_rx_reset();
      if (victim.acked && victim.ack[61:58] != ST_CUT || !victim.acked && !victim.dropped)
        model.error($sformatf("%s was not cut by the rx reset", victim.name()));
      reg_read(REG_STRIPE_IDLE, value);
    end
    p = make_frame(8'd1, REG_STRIPE_IDLE, 32'd99, 64);
    mac_q.push_back(p);
    while (p.beat_ns.size() < 1) @(posedge clk_rx);
    #(off_edges(1.5));
    rx_reset_pulse(reset_min_ns);
    settle_rx_reset();
    reg_read(REG_STRIPE_IDLE, value);
    p = make_frame(8'd1, REG_CNT_CTRL, $urandom, 64);
    mac_q.push_back(p);
    while (p.beat_ns.size() < 1) @(posedge clk_rx);
    #(off_edges(1.5));
    rx_reset_pulse(reset_min_ns);
    settle_rx_reset();
    reg_read(REG_CNT_CTRL, value);

    progress("clears that end with rx_error change nothing");
    hold_mask = 8'hFF;
    inject_memory(0, 1, 9, -1, 2, 200, page, found);
    if (found) begin
      take_page(page);
      issue(page, OP_READ_RELEASE);
    end
    inject_memory(4, 2, 3, 70, 2, 200, page, found);
    if (found) begin
      take_page(page);
      issue(page, OP_READ_RELEASE);
    end
    hold_mask = 0;
    release_held();
    wait_reads();
    for (int i = 0; i < 5; i++) ctrl_op(8'd1, 8'(REG_CNT_CORRECTED + i), $urandom, ack, 1, urange(64, 200), 1);
    check_counters();

    progress("clears of every counter after traffic");
    for (int i = 0; i < 5; i++) begin
      ctrl_op(8'd1, 8'(REG_CNT_CORRECTED + i), $urandom, ack);
      progress($sformatf("counter %h cleared at %0d", REG_CNT_CORRECTED + i, ack[31:0]));
    end
    check_counters();

    progress("STRIPE_IDLE values, 0 included");
    hold_mask = 8'hFF;
    reg_write(REG_STRIPE_IDLE, 0);
    idle_pair(7, 600);
    reg_write(REG_STRIPE_IDLE, 20);
    idle_pair(8, 200);
    reg_write(REG_STRIPE_IDLE, 300);
    idle_pair(9, 150);
    hold_mask = 0;
    release_held();
    check_counters();

    idle_every_context();
    idle_close_while_flushing();
  endtask

  // Idle stripes close at once, two of them in one parity bank whose flushes wait behind reads,
  // and the later one must not take another page while it waits for its flush
  task automatic idle_close_while_flushing();
    ibw_page base[$];
    ibw_page pages[$];
    bit tight[$];
    ibw_packet first;
    ibw_packet again;
    ibw_page a;
    ibw_page b;
    bit found_a;
    bit found_b;
    ibw_packet p;
    clean_core_reset();
    progress("idle closes of two stripes with parity bank 5 behind reads of bank 5");
    default_settings();
    rd_auto = 0;
    hold_mask = 8'hFF;
    mac_gap_pct = 0;
    mac_pack_pct = 100;
    st_ready_pct = 100;
    reg_write(REG_STRIPE_IDLE, 0);
    pages_in_every_bank(base);
    for (int s = 0; s < 12; s++) mac_q.push_back(make_packet(s, 128));
    mac_q.push_back(make_packet(13, 128));
    first = make_packet(21, 128);
    mac_q.push_back(first);
    wait_done(first);
    pages.push_back(base[page_in_bank(base, 5)]);
    tight.push_back(0);
    stream_set(pages, tight);
    stream_on = 1;
    clocks(20);
    reg_write(REG_STRIPE_IDLE, 40);
    clocks(30);
    again = make_packet(21, 128);
    mac_q.push_back(again);
    wait_done(again);
    clocks(100);
    stream_on = 0;
    quiesce();
    wait_page(first, 0, a, found_a);
    wait_page(again, 0, b, found_b);
    if (found_a && found_b && a.stripe == b.stripe)
      model.error($sformatf("subport 21 added a page to its stripe in row %0d after it had been idle for STRIPE_IDLE", a.row));
    hold_mask = 0;
    release_held();
    check_counters();
  endtask

  // Sixteen stripes open one after another and each closes on its own idle time
  task automatic idle_every_context();
    ibw_packet first[16];
    ibw_packet second[16];
    ibw_page a;
    ibw_page b;
    bit found_a;
    bit found_b;
    int closed = 0;
    clean_core_reset();
    progress("16 one-page stripes, each closed by its own idle time");
    default_settings();
    rd_auto = 0;
    hold_mask = 8'hFF;
    mac_gap_pct = 0;
    mac_pack_pct = 100;
    reg_write(REG_STRIPE_IDLE, 150);
    for (int s = 0; s < 16; s++) begin
      first[s] = make_packet(s, 128);
      mac_q.push_back(first[s]);
    end
    foreach (first[s]) wait_done(first[s]);
    clocks(500);
    for (int s = 15; s >= 0; s--) begin
      second[s] = make_packet(s, 128);
      mac_q.push_back(second[s]);
    end
    foreach (second[s]) wait_done(second[s]);
    for (int s = 0; s < 16; s++) begin
      wait_page(first[s], 0, a, found_a);
      wait_page(second[s], 0, b, found_b);
      if (found_a && found_b && a.stripe != b.stripe) closed++;
    end
    progress($sformatf("%0d of 16 idle stripes closed before the next page of their subport", closed));
    if (closed != 16) model.error("an idle stripe took a page after STRIPE_IDLE had passed");
    hold_mask = 0;
    release_held();
    check_counters();
  endtask

  // Two one-page packets of a subport, some idle cycles apart
  task automatic idle_pair(int subport, int gap);
    ibw_packet first = make_packet(subport, 100);
    ibw_packet second = make_packet(subport, 100);
    ibw_page a;
    ibw_page b;
    bit found_a;
    bit found_b;
    mac_q.push_back(first);
    wait_done(first);
    clocks(gap);
    mac_q.push_back(second);
    wait_done(second);
    wait_page(first, 0, a, found_a);
    wait_page(second, 0, b, found_b);
    if (found_a && found_b)
      progress($sformatf("STRIPE_IDLE %0d, gap %0d: rows %0d and %0d", model.stripe_idle, gap, a.row, b.row));
  endtask

  // ---------------------------------------------------------------------------
  // Counter clears

  task automatic counter_clear(bit [7:0] address, output bit [31:0] value, input bit timed = 0);
    ibw_packet p = make_frame(8'd1, address, $urandom, urange(64, 96));
    p.timed = timed;
    mac_q.push_back(p);
    wait_done(p);
    value = p.ack[31:0];
  endtask

  // Check offset coverage
  function automatic void offsets_met(int kind, int first, int last, string what);
    string line = "";
    int missing = 0;
    for (int d = first; d <= last; d++) begin
      line = {line, $sformatf(" %0d:%0d", d, model.offset_seen[kind][d])};
      if (model.offset_seen[kind][d] == 0) missing++;
    end
    progress($sformatf("%s beats met by exact clears, by cycles before the acknowledgement:%s", what, line));
    if (missing > 0) model.error($sformatf("%s: %0d offsets around the clear were never met", what, missing));
  endfunction

  function automatic void clear_figures();
    progress($sformatf("clears: %0d corrected, %0d uncorrectable, %0d rebuilt, %0d dropped, %0d frames; %0d exact, %0d held to bounds",
                       model.clears[0], model.clears[1], model.clears[2], model.clears[3], model.clears[4],
                       model.clears_exact, model.clears_bounded));
  endfunction

  // Clears of the rd_ counters while reads return counted beats back to back. Each acknowledgement
  // comes at its earliest edge, so every beat lies on the side of the clear that its offset gives.
  task automatic clear_offsets();
    ibw_page corrected;
    ibw_page uncorrectable;
    ibw_page rebuilt;
    ibw_page pages[$];
    bit tight[$];
    bit found_corrected;
    bit found_uncorrectable;
    bit [31:0] value;
    bit [7:0] address;
    int fail = -1;
    clean_core_reset();
    progress("clears of the ECC counters while corrected and uncorrectable beats are read");
    default_settings();
    rd_auto = 0;
    hold_mask = 8'hFF;
    mac_gap_pct = 0;
    st_ready_pct = 100;
    inject_memory(1, 0, 7, -1, 3, 64, corrected, found_corrected);
    inject_memory(2, 3, 12, 50, 3, 64, uncorrectable, found_uncorrectable);
    if (!found_corrected || !found_uncorrectable) return;

    // Clear at random phases
    pages.push_back(corrected);
    pages.push_back(uncorrectable);
    tight = '{0, 0};
    stream_set(pages, tight);
    stream_on = 1;
    clocks(20);
    for (int trial = 0; trial < 32; trial++) begin
      clocks(urange(0, 7));
      counter_clear(trial % 2 ? REG_CNT_UNCORRECTABLE : REG_CNT_CORRECTED, value, 1);
    end
    offsets_met(0, 3, 10, "corrected");
    offsets_met(1, 3, 10, "uncorrectable");
    stream_on = 0;
    wait_reads();

    // Put a page in every bank
    for (int i = 0; i < 14; i++) mac_q.push_back(make_packet(4, 64));
    quiesce();
    foreach (held[i]) begin
      if (fail < 0 && held[i].pkt.subport == 4 && held[i].bank != corrected.bank && held[i].bank != uncorrectable.bank) begin
        fail = held[i].bank;
        rebuilt = held[i];
      end
    end
    if (fail < 0) begin
      model.error("no page of subport 4 outside the banks of the injected pages");
      return;
    end
    progress($sformatf("clears of the counters while pages of failed bank %0d are rebuilt back to back", fail));
    reg_write(REG_FAILED_BANK, 32'h8 | fail);
    pages = '{rebuilt, corrected, rebuilt, uncorrectable};
    tight = '{0, 0, 0, 0};
    stream_set(pages, tight);
    stream_on = 1;
    clocks(20);
    for (int trial = 0; trial < 72; trial++) begin
      clocks(urange(0, 7));
      case (trial % 4)
        0, 2: address = REG_CNT_REBUILT;
        1: address = REG_CNT_CORRECTED;
        default: address = REG_CNT_UNCORRECTABLE;
      endcase
      counter_clear(address, value, 1);
    end
    offsets_met(2, 2, 9, "rebuilt");
    stream_on = 0;
    wait_reads();
    hold_mask = 0;
    release_held();
    rd_auto = 1;
    check_counters();
    clear_figures();
  endtask

  // Clears of the ECC counters while the updates and the flush of a stripe read an accumulator word
  // with an error. The order is free for those reads, so the sum is what is held. Stripes flushed
  // before a clear are in its value, and a stripe opened after it is not.
  task automatic clear_accumulator();
    ibw_packet p;
    ibw_packet frame;
    bit [31:0] value;
    int parity;
    clean_core_reset();
    progress("clears of the ECC counters while accumulator words with errors are read");
    default_settings();
    rd_auto = 0;
    hold_mask = 8'hFF;
    mac_gap_pct = 0;
    mac_pack_pct = 100;
    st_ready_pct = 100;
    reg_write(REG_STRIPE_IDLE, 0);

    // Subport 12 fills one stripe at a time, whose parity bank follows its rotation from the core reset.
    // A double error lands on the stripe's first update and is read by every later one and the flush.
    // The clear goes behind page 1 to 7 in turn, and the last stripe takes a single error on its
    // seventh page, which only the flush reads.
    for (int stripe = 0; stripe < 8; stripe++) begin
      int start_count = model.acc_injections;
      bit single = stripe == 7;
      parity = (12 + stripe) % 8;
      model.acc_mode = 1;
      if (!single) reg_write(REG_ERR_INJECT, double_error(parity, stripe));
      for (int page = 0; page < 7; page++) begin
        if (single && page == 6) begin
          wait_done(p);
          reg_write(REG_ERR_INJECT, 32'h8000_2020 | parity | 2 << 3 | 33 << 6);
        end
        p = make_packet(12, 128);
        if (single && page == 6) p.acc_bank = parity;
        mac_q.push_back(p);
        if (page == (single ? 6 : stripe)) begin
          frame = make_frame(8'd1, single ? REG_CNT_CORRECTED : REG_CNT_UNCORRECTABLE, $urandom);
          mac_q.push_back(frame);
        end
      end
      wait_done(p);
      wait_done(frame);
      if (model.acc_injections == start_count)
        model.error($sformatf("accumulator injection into bank %0d did not land in the stripe of subport 12", parity));
    end
    quiesce();

    progress("clears after the stripes have flushed, and before a stripe opens");
    model.acc_mode = 2;
    counter_clear(REG_CNT_CORRECTED, value);
    counter_clear(REG_CNT_UNCORRECTABLE, value);
    model.acc_mode = 0;
    parity = (12 + 8) % 8;
    reg_write(REG_ERR_INJECT, double_error(parity, 5));
    counter_clear(REG_CNT_UNCORRECTABLE, value);
    for (int page = 0; page < 7; page++) mac_q.push_back(make_packet(12, 128));
    quiesce();
    model.acc_mode = 2;
    counter_clear(REG_CNT_UNCORRECTABLE, value);
    progress($sformatf("the poisoned stripe opened after the clear counted %0d uncorrectable reads", value));
    model.acc_mode = 0;
    hold_mask = 0;
    release_held();
    rd_auto = 1;
    check_counters();
    clear_figures();
  endtask

  // A clear offered at the first clk_rx edge after a reset ends is taken when rx_ready rises
  task automatic clear_after_reset(int kind, bit [7:0] address);
    ibw_packet frame = make_frame(8'd1, address, $urandom);
    int release_edge;
    int taken_edge;
    string which = kind == 0 ? "rx reset" : kind == 1 ? "core reset" : "both resets";
    tr_on = 0;
    quiesce(20);
    #(off_edges(0.4));
    if (kind != 1) begin
      marker_frame = frame;
      marker_is_frame = 1;
    end
    case (kind)
      0: rx_reset_pulse(reset_min_ns);
      1: core_reset_pulse(reset_min_ns);
      default: fork
        core_reset_pulse(reset_min_ns);
        rx_reset_pulse(reset_min_ns);
      join
    endcase
    release_edge = rx_cyc;
    if (kind == 1) mac_q.push_back(frame);
    while (frame.beat_ns.size() == 0 && rx_cyc - release_edge < 1000) @(posedge clk_rx);
    taken_edge = rx_cyc;
    wait_done(frame);
    if (frame.offered_rx_cycle != release_edge)
      model.error($sformatf("the clear after the %s was offered at clk_rx edge %0d, not at the first edge %0d after it",
                            which, frame.offered_rx_cycle, release_edge));
    progress($sformatf("clear of counter %h offered at the first clk_rx edge after the %s, taken about %0d edges later, value %0d",
                       address, which, taken_edge - release_edge, frame.ack[31:0]));
  endtask

  // A clear cut by a core reset gets no acknowledgement, and every counter starts again from 0
  task automatic clear_cut_by_core_reset();
    ibw_packet victim = make_frame(8'd1, REG_CNT_CTRL, $urandom, 9600);
    progress("a clear cut by a core reset");
    tr_on = 0;
    quiesce(20);
    mac_q.push_back(victim);
    while (victim.beat_ns.size() < 60) @(posedge clk_rx);
    #(off_edges(0.7));
    core_reset_pulse(reset_min_ns);
    if (!victim.lost) model.error($sformatf("%s was not cut by the core reset", victim.name()));
    check_counters();
  endtask

  // Resets in mid-traffic (kind 0 rx alone, 1 core alone, 2 both)
  task automatic test_resets(int kind);
    int reps = kind == 1 ? 10 : 14;
    bit [31:0] value;
    int idle_value = 100 + seed % 50;
    default_settings();
    tr_subports = 8;
    tr_max_len = 2000;
    tr_ctrl_pct = 3;
    st_ready_pct = 80;
    model.drops_allowed = 0;
    reg_write(REG_STRIPE_IDLE, idle_value);
    reg_write(REG_ERR_INJECT, 32'h0000_1234);
    for (int rep = 0; rep < reps; rep++) begin
      int n0;
      real offset;
      bit pin = kind != 0 && rep % 3 == 2;
      if (kind == 0 && rep == reps / 2) reg_write(REG_FAILED_BANK, 32'h8 | seed % 8, 0);
      tr_on = 1;
      if (pin) hold_mask = 8'hFF;
      clocks(urange(200, pin ? 900 : 1400));
      if (kind == 0) begin
        hold_mask = 8'hFF;
        clocks(urange(50, 300));
      end
      n0 = rx_accepts;
      while (rx_accepts == n0) @(posedge clk_rx);
      offset = (rep * 0.77 + (seed % 7) * 0.31);
      offset = offset - 12.0 * $floor(offset / 12.0);
      #(off_edges(offset + 0.05));
      progress($sformatf("reset %0d of %0d, %.2f ns after a beat, %0d rows live", rep + 1, reps, offset, model.live_rows()));
      if (kind == 0 && rep % 3 == 1) begin
        marker_frame = make_frame(8'd1, rep % 2 ? REG_CNT_DROPPED : REG_CNT_CTRL, $urandom);
        marker_is_frame = 1;
      end
      if (kind == 0) begin
        rx_reset_pulse(reset_min_ns);
      end else if (kind == 1) begin
        core_reset_pulse(reset_min_ns);
      end else begin
        real skew = off_edges(urange(1, 14000) / 1000.0);
        case (rep % 4)
          0: fork
               core_reset_pulse(reset_min_ns);
               rx_reset_pulse(reset_min_ns);
             join
          1: fork
               rx_reset_pulse(reset_min_ns);
               begin #(skew); core_reset_pulse(reset_min_ns); end
             join
          2: fork
               core_reset_pulse(reset_min_ns);
               begin #(skew); rx_reset_pulse(reset_min_ns); end
             join
          default: fork
               rx_reset_pulse(reset_min_ns + 10.0);
               begin #(skew * 0.5); core_reset_pulse(reset_min_ns); end
             join
        endcase
      end

      // Accesses from the first cycle after the reset are already offered
      if (kind == 0) begin
        settle_rx_reset();
        hold_mask = 0;
        release_held();
        reg_read(REG_STRIPE_IDLE, value, 0);
        reg_read(REG_ERR_INJECT, value, 0);
        reg_read(REG_FAILED_BANK, value, 0);
        reg_read(REG_CNT_CTRL, value, 0);
      end else begin
        hold_mask = 0;
        if (rep % 2 == 0) reg_write(8'(REG_CNT_CORRECTED + rep / 2 % 5), $urandom, 0);
        reg_read(REG_ID, value, 0);
        reg_read(REG_FAILED_BANK, value, 0);
        reg_read(REG_STRIPE_IDLE, value, 0);
        reg_read(REG_ERR_INJECT, value, 0);
        reg_read(REG_CNT_CTRL, value, 0);
        if (pin) begin
          progress("rows after the reset: filling without releases");
          rd_auto = 0;
          for (int t = 0; t < 400 && model.live_rows() < 48; t++) clocks(50);
          progress($sformatf("%0d rows hold live pages", model.live_rows()));
          rd_auto = 1;
        end
        reg_write(REG_STRIPE_IDLE, idle_value, 0);
        reg_write(REG_ERR_INJECT, 32'h0000_1234, 0);
      end
    end
    check_counters();
    for (int i = 0; i < 5; i++) clear_after_reset(kind, 8'(REG_CNT_CORRECTED + (i + kind) % 5));
    if (kind == 1) clear_cut_by_core_reset();
    check_counters();
    clear_figures();
    if (kind == 0) begin
      for (int rep = 0; rep < 4; rep++) rebuild_after_cut(rep);
      check_counters();
    end
  endtask

  // A packet cut mid-page leaves beats in its stripe: later pages of the stripe must still rebuild
  task automatic rebuild_after_cut(int rep);
    ibw_packet first;
    ibw_packet victim;
    ibw_packet after;
    ibw_page page;
    bit found;
    clean_core_reset();
    progress($sformatf("rebuilt reads in the stripe of a packet cut by an rx reset (%0d)", rep + 1));
    default_settings();
    rd_auto = 0;
    hold_mask = 8'hFF;
    mac_gap_pct = 0;
    reg_write(REG_STRIPE_IDLE, 0);
    first = make_packet(9, 200 + 64 * rep);
    victim = make_packet(9, 9600);
    victim.force_lane = 0;
    mac_q.push_back(first);
    mac_q.push_back(victim);
    while (victim.beat_ns.size() < 41 + 5 * rep) @(posedge clk_rx);
    #(off_edges(0.4));
    rx_reset_pulse(reset_min_ns);
    settle_rx_reset();
    after = make_packet(9, 600);
    mac_q.push_back(after);
    quiesce();
    if (!victim.dropped) model.error($sformatf("%s was not cut by the rx reset", victim.name()));
    wait_page(after, 0, page, found);
    if (found) rebuild_page_bank(page.bank);
  endtask

  // Design review cases R1 and R2, the second review cases 1, 3, 4 and 5, and the protocol models' cases
  task automatic test_review();
    bit [31:0] value;
    ibw_packet a;
    ibw_packet b;
    ibw_page page_a;
    ibw_page page_b;
    bit found;
    int same_row = 0;
    default_settings();
    rd_auto = 0;
    st_ready_pct = 100;
    model.strict_timing = 1;

    progress("R1: idle close of a released stripe, then a stripe in the same row");
    reg_write(REG_STRIPE_IDLE, 16);
    for (int rep = 0; rep < 24; rep++) begin
      a = make_packet(1, 100);
      mac_q.push_back(a);
      wait_page(a, 0, page_a, found);
      if (!found) break;
      take_page(page_a);
      issue(page_a, OP_READ_RELEASE);
      clocks(rep * 2);
      b = make_packet(rep % 2 ? 1 : 2, 128);
      mac_q.push_back(b);
      wait_page(b, 0, page_b, found);
      if (!found) break;
      take_page(page_b);
      issue(page_b, OP_READ_RELEASE);
      wait_reads();
      if (page_b.row == page_a.row) same_row++;
      clocks(60);
    end
    progress($sformatf("R1: the new stripe took the released row in %0d of 24 cases", same_row));
    if (same_row == 0) model.note("R1: no stripe reused the row of the stripe just closed");

    for (int rep = 0; rep < 2; rep++) begin
      clean_core_reset();
      progress($sformatf("R2: 20 subports, one-page stripes, rebuilt reads (%0d)", rep + 1));
      hold_mask = 8'hFF;
      for (int i = 0; i < 46; i++) mac_q.push_back(make_packet(i % 20, urange(64, 128)));
      quiesce();
      rebuild_busiest();
    end

    clean_core_reset();
    progress("second review 1: FAILED_BANK while stripes are open and traffic continues");
    hold_mask = 8'hFF;
    rd_auto = 1;
    tr_subports = 10;
    tr_min_len = 300;
    tr_max_len = 1500;
    tr_small_pct = 0;
    tr_on = 1;
    clocks(500);
    begin
      int bank = busiest_bank(held);
      ibw_packet frame = make_frame(8'd1, REG_FAILED_BANK, 32'h8 | bank);
      ibw_page keep[$];
      hold_mask = 8'(1 << bank);
      foreach (held[i]) if (held[i].bank == bank) keep.push_back(held[i]); else avail.push_back(held[i]);
      held = keep;
      mac_q.push_back(frame);
      clocks(800);
      wait_done(frame);
      tr_on = 0;
      quiesce();
      fail_and_rebuild_held(bank);
    end

    for (int rep = 0; rep < 2; rep++) begin
      clean_core_reset();
      progress($sformatf("second review 3: idle closes while other stripes of the parity bank update (%0d)", rep + 1));
      default_settings();
      rd_auto = 0;
      hold_mask = 8'hFF;
      reg_write(REG_STRIPE_IDLE, 24);
      tr_subports = 12;
      tr_min_len = 64;
      tr_max_len = 700;
      tr_small_pct = 50;
      mac_gap_pct = 30;
      mac_gap_max = 12;
      tr_on = 1;
      for (int t = 0; t < 2000 && model.live_rows() < 44; t++) clocks(20);
      quiesce();
      rebuild_busiest();
    end

    clean_core_reset();
    progress("second review 4: 16 subports with one-page packets in turn");
    default_settings();
    model.strict_close = 1;
    rd_auto = 0;
    hold_mask = 8'hFF;
    reg_write(REG_STRIPE_IDLE, 0);
    tr_subports = 16;
    tr_round_robin = 1;
    tr_next_sub = 0;
    tr_min_len = 97;
    tr_max_len = 128;
    tr_small_pct = 0;
    begin
      int full0 = model.full_stripes;
      for (int i = 0; i < 16 * 15; i++) begin
        mac_q.push_back(make_packet(i % 16, urange(97, 128)));
        while (mac_q.size() > 3) @(posedge clk_rx);
      end
      quiesce();
      progress($sformatf("second review 4: %0d stripes filled to seven pages", model.full_stripes - full0));
      if (model.full_stripes - full0 < 32) model.error("16 subports in turn did not fill their stripes");
    end
    model.strict_close = 0;
    hold_mask = 0;
    release_held();
    rd_auto = 1;

    for (int rep = 0; rep < 4; rep++) begin
      ibw_packet p;
      ibw_page page;
      bit found5;
      clean_core_reset();
      progress($sformatf("second review 5: rx_valid low mid-page beyond STRIPE_IDLE (%0d)", rep + 1));
      default_settings();
      rd_auto = 0;
      hold_mask = 8'hFF;
      mac_gap_pct = 0;
      reg_write(REG_STRIPE_IDLE, 8);
      mac_q.push_back(make_packet(3, 200));
      p = make_packet(5, 384);
      p.force_lane = 0;
      p.gap_after_beat = 4 * (rep % 3) + 1 + rep % 2;
      p.gap_cycles = 40;
      mac_q.push_back(p);
      mac_q.push_back(make_packet(6, 300));
      quiesce();
      wait_page(p, rep % 3, page, found5);
      if (found5) begin
        rebuild_page_bank(page.bank);
      end
    end
    check_counters();

    for (int parity = 0; parity < 8; parity++) fail_under_reads(parity, parity % 2 == 0);
    for (int rep = 0; rep < 3; rep++) fail_behind_stalled_page(rep);
    for (int index = 0; index < 7; index += 2) small_pages_rebuild(64, 7, index);
    for (int index = 0; index < 2; index++) small_pages_rebuild(160, 14, 3 * index + 1);

    drain();
    clean_core_reset();
    default_settings();
    model.strict_timing = 0;
    test_closure();

    drain();
    clean_core_reset();
    test_live();
    test_rotation();
  endtask

  // Pages of earlier full stripes of subport 20, held, in every bank
  task automatic pages_in_every_bank(output ibw_page pages[$]);
    mac_q.push_back(make_packet(20, 896));
    mac_q.push_back(make_packet(20, 896));
    quiesce();
    pages = held;
  endtask

  function automatic int page_in_bank(ibw_page pages[$], int bank);
    foreach (pages[i]) if (pages[i].bank == bank && pages[i].beats == 4) return i;
    return -1;
  endfunction

  // Wait for an acknowledgement while reads go on, then stop them if it is late
  task automatic wait_ack_under_reads(ibw_packet frame, int limit, string what);
    int start = cyc;
    while (!frame.done && !frame.lost && cyc - start < limit) @(posedge clk_core);
    if (!frame.done) begin
      model.error($sformatf("%s: no acknowledgement within %0d cycles of continuous reads", what, limit));
      stream_on = 0;
      wait_done(frame);
    end else begin
      progress($sformatf("%s: acknowledged %0d cycles after the frame ended", what, cyc - start));
    end
  endtask

  // A stripe waits to flush behind continuous reads of its parity bank when FAILED_BANK names the bank
  // of its page: open, among nine other open stripes, or flushing after its idle close
  task automatic fail_under_reads(int parity, bit flushing);
    ibw_page base[$];
    ibw_page pages[$];
    bit tight[$];
    ibw_page target;
    ibw_packet p;
    ibw_packet frame;
    bit found;
    int fail;
    int index;
    int other;
    int subport = 24 + parity;
    clean_core_reset();
    progress($sformatf("FAILED_BANK while a stripe with parity bank %0d %s behind reads of that bank",
                       parity, flushing ? "flushes" : "is open"));
    default_settings();
    rd_auto = 0;
    hold_mask = 8'hFF;
    mac_gap_pct = 0;
    st_ready_pct = 100;
    reg_write(REG_STRIPE_IDLE, 0);
    pages_in_every_bank(base);
    if (flushing) begin
      reg_write(REG_STRIPE_IDLE, 1);
    end else begin
      for (int s = 10; s < 19; s++) begin
        p = make_packet(s, 128);
        mac_q.push_back(p);
        wait_done(p);
      end
    end

    // Start the reads of the parity bank, then write the page
    index = page_in_bank(base, parity);
    pages.push_back(base[index]);
    tight.push_back(0);
    stream_set(pages, tight);
    stream_on = 1;
    clocks(20);
    p = make_packet(subport, 128);
    mac_q.push_back(p);
    wait_page(p, 0, target, found);
    if (!found) begin
      stream_on = 0;
      return;
    end
    fail = target.bank;
    frame = make_frame(8'd1, REG_FAILED_BANK, 32'h8 | fail);
    mac_q.push_back(frame);
    while (!frame.eop_sent) @(posedge clk_core);
    wait_ack_under_reads(frame, 1500, $sformatf("FAILED_BANK %0d", fail));

    // Read the page rebuilt while the reads of the parity bank go on
    take_page(target);
    issue(target, OP_READ_RELEASE);
    clocks(60);

    // Flush full stripes, the first in the same parity bank, while reads of another bank pass the waiting flush writes
    other = -1;
    foreach (base[i]) if (base[i].bank != parity && base[i].bank != fail && other < 0) other = i;
    pages.delete();
    tight.delete();
    for (int n = 4; n < 10; n++) begin
      for (int k = 0; k < n; k++) begin
        pages.push_back(base[index]);
        tight.push_back(0);
      end
      pages.push_back(base[other]);
      tight.push_back(1);
    end
    stream_set(pages, tight);
    for (int rep = 0; rep < 3; rep++) begin
      p = make_packet(parity, 896);
      mac_q.push_back(p);
      wait_done(p);
      clocks(80);
    end
    stream_on = 0;
    wait_reads();
    rd_auto = 1;
    fail_and_rebuild_held(fail);
    check_counters();
  endtask

  // FAILED_BANK right behind the page that completes a stripe, while reads of its bank stall its data writes
  task automatic fail_behind_stalled_page(int rep);
    ibw_page base[$];
    ibw_page pages[$];
    ibw_page page;
    bit tight[$];
    bit [7:0] used;
    ibw_packet first;
    ibw_packet last;
    ibw_packet frame;
    bit found;
    int subport = 3 + rep;
    int parity = subport;
    int fail = -1;
    int index;
    clean_core_reset();
    progress($sformatf("FAILED_BANK right behind a page whose writes wait for reads of its bank (%0d)", rep + 1));
    default_settings();
    rd_auto = 0;
    hold_mask = 8'hFF;
    mac_gap_pct = 0;
    mac_pack_pct = 100;
    st_ready_pct = 100;
    reg_write(REG_STRIPE_IDLE, 0);
    pages_in_every_bank(base);

    // Six pages leave one data bank of the stripe, which the seventh must take
    first = make_packet(subport, 768);
    mac_q.push_back(first);
    wait_done(first);
    used = 8'(1 << parity);
    for (int seq = 0; seq < 6; seq++) begin
      wait_page(first, seq, page, found);
      if (found) used[page.bank] = 1;
    end
    for (int b = 0; b < 8; b++) if (!used[b]) fail = b;
    if ($countones(used) != 7 || fail < 0) begin
      model.error($sformatf("six pages of subport %0d with parity bank %0d leave banks %b unused", subport, parity, ~used));
      return;
    end
    index = page_in_bank(base, fail);
    for (int k = 0; k < 6 + 2 * rep; k++) begin
      pages.push_back(base[index]);
      tight.push_back(0);
    end
    stream_set(pages, tight);
    stream_on = 1;
    last = make_packet(subport, 64 + 32 * rep);
    last.force_lane = 0;
    frame = make_frame(8'd1, REG_FAILED_BANK, 32'h8 | fail);
    mac_q.push_back(last);
    mac_q.push_back(frame);
    while (!frame.eop_sent) @(posedge clk_core);
    clocks(10 + 8 * rep);
    stream_on = 0;
    wait_done(frame);
    wait_page(last, 0, page, found);
    if (found && page.bank != fail)
      model.error($sformatf("the seventh page of the stripe went to bank %0d, the only unused data bank is %0d", page.bank, fail));

    // Later pages avoid the failed bank
    for (int i = 0; i < 4; i++) mac_q.push_back(make_packet(subport + 8 * i, 900));
    quiesce();
    rd_auto = 1;
    fail_and_rebuild_held(fail);
    check_counters();
  endtask

  // Short pages of one subport back to back fill stripes, then every page in the failed bank is rebuilt
  task automatic small_pages_rebuild(int len, int count, int index);
    ibw_packet packets[$];
    ibw_page page;
    bit found;
    clean_core_reset();
    progress($sformatf("%0d packets of %0d bytes back to back on one subport, failing the bank of page %0d",
                       count, len, index));
    default_settings();
    rd_auto = 0;
    hold_mask = 8'hFF;
    mac_gap_pct = 0;
    mac_pack_pct = 100;
    mac_lane_random = 0;
    st_ready_pct = 100;
    for (int i = 0; i < count; i++) begin
      packets.push_back(make_packet(6, len));
      mac_q.push_back(packets[i]);
    end
    quiesce();
    wait_page(packets[index / ((len + 127) / 128)], index % ((len + 127) / 128), page, found);
    if (found) rebuild_page_bank(page.bank);
    check_counters();
  endtask

  // Fail the bank that holds the most held pages and read them all rebuilt
  task automatic rebuild_busiest();
    int bank = busiest_bank(held);
    rebuild_page_bank(bank);
  endtask

  task automatic rebuild_page_bank(int bank);
    foreach (held[i]) if (held[i].bank != bank) avail.push_back(held[i]);
    begin
      ibw_page keep[$];
      foreach (held[i]) if (held[i].bank == bank) keep.push_back(held[i]);
      held = keep;
    end
    hold_mask = 8'(1 << bank);
    rd_auto = 1;
    wait_reads();
    reg_write(REG_FAILED_BANK, 32'h8 | bank);
    fail_and_rebuild_held(bank);
  endtask

  task automatic test_stress();
    int phases = 14;
    bit [31:0] value;
    model.drops_allowed = 1;
    for (int phase = 0; phase < phases; phase++) begin
      int event_kind = urange(0, 9);

      // Fail a bank in set phases, the second after a core reset has cleared the first
      if (phase == 3 || phase == 10) event_kind = 3;
      else if (phase == 9) event_kind = 2;
      else if (event_kind == 3) event_kind = 4;
      default_settings();
      tr_subports = urange(1, 24);
      tr_min_len = 64;
      tr_max_len = chance(30) ? 9600 : urange(64, 2000);
      tr_small_pct = urange(0, 80);
      tr_err_pct = urange(0, 10);
      tr_ctrl_pct = urange(0, 4);
      tr_round_robin = chance(30);
      mac_pack_pct = urange(0, 100);
      mac_gap_pct = urange(0, 40);
      mac_gap_max = urange(1, 20);
      st_ready_pct = urange(40, 100);
      rd_gap_pct = urange(0, 40);
      op_read_release_pct = urange(20, 90);
      tr_clear_pct = urange(0, 3);
      progress($sformatf("phase %0d: %0d subports, up to %0d bytes, event %0d", phase, tr_subports, tr_max_len, event_kind));
      if (event_kind == 3 && !model.fail_valid) begin
        hold_mask = 8'(1 << urange(0, 7));
        hold_cap = 20;
      end
      tr_on = 1;
      clocks(400);

      // Clear one counter in mid-traffic, each in turn
      mac_q.push_back(make_frame(8'd1, 8'(REG_CNT_CORRECTED + phase % 5), $urandom));
      clocks(urange(400, 2100));
      case (event_kind)
        0: reg_write(REG_STRIPE_IDLE, chance(30) ? 0 : urange(4, 400), 0);
        1: begin
             #(off_edges(urange(0, 3000) / 1000.0));
             rx_reset_pulse(reset_min_ns + urange(0, 10));
             settle_rx_reset();
           end
        2: begin
             #(off_edges(urange(0, 3000) / 1000.0));
             core_reset_pulse(reset_min_ns + urange(0, 10));
           end
        3: if (hold_mask != 0) begin
             int bank = 0;
             ibw_packet frame;
             for (int b = 0; b < 8; b++) if (hold_mask[b]) bank = b;
             frame = make_frame(8'd1, REG_FAILED_BANK, 32'h8 | bank);
             mac_q.push_back(frame);
             wait_done(frame);
             fail_and_rebuild_held(bank);
           end
        4: check_counters();
        default: clocks(urange(100, 1000));
      endcase
      hold_mask = 0;
      release_held();
    end
    check_counters();
    clear_figures();
    if (model.rebuilt_reads == 0) model.error("no page was read rebuilt");
  endtask

  // The two stripes written least recently close when a new stripe finds two free contexts. Subport 0
  // writes first and subport 13 second. With an rx reset, a packet of subport 20 is cut in its first
  // page in between, and the cut entry looks subport 0 up.
  task automatic lru_close(bit cut);
    ibw_packet first[14];
    ibw_packet again[14];
    ibw_packet later[3];
    ibw_packet p;
    ibw_packet victim;
    string after_cut = cut ? ", after an rx reset" : "";
    ibw_page old_page;
    ibw_page new_page;
    bit found_old;
    bit found_new;
    int subports[3] = '{1, 0, 13};
    clean_core_reset();
    progress($sformatf("two stripes closed for want of a context%s", after_cut));
    default_settings();
    rd_auto = 0;
    hold_mask = 8'hFF;
    mac_gap_pct = 0;
    st_ready_pct = 100;
    reg_write(REG_STRIPE_IDLE, 0);

    // Open 14 stripes in turn, then write again to all but the first and the last
    for (int s = 0; s < 14; s++) begin
      first[s] = make_packet(s, 128);
      mac_q.push_back(first[s]);
      wait_done(first[s]);
    end
    for (int s = 1; s < 13; s++) begin
      again[s] = make_packet(s, 128);
      mac_q.push_back(again[s]);
      wait_done(again[s]);
    end
    if (cut) begin
      victim = make_packet(20, 9600);
      victim.force_lane = 0;
      victim.gap_after_beat = 1;
      victim.gap_cycles = 200;
      mac_q.push_back(victim);
      while (victim.beat_ns.size() < 2) @(posedge clk_rx);
      clocks(40);
      #(off_edges(0.3));
      rx_reset_pulse(reset_min_ns);
      settle_rx_reset();
      if (!victim.dropped) model.error($sformatf("%s was not cut by the rx reset", victim.name()));
    end

    // New stripes leave two contexts free, and the last of them closes two stripes
    for (int s = 14; s < (cut ? 15 : 17); s++) begin
      p = make_packet(s, 128);
      mac_q.push_back(p);
      wait_done(p);
      clocks(40);
    end

    // Subport 1 goes on in its stripe, subports 0 and 13 open new ones
    foreach (subports[i]) begin
      later[i] = make_packet(subports[i], 128);
      mac_q.push_back(later[i]);
      wait_done(later[i]);
      wait_page(subports[i] == 1 ? again[1] : first[subports[i]], 0, old_page, found_old);
      wait_page(later[i], 0, new_page, found_new);
      if (!found_old || !found_new) continue;
      if (subports[i] == 1 && old_page.stripe != new_page.stripe)
        model.error($sformatf("the stripe of subport 1 in row %0d closed, but two stripes were written before it", old_page.row));
      if (subports[i] != 1 && old_page.stripe == new_page.stripe)
        model.error($sformatf("the stripe of subport %0d in row %0d took a page, but it was one of the two written least recently",
                              subports[i], old_page.row));
    end
    progress("the two stripes written least recently closed");
    hold_mask = 0;
    release_held();
    check_counters();
  endtask

  task automatic test_lru();
    lru_close(0);
    lru_close(1);
  endtask

  // Reads of other banks and releases pass a flush that has waited for reads of its parity bank. A release
  // of an unused row takes one issue cycle and is ignored, so the read behind it starts one cycle later.
  // Bank 2 takes two of the 16 stripes, so eight waves start the idle closes 29 cycles later each, a little
  // more than one request group, and bring the release behind an urgent flush write in every queue entry.
  task automatic test_hold();
    int bank = 2;
    for (int wave = 0; wave < 8; wave++) begin
      int target;
      int other;
      ibw_page base[$];
      ibw_page pages[$];
      ibw_page unused = new();
      bit tight[$];
      int ops[$];
      if (wave > 0) clean_core_reset();
      progress($sformatf("releases and reads of other banks while stripes flush in bank %0d behind its reads (%0d)", bank, wave + 1));
      open_slot_stripes();
      pages_in_every_bank(base);
      target = page_in_bank(base, bank);
      other = page_in_bank(base, (bank + 3) % 8);
      if (target < 0 || other < 0) begin
        model.error("no four-beat page in the banks of the test");
        return;
      end
      unused.bank = bank;
      unused.row = 63;
      unused.beats = 1;

      // Five reads of the bank take 20 cycles, so a waiting flush write turns urgent in the fifth, just
      // ahead of the release. Seven requests a group put the release in every queue entry in turn.
      for (int k = 0; k < 5; k++) begin
        pages.push_back(base[target]);
        tight.push_back(0);
        ops.push_back(OP_READ);
      end
      pages.push_back(unused);
      tight.push_back(0);
      ops.push_back(OP_RELEASE);
      pages.push_back(base[other]);
      tight.push_back(1);
      ops.push_back(OP_READ);
      stream_set(pages, tight);
      stream_ops = ops;
      stream_on = 1;
      clocks(20 + 29 * wave);
      reg_write(REG_STRIPE_IDLE, 1);
      clocks(500);
      stream_on = 0;
      wait_reads();
      rd_auto = 1;
      hold_mask = 0;
      release_held();
    end
    check_counters();
  endtask

  // Keep the first page of every stripe and release the others as they come, so every row stays in use
  // and the first drop comes only once all 64 rows hold a live page
  task automatic test_rows();
    for (int round = 0; round < 3; round++) begin
      int start;
      int drops0 = model.drops_seen;
      if (round > 0) clean_core_reset();
      progress($sformatf("first page of every stripe kept, the rest read and released (%0d)", round + 1));
      default_settings();
      tr_subports = 8;
      tr_max_len = 2000;
      tr_err_pct = 0;
      op_read_release_pct = 100;
      rd_gap_pct = 0;
      mac_gap_pct = 0;
      model.drops_allowed = 1;
      hold_first_pages = 1;
      tr_on = 1;
      start = cyc;
      while (model.drops_seen == drops0 && cyc - start < 30000) @(posedge clk_core);
      progress($sformatf("first drop with %0d rows holding a live page", model.live_rows()));
      if (model.drops_seen == drops0) model.error("no packet was dropped with every row kept");
      else if (model.live_rows() != 64) model.error($sformatf("a packet was dropped while only %0d rows held a live page", model.live_rows()));
      tr_on = 0;
      quiesce();
      hold_first_pages = 0;
      release_held();
      check_counters();
    end
  endtask

  // Context age, release timing and row reuse, each from a clean core reset
  // Sign-off runs twelve bench entries at most, so these cases end the review run.
  task automatic test_closure();
    progress("closure: row reuse with every row live");
    test_rows();
    drain();
    clean_core_reset();
    progress("closure: context age");
    test_lru();
    drain();
    clean_core_reset();
    progress("closure: a release behind an urgent flush write");
    test_hold();
  endtask

  // Subport p first sends (3 - p) mod 8 stripes of one page, each closed by the idle timer, so that every
  // subport's own rotation would give bank 3 next. Then the subports send packets in turn with nothing
  // released, and every stripe must fill to seven pages with no drop.
  task automatic coinciding_rotations(int subports, int min_len, int max_len, int rounds);
    int sent[32];
    int expect_pages = 0;
    int expect_full = 0;
    int pages0;
    int full0;
    int early0;
    int drops0;
    clean_core_reset();
    progress($sformatf("%0d subports whose rotations reach bank 3 together, %0d rounds of %0d to %0d bytes",
                       subports, rounds, min_len, max_len));
    default_settings();
    mac_gap_pct = 0;
    st_ready_pct = 100;
    rd_gap_pct = 0;
    op_read_release_pct = 100;
    reg_write(REG_STRIPE_IDLE, 1);
    for (int s = 0; s < subports; s++) begin
      for (int k = 0; k < (3 - s + 32) % 8; k++) begin
        ibw_packet p = make_packet(s, urange(64, 96));
        mac_q.push_back(p);
        wait_done(p);
        clocks(4);
      end
    end
    quiesce();
    reg_write(REG_STRIPE_IDLE, 0);

    // Send the rounds with every page held
    rd_auto = 0;
    hold_mask = 8'hFF;
    mac_pack_pct = 100;
    model.strict_close = 1;
    model.drops_allowed = 1;
    pages0 = model.pages_reported;
    full0 = model.full_stripes;
    early0 = model.early_pages;
    drops0 = model.drops_seen;
    for (int i = 0; i < subports * rounds; i++) begin
      int len = urange(min_len, max_len);
      sent[i % subports] += (len + 127) / 128;
      mac_q.push_back(make_packet(i % subports, len));
      while (mac_q.size() > 3) @(posedge clk_rx);
    end
    quiesce();
    for (int s = 0; s < subports; s++) begin
      expect_pages += sent[s];
      expect_full += sent[s] / DATA_PAGES;
    end
    progress($sformatf("%0d of %0d pages stored, %0d drops, %0d of %0d stripes filled to seven pages, %0d pages in stripes closed early",
                       model.pages_reported - pages0, expect_pages, model.drops_seen - drops0,
                       model.full_stripes - full0, expect_full, model.early_pages - early0));
    if (model.drops_seen != drops0 || model.pages_reported - pages0 != expect_pages)
      model.error($sformatf("%0d packets dropped and %0d of %0d pages stored with %0d subports",
                            model.drops_seen - drops0, model.pages_reported - pages0, expect_pages, subports));
    if (model.full_stripes - full0 != expect_full || model.early_pages != early0)
      model.error($sformatf("%0d of %0d stripes filled to seven pages with %0d subports",
                            model.full_stripes - full0, expect_full, subports));
    model.strict_close = 0;
    model.drops_allowed = 0;
    hold_mask = 0;
    release_held();
    rd_auto = 1;
  endtask

  // The case of 16 subports, then 12 subports with one-page and two-page packets. With a subport count
  // given, only that case runs, for builds with more stripe contexts.
  task automatic test_rotation();
    int subports;
    int rounds = 20;
    if ($value$plusargs("subports=%d", subports)) begin
      void'($value$plusargs("rounds=%d", rounds));
      coinciding_rotations(subports, 64, 96, rounds);
      return;
    end
    coinciding_rotations(16, 64, 96, 20);
    coinciding_rotations(12, 64, 96, 20);
    coinciding_rotations(12, 129, 256, 16);
  endtask

  // ---------------------------------------------------------------------------
  // Releases of rows with no live page

  // Queue releases alone of the given rows and banks, and wait until all are accepted
  task automatic release_unused(int rows[$], int banks[$], output int first_edge, output int last_edge);
    int accepts0 = rd_accepts;
    first_edge = -1;
    foreach (rows[i]) begin
      ibw_page unused = new();
      unused.bank = banks[i];
      unused.row = rows[i];
      unused.beats = 1;
      issue(unused, i % 2 ? OP_RESERVED : OP_RELEASE);
    end
    while (rd_accepts - accepts0 < rows.size()) begin
      @(posedge clk_core);
      #(drive_ns);
      if (first_edge < 0 && rd_accepts > accepts0) first_edge = rd_last_accept;
    end
    last_edge = rd_last_accept;
  endtask

  // Keep every page at the egress, send without gaps, and close stripes two idle cycles after their last page
  task automatic live_settings();
    default_settings();
    rd_auto = 0;
    rd_gap_pct = 0;
    mac_gap_pct = 0;
    st_ready_pct = 100;
    reg_write(REG_STRIPE_IDLE, 2);
  endtask

  // A page of subport 29 waits on the status stream while the egress releases every row. Its edges count
  // from the case's start, which is edge 35 in a run of this case alone, so the releases then fall at edges
  // 456 to 519 and the report at edge 656.
  task automatic live_report_waiting();
    ibw_packet first;
    ibw_packet others[$];
    ibw_packet later;
    ibw_page kept;
    ibw_page page;
    bit found;
    int rows[$];
    int banks[$];
    int first_edge;
    int last_edge;
    int start = cyc;

    progress("releases of rows 0 to 63 while the only written page waits for st_ready");
    live_settings();

    // Hold the status stream, then write one page
    st_ready_pct = 0;
    first = make_packet(29, 100);
    mac_q.push_back(first);
    while (st_valid !== 1'b1) @(posedge clk_core);
    progress($sformatf("page report of subport 29 waits from edge %0d", cyc));

    // Release each row once, 421 to 484 edges after the start
    if (cyc > start + 419) model.error($sformatf("setup ran to edge %0d, past the releases' start", cyc));
    while (cyc < start + 419) @(posedge clk_core);
    #(drive_ns);
    for (int r = 0; r < 64; r++) begin
      rows.push_back(r);
      banks.push_back((5 * r + 3) % 8);
    end
    release_unused(rows, banks, first_edge, last_edge);
    progress($sformatf("64 releases accepted at edges %0d to %0d", first_edge, last_edge));
    if (first_edge != start + 421 || last_edge != start + 484)
      model.error($sformatf("the releases were not accepted at edges %0d to %0d", start + 421, start + 484));

    // Take the report 621 edges after the start and keep the page, while eight other subports send three pages each
    while (cyc < start + 619) @(posedge clk_core);
    #(drive_ns);
    st_ready_pct = 100;
    for (int i = 0; i < 8; i++) begin
      others.push_back(make_packet((30 + i) % 32, 384));
      mac_q.push_back(others[i]);
    end
    wait_page(first, 0, kept, found);
    if (!found) return;
    progress($sformatf("page of subport 29 in bank %0d row %0d reported at edge %0d", kept.bank, kept.row, last_status_cycle));
    if (last_status_cycle != start + 621) model.error($sformatf("the page was not reported at edge %0d", start + 621));
    if (kept.row != 0) model.error($sformatf("page of subport 29 went to row %0d, where row 0 was expected", kept.row));

    // Row 0 stays in use while its page is live
    foreach (others[i]) begin
      for (int seq = 0; seq < 3; seq++) begin
        wait_page(others[i], seq, page, found);
        if (found && page.row == kept.row)
          model.error($sformatf("page %0d of %s went to row %0d while page (bank %0d, row %0d) is live",
                                seq, others[i].name(), page.row, kept.bank, kept.row));
      end
    end
    issue(kept, OP_READ);
    wait_reads();
    progress("row 0 kept its live page and read back intact");

    // Once the page is released, the next stripe takes row 0
    take_page(kept);
    issue(kept, OP_RELEASE);
    wait_reads();
    clocks(20);
    later = make_packet(6, 128);
    mac_q.push_back(later);
    wait_page(later, 0, page, found);
    if (found && page.row != kept.row)
      model.error($sformatf("the stripe after the release took row %0d, where row %0d was free", page.row, kept.row));
    rd_auto = 1;
    wait_reads();
  endtask

  // Eight releases alone of row 0, one for each bank, are sent 1 to 6 cycles after a three-page packet of
  // subport 25 and accepted before its first page is reported. Two of its pages are released and one kept.
  task automatic live_release_early();
    for (int delay = 1; delay <= 8; delay++) begin
      ibw_packet packet;
      ibw_packet next;
      ibw_page pages[3];
      ibw_page page;
      bit found;
      int rows[$];
      int banks[$];
      int first_edge;
      int last_edge;

      clean_core_reset();
      progress($sformatf("releases of row 0 sent %0d cycles after a packet, before its first report", delay));
      live_settings();

      // Send the packet, then release each bank of row 0
      packet = make_packet(25, 384);
      mac_q.push_back(packet);
      clocks(delay - 1);
      #(drive_ns);
      for (int b = 0; b < 8; b++) begin
        rows.push_back(0);
        banks.push_back(b);
      end
      release_unused(rows, banks, first_edge, last_edge);
      if (packet.next_seq != 0) model.error("the first page was reported before the last release was accepted");
      while (packet.next_seq == 0) begin
        @(posedge clk_core);
        #(drive_ns);
      end
      progress($sformatf("eight releases accepted at edges %0d to %0d, the first page reported at edge %0d",
                         first_edge, last_edge, last_status_cycle));

      // Release the first two pages and keep the third
      for (int seq = 0; seq < 3; seq++) begin
        wait_page(packet, seq, pages[seq], found);
        if (!found) return;
        if (pages[seq].row != 0) model.error($sformatf("page %0d of %s went to row %0d, where row 0 was expected",
                                                       seq, packet.name(), pages[seq].row));
      end
      progress($sformatf("pages in banks %0d, %0d and %0d of row %0d", pages[0].bank, pages[1].bank, pages[2].bank,
                         pages[0].row));
      for (int seq = 0; seq < 2; seq++) begin
        take_page(pages[seq]);
        issue(pages[seq], OP_READ_RELEASE);
      end
      wait_reads();
      clocks(40);

      // Row 0 stays in use while its third page is live
      next = make_packet(26, 128);
      mac_q.push_back(next);
      wait_page(next, 0, page, found);
      if (found && page.row == pages[2].row)
        model.error($sformatf("a stripe of subport 26 opened in row %0d while page (bank %0d, row %0d) is live",
                              page.row, pages[2].bank, pages[2].row));
      issue(pages[2], OP_READ);
      wait_reads();
      rd_auto = 1;
      wait_reads();
    end
  endtask

  task automatic test_live();
    live_report_waiting();
    live_release_early();
  endtask

  // ---------------------------------------------------------------------------
  // Run

  task automatic start_resets();
    real core_up = 25.0 + urange(0, 3000) / 1000.0;
    real rx_up = 25.0 + urange(0, 3000) / 1000.0;
    fork
      begin #(core_up); rst_core_n = 1; end
      begin #(rx_up); rst_rx_n = 1; end
    join
  endtask

  task automatic drain();
    tr_on = 0;
    hold_mask = 0;
    release_held();
    rd_auto = 1;
    wait_until_sent();
    wait_reports();
    wait_reads();
    clocks(50);
  endtask

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "mixed": test_mixed();
      "ecc": test_ecc();
      "full": test_full();
      "ctrl": test_ctrl();
      "reset_rx": test_resets(0);
      "reset_core": test_resets(1);
      "reset_both": test_resets(2);
      "review": test_review();
      "rotation": test_rotation();
      "stress": test_stress();
      "lru": test_lru();
      "hold": test_hold();
      "rows": test_rows();
      "closure": test_closure();
      "live": test_live();
      default: model.error($sformatf("unknown test %s", test_name));
    endcase
    drain();
  endtask

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    rx_offset_ns = 0.05 + (seed * 173 % 1200) / 1000.0;
    model.period_ns = period_ns;
    progress($sformatf("seed %0d, clk_core %.3f ns, clk_rx %.3f ns starting at %.3f ns", seed, period_ns, rx_period_ns, rx_offset_ns));
    run_clocks();
    fork
      mac_loop();
      traffic_loop();
      status_loop();
      reader_loop();
      stream_loop();
      clear_loop();
    join_none
    start_resets();
    clocks(2);
    running = 1;
    clocks(8);
    run_test();
    finish_run();
  end

  // Watchdogs
  initial begin
    #(time_limit_ns);
    model.error($sformatf("watchdog: test still running at %.1f ns", $realtime));
    finish_run();
  end

  always begin
    clocks(1000);
    if (running && model.pending() > 0 && cyc - last_status_cycle > 60000) begin
      model.error($sformatf("no status word for %0d cycles with %0d packets outstanding", cyc - last_status_cycle, model.pending()));
      finish_run();
    end
  end

  // Smallest or largest of the timed latencies, or none
  function automatic string latency_bound(int values[$], bit largest);
    int bound;
    if (values.size() == 0) return "none";
    bound = values[0];
    foreach (values[i]) if (largest ? values[i] > bound : values[i] < bound) bound = values[i];
    return $sformatf("%0d", bound);
  endfunction

  // Print one line of figures for the results table
  function automatic void print_summary();
    longint write_rate = summary_write_rate >= 0 ? summary_write_rate : cyc > 0 ? model.write_beats * 1000 / cyc : 0;
    longint read_rate = summary_read_rate >= 0 ? summary_read_rate : cyc > 0 ? model.read_beats * 1000 / cyc : 0;
    string line;
    line = $sformatf("SUMMARY test=%s seed=%0d cycles=%0d packets=%0d frames=%0d pages=%0d stripes=%0d rebuilt_pages=%0d",
                     test_name, seed, cyc, model.packets_seen, model.frames_seen, model.pages_reported, model.stripe_ids,
                     model.rebuilt_reads);
    line = {line, $sformatf(" write_beats_per_kcycle=%0d read_beats_per_kcycle=%0d", write_rate, read_rate)};
    line = {line, $sformatf(" model_latency=%0d normal_timed=%0d normal_latency_min=%s normal_latency_max=%s",
                            RD_LATENCY, model.lat_normal.size(), latency_bound(model.lat_normal, 0),
                            latency_bound(model.lat_normal, 1))};
    line = {line, $sformatf(" rebuilt_timed=%0d rebuilt_latency_min=%s rebuilt_latency_max=%s",
                            model.lat_rebuilt.size(), latency_bound(model.lat_rebuilt, 0), latency_bound(model.lat_rebuilt, 1))};
    line = {line, $sformatf(" clears=%0d", model.clears.sum())};
    line = {line, $sformatf(" errors_injected=%0d errors_counted=%0d errors=%0d",
                            model.mem_injections + model.acc_injections,
                            model.counted_total + model.counted_corrected + model.counted_uncorrectable, model.errors)};
    $display("%s", line);
  endfunction

  function automatic void finish_run();
    progress($sformatf("%0d pages, %0d drops, %0d cut reports, %0d discarded, %0d reads rebuilt, %0d beats written, %0d read, %0d cycles",
                       model.pages_reported, model.drops_seen, model.cuts_seen, model.vanished, model.rebuilt_reads,
                       model.write_beats, model.read_beats, cyc));
    $display("FIGURE cycles %0d", cyc);
    print_summary();
    if (model.errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", model.errors);
    $finish;
  endfunction

endmodule
