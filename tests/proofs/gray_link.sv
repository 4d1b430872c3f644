// The link as released, with its handshake, trackers, crossings and clock gates, between
// a short model of the lookup pipeline and a PHY. bad is 1 after a flash edge taken with
// the link up that changed the acknowledgement in more than one bit.
module gray_link_check (
  input  logic        core_clk,
  input  logic        flash_clk,
  input  logic        core_cfg_ready_in,
  input  logic        flash_cfg_ready_in,
  input  logic        flash_load_wait_in,
  input  logic        port_req,
  input  logic [22:0] port_line,
  input  logic [1:0]  port_word,
  input  logic [1:0]  port_id,
  input  logic        hit,
  input  logic        invalidate_in,
  input  logic [31:0] flash_opcode,
  input  logic [4:0]  flash_dummy,
  input  logic        flash_addr4,
  input  logic        flash_mode_en,
  input  logic [7:0]  flash_mode_byte,
  input  logic [15:0] phy_dq_in,
  output logic        bad
);

  // resets for the first two edges of each domain, and ready flags that stay set once raised
  logic [1:0] core_boot = 2'b00;
  logic [1:0] flash_boot = 2'b00;
  logic       core_rst;
  logic       flash_rst;
  logic       core_cfg_ready;
  logic       flash_cfg_ready;

  always_ff @(posedge core_clk) begin
    core_boot <= {core_boot[0], 1'b1};
  end

  always_ff @(posedge flash_clk) begin
    flash_boot <= {flash_boot[0], 1'b1};
  end

  assign core_rst = ~core_boot[1];
  assign flash_rst = ~flash_boot[1];

  always_ff @(posedge core_clk) begin
    core_cfg_ready <= ~core_rst & (core_cfg_ready | core_cfg_ready_in);
  end

  always_ff @(posedge flash_clk) begin
    flash_cfg_ready <= ~flash_rst & (flash_cfg_ready | flash_cfg_ready_in);
  end

  // link under test
  logic [15:0]       ring_valid;
  logic [15:0][22:0] ring_line;
  logic [7:0]        flight_valid;
  logic [7:0][22:0]  flight_line;
  logic              flight_room;
  logic              wake;
  logic              probe_valid;
  logic [22:0]       probe_line;
  logic              probe_grant;
  logic              walk_start;
  logic              miss_valid;
  logic [22:0]       miss_line;
  logic [1:0]        miss_word;
  logic              miss_demand;
  logic [1:0]        miss_port;
  logic              obs_valid;
  logic [1:0]        obs_port;
  logic [22:0]       obs_line;
  logic              invalidate_req;
  logic              invalidate_busy;
  logic              phy_cs_n;
  logic              phy_sck_en;
  logic              phy_dq_oe;
  logic [15:0]       phy_dq_out;
  logic              phy_dq_in_valid;
  logic              pf_wen;
  logic [5:0]        pf_waddr;
  logic [63:0]       pf_wdata;
  logic              flash_load_ok;
  logic              flash_ready;

  ospi_link #(
    .STREAM_TRACKERS(12)
  ) u_link (
    .core_clk          (core_clk),
    .core_rst          (core_rst),
    .scan_en           (1'b0),
    .test_mode         (1'b0),
    .ring_valid        (ring_valid),
    .ring_line         (ring_line),
    .flight_valid      (flight_valid),
    .flight_line       (flight_line),
    .flight_room       (flight_room),
    .wake              (wake),
    .probe_valid       (probe_valid),
    .probe_line        (probe_line),
    .probe_grant       (probe_grant),
    .walk_start        (walk_start),
    .walk_busy         (1'b0),
    .miss_valid        (miss_valid),
    .miss_line         (miss_line),
    .miss_word         (miss_word),
    .miss_demand       (miss_demand),
    .miss_port         (miss_port),
    .obs_valid         (obs_valid),
    .obs_port          (obs_port),
    .obs_line          (obs_line),
    .slot_consume_valid(1'b0),
    .slot_consume_index(4'd0),
    .pf_enable         (4'hf),
    .core_cfg_ready    (core_cfg_ready),
    .invalidate_req    (invalidate_req),
    .invalidate_busy   (invalidate_busy),
    .flash_clk         (flash_clk),
    .flash_rst         (flash_rst),
    .phy_cs_n          (phy_cs_n),
    .phy_sck_en        (phy_sck_en),
    .phy_dq_oe         (phy_dq_oe),
    .phy_dq_out        (phy_dq_out),
    .phy_dq_in         (phy_dq_in),
    .phy_dq_in_valid   (phy_dq_in_valid),
    .pf_wen            (pf_wen),
    .pf_waddr          (pf_waddr),
    .pf_wdata          (pf_wdata),
    .flash_opcode      (flash_opcode),
    .flash_dummy       (flash_dummy),
    .flash_addr4       (flash_addr4),
    .flash_mode_en     (flash_mode_en),
    .flash_mode_byte   (flash_mode_byte),
`ifdef CS_HIGH_PORT
    // release 1.1's chip-select high time, held at its reset value
    .flash_cs_high     (4'd4),
`endif
    .flash_cfg_ready   (flash_cfg_ready),
    .flash_load_ok     (flash_load_ok),
`ifdef LOAD_WAIT_PORT
    // a configuration load that waits, free
    .flash_load_wait   (flash_load_wait_in),
`endif
    .flash_ready       (flash_ready)
  );

  // An invalidate request is a one-cycle pulse that the configuration crossing sends
  // only after the previous invalidate has ended.
  logic invalidate_last;

  assign invalidate_req = invalidate_in & ~invalidate_busy & ~invalidate_last & ~core_rst;

  always_ff @(posedge core_clk) begin
    invalidate_last <= invalidate_req;
  end

  // lookup model: any port lookup in any cycle, a probe granted in a cycle without one,
  // the cache contents free (hit), and L2 judging the ring, the in-flight table and the
  // miss in L3 as the pipeline does. No install, scrub or walk runs.
  logic        l2_valid;
  logic        l2_probe;
  logic [22:0] l2_line;
  logic [1:0]  l2_word;
  logic [1:0]  l2_port;
  logic        l3_miss;
  logic        l3_obs;
  logic        l3_probe;
  logic [22:0] l3_line;
  logic [1:0]  l3_word;
  logic [1:0]  l3_port;
  logic        slot_any;
  logic        covered;
  logic        miss_new;

  assign probe_grant = probe_valid & ~port_req;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      l2_valid <= 1'b0;
      l3_miss <= 1'b0;
      l3_obs <= 1'b0;
    end else begin
      l2_valid <= port_req | probe_grant;
      l3_miss <= miss_new;
      l3_obs <= l2_valid & ~l2_probe;
    end
    l2_probe <= ~port_req;
    l2_line <= port_req ? port_line : probe_line;
    l2_word <= port_word;
    l2_port <= port_id;
    l3_probe <= l2_probe;
    l3_line <= l2_line;
    l3_word <= l2_word;
    l3_port <= l2_port;
  end

  always_comb begin
    slot_any = 1'b0;
    for (int s = 0; s < 16; s++) begin
      slot_any = slot_any | (ring_valid[s] & (ring_line[s] == l2_line));
    end
    covered = l3_miss & (l3_line == l2_line);
    for (int f = 0; f < 8; f++) begin
      covered = covered | (flight_valid[f] & (flight_line[f] == l2_line));
    end
  end

  assign miss_new = l2_valid & ~hit & ~slot_any & ~covered & flight_room;
  assign miss_valid = l3_miss;
  assign miss_line = l3_line;
  assign miss_word = l3_word;
  assign miss_demand = ~l3_probe;
  assign miss_port = l3_port;
  assign obs_valid = l3_obs;
  assign obs_port = l3_port;
  assign obs_line = l3_line;

  // PHY: one valid beat per clocked data cycle (engine state DATA, 3'd6), a fixed round
  // trip of 1 to 4 flash cycles later
  logic [3:0] clocked;
  logic [1:0] round_trip;

  always_ff @(posedge flash_clk) begin
    clocked <= {clocked[2:0], (u_link.u_engine.state == 3'd6) & phy_sck_en & ~phy_cs_n};
    round_trip <= round_trip;
  end

  assign phy_dq_in_valid = clocked[round_trip];

  // the acknowledgement, judged only while the link is up
  gray_step #(.WIDTH(4)) u_ack (
    .clk  (flash_clk),
    .clear(u_link.flash_clear | ~flash_ready),
    .value(u_link.ack_gray),
    .bad  (bad)
  );

endmodule
