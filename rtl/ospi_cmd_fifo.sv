module ospi_cmd_fifo #(
  parameter int WIDTH = 33
) (
  // write side, core domain
  input  logic             wclk,
  input  logic             wsync_clk,
  input  logic             wclear,
  input  logic             push,
  input  logic [WIDTH-1:0] wdata,
  output logic             full,
  // read side, flash domain
  input  logic             rclk,
  input  logic             rsync_clk,
  input  logic             rclear,
  input  logic             pop,
  output logic [WIDTH-1:0] rdata,
  output logic             empty
);

  logic [3:0][WIDTH-1:0] entry;
  logic [2:0] write_bin;
  logic [2:0] write_gray;
  logic [2:0] read_bin;
  logic [2:0] read_gray;
  logic [2:0] write_bin_sync;
  logic [2:0] read_bin_sync;
  logic [2:0] write_next;
  logic [2:0] read_next;

  // write side
  assign write_next = write_bin + 3'd1;
  assign full = (write_bin - read_bin_sync) == 3'd4;

  always_ff @(posedge wclk) begin
    if (push & ~full) begin
      entry[write_bin[1:0]] <= wdata;
    end
  end

  always_ff @(posedge wclk) begin
    if (wclear) begin
      write_bin <= 3'd0;
      write_gray <= 3'd0;
    end else if (push & ~full) begin
      write_bin <= write_next;
      write_gray <= write_next ^ (write_next >> 1);
    end
  end

  ospi_gray_sync #(.WIDTH(3)) u_read_sync (
    .clk (wsync_clk),
    .gray(read_gray),
    .bin (read_bin_sync)
  );

  // read side, an entry being stable once the write pointer that covers it is seen
  assign read_next = read_bin + 3'd1;
  assign empty = write_bin_sync == read_bin;
  assign rdata = entry[read_bin[1:0]];

  always_ff @(posedge rclk) begin
    if (rclear) begin
      read_bin <= 3'd0;
      read_gray <= 3'd0;
    end else if (pop & ~empty) begin
      read_bin <= read_next;
      read_gray <= read_next ^ (read_next >> 1);
    end
  end

  ospi_gray_sync #(.WIDTH(3)) u_write_sync (
    .clk (rsync_clk),
    .gray(write_gray),
    .bin (write_bin_sync)
  );

endmodule
