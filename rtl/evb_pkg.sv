package evb_pkg;

  localparam int SOURCES = 4;
  localparam int OUTPUTS = 2;
  localparam int BANKS = 8;
  localparam int CELLS = 512;
  localparam int CELL_BITS = 9;
  localparam int CELL_WORDS = 8;
  localparam int MAX_WORDS = 64;
  localparam int COUNT_BITS = 7;
  localparam int SOURCE_QUOTA = 128;
  localparam int PEND = 3;
  localparam int COUNTERS = 18;

  // fragment outcome seen by the tracker
  localparam logic [1:0] FRAG_GOOD = 2'd0;
  localparam logic [1:0] FRAG_BAD = 2'd1;
  localparam logic [1:0] FRAG_TRUNC = 2'd2;

  // counter indices, as in the register map
  localparam int CNT_FRAGS = 0;
  localparam int CNT_DROPS = 4;
  localparam int CNT_BAD = 8;
  localparam int CNT_TRUNC = 9;
  localparam int CNT_LATE = 10;
  localparam int CNT_OFF = 11;
  localparam int CNT_SENT = 12;
  localparam int CNT_INCOMPLETE = 14;
  localparam int CNT_TIMEOUT = 15;
  localparam int CNT_ABANDONED = 16;

  typedef logic [CELL_BITS-1:0] cell_t;

  typedef struct packed {
    logic last;
    logic [1:0] source;
    logic [2:0] bank;
    logic [2:0] length_m1;
    cell_t next;
  } link_entry_t;

  typedef struct packed {
    logic [31:0] event_number;
    cell_t head;
    logic [2:0] head_bank;
    cell_t tail;
    logic [2:0] tail_bank;
    logic [COUNT_BITS-1:0] words;
    logic [1:0] kind;
    logic stale;
  } frag_msg_t;

  typedef struct packed {
    cell_t head;
    logic [2:0] head_bank;
    cell_t tail;
    logic [2:0] tail_bank;
    logic [COUNT_BITS-1:0] words;
  } frag_list_t;

  typedef struct packed {
    logic [31:0] event_number;
    logic [SOURCES-1:0] mask;
    logic [SOURCES-1:0] missing;
    logic timed_out;
    frag_list_t [SOURCES-1:0] list;
  } event_desc_t;

endpackage
