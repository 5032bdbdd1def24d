// Unit testbench of the control unit's counters
module ibw_ctrl_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // Run options
  real period_ns = 1.0;
  real drive_ns = 0.1;
  int seed = 1;
  int random_frames = 400;
  real time_limit_ns = 200000.0;

  // Register map and status codes
  localparam bit [7:0] OP_WRITE = 8'd1;
  localparam bit [7:0] OP_READ = 8'd2;
  localparam bit [7:0] ADDR_ID = 8'h00;
  localparam bit [7:0] ADDR_FAILED_BANK = 8'h01;
  localparam bit [31:0] DESIGN_ID = 32'h1B57_0108;
  localparam bit [31:0] LARGEST = 32'hFFFF_FFFF;

  localparam bit [3:0] ST_OK = 4'd0;
  localparam bit [3:0] ST_ERROR = 4'd1;
  localparam bit [3:0] ST_CUT = 4'd2;
  localparam bit [3:0] ST_REFUSED = 4'd5;

  localparam int CORRECTED = 0;
  localparam int UNCORRECTABLE = 1;
  localparam int REBUILT = 2;
  localparam int DROPPED = 3;
  localparam int FRAMES = 4;
  localparam int COUNTERS = 5;
  localparam int NONE = -1;

  localparam bit [7:0] COUNTER_ADDR [COUNTERS] = '{8'h10, 8'h11, 8'h12, 8'h13, 8'h14};
  string counter_name [COUNTERS] = '{"CNT_CORRECTED", "CNT_UNCORRECTABLE", "CNT_REBUILT", "CNT_DROPPED", "CNT_CTRL"};
  string status_name [16] = '{"OK", "ERROR", "CUT", "BAD_OP", "BAD_ADDR", "REFUSED", "6", "7", "8", "9", "10", "11",
                              "12", "13", "14", "15"};

  // Event sources at the unit's ports
  localparam int RD_CORRECTED = 0;
  localparam int ACC_CORRECTED = 1;
  localparam int RD_UNCORRECTABLE = 2;
  localparam int ACC_UNCORRECTABLE = 3;
  localparam int REBUILT_PAGE = 4;
  localparam int DROP_REPORT = 5;
  localparam int SOURCES = 6;

  string source_name [SOURCES] = '{"ev_rd_corrected", "ev_acc_corrected", "ev_rd_uncorrectable",
                                   "ev_acc_uncorrectable", "ev_rebuilt", "rp_ drop report"};
  int source_counter [SOURCES] = '{CORRECTED, CORRECTED, UNCORRECTABLE, UNCORRECTABLE, REBUILT, DROPPED};

  // Edges from an event's launch at the unit's ports to the edge that counts it
  // The specification counts a corrected or uncorrectable beat four edges after the rd_ port presents it, and a
  // rebuilt page three edges after its last beat. The read unit's event register takes one of those edges, so the
  // unit sees three and two. A drop counts at the edge after its report is taken, two edges after its launch here.
  // Accumulator reads take the read returns' latency, which the specification leaves free at the clearing edge.
  int source_latency [SOURCES] = '{3, 3, 3, 3, 2, 2};

  // Last launch offset from the acknowledgement edge K that still falls in the acknowledged value
  // A clear is acknowledged at K, two edges after the clearing edge, so an event counted at K-3 is the last one in.
  int source_last_in [SOURCES] = '{-6, -6, -6, -6, -5, -5};

  // Ports
  logic clk_core = 0;
  logic rst = 1;
  logic rst_force_n = 0;

  logic al_valid = 0;
  logic al_ready;
  logic [255:0] al_data = '0;
  logic al_sop = 0;
  logic al_eop = 0;
  logic [4:0] al_last_byte = 0;
  logic [4:0] al_subport = 0;
  logic al_ctrl = 0;
  logic al_error = 0;
  logic al_cut = 0;

  logic pk_valid;
  logic [255:0] pk_data;
  logic pk_sop;
  logic pk_eop;
  logic [4:0] pk_last_byte;
  logic [4:0] pk_subport;
  logic pk_error;
  logic pk_cut;

  logic rp_valid = 0;
  logic rp_ready;
  logic [63:0] rp_data = '0;
  logic alloc_idle = 1;
  logic taken_valid;
  logic [5:0] taken_row;

  logic [15:0] stripe_idle;
  logic fail_act;
  logic [2:0] fail_bank;
  logic fail_valid;
  logic fail_flushed = 0;

  logic inj_armed;
  logic [2:0] inj_bank;
  logic inj_acc;
  logic [1:0] inj_lane;
  logic [6:0] inj_bit_a;
  logic inj_en_a;
  logic [6:0] inj_bit_b;
  logic inj_en_b;

  logic [7:0] ev_acc_corrected = 0;
  logic [7:0] ev_acc_uncorrectable = 0;
  logic ev_rd_corrected = 0;
  logic ev_rd_uncorrectable = 0;
  logic ev_rebuilt = 0;

  logic st_valid;
  logic st_ready = 1;
  logic [63:0] st_data;

  ibw_ctrl dut (
    .clk_core             (clk_core),
    .rst                  (rst),
    .rst_force_n          (rst_force_n),
    .scan_en              (1'b0),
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
    .pk_ready             (1'b1),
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
    .inj_used             (1'b0),
    .ev_acc_corrected     (ev_acc_corrected),
    .ev_acc_uncorrectable (ev_acc_uncorrectable),
    .ev_rd_corrected      (ev_rd_corrected),
    .ev_rd_uncorrectable  (ev_rd_uncorrectable),
    .ev_rebuilt           (ev_rebuilt),
    .st_valid             (st_valid),
    .st_ready             (st_ready),
    .st_data              (st_data)
  );

  // ---------------------------------------------------------------------------
  // Clock, edge count and messages
  //
  // Inputs change drive_ns after the edge that launches them, as a register would, and outputs are sampled at
  // the falling edge, so a transfer at an edge is known half a cycle ahead of it.

  longint edge_count;
  int errors;
  string test_name = "start";

  initial forever #(period_ns / 2.0) clk_core = ~clk_core;

  always @(posedge clk_core) edge_count <= edge_count + 1;

  function automatic void progress(string text);
    $display("[edge %0d] %s: %s", edge_count, test_name, text);
  endfunction

  function automatic void error(string text);
    errors++;
    $display("ERROR [edge %0d] %s: %s", edge_count, test_name, text);
  endfunction

  function automatic void expect_value(string what, longint actual, longint expected);
    if (actual != expected) error($sformatf("%s: 0x%08h, expected 0x%08h", what, actual, expected));
  endfunction

  task automatic next_cycle();
    @(posedge clk_core);
    #(drive_ns);
  endtask

  task automatic cycles(int n);
    repeat (n) next_cycle();
  endtask

  function automatic longint saturate(longint value);
    return value > longint'(LARGEST) ? longint'(LARGEST) : value;
  endfunction

  // ---------------------------------------------------------------------------
  // Model of the counters
  //
  // An event counter holds anchor_value just after edge anchor_edge, plus every event counted after that edge.
  // A deposit anchors at its own edge, and a clear at the edge before its clearing edge with the value 0.

  longint anchor_edge [4];
  longint anchor_value [4];
  longint counted [4][longint];
  longint driven_total [4];
  longint frames_model;
  bit bank_marked;
  bit [2:0] marked_bank;

  function automatic void count_event(int counter, longint count_edge, int count);
    if (count == 0) return;
    if (counted[counter].exists(count_edge)) counted[counter][count_edge] += count;
    else counted[counter][count_edge] = count;
    driven_total[counter] += count;
  endfunction

  function automatic longint counted_between(int counter, longint first_edge, longint last_edge);
    longint sum = 0;
    longint e;
    if (counted[counter].first(e)) begin
      do begin
        if (e >= first_edge && e <= last_edge) sum += counted[counter][e];
      end while (counted[counter].next(e));
    end
    return sum;
  endfunction

  // Value that a frame acting at the clearing edge reads
  function automatic longint model_before(int counter, longint clearing_edge);
    return saturate(anchor_value[counter] + counted_between(counter, anchor_edge[counter] + 1, clearing_edge - 1));
  endfunction

  function automatic longint counted_at(int counter, longint count_edge);
    return counted[counter].exists(count_edge) ? counted[counter][count_edge] : 0;
  endfunction

  function automatic void anchor(int counter, longint edge_number, longint value);
    anchor_edge[counter] = edge_number;
    anchor_value[counter] = value;
  endfunction

  // ---------------------------------------------------------------------------
  // Event and drop report drivers

  typedef struct {
    bit [7:0] acc_corrected;
    bit [7:0] acc_uncorrectable;
    bit rd_corrected;
    bit rd_uncorrectable;
    bit rebuilt;
  } event_set_t;

  event_set_t plan [longint];
  longint drop_launch [$];
  bit random_events;
  int st_ready_percent = 100;
  bit idle_follows_reports;
  longint idle_low_from;
  longint idle_low_until;
  bit rp_taken;
  int drop_sequence;
  bit [63:0] expected_reports [$];

  // Set count more bits of an accumulator event vector, starting at a varying lane
  function automatic bit [7:0] add_bits(bit [7:0] vector, int count, int start);
    for (int i = 0; i < 8 && count > 0; i++) begin
      int position = (start + i) % 8;
      if (!vector[position]) begin
        vector[position] = 1'b1;
        count--;
      end
    end
    if (count > 0) error("more than eight accumulator events planned in one cycle");
    return vector;
  endfunction

  function automatic void add_event(int source, longint launch, int count = 1);
    event_set_t set = '{default: '0};
    if (launch <= edge_count) begin
      error($sformatf("event planned at edge %0d, which has passed", launch));
      return;
    end
    if (source == DROP_REPORT) begin
      for (int i = 0; i < count; i++) drop_launch.push_back(launch);
      drop_launch.sort();
      return;
    end
    if (plan.exists(launch)) set = plan[launch];
    case (source)
      RD_CORRECTED: set.rd_corrected = 1'b1;
      RD_UNCORRECTABLE: set.rd_uncorrectable = 1'b1;
      REBUILT_PAGE: set.rebuilt = 1'b1;
      ACC_CORRECTED: set.acc_corrected = add_bits(set.acc_corrected, count, int'(launch % 8));
      ACC_UNCORRECTABLE: set.acc_uncorrectable = add_bits(set.acc_uncorrectable, count, int'((launch + 3) % 8));
      default: ;
    endcase
    plan[launch] = set;
  endfunction

  // Add an event so that the model counts it at the given edge
  function automatic void add_counted(int source, longint count_edge, int count = 1);
    add_event(source, count_edge - source_latency[source], count);
  endfunction

  function automatic bit [63:0] drop_word();
    bit [63:0] word = '0;
    word[63:62] = 2'd1;
    word[58:54] = 5'(drop_sequence);
    word[53:52] = 2'(drop_sequence % 2);
    word[37:24] = 14'(drop_sequence % 5);
    drop_sequence++;
    return word;
  endfunction

  // Drive one cycle's inputs, launched at the edge just passed
  always begin
    event_set_t set;
    @(posedge clk_core);
    #(drive_ns);
    set = '{default: '0};
    if (plan.exists(edge_count)) begin
      set = plan[edge_count];
      plan.delete(edge_count);
    end
    if (random_events) begin
      if ($urandom_range(99) < 20) set.rd_corrected = 1'b1;
      if ($urandom_range(99) < 10) set.rd_uncorrectable = 1'b1;
      if ($urandom_range(99) < 10) set.rebuilt = 1'b1;
      if ($urandom_range(99) < 15) set.acc_corrected |= 8'($urandom);
      if ($urandom_range(99) < 5) set.acc_uncorrectable |= 8'($urandom);
      if ($urandom_range(99) < 4 && drop_launch.size() < 4) drop_launch.push_back(edge_count);
    end
    ev_rd_corrected = set.rd_corrected;
    ev_acc_corrected = set.acc_corrected;
    ev_rd_uncorrectable = set.rd_uncorrectable;
    ev_acc_uncorrectable = set.acc_uncorrectable;
    ev_rebuilt = set.rebuilt;
    count_event(CORRECTED, edge_count + source_latency[RD_CORRECTED],
                $countones(set.acc_corrected) + int'(set.rd_corrected));
    count_event(UNCORRECTABLE, edge_count + source_latency[RD_UNCORRECTABLE],
                $countones(set.acc_uncorrectable) + int'(set.rd_uncorrectable));
    count_event(REBUILT, edge_count + source_latency[REBUILT_PAGE], int'(set.rebuilt));

    // Present the next drop report once the last one is taken
    if (rp_taken) begin
      rp_valid = 0;
      rp_taken = 0;
    end
    if (!rp_valid && drop_launch.size() > 0 && drop_launch[0] <= edge_count) begin
      void'(drop_launch.pop_front());
      rp_valid = 1;
      rp_data = drop_word();
    end

    // Hold the allocator busy after a frame's end, and while a report waits, as the allocator does
    alloc_idle = !(edge_count >= idle_low_from && edge_count < idle_low_until) && !(idle_follows_reports && rp_valid);

    st_ready = st_ready_percent >= 100 || $urandom_range(99) < st_ready_percent;
  end

  // Take drop reports
  int reports_refused;

  always @(negedge clk_core) begin
    if (rp_valid && !rp_ready) reports_refused++;
    if (rp_valid && rp_ready && !rp_taken) begin
      rp_taken = 1;
      count_event(DROPPED, edge_count + source_latency[DROP_REPORT], 1);
      expected_reports.push_back(rp_data);
    end
  end

  // Answer a mark as the allocator does, once the open stripes have flushed
  int fail_acts;
  int flush_wait;

  always @(posedge clk_core) begin
    #(drive_ns);
    fail_flushed = 0;
    if (flush_wait > 0) begin
      flush_wait--;
      if (flush_wait == 0) fail_flushed = 1;
    end
    if (fail_act) begin
      fail_acts++;
      flush_wait = 6;
    end
  end

  // ---------------------------------------------------------------------------
  // Status stream monitor

  typedef struct {
    bit [63:0] word;
    longint presented;
  } status_t;

  status_t ack_queue [$];
  bit st_presented;
  bit [63:0] st_held;
  bit monitor_on;
  longint status_words;

  always @(negedge clk_core) begin
    if (!monitor_on) begin
      st_presented = 0;
    end
    else if (st_valid) begin
      if (!st_presented) begin
        status_t entry;
        entry.word = st_data;
        entry.presented = edge_count;
        st_held = st_data;
        status_words++;
        case (st_data[63:62])
          2'd1: begin
            if (expected_reports.size() == 0) error($sformatf("drop report 0x%016h on st_ that was never sent", st_data));
            else if (expected_reports[0] != st_data)
              error($sformatf("drop report 0x%016h on st_, expected 0x%016h", st_data, expected_reports[0]));
            if (expected_reports.size() > 0) void'(expected_reports.pop_front());
          end
          2'd2: ack_queue.push_back(entry);
          default: error($sformatf("status word 0x%016h of an unexpected kind", st_data));
        endcase
      end
      else if (st_data != st_held) begin
        error("st_data changed while st_valid was held");
      end
      st_presented = !st_ready;
    end
    else if (st_presented) begin
      error("st_valid fell before its word was taken");
      st_presented = 0;
    end
  end

  // ---------------------------------------------------------------------------
  // Control frames

  typedef enum int {END_NORMAL, END_ERROR, END_CUT} frame_end_t;

  longint frame_end_edge;
  longint ack_edge;
  bit [3:0] ack_status;
  bit [31:0] ack_value;
  bit [7:0] tag;
  bit [4:0] frame_subport;
  bit beat_gaps;

  // Wait until the beat on al_ is taken at the next edge
  task automatic wait_taken();
    forever begin
      @(negedge clk_core);
      if (al_ready) return;
      @(posedge clk_core);
      #(drive_ns);
    end
  endtask

  // Send one frame as the aligner does, and hold the allocator busy for idle_delay cycles after its end
  task automatic send_frame(bit [7:0] opcode, bit [7:0] address, bit [31:0] value, int beats, frame_end_t ending,
                            int idle_delay);
    for (int b = 0; b < beats; b++) begin

      // Leave a gap before some beats, as the aligner does when the FIFO runs dry
      if (b > 0 && beat_gaps && $urandom_range(3) == 0) begin
        al_valid = 0;
        cycles(int'($urandom_range(1, 3)));
      end
      al_valid = 1;
      al_ctrl = 1;
      al_subport = frame_subport;
      al_sop = (b == 0);
      al_eop = (b == beats - 1) && ending != END_CUT;
      al_error = al_eop && ending == END_ERROR;
      al_last_byte = al_eop ? 5'($urandom_range(31)) : 5'd31;
      al_data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      if (b == 0) begin
        al_data[7:0] = opcode;
        al_data[15:8] = address;
        al_data[23:16] = tag;
        al_data[63:32] = value;
      end
      wait_taken();
      if (al_eop) begin
        frame_end_edge = edge_count + 1;
        idle_low_from = frame_end_edge;
        idle_low_until = frame_end_edge + idle_delay;
      end
      next_cycle();
    end
    al_valid = 0;
    al_sop = 0;
    al_eop = 0;
    al_error = 0;

    // Cut the frame as an rx reset does, with no beat offered in the cut cycle
    if (ending == END_CUT) begin
      al_cut = 1;
      frame_end_edge = edge_count + 1;
      idle_low_from = frame_end_edge;
      idle_low_until = frame_end_edge + idle_delay;
      next_cycle();
      al_cut = 0;
    end
  endtask

  // Send a frame and check its acknowledgement against the model
  // With exact set, st_ready must be high and the status queue empty, so that the clearing edge is two edges
  // before the acknowledgement. Without it, the event counters' values go unchecked until a quiet read sets the
  // model again, and only the status, the fields and CNT_CTRL are checked.
  task automatic access(bit [7:0] opcode, bit [7:0] address, frame_end_t ending = END_NORMAL, int beats = 1,
                        int idle_delay = 0, bit exact = 1, bit [31:0] value = 32'h0);
    int counter = NONE;
    int waited = 0;
    bit [3:0] expected_status;
    longint expected_value;
    longint clearing_edge;
    bit [63:0] word;
    string what;

    foreach (COUNTER_ADDR[k]) if (COUNTER_ADDR[k] == address) counter = k;
    if (counter == NONE) what = $sformatf("0x%02h", address);
    else what = counter_name[counter];
    if (opcode == OP_WRITE && counter == NONE) what = {what, " write"};
    else if (opcode == OP_WRITE) what = {what, " clear"};
    else what = {what, " read"};
    if (exact && st_ready_percent < 100) error("exact check asked for with st_ready not held high");
    tag = tag + 8'd1;
    send_frame(opcode, address, value, beats, ending, idle_delay);

    while (ack_queue.size() == 0) begin
      next_cycle();
      waited++;
      if (waited > 400) begin
        error($sformatf("%s: no acknowledgement within %0d cycles", what, waited));
        ack_status = 4'hF;
        ack_value = '0;
        return;
      end
    end
    word = ack_queue[0].word;
    ack_edge = ack_queue[0].presented;
    void'(ack_queue.pop_front());
    ack_status = word[61:58];
    ack_value = word[31:0];
    clearing_edge = ack_edge - 2;

    // Check the fields
    expected_status = ending == END_ERROR ? ST_ERROR : ending == END_CUT ? ST_CUT : ST_OK;
    if (expected_status == ST_OK && opcode == OP_WRITE && address == ADDR_FAILED_BANK && bank_marked)
      expected_status = ST_REFUSED;
    if (ack_status != expected_status)
      error($sformatf("%s: status %s (expected %s)", what, status_name[ack_status], status_name[expected_status]));
    if (word[57:50] != tag) error($sformatf("%s: tag 0x%02h, expected 0x%02h", what, word[57:50], tag));
    if (word[49:42] != opcode) error($sformatf("%s: opcode 0x%02h, expected 0x%02h", what, word[49:42], opcode));
    if (word[41:34] != address) error($sformatf("%s: address 0x%02h, expected 0x%02h", what, word[41:34], address));
    if (word[33:32] != 2'd0) error($sformatf("%s: unlisted bits 33:32 are %0d", what, word[33:32]));

    // Mark a bank, then check the value
    if (expected_status == ST_OK && opcode == OP_WRITE && address == ADDR_FAILED_BANK && value[3]) begin
      bank_marked = 1;
      marked_bank = value[2:0];
    end
    if (expected_status != ST_OK) expected_value = 0;
    else if (address == ADDR_FAILED_BANK) expected_value = bank_marked ? {28'd0, 1'b1, marked_bank} : 0;
    else if (counter == NONE) expected_value = DESIGN_ID;
    else if (counter == FRAMES) expected_value = saturate(frames_model + 1);
    else expected_value = model_before(counter, clearing_edge);
    if (exact || expected_status != ST_OK || counter == FRAMES || counter == NONE)
      expect_value($sformatf("%s value", what), ack_value, expected_value);

    // Update the model
    if (counter == FRAMES && opcode == OP_WRITE && ack_status == ST_OK) frames_model = 0;
    else frames_model = saturate(frames_model + 1);
    if (counter >= 0 && counter < FRAMES && opcode == OP_WRITE && ack_status == ST_OK) anchor(counter, clearing_edge - 1, 0);
  endtask

  task automatic read_counter(int counter, output bit [31:0] value, input bit exact = 1);
    access(OP_READ, COUNTER_ADDR[counter], END_NORMAL, 1, 0, exact, $urandom);
    value = ack_value;
  endtask

  task automatic clear_counter(int counter, output bit [31:0] value, input int idle_delay = 0, bit exact = 1);
    access(OP_WRITE, COUNTER_ADDR[counter], END_NORMAL, 1, idle_delay, exact, $urandom);
    value = ack_value;
  endtask

  // Let every event and report in flight be counted
  task automatic settle();
    int waited = 0;
    while (plan.size() > 0 || drop_launch.size() > 0 || rp_valid) begin
      next_cycle();
      waited++;
      if (waited > 1000) begin
        error("planned events do not drain");
        break;
      end
    end
    cycles(6);
  endtask

  // Write a counter register from outside, as no port can bring it near its largest value
  // A netlist has no register of this name, so the bench runs at RTL only.
  task automatic deposit(int counter, bit [31:0] value);
    case (counter)
      CORRECTED: dut.cnt_corrected = value;
      UNCORRECTABLE: dut.cnt_uncorrectable = value;
      REBUILT: dut.cnt_rebuilt = value;
      DROPPED: dut.cnt_dropped = value;
      default: dut.cnt_ctrl = value;
    endcase
    if (counter == FRAMES) frames_model = value;
    else anchor(counter, edge_count, value);
    progress($sformatf("deposit 0x%08h in %s", value, counter_name[counter]));
  endtask

  // Set the model from a read at a quiet point, where the design and model must already agree
  function automatic void resync(int counter, bit [31:0] value);
    if (counter == FRAMES) frames_model = value;
    else anchor(counter, edge_count, value);
  endfunction

  // Main source of each event counter
  function automatic int main_source(int counter);
    case (counter)
      CORRECTED: return RD_CORRECTED;
      UNCORRECTABLE: return RD_UNCORRECTABLE;
      REBUILT: return REBUILT_PAGE;
      default: return DROP_REPORT;
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Reset and register values after it

  task automatic test_reset_values();
    bit [31:0] value;
    test_name = "reset values";
    access(OP_READ, ADDR_ID);
    progress($sformatf("ID reads 0x%08h", ack_value));
    for (int k = 0; k < COUNTERS; k++) begin
      read_counter(k, value);
      expect_value($sformatf("%s after reset", counter_name[k]), value, k == FRAMES ? 6 : 0);
    end
    progress("every event counter reads 0 after reset, and CNT_CTRL 6 with its own frame");
  endtask

  // ---------------------------------------------------------------------------
  // Clearing edge, found by moving one event across it

  int measured_last_in [SOURCES];
  int measured_first_out [SOURCES];
  int ack_delay_seen [$];

  task automatic sweep_source(int source, int idle_delay);
    int counter = source_counter[source];
    bit [31:0] residual;
    bit [31:0] value;
    int last_in = -1000;
    int first_out = 1000;
    bit ordered = 1;
    int lead = 6;
    string line;

    settle();
    clear_counter(counter, value, 0, 0);
    settle();
    read_counter(counter, residual, 0);
    resync(counter, residual);
    line = "";

    for (int offset = -9; offset <= 1; offset++) begin
      longint planned_ack;
      longint launch;
      bit [31:0] acknowledged;
      bit [31:0] restarted;
      int in_ack;
      int relative;

      // A report launched at the clearing edge holds the acknowledgement back a cycle, so the queue is not empty
      if (source == DROP_REPORT && offset == -2) continue;

      planned_ack = edge_count + lead + 1 + 4 + idle_delay;
      launch = planned_ack + offset;
      add_event(source, launch);
      cycles(lead);
      clear_counter(counter, acknowledged, idle_delay, 0);
      ack_delay_seen.push_back(int'(ack_edge - frame_end_edge) - idle_delay);
      relative = int'(launch - ack_edge);
      settle();
      read_counter(counter, restarted, 0);
      in_ack = int'(acknowledged) - int'(residual);
      if (in_ack + int'(restarted) != 1)
        error($sformatf("%s at K%0d counted %0d times (%0d acknowledged, %0d after the clear)", source_name[source],
                        relative, in_ack + int'(restarted), in_ack, restarted));
      if (in_ack == 1) begin
        if (relative > last_in) last_in = relative;
        if (relative > first_out) ordered = 0;
      end
      else begin
        if (relative < first_out) first_out = relative;
        if (relative < last_in) ordered = 0;
      end
      if (in_ack == 1) line = {line, $sformatf(" K%0d:in", relative)};
      else line = {line, $sformatf(" K%0d:out", relative)};
      residual = restarted;
      resync(counter, restarted);
    end

    measured_last_in[source] = last_in;
    measured_first_out[source] = first_out;
    progress($sformatf("%s, allocator busy %0d cycles:%s", source_name[source], idle_delay, line));
    if (!ordered || last_in + 1 != first_out)
      error($sformatf("%s has no single boundary (last in K%0d, first out K%0d)", source_name[source], last_in,
                      first_out));
    if (source == ACC_CORRECTED || source == ACC_UNCORRECTABLE) return;
    if (last_in != source_last_in[source])
      error($sformatf("%s launched at K%0d is the last in the acknowledgement, expected K%0d", source_name[source],
                      last_in, source_last_in[source]));
  endtask

  task automatic test_clearing_edge();
    test_name = "clearing edge";
    progress("one event at each launch offset from the acknowledgement edge K, then a clear and a read");
    for (int source = 0; source < SOURCES; source++) sweep_source(source, 0);
    sweep_source(RD_CORRECTED, 3);
    sweep_source(REBUILT_PAGE, 5);
    sweep_source(DROP_REPORT, 2);

    // Report the boundaries, and the clearing edge that each implies through its count latency
    foreach (ack_delay_seen[i])
      if (ack_delay_seen[i] != ack_delay_seen[0]) error("the acknowledgement's delay after the frame's end varies");
    $display("MEASURED acknowledgement K at the frame's last edge + %0d + the allocator's busy cycles",
             ack_delay_seen[0]);
    for (int source = 0; source < SOURCES; source++) begin
      int clearing = measured_last_in[source] + source_latency[source] + 1;
      $display("MEASURED %s: K%0d last in the acknowledged value, K%0d first after the clear, clearing edge K%0d",
               source_name[source], measured_last_in[source], measured_first_out[source], clearing);
      if (source != ACC_CORRECTED && source != ACC_UNCORRECTABLE && clearing != -2)
        error($sformatf("%s places the clearing edge at K%0d, expected K-2", source_name[source], clearing));
    end
    $display("MEASURED rd_ port equivalent: a corrected or uncorrectable beat at K%0d is the last in, a rebuilt page's last beat at K%0d",
             measured_last_in[RD_CORRECTED] - 1, measured_last_in[REBUILT_PAGE] - 1);
  endtask

  // ---------------------------------------------------------------------------
  // Saturation, read and clear at the largest value

  // Plan events in every cycle around a clear, so that some are counted at its clearing edge
  // The frame's single beat is taken at E = now + 1 + lead, and the clear acts two edges later.
  task automatic clear_around(int counter, int lead, int earlier, int later, output bit [31:0] acknowledged,
                              output longint clearing_edge);
    longint planned = edge_count + lead + 1 + 2;
    int source = main_source(counter);
    for (int d = -earlier; d <= later; d++) begin

      // Skip the drop launched at the clearing edge, which would hold the acknowledgement back
      if (source == DROP_REPORT && d == 2) continue;
      add_counted(source, planned + d);
    end

    // Keep accumulator events four edges clear of the boundary, where their order is free
    if (counter == CORRECTED || counter == UNCORRECTABLE) begin
      add_counted(counter == CORRECTED ? ACC_CORRECTED : ACC_UNCORRECTABLE, planned - earlier - 4, 5);
      add_counted(counter == CORRECTED ? ACC_CORRECTED : ACC_UNCORRECTABLE, planned + later + 4, 6);
    end
    add_counted(counter == UNCORRECTABLE ? RD_CORRECTED : RD_UNCORRECTABLE, planned);
    cycles(lead);
    clear_counter(counter, acknowledged);
    clearing_edge = ack_edge - 2;
    if (counted_at(counter, clearing_edge) == 0)
      error($sformatf("no %s event was counted at the clearing edge %0d", counter_name[counter], clearing_edge));
  endtask

  task automatic test_saturation(int counter);
    int source = main_source(counter);
    bit [31:0] value;
    bit [31:0] acknowledged;
    longint clearing_edge;
    longint total;

    test_name = $sformatf("saturation %s", counter_name[counter]);
    settle();
    deposit(counter, 32'hFFFF_FFFD);
    read_counter(counter, value);
    expect_value("read after the deposit", value, 32'hFFFF_FFFD);

    // Step up to the largest value one event at a time
    add_event(source, edge_count + 1);
    settle();
    read_counter(counter, value);
    expect_value("read after one event", value, 32'hFFFF_FFFE);
    add_event(source, edge_count + 1);
    settle();
    read_counter(counter, value);
    expect_value("read after two events", value, LARGEST);
    progress($sformatf("reads 0xfffffffd, 0xfffffffe and 0x%08h, one event apart", value));

    // Push on with events in every cycle
    for (int i = 1; i <= 12; i++) begin
      add_event(source, edge_count + i);
      if (counter == CORRECTED) add_event(ACC_CORRECTED, edge_count + i, 8);
      if (counter == UNCORRECTABLE) add_event(ACC_UNCORRECTABLE, edge_count + i, 8);
    end
    settle();
    read_counter(counter, value);
    expect_value("read after twelve cycles of events", value, LARGEST);
    read_counter(counter, value);
    expect_value("second read at the largest value", value, LARGEST);
    progress($sformatf("stopped at 0x%08h after %0d more events, and a read leaves it there",
                       value, counter < 2 ? 108 : 12));

    // Clear with events counted before, at and after the clearing edge
    settle();
    clear_around(counter, 12, 3, 4, acknowledged, clearing_edge);
    expect_value("clear at the largest value", acknowledged, LARGEST);
    if (ack_status != ST_OK) error($sformatf("clear at the largest value: status %s", status_name[ack_status]));
    settle();
    total = counted_between(counter, clearing_edge, edge_count);
    read_counter(counter, value);
    expect_value("read after the clear", value, total);
    progress($sformatf("clear acknowledged 0x%08h, then %0d events since the clearing edge (%0d in its cycle)",
                       acknowledged, value, counted_at(counter, clearing_edge)));

    // Overshoot the largest value in one cycle
    if (counter == CORRECTED || counter == UNCORRECTABLE) begin
      settle();
      deposit(counter, 32'hFFFF_FFFD);
      add_event(source, edge_count + 1);
      add_event(counter == CORRECTED ? ACC_CORRECTED : ACC_UNCORRECTABLE, edge_count + 1, 8);
      settle();
      read_counter(counter, value);
      expect_value("read after nine events in one cycle from 0xFFFF_FFFD", value, LARGEST);
      progress($sformatf("nine events in one cycle from 0xfffffffd stop at 0x%08h", value));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Clears at an ordinary value, with events on both sides of the clearing edge

  task automatic test_ordinary(int counter);
    bit [31:0] start = 32'h0012_3450 + 32'(counter) * 32'h0001_1111;
    bit [31:0] first;
    bit [31:0] second;
    bit [31:0] value;
    longint clearing_edge;
    longint events_before;
    longint events;

    test_name = $sformatf("ordinary clear %s", counter_name[counter]);
    settle();
    deposit(counter, start);
    events_before = driven_total[counter];
    clear_around(counter, 12, 4, 3, first, clearing_edge);
    progress($sformatf("first clear acknowledged 0x%08h, events at its clearing edge: %0d", first,
                       counted_at(counter, clearing_edge)));
    clear_around(counter, 12, 2, 5, second, clearing_edge);
    progress($sformatf("second clear acknowledged 0x%08h, events at its clearing edge: %0d", second,
                       counted_at(counter, clearing_edge)));
    settle();
    read_counter(counter, value);
    events = driven_total[counter] - events_before;
    progress($sformatf("0x%08h + 0x%08h + 0x%08h acknowledged and read, 0x%08h deposited + %0d events", first,
                       second, value, start, events));
    expect_value("sum of the two clears and the read", longint'(first) + longint'(second) + longint'(value),
                 longint'(start) + events);
  endtask

  // ---------------------------------------------------------------------------
  // CNT_CTRL at its largest value

  task automatic test_frame_counter();
    bit [31:0] value;
    test_name = "saturation CNT_CTRL";
    settle();
    deposit(FRAMES, 32'hFFFF_FFFD);
    read_counter(FRAMES, value);
    expect_value("first read", value, 32'hFFFF_FFFE);
    read_counter(FRAMES, value);
    expect_value("second read", value, LARGEST);
    read_counter(FRAMES, value);
    expect_value("third read", value, LARGEST);
    progress("reads 0xfffffffe, then stops at 0xffffffff");
    clear_counter(FRAMES, value);
    expect_value("clear at the largest value", value, LARGEST);
    read_counter(FRAMES, value);
    expect_value("read after the clear", value, 1);
    read_counter(FRAMES, value);
    expect_value("second read after the clear", value, 2);
    progress("clear acknowledged 0xffffffff, then reads 1 and 2");

    deposit(FRAMES, 32'd1000);
    clear_counter(FRAMES, value);
    expect_value("clear at 1000", value, 1001);
    access(OP_READ, ADDR_ID);
    clear_counter(FRAMES, value);
    expect_value("clear after one frame", value, 2);
    read_counter(FRAMES, value);
    expect_value("read after two clears", value, 1);
    progress("clear at 1000 acknowledged 1001, the next clear 2, the read after it 1");
  endtask

  // ---------------------------------------------------------------------------
  // Clears that end in error or are cut change nothing

  task automatic test_refused_clears(int counter);
    bit [31:0] start = 32'h0ABC_0000 + 32'(counter) * 32'h0000_0100;
    bit [31:0] value;
    longint events_before;
    int source = main_source(counter);

    test_name = $sformatf("errored clears %s", counter_name[counter]);
    settle();
    deposit(counter, start);
    events_before = driven_total[counter];

    // End a three-beat clear with al_error, with events throughout
    if (counter != FRAMES) for (int i = 1; i <= 14; i++) add_event(source, edge_count + i);
    access(OP_WRITE, COUNTER_ADDR[counter], END_ERROR, 3, 1, 1, $urandom);
    progress($sformatf("clear ending with al_error: status %s, value 0x%08h", status_name[ack_status], ack_value));
    settle();
    read_counter(counter, value);
    if (counter == FRAMES) expect_value("read after the errored clear", value, start + 2);
    else expect_value("read after the errored clear", value, start + driven_total[counter] - events_before);

    // Cut a two-beat clear
    if (counter != FRAMES) for (int i = 1; i <= 14; i++) add_event(source, edge_count + i);
    access(OP_WRITE, COUNTER_ADDR[counter], END_CUT, 2, 0, 1, $urandom);
    progress($sformatf("clear cut by al_cut: status %s, value 0x%08h", status_name[ack_status], ack_value));
    settle();
    read_counter(counter, value);
    if (counter == FRAMES) expect_value("read after the cut clear", value, start + 4);
    else expect_value("read after the cut clear", value, start + driven_total[counter] - events_before);
    progress($sformatf("counter reads 0x%08h, nothing cleared", value));
  endtask

  // ---------------------------------------------------------------------------
  // Drops of packets before and after a clear, with the allocator busy while a report waits

  task automatic test_drop_order();
    bit [31:0] residual;
    bit [31:0] acknowledged;
    bit [31:0] value;
    longint planned_end;

    test_name = "drops around a clear";
    settle();
    idle_follows_reports = 1;
    read_counter(DROPPED, residual);

    // Report four drops up to the frame's end, and two after its acknowledgement
    planned_end = edge_count + 7;
    for (int d = -3; d <= 0; d++) add_event(DROP_REPORT, planned_end + d);
    add_event(DROP_REPORT, planned_end + 12);
    add_event(DROP_REPORT, planned_end + 14);
    cycles(6);
    clear_counter(DROPPED, acknowledged);
    expect_value("clear after four drops", acknowledged, residual + 4);
    settle();
    read_counter(DROPPED, value);
    expect_value("read after two later drops", value, 2);
    progress($sformatf("clear acknowledged %0d drops more than before, %0d counted after it; frame ended at edge %0d, acknowledged at %0d",
                       acknowledged - residual, value, frame_end_edge, ack_edge));

    // Fill the status queue with st_ready low, so that reports wait with rp_ready low
    clear_counter(DROPPED, value);
    reports_refused = 0;
    st_ready_percent = 0;
    for (int i = 1; i <= 12; i++) add_event(DROP_REPORT, edge_count + i);
    cycles(30);
    if (reports_refused == 0) error("rp_ready never fell with the status queue full");
    st_ready_percent = 100;
    settle();
    read_counter(DROPPED, value);
    expect_value("read after twelve drops through a full queue", value, 12);
    progress($sformatf("%0d drops counted through a full status queue, %0d cycles with a report refused", value,
                       reports_refused));
    idle_follows_reports = 0;
  endtask

  // ---------------------------------------------------------------------------
  // Random events, frames and back-pressure, checked by sums only

  task automatic test_random();
    bit [31:0] start [COUNTERS];
    bit [31:0] final_value [COUNTERS];
    longint cleared [COUNTERS];
    longint events_before [4];
    longint frames_after;
    int refused;

    test_name = "random";
    settle();
    for (int k = 0; k < COUNTERS; k++) begin
      read_counter(k, start[k]);
      cleared[k] = 0;
    end
    for (int k = 0; k < 4; k++) events_before[k] = driven_total[k];
    frames_after = 0;
    refused = 0;
    random_events = 1;
    idle_follows_reports = 1;
    st_ready_percent = 60;
    beat_gaps = 1;
    progress($sformatf("%0d frames with events in most cycles and st_ready high 60%% of cycles", random_frames));

    for (int i = 0; i < random_frames; i++) begin
      int counter = int'($urandom_range(COUNTERS - 1));
      int pick = int'($urandom_range(99));
      frame_end_t ending = pick < 8 ? END_ERROR : pick < 14 ? END_CUT : END_NORMAL;
      bit [7:0] opcode = $urandom_range(1) ? OP_WRITE : OP_READ;
      access(opcode, COUNTER_ADDR[counter], ending, int'($urandom_range(1, 3)), int'($urandom_range(4)), 0, $urandom);
      frames_after++;
      if (ack_status != ST_OK) refused++;
      else if (opcode == OP_WRITE) cleared[counter] += ack_value;
      cycles(int'($urandom_range(3)));
      if (i % 100 == 99) progress($sformatf("%0d frames", i + 1));
    end

    random_events = 0;
    st_ready_percent = 100;
    beat_gaps = 0;
    settle();
    for (int k = 0; k < COUNTERS; k++) begin
      read_counter(k, final_value[k], 0);
      frames_after++;
    end
    for (int k = 0; k < 4; k++) begin
      longint events = driven_total[k] - events_before[k];
      progress($sformatf("%s: %0d at the start + %0d events = %0d cleared + %0d read", counter_name[k], start[k],
                         events, cleared[k], final_value[k]));
      expect_value($sformatf("%s sum", counter_name[k]), cleared[k] + longint'(final_value[k]),
                   longint'(start[k]) + events);
      resync(k, final_value[k]);
    end
    progress($sformatf("CNT_CTRL: %0d at the start + %0d frames = %0d cleared + %0d read (%0d frames refused)",
                       start[FRAMES], frames_after, cleared[FRAMES], final_value[FRAMES], refused));
    expect_value("CNT_CTRL sum", cleared[FRAMES] + longint'(final_value[FRAMES]), longint'(start[FRAMES]) + frames_after);
    idle_follows_reports = 0;
  endtask

  // ---------------------------------------------------------------------------
  // FAILED_BANK: while a bank is marked, every write is refused and changes nothing

  task automatic failed_bank_write(bit [31:0] value, bit [3:0] status);
    int acts = fail_acts;
    access(OP_WRITE, ADDR_FAILED_BANK, END_NORMAL, 1, 0, 1, value);
    progress($sformatf("write 0x%08h: status %s, value 0x%08h", value, status_name[ack_status], ack_value));
    if (ack_status != status)
      error($sformatf("FAILED_BANK write 0x%08h: status %s, expected %s", value, status_name[ack_status],
                      status_name[status]));
    if (status != ST_OK && fail_acts != acts) error($sformatf("FAILED_BANK write 0x%08h was refused and still acted", value));
  endtask

  task automatic test_failed_bank();
    bit [31:0] value;
    test_name = "failed bank";
    settle();

    // Write without the valid bit while no bank is marked
    failed_bank_write(32'h0000_0005, ST_OK);
    failed_bank_write(32'h0000_0000, ST_OK);
    if (fail_valid || fail_acts != 0) error("a FAILED_BANK write without the valid bit marked a bank");
    access(OP_READ, ADDR_FAILED_BANK);

    // Mark bank 6
    failed_bank_write(32'h0000_000E, ST_OK);
    if (!fail_valid || fail_bank != 3'd6) error($sformatf("mark of bank 6: fail_valid %b, fail_bank %0d", fail_valid, fail_bank));

    // Write while marked: without the valid bit, with it, and with other bits set
    failed_bank_write(32'h0000_0003, ST_REFUSED);
    failed_bank_write(32'h0000_0000, ST_REFUSED);
    failed_bank_write(32'h0000_0006, ST_REFUSED);
    failed_bank_write(32'h0000_000A, ST_REFUSED);
    failed_bank_write(32'hFFFF_FFF7, ST_REFUSED);
    if (!fail_valid || fail_bank != 3'd6) error($sformatf("refused writes changed the mark: fail_valid %b, fail_bank %0d",
                                                          fail_valid, fail_bank));

    // Read every register afterwards
    access(OP_READ, ADDR_FAILED_BANK);
    access(OP_READ, ADDR_ID);
    for (int k = 0; k < COUNTERS; k++) read_counter(k, value);
    progress($sformatf("fail_bank %0d, %0d mark acted, every register read again", fail_bank, fail_acts));
  endtask

  // ---------------------------------------------------------------------------
  // A core reset cuts a clear and clears every counter

  task automatic start_reset();
    rst_force_n = 0;
    rst = 1;
    monitor_on = 0;
    ack_queue.delete();
    expected_reports.delete();
  endtask

  task automatic end_reset();
    rst_force_n = 1;
    cycles(2);
    rst = 0;
    monitor_on = 1;
    for (int k = 0; k < 4; k++) anchor(k, edge_count - 1, 0);
    frames_model = 0;
    bank_marked = 0;
  endtask

  task automatic test_core_reset();
    bit [31:0] value;
    test_name = "core reset";
    settle();
    for (int k = 0; k < COUNTERS; k++) deposit(k, 32'hFFFF_FFF0 + 32'(k));

    // Take the first beat of a clear, then reset
    al_valid = 1;
    al_ctrl = 1;
    al_sop = 1;
    al_eop = 0;
    al_data = '0;
    al_data[7:0] = OP_WRITE;
    al_data[15:8] = COUNTER_ADDR[CORRECTED];
    wait_taken();
    next_cycle();
    al_valid = 0;
    al_sop = 0;
    start_reset();
    cycles(4);
    end_reset();
    cycles(40);
    if (ack_queue.size() != 0) error("a clear cut by a core reset was acknowledged");
    for (int k = 0; k < COUNTERS; k++) begin
      read_counter(k, value);
      expect_value($sformatf("%s after the reset", counter_name[k]), value, k == FRAMES ? 5 : 0);
    end
    progress("no acknowledgement for the cut clear, every counter 0 after the reset");
    access(OP_READ, ADDR_FAILED_BANK);
    expect_value("FAILED_BANK after the reset", ack_value, 0);
    if (fail_valid) error("fail_valid still high after the core reset");
    progress($sformatf("FAILED_BANK reads 0x%08h after the reset", ack_value));
  endtask

  // ---------------------------------------------------------------------------
  // Run

  initial begin
    longint start_edge;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("frames=%d", random_frames));
    void'($urandom(seed));
    frame_subport = 5'd3;
    idle_low_until = 0;
    progress($sformatf("seed %0d, clk_core %.3f ns", seed, period_ns));

    start_reset();
    cycles(4);
    end_reset();
    cycles(4);

    test_reset_values();
    test_clearing_edge();
    for (int k = 0; k < 4; k++) test_saturation(k);
    test_frame_counter();
    for (int k = 0; k < 4; k++) test_ordinary(k);
    for (int k = 0; k < COUNTERS; k++) test_refused_clears(k);
    test_drop_order();
    start_edge = edge_count;
    test_random();
    test_failed_bank();
    test_core_reset();

    test_name = "end";
    settle();
    if (expected_reports.size() != 0) error($sformatf("%0d drop reports never reached st_", expected_reports.size()));
    progress($sformatf("%0d status words, %0d edges", status_words, edge_count));
    if (errors == 0) $display("UNIT PASS");
    else $display("UNIT FAIL (%0d errors)", errors);
    $finish;
  end

  // Watchdog
  initial begin
    #(time_limit_ns);
    error("watchdog: still running");
    $display("UNIT FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
