.. ============================================================================
.. r24_release.rst
.. Second release run of release 1.3
.. ============================================================================

=======================================
r24 Second release run of release 1.3
=======================================

Run r24 lays out the RTL of release 1.3 (unchanged since e691dd3, run r23)
within the outline fixed at RTL freeze, which commit 25e096f gives the flow
outright after r23 missed the die area goal. It is one
``make -k signoff NUM_CORES=12`` from a fresh clone of commit 3a9a9b4 with an
empty build folder (a link to a new folder under ``/var/cache``) and no
change to the clone while it ran, from 02:18 to 06:42 UTC (4 h 24 min;
``make`` rc 2 under ``-k``, from the sign-off step and the trunk report). Figures
that rest on the SRAM views are estimates, since those views are
typical-only.

The sign-off command gives **SIGNOFF FAIL** on one item: the port skew of
clk_core at SS is 76.1 ps against the limit of 62.5 ps (41 of 129 port
registers over). The die area goal now passes (233.25 by 116.63 um,
27,204 um2), as does every other check (27 passed, six not applicable).
**Release 1.3 is not cut**, and release 1.2 stays the last release. The
trunk repair also stood down in this run (section 3), so the trunk report
fails on more nets than in r23.

1 Stages
========

.. table:: Stages of r24 against r23

   ==========================  ==============================  ==============================
   stage                       r23 (e691dd3)                   r24 (3a9a9b4)
   ==========================  ==============================  ==============================
   synthesis                   111,403 cells, 13,534.8 um2,    111,403 cells, 13,534.8 um2,
                               8.4 min                         6.8 min
   floorplan                   die 234.50 x 117.25 um          die 233.25 x 116.63 um, 54.7%
                                                               effective utilization
   placement                   127,880 instances, 22 min       127,940 instances, 14 min
   tree                        2,709 hold buffers; setup       3,831 hold buffers; setup
                               +30.4, hold +10.0 ps; 17 min    +30.1, hold +10.0 ps; 13.7 min
   global route                overflow 0, setup +30.2 ps,     overflow 0, setup +30.0 ps,
                               hold +10.0 ps, 31 min           hold +10.0 ps, 23.8 min
   detailed route              0 violations, 40.6 min, 20.9    0 violations, 40.2 min, 20.9
                               GB                              GB
   trunk repair                24 min, 40 of 304 left          56 min, stood down (section 3)
   post-route repair           two rounds, 45 min in all       two rounds, 50 min in all
   final                       134,970 instances,              135,139 instances,
                               16,534.2 um2                    16,548.8 um2
   ==========================  ==============================  ==============================

2 Port skew
===========

The clocks check fails on one item:

.. code-block:: text

   FAIL  clocks       15 of 16 items passed, 866 s
           fail port_skew/func/SS/clk_core: 0.076147 ns (at most 0.0625), u_req_port.address[11]$_DFF_P_/CLK at 0.4038, mean 0.3277; 41 of 129 port registers over

The request port's registers stand in the south-west corner beside the
``req_*`` pins (u_req_port.address[11] at 22.3, 10.3 um), the farthest point
of the die from the clock root below clk_core at the centre of the north
edge. Their clock arrival at SS averages 369.4 ps (r23: 357.7 ps), against
a mean over every clk_core register of 327.7 ps. The leaf that clocks
u_req_port.address[11] is reached through two repeaters that the tree's
repair of long clock nets added and the flow's split of slow leaf nets
copied (``max_length106523_split`` and ``wire106522_split``, both
BUFx24), twelve buffers from the port in all, against ten for the reference
register u_cmd_build.copy_ca[1]. The branch also runs back and forth: from
the level-5 buffer at (50.0, 16.2) to the repeaters at (37.8, 13.5) and
(31.9, 5.7), east to the leaf at (45.1, 5.1), and west again to the
registers. In r23 the same register was reached through one repeater,
eleven buffers in all. Of the clk_core registers that arrive more
than 62.5 ps after the mean, 36 are in the request port, 18 in the command
builder, 14 in the checker and 5 in the read queue. In r23 the port
registers arrived within 56.2 ps of the mean, so the flow holds
port-register latency to the mean by chance only. The repeaters come from
the flow's own ``repair_clock_nets -max_wire_length 40`` after the tree
(flow/post_cts.tcl), which is meant for the root buffers' trunks but
repairs every clock net over 40 um: it reports 31 buffers in 24 nets in r24
(43 in 30 nets in r23), and r24's tree database holds exactly 31 clock
repeaters numbered 106521 to 106551, on level-2 to level-5 nets, queue
entry clocks and two leaves as well as the root trunks, with no balancing
after them. Whether holding that repair to the root trunks brings the port
skew back under the limit has not been tried. The flow has no step that judges port-register
arrival against the mean before routing. Such a step, or a repeater repair
held to the root trunks, is the fix that the next run needs.

3 Trunk repair
==============

The trunk repair routed 122 of 130 failing trunk nets again (8 kept their
wires after violations in the scratch route), and its first mend went
through. From the second pass of the router's check on, the same five
markers remained on one spliced net, ``u_write_queue.g_entry[17].entry_clock``:
end-of-line and metal spacing on M5 between shapes of its own wire. The
mend takes no wire for a marker that names trunk nets only where all of
them are spliced, keeping one, so with one net named it took none; mends 2
and 3 destroyed no wire, the fourth check found the same markers, and the
routed database stood without the repair:

.. code-block:: text

   [INFO FLW-0985] trunk repair: check 3, strip 1 of 4, 183 markers, 5 of them on 1 changed nets
   [INFO FLW-0978] trunk repair: check 3, wires of 0 nets destroyed (0 trunk nets), 291 trunk wires held
   trunk repair: the router's check still marks changed nets after 3 mends, the routed database stands without the repair

Commit 4238da3 reroutes the one net that such a marker names. Tried on r24's
spliced database after its third mend (four threads, outside the run): the
mend destroyed one wire, its route ended with 0 violations, and the fourth
check marked no changed net in any of its four strips, with 121 spliced
trunk wires standing and 42 trunk nets below M6 outside their windows. That
commit is not part of r24.

4 Sign-off and the project's scripts
====================================

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 480 s
   PASS  slack        42 of 42 items passed, 486 s
   FAIL  clocks       15 of 16 items passed, 866 s
   PASS  ir           2 of 2 items passed, 990 s
   PASS  routing      6 of 6 items passed, 1158 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF FAIL mullein_dmc (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. table:: Sign-off figures, r23 against r24

   =================================  ======================  ======================
   figure                             r23                     r24
   =================================  ======================  ======================
   verdict                            SIGNOFF FAIL (die       SIGNOFF FAIL (port
                                      area)                   skew)
   die, core (um2)                    27,494, 26,472          27,204, 26,143
   setup, func, SS / TT / FF (ps)     +10.48 / +245.8 /       +11.27 / +282.6 /
                                      +318.1                  +352.9
   hold, FF (ps)                      +10.06                  +9.82
   routing violations, DRC markers    0, 0                    0, 0
   clock slew at TT (clocks check)    37.4 ps                 39.1 ps
   clock skew; port skew clk_core SS  86.8; 56.2 ps           115.4; 76.1 ps (limit
                                                              62.5)
   static IR drop, worst rail         2.08%, 14.6 mV          2.10%, 14.7 mV
                                      (estimate)              (estimate)
   power on the workload at TT        47.54 mW                47.70 mW, 30.2 mW in the
   (estimate)                                                 SRAMs
   cell area, wire                    16,534.2 um2,           16,548.8 um2,
                                      843,985 um              850,529 um
   =================================  ======================  ======================

.. table:: Project scripts on r24

   ==========================  =============================================================
   script                      result
   ==========================  =============================================================
   ``make check-targets``      every target met, after failing on each broken target (54.8%
                               starting and 62.0% placed utilization; 8 chains of 1,273 to
                               1,274 and 22 flip-flops)
   ``make cell-count``         111,403 synthesized, 127,940 placed, 135,139 final; SLVT
                               9.7% of final cells (9.0% of area)
   ``make fourstate``          FOURSTATE PASS, after failing on its bad input
   scan shift simulation       SCAN PASS on the final netlist, after failing on a cut chain
   ``make trunk-report``       FAIL: 130 of 291 trunk nets with wire below M6 outside their
                               windows (163.0 um), 93.4% of 8,704.5 um on M6 and M7 (r23: 40
                               of 304, 52.2 um, 94.7%), since the trunk repair stood down
   ``make eco-wires``          PASS, every trunk wire unchanged by the post-route repair (291
                               nets)
   ``make report-clock``       PASS at SS and FF: 0 of 11,268 clock-net pins over 45 ps,
   ``CLOCK_CHECK=1``           worst 41.2 ps at SS and 39.4 ps at FF (r23: 40.3, 37.1)
   ``make handoff``            10 of 10 judged read-backs pass; the SS model within 12.5 ps
                               of flat timing on every port check; the trunk report FAIL
                               recorded there
   ==========================  =============================================================

5 What is open
==============

- The port skew of clk_core (section 2), and with it release 1.3.
- The trunk report by pin window (DR-14): the repair stood down in this
  run (section 3); its mend is mended in 4238da3, not yet in a layout run.
- ``make depth48`` is not part of CI (about nine minutes of build).
- Case b of the stream tests opens the stream's rows before the stream
  starts, a write hold also waits out tRCD when the write's bank was just
  activated, and a safe reset inside a core reset drops a running tRFCab,
  which the 300-cycle rule of that case covers.
