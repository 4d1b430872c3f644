module ospi_refill
  import ospi_pkg::*;
(
  input  logic               clk,
  input  logic               gclk,
  input  logic               rst,
  input  logic [15:0]        ring_valid,
  input  logic [15:0][22:0]  ring_line,
  input  logic               slot_req_valid,
  input  logic [3:0]         slot_req_index,
  input  logic               scrub_valid,
  input  logic [22:0]        scrub_line,
  input  logic [1:0]         scrub_way,
  output logic               pf_ren,
  output logic [5:0]         pf_raddr,
  input  logic [63:0]        pf_rdata,
  output logic               req,
  output logic [1:0]         req_kind,
  output logic [22:0]        req_line,
  output logic [31:0]        req_entry,
  output logic [1:0]         req_way,
  input  logic               grant,
  input  logic               done,
  input  logic               wrote,
  output logic [255:0]       line_data,
  output logic               slot_consume_valid,
  output logic [3:0]         slot_consume_index,
  output logic               refill_wake,
  input  logic               walk_start,
  output logic               walk_busy,
  output logic               walk_req,
  output logic [7:0]         walk_set,
  input  logic               walk_grant,
  output logic               walk_done,
  output logic               core_ready,
  input  logic [1:0]         err_inject,
  output logic [1:0]         err_inject_taken,
  output logic               active
);

  typedef enum logic [2:0] {
    IDLE,
    READ,
    DRAIN,
    BUILD,
    REQUEST,
    FLIGHT,
    SCRUB_REQUEST,
    SCRUB_FLIGHT
  } state_t;

  state_t      state;
  logic [15:0] pending;
  logic [3:0]  slot;
  logic [1:0]  word;
  logic        slot_ok;
  logic        read_valid;
  logic [1:0]  read_word;
  logic [22:0] install_line;
  logic [31:0] install_entry;
  logic [1:0]  inject_used;
  logic [1:0]  inject_block;
  logic [1:0]  inject;
  logic        scrub_pending;
  logic [22:0] scrub_line_q;
  logic [1:0]  scrub_way_q;

  // lowest pending slot
  logic [15:0] pending_first;
  logic [3:0]  next_slot;
  logic        next_valid;
  logic [22:0] next_line;

  always_comb begin
    for (int s = 0; s < 16; s++) begin
      pending_first[s] = pending[s] & ~|(pending & ((16'd1 << s) - 16'd1));
    end
    for (int k = 0; k < 4; k++) begin
      next_slot[k] = 1'b0;
      for (int s = 0; s < 16; s++) begin
        next_slot[k] = next_slot[k] | (pending_first[s] & s[k]);
      end
    end
    next_valid = |(pending_first & ring_valid);
    next_line = '0;
    for (int s = 0; s < 16; s++) begin
      next_line = next_line | ({23{pending_first[s]}} & ring_line[s]);
    end
  end

  logic start_install;
  logic start_scrub;
  logic installing;
  logic abort;
  logic slot_still;

  assign start_scrub = (state == IDLE) & scrub_pending & ~walk_busy;
  assign start_install = (state == IDLE) & ~scrub_pending & |pending & ~walk_busy;
  assign installing = (state != IDLE) & (state != SCRUB_REQUEST) & (state != SCRUB_FLIGHT);
  assign abort = walk_start & ~grant & (state != IDLE) & (state != FLIGHT) & (state != SCRUB_FLIGHT);
  assign slot_still = ring_valid[slot] & (ring_line[slot] == install_line);

  // install queue, one bit per ring slot
  logic [15:0] pending_next;
  logic        scrub_pending_next;

  always_comb begin
    pending_next = pending;
    if (walk_start | walk_busy) begin
      pending_next = 16'd0;
    end else begin
      for (int s = 0; s < 16; s++) begin
        if (start_install && pending_first[s]) begin
          pending_next[s] = 1'b0;
        end else if (slot_req_valid && slot_req_index == 4'(s) && !(installing && slot == 4'(s))) begin
          pending_next[s] = 1'b1;
        end
      end
    end
  end

  always_comb begin
    scrub_pending_next = scrub_pending;
    if (walk_start | walk_busy) begin
      scrub_pending_next = 1'b0;
    end else if (state == SCRUB_FLIGHT && done) begin
      scrub_pending_next = 1'b0;
    end else if (scrub_valid) begin
      scrub_pending_next = 1'b1;
    end
  end

  always_ff @(posedge gclk) begin
    if (scrub_valid & ~scrub_pending) begin
      scrub_line_q <= scrub_line;
      scrub_way_q <= scrub_way;
    end
  end

  // sequence of one install or scrub
  state_t     state_next;
  logic       consume_next;
  logic       wake_next;
  logic [1:0] inject_taken_next;

  always_comb begin
    state_next = state;
    consume_next = 1'b0;
    wake_next = 1'b0;
    inject_taken_next = 2'd0;
    if (abort) begin
      state_next = IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start_scrub) begin
            state_next = SCRUB_REQUEST;
          end else if (start_install) begin
            state_next = READ;
          end
        end
        READ: begin
          if (word == 2'd3) begin
            state_next = DRAIN;
          end
        end
        DRAIN: begin
          state_next = BUILD;
        end
        BUILD: begin
          if (slot_ok) begin
            state_next = REQUEST;
          end else begin
            state_next = IDLE;
            consume_next = 1'b1;
            wake_next = 1'b1;
          end
        end
        REQUEST: begin
          if (grant) begin
            state_next = FLIGHT;
          end
        end
        FLIGHT: begin
          if (done) begin
            state_next = IDLE;
            consume_next = 1'b1;
            wake_next = 1'b1;
            inject_taken_next = wrote ? inject_used : 2'd0;
          end
        end
        SCRUB_REQUEST: begin
          if (grant) begin
            state_next = SCRUB_FLIGHT;
          end
        end
        SCRUB_FLIGHT: begin
          if (done) begin
            state_next = IDLE;
            wake_next = 1'b1;
          end
        end
      endcase
    end
  end

  // The queue and sequence sit behind the refill gate. Its enable takes the registered
  // copy of their activity below, so none of them drives the gate that clocks it.
  always_ff @(posedge gclk) begin
    if (rst) begin
      state <= IDLE;
      pending <= 16'd0;
      scrub_pending <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      state <= state_next;
      pending <= pending_next;
      scrub_pending <= scrub_pending_next;
      read_valid <= pf_ren;
    end
  end

  // strobes and gate requests on the free clock
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_consume_valid <= 1'b0;
      refill_wake <= 1'b0;
      err_inject_taken <= 2'd0;
      active <= 1'b0;
      req <= 1'b0;
    end else begin
      slot_consume_valid <= consume_next;
      refill_wake <= wake_next;
      err_inject_taken <= inject_taken_next;
      active <= (state_next != IDLE) | |pending_next | scrub_pending_next | pf_ren;
      req <= (state_next == REQUEST) | (state_next == SCRUB_REQUEST);
    end
  end

  assign slot_consume_index = slot;

  // read word and slot check
  always_ff @(posedge gclk) begin
    if (rst) begin
      word <= 2'd0;
      slot_ok <= 1'b0;
    end else if (~abort) begin
      case (state)
        IDLE: begin
          word <= 2'd0;
          if (~start_scrub & start_install) begin
            slot_ok <= next_valid;
          end
        end
        READ: begin
          word <= word + 2'd1;
          slot_ok <= slot_ok & slot_still;
        end
        DRAIN: begin
          slot_ok <= slot_ok & slot_still;
        end
        default: begin
        end
      endcase
    end
  end

  // prefetch macro reads, one word per cycle
  assign pf_ren = state == READ;
  assign pf_raddr = {slot, word};

  always_ff @(posedge gclk) begin
    read_word <= word;
    if (start_install) begin
      slot <= next_slot;
    end
  end

  // an injection bit counts once until the level from the configuration drops
  assign inject = err_inject & ~inject_block;

  always_ff @(posedge clk) begin
    if (rst) begin
      inject_block <= 2'd0;
    end else begin
      inject_block <= (inject_block | err_inject_taken) & err_inject;
    end
  end

  // line assembly and tag entry
  logic [23:0] entry_data;

  assign entry_data = {line_parity(line_data), 1'b1, install_line[22:8]};

  always_ff @(posedge gclk) begin
    if (start_install) begin
      install_line <= next_line;
    end
    // one constant slice per word: a variable part-select on the left is
    // rewritten by some tools into shifts that other simulators misread
    for (int w = 0; w < 4; w++) begin
      if (read_valid & (read_word == 2'(w))) begin
        line_data[64*w +: 64] <= pf_rdata;
      end
    end
    if (state == BUILD) begin
      install_entry <= {2'b00, secded_bits(entry_data), entry_data} ^ {31'd0, inject[0]};
      line_data[0] <= line_data[0] ^ inject[1];
      inject_used <= inject;
    end
  end

  assign req_kind = (state == SCRUB_REQUEST) ? KIND_SCRUB : KIND_INSTALL;
  assign req_line = (state == SCRUB_REQUEST) ? scrub_line_q : install_line;
  assign req_entry = install_entry;
  assign req_way = scrub_way_q;

  // invalidate walk over every set, after reset and on request
  always_ff @(posedge gclk) begin
    if (rst) begin
      walk_set <= 8'd0;
    end else if (walk_start) begin
      walk_set <= 8'd0;
    end else if (walk_grant) begin
      walk_set <= walk_set + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      walk_busy <= 1'b1;
      walk_done <= 1'b0;
    end else begin
      walk_done <= 1'b0;
      if (walk_start) begin
        walk_busy <= 1'b1;
      end else if (walk_grant && walk_set == 8'd255) begin
        walk_busy <= 1'b0;
        walk_done <= 1'b1;
      end
    end
  end

  // walk_busy holds the gate open through the last grant
  always_ff @(posedge gclk) begin
    if (rst) begin
      core_ready <= 1'b0;
    end else if (!walk_start && walk_grant && walk_set == 8'd255) begin
      core_ready <= 1'b1;
    end
  end

  assign walk_req = walk_busy;

endmodule
