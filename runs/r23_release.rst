.. ============================================================================
.. r23_release.rst
.. Release run of release 1.3
.. ============================================================================

=================================
r23 Release run of release 1.3
=================================

Release 1.3 repairs three faults of release 1.2 at its ports: bursts held
back for ever behind a stream of column commands, the tRFCab of a REFab lost
across a core reset, and four entries of each queue that the flow control
never let be used. The RTL changed, so the block was laid out again from
the repaired RTL in one run rather than changed by ECO on release 1.2's
routed database.

Run r23 is one ``make -k signoff NUM_CORES=12`` from a fresh clone of commit
e691dd3 with an empty build folder (a link to a new folder under
``/var/cache``) and no change to the clone while it ran, from 21:45 to
01:32 UTC (3 h 47 min; the final database at 01:05; ``make`` rc 2 under
``-k``, from the stopped sign-off step and the trunk report). A first start from 0387210 was stopped in placement when the
four-state simulation failed on that commit's tRFCab counters (section 1).
Figures that rest on the SRAM views are estimates, since those views are
typical-only.

The sign-off command gives **SIGNOFF FAIL** on r23's final database, on one
item: the die is 234.50 by 117.25 um (27,494 um2) against the locked goal of
at most 27,210 um2. Every other check passes (27 passed, six not
applicable). The flow sized the core from the synthesized area at 54%
utilization, and the new synthesis came out 5% larger (13,534.8 um2 against
12,886.6 in r22), so the outline fixed at RTL freeze (233.25 by 116.63 um,
27,204 um2) was not kept. Commit 25e096f gives the flow that outline outright
(section 5); no layout run of it has been made, so **release 1.3 is not cut**
and release 1.2 stays the last release.

The sign-off step of the make (``signoff run signoff/mullein_dmc.toml
--record``) was stopped after its first check, because the crossing list of
e691dd3 named the safe reset's flip-flop by its RTL name (section 1). The
same command then ran from a fresh clone of 4965fd4 on r23's build folder;
4965fd4 differs from e691dd3 in that name, the testbench and the documents
only, not in RTL, constraints or flow. Its ``--record`` wrote
runs/signoff.csv, which is committed with this record.

1 RTL changes and their tests
=============================

Each change has a check in the project's testbench that fails on the RTL
of release 1.2 (b69a578) and passes on the released RTL. The bench was
built against a copy of b69a578's ``rtl/`` for the first column.

.. table:: Changes of release 1.3 and their checks

   ==========================  ============================================  ==============================================
   change                      check (run)                                   b69a578 / release 1.3
   ==========================  ============================================  ==============================================
   picker hold for a starved   starved write behind a read stream to the     no WR16 within 900 cycles / WR16 after 702
   burst with its bank open    other rank (``+test=ordering``)               cycles
                               starved read to the other rank, T12 behind    no RD16 within 900 cycles / RD16 after 750
                               the stream                                    cycles
   picker hold for a row-hit   read waiting on an older write of its block   no WR16 within 80 cycles / WR16 after 39
   write while writes are      behind the stream                             cycles, then the read with the write's data
   preferred                   drain by a watermark packet, high 10, low 7   no WR16 within 64 cycles of the high mark /
                                                                             first WR16 18 cycles after it, reads held
                                                                             until the low mark
                               drain at the reset watermarks (12 and 3)      the drain stopped at 7 writes / down to 3
   tRFCab through a core       REFab with tRFCab 317 in both copies, core    start-up PREab 235 cycles after the REFab,
   reset                       reset two cycles later (``+test=reset_core``) T16 broken / 317 cycles after it
                               the same with tRFCab 317 in the checker only  PREab passed / blocked, fault_illegal
   safe reset in a core        four-state cold start (``make fourstate``)    passes, every reset reloads / FOURSTATE
   reset loads the counters                                                  PASS; with the counters counting down
                                                                             through every reset (0387210), dfi_cs
                                                                             stayed unknown
   ready threshold 8           four-burst requests fill each queue           stop at 20 of 24 / 24 of 24 in each queue
                               (``+test=config``)
                               the same at depth 48 (``make depth48``)       44 of 48 / 48 of 48, both drains pass
   ==========================  ============================================  ==============================================

The picker holds back the column commands of other entries, with a
register per queue (``column_hold``), while a starved and ready entry has
its bank open, for its PREpb or for its own column command and its
data-bus distance (T12 to T15), and while a ready row-hit write waits in a
drain or for a read of its block (T13). A row hit without a column credit
holds nothing, which a first version did not allow for: there
``+test=ordering`` failed (a read beside a stage L miss left 80 cycles after
the write's acceptance, not 6, behind writes that had no credit). The hold
replaces the old register ``starved_waits`` on the same path, so the
picker's critical path gains no logic level.

The first version of the tRFCab change counted the counters down through
every core reset. A four-state cold start then never resolved them, and
``make fourstate`` failed with ``dfi_cs`` and the fault outputs unknown;
that version was in the first start of this run, which was stopped. The
released version loads them while the safe reset, brought into clk_core by
a two-stage synchronizer (``u_safe_reset_sync``, a listed crossing), is in
effect during the core reset, as at power-up. The crossings check, run by
hand on r23's placed database, first failed because the list named the
flip-flop ``u_reset_safe.fourth_stage``, which the netlist calls
``u_reset_safe.reset_level``; with that name (a186da6) it passes, 5 of 5.

The bench at 4690ccc passes 16 of 16 in 39.1 s of simulation, with
coverage of 100% of lines and 99.7% of branches and 30 of 30 and 20 of 20
mutants caught; the read stream still gives one RD16 every second cycle
(read_column_interval_cycles 2.0) and idle_read_activate_cycles 6.

2 Stages
========

.. table:: Stages of r23 against release run r22

   ==========================  ==============================  ==============================
   stage                       r22 (3aca9cf, release 1.2)      r23 (e691dd3)
   ==========================  ==============================  ==============================
   synthesis                   109,887 cells, 12,886.6 um2,    111,403 cells, 13,534.8 um2,
                               6.7 min                         8.4 min
   floorplan                   die 233.25 x 116.63 um          die 234.50 x 117.25 um (the
                                                               core follows the synthesis)
   placement                   126,234 instances, 20 min       127,880 instances, 22 min
   tree                        2,674 hold buffers, 11.3 min    2,709 hold buffers; setup
                                                               +30.4, hold +10.0 ps; 17 min
   global route                overflow 0, setup +29.7 ps,     overflow 0, setup +30.2 ps,
                               27.1 min                        hold +10.0 ps, 31 min
   detailed route              0 violations, 42.8 min          0 violations, 40.6 min, 20.9
                                                               GB
   trunk repair                41 min, 48 nets left            24 min, 40 of 304 left
   post-route repair           two rounds, 25 + 19 min         two rounds, 45 min in all
   final                       132,793 instances,              134,970 instances,
                               16,299.8 um2                    16,534.2 um2
   ==========================  ==============================  ==============================

3 Trunk repair and post-route repair
====================================

The trunk repair routed 111 of 121 failing trunk nets again (10 kept their
wires after violations in the scratch route), and its second pass of the
router's check marked no changed net:

.. code-block:: text

   [INFO FLW-0983] trunk repair: 111 trunk nets routed again, 10 keep their routed wires
   [INFO FLW-0985] trunk repair: check 1, strip 1 of 4, 306 markers, 96 of them on 22 changed nets
   [INFO FLW-0978] trunk repair: check 1, wires of 39 nets destroyed (7 trunk nets), 297 trunk wires held
   [INFO FLW-0985] trunk repair: check 2, strip 4 of 4, 158 markers, 0 of them on 0 changed nets
   [INFO FLW-0987] trunk repair: check 2, strip 4, 111 spliced trunk wires stand, 40 trunk nets with wire below M6 outside their 0.6 um pin windows

The mend routed without a DRT-1231 stop. The post-route repair ran two
rounds: the first changed 489 cells, touched 410 nets and destroyed 237
wires, with all 304 trunk wires held; after its route 84 threshold swaps
left 5 pins over the flow's 73 ps, so the second round ran (10 cells, 10
nets) and left one pin over 73 ps, which the sign-off limit of 75 ps
passes. Every trunk wire is unchanged by the repair (``make eco-wires``,
304 nets).

4 Sign-off and the project's scripts
====================================

.. code-block:: text

   PASS  crossings    5 of 5 items passed, 111 s
   PASS  electrical   13 of 13 items passed, 463 s
   PASS  slack        42 of 42 items passed, 474 s
   PASS  clocks       16 of 16 items passed, 862 s
   PASS  ir           2 of 2 items passed, 946 s
   FAIL  goals        2 of 3 items passed, 0 s
           fail die_area_um2: 27494 (at most 27210)
   SIGNOFF FAIL mullein_dmc (not signed off): 27 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. table:: Sign-off figures, r22 against r23

   =================================  ======================  ======================
   figure                             r22 (release 1.2)       r23
   =================================  ======================  ======================
   verdict                            SIGNOFF PASS            SIGNOFF FAIL (die area)
   die, core (um2)                    27,204, 26,143          27,494, 26,472
   setup, func, SS / TT / FF (ps)     +1.11 / +271.7 /        +10.48 / +245.8 /
                                      +363.0                  +318.1
   hold, FF (ps)                      +10.0                   +10.06
   routing violations, DRC markers    0, 0                    0, 0
   clock slew at TT (clocks check)    35.1 ps                 37.4 ps
   clock skew; port skew clk_core SS  89.4; 55.0 ps           86.8; 56.2 ps (limit 62.5)
   static IR drop, worst rail         2.09% (estimate)        2.08%, 14.6 mV (estimate)
   power on the workload at TT        47.28 mW                47.54 mW, 30.2 mW in the
   (estimate)                                                 SRAMs
   cell area, wire                    16,299.8 um2,           16,534.2 um2,
                                      827,876 um              843,985 um
   =================================  ======================  ======================

.. table:: Project scripts on r23

   ==========================  =============================================================
   script                      result
   ==========================  =============================================================
   ``make check-targets``      every target met, after failing on each broken target (54.1%
                               starting and 61.3% placed utilization of r23's larger core;
                               8 chains of 1,273 to 1,274 and 22 flip-flops)
   ``make cell-count``         111,403 synthesized, 127,880 placed, 134,970 final; SLVT
                               9.6% of final cells (8.9% of area)
   ``make fourstate``          FOURSTATE PASS
   scan shift simulation       SCAN PASS on the final netlist
   ``make trunk-report``       FAIL: 40 of 304 trunk nets with wire below M6 outside their
                               windows (52.2 um), 94.7% of 9,798.7 um on M6 and M7 (r22: 48
                               of 297, 43.0 um, 94.6%)
   ``make eco-wires``          PASS, every trunk wire unchanged (304 nets)
   ``make report-clock``       PASS at SS and FF: 0 of 11,330 clock-net pins over 45 ps,
   ``CLOCK_CHECK=1``           worst 40.3 ps at SS and 37.1 ps at FF (r22: 43.9, 38.7)
   ``make handoff``            10 of 10 judged read-backs pass; the SS model within 12.5 ps
                               of flat timing on every port check; the trunk report FAIL
                               recorded there
   ==========================  =============================================================

The check-targets outline target judges the 2:1 ratio only, so it passed on
the larger die; the die area is judged by the sign-off command's goal.

5 What is open
==============

- The die area goal, and with it release 1.3. Commit 25e096f sets
  ``DIE_AREA`` and ``CORE_AREA`` to the outline fixed at RTL freeze. The
  test command (``make -k -j2 ci NUM_CORES=8``) on a clone of 4965fd4 with
  25e096f's flow settings passed (rc 0): die 233.25 by 116.63 um, starting
  utilization 54.8% (target 53 to 55%), 66.4% placed in CI's placement
  without the timing-driven passes, every floorplan and scan target met,
  the flow check and the early sign-off passing. The next release run is
  one ``make signoff`` of the current commit, which did not fit in this
  session.
- The trunk report by pin window (40 of 304 nets, DR-14), as in release 1.2.
- Port skew is 56.2 ps of 62.5 at SS.
- ``make depth48`` is not part of CI (about nine minutes of build).
- Case b of the stream tests opens the stream's rows before the stream
  starts. With a plain stream, release 1.2 served the read at an age of
  about 420 cycles, through activate gaps that its shallower queue left.
- A write hold also waits out tRCD when the write's bank was just
  activated, and a safe reset inside a core reset drops a running tRFCab,
  which the 300-cycle rule of that case covers.
- The reference model's worst-case wait of specification 5.4 was not
  recomputed with the hold.
