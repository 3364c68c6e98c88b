module qe_bus_pipe (
  input  logic         clk,
  input  logic         scan_en,
  input  logic [544:0] bus_in,
  output logic [544:0] bus_out
);

  // the payload is defined only while its valid bit is set, so it loads
  // through a gate opened by that bit and none of these flops has a reset

  // stage one, west edge
  logic         west_valid;
  logic [543:0] west_payload;
  logic         west_clk;

  qe_clock_gate u_west_gate (
    .clk(clk),
    .enable(bus_in[544]),
    .scan_en(scan_en),
    .gclk(west_clk)
  );

  always_ff @(posedge clk) begin
    west_valid <= bus_in[544];
  end

  always_ff @(posedge west_clk) begin
    west_payload <= bus_in[543:0];
  end

  // stage two, east edge
  logic         east_valid;
  logic [543:0] east_payload;
  logic         east_clk;

  qe_clock_gate u_east_gate (
    .clk(clk),
    .enable(west_valid),
    .scan_en(scan_en),
    .gclk(east_clk)
  );

  always_ff @(posedge clk) begin
    east_valid <= west_valid;
  end

  always_ff @(posedge east_clk) begin
    east_payload <= west_payload;
  end

  assign bus_out = {east_valid, east_payload};

endmodule
