Bind and invalidation repairs, release 1.5
==========================================

Release 1.5 mends three faults of the rules of binds, completions and
invalidations, the shift-mode bound of the control port crossing and the scan
enable tree of the top, and lays both levels out once more at 909 ps. This
record gives the faults, the checks that show them, the runs and the release
run's figures.

Faults and fixes
----------------

With a registered ``req_ready`` and a two-entry input buffer, a bind request
was accepted at the pins before any hold was checked, and the descriptor engine
sent the binding's translation request at that acceptance. Three faults came of
it.

- A completion for a bind held in the buffer was parked and replayed once the
  bind took effect, with no regard to the invalidations accepted meanwhile. A
  read then issued after ``inv_done`` with a translation that the invalidation
  covered.
- A held rebind and a re-request of the old binding put two translations of one
  tag at the host. The host may answer in any order, so the bindings took each
  other's pages.
- The walker reads a tag's address word, compares it a cycle later and purges
  from its result stage one or more cycles after that. A bind written in that
  window was purged as if it were the old binding, so its completion was
  discarded and the tag re-requested for nothing.

The protocol models already held a bind while its tag had waiters or an
outstanding translation, and sent the translation request when the top took
the bind. The RTL now does the same. The block sends every new binding's
translation request on the re-request port once the bind has taken effect, a
bind waits at the head of the input buffer while its tag is pending, no
completion is parked, and the walker drops its purge of a tag bound in the
cycle of its read or later. The rules stand in the interface specification.
The model checks were run again on the changed models (comments only) and
gave the same states as before (19,099,636 and 3,381,973). The changed rules
were reviewed (design review R7-1 to R7-10), and the review's cases went into
the specification.

The shift-mode constraints bounded the control port crossing at 1000 ps,
against one core cycle of 909 ps in the functional ones. Both modes now source
the bound from one file.

Bench cases
-----------

Each fault has a directed case in the bench, with the event swept over a few
cycles. On the RTL before the fix every new case fails at its first bind,
because that RTL never requests a binding's translation. Each case was also run
on copies of the new RTL with one rule taken out, and failed there on the
fault itself.

.. list-table::
   :header-rows: 1

   * - Case (run)
     - New RTL
     - RTL before the fix
     - New RTL with the rule taken out
   * - ``bind_held_over_invalidation`` (bind)
     - pass
     - fail
     - flagged completions taken: a read with the discarded translation
   * - ``rebind_while_translation_owed`` (bind)
     - pass
     - fail
     - no pending hold: two translations of one tag outstanding
   * - ``rebind_during_walk`` (inval)
     - pass
     - fail
     - no spared rebinds: a re-request that no purge explains
   * - ``streams96`` (``make bench-streams96``)
     - fail, listed miss
     - fail
     - not run

All twelve bench runs pass at 909 ps (70.41 GB/s, hit latency 11 cycles,
invalidation done in 261), and the top's function sign-off passes with 29 of
30 mutants caught over all modules and 18 of 20 in control logic.

STREAMS
-------

``rob_top`` took its ``STREAMS`` without passing it to the slices, so a top
built with 96 streams per slice kept 48 in each slice. Passing it down was
tried in the first release run and failed the slice's sign-off. A hardened
block must be instantiated with no parameter override, and the slice's
netlist, which has no parameter, would not build under the top's RTL:

.. code-block:: text

   FAIL  design       13 of 14 items passed
         fail bench/parameters: 4 overrides of the design's parameters: rtl/rob_top.sv:441 rob_slice #, ...
   ERROR gatesim      0 of 2 items passed
         error synth/build: the bench does not build: %Error-PINNOTFOUND: rtl/rob_top.sv:442:6: Parameter not found: 'STREAMS'
   FAIL  levels       0 of 1 items passed
         fail rob_slice: build/signoff/rob_slice/report.json says FAIL

The override was taken out again. The slices are built at 48 streams, and the
plan (Levels and sizes) now says that both modules' ``STREAMS`` are set
together and the slice laid out again. The ``streams96`` case fails on this RTL
(``STREAM_ATTR[192] after reset: register 0c0 read 00000000, expected
00000001``) and stays outside the landing checks as a listed miss.

Scan enable tree
----------------

Top run 82 failed sign-off electrical on 37 scan enable pins over 320 ps at SS
(worst 472.6 ps at ``u_rerequest/build_late`` SE). Holding the tree's cells from
placement had not cured it. The cause is the wire estimate: with ``scan_en``
held by case analysis, which both modes set, every net of the tree had no wire
capacitance, so placement repair built the tree for pin loads alone.

.. code-block:: text

   net150 at placement, scan_en held:  wire 0.00 fF, total 14.40-18.95 fF, slew 117.2 ps
   net150 at placement, scan_en free:  wire 30.73 fF, total 45.12-49.68 fF, slew 247.7 ps
   net150 extracted (run 82):          wire 36.9 fF, slew 491.6 ps

``flow/rob_top/scan_enable.tcl`` finds the tree from the port, frees
``scan_en`` and releases the tree's cells around design repair at placement,
after the top's clock tree, on global routes and in the ECO on extracted
wires, and then holds the tree and the case analysis again. Every timing repair
still runs with ``scan_en`` held.

.. list-table::
   :header-rows: 1

   * - Figure
     - Top run 86 (as run 82)
     - Top run 87 (tree repaired)
   * - sign-off electrical
     - FAIL, 37 pins over at SS
     - PASS, 13 of 13
   * - worst scan enable pin, SS
     - 472.6 ps
     - 295.7 ps
   * - scan enable tree cells
     - 373
     - 385
   * - flat setup at SS
     - +16.0 ps
     - +20.2 ps

Runs
----

- Top run 84, the new RTL on release 1.4's floorplan script, stopped at the
  floorplan check (``pin scan_out[5] stands within 0.2 um of a strap end``).
  The smaller netlist had sized the spine one 1.728 um step narrower, so the
  straps moved against the released pins. The spine now keeps its released
  width of 41.472 um.
- Top run 85, the new RTL with the released outline: flat setup +12.4 ps at SS,
  hold +28.1/+8.4 ps (slice built with 4 threads, so not the release's slice).
- Top runs 86 and 87 are the scan enable runs above, on the RTL before the fix.
- Top run 88, all changes together on main: flat setup +32.7 ps, hold
  +26.5/+8.4 ps; sign-off electrical, slack, clocks and sdc pass.
- Release run 1 (slice run 38, top run 89), ``make signoff`` on commit 9bb0370,
  failed on the parameter override above and on the steps that read the
  slice's report (``power-groups``, ``integration-tables``). Every other check
  and script passed.
- Release run 2 (slice run 39, top run 90) is the release run, below.

Release run
-----------

``make signoff`` on commit 1bd3f6f from a fresh clone with an empty ``build/``
took 33 minutes at 8 threads for synthesis and layout, 4 for the top's checks
and ``-j 8`` for the slice's sign-off. The slice is slice run 36 rebuilt to the
same figures.

.. code-block:: text

   SIGNOFF PASS rob_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rob_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   flat func ss: 84 boundary rows, 0 missed; setup WNS 32.7 ps, hold WNS 26.5 ps
   flat func ff: 84 boundary rows, 0 missed; setup WNS - ps, hold WNS 8.4 ps
   TAPS PASS rob_top: route-stage tap arrivals within 1.1 ps of the extracted ones at worst, limit 3 ps, 0 misses
   INSERTED PASS rob_top 6_final: 45358 cells placed against 36331 synthesized, 9027 added (limit 10800)
   POWER PASS total 295.302 mW (limit 301.900)

.. list-table::
   :header-rows: 1

   * - Top figure
     - Top run 82 (grade, before the repairs)
     - Top run 90 (release)
   * - synthesized cells
     - 36,536
     - 36,331
   * - flat setup at SS
     - +16.0 ps
     - +32.7 ps
   * - flat hold at SS and FF
     - +28.1 and +8.4 ps
     - +26.5 and +8.4 ps
   * - sign-off electrical
     - FAIL, 37 scan enable pins
     - PASS
   * - sign-off hold at FF
     - not read
     - +0.3 ps
   * - tap spread SS and FF
     - 6.7 and 4.9 ps
     - 5.6 and 3.9 ps
   * - skew SS and FF
     - 43.2 and 55.9 ps
     - 52.2 and 59.4 ps
   * - crosstalk bound, worst setup and taps at SS
     - -99.3 ps, +4.2 to +6.6 ps
     - -168.8 ps, +4.2 to +7.8 ps

The top's sign-off hold margin is thin: +0.3 ps at FF on the completion port's
input register, from ``cpl_data[9]`` with the 0 ps minimum input delay. It is
met and was left as it is. Under the crosstalk bound the worst paths moved to
the control port's register reads in the spine (``u_csr_port/access_address``
to ``u_regs/access_read_data``), with 45 to 62% of coupling on their worst nets.
The bound is a finding and stays open. Not run in this release: the model
checks' liveness property, and any crosstalk repair.
