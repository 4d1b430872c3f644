// refill unit behind its clock gate (gate_en = the gate's enable in ospi_cache) against
// the same unit with the enable stuck at 1; walk_grant is walk_req & ~blocked as in ospi_lookup
module miter
  import ospi_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic [15:0]        ring_valid,
  input  logic [15:0][22:0]  ring_line,
  input  logic               slot_req_valid,
  input  logic [3:0]         slot_req_index,
  input  logic               scrub_valid,
  input  logic [22:0]        scrub_line,
  input  logic [1:0]         scrub_way,
  input  logic [63:0]        pf_rdata,
  input  logic               grant,
  input  logic               done,
  input  logic               wrote,
  input  logic               walk_start,
  input  logic               blocked,
  input  logic [1:0]         err_inject,
  output logic               differ
);
  typedef struct packed {
    logic pf_ren; logic [5:0] pf_raddr; logic req; logic [1:0] req_kind; logic [22:0] req_line;
    logic [31:0] req_entry; logic [1:0] req_way; logic [255:0] line_data; logic slot_consume_valid;
    logic [3:0] slot_consume_index; logic refill_wake; logic walk_busy; logic walk_req;
    logic [7:0] walk_set; logic walk_done; logic core_ready; logic [1:0] err_inject_taken; logic active;
  } outs_t;
  outs_t a, b;
  logic enable_a;

  assign enable_a = rst | a.active | slot_req_valid | scrub_valid | walk_start | a.walk_busy;

  refill_enabled u_gated (
    .clk(clk), .gate_en(enable_a), .rst(rst), .ring_valid(ring_valid), .ring_line(ring_line),
    .slot_req_valid(slot_req_valid), .slot_req_index(slot_req_index), .scrub_valid(scrub_valid),
    .scrub_line(scrub_line), .scrub_way(scrub_way), .pf_ren(a.pf_ren), .pf_raddr(a.pf_raddr),
    .pf_rdata(pf_rdata), .req(a.req), .req_kind(a.req_kind), .req_line(a.req_line),
    .req_entry(a.req_entry), .req_way(a.req_way), .grant(grant), .done(done), .wrote(wrote),
    .line_data(a.line_data), .slot_consume_valid(a.slot_consume_valid),
    .slot_consume_index(a.slot_consume_index), .refill_wake(a.refill_wake),
    .walk_start(walk_start), .walk_busy(a.walk_busy), .walk_req(a.walk_req), .walk_set(a.walk_set),
    .walk_grant(a.walk_req & ~blocked), .walk_done(a.walk_done), .core_ready(a.core_ready),
    .err_inject(err_inject), .err_inject_taken(a.err_inject_taken), .active(a.active));

  refill_enabled u_open (
    .clk(clk), .gate_en(1'b1), .rst(rst), .ring_valid(ring_valid), .ring_line(ring_line),
    .slot_req_valid(slot_req_valid), .slot_req_index(slot_req_index), .scrub_valid(scrub_valid),
    .scrub_line(scrub_line), .scrub_way(scrub_way), .pf_ren(b.pf_ren), .pf_raddr(b.pf_raddr),
    .pf_rdata(pf_rdata), .req(b.req), .req_kind(b.req_kind), .req_line(b.req_line),
    .req_entry(b.req_entry), .req_way(b.req_way), .grant(grant), .done(done), .wrote(wrote),
    .line_data(b.line_data), .slot_consume_valid(b.slot_consume_valid),
    .slot_consume_index(b.slot_consume_index), .refill_wake(b.refill_wake),
    .walk_start(walk_start), .walk_busy(b.walk_busy), .walk_req(b.walk_req), .walk_set(b.walk_set),
    .walk_grant(b.walk_req & ~blocked), .walk_done(b.walk_done), .core_ready(b.core_ready),
    .err_inject(err_inject), .err_inject_taken(b.err_inject_taken), .active(b.active));

  assign differ = a != b;
endmodule
