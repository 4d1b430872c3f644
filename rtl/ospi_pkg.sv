package ospi_pkg;

  // address split
  localparam int LINE_BITS = 23;
  localparam int SET_BITS = 8;
  localparam int TAG_BITS = 15;
  localparam int BEAT_BITS = 2;

  // ring and tables
  localparam int RING_SLOTS = 16;
  localparam int FLIGHT_ENTRIES = 8;
  localparam int EPOCH_BITS = 4;
  localparam int PORTS = 4;
  localparam int WAYS = 4;

  // port index
  localparam int PORT_I0 = 0;
  localparam int PORT_I1 = 1;
  localparam int PORT_D = 2;
  localparam int PORT_DMA = 3;

  // lookup kinds
  localparam logic [1:0] KIND_PORT = 2'd0;
  localparam logic [1:0] KIND_PROBE = 2'd1;
  localparam logic [1:0] KIND_INSTALL = 2'd2;
  localparam logic [1:0] KIND_SCRUB = 2'd3;

  // ahb encodings
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ = 2'b11;
  localparam logic [2:0] HBURST_SINGLE = 3'd0;
  localparam logic [2:0] HBURST_INCR = 3'd1;
  localparam logic [2:0] HBURST_WRAP4 = 3'd2;
  localparam logic [2:0] HBURST_INCR4 = 3'd3;
  localparam logic [2:0] HBURST_WRAP8 = 3'd4;
  localparam logic [2:0] HBURST_INCR8 = 3'd5;
  localparam logic [2:0] HBURST_WRAP16 = 3'd6;
  localparam logic [2:0] HBURST_INCR16 = 3'd7;

  // hamming check bits of a tag entry. Data bit i sits at code position
  // hamming_position(i) (positions 1 to 29 that are not powers of two), and
  // check bit k covers the positions with bit k set.
  function automatic logic [4:0] hamming_position(input int index);
    logic [4:0] position;
    int count;
    position = 5'd0;
    count = -1;
    for (int p = 1; p < 30; p++) begin
      if ((p & (p - 1)) != 0) begin
        count = count + 1;
        if (count == index) begin
          position = 5'(p);
        end
      end
    end
    return position;
  endfunction

  // check bits {overall, hamming[4:0]} over entry[23:0]
  function automatic logic [5:0] secded_bits(input logic [23:0] data);
    logic [4:0] hamming;
    logic [4:0] position;
    hamming = '0;
    for (int i = 0; i < 24; i++) begin
      position = hamming_position(i);
      for (int k = 0; k < 5; k++) begin
        if (position[k]) begin
          hamming[k] = hamming[k] ^ data[i];
        end
      end
    end
    return {(^data) ^ (^hamming), hamming};
  endfunction

  // nonzero syndrome of entry[29:0]
  function automatic logic secded_error(input logic [29:0] code);
    logic [5:0] expected;
    expected = secded_bits(code[23:0]);
    return (expected != code[29:24]) || ((^code[29:0]) != 1'b0);
  endfunction

  // even parity per 32-bit word of a line
  function automatic logic [7:0] line_parity(input logic [255:0] line);
    logic [7:0] parity;
    for (int i = 0; i < 8; i++) begin
      parity[i] = ^line[32*i +: 32];
    end
    return parity;
  endfunction

  // tree pseudo-LRU: bit 0 picks the pair, bit 1 within ways 0/1, bit 2 within ways 2/3
  function automatic logic [1:0] plru_victim(input logic [2:0] bits);
    logic [1:0] way;
    if (bits[0]) begin
      way = {1'b1, bits[2]};
    end else begin
      way = {1'b0, bits[1]};
    end
    return way;
  endfunction

  function automatic logic [2:0] plru_touch(input logic [2:0] bits, input logic [1:0] way);
    logic [2:0] result;
    result = bits;
    result[0] = ~way[1];
    if (way[1]) begin
      result[2] = ~way[0];
    end else begin
      result[1] = ~way[0];
    end
    return result;
  endfunction

endpackage
