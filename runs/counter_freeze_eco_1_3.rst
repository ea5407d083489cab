Counter freeze ECO, release 1.3
===============================

Release 1.3 adds bit 1 of CONTROL, counter freeze, to the top of release 1.2
as a metal-only ECO on its spare cells. The slices, ``rtl/``, ``tb/`` and the
flow of release 1.2 are unchanged, and ``make signoff`` still rebuilds release
1.2 and signs it off before the ECO runs on its routed top. The interface
specification, section Counter freeze, gives the field to the cycle. This
record gives the patch, the runs that decided the ECO, including the ones that
failed, and the release run.

The patch
---------

The RTL change (``eco/counter_freeze/rtl.patch``) adds one register,
``count_freeze``, loaded with bit 1 of a CONTROL write and cleared by the core
reset, ANDs its complement into the six event registers in front of the
counters, and returns it as bit 1 of a CONTROL read. With no event reaching
them, the counters hold, and a write still clears one to 0.

The patched RTL was synthesized (``make eco-synth``), and
``scripts/register_cones.py`` compared the next-state cone of every register
of release 1.2's routed netlist with the patched synthesis, on 512 random
states and by the registers and ports that each cone reads. It lists exactly
the registers that the patch changes, and fails on them:

.. code-block:: text

   changed  u_regs/access_read_data[1]$_DFF_P_
   changed  u_regs/events[0]$_SDFF_PP0_
   ...
   changed  u_regs/events[5]$_SDFF_PP0_
   missing  u_regs/count_freeze$_SDFFE_PP0P_
   CONES FAIL rob_top: 9314 registers compared on 512 random states, 7 with another next state, 1 missing, 0 extra

Their cones in the database gave the terms that the patch reads where they
already stand: the hold and load terms of ``issue_pause``'s enable
(``u_regs/_1199_`` and ``_1200_``), the true polarity of
``access_write_data[1]`` (``_1002_``), the decode of address 0x182
(``u_regs/_1167_``), the select of the global read data (``u_regs/_0332_``)
and a buffered copy of the synchronized reset (``net14240``). The cell
functions of the database were evaluated over every state of these cones to
confirm each term before the script was written.

The ECO script
--------------

``eco/counter_freeze/eco.tcl`` takes every cell as the nearest free spare of
its kind to the register that it serves, by query of the cell positions, and
writes the table of what it took. The release run's table:

.. list-table::
   :header-rows: 1

   * - Function
     - Spare cell
   * - freeze register, on the leaf of ``issue_pause`` and its scan chain
     - ``spare_g010_sdfhx1_1``
   * - its load or hold, AO22
     - ``spare_g010_ao22x1_0``
   * - its reset, NAND2 (the flip-flop holds the complement)
     - ``spare_g010_nand2x1_1``
   * - its complement, INVx2
     - ``spare_g010_invx2_0``
   * - CONTROL read of bit 1, NOR2, and its merge into the read data, AO22
     - ``spare_g010_nor2x1_0``, ``spare_g010_ao22x1_1``
   * - complement driven north, BUFx4
     - ``spare_g010_bufx4_0``
   * - STRAY_COUNT's event, AO22 on the reset input of its AND
     - ``spare_g005_ao22x1_1``
   * - gate of events[1], AO22
     - ``spare_g015_ao22x1_0``
   * - gates of events[3] and events[4], NAND2 and INVx2 each
     - ``spare_g015_nand2x1_0``, ``spare_g015_invx2_1``,
       ``spare_g015_nand2x1_1``, ``spare_g015_invx2_0``
   * - gate of events[2], NAND2 and INVx2
     - ``spare_g010_nand2x1_0``, ``spare_g010_invx2_1``
   * - gate of events[0], INVx4 and NOR2
     - ``spare_g010_invx4_0``, ``spare_g010_nor2x1_1``

The script then lists the nets whose pins changed, takes their wires out and
writes the edited database. ``flow/common/held_wires.py`` turns every other
routed net of its DEF into special wiring, ``route.tcl`` routes the changed
nets in that copy, and ``finish.tcl`` writes their new paths into the edited
database with the wire encoder, checks antennas and router markers on the
whole design, and extracts it.

Runs
----

Each ECO run started from the routed top of release 1.2 as ``make signoff``
rebuilt it at the start of this work, which gave every figure of release 1.2's
run again, and was judged on the extracted layout.

.. list-table::
   :header-rows: 1

   * - ECO run
     - Change
     - Setup WNS at SS (ps)
     - Nets routed, of which unchanged pins
     - Outcome
   * - 1
     - every event gated at its register's D; router on the whole database
     - +20.0
     - 35, not counted
     - STRAY_COUNT's event path, 87.8 ps in release 1.2, lost 68 ps to the
       AO22 and its detour
   * - 2
     - STRAY_COUNT's event keeps its path; the bit's complement, buffered,
       gates the reset input of its AND beside the completion logic
     - +33.7
     - 47, of which 10
     - the router moved 10 nets along the new 190 um wire to make room
   * - 3
     - STRAY_COUNT's event gated at D by INVx4 and NOR2
     - +27.5
     - 78, of which 42
     - the router moved neighbours all round the register block
   * - 4
     - as run 3, changed nets routed in a copy with every other net held
     - +8.8
     - 36, of which 0
     - no other net moved, but the held wiring sent the gate's nets round it
   * - 5
     - as run 2, routed in the held copy
     - +33.7
     - 37, of which 0
     - timing of release 1.2, no other net moved
   * - 6
     - run 5 with the freeze register on the scan chain of ``issue_pause``
     - +33.7
     - 39, of which 0
     - taken for the release

``read_def -incremental`` of the routed nets was tried to take the wires back
into the database, and read no wire (36 opens left). Comparing the cones by the
equivalence tool on release 1.2's netlist against the patched RTL was stopped
after 31 minutes without a verdict, since a failing comparison of this size
searches to its budget; the cone script gives the list in 20 seconds.

Scan
----

The review of the change (design review R4-1) showed that the freeze register,
planned off the chains, starts unknown in test mode and loads X into every
event register whose event is high at capture. It now joins the scan chain of
``issue_pause`` in metal: its SE takes that register's scan enable net, its SI
the link ahead of it, and ``issue_pause`` shifts from its QN. This costs two
more nets to route, and chain 16 of the top grows from 3,066 to 3,067
flip-flops, with its ports as released. No fault is left untestable by it.

Release run
-----------

One ``make signoff`` from a fresh clone of commit 79358cb with an empty
``build/`` rebuilt release 1.2 (slice run 28, top run 62) with every figure of
its release run, and then the ECO (ECO run 7), in 62 minutes. The sign-off
command gave:

.. code-block:: text

   SIGNOFF PASS rob_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rob_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS rob_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   PASS  frozen       11 of 11 items passed
           note: clock_tree: frozen.except allows 1 changes
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=39
   mutants all 93.333 % (at least 85), 28 of 30 caught       (register block alone)
   mutants control 80 % (at least 70), 16 of 20 caught

The ECO's own lines and the project's checks on its layout:

.. code-block:: text

   eco: 17 spare cells used
   eco: 39 nets to route again
   eco route: 0 antenna violations
   eco: wires of 39 nets taken from the routed copy
   eco final: setup WNS 33.7 ps at SS, hold WNS 18.1 ps at SS and 6.5 ps at FF
   eco final: 0 router markers, 0 antenna violations
   CONES FAIL rob_top: 9314 registers compared on 512 random states, 7 with another next state, 1 missing, 0 extra   (release 1.2)
   CONES PASS rob_top: 9315 registers compared on 512 random states, 0 with another next state, 0 missing, 0 extra   (ECO)
   SCAN PASS rob_top: 20 chains, 32553 flip-flops shifted, 6_final netlist
   SCAN PASS rob_top scan_enable: 9313 of 9313 scan enable pins follow scan_en; 63 of 63 spare flip-flops tied low and off the chains
   SPARE PASS rob_top 6_final: 29 of 32 spare groups complete; 9314 registers, the farthest u_regs/counter\[3\]\[0\]$_SDFF_PP0_ at 30.67 um, 95th percentile 22.03 um, limit 40 um
   XCHECK PASS rob_top eco: 900 cycles after reset without an unknown control output

``signoff run --release`` then ran on that run's results at the three
configurations. The first run of ``rob_top`` beside the ECO's was stopped by
the machine when memory ran out, in its DRC step, and was run again alone:

.. code-block:: text

   SIGNOFF PASS rob_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rob_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS rob_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

A comparison of the DEF of release 1.2's top with the ECO's finds 22 nets with
other wiring and 17 new nets, the 39 that the ECO lists, and no other.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (top run 62)
     - ECO (ECO run 7)
   * - Sign-off setup at SS, hold at FF
     - +40.87, +6.06 ps
     - +40.86, +6.06 ps
   * - Flat setup at SS, func and shift
     - +33.7, +335.2 ps
     - +33.7, +335.0 ps
   * - Flat hold at SS and FF, both modes
     - +18.1, +6.5 ps
     - +18.1, +6.5 ps
   * - Slice boundary, worst hold at SS
     - 109.5 ps
     - 109.2 ps
   * - Tap spread at SS and FF
     - 4.5, 4.0 ps
     - 4.5, 4.0 ps
   * - Skew at SS and FF
     - 54.3, 52.8 ps
     - 54.3, 52.8 ps
   * - Insertion delay at SS and FF
     - 399.1, 285.4 ps
     - 399.2, 285.4 ps
   * - ``core_clk`` sinks
     - 32,462
     - 32,463
   * - Hold buffers, SLVT
     - 5.19%, 1.01%
     - 5.19%, 1.01%
   * - Spare distance, farthest and 95th percentile
     - 25.2, 16.3 um (32 groups)
     - 30.7, 22.0 um (29 groups)
   * - IR drop, VDD and VSS
     - 1.64%, 1.31%
     - 1.64%, 1.31%
   * - Power at TT, clock network of the top
     - 275.803, 5.561 mW
     - 275.806, 5.563 mW
   * - DRC, LVS, router markers, antennas
     - none
     - none

Paths through the freeze bit have 477.7 ps of setup at SS and 23.4 ps of hold
at FF at the least. The insertion delay at SS and the boundary hold move by a
few tenths of a picosecond, since the leaf of ``issue_pause`` has one more
sink and its net is routed again; the register bus into the slices starts from
registers on that leaf. The spare distance grows because the three used groups
no longer count: the farthest register, ``u_regs/counter[3][0]``, stands
between ``spare_g010`` and ``spare_g015``.

Not checked or left open
------------------------

- The six survivors of the register block's mutant run are argued equivalent,
  not proved. Mutants 90 and 95 let a counter write override the reset, and the
  control port takes no transfer while the core is in reset. Mutant 0 keeps
  ``access_done`` through a reset, whose input is low during reset. Mutants
  98 and 110 take the register bus fields in every cycle or only outside the
  access cycle, and the access fields are stable while a transfer is open.
  Mutant 9 starts a slice read for an unlisted global address such as 0x200,
  whose read data was already taken at its own done. The first run of the
  bench left mutants 90 and 95 as well; a check of every counter through a
  core reset was added then, and catches a counter whose reset is removed,
  but not these two.
- The first run of the register block's configuration failed, since a kept
  module may not be the top and must have instances.
- The freeze register and the other used spares keep their ``spare_`` names,
  so the hold-buffer and SLVT shares count them with the spares and the
  spare distance check leaves the freeze register out of its registers.
- DRC ran on the windows that the sign-off command samples (217 of 1,085).
