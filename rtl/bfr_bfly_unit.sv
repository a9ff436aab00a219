module bfr_bfly_unit #(
  parameter int UNIT = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,

  input  logic [4:0]  k1_base,

  input  logic        load_valid,
  input  logic        load_half,
  input  logic [4:0]  load_index,
  input  logic [31:0] load_data,
  input  logic        load_by_k1,
  input  logic [9:0]  load_exponent,

  input  logic        bf_valid,
  input  logic        bf_half,
  input  logic [2:0]  bf_stage,
  input  logic [3:0]  bf_index,
  input  logic        bf_inverse,
  input  logic        bf_scale,

  input  logic        cb_valid,
  input  logic [4:0]  cb_index,
  output logic        cb_out_valid,
  output logic [31:0] cb_out_data,

  input  logic        rd_valid,
  input  logic        rd_half,
  input  logic [4:0]  rd_index,
  output logic [31:0] rd_data
);
endmodule
