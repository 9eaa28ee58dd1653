.. ============================================================================
.. r11_closure.rst
.. First closure attempt on the frozen RTL, by class of miss
.. ============================================================================

==============================================
r11 First closure attempt on the frozen RTL
==============================================

Run r11 takes the frozen RTL (b69a578) with the fixes of this record through
``make -k signoff NUM_CORES=12``. It was started from a fresh clone of
commit 9fe109e with an empty build folder and stopped at the tree stage
(section 7). The tree stage was fixed in eb03980, and the run was resumed in
the same build folder from its own placement, with the clone at eb03980 from
the tree onward. It is therefore not a run of a single commit, which the
design's sign-off requires. Figures that rest on the SRAM views are
estimates, since those views are typical-only. Each section takes one class
of r10's misses (run record r10 sign-off): the tool's own lines, the cause,
the fix and the figures before and after.

1 Test mode
===========

The flow's SDC held ``test_mode`` at 0, so the test-mode gating and the
reset bypass were constant to the flow. ``repair_design`` never saw the
NAND2x1 that drives 110 loads, and the scan_shift SDC bounded the bypass from
the reset pins to 1.25 ns, where the specification gives every pin of scan
shift the 4.0 ns budget. Sign-off of r10 read:

.. code-block:: text

   _164535_/B2                             0.075000    2.534212   -2.459212 (VIOLATED)
   109  175.3320    1.2702    0.2448    0.3047 v _104771_/Y (NAND2x1_ASAP7_75t_SL)
                                        -0.9536   slack (VIOLATED)   (scan_shift, SS)

The flow's SDC now leaves ``test_mode`` free, with a false path from it, since
both sign-off modes hold it constant. The reset bypass is bounded at 6 ns in
the flow, the part of the 10 ns shift cycle that the 4.0 ns budget leaves,
and the assertion paths into the synchronizers keep their 1.25 ns (e7488a5).
The scan_shift SDC times both resets as inputs of their domain with the
4.0 ns budget. A first version cut their hold check, which sign-off's
constrained check refused on r10's database:

.. code-block:: text

   FAIL  constrained  18 of 19 items passed
         fail port_hold: 2 ports are timed against a clock for setup, with hold
         cut (give an asynchronous one a set_max_delay): rst_core_n, rst_safe_n

so the resets keep their hold check in scan_shift (2d15d51). A
probe of the new flow SDC on r10's placement gave the bypass +3.88 ns, the
synchronizer paths +1.13 ns and no path from ``test_mode``.

2 Routed setup
==============

r10's global-route estimate read +0.23 ps of setup at SS and its extraction
-31.2 ps on 88 endpoints, a gap of 31 ps. The repair after the tree and after
global routing now aims at 30 ps (``SETUP_SLACK_MARGIN``, set in the tree and
global-route hooks only), and the post-route repair (``flow/eco.tcl``) runs
in ``make final`` between the fill and the final report. It extracts the
routed database, and stops with nothing to repair. Otherwise it repairs
design rules with a 5% margin, setup by sizing and threshold swaps only, and
hold, legalizes the changed cells and routes again.

A test round on a copy of r10's routed database showed the repair working
and the reroute failing. Its own timing equalled sign-off's (-31.2 ps, 820
slew pins):

.. code-block:: text

   [INFO RSZ-0038] Inserted 130 buffers in 68 nets.          (slew, 61 s)
   [INFO RSZ-0051] Resized 297 instances: 223 up, 0 up match, 0 down, 74 VT
   After setup repair   worst slack max 5.1   (from -116.6 after the slew buffers, 560 s)
   [INFO RSZ-0032] Inserted 59 hold buffers.
   [INFO FLW-0941] 2647 nets touched, wires of 2458 destroyed
       Completing 60% with 3285223 violations.
       elapsed time = 00:19:08, memory = 25361.52 (MB).

Detailed routing of the touched nets alone, under the kept wires of the
other nets, diverged and was stopped. The stage now destroys every signal
wire after the incremental global route and routes the whole block again
from its guides (78f91a2), which is a whole detailed
route of about 50 minutes on twelve threads. That version has not yet run.

3 Data transition
=================

Of r10's 820 pins over 75 ps at SS, 111 are the loads of the test-mode NAND2x1
(section 1). The other 517 pins of the 628 read lie on 91 nets, at a median
of 109 ps. The same pins read a median of 103 ps on r10's own global routes
(ratio of extracted to global-route slew 1.02), so they were already over
the limit before detailed routing:

.. code-block:: text

   repair_design -verbose -cap_margin 20 -slew_margin 20
       final |     +1.1% |     290 |    1963 |          1062 |         0
   (probe of 5_1_grt.odb with global-route parasitics)
   slew violations 755

``repair_design`` at global routing left none on its own estimate, but the
nets that it buffered are timed before they are routed, and once the
incremental route had placed them, 91 of them were over. The setup repair
that followed also removed 57 buffers. A second design-rule repair, and hold
repair, now run on the final global routes (``flow/post_grt.tcl``), and the
setup repair there no longer removes buffers (1c7fdaa).

4 Clock transition
==================

Sign-off judges the clock pins at TT, where 8 pins read 46.3 ps. Timed with
r10's SPEF at each corner, the same leaf reads 48.1 ps at SS (28 pins over
45 ps) and 47.1 ps at FF (22 pins). All are leaves of the queue entries'
gated clocks behind a BUFx24, whose wire dominates, and whose placement
estimate (36 ps) was 1.14 to 1.40 times below the extraction. Every leaf over
30 ps at SS after the tree is now split in two by a copy of its buffer on
the same input net (c8f90fb). On r10's placement the tree stage with this
split read 31.7 ps at SS, 26.9 at TT and 26.5 at FF (placement estimate).

5 Static IR drop
================

r10's drop, from a solution of the grid's resistor network with r10's
currents (the pin voltages of sign-off's solver as the boundary), accrued as
follows at the worst SRAMs (mV from the ideal supply):

.. table:: Drop by layer at the worst SRAMs, r10 and the new grid

   =====  ===========================  ====  ====  ====  ====  ====  ======
   grid   net, SRAM                    M9    M8    M7    M6    M5    M4 pin
   =====  ===========================  ====  ====  ====  ====  ====  ======
   r10    VSS, write queue SRAM 0      35.6  35.8  40.5  42.3  45.3  50.1
   r10    VDD, read tag SRAM           -     17.2  18.7  26.1  32.5  41.5
   new    VSS, read queue SRAM 0       10.7  10.7  11.2  12.3  13.3  14.6
   new    VDD, read queue SRAM 0       7.3   7.6   8.9   9.5   10.1  11.5
   =====  ===========================  ====  ====  ====  ====  ====  ======

On VSS 35 of the 50 mV accrued laterally in M9 and M8 between the nearest
feed point and the west SRAMs. On VDD the read tag SRAM had no M7 strap over
it and one M5 strap over its pins. The new grid (c8f90fb) has M8 (2.0 um) and
M9 (1.6 um) at a 5 um pitch, M6 at 2.7 um, M7 at 5.4 um and the SRAMs' own M5
straps at 1.2 um. Rebuilt on r10's final database with M7 also at 2.7 um,
sign-off's ir check alone gave 1.43% on VDD and 1.90% on VSS. The version
taken keeps M7 at 5.4 um for the clock trunks. It was judged only by a
solution of its resistor network with r10's currents (OpenROAD's
``analyze_power_grid`` with the feed points of the configuration, a scratch
script outside the project), which gave 1.65% and 2.09%, against 1.43% and
1.90% for the denser version in the same solution. The table's new rows come
from that solution. The feed model is unchanged. Global routing of r10's tree with the
denser grid had no overflow.

6 Clock trunks below M6
=======================

All 53 failing trunk nets of r10 are clock nets that the global router gives
M6 and M7. In 32 of them the global router itself put guides below M6, and in
21 the detailed router left clean guides. FastRoute's layer assignment takes
a lower layer for an edge with no free track in the net's range and then
lowers the whole net's minimum layer, and pins in gcells under a strap pair
give such edges. The tree hook now moves the buffers and clock gates of
trunk nets until their clock pins lie in gcells that keep half their tracks,
and the global router keeps every M6 and M7 track (9fe109e). Global-route
replays of r10's tree on the old grid:

.. table:: Trunk nets with guides below M6, global-route replays of r10's tree

   =========================================  ====  ======  ==================
   replay                                     nets  um      nets under straps
   =========================================  ====  ======  ==================
   r10 as built (no pin access)               39    694.8   69
   cells moved, M6 and M7 at full capacity    3     31.9    5
   (with pin access)
   =========================================  ====  ======  ==================

7 The run
=========

The first start (9fe109e) stopped in the tree stage:

.. code-block:: text

   [INFO FLW-0934] 721 of 976 trunk clock cells moved clear of the straps, 611.6 um in all, 2.43 um at most, 62 held, 17 left in blocked gcells
   u_read_queue.g_entry\[11\].u_gate.u_cell (ICGx4_ASAP7_75t_L) overlaps TAP_TAPCELL_ROW_91_2_1313 (TAPCELL_ASAP7_75t_L)
   [ERROR DPL-0033] detailed placement checks failed.

A clock gate held at its clear place overlapped a tap cell. The hook now
legalizes once more after it releases the held cells (eb03980), and the run
was resumed from its own placement. Before global routing reached its own
hook, the clone took fa219ca, whose global-route hook repairs setup after the
second design-rule repair and whose post-route repair keeps a routed database
that it did not change. Those are the flow files with which the stages below
ran: placement at 9fe109e, the tree at eb03980, global routing onward at
fa219ca.

The stages read as follows (flow's own figures, SS, func, flow SDC):

.. table:: Stages of r11

   ==========================  =============================================================
   stage                       figure
   ==========================  =============================================================
   placement                   126,234 instances, 15,402.8 um2 of standard cells
   tree                        29 leaves split, 721 of 976 trunk cells moved (2.43 um at
                               most), SRAM taps: read queue one level above the leaf, write
                               queue at the leaf, tags two levels above; setup +30.6 ps,
                               hold +10.0 ps after 2,877 hold buffers (placement parasitics)
   global route                overflow 0; repair_design 1,923 buffers; setup repair to
                               +30.0 ps (620 s); second design-rule repair 17 buffers on
                               19 nets; setup +30.0 ps, hold +10.0 ps, no slew or
                               capacitance violation (global-route parasitics); 34.6 min
   detailed route              0 violations after 13 passes, 50.8 min on 12 threads,
                               20.1 GB
   post-route repair, before   extracted: setup +6.9 ps, hold +6.1 ps, 25 pins over 75 ps
                               (worst 79.2 ps), no capacitance violation
   post-route repair, after    setup +6.9 ps, hold +10.0 ps, 2 pins over 75 ps (its own
                               estimate for the changed nets); 285 instances new or
                               changed, 80 hold buffers; whole detailed route 0
                               violations, 45.8 min, 23.9 GB
   final                       132,519 instances, 16,254.1 um2 of standard cells, SLVT on
                               12.0% of cells and 10.9% of area
   ==========================  =============================================================

The extracted routed setup of +6.9 ps after a global-route figure of
+30.0 ps is a gap of 23 ps, against 31 ps in r10. The two pins that the hold
buffers of the post-route repair left over the limit are the reason for the
last design-rule repair of that stage (bb57367, not in r11).

8 Sign-off
==========

``signoff run signoff/mullein_dmc.toml --record`` reached every check in both
modes and wrote ``runs/signoff.csv``: SIGNOFF FAIL, with 27 checks passing,
slack failing and six not applicable. The tool's lines for the one failure:

.. code-block:: text

   FAIL  slack        41 of 45 items passed
         fail setup/func/SS: -0.003962 ns (at least 0), u_write_queue.g_entry[11].stored_bank_inverted[4]$_DFF_P_/QN
              to u_picker.pick[10]$_SDFF_PN0_/D; 2 of 18116 endpoints miss, by 0.007858 ns in all
         fail removal/scan_shift/SS: -0.035857 ns (at least 0), rst_core_n to u_reset_core.second_stage$_DFF_PN1_/SETN;
              2 of 4 endpoints miss, by 0.07158 ns in all
   PASS  electrical   13 of 13 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF FAIL mullein_dmc (not signed off): 27 passed; failed: slack

The removal miss is new: the scan_shift SDC now times the resets as inputs
with their hold check, which reaches the asynchronous set of the
synchronizers' first two stages. Those stages are on no chain and bypassed
in test mode, and in shift the stage after them takes its scan input, so the
scan_shift SDC now carries a hold exception there with that reason (c508c7b).
It has not been through a whole run. A partial sign-off of r11's database
with the SDCs of c508c7b (``signoff run --only
constrained,exceptions,slack,sdc`` on a copy of the configuration that names
r11's files) read:

.. code-block:: text

   FAIL  slack        41 of 42 items passed
         fail setup/func/SS: -0.003962 ns (at least 0), ... 2 of 18116 endpoints miss
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          23 of 23 items passed

so with that exception the only miss of r11 is func setup at SS.

The classes of r10's misses compare as follows.

.. table:: r10 and r11 by class

   ==========================  =================================  =================================
   class                       r10 (765bffb)                      r11 (fa219ca)
   ==========================  =================================  =================================
   func setup at SS            -31.2 ps, 88 endpoints             -3.96 ps, 2 endpoints
   scan_shift setup at SS      -953.6 ps from rst_core_n          +1,026 ps
   scan_shift removal at SS    not timed                          -35.9 ps at the synchronizers
   hold, func                  +2.2 ps at FF                      +8.3 ps at FF
   data transition at SS       820 pins, worst 2.534 ns           electrical passes
   clock transition at TT      46.3 ps on 8 pins                  38.6 ps, clocks passes
   static drop                 5.93% VDD, 7.15% VSS               1.65% VDD, 2.09% VSS
   trunk nets below M6         53 of 239 (81.3% on M6/M7)         14 of 242 (93.1% on M6/M7)
   power at TT, workload       46.97 mW                           47.07 mW
   final instances             132,114                            132,519
   SLVT share, final           11.4% of cells                     12.0% of cells
   ==========================  =================================  =================================

Figures of the drop and power are estimates, because the SRAM views are
typical-only. The project's scripts on r11: ``make check-targets`` met every
target (61.3% placed utilization, SRAM keep-outs 2% filled), ``make
fourstate`` passed, the scan shift simulation passed 8 of 8 chains on the
final netlist, the trunk report failed (14 nets), and ``make handoff-views``,
run beside the sign-off on the final database, passed 9 of 9 judged
read-backs.

9 Not run or not checked
========================

r11 is not a single-commit closure run (section 7). CI's time was not
measured on an idle machine. The post-route repair's last design-rule pass
(after its hold repair) and the scan_shift removal exception came after
r11's stages and have not been through a whole run. The routed setup of the
two picker endpoints has not been repaired, and its cause is the same loop
as in r10, from an entry's bank copy to the pick register.
