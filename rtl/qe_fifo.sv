module qe_fifo (
  input  logic         clk,
  input  logic         core_rst,
  input  logic         scan_en,
  input  logic         flush,

  input  logic         wr_en,
  input  logic [255:0] wr_data,
  output logic [7:0]   level,

  output logic         rd_valid,
  output logic [255:0] rd_data,
  input  logic         rd_pop,

  output logic         idle
);

endmodule
