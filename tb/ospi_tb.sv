`timescale 1ns / 1ps

module ospi_tb;

  import ospi_tb_pkg::*;

  real         period_ns = 1.25;
  string       test = "workload";
  int unsigned seed = 1;
  int unsigned watchdog_us = 400;

  // clocks and resets
  logic core_clk = 1'b0, flash_clk = 1'b0, apb_clk = 1'b0, scan_clk = 1'b0;
  logic core_rst_n = 1'b0, flash_rst_n = 1'b0, apb_rst_n = 1'b0;
  logic test_mode = 1'b0, scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // ahb ports, index 0 = i0, 1 = i1, 2 = d, 3 = dma
  logic        hsel [4];
  logic [31:0] haddr [4];
  logic [1:0]  htrans [4];
  logic [2:0]  hburst [4];
  logic [2:0]  hsize [4];
  logic        hwrite [4];
  logic [3:0]  hprot [4];
  logic        hready [4];
  logic [63:0] hrdata [4];
  logic        hreadyout [4];
  logic        hresp [4];
  logic        other_ready [4];

  initial for (int p = 0; p < 4; p++) other_ready[p] = 1'b1;

  // phy and apb
  logic        phy_cs_n, phy_sck_en, phy_dq_oe, phy_dq_in_valid;
  logic [15:0] phy_dq_out, phy_dq_in;
  logic        apb_psel, apb_penable, apb_pwrite, apb_pready, apb_pslverr, irq;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata, apb_prdata;
  logic [3:0]  apb_pstrb;
  logic [2:0]  apb_pprot;

  ospi dut (
    .ahb_i0_hsel(hsel[0]), .ahb_i0_haddr(haddr[0]), .ahb_i0_htrans(htrans[0]),
    .ahb_i0_hburst(hburst[0]), .ahb_i0_hsize(hsize[0]), .ahb_i0_hwrite(hwrite[0]),
    .ahb_i0_hprot(hprot[0]), .ahb_i0_hready(hready[0]), .ahb_i0_hrdata(hrdata[0]),
    .ahb_i0_hreadyout(hreadyout[0]), .ahb_i0_hresp(hresp[0]),
    .ahb_i1_hsel(hsel[1]), .ahb_i1_haddr(haddr[1]), .ahb_i1_htrans(htrans[1]),
    .ahb_i1_hburst(hburst[1]), .ahb_i1_hsize(hsize[1]), .ahb_i1_hwrite(hwrite[1]),
    .ahb_i1_hprot(hprot[1]), .ahb_i1_hready(hready[1]), .ahb_i1_hrdata(hrdata[1]),
    .ahb_i1_hreadyout(hreadyout[1]), .ahb_i1_hresp(hresp[1]),
    .ahb_d_hsel(hsel[2]), .ahb_d_haddr(haddr[2]), .ahb_d_htrans(htrans[2]),
    .ahb_d_hburst(hburst[2]), .ahb_d_hsize(hsize[2]), .ahb_d_hwrite(hwrite[2]),
    .ahb_d_hprot(hprot[2]), .ahb_d_hready(hready[2]), .ahb_d_hrdata(hrdata[2]),
    .ahb_d_hreadyout(hreadyout[2]), .ahb_d_hresp(hresp[2]),
    .ahb_dma_hsel(hsel[3]), .ahb_dma_haddr(haddr[3]), .ahb_dma_htrans(htrans[3]),
    .ahb_dma_hburst(hburst[3]), .ahb_dma_hsize(hsize[3]), .ahb_dma_hwrite(hwrite[3]),
    .ahb_dma_hprot(hprot[3]), .ahb_dma_hready(hready[3]), .ahb_dma_hrdata(hrdata[3]),
    .ahb_dma_hreadyout(hreadyout[3]), .ahb_dma_hresp(hresp[3]),
    .core_clk(core_clk), .core_rst_n(core_rst_n),
    .phy_cs_n(phy_cs_n), .phy_sck_en(phy_sck_en), .phy_dq_out(phy_dq_out),
    .phy_dq_oe(phy_dq_oe), .phy_dq_in(phy_dq_in), .phy_dq_in_valid(phy_dq_in_valid),
    .flash_clk(flash_clk), .flash_rst_n(flash_rst_n),
    .apb_psel(apb_psel), .apb_penable(apb_penable), .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr), .apb_pwdata(apb_pwdata), .apb_pstrb(apb_pstrb),
    .apb_pprot(apb_pprot), .apb_prdata(apb_prdata), .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr), .irq(irq),
    .apb_clk(apb_clk), .apb_rst_n(apb_rst_n),
    .scan_clk(scan_clk), .test_mode(test_mode), .scan_en(scan_en), .scan_in(scan_in),
    .scan_out(scan_out)
  );

  ospi_tb_ahb_master u_i0 (
    .clk(core_clk), .core_rst_n(core_rst_n), .index(2'd0), .other_ready(other_ready[0]),
    .hsel(hsel[0]), .haddr(haddr[0]), .htrans(htrans[0]), .hburst(hburst[0]),
    .hsize(hsize[0]), .hwrite(hwrite[0]), .hprot(hprot[0]), .hready(hready[0]),
    .hrdata(hrdata[0]), .hreadyout(hreadyout[0]), .hresp(hresp[0])
  );

  ospi_tb_ahb_master u_i1 (
    .clk(core_clk), .core_rst_n(core_rst_n), .index(2'd1), .other_ready(other_ready[1]),
    .hsel(hsel[1]), .haddr(haddr[1]), .htrans(htrans[1]), .hburst(hburst[1]),
    .hsize(hsize[1]), .hwrite(hwrite[1]), .hprot(hprot[1]), .hready(hready[1]),
    .hrdata(hrdata[1]), .hreadyout(hreadyout[1]), .hresp(hresp[1])
  );

  ospi_tb_ahb_master u_d (
    .clk(core_clk), .core_rst_n(core_rst_n), .index(2'd2), .other_ready(other_ready[2]),
    .hsel(hsel[2]), .haddr(haddr[2]), .htrans(htrans[2]), .hburst(hburst[2]),
    .hsize(hsize[2]), .hwrite(hwrite[2]), .hprot(hprot[2]), .hready(hready[2]),
    .hrdata(hrdata[2]), .hreadyout(hreadyout[2]), .hresp(hresp[2])
  );

  ospi_tb_ahb_master u_dma (
    .clk(core_clk), .core_rst_n(core_rst_n), .index(2'd3), .other_ready(other_ready[3]),
    .hsel(hsel[3]), .haddr(haddr[3]), .htrans(htrans[3]), .hburst(hburst[3]),
    .hsize(hsize[3]), .hwrite(hwrite[3]), .hprot(hprot[3]), .hready(hready[3]),
    .hrdata(hrdata[3]), .hreadyout(hreadyout[3]), .hresp(hresp[3])
  );

  ospi_tb_apb_master u_apb (
    .clk(apb_clk), .rst_n(apb_rst_n), .psel(apb_psel), .penable(apb_penable),
    .pwrite(apb_pwrite), .paddr(apb_paddr), .pwdata(apb_pwdata), .pstrb(apb_pstrb),
    .pprot(apb_pprot), .prdata(apb_prdata), .pready(apb_pready), .pslverr(apb_pslverr),
    .irq(irq)
  );

  ospi_tb_gray u_gray ();

  ospi_tb_flash u_flash (
    .clk(flash_clk), .rst_n(flash_rst_n), .core_rst_n(core_rst_n), .cs_n(phy_cs_n), .sck_en(phy_sck_en),
    .dq_oe(phy_dq_oe), .dq_out(phy_dq_out), .dq_in(phy_dq_in), .dq_in_valid(phy_dq_in_valid)
  );

  ospi_tb_cs_high u_cs_high (
    .flash_clk(flash_clk), .flash_rst_n(flash_rst_n), .test_mode(test_mode), .cs_n(phy_cs_n),
    .dq_in_valid(phy_dq_in_valid), .apb_clk(apb_clk), .apb_rst_n(apb_rst_n), .psel(apb_psel),
    .penable(apb_penable), .pwrite(apb_pwrite), .paddr(apb_paddr), .pwdata(apb_pwdata),
    .pstrb(apb_pstrb), .prdata(apb_prdata)
  );

  // port access by index

  task automatic port_do(int p, port_cmd_t c);
    case (p)
      0: u_i0.command(c);
      1: u_i1.command(c);
      2: u_d.command(c);
      default: u_dma.command(c);
    endcase
  endtask

  function automatic port_cmd_t make_cmd(op_t op, logic [31:0] addr);
    port_cmd_t c;
    c.op = op;
    c.addr = addr;
    c.kind = SINGLE;
    c.size = 3'd3;
    c.beats = 1;
    c.busy_pct = 0;
    c.count = 1;
    c.lines = 1;
    c.error_pct = 0;
    return c;
  endfunction

  task automatic port_read(int p, logic [31:0] addr, logic [2:0] size = 3'd3);
    port_cmd_t c;
    c = make_cmd(OP_READ, addr);
    c.size = size;
    port_do(p, c);
  endtask

  task automatic port_burst(int p, logic [31:0] addr, logic [2:0] kind, int beats = 4,
                            int busy_pct = 0);
    port_cmd_t c;
    c = make_cmd(OP_BURST, addr);
    c.kind = kind;
    c.beats = beats;
    c.busy_pct = busy_pct;
    port_do(p, c);
  endtask

  task automatic port_error(int p, logic [31:0] addr, logic [2:0] size);
    port_cmd_t c;
    c = make_cmd(size > 3 ? OP_SIZE_ERROR : OP_WRITE_ERROR, addr);
    c.size = size;
    port_do(p, c);
  endtask

  task automatic port_random(int p, int count, logic [31:0] base, int lines, int busy_pct,
                             int error_pct = 0);
    port_cmd_t c;
    c = make_cmd(OP_RANDOM, base);
    c.count = count;
    c.lines = lines;
    c.busy_pct = busy_pct;
    c.error_pct = error_pct;
    port_do(p, c);
  endtask

  task automatic port_code(int p, int count, logic [31:0] base, int lines, int branch_pct);
    port_cmd_t c;
    c = make_cmd(OP_CODE, base);
    c.count = count;
    c.lines = lines;
    c.busy_pct = branch_pct;
    port_do(p, c);
  endtask

  function automatic void set_stop(bit value);
    u_i0.stop = value;
    u_i1.stop = value;
    u_d.stop = value;
    u_dma.stop = value;
  endfunction

  // first-beat latency and first-to-last span of the port's last sequence
  function automatic int first_latency(int p);
    case (p)
      0: return u_i0.done_cycle[0] - u_i0.accept_cycle[0];
      1: return u_i1.done_cycle[0] - u_i1.accept_cycle[0];
      2: return u_d.done_cycle[0] - u_d.accept_cycle[0];
      default: return u_dma.done_cycle[0] - u_dma.accept_cycle[0];
    endcase
  endfunction

  function automatic int beat_span(int p);
    case (p)
      0: return u_i0.done_cycle[$] - u_i0.done_cycle[0] + 1;
      1: return u_i1.done_cycle[$] - u_i1.done_cycle[0] + 1;
      2: return u_d.done_cycle[$] - u_d.done_cycle[0] + 1;
      default: return u_dma.done_cycle[$] - u_dma.done_cycle[0] + 1;
    endcase
  endfunction

  function automatic int beats_done(int p);
    case (p)
      0: return u_i0.done_cycle.size();
      1: return u_i1.done_cycle.size();
      2: return u_d.done_cycle.size();
      default: return u_dma.done_cycle.size();
    endcase
  endfunction

  function automatic int reset_errors(int p);
    case (p)
      0: return u_i0.reset_errors;
      1: return u_i1.reset_errors;
      2: return u_d.reset_errors;
      default: return u_dma.reset_errors;
    endcase
  endfunction

  // common steps

  task automatic core_cycles(int n);
    repeat (n) @(posedge core_clk);
  endtask

  // the flash clock has not run for a while: deselected, or stopped on a full ring
  task automatic flash_quiet(int cycles = 64);
    int waited;
    waited = 0;
    while (u_flash.still < cycles) begin
      @(posedge flash_clk);
      waited++;
      if (waited > 20000) begin
        fail("flash never went quiet");
        $finish;
      end
    end
  endtask

  task automatic wait_status(logic [31:0] mask, logic [31:0] value, int limit = 2000);
    logic [31:0] status;
    int polls;
    polls = 0;
    forever begin
      u_apb.read(REG_STATUS, status);
      if ((status & mask) == value) break;
      polls++;
      if (polls > limit) begin
        fail($sformatf("STATUS stayed %h waiting for %h under mask %h", status, value, mask));
        $finish;
      end
    end
  endtask

  task automatic check_defaults();
    u_apb.check(REG_ID, ID_VALUE);
    u_apb.check(REG_CTRL, 32'h0);
    u_apb.check(REG_OPCODE, OPCODE_RESET);
    u_apb.check(REG_TIMING, TIMING_RESET);
    u_apb.check(REG_PREFETCH, 32'h0000_000F);
    u_apb.check(REG_INT_STATUS, 32'h0);
    u_apb.check(REG_INT_ENABLE, 32'h0);
    u_apb.check(REG_TAG_ERRORS, 32'h0);
    u_apb.check(REG_PARITY_ERRORS, 32'h0);
    u_apb.check(REG_ERR_INJECT, 32'h0);
  endtask

  task automatic power_up();
    core_rst_n = 1'b0;
    flash_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    #(47.3);
    apb_rst_n = 1'b1;
    #(13.9);
    flash_rst_n = 1'b1;
    #(6.7);
    core_rst_n = 1'b1;
    wait_status(32'hC, 32'hC);
    check_defaults();
  endtask

  task automatic apply(flash_cfg_t cfg, logic [3:0] prefetch);
    logic [31:0] status;
    u_apb.write(REG_OPCODE, cfg.opcode);
    u_apb.write(REG_TIMING, timing_word(cfg));
    u_apb.write(REG_PREFETCH, {28'h0, prefetch});
    u_apb.check(REG_OPCODE, cfg.opcode);
    u_apb.check(REG_TIMING, timing_word(cfg));
    u_apb.check(REG_PREFETCH, {28'h0, prefetch});
    cfg_prev = cfg_cur;
    cfg_cur = cfg;
    cfg_prev_ok = 1'b1;
    u_apb.write(REG_CTRL, 32'h1);
    u_apb.read(REG_STATUS, status);
    if (status[0] !== 1'b1) fail($sformatf("APPLY_BUSY clear right after the APPLY write (STATUS %h)", status));
    for (int polls = 0; status[0] !== 1'b0; polls++) begin
      if (polls > 2000) begin
        fail($sformatf("APPLY_BUSY stayed set, STATUS %h", status));
        $finish;
      end
      u_apb.read(REG_STATUS, status);
    end
    cfg_prev_ok = 1'b0;
  endtask

`ifdef OSPI_INTERNAL_CHECKS
  // The shadows take the holding registers of the configuration crossing over
  // datapath-only paths, so each holding register stays still from the rise of its
  // request until the acknowledgement is back on the APB side.
  bit          core_holding = 1'b0;
  bit          flash_holding = 1'b0;
  logic [3:0]  core_held;
  logic [46:0] flash_held;

  function automatic logic [46:0] flash_hold();
    return {dut.u_config.u_sync.flash_hold_opcode, dut.u_config.u_sync.flash_hold_dummy,
            dut.u_config.u_sync.flash_hold_addr4, dut.u_config.u_sync.flash_hold_mode_en,
            dut.u_config.u_sync.flash_hold_mode_byte};
  endfunction

  always @(posedge apb_clk) begin
    bit watch;
    watch = test_mode === 1'b0 && !pins_unchecked;
    if (watch && core_holding && dut.u_config.u_sync.core_hold !== core_held)
      fail($sformatf("core holding register went from %h to %h before its acknowledgement returned",
                     core_held, dut.u_config.u_sync.core_hold));
    if (watch && flash_holding && flash_hold() !== flash_held)
      fail($sformatf("flash holding registers went from %h to %h before their acknowledgement returned",
                     flash_held, flash_hold()));
    if (!core_holding) core_held = dut.u_config.u_sync.core_hold;
    if (!flash_holding) flash_held = flash_hold();
    core_holding = watch && dut.u_config.u_sync.core_req === 1'b1 && dut.u_config.u_sync.core_ack_sync !== 1'b1;
    flash_holding = watch && dut.u_config.u_sync.flash_req === 1'b1 && dut.u_config.u_sync.flash_ack_sync !== 1'b1;
  end
`endif

  task automatic check_counters(int tag, int parity);
    u_apb.idle(8);
    u_apb.check(REG_TAG_ERRORS, tag);
    u_apb.check(REG_PARITY_ERRORS, parity);
  endtask

  task automatic read_counter(logic [11:0] addr, output int value);
    logic [31:0] data;
    // let the event count cross first
    u_apb.idle(8);
    u_apb.read(addr, data);
    value = data;
  endtask

  // reads every line of a window once, one INCR4 per line
  task automatic read_lines(int p, logic [31:0] base, int lines);
    for (int k = 0; k < lines; k++) port_burst(p, base + 32'(k * 32), INCR4);
  endtask

  // largest first-beat latency of single reads over lines that are cached
  task automatic measure_hits(int p, logic [31:0] base, output int latency, output real per_beat);
    int span;
    latency = 0;
    // prime eight lines, then read them in an order the line buffers cannot serve
    read_lines(p, base, 8);
    flash_quiet();
    for (int round = 0; round < 3; round++) begin
      for (int k = 0; k < 8; k++) begin
        port_read(p, base + 32'(((k * 3) % 8) * 32 + 8 * (round % 4)));
        if (first_latency(p) > latency) latency = first_latency(p);
      end
    end
    // stream four cached lines from a line boundary
    port_read(p, base + 32'(6 * 32));
    port_read(p, base + 32'(7 * 32));
    port_burst(p, base, INCR16, 16);
    span = beat_span(p);
    per_beat = real'(span) / 16.0;
    port_read(p, base + 32'(6 * 32));
    port_read(p, base + 32'(7 * 32));
    port_burst(p, base + 32'(4 * 32), INCR16, 16);
    if (real'(beat_span(p)) / 16.0 > per_beat) per_beat = real'(beat_span(p)) / 16.0;
  endtask

  // background apb traffic: status and id reads
  bit apb_stop = 1'b0;
  task automatic apb_poll();
    logic [31:0] data;
    while (!apb_stop) begin
      u_apb.check(REG_ID, ID_VALUE);
      u_apb.read(REG_STATUS, data);
      u_apb.idle(4);
    end
  endtask

  // the other slave on a port's bus inserts random wait states
  bit other_waits = 1'b0;
  always @(posedge core_clk) begin
    for (int p = 0; p < 4; p++)
      other_ready[p] <= other_waits ? ($urandom % 3 != 0) : 1'b1;
  end

  // an uncontended burst over cached lines: one beat per cycle after the first
  int stalled_bursts = 0;

  function automatic int late_waits_of(int p);
    case (p)
      0: return u_i0.late_waits;
      1: return u_i1.late_waits;
      2: return u_d.late_waits;
      default: return u_dma.late_waits;
    endcase
  endfunction

  task automatic hit_burst(logic [31:0] addr, logic [2:0] kind, int beats, int busy_pct, int p = 0);
    port_burst(p, addr, kind, beats, busy_pct);
    if (late_waits_of(p) != 0) begin
      stalled_bursts++;
      if (stalled_bursts <= 4)
        fail($sformatf("port %s: %s hit burst of %0d beats from %h (BUSY %0d%%): %0d wait states after the first beat",
                       port_name(p), burst_name(kind), burst_beats(kind, beats), addr, busy_pct, late_waits_of(p)));
    end
  endtask

  // port results by index
  function automatic int done_at(int p, int k);
    case (p)
      0: return u_i0.done_cycle[k];
      1: return u_i1.done_cycle[k];
      2: return u_d.done_cycle[k];
      default: return u_dma.done_cycle[k];
    endcase
  endfunction

  // one read at beat 0 of a line, then the flash is left to go idle
  task automatic line_read(int p, logic [31:0] addr);
    port_read(p, addr);
    repeat (16) @(posedge flash_clk);
    flash_quiet(16);
  endtask

  // commands that read one line since the counts were last cleared
  task automatic expect_line(string what, logic [31:0] addr, int wraps, int conts);
    int line;
    line = int'(addr[27:5]);
    if (u_flash.wraps_of(line) != wraps || u_flash.conts_of(line) != conts)
      fail($sformatf("%s: line %h read by %0d wrap and %0d continuous commands, expected %0d and %0d",
                     what, addr, u_flash.wraps_of(line), u_flash.conts_of(line), wraps, conts));
    else
      pass_check();
  endtask

  // a tracker takes a stream over at its third read and keeps one and two strides ahead,
  // so every later read finds its line fetched by a continuous command
  task automatic expect_stream(string what, logic [31:0] base, int stride, int reads,
                               bit prefetch = 1'b1);
    for (int k = 0; k < reads + 3; k++) begin
      logic [31:0] addr;
      addr = base + 32'(k * stride * 32);
      if (!prefetch) expect_line(what, addr, k < reads ? 1 : 0, 0);
      else if (k < 3) expect_line(what, addr, 1, 0);
      else if (k <= reads + 1) expect_line(what, addr, 0, 1);
      else expect_line(what, addr, 0, 0);
    end
  endtask

  // Unread prefetched lines pin the ring, whose free pointer passes only consumed slots,
  // and a full ring drops them. Another port reads the two lines ahead of the stream,
  // which trains none of its own trackers.
  task automatic drain_stream(int p, logic [31:0] base, int stride, int reads);
    for (int k = reads; k < reads + 2; k++) line_read(p, base + 32'(k * stride * 32));
  endtask

  task automatic expect_lines(string what, int unsigned since, int unsigned count);
    if (u_flash.lines - since != count)
      fail($sformatf("%s: %0d lines read from the flash, expected %0d", what, u_flash.lines - since, count));
    else
      pass_check();
  endtask

  // streams read one line at a time, so the commands are exact
  task automatic test_streams();
    int unsigned since;
    logic [31:0] a;
    logic [31:0] m;
    u_flash.clear_counts();
    since = u_flash.lines;

    // each port streams three times, once on each of its trackers, while the next port
    // reads lines far apart that restart its own trackers in turn
    for (int p = 0; p < 4; p++) begin
      for (int r = 0; r < 3; r++) begin
        string what;
        what = $sformatf("%s stream beside %s reads", port_name(p), port_name((p + 1) % 4));
        since = u_flash.lines;
        a = 32'h0320_0000 + 32'(p * 32'h1_0000 + r * 32'h1000);
        m = 32'h0330_0000 + 32'(p * 32'h1_0000 + r * 32'h4000);
        for (int k = 0; k < 4; k++) begin
          line_read(p, a + 32'(k * 32));
          if (k < 3) line_read((p + 1) % 4, m + 32'(k * 32'h1000));
        end
        expect_stream(what, a, 1, 4);
        for (int k = 0; k < 3; k++) expect_line(what, m + 32'(k * 32'h1000), 1, 0);
        expect_lines(what, since, 9);
        drain_stream((p + 1) % 4, a, 1, 4);
      end
    end

    // descending streams, so that each i0 tracker takes one
    for (int r = 0; r < 3; r++) begin
      since = u_flash.lines;
      a = 32'h0340_0800 + 32'(r * 32'h1000);
      for (int k = 0; k < 5; k++) line_read(0, a - 32'(k * 32));
      expect_stream("i0 descending stream", a, -1, 5);
      expect_lines("i0 descending stream", since, 7);
      drain_stream(1, a, -1, 5);
    end

    // Two streams interleaved on one port hold two trackers. Their first lines are
    // cached beforehand through i1, in an order that trains none of its trackers, so
    // each i0 lookup of them is a hit seen once.
    since = u_flash.lines;
    a = 32'h0350_0000;
    m = 32'h0350_8000;
    line_read(1, a + 32'd64);
    line_read(1, m);
    line_read(1, a);
    line_read(1, m + 32'd64);
    line_read(1, a + 32'd32);
    line_read(1, m + 32'd32);
    for (int k = 0; k < 5; k++) begin
      line_read(0, a + 32'(k * 32));
      line_read(0, m + 32'(k * 32));
    end
    expect_stream("i0 first of two streams", a, 1, 5);
    expect_stream("i0 second of two streams", m, 1, 5);
    expect_lines("i0 two streams", since, 14);
    drain_stream(1, a, 1, 5);
    drain_stream(1, m, 1, 5);

    // strided streams on dma, one for each of its trackers
    for (int r = 0; r < 3; r++) begin
      since = u_flash.lines;
      a = 32'h0360_0000 + 32'(r * 32'h1000);
      for (int k = 0; k < 4; k++) line_read(3, a + 32'(k * 64));
      expect_stream("dma stream of stride 2", a, 2, 4);
      for (int k = 0; k < 6; k++) expect_line("dma stream of stride 2, skipped lines", a + 32'(k * 64 + 32), 0, 0);
      expect_lines("dma stream of stride 2", since, 6);
      drain_stream(2, a, 2, 4);
    end

    // a port with PREFETCH 0 gets no continuous reads, the others keep theirs
    apply(CFG_RESET, 4'b1110);
    since = u_flash.lines;
    a = 32'h0370_0000;
    m = 32'h0371_0000;
    for (int k = 0; k < 5; k++) begin
      line_read(0, a + 32'(k * 32));
      line_read(2, m + 32'(k * 32));
    end
    expect_stream("i0 stream with its prefetch disabled", a, 1, 5, 1'b0);
    expect_stream("d stream with its prefetch enabled", m, 1, 5);
    expect_lines("streams with i0 prefetch disabled", since, 12);
    drain_stream(1, m, 1, 5);
    apply(CFG_RESET, 4'hF);
    flash_quiet(24);
  endtask

  // A waiting port looks up again only after a wake, so a burst on another port keeps
  // its exact timing. Each burst starts at beat 3 of a cached line that no buffer holds,
  // and its next line, asked for one cycle after the first, lands just in time. Only
  // bursts that end well before the miss lands are judged.
  task automatic hits_beside_miss(int waiting, int reading, logic [31:0] cached, logic [31:0] far);
    int order [7] = '{0, 3, 6, 2, 5, 1, 4};
    int lead [7];
    int late [7];
    int finish [7];
    int checked;
    fork
      port_read(waiting, far);
      begin
        core_cycles(12);
        foreach (order[k]) begin
          port_burst(reading, cached + 32'(order[k] * 32 + 24), INCR4);
          lead[k] = first_latency(reading);
          late[k] = reading == 0 ? u_i0.late_waits : reading == 1 ? u_i1.late_waits :
                    reading == 2 ? u_d.late_waits : u_dma.late_waits;
          finish[k] = done_at(reading, 3);
        end
      end
    join
    checked = 0;
    foreach (order[k]) begin
      if (finish[k] + 40 > done_at(waiting, 0)) break;
      checked++;
      if (lead[k] != 5 || late[k] != 0)
        fail($sformatf("port %s beside a miss on %s: INCR4 from %h, first beat after %0d cycles, %0d later wait states",
                       port_name(reading), port_name(waiting), cached + 32'(order[k] * 32 + 24), lead[k], late[k]));
      else
        pass_check();
    end
    if (checked < 5) fail($sformatf("only %0d bursts fitted into the wait for a miss", checked));
  endtask

  // An INCR on a held line asks for the line after it, and an i1 lookup in the same
  // cycle delays that request. The INCR8 right behind it, from the line before, then has
  // to overwrite the buffer that holds its next line, and must ask for it again at once.
  task automatic buffer_reuse(logic [31:0] line, logic [31:0] other);
    ahb_item_t items[$];
    ahb_item_t single[$];
    port_read(0, line + 32);
    items.push_back(u_i0.item(line + 56, NONSEQ, INCR));
    u_i0.add_burst(items, line, INCR8, 8, 0);
    single.push_back(u_i1.item(other, NONSEQ, SINGLE));
    fork
      u_i0.run(items);
      u_i1.run(single);
    join
    for (int k = 2; k < 9; k++)
      if (done_at(0, k) != done_at(0, k - 1) + 1) begin
        fail($sformatf("INCR8 from %h right after an INCR on its next line: beat %0d came %0d cycles after the one before",
                       line, k - 1, done_at(0, k) - done_at(0, k - 1)));
        break;
      end
  endtask

  // the line after the one addressed, in the order of the burst
  function automatic logic [31:0] burst_next_line(logic [31:0] addr, logic [2:0] kind);
    logic [31:0] a;
    a = addr;
    while (a[31:5] == addr[31:5]) a = next_beat(a, kind);
    return {a[31:5], 5'd0};
  endfunction

  // first beat of a mid-line burst on a held line, held by its start beat unless the
  // next line of the burst is held too
  task automatic lead_hold(logic [2:0] kind, logic [31:0] line, logic [31:0] other);
    for (int b = 1; b < 4; b++) begin
      logic [31:0] start;
      logic [31:0] after;
      start = line + 32'(8 * b);
      after = burst_next_line(start, kind);
      for (int held = 0; held < 2; held++) begin
        port_read(0, other);
        port_read(0, held ? after : other + 32'h40);
        port_read(0, line);
        port_burst(0, start, kind, 8);
        if (first_latency(0) != (held ? 1 : 1 + b) || u_i0.late_waits != 0)
          fail($sformatf("%s from %h with %s held: first beat after %0d cycles, %0d later wait states",
                         burst_name(kind), start, held ? "both lines" : "its line alone",
                         first_latency(0), u_i0.late_waits));
        else
          pass_check();
      end
    end
  endtask

  // pseudo-LRU of one set, as the specification describes it
  logic [22:0] set_line [4];
  bit          set_full [4];
  logic [2:0]  set_bits;

  function automatic void set_clear();
    for (int w = 0; w < 4; w++) set_full[w] = 1'b0;
    set_bits = 3'b000;
  endfunction

  function automatic bit set_access(logic [22:0] line);
    int way;
    bit miss;
    way = -1;
    for (int w = 0; w < 4; w++) if (set_full[w] && set_line[w] == line) way = w;
    miss = way < 0;
    if (miss) begin
      for (int w = 3; w >= 0; w--) if (!set_full[w]) way = w;
      if (way < 0) way = set_bits[0] ? (set_bits[2] ? 3 : 2) : (set_bits[1] ? 1 : 0);
      set_full[way] = 1'b1;
      set_line[way] = line;
    end
    set_bits[0] = way < 2;
    if (way < 2) set_bits[1] = way == 0;
    else set_bits[2] = way == 2;
    return miss;
  endfunction

  // one set thrashed by six lines, where every miss costs exactly one flash read
  task automatic test_replacement(int p, logic [31:0] base);
    int pattern [24] = '{0, 1, 2, 3, 0, 4, 5, 3, 0, 4, 5, 1, 2, 1, 5, 4, 0, 3, 2, 4, 1, 0, 5, 3};
    logic [31:0] filler [2];
    int unsigned since;
    bit miss;
    filler[0] = base - 32'h1400;
    filler[1] = base - 32'h13E0;
    port_read(p, filler[0]);
    port_read(p, filler[1]);
    set_clear();
    foreach (pattern[k]) begin
      logic [31:0] addr;
      addr = base + 32'(pattern[k] * 32'h2000);
      miss = set_access(addr[27:5]);
      since = u_flash.commands;
      port_read(p, addr + 32'(8 * (k % 4)));
      flash_quiet(4);
      if (u_flash.commands - since != (miss ? 1 : 0))
        fail($sformatf("read %0d of set %h, line %h: %0d flash reads, expected %0d", k,
                       addr[12:5], addr, u_flash.commands - since, miss ? 1 : 0));
      else
        pass_check();
      // the line buffers must not serve the next read of the set
      port_read(p, filler[0]);
      port_read(p, filler[1]);
    end
  endtask

  // flash clock stops with chip select low, and the flash cycle of every wrap command
  bit          hold_watch = 1'b0;
  int unsigned hold_run = 0;
  int unsigned hold_longest = 0;
  int unsigned hold_stops = 0;
  int unsigned hold_stop_cycles = 0;
  bit          wrap_watch = 1'b0;
  int unsigned wrap_seen = 0;
  int unsigned wrap_starts[$];

  always @(posedge flash_clk) begin
    if (hold_watch && phy_cs_n === 1'b0 && phy_sck_en === 1'b0) begin
      hold_run++;
      hold_stop_cycles++;
    end else begin
      if (hold_run > 2) hold_stops++;
      if (hold_run > hold_longest) hold_longest = hold_run;
      hold_run = 0;
    end
    if (wrap_watch && u_flash.wrap_commands != wrap_seen) wrap_starts.push_back(u_flash.cycle);
    wrap_seen = u_flash.wrap_commands;
  end

  function automatic void hold_clear();
    hold_run = 0;
    hold_longest = 0;
    hold_stops = 0;
    hold_stop_cycles = 0;
  endfunction

  // Streams abandoned after their prefetch leave more unread lines than the ring holds.
  // An unread speculative line never holds a read, so with every port idle no held read
  // stops its clock and chip select rises after each stream. An APPLY written during a
  // stream ends the held read at its next line boundary, so the flash shadow can load.
  task automatic test_ring_stop();
    flash_cfg_t  cfg;
    logic [31:0] status;
    logic [31:0] base;
    int unsigned unread;
    int          waited;
    int          polls;
    hold_clear();
    hold_watch = 1'b1;
    for (int s = 0; s < 10; s++) begin
      base = 32'h0be0_0000 + 32'(s * 32'h1000);
      for (int k = 0; k < 3; k++) line_read(0, base + 32'(k * 32));
      for (waited = 0; waited < 400 && u_flash.quiet < 64; waited++) @(posedge flash_clk);
      if (u_flash.quiet < 64) begin
        fail($sformatf("flash still selected %0d flash cycles after abandoned stream %0d with every port idle (cs_n %b sck_en %b)",
                       waited, s, phy_cs_n, phy_sck_en));
        break;
      end
    end
    hold_watch = 1'b0;
    unread = 0;
    for (int s = 0; s < 10; s++)
      for (int k = 3; k < 5; k++) unread += u_flash.conts_of(int'(32'h0be0_0000 >> 5) + s * 128 + k);
    $display("config: %0d prefetched lines left unread, %0d clock stops of more than two cycles, longest %0d",
             unread, hold_stops, hold_longest);
    if (unread <= 16) fail($sformatf("only %0d prefetched lines left unread, too few to fill the ring", unread));
    if (hold_stops != 0)
      fail($sformatf("held read stopped its clock %0d times, up to %0d cycles, with every port idle",
                     hold_stops, hold_longest));
    else
      pass_check();

    // APPLY while i0 reads a stream through held reads
    cfg = '{opcode: 32'h6B94_27D8, dummy: 5'd10, addr4: 1'b1, mode_en: 1'b1, mode_byte: 8'h3C};
    u_apb.write(REG_OPCODE, cfg.opcode);
    u_apb.write(REG_TIMING, timing_word(cfg));
    base = 32'h0bf8_0000;
    fork
      read_lines(0, base, 32);
      begin
        for (int n = 0; !(phy_cs_n === 1'b0 && u_flash.state == u_flash.S_DATA && !u_flash.wrap && u_flash.data_count > 16); n++) begin
          @(posedge flash_clk);
          if (n > 2000) begin
            fail("no held continuous read in a sequential stream");
            break;
          end
        end
        cfg_prev = cfg_cur;
        cfg_cur = cfg;
        cfg_prev_ok = 1'b1;
        u_apb.write(REG_CTRL, 32'h1);
        for (polls = 0; polls < 20; polls++) begin
          u_apb.read(REG_STATUS, status);
          if (status[0] === 1'b0) break;
        end
        $display("config: APPLY done after %0d STATUS reads during a stream", polls + 1);
        if (status[0] !== 1'b0)
          fail($sformatf("APPLY_BUSY still 1 after %0d STATUS reads during a sequential stream", polls));
        else
          pass_check();
        wait_status(32'h1, 32'h0);
        cfg_prev_ok = 1'b0;
      end
    join
    u_apb.check(REG_OPCODE, cfg.opcode);
    line_read(2, 32'h0bf0_0000);
    expect_line("first read after the APPLY", 32'h0bf0_0000, 1, 0);
    apply(CFG_RESET, 4'hF);
  endtask

  // tests

  task automatic test_workload();
    int          latency;
    real         per_beat;
    int          hit_latency;
    real         hit_per_beat;
    hit_latency = 0;
    hit_per_beat = 0.0;
    apb_stop = 1'b0;
    set_stop(1'b0);
    fork
      begin
        port_code(0, 100000, 32'h1010_0000, 2048, 3);
      end
      begin
        core_cycles(3);
        port_code(1, 100000, 32'h2012_0000, 512, 6);
      end
      begin
        port_random(2, 100000, 32'h0234_0000, 768, 10);
      end
      begin
        // a sequential stream, one line per burst, for the stream trackers
        logic [31:0] addr;
        addr = 32'h0560_0000;
        while (!u_dma.stop) begin
          port_burst(3, addr, INCR4, 4);
          addr = addr + 32;
        end
      end
      apb_poll();
      begin
        core_cycles(24000);
        set_stop(1'b1);
        apb_stop = 1'b1;
      end
    join
    $display("FIGURE flash_cycles_per_line %0.2f", u_flash.cycles_per_line());
    if (u_flash.best_lines == 0) fail("no continuous burst was seen");
    else if (u_flash.cycles_per_line() > 16.0)
      fail($sformatf("flash_cycles_per_line %0.2f above 16", u_flash.cycles_per_line()));

    // uncontended hits on each port
    set_stop(1'b0);
    for (int p = 0; p < 4; p++) begin
      measure_hits(p, 32'h0777_0000 + 32'(p * 32'h1000), latency, per_beat);
      if (latency > hit_latency) hit_latency = latency;
      if (per_beat > hit_per_beat) hit_per_beat = per_beat;
    end
    $display("FIGURE hit_latency_cycles %0d", hit_latency);
    $display("FIGURE hit_cycles_per_beat %0.3f", hit_per_beat);
    check_counters(0, 0);
  endtask

  // outputs in shift mode change only at rising edges of scan_clk; a netlist run
  // with cell delays shows the change up to 1 ns after the edge
  bit      shift_watch = 1'b0;
  int      shift_changes = 0;
  realtime scan_rise = 0.0;

  always @(posedge scan_clk) scan_rise = $realtime;

  always @(apb_prdata or apb_pslverr or irq) begin
    if (shift_watch) begin
      shift_changes++;
      if ($realtime - scan_rise > 1.0)
        fail($sformatf("shift mode: apb output changed %0.3f ns after the last rising edge of scan_clk",
                       $realtime - scan_rise));
    end
  end

  // scan_clk runs with core_clk while the core is tested in capture
  bit scan_follow = 1'b0;
  always @(core_clk) if (scan_follow) scan_clk = core_clk;

  // In test mode the macro wrappers hold chip enable low, so a lookup in capture (scan_en
  // 0, every domain on scan_clk) sees the tag word and the lines that the macros put out
  // last. Sets d0 and d8 hold lines of the same four tags in the same ways, and set d8 was
  // read last, so a read of way w in set d0 returns the line of way w in set d8.
  task automatic capture_reads();
    logic [31:0] set_a [4];
    logic [31:0] set_b [4];
    bit          hung;
    apply(CFG_RESET, 4'h0);
    for (int w = 0; w < 4; w++) begin
      set_a[w] = 32'h0d00_1a00 + 32'(w * 32'h10_0000);
      set_b[w] = 32'h0d00_1b00 + 32'(w * 32'h10_0000);
    end
    for (int w = 0; w < 4; w++) port_read(0, set_a[w]);
    for (int w = 0; w < 4; w++) port_read(0, set_b[w]);
    flash_quiet();
    for (int w = 0; w < 4; w++) port_read(1, set_b[w]);
    core_cycles(8);

    // the clock muxes switch while both clocks are low
    scan_follow = 1'b1;
    @(negedge core_clk);
    #(0.1);
    test_mode = 1'b1;
    core_cycles(4);
    hung = 1'b0;
    for (int w = 0; w < 4 && !hung; w++) begin
      for (int half = 0; half < 2 && !hung; half++) begin
        logic [31:0] addr;
        logic [63:0] data;
        logic [63:0] expected;
        bit          answered;
        addr = set_a[w] + 32'(16 * half + 8 * (w % 2));
        expected = flash_dword(set_b[w] + 32'(addr[4:0]), gen_new);
        answered = 1'b0;
        fork
          begin
            if (half == 0) u_d.raw_read(addr);
            else u_dma.raw_read(addr);
            answered = 1'b1;
          end
          core_cycles(200);
        join_any
        if (!answered) begin
          fail($sformatf("capture: read of %h in test mode not answered", addr));
          hung = 1'b1;
          continue;
        end
        data = half == 0 ? u_d.raw_data[0] : u_dma.raw_data[0];
        if (data !== expected)
          fail($sformatf("capture: read of %h in test mode returned %h, expected %h from the macros' last read of %h",
                         addr, data, expected, set_b[w]));
        else
          pass_check();
      end
    end
    @(negedge core_clk);
    #(0.1);
    test_mode = 1'b0;
    scan_follow = 1'b0;
  endtask

  // demand miss timing on i0 in a quiet system
  bit          miss_probe = 1'b0;
  bit          miss_taken;
  bit          miss_cs_seen;
  realtime     flash_edge_at;
  realtime     miss_taken_at;
  int unsigned miss_phase;
  int unsigned miss_core_edges;
  int unsigned miss_flash_edges;
  int unsigned miss_cs_edge;

  always @(posedge core_clk) begin
    if (miss_probe) begin
      miss_core_edges++;
      if (!miss_taken && hsel[0] === 1'b1 && htrans[0][1] === 1'b1 && hready[0] === 1'b1) begin
        miss_taken = 1'b1;
        miss_taken_at = $realtime;
        miss_phase = int'(($realtime - flash_edge_at) / 1.25);
        miss_core_edges = 0;
      end
    end
  end

  // flash edges are counted from the end of core cycle A+5
  always @(posedge flash_clk) begin
    flash_edge_at = $realtime;
    if (miss_probe && miss_taken && miss_core_edges >= 5) begin
      miss_flash_edges++;
      if (!miss_cs_seen && phy_cs_n === 1'b0) begin
        miss_cs_seen = 1'b1;
        miss_cs_edge = miss_flash_edges - 1;
      end
    end
  end

  task automatic miss_timing();
    for (int k = 0; k < 16; k++) begin
      logic [31:0] addr;
      addr = 32'h0570_0000 + 32'(k * 32'h2_0040) + 32'((k / 4) * 8);
      flash_quiet(64);
      while (u_flash.quiet < 64) @(posedge flash_clk);
      core_cycles(16 + k);
      miss_taken = 1'b0;
      miss_cs_seen = 1'b0;
      miss_flash_edges = 0;
      miss_probe = 1'b1;
      port_read(0, addr);
      miss_probe = 1'b0;
      if (!miss_cs_seen || miss_cs_edge < 4 || miss_cs_edge > 5)
        fail($sformatf("idle miss at %h (phase %0d): chip select fell at flash edge %0d after core cycle A+5, expected the fourth or fifth",
                       addr, miss_phase, miss_cs_edge));
      else
        pass_check();
    end
  endtask

  // Three ports read a prefetched line and dma the next one. The first beat of the line
  // installed second comes at most 10 core cycles after the last beat returned from the
  // first, however many ports looked up the first line during its install.
  task automatic install_timing();
    for (int k = 0; k < 6; k++) begin
      logic [31:0] a;
      bit          held;
      int          last;
      a = 32'h05b0_0000 + 32'(k * 32'h1_0000);
      for (int n = 0; n < 3; n++) line_read(0, a + 32'(n * 32));
      flash_quiet(64);
      core_cycles(16 + k);
      held = u_flash.conts_of(int'(a[27:5]) + 3) != 0 && u_flash.conts_of(int'(a[27:5]) + 4) != 0;
      fork
        port_read(0, a + 32'd96);
        port_read(1, a + 32'd104);
        port_read(2, a + 32'd112);
        begin
          core_cycles(k % 3);
          port_read(3, a + 32'd128);
        end
      join
      last = done_at(0, 0);
      for (int p = 1; p < 3; p++) if (done_at(p, 0) > last) last = done_at(p, 0);
      // only a tracker that ran two lines ahead left both lines waiting
      if (!held) continue;
      if (done_at(3, 0) > last + 10)
        fail($sformatf("prefetched line %h returned %0d core cycles after the line installed ahead of it, expected at most 10",
                       a + 32'd128, done_at(3, 0) - last));
      else
        pass_check();
    end
  endtask

  task automatic test_idle();
    logic [31:0] data;
    logic        error;
    int unsigned commands;
    for (int p = 0; p < 4; p++) read_lines(p, 32'h0100_0000 + 32'(p * 32'h400), 6);
    flash_quiet(200);
    if (phy_cs_n !== 1'b1) fail("chip select still low after the warm-up");
    commands = u_flash.commands;
    for (int n = 0; n < 8000; n++) begin
      @(posedge core_clk);
      for (int p = 0; p < 4; p++)
        if (hreadyout[p] !== 1'b1 || hresp[p] !== 1'b0)
          fail($sformatf("port %s not idle: hreadyout %b hresp %b", port_name(p), hreadyout[p],
                         hresp[p]));
      if (phy_cs_n !== 1'b1 || phy_sck_en !== 1'b0 || phy_dq_oe !== 1'b0 || phy_dq_out !== 16'h0)
        fail($sformatf("flash pins while idle: cs_n %b sck_en %b dq_oe %b dq_out %h", phy_cs_n,
                       phy_sck_en, phy_dq_oe, phy_dq_out));
      if (apb_prdata !== 32'h0 || apb_pready !== 1'b1 || irq !== 1'b0)
        fail($sformatf("apb pins while idle: prdata %h pready %b irq %b", apb_prdata, apb_pready, irq));
      if (failures > 0) break;
    end
    if (u_flash.commands != commands) fail("flash commands while idle");
    $display("idle: %0d core cycles with ports idle and the flash deselected", 8000);
    port_read(0, 32'h0100_0008);
    miss_timing();
    install_timing();
    check_counters(0, 0);
    capture_reads();

    // shift mode runs every flop on scan_clk, and only the timing of the apb outputs
    // is checked
    pins_unchecked = 1'b1;
    link_abort_ok = 1'b1;
    scan_en = 1'b1;
    test_mode = 1'b1;
    u_apb.idle(3);
    shift_watch = 1'b1;
    u_apb.access(1'b0, REG_ID, 32'h0, 4'h0, data, error);
    u_apb.access(1'b0, REG_OPCODE, 32'h0, 4'h0, data, error);
    u_apb.idle(3);
    shift_watch = 1'b0;
    $display("idle: %0d changes of the apb outputs in shift mode", shift_changes);
    test_mode = 1'b0;
    scan_en = 1'b0;

    // shift mode leaves every flop undefined, so all three domains are reset again
    core_rst_n = 1'b0;
    flash_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    u_apb.idle(10);
    apb_rst_n = 1'b1;
    flash_rst_n = 1'b1;
    core_rst_n = 1'b1;
    // a transfer still inside the APB reset ends with PSLVERR 1, so poll after the release
    u_apb.idle(4);
    wait_status(32'hC, 32'hC);
    flash_quiet(8);
    pins_unchecked = 1'b0;
    link_abort_ok = 1'b0;
    check_defaults();
  endtask

  task automatic test_hits();
    int  latency;
    real per_beat;
    int  hit_latency;
    real hit_per_beat;
    logic [31:0] base;
    int  waits;
    hit_latency = 0;
    hit_per_beat = 0.0;

    // prefetch of sequential and strided streams, on trackers fresh from reset
    test_streams();

    // latency and streaming, one port at a time
    for (int p = 0; p < 4; p++) begin
      measure_hits(p, 32'h0300_0000 + 32'(p * 32'h2000), latency, per_beat);
      if (latency > hit_latency) hit_latency = latency;
      if (per_beat > hit_per_beat) hit_per_beat = per_beat;
    end
    $display("FIGURE hit_latency_cycles %0d", hit_latency);
    $display("FIGURE hit_cycles_per_beat %0.3f", hit_per_beat);
    if (hit_latency > 5) fail($sformatf("hit latency %0d cycles, above 5", hit_latency));
    if (hit_per_beat > 1.0) fail($sformatf("INCR16 hit burst %0.3f cycles per beat", hit_per_beat));
    // a long dummy phase keeps the misses outstanding while the bursts are timed
    apply('{opcode: OPCODE_RESET, dummy: 5'd31, addr4: 1'b1, mode_en: 1'b0, mode_byte: 8'h00}, 4'hF);
    for (int r = 0; r < 3; r++) read_lines(r, 32'h03e0_0c00 + 32'(r * 32'h1_0000), 8);
    flash_quiet();
    hits_beside_miss(0, 1, 32'h03e0_0c00, 32'h03f0_1040);
    hits_beside_miss(1, 0, 32'h03e1_0c00, 32'h03f1_1048);
    hits_beside_miss(3, 2, 32'h03e2_0c00, 32'h03f2_1050);
    apply(CFG_RESET, 4'hF);

    // bursts starting mid-line over cached lines, with and without BUSY cycles
    base = 32'h0310_0000;
    read_lines(0, base, 64);
    flash_quiet();
    for (int k = 0; k < 7; k++) begin
      logic [31:0] a;
      a = base + 32'(k * 256 + 8 * (k % 4));
      hit_burst(a + 8, INCR4, 4, 0);
      hit_burst(a + 16, INCR8, 8, 0);
      hit_burst(a + 24, INCR16, 16, k * 10);
      hit_burst(a + 24, INCR, 5 + k, 0);
      hit_burst(a + 16, WRAP4, 4, k * 10);
      hit_burst(a + 40, WRAP8, 8, k * 10);
      hit_burst(a + 72, WRAP16, 16, k * 10);
      hit_burst(a + 8, INCR8, 8, 30);
    end

    // the other ports from each start beat, each burst in a slot of five lines
    for (int p = 1; p < 4; p++)
      for (int b = 1; b < 4; b++) begin
        hit_burst(base + 32'(p * 512 + (b - 1) * 160 + b * 8), INCR16, 16, 0, p);
        hit_burst(base + 32'(p * 512 + (b - 1) * 160 + b * 8), INCR8, 8, 0, p);
      end

    if (stalled_bursts > 0) $display("hits: %0d of 74 hit bursts had wait states after the first beat", stalled_bursts);

    // a burst whose first line replaces the buffer that holds its next line
    for (int k = 0; k < 6; k++) begin
      if (k % 2) port_read(0, base + 32'(k * 256 + 160));
      buffer_reuse(base + 32'(k * 256 + 64), base + 32'(k * 256 + 224));
    end
    lead_hold(INCR8, base + 32'h600, base + 32'h700);
    lead_hold(WRAP8, base + 32'h620, base + 32'h700);
    lead_hold(WRAP16, base + 32'h620, base + 32'h700);
    lead_hold(WRAP16, base + 32'h660, base + 32'h700);
    lead_hold(INCR16, base + 32'h640, base + 32'h700);

    // narrow reads return the whole doubleword
    for (int s = 0; s < 4; s++) port_read(1, base + 32'(s * 32 + (1 << s)) , 3'(s));

    // every port at once over the same cached lines
    fork
      port_random(0, 60, base, 64, 20);
      port_random(1, 60, base, 64, 20);
      port_random(2, 60, base, 64, 20);
      port_random(3, 60, base, 64, 20);
    join
    check_counters(0, 0);
  endtask

  task automatic test_core_reset();
    flash_cfg_t  cfg;
    logic [31:0] status;
    ahb_item_t   case2[$];
    ahb_item_t   first[$];
    bit          d_stop;
    bit          d_armed;
    cfg = '{opcode: 32'hA5B6_3C4D, dummy: 5'd11, addr4: 1'b1, mode_en: 1'b1, mode_byte: 8'h5A};
    apply(cfg, 4'hF);
    read_lines(1, 32'h0420_0000, 16);
    set_stop(1'b0);
    d_stop = 1'b0;
    d_armed = 1'b0;
    fork
      port_code(0, 100000, 32'h1420_0000, 256, 10);
      begin
        while (!d_stop) port_random(2, 1, 32'h0430_0000, 512, 10);
        // armed: the address phase goes out in the first cycle the port is ready again
        first.push_back(u_d.item(32'h0450_1010, NONSEQ, SINGLE));
        first[0].gated = 1'b1;
        d_armed = 1'b1;
        u_d.run(first);
        if (u_d.done_cycle.size() != 1 || u_d.accept_cycle[0] < 0)
          fail("first access after core reset not completed");
      end
      begin
        logic [31:0] addr;
        addr = 32'h0440_0000;
        while (!u_dma.stop) begin
          port_burst(3, addr, INCR16, 16);
          addr = addr + 128;
        end
      end
      begin
        core_cycles(2500 + $urandom % 500);
        d_stop = 1'b1;
        wait (d_armed);
        core_cycles(20 + $urandom % 20);
        link_abort_ok = 1'b1;
        #(0.37);
        core_rst_n = 1'b0;
        set_stop(1'b1);
        core_cycles(20);
        // i1 addresses the port while another slave ends a data phase with hready high
        other_waits = 1'b1;
        case2.push_back(u_i1.item(32'h0420_0040, NONSEQ, SINGLE));
        case2[0].other = 1'b1;
        case2.push_back(u_i1.item(32'h0450_0008, NONSEQ, SINGLE));
        fork
          u_i1.run(case2);
          begin
            u_apb.read(REG_STATUS, status);
            u_apb.read(REG_STATUS, status);
            if (status[2] !== 1'b0)
              fail($sformatf("CORE_READY set during core reset (STATUS %h)", status));
            core_cycles(80);
            #(0.21);
            core_rst_n = 1'b1;
          end
        join
        other_waits = 1'b0;
      end
    join
    if (reset_errors(1) < 1) fail("address phase taken during core reset did not end with ERROR");
    $display("core_reset: ERROR endings after release: i0 %0d, i1 %0d, d %0d, dma %0d",
             reset_errors(0), reset_errors(1), reset_errors(2), reset_errors(3));
    wait_status(32'h4, 32'h4);
    flash_quiet();
    link_abort_ok = 1'b0;
    expect_registers(cfg, 4'hF);

    // after reset the cache starts empty and the configuration is kept
    set_stop(1'b0);
    fork
      port_random(0, 40, 32'h0420_0000, 64, 10);
      port_random(1, 40, 32'h0420_0000, 64, 10);
      port_random(2, 40, 32'h0430_0000, 256, 10);
      port_random(3, 40, 32'h0440_0000, 256, 10);
    join
    check_counters(0, 0);
  endtask

  // registers keep their values through a lone core or flash reset
  task automatic expect_registers(flash_cfg_t cfg, logic [3:0] prefetch);
    u_apb.check(REG_ID, ID_VALUE);
    u_apb.check(REG_OPCODE, cfg.opcode);
    u_apb.check(REG_TIMING, timing_word(cfg));
    u_apb.check(REG_PREFETCH, {28'h0, prefetch});
    u_apb.check(REG_STATUS, 32'hC);
  endtask

  // flash reset while one demand read runs and two more are queued
  task automatic flash_reset_queued();
    logic [31:0] status;
    logic [31:0] lines [3] = '{32'h0580_0008, 32'h0581_0010, 32'h0582_0018};
    int          total;
    u_flash.clear_counts();
    fork
      port_read(0, lines[0]);
      port_read(2, lines[1]);
      port_read(3, lines[2]);
      begin
        for (int n = 0; !(u_flash.state == u_flash.S_DATA && u_flash.wrap && u_flash.data_count > 4); n++) begin
          @(posedge flash_clk);
          if (n > 2000) begin
            fail("no demand read reached its data phase");
            break;
          end
        end
        #(1.3);
        link_abort_ok = 1'b1;
        flash_rst_n = 1'b0;
        u_apb.read(REG_STATUS, status);
        u_apb.read(REG_STATUS, status);
        if (status[3] !== 1'b0) fail($sformatf("FLASH_READY set during flash reset (STATUS %h)", status));
        #(0.9);
        flash_rst_n = 1'b1;
      end
    join
    wait_status(32'h8, 32'h8);
    flash_quiet();
    link_abort_ok = 1'b0;
    total = 0;
    foreach (lines[k]) begin
      int count;
      count = u_flash.wraps_of(int'(lines[k][27:5]));
      total += count;
      if (count < 1 || count > 2)
        fail($sformatf("line %h read by %0d wrap commands around a flash reset", lines[k], count));
    end
    if (total != 4)
      fail($sformatf("three demand reads around a flash reset took %0d wrap commands, expected 4", total));
    else
      pass_check();
  endtask

  task automatic test_flash_reset();
    flash_cfg_t cfg;
    logic [31:0] status;
    realtime     release_time;
    int          done_at;
    cfg = '{opcode: 32'h96E7_1BC2, dummy: 5'd6, addr4: 1'b1, mode_en: 1'b1, mode_byte: 8'hC3};
    apply(cfg, 4'hF);
    read_lines(1, 32'h0520_0000, 16);
    flash_quiet();
    flash_reset_queued();
    expect_registers(cfg, 4'hF);
    set_stop(1'b0);
    fork
      // other traffic stays out of sets 0 to 15, so the lines read during the reset stay cached
      port_code(0, 100000, 32'h1530_1000, 128, 10);
      port_random(2, 100000, 32'h0540_0800, 128, 10);
      begin
        logic [31:0] addr;
        addr = 32'h0550_0400;
        while (!u_dma.stop) begin
          port_burst(3, addr, INCR16, 16);
          addr = 32'h0550_0400 + ((addr + 128 - 32'h0550_0400) & 32'h0000_0FFF);
        end
      end
      begin
        core_cycles(2000 + $urandom % 400);
        // cut a data phase short
        wait (u_flash.state == u_flash.S_DATA && u_flash.data_count > 3);
        #(1.3);
        link_abort_ok = 1'b1;
        flash_rst_n = 1'b0;
        // hits continue while the flash side is in reset
        for (int k = 0; k < 16; k++) port_read(1, 32'h0520_0000 + 32'(k * 32 + 8));
        u_apb.read(REG_STATUS, status);
        u_apb.read(REG_STATUS, status);
        if (status[3] !== 1'b0) fail($sformatf("FLASH_READY set during flash reset (STATUS %h)", status));
        if (flash_rst_n !== 1'b0) fail("hits did not finish during the flash reset");
        #(200.3);
        flash_rst_n = 1'b1;
        release_time = $realtime;
        // a miss in the first core cycle after the release
        port_read(1, 32'h0560_0018);
        $display("flash_reset: miss after release served %0.1f ns later", $realtime - release_time);
        core_cycles(1500);
        set_stop(1'b1);
      end
    join
    wait_status(32'h8, 32'h8);
    flash_quiet();
    link_abort_ok = 1'b0;
    expect_registers(cfg, 4'hF);
    set_stop(1'b0);
    fork
      port_random(0, 30, 32'h0520_0000, 64, 10);
      port_random(3, 30, 32'h0570_0000, 256, 10);
    join
    check_counters(0, 0);
  endtask

  task automatic test_apb_reset();
    flash_cfg_t cfg;
    logic [31:0] data;
    cfg = '{opcode: 32'h3C4B_5A69, dummy: 5'd17, addr4: 1'b1, mode_en: 1'b0, mode_byte: 8'h00};
    apply(cfg, 4'h5);
    u_apb.write(REG_INT_ENABLE, 32'h3);
    u_apb.check(REG_INT_ENABLE, 32'h3);
    set_stop(1'b0);
    fork
      port_code(0, 100000, 32'h1620_0000, 256, 10);
      port_code(1, 100000, 32'h1630_0000, 256, 10);
      port_random(2, 100000, 32'h0640_0000, 512, 10);
      port_random(3, 100000, 32'h0650_0000, 512, 10);
      begin
        u_apb.idle(150 + $urandom % 50);
        #(1.7);
        apb_rst_n = 1'b0;
        u_apb.idle(12);
        #(2.9);
        apb_rst_n = 1'b1;
        // first access once the synchronizer has released the domain
        @(posedge apb_clk);
        u_apb.check(REG_ID, ID_VALUE);
        check_defaults();
        // the shadows keep the applied configuration until the next APPLY
        core_cycles(3000);
        u_apb.check(REG_STATUS, 32'hC, 32'hF);
        cfg_prev = cfg_cur;
        cfg_cur = CFG_RESET;
        cfg_prev_ok = 1'b1;
        u_apb.write(REG_CTRL, 32'h1);
        wait_status(32'h1, 32'h0);
        cfg_prev_ok = 1'b0;
        core_cycles(2500);
        set_stop(1'b1);
      end
    join

    // a read whose setup cycle ends at the second edge after the pin rises is still in
    // the reset, so it is refused with PSLVERR and returns 0
    u_apb.idle(4);
    #(1.3);
    apb_rst_n = 1'b0;
    u_apb.idle(4);
    #(2.9);
    apb_rst_n = 1'b1;
    u_apb.read(REG_ID, data, 1'b1);
    if (data !== 32'h0) fail($sformatf("read with its setup cycle in the reset returned %h", data));
    else pass_check();
    u_apb.check(REG_ID, ID_VALUE);
    check_defaults();
    check_counters(0, 0);
  endtask

  task automatic test_checks();
    int count;
    int count2;
    logic [31:0] data;
    apply(CFG_RESET, 4'h0);
    u_apb.write(REG_INT_ENABLE, 32'h1);

    // parity failure on one line
    u_apb.write(REG_ERR_INJECT, 32'h2);
    u_apb.check(REG_ERR_INJECT, 32'h2);
    port_burst(0, 32'h0710_0000, INCR4);
    // the refetch takes longer than the count needs to cross, with no apb access meanwhile
    if (irq !== 1'b1) fail("irq low when the read that failed its parity check finished");
    else pass_check();
    wait_status_reg(REG_ERR_INJECT, 32'h0);
    read_counter(REG_PARITY_ERRORS, count);
    if (count < 1) fail($sformatf("parity injection counted %0d failures", count));
    u_apb.check(REG_TAG_ERRORS, 32'h0);
    u_apb.check(REG_INT_STATUS, 32'h1);
    if (irq !== 1'b1) fail("irq low with CHECK_FAIL pending and enabled");
    // the refetched line is clean
    port_read(1, 32'h0710_0010);
    port_read(2, 32'h0710_0018);
    u_apb.check(REG_PARITY_ERRORS, count);
    u_apb.write(REG_INT_STATUS, 32'h1);
    u_apb.check(REG_INT_STATUS, 32'h0);
    u_apb.idle(2);
    if (irq !== 1'b0) fail("irq still high after INT_STATUS was cleared");
    u_apb.write(REG_PARITY_ERRORS, 32'h0);
    u_apb.check(REG_PARITY_ERRORS, 32'h0);

    // tag failure on one line
    u_apb.write(REG_ERR_INJECT, 32'h1);
    port_burst(0, 32'h0720_0040, WRAP4);
    if (irq !== 1'b1) fail("irq low when the read that failed its tag check finished");
    else pass_check();
    wait_status_reg(REG_ERR_INJECT, 32'h0);
    read_counter(REG_TAG_ERRORS, count);
    if (count < 1) fail($sformatf("tag injection counted %0d failures", count));
    u_apb.check(REG_PARITY_ERRORS, 32'h0);
    u_apb.check(REG_INT_STATUS, 32'h1);
    port_read(1, 32'h0720_0048);
    port_read(3, 32'h0720_0050);
    u_apb.check(REG_TAG_ERRORS, count);
    u_apb.write(REG_TAG_ERRORS, 32'hFFFF_FFFF);
    u_apb.check(REG_TAG_ERRORS, 32'h0);
    u_apb.write(REG_INT_STATUS, 32'h1);

    // two ports on the same corrupted line, two core cycles apart
    for (int kind = 0; kind < 2; kind++) begin
      logic [11:0] counter;
      logic [31:0] line;
      counter = kind == 0 ? REG_PARITY_ERRORS : REG_TAG_ERRORS;
      line = 32'h0730_0000 + 32'(kind * 32'h100);
      u_apb.write(REG_ERR_INJECT, kind == 0 ? 32'h2 : 32'h1);
      fork
        port_read(0, line);
        begin
          core_cycles(2);
          port_read(1, line + 8);
        end
      join
      wait_status_reg(REG_ERR_INJECT, 32'h0);
      u_apb.idle(8);
      read_counter(counter, count);
      if (count < 2)
        fail($sformatf("%s: two ports on one corrupted line counted %0d failures",
                       kind == 0 ? "parity" : "tag", count));
      u_apb.write(counter, 32'h0);
    end

    // both injections at once, then a sweep that must find nothing
    u_apb.write(REG_ERR_INJECT, 32'h3);
    port_burst(2, 32'h0740_0000, INCR8);
    wait_status_reg(REG_ERR_INJECT, 32'h0);
    read_counter(REG_TAG_ERRORS, count);
    read_counter(REG_PARITY_ERRORS, count2);
    if (count + count2 < 1) fail("double injection counted no failure");
    u_apb.write(REG_TAG_ERRORS, 32'h0);
    u_apb.write(REG_PARITY_ERRORS, 32'h0);
    u_apb.write(REG_INT_STATUS, 32'h3);
    fork
      port_random(0, 40, 32'h0710_0000, 16, 10);
      port_random(1, 40, 32'h0720_0000, 16, 10);
      port_random(2, 40, 32'h0730_0000, 16, 10);
      port_random(3, 40, 32'h0740_0000, 16, 10);
    join
    check_counters(0, 0);
    u_apb.check(REG_INT_STATUS, 32'h0);
  endtask

  task automatic wait_status_reg(logic [11:0] addr, logic [31:0] value);
    logic [31:0] data;
    int polls;
    polls = 0;
    forever begin
      u_apb.read(addr, data);
      if (data == value) break;
      polls++;
      if (polls > 500) begin
        fail($sformatf("register %h stayed %h waiting for %h", addr, data, value));
        break;
      end
    end
  endtask

  task automatic test_invalidate();
    logic [31:0] status;
    u_apb.write(REG_INT_ENABLE, 32'h2);
    for (int iter = 0; iter < 3; iter++) begin
      logic [31:0] region;
      logic [31:0] stream;
      logic [31:0] stream_end;
      region = 32'h0810_0000 + 32'(iter * 32'h1_0000);
      stream = 32'h0820_0000 + 32'(iter * 32'h1_0000);
      stream_end = stream;
      read_lines(0, region, 32);
      set_stop(1'b0);
      fork
        begin
          while (!u_dma.stop) begin
            port_burst(3, stream_end, INCR16, 16);
            stream_end = stream_end + 128;
          end
        end
        port_random(1, 100000, region, 32, 10);
        begin
          core_cycles(600 + iter * 337 + $urandom % 200);
          fork
            port_burst(2, 32'h0830_0000 + 32'(iter * 32'h1_0000 + 24), WRAP4);
          join_none
          core_cycles(20 + $urandom % 40);
          // the flash is reprogrammed, then the cache invalidated
          gen_old = gen_new;
          old_ok = 1'b1;
          gen_new = gen_new + 1;
          flash_gen = gen_new;
          u_apb.write(REG_CTRL, 32'h2);
          u_apb.read(REG_STATUS, status);
          if (status[1] !== 1'b1)
            fail($sformatf("INVALIDATE_BUSY clear right after the INVALIDATE write (STATUS %h)", status));
          wait_status(32'h2, 32'h0);
          old_ok = 1'b0;
          u_apb.check(REG_INT_STATUS, 32'h2, 32'h2);
          if (irq !== 1'b1) fail("irq low with INVALIDATE_DONE pending and enabled");
          u_apb.write(REG_INT_STATUS, 32'h2);
          u_apb.check(REG_INT_STATUS, 32'h0, 32'h2);
          core_cycles(300);
          set_stop(1'b1);
        end
      join
      wait (!u_d.cmd_busy);
      // everything read now must be the new contents
      fork
        read_lines(0, region, 32);
        read_lines(1, stream, (stream_end - stream) / 32 + 4);
        port_burst(2, 32'h0830_0000 + 32'(iter * 32'h1_0000), INCR4);
      join
    end

    // a continuous read runs while a demand miss and an INVALIDATE reach the core within
    // one flash cycle of each other, at six offsets
    for (int n = 0; n < 6; n++) begin
      logic [31:0] stream;
      logic [31:0] far;
      stream = 32'h0880_0000 + 32'(n * 32'h1000);
      far = 32'h0890_0000 + 32'(n * 32'h1000 + 8);
      line_read(0, stream);
      line_read(0, stream + 32);
      port_read(0, stream + 64);
      for (int k = 0; !(phy_cs_n === 1'b0 && !u_flash.wrap && u_flash.state != u_flash.S_IDLE); k++) begin
        @(posedge flash_clk);
        if (k > 200) begin
          fail("no continuous read followed the third read of a stream");
          break;
        end
      end
      gen_old = gen_new;
      old_ok = 1'b1;
      gen_new = gen_new + 1;
      flash_gen = gen_new;
      fork
        u_apb.write(REG_CTRL, 32'h2);
        begin
          wait (apb_psel && apb_penable && apb_pwrite);
          @(posedge apb_clk);
          core_cycles(n);
          port_read(2, far);
        end
      join
      wait_status(32'h2, 32'h0);
      old_ok = 1'b0;
      u_apb.write(REG_INT_STATUS, 32'h2);
      // the stream and the missed line now read the new contents
      for (int k = 0; k < 6; k++) port_read(1, stream + 32'(k * 32 + 8));
      port_read(3, far);
    end
    ring_after_invalidate();
    check_counters(0, 0);
  endtask

  // The invalidate starts with a cancel, which holds every tracker that has probes out,
  // so with no port reading nothing is prefetched and chip select stays high. Eight
  // trackers of i0, i1 and d and one dma tracker are trained first, and the dma
  // tracker's next line is the one that the last lookup before the invalidate read. A
  // read of that line on the dma port lets its tracker probe again.
  task automatic ring_after_invalidate();
    logic [31:0] region;
    logic [31:0] last;
    int unsigned since;
    int unsigned fetched;
    int          waited;
    region = 32'h08a0_0000;
    for (int p = 0; p < 3; p++)
      for (int s = 0; s < 3; s++)
        for (int k = 0; k < 3; k++) line_read(p, region + 32'(p * 32'h4000 + s * 32'h1000 + k * 32));
    // every dma tracker restarts, then one learns a stream
    for (int s = 0; s < 3; s++) line_read(3, region + 32'h0000_c000 + 32'(s * 32'h1000));
    for (int k = 0; k < 3; k++) line_read(3, region + 32'h0000_f000 + 32'(k * 32));
    last = region + 32'h0000_f000 + 32'(3 * 32);
    line_read(0, last);
    flash_quiet();

    // no probe and no held read after the invalidate
    since = u_flash.lines;
    u_apb.write(REG_CTRL, 32'h2);
    wait_status(32'h2, 32'h0);
    for (waited = 0; waited < 400 && u_flash.quiet < 64; waited++) @(posedge flash_clk);
    if (u_flash.quiet < 64)
      fail($sformatf("flash still selected %0d flash cycles after an invalidate with no port reading (cs_n %b sck_en %b)",
                     waited, phy_cs_n, phy_sck_en));
    else
      pass_check();
    flash_quiet(400);
    $display("invalidate: %0d lines prefetched after the invalidate with no port reading", u_flash.lines - since);
    if (u_flash.lines - since != 0)
      fail($sformatf("%0d lines prefetched after an invalidate with no port reading, expected none",
                     u_flash.lines - since));
    else
      pass_check();

    // the dma port reads its stream again
    fetched = u_flash.conts_of(int'(last[27:5]) + 1);
    line_read(3, last);
    flash_quiet();
    if (u_flash.conts_of(int'(last[27:5]) + 1) == fetched)
      fail($sformatf("line %h not prefetched after the dma port read %h of its stream again",
                     last + 32, last));
    else
      pass_check();

    // leave the ring empty
    u_apb.write(REG_CTRL, 32'h2);
    wait_status(32'h2, 32'h0);
    u_apb.write(REG_INT_STATUS, 32'h2);
    flash_quiet();
  endtask

  task automatic test_cancel();
    int delays [9] = '{1, 2, 3, 5, 8, 13, 21, 34, 40};
    // two demand misses while a demand burst runs
    for (int n = 0; n < 9; n++) begin
      logic [31:0] x;
      logic [31:0] y;
      x = 32'h0910_0000 + 32'(n * 32'h400);
      y = 32'h0920_0000 + 32'(n * 32'h400 + 8 * (n % 4));
      fork
        port_burst(0, x + 8, WRAP4);
        begin
          core_cycles(delays[n]);
          port_read(2, y);
        end
        begin
          core_cycles(delays[n] / 2);
          port_burst(3, 32'h0930_0000 + 32'(n * 32'h800), INCR16, 16);
        end
      join
    end

    // a branch away from a running stream, then many lines of other streams
    for (int n = 0; n < 3; n++) begin
      logic [31:0] from;
      logic [31:0] to;
      from = 32'h0940_0000 + 32'(n * 32'h1000);
      to = 32'h0950_0000 + 32'(n * 32'h1000);
      for (int k = 0; k < 10; k++) port_burst(0, from + 32'(k * 32), INCR4);
      fork
        for (int k = 0; k < 20; k++) port_burst(0, to + 32'(k * 32), INCR4);
        for (int k = 0; k < 20; k++) port_burst(1, to + 32'h800 + 32'(k * 32), INCR4);
        for (int k = 0; k < 12; k++) port_burst(3, to + 32'h4000 + 32'(k * 128), INCR16, 16);
      join
    end

    // a port waits on a speculative line when a demand miss cancels it
    for (int n = 0; n < 8; n++) begin
      logic [31:0] stream;
      stream = 32'h0960_0000 + 32'(n * 32'h1000);
      for (int k = 0; k < 6; k++) port_burst(0, stream + 32'(k * 32), INCR4);
      fork
        port_read(0, stream + 32'(7 * 32));
        begin
          core_cycles(n * 5);
          port_read(2, 32'h0970_0000 + 32'(n * 32'h1000 + 16));
        end
      join
    end
    check_counters(0, 0);
  endtask

  task automatic test_contention();
    logic [31:0] code [$];
    logic [31:0] base;
    int          lines;
    int          twice;
    apply(CFG_RESET, 4'h0);

    // replacement order in one set, on a cache still empty
    test_replacement(0, 32'h0b40_1400);
    test_replacement(2, 32'h0b50_1420);

    // both instruction ports run the same code one cycle apart
    base = 32'h0a10_0000;
    for (int k = 0; k < 48; k++) code.push_back(base + 32'(k * 32));
    for (int k = 0; k < 24; k++) code.push_back(base + 32'(($urandom % 64) * 32));
    for (int k = 0; k < 48; k++) code.push_back(base + 32'h1000 + 32'(k * 32));
    flash_quiet();
    u_flash.clear_counts();
    for (int lead = 0; lead < 2; lead++) begin
      fork
        foreach (code[k]) port_burst(lead, code[k] + (lead == 0 ? 8 : 0), INCR4);
        begin
          core_cycles(1);
          foreach (code[k]) port_burst(1 - lead, code[k] + (lead == 0 ? 8 : 0), INCR4);
        end
      join
    end
    twice = 0;
    lines = 0;
    foreach (u_flash.command_count[line]) begin
      lines++;
      if (u_flash.command_count[line] > 1) begin
        twice++;
        if (twice <= 4)
          fail($sformatf("line %h fetched %0d times", line << 5, u_flash.command_count[line]));
      end
    end
    $display("contention: %0d lines fetched, %0d of them more than once", lines, twice);

    // evict and refill the same set over and over
    base = 32'h0a40_0060;
    for (int round = 0; round < 10; round++) begin
      for (int k = 0; k < 6; k++) port_read(0, base + 32'(k * 32'h2000 + 8 * ((round + k) % 4)));
    end
    fork
      for (int round = 0; round < 6; round++)
        for (int k = 0; k < 5; k++) port_burst(0, base + 32'(k * 32'h2000), WRAP4);
      for (int round = 0; round < 6; round++)
        for (int k = 0; k < 5; k++) port_burst(2, base + 32'h4000_0000 + 32'((4 - k) * 32'h2000 + 16), WRAP4);
    join
    check_counters(0, 0);
  endtask

  task automatic test_config();
    flash_cfg_t cfg;

    // a held read stopped on a full ring, and an APPLY meanwhile
    test_ring_stop();

    // a wrap read followed by a continuous read of the next line
    for (int n = 0; n < 4; n++) begin
      logic [31:0] addr;
      addr = 32'h0bd0_0000 + 32'(n * 32'h1000);
      for (int k = 0; k < 10; k++) port_read(0, addr + 32'(k * 32 + 8 * (k % 4)));
    end
    $display("config: %0d continuous reads of the line after a wrap read", u_flash.wrap_then_cont);
    if (u_flash.wrap_then_cont == 0)
      fail("no wrap read was followed by a continuous read of the next line");

    // three-byte address, mode byte, long dummy phase
    cfg = '{opcode: 32'h9C63_27D8, dummy: 5'd13, addr4: 1'b0, mode_en: 1'b1, mode_byte: 8'hA5};
    apply(cfg, 4'hF);
    for (int n = 0; n < 3; n++) port_burst(0, 32'h00a0_0000 + 32'(n * 128), INCR16, 16);
    fork
      port_code(0, 30, 32'h00a1_0000, 128, 10);
      port_random(2, 30, 32'h00b0_0000, 256, 10);
    join

    // configurations applied while a stream runs
    set_stop(1'b0);
    fork
      begin
        logic [31:0] addr;
        addr = 32'h00d0_0000;
        while (!u_dma.stop) begin
          port_burst(3, addr, INCR16, 16);
          addr = addr + 128;
        end
      end
      begin
        core_cycles(800);
        apply('{opcode: 32'h5A4B_3C2D, dummy: 5'd0, addr4: 1'b1, mode_en: 1'b0, mode_byte: 8'h00}, 4'hF);
        port_random(2, 20, 32'h00c0_0000, 512, 10);
        apply('{opcode: 32'h7E81_6699, dummy: 5'd31, addr4: 1'b1, mode_en: 1'b1, mode_byte: 8'h0F}, 4'hF);
        port_random(2, 20, 32'h00c1_0000, 512, 10);
        apply('{opcode: 32'h1234_5678, dummy: 5'd4, addr4: 1'b0, mode_en: 1'b0, mode_byte: 8'h00}, 4'hF);
        port_random(2, 20, 32'h00c2_0000, 512, 10);
        set_stop(1'b1);
      end
    join

    // writes while APPLY_BUSY is 1 wait for a later APPLY
    cfg = '{opcode: 32'hC3A5_5A3C, dummy: 5'd6, addr4: 1'b1, mode_en: 1'b1, mode_byte: 8'h69};
    u_apb.write(REG_OPCODE, cfg.opcode);
    u_apb.write(REG_TIMING, timing_word(cfg));
    cfg_prev = cfg_cur;
    cfg_cur = cfg;
    cfg_prev_ok = 1'b1;
    u_apb.write(REG_CTRL, 32'h1);
    u_apb.write(REG_PREFETCH, 32'h0);
    u_apb.write(REG_OPCODE, 32'h0F1E_2D3C);
    u_apb.write(REG_TIMING, timing_word(CFG_RESET));
    wait_status(32'h1, 32'h0);
    cfg_prev_ok = 1'b0;
    u_apb.check(REG_OPCODE, 32'h0F1E_2D3C);
    port_random(2, 20, 32'h00c3_0000, 512, 10);
    apply(cfg, 4'hF);
    check_counters(0, 0);
  endtask

  task automatic test_errors();
    logic [31:0] data;
    logic [11:0] bad [5] = '{12'h02C, 12'h030, 12'h100, 12'h800, 12'hFFC};

    // ahb errors on every port
    for (int p = 0; p < 4; p++) begin
      port_error(p, 32'h0c00_0000 + 32'(p * 32'h100), 3'd2);
      port_error(p, 32'h0c00_0000 + 32'(p * 32'h100), 3'(4 + p));
      port_read(p, 32'h0c00_0008 + 32'(p * 32'h100));
    end

    // apb slave errors
    foreach (bad[k]) begin
      u_apb.read(bad[k], data, 1'b1);
      u_apb.write(bad[k], 32'h1234_5678, 4'hF, 1'b1);
    end
    u_apb.write(REG_ID, 32'h0, 4'hF, 1'b1);
    u_apb.check(REG_ID, ID_VALUE);
    u_apb.write(REG_STATUS, 32'hF, 4'hF, 1'b1);
    u_apb.write(REG_TAG_ERRORS, 32'h0);
    u_apb.write(REG_PARITY_ERRORS, 32'h0);

    // reserved bits, ignored address bits, data of a refused read
    u_apb.read(12'h030, data, 1'b1);
    if (data !== 32'h0) fail($sformatf("refused read returned %h", data));
    u_apb.check(12'h001, ID_VALUE);
    u_apb.check(12'h00F, OPCODE_RESET);
    u_apb.write(REG_TIMING, 32'hFFFF_FFFF);
    // CS_HIGH now holds bits 27:24, and bits 31:28 still read 0
    u_apb.check(REG_TIMING, 32'h0FFF_111F);
    u_apb.write(REG_PREFETCH, 32'hFFFF_FFFF);
    u_apb.check(REG_PREFETCH, 32'h0000_000F);
    u_apb.write(REG_INT_ENABLE, 32'hFFFF_FFFF);
    u_apb.check(REG_INT_ENABLE, 32'h0000_0003);
    u_apb.write(REG_INT_ENABLE, 32'h0);
    u_apb.write(REG_TIMING, TIMING_RESET);

    // byte strobes on writable registers
    u_apb.write(REG_OPCODE, 32'h1122_3344, 4'b0101);
    u_apb.check(REG_OPCODE, 32'hF322_1144);
    u_apb.write(REG_OPCODE, OPCODE_RESET);
    u_apb.write(REG_TIMING, 32'h00AB_1010, 4'b0100);
    // CS_HIGH keeps its reset value 4 through a byte 2 write
    u_apb.check(REG_TIMING, 32'h04AB_0108);
    u_apb.write(REG_TIMING, TIMING_RESET);
    u_apb.write(REG_INT_ENABLE, 32'h3, 4'b1110);
    u_apb.check(REG_INT_ENABLE, 32'h0);
    u_apb.check(REG_CTRL, 32'h0);

    // random mixed traffic with errors on every port and apb reads alongside
    set_stop(1'b0);
    apb_stop = 1'b0;
    fork
      port_random(0, 150, 32'h1c10_0000, 128, 15, 8);
      port_random(1, 150, 32'h2c10_0000, 128, 15, 8);
      port_random(2, 150, 32'h0c20_0000, 512, 15, 8);
      port_random(3, 150, 32'h0c30_0000, 512, 15, 8);
      begin
        for (int n = 0; n < 60; n++) begin
          u_apb.read(bad[n % 5], data, 1'b1);
          u_apb.check(REG_OPCODE, OPCODE_RESET);
          u_apb.check(REG_ID, ID_VALUE);
        end
      end
    join
    check_counters(0, 0);
  endtask

  // Full load: both instruction ports loop over code that the warm-up made resident,
  // while the data and dma ports read alternate lines of one ascending region. The data
  // port's INCR bursts also fetch the line after each, which the dma port reads, so one
  // tracker sees every line and queues continuous reads in order, and chip select stays
  // low. Two trackers at a stride of two would probe in the order of their ports'
  // priority, out of line order, and end the held read at every swap.
  localparam int CODE_LINES = 32;
  localparam logic [31:0] CODE_BASE [2] = '{32'h0e10_0000, 32'h0e10_0800};
  localparam logic [31:0] STREAM_BASE = 32'h0e40_0000;
  localparam logic [31:0] BRANCH_TARGET = 32'h0e20_0000;

  int unsigned fullload_cycles = 10000;  // length of the steady phase in core cycles
  bit          fullload_steady = 1'b0;
  int unsigned steady_cs_high = 0;
  int unsigned steady_sck_stop = 0;
  int unsigned steady_gaps [4] = '{0, 0, 0, 0};

  always @(posedge flash_clk) begin
    if (fullload_steady) begin
      if (phy_cs_n !== 1'b0) steady_cs_high++;
      else if (phy_sck_en !== 1'b1) steady_sck_stop++;
    end
  end

  // every port presents an address phase in every cycle of the steady phase
  always @(posedge core_clk) begin
    if (fullload_steady)
      for (int p = 0; p < 4; p++)
        if (hsel[p] !== 1'b1 || htrans[p][1] !== 1'b1) steady_gaps[p]++;
  end

  // lines the instruction ports read, with the target of the bad-input branch
  function automatic bit in_code(int line);
    for (int p = 0; p < 2; p++)
      if (line >= int'(CODE_BASE[p][27:5]) && line <= int'(CODE_BASE[p][27:5]) + CODE_LINES) return 1'b1;
    return line >= int'(BRANCH_TARGET[27:5]) && line <= int'(BRANCH_TARGET[27:5]) + 4;
  endfunction

  task automatic wind_down(bit value);
    u_i0.wind_down = value;
    u_i1.wind_down = value;
    u_d.wind_down = value;
    u_dma.wind_down = value;
  endtask

  task automatic fullload_steady_phase();
    int unsigned held;
    int unsigned lines_from, lines_to;
    int unsigned cycle_from, cycle_to;
    int unsigned commands_from, wraps_from;
    int unsigned beats_from [2];
    int unsigned beats [2];
    int unsigned wait_max [2];
    int          misses;
    real         per_line;

    // steady once chip select has been held over eight more lines
    held = u_flash.held_lines;
    for (int n = 0; u_flash.held_lines < held + 8; n++) begin
      @(posedge flash_clk);
      if (n > 20000) begin
        fail("full load: the flash never streamed held continuous reads");
        wind_down(1'b1);
        return;
      end
    end

    @(posedge core_clk);
    u_flash.clear_counts();
    lines_from = u_flash.lines;
    cycle_from = u_flash.line_cycle;
    commands_from = u_flash.commands;
    wraps_from = u_flash.wrap_commands;
    beats_from[0] = u_i0.reads_done;
    beats_from[1] = u_i1.reads_done;
    u_i0.max_wait = 0;
    u_i1.max_wait = 0;
    fullload_steady = 1'b1;
    $display("FIGURE fullload_from_ns %0.1f", $realtime);
    repeat (fullload_cycles) @(posedge core_clk);
    fullload_steady = 1'b0;
    $display("FIGURE fullload_to_ns %0.1f", $realtime);
    lines_to = u_flash.lines;
    cycle_to = u_flash.line_cycle;
    beats[0] = u_i0.reads_done - beats_from[0];
    beats[1] = u_i1.reads_done - beats_from[1];
    wait_max[0] = u_i0.max_wait;
    wait_max[1] = u_i1.max_wait;
    wind_down(1'b1);

    // line rate of the flash between the first and the last line of the phase
    per_line = lines_to > lines_from ? real'(cycle_to - cycle_from) / real'(lines_to - lines_from) : 0.0;
    $display("FIGURE fullload_flash_cycles_per_line %0.2f", per_line);
    $display("fullload: %0d lines in %0d flash cycles over %0d core cycles, %0d new commands (%0d wrap), chip select high %0d cycles, clock stopped %0d cycles",
             lines_to - lines_from, cycle_to - cycle_from, fullload_cycles, u_flash.commands - commands_from,
             u_flash.wrap_commands - wraps_from, steady_cs_high, steady_sck_stop);
    $display("fullload: i0 %0.3f and i1 %0.3f beats per cycle, longest wait %0d and %0d cycles",
             real'(beats[0]) / real'(fullload_cycles), real'(beats[1]) / real'(fullload_cycles), wait_max[0], wait_max[1]);
    if (lines_to - lines_from < 2 || per_line < 15.5 || per_line > 16.5)
      fail($sformatf("full load: %0.2f flash cycles per line, expected 16 within 3%%", per_line));
    else
      pass_check();

    // a miss of an instruction port needs a flash command for its line
    misses = 0;
    foreach (u_flash.command_count[line]) if (in_code(line)) misses += u_flash.command_count[line];
    if (misses != 0 || wait_max[0] > 24 || wait_max[1] > 24)
      fail($sformatf("full load: instruction ports missed, %0d flash commands for code lines, waits up to %0d and %0d cycles",
                     misses, wait_max[0], wait_max[1]));
    else
      pass_check();

    for (int p = 0; p < 4; p++)
      if (steady_gaps[p] != 0)
        fail($sformatf("full load: port %s idle in %0d cycles of the steady phase", port_name(p), steady_gaps[p]));
  endtask

  function automatic int unsigned commands_of(logic [31:0] addr);
    return u_flash.command_count.exists(int'(addr[27:5])) ? u_flash.command_count[int'(addr[27:5])] : 0;
  endfunction

  task automatic invalidate_all();
    u_apb.write(REG_CTRL, 32'h2);
    wait_status(32'h2, 32'h0);
    u_apb.write(REG_INT_STATUS, 32'h2);
  endtask

  // trackers of a port start again on lines far apart
  task automatic tracker_reset(int p, logic [31:0] far);
    for (int k = 0; k < 3; k++) line_read(p, far + 32'(k * 32'h8000));
  endtask

  // Two prefetched lines left unread, then a held continuous read over 32 lines. With
  // 14 slots free the flash clock must not stop.
  task automatic test_ring_free();
    logic [31:0] left;
    logic [31:0] stream;
    int unsigned held;
    apply(CFG_RESET, 4'h0);
    tracker_reset(0, 32'h0688_0000);
    invalidate_all();
    apply(CFG_RESET, 4'h1);
    left = 32'h0680_0000;
    stream = 32'h0681_0000;
    u_flash.clear_counts();
    for (int k = 0; k < 3; k++) line_read(0, left + 32'(k * 32));
    flash_quiet();
    if (u_flash.conts_of(int'(left[27:5]) + 3) != 1 || u_flash.conts_of(int'(left[27:5]) + 4) != 1)
      fail("ring_free: the stream did not leave two prefetched lines unread");

    held = u_flash.held_lines;
    hold_clear();
    hold_watch = 1'b1;
    for (int k = 0; k < 32; k++) port_burst(0, stream + 32'(k * 32), INCR4);
    flash_quiet(32);
    hold_watch = 1'b0;
    $display("ring_free: %0d lines held, %0d clock stops of more than two cycles, longest %0d, %0d stopped cycles",
             u_flash.held_lines - held, hold_stops, hold_longest, hold_stop_cycles);
    if (u_flash.held_lines - held < 16) fail($sformatf("ring_free: only %0d lines held", u_flash.held_lines - held));
    if (hold_stops != 0)
      fail($sformatf("ring_free: held read stopped its clock %0d times, up to %0d cycles, with two slots taken",
                     hold_stops, hold_longest));
    else
      pass_check();

    invalidate_all();
    apply(CFG_RESET, 4'hF);
  endtask

  // Streams on i0 and i1, each cut once by a miss of d, and every port idle after each
  // stream: the flash must be deselected and an APPLY must complete without a read.
  int unsigned ring_idle_rounds = 8;

  task automatic idle_apply(string what, output bit stuck);
    logic [31:0] status;
    int          waited;
    stuck = 1'b0;
    for (waited = 0; waited < 400 && u_flash.quiet < 64; waited++) @(posedge flash_clk);
    if (u_flash.quiet < 64) begin
      fail($sformatf("%s: flash still selected %0d flash cycles after the ports went idle (cs_n %b sck_en %b)",
                     what, waited, phy_cs_n, phy_sck_en));
      stuck = 1'b1;
    end else
      pass_check();
    u_apb.write(REG_CTRL, 32'h1);
    for (int polls = 0; polls < 100; polls++) begin
      u_apb.read(REG_STATUS, status);
      if (status[0] === 1'b0) break;
    end
    if (status[0] !== 1'b0) begin
      fail($sformatf("%s: APPLY_BUSY still 1 with every port idle (STATUS %h)", what, status));
      stuck = 1'b1;
    end else
      pass_check();
  endtask

  task automatic test_ring_idle();
    bit stuck;
    void'($value$plusargs("ring_idle_rounds=%d", ring_idle_rounds));
    apply(CFG_RESET, 4'h0);
    tracker_reset(0, 32'h0698_0000);
    tracker_reset(1, 32'h069c_0000);
    invalidate_all();
    apply(CFG_RESET, 4'h3);
    stuck = 1'b0;
    for (int round = 0; round < ring_idle_rounds && !stuck; round++) begin
      logic [31:0] region;
      logic [31:0] far;
      int          p;
      p = round % 2;
      region = 32'h0690_0000 + 32'(round * 32'h1000);
      far = 32'h06a0_0000 + 32'(round * 32'h1000 + 8 * (round % 4));
      for (int k = 0; k < 3; k++) port_burst(p, region + 32'(k * 32), INCR4);
      for (int n = 0; !(u_flash.state != u_flash.S_IDLE && !u_flash.wrap
                        && u_flash.start_addr[27:12] == region[27:12]); n++) begin
        @(posedge flash_clk);
        if (n > 400) begin
          fail("ring_idle: no continuous read followed the third read of a stream");
          break;
        end
      end
      port_read(2, far);
      for (int k = 3; k < 8; k++) port_burst(p, region + 32'(k * 32), INCR4);
      idle_apply($sformatf("ring_idle round %0d", round), stuck);
    end

    // the next invalidate ends a stopped read
    invalidate_all();
    wait_status(32'h1, 32'h0);
    apply(CFG_RESET, 4'hF);
  endtask

  // A miss of d cancels the speculative read of an i0 stream, then d misses ten times
  // in turn. The cancelled lines are not fetched again, and the misses follow each
  // other as fast as the same misses with no stream cancelled.
  function automatic int demand_gap();
    int gap;
    gap = 0;
    for (int k = 1; k < wrap_starts.size(); k++)
      if (wrap_starts[k] - wrap_starts[k - 1] > gap) gap = wrap_starts[k] - wrap_starts[k - 1];
    return gap;
  endfunction

  task automatic dependent_misses(logic [31:0] far, output int gap);
    wrap_starts.delete();
    wrap_watch = 1'b1;
    for (int k = 0; k <= 10; k++) port_read(2, far + 32'(k * 32'h1000 + 8 * (k % 4)));
    flash_quiet();
    wrap_watch = 1'b0;
    gap = demand_gap();
    if (wrap_starts.size() != 11)
      fail($sformatf("cancel_stale: %0d demand commands for 11 misses", wrap_starts.size()));
  endtask

  task automatic test_cancel_stale();
    logic [31:0] stream;
    int unsigned spec [2];
    int          alone;
    int          gap;
    apply(CFG_RESET, 4'h0);
    tracker_reset(0, 32'h06b4_0000);
    tracker_reset(2, 32'h06b6_0000);
    apply(CFG_RESET, 4'h1);
    dependent_misses(32'h06ba_0000, alone);

    stream = 32'h06b0_0000;
    u_flash.clear_counts();
    line_read(0, stream);
    line_read(0, stream + 32);
    port_read(0, stream + 64);
    for (int n = 0; !(u_flash.state == u_flash.S_DATA && !u_flash.wrap
                      && u_flash.start_addr[27:5] == stream[27:5] + 3); n++) begin
      @(posedge flash_clk);
      if (n > 400) begin
        fail("cancel_stale: no speculative read of the line after the stream");
        break;
      end
    end

    // the first miss cuts the speculative read, which is counted
    fork
      dependent_misses(32'h06b8_0000, gap);
      begin
        wait (wrap_starts.size() == 1);
        spec[0] = commands_of(stream + 96);
        spec[1] = commands_of(stream + 128);
      end
    join
    $display("cancel_stale: dependent misses at most %0d flash cycles apart after a cancel, %0d without",
             gap, alone);
    if (commands_of(stream + 96) != spec[0] || commands_of(stream + 128) != spec[1])
      fail($sformatf("cancel_stale: cancelled lines %h and %h started again %0d and %0d times while i0 was idle",
                     stream + 96, stream + 128, commands_of(stream + 96) - spec[0],
                     commands_of(stream + 128) - spec[1]));
    else
      pass_check();
    if (gap > alone + 2)
      fail($sformatf("cancel_stale: dependent misses started up to %0d flash cycles apart after a cancel, %0d without",
                     gap, alone));
    else
      pass_check();
    apply(CFG_RESET, 4'hF);
  endtask

  // Every port streams alone with bursts of each kind in turn, so that each of its three
  // trackers takes one stream. A tracker must keep ahead of the stream, so a line costs
  // less than the 31 flash cycles of a demand command.
  int unsigned burst_prefetch_lines = 32;

  task automatic test_burst_prefetch();
    logic [2:0] kinds [3] = '{INCR8, INCR16, WRAP8};
    void'($value$plusargs("burst_prefetch_lines=%d", burst_prefetch_lines));
    for (int p = 0; p < 4; p++) begin
      apply(CFG_RESET, 4'(1 << p));
      foreach (kinds[n]) begin
        ahb_item_t   items[$];
        logic [31:0] base;
        int          lines;
        int          span;
        real         per_line;
        int unsigned spans;
        base = 32'h06c0_0000 + 32'((p * 3 + n) * 32'h4_0000);
        lines = burst_beats(kinds[n], 0) / 4;
        spans = burst_prefetch_lines / lines;
        tracker_reset(p, base + 32'h2_0000);
        invalidate_all();
        for (int k = 0; k < spans; k++) u_d.add_burst(items, base + 32'(k * lines * 32), kinds[n], 0, 0);
        case (p)
          0: begin u_i0.run(items); span = u_i0.done_cycle[$] - u_i0.accept_cycle[0]; end
          1: begin u_i1.run(items); span = u_i1.done_cycle[$] - u_i1.accept_cycle[0]; end
          2: begin u_d.run(items); span = u_d.done_cycle[$] - u_d.accept_cycle[0]; end
          default: begin u_dma.run(items); span = u_dma.done_cycle[$] - u_dma.accept_cycle[0]; end
        endcase
        per_line = real'(span) * period_ns / 5.0 / real'(spans * lines);
        $display("burst_prefetch: port %0d %s bursts over %0d lines, %0.1f flash cycles per line",
                 p, burst_name(kinds[n]), spans * lines, per_line);
        if (per_line > 24.0)
          fail($sformatf("burst_prefetch: port %0d %s stream at %0.1f flash cycles per line",
                         p, burst_name(kinds[n]), per_line));
        else
          pass_check();
        flash_quiet();
      end
    end
    invalidate_all();
    apply(CFG_RESET, 4'hF);
  endtask

  // Bursts of bytes, halfwords and words, prefetch off: no line is fetched that the
  // burst never reaches, and a wrap over two held lines runs one beat per cycle.
  task automatic narrow_burst(logic [31:0] addr, logic [2:0] kind, logic [2:0] size,
                              bit cached = 1'b0);
    ahb_item_t   items[$];
    int          reached [int];
    string       what;
    int unsigned failed;
    u_d.add_sized_burst(items, addr, kind, size);
    foreach (items[k]) reached[int'(items[k].addr[27:5])] = 1;
    what = $sformatf("%s of %0d-byte beats from %h", burst_name(kind), 1 << size, addr);
    failed = failures;
    u_flash.clear_counts();
    u_d.run(items);
    repeat (24) @(posedge flash_clk);
    flash_quiet(24);
    foreach (u_flash.command_count[line])
      if (!reached.exists(line))
        fail($sformatf("narrow_bursts: %s fetched line %h, which it never reaches", what, line << 5));
    foreach (reached[line])
      if (commands_of(32'(line) << 5) != (cached ? 0 : 1))
        fail($sformatf("narrow_bursts: %s read line %h with %0d commands", what, line << 5,
                       commands_of(32'(line) << 5)));
    if (cached && u_d.late_waits != 0)
      fail($sformatf("narrow_bursts: %s had %0d wait states after its first beat", what, u_d.late_waits));
    if (failures == failed) pass_check();
  endtask

  task automatic test_narrow_bursts();
    logic [2:0] kinds [6] = '{INCR4, INCR8, INCR16, WRAP4, WRAP8, WRAP16};
    apply(CFG_RESET, 4'h0);
    flash_quiet();
    narrow_burst(32'h0246_62bb, INCR4, 3'd0);
    narrow_burst(32'h0f31_24e4, WRAP8, 3'd1);
    line_read(1, 32'h0df7_bc40);
    line_read(1, 32'h0df7_bc60);
    narrow_burst(32'h0df7_bc4c, WRAP16, 3'd2, 1'b1);

    for (int n = 0; n < 40; n++) begin
      logic [2:0]  size;
      logic [31:0] addr;
      size = 3'($urandom % 3);
      addr = 32'h06e0_0100 + 32'(n * 32'h1000) + 32'($urandom % 32'h180);
      narrow_burst(addr & ~((32'd1 << size) - 1), kinds[$urandom % 6], size);
    end
    apply(CFG_RESET, 4'hF);
  endtask

  // +fullload_prefetch and +fullload_branch are bad inputs that each check must fail on:
  // other tracker enables break the held read, and a branch to cold code makes i0 miss
  task automatic test_fullload();
    ahb_item_t   list [4][$];
    int          loops;
    int          lines;
    int          branch_loop;
    logic [3:0]  prefetch;
    prefetch = 4'b0100;
    branch_loop = -1;
    void'($value$plusargs("fullload_cycles=%d", fullload_cycles));
    void'($value$plusargs("fullload_prefetch=%d", prefetch));
    if ($test$plusargs("fullload_branch")) branch_loop = (1000 + int'(fullload_cycles) / 2) / 140;

    // Probes of the instruction ports come first and would take every probe slot, so
    // only the data port's trackers are enabled. The code loops and the line after each
    // are made resident.
    apply(CFG_RESET, prefetch);
    fork
      for (int k = 0; k <= CODE_LINES; k++) port_burst(0, CODE_BASE[0] + 32'(k * 32), INCR4);
      for (int k = 0; k <= CODE_LINES; k++) port_burst(1, CODE_BASE[1] + 32'(k * 32), INCR4);
    join
    flash_quiet();

    // INCR bursts of 16 beats fetch the line after their last beat, so one runs into the next
    loops = (int'(fullload_cycles) + 8000) / (CODE_LINES * 4) + 1;
    for (int p = 0; p < 2; p++)
      for (int n = 0; n < loops; n++) begin
        if (p == 0 && n == branch_loop) u_i0.add_burst(list[p], BRANCH_TARGET, INCR, 16, 0);
        for (int b = 0; b < CODE_LINES / 4; b++)
          u_i0.add_burst(list[p], CODE_BASE[p] + 32'(b * 128), INCR, 16, 0);
      end
    lines = (int'(fullload_cycles) + 8000) / 64 + 16;
    for (int k = 0; k < lines; k += 2) begin
      u_d.add_burst(list[2], STREAM_BASE + 32'(k * 32), INCR, 4, 0);
      u_dma.add_burst(list[3], STREAM_BASE + 32'((k + 1) * 32), INCR4, 4, 0);
    end

    fork
      u_i0.run(list[0]);
      u_i1.run(list[1]);
      u_d.run(list[2]);
      u_dma.run(list[3]);
      fullload_steady_phase();
    join
    wind_down(1'b0);
    for (int p = 0; p < 4; p++)
      if (beats_done(p) >= list[p].size())
        fail($sformatf("full load: port %s ran out of bursts before the steady phase ended", port_name(p)));
    check_counters(0, 0);
  endtask

  // one miss on i0 with its address phase in core cycle `offset` after the core edge at
  // `from`, and with it a read on i1 when `also` is set
  int walk_cs_edge;
  int walk_first;

  task automatic timed_miss(logic [31:0] addr, realtime from, int offset, bit also = 1'b0,
                            logic [31:0] other = '0);
    @(posedge core_clk);
    core_cycles(offset - 2 - int'(($realtime - from) / period_ns));
    miss_taken = 1'b0;
    miss_cs_seen = 1'b0;
    miss_flash_edges = 0;
    miss_probe = 1'b1;
    fork
      port_read(0, addr);
      if (also) port_read(1, other);
    join
    miss_probe = 1'b0;
    if (int'((miss_taken_at - from) / period_ns) != offset)
      fail($sformatf("walk end: address phase in cycle %0d after the reference, meant %0d",
                     int'((miss_taken_at - from) / period_ns), offset));
    walk_cs_edge = miss_cs_seen ? int'(miss_cs_edge) : -1;
    walk_first = first_latency(0);
  endtask

  function automatic string reads_text(bit also);
    if (also) return "two reads";
    return "one read";
  endfunction

  // A flash reset pulse, then a core reset pulse whose fall sweeps the window 40 to 53 ns
  // after the flash release, in which the core can drop its link request for less than
  // one flash cycle while the flash shadow reloads. At every point the link must come up
  // once: STATUS reaches 0xC and stays there, and a miss is fetched. A point that does not
  // settle is recovered with a long reset of both domains, so the sweep goes on.
  task automatic link_pulses(real flash_phase, real gap, real width);
    @(posedge apb_clk);
    #(flash_phase);
    flash_rst_n = 1'b0;
    #(2.5);
    flash_rst_n = 1'b1;
    #(gap);
    core_rst_n = 1'b0;
    #(width);
    core_rst_n = 1'b1;
  endtask

  task automatic both_resets();
    core_rst_n = 1'b0;
    flash_rst_n = 1'b0;
    #(40.3);
    core_rst_n = 1'b1;
    flash_rst_n = 1'b1;
  endtask

  task automatic test_link_pulse();
    int unsigned points;
    int unsigned failed;
    apply(CFG_RESET, 4'h0);
    flash_quiet();
    points = 0;
    failed = 0;
    for (int step = 0; step < 7; step++) begin
      for (int slot = 0; slot < 27; slot++) begin
        real         width;
        real         gap;
        logic [31:0] status;
        logic [31:0] miss;
        bit          settled;
        bit          fetched;
        bit          stuck;
        width = 2.0 + 0.1 * step;
        gap = 40.0 + 0.5 * slot + 0.25 * (step % 2);
        miss = 32'h0d00_0000 + 32'(points * 32'h440) + 32'(8 * (points % 4));
        points++;
        link_pulses(1.3, gap, width);
        // STATUS follows its sources two to three APB cycles late
        u_apb.idle(4);

        // up once: 0xC after the walk and the reload, then at every read
        status = '0;
        for (int polls = 0; polls < 60 && status !== 32'hC; polls++) u_apb.read(REG_STATUS, status);
        settled = status === 32'hC;
        for (int polls = 0; polls < 8 && settled; polls++) begin
          u_apb.read(REG_STATUS, status);
          settled = status === 32'hC;
        end

        // and a miss is fetched, else a long reset of both domains brings the block back
        // and the waiting read ends with ERROR
        fetched = 1'b0;
        stuck = 1'b0;
        if (settled)
          fork
            begin
              port_read(2, miss);
              fetched = 1'b1;
            end
            begin
              for (int n = 0; n < 2000 && !fetched; n++) @(posedge core_clk);
              if (!fetched) begin
                stuck = 1'b1;
                both_resets();
              end
            end
          join
        if (settled && !stuck) begin
          pass_check();
          flash_quiet(16);
          expect_line("link_pulse: miss after the pulses", miss, 1, 0);
          continue;
        end

        failed++;
        if (failed <= 4)
          fail($sformatf("link_pulse: core pulse of %0.1f ns %0.2f ns after a flash pulse: %s",
                         width, gap, settled ? $sformatf("STATUS %h, miss at %h never fetched", status, miss)
                                             : $sformatf("STATUS %h, link never settled", status)));
        if (!settled) both_resets();
        wait_status(32'hF, 32'hC);
        flash_quiet(16);
      end
    end
    $display("link_pulse: %0d of %0d pulse pairs left the link down or unsettled", failed, points);
    if (failed > 4) fail($sformatf("link_pulse: %0d of %0d pulse pairs left the link down or unsettled", failed, points));
    check_counters(0, 0);
  endtask

  // A shadow that reloads after its own reset takes the configuration last applied, never
  // register values that no APPLY has taken, and an APPLY written during the reset still
  // takes effect. Prefetch is off for the flash cases, so every command is a demand.
  task automatic reload_misses(string what, logic [31:0] base);
    int unsigned since;
    logic [31:0] lines [24];
    foreach (lines[k]) lines[k] = base + 32'(k * 32'h440) + 32'(8 * (k % 4));
    u_flash.clear_counts();
    since = u_flash.commands;
    for (int round = 0; round < 6; round++)
      fork
        port_read(0, lines[4 * round]);
        port_read(1, lines[4 * round + 1]);
        port_read(2, lines[4 * round + 2]);
        port_read(3, lines[4 * round + 3]);
      join
    flash_quiet(16);
    foreach (lines[k]) expect_line(what, lines[k], 1, 0);
    if (u_flash.commands - since != 24)
      fail($sformatf("%s: %0d commands for 24 misses", what, u_flash.commands - since));
  endtask

  task automatic stream_lines(int p, logic [31:0] base, int reads, output int unsigned conts);
    int unsigned since;
    since = u_flash.cont_commands;
    for (int k = 0; k < reads; k++) line_read(p, base + 32'(k * 32));
    flash_quiet(16);
    conts = u_flash.cont_commands - since;
    drain_stream((p + 1) % 4, base, 1, reads);
  endtask

  task automatic core_pulse();
    @(posedge core_clk);
    #(0.37);
    core_rst_n = 1'b0;
    core_cycles(40);
    #(0.21);
    core_rst_n = 1'b1;
  endtask

  task automatic test_reload_applied();
    flash_cfg_t  c0;
    flash_cfg_t  c1;
    int unsigned conts;
    c0 = '{opcode: 32'h6B2D_7A3E, dummy: 5'd10, addr4: 1'b1, mode_en: 1'b1, mode_byte: 8'hA5};
    c1 = '{opcode: 32'h9C4E_1F52, dummy: 5'd6, addr4: 1'b0, mode_en: 1'b0, mode_byte: 8'h00};
    apply(c0, 4'h0);
    flash_quiet();

    // flash reset between the OPCODE and TIMING writes of c1
    u_apb.write(REG_OPCODE, c1.opcode);
    @(posedge flash_clk);
    #(1.3);
    flash_rst_n = 1'b0;
    #(20.0);
    flash_rst_n = 1'b1;
    u_apb.idle(4);
    wait_status(32'hF, 32'hC);
    reload_misses("reload_applied: flash reset after the OPCODE write", 32'h0c00_0000);
    u_apb.write(REG_TIMING, timing_word(c1));
    reload_misses("reload_applied: TIMING written, not applied", 32'h0c10_0000);
    // c1 has a 3-byte address, so its lines stay in the low 16 MB
    apply(c1, 4'h0);
    reload_misses("reload_applied: c1 applied", 32'h0020_0000);

    // APPLY of c0 written while the flash side is held in reset
    @(posedge flash_clk);
    #(1.3);
    flash_rst_n = 1'b0;
    u_apb.write(REG_OPCODE, c0.opcode);
    u_apb.write(REG_TIMING, timing_word(c0));
    cfg_prev = cfg_cur;
    cfg_cur = c0;
    u_apb.write(REG_CTRL, 32'h1);
    u_apb.idle(30);
    flash_rst_n = 1'b1;
    wait_status(32'hF, 32'hC);
    reload_misses("reload_applied: APPLY written during a flash reset", 32'h0c30_0000);

    // PREFETCH written without APPLY, then a core reset: the trackers stay off
    u_apb.write(REG_PREFETCH, 32'hF);
    core_pulse();
    u_apb.idle(4);
    wait_status(32'hF, 32'hC);
    stream_lines(0, 32'h0c40_0000, 6, conts);
    $display("reload_applied: %0d continuous commands for a stream after a core reset, PREFETCH written but not applied", conts);
    if (conts != 0)
      fail($sformatf("reload_applied: PREFETCH never applied, yet %0d continuous commands followed a core reset", conts));
    else
      pass_check();

    // APPLY of that PREFETCH written while the core is held in reset
    @(posedge core_clk);
    #(0.37);
    core_rst_n = 1'b0;
    u_apb.write(REG_CTRL, 32'h1);
    u_apb.idle(30);
    #(0.21);
    core_rst_n = 1'b1;
    u_apb.idle(4);
    wait_status(32'hF, 32'hC);
    stream_lines(0, 32'h0c50_0000, 6, conts);
    $display("reload_applied: %0d continuous commands for a stream after an APPLY written during a core reset", conts);
    if (conts == 0)
      fail("reload_applied: APPLY written during a core reset left the trackers off");
    else
      pass_check();
    apply(CFG_RESET, 4'hF);
    check_counters(0, 0);
  endtask

  // Every output changes only at an edge of its own clock. Each group is sampled just
  // after an edge and just before the next, and a change in between fails, while each
  // reset pin falls 0.2 ns before an edge.
  bit          pins_in_step = 1'b0;
  int unsigned core_pin_changes = 0;
  int unsigned flash_pin_changes = 0;
  int unsigned apb_pin_changes = 0;
  wire [7:0]   core_pins = {hreadyout[0], hreadyout[1], hreadyout[2], hreadyout[3],
                            hresp[0], hresp[1], hresp[2], hresp[3]};
  wire [2:0]   flash_pins = {phy_cs_n, phy_sck_en, phy_dq_oe};
  wire [34:0]  apb_pins = {apb_prdata, apb_pready, apb_pslverr, irq};

  always @(core_pins) core_pin_changes++;
  always @(flash_pins) flash_pin_changes++;
  always @(apb_pins) apb_pin_changes++;

  always @(posedge core_clk) begin
    int unsigned seen;
    logic [7:0]  after_edge;
    #(0.02);
    seen = core_pin_changes;
    after_edge = core_pins;
    #(period_ns - 0.04);
    if (pins_in_step && core_pin_changes != seen)
      fail($sformatf("reset_outputs: hreadyout and hresp of i0, i1, d, dma went from %b to %b between core edges, core_rst_n %b",
                     after_edge, core_pins, core_rst_n));
  end

  always @(posedge flash_clk) begin
    int unsigned seen;
    logic [2:0]  after_edge;
    #(0.02);
    seen = flash_pin_changes;
    after_edge = flash_pins;
    #(4.96);
    if (pins_in_step && flash_pin_changes != seen)
      fail($sformatf("reset_outputs: phy_cs_n, phy_sck_en, phy_dq_oe went from %b to %b between flash edges, flash_rst_n %b",
                     after_edge, flash_pins, flash_rst_n));
  end

  always @(posedge apb_clk) begin
    int unsigned seen;
    logic [34:0] after_edge;
    #(0.02);
    seen = apb_pin_changes;
    after_edge = apb_pins;
    #(9.96);
    if (pins_in_step && apb_pin_changes != seen)
      fail($sformatf("reset_outputs: prdata %h pready %b pslverr %b irq %b became %h %b %b %b between APB edges, apb_rst_n %b",
                     after_edge[34:3], after_edge[2], after_edge[1], after_edge[0],
                     apb_prdata, apb_pready, apb_pslverr, irq, apb_rst_n));
  end

  task automatic apb_reset_late(logic [11:0] addr, logic error, logic [31:0] value);
    logic [31:0] data;
    fork
      u_apb.read(addr, data, error);
      begin
        wait (apb_psel === 1'b1 && apb_penable === 1'b1);
        @(negedge apb_clk);
        #(5.0 - 0.2);
        apb_rst_n = 1'b0;
      end
    join
    if (data !== value) fail($sformatf("reset_outputs: read of %h returned %h in its access cycle", addr, data));
    u_apb.idle(4);
    #(2.9);
    apb_rst_n = 1'b1;
    u_apb.idle(4);
    check_defaults();
  endtask

  task automatic test_reset_outputs();
    apply(CFG_RESET, 4'h0);
    flash_quiet();
    pins_in_step = 1'b1;

    // core reset with every port idle
    @(posedge core_clk);
    #(period_ns - 0.2);
    core_rst_n = 1'b0;
    core_cycles(20);
    #(0.21);
    core_rst_n = 1'b1;
    u_apb.idle(4);
    wait_status(32'hF, 32'hC);

    // core reset in the second cycle of an ERROR response on port d
    fork
      port_error(2, 32'h0d80_0010, 3'd2);
      begin
        for (int n = 0; !(hreadyout[2] === 1'b0 && hresp[2] === 1'b1); n++) begin
          @(posedge core_clk);
          #(0.02);
          if (n > 200) begin
            fail("reset_outputs: no ERROR response on port d");
            break;
          end
        end
        @(posedge core_clk);
        #(period_ns - 0.2);
        core_rst_n = 1'b0;
      end
    join
    core_cycles(20);
    #(0.21);
    core_rst_n = 1'b1;
    u_apb.idle(4);
    wait_status(32'hF, 32'hC);

    // apb reset at the end of the access cycle of an ID read with irq set, then of a read
    // outside the map
    u_apb.write(REG_INT_ENABLE, 32'h2);
    u_apb.write(REG_CTRL, 32'h2);
    wait_status(32'h2, 32'h0);
    u_apb.idle(2);
    if (irq !== 1'b1) fail("reset_outputs: irq low with INVALIDATE_DONE pending and enabled");
    apb_reset_late(REG_ID, 1'b0, ID_VALUE);
    apb_reset_late(12'h100, 1'b1, 32'h0);

    // flash reset in the instruction cycle of a demand command
    fork
      port_read(0, 32'h0d90_0018);
      begin
        for (int n = 0; !(phy_cs_n === 1'b0 && phy_dq_oe === 1'b1); n++) begin
          @(posedge flash_clk);
          #(0.02);
          if (n > 2000) begin
            fail("reset_outputs: no flash command started");
            break;
          end
        end
        #(5.0 - 0.02 - 0.2);
        link_abort_ok = 1'b1;
        flash_rst_n = 1'b0;
        repeat (4) @(posedge flash_clk);
        #(0.9);
        flash_rst_n = 1'b1;
      end
    join
    wait_status(32'hF, 32'hC);
    flash_quiet();
    link_abort_ok = 1'b0;
    pins_in_step = 1'b0;
    apply(CFG_RESET, 4'hF);
    check_counters(0, 0);
  endtask

  // An APB transfer with its setup and access cycles inside the APB reset is not taken:
  // it ends with PSLVERR 1, and its write changes nothing.
  task automatic test_apb_in_reset();
    logic [31:0] data;
    @(posedge apb_clk);
    #(1.3);
    apb_rst_n = 1'b0;
    u_apb.idle(3);
    u_apb.write(REG_INT_ENABLE, 32'h3, 4'hF, 1'b1);
    u_apb.read(REG_ID, data, 1'b1);
    if (data !== 32'h0) fail($sformatf("apb_in_reset: ID read during the reset returned %h", data));
    else pass_check();
    u_apb.idle(3);
    #(2.9);
    apb_rst_n = 1'b1;
    u_apb.idle(4);
    u_apb.check(REG_INT_ENABLE, 32'h0);
    check_defaults();
  endtask

  // Reads around the end of a walk. Release is taken at the second edge after the pin
  // rises, and the reads of a reset round have their address phase 252 to 263 cycles
  // after it. Those of an invalidate round come 280 to 303 cycles after the first core
  // edge that follows the write, so both sweeps cross the end of the walk. A read that
  // may have been taken before the walk ended waits for it, so the chip-select edge and
  // first beat are printed and not judged, and data and STATUS are checked.
  task automatic test_walk_end();
    realtime from;
    logic [31:0] status;
    // no tracker may hold chip select low on a full ring between the rounds
    apply(CFG_RESET, 4'h0);
    flash_quiet();
    u_apb.write(REG_INT_ENABLE, 32'h2);

    // reset walk
    for (int round = 0; round < 24; round++) begin
      logic [31:0] miss;
      logic [31:0] cached;
      int          offset;
      bit          also;
      int          polls;
      offset = 252 + round / 2;
      also = round % 2;
      miss = 32'h0a80_0000 + 32'(round * 32'h1_0040) + 32'((round % 4) * 8);
      cached = 32'h0ac0_0000 + 32'(round * 32'h1_0020);
      line_read(1, cached);
      flash_quiet(64);
      while (u_flash.quiet < 64) @(posedge flash_clk);
      @(posedge core_clk);
      #(0.37);
      core_rst_n = 1'b0;
      core_cycles(40);
      #(0.21);
      core_rst_n = 1'b1;
      core_cycles(2);
      from = $realtime;
      fork
        timed_miss(miss, from, offset, also, cached);
        begin
          // the walk ends 256 cycles after release at the earliest, and STATUS follows
          // it two APB cycles later at the earliest
          for (polls = 1; polls < 200; polls++) begin
            u_apb.read(REG_STATUS, status);
            if (status[2] === 1'b1 && $realtime - drive_delay - 10.0 < from + 256.0 * period_ns + 20.0)
              fail($sformatf("CORE_READY read 1 in a setup cycle %0.1f ns after release, before the reset walk can have finished",
                             $realtime - drive_delay - 10.0 - from));
            if (status === 32'hC) break;
          end
          if (status !== 32'hC) fail($sformatf("STATUS stayed %h after a core reset, expected %h", status, 32'hC));
          else pass_check();
        end
      join
      $display("walk_end: reset round %0d, %s in cycle %0d after release, chip select at flash edge %0d, first beat after %0d cycles, STATUS %h at read %0d",
               round, reads_text(also), offset, walk_cs_edge, walk_first, status, polls);
    end

    // invalidate walk, with the flash contents changed before each write
    for (int round = 0; round < 48; round++) begin
      logic [31:0] miss;
      logic [31:0] cached;
      int          offset;
      bit          also;
      int          polls;
      offset = 280 + round / 2;
      also = round % 2;
      miss = 32'h0b80_0000 + 32'(round * 32'h1_0040) + 32'((round % 4) * 8);
      cached = 32'h0bc0_0000 + 32'(round * 32'h1_0020);
      line_read(1, cached);
      flash_quiet(64);
      while (u_flash.quiet < 64) @(posedge flash_clk);
      gen_old = gen_new;
      old_ok = 1'b1;
      gen_new = gen_new + 1;
      flash_gen = gen_new;
      u_apb.write(REG_CTRL, 32'h2);
      @(posedge core_clk);
      from = $realtime;
      fork
        timed_miss(miss, from, offset, also, cached);
        begin
          u_apb.read(REG_STATUS, status);
          if (status[1] !== 1'b1)
            fail($sformatf("INVALIDATE_BUSY clear right after the INVALIDATE write (STATUS %h)", status));
          for (polls = 1; status[1] !== 1'b0 && polls < 200; polls++) u_apb.read(REG_STATUS, status);
          if (status[1] !== 1'b0) fail($sformatf("INVALIDATE_BUSY stayed set, STATUS %h", status));
          old_ok = 1'b0;
        end
      join
      u_apb.check(REG_INT_STATUS, 32'h2, 32'h2);
      if (irq !== 1'b1) fail("irq low with INVALIDATE_DONE pending and enabled");
      else pass_check();
      u_apb.write(REG_INT_STATUS, 32'h2);
      $display("walk_end: invalidate round %0d, %s in cycle %0d after the write, chip select at flash edge %0d, first beat after %0d cycles, INVALIDATE_BUSY clear at STATUS read %0d",
               round, reads_text(also), offset, walk_cs_edge, walk_first, polls);
      // the line cached before the write now reads the new contents
      port_read(2, cached + 32'd16);
    end
    u_apb.write(REG_INT_ENABLE, 32'h0);
    check_counters(0, 0);
    apply(CFG_RESET, 4'hF);
  endtask

  // A flash reset cuts a continuous read short while i0 streams code, and port d misses
  // 0 to 15 core cycles after the reset pin rises, then at steps of 20 cycles up to 636,
  // while the link comes up and the trackers start again. Every command returns a
  // generation of its own (see gen_per_command).
  task automatic test_link_cancel();
    apply(CFG_RESET, 4'hF);
    gen_per_command = 1'b1;
    for (int round = 0; round < 48; round++) begin
      logic [31:0] code;
      logic [31:0] far;
      int          offset;
      int unsigned cut;
      offset = round < 16 ? round : 16 + (round - 16) * 20;
      cut = u_flash.aborted;
      code = 32'h0f00_0000 + 32'(round * 32'h4000);
      far = 32'h0f80_0000 + 32'(round * 32'h1000 + 8 * (round % 4));
      u_flash.clear_counts();
      set_stop(1'b0);
      fork
        port_code(0, 100000, code, 256, 0);
        begin
          for (int n = 0; !(u_flash.state == u_flash.S_DATA && !u_flash.wrap && u_flash.data_count > 1 + round % 13); n++) begin
            @(posedge flash_clk);
            if (n > 4000) begin
              fail("link_cancel: no continuous read reached its data phase");
              break;
            end
          end
          #(1.3);
          link_abort_ok = 1'b1;
          flash_rst_n = 1'b0;
          repeat (3 + round % 5) @(posedge flash_clk);
          #(0.9);
          flash_rst_n = 1'b1;
          // the cut command is closed while the pin is low
          link_abort_ok = 1'b0;
          fork
            // the domain leaves reset at the second or third edge
            for (int edge_count = 0; edge_count < 3; edge_count++) begin
              @(posedge flash_clk);
              if (phy_cs_n !== 1'b1)
                fail($sformatf("link_cancel: chip select low at flash edge %0d after the reset pin rose", edge_count + 1));
              else
                pass_check();
            end
            begin
              @(posedge core_clk);
              core_cycles(offset);
              port_read(2, far);
            end
          join
          core_cycles(400);
          set_stop(1'b1);
        end
      join
      flash_quiet();
      expect_line("link_cancel: line missed after the flash reset", far, 1, 0);
      u_apb.check(REG_STATUS, 32'hC);
      $display("link_cancel: round %0d, miss %0d core cycles after the reset pin rose, %0d commands cut short",
               round, offset, u_flash.aborted - cut);
    end
    gen_per_command = 1'b0;
    $display("link_cancel: %0d lines delivered in full over 48 flash resets", delivery_count);
    check_counters(0, 0);
  endtask

  // The synchronized epoch and the acknowledgement, counted for epoch_steps. They are
  // signals inside the design, so the counts are compiled only with OSPI_INTERNAL_CHECKS.
`ifdef OSPI_INTERNAL_CHECKS
  bit          epoch_watched = 1'b0;
  logic [3:0]  epoch_last;
  int unsigned epoch_edges = 0;
  int unsigned epoch_double_steps = 0;
  int unsigned ack_two_behind = 0;

  always @(posedge flash_clk) begin
    logic [3:0] ack;
    logic [3:0] epoch;
    ack = dut.u_link.u_engine.ack;
    epoch = dut.u_link.u_engine.epoch;
    if (epoch_watched) begin
      epoch_edges++;
      if (4'(epoch - epoch_last) >= 4'd2 && ack != epoch) epoch_double_steps++;
      if (4'(epoch - ack) >= 4'd2) ack_two_behind++;
    end
    epoch_last = epoch;
    epoch_watched = test_mode === 1'b0 && dut.u_link.u_engine.rst === 1'b0
                  && dut.u_link.u_engine.link_up === 1'b1 && dut.u_link.u_engine.link_clear === 1'b0;
  end
`endif

  // core clock phase at an APB edge
  realtime core_rise = 0.0;
  realtime core_step = 0.0;

  always @(posedge core_clk) begin
    core_step = $realtime - core_rise;
    core_rise = $realtime;
  end

  function automatic real core_phase();
    return core_rise + core_step - $realtime;
  endfunction

  // the phase moves by drift each APB cycle, and has just passed target
  function automatic bit core_phase_past(real target, real drift);
    real distance;
    distance = (drift > 0.0) ? core_phase() - target : target - core_phase();
    return distance - core_step * $floor(distance / core_step) < ((drift > 0.0) ? drift : -drift);
  endfunction

  // A continuous read runs while a demand miss and an INVALIDATE cancel it a few core
  // cycles apart. The invalidate's cancel is timed by the APB and flash clocks, so the
  // miss sweeps a fixed span of 30 to 48.75 ns after the APB edge before the write, one
  // core cycle a step (24 to 39 cycles at 1.25 ns). That puts its cancel from about eight
  // cycles before the invalidate's to eight after, so that at some offsets both reach the
  // flash side between two of its edges.
  //
  // Both cancels leave on core edges, so a flash edge falls between them or not according
  // to the phase of the core clock against the APB and flash clocks. At 1.25 ns that phase
  // is fixed. At 1.111 ns, which the simulator rounds to 1.112 ns, nine core cycles take
  // 10.008 ns and the phase creeps by 8 ps an APB cycle, and only about a quarter of it
  // allows a double step. Each stream there starts once the phase has passed the next of
  // four points a quarter period apart, so that any four neighbouring offsets see all four.
  // The wait comes before the stream: by the end of a wait that long a held read has no
  // speculative entry left for the miss to cancel.
  task automatic test_epoch_steps();
    int unsigned reached;
    int unsigned behind;
    int          first;
    int          last;
    real         drift;
    real         target;
    real         phase;
    reached = 0;
    behind = 0;
    first = int'($floor(30.0 / period_ns));
    last = int'($ceil(48.75 / period_ns));
    drift = real'($rtoi(10.0 / core_step + 0.5)) * core_step - 10.0;
    for (int n = first; n <= last; n++) begin
      logic [31:0] stream;
      logic [31:0] far;
      int unsigned steps;
      int unsigned lags;
      stream = 32'h0e80_0000 + 32'(n * 32'h1000);
      far = 32'h0ec0_0000 + 32'(n * 32'h1000 + 8 * (n % 4));

      // this offset's phase of the core clock
      if (drift > 0.0005 || drift < -0.0005) begin
        target = (real'((n - first) % 4) + 0.5) * core_step / 4.0;
        @(posedge apb_clk);
        while (!core_phase_past(target, drift)) @(posedge apb_clk);
      end
      line_read(0, stream);
      line_read(0, stream + 32);
      port_read(0, stream + 64);
      for (int k = 0; !(phy_cs_n === 1'b0 && !u_flash.wrap && u_flash.state != u_flash.S_IDLE); k++) begin
        @(posedge flash_clk);
        if (k > 200) begin
          fail("epoch_steps: no continuous read followed the third read of a stream");
          break;
        end
      end

      // the flash is reprogrammed, then the cache invalidated
      gen_old = gen_new;
      old_ok = 1'b1;
      gen_new = gen_new + 1;
      flash_gen = gen_new;
`ifdef OSPI_INTERNAL_CHECKS
      steps = epoch_double_steps;
      lags = ack_two_behind;
`endif
      @(posedge apb_clk);
      phase = core_phase();
      fork
        u_apb.write(REG_CTRL, 32'h2);
        begin
          core_cycles(n);
          port_read(2, far);
        end
      join
      wait_status(32'h2, 32'h0);
      old_ok = 1'b0;
      u_apb.write(REG_INT_STATUS, 32'h2);
`ifdef OSPI_INTERNAL_CHECKS
      steps = epoch_double_steps - steps;
      lags = ack_two_behind - lags;
      if (steps != 0) reached++;
      if (lags != 0) behind++;
      $display("epoch_steps: miss %0d core cycles after the APB edge, core edge %0.3f ns after it, %0d double steps of the synchronized epoch, %0d flash edges with the acknowledgement two behind",
               n, phase, steps, lags);
`endif

      // the prefetched line and the missed line now read the new contents
      port_read(1, stream + 32'(3 * 32 + 8));
      port_read(3, far);
    end
`ifdef OSPI_INTERNAL_CHECKS
    $display("epoch_steps: %0d of %0d iterations moved the synchronized epoch by two at one flash edge, %0d left the acknowledgement two behind, %0d flash edges watched",
             reached, last - first + 1, behind, epoch_edges);
    if (epoch_edges == 0) fail("epoch_steps: the epoch was never watched with the link up");
    if (reached == 0) fail("epoch_steps: no iteration moved the synchronized epoch by two at one flash edge");
    else pass_check();
`else
    $display("epoch_steps: double steps not counted, the bench was built without OSPI_INTERNAL_CHECKS");
`endif
    check_counters(0, 0);
  endtask

  // +test takes one name or several joined by commas, run in turn after one power-up
  bit    start_test = 1'b0;
  bit    test_done = 1'b0;
  string tests[$];

  function automatic void split_tests(string list);
    int from;
    from = 0;
    for (int k = 0; k <= list.len(); k++)
      if (k == list.len() || list[k] == ",") begin
        tests.push_back(list.substr(from, k - 1));
        from = k + 1;
      end
  endfunction

  function automatic int latency_of(string name);
    case (name)
      "workload": return 2;
      "idle": return 1;
      "hits": return 3;
      "core_reset": return 4;
      "flash_reset": return 1;
      "apb_reset": return 2;
      "checks": return 3;
      "invalidate": return 4;
      "cancel": return 1;
      "contention": return 2;
      "config": return 3;
      "fullload": return 2;
      "cancel_stale", "burst_prefetch": return 2;
      default: return 4;
    endcase
  endfunction

  // Tests run in four processes of their own, one group each, so that the simulator's
  // compiler gets four moderate functions in place of one very large one.
  string    run_name;
  bit [3:0] run_go = '0;

  function automatic int group_of(string name);
    case (name)
      "workload", "idle", "hits", "burst_prefetch", "narrow_bursts", "fullload", "errors": return 0;
      "core_reset", "flash_reset", "apb_reset", "checks", "link_cancel", "link_pulse", "reload_applied", "reset_outputs", "apb_in_reset": return 1;
      "invalidate", "walk_end", "ring_free", "ring_idle", "cancel", "epoch_steps", "cancel_stale": return 2;
      "contention", "config", "cs_high": return 3;
      default: return -1;
    endcase
  endfunction

  task automatic run_test(string name);
    int group;
    group = group_of(name);
    if (group < 0) begin
      fail($sformatf("unknown test %s", name));
      return;
    end
    run_name = name;
    run_go[group] = 1'b1;
    wait (run_go == 4'd0);
  endtask

  initial forever begin
    wait (run_go[0]);
    case (run_name)
      "workload": test_workload();
      "idle": test_idle();
      "hits": test_hits();
      "burst_prefetch": test_burst_prefetch();
      "narrow_bursts": test_narrow_bursts();
      "fullload": test_fullload();
      "errors": test_errors();
      default: fail($sformatf("test %s is not in group 0", run_name));
    endcase
    run_go[0] = 1'b0;
  end

  initial forever begin
    wait (run_go[1]);
    case (run_name)
      "core_reset": test_core_reset();
      "flash_reset": test_flash_reset();
      "apb_reset": test_apb_reset();
      "checks": test_checks();
      "link_cancel": test_link_cancel();
      "link_pulse": test_link_pulse();
      "reload_applied": test_reload_applied();
      "reset_outputs": test_reset_outputs();
      "apb_in_reset": test_apb_in_reset();
      default: fail($sformatf("test %s is not in group 1", run_name));
    endcase
    run_go[1] = 1'b0;
  end

  initial forever begin
    wait (run_go[2]);
    case (run_name)
      "invalidate": test_invalidate();
      "walk_end": test_walk_end();
      "ring_free": test_ring_free();
      "ring_idle": test_ring_idle();
      "cancel": test_cancel();
      "epoch_steps": test_epoch_steps();
      "cancel_stale": test_cancel_stale();
      default: fail($sformatf("test %s is not in group 2", run_name));
    endcase
    run_go[2] = 1'b0;
  end

  initial forever begin
    wait (run_go[3]);
    case (run_name)
      "contention": test_contention();
      "config": test_config();
      "cs_high": u_cs_high.test_cs_high();
      default: fail($sformatf("test %s is not in group 3", run_name));
    endcase
    run_go[3] = 1'b0;
  end

  initial begin
    int unsigned latency;
    wait (start_test);
    foreach (tests[k]) begin
      // the round trip changes only while no beat is on its way
      if (k > 0 && !$value$plusargs("phy_latency=%d", latency)) begin
        flash_quiet();
        phy_latency = latency_of(tests[k]);
        $display("bench: test %s, phy round trip %0d flash cycles", tests[k], phy_latency);
      end
      run_test(tests[k]);
    end
    test_done = 1'b1;
  end

  final begin
    if (failures != 0) begin
      $display("bench: at the end the flash was quiet for %0d cycles after %0d commands, cs_n %b",
               u_flash.quiet, u_flash.commands, phy_cs_n);
      if (u_i0.open_phase) $display("bench: port i0 waiting on %h since %t", u_i0.open_addr, u_i0.open_since);
      if (u_i1.open_phase) $display("bench: port i1 waiting on %h since %t", u_i1.open_addr, u_i1.open_since);
      if (u_d.open_phase) $display("bench: port d waiting on %h since %t", u_d.open_addr, u_d.open_since);
      if (u_dma.open_phase) $display("bench: port dma waiting on %h since %t", u_dma.open_addr, u_dma.open_since);
    end
  end

  // run control
  initial begin
    int unsigned latency;
    $timeformat(-9, 1, " ns", 0);
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("fail_limit=%d", fail_limit));
    trace = $test$plusargs("trace");
    void'($value$plusargs("period_ns=%f", period_ns));
    split_tests(test);
    latency = latency_of(tests[0]);
    if ($value$plusargs("phy_latency=%d", latency)) ;
    if (latency < 1 || latency > 4) latency = 2;
    phy_latency = latency;
    void'($urandom(seed * 32'h0101_0101 + latency));
    $display("bench: test %s, seed %0d, core period %0.3f ns, phy round trip %0d flash cycles",
             test, seed, period_ns, phy_latency);

    fork
      begin
        #(0.31);
        forever #(period_ns / 2.0) core_clk = ~core_clk;
      end
      begin
        #(1.93);
        forever #(2.5) flash_clk = ~flash_clk;
      end
      begin
        #(3.57);
        forever #(5.0) apb_clk = ~apb_clk;
      end
      begin
        #(7.11);
        forever #(5.0) if (!scan_follow) scan_clk = ~scan_clk;
      end
      begin
        #(real'(watchdog_us) * 1000.0);
        fail($sformatf("watchdog: test %s still running after %0d us", test, watchdog_us));
        $finish;
      end
    join_none

    power_up();
    start_test = 1'b1;
    wait (test_done);

    u_flash.report();
    $display("bench: %0d checks, %0d failures, %0d flash protocol errors", checks, failures,
             u_flash.protocol_errors);
    if (failures == 0 && checks > 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", failures);
    $finish;
  end

endmodule
