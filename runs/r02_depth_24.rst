.. ============================================================================
.. r02_depth_24.rst
.. Synthesis at the chosen queue depth
.. ============================================================================

=================================
r02 Synthesis at QUEUE_DEPTH 24
=================================

The same flow as r01 at commit 6ce3b00, with QUEUE_DEPTH 24.

.. code-block:: text

   99560 1.22E+04 cells
    8229  2.4E+03   DFFHQNx1_ASAP7_75t_L
      58   15.222   ICGx1_ASAP7_75t_L
   Chip area for module '\mullein_dmc': 12183.847200

.. table:: Depth 32 against depth 24

   =====================  ==========  ==========
   figure                 depth 32    depth 24
   =====================  ==========  ==========
   cells                   115,959      99,560
   flip-flops                9,565       8,229
   clock gates                  74          58
   area (um2)               14,234      12,184
   =====================  ==========  ==========

Eight fewer entries per queue saved 16,400 cells, about 1,000 per entry pair.
The floorplan at 54% utilization then gives a core of 23,844 um2, about 218 by
109 um, against the plan's estimate of 172 by 86 um.
