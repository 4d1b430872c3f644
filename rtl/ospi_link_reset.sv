module ospi_link_reset (
  // core side
  input  logic core_clk,
  input  logic core_gclk,
  input  logic core_rst,
  input  logic core_hold,
  output logic core_up,
  output logic core_clear,
  // flash side
  input  logic flash_clk,
  input  logic flash_rst,
  input  logic flash_cfg_ready,
  output logic flash_up,
  output logic flash_clear
);

  typedef enum logic [1:0] {
    CORE_DOWN,
    CORE_CLEAR,
    CORE_REQUEST,
    CORE_UP
  } core_state_t;

  typedef enum logic [1:0] {
    FLASH_FAULT,
    FLASH_CLEAR,
    FLASH_IDLE,
    FLASH_UP
  } flash_state_t;

  core_state_t core_state;
  core_state_t core_state_next;
  flash_state_t flash_state;
  flash_state_t flash_state_next;
  logic [3:0] clear_count;
  logic request;
  logic acknowledge;
  logic fault;
  logic request_sync;
  logic acknowledge_sync;
  logic fault_sync;

  ospi_sync #(.WIDTH(2)) u_core_sync (
    .clk(core_clk),
    .d  ({acknowledge, fault}),
    .q  ({acknowledge_sync, fault_sync})
  );

  ospi_sync #(.WIDTH(1)) u_flash_sync (
    .clk(flash_clk),
    .d  (request),
    .q  (request_sync)
  );

  // core side: hold the core halves, clear them once the flash side has let go and
  // no install reads the ring, then request the link
  always_comb begin
    core_state_next = core_state;
    case (core_state)
      CORE_DOWN: begin
        if (~acknowledge_sync & ~fault_sync & ~core_hold) begin
          core_state_next = CORE_CLEAR;
        end
      end
      CORE_CLEAR: begin
        if ((clear_count == 4'd15) & ~acknowledge_sync & ~fault_sync) begin
          core_state_next = CORE_REQUEST;
        end
      end
      CORE_REQUEST: begin
        if (fault_sync) begin
          core_state_next = CORE_DOWN;
        end else if (acknowledge_sync) begin
          core_state_next = CORE_UP;
        end
      end
      default: begin
        if (~acknowledge_sync | fault_sync) begin
          core_state_next = CORE_DOWN;
        end
      end
    endcase
  end

  // The request stays low for at least seventeen cycles, the clear and the cycle before
  // it, longer than the flash side's synchronizer and the way back. The flash side can
  // still acknowledge a request that a short core reset has withdrawn until the fall
  // reaches it, so that acknowledgement is seen before the clear ends, and the clear
  // runs again until acknowledge and fault both read 0. The flash side also samples the
  // cleared pointers before it can see the new request.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      core_state <= CORE_DOWN;
      request <= 1'b0;
      core_up <= 1'b0;
      core_clear <= 1'b0;
    end else begin
      core_state <= core_state_next;
      request <= (core_state_next == CORE_REQUEST) | (core_state_next == CORE_UP);
      core_up <= core_state_next == CORE_UP;
      core_clear <= core_state_next == CORE_CLEAR;
    end
  end

  // The counter sits behind the sequencer gate, which core_clear holds open for the
  // whole clear. It leaves CORE_CLEAR only by wrapping from 15, so it is 0 elsewhere.
  always_ff @(posedge core_gclk) begin
    if (core_rst) begin
      clear_count <= 4'd0;
    end else begin
      clear_count <= (core_state == CORE_CLEAR) ? clear_count + 4'd1 : 4'd0;
    end
  end

  // flash side: a reset raises fault, and the flash halves clear once the core has
  // dropped its request
  always_comb begin
    flash_state_next = flash_state;
    case (flash_state)
      FLASH_FAULT: begin
        if (~request_sync) begin
          flash_state_next = FLASH_CLEAR;
        end
      end
      FLASH_CLEAR: begin
        flash_state_next = FLASH_IDLE;
      end
      FLASH_IDLE: begin
        if (request_sync & flash_cfg_ready) begin
          flash_state_next = FLASH_UP;
        end
      end
      default: begin
        if (~request_sync) begin
          flash_state_next = FLASH_CLEAR;
        end
      end
    endcase
  end

  always_ff @(posedge flash_clk) begin
    if (flash_rst) begin
      flash_state <= FLASH_FAULT;
      fault <= 1'b1;
      acknowledge <= 1'b0;
      flash_up <= 1'b0;
      flash_clear <= 1'b0;
    end else begin
      flash_state <= flash_state_next;
      fault <= flash_state_next == FLASH_FAULT;
      acknowledge <= flash_state_next == FLASH_UP;
      flash_up <= flash_state_next == FLASH_UP;
      flash_clear <= flash_state_next == FLASH_CLEAR;
    end
  end

endmodule
