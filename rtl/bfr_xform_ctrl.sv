module bfr_xform_ctrl #(
  parameter int BFLY_UNITS = 3
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         test_en,

  input  logic [23:0]                  window_start,
  input  logic                         replay_cmd_valid,
  input  logic [1:0]                   replay_cmd_slot,
  output logic                         replay_queue_full,
  output logic [3:0]                   slot_valid,
  output logic                         busy,
  output logic                         ev_replay_refused,

  input  logic                         job_valid,
  input  logic                         job_buffer,
  input  logic [1:0]                   job_slot,
  input  logic                         job_auto,
  output logic                         release_valid,
  output logic [1:0]                   release_slot,
  output logic                         release_buffer,

  output logic                         ct_rd_valid,
  output logic                         ct_rd_buffer,
  output logic [5:0]                   ct_rd_tone,
  output logic [(BFLY_UNITS+1)/2-1:0]    ct_rd_lane_enable,
  output logic [3*((BFLY_UNITS+1)/2)-1:0] ct_rd_lane_word,
  input  logic [64*((BFLY_UNITS+1)/2)-1:0] ct_rd_lane_data,

  output logic                         ps_wr_valid,
  output logic [1:0]                   ps_wr_slot,
  output logic [7:0]                   ps_wr_addr,
  output logic [63:0]                  ps_wr_data,
  output logic                         ps_rd_valid,
  output logic [1:0]                   ps_rd_slot,
  output logic [7:0]                   ps_rd_addr,
  input  logic [63:0]                  ps_rd_data,

  output logic [4:0]                   k1_base,
  output logic [BFLY_UNITS-1:0]        load_valid,
  output logic [BFLY_UNITS-1:0]        load_half,
  output logic [BFLY_UNITS-1:0][4:0]   load_index,
  output logic [BFLY_UNITS-1:0][31:0]  load_data,
  output logic                         load_by_k1,
  output logic [BFLY_UNITS-1:0][9:0]   load_exponent,

  output logic [BFLY_UNITS-1:0]        bf_valid,
  output logic                         bf_half,
  output logic [2:0]                   bf_stage,
  output logic [3:0]                   bf_index,
  output logic                         bf_inverse,
  output logic                         bf_scale,

  output logic [BFLY_UNITS-1:0]        cb_valid,
  output logic [BFLY_UNITS-1:0][4:0]   cb_index,
  input  logic [BFLY_UNITS-1:0]        cb_out_valid,
  input  logic [BFLY_UNITS-1:0][31:0]  cb_out_data,

  output logic [BFLY_UNITS-1:0]        rd_valid,
  output logic                         rd_half,
  output logic [BFLY_UNITS-1:0][4:0]   rd_index,

  output logic [1:0]                   drain_valid,
  output logic [1:0][2:0]              drain_unit,
  output logic [3:0]                   drain_word,
  output logic [1:0]                   drain_slot,
  input  logic [15:0]                  beat_busy,
  input  logic                         egress_pending
);

  localparam int UNITS          = BFLY_UNITS;
  localparam int GROUPS         = (UNITS + 1) / 2;
  localparam int DRAIN_STEPS    = 16 * UNITS + 16;
  localparam int LOAD_OFFSET    = 16 * (UNITS - 1);
  localparam int READ_LATENCY   = 4;

  // Wait lengths between phases follow the butterfly unit's write-to-read distances
  // (5 cycles after a load, 6 after a butterfly) and the combine latency of 5 cycles.
  localparam int LOAD_GAP       = 9;
  localparam int BFLY_GAP       = 4;
  localparam int COMBINE_GAP    = 9;

  function automatic logic [4:0] bitrev5(input logic [4:0] value);
    bitrev5 = {value[0], value[1], value[2], value[3], value[4]};
  endfunction

  // job queue
  typedef struct packed {
    logic       ingest;
    logic       buffer;
    logic [1:0] slot;
    logic       auto_replay;
  } job_t;

  job_t [7:0] queue;
  logic [2:0] queue_head;
  logic [2:0] queue_tail;
  logic [3:0] queue_count;
  logic [2:0] replays_waiting;
  logic       queue_pop;
  logic       replay_pop;
  job_t       head_job;
  job_t       ingest_job;
  job_t       replay_job;

  assign head_job   = queue[queue_head];
  assign replay_pop = queue_pop & ~head_job.ingest;
  assign ingest_job = '{ingest: 1'b1, buffer: job_buffer, slot: job_slot, auto_replay: job_auto};
  assign replay_job = '{ingest: 1'b0, buffer: 1'b0, slot: replay_cmd_slot, auto_replay: 1'b0};

  always_ff @(posedge clk) begin
    if (job_valid) begin
      queue[queue_tail] <= ingest_job;
    end
    if (replay_cmd_valid) begin
      queue[queue_tail + 3'(job_valid)] <= replay_job;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head      <= '0;
      queue_tail      <= '0;
      queue_count     <= '0;
      replays_waiting <= '0;
    end else begin
      queue_tail  <= queue_tail + 3'(job_valid) + 3'(replay_cmd_valid);
      queue_head  <= queue_head + 3'(queue_pop);
      queue_count <= queue_count + 4'(job_valid) + 4'(replay_cmd_valid) - 4'(queue_pop);
      replays_waiting <= replays_waiting + 3'(replay_cmd_valid) - 3'(replay_pop);
    end
  end

  assign replay_queue_full = (replays_waiting == 3'd4);

  // job state
  typedef enum logic [1:0] {
    JOB_IDLE,
    JOB_INGEST,
    JOB_REPLAY
  } job_state_t;

  job_state_t      job_state;
  logic [1:0]      active_slot;
  logic            active_buffer;
  logic            active_auto;
  logic [5:0]      active_n0;
  logic [3:0][5:0] slot_n0;
  logic            ingest_start;
  logic            ingest_finish;
  logic            replay_start;
  logic            replay_finish;

  assign queue_pop    = (job_state == JOB_IDLE) && (queue_count != 4'd0);
  assign ingest_start = queue_pop & head_job.ingest;
  assign replay_start = (queue_pop & ~head_job.ingest & slot_valid[head_job.slot])
                      | (ingest_finish & active_auto);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_state         <= JOB_IDLE;
      slot_valid        <= 4'b0000;
      ev_replay_refused <= 1'b0;
      release_valid     <= 1'b0;
    end else begin
      ev_replay_refused <= queue_pop & ~head_job.ingest & ~slot_valid[head_job.slot];
      release_valid     <= ingest_finish;
      if (ingest_start) begin
        job_state                 <= JOB_INGEST;
        slot_valid[head_job.slot] <= 1'b0;
      end
      if (ingest_finish) begin
        slot_valid[active_slot]   <= 1'b1;
        job_state                 <= active_auto ? JOB_REPLAY : JOB_IDLE;
      end
      if (replay_start && job_state == JOB_IDLE) begin
        job_state <= JOB_REPLAY;
      end
      if (replay_finish) begin
        job_state <= JOB_IDLE;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      active_slot   <= head_job.slot;
      active_buffer <= head_job.buffer;
      active_auto   <= head_job.auto_replay;
      active_n0     <= head_job.ingest ? window_start[6*head_job.slot +: 6] : slot_n0[head_job.slot];
    end
    if (ingest_start) begin
      slot_n0[head_job.slot] <= window_start[6*head_job.slot +: 6];
    end
    release_buffer <= active_buffer;
  end

  // slot of the store event: release_valid is high in the cycle after the ingest's last write, and
  // active_slot changes at the next queue pop at the earliest, which is the edge that ends that cycle
  assign release_slot = active_slot;

  assign busy = (job_state != JOB_IDLE) | (queue_count != 4'd0) | egress_pending;

  // butterfly issue, one kernel or (ingest) both halves back to back
  logic       bf_run;
  logic       bf_second;
  logic [3:0] bf_idle;
  logic       bf_start;
  logic       bf_start_half;
  logic       bf_start_both;
  logic       bf_start_inverse;
  logic [UNITS-1:0] bf_start_mask;
  logic [UNITS-1:0] bf_mask;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bf_run    <= 1'b0;
      bf_second <= 1'b0;
      bf_idle   <= 4'hf;
    end else begin
      bf_idle <= bf_run ? 4'd0 : (bf_idle == 4'hf ? bf_idle : bf_idle + 4'd1);
      if (bf_start) begin
        bf_run    <= 1'b1;
        bf_second <= bf_start_both;
      end else if (bf_run && bf_stage == 3'd4 && bf_index == 4'd15) begin
        bf_run    <= bf_second;
        bf_second <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (bf_start) begin
      bf_half    <= bf_start_half;
      bf_stage   <= 3'd0;
      bf_index   <= 4'd0;
      bf_inverse <= bf_start_inverse;
      bf_mask    <= bf_start_mask;
    end else if (bf_run) begin
      bf_index <= bf_index + 4'd1;
      if (bf_index == 4'd15) begin
        if (bf_stage == 3'd4) begin
          bf_stage <= 3'd0;
          bf_half  <= ~bf_half;
        end else begin
          bf_stage <= bf_stage + 3'd1;
        end
      end
    end
  end

  assign bf_valid = bf_run ? bf_mask : '0;
  assign bf_scale = bf_inverse | (bf_stage < 3'd2);

  // ingest rounds
  typedef enum logic [2:0] {
    INGEST_LOAD,
    INGEST_LOAD_WAIT,
    INGEST_BFLY,
    INGEST_BFLY_WAIT,
    INGEST_COMBINE,
    INGEST_COMBINE_WAIT
  } ingest_phase_t;

  ingest_phase_t ingest_phase;
  logic [4:0]    ingest_base;
  logic [6:0]    ingest_count;
  logic [2:0]    ingest_group;
  logic          ingest_last_round;

  logic [UNITS-1:0]      ingest_active;
  logic [UNITS-1:0][1:0] ingest_lane;
  logic [UNITS-1:0][3:0] ingest_entry;
  logic [GROUPS-1:0]     lane_used;
  logic [3*GROUPS-1:0]   lane_word;
  logic [255:0]          lane_data;

  assign lane_data = 256'(ct_rd_lane_data);

  always_comb begin
    lane_used = '0;
    for (int unit = 0; unit < UNITS; unit++) begin
      logic [4:0] entry;
      entry               = ingest_base + 5'(unit);
      ingest_active[unit] = (entry < 5'd16);
      ingest_entry[unit]  = entry[3:0];
      ingest_lane[unit]   = 2'(entry[4:1] - ingest_base[4:1]);
      for (int lane = 0; lane < GROUPS; lane++) begin
        if (ingest_active[unit] && ingest_lane[unit] == 2'(lane)) begin
          lane_used[lane] = 1'b1;
        end
      end
    end
    for (int lane = 0; lane < GROUPS; lane++) begin
      lane_word[3*lane +: 3] = 3'(ingest_base[3:1] + 3'(lane));
    end
  end

  assign ingest_last_round = (ingest_base + 5'(UNITS) >= 5'd16);
  assign ingest_finish     = (job_state == JOB_INGEST) && (ingest_phase == INGEST_COMBINE_WAIT)
                           && (ingest_count == 7'(COMBINE_GAP)) && ingest_last_round;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ingest_phase <= INGEST_LOAD;
      ingest_count <= '0;
      ingest_base  <= '0;
      ingest_group <= '0;
      ct_rd_valid  <= 1'b0;
    end else begin
      ct_rd_valid <= 1'b0;
      if (ingest_start) begin
        ingest_phase <= INGEST_LOAD;
        ingest_count <= '0;
        ingest_base  <= '0;
      end else if (job_state == JOB_INGEST) begin
        ingest_count <= ingest_count + 7'd1;
        case (ingest_phase)
          INGEST_LOAD: begin
            ct_rd_valid <= 1'b1;
            if (ingest_count == 7'd63) begin
              ingest_phase <= INGEST_LOAD_WAIT;
              ingest_count <= '0;
            end
          end
          INGEST_LOAD_WAIT: begin
            if (ingest_count == 7'(LOAD_GAP)) begin
              ingest_phase <= INGEST_BFLY;
              ingest_count <= '0;
            end
          end
          INGEST_BFLY: begin
            ingest_phase <= INGEST_BFLY_WAIT;
            ingest_count <= '0;
          end
          INGEST_BFLY_WAIT: begin
            if (bf_run || bf_idle < 4'(BFLY_GAP)) begin
              ingest_count <= '0;
            end else begin
              ingest_phase <= INGEST_COMBINE;
              ingest_count <= '0;
              ingest_group <= '0;
            end
          end
          INGEST_COMBINE: begin
            if (ingest_count == 7'd32) begin
              ingest_count <= '0;
              ingest_group <= ingest_group + 3'd1;
              if (ingest_group == 3'(GROUPS - 1)) begin
                ingest_phase <= INGEST_COMBINE_WAIT;
              end
            end
          end
          INGEST_COMBINE_WAIT: begin
            if (ingest_count == 7'(COMBINE_GAP)) begin
              ingest_phase <= INGEST_LOAD;
              ingest_count <= '0;
              ingest_base  <= ingest_base + 5'(UNITS);
            end
          end
          default: begin
            ingest_phase <= INGEST_LOAD;
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    ct_rd_buffer      <= active_buffer;
    ct_rd_tone        <= ingest_count[5:0];
    ct_rd_lane_enable <= lane_used;
    ct_rd_lane_word   <= lane_word;
  end

  // ingest combine, unit pairs staggered by one cycle so that taps pair into one word a cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cb_valid <= '0;
    end else begin
      for (int unit = 0; unit < UNITS; unit++) begin
        logic in_group;
        in_group       = (job_state == JOB_INGEST) && (ingest_phase == INGEST_COMBINE)
                       && (3'(unit / 2) == ingest_group) && ingest_active[unit];
        cb_valid[unit] <= in_group && ((unit % 2 == 0) ? (ingest_count < 7'd32) : (ingest_count != 7'd0));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int unit = 0; unit < UNITS; unit++) begin
      cb_index[unit] <= (unit % 2 == 0) ? ingest_count[4:0] : 5'(ingest_count - 7'd1);
    end
  end

  // profile writes from combine results
  logic [UNITS-1:0][4:0]  tap_count;
  logic [UNITS-1:0][31:0] tap_hold;
  logic                   tap_write;
  logic [7:0]             tap_addr;
  logic [63:0]            tap_data;

  always_comb begin
    tap_write = 1'b0;
    tap_addr  = '0;
    tap_data  = '0;
    for (int unit = 0; unit < UNITS; unit++) begin
      if (cb_out_valid[unit] && tap_count[unit][0]) begin
        tap_write = 1'b1;
        tap_addr  = tap_addr | {ingest_entry[unit], tap_count[unit][4:1]};
        tap_data  = tap_data | {cb_out_data[unit], tap_hold[unit]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tap_count   <= '0;
      ps_wr_valid <= 1'b0;
    end else begin
      ps_wr_valid <= tap_write;
      for (int unit = 0; unit < UNITS; unit++) begin
        if (cb_out_valid[unit]) begin
          tap_count[unit] <= tap_count[unit] + 5'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int unit = 0; unit < UNITS; unit++) begin
      if (cb_out_valid[unit] && !tap_count[unit][0]) begin
        tap_hold[unit] <= cb_out_data[unit];
      end
    end
    if (tap_write) begin
      ps_wr_slot <= active_slot;
      ps_wr_addr <= tap_addr;
      ps_wr_data <= tap_data;
    end
  end

  // replay rounds
  // Every period computes round q in one half while the other half drains round q-1 and
  // takes the taps of round q+1. Units drain in two streams 16 steps apart, so the egress
  // can send a beat a cycle. A word is reloaded only after the last unit has read it, and
  // loads follow the drain's word order, so every load reads its own profile word.
  typedef struct packed {
    logic       valid;
    logic       half;
    logic [3:0] entry;
    logic [4:0] k1_base;
  } round_t;

  round_t     load_round;
  logic       compute_valid;
  logic [4:0] compute_base;
  round_t     next_round;
  round_t     first_round;
  logic       period_end;
  logic       period_start;
  logic       dl_run;
  logic [7:0] dl_step;
  logic [3:0] dl_idle;
  logic       dl_stall;

  assign first_round = '{valid: 1'b1, half: 1'b0, entry: 4'd0, k1_base: 5'd0};

  always_comb begin
    next_round = load_round;
    next_round.half = ~load_round.half;
    if (6'(load_round.k1_base) + 6'(UNITS) >= 6'd32) begin
      next_round.k1_base = 5'd0;
      next_round.entry   = load_round.entry + 4'd1;
      next_round.valid   = load_round.valid & (load_round.entry != 4'd15);
    end else begin
      next_round.k1_base = load_round.k1_base + 5'(UNITS);
    end
  end

  assign period_end    = (job_state == JOB_REPLAY) && !replay_start && !bf_run && !dl_run
                       && (bf_idle >= 4'(BFLY_GAP)) && (dl_idle >= 4'(LOAD_GAP));
  assign replay_finish = period_end && !compute_valid && !load_round.valid;
  assign period_start  = replay_start || (period_end && !replay_finish);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_round.valid <= 1'b0;
      compute_valid    <= 1'b0;
    end else if (replay_start) begin
      load_round    <= first_round;
      compute_valid <= 1'b0;
    end else if (period_start) begin
      load_round    <= next_round;
      compute_valid <= load_round.valid;
    end
  end

  always_ff @(posedge clk) begin
    if (period_start) begin
      compute_base <= load_round.k1_base;
    end
  end

  always_ff @(posedge clk) begin
    if (replay_start) begin
      k1_base <= 5'd0;
    end else if (period_start) begin
      k1_base <= next_round.k1_base;
    end
  end

  // butterfly starts
  always_comb begin
    if (job_state == JOB_INGEST) begin
      bf_start         = (ingest_phase == INGEST_BFLY);
      bf_start_half    = 1'b0;
      bf_start_both    = 1'b1;
      bf_start_inverse = 1'b1;
      bf_start_mask    = ingest_active;
    end else begin
      bf_start         = period_start && !replay_start && load_round.valid;
      bf_start_half    = load_round.half;
      bf_start_both    = 1'b0;
      bf_start_inverse = 1'b0;
      for (int unit = 0; unit < UNITS; unit++) begin
        bf_start_mask[unit] = (6'(load_round.k1_base) + 6'(unit) < 6'd32);
      end
    end
  end

  // drain and load steps
  logic             dl_half;
  logic             dl_drain;
  logic             dl_load;
  logic [4:0]       dl_drain_base;
  logic [3:0]       dl_load_entry;
  logic [4:0]       dl_load_base;
  logic [3:0]       step_word;
  logic [2:0]       unit_a;
  logic [2:0]       unit_b;
  logic             drain_a;
  logic             drain_b;
  logic             load_step;
  logic [4:0]       load_word;
  logic [4:0]       load_tap_index;
  logic [4:0]       load_tap;

  assign step_word = dl_step[3:0];
  assign unit_a    = 3'(dl_step[7:4]);
  assign unit_b    = 3'(dl_step[7:4] - 4'd1);

  always_comb begin
    drain_a = dl_run && dl_drain && (int'(dl_step[7:4]) < UNITS)
            && (6'(dl_drain_base) + 6'(unit_a) < 6'd32);
    drain_b = dl_run && dl_drain && (dl_step[7:4] != 4'd0) && (int'(dl_step[7:4]) <= UNITS)
            && (6'(dl_drain_base) + 6'(unit_b) < 6'd32);
    load_step = dl_run && dl_load && (dl_step >= 8'(LOAD_OFFSET)) && (dl_step < 8'(LOAD_OFFSET + 32));
    load_word      = 5'(dl_step - 8'(LOAD_OFFSET));
    load_tap_index = bitrev5(load_word);
    load_tap       = load_tap_index - 5'(active_n0);
    dl_stall = !step_word[0]
             && ((drain_a && beat_busy[{1'b0, step_word[3:1]}])
              || (drain_b && beat_busy[{1'b1, step_word[3:1]}]));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dl_run  <= 1'b0;
      dl_step <= '0;
      dl_idle <= 4'hf;
    end else begin
      dl_idle <= dl_run ? 4'd0 : (dl_idle == 4'hf ? dl_idle : dl_idle + 4'd1);
      if (period_start) begin
        dl_run  <= 1'b1;
        dl_step <= '0;
      end else if (dl_run && !dl_stall) begin
        dl_step <= dl_step + 8'd1;
        if (dl_step == 8'(DRAIN_STEPS - 1)) begin
          dl_run <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (replay_start) begin
      dl_half       <= 1'b0;
      dl_drain      <= 1'b0;
      dl_load       <= 1'b1;
      dl_drain_base <= '0;
      dl_load_entry <= '0;
      dl_load_base  <= '0;
    end else if (period_start) begin
      dl_half       <= next_round.half;
      dl_drain      <= compute_valid;
      dl_load       <= next_round.valid;
      dl_drain_base <= compute_base;
      dl_load_entry <= next_round.entry;
      dl_load_base  <= next_round.k1_base;
    end
  end

  // unit reads for the drain
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_valid    <= '0;
      drain_valid <= 2'b00;
      ps_rd_valid <= 1'b0;
    end else begin
      for (int unit = 0; unit < UNITS; unit++) begin
        rd_valid[unit] <= !dl_stall && ((drain_a && unit_a == 3'(unit)) || (drain_b && unit_b == 3'(unit)));
      end
      drain_valid <= dl_stall ? 2'b00 : {drain_b, drain_a};
      ps_rd_valid <= load_step & ~dl_stall;
    end
  end

  always_ff @(posedge clk) begin
    rd_half <= dl_half;
    for (int unit = 0; unit < UNITS; unit++) begin
      rd_index[unit] <= (unit_a == 3'(unit)) ? {1'b0, step_word} : {1'b1, step_word};
    end
    drain_unit  <= {unit_b, unit_a};
    drain_word  <= step_word;
    drain_slot  <= active_slot;
    ps_rd_slot  <= active_slot;
    ps_rd_addr  <= {dl_load_entry, load_tap[4:1]};
  end

  // tap loads follow the profile read latency
  logic       tap_valid [READ_LATENCY + 1];
  logic [4:0] tap_index [READ_LATENCY + 1];
  logic [4:0] tap_number [READ_LATENCY + 1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage <= READ_LATENCY; stage++) begin
        tap_valid[stage] <= 1'b0;
      end
    end else begin
      tap_valid[0] <= load_step & ~dl_stall;
      for (int stage = 1; stage <= READ_LATENCY; stage++) begin
        tap_valid[stage] <= tap_valid[stage - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    tap_index[0]  <= load_tap_index;
    tap_number[0] <= load_tap;
    for (int stage = 1; stage <= READ_LATENCY; stage++) begin
      tap_index[stage]  <= tap_index[stage - 1];
      tap_number[stage] <= tap_number[stage - 1];
    end
  end

  // ingest loads follow the corner-turn read latency
  logic       tone_valid [READ_LATENCY];
  logic [5:0] tone_base [READ_LATENCY];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage < READ_LATENCY; stage++) begin
        tone_valid[stage] <= 1'b0;
      end
    end else begin
      tone_valid[0] <= ct_rd_valid;
      for (int stage = 1; stage < READ_LATENCY; stage++) begin
        tone_valid[stage] <= tone_valid[stage - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    tone_base[0] <= ct_rd_tone;
    for (int stage = 1; stage < READ_LATENCY; stage++) begin
      tone_base[stage] <= tone_base[stage - 1];
    end
  end

  // unit loads
  logic [UNITS-1:0]      load_active;
  logic [9:0]            tap_exponent;

  always_comb begin
    for (int unit = 0; unit < UNITS; unit++) begin
      load_active[unit] = (6'(dl_load_base) + 6'(unit) < 6'd32);
    end
    tap_exponent = 10'(tap_number[READ_LATENCY]) + {{4{active_n0[5]}}, active_n0};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_valid <= '0;
    end else begin
      for (int unit = 0; unit < UNITS; unit++) begin
        load_valid[unit] <= (tone_valid[READ_LATENCY - 1] & ingest_active[unit])
                          | (tap_valid[READ_LATENCY] & load_active[unit]);
      end
    end
  end

  logic load_next;
  logic load_clk;

  assign load_next = tone_valid[READ_LATENCY - 1] | tap_valid[READ_LATENCY];

  bfr_clock_gate u_load_gate (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (load_next),
    .test_en(test_en),
    .gclk   (load_clk)
  );

  always_ff @(posedge load_clk) begin
    load_by_k1 <= (job_state == JOB_REPLAY);
    for (int unit = 0; unit < UNITS; unit++) begin
      if (job_state == JOB_REPLAY) begin
        load_half[unit]     <= dl_half;
        load_index[unit]    <= tap_index[READ_LATENCY];
        load_data[unit]     <= tap_number[READ_LATENCY][0] ? ps_rd_data[63:32] : ps_rd_data[31:0];
        load_exponent[unit] <= tap_exponent;
      end else begin
        logic [5:0]  tone;
        logic [5:0]  product;
        logic [63:0] word;
        tone    = tone_base[READ_LATENCY - 1] + {3'd0, ingest_lane[unit], 1'b0};
        product = 6'(tone * active_n0);
        word    = lane_data[64*ingest_lane[unit] +: 64];
        load_half[unit]     <= tone[0];
        load_index[unit]    <= tone[5:1];
        load_data[unit]     <= ingest_entry[unit][0] ? word[63:32] : word[31:0];
        load_exponent[unit] <= 10'd0 - {product, 4'd0};
      end
    end
  end

  // a unit loads corner-turn data only from a lane that was enabled at its request
  // The corner-turn still captures a disabled lane, whose data was never read from its bank.
  logic tone_load;

  assign tone_load = tone_valid[READ_LATENCY - 1];

  for (genvar unit = 0; unit < UNITS; unit++) begin : g_lane_check
    lane_enabled: assert property (@(posedge clk) disable iff (!rst_n)
      (tone_load && ingest_active[unit]) !== 1'b1 || $past(rst_n, 4) !== 1'b1
      || |($past(ct_rd_lane_enable, 4) & (GROUPS'(1) << ingest_lane[unit])));
  end

endmodule
