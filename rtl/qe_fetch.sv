module qe_fetch
  import qe_pkg::*;
(
  input  logic                     clk,
  input  logic                     core_rst,
  input  logic                     scan_en,
  input  logic                     flush,

  input  logic                     query_start,
  input  logic                     query_stop,
  input  logic [2:0]               term_count_m1,
  input  logic [TERMS*ADDR_W-1:0]  list_addr,

  input  logic [15:0]              threshold,
  input  logic                     window_done,

  output logic                     axi_arvalid,
  input  logic                     axi_arready,
  output logic [39:0]              axi_araddr,
  output logic [7:0]               axi_arlen,
  input  logic                     axi_rvalid,
  output logic                     axi_rready,
  input  logic [255:0]             axi_rdata,
  input  logic [1:0]               axi_rresp,
  input  logic                     axi_rlast,

  output logic                     fifo_wr_en,
  output logic [255:0]             fifo_wr_data,
  input  logic [7:0]               fifo_level,

  output logic                     desc_valid,
  output block_desc_t              desc,
  input  logic                     desc_ready,

  output logic                     fetch_done,
  output logic                     fetch_error,
  output logic                     win_survive,
  output logic                     win_skip
);

endmodule
