// Write path allocator
module ibw_alloc
  import ibw_pkg::*;
(
  input  logic         clk_core,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         pk_valid,
  output logic         pk_ready,
  input  logic [255:0] pk_data,
  input  logic         pk_sop,
  input  logic         pk_eop,
  input  logic [4:0]   pk_last_byte,
  input  logic [4:0]   pk_subport,
  input  logic         pk_error,
  input  logic         pk_cut,

  output logic         rp_valid,
  input  logic         rp_ready,
  output logic [63:0]  rp_data,
  output logic         alloc_idle,
  input  logic [15:0]  stripe_idle,
  input  logic         fail_act,
  input  logic [2:0]   fail_bank,
  output logic         fail_flushed,

  input  logic [7:0]   rd_banks,
  input  logic [5:0]   rt_row,
  output logic [7:0]   rt_members,
  input  logic         rt_release,
  input  logic         rel_valid,
  input  logic [5:0]   rel_row,
  input  logic         taken_valid,
  input  logic [5:0]   taken_row,

  output logic         wb_valid,
  output logic         wb_write,
  output logic [255:0] wb_data,
  output logic [2:0]   wb_bank,
  output logic [5:0]   wb_row,
  output logic [1:0]   wb_word,
  output logic [2:0]   wb_parity,
  output logic [ACC_ENTRY_BITS-1:0] wb_entry,
  output logic         wb_first,
  output logic         wb_map_valid,
  output logic [16:0]  wb_map,
  input  logic         wb_grant,

  output logic [7:0]   fl_req,
  output logic [7:0]   fl_after_fw,
  output logic [8*ACC_ENTRY_BITS-1:0] fl_entry,
  output logic [7:0]   fl_zero,
  output logic [7:0]   fl_urgent,
  input  logic [7:0]   fl_grant,

  output logic [7:0]   fw_req,
  output logic [47:0]  fw_row,
  output logic [15:0]  fw_word,
  output logic [7:0]   fw_map_valid,
  output logic [63:0]  fw_members,
  output logic [7:0]   fw_urgent,
  input  logic [7:0]   fw_grant
);

  localparam int CONTEXTS = OPEN_STRIPES + 2;
  localparam int CTX_BITS = $clog2(CONTEXTS);
  localparam int COUNT_BITS = $clog2(CONTEXTS + 1);
  localparam int ROWS = 64;
  localparam int BANKS = 8;
  localparam int SUBPORTS = 32;
  localparam int URGENT_WAIT = 16;
  localparam int THRASH_FREE = 4;
  localparam int THRASH_TIME = 64;

  localparam logic [1:0] CTX_FREE = 2'd0;
  localparam logic [1:0] CTX_OPEN = 2'd1;
  localparam logic [1:0] CTX_CLOSED = 2'd2;
  localparam logic [1:0] CTX_FLUSH = 2'd3;

  localparam logic [1:0] REP_NONE = 2'd0;
  localparam logic [1:0] REP_PAGE = 2'd1;
  localparam logic [1:0] REP_DROP = 2'd2;

  // Priority encoders
  function automatic logic [2:0] first8(input logic [7:0] m);
    first8 = 3'd0;
    for (int i = 7; i >= 0; i--)
      if (m[i])
        first8 = 3'(i);
  endfunction

  function automatic logic [SLOT_BITS-1:0] first_slot(input logic [OPEN_STRIPES-1:0] m);
    first_slot = '0;
    for (int i = OPEN_STRIPES - 1; i >= 0; i--)
      if (m[i])
        first_slot = SLOT_BITS'(i);
  endfunction

  function automatic logic [CTX_BITS-1:0] first_ctx(input logic [CONTEXTS-1:0] m);
    first_ctx = '0;
    for (int i = CONTEXTS - 1; i >= 0; i--)
      if (m[i])
        first_ctx = CTX_BITS'(i);
  endfunction

  function automatic logic [5:0] first64(input logic [63:0] m);
    first64 = 6'd0;
    for (int i = 63; i >= 0; i--)
      if (m[i])
        first64 = 6'(i);
  endfunction

  function automatic logic [CTX_BITS-1:0] encode_ctx(input logic [CONTEXTS-1:0] m);
    encode_ctx = '0;
    for (int i = 0; i < CONTEXTS; i++)
      if (m[i])
        encode_ctx = encode_ctx | CTX_BITS'(i);
  endfunction

  // First bank of mask after bank last, in rotation order
  function automatic logic [2:0] next_after(input logic [2:0] last, input logic [7:0] m);
    logic [7:0] rotated;
    rotated = 8'({m, m} >> (4'd1 + {1'b0, last}));
    next_after = last + 3'd1 + first8(rotated);
  endfunction

  // ---------------------------------------------------------------
  // State declarations
  // ---------------------------------------------------------------

  logic [1:0]  ctx_state   [CONTEXTS];
  logic [4:0]  ctx_subport [CONTEXTS];
  logic [5:0]  ctx_row     [CONTEXTS];
  logic [2:0]  ctx_parity  [CONTEXTS];
  logic [SLOT_BITS-1:0] ctx_slot [CONTEXTS];
  logic [7:0]  ctx_used    [CONTEXTS];
  logic [3:0]  ctx_started [CONTEXTS];
  logic [15:0] ctx_idle    [CONTEXTS];
  logic [CONTEXTS-1:0] ctx_busy;
  logic [CONTEXTS-1:0] ctx_close;
  logic [CONTEXTS-1:0] ctx_fail;
  logic [CONTEXTS-1:0] ctx_older [CONTEXTS];
  logic [CONTEXTS-1:0] ctx_freed;
  logic                ctx_wait;
  logic                thrashing;
  logic                seq_active     [BANKS];
  logic [CONTEXTS-1:0] closed_in_bank [BANKS];

  logic [ROWS-1:0] row_busy;
  logic [ROWS-1:0] row_flushed;
  logic [2:0]      row_stored  [ROWS];
  logic [2:0]      row_live    [ROWS];
  logic [7:0]      row_members [ROWS];

  logic [OPEN_STRIPES-1:0] slot_used [BANKS];
  logic [2:0]  last_parity [SUBPORTS];

  logic [7:0]  fail_mask;
  logic        fail_changed;
  logic        fail_pending;
  logic [15:0] idle_limit;

  // ---------------------------------------------------------------
  // Input buffer
  // ---------------------------------------------------------------

  localparam int IB_WIDTH = 270;

  logic                ib_head_valid;
  logic                ib_tail_valid;
  logic [IB_WIDTH-1:0] ib_head;
  logic [IB_WIDTH-1:0] ib_tail;
  logic [IB_WIDTH-1:0] ib_in;
  logic                ib_push;
  logic                ib_pop;
  logic                cut_pending;

  assign pk_ready = !ib_tail_valid && !cut_pending;
  assign ib_push = (pk_valid && pk_ready) || (cut_pending && !ib_tail_valid);
  assign ib_in = cut_pending ? {1'b1, 269'd0}
                             : {1'b0, pk_error, pk_subport, pk_last_byte, pk_eop, pk_sop, pk_data};

  always_ff @(posedge clk_core) begin
    if (rst) begin
      ib_head_valid <= 1'b0;
      ib_tail_valid <= 1'b0;
      cut_pending <= 1'b0;
    end else begin
      if (cut_pending && !ib_tail_valid)
        cut_pending <= 1'b0;
      if (pk_cut)
        cut_pending <= 1'b1;

      if (ib_push && !ib_pop) begin
        if (!ib_head_valid)
          ib_head_valid <= 1'b1;
        else
          ib_tail_valid <= 1'b1;
      end else if (!ib_push && ib_pop) begin
        ib_head_valid <= ib_tail_valid;
        ib_tail_valid <= 1'b0;
      end
    end
  end

  // Gate the clocks of the wide entries
  logic head_load;
  logic tail_load;
  logic head_clk;
  logic tail_clk;

  assign head_load = ib_pop || (ib_push && !ib_head_valid);
  assign tail_load = ib_push && ib_head_valid && (ib_tail_valid || !ib_pop);

  ibw_clock_gate u_head_gate (
    .clk         (clk_core),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  ibw_clock_gate u_tail_gate (
    .clk         (clk_core),
    .enable      (tail_load),
    .test_enable (scan_en),
    .gated_clk   (tail_clk)
  );

  always_ff @(posedge head_clk) begin
    if (head_load)
      ib_head <= (ib_pop && ib_tail_valid) ? ib_tail : ib_in;
  end

  always_ff @(posedge tail_clk) begin
    if (tail_load)
      ib_tail <= ib_in;
  end

  logic         head_cut;
  logic         head_error;
  logic [4:0]   head_subport;
  logic [4:0]   head_last_byte;
  logic         head_eop;
  logic         head_sop;

  assign head_cut = ib_head[269];
  assign head_error = ib_head[268];
  assign head_subport = ib_head[267:263];
  assign head_last_byte = ib_head[262:258];
  assign head_eop = ib_head[257];
  assign head_sop = ib_head[256];

  // ---------------------------------------------------------------
  // Page cutter
  // ---------------------------------------------------------------

  logic        cutter_in_packet;
  logic [1:0]  cutter_word;
  logic [13:0] cutter_seq;
  logic [1:0]  head_word;
  logic [13:0] head_seq;

  assign head_word = head_sop ? 2'd0 : cutter_word;
  assign head_seq = head_sop ? 14'd0 : cutter_seq;

  // Keep the subport of the packet in progress for its cut report
  logic [4:0] packet_subport;

  always_ff @(posedge clk_core) begin
    if (ib_pop && !head_cut && head_sop)
      packet_subport <= head_subport;
  end

  always_ff @(posedge clk_core) begin
    if (rst) begin
      cutter_in_packet <= 1'b0;
      cutter_word <= 2'd0;
      cutter_seq <= 14'd0;
    end else if (ib_pop) begin
      if (head_cut) begin
        cutter_in_packet <= 1'b0;
      end else begin
        cutter_in_packet <= !head_eop;
        cutter_word <= head_word + 2'd1;
        cutter_seq <= head_seq + {13'd0, head_word == 2'd3};
      end
    end
  end

  // ---------------------------------------------------------------
  // Stage 2 registers: one beat or cut, with its lookup
  // ---------------------------------------------------------------

  logic                s2_valid;
  logic                s2_cut;
  logic                s2_cut_live;
  logic [255:0]        s2_data;
  logic                s2_sop;
  logic                s2_eop;
  logic                s2_error;
  logic [4:0]          s2_subport;
  logic [4:0]          s2_last_byte;
  logic [1:0]          s2_word;
  logic [13:0]         s2_seq;
  logic                s2_start;
  logic                s2_end;
  logic [CONTEXTS-1:0] s2_hit;
  logic [2:0]          s2_parity_cand;
  logic                s2_lru_request;

  logic s2_go;
  logic s2_load;
  logic wb_valid_int;
  logic s2_replay;
  logic opened_last;

  // Look up the subport of the head beat, or again for a replayed page start
  logic [4:0]          lookup_subport;
  logic [CONTEXTS-1:0] lookup_hit;
  logic [7:0]          bank_has_slot;
  logic [2:0]          lookup_previous;
  logic [2:0]          lookup_parity;

  assign lookup_subport = s2_replay ? s2_subport : head_subport;
  assign lookup_previous = last_parity[lookup_subport];

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++)
      lookup_hit[c] = (ctx_state[c] == CTX_OPEN) && !ctx_close[c] && (ctx_subport[c] == lookup_subport);
    for (int b = 0; b < BANKS; b++)
      bank_has_slot[b] = !(&slot_used[b]);
  end

  // Banks with a free slot among slots 0 to k, for each level k
  // A bank reaches slot k only while each other bank but the previous and the failed one holds slots
  // 0 to k-1, so at least 6k contexts are in use. A higher level is needed only by a lookup that finds
  // every context in use, and that lookup falls back to any bank with a free slot.
  localparam int SLOT_LEVELS = (CONTEXTS - 1) / 6 + 1;

  logic [7:0] level_free [SLOT_LEVELS];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      level_free[0][b] = !slot_used[b][0] && !fail_mask[b];
      for (int k = 1; k < SLOT_LEVELS; k++)
        level_free[k][b] = level_free[k-1][b] || (!slot_used[b][k] && !fail_mask[b]);
    end
  end

  // Choose the parity bank from the lowest level that holds a bank besides the previous parity bank,
  // the first after it in rotation order. Subports whose rotations meet then still spread their
  // stripes over the banks, so stripes that fill together do not queue their flushes on one sequencer.
  always_comb begin
    lookup_parity = next_after(lookup_previous, bank_has_slot & ~fail_mask);
    for (int k = SLOT_LEVELS - 1; k >= 0; k--)
      if ((level_free[k] & ~(8'd1 << lookup_previous)) != 8'd0)
        lookup_parity = next_after(lookup_previous, level_free[k]);
  end

  assign s2_load = ib_head_valid && (!s2_valid || s2_go);
  assign ib_pop = s2_load;

  always_ff @(posedge clk_core) begin
    if (rst) begin
      s2_valid <= 1'b0;
    end else if (s2_load) begin
      s2_valid <= 1'b1;
    end else if (s2_go) begin
      s2_valid <= 1'b0;
    end
  end

  logic s2_clk;

  ibw_clock_gate u_s2_gate (
    .clk         (clk_core),
    .enable      (s2_load),
    .test_enable (scan_en),
    .gated_clk   (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    if (s2_load)
      s2_data <= ib_head[255:0];
  end

  logic [COUNT_BITS-1:0] free_count;

  always_ff @(posedge clk_core) begin
    if (s2_load) begin
      s2_cut <= head_cut;
      s2_cut_live <= cutter_in_packet;
      s2_sop <= head_sop && !head_cut;
      s2_eop <= head_eop && !head_cut;
      s2_error <= head_error;
      s2_subport <= head_cut ? packet_subport : head_subport;
      s2_last_byte <= head_last_byte;
      s2_word <= head_word;
      s2_seq <= head_seq;
      s2_start <= (head_word == 2'd0) && !head_cut;
      s2_end <= (head_eop || (head_word == 2'd3)) && !head_cut;
    end
    // Ask for closes once per page start that will open a stripe
    if (s2_load)
      s2_lru_request <= !head_cut && (head_word == 2'd0) && !(|lookup_hit)
                        && (free_count <= COUNT_BITS'(2)
                            || (thrashing && free_count <= COUNT_BITS'(THRASH_FREE)));
    else
      s2_lru_request <= 1'b0;
    if (s2_load || s2_replay) begin
      s2_hit <= lookup_hit;
      s2_parity_cand <= lookup_parity;
    end
  end

  // ---------------------------------------------------------------
  // Candidates, registered every cycle
  // ---------------------------------------------------------------

  logic [CONTEXTS-1:0] ctx_free;
  logic [CTX_BITS-1:0] ctx_cand;
  logic                ctx_cand_ok;
  logic [5:0]          row_cand;
  logic                row_cand_ok;
  logic [SLOT_BITS-1:0] slot_cand [BANKS];
  logic [7:0]          slot_cand_ok;
  logic                starved;

  logic [COUNT_BITS-1:0] free_total;
  logic [CONTEXTS-1:0] ctx_free_soon;

  always_comb begin
    free_total = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      ctx_free[c] = (ctx_state[c] == CTX_FREE);
      ctx_free_soon[c] = ctx_free[c] || ctx_freed[c];
      free_total = free_total + COUNT_BITS'(ctx_free[c]);
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst) begin
      ctx_cand <= '0;
      ctx_cand_ok <= 1'b0;
      free_count <= '0;
      row_cand <= 6'd0;
      row_cand_ok <= 1'b0;
      slot_cand_ok <= 8'd0;
      starved <= 1'b0;
      idle_limit <= 16'd256;
    end else begin
      ctx_cand <= first_ctx(ctx_free_soon);
      ctx_cand_ok <= |ctx_free_soon;
      free_count <= free_total;
      row_cand <= first64(~row_busy);
      row_cand_ok <= !(&row_busy);
      for (int b = 0; b < BANKS; b++)
        slot_cand_ok[b] <= !(&slot_used[b]);
      starved <= (s2_valid && ctx_wait) || !row_cand_ok;
      idle_limit <= stripe_idle;
    end
    for (int b = 0; b < BANKS; b++)
      slot_cand[b] <= first_slot(~slot_used[b]);
  end

  // ---------------------------------------------------------------
  // Stage 2 decision
  // ---------------------------------------------------------------

  logic                dropping;
  logic [CTX_BITS-1:0] page_ctx;
  logic [2:0]          page_bank;
  logic [5:0]          page_row;
  logic [2:0]          page_parity;
  logic [SLOT_BITS-1:0] page_slot;
  logic [3:0]          page_started;

  logic [CONTEXTS-1:0] hit_usable;
  logic                hit_any;
  logic [CTX_BITS-1:0] hit_ctx;
  logic [5:0]          hit_row;
  logic [2:0]          hit_parity;
  logic [SLOT_BITS-1:0] hit_slot;
  logic [7:0]          hit_used;
  logic [3:0]          hit_started;

  always_comb begin
    hit_usable = '0;
    hit_row = '0;
    hit_parity = '0;
    hit_slot = '0;
    hit_used = '0;
    hit_started = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      hit_usable[c] = s2_hit[c] && (ctx_state[c] == CTX_OPEN) && !ctx_close[c];
      if (hit_usable[c]) begin
        hit_row = hit_row | ctx_row[c];
        hit_parity = hit_parity | ctx_parity[c];
        hit_slot = hit_slot | ctx_slot[c];
        hit_used = hit_used | ctx_used[c];
        hit_started = hit_started | ctx_started[c];
      end
    end
    hit_any = |hit_usable;
    hit_ctx = encode_ctx(hit_usable);
  end

  logic       beat;
  logic       drop_active;
  logic       start;
  logic       discard;
  logic       need_open;
  logic       drop_now;
  logic       open_now;
  logic       cut_report;
  logic       cut_fill;
  logic [2:0] new_parity;
  logic [7:0] new_used;
  logic [7:0] data_avail;
  logic [7:0] data_pref;
  logic [2:0] new_bank;
  logic       new_full;
  logic [CTX_BITS-1:0] new_ctx;
  logic [5:0] new_row;
  logic [SLOT_BITS-1:0] new_slot;
  logic [3:0] started_now;
  logic [CTX_BITS-1:0] beat_ctx;
  logic [2:0] beat_bank;
  logic [5:0] beat_row;
  logic [2:0] beat_parity;
  logic [SLOT_BITS-1:0] beat_slot;
  logic [1:0] beat_word;

  assign beat = s2_valid && !s2_cut;
  assign drop_active = dropping && !s2_sop;
  assign start = beat && s2_start && !drop_active;
  assign discard = (beat && drop_active) || (s2_valid && s2_cut && (!s2_cut_live || dropping));
  assign need_open = start && !hit_any;
  assign drop_now = need_open && !row_cand_ok;
  assign ctx_wait = need_open && row_cand_ok && (!ctx_cand_ok || !slot_cand_ok[s2_parity_cand]);
  assign open_now = need_open && row_cand_ok && !ctx_wait;
  assign cut_report = s2_valid && s2_cut && s2_cut_live && !dropping;
  assign cut_fill = cut_report && (s2_word != 2'd0);

  // A page start right after a stripe opened, or right after a bank failed,
  // looks its subport up again, because the lookup saw the older state.
  assign s2_replay = s2_valid && !s2_cut && s2_start && (opened_last || fail_changed);

  assign s2_go = s2_valid && !s2_replay && !ctx_wait && (!wb_valid_int || wb_grant);

  // Choose the data bank
  assign new_parity = hit_any ? hit_parity : s2_parity_cand;
  assign new_used = hit_any ? hit_used : 8'd0;
  assign data_avail = ~new_used & ~(8'd1 << new_parity) & ~fail_mask;
  logic [7:0] flush_banks;
  logic [7:0] recent_banks;
  logic [7:0] busy_banks;
  logic [7:0] data_quiet;
  logic [7:0] data_group;
  logic [7:0] data_later;
  logic [7:0] later_banks;
  logic [7:0] last_bank;
  logic [7:0] before_last_bank;

  // Prefer a bank that no read, no recent page and no flush will use soon
  always_comb begin
    for (int b = 0; b < BANKS; b++)
      flush_banks[b] = seq_active[b] || (|closed_in_bank[b]);
  end

  // Avoid the banks of the last two pages as well, because their reads
  // reach the read unit only after the report has gone out
  assign recent_banks = last_bank | before_last_bank;
  assign busy_banks = rd_banks | recent_banks;
  assign data_pref = data_avail & ~busy_banks;
  assign data_quiet = data_pref & ~flush_banks;
  assign data_group = (|data_quiet) ? data_quiet
                    : (|data_pref) ? data_pref
                    : data_avail;

  // Search from the bank after the last page's, so that pages spread
  assign data_later = data_group & later_banks;
  assign new_bank = (|data_later) ? first8(data_later) : first8(data_group);

  always_ff @(posedge clk_core) begin
    if (rst) begin
      last_bank <= 8'd0;
      before_last_bank <= 8'd0;
      later_banks <= 8'hfe;
    end else if (commit_start) begin
      last_bank <= 8'd1 << new_bank;
      before_last_bank <= last_bank;
      later_banks <= 8'hfe << new_bank;
    end
  end

  assign new_full = (data_avail & ~(8'd1 << new_bank)) == 8'd0;
  assign new_ctx = hit_any ? hit_ctx : ctx_cand;
  assign new_row = hit_any ? hit_row : row_cand;
  assign new_slot = hit_any ? hit_slot : slot_cand[s2_parity_cand];

  assign beat_ctx = start ? new_ctx : page_ctx;
  assign beat_bank = start ? new_bank : page_bank;
  assign beat_row = start ? new_row : page_row;
  assign beat_parity = start ? new_parity : page_parity;
  assign beat_slot = start ? new_slot : page_slot;
  assign beat_word = s2_word;
  assign started_now = start ? (hit_any ? hit_started : 4'd0) : page_started;

  // Stage 2 commit events
  logic commit_beat;
  logic commit_start;
  logic commit_open;
  logic commit_fill;

  assign commit_beat = s2_go && beat && !drop_active && !drop_now;
  assign commit_start = s2_go && start && !drop_now;
  assign commit_open = s2_go && open_now;
  assign commit_fill = s2_go && cut_fill;

  always_ff @(posedge clk_core) begin
    if (rst) begin
      dropping <= 1'b0;
      opened_last <= 1'b0;
    end else begin
      opened_last <= commit_open;
      if (s2_go) begin
        if (drop_now)
          dropping <= !s2_eop;
        else if (beat && s2_eop)
          dropping <= 1'b0;
        else if (s2_cut)
          dropping <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (commit_start) begin
      page_ctx <= new_ctx;
      page_bank <= new_bank;
      page_row <= new_row;
      page_parity <= new_parity;
      page_slot <= new_slot;
    end
    if (commit_beat)
      page_started <= started_now | (4'd1 << beat_word);
  end

  // ---------------------------------------------------------------
  // Stage 3: the beat offered to the scheduler
  // ---------------------------------------------------------------

  logic [1:0]  s3_report;
  logic [63:0] s3_report_data;
  logic [CTX_BITS-1:0] s3_ctx;
  logic        s3_end;
  logic        s3_report_ok;
  logic [1:0]  rp_count;

  logic [63:0] page_report;
  logic [63:0] drop_report;
  logic [4:0]  end_byte;

  assign end_byte = s2_eop ? s2_last_byte : 5'd31;
  assign page_report = {2'd0, s2_seq == 14'd0, s2_eop, s2_eop && s2_error, s2_subport,
                        beat_bank, beat_row, s2_word, end_byte, s2_seq, 24'd0};
  assign drop_report = {2'd1, 3'd0, s2_subport, 1'b0, cut_report, 14'd0, s2_seq, 24'd0};

  assign s3_report_ok = (rp_count != 2'd2);
  assign wb_valid = wb_valid_int && (s3_report == REP_NONE || s3_report_ok);

  logic s3_load;
  assign s3_load = s2_go && !discard;

  always_ff @(posedge clk_core) begin
    if (rst) begin
      wb_valid_int <= 1'b0;
    end else if (s3_load) begin
      wb_valid_int <= 1'b1;
    end else if (wb_grant) begin
      wb_valid_int <= 1'b0;
    end
  end

  logic s3_clk;

  ibw_clock_gate u_s3_gate (
    .clk         (clk_core),
    .enable      (s3_load),
    .test_enable (scan_en),
    .gated_clk   (s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    if (s3_load)
      wb_data <= s2_cut ? 256'd0 : s2_data;
  end

  always_ff @(posedge clk_core) begin
    if (s3_load) begin
      wb_write <= commit_beat || cut_fill;
      wb_bank <= beat_bank;
      wb_row <= beat_row;
      wb_word <= beat_word;
      wb_parity <= beat_parity;
      wb_entry <= {beat_slot, beat_word};
      wb_first <= !started_now[beat_word];
      wb_map_valid <= s2_end || cut_fill;
      wb_map <= {beat_parity, s2_subport, s2_eop || s2_cut, s2_seq == 14'd0,
                 end_byte, beat_word};
      s3_ctx <= beat_ctx;
      s3_end <= s2_end || cut_fill;
      if (drop_now || cut_report) begin
        s3_report <= REP_DROP;
        s3_report_data <= drop_report;
      end else if (s2_end) begin
        s3_report <= REP_PAGE;
        s3_report_data <= page_report;
      end else begin
        s3_report <= REP_NONE;
        s3_report_data <= page_report;
      end
    end
  end

  logic grant_end;
  logic grant_page;

  assign grant_end = wb_grant && wb_write && s3_end;
  assign grant_page = wb_grant && (s3_report == REP_PAGE);

  // ---------------------------------------------------------------
  // Report queue
  // ---------------------------------------------------------------

  logic [63:0] rp_entry [2];
  logic        rp_push;
  logic        rp_pop;

  assign rp_push = wb_grant && (s3_report != REP_NONE);
  assign rp_pop = rp_valid && rp_ready;
  assign rp_valid = (rp_count != 2'd0);
  assign rp_data = rp_entry[0];

  always_ff @(posedge clk_core) begin
    if (rst) begin
      rp_count <= 2'd0;
    end else begin
      rp_count <= rp_count + {1'b0, rp_push} - {1'b0, rp_pop};
    end
  end

  always_ff @(posedge clk_core) begin
    if (rp_pop) begin
      rp_entry[0] <= rp_entry[1];
      if (rp_push) begin
        if (rp_count == 2'd1)
          rp_entry[0] <= s3_report_data;
        else
          rp_entry[1] <= s3_report_data;
      end
    end else if (rp_push) begin
      if (rp_count == 2'd0)
        rp_entry[0] <= s3_report_data;
      else
        rp_entry[1] <= s3_report_data;
    end
  end

  assign alloc_idle = !ib_head_valid && !cut_pending && !cutter_in_packet && !s2_valid
                      && !wb_valid_int && (rp_count == 2'd0);

  // ---------------------------------------------------------------
  // Least recently written open stripe
  // ---------------------------------------------------------------

  logic [CONTEXTS-1:0] s2_holds;
  logic [CONTEXTS-1:0] closable;
  logic [CONTEXTS-1:0] lru_eligible;
  logic [CONTEXTS-1:0] lru_pick;
  logic [CONTEXTS-1:0] lru_cand;
  logic                lru_fire;
  logic                lru_fired_last;
  logic [1:0]          lru_pending;
  logic [1:0]          lru_add;

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      s2_holds[c] = s2_valid && !s2_cut && s2_start && s2_hit[c];
      closable[c] = (ctx_state[c] == CTX_OPEN) && !ctx_busy[c] && !s2_holds[c];
      lru_eligible[c] = closable[c] && !ctx_close[c];
    end
    for (int i = 0; i < CONTEXTS; i++) begin
      lru_pick[i] = lru_eligible[i];
      for (int j = 0; j < CONTEXTS; j++)
        if (j != i && lru_eligible[j] && !ctx_older[i][j])
          lru_pick[i] = 1'b0;
    end
  end

  // A fire on a candidate that stopped being closable is lost, and the next
  // page that opens a stripe asks again
  assign lru_fire = ((lru_pending != 2'd0) || (lru_add != 2'd0)) && !lru_fired_last;

  // Close two stripes when a page needs a new one and fewer than two
  // contexts would stay free. A flushing stripe keeps its context for about
  // eight cycles, so one close per open starves new stripes once more than
  // OPEN_STRIPES subports send. Within 64 cycles of such a close, more
  // subports are active than stripes, and the threshold rises to four free
  // contexts.
  assign lru_add = (s2_valid && s2_lru_request) ? 2'd2 : 2'd0;

  logic [7:0] thrash_time;

  always_ff @(posedge clk_core) begin
    if (rst) begin
      thrash_time <= 8'd0;
    end else if (lru_fire) begin
      thrash_time <= 8'(THRASH_TIME);
    end else if (thrash_time != 8'd0) begin
      thrash_time <= thrash_time - 8'd1;
    end
  end

  assign thrashing = (thrash_time != 8'd0);

  always_ff @(posedge clk_core) begin
    if (rst) begin
      lru_cand <= '0;
      lru_fired_last <= 1'b0;
      lru_pending <= 2'd0;
    end else begin
      lru_cand <= lru_pick;
      lru_fired_last <= lru_fire;
      if (3'(lru_pending) + 3'(lru_add) - 3'(lru_fire) > 3'd3)
        lru_pending <= 2'd3;
      else
        lru_pending <= lru_pending + lru_add - {1'b0, lru_fire};
    end
  end

  // ---------------------------------------------------------------
  // Closing
  // ---------------------------------------------------------------

  logic [CONTEXTS-1:0] idle_expired;
  logic [CONTEXTS-1:0] close_now;

  // Compare the idle timers a cycle ahead. The timer restarts at every page
  // start and end, so a late flag never closes a stripe that has just written.
  always_ff @(posedge clk_core) begin
    for (int c = 0; c < CONTEXTS; c++) begin
      if (rst)
        idle_expired[c] <= 1'b0;
      else
        idle_expired[c] <= (idle_limit != 16'd0) && (ctx_idle[c] >= idle_limit) && !ctx_busy[c];
    end
  end

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++)
      close_now[c] = closable[c] && (ctx_close[c] || idle_expired[c] || (lru_fire && lru_cand[c]));
  end

  // ---------------------------------------------------------------
  // Flush sequencers, one per parity bank
  // ---------------------------------------------------------------

  logic [CTX_BITS-1:0] seq_ctx [BANKS];
  logic [5:0] seq_row     [BANKS];
  logic [SLOT_BITS-1:0] seq_slot [BANKS];
  logic [3:0] seq_started [BANKS];
  logic [7:0] seq_members [BANKS];
  logic       seq_fail    [BANKS];
  logic [2:0] seq_read    [BANKS];
  logic [2:0] seq_write   [BANKS];
  logic [1:0] seq_age     [BANKS];
  logic [4:0] seq_read_wait  [BANKS];
  logic [4:0] seq_write_wait [BANKS];

  logic [7:0]          seq_start;
  logic [CTX_BITS-1:0] start_ctx [BANKS];
  logic [CONTEXTS-1:0] ctx_flush_start;
  logic [7:0]          flush_done;

  always_comb begin
    ctx_flush_start = '0;
    ctx_freed = '0;
    for (int b = 0; b < BANKS; b++) begin
      for (int c = 0; c < CONTEXTS; c++)
        closed_in_bank[b][c] = ((ctx_state[c] == CTX_CLOSED) || close_now[c]) && (ctx_parity[c] == 3'(b));
      seq_start[b] = !seq_active[b] && |closed_in_bank[b];
      start_ctx[b] = first_ctx(closed_in_bank[b]);
      if (seq_start[b])
        ctx_flush_start[start_ctx[b]] = 1'b1;
      if (fl_grant[b] && seq_read[b] == 3'd3)
        ctx_freed[seq_ctx[b]] = 1'b1;
      flush_done[b] = fw_grant[b] && seq_write[b] == 3'd3;
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      fw_req[b] = seq_active[b] && (seq_write[b] < seq_read[b]) && (seq_age[b] == 2'd2);
      fw_row[6*b +: 6] = seq_row[b];
      fw_word[2*b +: 2] = seq_write[b][1:0];
      fw_map_valid[b] = (seq_write[b] == 3'd3);
      fw_members[8*b +: 8] = seq_members[b];
      fw_urgent[b] = starved || (seq_write_wait[b] >= 5'(URGENT_WAIT));
      fl_after_fw[b] = (seq_write[b] != seq_read[b]);
      fl_req[b] = seq_active[b] && (seq_read[b] < 3'd4)
                  && ((seq_write[b] == seq_read[b]) || fw_req[b]);
      fl_entry[ACC_ENTRY_BITS*b +: ACC_ENTRY_BITS] = {seq_slot[b], seq_read[b][1:0]};
      fl_zero[b] = !seq_started[b][seq_read[b][1:0]];
      fl_urgent[b] = starved || (seq_read_wait[b] >= 5'(URGENT_WAIT));
    end
  end

  always_ff @(posedge clk_core) begin
    for (int b = 0; b < BANKS; b++) begin
      if (rst) begin
        seq_active[b] <= 1'b0;
        seq_fail[b] <= 1'b0;
        seq_read[b] <= 3'd0;
        seq_write[b] <= 3'd0;
        seq_age[b] <= 2'd0;
        seq_read_wait[b] <= 5'd0;
        seq_write_wait[b] <= 5'd0;
      end else if (seq_start[b]) begin
        seq_active[b] <= 1'b1;
        seq_ctx[b] <= start_ctx[b];
        seq_row[b] <= ctx_row[start_ctx[b]];
        seq_slot[b] <= ctx_slot[start_ctx[b]];
        seq_started[b] <= ctx_started[start_ctx[b]];
        seq_members[b] <= ctx_used[start_ctx[b]] | (8'd1 << b);
        seq_fail[b] <= ctx_fail[start_ctx[b]] || fail_act;
        seq_read[b] <= 3'd0;
        seq_write[b] <= 3'd0;
        seq_age[b] <= 2'd0;
        seq_read_wait[b] <= 5'd0;
        seq_write_wait[b] <= 5'd0;
      end else begin
        if (fl_grant[b]) begin
          seq_read[b] <= seq_read[b] + 3'd1;
          seq_age[b] <= 2'd1;
          seq_read_wait[b] <= 5'd0;
        end else begin
          if (seq_age[b] != 2'd2)
            seq_age[b] <= seq_age[b] + 2'd1;
          if (fl_req[b] && seq_read_wait[b] != 5'd31)
            seq_read_wait[b] <= seq_read_wait[b] + 5'd1;
        end
        if (fw_grant[b]) begin
          seq_write[b] <= seq_write[b] + 3'd1;
          seq_write_wait[b] <= 5'd0;
        end else if (fw_req[b] && seq_write_wait[b] != 5'd31) begin
          seq_write_wait[b] <= seq_write_wait[b] + 5'd1;
        end
        if (flush_done[b]) begin
          seq_active[b] <= 1'b0;
          seq_fail[b] <= 1'b0;
        end else if (fail_act && seq_active[b]) begin
          seq_fail[b] <= 1'b1;
        end
      end
    end
  end

  // ---------------------------------------------------------------
  // Stripe contexts
  // ---------------------------------------------------------------

  always_ff @(posedge clk_core) begin
    for (int c = 0; c < CONTEXTS; c++) begin
      if (rst) begin
        ctx_state[c] <= CTX_FREE;
        ctx_busy[c] <= 1'b0;
        ctx_close[c] <= 1'b0;
        ctx_fail[c] <= 1'b0;
        ctx_idle[c] <= 16'd0;
        for (int j = 0; j < CONTEXTS; j++)
          ctx_older[c][j] <= (c < j);
      end else begin
        // State
        if (commit_open && new_ctx == CTX_BITS'(c))
          ctx_state[c] <= CTX_OPEN;
        else if (ctx_flush_start[c])
          ctx_state[c] <= CTX_FLUSH;
        else if (close_now[c])
          ctx_state[c] <= CTX_CLOSED;
        else if (ctx_freed[c])
          ctx_state[c] <= CTX_FREE;

        // Page in progress
        if (commit_start && new_ctx == CTX_BITS'(c))
          ctx_busy[c] <= 1'b1;
        else if (grant_end && s3_ctx == CTX_BITS'(c))
          ctx_busy[c] <= 1'b0;

        // Close request
        if (commit_open && new_ctx == CTX_BITS'(c))
          ctx_close[c] <= 1'b0;
        if (commit_start && new_ctx == CTX_BITS'(c) && new_full)
          ctx_close[c] <= 1'b1;
        if (fail_act && (ctx_state[c] == CTX_OPEN || (commit_open && new_ctx == CTX_BITS'(c))))
          ctx_close[c] <= 1'b1;

        // Stripes that must flush before a failed bank takes effect
        if (ctx_freed[c])
          ctx_fail[c] <= 1'b0;
        else if (fail_act && (ctx_state[c] != CTX_FREE || (commit_open && new_ctx == CTX_BITS'(c))))
          ctx_fail[c] <= 1'b1;
        else if (commit_open && new_ctx == CTX_BITS'(c))
          ctx_fail[c] <= 1'b0;

        // Idle time since the last page end
        if ((commit_start && new_ctx == CTX_BITS'(c)) || (grant_end && s3_ctx == CTX_BITS'(c)))
          ctx_idle[c] <= 16'd0;
        else if (ctx_state[c] == CTX_OPEN && !ctx_busy[c] && ctx_idle[c] != 16'hffff)
          ctx_idle[c] <= ctx_idle[c] + 16'd1;

        // Written order
        if (commit_start) begin
          if (new_ctx == CTX_BITS'(c))
            ctx_older[c] <= '0;
          else
            ctx_older[c][new_ctx] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk_core) begin
    for (int c = 0; c < CONTEXTS; c++) begin
      if (commit_open && new_ctx == CTX_BITS'(c)) begin
        ctx_subport[c] <= s2_subport;
        ctx_row[c] <= new_row;
        ctx_parity[c] <= new_parity;
        ctx_slot[c] <= new_slot;
        ctx_used[c] <= 8'd1 << new_bank;
      end else if (commit_start && new_ctx == CTX_BITS'(c)) begin
        ctx_used[c] <= ctx_used[c] | (8'd1 << new_bank);
      end
      if ((commit_beat || commit_fill) && beat_ctx == CTX_BITS'(c))
        ctx_started[c] <= started_now | (4'd1 << beat_word);
    end
  end

  // ---------------------------------------------------------------
  // Row table and free-row list
  // ---------------------------------------------------------------

  logic [ROWS-1:0] row_flush_done;
  logic            stored_add;
  logic [5:0]      stored_row;

  // Count a written page a cycle after its grant. Its row is still open
  // then, so the late count can never let the row go free.
  always_ff @(posedge clk_core) begin
    if (rst)
      stored_add <= 1'b0;
    else
      stored_add <= grant_page;
    stored_row <= wb_row;
  end

  // Judge each release against the live pages of its row at its accepting
  // edge, which is the edge before the lookup. A report taken at that edge
  // is still in taken_valid, so it counts too.
  logic release_live;

  assign release_live = rt_release && (row_live[rt_row] != 3'd0 || (taken_valid && taken_row == rt_row));

  // Keep each release's verdict until the read unit issues it, in order
  // behind the reads queued ahead of it. Five releases at most are between
  // the lookup and the issue.
  logic [7:0] verdict;
  logic [2:0] verdict_write;
  logic [2:0] verdict_read;
  logic       release_apply;

  always_ff @(posedge clk_core) begin
    if (rst) begin
      verdict_write <= 3'd0;
      verdict_read <= 3'd0;
    end else begin
      if (rt_release)
        verdict_write <= verdict_write + 3'd1;
      if (rel_valid)
        verdict_read <= verdict_read + 3'd1;
    end
    if (rt_release)
      verdict[verdict_write] <= release_live;
  end

  assign release_apply = rel_valid && verdict[verdict_read];

  always_comb begin
    row_flush_done = '0;
    for (int b = 0; b < BANKS; b++)
      if (flush_done[b])
        row_flush_done[seq_row[b]] = 1'b1;
  end

  always_ff @(posedge clk_core) begin
    for (int r = 0; r < ROWS; r++) begin
      if (rst) begin
        row_busy[r] <= 1'b0;
        row_flushed[r] <= 1'b0;
        row_stored[r] <= 3'd0;
        row_live[r] <= 3'd0;
      end else begin
        // A row is freed once its parity is written and its pages released
        if (commit_open && new_row == 6'(r))
          row_busy[r] <= 1'b1;
        else if (row_busy[r] && row_flushed[r] && row_stored[r] == 3'd0)
          row_busy[r] <= 1'b0;

        if (commit_open && new_row == 6'(r))
          row_flushed[r] <= 1'b0;
        else if (row_flush_done[r])
          row_flushed[r] <= 1'b1;

        // Pages written and not yet released hold the row
        if (commit_open && new_row == 6'(r))
          row_stored[r] <= 3'd0;
        else if (stored_add && stored_row == 6'(r)) begin
          if (!(release_apply && rel_row == 6'(r)))
            row_stored[r] <= row_stored[r] + 3'd1;
        end else if (release_apply && rel_row == 6'(r))
          row_stored[r] <= row_stored[r] - 3'd1;

        // Live pages: reports taken less releases that count
        row_live[r] <= row_live[r] + 3'(taken_valid && taken_row == 6'(r)) - 3'(release_live && rt_row == 6'(r));
      end
    end
  end

  always_ff @(posedge clk_core) begin
    for (int r = 0; r < ROWS; r++) begin
      if (commit_open && new_row == 6'(r))
        row_members[r] <= (8'd1 << new_parity) | (8'd1 << new_bank);
      else if (commit_start && new_row == 6'(r))
        row_members[r] <= row_members[r] | (8'd1 << new_bank);
    end
  end

  assign rt_members = row_members[rt_row];

  // ---------------------------------------------------------------
  // Accumulator slots and parity rotation
  // ---------------------------------------------------------------

  always_ff @(posedge clk_core) begin
    for (int b = 0; b < BANKS; b++) begin
      for (int s = 0; s < OPEN_STRIPES; s++) begin
        if (rst)
          slot_used[b][s] <= 1'b0;
        else if (commit_open && new_parity == 3'(b) && new_slot == SLOT_BITS'(s))
          slot_used[b][s] <= 1'b1;
        else if (fl_grant[b] && seq_read[b] == 3'd3 && seq_slot[b] == SLOT_BITS'(s))
          slot_used[b][s] <= 1'b0;
      end
    end
  end

  // Start each subport's rotation at its own bank, to spread the flushes
  always_ff @(posedge clk_core) begin
    for (int p = 0; p < SUBPORTS; p++) begin
      if (rst)
        last_parity[p] <= 3'(p + 7);
      else if (commit_open && s2_subport == 5'(p))
        last_parity[p] <= new_parity;
    end
  end

  // ---------------------------------------------------------------
  // Failed bank
  // ---------------------------------------------------------------

  logic seq_fail_any;

  always_comb begin
    seq_fail_any = 1'b0;
    for (int b = 0; b < BANKS; b++)
      seq_fail_any = seq_fail_any || seq_fail[b];
  end

  always_ff @(posedge clk_core) begin
    if (rst) begin
      fail_mask <= 8'd0;
      fail_changed <= 1'b0;
      fail_pending <= 1'b0;
      fail_flushed <= 1'b0;
    end else begin
      fail_changed <= fail_act;
      fail_flushed <= 1'b0;
      if (fail_act) begin
        fail_mask <= 8'd1 << fail_bank;
        fail_pending <= 1'b1;
      end else if (fail_pending && !(|ctx_fail) && !seq_fail_any) begin
        fail_pending <= 1'b0;
        fail_flushed <= 1'b1;
      end
    end
  end

endmodule
