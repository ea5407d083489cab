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

Nets without a load have no SPEF entry and are counted only: 221 in the
slice (unused SRAM read bits and a spare carry output) and 20 in the top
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

The outline is 342.144 x 302.400 um (103,464 um2) and was fixed at RTL
freeze. The block
contains SRAM macros that cannot be turned by 90 degrees, so it is placed in R0,
MX, MY or R180 only. It uses M1 to M7 for signals and M8 and M9 for power, so no
chip wire crosses it.

In R0 the request pins are on the west edge, toward the descriptor engine, and
the pins of the four PCIe-side interfaces on the east edge, toward the PCIe
controller. Control port, clock and reset pins are grouped on the north edge
above the spine, and scan pins on the south edge. The edge of each port is
listed in the Sardonyx-ROB interface specification, section Top ports. Every
port except the clocks, resets and scan is registered just inside its pin.

Clocks and resets
-----------------

- ``core_clk`` runs at 1.0 GHz and ``cfg_clk`` at 200 MHz, asynchronous to each
  other. In ``shift`` both pins carry the 100 MHz scan clock.
- Port budgets are measured from the average clock arrival at the block's port
  registers. The chip drives ``core_clk`` early by the block's insertion delay
  (600 ps at most, reported with the hand-off), so that its own registers and
  the port registers see the clock together. The same holds for ``cfg_clk``
  and the control port.
- Both reset pins are low-active and may be asserted and released at any time.
  Both are synchronized inside the block, and either domain may be reset alone
  (the Sardonyx-ROB interface specification, section Resets).

Port rules
----------

Each rule is given in full in the section of the Sardonyx-ROB interface
specification named after it.

- Requests use valid and ready, and a sender may keep ``req_valid`` high for
  one request per cycle (section Normal operation).
- The translation request for a binding is sent only after its bind request is
  accepted, and a tag is bound again only after the old binding's completion
  (section Normal operation).
- Completions are always accepted, and after a core reset only once ``iss_open``
  has risen (section Resets).
- Invalidations use valid and ready, and ``inv_done`` pulses once for each, in
  acceptance order (section Invalidation).
- Issue and re-request slots are returned by credit pulses only after
  ``iss_open`` or ``rrq_open`` has risen, and a credit returned earlier is lost
  (section Credits).
- On the control port each transfer runs a four-phase handshake, and the next
  request waits until ``csr_ack`` is low (section Control port).

Scan
----

The block has 20 full-scan chains on ``scan_in[19:0]`` and ``scan_out[19:0]``.
Bits ``4k`` to ``4k+3`` are the chains of ``u_slice<k>``, bits 16 to 18 the
top's ``core_clk`` chains and bit 19 the top's ``cfg_clk`` chain. For shifting,
``scan_en`` is high, the 100 MHz shift clock drives both clock pins and neither
reset is asserted. The ``shift`` SDC constrains the chains at that clock.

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
