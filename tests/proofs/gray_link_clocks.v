// core_clk at 800 MHz and flash_clk at 200 MHz, one global step a core half period,
// each flash edge midway between two core edges
module gray_link_clocks (
  input  wire        core_cfg_ready_in,
  input  wire        flash_cfg_ready_in,
  input  wire        flash_load_wait_in,
  input  wire        port_req,
  input  wire [22:0] port_line,
  input  wire [1:0]  port_word,
  input  wire [1:0]  port_id,
  input  wire        hit,
  input  wire        invalidate_in,
  input  wire [31:0] flash_opcode,
  input  wire [4:0]  flash_dummy,
  input  wire        flash_addr4,
  input  wire        flash_mode_en,
  input  wire [7:0]  flash_mode_byte,
  input  wire [15:0] phy_dq_in,
  output wire        bad
);

  reg       core_clk = 1'b0;
  reg [2:0] phase = 3'd0;

  always @($global_clock) begin
    core_clk <= ~core_clk;
    phase <= phase + 3'd1;
  end

  gray_link_check u_check (
    .core_clk          (core_clk),
    .flash_clk         (phase[2]),
    .core_cfg_ready_in (core_cfg_ready_in),
    .flash_cfg_ready_in(flash_cfg_ready_in),
    .flash_load_wait_in(flash_load_wait_in),
    .port_req          (port_req),
    .port_line         (port_line),
    .port_word         (port_word),
    .port_id           (port_id),
    .hit               (hit),
    .invalidate_in     (invalidate_in),
    .flash_opcode      (flash_opcode),
    .flash_dummy       (flash_dummy),
    .flash_addr4       (flash_addr4),
    .flash_mode_en     (flash_mode_en),
    .flash_mode_byte   (flash_mode_byte),
    .phy_dq_in         (phy_dq_in),
    .bad               (bad)
  );

endmodule
