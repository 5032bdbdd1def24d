// Reference model of the ingress buffer writer
package ibw_model_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int ROWS = 64;
  localparam int BANKS = 8;
  localparam int RD_LATENCY = 9;
  localparam int DATA_PAGES = 7;
  localparam int LATE_LIMIT = 200;
  localparam logic [15:0] ID_DEVICE = 16'h1B57;
  localparam logic [7:0] ID_MAJOR = 8'h01;
  localparam logic [7:0] ID_MINOR = 8'h08;
  localparam logic [31:0] ID_VALUE = {ID_DEVICE, ID_MAJOR, ID_MINOR};
  localparam logic [31:0] INJECT_MASK = 32'h803F_FFFF;

  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_FAILED_BANK = 8'h01;
  localparam logic [7:0] REG_STRIPE_IDLE = 8'h02;
  localparam logic [7:0] REG_ERR_INJECT = 8'h03;
  localparam logic [7:0] REG_CNT_CORRECTED = 8'h10;
  localparam logic [7:0] REG_CNT_UNCORRECTABLE = 8'h11;
  localparam logic [7:0] REG_CNT_REBUILT = 8'h12;
  localparam logic [7:0] REG_CNT_DROPPED = 8'h13;
  localparam logic [7:0] REG_CNT_CTRL = 8'h14;

  // Latency from the sampled beat to the counting edge, and the acknowledgement's edge to the clearing edge
  localparam int ECC_COUNT_DELAY = 3;
  localparam int REBUILT_COUNT_DELAY = 2;
  localparam int ACK_DELAY = 3;

  localparam int ST_OK = 0;
  localparam int ST_ERROR = 1;
  localparam int ST_CUT = 2;
  localparam int ST_BAD_OP = 3;
  localparam int ST_BAD_ADDR = 4;
  localparam int ST_REFUSED = 5;

  localparam int OP_READ = 0;
  localparam int OP_READ_RELEASE = 1;
  localparam int OP_RELEASE = 2;
  localparam int OP_RESERVED = 3;

  typedef class ibw_stripe;

  // Packet or control frame as sent by the MAC
  class ibw_packet;
    int id = -1;
    bit ctrl;
    bit [4:0] subport;
    bit error;
    int len;
    byte unsigned data[];
    bit [7:0] opcode;
    bit [7:0] addr;
    bit [7:0] tag;
    bit [31:0] value;
    bit check_value;
    bit timed;
    bit bounded;
    int end_cycle = -1;
    int offered_rx_cycle = -1;

    int force_lane = -1;
    int acc_bank = -1;
    int gap_after_beat = -1;
    int gap_cycles;
    int sop_offset;
    int beats_sent;
    real beat_ns[$];
    bit eop_sent;

    bit in_model;
    bit lost;
    int next_seq;
    bit done;
    bit may_cut;
    bit must_cut;
    bit dropped;
    int drop_reason = -1;
    bit [63:0] ack;
    bit acked;

    function new(int length, bit [4:0] port);
      len = length;
      subport = port;
      data = new[length];
      foreach (data[i]) data[i] = 8'($urandom);
    endfunction

    function void set_frame(bit [7:0] op, bit [7:0] address, bit [7:0] frame_tag, bit [31:0] frame_value);
      ctrl = 1;
      opcode = op;
      addr = address;
      tag = frame_tag;
      value = frame_value;
      data[0] = op;
      data[1] = address;
      data[2] = frame_tag;
      for (int i = 0; i < 4; i++) data[4 + i] = frame_value[8 * i +: 8];
    endfunction

    function int beats();
      return (len + 31) / 32;
    endfunction

    function int pages();
      return (beats() + 3) / 4;
    endfunction

    function int page_beats(int seq);
      int rest = beats() - 4 * seq;
      return rest > 4 ? 4 : rest;
    endfunction

    // Time of the bus beat that carried a byte, or -1 when it was not taken
    function real byte_ns(int index);
      int beat = (sop_offset + index) / 32;
      if (beat < beat_ns.size()) return beat_ns[beat];
      return -1.0;
    endfunction

    function real page_end_ns(int seq);
      int last = 128 * (seq + 1) - 1;
      if (last > len - 1) last = len - 1;
      return byte_ns(last);
    endfunction

    function real page_start_ns(int seq);
      return byte_ns(128 * seq);
    endfunction

    function string name();
      return $sformatf("%s %0d (subport %0d, %0d bytes)", ctrl ? "frame" : "packet", id, subport, len);
    endfunction
  endclass

  // Page as reported on the status stream
  class ibw_page;
    ibw_packet pkt;
    int seq;
    int bank;
    int row;
    int beats;
    bit live;
    ibw_stripe stripe;
    real report_ns;
  endclass

  // Stripe as inferred from page reports
  class ibw_stripe;
    int id;
    int subport;
    int row;
    bit [7:0] banks;
    ibw_page pages[$];
    int live;
    int opener;
    bit after_fail;
    bit near_fail;
    bit closed;
    bit closed_by_fail;
    bit maybe_split;
    bit cut_seen;
    int parity = -1;
    bit poisoned;
    real last_end_ns;
    real last_report_ns;
  endclass

  // Bits flipped in one stored word
  class ibw_inject;
    int lane;
    int flips;
  endclass

  // Request from the egress reader
  class ibw_request;
    ibw_page page;
    int op;
    bit dummy;
    bit tight;
    int bank;
    int row;
    int beats;
  endclass

  // Expected result of one accepted read
  class ibw_read_exp;
    ibw_page page;
    int accept;
    int beats;
    int rebuilt;
    bit exact;
    bit tight;
    int slots = 1;
    int seen;
    int got_rebuilt;
    bit normal_err[4];
    bit normal_corr[4];
    bit [3:0] normal_skip[4];
    bit rebuilt_err[4];
    bit rebuilt_corr[4];
    bit [3:0] rebuilt_skip[4];
  endclass

  // Counting edges of one counter
  // Each counter keeps its own object, because Verilator 5.046 lost pushes to a queue in an array of queues.
  class event_log;
    int edges[$];

    function void add(int edge_cycle);
      edges.push_back(edge_cycle);
    endfunction

    function longint count_before(int edge_cycle);
      longint n = edges.size();
      for (int i = edges.size() - 1; i >= 0 && edges[i] >= edge_cycle; i--) n--;
      return n;
    endfunction
  endclass

  class ibw_model;
    real period_ns = 1.0;
    int errors;
    int notes;
    int print_limit = 40;

    // settings from the test
    bit strict_timing;
    bit strict_close;
    bit drops_allowed;
    bit full_check;
    int live_rows_recent;

    // stream order
    ibw_packet expect_q[$];
    int packet_ids;
    bit cut_resolved;
    int status_words;

    // buffer
    ibw_page live[int];
    ibw_page new_pages[$];
    ibw_stripe cur_stripe[32];
    ibw_stripe row_stripe[ROWS];
    int row_live[ROWS];
    int last_parity[32];
    int stripe_ids;
    ibw_inject inj[int];

    // registers
    bit fail_valid;
    bit [2:0] fail_bank;
    int fail_state;
    bit [2:0] fail_pending_bank;
    int fail_frame_id;
    bit [15:0] stripe_idle;
    bit [31:0] err_inject;
    int inject_arm_id;
    bit acc_unknown;
    ibw_stripe acc_target;
    longint cnt_corrected;
    longint cnt_uncorrectable;
    longint cnt_rebuilt;
    longint cnt_dropped;
    longint cnt_ctrl;

    // Counter clears
    longint cleared[5];
    event_log events[3];
    int acc_mode;
    bit status_exact;
    int offset_seen[3][16];
    int clears_exact;
    int clears_bounded;
    int clears[5];

    // reads
    ibw_read_exp rq[$];
    int last_launch;
    int last_release_cycle;
    int releases_since_read;
    int lat_normal[$];
    int lat_rebuilt[$];

    // statistics
    longint write_beats;
    longint read_beats;
    int pages_reported;
    int drops_seen;
    int cuts_seen;
    int vanished;
    int rebuilt_reads;
    int full_stripes;
    int early_pages;
    int first_drop_pages = -1;
    int mem_injections;
    int acc_injections;
    int packets_seen;
    int frames_seen;
    longint counted_total;
    longint counted_corrected;
    longint counted_uncorrectable;

    function new();
      reset_state();
    endfunction

    function void error(string text);
      errors++;
      if (errors <= print_limit) $display("ERROR %.1f ns: %s", $realtime, text);
      if (errors == print_limit) $display("ERROR further errors not printed");
    endfunction

    function void note(string text);
      notes++;
      $display("NOTE %.1f ns: %s", $realtime, text);
    endfunction

    function void reset_state();
      foreach (expect_q[i]) expect_q[i].lost = 1;
      expect_q.delete();
      live.delete();
      new_pages.delete();
      inj.delete();
      rq.delete();
      for (int s = 0; s < 32; s++) begin
        cur_stripe[s] = null;
        last_parity[s] = -1;
      end
      for (int r = 0; r < ROWS; r++) begin
        row_stripe[r] = null;
        row_live[r] = 0;
      end
      cut_resolved = 0;
      fail_valid = 0;
      fail_bank = 0;
      fail_state = 0;
      fail_frame_id = -1;
      stripe_idle = 16'd256;
      err_inject = 0;
      acc_unknown = 0;
      acc_target = null;
      cnt_corrected = 0;
      cnt_uncorrectable = 0;
      cnt_rebuilt = 0;
      cnt_dropped = 0;
      cnt_ctrl = 0;
      foreach (cleared[i]) cleared[i] = 0;
      foreach (events[i]) events[i] = new();
      acc_mode = 0;
      last_launch = -1000;
      last_release_cycle = -1000;
      releases_since_read = 0;
      counted_total += counted_corrected + counted_uncorrectable;
      counted_corrected = 0;
      counted_uncorrectable = 0;
    endfunction

    // Core reset clears everything that the design holds
    function void core_reset();
      reset_state();
    endfunction

    // An rx reset may cut the packet at the page cutter and discard the ones behind it
    function void rx_reset();
      cut_resolved = 0;
      foreach (expect_q[i]) begin
        ibw_packet p = expect_q[i];
        if (p.done) continue;
        p.may_cut = 1;
        if (!p.eop_sent && p.beat_ns.size() >= 40) p.must_cut = 1;
      end
    endfunction

    function void add_packet(ibw_packet p);
      p.id = packet_ids++;
      p.in_model = 1;
      if (p.ctrl) frames_seen++;
      else packets_seen++;
      expect_q.push_back(p);
    endfunction

    function int pending();
      return expect_q.size();
    endfunction

    function int live_rows();
      int n = 0;
      for (int r = 0; r < ROWS; r++) if (row_live[r] > 0) n++;
      return n;
    endfunction

    function bit idle_reads();
      return rq.size() == 0;
    endfunction

    // A FAILED_BANK write has ended on the bus: reads of the bank may turn rebuilt from now on
    function void frame_end_sent(ibw_packet p);
      if (!p.in_model || p.lost) return;
      if (p.error || p.opcode != 8'd1 || p.addr != REG_FAILED_BANK) return;
      if (!p.value[3] || fail_valid || fail_state != 0) return;
      fail_state = 1;
      fail_pending_bank = p.value[2:0];
    endfunction

    // Register read as the design should return it
    function bit [31:0] reg_value(bit [7:0] address);
      case (address)
        REG_ID: return ID_VALUE;
        REG_FAILED_BANK: return fail_valid ? {28'd0, 1'b1, fail_bank} : 32'd0;
        REG_STRIPE_IDLE: return {16'd0, stripe_idle};
        REG_ERR_INJECT: return err_inject;
        REG_CNT_CORRECTED, REG_CNT_UNCORRECTABLE, REG_CNT_REBUILT, REG_CNT_DROPPED, REG_CNT_CTRL:
          return sat32(counter_total(address) - cleared[address - REG_CNT_CORRECTED]);
        default: return 32'd0;
      endcase
    endfunction

    function bit [31:0] sat32(longint value);
      if (value > 64'hFFFF_FFFF) return 32'hFFFF_FFFF;
      return value[31:0];
    endfunction

    function bit readable(bit [7:0] address);
      return address inside {REG_ID, REG_FAILED_BANK, REG_STRIPE_IDLE, REG_ERR_INJECT,
                             REG_CNT_CORRECTED, REG_CNT_UNCORRECTABLE, REG_CNT_REBUILT,
                             REG_CNT_DROPPED, REG_CNT_CTRL};
    endfunction

    function bit writable(bit [7:0] address);
      return address inside {REG_FAILED_BANK, REG_STRIPE_IDLE, REG_ERR_INJECT} || is_counter(address);
    endfunction

    function bit is_counter(bit [7:0] address);
      return address inside {REG_CNT_CORRECTED, REG_CNT_UNCORRECTABLE, REG_CNT_REBUILT, REG_CNT_DROPPED, REG_CNT_CTRL};
    endfunction

    // Events counted since the core reset
    function longint counter_total(bit [7:0] address);
      case (address)
        REG_CNT_CORRECTED: return cnt_corrected;
        REG_CNT_UNCORRECTABLE: return cnt_uncorrectable;
        REG_CNT_REBUILT: return cnt_rebuilt;
        REG_CNT_DROPPED: return cnt_dropped;
        default: return cnt_ctrl;
      endcase
    endfunction

    function void count_event(int kind, int cycle);
      events[kind].add(cycle + (kind == 2 ? REBUILT_COUNT_DELAY : ECC_COUNT_DELAY));
    endfunction

    // A counter's value in an acknowledgement, against the events around the frame. The sums of earlier
    // clears are cumulative, so each clear takes every rd_ event counted before its clearing edge.
    // Accumulator errors have no edge that the ports show: they may fall on either side unless the test
    // has let their stripes flush (acc_mode 2), and while they are in flight (acc_mode 1) the model may
    // predict them after the design has counted them.
    function void counter_value(ibw_packet p, bit [31:0] value, int cycle, bit clear, string where);
      int index = p.addr - REG_CNT_CORRECTED;
      longint total = counter_total(p.addr);
      longint sum = cleared[index] + value;
      longint low;
      longint high;
      longint unknown;
      bit exact = clear && status_exact;
      if (p.timed && !status_exact)
        error($sformatf("%s: the test needs the acknowledgement at the second edge after the clear, and it was not", where));
      if (index >= 3) begin
        if (value != sat32(total - cleared[index]))
          error($sformatf("%s: value %0d, expected %0d", where, value, total - cleared[index]));
        if (clear) cleared[index] = total;
        return;
      end

      // Bound the clearing edge
      unknown = total - events[index].edges.size();
      high = events[index].count_before(clear ? cycle - ACK_DELAY : cycle);
      low = exact ? high : events[index].count_before(p.end_cycle);
      if (acc_mode == 2) low += unknown;
      if (acc_mode != 1) high += unknown;
      if (sum < low || acc_mode != 1 && sum > high) begin
        string seen = "";
        for (int i = events[index].edges.size() - 1; i >= 0 && events[index].edges[i] > cycle - 24; i--)
          seen = {seen, $sformatf(" %0d", cycle - events[index].edges[i] + (index == 2 ? REBUILT_COUNT_DELAY : ECC_COUNT_DELAY))};
        error($sformatf("%s: value %0d makes %0d counted since the core reset, expected %0d to %0d (%s, %0d events of unknown edge; events seen this many cycles before:%s)",
                        where, value, sum, low, high, exact ? "exact timing" : "bounds", unknown, seen));
      end
      if (exact) begin
        clears_exact++;
        for (int i = events[index].edges.size() - 1; i >= 0 && events[index].edges[i] > cycle - 24; i--) begin
          int offset = cycle - events[index].edges[i] + (index == 2 ? REBUILT_COUNT_DELAY : ECC_COUNT_DELAY);
          if (offset >= 0 && offset < 16) offset_seen[index][offset]++;
        end
      end else if (clear) begin
        clears_bounded++;
      end
      if (clear) cleared[index] = sum;
    endfunction

    // Whether a read value can be predicted whatever the traffic around it
    function bit value_checked(ibw_packet p);
      if (p.check_value) return 1;
      case (p.addr)
        REG_ID, REG_FAILED_BANK, REG_STRIPE_IDLE, REG_CNT_CTRL: return 1;
        REG_ERR_INJECT: return !err_inject[31];
        default: return 0;
      endcase
    endfunction

    // Status stream
    function void status_word(bit [63:0] word, int cycle);
      ibw_packet p;
      status_words++;
      forever begin
        if (expect_q.size() == 0) begin
          error($sformatf("status word %h with no packet or frame outstanding", word));
          return;
        end
        p = expect_q[0];
        if (fits(p, word)) break;
        if (p.may_cut && !p.must_cut && p.next_seq == 0) begin
          p.done = 1;
          vanished++;
          cut_resolved = 1;
          if (p.ctrl && fail_state == 1) fail_state = 0;
          void'(expect_q.pop_front());
          continue;
        end
        error($sformatf("status word %h does not match the next expected report, for %s at page %0d",
                        word, p.name(), p.next_seq));
        return;
      end
      case (word[63:62])
        2'd0: page_report(p, word);
        2'd1: drop_report(p, word);
        default: ack_word(p, word, cycle);
      endcase
    endfunction

    function bit fits(ibw_packet p, bit [63:0] word);
      bit affected_ok = !(p.may_cut && cut_resolved);
      case (word[63:62])
        2'd0: return affected_ok && !p.ctrl && word[58:54] == p.subport && word[37:24] == 14'(p.next_seq);
        2'd1: return affected_ok && !p.ctrl && word[58:54] == p.subport;
        2'd2: return affected_ok && p.ctrl && word[57:50] == p.tag && word[49:42] == p.opcode && word[41:34] == p.addr;
        default: return 0;
      endcase
    endfunction

    function void page_report(ibw_packet p, bit [63:0] word);
      int seq = p.next_seq;
      int npages = p.pages();
      bit last = seq == npages - 1;
      int beats = p.page_beats(seq);
      int last_byte = last ? (p.len - 1) % 32 : 31;
      ibw_page page;
      string where = $sformatf("page %0d of %s", seq, p.name());

      if (seq >= npages || !p.eop_sent && 128 * (seq + 1) > 32 * p.beat_ns.size() - p.sop_offset)
        error($sformatf("%s reported beyond the bytes that were sent", where));
      if (word[61] != (seq == 0)) error($sformatf("%s: first-page bit %0b", where, word[61]));
      if (word[60] != last) error($sformatf("%s: last-page bit %0b, expected %0b", where, word[60], last));
      if (word[59] != (last && p.error)) error($sformatf("%s: error bit %0b, expected %0b", where, word[59], last && p.error));
      if (word[44:43] != 2'(beats - 1)) error($sformatf("%s: beats %0d, expected %0d", where, word[44:43] + 1, beats));
      if (word[42:38] != 5'(last_byte)) error($sformatf("%s: last byte %0d, expected %0d", where, word[42:38], last_byte));
      if (word[23:0] != 0) error($sformatf("%s: unlisted bits set in %h", where, word));

      if (seq == 0 && p.acc_bank >= 0) accumulator_inject(p);

      page = new();
      page.pkt = p;
      page.seq = seq;
      page.bank = word[53:51];
      page.row = word[50:45];
      page.beats = beats;
      page.live = 1;
      page.report_ns = $realtime;
      place_page(page);

      pages_reported++;
      write_beats += beats;
      new_pages.push_back(page);
      p.next_seq++;
      if (last) begin
        p.done = 1;
        void'(expect_q.pop_front());
      end
    endfunction

    function void drop_report(ibw_packet p, bit [63:0] word);
      int reason = word[53:52];
      string where = $sformatf("drop report of %s", p.name());
      if (word[37:24] != 14'(p.next_seq))
        error($sformatf("%s counts %0d pages, %0d were reported", where, word[37:24], p.next_seq));
      if (word[61:59] != 0 || word[51:38] != 0 || word[23:0] != 0)
        error($sformatf("%s: unlisted bits set in %h", where, word));
      if (reason == 1) begin
        if (!p.may_cut) error($sformatf("%s gives reason cut with no rx reset", where));
        if (cur_stripe[p.subport] != null) cur_stripe[p.subport].cut_seen = 1;
        cut_resolved = 1;
        cuts_seen++;
      end else if (reason == 0) begin
        if (!drops_allowed) error($sformatf("%s: no drop is expected in this test", where));
        if (live_rows_recent < (full_check ? 60 : 40))
          error($sformatf("%s for want of a row with only %0d rows holding live pages", where, live_rows_recent));
        if (first_drop_pages < 0) first_drop_pages = pages_reported;
        drops_seen++;
      end else begin
        error($sformatf("%s: reason %0d is not defined", where, reason));
      end
      cnt_dropped++;
      p.dropped = 1;
      p.drop_reason = reason;
      p.done = 1;
      void'(expect_q.pop_front());
    endfunction

    function void ack_word(ibw_packet p, bit [63:0] word, int cycle);
      int status = word[61:58];
      int expect_status;
      bit [31:0] expect_value = 0;
      bit clear = 0;
      string where = $sformatf("acknowledgement of %s (opcode %0d, address %h)", p.name(), p.opcode, p.addr);

      if (word[63:62] != 2'd2) error($sformatf("%s has kind %0d", where, word[63:62]));
      if (word[33:32] != 0) error($sformatf("%s: unlisted bits set in %h", where, word));
      cnt_ctrl++;
      p.ack = word;
      p.acked = 1;
      p.done = 1;
      void'(expect_q.pop_front());

      if (status == ST_CUT) begin
        if (!p.may_cut || cut_resolved) error($sformatf("%s has status CUT with no rx reset", where));
        cut_resolved = 1;
        cuts_seen++;
        if (fail_state == 1) fail_state = 0;
        if (word[31:0] != 0) error($sformatf("%s: value %h with status CUT", where, word[31:0]));
        return;
      end
      if (p.must_cut) error($sformatf("%s: the frame was cut by an rx reset, status %0d", where, status));

      // Predict the status and apply the frame
      if (p.error) begin
        expect_status = ST_ERROR;
      end else if (p.opcode == 8'd1) begin
        if (!writable(p.addr)) begin
          expect_status = ST_BAD_ADDR;
        end else if (is_counter(p.addr)) begin
          expect_status = ST_OK;
          clear = 1;
        end else if (p.addr == REG_FAILED_BANK) begin
          // Refuse every write while a bank is marked, whatever bit 3 holds
          if (fail_valid) begin
            expect_status = ST_REFUSED;
          end else begin
            expect_status = ST_OK;
            if (p.value[3]) apply_fail(p);
          end
        end else if (p.addr == REG_STRIPE_IDLE) begin
          expect_status = ST_OK;
          stripe_idle = p.value[15:0];
        end else begin
          expect_status = ST_OK;
          err_inject = p.value & INJECT_MASK;
          inject_arm_id = p.id;
          if (err_inject[31] && err_inject[5]) acc_target = null;
        end
      end else if (p.opcode == 8'd2) begin
        expect_status = readable(p.addr) ? ST_OK : ST_BAD_ADDR;
      end else begin
        expect_status = ST_BAD_OP;
      end
      if (fail_state == 1 && expect_status != ST_OK && p.opcode == 8'd1 && p.addr == REG_FAILED_BANK) fail_state = 0;
      if (expect_status == ST_OK) expect_value = reg_value(p.addr);

      if (status != expect_status) begin
        error($sformatf("%s: status %0d, expected %0d", where, status, expect_status));
        return;
      end
      if (clear) begin
        counter_value(p, word[31:0], cycle, 1, where);
        if (p.addr == REG_CNT_CORRECTED) counted_corrected = cleared[0];
        if (p.addr == REG_CNT_UNCORRECTABLE) counted_uncorrectable = cleared[1];
        clears[p.addr - REG_CNT_CORRECTED]++;
        return;
      end
      if (p.bounded && expect_status == ST_OK && p.opcode == 8'd2 && is_counter(p.addr)) begin
        counter_value(p, word[31:0], cycle, 0, where);
        return;
      end
      if (expect_status == ST_OK && p.opcode == 8'd2 && p.addr == REG_CNT_CORRECTED) counted_corrected = cleared[0] + word[31:0];
      if (expect_status == ST_OK && p.opcode == 8'd2 && p.addr == REG_CNT_UNCORRECTABLE) counted_uncorrectable = cleared[1] + word[31:0];
      if (expect_status != ST_OK || p.opcode != 8'd2 || value_checked(p)) begin
        if (word[31:0] != expect_value)
          error($sformatf("%s: value %h, expected %h", where, word[31:0], expect_value));
      end
    endfunction

    // The mark takes effect with the acknowledgement, and every open stripe has closed
    function void apply_fail(ibw_packet p);
      fail_valid = 1;
      fail_bank = p.value[2:0];
      fail_state = 2;
      fail_frame_id = p.id;
      for (int s = 0; s < 32; s++) begin
        if (cur_stripe[s] != null && !cur_stripe[s].closed) begin
          cur_stripe[s].closed = 1;
          cur_stripe[s].closed_by_fail = 1;
          last_parity[s] = -1;
        end
      end
    endfunction

    // Stripe rules 1 to 5 as far as page reports show them
    function void place_page(ibw_page page);
      int key = page.bank * ROWS + page.row;
      int s = page.pkt.subport;
      ibw_stripe st = cur_stripe[s];
      ibw_stripe owner = row_stripe[page.row];
      string where = $sformatf("page %0d of %s in bank %0d row %0d", page.seq, page.pkt.name(), page.bank, page.row);
      bit same;

      if (live.exists(key)) error($sformatf("%s overwrites a live page of %s", where, live[key].pkt.name()));

      // Once every page of a stripe was released, a page in the same row may continue it or
      // open a new stripe there, so the model stops counting that stripe's pages
      same = st != null && !st.closed && st.row == page.row && (!st.banks[page.bank] || st.maybe_split);
      if (same) begin
        if (st.live == 0) st.maybe_split = 1;
        if (st.live > 0 && !st.cut_seen && stripe_idle != 0 && page.pkt.page_start_ns(page.seq) >= 0.0 &&
            page.pkt.page_start_ns(page.seq) - st.last_report_ns >= (stripe_idle + 4) * period_ns)
          error($sformatf("%s continues a stripe that was idle for more than STRIPE_IDLE (%0d cycles)", where, stripe_idle));
      end else begin
        if (st != null && !st.closed) close_check(st, page, where);
        if (owner != null && owner.live > 0)
          error($sformatf("%s reuses the row while %0d data pages of its stripe (subport %0d) are live",
                          where, owner.live, owner.subport));
        if (owner != null && !owner.closed) begin
          owner.closed = 1;
          if (cur_stripe[owner.subport] == owner) last_parity[owner.subport] = -1;
        end
        st = new();
        st.id = stripe_ids++;
        st.subport = s;
        st.row = page.row;
        st.opener = page.pkt.id;
        st.after_fail = fail_valid && page.pkt.id > fail_frame_id;
        st.near_fail = fail_state == 1;
        cur_stripe[s] = st;
        row_stripe[page.row] = st;
      end

      if (inj.exists(key * 4 + 0)) inj.delete(key * 4 + 0);
      if (inj.exists(key * 4 + 1)) inj.delete(key * 4 + 1);
      if (inj.exists(key * 4 + 2)) inj.delete(key * 4 + 2);
      if (inj.exists(key * 4 + 3)) inj.delete(key * 4 + 3);

      if (st.after_fail && page.bank == fail_bank)
        error($sformatf("%s is in the failed bank, in a stripe opened after FAILED_BANK acted", where));

      page.stripe = st;
      st.banks[page.bank] = 1;
      st.pages.push_back(page);
      st.live++;
      row_live[page.row]++;
      st.last_end_ns = page.pkt.page_end_ns(page.seq);
      st.last_report_ns = page.report_ns;
      live[key] = page;

      if (!st.maybe_split && st.pages.size() > (st.after_fail ? DATA_PAGES - 1 : DATA_PAGES))
        error($sformatf("%s: stripe holds %0d data pages", where, st.pages.size()));

      memory_inject(page);

      if (!st.maybe_split && st.pages.size() == (st.after_fail ? DATA_PAGES - 1 : DATA_PAGES)) stripe_full(st);
    endfunction

    // A stripe that closed without filling: the reasons that the test excludes are errors
    function void close_check(ibw_stripe st, ibw_page page, string where);
      real gap;
      st.closed = 1;
      if (err_inject[31] && err_inject[5] && st.opener > inject_arm_id) begin
        acc_unknown = 1;
        note($sformatf("stripe in row %0d closed before filling while an accumulator injection was armed", st.row));
      end
      if (st.closed_by_fail || st.maybe_split || st.cut_seen || st.near_fail || fail_state == 1) begin
        last_parity[st.subport] = -1;
        return;
      end
      if (st.pages.size() < DATA_PAGES) begin
        last_parity[st.subport] = -1;
        early_pages += st.pages.size();
        gap = (page.report_ns - st.last_end_ns) / period_ns;
        if (strict_close && !st.after_fail && (stripe_idle == 0 || gap < stripe_idle))
          error($sformatf("%s opens a new stripe although the stripe in row %0d held %0d data pages and was idle at most %0d cycles (STRIPE_IDLE %0d)",
                          where, st.row, st.pages.size(), int'(gap), stripe_idle));
      end
    endfunction

    // Parity bank of a full stripe is the bank that it leaves out
    function void stripe_full(ibw_stripe st);
      bit [7:0] missing = ~st.banks;
      int parity = -1;
      st.closed = 1;
      full_stripes++;
      if (st.after_fail) missing[fail_bank] = 0;
      if (st.maybe_split || $countones(missing) != 1) begin
        last_parity[st.subport] = -1;
        return;
      end
      for (int b = 0; b < BANKS; b++) if (missing[b]) parity = b;
      st.parity = parity;
      if (st.after_fail && parity == fail_bank)
        error($sformatf("stripe in row %0d of subport %0d has the failed bank as parity bank", st.row, st.subport));
      if (last_parity[st.subport] == parity)
        error($sformatf("two consecutive stripes of subport %0d have parity bank %0d (row %0d)", st.subport, parity, st.row));
      last_parity[st.subport] = parity;

      // Accumulator injection lands on the first stripe of its parity bank
      if (err_inject[31] && err_inject[5] && st.opener > inject_arm_id && parity == err_inject[2:0]) begin
        int flips = err_inject[13] + err_inject[21];
        acc_injections++;
        acc_target = st;
        if (flips == 1) cnt_corrected++;
        if (flips == 2) begin
          st.poisoned = 1;
          cnt_uncorrectable += st.pages.size();
        end
        err_inject[31] = 0;
      end
    endfunction

    // Accumulator injection lands on the first beat of a packet whose stripe parity bank the test knows
    function void accumulator_inject(ibw_packet p);
      int flips;
      if (!err_inject[31] || !err_inject[5] || p.id <= inject_arm_id || p.acc_bank != err_inject[2:0]) return;
      flips = err_inject[13] + err_inject[21];
      if (flips == 1) cnt_corrected++;
      acc_injections++;
      err_inject[31] = 0;
    endfunction

    // Memory injection lands on word 0 of the next page written to the bank
    function void memory_inject(ibw_page page);
      ibw_inject record;
      if (!err_inject[31] || err_inject[5]) return;
      if (page.pkt.id <= inject_arm_id || page.bank != err_inject[2:0]) return;
      record = new();
      record.lane = err_inject[4:3];
      record.flips = err_inject[13] + err_inject[21];
      inj[(page.bank * ROWS + page.row) * 4] = record;
      mem_injections++;
      err_inject[31] = 0;
    endfunction

    // Egress requests
    function void read_accept(ibw_request request, int cycle);
      int key = request.bank * ROWS + request.row;
      ibw_page page;
      ibw_read_exp e;

      // A release of a row with no live page is ignored
      if (request.op >= OP_RELEASE) begin
        releases_since_read++;
        if (live.exists(key))
          release_page(live[key]);
        else if (row_live[request.row] > 0 && !request.dummy)
          error($sformatf("release of bank %0d row %0d, which holds no live page, while %0d pages of the row are live",
                          request.bank, request.row, row_live[request.row]));
        last_release_cycle = cycle;
        return;
      end
      if (!live.exists(key)) begin
        error($sformatf("bench read of bank %0d row %0d, which holds no live page", request.bank, request.row));
        return;
      end
      page = live[key];
      e = new();
      e.page = page;
      e.accept = cycle;
      e.beats = page.beats;
      e.exact = strict_timing && rq.size() == 0 && cycle - last_release_cycle >= 3 && live_rows() < 40;
      e.tight = request.tight;

      // A release alone takes one issue cycle between the reads around it
      e.slots = 1 + releases_since_read;
      releases_since_read = 0;
      if (fail_state == 2 && page.bank == fail_bank) e.rebuilt = 1;
      else if (fail_state == 1 && page.bank == fail_pending_bank) e.rebuilt = 2;
      else e.rebuilt = 0;
      expect_flags(e);
      rq.push_back(e);
      if (request.op == OP_READ_RELEASE) release_page(page);
    endfunction

    function void release_page(ibw_page page);
      page.live = 0;
      live.delete(page.bank * ROWS + page.row);
      page.stripe.live--;
      row_live[page.row]--;
    endfunction

    function void expect_flags(ibw_read_exp e);
      ibw_page page = e.page;
      for (int k = 0; k < 4; k++) begin
        int key = (page.bank * ROWS + page.row) * 4 + k;
        e.normal_err[k] = 0;
        e.normal_corr[k] = 0;
        e.normal_skip[k] = 0;
        if (inj.exists(key)) begin
          if (inj[key].flips == 1) e.normal_corr[k] = 1;
          if (inj[key].flips == 2) begin
            e.normal_err[k] = 1;
            e.normal_skip[k][inj[key].lane] = 1;
          end
        end
        e.rebuilt_err[k] = page.stripe.poisoned;
        e.rebuilt_corr[k] = 0;
        foreach (page.stripe.pages[i]) begin
          ibw_page member = page.stripe.pages[i];
          int mkey = (member.bank * ROWS + member.row) * 4 + k;
          if (member == page || member.beats <= k) continue;
          if (inj.exists(mkey)) begin
            if (inj[mkey].flips == 1) e.rebuilt_corr[k] = 1;
            if (inj[mkey].flips == 2) e.rebuilt_err[k] = 1;
          end
        end
        e.rebuilt_skip[k] = e.rebuilt_err[k] ? 4'hF : 4'h0;
      end
    endfunction

    // Page bytes as the egress should see them
    function void beat_bytes(ibw_page page, int k, output logic [255:0] data, output bit [31:0] valid);
      data = '0;
      valid = 0;
      for (int i = 0; i < 32; i++) begin
        int index = 128 * page.seq + 32 * k + i;
        if (index < page.pkt.len) begin
          data[8 * i +: 8] = page.pkt.data[index];
          valid[i] = 1;
        end
      end
    endfunction

    function void read_beat(logic [255:0] data, bit last, bit err, bit rebuilt, int cycle);
      int launch = cycle - 1;
      ibw_read_exp e;
      int k;
      bit expect_err;
      bit expect_corr;
      bit [3:0] skip;
      logic [255:0] expect_data;
      bit [31:0] valid;
      string where;

      read_beats++;
      if (rq.size() == 0) begin
        error("read beat with no read outstanding");
        return;
      end
      e = rq[0];
      k = e.seen;
      where = $sformatf("beat %0d of the read of page %0d of %s (bank %0d row %0d, accepted at cycle %0d)",
                        k, e.page.seq, e.page.pkt.name(), e.page.bank, e.page.row, e.accept);
      if (k == 0) begin
        int earliest = e.accept + RD_LATENCY;
        if (last_launch + e.slots > earliest) earliest = last_launch + e.slots;
        if (launch < e.accept + RD_LATENCY)
          error($sformatf("%s launched %0d cycles after acceptance, before RD_LATENCY", where, launch - e.accept));
        if (launch <= last_launch) error($sformatf("%s overlaps the previous read", where));
        if (e.exact && launch != e.accept + RD_LATENCY)
          error($sformatf("%s launched %0d cycles after acceptance with the read path idle, expected %0d",
                          where, launch - e.accept, RD_LATENCY));
        if (launch > earliest + LATE_LIMIT) error($sformatf("%s launched %0d cycles late", where, launch - earliest));
        if (e.tight && launch != earliest)
          error($sformatf("%s launched at cycle %0d, expected %0d: no flush waits on its bank", where, launch, earliest));
        e.got_rebuilt = rebuilt;
        if (e.rebuilt != 2 && rebuilt != e.rebuilt)
          error($sformatf("%s: rebuilt flag %0b, expected %0d", where, rebuilt, e.rebuilt));
        if (e.exact) begin
          if (rebuilt) lat_rebuilt.push_back(launch - e.accept);
          else lat_normal.push_back(launch - e.accept);
        end
      end else begin
        if (launch != last_launch + 1) error($sformatf("%s is %0d cycles after the previous beat", where, launch - last_launch));
        if (rebuilt != e.got_rebuilt) error($sformatf("%s: rebuilt flag changed within the page", where));
      end
      last_launch = launch;

      if (last != (k == e.beats - 1)) error($sformatf("%s: last flag %0b", where, last));
      expect_err = e.got_rebuilt ? e.rebuilt_err[k] : e.normal_err[k];
      expect_corr = e.got_rebuilt ? e.rebuilt_corr[k] : e.normal_corr[k];
      skip = e.got_rebuilt ? e.rebuilt_skip[k] : e.normal_skip[k];
      if (err != expect_err) error($sformatf("%s: error flag %0b, expected %0b", where, err, expect_err));
      beat_bytes(e.page, k, expect_data, valid);
      for (int l = 0; l < 4; l++) begin
        if (skip[l]) valid[8 * l +: 8] = 0;
      end
      for (int i = 0; i < 32; i++) begin
        if (valid[i] && data[8 * i +: 8] !== expect_data[8 * i +: 8]) begin
          error($sformatf("%s: byte %0d is %h, expected %h", where, i, data[8 * i +: 8], expect_data[8 * i +: 8]));
          break;
        end
      end
      if (err) begin
        cnt_uncorrectable++;
        count_event(1, cycle);
      end else if (expect_corr) begin
        cnt_corrected++;
        count_event(0, cycle);
      end

      e.seen++;
      if (e.seen == e.beats) begin
        void'(rq.pop_front());
        if (e.got_rebuilt) begin
          cnt_rebuilt++;
          count_event(2, cycle);
          rebuilt_reads++;
        end
      end
    endfunction

  endclass

endpackage
