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
