// ============================================================================
// dmc_tb_pkg.sv
// Testbench types, timing set and command decode
// ============================================================================
package dmc_tb_pkg;

  // ==========================================================================
  // Timing parameters
  // ==========================================================================

  localparam int P_RL     = 0;
  localparam int P_WL     = 1;
  localparam int P_TRCD   = 2;
  localparam int P_TRAS   = 3;
  localparam int P_TRPPB  = 4;
  localparam int P_TRPAB  = 5;
  localparam int P_TRRD   = 6;
  localparam int P_TFAW   = 7;
  localparam int P_TWR    = 8;
  localparam int P_TRTP   = 9;
  localparam int P_TWTR   = 10;
  localparam int P_TCCDL  = 11;
  localparam int P_TRTRS  = 12;
  localparam int P_TPPD   = 13;
  localparam int P_TRFCAB = 14;
  localparam int P_TREFI  = 15;

  localparam int PARAMETERS = 16;

  typedef int timing_set_t [PARAMETERS];

  localparam string PARAMETER_NAME [PARAMETERS] = '{
    "RL", "WL", "tRCD", "tRAS", "tRPpb", "tRPab", "tRRD", "tFAW",
    "tWR", "tRTP", "tWTR", "tCCD_L", "tRTRS", "tPPD", "tRFCab", "tREFI"
  };

  localparam int PARAMETER_BITS [PARAMETERS] = '{
    5, 5, 6, 6, 6, 6, 6, 6, 6, 6, 6, 6, 6, 6, 9, 12
  };

  // Loaded from the LPDDR5-6400 case file at time zero
  timing_set_t reset_set;

  function automatic int truncated(int index, int value);
    return value & ((1 << PARAMETER_BITS[index]) - 1);
  endfunction

  function automatic int max2(int a, int b);
    return (a > b) ? a : b;
  endfunction

  // ==========================================================================
  // Request and packet fields
  // ==========================================================================

  localparam int KIND_READ      = 0;
  localparam int KIND_WRITE     = 1;
  localparam int KIND_SCHEDULER = 2;
  localparam int KIND_CHECKER   = 3;

  localparam int OP_WRITE      = 0;
  localparam int OP_SELECT     = 1;
  localparam int OP_APPLY      = 2;
  localparam int OP_INJECT     = 3;
  localparam int OP_WATERMARKS = 4;

  localparam int QUEUE_DEPTH   = 24;
  localparam int READY_FREE    = 8;
  localparam int READY_LAG     = 8;
  localparam int OUTSTANDING   = 32;
  localparam int ISSUE_BOUND   = 8192;

  typedef struct {
    int          kind;
    logic [33:0] address;
    int          length;
    int          qos;
    int          id;
    int          slot;
    int          label;
  } packet_t;

  function automatic logic [33:0] config_body(int operation, int fsp, int index, int value);
    logic [33:0] body;
    body        = '0;
    body[33:30] = operation[3:0];
    body[29:28] = fsp[1:0];
    body[27:24] = index[3:0];
    body[11:0]  = value[11:0];
    return body;
  endfunction

  function automatic logic [33:0] make_address(int rank, int bank_group, int bank, int row, int column);
    logic [33:0] address;
    address        = '0;
    address[6:5]   = bank_group[1:0];
    address[12:7]  = column[5:0];
    address[14:13] = bank[1:0];
    address[15]    = rank[0];
    address[33:16] = row[17:0];
    return address;
  endfunction

  // Block number of a 32-byte burst
  function automatic longint block_of(logic [33:0] address);
    return longint'(address[33:5]);
  endfunction

  // ==========================================================================
  // DFI commands
  // ==========================================================================

  typedef enum int {
    CMD_DESELECT, CMD_NOP, CMD_ACT1, CMD_ACT2, CMD_RD16, CMD_WR16,
    CMD_PREPB, CMD_PREAB, CMD_REFAB, CMD_CAS, CMD_BAD
  } command_kind_t;

  typedef struct {
    command_kind_t kind;
    int            rank;
    int            bank_group;
    int            bank;
    int            column;
    bit            auto_precharge;
    int            row_part;
    int            row;
  } command_t;

  function automatic string command_name(command_kind_t kind);
    case (kind)
      CMD_DESELECT: return "deselect";
      CMD_NOP:      return "NOP";
      CMD_ACT1:     return "ACT-1";
      CMD_ACT2:     return "ACT-2";
      CMD_RD16:     return "RD16";
      CMD_WR16:     return "WR16";
      CMD_PREPB:    return "PREpb";
      CMD_PREAB:    return "PREab";
      CMD_REFAB:    return "REFab";
      CMD_CAS:      return "CAS";
      default:      return "reserved";
    endcase
  endfunction

  function automatic string describe(command_t command);
    string text;
    if (command.kind == CMD_DESELECT)
      return "deselect";
    text = $sformatf("%s rank %0d", command_name(command.kind), command.rank);
    case (command.kind)
      CMD_ACT1, CMD_ACT2, CMD_PREPB:
        text = {text, $sformatf(" BG %0d BA %0d", command.bank_group, command.bank)};
      CMD_RD16, CMD_WR16:
        text = {text, $sformatf(" BG %0d BA %0d column %0d", command.bank_group, command.bank, command.column)};
      default: ;
    endcase
    if (command.auto_precharge)
      text = {text, " AP"};
    return text;
  endfunction

  // Rising-edge CA in bits 6:0, falling-edge CA in bits 13:7
  function automatic command_t decode(logic [1:0] cs, logic [13:0] address);
    command_t   command;
    logic [6:0] rise;
    logic [6:0] fall;
    rise    = address[6:0];
    fall    = address[13:7];
    command = '{kind: CMD_BAD, rank: 0, bank_group: 0, bank: 0, column: 0,
                auto_precharge: 1'b0, row_part: 0, row: 0};

    if (cs == 2'b00) begin
      command.kind = (address == '0) ? CMD_DESELECT : CMD_BAD;
      return command;
    end
    if (cs == 2'b11)
      return command;
    command.rank       = cs[1] ? 1 : 0;
    command.bank_group = int'(fall[3:2]);
    command.bank       = int'(fall[1:0]);

    case (rise[2:0])
      3'b111: begin
        command.kind     = CMD_ACT1;
        command.row_part = int'({rise[6:3], fall[6:4]});
      end
      3'b011: begin
        command.kind       = CMD_ACT2;
        command.row_part   = int'({rise[6:3], fall[6:0]});
        command.bank_group = 0;
        command.bank       = 0;
      end
      3'b101, 3'b001: begin
        command.kind           = rise[2] ? CMD_RD16 : CMD_WR16;
        command.auto_precharge = rise[3];
        command.column         = int'({rise[6:4], fall[6:4]});
      end
      3'b010: begin
        if (rise[6:4] == 3'b000 && rise[3] == 1'b0 && fall[6:4] == 3'b000)
          command.kind = CMD_PREPB;
        else if (rise[6:3] == 4'b0001 && fall == 7'b0)
          command.kind = CMD_REFAB;
      end
      3'b110: begin
        if (rise[6:3] == 4'b0000 && fall == 7'b0)
          command.kind = CMD_PREAB;
        else if (rise[6:3] == 4'b0001 && fall == 7'b0)
          command.kind = CMD_CAS;
      end
      3'b000: begin
        if (rise == 7'b0 && fall == 7'b0)
          command.kind = CMD_NOP;
      end
      default: ;
    endcase

    if (command.kind inside {CMD_PREAB, CMD_REFAB, CMD_CAS, CMD_NOP}) begin
      command.bank_group = 0;
      command.bank       = 0;
    end
    return command;
  endfunction

  // ==========================================================================
  // Error reporting
  // ==========================================================================

  int error_count = 0;

  function automatic void report_error(int cycle, string unit, string message);
    error_count++;
    if (error_count <= 20)
      $display("ERROR cycle %0d %s: %s", cycle, unit, message);
  endfunction

endpackage
