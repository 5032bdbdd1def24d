// Input FIFO between the MAC and core clocks

module ibw_rx_fifo (
  input  logic         clk_rx,
  input  logic         rst_rx_n,
  input  logic         clk_core,
  input  logic         core_rst,
  input  logic         scan_en,
  input  logic         scan_mode,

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

  output logic         out_valid,
  input  logic         out_ready,
  output logic [255:0] out_data,
  output logic         out_sop,
  output logic [1:0]   out_sop_lane,
  output logic         out_eop,
  output logic [4:0]   out_eop_byte,
  output logic [4:0]   out_subport,
  output logic         out_ctrl,
  output logic         out_error,
  output logic         rx_cut
);

  localparam int DEPTH = 16;
  localparam int WORD = 272;

  logic            rx_reset;
  logic            core_reset_rx;
  logic            read_reset_rx;
  logic            write_rst;
  logic            write_reset_q;
  logic            rx_reset_core;
  logic            write_reset_core;
  logic            read_rst;
  logic            read_reset_q;

  logic            ready_q;
  logic            push;
  logic [4:0]      write_bin;
  logic [4:0]      write_gray;
  logic [4:0]      read_gray_rx;
  logic [4:0]      read_bin_rx;
  logic [4:0]      count_rx;
  logic [WORD-1:0] write_word;
  logic [DEPTH-1:0] entry_write;
  logic [DEPTH-1:0] entry_clk;
  logic [WORD-1:0] entry [DEPTH];

  logic [4:0]      write_gray_core;
  logic [4:0]      read_bin;
  logic [4:0]      read_gray;
  logic            empty;
  logic            load;
  logic            pop;
  logic            out_clk;
  logic [WORD-1:0] out_word;

  // Own reset of the MAC side
  ibw_reset_sync u_rx_reset (
    .clk       (clk_rx),
    .rst_n     (rst_rx_n),
    .test_mode (scan_mode),
    .rst       (rx_reset)
  );

  // Bring the core reset and the read side state into clk_rx
  ibw_sync #(.WIDTH(2)) u_core_in_rx (
    .clk (clk_rx),
    .rst (1'b0),
    .d   ({read_reset_q, core_rst}),
    .q   ({read_reset_rx, core_reset_rx})
  );

  // Bring the rx reset and the write side state into clk_core
  ibw_sync #(.WIDTH(2)) u_rx_in_core (
    .clk (clk_core),
    .rst (1'b0),
    .d   ({write_reset_q, rx_reset}),
    .q   ({write_reset_core, rx_reset_core})
  );

  assign write_rst = rx_reset | core_reset_rx;
  assign read_rst = core_rst | rx_reset_core | write_reset_core;
  assign rx_cut = rx_reset_core;

  // Register each side's reset state for the other side
  always_ff @(posedge clk_rx) begin
    write_reset_q <= write_rst;
  end

  always_ff @(posedge clk_core) begin
    read_reset_q <= read_rst;
  end

  // Synchronize the read pointer
  ibw_sync #(.WIDTH(5)) u_read_pointer_sync (
    .clk (clk_rx),
    .rst (write_rst),
    .d   (read_gray),
    .q   (read_gray_rx)
  );

  // Convert it to binary
  for (genvar i = 0; i < 5; i++) begin : g_read_bin_rx
    assign read_bin_rx[i] = ^read_gray_rx[4:i];
  end

  assign count_rx = write_bin - read_bin_rx;

  // Take a beat only on the registered ready, so every write is a whole one.
  // The core reset lowers rx_ready one edge before it resets the write side.
  assign push = rx_valid & ready_q & ~core_reset_rx;
  assign rx_ready = ready_q & ~core_reset_rx & rst_rx_n;

  // Keep ready low until the read side has left reset
  always_ff @(posedge clk_rx) begin
    if (write_rst | read_reset_rx) begin
      ready_q <= 1'b0;
    end else if (push) begin
      ready_q <= count_rx != 5'd15;
    end else begin
      ready_q <= ~count_rx[4];
    end
  end

  // Hold the write pointer in reset until the read side is in reset too.
  // A running read side therefore never sees it jump.
  always_ff @(posedge clk_rx) begin
    if (write_rst & read_reset_rx) begin
      write_bin <= '0;
      write_gray <= '0;
    end else if (push) begin
      write_bin <= write_bin + 5'd1;
      write_gray <= (write_bin + 5'd1) ^ ((write_bin + 5'd1) >> 1);
    end
  end

  // Write the entries
  assign write_word = {rx_error, rx_ctrl, rx_subport, rx_eop_byte, rx_eop, rx_sop_lane, rx_sop, rx_data};

  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    assign entry_write[k] = push & (write_bin[3:0] == 4'(k));

    ibw_clock_gate u_gate (
      .clk         (clk_rx),
      .enable      (entry_write[k]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[k])
    );

    logic [WORD-1:0] word_q;

    always_ff @(posedge entry_clk[k]) begin
      word_q <= write_word;
    end

    assign entry[k] = word_q;
  end

  // Synchronize the write pointer
  ibw_sync #(.WIDTH(5)) u_write_pointer_sync (
    .clk (clk_core),
    .rst (read_rst),
    .d   (write_gray),
    .q   (write_gray_core)
  );

  assign empty = write_gray_core == read_gray;
  assign load = ~out_valid | out_ready;
  assign pop = load & ~empty & ~read_rst;

  // Clear the read pointer only while the write side is in reset
  always_ff @(posedge clk_core) begin
    if (write_reset_core) begin
      read_bin <= '0;
      read_gray <= '0;
    end else if (pop) begin
      read_bin <= read_bin + 5'd1;
      read_gray <= (read_bin + 5'd1) ^ ((read_bin + 5'd1) >> 1);
    end
  end

  // Register the read beat
  always_ff @(posedge clk_core) begin
    if (read_rst) begin
      out_valid <= 1'b0;
    end else if (load) begin
      out_valid <= ~empty;
    end
  end

  ibw_clock_gate u_out_gate (
    .clk         (clk_core),
    .enable      (pop),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_word <= entry[read_bin[3:0]];
  end

  assign {out_error, out_ctrl, out_subport, out_eop_byte, out_eop, out_sop_lane, out_sop, out_data} = out_word;

endmodule
