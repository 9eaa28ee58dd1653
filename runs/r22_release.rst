.. ============================================================================
.. r22_release.rst
.. Release run of release 1.2
.. ============================================================================

=================================
r22 Release run of release 1.2
=================================

Run r22 is one ``make -k signoff NUM_CORES=12`` from a fresh clone of commit
3aca9cf with an empty build folder (a link to a new folder under
``/var/cache``) and no change to the clone while it ran, from 04:38 to
08:38 UTC (4 h 0 min; ``make`` rc 2 under ``-k``, from the trunk report). A first start of the
same kind from f5aa34e was stopped in placement, when development run r20
showed that the trunk repair's check of that commit put old wires back that
shorted with new ones (run record r20 and r21, section 1). The RTL is the
frozen RTL of b69a578. Figures that rest on the SRAM views are estimates,
since those views are typical-only.

The sign-off command gives **SIGNOFF PASS** on r22's final database (28
checks passing, six not applicable), and ``signoff run --release`` on the
same database gives SIGNOFF PASS at the release bars (29 checks passing,
the record check among them; section 7). Every project script passes except the trunk
report, which fails on 48 of 297 trunk nets after three attempts (section 3;
DR-14). The design counts as signed off only when one ``make signoff`` gives
SIGNOFF PASS and every project script passes, so **release 1.2, cut from
3aca9cf with this run, is not signed off**.

1 Stages
========

.. table:: Stages of r22 against r18 and release run r16

   ==========================  ======================  ======================  ==============================
   stage                       r16 (ff03c1c)           r18 (f7d05ca)           r22 (3aca9cf)
   ==========================  ======================  ======================  ==============================
   synthesis                   6.0 min                 5.9 min                 6.7 min
   floorplan, placement        126,234 instances,      126,234 instances,      126,234 instances, 20 min
                               13.9 min                15.6 min
   tree                        29 leaves split; 2,877  55 tree nets split,     the same as r18 (55 split, 4
                               hold buffers; 8.6 min   4 sized; 2,674 hold     sized, 0 nets over 36 ps);
                                                       buffers; 11.4 min       11.3 min
   global route                overflow 0; 22.9 min    overflow 0; 24.6 min    overflow 0, metrics equal to
                                                                               r18's; 27.1 min
   detailed route              0 violations, 39.0 min  0 violations, 37.9 min  0 violations, 42.8 min,
                                                                               20.7 GB
   trunk repair                not in the flow         2 rounds, 17 min        41 min (section 3)
   post-route repair           30.5 min                28 min                  two rounds, 25 + 19 min
                                                                               (section 4)
   final                       132,533 instances,      132,765 instances,      132,787 instances,
                               16,255.5 um2            16,297.2 um2            16,299.8 um2
   ==========================  ======================  ======================  ==============================

Up to the detailed route r22 repeats r18: the tree step's log is the same
line for line, and the global route's metrics are equal. The machine ran
development run r20's last passes beside r22's synthesis and placement.

2 Clock transition at SS, TT and FF
===================================

The tree of r22 is r18's (section 1), so its figures at the tree and at
global route are r18's; ``make report-clock`` ran at those stages in r18
only. On the final database ``make report-clock CLOCK_CHECK=1``, which
``make signoff`` runs:

.. code-block:: text

   Clock transition at slow: 11293 pins, worst 43.9 ps at clkbuf_leaf_6_clk_core/A, 0 over 45 ps
   PASS  clock transition at slow: 0 of 11293 clock-net pins over 45 ps
   Clock transition at fast: 11293 pins, worst 38.7 ps at clkbuf_leaf_6_clk_core/A, 0 over 45 ps
   PASS  clock transition at fast: 0 of 11293 clock-net pins over 45 ps

.. table:: Clock transition on clock-net pins, r16 against r18 and r22 (ps)

   =============================  ======================  ======================  ======================
   stage and corner               r16 (release 1.1)       r18                     r22 (release 1.2)
   =============================  ======================  ======================  ======================
   tree, SS / FF (placement)      64.1 / 59.5             38.6 / 33.2             r18's tree
   global route, SS / FF          61.6 / 55.9             41.4 / 40.4             r18's tree
   final, SS (extracted)          56.4, 189 of 11,183     41.7, 0 of 11,293       43.9, 0 of 11,293
                                  over 45                 over                    over (PASS)
   final, TT (sign-off's clocks   38.2                    35.2                    35.1
   check, register clock pins)
   final, FF (extracted)          50.4, 20 over           36.5, 0 over            38.7, 0 over (PASS)
   =============================  ======================  ======================  ======================

The worst pin is again ``clkbuf_leaf_6_clk_core/A`` on net105187 (a BUFx12
of SLVT with five loads). That trunk net is one of the five that the trunk
repair's mend routed again in the routed database (a marker between it and
a spliced trunk net), and its wire grew from 43.5 to 46.5 um (9.51 fF
against 8.87), so its last load reads 2.2 ps more than in r18: 1.1 ps
under the 45 ps limit at SS, the least room of any clock-net pin.

.. table:: Clock figures, r16 against r18 and r22 (final database; sign-off's where named)

   =================================  =======================  =======================  =======================
   figure                             r16                      r18                      r22
   =================================  =======================  =======================  =======================
   clk_core latency at SS (report-    269.3 to 433.3 ps        264.9 to 427.9 ps        265.8 to 429.6 ps
   clock, rise, SRAM pins counted)
   clk_core skew at SS, same          163.9 ps                 163.0 ps                 163.8 ps
   clk_core latency and skew at FF    168.5 to 271.1, 102.7    167.6 to 272.3, 104.7    168.4 to 273.8, 105.4
   clk_safe latency, skew at SS       178.6 to 213.1, 34.5     178.9 to 213.4, 34.5     178.9 to 213.4, 34.5
   sign-off clock skew                82.9 ps                  87.6 ps                  89.4 ps
   sign-off mean clk_core arrival SS  337.3 ps (port regs)     326.1 ps                 326.4 ps
   port skew, clk_core, SS            33.6 ps (limit 62.5)     53.0 ps                  55.0 ps
   hold buffers after the tree        2,877                    2,674                    2,674 (r18's tree)
   sign-off setup, func               +9.29 SS, +312.1 TT,     +13.42 SS, +271.0 TT,    +1.11 SS, +271.7 TT,
                                      +377.3 FF                +363.9 FF                +363.0 FF
   sign-off hold                      +7.91 ps FF              +7.63 ps FF              +10.0 ps FF
   =================================  =======================  =======================  =======================


3 Trunk wire by pin window
==========================

The trunk repair of 3aca9cf (attempt 3: windows that meet parted, the
router's check in four strips, the mend of what it marks) ran on r22's
routed database as it had in r20, figure for figure:

.. code-block:: text

   [INFO FLW-0992] trunk repair: 119 trunk nets with wire below M6 outside their 0.6 um pin windows to route
   [INFO FLW-0990] trunk repair: 300 pairs of pin windows that meet parted
   [INFO FLW-0983] trunk repair: 114 trunk nets routed again, 5 keep their routed wires
   [INFO FLW-0999] trunk repair: 114 trunk wires spliced
   check 1: 212, 297, 165 and 214 markers, 23, 29, 10 and 1 of them on changed nets
   check 1, wires of 32 nets destroyed (5 trunk nets), 292 trunk wires held   (stopped with DRT-1231)
   check 1, wires of 33 nets destroyed (5 trunk nets), 292 trunk wires held   (router: 195, 12, 1, 0 violations)
   check 2: 189, 268, 155 and 213 markers, 0 of them on changed nets
   check 2, strip 4, 114 spliced trunk wires stand, 48 trunk nets with wire below M6 outside their 0.6 um pin windows

Its times: plan under 1 min, scratch route 12 min, splice, check 3 min, the
mend 10 min to its DRT-1231 stop (the D pin of
``u_write_queue.g_entry[10].stored_head[1]``, the pin that r18's post-route
repair stopped on) and 13 min for the second attempt, check 3.5 min.

The trunk report on r22's final database (``make signoff`` runs it) is the
same, line for line, as on r20's repaired database: the post-route repair
kept every trunk wire (section 4).

.. table:: Trunk wire by clock and layer (um) and by pin window

   ==========================  ===============  ===============  ===============  ===============
   figure                      r16 final        r17 final        r18 final        r22 final
   ==========================  ===============  ===============  ===============  ===============
   trunk nets                  242              242              297              297
   clk_core M2 / M3 / M4 / M5  80.6 / 137.1 /   81.2 / 133.5 /   80.9 / 162.2 /   66.2 / 134.8 /
                               148.6 / 125.7    149.0 / 119.9    174.5 / 143.0    167.6 / 146.2
   clk_core M6 / M7            4,710.3 /        4,720.5 /        5,156.4 /        5,190.0 /
                               3,308.3          3,344.8          3,716.4          3,777.0
   clk_safe M2 to M5           7.8              7.8              4.3              4.8
   clk_safe M6 / M7            92.3 / 88.4      92.3 / 88.4      93.5 / 91.7      93.3 / 91.2
   all, on M6 and M7           8,199.3 (94.3%)  8,246.0 (94.4%)  9,056.6 (94.1%)  9,151.4 (94.6%)
   below M6 inside windows     378.6            381.7            478.1            476.6
   below M6 outside windows    121.2            109.6            87.2             43.0
   failing nets by window      112 of 242       109 of 242       70 of 297        48 of 297
   ==========================  ===============  ===============  ===============  ===============

r16's to r18's columns are from run record r18, section 5 (r18's by layer
from its database before the post-route repair). The report fails on 48
nets, as it did on its bad input (a trunk drawn on M3 and a 0.5 um M5 jog;
``make trunk-report-test``, in the same make). What the 48 nets have left
is classed in run record r20 and r21, section 1.

4 Post-route repair
===================

.. table:: Post-route repair, r18 against r22

   ===============================  ===========================  ===========================
   figure                           r18 (one round)              r22 round 1, round 2
   ===============================  ===========================  ===========================
   extracted before, swaps          setup +2.7 ps; 35 pins over  setup +4.67 ps, 12 setup
                                    73 ps; 12 drivers (16        swaps (+5.44); 34 pins over,
                                    setup)                       11 slew swaps, 8 left
   cells new or changed             533                          555; 74
   nets touched, wires destroyed    1,262, 1,101                 580, 405; 30, 16
   trunk wires held                 295 of 297                   297 of 297; 297 of 297
   detailed route                   DRT-1231 retry               no DRT-1231; no DRT-1231
   extracted after the route        setup -9.7 ps                setup -6.64 ps; not read
   swaps after the route            72 (65 setup, 7 slew); 15    102 (96 setup, 6 slew), 20
                                    pins over 73 ps left         pins over 73 ps left, so one
                                                                 more round (FLW-0948); round
                                                                 2: no setup or slew miss
                                                                 (FLW-0947)
   after the swaps (flow's own)     setup +13.42, hold +7.63     round 2: setup +1.1, hold
                                    (sign-off)                   +10.0
   trunk wires changed              2 of 297 (eco-wires FAIL)    0 of 297 (eco-wires PASS)
   ===============================  ===========================  ===========================

The second round is the trigger of 983b6a1 (``6_eco_again.todo``), which
runs here in a flow run for the first time. The clock gates' wires stayed:
in round 1 the repair touched 580 nets against r18's 1,262 for a similar
number of cells, since a cell whose pins were only rewired now loses only
those pins' nets (f5aa34e). The second round's stages write the same log
names as the first, so round 1's own logs were overwritten and its figures
above are the lines that the make log kept (the estimate after the repair
and the drift of round 1 are not read).

5 Sign-off
==========

``signoff run signoff/mullein_dmc.toml --record`` in the same make:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 408 s
   PASS  slack        42 of 42 items passed, 416 s
   PASS  drc          3 of 3 items passed, 646 s
   PASS  ir           2 of 2 items passed, 759 s
   PASS  clocks       16 of 16 items passed, 780 s
   PASS  routing      6 of 6 items passed, 790 s
   SIGNOFF PASS mullein_dmc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. table:: Sign-off figures, r16 against r18 and r22

   =================================  ====================  ====================  ====================
   figure                             r16 (release 1.1)     r18                   r22 (release 1.2)
   =================================  ====================  ====================  ====================
   verdict                            SIGNOFF PASS          SIGNOFF FAIL          SIGNOFF PASS
   setup, func, SS / TT / FF (ps)     +9.29 / +312.1 /      +13.42 / +271.0 /     +1.11 / +271.7 /
                                      +377.3                +363.9                +363.0
   hold, FF (ps)                      +7.91                 +7.63                 +10.0
   routing violations, DRC markers    0, 0                  18, 3                 0, 0
   data slew, worst at SS             within 75 ps          8 pins over (83.5)    0 over (70.4 ps at
                                                                                  tag_wr_burst[1])
   clock slew at TT (clocks check)    38.2 ps               35.2 ps               35.1 ps
   clock skew; port skew clk_core SS  82.9; 33.6 ps         87.6; 53.0 ps         89.4; 55.0 ps (limit
                                                                                  62.5)
   static IR drop VDD / VSS           1.65% / 2.09%         1.65% / 2.09%         1.65% / 2.09% (14.6
   (estimate)                                                                     mV)
   power on the workload at TT        47.08 mW              47.28 mW              47.28 mW, 30.2 mW
   (estimate)                                                                     in the SRAMs
   cell area, wire                    16,255.5 um2,         16,297.2 um2,         16,299.8 um2,
                                      823,543 um            827,821 um            827,876 um
   =================================  ====================  ====================  ====================

The worst setup path at SS runs from
``u_write_queue.g_entry[4].stored_bank_inverted[1]`` to
``u_picker.pick[4]``; the worst hold at FF from ``req_addr[6]`` to
``u_req_port.address[6]``. The port register ``u_checker.dp_wr_ptr[1]``
is clocked 55.0 ps after the mean of clk_core at SS. ``--record`` wrote
runs/signoff.csv in the clone; it is committed (a939b71).

6 The project's scripts
=======================

.. table:: Project scripts on r22

   ==========================  =============================================================
   script                      result
   ==========================  =============================================================
   ``make check-targets``      every target met, after failing on each broken target
                               (54.2% starting, 61.3% placed utilization; 8 chains of 1,273
                               to 1,274 and 22 flip-flops)
   ``make cell-count``         109,887 synthesized, 126,234 placed, 132,793 final; SLVT
                               12.0% of final cells (10.9% of area)
   ``make fourstate``          FOURSTATE PASS
   scan shift simulation       SCAN PASS on the final netlist (1,338 shift cycles, traced
                               chains match the stitch record), after failing on a cut chain
                               and on a chain one flip-flop short
   report-clock, CLOCK_CHECK   PASS at SS (43.9 ps) and FF (38.7 ps), 0 of 11,293 pins
                               over 45 ps
   trunk report                FAIL: 48 of 297 trunk nets with shapes below M6 outside
                               their pin windows (after failing on its bad input)
   ``make eco-wires``          PASS: every trunk wire unchanged (297 nets) from before the
                               first repair round to the final database
   ``make handoff``            10 of 10 judged read-backs pass (SPEF with the func SDC at
                               SS: setup 1.11 ps, hold 30.65 ps; the SS model within
                               12.5 ps of flat timing at every port); the trunk report,
                               read by no tool, is recorded as FAIL
   ==========================  =============================================================

7 Release 1.2
=============

Release 1.2 is cut from 3aca9cf, the commit of this run. ``signoff run
signoff/mullein_dmc.toml --release`` ran on r22's final database from a
clone of a939b71, with r22's build folder and an output folder of its own,
after r22's own sign-off run had ended and while its project scripts ran
(08:23 to 08:38 UTC). a939b71 is 3aca9cf with r22's ``runs/signoff.csv``.
It gave SIGNOFF PASS at the release bars, with 29 checks passing and five
not applicable; ``report.json`` records ``"release": true`` and no check
left unrun:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 798 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS mullein_dmc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The block is not signed off as the requirements define it: the trunk
report fails (section 3). Releases 1.0 and 1.1 stay buildable from their
commits.

8 Attempts and what stands
==========================

- Clock transition at SS and FF (DR-11): met in r18 and again in r22, a
  release run.
- Trunk wire by pin window (DR-14): three attempts, each with its record:
  attempt 1 (f7d05ca, run r18, all windows open, rounds) 70 of 297 nets
  failing and 18 routing violations; attempt 2 (planning again from the
  spliced database, r16's routed database only) 65 to 55; attempt 3
  (3aca9cf, runs r20 and r22) 48 of 297, no routing violation. The 48 nets
  stay in ``signoff/pending`` with their figures, and the cause of what is
  left is in run record r20 and r21, section 1: mostly M6 to M5 to M6 drops
  into windows of other trunk nets.
- Port skew: 55.0 ps of the 62.5 ps limit at SS (r16: 33.6 ps, r18: 53.0
  ps); it passes, with less room than in release 1.1.
- Sign-off setup at SS is +1.11 ps, after the second post-route repair
  round; a small change of the design can take it below zero.

9 Not run or not checked
========================

- ``make report-clock`` ran on the final database only; r22's figures at
  the tree and at global route are taken as r18's from the equal logs and
  metrics (section 1), not measured again.
- The second post-route repair round overwrote the first round's logs and
  reports, so round 1's estimate after the repair and its drift are not
  read (section 4).
- The trunk repair's check (``drt::check_drc``) marks 825 shapes (189, 268, 155 and 213 in the four strips) of
  nets that the repair did not change, on the routed database before the
  repair as well; the sign-off routing check passes the final database, and
  those markers were not examined one by one.
- No fourth attempt at the trunk windows ran.
