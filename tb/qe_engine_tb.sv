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

  qe_engine `QE_ENGINE_PARAMETERS dut (
    .clk(drive.clk),
    .rst_n(drive.rst_n),
    .axi_arvalid(sense.axi_arvalid),
    .axi_arready(drive.axi_arready),
    .axi_araddr(sense.axi_araddr),
    .axi_arlen(sense.axi_arlen),
    .axi_rvalid(drive.axi_rvalid),
    .axi_rready(sense.axi_rready),
    .axi_rdata(drive.axi_rdata),
    .axi_rresp(drive.axi_rresp),
    .axi_rlast(drive.axi_rlast),
    .bus_in(drive.bus_in),
    .bus_out(sense.bus_out),
    .res_valid(sense.res_valid),
    .res_ready(drive.res_ready),
    .res_data(sense.res_data),
    .clk_reg(drive.clk_reg),
    .rst_reg_n(drive.rst_reg_n),
    .reg_req(drive.reg_req),
    .reg_we(drive.reg_we),
    .reg_addr(drive.reg_addr),
    .reg_wdata(drive.reg_wdata),
    .reg_ack(sense.reg_ack),
    .reg_rdata(sense.reg_rdata),
    .scan_en(drive.scan_en),
    .scan_in(drive.scan_in),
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
