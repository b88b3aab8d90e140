// Shared sizes and pass records of the texel cache.
package txc_pkg;

  // SIZES
  localparam int TAPS = 16;
  localparam int BANKS = 4;
  localparam int SETS = 128;
  localparam int WAYS = 2;
  localparam int BLOCK_BITS = 27;
  localparam int UPPER_BITS = 2;   // slot's index bits above the packet's 27
  localparam int SET_BITS = 7;
  localparam int TAG_BITS = UPPER_BITS + BLOCK_BITS - 2 - SET_BITS;
  localparam int QUAD_ID_BITS = 8;
  localparam int SLOTS = 8;
  localparam int FIFO_PAIRS = 64;
  localparam int FILL_ENTRIES = 32;

  // FORMATS
  localparam logic FORMAT_BC1 = 1'b0;
  localparam logic FORMAT_BC3 = 1'b1;

  // REQUEST PACKET FIELDS
  localparam int TAP_FIELD_BITS = 31;
  localparam int QUAD_ID_LSB = 496;
  localparam int SLOT_LSB = 504;
  localparam int KIND_BIT = 507;

  // CONFIGURATION OPERATIONS
  localparam logic [1:0] OP_SET_FORMAT = 2'd0;
  localparam logic [1:0] OP_INVALIDATE = 2'd1;
  localparam logic [1:0] OP_SET_UPPER = 2'd2;

  // One pass from the merge to the tag stage
  typedef struct packed {
    logic                               invalidate;  // token, no taps
    logic                               format;
    logic [QUAD_ID_BITS-1:0]            quad_id;
    logic                               last;        // last pass of its quad
    logic [BANKS-1:0]                   bank_valid;
    logic [BANKS-1:0][SET_BITS-1:0]     bank_set;
    logic [BANKS-1:0][TAG_BITS-1:0]     bank_tag;
    logic [TAPS-1:0]                    tap_valid;   // tap served by this pass
    logic [TAPS-1:0][1:0]               tap_bank;
    logic [TAPS-1:0][3:0]               tap_texel;   // {row, column}
  } pass_t;

  // One pass after the tag stage, as the latency FIFO stores it
  typedef struct packed {
    logic                               format;
    logic [QUAD_ID_BITS-1:0]            quad_id;
    logic                               last;
    logic [BANKS-1:0]                   bank_valid;
    logic [BANKS-1:0]                   bank_fill;   // block comes from the fill buffer
    logic [BANKS-1:0][SET_BITS-1:0]     bank_set;
    logic [BANKS-1:0]                   bank_way;
    logic [TAPS-1:0]                    tap_valid;
    logic [TAPS-1:0][1:0]               tap_bank;
    logic [TAPS-1:0][3:0]               tap_texel;
  } entry_t;

  // What the back end needs of a pass, beside the bank data
  typedef struct packed {
    logic                               format;
    logic [QUAD_ID_BITS-1:0]            quad_id;
    logic                               last;
    logic [TAPS-1:0]                    tap_valid;
    logic [TAPS-1:0][1:0]               tap_bank;
    logic [TAPS-1:0][3:0]               tap_texel;
  } texel_pass_t;

endpackage
