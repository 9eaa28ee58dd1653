.. ============================================================================
.. r27_rules.rst
.. Run of the clock pin width and the M5 strap offset, with the GDS rule check
.. ============================================================================

================================================================
r27 Clock pins, M5 strap offset and the GDS rule check
================================================================

Run r27 lays out two changes to the flow that follow from the kit's rules in
the GDS: the clock pins are one M7 track wide (0.032 um in place of 0.064
um, which broke M7.W.3 at both clock pins), and the core M5 straps stand at
an offset of 0.309 um in place of 0.300 um, so that the nearest M3 track
that the router may use stands 30 nm beside the short ends of the M3 pads of
the rail-to-M5 via stacks (M3.S.2 asks 25 nm). ``make gds-rules`` measures both families of rules over the
whole die (README, building and testing). The RTL is that of r26. It is one
``make -k signoff NUM_CORES=12`` from a fresh clone with an empty build
folder (a link to a new folder under ``/var/cache``). Figures that rest on
the SRAM views are estimates, since those views are typical-only.

It was started at 11:32 UTC from a fresh clone of 1dacf3f (the clock pins)
with an empty build folder. Before its floorplan the clone took 9c221cc (the
M5 straps at 0.321 um), which changes no input of the synthesis. A probe of
that floorplan's power grid (the M3 pads of all 35,040 supply vias against
the M3 tracks, a script outside the repository) found each VDD pad 18 nm from
the nearest track that the router may use, so the make was stopped in global
placement at 11:44, the clone took b52f614 (0.309 um), the floorplan and
placement results were deleted, and the same ``make -k signoff
NUM_CORES=12`` started again at 11:45 with the synthesis kept. On b52f614's
floorplan the same probe gives 30 nm beside every VDD and VSS pad of the
core grid (27 nm beside 34 other VDD pads). The run ended at 15:52
UTC.

The sign-off command, run within the make, gives **SIGNOFF FAIL on one
group**, the data transition: every data-transition item passes, and the
group fails only because the six pending rows that r26's misses had left
name nothing that fails. Run again from a clone of db24413 (those rows
removed) on r27's build folder with ``--record`` (15:34 to 15:57 UTC), it
gives **SIGNOFF PASS** (28 passed), and ``runs/signoff.csv`` comes from
that run. The project's own scripts fail in three places: the clock trunk report (57 of 293
nets, DR-14), the clock transition at SS on one clock-net pin (48.3 ps
against 45 ps, DR-11), and ``make gds-rules`` in the version that the run
took (section 2).

1 Clock pins and M5 straps
==========================

The clock pins are 0.032 by 0.320 um on M7 (``flow/pins.tcl``), one track
wide and centred on it; the GDS holds them at x = 116.608 to 116.640 um
(clk_core) and 221.248 to 221.280 um (clk_safe). The core M5 straps stand
at an offset of 0.309 um (``flow/pdn.tcl``, specification, power grid). Each
rail-to-M5 via stack has an M3 pad made of the two vias' M3 shapes, 0.090 by
0.028 um and 0.080 by 0.034 um, whose ends are under 36 nm long; the kit holds
the gap beside such an edge to 25 nm (M3.S.2), where the technology LEF lets
the router keep 18 nm. At the platform's 0.300 um each VSS pad stood 3 nm
east of an M3 track and left 21 nm to the nearest usable one; at 0.309 um the
VSS pads stand 12 nm and the VDD pads 24 nm east of a track, and both leave
30 nm.

2 GDS rule check
================

``make gds-rules`` measures Mn.W.3 on M4 to M7 at any length and the M2 and
M3 gaps by edge length over the whole die of the final GDS (README, building
and testing). The version that r27's clone took (155131e) held every pair of
edges to the figure of their lengths, corner to corner as well, and failed
on r27's GDS with 2,107 markers: 2,100 on M3 (S.4-5) and 7 on M2 (S.4-5),
all between edges that do not face each other, such as the ends of wires on
neighbouring tracks (the 20 places that the report lists are 27.0 to 30.0 nm
corner to corner; the reading below finds no facing pair under its figure,
so none of the 2,107 faces). The kit's Mn.S.1 to Mn.S.4-5 speak of the
spacing between two edges, and it gives corners a rule of their own, Mn.S.6
at 20 nm. 23c8207 measures facing edges across (projection) and holds
parallel edges that do not face each other to Mn.S.6. On r27's GDS, with the same command (2.2 minutes):

.. code-block:: text

   M4.W.3 0, M5.W.3 0, M6.W.3 0, M7.W.3 0
   M2.S.1 0, M2.S.2 0, M2.S.3 0, M2.S.4-5 0, M2.S.6 0
   M3.S.1 0, M3.S.2 0, M3.S.3 0, M3.S.4-5 0, M3.S.6 0
   0 markers: PASS

A probe on the routed database before the trunk repair, written to GDS
outside the flow with KLayout's DEF reader and the kit's cell layouts, found
five corner gaps of 18.0 to 18.2 nm (one on M2, four on M3) where the
corners of two shapes on neighbouring tracks nearly meet, which the router's
own check passed; none is left in the final GDS, but nothing in the flow
keeps the router from making them. The same probe without the cells' own M2
gave 36 false M2.S.2 markers beside pins that the cells' M2 completes.

The sign-off command's drc ran on 58 of the die's 288 windows and passed,
with 102,053 markers in rules that stock blocks break. ``signoff run --only
drc --seed 2`` drew 58 other windows, among them the one that holds the
clk_core pin, and passed (103,264 stock markers). Neither draw holds the
clk_safe pin; the check above reads both pins.

3 Stages
========

.. table:: Stages of r26 against r27

   ==========================  ==============================  ==============================
   stage                       r26 (0b822d2)                   r27 (b52f614)
   ==========================  ==============================  ==============================
   synthesis                   110,001 cells, 7.5 min          110,001 cells, 9.3 min (first
                                                               start)
   placement                   126,443 instances, 13.2 min     126,222 instances, 13.5 min
                               global                          global
   tree                        646 hold buffers, 17.3 min      1,960 hold buffers for 1,605
                                                               endpoints, 17.9 min
   global route                overflow 0, setup +30.3 ps,     overflow 0, setup +27.9 ps,
                               hold +10.0 ps, 35.9 min         hold +10.0 ps, 31.2 min
   detailed route              0 violations, 40.9 min          0 violations, 33.6 min
   trunk repair                stands: 44 of 291 left          stands: 131 spliced, one mend,
                                                               57 of 293 left
   post-route repair           two rounds; 11 slew misses      two rounds; 1 slew miss left
                               left                            by the flow's own figure
   final                       132,615 instances,              132,036 instances,
                               16,321.4 um2                    16,256.9 um2
   ==========================  ==============================  ==============================

In the post-route repair, round 1 started at -4.05 ps of setup and 41 pins
over 75 ps; its swaps left +5.80 ps and 10 pins, its repair changed 454
instances and touched 406 nets, and after the reroute and swaps setup was
+8.28 ps, hold +8.23 ps and 1 pin over. Round 2's ``repair_design`` found
nothing, and the pin stayed over by the flow's own figure ("0 setup and 1
slew misses left after the swaps"); the sign-off command's data transition
passes on every item at SS, TT and FF.

4 Sign-off and the project's scripts
====================================

.. table:: Sign-off figures, r26 against r27

   =================================  ======================  ======================
   figure                             r26                     r27
   =================================  ======================  ======================
   verdict in the make                SIGNOFF FAIL (data      SIGNOFF FAIL (six
                                      transition)             pending rows with
                                                              nothing under them)
   verdict, pending rows removed      not run                 SIGNOFF PASS (28
                                                              passed)
   die, core (um2)                    27,204, 26,143          27,204, 26,143
   setup, func, SS / TT / FF (ps)     +10.76 / +312.3 /       +8.28 / +310.2 /
                                      +380.2                  +374.3
   hold, FF (ps)                      +9.15                   +8.23
   routing violations, DRC markers    0, 0                    0, 0
   data transition, worst at SS       100.1 ps, 11 pins over  within 75 ps
   clock slew at TT (clocks check)    38.4 ps                 35.9 ps
   clock skew; port skew clk_core SS  62.4; 33.8 ps           71.3; 55.8 ps (limit
                                                              62.5)
   static IR drop, worst rail         2.10%, 14.7 mV          2.10%, 14.7 mV
                                      (estimate)              (estimate)
   power on the workload at TT        47.44 mW                47.49 mW, 30.2 mW in the
   (estimate)                                                 SRAMs
   cell area, wire                    16,321.4 um2,           16,256.9 um2,
                                      831,852 um              826,184 um
   =================================  ======================  ======================

.. table:: Project scripts on r27

   ==========================  =============================================================
   script                      result
   ==========================  =============================================================
   ``make check-targets``      every target met, after failing on each broken target (54.4%
                               starting and 61.3% placed utilization)
   ``make cell-count``         110,001 synthesized, 126,222 placed, 132,036 final; SLVT
                               11.4% of final cells (10.5% of area)
   ``make fourstate``          FOURSTATE PASS at the shortest power-up, after failing on its
                               bad input
   scan shift simulation       SCAN PASS on the final netlist, after failing on a cut chain
   ``make trunk-report``       FAIL: 57 of 293 trunk nets with wire below M6 outside their
                               windows (70.3 um), 94.1% of 8,961.8 um on M6 and M7
   ``make eco-wires``          PASS, every trunk wire unchanged by the post-route repair (293
                               nets), after failing on its bad input
   ``make report-clock``       FAIL at SS: 1 of 11,226 clock-net pins over 45 ps,
   ``CLOCK_CHECK=1``           ``clkbuf_3_0_0_clk_core_regs/A`` at 48.3 ps; PASS at FF (44.4
                               ps at the same pin)
   ``make handoff``            10 of 10 judged read-backs pass; the SS model within 11.5 ps
                               of flat timing on every judged port check; the trunk report
                               FAIL recorded there
   ``make gds-rules``          FAIL in the run (155131e's reading, section 2); PASS with
                               23c8207's on the same GDS, after failing on its broken layout
   ==========================  =============================================================

The pin over 45 ps at SS is the input of the clock buffer that the trunk
net ``clknet_2_0_0_clk_core_regs`` drives: one BUFx24 and one load across
98 um of M6 and M7. The tree stage left that net at 56.1 ps by its own
estimate and split it no further (FLW-0937); in r26 no clock-net pin was
over. The function checks of the sign-off run passed: bench 16 of 16,
coverage 100% of lines and 99.7% of branches, mutants, gate-level
simulation 24 of 24.

5 What is open
==============

- The clock transition at SS on one trunk net (section 4, DR-11): 48.3 ps
  against 45 ps, ``signoff/pending``.
- The trunk report by pin window (DR-14): 57 of 293 nets.
- The sign-off command's drc reads a draw of the die's windows, and its
  deck misses Mn.W.3 on long shapes and the M2 and M3 gaps by edge length;
  ``make gds-rules`` stands in for those two families over the whole die,
  and the deck's other rules are checked in the drawn windows only.
- The router may leave corner gaps of 18 nm where the corners of two shapes
  on neighbouring tracks nearly meet (section 2): none in r27's final GDS,
  no rule in the flow against them.
- Release 1.3 is not cut.
