module bfr_async_fifo #(
  parameter int WIDTH = 73
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_valid,
  output logic             wr_ready,
  input  logic [WIDTH-1:0] wr_data,

  input  logic             rd_clk,
  output logic             rd_valid,
  input  logic             rd_ready,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_resetting,

  input  logic             test_en
);

  localparam int DEPTH = 16;

  typedef enum logic [2:0] {
    OPEN    = 3'b000,
    DROP    = 3'b001,
    REDO    = 3'b010,
    REQUEST = 3'b100,
    HELD    = 3'b101
  } wr_state_t;

  logic [WIDTH-1:0] memory [DEPTH];
  logic [4:0]       rd_gray;
  logic             rd_ack;

  // write side
  wr_state_t wr_state;
  wr_state_t wr_state_next;
  logic [4:0] wr_pointer;
  logic [4:0] wr_pointer_next;
  logic [4:0] wr_gray;
  logic [4:0] wr_gray_next;
  logic [4:0] rd_gray_at_wr;
  logic       ack_at_wr;
  logic       wr_clear;
  logic       wr_full_next;
  logic       wr_open;

  bfr_sync #(.WIDTH(5)) u_rd_gray_sync (
    .clk(wr_clk),
    .d  (rd_gray),
    .q  (rd_gray_at_wr)
  );

  bfr_sync u_ack_sync (
    .clk(wr_clk),
    .d  (rd_ack),
    .q  (ack_at_wr)
  );

  // reset handshake, write side
  // A reset outside REQUEST and HELD goes through REDO, which raises the request only
  // after the previous acknowledge has dropped, so a stale acknowledge is never taken.
  always_comb begin
    wr_state_next = wr_state;
    case (wr_state)
      OPEN: begin
        if (!wr_rst_n) begin
          wr_state_next = REDO;
        end
      end
      DROP: begin
        if (!wr_rst_n) begin
          wr_state_next = REDO;
        end else if (!ack_at_wr) begin
          wr_state_next = OPEN;
        end
      end
      REDO: begin
        if (!ack_at_wr) begin
          wr_state_next = REQUEST;
        end
      end
      REQUEST: begin
        if (ack_at_wr) begin
          wr_state_next = HELD;
        end
      end
      HELD: begin
        if (wr_rst_n) begin
          wr_state_next = DROP;
        end
      end
      default: begin
        wr_state_next = REDO;
      end
    endcase
  end

  // the pointer is cleared on entry to HELD, one cycle before the request can drop,
  // so the read side sees the cleared pointer before it sees the request fall. The unused
  // states also raise the request, so they clear it as they leave for REDO.
  assign wr_clear = (wr_state == REQUEST && ack_at_wr) || wr_state == HELD || wr_state[2:1] == 2'b11;

  always_comb begin
    if (wr_clear) begin
      wr_pointer_next = '0;
    end else begin
      wr_pointer_next = wr_pointer + 5'(wr_valid & wr_ready);
    end
  end

  assign wr_gray_next = wr_pointer_next ^ (wr_pointer_next >> 1);
  assign wr_full_next = wr_gray_next == {~rd_gray_at_wr[4:3], rd_gray_at_wr[2:0]};

  always_ff @(posedge wr_clk) begin
    wr_state   <= wr_state_next;
    wr_pointer <= wr_pointer_next;
    wr_gray    <= wr_gray_next;
    wr_open    <= wr_state_next == OPEN && !wr_full_next;
  end

  assign wr_ready = wr_open && wr_rst_n;

  // one clock gate per entry
  // the free entry at the write pointer is clocked whenever the port is ready, so
  // wr_valid steers only the pointer and not the gate enables. The gates tie their
  // reset input high, because an entry has no reset and a gate opened by wr_rst_n
  // would overwrite beats that the read side still pops before the handshake holds it.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] beat;

    bfr_clock_gate u_gate (
      .clk    (wr_clk),
      .rst_n  (1'b1),
      .enable (wr_ready && wr_pointer[3:0] == 4'(entry)),
      .test_en(test_en),
      .gclk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      beat <= wr_data;
    end

    assign memory[entry] = beat;
  end

  // read side
  logic       request_at_rd;
  logic [4:0] wr_gray_at_rd;
  logic       rd_hold_next;
  logic [4:0] rd_pointer;
  logic [4:0] rd_pointer_next;
  logic       rd_empty;
  logic       rd_load;

  bfr_sync u_request_sync (
    .clk(rd_clk),
    .d  (wr_state[2]),
    .q  (request_at_rd)
  );

  bfr_sync #(.WIDTH(5)) u_wr_gray_sync (
    .clk(rd_clk),
    .d  (wr_gray),
    .q  (wr_gray_at_rd)
  );

  // reset handshake, read side
  // the hold lasts one cycle past the acknowledge so that the cleared write pointer
  // has crossed before the first read, whatever the synchronizers resolved.
  assign rd_hold_next = request_at_rd | rd_ack;

  always_ff @(posedge rd_clk) begin
    rd_ack       <= request_at_rd;
    rd_resetting <= rd_hold_next;
  end

  // read pointer and output register
  assign rd_empty = rd_gray == wr_gray_at_rd;
  assign rd_load  = !rd_hold_next && !rd_empty && (!rd_valid || rd_ready);

  always_comb begin
    if (rd_hold_next) begin
      rd_pointer_next = '0;
    end else begin
      rd_pointer_next = rd_pointer + 5'(rd_load);
    end
  end

  always_ff @(posedge rd_clk) begin
    rd_pointer <= rd_pointer_next;
    rd_gray    <= rd_pointer_next ^ (rd_pointer_next >> 1);
  end

  always_ff @(posedge rd_clk) begin
    if (rd_hold_next) begin
      rd_valid <= 1'b0;
    end else if (rd_load) begin
      rd_valid <= 1'b1;
    end else if (rd_ready) begin
      rd_valid <= 1'b0;
    end
  end

  always_ff @(posedge rd_clk) begin
    if (rd_load) begin
      rd_data <= memory[rd_pointer[3:0]];
    end
  end

endmodule
