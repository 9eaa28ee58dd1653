.. ============================================================================
.. r17_trunk_repair.rst
.. Trunk repair after the detailed route (attempt 7), on release run r16's
.. routed database
.. ============================================================================

===========================================================
r17 Trunk repair after the detailed route, on r16's routes
===========================================================

Run r17 is a development run, not a release run. It takes the routed
database of release run r16 (ff03c1c) through the trunk repair of fb1d513
and then through the post-route stages, sign-off and the project's scripts
of the same commit: ``make -k signoff NUM_CORES=3`` in a clone of fb1d513
whose build folder held r16's results up to ``5_2_route.odb`` (copied with
their dates, so that no earlier stage ran again; the clone's own files were
dated before them for the same reason), from 16:31 to 18:36 UTC, beside
r16's last stages. The RTL is the frozen RTL of b69a578. Figures that rest on
the SRAM views are estimates, since those views are typical-only. Because the
post-route stages ran at three threads and r16's at twelve, r17 does not
repeat r16's repair route wire for wire.

1 Why a scratch design
======================

With the guide step, the whole route leaves 3 of 242 trunk nets with a run
below M6 over the trunk report's 2.0 um (run records r15 and r16): the
router takes a lower layer where it costs the same wire as M6 or M7 without
the via stacks. Attempts 4 to 6 (run record r15) routed the trunks again in
the routed design and failed for one reason: every other net stays routable
there, so the router moved neighbours (attempt 4: 22 held trunk wires moved)
or did not converge (attempt 6: 125 to 170 violations at iteration 18), and
holding a net as special wiring in the routed database made the router
crash (attempt 5 on the test design). The sign-off command's help on
closing (section ECOs) says that such special wiring is made in a scratch
session read from DEF, not from the database. Attempt 7 does that.

2 The stage
===========

``make trunk-repair`` (``make route`` runs it once for each detailed route)
has three sessions:

- ``flow/trunk_repair_plan.tcl`` lists each trunk net with a run below M6
  over 2.0 um, with a window of 0.6 um round each of its pins (cell pins and
  ports), and writes the routed design as DEF.
- ``flow/trunk_repair_scratch.tcl`` reads the DEF with the LEFs, holds every
  other net as special wiring of its own shapes (wires, vias and patches),
  destroys the listed nets' wires, closes M2 to M5 over the whole die outside
  the windows, and routes the listed nets alone (global route with the guide
  step, detailed route). A violation in the scratch route stops the stage.
  It writes the new wires, with their layers, vias, pins and rules by name.
- ``flow/trunk_repair_splice.tcl`` rebuilds those wires in ``5_route.odb``,
  stops where a spliced wire differs from the scratch route's, and counts
  the trunk nets left with a run below M6 over 2.0 um.

A first version closed only strips over the offending runs. On r16's routes
it cleared two nets, and the third (write-queue entry 12) took a new 2.9 um
M5 run 12 um away, so the whole die is closed outside the windows; the
other nets, being special wiring, are not routed and lose nothing by it.

3 Figures
=========

On r16's routed database, three threads:

.. code-block:: text

   [INFO FLW-0991] trunk repair: clknet_0_u_sched_timing.active_clock, M3 run of 2.27 um at (126.00 11.83)
   [INFO FLW-0991] trunk repair: clknet_0_u_sched_timing.active_clock, M3 run of 2.18 um at (162.50 28.30)
   [INFO FLW-0991] trunk repair: clknet_0_u_write_queue.g_entry\[12\].entry_clock, M5 run of 2.01 um at (57.02 89.48)
   [INFO FLW-0991] trunk repair: clknet_5_21__leaf_clk_core_regs, M5 run of 3.93 um at (217.97 8.00)
   [INFO FLW-0992] trunk repair: 3 trunk nets with a run below M6 over 2.0 um
   [INFO FLW-0993] trunk repair: 132470 nets held as special wiring (2787599 shapes), 3 trunk nets to route
   [INFO FLW-0994] trunk repair: M2 to M5 closed outside 42 pin windows, 181 rectangles a layer
   [INFO FLW-0999] trunk repair: 3 trunk wires spliced, 0 trunk nets left with a run below M6 over 2.0 um

The scratch detailed route went from 23 violations after its first pass to
0 after twelve (3.7 minutes, 6.3 GB); the whole stage took 5.0 minutes. The
fold of b47a933 gave the same plan and routes, byte for byte, on the same
database. The trunk report on the repaired routed database, and unchanged on
r17's final database (the post-route repair kept every trunk wire):

.. table:: Trunk report, r16 against r17

   =================================  ==================  ==================
   figure                             r16 final           r17 final
   =================================  ==================  ==================
   failing trunk nets                 3 of 242            0 of 242
   trunk wire                         8,699.1 um          8,737.3 um
   on M6 and M7                       94.3%               94.4%
   below M6                           499.8 um            491.3 um
   nets with a segment below M6       45                  42
   over 1.0 um
   =================================  ==================  ==================

.. code-block:: text

   pass  clknet_0_u_sched_timing.active_clock: M2 0.5 M3 1.5 M4 1.1 M5 0.9 M6 41.0 M7 29.8 (longest segment below M6 0.50 um)
   pass  clknet_0_u_write_queue.g_entry\[12\].entry_clock: M2 0.9 M3 1.6 M4 1.6 M5 1.2 M6 61.1 M7 54.4 (longest segment below M6 0.64 um)
   pass  clknet_5_21__leaf_clk_core_regs: M2 0.2 M3 1.2 M4 1.9 M5 1.1 M6 41.5 M7 51.6 (longest segment below M6 0.55 um)
   PASS  0 trunk nets with wire below M6 beyond pin stubs

The repaired nets are longer: write-queue entry 12 went from 83.9 to
120.8 um (M7 17.6 to 54.4 um). The trunk report judges 2.0 um; 42 trunk
nets still have a segment below M6 between 1.0 and 2.0 um (45 before the
repair).

4 Post-route repair and sign-off
================================

.. table:: Post-route repair, r16 against r17

   ===============================  ===========================  ===========================
   figure                           r16 (12 threads)             r17 (3 threads)
   ===============================  ===========================  ===========================
   extracted before                 setup +7.6, hold +6.0 ps,    setup +7.6, hold +6.0 ps,
                                    12 pins over                 12 pins over
   cells new or changed             340                          338
   wires destroyed                  668                          669
   detailed route                   DRT-1231 retry; 7.8 and      DRT-1231 retry (same pin);
                                    12.3 min                     27.6 and 44.9 min
   repair's estimate                setup +10.3, hold +10.0 ps   setup +10.3, hold +10.0 ps
   extracted after the route        setup -0.7 ps                setup -0.6 ps
   swaps after the route            35                           34 (30 setup, 4 slew)
   after the swaps                  setup +9.29, hold +8.24 ps   setup +8.38, hold +8.29 ps
   nets rerouted                    850, 117 new                 840, 116 new
   trunk wires changed by it        0 of 242                     0 of 242
   ===============================  ===========================  ===========================

``signoff run signoff/mullein_dmc.toml --record`` in the same make gave
SIGNOFF PASS with 28 checks passing and six not applicable, the drc check on
the spliced trunk wires among them:

.. table:: Sign-off figures, r16 against r17

   ==============================  =============================  =============================
   figure                          r16                            r17
   ==============================  =============================  =============================
   setup, func                     +9.29 ps SS, +312.1 TT,        +8.38 ps SS, +312.3 TT,
                                   +377.3 FF                      +377.5 FF
   setup, scan_shift               +1,025.9 ps SS                 +1,025.9 ps SS
   hold                            +7.91 ps FF                    +7.98 ps FF
   clock transition (typical)      38.2 ps                        38.2 ps
   port skew, clk_core             33.6 ps SS                     33.5 ps SS
   static drop                     2.09% (14.6 mV), estimate      2.09% (14.6 mV), estimate
   power, workload at TT           47.08 mW, estimate             47.08 mW, estimate
   cell area                       16,255.5 um2                   16,255.4 um2
   wire length                     823,543 um                     823,566 um
   ==============================  =============================  =============================

r17's ``runs/signoff.csv`` is not committed: r17 is not a release run.

The project's scripts in the same make all passed, and the make ended with
``rc 0``, unlike r14 and r16:
``make check-targets`` every target met; four-state PASS; SCAN PASS on 8
of 8 chains; ``make eco-wires`` PASS (every trunk wire unchanged); the
trunk report PASS (above); hand-off 0 of 10 read-backs failed, the trunk
report's line among them now a pass:

.. code-block:: text

   SPEF, SDC func         pass  read at SS, 428 unannotated drivers all without load, setup 8.38 ps, hold 30.88 ps
   clock trunk report     PASS  0 trunk nets with wire below M6 beyond pin stubs
   pass  0 of 10 read-backs failed

The make of fb1d513 does not judge the clock transition at SS and FF
(DR-11; the check came with 4928c89). ``make report-clock`` in the same
make reads 194 clock-net pins over 45 ps at SS (worst 56.7 ps) and 23 at FF
(50.9 ps), against 189 and 20 in r16: the worst pin is now the input of a
load buffer of the repaired write-queue entry 12 net (r16: 56.4 ps behind a
timing-table clock gate), whose wire grew by 37 um. So r17 would not be
signed off either: the clock transition check of 4928c89 fails on it.

5 Not run
=========

- No release run covers the trunk repair: release 1.1 (r16) was cut before
  it. A run of one commit with it is the next release run.
- The repair was run on r16's routed database only, not on a route of
  another thread count or another placement.
- The clock transition at SS and FF (DR-11) is not changed by the trunk
  repair, and its check was not part of fb1d513.
