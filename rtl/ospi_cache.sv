module ospi_cache #(
  parameter int PORTS = 4
) (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               test_mode,
  input  logic               rst,
  input  logic [3:0]         ahb_hsel,
  input  logic [3:0]         ahb_hwrite,
  input  logic [3:0]         ahb_hready,
  input  logic [3:0][31:0]   ahb_haddr,
  input  logic [3:0][1:0]    ahb_htrans,
  input  logic [3:0][2:0]    ahb_hburst,
  input  logic [3:0][2:0]    ahb_hsize,
  input  logic [3:0][3:0]    ahb_hprot,
  output logic [3:0][63:0]   ahb_hrdata,
  output logic [3:0]         ahb_hreadyout,
  output logic [3:0]         ahb_hresp,
  input  logic [15:0]        ring_valid,
  input  logic [15:0][22:0]  ring_line,
  input  logic [7:0]         flight_valid,
  input  logic [7:0][22:0]   flight_line,
  input  logic               flight_room,
  input  logic               wake,
  input  logic               probe_valid,
  input  logic [22:0]        probe_line,
  output logic               probe_grant,
  input  logic               walk_start,
  output logic               walk_busy,
  output logic               miss_valid,
  output logic [22:0]        miss_line,
  output logic [1:0]         miss_word,
  output logic               miss_demand,
  output logic [1:0]         miss_port,
  output logic               obs_valid,
  output logic [1:0]         obs_port,
  output logic [22:0]        obs_line,
  output logic               slot_consume_valid,
  output logic [3:0]         slot_consume_index,
  output logic               refill_wake,
  output logic               pf_ren,
  output logic [5:0]         pf_raddr,
  input  logic [63:0]        pf_rdata,
  input  logic [1:0]         err_inject,
  output logic [1:0]         err_inject_taken,
  output logic               tag_fail,
  output logic               parity_fail,
  output logic               core_ready
);

  // port side of the lookup
  logic [3:0]        port_req;
  logic [3:0][22:0]  port_line;
  logic [3:0][1:0]   port_word;
  logic [3:0]        port_buf;
  logic [3:0]        port_grant;
  logic [3:0]        port_active;
  logic [3:0]        port_clk;
  logic [3:0]        wait_valid;
  logic              wait_buf;
  logic [3:0]        fill_valid;
  logic              fill_buf;
  logic              fill_ok;
  logic [255:0]      fill_data;
  logic              replay;
  logic              walk_done;

  assign replay = wake | refill_wake;

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    ospi_clock_gate u_gate (
      .clk        (clk),
      .enable     (fill_valid[p]),
      .test_enable(scan_en),
      .gclk       (port_clk[p])
    );

    ospi_ahb_port u_port (
      .clk       (clk),
      .gclk      (port_clk[p]),
      .scan_en   (scan_en),
      .rst       (rst),
      .hsel      (ahb_hsel[p]),
      .hwrite    (ahb_hwrite[p]),
      .hready    (ahb_hready[p]),
      .haddr     (ahb_haddr[p]),
      .htrans    (ahb_htrans[p]),
      .hburst    (ahb_hburst[p]),
      .hsize     (ahb_hsize[p]),
      .hrdata    (ahb_hrdata[p]),
      .hreadyout (ahb_hreadyout[p]),
      .hresp     (ahb_hresp[p]),
      .req_valid (port_req[p]),
      .req_line  (port_line[p]),
      .req_word  (port_word[p]),
      .req_buf   (port_buf[p]),
      .req_grant (port_grant[p]),
      .active    (port_active[p]),
      .wait_valid(wait_valid[p]),
      .wait_buf  (wait_buf),
      .fill_valid(fill_valid[p]),
      .fill_buf  (fill_buf),
      .fill_ok   (fill_ok),
      .fill_data (fill_data),
      .replay    (replay),
      .flush     (walk_done)
    );
  end

  // refill unit
  logic              refill_clk;
  logic              refill_active;
  logic              refill_enable;
  logic              refill_req;
  logic [1:0]        refill_kind;
  logic [22:0]       refill_line;
  logic [31:0]       refill_entry;
  logic [1:0]        refill_way;
  logic              refill_grant;
  logic              refill_done;
  logic              refill_wrote;
  logic [255:0]      refill_data;
  logic              slot_req_valid;
  logic [3:0]        slot_req_index;
  logic              scrub_valid;
  logic [22:0]       scrub_line;
  logic [1:0]        scrub_way;
  logic              walk_req;
  logic [7:0]        walk_set;
  logic              walk_grant;

  assign refill_enable = rst | refill_active | slot_req_valid | scrub_valid | walk_start | walk_busy;

  ospi_clock_gate u_gate_refill (
    .clk        (clk),
    .enable     (refill_enable),
    .test_enable(scan_en),
    .gclk       (refill_clk)
  );

  ospi_refill u_refill (
    .clk               (clk),
    .gclk              (refill_clk),
    .rst               (rst),
    .ring_valid        (ring_valid),
    .ring_line         (ring_line),
    .slot_req_valid    (slot_req_valid),
    .slot_req_index    (slot_req_index),
    .scrub_valid       (scrub_valid),
    .scrub_line        (scrub_line),
    .scrub_way         (scrub_way),
    .pf_ren            (pf_ren),
    .pf_raddr          (pf_raddr),
    .pf_rdata          (pf_rdata),
    .req               (refill_req),
    .req_kind          (refill_kind),
    .req_line          (refill_line),
    .req_entry         (refill_entry),
    .req_way           (refill_way),
    .grant             (refill_grant),
    .done              (refill_done),
    .wrote             (refill_wrote),
    .line_data         (refill_data),
    .slot_consume_valid(slot_consume_valid),
    .slot_consume_index(slot_consume_index),
    .refill_wake       (refill_wake),
    .walk_start        (walk_start),
    .walk_busy         (walk_busy),
    .walk_req          (walk_req),
    .walk_set          (walk_set),
    .walk_grant        (walk_grant),
    .walk_done         (walk_done),
    .core_ready        (core_ready),
    .err_inject        (err_inject),
    .err_inject_taken  (err_inject_taken),
    .active            (refill_active)
  );

  // lookup pipeline and macro clocks
  logic              lookup_clk;
  logic              macro_clk;
  logic              lookup_busy;
  logic              lookup_enable;
  logic              tag_ce;
  logic              tag_we;
  logic [7:0]        tag_addr;
  logic [127:0]      tag_wdata;
  logic [127:0]      tag_rdata;
  logic [7:0]        data_ce;
  logic [7:0]        data_we;
  logic [7:0]        data_addr;
  logic [7:0][127:0] data_rdata;

  assign lookup_enable = rst | |port_active | refill_req | probe_valid | walk_req | lookup_busy;

  ospi_clock_gate u_gate_lookup (
    .clk        (clk),
    .enable     (lookup_enable),
    .test_enable(scan_en),
    .gclk       (lookup_clk)
  );

  ospi_clock_gate u_gate_macro (
    .clk        (clk),
    .enable     (lookup_enable),
    .test_enable(scan_en),
    .gclk       (macro_clk)
  );

  ospi_lookup u_lookup (
    .clk           (clk),
    .gclk          (lookup_clk),
    .rst           (rst),
    .port_req      (port_req),
    .port_line     (port_line),
    .port_word     (port_word),
    .port_buf      (port_buf),
    .port_grant    (port_grant),
    .wait_valid    (wait_valid),
    .wait_buf      (wait_buf),
    .fill_valid    (fill_valid),
    .fill_buf      (fill_buf),
    .fill_ok       (fill_ok),
    .fill_data     (fill_data),
    .probe_valid   (probe_valid),
    .probe_line    (probe_line),
    .probe_grant   (probe_grant),
    .refill_req    (refill_req),
    .refill_kind   (refill_kind),
    .refill_line   (refill_line),
    .refill_entry  (refill_entry),
    .refill_way    (refill_way),
    .refill_grant  (refill_grant),
    .refill_done   (refill_done),
    .refill_wrote  (refill_wrote),
    .walk_req      (walk_req),
    .walk_set      (walk_set),
    .walk_grant    (walk_grant),
    .slot_req_valid(slot_req_valid),
    .slot_req_index(slot_req_index),
    .scrub_valid   (scrub_valid),
    .scrub_line    (scrub_line),
    .scrub_way     (scrub_way),
    .ring_valid    (ring_valid),
    .ring_line     (ring_line),
    .flight_valid  (flight_valid),
    .flight_line   (flight_line),
    .flight_room   (flight_room),
    .miss_valid    (miss_valid),
    .miss_line     (miss_line),
    .miss_word     (miss_word),
    .miss_demand   (miss_demand),
    .miss_port     (miss_port),
    .obs_valid     (obs_valid),
    .obs_port      (obs_port),
    .obs_line      (obs_line),
    .tag_fail      (tag_fail),
    .parity_fail   (parity_fail),
    .busy          (lookup_busy),
    .tag_ce        (tag_ce),
    .tag_we        (tag_we),
    .tag_addr      (tag_addr),
    .tag_wdata     (tag_wdata),
    .tag_rdata     (tag_rdata),
    .data_ce       (data_ce),
    .data_we       (data_we),
    .data_addr     (data_addr),
    .data_rdata    (data_rdata)
  );

  // tag macro
  ospi_sram_256x128 u_tag (
    .clk      (macro_clk),
    .test_mode(test_mode),
    .ce       (tag_ce),
    .we       (tag_we),
    .addr     (tag_addr),
    .wdata    (tag_wdata),
    .rdata    (tag_rdata)
  );

  // data macros, way w low half in 2w and high half in 2w+1
  ospi_sram_256x128 u_data0 (
    .clk      (macro_clk),
    .test_mode(test_mode),
    .ce       (data_ce[0]),
    .we       (data_we[0]),
    .addr     (data_addr),
    .wdata    (refill_data[127:0]),
    .rdata    (data_rdata[0])
  );

  ospi_sram_256x128 u_data1 (
    .clk      (macro_clk),
    .test_mode(test_mode),
    .ce       (data_ce[1]),
    .we       (data_we[1]),
    .addr     (data_addr),
    .wdata    (refill_data[255:128]),
    .rdata    (data_rdata[1])
  );

  ospi_sram_256x128 u_data2 (
    .clk      (macro_clk),
    .test_mode(test_mode),
    .ce       (data_ce[2]),
    .we       (data_we[2]),
    .addr     (data_addr),
    .wdata    (refill_data[127:0]),
    .rdata    (data_rdata[2])
  );

  ospi_sram_256x128 u_data3 (
    .clk      (macro_clk),
    .test_mode(test_mode),
    .ce       (data_ce[3]),
    .we       (data_we[3]),
    .addr     (data_addr),
    .wdata    (refill_data[255:128]),
    .rdata    (data_rdata[3])
  );

  ospi_sram_256x128 u_data4 (
    .clk      (macro_clk),
    .test_mode(test_mode),
    .ce       (data_ce[4]),
    .we       (data_we[4]),
    .addr     (data_addr),
    .wdata    (refill_data[127:0]),
    .rdata    (data_rdata[4])
  );

  ospi_sram_256x128 u_data5 (
    .clk      (macro_clk),
    .test_mode(test_mode),
    .ce       (data_ce[5]),
    .we       (data_we[5]),
    .addr     (data_addr),
    .wdata    (refill_data[255:128]),
    .rdata    (data_rdata[5])
  );

  ospi_sram_256x128 u_data6 (
    .clk      (macro_clk),
    .test_mode(test_mode),
    .ce       (data_ce[6]),
    .we       (data_we[6]),
    .addr     (data_addr),
    .wdata    (refill_data[127:0]),
    .rdata    (data_rdata[6])
  );

  ospi_sram_256x128 u_data7 (
    .clk      (macro_clk),
    .test_mode(test_mode),
    .ce       (data_ce[7]),
    .we       (data_we[7]),
    .addr     (data_addr),
    .wdata    (refill_data[255:128]),
    .rdata    (data_rdata[7])
  );

endmodule
