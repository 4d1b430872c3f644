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

endpackage
