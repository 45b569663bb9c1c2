package l1t_pkg;

  // event and link
  localparam int EVENT_CYCLES  = 90;
  localparam int LINKS         = 32;
  localparam int CELLS_PER_LINK = 18;
  localparam int CELLS         = 576;
  localparam int FRAME_WORDS   = 90;
  localparam logic [7:0] LINK_SYNC = 8'hBC;

  // threshold and gain, store
  localparam int UNITS         = 8;
  localparam int LINKS_PER_UNIT = 4;
  localparam int CELLS_PER_UNIT = 72;
  localparam int RAMS          = 80;
  localparam int COLUMNS       = 20;
  localparam int ROWS          = 4;
  localparam int GROUPS        = 8;
  localparam int RAMS_PER_GROUP = 10;
  localparam int WRITE_DELAY   = 6;

  // gather
  localparam int LANES         = 8;
  localparam int WINDOW        = 80;
  localparam int GATHER_START  = 90;
  localparam int STORE_LATENCY = 2;
  localparam int RAM_FIELD_BITS = 8;
  localparam int LANE_FIELD_BITS = 180;
  localparam int AREA_ROWS     = 128;

  localparam logic [2:0] ROLE_NONE    = 3'd0;
  localparam logic [2:0] ROLE_CENTER  = 3'd1;
  localparam logic [2:0] ROLE_NB_LOSE = 3'd2;
  localparam logic [2:0] ROLE_NB_WIN  = 3'd3;
  localparam logic [2:0] ROLE_RING    = 3'd4;
  localparam logic [2:0] ROLE_CENTER_JOINED = 3'd5;

  // column evaluation (specification, Gather chapter, section Column evaluation)
  localparam int SLOT_FIELD_BITS  = 9;
  localparam int COLUMN_WORD_BITS = 108;
  localparam int TAIL_FIELD_BITS  = 20;
  localparam int CORE_WORD_BITS   = 12;

  // partial record of one lane and row, the same at every level of the
  // reduction network
  typedef struct packed {
    logic [9:0]  key;
    logic [8:0]  center_em;
    logic [12:0] core_em;
    logic [12:0] core_had;
    logic [13:0] ring;
  } lane_record_t;
  
  // candidates
  localparam int TABLE_ENTRIES = 32;
  localparam int TOP           = 8;
  localparam int CORE_BITS     = 13;
  localparam int RING_BITS     = 14;
  localparam int FLAG_BITS     = 5;
  localparam int KEY_BITS      = CORE_BITS + 10;
  localparam int FRAME_BITS    = 320;
  localparam int FRAME_CYCLES  = 20;
  localparam int OUT_PAIRS     = 4;

  typedef struct packed {
    logic [9:0]  cell_index;
    logic [12:0] core_em;
    logic [12:0] core_had;
    logic [13:0] ring;
    logic [4:0]  flags;
    logic [COLUMNS*9-1:0] column_em;
    logic [COLUMNS-1:0]   core_columns;
  } candidate_t;

  // register bus
  localparam int REG_ADDR_BITS = 24;
  localparam logic [2:0] STATUS_OK          = 3'd0;
  localparam logic [2:0] STATUS_BAD_ADDRESS = 3'd1;
  localparam logic [2:0] STATUS_IN_RESET    = 3'd2;
  localparam logic [2:0] STATUS_SET_IN_USE  = 3'd3;
  localparam logic [2:0] STATUS_TIMEOUT     = 3'd4;

endpackage
