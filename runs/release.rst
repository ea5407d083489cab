Closure and release runs
========================

These runs closed the last open row and built release 1.0. Each was a whole
``make signoff`` from a fresh clone with an empty ``build/``, or the part of
one named below, at 8 threads for synthesis and layout, 4 for the top's
checks and ``-j 8`` for the slice's sign-off.

Scan ports in functional mode
-----------------------------

Top run 17 left one row open: flat timing put ``scan_in`` of ``u_slice0`` at
761.0 ps outside against the slice's 750 ps budget in functional mode. In that
mode ``scan_en`` is held low, so no flip-flop loads SI and nothing captures
``scan_out``, and a setup budget on these ports measured nothing. Both levels'
functional constraints now remove the scan ports' setup checks and keep their
hold checks. The proof rests on every scan flip-flop's SE, and at the top every
slice's ``scan_en``, following the ``scan_en`` port through buffers and
inverter pairs alone. A new check traces that on the final netlists, and it
fails on a flip-flop whose SE was moved to its own data input. The slice
budget reader, the top's ECO and flat timing read the same exception, and flat
timing shows these rows with no setup budget.

The slice had spent its functional setup margin on this path. With the
exception its layout met setup with 40 ps to spare where it had 20, and it
needed far fewer SLVT cells.

.. list-table::
   :header-rows: 1

   * - Slice figure
     - Run 13
     - Run 14
   * - Setup after global route, before repair
     - -24.0 ps
     - +2.3 ps
   * - Setup, final (flow)
     - +19.9 ps
     - +39.6 ps
   * - SLVT share of cells
     - 11.7%
     - 3.7%
   * - Hold buffers, share of cell area
     - 1.29%
     - 1.35%

Trial 1: slice run 14 and top run 18
------------------------------------

``make signoff`` on commit 1fb744d. The slice passed its sign-off, and the top's
layout, flat timing (0 of 84 and 0 of 80 boundary rows missed) and every own
check passed. The top's sign-off failed two checks:

.. code-block:: text

   FAIL  crossings    6 of 7 items passed
         fail unlisted/func: 16 crossings with no [[crossing]] entry: scan_in[15]
         (asynchronous) to u_slice3.scan_in[3] (core_clk)
   FAIL  electrical   12 of 13 items passed
         fail port_buffers: 1 ports meet logic with no buffer or pad between: core_rst_n

- With its setup check removed, a scan pin has no input delay that the timer
  uses, so the crossing check takes it as asynchronous. Inside a slice it
  reaches only SI pins, and the slice's own crossing check passes, but at the
  top the slice is a view and its ``scan_in`` pins are the ends. The crossing
  now has an entry of scheme ``other`` for functional mode with that reason.
- At placement a repair buffer (``u_slice_reset/rebuffer296``) stood on the
  ``core_rst_n`` pin in place of the pin buffer, and the clock stage's repair
  removed it, so the pin drove the reset synchronizers of the top directly.
  Run 17 had kept its pin buffer only by chance. The buffers on both reset
  pins are now held as they stand after the pin buffers are inserted.

The route stage's new line showed that the hold repair on global routes
reached its cap, which counts the hold buffers of the stage's setup pass too;
the line now counts from the start of the stage.

.. code-block:: text

   rob_top route: hold repair added 5009 buffers against its cap of 5042, hold WNS
   14.3 ps at SS and 4.4 ps at FF

Trial 2: top run 19
-------------------

The top from placement on, on commit 756abea, with the slice of run 14. Only the
pin buffer of ``core_rst_n`` changed at placement, and the setup repairs then
went their own way: setup after repair on global routes read -14.9 ps against
+8.3 ps in run 18, and the ECO brought it to +11.7 ps.

.. code-block:: text

   rob_top route: hold repair added 4076 buffers in this stage against its cap of
   5083, hold WNS 16.3 ps at SS and 8.0 ps at FF
   eco: before, setup WNS -24.7 ps, TNS -46.5 ps, hold WNS 4.5 ps
   eco: after, setup WNS 11.7 ps, TNS 0.0 ps, hold WNS 4.4 ps
   final: 0 router markers
   flat func ss: 84 boundary rows, 0 missed; setup WNS 11.7 ps, hold WNS 15.6 ps
   flat func ff: 84 boundary rows, 0 missed; hold WNS 4.4 ps
   PASS  crossings    8 of 8 items passed
   PASS  electrical   13 of 13 items passed

Its sign-off ran only the checks that run 18 had failed or that the change
could move: structure, crossings, electrical, slack, IR drop, clocks, SDC,
exceptions and constrained. Each passed, with setup at +20.4 ps and hold at
+4.4 ps.

Release run: slice run 15 and top run 20
----------------------------------------

``make signoff`` from a fresh clone of commit bb0b6f9 with an empty ``build/``.
The layout reproduced trial 2 exactly (every flow figure equal), and the slice
reproduced run 14. The whole run took 116 minutes.

.. code-block:: text

   rob_top route: hold repair added 4076 buffers in this stage against its cap of
   5083, hold WNS 16.3 ps at SS and 8.0 ps at FF
   eco: after, setup WNS 11.7 ps, TNS 0.0 ps, hold WNS 4.4 ps
   final: 0 router markers
   flat func ss: 84 boundary rows, 0 missed; setup WNS 11.7 ps, hold WNS 15.6 ps
   flat func ff: 84 boundary rows, 0 missed; hold WNS 4.4 ps
   flat shift ss: 80 boundary rows, 0 missed; setup WNS 400.8 ps, hold WNS 15.6 ps
   flat shift ff: 80 boundary rows, 0 missed; hold WNS 4.4 ps
   tap spread 0.8 ps (limit 10)    [SS; 0.9 ps at FF]
   core_clk: skew 87.9 ps (limit 100), insertion 492.9 ps (limit 600)    [SS]
   core_clk: skew 53.0 ps (limit 100), insertion 315.2 ps (limit 600)    [FF]
   HOLD PASS rob_slice 6_final: hold buffers 1.35% of cell area
   HOLD PASS rob_top 6_final: hold buffers 6.02% of cell area
   SCAN PASS rob_top: 20 chains, 32552 flip-flops shifted, 6_final netlist
   SCAN PASS rob_top scan_enable: 9312 of 9312 scan enable pins follow scan_en
   XCHECK PASS rob_top rtl: 900 cycles after reset without an unknown control output
   SIGNOFF PASS rob_slice: 28 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults, record
   SIGNOFF PASS rob_top: 29 passed; not applicable: frozen, antenna, rebuilt,
   faults, record
   top sign-off: setup +20.4 ps (SS), hold +4.4 ps (FF, both modes); IR drop
   1.6454 % on VDD and 1.3169 % on VSS (at most 2); mutants 96.667 % and 90 %

Exit criteria
~~~~~~~~~~~~~

- Sign-off at both levels and flat timing, with the tap spread and hold met
  across every slice boundary: SIGNOFF PASS at both levels above; flat timing
  met setup and hold in both modes at SS and FF with no slice boundary row
  missed in any of the four placed slices; tap spread 0.8 ps at SS and 0.9 ps
  at FF against 10 ps; worst hold through a slice port +48.9 ps at FF and +111.6 ps at SS, and worst setup through one +110.3 ps in functional mode (the hand-off note's table); the whole design's worst flat hold, +4.4 ps at FF, lies inside the top.
- The H-tree rebuilt from its script on that clean checkout. The run's
  ``htree`` stage ran ``flow/rob_top/htree.tcl`` on the placed top and printed:

  .. code-block:: text

     htree: root at 178.02 161.32 um, tap buffer BUFx24_ASAP7_75t_L for a slice clock pin of 3.3 fF
     htree: tap u_slice0 trunk  75.82 um, leg  94.59 um
     htree: tap u_slice1 trunk  72.79 um, leg  94.30 um
     htree: tap u_slice2 trunk  96.34 um, leg  94.59 um
     htree: tap u_slice3 trunk  93.31 um, leg  94.30 um
     htree: tap top      trunk  74.41 um, leg  93.75 um

- Handed over: ``make handoff`` gathered the slice and top GDS, LEF, Liberty at
  SS, TT and FF, netlists, SPEF, the SDC of both modes, the H-tree script, the
  slice port budgets (the integration notes' table) and the hand-off note with
  the tap spread, skew and hold-buffer share, into ``build/handoff`` (26 files with their checksums). Each view
  was then read back in a session of its own:

  .. code-block:: text

     CASE PASS: the readback refuses a slice Liberty without rel_marker
     CASE PASS: the readback refuses a slice SPEF without its first net
     CASE PASS: the readback refuses a slice GDS whose LEF outline is 0.054 um wider
     READBACK PASS rob_slice abstract ss: 241 pins match LEF and Liberty, 456 arcs,
       230 of 241 pins timed (11 without arcs)
     READBACK PASS rob_slice abstract tt: (as ss)
     READBACK PASS rob_slice abstract ff: (as ss)
     READBACK PASS rob_top abstract ss: 712 pins match LEF and Liberty, 1344 arcs,
       683 of 712 pins timed (29 without arcs)
     READBACK PASS rob_top abstract tt: (as ss)
     READBACK PASS rob_top abstract ff: (as ss)
     READBACK PASS rob_slice parasitics ss: 37462 nets in the SPEF for 37683 in the
       netlist, 221 drivers unannotated (0 with a load, 221 without), 0 partially
     READBACK PASS rob_top parasitics ss: 53490 nets in the SPEF for 53508 in the
       netlist, 19 drivers unannotated (0 with a load, 19 without), 0 partially
     READBACK PASS rob_slice gds: top cell rob_slice of 183 cells, bounding box
       (0.000, 0.000) to (150.336, 146.880) um as the LEF outline
     READBACK PASS rob_top gds: top cell rob_top of 204 cells, bounding box
       (0.000, 0.000) to (342.144, 302.400) um as the LEF outline

The run's tables step failed: it ran before the top's views were written, and the
pin table found no abstract of the top.

.. code-block:: text

   pin_table: missing input build/rob_top/views/rob_top.lef
   SIGN-OFF STEPS FAILED:
   make integration-tables

Commit 02d07e8 builds the views first. The last four steps of the run (views,
tables, hand-off and read-back) then ran again on that commit in the same
build, and the read-back lines above are theirs. The views step rebuilt
nothing, and no design, flow, constraint or check file differs between the two
commits. The read-back of the run itself, on the hand-off gathered before the
tables were renewed, had given the same lines.

``signoff run --release`` ran afterwards on the run's results, each level with
its own output folder:

.. code-block:: text

   SIGNOFF PASS rob_slice: 29 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults
   SIGNOFF PASS rob_top: 30 passed; not applicable: frozen, antenna, rebuilt,
   faults

Still open after the release, none of it a miss of a target: the survivors
argued equivalent in the record of bench coverage and mutants, the unread ``done_entry`` port
of the slice and the fourteen unloaded gates of the top's tag table, which the
read-back lists, and the estimates that rest on the SRAM models.
