package afu_pkg;

  localparam int BEAT_BYTES = 64;
  localparam int LANES = 4;
  localparam int MIN_LEN = 64;
  localparam int MAX_LEN = 9216;
  localparam int MAX_BEATS = 144;
  localparam int TAG_BYTES = 16;
  localparam int CRC_BYTES = 4;

  // Shifter reach in bytes; one pass covers the head move of -32 to +47 bytes
  localparam int SHIFT_REACH = 64;

  // Mask codes
  localparam logic [1:0] MASK_BYPASS = 2'b00;
  localparam logic [1:0] MASK_AUTH = 2'b01;
  localparam logic [1:0] MASK_ENCRYPT = 2'b10;
  localparam logic [1:0] MASK_TAG = 2'b11;

  // Per-packet descriptor from the parser, 64 bits in the descriptor macro
  typedef struct packed {
    logic [12:0] reserved;
    logic [13:0] len;        // declared length after clamping
    logic        dir;        // 0 transmit, 1 receive
    logic [8:0]  sa;         // sideband SA index
    logic        layers_ok;  // Ethernet, VLAN, IP and UDP headers accepted
    logic        ipv6;
    logic [1:0]  vlans;      // 0 to 2 tags, l3 = 14 + 4 * vlans
    logic [3:0]  ihl;        // IPv4 header length in words, 0 for IPv6
    logic [6:0]  l4;         // UDP header offset
    logic [2:0]  rx_format;  // receive: header byte 0 bits [2:0]
    logic [8:0]  rx_sa;      // receive: SA index carried in the header
  } desc_t;

  // SA table entry
  typedef struct packed {
    logic [63:0] seq;
    logic [47:0] reserved;
    logic [7:0]  tag_len;
    logic [4:0]  reserved_low;
    logic [2:0]  format;
  } sa_entry_t;

endpackage
