module htb_sram_1r1w #(
  parameter int DEPTH = 128,
  localparam int ADDR_W = $clog2(DEPTH)
) (
  input  logic              clk,
  input  logic              rd_en,
  input  logic [ADDR_W-1:0] rd_addr,
  output logic [63:0]       rd_data,
  input  logic              wr_en,
  input  logic [ADDR_W-1:0] wr_addr,
  input  logic [63:0]       wr_data
);

  if (DEPTH == 128) begin : g_128
    fakeregfile_128x64 u_macro (
      .rdata_out (rd_data),
      .raddr_in  (rd_addr),
      .ren_in    (rd_en),
      .rclk      (clk),
      .wdata_in  (wr_data),
      .waddr_in  (wr_addr),
      .wen_in    (wr_en),
      .wmask_in  ({64{1'b1}}),
      .wclk      (clk)
    );
  end else begin : g_64
    fakeregfile_64x64 u_macro (
      .rdata_out (rd_data),
      .raddr_in  (rd_addr),
      .ren_in    (rd_en),
      .rclk      (clk),
      .wdata_in  (wr_data),
      .waddr_in  (wr_addr),
      .wen_in    (wr_en),
      .wmask_in  ({64{1'b1}}),
      .wclk      (clk)
    );
  end

endmodule
