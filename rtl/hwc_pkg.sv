// ============================================================================
// hwc_pkg.sv : sizes, field layouts and unit interface types
// ============================================================================

`ifndef HWC_NUM_SLOTS
`define HWC_NUM_SLOTS 16
`endif

package hwc_pkg;

  // Sizes
  localparam int NUM_LANES     = 8;
  localparam int NUM_BANKS     = 8;
  localparam int NUM_SLOTS     = `HWC_NUM_SLOTS;
  localparam int SLOT_W        = $clog2(NUM_SLOTS);
  localparam int LANE_W        = 3;
  localparam int BANK_W        = 3;
  localparam int BANK_ROWS     = 256;
  localparam int ROW_W         = 8;
  localparam int SLOT_ROWS     = BANK_ROWS / NUM_SLOTS;
  localparam int TAIL_LINES    = NUM_BANKS * SLOT_ROWS;
  localparam int MAX_DICT_SLOTS = NUM_SLOTS - NUM_LANES;

  // Lane request fields
  localparam int FLOW_W        = 12;
  localparam int OFFSET_W      = 24;
  localparam int LINE_W        = 19;
  localparam int RETAIN_W      = 18;
  localparam int DICT_LINE_W   = 12;
  localparam int DATA_W        = 128;

  // Commands and tables
  localparam int CMD_W         = 64;
  localparam int NUM_FLOWS     = 4096;
  localparam int CTX_W         = 64;
  localparam int DEDUPE_W      = 64;
  localparam int DICT_REF_W    = 10;
  localparam int HASH_W        = 24;

  // AXI4 master
  localparam int AXI_ADDR_W    = 40;
  localparam int AXI_DATA_W    = 256;
  localparam int AXI_ID_W      = 4;
  localparam int AXI_STRB_W    = AXI_DATA_W / 8;
  localparam int FILL_BEATS    = TAIL_LINES / 2;

  // Register slave
  localparam int CSR_ADDR_W    = 8;
  localparam int CSR_DATA_W    = 32;

  // Context word
  localparam int CTX_OPEN      = 63;
  localparam int CTX_ATTACHED  = 62;
  localparam int CTX_DREF_LSB  = 52;
  localparam int CTX_SVALID    = 51;
  localparam int CTX_SLOT_LSB  = 46;
  localparam int CTX_END_LSB   = 27;
  localparam int CTX_BASE_LSB  = 10;
  localparam int CTX_BASE_W    = 17;

  // Dedupe entry
  localparam int DD_VALID      = 63;
  localparam int DD_TAG_LSB    = 49;
  localparam int DD_TAG_W      = 14;
  localparam int DD_BASE_LSB   = 25;
  localparam int DD_BASE_W     = 24;
  localparam int DD_LEN_LSB    = 12;
  localparam int DD_LEN_W      = 13;
  localparam int DD_REFS_LSB   = 0;
  localparam int DD_REFS_W     = 12;

  // Command opcodes, cmd_data[63:60]
  typedef enum logic [3:0] {
    CMD_NOP       = 4'h0,
    CMD_OPEN      = 4'h1,
    CMD_CLOSE     = 4'h2,
    CMD_DICT_LOAD = 4'h3,
    CMD_ATTACH    = 4'h4,
    CMD_DETACH    = 4'h5,
    CMD_DICT_DROP = 4'h6
  } cmd_op_e;

  // Command error codes, captured by the register slave
  typedef enum logic [3:0] {
    CERR_NONE      = 4'h0,
    CERR_OPCODE    = 4'h1,
    CERR_CLOSED    = 4'h2,
    CERR_NO_DICT   = 4'h3,
    CERR_ATTACHED  = 4'h4,
    CERR_DETACHED  = 4'h5,
    CERR_DICT_BUSY = 4'h6,
    CERR_REFS_FULL = 4'h7,
    CERR_OPENED    = 4'h8
  } cmd_err_e;

  // Directory notices from the command unit
  typedef enum logic [1:0] {
    DIR_CLOSE     = 2'd0,
    DIR_ATTACH    = 2'd1,
    DIR_DETACH    = 2'd2,
    DIR_DICT_FREE = 2'd3
  } dir_op_e;

  typedef struct packed {
    dir_op_e               op;
    logic [FLOW_W-1:0]     flow;
    logic [DICT_REF_W-1:0] dict_ref;
  } dir_cmd_t;

  // Commands in flight and decided, as the lanes see them. Commands are
  // numbered in acceptance order, and a lane request keeps the number of the
  // next command at its acceptance.
  localparam int SEQ_W     = 4;
  localparam int IN_FLIGHT = 5;

  typedef struct packed {
    logic                  valid;
    logic [SEQ_W-1:0]      seq;
    logic [FLOW_W-1:0]     flow;
  } cmd_flow_t;

  typedef struct packed {
    logic                  valid;
    logic [SEQ_W-1:0]      seq;
    logic                  flow_op;
    logic [FLOW_W-1:0]     flow;
    logic                  was_open;
    logic                  was_attached;
    logic                  closed;
    logic                  attached;
    logic                  detached;
    logic [DICT_REF_W-1:0] dict_ref;
  } cmd_done_t;

  // DRAM reads from the miss handler
  typedef enum logic {
    RD_FILL    = 1'b0,
    RD_REFETCH = 1'b1
  } rd_kind_e;

  typedef struct packed {
    rd_kind_e              kind;
    logic [AXI_ADDR_W-1:0] addr;
    logic [4:0]            beats_m1;
    logic [7:0]            tag;
  } rd_req_t;

  typedef struct packed {
    rd_kind_e              kind;
    logic [7:0]            tag;
    logic [AXI_DATA_W-1:0] data;
    logic                  last;
    logic                  error;
  } rd_beat_t;

  // Spill of one appended line
  typedef struct packed {
    logic [AXI_ADDR_W-1:0] addr;
    logic [DATA_W-1:0]     data;
  } spill_t;

  // Register access across the clock crossing
  typedef struct packed {
    logic                  write;
    logic [CSR_ADDR_W-1:0] addr;
    logic [CSR_DATA_W-1:0] wdata;
  } csr_req_t;

  typedef struct packed {
    logic                  error;
    logic [CSR_DATA_W-1:0] rdata;
  } csr_rsp_t;

  // Event pulses for the counters
  typedef struct packed {
    logic [3:0] hits;
    logic       refetch;
    logic       miss;
    logic       evict;
    logic       fill;
    logic       spill;
    logic       axi_error;
    logic       cmd;
    logic       cmd_error;
  } hwc_events_t;

  // Table ports
  localparam int TBL_PORTS     = 3;
  localparam int TBL_MISS      = 0;
  localparam int TBL_CMD       = 1;
  localparam int TBL_CSR       = 2;

  // Context window address of a line
  function automatic logic [AXI_ADDR_W-1:0] line_addr(input logic [CTX_BASE_W-1:0] base,
                                                      input logic [LINE_W-1:0] line);
    return {base, line, 4'b0000};
  endfunction

endpackage
