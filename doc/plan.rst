Sardonyx-ROB plan
=================

Sardonyx-ROB is the ordering buffer of the DMA read engine. Read requests wait
in it, grouped by stream, until their address translation is known, and
translated reads leave it in each stream's order at one 64-byte read per core
clock cycle. We build it in ASAP7 at 1.1 GHz (SS, 0.63 V, 100 C) as two levels.
The slice ``rob_slice`` is hardened once and instantiated four times. The
top, ``rob_top``, contains the four slices, the translation table and the logic
of the spine between them.

What is seen at the ports and registers is given in the Sardonyx-ROB interface
specification. This plan gives the structure, the floorplan and the clocking,
and derives the main sizes and margins.

Levels and sizes
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Placed as
     - Cells of its own, synthesis
     - Cells of its own, placed and routed
     - Spare cells
     - SRAM macros
   * - ``rob_slice``
     - ``u_slice0``, ``u_slice1``, ``u_slice2``, ``u_slice3``
     - 31,874
     - 36,205
     - 552
     - entry banks, 4 x ``fakeram_256x128``, and link store,
       4 x ``fakeram7_256x32``
   * - ``rob_top``
     - top level
     - 36,317
     - 44,510
     - 736
     - translation table, 4 x ``fakeregfile_128x64``
   * - whole design
     -
     - 163,813
     - 189,330
     - 2,944
     - 36

The counts come from the release run of release 1.4 (slice back end run 29,
top back end run 74); the slice is release 1.2's. The placed ones are the standard cells of the final
layouts without taps, fill, decaps and spare cells, which have a column of
their own. The whole design holds about twice the 102,000 cells that were
first estimated for it, spares aside, and each level holds more than the
22,000 and 14,000 cells that this plan first gave it. No unit was cut or padded
to meet those figures. The causes, by unit, are given under First synthesis
below. Placement and routing add 4,300 cells to each slice, of which 1,000 are
hold buffers and delay cells by the record of the hold repairs and the rest the
clock tree and repair buffers, and 8,200 to the top, of which 2,600 are hold
buffers and delay cells (956 of them the boundary hold cells), and the rest
mostly the buffers of timing-driven placement and setup repair on the spine's
long wires. Release 1.3's top had 16,200 added cells, 6,000 of them hold cells;
the section Hold and repair cells of the top gives the causes.

``STREAMS`` sets the number of streams per slice. It was planned
at 64, may lie anywhere from 48 to 96, and was chosen once from the first
synthesis so that a slice comes closest to its planned size. Throughput is the
same for any value. Slice ``s % 4`` owns stream ``s`` as its local stream ``s / 4``,
which spreads consecutive stream numbers over all four slices. Stream numbers
are 9 bits wide at the request port and 7 bits wide at the slice ports.
``STREAMS`` is a constant of the package ``rob_slice_size`` in ``rob_slice.sv``,
and both ``rob_slice`` and ``rob_top`` take it from there. It is not a module
parameter, because a hardened slice is instantiated without a parameter
override. A new count is set in the package, and both levels are then built
again. The bench's run with 96 streams per slice (``make bench-streams96``,
part of the landing checks) builds a copy of the RTL with the package at 96.

A slice has 1,024 entries, 256 per bank.

First synthesis
~~~~~~~~~~~~~~~

The first synthesis of the full RTL at STREAMS = 64 gave 35,300 slice cells,
and 30,300 at 48. Both are far above the 22,000 planned, so we set STREAMS to
48, the allowed value nearest the plan. Most of the excess is flip-flops and
their inverters. Every ASAP7 flip-flop with a scan twin has only an inverted
output, so synthesis adds an inverter to most registers. The top is well above
its 14,000 estimate with every unit in. Its waiter counts alone take 256 x 7
flip-flops, and the merge FIFOs 3,072. The counts below come from the
synthesis of the flow, after the register policy that keeps every register
for equivalence (run 5 of the trial netlist).

.. list-table::
   :header-rows: 1

   * - Slice unit
     - Cells
     - Area (um2)
     - Flip-flops
   * - ``rob_stream_table``
     - 16,596
     - 2,303
     - 3,080
   * - ``rob_free_map``
     - 7,266
     - 980
     - 1,201
   * - ``rob_release``
     - 1,975
     - 280
     - 455
   * - ``rob_link_store``
     - 1,705
     - 220
     - 254
   * - ``rob_entry_store``
     - 1,671
     - 236
     - 303
   * - ``rob_slice_ingress``
     - 1,572
     - 235
     - 361
   * - ``rob_stream_select``
     - 598
     - 65
     - 48
   * - ``rob_slice_regs``
     - 454
     - 69
     - 109
   * - slice total
     - 31,847
     - 4,388
     - 5,811

.. list-table::
   :header-rows: 1

   * - Top unit
     - Cells
   * - ``rob_waiters``
     - 10,964
   * - ``rob_tag_table`` with 4 macros
     - 9,020
   * - ``rob_merge``
     - 6,715
   * - ``rob_rerequest``
     - 2,790
   * - ``rob_invalidate``
     - 1,973
   * - ``rob_ingress``
     - 1,541
   * - ``rob_regs``
     - 1,253
   * - ``rob_completion``
     - 839
   * - ``rob_issue``
     - 522
   * - ``rob_csr_port``
     - 467
   * - top total, slices aside
     - 36,256

The top's units other than the waiters and the merge come from the RTL
author's trial synthesis, so the unit rows add up to slightly more than the
flow's total.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Pin
     - Logic on it
   * - ``core_clk``
     - 909 ps (1.1 GHz)
     - north edge, at the spine
     - all logic outside the control port
   * - ``cfg_clk``
     - 5.0 ns
     - north edge, at the spine
     - the control port, unrelated to ``core_clk``

The design has a functional mode, ``func``, with the clocks above, and a scan
mode, ``shift``. In ``shift`` a 100 MHz test clock arrives on both clock pins
and keeps their names, ``scan_en`` is high and neither reset is asserted. The
slice's clock port is named ``core_clk``, and so is the core clock in the
constraints of both levels.

Both resets, ``core_rst_n`` and ``cfg_rst_n``, are low-active. A
``rob_reset_sync`` in the top clears with the pin and times the release of
each, and every other flip-flop is reset synchronously from its output because
no ASAP7 scan flip-flop has a reset pin. The synchronized core reset reaches
every slice on its ``core_rst_n`` port from a synchronizer of its own in the top, which
releases in the same cycle as the top's. Every slice register takes it as its
synchronous reset, so the path runs from that synchronizer's last stage to
some 5,000 flip-flops in each slice. The top holds its ready and open outputs
low for two cycles after the release. The edge at which each reset takes
effect, what a reset of one domain alone does, and the order of the two resets
at power-up are given in the Sardonyx-ROB interface specification, section
Resets.

Every flip-flop is on one of 20 scan chains: four in each slice, three in the
top on ``core_clk`` and one in the top on ``cfg_clk``. Top scan bits ``4k`` to
``4k+3`` serve ``u_slice<k>``, bits 16 to 18 the top's core chains and bit 19
its ``cfg_clk`` chain. No chain crosses between the two clocks, and none has
the first flip-flop of a synchronizer as its last cell. The chains are
connected after placement, so the RTL drives a level's own scan outputs with 0.
From release 1.4 the top's three core chains are connected again once its clock
tree is built (see Hold and repair cells of the top).

Clock gating uses the ASAP7 integrated clock gate inside ``rob_clock_gate``,
whose test enable is tied to ``scan_en``. We gate registers that are written
seldom and then hold, for example the stream attributes, the control registers
and pipeline stages while idle. A single bit that changes clock goes through
``rob_sync``, a two-flip-flop synchronizer.

The 1.1 GHz grade
~~~~~~~~~~~~~~~~~

Releases 1.0 to 1.4 ran ``core_clk`` at 1.0 ns. From release 1.5 it runs at 909 ps,
the host interface's next speed bin. Function, the top's ports and both outlines stay as
they were. The sustained workload must then issue 70.4 GB/s, one 64-byte read per cycle.
What the constraints give in picoseconds stays in picoseconds, because the neighbours
launch and capture on their own clocks:

- the port delays of the top (requests 450 ps in and out, completions and
  invalidations 550 ps in, re-requests and done 550 ps out, issue 500 ps out),
- 30 ps of setup and 8 ps of hold uncertainty,
- the control port at 200 MHz with 2.0 ns in and out, and scan shift at 100 MHz.

The bounds that stand for one core cycle follow the period: the control port's
crossing bound in both directions and the raw resets' bound to their synchronizers
are 909 ps.

Before any change, release 1.4's routed layouts were timed flat at 909 ps (release
record of 1.5 in runs/). In functional mode at SS 1,277 endpoints missed setup, by
63.6 ps at worst, and every slice boundary row was met in both modes at SS and FF.
Hold does not depend on the period and was unchanged (+30.9 ps SS, +9.2 ps FF). By
cause:

.. list-table::
   :header-rows: 1

   * - Group
     - Endpoints
     - Worst
     - Fix
   * - top outputs ``rrq_data`` and ``iss_data``, 4 cells from register to pin
     - 162
     - -63.6 ps
     - drive: the path takes 376 ps, of which the ``SDFHx2`` register takes
       110 ps and an ``INVx3`` and two ``BUFx2`` take 69 to 93 ps each into 12 to
       24 fF. Buffers of four times the drive take about a third of that
   * - top, logic of 15 to 23 cells (``u_waiters``, ``u_ingress``, ``u_regs``,
       ``u_rerequest``, ``u_merge``, ``u_invalidate``, ``u_completion``, ``u_issue``)
     - 780
     - -56.7 ps
     - Vt and sizing. 26 of them, on the clock gate enables of ``u_ingress`` and
       ``u_invalidate``, also have their capture clock 31 to 43 ps early. A clock
       gate stands one or two buffers above its registers in the tree, so its
       enable is due that much earlier, and only the enable logic can give it
   * - top, into the table macros
     - 12
     - -26.5 ps
     - Vt and sizing
   * - top inputs ``inv_data`` and ``cpl_data`` to their port registers
     - 11
     - -24.5 ps
     - drive and placement of the port registers
   * - slice, logic of 20 to 27 cells (``u_link_store``, ``u_free_map``,
       ``u_release``)
     - 156
     - -50.2 ps
     - Vt and sizing
   * - slice, into and out of the SRAMs (``u_link_store``, ``u_stream_table``)
     - 156
     - -36.4 ps
     - Vt and sizing

The SLVT share was 7.59% in the slice and 1.12% in the top, against 28%. At 1.0 ns
sign-off setup was +47.3 ps in the slice and +40.6 ps in the top with the slice views, and
+27.4 ps flat, where the top's own paths were the worst. Each of these paths loses 91 ps
at 909 ps. No path in the table needs more than its cells' speed: the longest has 27 cells
and 2% of its delay in wires. The pipeline, the floorplan and the macro placement therefore stay as in
release 1.4, and both levels are laid out again at 909 ps with the same flow.

Two pieces of logic that serve no function in silicon go at the same time:

- ``done_entry[9:0]``, the entry index of each retire or rewind notice, which every
  slice received only for an assertion. Notices arrive in release order, so the
  slice takes the entry from its own release record. The assertion keeps its check
  that a notice has a record to match.
- Bits 63 to 50 of the translation word that the table returns to the issue stage,
  which the issue stage never read. Their 14 read multiplexers drove nothing.

Function
--------

At most one request is accepted per cycle. The top sends it on to the slice
that owns its stream, as long as it has an entry credit for that slice. Inside
the slice each stream is a linked list of entries in the entry banks. A
translation completion is written into the top's table and its tag is sent to
all four slices, which then mark the waiting stream heads on that tag. Every
cycle each slice grants one stream that is ready and passes one entry up to the
top. There the four release streams are merged, the physical page is looked up
in the table, and one translated read leaves per cycle.

Slice units
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Job
   * - ``rob_slice_ingress``
     - Registers the slice inputs and looks each new tag up in the slice's own
       256-bit copy of the tag-valid vector, bypassing a broadcast that arrives
       in the same cycle
   * - ``rob_free_map``
     - Keeps one free bit per entry (1,024) and hands out one entry and takes
       back one each cycle. It finds every bank's next free entry one cycle
       ahead and masks out the entry it has just handed out
   * - ``rob_entry_store``
     - Wraps the four 256x128 banks and contains the 4:1 read mux and the
       register that drives the release data at the port edge
   * - ``rob_link_store``
     - Wraps the four 256x32 macros, which hold for each entry the index and
       tag of the next entry in its stream and the entry's state
   * - ``rob_stream_table``
     - Holds in flip-flops, for every stream, the head and tail, the two oldest
       unreleased entries with their tags and translated flags, and the stream
       attributes. It also contains the 128 tag comparators
   * - ``rob_stream_select``
     - Grants one ready stream per cycle in round-robin order and updates its
       mask within the same cycle
   * - ``rob_release``
     - Sequences releases, retires and rewinds, frees entries in list order and
       returns entry credits to the top
   * - ``rob_slice_regs``
     - Holds the stream attributes, written and read over the register bus from
       the top

An entry is neither unlinked nor freed before the top says it has issued. Every
stream therefore keeps two pointers, one to its oldest entry not yet issued and
one to the next entry it may release. The second moves ahead of the first, which
lets a stream release in back-to-back cycles, and the window of the two oldest
unreleased entries moves with it.

Even with a backlog on a single stream, a slice must take one new entry and
release one entry every cycle. The macros have one port each, so we schedule at
most one read and one write per bank and cycle. The free map picks a bank that
the release is not reading where it can, and a short write buffer with a bypass
takes the few writes that still collide. Refilling the window needs the next
link. Its read is launched from the grant in the same cycle as the choice, and
the data out of the link macro is used as the following read address without a
register in between, so each cycle follows one link. Link reads take priority
over the writes of new entries.

A stream's head can be chosen once its tag is translated, provided the stream is
enabled. An ordered stream releases strictly in arrival order. A relaxed stream
may release whichever of its two oldest unreleased entries is translated. When
an entry enters the window it looks up its translated flag both in the slice's
tag-valid copy and in the current cycle's broadcast. The grant, the window shift
and the new ready flag all settle within the one-cycle choice loop, so one entry
can never win two grants.

Entries are freed in list order. When a relaxed stream issues its second entry
before its first, the second keeps an issued mark and stays allocated. It is
skipped if the stream is replayed, and it is freed once the entries ahead of it
have issued.

Top units
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Job
   * - ``rob_ingress``
     - Registers the request port, routes each request to its slice, counts
       entry credits for every slice, holds a bind request until its tag is
       free, writes the address side of the table for it and raises the
       waiter count
   * - ``rob_tag_table``
     - Wraps the four 128x64 macros (one read and one write port each) and keeps
       the state of every tag: valid, pending, purged, flagged and fault
   * - ``rob_completion``
     - Registers the completion port, writes the translation side of the table
       for a pending tag, sends the tag to the slices, discards the completion
       of a flagged tag and drops any other as a stray
   * - ``rob_merge``
     - Buffers each slice's releases in a FIFO as deep as its credit loop,
       merges the four in round-robin order and reads the physical page
   * - ``rob_issue``
     - Drives the issue port, counts its credits and raises ``iss_open``,
       checks epoch stamp, stale mark and tag, and sends retire and rewind
       notices back to the slices
   * - ``rob_invalidate``
     - Queues up to four invalidations, counts the epoch, walks the table in a
       circle, broadcasts purges and drives ``inv_done``
   * - ``rob_rerequest``
     - Keeps one pending bit per tag, builds the translation request of every
       new binding and every re-request, and drives the ``rrq`` port with its
       credits and ``rrq_open``
   * - ``rob_waiters``
     - Counts, in 7 bits per tag, the accepted requests that wait on the tag,
       and takes one off when such a read issues, whatever its status
   * - ``rob_csr_port``
     - Runs the control port on ``cfg_clk`` and carries each transfer across to
       ``core_clk`` by handshake
   * - ``rob_regs``
     - Holds the global control, status and counter registers on ``core_clk``
       and drives the register bus to the slices

The table is split into two halves of 128 tags. In each half one macro holds the
address side, the 44-bit virtual page and the 20-bit PASID. It is written when a
bind takes effect, as the bind request leaves the head of the input buffer, and
read by the walker and the re-request builder. The other macro holds the
translation side, the physical page with its permissions and status.
Completions write it and the merge reads it. The walker hands the address-side
read port to the re-request builder for at least one cycle in every four.

Each release FIFO holds ``MERGE_DEPTH`` = 8 releases. In the planned pipeline
the loop from a slice's choice to the returned ``rel_credit`` is about six
cycles, so one slice alone can release every cycle with two slots to spare.

The descriptor engine decides which page a tag stands for. It sets the bind
flag on the first request after it has given the tag a new page, and the flag
wipes the tag's state in the top and in the slices' copies before that request
is appended. The bind request waits at the head of the input buffer while
earlier requests still wait on the tag, so that no older request is issued
with the new page. It also waits while the tag's translation is outstanding,
so that a tag has at most one translation at the host and no completion of the
old binding can be taken for the new one, and in a cycle in which the walker
purges a tag, because the purge owns the tag-clear broadcast to the slices.
Once the bind has taken effect, the top asks for the new translation itself,
on the re-request port. The waiter count saturates at 127, one short of the
128 reads of 64 bytes in two 4 KB pages, and a request that would exceed it is
also held at the port. The holds, and the rules that the descriptor engine and
the host must keep, stand in the Sardonyx-ROB interface specification, section
Normal operation.

Latency
-------

When a request's tag is translated already and its stream is empty, the read
appears on ``iss_valid`` no more than 16 cycles after the request was accepted.
This assumes free issue credits, an empty merge and no earlier request held
at the request port (the Sardonyx-ROB interface specification, section
Latency). Under load the round-robin choice alone can take longer than that
among 64 streams, so we measure the bound in a dedicated run. The planned path below takes 10 cycles and leaves 6
for stages that timing closure may add.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Level
     - Work done
   * - 1
     - top, west side of the spine
     - request captured at the port
   * - 2
     - top
     - slice chosen, table written for a bind, credit taken, request
       registered for the slice
   * - 3
     - slice
     - request captured at the slice port
   * - 4
     - slice
     - tag looked up, entry allocated, bank and link written, stream updated
   * - 5
     - slice
     - ready flags registered, stream granted, mask updated
   * - 6
     - slice
     - entry read from its bank
   * - 7
     - slice
     - bank output selected and registered at the port
   * - 8
     - top
     - release written to its FIFO and merged
   * - 9
     - top
     - physical page read from the table
   * - 10
     - top, east side of the spine
     - epoch and tag checked, read registered at the issue port

Invalidation, purge and rewind
------------------------------

Every accepted invalidation waits in a four-deep queue and adds one to the
16-bit epoch. A single walker serves the whole queue. It steps around the table
two tags per cycle, reading both address-side macros, and checks every tag that
is valid or pending against all queued invalidations. A newly accepted
invalidation starts at the walker's current tag and is complete once the walker
has gone all the way round to that tag again, however many others are queued.

- A valid tag that matches is purged, in the top and in every slice, at one tag
  per cycle. When both tags of a step match, the walker stops for one cycle.
  If requests still wait on the tag, its re-request bit is set at once.
  If none do, the tag only records the purge, and the bit is set by the
  next request without bind that arrives for it. A bind clears the record
  and asks for its own translation.
- A pending tag that matches is flagged, because its translation may already
  be on the way and would otherwise be used after ``inv_done``. The next
  completion for a flagged tag is thrown away and the tag is asked for again.
- Re-requests leave at up to one per cycle, whenever an ``rrq`` credit is
  free. The walk never waits for them.

A release takes the current epoch as its stamp when it is written into its
merge FIFO. A purge also sets a stale mark on every release with that tag in the
FIFOs and the issue stages. At the issue check a release is rewound if its
stamp is behind the epoch, if it carries the stale mark, or if its tag has lost
its valid state.

We use the flush form of rewind for both ordered and relaxed streams. The issue
stage sends the slice a rewind notice for the entry and from then on throws
away every later release from that slice. The slice sets the release pointer of
each stream back to the oldest entry not yet issued and then sends a flush
marker. Everything that reaches the top from that slice ahead of the marker is
dropped, and its credits are returned. No stream is reordered and no read
leaves twice. The replay of a relaxed stream skips the entries with an issued
mark, and since entries are freed only in list order, no link it follows leads
into a freed entry. The Sardonyx-ROB interface specification, section Slice
ports, gives the same rules as seen at the slice ports.

``inv_done`` is one cycle high per invalidation, and the pulses come in the
order the invalidations were accepted. An invalidation's pulse comes once the
walker has gone round from its starting tag and the last purge it caused has
arrived at the issue check. Two invalidations that finish at the same walker
position still give one pulse each. From the pulse on, no read that depends on
a translation covered by that invalidation can leave. Because issue works by
credits, such a read cannot be stuck at the pin either.

The walk time follows from the table:

- With no match the walk is 128 reads of two tags. The re-request builder's
  cycle in four stretches it to 128 x 4 / 3, about 171 cycles.
- With all 256 tags matching it takes 256 purge cycles plus about 15 cycles of
  pipeline, 271 cycles in all, inside the 300-cycle bound.

Control port crossing
---------------------

On the ``cfg_clk`` side the control port follows a four-phase handshake of
request and acknowledge. ``rob_sync`` carries the request into ``core_clk`` and
the acknowledge back. Address, write data and read data stay unchanged for as
long as the handshake is open, so they need no synchronizer. On the core side
the acknowledge and read-data registers ignore the core reset until the
request has been lowered, which lets a transfer that has been acknowledged end
with steady data. While the core is in reset, no new transfer is acknowledged.

Word addresses ``0x000`` to ``0x17F`` reach the stream attributes, which the top
passes to the slice that owns the stream over the register bus. All other
registers are global control, status and counters, held in ``rob_regs``. The
full map, with the reset values and the exact timing of each field, is in the
Sardonyx-ROB interface specification, section Control port.

.. list-table::
   :header-rows: 1

   * - Address
     - Register
     - Fields
   * - 0x180, 0x181
     - ID, CONFIG
     - read-only constants
   * - 0x182
     - CONTROL
     - bit 0 issue pause; bit 1 counter freeze, present in the layout from
       release 1.3 on (release 1.2's layout reads it as 0 and ignores writes)
   * - 0x183, 0x184
     - STATUS, EPOCH
     - read-only state of the walker, queue and epoch
   * - 0x185 to 0x18A
     - DROP_COUNT to STRAY_COUNT
     - six event counters, cleared by a write, held while the freeze is set
   * - 0x18B
     - SCRATCH
     - free for software

The counter freeze was added after release 1.2 was frozen, as a metal-only ECO
on spare cells (section Spare cells). While it is set, the event registers
in front of the counters take no event, so every counter holds and a write
still clears it.

Floorplan
---------

The die is close to square. Two columns of two slices flank a vertical spine,
which contains the top's logic and the table macros, and a horizontal channel
runs between the upper and lower slice rows. On the west side ``u_slice0``
(north) and ``u_slice2`` (south) are placed in R0, with the port edge to the
east. On the east side ``u_slice1`` and ``u_slice3`` are mirrored (MY). All
four port edges therefore face the spine.

.. list-table::
   :header-rows: 1

   * - Instance
     - Place
     - Orientation
     - Lower left corner (um)
   * - ``u_slice0``
     - north-west
     - R0
     - (0, 156.9)
   * - ``u_slice1``
     - north-east
     - MY
     - (171.5, 156.9)
   * - ``u_slice2``
     - south-west
     - R0
     - (0, 0)
   * - ``u_slice3``
     - south-east
     - MY
     - (171.5, 0)

The spine spans x = 136.5 to 171.5 um over the full height, and the channel
spans y = 146.9 to 156.9 um over the full width. The figures are rounded. The
top puts the slice origins on multiples of 0.192 um, so that the slice's M4 pins
and reserved M6 tracks fall on tracks of the top.

Sizes
~~~~~

We size the slice so that its cells and macros together fill 54% of it. The
height is then rounded up to a multiple of 8.64 um and the width to a multiple
of 1.728 um. These steps keep rows (0.27 um), M4 tracks (0.048 um) and the M6
reservation (0.192 um) in the same place in every copy, mirrored or not.

.. list-table::
   :header-rows: 1

   * - Item
     - Arithmetic
     - Result
   * - macro area
     - 4 x 16.72 x 84 + 4 x 8.36 x 42
     - 7,022.4 um2
   * - cell area (plan estimate, until the first synthesis)
     - 22,000 cells with scan flip-flops
     - 3,700 um2
   * - slice area
     - (7,022.4 + 3,700) / 0.54
     - 19,856 um2
   * - square side
     - square root of 19,856
     - 140.9 um
   * - slice height
     - 17 x 8.64, the first step above 140.9
     - 146.88 um
   * - slice width
     - 19,856 / 146.88 = 135.2, rounded up to 79 x 1.728
     - 136.51 um

With the cell area of the first synthesis, scan flip-flops included
(4,811.7 um2), the same steps give (7,022.4 + 4,811.7) / 0.54 = 21,915 um2 and
a slice of 150.34 x 146.88 um, 55% filled after placement (trial netlist,
run 5). The floorplan script computes the outline from the synthesized netlist.
The RTL is frozen at this netlist, so these are the slice outline figures of the
frozen design.

The spine must take the top's cells, the table macros and the hold cells on
the slice boundary. For the top's cells we use the slice's average cell area,
3,700 / 22,000 = 0.168 um2.

.. list-table::
   :header-rows: 1

   * - Item
     - Arithmetic
     - Result
   * - top cells
     - 14,000 x 0.168
     - 2,352 um2
   * - boundary hold cells
     - 960 bits x about 0.1 um2
     - about 100 um2
   * - table macros
     - 4 x 8.36 x 33.6
     - 1,123.6 um2
   * - spine width at 54%
     - (2,352 + 100 + 1,123.6) / 0.54 / 303.76
     - 21.8 um
   * - planned spine
     - 35 x 303.76
     - 10,632 um2, filled to 34%

The first synthesis of the top gave 5,484 um2 of cells, well above the
2,352 um2 above. Sized at 60% with the table macros, the spine of the trial
floorplan is 41.47 um wide, the die 342.14 x 302.40 um (aspect 1.13, inside
the 1:1 to 1.2:1 band) and the channel 8.64 um (trial netlist, run 5). The
routed top keeps this outline, so the die of the frozen design is
342.144 x 302.400 um, or 103,464 um2.

We give the spine 35 um rather than 22 um. Every slice port wire (960) and
every top port wire (712) ends there, the clock trunk runs along it, and the
design review (DR-16) showed the top likely to outgrow its 14,000-cell
estimate. At 54% a 35 um spine holds about 4,500 um2 of cells, or about 26,900
cells of the same average size.

The four table macros are placed halfway up the spine as two facing pairs, one
above and one below the channel. The address-side pair sits next to the walker
and the ingress, and the translation-side pair next to the merge and issue. A
pair is 8.36 + 8 + 8.36 = 24.7 um wide.

The channel is 10 um. It holds wires and repeaters, and placement puts port
registers of the spine's west and east ends there (34 in release 1.1). Over the
full die width it offers 10 / 0.064 = 156 M6 tracks and 10 / 0.048 = 208 M4
tracks, enough for the 162 request wires (``req_valid``, ``req_data``,
``req_ready``) from the west pins to the spine. The requirement allows 12 um,
which we keep in reserve for congestion found at the first global route.

.. list-table::
   :header-rows: 1

   * - Item
     - Arithmetic
     - Result
   * - die width
     - 2 x 136.51 + 35
     - 308.0 um
   * - die height
     - 2 x 146.88 + 10
     - 303.8 um
   * - aspect
     - 308.0 / 303.8
     - 1.01, inside 1:1 to 1.2:1
   * - widest spine at 1.2:1
     - 1.2 x 303.8 - 2 x 136.51
     - 91 um

We redo these sums with the cell areas of the first synthesis, and the
outline is frozen together with the RTL.

Reserved M6 tracks
~~~~~~~~~~~~~~~~~~

A slice routes on M1 to M6 and the top on M1 to M7, while M8 and M9 are kept
for power. Inside each slice, one M6 track in three, counted outside the
slice's strap pairs, is left empty for the top's wires and clock legs. M6 runs
horizontally at a 0.064 um pitch in the ASAP7 technology LEF. A slice strap
pair is a VDD and a VSS strap, each 0.288 um wide, six tracks apart, and a wide
strap keeps signal wires 0.072 um away. A pair therefore blocks 13 consecutive
tracks. We choose a strap pitch that is a whole number of 0.192 um steps (three
tracks), so each strap period has the same pattern, and we put the VDD strap
one track above a reserved track so that a pair covers only 4 reserved tracks.

.. list-table::
   :header-rows: 1

   * - Item
     - Arithmetic
     - Result
   * - M6 tracks per slice
     - (146.88 - 0.016) / 0.064, plus the first
     - 2,295
   * - every third track
     - 2,295 / 3
     - 765
   * - strap pitch
     - 28 x 0.192 um
     - 5.376 um, 84 tracks
   * - reserved tracks lost per strap period
     - 13 blocked tracks over 28 reserved positions
     - 4 of 28
   * - reserved tracks per slice
     - 765 x 24 / 28, counted track by track
     - 653
   * - east port wires per east slice
     - (97 + 99 + 99 + 131) / 2
     - 213, 33% of the reserved tracks

The wires of the east ports (completions, invalidations, re-requests and
issue) run straight over ``u_slice1`` and ``u_slice3`` to the spine on these
tracks. The request wires run in the channel, with the reserved tracks over
``u_slice0`` and ``u_slice2`` for any that do not fit.

Inside a slice
~~~~~~~~~~~~~~

We describe ``u_slice0`` in R0, with its port edge on the east. ASAP7 is a
FinFET process and its fins run one way, so a bit cell turned by 90 degrees
cannot be built. Every macro is placed in R0, MX, MY or R180 only, and the
floorplan check script rejects any other orientation.

- The four entry banks stand upright (84 um tall) in the north-east corner as
  two facing pairs side by side, the eastern pair against the port edge. In
  each pair the west bank is MY and the east bank R0, so their pin edges face
  across a shared pin channel of 10.8 um (8 to 12 um allowed). The pairs stand
  back to back and make a block of 88.5 x 84 um.
- The read-data pins sit at the south end of each bank's pin edge. The channels
  open south onto the port-edge band below the banks, where the 4:1 read mux,
  the release register, the port registers, the ingress and the free map sit.
  The slice pins use the port edge beside that band, about 60 um of it, on
  M4.
- The banks obstruct only M1 to M4, so escape routes may also leave the
  channels on M5 above the banks. Escape congestion is read at the first
  global route.
- The four link macros make one block of 27.5 x 84 um on the west edge,
  centred in height. Two MY macros on the west face two R0 macros on the east
  across one 10.8 um pin channel, beside the stream table.
- The stream table and the stream select fill the area between the link block
  and the bank block and below the banks. Rows of at least 25 um stay open above
  and below the link block.
- The clock pin is an M6 pin at the centre of the slice, on the reserved track
  nearest half height. The reservation on that track stops short of the pin so
  that the slice can reach it.

Every macro has its pins on a channel it shares with its partner, and none
relies on a slice edge. The 504 um of macro long sides no longer have to fit
along the slice's perimeter.

Clock tree
----------

The ``core_clk`` pin is on the north edge above the spine. From there an M7
wire runs down the spine to the root buffer in its centre, where the channel
crosses. Every tap shares this feed. Below the root, a script builds the H-tree
as follows.

- The trunk runs on M7 north and south in the spine to each slice row's half
  height, 73 to 96 um of routed wire to each leg buffer.
- At each trunk end two legs run on reserved M6 tracks, west and east, to the
  clock pins of the two slices in that row. Each leg is about 95 um long, of
  which about 75 um lie inside the slice.
- A fifth tap for the top's own logic leaves the root over a trunk and a leg
  of the same lengths (74 and 95 um), laid in the spine, and runs on into the
  top's tap buffer 16 um below the tap point. Its leg buffer is a BUFx10 where
  the slice legs have a BUFx12f, since its wire keeps a free track on each
  side and carries less load than a slice leg over its slice. It arrives with
  the four slice taps at SS and at FF.

The same script rebuilds the H-tree on a clean checkout. Macro clock pins are
reached early, so that part of the macros' 55 ps hold time is paid by the
clock rather than by hold cells in the data paths. The 55 ps is an estimate
(50 ps in the typical-only Liberty plus a 10% derate). The lead is set at SS
and shrinks at FF, and hold repair pays the rest. ``cfg_clk`` has a plain tree
of its own at the north end of the spine.

Trees below the taps
~~~~~~~~~~~~~~~~~~~~

Below its tap, each level has its own tree of four buffer stages and no delay
cells, so the top's registers and the slices' registers arrive together
without either tree waiting for the other. Release 1.0 instead held each
slice's tree back behind five BUFx4 cells at its clock pin (about 150 ps at SS)
to match the top's tree, which took about 260 ps below its tap.

In a slice the clock pin drives one root buffer. The tree builder places it at
the pin and builds three more levels below it (3, 31 and about 160 buffers),
with its skew bounded to 12 ps. The SRAMs hang on the root buffer's output.
Each pair of facing SRAM clock pins has a BUFx12f root buffer of its own
beside the tree's root and one buffer between the two pins, sized so that the
pair comes about 8 ps ahead of the registers' mean at SS.

The top's registers fill the spine, 41.5 um wide and 302.4 um tall, with the
table macros in a column in its middle third. Most gated registers, the merge
slots, stand in the southern third, up to 140 um from the tap point. A script
builds the tree from the placement:

- The fifth leg ends on one BUFx24 tap buffer, as a slice's leg ends on the
  slice's root buffer (a BUFx12), so that the five taps carry like loads. The
  tap buffer stands 16 um below the tap point, so that the leg runs on into
  it as a slice's leg runs on inside the slice, 27 um to its root buffer. At
  the tap point the top's tap came 6.3 ps ahead of the slices' at SS in
  release 1.1, for that wire (4.3 ps) and the heavier slice legs on the
  reserved M6 tracks (3.7 ps).
- Free registers are cut into leaves of 32 by halving along the longer side,
  each under a BUFx12f at their centre. Each clock gate becomes an ICGx5 and is
  cloned once for every further 16 of its registers, and each clone stands
  among its registers and drives them directly, in place of a leaf buffer.
  Every clone shares its gate's enable and test enable. No leaf or clone
  spans more than 40 um.
- Leaves are grouped by eight under BUFx24 branch buffers, and branches by
  eight under BUFx24 roots. Each root stands 45% of the way from the tap point
  towards its branches, 70 um out at most, so that the tap buffer's and the
  roots' nets share the distance to the far loads.
- Every leaf, clone, branch and root takes its loads from one side of the
  macro column only, and those above and below the column apart. A branch
  that reached across the column came 45 ps late at its far side.
- The port registers that placement puts in the channel, far west and east of
  the spine, have leaves of their own, a branch halfway out on each side and
  a root at the tap point. A clock gate's leaf in the channel hangs on that
  side's branch too.
- The table macros hang on BUFx12f branch buffers of their own, each sized so
  that its macros come about 15 ps ahead of the registers.
- Subtrees whose branches centre more than 70 um from the tap point use the
  SLVT flavour of their buffers and gates. Their nets are bound by wire,
  whose delay does not shrink at FF as a cell's does.

The tap buffer drives 11 roots. Their nets run 45 to 130 um in all, and the
branch, leaf and clone nets about 30 to 45 um on average. The arrivals below
are late arrivals with derates, taken from the final layout of release 1.1
(top run 43), along the path to the merge slot registers at the south end of
the spine. Each row gives the delay of its cell and of the wire ahead of it.
In release 1.2 the leg runs 16 um further, to the tap buffer below the tap
point, and the roots stand up to 70 um out.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells and wire
     - SS (ps)
     - FF (ps)
   * - pin to H-tree root output
     - BUFx16f feed, 150 um of M7, BUFx16f root
     - 105
     - 71
   * - trunk and leg buffer
     - 74 um of M7, BUFx12f
     - 49
     - 34
   * - leg and tap buffer
     - 95 um of M6 and M7, BUFx24 driving 11 roots over 174 um of net
     - 58
     - 38
   * - root, far south
     - BUFx24 (SLVT), up to 60 um out
     - 55 to 57
     - 43 to 45
   * - branch
     - BUFx24 (SLVT), eight leaves
     - 50 to 63
     - 39 to 53
   * - leaf or clone
     - BUFx12f or ICGx5, 16 to 32 registers
     - 28 to 32
     - 18 to 21
   * - top's far registers
     -
     - 350 to 361
     - 247 to 261

Flat timing of top run 61, the release run of release 1.2, gives the clock
with the mean of early and late arrival. The five tap inputs (each slice's
root buffer, and the top's tap buffer) stand at 163.9 to 168.4 ps and 166.1 ps
at SS, 4.5 ps apart, and at 116.4 to 120.4 ps and 119.0 ps at FF, 4.0 ps
apart. The north slices' taps come about 4 ps after the south ones, from the
trunk's two halves, and the top's tap lies at their mean. The slices'
registers have their means at 336.7 to 341.6 ps at SS. The insertion delay is
399.1 ps at SS and 285.4 ps at FF, and the skew 54.3 ps and 52.8 ps. The top's
far registers are the latest sinks, since their delay is mostly wire, which
does not shrink with the cells at FF. In release 1.1 the top's tap came
6.3 ps ahead of the slices' at SS, and the insertion delay and skew were
377.2 and 271.9 ps and 39.9 and 48.0 ps.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
   * - arrival spread among the five taps, SS and FF
     - 10 ps
   * - skew
     - 100 ps, and since release 1.1 not above release 1.0's 87.9 ps (SS) and
       53.0 ps (FF)
   * - insertion delay
     - 600 ps, and since release 1.1 400 ps at SS and below release 1.0's
       315.2 ps at FF

The port budgets are measured from the average clock arrival at the port
registers, which is how sign-off treats a block, so they do not include the
insertion delay. The insertion delay is held to its own 600 ps limit.

Hold across the H-tree legs
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Between a slice and the top, the launching and the capturing flip-flop hang on
different legs of the H-tree, and the last buffer they share is the H-tree's
root. At FF the slice's side has about 155 ps of clock below it, and the top's
side up to 200 ps (about 166 ps each in release 1.0). 5% OCV is applied to
both. The top's capturing registers also stand up to 47 ps after the slice's
mean at FF, and the table counts that too. It gives the worst case, a south
slice's output into the merge slots' port registers, with figures from top
run 43.

.. list-table::
   :header-rows: 1

   * - Item
     - Arithmetic
     - ps
   * - OCV on the unshared clock
     - 0.05 x (155 + 200)
     - 17.8
   * - tap arrival spread
     -
     - 10
   * - hold uncertainty
     -
     - 8
   * - top's capturing register after the slice's mean
     - 272 - 225
     - 47
   * - total to cover
     - 17.8 + 10 + 8 + 47
     - 82.8
   * - slice output after the slice's mean (clock-to-output and output logic)
     -
     - 40 to 51
   * - margin without added delay
     - 40 - 82.8 and 51 - 82.8
     - -42.8 to -31.8
   * - boundary hold cell, ``HB3xp67`` or ``HB4xp67``
     -
     - 26 to 39
   * - margin with it
     - 40 + 26 - 82.8 and 51 + 39 - 82.8
     - -16.8 to 7.2

Wire delay and the hold time of the capturing flip-flop are not in these
figures, and flat timing adds them. A slice port has a register on each side.
In release 1.0 the leaves that clock port registers were matched to 5 ps in
both trees. In release 1.1 the slice's tree is bounded to 12 ps, while the
top's port registers stand in the ordinary leaves of its tree, so the 5 ps no
longer holds on the top's side and flat timing judges every boundary row. For
each bit that crosses between a slice and the top we add 20 to 30 ps, one
``HB3xp67`` or ``HB4xp67`` cell per bit. In the LVT library at FF these give
about 22 to 34 ps under a light load, and flat hold timing picks the cell. We
put these cells in the spine, so the slice is the same wherever it is placed.
Hold repair adds delay cells where the boundary cell alone falls short, holding
every port to its minimum budget (see Slice port budgets). Releases 1.2 and 1.3
gave the south slices' ``rel_data`` ``HB4xp67`` cells instead, since the merge
slots' port registers that capture them come late at FF. In top run 43 the
worst boundary row at FF, ``u_slice2``'s ``rel_data``, met hold by 41.4 ps and
its outside minimum by 2.0 ps, ``u_slice2``'s ``reg_rdata`` its outside minimum
by 0.6 ps, and every row of the four slices met both in both modes.

There are 240 boundary bits per slice (135 in, 105 out), 960 in all. Their hold
cells alone take about 100 um2, or 0.6% of the 17,150 um2 of planned cells
(4 x 3,700 + 2,352). The limit for hold buffers is 10%, which leaves room for
the macro hold on the 720 macro inputs of each slice and for repair. In top
run 43 all hold buffers and delay cells took 5.18% of the top's cell area and
1.15% of a slice's. Flat timing verifies hold for each of the four slice
positions.

Clock wires before the detailed route
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The route stage repairs hold on global routes, before the clock is routed, so it
must see the five taps where the extracted layout puts them. On global routes
the legs over the slices were estimated about 35% light (14 fF of wire against
22 fF extracted) and the fifth leg about 24% heavy (26 fF against 21 fF). In
release 1.3 the route stage saw the top's tap 12.3 ps late at SS against the
extraction, and its hold repair added cells that the extracted layout did not
need. From release 1.4 on:

- After its global route, the route stage routes the whole design in detail in
  four quick passes and extracts it. The H-tree keeps these wires to the end,
  since its cells do not move again, and every clock net keeps its extracted
  parasitics through the stage. All other wires are taken out again, their nets
  keep their global-route estimates, and they are routed at the end. A quick
  route taken back whole, H-tree included, put the taps up to 7 ps off the final
  route's, since the final H-tree found other ways among the repaired nets.
- The feed, the trunk and the fifth leg get one free track on each side on M6
  and M7. At default spacing the trunk's north half ran beside signal wires on
  three quarters of its M7 length in release 1.3 (12.2 fF of coupling against
  3.1 fF on the south half), and the north taps came 3 ps after the south ones.
  The fifth leg took 13 fF of its 22 fF from 24 signal neighbours, which moved
  its tap with every route and, with sign-off blind to crosstalk, would move it
  in silicon. Without neighbours it comes about 8 ps early, so its leg buffer is
  a BUFx10 rather than the slice legs' BUFx12f.
- The trunk's north half carries three leg buffers against two on the south
  half. The root stands 13 um north of the channel's centre, which puts the
  north and south taps within 1 ps of each other now that the trunk's load no
  longer depends on its neighbours (10 um before).
- A check compares the route stage's arrivals at the five taps with the
  extracted layout's, late at SS and early at FF, and fails beyond 3 ps.

Power
-----

In a slice the rows have M1 and M2 rails, and straps on M5 and M6 feed them.
The slice's supply pins are its M6 straps. These are wide strap pairs at the
5.376 um pitch derived above, set between the reserved tracks, rather than
minimum-width straps squeezed in among them. Over the whole die the top lays
M8 and M9 straps and connects them through M7 by via stacks to the slice
straps and to the spine's own grid. The top's supply pins are its M9 straps,
alternating VDD and VSS across the die, in place of the chip's bump pattern.

The drop inside a slice comes on top of the drop the top has already lost at
the slice's supply pins. The 3% static IR limit per rail is therefore divided
between the two levels.

.. list-table::
   :header-rows: 1

   * - Level
     - Share of the 3% per rail
   * - ``rob_slice``
     - 1.0%
   * - ``rob_top``
     - 2.0%
   * - sum
     - 1.0 + 2.0 = 3.0%

The top's grid carries the current of all four slices as well as its own, from
the M9 pins down to every slice strap. A slice is fed from above at every strap
pair, so its own lateral path is short, and we give it the smaller share.

.. list-table::
   :header-rows: 1

   * - Macro
     - Power at full rate
     - Per level
   * - ``fakeram_256x128``
     - 4.0 mW
     - 4 x 4.0 = 16.0 mW per slice
   * - ``fakeram7_256x32``
     - 1.5 mW
     - 4 x 1.5 = 6.0 mW per slice
   * - ``fakeregfile_128x64``
     - 2.5 mW
     - 4 x 2.5 = 10.0 mW in the top

A slice's macros take 22.0 mW, and the die's macros 4 x 22.0 + 10.0 = 98 mW.
The power of the cells is taken from the switching activity of the sustained
workload run.

Each slice drew 56.65 mW in its own sign-off, 81 mA at the typical 0.70 V, all of
it through its M6 strap pins. The first full sign-off of the top, with M7 straps
every 10.752 um and M8 and M9 every 21.6 um, found 2.75% on VDD at the middle of a
slice, where sign-off takes each slice's current. The drop sat in the M6 between
the nearest M7 straps and in the M7 between M8 straps. The top grid therefore has:

- M7 strap pairs (0.544 um wide) every 10.752 um, placed so that a pair straddles
  the middle of the east slices and passes within 2 um of the middle of the west
  ones; twice as many cost the spine's long wires about 75 ps,
- M8 and M9 straps (1.6 um wide) every 10.8 um, since they carry no signals.

The SRAM models are abstracts with no internal grid, so every IR figure built on
them is an estimate and is labelled as one.

Slice port budgets
------------------

Every slice port is registered at both ends, so a boundary path runs from a register in
the spine to an input register of the slice, or from an output register of the slice to
a register in the spine. We split each such path at the slice pin. The constraints of the
slice give the outside share as its port delay, counted from the mean clock arrival at
the slice's registers.

The cycle is 909 ps, and 30 ps of setup uncertainty leave 879 ps. We give 600 ps to the
outside and 279 ps to the slice, because the outside holds the long part of the path,
which does not shrink with the period:

- the spine register's clock-to-output, about 65 ps at SS,
- the planned hold delay of 20 to 30 ps on every boundary bit, which sits in the spine so
  that the slice does not depend on where it stands,
- the wire across the spine and, for a broadcast such as ``sreq_data`` or ``tag_set_id``,
  to the far slice of the column, up to about 150 ps with its repeaters,
- the on-chip variation of the H-tree legs that the two registers do not share.

Release 1.4 gave the slice 370 ps of a 1000 ps cycle. Its routed layouts used at most
522 ps outside (``sreq_data``) and, inside, about 130 ps for the data inputs and 215 ps
for the outputs, so both sides keep room at 909 ps. The exception is ``core_rst_n``,
which fans out from the pin to the synchronous reset of every slice register. In release
1.4 it used 315 ps inside and 483 to 494 ps outside, 839 ps in all. It gets a split of its
own, 540 ps outside and 339 ps inside, which leaves each side more than 20 ps over what it
used.

Inside the slice an input passes only its port buffer and the wire from the east edge to
its register, and an output only its register and port buffer, because the ports face the
spine and their registers stand at the port edge.

.. list-table::
   :header-rows: 1

   * - Direction
     - Outside, max
     - Outside, min
     - Slice share
     - Measured at first placement
   * - Inputs
     - 600 ps (``core_rst_n`` 540 ps)
     - 20 ps
     - 279 ps (``core_rst_n`` 339 ps), pin to register setup
     - 70 to 90 ps in the slice, 180 to 220 ps outside
   * - Outputs
     - 600 ps
     - 0 ps
     - 279 ps, clock to pin
     - 170 ps in the slice, about 110 ps outside

The minimum input delay of 20 ps is the low end of the planned hold delay, so the slice
adds no hold buffers of its own at its inputs. The minimum output delay of 0 ps leaves the
hold of the spine's capture register to the same hold delay in the spine. Flat timing
checks both in every placed context.

The slice's timing view gives the slice's own delays, which can lie well inside or
outside its budgets, so the top's repairs hold the budgets themselves, in the route
stage and in the ECO:

- The repairs read budget views of the slice, a max view for setup and a min view
  for hold. They are the slice's views with every output arc set to the mean
  register clock latency plus the output's slice share (max view) or plus the hold
  uncertainty less its minimum budget (min view), divided by the cell derate, and
  every input check set so that the input must arrive by the latency plus its
  outside share and hold until the latency plus its minimum budget.
- The latency is the mean of the view's own minimum and maximum clock tree path
  tables at the slew that reaches the slice's clock pin, since the leg's slew in
  the top (56 to 71 ps at SS) puts the slice's registers 12 to 23 ps later than the
  view session's sharper clock did. With the session's single figure the min view
  was 9 to 19 ps optimistic on inputs and 18 to 29 ps pessimistic on outputs.
- Every boundary path is held to its budget for the whole session, not only the
  inputs that came near their budget when the session began: a hold cell that the
  same session adds can take 100 ps at SS.
- Flat timing with the slices' netlists remains the judge of every boundary row.
  Setup of the top's own paths, the reports and the hand-off views use the slice's
  own views.

The boundary hold cells stay as planned. The ``HB4xp67`` cells on the south slices'
``rel_data``, which stood in for the output budgets in releases 1.2 and 1.3, are no
longer needed and are ``HB3xp67`` like the rest.

Every input is driven by a register or a hold-delay buffer in the spine, so the slice
assumes a BUFx4 driver. Every output drives up to 50 um of spine wire and one register or
buffer pin, 10 fF. The clock pin is driven by the last H-tree buffer, taken as a BUFx8.

Two groups of ports differ from this:

- The stream attribute bus (``reg_valid``, ``reg_write``, ``reg_stream``, ``reg_wdata``)
  is launched at the north end of the spine, next to the control port, and must cross a
  whole slice row to reach the south slices. It gets 700 ps outside. Each bit meets a
  register at the slice pin, so 179 ps inside is ample (release 1.4 used about 130 ps).
- The scan ports see the top's scan pins through no spine register. In functional mode
  the top gives its scan pins 300 ps outside the die, and the wire from the south edge to
  the north slices took up to 396 ps in top run 14, since nothing in the top asks it to
  be faster. The slice keeps 750 ps outside, with a minimum of 0 ps, and 129 ps inside
  for the chain's first or last flip-flop. In functional mode the constraints of both
  levels remove the setup checks from the scan inputs and to the scan outputs, with their
  reasons, so these figures bind only as delays that keep the ports constrained. Hold stays
  checked.

In shift mode every port gets 60% of the 10 ns shift period outside. The minimum delay is
0 ps on the scan ports, which see the top's scan pins through no spine register, and
20 ps on the functional inputs, which come through the same spine hold cells in both
modes. At 0 ps the slice's shift repair put hold buffers on the attribute bus, which
then missed its 179 ps functional share by up to 5 ps (slice trial at 909 ps).

Hold and repair cells of the top
--------------------------------

Placement and routing added 16,230 cells to the top's synthesized netlist in
release 1.3: 6,015 hold buffers and delay cells by the repair record, and most of
the rest port and repair buffers. Every cell that the top's flow inserts now
carries the stage and step that inserted it, and a check counts the cells that
stand in the final layout by step, against at most 10,800 cells added to the
synthesized netlist and at most 3,000 hold cells, spare cells aside.

Scan order
~~~~~~~~~~

The top's chains are stitched by location after the first placement, before the
clock tree exists. A hop from one register's ``QN`` to the next one's ``SI`` is
the shortest path of the design, and when the two registers hang on different
roots of the top's tree it sees up to 45 ps of skew and derate at FF. In a run of
release 1.3's flow on the 1.4 RTL (top run 63), 2,170 of the 2,330 top endpoints
under the 8 ps hold margin at global route were ``SI`` pins, which is where most
of the hold buffers went.

The clock stage therefore stitches the three core chains again once the top's
tree is built. The registers are taken in the order of the tree: a leaf's
registers nearest first, then the leaf nearest to the last register under the same
branch, and so on up the tree. A synchronizer's first stage keeps its second stage
behind it, and the chains are cut only between such units, so that no chain ends on
a first stage. The chains keep their scan ports, and their lengths change by a few
flip-flops (3,064, 3,059 and 3,056 against 3,067, 3,056 and 3,056). Repair buffers
left without a load are removed. About 95% of the hops then stay within one leaf,
and fewer than 30 ``SI`` pins are left under the hold margin.

Repair buffers
~~~~~~~~~~~~~~

In release 1.3 the route stage's design repair inserted 4,950 buffers, 4,570 of
which stand in the final layout. No slew, capacitance or fanout limit called for
them. The router's repair sharpens the edges of nets that it takes to run into or
over hardened blocks, against crosstalk (5,570 such nets), and in a top between
four slices that takes in most nets of the spine. Sign-off checks the Liberty
and SDC limits, which the repair still holds, and has no crosstalk analysis. We
turn that cure off for the top. The slice keeps its flow.

The spine's long nets run 60% of their length on M4 to M7 already, since the
router picks layers by resistance. The placement estimate prices every signal
wire at 32.3 ohm/um, while nets of 100 to 400 um extract to 15 to 18 ohm/um. A
100 um net on M4 to M7 driven by a BUFx2 ends at a 125 to 143 ps slew, and a
200 um one needs one BUFx4f or BUFx6f. We tried giving the 415 nets that span
100 um or more after the first placement the layers M4 to M7 from then on, which
the estimates follow (top run 68). It added 373 cells rather than saving any,
since the repair buffers of the spine are setup buffers on paths that the longer
wires do not set, and setup on the extracted route came 24.6 ps short before the
ECO. The long nets therefore keep the router's layers.

The west and east output pins lie up to 150 um out over the slices, on M6 tracks
where no repeater can stand, and in top run 67 twelve of them reached 320 to
426 ps of slew at SS, which no check looked at. The top's constraints now limit
the slew at every output pin to the 320 ps that any of the kit's cell inputs
takes, and design repair sizes the port buffers for it.

Spare cells
-----------

A functional fix found after the layout is frozen is made in metal alone, on
cells that were placed for it before the first tape-out. Both levels carry
groups of spare cells from the floorplan on.

The fixes we expect are small:

- in the top, a register field or a counter in the register block
  (``rob_regs``), a changed condition in the control port (``rob_csr_port``)
  or in the waiter and merge control;
- in a slice, a changed condition in the stream selection
  (``rob_stream_select``), the release logic (``rob_release``) or the free
  map (``rob_free_map``);
- at either level, a setup or hold fix on a boundary path, by a buffer or an
  inverter pair in the path.

Such a change needs a few gates of logic, one or two flip-flops, at times a
clock gate for a new gated field, and buffers. One group holds what one such
change needs, and every group is alike:

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - Use
   * - INVx2, INVx4
     - 2, 1
     - inversions, two strengths
   * - BUFx2, BUFx4
     - 1, 1
     - repeaters and hold delay, two strengths
   * - NAND2x1, NOR2x1
     - 2, 2
     - new terms of a condition
   * - AOI21x1, OAI21x1, AOI22x1, OAI22x1
     - 1 each
     - and-or conditions, enables
   * - XOR2x2, XNOR2x2
     - 1 each
     - compares and counter bits
   * - AO22x1
     - 2
     - a two-way mux in AND-OR form (the kit has no mux cell)
   * - SDFHx1
     - 2
     - a new register or counter bit, with its scan twin's pins
   * - ICGx1
     - 1
     - a clock gate for a new gated field (both levels gate registers)
   * - TIELOx1, TIEHIx1
     - 2, 1
     - hold the group's inputs

A group has 23 cells and 2.96 um2 in three rows about 3.7 um wide. The
floorplan script places the groups after the macros, taps and blockages,
and before global placement. It finds the free core by query: every macro and
slice outline grown by its 2 um halo and 2 um more, and every blockage. It
lays a grid over the free core and puts one group at the free point nearest
the centre of each grid cell, then at the nearest legal place within 8 um.
Pin channels and the strips beside the table column carry the macros' pin
wiring, so they take only the groups that their own registers need.

.. list-table::
   :header-rows: 1

   * - Level
     - Grid
     - Groups
     - Cells
     - Area
   * - ``rob_slice``
     - 22 um south of the bank row and in the column between the link block
       and the bank row, where the control logic is placed, and 30 um
       elsewhere. One group in each SRAM pin channel, among its registers
       (22 um into a bank channel, halfway along the link channel), and none
       on a channel mouth
     - 24
     - 552
     - 71.0 um2, 1.48% of the synthesized cells
   * - ``rob_top``
     - 24 um along the spine, 20 um north of the table column, where the
       control port and the register block are placed, three groups in each
       strip beside the column, and 40 um along the channel among its port
       registers. None within 6 um of the rows of the H-tree's leg buffers
     - 32
     - 736
     - 94.7 um2, 1.53% of the synthesized cells

The groups are kept as they are placed:

- Every cell is fixed before global placement, so placement flows round it.
- Inputs are tied: the flip-flops and the clock gate to the group's second
  TIELO (clock, data, scan input and scan enable, clock enable), the NAND,
  AOI and OAI gates to the TIEHI, the rest to the first TIELO. Outputs are
  open.
- The spare flip-flops are on no scan chain and have no clock, so no timing
  check and no clock tree reaches them, until an ECO uses one.
- Cells and tie nets are marked do-not-touch, so no repair resizes, buffers or
  removes them.
- Every name starts with ``spare_`` (``spare_g012_nand2x1_1``), so a
  ``[frozen]`` table can list ``spare*`` under its exceptions.

The spare distance script measures, on the routed layout, the Manhattan
distance from every register of a level to the nearest complete group (all
23 cells present and unused). The target is 30 um in a slice and 40 um in the
top, the channel's port registers included. In the release run of release 1.2
the farthest register stands 23.3 um from a group in the slice and 25.2 um in
the top, and the 95th percentile lies at 17.6 and 16.3 um.

The spares are counted as follows. The cell counts in the table of levels
and sizes give them in a column of their own, and the comparison with the
first estimate leaves them out. Utilization at the floorplan counts them,
since they are placed there (54.11% with them, 53.78% without). The
hold-buffer share and the SLVT share are taken over the cells without the
spares.

Release 1.3 uses 17 cells of three top groups for the counter freeze, all
taken by query as the nearest free cell of each kind to the register that it
serves:

- ``spare_g010`` beside ``issue_pause``: the freeze register (SDFHx1), its
  load mux (AO22), reset (NAND2) and complement (INVx2), the read of CONTROL
  bit 1 (NOR2 and AO22), the gates of events 0 and 2, and the buffer that
  drives the complement north;
- ``spare_g015``: the gates of events 1, 3 and 4;
- ``spare_g005``, 185 um north beside the completion logic: the AND that
  gates the reset of STRAY_COUNT's event, whose path keeps its cells.

The freeze register joins the scan chain of ``issue_pause`` in metal, which
lengthens chain 16 by one. Left off the chains, it would start unknown in test
mode and load X into the event registers at capture. Groups 005, 010 and 015
are no longer complete, and the spare distance on the ECO's layout counts the
other 29: the farthest register stands 30.7 um from one, and the 95th
percentile lies at 22.0 um (ECO run 7).

ECO on the frozen top
~~~~~~~~~~~~~~~~~~~~~

A fix of the frozen top is made as a block owner makes one late:

- The RTL and bench change are patches in ``eco/``, which make applies to
  copies under ``build/``. ``rtl/``, ``tb/`` and the flow of the frozen release
  stay unchanged, so that make rebuilds its database bit for bit.
- The patched RTL is synthesized, and its registers' next-state cones are
  compared with the routed database to find the registers that change.
- A script maps the change onto spare cells of the routed database and
  routes the nets whose pins changed. It routes them in a copy of the
  design in which every other net is held as special wiring, and then takes
  their wires into the database, so no other net moves. No cell is added,
  moved, resized or removed, and the fill stays as it is.
- The result has its own sign-off configuration, with the release's limits
  and a ``[frozen]`` table on the release's top, and passes the project's own
  checks as the release did.

Verification
------------

The RTL is written after the Sardonyx-ROB interface specification, this plan
and a reference model. The testbench checks itself, drives the top, and
observes every slice in its placed position. It is written from the
specification, independently of the RTL and by a different author. All runs
check the 16-cycle and 300-cycle bounds whenever their conditions are met, but
a figure is printed only by the run that is named after it.

.. list-table::
   :header-rows: 1

   * - Run
     - Traffic
     - Checks and figures
   * - ``workload``
     - long random traffic over all streams, with completions
     - ``FIGURE issue_gbps`` over the steady state, at least 64, and the
       activity for power
   * - ``latency``
     - translated requests on empty streams of an idle block
     - ``FIGURE hit_latency_cycles``, at most 16
   * - ``inval``
     - invalidations in consecutive cycles that each hit all 256 tags,
       invalidations that hit no tag in the middle of traffic, a steady stream
       of invalidations over tags with waiters, and an invalidation while the
       issue port gets no credits
     - ``FIGURE inval_done_cycles``, at most 300, one ``inv_done`` for each
       invalidation in order, no covered read after its pulse, a re-request
       for every purged tag with waiters
   * - ``onestream``
     - all traffic on one ordered stream with a backlog, then on one relaxed
       stream
     - one issue per cycle, no entry allocated twice before it is freed
   * - ``credits``
     - random ``iss_credit`` and ``rrq_credit`` return, credits in the first
       cycles after ``iss_open`` and ``rrq_open`` rise
     - each read and each re-request leaves once and only once
   * - ``faults``
     - completions with a fault or without read permission, addresses just
       below and at 2^56, illegal lengths, reads over a 4 KB boundary, stream
       numbers that have no slot
     - fault status in stream order, drop and fault counts
   * - ``bind``
     - tags bound again to new pages, binds on tags with waiters, requests at
       the waiter cap
     - every read carries the page of its own binding
   * - ``races``
     - the cases in the Sardonyx-ROB interface specification, section Events
       that meet, rewinds on ordered and relaxed streams with several releases
       in flight, and every model counterexample
     - order, exactly-once issue, stated outcome of each meeting
   * - ``core_reset``
     - core reset alone in mid-traffic, during control-port reads
     - read data steady, nothing accepted during reset, an access in the
       first cycle after the reset ends
   * - ``cfg_reset``
     - control reset alone in mid-traffic
     - core traffic goes on, an access in the first cycle after the reset
       ends
   * - ``csr``
     - every register, attribute writes to streams with queued requests
     - reset values, access types, counters

The rules for order and rewind are model-checked with Murphi before the RTL of
the stream table and the release unit is written. The message model has two
streams, two tags and three entries, and any message that arrives in a state
not expecting it is an error. The pipeline model steps the slice and issue
pipelines one cycle at a time, with every table they use and with no stall or
bypass beyond those this plan names. Both models check ownership, data, order
and freedom from deadlock. ``make model`` runs them, outside CI.

The sign-off command runs on both levels. Our own scripts add the rest:
a shift simulation through all 20 scan chains, a four-state simulation showing
that no control output is unknown once reset is over, flat timing over the
whole hierarchy, the H-tree's tap spread, skew and insertion delay, the share
of hold buffers, and the floorplan check. The last compares the placed design
with its targets for utilization, keep-outs, pin sides, macro orientation,
scan chains, routing layers and the number of reserved tracks.
