// ----------------------------------------------------------------------
// aspidiske_pkg.sv  Shared sizes, types and register map
// ----------------------------------------------------------------------

package aspidiske_pkg;

  // ------------------------------------------------------------------
  // Sizes
  // ------------------------------------------------------------------

  // Queues per tool port: 4, 8 or 16
  localparam int QUEUES_PER_PORT = 8;

  localparam int PORTS       = 4;
  localparam int QUEUES      = PORTS * QUEUES_PER_PORT;
  localparam int LQ_W        = $clog2(QUEUES_PER_PORT);
  localparam int Q_W         = $clog2(QUEUES);

  localparam int BANKS       = 8;
  localparam int BANK_W      = 3;
  localparam int BANK_CELLS  = 256;
  localparam int INDEX_W     = 8;
  localparam int CELLS       = BANKS * BANK_CELLS;
  localparam int PTR_W       = BANK_W + INDEX_W;
  localparam int COUNT_W     = 12;

  localparam int CELL_BITS   = 256;
  localparam int CELL_BYTES  = 32;
  localparam int BYTES_W     = 6;
  localparam int HASH_W      = 10;
  localparam int FLOWS       = 1024;

  localparam int WORD_BITS   = 64;
  localparam int KEEP_W      = 8;

  // Free cells kept back beyond the maximum packet length
  localparam int RESERVE_CELLS = 256;

  // Input buffer of a partition, in cells; the top starts with this many credits
  localparam int PORT_CREDITS = 4;

  localparam int SCAN_PORT_CHAINS = 2;
  localparam int SCAN_TOP_CHAINS  = 2 + PORTS * SCAN_PORT_CHAINS;

  // ------------------------------------------------------------------
  // Cell pointer and metadata
  // ------------------------------------------------------------------

  typedef struct packed {
    logic [BANK_W-1:0]  bank;
    logic [INDEX_W-1:0] index;
  } cell_ptr_t;

  typedef struct packed {
    logic [BYTES_W-1:0] bytes;
    logic               sop;
    logic               eop;
    logic               trunc;
  } cell_meta_t;

  // Link entry: the next cell's pointer and metadata, 32 bits
  typedef struct packed {
    logic [31-PTR_W-BYTES_W-3:0] spare;
    cell_meta_t                  meta;
    cell_ptr_t                   next;
  } link_entry_t;

  // ------------------------------------------------------------------
  // Register map, byte addresses on the APB
  // ------------------------------------------------------------------

  localparam int APB_ADDR_W = 16;
  localparam int REG_ADDR_W = 12;

  // Top block, paddr[15:12] == 0
  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_CONTROL     = 12'h004;
  localparam logic [11:0] REG_STATUS      = 12'h008;
  localparam logic [11:0] REG_MAX_CELLS   = 12'h00C;
  localparam logic [11:0] REG_RESUME_MARK = 12'h010;
  localparam logic [11:0] REG_ADMIT_DROPS = 12'h014;
  localparam logic [11:0] REG_QUEUE_CFG   = 12'h100;  // + 4 * queue
  localparam logic [11:0] REG_QUEUE_LEN   = 12'h200;  // + 4 * queue

  localparam logic [31:0] ID_VALUE        = 32'h4153_5031;

  // Port block p, paddr[15:12] == p + 1
  localparam logic [11:0] PREG_CONTROL    = 12'h000;
  localparam logic [11:0] PREG_STATUS     = 12'h004;
  localparam logic [11:0] PREG_RATE       = 12'h008;
  localparam logic [11:0] PREG_BURST      = 12'h00C;
  localparam logic [11:0] PREG_QUEUE      = 12'h100;  // + 16 * queue: QUANTUM, RATE, BURST, PENDING
  localparam logic [11:0] PREG_COUNTERS   = 12'h400;  // + 32 * queue: eight words

  // Reset values
  localparam logic [11:0] MAX_CELLS_RESET   = 12'd282;
  localparam logic [11:0] RESUME_MARK_RESET = 12'd64;
  localparam logic [15:0] QUANTUM_RESET     = 16'd9216;

endpackage
