Spare cells, release 1.2
========================

Release 1.2 adds groups of spare cells to both levels for a later metal-only
fix, counts hold buffers from a record of the repairs instead of by name, and
matches the top's H-tree tap to the slices'. The plan's section Spare cells
gives the groups, their contents and places. This record gives the runs that
decided them, the flow changes that the spares made necessary, and the
release run.

Hold buffers by the repair record
---------------------------------

Every repair now marks the cells that it inserts for hold in the database, and
the block keeps a list of the repairs with their counts. The hold-share check
reads that record. A hold repair marks every cell it adds. The setup repair
of the layout tool also repairs the hold that it finds, and names those cells
``hold<N>`` as it inserts them, so a setup repair marks the new cells of that
name. Release 1.1 rebuilt with the record and nothing else changed repeated
its release run figure for figure, and gives the corrected shares:

.. list-table::
   :header-rows: 1

   * - Level, release 1.1
     - Name rule (1.1's script)
     - Record
     - Cells by the record, and the repairs that added them
   * - ``rob_slice``
     - 1.15%
     - 1.60%
     - 1,045: clock stage 394, route 366, scan ECO 285
   * - ``rob_top``
     - 5.18%
     - 5.58%
     - 5,984 of 6,159 added: slice boundary 956, clock stage 1,552,
       route 3,405, ECO 246

The name rule (``hold*`` at the top level of the netlist, and every HB delay
cell) found 758 of the slice's 1,045 cells and 5,653 of the top's 5,984: it
missed the cells that repair names inside a module. The record also shows
that in the top's clock stage the setup repair added 1,552 hold buffers,
although hold is meant to wait for the global route there, since the legs into
the slices are still estimated round the slices' outlines, some 140 ps late.
That call now keeps the hold pass of setup repair to its floor of 100 cells.

Slice runs
----------

Slice runs 22 to 26 start from the synthesis of release 1.1, which the spares
do not change. The first placement (30 groups) put three groups in each bank
pin channel and four in the link channel. It cost the slice 0.3 points of hold
buffers, most of them on the write data of the SRAMs and on the request
inputs beside the channels.

.. list-table::
   :header-rows: 1

   * - Slice run
     - Change
     - Groups
     - Hold buffers (record)
     - Final setup, hold at FF (flow)
   * - 21 (1.1)
     - none
     - 0
     - 1.60% (1,045)
     - +54.5, +9.5 ps
   * - 22
     - 22 um grid in the control region, 30 um elsewhere
     - 30
     - 1.94% (1,237)
     - +24.4, +9.2 ps
   * - 23
     - as 22, port edge strip kept clear
     - 30
     - not reached: the tree builder left four cells on the clock pin, which
       the clock stage refuses
     -
   * - 24
     - as 22, SRAM clock lead 12 ps
     - 30
     - 1.93% (1,228)
     - +26.5, +9.2 ps
   * - 25
     - as 22, no hold repair in the clock stage
     - 30
     - 1.85% (1,184)
     - +17.2, +9.3 ps
   * - 26
     - one group per SRAM pin channel, among its registers
     - 24
     - 1.52% (1,002)
     - +40.9, +9.2 ps

Slice run 26 went into the release. Its spare groups are 23.3 um at most and
17.6 um at the 95th percentile from a register, against 30 um.

Top runs
--------

Top runs 44 to 60 use slice run 22's views up to top run 53, and slice run
26's from top run 54 on. Setup and hold are the flow's figures at global
route after repair, and flat timing of the routed design where it was
reached.

.. list-table::
   :header-rows: 1

   * - Top run
     - Change
     - Result
   * - 44
     - 36 groups, release 1.1's flow
     - setup -198.4 ps at global route after three rounds; not routed
   * - 45
     - no groups in the top
     - the incremental route after repair overflowed (11,288) and stopped
   * - 46, 47
     - 24 um grid over the whole spine; 30 um grid
     - -186.5 ps; overflow as in 45
   * - 48
     - as 44, first hold repair at global route to 0 ps
     - routed. Flat setup +21.1 ps, hold +28.0 and +8.8 ps, tap spread 9.7 ps
   * - 49
     - as 44, hold pass of the clock stage's setup repair held to its floor,
       a round that worsened setup taken back
     - 59 router markers, M6 shorts at the translation macros' west pins;
       extraction refused the layout
   * - 50, 51
     - 49 with the tap buffer 16 um out; with hold repair at global route to
       -12 ps
     - 61 and 59 router markers
   * - 52, 53
     - 51 with a new global route after a round taken back; 51 keeping every
       round
     - 52 routed (flat setup +12.8 ps, three boundary rows missed at FF, the
       south slices' ``rel_data`` under its minimum by up to 16.2 ps); 53 had
       58 router markers
   * - 54
     - slice run 26, three groups in each strip beside the table column, hold
       at global route to -12 ps
     - flat setup +40.8 ps, hold +23.1 and +3.9 ps, three rows missed at FF
       (``rel_data`` of ``u_slice2`` by 9.0 ps)
   * - 55
     - 54 with hold at global route to 8 ps, as in release 1.1
     - every row met, flat +40.8, +26.5 and +7.2 ps, but skew 71.3 and
       59.7 ps, insertion 413.1 ps at SS
   * - 56
     - gate leaves in the channel hang on the channel's branch
     - skew 55.1 and 59.4 ps, insertion 401.3 and 293.2 ps, tap spread
       4.5 ps
   * - 57
     - tap buffer 8 um out
     - skew 52.7 and 56.6 ps, insertion 400.1 ps at SS
   * - 58
     - 57 with roots up to 70 um out
     - skew 45.7 and 50.3 ps, insertion 396.6 and 287.0 ps, flat +18.8,
       +28.5 and +8.9 ps, tap spread 8.9 and 8.4 ps
   * - 59
     - 58 with groups 6 um clear of the rows of the leg buffers
     - flat +22.3, +28.5 and +7.3 ps, but ``rel_data`` of ``u_slice2`` 1.1 ps
       under its minimum at FF
   * - 60
     - 59 with the tap buffer 16 um out
     - every row met, flat +33.7, +18.1 and +6.5 ps, skew 54.3 and 52.8 ps,
       insertion 399.1 and 285.4 ps, tap spread 4.5 and 4.0 ps

The runs that failed in detailed routing (49 to 51 and 53) all had six groups
in each strip beside the table column, where the macros' pins come out and
the spine's traffic passes the column. Every run with three groups a strip
routed clean. The strips now take three groups each, which keeps their
registers within 25 um of a group.

Hold repair at global route stays at 8 ps. The route stage sees the top's tap
about 15 ps late against the slices' (the fifth leg's global route runs 20 to
40 um longer than its detailed route, and the slice legs carry less
capacitance on their estimates than extracted), so it adds hold buffers that
the extracted layout does not need. With the repair at -12 ps it added 300
instead of 3,600 to 4,600, but the ECO then left the south slices' outputs
under their minimum budgets, which it does not hold.

In top run 55 a merge slot register stood 120 um out in the east channel,
among the issue port's registers, and its clock gate hung on a branch of the
spine's east strip. It came 35 ps after the other merge slots and set the
skew. Gate leaves in the channel now hang on the channel's own branch, as the
channel's free registers do.

Tap match
---------

In release 1.1's flat timing the top's tap came 6.3 ps ahead of the slices'
at SS and 4.7 to 5.4 ps at FF. The tap arrival is taken at the first cell below
each tap: a slice's root buffer, and the top's tap buffer. A decomposition of
release 1.1's extracted clock gives the cause:

.. list-table::
   :header-rows: 1

   * - Share of the top's lead, release 1.1
     - SS (ps)
     - FF (ps)
   * - wire from a slice's clock pin to its root buffer (27.4 um, 588 ohm),
       which the fifth leg lacks
     - 4.3
     - 4.0
   * - slice legs on the reserved M6 tracks, 0.228 fF/um against the fifth
       leg's 0.158 fF/um in the spine
     - 3.7
     - 2.4
   * - tap buffer BUFx24 against the slice's BUFx12 root
     - -1.3
     - -1.4

Both causes lie below the taps or in the wire that the leg runs into. The tap
buffer now stands 16 um below the tap point, so that the fifth leg runs on into
it as a slice's leg runs on inside the slice. A trial on release 1.1's layout,
rebuilt from its clock stage, matched the taps to 1.3 ps at SS and 0.8 ps at
FF. With the spares it costs
insertion delay and skew, since the leg's slower edge and the longer nets to
the north roots make the top's far north subtree later (top run 56: 401.3 ps
at SS). With the roots up to 70 um out, which shortens the far roots' nets to
their branches, the tree met its targets at 8 um (top run 58) and at 16 um
(top run 60). Top run 59, at 8 um, left one boundary row 1.1 ps under its
minimum, and top run 60 went into the release. The H-tree itself, its
buffers, trunk and legs, is as released.

In every run with spares the north slices' taps came 4 to 9 ps after the
south ones, against 0.7 ps in release 1.1. The trunk's north half carries the
top's leg buffer as well, and in these layouts it ran 3 ps slower than the
south half (top run 60: 17.8 ps against 14.9 ps from the root to the leg
buffers at SS). Spare groups had stood on both sides of the north leg
buffers; keeping them 6 um clear of the leg buffers' rows (top runs 59 and 60)
did not remove the difference, and the cause was not found. The top's tap
lies at the slices' mean (166.1 ps against 163.9 to 168.4 ps), and the spread
is 4.5 ps at SS and 4.0 ps at FF.

Release run
-----------

Release 1.2 was built by one ``make signoff`` from a fresh clone of commit
5f4c7c7 with an empty ``build/``: slice run 27 and top run 61, which repeat
slice run 26 and top run 60 figure for figure. A first attempt of the same
run stopped when the disk filled during the top's route stage, and was
started again from an empty ``build/``. Release 1.1's figures are those of
its release run; its hold buffers are counted from the record of its rebuild
with the record added, which repeated it figure for figure.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - spare groups and cells, slice
     - none
     - 24 groups, 552 cells, 71.0 um2
   * - spare groups and cells, top
     - none
     - 32 groups, 736 cells, 94.7 um2
   * - distance from a register to a complete group, largest and 95th
       percentile
     -
     - slice 23.3 and 17.6 um, top 25.2 and 16.3 um
   * - slice sign-off setup at SS, hold at FF
     - +62.2 and +6.0 ps
     - +47.3 and +9.1 ps
   * - top sign-off setup at SS, hold at FF
     - +63.5 and +7.2 ps
     - +40.9 and +6.1 ps
   * - flat setup at SS, hold at SS and FF
     - +41.7, +26.7 and +8.3 ps
     - +33.7, +18.1 and +6.5 ps
   * - hold buffers by the record, slice and top
     - 1.60% (1,045) and 5.58% (5,984)
     - 1.52% (1,002) and 5.19% (6,015)
   * - hold cells by the name rule, slice and top
     - 758 and 5,653
     - 683 and 6,000
   * - tap spread, SS and FF
     - 7.0 and 5.4 ps
     - 4.5 and 4.0 ps
   * - top's tap against the slices' taps at SS
     - 156.7 against 163.0 to 163.7 ps
     - 166.1 against 163.9 to 168.4 ps
   * - skew, SS and FF
     - 39.9 and 48.0 ps
     - 54.3 and 52.8 ps
   * - insertion delay, SS and FF
     - 377.2 and 271.9 ps
     - 399.1 and 285.4 ps
   * - clock cells, slice and top
     - 251 and 507
     - 358 and 512
   * - SLVT share, slice and top
     - 8.50% and 0.99%
     - 7.59% and 1.01%
   * - power at TT, of which clock network
     - 275.5 and 19.8 mW
     - 275.8 and 19.7 mW, of which the spare cells 3.7 uW

Flat timing lost 8.0 ps of setup and 8.6 and 1.8 ps of hold against release
1.1, and stays above release 1.0's +11.7, +15.6 and +4.4 ps. The worst paths
of release 1.2 lie inside the top: setup on a different path in each layout,
since the spares and the tree moved the top's placement, and hold at FF on a
scan path between two merge slot registers, which the ECO repairs to a margin
of 4 ps. Skew and insertion delay rise because the top's tree now starts
later: its tap arrives with the slices' instead of 6.3 ps ahead, and the 16 um
of leg before the tap buffer slows the buffer's input edge. The top's far
registers are the latest sinks of the design, with 54.3 ps of skew at SS
against 39.9 ps, and 52.8 ps at FF, 0.2 ps under release 1.0's 53.0 ps.

The sign-off command's last lines, ``make signoff`` and then ``signoff run
--release`` on its results:

.. code-block:: text

   SIGNOFF PASS rob_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rob_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS rob_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rob_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's slack items of the release run:

.. code-block:: text

   setup/func/SS   0.040867 ns (at least 0), u_ingress/fifo_empty$_SDFF_PP1_/QN to u_ingress/credit_count[3][10]$_SDFFE_PP1P_/D
   hold/func/SS    0.011742 ns (at least 0), req_data[111] to u_ingress/port_data[111]$_DFF_P_/D
   hold/func/FF    0.006059 ns (at least 0), u_merge/g_slice[2].g_slot[7].slot_data[37]$_DFF_P_/QN to u_merge/g_slice[2].g_slot[0].slot_data[41]$_DFF_P_/SI
   hold/shift/FF   0.006059 ns (at least 0), the same scan path

A clean-clone rehearsal of the landing checks (``.ci/run`` without ``HOME``)
passed on commit cdcd2ce, with every flow and check file of the release, in 13
minutes.
