.. ============================================================================
.. interface.rst
.. Ports, packets, commands and behaviour at the pins
.. ============================================================================

=================================
Mullein-DMC interface
=================================

Mullein-DMC accepts read and write requests for one x16 LPDDR5-6400 channel,
reorders them into DRAM commands on a DFI command interface, and returns one tag
for every 32-byte burst in the order in which the bursts were issued. An
independent checker judges every command before it leaves and replaces an
illegal one by a deselect. This document gives everything that can be seen at
the ports, fully enough to verify the block from them.

1 Conventions
=============

All interfaces except the fault outputs are synchronous to the rising edge of
``clk_core`` (800 MHz, one cycle per DRAM CK). A transfer on a valid/ready pair
happens at a rising edge at which both are high. Cycle *n* after an edge is the
clock period that begins *n* - 1 cycles after that edge, so the cycle that
follows the edge is cycle 1. Every output is driven by a flip-flop. Time in
rules is counted in CK cycles between the cycles in which two commands are on
the DFI.

2 Ports
=======

The ports are listed below by interface, from west to east along the south
edge, then the east and north edges.

.. table:: Ports

   =================  =====  ====  =========  =====================================================
   port               dir    bits  clock      function
   =================  =====  ====  =========  =====================================================
   req_valid          in     1     clk_core   request or configuration packet present
   req_ready          out    1     clk_core   block accepts a packet at this edge
   req_kind           in     2     clk_core   0 read, 1 write, 2 scheduler configuration,
                                              3 checker configuration
   req_addr           in     34    clk_core   byte address (requests) or packet body (section 5)
   req_id             in     10    clk_core   request ID, returned in every tag of the request
   req_len            in     2     clk_core   number of 32-byte bursts less one
   req_qos            in     4     clk_core   quality of service, stored and not used for order
   req_wptr           in     6     clk_core   write-data buffer slot of the first burst
   tag_rd_valid       out    1     clk_core   read-return tag present, for one cycle
   tag_rd_id          out    10    clk_core   ID of the read request
   tag_rd_burst       out    2     clk_core   burst number within the request
   tag_rd_err         out    1     clk_core   parity error on this burst (section 8)
   tag_wr_valid       out    1     clk_core   write-completion tag present, for one cycle
   tag_wr_id          out    10    clk_core   ID of the write request
   tag_wr_burst       out    2     clk_core   burst number within the request
   tag_wr_err         out    1     clk_core   parity error on this burst (section 8)
   dfi_cs             out    2     clk_core   chip select per rank, 0 for deselect
   dfi_address        out    14    clk_core   CA[6:0] of the rising CK edge in bits 6:0,
                                              CA[6:0] of the falling edge in bits 13:7
   dp_wr_valid        out    1     clk_core   a WR16 is on the DFI in this cycle
   dp_wr_ptr          out    6     clk_core   write-data buffer slot of that WR16
   dp_rd_valid        out    1     clk_core   a RD16 is on the DFI in this cycle
   dp_rd_done         in     1     clk_core   the data path has taken one read burst
   dp_wr_done         in     1     clk_core   the data path has sent one write burst
   fault_parity       out    1     clk_safe   sticky: payload, tag, scoreboard or timing-set parity
   fault_residue      out    1     clk_safe   sticky: residue of a timing counter
   fault_illegal      out    1     clk_safe   sticky: the checker blocked a command
   fault_config       out    1     clk_safe   sticky: configuration packet fault
   fault_handshake    out    1     clk_safe   sticky: data-path done with nothing outstanding
   clk_core           in     1     -          800 MHz core clock
   clk_safe           in     1     -          200 MHz clock of the safety manager
   rst_core_n         in     1     async      active-low reset of the clk_core domain
   rst_safe_n         in     1     async      active-low reset of the clk_safe domain
   scan_en            in     1     -          scan shift enable, 0 in operation
   test_mode          in     1     -          test mode, 0 in operation
   scan_in            in     8     -          scan chain inputs
   scan_out           out    8     -          scan chain outputs
   =================  =====  ====  =========  =====================================================

3 Requests
==========

3.1 Address map
---------------

The channel has two ranks of sixteen banks, in four bank groups of four. The
byte address of a request is mapped as follows. Bank-group bits lie below the
column, so a sequential stream visits the four bank groups in turn.

.. table:: Address map

   ============  ===================================================
   bits          field
   ============  ===================================================
   [4:0]         byte within a 32-byte burst, ignored
   [6:5]         bank group (BG)
   [12:7]        column of the BL16 burst (C[5:0])
   [14:13]       bank within the group (BA)
   [15]          rank
   [33:16]       row (R[17:0])
   ============  ===================================================

3.2 Bursts
----------

A request of kind 0 (read) or 1 (write) covers ``req_len`` + 1 bursts of 32
bytes. Burst *k* (0 to ``req_len``) has the address ``req_addr`` + 32 *k*,
taken modulo 2^34 with bits [4:0] cleared, so a request can cross a column,
bank group, bank, rank or row boundary. Each burst is one queue entry, one
BL16 command and one tag. Burst *k* of a write uses write-data buffer slot
(``req_wptr`` + *k*) modulo 64.

3.3 Flow control
----------------

``req_ready`` is registered. It depends on queue occupancy, on reset and on a
timing-set switch in progress, and never combinationally on ``req_valid``.
At each edge it is set high if, in the cycle before, each of the read and
write queues had at least 8 free entries beyond the bursts of the packet
accepted at the start of that cycle, which that cycle's free count does not
yet hold. The value governs acceptance at the next edge, so the packets
accepted at the edge that sets it and at the edge after, at most 8 bursts,
are not in the count that it judged. A packet can be accepted in every cycle
while ``req_ready`` stays high. Configuration packets take no entry but are
accepted under the same rule. An accepted apply packet holds ``req_ready``
low from the next cycle until its switch is complete (section 5.3).

The queue depth is 24 entries per direction. Requests of four bursts can fill
all 24 entries of a queue. A stream of single-burst requests fills at most 18,
because only two of the 8 entries kept for the packets in flight are then
taken.

The entry of a burst is free again at the latest in the cycle after its RD16
or WR16 is on the DFI. The entry of the first burst of a request holds the
payload word of the whole request, so it stays in use until every burst of
that request has its command on the DFI. Outside a timing-set switch
``req_ready`` follows a change of occupancy within 8 cycles. It is low from the
edge at which a core reset takes effect until the reset ends, and rises at the
first edge of normal operation (section 7.1).

4 Commands on the DFI
=====================

4.1 Encoding
------------

One command leaves in each cycle at most. ``dfi_cs`` selects the rank (bit 0
rank 0, bit 1 rank 1). A deselect has ``dfi_cs`` = 0 and ``dfi_address`` = 0.
The CA bits of each command are given in the next table, in which R and F are
the rising- and falling-edge halves of ``dfi_address``. The command set and its
timing follow LPDDR5. The bit assignment is this block's DFI mapping.

.. table:: Command encoding

   ==========  ===============================================  =================================================
   command     R: CA6 ... CA0                                   F: CA6 ... CA0
   ==========  ===============================================  =================================================
   NOP         0 0 0 0 0 0 0                                    0 0 0 0 0 0 0
   ACT-1       R17 R16 R15 R14 1 1 1                            R13 R12 R11 BG1 BG0 BA1 BA0
   ACT-2       R10 R9 R8 R7 0 1 1                               R6 R5 R4 R3 R2 R1 R0
   RD16        C5 C4 C3 AP 1 0 1                                C2 C1 C0 BG1 BG0 BA1 BA0
   WR16        C5 C4 C3 AP 0 0 1                                C2 C1 C0 BG1 BG0 BA1 BA0
   PREpb       0 0 0 0 0 1 0                                    0 0 0 BG1 BG0 BA1 BA0
   PREab       0 0 0 0 1 1 0                                    0 0 0 0 0 0 0
   REFab       0 0 0 1 0 1 0                                    0 0 0 0 0 0 0
   CAS         0 0 0 1 1 1 0                                    0 0 0 0 0 0 0
   ==========  ===============================================  =================================================

AP set in RD16 or WR16 closes the bank after the burst (auto-precharge). CAS is
sent with WS_FS, once per rank after each core reset, and starts WCK in
always-on mode, so reads and writes carry no CAS of their own. ``dfi_cs`` has
exactly one bit set for every command but the deselect. The NOP is sent only as
the marker of a timing-set switch (section 5.3), on rank 0.

4.2 Activates
-------------

An activate is the pair ACT-1 and ACT-2 to the same rank and bank. ACT-2
follows its ACT-1 by exactly two cycles, and the cycle between them may carry
any other command except an ACT-1. The one exception is the checker's own
ACT-2 after a blocked command in the ACT-2 cycle, which follows by three
cycles (section 8.1). In the rules below the activate takes the
cycle of its ACT-2, except in the precharge-to-activate and refresh-to-activate
rules, which end at ACT-1.

4.3 Timing rules
----------------

The block never issues a command that breaks one of the following rules. Each
distance takes its parameters from the timing set that was in force when the
earlier command of the pair left (section 5.3). t(X) is the cycle of
command X on the DFI. An auto-precharge takes effect at t(RD16) + tRTP for a
read and at t(WR16) + WL + 2 + tWR for a write, and then counts as a PREpb in
the rules. Each rule holds between a command and every earlier command to
which it applies, not only the last one.

.. table:: Timing rules

   ====  ==========================================  ==========================================
   no.   between                                     minimum distance in CK
   ====  ==========================================  ==========================================
   T1    PREpb, same bank, to ACT-1, and to          tRPpb
         REFab of its rank
   T2    PREab, same rank, to ACT-1 or REFab         tRPab
   T3    activate to RD16 or WR16, same bank         tRCD
   T4    activate to PREpb or PREab, same bank       tRAS
   T5    activate to activate, same rank             tRRD
   T6    activate to the fourth activate after it,   tFAW
         same rank (five activates span tFAW)
   T7    RD16 to PREpb or PREab, same bank           tRTP
   T8    WR16 to PREpb or PREab, same bank           WL + 2 + tWR
   T9    PREpb or PREab to PREpb or PREab,           tPPD
         same rank
   T10   column command to column command,           tCCD_L
         same rank and bank group
   T11   column command to column command,           2
         any two
   T12   RD16 to RD16 or WR16 to WR16,               2 + tRTRS
         other rank
   T13   RD16 to WR16, any rank                      max(2, RL + 2 + tRTRS - WL)
   T14   WR16 to RD16, same rank                     WL + 2 + tWTR
   T15   WR16 to RD16, other rank                    max(2, WL + 2 + tRTRS - RL)
   T16   REFab to REFab, ACT-1 or any other          tRFCab
         command but NOP, same rank
   ====  ==========================================  ==========================================

Besides these distances the bank state must allow the command.

- ACT-1 goes only to a closed bank, RD16, WR16 and PREpb only to an open bank,
  and RD16 or WR16 only after the activate's ACT-2. REFab goes only to a rank
  whose banks are all closed.
- No RD16 or WR16 goes to a rank before its CAS since the last core reset.
- A read burst occupies the data bus from t + RL to t + RL + 2, and a write
  burst from t + WL to t + WL + 2. Bursts never overlap. Rules T12 to T15
  follow from this and tRTRS.

4.4 Refresh
-----------

Each rank is refreshed by REFab. A refresh falls due every tREFI cycles, and up
to eight can be owed. While a rank has queued work a due refresh is postponed.
The PREab and REFab of a refresh to a rank without queued work take only
cycles in which no burst has a command, so they do not delay the other rank's
commands. Once the PREab of a refresh has left, the rank receives no activate,
column command or PREpb before its REFab. When eight are owed, no new activate
goes to that rank until its refresh has been issued. Between two REFab
commands to one rank there are never more than 9 x tREFI + 128 cycles, not
counting cycles in core reset or in a timing-set switch (from the accepting
edge of the apply to its marker). The refresh interval keeps its phase through
a switch, so an interval that contains a marker is bounded with the larger
tREFI of the two sets. A core reset restarts the count at eight
owed, so a REFab to each rank follows the start-up sequence of section 7.1 at
once.

4.5 Order and performance
-------------------------

The block reorders bursts freely, except as listed below. The order of two
bursts that do not meet on one 32-byte block is free, and so is the order of
two reads of one block.

.. table:: Requests that meet on one address or resource

   =========================================  ===============================================================
   case                                       outcome
   =========================================  ===============================================================
   write, then read of the same block         the read returns the data of that write, or of a later
                                              accepted write that also came before the read
   read, then write of the same block         the read returns the data from before the write
   write, then write of the same block        the DRAM keeps the later write's data
   two reads of one block                     order free
   bursts to different rows of one bank       order free, each reaches the DFI within 8,192 cycles
   tags of reads or of writes                 in the order of the RD16 or WR16 commands on the DFI
   configuration packet and requests          a staged write has no effect on commands until its apply
   =========================================  ===============================================================

The scheduler prefers, among the bursts whose commands are legal, row hits
over other bursts and older over younger. Reads go before writes, except that
writes are drained from the high watermark down to the low watermark, writes
are issued whenever no read is eligible, and writes are drained at once, in
their usual order, while a read waits on a write of the same block that
arrived before it. A drain starts when the entries in use in the write queue
reach the high watermark and stops when they are at or below the low
watermark. The entry of the first burst of a multi-burst write counts while
it is held (section 3.3).

A burst is starved once it has waited past the threshold of the Mullein-DMC
specification, section 5.4, and then goes first. Column commands of other
bursts are held back in two cases, so that a stream of row hits cannot hold
back the burst that must go next.

- While a starved burst that waits on no earlier request of its block has
  its bank open, the column commands of bursts that are not starved wait
  until its PREpb or its own column command can leave.
- While writes are drained in either way and a write hits its open row, the
  RD16 commands of reads that are not starved wait until rule T13 lets the
  WR16 leave.

A row hit of a direction that has 32 bursts outstanding (section 6) holds
nothing back, and neither does a write that waits on a read of its block.

A column command carries auto-precharge when no other queued burst hits its
row, no timing-set marker left in the two cycles before it, and the
auto-precharge, at the cycle in which it takes effect, meets rules T4, T7, T8
and T9 and keeps all precharges of the rank, explicit and automatic, in issue
order. It never carries it while another queued burst hits the same row.
Because the scheduler sends a read as early as tRCD allows, a read to a
freshly opened row (RD16 earlier than ACT-2 + tRAS - tRTP) carries no
auto-precharge, and its row stays open until a burst to another row of the
bank or a refresh closes it.

Every burst reaches the DFI within 8,192 cycles of its acceptance, whatever
the other traffic, while no fault is set and the timing set is one of those
allowed in section 5.2, not counting cycles in a timing-set switch.

The block meets two performance figures.

.. table:: Performance

   =============================================  ======  ===============================================
   figure                                         limit   measured over
   =============================================  ======  ===============================================
   read_column_interval_cycles                    2.0     mean interval between RD16 commands of a
                                                          sustained sequential row-hit read stream
   idle_read_activate_cycles                      8       worst cycle, counted as in section 1 from the
                                                          accepting edge, in which ACT-1 of a read to an
                                                          idle bank is on the DFI, with no other traffic
   =============================================  ======  ===============================================

The pipeline puts ACT-1 of such a read on the DFI in cycle 6.

5 Configuration packets
=======================

5.1 Packet format
-----------------

A packet of kind 2 goes to the scheduler's timing set and controls, and one of
kind 3 to the checker's own timing set. ``req_id``, ``req_len``, ``req_qos``
and ``req_wptr`` are ignored. The body is in ``req_addr``.

.. table:: Packet body

   =========  ====================================================================
   bits       field
   =========  ====================================================================
   [33:30]    operation (next table)
   [29:28]    frequency set point (FSP) 0 to 2
   [27:24]    parameter index (section 5.2)
   [11:0]     value
   =========  ====================================================================

.. table:: Operations

   ====  ===================  ========  ===========================================================
   op    name                 kinds     action
   ====  ===================  ========  ===========================================================
   0     write parameter      2, 3      writes the value into the staged set of the FSP
   1     select FSP           2, 3      chooses the FSP that the next apply makes active
   2     apply                2         switches both copies at a marker (section 5.3)
   3     inject error         2, 3      arms the one-shot error injections of value[7:0]
                                        (section 8.2)
   4     watermarks           2         value[5:0] high, value[11:6] low watermark of the write
                                        queue, applied at once
   ====  ===================  ========  ===========================================================

Any other operation, op 2 or 4 of kind 3, or FSP 3 sets ``fault_config`` and is
otherwise ignored. A value wider than its parameter is truncated to the
parameter's width.

5.2 Timing parameters
---------------------

Each copy holds, for each of three FSPs, the parameters below. A core reset
loads the LPDDR5-6400 values of the table into every FSP of both copies, staged
and active, and makes FSP 0 active. Values are in CK cycles.

.. table:: Timing parameters

   =====  =======  =====  =======  ================================================
   index  name     bits   reset    use
   =====  =======  =====  =======  ================================================
   0      RL       5      17       read latency
   1      WL       5      9        write latency
   2      tRCD     6      15       activate to column command
   3      tRAS     6      34       activate to precharge
   4      tRPpb    6      15       per-bank precharge to activate
   5      tRPab    6      17       all-bank precharge to activate or refresh
   6      tRRD     6      4        activate to activate, same rank
   7      tFAW     6      16       four-activate window
   8      tWR      6      28       write recovery
   9      tRTP     6      6        read to precharge
   10     tWTR     6      8        write to read, same rank
   11     tCCD_L   6      4        column to column, same bank group
   12     tRTRS    6      2        rank-to-rank and turnaround gap on the data bus
   13     tPPD     6      2        precharge to precharge, same rank
   14     tRFCab   9      224      refresh cycle time
   15     tREFI    12     3125     average refresh interval
   =====  =======  =====  =======  ================================================

Only the timing sets of an LPDDR5 device are allowed, that is the device's
values at the clock in use, in CK cycles and within the widths above. In
particular every parameter but tRTRS is at least 1 and tRAS is at least tRCD.
Other sets are forbidden, and the wait bound of section 4.5 is given for the
allowed sets.

5.3 Switching the timing set
----------------------------

Writes go to the staged set of each copy and change nothing until an apply
packet. An apply quiesces the block, and then the scheduler takes the staged
set of its selected FSP and sends a NOP marker to rank 0. The checker takes
its own staged set when the marker passes it. If no packet of kind 3 with
operation 0 or 1 was accepted since the checker's last switch, the checker
keeps its set and ``fault_config`` is set.

The switch is seen at the ports as follows, counted from the edge that
accepts the apply.

.. table:: Timing-set switch

   ==========================================  ==========================================================
   port or event                               behaviour
   ==========================================  ==========================================================
   ``req_ready``                               low from cycle 1 to the cycle of the marker, so no packet
                                               of any kind is accepted. It rises again, queue room
                                               permitting, in the cycle after the marker.
   DFI before the marker                       only deselects, commands that reach the DFI by cycle 4,
                                               and the ACT-2 of their activates (by cycle 6)
   marker                                      in cycle 8, or in cycle t(X) + D + 4 for the earlier
                                               command X and distance D of section 4.3 that end last,
                                               whichever is later, where an activate counts at its
                                               ACT-1 for T5 and T6
   refresh                                     waits until after the marker
   ==========================================  ==========================================================

Every distance that starts at a command before the marker, with the old set,
has therefore ended before the marker, so no rule spans the switch. No ACT-2
is outstanding and no auto-precharge is pending at the marker. Commands after
the marker are timed and judged by the new set only. After a REFab the
marker comes tRFCab + 4 cycles after it, 228 cycles at the reset values.

6 Tags and the data-path handshake
==================================

``dp_rd_valid`` is high in each cycle in which a RD16 is on the DFI, and
``dp_wr_valid`` with ``dp_wr_ptr`` in each cycle in which a WR16 is. The data
path answers every ``dp_rd_valid`` with one ``dp_rd_done`` pulse and every
``dp_wr_valid`` with one ``dp_wr_done`` pulse, in order, at any later time.
The tag of the oldest outstanding burst of that direction appears on
``tag_rd_*`` or ``tag_wr_*`` for one cycle, in the third cycle after the edge
that samples the done pulse. Up to 32 bursts of each direction may be
outstanding, and the block issues no column command of a direction that has 32
outstanding. A done pulse with nothing outstanding is dropped and sets
``fault_handshake``. Done pulses are ignored while the core reset is in effect
(section 7.1), and the data path must not answer commands that were on the
DFI before the edge at which it takes effect.

7 Resets
========

7.1 Core reset
--------------

``rst_core_n`` passes through a synchronizer and takes effect at a clock edge.
It must stay asserted for at least 4 cycles of ``clk_core`` with the clock
running, at power-up too. Its timing is given below in edges of ``clk_core``.

.. table:: Core reset timing

   ==============================================  ===================================================
   event                                           edge
   ==============================================  ===================================================
   ``rst_core_n`` falls after edge *k*             reset takes effect at edge *k* + 3
   ``rst_core_n`` rises after edge *j*             first edge of normal operation *j* + 5
   ==============================================  ===================================================

Each edge is one later when the pin changes close to edge *k* + 1 or *j* + 1.
At edges *k* + 1 and *k* + 2 the block runs normally. A packet accepted at
those edges is lost with no tag, and commands already in the pipeline still
reach the DFI. A core reset alone does the following from edge *k* + 3.

- The queues and both tag FIFOs are emptied, and their requests are lost with
  no tag. ``req_ready`` is low and done pulses are ignored.
- ``dfi_cs`` is 0, except that an ACT-1 already on the DFI is completed by its
  ACT-2 in its normal cycle. ``dp_*`` and ``tag_*`` valid outputs are low.
- Both timing sets return to their reset values (section 5.2) in every FSP,
  and FSP 0 is active, so the start-up sequence is spaced by the reset values.
  A set that software had switched to is lost and must be written and applied
  again. The watermarks return to one half and one eighth of the queue depth
  (12 and 3), and every armed error injection is cleared.
- Every bank state is unknown. After the release, each rank receives PREab,
  then CAS, then REFab, in that order, before any other command. Each
  distance of section 4.3 is counted as if every command had been issued to
  every bank in the last reset cycle with the reset values, except that the
  tRFCab of a REFab before the reset runs on through it, with the set that
  was in force when the REFab left (rule T16). The first PREab to a rank
  therefore follows the release by about 222 cycles, or follows that REFab by
  its tRFCab if this ends later. While the safe reset is also in effect, as
  at power-up, the tRFCab counters hold the largest tRFCab that any set can
  give (511 cycles) and count down from it once the core reset or the safe
  reset ends. For this the safe reset is in effect in ``clk_core`` from the
  third ``clk_core`` edge after ``rst_safe_n`` falls, whether or not
  ``clk_safe`` runs, to the second ``clk_core`` edge after the second
  ``clk_safe`` edge after its release, so it covers every legal power-up.
  After a power-up the first PREab follows the release of ``rst_core_n`` by
  about 516 cycles, whether the resets are released together or
  ``rst_core_n`` first.
- A fault flag already set in the clk_core domain stays set until the clk_safe
  output stage has acknowledged it (section 8.1), so a fault that led to the
  reset is never lost.

At power-up the clk_core outputs are undefined up to edge *k* + 4, because
the flip-flops hold random values until the reset has acted and an ACT-2 can
still leave in the first two reset cycles with no ACT-1 before it. The PHY
must therefore ignore the DFI until the release.

7.2 Safe reset
--------------

``rst_safe_n`` passes through a synchronizer of the same kind and has the same
timing in edges of ``clk_safe`` (section 7.1). It must stay asserted for at
least 4 cycles of ``clk_safe`` with the clock running. A safe reset alone
clears the ``fault_*`` outputs, at the third clk_safe edge after ``rst_safe_n``
falls, and nothing else. Within 6 clk_safe cycles after its release the
outputs again show every fault still set in the clk_core domain.

When both resets are asserted together, each does what it does alone, except
that the tRFCab counters hold the largest tRFCab while the safe reset is in
effect (section 7.1), and the fault flags of both domains are cleared,
whichever reset is released first. A clk_core flag is then cleared while the
safe reset is in effect in ``clk_core``, without waiting for the
acknowledgement of the output stage.
A flag left set by power-up is cleared the same way, so every ``fault_*``
output is 0 after both releases unless a new fault is detected.

8 Faults
========

8.1 Fault outputs
-----------------

Each ``fault_*`` output is a sticky level in the clk_safe domain. It is set
within 5 clk_safe cycles after the clk_core cycle that detects the fault, and
only a safe reset clears it. The clk_core flag behind it is cleared by a core
reset once the output has acknowledged it through a synchronizer.

.. table:: Fault classes

   ================  ================================================================================
   output            detected when
   ================  ================================================================================
   fault_parity      a payload word is read, a tag leaves, a queue entry is picked, or in any cycle
                     for the active timing set, with a parity error
   fault_residue     in any cycle, a timing counter of the scheduler or the checker disagrees with
                     its mod-3 residue
   fault_illegal     the checker replaces a command by a deselect
   fault_config      a reserved packet, or a checker switch with nothing staged
   fault_handshake   a done pulse with nothing outstanding
   ================  ================================================================================

The checker judges T5 and T6 at the ACT-1, so an activate whose ACT-2 would
break either rule is blocked at its ACT-1 and no ACT-2 is owed for it.

After the first illegal command the checker drives only deselects, and
``dp_*`` and ``tag_*`` stay low, until a core reset. The one exception
completes an activate whose ACT-1 the checker passed and whose ACT-2 is still
due. The checker then sends the ACT-2 itself, to the rank of the ACT-1 with
all row bits 0, two cycles after the ACT-1 when the blocked command came
before that cycle, or three cycles after it when the blocked command was in
the ACT-2 cycle. An ACT-2 from the scheduler is never passed after the first
illegal command. Requests accepted after it are never answered, and
``req_ready`` falls once the queues have no room, or stays low if an apply
was accepted before the marker passed. A burst whose payload or scoreboard parity failed is
still issued, and its tag has ``err`` set. One payload word holds the fields
of a whole request, so a payload parity error sets ``err`` in the tag of every
burst of that request. A tag read from its FIFO with a parity error leaves with
``err`` set.

8.2 Error injection
-------------------

Operation 3 arms one-shot injections, one per bit of value[7:0]. Each acts on
the next event of its kind and then disarms itself.

.. table:: Error injections

   ====  ====  ======================================================  =====================================
   kind  bit   injected                                                result
   ====  ====  ======================================================  =====================================
   2     0     parity of the next payload word written, read queue     the tag of every burst of that
                                                                       request has err, fault_parity
   2     1     parity of the next payload word written, write queue    the tag of every burst of that
                                                                       request has err, fault_parity
   2     2     parity of the next read tag written                     that tag has err, fault_parity
   2     3     parity of the next write tag written                    that tag has err, fault_parity
   2     4     scoreboard parity of the next read entry allocated      that burst's tag has err, fault_parity
   2     5     residue of one scheduler bank counter                   fault_residue
   2     6     parity of the scheduler's active tRCD                   fault_parity
   2     7     the next activate pair is sent twice                    the second ACT-1 is blocked,
                                                                       fault_illegal
   3     0     residue of one checker bank counter                     fault_residue
   3     1     parity of the checker's active tRCD                     fault_parity
   3     2-7   nothing, the bits are ignored                           none
   ====  ====  ======================================================  =====================================

9 Scan
======

In scan shift ``test_mode`` and ``scan_en`` are 1 and both clocks are driven at
100 MHz. Eight chains run from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 6
hold clk_core flip-flops and chain 7 the clk_safe ones. ``test_mode`` bypasses
both reset synchronizers. In operation ``scan_en`` and ``test_mode`` are 0.
