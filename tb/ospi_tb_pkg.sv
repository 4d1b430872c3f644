`timescale 1ns / 1ps

package ospi_tb_pkg;

  // ahb codes
  localparam logic [1:0] IDLE = 2'b00, BUSY = 2'b01, NONSEQ = 2'b10, SEQ = 2'b11;
  localparam logic [2:0] SINGLE = 3'd0, INCR = 3'd1, WRAP4 = 3'd2, INCR4 = 3'd3,
                         WRAP8 = 3'd4, INCR8 = 3'd5, WRAP16 = 3'd6, INCR16 = 3'd7;

  // register map
  localparam logic [11:0] REG_ID = 12'h000, REG_CTRL = 12'h004, REG_STATUS = 12'h008,
                          REG_OPCODE = 12'h00C, REG_TIMING = 12'h010, REG_PREFETCH = 12'h014,
                          REG_INT_STATUS = 12'h018, REG_INT_ENABLE = 12'h01C,
                          REG_TAG_ERRORS = 12'h020, REG_PARITY_ERRORS = 12'h024,
                          REG_ERR_INJECT = 12'h028;
  localparam logic [31:0] ID_VALUE = 32'h4F53_5049;
  localparam logic [31:0] OPCODE_RESET = 32'hF30C_11EE;
  // CS_HIGH in bits 27:24 resets to 4
  localparam logic [31:0] TIMING_RESET = 32'h0400_0108;

  // what the data phase of an address phase must end with
  // EXP_RAW keeps the data for the test to judge
  typedef enum logic [2:0] {EXP_READ, EXP_ERROR, EXP_EITHER, EXP_NONE, EXP_OTHER, EXP_RAW} expect_t;

  typedef struct {
    logic [31:0] addr;
    logic [1:0]  trans;
    logic [2:0]  burst;
    logic [2:0]  size;
    logic        write;
    logic        other;    // addressed to another slave on the same bus
    logic        gated;    // presented only in cycles where hreadyout is high
    expect_t     expect_kind;
  } ahb_item_t;

  // work handed to a port master
  typedef enum logic [2:0] {OP_READ, OP_BURST, OP_WRITE_ERROR, OP_SIZE_ERROR, OP_RANDOM, OP_CODE} op_t;

  typedef struct {
    op_t         op;
    logic [31:0] addr;
    logic [2:0]  kind;
    logic [2:0]  size;
    int          beats;
    int          busy_pct;
    int          count;
    int          lines;
    int          error_pct;
  } port_cmd_t;

  // flash configuration as the flash model expects it
  typedef struct packed {
    logic [31:0] opcode;   // OPCODE register layout
    logic [4:0]  dummy;
    logic        addr4;
    logic        mode_en;
    logic [7:0]  mode_byte;
  } flash_cfg_t;

  localparam flash_cfg_t CFG_RESET = '{opcode: OPCODE_RESET, dummy: 5'd8, addr4: 1'b1,
                                       mode_en: 1'b0, mode_byte: 8'h00};

  // CS_HIGH written with every configuration, so an APPLY keeps the chip-select high time
  logic [3:0] timing_cs_high = 4'd4;

  function automatic logic [31:0] timing_word(flash_cfg_t cfg);
    return {4'h0, timing_cs_high, cfg.mode_byte, 3'b000, cfg.mode_en, 3'b000, cfg.addr4, 3'b000, cfg.dummy};
  endfunction

  // shared bench state
  int unsigned failures = 0;
  int unsigned checks = 0;
  flash_cfg_t  cfg_cur = CFG_RESET;
  flash_cfg_t  cfg_prev = CFG_RESET;
  bit          cfg_prev_ok = 1'b0;
  int unsigned flash_gen = 0;       // generation the flash returns for new commands
  int unsigned gen_new = 0;         // generation every accepted read may return
  int unsigned gen_old = 0;
  bit          old_ok = 1'b0;       // reads accepted now may still return gen_old
  bit          link_abort_ok = 1'b0;  // a reset may cut a command short
  bit          pins_unchecked = 1'b0; // shift mode and the resets after it
  int unsigned phy_latency = 2;
  int unsigned port_wait_limit = 20000;
  int unsigned fail_limit = 20;
  // bench inputs change this long after the clock edge, clear of the design's own updates
  realtime     drive_delay = 0.1;
  bit          trace = 1'b0;         // print every flash command and ahb transfer

  function automatic void fail(string msg);
    failures++;
    $display("BENCH FAIL %t: %s", $realtime, msg);
    if (failures >= fail_limit) begin
      $display("BENCH FAIL too many errors, stopping");
      $finish;
    end
  endfunction

  function automatic void pass_check();
    checks++;
  endfunction

  // flash contents: one byte per address and generation
  function automatic logic [7:0] flash_byte(logic [27:0] addr, int unsigned gen);
    logic [31:0] x;
    x = {4'h0, addr} * 32'h9E37_79B1;
    x = x ^ (gen * 32'h85EB_CA6B) ^ 32'h2545_F491;
    x = x ^ (x >> 15);
    x = x * 32'h2C1B_3C6D;
    x = x ^ (x >> 12);
    x = x * 32'h297A_2D39;
    x = x ^ (x >> 15);
    return x[7:0];
  endfunction

  function automatic logic [63:0] flash_dword(logic [31:0] haddr, int unsigned gen);
    logic [63:0] word;
    logic [27:0] base;
    base = {haddr[27:3], 3'b000};
    for (int k = 0; k < 8; k++) word[8*k +: 8] = flash_byte(base + 28'(k), gen);
    return word;
  endfunction

  // With gen_per_command set, every flash command returns a generation of its own, and
  // a read may return only a line that some command delivered in all 16 data cycles.
  bit          gen_per_command = 1'b0;
  localparam int DELIVERIES = 8192;
  int unsigned delivery_line [DELIVERIES];
  int unsigned delivery_gen [DELIVERIES];
  int          delivery_count = 0;

  function automatic void record_delivery(int unsigned line, int unsigned gen);
    delivery_line[delivery_count % DELIVERIES] = line;
    delivery_gen[delivery_count % DELIVERIES] = gen;
    delivery_count++;
  endfunction

  function automatic bit delivered(logic [31:0] haddr, logic [63:0] data);
    int unsigned line;
    line = int'(haddr[27:5]);
    for (int k = delivery_count - 1; k >= 0 && k >= delivery_count - DELIVERIES; k--)
      if (delivery_line[k % DELIVERIES] == line && flash_dword(haddr, delivery_gen[k % DELIVERIES]) === data)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic string port_name(int index);
    case (index)
      0: return "i0";
      1: return "i1";
      2: return "d";
      default: return "dma";
    endcase
  endfunction

  function automatic string burst_name(logic [2:0] burst);
    case (burst)
      SINGLE: return "SINGLE";
      INCR: return "INCR";
      WRAP4: return "WRAP4";
      INCR4: return "INCR4";
      WRAP8: return "WRAP8";
      INCR8: return "INCR8";
      WRAP16: return "WRAP16";
      default: return "INCR16";
    endcase
  endfunction

  // next address of a burst beat of 8 bytes
  function automatic logic [31:0] next_beat(logic [31:0] addr, logic [2:0] burst);
    logic [31:0] span;
    case (burst)
      WRAP4: span = 32;
      WRAP8: span = 64;
      WRAP16: span = 128;
      default: span = 0;
    endcase
    if (span == 0) return addr + 8;
    return (addr & ~(span - 1)) | ((addr + 8) & (span - 1));
  endfunction

  function automatic int burst_beats(logic [2:0] burst, int incr_beats);
    case (burst)
      SINGLE: return 1;
      INCR: return incr_beats;
      WRAP4, INCR4: return 4;
      WRAP8, INCR8: return 8;
      default: return 16;
    endcase
  endfunction

endpackage
