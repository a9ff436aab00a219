module bfr_unpack (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         beat_valid,
  output logic         beat_ready,
  input  logic [63:0]  beat_data,
  input  logic [7:0]   beat_keep,
  input  logic         beat_last,
  input  logic         in_report,
  input  logic         report_counted,
  input  logic         fifo_resetting,

  input  logic         ct_free,
  input  logic         ct_report_done,

  output logic         tone_valid,
  input  logic         tone_ready,
  output logic [5:0]   tone_index,
  output logic [259:0] tone_angles,
  output logic [1:0]   tone_slot,
  output logic         tone_last,
  output logic         tone_abort,

  output logic         ev_report_ok,
  output logic         ev_report_dropped
);

  localparam logic [2:0] RESUME = 3'd0;
  localparam logic [2:0] IDLE   = 3'd1;
  localparam logic [2:0] DATA   = 3'd2;
  localparam logic [2:0] SKIP   = 3'd3;
  localparam logic [2:0] WAIT   = 3'd4;

  logic [2:0]  state;
  logic [1:0]  codebook;
  logic [63:0] current;
  logic        current_full;
  logic [5:0]  position;
  logic [4:0]  field;
  logic [5:0]  tone;
  logic [7:0]  beat_count;

  // codebook widths
  logic [3:0]  psi_width;
  logic [3:0]  phi_width;
  logic [2:0]  grid_shift;
  logic [7:0]  final_beat;

  always_comb begin
    case (codebook)
      2'd0: begin
        psi_width  = 4'd2;
        phi_width  = 4'd4;
        grid_shift = 3'd5;
        final_beat = 8'd77;
      end
      2'd1: begin
        psi_width  = 4'd4;
        phi_width  = 4'd6;
        grid_shift = 3'd3;
        final_beat = 8'd129;
      end
      2'd2: begin
        psi_width  = 4'd5;
        phi_width  = 4'd7;
        grid_shift = 3'd2;
        final_beat = 8'd155;
      end
      default: begin
        psi_width  = 4'd7;
        phi_width  = 4'd9;
        grid_shift = 3'd0;
        final_beat = 8'd207;
      end
    endcase
  end

  // field extraction; a field can reach 8 bits into the next beat, which is
  // read from the FIFO output before it is popped
  logic        phi_field;
  logic [3:0]  width;
  logic [6:0]  field_end;
  logic        crossing;
  logic [71:0] window;
  logic [8:0]  raw;
  logic [8:0]  value;
  logic [9:0]  grid_index;

  assign phi_field = field < 5'd7 || (field >= 5'd14 && field < 5'd20);
  assign width     = phi_field ? phi_width : psi_width;
  assign field_end = {1'b0, position} + {3'd0, width};
  assign crossing  = field_end > 7'd64;
  assign window    = {beat_data[7:0], current};
  assign raw       = 9'(window >> position);
  assign value     = raw & ~(9'h1ff << width);

  // (2k + 1) << (9 - b_phi) and (2k + 1) << (7 - b_psi) are the same shift
  assign grid_index = {value, 1'b1} << grid_shift;

  // beat handling
  logic work;
  logic load;
  logic extract;
  logic pop;
  logic header_ok;
  logic beat_error;
  logic tone_done;

  assign work       = state == DATA && !tone_valid;
  assign load       = work && !current_full;
  assign extract    = work && current_full && (!crossing || beat_valid);
  assign beat_ready = rst_n && !fifo_resetting &&
                      ((state == IDLE && ct_free) || state == SKIP || load || (extract && crossing));
  assign pop        = beat_valid && beat_ready;

  assign header_ok  = beat_data[7:0] == 8'hBF && beat_data[14:12] == 3'd1 && beat_data[17:15] == 3'd7 &&
                     beat_keep == 8'hFF && !beat_last;
  assign beat_error = beat_keep != 8'hFF || beat_last != (beat_count == final_beat);
  assign tone_done  = extract && field == 5'd25;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state             <= RESUME;
      current_full      <= 1'b0;
      tone_valid        <= 1'b0;
      tone_abort        <= 1'b0;
      ev_report_ok      <= 1'b0;
      ev_report_dropped <= 1'b0;
    end else begin
      ev_report_ok      <= 1'b0;
      ev_report_dropped <= 1'b0;
      if (tone_valid && tone_ready) begin
        tone_valid <= 1'b0;
      end

      if (fifo_resetting) begin
        // the FIFO reset also resets everything downstream, so no abort is sent
        state             <= IDLE;
        tone_valid        <= 1'b0;
        ev_report_dropped <= state == DATA || (state == WAIT && !ct_report_done) || (state == RESUME && in_report && !report_counted);
        ev_report_ok      <= state == WAIT && ct_report_done;
      end else begin
        case (state)
          RESUME: begin
            // a core reset inside a report drops the rest of it, counted once
            ev_report_dropped <= in_report && !report_counted;
            state             <= in_report ? SKIP : IDLE;
          end
          IDLE: begin
            if (pop) begin
              if (header_ok) begin
                state        <= DATA;
                current_full <= 1'b0;
              end else begin
                ev_report_dropped <= 1'b1;
                state             <= beat_last ? IDLE : SKIP;
              end
            end
          end
          SKIP: begin
            if (pop && beat_last) begin
              state <= IDLE;
            end
          end
          DATA: begin
            if (pop && beat_error) begin
              ev_report_dropped <= 1'b1;
              state             <= beat_last ? IDLE : SKIP;
              tone_valid        <= tone != 6'd0;
              tone_abort        <= 1'b1;
            end else if (load) begin
              current_full <= pop;
            end else if (extract) begin
              current_full <= field_end != 7'd64;
              if (tone_done) begin
                tone_valid <= 1'b1;
                tone_abort <= 1'b0;
                if (tone == 6'd63) begin
                  state <= WAIT;
                end
              end
            end
          end
          default: begin
            if (ct_report_done) begin
              ev_report_ok <= 1'b1;
              state        <= IDLE;
            end
          end
        endcase
      end
    end
  end

  // report fields and counters
  always_ff @(posedge clk) begin
    if (state == IDLE && pop) begin
      tone_slot  <= beat_data[9:8];
      codebook   <= beat_data[11:10];
      position   <= 6'd0;
      field      <= 5'd0;
      tone       <= 6'd0;
      beat_count <= 8'd0;
    end else if (state == DATA) begin
      if (pop) begin
        current    <= beat_data;
        beat_count <= beat_count + 8'd1;
      end
      if (extract) begin
        position <= 6'(field_end);
        field    <= tone_done ? 5'd0 : field + 5'd1;
      end
      if (tone_done) begin
        tone_index <= tone;
        tone_last  <= tone == 6'd63;
        tone       <= tone + 6'd1;
      end
      if (pop && beat_error) begin
        tone_last <= 1'b0;
      end
    end
  end

  // angle fields, shifted in from the top so that field 0 ends at bits 9:0
  always_ff @(posedge clk) begin
    if (extract) begin
      tone_angles <= {grid_index, tone_angles[259:10]};
    end
  end

endmodule
