module bfr_top #(
  parameter int BFLY_UNITS = 2
) (
  input  logic        core_clk,
  input  logic        mac_clk,
  input  logic        reg_clk_en,
  input  logic        core_rst_n,
  input  logic        reg_rst_n,
  input  logic        mac_rst_n,
  output logic        irq,

  input  logic [63:0] fb_axis_tdata,
  input  logic [7:0]  fb_axis_tkeep,
  input  logic        fb_axis_tlast,
  input  logic        fb_axis_tvalid,
  output logic        fb_axis_tready,

  output logic [63:0] pc_axis_tdata,
  output logic [15:0] pc_axis_tuser,
  output logic        pc_axis_tlast,
  output logic        pc_axis_tvalid,
  input  logic        pc_axis_tready,

  input  logic [7:0]  axil_awaddr,
  input  logic        axil_awvalid,
  output logic        axil_awready,
  input  logic [31:0] axil_wdata,
  input  logic [3:0]  axil_wstrb,
  input  logic        axil_wvalid,
  output logic        axil_wready,
  output logic [1:0]  axil_bresp,
  output logic        axil_bvalid,
  input  logic        axil_bready,
  input  logic [7:0]  axil_araddr,
  input  logic        axil_arvalid,
  output logic        axil_arready,
  output logic [31:0] axil_rdata,
  output logic [1:0]  axil_rresp,
  output logic        axil_rvalid,
  input  logic        axil_rready,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // clocks and resets
  logic reg_clk;
  logic core_rst_q_n;
  logic reg_rst_q_n;
  logic mac_rst_q_n;
  logic fe_rst_n;
  logic unpack_rst_n;
  logic core_in_reset;
  logic reg_edge;
  logic test_en;
  logic fifo_resetting;

  bfr_reset_ctrl u_reset_ctrl (
    .core_clk      (core_clk),
    .mac_clk       (mac_clk),
    .reg_clk_en    (reg_clk_en),
    .core_rst_n_in (core_rst_n),
    .reg_rst_n_in  (reg_rst_n),
    .mac_rst_n_in  (mac_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .fifo_resetting(fifo_resetting),
    .reg_clk       (reg_clk),
    .core_rst_n    (core_rst_q_n),
    .reg_rst_n     (reg_rst_q_n),
    .mac_rst_n     (mac_rst_q_n),
    .fe_rst_n      (fe_rst_n),
    .unpack_rst_n  (unpack_rst_n),
    .core_in_reset (core_in_reset),
    .reg_edge      (reg_edge),
    .test_en       (test_en)
  );

  // registers
  logic        auto_replay;
  logic [23:0] window_start;
  logic        replay_cmd_valid;
  logic [1:0]  replay_cmd_slot;
  logic        replay_queue_full;
  logic [3:0]  slot_valid;
  logic        busy;
  logic        ev_report_ok;
  logic        ev_report_dropped;
  logic        ev_replay_done;
  logic        ev_replay_refused;
  logic        ev_profile_stored;
  logic [1:0]  ev_profile_slot;

  bfr_regs #(
    .BFLY_UNITS (BFLY_UNITS)
  ) u_regs (
    .reg_clk          (reg_clk),
    .reg_rst_n        (reg_rst_q_n),
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_q_n),
    .reg_edge         (reg_edge),
    .core_in_reset    (core_in_reset),
    .axil_awaddr      (axil_awaddr),
    .axil_awvalid     (axil_awvalid),
    .axil_awready     (axil_awready),
    .axil_wdata       (axil_wdata),
    .axil_wstrb       (axil_wstrb),
    .axil_wvalid      (axil_wvalid),
    .axil_wready      (axil_wready),
    .axil_bresp       (axil_bresp),
    .axil_bvalid      (axil_bvalid),
    .axil_bready      (axil_bready),
    .axil_araddr      (axil_araddr),
    .axil_arvalid     (axil_arvalid),
    .axil_arready     (axil_arready),
    .axil_rdata       (axil_rdata),
    .axil_rresp       (axil_rresp),
    .axil_rvalid      (axil_rvalid),
    .axil_rready      (axil_rready),
    .irq              (irq),
    .auto_replay      (auto_replay),
    .window_start     (window_start),
    .replay_cmd_valid (replay_cmd_valid),
    .replay_cmd_slot  (replay_cmd_slot),
    .replay_queue_full(replay_queue_full),
    .slot_valid       (slot_valid),
    .busy             (busy),
    .fifo_resetting   (fifo_resetting),
    .ev_report_ok     (ev_report_ok),
    .ev_report_dropped(ev_report_dropped),
    .ev_replay_done   (ev_replay_done),
    .ev_replay_refused(ev_replay_refused),
    .ev_profile_stored(ev_profile_stored),
    .ev_profile_slot  (ev_profile_slot)
  );

  // feedback ingress
  logic        beat_valid;
  logic        beat_ready;
  logic [63:0] beat_data;
  logic [7:0]  beat_keep;
  logic        beat_last;
  logic        in_report;
  logic        report_counted;

  bfr_fb_ingress u_fb_ingress (
    .mac_clk       (mac_clk),
    .mac_rst_n     (mac_rst_q_n),
    .core_clk      (core_clk),
    .fb_axis_tdata (fb_axis_tdata),
    .fb_axis_tkeep (fb_axis_tkeep),
    .fb_axis_tlast (fb_axis_tlast),
    .fb_axis_tvalid(fb_axis_tvalid),
    .fb_axis_tready(fb_axis_tready),
    .beat_valid    (beat_valid),
    .beat_ready    (beat_ready),
    .beat_data     (beat_data),
    .beat_keep     (beat_keep),
    .beat_last     (beat_last),
    .in_report     (in_report),
    .report_counted(report_counted),
    .report_dropped(ev_report_dropped & core_rst_q_n),
    .fifo_resetting(fifo_resetting),
    .test_en       (test_en)
  );

  // unpacker
  logic         tone_valid;
  logic         tone_ready;
  logic [5:0]   tone_index;
  logic [259:0] tone_angles;
  logic [1:0]   tone_slot;
  logic         tone_last;
  logic         tone_abort;
  logic         ct_free;
  logic         ct_report_done;

  bfr_unpack u_unpack (
    .clk              (core_clk),
    .rst_n            (unpack_rst_n),
    .beat_valid       (beat_valid),
    .beat_ready       (beat_ready),
    .beat_data        (beat_data),
    .beat_keep        (beat_keep),
    .beat_last        (beat_last),
    .in_report        (in_report),
    .report_counted   (report_counted),
    .fifo_resetting   (fifo_resetting),
    .ct_free          (ct_free),
    .ct_report_done   (ct_report_done),
    .tone_valid       (tone_valid),
    .tone_ready       (tone_ready),
    .tone_index       (tone_index),
    .tone_angles      (tone_angles),
    .tone_slot        (tone_slot),
    .tone_last        (tone_last),
    .tone_abort       (tone_abort),
    .ev_report_ok     (ev_report_ok),
    .ev_report_dropped(ev_report_dropped)
  );

  // angle decoder
  logic         dec_valid;
  logic         dec_ready;
  logic [5:0]   dec_index;
  logic [511:0] dec_matrix;
  logic [1:0]   dec_slot;
  logic         dec_last;
  logic         dec_abort;

  bfr_angle_decode u_angle_decode (
    .clk        (core_clk),
    .rst_n      (fe_rst_n),
    .in_valid   (tone_valid),
    .in_ready   (tone_ready),
    .in_index   (tone_index),
    .in_angles  (tone_angles),
    .in_slot    (tone_slot),
    .in_last    (tone_last),
    .in_abort   (tone_abort),
    .out_valid  (dec_valid),
    .out_ready  (dec_ready),
    .out_index  (dec_index),
    .out_matrix (dec_matrix),
    .out_slot   (dec_slot),
    .out_last   (dec_last),
    .out_abort  (dec_abort)
  );

  // phase aligner
  logic         ct_wr_valid;
  logic         ct_wr_ready;
  logic [5:0]   ct_wr_index;
  logic [511:0] ct_wr_matrix;
  logic [1:0]   ct_wr_slot;
  logic         ct_wr_last;
  logic         ct_wr_abort;

  bfr_phase_align u_phase_align (
    .clk        (core_clk),
    .rst_n      (fe_rst_n),
    .in_valid   (dec_valid),
    .in_ready   (dec_ready),
    .in_index   (dec_index),
    .in_matrix  (dec_matrix),
    .in_slot    (dec_slot),
    .in_last    (dec_last),
    .in_abort   (dec_abort),
    .out_valid  (ct_wr_valid),
    .out_ready  (ct_wr_ready),
    .out_index  (ct_wr_index),
    .out_matrix (ct_wr_matrix),
    .out_slot   (ct_wr_slot),
    .out_last   (ct_wr_last),
    .out_abort  (ct_wr_abort)
  );

  // transform, corner-turn, profile store and precoder egress
  bfr_transform #(
    .BFLY_UNITS (BFLY_UNITS)
  ) u_transform (
    .clk              (core_clk),
    .rst_n            (core_rst_q_n),
    .fe_rst_n         (fe_rst_n),
    .test_en          (test_en),
    .ct_wr_valid      (ct_wr_valid),
    .ct_wr_ready      (ct_wr_ready),
    .ct_wr_index      (ct_wr_index),
    .ct_wr_matrix     (ct_wr_matrix),
    .ct_wr_slot       (ct_wr_slot),
    .ct_wr_last       (ct_wr_last),
    .ct_wr_abort      (ct_wr_abort),
    .ct_free          (ct_free),
    .ct_report_done   (ct_report_done),
    .auto_replay      (auto_replay),
    .window_start     (window_start),
    .replay_cmd_valid (replay_cmd_valid),
    .replay_cmd_slot  (replay_cmd_slot),
    .replay_queue_full(replay_queue_full),
    .slot_valid       (slot_valid),
    .busy             (busy),
    .ev_replay_done   (ev_replay_done),
    .ev_replay_refused(ev_replay_refused),
    .ev_profile_stored(ev_profile_stored),
    .ev_profile_slot  (ev_profile_slot),
    .pc_axis_tdata    (pc_axis_tdata),
    .pc_axis_tuser    (pc_axis_tuser),
    .pc_axis_tlast    (pc_axis_tlast),
    .pc_axis_tvalid   (pc_axis_tvalid),
    .pc_axis_tready   (pc_axis_tready)
  );

  // scan chains are stitched in layout
  assign scan_out = '0;

endmodule
