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
  input  logic        ev_replay_refused,
  input  logic        ev_profile_stored,
  input  logic [1:0]  ev_profile_slot
);

  localparam logic [5:0] ADDR_ID              = 6'h00;
  localparam logic [5:0] ADDR_CTRL            = 6'h01;
  localparam logic [5:0] ADDR_REPLAY          = 6'h02;
  localparam logic [5:0] ADDR_STATUS          = 6'h03;
  localparam logic [5:0] ADDR_IRQ_STATUS      = 6'h04;
  localparam logic [5:0] ADDR_REPORTS_OK      = 6'h05;
  localparam logic [5:0] ADDR_REPORTS_DROPPED = 6'h06;
  localparam logic [5:0] ADDR_REPLAYS_DONE    = 6'h07;
  localparam logic [5:0] ADDR_REPLAYS_REFUSED = 6'h08;
  localparam logic [5:0] ADDR_WINDOW_START0   = 6'h09;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // byte lanes, address bits 1:0 and undefined data bits are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  logic [33:0] ignored_bits;
  /* verilator lint_on UNUSEDSIGNAL */

  assign ignored_bits = {axil_wstrb, axil_awaddr[1:0], axil_araddr[1:0], axil_wdata[31:6]};

  // core-side event accumulators
  // each is cleared at the core edge that is also a reg_clk edge, where the register
  // side takes its old value, so every pulse is counted exactly once.
  logic [1:0] pending_report_ok;
  logic [1:0] pending_report_dropped;
  logic [1:0] pending_replay_done;
  logic [1:0] pending_replay_refused;
  logic       pending_profile_stored;

  always_ff @(posedge core_clk) begin
    pending_report_ok      <= (reg_edge ? 2'd0 : pending_report_ok) + 2'(ev_report_ok & core_rst_n);
    pending_report_dropped <= (reg_edge ? 2'd0 : pending_report_dropped) + 2'(ev_report_dropped & core_rst_n);
    pending_replay_done    <= (reg_edge ? 2'd0 : pending_replay_done) + 2'(ev_replay_done & core_rst_n);
    pending_replay_refused <= (reg_edge ? 2'd0 : pending_replay_refused) + 2'(ev_replay_refused & core_rst_n);
    pending_profile_stored <= (reg_edge ? 1'b0 : pending_profile_stored) | (ev_profile_stored & core_rst_n);
  end

  // slot of the latest store, taken in the core domain in the cycle of the store event and held
  // until the next one; the register side loads it into STORED_SLOT at the edge that takes the
  // event, so STORED_SLOT and REPORT change together. A store event during a core reset loads it
  // too, but sets no pending event, and the next store loads it again before any edge takes it.
  logic [1:0] pending_slot;

  always_ff @(posedge core_clk) begin
    if (ev_profile_stored) begin
      pending_slot <= ev_profile_slot;
    end
  end

  // Stores are at least one ingest job apart, so at most one store event waits for the register
  // side: a new event never meets one that no reg_clk edge has taken yet.
  // The check looks one edge back and is held off while core_in_reset is set. The reset controller
  // sets it from the port at the first edge that samples core_rst_n low, so no power-up value of the
  // synchronizers or of the pending event is judged. A register reset takes no part, because every
  // reg_clk edge clears the pending event, in reset or not.
  store_single: assert property (@(posedge core_clk) disable iff (core_in_reset !== 1'b0)
    $past(ev_profile_stored & core_rst_n & pending_profile_stored & ~reg_edge) !== 1'b1);

  // write channel
  // AW and W transfer on their own handshakes, in either order or together. The first to arrive is
  // held and its ready dropped, and the write takes effect at the edge that takes the second.
  logic       aw_ready;
  logic       w_ready;
  logic       aw_taken;
  logic       w_taken;
  logic       aw_held;
  logic       w_held;
  logic       aw_held_next;
  logic       w_held_next;
  logic [5:0] aw_index_held;
  logic [5:0] w_data_held;
  logic       write_accept;
  logic [5:0] write_index;
  logic [5:0] write_data;
  logic       replay_write;
  logic       replay_refused;
  logic       bvalid_next;

  assign axil_awready   = aw_ready;
  assign axil_wready    = w_ready;
  assign aw_taken       = axil_awvalid && aw_ready;
  assign w_taken        = axil_wvalid && w_ready;
  assign write_accept   = (aw_held || aw_taken) && (w_held || w_taken);
  assign write_index    = aw_held ? aw_index_held : axil_awaddr[7:2];
  assign write_data     = w_held ? w_data_held : axil_wdata[5:0];
  assign replay_write   = write_accept && write_index == ADDR_REPLAY;
  assign replay_refused = replay_write && replay_queue_full;
  assign bvalid_next    = write_accept || (axil_bvalid && !axil_bready);
  assign aw_held_next   = (aw_held || aw_taken) && !write_accept;
  assign w_held_next    = (w_held || w_taken) && !write_accept;

  // core_in_reset is a core_clk register, timed to reg_clk as a synchronous path
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      aw_ready    <= 1'b0;
      w_ready     <= 1'b0;
      aw_held     <= 1'b0;
      w_held      <= 1'b0;
      axil_bvalid <= 1'b0;
    end else begin
      aw_held     <= aw_held_next;
      w_held      <= w_held_next;
      aw_ready    <= !bvalid_next && !core_in_reset && !aw_held_next;
      w_ready     <= !bvalid_next && !core_in_reset && !w_held_next;
      axil_bvalid <= bvalid_next;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (aw_taken) begin
      aw_index_held <= axil_awaddr[7:2];
    end
    if (w_taken) begin
      w_data_held <= axil_wdata[5:0];
    end
  end

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      axil_bresp <= RESP_OKAY;
    end else if (write_accept) begin
      axil_bresp <= replay_refused ? RESP_SLVERR : RESP_OKAY;
    end
  end

  // replay command
  // the command is high only in the core cycle that follows the reg_clk edge that
  // took the write, because reg_edge is low in that cycle and high in the next.
  logic replay_pending;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      replay_pending <= 1'b0;
    end else begin
      replay_pending <= replay_write && !replay_queue_full;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (replay_write) begin
      replay_cmd_slot <= write_data[1:0];
    end
  end

  assign replay_cmd_valid = replay_pending && !reg_edge;

  // slot of the latest profile store, loaded with REPORT's event; a core reset leaves it
  logic [1:0] stored_slot;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      stored_slot <= 2'd0;
    end else if (pending_profile_stored) begin
      stored_slot <= pending_slot;
    end
  end

  // control and window start
  logic [3:0] ctrl;
  logic [3:0] ctrl_next;

  always_comb begin
    ctrl_next = ctrl;
    if (write_accept && write_index == ADDR_CTRL) begin
      ctrl_next = write_data[3:0];
    end
  end

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      ctrl <= '0;
    end else begin
      ctrl <= ctrl_next;
    end
  end

  assign auto_replay = ctrl[0];

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      window_start <= '0;
    end else begin
      for (int slot = 0; slot < 4; slot++) begin
        if (write_accept && write_index == ADDR_WINDOW_START0 + 6'(slot)) begin
          window_start[6*slot +: 6] <= write_data;
        end
      end
    end
  end

  // counters
  logic [15:0] reports_ok;
  logic [15:0] reports_dropped;
  logic [15:0] replays_done;
  logic [15:0] replays_refused;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      reports_ok      <= '0;
      reports_dropped <= '0;
      replays_done    <= '0;
      replays_refused <= '0;
    end else begin
      reports_ok      <= reports_ok + 16'(pending_report_ok);
      reports_dropped <= reports_dropped + 16'(pending_report_dropped);
      replays_done    <= replays_done + 16'(pending_replay_done);
      replays_refused <= replays_refused + 16'(pending_replay_refused) + 16'(replay_refused);
    end
  end

  // interrupt status
  // a new event wins over a clear in the same cycle so that no event is missed.
  logic irq_done;
  logic irq_error;
  logic irq_report;
  logic irq_done_next;
  logic irq_error_next;
  logic irq_report_next;
  logic irq_clear_write;

  assign irq_clear_write = write_accept && write_index == ADDR_IRQ_STATUS;

  always_comb begin
    irq_done_next   = irq_done && !(irq_clear_write && write_data[0]);
    irq_error_next  = irq_error && !(irq_clear_write && write_data[1]);
    irq_report_next = irq_report && !(irq_clear_write && write_data[2]);
    if (pending_replay_done != 2'd0) begin
      irq_done_next = 1'b1;
    end
    if (pending_report_dropped != 2'd0 || pending_replay_refused != 2'd0 || replay_refused) begin
      irq_error_next = 1'b1;
    end
    if (pending_profile_stored) begin
      irq_report_next = 1'b1;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      irq_done   <= 1'b0;
      irq_error  <= 1'b0;
      irq_report <= 1'b0;
      irq        <= 1'b0;
    end else begin
      irq_done   <= irq_done_next;
      irq_error  <= irq_error_next;
      irq_report <= irq_report_next;
      irq        <= (irq_done_next && ctrl_next[1]) || (irq_error_next && ctrl_next[2]) || (irq_report_next && ctrl_next[3]);
    end
  end

  // read channel
  logic        read_ready;
  logic        read_accept;
  logic        rvalid_next;
  logic [31:0] read_value;

  assign axil_arready = read_ready;
  assign axil_rresp   = RESP_OKAY;
  assign read_accept  = axil_arvalid && read_ready;
  assign rvalid_next  = read_accept || (axil_rvalid && !axil_rready);

  always_comb begin
    read_value = '0;
    case (axil_araddr[7:2])
      ADDR_ID:              read_value = {16'h4246, 8'h03, 8'(BFLY_UNITS)};
      ADDR_CTRL:            read_value = {28'd0, ctrl};
      ADDR_STATUS:          read_value = {22'd0, stored_slot, fifo_resetting, core_in_reset, replay_queue_full, busy, slot_valid};
      ADDR_IRQ_STATUS:      read_value = {29'd0, irq_report, irq_error, irq_done};
      ADDR_REPORTS_OK:      read_value = {16'd0, reports_ok};
      ADDR_REPORTS_DROPPED: read_value = {16'd0, reports_dropped};
      ADDR_REPLAYS_DONE:    read_value = {16'd0, replays_done};
      ADDR_REPLAYS_REFUSED: read_value = {16'd0, replays_refused};
      ADDR_WINDOW_START0 + 6'd0: read_value = {26'd0, window_start[5:0]};
      ADDR_WINDOW_START0 + 6'd1: read_value = {26'd0, window_start[11:6]};
      ADDR_WINDOW_START0 + 6'd2: read_value = {26'd0, window_start[17:12]};
      ADDR_WINDOW_START0 + 6'd3: read_value = {26'd0, window_start[23:18]};
      default:              read_value = '0;
    endcase
  end

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      read_ready  <= 1'b0;
      axil_rvalid <= 1'b0;
    end else begin
      read_ready  <= !rvalid_next;
      axil_rvalid <= rvalid_next;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (read_accept) begin
      axil_rdata <= read_value;
    end
  end

endmodule
