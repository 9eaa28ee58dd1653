.. ============================================================================
.. r04_picker_loop.rst
.. Placement after the picker loop was restructured
.. ============================================================================

==========================================
r04 Placement with the restructured picker
==========================================

Commit bdd317d restructured the S2 picker loop after r03 (per-entry scoreboard
parity flags, the pick register's mask applied last in each entry, fixed
commands decided apart from the queue winner, the SRAM read enable from
registered inputs), and commit 2d190c3 added the checker's per-bank tPPD of a
pending auto-precharge. The flow and its settings are those of r03. The run
was made as ``make place VARIANT=r04`` at commit ddd0cea, with six threads.

.. code-block:: text

   105903  1.3E+04 cells
     8533 2.49E+03   DFFHQNx1_ASAP7_75t_L
   [INFO IFP-0102] Core area:                        25371.256 um^2
   [INFO GPL-0041] Total routing overflow: 30.9622
   [INFO GPL-0042] Number of overflowed tiles: 741 (0.92%)
   tns max -9645.9
   wns max -134.9
   worst slack min -8.7
   Setup violations 111, hold violations 30
   Slew violations 22, capacitance violations 0

.. table:: r03 against r04

   =====================================  ==========  ==========
   figure                                 r03         r04
   =====================================  ==========  ==========
   synthesized cells                          99,560     105,903
   flip-flops                                  8,229       8,533
   placed instances, taps included           122,076     124,853
   standard-cell area placed (um2)          14,786.5    15,253.3
   core area (um2)                            23,844      25,371
   setup WNS at SS (ps)                       -283.2      -134.9
   setup TNS at SS (ns)                        -56.6        -9.6
   failing setup endpoints                 not read         111
   routing overflow in placement (tiles)       1.35%       0.92%
   =====================================  ==========  ==========

The flip-flops grew by 304: 256 hold the tPPD of each bank's pending
auto-precharge in the checker and 48 the per-entry scoreboard error flags. The
SLVT share of the synthesized cells is 20.1%.

Diagnosis. The pick register, the refresh state and the SRAM read enable have
left the forty worst endpoints. What remains are the row-hit flags of the
queue entries (``u_read_queue.entry_hit``, ``u_write_queue.entry_hit``, down
to -134.9 ps) and the pick register's auto-precharge bit (``pick[2]``,
-128.5 ps). The worst path starts at the request register of S0
(``u_req_port.address[6]``), forms the bank and row of each burst of the new
request, looks up the open row of that bank in the bank state, compares the
18-bit rows and writes the new entry's hit flag, all in S1, with 600 ps spent
in buffers of the address fan-out.

Next fix. The open-row lookup of a new request moves one stage later: the
lookup result is registered and the new entry's hit and open flags are
written in the cycle after its allocation, with the registered broadcast
applied to it in that cycle as to any entry. This costs a cycle of
acceptance-to-ACT latency for an idle-bank read (5 to 6 cycles, limit 8). The
auto-precharge bit is to be formed per entry, so that the winner selects one
bit instead of a 32-way select by bank. Neither is made yet.

.. figure:: mullein_dmc_place_r04.png

   Placed design of r04.
