.. ============================================================================
.. r14_release.rst
.. Closure run of one commit (r14), from which release 1.0 is cut
.. ============================================================================

==============================================
r14 Closure run of one commit and release 1.0
==============================================

Run r14 is one ``make -k signoff NUM_CORES=12`` from a fresh clone of commit
f1429bc with an empty build folder, and no change to the clone while it ran.
It is a run of one commit, as the design's sign-off requires, and release
1.0 is cut from its commit. The RTL is the frozen RTL of b69a578. f1429bc
holds the post-route stages of 3610bd2 that run r13 used (record r12 and
r13), the refactored threshold swaps of 74a8d83 (the same 106 swaps on r13's
database) and the stand-alone hand-off SDCs. Figures that rest on the SRAM
views are estimates, since those views are typical-only.

An earlier run of this kind, from a clone of 74a8d83, was ended in detailed
routing when its machine was shut down; none of its figures are used. The
machine of r14 is slower: detailed routing took 80.5 minutes on twelve
threads, against 51.7 in r12.

1 Stages
========

The flow's own figures (SS, func, flow SDC) read as follows. Up to the
post-route repair they equal r12's (run record r12 and r13), and the
post-route repair made the same 392 changes as in r13.

.. table:: Stages of r14

   ==========================  =============================================================
   stage                       figure
   ==========================  =============================================================
   synthesis                   11.3 min
   placement                   126,234 instances, 15,402.8 um2 of standard cells; 28.0 min
   tree                        58 clock gates sized to ICGx4, 721 of 976 trunk cells moved
                               clear of the straps (611.2 um), 2,877 hold buffers; 20.1 min
   global route                overflow 0; setup +30.0 ps, hold +10.0 ps, no slew or
                               capacitance violation (global-route parasitics); 49.2 min
   detailed route              0 violations, 80.5 min on 12 threads, 20.8 GB
   post-route repair, before   extracted: setup +6.9 ps, hold +6.1 ps, 25 pins over 75 ps
   slew swaps                  45 pins over 73 ps, 14 drivers to SLVT, 14 pins left
   cell repair                 392 instances new or changed, setup +8.6 ps, hold +10.0 ps,
                               no slew violation (its own estimate for the changed nets);
                               whole detailed route 0 violations, 83.6 min
   swaps on the new wires      setup -30.6 ps on 19 endpoints (TNS -246.5 ps), 9 slew
                               violations; 65, 37 and 4 cells to SLVT; setup +5.3 ps,
                               hold +8.1 ps
   final                       132,534 instances, 16,255.7 um2 of standard cells, SLVT on
                               12.1% of cells and 11.0% of area
   ==========================  =============================================================

.. code-block:: text

   Before the threshold swaps
   tns max -246.5
   worst slack max -30.6
   worst slack min 8.1
   setup violations 19, hold violations 0
   slew violations 9 (at most 73 ps after the first report)
   [INFO FLW-0952] threshold swap round 1: 65 cells to SLVT, worst setup slack -3.17 ps, worst hold slack 8.14 ps
   [INFO FLW-0952] threshold swap round 2: 37 cells to SLVT, worst setup slack 5.30 ps, worst hold slack 8.14 ps
   [INFO FLW-0955] slew swap round 1: 12 pins over, 4 drivers to SLVT
   [INFO FLW-0953] slew swap round 2: 2 pins over, no driver left to swap
   [INFO FLW-0962] 106 threshold swaps made on the routed database

The swaps and their figures are the same as r13's, line for line, so the
whole reroute of the post-route repair repeated r13's drift of 39.2 ps
(+8.6 to -30.6 ps) and only the swaps after it met setup.

2 Sign-off
==========

``signoff run signoff/mullein_dmc.toml --record``, the ``signoff-run``
stage of the same make, gave SIGNOFF PASS with 28 checks passing and six not
applicable. It ran beside the release run of section 4, which made the
machine busier than in r13, so its times are longer (routing 4,441 s against
2,361 s). The lines of the longest checks:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2044 s
   PASS  lvs          7 of 7 items passed, 2418 s
   PASS  electrical   13 of 13 items passed, 2796 s
   PASS  slack        42 of 42 items passed, 2804 s
   PASS  clocks       16 of 16 items passed, 3411 s
   PASS  ir           2 of 2 items passed, 3534 s
   PASS  routing      6 of 6 items passed, 4441 s
   SIGNOFF PASS mullein_dmc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The 15 figures that ``--record`` wrote to ``runs/signoff.csv`` equal r13's
byte for byte, so the committed file is unchanged. From the run's
``report.json``:

.. table:: Sign-off figures of r14

   ==============================  =============================================================
   figure                          r14
   ==============================  =============================================================
   setup, func                     +5.30 ps at SS, +311.5 ps at TT, +376.5 ps at FF
   setup, scan_shift               +1,025.9 ps at SS
   hold, both modes                +8.14 ps at FF (+16.8 ps at TT, +30.6 ps at SS)
   clock transition                38.2 ps at TT, 0 of 8,939 pins over 45 ps
   port skew, clk_core             33.4 ps at SS (at most 62.5 ps)
   static drop                     1.65% on VDD, 2.09% (14.6 mV) on VSS, both at the first
                                   read-queue SRAM (estimate)
   power, workload at TT           47.08 mW, 30.21 mW of it in the SRAMs (estimate)
   placed cells, cell area         132,528 (sign-off's count), 16,255.7 um2
   wire                            823,404 um, 1,547,344 vias, 0 router violations
   ==============================  =============================================================

Each of these figures that run record r12 and r13 gives for r13 (setup and
hold, clock transition, port skew, drop, power, cell area, wire length) is
the same in r14: the run of one commit repeats the database that r13 built
in two parts. r13's figures at TT and FF and its sign-off cell count are not
on record, so those are not compared.

3 The project's scripts
=======================

The project's scripts ran in the same ``make -k signoff`` on r14's final
database, after the sign-off run:

.. table:: Project scripts on r14

   ==========================  =============================================================
   script                      result
   ==========================  =============================================================
   ``make check-targets``      every floorplan and scan target met: 54.2% starting and 61.3%
                               placed utilization, SRAM keep-outs 2% filled, chains of
                               1,273 to 1,274 flip-flops and 22 (clk_safe)
   ``make cell-count``         109,887 synthesized, 126,234 placed, 132,534 final instances;
                               SLVT 22.1%, 11.6% and 12.1% of cells
   ``make fourstate``          FOURSTATE PASS, after failing on its bad input
   scan shift simulation       SCAN PASS: 8 of 8 chains shift (1,273 and 1,274 flip-flops,
                               22 in chain 7), after failing on a cut chain and on a chain
                               one flip-flop short
   trunk report                FAIL: 15 of 242 trunk nets with wire below M6 beyond pin
                               stubs; 93.1% of 8,698.7 um of trunk wire on M6 and M7
   ``make handoff``            10 of 10 judged read-backs pass (below)
   ==========================  =============================================================

The trunk report's failure is the make's only error (``rc 2``, at 20:10
UTC); under ``-k`` every other target ran. The hand-off read-backs
(``build/handoff/readback.txt``):

.. code-block:: text

   GDS                    pass  0 of 3 checks of mullein_dmc.gds failed
   LEF abstract           pass  0 of 15 checks of mullein_dmc.lef failed
   LEF with Liberty       pass  mullein_dmc 233.253 x 116.627 um with 141 of 141 signal pins connected
   Liberty, SS vs flat    pass  0 port checks differ by more than 12.5 ps or are missing
   netlist                pass  132534 instances, 132591 nets, 141 ports linked; supply ports: none
   netlist with supplies  pass  253465 instances, 132593 nets, 143 ports linked; supply ports: VDD VSS
   SPEF, SDC func         pass  read at SS, 428 unannotated drivers all without load, setup 5.30 ps, hold 30.59 ps
   SPEF, SDC scan_shift   pass  read at SS, 428 unannotated drivers all without load, setup 1025.88 ps, hold 31.44 ps
   SDC sources            pass  0 of 4 checks failed: the SDCs source only files of the hand-off
   pin order              pass  0 of 5 checks of mullein_dmc_pins.txt failed
   clock trunk report     FAIL  15 trunk nets with wire below M6 beyond pin stubs
   pass  0 of 10 read-backs failed

The SDCs of the hand-off stand alone for the first time in a whole run: each
names the budget reference flip-flops that the sign-off tool's procedure
chose on the final netlist and SPEF at SS (integration notes, section 5.2),
and they give the same slacks as the sign-off run (+5.30 ps func and
+1,025.88 ps scan_shift setup at SS). The SDC check first failed on the
project's own SDCs and the read-back on a misspelt reference, as the make
requires. The SS model lies within 11.53 ps of flat timing on the output
setup arcs (0.01 ps on input setup and hold); its early clock-to-output
(35.36 ps) and reset arcs (315.90 ps) are not judged (integration notes,
section 5.3). The trunk report is a view that no tool reads; its FAIL is
recorded, not judged.

4 Release 1.0
=============

Release 1.0 is cut from f1429bc, the commit of this run. The commits after
it change the documents, the run records, the pictures and the pending list
only; ``git diff --stat f1429bc`` on the landing lists no file under
``rtl/``, ``flow/``, ``constraints/``, ``tests/``, ``tb/`` or the Makefile.

``signoff run signoff/mullein_dmc.toml --release`` ran on r14's final
database from a clone of acde562, which is f1429bc with the ``layout`` row
taken off ``signoff/pending``, with the build folder of r14 and an output
folder of its own. It started when r14's sign-off run started and ran beside
it. It gave SIGNOFF PASS at the release bars, with 29 checks passing and
five not applicable; ``report.json`` records ``"release": true`` and no
check left unrun. The record check, not applicable in a ``--record`` run,
compared the run's 15 figures with the committed ``runs/signoff.csv``:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 4437 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS mullein_dmc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The pending list then held one row, ``clock_tree``, whose key is the
project's own and names no check of the command; the release run did not
count it as open.

5 Not run or not checked
========================

- The release run ran beside r14's own sign-off run and the project's
  scripts, on one machine with 15 cores, so the machine was oversubscribed
  for about an hour (load up to 32); the times of both runs are longer for
  it, and their verdicts do not depend on it.
- The tree figures of r12 (setup +30.6 ps, hold +10.0 ps with propagated
  clocks) come from ``make report-timing``, which ``make signoff`` does not
  run; r14's log gives the same 2,877 hold buffers and trunk cell moves, and
  its global route figures equal r12's.
- The clock trunk report fails (section 3), and with it the make, which
  ran every other target under ``-k``. No fourth attempt at the trunks was
  made: a whole run takes about six and a half hours on this machine.
- The GDS holds no layout for the six SRAMs (the kit's register file has
  none), and the figures that rest on the SRAM views are estimates.
- The ``duplicates`` tool lists, among the flow's files, one shape-only pair
  in ``flow/vt_swap.tcl`` (the round loops of the setup and the slew swaps)
  and seven lines that ``flow/handoff/standalone_sdc.tcl`` and
  ``flow/handoff/readback_timing.tcl`` share (reading the libraries, the
  netlist and the SPEF). They are left as they are, so that the release
  commit stays the one that ran.
