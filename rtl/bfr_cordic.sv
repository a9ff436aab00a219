module bfr_cordic (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               start,
  input  logic signed [19:0] x_in,
  input  logic signed [19:0] y_in,

  output logic               done,
  output logic [15:0]        angle
);

  logic               running;
  logic [3:0]         iteration;
  logic signed [19:0] x;
  logic signed [19:0] y;
  logic [15:0]        z;
  logic signed [19:0] x_shifted;
  logic signed [19:0] y_shifted;
  logic [15:0]        step_angle;

  // atan(2**-i) in 1/65536 of a turn
  always_comb begin
    case (iteration)
      4'd0:    step_angle = 16'd8192;
      4'd1:    step_angle = 16'd4836;
      4'd2:    step_angle = 16'd2555;
      4'd3:    step_angle = 16'd1297;
      4'd4:    step_angle = 16'd651;
      4'd5:    step_angle = 16'd326;
      4'd6:    step_angle = 16'd163;
      4'd7:    step_angle = 16'd81;
      4'd8:    step_angle = 16'd41;
      4'd9:    step_angle = 16'd20;
      4'd10:   step_angle = 16'd10;
      4'd11:   step_angle = 16'd5;
      4'd12:   step_angle = 16'd3;
      default: step_angle = 16'd1;
    endcase
  end

  assign x_shifted = x >>> iteration;
  assign y_shifted = y >>> iteration;

  // iteration control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running   <= 1'b0;
      iteration <= 4'd0;
      done      <= 1'b0;
    end else begin
      done <= running && iteration == 4'd13;
      if (start) begin
        running   <= 1'b1;
        iteration <= 4'd0;
      end else if (running) begin
        running   <= iteration != 4'd13;
        iteration <= iteration + 4'd1;
      end
    end
  end

  // vectoring: the left half-plane is folded over first
  always_ff @(posedge clk) begin
    if (start) begin
      x <= x_in[19] ? -x_in : x_in;
      y <= x_in[19] ? -y_in : y_in;
      z <= x_in[19] ? 16'd32768 : 16'd0;
    end else if (running) begin
      if (!y[19]) begin
        x <= x + y_shifted;
        y <= y - x_shifted;
        z <= z + step_angle;
      end else begin
        x <= x - y_shifted;
        y <= y + x_shifted;
        z <= z - step_angle;
      end
    end
  end

  assign angle = z;

endmodule
