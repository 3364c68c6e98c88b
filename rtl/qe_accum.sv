module qe_accum #(
  parameter int LANES = 8
) (
  input  logic                      clk,
  input  logic                      core_rst,
  input  logic                      scan_en,
  input  logic                      flush,

  input  logic [LANES-1:0]          lane_valid,
  input  logic [LANES*12-1:0]       lane_doc,
  input  logic [LANES*16-1:0]       lane_score,
  output logic                      hold,
  output logic                      window_start_ok,

  input  logic                      win_end_valid,
  input  logic [19:0]               win_end_window,
  input  logic [15:0]               win_end_postings,

  output logic                      scan_valid,
  output logic [6:0]                scan_word,
  output logic [19:0]               scan_window,
  output logic                      scan_last,
  output logic [32*16-1:0]          scan_scores,
  input  logic                      scan_ready,

  output logic                      idle
);

endmodule
