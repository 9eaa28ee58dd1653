.. ============================================================================
.. r20_trunk_parted.rst
.. Development runs r20 (trunk repair with parted windows and the router's
.. check) and r21 (post-route repair round that keeps clock-gate wires)
.. ============================================================================

==========================================================================
r20 and r21 Development runs: trunk repair attempt 3, post-route repair
==========================================================================

Both runs start from run r18's databases (f7d05ca, run record r18) and run
the scripts of this record's commits by hand, in build folders of their
own beside other runs; neither is a flow run of one commit, and neither ran
the sign-off command. The RTL is the frozen RTL of b69a578.

1 Trunk repair, attempt 3 (development run r20)
===============================================

The cause found in r18 (section 5 of its record): the scratch design opened
M2 to M5 in the union of all planned nets' windows, so a net's wire below
M6 could run from one window into another, its own or another net's.
Attempt 3 (f5aa34e, 3aca9cf) parts every two windows that meet before the
scratch route: each is cut back to its own side of the middle of the gap
between the two pins' boxes, along the axis on which they lie further
apart, 0.01 um short of it (pins under 0.3 um apart are not parted). It
also answers the routing violations of r18: after the splice the detailed
router's rule check (``drt::check_drc``) runs over the die in four strips,
each in a session of its own, and every net that one of its markers names
beside a net that the repair changed is routed again round the held trunk
wires (the mend); the check runs again after each mend, up to four passes,
and where the fourth still marks a changed net the routed database stands
without the repair.

Development run r20 is that repair of 3aca9cf run by hand, stage by stage,
on r18's routed database before its trunk repair (build folder
``/var/cache/mullein-dev20``, six to eight threads, beside other runs):

.. code-block:: text

   [INFO FLW-0990] trunk repair: 300 pairs of pin windows that meet parted
   [INFO FLW-0994] trunk repair: M2 to M5 closed outside 493 pin windows, 3991 rectangles a layer
   [WARNING FLW-0989] trunk repair: 5 violations in the scratch route (...); 5 trunk nets keep their routed wires: ...
   [INFO FLW-0983] trunk repair: 114 trunk nets routed again, 5 keep their routed wires
   [INFO FLW-0999] trunk repair: 114 trunk wires spliced
   check 1, strip 1 of 4, 212 markers, 23 of them on 12 changed nets
   check 1, strip 2 of 4, 297 markers, 29 of them on 14 changed nets
   check 1, strip 3 of 4, 165 markers, 10 of them on 4 changed nets
   check 1, strip 4 of 4, 214 markers, 1 of them on 1 changed nets
   check 1, wires of 33 nets destroyed (5 trunk nets), 292 trunk wires held
   (router: 195, 12, 1, 0 violations; one attempt before stopped with DRT-1231)
   check 2, strip 1 to 4: 189, 268, 155 and 213 markers, 0 of them on changed nets
   check 2, strip 4, 114 spliced trunk wires stand, 48 trunk nets with wire below M6 outside their 0.6 um pin windows

The check marks shapes of nets that the repair did not touch as well: on
the same database before the splice it read 189, 269, 160 and 213 markers
in the four strips, and after the mend 189, 268, 155 and 213, none of them
on a changed net. The sign-off command's own routing check read 18
violations on r18's final database, all at spliced trunk nets, and none on
r16's, so the check's other markers are taken as its own reading of the
router's wires; they are counted and not acted on. Release run r22 ran
the same repair in the flow and its sign-off routing and DRC checks pass
(run record r22). Two earlier policies were tried in r20
and dropped: giving each marked spliced net its old wire back named 24 to
30 more nets in each pass and ended in shorts on M6 and M7 between old and
new trunk wires (the scratch route lays new wires where the old ones ran),
and the check over the whole die at once took 31 GB and was stopped for
want of memory.

.. table:: Trunk wire by pin window, r18 against r20 (same routed database)

   ==========================  ==================  ==================
   figure                      r18 (attempt 1)     r20 (attempt 3)
   ==========================  ==================  ==================
   trunk nets                  297                 297
   all, on M6 and M7           94.1%               9,151.4 um (94.6%)
   below M6 inside windows     478.1               476.6
   below M6 outside windows    87.2                43.0
   failing nets by window      70 of 297           48 of 297
   routing rules broken        18 (sign-off)       0 on changed nets
                                                   (router's check)
   ==========================  ==================  ==================

r18's column is its database after the trunk repair, before the post-route
repair; r20's is ``5_route.odb`` after the repair (``make trunk-report``
run on it, and the router's check above).

What is left: of the 258 shapes below M6 outside their own net's windows
on the 48 nets, 195 lie only in windows of other trunk nets (80 VIA56, 47
M5: the trunk drops from M6 to M5 and back under an M6 obstacle where a
parted window is open), 21 in one own window and another net's, 13 span
two windows of their own net (not examined one by one), and 29 in no
window (nets that kept their routed
wires or that the mend routed again). Before the repair the same database
had 345 such shapes on 119 nets (124 in no window, 72 spanning two own
windows, 55 own and other, 83 other only, 11 partly in an own window).
A fourth attempt would open, for each net, only its own windows: nets in
batches whose windows and routes lie apart, each batch in a scratch
session of its own, since a second ``pin_access`` in one session stopped
the router (signal 11 in ``updateDbAccessPoints``, r20's first try).

2 Post-route repair that keeps a clock gate's wires (development run r21)
=========================================================================

In r18 the post-route repair changed the wires of two trunk nets
(``make eco-wires`` FAIL): a hold buffer on the enable of the clock gate
``u_write_queue.g_entry[17].u_gate.u_cell`` (ENA moved from net82079 to
net110334) counted as a change of the gate, and every net of a changed
instance lost its wire, the gate's clock input and output among them. Since
f5aa34e an instance with the same cell, place and orientation loses only
the nets of its rewired pins. Development run r21 is one more repair round
of this code on r18's final wires (``make eco`` on a copy of r18's build
folder, ``/var/cache/mullein-dev21``, four threads), the round that r19 ran
with the code of f7d05ca on the same database:

.. table:: One more post-route repair round on r18's final wires

   ==========================  ==================  ==================
   figure                      r19 (f7d05ca)       r21 (f5aa34e)
   ==========================  ==================  ==================
   instances new or changed    93                  93
   nets touched, wires         265, 251            70, 56
   destroyed
   trunk wires held            297                 297
   trunk wires changed         not read            0 of 297 (``compare_wires.py``
                                                   against its input: PASS)
   setup after the swaps       +0.23 ps (sign-off) +13.47 ps (flow's own timing,
                                                   17 swaps)
   hold after the swaps                            +10.01 ps (flow's own timing)
   ==========================  ==================  ==================

r21 ran no sign-off; its setup and hold are the flow's own figures on the
extracted wires.

3 Not run or not checked
========================

- Neither run ran the sign-off command; the routing figures of r20 are the
  router's own check, and the timing of r21 is the flow's own.
- r20's scratch route ran at eight threads, and its mend at six; a flow
  run at another thread count routes differently.
- The shapes that r20 leaves were classed by a probe script run by hand
  (window of the own net, of another trunk net, or none), not by the trunk
  report; the report gives the count by net and layer.
