// Sizes, bus layouts and table formats shared by the units.
package bpu_pkg;

  // SIZE
  localparam int CKPT_DEPTH = 12;
  localparam int PC_W = 46;
  localparam int ID_W = 4;
  localparam int HIST_LEN = 640;
  localparam int RAS_DEPTH = 32;

  // BRANCH TYPES
  localparam logic [1:0] TYPE_COND = 2'd0;
  localparam logic [1:0] TYPE_JUMP = 2'd1;
  localparam logic [1:0] TYPE_CALL = 2'd2;
  localparam logic [1:0] TYPE_RET = 2'd3;

  // UPDATE BUS
  typedef struct packed {
    logic exit_valid;
    logic [7:0] nt_slots;
    logic [ID_W-1:0] ckpt_id;
    logic mispredicted;
    logic [1:0] kind;
    logic taken;
    logic [2:0] exit_slot;
    logic [PC_W-1:0] next_pc;
    logic [PC_W-1:0] block_pc;
  } upd_t;

  // REDIRECT BUS
  typedef struct packed {
    logic [2:0] slot;
    logic [1:0] kind;
    logic taken;
    logic [ID_W-1:0] ckpt_id;
    logic [PC_W-1:0] target;
  } rdr_t;

  // PREDICTION BUS
  typedef struct packed {
    logic lookup_lost;
    logic alt_used;
    logic [1:0] useful;
    logic [2:0] alt_provider;
    logic [2:0] confidence;
    logic [7:0] cond_slots;
    logic [3:0] epoch;
    logic [2:0] provider;
    logic override;
    logic [ID_W-1:0] ckpt_id;
    logic [1:0] kind;
    logic taken;
    logic [2:0] exit_slot;
    logic [PC_W-1:0] next_pc;
    logic [PC_W-1:0] block_pc;
  } pred_t;

  // LEVEL-0 CANDIDATE
  typedef struct packed {
    logic [1:0] unused;
    logic own_dir;
    logic valid;
    logic [7:0] cond_slots;
    logic next_dir;
    logic [1:0] kind;
    logic [2:0] exit_slot;
    logic [PC_W-1:0] next_pc;
  } l0_cand_t;

  // TAGGED ENTRY
  typedef struct packed {
    logic [10:0] tag;
    logic [2:0] ctr;
    logic [1:0] useful;
  } tage_entry_t;

  // TARGET-BUFFER ENTRY
  typedef struct packed {
    logic valid;
    logic [9:0] tag;
    logic [7:0] cond_slots;
    logic [1:0] kind;
    logic [2:0] exit_slot;
    logic [39:0] target;
  } btb_entry_t;

  // PC FOLDS
  // Blocks mostly start at slot 0, so the window bits carry the address and the
  // slot is folded into the low bits.
  function automatic logic [7:0] window_fold(input logic [PC_W-1:0] pc);
    window_fold = pc[10:3] ^ {5'b00000, pc[2:0]};
  endfunction

  // TAGGED HISTORY LENGTHS
  localparam int TAGE_TABLES = 6;
  localparam int IDX_FOLD_W = 10;
  localparam int TAG_FOLD_W = 11;
  localparam int L0_PATH_W = 8;

  function automatic int hist_len(input int table_number);
    case (table_number)
      1: hist_len = 8;
      2: hist_len = 19;
      3: hist_len = 46;
      4: hist_len = 111;
      5: hist_len = 266;
      default: hist_len = 640;
    endcase
  endfunction

  // REGISTER MAP
  localparam logic [3:0] REG_CTRL = 4'd0;
  localparam logic [3:0] REG_INVAL = 4'd1;
  localparam logic [3:0] REG_STATUS = 4'd2;
  localparam logic [3:0] REG_BLOCKS = 4'd3;
  localparam logic [3:0] REG_OVERRIDES = 4'd4;
  localparam logic [3:0] REG_REDIRECTS = 4'd5;

  // SWEEP AND QUEUE
  localparam int SWEEP_CYCLES = 256;
  localparam int QUEUE_DEPTH = 8;
  localparam int QUEUE_STEP_LIMIT = 5;

  // TRAINING STATE
  typedef struct packed {
    logic [2:0] provider;
    logic [2:0] prov_ctr;
    logic [1:0] prov_useful;
    logic [11:0] useful;         // indexed entries of T6..T1, two bits each
    logic alt_dir;
    logic tage_dir;
    logic [1:0] bim_ctr;
    logic btb_hit;
    logic btb_way;
    logic lookup_lost;
  } train_t;

  // CHECKPOINT SLOTS
  localparam int SLOT_W = 4;                 // enough for every depth from 6 to 12

endpackage
