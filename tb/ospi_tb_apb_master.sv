`timescale 1ns / 1ps

module ospi_tb_apb_master (
  input  logic        clk,
  input  logic        rst_n,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [11:0] paddr,
  output logic [31:0] pwdata,
  output logic [3:0]  pstrb,
  output logic [2:0]  pprot,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr,
  input  logic        irq
);

  import ospi_tb_pkg::*;

  logic sel_q = 1'b0, enable_q = 1'b0, write_q = 1'b0;
  logic [11:0] addr_q = '0;
  logic [31:0] wdata_q = '0;
  logic [3:0]  strb_q = '0;
  bit          busy = 1'b0;
  int unsigned rst_low_edges = 0;

  assign psel    = sel_q;
  assign penable = enable_q;
  assign pwrite  = write_q;
  assign paddr   = addr_q;
  assign pwdata  = wdata_q;
  assign pstrb   = strb_q;
  assign pprot   = 3'b010;

  // outputs held at their reset values while the domain is in reset
  bit powered = 1'b0;
  always @(posedge clk) begin
    rst_low_edges <= rst_n ? 0 : rst_low_edges + 1;
    if (rst_n) powered <= 1'b1;
    if (!rst_n && rst_low_edges >= (powered ? 2 : 8)) begin
      // a transfer in reset ends with pslverr 1 in its access cycle
      if (prdata !== 32'h0 || pready !== 1'b1 || (pslverr !== 1'b0 && !(psel && penable)) || irq !== 1'b0)
        fail($sformatf("apb outputs during reset: prdata %h pready %b pslverr %b irq %b",
                       prdata, pready, pslverr, irq));
    end
  end

  // one transfer at a time, carried out by the process below
  bit          req_go = 1'b0;
  bit          req_write;
  logic [11:0] req_addr;
  logic [31:0] req_wdata;
  logic [3:0]  req_strb;
  logic [31:0] req_rdata;
  logic        req_err;

  task automatic access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                        input logic [3:0] strb, output logic [31:0] rdata, output logic err);
    wait (!busy);
    busy = 1'b1;
    req_write = write;
    req_addr = addr;
    req_wdata = wdata;
    req_strb = strb;
    req_go = 1'b1;
    wait (!req_go);
    rdata = req_rdata;
    err = req_err;
    busy = 1'b0;
  endtask

  initial begin
    int waits;
    logic ready;
    forever begin
      wait (req_go);
      @(posedge clk);
      #(drive_delay);
      sel_q = 1'b1;
      enable_q = 1'b0;
      write_q = req_write;
      addr_q = req_addr;
      wdata_q = req_write ? req_wdata : 32'h0;
      strb_q = req_write ? req_strb : 4'h0;
      @(posedge clk);
      #(drive_delay);
      enable_q = 1'b1;
      waits = 0;
      forever begin
        @(negedge clk);
        req_rdata = prdata;
        req_err = pslverr;
        ready = pready;
        @(posedge clk);
        if (ready) break;
        waits++;
        if (waits > 100) begin
          fail($sformatf("apb access to %h never completed", req_addr));
          $finish;
        end
      end
      #(drive_delay);
      if (waits != 0) fail($sformatf("apb access to %h had %0d wait states", req_addr, waits));
      sel_q = 1'b0;
      enable_q = 1'b0;
      write_q = 1'b0;
      req_go = 1'b0;
    end
  end

  task automatic write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb = 4'hF,
                       logic expect_err = 1'b0);
    logic [31:0] rdata;
    logic err;
    access(1'b1, addr, data, strb, rdata, err);
    if (err !== expect_err)
      fail($sformatf("apb write of %h to %h: pslverr %b, expected %b", data, addr, err, expect_err));
    else
      pass_check();
  endtask

  task automatic read(input logic [11:0] addr, output logic [31:0] data,
                      input logic expect_err = 1'b0);
    logic err;
    access(1'b0, addr, 32'h0, 4'h0, data, err);
    if (err !== expect_err)
      fail($sformatf("apb read of %h: pslverr %b, expected %b", addr, err, expect_err));
  endtask

  task automatic check(logic [11:0] addr, logic [31:0] expected, logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    read(addr, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("apb read of %h returned %h, expected %h (mask %h)", addr, data, expected, mask));
    else
      pass_check();
  endtask

  task automatic idle(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

endmodule
