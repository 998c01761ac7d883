// ----------------------------------------------------------------------------
// hub_pkg.sv
// Shared sizes, type codes and register addresses
// ----------------------------------------------------------------------------

package hub_pkg;

  // Array and buses
  localparam int CORES                 = 64;
  localparam int ROWS                  = 8;
  localparam int COLUMNS               = 8;
  localparam int BUSES                 = 16;
  localparam int BUS_PORTS             = 8;
  localparam int OBJECTS               = 1024;
  localparam int ENGINES               = 4;

  // Link fields
  localparam int DATA_BITS             = 64;
  localparam int TYPE_BITS             = 4;
  localparam int INDEX_BITS            = 6;
  localparam int OBJECT_BITS           = 10;
  localparam int TAG_BITS              = 6;

  // Buffers
  localparam int SERVICE_BUFFER_DEPTH  = 2;
  localparam int QUEUE_ENTRIES         = 32;
  localparam int STREAM_SLOT_DEPTH     = 2;
  localparam int CREDIT_START_DELAY    = 8;

  // Cycles a core may still push an ended write's words after its STREAM_DONE
  localparam int STOP_CYCLES           = 8;

  // Scan
  localparam int SCAN_CHAINS           = 80;

  // Defaults of the arbitration registers
  localparam int DIVERT_CYCLES_RESET   = 8;
  localparam int PASSED_OVER_RESET     = 16;

  // Type codes, core to hub
  localparam logic [3:0] TYPE_OPERAND           = 4'h0;
  localparam logic [3:0] TYPE_ROW_MULTICAST     = 4'h1;
  localparam logic [3:0] TYPE_COLUMN_MULTICAST  = 4'h2;
  localparam logic [3:0] TYPE_LOCK_ACQUIRE      = 4'h4;
  localparam logic [3:0] TYPE_LOCK_RELEASE      = 4'h5;
  localparam logic [3:0] TYPE_BARRIER_ARRIVE    = 4'h6;
  localparam logic [3:0] TYPE_DESCRIPTOR_0      = 4'h8;
  localparam logic [3:0] TYPE_DESCRIPTOR_1      = 4'h9;
  localparam logic [3:0] TYPE_WRITE_DATA        = 4'hC;

  // Type codes, hub to core
  localparam logic [3:0] TYPE_LOCK_GRANT        = 4'h4;
  localparam logic [3:0] TYPE_BARRIER_RELEASE   = 4'h6;
  localparam logic [3:0] TYPE_SYNC_ERROR        = 4'h7;
  localparam logic [3:0] TYPE_STREAM_ACCEPT     = 4'h8;
  localparam logic [3:0] TYPE_STREAM_START      = 4'hA;
  localparam logic [3:0] TYPE_STREAM_DATA       = 4'hB;
  localparam logic [3:0] TYPE_STREAM_DONE       = 4'hD;

  // Sync error codes
  localparam logic [3:0] SYNC_ERROR_WAITING     = 4'd1;
  localparam logic [3:0] SYNC_ERROR_NOT_HOLDER  = 4'd2;
  localparam logic [3:0] SYNC_ERROR_BEYOND      = 4'd3;
  localparam logic [3:0] SYNC_ERROR_KIND        = 4'd4;

  // Object kinds
  localparam logic [1:0] KIND_FREE              = 2'd0;
  localparam logic [1:0] KIND_LOCK              = 2'd1;
  localparam logic [1:0] KIND_BARRIER           = 2'd2;

  // Stream patterns
  localparam logic [2:0] PATTERN_SINGLE         = 3'd0;
  localparam logic [2:0] PATTERN_ROW            = 3'd1;
  localparam logic [2:0] PATTERN_COLUMN         = 3'd2;
  localparam logic [2:0] PATTERN_ARRAY          = 3'd3;
  localparam logic [2:0] PATTERN_BROADCAST_ROW  = 3'd4;
  localparam logic [2:0] PATTERN_BROADCAST_COL  = 3'd5;
  localparam logic [2:0] PATTERN_BROADCAST      = 3'd6;

  // Stream completion status
  localparam logic [1:0] DONE_OK                = 2'd0;
  localparam logic [1:0] DONE_AXI_ERROR         = 2'd1;
  localparam logic [1:0] DONE_RESET_ABORT       = 2'd2;

  // Management opcodes
  localparam logic [3:0] MGMT_REGISTER_WRITE    = 4'h1;
  localparam logic [3:0] MGMT_REGISTER_READ     = 4'h2;
  localparam logic [3:0] MGMT_OBJECT_WRITE      = 4'h3;
  localparam logic [3:0] MGMT_OBJECT_READ       = 4'h4;
  localparam logic [3:0] MGMT_READ_RESPONSE     = 4'h8;
  localparam logic [3:0] MGMT_OBJECT_RESPONSE   = 4'h9;
  localparam logic [3:0] MGMT_EVENT             = 4'hE;

  // Event codes
  localparam logic [7:0] EVENT_DROPPED_OPERAND  = 8'h01;
  localparam logic [7:0] EVENT_SYNC_ERROR       = 8'h02;
  localparam logic [7:0] EVENT_STREAM_ERROR     = 8'h03;

  // Register addresses
  localparam logic [15:0] REG_ID                = 16'h0000;
  localparam logic [15:0] REG_SIZES             = 16'h0004;
  localparam logic [15:0] REG_DIVERT_CYCLES     = 16'h0010;
  localparam logic [15:0] REG_PASSED_OVER       = 16'h0014;
  localparam logic [15:0] REG_EVENT_ENABLE      = 16'h0018;
  localparam logic [15:0] REG_DROPPED_OPERANDS  = 16'h0100;
  localparam logic [15:0] REG_SYNC_ERRORS       = 16'h0104;
  localparam logic [15:0] REG_STREAM_ERRORS     = 16'h0108;
  localparam logic [15:0] REG_DISCARDED_WORDS   = 16'h010C;
  localparam logic [15:0] REG_RESET_STATUS      = 16'h0110;

  localparam logic [31:0] HUB_ID                = 32'h0C1B_0001;

  // Operand input buffer: twice a port's share of the lane rate over the
  // 4-cycle link credit loop
  function automatic int operand_buffer_depth(input int lanes);
    return 2 * lanes;
  endfunction

endpackage
