Integration notes
=================

Sardonyx-ROB is handed to chip integration as one hard block, ``rob_top``, with
its four ``rob_slice`` instances already placed and routed inside it. These
notes say how the chip uses the hand-off. Ports, timing budgets and behaviour
are in the Sardonyx-ROB interface specification, and the floorplan and clocking
in the Sardonyx-ROB plan.

Views
-----

``make handoff`` builds every view from a clean checkout into
``build/handoff/``.

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - ``rob_top`` with the slices and macros merged in, and ``rob_slice`` on
       its own
   * - LEF
     - abstract of ``rob_top`` (outline, pins, every layer it uses closed), and
       the abstract of ``rob_slice`` that the top was routed on
   * - Liberty
     - timing models of ``rob_top`` and ``rob_slice``, one per corner and
       session: SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C)
   * - netlist
     - routed Verilog netlist of ``rob_top`` and ``rob_slice``, with the scan
       chains stitched
   * - SPEF
     - extracted parasitics of each level, one file that serves every corner,
       since the kit has one set of extraction rules
   * - SDC
     - constraints by mode, ``func`` and ``shift``

With the views come the script that builds the H-tree, the slice port
budgets (in the slice's constraints), the Sardonyx-ROB hand-off note with the
measured tap spread, skew and share of hold buffers, and a list of checksums
of every file.

Readback
--------

``make handoff-readback`` reads every view back once, each in a session of
its own and with the open tools that an integrator would use, and prints one
result line per view. It fails if any view cannot be read, linked, annotated
or matched. ``HANDOFF=`` names another hand-off folder.

.. list-table::
   :header-rows: 1

   * - View
     - Read by
     - Passes when
   * - LEF and Liberty, each level and corner
     - OpenROAD, with the kit's technology and cell LEFs and a wrapper,
       generated at run time, that instantiates the block with every pin
       brought out
     - the wrapper links, every LEF signal pin has a Liberty pin of the same
       direction and the other way round, and every pin that has a Liberty arc
       is timed with ``core_clk`` (and ``cfg_clk``) defined
   * - netlist and SPEF, each level
     - OpenSTA at SS, with the kit's Liberty, the SRAM views, the ``func`` SDC
       and, for ``rob_top``, the hand-off ``rob_slice`` Liberty of SS
     - every net that has a load is annotated from the SPEF in full
   * - GDS, each level
     - KLayout
     - the only top cell is named after the level and its bounding box is the
       LEF outline

In the release run, nets without a load had no SPEF entry and were counted only: 221 in the
slice (unused SRAM read bits and a spare carry output) and 16 in the top
(spare carry outputs and 14 gate outputs in the tag table that drive
nothing). Some pins have no arc in the Liberty views, so the wrapper
leaves them untimed: ``scan_en`` at both levels, which the ``func``
constraints hold at 0, ``done_entry[9:0]`` of ``rob_slice``, which no logic
in the slice reads, and the 28 ``cpl_data`` bits that the top does not read.
The target first runs the readback on three broken copies and fails unless
each is refused: a slice Liberty without ``rel_marker``, a slice SPEF without
its first net and a slice LEF one site wider than its GDS.

The following are not read back:

- the ``shift`` SDC, and the ``func`` SDC other than as the constraints of the
  SPEF session
- the SPEF at TT and FF, since the same file serves every corner
- the GDS beyond its top cell and outline, because layers, pin shapes and
  obstructions are not compared with the LEF and DRC and LVS belong to
  sign-off
- the H-tree script and the documents

Placement
---------

The block contains SRAM macros that cannot be turned by 90 degrees, so it is
placed in R0, MX, MY or R180 only. It uses M1 to M7 for signals and M8 and M9
for power, so no chip wire crosses it.

What must not change
~~~~~~~~~~~~~~~~~~~~

The top was routed on the slices as they stand, and its timing rests on the
following. Any rebuild or ECO of the top or of a slice must keep them.

- Each slice leaves one M6 track in three empty for the top. The top's east
  port wires and the H-tree legs run on these tracks over the slices, so no
  slice may route on them.
- The channel between the upper and lower slice rows carries the request wires
  from the west pins to the spine. Its position and width are those of the
  Sardonyx-ROB plan, section Floorplan, and the slices must not grow into it.
- ``u_slice0`` and ``u_slice2`` are placed in R0 and ``u_slice1`` and
  ``u_slice3`` in MY, so that every slice's port edge faces the spine. The
  slice port budgets and the H-tree legs assume exactly these positions and
  orientations.
- Both levels carry groups of spare cells for a metal-only fix, 24 in each
  slice and 32 in the top, named ``spare_g<NNN>_<cell>_<n>``. Their inputs are
  tied by tie cells of their own group and their outputs are open. They are
  marked do-not-touch, and no optimization at chip level may remove, resize or
  buffer them. The Sardonyx-ROB plan, section Spare cells, gives a group's
  contents.
- From release 1.4 the counter freeze is in the top's RTL, and all 32 of the
  top's spare groups are free again. Release 1.3 had used 17 cells of groups
  ``spare_g005``, ``spare_g010`` and ``spare_g015`` for it.

Ports and pins
--------------

In R0 the request pins are on the west edge, toward the descriptor engine, and
the pins of the four PCIe-side interfaces on the east edge, toward the PCIe
controller. Control port, clock and reset pins are grouped on the north edge
above the spine, and scan pins on the south edge. The ports themselves are
listed in the Sardonyx-ROB interface specification, section Top ports. Every
port except the clocks, resets and scan is registered just inside its pin.
The block's timing takes a BUFx4 driving each input pin and 10 fF on each
output pin, and from release 1.4 every output pin's slew is held to 320 ps at
SS with that load. West and east pins stand up to 150 um out over the slices,
where the block has no repeater.

The pins as the hand-off abstract has them are listed below. ``VDD`` and
``VSS`` are left out and described under Power.

.. include:: pins.rst

Clocks and resets
-----------------

- ``core_clk`` runs at 1.1 GHz (909 ps) or slower and ``cfg_clk`` at 200 MHz, asynchronous to each
  other. In ``shift`` both pins carry the 100 MHz scan clock.
- Port budgets are measured from the average clock arrival at the block's port
  registers. The chip must drive ``core_clk`` early by the block's insertion
  delay, so that its own registers and the port registers see the clock
  together. The same holds for ``cfg_clk`` and the control port. The insertion
  delay below is the latest arrival at any sink of the block, measured flat.

.. include:: clock_arrival.rst

- Both reset pins are low-active and may be asserted at any time. The edge at
  which each takes effect, and the transfers lost with it, are given in the
  Sardonyx-ROB interface specification, section Resets. Each is released
  through a two-stage synchronizer in the top. ``cfg_rst_n`` must be low at a
  rising edge of ``cfg_clk`` before ``core_rst_n`` is first released.
- After ``core_rst_n`` rises, the core logic leaves reset at the second
  rising edge of ``core_clk``, and ``req_ready``, ``inv_ready``, ``iss_open``
  and ``rrq_open`` rise together at the fifth, so that the first transfer is
  taken at the sixth. After ``cfg_rst_n`` rises, ``csr_req`` is first sampled
  at the third rising edge of ``cfg_clk`` (the Sardonyx-ROB interface
  specification, section Resets).
- No port accepts a transfer while the logic behind it is in reset. After a
  core reset the chip may send requests and invalidations once ``req_ready``
  or ``inv_ready`` is high, and completions once ``iss_open`` has risen.
- Issue and re-request credits may be returned once ``iss_open`` or
  ``rrq_open`` has risen, from that cycle on. A credit returned while the
  output is still low is lost, so the chip returns its slots only after the
  rising edge (the Sardonyx-ROB interface specification, section Credits).

Modes and resets
----------------

.. list-table::
   :header-rows: 1

   * - State
     - Pins
     - Behaviour
   * - ``func``
     - ``scan_en`` low, ``core_clk`` at 1.1 GHz, ``cfg_clk`` at 200 MHz
     - Requests are queued by stream, released once translated and issued,
       one per cycle. The control port sets stream attributes on its
       own clock.
   * - ``shift``
     - ``scan_en`` high, both clocks at 100 MHz, neither reset asserted
     - Every flip-flop shifts along its chain. The functional inputs reach
       only data pins, which shift ignores, and the chip must ignore the
       functional outputs.
   * - ``core_rst_n`` low
     - any mode
     - Every queued request, tag binding, translation, invalidation, counter
       and core register returns to its reset value, and the ready and open
       outputs are low. The control port keeps working, and a control
       request that arrives meanwhile is acknowledged after the core leaves
       reset.
   * - ``cfg_rst_n`` low
     - any mode
     - The control port returns to idle with ``csr_ack`` low. A write in
       flight may or may not take effect. Core traffic and the register values
       are unaffected (but see the order at power-up under Clocks and
       resets).

The full rules are in the Sardonyx-ROB interface specification, section
Resets.

Port rules
----------

Each rule is given in full in the section of the Sardonyx-ROB interface
specification named after it.

- Requests use valid and ready, and a sender may keep ``req_valid`` high for
  one request per cycle (section Normal operation).
- The block sends the translation request of every new binding itself, on the
  re-request port, so the descriptor engine sends none. The host answers every
  ``rrq_valid`` beat with one completion (section Normal operation), except a
  beat sent before a core reset, which it drops (section Resets).
- Completions are always accepted once ``iss_open`` is high (section Resets).
- Invalidations use valid and ready, and ``inv_done`` pulses once for each, in
  acceptance order (section Invalidation).
- Issue and re-request slots are returned by credit pulses, one a cycle
  (section Credits).
- On the control port each transfer runs a four-phase handshake, and the next
  request waits until ``csr_ack`` is low (section Control port).

Scan
----

Every flip-flop is on a full-scan chain from a ``scan_in`` pin to the
``scan_out`` pin of the same bit. Each slice has four chains and the top has
its own, and no chain crosses between the two clocks. For shifting, ``scan_en`` is high, the 100 MHz shift clock drives both
clock pins and neither reset is asserted. The ``shift`` SDC constrains the
chains at that clock. In ``func`` the scan ports have no setup check, because
``scan_en`` is held low and no flip-flop then takes its scan input.

.. include:: scan_chains.rst

Slice port budgets
------------------

The slices' ports are grouped as in the slice's constraints. The table gives
each group's budgets and the worst flat figure over every placed slice. The
derivation of the budgets is in the Sardonyx-ROB plan, section Slice port
budgets.

.. include:: slice_budgets.rst

Power
-----

``VDD`` and ``VSS`` are M9 straps over the whole die, and the chip's bumps or
grid connect to all of them. The block meets 3% static IR drop per rail from
these pins, shared as 1.0% inside a slice and 2.0% in the top. Any drop in the
chip's grid above the M9 pins comes on top of that. Macro power at full rate is
22.0 mW per slice and 10.0 mW in the top, 98 mW in all, and cell power comes
from the sustained workload run.

Estimates
---------

- Every IR figure is an estimate, because it rests on the abstract SRAM models,
  which give no internal power grid.
- Macro powers are the planned full-rate figures, not measured ones.
- SRAM timing comes from typical-only Liberty views with a 10% derate, so paths
  that start or end at a macro are estimates at SS and FF.
