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

  ospi_tb_flash u_flash (
    .clk(flash_clk), .rst_n(flash_rst_n), .core_rst_n(core_rst_n), .cs_n(phy_cs_n), .sck_en(phy_sck_en),
    .dq_oe(phy_dq_oe), .dq_out(phy_dq_out), .dq_in(phy_dq_in), .dq_in_valid(phy_dq_in_valid)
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
    wait_status(32'h1, 32'h0);
    cfg_prev_ok = 1'b0;
  endtask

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

  task automatic hit_burst(logic [31:0] addr, logic [2:0] kind, int beats, int busy_pct);
    port_burst(0, addr, kind, beats, busy_pct);
    if (u_i0.late_waits != 0) begin
      stalled_bursts++;
      if (stalled_bursts <= 4)
        fail($sformatf("%s hit burst of %0d beats from %h (BUSY %0d%%): %0d wait states after the first beat",
                       burst_name(kind), burst_beats(kind, beats), addr, busy_pct, u_i0.late_waits));
    end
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

  task automatic test_idle();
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
      if (phy_cs_n !== 1'b1) fail("chip select low while idle");
      if (failures > 0) break;
    end
    if (u_flash.commands != commands) fail("flash commands while idle");
    $display("idle: %0d core cycles with ports idle and the flash deselected", 8000);
    port_read(0, 32'h0100_0008);
    check_counters(0, 0);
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

    if (stalled_bursts > 0) $display("hits: %0d of 56 hit bursts had wait states after the first beat", stalled_bursts);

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

  task automatic test_flash_reset();
    flash_cfg_t cfg;
    logic [31:0] status;
    realtime     release_time;
    int          done_at;
    cfg = '{opcode: 32'h96E7_1BC2, dummy: 5'd6, addr4: 1'b1, mode_en: 1'b1, mode_byte: 8'hC3};
    apply(cfg, 4'hF);
    read_lines(1, 32'h0520_0000, 16);
    flash_quiet();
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
    check_counters(0, 0);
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
    u_apb.check(REG_TIMING, 32'h00FF_111F);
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
    u_apb.check(REG_TIMING, 32'h00AB_0108);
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

  // each test runs in a process of its own
  bit start_test = 1'b0;
  bit test_done = 1'b0;

  initial begin
    wait (start_test);
    if (test == "workload") begin
      test_workload();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (start_test);
    if (test == "idle") begin
      test_idle();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (start_test);
    if (test == "hits") begin
      test_hits();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (start_test);
    if (test == "core_reset") begin
      test_core_reset();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (start_test);
    if (test == "flash_reset") begin
      test_flash_reset();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (start_test);
    if (test == "apb_reset") begin
      test_apb_reset();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (start_test);
    if (test == "checks") begin
      test_checks();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (start_test);
    if (test == "invalidate") begin
      test_invalidate();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (start_test);
    if (test == "cancel") begin
      test_cancel();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (start_test);
    if (test == "contention") begin
      test_contention();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (start_test);
    if (test == "config") begin
      test_config();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (start_test);
    if (test == "errors") begin
      test_errors();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (start_test);
    #1;
    if (!(test inside {"workload", "idle", "hits", "core_reset", "flash_reset", "apb_reset",
                       "checks", "invalidate", "cancel", "contention", "config", "errors"})) begin
      fail($sformatf("unknown test %s", test));
      test_done = 1'b1;
    end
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
    case (test)
      "workload": latency = 2;
      "idle": latency = 1;
      "hits": latency = 3;
      "core_reset": latency = 4;
      "flash_reset": latency = 1;
      "apb_reset": latency = 2;
      "checks": latency = 3;
      "invalidate": latency = 4;
      "cancel": latency = 1;
      "contention": latency = 2;
      "config": latency = 3;
      default: latency = 4;
    endcase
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
        forever #(5.0) scan_clk = ~scan_clk;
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
