module ospi_flash_engine (
  input  logic               gclk,
  input  logic               rst,
  input  logic               link_up,
  input  logic               link_clear,
  input  logic               cfg_ready,
  input  logic               load_wait,
  // command queue
  input  logic               cmd_empty,
  input  logic [32:0]        cmd_data,
  output logic               cmd_pop,
  // ring and epoch crossings
  input  logic [3:0]         epoch,
  output logic [3:0]         ack_gray,
  input  logic [4:0]         free_bin,
  input  logic [15:0][3:0]   free_list,
  output logic [4:0]         complete_gray,
  output logic [15:0][32:0]  slot_tag,
  // flash shadow
  input  logic [31:0]        opcode,
  input  logic [4:0]         dummy,
  input  logic               addr4,
  input  logic               mode_en,
  input  logic [7:0]         mode_byte,
  input  logic [3:0]         cs_high,
  output logic               load_ok,
  // PHY
  output logic               phy_cs_n,
  output logic               phy_sck_en,
  output logic               phy_dq_oe,
  output logic [15:0]        phy_dq_out,
  input  logic [15:0]        phy_dq_in,
  input  logic               phy_dq_in_valid,
  // prefetch macro write port
  output logic               pf_wen,
  output logic [5:0]         pf_waddr,
  output logic [63:0]        pf_wdata,
  // clock gate
  output logic               busy
);

  typedef enum logic [2:0] {
    IDLE,
    INSTRUCTION,
    ADDRESS_HIGH,
    ADDRESS_LOW,
    MODE,
    DUMMY,
    DATA,
    DRAIN
  } state_t;

  logic control_rst;

  assign control_rst = rst | ~link_up;

  // command in progress and its configuration
  state_t      state;
  logic [4:0]  count;
  logic [22:0] line;
  logic [1:0]  word;
  logic        demand;
  logic [3:0]  command_epoch;
  logic [2:0]  command_tag;
  logic [4:0]  dummy_cycles;
  logic        address4;
  logic        mode_enable;
  logic [7:0]  mode_value;

  // flash cycles with chip select high that have ended since it last rose
  logic [3:0]  high;
  logic        gap_done;

  // ring pointers
  logic [4:0]  reserve;
  logic [4:0]  receive;
  logic [4:0]  complete;
  logic [3:0]  ack;

  // receive side
  logic [2:0]  outstanding;
  logic [3:0]  beat;
  logic [47:0] assembly;

  // next state
  state_t      state_next;
  logic [4:0]  count_next;
  logic        cs_n_next;
  logic        sck_en_next;
  logic        dq_oe_next;
  logic [15:0] dq_out_next;
  logic        start;
  logic        pop;
  logic        follow;
  logic        reserve_now;
  logic        data_clock;
  logic        drain_done;
  logic [3:0]  ack_next;

  // command queue head
  logic [22:0] head_line;
  logic [1:0]  head_word;
  logic        head_demand;
  logic [3:0]  head_epoch;
  logic [2:0]  head_tag;

  assign head_line = cmd_data[32:10];
  assign head_word = cmd_data[9:8];
  assign head_demand = cmd_data[7];
  assign head_epoch = cmd_data[6:3];
  assign head_tag = cmd_data[2:0];

  logic        running;
  logic        abort;
  logic        can_reserve;
  logic        head_stale;
  logic        head_continues;
  logic [4:0]  ring_used;
  logic [31:0] address;

  assign running = (state != IDLE) & (state != DRAIN);
  assign abort = running & ~demand & (epoch != command_epoch);
  assign ring_used = reserve - free_bin;
  assign can_reserve = ring_used < 5'd16;
  assign head_stale = ~head_demand & (head_epoch != epoch);
  assign head_continues = ~demand & ~cmd_empty & ~head_demand & ~load_wait & (head_epoch == command_epoch)
                        & (epoch == command_epoch) & (head_line == line + 23'd1) & (line != '1);
  assign address = {4'd0, line, word, 3'd0};

  // the decision cycle is the last of the gap, and 0 acts as 1
  assign gap_done = ({1'b0, high} + 5'd1 >= {1'b0, cs_high});

  // phases, each branch setting up the registered PHY outputs of the next cycle
  always_comb begin
    state_next = state;
    count_next = count;
    cs_n_next = 1'b0;
    sck_en_next = 1'b1;
    dq_oe_next = 1'b0;
    dq_out_next = 16'd0;
    start = 1'b0;
    pop = 1'b0;
    follow = 1'b0;
    reserve_now = 1'b0;
    data_clock = 1'b0;
    drain_done = 1'b0;

    case (state)
      IDLE: begin
        cs_n_next = 1'b1;
        sck_en_next = 1'b0;
        if (cfg_ready & ~cmd_empty) begin
          if (head_stale) begin
            pop = 1'b1;
          end else if (can_reserve & gap_done) begin
            pop = 1'b1;
            start = 1'b1;
            reserve_now = 1'b1;
            state_next = INSTRUCTION;
            cs_n_next = 1'b0;
            sck_en_next = 1'b1;
            dq_oe_next = 1'b1;
            dq_out_next = head_demand ? {opcode[23:16], opcode[31:24]} : {opcode[7:0], opcode[15:8]};
          end
        end
      end
      INSTRUCTION: begin
        state_next = ADDRESS_HIGH;
        dq_oe_next = 1'b1;
        dq_out_next = address4 ? address[31:16] : address[23:8];
      end
      ADDRESS_HIGH: begin
        state_next = ADDRESS_LOW;
        dq_oe_next = 1'b1;
        dq_out_next = address4 ? address[15:0] : {address[7:0], 8'h00};
      end
      ADDRESS_LOW, MODE: begin
        if (mode_enable & (state == ADDRESS_LOW)) begin
          state_next = MODE;
          dq_oe_next = 1'b1;
          dq_out_next = {mode_value, mode_value};
        end else if (dummy_cycles != 5'd0) begin
          state_next = DUMMY;
          count_next = dummy_cycles - 5'd1;
        end else begin
          state_next = DATA;
          count_next = 5'd0;
          data_clock = 1'b1;
        end
      end
      DUMMY: begin
        if (count == 5'd0) begin
          state_next = DATA;
          data_clock = 1'b1;
        end else begin
          count_next = count - 5'd1;
        end
      end
      DATA: begin
        if (~phy_sck_en) begin
          // clock stopped at a line boundary until a ring slot frees
          sck_en_next = can_reserve;
          reserve_now = can_reserve;
          data_clock = can_reserve;
          count_next = 5'd0;
        end else if (count[3:0] != 4'd15) begin
          count_next = count + 5'd1;
          data_clock = 1'b1;
        end else if (head_continues) begin
          pop = 1'b1;
          follow = 1'b1;
          count_next = 5'd0;
          sck_en_next = can_reserve;
          reserve_now = can_reserve;
          data_clock = can_reserve;
        end else begin
          state_next = IDLE;
          cs_n_next = 1'b1;
          sck_en_next = 1'b0;
        end
      end
      default: begin
        cs_n_next = 1'b1;
        sck_en_next = 1'b0;
        if ((outstanding == 3'd0) & ~pf_wen) begin
          state_next = IDLE;
          drain_done = 1'b1;
        end
      end
    endcase

    // a cancelled speculative read ends at once and its partial line is dropped in the drain
    if (abort) begin
      state_next = DRAIN;
      cs_n_next = 1'b1;
      sck_en_next = 1'b0;
      dq_oe_next = 1'b0;
      dq_out_next = 16'd0;
      pop = 1'b0;
      start = 1'b0;
      follow = 1'b0;
      reserve_now = 1'b0;
      data_clock = 1'b0;
    end

    // nothing moves while the link is down
    if (control_rst) begin
      pop = 1'b0;
      start = 1'b0;
      follow = 1'b0;
      reserve_now = 1'b0;
      data_clock = 1'b0;
      drain_done = 1'b0;
    end
  end

  assign cmd_pop = pop;

  // command registers
  always_ff @(posedge gclk) begin
    if (control_rst) begin
      state <= IDLE;
      count <= 5'd0;
      phy_cs_n <= 1'b1;
      phy_sck_en <= 1'b0;
      phy_dq_oe <= 1'b0;
      phy_dq_out <= 16'd0;
      load_ok <= 1'b1;
    end else begin
      state <= state_next;
      count <= count_next;
      phy_cs_n <= cs_n_next;
      phy_sck_en <= sck_en_next;
      phy_dq_oe <= dq_oe_next;
      phy_dq_out <= dq_out_next;
      load_ok <= (state_next == IDLE) | (state_next == DRAIN);
    end
  end

  always_ff @(posedge gclk) begin
    if (control_rst | ~phy_cs_n) begin
      high <= 4'd0;
    end else if (high != 4'd15) begin
      high <= high + 4'd1;
    end
  end

  // The shadow may load in the same edge as a start, so the command keeps its own copy.
  always_ff @(posedge gclk) begin
    if (start | follow) begin
      line <= head_line;
      demand <= head_demand;
      command_epoch <= head_epoch;
      command_tag <= head_tag;
      word <= head_demand ? head_word : 2'd0;
    end
    if (start) begin
      dummy_cycles <= dummy;
      address4 <= addr4;
      mode_enable <= mode_en;
      mode_value <= mode_byte;
    end
  end

  // Line k takes the slot named by entry k of the free list and its tag is kept at k, both
  // modulo 16. The core reads the tag after completion.
  logic [32:0] tag_next;

  assign tag_next = (start | follow) ? {head_demand ? head_word : 2'd0, head_line, head_tag, head_epoch, head_demand}
                                     : {word, line, command_tag, command_epoch, demand};

  always_ff @(posedge gclk) begin
    if (reserve_now) begin
      slot_tag[reserve[3:0]] <= tag_next;
    end
  end

  // receive: count the beats of clocked data cycles, assemble 64-bit words
  logic        beat_valid;
  logic        line_done;
  logic [15:0] chunk;
  logic [1:0]  word_index;
  logic [1:0]  receive_word;
  logic [3:0]  receive_slot;

  assign beat_valid = phy_dq_in_valid & (outstanding != 3'd0);
  assign line_done = beat_valid & (beat == 4'd15);
  assign chunk = {phy_dq_in[7:0], phy_dq_in[15:8]};
  assign receive_word = slot_tag[receive[3:0]][32:31];
  assign receive_slot = free_list[receive[3:0]];
  assign word_index = receive_word + beat[3:2];

  always_ff @(posedge gclk) begin
    if (control_rst) begin
      outstanding <= 3'd0;
      beat <= 4'd0;
      pf_wen <= 1'b0;
    end else begin
      outstanding <= outstanding + {2'd0, data_clock} - {2'd0, beat_valid};
      if (drain_done) begin
        beat <= 4'd0;
      end else if (beat_valid) begin
        beat <= beat + 4'd1;
      end
      pf_wen <= beat_valid & (beat[1:0] == 2'd3);
    end
  end

  always_ff @(posedge gclk) begin
    if (beat_valid) begin
      case (beat[1:0])
        2'd0: assembly[15:0] <= chunk;
        2'd1: assembly[31:16] <= chunk;
        2'd2: assembly[47:32] <= chunk;
        default: begin
          pf_waddr <= {receive_slot, word_index};
          pf_wdata <= {chunk, assembly};
        end
      endcase
    end
  end

  // Completion follows the last word's macro write by one edge. The epoch acknowledge
  // waits for a quiet edge so that it never overtakes a completion. It steps one count
  // an edge towards the synchronized epoch, so that its Gray copy changes in one bit
  // even where the epoch has moved by two or more, and it holds while the link is down,
  // so that it stays at the cleared value until the core's cleared epoch has arrived.
  always_comb begin
    ack_next = ack;
    if (link_up & (epoch != ack) & ~(running & ~demand) & (state != DRAIN) & ~abort
        & (complete == receive) & ~line_done) begin
      ack_next = ack + 4'd1;
    end
  end

  always_ff @(posedge gclk) begin
    if (link_clear) begin
      reserve <= 5'd0;
      receive <= 5'd0;
      complete <= 5'd0;
      complete_gray <= 5'd0;
      ack <= 4'd0;
      ack_gray <= 4'd0;
    end else begin
      if (drain_done) begin
        reserve <= receive;
      end else if (reserve_now) begin
        reserve <= reserve + 5'd1;
      end
      if (line_done) begin
        receive <= receive + 5'd1;
      end
      complete <= receive;
      complete_gray <= receive ^ (receive >> 1);
      ack <= ack_next;
      ack_gray <= ack_next ^ (ack_next >> 1);
    end
  end

  assign busy = ~link_up
              | link_clear
              | (state != IDLE)
              | (state_next != IDLE)
              | (~cmd_empty & cfg_ready & (can_reserve | head_stale))
              | (outstanding != 3'd0)
              | (beat != 4'd0)
              | pf_wen
              | (complete != receive)
              | line_done
              | (epoch != ack)
              | ~phy_cs_n
              | (high != 4'd15);

endmodule
