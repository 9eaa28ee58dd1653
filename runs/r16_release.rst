.. ============================================================================
.. r16_release.rst
.. Run of one commit (r16), from which release 1.1 is cut
.. ============================================================================

==============================================
r16 Run of one commit and release 1.1
==============================================

Run r16 is one ``make -k signoff NUM_CORES=12`` from a fresh clone of commit
ff03c1c with an empty build folder (a link to a new folder under
``/var/cache``), and no change to the clone while it ran, from 14:42 to
17:30 UTC (2 h 48 min, 20.6 GB at most). Release 1.1 is cut from ff03c1c.
Its flow is that of e2300a5: the trunk guide step after global routing, and
the post-route repair that reroutes only the nets that it changed, with the
trunk wires held (run record r15). The RTL is the frozen RTL of b69a578.
Figures that rest on the SRAM views are estimates, since those views are
typical-only.

Every figure below that run record r15 also gives is the same in r16: the
flow is deterministic at a fixed thread count, and r15's stages ran the same
scripts, although its checkout moved between stages.

1 Stages
========

The flow's own figures (SS, func, flow SDC):

.. table:: Stages of r16

   ==========================  =============================================================
   stage                       figure
   ==========================  =============================================================
   synthesis                   6.0 min
   floorplan, placement        126,234 instances, 15,402.8 um2 of standard cells; 13.9 min
   tree                        58 clock gates sized to ICGx4, 721 of 976 trunk cells moved
                               clear of the straps (611.2 um), 2,877 hold buffers; 8.6 min
   global route                overflow 0; setup +30.0 ps, hold +10.0 ps, no slew or
                               capacitance violation (global-route parasitics); guide step:
                               33 runs below M6 raised (82.7 um), 64 M6 and M7 runs moved
                               off the strap pairs; 22.9 min
   detailed route              0 violations, 822,921 um, 1,546,271 vias; 39.0 min on 12
                               threads, 20.6 GB
   post-route repair           30.5 min in all (below)
   final                       132,533 instances, 16,255.5 um2 of standard cells, SLVT on
                               12.0% of cells and 10.9% of area
   ==========================  =============================================================

2 Post-route repair, r14 against r16
====================================

.. table:: Post-route repair, release 1.0 (r14) against release 1.1 (r16)

   ===============================  ===========================  ===========================
   figure                           r14 (whole reroute)          r16 (changed nets only)
   ===============================  ===========================  ===========================
   extracted before                 setup +6.9, hold +6.1 ps,    setup +7.6, hold +6.0 ps,
                                    25 pins over 75 ps           12 pins over
   slew swaps before the repair     14 drivers to SLVT           9 drivers to SLVT
   cells new or changed             392                          340
   nets rerouted                    every signal net             850 rerouted, 117 new nets;
                                                                 131,483 wires kept
   detailed route                   83.6 min, 0 violations       2 attempts on 12 threads:
                                                                 the first stopped with
                                                                 DRT-1231 after 7.8 min, the
                                                                 second ended with 0 in
                                                                 12.3 min
   repair's estimate after repair   setup +8.6, hold +10.0 ps    setup +10.3, hold +10.0 ps
   extracted after the route        setup -30.6 ps on 19         setup -0.7 ps on 1
                                    endpoints                    endpoint
   drift                            39.2 ps                      11.0 ps
   swaps after the route            106 cells                    35 cells (32 setup, 3 slew)
   after the swaps                  setup +5.30, hold +8.14 ps   setup +9.29, hold +8.24 ps
   trunk wires changed by it        not compared (r13: one net   0 of 242
                                    taken below M6)
   ===============================  ===========================  ===========================

.. code-block:: text

   [INFO FLW-0941] 785 nets touched, wires of 668 destroyed
   [INFO FLW-0974] 242 trunk wires held for the detailed route
   [ERROR DRT-1231] Pin u_checker.bank\[25\].act_to_column\[2\]$_DFF_P_/SI does not have access point
   [INFO FLW-0976] net100544: wire destroyed, its pin u_checker.bank\[25\].act_to_column\[2\]$_DFF_P_/SI had no access point
   [INFO FLW-0952] setup swap round 1: worst setup slack -0.68 ps before, 32 cells to SLVT, worst setup slack 9.29 ps, worst hold slack 8.24 ps
   [INFO FLW-0955] slew swap round 1: 12 pins over, 3 cells to SLVT, worst setup slack 9.29 ps, worst hold slack 8.24 ps
   [INFO FLW-0962] 35 threshold swaps made on the routed database
   wires kept 131483, rerouted 850, new nets routed 117, nets without a wire after 0
   trunk nets 242: unchanged 242, changed 0
   PASS  every trunk wire unchanged (242 nets)

The DRT-1231 pin is the one of r15, on a net that the repair did not touch;
the stage destroyed that net's wire too and routed again, as it is written
to. The repair's route at twelve threads is seen here for the first time.

3 Sign-off
==========

``signoff run signoff/mullein_dmc.toml --record``, the ``signoff-run``
stage of the same make, gave SIGNOFF PASS with 28 checks passing and six not
applicable:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 429 s
   PASS  electrical   13 of 13 items passed, 475 s
   PASS  slack        42 of 42 items passed, 481 s
   PASS  drc          3 of 3 items passed, 736 s
   PASS  ir           2 of 2 items passed, 850 s
   PASS  clocks       16 of 16 items passed, 892 s
   PASS  routing      6 of 6 items passed, 941 s
   SIGNOFF PASS mullein_dmc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

From the run's ``report.json``, beside r14's figures (run record r14):

.. table:: Sign-off figures, r14 against r16

   ==============================  =============================  =============================
   figure                          r14                            r16
   ==============================  =============================  =============================
   setup, func                     +5.30 ps SS, +311.5 TT,        +9.29 ps SS, +312.1 TT,
                                   +376.5 FF                      +377.3 FF
   setup, scan_shift               +1,025.9 ps SS                 +1,025.9 ps SS
   hold, both modes                +8.14 ps FF                    +7.91 ps FF (+17.4 TT,
                                                                  +31.2 SS)
   clock transition (sign-off's,   38.2 ps, 0 of 8,939 register   38.2 ps, 0 of 8,939 register
   typical only)                   clock pins over 45 ps          clock pins over 45 ps
   clock skew (sign-off's)         not on record                  82.9 ps
   port skew, clk_core             33.4 ps SS                     33.6 ps SS
   static drop                     2.09% (14.6 mV), estimate      2.09% (14.6 mV), estimate
   power, workload at TT           47.08 mW, estimate             47.08 mW, estimate
   cell area                       16,255.7 um2                   16,255.5 um2
   wire length                     823,404 um                     823,543 um, 1,547,920 vias
   ==============================  =============================  =============================

``--record`` wrote the 15 figures to ``runs/signoff.csv``; they differ from
r14's in cell area, hold, power, setup and wire length, and the file of r16
is committed as 9e0ea16.

``make report-clock`` on the final database (extracted, func SDC), slow
corner: clk_core network latency 269.3 to 433.3 ps rising and 296.8 to
471.6 ps falling, skew 163.9 and 174.9 ps with the SRAM clock pins counted;
clk_safe 178.6 to 213.1 ps, skew 34.5 ps; fast corner: clk_core 168.5 to
271.1 ps, skew 102.7 ps. r14 did not keep this report, so the clock latency
and skew of the guide step are compared with r15's only, which they equal.

The same report gives the transition on every pin of the clock nets, at the
slow and the fast corner:

.. code-block:: text

   Clock transition at slow: 11183 pins, worst 56.4 ps at clkbuf_4_13__f_u_check_timing.g_fsp[2].table_clock/A, 189 over 45 ps
   Clock transition at fast: 11183 pins, worst 50.4 ps at clkbuf_4_13__f_u_check_timing.g_fsp[2].table_clock/A, 20 over 45 ps

The requirements ask for 45 ps on clock nets, and the grade script sets
45 ps on clock paths (``set_max_transition 45 -clock_path``). The sign-off
command judges clock-pin slew at typical only (38.2 ps, its ``clocks``
check), and its ``electrical`` check holds 75 ps on every pin at each
corner, so neither sees these pins. At SS the pins over 45 ps are the
inputs of buffers behind the timing-table clock gates (up to 56.4 ps) and
register clock pins of leaves such as the one of read-queue entry 3 (up to
52.6 ps). A probe on the final database at SS (a Tcl session of its own,
not kept in the project) put the 189 pins on 17 nets: 16 of them driven by
a BUFx24 with 6 to 18 loads, the root nets of the timing-table clock gates'
trees (six nets, up to 56.4 ps), of ``active_clock`` and of three queue
entries, and six nets of the fifth level of ``clk_core_regs`` (up to
53.7 ps), and one by a BUFx4f (52.9 ps). These are the tree's wide, long
upper nets on M6 and M7, so the remedy lies in the tree's fan-out above the
leaves, which no run has tried. By the project's own measure the design
misses the clock transition limit at SS and FF. This was read in this run for the first
time; r14 and r15 ran the same report on the same tree but their records do
not give its transition lines, and r16's database equals r15's. The item is
listed in ``signoff/pending`` (clock_transition).

4 The project's scripts
=======================

The project's scripts ran in the same make on r16's final database:

.. table:: Project scripts on r16

   ==========================  =============================================================
   script                      result
   ==========================  =============================================================
   ``make check-targets``      every floorplan and scan target met (after failing on each
                               broken target): 54.2% starting and 61.3% placed utilization,
                               SRAM keep-outs 2% filled, chains of 1,273 to 1,274
                               flip-flops and 22 (clk_safe)
   ``make cell-count``         109,887 synthesized, 126,234 placed, 132,533 final instances;
                               SLVT 22.1%, 11.6% and 12.0% of cells
   ``make fourstate``          FOURSTATE PASS, after failing on its bad input
   scan shift simulation       SCAN PASS: 8 of 8 chains shift on the final netlist (1,273
                               and 1,274 flip-flops, 22 in chain 7), after failing on its
                               bad input
   ``make eco-wires``          PASS: every trunk wire unchanged by the post-route repair,
                               after failing on its bad input
   trunk report                FAIL: 3 of 242 trunk nets with wire below M6 beyond pin
                               stubs; 94.3% of 8,699.1 um of trunk wire on M6 and M7
   ``make handoff``            10 of 10 judged read-backs pass (below)
   ==========================  =============================================================

.. code-block:: text

   FAIL  clknet_0_u_sched_timing.active_clock: M2 0.8 M3 6.0 M4 1.0 M5 0.9 M6 40.2 M7 25.0 (longest segment below M6 2.27 um)
   FAIL  clknet_0_u_write_queue.g_entry\[12\].entry_clock: M2 0.1 M3 0.7 M4 1.6 M5 3.1 M6 60.8 M7 17.6 (longest segment below M6 2.01 um)
   FAIL  clknet_5_21__leaf_clk_core_regs: M2 0.2 M3 1.2 M4 1.6 M5 5.1 M6 32.4 M7 56.7 (longest segment below M6 3.93 um)
   FAIL  3 trunk nets with wire below M6 beyond pin stubs

.. table:: Trunk report, release 1.0 against release 1.1

   ============================  ==================  ==================
   figure                        r14 final           r16 final
   ============================  ==================  ==================
   failing trunk nets            15 of 242           3 of 242
   trunk wire on M6 and M7       93.1% of 8,699 um   94.3% of 8,699.1 um
   trunk wire below M6           about 600 um        499.8 um
   ============================  ==================  ==================

The trunk report's failure is the make's only error (``rc 2``); under
``-k`` every other target ran. The hand-off read-backs
(``build/handoff/readback.txt``):

.. code-block:: text

   GDS                    pass  0 of 3 checks of mullein_dmc.gds failed
   LEF abstract           pass  0 of 15 checks of mullein_dmc.lef failed
   LEF with Liberty       pass  mullein_dmc 233.253 x 116.627 um with 141 of 141 signal pins connected
   Liberty, SS vs flat    pass  0 port checks differ by more than 12.5 ps or are missing
   netlist                pass  132533 instances, 132590 nets, 141 ports linked; supply ports: none
   netlist with supplies  pass  253475 instances, 132592 nets, 143 ports linked; supply ports: VDD VSS
   SPEF, SDC func         pass  read at SS, 428 unannotated drivers all without load, setup 9.29 ps, hold 31.15 ps
   SPEF, SDC scan_shift   pass  read at SS, 428 unannotated drivers all without load, setup 1025.95 ps, hold 31.81 ps
   SDC sources            pass  0 of 4 checks failed: the SDCs source only files of the hand-off
   pin order              pass  0 of 5 checks of mullein_dmc_pins.txt failed
   clock trunk report     FAIL  3 trunk nets with wire below M6 beyond pin stubs
   pass  0 of 10 read-backs failed

5 Release 1.1
=============

Release 1.1 is cut from ff03c1c, the commit of this run. ``signoff run
signoff/mullein_dmc.toml --release`` ran on r16's final database from a clone
of 9e0ea16, with r16's build folder and an output folder of its own, after
r16's own sign-off run had ended and while its hand-off ran. 9e0ea16 is
ff03c1c with r16's ``runs/signoff.csv``, the trunk repair stage and a fold of
the flow's path-shape loops (fb1d513, b47a933; flow files, which the
sign-off command does not read: it reads the build folder). It gave SIGNOFF
PASS at the release bars, with 29 checks passing and five not applicable;
``report.json`` records ``"release": true`` and no check left unrun:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 982 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS mullein_dmc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The requirements count the block as signed off when one ``make signoff``
gives SIGNOFF PASS and every project script passes. The trunk report fails
on 3 of 242 trunk nets, so **release 1.1 is not signed off**. The miss
stands after six attempts with their records (run records r12 trunks and
r15) and stays in ``signoff/pending``. A seventh, the trunk repair after the
detailed route, came after this release and took r16's routed database to 0
failing trunk nets (development run r17); it is not in release 1.1. The
requirements' 45 ps on clock nets is also missed at SS and FF by the
project's own report (section 3), which the sign-off command does not judge
there.

6 Not run or not checked
========================

- The clock transition at SS and FF exceeds 45 ps on 189 and 20 clock-net
  pins (section 3); no run has tried to meet it, and ``make report-clock``
  reports it without failing.

- The clock latency and skew of ``make report-clock`` have no r14 figure to
  set beside them (r14 did not keep that report).
- The GDS holds no layout for the six SRAMs (the kit's register file has
  none), and the figures that rest on the SRAM views are estimates.
- The release run read r16's build folder from a checkout (9e0ea16) whose
  flow files differ from ff03c1c; the sign-off command does not read those
  files, but the run is not from ff03c1c itself.
