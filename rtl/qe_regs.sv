module qe_regs
  import qe_pkg::*;
(
  input  logic                       clk_reg,
  input  logic                       reg_rst,
  input  logic                       reg_rst_async,
  input  logic                       core_rst_seen,
  input  logic                       reg_req,
  input  logic                       reg_we,
  input  logic [7:0]                 reg_addr,
  input  logic [31:0]                reg_wdata,
  output logic                       reg_ack,
  output logic [31:0]                reg_rdata,

  input  logic                       clk,
  input  logic                       core_rst,
  input  logic                       scan_en,

  output logic [2:0]                 term_count_m1,
  output logic [TERMS*ADDR_W-1:0]    list_addr,
  output logic [TERMS*16-1:0]        weight,
  output logic [TERMS*NORMS*16-1:0]  norm_k,

  output logic                       start_req,
  output logic                       abort_req,

  input  logic                       busy,
  input  logic                       done,
  input  logic [2:0]                 end_code,
  input  logic [31:0]                windows_scored,
  input  logic [31:0]                windows_skipped,
  input  logic [31:0]                postings
);

endmodule
