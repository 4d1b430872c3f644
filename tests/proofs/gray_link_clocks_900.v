// core_clk at 900 MHz and flash_clk at 200 MHz: in each 10 ns, 18 core edges and 4 flash
// edges at 20 distinct times, one global step each. Counted in eighteenths of a ns, core
// edges fall every 10 and flash edges at 5, 50, 95 and 140, so a flash edge lies midway
// between two core edges and on a core edge in turn, and a flash cycle holds four or five
// core edges.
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

  // edge times 0, 5, 10, 20, 30, 40, 50, 60, 70, 80, 90, 95, 100, 110, 120, 130, 140, 150, 160, 170
  localparam [19:0] CORE_EDGES  = 20'b1111_1111_0111_1111_1101;
  localparam [19:0] FLASH_EDGES = 20'b0001_0000_1000_0100_0010;

  reg       core_clk = 1'b0;
  reg       flash_clk = 1'b0;
  reg [4:0] step = 5'd0;

  always @($global_clock) begin
    core_clk <= core_clk ^ CORE_EDGES[step];
    flash_clk <= flash_clk ^ FLASH_EDGES[step];
    step <= (step == 5'd19) ? 5'd0 : step + 5'd1;
  end

  gray_link_check u_check (
    .core_clk          (core_clk),
    .flash_clk         (flash_clk),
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
