// bad is 1 after an edge of clk, with no clear at that edge and a clear at some earlier
// edge, that changed value in more than one bit
module gray_step #(
  parameter int WIDTH = 4
) (
  input  logic             clk,
  input  logic             clear,
  input  logic [WIDTH-1:0] value,
  output logic             bad
);

  logic             started = 1'b0;
  logic             cleared;
  logic [WIDTH-1:0] previous;
  logic [WIDTH-1:0] change;

  always_ff @(posedge clk) begin
    started <= started | clear;
    cleared <= clear;
    previous <= value;
  end

  assign change = value ^ previous;
  assign bad = started & ~cleared & ((change & (change - 1'b1)) != '0);

endmodule

// command FIFO pointers, every clock free
module gray_fifo_steps (
  input  logic        wclk,
  input  logic        wsync_clk,
  input  logic        wclear,
  input  logic        push,
  input  logic [32:0] wdata,
  input  logic        rclk,
  input  logic        rsync_clk,
  input  logic        rclear,
  input  logic        pop,
  output logic        write_bad,
  output logic        read_bad
);

  logic        full;
  logic        empty;
  logic [32:0] rdata;

  ospi_cmd_fifo #(.WIDTH(33)) u_fifo (
    .wclk     (wclk),
    .wsync_clk(wsync_clk),
    .wclear   (wclear),
    .push     (push),
    .wdata    (wdata),
    .full     (full),
    .rclk     (rclk),
    .rsync_clk(rsync_clk),
    .rclear   (rclear),
    .pop      (pop),
    .rdata    (rdata),
    .empty    (empty)
  );

  gray_step #(.WIDTH(3)) u_write (.clk(wclk), .clear(wclear), .value(u_fifo.write_gray), .bad(write_bad));
  gray_step #(.WIDTH(3)) u_read (.clk(rclk), .clear(rclear), .value(u_fifo.read_gray), .bad(read_bad));

endmodule

// sequencer epoch and free pointer; the gated clock is free of the free-running one
module gray_fetch_steps (
  input  logic               clk,
  input  logic               gclk,
  input  logic               scan_en,
  input  logic               rst,
  input  logic               request,
  input  logic               link_up,
  input  logic               link_clear,
  input  logic               probe_grant,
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
  input  logic               tracker_request,
  input  logic [22:0]        tracker_line,
  input  logic [3:0]         tracker_index,
  input  logic               cmd_full,
  input  logic [4:0]         complete_bin,
  input  logic [15:0][32:0]  slot_tag,
  input  logic [3:0]         ack_epoch,
  output logic               epoch_bad,
  output logic               free_bad
);

  logic [15:0]       ring_valid;
  logic [15:0][22:0] ring_line;
  logic [7:0]        flight_valid;
  logic [7:0][22:0]  flight_line;
  logic              flight_room;
  logic              wake;
  logic              probe_valid;
  logic [22:0]       probe_line;
  logic              walk_start;
  logic              invalidate_busy;
  logic              take;
  logic [3:0]        take_index;
  logic              take_next;
  logic              restart;
  logic              restart_next;
  logic              cmd_push;
  logic [32:0]       cmd_data;
  logic [4:0]        free_gray;
  logic [15:0][3:0]  free_list;
  logic [3:0]        epoch_gray;
  logic              hold_link;
  logic              busy;

  ospi_fetch u_fetch (.*);

  gray_step #(.WIDTH(4)) u_epoch (.clk(gclk), .clear(link_clear), .value(epoch_gray), .bad(epoch_bad));
  gray_step #(.WIDTH(5)) u_free (.clk(gclk), .clear(link_clear), .value(free_gray), .bad(free_bad));

endmodule

// flash engine completion pointer and epoch acknowledgement. For the acknowledgement the
// epoch input is taken to equal the acknowledgement or lead it by one at every edge
// outside a clear; the link proof checks whether the design keeps to that.
module gray_engine_steps (
  input  logic               gclk,
  input  logic               rst,
  input  logic               link_up,
  input  logic               link_clear,
  input  logic               cfg_ready,
  input  logic               load_wait,
  input  logic               cmd_empty,
  input  logic [32:0]        cmd_data,
  input  logic [15:0][3:0]   free_list,
  input  logic [3:0]         epoch,
  input  logic [4:0]         free_bin,
  input  logic [31:0]        opcode,
  input  logic [4:0]         dummy,
  input  logic               addr4,
  input  logic               mode_en,
  input  logic [7:0]         mode_byte,
  // the chip-select high time of release 1.1, free; the released engine has no such input
  input  logic [3:0]         cs_high,
  input  logic [15:0]        phy_dq_in,
  input  logic               phy_dq_in_valid,
  output logic               complete_bad,
  output logic               ack_bad
);

  logic              cmd_pop;
  logic [3:0]        ack_gray;
  logic [4:0]        complete_gray;
  logic [15:0][32:0] slot_tag;
  logic              load_ok;
  logic              phy_cs_n;
  logic              phy_sck_en;
  logic              phy_dq_oe;
  logic [15:0]       phy_dq_out;
  logic              pf_wen;
  logic [5:0]        pf_waddr;
  logic [63:0]       pf_wdata;
  logic              busy;

  ospi_flash_engine u_engine (.*);

  logic epoch_near = 1'b1;
  logic ack_step_bad;

  always_ff @(posedge gclk) begin
    epoch_near <= epoch_near & (link_clear | (epoch == u_engine.ack) | (epoch == u_engine.ack + 4'd1));
  end

  gray_step #(.WIDTH(5)) u_complete (.clk(gclk), .clear(link_clear), .value(complete_gray), .bad(complete_bad));
  gray_step #(.WIDTH(4)) u_ack (.clk(gclk), .clear(link_clear), .value(ack_gray), .bad(ack_step_bad));

  assign ack_bad = epoch_near & ack_step_bad;

endmodule

// event count, core side; both controllers' parity and tag counters are this module
module gray_event_steps (
  input  logic core_clk,
  input  logic core_gclk,
  input  logic core_rst,
  input  logic event_pulse,
  input  logic apb_clk,
  input  logic apb_gclk,
  input  logic apb_rst,
  input  logic clear,
  output logic core_bad
);

  logic [15:0] count;
  logic        pending;
  logic        counted;

  ospi_event_sync u_events (.*);

  gray_step #(.WIDTH(6)) u_core (.clk(core_gclk), .clear(core_rst), .value(u_events.core_gray), .bad(core_bad));

endmodule
