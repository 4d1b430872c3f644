module ospi_ahb_port
  import ospi_pkg::*;
(
  input  logic         clk,
  input  logic         gclk,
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
  logic [3:0]  remaining;
  logic [1:0]  match;
  logic        recent;
  logic        next_valid;
  logic [22:0] next_line_q;
  logic        next_buf;
  logic        seq_seen;

  // address phase decode
  logic accept;
  logic accept_read;
  logic accept_error;
  logic accept_nonseq;
  logic accept_seq;
  logic line_cross;

  assign accept = hsel & htrans[1] & hready & ~rst;
  assign accept_read = accept & ~hwrite & ~hsize[2];
  assign accept_error = accept & (hwrite | hsize[2]);
  assign accept_nonseq = accept_read & ~htrans[0];
  assign accept_seq = accept_read & htrans[0];
  assign line_cross = accept_seq & (haddr[4:3] == 2'b00);

  // bus side of the data phase
  logic [1:0] match_valid;
  logic       ready;
  logic       read_sel;

  assign match_valid[0] = match[0] & buf_state[0][S_VALID];
  assign match_valid[1] = match[1] & buf_state[1][S_VALID];
  assign ready = |match_valid;
  assign read_sel = match_valid[1];
  assign hrdata = buf_data[read_sel][64*addr_beat +: 64];
  assign hreadyout = ~rst & ~data_error & (~data_read | ready);
  assign hresp = ~rst & (data_error | data_error_last);

  // burst position
  logic [22:0] next_line;
  logic [22:0] after_next_line;
  logic [3:0]  beats_left_in_line;
  logic        more;
  logic        more_after_next;

  assign beats_left_in_line = {2'b00, ~addr_beat};

  always_comb begin
    case (burst_type)
      HBURST_WRAP8: begin
        next_line = {addr_line[22:1], ~addr_line[0]};
        after_next_line = addr_line;
      end
      HBURST_WRAP16: begin
        next_line = {addr_line[22:2], addr_line[1:0] + 2'd1};
        after_next_line = {addr_line[22:2], addr_line[1:0] + 2'd2};
      end
      default: begin
        next_line = addr_line + 23'd1;
        after_next_line = addr_line + 23'd2;
      end
    endcase
  end

  always_comb begin
    case (burst_type)
      HBURST_SINGLE: begin
        more = 1'b0;
        more_after_next = 1'b0;
      end
      HBURST_INCR: begin
        more = seq_seen;
        more_after_next = 1'b1;
      end
      HBURST_WRAP4: begin
        more = 1'b0;
        more_after_next = 1'b0;
      end
      HBURST_WRAP8: begin
        more = remaining > beats_left_in_line;
        more_after_next = 1'b0;
      end
      default: begin
        more = remaining > beats_left_in_line;
        more_after_next = remaining > (beats_left_in_line + 4'd4);
      end
    endcase
  end

  // lookup requests: current data phase first, then next line, then replays
  logic       current_alloc;
  logic       current_replay;
  logic       current_req;
  logic       current_buf;
  logic       alloc_ok;
  logic       alloc_buf;
  logic       next_req;
  logic [1:0] replay_req;
  logic       replay_buf;
  logic [1:0] grant_to;

  assign current_alloc = data_read & ~match[0] & ~match[1];
  assign current_replay = data_read & |(match & {buf_state[1][S_REQ], buf_state[0][S_REQ]});

  assign alloc_ok = ~(buf_state[0][S_FLIGHT] & buf_state[1][S_FLIGHT]);

  always_comb begin
    if (buf_state[0][S_EMPTY]) begin
      alloc_buf = 1'b0;
    end else if (buf_state[1][S_EMPTY]) begin
      alloc_buf = 1'b1;
    end else if (buf_state[~recent][S_FLIGHT]) begin
      alloc_buf = recent;
    end else begin
      alloc_buf = ~recent;
    end
  end

  assign current_req = (current_alloc & alloc_ok) | current_replay;
  assign current_buf = current_alloc ? alloc_buf : (match[1] & buf_state[1][S_REQ]);
  assign next_req = next_valid & ~buf_state[next_buf][S_FLIGHT] & ~(data_read & match[next_buf]);
  assign replay_req[0] = buf_state[0][S_REQ] & ~(data_read & match[0]);
  assign replay_req[1] = buf_state[1][S_REQ] & ~(data_read & match[1]);
  assign replay_buf = ~replay_req[0];

  always_comb begin
    req_valid = current_req | next_req | |replay_req;
    if (current_req) begin
      req_line = addr_line;
      req_word = addr_beat;
      req_buf = current_buf;
    end else if (next_req) begin
      req_line = next_line_q;
      req_word = 2'd0;
      req_buf = next_buf;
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
  logic [1:0]       wait_to;
  logic [1:0]       fill_to;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      wait_to[b] = wait_valid & (wait_buf == b[0]);
      fill_to[b] = fill_valid & (fill_buf == b[0]);
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (grant_to[b]) begin
        buf_line[b] <= req_line;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      buf_state <= {BUF_EMPTY, BUF_EMPTY};
      replay_seen <= 2'b00;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (grant_to[b]) begin
          buf_state[b] <= BUF_FLIGHT;
          replay_seen[b] <= 1'b0;
        end else if (buf_state[b][S_FLIGHT]) begin
          if (wait_to[b] | (fill_to[b] & ~fill_ok)) begin
            if (replay_seen[b] | replay) begin
              buf_state[b] <= BUF_REQ;
            end else begin
              buf_state[b] <= BUF_WAIT;
            end
          end else if (fill_to[b]) begin
            buf_state[b] <= BUF_VALID;
          end else if (replay) begin
            replay_seen[b] <= 1'b1;
          end
        end else if (buf_state[b][S_WAIT] & replay) begin
          buf_state[b] <= BUF_REQ;
        end else if (buf_state[b][S_VALID] & flush) begin
          buf_state[b] <= BUF_EMPTY;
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
  logic       request_equal;
  logic [1:0] tagged_kept;

  assign request_equal = haddr[27:5] == req_line;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      line_equal[b] = haddr[27:5] == buf_line[b];
      tagged_kept[b] = ~buf_state[b][S_EMPTY] & ~(flush & buf_state[b][S_VALID]);
    end
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      if (accept_read) begin
        match_next[b] = grant_to[b] ? request_equal : (line_equal[b] & tagged_kept[b]);
      end else if (hready) begin
        match_next[b] = 1'b0;
      end else if (grant_to[b]) begin
        match_next[b] = current_req;
      end else begin
        match_next[b] = match[b] & tagged_kept[b];
      end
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
      match <= 2'b00;
      recent <= 1'b0;
    end else begin
      data_read <= accept_read | (data_read & ~hready);
      data_error <= accept_error;
      data_error_last <= data_error;
      match <= match_next;
      if (|match_next) begin
        recent <= match_next[1];
      end
    end
  end

  // address and burst counter
  always_ff @(posedge clk) begin
    if (accept_read) begin
      addr_line <= haddr[27:5];
      addr_beat <= haddr[4:3];
    end
    if (accept_nonseq) begin
      burst_type <= hburst;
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

  // next-line request; an undefined-length INCR counts as continuing only
  // from its first SEQ beat, so single INCR reads fetch no extra line
  logic load_after_grant;
  logic first_seq;

  assign load_after_grant = req_grant & current_alloc & alloc_ok;
  assign first_seq = accept_seq & ~seq_seen & (burst_type == HBURST_INCR);

  always_ff @(posedge clk) begin
    if (rst) begin
      seq_seen <= 1'b0;
    end else if (accept_nonseq) begin
      seq_seen <= 1'b0;
    end else if (accept_seq) begin
      seq_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      next_valid <= 1'b0;
    end else if (line_cross) begin
      next_valid <= more_after_next;
    end else if (accept_nonseq) begin
      next_valid <= 1'b0;
    end else if (first_seq) begin
      next_valid <= 1'b1;
    end else if (load_after_grant) begin
      next_valid <= more;
    end else if (req_grant & ~current_req & next_req) begin
      next_valid <= 1'b0;
    end
  end

  // the line after the current one is loaded on every cycle that waits for the
  // current grant, so the grant itself only sets next_valid
  always_ff @(posedge clk) begin
    if (line_cross) begin
      next_line_q <= after_next_line;
      next_buf <= recent;
    end else if (first_seq) begin
      next_line_q <= next_line;
      next_buf <= ~recent;
    end else if (current_alloc & alloc_ok) begin
      next_line_q <= next_line;
      next_buf <= ~alloc_buf;
    end
  end

endmodule
