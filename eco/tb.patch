diff -ruN a/tb/ospi_tb.sv b/tb/ospi_tb.sv
--- a/tb/ospi_tb.sv
+++ b/tb/ospi_tb.sv
@@ -113,6 +113,13 @@
     .dq_oe(phy_dq_oe), .dq_out(phy_dq_out), .dq_in(phy_dq_in), .dq_in_valid(phy_dq_in_valid)
   );
 
+  ospi_tb_cs_high u_cs_high (
+    .flash_clk(flash_clk), .flash_rst_n(flash_rst_n), .test_mode(test_mode), .cs_n(phy_cs_n),
+    .dq_in_valid(phy_dq_in_valid), .apb_clk(apb_clk), .apb_rst_n(apb_rst_n), .psel(apb_psel),
+    .penable(apb_penable), .pwrite(apb_pwrite), .paddr(apb_paddr), .pwdata(apb_pwdata),
+    .pstrb(apb_pstrb), .prdata(apb_prdata)
+  );
+
   // port access by index
 
   task automatic port_do(int p, port_cmd_t c);
@@ -1844,7 +1851,8 @@
     u_apb.check(12'h001, ID_VALUE);
     u_apb.check(12'h00F, OPCODE_RESET);
     u_apb.write(REG_TIMING, 32'hFFFF_FFFF);
-    u_apb.check(REG_TIMING, 32'h00FF_111F);
+    // CS_HIGH now holds bits 27:24, and bits 31:28 still read 0
+    u_apb.check(REG_TIMING, 32'h0FFF_111F);
     u_apb.write(REG_PREFETCH, 32'hFFFF_FFFF);
     u_apb.check(REG_PREFETCH, 32'h0000_000F);
     u_apb.write(REG_INT_ENABLE, 32'hFFFF_FFFF);
@@ -1857,7 +1865,8 @@
     u_apb.check(REG_OPCODE, 32'hF322_1144);
     u_apb.write(REG_OPCODE, OPCODE_RESET);
     u_apb.write(REG_TIMING, 32'h00AB_1010, 4'b0100);
-    u_apb.check(REG_TIMING, 32'h00AB_0108);
+    // CS_HIGH keeps its reset value 4 through a byte 2 write
+    u_apb.check(REG_TIMING, 32'h04AB_0108);
     u_apb.write(REG_TIMING, TIMING_RESET);
     u_apb.write(REG_INT_ENABLE, 32'h3, 4'b1110);
     u_apb.check(REG_INT_ENABLE, 32'h0);
@@ -2249,6 +2258,103 @@
     check_counters(0, 0);
   endtask
 
+  // The synchronized epoch and the acknowledgement, counted for epoch_steps. They are
+  // signals inside the design, so the counts are compiled only with OSPI_INTERNAL_CHECKS.
+`ifdef OSPI_INTERNAL_CHECKS
+  bit          epoch_watched = 1'b0;
+  logic [3:0]  epoch_last;
+  int unsigned epoch_edges = 0;
+  int unsigned epoch_double_steps = 0;
+  int unsigned ack_two_behind = 0;
+
+  always @(posedge flash_clk) begin
+    logic [3:0] ack;
+    logic [3:0] epoch;
+    ack = dut.u_link.u_engine.ack;
+    epoch = dut.u_link.u_engine.epoch;
+    if (epoch_watched) begin
+      epoch_edges++;
+      if (4'(epoch - epoch_last) >= 4'd2 && ack != epoch) epoch_double_steps++;
+      if (4'(epoch - ack) >= 4'd2) ack_two_behind++;
+    end
+    epoch_last = epoch;
+    epoch_watched = test_mode === 1'b0 && dut.u_link.u_engine.rst === 1'b0
+                  && dut.u_link.u_engine.link_up === 1'b1 && dut.u_link.u_engine.link_clear === 1'b0;
+  end
+`endif
+
+  // A continuous read runs while a demand miss and an INVALIDATE cancel it a few core
+  // cycles apart. The miss starts 24 to 39 core cycles after the APB edge before the
+  // write, which puts its cancel from about eight cycles before the invalidate's to eight
+  // after, so that at some offsets both reach the flash side between two of its edges.
+  task automatic test_epoch_steps();
+    int unsigned reached;
+    int unsigned behind;
+    reached = 0;
+    behind = 0;
+    for (int n = 24; n < 40; n++) begin
+      logic [31:0] stream;
+      logic [31:0] far;
+      int unsigned steps;
+      int unsigned lags;
+      stream = 32'h0e80_0000 + 32'(n * 32'h1000);
+      far = 32'h0ec0_0000 + 32'(n * 32'h1000 + 8 * (n % 4));
+      line_read(0, stream);
+      line_read(0, stream + 32);
+      port_read(0, stream + 64);
+      for (int k = 0; !(phy_cs_n === 1'b0 && !u_flash.wrap && u_flash.state != u_flash.S_IDLE); k++) begin
+        @(posedge flash_clk);
+        if (k > 200) begin
+          fail("epoch_steps: no continuous read followed the third read of a stream");
+          break;
+        end
+      end
+
+      // the flash is reprogrammed, then the cache invalidated
+      gen_old = gen_new;
+      old_ok = 1'b1;
+      gen_new = gen_new + 1;
+      flash_gen = gen_new;
+`ifdef OSPI_INTERNAL_CHECKS
+      steps = epoch_double_steps;
+      lags = ack_two_behind;
+`endif
+      @(posedge apb_clk);
+      fork
+        u_apb.write(REG_CTRL, 32'h2);
+        begin
+          core_cycles(n);
+          port_read(2, far);
+        end
+      join
+      wait_status(32'h2, 32'h0);
+      old_ok = 1'b0;
+      u_apb.write(REG_INT_STATUS, 32'h2);
+`ifdef OSPI_INTERNAL_CHECKS
+      steps = epoch_double_steps - steps;
+      lags = ack_two_behind - lags;
+      if (steps != 0) reached++;
+      if (lags != 0) behind++;
+      $display("epoch_steps: miss %0d core cycles after the APB edge, %0d double steps of the synchronized epoch, %0d flash edges with the acknowledgement two behind",
+               n, steps, lags);
+`endif
+
+      // the prefetched line and the missed line now read the new contents
+      port_read(1, stream + 32'(3 * 32 + 8));
+      port_read(3, far);
+    end
+`ifdef OSPI_INTERNAL_CHECKS
+    $display("epoch_steps: %0d of 16 iterations moved the synchronized epoch by two at one flash edge, %0d left the acknowledgement two behind, %0d flash edges watched",
+             reached, behind, epoch_edges);
+    if (epoch_edges == 0) fail("epoch_steps: the epoch was never watched with the link up");
+    if (reached == 0) fail("epoch_steps: no iteration moved the synchronized epoch by two at one flash edge");
+    else pass_check();
+`else
+    $display("epoch_steps: double steps not counted, the bench was built without OSPI_INTERNAL_CHECKS");
+`endif
+    check_counters(0, 0);
+  endtask
+
   // +test takes one name or several joined by commas, run in turn after one power-up
   bit    start_test = 1'b0;
   bit    test_done = 1'b0;
@@ -2295,10 +2401,12 @@
       "cancel": test_cancel();
       "contention": test_contention();
       "config": test_config();
+      "cs_high": u_cs_high.test_cs_high();
       "errors": test_errors();
       "fullload": test_fullload();
       "walk_end": test_walk_end();
       "link_cancel": test_link_cancel();
+      "epoch_steps": test_epoch_steps();
       default: fail($sformatf("unknown test %s", name));
     endcase
   endtask
diff -ruN a/tb/ospi_tb_cs_high.sv b/tb/ospi_tb_cs_high.sv
--- a/tb/ospi_tb_cs_high.sv
+++ b/tb/ospi_tb_cs_high.sv
@@ -0,0 +1,440 @@
+`timescale 1ns / 1ps
+
+module ospi_tb_cs_high (
+  input logic        flash_clk,
+  input logic        flash_rst_n,
+  input logic        test_mode,
+  input logic        cs_n,
+  input logic        dq_in_valid,
+  input logic        apb_clk,
+  input logic        apb_rst_n,
+  input logic        psel,
+  input logic        penable,
+  input logic        pwrite,
+  input logic [11:0] paddr,
+  input logic [31:0] pwdata,
+  input logic [3:0]  pstrb,
+  input logic [31:0] prdata
+);
+
+  import ospi_tb_pkg::*;
+
+  // CS_HIGH values that the flash shadow may hold, one bit each, followed on the APB pins.
+  // An APPLY or a reload adds a value, and only a STATUS read that shows it done, with
+  // no CS_HIGH write meanwhile, narrows the set to the register's value.
+  logic [3:0]  written = 4'd4;
+  logic [15:0] shadow = 16'h0010;
+  bit          loading = 1'b0;
+  bit          mixed = 1'b0;
+  bit          reset_pending = 1'b0;  // FLASH_READY not yet seen low after a flash reset
+  int unsigned flash_resets = 0;
+  int unsigned resets_taken = 0;
+
+  always @(negedge flash_rst_n) flash_resets++;
+
+  always @(posedge apb_clk) begin
+    if (apb_rst_n !== 1'b1) begin
+      written = 4'd4;
+      if (loading) begin
+        shadow[4] = 1'b1;
+        mixed = 1'b1;
+      end
+    end
+
+    // the flash shadow reloads from the register before the next command
+    if (flash_resets != resets_taken) begin
+      resets_taken = flash_resets;
+      shadow = (loading ? shadow : 16'h0) | (16'h1 << written);
+      loading = 1'b1;
+      reset_pending = 1'b1;
+    end
+
+    if (apb_rst_n === 1'b1 && psel === 1'b1 && penable === 1'b1) begin
+      if (pwrite === 1'b1) begin
+        if (paddr[11:2] == REG_TIMING[11:2] && pstrb[3]) begin
+          written = pwdata[27:24];
+          if (loading) begin
+            shadow[written] = 1'b1;
+            mixed = 1'b1;
+          end
+        end
+        if (paddr[11:2] == REG_CTRL[11:2] && pstrb[0] && pwdata[0]) begin
+          shadow[written] = 1'b1;
+          loading = 1'b1;
+        end
+      end else if (paddr[11:2] == REG_STATUS[11:2]) begin
+        if (prdata[3] !== 1'b1) begin
+          reset_pending = 1'b0;
+        end else if (prdata[0] === 1'b0 && loading && !reset_pending) begin
+          if (!mixed) shadow = 16'h1 << written;
+          loading = 1'b0;
+          mixed = 1'b0;
+        end
+      end
+    end
+  end
+
+  // shortest gap that every value the shadow may hold allows, 0 acting as 1
+  function automatic int unsigned shortest();
+    for (int v = 1; v < 16; v++) if (shadow[v] || (v == 1 && shadow[0])) return v;
+    return 1;
+  endfunction
+
+  function automatic string shadow_text();
+    string text;
+    text = "";
+    for (int v = 0; v < 16; v++)
+      if (shadow[v]) text = text == "" ? $sformatf("%0d", v) : $sformatf("%s or %0d", text, v);
+    return text;
+  endfunction
+
+  // what ended before a gap
+  localparam int AFTER_WRAP = 0, AFTER_CONT = 1, AFTER_CANCEL = 2, AFTER_RESET = 3;
+
+  function automatic string after_name(int kind);
+    case (kind)
+      AFTER_WRAP: return "a demand command";
+      AFTER_CONT: return "a continuous command";
+      AFTER_CANCEL: return "a command ended early";
+      default: return "a flash reset";
+    endcase
+  endfunction
+
+  typedef struct {
+    int unsigned cycle;
+    int unsigned gap;
+  } start_t;
+
+  int unsigned cycle = 0;
+  int unsigned high = 0;
+  int unsigned command_cycle = 0;
+  int unsigned aborted_mark = 0;
+  bit          blind = 1'b0;
+  bit          gap_reset = 1'b0;
+  bit          last_wrap = 1'b0;
+  bit          drain = 1'b0;
+  int unsigned gaps_checked = 0;
+  int unsigned covered [4][16];
+  bit          logging = 1'b0;
+  start_t      starts [$];
+
+  initial foreach (covered[k, v]) covered[k][v] = 0;
+
+  // every gap between two commands, in every test
+  always @(posedge flash_clk) begin
+    cycle++;
+    if (cs_n !== 1'b0) begin
+      if (high == 0) last_wrap = ospi_tb.u_flash.wrap;
+      high++;
+      if (pins_unchecked || test_mode !== 1'b0) blind = 1'b1;
+      if (flash_rst_n !== 1'b1) gap_reset = 1'b1;
+    end else if (high != 0) begin
+      command_start();
+    end else begin
+      command_cycle++;
+    end
+
+    // beats of a command ended early all return before the next command starts, and
+    // the next command's own beats cannot come in its first four cycles
+    if (cs_n === 1'b0 && drain && command_cycle < 4 && dq_in_valid === 1'b1 && !pins_unchecked)
+      fail($sformatf("cs_high: beat of a command ended early returned in cycle %0d of the next command",
+                     command_cycle));
+  end
+
+  function automatic void command_start();
+    int unsigned need;
+    bit          early;
+    int          kind;
+    need = shortest();
+    early = ospi_tb.u_flash.aborted != aborted_mark;
+    aborted_mark = ospi_tb.u_flash.aborted;
+    kind = gap_reset ? AFTER_RESET : early ? AFTER_CANCEL : last_wrap ? AFTER_WRAP : AFTER_CONT;
+    if (!blind && !pins_unchecked) begin
+      gaps_checked++;
+      if (high < need)
+        fail($sformatf("cs_high: chip select high for %0d flash cycles after %s, expected at least %0d (CS_HIGH %s)",
+                       high, after_name(kind), need, shadow_text()));
+      else
+        pass_check();
+      if ($countones(shadow) == 1) covered[kind][need]++;
+    end
+    if (logging) starts.push_back('{cycle, high});
+    command_cycle = 0;
+    drain = early && !blind;
+    high = 0;
+    blind = 1'b0;
+    gap_reset = 1'b0;
+  endfunction
+
+  // test steps
+
+  function automatic void check_tracked(logic [3:0] value);
+    if (shadow !== 16'h1 << value)
+      fail($sformatf("cs_high: flash shadow expected at CS_HIGH %0d, but the bench allows %s", value, shadow_text()));
+  endfunction
+
+  task automatic set_cs_high(logic [3:0] value, flash_cfg_t cfg, logic [3:0] prefetch);
+    timing_cs_high = value;
+    ospi_tb.apply(cfg, prefetch);
+    check_tracked(value);
+  endtask
+
+  task automatic invalidate();
+    ospi_tb.u_apb.write(REG_CTRL, 32'h2);
+    ospi_tb.wait_status(32'h2, 32'h0);
+    ospi_tb.u_apb.write(REG_INT_STATUS, 32'h2);
+  endtask
+
+  // Four misses in one cycle with the prefetch off and an empty ring queue four demand
+  // commands, so nothing but the chip-select high time holds back the second to fourth.
+  task automatic demand_queue(logic [3:0] value, flash_cfg_t cfg, logic [31:0] base);
+    int unsigned need;
+    int unsigned length;
+    int unsigned commands;
+    int unsigned wraps;
+    need = value == 0 ? 1 : value;
+    length = 1 + 2 + cfg.mode_en + cfg.dummy + 16;
+    invalidate();
+    ospi_tb.flash_quiet(64);
+    check_tracked(value);
+    commands = ospi_tb.u_flash.commands;
+    wraps = ospi_tb.u_flash.wrap_commands;
+    starts.delete();
+    logging = 1'b1;
+    fork
+      ospi_tb.port_read(0, base + 32'h0000_0008);
+      ospi_tb.port_read(1, base + 32'h0000_2050);
+      ospi_tb.port_read(2, base + 32'h0000_4090);
+      ospi_tb.port_read(3, base + 32'h0000_60d8);
+    join
+    ospi_tb.flash_quiet(16);
+    logging = 1'b0;
+    if (ospi_tb.u_flash.commands - commands != 4 || ospi_tb.u_flash.wrap_commands - wraps != 4 || starts.size() != 4) begin
+      fail($sformatf("cs_high: four queued misses gave %0d commands, %0d of them demand commands",
+                     ospi_tb.u_flash.commands - commands, ospi_tb.u_flash.wrap_commands - wraps));
+      return;
+    end
+    for (int k = 1; k < 4; k++) begin
+      if (starts[k].gap != need || starts[k].cycle - starts[k - 1].cycle != length + need)
+        fail($sformatf("cs_high: CS_HIGH %0d, queued demand command %0d started %0d flash cycles after the one before with chip select high for %0d, expected %0d and %0d",
+                       value, k, starts[k].cycle - starts[k - 1].cycle, starts[k].gap, length + need, need));
+      else
+        pass_check();
+    end
+  endtask
+
+  // One line per burst on a port whose trackers alone are on, so the tracker runs two
+  // lines ahead and each continuous read is queued before the one before it ends. The
+  // port reads every line, so the ring never fills and the clock must not stop.
+  task automatic held_stream(logic [3:0] value, logic [31:0] base);
+    ahb_item_t items [$];
+    int unsigned held;
+    int unsigned stops;
+    set_cs_high(value, CFG_RESET, 4'b0100);
+    for (int k = 0; k < 48; k++) ospi_tb.u_d.add_burst(items, base + 32'(k * 32), INCR4, 4, 0);
+    held = ospi_tb.u_flash.held_lines;
+    stops = ospi_tb.u_flash.stop_cycles;
+    ospi_tb.u_d.run(items);
+    ospi_tb.drain_stream(1, base, 1, 48);
+    if (ospi_tb.u_flash.held_lines - held < 32)
+      fail($sformatf("cs_high: CS_HIGH %0d, a stream of 48 lines gave only %0d held lines",
+                     value, ospi_tb.u_flash.held_lines - held));
+    else
+      pass_check();
+    if (ospi_tb.u_flash.stop_cycles != stops)
+      fail($sformatf("cs_high: CS_HIGH %0d, clock stopped for %0d cycles in held reads of a stream that the port reads",
+                     value, ospi_tb.u_flash.stop_cycles - stops));
+    else
+      pass_check();
+    set_cs_high(value, CFG_RESET, 4'hF);
+  endtask
+
+  // a stride of two lines, so that every continuous read ends on its own
+  task automatic stride_stream(logic [31:0] base);
+    for (int k = 0; k < 4; k++) ospi_tb.line_read(3, base + 32'(k * 64));
+    ospi_tb.drain_stream(2, base, 2, 4);
+  endtask
+
+  // a demand miss on another port cancels the continuous read that follows the third
+  // read of a stream, at a later point of the read in each round
+  task automatic cancel_runs(logic [31:0] base);
+    int unsigned cuts;
+    cuts = 0;
+    for (int n = 0; n < 4; n++) begin
+      logic [31:0] stream;
+      int unsigned aborted;
+      stream = base + 32'(n * 32'h1000);
+      ospi_tb.line_read(0, stream);
+      ospi_tb.line_read(0, stream + 32);
+      ospi_tb.port_read(0, stream + 64);
+      for (int k = 0; !(cs_n === 1'b0 && !ospi_tb.u_flash.wrap && ospi_tb.u_flash.state != ospi_tb.u_flash.S_IDLE); k++) begin
+        @(posedge flash_clk);
+        if (k > 400) begin
+          fail("cs_high: no continuous read followed the third read of a stream");
+          break;
+        end
+      end
+      aborted = ospi_tb.u_flash.aborted;
+      repeat (n * 5) @(posedge flash_clk);
+      ospi_tb.port_read(2, base + 32'h8000 + 32'(n * 32'h1000 + 16));
+      ospi_tb.flash_quiet(16);
+      if (ospi_tb.u_flash.aborted != aborted) cuts++;
+      for (int k = 3; k < 5; k++) ospi_tb.line_read(1, stream + 32'(k * 32));
+    end
+    if (cuts == 0) fail("cs_high: no continuous read was ended early by a demand miss");
+  endtask
+
+  // a flash reset in a data phase while a stream and random reads run
+  task automatic reset_run(logic [31:0] base);
+    logic [31:0] status;
+    ospi_tb.set_stop(1'b0);
+    fork
+      begin
+        logic [31:0] addr;
+        addr = base;
+        while (!ospi_tb.u_dma.stop) begin
+          ospi_tb.port_burst(3, addr, INCR16, 16);
+          addr = addr + 128;
+        end
+      end
+      ospi_tb.port_random(2, 100000, base + 32'h8000, 256, 10);
+      begin
+        ospi_tb.core_cycles(600);
+        wait (ospi_tb.u_flash.state == ospi_tb.u_flash.S_DATA && ospi_tb.u_flash.data_count > 3);
+        #(1.3);
+        link_abort_ok = 1'b1;
+        ospi_tb.flash_rst_n = 1'b0;
+        for (int k = 0; k < 3; k++) ospi_tb.u_apb.read(REG_STATUS, status);
+        if (status[3] !== 1'b0) fail($sformatf("cs_high: FLASH_READY set during flash reset (STATUS %h)", status));
+        #(100.3);
+        ospi_tb.flash_rst_n = 1'b1;
+        ospi_tb.core_cycles(1200);
+        ospi_tb.set_stop(1'b1);
+      end
+    join
+    ospi_tb.wait_status(32'h8, 32'h8);
+    ospi_tb.flash_quiet();
+    link_abort_ok = 1'b0;
+  endtask
+
+  // a flash reset with nothing running
+  task automatic quiet_reset();
+    logic [31:0] status;
+    #(1.3);
+    ospi_tb.flash_rst_n = 1'b0;
+    for (int k = 0; k < 3; k++) ospi_tb.u_apb.read(REG_STATUS, status);
+    if (status[3] !== 1'b0) fail($sformatf("cs_high: FLASH_READY set during flash reset (STATUS %h)", status));
+    #(60.3);
+    ospi_tb.flash_rst_n = 1'b1;
+    ospi_tb.wait_status(32'h9, 32'h8);
+  endtask
+
+  task automatic value_run(logic [3:0] value, logic [31:0] base);
+    int unsigned need;
+    int unsigned from [4];
+    need = value == 0 ? 1 : value;
+    foreach (from[k]) from[k] = covered[k][need];
+    set_cs_high(value, CFG_RESET, 4'h0);
+    demand_queue(value, CFG_RESET, base);
+    held_stream(value, base + 32'h1_0000);
+    stride_stream(base + 32'h2_0000);
+    cancel_runs(base + 32'h3_0000);
+    reset_run(base + 32'h5_0000);
+    check_tracked(value);
+    foreach (from[k])
+      if (covered[k][need] == from[k])
+        fail($sformatf("cs_high: CS_HIGH %0d, no gap after %s was seen", value, after_name(k)));
+      else
+        pass_check();
+  endtask
+
+  // TIMING read-back and byte strobes, with no APPLY
+  task automatic timing_register();
+    logic [31:0] keep;
+    ospi_tb.u_apb.read(REG_TIMING, keep);
+    for (int v = 0; v < 16; v++) begin
+      ospi_tb.u_apb.write(REG_TIMING, {4'hF, 4'(v), ~keep[23:0]}, 4'b1000);
+      ospi_tb.u_apb.check(REG_TIMING, {4'h0, 4'(v), keep[23:0]});
+    end
+    ospi_tb.u_apb.write(REG_TIMING, 32'hF5C3_101F, 4'b0111);
+    ospi_tb.u_apb.check(REG_TIMING, 32'h0FC3_101F);
+    ospi_tb.u_apb.write(REG_TIMING, 32'h3A00_0000, 4'b1000);
+    ospi_tb.u_apb.check(REG_TIMING, 32'h0AC3_101F);
+    ospi_tb.u_apb.write(REG_TIMING, 32'hFFFF_FFFF);
+    ospi_tb.u_apb.check(REG_TIMING, 32'h0FFF_111F);
+    ospi_tb.u_apb.write(REG_TIMING, keep);
+    ospi_tb.u_apb.check(REG_TIMING, keep);
+  endtask
+
+  task automatic test_cs_high();
+    int values [4] = '{4, 1, 15, 0};
+    flash_cfg_t cfg;
+
+    set_cs_high(4'd4, CFG_RESET, 4'hF);
+    timing_register();
+    check_tracked(4'd4);
+
+    foreach (values[k]) value_run(4'(values[k]), 32'h0d40_0000 + 32'(k * 32'h10_0000));
+
+    // a mode cycle and other dummy lengths change the length of a command, not the gap
+    cfg = '{opcode: 32'h3BA2_6C1D, dummy: 5'd5, addr4: 1'b1, mode_en: 1'b1, mode_byte: 8'h96};
+    set_cs_high(4'd7, cfg, 4'h0);
+    demand_queue(4'd7, cfg, 32'h0d80_0000);
+    cfg = '{opcode: 32'h4A59_E2F1, dummy: 5'd0, addr4: 1'b0, mode_en: 1'b0, mode_byte: 8'h00};
+    set_cs_high(4'd15, cfg, 4'h0);
+    demand_queue(4'd15, cfg, 32'h00e4_0000);
+
+    // a TIMING write alone leaves the gap, and a flash reset reloads it from the register
+    set_cs_high(4'd1, CFG_RESET, 4'h0);
+    timing_cs_high = 4'd15;
+    ospi_tb.u_apb.write(REG_TIMING, timing_word(CFG_RESET));
+    demand_queue(4'd1, CFG_RESET, 32'h0d90_0000);
+    quiet_reset();
+    demand_queue(4'd15, CFG_RESET, 32'h0d91_0000);
+
+    // an APB reset returns TIMING to its reset value and leaves the flash shadow
+    set_cs_high(4'd12, CFG_RESET, 4'h0);
+    #(1.7);
+    ospi_tb.apb_rst_n = 1'b0;
+    ospi_tb.u_apb.idle(6);
+    #(2.9);
+    ospi_tb.apb_rst_n = 1'b1;
+    @(posedge apb_clk);
+    ospi_tb.u_apb.check(REG_TIMING, TIMING_RESET);
+    timing_cs_high = 4'd4;
+    demand_queue(4'd12, CFG_RESET, 32'h0d92_0000);
+
+    // APPLY of a new chip-select high time while a stream and random reads run
+    set_cs_high(4'd4, CFG_RESET, 4'hF);
+    ospi_tb.set_stop(1'b0);
+    fork
+      begin
+        logic [31:0] addr;
+        addr = 32'h0da0_0000;
+        while (!ospi_tb.u_dma.stop) begin
+          ospi_tb.port_burst(3, addr, INCR16, 16);
+          addr = addr + 128;
+        end
+      end
+      ospi_tb.port_random(2, 100000, 32'h0db0_0000, 512, 10);
+      begin
+        int order [5] = '{15, 0, 9, 1, 4};
+        ospi_tb.core_cycles(400);
+        foreach (order[k]) begin
+          set_cs_high(4'(order[k]), CFG_RESET, 4'hF);
+          ospi_tb.port_random(1, 12, 32'h0dc0_0000 + 32'(k * 32'h1_0000), 256, 10);
+        end
+        ospi_tb.set_stop(1'b1);
+      end
+    join
+    ospi_tb.flash_quiet();
+
+    $display("cs_high: %0d gaps checked", gaps_checked);
+    for (int v = 1; v < 16; v++)
+      if (covered[AFTER_WRAP][v] + covered[AFTER_CONT][v] + covered[AFTER_CANCEL][v] + covered[AFTER_RESET][v] != 0)
+        $display("cs_high: at least %0d cycles: %0d gaps after demand, %0d after continuous, %0d after early end, %0d after flash reset",
+                 v, covered[AFTER_WRAP][v], covered[AFTER_CONT][v], covered[AFTER_CANCEL][v], covered[AFTER_RESET][v]);
+    ospi_tb.check_counters(0, 0);
+  endtask
+
+endmodule
diff -ruN a/tb/ospi_tb_gray.sv b/tb/ospi_tb_gray.sv
--- a/tb/ospi_tb_gray.sv
+++ b/tb/ospi_tb_gray.sv
@@ -63,10 +63,9 @@
   wire flash_clear = ospi_tb.dut.u_link.u_reset.flash_clear;
   wire event_clear = ospi_tb.dut.core_rst;
 
-  // While the link is down the acknowledgement may follow the synchronized epoch, the
-  // core's stale one and then its cleared one. The core ignores it until the link is
-  // up, so those jumps count as part of the clear.
-  wire ack_clear = flash_clear | ~ospi_tb.dut.u_link.flash_up;
+  // The acknowledgement holds while the link is down and steps one count an edge
+  // once it is up, so only the flash side's clear may change it in more than one bit.
+  wire ack_clear = flash_clear;
 
   // core to flash
   ospi_tb_gray_count #(.WIDTH(3), .NAME("u_link.u_cmd_fifo.write_gray")) u_write (
diff -ruN a/tb/ospi_tb_pkg.sv b/tb/ospi_tb_pkg.sv
--- a/tb/ospi_tb_pkg.sv
+++ b/tb/ospi_tb_pkg.sv
@@ -15,7 +15,8 @@
                           REG_ERR_INJECT = 12'h028;
   localparam logic [31:0] ID_VALUE = 32'h4F53_5049;
   localparam logic [31:0] OPCODE_RESET = 32'hF30C_11EE;
-  localparam logic [31:0] TIMING_RESET = 32'h0000_0108;
+  // CS_HIGH in bits 27:24 resets to 4
+  localparam logic [31:0] TIMING_RESET = 32'h0400_0108;
 
   // what the data phase of an address phase must end with
   // EXP_RAW keeps the data for the test to judge
@@ -59,8 +60,11 @@
   localparam flash_cfg_t CFG_RESET = '{opcode: OPCODE_RESET, dummy: 5'd8, addr4: 1'b1,
                                        mode_en: 1'b0, mode_byte: 8'h00};
 
+  // CS_HIGH written with every configuration, so an APPLY keeps the chip-select high time
+  logic [3:0] timing_cs_high = 4'd4;
+
   function automatic logic [31:0] timing_word(flash_cfg_t cfg);
-    return {8'h00, cfg.mode_byte, 3'b000, cfg.mode_en, 3'b000, cfg.addr4, 3'b000, cfg.dummy};
+    return {4'h0, timing_cs_high, cfg.mode_byte, 3'b000, cfg.mode_en, 3'b000, cfg.addr4, 3'b000, cfg.dummy};
   endfunction
 
   // shared bench state
