module qe_topk (
  input  logic              clk,
  input  logic              core_rst,
  input  logic              scan_en,
  input  logic              flush,
  input  logic              query_start,

  input  logic              scan_valid,
  input  logic [6:0]        scan_word,
  input  logic [19:0]       scan_window,
  input  logic              scan_last,
  input  logic [32*16-1:0]  scan_scores,
  output logic              scan_ready,

  output logic [15:0]       threshold,
  output logic              window_done,

  input  logic              stream_start,
  input  logic [2:0]        stream_code,
  input  logic              stream_abort,
  output logic              stream_last_accepted,
  output logic [2:0]        stream_end_code,

  output logic              res_valid,
  input  logic              res_ready,
  output logic [63:0]       res_data,

  output logic              idle
);

endmodule
