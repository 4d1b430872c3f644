module ospi_link #(
  parameter int STREAM_TRACKERS = 8
) (
  // core side
  input  logic               core_clk,
  input  logic               core_rst,
  input  logic               scan_en,
  input  logic               test_mode,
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
  input  logic [1:0]         miss_port,
  input  logic               obs_valid,
  input  logic [1:0]         obs_port,
  input  logic [22:0]        obs_line,
  input  logic               slot_consume_valid,
  input  logic [3:0]         slot_consume_index,
  input  logic [3:0]         pf_enable,
  input  logic               core_cfg_ready,
  input  logic               invalidate_req,
  output logic               invalidate_busy,
  // flash side
  input  logic               flash_clk,
  input  logic               flash_rst,
  output logic               phy_cs_n,
  output logic               phy_sck_en,
  output logic               phy_dq_oe,
  output logic [15:0]        phy_dq_out,
  input  logic [15:0]        phy_dq_in,
  input  logic               phy_dq_in_valid,
  output logic               pf_wen,
  output logic [5:0]         pf_waddr,
  output logic [63:0]        pf_wdata,
  input  logic [31:0]        flash_opcode,
  input  logic [4:0]         flash_dummy,
  input  logic               flash_addr4,
  input  logic               flash_mode_en,
  input  logic [7:0]         flash_mode_byte,
  input  logic [3:0]         flash_cs_high,
  input  logic               flash_cfg_ready,
  output logic               flash_load_ok,
  input  logic               flash_load_wait,
  output logic               flash_ready
);

  // link handshake
  logic hold_link;
  logic core_up;
  logic core_clear;
  logic flash_up;
  logic flash_clear;
  logic fetch_gclk;

  ospi_link_reset u_reset (
    .core_clk       (core_clk),
    .core_gclk      (fetch_gclk),
    .core_rst       (core_rst),
    .core_hold      (hold_link),
    .core_up        (core_up),
    .core_clear     (core_clear),
    .flash_clk      (flash_clk),
    .flash_rst      (flash_rst),
    .flash_cfg_ready(flash_cfg_ready),
    .flash_up       (flash_up),
    .flash_clear    (flash_clear)
  );

  assign flash_ready = flash_up;

  // root clock gates, enabled from flops and resets only
  logic tracker_gclk;
  logic engine_gclk;
  logic tracker_request_q;
  logic fetch_request_q;
  logic engine_request_q;
  logic tracker_enable;
  logic fetch_enable;
  logic engine_enable;
  logic take_next;
  logic restart;
  logic restart_next;
  logic fetch_busy;
  logic engine_busy;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      tracker_request_q <= 1'b1;
      fetch_request_q <= 1'b1;
    end else begin
      tracker_request_q <= obs_valid | take_next | restart_next;
      fetch_request_q <= miss_valid | obs_valid | slot_consume_valid | invalidate_req | fetch_busy;
    end
  end

  always_ff @(posedge flash_clk) begin
    if (flash_rst) begin
      engine_request_q <= 1'b1;
    end else begin
      engine_request_q <= engine_busy;
    end
  end

  // obs_valid opens the tracker gate on the edge that takes the lookup
  assign tracker_enable = tracker_request_q | core_rst | obs_valid;
  assign fetch_enable = fetch_request_q | core_rst | core_clear | ~core_up;
  assign engine_enable = engine_request_q | flash_rst | flash_clear | ~flash_up;

  ospi_clock_gate u_tracker_gate (
    .clk        (core_clk),
    .enable     (tracker_enable),
    .test_enable(scan_en),
    .gclk       (tracker_gclk)
  );

  ospi_clock_gate u_fetch_gate (
    .clk        (core_clk),
    .enable     (fetch_enable),
    .test_enable(scan_en),
    .gclk       (fetch_gclk)
  );

  ospi_clock_gate u_engine_gate (
    .clk        (flash_clk),
    .enable     (engine_enable),
    .test_enable(scan_en),
    .gclk       (engine_gclk)
  );

  // trackers
  logic        obs_taken;
  logic [22:0] obs_taken_line;
  logic        tracker_request;
  logic [22:0] tracker_line;
  logic [3:0]  tracker_index;
  logic        take;
  logic [3:0]  take_index;

  ospi_tracker_bank #(
    .TRACKERS(STREAM_TRACKERS)
  ) u_trackers (
    .gclk         (tracker_gclk),
    .rst          (core_rst),
    .pf_enable    (pf_enable),
    .obs_valid    (obs_valid),
    .obs_port     (obs_port),
    .obs_line     (obs_line),
    .obs_taken    (obs_taken),
    .obs_taken_line(obs_taken_line),
    .request      (tracker_request),
    .request_line (tracker_line),
    .request_index(tracker_index),
    .take         (take),
    .take_index   (take_index),
    .restart      (restart)
  );

  // sequencer
  logic               cmd_push;
  logic [32:0]        cmd_data;
  logic               cmd_full;
  logic [4:0]         complete_bin;
  logic [4:0]         complete_gray;
  logic [15:0][32:0]  slot_tag;
  logic [4:0]         free_gray;
  logic [4:0]         free_bin;
  logic [15:0][3:0]   free_list;
  logic [3:0]         epoch_gray;
  logic [3:0]         epoch_bin;
  logic [3:0]         ack_gray;
  logic [3:0]         ack_bin;

  ospi_fetch u_fetch (
    .clk               (core_clk),
    .gclk              (fetch_gclk),
    .scan_en           (scan_en),
    .rst               (core_rst),
    .request           (fetch_request_q),
    .link_up           (core_up),
    .link_clear        (core_clear),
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
    .walk_busy         (walk_busy),
    .miss_valid        (miss_valid),
    .miss_line         (miss_line),
    .miss_word         (miss_word),
    .miss_demand       (miss_demand),
    .obs_taken         (obs_taken),
    .obs_taken_line    (obs_taken_line),
    .slot_consume_valid(slot_consume_valid),
    .slot_consume_index(slot_consume_index),
    .core_cfg_ready    (core_cfg_ready),
    .invalidate_req    (invalidate_req),
    .invalidate_busy   (invalidate_busy),
    .tracker_request   (tracker_request),
    .tracker_line      (tracker_line),
    .tracker_index     (tracker_index),
    .take              (take),
    .take_index        (take_index),
    .take_next         (take_next),
    .restart           (restart),
    .restart_next      (restart_next),
    .cmd_push          (cmd_push),
    .cmd_data          (cmd_data),
    .cmd_full          (cmd_full),
    .complete_bin      (complete_bin),
    .slot_tag          (slot_tag),
    .free_gray         (free_gray),
    .free_list         (free_list),
    .epoch_gray        (epoch_gray),
    .ack_epoch         (ack_bin),
    .hold_link         (hold_link),
    .busy              (fetch_busy)
  );

  // crossings
  logic        cmd_pop;
  logic [32:0] cmd_head;
  logic        cmd_empty;

  ospi_cmd_fifo #(
    .WIDTH(33)
  ) u_cmd_fifo (
    .wclk     (fetch_gclk),
    .wsync_clk(core_clk),
    .wclear   (core_clear),
    .push     (cmd_push),
    .wdata    (cmd_data),
    .full     (cmd_full),
    .rclk     (engine_gclk),
    .rsync_clk(flash_clk),
    .rclear   (flash_clear),
    .pop      (cmd_pop),
    .rdata    (cmd_head),
    .empty    (cmd_empty)
  );

  ospi_gray_sync #(.WIDTH(5)) u_complete_sync (
    .clk (core_clk),
    .gray(complete_gray),
    .bin (complete_bin)
  );

  ospi_gray_sync #(.WIDTH(4)) u_ack_sync (
    .clk (core_clk),
    .gray(ack_gray),
    .bin (ack_bin)
  );

  ospi_gray_sync #(.WIDTH(5)) u_free_sync (
    .clk (flash_clk),
    .gray(free_gray),
    .bin (free_bin)
  );

  ospi_gray_sync #(.WIDTH(4)) u_epoch_sync (
    .clk (flash_clk),
    .gray(epoch_gray),
    .bin (epoch_bin)
  );

  // flash engine
  ospi_flash_engine u_engine (
    .gclk           (engine_gclk),
    .rst            (flash_rst),
    .link_up        (flash_up),
    .link_clear     (flash_clear),
    .cfg_ready      (flash_cfg_ready),
    .cmd_empty      (cmd_empty),
    .cmd_data       (cmd_head),
    .cmd_pop        (cmd_pop),
    .epoch          (epoch_bin),
    .ack_gray       (ack_gray),
    .free_bin       (free_bin),
    .free_list      (free_list),
    .complete_gray  (complete_gray),
    .slot_tag       (slot_tag),
    .opcode         (flash_opcode),
    .dummy          (flash_dummy),
    .addr4          (flash_addr4),
    .mode_en        (flash_mode_en),
    .mode_byte      (flash_mode_byte),
    .cs_high        (flash_cs_high),
    .load_ok        (flash_load_ok),
    .load_wait      (flash_load_wait),
    .phy_cs_n       (phy_cs_n),
    .phy_sck_en     (phy_sck_en),
    .phy_dq_oe      (phy_dq_oe),
    .phy_dq_out     (phy_dq_out),
    .phy_dq_in      (phy_dq_in),
    .phy_dq_in_valid(phy_dq_in_valid),
    .pf_wen         (pf_wen),
    .pf_waddr       (pf_waddr),
    .pf_wdata       (pf_wdata),
    .busy           (engine_busy)
  );

endmodule
