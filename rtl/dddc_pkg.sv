package dddc_pkg;

  // line geometry
  localparam int DEVICES = 36;
  localparam int BEAT_BITS = 144;
  localparam int DFI_BITS = 576;
  localparam int DATA_BITS = 512;
  localparam int SYMBOLS_PER_CODEWORD = 36;
  localparam int DATA_SYMBOLS = 32;
  localparam int CHECK_SYMBOLS = 4;

  // scheduler side
  localparam int ADDR_BITS = 34;
  localparam int TAG_BITS = 8;
  localparam int RANK_BANK_BITS = 8;
  localparam int SLOT_BITS = 7;
  localparam int TRACKER_ENTRIES = 64;
  localparam int INDEX_BITS = 6;
  localparam int CORRECTED_SLOTS = 32;
  localparam int WRITE_LATENCY = 4;

  // line status on the fabric port
  localparam logic [1:0] STATUS_CLEAN = 2'd0;
  localparam logic [1:0] STATUS_CORRECTED = 2'd1;
  localparam logic [1:0] STATUS_CORRECTED_MARK = 2'd2;
  localparam logic [1:0] STATUS_UNCORRECTABLE = 2'd3;

  // mark table entry
  localparam int SATURATED_ENTRIES = 3;

  typedef struct packed {
    logic [3:0] unused;
    logic sat2_valid;
    logic [5:0] sat2_device;
    logic sat1_valid;
    logic [5:0] sat1_device;
    logic sat0_valid;
    logic [5:0] sat0_device;
    logic mark_valid;
    logic [5:0] mark_device;
  } mark_entry_t;

endpackage
