module ospi_regfile_64x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        test_mode,
  input  logic        ren,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata,
  input  logic        wen,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata
);

  // macro idle in scan shift
  logic ren_func;
  logic wen_func;

  assign ren_func = ren & ~test_mode;
  assign wen_func = wen & ~test_mode;

  fakeregfile_64x64 u_macro (
    .rclk     (rclk),
    .wclk     (wclk),
    .ren_in   (ren_func),
    .raddr_in (raddr),
    .rdata_out(rdata),
    .wen_in   (wen_func),
    .waddr_in (waddr),
    .wdata_in (wdata),
    .wmask_in ({64{1'b1}})
  );

endmodule
