module qe_sram #(
  parameter int DEPTH = 128,
  parameter int ADDR_W = $clog2(DEPTH)
) (
  input  logic              clk,
  input  logic              rd_en,
  input  logic [ADDR_W-1:0] rd_addr,
  output logic [63:0]       rd_data,
  input  logic              wr_en,
  input  logic [ADDR_W-1:0] wr_addr,
  input  logic [63:0]       wr_data
);

  generate
    if (DEPTH == 128) begin : g_128
      fakeregfile_128x64 u_macro (
        .rclk(clk),
        .ren_in(rd_en),
        .raddr_in(rd_addr),
        .rdata_out(rd_data),
        .wclk(clk),
        .wen_in(wr_en),
        .waddr_in(wr_addr),
        .wdata_in(wr_data),
        .wmask_in({64{1'b1}})
      );
    end else begin : g_64
      fakeregfile_64x64 u_macro (
        .rclk(clk),
        .ren_in(rd_en),
        .raddr_in(rd_addr),
        .rdata_out(rd_data),
        .wclk(clk),
        .wen_in(wr_en),
        .waddr_in(wr_addr),
        .wdata_in(wr_data),
        .wmask_in({64{1'b1}})
      );
    end
  endgenerate

endmodule
