Clock tree without the slice root delay
========================================

Release 1.0 balances the core clock by delay. Five BUFx4 cells at each slice's
clock pin hold the slice's tree back so that its registers meet the top's,
whose tree takes 245 to 272 ps below its tap at SS. We tried to remove that
delay and to build the top's tree so that it arrives with the slices' own
trees. The best tree met the insertion delay target but not the skew, and in the
layout flow it pushed hold repair past its cap, so main keeps the clock of
release 1.0 and release 1.1 was not made.

The attempts are kept in ``clock_tree_1_1/`` beside this record: the top's
tree builder of attempt C as it went through the layout flow
(``top_tree.tcl``, to be placed in flow/rob_top/), the changes to the flow
scripts for it (``flow.diff``, written by ``git diff`` against commit
2b347d0), and the tree builder of attempt B (``top_tree_b.tcl``). The build
does not use them.

The slice and the top of these runs come from the release-run netlists of
commit 02d07e8. The slice was routed again from its clock stage (slice runs
16 and 17 below). The top figures come from a global route of the clock
stage's database with the route stage's layer settings (``GRT`` below), or
from a detailed route and extraction of that database without any repair,
read by the project's clock report on the flat design (``routed`` below).

Release 1.0 as built
--------------------

.. list-table::
   :header-rows: 1

   * - Figure (release run, SS)
     - Value
   * - top's tap buffer input
     - 159.8 ps
   * - top's registers
     - 404.7 to 432.3 ps, median 417.4 ps
   * - buffer levels below the tap buffer
     - five or six, with two or three of them below the gate on gated branches
   * - a merge slot gate (96 registers)
     - gate 28 ps, then three buffer levels of about 30 ps each
   * - slice root delay (five BUFx4)
     - about 148 ps (mean register latency 267.6 ps from the pin, 119.4 ps
       without the delay)
   * - slice SRAM clocks at the slice's clock stage
     - 25.4 to 40.1 ps behind the registers' mean

The tree builder gives each gated branch three levels under the weak ICGx1
and then pads the free registers to match. The top's clock also crosses up to
130 um of spine before it reaches the gates. Note that the slice SRAMs are
not fed early in release 1.0, although the plan and the slice's clock stage
say they are. The single SRAM root buffer drives 190 um of wire with a 91 ps
slew, and the SRAM pin of ``u_slice0`` is the latest sink of the whole design
in the flat clock report (492.9 ps).

Slice run 16: root delay removed
--------------------------------

Without the delay cells the slice's tree has three levels below its pin. Each
pair of facing SRAM clock pins was given its own root buffer at the pin, so
that no single buffer drives the wire to both the bank block and the link
block.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice run 15 (1.0)
     - Slice run 16
   * - mean register latency from the pin, SS and FF
     - 267.6 ps, not read
     - 119.4 and 77.8 ps
   * - SRAM clocks against the registers' mean (clock stage)
     - 25.4 to 40.1 ps behind
     - 27.0 to 49.1 ps ahead
   * - final setup at SS, hold at FF (flow's report)
     - +39.6 and +9.4 ps
     - +41.7 and +9.4 ps
   * - hold buffers of the cell area, SLVT share of the cells (flow's report)
     - 3.44%, 3.7%
     - 1.24%, 7.2%

With one BUFx24 root for all SRAM groups the SRAMs came only 9.8 to 25.2 ps
ahead. The slice closed without trouble, and the SRAMs, now early, need far
fewer hold buffers. The project's own hold and SLVT scripts were not run on
this slice. Its registers now arrive about 120 ps after the tap at SS, and
that is what the top's tree must match.

Top attempts
------------

Each attempt replaces the tree builder on the core clock below the tap by a
tree built from the placement. Free registers are cut into leaves of 32 by
recursive halving along the longer side, and leaves into branches of eight.
Each gate is resized to ICGx5, stands at the centre of its own leaf buffers
and takes the place of a branch buffer. ``cfg_clk`` keeps its ordinary tree.

- A: the tap buffer stays, and drives eight BUFx24 trunks at the centres of
  their loads. Four stages lie below the tap: tap buffer, trunk, branch or
  gate, leaf.
- B: the fifth leg ends on six BUFx24 root buffers, as a slice's leg ends on
  its clock pin, each up to 50 um from the tap point towards its loads. Three
  stages lie below the tap, as in a slice. Variants put the roots at the tap
  point, used 11 or 16 roots, routed the roots' and branches' nets on M6 and
  M7 at double width and spacing, or made early roots, branches and gates
  smaller until their registers met the latest one.
- C: as B with five roots at the tap point and wide upper nets, but each gate
  is cloned once for every further leaf of its registers, and each clone
  drives its 32 registers directly, in the place of a leaf buffer. The roots
  then carry only branch buffers.

.. list-table::
   :header-rows: 1

   * - Run
     - Top registers at GRT, SS (median)
     - At GRT, FF (median)
     - Slice clock pins at GRT, SS
   * - 1.0's tree
     - 447.4 to 486.9 ps (461.3)
     - not read
     - not read
   * - A
     - 384.8 to 439.2 ps (405.2)
     - 227.8 to 261.0 ps (239.9)
     - 182.6 to 183.2 ps
   * - A, wide upper nets
     - 379.7 to 418.1 ps (388.4)
     - 221.4 to 242.6 ps (226.5)
     - 182.8 to 183.0 ps
   * - B
     - 345.4 to 414.9 ps (385.3)
     - 207.0 to 256.3 ps (237.4)
     - 187.8 to 188.3 ps
   * - B, roots at the tap point, wide upper nets
     - 347.0 to 399.7 ps (380.3)
     - 205.9 to 249.0 ps (227.4)
     - 183.1 to 184.0 ps
   * - B, balanced by sizing
     - 375.5 to 439.0 ps (423.2)
     - not read
     - 185.4 ps
   * - B, 11 roots at the tap point, wide upper nets
     - 354.3 to 435.2 ps (400.1)
     - 218.6 to 269.5 ps (244.0)
     - 183.9 to 185.7 ps
   * - B, 16 roots at the tap point, wide upper nets
     - 376.6 to 493.8 ps (426.9)
     - 235.6 to 317.1 ps (263.0)
     - 189.4 to 191.7 ps
   * - C
     - 318.6 to 405.2 ps (382.1)
     - 192.0 to 245.7 ps (233.5)
     - 180.3 to 180.8 ps

Global route reads the top's tree about 45 ps later than extraction does: on
1.0's own tree it gives 447.4 to 486.9 ps, where the routed and extracted
release top has 404.7 to 432.3 ps. The slices' registers follow their pins by
about 120 ps (run 16). At global route they therefore stand near 300 ps at SS,
while every attempt puts the top's registers 50 to 100 ps later and spreads
them over 50 to 90 ps. Cloning the gates (C) brought the free registers
earlier but left the gated ones as late as before, since a gate drives its
leaf more slowly than a leaf buffer does. For A and B, even with the 45 ps
allowance, the skew comes out near or above 120 ps, against 87.9 ps in 1.0,
and the boundary paths from the slices into the top lose their hold.

Attempt B went on to the route stage once. Its check after global routing
confirmed the imbalance on the slice boundary:

.. code-block:: text

   route: after global route, setup WNS -55.1 ps, hold WNS -99.9 ps at SS, -70.9 ps at FF
   route: tap u_slice0/core_clk     183.6 ps at SS,  115.9 ps at FF
   route: tap top_clock_root_north_1/A  181.0 ps at SS,  113.5 ps at FF
   route: tap top_clock_root_south_1/A  199.1 ps at SS,  128.6 ps at FF

In 1.0 this check lies within 10 ps of hold. Setup repair then reached
+13.0 ps, and the router process ended without a message during the repair
that follows, leaving no database. The run was not repeated.

Tree C, routed
--------------

Since global route reads the top's tree late, tree C was routed in detail
and extracted without repair, and the flat clock report was run on it with
slice run 16. The roots were then moved part of the way towards their loads,
which also brings the fifth tap to the slices' taps, and the clones were made
smaller.

.. list-table::
   :header-rows: 1

   * - Tree C variant (routed)
     - Tap spread, SS and FF
     - Skew, SS and FF
     - Insertion, SS and FF
   * - 1.0 (release run)
     - 0.8 and 0.9 ps
     - 87.9 and 53.0 ps
     - 492.9 and 315.2 ps
   * - roots at the tap point, clones of 32
     - 11.0 and 10.3 ps
     - 106.9 and 84.6 ps
     - 403.3 and 290.2 ps
   * - roots 20 um out, wide upper nets
     - 5.5 and 5.0 ps
     - 97.6 and 79.0 ps
     - 397.0 and 287.6 ps
   * - roots 45% of the way out (60 um at most)
     - 2.5 and 2.6 ps
     - 92.3 and 67.0 ps
     - 390.7 and 275.6 ps
   * - as above, clones of 16
     - 1.2 and 1.7 ps
     - 89.2 and 64.4 ps
     - 380.0 and 269.1 ps
   * - as above, clones in SLVT
     - 3.8 and 4.1 ps
     - 92.6 and 65.2 ps
     - 378.0 and 266.1 ps
   * - clones of 16 in SLVT, leaves cut at 60 um of span
     - 4.4 and 4.8 ps
     - 89.9 and 67.9 ps
     - 384.5 and 276.3 ps
   * - clones of 16 in SLVT, roots 12 um out, root nets at four times the width
     - 2.2 and 2.2 ps
     - 117.1 and 98.4 ps
     - 416.0 and 308.4 ps
   * - clones of 16 in SLVT, every root 70 um short of its loads
     - 9.8 and 9.8 ps
     - 120.3 and 93.4 ps
     - 417.0 and 302.1 ps

The skew runs from an early slice SRAM to the top's late registers. With
clones of 16 the flat clock arrival (mean of early and late) was:

.. list-table::
   :header-rows: 1

   * - Sinks
     - SS
     - FF
   * - slice SRAMs
     - 263.5 to 280.5 ps
     - 184.1 to 197.8 ps
   * - slice registers
     - 295.4 to 321.5 ps, median 306.8
     - 196.7 to 229.4 ps, median 210.9
   * - top macros
     - 279.2 to 293.2 ps
     - 190.7 to 204.2 ps
   * - top registers
     - 295.9 to 352.7 ps, median 321.5
     - 204.6 to 248.5 ps, median 227.3

By root, the far southern roots (the merge slots and their clones) and the
wide leaves of the port registers in the channel are the late ones, 30 to
60 ps after the roots near the tap. Moving every root to 70 um short of its
loads, so that the roots' nets are alike, made it worse: the fifth leg's
BUFx12f then drives the long wires out to the far roots, whose inputs came
with a 165 ps slew. Keeping the roots near the tap point and widening their
nets fourfold failed the other way: the far northern root's branches got
their clock with a 213 ps slew. With clones of 24, the cloned gates
passed the sign-off command's equivalence and structure checks on the clock
stage's netlist.

The slice then took one root buffer size per SRAM pair, chosen so that each
pair comes 15 ps ahead of the registers' mean (slice run 17: 9.5 to 23.0 ps
ahead at the clock stage; setup +34.0 ps, hold +9.6 ps at FF). The top's
macros were sized the same way, and tree C went through the layout flow with
roots 45% of the way out, clones of 16 and wide upper nets (top run 26). The
route stage stopped at its gate:

.. code-block:: text

   route: after global route, setup WNS -82.5 ps, hold WNS -96.2 ps at SS, -67.5 ps at FF
   rob_top route: hold repair added 5080 buffers in this stage against its cap of 5086, hold WNS -2.2 ps at SS and -7.6 ps at FF
   route: after repair, setup WNS -109.8 ps, hold WNS -2.2 ps at SS, -7.6 ps at FF, hold buffers 6.64% of cell area

The worst setup path then lies inside the top (``u_rerequest/build_tag[4]``
to ``u_rerequest/rrq_data[92]``), where the top's own spread of 57 ps and
the hold buffers meet. In 1.0 the top's registers lie within 28 ps of each
other and before the slices'. Here they spread over twice that and reach past
the slices', and global route, which reads the top's roots up to 30 ps later
than the routed tree does, makes both look worse to the repair.

Cause
-----

The top's registers fill a strip 41.5 um wide and 302.4 um tall, with the tap
at its centre, and 32 of the 38 gates with 3,072 gated registers stand in the
southern third. A slice reaches the corners of a square of about the same
reach in three stages, because each stage's net spans half the distance in x
and in y. In the spine every net of the first two stages runs up to 130 um
along one axis. At global route the roots of attempt B took 55 to 65 ps, the
branches about 45 ps, the gates 45 to 55 ps and the leaves 30 to 40 ps,
against about 40 ps a stage in the slice. The 38 gate clock pins (2.1 fF
each) load the southern roots most. More roots with fewer loads each did not
help, since the fifth leg's BUFx12f then drives their inputs late: with 11 and
16 roots the root inputs came at 220 and 247 ps at SS, against 198 ps with
six. Sizing early subtrees down made the latest registers later without
narrowing the spread.

Open
----

- Release 1.1 is not made, and main keeps 1.0's clock and figures.
- The slice SRAMs are fed late in 1.0. The per-pair SRAM root buffers of run
  16 fix that, but they were not signed off with 1.0's root delay.
- The next step is a balance of the top's tree to within about 25 ps, with
  its late tail (far merge slots, channel port registers) brought in rather
  than the rest delayed. Sizing on placement estimates did not do it (tree
  B). On tree C those estimates put each root's registers 13 to 31 ps
  earlier than the routed tree, by a different amount for each root.
- Not tried: a wide M7 spine trunk with repeaters at equal spacing, and a
  placement region that brings the merge slots and their gates nearer the
  tap. Cutting leaves at 40 um of span routed with 53 router faults in its
  only trial and was not measured. More taps for the top would change
  the H-tree, which this work was to leave as released.
- The clock report was run on routed but unrepaired trees only. Flat timing
  and the whole sign-off were not run on any attempt.
