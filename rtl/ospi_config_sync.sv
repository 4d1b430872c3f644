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
  input  logic        core_rst,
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
  input  logic        flash_load_ok,
  output logic [31:0] flash_opcode,
  output logic [4:0]  flash_dummy,
  output logic        flash_addr4,
  output logic        flash_mode_en,
  output logic [7:0]  flash_mode_byte,
  output logic        flash_cfg_ready,
  input  logic        flash_ready
);

  // the acknowledge flops of the core and flash sides have no reset and follow the
  // synchronized request. A reset of that domain during a transfer then neither
  // strands the APB side nor lets a stale request sample a changing holding register.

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

  // holding registers, loaded one cycle before the request rises
  logic [3:0]  core_hold;
  logic [31:0] flash_hold_opcode;
  logic [4:0]  flash_hold_dummy;
  logic        flash_hold_addr4;
  logic        flash_hold_mode_en;
  logic [7:0]  flash_hold_mode_byte;

  always_ff @(posedge apb_gclk) begin
    if (core_start) begin
      core_hold <= reg_prefetch;
    end
    if (flash_start) begin
      flash_hold_opcode <= reg_opcode;
      flash_hold_dummy <= reg_dummy;
      flash_hold_addr4 <= reg_addr4;
      flash_hold_mode_en <= reg_mode_en;
      flash_hold_mode_byte <= reg_mode_byte;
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

  always_ff @(posedge core_clk) begin
    core_ack <= core_req_sync;
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      pf_enable <= 4'hF;
      core_cfg_ready <= 1'b0;
      core_reload <= 1'b1;
    end else if (core_load) begin
      pf_enable <= core_hold;
      core_cfg_ready <= 1'b1;
      core_reload <= 1'b0;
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

  always_ff @(posedge flash_clk) begin
    flash_ack <= flash_req_sync & (flash_ack | flash_load_ok);
  end

  always_ff @(posedge flash_clk) begin
    if (flash_rst) begin
      flash_opcode <= 32'hF30C11EE;
      flash_dummy <= 5'd8;
      flash_addr4 <= 1'b1;
      flash_mode_en <= 1'b0;
      flash_mode_byte <= 8'd0;
      flash_cfg_ready <= 1'b0;
      flash_reload <= 1'b1;
    end else if (flash_load) begin
      flash_opcode <= flash_hold_opcode;
      flash_dummy <= flash_hold_dummy;
      flash_addr4 <= flash_hold_addr4;
      flash_mode_en <= flash_hold_mode_en;
      flash_mode_byte <= flash_hold_mode_byte;
      flash_cfg_ready <= 1'b1;
      flash_reload <= 1'b0;
    end
  end

endmodule
