.. ============================================================================
.. runs.rst
.. Table of the layout and check runs
.. ============================================================================

=====================
Mullein-DMC run table
=====================

Every run that decided something is listed below, with its record. Timing is
setup at SS in the func mode with the grade derates, from ``make
report-timing``: with placement parasitics and ideal clocks after placement,
with propagated clocks after the tree, and at the end of the repair of the
global route stage with its parasitics (the flow's own figure there). Hold is the same session's minimum slack at
the fast corner. Overflow is the global placer's routing overflow after
placement and the global router's after global routing. DRC is the detailed
router's own count of violations at its end.

.. table:: Runs

   ====  =====================  ===========  ========  ==========  =========  ===========  =====  ==========  =============================
   run   commit and change      stage        WNS (ps)  TNS (ns)    hold (ps)  overflow     DRC    area (um2)  record
   ====  =====================  ===========  ========  ==========  =========  ===========  =====  ==========  =============================
   r01   14214d3, depth 32      synthesis    n/a       n/a         n/a        n/a          n/a    14,234      r01_first_synthesis.rst
   r02   6ce3b00, depth 24      synthesis    n/a       n/a         n/a        n/a          n/a    12,184      r02_depth_24.rst
   r03   6ce3b00, depth 24      placement    -283.2    -56.6       -8.8       47.3 (1.35%  n/a    14,787      r03_first_placement.rst
                                                                              of tiles)
   r04   ddd0cea, picker loop   placement    -134.9    -9.6        -8.7       31.0 (0.92%  n/a    15,253      r04_picker_loop.rst
                                                                              of tiles)
   r05   5804185, stage L       placement    -46.0     -1.3        -9.1       25.9 (0.78%  n/a    15,676      r05_stage_l.rst
                                                                              of tiles)
   dev   5536ee3, tree hooks    tree,        -41.1     -0.4        +8.2       global       n/a    n/a         dev_clock_tree_trials.rst
                                global                                        route 0
                                route                                         without the
                                trials                                        clock rule
   r06   4e21a78, review fixes  placement    -123.1    -0.7        -13.0      18.0 (0.60%  n/a    15,146      r06_merged_placement.rst
                                                                              of tiles)
   r07   0deabfd, refresh slot  placement    -90.9     -2.3        -9.3       19.5 (0.68%  n/a    15,222      r07_final_rtl.rst
                                                                              of tiles)
   r07   fd54629, tree flow     tree         -1.8      -0.009      -32.5      n/a          n/a    n/a         r07_final_rtl.rst
   r07   fd54629, tree flow     global       -0.04     -0.0        -27.8      0            n/a    n/a         r07_final_rtl.rst
                                route
   r07   fd54629, tree flow     detailed     n/a       n/a         n/a        n/a          0      n/a         r07_final_rtl.rst
                                route
   r07   fd54629, tree flow     sign-off,    -39.9     -1.45       -25.2      n/a          0      n/a         r07_final_rtl.rst
                                extracted
   r08   1e9e66d, flow SDC      placement    -185.5    -2.5        -8.8       0.98% of     n/a    15,167      r08_flow_sdc.rst
                                                                              tiles
   r09   e674dfb, bank copy     placement    -219.3    -6.27       -10.6      0.65% of     n/a    15,200      r10_class_select.rst
                                                                              tiles
   r09   e674dfb, bank copy     tree         +0.03     -0.0        -22.4      n/a          n/a    n/a         r09_full_pass.rst
   r09   6fdf985, signals M2    global       -4.4      -0.0        -18.8      0            n/a    n/a         r09_full_pass.rst
         to M5                  route
   r10   b69a578, class last    placement    -35.0     -0.24       -8.9       0.53% of     n/a    15,392      r10_class_select.rst
                                                                              tiles
   r10   0cf125a, SRAM clock    tree         +2.06     -0.0        -9.5       n/a          n/a    n/a         r10_class_select.rst
         at each pin
   r10   0cf125a, signals M2    global       +0.44     -0.0        +10.0      0            n/a    n/a         r10_class_select.rst
         to M5                  route
   r10   765bffb, signals M2    global       +0.23     -0.0        +10.0      0            n/a    n/a         r10_class_select.rst
         to M7                  route
   r10   765bffb, signals M2    detailed     n/a       n/a         n/a        n/a          0      n/a         r10_signoff.rst
         to M7                  route
   r10   765bffb, signals M2    sign-off,    -31.2     -0.85       +2.2       n/a          0      16,212      r10_signoff.rst
         to M7                  extracted
   r11   eb03980, closure       tree         +30.6     -0.0        +10.0      n/a          n/a    n/a         r11_closure.rst
         flow
   r11   fa219ca, closure       global       +30.0     -0.0        +10.0      0            n/a    n/a         r11_closure.rst
         flow                   route
   r11   fa219ca, closure       detailed     +6.9      -0.0        +6.1       n/a          0      n/a         r11_closure.rst
         flow                   route
   r11   fa219ca, post-route    sign-off,    -3.96     -0.008      +8.3       n/a          0      16,254      r11_closure.rst
         repair                 extracted
   r12   6cdff07, one commit    tree         +30.6     -0.0        +10.0      n/a          n/a    n/a         r12_closure.rst
   r12   6cdff07, one commit    global       +30.0     -0.0        +10.0      0            n/a    n/a         r12_closure.rst
                                route
   r12   6cdff07, one commit    detailed     +6.9      -0.0        +6.1       n/a          0      n/a         r12_closure.rst
                                route
   r12   6cdff07, threshold     sign-off,    +8.93     0.0         +8.4       n/a          0      16,254      r12_closure.rst
         swaps                  extracted
   r13   3610bd2, swaps on      post-route   +8.6      -0.0        +10.0      n/a          0      n/a         r12_closure.rst
         the routed database    repair
   r13   3610bd2, swaps on      sign-off,    +5.30     0.0         +8.1       n/a          0      16,256      r12_closure.rst
         the routed database    extracted
   r14   f1429bc, one commit,   global       +30.0     -0.0        +10.0      0            n/a    n/a         r14_release.rst
         release 1.0            route
   r14   f1429bc, one commit,   detailed     +6.9      -0.0        +6.1       n/a          0      n/a         r14_release.rst
         release 1.0            route
   r14   f1429bc, one commit,   post-route   +8.6      -0.0        +10.0      n/a          0      n/a         r14_release.rst
         release 1.0            repair
   r14   f1429bc, one commit,   sign-off,    +5.30     0.0         +8.1       n/a          0      16,256      r14_release.rst
         release 1.0            extracted
   r16   ff03c1c, one commit,   global       +30.0     -0.0        +10.0      0            n/a    n/a         r16_release.rst
         release 1.1            route
   r16   ff03c1c, one commit,   detailed     +7.6      -0.0        +6.0       n/a          0      n/a         r16_release.rst
         release 1.1            route
   r16   ff03c1c, one commit,   post-route   +10.3     -0.0        +10.0      n/a          0      n/a         r16_release.rst
         release 1.1            repair
   r16   ff03c1c, one commit,   sign-off,    +9.29     0.0         +7.9       n/a          0      16,256      r16_release.rst
         release 1.1            extracted
   r17   fb1d513, trunk repair  post-route   +10.3     -0.0        +10.0      n/a          0      n/a         r17_trunk_repair.rst
         on r16's routes        repair
   r17   fb1d513, trunk repair  sign-off,    +8.38     0.0         +8.0       n/a          0      16,255      r17_trunk_repair.rst
         on r16's routes        extracted
   r18   f7d05ca, one commit,   global       +30.3     -0.0        +10.0      0            n/a    n/a         r18_tree_windows.rst
         tree by net            route
   r18   f7d05ca, one commit,   detailed     +2.7      -0.0        -1.1       n/a          0      n/a         r18_tree_windows.rst
         tree by net            route
   r18   f7d05ca, one commit,   post-route   +1.7      -0.0        +10.0      n/a          0      n/a         r18_tree_windows.rst
         tree by net            repair
   r18   f7d05ca, one commit,   sign-off,    +13.42    0.0         +7.6       n/a          18     16,297      r18_tree_windows.rst
         tree by net            extracted
   r19   f7d05ca, make eco on   sign-off,    +0.23     0.0         +10.0      n/a          17     16,299      r18_tree_windows.rst
         r18's final wires      extracted
   r20   3aca9cf, trunk repair  trunk        n/a       n/a         n/a        n/a          0      n/a         r20_trunk_parted.rst
         on r18's routes        repair
   r21   f5aa34e, make eco on   post-route   +13.47    n/a         +10.0      n/a          0      n/a         r20_trunk_parted.rst
         r18's final wires      repair
   r22   3aca9cf, release       global       +29.7     n/a         +10.0      0            n/a    n/a         r22_release.rst
         1.2                    route
   r22   3aca9cf, release       post-route   +1.1      n/a         +10.0      n/a          0      n/a         r22_release.rst
         1.2                    repair
   r22   3aca9cf, release       sign-off,    +1.11     0.0         +10.0      n/a          0      16,300      r22_release.rst
         1.2                    extracted
   r23   e691dd3, release       global       +30.2     n/a         +10.0      0            n/a    n/a         r23_release.rst
         1.3 RTL                route
   r23   e691dd3, release       post-route   +10.5     n/a         +10.1      n/a          0      n/a         r23_release.rst
         1.3 RTL                repair
   r23   e691dd3, release       sign-off,    +10.48    0.0         +10.06     n/a          0      16,534      r23_release.rst
         1.3 RTL                extracted
   r24   3a9a9b4, release       global       +30.0     n/a         +10.0      0            n/a    n/a         r24_release.rst
         1.3, fixed outline     route
   r24   3a9a9b4, release       post-route   +11.3     n/a         +9.8       n/a          0      n/a         r24_release.rst
         1.3, fixed outline     repair
   r24   3a9a9b4, release       sign-off,    +11.27    0.0         +9.82      n/a          0      16,549      r24_release.rst
         1.3, fixed outline     extracted
   r25   2b00b2d, tree of       global       +30.6     n/a         +10.0      0            n/a    n/a         r25_release.rst
         ec0ef5f                route
   r25   2b00b2d, tree of       post-route   +10.5     n/a         +10.1      n/a          0      n/a         r25_release.rst
         ec0ef5f                repair
   r25   2b00b2d, tree of       sign-off,    +10.55    0.0         +10.06     n/a          0      16,273      r25_release.rst
         ec0ef5f                extracted
   r26   0b822d2, release       global       +30.3     n/a         +10.0      0            n/a    n/a         r26_release.rst
         1.3, power-up          route
   r26   0b822d2, release       post-route   +10.8     n/a         +9.2       n/a          0      n/a         r26_release.rst
         1.3, power-up          repair
   r26   0b822d2, release       sign-off,    +10.76    0.0         +9.15      n/a          0      16,321      r26_release.rst
         1.3, power-up          extracted
   r27   b52f614, clock pins,   global       +27.9     n/a         +10.0      0            n/a    n/a         r27_rules.rst
         M5 strap offset        route
   r27   b52f614, clock pins,   post-route   +8.3      n/a         +8.2       n/a          0      n/a         r27_rules.rst
         M5 strap offset        repair
   r27   b52f614, clock pins,   sign-off,    +8.28     0.0         +8.23      n/a          0      16,257      r27_rules.rst
         M5 strap offset        extracted
   r28   789f33a, tree driver   global       +30.1     n/a         +10.0      0            n/a    n/a         r28_release.rst
         move, trunk groups     route
   r28   789f33a, tree driver   post-route   +10.2     n/a         +10.1      n/a          0      n/a         r28_release.rst
         move, trunk groups     repair
   r28   789f33a, tree driver   sign-off,    +10.21    0.0         +10.06     n/a          0      16,254      r28_release.rst
         move, trunk groups     extracted
   ====  =====================  ===========  ========  ==========  =========  ===========  =====  ==========  =============================

Area is the synthesized cell area including the six macros (494 um2 by their
Liberty area) for r01 and r02, the placed standard-cell area without taps for
r03 and r04 and for r06 to r08 (``make cell-count``), and the design area of
``report_design_area``, taps included, for r05. The tree row of run dev is its database timed afresh with the
func SDC, not the flow's figure. r12's sign-off failed routing, drc and lvs on a
final database that had lost the router's patches; r13 is r12's routed
database taken through the post-route stages of 3610bd2 and gave SIGNOFF
PASS (run record r12 and r13). r14 is one ``make -k signoff`` from a fresh clone
of f1429bc with an empty build folder, the release run of 1.0, and repeats
r13's figures (run record r14).
r15 is a development run for release 1.1 (route from a fresh clone of
60a0dc0, post-route stages and sign-off with the checkout moved to 64966a9
and aa10f83): the trunk guide step in a whole route (3 of 242 trunk nets
failing), the post-route repair that keeps the routed wires (850 nets
rerouted, drift 11.0 ps, every trunk wire unchanged) and SIGNOFF PASS with
setup +9.29 ps and hold +7.91 ps (run record r15).
r16 is one ``make -k signoff`` from a fresh clone of ff03c1c with an empty
build folder, the release run of 1.1: it repeats r15's figures, and its
trunk report fails on 3 of 242 nets (run record r16). r17 is a development
run: r16's routed database through the trunk repair of fb1d513 (0 of 242
trunk nets failing) and the post-route stages, sign-off and project scripts
of that commit at three threads (run record r17).
r18 is one ``make -k signoff`` from a fresh clone of f7d05ca with an empty
build folder, started as the release run of 1.2: the tree held net by net
meets 45 ps of clock transition at SS and FF (0 of 11,293 clock-net pins
over), but the trunk repair by pin window left 70 of 297 trunk nets failing
and 18 routing violations, and 8 pins stayed over the data slew limit at SS,
so sign-off fails (routing, drc, electrical) and no release is cut from it;
its detailed-route row is the extraction before the post-route repair (0
router violations), and its sign-off row counts the sign-off command's 18
routing violations (run record r18). r19 is r18's build folder through one
more post-route repair round (``make eco``) and ``make -k signoff`` of the
same commit: the data slew miss cleared, routing and DRC at the trunk
repair's wires stand (run record r18, section 9).
r20 is r18's routed database before its trunk repair taken through the
trunk repair of 3aca9cf by hand (parted windows, the router's check in
strips, the mend): 48 of 297 trunk nets fail by window (r18: 70), and the
router's check marks no net that the repair changed; its DRC column is
that check, not the router's end count. r21 is r18's final wires through
one more post-route repair round of f5aa34e (``make eco``): every trunk
wire unchanged; its WNS and hold are the flow's own after the swaps (run
record r20 and r21).
r22 is one ``make -k signoff`` from a fresh clone of 3aca9cf with an empty
build folder, the release run of 1.2: up to the detailed route it repeats
r18 (global-route metrics equal; its WNS and hold there are the stage
log's, which reads +29.7 and +10.0 ps in r18 as well), its trunk repair repeats r20 (48 of 297
trunk nets failing by window), its post-route repair ran two rounds (the
row gives the flow's own figures after the second), and it gives SIGNOFF
PASS, and SIGNOFF PASS at the release bars (run record r22).
r23 is one ``make -k signoff`` from a fresh clone of e691dd3 with an empty
build folder, the RTL of release 1.3 (picker hold, tRFCab through a core
reset, ready threshold 8): its global-route and post-route rows are the
flow's own figures, and the sign-off command, run from a clone of 4965fd4 on
its build folder, fails on one item, the die area goal (27,494 against
27,210 um2), because the core followed the larger new synthesis; no release
is cut from it (run record r23).
r24 is one ``make -k signoff`` from a fresh clone of 3a9a9b4 with an empty
build folder, the same RTL within the outline fixed at RTL freeze (233.25 by
116.63 um): the die area goal passes, and the sign-off command fails on one
item, the port skew of clk_core at SS (76.1 against 62.5 ps); its trunk
repair stood down, so the routed database is the whole-design route's; no
release is cut from it (run record r24).
r25 lays out the RTL with the tRFCab repair for a safe reset inside a core
reset (2b00b2d) with the tree step of ec0ef5f, in one clone and empty build
folder started twice: the first start (2b00b2d) was stopped in global
route, and the second (ec0ef5f) kept its synthesis and placement and ran
from the tree. Its sign-off row comes from ``signoff run --record`` from a
clone of 6a5b9c7 (same RTL and flow, the bench for the tRFCab repair) on its build:
the port skew passes (11.5 ps), the only failure was the pending row of the
port skew, since removed; its trunk repair stood down again (run record
r25).
r26 is one ``make -k signoff`` from a fresh clone of 0b822d2 with an empty
build folder, every change since release 1.2 together, the power-up repair
included. Its trunk repair stands (44 of 291 trunk nets failing the trunk
report), and the sign-off command fails on one group, the data transition
of two nets that the post-route repair buffered (11 pins at SS, worst
100.1 ps against 75 ps); no release is cut from it (run record r26).
r27 lays out the same RTL with the clock pins one M7 track wide and the core
M5 straps at an offset of 0.309 um, in one ``make -k signoff`` from a fresh
clone with an empty build folder: a first start from 1dacf3f was stopped in
placement, and the floorplan and later stages ran from b52f614 with its
synthesis kept. The make's own ``signoff run --record`` failed only on six
pending rows with nothing under them; its sign-off row comes from
``signoff run --record`` from a clone of db24413 (those rows removed) on
its build, SIGNOFF PASS;
``make gds-rules`` finds no marker on its GDS, and two project scripts fail,
the trunk report (57 of 293 nets) and the clock transition at SS (one pin,
48.3 ps against 45 ps) (run record r27).

r28 lays out the same RTL with the tree step's driver move (6946c0e), the
trunk repair's second route in groups (aa2c74f) and its check's single-net
markers (789f33a), in one ``make -k signoff`` from a fresh clone with an
empty build folder: a first start from f1d8e0c was stopped when its tree
stage had begun, and the tree stage and later ran from 6946c0e with the
placement kept; the clone took aa2c74f during global routing, 789f33a
during the trunk repair and the pending rows of 6fe8733 before the sign-off
command. The make's own ``signoff run --record`` gives SIGNOFF PASS; ``make
report-clock CLOCK_CHECK=1`` and ``make gds-rules`` pass, and the trunk
report fails on 26 of 293 nets (run record r28).
