`timescale 1ns / 1ps

module power_dump;

  ospi_tb bench ();

  string       test = "workload";
  string       activity = "activity.vcd";
  int unsigned settle_cycles = 4000;
  int unsigned window_cycles = 8000;
  realtime     window_start;
  realtime     window_end;

  // steady phase of the run, in core cycles from its own start
  task automatic wait_for_window();
    wait (bench.start_test);
    if (test == "workload") begin
      repeat (settle_cycles) @(posedge bench.core_clk);
    end else if (test == "fullload") begin
      // counted from the start of the steady phase, after the warm-up
      wait (bench.fullload_steady);
      repeat (settle_cycles) @(posedge bench.core_clk);
    end else if (test == "idle") begin
      // the idle loop begins once the flash clock has been still for 200 cycles
      wait (bench.u_flash.still >= 200 && bench.phy_cs_n === 1'b1);
      repeat (settle_cycles) @(posedge bench.core_clk);
    end else begin
      $display("power_dump: ERROR no window for test %s", test);
      $finish;
    end
  endtask

  // the run must stay in its steady phase for the whole window
  bit dumping = 1'b0;
  bit phase_left = 1'b0;

  always @(posedge bench.core_clk) begin
    if (dumping) begin
      if (test == "workload" && bench.apb_stop) phase_left = 1'b1;
      if (test == "fullload") begin
        if (!bench.fullload_steady) phase_left = 1'b1;
        for (int p = 0; p < 4; p++)
          if (bench.hsel[p] !== 1'b1 || bench.htrans[p][1] !== 1'b1) phase_left = 1'b1;
      end
      if (test == "idle") begin
        if (bench.phy_cs_n !== 1'b1) phase_left = 1'b1;
        for (int p = 0; p < 4; p++)
          if (bench.hsel[p] === 1'b1 && bench.htrans[p][1] !== 1'b0) phase_left = 1'b1;
      end
    end
  end

  // full load keeps chip select low and the flash clock running
  always @(posedge bench.flash_clk) begin
    if (dumping && test == "fullload" && (bench.phy_cs_n !== 1'b0 || bench.phy_sck_en !== 1'b1))
      phase_left = 1'b1;
  end

  // The netlist starts from a random state, so chip select can be low at the first flash
  // clock edge, before the reset has reached the engine. The flash model sees it high until
  // every reset has released.
  initial begin
    force bench.phy_cs_n = 1'b1;
    wait (bench.core_rst_n === 1'b1 && bench.flash_rst_n === 1'b1 && bench.apb_rst_n === 1'b1);
    release bench.phy_cs_n;
  end

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("activity=%s", activity));
    void'($value$plusargs("settle_cycles=%d", settle_cycles));
    void'($value$plusargs("window_cycles=%d", window_cycles));
    // the steady phase outlasts the window
    if (test == "fullload") bench.fullload_cycles = settle_cycles + window_cycles + 500;

    wait_for_window();
    @(negedge bench.core_clk);
    window_start = $realtime;
    $dumpfile(activity);
    $dumpvars(1, bench.dut);
    dumping = 1'b1;
    repeat (window_cycles) @(posedge bench.core_clk);
    @(negedge bench.core_clk);
    dumping = 1'b0;
    $dumpoff;
    $dumpflush;
    window_end = $realtime;
    $display("power_dump: window %0.3f ns to %0.3f ns, %0d core cycles, test %s, %s",
             window_start, window_end, window_cycles, test, phase_left || ospi_tb_pkg::failures != 0 ? "PHASE LEFT" : "steady");
  end

endmodule
