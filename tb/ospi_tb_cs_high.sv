`timescale 1ns / 1ps

module ospi_tb_cs_high (
  input logic        flash_clk,
  input logic        flash_rst_n,
  input logic        test_mode,
  input logic        cs_n,
  input logic        dq_in_valid,
  input logic        apb_clk,
  input logic        apb_rst_n,
  input logic        psel,
  input logic        penable,
  input logic        pwrite,
  input logic [11:0] paddr,
  input logic [31:0] pwdata,
  input logic [3:0]  pstrb,
  input logic [31:0] prdata
);

  import ospi_tb_pkg::*;

  // CS_HIGH values that the flash shadow may hold, one bit each, followed on the APB pins.
  // An APPLY or a reload adds a value, and only a STATUS read that shows it done, with
  // no CS_HIGH write meanwhile, narrows the set to the value last applied. A reload takes
  // the value last applied, never a register write that no APPLY has taken.
  logic [3:0]  written = 4'd4;
  logic [3:0]  applied = 4'd4;
  logic [15:0] shadow = 16'h0010;
  bit          loading = 1'b0;
  bit          mixed = 1'b0;
  bit          reset_pending = 1'b0;  // FLASH_READY not yet seen low after a flash reset
  int unsigned flash_resets = 0;
  int unsigned resets_taken = 0;

  always @(negedge flash_rst_n) flash_resets++;

  always @(posedge apb_clk) begin
    if (apb_rst_n !== 1'b1) begin
      written = 4'd4;
      applied = 4'd4;
      if (loading) begin
        shadow[4] = 1'b1;
        mixed = 1'b1;
      end
    end

    // the flash shadow reloads the applied value before the next command
    if (flash_resets != resets_taken) begin
      resets_taken = flash_resets;
      shadow = (loading ? shadow : 16'h0) | (16'h1 << applied);
      loading = 1'b1;
      reset_pending = 1'b1;
    end

    if (apb_rst_n === 1'b1 && psel === 1'b1 && penable === 1'b1) begin
      if (pwrite === 1'b1) begin
        if (paddr[11:2] == REG_TIMING[11:2] && pstrb[3]) begin
          written = pwdata[27:24];
        end
        if (paddr[11:2] == REG_CTRL[11:2] && pstrb[0] && pwdata[0]) begin
          applied = written;
          shadow[applied] = 1'b1;
          loading = 1'b1;
        end
      end else if (paddr[11:2] == REG_STATUS[11:2]) begin
        if (prdata[3] !== 1'b1) begin
          reset_pending = 1'b0;
        end else if (prdata[0] === 1'b0 && loading && !reset_pending) begin
          if (!mixed) shadow = 16'h1 << applied;
          loading = 1'b0;
          mixed = 1'b0;
        end
      end
    end
  end

  // shortest gap that every value the shadow may hold allows, 0 acting as 1
  function automatic int unsigned shortest();
    for (int v = 1; v < 16; v++) if (shadow[v] || (v == 1 && shadow[0])) return v;
    return 1;
  endfunction

  function automatic string shadow_text();
    string text;
    text = "";
    for (int v = 0; v < 16; v++)
      if (shadow[v]) text = text == "" ? $sformatf("%0d", v) : $sformatf("%s or %0d", text, v);
    return text;
  endfunction

  // what ended before a gap
  localparam int AFTER_WRAP = 0, AFTER_CONT = 1, AFTER_CANCEL = 2, AFTER_RESET = 3;

  function automatic string after_name(int kind);
    case (kind)
      AFTER_WRAP: return "a demand command";
      AFTER_CONT: return "a continuous command";
      AFTER_CANCEL: return "a command ended early";
      default: return "a flash reset";
    endcase
  endfunction

  typedef struct {
    int unsigned cycle;
    int unsigned gap;
  } start_t;

  int unsigned cycle = 0;
  int unsigned high = 0;
  int unsigned command_cycle = 0;
  int unsigned aborted_mark = 0;
  bit          blind = 1'b0;
  bit          gap_reset = 1'b0;
  bit          last_wrap = 1'b0;
  bit          drain = 1'b0;
  int unsigned gaps_checked = 0;
  int unsigned covered [4][16];
  bit          logging = 1'b0;
  start_t      starts [$];

  initial foreach (covered[k, v]) covered[k][v] = 0;

  // every gap between two commands, in every test
  always @(posedge flash_clk) begin
    cycle++;
    if (cs_n !== 1'b0) begin
      if (high == 0) last_wrap = ospi_tb.u_flash.wrap;
      high++;
      if (pins_unchecked || test_mode !== 1'b0) blind = 1'b1;
      if (flash_rst_n !== 1'b1) gap_reset = 1'b1;
    end else if (high != 0) begin
      command_start();
    end else begin
      command_cycle++;
    end

    // beats of a command ended early all return before the next command starts, and
    // the next command's own beats cannot come in its first four cycles
    if (cs_n === 1'b0 && drain && command_cycle < 4 && dq_in_valid === 1'b1 && !pins_unchecked)
      fail($sformatf("cs_high: beat of a command ended early returned in cycle %0d of the next command",
                     command_cycle));
  end

  function automatic void command_start();
    int unsigned need;
    bit          early;
    int          kind;
    need = shortest();
    early = ospi_tb.u_flash.aborted != aborted_mark;
    aborted_mark = ospi_tb.u_flash.aborted;
    kind = gap_reset ? AFTER_RESET : early ? AFTER_CANCEL : last_wrap ? AFTER_WRAP : AFTER_CONT;
    if (!blind && !pins_unchecked) begin
      gaps_checked++;
      if (high < need)
        fail($sformatf("cs_high: chip select high for %0d flash cycles after %s, expected at least %0d (CS_HIGH %s)",
                       high, after_name(kind), need, shadow_text()));
      else
        pass_check();
      if ($countones(shadow) == 1) covered[kind][need]++;
    end
    if (logging) starts.push_back('{cycle, high});
    command_cycle = 0;
    drain = early && !blind;
    high = 0;
    blind = 1'b0;
    gap_reset = 1'b0;
  endfunction

  // test steps

  function automatic void check_tracked(logic [3:0] value);
    if (shadow !== 16'h1 << value)
      fail($sformatf("cs_high: flash shadow expected at CS_HIGH %0d, but the bench allows %s", value, shadow_text()));
  endfunction

  task automatic set_cs_high(logic [3:0] value, flash_cfg_t cfg, logic [3:0] prefetch);
    timing_cs_high = value;
    ospi_tb.apply(cfg, prefetch);
    check_tracked(value);
  endtask

  task automatic invalidate();
    ospi_tb.u_apb.write(REG_CTRL, 32'h2);
    ospi_tb.wait_status(32'h2, 32'h0);
    ospi_tb.u_apb.write(REG_INT_STATUS, 32'h2);
  endtask

  // Four misses in one cycle with the prefetch off and an empty ring queue four demand
  // commands, so nothing but the chip-select high time holds back the second to fourth.
  task automatic demand_queue(logic [3:0] value, flash_cfg_t cfg, logic [31:0] base);
    int unsigned need;
    int unsigned length;
    int unsigned commands;
    int unsigned wraps;
    need = value == 0 ? 1 : value;
    length = 1 + 2 + cfg.mode_en + cfg.dummy + 16;
    invalidate();
    ospi_tb.flash_quiet(64);
    check_tracked(value);
    commands = ospi_tb.u_flash.commands;
    wraps = ospi_tb.u_flash.wrap_commands;
    starts.delete();
    logging = 1'b1;
    fork
      ospi_tb.port_read(0, base + 32'h0000_0008);
      ospi_tb.port_read(1, base + 32'h0000_2050);
      ospi_tb.port_read(2, base + 32'h0000_4090);
      ospi_tb.port_read(3, base + 32'h0000_60d8);
    join
    ospi_tb.flash_quiet(16);
    logging = 1'b0;
    if (ospi_tb.u_flash.commands - commands != 4 || ospi_tb.u_flash.wrap_commands - wraps != 4 || starts.size() != 4) begin
      fail($sformatf("cs_high: four queued misses gave %0d commands, %0d of them demand commands",
                     ospi_tb.u_flash.commands - commands, ospi_tb.u_flash.wrap_commands - wraps));
      return;
    end
    for (int k = 1; k < 4; k++) begin
      if (starts[k].gap != need || starts[k].cycle - starts[k - 1].cycle != length + need)
        fail($sformatf("cs_high: CS_HIGH %0d, queued demand command %0d started %0d flash cycles after the one before with chip select high for %0d, expected %0d and %0d",
                       value, k, starts[k].cycle - starts[k - 1].cycle, starts[k].gap, length + need, need));
      else
        pass_check();
    end
  endtask

  // One line per burst on a port whose trackers alone are on, so the tracker runs two
  // lines ahead and each continuous read is queued before the one before it ends. The
  // port reads every line, so the ring never fills and the clock must not stop.
  task automatic held_stream(logic [3:0] value, logic [31:0] base);
    ahb_item_t items [$];
    int unsigned held;
    int unsigned stops;
    set_cs_high(value, CFG_RESET, 4'b0100);
    for (int k = 0; k < 48; k++) ospi_tb.u_d.add_burst(items, base + 32'(k * 32), INCR4, 4, 0);
    held = ospi_tb.u_flash.held_lines;
    stops = ospi_tb.u_flash.stop_cycles;
    ospi_tb.u_d.run(items);
    ospi_tb.drain_stream(1, base, 1, 48);
    if (ospi_tb.u_flash.held_lines - held < 32)
      fail($sformatf("cs_high: CS_HIGH %0d, a stream of 48 lines gave only %0d held lines",
                     value, ospi_tb.u_flash.held_lines - held));
    else
      pass_check();
    if (ospi_tb.u_flash.stop_cycles != stops)
      fail($sformatf("cs_high: CS_HIGH %0d, clock stopped for %0d cycles in held reads of a stream that the port reads",
                     value, ospi_tb.u_flash.stop_cycles - stops));
    else
      pass_check();
    set_cs_high(value, CFG_RESET, 4'hF);
  endtask

  // a stride of two lines, so that every continuous read ends on its own
  task automatic stride_stream(logic [31:0] base);
    for (int k = 0; k < 4; k++) ospi_tb.line_read(3, base + 32'(k * 64));
    ospi_tb.drain_stream(2, base, 2, 4);
  endtask

  // a demand miss on another port cancels the continuous read that follows the third
  // read of a stream, at a later point of the read in each round
  task automatic cancel_runs(logic [31:0] base);
    int unsigned cuts;
    cuts = 0;
    for (int n = 0; n < 4; n++) begin
      logic [31:0] stream;
      int unsigned aborted;
      stream = base + 32'(n * 32'h1000);
      ospi_tb.line_read(0, stream);
      ospi_tb.line_read(0, stream + 32);
      ospi_tb.port_read(0, stream + 64);
      for (int k = 0; !(cs_n === 1'b0 && !ospi_tb.u_flash.wrap && ospi_tb.u_flash.state != ospi_tb.u_flash.S_IDLE); k++) begin
        @(posedge flash_clk);
        if (k > 400) begin
          fail("cs_high: no continuous read followed the third read of a stream");
          break;
        end
      end
      aborted = ospi_tb.u_flash.aborted;
      repeat (n * 5) @(posedge flash_clk);
      ospi_tb.port_read(2, base + 32'h8000 + 32'(n * 32'h1000 + 16));
      ospi_tb.flash_quiet(16);
      if (ospi_tb.u_flash.aborted != aborted) cuts++;
      for (int k = 3; k < 5; k++) ospi_tb.line_read(1, stream + 32'(k * 32));
    end
    if (cuts == 0) fail("cs_high: no continuous read was ended early by a demand miss");
  endtask

  // a flash reset in a data phase while a stream and random reads run
  task automatic reset_run(logic [31:0] base);
    logic [31:0] status;
    ospi_tb.set_stop(1'b0);
    fork
      begin
        logic [31:0] addr;
        addr = base;
        while (!ospi_tb.u_dma.stop) begin
          ospi_tb.port_burst(3, addr, INCR16, 16);
          addr = addr + 128;
        end
      end
      ospi_tb.port_random(2, 100000, base + 32'h8000, 256, 10);
      begin
        ospi_tb.core_cycles(600);
        wait (ospi_tb.u_flash.state == ospi_tb.u_flash.S_DATA && ospi_tb.u_flash.data_count > 3);
        #(1.3);
        link_abort_ok = 1'b1;
        ospi_tb.flash_rst_n = 1'b0;
        for (int k = 0; k < 3; k++) ospi_tb.u_apb.read(REG_STATUS, status);
        if (status[3] !== 1'b0) fail($sformatf("cs_high: FLASH_READY set during flash reset (STATUS %h)", status));
        #(100.3);
        ospi_tb.flash_rst_n = 1'b1;
        ospi_tb.core_cycles(1200);
        ospi_tb.set_stop(1'b1);
      end
    join
    ospi_tb.wait_status(32'h8, 32'h8);
    ospi_tb.flash_quiet();
    link_abort_ok = 1'b0;
  endtask

  // a flash reset with nothing running
  task automatic quiet_reset();
    logic [31:0] status;
    #(1.3);
    ospi_tb.flash_rst_n = 1'b0;
    for (int k = 0; k < 3; k++) ospi_tb.u_apb.read(REG_STATUS, status);
    if (status[3] !== 1'b0) fail($sformatf("cs_high: FLASH_READY set during flash reset (STATUS %h)", status));
    #(60.3);
    ospi_tb.flash_rst_n = 1'b1;
    ospi_tb.wait_status(32'h9, 32'h8);
  endtask

  task automatic value_run(logic [3:0] value, logic [31:0] base);
    int unsigned need;
    int unsigned from [4];
    need = value == 0 ? 1 : value;
    foreach (from[k]) from[k] = covered[k][need];
    set_cs_high(value, CFG_RESET, 4'h0);
    demand_queue(value, CFG_RESET, base);
    held_stream(value, base + 32'h1_0000);
    stride_stream(base + 32'h2_0000);
    cancel_runs(base + 32'h3_0000);
    reset_run(base + 32'h5_0000);
    check_tracked(value);
    foreach (from[k])
      if (covered[k][need] == from[k])
        fail($sformatf("cs_high: CS_HIGH %0d, no gap after %s was seen", value, after_name(k)));
      else
        pass_check();
  endtask

  // TIMING read-back and byte strobes, with no APPLY
  task automatic timing_register();
    logic [31:0] keep;
    ospi_tb.u_apb.read(REG_TIMING, keep);
    for (int v = 0; v < 16; v++) begin
      ospi_tb.u_apb.write(REG_TIMING, {4'hF, 4'(v), ~keep[23:0]}, 4'b1000);
      ospi_tb.u_apb.check(REG_TIMING, {4'h0, 4'(v), keep[23:0]});
    end
    ospi_tb.u_apb.write(REG_TIMING, 32'hF5C3_101F, 4'b0111);
    ospi_tb.u_apb.check(REG_TIMING, 32'h0FC3_101F);
    ospi_tb.u_apb.write(REG_TIMING, 32'h3A00_0000, 4'b1000);
    ospi_tb.u_apb.check(REG_TIMING, 32'h0AC3_101F);
    ospi_tb.u_apb.write(REG_TIMING, 32'hFFFF_FFFF);
    ospi_tb.u_apb.check(REG_TIMING, 32'h0FFF_111F);
    ospi_tb.u_apb.write(REG_TIMING, keep);
    ospi_tb.u_apb.check(REG_TIMING, keep);
  endtask

  task automatic test_cs_high();
    int values [4] = '{4, 1, 15, 0};
    flash_cfg_t cfg;

    set_cs_high(4'd4, CFG_RESET, 4'hF);
    timing_register();
    check_tracked(4'd4);

    foreach (values[k]) value_run(4'(values[k]), 32'h0d40_0000 + 32'(k * 32'h10_0000));

    // a mode cycle and other dummy lengths change the length of a command, not the gap
    cfg = '{opcode: 32'h3BA2_6C1D, dummy: 5'd5, addr4: 1'b1, mode_en: 1'b1, mode_byte: 8'h96};
    set_cs_high(4'd7, cfg, 4'h0);
    demand_queue(4'd7, cfg, 32'h0d80_0000);
    cfg = '{opcode: 32'h4A59_E2F1, dummy: 5'd0, addr4: 1'b0, mode_en: 1'b0, mode_byte: 8'h00};
    set_cs_high(4'd15, cfg, 4'h0);
    demand_queue(4'd15, cfg, 32'h00e4_0000);

    // a TIMING write alone leaves the gap, also across a flash reset
    set_cs_high(4'd1, CFG_RESET, 4'h0);
    timing_cs_high = 4'd15;
    ospi_tb.u_apb.write(REG_TIMING, timing_word(CFG_RESET));
    demand_queue(4'd1, CFG_RESET, 32'h0d90_0000);
    quiet_reset();
    demand_queue(4'd1, CFG_RESET, 32'h0d91_0000);

    // an APB reset returns TIMING to its reset value and leaves the flash shadow
    set_cs_high(4'd12, CFG_RESET, 4'h0);
    #(1.7);
    ospi_tb.apb_rst_n = 1'b0;
    ospi_tb.u_apb.idle(6);
    #(2.9);
    ospi_tb.apb_rst_n = 1'b1;
    @(posedge apb_clk);
    ospi_tb.u_apb.check(REG_TIMING, TIMING_RESET);
    timing_cs_high = 4'd4;
    demand_queue(4'd12, CFG_RESET, 32'h0d92_0000);

    // APPLY of a new chip-select high time while a stream and random reads run
    set_cs_high(4'd4, CFG_RESET, 4'hF);
    ospi_tb.set_stop(1'b0);
    fork
      begin
        logic [31:0] addr;
        addr = 32'h0da0_0000;
        while (!ospi_tb.u_dma.stop) begin
          ospi_tb.port_burst(3, addr, INCR16, 16);
          addr = addr + 128;
        end
      end
      ospi_tb.port_random(2, 100000, 32'h0db0_0000, 512, 10);
      begin
        int order [5] = '{15, 0, 9, 1, 4};
        ospi_tb.core_cycles(400);
        foreach (order[k]) begin
          set_cs_high(4'(order[k]), CFG_RESET, 4'hF);
          ospi_tb.port_random(1, 12, 32'h0dc0_0000 + 32'(k * 32'h1_0000), 256, 10);
        end
        ospi_tb.set_stop(1'b1);
      end
    join
    ospi_tb.flash_quiet();

    $display("cs_high: %0d gaps checked", gaps_checked);
    for (int v = 1; v < 16; v++)
      if (covered[AFTER_WRAP][v] + covered[AFTER_CONT][v] + covered[AFTER_CANCEL][v] + covered[AFTER_RESET][v] != 0)
        $display("cs_high: at least %0d cycles: %0d gaps after demand, %0d after continuous, %0d after early end, %0d after flash reset",
                 v, covered[AFTER_WRAP][v], covered[AFTER_CONT][v], covered[AFTER_CANCEL][v], covered[AFTER_RESET][v]);
    ospi_tb.check_counters(0, 0);
  endtask

endmodule
