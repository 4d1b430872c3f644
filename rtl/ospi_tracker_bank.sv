module ospi_tracker_bank #(
  parameter int TRACKERS = 8
) (
  input  logic        gclk,
  input  logic        rst,
  input  logic [3:0]  pf_enable,
  // port lookups seen at L3
  input  logic        obs_valid,
  input  logic [1:0]  obs_port,
  input  logic [22:0] obs_line,
  output logic        obs_taken,
  output logic [22:0] obs_taken_line,
  // probe request towards the sequencer
  output logic        request,
  output logic [22:0] request_line,
  output logic [3:0]  request_index,
  input  logic        take,
  input  logic [3:0]  take_index,
  input  logic        restart
);

  logic        seen_valid;
  logic [1:0]  seen_port;
  logic [22:0] seen_line;
  logic [TRACKERS-1:0] near;
  logic [TRACKERS-1:0] claim;
  logic [TRACKERS-1:0] allocate;
  logic [TRACKERS-1:0] want;
  logic [TRACKERS-1:0][22:0] want_line;
  logic [3:0][1:0] victim;
  logic [1:0] victim_next;

  // lookups are taken on the edge that obs_valid opens, and the bank acts one cycle later
  always_ff @(posedge gclk) begin
    if (rst) begin
      seen_valid <= 1'b0;
    end else begin
      seen_valid <= obs_valid;
    end
  end

  always_ff @(posedge gclk) begin
    if (obs_valid) begin
      seen_port <= obs_port;
      seen_line <= obs_line;
    end
  end

  for (genvar i = 0; i < TRACKERS; i++) begin : g_tracker
    ospi_tracker #(.PORT(i % 4)) u_tracker (
      .clk         (gclk),
      .rst         (rst),
      .enable      (pf_enable[i%4]),
      .obs_valid   (seen_valid),
      .obs_port    (seen_port),
      .obs_line    (seen_line),
      .near        (near[i]),
      .claim       (claim[i]),
      .allocate    (allocate[i]),
      .request     (want[i]),
      .request_line(want_line[i]),
      .take        (take & (take_index == 4'(i))),
      .restart     (restart)
    );
  end

  // first nearby tracker of the port takes the lookup, else the port's victim restarts
  always_comb begin
    claim = '0;
    allocate = '0;
    for (int i = TRACKERS - 1; i >= 0; i--) begin
      if (near[i]) begin
        claim = '0;
        claim[i] = 1'b1;
      end
    end
    if (seen_valid & (near == '0)) begin
      for (int i = 0; i < TRACKERS; i++) begin
        if ((i % 4 == int'(seen_port)) & (i / 4 == int'(victim[seen_port]))) begin
          allocate[i] = 1'b1;
        end
      end
    end
  end

  // round-robin victim per port over the trackers it owns
  always_comb begin
    victim_next = victim[seen_port] + 2'd1;
    if (int'(victim_next) * 4 + int'(seen_port) >= TRACKERS) begin
      victim_next = 2'd0;
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      victim <= '0;
    end else if (seen_valid & (near == '0)) begin
      victim[seen_port] <= victim_next;
    end
  end

  assign obs_taken = seen_valid;
  assign obs_taken_line = seen_line;

  // instruction ports first, then data, then DMA
  function automatic int order(int rank);
    int count;
    count = 0;
    order = 0;
    for (int port = 0; port < 4; port++) begin
      for (int i = port; i < TRACKERS; i += 4) begin
        if (count == rank) begin
          order = i;
        end
        count++;
      end
    end
  endfunction

  always_comb begin
    request = 1'b0;
    request_line = want_line[0];
    request_index = 4'd0;
    for (int i = TRACKERS - 1; i >= 0; i--) begin
      if (want[order(i)]) begin
        request = 1'b1;
        request_line = want_line[order(i)];
        request_index = 4'(order(i));
      end
    end
  end

endmodule
