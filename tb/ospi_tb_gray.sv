`timescale 1ns / 1ps

// one Gray count, sampled on its domain's root clock
module ospi_tb_gray_count #(
  parameter int    WIDTH = 4,
  parameter string NAME = "",
  parameter bit    BINARY = 1'b1
) (
  input logic             clk,
  input logic             clear,
  input logic [WIDTH-1:0] gray,
  input logic [WIDTH-1:0] binary
);

  import ospi_tb_pkg::*;

  localparam int REPORTS = 4;

  logic [WIDTH-1:0] last_gray;
  logic             last_known = 1'b0;
  logic             last_clear = 1'b1;
  realtime          last_edge = 0;
  int unsigned      reported = 0;

  function automatic void report(string msg);
    reported++;
    if (reported <= REPORTS) fail($sformatf("gray: %s %s", NAME, msg));
    if (reported == REPORTS + 1) $display("gray: %s, further errors of this count not reported", NAME);
  endfunction

  // Each sample holds the value loaded at the edge before, so a change is judged
  // against the clear seen at that earlier edge. A count behind a clock gate changes
  // only at edges that the gate passes, which are root edges too, and the root clock
  // goes on to sample the last change after the gate has closed.
  always @(posedge clk) begin
    if (last_known && !last_clear) begin
      if ($isunknown(gray))
        report($sformatf("became %b at the edge of %t, was %b", gray, last_edge, last_gray));
      else if ($countones(gray ^ last_gray) > 1)
        report($sformatf("changed in %0d bits at the edge of %t, %b to %b",
                         $countones(gray ^ last_gray), last_edge, last_gray, gray));
    end
    if (BINARY && !$isunknown({gray, binary}) && gray != (binary ^ (binary >> 1)))
      report($sformatf("is %b after the edge of %t, its binary copy %b gives %b", gray, last_edge,
                       binary, binary ^ (binary >> 1)));
    last_gray <= gray;
    last_known <= !$isunknown(gray);
    last_clear <= clear !== 1'b0;
    last_edge <= $realtime;
  end

endmodule

// The monitors read signals inside the design, so they are compiled only with
// OSPI_INTERNAL_CHECKS defined. The bench also runs on netlists, which lack those names.
module ospi_tb_gray;

`ifdef OSPI_INTERNAL_CHECKS
  // domain roots and clears
  wire core_clk = ospi_tb.dut.core_clk_root;
  wire flash_clk = ospi_tb.dut.flash_clk_root;
  wire core_clear = ospi_tb.dut.u_link.u_reset.core_clear;
  wire flash_clear = ospi_tb.dut.u_link.u_reset.flash_clear;
  wire event_clear = ospi_tb.dut.core_rst;

  // The acknowledgement holds while the link is down and steps one count an edge
  // once it is up, so only the flash side's clear may change it in more than one bit.
  wire ack_clear = flash_clear;

  // core to flash
  ospi_tb_gray_count #(.WIDTH(3), .NAME("u_link.u_cmd_fifo.write_gray")) u_write (
    .clk(core_clk), .clear(core_clear),
    .gray(ospi_tb.dut.u_link.u_cmd_fifo.write_gray), .binary(ospi_tb.dut.u_link.u_cmd_fifo.write_bin)
  );

  ospi_tb_gray_count #(.WIDTH(4), .NAME("u_link.u_fetch.epoch_gray")) u_epoch (
    .clk(core_clk), .clear(core_clear),
    .gray(ospi_tb.dut.u_link.u_fetch.epoch_gray), .binary(ospi_tb.dut.u_link.u_fetch.epoch)
  );

  ospi_tb_gray_count #(.WIDTH(5), .NAME("u_link.u_fetch.free_gray")) u_free (
    .clk(core_clk), .clear(core_clear),
    .gray(ospi_tb.dut.u_link.u_fetch.free_gray), .binary(ospi_tb.dut.u_link.u_fetch.free)
  );

  // flash to core
  ospi_tb_gray_count #(.WIDTH(3), .NAME("u_link.u_cmd_fifo.read_gray")) u_read (
    .clk(flash_clk), .clear(flash_clear),
    .gray(ospi_tb.dut.u_link.u_cmd_fifo.read_gray), .binary(ospi_tb.dut.u_link.u_cmd_fifo.read_bin)
  );

  ospi_tb_gray_count #(.WIDTH(5), .NAME("u_link.u_engine.complete_gray")) u_complete (
    .clk(flash_clk), .clear(flash_clear),
    .gray(ospi_tb.dut.u_link.u_engine.complete_gray), .binary(ospi_tb.dut.u_link.u_engine.complete)
  );

  ospi_tb_gray_count #(.WIDTH(4), .NAME("u_link.u_engine.ack_gray")) u_ack (
    .clk(flash_clk), .clear(ack_clear),
    .gray(ospi_tb.dut.u_link.u_engine.ack_gray), .binary(ospi_tb.dut.u_link.u_engine.ack)
  );

  // core to apb, no binary copy kept
  ospi_tb_gray_count #(.WIDTH(6), .NAME("u_config.u_parity_events.core_gray"), .BINARY(1'b0)) u_parity (
    .clk(core_clk), .clear(event_clear),
    .gray(ospi_tb.dut.u_config.u_parity_events.core_gray), .binary('0)
  );

  ospi_tb_gray_count #(.WIDTH(6), .NAME("u_config.u_tag_events.core_gray"), .BINARY(1'b0)) u_tag (
    .clk(core_clk), .clear(event_clear),
    .gray(ospi_tb.dut.u_config.u_tag_events.core_gray), .binary('0)
  );
`endif

endmodule
