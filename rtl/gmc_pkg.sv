// Sizes, op codes and address hash shared by every level of the cache.
package gmc_pkg;

  // SIZE
  localparam int BANKS_PER_SLICE = 2;
  localparam int SLICES = 4;
  localparam int BANKS = SLICES * BANKS_PER_SLICE;
  localparam int BANK_BITS = $clog2(BANKS);
  localparam int SETS = 512 / BANKS;
  localparam int SET_BITS = $clog2(SETS);
  localparam int WAYS = 8;
  localparam int WAY_BITS = 3;
  localparam int CLIENTS = 8;
  localparam int CLIENT_BITS = 3;
  localparam int CLASSES = 4;
  localparam int CLASS_BITS = 2;

  // WIDTHS
  localparam int ADDR_BITS = 35;          // line address, byte address 39:5
  localparam int TAG_BITS = 26;           // line address 34:9
  localparam int ID_BITS = 8;
  localparam int LINE_BITS = 256;
  localparam int QUOTA_BITS = 4;
  localparam int MT_ENTRIES = 16;         // miss-table records per bank
  localparam int ENTRY_BITS = 4;
  localparam int MISS_TAG_BITS = 7;       // bank (3 bits) and entry

  // DISTRIBUTION
  localparam int QUEUE_DEPTH = 16;        // entries per client queue
  localparam int STARVE_LIMIT = 16;       // head wait in lookup grants before it is urgent
  localparam int LEVELS = CLASSES + 1;    // allocation levels, urgent first
  localparam int HIT_COUNT_BITS = 16;     // way-partitioning hit counters

  // OPS
  localparam logic [1:0] OP_LOOKUP = 2'd0;
  localparam logic [1:0] OP_FILL = 2'd1;
  localparam logic [1:0] OP_TAGWR = 2'd2;
  localparam logic [1:0] OP_REPLAY = 2'd3;

  // ADDRESS HASH
  function automatic logic [BANK_BITS-1:0] bank_of(input logic [ADDR_BITS-1:0] addr);
    return addr[BANK_BITS-1:0] ^ addr[9 +: BANK_BITS];
  endfunction

  function automatic logic [SET_BITS-1:0] set_of(input logic [ADDR_BITS-1:0] addr);
    return addr[8:BANK_BITS];
  endfunction

  function automatic logic [TAG_BITS-1:0] tag_of(input logic [ADDR_BITS-1:0] addr);
    return addr[ADDR_BITS-1:9];
  endfunction

endpackage
