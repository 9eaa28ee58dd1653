.. ============================================================================
.. r18_tree_windows.rst
.. Run of one commit with the tree held to 36 ps a net and the trunk repair
.. by pin window
.. ============================================================================

====================================================================
r18 Run of one commit: clock tree by net, trunk repair by pin window
====================================================================

Run r18 is one ``make -k signoff NUM_CORES=12`` from a fresh clone of commit
f7d05ca with an empty build folder (a link to a new folder under
``/var/cache``) and no change to the clone while it ran, from 22:18 to
01:19 UTC (3 h 0 min; ``make`` rc 2 under ``-k``). It was started as the release run of release 1.2, after two starts of the same kind that were stopped in
placement and at the tree when a test of the trunk repair found faults in
it (59c7d40, f7d05ca). The RTL is the frozen RTL of b69a578. Figures that
rest on the SRAM views are estimates, since those views are typical-only.

r18 meets the requirements' 45 ps of clock transition at SS and FF, which
no earlier run did, but the sign-off command gives **SIGNOFF FAIL**
(routing, drc, electrical), and two project scripts fail (trunk report,
``make eco-wires``). **No release is cut from r18**; release 1.1 (ff03c1c,
run r16) stays the current release.

1 Stages
========

.. table:: Stages of r18 against release run r16

   ==========================  ==============================  ==============================
   stage                       r16 (ff03c1c)                   r18 (f7d05ca)
   ==========================  ==============================  ==============================
   synthesis                   6.0 min                         5.9 min
   floorplan, placement        126,234 instances, 13.9 min     126,234 instances, 15.6 min
                                                               (a test ran beside it)
   tree                        29 leaves split; 2,877 hold     29 leaves split, 55 tree nets
                               buffers; 8.6 min                split and 4 buffers sized to
                                                               BUFx24, 0 nets over 36 ps at
                                                               the tree; 2,674 hold buffers;
                                                               11.4 min
   global route                overflow 0; setup +30.0,        overflow 0; setup +30.3,
                               hold +10.0 ps; 22.9 min         hold +10.0 ps; 24.6 min
   detailed route              0 violations, 39.0 min,         0 violations, 37.9 min,
                               20.6 GB                         20.9 GB
   trunk repair                not in the flow                 2 rounds, 17 min (section 5)
   post-route repair           30.5 min                        28 min (section 6)
   final                       132,533 instances,              132,765 instances,
                               16,255.5 um2, SLVT 12.0%        16,297.2 um2, SLVT 12.0% of
                                                               cells (10.9% of area)
   ==========================  ==============================  ==============================

2 The tree's upper nets in r16
==============================

``make report-clock`` of this commit (flow/clock_nets.tcl gives each clock
net's driver, loads, capacitance, wire and the transition at its worst load)
was run on release run r16's databases after the tree (placement
parasitics), after global routing (global-route parasitics) and on its final
database (extracted). The 17 nets with a load over 45 ps at SS after
extraction, which hold r16's 189 pins:

.. table:: r16's clock nets over 45 ps at SS (capacitance and wire extracted, SS; transition at the worst load, ps)

   ==============================================  ===========  =====  ======  =======  =====  =====  =====  =====  ======  =====  =====
   net                                             driver       loads  pin fF  wire fF  M6 um  M7 um  below  tree   global  final  final
                                                                                                      M6 um  SS     SS      SS     FF
   ==============================================  ===========  =====  ======  =======  =====  =====  =====  =====  ======  =====  =====
   clknet_0_u_check_timing.g_fsp[2].table_clock    BUFx24       16     36.25   11.41    45.1   33.7   4.4    64.1   61.6    56.4   50.4
   clknet_0_u_sched_timing.g_fsp[0].table_clock    BUFx24       16     36.25   11.28    44.8   22.0   8.3    50.1   55.7    53.9   46.9
   clknet_0_u_sched_timing.g_fsp[2].table_clock    BUFx24       16     36.25   11.56    41.7   28.8   5.0    51.1   56.1    53.9   46.6
   clknet_5_20__leaf_clk_core_regs                 BUFx24       17     38.51   13.02    36.9   50.9   6.2    52.8   57.2    53.7   44.7
   net105170                                       BUFx4f SLVT  6      4.17    13.00    12.9   0.0    48.8   46.3   47.2    52.9   31.3
   clknet_0_u_check_timing.g_fsp[0].table_clock    BUFx24       16     36.25   14.01    53.0   33.2   5.5    57.5   53.2    52.7   43.7
   clknet_5_26__leaf_clk_core_regs                 BUFx24       18     40.78   13.04    41.4   46.7   6.4    55.7   58.9    51.8   41.2
   clknet_0_u_check_timing.g_fsp[1].table_clock    BUFx24       16     36.25   11.89    46.1   30.9   7.6    57.2   52.7    51.0   42.5
   clknet_0_u_sched_timing.active_clock            BUFx24       16     36.25   9.66     40.2   25.0   8.7    52.0   55.9    49.6   41.8
   clknet_5_27__leaf_clk_core_regs                 BUFx24       14     38.96   11.40    46.2   33.6   5.2    48.0   54.0    48.9   39.1
   clknet_0_u_read_queue.g_entry[9].entry_clock    BUFx24       6      13.59   21.51    55.4   46.1   2.1    51.5   48.7    48.2   41.6
   clknet_5_21__leaf_clk_core_regs                 BUFx24       17     38.51   13.01    32.4   56.7   8.1    50.0   54.8    48.1   37.1
   clknet_0_u_sched_timing.g_fsp[1].table_clock    BUFx24       16     36.25   10.45    40.6   24.4   6.7    51.6   52.9    48.0   39.4
   clknet_0_u_write_queue.g_entry[0].entry_clock   BUFx24       6      13.59   19.01    55.6   33.1   2.3    46.0   49.9    47.6   42.0
   clknet_5_13__leaf_clk_core_regs                 BUFx24       14     31.72   14.35    44.7   55.4   3.5    54.0   49.7    47.0   37.7
   clknet_5_23__leaf_clk_core_regs                 BUFx24       14     31.72   12.04    32.4   44.1   4.8    46.1   47.7    45.6   35.6
   clknet_0_u_read_queue.g_entry[14].entry_clock   BUFx24       6      13.59   21.20    70.8   29.3   3.2    38.9   42.7    45.4   37.8
   ==============================================  ===========  =====  ======  =======  =====  =====  =====  =====  ======  =====  =====

Every BUFx24 here is the LVT cell. The sixteen BUFx24 nets already read 40.5
to 46.3 ps at their driver's output at SS after extraction, with 32 to
41 fF of pin load and 9 to 14 fF of wire (14 to 18 loads, each BUFx24 input
2.3 fF at SS), so the cause is the load and wire on one driver, which the
tree builder left, and not the estimate: these nets read higher on
placement parasitics (up to 64.1 ps) than extracted (56.4 ps), because the
placement estimate takes clock wire on M5 and they run on M6 and M7. The
leaf split (30 ps at SS at the tree) looked at register clock pins only.
net105170 is a leaf with a long-wire repeater (a BUFx4f of SLVT) that drives
four register clock pins and two BUFx6f, 58.9 um across. The register pins
of read-queue entry 3 that sign-off's own SS data put at 52.6 ps (section 4)
are on it.

The ratios of extracted transition to the estimates on r16's clock nets set
the aims at each stage (specification, clock structure): upper nets came
out at most 1.17 times the placement estimate at SS and 1.23 at FF, leaves
at most 1.49 at SS, and of the nets over 30 ps at global route, upper nets
rose by up to 1.33 times and leaves by up to 1.16.

3 The tree in r18
=================

The tree step of 5ba3250 (flow/post_cts.tcl) holds every net of the tree
driven by a buffer to 36 ps on placement parasitics at the corners loaded:
a smaller driver becomes a BUFx24 and a BUFx24's net is split in two, the
copy beside the buffer below a clock gate or a port and at the half's
centre elsewhere; it runs before the SRAM taps and again after them. In
r18:

.. code-block:: text

   [INFO FLW-0936] tree before the SRAM taps, pass 1: 46 clock nets over 36 ps, 46 changed
   [INFO FLW-0936] tree before the SRAM taps, pass 2: 10 clock nets over 36 ps, 10 changed
   [INFO FLW-0936] tree before the SRAM taps, pass 3: 0 clock nets over 36 ps, 0 changed
   [INFO FLW-0936] tree after the SRAM taps, pass 1: 2 clock nets over 36 ps, 2 changed
   [INFO FLW-0936] tree after the SRAM taps, pass 2: 1 clock nets over 36 ps, 1 changed
   [INFO FLW-0936] tree after the SRAM taps, pass 3: 0 clock nets over 36 ps, 0 changed
   [INFO FLW-0937] 55 tree nets split and 4 buffers sized to BUFx24; 0 nets over 36 ps:

The step looks at nets driven by a buffer only: the output net of a clock
gate, which now drives the buffer and its copies side by side, is not held,
and ``u_check_timing.g_fsp[0].table_clock`` read 38.6 ps at the tree (the
worst pin there) and 39.1 ps extracted. ``make report-clock`` at each stage
(``build/flow/reports/.../clock_nets_*``):

.. table:: Clock transition on clock-net pins, r16 against r18 (ps)

   =============================  ===============================  ===============================
   stage and corner               r16                              r18
   =============================  ===============================  ===============================
   tree, SS (placement)           64.1, 207 of 11,183 over 45      38.6, 0 of 11,293 over 45
   tree, FF (placement)           59.5, 43 over                    33.2, 0 over
   global route, SS               61.6, 229 over                   41.4, 0 over
   global route, FF               55.9, 51 over                    40.4, 0 over
   final, SS (extracted)          56.4, 189 over                   41.7, 0 over (PASS)
   final, TT (sign-off's clocks   38.2 at register clock pins      35.2 at register clock pins
   check)
   final, FF (extracted)          50.4, 20 over                    36.5, 0 over (PASS)
   =============================  ===============================  ===============================

The worst pin of r18's final database at SS is ``clkbuf_leaf_6_clk_core/A``
on net105187 (a BUFx12 of SLVT with five loads, 35.8 ps at the tree, 41.7 ps
extracted: 1.16 times). The worst leaf at global route (write-queue entry
19, 41.4 ps) stayed under 45 ps at SS. ``make report-clock
CLOCK_CHECK=1``, which ``make signoff`` runs on the final database:

.. code-block:: text

   Clock transition at slow: 11293 pins, worst 41.7 ps at clkbuf_leaf_6_clk_core/A, 0 over 45 ps
   PASS  clock transition at slow: 0 of 11293 clock-net pins over 45 ps
   Clock transition at fast: 11293 pins, worst 36.5 ps at clkbuf_leaf_6_clk_core/A, 0 over 45 ps
   PASS  clock transition at fast: 0 of 11293 clock-net pins over 45 ps

.. table:: Clock figures, r16 against r18 (final database; sign-off's where named)

   =================================  =======================  =======================
   figure                             r16                      r18
   =================================  =======================  =======================
   clk_core latency at SS (report-    269.3 to 433.3 ps        264.9 to 427.9 ps
   clock, rise, SRAM pins counted)
   clk_core skew at SS, same          163.9 ps                 163.0 ps
   clk_core latency and skew at FF    168.5 to 271.1, 102.7    167.6 to 272.3, 104.7
   clk_safe latency, skew at SS       178.6 to 213.1, 34.5     178.9 to 213.4, 34.5
   sign-off clock skew                82.9 ps                  87.6 ps
   sign-off mean clk_core arrival     337.3 ps (port regs)     326.1 ps
   port skew, clk_core, SS            33.6 ps (limit 62.5)     53.0 ps
   hold buffers after the tree        2,877                    2,674
   setup, hold at global route        +30.0, +10.0 ps          +30.3, +10.0 ps
   sign-off setup, func               +9.29 SS, +312.1 TT,     +13.42 SS, +271.0 TT,
                                      +377.3 FF                +363.9 FF
   sign-off hold                      +7.91 ps FF              +7.63 ps FF
   =================================  =======================  =======================

Port skew rose by 19.4 ps, to 53.0 ps of the 62.5 ps limit: the port
register ``u_checker.dp_wr_ptr[1]`` is clocked 53 ps after the mean. The
port skew passes, with less room than in r16; the tree step does not
balance what it splits.

4 The sign-off command on clock slew
====================================

The pending row ``clock_transition`` says that the sign-off command judges
clock-pin slew at typical only and that its electrical check does not hold
the grade script's 45 ps on clock paths. The command's own output for r16
(build folder of release run r16, ``signoff/mullein_dmc``), for the
register clock pin ``u_read_queue.g_entry[3].stored_dependency[0]$_DFF_P_/CLK``,
one of the 189 pins of ``make report-clock`` at SS (52.6 ps there):

.. code-block:: text

   timing/func/SS/effective.sdc, line 463:
   set_max_transition -clock_path 0.045000 [get_clocks {clk_core}]

   timing/func/SS/sta.tsv (the register's clock pin, rise and fall slew at SS, ns):
   register	u_read_queue.g_entry[3].stored_dependency[0]$_DFF_P_/CLK	0	0	1	0	0.052591	0.042486

   report.json, check electrical, item slew/func/SS:
   0 pins over; worst place98150/A 0.07265 ns (at most 0.075)

   report.json, check clocks, item slew/func/TT (the only slew item of the check in func):
   38.16 ps (at most 45), u_read_queue.g_entry[3].stored_dependency[0]$_DFF_P_/CLK; 0 of 8939 pins over

The command read the pin at 52.6 ps at SS in its own timing data, with the
grade script's 45 ps clock-path limit in its effective SDC, and its
electrical item at SS applied 0.075 ns to every pin and counted 0 pins
over; its clocks check has slew items at TT only. In r18 the same data read
at most 37.7 ps at a register clock pin at SS (``u_write_queue.g_entry[8].
stored_address[23]$_DFF_P_/CLK``), 35.2 at TT and 35.1 at FF, none over
45 ps. The miss leaves ``signoff/pending``; ``make report-clock
CLOCK_CHECK=1`` stays in ``make signoff`` as the stand-in for SS and FF.

5 Trunk wire by pin window
==========================

The trunk report of 005fe62 judges each shape below M6 by the windows of
its net's pins (0.6 um round each pin's box; specification, clock
structure). It fails on its bad input (a trunk drawn on M3, and a 0.5 um M5
jog 5 um from the pins, which the 2.0 um rule passed):

.. code-block:: text

   FAIL  clknet_1_0_0_clk_core_regs (clk_core): M3 10.0; below M6 0.00 um in pin windows, 1 shapes (10.02 um) outside: M3 10.02 um at (22.15 21.07)
   FAIL  clknet_0_u_read_queue.g_entry\[21\].entry_clock (clk_core): M5 0.5 M6 10.0; below M6 0.00 um in pin windows, 1 shapes (0.52 um) outside: M5 0.52 um at (66.81 22.43)

.. table:: Trunk wire by clock and layer (um) and by pin window

   ==========================  ==================  ==================  ==================
   figure                      r16 final           r17 final           r18 final
   ==========================  ==================  ==================  ==================
   trunk nets                  242                 242                 297
   clk_core M2 / M3 / M4 / M5  80.6 / 137.1 /      81.2 / 133.5 /      80.9 / 162.2 /
                               148.6 / 125.7       149.0 / 119.9       174.5 / 143.0
   clk_core M6 / M7            4,710.3 / 3,308.3   4,720.5 / 3,344.8   5,156.4 / 3,716.4
   clk_safe M2 to M5           7.8                 7.8                 4.3
   clk_safe M6 / M7            92.3 / 88.4         92.3 / 88.4         93.5 / 91.7
   all, on M6 and M7           8,199.3 (94.3%)     8,246.0 (94.4%)     9,056.6 (94.1%)
   below M6 inside windows     378.6               381.7               478.1
   below M6 outside windows    121.2               109.6               87.2
   failing nets by window      112 of 242          109 of 242          70 of 297
   failing by the 2.0 um rule  3                   0                   not run
   ==========================  ==================  ==================  ==================

r16's and r17's columns come from the report of 005fe62 run on their final
databases; r18's by layer are from its database before the post-route
repair (its final report gives 9,621.9 um in all, 94.1% on M6 and M7).

The trunk repair of f7d05ca routed every trunk net failing by window:

.. code-block:: text

   [INFO FLW-0992] trunk repair: 119 trunk nets with wire below M6 outside their 0.6 um pin windows to route, 0 left as routed
   [WARNING FLW-0989] trunk repair: 6 violations in the scratch route (...); 5 trunk nets keep their routed wires and the others are routed once more: ...
   [INFO FLW-0992] trunk repair: 114 trunk nets with wire below M6 outside their 0.6 um pin windows to route, 5 left as routed
   [INFO FLW-0999] trunk repair: 114 trunk wires spliced, 70 trunk nets left with wire below M6 outside their 0.6 um pin windows

The second scratch route came to 0 violations at its last iteration (276,
111, 75, 39 ... 2, 2, 0), yet 65 of the 114 spliced nets still have a shape
outside their windows. A probe of the same repair on r16's routed database
(three rounds, then three more that planned again from the spliced
database: 65, 60, 56 and 55 failing nets) found why: of 121 shapes left
outside their own windows after such a round, 52 run between two windows of
the same net (a buffer and its copy side by side, an ICG and its buffer),
and 69 lie in the window of another net being routed, since the scratch
design opens M2 to M5 in the union of all planned nets' windows. None lay
in a closed area. A repair that opens only each net's own windows (nets in
batches whose windows are apart) is the next attempt; replanning from the
spliced database is not (65 to 55 in three rounds). The report judges each
shape against one window, as the specification states; a shape that spans
two windows of its own net fails it.

The spliced wires also broke routing rules: the sign-off command's routing
check reads 18 violations (corner spacing on M3 to M5, end-of-line on M4),
each between a trunk net of the repair, or a copy's net, and a neighbour,
and its DRC check 3 markers (M3.S.6, M4.S.2) at 64.5, 81.7 to 86.7 um. The
likely cause, which no run has checked: in the scratch design every other
net is special wiring, and the router may not apply corner and end-of-line
spacing against special wiring as it does between regular nets; r17's
three nets met none of these rules, r18's 114 nets broke 18.

6 Post-route repair
===================

.. table:: Post-route repair, r16 against r18

   ===============================  ===========================  ===========================
   figure                           r16                          r18
   ===============================  ===========================  ===========================
   extracted before                 setup +7.6, hold +6.0 ps,    setup +2.7, hold -1.1 ps,
                                    12 pins over 73 ps           35 pins over 73 ps
   slew swaps before the repair     9 drivers to SLVT            12 drivers (16 setup)
   cells new or changed             340                          533 (49 slew buffers,
                                                                 112 hold buffers)
   nets rerouted                    850, 117 new;                1,249, 161 new;
                                    131,483 wires kept           131,272 wires kept
   detailed route                   DRT-1231 retry, 7.8 +        DRT-1231 retry (pin
                                    12.3 min                     u_write_queue.g_entry[10].
                                                                 stored_head[1]/D), 7 + 11 min
   estimate after repair            setup +10.3, hold +10.0      setup +1.7, hold +10.0
   extracted after the route        setup -0.7 ps                setup -9.7 ps
   drift                            11.0 ps                      11.4 ps
   swaps after the route            35 (32 setup, 3 slew)        72 (65 setup, 7 slew);
                                                                 15 pins over 73 ps left,
                                                                 their drivers already SLVT
   after the swaps                  setup +9.29, hold +8.24      setup +13.42, hold +7.63
   trunk wires changed              0 of 242                     2 of 297 (eco-wires FAIL)
   ===============================  ===========================  ===========================

Eight of the fifteen pins left over 73 ps are over the 75 ps limit at SS
(worst ``place91689/A`` 83.5 ps, ``place91688/A`` 78.7 ps): the repair's
swaps have no stronger cell left, and nothing after them repairs slew.
``make eco-wires`` fails on two trunk nets whose wires the repair's route
changed, ``clknet_leaf_7_clk_core`` and ``u_write_queue.g_entry[17].
entry_clock``, both nets that reach only clock gates or a gate's buffers.

7 Sign-off
==========

``signoff run signoff/mullein_dmc.toml --record`` in the same make:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 359 s
           fail slew/func/SS: 8 pins over; worst place91689/A 0.08345 ns (at most 0.075), place91688/A 0.07873 ns (at most 0.075)
           fail slew/scan_shift/SS: 8 pins over; worst place91689/A 0.08345 ns (at most 0.075), place91688/A 0.07873 ns (at most 0.075)
   FAIL  drc          3 of 5 items passed, 539 s
           fail rule/M3.S.6: 1 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (64.47, 81.67) in mullein_dmc; stock blocks have none
           fail rule/M4.S.2: 2 of 'Min. horizontal spacing between M4 : 40nm' at (64.55, 86.65) in mullein_dmc, (64.51, 86.65) in mullein_dmc; stock blocks have none
   PASS  clocks       16 of 16 items passed, 656 s
   FAIL  routing      5 of 10 items passed, 840 s
   SIGNOFF FAIL mullein_dmc (not signed off): 25 passed; failed: routing, drc, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed: slack 42 of 42 (setup +13.42 ps SS, hold +7.63 ps
FF), clocks 16 of 16 (35.2 ps at TT, port skew 53.0 ps), IR drop 1.65% and
2.09% (14.6 mV, estimate), power 47.28 mW on the workload at TT (estimate),
bench, coverage, mutants, equivalence, LVS, gate-level simulation. Cell
area 16,297.2 um2, wire 827,821 um. ``--record`` wrote runs/signoff.csv in
the clone; it is not committed, since r18 is not signed off and r16's file
stands for release 1.1.

8 The project's scripts
=======================

.. table:: Project scripts on r18

   ==========================  =============================================================
   script                      result
   ==========================  =============================================================
   ``make check-targets``      every target met, after failing on each broken target
                               (54.2% starting, 61.3% placed utilization)
   ``make cell-count``         109,887 synthesized, 126,234 placed, 132,765 final; SLVT
                               12.0% of final cells
   ``make fourstate``          FOURSTATE PASS
   scan shift simulation       SCAN PASS on the final netlist, after failing on its bad input
   report-clock, CLOCK_CHECK   PASS at SS (41.7 ps) and FF (36.5 ps), 0 of 11,293 pins
                               over 45 ps
   trunk report                FAIL: 70 of 297 trunk nets with shapes below M6 outside
                               their pin windows (after failing on its bad input)
   ``make eco-wires``          FAIL: 2 of 297 trunk wires changed by the post-route repair
   ``make handoff``            10 of 10 judged read-backs pass (SPEF with the func SDC at
                               SS: setup 13.42 ps, hold 31.01 ps; the SS model within
                               12.5 ps of flat timing at every port); the trunk report,
                               read by no tool, is recorded as FAIL
   ==========================  =============================================================

9 One more post-route repair round (r19)
========================================

Development run r19 took r18's build folder (copied with its dates) through
``make eco NUM_CORES=8`` in a clone of f7d05ca, one more round of the
post-route repair on r18's final wires, and then ``make -k signoff``
(01:00 to about 01:50 UTC). The round added or changed 93 cells for the
pins that the swaps had left, routed 251 nets again with every one of the
297 trunk wires held, and found no setup or slew miss on its final wires:

.. code-block:: text

   [INFO FLW-0940] 93 new or changed instances, 132680 held in place
   [INFO FLW-0941] 265 nets touched, wires of 251 destroyed
   [INFO FLW-0974] 297 trunk wires held for the detailed route
   [INFO FLW-0947] no setup or slew miss on the final wires, the routed database stands
   PASS  electrical   13 of 13 items passed, 379 s
   FAIL  drc          3 of 5 items passed, 608 s
   FAIL  routing      5 of 10 items passed, 897 s
   SIGNOFF FAIL mullein_dmc (not signed off): 26 passed; failed: routing, drc; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup at sign-off fell to +0.23 ps at SS (r18: +13.42 ps) and hold stood at
+10.0 ps; the routing check reads 17 violations and the DRC check the same
3 markers, all at the trunk repair's wires. A second round clears the data
slew miss, and the flow after r18 runs it when the swaps leave a miss
(``6_eco_again.todo``); that trigger has not run in a flow run. r19's
``make eco`` copied r18's final database as the repair's input, so its
``make eco-wires`` compares the second round alone.

10 Attempts and what stands
===========================

- Clock transition at SS and FF: met in r18 at the first attempt (the tree
  held net by net). It rests on one run; the port skew it left (53.0 ps of
  62.5) and the clock-gate output nets that the step does not hold are
  listed as weaknesses.
- Trunk wire by pin window: attempt 1 (the repair of every failing net in
  one scratch design, with rounds without the nets that violations name)
  left 70 of 297 nets failing and broke 18 routing rules in r18; attempt 2
  (planning again from the spliced database), probed on r16's routed
  database only, went from 65 to 55 in three rounds. No third attempt ran.
- Sign-off: the electrical miss (8 pins at SS) comes from slew that the
  post-route route raised where the swaps have no stronger cell; one more
  repair round cleared it in r19 (section 9), at the cost of setup
  (+0.23 ps). The routing and DRC misses come from the trunk repair
  (section 5) and stand in r19.

11 Not run or not checked
=========================

- No ``signoff run --release`` ran: r18 is not signed off.
- r19's project scripts after its sign-off (scan, trunk report, eco-wires,
  clock report, hand-off) were still running when this record was written
  and are not read here.
- The trunk repair's attempt 2 ran on r16's routed database only, not in a
  flow run; its rounds are not in the flow.
- The aims of the specification's clock section rest on r16's clock nets
  alone; r18 met them with 3.3 ps to spare at SS.
