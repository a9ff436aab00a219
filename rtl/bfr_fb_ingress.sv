module bfr_fb_ingress (
  input  logic        mac_clk,
  input  logic        mac_rst_n,
  input  logic        core_clk,

  input  logic [63:0] fb_axis_tdata,
  input  logic [7:0]  fb_axis_tkeep,
  input  logic        fb_axis_tlast,
  input  logic        fb_axis_tvalid,
  output logic        fb_axis_tready,

  output logic        beat_valid,
  input  logic        beat_ready,
  output logic [63:0] beat_data,
  output logic [7:0]  beat_keep,
  output logic        beat_last,
  output logic        in_report,
  output logic        report_counted,
  input  logic        report_dropped,
  output logic        fifo_resetting,

  input  logic        test_en
);

  bfr_async_fifo #(
    .WIDTH(73)
  ) u_fifo (
    .wr_clk      (mac_clk),
    .wr_rst_n    (mac_rst_n),
    .wr_valid    (fb_axis_tvalid),
    .wr_ready    (fb_axis_tready),
    .wr_data     ({fb_axis_tlast, fb_axis_tkeep, fb_axis_tdata}),
    .rd_clk      (core_clk),
    .rd_valid    (beat_valid),
    .rd_ready    (beat_ready),
    .rd_data     ({beat_last, beat_keep, beat_data}),
    .rd_resetting(fifo_resetting),
    .test_en     (test_en)
  );

  // report open at the read side, and whether its drop has been counted
  // report_dropped is the count as the register side takes it, one cycle after the unpacker decides,
  // so a drop that a core reset keeps from the counters is not marked as counted.
  always_ff @(posedge core_clk) begin
    if (fifo_resetting) begin
      in_report      <= 1'b0;
      report_counted <= 1'b0;
    end else begin
      if (beat_valid && beat_ready) begin
        in_report <= !beat_last;
      end
      if (beat_valid && beat_ready && beat_last) begin
        report_counted <= 1'b0;
      end else if (report_dropped && in_report) begin
        report_counted <= 1'b1;
      end
    end
  end

endmodule
