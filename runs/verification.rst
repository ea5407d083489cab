Bench coverage and mutants
==========================


Both levels run the same bench, rob_tb with its reference model, twelve runs. The slice
level takes its mutants from u_slice0 only. Every figure below comes from the sign-off
command, with the checks that each item names, on the loaded machine; items 1 to 5 ran
``--only coverage,mutants`` one at a time, with -j 3 from the second run on.

1. First top run, bench as it stood first.

   - Coverage: lines 100% (1050 of 1050), branches 99.75% (400 of 401). The one branch
     not reached is the hit_tail arm of the link read bypass (rob_link_store).
   - Mutants, all: 21 of 30 caught (70%, bar 85%). Control: 13 of 20 caught (65%, bar 70%).
   - Run time 2014 s for the mutants, 190 s for coverage, 33.6 minutes in all.

2. First slice run: the bench did not build. The slice design lists the top's RTL as bench
   files, and the top's register file needs our own model of fakeregfile_128x64, which only
   the top's configuration names as a macro model. The model file is now a bench file of
   the slice design. The slice runs go to build/signoff/rob_slice.verif, because a full
   sign-off of the slice held build/signoff/rob_slice at the time.

3. Second top run, bench with the additions below except the falling-order and final bind
   rounds of the all-tags phase in +test=bind, which came after it.

   - Coverage: lines 100% (1049 of 1049), branches 100% (399 of 399), with the hit_tail arm
     excluded (2 points, reason in the configuration).
   - Mutants, all: 27 of 30 caught (90%, bar 85%), 1 proved equivalent, 1 set aside.
     Control: 16 of 20 caught (80%, bar 70%), 1 set aside.
   - Run time 1771 s for the mutants, 472 s for coverage, 29.6 minutes in all.
   - The final bench's twelve runs simulate 146 us against 127 us before. Locally they
     took 30.1 s of processor time together on the loaded machine, where the bench as it
     stood had taken 24.4 s on a quiet one.

4. Second slice run, bench of the second top run plus the falling-order and final bind
   rounds of +test=bind.

   - Coverage: lines 100% (493 of 493), branches 100% (196 of 196), hit_tail arm excluded.
   - Mutants, all: 26 of 30 caught (86.7%, bar 85%). Control: 19 of 20 caught (95%, bar 70%).
   - Run time 668 s for the mutants, 325 s for coverage, 11.2 minutes in all.
   - The twelve runs took 19.1 s together in the mutant harness, with no mutant on.

5. Final bench, `--only bench` at the top: all twelve runs pass (16 of 16 items), 33.2 s
   of simulation together against the 40 s allowed. The same check on the slice, one
   step earlier with the full attribute read-back, passed at 38.8 s, which is why the
   read-back was cut. Coverage and mutants were not run again on the final bench: its
   last changes are the re-request check, the reset edge and the shorter read-back.

6. Mutant runs at both levels on the bench as it stood, ``--only mutants -j 4``, to fix the
   draw that this round answers.

   - Top: all 27 of 30 caught (90%), 1 proved equivalent, 1 set aside; control 16 of 20
     (80%). Survivors 20, 23, 29, 93, 102, 103 and 104. Run time 1114 s.
   - Slice: all 26 of 30 caught (86.7%); control 19 of 20 (95%). Survivors 8, 14, 15, 20
     and 103. Run time 426 s.
   - Each new case was then tried against these survivors with the mutant bench that the
     sign-off command had built, compiled again with the new bench by its own command
     line, all twelve runs with the survivor switched on and with no mutant on.

7. Runs of CI's function checks at both levels with the new bench,
   ``--only lock,design,bench,coverage,mutants -j 4``, both at once on the loaded machine.
   The lock check failed at both levels because the branch had been started before the
   die-area goals joined the locked limits; after the branch was brought onto them, the
   lock, design and bench checks were run again (item 8).

   .. list-table::
      :header-rows: 1

      * - level
        - mutants, all
        - mutants, control
        - lines, branches
        - bench runs
      * - top, before (items 3, 5 and 6)
        - 27 of 30 (90%)
        - 16 of 20 (80%)
        - 100%, 100%
        - 33.2 s
      * - top, after
        - 29 of 30 (96.7%), 1 proved equivalent, 1 set aside
        - 18 of 20 (90%)
        - 100% (1048), 100% (401)
        - 42 s
      * - slice, before (items 4, 5 and 6)
        - 26 of 30 (86.7%)
        - 19 of 20 (95%)
        - 100%, 100%
        - 38.8 s, on an earlier bench
      * - slice, after
        - 29 of 30 (96.7%)
        - 20 of 20 (100%)
        - 100% (493), 100% (196)
        - 40 s

   - Survivors left: top 23, 102 and 104, slice 15. Each is argued equivalent below.
   - Run time at the top 1314 s for the mutants, 466 s for coverage, 417 s for the bench
     check; at the slice 715 s, 500 s and 501 s.
   - The bench check passed at both levels with the note "the runs took 42 s in all; over
     40 s makes gatesim and mutants slow" (40 s at the slice). The runs simulate 151 us
     against 138 us before; on one loaded machine the Verilator runs took 35.5 s of
     processor time against 31.4 s for the bench as it stood.
   - The reference model's fixed case of REWIND_COUNT was narrowed after these runs (at
     most eight waiting requests per slice, all translated and on enabled streams). It
     only leaves the count open in more cases, and the races case still expects exactly
     one rewind, so the figures stand; bash tb/run_bench.sh passed all twelve runs on the
     final bench (46.2 s wall on the loaded machine).

8. The branch brought onto the locked limits with their die-area goals, then CI's
   function checks again at both levels on the final tree,
   ``--only lock,design,bench,coverage,mutants -j 4``, both at once. Every check passes.

   - Top: mutants, all 29 of 30 caught (96.7%), 1 proved equivalent, 1 set aside; control
     18 of 20 (90%). Survivors 23, 102 and 104. Lines 100% (1048 of 1048), branches 100%
     (401 of 401). The runs took 37.5 s together, with no note. Run time 1204 s for the
     mutants, 496 s for coverage, 346 s for the bench check.
   - Slice: mutants, all 29 of 30 (96.7%); control 20 of 20 (100%). Survivor 15. Lines
     100% (493 of 493), branches 100% (196 of 196). The runs took 35.8 s together. Run
     time 617 s for the mutants, 415 s for coverage, 414 s for the bench check.
   - Before it, ``--only lock,design,bench`` at both levels had passed with 38.3 s and
     36.9 s of runs.
   - The simulator passed latency, faults, races, core_reset, cfg_reset, bind, csr and
     onestream on the final bench; workload, inval, credits and stress were not run in it.

What the bench gained
---------------------

- Every run: iss_open and rrq_open, once risen, must stay high until the next core reset.
- Every run: req_ready, inv_ready, iss_open and rrq_open must be low up to core_clk edge
  4 after core_rst_n rises and all high at edge 5 (interface specification, Resets).
  +test=core_reset also requires a request, an invalidation and both credits to be taken
  in that first open cycle, and a control read held through a core reset to be
  acknowledged three or four cfg_clk edges after the core's access edge. +test=cfg_reset
  requires the first control read after cfg_rst_n to be acknowledged as if first sampled
  at cfg_clk edge 3, with the latency of a read in normal operation.
- The reset synchronizer asserts that its output is low at every clock edge at which its
  input is low. A second stage that holds its value through a reset (hand-made copy of
  rob_reset_sync, +test=core_reset) stops the run in Verilator and in the simulator; a
  first stage left unreset opens the ports at edge 4 and fails the edge check in both.
- Every run, added after the second slice run: the reference model rejects a re-request
  for a tag whose translation is still outstanding at the host (interface specification,
  Rules settled by the protocol models), and both resets now fall 0.1 ns after time zero,
  so that the reset synchronizers see a falling edge from any start state.
- +test=csr: every stream attribute is written to a relaxed value other than its reset
  value, with a sample of streams without a slot, and a fifth of them is read back. The
  reset-value sweep reads another fifth. At the end every stream is relaxed and, twice
  over, each stream gets a head on a held tag and a second request on a translated one:
  every second must issue while every head waits, which also shows each attribute write,
  and REWIND_COUNT must stay 0 with no invalidation. The issued runs this leaves behind
  the heads are freed by the walk, and slice 0 must then take exactly its 1024 entries
  and the two of the input buffer before req_ready falls. The read-back was cut to a
  third after the sign-off runs, and to a fifth with the capacity check, to keep the
  twelve runs clear of their 40 s.
- +test=bind: every tag is bound and used by one to three requests, in rising tag order,
  then in falling order, then bound once more. Before the last round, each tag and the
  tag 64 away are mixed at random on one stream that issues as fast as it receives. A waiter count that fails to return to
  zero holds the next bind at the port. Then a request is accepted one to six cycles
  before and up to five cycles after its tag's completion, once on an empty stream and
  once behind two requests, so that it enters the window by a refill.
- +test=onestream: streams of each slice whose local number has an even count of ones
  keep a backlog behind held tags while the others are emptied and refilled. Then all
  192 streams get four requests under the issue pause, and after the pause every stream
  must issue once in each round of its slice (round-robin watch, margin of four reads).
  Last, slices 0, 1 and 2 are each filled to 1024 entries in twelve groups of four
  streams behind held tags; each time the full slice stops the request port one group's
  tag is let go, so that freed entries all over the slice are taken again at once.
- +test=latency: slice 0 is filled from reset, when request k takes entry
  256 * (k % 4) + k / 4, so that entries 900 and 901 alone come free, and two requests
  sent back to back must take both. Then the same pause is written to local streams 21
  and 20 of slice 0 with equal backlogs, and both must stop after the same read.
- +test=faults: slice 0 is filled from reset under the issue pause so that entry 139
  heads a stream and waits in the top for its notice while more requests are allocated
  in its bank.
- +test=races: completions of 128 pending tags, one per walker position, are delivered two
  cycles apart (two rounds, one cycle shifted) over a walk that covers them, so that one
  of them meets the compare of its own tag. The rewind phase now has an ordered and a
  relaxed stream in every slice with releases in flight. Releases of two ordered streams
  of slice 3 wait in the top under the issue pause while an invalidation purges the first
  stream's tag, whose new translation is held; REWIND_COUNT must then read exactly 1
  (interface specification, Rewind count).
- +test=faults: a bind faulted at the request port with its completion held, bound again
  for another page one to four cycles after that completion has come in.

Cases for the testbench from the protocol models
------------------------------------------------

We follow the specification where the cases go further. It lets the engine bind a tag
again only after the old binding's completion has arrived, so M1 rebinds one to four
cycles after that completion (+test=faults), and M2 is the bind held behind waiters.

.. list-table::
   :header-rows: 1

   * - case
     - run and phase
   * - M1
     - faults: faulted bind, completion held, rebound one to four cycles after it
   * - M2
     - bind: bind held while an old waiter sits behind an untranslated head, also with the completion sent early
   * - M3, M4, P3
     - races: completions swept two cycles apart across the walk; completions around a covering invalidation from three cycles before it to after its inv_done
   * - M5
     - races: issue credits starved across an invalidation; rewinds with several entries in flight
   * - M6, P6
     - races: rewinds with an ordered and a relaxed stream of every slice in flight
   * - M7, P14
     - inval: every tag covered, walks starting at many walker positions, every tag requested after inv_done
   * - M8, P4, P9
     - races: random traffic against invalidations; the reference model rejects any read that uses a translation after the inv_done that covered it
   * - P5, P10
     - races: relaxed stream A to E with A untranslated, B issued, C rewound
   * - P7
     - bind: request accepted around its tag's completion, on an empty stream and by a refill
   * - P8
     - onestream: one ordered stream with a backlog at one read per cycle while it appends
   * - P15
     - inval: invalidations joining during a walker pause, one inv_done each
   * - P17
     - not visible at the top's ports (entry credits run between top and slice); the relaxed runs in +test=csr free their issued runs through the walk and the slices are refilled afterwards


Survivors and their fates
-------------------------

The numbers are those of the current draw (runs 6 and 7). Top mutants 24 and 110 of the
earlier draws, the first synchronizer stage of the core reset left unreset and the stale
mark lost for a release written in the cycle of an epoch step, are not drawn now. Their
entries are kept below with what now answers them.

Top level:

.. list-table::
   :header-rows: 1

   * - mutant
     - level
     - change
     - fate
   * - 20
     - top, all
     - open_delay bit 1 forced high, so the ports open two edges early after a core reset
     - caught by every run: the ready and open outputs must rise at core_clk edge 5 after
       core_rst_n rises (interface specification, Resets), and they rise at edge 3
   * - 24 (earlier draws)
     - top, all
     - first stage of the core reset synchronizer not reset
     - answered by the same check: the ports open at edge 4. Seen with a hand-made copy of
       the synchronizer in both simulators, not in a sign-off draw
   * - 23
     - top, all
     - second stage of the slices' reset synchronizer without its asynchronous reset, so
       it follows the first stage at the next clock edge
     - survivor, equivalent: the slices enter reset one core_clk edge later and leave it
       at the same edge as before, also for a reset pulse that sees no edge, since the
       second stage still takes the first stage's 0 at the next edge. The one extra edge
       in which the slices run on can change only state that their reset clears at the
       edge after, and the SRAM words and unreset data registers, which hold arbitrary
       values after any reset and are always written before they are read. The top,
       whose synchronizer is not changed, drops every slice output in both of those
       cycles. The new assertion in rob_reset_sync catches a second stage that holds its
       value through the reset, but the mutant check reads the RTL without assertions,
       so it cannot catch this mutant
   * - 29
     - top, all
     - the cancel term of tag 38's waiter count compares with tag 102 (bit 6 inverted)
     - caught by bind: a raise of tag 38 in the cycle of a read of tag 102 is lost, so the
       count underflows and the last bind round holds. The earlier reason was wrong, since
       only the cancel term changes; the new phase mixes every tag with the tag 64 away
       on one stream that issues as fast as it receives
   * - 93
     - top, control
     - candidate of bank 2 of slice 3 updated only when not searched
     - caught by onestream: the full-slice phase now also runs on slice 3
   * - 102
     - top, control
     - release data register of slice 3 loaded every cycle
     - survivor, equivalent at the top's ports: a release beat is loaded in the cycle
       before rel_valid rises in both designs, so the register differs only while
       rel_valid is low. The top takes rel_data into its port register every cycle but
       writes it into a release FIFO slot, with its stale mark, only with rel_valid, and
       a marker's data is never read. No directed case can show it, so none was added
   * - 103
     - top, control
     - rewind rebuild reads the bank for second-slot records instead of heads (slice 3)
     - caught by races: REWIND_COUNT now has an exact value after an invalidation under
       the issue pause (interface specification, Rewind count), and reads 13 against 1
   * - 104
     - top, control
     - reset value of every release FIFO slot's drop mark stuck at 1
     - survivor, equivalent: both FIFO pointers reset to slot 0, a slot is read only while
       the count is not zero, and every slot between the pointers was written since the
       reset, which writes its drop mark. The drop mark is read nowhere else
   * - 110 (earlier draws)
     - top, control
     - stale mark lost for a release written in the cycle of an epoch step or purge
     - not drawn now. A listed miss if drawn again: it is not equivalent, since it lowers
       REWIND_COUNT, but the count in traffic depends on internal positions that the
       specification now states it does not fix (Rewind count), and the tag check at
       issue keeps every read correct

Slice level (mutants inside u_slice0):

.. list-table::
   :header-rows: 1

   * - mutant
     - level
     - change
     - fate
   * - 8
     - slice, all
     - clock of the attribute gate of local stream 20 inverted
     - caught by latency: the attribute flop takes the write half a cycle early, so the
       stream sees it one choice earlier (the earlier reason had the direction wrong). The
       same pause written to local streams 21 and 20 of slice 0, each with a backlog that
       releases one read per cycle, stops stream 21 after 16 reads and stream 20 after 15
   * - 14
     - slice, all
     - pair detection of entry 901 (group 8 of bank 3) lost in the free map
     - caught by latency: slice 0 is filled from reset so that entries 900 and 901 alone
       are freed, and two requests sent back to back must take both; the second finds no
       candidate
   * - 15
     - slice, all
     - '~w0_valid' dropped from a stream's refill need
     - survivor, equivalent: after reset both window valid bits are 0, and every branch
       of the window update keeps w1_valid low unless w0_valid is high (a rebuild, a load
       into an empty stream and a load into a free first slot clear w1_valid; a shift
       moves w1 to w0 and sets w1 only with a load when w1 was valid; otherwise w0 holds
       and w1 only loses its grant or gains a load when w0 is valid). So ~w0_valid implies
       ~w1_valid in every reachable state and the need term is unchanged. Scan shift,
       which can load any state, is held off in the mutant check
   * - 20
     - slice, all
     - release of entry 139 of bank 0 applied in every cycle that names it
     - caught by faults: slice 0 is filled from reset under the issue pause so that entry
       139 heads a stream and waits in the top, and further requests in its bank take it
       a second time
   * - 103
     - slice, control
     - end of the issued-run walk inverted
     - caught by csr: after the relaxed passes slice 0 must take 1024 requests and the
       input buffer two more before req_ready falls

Weaknesses
----------

- The equivalence of top 23, 102 and 104 and slice 15 is argued here. The sign-off's
  proof did not finish on any of them within its minute, so they still count as
  survivors in its figures.
- The assertion in rob_reset_sync is not seen by the mutant check, which reads the RTL
  without assertions. It was shown to fail only with a hand-made copy of the
  synchronizer, in Verilator and in the simulator.
- The cases for slice mutants 14 and 20 rely on the order in which a slice hands out
  entries after reset. They check that order only through their own outcome, so a change
  of the free map's search would make them pass without reaching their state.
- The attribute timing case compares two streams of one slice. It shows a write that
  lands one cycle early or late on one stream, not a delay common to all streams.
- The twelve runs took 40 s and 42 s together in the bench checks of run 7, while other
  builds shared the machine, and 35.8 s to 38.3 s in run 8. That is close to the tool's
  40 s guideline, above which gatesim and mutants slow down.

Design faults
-------------

None found against the specification in this work. The earlier entries of the failure
list are both closed.
