// Bank scheduler and command bus
module ibw_sched
  import ibw_pkg::*;
(
  input  logic         clk_core,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         rq_valid,
  input  logic [7:0]   rq_mask,
  input  logic [5:0]   rq_row,
  input  logic [1:0]   rq_word,
  input  logic         rq_rebuild,
  output logic [7:0]   rq_hold,

  input  logic         wb_valid,
  input  logic         wb_write,
  input  logic [255:0] wb_data,
  input  logic [2:0]   wb_bank,
  input  logic [5:0]   wb_row,
  input  logic [1:0]   wb_word,
  input  logic [2:0]   wb_parity,
  input  logic [ACC_ENTRY_BITS-1:0] wb_entry,
  input  logic         wb_first,
  input  logic         wb_map_valid,
  input  logic [16:0]  wb_map,
  output logic         wb_grant,

  input  logic [7:0]   fl_req,
  input  logic [7:0]   fl_after_fw,
  input  logic [8*ACC_ENTRY_BITS-1:0] fl_entry,
  input  logic [7:0]   fl_zero,
  input  logic [7:0]   fl_urgent,
  output logic [7:0]   fl_grant,

  input  logic [7:0]   fw_req,
  input  logic [47:0]  fw_row,
  input  logic [15:0]  fw_word,
  input  logic [7:0]   fw_map_valid,
  input  logic [63:0]  fw_members,
  input  logic [7:0]   fw_urgent,
  output logic [7:0]   fw_grant,

  input  logic         inj_armed,
  input  logic [2:0]   inj_bank,
  input  logic         inj_acc,
  input  logic [1:0]   inj_lane,
  input  logic [6:0]   inj_bit_a,
  input  logic         inj_en_a,
  input  logic [6:0]   inj_bit_b,
  input  logic         inj_en_b,
  output logic         inj_used,

  output logic         cmd_rd_valid,
  output logic [7:0]   cmd_rd_mask,
  output logic [5:0]   cmd_rd_row,
  output logic [1:0]   cmd_rd_word,
  output logic         cmd_rd_rebuild,
  output logic         cmd_wr_valid,
  output logic [2:0]   cmd_wr_bank,
  output logic [5:0]   cmd_wr_row,
  output logic [1:0]   cmd_wr_word,
  output logic [287:0] wr_data,
  output logic         cmd_wr_map_valid,
  output logic [16:0]  cmd_wr_map,
  output logic         cmd_upd_valid,
  output logic [2:0]   cmd_upd_bank,
  output logic [ACC_ENTRY_BITS-1:0] cmd_upd_entry,
  output logic         cmd_upd_first,
  output logic [7:0]   cmd_fl_valid,
  output logic [8*ACC_ENTRY_BITS-1:0] cmd_fl_entry,
  output logic [7:0]   cmd_fl_zero,
  output logic [7:0]   cmd_fw_valid,
  output logic [47:0]  cmd_fw_row,
  output logic [15:0]  cmd_fw_word,
  output logic [7:0]   cmd_fw_map_valid,
  output logic [63:0]  cmd_fw_members,
  output logic         cmd_inj_valid,
  output logic         cmd_inj_acc,
  output logic [1:0]   cmd_inj_lane,
  output logic [6:0]   cmd_inj_bit_a,
  output logic         cmd_inj_en_a,
  output logic [6:0]   cmd_inj_bit_b,
  output logic         cmd_inj_en_b
);

  // Encode the four lanes
  logic [31:0]  check;
  logic [255:0] coded;

  for (genvar l = 0; l < 4; l++) begin : g_lane
    logic [71:0] lane;

    ibw_secded_enc u_enc (
      .data (wb_data[64*l +: 64]),
      .lane (lane)
    );

    assign coded[64*l +: 64] = lane[63:0];
    assign check[8*l +: 8] = lane[71:64];
  end

  // Bank memories and accumulator read ports
  logic       rebuild;
  logic [7:0] read_banks;
  logic [7:0] fw_first;
  logic [7:0] fl_first;
  logic [7:0] wr_bank_bit;
  logic [7:0] upd_bank_bit;
  logic       mem_free;
  logic       acc_free;
  logic       write_fire;

  assign rebuild = rq_valid && rq_rebuild;
  assign read_banks = rq_valid ? rq_mask : 8'd0;
  assign fw_first = fw_req & fw_urgent;
  assign fl_first = fl_req & fl_urgent;
  assign wr_bank_bit = 8'd1 << wb_bank;
  assign upd_bank_bit = 8'd1 << wb_parity;

  assign mem_free = !rebuild && !(|(wr_bank_bit & (read_banks | fw_first)));
  assign acc_free = !rebuild && !(|(upd_bank_bit & fl_first));
  assign wb_grant = wb_valid && (!wb_write || (mem_free && acc_free));
  assign write_fire = wb_grant && wb_write;

  // Flushes take what the read and the data write leave
  logic [7:0] mem_taken;
  logic [7:0] acc_taken;

  assign mem_taken = read_banks | (write_fire ? wr_bank_bit : 8'd0);
  assign acc_taken = write_fire ? upd_bank_bit : 8'd0;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      fw_grant[b] = fw_req[b] && !rebuild && !read_banks[b] && (fw_first[b] || !mem_taken[b]);
      fl_grant[b] = fl_req[b] && !rebuild && (fl_first[b] || !acc_taken[b])
                    && (!fl_after_fw[b] || fw_grant[b]);
    end
  end

  // Reads go on a page's first word only when no starved flush waits on the bank
  assign rq_hold = fw_req & fw_urgent;

  // Error injection
  // The disarm pulse goes out in the cycle of the hit, so the register clears
  // at the edge that takes the command, and an arm written at that edge wins.
  logic inj_hit;

  assign inj_hit = inj_armed && write_fire
                   && (inj_acc ? (wb_parity == inj_bank) : (wb_bank == inj_bank));
  assign inj_used = inj_hit;

  // Write bus register, clock gated
  logic write_clk;

  ibw_clock_gate u_write_gate (
    .clk         (clk_core),
    .enable      (write_fire),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (write_fire)
      wr_data <= {check, coded};
  end

  // Command bus registers
  always_ff @(posedge clk_core) begin
    if (rst) begin
      cmd_rd_valid <= 1'b0;
      cmd_wr_valid <= 1'b0;
      cmd_wr_map_valid <= 1'b0;
      cmd_upd_valid <= 1'b0;
      cmd_fl_valid <= 8'd0;
      cmd_fw_valid <= 8'd0;
      cmd_fw_map_valid <= 8'd0;
      cmd_inj_valid <= 1'b0;
    end else begin
      cmd_rd_valid <= rq_valid;
      cmd_wr_valid <= write_fire;
      cmd_wr_map_valid <= write_fire && wb_map_valid;
      cmd_upd_valid <= write_fire;
      cmd_fl_valid <= fl_grant;
      cmd_fw_valid <= fw_grant;
      cmd_fw_map_valid <= fw_grant & fw_map_valid;
      cmd_inj_valid <= inj_hit;
    end
  end

  always_ff @(posedge clk_core) begin
    cmd_rd_mask <= rq_mask;
    cmd_rd_row <= rq_row;
    cmd_rd_word <= rq_word;
    cmd_rd_rebuild <= rq_rebuild;
    cmd_inj_acc <= inj_acc;
    cmd_inj_lane <= inj_lane;
    cmd_inj_bit_a <= inj_bit_a;
    cmd_inj_en_a <= inj_en_a;
    cmd_inj_bit_b <= inj_bit_b;
    cmd_inj_en_b <= inj_en_b;
    if (write_fire) begin
      cmd_wr_bank <= wb_bank;
      cmd_wr_row <= wb_row;
      cmd_wr_word <= wb_word;
      cmd_wr_map <= wb_map;
      cmd_upd_bank <= wb_parity;
      cmd_upd_entry <= wb_entry;
      cmd_upd_first <= wb_first;
    end
    for (int b = 0; b < 8; b++) begin
      if (fl_grant[b]) begin
        cmd_fl_entry[ACC_ENTRY_BITS*b +: ACC_ENTRY_BITS]
          <= fl_entry[ACC_ENTRY_BITS*b +: ACC_ENTRY_BITS];
        cmd_fl_zero[b] <= fl_zero[b];
      end
      if (fw_grant[b]) begin
        cmd_fw_row[6*b +: 6] <= fw_row[6*b +: 6];
        cmd_fw_word[2*b +: 2] <= fw_word[2*b +: 2];
        cmd_fw_members[8*b +: 8] <= fw_members[8*b +: 8];
      end
    end
  end

endmodule
