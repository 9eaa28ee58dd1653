.. ============================================================================
.. r26_release.rst
.. Release run of release 1.3 with the power-up repair
.. ============================================================================

=======================================================
r26 Release run of release 1.3 with the power-up repair
=======================================================

Run r26 lays out every change to RTL, constraints and flow since release
1.2 together: the RTL repairs of release 1.3, among them the clk_core copy
of the safe reset taken from its second synchronizer stage (f7fefe5, 0b822d2), the
tree step of ec0ef5f and the trunk repair's rule for end-of-line markers on
a rerouted net's own wire (ab619af). It is one ``make -k signoff
NUM_CORES=12`` from a fresh clone of 0b822d2 with an empty build folder (a
link to a new folder under ``/var/cache``), started at 18:08 UTC and run to
its end without a restart. Figures that rest on the SRAM views are
estimates, since those views are typical-only.

A first start from ab619af (17:34) was stopped after about 30 minutes,
in placement, because CI of the same commit failed: with the synchronizer's
level output an alias of its second stage, synthesis named that flip-flop
after the port, and the reset bounds of ``constraints/flow.sdc`` and the
removal exception of ``constraints/scan_shift.sdc`` matched nothing.
0b822d2 makes the port the second-stage register itself; its build folder
was emptied and the clone taken again.

The sign-off command gives **SIGNOFF FAIL on one group**: the data
transition limit of 75 ps is missed on 11 pins at SS (worst 100.1 ps) on two
nets that the post-route repair itself buffered, because the repair's second
round left them and ``make signoff`` runs two rounds (section 4). Every
other check passes. The clock trunk report fails on 44 of 291 nets (38.0 um
below M6 outside their windows), inside the 48 of release 1.2 (section 2).
Release 1.3 is not cut from this run.

1 Power-up repair
=================

In the shortest legal power-up (both resets asserted while the clocks
start, ``rst_core_n`` held 4 clk_core cycles and released first) the core
reset acts from the third to the eighth clk_core edge. The clk_core copy of
the safe reset, taken from the fourth stage of its synchronizer, was first
seen at the tenth edge, so neither tRFCab counter took the hold and each
kept its power-up value. The copy now comes from the second stage, which
the pin sets with no clock edge, and is seen from the third clk_core edge.
In four-state simulation the fault flags then still stayed unknown, since
the acknowledgement of the output stage arrives after the core reset, so
the same copy now grants the clear of the flags at once.

The four-state cold start models that power-up (first clk_safe edge 3.41 ns
after the first clk_core edge, ``rst_safe_n`` released after the seventh
clk_safe edge) and also requires PREab, CAS and REFab to each rank first:

.. code-block:: text

   RTL of e150227:  FAIL: dfi_cs unknown in clk_core cycle 46 after release
                    FAIL: fault_parity is x in clk_safe cycle 6 after release
                    (all five faults), no PREab to either rank
   RTL of 0b822d2:  rank 0 PREab 516, CAS 518, REFab 533; rank 1 PREab 517,
                    CAS 519, REFab 534 (clk_core cycles after the rst_core_n
                    release)
                    FOURSTATE PASS

With only the new copy and the old fault clear, every DFI output resolved
and the fault outputs stayed unknown. Released together after 16 clk_core
cycles, the first PREab also follows the release by 516 cycles. The
four-state run is the test of the repair: the sign-off bench may not set
the two copies' counters apart, and in four-state simulation both start
unknown. The sign-off bench (16 of 16), coverage and mutants pass on the
new RTL, ``make whitebox`` and ``make depth48`` pass at f7fefe5.

2 Trunk repair
==============

In r25 the repair stood down on an end-of-line marker between two shapes
of one rerouted trunk net's own M6 wire, which came back the same after each
of three mends that the router ended with no violation. The router's check
gives about 700 markers of that kind over the die on nets that it did not
change, which the router counts clean and the sign-off DRC passes. Since
ab619af the mend writes the nets that it routed again with no violation to
``rerouted.txt``, and the check writes an end-of-line marker that names such
a net alone to ``self_marks_N.txt`` and does not act on it again. A replay of
``make trunk-repair`` on r25's routed database (12 threads, scratch build)
spliced 126 wires and left 46 of 296 nets failing, mend 1 routed 34 nets
again, and check 2 found 4 such markers and nothing else on a changed net:

.. code-block:: text

   [INFO FLW-0985] trunk repair: check 2, strip 3 of 4, 181 markers, 0 of them on 1 changed nets, 4 end-of-line markers on a rerouted net's own wire
   [INFO FLW-0987] trunk repair: check 2, strip 3, 125 spliced trunk wires stand, 46 trunk nets with wire below M6 outside their 0.6 um pin windows

In r26 the whole-design route left 121 of 291 trunk nets with wire below
M6 outside their windows. The repair spliced 116 scratch routes and left 44
failing, check 1 marked 24 nets beside changed nets (4 of them trunk nets),
the mend routed them again, and check 2 marked nothing on a changed net, so
the rule of ab619af was not needed in this run and the repair stands
(20:09 to 20:39 UTC):

.. code-block:: text

   [INFO FLW-0978] trunk repair: check 1, wires of 24 nets destroyed (4 trunk nets), 287 trunk wires held
   [INFO FLW-0985] trunk repair: check 2, strip 3 of 4, 197 markers, 0 of them on 0 changed nets, 0 end-of-line markers on a rerouted net's own wire
   [INFO FLW-0987] trunk repair: check 2, strip 4, 116 spliced trunk wires stand, 44 trunk nets with wire below M6 outside their 0.6 um pin windows

3 Stages
========

The stages are compared with r25 in the table below.

.. table:: Stages of r25 against r26

   ==========================  ==============================  ==============================
   stage                       r25 (2b00b2d, tree ec0ef5f)     r26 (0b822d2)
   ==========================  ==============================  ==============================
   synthesis                   110,358 cells, 6.0 min          110,001 cells, 7.5 min
   placement                   126,495 instances               126,443 instances, 13.2 min
                                                               global
   tree                        2,137 hold buffers, hold        646 hold buffers, 17.3 min
                               +10.0 ps; 12.7 min
   global route                overflow 0, setup +30.6 ps,     overflow 0, setup +30.3 ps,
                               hold +10.0 ps, 31.9 min         hold +10.0 ps, 35.9 min
   detailed route              0 violations, 37.6 min          0 violations, 40.9 min
   trunk repair                51 min, stood down              30 min, stands: 44 of 291
                                                               left (section 2)
   post-route repair           two rounds, 45 min in all       two rounds; 11 slew misses
                                                               left (section 4)
   final                       132,465 instances,              132,615 instances,
                               16,272.7 um2                    16,321.4 um2
   ==========================  ==============================  ==============================

4 Sign-off and the project's scripts
====================================

The post-route repair ran its two rounds. In round 1 ``repair_design``
found 49 slew misses and put 47 buffers into 48 nets; after its reroute and 114 threshold swaps, 20 pins were
still over, so round 2 ran. Round 2's ``repair_design`` found 8 on the
extracted wires of round 1, buffered them, and after its reroute and swaps
11 pins were left on two nets that round 1 had buffered (``net109281``
behind ``wire109290``, a BUFx12f with 7 loads, and ``net109404`` behind
``wire109413``, a BUFx3 with 5 loads, each about 45 um long at y = 85 um):

.. code-block:: text

   [INFO FLW-0955] slew swap round 1: 13 pins over, 1 cells to SLVT, worst setup slack 10.76 ps, worst hold slack 9.15 ps
   [INFO FLW-0953] slew swap round 2: 11 pins over, none left to swap
   [WARNING FLW-0948] 0 setup and 11 slew misses left after the swaps: one more repair round

The flow runs no third round. Sign-off (``signoff run --record`` in the
make, 21:46 to 22:04 UTC):

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 474 s
           fail slew/func/SS: 11 pins over; worst place78130/A 0.1001 ns (at most 0.075), _204217_/B1 0.09979 ns (at most 0.075)
   SIGNOFF FAIL mullein_dmc (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

A third round, ``make eco`` on a copy of r26's build after the run (8
threads), found 7 misses with ``repair_design``, buffered 5 nets and still
counted 6 before its reroute; after its reroute and swaps 6 pins were
left over ("0 setup and 6 slew misses left after the swaps"), so a round
more does not close them by itself. The six items stand
in ``signoff/pending`` with the figures above.

.. table:: Sign-off figures, r25 against r26

   =================================  ======================  ======================
   figure                             r25                     r26
   =================================  ======================  ======================
   verdict                            SIGNOFF PASS at the     SIGNOFF FAIL (data
                                      release bars            transition)
   die, core (um2)                    27,204, 26,143          27,204, 26,143
   setup, func, SS / TT / FF (ps)     +10.55 / +324.1 /       +10.76 / +312.3 /
                                      +388.5                  +380.2
   hold, FF (ps)                      +10.06                  +9.15
   routing violations, DRC markers    0, 0                    0, 0
   data transition, worst at SS       within 75 ps            100.1 ps, 11 pins over
   clock slew at TT (clocks check)    37.3 ps                 38.4 ps
   clock skew; port skew clk_core SS  62.4; 11.5 ps           62.4; 33.8 ps (limit
                                                              62.5)
   static IR drop, worst rail         2.10%, 14.7 mV          2.10%, 14.7 mV
                                      (estimate)              (estimate)
   power on the workload at TT        47.27 mW                47.44 mW, 30.2 mW in the
   (estimate)                                                 SRAMs
   cell area, wire                    16,272.7 um2,           16,321.4 um2,
                                      819,501 um              831,852 um
   =================================  ======================  ======================

.. table:: Project scripts on r26

   ==========================  =============================================================
   script                      result
   ==========================  =============================================================
   ``make check-targets``      every target met, after failing on each broken target (54.4%
                               starting and 61.4% placed utilization)
   ``make cell-count``         110,001 synthesized, 126,443 placed, 132,615 final; SLVT
                               11.5% of final cells (10.7% of area)
   ``make fourstate``          FOURSTATE PASS at the shortest power-up, after failing on its
                               bad input
   scan shift simulation       SCAN PASS on the final netlist, after failing on a cut chain
   ``make trunk-report``       FAIL: 44 of 291 trunk nets with wire below M6 outside their
                               windows (38.0 um), 94.6% of 9,055.9 um on M6 and M7
   ``make eco-wires``          PASS, every trunk wire unchanged by the post-route repair (291
                               nets), after failing on its bad input
   ``make report-clock``       PASS at SS and FF: 0 of 11,227 clock-net pins over 45 ps
   ``CLOCK_CHECK=1``
   ``make handoff``            10 of 10 judged read-backs pass; the SS model within 11.6 ps
                               of flat timing on every judged port check; the trunk report
                               FAIL recorded there
   ==========================  =============================================================

The function checks of the sign-off run passed: bench 16 of 16, coverage
100% of lines and 99.7% of branches, mutants, gate-level simulation 24 of
24.

5 What is open
==============

- The data transition at SS, TT and FF on two nets that the post-route
  repair buffered (section 4): SIGNOFF FAIL, so release 1.3 is not cut.
  The next step is in the post-route repair, where ``repair_design`` times
  the nets it changes from placement and left these two over the limit on
  their routed wires. A fourth round on the same copy with a slew margin of
  25% in place of 5% was stopped in its repair: it found 2,450 misses by
  that margin and put 2,313 buffers into 1,627 nets, far more than the two
  nets need, so a margin for the whole design is not the mend.
- The trunk report by pin window (DR-14): 44 of 291 nets, within the 48 of
  297 of release 1.2 but not a pass.
- ``make depth48`` and ``make whitebox`` are not part of CI (about nine
  minutes of build each); both pass on the RTL of f7fefe5.
- The checker's own tRFCab hold after both resets is tested only by the
  white-box case, since the bench may not reach inside the design.
- The power-up repair is tested by the four-state cold start at one clock
  phase and one release order; the sign-off bench has no case for it.
