// ============================================================================
// dmc_pkg.sv
// Shared types, command codes and payload format
// ============================================================================

package dmc_pkg;

  // ==========================================================================
  // Sizes
  // ==========================================================================

  localparam int RANKS       = 2;
  localparam int BANKS       = 16;
  localparam int ALL_BANKS   = RANKS * BANKS;
  localparam int ROW_BITS    = 18;
  localparam int COL_BITS    = 6;
  localparam int ID_BITS     = 10;
  localparam int WPTR_BITS   = 6;
  localparam int QOS_BITS    = 4;
  localparam int SRAM_WORDS  = 32;
  localparam int SRAM_BITS   = 46;
  localparam int TAG_DEPTH   = 32;
  localparam int FSP_COUNT   = 3;
  localparam int PARAM_COUNT = 16;

  // ==========================================================================
  // Request and packet kinds
  // ==========================================================================

  localparam logic [1:0] KIND_READ      = 2'd0;
  localparam logic [1:0] KIND_WRITE     = 2'd1;
  localparam logic [1:0] KIND_SCHED_CFG = 2'd2;
  localparam logic [1:0] KIND_CHECK_CFG = 2'd3;

  localparam logic [3:0] OP_WRITE_PARAM = 4'd0;
  localparam logic [3:0] OP_SELECT_FSP  = 4'd1;
  localparam logic [3:0] OP_APPLY       = 4'd2;
  localparam logic [3:0] OP_INJECT      = 4'd3;
  localparam logic [3:0] OP_WATERMARKS  = 4'd4;

  // Accepted read or write request, S0 to S1
  typedef struct packed {
    logic                 valid;
    logic                 write;
    logic [33:5]          address;
    logic [1:0]           length;
    logic [ID_BITS-1:0]   id;
    logic [QOS_BITS-1:0]  qos;
    logic [WPTR_BITS-1:0] wptr;
  } request_t;

  // Decoded configuration packet
  typedef struct packed {
    logic        valid;
    logic [3:0]  op;
    logic [1:0]  fsp;
    logic [3:0]  index;
    logic [11:0] value;
  } config_t;

  // ==========================================================================
  // Timing parameters
  // ==========================================================================

  localparam logic [3:0] P_RL     = 4'd0;
  localparam logic [3:0] P_WL     = 4'd1;
  localparam logic [3:0] P_TRCD   = 4'd2;
  localparam logic [3:0] P_TRAS   = 4'd3;
  localparam logic [3:0] P_TRPPB  = 4'd4;
  localparam logic [3:0] P_TRPAB  = 4'd5;
  localparam logic [3:0] P_TRRD   = 4'd6;
  localparam logic [3:0] P_TFAW   = 4'd7;
  localparam logic [3:0] P_TWR    = 4'd8;
  localparam logic [3:0] P_TRTP   = 4'd9;
  localparam logic [3:0] P_TWTR   = 4'd10;
  localparam logic [3:0] P_TCCDL  = 4'd11;
  localparam logic [3:0] P_TRTRS  = 4'd12;
  localparam logic [3:0] P_TPPD   = 4'd13;
  localparam logic [3:0] P_TRFCAB = 4'd14;
  localparam logic [3:0] P_TREFI  = 4'd15;

  // Active set with the spacings that the counters load, precomputed at apply
  typedef struct packed {
    logic [5:0]  rl;
    logic [5:0]  wl;
    logic [5:0]  trcd;
    logic [5:0]  tras;
    logic [5:0]  trppb;
    logic [5:0]  trpab;
    logic [5:0]  trrd;
    logic [5:0]  tfaw;
    logic [5:0]  twr;
    logic [5:0]  trtp;
    logic [5:0]  twtr;
    logic [5:0]  tccdl;
    logic [5:0]  trtrs;
    logic [5:0]  tppd;
    logic [8:0]  trfcab;
    logic [11:0] trefi;
    logic [6:0]  wr_to_pre;          // WL + 2 + tWR
    logic [6:0]  wr_to_rd_same;      // WL + 2 + tWTR
    logic [6:0]  wr_to_rd_other;     // max(2, WL + 2 + tRTRS - RL)
    logic [6:0]  rd_to_wr;           // max(2, RL + 2 + tRTRS - WL)
    logic [6:0]  col_other_rank;     // 2 + tRTRS
  } timing_t;

  // Mod-3 residue of every field of timing_t, in the same order
  typedef struct packed {
    logic [1:0] rl;
    logic [1:0] wl;
    logic [1:0] trcd;
    logic [1:0] tras;
    logic [1:0] trppb;
    logic [1:0] trpab;
    logic [1:0] trrd;
    logic [1:0] tfaw;
    logic [1:0] twr;
    logic [1:0] trtp;
    logic [1:0] twtr;
    logic [1:0] tccdl;
    logic [1:0] trtrs;
    logic [1:0] tppd;
    logic [1:0] trfcab;
    logic [1:0] trefi;
    logic [1:0] wr_to_pre;
    logic [1:0] wr_to_rd_same;
    logic [1:0] wr_to_rd_other;
    logic [1:0] rd_to_wr;
    logic [1:0] col_other_rank;
  } residue_t;

  // LPDDR5-6400 reset values, in CK
  localparam logic [11:0] RESET_VALUE [PARAM_COUNT] = '{
    12'd17, 12'd9, 12'd15, 12'd34, 12'd15, 12'd17, 12'd4, 12'd16,
    12'd28, 12'd6, 12'd8, 12'd4, 12'd2, 12'd2, 12'd224, 12'd3125
  };

  // ==========================================================================
  // Commands
  // ==========================================================================

  typedef enum logic [3:0] {
    CMD_NONE  = 4'd0,
    CMD_ACT   = 4'd1,   // picked activate; cmd_build sends ACT-1 now and ACT-2 two slots later
    CMD_RD    = 4'd2,
    CMD_WR    = 4'd3,
    CMD_PREPB = 4'd4,
    CMD_PREAB = 4'd5,
    CMD_REF   = 4'd6,
    CMD_CAS   = 4'd7,
    CMD_NOP   = 4'd8,   // timing-set marker
    CMD_ACT2  = 4'd9
  } cmd_kind_e;

  // Pick register, S2 to S3
  typedef struct packed {
    cmd_kind_e             kind;
    logic                  rank;
    logic [1:0]            bank_group;
    logic [1:0]            bank;
    logic [ROW_BITS-1:0]   row;
    logic [COL_BITS-1:0]   column;
    logic                  auto_precharge;
    logic                  write_queue;       // payload comes from the write queue
    logic                  scoreboard_error;  // entry failed its scoreboard parity at pick
  } pick_t;

  // Tag of one burst
  typedef struct packed {
    logic [ID_BITS-1:0] id;
    logic [1:0]         burst;
    logic               error;
  } tag_t;

  // Command register, S3 to S4
  typedef struct packed {
    logic [1:0]           cs;
    logic [13:0]          ca;
    logic                 read;        // RD16, pushes a read tag when it leaves
    logic                 write;       // WR16, pushes a write tag when it leaves
    logic                 marker;      // NOP that switches the checker's set
    tag_t                 tag;
    logic [WPTR_BITS-1:0] wptr;
  } command_t;

  // CA halves of each command, {F, R}
  localparam logic [6:0] CA_R_ACT1  = 7'b000_0111;
  localparam logic [6:0] CA_R_ACT2  = 7'b000_0011;
  localparam logic [6:0] CA_R_RD16  = 7'b000_0101;
  localparam logic [6:0] CA_R_WR16  = 7'b000_0001;
  localparam logic [6:0] CA_R_PREPB = 7'b000_0010;
  localparam logic [6:0] CA_R_PREAB = 7'b000_0110;
  localparam logic [6:0] CA_R_REFAB = 7'b000_1010;
  localparam logic [6:0] CA_R_CAS   = 7'b000_1110;

  // ==========================================================================
  // Payload word
  // ==========================================================================

  // Three data bytes, each followed by its even-parity bit, in bits 26:0; bits 45:27 are tied low.
  typedef struct packed {
    logic [ID_BITS-1:0]   id;
    logic [1:0]           burst;
    logic [QOS_BITS-1:0]  qos;
    logic [WPTR_BITS-1:0] wptr;
  } payload_t;

  function automatic logic [SRAM_BITS-1:0] payload_pack(payload_t data, logic flip_parity);
    logic [7:0] byte0;
    logic [7:0] byte1;
    logic [7:0] byte2;
    byte0 = data.id[7:0];
    byte1 = {data.id[9:8], data.burst, data.qos};
    byte2 = {2'b00, data.wptr};
    return {19'd0, ^byte2, byte2, ^byte1, byte1, (^byte0) ^ flip_parity, byte0};
  endfunction

  function automatic payload_t payload_unpack(logic [SRAM_BITS-1:0] word);
    payload_t data;
    data.id    = {word[16:15], word[7:0]};
    data.burst = word[14:13];
    data.qos   = word[12:9];
    data.wptr  = word[23:18];
    return data;
  endfunction

  function automatic logic payload_error(logic [SRAM_BITS-1:0] word);
    return (^word[8:0]) | (^word[17:9]) | (^word[26:18]);
  endfunction

  // ==========================================================================
  // Mod-3 residues
  // ==========================================================================

  function automatic logic [1:0] residue_add(logic [1:0] left, logic [1:0] right);
    logic [2:0] sum;
    sum = {1'b0, left} + {1'b0, right};
    return (sum >= 3'd3) ? 2'(sum - 3'd3) : sum[1:0];
  endfunction

  function automatic logic [1:0] residue_of_pair(logic [1:0] pair);
    return (pair == 2'd3) ? 2'd0 : pair;
  endfunction

  // Balanced tree over six bit pairs, each of weight 1 modulo 3
  function automatic logic [1:0] residue_of(logic [11:0] value);
    logic [1:0] low;
    logic [1:0] middle;
    logic [1:0] high;
    low    = residue_add(residue_of_pair(value[1:0]), residue_of_pair(value[3:2]));
    middle = residue_add(residue_of_pair(value[5:4]), residue_of_pair(value[7:6]));
    high   = residue_add(residue_of_pair(value[9:8]), residue_of_pair(value[11:10]));
    return residue_add(residue_add(low, middle), high);
  endfunction

endpackage
