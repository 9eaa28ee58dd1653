// ============================================================================
// dmc_picker.sv
// Oldest-first row-hit command picker
// ============================================================================

module dmc_picker
  import dmc_pkg::*;
#(
  parameter int QUEUE_DEPTH = 32,
  localparam int INDEX_BITS = $clog2(QUEUE_DEPTH)
) (
  input  logic                                    clk,
  input  logic                                    reset,

  input  logic                                    apply_request,
  input  logic                                    sched_idle,
  input  logic                                    check_idle,
  input  logic [5:0]                              high_watermark,
  input  logic [5:0]                              low_watermark,
  input  logic                                    read_pop,
  input  logic                                    write_pop,
  output pick_t                                   pick,
  output logic                                    apply_now,
  input  logic [6:0]                              write_free,

  input  logic [QUEUE_DEPTH-1:0]                  read_entry_ready,
  input  logic [QUEUE_DEPTH-1:0]                  read_entry_hit,
  input  logic [QUEUE_DEPTH-1:0]                  read_entry_open,
  input  logic [QUEUE_DEPTH-1:0]                  read_entry_starved,
  input  logic [QUEUE_DEPTH-1:0][4:0]             read_entry_bank,
  input  logic [QUEUE_DEPTH-1:0][QUEUE_DEPTH-1:0] read_entry_older,
  input  logic [31:0]                             read_bank_hit_any,
  input  logic [31:0]                             read_bank_hit_multiple,
  input  logic [1:0]                              read_rank_work,
  input  logic                                    read_dependency_wait,
  input  logic [4:0]                              read_selected_bank,
  input  logic [17:0]                             read_selected_row,
  input  logic [5:0]                              read_selected_column,
  input  logic [QUEUE_DEPTH-1:0]                  read_entry_error,

  input  logic [QUEUE_DEPTH-1:0]                  write_entry_ready,
  input  logic [QUEUE_DEPTH-1:0]                  write_entry_hit,
  input  logic [QUEUE_DEPTH-1:0]                  write_entry_open,
  input  logic [QUEUE_DEPTH-1:0]                  write_entry_starved,
  input  logic [QUEUE_DEPTH-1:0][4:0]             write_entry_bank,
  input  logic [QUEUE_DEPTH-1:0][QUEUE_DEPTH-1:0] write_entry_older,
  input  logic [31:0]                             write_bank_hit_any,
  input  logic [31:0]                             write_bank_hit_multiple,
  input  logic [1:0]                              write_rank_work,
  input  logic [4:0]                              write_selected_bank,
  input  logic [17:0]                             write_selected_row,
  input  logic [5:0]                              write_selected_column,
  input  logic [QUEUE_DEPTH-1:0]                  write_entry_error,

  output logic [QUEUE_DEPTH-1:0]                  read_select,
  output logic [QUEUE_DEPTH-1:0]                  write_select,
  output logic                                    read_payload_enable,
  output logic                                    write_payload_enable,
  output logic                                    read_issue_valid,
  output logic [INDEX_BITS-1:0]                   read_issue_index,
  output logic                                    write_issue_valid,
  output logic [INDEX_BITS-1:0]                   write_issue_index,

  input  logic [31:0]                             activate_ok,
  input  logic [31:0]                             precharge_ok,
  input  logic [31:0]                             read_ok,
  input  logic [31:0]                             write_ok,
  input  logic [31:0]                             read_auto_precharge_ok,
  input  logic [31:0]                             write_auto_precharge_ok,
  input  logic                                    read_auto_ppd_ok,
  input  logic                                    write_auto_ppd_ok,
  input  logic [1:0]                              precharge_all_ok,
  input  logic [1:0]                              refresh_ok,
  input  logic [1:0]                              startup_precharge,
  input  logic [1:0]                              startup_cas,
  input  logic [1:0]                              refresh_due,
  input  logic [1:0]                              refresh_urgent,
  input  logic [1:0]                              rank_open
);

  localparam int N = QUEUE_DEPTH;

  // ==========================================================================
  // Control registers
  // ==========================================================================

  logic       slot_reserved;
  logic       apply_pending;
  logic       apply_settling;
  logic [1:0] quiesce_age;
  logic       quiet;
  logic [1:0] refresh_active;
  logic [1:0] refresh_started;
  logic       drain;
  logic [5:0] read_outstanding;
  logic [5:0] write_outstanding;
  logic [31:0] hit_any;
  logic [31:0] hit_multiple;
  logic [1:0]  column_hold;

  // ==========================================================================
  // Masks from the command in the pick register
  // ==========================================================================

  // The bank-state flags do not yet include the command in the pick register, so every entry and
  // command that it affects is masked for one cycle. A precharge there leaves one slot ahead of a
  // column command picked now, whose auto-precharge then follows it by 1 + tRTP or 1 + WL + 2 + tWR.
  // That spacing depends on the active set alone, so a registered compare with tPPD decides it.

  logic       pick_activate;
  logic       pick_column;
  logic       pick_read;
  logic       pick_write;
  logic       pick_precharge;
  logic       pick_any_precharge;
  logic       pick_rank_command;
  logic       pick_bank_command;
  logic       pick_busy;
  logic       pick_closes;
  logic [4:0] pick_bank;

  assign pick_activate      = (pick.kind == CMD_ACT);
  assign pick_read          = (pick.kind == CMD_RD);
  assign pick_write         = (pick.kind == CMD_WR);
  assign pick_column        = pick_read | pick_write;
  assign pick_precharge     = (pick.kind == CMD_PREPB);
  assign pick_any_precharge = pick_precharge | (pick.kind == CMD_PREAB);
  assign pick_rank_command  = (pick.kind == CMD_PREAB) | (pick.kind == CMD_REF) | (pick.kind == CMD_CAS);
  assign pick_bank_command  = pick_activate | pick_column | pick_precharge;
  assign pick_busy          = pick_bank_command | pick_rank_command;
  assign pick_closes        = pick_any_precharge | (pick_column & pick.auto_precharge);
  assign pick_bank          = {pick.rank, pick.bank_group, pick.bank};

  logic [1:0]      rank_masked;
  logic [1:0]      auto_ppd_ok;
  logic [1:0][1:0] auto_masked;
  logic [1:0]      credit;
  logic            auto_precharge_allowed;

  assign auto_ppd_ok = {write_auto_ppd_ok, read_auto_ppd_ok};

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      rank_masked[r] = pick_busy & (pick.rank == r[0]);
      for (int q = 0; q < 2; q++) begin
        auto_masked[q][r] = (pick.rank == r[0])
                          & ((pick_any_precharge & ~auto_ppd_ok[q]) | (pick_column & pick.auto_precharge));
      end
    end
  end

  // Credits count the column command in the pick register as outstanding
  assign credit[0] = (read_outstanding < 6'd31) | ((read_outstanding == 6'd31) & ~pick_read);
  assign credit[1] = (write_outstanding < 6'd31) | ((write_outstanding == 6'd31) & ~pick_write);

  // Auto-precharge checks were made with the old set in the two picks after a switch
  assign auto_precharge_allowed = ~apply_now & ~apply_settling;

  // ==========================================================================
  // Per-bank permissions
  // ==========================================================================

  // Registered flags only, so that the pick register enters each entry's term last
  logic [1:0][31:0] column_allowed;
  logic [31:0]      other_allowed;
  logic [31:0]      other_starved_allowed;
  logic [1:0][31:0] auto_allowed;

  always_comb begin
    for (int b = 0; b < 32; b++) begin
      logic refresh_held;

      refresh_held = refresh_active[b / 16];

      column_allowed[0][b] = read_ok[b] & ~refresh_held;
      column_allowed[1][b] = write_ok[b] & ~refresh_held;

      // Only one of the two applies to a bank, by its open state
      other_allowed[b]         = (activate_ok[b] | (precharge_ok[b] & ~hit_any[b])) & ~refresh_held;
      other_starved_allowed[b] = (activate_ok[b] | precharge_ok[b]) & ~refresh_held;

      // Close the row when no other queued burst hits it
      auto_allowed[0][b] = read_auto_precharge_ok[b] & ~hit_multiple[b];
      auto_allowed[1][b] = write_auto_precharge_ok[b] & ~hit_multiple[b];
    end
  end

  // ==========================================================================
  // Oldest eligible entry per queue
  // ==========================================================================

  logic [1:0][N-1:0]            entry_ready;
  logic [1:0][N-1:0]            entry_hit;
  logic [1:0][N-1:0]            entry_open;
  logic [1:0][N-1:0]            entry_starved;
  logic [1:0][N-1:0]            entry_error;
  logic [1:0][N-1:0][4:0]       entry_bank;
  logic [1:0][N-1:0][N-1:0]     entry_older;
  logic [1:0][N-1:0]            entry_auto_precharge;
  logic [1:0][N-1:0]            candidate;
  logic [1:0][N-1:0]            winner;
  logic [1:0][N-1:0]            starved_winner;
  logic [1:0][N-1:0]            hit_winner;
  logic [1:0][N-1:0]            other_winner;
  logic [1:0]                   any_candidate;
  logic [1:0]                   any_starved_candidate;
  logic [1:0]                   any_hit_candidate;

  assign entry_ready   = {write_entry_ready, read_entry_ready};
  assign entry_hit     = {write_entry_hit, read_entry_hit};
  assign entry_open    = {write_entry_open, read_entry_open};
  assign entry_starved = {write_entry_starved, read_entry_starved};
  assign entry_error   = {write_entry_error, read_entry_error};
  assign entry_bank    = {write_entry_bank, read_entry_bank};
  assign entry_older   = {write_entry_older, read_entry_older};

  always_comb begin
    for (int q = 0; q < 2; q++) begin
      logic [N-1:0] starved_class;
      logic [N-1:0] hit_class;

      for (int i = 0; i < N; i++) begin
        logic [4:0] bank;
        logic       allowed;
        logic       same_bank;
        logic       same_rank;
        logic       masked;

        bank = entry_bank[q][i];

        if (entry_hit[q][i]) begin
          allowed = column_allowed[q][bank] & (~column_hold[q] | entry_starved[q][i]);
        end else if (entry_starved[q][i]) begin
          allowed = other_starved_allowed[bank];
        end else begin
          allowed = other_allowed[bank];
        end

        // An open bank takes a precharge and a closed one an activate, as the entry's own flag says
        same_bank = (bank == pick_bank);
        same_rank = (bank[4] == pick.rank);
        masked    = (same_bank & pick_bank_command) | (same_rank & pick_rank_command);
        if (entry_hit[q][i]) begin
          masked |= pick_column | ~credit[q];
        end else if (entry_open[q][i]) begin
          masked |= same_rank & pick_closes;
        end else begin
          masked |= pick_activate;
        end

        candidate[q][i] = entry_ready[q][i] & allowed & ~masked;

        // Auto-precharge of the entry's column command, selected by the winner like its other fields
        entry_auto_precharge[q][i] = auto_allowed[q][bank] & ~auto_masked[q][bank[4]] & auto_precharge_allowed;
      end

      // Starved entries first, then row hits, then the rest. The oldest entry
      // of each class is found side by side, and the class is chosen last, so
      // that the class test stays off the path through the age matrix.
      starved_class = candidate[q] & entry_starved[q];
      hit_class     = candidate[q] & entry_hit[q];
      any_candidate[q]         = |candidate[q];
      any_starved_candidate[q] = |starved_class;
      any_hit_candidate[q]     = |hit_class;

      for (int i = 0; i < N; i++) begin
        starved_winner[q][i] = starved_class[i];
        hit_winner[q][i]     = hit_class[i];
        other_winner[q][i]   = candidate[q][i];
        for (int j = 0; j < N; j++) begin
          if (j != i) begin
            starved_winner[q][i] &= ~starved_class[j] | entry_older[q][i][j];
            hit_winner[q][i]     &= ~hit_class[j] | entry_older[q][i][j];
            other_winner[q][i]   &= ~candidate[q][j] | entry_older[q][i][j];
          end
        end
      end

      if (any_starved_candidate[q]) begin
        winner[q] = starved_winner[q];
      end else if (any_hit_candidate[q]) begin
        winner[q] = hit_winner[q];
      end else begin
        winner[q] = other_winner[q];
      end
    end
  end

  assign read_select  = winner[0];
  assign write_select = winner[1];

  // ==========================================================================
  // Read or write
  // ==========================================================================

  logic [6:0] write_count;
  logic       write_starved;
  logic       write_preferred;
  logic       choose_write;

  assign write_count     = 7'(N) - write_free;
  assign write_starved   = |write_entry_starved;

  // Reads first, except in a drain, for a write that a read waits on, or for a starved write
  assign write_preferred = (drain | read_dependency_wait | write_starved) & ~any_starved_candidate[0];
  assign choose_write    = any_candidate[1] & (~any_candidate[0] | write_preferred);

  // ==========================================================================
  // Command of the winning entry
  // ==========================================================================

  logic [1:0]       winner_hit;
  logic [1:0]       winner_open;
  logic [1:0]       winner_error;
  logic [1:0]       winner_auto_precharge;
  logic             queue_hit;
  logic             queue_open;
  logic [4:0]       queue_bank;
  logic [17:0]      queue_row;
  logic [5:0]       queue_column;
  logic             queue_error;
  logic             queue_auto_precharge;

  always_comb begin
    for (int q = 0; q < 2; q++) begin
      // Below the starved class the winner hits exactly when a hit is eligible
      winner_hit[q]            = any_starved_candidate[q] ? |(starved_winner[q] & entry_hit[q]) : any_hit_candidate[q];
      winner_open[q]           = |(winner[q] & entry_open[q]);
      winner_error[q]          = |(winner[q] & entry_error[q]);
      winner_auto_precharge[q] = |(winner[q] & entry_auto_precharge[q]);
    end

    queue_hit            = choose_write ? winner_hit[1] : winner_hit[0];
    queue_open           = choose_write ? winner_open[1] : winner_open[0];
    queue_error          = choose_write ? winner_error[1] : winner_error[0];
    queue_bank           = choose_write ? write_selected_bank : read_selected_bank;
    queue_row            = choose_write ? write_selected_row : read_selected_row;
    queue_column         = choose_write ? write_selected_column : read_selected_column;
    queue_auto_precharge = choose_write ? winner_auto_precharge[1] : winner_auto_precharge[0];
  end

  // ==========================================================================
  // Next pick
  // ==========================================================================

  // A switch first lets every command in flight pass S4, which takes three
  // cycles from the apply, and then waits until both copies report every
  // distance elapsed, so that no rule spans the marker.
  assign quiet = sched_idle & check_idle & (quiesce_age == 2'd3);

  // A refresh of an idle rank takes only a slot that no burst wants. It goes
  // first when eight are owed, or when its PREab has left and work of its
  // rank waits behind it.
  logic [1:0] refresh_first;
  logic [1:0] refresh_precharge;
  logic [1:0] refresh_command;

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      refresh_first[r]     = refresh_urgent[r] | (refresh_started[r] & (read_rank_work[r] | write_rank_work[r]));
      refresh_precharge[r] = refresh_active[r] & rank_open[r] & precharge_all_ok[r] & ~rank_masked[r];
      refresh_command[r]   = refresh_active[r] & ~rank_open[r] & refresh_ok[r] & ~rank_masked[r];
    end
  end

  // Slot, marker, start-up and leading refresh commands never wait on the queues
  cmd_kind_e fixed_kind;
  logic      fixed_rank;
  logic      fixed_taken;
  logic      fixed_refresh;

  always_comb begin
    fixed_kind    = CMD_NONE;
    fixed_rank    = 1'b0;
    fixed_taken   = 1'b1;
    fixed_refresh = 1'b0;

    if (slot_reserved) begin
      fixed_kind = CMD_NONE;
    end else if (apply_pending) begin
      fixed_kind = quiet ? CMD_NOP : CMD_NONE;
    end else if (startup_precharge[0] & precharge_all_ok[0] & ~rank_masked[0]) begin
      fixed_kind = CMD_PREAB;
    end else if (startup_precharge[1] & precharge_all_ok[1] & ~rank_masked[1]) begin
      fixed_kind = CMD_PREAB;
      fixed_rank = 1'b1;
    end else if (startup_cas[0] & ~rank_masked[0]) begin
      fixed_kind = CMD_CAS;
    end else if (startup_cas[1] & ~rank_masked[1]) begin
      fixed_kind = CMD_CAS;
      fixed_rank = 1'b1;
    end else if (refresh_first[0] & refresh_precharge[0]) begin
      fixed_kind    = CMD_PREAB;
      fixed_refresh = 1'b1;
    end else if (refresh_first[0] & refresh_command[0]) begin
      fixed_kind    = CMD_REF;
      fixed_refresh = 1'b1;
    end else if (refresh_first[1] & refresh_precharge[1]) begin
      fixed_kind    = CMD_PREAB;
      fixed_rank    = 1'b1;
      fixed_refresh = 1'b1;
    end else if (refresh_first[1] & refresh_command[1]) begin
      fixed_kind    = CMD_REF;
      fixed_rank    = 1'b1;
      fixed_refresh = 1'b1;
    end else begin
      fixed_taken = 1'b0;
    end
  end

  // Refresh commands of idle ranks for a slot that the queues leave empty
  cmd_kind_e spare_kind;
  logic      spare_rank;
  logic      spare_taken;

  always_comb begin
    spare_kind  = CMD_NONE;
    spare_rank  = 1'b0;
    spare_taken = 1'b1;

    if (refresh_precharge[0]) begin
      spare_kind = CMD_PREAB;
    end else if (refresh_command[0]) begin
      spare_kind = CMD_REF;
    end else if (refresh_precharge[1]) begin
      spare_kind = CMD_PREAB;
      spare_rank = 1'b1;
    end else if (refresh_command[1]) begin
      spare_kind = CMD_REF;
      spare_rank = 1'b1;
    end else begin
      spare_taken = 1'b0;
    end
  end

  pick_t pick_next;
  logic  queue_column_pick;
  logic  read_column_pick;
  logic  write_column_pick;
  logic  spare_used;

  always_comb begin
    pick_next         = '0;
    pick_next.kind    = fixed_kind;
    pick_next.rank    = fixed_rank;
    queue_column_pick = 1'b0;

    if (~fixed_taken & ~any_candidate[0] & ~any_candidate[1]) begin
      pick_next.kind = spare_kind;
      pick_next.rank = spare_rank;
    end

    if (~fixed_taken & (any_candidate[0] | any_candidate[1])) begin
      if (queue_hit) begin
        pick_next.kind           = choose_write ? CMD_WR : CMD_RD;
        pick_next.auto_precharge = queue_auto_precharge;
        queue_column_pick        = 1'b1;
      end else if (queue_open) begin
        pick_next.kind = CMD_PREPB;
      end else begin
        pick_next.kind = CMD_ACT;
      end
      pick_next.rank             = queue_bank[4];
      pick_next.bank_group       = queue_bank[3:2];
      pick_next.bank             = queue_bank[1:0];
      pick_next.row              = queue_row;
      pick_next.column           = queue_column;
      pick_next.write_queue      = choose_write;
      pick_next.scoreboard_error = queue_error;
    end

    read_column_pick  = queue_column_pick & ~choose_write;
    write_column_pick = queue_column_pick & choose_write;
    spare_used        = ~fixed_taken & ~any_candidate[0] & ~any_candidate[1] & spare_taken;
  end

  // Reads are free, so a queue reads its winner's word whenever it holds a ready row hit
  assign read_payload_enable  = |(read_entry_ready & read_entry_hit);
  assign write_payload_enable = |(write_entry_ready & write_entry_hit);

  // ==========================================================================
  // Pick and issue registers
  // ==========================================================================

  logic [1:0][INDEX_BITS-1:0] winner_index;

  always_comb begin
    for (int q = 0; q < 2; q++) begin
      winner_index[q] = '0;
      for (int i = 0; i < N; i++) begin
        winner_index[q] |= winner[q][i] ? INDEX_BITS'(i) : '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    pick              <= pick_next;
    read_issue_index  <= winner_index[0];
    write_issue_index <= winner_index[1];
    if (reset) begin
      pick.kind         <= CMD_NONE;
      apply_now         <= 1'b0;
      read_issue_valid  <= 1'b0;
      write_issue_valid <= 1'b0;
    end else begin
      apply_now         <= (fixed_kind == CMD_NOP);
      read_issue_valid  <= read_column_pick;
      write_issue_valid <= write_column_pick;
    end
  end

  // ==========================================================================
  // Control state
  // ==========================================================================

  // Column commands of the other entries are held back while a burst that
  // must go next waits on its bank: a starved entry whose bank is open (for
  // its PREpb, or for its own column command, whose data-bus distance from
  // the last column command, T12 to T15, elapses only while no other column
  // command leaves), and a ready row-hit write while writes are preferred by
  // a drain or a read that waits on a write (T13 then elapses). A row hit
  // without a credit holds nothing, and a write that waits on a read of its
  // block is not ready.
  logic starved_open;
  logic write_waits;

  assign starved_open = |((read_entry_starved & read_entry_ready & read_entry_open & ~read_entry_hit)
                        | (write_entry_starved & write_entry_ready & write_entry_open & ~write_entry_hit))
                      | (|(read_entry_starved & read_entry_ready & read_entry_hit) & credit[0])
                      | (|(write_entry_starved & write_entry_ready & write_entry_hit) & credit[1]);
  assign write_waits  = (drain | read_dependency_wait) & |(write_entry_ready & write_entry_hit) & credit[1];

  always_ff @(posedge clk) begin
    hit_any       <= read_bank_hit_any | write_bank_hit_any;
    hit_multiple  <= read_bank_hit_multiple | write_bank_hit_multiple | (read_bank_hit_any & write_bank_hit_any);
    column_hold   <= {starved_open, starved_open | write_waits};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_reserved     <= 1'b0;
      apply_pending     <= 1'b0;
      apply_settling    <= 1'b0;
      quiesce_age       <= 2'd0;
      refresh_active    <= '0;
      refresh_started   <= '0;
      drain             <= 1'b0;
      read_outstanding  <= '0;
      write_outstanding <= '0;
    end else begin
      slot_reserved  <= pick_activate;
      apply_pending  <= apply_request | (apply_pending & (fixed_kind != CMD_NOP));
      apply_settling <= apply_now;

      // Cycles since the apply reached the picker, up to three
      if (~apply_pending) begin
        quiesce_age <= 2'd0;
      end else if (quiesce_age != 2'd3) begin
        quiesce_age <= quiesce_age + 2'd1;
      end

      // A refresh starts with its first command and then runs until its
      // REFab. Before that, queued work of its rank postpones it again.
      for (int r = 0; r < 2; r++) begin
        logic refresh_in_pick;
        logic refresh_picked;
        logic refresh_opened;
        refresh_in_pick = (pick.kind == CMD_REF) & (pick.rank == r[0]);
        refresh_picked  = (fixed_refresh & (fixed_kind == CMD_REF) & (fixed_rank == r[0]))
                        | (spare_used & (spare_kind == CMD_REF) & (spare_rank == r[0]));
        refresh_opened  = (fixed_refresh & (fixed_kind == CMD_PREAB) & (fixed_rank == r[0]))
                        | (spare_used & (spare_kind == CMD_PREAB) & (spare_rank == r[0]));
        if (refresh_picked) begin
          refresh_active[r]  <= 1'b0;
          refresh_started[r] <= 1'b0;
        end else begin
          refresh_active[r]  <= refresh_started[r] | refresh_opened
                              | (~refresh_in_pick
                                 & (refresh_urgent[r] | (refresh_due[r] & ~read_rank_work[r] & ~write_rank_work[r])));
          refresh_started[r] <= refresh_started[r] | refresh_opened;
        end
      end

      // Write drain between the watermarks
      if (drain) begin
        drain <= (write_count > 7'(low_watermark));
      end else begin
        drain <= (write_count >= 7'(high_watermark));
      end

      // Column-command credits
      if (pick_read & ~read_pop) begin
        read_outstanding <= read_outstanding + 6'd1;
      end else if (~pick_read & read_pop & (read_outstanding != 6'd0)) begin
        read_outstanding <= read_outstanding - 6'd1;
      end
      if (pick_write & ~write_pop) begin
        write_outstanding <= write_outstanding + 6'd1;
      end else if (~pick_write & write_pop & (write_outstanding != 6'd0)) begin
        write_outstanding <= write_outstanding - 6'd1;
      end
    end
  end

endmodule
