Area and hold recovery of the top, release 1.4
==============================================

Release 1.4 takes release 1.3's counter freeze into the RTL (``rtl.patch`` and
``tb.patch`` of its ECO, applied unchanged) and lays the top out again. The
slice is release 1.2's, rebuilt by the same scripts. Release 1.3's top carried
16,230 cells more than its synthesized netlist, 6,015 of them hold cells. This
record gives the causes, the runs that found them, the failed attempts and the
release run's figures.

Where the cells came from
-------------------------

In release 1.3 no step recorded what it inserted. The table counts the cells of
its final layout by name (``load_slew``, ``rebuffer``, ``input``/``output``,
``hold``) and by the first stage database that holds them. From 1.4 on every
cell carries the step that inserted it, and ``make inserted-cells`` counts the
cells that stand in the final layout by step.

.. list-table:: Cells that stand in the final top, by the step that inserted them
   :header-rows: 1

   * - Step
     - Release 1.3 (by name)
     - Release 1.4 (record, top run 74)
   * - port buffers, placement
     - 154
     - 132
   * - design repair, placement
     - 502
     - 605
   * - timing-driven placement
     - 2,188
     - 3,213
   * - setup repair, placement and clock stage, with the logic it rebuilt
     - 729, and 1,649 cells of rebuilt logic in all stages
     - 2,166
   * - H-tree, clock trees below the taps and gate clones
     - 481
     - 468
   * - boundary hold cells, clock stage
     - 956
     - 956
   * - hold repair within setup repair, placement and clock stage
     - 102
     - 105
   * - design repair, route stage
     - 4,570
     - 7
   * - setup repair, route stage and ECO
     - 821
     - 0
   * - hold repair, route stage and ECO
     - 4,957
     - 1,531
   * - added to the synthesized netlist
     - 16,230
     - 8,193
   * - hold cells by the repair record
     - 6,015
     - 2,592

Three causes account for most of release 1.3's cells.

- **Design repair in the route stage, 4,570 cells.** It found no slew,
  capacitance or fanout violation. The router's repair reported 5,570 nets
  "into or over blocks that need sharper edges" and buffered 4,836 of them, a
  cure against crosstalk that none of the design's limits asks for. We turn it
  off for the top (a tool setting, ``tools/hooks/rob_top/settings.tcl``). The
  route stage's design repair then inserts a handful of buffers.
- **Hold repair on scan hops, about 2,000 cells.** In a run of release 1.3's
  flow on the 1.4 RTL (top run 63), 2,170 of the 2,330 top endpoints under the
  8 ps hold margin at global route were ``SI`` pins. The chains had been
  stitched by place before the clock tree existed, and a hop between registers
  under different roots of the top's tree sees up to 45 ps of skew and derate
  at FF. The clock stage now stitches the three core chains again in the
  tree's order (``flow/rob_top/scan_order.tcl``): 8,750 of the 9,168 hops stay
  within a leaf, and 27 ``SI`` endpoints are left under the margin.
- **The route stage's view of the taps.** Its estimate put the top's tap
  12.3 ps late at SS against the extraction, which asked for hold delay on
  paths that the extracted layout does not have. See Tap estimate below.

Tap estimate
------------

The route stage now routes the whole design in detail in four quick passes
after its global route, extracts it, keeps the H-tree's wires and every clock
net's parasitics, and takes all other wires out again. ``make tap-estimate``
compares its five taps with the final extraction, late at SS and early at FF.

.. list-table:: Route stage against extraction, ps
   :header-rows: 1

   * - Tap
     - 1.3 route, SS
     - 1.3 extracted, SS
     - 1.3 route, FF
     - 1.3 extracted, FF
     - 1.4 route, SS
     - 1.4 extracted, SS
     - 1.4 route, FF
     - 1.4 extracted, FF
   * - ``u_slice0/core_clk``
     - 175.2
     - 177.6
     - 108.2
     - 110.9
     - 153.7
     - 153.8
     - 94.5
     - 94.5
   * - ``u_slice1/core_clk``
     - 174.9
     - 177.3
     - 108.1
     - 110.6
     - 153.0
     - 153.0
     - 94.0
     - 93.9
   * - ``u_slice2/core_clk``
     - 177.1
     - 173.1
     - 109.8
     - 107.4
     - 153.8
     - 153.7
     - 94.8
     - 94.8
   * - ``u_slice3/core_clk``
     - 178.0
     - 172.8
     - 110.4
     - 107.2
     - 153.3
     - 153.3
     - 94.5
     - 94.4
   * - ``top_clock_tap/A``
     - 189.4
     - 177.1
     - 120.4
     - 111.2
     - 155.0
     - 155.1
     - 93.8
     - 93.8

Release 1.3's route figures are from its route log, and its extracted ones
from its final database and SPEF with the same script. Three ways of taking the
clock's parasitics from a quick detailed route were tried before the one that
stands:

- taken once before the repairs and the route taken back whole (top runs 66,
  67, 71): within 2.7 ps in run 66, but 5.7 and 7.3 ps off in runs 67 and 71,
  five taps moving together;
- taken again after the first repair (top runs 68, 69): 3.8 and 5.9 ps;
- keeping the H-tree's wires from the quick route, so that the final route
  does not draw it again (top runs 72, 73): 0.5 and 0.1 ps.

The feed's coupling had moved all five taps together between routes, and the
fifth leg's and the trunk's their own taps. The feed, the trunk and the fifth
leg therefore keep one free track on each side (a spacing rule). Without its
signal neighbours the fifth leg came 8 ps early (top run 66), and its buffer is
now a BUFx10 in place of the BUFx12f of the slice legs. Drawing the leg out to
140 um instead matched the extracted taps but not the estimate, whose quick
route left the detour out (top run 70).

The trunk's north and south halves
----------------------------------

The north taps came 3 to 4 ps after the south ones in every release with
spares. The north half of the trunk ran on M7 beside signal wires over three
quarters of its length, and took 12.2 fF of coupling against 3.1 fF on the
south half, which ran over the quiet table column (release 1.3's extraction).
Both halves had the same length and resistance. The cause lies in the top's
routing, and the spacing rule removes it: the trunk's coupling fell to 4.6 fF
in all (top run 70). The north half still carries three leg buffers against
two, which the root's position north of the channel balances. That offset had
been set on coupling-free estimates at 10 um. With the spacing rule the north
taps came 3.0 ps late at 10 um (top run 71) and 3.5 ps early at 16 um (top run
72). At 13 um they lie within 0.7 ps of the south ones at SS and 0.5 ps at FF (top
run 74).

Long nets and their layers
--------------------------

The spine's long nets already run 60% of their length on M4 to M7, since the
router chooses layers by resistance. The placement estimate prices every
signal wire at 32.3 ohm/um, while nets of 100 to 400 um extract to 15 to
18 ohm/um. We gave the 415 nets that spanned 100 um or more after the first
placement, with up to eight loads, the layers M4 to M7 from then on, which the
estimates follow (top run 68). Timing-driven placement and setup repair then
added 373 cells more, not fewer: the repair buffers of the spine are setup
buffers on paths that these wires do not set. Setup on the extracted route
came 24.6 ps short before the ECO. The long nets keep the router's layers.

Twelve west and east output pins, driven across up to 146 um of M6 over a
slice, reached 320 to 426 ps of slew at SS in top run 67, which no check read.
The top's constraints now limit every output pin to 320 ps.

Slice budgets in the repairs
----------------------------

The route stage and the ECO read budget views of the slice, a min view for hold
and a max view for setup (``flow/rob_top/budget_views.tcl``). Without them, a
trial of release 1.2 at a -12 ps hold margin left the south slices' ``rel_data``
under its minimum budget. The first version of the views took the slice's
latency as one figure per corner and held only the minimum budgets; the review
(R5-1 to R5-3) showed it 9 to 19 ps optimistic on inputs and 18 to 29 ps
pessimistic on outputs, and maximum budgets unheld. The views now take the
latency from the view's clock tree path tables at the clock pin's slew. Flat
timing, with the slices' netlists, judges every row.

Runs
----

Top runs 63 to 73 start from the 1.4 RTL with the release 1.2 slice (slice run
28's views), each on four threads.

.. list-table::
   :header-rows: 1

   * - Top run
     - Change
     - Result
   * - 63
     - release 1.3's flow
     - route stage: 5,449 design repair buffers, 5,608 hold buffers, setup
       -24.2 ps after repair; the detailed route took 16 iterations; stopped
   * - 64
     - 63, noise cures off in the route stage
     - 43 design repair buffers; hold repair reached its cap (4,855)
   * - 65
     - scan chains in tree order, noise cures off in the route stage
     - 10,014 cells from the flow's steps, 2,945 hold cells; flat setup +40.7 ps
   * - 66
     - 65, noise cures off from the floorplan, minimum budget views, clock
       parasitics from a quick route taken back, spacing rule on the trunk and
       the fifth leg
     - every flat row met; taps within 2.7 ps; tap spread 9.2 ps at SS, the
       top's tap 8 ps early
   * - 67
     - 66 without the rule on the fifth leg
     - tap spread 4.7 ps; taps 5.7 ps off; 7,541 cells added, 2,532 hold cells
   * - 68
     - 67, quick route again after the first repair, long nets on M4 to M7
     - 373 cells more; setup -24.6 ps before the ECO; taps 3.8 ps off
   * - 69
     - 68 without the long nets, rule on the feed
     - taps 5.9 ps off, all five together
   * - 70
     - min and max budget views from the clock pin's slew, rule on the feed,
       trunk and fifth leg, fifth leg drawn out to 140 um, one quick route of
       four passes
     - tap spread 3.5 ps; the route stage saw the top's tap 9.7 ps early; flat
       hold +4.9 ps at FF; 11 pins over the slew limit at sign-off
   * - 71
     - 70 with a BUFx10 on the fifth leg in place of the detour, output slew
       limit
     - tap spread 3.8 ps; taps 7.3 ps off
   * - 72
     - 71, the H-tree keeps its quick-route wires, root 16 um north
     - taps within 0.5 ps; north taps 3.5 ps early
   * - 73
     - 72, root 13 um north, slew margin in the route stage's design repair,
       design repair in the ECO
     - taps within 0.1 ps, tap spread 0.8 and 2.7 ps, skew 39.3 and 46.3 ps,
       8,193 cells added, 2,592 hold cells, every flat row met

Release run
-----------

One ``make signoff`` from a fresh clone of commit 9b34d01, with an empty
``build/`` and no step by hand, built the slice (slice run 29, the same
database as slice run 28 byte for byte) and the top (top run 74, the same
database as top run 73) and signed both off. ``signoff run --release`` then ran
at both levels on its results.

.. code-block:: text

   SIGNOFF PASS rob_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rob_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   TAPS PASS rob_top: route-stage tap arrivals within 0.1 ps of the extracted ones at worst, limit 3 ps, 0 misses
   INSERTED PASS rob_top 6_final: 44510 cells placed against 36317 synthesized, 8193 added (limit 10800); ... 2592 hold cells by the repair record (limit 3000)
   ABSTRACT PASS build/rob_top/views/rob_top.lef against runs/rob_top_abstract_1_3.txt: 715 lines (outline and 714 pins), 0 differ
   POWER PASS total 274.435 mW (limit 275.806): logic 10.601, clock 5.342, macros 31.523, leakage 0.597 in the top, 4 slices 226.372
   SIGNOFF PASS rob_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   (--release)
   SIGNOFF PASS rob_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults   (--release)

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - Release 1.3 (ECO run 7)
     - Release 1.4 (top run 74)
   * - Cells placed in the top, added to its netlist, hold cells
     - 52,643, 16,230, 6,015
     - 44,510, 8,193, 2,592
   * - Top cell area without fill, spare cells left out
     - 7,767 um2
     - 6,898 um2
   * - Sign-off setup and hold, top
     - +40.9 and +6.1 ps
     - +40.6 and +11.9 ps
   * - Flat setup at SS, hold at SS and FF
     - +33.7, +18.1 and +6.5 ps
     - +27.4, +30.9 and +9.2 ps
   * - Tap spread at SS and FF
     - 4.5 and 4.0 ps
     - 0.8 and 2.7 ps
   * - Skew at SS and FF
     - 54.3 and 52.8 ps
     - 39.3 and 46.3 ps
   * - Insertion delay at SS and FF
     - 399.2 and 285.4 ps
     - 360.9 and 258.3 ps
   * - SLVT share of the top's cells
     - 1.01%
     - 1.12%
   * - Static IR drop, top, VDD and VSS
     - 1.64% and 1.31%
     - 1.64% and 1.31%
   * - Power at TT: logic, clock, table macros, leakage of the top
     - 11.75, 5.54, 31.52 and 0.61 mW
     - 10.60, 5.34, 31.52 and 0.60 mW
   * - Power at TT, whole design
     - 275.81 mW
     - 274.44 mW
   * - Spare groups complete, farthest register
     - 29, 30.7 um
     - 32, 25.7 um
   * - Wire length of the top
     - 689,837 um
     - 620,535 um

Flat setup at SS is 6.3 ps under release 1.3's and 7.4 ps above the 20 ps
repair margin; the cause was not traced. The SLVT share rises by 0.1 point.
Every other figure holds or improves. The tables of the notes
(slice budgets, pins, scan chains, clock arrival, hand-off figures) were
written by the same run, and the hand-off views read back.

Not checked: crosstalk, as before (sign-off has no analysis of it), and the
DRC deck on the windows that sign-off does not sample.
