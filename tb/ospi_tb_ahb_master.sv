`timescale 1ns / 1ps

module ospi_tb_ahb_master (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic [1:0]  index,
  input  logic        other_ready,
  output logic        hsel,
  output logic [31:0] haddr,
  output logic [1:0]  htrans,
  output logic [2:0]  hburst,
  output logic [2:0]  hsize,
  output logic        hwrite,
  output logic [3:0]  hprot,
  output logic        hready,
  input  logic [63:0] hrdata,
  input  logic        hreadyout,
  input  logic        hresp
);

  import ospi_tb_pkg::*;

  logic        sel_q = 1'b0;
  logic [31:0] addr_q = '0;
  logic [1:0]  trans_q = IDLE;
  logic [2:0]  burst_q = SINGLE;
  logic [2:0]  size_q = 3'd3;
  logic        write_q = 1'b0;
  logic        gate_q = 1'b0;
  logic        ours = 1'b0;

  // the fabric returns the selected slave's hreadyout, else the other slave's ready
  assign hready = ours ? hreadyout : other_ready;
  assign hsel   = sel_q & (!gate_q | hreadyout);
  assign htrans = (gate_q && !hreadyout) ? IDLE : trans_q;
  assign haddr  = addr_q;
  assign hburst = burst_q;
  assign hsize  = size_q;
  assign hwrite = write_q;
  assign hprot  = 4'b0011;

  always @(posedge clk) if (hready) ours <= hsel;

  int unsigned cycle = 0;
  int unsigned rst_low_edges = 0;
  int unsigned since_release = 100;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!core_rst_n) begin
      rst_low_edges <= rst_low_edges + 1;
      since_release <= 0;
    end else begin
      rst_low_edges <= 0;
      if (since_release < 100) since_release <= since_release + 1;
    end
  end

  // checks made while the core domain is in reset, with more time at power-up
  bit powered = 1'b0;
  always @(posedge clk) begin
    if (core_rst_n) powered <= 1'b1;
    if (rst_low_edges >= (powered ? 2 : 8) && !core_rst_n) begin
      if (hreadyout !== 1'b0 || hresp !== 1'b0)
        fail($sformatf("port %s: hreadyout %b hresp %b during core reset",
                       port_name(index), hreadyout, hresp));
    end
  end

  // results of the last sequence
  int          done_cycle[$];
  int          accept_cycle[$];
  logic [31:0] done_addr[$];
  logic [63:0] raw_data[$];
  int unsigned reads_done = 0;
  int unsigned errors_done = 0;
  int unsigned reset_errors = 0;
  bit          stop = 1'b0;
  bit          wind_down = 1'b0;  // end a long list at its next burst boundary
  bit          busy = 1'b0;
  int unsigned max_wait = 0;
  int unsigned late_waits = 0;     // wait states after the first beat of the last sequence
  // open data phase, for the report at a hang
  bit          open_phase = 1'b0;
  logic [31:0] open_addr = '0;
  realtime     open_since = 0;

  task automatic present(ahb_item_t item);
    sel_q   = !item.other && item.trans != IDLE;
    addr_q  = item.addr;
    trans_q = item.trans;
    burst_q = item.burst;
    size_q  = item.size;
    write_q = item.write;
    gate_q  = item.gated;
  endtask

  task automatic present_idle();
    sel_q   = 1'b0;
    trans_q = IDLE;
    write_q = 1'b0;
    gate_q  = 1'b0;
  endtask

  // one caller at a time hands a list to the engine below
  ahb_item_t job[$];
  bit        job_go = 1'b0;

  task automatic run(ahb_item_t items[$]);
    if (items.size() == 0) return;
    wait (!busy);
    busy = 1'b1;
    job = items;
    job_go = 1'b1;
    wait (!job_go);
    busy = 1'b0;
  endtask

  initial begin
    forever begin
      wait (job_go);
      execute();
      job_go = 1'b0;
    end
  end

  // drives a list of address phases in pipelined order and checks every data phase
  task automatic execute();
    int          next;
    bit          dp_valid;
    ahb_item_t   dp;
    int          dp_accept;
    bit          dp_old_ok;
    int unsigned dp_gen;
    bit          err_first;
    int unsigned waits;
    logic [63:0] expected;
    logic [63:0] expected_old;
    logic        s_ready, s_resp, s_readyout, s_rst_n, s_gate;
    logic [63:0] s_rdata;
    int unsigned s_cycle, s_low_edges, s_release;

    done_cycle.delete();
    accept_cycle.delete();
    done_addr.delete();
    raw_data.delete();
    late_waits = 0;
    next = 0;
    dp_valid = 1'b0;
    err_first = 1'b0;
    waits = 0;
    dp_accept = 0;
    dp_old_ok = 1'b0;
    dp_gen = 0;
    @(posedge clk);
    #(drive_delay);
    present(job[0]);

    forever begin
      // sample in the middle of the cycle, act at the edge that ends it
      @(negedge clk);
      s_ready = hready;
      s_resp = hresp;
      s_readyout = hreadyout;
      s_rdata = hrdata;
      s_rst_n = core_rst_n;
      s_gate = gate_q;
      s_cycle = cycle;
      s_low_edges = rst_low_edges;
      s_release = since_release;
      @(posedge clk);
      #(drive_delay);

      // data phase caught by a core reset ends with the error response
      if (dp_valid && !s_rst_n && s_low_edges >= 1 && dp.expect_kind == EXP_READ && !dp.other)
        dp.expect_kind = EXP_ERROR;

      if (s_ready) begin
        // data phase ends
        if (dp_valid) begin
          case (dp.expect_kind)
            EXP_READ, EXP_EITHER: begin
              if (s_resp) begin
                if (dp.expect_kind == EXP_READ)
                  fail($sformatf("port %s: read of %h ended with ERROR", port_name(index), dp.addr));
                else if (!err_first)
                  fail($sformatf("port %s: one-cycle ERROR for %h", port_name(index), dp.addr));
                else
                  reset_errors++;
              end else if (gen_per_command) begin
                if (!delivered(dp.addr, s_rdata))
                  fail($sformatf("port %s: read of %h returned %h, which no flash command delivered in full",
                                 port_name(index), dp.addr, s_rdata));
                else
                  pass_check();
                reads_done++;
              end else begin
                // contents at acceptance, contents now, or before an invalidate finished
                expected = flash_dword(dp.addr, gen_new);
                expected_old = flash_dword(dp.addr, dp_old_ok ? gen_old : dp_gen);
                if (s_rdata !== expected && s_rdata !== flash_dword(dp.addr, dp_gen) &&
                    !(dp_old_ok && s_rdata === expected_old))
                  fail($sformatf("port %s: read of %h returned %h, expected %h%s",
                                 port_name(index), dp.addr, s_rdata, expected,
                                 (dp_old_ok || dp_gen != gen_new) ? $sformatf(" or %h", expected_old) : ""));
                else
                  pass_check();
                reads_done++;
              end
              if (done_cycle.size() > 0) late_waits += waits;
              done_cycle.push_back(s_cycle);
              accept_cycle.push_back(dp_accept);
              done_addr.push_back(dp.addr);
            end
            EXP_ERROR: begin
              if (!s_resp || !err_first)
                fail($sformatf("port %s: %h expected the two-cycle ERROR, saw hresp %b after %0s",
                               port_name(index), dp.addr, s_resp,
                               err_first ? "an error cycle" : "no error cycle"));
              else
                pass_check();
              errors_done++;
              if (dp.write == 1'b0 && dp.size <= 3) reset_errors++;
              done_cycle.push_back(s_cycle);
              accept_cycle.push_back(dp_accept);
              done_addr.push_back(dp.addr);
            end
            EXP_RAW: begin
              if (s_resp) fail($sformatf("port %s: read of %h ended with ERROR", port_name(index), dp.addr));
              raw_data.push_back(s_rdata);
              done_cycle.push_back(s_cycle);
              accept_cycle.push_back(dp_accept);
              done_addr.push_back(dp.addr);
            end
            EXP_NONE: begin
              if (s_resp || waits != 0)
                fail($sformatf("port %s: IDLE or BUSY data phase got s_resp %b after %0d wait states",
                               port_name(index), s_resp, waits));
            end
            default: ;
          endcase
        end

        // address phase accepted
        if (next < job.size() && !(job[next].gated && s_gate && !s_readyout)) begin
          dp_valid = 1'b1;
          dp = job[next];
          if (dp.other) dp.expect_kind = EXP_OTHER;
          if (!dp.other && !s_rst_n && s_low_edges >= 1 && dp.expect_kind == EXP_READ)
            dp.expect_kind = EXP_ERROR;
          if (!dp.other && !dp.gated && s_rst_n && s_release < 4 && dp.expect_kind == EXP_READ)
            dp.expect_kind = EXP_EITHER;
          dp_accept = s_cycle;
          open_phase = !dp.other && dp.trans[1];
          open_addr = dp.addr;
          open_since = $realtime;
          if (trace && !dp.other && dp.trans[1])
            $display("%t port %s: accepted %h %s %s size %0d", $realtime, port_name(index), dp.addr,
                     dp.trans == NONSEQ ? "NONSEQ" : "SEQ", burst_name(dp.burst), dp.size);
          dp_old_ok = old_ok;
          dp_gen = gen_new;
          next++;
          if (wind_down && next < job.size() && job[next].trans == NONSEQ) next = job.size();
          if (next < job.size()) present(job[next]);
          else present_idle();
        end else if (next >= job.size()) begin
          dp_valid = 1'b0;
        end else begin
          dp_valid = 1'b0;
        end
        waits = 0;
        err_first = 1'b0;
        if (!dp_valid) open_phase = 1'b0;
        if (!dp_valid && next >= job.size()) break;
      end else begin
        waits++;
        if (waits > max_wait && s_rst_n) max_wait = waits;
        if (dp_valid && s_resp) begin
          if (err_first)
            fail($sformatf("port %s: ERROR response with hreadyout low for two cycles at %h",
                           port_name(index), dp.addr));
          err_first = 1'b1;
          // cancel the rest of the burst, as a master does after an error
          if (next < job.size()) begin
            next = job.size();
            present_idle();
          end
        end else if (dp_valid && err_first) begin
          fail($sformatf("port %s: ERROR cycle not followed by the ending cycle at %h",
                         port_name(index), dp.addr));
          err_first = 1'b0;
        end
        if (waits > port_wait_limit && s_rst_n) begin
          fail($sformatf("port %s: data phase of %h waited %0d cycles", port_name(index),
                         dp.addr, waits));
          $finish;
        end
      end
    end
  endtask

  function automatic ahb_item_t item(logic [31:0] addr, logic [1:0] trans, logic [2:0] burst,
                                     logic [2:0] size = 3'd3, logic write = 1'b0);
    ahb_item_t it;
    it.addr = addr;
    it.trans = trans;
    it.burst = burst;
    it.size = size;
    it.write = write;
    it.other = 1'b0;
    it.gated = 1'b0;
    if (trans == IDLE || trans == BUSY) it.expect_kind = EXP_NONE;
    else if (write || size > 3) it.expect_kind = EXP_ERROR;
    else it.expect_kind = EXP_READ;
    return it;
  endfunction

  // list of one burst, with a BUSY cycle before a beat at the given percentage
  function automatic void add_burst(ref ahb_item_t items[$], input logic [31:0] addr,
                                    input logic [2:0] burst, input int incr_beats,
                                    input int busy_pct);
    int beats;
    logic [31:0] a;
    beats = burst_beats(burst, incr_beats);
    a = addr;
    for (int b = 0; b < beats; b++) begin
      if (b > 0 && busy_pct > 0 && ($urandom % 100) < busy_pct)
        items.push_back(item(a, BUSY, burst));
      items.push_back(item(a, b == 0 ? NONSEQ : SEQ, burst));
      a = next_beat(a, burst);
    end
  endfunction

  // narrow beats step by the transfer size, and a wrapping burst wraps at beats times size
  function automatic logic [31:0] next_sized(logic [31:0] addr, logic [2:0] burst, logic [2:0] size);
    logic [31:0] step;
    logic [31:0] span;
    step = 32'd1 << size;
    case (burst)
      WRAP4: span = 4 * step;
      WRAP8: span = 8 * step;
      WRAP16: span = 16 * step;
      default: span = 0;
    endcase
    if (span == 0) return addr + step;
    return (addr & ~(span - 1)) | ((addr + step) & (span - 1));
  endfunction

  function automatic void add_sized_burst(ref ahb_item_t items[$], input logic [31:0] addr,
                                          input logic [2:0] burst, input logic [2:0] size,
                                          input int incr_beats = 4);
    logic [31:0] a;
    a = addr;
    for (int b = 0; b < burst_beats(burst, incr_beats); b++) begin
      items.push_back(item(a, b == 0 ? NONSEQ : SEQ, burst, size));
      a = next_sized(a, burst, size);
    end
  endfunction

  task automatic read(logic [31:0] addr, logic [2:0] size = 3'd3);
    ahb_item_t items[$];
    items.push_back(item(addr, NONSEQ, SINGLE, size));
    run(items);
  endtask

  task automatic burst(logic [31:0] addr, logic [2:0] kind, int incr_beats = 4, int busy_pct = 0);
    ahb_item_t items[$];
    add_burst(items, addr, kind, incr_beats, busy_pct);
    run(items);
  endtask

  task automatic raw_read(logic [31:0] addr);
    ahb_item_t items[$];
    items.push_back(item(addr, NONSEQ, SINGLE));
    items[0].expect_kind = EXP_RAW;
    run(items);
  endtask

  task automatic write_error(logic [31:0] addr);
    ahb_item_t items[$];
    items.push_back(item(addr, NONSEQ, SINGLE, 3'd2, 1'b1));
    run(items);
  endtask

  task automatic size_error(logic [31:0] addr, logic [2:0] size);
    ahb_item_t items[$];
    items.push_back(item(addr, NONSEQ, SINGLE, size));
    run(items);
  endtask

  // a random burst inside a window of lines
  function automatic void add_random_burst(ref ahb_item_t items[$], input logic [31:0] base,
                                           input int lines, input int busy_pct,
                                           input int error_pct = 0);
    logic [31:0] a;
    logic [2:0]  kind;
    int          pick;
    int          beats;
    logic [2:0]  size;
    logic [2:0]  offset;
    pick = $urandom % 16;
    case (pick)
      0, 1, 2: kind = SINGLE;
      3: kind = INCR;
      4, 5: kind = INCR4;
      6: kind = INCR8;
      7, 8: kind = INCR16;
      9, 10: kind = WRAP4;
      11: kind = WRAP8;
      12: kind = WRAP16;
      default: kind = INCR4;
    endcase
    beats = burst_beats(kind, 1 + $urandom % 12);
    a = base + 32'(($urandom % lines) * 32 + ($urandom % 4) * 8);
    // incrementing bursts stay inside their 1 KB block
    if (kind == INCR || kind == INCR4 || kind == INCR8 || kind == INCR16) begin
      if ((a & 32'h3FF) + beats * 8 > 32'h400) a = (a & ~32'h3FF) + 32'h400 - beats * 8;
    end
    if (error_pct > 0 && ($urandom % 100) < error_pct) begin
      if ($urandom % 2) items.push_back(item(a, NONSEQ, SINGLE, 3'd2, 1'b1));
      else items.push_back(item(a, NONSEQ, SINGLE, 3'(4 + $urandom % 4)));
    end else if (kind == SINGLE) begin
      size = 3'($urandom % 4);
      offset = 3'($urandom % 8) & ~3'((1 << size) - 1);
      items.push_back(item({a[31:3], offset}, NONSEQ, SINGLE, size));
    end else
      add_burst(items, a, kind, beats, busy_pct);
  endfunction

  task automatic random_bursts(int count, logic [31:0] base, int lines, int busy_pct,
                               int error_pct = 0);
    ahb_item_t items[$];
    for (int n = 0; n < count && !stop; n++) begin
      items.delete();
      add_random_burst(items, base, lines, busy_pct, error_pct);
      run(items);
    end
  endtask

  // sequential code: INCR16 or INCR4 bursts over consecutive lines, with a branch now and then
  task automatic code_stream(int count, logic [31:0] base, int lines, int branch_pct);
    logic [31:0] pc;
    ahb_item_t   items[$];
    pc = base;
    for (int n = 0; n < count && !stop; n++) begin
      items.delete();
      if (($urandom % 2) == 0) add_burst(items, pc, INCR16, 16, 0);
      else add_burst(items, pc, INCR4, 4, 0);
      run(items);
      pc = pc + (items.size() == 16 ? 128 : 32);
      if (($urandom % 100) < branch_pct || pc >= base + lines * 32)
        pc = base + 32'(($urandom % lines) * 32);
      if ((pc & 32'h3FF) + 128 > 32'h400) pc = pc & ~32'h7F;
    end
  endtask

  // commands from the test, carried out by one process
  port_cmd_t cmd;
  bit        cmd_go = 1'b0;
  bit        cmd_busy = 1'b0;

  task automatic command(port_cmd_t c);
    wait (!cmd_busy);
    cmd_busy = 1'b1;
    cmd = c;
    cmd_go = 1'b1;
    wait (!cmd_go);
    cmd_busy = 1'b0;
  endtask

  initial begin
    forever begin
      wait (cmd_go);
      case (cmd.op)
        OP_READ: read(cmd.addr, cmd.size);
        OP_BURST: burst(cmd.addr, cmd.kind, cmd.beats, cmd.busy_pct);
        OP_WRITE_ERROR: write_error(cmd.addr);
        OP_SIZE_ERROR: size_error(cmd.addr, cmd.size);
        OP_RANDOM: random_bursts(cmd.count, cmd.addr, cmd.lines, cmd.busy_pct, cmd.error_pct);
        default: code_stream(cmd.count, cmd.addr, cmd.lines, cmd.busy_pct);
      endcase
      cmd_go = 1'b0;
    end
  end

endmodule
