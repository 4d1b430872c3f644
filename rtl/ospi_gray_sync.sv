module ospi_gray_sync #(
  parameter int WIDTH = 5
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] gray,
  output logic [WIDTH-1:0] bin
);

  logic [WIDTH-1:0] gray_sync;

  ospi_sync #(.WIDTH(WIDTH)) u_sync (
    .clk(clk),
    .d  (gray),
    .q  (gray_sync)
  );

  // gray to binary
  always_comb begin
    bin[WIDTH-1] = gray_sync[WIDTH-1];
    for (int i = WIDTH - 2; i >= 0; i--) begin
      bin[i] = bin[i+1] ^ gray_sync[i];
    end
  end

endmodule
