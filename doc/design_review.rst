Design review
=============

Before design work, the Sardonyx-ROB plan went to reviewers who saw nothing
but the requirements and the plan, and who tried to break it with worked
examples. Every fix listed here is in the plan, or in the interface
specification where it concerns the ports. DR-1 to DR-18 are the findings on
the first plan, and R2-1 to R2-6 those of a second review of the revised plan.
R3-1 to R3-10 review the plan's section Clock tree as rewritten for release
1.1, R4-1 and R4-2 the counter freeze change of release 1.3, R5-1 to R5-7 the
recovery plan of release 1.4, and R6-1 to R6-8 the 1.1 GHz grade of release
1.5. R7-1 to R7-10, in the last section, review the rules of binds,
completions and invalidations as changed for release 1.5.

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 32 15

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR-1
     - A translation for tag 5 arrives at epoch 0. Then an invalidation of a
       different PASID raises the epoch to 1 without touching tag 5. From then
       on each release on tag 5 reads the old epoch from the table, is rewound,
       comes back and is rewound again, in an endless loop.
     - serious
     - No epoch is stored per tag any more. A release gets the epoch as a stamp
       on entering its merge FIFO, and issue rewinds it only for an old stamp,
       a stale mark or a tag that has lost its valid state.
     - ``inval``
   * - DR-2
     - The issue stage acts on a registered copy of a ready that has just gone
       low and overwrites read A with read B. A is lost and its stream hangs.
       The re-request output is built the same way.
     - serious
     - Both outputs work with credits and never hold a beat at the pin.
       ``req_ready`` and ``inv_ready`` come from flip-flops. A two-entry
       buffer stands behind ``req_ready``, and ``inv_ready`` is high only
       while the invalidation queue has a slot for every invalidation that may
       still arrive.
     - ``credits``
   * - DR-3
     - A read sits at the issue port while an invalidation covering it is
       accepted and reported done. Much later the read goes out with a page
       the host already considers released.
     - serious
     - With credits no read can sit at the pin. Purges mark stale the releases
       in flight that carry their tag, issue checks the tag's valid state, and
       ``inv_done`` waits until the last purge has reached that check.
     - ``inval``, pipeline model
   * - DR-4
     - Three entries of one ordered stream are in flight and the oldest is
       rewound at issue. The two younger ones leave before it, or leave a second
       time after the stream's pointer is set back.
     - serious
     - Each stream tracks its oldest unissued entry separately from the entry
       it releases next. After a rewind the top discards the slice's releases
       until a flush marker, and the slice starts again from the oldest
       unissued entry.
     - ``races``, message model, pipeline model
   * - DR-5
     - Twenty requests pile up on one ordered stream before its tag is
       translated. Every refill of the window waits for a link read launched
       from the registered grant, so the stream can only release every second
       cycle and the block drops to 32 GB/s.
     - serious
     - Grant, window shift and ready update settle in one cycle. The link read
       is launched from the grant itself, its output addresses the next read,
       and link reads win over writes of new entries.
     - ``onestream``, pipeline model
   * - DR-6
     - Tag 9 gets a new page while the slices still hold it as valid, and issue
       uses the old page. In another case a fresh request on tag 9 is accepted
       but not yet counted when the walker finds the count at zero and purges
       the tag, so the request waits for a translation nobody asks for.
     - serious
     - A bind flag on the first request for a new page wipes the tag in the top
       and in all slices before the request is queued. The translation is
       requested only after the bind has taken effect, and from release 1.5
       the block requests it itself. A tag purged with no waiters remembers
       the purge, and the next request without bind on it triggers a
       re-request.
     - ``bind``, ``races``, message model
   * - DR-7
     - The translation that an ordered stream waits for comes back as a fault.
       The read then either goes out without permission or never goes out, the
       slice fills up and all streams stop.
     - serious
     - Completions carry a status. A failed translation or a bad request is
       issued in its stream's order with a fault status and a zero address,
       and takes one off the waiter count.
     - ``faults``
   * - DR-8
     - Two invalidations arrive one cycle apart, each matching all 256 tags.
       With one full walk each, the second is reported done around cycle 530,
       far past 300 cycles.
     - serious
     - One walker goes round for all queued invalidations. Each starts where the
       walker stands and ends after one full turn, about 271 cycles at most.
     - ``inval``
   * - DR-9
     - The walker reads the address side every cycle. While invalidations keep
       coming, the re-request builder never gets the read port and the waiters
       of purged tags are never asked for again.
     - moderate
     - The re-request builder gets the read port for at least one cycle in four.
       A walk without matches then takes about 171 cycles.
     - ``inval``
   * - DR-10
     - A control-port read is acknowledged, and a core reset wipes the read
       data and acknowledge before the ``cfg_clk`` side has taken them.
     - moderate
     - The core-side acknowledge and read-data registers ignore the core reset
       until the request is lowered. During a core reset no new transfer is
       acknowledged.
     - ``core_reset``, ``csr``
   * - DR-11
     - With full merge FIFOs and 63 ready streams ahead of it, a request whose
       tag is translated needs far more than 16 cycles on its empty stream.
     - serious
     - The 16-cycle bound applies with an empty merge and free issue credits,
       and a dedicated run measures it.
     - ``latency``
   * - DR-12
     - A full 64-bit address has a 52-bit page, and with the 20-bit PASID the
       table word would need 72 bits, not 64.
     - serious
     - Addresses are limited to 56 bits, which leaves a 44-bit page beside the
       PASID. A request beyond that is issued as a fault in its order.
     - ``faults``
   * - DR-13
     - A bank's candidate for the next allocation is computed from a map in
       which the entry allocated this cycle still looks free, and the same
       entry goes out twice.
     - moderate
     - The entry just allocated is removed from the next candidate.
     - ``onestream``, ``workload``
   * - DR-14
     - Eight macros with 4 x 84 + 4 x 42 = 504 um of pin edge were to face the
       logic across three sides of a 137 um slice, about 394 um. The cell area
       also left out the size of scan flip-flops.
     - serious
     - The macros are paired across shared pin channels and need no slice
       edge, in the orientations of R2-4. With scan flip-flops counted, the
       slice grows to about 137 x 147 um.
     - floorplan check script
   * - DR-15
     - The reviewer counted the output budgets from the clock pin, which would
       limit the insertion delay to the spine's port registers to about 250 ps.
     - not a fault
     - Budgets are measured from the average clock arrival at the port
       registers, the same way sign-off treats a block. Insertion delay has its
       own 600 ps limit.
     - flat timing
   * - DR-16
     - Waiter counts of 13 bits for 256 tags, four release FIFOs and the tag
       vectors reach about 15,600 cells on their own, more than the top's
       14,000 before any walker, merge or control port.
     - serious
     - Waiter counts shrink to 7 bits and stop at 127, the FIFOs only cover the
       credit loop, the spine is 35 um wide, and the top's size is set again
       from a count by unit.
     - first synthesis report by unit
   * - DR-17
     - At FF the slice and top flip-flops at a port see about 166 ps of clock
       each that they do not share. OCV on it (about 17 ps), the 10 ps tap
       spread and the 8 ps hold uncertainty use up a clock-to-output of 33 to
       41 ps. The macro hold figure was also wrong.
     - moderate
     - Each bit crossing a slice boundary gets 20 to 30 ps of hold delay in the
       spine, counted in the hold share. The port-register leaves are matched
       to 5 ps, and the macro hold is taken as 55 ps on 720 inputs per slice.
     - flat timing, hold-buffer share script
   * - DR-18
     - A strap set between reserved tracks can be at most 0.032 um wide, with
       nine times the resistance of a normal strap, and a normal strap pair
       takes away 17% of the reserved tracks.
     - moderate
     - The reservation is every third M6 track except those a strap pair
       blocks, and the strap pitch is a whole number of 0.192 um steps. With a
       5.376 um pitch, 653 tracks remain per slice.
     - floorplan check script
   * - R2-1
     - The walker passes a tag whose translation is still on its way. The
       completion then validates the tag and a read covered by the
       invalidation issues after ``inv_done``.
     - serious
     - Pending tags are compared by the walker as well, and a match flags the
       tag. The next completion for a flagged tag is dropped and the tag is
       re-requested.
     - ``races``, message model
   * - R2-2
     - A tag is bound to a new page while requests from its old binding still
       wait, and those requests issue with the new page.
     - serious
     - The request port holds a bind request until no request waits on its
       tag.
     - ``bind``
   * - R2-3
     - A relaxed stream issues and frees its second entry, then its first is
       rewound. The replay follows the link into the freed entry.
     - serious
     - Entries are only freed in list order. An entry issued ahead of an older
       one is kept with an issued mark and skipped in a replay, and every later
       release is dropped after any rewind.
     - ``races``, message model, pipeline model
   * - R2-4
     - The entry banks were turned by 90 degrees, which cannot be built in a
       FinFET process whose fins all run one way.
     - serious
     - Only R0, MX, MY and R180 are used. The banks stand upright in facing
       pairs, one R0 and one MY, beside the port edge.
     - floorplan check script
   * - R2-5
     - The receiver hands back its issue credits in the first cycles after
       reset, while the counter is still held in reset, and they are lost.
     - serious
     - ``iss_open`` and ``rrq_open`` go high once their counters run, and the
       receiver returns credits only after that.
     - ``credits``
   * - R2-6
     - Two invalidations complete at the same walker position, ``inv_done`` is
       high for one cycle only, and the receiver misses one.
     - serious
     - ``inv_done`` gives one pulse for each invalidation, in the order they
       were accepted.
     - ``inval``, ``races``

Clock tree of release 1.1
-------------------------

The plan's section Clock tree, rewritten for release 1.1, went to one reviewer
who saw only the requirements and the plan. The section was then revised with
the measured figures of the release run (top run 43). Where no change was
made, the fix column says why.

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 32 15

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R3-1
     - The hold table across the H-tree legs counted 5% OCV on each side but
       not the offset between the trees. At FF the top's merge slot registers
       stand about 50 ps below the H-tree root further than a slice's
       registers, and a south slice's ``rel_data`` into them comes out near
       zero margin instead of +13.5 to +31.5 ps.
     - serious
     - The table now counts the top's capturing registers up to 47 ps after
       the slice's mean at FF and the slice's output path as measured, and
       shows that one boundary cell alone can fall 16.8 ps short. The south
       slices' ``rel_data`` bits take ``HB4xp67``, and hold repair adds delay
       cells. The port registers were not given leaves of their own.
     - flat timing, every boundary row at FF
   * - R3-2
     - The arrival table put the top's tap at 143 ps at SS against 162 to
       164 ps at the slice pins, 20 ps apart against the 10 ps limit, and the
       fifth tap's wire looked shorter than a slice's trunk and leg.
     - serious
     - The table mixed the leg buffer's output with the slices' pins. Its rows
       now name the trunk and the leg, and the section gives the five tap
       inputs from flat timing: 7.0 ps apart at SS and 5.4 ps at FF. The fifth
       tap has a trunk of 74 um and a leg of 95 um like the slices'.
     - clock report
   * - R3-3
     - The FF figures for insertion delay, skew and the slice's pins did not
       fit together, giving either 65 ps of skew or 18 ps of tap spread at FF.
     - moderate
     - The section now gives the taps, the slices' register means and the
       span of the top's sinks at FF from flat timing (skew 48.0 ps).
     - clock report
   * - R3-4
     - A lead of 8 to 15 ps at SS cannot pay the macros' 55 ps hold at FF, and
       the plan said the clock pays it.
     - moderate
     - The plan now says the lead pays part, set at SS and smaller at FF, and
       hold repair the rest, and marks the 55 ps as an estimate from the
       typical-only model.
     - flat timing, sign-off hold
   * - R3-5
     - The hold-buffer share of 0.6% was stale against the release's counts.
     - moderate
     - The 0.6% is the boundary cells alone, which the plan now says. The
       measured share of all hold buffers and delay cells is added: 5.18% of
       the top's cell area and 1.15% of a slice's.
     - hold script
   * - R3-6
     - The legs run about 75 um inside each slice beside ordinary slice
       routing, and no sign-off sees coupling onto them.
     - moderate
     - None in release 1.1, which keeps the H-tree as released. The sign-off
       has no crosstalk analysis, and the point is listed as open.
     - open
   * - R3-7
     - The plan did not say how the die's ports relate to the clock's
       insertion delay, which differs by about 100 ps between SS and FF.
     - moderate
     - None in the plan. The integration notes, section Clocks and resets,
       have the chip drive ``core_clk`` early by the insertion delay, and the
       hand-off note gives it at SS and FF.
     - integration notes
   * - R3-8
     - 240 boundary bits per slice cannot carry 128-bit release data and a
       128-bit entry.
     - minor
     - None. The count is that of the interface specification, section Slice
       ports (``rel_data`` is 96 bits), which the layout and flat timing use.
     - flat timing rows
   * - R3-9
     - The H-tree lengths came from the earlier outline, and the slice's
       constraints take its clock pin as driven by a BUFx8 where a BUFx12f
       drives it through 96 um.
     - minor
     - The lengths are now those of the routed H-tree. The driving cell is
       unchanged since release 1.0, and flat timing reads the real driver.
     - flat timing
   * - R3-10
     - The clock tree serves port registers in the channel, which the
       floorplan said holds no logic.
     - minor
     - The floorplan now says that placement puts port registers there (34
       in the release run).
     - plan

Counter freeze of release 1.3
-----------------------------

Before the ECO script was written, one reviewer who had no part in the change
got the interface specification's new section Counter freeze and CONTROL row,
the RTL patch and the planned mapping of its gates onto spare cells. The
reviewer worked cases through each of them in simulation and evaluated the
mapped cones of release 1.2's netlist with the cells' Liberty functions. Two
faults were found. The rest was found sound: the cycle semantics at set and
clear (17 and 43 of a stray completion each cycle counted, as the
specification gives), the table of count cycles, a counter write during the
freeze, each reset alone in mid-traffic and an access in the first cycle after
it, the read of CONTROL and of the other registers, the new register's
ungated leaf, the crossing of ``access_write_data[1]`` from ``cfg_clk``, and
the mapping, which gives the patched RTL's next state in every state.

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 32 15

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R4-1
     - The freeze register was planned off the scan chains. In shift mode no
       reset is asserted, so it starts unknown after power-up and holds X. One
       capture clock then loads X into every event register whose event is
       high, and into ``access_read_data[1]`` on a global read of 0x182, and
       those bits leave on a core chain. The faults on its side of the gates
       could not be tested.
     - medium
     - The spare flip-flop joins the scan chain of ``issue_pause`` in metal:
       its SE takes that register's scan enable net and its SI the link ahead
       of it, and ``issue_pause`` now shifts from the freeze register's QN.
       Chain 16 of the top is one longer (3,067). The scan enable check now
       holds a spare in use to ``scan_en`` like any other flip-flop.
     - scan shift through all 20 chains and the scan enable check on the ECO
       netlist, with a new bad input (the used spare's SE back on its tie)
   * - R4-2
     - The section Counter freeze said that a CONTROL write "completes in the
       core" at edge W, while Resets uses "completes" for the edge after the
       one at which the transfer is started. A write raised during a core
       reset sets both bits at edge 5, where the two texts together give 6.
     - low
     - W is now the edge at which the core takes the write, the edge that
       Resets calls the start, and edge 5 after a core reset. The text also
       defines an idle core and shows that a counter write during the freeze
       always leaves 0.
     - bench ``csr`` (the freeze test, after each reset)


Recovery plan of release 1.4
----------------------------

Before the release runs, one reviewer who had no part in the changes got the
plan's sections Clock wires before the detailed route, Slice port budgets and
Hold and repair cells of the top, and the requirements. The reviewer worked the
cases on a layout built with the planned method (top run 67), read-only, with
timing scripts of the reviewer's own. Seven faults were found. Found sound: the
leg loads that the sections quote, the tap estimate on that layout (within
3 ps), the budget views' formula and that the functional minimums also cover
shift mode, the budget arithmetic of the slice, the added-cell count, and the
scan chains (no chain crosses clocks, no synchronizer's first stage ends a
chain).

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 32 15

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R5-1
     - The budget views took the slice's register latency as one figure per
       corner (98.4 ps at FF, 157.9 ps at SS) from the view session, where the
       clock pin sees a sharp edge. In the top the leg brings a 56 to 71 ps
       slew and the registers come 12 to 23 ps later. On eight input rows the
       min view showed 9 to 10 ps (FF) and 18 to 19 ps (SS) more slack than
       flat timing, so a repair stopping at zero on the view would leave
       ``u_slice2`` ``reg_valid`` about 2 ps under its 20 ps minimum at SS.
     - medium
     - The latency is now the mean of the view's minimum and maximum clock tree
       path tables at the slew of each table entry's clock axis, so it follows
       the slew that the slice pin actually gets.
     - flat timing, every boundary row at SS and FF in both modes
   * - R5-2
     - The plan claimed 4 ps (SS) and 3 ps (FF) to spare because the views
       count from the late clock. Clock reconvergence pessimism removal takes
       that back (0 to -0.5 ps). With the same latency error the outputs'
       views were 18 ps (FF) and 29 ps (SS) pessimistic, so hold repair would
       add cells on ``rel_data`` that flat timing does not need.
     - medium
     - The claim is removed, and R5-1's latency also applies to the output
       arcs. Flat timing judges every row.
     - flat timing; hold cells in the inserted-cell check
   * - R5-3
     - Maximum budgets were held only for inputs within 15 ps of their budget
       when the session began. A hold cell added later in the same session
       can take 103 ps at SS (``HB3xp67`` on ``sreq_data[73]``), and outputs
       had no maximum at all (``u_slice0`` ``rel_data`` used 418 of 600 ps
       with 374 ps of setup slack on the slice's own view).
     - medium
     - The repairs read a max budget view for setup as well, which holds every
       input and output of every slice to its outside share for the whole
       session. The maximum delays on inputs near their budget are gone.
     - flat timing, outside max of every row at SS
   * - R5-4
     - Twelve output pins on the west and east edges, driven across up to
       146 um of M6 over a slice, reached 320 to 426 ps of slew at SS
       (``iss_data[89]``: BUFx3, 292 um, 4.1 kohm, 58.5 fF). No check looked at
       the pin.
     - medium
     - The top's constraints limit the slew at every output pin to 320 ps in
       both modes, design repair sizes the port buffers for it, and sign-off's
       electrical check reads the limit.
     - sign-off electrical check of the top
   * - R5-5
     - The fifth leg was matched to the slice legs by coupling: 13.4 fF of its
       21.8 fF came from 24 signal nets, so a 0 to 2 times Miller swing moves
       the top's tap by about 5 ps at SS, which sign-off does not see, and
       each route redraws the neighbours.
     - medium
     - The fifth leg, like the feed and the trunk, keeps one free track on each
       side, and its leg buffer is a BUFx10 in place of the slice legs'
       BUFx12f, which brings its tap back to the slice taps. Drawing the leg
       out to 140 um instead (top run 70) matched the taps but not the route
       stage's estimate, whose quick route did not add the detour.
     - clock report tap spread; tap estimate check
   * - R5-6
     - The section said the chains keep their lengths, but did not say what
       happens when a synchronizer pair falls on the cut between two chains.
     - low
     - The chains are cut only between units, so a pair stays together and no
       chain ends on a first stage. The lengths change by a few flip-flops,
       which the text now says.
     - scan shift through every chain
   * - R5-7
     - 26 fF against 21 fF is 24% heavy, not about 20%. The long nets extract
       to 15 to 18 ohm/um, so the placement estimate is 80 to 120% high, not
       30 to 50%. The tap check did not say which arrival it compares.
     - low
     - Corrected; the check compares the late arrival at SS and the early one
       at FF.
     - none needed


The 1.1 GHz grade of release 1.5
--------------------------------

Before the RTL change and the layouts, one reviewer who had no part in the grade
got the plan's sections Clocks, resets and modes (with The 1.1 GHz grade) and
Slice port budgets, and the requirements. The reviewer found eight faults, three
of them medium. Found sound: every budget sum (600 + 279, 700 + 179 and 750 + 129
make 879 ps, and the shift split 10,000 ps), hold at FF in both modes with the
minimum delays and the spine's hold delay, the pipeline (no stage or one-cycle
loop changes), the 909 ps one-cycle bounds, and the counts and sums of the
measured table.

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 32 15

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R6-1
     - A scan output is driven by the chain's last flip-flop, which switches in
       functional mode, so the slice would be held to 909 - 30 - 750 = 129 ps
       from clock to pin, where a port-edge register took 170 to 215 ps.
     - medium
     - No change to the budget. The slice's and the top's functional
       constraints already remove the setup checks to the scan outputs (and
       from the scan inputs) with their written reason: nothing captures a scan
       output while ``scan_en`` is low. The plan now says so.
     - sign-off timing of the slice; flat timing, every boundary row
   * - R6-2
     - The plan said every slice port is registered at both ends, so a slice
       leaves reset two cycles after the top, and also that ``core_rst_n`` fans
       out from the pin to some 5,000 flip-flops, which needs 315 ps inside
       against a share of 279 ps.
     - medium
     - The slices take the reset from a synchronizer of their own, which
       releases with the top's, and the plan now says so; the top keeps its
       ports closed for two cycles. ``core_rst_n`` gets its own split, 540 ps
       outside and 339 ps inside, against 483 to 494 ps and 315 ps used in
       release 1.4.
     - bench ``core_reset``; flat timing, the ``core_rst_n`` rows
   * - R6-3
     - Without ``done_entry`` a notice that came out of release order would go
       unseen: the slice would retire or rewind the wrong entry and the
       remaining assertion would pass. The text also said the ports stay,
       although every slice loses 10 pins.
     - medium
     - The removal stands: the entry index reached the slice for the assertion
       alone. The top's issue stage sends the notices of a slice in the order
       in which its releases arrived, and the bench checks the outcome of every
       retire and rewind. No assertion now checks the order itself, which the
       README lists. The text now says that the top's ports stay.
     - bench (every run); listed as open in the README
   * - R6-4
     - "40 to 50 ps in hand" did not match the table: the top's paths had
       +27.4 ps at 1.0 ns. The fixes for the output paths and the clock gate
       enables gave no figure that shows they can close.
     - low
     - The text gives sign-off and flat slack at 1.0 ns, the output path's
       delays and why a clock gate's enable is due early.
     - flat timing at SS
   * - R6-5
     - The budget views' latency error was given as 9 to 19 ps on inputs and
       18 to 29 ps on outputs, though one latency shift should move both alike.
     - low
     - No change: the figures were measured on release 1.4's layouts (R5-1 and
       R5-2), and the section is not changed in this release.
     - flat timing, every boundary row
   * - R6-6
     - A slice input can be driven by a hold cell (``HB3xp67``), while the
       slice's constraints assume a ``BUFx4``.
     - low
     - No change: flat timing takes the real driver of every slice input, and
       every boundary row is judged there.
     - flat timing, every boundary row
   * - R6-7
     - "No minimum delay" in shift mode could be read as no -min at all.
     - low
     - The shift constraints now give the functional inputs the functional
       minimum of 20 ps, since they pass the same spine hold cells in both
       modes, and the scan ports 0 ps. The text says so. With 0 ps the slice's
       shift repair had buffered the attribute bus for hold, which then missed
       its 179 ps functional share.
     - flat timing, the shift rows at SS and FF
   * - R6-8
     - The throughput target at 1.1 GHz was not given.
     - low
     - The plan gives 70.4 GB/s for the sustained workload.
     - bench ``workload``


Binds, completions and invalidations of release 1.5
---------------------------------------------------

In release 1.5 the block requests the translation of every new binding itself
on the re-request port, a bind waits while its tag has waiters or is pending,
no completion is kept for a later binding, an invalidation covers the
translations requested before its acceptance, and a walk that read a tag's old
binding does not purge the tag once it is bound again. The review of these
rules saw only the requirements, the plan and the interface specification, and
worked cases through them. Ten faults were found, two of them serious. Where a rule changed, the interface specification states it and the
other documents refer to it.

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 32 15

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R7-1
     - A bind waits at the head of the input buffer because its tag is
       pending and the translation comes some 800 cycles later. A request
       accepted behind it, translated and on an empty stream, issues long
       after 16 cycles. A bind held through a walk that purges all 256 tags
       (about 256 cycles) or a head waiting for its slice's entry credit does
       the same.
     - serious
     - No change to the design. A park that later requests could pass would
       be a new feature, and the request port has held every request behind
       a waiting one since the first plan (waiter cap, bind behind waiters,
       entry credits). The new holds only make those waits longer. The
       interface specification, section Latency, now states the condition
       that was implicit, that no earlier request waits at the request port.
     - bench ``latency`` (nothing waits ahead), bench ``bind`` (the holds)
   * - R7-2
     - Tag 5's translation request has left on ``rrq`` when ``core_rst_n``
       falls. After the reset a bind of tag 5 takes effect and sends its own
       request. The host then answers the request from before the reset, and
       its completion is taken for the new binding, with the wrong page and
       two translations of tag 5 outstanding.
     - serious
     - The interface specification, section Resets, now has a rule for the
       host. A core reset ends every translation request sent before it, and
       the host must drop every ``rrq`` beat sent before ``core_rst_n`` fell,
       so that no completion for one reaches ``cpl_valid`` once ``iss_open``
       has risen again. The design cannot tell such a completion from a
       current one, because a completion carries only the tag.
     - bench ``core_reset`` (its host drops every request queued before the
       reset)
   * - R7-3
     - A bind takes effect during a walk. Whether the walk compares the new
       binding depends on the walker's position, which no port shows. If the
       bind comes before the walker reads the tag, a matching new binding is
       flagged, its first completion discarded and counted in STRAY_COUNT,
       and the tag requested again. If it comes between that read and the
       purge, the walk leaves the tag alone.
     - minor
     - The interface specification, section Events that meet, gives both
       outcomes as correct and the order as free, without the cycles. In the
       design a bind never meets a purge of its tag, because a bind is held
       out of a purge cycle and the walker drops its purge of a tag bound
       since its read.
     - bench, the case of a bind during a walk
   * - R7-4
     - Tag 9 is pending and flagged by an earlier invalidation, and its
       completion arrives in the cycle in which a later walk matches it. One
       rule said the completion is taken and the tag then purged, another
       that a completion for a flagged tag is discarded.
     - minor
     - A completion for a flagged pending tag is always discarded and the tag
       requested again, whatever the walker does, and the purge then finds
       the tag pending and flags it again. The rule for a completion that
       meets the walker now applies only to a tag that is not flagged
       (section Events that meet).
     - not covered by a test
   * - R7-5
     - A completion for pending tag 3 arrives in a cycle in which a bind of
       tag 3 is at the head of the input buffer. The row for a completion and
       a request on one tag in one cycle would have the bind see the tag as
       translated and take effect at once.
     - minor
     - The bind's hold reads the tag as it stood before that cycle's
       completion, so the bind waits, the completion is taken for the old
       binding and the bind takes effect a cycle later at the earliest.
       Section Events that meet says so, and its row for a completion and a
       request now names requests without bind.
     - not covered by a test
   * - R7-6
     - A bind arrives for a purged tag. "The next request on it re-requests
       it" also applied to the bind, which would send a re-request with
       ``late`` 1 beside the bind's own request.
     - minor
     - Only a request without bind raises a re-request with ``late`` 1. A
       bind clears the purged mark and its own request leaves with ``late``
       0, one beat in all. The interface specification (sections Invalidation
       and Events that meet, and the Re-request layout) and the plan's
       section Invalidation, purge and rewind say so.
     - not covered by a test
   * - R7-7
     - A bind of tag 7 takes effect while no ``rrq`` credit is free, and an
       invalidation matches the pending tag before its translation request
       has left. The text did not say whether the request still leaves, or
       whether the tag waits for good.
     - minor
     - The request leaves once a credit returns, its completion is discarded
       and counted in STRAY_COUNT, and the tag is requested again. There is
       no deadlock. A row in section Events that meet says so.
     - not covered by a test
   * - R7-8
     - A request without bind on idle valid tag 12 leaves the head of the
       input buffer in the cycle of the walker's purge of tag 12 or the cycle
       before. No outcome was given.
     - minor
     - One translation request results either way, with ``late`` 1 when the
       purge comes first and the request finds the tag purged, and ``late`` 0
       when the purge counts the request as a waiter. A row in section Events that
       meet gives both.
     - not covered by a test
   * - R7-9
     - ``core_rst_n`` falls just before a rising edge of ``core_clk``. Every
       flip-flop but the synchronizers takes the synchronizer's output as a
       synchronous reset, so it cannot be reset at that edge, as "the first
       rising edge after the pin falls" said.
     - minor
     - The synchronizers clear with the pin, and the constraints bound the
       pin's path to them within one core cycle, so a domain is reset at the
       first or the second rising edge after the pin falls. Section Resets
       now says so, with the ready and open outputs low from that edge and a
       transfer at either edge possibly lost. The plan, the integration notes
       and the hand-off note refer to it.
     - not covered by a test
   * - R7-10
     - The ``rrq`` texts left open the order of translation requests that
       fall due in the same cycle, whether STATUS bit 4 includes a new
       binding's first request, and whether the issue pause holds a bind that
       waits behind waiters.
     - editorial
     - The order is free (the design sends the lowest tag first, which is not
       promised). Bit 4 is set while any translation request waits to leave,
       a binding's first request included. The issue pause (CONTROL bit 0)
       holds such a bind as a paused stream does. Sections Normal operation
       and Events that meet and the STATUS row say so.
     - not covered by a test
