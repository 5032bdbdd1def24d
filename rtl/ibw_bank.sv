// Bank partition
module ibw_bank
  import ibw_pkg::*;
(
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out,
  input  logic [2:0]   cmd_bank_id,
  input  logic         cmd_rd_valid,
  input  logic [7:0]   cmd_rd_mask,
  input  logic [5:0]   cmd_rd_row,
  input  logic [1:0]   cmd_rd_word,
  input  logic         cmd_rd_rebuild,
  input  logic         cmd_wr_valid,
  input  logic [2:0]   cmd_wr_bank,
  input  logic [5:0]   cmd_wr_row,
  input  logic [1:0]   cmd_wr_word,
  input  logic [287:0] wr_data,
  input  logic         cmd_wr_map_valid,
  input  logic [16:0]  cmd_wr_map,
  input  logic         cmd_upd_valid,
  input  logic [2:0]   cmd_upd_bank,
  input  logic [ACC_ENTRY_BITS-1:0] cmd_upd_entry,
  input  logic         cmd_upd_first,
  input  logic         cmd_fl_valid,
  input  logic [ACC_ENTRY_BITS-1:0] cmd_fl_entry,
  input  logic         cmd_fl_zero,
  input  logic         cmd_fw_valid,
  input  logic [5:0]   cmd_fw_row,
  input  logic [1:0]   cmd_fw_word,
  input  logic         cmd_fw_map_valid,
  input  logic [7:0]   cmd_fw_members,
  input  logic         cmd_inj_valid,
  input  logic         cmd_inj_acc,
  input  logic [1:0]   cmd_inj_lane,
  input  logic [6:0]   cmd_inj_bit_a,
  input  logic         cmd_inj_en_a,
  input  logic [6:0]   cmd_inj_bit_b,
  input  logic         cmd_inj_en_b,
  output logic [287:0] ret_data,
  output logic         ret_corrected,
  output logic         ret_uncorrectable,
  output logic         ret_acc_corrected,
  output logic         ret_acc_uncorrectable
);

  // Scan chains are stitched by the layout flow, which connects scan_in.
  assign scan_out = '0;

  // Input registers (E0)

  logic         rd_valid_e0;
  logic [7:0]   rd_mask_e0;
  logic [5:0]   rd_row_e0;
  logic [1:0]   rd_word_e0;
  logic         rd_rebuild_e0;
  logic         wr_valid_e0;
  logic [2:0]   wr_bank_e0;
  logic [5:0]   wr_row_e0;
  logic [1:0]   wr_word_e0;
  logic [287:0] wr_data_e0;
  logic         wr_map_valid_e0;
  logic [16:0]  wr_map_e0;
  logic         upd_valid_e0;
  logic [2:0]   upd_bank_e0;
  logic [ACC_ENTRY_BITS-1:0] upd_entry_e0;
  logic         upd_first_e0;
  logic         fl_valid_e0;
  logic [ACC_ENTRY_BITS-1:0] fl_entry_e0;
  logic         fl_zero_e0;
  logic         fw_valid_e0;
  logic [5:0]   fw_row_e0;
  logic [1:0]   fw_word_e0;
  logic         fw_map_valid_e0;
  logic [7:0]   fw_members_e0;
  logic         inj_valid_e0;
  logic         inj_acc_e0;
  logic [1:0]   inj_lane_e0;
  logic [6:0]   inj_bit_a_e0;
  logic         inj_en_a_e0;
  logic [6:0]   inj_bit_b_e0;
  logic         inj_en_b_e0;
  logic [2:0]   bank_id_e0;

  // Register the command valids
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      rd_valid_e0 <= 1'b0;
      wr_valid_e0 <= 1'b0;
      wr_map_valid_e0 <= 1'b0;
      upd_valid_e0 <= 1'b0;
      fl_valid_e0 <= 1'b0;
      fw_valid_e0 <= 1'b0;
      fw_map_valid_e0 <= 1'b0;
      inj_valid_e0 <= 1'b0;
    end else begin
      rd_valid_e0 <= cmd_rd_valid;
      wr_valid_e0 <= cmd_wr_valid;
      wr_map_valid_e0 <= cmd_wr_map_valid;
      upd_valid_e0 <= cmd_upd_valid;
      fl_valid_e0 <= cmd_fl_valid;
      fw_valid_e0 <= cmd_fw_valid;
      fw_map_valid_e0 <= cmd_fw_map_valid;
      inj_valid_e0 <= cmd_inj_valid;
    end
  end

  // Register the command fields
  always_ff @(posedge clk_core) begin
    rd_mask_e0 <= cmd_rd_mask;
    rd_row_e0 <= cmd_rd_row;
    rd_word_e0 <= cmd_rd_word;
    rd_rebuild_e0 <= cmd_rd_rebuild;
    wr_bank_e0 <= cmd_wr_bank;
    wr_row_e0 <= cmd_wr_row;
    wr_word_e0 <= cmd_wr_word;
    wr_data_e0 <= wr_data;
    wr_map_e0 <= cmd_wr_map;
    upd_bank_e0 <= cmd_upd_bank;
    upd_entry_e0 <= cmd_upd_entry;
    upd_first_e0 <= cmd_upd_first;
    fl_entry_e0 <= cmd_fl_entry;
    fl_zero_e0 <= cmd_fl_zero;
    fw_row_e0 <= cmd_fw_row;
    fw_word_e0 <= cmd_fw_word;
    fw_members_e0 <= cmd_fw_members;
    inj_acc_e0 <= cmd_inj_acc;
    inj_lane_e0 <= cmd_inj_lane;
    inj_bit_a_e0 <= cmd_inj_bit_a;
    inj_en_a_e0 <= cmd_inj_en_a;
    inj_bit_b_e0 <= cmd_inj_bit_b;
    inj_en_b_e0 <= cmd_inj_en_b;
    bank_id_e0 <= cmd_bank_id;
  end

  // Command decode (E0 to E0+1)

  logic       read_hit;
  logic       write_hit;
  logic       update_hit;
  logic       map_write_hit;
  logic       parity_map_write;
  logic       acc_read;
  logic [ACC_ENTRY_BITS-1:0] acc_entry;

  assign read_hit = rd_valid_e0 & rd_mask_e0[bank_id_e0];
  assign write_hit = wr_valid_e0 & (wr_bank_e0 == bank_id_e0);
  assign update_hit = upd_valid_e0 & (upd_bank_e0 == bank_id_e0);
  assign map_write_hit = write_hit & wr_map_valid_e0;
  assign parity_map_write = fw_valid_e0 & fw_map_valid_e0;
  assign acc_read = (update_hit & ~upd_first_e0) | (fl_valid_e0 & ~fl_zero_e0);

  // The flush valids steer this and the wide multiplexers below, because they
  // need no bank compare and a flush never meets a data write or an update
  // of this partition in one cycle.
  assign acc_entry = fl_valid_e0 ? fl_entry_e0 : upd_entry_e0;

  // Build the error injection pattern
  logic [71:0]  inject_bits;
  logic [287:0] inject_mask;
  logic         inject_memory;
  logic         inject_acc;

  for (genvar position = 0; position < 72; position++) begin : g_inject_bit
    assign inject_bits[position] = (inj_en_a_e0 & (inj_bit_a_e0 == 7'(position)))
                                 | (inj_en_b_e0 & (inj_bit_b_e0 == 7'(position)));
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_inject_lane
    assign inject_mask[64*lane +: 64] = (inj_lane_e0 == 2'(lane)) ? inject_bits[63:0] : '0;
    assign inject_mask[256 + 8*lane +: 8] = (inj_lane_e0 == 2'(lane)) ? inject_bits[71:64] : '0;
  end

  assign inject_memory = inj_valid_e0 & ~inj_acc_e0;
  assign inject_acc = inj_valid_e0 & inj_acc_e0;

  // Bank memory and stripe map (sampled at E0+1)

  logic [287:0] flush_e2;
  logic         memory_enable;
  logic         memory_write;
  logic [7:0]   memory_address;
  logic [287:0] memory_write_data;
  logic [287:0] memory_read_data;

  assign memory_enable = read_hit | write_hit | fw_valid_e0;
  assign memory_write = write_hit | fw_valid_e0;

  always_comb begin
    if (read_hit)
      memory_address = {rd_row_e0, rd_word_e0};
    else if (fw_valid_e0)
      memory_address = {fw_row_e0, fw_word_e0};
    else
      memory_address = {wr_row_e0, wr_word_e0};
  end

  assign memory_write_data = fw_valid_e0 ? flush_e2 : wr_data_e0 ^ (inject_mask & {288{inject_memory}});

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    ibw_sram_256x64 u_lane (
      .clk          (clk_core),
      .enable       (memory_enable),
      .write_enable (memory_write),
      .address      (memory_address),
      .write_data   (memory_write_data[64*lane +: 64]),
      .read_data    (memory_read_data[64*lane +: 64])
    );
  end

  ibw_sram_256x32 u_check (
    .clk          (clk_core),
    .enable       (memory_enable),
    .write_enable (memory_write),
    .address      (memory_address),
    .write_data   (memory_write_data[287:256]),
    .read_data    (memory_read_data[287:256])
  );

  // Build the map entries
  logic [OPEN_STRIPES-1:0] poisoned;
  logic        flush_poisoned;
  logic [27:0] data_entry;
  logic [27:0] parity_entry;
  logic        map_enable;
  logic        map_write;
  logic [5:0]  map_address;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [27:0] map_read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  assign data_entry = {1'b0, 8'h00, wr_map_e0, 1'b0, 1'b1};
  assign parity_entry = {flush_poisoned, fw_members_e0, bank_id_e0, 5'd0, 1'b0, 1'b0, 5'd31, 2'd3, 1'b1, 1'b1};

  assign map_enable = read_hit | map_write_hit | parity_map_write;
  assign map_write = map_write_hit | parity_map_write;

  always_comb begin
    if (read_hit)
      map_address = rd_row_e0;
    else if (fw_valid_e0)
      map_address = fw_row_e0;
    else
      map_address = wr_row_e0;
  end

  ibw_sram_64x28 u_map (
    .clk          (clk_core),
    .enable       (map_enable),
    .write_enable (map_write),
    .address      (map_address),
    .write_data   (parity_map_write ? parity_entry : data_entry),
    .read_data    (map_read_data)
  );

  // Read return (E0+1 to E0+2)

  logic       read_e1;
  logic       rebuild_e1;
  logic [1:0] read_word_e1;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n)
      read_e1 <= 1'b0;
    else
      read_e1 <= read_hit;
  end

  always_ff @(posedge clk_core) begin
    rebuild_e1 <= rd_rebuild_e0;
    read_word_e1 <= rd_word_e0;
  end

  // Correct the lanes read from memory
  logic [287:0] read_corrected;
  logic [3:0]   read_lane_corrected;
  logic [3:0]   read_lane_uncorrectable;

  for (genvar lane = 0; lane < 4; lane++) begin : g_read_decode
    logic [71:0] corrected_lane;
    ibw_secded_dec u_decode (
      .lane           ({memory_read_data[256 + 8*lane +: 8], memory_read_data[64*lane +: 64]}),
      .corrected_lane (corrected_lane),
      .corrected      (read_lane_corrected[lane]),
      .uncorrectable  (read_lane_uncorrectable[lane])
    );
    assign read_corrected[64*lane +: 64] = corrected_lane[63:0];
    assign read_corrected[256 + 8*lane +: 8] = corrected_lane[71:64];
  end

  // Zero a rebuilt word beyond its page
  logic read_keep;
  logic read_poisoned;

  assign read_keep = read_e1 & ~(rebuild_e1 & (read_word_e1 > map_read_data[3:2]));
  assign read_poisoned = read_e1 & rebuild_e1 & map_read_data[1] & map_read_data[27];

  // Register the return
  // The return register is clocked only while this partition is addressed
  // and in the cycle after, which loads zero.
  logic return_busy_e2;
  logic return_clock;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      return_busy_e2 <= 1'b1;
      ret_corrected <= 1'b0;
      ret_uncorrectable <= 1'b0;
    end else begin
      return_busy_e2 <= read_e1;
      ret_corrected <= read_keep & |read_lane_corrected;
      ret_uncorrectable <= (read_keep & |read_lane_uncorrectable) | read_poisoned;
    end
  end

  ibw_clock_gate u_return_gate (
    .clk         (clk_core),
    .enable      (read_e1 | return_busy_e2),
    .test_enable (scan_en),
    .gated_clk   (return_clock)
  );

  always_ff @(posedge return_clock) begin
    ret_data <= read_keep ? read_corrected : '0;
  end

  // Parity accumulator

  logic         update_e1;
  logic         flush_read_e1;
  logic [ACC_ENTRY_BITS-1:0] acc_entry_e1;
  logic         use_memory_e1;
  logic         use_value_e1;
  logic         use_hold_e1;
  logic [287:0] acc_operand_e1;
  logic         acc_value_valid_e2;
  logic [ACC_ENTRY_BITS-1:0] acc_value_entry_e2;
  logic [287:0] acc_value_e2;
  logic [31:0]  acc_syndrome_e2;
  logic [287:0] acc_hold_e3;

  // Select the forwarded value
  // The register file returns old contents for a read at the edge of its
  // write, so an entry updated one or two commands earlier is taken from the
  // value register or the hold register.
  logic forward_value;
  logic forward_hold;

  assign forward_value = update_e1 & (acc_entry_e1 == acc_entry);
  assign forward_hold = acc_value_valid_e2 & (acc_value_entry_e2 == acc_entry);

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      update_e1 <= 1'b0;
      flush_read_e1 <= 1'b0;
      use_memory_e1 <= 1'b0;
      use_value_e1 <= 1'b0;
      use_hold_e1 <= 1'b0;
    end else begin
      update_e1 <= update_hit;
      flush_read_e1 <= fl_valid_e0;
      use_memory_e1 <= acc_read & ~forward_value & ~forward_hold;
      use_value_e1 <= acc_read & forward_value;
      use_hold_e1 <= acc_read & ~forward_value & forward_hold;
    end
  end

  always_ff @(posedge clk_core) begin
    acc_entry_e1 <= acc_entry;
  end

  // Register the update operand
  // A flush read loads zero, so that the same XOR gives the flush value.
  logic operand_clock;

  ibw_clock_gate u_operand_gate (
    .clk         (clk_core),
    .enable      (update_hit | fl_valid_e0),
    .test_enable (scan_en),
    .gated_clk   (operand_clock)
  );

  always_ff @(posedge operand_clock) begin
    acc_operand_e1 <= fl_valid_e0 ? '0 : wr_data_e0 ^ (inject_mask & {288{inject_acc}});
  end

  // Choose the register file set
  // Each set of five register files holds 64 entries, and the entry bits
  // above them choose the set. The read set is registered one-hot, so the
  // read data passes one AND-OR level ahead of the lane decoders.
  logic [5:0]          acc_read_address;
  logic [5:0]          acc_write_address;
  logic [ACC_SETS-1:0] acc_read_set;
  logic [ACC_SETS-1:0] acc_write_set;
  logic [287:0]        acc_set_data [ACC_SETS];
  logic [287:0]        acc_read_data;

  assign acc_read_address = 6'(acc_entry);
  assign acc_write_address = 6'(acc_value_entry_e2);

  if (ACC_SETS == 1) begin : g_acc_one_set
    assign acc_read_set = 1'b1;
    assign acc_write_set = 1'b1;
    assign acc_read_data = acc_set_data[0];
  end else begin : g_acc_set_select
    logic [ACC_SETS-1:0] read_set_e1;

    for (genvar set = 0; set < ACC_SETS; set++) begin : g_decode
      assign acc_read_set[set] = (acc_entry >> 6) == ACC_ENTRY_BITS'(set);
      assign acc_write_set[set] = (acc_value_entry_e2 >> 6) == ACC_ENTRY_BITS'(set);
    end

    always_ff @(posedge clk_core) begin
      read_set_e1 <= acc_read_set;
    end

    always_comb begin
      acc_read_data = '0;
      for (int set = 0; set < ACC_SETS; set++) begin
        acc_read_data |= acc_set_data[set] & {288{read_set_e1[set]}};
      end
    end
  end

  // Read and write the accumulator
  for (genvar set = 0; set < ACC_SETS; set++) begin : g_acc_set
    logic [287:0] read_data;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [31:0]  check_spare;
    /* verilator lint_on UNUSEDSIGNAL */

    for (genvar lane = 0; lane < 4; lane++) begin : g_acc_lane
      ibw_rf_64x64 u_acc (
        .clk           (clk_core),
        .read_enable   (acc_read & acc_read_set[set]),
        .read_address  (acc_read_address),
        .read_data     (read_data[64*lane +: 64]),
        .write_enable  (acc_value_valid_e2 & acc_write_set[set]),
        .write_address (acc_write_address),
        .write_data    (acc_value_e2[64*lane +: 64])
      );
    end

    ibw_rf_64x64 u_acc_check (
      .clk           (clk_core),
      .read_enable   (acc_read & acc_read_set[set]),
      .read_address  (acc_read_address),
      .read_data     ({check_spare, read_data[287:256]}),
      .write_enable  (acc_value_valid_e2 & acc_write_set[set]),
      .write_address (acc_write_address),
      .write_data    ({32'h0, acc_value_e2[287:256]})
    );

    assign acc_set_data[set] = read_data;
  end

  // Correct the lanes read from the accumulator
  // A lane that cannot be corrected passes unchanged, so its syndrome is the
  // one left in the corrected word. Every other lane leaves none.
  logic [287:0] acc_corrected;
  logic [3:0]   acc_lane_corrected;
  logic [3:0]   acc_lane_uncorrectable;
  logic [31:0]  acc_residual;

  for (genvar lane = 0; lane < 4; lane++) begin : g_acc_decode
    logic [71:0] read_lane;
    logic [7:0]  syndrome;
    logic [71:0] corrected_lane;

    assign read_lane = {acc_read_data[256 + 8*lane +: 8], acc_read_data[64*lane +: 64]};

    ibw_secded_syndrome u_syndrome (
      .lane     (read_lane),
      .syndrome (syndrome)
    );

    ibw_secded_fix u_fix (
      .lane           (read_lane),
      .syndrome       (syndrome),
      .corrected_lane (corrected_lane),
      .corrected      (acc_lane_corrected[lane]),
      .uncorrectable  (acc_lane_uncorrectable[lane])
    );

    assign acc_corrected[64*lane +: 64] = corrected_lane[63:0];
    assign acc_corrected[256 + 8*lane +: 8] = corrected_lane[71:64];
    assign acc_residual[8*lane +: 8] = syndrome & {8{acc_lane_uncorrectable[lane]}};
  end

  // Correct the forwarded values
  // The value register holds the word as it is written, injected errors
  // included, so a read that the bypass serves is decoded like a read of the
  // file. Its syndrome is not computed from the word. The syndrome register
  // loads it with the word, as the XOR of the operand's syndrome and the one
  // left in the chosen word, because an XOR of words adds their syndromes. The
  // correction then starts from registers, with no syndrome tree.
  logic [287:0] value_corrected;
  logic [3:0]   value_lane_corrected;
  logic [3:0]   value_lane_uncorrectable;
  logic [31:0]  value_residual;
  logic         hold_corrected_e3;
  logic         hold_failed_e3;
  logic [31:0]  hold_residual_e3;

  for (genvar lane = 0; lane < 4; lane++) begin : g_value_decode
    logic [71:0] corrected_lane;

    ibw_secded_fix u_fix (
      .lane           ({acc_value_e2[256 + 8*lane +: 8], acc_value_e2[64*lane +: 64]}),
      .syndrome       (acc_syndrome_e2[8*lane +: 8]),
      .corrected_lane (corrected_lane),
      .corrected      (value_lane_corrected[lane]),
      .uncorrectable  (value_lane_uncorrectable[lane])
    );

    assign value_corrected[64*lane +: 64] = corrected_lane[63:0];
    assign value_corrected[256 + 8*lane +: 8] = corrected_lane[71:64];
    assign value_residual[8*lane +: 8] = acc_syndrome_e2[8*lane +: 8] & {8{value_lane_uncorrectable[lane]}};
  end

  // Select the forwarded word and its flags
  logic [287:0] acc_forward;
  logic         forward_corrected;
  logic         forward_failed;

  assign acc_forward = (value_corrected & {288{use_value_e1}}) | (acc_hold_e3 & {288{use_hold_e1}});
  assign forward_corrected = (use_value_e1 & |value_lane_corrected) | (use_hold_e1 & hold_corrected_e3);
  assign forward_failed = (use_value_e1 & |value_lane_uncorrectable) | (use_hold_e1 & hold_failed_e3);

  // Compute the operand's syndrome
  logic [31:0] operand_syndrome;

  for (genvar lane = 0; lane < 4; lane++) begin : g_operand_syndrome
    ibw_secded_syndrome u_syndrome (
      .lane     ({acc_operand_e1[256 + 8*lane +: 8], acc_operand_e1[64*lane +: 64]}),
      .syndrome (operand_syndrome[8*lane +: 8])
    );
  end

  // Add the operand to the newest value
  logic [287:0] acc_result;
  logic         acc_read_corrected;
  logic         acc_read_uncorrectable;
  logic         acc_lane_failed;

  assign acc_result = (use_memory_e1 ? acc_corrected : acc_forward) ^ acc_operand_e1;
  assign acc_read_corrected = (use_memory_e1 & |acc_lane_corrected) | forward_corrected;
  assign acc_lane_failed = |acc_lane_uncorrectable;
  assign acc_read_uncorrectable = (use_memory_e1 & acc_lane_failed) | forward_failed;

  // Add the syndromes
  logic [31:0] forward_residual;
  logic [31:0] result_syndrome;

  assign forward_residual = (value_residual & {32{use_value_e1}}) | (hold_residual_e3 & {32{use_hold_e1}});
  assign result_syndrome = (use_memory_e1 ? acc_residual : forward_residual) ^ operand_syndrome;

  // Register the new value, written at E0+3
  logic value_clock;

  ibw_clock_gate u_value_gate (
    .clk         (clk_core),
    .enable      (update_e1),
    .test_enable (scan_en),
    .gated_clk   (value_clock)
  );

  always_ff @(posedge value_clock) begin
    acc_value_e2 <= acc_result;
    acc_syndrome_e2 <= result_syndrome;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n)
      acc_value_valid_e2 <= 1'b0;
    else
      acc_value_valid_e2 <= update_e1;
  end

  always_ff @(posedge clk_core) begin
    acc_value_entry_e2 <= acc_entry_e1;
  end

  // Hold the value being written, corrected, with its flags
  logic hold_clock;

  ibw_clock_gate u_hold_gate (
    .clk         (clk_core),
    .enable      (acc_value_valid_e2),
    .test_enable (scan_en),
    .gated_clk   (hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    acc_hold_e3 <= value_corrected;
    hold_corrected_e3 <= |value_lane_corrected;
    hold_failed_e3 <= |value_lane_uncorrectable;
    hold_residual_e3 <= value_residual;
  end

  // Load the flush register
  logic flush_clock;

  ibw_clock_gate u_flush_gate (
    .clk         (clk_core),
    .enable      (flush_read_e1),
    .test_enable (scan_en),
    .gated_clk   (flush_clock)
  );

  always_ff @(posedge flush_clock) begin
    flush_e2 <= acc_result;
  end

  // Report accumulator errors and poison the slot
  // A slot is freed at its last flush read (word 3), so its flag moves to the
  // flush path there, with any poison from that read itself. An uncorrectable
  // read of the slot after that belongs to its next stripe.
  logic [SLOT_BITS-1:0] acc_slot_e1;
  logic                 flush_last_e1;

  assign acc_slot_e1 = acc_entry_e1[ACC_ENTRY_BITS-1:2];
  assign flush_last_e1 = flush_read_e1 & (acc_entry_e1[1:0] == 2'd3);

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      ret_acc_corrected <= 1'b0;
      ret_acc_uncorrectable <= 1'b0;
    end else begin
      ret_acc_corrected <= acc_read_corrected;
      ret_acc_uncorrectable <= acc_read_uncorrectable;
    end
  end

  // Update the flags
  // Each next state is one AND-OR with the file decoders' flag in its last
  // gate, because that flag closes the accumulator read path. Every other term
  // comes from registers or from the stored syndrome's classification.
  for (genvar slot = 0; slot < OPEN_STRIPES; slot++) begin : g_poison
    logic slot_read;
    logic slot_clear;
    logic slot_set;
    logic slot_forward_set;

    assign slot_read = acc_slot_e1 == SLOT_BITS'(slot);
    assign slot_clear = slot_read & flush_last_e1;
    assign slot_set = slot_read & use_memory_e1 & ~flush_last_e1;
    assign slot_forward_set = slot_read & ~flush_last_e1 & forward_failed;

    always_ff @(posedge clk_core) begin
      poisoned[slot] <= rst_core_n & ((poisoned[slot] & ~slot_clear) | slot_forward_set | (acc_lane_failed & slot_set));
    end
  end

  // Capture the flag for the parity map entry
  always_ff @(posedge clk_core) begin
    flush_poisoned <= (flush_poisoned & ~flush_last_e1)
                    | (poisoned[acc_slot_e1] & flush_last_e1)
                    | (forward_failed & flush_last_e1)
                    | (acc_lane_failed & use_memory_e1 & flush_last_e1);
  end

  // Check the command rules
  // The flush register holds one word, so every flush read must be written
  // out before the next one. The pending flag serves these checks only.
  logic flush_pending;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n)
      flush_pending <= 1'b0;
    else if (fl_valid_e0)
      flush_pending <= 1'b1;
    else if (fw_valid_e0)
      flush_pending <= 1'b0;
  end

  // Compute the bypass registers' syndromes for the checks
  // Only the assertions below read these, so synthesis removes them.
  logic [31:0] value_check_syndrome;
  logic [31:0] hold_check_syndrome;

  for (genvar lane = 0; lane < 4; lane++) begin : g_syndrome_check
    ibw_secded_syndrome u_value (
      .lane     ({acc_value_e2[256 + 8*lane +: 8], acc_value_e2[64*lane +: 64]}),
      .syndrome (value_check_syndrome[8*lane +: 8])
    );

    ibw_secded_syndrome u_hold (
      .lane     ({acc_hold_e3[256 + 8*lane +: 8], acc_hold_e3[64*lane +: 64]}),
      .syndrome (hold_check_syndrome[8*lane +: 8])
    );
  end

  // Arm the checks with a reset signature, because a random start state can hold any command before the first reset
  logic [15:0] check_armed;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n)
      check_armed <= 16'hA5C3;
  end

  always_ff @(posedge clk_core) begin
    if (rst_core_n && check_armed == 16'hA5C3) begin
      assert (!(read_hit & write_hit) && !(read_hit & fw_valid_e0) && !(write_hit & fw_valid_e0))
        else $error("ibw_bank: two memory operations in one cycle");
      assert (!(update_hit & fl_valid_e0))
        else $error("ibw_bank: update and flush read in one cycle");
      assert (!(fw_valid_e0 & flush_read_e1))
        else $error("ibw_bank: flush write one cycle after its flush read");
      assert (!(fw_valid_e0 & ~flush_pending))
        else $error("ibw_bank: flush write without a flush read");
      assert (!(fl_valid_e0 & flush_pending & ~fw_valid_e0))
        else $error("ibw_bank: flush read before the last one was written");
      assert (!(use_value_e1 & (acc_syndrome_e2 != value_check_syndrome)))
        else $error("ibw_bank: syndrome register differs from the value register's word");
      assert (!(use_hold_e1 & (hold_residual_e3 != hold_check_syndrome)))
        else $error("ibw_bank: held syndrome differs from the hold register's word");
    end
  end

endmodule
