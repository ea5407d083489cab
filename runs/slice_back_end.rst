Slice back end
==============

These runs took the slice from its placement (trial netlist, run 5) through
the clock tree, routing, ECO, GDS and views, and then through the whole
sign-off. Every run used 6 threads.

Run 6: SRAM clocks and link macro spacing
-----------------------------------------

The tree had 5,811 sinks, 298 buffers and 12 ps of skew, 139 to 151 ps at SS.
The SRAM clock pins, taken off before the tree, first hung on a first-level
tree net through one buffer each. That slowed the whole half of the tree, and
the SRAMs came only 5 to 13 ps ahead of the registers. They now hang on a
root buffer of their own at the clock pin, with one buffer for each pair of
facing pins.

Global route with a quarter of each layer held back left 51 tracks over on
50 gcell edges in the stream table's comparators. The detailed route left two
M4 spacing markers where the two link macros abut. Their lowest ``rd_out``
pin lies 48 nm above the macro edge, and the wide M4 obstruction of the macro
below needs 72 nm. The floorplan now stands the two link rows 0.144 um apart.

Runs 7 and 8: shift-mode hold
-----------------------------

The route with the link rows apart was clean in 37 s. Sign-off's slack check
then failed in shift mode only:

.. code-block:: text

   hold, shift mode: -10.7 ps at SS, -12.5 ps at TT, -13.5 ps at FF
   45, 67 and 115 endpoints, worst sreq_data[61] and tag_set_id[6]

Shift mode gives the slice's inputs a minimum delay of 0, against 20 ps in
functional mode, and the flow had repaired hold in functional mode only. The
ECO now repairs shift mode first and then functional mode, which took the
worst shift hold from -13.0 ps to +6.1 ps with 401 nets routed again.

The first whole sign-off then stopped in six checks on the netlist, where each
SRAM clock buffer had the name of the net it drives. The buffers were renamed.

Runs 9 and 10: no overflow, whole sign-off
------------------------------------------

With a tenth of each layer held back, global route ends with no overflow
before and after repair, and the detailed route is clean in 14 s. The whole
sign-off with ``--record`` gave SIGNOFF OPEN: 26 checks pass and gate
simulation from one random start is open.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS
     - Hold at FF (ps)
     - Overflow
     - DRC
     - Area
   * - clock tree, estimated
     - met
     - 0
     - +8.0
     -
     -
     -
   * - global route
     - +30.8
     - 0
     - +8.1
     - 0 edges
     - 0
     -
   * - final, extracted
     - +42.7
     - 0
     - +9.1
     - 0 edges
     - 0
     - 12,283 um2 with macros
   * - sign-off
     - +48.6
     - 0
     - +9.2 func, +6.1 shift
     -
     - 0
     - 5,143 um2 of cells

Sign-off figures of run 10: mean register clock arrival 145 ps at SS, 109 ps
at TT and 90 ps at FF, register skew 16 ps, port-register skew 9 ps, clock
slew 24.6 ps. Power 56.5 mW, of which 44.6 mW are the SRAMs' stated figures,
and static drop 0.34% (2.4 mV). Both rest on the abstract SRAM models and are
estimates. The project's checks on the final DEF: hold buffers 0.95% of cell
area (631 cells) and SLVT 3.58% of cells.

Open: gate simulation from random start 1 stops at 1 ns in the synthesized and
the final netlist alike. The top's assertion ``no_beat_beyond_credit`` fires
while the top's synchronized reset is still random. The bench now drops both
resets after time zero, so that the reset synchronizers see an edge, and the
check has not been run again since.

Run 11: clock root delay
------------------------

The slice's tree now starts behind five BUFx4 cells at the clock pin (top
back end, run 13). The register mean moved from about 130 ps to 313 ps from
the pin before routing, the SRAMs stay 40 to 55 ps ahead of it, and the final
slice meets setup by 44.3 ps and hold by 27.5 ps (SS) and 9.4 ps (FF), with
1.18% hold buffers and 6.0% SLVT cells. The whole sign-off of this layout was
started at the end of the pass and its result is not part of this record.

Run 12: first full make signoff
-------------------------------

``make signoff`` ran from a clean clone of commit 79f3768. The slice was built
from synthesis with the scan ports at 750 ps and the attribute bus at 700 ps
outside, and its whole sign-off ended **SIGNOFF PASS** with 26 checks passed
(lock, antenna, levels, goals, faults and record not applicable to the slice).

.. code-block:: text

   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   SIGNOFF PASS rob_slice: 26 passed; not applicable: lock, frozen, antenna,
   rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 11
     - Run 12
   * - Setup WNS, SS (sign-off)
     - +44.3 ps (flow)
     - +23.5 ps
   * - Hold WNS, FF (sign-off)
     - +9.4 ps (flow)
     - +9.5 ps
   * - Register skew, port-register skew
     - not read
     - 21.6 ps, 13.7 ps
   * - Mean register clock arrival, SS and FF
     - not read
     - 277.0 ps and 163.8 ps
   * - Hold buffers (own check), SLVT cells
     - 1.18%, 6.0%
     - 1.29%, 11.74%
   * - Power, static IR drop (estimates)
     - not read
     - 56.65 mW, 0.33% (2.3 mV)
   * - Cell area, utilization (sign-off)
     - not read
     - 5,209 um2, 56.1%

Setup fell by about 20 ps and SLVT rose because the scan ports now leave 220
ps inside the slice, where they had 370 ps.

The view sessions of this run and of every earlier one ran extraction but
never gave its result to the timer, so the slice's Liberty views carried no
wire delay. The SS session reported setup +67.2 ps and hold -12.1 ps where
the final database reads +19.9 and +28.5 ps, and the SRAM clocks arrived
220.7 ps after the clock pin instead of 309.2. The top had been placed,
repaired and routed against those views, and only flat timing, which reads
the slice's netlist and SPEF, saw the real slice. The view sessions now read
the final SPEF and agree with the final database to 0.1 ps.

Run 13: second full make signoff
--------------------------------

The second full run (top back end, run 17) rebuilt the slice from RTL in a
clean clone of commit 7430b91. Its layout came out identical to run 12: the
same cell count, wire length and slacks, since the slice's inputs had not
changed and every stage runs with pinned threads. Its sign-off, run again on
commit e9ae8d9 once the bench no longer reached inside the design, ended
**SIGNOFF PASS** with 26 checks passed and the figures of run 12.
