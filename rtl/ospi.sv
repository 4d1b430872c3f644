module ospi #(
  parameter int STREAM_TRACKERS = 12
) (
  input  logic        ahb_i0_hsel,
  input  logic [31:0] ahb_i0_haddr,
  input  logic [1:0]  ahb_i0_htrans,
  input  logic [2:0]  ahb_i0_hburst,
  input  logic [2:0]  ahb_i0_hsize,
  input  logic        ahb_i0_hwrite,
  input  logic [3:0]  ahb_i0_hprot,
  input  logic        ahb_i0_hready,
  output logic [63:0] ahb_i0_hrdata,
  output logic        ahb_i0_hreadyout,
  output logic        ahb_i0_hresp,
  input  logic        ahb_i1_hsel,
  input  logic [31:0] ahb_i1_haddr,
  input  logic [1:0]  ahb_i1_htrans,
  input  logic [2:0]  ahb_i1_hburst,
  input  logic [2:0]  ahb_i1_hsize,
  input  logic        ahb_i1_hwrite,
  input  logic [3:0]  ahb_i1_hprot,
  input  logic        ahb_i1_hready,
  output logic [63:0] ahb_i1_hrdata,
  output logic        ahb_i1_hreadyout,
  output logic        ahb_i1_hresp,
  input  logic        ahb_d_hsel,
  input  logic [31:0] ahb_d_haddr,
  input  logic [1:0]  ahb_d_htrans,
  input  logic [2:0]  ahb_d_hburst,
  input  logic [2:0]  ahb_d_hsize,
  input  logic        ahb_d_hwrite,
  input  logic [3:0]  ahb_d_hprot,
  input  logic        ahb_d_hready,
  output logic [63:0] ahb_d_hrdata,
  output logic        ahb_d_hreadyout,
  output logic        ahb_d_hresp,
  input  logic        ahb_dma_hsel,
  input  logic [31:0] ahb_dma_haddr,
  input  logic [1:0]  ahb_dma_htrans,
  input  logic [2:0]  ahb_dma_hburst,
  input  logic [2:0]  ahb_dma_hsize,
  input  logic        ahb_dma_hwrite,
  input  logic [3:0]  ahb_dma_hprot,
  input  logic        ahb_dma_hready,
  output logic [63:0] ahb_dma_hrdata,
  output logic        ahb_dma_hreadyout,
  output logic        ahb_dma_hresp,
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        phy_cs_n,
  output logic        phy_sck_en,
  output logic [15:0] phy_dq_out,
  output logic        phy_dq_oe,
  input  logic [15:0] phy_dq_in,
  input  logic        phy_dq_in_valid,
  input  logic        flash_clk,
  input  logic        flash_rst_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  input  logic [2:0]  apb_pprot,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        irq,
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        scan_clk,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // domain roots
  logic core_clk_root;
  logic flash_clk_root;
  logic apb_clk_root;

  ospi_clock_mux u_core_clock_mux (
    .func_clk (core_clk),
    .scan_clk (scan_clk),
    .test_mode(test_mode),
    .clk      (core_clk_root)
  );

  ospi_clock_mux u_flash_clock_mux (
    .func_clk (flash_clk),
    .scan_clk (scan_clk),
    .test_mode(test_mode),
    .clk      (flash_clk_root)
  );

  ospi_clock_mux u_apb_clock_mux (
    .func_clk (apb_clk),
    .scan_clk (scan_clk),
    .test_mode(test_mode),
    .clk      (apb_clk_root)
  );

  // domain resets
  logic core_rst;
  logic flash_rst;
  logic apb_rst;

  ospi_reset_sync u_core_reset_sync (
    .clk      (core_clk_root),
    .rst_n    (core_rst_n),
    .test_mode(test_mode),
    .rst      (core_rst)
  );

  // the flash side's pins are flops with a synchronous reset, so its reset may act at once
  ospi_reset_sync #(.EDGE_ASSERT(1'b0)) u_flash_reset_sync (
    .clk      (flash_clk_root),
    .rst_n    (flash_rst_n),
    .test_mode(test_mode),
    .rst      (flash_rst)
  );

  ospi_reset_sync u_apb_reset_sync (
    .clk      (apb_clk_root),
    .rst_n    (apb_rst_n),
    .test_mode(test_mode),
    .rst      (apb_rst)
  );

  // ahb ports packed by index
  logic [3:0] ahb_hsel;
  logic [3:0] ahb_hwrite;
  logic [3:0] ahb_hready;
  logic [3:0][31:0] ahb_haddr;
  logic [3:0][1:0] ahb_htrans;
  logic [3:0][2:0] ahb_hburst;
  logic [3:0][2:0] ahb_hsize;
  logic [3:0][3:0] ahb_hprot;
  logic [3:0][63:0] ahb_hrdata;
  logic [3:0] ahb_hreadyout;
  logic [3:0] ahb_hresp;

  assign ahb_hsel = {ahb_dma_hsel, ahb_d_hsel, ahb_i1_hsel, ahb_i0_hsel};
  assign ahb_hwrite = {ahb_dma_hwrite, ahb_d_hwrite, ahb_i1_hwrite, ahb_i0_hwrite};
  assign ahb_hready = {ahb_dma_hready, ahb_d_hready, ahb_i1_hready, ahb_i0_hready};
  assign ahb_haddr = {ahb_dma_haddr, ahb_d_haddr, ahb_i1_haddr, ahb_i0_haddr};
  assign ahb_htrans = {ahb_dma_htrans, ahb_d_htrans, ahb_i1_htrans, ahb_i0_htrans};
  assign ahb_hburst = {ahb_dma_hburst, ahb_d_hburst, ahb_i1_hburst, ahb_i0_hburst};
  assign ahb_hsize = {ahb_dma_hsize, ahb_d_hsize, ahb_i1_hsize, ahb_i0_hsize};
  assign ahb_hprot = {ahb_dma_hprot, ahb_d_hprot, ahb_i1_hprot, ahb_i0_hprot};

  assign ahb_i0_hrdata = ahb_hrdata[0];
  assign ahb_i1_hrdata = ahb_hrdata[1];
  assign ahb_d_hrdata = ahb_hrdata[2];
  assign ahb_dma_hrdata = ahb_hrdata[3];
  assign ahb_i0_hreadyout = ahb_hreadyout[0];
  assign ahb_i1_hreadyout = ahb_hreadyout[1];
  assign ahb_d_hreadyout = ahb_hreadyout[2];
  assign ahb_dma_hreadyout = ahb_hreadyout[3];
  assign ahb_i0_hresp = ahb_hresp[0];
  assign ahb_i1_hresp = ahb_hresp[1];
  assign ahb_d_hresp = ahb_hresp[2];
  assign ahb_dma_hresp = ahb_hresp[3];

  // cache and fetch unit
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
  logic              walk_busy;
  logic              miss_valid;
  logic [22:0]       miss_line;
  logic [1:0]        miss_word;
  logic              miss_demand;
  logic [1:0]        miss_port;
  logic              obs_valid;
  logic [1:0]        obs_port;
  logic [22:0]       obs_line;
  logic              slot_consume_valid;
  logic [3:0]        slot_consume_index;
  logic              refill_wake;

  // prefetch ring
  logic              pf_ren;
  logic [5:0]        pf_raddr;
  logic [63:0]       pf_rdata;
  logic              pf_wen;
  logic [5:0]        pf_waddr;
  logic [63:0]       pf_wdata;

  // configuration and events
  logic [3:0]        pf_enable;
  logic              core_cfg_ready;
  logic [1:0]        err_inject;
  logic [1:0]        err_inject_taken;
  logic              invalidate_req;
  logic              invalidate_busy;
  logic              tag_fail;
  logic              parity_fail;
  logic              core_ready;
  logic [31:0]       flash_opcode;
  logic [4:0]        flash_dummy;
  logic              flash_addr4;
  logic              flash_mode_en;
  logic [7:0]        flash_mode_byte;
  logic [3:0]        flash_cs_high;
  logic              flash_cfg_ready;
  logic              flash_load_ok;
  logic              flash_load_wait;
  logic              flash_ready;

  ospi_cache u_cache (
    .clk               (core_clk_root),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .rst               (core_rst),
    .ahb_hsel          (ahb_hsel),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hready        (ahb_hready),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hburst        (ahb_hburst),
    .ahb_hsize         (ahb_hsize),
    .ahb_hprot         (ahb_hprot),
    .ahb_hrdata        (ahb_hrdata),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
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
    .miss_port         (miss_port),
    .obs_valid         (obs_valid),
    .obs_port          (obs_port),
    .obs_line          (obs_line),
    .slot_consume_valid(slot_consume_valid),
    .slot_consume_index(slot_consume_index),
    .refill_wake       (refill_wake),
    .pf_ren            (pf_ren),
    .pf_raddr          (pf_raddr),
    .pf_rdata          (pf_rdata),
    .err_inject        (err_inject),
    .err_inject_taken  (err_inject_taken),
    .tag_fail          (tag_fail),
    .parity_fail       (parity_fail),
    .core_ready        (core_ready)
  );

  ospi_link #(
    .STREAM_TRACKERS(STREAM_TRACKERS)
  ) u_link (
    .core_clk          (core_clk_root),
    .core_rst          (core_rst),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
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
    .miss_port         (miss_port),
    .obs_valid         (obs_valid),
    .obs_port          (obs_port),
    .obs_line          (obs_line),
    .slot_consume_valid(slot_consume_valid),
    .slot_consume_index(slot_consume_index),
    .pf_enable         (pf_enable),
    .core_cfg_ready    (core_cfg_ready),
    .invalidate_req    (invalidate_req),
    .invalidate_busy   (invalidate_busy),
    .flash_clk         (flash_clk_root),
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
    .flash_cs_high     (flash_cs_high),
    .flash_cfg_ready   (flash_cfg_ready),
    .flash_load_ok     (flash_load_ok),
    .flash_load_wait   (flash_load_wait),
    .flash_ready       (flash_ready)
  );

  ospi_regfile_64x64 u_prefetch (
    .rclk     (core_clk_root),
    .wclk     (flash_clk_root),
    .test_mode(test_mode),
    .ren      (pf_ren),
    .raddr    (pf_raddr),
    .rdata    (pf_rdata),
    .wen      (pf_wen),
    .waddr    (pf_waddr),
    .wdata    (pf_wdata)
  );

  ospi_config u_config (
    .apb_clk         (apb_clk_root),
    .apb_rst         (apb_rst),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_pstrb       (apb_pstrb),
    .apb_pprot       (apb_pprot),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .irq             (irq),
    .core_clk        (core_clk_root),
    .core_rst        (core_rst),
    .pf_enable       (pf_enable),
    .core_cfg_ready  (core_cfg_ready),
    .err_inject      (err_inject),
    .err_inject_taken(err_inject_taken),
    .invalidate_req  (invalidate_req),
    .invalidate_busy (invalidate_busy),
    .tag_fail        (tag_fail),
    .parity_fail     (parity_fail),
    .core_ready      (core_ready),
    .flash_clk       (flash_clk_root),
    .flash_rst       (flash_rst),
    .flash_load_ok   (flash_load_ok),
    .flash_load_wait (flash_load_wait),
    .flash_opcode    (flash_opcode),
    .flash_dummy     (flash_dummy),
    .flash_addr4     (flash_addr4),
    .flash_mode_en   (flash_mode_en),
    .flash_mode_byte (flash_mode_byte),
    .flash_cs_high   (flash_cs_high),
    .flash_cfg_ready (flash_cfg_ready),
    .flash_ready     (flash_ready)
  );

  // the cache replays its ports on refill_wake itself
  logic unused_refill_wake;

  assign unused_refill_wake = refill_wake;

  // scan chains are stitched in the layout
  logic unused_scan_in;

  assign unused_scan_in = ^scan_in;
  assign scan_out = '0;

endmodule
