Runs
====

One row for each run of the layout flow that decided something. WNS and TNS
are setup at SS with OCV and 30 ps of uncertainty, hold is the worst hold
slack at the stage, and area is the standard-cell area without fill. Records
of the runs are the other files of this folder.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - trial 2
     - slice, STREAMS 64
     - placement
     - -103
     - -43.2
     - not read
     - not routed
     - not routed
     - 5,758 (synthesis)
     - Trial netlist
   * - trial 4
     - slice, STREAMS 64
     - placement
     - 0
     - 0
     - +35.5
     - not routed
     - not routed
     - not read
     - Trial netlist
   * - trial 5
     - slice, STREAMS 48
     - placement
     - 0
     - 0
     - +34.1
     - not routed
     - not routed
     - 4,388 (synthesis)
     - Trial netlist
   * - trial 5
     - top, slices as blocks
     - placement
     - 0
     - 0
     - +10.7
     - not routed
     - not routed
     - 5,484 (synthesis)
     - Trial netlist
   * - gate 1
     - slice
     - placement gate
     - 0
     - 0
     - not read
     - not routed
     - not routed
     - as trial 5
     - Placement gate
   * - slice 6
     - slice
     - detailed route
     - not read
     - 0
     - not read
     - 25 edges
     - 2
     - not read
     - Slice back end
   * - slice 8
     - slice
     - ECO by mode
     - +40.2
     - 0
     - +9.2 func, +6.1 shift
     - 0 over tracks
     - 0
     - not read
     - Slice back end
   * - slice 10
     - slice
     - whole sign-off
     - +48.6
     - 0
     - +9.2 func, +6.1 shift (FF)
     - 0 edges
     - 0
     - 5,143
     - Slice back end
   * - top 7
     - top
     - global route
     - not read
     - not read
     - not read
     - none over tracks
     - not routed
     - not read
     - Top back end
   * - top 12
     - top
     - GDS, flat timing
     - +38.7 (top), -68.0 (flat)
     - 0
     - +3.9 (top), -19.6 (flat) at FF
     - none over tracks
     - 2,452
     - 7,807
     - Top back end
   * - slice 11
     - slice
     - final, root delay
     - +44.3
     - 0
     - +9.4 (FF)
     - 0 edges
     - 0
     - not read
     - Slice back end
   * - top 13
     - top
     - GDS, flat timing
     - +16.3 (flat)
     - 0
     - +2.2 (flat, FF)
     - none over tracks
     - 2,398
     - not read
     - Top back end
   * - top 14
     - top, slice of run 11
     - GDS, flat timing
     - +16.0 (flat)
     - 0
     - +2.4 (flat, FF)
     - none over tracks
     - 8
     - not read
     - Top back end
   * - top 15
     - top, slice 12
     - whole sign-off
     - +41.2 (sign-off), +22.1 (flat)
     - 0
     - -10.1 (sign-off, FF ports), +4.1 (flat, FF)
     - none over tracks
     - 0
     - 7,703
     - Top back end
   * - top 16 E
     - top, slice 12
     - GDS
     - -44.4
     - -1.65
     - +4.7 (FF)
     - none over tracks
     - 0
     - not read
     - Top back end
   * - slice 12
     - slice
     - whole sign-off, PASS
     - +23.5
     - 0
     - +9.5 (FF)
     - 0 edges
     - 0
     - 5,209
     - Slice back end
   * - slice 13
     - slice
     - whole sign-off, PASS
     - +23.5
     - 0
     - +9.5 (FF)
     - 0 edges
     - 0
     - 5,209
     - Slice back end
   * - top 17
     - top, slice 13
     - whole sign-off, PASS; flat timing
     - +31.2 (sign-off), +20.1 (flat)
     - 0
     - +5.8 (sign-off, FF), +6.0 (flat, FF)
     - none over tracks
     - 0
     - 7,793
     - Top back end
   * - slice 14
     - slice
     - whole sign-off, PASS (trial 1)
     - +40.3
     - 0
     - +9.2 (FF)
     - none over tracks
     - 0
     - 5,290
     - Closure and release
   * - top 18
     - top, slice 14
     - whole sign-off, FAIL on crossings and electrical (trial 1); flat timing
     - +12.5 (flow), +12.5 (flat)
     - 0
     - +4.1 (flow, FF), +4.1 (flat, FF)
     - none over tracks
     - 0
     - 7,739
     - Closure and release
   * - top 19
     - top, slice 14
     - sign-off of nine checks, PASS (trial 2); flat timing
     - +20.4 (sign-off), +11.7 (flat)
     - 0
     - +4.4 (sign-off, FF), +4.4 (flat, FF)
     - none over tracks
     - 0
     - not read (the layout equals run 20's)
     - Closure and release
   * - slice 15
     - slice
     - whole sign-off, PASS (release run)
     - +40.3
     - 0
     - +9.2 (FF)
     - none over tracks
     - 0
     - 5,290
     - Closure and release
   * - top 20
     - top, slice 15
     - whole sign-off, PASS (release run); flat timing
     - +20.4 (sign-off), +11.7 (flat)
     - 0
     - +4.4 (sign-off, FF), +4.4 (flat, FF)
     - none over tracks
     - 0
     - 7,681
     - Closure and release
   * - slice 16
     - slice, root delay removed
     - final database and views, not signed off
     - +41.7
     - 0
     - +9.4 (FF)
     - none over tracks
     - 0
     - not read
     - Clock tree without the slice root delay
   * - top 21
     - top, slice 16, tree A
     - clock stage, and global route of its database
     - not read
     - not read
     - not read
     - not read
     - not routed
     - not read
     - Clock tree without the slice root delay
   * - top 22
     - top, slice 16, tree B and its variants
     - clock stage, and global route of its database
     - not read
     - not read
     - not read
     - not read
     - not routed
     - not read
     - Clock tree without the slice root delay
   * - top 23
     - top, slice 16, tree B
     - route stage, ended during repair without a message
     - -55.1 (global route)
     - not read
     - -99.9 (SS), -70.9 (FF) at global route
     - none over tracks
     - not routed
     - not read
     - Clock tree without the slice root delay
   * - top 24
     - top, slice 16, tree C
     - clock stage, and global route of its database
     - not read
     - not read
     - not read
     - not read
     - not routed
     - not read
     - Clock tree without the slice root delay
   * - top 25
     - top, slice 16, tree C and its variants
     - detailed route of the clock stage's database without repair, clock report
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - Clock tree without the slice root delay
   * - slice 17
     - slice, root delay removed, SRAM roots sized
     - final database and views, not signed off
     - +34.0
     - 0
     - +9.6 (FF)
     - not read
     - not read
     - not read
     - Clock tree without the slice root delay
   * - top 26
     - top, slice 17, tree C
     - route stage, stopped at its gate after repair
     - -109.8 (after repair)
     - -0.976
     - -2.2 (SS), -7.6 (FF)
     - none over tracks
     - not routed
     - not read
     - Clock tree without the slice root delay
   * - slice 18
     - slice, tree bound to 12 ps, SRAM pair buffers sized at the pin
     - final database and views, not signed off
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - Clock tree without the slice root delay
   * - slice 19
     - slice, as 18 with the SRAMs below the tree's root buffer
     - final database, views and GDS, not signed off
     - +54.5
     - 0
     - +9.5 (FF)
     - not read
     - not read
     - not read
     - Clock tree without the slice root delay
   * - top 27
     - top, slices 17 to 19, trees C, D, G, T1 to T3 and their variants
     - detailed route of the clock stage's database without repair, clock report
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - Clock tree without the slice root delay
   * - top 28
     - top, slice 19, tree T2 with the wide rule
     - ECO, stopped at extraction with 107 shorts
     - -199.6 (ECO, before repair)
     - -3.061
     - -0.9
     - not read
     - 107 shorts
     - not read
     - Clock tree without the slice root delay
   * - top 29
     - top, slice 19, tree T2
     - final database and GDS, flat timing and clock report, not signed off
     - -34.0 (flat)
     - -1.202 (ECO)
     - +12.6 (SS), +8.0 (FF), flat
     - not read
     - not read
     - 7,624
     - Clock tree without the slice root delay
   * - top 30
     - top, slice 19, tree T3
     - final database and GDS, flat timing and clock report, not signed off
     - -62.2 (flat)
     - -3.680 (ECO)
     - +27.7 (SS), +8.5 (FF), flat
     - not read
     - not read
     - 7,646
     - Clock tree without the slice root delay
   * - top 31
     - top, slice 19, tree T3, outputs' minimum budgets held in the route stage
     - route stage, stopped with hold repair at its cap
     - -1.9 (after repair)
     - -0.002
     - -3.4 (SS), -8.0 (FF)
     - none over tracks
     - not routed
     - not read
     - Clock tree without the slice root delay
   * - top 32
     - top, slice 19, tree T3, inputs' budgets, setup to 15 ps in one round
     - route stage, stopped
     - -69.6 (after repair)
     - -3.607
     - +25.6 (SS), +8.0 (FF)
     - none over tracks
     - not read
     - not read
     - Clock tree without the slice root delay
   * - top 33
     - as 32, two more rounds with SLVT at once
     - route stage, stopped
     - +42.0 (after repair)
     - 0
     - +25.6 (SS), +7.9 (FF)
     - none over tracks
     - not read
     - not read
     - Clock tree without the slice root delay
   * - top 34
     - as 33, SLVT only where LVT falls short
     - ECO
     - +14.2 (ECO)
     - 0
     - +8.3 (ECO)
     - none over tracks
     - not read
     - not read
     - Clock tree without the slice root delay
   * - top 35
     - as 34, hold repair on BUFx2 alone
     - route stage, stopped
     - -29.3 (after repair)
     - -0.417
     - +26.5 (SS), +8.0 (FF)
     - none over tracks
     - not routed
     - not read
     - Clock tree without the slice root delay
   * - top 36
     - as 34, setup to 8 ps in the route stage
     - ECO
     - +12.5 (ECO)
     - 0
     - +8.8 (ECO)
     - none over tracks
     - not read
     - not read
     - Clock tree without the slice root delay
   * - top 37
     - as 34, delay cells in hold repair
     - final database and GDS, flat timing and clock report
     - +17.7 (flat)
     - 0
     - +28.2 (SS), +8.9 (FF), flat
     - none over tracks
     - not read
     - 7,622
     - Clock tree without the slice root delay
   * - top 38
     - as 36, delay cells in hold repair
     - final database and GDS, flat timing and clock report
     - +13.3 (flat)
     - 0
     - +26.7 (SS), +8.4 (FF), flat
     - none over tracks
     - not read
     - 7,617
     - Clock tree without the slice root delay
   * - top 39
     - as 37, HB4xp67 on the south slices' rel_data
     - final database and GDS, flat timing and clock report
     - +12.3 (flat)
     - 0
     - +28.2 (SS), +8.9 (FF), flat
     - none over tracks
     - not read
     - 7,624
     - Clock tree without the slice root delay
   * - top 40
     - as 39, ECO setup margin 20 ps
     - final database and GDS, flat timing and clock report
     - +22.3 (flat)
     - 0
     - +28.5 (SS), +8.9 (FF), flat
     - none over tracks
     - not read
     - 7,625
     - Clock tree without the slice root delay
   * - slice 20
     - slice, first release run of release 1.1 (commit 8813e90)
     - signed off
     - +62.2 (sign-off)
     - 0
     - +6.0 (FF, sign-off)
     - none over tracks
     - none
     - 5,200
     - Clock tree without the slice root delay
   * - top 41
     - top, first release run of release 1.1 (commit 8813e90), 88 pins moved
     - signed off, not released
     - +39.0 (sign-off), +22.3 (flat)
     - 0
     - +6.8 (FF, sign-off), +28.5 (SS) and +8.9 (FF) flat
     - none over tracks
     - none
     - 7,625
     - Clock tree without the slice root delay
   * - top 42
     - top, slice 20, north and south pins as in release 1.0
     - final database and GDS, flat timing and clock report
     - +41.7 (flat)
     - 0
     - +26.7 (SS), +8.3 (FF), flat
     - none over tracks
     - not read
     - 7,610
     - Clock tree without the slice root delay
   * - slice 21
     - slice, release run of release 1.1 (commit 1f8c49b)
     - signed off
     - +62.2 (sign-off)
     - 0
     - +6.0 (FF, sign-off)
     - none over tracks
     - none
     - 5,200
     - Clock tree without the slice root delay
   * - top 43
     - top, release run of release 1.1 (commit 1f8c49b)
     - signed off
     - +63.5 (sign-off), +41.7 (flat)
     - 0
     - +7.2 (FF, sign-off), +26.7 (SS) and +8.3 (FF) flat
     - none over tracks
     - none
     - 7,610
     - Clock tree without the slice root delay
   * - slice 22
     - slice, 30 spare groups, three in each bank pin channel
     - final database
     - +24.4 (flow)
     - 0
     - +9.2 (FF, flow)
     - none over tracks
     - none
     - 5,209 and 89 of spares
     - Spare cells, release 1.2
   * - slice 23
     - slice 22 with the port edge kept clear of groups
     - placement; the clock stage refused four cells on the clock pin
     - not read
     - not read
     - not read
     - not routed
     - not routed
     - not read
     - Spare cells, release 1.2
   * - slice 24
     - slice 22 with an SRAM clock lead of 12 ps
     - final database
     - +26.5 (flow)
     - 0
     - +9.2 (FF, flow)
     - none over tracks
     - none
     - 5,232 and 89 of spares
     - Spare cells, release 1.2
   * - slice 25
     - slice 22 without hold repair in the clock stage
     - final database
     - +17.2 (flow)
     - 0
     - +9.3 (FF, flow)
     - none over tracks
     - none
     - 5,210 and 89 of spares
     - Spare cells, release 1.2
   * - slice 26
     - slice, 24 spare groups, one in each SRAM pin channel
     - final database and GDS, sign-off without the record check
     - +47.3 (sign-off)
     - 0
     - +9.1 (FF, sign-off)
     - none over tracks
     - none
     - 5,247 and 71 of spares
     - Spare cells, release 1.2
   * - top 44
     - top, 36 spare groups, slice 22, release 1.1's flow
     - global route; stopped at -198.4 ps after three rounds
     - -198.4 (global route)
     - -17.8
     - +8.1 (FF)
     - none after the rounds
     - not routed
     - not read
     - Spare cells, release 1.2
   * - top 45
     - top 44 without spare groups in the top
     - global route; the incremental route stopped on congestion
     - -39.7 (global route)
     - not read
     - -6.8 (FF)
     - 11,288
     - not routed
     - not read
     - Spare cells, release 1.2
   * - top 46, 47
     - top 44 with a 24 um and a 30 um grid over the whole spine
     - global route; -186.5 ps, and congestion as in top 45
     - -186.5, not read
     - not read
     - not read
     - 47 stopped on congestion
     - not routed
     - not read
     - Spare cells, release 1.2
   * - top 48
     - top 44 with the first hold repair at global route to 0 ps
     - final database, flat timing and clock report
     - +21.1 (flat)
     - 0
     - +28.0 (SS), +8.8 (FF), flat
     - none over tracks
     - none
     - not read
     - Spare cells, release 1.2
   * - top 49 to 51, 53
     - top 44 with the clock stage's hidden hold pass held, rounds taken back,
       the tap buffer moved, hold at global route to -12 ps
     - detailed route, 58 to 61 markers left; extraction refused the layout
     - -47.8 to -27.4 (global route)
     - not read
     - not read
     - none over tracks
     - 58 to 61
     - not read
     - Spare cells, release 1.2
   * - top 52
     - top 51 with a new global route after a round taken back
     - final database, flat timing
     - +12.8 (flat)
     - 0
     - +22.0 (SS), -2.2 (FF) flat; 3 boundary rows missed at FF
     - none over tracks
     - none
     - not read
     - Spare cells, release 1.2
   * - top 54
     - slice 26, three groups in each strip beside the table column, hold at
       global route to -12 ps
     - final database, flat timing
     - +40.8 (flat)
     - 0
     - +23.1 (SS), +3.9 (FF) flat; 3 boundary rows missed at FF
     - none over tracks
     - none
     - 7,539 and 95 of spares
     - Spare cells, release 1.2
   * - top 55
     - top 54 with hold at global route to 8 ps
     - final database, flat timing and clock report
     - +40.8 (flat)
     - 0
     - +26.5 (SS), +7.2 (FF) flat
     - none over tracks
     - none
     - 7,570 and 95 of spares
     - Spare cells, release 1.2
   * - top 56 to 58
     - top 55 with channel gate leaves on the channel branch; tap buffer at
       8 um; roots up to 70 um
     - final database, flat timing and clock report
     - +16.6, +29.5, +18.8 (flat)
     - 0
     - +8.8, +8.2, +8.9 (FF, flat)
     - none over tracks
     - none
     - not read
     - Spare cells, release 1.2
   * - top 59
     - top 58 with groups 6 um clear of the leg buffer rows
     - final database, flat timing
     - +22.3 (flat)
     - 0
     - +28.5 (SS), +7.3 (FF) flat; 1 boundary row missed at FF
     - none over tracks
     - none
     - not read
     - Spare cells, release 1.2
   * - top 60
     - top 59 with the tap buffer 16 um out
     - final database, flat timing and clock report
     - +33.7 (flat)
     - 0
     - +18.1 (SS), +6.5 (FF) flat
     - none over tracks
     - none
     - 7,767 and 95 of spares
     - Spare cells, release 1.2
   * - slice 27
     - slice, release run of release 1.2 (commit 5f4c7c7)
     - signed off
     - +47.3 (sign-off)
     - 0
     - +9.1 (FF, sign-off)
     - none over tracks
     - none
     - 5,247 and 71 of spares
     - Spare cells, release 1.2
   * - top 61
     - top, release run of release 1.2 (commit 5f4c7c7)
     - signed off
     - +40.9 (sign-off), +33.7 (flat)
     - 0
     - +6.1 (FF, sign-off), +18.1 (SS) and +6.5 (FF) flat
     - none over tracks
     - none
     - 7,767 and 95 of spares
     - Spare cells, release 1.2
   * - eco 1
     - top, counter freeze on release 1.2's top, every event gated at D, router on the whole database
     - final database
     - +20.0
     - 0
     - +18.2 (SS), +6.5 (FF)
     - none over tracks
     - none
     - unchanged
     - Counter freeze ECO, release 1.3
   * - eco 2
     - eco 1 with STRAY_COUNT's reset AND gated instead
     - final database
     - +33.7
     - 0
     - +18.1 (SS), +6.5 (FF)
     - none over tracks
     - none
     - unchanged
     - Counter freeze ECO, release 1.3
   * - eco 3
     - eco 1 with STRAY_COUNT's event gated by INVx4 and NOR2
     - final database
     - +27.5
     - 0
     - +18.2 (SS), +6.5 (FF)
     - none over tracks
     - none
     - unchanged
     - Counter freeze ECO, release 1.3
   * - eco 4
     - eco 3, changed nets routed in a copy with every other net held
     - final database
     - +8.8
     - 0
     - +18.1 (SS), +6.5 (FF)
     - none over tracks
     - none
     - unchanged
     - Counter freeze ECO, release 1.3
   * - eco 5
     - eco 2, routed in the held copy
     - final database
     - +33.7
     - 0
     - +18.1 (SS), +6.5 (FF)
     - none over tracks
     - none
     - unchanged
     - Counter freeze ECO, release 1.3
   * - eco 6
     - eco 5 with the freeze register on a scan chain
     - sign-off and checks, by parts
     - +33.7 (flat)
     - 0
     - +18.1 (SS), +6.5 (FF) flat
     - none over tracks
     - none
     - unchanged
     - Counter freeze ECO, release 1.3
   * - slice 28
     - slice, release 1.2 rebuilt in the release run of release 1.3 (commit 79358cb)
     - signed off
     - +47.3 (sign-off)
     - 0
     - +9.1 (FF, sign-off)
     - none over tracks
     - none
     - 5,247 and 71 of spares
     - Counter freeze ECO, release 1.3
   * - top 62
     - top, release 1.2 rebuilt in the same run
     - signed off
     - +40.9 (sign-off), +33.7 (flat)
     - 0
     - +6.1 (FF, sign-off), +18.1 (SS) and +6.5 (FF) flat
     - none over tracks
     - none
     - 7,767 and 95 of spares
     - Counter freeze ECO, release 1.3
   * - eco 7
     - counter freeze ECO on top run 62, release run of release 1.3
     - signed off
     - +40.9 (sign-off), +33.7 (flat)
     - 0
     - +6.1 (FF, sign-off), +18.1 (SS) and +6.5 (FF) flat
     - none over tracks
     - none
     - unchanged, 17 spare cells used
     - Counter freeze ECO, release 1.3
   * - top 63
     - top, release 1.3's flow on the 1.4 RTL
     - detailed route, stopped
     - -24.2 (global route, after repair)
     - not read
     - +8.0 (FF, global route)
     - none over tracks
     - 344 at iteration 12
     - not read
     - Area and hold recovery of the top, release 1.4
   * - top 66
     - scan chains in tree order, noise cures off, minimum budget views, clock
       parasitics from a quick route, spacing rules
     - final database, flat timing and clock report
     - +28.4 (flat)
     - 0
     - +27.7 (SS), +9.2 (FF) flat
     - none over tracks
     - none
     - not read
     - Area and hold recovery of the top, release 1.4
   * - top 68
     - top 67 with long nets on M4 to M7 from placement
     - final database, flat timing
     - +26.8 (flat), -24.6 before the ECO
     - 0
     - +30.9 (SS), +6.5 (FF) flat
     - none over tracks
     - none
     - not read
     - Area and hold recovery of the top, release 1.4
   * - top 73
     - H-tree wires kept from the quick route, root 13 um north, min and max
       budget views, design repair in the ECO
     - final database, flat timing and clock report
     - +27.4 (flat)
     - 0
     - +30.9 (SS), +9.2 (FF) flat
     - none over tracks
     - none
     - 6,898 and 95 of spares
     - Area and hold recovery of the top, release 1.4
   * - slice 29
     - slice, release 1.2 rebuilt in the release run of release 1.4 (commit
       9b34d01), equal to slice run 28
     - signed off
     - +47.3 (sign-off)
     - 0
     - +9.1 (FF, sign-off)
     - none over tracks
     - none
     - 5,247 and 71 of spares
     - Area and hold recovery of the top, release 1.4
   * - top 74
     - top, release run of release 1.4, as top run 73
     - signed off
     - +40.6 (sign-off), +27.4 (flat)
     - 0
     - +11.9 (FF, sign-off), +30.9 (SS) and +9.2 (FF) flat
     - none over tracks
     - none
     - 6,898 and 95 of spares
     - Area and hold recovery of the top, release 1.4
   * - slice 30 to 35
     - slice, trials of the clock stage at 909 ps
     - final database
     - -5.9 to +35.5 (flow)
     - not read
     - not read
     - none over tracks
     - not read
     - not read
     - The 1.1 GHz grade, release 1.5
   * - slice 36
     - slice, root buffer at the pin, SRAM root buffers sized first
     - sign-off but sdc and record
     - +36.7 (sign-off)
     - 0
     - +8.2 (sign-off)
     - none over tracks
     - none
     - 5,437
     - The 1.1 GHz grade, release 1.5
   * - top 75
     - top, 909 ps constraints
     - clock stage, stopped on chain 17
     - not read
     - not read
     - not read
     - not routed
     - not routed
     - not read
     - The 1.1 GHz grade, release 1.5
   * - top 76
     - chain walker follows clock inverters
     - final database, flat timing
     - +6.2 (flat)
     - 0
     - not read
     - none over tracks
     - none
     - not read
     - The 1.1 GHz grade, release 1.5
   * - top 78
     - slice SRAM root buffers sized, BUFx12f fifth leg
     - final database, flat timing and clock report
     - +21.5 (flat)
     - 0
     - not read
     - none over tracks
     - none
     - not read
     - The 1.1 GHz grade, release 1.5
   * - top 79 to 81
     - H-tree spacing, blockages and BUFx24 feed and root
     - final database, crosstalk bound
     - +9.9 to +25.9 (flat)
     - 0
     - not read
     - none over tracks
     - none
     - not read
     - The 1.1 GHz grade, release 1.5
   * - top 82
     - as 81, scan enable tree held (commit 92753c5)
     - sign-off slack, sdc and electrical
     - +16.0 (flat)
     - 0
     - +28.1 (SS), +8.4 (FF) flat
     - none over tracks
     - none
     - not read
     - The 1.1 GHz grade, release 1.5
   * - top 83
     - BUFx10 on the fifth leg
     - final database, tap estimate failed
     - not read
     - not read
     - not read
     - none over tracks
     - none
     - not read
     - The 1.1 GHz grade, release 1.5
   * - top 84
     - new bind rules, release 1.4's floorplan sizing
     - floorplan, stopped
     - not read
     - not read
     - not read
     - not routed
     - not routed
     - not read
     - Bind and invalidation repairs, release 1.5
   * - top 85
     - new bind rules, released outline
     - final database, flat timing
     - +12.4 (flat)
     - 0
     - +28.1 (SS), +8.4 (FF) flat
     - none over tracks
     - none
     - not read
     - Bind and invalidation repairs, release 1.5
   * - top 86, 87
     - scan enable tree before and after its repair
     - sign-off electrical, slack and clocks
     - +16.0 and +20.2 (flat)
     - 0
     - +28.1 (SS), +8.4 (FF) flat
     - none over tracks
     - none
     - not read
     - Bind and invalidation repairs, release 1.5
   * - top 88
     - all changes together
     - sign-off electrical, slack, clocks and sdc
     - +32.7 (flat)
     - 0
     - +26.5 (SS), +8.4 (FF) flat
     - none over tracks
     - none
     - not read
     - Bind and invalidation repairs, release 1.5
   * - slice 38, top 89
     - release run 1, commit 9bb0370
     - sign-off failed on the slices' parameter override
     - +36.7 and +40.2 (sign-off)
     - 0
     - +8.2 and +0.3 (sign-off)
     - none over tracks
     - none
     - 5,437 and 7,025
     - Bind and invalidation repairs, release 1.5
   * - slice 39, top 90
     - release run 2, commit 1bd3f6f, release 1.5
     - signed off
     - +36.7 and +40.2 (sign-off), +32.7 (flat)
     - 0
     - +8.2 and +0.3 (FF, sign-off), +26.5 (SS) and +8.4 (FF) flat
     - none over tracks
     - none
     - 5,437 and 7,025
     - Bind and invalidation repairs, release 1.5
   * - slice 40, top 91
     - release run, commit 7c8a3ca, release 1.6
     - signed off
     - +36.7 and +40.2 (sign-off), +32.7 (flat)
     - 0
     - +8.2 and +0.3 (FF, sign-off), +26.5 (SS) and +8.4 (FF) flat
     - none over tracks
     - none
     - 5,437 and 7,025
     - Streams per slice, release 1.6
