// Shared sizes and encodings of the expected-data engine
package ede_pkg;

  // Code and page sizes
  localparam int WORD_BITS = 128;
  localparam int USER_WORDS = 128;
  localparam int ROWS = 12;
  localparam int ROWS_PER_ROTATOR = ROWS / 4;
  localparam int PARITY_ENTRIES = ROWS / 2;
  localparam int PARITY_SLOTS = 64 / PARITY_ENTRIES;
  localparam int MAX_CODEWORDS = 8;
  localparam int MAX_SPARE = 32;
  localparam int REPLAY_WORDS = 512;

  // Pipeline stages that the top adds between pins and partitions
  localparam int RPL_TOP_STAGES = 4;
  localparam int MIS_TOP_STAGES = 2;
  localparam int CREDIT_TOP_STAGES = 3;

  // Scan chains per level
  localparam int GROUP_CHAINS = 24;
  localparam int COMPARE_CHAINS = 20;
  localparam int TOP_CORE_CHAINS = 12;
  localparam int TOP_CAP_CHAINS = 4;
  localparam int TOP_CHAINS = TOP_CORE_CHAINS + TOP_CAP_CHAINS;
  localparam int SCAN_CHAINS = 4 * GROUP_CHAINS + COMPARE_CHAINS + TOP_CHAINS;

  // Configuration packet opcodes, in rplG_data[127:124]
  localparam logic [3:0] OP_HTABLE = 4'd1;
  localparam logic [3:0] OP_FORMAT = 4'd2;
  localparam logic [3:0] OP_RESYNC = 4'd3;
  localparam logic [3:0] OP_DUMP = 4'd4;

  // Replay bus commands from the top to a group
  typedef enum logic [2:0] {
    RPL_WORD = 3'd0,
    RPL_HTABLE = 3'd1,
    RPL_FORMAT = 3'd2,
    RPL_RESYNC = 3'd3,
    RPL_DUMP = 3'd4
  } rpl_cmd_e;

  // Capture FIFO entry tags
  typedef enum logic [1:0] {
    CAP_WORD = 2'd0,
    CAP_SOP = 2'd1,
    CAP_GAP = 2'd2
  } cap_tag_e;

  // Mismatch stream kinds from a group to the compare partition
  typedef enum logic [2:0] {
    MIS_WORD = 3'd0,
    MIS_LAST = 3'd1,
    MIS_SPARE = 3'd2,
    MIS_SPARE_LAST = 3'd3,
    MIS_ABORT = 3'd4,
    MIS_DUMP = 3'd5,
    MIS_STATUS = 3'd6
  } mis_kind_e;

  // Result record types, in res_data[63:61]
  localparam logic [2:0] REC_FAIL = 3'd1;
  localparam logic [2:0] REC_STATUS = 3'd2;
  localparam logic [2:0] REC_HIST = 3'd3;
  localparam logic [2:0] REC_LOST = 3'd4;

endpackage
