.. ============================================================================
.. r03_first_placement.rst
.. First placement of the full design
.. ============================================================================

======================================
r03 First placement at QUEUE_DEPTH 24
======================================

The netlist of r02 was scan-swapped, floorplanned with the pins and macros of
the plan, and placed (``make place``, eight threads). Timing was read with
``make report-timing`` at SS in func, with the grade derates and placement
parasitics.

.. code-block:: text

   [INFO RSZ-0038] Inserted 38783 buffers in 7971 nets.
   [INFO GPL-0041] Total routing overflow: 47.3353
   [INFO GPL-0042] Number of overflowed tiles: 1026 (1.35%)
   tns max -56562.1
   wns max -283.2
   worst slack min -8.8
   Slew violations 25, capacitance violations 0

.. table:: Instance count

   =====================================  ============  =========
   figure                                 synthesized   placed
   =====================================  ============  =========
   instances, macros included                  99,560    122,076
   flip-flops                                   8,233      8,233
   taps and end caps                                0      2,674
   standard-cell area (um2)                  11,689.4   14,786.5
   =====================================  ============  =========

Diagnosis. All forty worst endpoints lie in the S2 picker loop: the pick
register, the row-hit flags of the queue entries, the refresh state and the
payload SRAM read enables. The worst path starts at the pick register, which
masks the entries that its command affects, runs through the eligibility and
the age-matrix select to the winner's fields and ends in the parity tree of
the winner's scoreboard, 1,466 ps against 1,183 ps required. The checker
stage and the bank state are not among the forty worst endpoints.

Fix. The picker loop was restructured in the RTL (commit bdd317d): the
scoreboard parity is checked per entry into a registered flag, the pick
register's mask enters each entry last, the fixed commands are decided apart
from the queue winner, and the SRAM read enable comes from registered inputs.
The placement was repeated as r04.

.. figure:: mullein_dmc_place_r03.png

   Placed design of r03. The payload SRAMs stand against the west edge, the
   tag SRAMs at the south edge between the tag and DFI pins.
