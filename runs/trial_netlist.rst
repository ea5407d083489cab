Trial netlist
=============

These runs took the full RTL from synthesis through placement at 1.0 ns on
the designed floorplans. Every run used 8 threads, the SS corner with 5% OCV
and 10% on the SRAMs, 30 ps of setup uncertainty, ideal clocks and wires
estimated from placement.

Runs 2 and 3: long logic in the slice
-------------------------------------

The first slice RTL (STREAMS 64) synthesized to 43,330 cells and missed
placement timing by 161 ps before repair and 103 ps after it, with 22% SLVT.
The worst paths were logic depth, not wire:

.. code-block:: text

   u_release/handle_pointer -> u_link_store/hit_q          -99.7 ps, 38 gates
   u_entry_store/slot_entry -> u_free_map/candidate_index  -77.3 ps, 29 gates
   link macro rd_out -> u_stream_table/eligible            -73.0 ps, 20 gates
   core_rst_n -> registers in u_select, u_stream_table     -53 ps before repair

The paths were reported for the RTL and shortened there rather than by the
flow. Raising placer and repair effort gained 3 ps in four minutes and was not
kept. Run 3, on an RTL still being reworked, missed by 258 ps and decided
nothing.

Run 4: timing met
-----------------

The third slice RTL met setup at placement (WNS 0, TNS 0, hold +35.5 ps, SLVT
10.2%). The placed, scan-stitched netlist was proved equal to the RTL in 20 s
once the reset was named in the equivalence job. Without it the same job ran
22 minutes and gave no answer.

Run 5: STREAMS 48, both levels
------------------------------

The trial synthesis gave 35,300 slice cells at STREAMS 64 and 30,300 at 48,
against 22,000 planned, so STREAMS was set to 48. With the flow's register
policy the slice has 31,847 cells (4,388 um2, 5,811 flip-flops) and the top
36,256 (5,484 um2, 9,313 flip-flops).

.. list-table::
   :header-rows: 1

   * - Level
     - Outline
     - WNS / TNS
     - Hold
     - SLVT
     - Scan chains
   * - slice
     - 150.34 x 146.88 um, 54% at the floorplan
     - 0 / 0
     - +34.1 ps
     - 1.9%
     - 1,449, 1,459, 1,453, 1,450
   * - top
     - 342.14 x 302.40 um, spine 41.47 um, channel 8.64 um
     - 0 / 0
     - +10.7 ps
     - 2.4%
     - 3,066, 3,056, 3,057 and 130 on ``cfg_clk``

The scan stitcher first stopped at a clock inverter that repair had put on a
chain net; it now passes inverters as well as buffers. The early sign-off first
refused the top's scan ports, which false paths had cut in functional mode; they
now carry a 400 ps budget. Not run in this pass: clock tree, routing,
extraction, hold at FF and flat timing.
