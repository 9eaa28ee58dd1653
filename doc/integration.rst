.. ============================================================================
.. integration.rst
.. What the SoC integrator needs to place the block
.. ============================================================================

===============================
Mullein-DMC integration notes
===============================

1 Place in the channel
======================

Mullein-DMC is the command scheduler and safety checker of one x16 LPDDR5-6400
channel. The SoC places eight copies of the hardened block ``mullein_dmc``, one
for each x16 channel. The copies are identical and have no parameter or
strap that tells them apart. The block connects to the units below.

The figures of these notes that name run r11 were measured there. Runs r12
to r16 follow r11 closely up to routing, with the same floorplan and pins,
126,234 placed instances and 2,877 hold buffers after the tree. The final
database of release run r14 (release 1.0), which gives SIGNOFF PASS, differs
from r11's mainly in the cells of the post-route repair and the routing
after it, and equals r13's in every figure of these notes. That of release
run r16 (release 1.1) differs from r14's in the trunk guides, the 340 cells
of its post-route repair and the 850 nets that it rerouted. The hand-off
figures of sections 5.2, 5.3 and 14 were read on run r28, which lays out
the RTL after release 1.2 (section 14).

.. table:: Connections

   ========================================  ==============  ==================
   unit                                      port groups     edge of the block
   ========================================  ==============  ==================
   channel front-end and data-path block     ``req_``        south
                                             ``tag_``
                                             ``dp_``
   PHY, through the DFI                      ``dfi_``        south
   SoC safety manager                        ``fault_``      east
                                             ``clk_safe``    north
                                             ``rst_safe_n``
   SoC clock and reset control               ``clk_core``    north
                                             ``rst_core_n``
   tester                                    ``scan_``       north
                                             ``test_mode``
   ========================================  ==============  ==================

The ports and their behaviour are specified in the Mullein-DMC interface. The
port budgets, sizes and floorplan are in the Mullein-DMC specification.

2 Pins
======

2.1 Edges and layers
--------------------

The wide interfaces sit on the south edge on M5, against the channel's
front-end and data-path block, in that block's order from west to east. The
pins of one group are eight M5 tracks (0.384 um) apart, and neighbouring
groups are at least 1.92 um apart. Each group is centred over the logic that
it serves, and a pin-free gap for the tag SRAMs separates the tag and DFI
groups. The edges and layers are listed below.

.. table:: Pin edges

   =====  ==============================================  =====  ====
   edge   pins                                            layer  pins
   =====  ==============================================  =====  ====
   south  ``req_``, ``tag_``, ``dfi_``, ``dp_``           M5     114
   north  ``clk_core``, ``clk_safe``                      M7     2
   north  ``rst_core_n``, ``rst_safe_n``, ``scan_en``,    M5     20
          ``test_mode``, ``scan_in``, ``scan_out``
   east   ``fault_``                                      M4     5
   =====  ==============================================  =====  ====

The west edge has no pin. ``clk_core`` enters at the centre of the north edge
and ``clk_safe`` 12 um from its east end. Each pin is one track of its layer
wide: the clock pins 0.032 by 0.320 um on M7, the M5 pins 0.024 by 0.240 um
and the M4 pins 0.240 by 0.024 um, so that the SoC's wire to a pin meets the
kit's width rules (an M7 shape 0.064 um wide breaks M7.W.3). The scan ports stand on the north
edge above the first and last flip-flop of their chain, so their positions
follow the chains of each run.

2.2 Pin order
-------------

The pin order (``mullein_dmc_pins.txt``) is written from the final database
and gives each pin's name, direction, edge, layer and centre in um from the
block's lower left corner. It lists the south edge from west to east, which is
the front-end block's order (request and configuration, tags, DFI command,
data-path handshake), then the north edge from west to east (clocks, resets,
test and scan), then the faults from north to south. The pin order of run
r11 was checked against its LEF abstract, pin by pin, by ``make handoff``.


The south groups of run r11 span the positions below (pin centres, um from the
west edge).

.. table:: South groups

   =====  ==========================  ====  ==============  ==============
   order  group                       pins  first pin (um)  last pin (um)
   =====  ==========================  ====  ==============  ==============
   1      request and configuration   60    33.852          56.508
   2      tags                        28    81.084          91.452
   3      DFI command                 16    171.756         177.516
   4      data-path handshake         10    179.820         183.276
   =====  ==========================  ====  ==============  ==============

3 Clocks
========

3.1 Sources
-----------

The block takes the two clocks below. They have no relation of frequency or
phase to each other, so the SoC need not balance one against the other.

.. table:: Clocks

   ============  ==========  ==========  ==============================================  =================
   port          func        scan shift  source                                          uncertainty
   ============  ==========  ==========  ==============================================  =================
   ``clk_core``  800 MHz     100 MHz     channel clock, one cycle per DRAM CK            35 ps setup,
                                                                                         8 ps hold
   ``clk_safe``  200 MHz     100 MHz     clock of the SoC safety manager                 150 ps setup,
                                                                                         8 ps hold
   ============  ==========  ==========  ==============================================  =================

In scan shift both ports are driven by the tester. The block's sign-off runs
use the uncertainty above, so the SoC's jitter at the pins must stay within
it. The DFI command interface runs at CK rate, so a PHY whose DFI side runs at
a lower frequency ratio needs a converter outside the block.

3.2 Insertion delay
-------------------

Each clock has its root buffer directly below its M7 pin and its own tree
inside the block. The insertion delay from the port to the flip-flops of run
r11 is given below at each corner, as its Liberty models give it
(``min_clock_tree_path`` to ``max_clock_tree_path``, ps). These figures are
estimates, because the SRAMs' views are typical-only.

.. table:: Insertion delay of run r11 (ps)

   ============  ===========  ===========  ===========
   clock         SS           TT           FF
   ============  ===========  ===========  ===========
   ``clk_core``  275 to 386   210 to 295   173 to 244
   ``clk_safe``  181 to 186   137 to 140   111 to 115
   ============  ===========  ===========  ===========


The front-end and data-path block drives and samples the south ports on
``clk_core``, and its flip-flops must be clocked at the block's insertion delay
for the port budgets of section 5 to hold (Mullein-DMC specification,
section 1.3).

4 Resets
========

4.1 Sequence
------------

Both resets are active low and may change at any time. Inside the block each
passes through a synchronizer and takes effect at the third edge of its clock
after the fall, and normal operation starts at the fifth edge after the
release (Mullein-DMC interface, section 7.1). Each reset must be held for at
least four cycles of its clock, with that clock running, because the
flip-flops behind it reset synchronously. This holds at power-up too.

At power-up both resets are asserted while the clocks start, and they may be
released in either order. The DRAM must be initialised, with its mode
registers, calibration and training done at the set point in use, before
``rst_core_n`` is released, because the block sends no mode-register or
calibration command. After the release ``req_ready`` rises within 6 cycles,
and the block sends PREab, CAS and REFab to each rank before any other
command. With the reset values of the timing set, the first PREab follows
the release of ``rst_core_n`` by about 516 cycles and the first activate by
about 760 cycles, whether both resets are released together or
``rst_core_n`` first. After a core reset alone the figures are about 222 and
470 cycles, or later where a refresh was running.

Cycles in core reset are not counted in the refresh bound of the Mullein-DMC
interface, section 4.4, and no REFab leaves during a core reset. The SoC keeps
a core reset short against tREFI (3.9 us), or treats the DRAM contents as
lost.

4.2 Reset of one domain alone
-----------------------------

Either reset may be applied alone, in mid-traffic. Its effect is given in the
Mullein-DMC interface, section 7, and is summarized below.

.. list-table:: One reset alone
   :header-rows: 1
   :widths: 16 52 32

   * - reset
     - clears
     - keeps
   * - ``rst_core_n``
     - Both queues and tag FIFOs (their requests are lost with no tag), both
       timing sets (back to the LPDDR5-6400 values at FSP 0), the watermarks
       (12 and 3), armed error injections, the checker's blocking state and
       the bank state. ``req_ready`` is low and done pulses are ignored.
     - Fault outputs. A clk_core fault flag stays set until the output stage
       has acknowledged it.
   * - ``rst_safe_n``
     - The fault outputs
     - All traffic. Faults still set in the clk_core domain reappear on the
       outputs within 6 clk_safe cycles after the release.

4.3 Reset paths at the pins
---------------------------

Each reset pin sets the first two stages of its synchronizer asynchronously,
and the release reaches the domain through all four stages. In func mode the
path from each reset pin is bounded to 1.25 ns with no hold check, so the SoC
drives the pin from a glitch-free source with no timing relation to either
clock. In test mode the synchronizers are bypassed and the reset pins reach
the synchronously reset flip-flops directly. The tester then drives each reset
like any other input of its domain, with the 4.0 ns budget of scan shift, and
holds it steady through a pattern load. The release of the synchronizers' own
set is not timed in scan shift, because those stages are on no chain and
their outputs are not sampled while shifting.

The order of the resets is summarized below.

.. table:: Reset order

   ====================  ==========================================================
   sequence              order
   ====================  ==========================================================
   power-up              both asserted while the clocks start, each held at least
                         four cycles of its clock with the clocks running,
                         released in either order once the DRAM is initialised
   fault clear           ``rst_core_n`` asserted and released, then ``rst_safe_n``
   entry into test mode  ``test_mode`` and ``scan_en`` to 1 before the first shift
                         clock, resets then driven by the tester
   ====================  ==========================================================

5 Port budgets and the SDC at the top
=====================================

5.1 Budgets
-----------

Each port group has the budget below, an external input or output delay with a
minimum of 0 ps. Each input is driven by a BUFx4_ASAP7_75t_L in the block's
SDC and each output carries 4 fF.

.. table:: Port budgets

   ===========================  ========  ========================  ========================
   group                        clock     inputs                    outputs
   ===========================  ========  ========================  ========================
   request and configuration    clk_core  500 ps                    625 ps (``req_ready``)
   tags                         clk_core  -                         560 ps
   DFI command                  clk_core  -                         625 ps
   data-path handshake          clk_core  500 ps                    625 ps
   faults                       clk_safe  -                         2.0 ns
   scan chains 0 to 6           clk_core  500 ps (4.0 ns in shift)  625 ps (4.0 ns in shift)
   scan chain 7                 clk_safe  500 ps (4.0 ns in shift)  625 ps (4.0 ns in shift)
   resets, in shift only        own       4.0 ns                    -
   ===========================  ========  ========================  ========================

In scan shift every other input and output has a budget of 4.0 ns. A budget
counts from the mean clock arrival at the block's flip-flops, not from the
clock port. The SDC takes that arrival from a reference flip-flop, the one
nearest the mean at every corner (``at_mean_arrival``). A front-end flip-flop
clocked at the block's insertion delay therefore has the whole budget for its
clock-to-output and wire. The output budgets hold for a load of 4 fF, so a
heavier load at the top is timed again there.

5.2 Timing the block at the top
-------------------------------

The block can be timed at the top in two ways.

- With the Liberty models. The arcs of each model include the insertion delay
  of section 3.2, so the top propagates its clocks to the block's clock ports
  and reads none of the block's SDCs. The models carry no derate, so the
  grade script is applied at the top (section 10).
- Flat, with the netlist and its SPEF (``read_spef -path`` for the instance).
  The top's SDC then constrains the ports, and the block's SDCs are not read.

Sign-off of the block alone reads the netlist, the SPEF and each mode's SDC
from the hand-off folder, which holds the SDCs under ``constraints/`` beside
the grade script. The project's own SDCs set the port budgets through the
sign-off tool's procedure ``at_mean_arrival``, which takes the clock arrival
at a reference flip-flop of the final netlist as the budget's zero. The
hand-off SDCs stand alone: ``make handoff`` reads the final netlist with its
SPEF at SS under the project's SDC, takes the flip-flop that the procedure
chose for each clock, and writes each mode's SDC with
``-clock CLOCK -reference_pin PIN`` in place of the call
(``flow/handoff/standalone_sdc.tcl``). Each SDC stops with the error
"budget reference of CLOCK not found" where its reference pin is not in
the netlist that it constrains. The hand-off SDCs therefore belong to the
netlist of the same hand-off, and a new netlist needs SDCs written from it.
The reference flip-flops of run r28 are listed below.

.. list-table:: Budget reference flip-flops of run r28 at SS
   :header-rows: 1
   :widths: 16 42 42

   * - clock
     - func
     - scan_shift
   * - ``clk_core``
     - ``u_checker.bank[9].precharge_to_act_residue[1]$_SDFFE_PP0P_/CLK``
     - ``u_checker.bank[5].open$_DFF_P_/CLK``
   * - ``clk_safe``
     - ``u_fault.sync_to_safe.first_stage[3]$_DFF_P_/CLK``
     - ``u_fault.sync_to_safe.first_stage[3]$_DFF_P_/CLK``


5.3 Limits of the Liberty models
--------------------------------

Each model was written at one corner in a session of its own, from the func
SDC without its driving cell, because the model counts an input's driving cell
into every arc. The SS model was compared with flat timing of the netlist and
SPEF under the same zero budgets. The results are listed below, and the model
must be used with the margins that they give.

.. table:: SS model against flat timing, run r28

   ==========================  ===========  ==============================================
   arc                         difference   use at the top
   ==========================  ===========  ==============================================
   input setup and hold        0.01 ps      as written
   clock to output, late       11.5 ps      as written (the model is late, so pessimistic)
   clock to output, early      31.7 ps      output hold judged flat, or with this margin
   reset pins                  305.0 ps     reset timing judged flat
   ==========================  ===========  ==============================================


The model's clock-to-output arcs carry the late arrival only, so the model
makes output hold look better than it is. The reset bound of the SDC ignores
clock latency, which a setup arc of the model cannot carry, so the model's
reset arcs are not the block's reset budget. Relative to the clock at the port,
the inputs need hold time of up to 187.1 ps at SS in run r28
(``req_addr[6]``), 154.5 ps at TT (``dp_wr_done``) and 140.7 ps at FF
(``req_wptr[3]``): the largest hold constraint of each model, read with
``flow/handoff/model_hold.py``.


6 Front-end and data-path block
===============================

Each queue of the block holds 24 bursts. Requests of four bursts can fill
every entry, and a stream of single-burst requests at most 18 of each queue
(Mullein-DMC interface, section 3.3). ``req_ready`` is registered, and the
front-end may send one packet in every cycle while it is high. The channel's
front-end and data-path block must meet the following obligations.

- Burst *k* of a write takes its data from write-buffer slot (``req_wptr`` +
  *k*) modulo 64, which must hold the data when ``dp_wr_valid`` shows that
  slot. The slot stays in use until the write tag of its burst has left.
- Each ``dp_rd_valid`` is answered by one ``dp_rd_done`` pulse and each
  ``dp_wr_valid`` by one ``dp_wr_done`` pulse, in order, at any later time.
  The block stops issuing column commands of a direction that has 32 bursts
  outstanding, so a missing answer stalls that direction.
- Tags leave in the order of the RD16 and WR16 commands, so read data and
  read tags are matched by order.
- The data-path block must see each core reset of this block. It then drops
  every outstanding burst and sends no done pulse for a command issued before
  the reset. Done pulses during a core reset are ignored, and a done pulse
  with nothing outstanding sets ``fault_handshake``.
- Requests accepted before a core reset takes effect, including those of the
  two edges after ``rst_core_n`` falls, are lost with no tag. The front-end
  releases their write-buffer slots and fails or repeats them.
- After an illegal command the block sends only deselects and returns no tags
  until a core reset, which the safety manager applies. Requests accepted
  after it are never answered, and ``req_ready`` falls once the queues have
  no room.

7 Safety manager
================

The SoC safety manager must meet the following obligations.

- The ``fault_*`` outputs are sticky levels driven by flip-flops on
  ``clk_safe``, with an output budget of 2.0 ns. Each is set within 5
  ``clk_safe`` cycles after the cycle that detects the fault.
- The block goes on working after a parity, residue, configuration or
  handshake fault. After ``fault_illegal`` it sends only deselects until a
  core reset.
- To clear a fault, ``rst_core_n`` is asserted once the output shows the
  fault and released, and ``rst_safe_n`` is then asserted and released. The
  output acknowledges the fault, so the core reset clears the clk_core flag,
  and the safe reset then clears the output. A safe reset alone clears the
  outputs only until the still-set clk_core flags reach them again. A core
  reset alone leaves the outputs set.
- The error injections of the Mullein-DMC interface, section 8.2, raise the
  parity, residue and illegal faults on request, so the manager can test each
  path from the pins. The injection packets enter through the request port.

8 Configuration
===============

8.1 Timing-set change
---------------------

The scheduler and the checker each hold a timing set, written by
separate packets (Mullein-DMC interface, section 5). Traffic may run during the
whole sequence.

1. Write each changed parameter of the set point into the scheduler copy
   (kind 2, operation 0) and into the checker copy (kind 3, operation 0). The
   order of the two copies is free. A value wider than its parameter is
   truncated, so each value must fit the widths of the Mullein-DMC
   interface, section 5.2.
2. Where the active set point changes, select it in both copies (kinds 2
   and 3, operation 1).
3. Send one apply packet (kind 2, operation 2). The block closes
   ``req_ready`` and stops sending commands until every running distance has
   ended, then the scheduler switches and sends a NOP marker to rank 0, and
   the checker switches when the marker passes it. ``req_ready`` returns in
   the cycle after the marker. The pause lasts up to tRFCab plus eight cycles,
   and refreshes wait for it.
4. Check that ``fault_config`` stays low. It is set when no packet of kind 3
   with operation 0 or 1 was accepted since the checker's last switch, and
   the checker then keeps its old set. A packet for FSP 3 also sets it.

The block's part of a set-point change is the switch of its two timing sets.
The change in the DRAM (mode-register writes, clock change) is made outside the
block, and the SoC orders the apply with it.

8.2 Watermarks and core reset
-----------------------------

The write-queue watermarks are set by one packet (kind 2, operation 4) and take
effect at once. The block does not check that the high watermark is above the
low one. A core reset returns both timing sets to the LPDDR5-6400 values
at FSP 0 and the watermarks to 12 and 3. A channel run with other values needs
them written and applied again after each core reset.

9 Supplies, power and IR drop
=============================

9.1 Supplies
------------

The block has one supply pair, VDD and VSS, at the kit's voltages (0.63 V at
SS, 0.70 V at TT and 0.77 V at FF). The power grid uses M1 and M2 rails, straps
on M5 to M7 and a mesh on M8 and M9 (Mullein-DMC specification, section
12.4). The supply pins are the M9 straps, 1.6 um wide, one pair every 5 um
across the block, with VDD 2 um east of VSS. The LEF gives each strap as a pin
shape.

.. table:: Supply pins of run r11

   ======  =====  ==========  ==============================
   net     layer  straps      first strap, lower left x (um)
   ======  =====  ==========  ==============================
   VDD     M9     45          5.36
   VSS     M9     46          3.36
   ======  =====  ==========  ==============================


9.2 Feed model and IR drop
--------------------------

The static drop limit of the block is 2.5% of the supply on each rail, judged
from feed points on its M9 straps at a 50 um pitch, which stand for the SoC's
bumps. This limit is the block's share only. The drop of the SoC grid from the
bumps to those points adds to it, so the SoC feeds the M9 straps from above at
that pitch or finer and budgets its own part. The drop of the final run is
given below, with the power of the testbench's workload at TT. The figures
are estimates, because the SRAMs' power comes from their typical-only view
and 0.6 mW each on top.

.. table:: Power and drop of run r11

   ===============================  ==========
   figure                           value
   ===============================  ==========
   workload power at TT             47.07 mW
   static drop, VDD                 1.65%
   static drop, VSS                 2.09% (14.6 mV)
   ===============================  ==========


10 Grade script
===============

The block's sign-off runs use the grade script (``constraints/grade.tcl``),
which each mode's SDC sources after its clocks. It sets an aging derate of 5%
on top of the 5% OCV (cell delays 1.10 late and 0.95 early, net delays 1.05
and 0.95), 1.15 and 0.90 on the SRAMs' arcs, which have a typical view only,
and transition limits of 75 ps on data and 45 ps on clock paths.

At the top the script is sourced in each mode's SDC after the clocks are
created, from the hand-off folder or a copy of it. Its values are in
picoseconds, so the first library that the top reads must be one of the
kit's cell libraries. The derates then also apply to the block's Liberty
models, whose arcs carry none. A model's arc holds net delay as well as cell
delay, so the 10% late cell derate is slightly pessimistic there. The
transition limits hold on the nets that the SoC drives into the block,
clocks included.


11 Scan
=======

The block has full scan in eight chains, from ``scan_in[i]`` to
``scan_out[i]``. Chains 0 to 6 hold the clk_core flip-flops and chain 7 the
clk_safe ones, so no chain mixes clock domains and no lockup latch is needed.
The chains of run r11, traced in its final netlist and shifted through by
``make scan-sim``, are listed below.

.. table:: Scan chains of run r11

   =====  ========  ======  ===============  ==========
   chain  clock     length  load at 100 MHz  output
   =====  ========  ======  ===============  ==========
   0      clk_core  1,273   12.73 us         inverted
   1      clk_core  1,274   12.74 us         true
   2      clk_core  1,273   12.73 us         inverted
   3      clk_core  1,273   12.73 us         inverted
   4      clk_core  1,273   12.73 us         inverted
   5      clk_core  1,274   12.74 us         true
   6      clk_core  1,273   12.73 us         inverted
   7      clk_safe  22      0.22 us          true
   =====  ========  ======  ===============  ==========

During shift, ``scan_en`` and ``test_mode`` are 1 and both clocks are driven at
100 MHz. ``scan_en`` is the test enable of every clock gate, so the gates pass
the clock during shift. ``test_mode`` bypasses both reset synchronizers, so the
reset pins reach the flip-flops directly (section 4.3). In operation both are
tied to 0. The first two stages of each reset synchronizer, four flip-flops
with an asynchronous set, are on no chain.

ASAP7's scan flip-flop has an inverted output only, so each flip-flop of a
chain inverts the data once, and a chain of odd length returns the pattern
inverted. The output column above gives the polarity of each chain. Only scan
shift is a signed-off mode, and capture has no SDC of its own.


12 Orientation, keep-outs and routing over the block
====================================================

The block is placed in R0, so that its south edge faces the front-end and
data-path block with the pin order of section 2.2. A mirrored copy (MY)
reverses that order and can be used only against a mirrored front-end. The
block's origin is placed on a multiple of 0.192 um in x and 0.048 um in y, so
that its M4, M5 and M7 pins meet the SoC's tracks (M4 and M5 at 0.048 um, M7 at
0.064 um) when those have the platform's offsets.

The LEF obstructs M1 to M9 over the block from 2.16 um east of its west edge
to its east edge, over its full height, so no SoC wire crosses the block on
any layer. The 2.16 um strip along the west edge holds no shape of the block
and is left open. SoC cells can be placed against the outline, because the block
keeps its own cells 2.16 um from its east and west edges and 1.08 um from its
north and south edges. The SoC's power mesh stops at the outline and feeds the
block's M9 straps from above (section 9.2).


13 Hand-off views
=================

``make handoff`` builds the views below from the final database into
``build/handoff``, and ``make handoff-views`` builds them from a final
database that already exists. Each view is read once by the tool that uses it,
and ``readback.txt`` records the result.

.. list-table:: Hand-off views
   :header-rows: 1
   :widths: 30 40 30

   * - file
     - content
     - read back by
   * - ``mullein_dmc.gds``
     - routed and filled layout with the cells merged
     - KLayout, against the LEF outline
   * - ``mullein_dmc.lef``
     - abstract with outline, pins, supplies and obstructions
     - OpenROAD, against the database and in a wrapper with the models
   * - ``mullein_dmc_ss.lib``, ``mullein_dmc_tt.lib``, ``mullein_dmc_ff.lib``
     - timing models of func mode at SS, TT and FF
     - OpenROAD in the wrapper, OpenSTA, SS against flat timing
   * - ``mullein_dmc.v``
     - final netlist with the scan chains
     - OpenROAD and OpenSTA
   * - ``mullein_dmc_pwr.v``
     - the same with supply pins and physical-only cells
     - OpenROAD
   * - ``mullein_dmc.spef``
     - parasitics of the routed layout
     - OpenSTA at SS
   * - ``constraints/func.sdc``, ``constraints/scan_shift.sdc``, ``constraints/grade.tcl``
     - constraints of each mode, with the budget reference flip-flops of the
       final netlist (section 5.2), and the grade script
     - OpenSTA at SS; a script checks that they source no file from outside
       the hand-off and call no sign-off procedure
   * - ``mullein_dmc_pins.txt``
     - pin order
     - script, against the LEF
   * - ``mullein_dmc_trunks.txt``
     - clock trunk wire by layer
     - read by no tool

The GDS holds no layout for the six SRAMs. The kit's register file has a LEF
and a Liberty view only, so the flow merges its instances as empty cells, and
the GDS is complete only once the SoC merges a layout for
``fakeregfile_32x46``. The platform has one set
of extraction rules, so the one SPEF serves SS, TT and FF. The timing models
and every figure that rests on the SRAMs are estimates, because the SRAMs'
Liberty view is typical-only.


14 Open items
=============

Release 1.2 is cut from commit 3aca9cf, whose run r22 (one ``make -k
signoff NUM_CORES=12`` from a fresh clone with an empty build folder) gives
SIGNOFF PASS on the final database and SIGNOFF PASS at the release bars
(run record r22). One of the project's own scripts fails in r22, the clock
trunk report by pin window (DR-14), so release 1.2 is not signed off. Its
figures are in run record r22; the figures of these notes that name r28 are
not those of release 1.2.

The RTL after release 1.2 changes the picker's hold of column commands, the
tRFCab counters across a core reset, with or without a safe reset inside
it, the clk_core copy of the safe reset and its clear of the fault flags,
and the ``req_ready`` threshold (Mullein-DMC interface, sections 3.3, 4.5,
7.1 and 7.2). Its run r28 (789f33a, one ``make -k signoff
NUM_CORES=12`` from a fresh clone with an empty build folder, in the
outline fixed at RTL freeze, 233.25 by 116.63 um) meets every limit that
the sign-off command judges, in the make's own sign-off run (SIGNOFF PASS,
run record r28), and every clock-net pin is
within the specification's 45 ps at SS (worst 40.6 ps) and FF (38.4 ps).
The die is 27,204 um2, setup is +10.21 ps at SS, hold +10.06 ps at FF, the
port skew of clk_core 18.6 ps at SS, static drop 2.10% and power 47.52 mW
on the workload (estimates), and its ten hand-off read-backs pass. The
hand-off views of sections 5.2 and 5.3 were read on r28. Release 1.3 is
not cut. The items below stand, which the SoC must allow for or have
closed.

.. table:: Open items after run r28

   =================================  ==========================  =============================================
   item                               figure                      limit
   =================================  ==========================  =============================================
   clock trunk wire below M6          r28: 26 of 293 nets by      below M6 only inside 0.6 um pin windows
                                      window, 58.0 um outside,    (DR-14)
                                      94.3% on M6 and M7
   setup at SS                        r28: +10.21 ps              0 ps
   removal at SS, scan_shift          excepted (section 4.3)      the exception's reason must hold at the top
   kit rules outside the drawn        deck run on two draws of    every rule of the kit; Mn.W.3 and the M2 and
   windows                            58 of 288 windows;          M3 gaps measured over the whole die
                                      ``make gds-rules`` 0        (``make gds-rules``)
   =================================  ==========================  =============================================

The limits of the views themselves are the following.

- The SRAMs have typical timing views only. Their timing at SS is an estimate
  with a 10% derate, and their power of 0.6 mW each is an estimate, so the IR
  drop figures rest on it.
- The GDS holds the SRAMs as empty cells (section 13).
- The Liberty models have no early clock-to-output, and their reset arcs are
  not the reset budget (section 5.3).
- The hand-off SDCs name reference flip-flops of the hand-off netlist and
  hold for that netlist only (section 5.2).
- The CA bit assignment of the DFI commands (Mullein-DMC interface, section
  4.1) is the block's own and has not been compared with the JEDEC LPDDR5
  command truth table. It must be checked against the PHY before connection.
- The block sends ACT, RD16, WR16 with or without auto-precharge, PREpb,
  PREab, REFab, CAS and NOP only. It sends no mode-register, calibration,
  power-down, self-refresh or per-bank refresh command.
- The checker judges the legality of each command, not the refresh interval.
- A timing-set switch can shorten a distance that an older command started
  under the old set, where a counter is reloaded with a smaller value.
