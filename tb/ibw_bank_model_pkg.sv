// Reference model of the bank partition
package ibw_bank_model_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  import ibw_pkg::*;
  import ibw_secded_pkg::*;

  localparam int ROWS = 64;
  localparam int WORDS = 4 * ROWS;
  localparam int ENTRIES = ACC_ENTRIES;
  localparam int SLOTS = OPEN_STRIPES;

  // Inputs of one cycle, as registered at E0
  typedef struct {
    logic         rd_valid;
    logic [7:0]   rd_mask;
    logic [5:0]   rd_row;
    logic [1:0]   rd_word;
    logic         rd_rebuild;
    logic         wr_valid;
    logic [2:0]   wr_bank;
    logic [5:0]   wr_row;
    logic [1:0]   wr_word;
    logic [287:0] wr_data;
    logic         wr_map_valid;
    logic [16:0]  wr_map;
    logic         upd_valid;
    logic [2:0]   upd_bank;
    logic [ACC_ENTRY_BITS-1:0] upd_entry;
    logic         upd_first;
    logic         fl_valid;
    logic [ACC_ENTRY_BITS-1:0] fl_entry;
    logic         fl_zero;
    logic         fw_valid;
    logic [5:0]   fw_row;
    logic [1:0]   fw_word;
    logic         fw_map_valid;
    logic [7:0]   fw_members;
    logic         inj_valid;
    logic         inj_acc;
    logic [1:0]   inj_lane;
    logic [6:0]   inj_bit_a;
    logic         inj_en_a;
    logic [6:0]   inj_bit_b;
    logic         inj_en_b;
  } bank_command_t;

  // Registered outputs after one edge
  typedef struct {
    logic [287:0] data;
    logic         corrected;
    logic         uncorrectable;
    logic         acc_corrected;
    logic         acc_uncorrectable;
  } bank_return_t;

  function automatic bank_command_t idle_command();
    bank_command_t command;
    command = '{default: '0};
    return command;
  endfunction

  function automatic bank_return_t zero_return();
    bank_return_t result;
    result = '{default: '0};
    return result;
  endfunction

  class ibw_bank_model;
    int bank_id;
    int errors;
    int print_limit = 30;
    logic [7:0] columns[64];

    logic [287:0] memory[WORDS];
    logic [27:0] stripe_map[ROWS];
    logic [287:0] accumulator[ENTRIES];
    bit poisoned[SLOTS];
    bit captured;
    logic [287:0] flush_word;
    bank_return_t expected[int];
    bit data_unknown[int];
    bit in_reset;

    // updates of the last cycles, to undo those that a reset cuts
    int undo_entry[int];
    logic [287:0] undo_value[int];

    // event counts
    int compared;
    int reads;
    int rebuilt_reads;
    int zeroed_reads;
    int corrected_reads;
    int uncorrectable_reads;
    int poisoned_reads;
    int writes;
    int injected_writes;
    int map_writes;
    int updates;
    int first_updates;
    int injected_updates;
    int flush_reads;
    int zero_flushes;
    int flush_writes;
    int parity_maps;
    int poisoned_maps;
    int acc_corrected;
    int acc_uncorrectable;
    int dropped;
    int resets;

    function new(int id);
      bank_id = id;
      errors = 0;
      compared = 0;
      reads = 0;
      rebuilt_reads = 0;
      zeroed_reads = 0;
      corrected_reads = 0;
      uncorrectable_reads = 0;
      poisoned_reads = 0;
      writes = 0;
      injected_writes = 0;
      map_writes = 0;
      updates = 0;
      first_updates = 0;
      injected_updates = 0;
      flush_reads = 0;
      zero_flushes = 0;
      flush_writes = 0;
      parity_maps = 0;
      poisoned_maps = 0;
      acc_corrected = 0;
      acc_uncorrectable = 0;
      dropped = 0;
      resets = 0;
      in_reset = 0;
      captured = 0;
      flush_word = '0;
      foreach (poisoned[slot]) poisoned[slot] = 0;
      for (int index = 0; index < 64; index++) columns[index] = data_column(index);
    endfunction

    function void error(string text);
      errors++;
      if (errors <= print_limit) $display("ERROR %.1f ns: %s", $realtime, text);
      if (errors == print_limit) $display("ERROR further errors not printed");
    endfunction

    // Code helpers

    function logic [7:0] lane_check(logic [63:0] data);
      logic [7:0] check;
      check = '0;
      for (int index = 0; index < 64; index++) begin
        if (data[index]) check = check ^ columns[index];
      end
      return check;
    endfunction

    function logic [287:0] encode(logic [255:0] data);
      logic [287:0] word;
      word = '0;
      word[255:0] = data;
      for (int lane = 0; lane < 4; lane++) word[256 + 8 * lane +: 8] = lane_check(data[64 * lane +: 64]);
      return word;
    endfunction

    function logic [287:0] random_codeword();
      logic [255:0] data;
      for (int part = 0; part < 8; part++) data[32 * part +: 32] = $urandom;
      return encode(data);
    endfunction

    // Mask of one codeword bit, numbered as ERR_INJECT numbers it
    function logic [287:0] lane_bit(int lane, int position);
      logic [287:0] mask;
      mask = '0;
      if (position < 64) mask[64 * lane + position] = 1'b1;
      else mask[256 + 8 * lane + position - 64] = 1'b1;
      return mask;
    endfunction

    function logic [287:0] injection(bank_command_t command);
      logic [287:0] mask;
      mask = '0;
      if (command.inj_en_a) mask = mask ^ lane_bit(int'(command.inj_lane), int'(command.inj_bit_a));
      if (command.inj_en_b) mask = mask ^ lane_bit(int'(command.inj_lane), int'(command.inj_bit_b));
      return mask;
    endfunction

    // Correct each lane that points at one bit
    function void decode(input logic [287:0] word, output logic [287:0] fixed, output bit corrected,
                         output bit uncorrectable);
      logic [7:0] syndrome;
      int position;
      fixed = word;
      corrected = 0;
      uncorrectable = 0;
      for (int lane = 0; lane < 4; lane++) begin
        syndrome = word[256 + 8 * lane +: 8] ^ lane_check(word[64 * lane +: 64]);
        position = -1;
        for (int index = 0; index < 64; index++) begin
          if (columns[index] == syndrome) position = index;
        end
        for (int index = 0; index < 8; index++) begin
          if (syndrome == 8'(1 << index)) position = 64 + index;
        end
        if (syndrome == 8'h00) begin
        end else if (position < 0) begin
          uncorrectable = 1;
        end else begin
          fixed = fixed ^ lane_bit(lane, position);
          corrected = 1;
        end
      end
    endfunction

    // Apply the command registered at one edge
    function void step(int cycle, bank_command_t command);
      bank_return_t result;
      logic [287:0] value;
      logic [287:0] fixed;
      logic [27:0] entry;
      bit corrected;
      bit uncorrectable;
      int slot;
      bit read_hit;
      bit write_hit;
      bit update_hit;

      result = zero_return();
      in_reset = 0;
      if (undo_entry.exists(cycle - 3)) begin
        undo_entry.delete(cycle - 3);
        undo_value.delete(cycle - 3);
      end
      read_hit = command.rd_valid && command.rd_mask[bank_id];
      write_hit = command.wr_valid && command.wr_bank == 3'(bank_id);
      update_hit = command.upd_valid && command.upd_bank == 3'(bank_id);

      // Read, normal or rebuilt
      if (read_hit) begin
        entry = stripe_map[command.rd_row];
        reads++;
        if (command.rd_rebuild) rebuilt_reads++;
        if (command.rd_rebuild && command.rd_word > entry[3:2]) begin
          zeroed_reads++;
        end else begin
          decode(memory[{command.rd_row, command.rd_word}], fixed, corrected, uncorrectable);
          result.data = fixed;
          result.corrected = corrected;
          result.uncorrectable = uncorrectable | (command.rd_rebuild & entry[1] & entry[27]);
          if (corrected) corrected_reads++;
          if (uncorrectable) uncorrectable_reads++;
          if (command.rd_rebuild & entry[1] & entry[27]) poisoned_reads++;
        end
      end

      // Data write and its map entry
      if (write_hit) begin
        value = command.wr_data;
        if (command.inj_valid && !command.inj_acc) begin
          value = value ^ injection(command);
          injected_writes++;
        end
        memory[{command.wr_row, command.wr_word}] = value;
        writes++;
        if (command.wr_map_valid) begin
          stripe_map[command.wr_row] = {1'b0, 8'h00, command.wr_map, 1'b0, 1'b1};
          map_writes++;
        end
      end

      // Flush write, ahead of a flush read of this cycle
      if (command.fw_valid) begin
        memory[{command.fw_row, command.fw_word}] = flush_word;
        flush_writes++;
        if (command.fw_map_valid) begin
          stripe_map[command.fw_row] = {captured, command.fw_members, 8'h00, 2'b00, 5'd31, 2'd3, 1'b1, 1'b1};
          parity_maps++;
          if (captured) poisoned_maps++;
        end
      end

      // Update, bypass included, since commands apply in order
      if (update_hit) begin
        slot = int'(command.upd_entry) / 4;
        undo_entry[cycle] = int'(command.upd_entry);
        undo_value[cycle] = accumulator[command.upd_entry];
        updates++;
        if (command.upd_first) begin
          value = command.wr_data;
          first_updates++;
        end else begin
          decode(accumulator[command.upd_entry], fixed, corrected, uncorrectable);
          value = fixed ^ command.wr_data;
          result.acc_corrected = corrected;
          result.acc_uncorrectable = uncorrectable;
          if (uncorrectable) poisoned[slot] = 1;
        end
        if (command.inj_valid && command.inj_acc) begin
          value = value ^ injection(command);
          injected_updates++;
        end
        accumulator[command.upd_entry] = value;
      end

      // Flush read and the poison capture of word 3
      if (command.fl_valid) begin
        slot = int'(command.fl_entry) / 4;
        flush_reads++;
        if (command.fl_zero) begin
          flush_word = '0;
          zero_flushes++;
        end else begin
          decode(accumulator[command.fl_entry], fixed, corrected, uncorrectable);
          flush_word = fixed;
          result.acc_corrected = corrected;
          result.acc_uncorrectable = uncorrectable;
          if (uncorrectable) poisoned[slot] = 1;
        end
        if (command.fl_entry[1:0] == 2'd3) begin
          captured = poisoned[slot];
          poisoned[slot] = 0;
        end
      end

      if (result.acc_corrected) acc_corrected++;
      if (result.acc_uncorrectable) acc_uncorrectable++;
      if (result.data != '0 || result.corrected || result.uncorrectable || result.acc_corrected
          || result.acc_uncorrectable)
        expected[cycle + 2] = result;
    endfunction

    // Reset sampled at one edge drops its command and clears every register
    // At the first reset edge the updates of the two edges before it have not
    // reached the register file and are lost, and ret_data, which has no reset,
    // may still load the word of a read two edges before; its flags are cleared.
    function void reset_edge(int cycle, bank_command_t command);
      if (command.rd_valid | command.wr_valid | command.upd_valid | command.fl_valid | command.fw_valid) dropped++;
      if (!in_reset) begin
        resets++;
        for (int back = 1; back <= 2; back++) begin
          if (undo_entry.exists(cycle - back)) accumulator[undo_entry[cycle - back]] = undo_value[cycle - back];
        end
        data_unknown[cycle] = 1;
      end
      in_reset = 1;
      undo_entry.delete();
      undo_value.delete();
      if (expected.exists(cycle)) expected.delete(cycle);
      if (expected.exists(cycle + 1)) expected.delete(cycle + 1);
      foreach (poisoned[slot]) poisoned[slot] = 0;
      captured = 0;
    endfunction

    // Compare the outputs after one edge
    function void check(int cycle, logic [287:0] data, logic corrected, logic uncorrectable,
                        logic acc_corrected_out, logic acc_uncorrectable_out);
      bank_return_t want;
      want = expected.exists(cycle) ? expected[cycle] : zero_return();
      if (expected.exists(cycle)) expected.delete(cycle);
      compared++;
      if (data_unknown.exists(cycle)) data_unknown.delete(cycle);
      else if (data !== want.data)
        error($sformatf("cycle %0d: ret_data %h, expected %h (differs in %h)", cycle, data, want.data, data ^ want.data));
      if (corrected !== want.corrected)
        error($sformatf("cycle %0d: ret_corrected %b, expected %b", cycle, corrected, want.corrected));
      if (uncorrectable !== want.uncorrectable)
        error($sformatf("cycle %0d: ret_uncorrectable %b, expected %b", cycle, uncorrectable, want.uncorrectable));
      if (acc_corrected_out !== want.acc_corrected)
        error($sformatf("cycle %0d: ret_acc_corrected %b, expected %b", cycle, acc_corrected_out, want.acc_corrected));
      if (acc_uncorrectable_out !== want.acc_uncorrectable)
        error($sformatf("cycle %0d: ret_acc_uncorrectable %b, expected %b", cycle, acc_uncorrectable_out,
                        want.acc_uncorrectable));
    endfunction

    function string summary();
      string text;
      text = $sformatf("%0d reads (%0d rebuilt, %0d zeroed, %0d corrected, %0d uncorrectable, %0d poisoned), ",
                       reads, rebuilt_reads, zeroed_reads, corrected_reads, uncorrectable_reads, poisoned_reads);
      text = {text, $sformatf("%0d writes (%0d injected, %0d map entries), %0d updates (%0d first, %0d injected), ",
                              writes, injected_writes, map_writes, updates, first_updates, injected_updates)};
      text = {text, $sformatf("%0d flush reads (%0d zero), %0d flush writes (%0d parity maps, %0d poisoned), ",
                              flush_reads, zero_flushes, flush_writes, parity_maps, poisoned_maps)};
      text = {text, $sformatf("accumulator %0d corrected and %0d uncorrectable, %0d commands dropped in %0d resets",
                              acc_corrected, acc_uncorrectable, dropped, resets)};
      return text;
    endfunction
  endclass

endpackage
