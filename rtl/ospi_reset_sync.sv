module ospi_reset_sync #(
  parameter bit EDGE_ASSERT = 1'b1
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst
);

  logic stage1_n;
  logic stage2_n;
  logic held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_n <= 1'b0;
      stage2_n <= 1'b0;
    end else begin
      stage1_n <= 1'b1;
      stage2_n <= stage1_n;
    end
  end

  // A domain whose outputs follow its reset through gates enters reset only at a clock
  // edge, so that no output moves in mid-cycle. The release still follows stage2_n, and
  // keeps its two to three edges.
  generate
    if (EDGE_ASSERT) begin : g_edge
      always_ff @(posedge clk) begin
        held <= ~stage2_n;
      end
    end else begin : g_async
      assign held = 1'b1;
    end
  endgenerate

  // scan shift must never see a reset
  assign rst = held & ~stage2_n & ~test_mode;

endmodule
