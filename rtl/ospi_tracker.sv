module ospi_tracker #(
  parameter int PORT = 0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        enable,
  // observed port lookup
  input  logic        obs_valid,
  input  logic [1:0]  obs_port,
  input  logic [22:0] obs_line,
  output logic        near,
  input  logic        claim,
  input  logic        allocate,
  // probe request
  output logic        request,
  output logic [22:0] request_line,
  input  logic        take,
  input  logic        restart
);

  logic        valid;
  logic [22:0] last_line;
  logic [4:0]  stride;
  logic [1:0]  confidence;
  logic [1:0]  ahead;
  logic [22:0] distance;
  logic        near_up;
  logic        near_down;
  logic        same_stride;
  logic        replay;
  logic        advance;
  logic        retrain;
  logic [1:0]  ahead_next;
  logic [5:0]  step;

  // distance from the last line, in lines, accepted within -8..+8
  assign distance = obs_line - last_line;
  assign near_up = (distance[22:4] == '0) & (~distance[3] | (distance[2:0] == 3'd0));
  assign near_down = (distance[22:4] == '1) & distance[3];
  assign near = valid & obs_valid & (obs_port == 2'(PORT)) & (near_up | near_down);
  assign same_stride = (confidence != 2'd0) & (distance[4:0] == stride);

  // A waking port looks up both of its line buffers again, so the last line and the line
  // one stride before it are repeats and train nothing.
  assign replay = (confidence != 2'd0) & (distance[4:0] + stride == 5'd0);
  assign advance = claim & (distance != '0) & ~replay;
  assign retrain = advance & ~same_stride;

  // look-ahead, 3 while held after a cancel
  // A tracker with probes out when a cancel removes them probes again only after its
  // port looks up the stream, because refetching them unasked lets every later demand
  // miss cut them once more.
  always_comb begin
    ahead_next = ahead;
    if (advance & same_stride & (ahead != 2'd0)) begin
      ahead_next = ahead - 2'd1;
    end
    if (retrain | (claim & (ahead == 2'd3))) begin
      ahead_next = 2'd0;
    end
    if (take & ~retrain & ~ahead_next[1]) begin
      ahead_next = ahead_next + 2'd1;
    end
    if (restart & (ahead_next != 2'd0)) begin
      ahead_next = 2'd3;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= 1'b0;
      confidence <= 2'd0;
      ahead <= 2'd0;
    end else if (allocate) begin
      valid <= 1'b1;
      confidence <= 2'd0;
      ahead <= 2'd0;
    end else begin
      ahead <= ahead_next;
      if (retrain) begin
        confidence <= 2'd1;
      end else if (advance & same_stride & (confidence != 2'd3)) begin
        confidence <= confidence + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (allocate | advance) begin
      last_line <= obs_line;
    end
    if (retrain) begin
      stride <= distance[4:0];
    end
  end

  // next probe: one or two strides past the last demand line
  assign step = ahead[0] ? {stride, 1'b0} : {stride[4], stride};
  assign request = enable & valid & confidence[1] & ~ahead[1];
  assign request_line = last_line + {{17{step[5]}}, step};

endmodule
