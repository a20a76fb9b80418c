// Shared sizes, flit fields and tag codes
package kogel_xbr_pkg;

  localparam int NUM_PORTS = 8;
  localparam int FLIT_WIDTH = 64;
  localparam int TAG_WIDTH = 2;
  localparam int FIFO_WIDTH = FLIT_WIDTH + TAG_WIDTH;
  localparam int NUM_CLASSES = 4;
  localparam int BUNDLE_FLITS = 4;
  localparam int INPUT_BUFFER_DEPTH = 32;
  localparam int HEADER_ROOM = 5;
  localparam int ROUTE_QUEUE_DEPTH = 8;
  localparam int GROUP_WIDTH = 9;
  localparam int SLOT_WIDTH = 6;

  // receive FIFO tags
  localparam logic [1:0] TAG_PAYLOAD = 2'b00;
  localparam logic [1:0] TAG_HEADER  = 2'b01;
  localparam logic [1:0] TAG_BARRIER = 2'b10;
  localparam logic [1:0] TAG_ABORT   = 2'b11;

  // header flit fields
  localparam int TYPE_MSB = 63;
  localparam int TYPE_LSB = 62;
  localparam int GROUP_MSB = 61;
  localparam int GROUP_LSB = 53;
  localparam int SLOT_MSB = 52;
  localparam int SLOT_LSB = 47;
  localparam int LENGTH_MSB = 46;
  localparam int LENGTH_LSB = 42;

  localparam logic [1:0] TYPE_BUNDLE  = 2'b00;
  localparam logic [1:0] TYPE_BARRIER = 2'b01;

  localparam logic [63:0] BARRIER_FLIT = 64'h4000_0000_0000_0000;

  // route entry fields
  localparam int ENTRY_PORT_MSB = 2;
  localparam int ENTRY_PORT_LSB = 0;
  localparam int ENTRY_HOP_MSB = 11;
  localparam int ENTRY_HOP_LSB = 3;
  localparam int ENTRY_ADJUST_MSB = 17;
  localparam int ENTRY_ADJUST_LSB = 12;
  localparam int ENTRY_VALID = 18;
  localparam int ENTRY_PARITY = 31;
  localparam int ENTRY_WIDTH = 32;

endpackage
