.. ============================================================================
.. r01_first_synthesis.rst
.. First synthesis at the planned queue depth
.. ============================================================================

====================================
r01 First synthesis, QUEUE_DEPTH 32
====================================

The whole RTL was synthesized at the planned depth of 32 entries per queue,
with LVT first, the stock speed script of ABC and no adder map (``make synth``
at commit 14214d3).

.. code-block:: text

   115959 1.42E+04 cells
     9565  2.79E+03   DFFHQNx1_ASAP7_75t_L
       74    19.421   ICGx1_ASAP7_75t_L
        6   494.478   fakeregfile_32x46
   Chip area for module '\mullein_dmc': 14233.882680

A hierarchical generic synthesis of the same RTL gave the share of each unit.

.. table:: Cells by unit, generic synthesis at depth 32

   ===============================  =======
   unit                             cells
   ===============================  =======
   read queue                        33,949
   write queue                       31,001
   bank state                        24,533
   checker                           23,946
   picker                            18,588
   two timing sets                    4,697
   all other units                      763
   ===============================  =======

The count is 2.3 times the plan's estimate of 46,500 synthesized cells. The
flip-flop count (9,565) is near the plan's 11,400, so the difference is
combinational logic: the same-block compare of every new burst against every
entry of the other queue, the per-entry bank-flag selects, the age matrices,
and the mod-3 residue check on every timing counter of the bank state and the
checker (129 counters in the checker alone).

Decision. Every depth in the allowed range gives more than 50,000 instances,
so QUEUE_DEPTH was set to 24, the depth nearest the target (DR-13).
