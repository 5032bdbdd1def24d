// Bank partition testbench
module ibw_bank_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import ibw_pkg::*;
  import ibw_bank_model_pkg::*;

  // Run options
  real period_ns = 1.0;
  string test_name = "random";
  int seed = 1;
  int bank_id;
  int random_cycles = 6000;
  int workload_cycles = 10000;
  real time_limit_ns = 200000.0;

  // Ports
  logic         clk_core = 0;
  logic         rst_core_n = 0;
  logic [3:0]   scan_out;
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
  logic         cmd_fl_valid;
  logic [ACC_ENTRY_BITS-1:0] cmd_fl_entry;
  logic         cmd_fl_zero;
  logic         cmd_fw_valid;
  logic [5:0]   cmd_fw_row;
  logic [1:0]   cmd_fw_word;
  logic         cmd_fw_map_valid;
  logic [7:0]   cmd_fw_members;
  logic         cmd_inj_valid;
  logic         cmd_inj_acc;
  logic [1:0]   cmd_inj_lane;
  logic [6:0]   cmd_inj_bit_a;
  logic         cmd_inj_en_a;
  logic [6:0]   cmd_inj_bit_b;
  logic         cmd_inj_en_b;
  logic [287:0] ret_data;
  logic         ret_corrected;
  logic         ret_uncorrectable;
  logic         ret_acc_corrected;
  logic         ret_acc_uncorrectable;
  logic [2:0]   cmd_bank_id;

  ibw_bank dut (
    .clk_core              (clk_core),
    .rst_core_n            (rst_core_n),
    .scan_en               (1'b0),
    .scan_in               (4'h0),
    .scan_out              (scan_out),
    .cmd_bank_id           (cmd_bank_id),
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
    .cmd_fl_valid          (cmd_fl_valid),
    .cmd_fl_entry          (cmd_fl_entry),
    .cmd_fl_zero           (cmd_fl_zero),
    .cmd_fw_valid          (cmd_fw_valid),
    .cmd_fw_row            (cmd_fw_row),
    .cmd_fw_word           (cmd_fw_word),
    .cmd_fw_map_valid      (cmd_fw_map_valid),
    .cmd_fw_members        (cmd_fw_members),
    .cmd_inj_valid         (cmd_inj_valid),
    .cmd_inj_acc           (cmd_inj_acc),
    .cmd_inj_lane          (cmd_inj_lane),
    .cmd_inj_bit_a         (cmd_inj_bit_a),
    .cmd_inj_en_a          (cmd_inj_en_a),
    .cmd_inj_bit_b         (cmd_inj_bit_b),
    .cmd_inj_en_b          (cmd_inj_en_b),
    .ret_data              (ret_data),
    .ret_corrected         (ret_corrected),
    .ret_uncorrectable     (ret_uncorrectable),
    .ret_acc_corrected     (ret_acc_corrected),
    .ret_acc_uncorrectable (ret_acc_uncorrectable)
  );

  ibw_bank_model model;

  // Minimum reset length at the partition
  // The core reset pin is held for at least 16 clk_rx cycles (20.5 ns), so at
  // least 20 clk_core edges. The top's synchronizer releases two edges after
  // the pin and its register feeds the partition, so the partition sees at
  // least 22 edges of reset.
  localparam int RESET_CYCLES = 22;

  // Cycle state
  int cycle = 0;
  int check_from = 1 << 30;
  bit flush_pending = 0;
  int flush_read_cycle = 0;
  bit map_armed = 0;
  bit last_update_own = 0;

  // Directed commands by cycle
  bank_command_t plan[int];
  bit plan_memory[int];
  bit plan_access[int];
  bit plan_bus[int];

  function automatic void progress(string text);
    $display("[%0.1f ns] %s", $realtime, text);
  endfunction

  // Drive one command
  task automatic drive(bank_command_t command);
    cmd_rd_valid = command.rd_valid;
    cmd_rd_mask = command.rd_mask;
    cmd_rd_row = command.rd_row;
    cmd_rd_word = command.rd_word;
    cmd_rd_rebuild = command.rd_rebuild;
    cmd_wr_valid = command.wr_valid;
    cmd_wr_bank = command.wr_bank;
    cmd_wr_row = command.wr_row;
    cmd_wr_word = command.wr_word;
    wr_data = command.wr_data;
    cmd_wr_map_valid = command.wr_map_valid;
    cmd_wr_map = command.wr_map;
    cmd_upd_valid = command.upd_valid;
    cmd_upd_bank = command.upd_bank;
    cmd_upd_entry = command.upd_entry;
    cmd_upd_first = command.upd_first;
    cmd_fl_valid = command.fl_valid;
    cmd_fl_entry = command.fl_entry;
    cmd_fl_zero = command.fl_zero;
    cmd_fw_valid = command.fw_valid;
    cmd_fw_row = command.fw_row;
    cmd_fw_word = command.fw_word;
    cmd_fw_map_valid = command.fw_map_valid;
    cmd_fw_members = command.fw_members;
    cmd_inj_valid = command.inj_valid;
    cmd_inj_acc = command.inj_acc;
    cmd_inj_lane = command.inj_lane;
    cmd_inj_bit_a = command.inj_bit_a;
    cmd_inj_en_a = command.inj_en_a;
    cmd_inj_bit_b = command.inj_bit_b;
    cmd_inj_en_b = command.inj_en_b;
  endtask

  // Run one edge: drive, let the model take the command, then compare outputs
  task automatic run_cycle(bank_command_t command, bit reset);
    drive(command);
    rst_core_n = !reset;
    if (reset) model.reset_edge(cycle, command);
    else model.step(cycle, command);
    @(posedge clk_core);
    #(period_ns * 0.25);
    if (cycle >= check_from)
      model.check(cycle, ret_data, ret_corrected, ret_uncorrectable, ret_acc_corrected, ret_acc_uncorrectable);
    cycle++;
  endtask

  // Random choices

  function automatic int other_bank();
    int bank;
    do bank = $urandom_range(7); while (bank == bank_id);
    return bank;
  endfunction

  function automatic logic [ACC_ENTRY_BITS-1:0] random_entry();
    if ($urandom_range(1) == 0) return ACC_ENTRY_BITS'($urandom_range(3));
    return ACC_ENTRY_BITS'($urandom);
  endfunction

  function automatic logic [287:0] random_data();
    if ($urandom_range(15) == 0) return '0;
    return model.random_codeword();
  endfunction

  // Fill the injection fields, which act only with inj_valid
  function automatic void random_injection(ref bank_command_t command);
    command.inj_lane = 2'($urandom);
    command.inj_bit_a = 7'($urandom_range(71));
    do command.inj_bit_b = 7'($urandom_range(71)); while (command.inj_bit_b == command.inj_bit_a);
    command.inj_en_a = $urandom_range(3) != 0;
    command.inj_en_b = $urandom_range(2) == 0;
    command.inj_acc = 1'($urandom);
  endfunction

  // Build a random legal command
  // Accumulator injection goes only to other banks here. An update that takes
  // the bypass while the register file still holds an error may flag it or not.
  function automatic bank_command_t random_command(int edge_cycle);
    bank_command_t command;
    int choice;
    command = idle_command();
    command.wr_data = random_data();
    command.wr_map = 17'($urandom);
    command.fw_members = 8'($urandom);
    command.rd_row = 6'($urandom);
    command.rd_word = 2'($urandom);
    command.rd_rebuild = 1'($urandom);
    command.upd_entry = random_entry();
    command.fl_entry = random_entry();
    random_injection(command);

    // memory operation of this bank
    choice = $urandom_range(99);
    if (flush_pending && edge_cycle >= flush_read_cycle + 2 && choice < 25) begin
      command.fw_valid = 1;
      command.fw_row = 6'($urandom);
      command.fw_word = 2'($urandom);
      command.fw_map_valid = map_armed && $urandom_range(3) == 0;
      flush_pending = 0;
    end else if (choice < 55) begin
      command.rd_valid = 1;
      command.rd_mask = 8'($urandom) | 8'(1 << bank_id);
    end else if (choice < 85) begin
      command.wr_valid = 1;
      command.wr_bank = 3'(bank_id);
      command.wr_row = 6'($urandom);
      command.wr_word = 2'($urandom);
      command.wr_map_valid = $urandom_range(3) == 0;
    end

    // other banks on the shared buses
    if (!command.rd_valid && $urandom_range(2) == 0) begin
      command.rd_valid = 1;
      command.rd_mask = 8'($urandom) & ~8'(1 << bank_id);
    end
    if (!command.wr_valid && $urandom_range(2) == 0) begin
      command.wr_valid = 1;
      command.wr_bank = 3'(other_bank());
      command.wr_row = 6'($urandom);
      command.wr_word = 2'($urandom);
      command.wr_map_valid = 1'($urandom);
    end

    // accumulator operation
    choice = $urandom_range(99);
    if (!flush_pending && choice < 20) begin
      command.fl_valid = 1;
      command.fl_zero = $urandom_range(3) == 0;
      flush_pending = 1;
      flush_read_cycle = edge_cycle;
      if (command.fl_entry[1:0] == 2'd3) map_armed = 1;
    end else if (choice < 70) begin
      command.upd_valid = 1;
      command.upd_bank = 3'(bank_id);
      command.upd_first = $urandom_range(3) == 0;
    end else if (choice < 85) begin
      command.upd_valid = 1;
      command.upd_bank = 3'(other_bank());
      command.upd_first = 1'($urandom);
    end

    // error injection, never on an update of this bank
    command.inj_valid = $urandom_range(3) == 0;
    if (command.upd_valid && command.upd_bank == 3'(bank_id)) command.inj_acc = 0;
    return command;
  endfunction

  task automatic run_random(int count);
    progress($sformatf("random traffic, %0d cycles", count));
    repeat (count) run_cycle(random_command(cycle), 0);
  endtask

  // Complete a pending flush, then leave the pipeline empty
  task automatic drain();
    bank_command_t command;
    while (flush_pending) begin
      command = idle_command();
      if (cycle >= flush_read_cycle + 2) begin
        command.fw_valid = 1;
        command.fw_row = 6'($urandom);
        command.fw_word = 2'($urandom);
        flush_pending = 0;
      end
      run_cycle(command, 0);
    end
    repeat (4) run_cycle(idle_command(), 0);
  endtask

  // Directed plan

  function automatic bank_command_t planned(int edge_cycle);
    return plan.exists(edge_cycle) ? plan[edge_cycle] : idle_command();
  endfunction

  function automatic void claim(int edge_cycle, int resource);
    bit taken;
    case (resource)
      0: begin taken = plan_memory.exists(edge_cycle); plan_memory[edge_cycle] = 1; end
      1: begin taken = plan_access.exists(edge_cycle); plan_access[edge_cycle] = 1; end
      default: begin taken = plan_bus.exists(edge_cycle); plan_bus[edge_cycle] = 1; end
    endcase
    if (taken) model.error($sformatf("bench plan: resource %0d used twice at cycle %0d", resource, edge_cycle));
  endfunction

  function automatic void set_injection(ref bank_command_t command, input bit acc, input int lane,
                                        input int bit_a, input int bit_b);
    if (bit_a < 0) return;
    command.inj_valid = 1;
    command.inj_acc = acc;
    command.inj_lane = 2'(lane);
    command.inj_bit_a = 7'(bit_a);
    command.inj_en_a = 1;
    command.inj_bit_b = 7'(bit_b < 0 ? 0 : bit_b);
    command.inj_en_b = bit_b >= 0;
  endfunction

  function automatic void plan_write(int edge_cycle, int word, logic [287:0] data, int lane = 0, int bit_a = -1,
                                     int bit_b = -1, bit map_valid = 0, logic [16:0] map = '0);
    bank_command_t command = planned(edge_cycle);
    claim(edge_cycle, 0);
    claim(edge_cycle, 2);
    command.wr_valid = 1;
    command.wr_bank = 3'(bank_id);
    command.wr_row = 6'(word / 4);
    command.wr_word = 2'(word % 4);
    command.wr_data = data;
    command.wr_map_valid = map_valid;
    command.wr_map = map;
    set_injection(command, 0, lane, bit_a, bit_b);
    plan[edge_cycle] = command;
  endfunction

  function automatic void plan_read(int edge_cycle, int word, bit rebuild = 0);
    bank_command_t command = planned(edge_cycle);
    claim(edge_cycle, 0);
    command.rd_valid = 1;
    command.rd_mask = 8'($urandom) | 8'(1 << bank_id);
    command.rd_row = 6'(word / 4);
    command.rd_word = 2'(word % 4);
    command.rd_rebuild = rebuild;
    plan[edge_cycle] = command;
  endfunction

  function automatic void plan_update(int edge_cycle, int entry, bit first, logic [287:0] data, int lane = 0,
                                      int bit_a = -1, int bit_b = -1);
    bank_command_t command = planned(edge_cycle);
    claim(edge_cycle, 1);
    claim(edge_cycle, 2);
    command.upd_valid = 1;
    command.upd_bank = 3'(bank_id);
    command.upd_entry = ACC_ENTRY_BITS'(entry);
    command.upd_first = first;
    command.wr_data = data;
    set_injection(command, 1, lane, bit_a, bit_b);
    plan[edge_cycle] = command;
  endfunction

  function automatic void plan_flush_read(int edge_cycle, int entry, bit zero = 0);
    bank_command_t command = planned(edge_cycle);
    claim(edge_cycle, 1);
    command.fl_valid = 1;
    command.fl_entry = ACC_ENTRY_BITS'(entry);
    command.fl_zero = zero;
    plan[edge_cycle] = command;
    if (entry % 4 == 3) map_armed = 1;
  endfunction

  // Put one beat on the bus: a data write and an update of this bank with the same word
  function automatic void plan_beat(int edge_cycle, int word, int entry, bit first, logic [287:0] data);
    bank_command_t command;
    plan_write(edge_cycle, word, data);
    command = plan[edge_cycle];
    claim(edge_cycle, 1);
    command.upd_valid = 1;
    command.upd_bank = 3'(bank_id);
    command.upd_entry = ACC_ENTRY_BITS'(entry);
    command.upd_first = first;
    plan[edge_cycle] = command;
  endfunction

  function automatic void plan_flush_write(int edge_cycle, int word, bit map_valid = 0, logic [7:0] members = '0);
    bank_command_t command = planned(edge_cycle);
    claim(edge_cycle, 0);
    command.fw_valid = 1;
    command.fw_row = 6'(word / 4);
    command.fw_word = 2'(word % 4);
    command.fw_map_valid = map_valid;
    command.fw_members = members;
    plan[edge_cycle] = command;
  endfunction

  task automatic run_plan();
    int last;
    last = cycle;
    foreach (plan[edge_cycle]) if (edge_cycle > last) last = edge_cycle;
    while (cycle <= last) run_cycle(planned(cycle), 0);
    plan.delete();
    plan_memory.delete();
    plan_access.delete();
    plan_bus.delete();
    repeat (3) run_cycle(idle_command(), 0);
  endtask

  // Sequences

  // Write every word with a map entry per row, and start every accumulator entry
  task automatic fill();
    int start = cycle;
    progress("filling memory, stripe map and accumulator");
    for (int word = 0; word < WORDS; word++)
      plan_write(start + word, word, random_data(), 0, -1, -1, word % 4 == 3, 17'($urandom));
    for (int entry = 0; entry < ENTRIES; entry++)
      plan_update(start + WORDS + entry, entry, 1, random_data());
    run_plan();
  endtask

  // Start every accumulator entry again, clearing injected errors
  task automatic refill();
    int start = cycle;
    progress("refilling the accumulator");
    for (int entry = 0; entry < ENTRIES; entry++) plan_update(start + entry, entry, 1, random_data());
    run_plan();
  endtask

  // Single-bit errors at every position of every lane on the memory read path
  task automatic memory_errors();
    int start = cycle;
    int word;
    int lane;
    int position;
    logic [27:0] entry;
    progress("memory single-bit errors, 4 lanes by 72 positions");
    for (int index = 0; index < 288; index++) begin
      word = index % WORDS;
      lane = index / 72;
      position = index % 72;
      entry = model.stripe_map[word / 4];
      plan_write(start + 2 * index, word, random_data(), lane, position);
      plan_read(start + 2 * index + 1, word, index % 3 == 0 && 2'(word % 4) <= entry[3:2]);
    end
    run_plan();

    progress("memory double errors");
    start = cycle;
    for (int index = 0; index < 96; index++) begin
      int bit_a;
      int bit_b;
      lane = index % 4;
      case (index % 3)
        0: begin bit_a = 64 + $urandom_range(7); bit_b = 64 + $urandom_range(7); end
        1: begin bit_a = $urandom_range(63); bit_b = 64 + $urandom_range(7); end
        default: begin bit_a = $urandom_range(63); bit_b = $urandom_range(63); end
      endcase
      if (bit_b == bit_a) bit_b = bit_a ^ 1;
      word = (7 * index) % WORDS;
      plan_write(start + 2 * index, word, random_data(), lane, bit_a, bit_b);
      plan_read(start + 2 * index + 1, word);
    end
    run_plan();
  endtask

  // Single-bit errors at every position on the accumulator path, corrected by
  // a flush read (even) or by an update (odd), and read back after the flush write
  task automatic accumulator_errors();
    int start = cycle;
    int at;
    int entry;
    int word;
    progress("accumulator single-bit errors, 4 lanes by 72 positions");
    for (int index = 0; index < 288; index++) begin
      at = start + 8 * index;
      entry = index % ENTRIES;
      word = (5 * index) % WORDS;
      plan_update(at, entry, 1, random_data(), index / 72, index % 72);
      if (index % 2 == 0) begin
        plan_flush_read(at + 3, entry);
        plan_flush_write(at + 5, word);
        plan_read(at + 6, word);
      end else begin
        plan_update(at + 3, entry, 0, random_data());
        plan_flush_read(at + 6, entry);
        plan_flush_write(at + 8, word);
        plan_read(at + 9, word);
      end
    end
    run_plan();

    progress("accumulator double errors");
    start = cycle;
    for (int index = 0; index < 32; index++) begin
      int bit_a = $urandom_range(71);
      int bit_b = (bit_a + 1 + $urandom_range(70)) % 72;
      at = start + 10 * index;
      entry = 4 * (index % SLOTS) + index % 3;
      word = 128 + index;
      plan_update(at, entry, 1, random_data(), index % 4, bit_a, bit_b);
      plan_update(at + 3, entry, 0, random_data());
      plan_flush_read(at + 6, entry);
      plan_flush_write(at + 8, word);
      plan_read(at + 9, word);
    end
    run_plan();

    // Capture and clear the poison of every slot into parity map entries
    start = cycle;
    for (int slot = 0; slot < SLOTS; slot++) begin
      plan_flush_read(start + 4 * slot, 4 * slot + 3, 1);
      plan_flush_write(start + 4 * slot + 2, 4 * (48 + slot) + 3, 1, 8'($urandom));
      plan_read(start + 4 * slot + 3, 4 * (48 + slot) + 3, 1);
    end
    run_plan();
  endtask

  // Poison of a slot reaches the parity map entry through the flush read of word 3
  task automatic poison_cases();
    int at = cycle;
    progress("poison capture and clear");

    // an update raises the poison, a clean flush read of word 3 captures it
    for (int word = 0; word < 4; word++) plan_update(at + word, 12 + word, 1, random_data());
    plan_update(at + 4, 13, 1, random_data(), 2, 5, 70);
    plan_update(at + 7, 13, 0, random_data());
    for (int word = 0; word < 4; word++) begin
      plan_flush_read(at + 10 + 3 * word, 12 + word);
      plan_flush_write(at + 12 + 3 * word, 4 * 40 + word, word == 3, 8'hA5);
    end
    for (int word = 0; word < 4; word++) begin
      plan_read(at + 22 + word, 4 * 40 + word, 1);
      plan_read(at + 26 + word, 4 * 40 + word, 0);
    end

    // the capture cleared it
    plan_flush_read(at + 30, 15, 1);
    plan_flush_write(at + 32, 4 * 41 + 3, 1, 8'h5A);
    plan_read(at + 33, 4 * 41 + 3, 1);

    // a zero flush captures a poison raised by a flush read
    plan_update(at + 34, 20, 1, random_data(), 1, 64, 3);
    plan_flush_read(at + 37, 20);
    plan_flush_write(at + 39, 4 * 42);
    plan_flush_read(at + 40, 23, 1);
    plan_flush_write(at + 42, 4 * 42 + 3, 1, 8'h81);
    plan_read(at + 43, 4 * 42 + 3, 1);
    plan_read(at + 44, 4 * 42, 1);

    // the flush read of word 3 captures its own poison
    plan_update(at + 45, 27, 1, random_data(), 3, 10, 11);
    plan_flush_read(at + 48, 27);
    plan_flush_write(at + 50, 4 * 43 + 3, 1, 8'h3C);
    plan_read(at + 51, 4 * 43 + 3, 1);

    // a poisoned slot leaves the others clean, and stays set into the reset
    plan_update(at + 52, 28, 1, random_data(), 0, 0, 1);
    plan_update(at + 55, 28, 0, random_data());
    plan_flush_read(at + 58, 35, 1);
    plan_flush_write(at + 60, 4 * 44 + 3, 1, 8'hFF);
    plan_read(at + 61, 4 * 44 + 3, 1);
    run_plan();
  endtask

  // Drive random commands with no model, to leave the partition in a random state
  task automatic scramble(int count);
    progress($sformatf("random start state, %0d unchecked cycles", count));
    repeat (count) begin
      drive(random_command(cycle));
      rst_core_n = 1;
      @(posedge clk_core);
      #(period_ns * 0.25);
      cycle++;
    end
  endtask

  // Hold the core reset for its minimum length with commands driven into it
  // The last cycle drives a write and an update (kind 0), a rebuilt read and a
  // flush read (kind 1) or a flush write and an update (kind 2), all to the
  // rows and entries that the check after the reset reads back.
  task automatic core_reset(int last_kind);
    bank_command_t command;
    progress($sformatf("core reset for %0d cycles, last cycle kind %0d", RESET_CYCLES, last_kind));
    for (int index = 0; index < RESET_CYCLES; index++) begin
      int kind = index == RESET_CYCLES - 1 ? last_kind : index % 3;
      command = index < RESET_CYCLES - 5 ? random_command(cycle) : idle_command();
      command.wr_data = random_data();
      random_injection(command);
      command.inj_valid = 1;
      command.upd_bank = 3'(bank_id);
      command.upd_entry = 9;
      command.upd_first = 1'($urandom);
      command.fl_entry = 10;
      case (kind)
        0: begin
          command.wr_valid = 1;
          command.wr_bank = 3'(bank_id);
          command.wr_row = 5;
          command.wr_word = 1;
          command.wr_map_valid = 1;
          command.wr_map = 17'($urandom);
          command.upd_valid = 1;
        end
        1: begin
          command.rd_valid = 1;
          command.rd_mask = 8'(1 << bank_id);
          command.rd_row = 5;
          command.rd_word = 0;
          command.rd_rebuild = 1;
          command.fl_valid = 1;
        end
        default: begin
          command.fw_valid = 1;
          command.fw_row = 6;
          command.fw_word = 2;
          command.fw_map_valid = 1;
          command.upd_valid = 1;
        end
      endcase
      run_cycle(command, 1);
    end
    flush_pending = 0;
    map_armed = 0;
  endtask

  // Access every resource in the first cycle after the reset, then read it back
  task automatic first_access();
    int at = cycle;
    int word = 4 * (8 + $urandom_range(3)) + $urandom_range(3);
    int entry = 4 * $urandom_range(SLOTS - 1) + $urandom_range(2);
    progress("access in the first cycle after the reset");
    plan_beat(at, word, entry, 1, random_data());
    plan_read(at + 1, word);
    plan_flush_read(at + 1, entry);
    plan_flush_write(at + 3, 4 * 12 + 2);
    plan_read(at + 4, 4 * 12 + 2);
    run_plan();
  endtask

  // Reset in mid-traffic, then read back what the commands in reset aimed at
  task automatic reset_mid_run(int last_kind);
    int at;
    core_reset(last_kind);

    at = cycle;
    plan_read(at, 4 * 5 + 1);
    for (int word = 0; word < 4; word++) plan_read(at + 1 + word, 4 * 5 + word, 1);
    plan_read(at + 5, 4 * 6 + 2);
    for (int word = 0; word < 4; word++) plan_read(at + 6 + word, 4 * 6 + word, 1);
    plan_flush_read(at, 9);
    plan_flush_write(at + 10, 4 * 7);
    plan_read(at + 11, 4 * 7);
    plan_flush_read(at + 11, 10);
    plan_flush_write(at + 13, 4 * 7 + 1);
    plan_read(at + 14, 4 * 7 + 1);
    plan_update(at + 14, 9, 0, random_data());
    plan_flush_read(at + 17, 9);
    plan_flush_write(at + 19, 4 * 7 + 2);
    plan_read(at + 20, 4 * 7 + 2);
    run_plan();
  endtask

  // Reset in mid-traffic again and again, each followed by an access in its first cycle
  task automatic reset_runs();
    for (int round = 0; round < 9; round++) begin
      run_random(150 + $urandom_range(100));
      if (round % 3 == 2) begin
        core_reset(round % 3);
        first_access();
      end else begin
        reset_mid_run(round % 3);
      end
    end
    run_random(200);
  endtask

  // Poison set before the reset is gone after it
  // Poison every slot, so that the reset must clear each flag
  task automatic poison_every_slot();
    int at = cycle;
    progress("poison every slot ahead of the reset");
    for (int slot = 0; slot < SLOTS; slot++) begin
      plan_update(at + 2 * slot, 4 * slot, 1, random_data(), slot % 4, slot % 64, 64 + slot % 8);
      plan_update(at + 2 * slot + 5, 4 * slot, 0, random_data());
    end
    run_plan();
  endtask

  task automatic poison_after_reset();
    int at = cycle;
    progress("poison cleared by the reset, every slot");
    for (int slot = 0; slot < SLOTS; slot++) begin
      plan_flush_read(at + 4 * slot, 4 * slot + 3, 1);
      plan_flush_write(at + 4 * slot + 2, 4 * (45 + slot % 3) + 3, 1, 8'(slot));
      plan_read(at + 4 * slot + 3, 4 * (45 + slot % 3) + 3, 1);
    end
    run_plan();
  endtask

  // Double errors of every data bit with each check bit, and of every pair of
  // check bits, in every lane: each syndrome one bit away from a column
  function automatic void double_pattern(int index, output int lane, output int bit_a, output int bit_b);
    int pair;
    lane = index % 4;
    pair = index / 4;
    if (pair < 512) begin
      bit_a = pair / 8;
      bit_b = 64 + pair % 8;
    end else begin
      pair -= 512;
      bit_a = 64 + pair / 8;
      bit_b = 64 + pair % 8;
    end
  endfunction

  localparam int DOUBLE_PATTERNS = 4 * (512 + 64);

  task automatic memory_double_sweep();
    int start = cycle;
    int lane;
    int bit_a;
    int bit_b;
    int count = 0;
    progress("memory double errors, each data bit with each check bit");
    for (int index = 0; index < DOUBLE_PATTERNS; index++) begin
      double_pattern(index, lane, bit_a, bit_b);
      if (bit_a >= bit_b) continue;
      plan_write(start + 2 * count, count % WORDS, random_data(), lane, bit_a, bit_b);
      plan_read(start + 2 * count + 1, count % WORDS);
      count++;
    end
    run_plan();
  endtask

  task automatic accumulator_double_sweep();
    int start = cycle;
    int lane;
    int bit_a;
    int bit_b;
    int count = 0;
    int at;
    progress("accumulator double errors, each data bit with each check bit");
    for (int index = 0; index < DOUBLE_PATTERNS; index++) begin
      double_pattern(index, lane, bit_a, bit_b);
      if (bit_a >= bit_b) continue;
      at = start + 4 * count;
      plan_update(at, count % ENTRIES, 1, random_data(), lane, bit_a, bit_b);
      plan_flush_read(at + 3, count % ENTRIES);
      plan_flush_write(at + 5, 128 + count % 64);
      plan_read(at + 6, 128 + count % 64);
      count++;
    end
    run_plan();
  endtask

  // Workload at the rates of one partition
  // The port takes 200GbE in 65-byte packets: 200e9 / (85 * 8) packets a
  // second of three 32-byte beats each, 882 beats a kcycle at 1 GHz. Every
  // beat is one data write on the shared bus and one update of its stripe's
  // parity bank. Data and parity rotate over eight banks, so one partition
  // takes 110 data writes and 110 updates a kcycle. A page holds three beats,
  // so it starts words 0 to 2 and word 3 is flushed as zero. A stripe carries
  // 2.65 pages on average (1 to 4 here), as in the top's 20-subport workload,
  // so a partition flushes 294 / 2.65 / 8 = 14 stripes a kcycle: 55 flush
  // reads (14 zero), 55 flush writes and 14 parity map writes, against 37
  // data map writes. The egress reads as fast as the port writes, one word in
  // eight on this partition (110 a kcycle), and one read in eight of them is
  // rebuilt, as it would be for the pages of one failed bank.
  localparam int BUS_BEATS_PER_KCYCLE = 882;

  typedef struct {
    int slot;
    int row;
    int pages;
    int beat;
    int flush_word;
  } stripe_t;

  int workload_writes = 0;
  int workload_updates = 0;
  int workload_reads = 0;

  function automatic int stripe_pages();
    int pick = $urandom_range(99);
    if (pick < 20) return 1;
    if (pick < 45) return 2;
    if (pick < 70) return 3;
    return 4;
  endfunction

  task automatic run_workload(int count);
    bank_command_t command;
    stripe_t parity;
    stripe_t flushing[$];
    int next_slot = 0;
    int next_row = 0;
    int page_row = 0;
    int page_beat = 0;
    int beat_credit = 0;
    int read_credit = 0;
    int bus_reads = 0;
    int own_reads = 0;
    int beat_choice = 0;
    int start;
    bit memory_busy;
    bit rebuild_cycle;
    bit flush_loaded = 0;
    int flush_row = 0;
    int flush_word = 0;
    bit flush_last = 0;

    progress($sformatf("workload, %0d beats a kcycle on the bus, %0d cycles", BUS_BEATS_PER_KCYCLE, count));
    parity = '{slot: 0, row: 0, pages: stripe_pages(), beat: 0, flush_word: 0};
    next_slot = 1;
    next_row = 1;
    page_row = next_row++;
    start = cycle;
    $display("FIGURE workload_start_ns %0d", int'($realtime));

    repeat (count) begin
      command = idle_command();
      command.wr_data = random_data();
      command.wr_map = 17'($urandom);
      command.fw_members = 8'($urandom);
      memory_busy = 0;
      rebuild_cycle = 0;

      // read word on the egress bus, one in eight to this partition
      read_credit += BUS_BEATS_PER_KCYCLE;
      if (read_credit >= 1000) begin
        read_credit -= 1000;
        command.rd_valid = 1;
        command.rd_row = 6'($urandom);
        command.rd_word = 2'($urandom);
        if (bus_reads % 8 == bank_id) begin
          own_reads++;
          if (own_reads % 8 == 0) begin
            command.rd_rebuild = 1;
            command.rd_mask = 8'hFF & ~8'(1 << ((bank_id + 1 + $urandom_range(6)) % 8));
            rebuild_cycle = 1;
          end else begin
            command.rd_mask = 8'(1 << bank_id);
          end
          memory_busy = 1;
          workload_reads++;
        end else begin
          command.rd_mask = 8'(1 << (bus_reads % 8));
        end
        bus_reads++;
      end

      // flush write of the loaded word
      if (!rebuild_cycle && !memory_busy && flush_loaded && cycle >= flush_read_cycle + 2) begin
        command.fw_valid = 1;
        command.fw_row = 6'(flush_row);
        command.fw_word = 2'(flush_word);
        command.fw_map_valid = flush_last;
        flush_loaded = 0;
        flush_pending = 0;
        memory_busy = 1;
      end

      // beat on the write bus: its data bank and its parity bank
      beat_credit += BUS_BEATS_PER_KCYCLE;
      if (!rebuild_cycle && beat_credit >= 1000) begin
        int kind = beat_choice % 8;
        if (kind == 0) begin
          // a beat of this partition's open stripe
          command.wr_valid = 1;
          command.wr_bank = 3'(other_bank());
          command.wr_row = 6'($urandom);
          command.wr_word = 2'(parity.beat % 3);
          command.upd_valid = 1;
          command.upd_bank = 3'(bank_id);
          command.upd_entry = ACC_ENTRY_BITS'(4 * parity.slot + parity.beat % 3);
          command.upd_first = parity.beat < 3;
          parity.beat++;
          workload_updates++;
          if (parity.beat == 3 * parity.pages) begin
            flushing.push_back(parity);
            parity = '{slot: next_slot, row: next_row, pages: stripe_pages(), beat: 0, flush_word: 0};
            next_slot = (next_slot + 1) % SLOTS;
            next_row = (next_row + 1) % ROWS;
          end
        end else if (kind == 1) begin
          // a beat of a data page in this partition, when its memory is free
          if (!memory_busy) begin
            command.wr_valid = 1;
            command.wr_bank = 3'(bank_id);
            command.wr_row = 6'(page_row);
            command.wr_word = 2'(page_beat);
            command.wr_map_valid = page_beat == 2;
            command.wr_map[1:0] = 2'd2;
            command.upd_valid = 1;
            command.upd_bank = 3'(other_bank());
            command.upd_first = 1'($urandom);
            command.upd_entry = random_entry();
            memory_busy = 1;
            workload_writes++;
            page_beat++;
            if (page_beat == 3) begin
              page_beat = 0;
              page_row = next_row;
              next_row = (next_row + 1) % ROWS;
            end
          end
        end else begin
          command.wr_valid = 1;
          command.wr_bank = 3'(other_bank());
          command.wr_row = 6'($urandom);
          command.wr_word = 2'($urandom);
          command.wr_map_valid = $urandom_range(2) == 0;
          command.upd_valid = 1;
          command.upd_bank = 3'(other_bank());
          command.upd_first = 1'($urandom);
          command.upd_entry = random_entry();
        end
        if (command.wr_valid) begin
          beat_credit -= 1000;
          beat_choice++;
        end
      end

      // flush read of the oldest closed stripe, when the accumulator port is free
      if (!rebuild_cycle && !command.upd_valid | command.upd_bank != 3'(bank_id)) begin
        if (flushing.size() > 0 && !flush_loaded && !(command.fw_valid)) begin
          command.fl_valid = 1;
          command.fl_entry = ACC_ENTRY_BITS'(4 * flushing[0].slot + flushing[0].flush_word);
          command.fl_zero = flushing[0].flush_word == 3;
          flush_row = flushing[0].row;
          flush_word = flushing[0].flush_word;
          flush_last = flushing[0].flush_word == 3;
          flush_loaded = 1;
          flush_pending = 1;
          flush_read_cycle = cycle;
          flushing[0].flush_word++;
          if (flushing[0].flush_word == 4) void'(flushing.pop_front());
        end
      end

      run_cycle(command, 0);
    end

    $display("FIGURE workload_end_ns %0d", int'($realtime));
    $display("FIGURE cycles %0d", cycle - start);
    $display("FIGURE write_beats_per_kcycle %0d", workload_writes * 1000 / (cycle - start));
    progress($sformatf("workload: %0d data writes, %0d updates, %0d reads of this partition in %0d cycles",
                       workload_writes, workload_updates, workload_reads, cycle - start));
  endtask

  // Clock and watchdog
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #(time_limit_ns);
    $display("ERROR watchdog: test still running at %.1f ns", $realtime);
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", random_cycles));
    void'($value$plusargs("workload_cycles=%d", workload_cycles));
    void'($urandom(seed));
    bank_id = test_name == "errors" ? 6 : (3 * seed + 2) % 8;
    void'($value$plusargs("bank=%d", bank_id));
    cmd_bank_id = 3'(bank_id);
    model = new(bank_id);
    progress($sformatf("test %s, seed %0d, bank %0d, clk_core %.3f ns", test_name, seed, bank_id, period_ns));

    // Reset from a random state, judging outputs only once the reset has acted
    drive(idle_command());
    rst_core_n = 1;
    scramble(40);
    check_from = cycle + 2;
    core_reset(0);
    first_access();
    fill();

    case (test_name)
      "workload": begin
        run_workload(workload_cycles);
      end
      "reset": begin
        reset_runs();
      end
      "random": begin
        run_random(random_cycles / 2);
        reset_mid_run(seed % 3);
        run_random(random_cycles / 2);
      end
      "errors": begin
        memory_errors();
        memory_double_sweep();
        accumulator_errors();
        accumulator_double_sweep();
        refill();
        poison_cases();
        poison_every_slot();
        reset_mid_run(0);
        poison_after_reset();
        refill();
        run_random(500);
      end
      default: model.error($sformatf("unknown test %s", test_name));
    endcase
    drain();

    if (model.expected.size() != 0) model.error($sformatf("%0d expected returns never compared", model.expected.size()));
    progress(model.summary());
    progress($sformatf("%0d cycles compared, %0d errors", model.compared, model.errors));
    if (model.errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", model.errors);
    $finish;
  end

endmodule
