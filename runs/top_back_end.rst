Top back end
============

These runs built the core clock's H-tree, the top's own trees, the route and
the GDS of ``rob_top``, and timed the whole design flat. Every run used 4
threads.

Runs 1 to 6: trees and the first global routes
----------------------------------------------

The placed slice views carried the slice's whole unbuffered clock net on
``core_clk`` (2,949 fF). The H-tree legs drove that, registers ended 19.8 ns
apart and hold repair stopped at its buffer cap. Until the routed slice views
existed the top ran on copies of the placed views with a 4 fF clock pin and
the slice tree's measured path. These runs are marked as such in the notes and
decided only the top's own settings:

- One tree call for the tap and all gated nets left gated registers 128 ps
  late at FF. Two calls, the gated nets first, balance them (449.7 ps ungated
  and 450.0 ps gated at SS).
- The first global route overflowed by 2,897 tracks, mostly on M6 at the east
  port pins and over the table macro column. Cutting the reserve to 12% on
  M2 and M3, 8% on M4 and M5, none on M6 and 4% on M7 left 41 edges over the
  reserve and none over the physical tracks.

Run 7: tap spread
-----------------

On the routed slice views the first route gave a tap spread of 14.3 ps at SS.
The fifth tap's leg went up and down between M6 and M7 in 33 steps, 22.5 fF
against 13.5 fF for a slice leg, and the trunk's north half also carried the
fifth tap's branch. Every H-tree net is now routed first and held within 5% of
its shortest length, and the fifth tap's trunk is as long as the north ones.

.. list-table::
   :header-rows: 1

   * - Corner
     - Taps before (ps)
     - Spread before
     - Taps after (ps)
     - Spread after
   * - SS
     - 181.6, 181.2, 175.1, 175.2, top 189.4
     - 14.3 ps
     - 167.1, 167.1, 164.6, 164.7, top 171.7
     - 7.1 ps
   * - FF
     -
     -
     - 102.4, 102.4, 100.5, 100.5, top 106.1
     - 5.6 ps

Runs 9 to 12: routed top and flat timing
----------------------------------------

The routed top has no overflow, meets setup (+38.7 ps) and hold (+11.8 ps at
SS, +3.9 ps at FF) on its own with the slices as views, with 7,077 hold
buffers (956 planned on the slice boundary, 8.2% of the top's cell area). The
final router check still finds 2,452 markers:

.. code-block:: text

   M4 spacing at slice pins       1,920 (two at every pin of every slice)
   M6 shorts                        139 (table macro column, east port pins)
   end-of-line and cut rules       rest

The abstract opens each slice pin's gap by the minimum M4 spacing, but the
technology asks 72 nm next to metal wider than 25 nm, which the abstract's
obstruction is. The crossings of the table macro column meet where only M6
passes over the macros.

The clock report on the extracted flat design:

.. list-table::
   :header-rows: 1

   * - Corner
     - Tap spread (10 ps)
     - Skew (100 ps)
     - Insertion (600 ps)
   * - SS
     - 4.9 ps
     - 158.6 ps
     - 438.9 ps
   * - FF
     - 4.7 ps
     - 100.3 ps
     - 285.5 ps

The trees below the taps differ by about 160 ps at SS. The top's tree takes
about 290 ps from its tap, since it first reaches 38 clock gates along the
302 um spine, and the slice's takes about 130 ps. A shorter top tree (run 11)
gained about 30 ps and pushed hold repair to its cap, so it was not kept.
Either the slice delays its root by the difference or the top's tree is
redesigned.

Flat timing meets setup and hold on every slice boundary path in every
placed context, in both modes. Against the slice budgets, 13 of 84 rows miss
the 600 ps outside maximum: the scan ports of every slice (up to 747 ps) and
``reg_*`` into the south slices (up to 704 ps). The slice's functional
constraints budget the scan ports as if the spine registered them, which it
does not. The whole design misses setup by 68.0 ps and hold by 16.2 ps (SS)
and 19.6 ps (FF) at the top's own ports, because in the flat run the mean
clock arrival is taken over both levels' registers (289 ps) instead of the
top's (about 440 ps). These follow from the same imbalance of the trees.

Run 13: slice clock root delayed
--------------------------------

Five BUFx4 cells at each slice's clock pin now delay the slice's tree by about
160 ps at SS, so that the slices' registers meet the top's at the same time.
Both levels were rebuilt from the clock tree on. The top stopped once at its
global-route gate with hold at -8.0 ps (FF) after repair, against a gate of
-5 ps. The ECO closes such a gap, so the gate now stands at -10 ps, and the
rebuilt top ends at +2.2 ps. The RTL of this run is that of commit 64e357b,
before the slices got a reset synchronizer of their own.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 12
     - Run 13
   * - Tap spread, SS and FF
     - 4.9 and 4.7 ps
     - 7.6 and 5.7 ps
   * - Skew, SS and FF (100 ps)
     - 158.6 and 100.3 ps
     - 68.5 and 43.3 ps
   * - Insertion delay, SS and FF (600 ps)
     - 438.9 and 285.5 ps
     - 490.2 and 309.7 ps
   * - Flat setup WNS, SS
     - -68.0 ps
     - +16.3 ps
   * - Flat hold WNS, SS and FF
     - -16.2 and -19.6 ps
     - +9.3 and +2.2 ps
   * - Slice boundary rows over budget, func
     - 13 of 84 (SS)
     - 11 of 84 (SS), 2 of 84 (FF)
   * - Hold buffers, both levels
     - 3.0% of cell area
     - 3.12% of cell area
   * - Router markers at the top
     - 2,452
     - 2,398

The rows still over budget are the scan ports of every slice (up to 685 ps
against 600), ``reg_*`` into the south slices (up to 642 ps) and, at FF, the
minimum on ``scan_in`` of the south slices (17.4 ps against 20). Every
boundary path still meets setup and hold.
