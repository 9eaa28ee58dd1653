// ============================================================================
// fourstate_tb.sv
// Known outputs after a cold start from unknown flops
// ============================================================================

`timescale 1ns/1ps

module fourstate_tb;

  // ==========================================================================
  // Windows
  // ==========================================================================

  // Shortest power-up. Both resets fall 25 ps after time zero, before either
  // clock runs. rst_core_n is released after the fourth clk_core edge and
  // rst_safe_n after the seventh clk_safe edge, so the core reset acts only
  // from edge 3 to edge 8 and ends long before the safe reset. The core
  // outputs are judged from clk_core cycle 8 after the release of rst_core_n:
  // req_ready rises within 4, two more allow for a longer reset pipeline,
  // and two are margin. The fault outputs are judged from clk_safe cycle 6
  // after the release of rst_safe_n: 4 from the interface and 2 of margin.
  // The start-up PREab, CAS and REFab of both ranks follow the release of
  // rst_core_n by about 520 cycles, well inside the run.
  parameter int CORE_RESET_EDGES = 4;
  parameter int SAFE_RESET_EDGES = 7;
  parameter int CORE_SETTLE      = 8;
  parameter int SAFE_SETTLE      = 6;
  parameter int RUN_CYCLES       = 4000;

  localparam real CORE_PERIOD   = 1.25;
  localparam real SAFE_PERIOD   = 5.0;
  localparam real CORE_FIRST    = 1.25;
  localparam real SAFE_FIRST    = 4.66;
  localparam real RESET_FALL    = 0.025;
  localparam real RELEASE_DELAY = 0.04;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic        clk_core   = 1'b0;
  logic        clk_safe   = 1'b0;
  // Reset pins undefined until they fall
  logic        rst_core_n;
  logic        rst_safe_n;

  logic        req_ready;
  logic        tag_rd_valid;
  logic [9:0]  tag_rd_id;
  logic [1:0]  tag_rd_burst;
  logic        tag_rd_err;
  logic        tag_wr_valid;
  logic [9:0]  tag_wr_id;
  logic [1:0]  tag_wr_burst;
  logic        tag_wr_err;
  logic [1:0]  dfi_cs;
  logic [13:0] dfi_address;
  logic        dp_wr_valid;
  logic [5:0]  dp_wr_ptr;
  logic        dp_rd_valid;
  logic        fault_parity;
  logic        fault_residue;
  logic        fault_illegal;
  logic        fault_config;
  logic        fault_handshake;
  logic [7:0]  scan_out;

  // Clocks stopped until their first rising edge
  initial #(CORE_FIRST - CORE_PERIOD / 2) forever #(CORE_PERIOD / 2) clk_core = ~clk_core;
  initial #(SAFE_FIRST - SAFE_PERIOD / 2) forever #(SAFE_PERIOD / 2) clk_safe = ~clk_safe;

  mullein_dmc dut (
    .req_valid       (1'b0),
    .req_ready       (req_ready),
    .req_kind        (2'd0),
    .req_addr        (34'd0),
    .req_id          (10'd0),
    .req_len         (2'd0),
    .req_qos         (4'd0),
    .req_wptr        (6'd0),
    .tag_rd_valid    (tag_rd_valid),
    .tag_rd_id       (tag_rd_id),
    .tag_rd_burst    (tag_rd_burst),
    .tag_rd_err      (tag_rd_err),
    .tag_wr_valid    (tag_wr_valid),
    .tag_wr_id       (tag_wr_id),
    .tag_wr_burst    (tag_wr_burst),
    .tag_wr_err      (tag_wr_err),
    .dfi_cs          (dfi_cs),
    .dfi_address     (dfi_address),
    .dp_wr_valid     (dp_wr_valid),
    .dp_wr_ptr       (dp_wr_ptr),
    .dp_rd_valid     (dp_rd_valid),
    .dp_rd_done      (1'b0),
    .dp_wr_done      (1'b0),
    .fault_parity    (fault_parity),
    .fault_residue   (fault_residue),
    .fault_illegal   (fault_illegal),
    .fault_config    (fault_config),
    .fault_handshake (fault_handshake),
    .clk_core        (clk_core),
    .clk_safe        (clk_safe),
    .rst_core_n      (rst_core_n),
    .rst_safe_n      (rst_safe_n),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (8'd0),
    .scan_out        (scan_out)
  );

  // ==========================================================================
  // Checked outputs
  // ==========================================================================

  localparam int CORE_SIGNALS = 9;
  localparam int SAFE_SIGNALS = 5;

  string core_name [CORE_SIGNALS] = '{
    "req_ready", "tag_rd_valid", "tag_wr_valid", "dfi_cs", "dfi_address",
    "dp_wr_valid", "dp_wr_ptr", "dp_rd_valid", "scan_out"
  };

  string safe_name [SAFE_SIGNALS] = '{
    "fault_parity", "fault_residue", "fault_illegal", "fault_config", "fault_handshake"
  };

  // Address and slot are judged only with their command
  function automatic logic [CORE_SIGNALS-1:0] core_unknown();
    core_unknown = {
      $isunknown(scan_out),
      $isunknown(dp_rd_valid),
      $isunknown(dp_wr_valid) || (dp_wr_valid === 1'b1 && $isunknown(dp_wr_ptr)),
      $isunknown(dp_wr_valid),
      $isunknown(dfi_cs) || (dfi_cs !== 2'b00 && $isunknown(dfi_address)),
      $isunknown(dfi_cs),
      $isunknown(tag_wr_valid),
      $isunknown(tag_rd_valid),
      $isunknown(req_ready)
    };
  endfunction

  function automatic logic [SAFE_SIGNALS-1:0] safe_value();
    safe_value = {fault_handshake, fault_config, fault_illegal, fault_residue, fault_parity};
  endfunction

  // ==========================================================================
  // Reset and run
  // ==========================================================================

  int core_edge         = 0;
  int safe_edge         = 0;
  int core_release_edge = 0;
  int safe_release_edge = 0;
  int safe_release_core = 0;
  bit core_released     = 1'b0;
  bit safe_released     = 1'b0;

  always @(posedge clk_core) core_edge <= core_edge + 1;
  always @(posedge clk_safe) safe_edge <= safe_edge + 1;

  initial begin
    #(RESET_FALL);
    rst_core_n = 1'b0;
    rst_safe_n = 1'b0;
  end

  initial begin
    repeat (CORE_RESET_EDGES) @(posedge clk_core);
    #(RELEASE_DELAY);
    rst_core_n        = 1'b1;
    core_release_edge = core_edge;
    core_released     = 1'b1;
    $display("rst_core_n released at %0.3f ns, after clk_core edge %0d", $realtime, core_edge);
  end

  initial begin
    repeat (SAFE_RESET_EDGES) @(posedge clk_safe);
    #(RELEASE_DELAY);
    rst_safe_n        = 1'b1;
    safe_release_edge = safe_edge;
    safe_release_core = core_edge;
    safe_released     = 1'b1;
    $display("rst_safe_n released at %0.3f ns, after clk_safe edge %0d and clk_core edge %0d",
             $realtime, safe_edge, core_edge);
  end

  // ==========================================================================
  // Sampling
  // ==========================================================================

  // Outputs are sampled mid-cycle, half a period after the edge that drives them
  int errors     = 0;
  int commands   = 0;
  int ready_high = 0;
  int core_last   [CORE_SIGNALS];
  int safe_last   [SAFE_SIGNALS];
  int core_errors [CORE_SIGNALS];
  int safe_errors [SAFE_SIGNALS];

  initial begin
    foreach (core_last[i]) core_last[i] = -1;
    foreach (safe_last[i]) safe_last[i] = -1;
    foreach (core_errors[i]) core_errors[i] = 0;
    foreach (safe_errors[i]) safe_errors[i] = 0;
  end

  always @(negedge clk_core) begin
    if (core_released) begin
      logic [CORE_SIGNALS-1:0] unknown;
      int core_cycle;
      core_cycle = core_edge - core_release_edge;
      unknown    = core_unknown();
      for (int i = 0; i < CORE_SIGNALS; i++) begin
        if (unknown[i]) begin
          core_last[i] = core_cycle;
          if (core_cycle >= CORE_SETTLE) begin
            if (core_errors[i] == 0)
              $display("FAIL: %s unknown in clk_core cycle %0d after release", core_name[i], core_cycle);
            core_errors[i]++;
            errors++;
          end
        end
      end
      if (req_ready === 1'b1) ready_high++;
    end
  end

  always @(negedge clk_safe) begin
    if (safe_released) begin
      logic [SAFE_SIGNALS-1:0] value;
      int safe_cycle;
      safe_cycle = safe_edge - safe_release_edge;
      value      = safe_value();
      for (int i = 0; i < SAFE_SIGNALS; i++) begin
        if (value[i] !== 1'b0) begin
          safe_last[i] = safe_cycle;
          if (safe_cycle >= SAFE_SETTLE) begin
            if (safe_errors[i] == 0)
              $display("FAIL: %s is %b in clk_safe cycle %0d after release", safe_name[i], value[i], safe_cycle);
            safe_errors[i]++;
            errors++;
          end
        end
      end
    end
  end

  // ==========================================================================
  // Start-up order
  // ==========================================================================

  // Each rank must receive PREab, CAS and REFab, in that order, before any
  // other command. Edges are counted from the first clk_core edge.
  localparam logic [13:0] CA_PREAB = 14'h0006;
  localparam logic [13:0] CA_CAS   = 14'h000e;
  localparam logic [13:0] CA_REFAB = 14'h000a;

  localparam int STEPS = 3;

  logic [13:0] step_ca   [STEPS] = '{CA_PREAB, CA_CAS, CA_REFAB};
  string       step_name [STEPS] = '{"PREab", "CAS", "REFab"};

  int step      [2] = '{0, 0};
  int order_bad [2] = '{0, 0};
  int step_edge [2][STEPS];
  int first_act [2] = '{-1, -1};

  function automatic string command_name(logic [13:0] ca);
    string name;
    name = $sformatf("command %h", ca);
    if      (ca[2:0] == 3'b111)      name = "ACT-1";
    else if (ca[2:0] == 3'b011)      name = "ACT-2";
    else if (ca[2:0] == 3'b101)      name = "RD16";
    else if (ca[2:0] == 3'b001)      name = "WR16";
    else if (ca[6:0] == 7'b000_0010) name = "PREpb";
    else if (ca == 14'd0)            name = "NOP";
    for (int i = 0; i < STEPS; i++)
      if (ca == step_ca[i]) name = step_name[i];
    return name;
  endfunction

  always @(negedge clk_core) begin
    if (core_released && (dfi_cs === 2'b01 || dfi_cs === 2'b10)) begin
      int rank;
      int core_cycle;
      rank       = dfi_cs[1];
      core_cycle = core_edge - core_release_edge;
      commands++;

      if (dfi_address[2:0] === 3'b111 && first_act[rank] < 0)
        first_act[rank] = core_edge;

      if (step[rank] < STEPS) begin
        if (dfi_address === step_ca[step[rank]]) begin
          step_edge[rank][step[rank]] = core_edge;
          step[rank]++;
        end else begin
          if (order_bad[rank] == 0)
            $display("FAIL: %s to rank %0d in clk_core cycle %0d after release, %s expected",
                     command_name(dfi_address), rank, core_cycle, step_name[step[rank]]);
          order_bad[rank]++;
          errors++;
        end
      end
    end
    if (core_released && dfi_cs === 2'b11) begin
      $display("FAIL: dfi_cs is 11 in clk_core cycle %0d after release", core_edge - core_release_edge);
      errors++;
    end
  end

  // ==========================================================================
  // Verdict
  // ==========================================================================

  function automatic string last_text(int cycle);
    string text;
    text = "never";
    if (cycle >= 0) text = $sformatf("%0d", cycle);
    return text;
  endfunction

  function automatic string edge_text(int edge_number, int release_edge);
    string text;
    text = "none";
    if (edge_number >= 0) text = $sformatf("%0d", edge_number - release_edge);
    return text;
  endfunction

  initial begin
    wait (core_released);
    wait (core_edge - core_release_edge == RUN_CYCLES);
    @(negedge clk_core);

    $display("");
    $display("%-16s %-10s %-12s %-14s %s", "output", "from", "last bad", "bad samples", "result");
    for (int i = 0; i < CORE_SIGNALS; i++)
      $display("%-16s %-10s %-12s %-14s %s", core_name[i], $sformatf("core %0d", CORE_SETTLE),
               last_text(core_last[i]), $sformatf("%0d", core_errors[i]), core_errors[i] == 0 ? "pass" : "FAIL");
    for (int i = 0; i < SAFE_SIGNALS; i++)
      $display("%-16s %-10s %-12s %-14s %s", safe_name[i], $sformatf("safe %0d", SAFE_SETTLE),
               last_text(safe_last[i]), $sformatf("%0d", safe_errors[i]), safe_errors[i] == 0 ? "pass" : "FAIL");

    // Start-up commands in clk_core cycles after each release
    $display("");
    $display("%-6s %-8s %-18s %s", "rank", "command", "after rst_core_n", "after rst_safe_n");
    for (int rank = 0; rank < 2; rank++) begin
      for (int i = 0; i < STEPS; i++) begin
        int edge_number;
        edge_number = i < step[rank] ? step_edge[rank][i] : -1;
        $display("%-6d %-8s %-18s %s", rank, step_name[i],
                 edge_text(edge_number, core_release_edge), edge_text(edge_number, safe_release_core));
      end
      $display("%-6d %-8s %-18s %s", rank, "ACT-1",
               edge_text(first_act[rank], core_release_edge), edge_text(first_act[rank], safe_release_core));
    end

    $display("");
    $display("%0d clk_core cycles after release, %0d commands on the DFI, req_ready high in %0d cycles",
             RUN_CYCLES, commands, ready_high);

    // A design that never leaves reset would pass on the outputs alone
    for (int rank = 0; rank < 2; rank++) begin
      if (step[rank] < STEPS) begin
        errors++;
        $display("FAIL: rank %0d received no %s", rank, step_name[step[rank]]);
      end
    end
    if (ready_high == 0) begin
      errors++;
      $display("FAIL: req_ready never rose");
    end

    if (errors == 0) begin
      $display("FOURSTATE PASS");
      $finish;
    end
    $display("FOURSTATE FAIL (%0d errors)", errors);
    $fatal(1);
  end

endmodule
