module qe_unpack
  import qe_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic                       clk,
  input  logic                       core_rst,
  input  logic                       scan_en,
  input  logic                       flush,
  input  logic                       hold,
  input  logic                       window_start_ok,

  input  logic                       desc_valid,
  input  block_desc_t                desc,
  output logic                       desc_ready,

  input  logic                       fifo_valid,
  input  logic [255:0]               fifo_data,
  output logic                       fifo_pop,

  input  logic [TERMS*16-1:0]        weight,
  input  logic [TERMS*NORMS*16-1:0]  norm_k,

  output logic [LANES-1:0]           lane_valid,
  output logic [LANES*9-1:0]         lane_tf,
  output logic [LANES*16-1:0]        lane_k,
  output logic [LANES*12-1:0]        lane_doc,
  output logic [15:0]                lane_weight,

  output logic                       win_end_valid,
  output logic [19:0]                win_end_window,
  output logic [15:0]                win_end_postings,
  output logic [3:0]                 postings_issued,
  output logic                       idle
);

endmodule
