.. ============================================================================
.. r15_trunks_eco.rst
.. Trunk guides in a whole route, the trunk pass, and a post-route repair
.. that keeps the routed wires
.. ============================================================================

=====================================================================
r15 Trunk guides in a whole route, and a repair that keeps the wires
=====================================================================

Run r15 is the development run for release 1.1. It is not a release run:
its checkout changed between stages, as this record says stage by stage.
The RTL is the frozen RTL of b69a578. Figures that rest on the SRAM views
are estimates, since those views are typical-only. The machine of r15 is
faster than r14's (detailed routing 37.8 minutes on twelve threads against
80.5 in r14).

- Stages to the detailed route: ``make route NUM_CORES=12`` from a fresh
  clone of 60a0dc0 (a4c8f41 with the trunk guide step of run record r12
  trunks, attempts 2 and 3, in the global-route hook) with an empty build
  folder, 03:51 to 05:37 UTC.
- Post-route stages: ``make final NUM_CORES=3`` on that routed database,
  with the clone moved to 64966a9 (the post-route repair of section 4; the
  trunk pass in that commit's settings runs only in a detailed route, which
  ``make final`` did not run again), 05:37 to 07:06.
- Sign-off and the project's scripts: ``make -k signoff NUM_CORES=12`` on
  the same final database with the clone at aa10f83, which differs from
  64966a9 only in taking the trunk pass out of the detailed-route settings.

1 The guide step in a whole route
=================================

The guide step (``flow/trunk_guides.tcl``) raises trunk guides below M6 to
M6 or M7 and lays M6 and M7 guides only in gcells that the strap keep-outs
leave usable. On r15's global routes it made the same changes as on r11's
(run record r12 trunks, section 2):

.. code-block:: text

   [INFO FLW-0953] trunk guides: 33 runs below M6 raised (82.7 um), 64 M6 and M7 runs moved off the strap pairs, 242 trunk nets

The stages up to it repeat r14 (58 clock gates sized, global-route overflow
0, setup +30.0 ps and hold +10.0 ps on the global-route parasitics). The
detailed route ended with no violation in 37.8 minutes (20.8 GB). The trunk
report on the routed database, and on the final one after the post-route
repair, which kept every trunk wire (section 4):

.. table:: Trunk report, r14 against r15

   ============================  ==================  ==================
   figure                        r14 final           r15 routed and final
   ============================  ==================  ==================
   failing trunk nets            15 of 242           3 of 242
   trunk wire on M6 and M7       93.1% of 8,699 um   94.3% of 8,699.1 um
   trunk wire below M6           about 600 um        499.8 um
   ============================  ==================  ==================

.. code-block:: text

   FAIL  clknet_0_u_sched_timing.active_clock: M2 0.8 M3 6.0 M4 1.0 M5 0.9 M6 40.2 M7 25.0 (longest segment below M6 2.27 um)
   FAIL  clknet_0_u_write_queue.g_entry\[12\].entry_clock: M2 0.1 M3 0.7 M4 1.6 M5 3.1 M6 60.8 M7 17.6 (longest segment below M6 2.01 um)
   FAIL  clknet_5_21__leaf_clk_core_regs: M2 0.2 M3 1.2 M4 1.6 M5 5.1 M6 32.4 M7 56.7 (longest segment below M6 3.93 um)
   FAIL  3 trunk nets with wire below M6 beyond pin stubs

These are the three nets that the window trial of record r12 trunks left.

2 The three nets
================

The runs below M6 over 2.0 um, with the guides of the global-route database
around them (gcells of 0.57 um):

- ``active_clock`` root: an M3 run of 2.27 um at x = 126.0 um, y = 11.83 to
  14.09 um, between the A pins of ``clkbuf_4_0`` and ``clkbuf_4_1`` (y =
  11.64 and 14.07 um, one above the other), and one of 2.18 um at x =
  162.5 um between ``clkbuf_4_10`` and ``clkbuf_4_11``. The guides there are
  a via stack in each pin gcell and one M7 guide in the same column between
  them; the gcells between the pins hold no M3 guide.
- Write-queue entry 12: an M5 run of 2.01 um at x = 57.0 um, y = 89.48 to
  91.48 um, at its driver.
- Leaf 5_21 of ``clk_core_regs``: an M5 run of 3.93 um at x = 218.0 um, y =
  8.00 to 11.93 um, below the load ``clkbuf_leaf_249``.

Each run lies where the trunk layers reach as well: the route on M6 or M7
would have the same length and six to eight more vias. The detailed router
takes the lower layer there although no guide covers it, so a guide
correction alone cannot remove these runs. The router wrote no maze log,
which it writes only for a net that it fails to route. Its processed guides
were not written back in r15 (the stage runs without
``-save_guide_updates``), so they were not read for these nets; the cause
above rests on the routed wires and the global-route guides.

3 The trunk pass (attempts 4 and 5)
===================================

Attempt 4 (64966a9) routed the 242 trunk nets in a detailed-route pass of
their own before the signal nets: the other nets' guides were put aside, the
trunks routed on their corrected guides, their wires held as FIXED, and the
guides put back for the stage's own detailed route. It was judged on a
detailed route of the whole of r15's global routes (``make
redo-5_2_route NUM_CORES=12``, 44.2 minutes, no violation):

.. code-block:: text

   [INFO FLW-0980] trunk pass: 242 trunk nets, guides of 132091 other nets (1265136 guides) put aside
   [INFO FLW-0983] 0 trunk wires freed after the detailed route, 22 changed since the trunk pass
   FAIL  5 trunk nets with wire below M6 beyond pin stubs

Alone, the trunks still took runs below M6, some longer (``clknet_5_25__leaf_clk_core_regs``
8.96 um on M4, ``clknet_1_0_0_clk_core_regs`` 5.75 um), and the signal
route moved 22 of the held trunk wires, one of them (``delaynet_4_clk_core``)
into a failure: the router rips up a FIXED wire near a violation. Attempt 5
(dd99e19) closed M2 to M5 by obstructions outside 0.8 um windows round the
trunk pins for the trunk pass and held the trunk wires as obstructions of
their shapes. On the routed test design (ORFS's asap7 gcd) the trunk pass
routed, but the signal route had not ended after 30 minutes, with the leaf
nets' driver pins beside the held trunk shapes, and was stopped. Holding a
trunk as a special net made the router crash on that design (signal 11 in
its guide query). Attempt 6 (250e3f0) took each of the three failing nets
after the whole route, destroyed its wire and routed it again with M2 to M5
closed over each offending run outside 0.6 um pin windows. On r15's routed
database (with the wire of the DRT-1231 pin's net of section 4 destroyed
too, 12 threads) the route did not converge: 290 violations after the
first iterations, 125 to 170 from iteration 14 to 18, when it was stopped.
None of attempts 4 to 6 is in the flow (e2300a5), which keeps the guide
step: 3 of 242 trunk nets fail.

4 Post-route repair that keeps the routed wires
===============================================

4.1 Why the incremental route of r10 failed
-------------------------------------------

The logs of the r10 trial went with its build folder; run record r11 closure
keeps its lines (2,458 wires destroyed, 3.3 million violations at 60% of the
first pass). Its script extracted the routed database in the session that
then kept the other wires. A probe on the routed test design shows what that
does: ``extract_parasitics`` rewrote the wires of 51 of its 441 nets in the
session (a segment split in two, for example), and a detailed route of 10
destroyed nets over such kept wires stopped at once with ``[ERROR DRT-0206]
checkConnectivity error``. Without the extraction in the session, the same
route routed the 10 nets, kept the other 431 wires and ended clean. This is
a reasoned cause, shown on the test design, not on r10's database.

4.2 The stage
-------------

The extraction now runs in a session of its own (``flow/eco_extract.tcl``),
whose SPEF ``flow/eco.tcl`` reads. The repair destroys only the wires of the
nets on new, resized or moved cells, encodes the trunk wires again as FIXED
(``flow/wires.tcl``) and writes ``6_eco_grt.odb``. ``flow/eco_route.tcl``
routes it; an attempt that stops with DRT-1231 (a pin without access point)
lists the pin, and the next attempt routes that pin's net again too (``make
eco-route``, up to four attempts). ``make eco-wires`` compares the wires
before and after, and fails when a trunk wire changed (first seen to fail
against the global routes).

4.3 Figures
-----------

.. table:: Post-route repair, r14 (whole reroute) against r15 (incremental)

   ===============================  ===========================  ===========================
   figure                           r14                          r15
   ===============================  ===========================  ===========================
   extracted before                 setup +6.9, hold +6.1 ps,    setup +7.6, hold +6.0 ps,
                                    25 pins over 75 ps           12 pins over
   cells new or changed             392                          340
   nets rerouted                    every signal net             850 rerouted, 117 new nets;
                                                                 131,483 wires kept
   detailed route                   83.6 min, 12 threads,        2 attempts, 3 threads: the
                                    0 violations                 first stopped with DRT-1231
                                                                 after 27 min, the second
                                                                 ended with 0 in 40 min
   repair's estimate after repair   setup +8.6, hold +10.0 ps    setup +10.3, hold +10.0 ps
   extracted after the route        setup -30.6 ps on 19         setup -0.7 ps on 1
                                    endpoints                    endpoint
   drift                            39.2 ps                      11.0 ps
   swaps after the route            106 cells                    35 cells (32 setup, 3 slew)
   after the swaps                  setup +5.30, hold +8.14 ps   setup +9.3, hold +8.2 ps
   trunk wires changed              15 of 242 nets failing       0 of 242
                                    after (r13: one net newly
                                    below M6)
   ===============================  ===========================  ===========================

.. code-block:: text

   [INFO FLW-0941] 785 nets touched, wires of 668 destroyed
   [INFO FLW-0974] 242 trunk wires held for the detailed route
   [ERROR DRT-1231] Pin u_checker.bank\[25\].act_to_column\[2\]$_DFF_P_/SI does not have access point
   [INFO FLW-0976] net100544: wire destroyed, its pin u_checker.bank\[25\].act_to_column\[2\]$_DFF_P_/SI had no access point
   wires kept 131483, rerouted 850, new nets routed 117, nets without a wire after 0
   trunk nets 242: unchanged 242, changed 0
   PASS  every trunk wire unchanged (242 nets)

The pin of the DRT-1231 belongs to a net that the repair did not touch; the
same pin stops a detailed route of r15's routed database before any repair
(section 5), so the router's pin access for it differs between a whole route
and one over kept wires.

5 Sign-off of r15
=================

``signoff run signoff/mullein_dmc.toml --record`` in the same make gave
SIGNOFF PASS with 28 checks passing and six not applicable, as in r14.

.. table:: Sign-off figures, r14 against r15

   ==============================  =============================  =============================
   figure                          r14                            r15
   ==============================  =============================  =============================
   setup, func                     +5.30 ps SS, +311.5 TT,        +9.29 ps SS, +312.1 TT,
                                   +376.5 FF                      +377.3 FF
   setup, scan_shift               +1,025.9 ps SS                 +1,025.9 ps SS
   hold                            +8.14 ps FF                    +7.91 ps FF
   port skew, clk_core             33.4 ps SS                     33.6 ps SS
   static drop                     2.09% (14.6 mV), estimate      2.09% (14.6 mV), estimate
   power, workload at TT           47.08 mW, estimate             47.08 mW, estimate
   cell area                       16,255.7 um2                   16,255.5 um2
   wire length                     823,404 um                     823,543 um
   ==============================  =============================  =============================

The figures that ``--record`` wrote differ from the committed
``runs/signoff.csv`` (r14's) in cell area, hold, power, setup and wire
length; r15 is not a release run, so the committed file stays r14's.

The project's scripts in the same make: ``make check-targets`` every target
met; four-state PASS; scan shift SCAN PASS; ``make eco-wires`` PASS (every
trunk wire unchanged, after failing on its bad input); hand-off 0 of 10
judged read-backs failed (the folded netlist and SPEF loading of
``flow/handoff/load_timing.tcl`` ran here for the first time); trunk report
FAIL on 3 of 242 nets, the make's only error. ``make report-clock`` on the
final database at SS: clk_core network latency 269.3 to 433.3 ps, skew
163.9 ps (macro clock pins included); this run has no r14 figure of that
report to set beside it, since r14 did not keep its clock report.

6 Not run
=========

No release run of the flow with the guide step and the incremental repair
(e2300a5) has run; release 1.1 needs it. The post-route repair ran at three
threads in r15, so its route at twelve threads has not been seen. The
DRT-1231 retry was seen once; four attempts may not be enough on another
database.
