module ospi_event_sync (
  // core side
  input  logic        core_clk,
  input  logic        core_gclk,
  input  logic        core_rst,
  input  logic        event_pulse,
  // apb side
  input  logic        apb_clk,
  input  logic        apb_gclk,
  input  logic        apb_rst,
  input  logic        clear,
  output logic [15:0] count,
  output logic        pending,
  output logic        counted
);

  function automatic logic [5:0] gray_to_binary(input logic [5:0] gray);
    logic [5:0] binary;
    binary[5] = gray[5];
    for (int i = 4; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  function automatic logic [5:0] binary_to_gray(input logic [5:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  // a core reset clears the count in one step. The core counts again only after the
  // APB side has echoed the low valid flag, so the jump always lands inside the
  // window in which the APB side realigns instead of counting.
  logic [5:0] core_gray;
  logic [5:0] core_gray_next;
  logic       core_valid;
  logic       echo;
  logic       echo_sync;

  assign core_gray_next = binary_to_gray(gray_to_binary(core_gray) + 6'd1);

  ospi_sync #(.WIDTH(1)) u_echo_sync (
    .clk(core_clk),
    .d  (echo),
    .q  (echo_sync)
  );

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      core_valid <= 1'b0;
    end else begin
      core_valid <= core_valid | ~echo_sync;
    end
  end

  // the count is clocked only on event_pulse, which opens the core gate
  always_ff @(posedge core_gclk) begin
    if (core_rst) begin
      core_gray <= '0;
    end else if (core_valid && event_pulse) begin
      core_gray <= core_gray_next;
    end
  end

  // apb synchronizers
  // the count takes one stage more than the valid flag, so the jump to zero at a
  // core reset is never seen before the flag that masks it.
  logic [5:0] gray_sync;
  logic [5:0] gray_late;
  logic       valid_sync;
  logic       valid_late;

  ospi_sync #(.WIDTH(6)) u_gray_sync (
    .clk(apb_clk),
    .d  (core_gray),
    .q  (gray_sync)
  );

  ospi_sync #(.WIDTH(1)) u_valid_sync (
    .clk(apb_clk),
    .d  (core_valid),
    .q  (valid_sync)
  );

  always_ff @(posedge apb_clk) begin
    gray_late <= gray_sync;
    valid_late <= valid_sync;
    echo <= valid_late;
  end

  // difference since the last update
  logic [5:0]  seen;
  logic [5:0]  current;
  logic [5:0]  delta;
  logic [16:0] sum;
  logic [15:0] sum_saturated;

  assign current = gray_to_binary(gray_late);
  assign delta = current - seen;
  assign pending = (current != seen);
  assign counted = pending & valid_sync & ~apb_rst;
  assign sum = {1'b0, count} + {11'd0, delta};
  assign sum_saturated = sum[16] ? 16'hFFFF : sum[15:0];

  // accumulate on the gated clock, open whenever pending
  always_ff @(posedge apb_gclk) begin
    seen <= current;
  end

  always_ff @(posedge apb_gclk) begin
    if (apb_rst) begin
      count <= '0;
    end else if (!valid_sync) begin
      if (clear) begin
        count <= '0;
      end
    end else if (clear) begin
      count <= {10'd0, delta};
    end else begin
      count <= sum_saturated;
    end
  end

endmodule
