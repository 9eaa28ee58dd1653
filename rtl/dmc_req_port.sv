// ============================================================================
// dmc_req_port.sv
// Request pin registers, flow control and packet decode
// ============================================================================

module dmc_req_port
  import dmc_pkg::*;
#(
  parameter int QUEUE_DEPTH = 32
) (
  input  logic                 clk,
  input  logic                 reset,

  input  logic                 req_valid,
  input  logic [1:0]           req_kind,
  input  logic [33:0]          req_addr,
  input  logic [ID_BITS-1:0]   req_id,
  input  logic [1:0]           req_len,
  input  logic [QOS_BITS-1:0]  req_qos,
  input  logic [WPTR_BITS-1:0] req_wptr,
  output logic                 req_ready,

  input  logic [6:0]           read_free,
  input  logic [6:0]           write_free,
  input  logic                 switch_done,

  output request_t             request,
  output config_t              sched_config,
  output config_t              check_config,
  output logic                 apply_request,
  output logic [5:0]           high_watermark,
  output logic [5:0]           low_watermark,
  output logic [7:0]           inject_sched,
  output logic [1:0]           inject_check,
  output logic                 config_fault
);

  // ==========================================================================
  // Pin registers
  // ==========================================================================

  logic                 accepted;
  logic [1:0]           kind;
  logic [33:0]          address;
  logic [ID_BITS-1:0]   id;
  logic [1:0]           length;
  logic [QOS_BITS-1:0]  qos;
  logic [WPTR_BITS-1:0] wptr;

  always_ff @(posedge clk) begin
    if (reset) begin
      accepted <= 1'b0;
    end else begin
      accepted <= req_valid && req_ready;
    end
  end

  always_ff @(posedge clk) begin
    kind    <= req_kind;
    address <= req_addr;
    id      <= req_id;
    length  <= req_len;
    qos     <= req_qos;
    wptr    <= req_wptr;
  end

  // ==========================================================================
  // Flow control
  // ==========================================================================

  // The packet in the pin registers is not yet in its queue's free count,
  // so its bursts are counted on top of the threshold. The value set at an
  // edge governs acceptance from the next edge, so two more packets, at most
  // eight bursts, can be accepted before it: a threshold of 8 lets four-burst
  // requests fill every entry.
  localparam logic [6:0] READY_THRESHOLD = 7'd8;

  logic [6:0] pending_bursts;
  logic       read_room;
  logic       write_room;

  assign pending_bursts = 7'(length) + 7'd1;
  assign read_room      = read_free >= READY_THRESHOLD + ((request.valid && !request.write) ? pending_bursts : 7'd0);
  assign write_room     = write_free >= READY_THRESHOLD + ((request.valid && request.write) ? pending_bursts : 7'd0);

  // An apply closes the port from the next edge until its marker has passed
  // the checker. It is decoded at the pins, the one input path with logic
  // ahead of its flop, because the edge after the apply must not accept.
  logic apply_arriving;
  logic switching;

  assign apply_arriving = req_valid && req_ready && (req_kind == KIND_SCHED_CFG)
                       && (req_addr[33:30] == OP_APPLY) && (req_addr[29:28] != 2'd3);

  always_ff @(posedge clk) begin
    if (reset) begin
      switching <= 1'b0;
      req_ready <= 1'b0;
    end else begin
      switching <= apply_arriving || (switching && !switch_done);
      req_ready <= read_room && write_room && !apply_arriving && !(switching && !switch_done);
    end
  end

  // ==========================================================================
  // Request decode
  // ==========================================================================

  assign request.valid   = accepted && (kind == KIND_READ || kind == KIND_WRITE);
  assign request.write   = kind == KIND_WRITE;
  assign request.address = address[33:5];
  assign request.length  = length;
  assign request.id      = id;
  assign request.qos     = qos;
  assign request.wptr    = wptr;

  // ==========================================================================
  // Configuration decode
  // ==========================================================================

  logic [3:0]  operation;
  logic [1:0]  fsp;
  logic [11:0] value;
  logic        sched_packet;
  logic        check_packet;
  logic        sched_legal;
  logic        check_legal;

  assign operation = address[33:30];
  assign fsp       = address[29:28];
  assign value     = address[11:0];

  assign sched_packet = accepted && (kind == KIND_SCHED_CFG);
  assign check_packet = accepted && (kind == KIND_CHECK_CFG);

  assign sched_legal = (fsp != 2'd3) && (operation <= OP_WATERMARKS);
  assign check_legal = (fsp != 2'd3) && (operation == OP_WRITE_PARAM || operation == OP_SELECT_FSP || operation == OP_INJECT);

  assign sched_config = '{valid: sched_packet && sched_legal, op: operation, fsp: fsp, index: address[27:24], value: value};
  assign check_config = '{valid: check_packet && check_legal, op: operation, fsp: fsp, index: address[27:24], value: value};

  assign config_fault  = (sched_packet && !sched_legal) || (check_packet && !check_legal);
  assign apply_request = sched_config.valid && (operation == OP_APPLY);

  // ==========================================================================
  // Error injection
  // ==========================================================================

  assign inject_sched = (sched_config.valid && operation == OP_INJECT) ? value[7:0] : 8'd0;
  assign inject_check = (check_config.valid && operation == OP_INJECT) ? value[1:0] : 2'd0;

  // ==========================================================================
  // Watermarks
  // ==========================================================================

  localparam logic [5:0] HIGH_RESET = 6'(QUEUE_DEPTH / 2);
  localparam logic [5:0] LOW_RESET  = 6'(QUEUE_DEPTH / 8);

  always_ff @(posedge clk) begin
    if (reset) begin
      high_watermark <= HIGH_RESET;
      low_watermark  <= LOW_RESET;
    end else if (sched_config.valid && operation == OP_WATERMARKS) begin
      high_watermark <= value[5:0];
      low_watermark  <= value[11:6];
    end
  end

endmodule
