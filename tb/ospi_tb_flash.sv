`timescale 1ns / 1ps

module ospi_tb_flash (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,
  input  logic        cs_n,
  input  logic        sck_en,
  input  logic        dq_oe,
  input  logic [15:0] dq_out,
  output logic [15:0] dq_in,
  output logic        dq_in_valid
);

  import ospi_tb_pkg::*;

  typedef enum logic [2:0] {S_IDLE, S_ADDR0, S_ADDR1, S_MODE, S_DUMMY, S_DATA} state_t;

  state_t      state = S_IDLE;
  flash_cfg_t  cfg = CFG_RESET;
  logic        wrap = 1'b0;
  logic [15:0] addr_high = '0;
  logic [27:0] addr = '0;
  logic [27:0] start_addr = '0;
  int unsigned gen = 0;
  int unsigned own_gen = 32'h1000_0000;
  int unsigned dummy_count = 0;
  int unsigned data_count = 0;

  // phy round trip
  logic [16:0] pipe [1:4];
  initial for (int k = 1; k <= 4; k++) pipe[k] = '0;
  assign dq_in_valid = pipe[phy_latency][16];
  assign dq_in = pipe[phy_latency][15:0];

  // statistics
  int unsigned cycle = 0;
  int unsigned quiet = 0;           // flash cycles since chip select last was low
  int unsigned still = 0;           // flash cycles since the flash clock last ran
  int unsigned commands = 0;
  int unsigned wrap_commands = 0;
  int unsigned cont_commands = 0;
  int unsigned held_lines = 0;      // lines that followed another without a new command
  int unsigned lines = 0;
  int unsigned line_cycle = 0;      // flash cycle of the last data cycle of the last line
  int unsigned aborted = 0;
  int unsigned stop_cycles = 0;
  int unsigned wrap_then_cont = 0;  // continuous reads of the line after a wrap read
  int unsigned protocol_errors = 0;
  int unsigned line_count [int];    // lines delivered, by line address
  int unsigned command_count [int]; // commands started, by line address
  int unsigned wrap_count [int];    // wrap reads started, by line address
  int unsigned cont_count [int];    // continuous lines delivered, by line address
  bit          stopped = 1'b0;      // clock stopped at a line boundary in this cycle
  logic [22:0] last_wrap_line = '0;
  bit          last_was_wrap = 1'b0;
  int unsigned rst_low_edges = 0;
  int unsigned core_low_edges = 0;
  bit          armed = 1'b0;        // the first reset has acted on the outputs

  // longest continuous data run of one chip-select period
  int unsigned burst_first = 0;
  int unsigned burst_last = 0;
  int unsigned burst_data = 0;
  int unsigned best_lines = 0;
  int unsigned best_cycles = 0;

  function automatic void protocol(string msg);
    if (pins_unchecked) return;
    protocol_errors++;
    fail($sformatf("flash: %s (cycle %0d, command at %h)", msg, cycle, start_addr));
  endfunction

  function automatic void close_burst();
    int unsigned full;
    full = burst_data / 16;
    if (full > best_lines) begin
      best_lines = full;
      best_cycles = burst_last - burst_first + 1;
    end
    burst_data = 0;
  endfunction

  function automatic void end_command();
    bit cut_ok;
    if (trace) $display("%t flash: chip select high after %0d data cycles", $realtime, data_count);
    cut_ok = link_abort_ok || rst_low_edges != 0;
    if (wrap) begin
      if (state != S_DATA || data_count != 16) begin
        if (!cut_ok) protocol($sformatf("wrap read ended after %0d data cycles", data_count));
        else aborted++;
      end
    end else if (state != S_DATA || data_count % 16 != 0 || data_count == 0) begin
      aborted++;
    end
  endfunction

  function automatic bit match(flash_cfg_t c, logic [15:0] word, output logic is_wrap);
    if (word == {c.opcode[23:16], c.opcode[31:24]}) begin
      is_wrap = 1'b1;
      return 1'b1;
    end
    if (word == {c.opcode[7:0], c.opcode[15:8]}) begin
      is_wrap = 1'b0;
      return 1'b1;
    end
    is_wrap = 1'b0;
    return 1'b0;
  endfunction

  function automatic void start_data();
    state = S_DATA;
    data_count = 0;
  endfunction

  always @(posedge clk) begin
    logic [16:0] beat;
    logic        is_wrap;
    logic [31:0] full_addr;

    cycle <= cycle + 1;
    still <= (!cs_n && sck_en) ? 0 : still + 1;
    stopped <= 1'b0;
    rst_low_edges <= rst_n ? 0 : rst_low_edges + 1;
    beat = {1'b0, 16'($urandom)};

    core_low_edges <= core_rst_n ? 0 : core_low_edges + 1;
    if (rst_low_edges >= 2) armed <= 1'b1;

    // pin rules that hold in every cycle
    if (armed && rst_low_edges >= 1 && !rst_n && (!cs_n || sck_en || dq_oe || dq_out != 16'h0))
      protocol($sformatf("flash reset: cs_n %b sck_en %b dq_oe %b dq_out %h", cs_n, sck_en, dq_oe, dq_out));
    if (armed && core_low_edges >= 6 && !core_rst_n && !cs_n) protocol("chip select low during core reset");
    if (armed && !dq_oe && dq_out != 16'h0 && rst_low_edges == 0)
      protocol($sformatf("dq_out %h while dq_oe is 0", dq_out));

    // before the first reset has acted, chip select is taken as high
    if (cs_n || !armed) begin
      quiet <= quiet + 1;
      if (armed && (sck_en || dq_oe) && rst_low_edges == 0 && rst_n)
        protocol($sformatf("sck_en %b dq_oe %b with chip select high", sck_en, dq_oe));
      if (state != S_IDLE) begin
        end_command();
        close_burst();
      end
      state = S_IDLE;
    end else begin
      quiet <= 0;
      if (sck_en) begin
        case (state)
          S_IDLE: begin
            if (!dq_oe) protocol("instruction cycle without dq_oe");
            if (match(cfg_cur, dq_out, is_wrap)) cfg = cfg_cur;
            else if (cfg_prev_ok && match(cfg_prev, dq_out, is_wrap)) cfg = cfg_prev;
            else protocol($sformatf("unknown instruction %h", dq_out));
            wrap = is_wrap;
            gen = flash_gen;
            if (gen_per_command) begin
              gen = own_gen;
              own_gen++;
            end
            state = S_ADDR0;
          end
          S_ADDR0: begin
            if (!dq_oe) protocol("address cycle without dq_oe");
            addr_high = dq_out;
            state = S_ADDR1;
          end
          S_ADDR1: begin
            if (!dq_oe) protocol("address cycle without dq_oe");
            if (cfg.addr4) begin
              full_addr = {addr_high, dq_out};
              if (full_addr[31:28] != 0) protocol($sformatf("address %h above 256 MB", full_addr));
            end else begin
              full_addr = {8'h00, addr_high, dq_out[15:8]};
              if (dq_out[7:0] != 0) protocol($sformatf("3-byte address pad byte %h", dq_out[7:0]));
            end
            addr = full_addr[27:0];
            start_addr = addr;
            if (wrap && addr[2:0] != 0) protocol($sformatf("wrap read at %h not on a beat", addr));
            if (!wrap && addr[4:0] != 0) protocol($sformatf("continuous read at %h not on a line", addr));
            commands++;
            if (trace) $display("%t flash: %s read at %h", $realtime, wrap ? "wrap" : "continuous", addr);
            if (wrap) wrap_commands++;
            else cont_commands++;
            if (command_count.exists(int'(addr[27:5]))) command_count[int'(addr[27:5])]++;
            else command_count[int'(addr[27:5])] = 1;
            if (wrap) begin
              if (wrap_count.exists(int'(addr[27:5]))) wrap_count[int'(addr[27:5])]++;
              else wrap_count[int'(addr[27:5])] = 1;
            end
            if (!wrap && last_was_wrap && addr[27:5] == last_wrap_line + 1) wrap_then_cont++;
            last_was_wrap = wrap;
            if (wrap) last_wrap_line = addr[27:5];
            dummy_count = 0;
            if (cfg.mode_en) state = S_MODE;
            else if (cfg.dummy == 0) start_data();
            else state = S_DUMMY;
          end
          S_MODE: begin
            if (!dq_oe) protocol("mode cycle without dq_oe");
            if (dq_out != {cfg.mode_byte, cfg.mode_byte})
              protocol($sformatf("mode cycle %h, expected %h", dq_out, {cfg.mode_byte, cfg.mode_byte}));
            if (cfg.dummy == 0) start_data();
            else state = S_DUMMY;
          end
          S_DUMMY: begin
            if (dq_oe) protocol("dq_oe during a dummy cycle");
            dummy_count++;
            if (dummy_count == cfg.dummy) start_data();
          end
          S_DATA: begin
            if (dq_oe) protocol("dq_oe during a data cycle");
            if (wrap && data_count == 16) protocol("chip select held after a wrap read");
            beat = {1'b1, flash_byte(addr, gen), flash_byte(addr + 1, gen)};
            if (burst_data == 0) burst_first = cycle;
            if (wrap) addr = {addr[27:5], addr[4:0] + 5'd2};
            else addr = addr + 2;
            data_count++;
            burst_data++;
            burst_last = cycle;
            if (data_count % 16 == 0) begin
              int line;
              line = wrap ? int'(start_addr[27:5]) : int'((addr - 28'd32) >> 5);
              lines++;
              line_cycle = cycle;
              if (!wrap && data_count > 16) held_lines++;
              if (line_count.exists(line)) line_count[line]++;
              else line_count[line] = 1;
              if (gen_per_command) record_delivery(line, gen);
              if (!wrap) begin
                if (cont_count.exists(line)) cont_count[line]++;
                else cont_count[line] = 1;
              end
            end
          end
          default: ;
        endcase
      end else begin
        // the clock stops only at a line boundary of a held continuous read
        if (state == S_DATA && !wrap && data_count % 16 == 0 && data_count > 0) begin
          stop_cycles++;
          stopped <= 1'b1;
        end
        else if (armed && !link_abort_ok && rst_n && core_rst_n)
          protocol($sformatf("flash clock stopped with chip select low after %0d data cycles", data_count));
      end
    end

    pipe[1] <= beat;
    for (int k = 2; k <= 4; k++) pipe[k] <= pipe[k - 1];
  end

  function automatic real cycles_per_line();
    if (best_lines == 0) return 0.0;
    return real'(best_cycles) / real'(best_lines);
  endfunction

  function automatic void clear_counts();
    line_count.delete();
    command_count.delete();
    wrap_count.delete();
    cont_count.delete();
  endfunction

  function automatic int unsigned wraps_of(int line);
    return wrap_count.exists(line) ? wrap_count[line] : 0;
  endfunction

  function automatic int unsigned conts_of(int line);
    return cont_count.exists(line) ? cont_count[line] : 0;
  endfunction

  function automatic void report();
    $display("flash: %0d commands (%0d wrap, %0d continuous), %0d lines, %0d held, %0d cut short, %0d stopped cycles, longest run %0d lines in %0d cycles",
             commands, wrap_commands, cont_commands, lines, held_lines, aborted, stop_cycles,
             best_lines, best_cycles);
  endfunction

endmodule
