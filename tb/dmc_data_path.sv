// ============================================================================
// dmc_data_path.sv
// Data-path model answering burst handshakes
// ============================================================================
package dmc_data_path_pkg;

  import dmc_tb_pkg::*;

  class dmc_data_path;

    // Done pulses still to drive, by cycle
    int read_due  [$];
    int write_due [$];

    // Bursts the block counts as outstanding
    int read_outstanding;
    int write_outstanding;

    // Cycles at which a tag must leave
    int read_tag_due  [$];
    int write_tag_due [$];

    int shortest_delay;
    int longest_delay;
    int read_stalled_until;
    int write_stalled_until;

    // Done pulses with nothing outstanding, asked for by a test
    bit extra_read_done;
    bit extra_write_done;

    // No tag leaves once the checker has blocked a command
    bit tags_blocked;

    int peak_read_outstanding;
    int peak_write_outstanding;

    function new();
      shortest_delay      = 1;
      longest_delay       = 8;
      read_stalled_until  = 0;
      write_stalled_until = 0;
      tags_blocked        = 1'b0;
      peak_read_outstanding  = 0;
      peak_write_outstanding = 0;
      flush();
    endfunction

    function void flush();
      read_due.delete();
      write_due.delete();
      read_tag_due.delete();
      write_tag_due.delete();
      read_outstanding  = 0;
      write_outstanding = 0;
      extra_read_done   = 1'b0;
      extra_write_done  = 1'b0;
    endfunction

    // The block ignores done pulses in reset and forgets earlier commands
    function void core_reset();
      flush();
      tags_blocked = 1'b0;
    endfunction

    function void set_delay(int shortest, int longest);
      shortest_delay = shortest;
      longest_delay  = longest;
    endfunction

    function void stall(int now, int cycles);
      read_stalled_until  = now + cycles;
      write_stalled_until = now + cycles;
    endfunction

    function void stall_reads(int now, int cycles);
      read_stalled_until = now + cycles;
    endfunction

    function void stall_writes(int now, int cycles);
      write_stalled_until = now + cycles;
    endfunction

    // ========================================================================
    // Per-cycle sample
    // ========================================================================

    // While the reset settles a due tag may leave or be lost
    function void sample(int now, bit loaded_in_reset, bit settling, bit read_valid, bit write_valid,
                         bit tag_read_valid, bit tag_write_valid);
      bit read_expected;
      bit write_expected;

      // Tag latency
      read_expected  = (read_tag_due.size() > 0 && read_tag_due[0] == now);
      write_expected = (write_tag_due.size() > 0 && write_tag_due[0] == now);
      if (read_expected)
        void'(read_tag_due.pop_front());
      if (write_expected)
        void'(write_tag_due.pop_front());
      if (tags_blocked || loaded_in_reset) begin
        read_expected  = 1'b0;
        write_expected = 1'b0;
      end
      if (settling) begin
        read_expected  = tag_read_valid && read_expected;
        write_expected = tag_write_valid && write_expected;
      end
      if (tag_read_valid != read_expected)
        report_error(now, "data path", tag_read_valid ? "read tag with no done pulse three cycles earlier"
                                                      : "no read tag in the third cycle after its done pulse");
      if (tag_write_valid != write_expected)
        report_error(now, "data path", tag_write_valid ? "write tag with no done pulse three cycles earlier"
                                                       : "no write tag in the third cycle after its done pulse");

      // New bursts
      if (read_valid) begin
        if (read_outstanding >= OUTSTANDING)
          report_error(now, "data path", $sformatf("RD16 with %0d read bursts outstanding", read_outstanding));
        read_outstanding++;
        read_due.push_back(due_after(now, read_due));
        if (read_outstanding > peak_read_outstanding)
          peak_read_outstanding = read_outstanding;
      end
      if (write_valid) begin
        if (write_outstanding >= OUTSTANDING)
          report_error(now, "data path", $sformatf("WR16 with %0d write bursts outstanding", write_outstanding));
        write_outstanding++;
        write_due.push_back(due_after(now, write_due));
        if (write_outstanding > peak_write_outstanding)
          peak_write_outstanding = write_outstanding;
      end
    endfunction

    function int due_after(int now, int due [$]);
      int at;
      at = now + $urandom_range(longest_delay, shortest_delay);
      if (due.size() > 0 && at <= due[$])
        at = due[$] + 1;
      return at;
    endfunction

    // ========================================================================
    // Done pulses for the coming edge
    // ========================================================================

    function void drive(int now, output bit read_done, output bit write_done);
      read_done  = 1'b0;
      write_done = 1'b0;

      if (extra_read_done) begin
        read_done       = 1'b1;
        extra_read_done = 1'b0;
      end else if (now >= read_stalled_until && read_due.size() > 0 && read_due[0] <= now) begin
        void'(read_due.pop_front());
        read_done = 1'b1;
        read_outstanding--;
        read_tag_due.push_back(now + 3);
      end

      if (extra_write_done) begin
        write_done       = 1'b1;
        extra_write_done = 1'b0;
      end else if (now >= write_stalled_until && write_due.size() > 0 && write_due[0] <= now) begin
        void'(write_due.pop_front());
        write_done = 1'b1;
        write_outstanding--;
        write_tag_due.push_back(now + 3);
      end
    endfunction

    function bit idle();
      return read_due.size() == 0 && write_due.size() == 0 &&
             read_tag_due.size() == 0 && write_tag_due.size() == 0;
    endfunction

  endclass

endpackage
