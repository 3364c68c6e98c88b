module qe_lane (
  input  logic        clk,
  input  logic        core_rst,
  input  logic        scan_en,
  input  logic        flush,
  input  logic        hold,

  input  logic        in_valid,
  input  logic [8:0]  in_tf,
  input  logic [15:0] in_k,
  input  logic [15:0] in_weight,
  input  logic [11:0] in_doc,

  output logic        out_valid,
  output logic [11:0] out_doc,
  output logic [15:0] out_score,
  output logic        idle
);

endmodule
