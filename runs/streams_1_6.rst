Streams per slice, release 1.6
==============================

Release 1.6 mends the last fault of release 1.5's repair list: with ``STREAMS``
at 96 the slices kept 48 streams each. The layouts are release 1.5's, because
the change leaves both synthesized netlists as they were. This record gives the
cause, the fix, the case that shows it and the release run.

Cause and fix
-------------

``rob_top`` declared ``STREAMS`` and instantiated the four slices without
passing it, so every slice took ``rob_slice``'s own default. A top built with
96 read 0x460 in CONFIG while each slice held 48 streams. Passing the value down
is not open to a hardened slice, since it is instantiated without a parameter
override and its netlist has no parameter (release 1.5's first release run
failed on it, see Bind and invalidation repairs, release 1.5).

The count is now a constant of the package ``rob_slice_size``, declared in
``rob_slice.sv`` ahead of the slice. ``rob_slice`` takes it as a local
constant and ``rob_top`` as its parameter's default, so the slices, the request
port's stream check and the register file take one value. An override of
``rob_top``'s ``STREAMS`` that differs from the package stops elaboration with
``$fatal``. The top's design file lists ``rob_slice.sv`` ahead of ``rob_top.sv``,
so that the package is compiled first. ``make bench-streams96`` builds a copy of
the RTL with the package at 96 and runs the case ``streams96`` on it, and it is
part of ``make bench`` and ``make ci`` again.

.. list-table::
   :header-rows: 1

   * - Build of ``streams96``
     - Result
   * - release 1.5's RTL, ``rob_top`` overridden to 96
     - fail: ``STREAM_ATTR[192] after reset: register 0c0 read 00000000, expected 00000001``
   * - new RTL, package at 96
     - pass: 1,535 requests accepted, 1,495 reads issued, 22 invalidations done
   * - copy of the new RTL, slices at 48 and the top's count forced to 96
     - fail, as release 1.5
   * - copy of the new RTL, package at 96 and the top's count forced to 48
     - fail: ``this run needs the block built with 96 streams per slice, CONFIG gives 48``
   * - new RTL, ``rob_top #(.STREAMS(96))`` in a small wrapper
     - elaboration stops in the simulator and in Yosys's SystemVerilog front end;
       Verilator with ``-Wno-fatal`` reports ``USERFATAL`` as a warning and goes on

The function sign-off of both levels (lock, design, bench, coverage and
mutants) passed on the new RTL before the release run, with the same figures
as release 1.5 (70.41 GB/s, hit latency 11 cycles, invalidation done in 261).

Release run
-----------

Synthesis of the new RTL gave netlists that ``cmp`` finds byte-identical to
release 1.5's at both levels, so placement, routing and every later stage are
the same. ``make signoff`` on commit 7c8a3ca from a fresh clone with an empty
``build/`` (slice run 40, top run 91) took 35 minutes and confirmed it: the
generated tables, the picture and ``runs/signoff.csv`` came out unchanged.

.. code-block:: text

   SIGNOFF PASS rob_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rob_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   figures: ... setup_slack_ns=0.040193 hold_slack_ns=0.000271 ...
   SIGNOFF PASS rob_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rob_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The last two lines are ``signoff run --release`` on that run's results. Every
own script passed, with release 1.5's figures. Nothing else was changed or
tuned, so release 1.5's open items stand, apart from the stream count.
