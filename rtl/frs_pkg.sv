// Shared sizes and encodings of the flash read scheduler.
package frs_pkg;

  // SIZES
  localparam int DIES = 32;
  localparam int CHANNELS = 8;
  localparam int SLOTS = 16;
  localparam int TAGS = 32;
  localparam int BANKS = 8;
  localparam int PAGE_BITS = 29;
  localparam int SECTOR_ADDR_BITS = 36;
  localparam int TIME_BITS = 17;
  localparam int CMD_CREDITS = 4;
  localparam int CPL_DEPTH = 8;
  localparam int LOCK_THRESHOLD = 10;

  // FLASH COMMAND OPS
  localparam logic [1:0] OP_READ = 2'd0;
  localparam logic [1:0] OP_SUSPEND = 2'd1;
  localparam logic [1:0] OP_RESUME = 2'd2;
  localparam logic [1:0] OP_CANCEL = 2'd3;

  // COMPLETION STATUS
  localparam logic [1:0] CPL_DONE = 2'd0;
  localparam logic [1:0] CPL_CANCELLED = 2'd1;
  localparam logic [1:0] CPL_ERROR = 2'd2;
  localparam logic [1:0] CPL_SUSPENDED = 2'd3;

  // HOST RESPONSE STATUS
  localparam logic [1:0] RSP_OK = 2'd0;
  localparam logic [1:0] RSP_DATA_ERROR = 2'd1;
  localparam logic [1:0] RSP_READ_FAILED = 2'd2;

  // RING STATUS
  localparam logic [1:0] RING_OK = 2'd0;
  localparam logic [1:0] RING_CORE_IN_RESET = 2'd1;
  localparam logic [1:0] RING_NO_REGISTER = 2'd2;

  // QUEUE ENTRY STATES
  localparam logic [1:0] ENTRY_FREE = 2'd0;
  localparam logic [1:0] ENTRY_QUEUED = 2'd1;
  localparam logic [1:0] ENTRY_ISSUED = 2'd2;
  localparam logic [1:0] ENTRY_SUSPENDED = 2'd3;

  // SLOT STATES
  localparam logic [1:0] SLOT_FREE = 2'd0;
  localparam logic [1:0] SLOT_FILLING = 2'd1;
  localparam logic [1:0] SLOT_VALID = 2'd2;

  // Deadline passed: the wrapped distance from the deadline to now lies in [1, 2^16 - 1].
  function automatic logic deadline_passed(input logic [TIME_BITS-1:0] now, input logic [TIME_BITS-1:0] deadline);
    logic [TIME_BITS-1:0] distance;
    distance = now - deadline;
    return (distance != '0) && !distance[TIME_BITS-1];
  endfunction

  // Later of two deadlines, in wrapped time
  function automatic logic [TIME_BITS-1:0] later_deadline(input logic [TIME_BITS-1:0] first, input logic [TIME_BITS-1:0] second);
    logic [TIME_BITS-1:0] distance;
    distance = second - first;
    return distance[TIME_BITS-1] ? first : second;
  endfunction

endpackage
