The 1.1 GHz grade, release 1.5
==============================

Release 1.5 runs ``core_clk`` at 909 ps at both levels. The plan's section The
1.1 GHz grade gives the survey of release 1.4's layouts at that period (1,277
failing endpoints, worst -63.6 ps, no boundary row missed) and the fix for each
group. This record gives the layout runs that followed, up to the layout on
which the grade's scripts settled. The bind repairs of the same release and its
release run are in the record Bind and invalidation repairs, release 1.5.

Slice
-----

Slice runs 30 to 36 were trials of the slice's clock stage and repair at
909 ps. The tree builder did not always end on one cell at the clock pin, and
the stage stopped when it left several there, since the SRAM clocks hang on the
tree's root net. The stage now places a BUFx24 root buffer at the pin and builds
the tree from its output. With only the pair buffers sized, the entry banks
then ran 16 ps ahead of the registers, so the SRAM root buffers are sized
first.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup WNS, flow (ps)
   * - slice 30
     - release 1.4's scripts at 909 ps
     - +13.0
   * - slice 31
     - root buffer of its own at the clock pin
     - +2.8
   * - slice 32, 33
     - trial settings of the clock stage, not kept
     - -5.9, +11.0
   * - (failed)
     - a trial that stopped in the timer (ORD-0080), not kept
     - none
   * - slice 34, 35
     - trial settings, not kept
     - +2.9, +35.5
   * - slice 36
     - SRAM root buffers sized first (commit 77a3e56)
     - +40.3; sign-off setup +36.7, hold +8.2

The settings of the trials that were not kept are not in the tree. Slice run 36
is the slice of release 1.5, and every later run rebuilt it unchanged.

Top
---

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - top 75
     - 909 ps constraints
     - stopped at the clock stage on chain 17: placement repair had put
       CKINVDCx16 inverters on scan hops, which the chain walker did not take
       for repeaters (fixed in 4b80a6d)
   * - top 76
     - chain walker follows clock inverters
     - flat setup +6.2 ps; FF skew 58.2 ps from an entry bank to a top register
   * - top 77
     - as 78
     - failed: views of two corners written to one file, not kept
   * - top 78
     - SRAM root buffers of the slice sized, BUFx12f on the fifth leg
     - flat setup +21.5 ps, skew 38.5/50.9 ps, insertion 355.8/257.5 ps, tap
       spread 5.1/3.6 ps (SS/FF), 7,810 cells added, 2,571 hold cells
   * - top 79
     - H-tree nets with 0.160 um spacing on M6 and M7
     - flat setup +9.9 ps; under the crosstalk bound the taps move +7.8 to
       +10.6 ps
   * - top 80
     - routing blockages 2 um each side of the H-tree, spacing 0.064 um
     - flat setup +14.6 ps; taps +8.7 to +11.5 ps
   * - top 81
     - spacing 0.160 um and BUFx24 on feed and root
     - flat setup +25.9 ps; taps +4.5 to +7.1 ps
   * - top 82
     - as 81, with the scan enable tree held from placement (commit 92753c5)
     - flat setup +16.0 ps, hold +28.1/+8.4 ps; taps +4.2 to +6.6 ps; sign-off
       slack and sdc pass, electrical fails on 37 scan enable pins
   * - top 83
     - BUFx10 on the fifth leg
     - taps moved 12 to 17 ps, spread 9.8/7.0 ps, tap estimate missed by
       14.5 ps; not kept

The crosstalk bound times the flat design with the coupling doubled at SS and
removed at FF. On release 1.4's layouts at 909 ps it gave -194.4 ps and moved
the taps 11.6 to 18.2 ps. With two free tracks on the H-tree's feed, trunk and
fifth leg and BUFx24 buffers on feed and root (top run 82) the taps move 4.2 to
4.5 ps at the slices and 6.6 ps at the top's own tap, against the 3 ps that the
bound flags, and 1,104 data paths fail with the coupling doubled (worst
-99.3 ps, on the spine's ``iss_data`` and ``rrq_data`` paths with 45 to 75% of
coupling on their worst nets). Three attempts (runs 79, 80 and 81) did not bring
the taps under 3 ps. The bound is a finding, not a limit, and stays open.

Top run 82's electrical failure is taken up in the bind repairs record, where
the scan enable tree was repaired at its cause.
