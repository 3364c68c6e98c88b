module qe_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] first;
  logic [WIDTH-1:0] second;

  always_ff @(posedge clk) begin
    if (rst) begin
      first <= '0;
      second <= '0;
    end else begin
      first <= d;
      second <= first;
    end
  end

  assign q = second;

endmodule
