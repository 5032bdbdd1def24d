// Unknown control outputs after reset
`timescale 1ps / 1ps
module ibw_xcheck_tb;

  localparam time CORE_PERIOD = 1000;
  localparam time RX_PERIOD = 1280;
  localparam int RESET_RX_CYCLES = 16;
  localparam int IDLE_CYCLES = 100;
  localparam int RUN_CYCLES = 900;

  logic         clk_core = 1'b0;
  logic         clk_rx = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_rx_n = 1'b0;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [43:0]  scan_in = '0;
  wire  [43:0]  scan_out;

  logic         rx_valid = 1'b0;
  wire          rx_ready;
  logic [255:0] rx_data = '0;
  logic         rx_sop = 1'b0;
  logic [1:0]   rx_sop_lane = '0;
  logic         rx_eop = 1'b0;
  logic [4:0]   rx_eop_byte = '0;
  logic [4:0]   rx_subport = '0;
  logic         rx_ctrl = 1'b0;
  logic         rx_error = 1'b0;

  logic         rd_req_valid = 1'b0;
  wire          rd_req_ready;
  logic [2:0]   rd_req_bank = '0;
  logic [5:0]   rd_req_row = '0;
  logic [1:0]   rd_req_beats = '0;
  logic [1:0]   rd_req_op = '0;
  wire          rd_data_valid;
  wire  [255:0] rd_data;
  wire          rd_data_last;
  wire          rd_data_err;
  wire          rd_data_rebuilt;

  wire          st_valid;
  logic         st_ready = 1'b1;
  wire  [63:0]  st_data;

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  always #(RX_PERIOD / 2) clk_rx = ~clk_rx;

  ibw_top dut (.*);

  // Check every control output from the end of reset on
  bit out_of_reset = 1'b0;
  int unknown_count = 0;
  int core_cycles = 0;
  int rx_cycles = 0;

  task automatic report_unknown(string name, string value);
    unknown_count++;
    if (unknown_count <= 10) begin
      $display("xcheck: %s is %s at %0t ps", name, value, $time);
    end
  endtask

  always @(negedge clk_core) begin
    if (out_of_reset) begin
      core_cycles++;
      if ($isunknown(rd_req_ready)) report_unknown("rd_req_ready", $sformatf("%b", rd_req_ready));
      if ($isunknown(rd_data_valid)) report_unknown("rd_data_valid", $sformatf("%b", rd_data_valid));
      if ($isunknown(rd_data_last)) report_unknown("rd_data_last", $sformatf("%b", rd_data_last));
      if ($isunknown(rd_data_err)) report_unknown("rd_data_err", $sformatf("%b", rd_data_err));
      if ($isunknown(rd_data_rebuilt)) report_unknown("rd_data_rebuilt", $sformatf("%b", rd_data_rebuilt));
      if ($isunknown(st_valid)) report_unknown("st_valid", $sformatf("%b", st_valid));
      if (rd_data_valid === 1'b1 && $isunknown(rd_data)) report_unknown("rd_data", $sformatf("%h", rd_data));
      if (st_valid === 1'b1 && $isunknown(st_data)) report_unknown("st_data", $sformatf("%h", st_data));
    end
  end

  always @(negedge clk_rx) begin
    if (out_of_reset) begin
      rx_cycles++;
      if ($isunknown(rx_ready)) report_unknown("rx_ready", $sformatf("%b", rx_ready));
    end
  end

  // Collect status words and read beats
  logic [63:0] reports [$];
  int page_reports = 0;
  int acks = 0;
  int read_beats = 0;
  int read_pages = 0;
  bit counters_seen [logic [7:0]];
  int refusals = 0;

  always @(posedge clk_core) begin
    if (st_valid === 1'b1 && st_ready) begin
      case (st_data[63:62])
        2'd0: begin
          page_reports++;
          reports.push_back(st_data);
        end
        2'd2: begin
          acks++;
          $display("xcheck: acknowledgement of register 0x%02h, status %0d, value 0x%08h",
                   st_data[41:34], st_data[61:58], st_data[31:0]);
          counters_seen[st_data[41:34]] = 1'b1;
          if (st_data[41:34] == 8'h01 && st_data[61:58] == 4'd5) refusals++;
        end
        default: begin
          $display("xcheck: status word of kind %0d", st_data[63:62]);
        end
      endcase
    end
    if (rd_data_valid === 1'b1) begin
      read_beats++;
      if (rd_data_last === 1'b1) begin
        read_pages++;
      end
    end
  end

  // MAC stream, one beat at a time
  task automatic send_beat(logic [255:0] data, logic sop, logic eop, logic [4:0] eop_byte,
                           logic [4:0] subport, logic ctrl);
    rx_valid <= 1'b1;
    rx_data <= data;
    rx_sop <= sop;
    rx_sop_lane <= '0;
    rx_eop <= eop;
    rx_eop_byte <= eop_byte;
    rx_subport <= subport;
    rx_ctrl <= ctrl;
    rx_error <= 1'b0;
    do @(posedge clk_rx); while (rx_ready !== 1'b1);
    rx_valid <= 1'b0;
    rx_sop <= 1'b0;
    rx_eop <= 1'b0;
  endtask

  // Send a packet of the given length in bytes
  task automatic send_packet(int bytes, logic [4:0] subport);
    int beats = (bytes + 31) / 32;
    for (int beat = 0; beat < beats; beat++) begin
      send_beat({8{$urandom}}, beat == 0, beat == beats - 1, 5'((bytes - 1) % 32), subport, 1'b0);
    end
  endtask

  // Send a two-beat control frame
  task automatic send_frame(logic [7:0] opcode, logic [7:0] address, logic [7:0] tag, logic [31:0] value);
    logic [255:0] first = '0;
    first[7:0] = opcode;
    first[15:8] = address;
    first[23:16] = tag;
    first[63:32] = value;
    send_beat(first, 1'b1, 1'b0, 5'd0, 5'd0, 1'b1);
    send_beat('0, 1'b0, 1'b1, 5'd31, 5'd0, 1'b1);
  endtask

  // Egress: read and release each reported page
  initial begin
    logic [63:0] report;
    wait (out_of_reset);
    forever begin
      @(posedge clk_core);
      if (reports.size() > 0) begin
        report = reports.pop_front();
        rd_req_valid <= 1'b1;
        rd_req_bank <= report[53:51];
        rd_req_row <= report[50:45];
        rd_req_beats <= report[44:43];
        rd_req_op <= 2'd1;
        do @(posedge clk_core); while (rd_req_ready !== 1'b1);
        rd_req_valid <= 1'b0;
      end
    end
  end

  // Stop a run whose handshakes never complete
  initial begin
    #(4 * RUN_CYCLES * CORE_PERIOD);
    $display("xcheck: FAIL (timed out after %0d core cycles, %0d unknown output samples)", core_cycles, unknown_count);
    $error("time-out");
    $finish;
  end

  // Reset, idle, then light traffic
  int frames = 0;
  initial begin
    $display("xcheck: both resets low for %0d clk_rx cycles", RESET_RX_CYCLES);
    #(RESET_RX_CYCLES * RX_PERIOD);
    rst_core_n = 1'b1;
    rst_rx_n = 1'b1;
    out_of_reset = 1'b1;
    $display("xcheck: resets released at %0t ps, checking outputs", $time);

    repeat (IDLE_CYCLES) @(posedge clk_core);
    $display("xcheck: %0d idle cycles done, sending traffic", IDLE_CYCLES);

    // Shorten the idle close, so that stripes close and write their parity within the run
    send_frame(8'd1, 8'h02, 8'd1, 32'd24);
    frames++;
    send_packet(200, 5'd0);
    send_packet(64, 5'd1);
    send_packet(300, 5'd2);
    send_packet(130, 5'd0);
    send_frame(8'd2, 8'h00, 8'd2, 32'd0);
    frames++;

    repeat (300) @(posedge clk_core);

    // Read the error counters, which the partitions' accumulator and read checks feed
    send_frame(8'd2, 8'h10, 8'd3, 32'd0);
    send_frame(8'd2, 8'h11, 8'd4, 32'd0);
    send_frame(8'd2, 8'h12, 8'd5, 32'd0);
    frames += 3;

    // Mark bank 5 failed, then write FAILED_BANK with bit 3 clear, which is refused while the mark stands
    send_frame(8'd1, 8'h01, 8'd6, 32'h0000_000d);
    send_frame(8'd1, 8'h01, 8'd7, 32'h0000_0005);
    frames += 2;

    while (core_cycles < RUN_CYCLES) @(posedge clk_core);

    // Judge the run
    $display("xcheck: %0d core and %0d rx cycles checked, %0d page reports, %0d pages and %0d beats read, %0d of %0d frames acknowledged, %0d refused",
             core_cycles, rx_cycles, page_reports, read_pages, read_beats, acks, frames, refusals);
    if (unknown_count != 0) begin
      $display("xcheck: FAIL (%0d unknown output samples after reset)", unknown_count);
      $error("unknown outputs");
    end else if (page_reports == 0 || read_pages != page_reports || acks != frames
                 || !counters_seen.exists(8'h10) || !counters_seen.exists(8'h11)) begin
      $display("xcheck: FAIL (the traffic did not complete, so the outputs were not exercised)");
      $error("traffic incomplete");
    end else if (refusals != 1) begin
      $display("xcheck: FAIL (%0d refusals of FAILED_BANK writes while a bank is marked, expected 1)", refusals);
      $error("refusal not seen");
    end else begin
      $display("xcheck: PASS (0 unknown output samples in %0d core cycles after reset)", core_cycles);
    end
    $finish;
  end

endmodule
