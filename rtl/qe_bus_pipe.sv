module qe_bus_pipe (
  input  logic         clk,
  input  logic         scan_en,
  input  logic [544:0] bus_in,
  output logic [544:0] bus_out
);

endmodule
