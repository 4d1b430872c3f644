module ospi_config_sync (
  // apb side
  input  logic        apb_clk,
  input  logic        apb_gclk,
  input  logic        apb_rst,
  input  logic        apply_write,
  input  logic        invalidate_write,
  input  logic [31:0] reg_opcode,
  input  logic [4:0]  reg_dummy,
  input  logic        reg_addr4,
  input  logic        reg_mode_en,
  input  logic [7:0]  reg_mode_byte,
  input  logic [3:0]  reg_cs_high,
  input  logic [3:0]  reg_prefetch,
  input  logic [1:0]  reg_err_inject,
  output logic [1:0]  err_inject_done,
  output logic        invalidate_done,
  output logic        apply_busy,
  output logic        invalidate_status,
  output logic        core_status,
  output logic        flash_status,
  output logic        gate_request,
  // core side
  input  logic        core_clk,
  input  logic        core_gclk,
  input  logic        core_rst,
  output logic        core_gate_request,
  output logic [3:0]  pf_enable,
  output logic        core_cfg_ready,
  output logic [1:0]  err_inject,
  input  logic [1:0]  err_inject_taken,
  output logic        invalidate_req,
  input  logic        invalidate_busy,
  input  logic        core_ready,
  // flash side
  input  logic        flash_clk,
  input  logic        flash_rst,
  input  logic        scan_en,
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

  // The acknowledge flops of the core and flash sides have no reset and follow the
  // synchronized request, so a domain in reset acknowledges a transfer at once and
  // loads nothing. A reset during a transfer then neither strands the APB side nor lets
  // a stale request sample a changing holding register.

  // acknowledges and reload requests
  logic core_ack_sync;
  logic flash_ack_sync;
  logic core_reload_sync;
  logic flash_reload_sync;
  logic [1:0] inject_ack_sync;
  logic invalidate_ack_sync;

  logic core_ack;
  logic flash_ack;
  logic core_reload;
  logic flash_reload;
  logic [1:0] inject_ack;
  logic invalidate_ack;

  ospi_sync #(.WIDTH(7)) u_apb_sync (
    .clk(apb_clk),
    .d  ({core_ack, flash_ack, core_reload, flash_reload, inject_ack, invalidate_ack}),
    .q  ({core_ack_sync, flash_ack_sync, core_reload_sync, flash_reload_sync, inject_ack_sync, invalidate_ack_sync})
  );

  // core shadow transfer
  logic core_pending;
  logic core_loaded;
  logic core_req;
  logic core_start;

  assign core_start = (core_pending | core_reload_sync) & ~core_loaded & ~core_req & ~core_ack_sync;

  always_ff @(posedge apb_clk) begin
    if (apb_rst) begin
      core_pending <= 1'b0;
      core_loaded <= 1'b0;
      core_req <= 1'b0;
    end else begin
      core_pending <= apply_write | (core_pending & ~core_start);
      core_loaded <= core_start;
      core_req <= core_loaded | (core_req & ~core_ack_sync);
    end
  end

  // flash shadow transfer
  logic flash_pending;
  logic flash_loaded;
  logic flash_req;
  logic flash_start;

  assign flash_start = (flash_pending | flash_reload_sync) & ~flash_loaded & ~flash_req & ~flash_ack_sync;

  always_ff @(posedge apb_clk) begin
    if (apb_rst) begin
      flash_pending <= 1'b0;
      flash_loaded <= 1'b0;
      flash_req <= 1'b0;
    end else begin
      flash_pending <= apply_write | (flash_pending & ~flash_start);
      flash_loaded <= flash_start;
      flash_req <= flash_loaded | (flash_req & ~flash_ack_sync);
    end
  end

  // Every transfer, APPLY or reload, carries this copy of the last APPLY. A reload
  // must not take the registers, which may hold writes that no APPLY has taken.
  logic [31:0] applied_opcode;
  logic [4:0]  applied_dummy;
  logic        applied_addr4;
  logic        applied_mode_en;
  logic [7:0]  applied_mode_byte;
  logic [3:0]  applied_cs_high;
  logic [3:0]  applied_prefetch;

  always_ff @(posedge apb_gclk) begin
    if (apb_rst) begin
      applied_opcode <= 32'hF30C11EE;
      applied_dummy <= 5'd8;
      applied_addr4 <= 1'b1;
      applied_mode_en <= 1'b0;
      applied_mode_byte <= 8'd0;
      applied_cs_high <= 4'd4;
      applied_prefetch <= 4'hF;
    end else if (apply_write) begin
      applied_opcode <= reg_opcode;
      applied_dummy <= reg_dummy;
      applied_addr4 <= reg_addr4;
      applied_mode_en <= reg_mode_en;
      applied_mode_byte <= reg_mode_byte;
      applied_cs_high <= reg_cs_high;
      applied_prefetch <= reg_prefetch;
    end
  end

  // holding registers, loaded one cycle before the request rises
  logic [3:0]  core_hold;
  logic [31:0] flash_hold_opcode;
  logic [4:0]  flash_hold_dummy;
  logic        flash_hold_addr4;
  logic        flash_hold_mode_en;
  logic [7:0]  flash_hold_mode_byte;
  logic [3:0]  flash_hold_cs_high;

  always_ff @(posedge apb_gclk) begin
    if (core_start) begin
      core_hold <= applied_prefetch;
    end
    if (flash_start) begin
      flash_hold_opcode <= applied_opcode;
      flash_hold_dummy <= applied_dummy;
      flash_hold_addr4 <= applied_addr4;
      flash_hold_mode_en <= applied_mode_en;
      flash_hold_mode_byte <= applied_mode_byte;
      flash_hold_cs_high <= applied_cs_high;
    end
  end

  assign apply_busy = core_pending | core_loaded | core_req | core_ack_sync | flash_pending | flash_loaded | flash_req | flash_ack_sync;

  // error injection requests
  logic [1:0] inject_req;

  always_ff @(posedge apb_clk) begin
    if (apb_rst) begin
      inject_req <= 2'd0;
    end else begin
      inject_req <= reg_err_inject & ~inject_ack_sync;
    end
  end

  assign err_inject_done = inject_req & inject_ack_sync;

  // invalidate request
  logic invalidate_pending;
  logic invalidate_request;
  logic invalidate_start;

  assign invalidate_start = invalidate_pending & ~invalidate_request & ~invalidate_ack_sync;

  always_ff @(posedge apb_clk) begin
    if (apb_rst) begin
      invalidate_pending <= 1'b0;
      invalidate_request <= 1'b0;
    end else begin
      invalidate_pending <= invalidate_write | (invalidate_pending & ~invalidate_start);
      invalidate_request <= invalidate_start | (invalidate_request & ~invalidate_ack_sync);
    end
  end

  assign invalidate_done = invalidate_request & invalidate_ack_sync;
  assign invalidate_status = invalidate_pending | invalidate_request;

  // readiness of the other domains
  logic core_ready_sync;
  logic core_cfg_ready_sync;
  logic flash_ready_sync;
  logic flash_cfg_ready_sync;

  ospi_sync #(.WIDTH(4)) u_status_sync (
    .clk(apb_clk),
    .d  ({core_ready, core_cfg_ready, flash_ready, flash_cfg_ready}),
    .q  ({core_ready_sync, core_cfg_ready_sync, flash_ready_sync, flash_cfg_ready_sync})
  );

  assign core_status = core_ready_sync & core_cfg_ready_sync;
  assign flash_status = flash_ready_sync & flash_cfg_ready_sync;

  assign gate_request = core_start | flash_start | (|err_inject_done) | invalidate_done;

  // core side

  logic core_req_sync;
  logic [1:0] inject_req_sync;
  logic invalidate_req_sync;

  ospi_sync #(.WIDTH(4)) u_core_sync (
    .clk(core_clk),
    .d  ({core_req, inject_req, invalidate_request}),
    .q  ({core_req_sync, inject_req_sync, invalidate_req_sync})
  );

  // core shadow
  logic core_load;

  assign core_load = core_req_sync & ~core_ack;
  assign core_gate_request = core_load;

  always_ff @(posedge core_clk) begin
    core_ack <= core_req_sync;
  end

  always_ff @(posedge core_gclk) begin
    if (core_rst) begin
      pf_enable <= 4'hF;
      core_cfg_ready <= 1'b0;
    end else if (core_load) begin
      pf_enable <= core_hold;
      core_cfg_ready <= 1'b1;
    end
  end

  // reload request, from the release until the shadow has loaded
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      core_reload <= 1'b0;
    end else begin
      core_reload <= ~core_cfg_ready & ~core_load;
    end
  end

  // error injection, held until the refill unit takes it
  logic [1:0] inject_taken;

  assign inject_taken = err_inject & err_inject_taken;

  always_ff @(posedge core_clk) begin
    inject_ack <= inject_req_sync & (inject_ack | inject_taken);
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      err_inject <= 2'd0;
    end else begin
      err_inject <= inject_req_sync & ~inject_ack & ~inject_taken;
    end
  end

  // invalidate, one pulse per request, acknowledged when the link goes idle
  logic invalidate_wait;
  logic invalidate_finished;

  assign invalidate_finished = invalidate_wait & ~invalidate_busy;

  always_ff @(posedge core_clk) begin
    invalidate_ack <= invalidate_req_sync & (invalidate_ack | invalidate_finished);
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      invalidate_req <= 1'b0;
      invalidate_wait <= 1'b0;
    end else begin
      invalidate_req <= invalidate_req_sync & ~invalidate_ack & ~invalidate_req & ~invalidate_wait;
      invalidate_wait <= invalidate_req | (invalidate_wait & invalidate_busy);
    end
  end

  // flash side

  logic flash_req_sync;

  ospi_sync #(.WIDTH(1)) u_flash_sync (
    .clk(flash_clk),
    .d  (flash_req),
    .q  (flash_req_sync)
  );

  // flash shadow, loaded only between commands
  logic flash_load;

  assign flash_load = flash_req_sync & ~flash_ack & flash_load_ok;

  // a held read ends at its next line boundary while a load waits
  assign flash_load_wait = flash_req_sync & ~flash_ack;

  always_ff @(posedge flash_clk) begin
    flash_ack <= flash_req_sync & (flash_ack | flash_load_ok | flash_rst);
  end

  // shadow gate, open from the synchronized request until the acknowledge
  logic flash_enable;
  logic flash_gclk;

  assign flash_enable = flash_rst | (flash_req_sync & ~flash_ack);

  ospi_clock_gate u_flash_gate (
    .clk        (flash_clk),
    .enable     (flash_enable),
    .test_enable(scan_en),
    .gclk       (flash_gclk)
  );

  always_ff @(posedge flash_gclk) begin
    if (flash_rst) begin
      flash_opcode <= 32'hF30C11EE;
      flash_dummy <= 5'd8;
      flash_addr4 <= 1'b1;
      flash_mode_en <= 1'b0;
      flash_mode_byte <= 8'd0;
      flash_cs_high <= 4'd4;
      flash_cfg_ready <= 1'b0;
    end else if (flash_load) begin
      flash_opcode <= flash_hold_opcode;
      flash_dummy <= flash_hold_dummy;
      flash_addr4 <= flash_hold_addr4;
      flash_mode_en <= flash_hold_mode_en;
      flash_mode_byte <= flash_hold_mode_byte;
      flash_cs_high <= flash_hold_cs_high;
      flash_cfg_ready <= 1'b1;
    end
  end

  // reload request, from the release until the shadow has loaded
  always_ff @(posedge flash_clk) begin
    if (flash_rst) begin
      flash_reload <= 1'b0;
    end else begin
      flash_reload <= ~flash_cfg_ready & ~flash_load;
    end
  end

endmodule
