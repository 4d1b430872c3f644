`timescale 1ns / 1ps

module xprop_tb;

  localparam realtime CORE_HALF = 0.625;
  localparam realtime FLASH_HALF = 2.5;
  localparam realtime APB_HALF = 5.0;
  localparam realtime SCAN_HALF = 5.0;
  localparam realtime RESET_LENGTH = 200.0;
  localparam realtime SETTLE = 4000.0;
  localparam realtime RUN_END = 20000.0;

  logic core_clk = 1'b0;
  logic flash_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic flash_rst_n = 1'b0;
  logic apb_rst_n = 1'b0;
  logic checking = 1'b0;

  // clocks with unrelated phases
  initial begin
    #0.31;
    forever #CORE_HALF core_clk = ~core_clk;
  end

  initial begin
    #1.73;
    forever #FLASH_HALF flash_clk = ~flash_clk;
  end

  initial begin
    #3.37;
    forever #APB_HALF apb_clk = ~apb_clk;
  end

  initial begin
    #0.9;
    forever #SCAN_HALF scan_clk = ~scan_clk;
  end

  // AHB ports, all idle
  logic [3:0]        hsel = '0;
  logic [3:0][31:0]  haddr = '0;
  logic [3:0][1:0]   htrans = '0;
  logic [3:0][2:0]   hburst = '0;
  logic [3:0][2:0]   hsize = '0;
  logic [3:0]        hwrite = '0;
  logic [3:0][3:0]   hprot = '0;
  logic [3:0]        hready = '1;
  logic [3:0][63:0]  hrdata;
  logic [3:0]        hreadyout;
  logic [3:0]        hresp;

  logic        phy_cs_n;
  logic        phy_sck_en;
  logic [15:0] phy_dq_out;
  logic        phy_dq_oe;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        irq;
  logic [15:0] scan_out;

  ospi dut (
    .ahb_i0_hsel      (hsel[0]),
    .ahb_i0_haddr     (haddr[0]),
    .ahb_i0_htrans    (htrans[0]),
    .ahb_i0_hburst    (hburst[0]),
    .ahb_i0_hsize     (hsize[0]),
    .ahb_i0_hwrite    (hwrite[0]),
    .ahb_i0_hprot     (hprot[0]),
    .ahb_i0_hready    (hready[0]),
    .ahb_i0_hrdata    (hrdata[0]),
    .ahb_i0_hreadyout (hreadyout[0]),
    .ahb_i0_hresp     (hresp[0]),
    .ahb_i1_hsel      (hsel[1]),
    .ahb_i1_haddr     (haddr[1]),
    .ahb_i1_htrans    (htrans[1]),
    .ahb_i1_hburst    (hburst[1]),
    .ahb_i1_hsize     (hsize[1]),
    .ahb_i1_hwrite    (hwrite[1]),
    .ahb_i1_hprot     (hprot[1]),
    .ahb_i1_hready    (hready[1]),
    .ahb_i1_hrdata    (hrdata[1]),
    .ahb_i1_hreadyout (hreadyout[1]),
    .ahb_i1_hresp     (hresp[1]),
    .ahb_d_hsel       (hsel[2]),
    .ahb_d_haddr      (haddr[2]),
    .ahb_d_htrans     (htrans[2]),
    .ahb_d_hburst     (hburst[2]),
    .ahb_d_hsize      (hsize[2]),
    .ahb_d_hwrite     (hwrite[2]),
    .ahb_d_hprot      (hprot[2]),
    .ahb_d_hready     (hready[2]),
    .ahb_d_hrdata     (hrdata[2]),
    .ahb_d_hreadyout  (hreadyout[2]),
    .ahb_d_hresp      (hresp[2]),
    .ahb_dma_hsel     (hsel[3]),
    .ahb_dma_haddr    (haddr[3]),
    .ahb_dma_htrans   (htrans[3]),
    .ahb_dma_hburst   (hburst[3]),
    .ahb_dma_hsize    (hsize[3]),
    .ahb_dma_hwrite   (hwrite[3]),
    .ahb_dma_hprot    (hprot[3]),
    .ahb_dma_hready   (hready[3]),
    .ahb_dma_hrdata   (hrdata[3]),
    .ahb_dma_hreadyout(hreadyout[3]),
    .ahb_dma_hresp    (hresp[3]),
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .phy_cs_n         (phy_cs_n),
    .phy_sck_en       (phy_sck_en),
    .phy_dq_out       (phy_dq_out),
    .phy_dq_oe        (phy_dq_oe),
    .phy_dq_in        (16'd0),
    .phy_dq_in_valid  (1'b0),
    .flash_clk        (flash_clk),
    .flash_rst_n      (flash_rst_n),
    .apb_psel         (1'b0),
    .apb_penable      (1'b0),
    .apb_pwrite       (1'b0),
    .apb_paddr        (12'd0),
    .apb_pwdata       (32'd0),
    .apb_pstrb        (4'd0),
    .apb_pprot        (3'd0),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .irq              (irq),
    .apb_clk          (apb_clk),
    .apb_rst_n        (apb_rst_n),
    .scan_clk         (scan_clk),
    .test_mode        (1'b0),
    .scan_en          (1'b0),
    .scan_in          (16'd0),
    .scan_out         (scan_out)
  );

  // reset sequence
  initial begin
    #RESET_LENGTH;
    @(negedge apb_clk) apb_rst_n = 1'b1;
    @(negedge flash_clk) flash_rst_n = 1'b1;
    @(negedge core_clk) core_rst_n = 1'b1;
    #SETTLE;
    checking = 1'b1;
    $display("xprop: checking from %0.1f ns", $realtime);
  end

  // unknown outputs, first time and count per output
  localparam int OUTPUTS = 15;

  string     output_name [OUTPUTS] = '{
    "ahb_i0_hreadyout", "ahb_i1_hreadyout", "ahb_d_hreadyout", "ahb_dma_hreadyout",
    "ahb_i0_hresp", "ahb_i1_hresp", "ahb_d_hresp", "ahb_dma_hresp",
    "phy_cs_n", "phy_sck_en", "phy_dq_oe",
    "apb_pready", "apb_pslverr", "irq",
    "scan_out"
  };
  int        unknown_count [OUTPUTS];
  realtime   first_unknown [OUTPUTS];

  string     data_name [6] = '{
    "ahb_i0_hrdata", "ahb_i1_hrdata", "ahb_d_hrdata", "ahb_dma_hrdata",
    "phy_dq_out", "apb_prdata"
  };
  int        data_unknown_count [6];
  realtime   data_first_unknown [6];
  int        samples;

  function automatic void note_output(int index, logic unknown);
    if (unknown) begin
      if (unknown_count[index] == 0) begin
        first_unknown[index] = $realtime;
        $display("xprop: %0.1f ns %s is unknown", $realtime, output_name[index]);
      end
      unknown_count[index]++;
    end
  endfunction

  function automatic void note_data(int index, logic unknown);
    if (unknown) begin
      if (data_unknown_count[index] == 0) begin
        data_first_unknown[index] = $realtime;
      end
      data_unknown_count[index]++;
    end
  endfunction

  // each output is sampled half a cycle after the edge of its own clock
  always @(negedge core_clk) begin
    if (checking) begin
      samples++;
      for (int port = 0; port < 4; port++) begin
        note_output(port, $isunknown(hreadyout[port]));
        note_output(4 + port, $isunknown(hresp[port]));
        note_data(port, $isunknown(hrdata[port]));
      end
    end
  end

  always @(negedge flash_clk) begin
    if (checking) begin
      note_output(8, $isunknown(phy_cs_n));
      note_output(9, $isunknown(phy_sck_en));
      note_output(10, $isunknown(phy_dq_oe));
      note_data(4, $isunknown(phy_dq_out));
    end
  end

  always @(negedge apb_clk) begin
    if (checking) begin
      note_output(11, $isunknown(apb_pready));
      note_output(12, $isunknown(apb_pslverr));
      note_output(13, $isunknown(irq));
      note_output(14, $isunknown(scan_out));
      note_data(5, $isunknown(apb_prdata));
    end
  end

  // verdict
  initial begin
    int failures;

    #RUN_END;
    failures = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown_count[index] != 0) begin
        $display("xprop: FAIL %s unknown in %0d samples from %0.1f ns", output_name[index],
                 unknown_count[index], first_unknown[index]);
        failures++;
      end
    end
    for (int index = 0; index < 6; index++) begin
      if (data_unknown_count[index] != 0) begin
        $display("xprop: data %s unknown in %0d samples from %0.1f ns (information)", data_name[index],
                 data_unknown_count[index], data_first_unknown[index]);
      end else begin
        $display("xprop: data %s known", data_name[index]);
      end
    end

    if (samples == 0) begin
      $display("xprop: FAIL, no core clock cycle was checked");
      $fatal(1, "xprop: nothing checked");
    end
    if (failures != 0) begin
      $display("xprop: FAIL, %0d of %0d control outputs unknown after reset", failures, OUTPUTS);
      $fatal(1, "xprop: unknown control outputs");
    end
    $display("xprop: PASS, %0d control outputs known in %0d core cycles from %0.1f ns to %0.1f ns",
             OUTPUTS, samples, RESET_LENGTH + SETTLE, RUN_END);
    $finish;
  end

endmodule
