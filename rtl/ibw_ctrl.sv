// Control frames and status
module ibw_ctrl (
  input  logic         clk_core,
  input  logic         rst,
  input  logic         rst_force_n,
  input  logic         scan_en,

  input  logic         al_valid,
  output logic         al_ready,
  input  logic [255:0] al_data,
  input  logic         al_sop,
  input  logic         al_eop,
  input  logic [4:0]   al_last_byte,
  input  logic [4:0]   al_subport,
  input  logic         al_ctrl,
  input  logic         al_error,
  input  logic         al_cut,

  output logic         pk_valid,
  input  logic         pk_ready,
  output logic [255:0] pk_data,
  output logic         pk_sop,
  output logic         pk_eop,
  output logic [4:0]   pk_last_byte,
  output logic [4:0]   pk_subport,
  output logic         pk_error,
  output logic         pk_cut,

  input  logic         rp_valid,
  output logic         rp_ready,
  input  logic [63:0]  rp_data,
  input  logic         alloc_idle,
  output logic         taken_valid,
  output logic [5:0]   taken_row,

  output logic [15:0]  stripe_idle,
  output logic         fail_act,
  output logic [2:0]   fail_bank,
  input  logic         fail_flushed,
  output logic         fail_valid,

  output logic         inj_armed,
  output logic [2:0]   inj_bank,
  output logic         inj_acc,
  output logic [1:0]   inj_lane,
  output logic [6:0]   inj_bit_a,
  output logic         inj_en_a,
  output logic [6:0]   inj_bit_b,
  output logic         inj_en_b,
  input  logic         inj_used,

  input  logic [7:0]   ev_acc_corrected,
  input  logic [7:0]   ev_acc_uncorrectable,
  input  logic         ev_rd_corrected,
  input  logic         ev_rd_uncorrectable,
  input  logic         ev_rebuilt,

  output logic         st_valid,
  input  logic         st_ready,
  output logic [63:0]  st_data
);

  localparam logic [15:0] DEVICE = 16'h1B57;
  localparam logic [7:0] MAJOR_REVISION = 8'h01;
  localparam int STATUS_DEPTH = 8;

  localparam logic [7:0] OP_WRITE = 8'd1;
  localparam logic [7:0] OP_READ = 8'd2;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_FAILED_BANK = 8'h01;
  localparam logic [7:0] ADDR_STRIPE_IDLE = 8'h02;
  localparam logic [7:0] ADDR_ERR_INJECT = 8'h03;
  localparam logic [7:0] ADDR_CNT_CORRECTED = 8'h10;
  localparam logic [7:0] ADDR_CNT_UNCORRECTABLE = 8'h11;
  localparam logic [7:0] ADDR_CNT_REBUILT = 8'h12;
  localparam logic [7:0] ADDR_CNT_DROPPED = 8'h13;
  localparam logic [7:0] ADDR_CNT_CTRL = 8'h14;

  localparam logic [3:0] ST_OK = 4'd0;
  localparam logic [3:0] ST_ERROR = 4'd1;
  localparam logic [3:0] ST_CUT = 4'd2;
  localparam logic [3:0] ST_BAD_OP = 4'd3;
  localparam logic [3:0] ST_BAD_ADDR = 4'd4;
  localparam logic [3:0] ST_REFUSED = 4'd5;

  typedef enum logic [2:0] {
    S_PASS,
    S_WAIT_IDLE,
    S_ACT,
    S_WAIT_FLUSH,
    S_ACK
  } state_t;

  state_t state;
  logic   in_frame;

  // Pass data packets straight to the allocator
  logic running;
  logic take_beat;

  assign running = (state == S_PASS) & ~al_cut;
  assign al_ready = running & (al_ctrl | pk_ready);
  assign pk_valid = al_valid & running & ~al_ctrl;
  assign pk_data = al_data;
  assign pk_sop = al_sop;
  assign pk_eop = al_eop;
  assign pk_last_byte = al_last_byte;
  assign pk_subport = al_subport;
  assign pk_error = al_error;
  assign pk_cut = al_cut & ~in_frame;
  assign take_beat = al_valid & al_ready & al_ctrl;

  // Capture the first beat of a frame
  logic [7:0]  frame_opcode;
  logic [7:0]  frame_addr;
  logic [7:0]  frame_tag;
  logic [21:0] frame_value;
  logic        frame_arm;
  logic [3:0]  frame_status;

  always_ff @(posedge clk_core) begin
    if (take_beat && al_sop) begin
      frame_opcode <= al_data[7:0];
      frame_addr <= al_data[15:8];
      frame_tag <= al_data[23:16];
      frame_value <= al_data[53:32];
      frame_arm <= al_data[63];
    end
  end

  // Registers
  logic        failed_marked;
  logic [31:0] cnt_corrected;
  logic [31:0] cnt_uncorrectable;
  logic [31:0] cnt_rebuilt;
  logic [31:0] cnt_dropped;
  logic [31:0] cnt_ctrl;
  logic [31:0] inject_value;
  logic [31:0] failed_value;
  logic [31:0] ctrl_count_next;

  assign fail_valid = failed_marked;
  assign failed_value = {28'd0, failed_marked, fail_bank};
  assign inject_value = {inj_armed, 9'd0, inj_en_b, inj_bit_b, inj_en_a, inj_bit_a, inj_acc, inj_lane, inj_bank};
  assign ctrl_count_next = (cnt_ctrl == '1) ? cnt_ctrl : cnt_ctrl + 32'd1;

  // Minor revision, from tie cells that a metal-only change can rewire
  logic [7:0] minor_revision;

  ibw_revision u_revision (
    .revision (minor_revision)
  );

  // Decode the frame
  logic        is_write;
  logic        is_read;
  logic        addr_known;
  logic        addr_writable;
  logic        mark_request;
  logic [3:0]  act_status;
  logic [31:0] read_value;

  assign is_write = (frame_opcode == OP_WRITE);
  assign is_read = (frame_opcode == OP_READ);
  assign mark_request = is_write & (frame_addr == ADDR_FAILED_BANK) & frame_value[3];

  always_comb begin
    addr_known = 1'b1;
    addr_writable = 1'b0;
    read_value = 32'd0;
    case (frame_addr)
      ADDR_ID: read_value = {DEVICE, MAJOR_REVISION, minor_revision};
      ADDR_FAILED_BANK: begin
        read_value = failed_value;
        addr_writable = 1'b1;
      end
      ADDR_STRIPE_IDLE: begin
        read_value = {16'd0, stripe_idle};
        addr_writable = 1'b1;
      end
      ADDR_ERR_INJECT: begin
        read_value = inject_value;
        addr_writable = 1'b1;
      end
      ADDR_CNT_CORRECTED: begin
        read_value = cnt_corrected;
        addr_writable = 1'b1;
      end
      ADDR_CNT_UNCORRECTABLE: begin
        read_value = cnt_uncorrectable;
        addr_writable = 1'b1;
      end
      ADDR_CNT_REBUILT: begin
        read_value = cnt_rebuilt;
        addr_writable = 1'b1;
      end
      ADDR_CNT_DROPPED: begin
        read_value = cnt_dropped;
        addr_writable = 1'b1;
      end
      ADDR_CNT_CTRL: begin
        read_value = ctrl_count_next;
        addr_writable = 1'b1;
      end
      default: addr_known = 1'b0;
    endcase
  end

  always_comb begin
    if (frame_status != ST_OK)
      act_status = frame_status;
    else if (!is_write && !is_read)
      act_status = ST_BAD_OP;
    else if (!addr_known || (is_write && !addr_writable))
      act_status = ST_BAD_ADDR;
    else if (is_write && frame_addr == ADDR_FAILED_BANK && failed_marked)
      act_status = ST_REFUSED;
    else
      act_status = ST_OK;
  end

  // Value that a write acknowledges
  // A counter write reads and clears, so it returns the count from before the clear.
  logic [31:0] write_value;

  always_comb begin
    case (frame_addr)
      ADDR_STRIPE_IDLE: write_value = {16'd0, frame_value[15:0]};
      ADDR_ERR_INJECT: write_value = {frame_arm, 9'd0, frame_value};
      ADDR_FAILED_BANK: write_value = failed_value;
      default: write_value = read_value;
    endcase
  end

  // Sequence each frame
  logic        act_ok;
  logic        act_write;
  logic        ack_push;
  logic [3:0]  ack_status;
  logic [31:0] ack_value;

  assign act_ok = (state == S_ACT) & (act_status == ST_OK);
  assign act_write = act_ok & is_write;

  always_ff @(posedge clk_core) begin
    if (rst) begin
      state <= S_PASS;
      in_frame <= 1'b0;
      frame_status <= ST_OK;
    end
    else begin
      case (state)
        S_PASS: begin
          if (al_cut && in_frame) begin
            in_frame <= 1'b0;
            frame_status <= ST_CUT;
            state <= S_WAIT_IDLE;
          end
          else if (take_beat && al_eop) begin
            in_frame <= 1'b0;
            frame_status <= al_error ? ST_ERROR : ST_OK;
            state <= S_WAIT_IDLE;
          end
          else if (take_beat && al_sop) begin
            in_frame <= 1'b1;
          end
        end
        S_WAIT_IDLE: begin
          if (alloc_idle)
            state <= S_ACT;
        end
        S_ACT: begin
          if (act_ok && mark_request)
            state <= S_WAIT_FLUSH;
          else
            state <= S_ACK;
        end
        S_WAIT_FLUSH: begin
          if (fail_flushed)
            state <= S_ACK;
        end
        S_ACK: begin
          if (ack_push)
            state <= S_PASS;
        end
        default: state <= S_PASS;
      endcase
    end
  end

  // Build the acknowledgement
  always_ff @(posedge clk_core) begin
    if (state == S_ACT) begin
      ack_status <= act_status;
      if (act_status != ST_OK)
        ack_value <= 32'd0;
      else if (is_write)
        ack_value <= write_value;
      else
        ack_value <= read_value;
    end
    else if (state == S_WAIT_FLUSH) begin
      ack_value <= {28'd0, 1'b1, fail_bank};
    end
  end

  // Act on FAILED_BANK
  always_ff @(posedge clk_core) begin
    if (rst) begin
      fail_act <= 1'b0;
      failed_marked <= 1'b0;
      fail_bank <= 3'd0;
    end
    else begin
      fail_act <= act_write & mark_request;
      if (act_write && mark_request)
        fail_bank <= frame_value[2:0];
      if (state == S_WAIT_FLUSH && fail_flushed)
        failed_marked <= 1'b1;
    end
  end

  // Act on STRIPE_IDLE and ERR_INJECT
  always_ff @(posedge clk_core) begin
    if (rst) begin
      stripe_idle <= 16'd256;
    end
    else if (act_write && frame_addr == ADDR_STRIPE_IDLE) begin
      stripe_idle <= frame_value[15:0];
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst) begin
      inj_armed <= 1'b0;
      inj_bank <= 3'd0;
      inj_lane <= 2'd0;
      inj_acc <= 1'b0;
      inj_bit_a <= 7'd0;
      inj_en_a <= 1'b0;
      inj_bit_b <= 7'd0;
      inj_en_b <= 1'b0;
    end
    else if (act_write && frame_addr == ADDR_ERR_INJECT) begin
      inj_armed <= frame_arm;
      inj_bank <= frame_value[2:0];
      inj_lane <= frame_value[4:3];
      inj_acc <= frame_value[5];
      inj_bit_a <= frame_value[12:6];
      inj_en_a <= frame_value[13];
      inj_bit_b <= frame_value[20:14];
      inj_en_b <= frame_value[21];
    end
    else if (inj_used) begin
      inj_armed <= 1'b0;
    end
  end

  // Register the counter events
  logic [7:0] acc_corrected_q;
  logic [7:0] acc_uncorrectable_q;
  logic       rd_corrected_q;
  logic       rd_uncorrectable_q;
  logic       rebuilt_q;
  logic       dropped_q;
  logic [3:0] corrected_step;
  logic [3:0] uncorrectable_step;

  always_ff @(posedge clk_core) begin
    if (rst) begin
      acc_corrected_q <= '0;
      acc_uncorrectable_q <= '0;
      rd_corrected_q <= 1'b0;
      rd_uncorrectable_q <= 1'b0;
      rebuilt_q <= 1'b0;
      dropped_q <= 1'b0;
    end
    else begin
      acc_corrected_q <= ev_acc_corrected;
      acc_uncorrectable_q <= ev_acc_uncorrectable;
      rd_corrected_q <= ev_rd_corrected;
      rd_uncorrectable_q <= ev_rd_uncorrectable;
      rebuilt_q <= ev_rebuilt;
      dropped_q <= rp_valid & rp_ready & (rp_data[63:62] == 2'd1);
    end
  end

  // Count the events of a cycle
  function automatic logic [3:0] event_count(input logic [7:0] vector, input logic single);
    logic [3:0] sum;
    sum = {3'd0, single};
    for (int i = 0; i < 8; i++)
      sum = sum + {3'd0, vector[i]};
    return sum;
  endfunction

  always_ff @(posedge clk_core) begin
    if (rst) begin
      corrected_step <= 4'd0;
      uncorrectable_step <= 4'd0;
    end
    else begin
      corrected_step <= event_count(acc_corrected_q, rd_corrected_q);
      uncorrectable_step <= event_count(acc_uncorrectable_q, rd_uncorrectable_q);
    end
  end

  // Add with saturation
  function automatic logic [31:0] saturate_add(input logic [31:0] count, input logic [3:0] step);
    logic [32:0] sum;
    sum = {1'b0, count} + {29'd0, step};
    return sum[32] ? 32'hFFFF_FFFF : sum[31:0];
  endfunction

  // Clear a counter on its write
  // The counter restarts from the events of the clearing cycle, so that none is lost or counted twice.
  logic clear_corrected;
  logic clear_uncorrectable;
  logic clear_rebuilt;
  logic clear_dropped;
  logic clear_ctrl;
  logic ctrl_cleared;

  assign clear_corrected = act_write & (frame_addr == ADDR_CNT_CORRECTED);
  assign clear_uncorrectable = act_write & (frame_addr == ADDR_CNT_UNCORRECTABLE);
  assign clear_rebuilt = act_write & (frame_addr == ADDR_CNT_REBUILT);
  assign clear_dropped = act_write & (frame_addr == ADDR_CNT_DROPPED);
  assign clear_ctrl = act_write & (frame_addr == ADDR_CNT_CTRL);

  // Leave the clearing frame out of CNT_CTRL
  // Its own acknowledgement already counts it, as a read's does.
  assign ctrl_cleared = is_write & (frame_addr == ADDR_CNT_CTRL) & (ack_status == ST_OK);

  always_ff @(posedge clk_core) begin
    if (rst) begin
      cnt_corrected <= '0;
      cnt_uncorrectable <= '0;
      cnt_rebuilt <= '0;
      cnt_dropped <= '0;
      cnt_ctrl <= '0;
    end
    else begin
      if (clear_corrected)
        cnt_corrected <= {28'd0, corrected_step};
      else
        cnt_corrected <= saturate_add(cnt_corrected, corrected_step);
      if (clear_uncorrectable)
        cnt_uncorrectable <= {28'd0, uncorrectable_step};
      else
        cnt_uncorrectable <= saturate_add(cnt_uncorrectable, uncorrectable_step);
      if (clear_rebuilt)
        cnt_rebuilt <= {31'd0, rebuilt_q};
      else
        cnt_rebuilt <= saturate_add(cnt_rebuilt, {3'd0, rebuilt_q});
      if (clear_dropped)
        cnt_dropped <= {31'd0, dropped_q};
      else
        cnt_dropped <= saturate_add(cnt_dropped, {3'd0, dropped_q});
      if (clear_ctrl)
        cnt_ctrl <= '0;
      else if (ack_push && !ctrl_cleared)
        cnt_ctrl <= ctrl_count_next;
    end
  end

  // Status queue, reports ahead of an acknowledgement
  logic [63:0] status_entry [STATUS_DEPTH];
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [3:0]  status_count;
  logic        status_full;
  logic        push;
  logic        pop;
  logic [63:0] push_data;
  logic        st_valid_q;

  assign status_full = (status_count == 4'(STATUS_DEPTH));
  assign rp_ready = ~status_full;
  assign ack_push = (state == S_ACK) & ~status_full & ~rp_valid;
  assign push = (rp_valid & ~status_full) | ack_push;
  assign push_data = rp_valid ? rp_data : {2'd2, ack_status, frame_tag, frame_opcode, frame_addr, 2'd0, ack_value};
  assign pop = (status_count != 4'd0) & (~st_valid_q | st_ready);

  // Gate each entry's clock on its write
  for (genvar i = 0; i < STATUS_DEPTH; i++) begin : g_entry
    logic        clk_entry;
    logic [63:0] entry_data;

    ibw_clock_gate u_gate (
      .clk         (clk_core),
      .enable      (push & (write_pointer == 3'(i))),
      .test_enable (scan_en),
      .gated_clk   (clk_entry)
    );

    always_ff @(posedge clk_entry) begin
      entry_data <= push_data;
    end

    assign status_entry[i] = entry_data;
  end

  always_ff @(posedge clk_core) begin
    if (rst) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      status_count <= 4'd0;
    end
    else begin
      if (push)
        write_pointer <= write_pointer + 3'd1;
      if (pop)
        read_pointer <= read_pointer + 3'd1;
      if (push && !pop)
        status_count <= status_count + 4'd1;
      else if (pop && !push)
        status_count <= status_count - 4'd1;
    end
  end

  // Status output register
  always_ff @(posedge clk_core) begin
    if (rst)
      st_valid_q <= 1'b0;
    else if (pop)
      st_valid_q <= 1'b1;
    else if (st_ready)
      st_valid_q <= 1'b0;
  end

  always_ff @(posedge clk_core) begin
    if (pop)
      st_data <= status_entry[read_pointer];
  end

  // Force valid low as soon as the reset pin asserts, ahead of the synchronized reset
  assign st_valid = st_valid_q & rst_force_n;

  // Tell the row table of each page report taken
  always_ff @(posedge clk_core) begin
    if (rst)
      taken_valid <= 1'b0;
    else
      taken_valid <= st_valid_q & st_ready & (st_data[63:62] == 2'd0);
    taken_row <= st_data[50:45];
  end

endmodule
