// Read path
module ibw_read (
  input  logic                  clk_core,
  input  logic                  rst,
  input  logic                  rst_force_n,
  input  logic                  scan_en,

  input  logic                  rd_req_valid,
  output logic                  rd_req_ready,
  input  logic [2:0]            rd_req_bank,
  input  logic [5:0]            rd_req_row,
  input  logic [1:0]            rd_req_beats,
  input  logic [1:0]            rd_req_op,

  output logic                  rd_data_valid,
  output logic [255:0]          rd_data,
  output logic                  rd_data_last,
  output logic                  rd_data_err,
  output logic                  rd_data_rebuilt,

  input  logic                  fail_valid,
  input  logic [2:0]            fail_bank,

  output logic [5:0]            rt_row,
  input  logic [7:0]            rt_members,
  output logic                  rt_release,

  output logic                  rq_valid,
  output logic [7:0]            rq_mask,
  output logic [5:0]            rq_row,
  output logic [1:0]            rq_word,
  output logic                  rq_rebuild,
  input  logic [7:0]            rq_hold,

  output logic [7:0]            rd_banks,

  output logic                  rel_valid,
  output logic [5:0]            rel_row,

  input  logic [7:0][287:0]     ret_data,
  input  logic [7:0]            ret_corrected,
  input  logic [7:0]            ret_uncorrectable,

  output logic                  ev_rd_corrected,
  output logic                  ev_rd_uncorrectable,
  output logic                  ev_rebuilt
);

  typedef struct packed {
    logic [2:0] bank;
    logic [5:0] row;
    logic [1:0] beats;
    logic       read;
    logic       release_row;
    logic       rebuild;
    logic [7:0] mask;
  } request_t;

  localparam int QUEUE_DEPTH = 4;

  // Register the failed-bank mark near its use. The extra cycle cannot be seen
  // at the ports, because the acknowledgement takes longer to reach st_data.
  logic       failed_q;
  logic [2:0] failed_bank_q;
  logic [7:0] survivors_q;

  always_ff @(posedge clk_core) begin
    if (rst) begin
      failed_q <= 1'b0;
      failed_bank_q <= 3'd0;
      survivors_q <= 8'hFF;
    end
    else begin
      failed_q <= fail_valid;
      failed_bank_q <= fail_bank;
      survivors_q <= ~(8'd1 << fail_bank);
    end
  end

  // Request input register
  logic       in_valid;
  logic [2:0] in_bank;
  logic [7:0] in_onehot;
  logic [5:0] in_row;
  logic [1:0] in_beats;
  logic       in_read;
  logic       in_release;
  logic       in_rebuild;
  logic       ready_q;

  // Take a request
  always_ff @(posedge clk_core) begin
    if (rst)
      in_valid <= 1'b0;
    else
      in_valid <= rd_req_valid & ready_q;
  end

  // Decide the rebuild as the request enters. The fields load every cycle,
  // because the register always empties at the next edge.
  always_ff @(posedge clk_core) begin
    in_bank <= rd_req_bank;
    in_onehot <= 8'd1 << rd_req_bank;
    in_row <= rd_req_row;
    in_beats <= rd_req_beats;
    in_read <= ~rd_req_op[1];
    in_release <= rd_req_op[1] | rd_req_op[0];
    in_rebuild <= ~rd_req_op[1] & failed_q & (rd_req_bank == failed_bank_q);
  end

  // Take the members of the row for a rebuild
  request_t decoded;

  assign rt_row = in_row;
  assign rt_release = in_valid & in_release;

  always_comb begin
    decoded.bank = in_bank;
    decoded.row = in_row;
    decoded.beats = in_beats;
    decoded.read = in_read;
    decoded.release_row = in_release;
    decoded.rebuild = in_rebuild;
    if (in_rebuild)
      decoded.mask = rt_members & survivors_q;
    else
      decoded.mask = in_onehot;
  end

  // Request queue
  request_t   queue [QUEUE_DEPTH];
  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic [2:0] queue_count;
  logic [2:0] queue_count_next;
  logic       queue_empty;

  assign queue_empty = (queue_count == 3'd0);

  // Select the next page
  request_t head;
  logic     head_valid;
  logic     head_held;
  logic     continuing;
  logic     start;
  logic     take_queue;
  logic     take_input;
  logic     push;
  logic     issue_last;

  // Check every entry against the held banks ahead of the selection. A rebuild
  // waits for any held bank, because it stalls every flush while it runs, and
  // so the row table lookup stays out of the issue decision.
  logic [QUEUE_DEPTH-1:0] entry_held;
  logic                   decoded_held;
  logic                   any_held;

  assign any_held = |rq_hold;

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_held
    assign entry_held[i] = queue[i].read & (queue[i].rebuild ? any_held : |(queue[i].mask & rq_hold));
  end

  assign decoded_held = in_read & (in_rebuild ? any_held : |(in_onehot & rq_hold));

  assign head = queue_empty ? decoded : queue[read_pointer];
  assign head_valid = ~queue_empty | in_valid;
  assign head_held = queue_empty ? decoded_held : entry_held[read_pointer];
  assign continuing = rq_valid & ~issue_last;
  assign start = ~continuing & head_valid & ~head_held;
  assign take_queue = start & ~queue_empty;
  assign take_input = start & queue_empty;
  assign push = in_valid & ~take_input;

  always_comb begin
    queue_count_next = queue_count;
    if (push & ~take_queue)
      queue_count_next = queue_count + 3'd1;
    else if (take_queue & ~push)
      queue_count_next = queue_count - 3'd1;
  end

  // Write every decoded request, so that the write does not wait for the issue decision
  always_ff @(posedge clk_core) begin
    if (in_valid)
      queue[write_pointer] <= decoded;
  end

  always_ff @(posedge clk_core) begin
    if (rst) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      queue_count <= 3'd0;
    end
    else begin
      if (push)
        write_pointer <= write_pointer + 2'd1;
      if (take_queue)
        read_pointer <= read_pointer + 2'd1;
      queue_count <= queue_count_next;
    end
  end

  // Accept while fewer than four requests wait, the input register included
  logic accept;
  logic ready_next;

  assign accept = rd_req_valid & ready_q;
  assign ready_next = (queue_count_next < 3'd3) | ((queue_count_next == 3'd3) & ~accept);

  always_ff @(posedge clk_core) begin
    if (rst)
      ready_q <= 1'b0;
    else
      ready_q <= ready_next;
  end

  // Force ready low as soon as the reset pin asserts, ahead of the synchronized reset
  assign rd_req_ready = ready_q & rst_force_n;

  // Issue one word a cycle
  logic [1:0] issue_beats;
  logic       issue_release;
  logic [2:0] issue_bank;
  logic [1:0] word_next;

  assign word_next = rq_word + 2'd1;

  always_ff @(posedge clk_core) begin
    if (rst) begin
      rq_valid <= 1'b0;
      rel_valid <= 1'b0;
    end
    else if (continuing) begin
      rq_valid <= 1'b1;
      rel_valid <= issue_release & (word_next == issue_beats);
    end
    else if (start) begin
      rq_valid <= head.read;
      rel_valid <= head.release_row & (~head.read | (head.beats == 2'd0));
    end
    else begin
      rq_valid <= 1'b0;
      rel_valid <= 1'b0;
    end
  end

  // Reset the fields that leave the unit, so that no unknown reaches the bank choice
  always_ff @(posedge clk_core) begin
    if (rst) begin
      rq_mask <= 8'd0;
      rq_row <= 6'd0;
      rq_word <= 2'd0;
      rq_rebuild <= 1'b0;
      issue_bank <= 3'd0;
    end
    else if (continuing) begin
      rq_word <= word_next;
    end
    else if (start) begin
      rq_mask <= head.mask;
      rq_row <= head.row;
      rq_word <= 2'd0;
      rq_rebuild <= head.rebuild;
      issue_bank <= head.bank;
    end
  end

  always_ff @(posedge clk_core) begin
    if (continuing) begin
      issue_last <= (word_next == issue_beats);
    end
    else if (start) begin
      issue_last <= (head.beats == 2'd0);
      issue_beats <= head.beats;
      issue_release <= head.release_row;
    end
  end

  assign rel_row = rq_row;

  // Show the banks of every read accepted, waiting or in progress. The mask
  // is a cycle late, so that the long wire to the allocator starts at a
  // register, and it takes the request at the pin to make up for that.
  logic [QUEUE_DEPTH-1:0] entry_live;
  logic [7:0]             banks_next;

  always_ff @(posedge clk_core) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (rst)
        entry_live[i] <= 1'b0;
      else if (push && write_pointer == 2'(i))
        entry_live[i] <= 1'b1;
      else if (take_queue && read_pointer == 2'(i))
        entry_live[i] <= 1'b0;
    end
  end

  always_comb begin
    banks_next = (accept && !rd_req_op[1]) ? (8'd1 << rd_req_bank) : 8'd0;
    if (in_valid && in_read)
      banks_next = banks_next | in_onehot;
    for (int i = 0; i < QUEUE_DEPTH; i++)
      if (entry_live[i] && queue[i].read)
        banks_next = banks_next | (8'd1 << queue[i].bank);
    if (continuing)
      banks_next = banks_next | (8'd1 << issue_bank);
  end

  always_ff @(posedge clk_core) begin
    if (rst)
      rd_banks <= 8'd0;
    else
      rd_banks <= banks_next;
  end

  // Track each issued word to its return
  logic [5:2] track_valid;
  logic [5:2] track_last;
  logic [5:2] track_rebuilt;

  always_ff @(posedge clk_core) begin
    if (rst)
      track_valid <= '0;
    else
      track_valid <= {track_valid[4:2], rq_valid};
  end

  always_ff @(posedge clk_core) begin
    track_last <= {track_last[4:2], issue_last};
    track_rebuilt <= {track_rebuilt[4:2], rq_rebuild};
  end

  // Gate the wide stages on their valid
  logic clk_xor;
  logic clk_wire;
  logic clk_decode;
  logic clk_out;
  logic xor_valid;
  logic wire_valid;
  logic decode_valid;
  logic out_valid;

  ibw_clock_gate u_gate_xor (
    .clk         (clk_core),
    .enable      (track_valid[5]),
    .test_enable (scan_en),
    .gated_clk   (clk_xor)
  );

  ibw_clock_gate u_gate_wire (
    .clk         (clk_core),
    .enable      (xor_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_wire)
  );

  ibw_clock_gate u_gate_decode (
    .clk         (clk_core),
    .enable      (wire_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_decode)
  );

  ibw_clock_gate u_gate_out (
    .clk         (clk_core),
    .enable      (decode_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_out)
  );

  // XOR each pair of facing returns
  // Partitions b and b+4 face each other across the spine, and each pair has
  // its own register beside them, so that no return crosses more than half
  // the spine before the wire stage.
  logic [287:0]      pair_data [4];
  logic [3:0]        pair_corrected;
  logic [3:0]        pair_uncorrectable;
  logic              xor_last;
  logic              xor_rebuilt;

  always_ff @(posedge clk_core) begin
    if (rst)
      xor_valid <= 1'b0;
    else
      xor_valid <= track_valid[5];
  end

  always_ff @(posedge clk_xor) begin
    for (int p = 0; p < 4; p++) begin
      pair_data[p] <= ret_data[p] ^ ret_data[p + 4];
      pair_corrected[p] <= ret_corrected[p] | ret_corrected[p + 4];
      pair_uncorrectable[p] <= ret_uncorrectable[p] | ret_uncorrectable[p + 4];
    end
    xor_last <= track_last[5];
    xor_rebuilt <= track_rebuilt[5];
  end

  // XOR the four pairs on the way across the spine
  logic [287:0] wire_data;
  logic         wire_last;
  logic         wire_rebuilt;
  logic         wire_corrected;
  logic         wire_uncorrectable;

  always_ff @(posedge clk_core) begin
    if (rst)
      wire_valid <= 1'b0;
    else
      wire_valid <= xor_valid;
  end

  always_ff @(posedge clk_wire) begin
    wire_data <= pair_data[0] ^ pair_data[1] ^ pair_data[2] ^ pair_data[3];
    wire_last <= xor_last;
    wire_rebuilt <= xor_rebuilt;
    wire_corrected <= |pair_corrected;
    wire_uncorrectable <= |pair_uncorrectable;
  end

  // Compute the syndromes of the four lanes
  logic [31:0] syndrome;

  for (genvar l = 0; l < 4; l++) begin : g_syndrome
    /* verilator lint_off UNUSEDSIGNAL */
    logic [71:0] lane;
    /* verilator lint_on UNUSEDSIGNAL */

    ibw_secded_enc u_enc (
      .data (wire_data[64*l +: 64]),
      .lane (lane)
    );

    assign syndrome[8*l +: 8] = lane[71:64] ^ wire_data[256 + 8*l +: 8];
  end

  // Register the word with its syndromes
  logic [255:0] decode_data;
  logic [31:0]  decode_syndrome;
  logic         decode_last;
  logic         decode_rebuilt;
  logic         decode_corrected;
  logic         decode_uncorrectable;

  always_ff @(posedge clk_core) begin
    if (rst)
      decode_valid <= 1'b0;
    else
      decode_valid <= wire_valid;
  end

  always_ff @(posedge clk_decode) begin
    decode_data <= wire_data[255:0];
    decode_syndrome <= syndrome;
    decode_last <= wire_last;
    decode_rebuilt <= wire_rebuilt;
    decode_corrected <= wire_corrected;
    decode_uncorrectable <= wire_uncorrectable;
  end

  // Locate the flipped bit from the syndrome alone, which the linear code allows
  logic [255:0] flip;
  logic [3:0]   lane_corrected;
  logic [3:0]   lane_uncorrectable;

  for (genvar l = 0; l < 4; l++) begin : g_correct
    /* verilator lint_off UNUSEDSIGNAL */
    logic [71:0] error;
    /* verilator lint_on UNUSEDSIGNAL */

    ibw_secded_dec u_dec (
      .lane           ({decode_syndrome[8*l +: 8], 64'd0}),
      .corrected_lane (error),
      .corrected      (lane_corrected[l]),
      .uncorrectable  (lane_uncorrectable[l])
    );

    assign flip[64*l +: 64] = error[63:0];
  end

  // Merge the flags, taking the decoder's only for a rebuilt word
  logic word_err;
  logic word_corrected;

  assign word_err = decode_uncorrectable | (decode_rebuilt & (|lane_uncorrectable));
  assign word_corrected = ~word_err & (decode_corrected | (decode_rebuilt & (|lane_corrected)));

  // Output registers at the pins
  logic out_corrected;

  always_ff @(posedge clk_core) begin
    if (rst)
      out_valid <= 1'b0;
    else
      out_valid <= decode_valid;
  end

  always_ff @(posedge clk_out) begin
    rd_data <= decode_data ^ flip;
  end

  // Keep the flag outputs known from reset on, outside the gated clock
  always_ff @(posedge clk_core) begin
    if (rst) begin
      rd_data_last <= 1'b0;
      rd_data_err <= 1'b0;
      rd_data_rebuilt <= 1'b0;
      out_corrected <= 1'b0;
    end
    else if (decode_valid) begin
      rd_data_last <= decode_last;
      rd_data_err <= word_err;
      rd_data_rebuilt <= decode_rebuilt;
      out_corrected <= word_corrected;
    end
  end

  // Hold valid low from the reset pin as for the request ready
  assign rd_data_valid = out_valid & rst_force_n;

  // Count events from the output registers
  always_ff @(posedge clk_core) begin
    if (rst) begin
      ev_rd_corrected <= 1'b0;
      ev_rd_uncorrectable <= 1'b0;
      ev_rebuilt <= 1'b0;
    end
    else begin
      ev_rd_corrected <= out_valid & out_corrected;
      ev_rd_uncorrectable <= out_valid & rd_data_err;
      ev_rebuilt <= out_valid & rd_data_last & rd_data_rebuilt;
    end
  end

endmodule
