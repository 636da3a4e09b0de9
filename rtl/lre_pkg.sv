// Woodlark-LRE shared types and table formats
package lre_pkg;

  // Label stack entry fields
  localparam int LSE_W = 32;
  localparam int LABEL_W = 20;

  // Code sizes: (64,57) table entries, (128,120) stack words, (120,112) header quarters
  localparam int ENTRY_K = 57;
  localparam int ENTRY_N = 64;
  localparam int STACK_K = 120;
  localparam int STACK_N = 128;
  localparam int HDRQ_K = 112;
  localparam int HDRQ_N = 120;

  // Header and descriptor
  localparam int WINDOW_W = 384;
  localparam int DESC_W = 64;
  localparam int HDR_DATA_W = WINDOW_W + DESC_W;
  localparam int HDR_WORD_W = 512;
  localparam int GROUP_W = 9;
  localparam int SLOT_W = 6;
  localparam int SLOTS = 64;

  // Group entry (57 data bits)
  typedef struct packed {
    logic [26:0] unused;
    logic [7:0] local_port;
    logic bud;
    logic [10:0] count;
    logic [9:0] base;
  } group_entry_t;

  // Branch entry (57 data bits)
  typedef struct packed {
    logic [3:0] unused;
    logic [19:0] swap_label;
    logic [8:0] stack_index;
    logic [15:0] next_hop;
    logic [7:0] port;
  } branch_entry_t;

  // Copy job, one per lane slot
  typedef struct packed {
    logic [SLOT_W-1:0] slot;
    logic first;
    logic last;
    logic local_copy;
    logic discard;
    logic error;
    logic [7:0] port;
    logic [15:0] next_hop;
    logic [8:0] stack_index;
    logic [19:0] swap_label;
  } job_t;

  // Output descriptor layout
  localparam int OD_HANDLE_LSB = 32;
  localparam int OD_PORT_LSB = 24;
  localparam int OD_NEXT_HOP_LSB = 8;
  localparam int OD_PUSH_LSB = 5;
  localparam int OD_LOCAL = 4;
  localparam int OD_ERROR = 3;
  localparam int OD_TTL_EXPIRED = 2;
  localparam int OD_FIRST = 1;
  localparam int OD_LAST = 0;

  // Table select codes of TBL_CMD
  localparam logic [1:0] TABLE_GROUP = 2'd0;
  localparam logic [1:0] TABLE_BRANCH = 2'd1;
  localparam logic [1:0] TABLE_STACK0 = 2'd2;
  localparam logic [1:0] TABLE_STACK1 = 2'd3;

endpackage
