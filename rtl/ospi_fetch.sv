module ospi_fetch (
  input  logic               clk,
  input  logic               gclk,
  input  logic               scan_en,
  input  logic               rst,
  input  logic               request,
  input  logic               link_up,
  input  logic               link_clear,
  // lookup side
  output logic [15:0]        ring_valid,
  output logic [15:0][22:0]  ring_line,
  output logic [7:0]         flight_valid,
  output logic [7:0][22:0]   flight_line,
  output logic               flight_room,
  output logic               wake,
  output logic               probe_valid,
  output logic [22:0]        probe_line,
  input  logic               probe_grant,
  output logic               walk_start,
  input  logic               walk_busy,
  input  logic               miss_valid,
  input  logic [22:0]        miss_line,
  input  logic [1:0]         miss_word,
  input  logic               miss_demand,
  input  logic               obs_taken,
  input  logic [22:0]        obs_taken_line,
  input  logic               slot_consume_valid,
  input  logic [3:0]         slot_consume_index,
  input  logic               core_cfg_ready,
  input  logic               invalidate_req,
  output logic               invalidate_busy,
  // trackers
  input  logic               tracker_request,
  input  logic [22:0]        tracker_line,
  input  logic [3:0]         tracker_index,
  output logic               take,
  output logic [3:0]         take_index,
  output logic               take_next,
  output logic               restart,
  output logic               restart_next,
  // command queue to the flash side
  output logic               cmd_push,
  output logic [32:0]        cmd_data,
  input  logic               cmd_full,
  // ring and epoch crossings
  input  logic [4:0]         complete_bin,
  input  logic [15:0][32:0]  slot_tag,
  output logic [4:0]         free_gray,
  output logic [15:0][3:0]   free_list,
  output logic [3:0]         epoch_gray,
  input  logic [3:0]         ack_epoch,
  // link handshake and clock gate
  output logic               hold_link,
  output logic               busy
);

  typedef enum logic [2:0] {
    INV_IDLE,
    INV_CANCEL,
    INV_WAIT,
    INV_DROP,
    INV_WALK,
    INV_WALK_WAIT,
    INV_DONE
  } inv_state_t;

  // input capture gate
  // It opens on the registered miss, consume and invalidate flops themselves, so each
  // input still loads on the edge that follows it. The link's registered request then
  // holds it open for the edge that clears the taken flags.
  logic capture_enable;
  logic capture_gclk;

  assign capture_enable = rst | miss_valid | slot_consume_valid | invalidate_req | request;

  ospi_clock_gate u_capture_gate (
    .clk        (clk),
    .enable     (capture_enable),
    .test_enable(scan_en),
    .gclk       (capture_gclk)
  );

  // inputs taken one cycle ahead of the sequencer
  logic        miss_taken;
  logic [22:0] miss_taken_line;
  logic [1:0]  miss_taken_word;
  logic        miss_taken_demand;
  logic        consume_taken;
  logic [3:0]  consume_taken_index;
  logic        invalidate_taken;

  always_ff @(posedge capture_gclk) begin
    if (rst) begin
      miss_taken <= 1'b0;
      consume_taken <= 1'b0;
      invalidate_taken <= 1'b0;
    end else begin
      miss_taken <= miss_valid;
      consume_taken <= slot_consume_valid;
      invalidate_taken <= invalidate_req;
    end
  end

  always_ff @(posedge capture_gclk) begin
    if (miss_valid) begin
      miss_taken_line <= miss_line;
      miss_taken_word <= miss_word;
      miss_taken_demand <= miss_demand;
    end
    if (slot_consume_valid) begin
      consume_taken_index <= slot_consume_index;
    end
  end

  // state
  logic [7:0]        entry_valid;
  logic [7:0]        entry_demand;
  logic [7:0][22:0]  entry_line;
  logic [7:0][1:0]   entry_word;
  logic [7:0][2:0]   demand_queue;
  logic [3:0]        demand_head;
  logic [3:0]        demand_tail;
  logic [7:0][2:0]   spec_queue;
  logic [3:0]        spec_head;
  logic [3:0]        spec_tail;
  logic [3:0]        epoch;
  logic [4:0]        seen;
  logic [4:0]        free;
  logic [15:0]       slot_valid;
  logic [15:0]       slot_done;
  logic [15:0]       slot_install;
  logic [15:0]       slot_install_old;
  logic [15:0]       slot_recent;
  logic [2:0]        drop_guard;
  logic [4:0]        install_age;
  logic [15:0]       slot_demand;
  logic [15:0][22:0] slot_line;
  logic              tag_valid;
  logic [3:0]        tag_slot;
  logic [30:0]       tag;
  inv_state_t        inv_state;
  logic [1:0]        walk_count;
  logic              was_up;
  logic [2:0]        probe_hold;
  logic [119:0]      slot_order;

  // next state
  logic [7:0]  entry_valid_next;
  logic [3:0]  demand_head_next;
  logic [3:0]  demand_tail_next;
  logic [3:0]  spec_head_next;
  logic [3:0]  spec_tail_next;
  logic [3:0]  epoch_next;
  logic [4:0]  seen_next;
  logic [4:0]  free_next;
  logic [15:0] slot_valid_next;
  logic [15:0] slot_done_next;
  logic [15:0] slot_install_next;
  logic [15:0] slot_install_old_next;
  logic [119:0] slot_order_next;
  logic        dropping;
  logic        tag_valid_next;
  inv_state_t  inv_state_next;
  logic        wake_next;
  logic        walk_start_next;
  logic        probe_valid_next;
  logic        take_set;
  logic [2:0]  probe_hold_next;

  // decode
  logic        invalidating;
  logic [3:0]  free_count;
  logic [3:0]  entry_count;
  logic        spec_exists;
  logic        demand_waiting;
  logic        ack_current;
  logic        miss_work;
  logic        miss_accept;
  logic        miss_drop;
  logic        cancel;
  logic [2:0]  allocate_index;
  logic        entry_any_free;
  logic        push_demand;
  logic        push_spec;
  logic [2:0]  push_tag;
  logic        tag_fetch;
  logic        tag_stale;
  logic [2:0]  tag_entry;
  logic        tag_entry_match;
  logic [4:0]  ring_used;
  logic        ring_drop;
  logic [15:0] spec_slots;
  logic        free_advance;
  logic [15:0] freeable;
  logic [3:0]  free_slot;
  logic [15:0] drop_oldest;
  logic [15:0] slot_touched;
  logic [3:0]  ring_drop_slot;
  logic        install_any;
  logic        probe_room;
  logic        probe_ok;
  logic [2:0]  pending;

  assign invalidating = inv_state != INV_IDLE;
  assign ack_current = ack_epoch == epoch;
  assign spec_exists = (entry_valid & ~entry_demand) != '0;
  assign demand_waiting = (entry_valid & entry_demand) != '0;
  assign entry_any_free = entry_valid != '1;

  always_comb begin
    free_count = 4'd0;
    for (int i = 0; i < 8; i++) begin
      free_count = free_count + {3'd0, ~entry_valid[i]};
    end
  end

  assign entry_count = 4'd8 - free_count;

  always_comb begin
    allocate_index = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (~entry_valid[i]) begin
        allocate_index = 3'(i);
      end
    end
  end

  // in-flight entries, room and the entry being recorded
  assign pending = {2'd0, miss_taken} + {2'd0, probe_hold != 3'd0};
  assign flight_room = link_up & ~invalidating & ~invalidate_taken & (free_count >= {1'b0, pending} + 4'd2);
  assign probe_room = free_count >= {1'b0, pending} + 4'd3;

  // The miss taken this cycle already covers lookups from its entry-to-be, so a lookup
  // one cycle later never records the same line again.
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      flight_valid[i] = entry_valid[i] | (miss_taken & (allocate_index == 3'(i)));
      flight_line[i] = entry_valid[i] ? entry_line[i] : miss_taken_line;
    end
  end

  // recorded misses (none during an invalidate), a demand miss cancelling every speculative entry
  assign miss_work = miss_taken & link_up;
  assign miss_accept = miss_work & entry_any_free & ~invalidating & ~invalidate_taken;
  assign miss_drop = miss_taken & ~miss_accept;
  assign cancel = (miss_work & miss_taken_demand & spec_exists) | (inv_state == INV_CANCEL);

  // commands to the flash side, demand first, speculative after the epoch acknowledge
  assign push_demand = link_up & (demand_head != demand_tail) & ~cmd_full;
  assign push_spec = link_up & ~push_demand & (spec_head != spec_tail) & ~cmd_full & ack_current & ~cancel;
  assign push_tag = push_demand ? demand_queue[demand_head[2:0]] : spec_queue[spec_head[2:0]];
  assign cmd_push = push_demand | push_spec;
  assign cmd_data = {entry_line[push_tag], push_demand ? entry_word[push_tag] : 2'd0, push_demand, epoch, push_tag};

  // completed slots: tag read behind the completion pointer, then judged
  assign tag_fetch = link_up & (seen != complete_bin);
  assign tag_stale = ~tag[0] & ((tag[4:1] != epoch) | cancel);
  assign tag_entry = tag[7:5];
  assign tag_entry_match = entry_valid[tag_entry] & (entry_line[tag_entry] == tag[30:8]);

  // a port lookup that passed L3 on a ring line has started an install of that slot
  always_comb begin
    for (int s = 0; s < 16; s++) begin
      slot_touched[s] = obs_taken & (slot_valid[s] | slot_recent[s]) & (slot_line[s] == obs_taken_line);
    end
  end

  assign install_any = (slot_install != '0) | (slot_touched != '0);

  // Slots are freed in any order through the free list. Every in-flight entry will need a
  // slot, so once the lines held in the ring and the entries together pass 16, the oldest
  // unread speculative line gives up its slot, whether or not a port waits. Doing it when
  // the entry is recorded, not when the flash side runs out, keeps a held read clocked.
  assign ring_used = seen - free;
  assign spec_slots = slot_valid & ~slot_demand & ~slot_install & ~slot_touched;

  // landing order, one bit for each pair of slots i < j, set when slot i landed first
  logic [15:0][15:0] landed_before;

  always_comb begin
    int k;
    k = 0;
    landed_before = '0;
    for (int i = 0; i < 15; i++) begin
      for (int j = i + 1; j < 16; j++) begin
        landed_before[i][j] = slot_order[k];
        landed_before[j][i] = ~slot_order[k];
        k++;
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      drop_oldest[i] = spec_slots[i] & ((spec_slots & ~landed_before[i] & ~(16'd1 << i)) == '0);
    end
    ring_drop_slot = 4'd0;
    for (int i = 0; i < 16; i++) begin
      ring_drop_slot = ring_drop_slot | ({4{drop_oldest[i]}} & 4'(i));
    end
  end

  assign ring_drop = link_up & ({1'b0, ring_used} + {2'd0, entry_count} > 6'd16) & (spec_slots != '0)
                   & (freeable == '0) & ~tag_valid & (drop_guard == 3'd0);

  // A dropped slot stays in place for a few cycles, so that a lookup which saw it valid
  // just before the drop is caught as an install before the flash side may reuse it.
  assign freeable = slot_done & ~slot_install & ~slot_touched;

  always_comb begin
    free_slot = 4'd0;
    for (int s = 15; s >= 0; s--) begin
      if (freeable[s]) begin
        free_slot = 4'(s);
      end
    end
  end

  assign free_advance = link_up & (freeable != '0) & (drop_guard == 3'd0) & (inv_state != INV_DROP);

  // probes
  assign probe_ok = link_up & core_cfg_ready & ~invalidating & ~invalidate_taken & ack_current & probe_room & (probe_hold == 3'd0);

  always_comb begin
    int pair;
    pair = 0;
    entry_valid_next = entry_valid;
    demand_head_next = demand_head;
    demand_tail_next = demand_tail;
    spec_head_next = spec_head;
    spec_tail_next = spec_tail;
    epoch_next = epoch;
    seen_next = seen;
    free_next = free;
    slot_valid_next = slot_valid;
    slot_done_next = slot_done;
    slot_install_next = slot_install | slot_touched;
    slot_install_old_next = slot_install_old;
    slot_order_next = slot_order;
    dropping = 1'b0;
    tag_valid_next = tag_fetch;
    inv_state_next = inv_state;
    wake_next = miss_drop;
    walk_start_next = 1'b0;
    probe_valid_next = probe_valid;
    take_set = 1'b0;
    probe_hold_next = (probe_hold != 3'd0) ? probe_hold - 3'd1 : 3'd0;

    // record
    if (miss_accept) begin
      entry_valid_next[allocate_index] = 1'b1;
      if (miss_taken_demand) begin
        demand_tail_next = demand_tail + 4'd1;
      end else begin
        spec_tail_next = spec_tail + 4'd1;
      end
    end

    // cancel
    if (cancel) begin
      entry_valid_next = entry_valid_next & (entry_demand | ~entry_valid);
      if (miss_accept) begin
        entry_valid_next[allocate_index] = 1'b1;
      end
      spec_head_next = spec_tail;
      spec_tail_next = spec_tail;
      epoch_next = epoch + 4'd1;
      wake_next = 1'b1;
    end

    // issue
    if (push_demand) begin
      demand_head_next = demand_head + 4'd1;
    end
    if (push_spec) begin
      spec_head_next = spec_head + 4'd1;
    end

    // completions
    if (tag_fetch) begin
      seen_next = seen + 5'd1;
    end
    if (tag_valid & link_up) begin
      wake_next = 1'b1;
      if (tag_stale) begin
        slot_done_next[tag_slot] = 1'b1;
      end else begin
        slot_valid_next[tag_slot] = 1'b1;
        for (int i = 0; i < 15; i++) begin
          for (int j = i + 1; j < 16; j++) begin
            if (tag_slot == 4'(j)) begin
              slot_order_next[pair] = 1'b1;
            end else if (tag_slot == 4'(i)) begin
              slot_order_next[pair] = 1'b0;
            end
            pair++;
          end
        end
        if (tag_entry_match) begin
          entry_valid_next[tag_entry] = 1'b0;
        end
      end
    end

    // consumed, dropped and freed slots
    if (consume_taken) begin
      if (slot_valid[consume_taken_index] | slot_install[consume_taken_index]) begin
        slot_valid_next[consume_taken_index] = 1'b0;
        slot_done_next[consume_taken_index] = link_up;
      end
      slot_install_next[consume_taken_index] = 1'b0;
      slot_install_old_next[consume_taken_index] = 1'b0;
    end
    if (ring_drop) begin
      slot_valid_next[ring_drop_slot] = 1'b0;
      slot_done_next[ring_drop_slot] = 1'b1;
      dropping = 1'b1;
      wake_next = 1'b1;
    end
    if (inv_state == INV_DROP) begin
      slot_done_next = slot_done_next | slot_valid_next;
      slot_valid_next = '0;
      dropping = 1'b1;
      wake_next = 1'b1;
    end

    // install marks age out when no consume follows, after 32 to 64 cycles
    if (install_age == 5'd0) begin
      slot_install_next = slot_install_next & ~slot_install_old;
      slot_install_old_next = slot_install_next;
    end
    if (free_advance) begin
      slot_done_next[free_slot] = 1'b0;
      free_next = free + 5'd1;
    end

    // invalidate
    case (inv_state)
      INV_IDLE: begin
        if (invalidate_taken) begin
          inv_state_next = INV_CANCEL;
        end
      end
      INV_CANCEL: begin
        inv_state_next = INV_WAIT;
      end
      INV_WAIT: begin
        if (~link_up | (~demand_waiting & ~miss_taken & ack_current & ~tag_fetch & ~tag_valid)) begin
          inv_state_next = INV_DROP;
        end
      end
      INV_DROP: begin
        inv_state_next = INV_WALK;
      end
      INV_WALK: begin
        if (~install_any & (drop_guard == 3'd0)) begin
          inv_state_next = INV_WALK_WAIT;
          walk_start_next = 1'b1;
        end
      end
      INV_WALK_WAIT: begin
        if ((walk_count == 2'd3) & ~walk_busy) begin
          inv_state_next = INV_DONE;
        end
      end
      default: begin
        inv_state_next = INV_IDLE;
        wake_next = 1'b1;
      end
    endcase

    // probe request, held until granted
    if (probe_valid & probe_grant) begin
      probe_valid_next = 1'b0;
      take_set = 1'b1;
      probe_hold_next = 3'd5;
    end else begin
      probe_valid_next = probe_ok & tracker_request;
    end

    // link down: clear the core bookkeeping, wake waiting ports on each change
    if (~link_up) begin
      entry_valid_next = '0;
      demand_head_next = '0;
      demand_tail_next = '0;
      spec_head_next = '0;
      spec_tail_next = '0;
      slot_valid_next = '0;
      slot_done_next = '0;
      tag_valid_next = 1'b0;
      probe_valid_next = 1'b0;
      take_set = 1'b0;
    end
    if (link_up != was_up) begin
      wake_next = 1'b1;
    end
  end

  // control
  always_ff @(posedge gclk) begin
    if (rst) begin
      entry_valid <= '0;
      demand_head <= '0;
      demand_tail <= '0;
      spec_head <= '0;
      spec_tail <= '0;
      slot_valid <= '0;
      slot_done <= '0;
      slot_install <= '0;
      slot_install_old <= '0;
      slot_order <= '0;
      slot_recent <= '0;
      drop_guard <= 3'd0;
      install_age <= 5'd0;
      tag_valid <= 1'b0;
      inv_state <= INV_IDLE;
      walk_count <= 2'd0;
      was_up <= 1'b0;
      wake <= 1'b0;
      walk_start <= 1'b0;
      probe_valid <= 1'b0;
      take <= 1'b0;
      restart <= 1'b0;
      probe_hold <= 3'd0;
    end else begin
      entry_valid <= entry_valid_next;
      demand_head <= demand_head_next;
      demand_tail <= demand_tail_next;
      spec_head <= spec_head_next;
      spec_tail <= spec_tail_next;
      slot_valid <= slot_valid_next;
      slot_done <= slot_done_next;
      slot_install <= slot_install_next;
      slot_install_old <= slot_install_old_next;
      slot_order <= slot_order_next;
      install_age <= install_age + 5'd1;
      if (dropping) begin
        drop_guard <= 3'd4;
        slot_recent <= slot_recent | (slot_valid & ~slot_valid_next);
      end else if (drop_guard != 3'd0) begin
        drop_guard <= drop_guard - 3'd1;
      end else begin
        slot_recent <= '0;
      end
      tag_valid <= tag_valid_next;
      inv_state <= inv_state_next;
      walk_count <= (inv_state != INV_WALK_WAIT) ? 2'd0 : walk_count + {1'b0, walk_count != 2'd3};
      was_up <= link_up;
      wake <= wake_next;
      walk_start <= walk_start_next;
      probe_valid <= probe_valid_next;
      take <= take_set;
      restart <= cancel;
      probe_hold <= probe_hold_next;
    end
  end

  // crossing halves, cleared only through the link handshake. Entry k of the free list
  // names the slot of the flash side's k-th line, counted modulo 16. It is written at the
  // edge that moves the free count past it, so it is stable before the flash side can
  // see that count. It is next rewritten only after that line has completed and the core
  // has read its entry.
  always_ff @(posedge gclk) begin
    if (link_clear) begin
      epoch <= 4'd0;
      epoch_gray <= 4'd0;
      seen <= 5'd0;
      free <= 5'd0;
      free_gray <= 5'd0;
      for (int s = 0; s < 16; s++) begin
        free_list[s] <= 4'(s);
      end
    end else begin
      epoch <= epoch_next;
      epoch_gray <= epoch_next ^ (epoch_next >> 1);
      seen <= seen_next;
      free <= free_next;
      free_gray <= free_next ^ (free_next >> 1);
      if (free_advance) begin
        free_list[free[3:0]] <= free_slot;
      end
    end
  end

  // datapath
  always_ff @(posedge gclk) begin
    if (miss_accept) begin
      entry_line[allocate_index] <= miss_taken_line;
      entry_word[allocate_index] <= miss_taken_word;
      entry_demand[allocate_index] <= miss_taken_demand;
      if (miss_taken_demand) begin
        demand_queue[demand_tail[2:0]] <= allocate_index;
      end else begin
        spec_queue[spec_tail[2:0]] <= allocate_index;
      end
    end
    if (tag_fetch) begin
      tag <= slot_tag[seen[3:0]][30:0];
      tag_slot <= free_list[seen[3:0]];
    end
    if (tag_valid & ~tag_stale) begin
      slot_line[tag_slot] <= tag[30:8];
      slot_demand[tag_slot] <= tag[0];
    end
    if (~(probe_valid & probe_grant)) begin
      probe_line <= tracker_line;
      take_index <= tracker_index;
    end
  end

  // a consumed slot leaves the ring at the edge that ends the install's L3 cycle
  always_comb begin
    for (int s = 0; s < 16; s++) begin
      ring_valid[s] = slot_valid[s] & ~(consume_taken & (consume_taken_index == 4'(s)));
    end
  end
  assign ring_line = slot_line;
  assign invalidate_busy = invalidate_taken | invalidating;
  assign hold_link = install_any;
  assign take_next = take_set;
  assign restart_next = cancel;

  // clock gate request: work now or after this edge
  assign busy = ~link_up
              | link_clear
              | (link_up != was_up)
              | miss_taken
              | consume_taken
              | invalidate_taken
              | tag_fetch
              | tag_valid
              | invalidating
              | (demand_head != demand_tail)
              | (spec_head != spec_tail)
              | ~ack_current
              | wake
              | wake_next
              | walk_start
              | probe_valid
              | probe_valid_next
              | take
              | take_set
              | restart
              | cancel
              | (probe_hold != 3'd0)
              | (probe_ok & tracker_request)
              | free_advance
              | obs_taken
              | install_any
              | (drop_guard != 3'd0)
              | ring_drop;

endmodule
