module qe_control (
  input  logic        clk,
  input  logic        core_rst,
  input  logic        scan_en,

  input  logic        start_req,
  input  logic        abort_req,

  input  logic        fetch_done,
  input  logic        fetch_error,
  input  logic        win_survive,
  input  logic        win_skip,
  input  logic [3:0]  postings_issued,
  input  logic        pipeline_idle,

  output logic        query_start,
  output logic        query_stop,
  output logic        flush,
  output logic        stream_start,
  output logic [2:0]  stream_code,
  output logic        stream_abort,
  input  logic        stream_last_accepted,
  input  logic [2:0]  stream_end_code,
  output logic        eng_enable,

  output logic        busy,
  output logic        done,
  output logic [2:0]  end_code,
  output logic [31:0] windows_scored,
  output logic [31:0] windows_skipped,
  output logic [31:0] postings
);

endmodule
