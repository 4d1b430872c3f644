module ospi_sram_256x128 (
  input  logic         clk,
  input  logic         test_mode,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  // macro idle in scan shift
  logic ce_func;
  logic we_func;

  assign ce_func = ce & ~test_mode;
  assign we_func = we & ~test_mode;

  fakeram_256x128 u_macro (
    .clk    (clk),
    .ce_in  (ce_func),
    .we_in  (we_func),
    .addr_in(addr),
    .wd_in  (wdata),
    .rd_out (rdata)
  );

endmodule
