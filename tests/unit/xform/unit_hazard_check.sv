module unit_hazard_check #(
  parameter int UNITS = 3
) (
  input logic                   clk,
  input logic                   rst_n,
  input logic [UNITS-1:0]       load_valid,
  input logic [UNITS-1:0]       load_half,
  input logic [UNITS-1:0][4:0]  load_index,
  input logic [UNITS-1:0]       bf_valid,
  input logic                   bf_half,
  input logic [2:0]             bf_stage,
  input logic [3:0]             bf_index,
  input logic [UNITS-1:0]       cb_valid,
  input logic [UNITS-1:0][4:0]  cb_index,
  input logic [UNITS-1:0]       rd_valid,
  input logic                   rd_half,
  input logic [UNITS-1:0][4:0]  rd_index,
  output int                    hazards
);

  longint cycle;
  longint visible [UNITS][2][32];
  logic   loaded [UNITS][2][32];
  longint load_landing [UNITS][2];
  longint bf_landing [UNITS][2];

  function automatic int bitrev5(input int value);
    int result = 0;
    for (int bit_index = 0; bit_index < 5; bit_index++) begin
      result |= ((value >> bit_index) & 1) << (4 - bit_index);
    end
    return result;
  endfunction

  // A word may be read 5 cycles after its load and 6 after its butterfly, never earlier.
  function automatic void read_word(input int unit, input int half, input int word, input string port);
    if (cycle < visible[unit][half][word]) begin
      hazards++;
      if (hazards <= 10) begin
        $display("HAZARD at cycle %0d: unit %0d %s reads half %0d word %0d, written until cycle %0d",
                 cycle, unit, port, half, word, visible[unit][half][word]);
      end
    end
  endfunction

  function automatic void write_word(input int unit, input int half, input int word, input longint distance);
    visible[unit][half][word] = cycle + distance;
  endfunction

  initial begin
    hazards = 0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      cycle = 0;
      for (int unit = 0; unit < UNITS; unit++) begin
        for (int half = 0; half < 2; half++) begin
          load_landing[unit][half] = -1;
          bf_landing[unit][half]   = -1;
          for (int word = 0; word < 32; word++) begin
            visible[unit][half][word] = 0;
            loaded[unit][half][word]  = 1'b0;
          end
        end
      end
    end else begin
      cycle++;
      for (int unit = 0; unit < UNITS; unit++) begin
        // reads
        if (bf_valid[unit]) begin
          automatic int stage = int'(bf_stage);
          automatic int low;
          low = ((int'(bf_index) >> stage) << (stage + 1)) | (int'(bf_index) & ((1 << stage) - 1));
          read_word(unit, int'(bf_half), low, "butterfly");
          read_word(unit, int'(bf_half), low + (1 << stage), "butterfly");

          // every input of a kernel is loaded again after the last kernel on that half
          if (stage == 0) begin
            for (int word = low; word <= low + 1; word++) begin
              if (!loaded[unit][bf_half][word]) begin
                hazards++;
                if (hazards <= 10) begin
                  $display("HAZARD at cycle %0d: unit %0d half %0d word %0d enters a kernel without a load",
                           cycle, unit, bf_half, word);
                end
              end
              loaded[unit][bf_half][word] = 1'b0;
            end
          end
        end
        if (cb_valid[unit]) begin
          read_word(unit, 0, int'(cb_index[unit]), "combine");
          read_word(unit, 1, int'(cb_index[unit]), "combine");
        end
        if (rd_valid[unit]) begin
          read_word(unit, int'(rd_half), int'(rd_index[unit]), "drain");
        end

        // writes, with one landing cycle per half for loads and butterfly results
        if (load_valid[unit]) begin
          write_word(unit, int'(load_half[unit]), bitrev5(int'(load_index[unit])), 5);
          loaded[unit][load_half[unit]][bitrev5(int'(load_index[unit]))] = 1'b1;
          load_landing[unit][load_half[unit]] = cycle + 4;
        end
        if (bf_valid[unit]) begin
          automatic int stage = int'(bf_stage);
          automatic int low;
          low = ((int'(bf_index) >> stage) << (stage + 1)) | (int'(bf_index) & ((1 << stage) - 1));
          write_word(unit, int'(bf_half), low, 6);
          write_word(unit, int'(bf_half), low + (1 << stage), 6);
          bf_landing[unit][bf_half] = cycle + 5;
        end
        for (int half = 0; half < 2; half++) begin
          if (load_landing[unit][half] >= 0 && load_landing[unit][half] == bf_landing[unit][half]) begin
            hazards++;
            $display("HAZARD at cycle %0d: unit %0d half %0d takes a load and a butterfly result",
                     cycle, unit, half);
          end
        end
      end
    end
  end

endmodule
