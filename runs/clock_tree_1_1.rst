Clock tree without the slice root delay
========================================

Release 1.0 balances the core clock by delay. Five BUFx4 cells at each slice's
clock pin hold the slice's tree back so that its registers meet the top's,
whose tree takes 245 to 272 ps below its tap at SS. This work removes that
delay and builds the top's tree so that it arrives with the slices' own trees.
Tree C of the first runs met the insertion delay target but not the skew, and
in the layout flow it pushed hold repair past its cap. The later trees T2 and
T3 (section Later runs) met the insertion delay, skew and tap spread targets
on the routed design, but the layout flow then missed flat setup and the top's
hold-buffer share of release 1.0. Tree T3 went into release 1.1 once the route
stage and the ECO were mended (section The layout flow for tree T3), and the
release run met every target (section Release run).

The attempts that did not land are kept in ``clock_tree_1_1/`` beside this
record. The build does not use them.

- ``top_tree_c.tcl`` and ``flow_c.diff``: tree C as it went through the layout
  flow (top run 26), the diff against commit 2b347d0.
- ``top_tree_b.tcl``: the tree builder of attempt B.

Tree T3 is ``flow/rob_top/top_tree.tcl``, and the clock cells are counted by
``scripts/clock_cells.py``.

The slice and the top of the first runs, up to top run 26, come from the
release-run netlists of commit 02d07e8. The slice was routed again from its
clock stage (slice runs 16 and 17 below). The top figures come from a global route of the clock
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

Later runs: a tap buffer and trees that share the distance
-----------------------------------------------------------

These runs start again from main's RTL and flow at commit 47595a9, whose
layout flow is that of v1.0 but for one comment. Release 1.0 was rebuilt from
it for comparison: its route stage added 4,076 hold buffers, as in the release
run, and the power command put the slice at 56.857 mW and the top's own cells
at 47.348 mW at TT, of which 3.645 and 3.276 mW in the clock network (4 x
3.645 + 3.276 = 17.9 mW of 274.8 mW).

All tree figures below come from the project's clock report on the flat
design, with the top routed in detail and extracted but not repaired, unless a
row says otherwise.

Slices
~~~~~~

.. list-table::
   :header-rows: 1

   * - Slice run
     - Change against slice run 17
     - Result
   * - slice 18
     - tree builder bound to 12 ps of skew (30 ps in 1.0); the SRAM pairs'
       root buffers BUFx12f at the pin, their pair buffers sized for a lead
       of 8 ps
     - registers 330.9 to 345.9 ps at SS and 220.9 to 234.8 ps at FF (15 ps
       apart, against 24 and 31 ps in run 17); mean latency from the pin
       152.6 ps at SS by the slice's view; SRAMs 15 to 38 ps ahead even at
       the smallest pair buffer, the earliest sinks of the design
   * - slice 19
     - as 18, with the SRAM pairs hung on the tree's root buffer instead of
       the pin
     - SRAMs 1.7 to 13.8 ps ahead of the registers' mean at the clock stage;
       setup +54.5 ps, hold +9.5 ps at FF; hold buffers 1.15% of the cell
       area (own script; 1.0: 1.35%); SLVT 8.5% of cells; latency 161.4 ps
       by the view

With the bound of 12 ps the slice's tree has one stage more below the pin
(one root buffer, then 3, 31 and 160 buffers, against 2, 16 and about 160 in
run 17), and its mean latency rises from 116.9 to 161.4 ps at SS. No delay
cell stands at the pin: the slice's clock cells by type are in the table at
the end of this section.

Top trees
~~~~~~~~~

Tree C as recorded above was run again with slice run 17 (top run 27, first
row), then changed one cause at a time.

.. list-table::
   :header-rows: 1

   * - Tree (slice run)
     - Tap spread, SS and FF
     - Skew, SS and FF
     - Insertion, SS and FF
   * - 1.0 (release run)
     - 0.8 and 0.9 ps
     - 87.9 and 53.0 ps
     - 492.9 and 315.2 ps
   * - C (17)
     - 12.1 and 13.2 ps
     - 75.4 and 66.9 ps
     - 384.5 and 276.6 ps
   * - roots at the tap point, channel registers on a root of their own (17)
     - 10.3 and 12.5 ps
     - 113.0 and 106.2 ps
     - 424.3 and 317.4 ps
   * - roots at the tap point, branches halfway out (17)
     - 7.8 and 10.7 ps
     - 93.8 and 92.1 ps
     - 408.6 and 305.3 ps
   * - as above, six roots (17)
     - 4.8 and 6.3 ps
     - 93.4 and 83.7 ps
     - 399.8 and 289.8 ps
   * - C with the channel registers on a root of their own (18)
     - 16.2 and 16.6 ps
     - 87.5 and 89.7 ps
     - 416.6 and 304.4 ps
   * - as above, each branch on one side of the macro column (19)
     - 34.5 and 36.0 ps
     - 57.3 and 63.2 ps
     - 395.4 and 287.7 ps
   * - as above, the south roots behind one feed buffer at the tap (19)
     - 10.8 and 11.3 ps
     - 88.0 and 70.8 ps
     - 403.7 and 285.3 ps
   * - as above, roots 65% out (19)
     - 6.6 and 7.1 ps
     - 100.8 and 79.4 ps
     - 402.8 and 285.2 ps
   * - T1: one BUFx24 tap buffer drives every root (19)
     - 1.6 and 1.4 ps
     - 54.7 and 52.7 ps
     - 391.8 and 272.8 ps
   * - T2: T1, with the far subtrees in SLVT (19)
     - 8.1 and 6.4 ps
     - 52.2 and 39.9 ps
     - 380.6 and 270.3 ps
   * - T2 with BUFx12f channel leaves (19)
     - 1.7 and 0.9 ps
     - 53.7 and 43.7 ps
     - 378.8 and 262.8 ps

What each change showed:

- The fifth leg's load. In tree C the leg's BUFx12f drives eight to ten root
  inputs and up to 56 um of wire beyond the tap point. The far south roots got
  their clock 48 ps after the leg buffer's output with a 164 ps slew, which
  made the root itself take 53 ps, and the top's tap, the mean over the root
  inputs, came 12 to 36 ps after the slices' (top runs with slices 17 to
  19). Roots placed at the tap point move the distance into
  their own nets instead, which then run 110 to 136 um and took 45 to 66 ps
  at SS with slews of 156 to 223 ps. One BUFx24 at the tap point, as a slice's
  leg ends on its one root buffer, gives the five taps like loads (tap spread
  1.4 to 8.1 ps) and drives the roots' wires with a sharp edge; the roots then
  stand 45% of the way out, at most 60 um, and the branches among their
  leaves, so that no net between stages runs much over 60 um.
- Wires. Extraction gives the M6 and M7 clock nets about 13 ohm per um,
  vias included. The router wrote every segment of the nets that
  carried the rule top_clock_wide at the default width: each is a taper in the
  routed DEF, so the rule's double width never reached the wires, and the
  rule acted at global route alone. The gain that tree C credited to wide
  nets came from the layers.
- The macro column. A branch whose leaves lay in both strips beside the table
  macros reached the far strip 45 ps late, and a root whose branches lay on
  both sides 55 ps late (placement estimate).
- The channel. Its 22 port registers had hung on two leaves of 32 that
  spanned 86 and 148 um, the latest sinks of tree C. A root at the tap, one
  branch on each side halfway out and leaves of their own end that.
- FF. Cell delay shrinks by about a third from SS to FF, wire delay does not.
  The top's far subtrees are wire-bound, so they set the skew at FF. Their
  buffers and clones in SLVT (365 to 398 cells) took the FF skew from 52.7 to
  39.9 ps.
- The slice. With its tree bounded to 30 ps its registers spread over 33 ps
  at FF, and the earliest of them and the early SRAMs set the skew's lower
  end. Bounded to 12 ps and with the SRAMs below the root buffer, the slice's
  registers lie within 16 to 22 ps and all its sinks, SRAMs included, within
  24 to 32 ps at both corners.

Tree T3: every group on one side of the macro column
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Within top run 29's roots the registers still spread by up to 41 ps. The
worst root drove branches in both strips from a point east of the macro
column, and its west strip came about 55 ps late on the placement's estimate.
Two leaves reached from 83 um to 219 um in y, since the registers above and
below the column had been cut together, and one gate's clone drove 15
registers over 52 um of the west strip. Tree T3 keeps T2 and cuts every
group, leaf, clone, branch and root, on one side of the column, with the
registers above it and below it apart, places a strip's root in its strip, and
halves any leaf or clone whose registers span more than 40 um.

.. list-table::
   :header-rows: 1

   * - Tree (slice run 19)
     - Tap spread, SS and FF
     - Skew, SS and FF
     - Insertion, SS and FF
     - Top registers at SS and FF
   * - T2 with BUFx12f channel leaves
     - 1.7 and 0.9 ps
     - 53.7 and 43.7 ps
     - 378.8 and 262.8 ps
     - 299.6 to 353.3 and 205.1 to 244.1 ps
   * - T3, channel leaves cut at 40 um as well
     - 8.9 and 7.1 ps
     - 41.9 and 49.0 ps
     - 367.1 and 263.0 ps
     - 298.9 to 340.8 and 195.1 to 244.1 ps
   * - T3, each root sized towards the latest root's median less 5 ps
     - 6.5 and 7.0 ps
     - 77.0 and 53.6 ps
     - 409.0 and 273.0 ps
     - 329.3 to 384.5 and 223.1 to 254.2 ps

T3 leaves the top's registers within 42 ps at SS, but its channel leaves, cut
at 40 um into five leaves a side, became the earliest sinks
at FF. The roots' medians still lie 31 ps apart (305.8 ps under the near
eastern root, 336.2 ps under the far merge slots at SS). Sizing the roots on
the placement's estimates brought nine of eleven down to BUFx4 to BUFx8,
which drive eight BUFx24 branches each; the near roots then came 10 to 20 ps
after the far ones at SS and still up to 30 ps before them at FF, since a weak
stage slows more at SS than at FF. That variant was not taken further.

Trees T2 and T3 through the layout flow
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (rebuilt)
     - top run 28: T2 with the wide rule
     - top run 29: T2
     - top run 30: T3
   * - after global route: setup WNS, hold WNS at SS and FF
     - -81.9, -73.2 and -51.9 ps
     - -146.3, -74.8 and -53.7 ps
     - -144.9, -73.3 and -40.2 ps
     - -150.7, -56.5 and -35.7 ps
   * - hold buffers added by the route stage
     - 4,076
     - 2,257
     - 4,071
     - 3,944
   * - setup WNS after the route stage's repair
     - -14.9 ps
     - -77.1 ps (TNS -25.8 ns), stopped at the gate of -50 ps
     - -38.0 ps
     - -12.9 ps
   * - ECO: setup WNS before and after
     - -24.7 and +11.7 ps
     - -199.6 ps with the gate at -100 ps; 7,033 nets routed again, 107
       shorts, extraction refused
     - -107.6 and -34.0 ps (57 slice inputs held to their budgets)
     - -96.1 and -62.2 ps (56 held)
   * - flat setup at SS, hold at SS and FF
     - +11.7, +15.6 and +4.4 ps
     - not reached
     - -34.0, +12.6 and +8.0 ps
     - -62.2, +27.7 and +8.5 ps
   * - slice boundary rows, both modes
     - all met
     - not reached
     - one missed at FF: u_slice2's rel_data, outside minimum -0.7 ps
     - the same row, -2.9 ps
   * - top hold buffers of the cell area (own script)
     - 6.02%
     - not reached
     - 6.06%
     - 6.11%
   * - tap spread, skew and insertion at SS
     - 0.8, 87.9 and 492.9 ps
     - not reached
     - 8.1, 45.2 and 372.9 ps
     - 8.5, 41.4 and 370.6 ps
   * - the same at FF
     - 0.9, 53.0 and 315.2 ps
     - not reached
     - 6.4, 39.6 and 265.8 ps
     - 6.5, 48.9 and 265.6 ps
   * - SLVT share of cells, top and slice
     - 0.17% and 3.66%
     - not reached
     - 0.96% and 8.50%
     - 0.80% and 8.50%

Flat timing, the clock report and the hold and SLVT scripts ran on the final
databases of top runs 29 and 30. Of the sign-off command's checks only these
ran, each alone: power on top run 29, and clocks and electrical on both. The
clocks check passed on both (port registers near their mean, clock slew);
electrical failed on top run 29, where three data pins in ``u_regs`` came over
the slew limit (0.439 ns at worst against 0.32 ns), and passed on top run 30.
The rest of the sign-off ran on no attempt.

The worst setup path of top run 29 lies inside the top, from
``u_ingress/g_slot[1].slot_data[77]`` to ``u_ingress/credit_count[3][9]``:
its launch clock arrives at 361.3 ps (late, SS) and its capture clock at
289.9 ps plus 26.2 ps of shared-path credit, 45 ps apart. The launch is a clone
of an ingress slot's gate whose 15 registers run 52 um up the west strip, the
capture a register under one of the near roots. The top's own registers
spread over 54 ps (305 to 358 ps at SS) against 28 ps in 1.0.

The worst setup path of top run 30 ends on a clock gate:
``u_ingress/g_slot[0].slot_data[76]`` to the enable of
``u_ingress/g_slot[1].u_gate.u_cell_clone_13``, whose clock pin, one stage
above the registers it gates, receives the clock at 271.9 ps against the
launch's 349.9 ps. Each gate's enable now reaches all the clones of the gate,
up to 13 of them along the strips, and the enable's net and its buffers
make the path 60 ps short.

Clock cells and power
~~~~~~~~~~~~~~~~~~~~~

Clock cells of each level by type, from the final netlists, counted by
``scripts/clock_cells.py`` from the core clock's port through every buffer and clock
gate that it reaches. The top's count holds the H-tree's feed, root and five
leg buffers.

.. list-table::
   :header-rows: 1

   * - Level
     - 1.0 (rebuilt)
     - top run 29 (slice run 19, tree T2)
   * - slice
     - 268: BUFx12f 163, BUFx16f 27, BUFx24 9, BUFx10 3, BUFx6f 5, BUFx4 8
       (the five root delay cells and three others), BUFx4f 3, BUFx3 2,
       ICGx1 48
     - 251: BUFx16f 115, BUFx12f 20, BUFx12 15, BUFx24 8, BUFx10 10, BUFx8 6,
       BUFx6f 12, BUFx5 2, BUFx4f 9, BUFx3 4, BUFx2 2, ICGx1 48; the pin drives
       one root buffer, a BUFx12
   * - top
     - 542: BUFx12f 303, BUFx8 169, BUFx16f 31, BUFx24 1, ICGx1 38
     - 487: BUFx12f 60 and 116 in SLVT, BUFx24 13 and 52 in SLVT, BUFx16f 2,
       BUFx10 2, BUFx8 6, ICGx5 7 and 229 in SLVT (the 38 gates and their
       clones)

Power at TT on the sustained workload, from the sign-off command's power
check alone (``--only power``), each level on its own:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (rebuilt)
     - top run 29
   * - slice, of which clock network
     - 56.857 and 3.645 mW
     - 56.598 and 3.577 mW
   * - top's own cells and macros, of which clock network
     - 47.348 and 3.276 mW
     - 49.168 and 5.386 mW
   * - die (top plus four slices), of which clock network
     - 274.8 and 17.9 mW
     - 275.6 and 19.7 mW

The layout flow for tree T3
---------------------------

Tree T3 itself stayed as it went through top run 30, and slice run 19 with it.
What failed in top runs 29 and 30 was the route stage and the ECO around them.
Reading top run 30 on its own databases showed three causes.

- The ECO undid the route stage. Extracted before the ECO, top run 30 had
  -0.3 ps of setup inside the top. Its ECO then met 56 slice inputs that lay
  over their budgets, and the repair that mended them changed 647 cells, 355
  of them made smaller. Every changed cell's nets were routed again, and the
  incremental route led them round the crowded places of ``u_waiters``. The
  net ``u_waiters/_02387_`` came back 94.5 um long against 26.8 um, on a gate
  the repair had made OA331x1, and setup fell to -62.2 ps.
- The route stage never saw the budgets. It held no slice input to its budget,
  so the ECO found them all at once.
- Hold repair took BUFx4 for 1,905 of its buffers, a third more area each than
  BUFx2, since the kit's delay cells are barred with every other xp cell.

The route stage now holds the slice inputs to their budgets on global routes,
repairs setup to a 15 ps margin, and repairs and routes again up to twice where
the incremental route leaves setup short, with no cell made smaller. Hold
repair may use HB1xp67 to HB4xp67 (at FF on a light load HB4xp67 delays 34 ps
for the area of a BUFx4, which delays 16 ps). The ECO makes no cell smaller,
keeps the wires of a cell that only changed its threshold voltage, repairs to
a 20 ps margin in up to two rounds, and gives the boundary hold cells of the
south slices' ``rel_data`` the longer HB4xp67. That last change answers the one
boundary row that top runs 29 and 30 missed: the merge slots' port registers
capture those bits over a short path and come late at FF.

Every run below starts from top run 30's clock stage (tree T3, slice run 19).

.. list-table::
   :header-rows: 1

   * - Top run
     - Change
     - Result
   * - 31
     - route stage holds the outputs' minimum budgets too
     - 214 outputs held, hold repair at its cap, stopped; the session read the
       slow corner's required times, which flat timing does not
   * - 32
     - inputs' budgets only, setup to 15 ps, one round
     - +23.0 ps on the repair's estimate, -69.6 ps after the incremental route
       (a NAND2x1 driving 22.5 fF at a 292 ps slew); stopped
   * - 33
     - 32 with two more rounds, SLVT allowed at once
     - the second round swapped 3,024 cells to SLVT and hold repair added 481
       buffers; stopped
   * - 34
     - 33 with SLVT only where LVT falls short
     - route stage -7.1 ps; ECO +14.2 ps; hold buffers 7.53% by the flow's
       count
   * - 35
     - 34 with hold repair on BUFx2 alone
     - 4,860 hold buffers against 4,065, 7.72% at the route stage; stopped
   * - 36
     - 34 with setup to 8 ps in the route stage
     - route stage +4.9 ps; ECO +12.5 ps; 7.52%
   * - 37
     - 34 with the delay cells in hold repair
     - flat setup +17.7 ps, hold +28.2 and +8.9 ps; hold buffers 5.77%; one
       row missed at FF, ``u_slice2`` ``rel_data`` outside minimum -1.6 ps
   * - 38
     - 36 with the delay cells
     - flat setup +13.3 ps; the same row -0.5 ps; 5.80%; tap spread 9.7 ps
   * - 39
     - 37 with HB4xp67 on the south slices' ``rel_data``
     - flat setup +12.3 ps, hold +28.2 and +8.9 ps; every row met; 5.81%
   * - 40
     - 39 with the ECO's setup margin at 20 ps
     - flat setup +22.3 ps, hold +28.5 and +8.9 ps; every row met; 5.81%; tap
       spread 8.6 and 6.8 ps, skew 43.6 and 51.3 ps, insertion delay 363.2 and
       259.6 ps

The hold-buffer shares of runs 37 to 40 come from the project's hold script.
Those of runs 34 to 36 come from the flow's own count, which also counts the
hold buffers that repair names inside the design's modules (6.83% for release
1.0 against 6.02% by the script). The script's count is therefore the lower of
the two, and the comparison with release 1.0 uses it for both.

The first ECO of top run 34 also held the outputs' minimum budgets, on the
slow corner's required times, and padded 182 outputs (8.07% of hold buffers
by the flow's count). Read at FF instead, on top run 30's final database, the
session's estimate still lay about 17 ps below flat timing's figures for the
same rows. The cause was not traced, and the fixed HB4xp67 cells took the
place of that repair.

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

The later runs found three more causes. The fifth leg, unlike a slice's, fed
up to ten root inputs and the wire beyond its tap point, so the top's roots
began late and with a slow edge; a tap buffer ends that. The top's far
subtrees are bound by wire, whose delay stays the same at FF while the cells'
shrinks by a third, so near and far subtrees that meet at one corner part at
the other: under T3 the near roots' registers come 31 ps before the far merge
slots' at SS and 35 ps at FF. And with the top's tree no longer 35 ps ahead of
the slices' registers, the paths from the top into the slices lose that time:
56 or 57 slice inputs need the ECO's budget repair, against 2 in 1.0, and that
repair and the gates' cloned enables cost setup inside the top.

Release run
-----------

The first release run, from a fresh clone of commit 8813e90 (slice run 20 and
top run 41), repeated slice run 19 and top run 40 figure for figure, since the
flow pins its thread counts, and gave SIGNOFF PASS at both levels. Its pins,
however, were not release 1.0's. The pin placer puts the top's north and
south pins (clocks, resets, the control port and scan) by the netlist, and
the top's netlist changed with the slices' new views, so 88 of the 714 pins
moved, by up to 11 um. The floorplan now places those pins from a file written
from release 1.0's floorplan, and every pin matches release 1.0's. The new
placement changed the whole top: top run 42 tried it from the top's
synthesis, and the release run repeated it.

.. list-table::
   :header-rows: 1

   * - Figure
     - top run 41 (pins moved)
     - top run 42 (pins as released)
   * - flat setup at SS, hold at SS and FF
     - +22.3, +28.5 and +8.9 ps
     - +41.7, +26.7 and +8.3 ps
   * - skew, SS and FF
     - 43.6 and 51.3 ps
     - 39.9 and 48.0 ps
   * - insertion delay, SS and FF
     - 363.2 and 259.6 ps
     - 377.2 and 271.9 ps
   * - tap spread, SS and FF
     - 8.6 and 6.8 ps
     - 7.0 and 5.4 ps
   * - top's hold buffers
     - 5.81%
     - 5.18%

Release 1.1 was then built by one ``make signoff`` from a fresh clone of
commit 1f8c49b with an empty ``build/``: slice run 21 and top run 43, which
repeat slice run 20 and top run 42. Release 1.0's figures are those of its
release run, and its power and clock cells those of its rebuild from commit
47595a9 (section Later runs).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - insertion delay, SS and FF
     - 492.9 and 315.2 ps
     - 377.2 and 271.9 ps
   * - skew, SS and FF
     - 87.9 and 53.0 ps
     - 39.9 and 48.0 ps
   * - tap spread, SS and FF
     - 0.8 and 0.9 ps
     - 7.0 and 5.4 ps
   * - flat setup at SS, hold at SS and FF
     - +11.7, +15.6 and +4.4 ps
     - +41.7, +26.7 and +8.3 ps
   * - slice boundary rows, both modes, SS and FF
     - all met
     - all met (84 in functional mode, 80 in shift)
   * - hold buffers of the cell area, slice and top
     - 1.35% and 6.02%
     - 1.15% and 5.18%
   * - SLVT share of cells, slice and top
     - 3.66% and 0.17%
     - 8.50% and 0.99%
   * - clock cells, slice
     - 268, the pin driving a chain of BUFx4 (four in a row that each drive
       one buffer)
     - 251, the pin driving one BUFx12 root buffer (at most one buffer in a
       row that drives one buffer)
   * - clock cells, top (H-tree included)
     - 542: BUFx12f 303, BUFx8 169, BUFx16f 31, BUFx24 1, ICGx1 38
     - 507: BUFx12f 90 and 99 in SLVT, BUFx24 20 and 47 in SLVT, BUFx16f 2,
       BUFx6f 2, BUFx10 1, BUFx8 1, ICGx5 26 and 219 in SLVT
   * - slice power at TT, of which clock network
     - 56.857 and 3.645 mW
     - 56.598 and 3.577 mW
   * - whole design at TT, of which clock network
     - 274.8 and 17.9 mW
     - 275.5 and 19.8 mW (the top's own 5.48 mW)
   * - sign-off, slice and top
     - SIGNOFF PASS, 28 and 29 checks
     - SIGNOFF PASS, 28 and 29 checks

The slice's clock cells in release 1.1 by type: BUFx16f 115, BUFx12f 20,
BUFx12 15, BUFx10 10, BUFx24 8, BUFx6f 12, BUFx4f 9, BUFx8 6, BUFx3 4,
BUFx2 2, BUFx5 2 and ICGx1 48. In release 1.0: BUFx12f 163, BUFx16f 27,
BUFx24 9, BUFx4 8 (the five root delay cells and three others), BUFx6f 5,
BUFx10 3, BUFx4f 3, BUFx3 2 and ICGx1 48.

The insertion delay falls by 116 ps at SS and 43 ps at FF, and the skew by
more than half at SS and by 5 ps at FF, where the top's far subtrees, bound
by wire, come last. The tap spread rises from under 1 ps to 7.0 ps, with the
top's tap buffer 6 to 7 ps ahead of the slices' root buffers. The slice's
SLVT share rose to 7 to 8.5% once its root delay was taken out (slice runs 16
to 19), far below the 28% limit.

Open
----

- The top's capturing registers for the south slices' outputs come late at
  FF, and the margin there rests on the boundary cells and hold repair: the
  outside minimum of ``u_slice2`` is +2.0 ps on ``rel_data`` and +0.6 ps on
  ``reg_rdata``. Port registers on
  leaves of their own, balanced at FF against the slices', were not tried.
- The skew at FF, 48.0 ps, is 5 ps under release 1.0's. The far subtrees
  are wire-bound and set it.
- The slice's sign-off hold is +6.0 ps at FF against +9.2 ps in release 1.0.
- The hold-buffer script misses the buffers that repair names inside a module
  (794 in top run 43). Counted in full from the final DEFs, the top's share is
  5.58% in release 1.1 against 6.83% in release 1.0.
- Power on the sustained workload rises from 274.8 to 275.5 mW, and the clock
  network's part from 17.9 to 19.8 mW. The top's own clock network takes
  5.48 mW against 3.28 mW, with 245 ICGx5 gates and clones in the place of 38
  ICGx1 gates and SLVT in the far subtrees, while each slice's falls from
  3.645 to 3.577 mW.
- The H-tree's legs inside the slices have ordinary slice routing beside them,
  and no check sees coupling onto them. The H-tree stays as released.
- The ECO's estimate of the slice outputs' minimum budgets lay about 17 ps
  below flat timing's, for a reason not traced, so the ECO does not use it.
