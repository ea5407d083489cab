Placement gate
==============

The landing gate reads the placed slice in each mode and fails on an
unconstrained endpoint, a constraint that matches nothing, an illegal macro or
a supply pin on no net. Its first run on the trial placement failed:

.. code-block:: text

   rob_slice func: 0 constraint names match nothing
   rob_slice: 11622 supply pins on no net
   GATE FAIL rob_slice func: 11622 supply pins on no net

All 11,478 of the supply pins on scan flip-flops were open (5,739 flip-flops).
The scan swap replaces each flip-flop after the power grid has connected the
supplies, so the new instances had none. The swap now connects supplies, and
so does every saved stage, which also covers buffers from repair. The gate is
also run in CI on an SDC that names a missing port, where it must fail.
