.. ============================================================================
.. design_review.rst
.. Findings of the plan review and their cover
.. ============================================================================

=========================
Mullein-DMC design review
=========================

The plan was reviewed before design work began, from the requirements and the
plan alone. Each finding was shown by a concrete failing case. The table below
gives each finding with its fix, now part of the Mullein-DMC specification,
the test or run that covers it, and the state of that cover. Findings DR-15
to DR-19 came from a later review of the design itself.

.. list-table:: Findings
   :header-rows: 1
   :widths: 6 24 7 27 20 16

   * - no.
     - failing case
     - severity
     - fix, or reason for none
     - covering test or run
     - status
   * - DR-01
     - Row-hit reads to rank 0 and rank 1 picked in consecutive cycles. The
       two BL16 bursts overlapped on DQ by one CK, or the checker blocked and
       latched in ordinary two-rank traffic.
     - high
     - Data-bus counters for the whole channel (last column command's rank,
       direction and time, with turnaround and rank-to-rank gaps) in the
       scheduler and the checker. A column command in the pick register masks
       every column command of both ranks.
     - ``+test=random`` seeds 1 and 2, with the monitor checking DQ occupancy
       and gaps. Pipeline model.
     - passes in ``+test=random`` seeds 1 and 2 and the pipeline model
   * - DR-02
     - An activate picked in cycle t put ACT-1 in t+1, and a row-hit read
       picked in t+1 collided with ACT-2 in t+2. Counters were one cycle off,
       and activates displaced reads of a stream.
     - high
     - ACT-2 goes two slots after ACT-1, within tAAD, in a slot that the
       picker keeps free. Counters start from the slot that each command
       uses. WCK always-on mode removes the CAS of each access.
     - ``+test=workload``, with read_column_interval_cycles measured over a
       stream that crosses into new banks and the monitor checking tAAD and
       tRCD from the real slots. Pipeline model.
     - passes in ``+test=workload`` and the pipeline model. The stream mean
       is 2.000, with the REFab of the idle rank in a free slot
       (Mullein-DMC specification, section 15.1).
   * - DR-03
     - A 64-byte read at 0x1000 covers bank groups 0 and 1, but its entry held
       one bank, so the second burst was never activated. A 32-byte read at
       0x1020 was not ordered behind a 64-byte write at 0x1000.
     - high
     - Each request is split at enqueue into one entry per 32-byte burst, each
       with its own tag and burst number.
     - ``+test=random`` with mixed lengths and read data checked by the memory
       model. ``+test=ordering`` with overlapping writes and reads of
       different lengths.
     - passes in ``+test=random`` and ``+test=ordering``
   * - DR-04
     - A read to 0x0080 falsely waited on a write to 0x0000. A read behind two
       writes to one block waited on the first and returned stale data.
     - medium
     - The column is kept in flip-flops, and each entry records the youngest
       older conflicting entry of the other queue.
     - ``+test=ordering``, with no false wait on the same row and another
       column (checked by latency) and a read after two writes to one block
       (checked by data). Request-and-bank model.
     - passes in ``+test=ordering`` and the request-and-bank model
   * - DR-05
     - tRCD raised from 15 to 16 cycles by two packets. The checker's copy
       changed a few cycles before or after the scheduler's, so a legal read
       was blocked and the checker latched. A set-point switch failed the same
       way.
     - high
     - Packets write staged copies. An apply packet switches the scheduler at
       a pick boundary and sends a marker down the pipeline, and the checker
       switches when the marker passes S4.
     - ``+test=config`` with both packet orders, back-to-back packets and a
       set-point switch under traffic, and no fault expected.
     - passes in ``+test=config``
   * - DR-06
     - A core reset after eight postponed refreshes restarted the refresh
       interval with nothing owed, so about 17 refresh intervals passed
       without a refresh.
     - high
     - The refresh bookkeeping restarts at eight owed, so a REFab follows the
       start-up precharge at once.
     - ``+test=refresh`` with a core reset while seven refreshes are owed and
       the monitor checking the longest gap between refreshes.
     - passes in ``+test=refresh``
   * - DR-07
     - A core reset in the cycle after ACT-1 sent the DFI to deselect and left
       half an activate.
     - high
     - An ACT-1 already on the DFI is completed by its ACT-2 before the DFI
       goes to deselect.
     - ``+test=reset_core`` with core resets at every offset of an activate in
       mid-traffic, and an access in the first cycle after each reset ends.
     - passes in ``+test=reset_core``
   * - DR-08
     - A core reset 3 ns after a residue fault cleared the core flag before any
       clk_safe edge had sampled it.
     - medium
     - The core reset clears a flag only after the clk_safe stage has
       acknowledged it. The outputs reload within 4 clk_safe cycles after a
       safe reset.
     - ``+test=faults`` with a fault injected just before a core reset.
       ``+test=reset_safe`` with a safe reset during a standing fault.
     - passes in ``+test=faults`` and ``+test=reset_safe``
   * - DR-09
     - A write drain stopped at the low watermark. Reads to the remaining
       written blocks waited with no drain to come, and a full read queue
       deadlocked the port.
     - medium
     - A write that a read waits on is issued at once, and writes are issued
       whenever no read is eligible.
     - ``+test=ordering`` with writes read back. Bounded-wait property of the
       request-and-bank model.
     - passes in ``+test=ordering`` and the model's bounded-wait property
   * - DR-10
     - The sign-off size limit of 100,000 cells lets 140,000 synthesized cells
       pass, because the check allows 1.5 times the setting.
     - declined
     - No change. The limit is a ceiling at twice the estimate, because
       synthesis settings alone move the count by half. QUEUE_DEPTH is set to
       come nearest 50,000 placed instances.
     - The project's size report, giving placed instances against 50,000 at
       each trial.
     - in place, r02 99,560 cells at depth 24 against 100,000, r03 122,076
       placed
   * - DR-11
     - A BUFx12f clock net passes 45 ps at TT (36.9 ps) and fails at SS
       (53.7 ps), and H-tree nets have no register pin, so a check at register
       clock pins at the typical corner misses it.
     - medium
     - The grade script sets 45 ps on clock paths
       (``set_max_transition -clock_path``, in the SDC's time unit), judged
       at SS and FF by ``make report-clock`` (the sign-off command judges
       clock slew at typical only).
     - The grade script's clock-path limit. Clock transition at SS and FF
       after clock tree synthesis.
     - met in run r28 (run record r28): ``make report-clock
       CLOCK_CHECK=1`` on the final database finds 0 of 11,226 clock-net
       pins over 45 ps at SS (worst 40.6 ps) and at FF (worst 38.4 ps). The
       tree step holds every net of the tree driven by a buffer to 36 ps on
       placement parasitics at SS and FF, from the ratio of extracted
       transition to the estimate on r16's clock nets (at most 1.23), by
       sizing its buffer, splitting it, and, where it can be neither sized
       nor split, moving its driver halfway towards its loads (6946c0e; in
       r27 such a net, one BUFx24 driving one load over 98 um, read 48.3 ps
       at SS). The sign-off command's clocks check judges register clock
       pins at typical only, and its electrical check applies 0.075 ns to
       every pin, so ``make report-clock CLOCK_CHECK=1`` stays in ``make
       signoff`` for SS and FF. The runs that missed it are in run records
       r11, r18 and r27.
   * - DR-12
     - With SS clock-to-output (85 ps derated), 84 ps of skew on unbalanced
       gated branches and clock-path derate, a stage has about 910 ps of
       nominal logic, not 1,000 ps.
     - medium
     - The stage budget is 910 ps and the RTL depth follows it, the checker
       first. Gated clock branches are balanced against free ones.
     - Placed timing at SS with scan, clock gates, OCV, aging and uncertainty
       within 5% of the period, then routed timing.
     - met in r10 (commit b69a578): placed -35.0 ps, 24 endpoints, after
       each class got its own age-matrix winner. Earlier: r03 -283 ps, r04
       -135 ps, r05 -46 ps, r07 -91 ps, r09 -219 ps. One placement only, and
       earlier runs spread by more than the margin left.
   * - DR-13
     - Scan and SRAM hold buffers, slew repair and the clock tree add about
       5,000 instances, so depth 32 may place 52,000 to 54,000.
     - medium
     - QUEUE_DEPTH is set from the first placed count, with room for hold
       buffers at the SRAM pin faces.
     - The first placement's instance count and the depth chosen from it.
     - in place, depth 24 kept at 122,076 placed (r03), 124,853 (r04) and
       124,759 (r07)
   * - DR-14
     - Clock pins on M5 put the root net on M5, and clk_safe had no trunk to
       its sinks at the east edge.
     - medium
     - Clock pins on M7 with the root buffer under each, and a separate M6 and
       M7 trunk for clk_safe.
     - The clock trunk wire-length report by layer (``make trunk-report``,
       with its bad input), on the routed database.
     - open in run r28 (run record r28, section 2): the trunk report fails
       on 26 of 293 trunk nets (58.0 um below M6 outside the windows, 94.3%
       of 8,954.6 um of trunk wire on M6 and M7), within the 48 nets of
       release 1.2. The report judges each shape below M6 by the windows of
       its net's pins (0.6 um round each pin's box, specification, clock
       structure) and fails on its bad input with a 0.5 um M5 jog. The trunk
       repair routes the failing nets again in a scratch design with M2 to
       M5 open only in their windows, then those left outside in groups
       whose windows do not meet, a group to a session (aa2c74f), splices
       the wires in and routes again the nets that the router's check marks
       beside them. Of the 26 nets left in r28, 14 keep their routed wires
       after violations in the scratch route, 5 keep shapes outside in their
       spliced wires, and 7 were routed again by the mend with the
       whole-design router. The attempts before are in run records r12
       (trunks), r15 to r18, r20 and r22 to r27.
   * - DR-15
     - ``rst_core_n`` fell shortly before a clock edge. The asynchronous set
       of the synchronizer drove the internal reset net at once, so the reset
       reached its thousands of synchronous-reset flip-flops at no defined
       edge, and units of one pipeline could take it a cycle apart, for
       example a pick register cleared while the command register still
       loaded its command. The path was only bounded, not timed against
       the clock.
     - high
     - Two plain flip-flops after the two set stages of each synchronizer.
       The internal reset rises and falls at a clock edge and both paths are
       timed. Flip-flops reset at the third edge after the fall, and the first
       normal edge is the fifth after the release. ``test_mode`` still
       bypasses the synchronizers.
     - ``+test=reset_timing``: core and safe resets that fall and rise
       inside a clock cycle during a write stream, with the edges counted
       from the fall and the release to ``req_ready``, the DFI and the fault
       outputs. The timing of the internal reset net itself is held by the
       timing sign-off.
     - passes in ``+test=reset_timing``, which failed on the design before
       the change
   * - DR-16
     - tWTR lowered by a switch while writes were in flight. A WR16 before
       the marker and one after it both loaded the checker's write-to-read
       counter, and the second load, with the new shorter distance, dropped
       the longer distance of the first. A RD16 could then pass the checker
       sooner after the first WR16 than the old set allowed.
     - high
     - An apply closes ``req_ready`` from the next cycle until its marker has
       passed the checker. The picker picks nothing new until every counter
       of both copies is zero, no auto-precharge is pending and no ACT-2 is
       outstanding, and then sends the marker, so no rule spans the switch.
       Refreshes wait.
     - ``+test=quiesce``: five switches under traffic, with ``req_ready``,
       the commands before the marker and every running distance checked.
       ``+test=config`` runs further switches. Pipeline model invariant that
       every checker counter is zero when the marker passes S4.
     - passes in ``+test=quiesce`` and ``+test=config``. The quiesce checks
       failed on the design before the change, and the pipeline model fails
       on a variant without the quiesce.
   * - DR-17
     - The command in the slot two after a passed ACT-1 was not its ACT-2, so
       the checker blocked it and then sent only deselects. The DRAM was left
       with an ACT-1 and no ACT-2. After a block in the slot between, the
       scheduler's ACT-2 was still passed, from a scheduler already known to
       be wrong.
     - high
     - The checker sends the ACT-2 itself, row bits zero, in the normal slot
       after a block in the slot between, and in the slot after a block in
       the ACT-2 slot, both within tAAD. It never passes the scheduler's
       ACT-2 in the blocking state. The choice is made from registers, so the
       S4 path does not grow.
     - ``+test=quiesce``: a block between an ACT-1 and its ACT-2 on each
       rank, from the duplicate activate injection, and the checker's own
       ACT-2 in the normal slot. A block in the ACT-2 slot cannot be reached
       from the pins, so that case rests on the pipeline model's invariant
       that every ACT-1 on the DFI has its ACT-2 within tAAD.
     - passes in ``+test=quiesce``, which failed on the design before the
       change. The pipeline model fails on a variant without the own ACT-2.
   * - DR-18
     - A switch to a slower set, then a core reset alone. Whether the
       start-up sequence was spaced by the switched set or by the reset
       values was not stated, so PREab to REFab could be 17 or 19 cycles.
     - low
     - No change to the RTL. A core reset loads the reset values into every
       FSP of both copies, staged and active, and makes FSP 0 active. The
       switched set is lost and must be written and applied again. Now
       stated in the interface.
     - ``+test=reset_core``: a switch, a core reset alone, and the start-up
       spaced by the reset values (tRPab 17).
     - passes. The check fails on a copy of the design that keeps the
       switched set through a core reset.
   * - DR-19
     - A clk_core fault flag left at 1 by power-up, both resets asserted,
       then one released before the other. The flag might clear only after
       the clk_safe output had taken it again, so a fault output showed a
       fault that never happened.
     - medium
     - The acknowledgement is held high while the safe reset is asserted,
       the clk_core copy of the safe reset grants the clear at once, and a
       core reset keeps its clear pending until one of them arrives, so the
       flag clears whichever reset is released first.
     - ``+test=reset_safe``: both resets over flags set by injection,
       released in either order. ``make fourstate``: the shortest legal
       power-up from an unknown state in Icarus, ``rst_core_n`` held 4
       clk_core cycles and released first.
     - passes in ``+test=reset_safe`` and ``make fourstate``
