module ospi_lookup
  import ospi_pkg::*;
(
  input  logic                clk,
  input  logic                gclk,
  input  logic                rst,
  input  logic [3:0]          port_req,
  input  logic [3:0][22:0]    port_line,
  input  logic [3:0][1:0]     port_word,
  input  logic [3:0]          port_buf,
  output logic [3:0]          port_grant,
  output logic [3:0]          wait_valid,
  output logic                wait_buf,
  output logic [3:0]          fill_valid,
  output logic                fill_buf,
  output logic                fill_ok,
  output logic [255:0]        fill_data,
  input  logic                probe_valid,
  input  logic [22:0]         probe_line,
  output logic                probe_grant,
  input  logic                refill_req,
  input  logic [1:0]          refill_kind,
  input  logic [22:0]         refill_line,
  input  logic [31:0]         refill_entry,
  input  logic [1:0]          refill_way,
  output logic                refill_grant,
  output logic                refill_done,
  output logic                refill_wrote,
  input  logic                walk_req,
  input  logic [7:0]          walk_set,
  output logic                walk_grant,
  output logic                slot_req_valid,
  output logic [3:0]          slot_req_index,
  output logic                scrub_valid,
  output logic [22:0]         scrub_line,
  output logic [1:0]          scrub_way,
  input  logic [15:0]         ring_valid,
  input  logic [15:0][22:0]   ring_line,
  input  logic [7:0]          flight_valid,
  input  logic [7:0][22:0]    flight_line,
  input  logic                flight_room,
  output logic                miss_valid,
  output logic [22:0]         miss_line,
  output logic [1:0]          miss_word,
  output logic                miss_demand,
  output logic [1:0]          miss_port,
  output logic                obs_valid,
  output logic [1:0]          obs_port,
  output logic [22:0]         obs_line,
  output logic                tag_fail,
  output logic                parity_fail,
  output logic                busy,
  output logic                tag_ce,
  output logic                tag_we,
  output logic [7:0]          tag_addr,
  output logic [127:0]        tag_wdata,
  input  logic [127:0]        tag_rdata,
  output logic [7:0]          data_ce,
  output logic [7:0]          data_we,
  output logic [7:0]          data_addr,
  input  logic [7:0][127:0]   data_rdata
);

  // l1 arbiter: refill, then ports round-robin, then probe
  logic [1:0] hold;
  logic [3:0] above_last;
  logic       blocked;
  logic       ports_open;
  logic       port_any;
  logic [3:0] port_upper;
  logic [3:0] first_upper;
  logic [3:0] first_any;
  logic [3:0] port_choice;
  logic [1:0] pick;

  assign blocked = hold != 2'd0;
  assign walk_grant = walk_req & ~blocked;
  assign refill_grant = refill_req & ~blocked & ~walk_req;
  assign ports_open = ~blocked & ~walk_req & ~refill_req;
  assign port_any = |port_req;
  assign probe_grant = probe_valid & ports_open & ~port_any;
  assign port_upper = port_req & above_last;

  always_comb begin
    first_upper[0] = port_upper[0];
    first_upper[1] = port_upper[1] & ~port_upper[0];
    first_upper[2] = port_upper[2] & ~port_upper[1] & ~port_upper[0];
    first_upper[3] = port_upper[3] & ~port_upper[2] & ~port_upper[1] & ~port_upper[0];
    first_any[0] = port_req[0];
    first_any[1] = port_req[1] & ~port_req[0];
    first_any[2] = port_req[2] & ~port_req[1] & ~port_req[0];
    first_any[3] = port_req[3] & ~port_req[2] & ~port_req[1] & ~port_req[0];
    if (|port_upper) begin
      port_choice = first_upper;
    end else begin
      port_choice = first_any;
    end
    port_grant = {4{ports_open}} & port_choice;
  end

  assign pick = {port_grant[3] | port_grant[2], port_grant[3] | port_grant[1]};

  always_ff @(posedge gclk) begin
    if (rst) begin
      hold <= 2'd0;
      above_last <= 4'b1111;
    end else begin
      if (refill_grant) begin
        hold <= 2'd2;
      end else if (blocked) begin
        hold <= hold - 2'd1;
      end
      if (|port_grant) begin
        above_last <= {port_grant[2] | port_grant[1] | port_grant[0], port_grant[1] | port_grant[0], port_grant[0], 1'b0};
      end
    end
  end

  // l1 request mux
  logic        read_grant;
  logic [22:0] l1_line;
  logic [1:0]  l1_word;
  logic [1:0]  l1_kind;
  logic        l1_buf;

  assign read_grant = refill_grant | port_any & ports_open | probe_grant;

  // the line is a don't-care when nothing is granted, so the port choice is
  // used before the final grant to keep the tag address path short
  logic [22:0] port_line_choice;

  always_comb begin
    port_line_choice = '0;
    l1_word = '0;
    l1_buf = 1'b0;
    for (int p = 0; p < 4; p++) begin
      port_line_choice = port_line_choice | ({23{port_choice[p]}} & port_line[p]);
      l1_word = l1_word | ({2{port_choice[p]}} & port_word[p]);
      l1_buf = l1_buf | (port_choice[p] & port_buf[p]);
    end
    if (refill_req) begin
      l1_line = refill_line;
    end else if (port_any) begin
      l1_line = port_line_choice;
    end else begin
      l1_line = probe_line;
    end
    if (refill_grant) begin
      l1_kind = refill_kind;
    end else if (probe_grant) begin
      l1_kind = KIND_PROBE;
    end else begin
      l1_kind = KIND_PORT;
    end
  end

  // l2 stage registers
  logic        l2_valid;
  logic [1:0]  l2_kind;
  logic [1:0]  l2_port;
  logic        l2_buf;
  logic [22:0] l2_line;
  logic [1:0]  l2_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      l2_valid <= 1'b0;
    end else begin
      l2_valid <= read_grant;
    end
  end

  always_ff @(posedge gclk) begin
    if (read_grant) begin
      l2_kind <= l1_kind;
      l2_port <= pick;
      l2_buf <= l1_buf;
      l2_line <= l1_line;
      l2_word <= l1_word;
    end
  end

  // l3 stage registers, declared here for the l2 bypasses
  logic        l3_valid;
  logic        l3_miss;
  logic        l3_obs;
  logic        l3_data_read;
  logic        l3_data_write;
  logic        l3_tag_write;
  logic        l3_plru_write;
  logic [3:0]  l3_wait;
  logic        l3_slot;
  logic        l3_done;
  logic        l3_wrote;
  logic        l3_tag_fail;
  logic [22:0] l3_line;
  logic [1:0]  l3_word;
  logic [1:0]  l3_port;
  logic        l3_buf;
  logic [1:0]  l3_kind;
  logic [1:0]  l3_hit_way;
  logic [3:0]  l3_free;
  logic [2:0]  l3_plru_old;
  logic [1:0]  victim;
  logic [1:0]  l3_way;
  logic [2:0]  l3_plru_new;
  logic [127:0] l3_word_old;
  logic [7:0]  l3_parity;
  logic [3:0]  l3_slot_index;

  // l2 tag check
  logic [3:0][31:0] entry;
  logic [3:0]       entry_bad;
  logic [3:0]       entry_free;
  logic [3:0]       way_hit;
  logic             hit;
  logic [1:0]       hit_way;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      entry[w] = tag_rdata[32*w +: 32];
      entry_bad[w] = secded_error(entry[w][29:0]);
      entry_free[w] = ~entry[w][15] | entry_bad[w];
      way_hit[w] = ~entry_free[w] & (entry[w][14:0] == l2_line[22:8]);
    end
    hit = |way_hit;
    if (way_hit[0]) begin
      hit_way = 2'd0;
    end else if (way_hit[1]) begin
      hit_way = 2'd1;
    end else if (way_hit[2]) begin
      hit_way = 2'd2;
    end else begin
      hit_way = 2'd3;
    end
  end

  // l2 ring, in-flight and l3 compares
  logic [15:0] slot_hit;
  logic [15:0] slot_first;
  logic        slot_any;
  logic [3:0]  slot_index;
  logic [7:0]  flight_hit;
  logic        l3_same;
  logic        covered;

  always_comb begin
    for (int s = 0; s < 16; s++) begin
      slot_hit[s] = ring_valid[s] & (ring_line[s] == l2_line);
    end
    for (int f = 0; f < 8; f++) begin
      flight_hit[f] = flight_valid[f] & (flight_line[f] == l2_line);
    end
    slot_any = |slot_hit;
    for (int s = 0; s < 16; s++) begin
      slot_first[s] = slot_hit[s] & ~|(slot_hit & ((16'd1 << s) - 16'd1));
    end
    for (int k = 0; k < 4; k++) begin
      slot_index[k] = 1'b0;
      for (int s = 0; s < 16; s++) begin
        slot_index[k] = slot_index[k] | (slot_first[s] & s[k]);
      end
    end
  end

  assign l3_same = l3_miss & (l3_line == l2_line);
  assign covered = |flight_hit | l3_same;

  // l2 pseudo-LRU read with bypass of the update made in l3
  logic [255:0][2:0] plru;
  logic [2:0]        plru_bits;
  logic              l3_plru_same;

  assign l3_plru_same = l3_plru_write & (l3_line[7:0] == l2_line[7:0]);
  assign plru_bits = l3_plru_same ? l3_plru_new : plru[l2_line[7:0]];

  // l2 outcome
  logic       is_port;
  logic       is_probe;
  logic       is_install;
  logic       is_scrub;
  logic       port_hit;
  logic       port_slot;
  logic       miss_new;
  logic       install_write;
  logic       scrub_write;

  assign is_port = l2_valid & (l2_kind == KIND_PORT);
  assign is_probe = l2_valid & (l2_kind == KIND_PROBE);
  assign is_install = l2_valid & (l2_kind == KIND_INSTALL);
  assign is_scrub = l2_valid & (l2_kind == KIND_SCRUB);
  assign port_hit = is_port & hit;
  assign port_slot = is_port & ~hit & slot_any;
  assign miss_new = (is_port | is_probe) & ~hit & ~slot_any & ~covered & flight_room;
  assign install_write = is_install & ~hit;
  assign scrub_write = is_scrub & way_hit[refill_way];

  // stage-valid flops that open a gate stay on the free clock: l3_miss (sequencer
  // capture), l3_obs (trackers), l3_slot (refill) and l3_tag_fail (event counters)
  always_ff @(posedge clk) begin
    if (rst) begin
      l3_valid <= 1'b0;
      l3_miss <= 1'b0;
      l3_obs <= 1'b0;
      l3_slot <= 1'b0;
      l3_tag_fail <= 1'b0;
    end else begin
      l3_valid <= l2_valid;
      l3_miss <= miss_new;
      l3_obs <= is_port;
      l3_slot <= port_slot;
      l3_tag_fail <= l2_valid & |entry_bad;
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      l3_data_read <= 1'b0;
      l3_data_write <= 1'b0;
      l3_tag_write <= 1'b0;
      l3_plru_write <= 1'b0;
      l3_wait <= 4'd0;
      l3_done <= 1'b0;
      l3_wrote <= 1'b0;
    end else begin
      l3_data_read <= port_hit;
      l3_data_write <= install_write;
      l3_tag_write <= install_write | scrub_write;
      l3_plru_write <= port_hit | install_write;
      for (int p = 0; p < 4; p++) begin
        l3_wait[p] <= is_port & ~hit & (l2_port == 2'(p));
      end
      l3_done <= is_install | is_scrub;
      l3_wrote <= install_write | scrub_write;
    end
  end

  always_ff @(posedge gclk) begin
    if (l2_valid) begin
      l3_line <= l2_line;
      l3_word <= l2_word;
      l3_port <= l2_port;
      l3_buf <= l2_buf;
      l3_kind <= l2_kind;
      l3_hit_way <= hit_way;
      l3_free <= entry_free;
      l3_plru_old <= plru_bits;
      l3_slot_index <= slot_index;
    end
    if (port_hit) begin
      l3_parity <= entry[hit_way][23:16];
    end
    if (is_install | is_scrub) begin
      l3_word_old <= tag_rdata;
    end
  end

  // l3 victim: first invalid or failing way, else the pseudo-LRU way
  always_comb begin
    if (l3_free[0]) begin
      victim = 2'd0;
    end else if (l3_free[1]) begin
      victim = 2'd1;
    end else if (l3_free[2]) begin
      victim = 2'd2;
    end else if (l3_free[3]) begin
      victim = 2'd3;
    end else begin
      victim = plru_victim(l3_plru_old);
    end
    if (l3_kind == KIND_INSTALL) begin
      l3_way = victim;
    end else if (l3_kind == KIND_SCRUB) begin
      l3_way = refill_way;
    end else begin
      l3_way = l3_hit_way;
    end
  end

  assign l3_plru_new = plru_touch(l3_plru_old, l3_way);

  // pseudo-LRU array, cleared set by set by the walk
  always_ff @(posedge gclk) begin
    for (int s = 0; s < 256; s++) begin
      if (walk_grant && walk_set == 8'(s)) begin
        plru[s] <= 3'd0;
      end else if (l3_plru_write && l3_line[7:0] == 8'(s)) begin
        plru[s] <= l3_plru_new;
      end
    end
  end

  // l3 outputs
  assign miss_valid = l3_miss;
  assign miss_line = l3_line;
  assign miss_word = l3_word;
  assign miss_demand = l3_kind == KIND_PORT;
  assign miss_port = l3_port;
  assign obs_valid = l3_obs;
  assign obs_port = l3_port;
  assign obs_line = l3_line;
  assign slot_req_valid = l3_slot;
  assign slot_req_index = l3_slot_index;
  assign refill_done = l3_done;
  assign refill_wrote = l3_wrote;
  assign tag_fail = l3_tag_fail;
  assign wait_valid = l3_wait;
  assign wait_buf = l3_buf;

  // tag macro: reads in l1, walk writes in l1, refill writes in l3
  assign tag_ce = read_grant | walk_grant | l3_tag_write;
  assign tag_we = walk_grant | l3_tag_write;

  // read-modify-write of one entry; an install writes its new entry, a scrub clears it
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      if (l3_way == 2'(w)) begin
        tag_wdata[32*w +: 32] = {32{l3_tag_write & (l3_kind == KIND_INSTALL)}} & refill_entry;
      end else begin
        tag_wdata[32*w +: 32] = {32{l3_tag_write}} & l3_word_old[32*w +: 32];
      end
    end
  end

  logic       tag_write_addr;
  logic [7:0] write_set;

  assign tag_write_addr = l3_tag_write | walk_grant;
  assign write_set = l3_tag_write ? l3_line[7:0] : walk_set;
  assign tag_addr = tag_write_addr ? write_set : l1_line[7:0];

  // data macros in l3
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      data_ce[2*w] = (l3_data_read | l3_data_write) & (l3_way == 2'(w));
      data_ce[2*w+1] = (l3_data_read | l3_data_write) & (l3_way == 2'(w));
      data_we[2*w] = l3_data_write & (l3_way == 2'(w));
      data_we[2*w+1] = l3_data_write & (l3_way == 2'(w));
    end
  end

  assign data_addr = l3_line[7:0];

  // l4 stage registers
  logic [3:0]  l4_fill;
  logic        l4_buf;
  logic [3:0]  l4_way;
  logic [7:0]  l4_parity;
  logic [22:0] l4_line;
  logic        parity_fail_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      l4_fill <= 4'd0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        l4_fill[p] <= l3_data_read & (l3_port == 2'(p));
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (l3_data_read) begin
      l4_buf <= l3_buf;
      l4_parity <= l3_parity;
      l4_line <= l3_line;
      for (int w = 0; w < 4; w++) begin
        l4_way[w] <= l3_hit_way == 2'(w);
      end
    end
  end

  // l4 way multiplexer, pairs first
  logic [255:0] pair_low;
  logic [255:0] pair_high;

  assign pair_low = l4_way[0] ? {data_rdata[1], data_rdata[0]} : {data_rdata[3], data_rdata[2]};
  assign pair_high = l4_way[2] ? {data_rdata[5], data_rdata[4]} : {data_rdata[7], data_rdata[6]};
  assign fill_data = (l4_way[0] | l4_way[1]) ? pair_low : pair_high;
  assign fill_ok = line_parity(fill_data) == l4_parity;
  assign fill_valid = l4_fill;
  assign fill_buf = l4_buf;

  // parity failure: count it and ask the refill unit to drop the entry
  always_ff @(posedge clk) begin
    if (rst) begin
      parity_fail_q <= 1'b0;
    end else begin
      parity_fail_q <= |l4_fill & ~fill_ok;
    end
  end

  always_ff @(posedge gclk) begin
    if (|l4_fill) begin
      scrub_line <= l4_line;
      scrub_way <= {l4_way[3] | l4_way[2], l4_way[3] | l4_way[1]};
    end
  end

  assign parity_fail = parity_fail_q;
  assign scrub_valid = parity_fail_q;
  assign busy = l2_valid | l3_valid | |l4_fill;

endmodule
