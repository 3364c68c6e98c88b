`timescale 1ns/1ps

// Inputs of the design and its outputs sit in separate interfaces, because a
// combinational path from a bench-written member back into the same interface
// does not settle in the simulator.
interface qe_drive_if;
  logic         clk = 0;
  logic         rst_n = 1;
  logic         axi_arready = 0;
  logic         axi_rvalid = 0;
  logic [255:0] axi_rdata = '0;
  logic [1:0]   axi_rresp = '0;
  logic         axi_rlast = 0;
  logic [544:0] bus_in = '0;
  logic         res_ready = 0;
  logic         clk_reg = 0;
  logic         rst_reg_n = 1;
  logic         reg_req = 0;
  logic         reg_we = 0;
  logic [7:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         scan_en = 0;
  logic [15:0]  scan_in = '0;
endinterface

interface qe_sense_if;
  logic         axi_arvalid;
  logic [39:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic         axi_rready;
  logic [544:0] bus_out;
  logic         res_valid;
  logic [63:0]  res_data;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [15:0]  scan_out;
endinterface
