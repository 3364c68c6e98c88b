`timescale 1ns/1ps

module qe_engine_tb;

  import qe_bench_pkg::*;

  // clk_reg runs at 4.0 ns with its first edge off the clk grid
  localparam real REG_HALF = 2.0;
  localparam real REG_PHASE = 1.37;

  qe_drive_if drive ();
  qe_sense_if sense ();

  // A netlist has no LANES parameter, so the override is given only with QE_LANES.
`ifdef QE_LANES
  `define QE_ENGINE_PARAMETERS #(.LANES(`QE_LANES))
`else
  `define QE_ENGINE_PARAMETERS
`endif

  // The bench's classes write the design's inputs through a virtual
  // interface. In Verilator 5.046, the combinational logic behind an input
  // written by a class, or by a process that such a write wakes, was not
  // always evaluated again: on the synthesized netlist, an error response on
  // axi_rresp left the fetch unit's error-beat term at its old value for the
  // whole cycle, so the netlist missed the error that the RTL saw. A write
  // from a process of this module that resumes from a delay is followed by
  // the logic. The inputs therefore reach the design through variables of
  // this module, copied after a zero delay whenever a member of the drive
  // interface differs from its copy, in the same time step. The wait is
  // level-sensitive, so a change in the time step of a copy is not lost. The
  // clocks are written by this module directly and stay connected as they
  // are.
  logic         rst_n_in;
  logic         axi_arready_in;
  logic         axi_rvalid_in;
  logic [255:0] axi_rdata_in;
  logic [1:0]   axi_rresp_in;
  logic         axi_rlast_in;
  logic [544:0] bus_in_in;
  logic         res_ready_in;
  logic         rst_reg_n_in;
  logic         reg_req_in;
  logic         reg_we_in;
  logic [7:0]   reg_addr_in;
  logic [31:0]  reg_wdata_in;
  logic         scan_en_in;
  logic [15:0]  scan_in_in;

  initial begin
    forever begin
      rst_n_in = drive.rst_n;
      axi_arready_in = drive.axi_arready;
      axi_rvalid_in = drive.axi_rvalid;
      axi_rdata_in = drive.axi_rdata;
      axi_rresp_in = drive.axi_rresp;
      axi_rlast_in = drive.axi_rlast;
      bus_in_in = drive.bus_in;
      res_ready_in = drive.res_ready;
      rst_reg_n_in = drive.rst_reg_n;
      reg_req_in = drive.reg_req;
      reg_we_in = drive.reg_we;
      reg_addr_in = drive.reg_addr;
      reg_wdata_in = drive.reg_wdata;
      scan_en_in = drive.scan_en;
      scan_in_in = drive.scan_in;
      wait (rst_n_in !== drive.rst_n ||
          axi_arready_in !== drive.axi_arready ||
          axi_rvalid_in !== drive.axi_rvalid ||
          axi_rdata_in !== drive.axi_rdata ||
          axi_rresp_in !== drive.axi_rresp ||
          axi_rlast_in !== drive.axi_rlast ||
          bus_in_in !== drive.bus_in ||
          res_ready_in !== drive.res_ready ||
          rst_reg_n_in !== drive.rst_reg_n ||
          reg_req_in !== drive.reg_req ||
          reg_we_in !== drive.reg_we ||
          reg_addr_in !== drive.reg_addr ||
          reg_wdata_in !== drive.reg_wdata ||
          scan_en_in !== drive.scan_en ||
          scan_in_in !== drive.scan_in);
      #0;
    end
  end

  qe_engine `QE_ENGINE_PARAMETERS dut (
    .clk(drive.clk),
    .rst_n(rst_n_in),
    .axi_arvalid(sense.axi_arvalid),
    .axi_arready(axi_arready_in),
    .axi_araddr(sense.axi_araddr),
    .axi_arlen(sense.axi_arlen),
    .axi_rvalid(axi_rvalid_in),
    .axi_rready(sense.axi_rready),
    .axi_rdata(axi_rdata_in),
    .axi_rresp(axi_rresp_in),
    .axi_rlast(axi_rlast_in),
    .bus_in(bus_in_in),
    .bus_out(sense.bus_out),
    .res_valid(sense.res_valid),
    .res_ready(res_ready_in),
    .res_data(sense.res_data),
    .clk_reg(drive.clk_reg),
    .rst_reg_n(rst_reg_n_in),
    .reg_req(reg_req_in),
    .reg_we(reg_we_in),
    .reg_addr(reg_addr_in),
    .reg_wdata(reg_wdata_in),
    .reg_ack(sense.reg_ack),
    .reg_rdata(sense.reg_rdata),
    .scan_en(scan_en_in),
    .scan_in(scan_in_in),
    .scan_out(sense.scan_out)
  );

  string test_name = "peak";
  int seed = 1;
  real clk_period = 0.943;
  qe_bench bench;

  initial begin
    #0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "peak";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    bench = new(drive, sense, test_name, seed, clk_period);
    bench.run();
  end

  // clocks
  initial begin
    real high;
    if (!$value$plusargs("period_ns=%f", clk_period)) begin
      clk_period = 0.943;
    end
    high = real'(int'(clk_period * 500.0)) / 1000.0;
    forever begin
      #(clk_period - high);
      drive.clk = 1;
      #(high);
      drive.clk = 0;
    end
  end

  initial begin
    #(REG_PHASE);
    forever begin
      drive.clk_reg = 1;
      #(REG_HALF);
      drive.clk_reg = 0;
      #(REG_HALF);
    end
  end

endmodule
