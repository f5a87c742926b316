// Shared sizes and types of the switch.
package esw_pkg;

  // PORTS
  localparam int PORTS = 8;
  localparam int MACS = 7;
  localparam int HOST_PORT = 7;

  // BUFFER
  localparam int CELLS = 192;
  localparam int WORDS_PER_CELL = 8;
  localparam int CELL_BITS = 8;
  localparam int ADDR_BITS = 11;
  localparam int MAX_FRAME_BYTES = 1518;
  localparam int MAX_FRAME_CELLS = 24;

  // QUEUES AND ADMISSION
  localparam int QUEUES = 16;
  localparam int DESCRIPTORS = 208;
  localparam int DESC_BITS = 8;
  localparam int QUEUE_CELL_LIMIT = 48;
  localparam int QUEUE_DESC_LIMIT = 32;
  localparam int TOTAL_CELL_LIMIT = 160;
  localparam int MAC_RESERVE_CELLS = 32;

  // ADDRESS TABLE
  localparam int TABLE_ENTRIES = 256;

  // One 64-bit word of a frame, as carried by the MAC FIFOs and the receive and transmit streams.
  // Byte 0 of the word (data[7:0]) is the first byte on the wire.
  typedef struct packed {
    logic [63:0] data;
    logic        first;
    logic        last;
    logic [2:0]  count;         // valid bytes minus one, on the last word
    logic        crc_error;     // receive: FCS mismatch; transmit: frame abandoned
    logic        length_error;
    logic        phy_error;
  } frame_word_t;

  localparam int WORD_BITS = $bits(frame_word_t);

endpackage
