.. ============================================================================
.. specification.rst
.. Architecture, sizes, budgets, floorplan and clocking of the block
.. ============================================================================

=========================
Mullein-DMC specification
=========================

1 Design
========

1.1 Function
------------

Mullein-DMC schedules the DRAM commands of one x16 LPDDR5-6400 channel and
checks each command before it reaches the PHY. Read and write requests arrive
on a valid/ready port, are split into 32-byte bursts and wait in a read queue
and a write queue. An out-of-order picker turns them into LPDDR5 commands, at
most one per cycle, on a DFI command interface at CK rate. A tag leaves for
each burst in the order in which the bursts were issued. An independent
checker holds a separate bank state and a separate copy of the timing set,
judges each command in the cycle before it leaves, and replaces an illegal one
by a deselect.

The block is one flat hardened level, ``mullein_dmc``, in the ASAP7 PDK. It is
to be closed at 800 MHz at the SS corner (0.63 V, 100 C) under the automotive
grade of section 11. The SoC places eight copies, one for each x16 channel. What is
seen at the ports is specified in the Mullein-DMC interface and is not repeated
here.

1.2 Channel organisation
------------------------

The channel has two ranks of sixteen banks, in four bank groups of four banks.
Each DRAM access is one BL16 burst of 32 bytes. The 34-bit byte address maps
onto rank, bank group, bank, row and column as given in the Mullein-DMC
interface, section 3.1. The bank-group bits lie directly above the byte offset
and below the column, so a sequential stream visits the four bank groups in
turn. Column commands to different bank groups need only two cycles between
them, which lets a row-hit read stream reach one RD16 every two cycles.

A request covers up to four bursts. It is split at enqueue into one queue entry
for each burst, so each entry has one rank, one bank and one row, and each
burst gets a tag.

1.3 Interfaces
--------------

The ports fall into six groups, listed below with their clock, edge and
timing budget. The budget is the external input or output delay of the SDC.
The port list itself is in the Mullein-DMC interface, section 2.

.. table:: Interface groups

   ===========================  ================  ========  ==========  ====  ==============================
   group                        prefix            clock     edge        pins  budget
   ===========================  ================  ========  ==========  ====  ==============================
   request and configuration    ``req_``          clk_core  south, 1st  60    inputs 500 ps, req_ready 625 ps
   tags                         ``tag_``          clk_core  south, 2nd  28    outputs 560 ps
   DFI command                  ``dfi_``          clk_core  south, 3rd  16    outputs 625 ps
   data-path handshake          ``dp_``           clk_core  south, 4th  10    inputs 500 ps, outputs 625 ps
   faults                       ``fault_``        clk_safe  east        5     outputs 2.0 ns
   clocks, resets and test      ``clk_ rst_``     -         north       22    scan shift 4.0 ns in and out
                                ``scan_``
                                ``test_mode``
   ===========================  ================  ========  ==========  ====  ==============================

The targets give no budget for the data-path handshake or for ``req_ready``, so
they take the tightest budget stated for their direction. In the SDC each
input is driven by a BUFx4_ASAP7_75t_L and each output carries 4 fF. All
outputs are driven by flip-flops placed at their pins.

2 Clocks, resets and modes
==========================

2.1 Clocks
----------

The block has two functional clocks, which are asynchronous to each other.

.. table:: Clocks

   ========  ===========================================  ==========  ==========  =================  =================
   clock     source                                       func        scan shift  setup uncertainty  hold uncertainty
   ========  ===========================================  ==========  ==========  =================  =================
   clk_core  channel clock, one cycle per DRAM CK         1.25 ns     10 ns       35 ps              8 ps
   clk_safe  SoC safety manager                           5.0 ns      10 ns       150 ps             8 ps
   ========  ===========================================  ==========  ==========  =================  =================

2.2 Modes
---------

There are two modes, with one SDC each. The values of ``scan_en`` and
``test_mode`` are set by case analysis.

.. table:: Modes

   ==========  =======  =========  ========================================
   mode        scan_en  test_mode  clocks
   ==========  =======  =========  ========================================
   func        0        0          clk_core 800 MHz, clk_safe 200 MHz
   scan_shift  1        1          both 100 MHz from the tester
   ==========  =======  =========  ========================================

The scan chains never mix clock domains (section 14), so no lockup latch is
needed.

2.3 Resets
----------

Each clock domain has a separate active-low reset, ``rst_core_n`` and
``rst_safe_n``. Each passes through a four-stage reset synchronizer
(``dmc_reset_sync``), which gives an active-high internal reset. The pin sets
the first two stages asynchronously, and the last two are plain flip-flops of
the domain, so the internal reset is asserted and released at a clock edge,
and both paths are timed like any other flip-flop path. ``test_mode`` bypasses
both synchronizers, so the tester drives reset directly. All other control
flip-flops use the internal reset synchronously, because no ASAP7 scan
flip-flop has an asynchronous reset. Data flip-flops carry no reset.

The timing of a reset is counted in edges of its own clock, as follows.

.. table:: Reset timing

   ==============================================  ===================================================
   event                                           edge
   ==============================================  ===================================================
   pin falls inside the cycle after edge *k*       internal reset high from edge *k* + 2
   first edge at which flip-flops reset            *k* + 3
   pin rises inside the cycle after edge *j*       internal reset low from edge *j* + 4
   first edge of normal operation                  *j* + 5
   ==============================================  ===================================================

Each edge is one later when the pin changes close to edge *k* + 1 or *j* + 1.
At edges *k* + 1 and *k* + 2 the block still runs normally. Commands already
in the pipeline can still reach the DFI and a packet can still be accepted,
and such a packet is lost with no tag, like any request in the queues. The
minimum assertion of four cycles with the clock running gives an internal
reset of at least six edges.

What a reset of one domain alone does at the ports is given in the Mullein-DMC
interface, section 7. Inside the block a core reset does the following.

- The queues and both tag FIFOs are emptied and ``req_ready`` is held low.
- The watermarks return to one half and one eighth of QUEUE_DEPTH (12 and 3),
  and every armed error injection is cleared.
- The scheduler and the checker mark all bank states unknown and load each
  other timing counter with the largest value that any command could load
  (for example 224, 54 and 39), as if each command had been issued to each
  bank in the last reset cycle. The loads come from the reset set, which the
  same reset puts back.
- The tRFCab counters of the ranks, in both copies, are not reloaded. In each
  reset cycle each counts down by one to the reset set's load (222 in the
  scheduler, which loads the distance less two, and 224 in the checker) and
  then stays there. The tRFCab of a REFab before the reset therefore runs on
  through it, by the set in force when the REFab left (rule T16). Every other
  distance fits in fewer than 200 cycles, and every command of either rank
  waits for that load after the release, so only tRFCab needs it. While the
  safe reset is in effect during the core reset, as at power-up, both
  counters hold the largest load that any set can give instead (509 in the
  scheduler and 511 in the checker), so a running tRFCab is never cut short
  and the random values of a power-up are replaced. The clk_core copy of
  the safe reset (``safe_in_reset``) is taken from the second stage of its
  synchronizer, which the pin sets with no clock edge, through a two-stage
  synchronizer, so it is seen from the third clk_core edge after
  ``rst_safe_n`` falls, inside the shortest core reset, and ends two
  clk_core edges after the second clk_safe edge after the release. Once it
  ends they count down as above.
- The refresh bookkeeping restarts at eight refreshes owed, so a REFab to
  each rank follows the start-up PREab and CAS at once.
- The ACT-2 of an ACT-1 already on the DFI keeps moving through the reset in
  ``dmc_cmd_build`` and leaves in its normal slot. No new command starts.
- A clk_core fault flag is cleared only after the clk_safe output stage has
  acknowledged it (section 8).

Because the counters start as if a REFab had just been issued, the first PREab
of a rank leaves about 222 cycles after the internal reset falls, or at the end
of a tRFCab that ran on through the reset if that is later. When the safe
reset is still in effect at the end of the core reset, as after every legal
power-up, the first PREab follows the release of ``rst_core_n`` by about 516
cycles. Each cycle by which the safe reset ends earlier inside the
core reset takes one cycle off, down to the 222 cycles of a core reset
alone. With the reset values its REFab follows tRPab (17 cycles) later, and
its first activate a further tRFCab later, so the first activate comes about
470 cycles after a core reset alone and about 760 after both resets. The
other seven owed refreshes then go while the rank has no queued work.

The start-up order of each rank is strict. A second CAS, or a second PREab
before the CAS, is illegal and is blocked by the checker.

A core reset, alone or with the safe reset, loads the reset values of the
timing set into every FSP of both copies, staged and active, and makes FSP 0
active. The start-up sequence is therefore spaced by the reset values (tRPab
of 17 cycles from PREab to REFab), and a set that software had switched to
must be written and applied again.

A safe reset alone clears only the fault output flip-flops, at the third
clk_safe edge after ``rst_safe_n`` falls (section 2.3 table). The synchronizer stages carry no
reset and still hold the clk_core flags, so the outputs show all faults still
set in the clk_core domain again at the first edge of normal operation, the
fifth clk_safe edge after the release or the sixth if the release is close to
an edge. This is inside the six cycles of the Mullein-DMC interface, section
7.2.

2.4 Clock-domain crossings
--------------------------

The only crossings are listed below. Each bit is a level that is synchronized
alone, so no crossing carries a multi-bit value.

.. table:: Crossings

   ======================  ==============  ========  =======================================
   signal                  from            to        scheme
   ======================  ==============  ========  =======================================
   fault flags (5)         clk_core        clk_safe  sticky level, two-stage synchronizer
   acknowledgements (5)    clk_safe        clk_core  level, two-stage synchronizer
   safe reset (1)          clk_safe        clk_core  level, two-stage synchronizer
   ``rst_core_n``          pin             clk_core  reset synchronizer
   ``rst_safe_n``          pin             clk_safe  reset synchronizer
   ======================  ==============  ========  =======================================

Each crossing path is bounded by ``set_max_delay -ignore_clock_latency`` of
1.25 ns and carries ``set_false_path -hold``.

A fault is detected in a clk_core cycle and sets its flag at the end of that
cycle. The flag reaches the first synchronizer stage within 1.25 ns. Allowing
one clk_safe edge lost to metastability, the second stage holds it at most
three clk_safe periods later and the output flip-flop one period after that.
The output is therefore set within 1.25 ns plus four clk_safe periods
(21.25 ns), inside the five cycles of the Mullein-DMC interface, section 8.1.

3 Units and pipeline
====================

3.1 Units
---------

The RTL units are listed below in order of difficulty. All units are built at
full size from the first synthesis.

.. list-table:: Units
   :header-rows: 1
   :widths: 22 78

   * - unit
     - function
   * - ``dmc_picker``
     - Oldest eligible entry of each queue with row hits first, choice of read
       or write, refresh insertion, precharge of a conflicting row,
       auto-precharge, free slots for ACT-2, start-up sequence, quiesce and
       marker of a timing-set switch, column credits, wait bound (section 5)
   * - ``dmc_queue`` (2)
     - QUEUE_DEPTH burst entries of flip-flop scoreboard, age matrix,
       allocation, same-address dependency, payload store of two 32x46
       two-port SRAMs under byte parity (section 4)
   * - ``dmc_checker``
     - Separate shadow state of 32 banks, both ranks and the data bus, with
       residue-checked counters, decision within the cycle between the command
       register and the DFI output flip-flops, blocking state with its own
       ACT-2, idle flag for a switch (section 7)
   * - ``dmc_bank_state``
     - Open flag, open row and timing counters of 32 banks, open-row lookup
       of new bursts, rank counters
       (tRRD, tFAW, tPPD, tWTR, refresh with up to eight owed, tRFCab),
       bank-group counters (tCCD_L), data-bus counters (last column
       command's rank, direction and time), each counter with a mod-3
       residue checked every cycle
   * - ``dmc_timing_set`` (2)
     - Staged parameters of three frequency set points, active set with
       precomputed spacings, parity and residues (section 6). One copy serves
       the scheduler and one the checker.
   * - ``dmc_cmd_build``
     - LPDDR5 command encoding into the command register, ACT-2 two slots
       after each ACT-1
   * - ``dmc_tag_fifo`` (2)
     - Read-return and write-completion tags in issue order, one 32x46
       two-port SRAM each
   * - ``dmc_req_port``
     - Pin registers, packet decode, flow control, watermarks, error
       injection arming
   * - ``dmc_dp_port``
     - Data-path handshake and outstanding-burst count
   * - ``dmc_fault``
     - Sticky clk_core fault flags and the clk_safe output stage
   * - wrappers
     - ``dmc_sram_2p`` (fakeregfile_32x46), ``dmc_clock_gate`` (ICG with test
       enable), ``dmc_sync``, ``dmc_reset_sync``

3.2 Pipeline
------------

The clk_core pipeline has seven stages. The accepting edge of a request is E0.
A request passes S0 and S1 into its queue, and each new entry then spends one
cycle in stage L, in which the open row of its bank is looked up, before the
picker sees it in S2. The command path from the pick on keeps the stage names
S2 to S5. The table gives the cycle in which each stage works for a read to an
idle bank, counted as in the Mullein-DMC interface, section 1.

.. list-table:: Pipeline
   :header-rows: 1
   :widths: 8 8 20 44 20

   * - stage
     - cycle
     - unit
     - work
     - loaded at the end
   * - S0
     - 0
     - ``dmc_req_port``
     - Request or packet captured at the accepting edge
     - pin registers (E0)
   * - S1
     - 1
     - ``dmc_req_port``, ``dmc_queue``, ``dmc_bank_state``
     - Decode, parity, split into bursts, allocation, scoreboard and payload
       write, same-address compare against the other queue, bank and row of
       each burst for the lookup
     - entries, payload SRAM, lookup registers
   * - L
     - 2
     - ``dmc_bank_state``, ``dmc_queue``
     - Open row of each new burst's bank looked up and compared, the command
       in the pick register applied as for every entry. The new entries are
       held back from the picker.
     - row-hit and open flags of the new entries
   * - S2
     - 3
     - ``dmc_picker``
     - Eligibility from registered bank-state flags, oldest eligible entry
       with row hits first, read or write choice. The winner index addresses
       the payload SRAM directly.
     - pick register, SRAM read
   * - S3
     - 4
     - ``dmc_cmd_build``, ``dmc_bank_state``
     - Command built from the pick register and the payload word. Bank state
       and counters updated from the pick register.
     - command register
   * - S4
     - 5
     - ``dmc_checker``
     - Command judged within the cycle, passed or replaced by a deselect
     - DFI output flip-flops, tag push
   * - S5
     - 6
     - pins
     - Command on the DFI
     -

A read to an idle bank therefore puts its ACT-1 on the DFI in cycle 6. The
limit is 8 cycles, which leaves two cycles of margin. Stage L keeps the
open-row lookup out of S1, where it would follow the address decode of the
pin registers (section 10.1).

3.3 Command slots
-----------------

An activate takes two command slots. ACT-1 takes the slot of its pick, and
ACT-2 follows exactly two slots later (Mullein-DMC interface, section 4.2). The
picker leaves that slot free and picks no activate in the slot between, so a
read stream that uses alternate slots keeps them while activates go out in
the slots between. The pick in the ACT-2 slot has no command of its own
(kind CMD_NONE), and the checker blocks anything other than the expected ACT-2
in that slot, a deselect included.

All commands have the same distance from pick to DFI, so each counter counts
from the DFI slot of its command, and the activate rules count from ACT-2. A
scheduler counter is loaded with the rule distance less two, because it is
read by the pick one cycle after the command has left the pick register. A
checker counter counts down before it judges and is loaded with the full
distance.

WCK runs in always-on mode. One CAS with WS_FS goes to each rank after each
core reset, so reads and writes need no CAS.

3.4 Eligibility and bypass
--------------------------

The eligibility flags that the picker uses are registered, so they are one
cycle old. The picker therefore masks each entry that the command in the pick
register affects: an entry of the same bank (every bank of the rank after a
PREab or REFab), an entry that the rank constraint started by that command
holds back (an activate after an activate, a precharge after a precharge in
the same rank), and after a column command all column commands of either
rank. The row-hit flags of the entries are updated from a
registered broadcast of each picked command's rank, bank and row to all
entries of both queues.

The auto-precharge bit of a column command is not masked by a PREpb or PREab
of its rank in the pick register. That precharge leaves one cycle before the
column command, so the auto-precharge takes effect 1 + tRTP after it for a
RD16 and 1 + WL + 2 + tWR after it for a WR16 (rules T7, T8 and T9). The bank
state compares both distances with tPPD of the active set and registers the
results as ``read_auto_ppd_ok`` and ``write_auto_ppd_ok``. The auto-precharge
is withheld only where its compare fails, which adds one gate to the rank mask
and none to the winner select. The flags follow a switch one cycle after the
set, within the two picks after the marker that carry no auto-precharge
(section 6). A PREab masks every entry of its rank, so only a PREpb can
precede a column command of its rank by one cycle.

A new entry takes its flags in stage L from the bank state of that cycle, to
which the broadcast of the same cycle is applied as to every other entry, so
no activate, precharge, auto-precharge, PREab or REFab between its allocation
and its flag write is lost. A core reset clears the entry and its stage L flag
together. The entry is not eligible in stage L, so it is never picked on flags
that are not yet written. Its lookup already enters the per-bank row-hit
counts of auto-precharge and precharge in stage L, so the picker counts the
entry's hit from the first pick at which the entry can win.

4 Queues and payload
====================

4.1 Entry scoreboard
--------------------

Each queue holds QUEUE_DEPTH entries, set to 24 (section 9.1). The
scoreboard of an entry is held in flip-flops, with the fields below.

.. table:: Entry scoreboard

   ======================  ===============  ======================================================
   field                   bits             use
   ======================  ===============  ======================================================
   valid                   1                entry holds a burst
   rank, bank group, bank  1, 2, 2          bank of the burst
   row                     18               row of the burst
   column                  6                column, kept for the same-address compare
   burst number            2                position of the burst within its request
   row hit, bank open      2                written in stage L, then updated from the registered
                                            command broadcast
   lookup                  1                entry in stage L, not yet eligible
   age                     QUEUE_DEPTH - 1  one row of the age matrix
   dependency              1 + 5            youngest older conflicting entry of the other queue
   parity                  1                even parity over the scoreboard fields
   picker's bank           5                second copy of the bank, stored inverted, read only by
                                            the picker
   ======================  ===============  ======================================================

The picker's bank is written with the address and read only by the picker's
per-bank lookups and masks, so that its flip-flops can be placed at the picker
while the address stays at the queue's searches (section 10.1). It is not
covered by the parity. A flip in it leads the picker to judge the entry
against another bank's flags, and the command that may follow is caught by
the checker as an illegal command.

4.2 Order of requests to one block
----------------------------------

Requests to the same 32-byte block keep their arrival order across the two
queues. At enqueue each new burst is compared with all valid entries of the
other queue on address bits [33:5]. The entry records the youngest older
conflicting entry and waits until that entry has issued. Within one queue,
equal addresses have equal eligibility and the age order settles them, so
waiting on the youngest conflicting entry is enough. While a read waits on a
write, the writes are drained at once, whatever the watermarks, in their usual
order, and read column commands are held back for them (section 5.1).
Issuing the awaited write ahead of older writes to the same block would break
the write order.

A burst allocated in the same cycle as the pick of the entry that it depends
on is a case that the protocol models do not reach (section 15.3). A directed
test of the testbench covers it (section 15.1).

4.3 Payload store
-----------------

Each queue keeps its payload in two 32-word banks of fakeregfile_32x46,
selected by the low bit of the entry number and addressed by the remaining
bits, so any QUEUE_DEPTH up to 64 fits. Four of the six SRAMs are payload
banks. The picker's winner index drives the read address in S2 and the word is
used in S3.

Each bank has a single write port, while one request brings up to four bursts
in one cycle. A request therefore writes one payload word, in the bank of the
entry of its first burst, and that entry is not reused until all bursts of the
request have issued. When a burst is read in S3, its burst number and
write-buffer slot are completed from the entry (slot = first slot + burst
number, modulo 64), and the parity bits of the changed bytes are adjusted so
that a stored parity error still shows. A parity error in the word therefore
marks the tag of every burst of the request.

4.4 Payload word
----------------

A payload word holds three data bytes, each followed by its even-parity bit,
so that each 9-bit group has an even number of ones. The layout is given
below.

.. table:: Payload word

   ======  ======================================================
   bits    content
   ======  ======================================================
   7:0     ID[7:0]
   8       parity of bits 7:0
   12:9    QoS
   14:13   burst number
   16:15   ID[9:8]
   17      parity of bits 16:9
   23:18   write-buffer slot
   25:24   tied low
   26      parity of bits 25:18
   45:27   tied low
   ======  ======================================================

In the read queue the write-buffer slot is carried but not used.

4.5 Tag FIFOs
-------------

Each direction has a tag FIFO of 32 words in one 32x46 SRAM. The checker
pushes the tag (ID, burst number and error flag, 13 bits) when the RD16 or
WR16 leaves S4. A word holds the tag with one even-parity bit, and the
remaining bits are tied low. Each done pulse pops one tag, which appears at the
pins in the third cycle after the edge that samples the pulse. The picker holds
a credit of 32 column commands for each direction and returns one with each
pop, so no more than 32 bursts of a direction are outstanding.

4.6 Flow control
----------------

``req_ready`` is registered. At each edge it is set high if, in the cycle
before, each of the read and write queues had at least 8 free entries beyond
the bursts of the packet accepted at the start of that cycle, which that
cycle's free count does not yet hold. The value governs acceptance at the next
edge, so the packets accepted at the edge that sets it and at the edge after,
at most 8 bursts, are not in the count that it judged. The packet accepted at
the start of the cycle is the one in the pin registers, and its bursts are
added to the threshold of 8 in ``dmc_req_port``.

Requests of four bursts can therefore fill all QUEUE_DEPTH entries of a
queue. A stream of single-burst requests fills at most QUEUE_DEPTH - 6 (18
at the depth of 24), above the reset high watermark of 12, so a stream of
single-burst writes starts a drain by the watermark.

5 Picker
========

The picker chooses one command in each cycle from the entries of both queues
and from its refresh and maintenance work. An entry is eligible when the
scheduler's bank state and timing counters allow its next command (ACT-1,
RD16 or WR16, or a precharge of a conflicting row), and the entry is not
masked by the bypass of section 3.4 or held back by its dependency.

5.1 Order
---------

In each queue the oldest eligible entry wins, and row hits go before other
entries. Reads go before writes, with these exceptions:

- Writes are drained from the high watermark down to the low watermark. A
  drain starts when the entries in use in the write queue reach the high
  watermark and stops when they are at or below the low watermark. The head
  entry of a multi-burst request counts while it is held (section 4.3). The
  watermarks are 12 and 3 after a core reset and are set by a scheduler packet
  (Mullein-DMC interface, section 5.1). The block does not check that the high
  watermark is above the low one.
- Writes are issued whenever no read is eligible.
- While a read waits on an older write of the same block, writes are drained
  at once in their usual order.
- A starved write goes first (section 5.4).

A preference for writes alone would not let a WR16 leave behind a read
stream, because each RD16 starts rule T13 again. In a drain of either kind,
the picker therefore holds back the column commands of the read queue while
a ready write hits its open row and the write queue has a column credit.
Rule T13 then elapses and the write goes. A write that waits on a read of
its block is not ready and holds nothing, and a starved read is never held.
The hold is a register, so it acts from the cycle after the condition. The
picker's other hold, for a starved entry, is given in section 5.4.

The picker stops column commands of a direction that has 32 bursts
outstanding. Its credits count from the pick of a RD16 or WR16 to the pop of
its tag (section 4.5). After the checker has blocked a command no tag is
popped, so the credits run out, the queues fill and ``req_ready`` falls.

5.2 Precharge and auto-precharge
--------------------------------

A RD16 or WR16 carries auto-precharge when no other queued entry hits the open
row. An open row that a waiting entry of the bank does not need is closed by a
PREpb.

All precharges of a rank, explicit or automatic, are kept in issue order and
at least tPPD apart (rule T9 applies to PREpb and PREab alike). A column
command whose auto-precharge would break that spacing is issued without
auto-precharge. A PREab is never sent while an auto-precharge is pending in
its rank, and a REFab waits tRPpb after each PREpb or auto-precharge of its
rank (rule T1). The auto-precharge of a read to an idle bank takes effect no
earlier than tRAS after its activate (rule T4).

5.3 Refresh
-----------

A refresh falls due for each rank every tREFI cycles. A due refresh goes to a
rank with no queued work, as a PREab if any bank is open and then a REFab, and
each of the two takes only a slot in which no burst of either rank has a
command. The refresh starts with its first command, and until then queued work
of the rank postpones it again. Once started, it runs until its REFab, and the
picker sends no activate, column command or PREpb to the rank in between. The
REFab also waits for a free slot, which tRPab allows because it is a minimum,
but it goes ahead of the queues as soon as work of the rank is queued, since
that work waits for it.

While the rank has queued work a due refresh is postponed, up to eight owed.
When eight are owed the refresh is urgent and goes ahead of the queues. The
picker then starts no activate, column command or PREpb to that rank, waits
for an outstanding ACT-2, closes the banks and issues the REFab. A stream to
the other rank that leaves no free slot therefore delays the refresh of an
idle rank at most until it is urgent, and the bound between two REFab commands
of the Mullein-DMC interface, section 4.4, holds as for a busy rank.

After a core reset the picker sends PREab, CAS and REFab to each rank before
any other command (section 2.3). Refreshes, start-up commands included, wait
while a timing-set switch quiesces the pipeline (section 6).

5.4 Wait bound and timing-set switch
------------------------------------

An entry is starved once its age passes a threshold between 512 and 767
cycles. One starved entry is served at a time, and its class (read or write)
masks the other, because an urgent read and an urgent write can otherwise
hold each other back without end.

While a ready starved entry's bank is open, the column commands of all
entries that are not starved are held back. The starved entry then waits
either for the PREpb of a conflicting row or, as a row hit, for its own
column command, whose data-bus distance from the last column command (rules
T12 to T15) elapses only while no other column command leaves. A starved row
hit whose queue has no column credit holds nothing, since its own command
cannot leave before a tag returns. Starved entries themselves are never
held. The hold is a register, so it acts from the cycle after the condition.
Each burst thus reaches the DFI within 8,192 cycles of its acceptance while
no fault is set, also behind a stream of row hits. The reference model's worst
case, for 24 reads and 24 writes to different rows of one bank offered at
once, is 2,391 cycles at the queue depth of 24 (watermarks 12 and 3) and
2,867 cycles at a depth of 32 (watermarks 16 and 4). The bound was therefore
set at 8,192 cycles and not at the 2,048 cycles first planned.

On an apply packet the picker stops picking, and once every running distance
has elapsed it takes the new timing set and sends the NOP marker to rank 0
(section 6). Each switch adds its quiesce to the wait bound.

6 Timing sets and the switch
============================

Each of the two ``dmc_timing_set`` copies holds the sixteen parameters of the
Mullein-DMC interface, section 5.2, for each of three frequency set points in a
staged store, and one active set. The scheduler copy is written by packets of
kind 2 and the checker copy by packets of kind 3, so software writes the two
copies separately. At apply the copy computes the spacings that the counters
load, listed below, and the mod-3 residue of each active field.

Each parameter carries one parity bit over its value and residue. The staged
parity moves into the active set at apply, the active set is checked in each
cycle, and the spacings are checked in each cycle by recomputing their
residues. The staged store has no parity check of its own, so an error there
shows only after the next apply.

.. table:: Precomputed spacings

   ================  =================================  ======  =====
   field             value                              rule    reset
   ================  =================================  ======  =====
   wr_to_pre         WL + 2 + tWR                       T8      39
   wr_to_rd_same     WL + 2 + tWTR                      T14     19
   wr_to_rd_other    max(2, WL + 2 + tRTRS - RL)        T15     2
   rd_to_wr          max(2, RL + 2 + tRTRS - WL)        T13     12
   col_other_rank    2 + tRTRS                          T12     4
   ================  =================================  ======  =====

The rule numbers are those of the Mullein-DMC interface, section 4.3. RL and
WL are five-bit parameters, so no spacing exceeds 96 cycles and each is held in
seven bits.

Parameter writes go into the staged store and change nothing until an apply
packet. The switch quiesces the pipeline first, so that no rule spans it. When
the apply is accepted, ``dmc_req_port`` decodes it at the pins and drops
``req_ready`` at the same edge, and holds it low until the marker has passed
S4. From the cycle after the apply reaches the picker, the picker picks no
command. The ACT-2 of an activate already picked still leaves in its reserved
slot. The picker sends the marker once all of the following hold.

- Three cycles have passed, so the last command picked before the apply has
  passed S4.
- The idle flag of ``dmc_bank_state`` is set, which means that every bank,
  rank, bank-group and data-bus counter is zero. The refresh interval and
  owed counts are not distances and are left out.
- The idle flag of the checker is set, which means that every checker counter
  is zero, no auto-precharge is pending and no ACT-2 is outstanding.

Both flags are registered from the counter registers, one cycle late, so they
add nothing to the picker loop or to the S4 path. The age condition covers the
commands that the flags do not yet show. The marker is a NOP to rank 0. The
scheduler takes the staged set of its selected set point with the marker's
pick, and the checker switches within the cycle in which the marker passes
S4, so both copies judge each command by the same set.

The checker flag is the later of the two. A checker counter loaded with
distance D by a command in cycle t reads zero in cycle t + D, the first cycle
in which the later command of the rule may leave. The marker therefore
reaches the DFI four cycles after the end of the longest running distance,
and no earlier than cycle 8 after the accepting edge. After a REFab
the wait is tRFCab (224 cycles at the reset values). ``req_ready`` rises
again, queue room permitting, in the cycle after the marker.

The checker's set counts as staged only after a packet of kind 3 with
operation 0 or 1. If no such packet was accepted since the last checker
switch, the checker keeps its set and raises ``fault_config``. A packet for
FSP 3 raises ``fault_config`` and is ignored, whatever its operation.

Because every counter is zero at the marker, no distance of the old set is
still running when the new set is loaded, and a command after the marker is
judged by the new set alone. No ACT-2 is outstanding and no auto-precharge is
pending at the marker, so an activate or an auto-precharge never straddles the
switch. The scheduler still issues the two picks after the marker without
auto-precharge, and each bank still keeps the tPPD of the set that timed its
auto-precharge. Both measures date from the switch without quiesce and are
now redundant.

7 Checker
=========

The checker sits between the command register and the DFI output flip-flops.
It decodes ``dfi_cs`` and the CA bits of the command itself and judges it
against its shadow state and its timing set, within the S4 cycle. A legal
command is loaded into the DFI output flip-flops, and an illegal one is
replaced by a deselect.

The shadow state covers the 32 banks (open flag, state of the activate pair and
bank counters), both ranks (tRRD, tFAW window, tPPD, tRPab, tRFCab, CAS sent
since the reset), the bank groups (tCCD_L) and the data bus (last column
command's rank, direction and time). Each counter carries a mod-3 residue that
is checked in each cycle. The checker judges the rules of the Mullein-DMC
interface, sections 4.2 and 4.3, and the following conditions:

- A RD16 or WR16 with auto-precharge is judged with its implied PREpb. That
  precharge must meet T4 against the activate, T7 or T8 against the earlier
  column commands of the bank, and tPPD against every explicit precharge and
  every other pending auto-precharge of the rank.
- A REFab needs every bank of its rank closed, no auto-precharge pending and
  tRPpb since the last precharge of each bank (T1).
- Each rank receives PREab, CAS and REFab in that order after a core reset.
- The NOP marker is legal at any time on rank 0, during start-up and tRFCab
  included. A NOP on rank 1 and ``dfi_cs`` of 3 are illegal.
- The slot two after an ACT-1 holds its ACT-2 and nothing else.

The checker keeps no open row, because no rule uses it. It does not judge the
refresh interval, which is the scheduler's duty.

The sixteen-way lookup of the command's bank and the rule compare cannot be
pipelined, because an illegal command must never reach the PHY. Everything
that does not depend on the command in S4 is therefore computed into registers
in the cycle before, so that S4 holds only the lookup, the compare and the
output select.

After the first illegal command the checker enters a blocking state. It then
drives only deselects and holds ``dp_*`` and the tag pushes low until a core
reset, because the scheduler's bank state no longer matches the DRAM. The tag
FIFOs hold ``tag_*_valid`` low from the cycle after the blocked slot.

An ACT-1 that the checker has passed is never left without its ACT-2. When
the checker blocks a command while such an ACT-1 waits, it sends the ACT-2
itself, to the rank of the ACT-1 with all row bits zero. Any row will do,
because the bank is precharged by the start-up PREab after the next core
reset. The checker's ACT-2 takes the slot listed below, within tAAD in both
cases, and in the blocking state the scheduler's ACT-2 is never passed.

.. table:: Checker's own ACT-2

   ==========================================  ==========================================
   blocked command                             checker's ACT-2
   ==========================================  ==========================================
   in the slot between ACT-1 and ACT-2         normal slot, two after the ACT-1
   in the ACT-2 slot                           next slot, three after the ACT-1
   ==========================================  ==========================================

The choice is made from registers (the blocking flag, the pending pair and a
flag with the rank for the late case), so the S4 compare still drives only
the select between the command and the value set up in the cycle before.

``dmc_cmd_build`` sends the ACT-2 two slots after every ACT-1 that passed S4
at an edge outside reset, even when the core reset has been asserted since,
and the checker passes that ACT-2 during the reset. Because the internal
reset rises at a clock edge (section 2.3), ``dmc_cmd_build`` and the checker
see it at the same edge.

The checker also provides the idle flag of the timing-set switch (section 6).
It is registered from the counter registers, the pending auto-precharges and
the pending pair, away from the S4 path.

8 Faults
========

Five fault classes are collected. The classes and their outputs are given in
the Mullein-DMC interface, section 8.1. The units that detect each class are
listed below.

.. table:: Fault sources

   ================  =========================================================================
   output            detected by
   ================  =========================================================================
   fault_parity      ``dmc_cmd_build`` (payload word at S3, scoreboard parity of the pick),
                     ``dmc_tag_fifo`` (tag leaving), ``dmc_timing_set`` (active set, each cycle)
   fault_residue     ``dmc_bank_state`` and ``dmc_checker`` (each counter, each cycle)
   fault_illegal     ``dmc_checker`` (command replaced by a deselect)
   fault_config      ``dmc_req_port`` (reserved packet), ``dmc_checker`` (switch with nothing
                     staged)
   fault_handshake   ``dmc_dp_port`` (done pulse with nothing outstanding)
   ================  =========================================================================

``dmc_fault`` keeps one sticky clk_core flag for each class. The flags cross to
clk_safe through two-stage synchronizers into sticky output flip-flops, which
only a safe reset clears. Each output flip-flop returns an acknowledgement
through a two-stage synchronizer to clk_core. The acknowledgement is also held
high while the safe reset is asserted, so both resets together clear every
flag. A core reset requests the clear of the
flags, and the clear takes effect once the acknowledgement is seen, so a fault
detected just before a core reset still reaches its output. While the clk_core
copy of the safe reset (``safe_in_reset``, section 2.3) is in effect, the
clear takes effect at once, since the outputs are cleared too. A new fault of
the same class cancels a pending clear.

A parity fault does not stop traffic. The burst is still issued and its tag
carries ``err``. The error injections of the Mullein-DMC interface, section
8.2, raise the parity, residue and illegal classes from the pins, and a
reserved packet or a spare done pulse raises the other two. The injections
behave as follows where the interface leaves a choice.

- A payload parity injection marks the one word of the request, so the tag of
  every burst of that request carries ``err``.
- A timing-set parity injection inverts the stored parity of the active tRCD
  at the next edge, and the error stays until the next apply or core reset.
- The duplicate activate injection takes the place of the next pick, which is
  lost. The copy of the ACT-1 is blocked and receives no ACT-2.

9 Size
======

9.1 Queue depth
---------------

QUEUE_DEPTH is the sizing parameter of both queues and may be set from 24 to
48. The rule is to choose the depth at which the block comes nearest the
planned 50,000 placed instances (Mullein-DMC design review, finding DR-13).
The first synthesis at the planned depth of 32 (run r01) gave 115,959 cells,
so every depth in the range places well above 50,000 instances. QUEUE_DEPTH
is therefore set to 24, the smallest depth of the range, and the planned
size is corrected to the measured one (section 9.2).

9.2 Cell count
--------------

The planned size is the measured size of the frozen RTL at depth 24 (run
r10, RTL b69a578): 109,887 synthesized and 126,123 placed instances, six
SRAMs included. It replaces the first estimate of about 50,000 placed
instances, which the first synthesis showed to be 2.3 times too low. No
function was cut for the size. The counts of the earlier runs are kept for
comparison.

.. table:: Measured size

   ============================  ===========  ===========  ===========  ===========  ===========
   figure                        r01, 32      r02, 24      r03, 24      r10, 24      r10, 24
   ============================  ===========  ===========  ===========  ===========  ===========
   stage                         synthesis    synthesis    placement    synthesis    placement
   instances                     115,959      99,560       122,076      109,887      126,123
   flip-flops                    9,565        8,229        8,233        8,939        8,939
   clock gates                   74           58           n/a          n/a          n/a
   taps and end caps             0            0            2,674        0            2,872
   cell area (um2)               14,234       12,184       14,787       12,887       15,392
   ============================  ===========  ===========  ===========  ===========  ===========

The cell area of r01 and r02 includes the macros at their Liberty area
(494 um2 for six). That of r03 and r10 is the standard-cell area without
taps. The r10 counts are those of ``make cell-count``.

The flip-flop count is close to the first estimate of 11,400, so the
difference is combinational logic: the same-block compare of each new burst
against every entry of the other queue, the bank-flag selects of each entry,
the age matrices, and the mod-3 residue check of each timing counter of the
bank state and the checker (129 counters in the checker alone). The placed
size of r10 is broken down by unit below. Synthesis is flat, so each
flip-flop and SRAM belongs to the unit in its name, and every other cell to
the unit that most of its loads belong to, traced back from the registers
level by level (``make picture-units``). The SRAM areas are those of the
abstract view and are estimates.

.. table:: Placed instances by unit at depth 24 (r10, placement)

   ==================================  =========  ===========  ===========  ==========
   unit                                registers  instances    area (um2)   area (%)
   ==================================  =========  ===========  ===========  ==========
   checker                             1,742      28,144       3,279.8      20.5
   bank state                          2,075      26,095       3,055.8      19.1
   picker                              136        25,169       2,648.2      16.5
   write queue (2 SRAMs)               1,831      19,693       2,844.4      17.8
   read queue (2 SRAMs)                1,832      18,460       2,744.2      17.1
   scheduler timing set                559        3,052        462.1        2.9
   checker timing set                  560        2,904        443.2        2.8
   faults and resets                   49         846          108.4        0.7
   command build                       72         628          82.3         0.5
   ports and I/O buffers               75         589          70.2         0.4
   read tags (1 SRAM)                  33         288          135.4        0.8
   write tags (1 SRAM)                 33         255          131.2        0.8
   total                               8,997      126,123      16,005.2     100
   ==================================  =========  ===========  ===========  ==========

The register column counts flip-flops and the 58 clock gates by name. The
picker holds few registers but the selection logic over both queues' entries,
which ends in its own registers. Placement adds 16,236 instances (15%) to the
r10 netlist, mostly buffers from the repair of slew and timing, and 2,872 taps
and end caps. Hold repair adds buffers after the clock tree (146 at global
routing in r10). The sign-off size limit is 150,000 synthesized cells (1.5
times 100,000), and the 109,887 of r10 are below it.

9.3 Core area and outline
-------------------------

The floorplan is made from the synthesized area of r02 at 54% utilization.
It gives a core of 23,844 um2 with an aspect ratio of 2:1, about 218 by 109 um
(run r02, placed in run r03). Margins of 2.16 um east and west and 1.08 um
north and south keep the die at 2:1. The macro area in the core is the LEF
footprint of fakeregfile_32x46, 6.08 by 16.8 um, which is 613 um2 for six. The
Liberty area attribute of the macro (82.4 um2) is smaller than its footprint,
so area reports taken from synthesis show 494 um2 for the six macros.

After placement (r03) the standard cells take 14,787 um2, 62% of the core.
The global placer reports a routing overflow of 47.3 on 1.35% of its tiles.

At RTL freeze the same rule gave a die of 233.25 by 116.63 um (27,204 um2)
and a core of 228.91 by 114.21 um from 2.16 um east and 1.08 um north of the
die's corner. The flow sets that outline outright (``DIE_AREA`` and
``CORE_AREA``), so a later synthesis of a changed RTL keeps it and the die
stays within the area goal of 27,210 um2.

10 Timing budget
================

10.1 Stage budget
-----------------

One clk_core stage is budgeted as follows. Cells take a late derate of 1.10
(5% OCV and 5% aging) and nets 1.05.

.. table:: Stage budget

   ================================================================  ==========
   item                                                              ps
   ================================================================  ==========
   clock period                                                      1,250
   setup uncertainty                                                 -35
   clock-to-output, SDFHx1 at SS into 3 to 6 fF, derated             -85
   setup time                                                        -30
   late derate on the unshared clock path                            -15
   skew where gated branches are left unbalanced                     -84
   logic, derated                                                    1,001
   logic, nominal SS (1,001 / 1.10)                                  about 910
   ================================================================  ==========

The RTL is designed to about 910 ps of nominal SS logic per stage, the checker
stage first. Gated clock branches are balanced against free ones (the gated
nets are listed to the tree builder, or the gates are placed at the H-tree
taps), so that skew stays near 30 ps. The 54 ps returned by balancing covers
the clock-to-output at the top of the load range, which the kit's SS table
gives as about 105 ps derated at 6 fF and a 40 ps clock transition.

Long paths are fixed in the RTL until placed timing at SS, with scan
flip-flops, clock gates, OCV, aging and uncertainty, is within 5% of the
period (worst slack no lower than -62 ps). The placed timing is read in the
func mode with the grade derates, placement parasitics and ideal clocks. Its
results are listed below.

.. table:: Placed timing at SS

   ====  ==============  =========  ========  ===============  ====================
   run   RTL             WNS (ps)   TNS (ns)  hold WNS (ps)    slew violations
   ====  ==============  =========  ========  ===============  ====================
   r03   depth 24        -283.2     -56.6     -8.8             25
   r04   picker loop     -134.9     -9.6      -8.7             22
   r05   stage L         -46.0      -1.3      -9.1             12
   r06   review fixes    -123.1     -0.7      -13.0            n/a
   r07   refresh slot    -90.9      -2.3      -9.3             35
   r08   as r07          -185.5     -2.5      -8.8             628
   r09   bank copy       -219.3     -6.3      -10.6            318
   r10   class last      -35.0      -0.2      -8.9             429
   ====  ==============  =========  ========  ===============  ====================

The hold figure is taken at the fast corner before any hold repair. In r03
all forty worst endpoints lie in the S2 picker loop: the pick register, the
row-hit flags of the entries, the refresh state and the payload SRAM read
enables. The worst path starts at the pick register, runs through the masks,
the eligibility and the age-matrix select to the winner's fields, and ends in
the parity tree of the winner's scoreboard, 1,466 ps against 1,183 ps
required. The checker stage and the bank state are not among the forty worst
endpoints.

The picker loop was then restructured in the RTL. The scoreboard parity is
checked for each entry into a registered flag, the pick register's mask enters
each entry last, the fixed commands are decided apart from the queue winner,
and the SRAM read enable comes from registered inputs. In r04 the pick
register, the refresh state and the SRAM read enables have left the worst
endpoints. The remaining 111 endpoints are the row-hit flags of new entries,
whose open-row lookup runs from the S0 request register through the burst
address, a 32-way select of the open row and an 18-bit compare within S1, and
the auto-precharge bit of the pick register, which a 32-way select by the
winner's bank formed after the winner was known.

The lookup has since moved to stage L (section 3.2), where it starts from
registered burst banks and rows. This costs an idle-bank read one cycle, so
its ACT-1 is on the DFI in cycle 6. Each entry now forms its own
auto-precharge bit from registered per-bank flags, and the winner selects it
with the same one-hot select as its other fields. The eligibility flags of the
bank state test each counter for zero without the compare of its load, which
shortens the path into ``refresh_ok``. In r05 the worst slack is -46.0 ps,
within the target, and the row-hit flags and ``refresh_ok`` have left the
failing endpoints. Of the 64 that remain, 51 lie in the S2 picker loop after
the age-matrix winner (the pick register's row, bank and column fields, the
issue index, the payload burst number and the SRAM read address), and 13 are
the dependency indices of new write-queue entries from the S1 compare against
the read queue.

From r06 to r09 the figure moved between -91 and -219 ps with small changes
to the RTL and the flow. The loop from the pick register through the masks
and candidate flags to the age matrices of both queues and back spans the
queue area, and the placer leaves 200 to 300 ps of wire buffers on it. A
copy of each entry's bank for the picker (section 4.1) did not shorten it in
r09. In r10 each class (starved, row hit, other) has its own age-matrix
winner, found side by side, and the class chooses among the three winners
at the end, which takes the OR over the queue's candidates and the class
select off the path into the age matrix. Placed timing is then -35.0 ps on
24 endpoints, the pick register and the read SRAMs' address pins (run record
r10). This rests on one placement, and the spread of the earlier runs is
larger than the margin that remains.

10.2 Stages at the SRAMs
------------------------

The SRAM has a typical view only. Its arcs take a 10% derate, and its 218 ps
read time, 240 ps derated, is counted as about 250 ps because the typical table
does not vary with load or transition. The figures below rest on that view and
are estimates.

.. table:: SRAM stages (estimates)

   =====  ===============================================  ==============  ==============
   stage  path                                             derated logic   nominal logic
   =====  ===============================================  ==============  ==============
   S2     picker to SRAM read address (setup 55 ps)        976 ps          about 887 ps
   S3     SRAM read data (250 ps) to command register      836 ps          about 760 ps
   =====  ===============================================  ==============  ==============

The SRAM inputs also have a typical hold time of 50 ps, so hold buffers are
placed at the SRAM pin faces.

10.3 Ports
----------

Inputs go straight to S0 flip-flops at their pins, so 750 ps remain after the
500 ps input budget for the wire and the setup time. The one input path with
logic is the apply decode (``req_valid``, ``req_kind`` and six bits of
``req_addr``, with ``req_ready``) into ``req_ready`` and the switch flag,
which lie in the same pin group. Outputs leave flip-flops
at their pins. The time left inside the block (625 ps for the DFI, the data
path and ``req_ready``, 690 ps for the tags) holds one clock insertion delay,
one clock-to-output and a short wire. The input budgets have a minimum of 0 ns,
so each input path to an S0 flip-flop needs hold delay close to the clock
insertion delay. These buffers come with hold repair after the clock tree
(section 9.2).

10.4 Routed timing
------------------

Repair before routing works on estimated parasitics, which were kinder than
extraction by 31 ps in r10 and 23 ps in r11 on the picker loop. The repair
after the tree and the second repair on the final global routes therefore
aim 30 ps above zero. The post-route repair then works on the extracted
wires, whose parasitics equal those of sign-off (on r11's final database the
flow's extraction and the sign-off command's gave the same -3.96 ps at SS).

The LVT, RVT and SLVT flavours of a cell have the same size and pin shapes,
so a threshold swap keeps every wire and the timing after it is exact. The
post-route repair therefore meets setup misses by swapping the cells of the
failing paths to SLVT, and slew misses by swapping the drivers of their nets,
with the slew held at 73 ps, 2 ps under the limit. A swap may take the worst
hold slack at FF down to 5 ps, or to where it already stood. Only what the
swaps leave (slew on nets whose driver is already SLVT, load and hold misses)
is repaired with new or resized cells. Up to release 1.0 the block was then
routed again from its guides; that whole reroute moved the worst setup slack
by 10.9 ps in r11, 19.2 ps in r12 and 39.2 ps in r13, took a net that met
the slew limit 2.2 ps over it in r12, and took a trunk net below M6 in r13.
From release 1.1 the repair keeps the routed wires: only the nets on new,
resized or moved cells lose their wires and are routed again, with the trunk
wires held fixed, and the router may move other wires only where the new
ones break a rule (``make eco-wires`` counts them and fails when a trunk wire
changed). Extraction for the repair runs in a session of its own, because
extraction rewrites the wires in its session. The swaps are made once more
on the new wires. They are listed on the extracted database and made on the
database as routed, because a database written after extraction loses the
router's patches (r12).

11 Grade
========

The 15-year automotive mission profile is applied by a grade constraint script
over the installed kit. The script is sourced by the SDC of each mode. Its
rules and those of the flow are listed below.

.. list-table:: Grade
   :header-rows: 1
   :widths: 34 36 30

   * - rule
     - value
     - applied by
   * - aging derate
     - 5% late on all cell delays for setup, on top of 5% OCV
     - grade script
   * - maximum transition, data
     - 75 ps on the design
     - grade script
   * - maximum transition, clock
     - 45 ps on clock paths (``set_max_transition -clock_path``), judged at
       typical by sign-off's clocks check and at SS and FF by ``make
       report-clock`` (``CLOCK_CHECK=1``); sign-off's electrical check holds
       75 ps on every pin. Missed at SS and FF in release 1.1 (r16), met in
       run r18 (DR-11)
     - grade script
   * - clock trunks
     - root to the last buffer level on M6 and M7 only; below M6 only inside
       0.6 um pin windows (section 13)
     - clock script, trunk report
   * - signal layers
     - M1 to M7, with M8 and M9 for power
     - flow settings
   * - threshold voltage
     - SLVT on at most 35% of instances, LVT first (flip-flops and clock
       buffers), RVT for leakage recovery
     - flow settings

The kit's cell libraries use picoseconds and the SRAM library nanoseconds. The
SDC takes its time unit from the first library read, which is a cell library,
so the grade script gives its limits in picoseconds (45 and 75).

12 Floorplan
============

12.1 Outline and pins
---------------------

The core is a 2:1 rectangle with its long edge south, about 218 by 109 um
(section 9.3). All wide interfaces sit on the south edge, against the channel's
front-end and data-path block, in that block's order from west to east. The
pins are placed as listed below.

.. table:: Pin placement

   ==========================  =====  =====  ====  ==================================================
   group                       edge   layer  pins  position
   ==========================  =====  =====  ====  ==================================================
   request and configuration   south  M5     60    1st from west, over the request ingress
   tags                        south  M5     28    2nd, over the tag output registers
   DFI command                 south  M5     16    3rd, under the command build and checker
   data-path handshake         south  M5     10    4th, over the data-path port
   faults                      east   M4     5     middle of the east edge
   resets, scan, test mode     north  M5     20    north edge
   clk_core                    north  M7     1     centre of the north edge
   clk_safe                    north  M7     1     near the east end of the north edge
   ==========================  =====  =====  ====  ==================================================

Each south group is centred over the logic that it serves, with a pin-free gap
between the tag and DFI groups for the tag SRAMs. At one pin every four M5
tracks (0.192 um), the 114 south pins take 22 um of the 218 um edge, so the
south edge is limited by the logic strip behind it, not by its pins.

12.2 Macros
-----------

The six SRAMs are placed as follows. The macro has its pins on M4 along its
west side, and obstructs M1 to M4.

.. table:: Macro placement

   ===================  =====  ================================================  =======================
   macros               count  place                                             pins face
   ===================  =====  ================================================  =======================
   read-queue payload   2      west core edge, south end of the column           east, mirrored (MY)
   write-queue payload  2      west core edge, above the read-queue pair         east, mirrored (MY)
   tag FIFOs            2      flush with the south core edge, in the gap        west, to the tag
                               between the tag and DFI pin groups                registers (R0)
   ===================  =====  ================================================  =======================

The payload column is 67.2 um tall in the 109 um core height, which leaves
about 42 um for halos and channels. The placement of r03 follows this table.

12.3 Unit placement
-------------------

The units are placed from the data flow as listed below. These positions are a
first cut, followed by the placement of r03, and are to be corrected from the
congestion map and the
worst paths.

.. table:: Unit placement

   ===========================================  ================================================
   region                                       units
   ===========================================  ================================================
   above the request pins                       ``dmc_req_port``
   east of the payload column, south half       read ``dmc_queue``
   east of the payload column, north half       write ``dmc_queue``
   east of the queues                           ``dmc_picker``
   north band over the picker                   ``dmc_bank_state``, scheduler timing set
   directly above the DFI pins                  ``dmc_cmd_build``, checker decision, DFI
                                                output flip-flops
   east of the DFI logic                        checker shadow state and timing set
   by the tag SRAMs, west side                  tag output registers
   above the data-path pins                     ``dmc_dp_port``
   east edge, by the fault pins                 ``dmc_fault`` clk_safe stage
   ===========================================  ================================================

12.4 Power grid and IR drop
---------------------------

The power grid uses the straps below. Each line is a VDD and VSS pair.

.. table:: Power grid

   ======  ==============  ===========  ==========  ====================================
   layer   width (um)      pitch (um)   direction   use
   ======  ==============  ===========  ==========  ====================================
   M1, M2  0.018           0.54         horizontal  rails along the standard-cell rows
   M5      0.120           5.4          vertical    core straps
   M5      0.120           1.2          vertical    straps over each SRAM
   M6      0.288           2.7          horizontal  straps
   M7      0.544           5.4          vertical    straps
   M8      2.000           5.0          horizontal  mesh, no signals
   M9      1.600           5.0          vertical    mesh and feed, no signals
   ======  ==============  ===========  ==========  ====================================

The static drop is judged from feed points on the M9 straps at a 50 um pitch,
which stand for the SoC's bumps. The limit is 2.5% of the supply on each
rail. In run r10 the grid had M8 and M9 at 21.6 and 25 um and M6 and M7 at
5.4 and 10.8 um, and the drop was 5.93% on VDD and 7.15% on VSS, at the
SRAMs. On VSS 35 of the 50 mV accrued laterally in M9 and M8 between a feed
point and the west SRAMs, and on VDD the read tag SRAM had no M7 strap and a
single M5 strap over its pins. The dense M8 and M9 mesh, the M6 and M7
straps at half their pitch and the SRAMs' own M5 straps at 1.2 um (five vias
on each M4 pin bar) address both. M7 is kept at 5.4 um, twice the pitch of
M6, because the clock trunks run vertically on it. Rebuilt on r10's
database, this grid gave 1.65% on VDD and 2.09% on VSS with r10's currents.

The rails reach the core M5 straps through via stacks with an M3 pad
0.090 um wide, whose ends are under 36 nm long. The kit holds a gap beside
such an edge to 25 nm (M3.S.2), where the router keeps 18 nm. The core M5
straps therefore stand at an offset of 0.309 um in each 5.4 um pitch, which
puts the pads 12 nm (VSS) and 24 nm (VDD) east of an M3 track, and the
nearest track that the router may use beside a pad 30 nm from it.

The macro supply pins are horizontal M4 bars 5.9 um long. The power comes
from the workload run of the testbench. Each SRAM is counted at 0.6 mW on
top of what its view gives (about 4.4 mW), so the SRAMs draw about 5 mW each.
The figures are estimates, because the macro has a typical view only.

13 Clock structure
==================

clk_core enters on M7 at the centre of the north edge, with its root buffer
directly below the pin. A trunk on M7 runs from the root to the centre of the
core (54.5 um), and an H-tree on M6 and M7 spreads from there to the last buffer
level, below which the tree builder makes the leaves. With four levels on the
core of r02 the tree ends in sixteen taps, each serving a region of 54.5 by
27.3 um and about 510 flip-flops.

.. table:: H-tree on the core of r02

   =======  =====  ========  ====  ==========
   level    layer  branch    taps  wire
   =======  =====  ========  ====  ==========
   trunk    M7     54.5 um   1     54.5 um
   1        M6     54.5 um   2     109 um
   2        M7     27.3 um   4     109 um
   3        M6     27.3 um   8     218 um
   4        M7     13.6 um   16    218 um
   total                           709 um
   =======  =====  ========  ====  ==========

The level count is confirmed at clock tree synthesis. Clock gates sit at the
taps or are listed to the tree builder (section 10.1).

clk_safe enters on M7 near the east end of the north edge, with its root buffer
below the pin, and has a separate trunk on M6 and M7 to the fault logic at the
middle of the east edge.

Only the pin stubs and vias of trunk buffers may touch layers below M6. A
shape below M6 counts as pin access when it lies inside the window of one
of its net's pins: the pin's box grown by 0.6 um on each side. The figure
comes from the trunk cells' pins and the via stack to M6. The pins of
BUFx24, BUFx12f and ICGx4 are M1 shapes inside the cell row (0.27 um high),
so a trunk reaches M6 through V1 to V5 from a point on the pin. Each layer
of the stack may run one track pitch of the layer above to reach that
layer's track and must meet its minimum area: M2 0.036 + 0.037 um, M3
0.048 + 0.037, M4 0.048 + 0.083 and M5 0.064 + 0.083 um (pitches and
minimum areas of the technology LEF over the layers' widths), 0.44 um in
all, and the M6 track that it lands on may be one further pitch away where
a strap or a neighbour's stack takes the nearest (0.064 um), with the
enclosure of the last via: 0.5 to 0.6 um, taken as 0.6 um. The clock trunk
wire-length report (``make trunk-report``) gives the trunk wire of each
clock by layer on the routed database, and the wire below M6 inside and
outside the windows, and fails where any segment or via below M6 of a trunk
net lies outside its windows, however short. The trunk repair reads the
same figure (``TRUNK_WINDOW_UM`` in the Makefile). Up to release 1.1 the
report judged segments over 2.0 um (1 um when it was written, 2.0 um since
ef2827f); by windows, 112 of 242 trunk nets of r16 and 109 of r17 fail,
with 121.2 and 109.6 um of wire outside the windows, mostly short M5 jogs
with their V4 and V5 vias between M6 runs, up to 7.9 um from the nearest
pin (DR-14).

The flow builds this structure as follows. The tree builder makes the H-tree
and the leaves, with clusters of at most 16 flip-flops within 30 um and a
buffer every 30 um of the H-tree. A trunk net is one that reaches no register
or SRAM clock pin, and the global router holds every trunk net to M6 and M7
(its clock layer range), with no double-spaced rule, which overflowed M6 and
M7 between the power straps. After the tree, a BUFx24 is placed directly
below each clock pin and the long root trunks get repeaters. The RTL's
ICGx1 clock gates are sized to ICGx4 before the tree.

After global routing, the trunk guides below M6 outside the pin gcells are
raised to M6 or M7, and M6 and M7 guides in gcells that the strap pairs block
are moved to gcells with tracks (the guide step). The detailed router still
takes a lower layer where it costs the same wire without the via stacks.
After the detailed route, every trunk net with a shape below M6 outside its
windows is routed again in a scratch design in which every other net is
held as special wiring and M2 to M5 are closed outside the windows, and its
new wire is put into the routed database (the trunk repair). Two windows
that meet are parted first: each is cut back to its own side of the middle
of the gap between the two pins' boxes, along the axis on which they lie
further apart, 0.01 um short of it (pins less than 0.3 um apart are not
parted), so that no open stretch of M2 to M5 joins two windows. The scratch
route stops at 20 iterations; a net that its remaining violations name
keeps its routed wire. The nets that the scratch route leaves with a shape
below M6 outside their windows are routed again in groups whose windows do
not meet (first fit in the order of the list; windows that touch meet),
each group in a session of its own with M2 to M5 open only in the group's
windows and the other listed nets held with the wires chosen so far; a net
takes its new wire where it has fewer shapes outside its windows and no
violation names it, and a violation that names no net of the group leaves
the group's nets as they were. Special wiring does not carry every spacing rule of
a routed wire, so after the splice the detailed router's rule check runs
over the die in four strips, and every net that one of its markers names
beside a net that the repair changed is routed again round the held trunk
wires: a signal net always, and of the trunk nets in a marker between trunk
nets, those that were not spliced (or all but one). A marker that names
alone a net that a mend has already routed again with no violation is acted
on once, whatever its rule. No old wire is put
back, since the scratch route may have laid new wires where it ran. The
check runs again after each such mend, up to four passes; where the fourth
still marks a changed net, the routed database stands without the repair.
A trunk net that keeps its routed wire, or that is routed again in the
routed database, is judged by the trunk report as any other and listed.

Extraction raises the transition of the leaves behind the queue entries'
clock gates by up to 40% over the placement estimate (r10: 36 ps estimated,
48 ps extracted at SS). Every leaf whose worst register clock pin is over
30 ps at SS after the tree is therefore split in two, the second half driven
by a copy of the leaf buffer on the same input net, so that the branch keeps
its depth.

The tree builder leaves the upper nets wide: in r16 the root net of each
timing-table clock gate's tree and the last H-tree level of
``clk_core_regs`` were each driven by one BUFx24 with 14 to 18 BUFx24 loads
over 40 to 56 um, and 189 clock-net pins read over 45 ps at SS after
extraction (worst 56.4 ps) and 20 at FF (DR-11). Their driver's own output
already read 41 to 46 ps at SS, so the remedy is fewer loads and less wire a
driver. Every net of the tree driven by a buffer is therefore held to 36 ps
at the tree stage, on placement parasitics at SS and FF: a smaller buffer
becomes a BUFx24, and a BUFx24's net is split in two like a leaf (down to
one load a half). Below a clock gate or a port the copy stands beside the
buffer, because an ICGx4 reads over 50 ps at SS where it drives two buffers
50 um apart. A net that can be neither sized nor split, one BUFx24 driving
one load over a long wire, has its driver moved halfway towards its loads'
centre where a buffer drives the driver's input, so that the branch keeps
its depth and the net above, now longer, is held by the same passes; where
a clock gate or a port drives the input, the net gets a BUFx24 repeater
halfway along it. The step runs before the SRAM taps (section 13.1) and once
more after them, since a tap adds loads to a net of the tree.

The aims at each stage come from r16's own clock nets, read with ``make
report-clock`` at the tree (placement parasitics), after global routing
(global-route parasitics) and on the final database (extracted):

.. table:: Extracted transition at a clock net's worst load over its estimate (r16)

   ==================================  ======  ======  ======  =======  ======
   nets                                corner  median  lowest  highest  count
   ==================================  ======  ======  ======  =======  ======
   upper nets over placement estimate  SS      1.00    0.82    1.17     201
   upper nets over global-route est.   SS      0.98    0.82    1.51     201
   leaves over placement estimate      SS      1.04    0.87    1.49     690
   leaves over global-route estimate   SS      0.96    0.81    1.52     690
   upper nets over placement estimate  FF      0.98    0.78    1.23     139
   leaves over placement estimate      FF      1.19    0.83    1.73     154
   ==================================  ======  ======  ======  =======  ======

Nets whose worst load read under 15 ps at the tree are left out. The upper
nets run on M6 and M7, whose resistance is lower than the M5 figure of the
placement estimate, and come out at most 1.23 times the estimate: 36 ps at
the tree keeps them under 45 ps (36 x 1.23 = 44.3 ps). The leaves, on M2 to
M5, come out up to 1.49 times the estimate at SS: 30 ps at the tree keeps
them under 45 ps (44.7 ps). The global-route estimate spreads further from
extraction than the placement estimate does: of r16's nets over 30 ps at
global route, upper nets came out up to 1.33 times higher at SS and leaves
up to 1.16 times. The aim is therefore set at the tree, and at global route
``make report-clock`` at SS and FF is a check against 45 ps, with the nets
over 45 / 1.33 = 33.8 ps (upper) and 45 / 1.16 = 38.8 ps (leaves) named as
the ones to watch. On the final database ``make report-clock
CLOCK_CHECK=1`` judges 45 ps at SS and FF, and the sign-off command's clocks
check judges 45 ps at typical.

13.1 SRAM clock arrival
-----------------------

The SRAM clock pins are held off the tree builder, which would give them a
tree of their own. Each SRAM's rclk and wclk are then driven by a BUFx12f at
the pin, and both by a copy of a register tree buffer near the SRAM. The tap
is the nearest leaf buffer or one of the two buffers above it, each 25 to
45 ps earlier, and it is set by the SRAM's own paths. The flow builds and
times each tap, and keeps the one with the most hold slack at the SRAM
inputs among those at which setup is met at the inputs and from the read
data. Repair adds delay to the short paths for the hold that remains.

The read data paths keep at least 148 ps of setup at SS and do not decide
the tap. The queue SRAMs are set by setup at the read address, which comes
through the picker. In the trial on r10's placement they stayed at the leaf
level, about 75 ps after the median of their address registers at SS. In run
r11 the read-queue SRAMs met setup one level above the leaf (400 and 407 ps
at SS, setup +4.2 and +13.5 ps, hold -23.8 and -31.8 ps before repair) and
took that tap, and the write-queue SRAMs stayed at the leaf. The tag SRAMs have more than 500 ps
of setup at every input and are clocked two levels above the leaf, about
30 ps before their pointer registers. Hold at the SRAM inputs cannot be met
by the clock alone, because the view asks 50 ps of hold at every corner and a
pointer register drives each address pin almost directly. The planned
arrivals are listed below, from the tree stage on r10's placement after
repair, with placement parasitics. They are estimates, since the SRAM views
are typical-only.

.. table:: SRAM clock arrival (tree stage on r10's placement, ps)

   ==========================  ======  ===========  ==============  ========  ===========  ===========  ============
   SRAM                        tap     clock at SS  address regs    clock FF  setup at     hold at      read data
                                                    at SS (median)            inputs, SS   inputs, FF   setup, SS
   ==========================  ======  ===========  ==============  ========  ===========  ===========  ============
   u_read_queue.g_sram[0]      leaf    420.1        345.0           271.0     +26.1        +12.7        +148.0
   u_read_queue.g_sram[1]      leaf    424.8        345.0           274.9     +33.1        +10.2        +189.9
   u_write_queue.g_sram[0]     leaf    388.5        340.7           250.7     +27.2        +14.8        +161.5
   u_write_queue.g_sram[1]     leaf    390.7        340.7           252.7     +31.8        +10.3        +190.5
   u_read_tags.u_store         2 up    307.3        337.5           196.4     +553.8       +10.5        +623.0
   u_write_tags.u_store        2 up    302.7        341.1           192.6     +531.5       +12.1        +614.3
   ==========================  ======  ===========  ==============  ========  ===========  ===========  ============

14 Scan
=======

The block has full scan. SDFH scan flip-flops are swapped in by an odb script
and stitched by location into eight chains, from ``scan_in[i]`` to
``scan_out[i]``. Chains 0 to 6 hold the clk_core flip-flops and chain 7 the
clk_safe ones, so no chain mixes clock domains. With the 8,233 flip-flops of
r03 the clk_core chains hold about 1,170 flip-flops each, and one load takes
about 11.7 us at the 100 MHz shift clock. Chain 7 holds the twenty or so flip-flops of the fault
output stage.

``make scan-sim`` writes the netlist of a placed or final database, traces
each chain in the database from ``scan_out[i]`` back to ``scan_in[i]``, and
shifts a pseudo-random pattern through all eight chains under Icarus Verilog
with the platform's cell models, with ``test_mode`` and ``scan_en`` at 1.
A chain passes when the pattern appears at its output after exactly its
traced length, with the polarity that its inverting stages give. On the
routed netlist of run r07 the chains held 1,238 or 1,239 flip-flops each and
22 in chain 7, and all passed. The simulation checks
function only, since Icarus ignores the models' timing.

Clock gates are inserted in synthesis on the ICG cell, with the test enable on
``scan_en``. The first two stages of each reset synchronizer, four flip-flops
in all, have an asynchronous set, have no scan equivalent in the kit and stay
off the chains. The two plain stages of each synchronizer are ordinary scan
flip-flops of their domain. The flow's default don't-use list for the kit names the SDF and ICG
cells, so the block's flow settings remove those two entries.

15 Verification
===============

15.1 Testbench
--------------

The RTL is checked against a Python reference model and by a self-checking
testbench written from the specification. The testbench has an LPDDR5 protocol
monitor and a memory model that checks read data against the writes. Its
twelve runs are listed below.

.. table:: Testbench runs

   =========================  ===============================================================
   run                        checks
   =========================  ===============================================================
   +test=workload             sustained row-hit read stream, then mixed traffic, prints
                              read_column_interval_cycles and gives the activity for power
   +test=idle_read            idle-bank reads, prints idle_read_activate_cycles
   +test=random +seed=1       two-rank random traffic of mixed lengths, then each direction
                              held at its credit limit of 32 outstanding bursts
   +test=random +seed=2       the same with another seed
   +test=ordering             same-block order, false waits, write then read back, a burst
                              allocated in the cycle of the pick that it waits on, writes
                              behind reads of their blocks that have no read credit, the
                              auto-precharge rule for lone bursts, for write pairs in
                              adjacent queue entries, for row-hit reads on every bank and
                              for a row-hit read or write just after a PREpb to another bank,
                              and behind a row-hit read stream to the other rank a starved
                              write, a starved read, a read that waits on a write and drains
                              by a set and by the reset watermarks
   +test=refresh              a core reset while a busy rank owes seven refreshes,
                              postponement from no debt and the longest gap between REFab,
                              no command of a starved entry to a rank that owes eight
                              refreshes
   +test=config               timing-set writes and switches under traffic, PREpb spacing
                              for tPPD of 1, 2 and 3, auto-precharge withheld after a PREpb
                              at tPPD 14, T13 and T15 spacing with WL above RL + tRTRS,
                              each queue filled to its depth by four-burst requests
   +test=reset_core           core resets in mid-traffic, access in the first ready cycle
                              after, start-up by the reset set after a switch and a core
                              reset alone, a tRFCab of 317 running through a core reset,
                              in both copies and in the checker alone
   +test=reset_safe           safe resets in mid-traffic and during a standing fault, both
                              resets over set core flags, released in either order
   +test=faults               each error injection and its fault output, a residue error of
                              a few cycles, a checker set stricter than the scheduler's
   +test=reset_timing         core and safe resets that fall and rise inside a clock cycle
                              during a write stream, outputs checked at each edge
   +test=quiesce              the checker's own ACT-2 to either rank after a block between
                              ACT-1 and ACT-2, req_ready, commands, running distances and
                              the marker cycle around five timing-set switches under
                              traffic
   =========================  ===============================================================

All twelve runs pass at commit 4690ccc, in 39.1 s of simulation together
(sign-off bench, coverage and mutants in that run: 100% of lines, 99.7% of
branches, 30 of 30 and 20 of 20 mutants).
``make depth48`` builds copies of the RTL and the testbench with a queue
depth of 48 and runs ``+test=config`` and ``+test=ordering`` on them, so the
fill and the drains are also shown at that depth (reset watermarks 24 and 6).
``+test=ordering`` judges a row-hit RD16 one to three cycles and a row-hit
WR16 one and two cycles after a PREpb to another bank of its rank, on each
rank. One cycle after the PREpb both carry AP at the reset values, because
their auto-precharge takes effect 7 (RD16) or 40 (WR16) cycles after the
PREpb against a tPPD of 2 (section 3.4). ``+test=config`` repeats both cases
on rank 0 in a set with tRTP 12, tWR 1 and tPPD 14. There the auto-precharge
of either command takes effect 13 cycles after a PREpb one cycle before it,
so AP is withheld, and 14 cycles after a PREpb two cycles before it, so AP
is carried. Each sweep fails unless a clean sample puts the column command
exactly one cycle after the PREpb. A run that does not reach
the state that it checks steers its traffic towards it and fails if it still
does not get there.
The reset pins are never changed at a falling edge of their clock, because
the testbench samples there and Verilator can lose a sample at which a test
process wakes from a delay. The testbench reports any gap in its samples.

Every run checks that no column command carries AP while a burst accepted at
least six cycles before it hits its row. A burst counts for the auto-precharge
from the pick three cycles after its acceptance, and the command of that pick
is on the DFI three cycles later.

In the same-cycle test the older burst hits an open row of an idle block, so
its column command is picked in cycle 3 after its acceptance, while a request
is allocated in cycle 1 after its own. The newer request follows one to five
cycles behind, so exactly one sample of each case allocates it in the cycle of
the older pick. The cases are a read after a write, a write after a write and
a write after a read, each with the first or the second burst of the newer
request on the block.

The performance figures of the Mullein-DMC interface, section 4.5, are
measured as follows. The stream mean is taken from the fifth RD16 on, in one
rank, because the first four RD16 commands wait for the activates of the four
bank groups and a change of rank adds tRTRS. The idle-read figure leaves out
reads that arrive during a refresh.

.. table:: Measured figures

   ===============================  ======  ========  ===================
   figure                           limit   measured  run
   ===============================  ======  ========  ===================
   read_column_interval_cycles      2.0     2.000     +test=workload
   idle_read_activate_cycles        8       6         +test=idle_read
   ===============================  ======  ========  ===================

A refresh of rank 1 falls due during the stream while rank 1 has no queued
work. Its REFab takes a slot between two RD16 commands (section 5.3), so the
mean stays at 2.000, as in the reference model. With the stage L lookup and a
refresh sent ahead of the queues, that REFab took one RD16 slot and the mean
was 2.001.

The sign-off mutant check runs the testbench against mutants of the RTL and
needs every run to pass on the unmutated RTL. At commit cba10cb the testbench
caught 30 of 30 mutants in the draw over all modules (bar 26) and 20 of 20 in
the draw over control logic (bar 14), where one more control mutant was
proved equivalent (``signoff run --only mutants``, 1,462 s at one job).
Coverage over the twelve runs was 100% of lines and 99.7% of branches at
commit b30436a. The branch left is the checker's own ACT-2 after a block in
the ACT-2 slot itself, which the duplicate activate injection cannot produce.

Mutant 0, which sets bit 2 of the dependency index of write-queue entry 8,
is caught by ``+test=ordering``. That case holds 32 read bursts outstanding,
so that only writes can leave, and then places reads and writes of nine
blocks in entries 0 to 8 of both queues. The write in entry 8 waits on read
entry 12 instead of 8, which is never picked, so it is never issued and the
run fails on its drain time-out. The case also fails if any write leaves
before the data path answers, which no mutant of the draw has produced.

Mutants 19 and 20 of the write queue's hit logic are caught by two phases at
the end of ``+test=ordering``. Mutant 19 drops the multiple-hit flag of write
entries 16 to 23 in bank 0 of rank 0, so a write whose only other row hit
lies in that subtree carries AP. The phase holds the write credits, fills
entries 0 to 15 with writes of rank 1, and places two writes to one row of
bank 0 in entries 16 and 17. The older one must leave without AP. Mutant 20
sets the row-hit flag of write entry 13 in the stage L cycle of a second
burst. The phase holds a read of rank 0, BG 1, BA 2 as the only hit on its
open row, places the second burst of a write in entry 13, and times the
read's pick into exactly that cycle. The RD16 must carry AP. Both cases are
directed at one entry position and one bank. The other nodes of the
multiple-hit tree and the stage L flags of the other entries have no
directed case.

A scan shift simulation through every chain and a four-state simulation of
a cold start are run by ``make scan-sim`` and ``make fourstate`` (section 14).
Icarus Verilog 13 does not read the RTL as written (an unpacked array
parameter in the package and named assignment patterns), so the four-state
simulation runs on the plain Verilog that Yosys writes after elaborating it.
The four-state simulation models the shortest legal power-up. Both resets
fall before either clock runs, the first clk_safe edge comes 3.41 ns after
the first clk_core edge, ``rst_core_n`` is released after the fourth
clk_core edge and ``rst_safe_n`` after the seventh clk_safe edge, so the
core reset ends long before the safe reset. The hold of the tRFCab counters
and the clear of the fault flags under ``safe_in_reset`` (sections 2.3 and
8) are what resolve the counters and flags, and so ``dfi_cs`` and the
fault outputs. The simulation also requires PREab, CAS and
REFab to each rank before any other command.

15.2 Protocol models
--------------------

Two Murphi models are run by ``make model`` outside CI. They are run at the
smallest size at which requests meet on one block, one bank and one rank. What
each model holds, checks and leaves out is listed below.

.. list-table:: Protocol models
   :header-rows: 1
   :widths: 14 30 30 26

   * - model
     - scope
     - checks
     - left out
   * - request and bank
     - One rank of two banks with two rows, queues of two entries per
       direction, a limit of two owed refreshes. Timing is replaced by holds
       chosen freely in each slot. 406,568 states in 45 s.
     - Bank state of each command, read data, write order of one block, no
       activate at the refresh limit, REFab within 4 slots of the limit, an
       urgent queue head served within 16 slots
     - Second rank, multi-burst requests, tag FIFOs and credits (replaced by
       holds), an allocation in the same cycle as the pick of the entry that
       it waits on
   * - pipeline
     - S2 picker with one-cycle-old eligibility and its masks, pick
       register, S3, command register and S4 checker, over two timing sets
       and two ranks, with the quiesce of a switch and a block injected in
       any slot. 416,082 states in 11 s.
     - No command of the scheduler is blocked, both copies time each command
       by the same set, nothing is picked into the ACT-2 slot, both copies
       agree on open banks once the pipeline is empty, no distance of the
       old set runs past the marker, each ACT-1 on the DFI has its ACT-2
       within tAAD, and after a block only the checker's own ACT-2 leaves
     - tFAW, the start-up sequence, CAS, the error injections of the pins,
       different sets in the two copies

Two writes and a read of one block do not fit queues of two entries, so that
case is checked by a longer run at a write depth of three, outside
``make model``. It explored 10,506,494 states in 1,917 s. In the pipeline
model both copies use the same rule code, so it checks their alignment in
time and set, and the reference model's trace checker judges the rules
themselves.

Both models follow the quiesce of section 6. Each counter of the pipeline
model keeps the longer of two distances, so a switch can never drop an old
distance there, and the model checks instead that every checker counter is
zero when the marker passes S4. ``make model`` also runs four variants of the
pipeline model, each with one rule undone, and each fails on the invariant
that guards it: a marker at the next free slot, a marker after the
three-cycle wait alone, no ACT-2 of the checker's own, and the scheduler's
ACT-2 passed after a block. The reference model's checker rejects a marker
before the end of an old-set distance, and its self-test runs ten switches
in mixed traffic. The reference model does not model the reset pins, so the
reset timing of section 2.3 is left to the testbench.

15.3 Model findings
-------------------

The models found the cases below, and each led to the decision listed with
it. The decisions are part of the sections named.

.. list-table:: Model findings and decisions
   :header-rows: 1
   :widths: 48 52

   * - finding
     - decision
   * - Three writes and a read to one block: a drain that issues the awaited
       write first breaks the write order.
     - The drain keeps the usual write order (sections 4.2 and 5.1).
   * - An urgent read and an urgent write hold each other back without end.
     - One starved entry at a time, with a mask of the other class
       (section 5.4).
   * - The worst wait is longer than 2,048 cycles at a queue depth of 24
       and of 32, so a bound of 2,048 cycles cannot hold.
     - The wait bound is 8,192 cycles (section 5.4).
   * - A marker between ACT-1 and ACT-2 splits an activate between two sets.
     - The activate counted as before the marker. Since the quiesce the
       marker waits until no ACT-2 is outstanding (section 6).
   * - A refresh at the limit can meet an outstanding ACT-2.
     - The urgent refresh waits for the ACT-2 (section 5.3).
   * - Counters of the scheduler and of the checker start at different
       points of the pipeline. PREab and REFab touch every bank of their rank.
     - The scheduler loads the distance less two and the checker the full
       distance. PREab and REFab mask every bank of their rank (sections 3.3
       and 3.4).
   * - T9 must cover PREab as well as PREpb.
     - All precharges of a rank are tPPD apart (section 5.2).
   * - Under T4 the auto-precharge of a read to an idle bank takes effect late.
     - The implied precharge is judged against tRAS (sections 5.2 and 7).
   * - The performance figures need exact definitions.
     - Stream mean from the fifth RD16 in one rank, idle-read figure without
       reads that arrive during a refresh (section 15.1).
   * - The refresh bound holds. The forced REFab leaves 53 cycles after the
       eighth refresh fell due, against 128 cycles of slack.
     - No change.
   * - With both copies on one set, the scheduler's idle flag and the
       three-cycle wait alone end every distance by the marker. The checker's
       flag delays the marker by four cycles.
     - No change. The copies are written separately and can hold different
       sets, so the checker's own flag is kept (section 6).
   * - An allocation in the same cycle as the pick of the entry that it
       depends on is not reached, because each model step is atomic.
     - Left to a directed test in ``+test=ordering`` (sections 4.2 and
       15.1).

15.4 Known weaknesses
---------------------

The following limits of the design are known and accepted.

- The checker does not judge the refresh interval, so a missed refresh raises
  no fault.
- A timing-set switch stops all commands, refreshes included, for up to
  tRFCab plus eight cycles after the apply is accepted. An urgent refresh can therefore miss the bound of
  the Mullein-DMC interface, section 4.4, by that time, which the bound
  excludes. A switch also adds its quiesce to the wait bound of section 5.4.
- The refresh of an idle rank takes only free slots, so a stream to the other
  rank that fills every slot holds it back until eight are owed (section
  5.3). No testbench run drives such a stream, and the bound of the
  Mullein-DMC interface, section 4.4, rests there on the urgent refresh alone.
- The checker's own ACT-2 opens row 0 of its bank, not the requested row.
  Nothing is sent to that bank before the next core reset closes it.
- An apply whose marker is blocked by the checker keeps ``req_ready`` low
  until a core reset, as the blocking state does once the queues fill.
- The staged timing sets have no parity check of their own (section 6).
- The watermarks are not checked for a high value above the low one.
- A stream of single-burst requests fills at most QUEUE_DEPTH - 6 entries of
  a queue, because ``req_ready`` keeps room for two packets of four bursts
  (section 4.6). Four-burst requests fill every entry.
- The picker's copy of each entry's bank is not covered by the scoreboard
  parity (section 4.1). A flip in it is caught only as an illegal command by
  the checker.
- Routed setup rests on threshold swaps made after the post-route repair's
  whole reroute, which moved the worst setup slack by 10.9 to 39.2 ps in r11
  to r13 (section 10.4). In r13 and in release run r14 the reroute left
  -30.6 ps on 19 endpoints, and 106 swaps to SLVT met it with +5.3 ps. A reroute that drifts further
  than the swaps can recover would leave a miss.
- Each SRAM clock pin takes 25 fF and the SRAM's inputs need 50 ps of hold at
  every corner, which the clock tap alone cannot give (section 13.1). The
  queue SRAMs are clocked at or one level above the leaf, so their address
  paths rely on hold buffers from repair.
- In release run r14, 15 of 242 clock trunk nets have wire below M6 beyond
  pin stubs of 2.0 um, and in release run r16 (release 1.1, with the guide
  step) 3 (r11: 14; section 13, Mullein-DMC design review, DR-14). Judged by
  pin windows, r16 fails on 112 of 242 and run r18, whose trunk repair
  routed every failing net, on 70 of 297; that repair's spliced wires broke
  18 routing rules in r18, so the flow at r18's commit does not pass
  sign-off.
- The tree step holds only nets driven by a buffer: a clock gate's output
  net, which drives its buffer and the copies beside it, is not held (39.1 ps
  extracted at SS in r18). The step splits without balancing: r18's port
  skew is 53.0 ps of the 62.5 ps limit (r16: 33.6 ps).
- The post-route repair has no slew repair after its route: in r18 eight
  pins stayed over 75 ps at SS where the last swaps found no stronger cell,
  and the route changed the wires of two trunk nets that reach only clock
  gates (``make eco-wires`` fails).
- Up to release 1.0 the post-route repair rerouted the whole block from its
  guides when it changed any cell (45 to 48 minutes on twelve threads in r11
  to r13, 83.6 in r14). From release 1.1 it reroutes only the nets that it
  changed (section 10.4); the router then stopped once in r15 and r16 on a
  pin without access point (DRT-1231) of a net that the repair did not
  touch, and the stage routed that net again too. A database on which four
  such attempts do not end clean would stop the stage.
- In scan_shift the release of the reset synchronizers' asynchronous set has
  no removal check, on the written reason of the scan_shift SDC. r11 read
  -35.9 ps there at SS before that exception, and r12's sign-off passed
  slack with it.
- The static drop is 1.65% on VDD and 2.09% on VSS in r11 against 2.5%, an
  estimate that rests on the SRAMs' typical-only power (section 12.4).
- The tests that catch mutants 19 and 20 are directed at one entry position
  and one bank each; the other nodes of the write queue's multiple-hit tree
  and the stage L flags of the other entries have no directed case (section
  15.1).
