// Ingress buffer writer top
module ibw_top
  import ibw_pkg::*;
(
  input  logic         clk_core,
  input  logic         clk_rx,
  input  logic         rst_core_n,
  input  logic         rst_rx_n,
  input  logic         scan_en,
  input  logic         scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [43:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [43:0]  scan_out,

  input  logic         rx_valid,
  output logic         rx_ready,
  input  logic [255:0] rx_data,
  input  logic         rx_sop,
  input  logic [1:0]   rx_sop_lane,
  input  logic         rx_eop,
  input  logic [4:0]   rx_eop_byte,
  input  logic [4:0]   rx_subport,
  input  logic         rx_ctrl,
  input  logic         rx_error,

  input  logic         rd_req_valid,
  output logic         rd_req_ready,
  input  logic [2:0]   rd_req_bank,
  input  logic [5:0]   rd_req_row,
  input  logic [1:0]   rd_req_beats,
  input  logic [1:0]   rd_req_op,
  output logic         rd_data_valid,
  output logic [255:0] rd_data,
  output logic         rd_data_last,
  output logic         rd_data_err,
  output logic         rd_data_rebuilt,

  output logic         st_valid,
  input  logic         st_ready,
  output logic [63:0]  st_data
);

  // Core reset
  logic       core_rst_sync;
  logic       core_rst;
  logic [7:0] bank_rst_n;

  ibw_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .test_mode (scan_mode),
    .rst       (core_rst_sync)
  );

  // Register the reset once for the top and once for each partition
  always_ff @(posedge clk_core) begin
    core_rst <= core_rst_sync;
    bank_rst_n <= {8{~core_rst_sync}};
  end

  // Top chains are stitched by the layout flow
  assign scan_out[11:0] = '0;

  // Aligned stream
  logic         al_valid;
  logic         al_ready;
  logic [255:0] al_data;
  logic         al_sop;
  logic         al_eop;
  logic [4:0]   al_last_byte;
  logic [4:0]   al_subport;
  logic         al_ctrl;
  logic         al_error;
  logic         al_cut;

  // Packets to the allocator
  logic         pk_valid;
  logic         pk_ready;
  logic [255:0] pk_data;
  logic         pk_sop;
  logic         pk_eop;
  logic [4:0]   pk_last_byte;
  logic [4:0]   pk_subport;
  logic         pk_error;
  logic         pk_cut;

  // Allocator and control
  logic         rp_valid;
  logic         rp_ready;
  logic [63:0]  rp_data;
  logic         alloc_idle;
  logic [15:0]  stripe_idle;
  logic         fail_act;
  logic [2:0]   fail_bank;
  logic         fail_flushed;
  logic         fail_valid;

  // Error injection
  logic         inj_armed;
  logic [2:0]   inj_bank;
  logic         inj_acc;
  logic [1:0]   inj_lane;
  logic [6:0]   inj_bit_a;
  logic         inj_en_a;
  logic [6:0]   inj_bit_b;
  logic         inj_en_b;
  logic         inj_used;

  // Read unit and write path
  logic         rq_valid;
  logic [7:0]   rq_mask;
  logic [5:0]   rq_row;
  logic [1:0]   rq_word;
  logic         rq_rebuild;
  logic [7:0]   rq_hold;
  logic [7:0]   rd_banks;
  logic [5:0]   rt_row;
  logic [7:0]   rt_members;
  logic         rt_release;
  logic         rel_valid;
  logic [5:0]   rel_row;
  logic         taken_valid;
  logic [5:0]   taken_row;

  // Write beats
  logic         wb_valid;
  logic         wb_write;
  logic [255:0] wb_data;
  logic [2:0]   wb_bank;
  logic [5:0]   wb_row;
  logic [1:0]   wb_word;
  logic [2:0]   wb_parity;
  logic [ACC_ENTRY_BITS-1:0] wb_entry;
  logic         wb_first;
  logic         wb_map_valid;
  logic [16:0]  wb_map;
  logic         wb_grant;

  // Flush requests
  logic [7:0]   fl_req;
  logic [7:0]   fl_after_fw;
  logic [8*ACC_ENTRY_BITS-1:0] fl_entry;
  logic [7:0]   fl_zero;
  logic [7:0]   fl_urgent;
  logic [7:0]   fl_grant;
  logic [7:0]   fw_req;
  logic [47:0]  fw_row;
  logic [15:0]  fw_word;
  logic [7:0]   fw_map_valid;
  logic [63:0]  fw_members;
  logic [7:0]   fw_urgent;
  logic [7:0]   fw_grant;

  // Command and write bus
  logic         cmd_rd_valid;
  logic [7:0]   cmd_rd_mask;
  logic [5:0]   cmd_rd_row;
  logic [1:0]   cmd_rd_word;
  logic         cmd_rd_rebuild;
  logic         cmd_wr_valid;
  logic [2:0]   cmd_wr_bank;
  logic [5:0]   cmd_wr_row;
  logic [1:0]   cmd_wr_word;
  logic [287:0] wr_data;
  logic         cmd_wr_map_valid;
  logic [16:0]  cmd_wr_map;
  logic         cmd_upd_valid;
  logic [2:0]   cmd_upd_bank;
  logic [ACC_ENTRY_BITS-1:0] cmd_upd_entry;
  logic         cmd_upd_first;
  logic [7:0]   cmd_fl_valid;
  logic [8*ACC_ENTRY_BITS-1:0] cmd_fl_entry;
  logic [7:0]   cmd_fl_zero;
  logic [7:0]   cmd_fw_valid;
  logic [47:0]  cmd_fw_row;
  logic [15:0]  cmd_fw_word;
  logic [7:0]   cmd_fw_map_valid;
  logic [63:0]  cmd_fw_members;
  logic         cmd_inj_valid;
  logic         cmd_inj_acc;
  logic [1:0]   cmd_inj_lane;
  logic [6:0]   cmd_inj_bit_a;
  logic         cmd_inj_en_a;
  logic [6:0]   cmd_inj_bit_b;
  logic         cmd_inj_en_b;

  // Partition returns and events
  logic [7:0][287:0] ret_data;
  logic [7:0]        ret_corrected;
  logic [7:0]        ret_uncorrectable;
  logic [7:0]        ev_acc_corrected;
  logic [7:0]        ev_acc_uncorrectable;
  logic              ev_rd_corrected;
  logic              ev_rd_uncorrectable;
  logic              ev_rebuilt;

  // Input FIFO and aligner
  ibw_rx u_rx (
    .clk_rx       (clk_rx),
    .rst_rx_n     (rst_rx_n),
    .clk_core     (clk_core),
    .core_rst     (core_rst),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .rx_valid     (rx_valid),
    .rx_ready     (rx_ready),
    .rx_data      (rx_data),
    .rx_sop       (rx_sop),
    .rx_sop_lane  (rx_sop_lane),
    .rx_eop       (rx_eop),
    .rx_eop_byte  (rx_eop_byte),
    .rx_subport   (rx_subport),
    .rx_ctrl      (rx_ctrl),
    .rx_error     (rx_error),
    .al_valid     (al_valid),
    .al_ready     (al_ready),
    .al_data      (al_data),
    .al_sop       (al_sop),
    .al_eop       (al_eop),
    .al_last_byte (al_last_byte),
    .al_subport   (al_subport),
    .al_ctrl      (al_ctrl),
    .al_error     (al_error),
    .al_cut       (al_cut)
  );

  // Control frames, registers and status
  ibw_ctrl u_ctrl (
    .clk_core             (clk_core),
    .rst                  (core_rst),
    .rst_force_n          (rst_core_n),
    .scan_en              (scan_en),
    .al_valid             (al_valid),
    .al_ready             (al_ready),
    .al_data              (al_data),
    .al_sop               (al_sop),
    .al_eop               (al_eop),
    .al_last_byte         (al_last_byte),
    .al_subport           (al_subport),
    .al_ctrl              (al_ctrl),
    .al_error             (al_error),
    .al_cut               (al_cut),
    .pk_valid             (pk_valid),
    .pk_ready             (pk_ready),
    .pk_data              (pk_data),
    .pk_sop               (pk_sop),
    .pk_eop               (pk_eop),
    .pk_last_byte         (pk_last_byte),
    .pk_subport           (pk_subport),
    .pk_error             (pk_error),
    .pk_cut               (pk_cut),
    .rp_valid             (rp_valid),
    .rp_ready             (rp_ready),
    .rp_data              (rp_data),
    .alloc_idle           (alloc_idle),
    .taken_valid          (taken_valid),
    .taken_row            (taken_row),
    .stripe_idle          (stripe_idle),
    .fail_act             (fail_act),
    .fail_bank            (fail_bank),
    .fail_flushed         (fail_flushed),
    .fail_valid           (fail_valid),
    .inj_armed            (inj_armed),
    .inj_bank             (inj_bank),
    .inj_acc              (inj_acc),
    .inj_lane             (inj_lane),
    .inj_bit_a            (inj_bit_a),
    .inj_en_a             (inj_en_a),
    .inj_bit_b            (inj_bit_b),
    .inj_en_b             (inj_en_b),
    .inj_used             (inj_used),
    .ev_acc_corrected     (ev_acc_corrected),
    .ev_acc_uncorrectable (ev_acc_uncorrectable),
    .ev_rd_corrected      (ev_rd_corrected),
    .ev_rd_uncorrectable  (ev_rd_uncorrectable),
    .ev_rebuilt           (ev_rebuilt),
    .st_valid             (st_valid),
    .st_ready             (st_ready),
    .st_data              (st_data)
  );

  // Page cutter, stripes and rows
  ibw_alloc u_alloc (
    .clk_core      (clk_core),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .pk_valid      (pk_valid),
    .pk_ready      (pk_ready),
    .pk_data       (pk_data),
    .pk_sop        (pk_sop),
    .pk_eop        (pk_eop),
    .pk_last_byte  (pk_last_byte),
    .pk_subport    (pk_subport),
    .pk_error      (pk_error),
    .pk_cut        (pk_cut),
    .rp_valid      (rp_valid),
    .rp_ready      (rp_ready),
    .rp_data       (rp_data),
    .alloc_idle    (alloc_idle),
    .stripe_idle   (stripe_idle),
    .fail_act      (fail_act),
    .fail_bank     (fail_bank),
    .fail_flushed  (fail_flushed),
    .rd_banks      (rd_banks),
    .rt_row        (rt_row),
    .rt_members    (rt_members),
    .rt_release    (rt_release),
    .rel_valid     (rel_valid),
    .rel_row       (rel_row),
    .taken_valid   (taken_valid),
    .taken_row     (taken_row),
    .wb_valid      (wb_valid),
    .wb_write      (wb_write),
    .wb_data       (wb_data),
    .wb_bank       (wb_bank),
    .wb_row        (wb_row),
    .wb_word       (wb_word),
    .wb_parity     (wb_parity),
    .wb_entry      (wb_entry),
    .wb_first      (wb_first),
    .wb_map_valid  (wb_map_valid),
    .wb_map        (wb_map),
    .wb_grant      (wb_grant),
    .fl_req        (fl_req),
    .fl_after_fw   (fl_after_fw),
    .fl_entry      (fl_entry),
    .fl_zero       (fl_zero),
    .fl_urgent     (fl_urgent),
    .fl_grant      (fl_grant),
    .fw_req        (fw_req),
    .fw_row        (fw_row),
    .fw_word       (fw_word),
    .fw_map_valid  (fw_map_valid),
    .fw_members    (fw_members),
    .fw_urgent     (fw_urgent),
    .fw_grant      (fw_grant)
  );

  // Bank scheduler, encoder and command bus registers
  ibw_sched u_sched (
    .clk_core         (clk_core),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .rq_valid         (rq_valid),
    .rq_mask          (rq_mask),
    .rq_row           (rq_row),
    .rq_word          (rq_word),
    .rq_rebuild       (rq_rebuild),
    .rq_hold          (rq_hold),
    .wb_valid         (wb_valid),
    .wb_write         (wb_write),
    .wb_data          (wb_data),
    .wb_bank          (wb_bank),
    .wb_row           (wb_row),
    .wb_word          (wb_word),
    .wb_parity        (wb_parity),
    .wb_entry         (wb_entry),
    .wb_first         (wb_first),
    .wb_map_valid     (wb_map_valid),
    .wb_map           (wb_map),
    .wb_grant         (wb_grant),
    .fl_req           (fl_req),
    .fl_after_fw      (fl_after_fw),
    .fl_entry         (fl_entry),
    .fl_zero          (fl_zero),
    .fl_urgent        (fl_urgent),
    .fl_grant         (fl_grant),
    .fw_req           (fw_req),
    .fw_row           (fw_row),
    .fw_word          (fw_word),
    .fw_map_valid     (fw_map_valid),
    .fw_members       (fw_members),
    .fw_urgent        (fw_urgent),
    .fw_grant         (fw_grant),
    .inj_armed        (inj_armed),
    .inj_bank         (inj_bank),
    .inj_acc          (inj_acc),
    .inj_lane         (inj_lane),
    .inj_bit_a        (inj_bit_a),
    .inj_en_a         (inj_en_a),
    .inj_bit_b        (inj_bit_b),
    .inj_en_b         (inj_en_b),
    .inj_used         (inj_used),
    .cmd_rd_valid     (cmd_rd_valid),
    .cmd_rd_mask      (cmd_rd_mask),
    .cmd_rd_row       (cmd_rd_row),
    .cmd_rd_word      (cmd_rd_word),
    .cmd_rd_rebuild   (cmd_rd_rebuild),
    .cmd_wr_valid     (cmd_wr_valid),
    .cmd_wr_bank      (cmd_wr_bank),
    .cmd_wr_row       (cmd_wr_row),
    .cmd_wr_word      (cmd_wr_word),
    .wr_data          (wr_data),
    .cmd_wr_map_valid (cmd_wr_map_valid),
    .cmd_wr_map       (cmd_wr_map),
    .cmd_upd_valid    (cmd_upd_valid),
    .cmd_upd_bank     (cmd_upd_bank),
    .cmd_upd_entry    (cmd_upd_entry),
    .cmd_upd_first    (cmd_upd_first),
    .cmd_fl_valid     (cmd_fl_valid),
    .cmd_fl_entry     (cmd_fl_entry),
    .cmd_fl_zero      (cmd_fl_zero),
    .cmd_fw_valid     (cmd_fw_valid),
    .cmd_fw_row       (cmd_fw_row),
    .cmd_fw_word      (cmd_fw_word),
    .cmd_fw_map_valid (cmd_fw_map_valid),
    .cmd_fw_members   (cmd_fw_members),
    .cmd_inj_valid    (cmd_inj_valid),
    .cmd_inj_acc      (cmd_inj_acc),
    .cmd_inj_lane     (cmd_inj_lane),
    .cmd_inj_bit_a    (cmd_inj_bit_a),
    .cmd_inj_en_a     (cmd_inj_en_a),
    .cmd_inj_bit_b    (cmd_inj_bit_b),
    .cmd_inj_en_b     (cmd_inj_en_b)
  );

  // Egress reads
  ibw_read u_read (
    .clk_core            (clk_core),
    .rst                 (core_rst),
    .rst_force_n         (rst_core_n),
    .scan_en             (scan_en),
    .rd_req_valid        (rd_req_valid),
    .rd_req_ready        (rd_req_ready),
    .rd_req_bank         (rd_req_bank),
    .rd_req_row          (rd_req_row),
    .rd_req_beats        (rd_req_beats),
    .rd_req_op           (rd_req_op),
    .rd_data_valid       (rd_data_valid),
    .rd_data             (rd_data),
    .rd_data_last        (rd_data_last),
    .rd_data_err         (rd_data_err),
    .rd_data_rebuilt     (rd_data_rebuilt),
    .fail_valid          (fail_valid),
    .fail_bank           (fail_bank),
    .rt_row              (rt_row),
    .rt_members          (rt_members),
    .rt_release          (rt_release),
    .rq_valid            (rq_valid),
    .rq_mask             (rq_mask),
    .rq_row              (rq_row),
    .rq_word             (rq_word),
    .rq_rebuild          (rq_rebuild),
    .rq_hold             (rq_hold),
    .rd_banks            (rd_banks),
    .rel_valid           (rel_valid),
    .rel_row             (rel_row),
    .ret_data            (ret_data),
    .ret_corrected       (ret_corrected),
    .ret_uncorrectable   (ret_uncorrectable),
    .ev_rd_corrected     (ev_rd_corrected),
    .ev_rd_uncorrectable (ev_rd_uncorrectable),
    .ev_rebuilt          (ev_rebuilt)
  );

  // Bank partitions
  ibw_bank u_bank0 (
    .clk_core              (clk_core),
    .rst_core_n            (bank_rst_n[0]),
    .scan_en               (scan_en),
    .scan_in               (scan_in[15:12]),
    .scan_out              (scan_out[15:12]),
    .cmd_bank_id           (3'd0),
    .cmd_rd_valid          (cmd_rd_valid),
    .cmd_rd_mask           (cmd_rd_mask),
    .cmd_rd_row            (cmd_rd_row),
    .cmd_rd_word           (cmd_rd_word),
    .cmd_rd_rebuild        (cmd_rd_rebuild),
    .cmd_wr_valid          (cmd_wr_valid),
    .cmd_wr_bank           (cmd_wr_bank),
    .cmd_wr_row            (cmd_wr_row),
    .cmd_wr_word           (cmd_wr_word),
    .wr_data               (wr_data),
    .cmd_wr_map_valid      (cmd_wr_map_valid),
    .cmd_wr_map            (cmd_wr_map),
    .cmd_upd_valid         (cmd_upd_valid),
    .cmd_upd_bank          (cmd_upd_bank),
    .cmd_upd_entry         (cmd_upd_entry),
    .cmd_upd_first         (cmd_upd_first),
    .cmd_fl_valid          (cmd_fl_valid[0]),
    .cmd_fl_entry          (cmd_fl_entry[ACC_ENTRY_BITS*0 +: ACC_ENTRY_BITS]),
    .cmd_fl_zero           (cmd_fl_zero[0]),
    .cmd_fw_valid          (cmd_fw_valid[0]),
    .cmd_fw_row            (cmd_fw_row[5:0]),
    .cmd_fw_word           (cmd_fw_word[1:0]),
    .cmd_fw_map_valid      (cmd_fw_map_valid[0]),
    .cmd_fw_members        (cmd_fw_members[7:0]),
    .cmd_inj_valid         (cmd_inj_valid),
    .cmd_inj_acc           (cmd_inj_acc),
    .cmd_inj_lane          (cmd_inj_lane),
    .cmd_inj_bit_a         (cmd_inj_bit_a),
    .cmd_inj_en_a          (cmd_inj_en_a),
    .cmd_inj_bit_b         (cmd_inj_bit_b),
    .cmd_inj_en_b          (cmd_inj_en_b),
    .ret_data              (ret_data[0]),
    .ret_corrected         (ret_corrected[0]),
    .ret_uncorrectable     (ret_uncorrectable[0]),
    .ret_acc_corrected     (ev_acc_corrected[0]),
    .ret_acc_uncorrectable (ev_acc_uncorrectable[0])
  );

  ibw_bank u_bank1 (
    .clk_core              (clk_core),
    .rst_core_n            (bank_rst_n[1]),
    .scan_en               (scan_en),
    .scan_in               (scan_in[19:16]),
    .scan_out              (scan_out[19:16]),
    .cmd_bank_id           (3'd1),
    .cmd_rd_valid          (cmd_rd_valid),
    .cmd_rd_mask           (cmd_rd_mask),
    .cmd_rd_row            (cmd_rd_row),
    .cmd_rd_word           (cmd_rd_word),
    .cmd_rd_rebuild        (cmd_rd_rebuild),
    .cmd_wr_valid          (cmd_wr_valid),
    .cmd_wr_bank           (cmd_wr_bank),
    .cmd_wr_row            (cmd_wr_row),
    .cmd_wr_word           (cmd_wr_word),
    .wr_data               (wr_data),
    .cmd_wr_map_valid      (cmd_wr_map_valid),
    .cmd_wr_map            (cmd_wr_map),
    .cmd_upd_valid         (cmd_upd_valid),
    .cmd_upd_bank          (cmd_upd_bank),
    .cmd_upd_entry         (cmd_upd_entry),
    .cmd_upd_first         (cmd_upd_first),
    .cmd_fl_valid          (cmd_fl_valid[1]),
    .cmd_fl_entry          (cmd_fl_entry[ACC_ENTRY_BITS*1 +: ACC_ENTRY_BITS]),
    .cmd_fl_zero           (cmd_fl_zero[1]),
    .cmd_fw_valid          (cmd_fw_valid[1]),
    .cmd_fw_row            (cmd_fw_row[11:6]),
    .cmd_fw_word           (cmd_fw_word[3:2]),
    .cmd_fw_map_valid      (cmd_fw_map_valid[1]),
    .cmd_fw_members        (cmd_fw_members[15:8]),
    .cmd_inj_valid         (cmd_inj_valid),
    .cmd_inj_acc           (cmd_inj_acc),
    .cmd_inj_lane          (cmd_inj_lane),
    .cmd_inj_bit_a         (cmd_inj_bit_a),
    .cmd_inj_en_a          (cmd_inj_en_a),
    .cmd_inj_bit_b         (cmd_inj_bit_b),
    .cmd_inj_en_b          (cmd_inj_en_b),
    .ret_data              (ret_data[1]),
    .ret_corrected         (ret_corrected[1]),
    .ret_uncorrectable     (ret_uncorrectable[1]),
    .ret_acc_corrected     (ev_acc_corrected[1]),
    .ret_acc_uncorrectable (ev_acc_uncorrectable[1])
  );

  ibw_bank u_bank2 (
    .clk_core              (clk_core),
    .rst_core_n            (bank_rst_n[2]),
    .scan_en               (scan_en),
    .scan_in               (scan_in[23:20]),
    .scan_out              (scan_out[23:20]),
    .cmd_bank_id           (3'd2),
    .cmd_rd_valid          (cmd_rd_valid),
    .cmd_rd_mask           (cmd_rd_mask),
    .cmd_rd_row            (cmd_rd_row),
    .cmd_rd_word           (cmd_rd_word),
    .cmd_rd_rebuild        (cmd_rd_rebuild),
    .cmd_wr_valid          (cmd_wr_valid),
    .cmd_wr_bank           (cmd_wr_bank),
    .cmd_wr_row            (cmd_wr_row),
    .cmd_wr_word           (cmd_wr_word),
    .wr_data               (wr_data),
    .cmd_wr_map_valid      (cmd_wr_map_valid),
    .cmd_wr_map            (cmd_wr_map),
    .cmd_upd_valid         (cmd_upd_valid),
    .cmd_upd_bank          (cmd_upd_bank),
    .cmd_upd_entry         (cmd_upd_entry),
    .cmd_upd_first         (cmd_upd_first),
    .cmd_fl_valid          (cmd_fl_valid[2]),
    .cmd_fl_entry          (cmd_fl_entry[ACC_ENTRY_BITS*2 +: ACC_ENTRY_BITS]),
    .cmd_fl_zero           (cmd_fl_zero[2]),
    .cmd_fw_valid          (cmd_fw_valid[2]),
    .cmd_fw_row            (cmd_fw_row[17:12]),
    .cmd_fw_word           (cmd_fw_word[5:4]),
    .cmd_fw_map_valid      (cmd_fw_map_valid[2]),
    .cmd_fw_members        (cmd_fw_members[23:16]),
    .cmd_inj_valid         (cmd_inj_valid),
    .cmd_inj_acc           (cmd_inj_acc),
    .cmd_inj_lane          (cmd_inj_lane),
    .cmd_inj_bit_a         (cmd_inj_bit_a),
    .cmd_inj_en_a          (cmd_inj_en_a),
    .cmd_inj_bit_b         (cmd_inj_bit_b),
    .cmd_inj_en_b          (cmd_inj_en_b),
    .ret_data              (ret_data[2]),
    .ret_corrected         (ret_corrected[2]),
    .ret_uncorrectable     (ret_uncorrectable[2]),
    .ret_acc_corrected     (ev_acc_corrected[2]),
    .ret_acc_uncorrectable (ev_acc_uncorrectable[2])
  );

  ibw_bank u_bank3 (
    .clk_core              (clk_core),
    .rst_core_n            (bank_rst_n[3]),
    .scan_en               (scan_en),
    .scan_in               (scan_in[27:24]),
    .scan_out              (scan_out[27:24]),
    .cmd_bank_id           (3'd3),
    .cmd_rd_valid          (cmd_rd_valid),
    .cmd_rd_mask           (cmd_rd_mask),
    .cmd_rd_row            (cmd_rd_row),
    .cmd_rd_word           (cmd_rd_word),
    .cmd_rd_rebuild        (cmd_rd_rebuild),
    .cmd_wr_valid          (cmd_wr_valid),
    .cmd_wr_bank           (cmd_wr_bank),
    .cmd_wr_row            (cmd_wr_row),
    .cmd_wr_word           (cmd_wr_word),
    .wr_data               (wr_data),
    .cmd_wr_map_valid      (cmd_wr_map_valid),
    .cmd_wr_map            (cmd_wr_map),
    .cmd_upd_valid         (cmd_upd_valid),
    .cmd_upd_bank          (cmd_upd_bank),
    .cmd_upd_entry         (cmd_upd_entry),
    .cmd_upd_first         (cmd_upd_first),
    .cmd_fl_valid          (cmd_fl_valid[3]),
    .cmd_fl_entry          (cmd_fl_entry[ACC_ENTRY_BITS*3 +: ACC_ENTRY_BITS]),
    .cmd_fl_zero           (cmd_fl_zero[3]),
    .cmd_fw_valid          (cmd_fw_valid[3]),
    .cmd_fw_row            (cmd_fw_row[23:18]),
    .cmd_fw_word           (cmd_fw_word[7:6]),
    .cmd_fw_map_valid      (cmd_fw_map_valid[3]),
    .cmd_fw_members        (cmd_fw_members[31:24]),
    .cmd_inj_valid         (cmd_inj_valid),
    .cmd_inj_acc           (cmd_inj_acc),
    .cmd_inj_lane          (cmd_inj_lane),
    .cmd_inj_bit_a         (cmd_inj_bit_a),
    .cmd_inj_en_a          (cmd_inj_en_a),
    .cmd_inj_bit_b         (cmd_inj_bit_b),
    .cmd_inj_en_b          (cmd_inj_en_b),
    .ret_data              (ret_data[3]),
    .ret_corrected         (ret_corrected[3]),
    .ret_uncorrectable     (ret_uncorrectable[3]),
    .ret_acc_corrected     (ev_acc_corrected[3]),
    .ret_acc_uncorrectable (ev_acc_uncorrectable[3])
  );

  ibw_bank u_bank4 (
    .clk_core              (clk_core),
    .rst_core_n            (bank_rst_n[4]),
    .scan_en               (scan_en),
    .scan_in               (scan_in[31:28]),
    .scan_out              (scan_out[31:28]),
    .cmd_bank_id           (3'd4),
    .cmd_rd_valid          (cmd_rd_valid),
    .cmd_rd_mask           (cmd_rd_mask),
    .cmd_rd_row            (cmd_rd_row),
    .cmd_rd_word           (cmd_rd_word),
    .cmd_rd_rebuild        (cmd_rd_rebuild),
    .cmd_wr_valid          (cmd_wr_valid),
    .cmd_wr_bank           (cmd_wr_bank),
    .cmd_wr_row            (cmd_wr_row),
    .cmd_wr_word           (cmd_wr_word),
    .wr_data               (wr_data),
    .cmd_wr_map_valid      (cmd_wr_map_valid),
    .cmd_wr_map            (cmd_wr_map),
    .cmd_upd_valid         (cmd_upd_valid),
    .cmd_upd_bank          (cmd_upd_bank),
    .cmd_upd_entry         (cmd_upd_entry),
    .cmd_upd_first         (cmd_upd_first),
    .cmd_fl_valid          (cmd_fl_valid[4]),
    .cmd_fl_entry          (cmd_fl_entry[ACC_ENTRY_BITS*4 +: ACC_ENTRY_BITS]),
    .cmd_fl_zero           (cmd_fl_zero[4]),
    .cmd_fw_valid          (cmd_fw_valid[4]),
    .cmd_fw_row            (cmd_fw_row[29:24]),
    .cmd_fw_word           (cmd_fw_word[9:8]),
    .cmd_fw_map_valid      (cmd_fw_map_valid[4]),
    .cmd_fw_members        (cmd_fw_members[39:32]),
    .cmd_inj_valid         (cmd_inj_valid),
    .cmd_inj_acc           (cmd_inj_acc),
    .cmd_inj_lane          (cmd_inj_lane),
    .cmd_inj_bit_a         (cmd_inj_bit_a),
    .cmd_inj_en_a          (cmd_inj_en_a),
    .cmd_inj_bit_b         (cmd_inj_bit_b),
    .cmd_inj_en_b          (cmd_inj_en_b),
    .ret_data              (ret_data[4]),
    .ret_corrected         (ret_corrected[4]),
    .ret_uncorrectable     (ret_uncorrectable[4]),
    .ret_acc_corrected     (ev_acc_corrected[4]),
    .ret_acc_uncorrectable (ev_acc_uncorrectable[4])
  );

  ibw_bank u_bank5 (
    .clk_core              (clk_core),
    .rst_core_n            (bank_rst_n[5]),
    .scan_en               (scan_en),
    .scan_in               (scan_in[35:32]),
    .scan_out              (scan_out[35:32]),
    .cmd_bank_id           (3'd5),
    .cmd_rd_valid          (cmd_rd_valid),
    .cmd_rd_mask           (cmd_rd_mask),
    .cmd_rd_row            (cmd_rd_row),
    .cmd_rd_word           (cmd_rd_word),
    .cmd_rd_rebuild        (cmd_rd_rebuild),
    .cmd_wr_valid          (cmd_wr_valid),
    .cmd_wr_bank           (cmd_wr_bank),
    .cmd_wr_row            (cmd_wr_row),
    .cmd_wr_word           (cmd_wr_word),
    .wr_data               (wr_data),
    .cmd_wr_map_valid      (cmd_wr_map_valid),
    .cmd_wr_map            (cmd_wr_map),
    .cmd_upd_valid         (cmd_upd_valid),
    .cmd_upd_bank          (cmd_upd_bank),
    .cmd_upd_entry         (cmd_upd_entry),
    .cmd_upd_first         (cmd_upd_first),
    .cmd_fl_valid          (cmd_fl_valid[5]),
    .cmd_fl_entry          (cmd_fl_entry[ACC_ENTRY_BITS*5 +: ACC_ENTRY_BITS]),
    .cmd_fl_zero           (cmd_fl_zero[5]),
    .cmd_fw_valid          (cmd_fw_valid[5]),
    .cmd_fw_row            (cmd_fw_row[35:30]),
    .cmd_fw_word           (cmd_fw_word[11:10]),
    .cmd_fw_map_valid      (cmd_fw_map_valid[5]),
    .cmd_fw_members        (cmd_fw_members[47:40]),
    .cmd_inj_valid         (cmd_inj_valid),
    .cmd_inj_acc           (cmd_inj_acc),
    .cmd_inj_lane          (cmd_inj_lane),
    .cmd_inj_bit_a         (cmd_inj_bit_a),
    .cmd_inj_en_a          (cmd_inj_en_a),
    .cmd_inj_bit_b         (cmd_inj_bit_b),
    .cmd_inj_en_b          (cmd_inj_en_b),
    .ret_data              (ret_data[5]),
    .ret_corrected         (ret_corrected[5]),
    .ret_uncorrectable     (ret_uncorrectable[5]),
    .ret_acc_corrected     (ev_acc_corrected[5]),
    .ret_acc_uncorrectable (ev_acc_uncorrectable[5])
  );

  ibw_bank u_bank6 (
    .clk_core              (clk_core),
    .rst_core_n            (bank_rst_n[6]),
    .scan_en               (scan_en),
    .scan_in               (scan_in[39:36]),
    .scan_out              (scan_out[39:36]),
    .cmd_bank_id           (3'd6),
    .cmd_rd_valid          (cmd_rd_valid),
    .cmd_rd_mask           (cmd_rd_mask),
    .cmd_rd_row            (cmd_rd_row),
    .cmd_rd_word           (cmd_rd_word),
    .cmd_rd_rebuild        (cmd_rd_rebuild),
    .cmd_wr_valid          (cmd_wr_valid),
    .cmd_wr_bank           (cmd_wr_bank),
    .cmd_wr_row            (cmd_wr_row),
    .cmd_wr_word           (cmd_wr_word),
    .wr_data               (wr_data),
    .cmd_wr_map_valid      (cmd_wr_map_valid),
    .cmd_wr_map            (cmd_wr_map),
    .cmd_upd_valid         (cmd_upd_valid),
    .cmd_upd_bank          (cmd_upd_bank),
    .cmd_upd_entry         (cmd_upd_entry),
    .cmd_upd_first         (cmd_upd_first),
    .cmd_fl_valid          (cmd_fl_valid[6]),
    .cmd_fl_entry          (cmd_fl_entry[ACC_ENTRY_BITS*6 +: ACC_ENTRY_BITS]),
    .cmd_fl_zero           (cmd_fl_zero[6]),
    .cmd_fw_valid          (cmd_fw_valid[6]),
    .cmd_fw_row            (cmd_fw_row[41:36]),
    .cmd_fw_word           (cmd_fw_word[13:12]),
    .cmd_fw_map_valid      (cmd_fw_map_valid[6]),
    .cmd_fw_members        (cmd_fw_members[55:48]),
    .cmd_inj_valid         (cmd_inj_valid),
    .cmd_inj_acc           (cmd_inj_acc),
    .cmd_inj_lane          (cmd_inj_lane),
    .cmd_inj_bit_a         (cmd_inj_bit_a),
    .cmd_inj_en_a          (cmd_inj_en_a),
    .cmd_inj_bit_b         (cmd_inj_bit_b),
    .cmd_inj_en_b          (cmd_inj_en_b),
    .ret_data              (ret_data[6]),
    .ret_corrected         (ret_corrected[6]),
    .ret_uncorrectable     (ret_uncorrectable[6]),
    .ret_acc_corrected     (ev_acc_corrected[6]),
    .ret_acc_uncorrectable (ev_acc_uncorrectable[6])
  );

  ibw_bank u_bank7 (
    .clk_core              (clk_core),
    .rst_core_n            (bank_rst_n[7]),
    .scan_en               (scan_en),
    .scan_in               (scan_in[43:40]),
    .scan_out              (scan_out[43:40]),
    .cmd_bank_id           (3'd7),
    .cmd_rd_valid          (cmd_rd_valid),
    .cmd_rd_mask           (cmd_rd_mask),
    .cmd_rd_row            (cmd_rd_row),
    .cmd_rd_word           (cmd_rd_word),
    .cmd_rd_rebuild        (cmd_rd_rebuild),
    .cmd_wr_valid          (cmd_wr_valid),
    .cmd_wr_bank           (cmd_wr_bank),
    .cmd_wr_row            (cmd_wr_row),
    .cmd_wr_word           (cmd_wr_word),
    .wr_data               (wr_data),
    .cmd_wr_map_valid      (cmd_wr_map_valid),
    .cmd_wr_map            (cmd_wr_map),
    .cmd_upd_valid         (cmd_upd_valid),
    .cmd_upd_bank          (cmd_upd_bank),
    .cmd_upd_entry         (cmd_upd_entry),
    .cmd_upd_first         (cmd_upd_first),
    .cmd_fl_valid          (cmd_fl_valid[7]),
    .cmd_fl_entry          (cmd_fl_entry[ACC_ENTRY_BITS*7 +: ACC_ENTRY_BITS]),
    .cmd_fl_zero           (cmd_fl_zero[7]),
    .cmd_fw_valid          (cmd_fw_valid[7]),
    .cmd_fw_row            (cmd_fw_row[47:42]),
    .cmd_fw_word           (cmd_fw_word[15:14]),
    .cmd_fw_map_valid      (cmd_fw_map_valid[7]),
    .cmd_fw_members        (cmd_fw_members[63:56]),
    .cmd_inj_valid         (cmd_inj_valid),
    .cmd_inj_acc           (cmd_inj_acc),
    .cmd_inj_lane          (cmd_inj_lane),
    .cmd_inj_bit_a         (cmd_inj_bit_a),
    .cmd_inj_en_a          (cmd_inj_en_a),
    .cmd_inj_bit_b         (cmd_inj_bit_b),
    .cmd_inj_en_b          (cmd_inj_en_b),
    .ret_data              (ret_data[7]),
    .ret_corrected         (ret_corrected[7]),
    .ret_uncorrectable     (ret_uncorrectable[7]),
    .ret_acc_corrected     (ev_acc_corrected[7]),
    .ret_acc_uncorrectable (ev_acc_uncorrectable[7])
  );

endmodule
