module bfr_regs #(
  parameter int BFLY_UNITS = 3
) (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        reg_edge,
  input  logic        core_in_reset,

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
  output logic        irq,

  output logic        auto_replay,
  output logic [23:0] window_start,
  output logic        replay_cmd_valid,
  output logic [1:0]  replay_cmd_slot,
  input  logic        replay_queue_full,
  input  logic [3:0]  slot_valid,
  input  logic        busy,
  input  logic        fifo_resetting,
  input  logic        ev_report_ok,
  input  logic        ev_report_dropped,
  input  logic        ev_replay_done,
  input  logic        ev_replay_refused
);
endmodule
