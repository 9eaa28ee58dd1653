// ============================================================================
// mullein_dmc.sv
// LPDDR5 command scheduler and safety checker
// ============================================================================

module mullein_dmc
  import dmc_pkg::*;
#(
  parameter int QUEUE_DEPTH = 24
) (
  input  logic                 req_valid,
  output logic                 req_ready,
  input  logic [1:0]           req_kind,
  input  logic [33:0]          req_addr,
  input  logic [ID_BITS-1:0]   req_id,
  input  logic [1:0]           req_len,
  input  logic [QOS_BITS-1:0]  req_qos,
  input  logic [WPTR_BITS-1:0] req_wptr,
  output logic                 tag_rd_valid,
  output logic [ID_BITS-1:0]   tag_rd_id,
  output logic [1:0]           tag_rd_burst,
  output logic                 tag_rd_err,
  output logic                 tag_wr_valid,
  output logic [ID_BITS-1:0]   tag_wr_id,
  output logic [1:0]           tag_wr_burst,
  output logic                 tag_wr_err,
  output logic [1:0]           dfi_cs,
  output logic [13:0]          dfi_address,
  output logic                 dp_wr_valid,
  output logic [WPTR_BITS-1:0] dp_wr_ptr,
  output logic                 dp_rd_valid,
  input  logic                 dp_rd_done,
  input  logic                 dp_wr_done,
  output logic                 fault_parity,
  output logic                 fault_residue,
  output logic                 fault_illegal,
  output logic                 fault_config,
  output logic                 fault_handshake,
  input  logic                 clk_core,
  input  logic                 clk_safe,
  input  logic                 rst_core_n,
  input  logic                 rst_safe_n,
  input  logic                 scan_en,
  input  logic                 test_mode,
  input  logic [7:0]           scan_in,
  output logic [7:0]           scan_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic reset_core;
  logic reset_safe;
  logic reset_safe_level;
  logic safe_in_reset;

  dmc_reset_sync u_reset_core (
    .clk          (clk_core),
    .rst_n        (rst_core_n),
    .test_mode    (test_mode),
    .reset        (reset_core),
    .second_stage ()
  );

  dmc_reset_sync u_reset_safe (
    .clk          (clk_safe),
    .rst_n        (rst_safe_n),
    .test_mode    (test_mode),
    .reset        (reset_safe),
    .second_stage (reset_safe_level)
  );

  // While a safe reset is in effect inside a core reset, as at power-up, the
  // tRFCab counters that otherwise run on through a core reset hold the
  // largest load. The copy in clk_core is taken from the safe reset's second
  // stage, which the pin sets with no clock edge, so that it is seen from the
  // third clk_core edge after the fall of rst_safe_n, inside the shortest
  // core reset, which acts from the third to the eighth clk_core edge after
  // the fall of rst_core_n. The same copy grants the clear of the fault flags.
  dmc_sync u_safe_reset_sync (
    .clk      (clk_core),
    .data_in  (reset_safe_level),
    .data_out (safe_in_reset)
  );

  // Chains are stitched after synthesis
  assign scan_out = 8'd0;

  // ==========================================================================
  // Request port
  // ==========================================================================

  request_t   request;
  config_t    sched_config;
  config_t    check_config;
  logic       apply_request;
  logic [5:0] high_watermark;
  logic [5:0] low_watermark;
  logic [7:0] inject_sched;
  logic [1:0] inject_check;
  logic       packet_fault;
  logic [6:0] read_free;
  logic [6:0] write_free;
  logic       switch_done;

  dmc_req_port #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_req_port (
    .clk            (clk_core),
    .reset          (reset_core),
    .req_valid      (req_valid),
    .req_kind       (req_kind),
    .req_addr       (req_addr),
    .req_id         (req_id),
    .req_len        (req_len),
    .req_qos        (req_qos),
    .req_wptr       (req_wptr),
    .req_ready      (req_ready),
    .read_free      (read_free),
    .write_free     (write_free),
    .switch_done    (switch_done),
    .request        (request),
    .sched_config   (sched_config),
    .check_config   (check_config),
    .apply_request  (apply_request),
    .high_watermark (high_watermark),
    .low_watermark  (low_watermark),
    .inject_sched   (inject_sched),
    .inject_check   (inject_check),
    .config_fault   (packet_fault)
  );

  // ==========================================================================
  // Scheduler timing set
  // ==========================================================================

  timing_t  sched_timing;
  residue_t sched_timing_residue;
  logic     apply_now;
  logic     sched_timing_error;

  // The scheduler switches on every apply packet, staged or not
  dmc_timing_set u_sched_timing (
    .clk            (clk_core),
    .reset          (reset_core),
    .scan_en        (scan_en),
    .config_in      (sched_config),
    .apply          (apply_now),
    .inject_parity  (inject_sched[6]),
    .active         (sched_timing),
    .active_residue (sched_timing_residue),
    .staged         (),
    .parity_error   (sched_timing_error)
  );

  // ==========================================================================
  // Scheduler core
  // ==========================================================================

  pick_t                pick;
  logic [SRAM_BITS-1:0] read_payload;
  logic [SRAM_BITS-1:0] write_payload;
  logic                 sched_residue_error;
  logic                 read_pop;
  logic                 write_pop;
  logic                 sched_idle;
  logic                 check_idle;

  localparam int INDEX_BITS = $clog2(QUEUE_DEPTH);

  // ==========================================================================
  // Scheduler internal wires
  // ==========================================================================

  // bank state to queues
  logic [3:0][4:0]                     lookup_bank;
  logic [3:0]                          lookup_open;
  logic [3:0]                          lookup_hit;
  logic                                update_activate;
  logic                                update_close;
  logic                                update_close_rank;
  logic                                update_rank;
  logic [3:0]                          update_bank;
  logic [17:0]                         update_row;

  // bank state to picker
  logic [31:0]                         activate_ok;
  logic [31:0]                         precharge_ok;
  logic [31:0]                         read_ok;
  logic [31:0]                         write_ok;
  logic [31:0]                         read_auto_precharge_ok;
  logic [31:0]                         write_auto_precharge_ok;
  logic                                read_auto_ppd_ok;
  logic                                write_auto_ppd_ok;
  logic [1:0]                          precharge_all_ok;
  logic [1:0]                          refresh_ok;
  logic [1:0]                          startup_precharge;
  logic [1:0]                          startup_cas;
  logic [1:0]                          refresh_due;
  logic [1:0]                          refresh_urgent;
  logic [1:0]                          rank_open;

  // read queue
  logic [3:0]                          read_match_valid;
  logic [3:0][INDEX_BITS-1:0]          read_match_index;
  logic [QUEUE_DEPTH-1:0]              read_entry_ready;
  logic [QUEUE_DEPTH-1:0]              read_entry_hit;
  logic [QUEUE_DEPTH-1:0]              read_entry_open;
  logic [QUEUE_DEPTH-1:0]              read_entry_starved;
  logic [QUEUE_DEPTH-1:0][4:0]         read_entry_bank;
  logic [QUEUE_DEPTH-1:0][QUEUE_DEPTH-1:0] read_entry_older;
  logic [31:0]                         read_bank_hit_any;
  logic [31:0]                         read_bank_hit_multiple;
  logic [1:0]                          read_rank_work;
  logic                                read_dependency_wait;
  logic [4:0]                          read_selected_bank;
  logic [17:0]                         read_selected_row;
  logic [5:0]                          read_selected_column;
  logic [QUEUE_DEPTH-1:0]              read_entry_error;

  // write queue
  logic [3:0]                          write_match_valid;
  logic [3:0][INDEX_BITS-1:0]          write_match_index;
  logic [QUEUE_DEPTH-1:0]              write_entry_ready;
  logic [QUEUE_DEPTH-1:0]              write_entry_hit;
  logic [QUEUE_DEPTH-1:0]              write_entry_open;
  logic [QUEUE_DEPTH-1:0]              write_entry_starved;
  logic [QUEUE_DEPTH-1:0][4:0]         write_entry_bank;
  logic [QUEUE_DEPTH-1:0][QUEUE_DEPTH-1:0] write_entry_older;
  logic [31:0]                         write_bank_hit_any;
  logic [31:0]                         write_bank_hit_multiple;
  logic [1:0]                          write_rank_work;
  logic [4:0]                          write_selected_bank;
  logic [17:0]                         write_selected_row;
  logic [5:0]                          write_selected_column;
  logic [QUEUE_DEPTH-1:0]              write_entry_error;

  // picker to queues
  logic [QUEUE_DEPTH-1:0]              read_select;
  logic [QUEUE_DEPTH-1:0]              write_select;
  logic                                read_payload_enable;
  logic                                write_payload_enable;
  logic                                read_issue_valid;
  logic [INDEX_BITS-1:0]               read_issue_index;
  logic                                write_issue_valid;
  logic [INDEX_BITS-1:0]               write_issue_index;

  // ==========================================================================
  // Read queue
  // ==========================================================================

  dmc_queue #(
    .QUEUE_DEPTH (QUEUE_DEPTH),
    .WRITE_QUEUE (1'b0)
  ) u_read_queue (
    .clk                      (clk_core),
    .reset                    (reset_core),
    .scan_en                  (scan_en),
    .request                  (request),
    .free_entries             (read_free),
    .payload_word             (read_payload),
    .inject_payload_parity    (inject_sched[0]),
    .inject_scoreboard_parity (inject_sched[4]),
    .lookup_bank              (lookup_bank),
    .lookup_open              (lookup_open),
    .lookup_hit               (lookup_hit),
    .update_activate          (update_activate),
    .update_close             (update_close),
    .update_close_rank        (update_close_rank),
    .update_rank              (update_rank),
    .update_bank              (update_bank),
    .update_row               (update_row),
    .match_valid              (read_match_valid),
    .match_index              (read_match_index),
    .other_match_valid        (write_match_valid),
    .other_match_index        (write_match_index),
    .select                   (read_select),
    .payload_enable           (read_payload_enable),
    .issue_valid              (read_issue_valid),
    .issue_index              (read_issue_index),
    .other_issue_valid        (write_issue_valid),
    .other_issue_index        (write_issue_index),
    .entry_ready              (read_entry_ready),
    .entry_hit                (read_entry_hit),
    .entry_open               (read_entry_open),
    .entry_starved            (read_entry_starved),
    .entry_bank               (read_entry_bank),
    .entry_older              (read_entry_older),
    .bank_hit_any             (read_bank_hit_any),
    .bank_hit_multiple        (read_bank_hit_multiple),
    .rank_work                (read_rank_work),
    .dependency_wait          (read_dependency_wait),
    .selected_bank            (read_selected_bank),
    .selected_row             (read_selected_row),
    .selected_column          (read_selected_column),
    .entry_error              (read_entry_error)
  );

  // ==========================================================================
  // Write queue
  // ==========================================================================

  dmc_queue #(
    .QUEUE_DEPTH (QUEUE_DEPTH),
    .WRITE_QUEUE (1'b1)
  ) u_write_queue (
    .clk                      (clk_core),
    .reset                    (reset_core),
    .scan_en                  (scan_en),
    .request                  (request),
    .free_entries             (write_free),
    .payload_word             (write_payload),
    .inject_payload_parity    (inject_sched[1]),
    .inject_scoreboard_parity (1'b0),
    .lookup_bank              (lookup_bank),
    .lookup_open              (lookup_open),
    .lookup_hit               (lookup_hit),
    .update_activate          (update_activate),
    .update_close             (update_close),
    .update_close_rank        (update_close_rank),
    .update_rank              (update_rank),
    .update_bank              (update_bank),
    .update_row               (update_row),
    .match_valid              (write_match_valid),
    .match_index              (write_match_index),
    .other_match_valid        (read_match_valid),
    .other_match_index        (read_match_index),
    .select                   (write_select),
    .payload_enable           (write_payload_enable),
    .issue_valid              (write_issue_valid),
    .issue_index              (write_issue_index),
    .other_issue_valid        (read_issue_valid),
    .other_issue_index        (read_issue_index),
    .entry_ready              (write_entry_ready),
    .entry_hit                (write_entry_hit),
    .entry_open               (write_entry_open),
    .entry_starved            (write_entry_starved),
    .entry_bank               (write_entry_bank),
    .entry_older              (write_entry_older),
    .bank_hit_any             (write_bank_hit_any),
    .bank_hit_multiple        (write_bank_hit_multiple),
    .rank_work                (write_rank_work),
    .dependency_wait          (),
    .selected_bank            (write_selected_bank),
    .selected_row             (write_selected_row),
    .selected_column          (write_selected_column),
    .entry_error              (write_entry_error)
  );

  // ==========================================================================
  // Picker
  // ==========================================================================

  dmc_picker #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_picker (
    .clk                      (clk_core),
    .reset                    (reset_core),
    .apply_request            (apply_request),
    .sched_idle               (sched_idle),
    .check_idle               (check_idle),
    .high_watermark           (high_watermark),
    .low_watermark            (low_watermark),
    .read_pop                 (read_pop),
    .write_pop                (write_pop),
    .pick                     (pick),
    .apply_now                (apply_now),
    .write_free               (write_free),
    .read_entry_ready         (read_entry_ready),
    .read_entry_hit           (read_entry_hit),
    .read_entry_open          (read_entry_open),
    .read_entry_starved       (read_entry_starved),
    .read_entry_bank          (read_entry_bank),
    .read_entry_older         (read_entry_older),
    .read_bank_hit_any        (read_bank_hit_any),
    .read_bank_hit_multiple   (read_bank_hit_multiple),
    .read_rank_work           (read_rank_work),
    .read_dependency_wait     (read_dependency_wait),
    .read_selected_bank       (read_selected_bank),
    .read_selected_row        (read_selected_row),
    .read_selected_column     (read_selected_column),
    .read_entry_error         (read_entry_error),
    .write_entry_ready        (write_entry_ready),
    .write_entry_hit          (write_entry_hit),
    .write_entry_open         (write_entry_open),
    .write_entry_starved      (write_entry_starved),
    .write_entry_bank         (write_entry_bank),
    .write_entry_older        (write_entry_older),
    .write_bank_hit_any       (write_bank_hit_any),
    .write_bank_hit_multiple  (write_bank_hit_multiple),
    .write_rank_work          (write_rank_work),
    .write_selected_bank      (write_selected_bank),
    .write_selected_row       (write_selected_row),
    .write_selected_column    (write_selected_column),
    .write_entry_error        (write_entry_error),
    .read_select              (read_select),
    .write_select             (write_select),
    .read_payload_enable      (read_payload_enable),
    .write_payload_enable     (write_payload_enable),
    .read_issue_valid         (read_issue_valid),
    .read_issue_index         (read_issue_index),
    .write_issue_valid        (write_issue_valid),
    .write_issue_index        (write_issue_index),
    .activate_ok              (activate_ok),
    .precharge_ok             (precharge_ok),
    .read_ok                  (read_ok),
    .write_ok                 (write_ok),
    .read_auto_precharge_ok   (read_auto_precharge_ok),
    .write_auto_precharge_ok  (write_auto_precharge_ok),
    .read_auto_ppd_ok         (read_auto_ppd_ok),
    .write_auto_ppd_ok        (write_auto_ppd_ok),
    .precharge_all_ok         (precharge_all_ok),
    .refresh_ok               (refresh_ok),
    .startup_precharge        (startup_precharge),
    .startup_cas              (startup_cas),
    .refresh_due              (refresh_due),
    .refresh_urgent           (refresh_urgent),
    .rank_open                (rank_open)
  );

  // ==========================================================================
  // Bank state
  // ==========================================================================

  dmc_bank_state u_bank_state (
    .clk                      (clk_core),
    .reset                    (reset_core),
    .safe_reset               (safe_in_reset),
    .pick                     (pick),
    .timing                   (sched_timing),
    .timing_residue           (sched_timing_residue),
    .inject_residue           (inject_sched[5]),
    .residue_error            (sched_residue_error),
    .request                  (request),
    .lookup_bank              (lookup_bank),
    .lookup_open              (lookup_open),
    .lookup_hit               (lookup_hit),
    .update_activate          (update_activate),
    .update_close             (update_close),
    .update_close_rank        (update_close_rank),
    .update_rank              (update_rank),
    .update_bank              (update_bank),
    .update_row               (update_row),
    .activate_ok              (activate_ok),
    .precharge_ok             (precharge_ok),
    .read_ok                  (read_ok),
    .write_ok                 (write_ok),
    .read_auto_precharge_ok   (read_auto_precharge_ok),
    .write_auto_precharge_ok  (write_auto_precharge_ok),
    .read_auto_ppd_ok         (read_auto_ppd_ok),
    .write_auto_ppd_ok        (write_auto_ppd_ok),
    .precharge_all_ok         (precharge_all_ok),
    .refresh_ok               (refresh_ok),
    .startup_precharge        (startup_precharge),
    .startup_cas              (startup_cas),
    .refresh_due              (refresh_due),
    .refresh_urgent           (refresh_urgent),
    .rank_open                (rank_open),
    .idle                     (sched_idle)
  );

  // ==========================================================================
  // Command build
  // ==========================================================================

  command_t command;
  logic     build_parity_error;

  dmc_cmd_build u_cmd_build (
    .clk            (clk_core),
    .reset          (reset_core),
    .pick           (pick),
    .read_payload   (read_payload),
    .write_payload  (write_payload),
    .inject_illegal (inject_sched[7]),
    .command        (command),
    .parity_error   (build_parity_error)
  );

  // ==========================================================================
  // Checker timing set
  // ==========================================================================

  timing_t  check_timing;
  residue_t check_timing_residue;
  logic     check_staged;
  logic     check_apply;
  logic     check_timing_error;

  dmc_timing_set u_check_timing (
    .clk            (clk_core),
    .reset          (reset_core),
    .scan_en        (scan_en),
    .config_in      (check_config),
    .apply          (check_apply),
    .inject_parity  (inject_check[1]),
    .active         (check_timing),
    .active_residue (check_timing_residue),
    .staged         (check_staged),
    .parity_error   (check_timing_error)
  );

  // ==========================================================================
  // Checker and DFI output stage
  // ==========================================================================

  logic push_read;
  logic push_write;
  tag_t push_tag;
  logic illegal;
  logic check_residue_error;
  logic check_config_fault;

  dmc_checker u_checker (
    .clk            (clk_core),
    .reset          (reset_core),
    .safe_reset     (safe_in_reset),
    .command        (command),
    .timing         (check_timing),
    .timing_residue (check_timing_residue),
    .staged         (check_staged),
    .apply          (check_apply),
    .inject_residue (inject_check[0]),
    .dfi_cs         (dfi_cs),
    .dfi_address    (dfi_address),
    .dp_wr_valid    (dp_wr_valid),
    .dp_wr_ptr      (dp_wr_ptr),
    .dp_rd_valid    (dp_rd_valid),
    .push_read      (push_read),
    .push_write     (push_write),
    .push_tag       (push_tag),
    .illegal        (illegal),
    .residue_error  (check_residue_error),
    .config_fault   (check_config_fault),
    .marker_done    (switch_done),
    .idle           (check_idle)
  );

  // ==========================================================================
  // Tag FIFOs
  // ==========================================================================

  tag_t read_tag;
  tag_t write_tag;
  logic read_empty;
  logic write_empty;
  logic read_tag_error;
  logic write_tag_error;

  dmc_tag_fifo u_read_tags (
    .clk           (clk_core),
    .reset         (reset_core),
    .push          (push_read),
    .push_tag      (push_tag),
    .pop           (read_pop),
    .inject_parity (inject_sched[2]),
    .block         (illegal),
    .tag_valid     (tag_rd_valid),
    .tag           (read_tag),
    .empty         (read_empty),
    .parity_error  (read_tag_error)
  );

  dmc_tag_fifo u_write_tags (
    .clk           (clk_core),
    .reset         (reset_core),
    .push          (push_write),
    .push_tag      (push_tag),
    .pop           (write_pop),
    .inject_parity (inject_sched[3]),
    .block         (illegal),
    .tag_valid     (tag_wr_valid),
    .tag           (write_tag),
    .empty         (write_empty),
    .parity_error  (write_tag_error)
  );

  assign tag_rd_id    = read_tag.id;
  assign tag_rd_burst = read_tag.burst;
  assign tag_rd_err   = read_tag.error;
  assign tag_wr_id    = write_tag.id;
  assign tag_wr_burst = write_tag.burst;
  assign tag_wr_err   = write_tag.error;

  // ==========================================================================
  // Data-path handshake
  // ==========================================================================

  logic handshake_fault;

  dmc_dp_port u_dp_port (
    .clk             (clk_core),
    .reset           (reset_core),
    .dp_rd_done      (dp_rd_done),
    .dp_wr_done      (dp_wr_done),
    .read_empty      (read_empty),
    .write_empty     (write_empty),
    .read_pop        (read_pop),
    .write_pop       (write_pop),
    .handshake_fault (handshake_fault)
  );

  // ==========================================================================
  // Faults
  // ==========================================================================

  logic parity_fault;
  logic residue_fault;
  logic config_fault;

  assign parity_fault  = build_parity_error || read_tag_error || write_tag_error || sched_timing_error || check_timing_error;
  assign residue_fault = sched_residue_error || check_residue_error;
  assign config_fault  = packet_fault || check_config_fault;

  dmc_fault u_fault (
    .clk_core        (clk_core),
    .reset_core      (reset_core),
    .safe_reset      (safe_in_reset),
    .clk_safe        (clk_safe),
    .reset_safe      (reset_safe),
    .parity          (parity_fault),
    .residue         (residue_fault),
    .illegal         (illegal),
    .config_error    (config_fault),
    .handshake       (handshake_fault),
    .fault_parity    (fault_parity),
    .fault_residue   (fault_residue),
    .fault_illegal   (fault_illegal),
    .fault_config    (fault_config),
    .fault_handshake (fault_handshake)
  );

endmodule
