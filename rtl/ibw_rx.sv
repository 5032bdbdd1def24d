// MAC input path

module ibw_rx (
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

  logic         beat_valid;
  logic         beat_ready;
  logic [255:0] beat_data;
  logic         beat_sop;
  logic [1:0]   beat_sop_lane;
  logic         beat_eop;
  logic [4:0]   beat_eop_byte;
  logic [4:0]   beat_subport;
  logic         beat_ctrl;
  logic         beat_error;
  logic         rx_cut;

  ibw_rx_fifo u_fifo (
    .clk_rx       (clk_rx),
    .rst_rx_n     (rst_rx_n),
    .clk_core     (clk_core),
    .core_rst     (core_rst),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .rx_valid     (rx_valid),
    .rx_ready     (rx_ready),
    .rx_data      (rx_data),
    .rx_sop       (rx_sop),
    .rx_sop_lane  (rx_sop_lane),
    .rx_eop       (rx_eop),
    .rx_eop_byte  (rx_eop_byte),
    .rx_subport   (rx_subport),
    .rx_ctrl      (rx_ctrl),
    .rx_error     (rx_error),
    .out_valid    (beat_valid),
    .out_ready    (beat_ready),
    .out_data     (beat_data),
    .out_sop      (beat_sop),
    .out_sop_lane (beat_sop_lane),
    .out_eop      (beat_eop),
    .out_eop_byte (beat_eop_byte),
    .out_subport  (beat_subport),
    .out_ctrl     (beat_ctrl),
    .out_error    (beat_error),
    .rx_cut       (rx_cut)
  );

  ibw_align u_align (
    .clk_core     (clk_core),
    .rst          (core_rst),
    .cut          (rx_cut),
    .scan_en      (scan_en),
    .in_valid     (beat_valid),
    .in_ready     (beat_ready),
    .in_data      (beat_data),
    .in_sop       (beat_sop),
    .in_sop_lane  (beat_sop_lane),
    .in_eop       (beat_eop),
    .in_eop_byte  (beat_eop_byte),
    .in_subport   (beat_subport),
    .in_ctrl      (beat_ctrl),
    .in_error     (beat_error),
    .al_valid     (al_valid),
    .al_ready     (al_ready),
    .al_data      (al_data),
    .al_sop       (al_sop),
    .al_eop       (al_eop),
    .al_last_byte (al_last_byte),
    .al_subport   (al_subport),
    .al_ctrl      (al_ctrl),
    .al_error     (al_error),
    .al_cut       (al_cut)
  );

endmodule
