// Shared sizes and encodings
package imsic_pkg;

  // Guest files per hart, accepted range 2 to 3
  parameter int GUEST_FILES = 3;

  parameter int HARTS = 16;
  parameter int FILES = 4;
  parameter int ROWS = 8;
  parameter int ROW_BITS = 128;
  parameter int PARTITIONS = 4;
  parameter int MSI_CREDITS = 8;
  parameter int NOTICE_DEPTH = 32;

  // Interrupt-file slots of a partition, indexed {hart, file}
  parameter int SLOTS = HARTS * FILES;

  // Bank operation, from the scheduler into a bank's read stage
  typedef struct packed {
    logic        sweep;
    logic        write_pending;
    logic        write_enable;
    logic        set;
    logic        single;
    logic [6:0]  index;
    logic [1:0]  word;
    logic [31:0] mask;
    logic        read_back;
    logic        read_enable;
    logic        from_msi;
    logic        hold_busy;
    logic [3:0]  hart;
    logic [1:0]  file;
    logic [2:0]  row;
  } bank_op_t;

  // Hart request operations
  typedef enum logic [1:0] {
    OP_CLAIM = 2'd0,
    OP_READ  = 2'd1,
    OP_SET   = 2'd2,
    OP_CLEAR = 2'd3
  } hart_op_e;

  // Hart indirect register selects
  parameter logic [7:0] SEL_DELIVERY  = 8'h00;
  parameter logic [7:0] SEL_THRESHOLD = 8'h01;
  parameter logic [7:0] SEL_TOPID     = 8'h02;
  parameter logic [7:0] SEL_PENDING   = 8'h40;
  parameter logic [7:0] SEL_ENABLE    = 8'h60;

  // AXI responses
  parameter logic [1:0] RESP_OKAY   = 2'b00;
  parameter logic [1:0] RESP_SLVERR = 2'b10;

endpackage
