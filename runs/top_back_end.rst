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

Run 14: router markers at the slice pins, the port buffers and the tables
--------------------------------------------------------------------------

Top run 13 ended with 2,398 router markers, and the router stopped after its
third pass, since most of the markers lay against obstructions, pins or
supply wires, which it cannot move. They fell into three places:

.. code-block:: text

   Metal Spacing M4   x 150.3 and 191.8     1,920   slice pin gaps
   Short, EOL    M6   x 166 to 177          ~300    table macro column
   Cut Short     V6   x 338 to 342          ~130    east port pins

- The abstract closed M4 around each slice pin at the minimum spacing, 24 nm.
  The strips between pins are 0.12 um high, which the kit treats as wide metal
  with 72 nm of spacing. The abstract now opens each gap by the spacing of the
  strip's width, and the pieces left between pins are a wire wide.
- ``buffer_ports`` puts each port buffer at its pin, and the pins of the west
  and east edges lie over the slices, where legalization could only move the
  buffers into the ends of the channel. 430 east wires then turned on M7
  within 4 um of the die's edge. Each port buffer is now moved to the spine's
  edge on its pin's track before repair.
- The cells abutted the pin edges of the table macros, whose 210 pins sit on
  every third M4 track, and the router reported more nets than tracks there.
  A 2 um strip along each macro's pin edge is now kept free of cells.

The trial ran on the slice of run 11 with its abstract written again, and the
top built from its floorplan on. The router went on to 24 passes and ended
with 10 markers, all M7 shorts and spacing between north or south pins and
the M7 strap ends at the die's edge. The pins are now placed after the grid,
with 0.2 um kept clear of every strap end. Placing them so again on this
run's floorplan left no pin within 80 nm of a strap.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 13
     - Run 14
   * - Router markers after route, after ECO
     - 2,599 and 2,398
     - 10 and 8
   * - Setup WNS at global route, after repair
     - +24.4 ps
     - -10.3 ps
   * - Final setup WNS, hold WNS at FF (top alone)
     - +16.3 and +2.2 ps
     - +16.0 and +2.4 ps
   * - Flat setup WNS, hold WNS at SS and FF
     - +16.3, +9.3 and +2.2 ps
     - +16.0, +14.8 and +2.4 ps
   * - Tap spread, SS and FF
     - 7.6 and 5.7 ps
     - 2.9 and 2.9 ps
   * - Skew, SS and FF
     - 68.5 and 43.3 ps
     - 70.1 and 44.1 ps
   * - Insertion delay, SS and FF
     - 490.2 and 309.7 ps
     - 486.5 and 306.6 ps
   * - Hold buffers, top alone and both levels
     - 8.29% and 3.12%
     - 8.53% and 3.20%
   * - Slice boundary rows over budget
     - 11 of 84 (SS), 2 (FF)
     - 2 of 84 (SS), 0 (FF)

The budgets of run 14 were those of commit f0db499, with ``reg_*`` at 700 ps
and the scan ports at 600 ps with no minimum. The two rows left are the
``scan_out`` ports of the north slices, which reached the top's south pins
692 and 696 ps after the slice's clock: with the top's scan pins at 300 ps
outside, no path in the top asks those wires to be faster. The scan ports now
keep 750 ps outside. The top's hold buffers grew to 8.53% of its own cell
area, close to the 10% limit, most of them on the slice boundary paths.

Run 15: first full make signoff
-------------------------------

``make signoff`` ran from a clean clone of commit 79f3768 and built both
levels from RTL. The slice signed off (slice back end, run 12). The top
routed with no router marker, met setup by 34.7 ps and hold by 4.1 ps at FF
on its own, and flat timing met setup by 22.1 ps and hold by 4.1 ps at FF. The
own checks passed: scan shift through all 20 chains, the four-state check and
every bad-input case. The run found five faults:

- Flat timing put ``tag_set_valid`` into the south slices at 606.1 and 608.3
  ps outside against 600. The path ran through seven BUFx2 that the top's
  repair had strung along the broadcast, since the slice's view let the input
  arrive another 187 ps later. The ECO now holds every slice input that comes
  within 15 ps of its budget to it, with a maximum delay for that session
  only, counted from the slice's mean register clock that its views record.
- The slice's timing views had no wire delay (slice back end, run 12).
- The top's sign-off, which no longer stopped on the name clash, failed slack
  on 11 input-port hold paths at FF, the worst ``cpl_data[60]`` at -10.1 ps
  and ``req_data[100]`` at -7.3 ps at SS, where the flow had seen +4.1 ps.
  The port delays count from the register that the constraints find nearest
  the mean clock arrival when they are read, and the flow read them before
  the parasitics, so its reference register was off the extracted mean. The
  route, ECO and final stages now read the constraints again once the
  parasitics are in.
- The crossing check found ``reg_write``, ``reg_stream`` and ``reg_wdata``
  loaded from the control port's fields in every cycle. They now load only
  while an access is granted (commit 64aa801). The structure check asked for
  the 28 unused completion bits to be listed, and the crossings for entries.
- Static IR drop at the top was 2.75% (VDD) and 2.84% (VSS), 19.3 and 19.9 mV
  at the middle of ``u_slice1``, against the top's 2% share. Sign-off takes
  each slice's 81 mA at the middle of its M6 strap pins, so the drop is set by
  the M6 between the nearest M7 straps, 10.752 um apart, and the M7 between
  M8 straps, 21.6 um apart. M7 now stands every 5.376 um and M8 and M9 every
  10.8 um.

Gate simulation, LVS, routing, power, equivalence and parasitics passed, and
their pending rows were stale.

Run 16: trials on the real slice views
--------------------------------------

Three trials rebuilt the top from synthesis on the slice of run 12 with its
corrected views, the budget ECO and the RTL fix of the attribute bus. Each ran
beside another job, so their run times are not comparable.

.. list-table::
   :header-rows: 1

   * - Trial
     - Top grid
     - Setup at global route, after repair
     - Result
   * - C
     - as run 15
     - -23.2 ps
     - detailed route still at 195 to 212 markers after 25 minutes, stopped
   * - E
     - M7 every 5.376 um everywhere, M8 and M9 every 10.8 um
     - -15.7 ps
     - routed clean, but setup fell to -63.0 ps on the extracted route and
       the ECO left -44.4 ps (u_ingress to the ingress slot clock gates)
   * - F
     - M7 every 5.376 um over the slices only, M8 and M9 every 10.8 um
     - -59.9 ps (-72.8 ps without reading the constraints again)
     - stopped at the route gate

The critical paths of every trial run from ``u_merge`` and ``u_ingress``
through ``u_waiters``, where a few weak gates drive long wires (an OA331x2
driving 26.5 fF with 182 ps slew, an AND4x1 driving 25.4 fF with 324 ps slew).
Denser M7 lengthened these wires. The next full run therefore keeps M7 at
10.752 um, placed so that a VDD and a VSS strap straddle the middle of the east
slices, and doubles only M8 and M9. The route gate stands at -50 ps, since
setup moved between +29.5 and -47 ps from global route to the extracted
route.

Trial E's ECO held one slice input to its budget and found the reference
register of the port delays 0.2 ps off the mean at the worst corner once the
constraints were read again on the extracted route.

Run 17: second full make signoff
--------------------------------

Both levels were built from RTL in a clean clone of commit 7430b91 by ``make
signoff``. The slice's sign-off had started beside the top's layout when CI
showed that the bench of that commit reached inside the design, which the
sign-off's design check refuses. The slice's sign-off was stopped and the
bench change taken back (commit e9ae8d9), and that stop also ended the make
run after the top's GDS. The remaining steps then ran by hand in the same clone
on commit e9ae8d9, in the order of the ``signoff`` target: the slice's
sign-off, and beside it flat timing, the clock report, the own checks and the
hand-off views, and the top's sign-off. No layout stage depends on the bench,
so none was redone.

.. code-block:: text

   eco: 49 slice inputs held to their budgets
   eco: after, setup WNS 1.5 ps, TNS 0.0 ps, hold WNS 6.0 ps
   final: setup WNS 20.3 ps at SS, hold WNS 20.9 ps at SS and 5.9 ps at FF
   final: 0 router markers
   flat func ss: 84 boundary rows, 1 missed; setup WNS 20.1 ps, hold WNS 20.9 ps
   flat func ff: 84 boundary rows, 0 missed; hold WNS 6.0 ps
   clock ss: tap spread 7.1 ps, skew 95.4 ps, insertion 484.3 ps
   clock ff: tap spread 5.3 ps, skew 60.3 ps, insertion 309.9 ps
   SIGNOFF PASS rob_slice: 26 passed
   SIGNOFF PASS rob_top: 28 passed; not applicable: lock, frozen, antenna,
   rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 15
     - Run 17
   * - Setup at global route after repair
     - +5.2 ps
     - +4.1 ps
   * - Top setup, hold at FF (sign-off)
     - +41.2 ps, -10.1 ps
     - +31.2 ps, +5.8 ps
   * - Static IR drop, VDD and VSS (sign-off, estimate)
     - 2.75% and 2.84%
     - 1.64% and 1.31%
   * - Flat setup, hold at FF
     - +22.1 ps, +4.1 ps
     - +20.1 ps, +6.0 ps
   * - Slice boundary rows over budget
     - 2 (``tag_set_valid``, south slices)
     - 1 (``scan_in``, ``u_slice0``)
   * - Tap spread, skew at SS
     - not run (the flat step stopped first)
     - 7.1 ps, 95.4 ps
   * - Hold buffers, top and both levels
     - 7.01%, 4.27%
     - 7.21%, 4.56%

The ECO held 49 slice inputs to their budgets, against one or two in the
trials: the views now carry the slice's wire delay, so more inputs came
within 15 ps of the budget. The one row over is ``scan_in`` of ``u_slice0``,
761.0 ps against 750. In the top's own session the worst of these pins
arrives 1,135.9 ps after the clock edge, 31 ps inside the ECO's target, and
the flat script measures at the first cell behind the slice pin, so its
figure also holds the slice's own wire from the pin to that cell. The skew
of 95.4 ps at SS runs from a merge register of the top to an SRAM clock of
``u_slice0``, 4.6 ps inside the limit.

One more ECO on the routed database of run 17 raised the budget margin from
15 to 60 ps. It held 101 inputs instead of 49 and brought ``scan_in`` of
``u_slice0`` from 761.0 to 752.1 ps, still over, while the top's setup slack fell
from +20.3 to +6.6 ps, so it was not kept. The row stays open.
