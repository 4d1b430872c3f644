module ospi_config (
  input  logic        apb_clk,
  input  logic        apb_rst,
  input  logic        scan_en,
  input  logic        test_mode,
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
  // core side
  input  logic        core_clk,
  input  logic        core_rst,
  output logic [3:0]  pf_enable,
  output logic        core_cfg_ready,
  output logic [1:0]  err_inject,
  input  logic [1:0]  err_inject_taken,
  output logic        invalidate_req,
  input  logic        invalidate_busy,
  input  logic        tag_fail,
  input  logic        parity_fail,
  input  logic        core_ready,
  // flash side
  input  logic        flash_clk,
  input  logic        flash_rst,
  input  logic        flash_load_ok,
  output logic        flash_load_wait,
  output logic [31:0] flash_opcode,
  output logic [4:0]  flash_dummy,
  output logic        flash_addr4,
  output logic        flash_mode_en,
  output logic [7:0]  flash_mode_byte,
  output logic [3:0]  flash_cs_high,
  output logic        flash_cfg_ready,
  input  logic        flash_ready
);

  // pprot is ignored, and nothing here is idled in test mode
  logic unused_inputs;

  assign unused_inputs = ^{apb_pprot, test_mode};

  // register file clock gate
  logic apb_gclk;
  logic gate_enable;
  logic access_pending;
  logic sync_gate_request;
  logic tag_pending;
  logic parity_pending;

  assign gate_enable = apb_rst | access_pending | sync_gate_request | tag_pending | parity_pending;

  ospi_clock_gate u_regs_gate (
    .clk        (apb_clk),
    .enable     (gate_enable),
    .test_enable(scan_en),
    .gclk       (apb_gclk)
  );

  // core shadow and event count gate, opened by the synchronized load request and by
  // the registered check failures
  logic core_gclk;
  logic core_gate_request;
  logic core_enable;

  assign core_enable = core_rst | core_gate_request | tag_fail | parity_fail;

  ospi_clock_gate u_core_gate (
    .clk        (core_clk),
    .enable     (core_enable),
    .test_enable(scan_en),
    .gclk       (core_gclk)
  );

  // registers
  logic [31:0] reg_opcode;
  logic [4:0]  reg_dummy;
  logic        reg_addr4;
  logic        reg_mode_en;
  logic [7:0]  reg_mode_byte;
  logic [3:0]  reg_cs_high;
  logic [3:0]  reg_prefetch;
  logic [1:0]  reg_err_inject;
  logic        apply_write;
  logic        invalidate_write;
  logic        tag_clear;
  logic        parity_clear;
  logic [1:0]  err_inject_done;
  logic        invalidate_done;
  logic        apply_busy;
  logic        invalidate_status;
  logic        core_status;
  logic        flash_status;
  logic [15:0] tag_errors;
  logic [15:0] parity_errors;
  logic        tag_counted;
  logic        parity_counted;

  ospi_apb_regs u_regs (
    .clk             (apb_clk),
    .gclk            (apb_gclk),
    .rst             (apb_rst),
    .psel            (apb_psel),
    .penable         (apb_penable),
    .pwrite          (apb_pwrite),
    .paddr           (apb_paddr),
    .pwdata          (apb_pwdata),
    .pstrb           (apb_pstrb),
    .prdata          (apb_prdata),
    .pready          (apb_pready),
    .pslverr         (apb_pslverr),
    .irq             (irq),
    .access_pending  (access_pending),
    .opcode          (reg_opcode),
    .dummy           (reg_dummy),
    .addr4           (reg_addr4),
    .mode_en         (reg_mode_en),
    .mode_byte       (reg_mode_byte),
    .cs_high         (reg_cs_high),
    .prefetch        (reg_prefetch),
    .err_inject      (reg_err_inject),
    .apply_write     (apply_write),
    .invalidate_write(invalidate_write),
    .tag_clear       (tag_clear),
    .parity_clear    (parity_clear),
    .err_inject_taken(err_inject_done),
    .invalidate_done (invalidate_done),
    .check_fail      (tag_counted | parity_counted),
    .apply_busy      (apply_busy),
    .invalidate_busy (invalidate_status),
    .core_ready      (core_status),
    .flash_ready     (flash_status),
    .tag_errors      (tag_errors),
    .parity_errors   (parity_errors)
  );

  // shadows, injection, invalidate and status crossings
  ospi_config_sync u_sync (
    .apb_clk          (apb_clk),
    .apb_gclk         (apb_gclk),
    .apb_rst          (apb_rst),
    .apply_write      (apply_write),
    .invalidate_write (invalidate_write),
    .reg_opcode       (reg_opcode),
    .reg_dummy        (reg_dummy),
    .reg_addr4        (reg_addr4),
    .reg_mode_en      (reg_mode_en),
    .reg_mode_byte    (reg_mode_byte),
    .reg_cs_high      (reg_cs_high),
    .reg_prefetch     (reg_prefetch),
    .reg_err_inject   (reg_err_inject),
    .err_inject_done  (err_inject_done),
    .invalidate_done  (invalidate_done),
    .apply_busy       (apply_busy),
    .invalidate_status(invalidate_status),
    .core_status      (core_status),
    .flash_status     (flash_status),
    .gate_request     (sync_gate_request),
    .core_clk         (core_clk),
    .core_gclk        (core_gclk),
    .core_rst         (core_rst),
    .core_gate_request(core_gate_request),
    .pf_enable        (pf_enable),
    .core_cfg_ready   (core_cfg_ready),
    .err_inject       (err_inject),
    .err_inject_taken (err_inject_taken),
    .invalidate_req   (invalidate_req),
    .invalidate_busy  (invalidate_busy),
    .core_ready       (core_ready),
    .flash_clk        (flash_clk),
    .flash_rst        (flash_rst),
    .scan_en          (scan_en),
    .flash_load_ok    (flash_load_ok),
    .flash_load_wait  (flash_load_wait),
    .flash_opcode     (flash_opcode),
    .flash_dummy      (flash_dummy),
    .flash_addr4      (flash_addr4),
    .flash_mode_en    (flash_mode_en),
    .flash_mode_byte  (flash_mode_byte),
    .flash_cs_high    (flash_cs_high),
    .flash_cfg_ready  (flash_cfg_ready),
    .flash_ready      (flash_ready)
  );

  // check failure counters
  ospi_event_sync u_tag_events (
    .core_clk   (core_clk),
    .core_gclk  (core_gclk),
    .core_rst   (core_rst),
    .event_pulse(tag_fail),
    .apb_clk    (apb_clk),
    .apb_gclk   (apb_gclk),
    .apb_rst    (apb_rst),
    .clear      (tag_clear),
    .count      (tag_errors),
    .pending    (tag_pending),
    .counted    (tag_counted)
  );

  ospi_event_sync u_parity_events (
    .core_clk   (core_clk),
    .core_gclk  (core_gclk),
    .core_rst   (core_rst),
    .event_pulse(parity_fail),
    .apb_clk    (apb_clk),
    .apb_gclk   (apb_gclk),
    .apb_rst    (apb_rst),
    .clear      (parity_clear),
    .count      (parity_errors),
    .pending    (parity_pending),
    .counted    (parity_counted)
  );

endmodule
