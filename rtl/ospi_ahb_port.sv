module ospi_ahb_port
  import ospi_pkg::*;
(
  input  logic         clk,
  input  logic         gclk,
  input  logic         scan_en,
  input  logic         rst,
  input  logic         hsel,
  input  logic         hwrite,
  input  logic         hready,
  input  logic [31:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic [2:0]   hburst,
  input  logic [2:0]   hsize,
  output logic [63:0]  hrdata,
  output logic         hreadyout,
  output logic         hresp,
  output logic         req_valid,
  output logic [22:0]  req_line,
  output logic [1:0]   req_word,
  output logic         req_buf,
  input  logic         req_grant,
  output logic         active,
  input  logic         wait_valid,
  input  logic         wait_buf,
  input  logic         fill_valid,
  input  logic         fill_buf,
  input  logic         fill_ok,
  input  logic [255:0] fill_data,
  input  logic         replay,
  input  logic         flush
);

  // line buffer states, one-hot
  localparam int S_EMPTY = 0;
  localparam int S_REQ = 1;
  localparam int S_FLIGHT = 2;
  localparam int S_WAIT = 3;
  localparam int S_VALID = 4;
  localparam logic [4:0] BUF_EMPTY = 5'b00001;
  localparam logic [4:0] BUF_REQ = 5'b00010;
  localparam logic [4:0] BUF_FLIGHT = 5'b00100;
  localparam logic [4:0] BUF_WAIT = 5'b01000;
  localparam logic [4:0] BUF_VALID = 5'b10000;

  logic [1:0][4:0]   buf_state;
  logic [1:0][22:0]  buf_line;
  logic [1:0][255:0] buf_data;
  logic [1:0]        replay_seen;

  logic        phase_open;
  logic        phase_open_next;
  logic        data_read;
  logic        data_error;
  logic        data_error_last;
  logic [22:0] addr_line;
  logic [1:0]  addr_beat;
  logic [2:0]  burst_type;
  logic [1:0]  burst_size;
  logic        burst_leaves;
  logic [3:0]  remaining;
  logic [1:0]  match;
  logic        recent;
  logic        next_pending;
  logic [1:0]  next_keep;
  logic [1:0]  lead_hold;

  // address phase decode
  logic accept;
  logic accept_read;
  logic accept_error;
  logic accept_start;
  logic accept_nonseq;
  logic accept_seq;
  logic line_cross;

  assign accept = hsel & htrans[1] & hready & ~rst;
  assign accept_read = accept & ~hwrite & ~hsize[2];
  assign accept_error = accept & (hwrite | hsize[2]);
  assign accept_start = accept & ~htrans[0];
  assign accept_nonseq = accept_read & ~htrans[0];
  assign accept_seq = accept_read & htrans[0];
  assign line_cross = accept_seq & (haddr[4:0] == 5'd0);

  // The enable takes the address phase straight from the pins, so this gate sits
  // at the leaf rather than near the root, where its enable would have too little time.
  logic buffer_busy;
  logic control_enable;
  logic control_clk;

  assign buffer_busy = ~(buf_state[0][S_EMPTY] | buf_state[0][S_VALID]) | ~(buf_state[1][S_EMPTY] | buf_state[1][S_VALID]);
  assign control_enable = rst | (hsel & htrans[1] & hready) | data_read | data_error | next_pending | buffer_busy | flush;

  ospi_clock_gate u_gate_control (
    .clk        (clk),
    .enable     (control_enable),
    .test_enable(scan_en),
    .gclk       (control_clk)
  );

  // bus side of the data phase
  logic [1:0] match_valid;
  logic       ready;
  logic       read_sel;

  assign match_valid[0] = match[0] & buf_state[0][S_VALID];
  assign match_valid[1] = match[1] & buf_state[1][S_VALID];
  assign ready = |match_valid;
  assign read_sel = match_valid[1];
  assign hrdata = buf_data[read_sel][64*addr_beat +: 64];
  assign hreadyout = ~rst & ~data_error & (~data_read | (ready & (lead_hold == 2'd0)));
  assign hresp = ~rst & (data_error | data_error_last);

  // burst position
  logic [22:0] next_line;
  logic        start_more;
  logic        more_after_next;
  logic        leaves_now;

  // A wrapping burst of 64 bytes alternates between the two lines of its pair,
  // one of 128 bytes steps round the four lines of its block, and any shorter
  // wrap stays within its line.
  logic        wrap_pair;
  logic        wrap_quad;
  logic        wrap_pair_now;
  logic        wrap_quad_now;

  assign wrap_pair = ((burst_type == HBURST_WRAP8) & (burst_size == 2'd3))
                   | ((burst_type == HBURST_WRAP16) & (burst_size == 2'd2));
  assign wrap_quad = (burst_type == HBURST_WRAP16) & (burst_size == 2'd3);
  assign wrap_pair_now = ((hburst == HBURST_WRAP8) & (hsize[1:0] == 2'd3))
                       | ((hburst == HBURST_WRAP16) & (hsize[1:0] == 2'd2));
  assign wrap_quad_now = (hburst == HBURST_WRAP16) & (hsize[1:0] == 2'd3);

  always_comb begin
    if (wrap_pair) begin
      next_line = {addr_line[22:1], ~addr_line[0]};
    end else if (wrap_quad) begin
      next_line = {addr_line[22:2], addr_line[1:0] + 2'd1};
    end else begin
      next_line = addr_line + 23'd1;
    end
  end

  // bytes of a fixed-length burst
  logic [7:0] burst_bytes;
  logic [7:0] start_end;

  always_comb begin
    case (hburst)
      HBURST_WRAP4, HBURST_INCR4: burst_bytes = 8'd4 << hsize[1:0];
      HBURST_WRAP8, HBURST_INCR8: burst_bytes = 8'd8 << hsize[1:0];
      HBURST_WRAP16, HBURST_INCR16: burst_bytes = 8'd16 << hsize[1:0];
      default: burst_bytes = 8'd1 << hsize[1:0];
    endcase
  end

  assign start_end = {3'd0, haddr[4:0]} + burst_bytes;

  // whether the burst leaves the line of its NONSEQ beat
  always_comb begin
    case (hburst)
      HBURST_SINGLE: start_more = 1'b0;
      HBURST_INCR: start_more = 1'b1;
      HBURST_WRAP4, HBURST_WRAP8, HBURST_WRAP16: start_more = wrap_pair_now | wrap_quad_now;
      default: start_more = start_end > 8'd32;
    endcase
  end

  // Whether the burst also leaves the line it enters, from the beats left
  // with this one. Only words and doublewords can still cover more than a line.
  always_comb begin
    if (burst_type == HBURST_INCR) begin
      more_after_next = 1'b1;
    end else begin
      case (burst_size)
        2'd3: more_after_next = remaining > 4'd4;
        2'd2: more_after_next = remaining > 4'd8;
        default: more_after_next = 1'b0;
      endcase
    end
  end

  assign leaves_now = accept_nonseq ? start_more : (line_cross ? more_after_next : burst_leaves);

  // buffer choice
  logic [1:0] buf_free;
  logic       current_alloc;
  logic       current_fill;
  logic       alloc_buf;
  logic       alloc_ok;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      buf_free[b] = buf_state[b][S_EMPTY] | buf_state[b][S_VALID];
    end
  end

  assign current_alloc = data_read & ~match[0] & ~match[1];
  assign alloc_ok = |buf_free;
  assign current_fill = current_alloc & alloc_ok;

  // A PENDING buffer keeps its line until the line arrives, even after its burst
  // has ended, because its miss may own a demand ring slot that only its replay
  // installs. A new line therefore goes only to an EMPTY or VALID buffer, and
  // preferably not to one that holds the next line of the burst.
  always_comb begin
    if (buf_state[0][S_EMPTY]) begin
      alloc_buf = 1'b0;
    end else if (buf_state[1][S_EMPTY]) begin
      alloc_buf = 1'b1;
    end else if (buf_free[~recent] & ~next_keep[~recent]) begin
      alloc_buf = ~recent;
    end else if (buf_free[recent] & ~next_keep[recent]) begin
      alloc_buf = recent;
    end else if (buf_free[~recent]) begin
      alloc_buf = ~recent;
    end else begin
      alloc_buf = recent;
    end
  end

  // next line into the buffer that does not hold the current one
  logic       target;
  logic       next_act;
  logic [1:0] retag;

  assign target = ~recent;
  assign next_act = next_pending & ~current_alloc & buf_free[target];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      retag[b] = (current_fill & (alloc_buf == b[0])) | (next_act & (target == b[0]));
    end
  end

  // lookup requests: current data phase first, then next line, then replays
  logic       current_replay;
  logic [1:0] replay_req;
  logic       replay_buf;
  logic [1:0] grant_to;

  assign current_replay = data_read & |(match & {buf_state[1][S_REQ], buf_state[0][S_REQ]});
  assign replay_req[0] = buf_state[0][S_REQ] & ~(data_read & match[0]);
  assign replay_req[1] = buf_state[1][S_REQ] & ~(data_read & match[1]);
  assign replay_buf = ~replay_req[0];

  always_comb begin
    req_valid = current_fill | current_replay | next_act | |replay_req;
    if (current_fill) begin
      req_line = addr_line;
      req_word = addr_beat;
      req_buf = alloc_buf;
    end else if (current_replay) begin
      req_line = addr_line;
      req_word = addr_beat;
      req_buf = match[1];
    end else if (next_act) begin
      req_line = next_line;
      req_word = 2'd0;
      req_buf = target;
    end else begin
      req_line = buf_line[replay_buf];
      req_word = 2'd0;
      req_buf = replay_buf;
    end
  end

  assign grant_to[0] = req_grant & ~req_buf;
  assign grant_to[1] = req_grant & req_buf;
  assign active = req_valid;

  // buffer tags and states
  logic [1:0] wait_to;
  logic [1:0] fill_to;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      wait_to[b] = wait_valid & (wait_buf == b[0]);
      fill_to[b] = fill_valid & (fill_buf == b[0]);
    end
  end

  always_ff @(posedge control_clk) begin
    for (int b = 0; b < 2; b++) begin
      if (retag[b]) begin
        buf_line[b] <= current_fill ? addr_line : next_line;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      buf_state <= {BUF_EMPTY, BUF_EMPTY};
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (grant_to[b]) begin
          buf_state[b] <= BUF_FLIGHT;
        end else if (buf_state[b][S_FLIGHT]) begin
          if (wait_to[b] | (fill_to[b] & ~fill_ok)) begin
            if (replay_seen[b] | replay) begin
              buf_state[b] <= BUF_REQ;
            end else begin
              buf_state[b] <= BUF_WAIT;
            end
          end else if (fill_to[b]) begin
            buf_state[b] <= BUF_VALID;
          end
        end else if (retag[b]) begin
          buf_state[b] <= BUF_REQ;
        end else if (buf_state[b][S_WAIT] & replay) begin
          buf_state[b] <= BUF_REQ;
        end else if (buf_state[b][S_VALID] & flush) begin
          buf_state[b] <= BUF_EMPTY;
        end
      end
    end
  end

  // a replay while the line is in flight sends a later wait straight back to REQ
  always_ff @(posedge control_clk) begin
    if (rst) begin
      replay_seen <= 2'b00;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (grant_to[b]) begin
          replay_seen[b] <= 1'b0;
        end else if (buf_state[b][S_FLIGHT] & ~wait_to[b] & ~fill_to[b] & replay) begin
          replay_seen[b] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge gclk) begin
    for (int b = 0; b < 2; b++) begin
      if (fill_to[b]) begin
        buf_data[b] <= fill_data;
      end
    end
  end

  // data phase match against the buffer tags after this edge
  logic [1:0] match_next;
  logic [1:0] line_equal;
  logic       next_equal;
  logic [1:0] tagged_kept;
  logic [1:0] prev_equal;

  assign next_equal = haddr[27:5] == next_line;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      line_equal[b] = haddr[27:5] == buf_line[b];
      tagged_kept[b] = ~buf_state[b][S_EMPTY] & ~(flush & buf_state[b][S_VALID]);
      if (wrap_pair_now) begin
        prev_equal[b] = haddr[27:5] == {buf_line[b][22:1], ~buf_line[b][0]};
      end else if (wrap_quad_now) begin
        prev_equal[b] = haddr[27:5] == {buf_line[b][22:2], buf_line[b][1:0] - 2'd1};
      end else begin
        prev_equal[b] = haddr[27:5] == buf_line[b] - 23'd1;
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      if (accept_read) begin
        match_next[b] = retag[b] ? next_equal : (line_equal[b] & tagged_kept[b]);
      end else if (hready) begin
        match_next[b] = 1'b0;
      end else if (retag[b]) begin
        match_next[b] = current_fill;
      end else begin
        match_next[b] = match[b] & tagged_kept[b];
      end
    end
  end

  // whether a buffer already holds, or waits for, the line after the one
  // addressed now
  logic [1:0] held_valid;
  logic       next_there;
  logic       next_there_valid;
  logic       lead_hit;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      held_valid[b] = buf_state[b][S_VALID] & ~flush & ~retag[b];
    end
  end

  assign next_there = |(prev_equal & tagged_kept & ~retag);
  assign next_there_valid = |(prev_equal & held_valid);
  assign lead_hit = |(line_equal & held_valid);

  // A burst that starts mid-line on a VALID buffer would reach its next line
  // before that line can land, so its first beat is held until fewer than four
  // beats of its line remain after the hold. Without contention the next line,
  // asked for in the first data phase cycle, then arrives exactly when the burst
  // reaches it.
  logic [1:0] start_hold;

  always_comb begin
    case (hsize[1:0])
      2'd3: start_hold = haddr[4:3];
      2'd2: start_hold = haddr[4] ? haddr[3:2] : 2'd0;
      2'd1: start_hold = (haddr[4:3] == 2'b11) ? haddr[2:1] : 2'd0;
      default: start_hold = (haddr[4:2] == 3'b111) ? haddr[1:0] : 2'd0;
    endcase
  end

  always_ff @(posedge control_clk) begin
    if (rst) begin
      lead_hold <= 2'd0;
    end else if (hready) begin
      if (accept_nonseq & start_more & lead_hit & ~next_there_valid) begin
        lead_hold <= start_hold;
      end else begin
        lead_hold <= 2'd0;
      end
    end else if (lead_hold != 2'd0) begin
      lead_hold <= lead_hold - 2'd1;
    end
  end

  // the reset value of data_error is the open data phase, so a transfer
  // that was open at release ends with ERROR
  assign phase_open_next = hready ? (hsel & htrans[1]) : phase_open;

  always_ff @(posedge clk) begin
    phase_open <= phase_open_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      data_read <= 1'b0;
      data_error <= phase_open_next;
      data_error_last <= 1'b0;
    end else begin
      data_read <= accept_read | (data_read & ~hready);
      data_error <= accept_error;
      data_error_last <= data_error;
    end
  end

  // A match, a lead hold and a kept next line all imply an open data phase, so
  // data_read keeps the gate open while any of them can change.
  always_ff @(posedge control_clk) begin
    if (rst) begin
      match <= 2'b00;
      recent <= 1'b0;
    end else begin
      match <= match_next;
      if (|match_next) begin
        recent <= match_next[1];
      end
    end
  end

  // address and burst counter
  always_ff @(posedge control_clk) begin
    if (accept_read) begin
      addr_line <= haddr[27:5];
      addr_beat <= haddr[4:3];
    end
    if (accept_read) begin
      burst_leaves <= leaves_now;
    end
    if (accept_nonseq) begin
      burst_type <= hburst;
      burst_size <= hsize[1:0];
      case (hburst)
        HBURST_WRAP4: remaining <= 4'd3;
        HBURST_INCR4: remaining <= 4'd3;
        HBURST_WRAP8: remaining <= 4'd7;
        HBURST_INCR8: remaining <= 4'd7;
        HBURST_WRAP16: remaining <= 4'd15;
        HBURST_INCR16: remaining <= 4'd15;
        default: remaining <= 4'd0;
      endcase
    end else if (accept_read && remaining != 4'd0) begin
      remaining <= remaining - 4'd1;
    end
  end

  // The next line is asked for from the NONSEQ beat and again at each line
  // crossing, unless a buffer has it already. An undefined-length INCR always
  // counts as leaving its line, so its next line is in the other buffer before
  // the first crossing.
  always_ff @(posedge clk) begin
    if (rst) begin
      next_pending <= 1'b0;
    end else if (accept_start) begin
      next_pending <= accept_read & start_more & ~next_there;
    end else if (line_cross) begin
      next_pending <= more_after_next & ~next_there;
    end else if (current_fill & next_keep[alloc_buf]) begin
      next_pending <= 1'b1;
    end else if (next_act) begin
      next_pending <= 1'b0;
    end
  end

  // the buffer found holding the next line at the address phase, kept only
  // while the burst still has to reach that line
  always_ff @(posedge control_clk) begin
    if (rst) begin
      next_keep <= 2'b00;
    end else if (accept_read) begin
      next_keep <= prev_equal & tagged_kept & ~retag & {2{leaves_now}};
    end else if (hready) begin
      next_keep <= 2'b00;
    end
  end

endmodule
