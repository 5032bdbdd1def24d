// Packet aligner

module ibw_align (
  input  logic         clk_core,
  input  logic         rst,
  input  logic         cut,
  input  logic         scan_en,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [255:0] in_data,
  input  logic         in_sop,
  input  logic [1:0]   in_sop_lane,
  input  logic         in_eop,
  input  logic [4:0]   in_eop_byte,
  input  logic [4:0]   in_subport,
  input  logic         in_ctrl,
  input  logic         in_error,

  output logic         al_valid,
  input  logic         al_ready,
  output logic [255:0] al_data,
  output logic         al_sop,
  output logic         al_eop,
  output logic [4:0]   al_last_byte,
  output logic [4:0]   al_subport,
  output logic         al_ctrl,
  output logic         al_error,
  output logic         al_cut
);

  logic         align_rst;
  logic         open_q;
  logic         started_q;
  logic         split_q;
  logic [1:0]   shift_q;
  logic [4:0]   subport_q;
  logic         ctrl_q;
  logic [255:0] held_q;
  logic         out_open_q;
  logic         out_open;

  logic         continuing;
  logic         start_direct;
  logic         first_beat;
  logic         split;
  logic         emit;
  logic         out_free;
  logic         take;
  logic         load_out;
  logic         held_clk;
  logic         out_clk;

  logic [1:0]   shift_select;
  logic [255:0] low_half;
  logic [447:0] window;
  logic [255:0] shifted;
  logic [255:0] next_data;
  logic         next_sop;
  logic         next_eop;
  logic [4:0]   next_last_byte;

  assign align_rst = rst | cut;

  // Decide what the input beat emits
  assign continuing = open_q & (in_eop | ~in_sop);
  assign start_direct = in_sop & (in_sop_lane == 2'd0);
  assign first_beat = continuing | start_direct;

  // An end at or past the packet's own lane leaves a second aligned beat
  assign split = continuing & in_eop & (shift_q != 2'd0) & (in_eop_byte[4:3] >= shift_q);

  assign emit = in_valid & (split_q | first_beat);
  assign out_free = ~al_valid | al_ready;
  assign in_ready = split_q ? out_free : (~first_beat | (out_free & ~split));
  assign take = in_valid & in_ready;
  assign load_out = emit & out_free;

  // Track the packet at the input
  always_ff @(posedge clk_core) begin
    if (align_rst) begin
      open_q <= 1'b0;
      started_q <= 1'b0;
      split_q <= 1'b0;
    end else begin
      if (take) begin
        split_q <= 1'b0;
      end else if (load_out & split) begin
        split_q <= 1'b1;
      end

      if (take) begin
        if (in_sop) begin
          open_q <= 1'b1;
          started_q <= in_sop_lane == 2'd0;
        end else if (continuing & in_eop) begin
          open_q <= 1'b0;
        end else if (continuing) begin
          started_q <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (take & in_sop) begin
      shift_q <= in_sop_lane;
      subport_q <= in_subport;
      ctrl_q <= in_ctrl;
    end
  end

  // Keep the previous beat for the bytes of the next aligned beat
  ibw_clock_gate u_held_gate (
    .clk         (clk_core),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_q <= in_data;
  end

  // Shift by whole lanes, with the selects taken from registers only.
  // Whether the beat continues a packet is the late select, at the end.
  assign low_half = (split_q | (shift_q == 2'd0)) ? in_data : held_q;
  assign window = {in_data[191:0], low_half};

  always_comb begin
    case (shift_q)
      2'd0:    shifted = window[255:0];
      2'd1:    shifted = window[319:64];
      2'd2:    shifted = window[383:128];
      default: shifted = window[447:192];
    endcase
  end

  assign next_data = continuing ? shifted : in_data;
  assign shift_select = continuing ? shift_q : 2'd0;

  assign next_sop = ~split_q & (~continuing | ~started_q);
  assign next_eop = split_q | (continuing & in_eop & ~split);
  assign next_last_byte = in_eop_byte - {shift_select, 3'b000};

  // Register the aligned beat
  always_ff @(posedge clk_core) begin
    if (align_rst) begin
      al_valid <= 1'b0;
    end else if (out_free) begin
      al_valid <= emit;
    end
  end

  ibw_clock_gate u_out_gate (
    .clk         (clk_core),
    .enable      (load_out),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    al_data <= next_data;
    al_sop <= next_sop;
    al_eop <= next_eop;
    al_last_byte <= next_last_byte;
    al_subport <= continuing ? subport_q : in_subport;
    al_ctrl <= continuing ? ctrl_q : in_ctrl;
    al_error <= in_error;
  end

  // Cut the packet that the output side has started, counting a beat
  // taken at the edge where the cut arrives
  assign out_open = (al_valid & al_ready) ? ~al_eop & (al_sop | out_open_q) : out_open_q;

  always_ff @(posedge clk_core) begin
    if (align_rst) begin
      out_open_q <= 1'b0;
    end else begin
      out_open_q <= out_open;
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst) begin
      al_cut <= 1'b0;
    end else begin
      al_cut <= cut & out_open;
    end
  end

endmodule
