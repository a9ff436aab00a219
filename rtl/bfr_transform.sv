module bfr_transform #(
  parameter int BFLY_UNITS = 3
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         fe_rst_n,
  input  logic         test_en,

  input  logic         ct_wr_valid,
  output logic         ct_wr_ready,
  input  logic [5:0]   ct_wr_index,
  input  logic [511:0] ct_wr_matrix,
  input  logic [1:0]   ct_wr_slot,
  input  logic         ct_wr_last,
  input  logic         ct_wr_abort,
  output logic         ct_free,
  output logic         ct_report_done,

  input  logic         auto_replay,
  input  logic [23:0]  window_start,
  input  logic         replay_cmd_valid,
  input  logic [1:0]   replay_cmd_slot,
  output logic         replay_queue_full,
  output logic [3:0]   slot_valid,
  output logic         busy,
  output logic         ev_replay_done,
  output logic         ev_replay_refused,
  output logic         ev_profile_stored,
  output logic [1:0]   ev_profile_slot,

  output logic [63:0]  pc_axis_tdata,
  output logic [15:0]  pc_axis_tuser,
  output logic         pc_axis_tlast,
  output logic         pc_axis_tvalid,
  input  logic         pc_axis_tready
);

  localparam int UNITS = BFLY_UNITS;

  // corner-turn
  logic         job_valid;
  logic         job_buffer;
  logic [1:0]   job_slot;
  logic         job_auto;
  logic         release_valid;
  logic [1:0]   release_slot;
  logic         release_buffer;
  logic         ct_rd_valid;
  logic         ct_rd_buffer;
  logic [5:0]   ct_rd_tone;
  localparam int LANES = (UNITS + 1) / 2;

  logic [LANES-1:0]    ct_rd_lane_enable;
  logic [3*LANES-1:0]  ct_rd_lane_word;
  logic [64*LANES-1:0] ct_rd_lane_data;

  bfr_corner_turn #(
    .LANES (LANES)
  ) u_corner_turn (
    .clk           (clk),
    .rst_n         (rst_n),
    .fe_rst_n      (fe_rst_n),
    .test_en       (test_en),
    .ct_wr_valid   (ct_wr_valid),
    .ct_wr_ready   (ct_wr_ready),
    .ct_wr_index   (ct_wr_index),
    .ct_wr_matrix  (ct_wr_matrix),
    .ct_wr_slot    (ct_wr_slot),
    .ct_wr_last    (ct_wr_last),
    .ct_wr_abort   (ct_wr_abort),
    .ct_free       (ct_free),
    .ct_report_done(ct_report_done),
    .auto_replay   (auto_replay),
    .job_valid     (job_valid),
    .job_buffer    (job_buffer),
    .job_slot      (job_slot),
    .job_auto      (job_auto),
    .release_valid (release_valid),
    .release_buffer(release_buffer),
    .rd_valid      (ct_rd_valid),
    .rd_buffer     (ct_rd_buffer),
    .rd_tone       (ct_rd_tone),
    .rd_lane_enable(ct_rd_lane_enable),
    .rd_lane_word  (ct_rd_lane_word),
    .rd_lane_data  (ct_rd_lane_data)
  );

  // profile store
  logic        ps_wr_valid;
  logic [1:0]  ps_wr_slot;
  logic [7:0]  ps_wr_addr;
  logic [63:0] ps_wr_data;
  logic        ps_rd_valid;
  logic [1:0]  ps_rd_slot;
  logic [7:0]  ps_rd_addr;
  logic [63:0] ps_rd_data;

  bfr_profile_store u_profile_store (
    .clk     (clk),
    .rst_n   (rst_n),
    .test_en (test_en),
    .wr_valid(ps_wr_valid),
    .wr_slot (ps_wr_slot),
    .wr_addr (ps_wr_addr),
    .wr_data (ps_wr_data),
    .rd_valid(ps_rd_valid),
    .rd_slot (ps_rd_slot),
    .rd_addr (ps_rd_addr),
    .rd_data (ps_rd_data)
  );

  // control
  logic [4:0]             k1_base;
  logic [UNITS-1:0]       load_valid;
  logic [UNITS-1:0]       load_half;
  logic [UNITS-1:0][4:0]  load_index;
  logic [UNITS-1:0][31:0] load_data;
  logic                   load_by_k1;
  logic [UNITS-1:0][9:0]  load_exponent;
  logic [UNITS-1:0]       bf_valid;
  logic                   bf_half;
  logic [2:0]             bf_stage;
  logic [3:0]             bf_index;
  logic                   bf_inverse;
  logic                   bf_scale;
  logic [UNITS-1:0]       cb_valid;
  logic [UNITS-1:0][4:0]  cb_index;
  logic [UNITS-1:0]       cb_out_valid;
  logic [UNITS-1:0][31:0] cb_out_data;
  logic [UNITS-1:0]       rd_valid;
  logic                   rd_half;
  logic [UNITS-1:0][4:0]  rd_index;
  logic [UNITS-1:0][31:0] rd_data;
  logic [1:0]             drain_valid;
  logic [1:0][2:0]        drain_unit;
  logic [3:0]             drain_word;
  logic [1:0]             drain_slot;
  logic [15:0]            beat_busy;
  logic                   egress_pending;

  bfr_xform_ctrl #(
    .BFLY_UNITS (UNITS)
  ) u_xform_ctrl (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_en          (test_en),
    .window_start     (window_start),
    .replay_cmd_valid (replay_cmd_valid),
    .replay_cmd_slot  (replay_cmd_slot),
    .replay_queue_full(replay_queue_full),
    .slot_valid       (slot_valid),
    .busy             (busy),
    .ev_replay_refused(ev_replay_refused),
    .job_valid        (job_valid),
    .job_buffer       (job_buffer),
    .job_slot         (job_slot),
    .job_auto         (job_auto),
    .release_valid    (release_valid),
    .release_slot     (release_slot),
    .release_buffer   (release_buffer),
    .ct_rd_valid      (ct_rd_valid),
    .ct_rd_buffer     (ct_rd_buffer),
    .ct_rd_tone       (ct_rd_tone),
    .ct_rd_lane_enable(ct_rd_lane_enable),
    .ct_rd_lane_word  (ct_rd_lane_word),
    .ct_rd_lane_data  (ct_rd_lane_data),
    .ps_wr_valid      (ps_wr_valid),
    .ps_wr_slot       (ps_wr_slot),
    .ps_wr_addr       (ps_wr_addr),
    .ps_wr_data       (ps_wr_data),
    .ps_rd_valid      (ps_rd_valid),
    .ps_rd_slot       (ps_rd_slot),
    .ps_rd_addr       (ps_rd_addr),
    .ps_rd_data       (ps_rd_data),
    .k1_base          (k1_base),
    .load_valid       (load_valid),
    .load_half        (load_half),
    .load_index       (load_index),
    .load_data        (load_data),
    .load_by_k1       (load_by_k1),
    .load_exponent    (load_exponent),
    .bf_valid         (bf_valid),
    .bf_half          (bf_half),
    .bf_stage         (bf_stage),
    .bf_index         (bf_index),
    .bf_inverse       (bf_inverse),
    .bf_scale         (bf_scale),
    .cb_valid         (cb_valid),
    .cb_index         (cb_index),
    .cb_out_valid     (cb_out_valid),
    .cb_out_data      (cb_out_data),
    .rd_valid         (rd_valid),
    .rd_half          (rd_half),
    .rd_index         (rd_index),
    .drain_valid      (drain_valid),
    .drain_unit       (drain_unit),
    .drain_word       (drain_word),
    .drain_slot       (drain_slot),
    .beat_busy        (beat_busy),
    .egress_pending   (egress_pending)
  );

  // butterfly units
  for (genvar unit = 0; unit < UNITS; unit++) begin : g_unit
    bfr_bfly_unit #(
      .UNIT (unit)
    ) u_unit (
      .clk          (clk),
      .rst_n        (rst_n),
      .test_en      (test_en),
      .k1_base      (k1_base),
      .load_valid   (load_valid[unit]),
      .load_half    (load_half[unit]),
      .load_index   (load_index[unit]),
      .load_data    (load_data[unit]),
      .load_by_k1   (load_by_k1),
      .load_exponent(load_exponent[unit]),
      .bf_valid     (bf_valid[unit]),
      .bf_half      (bf_half),
      .bf_stage     (bf_stage),
      .bf_index     (bf_index),
      .bf_inverse   (bf_inverse),
      .bf_scale     (bf_scale),
      .cb_valid     (cb_valid[unit]),
      .cb_index     (cb_index[unit]),
      .cb_out_valid (cb_out_valid[unit]),
      .cb_out_data  (cb_out_data[unit]),
      .rd_valid     (rd_valid[unit]),
      .rd_half      (rd_half),
      .rd_index     (rd_index[unit]),
      .rd_data      (rd_data[unit])
    );
  end

  // precoder egress
  bfr_pc_egress #(
    .BFLY_UNITS (UNITS)
  ) u_pc_egress (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_en       (test_en),
    .drain_valid   (drain_valid),
    .drain_unit    (drain_unit),
    .drain_word    (drain_word),
    .drain_slot    (drain_slot),
    .unit_data     (rd_data),
    .beat_busy     (beat_busy),
    .pending       (egress_pending),
    .pc_axis_tdata (pc_axis_tdata),
    .pc_axis_tuser (pc_axis_tuser),
    .pc_axis_tlast (pc_axis_tlast),
    .pc_axis_tvalid(pc_axis_tvalid),
    .pc_axis_tready(pc_axis_tready),
    .ev_replay_done(ev_replay_done)
  );

  // the buffer is released in the first cycle that the stored slot reads valid
  assign ev_profile_stored = release_valid;
  assign ev_profile_slot   = release_slot;

endmodule
