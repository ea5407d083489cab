Bench coverage and mutants
==========================


Both levels run the same bench, rob_tb with its reference model, twelve runs. The slice
level takes its mutants from u_slice0 only. Every figure below comes from the sign-off
command, ``--only coverage,mutants``, one run at a time on the loaded machine, with -j 3
from the second run on.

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

What the bench gained
---------------------

- Every run: iss_open and rrq_open, once risen, must stay high until the next core reset.
- Every run, added after the second slice run: the reference model rejects a re-request
  for a tag whose translation is still outstanding at the host (interface specification,
  Rules settled by the protocol models), and both resets now fall 0.1 ns after time zero,
  so that the reset synchronizers see a falling edge from any start state.
- +test=csr: every stream attribute is written to a relaxed value other than its reset
  value, with a sample of streams without a slot, and a third of them is read back. The
  reset-value sweep reads another third. At the end every stream is relaxed and, twice
  over, each stream gets a head on a held tag and a second request on a translated one:
  every second must issue while every head waits, which also shows each attribute write,
  and REWIND_COUNT must stay 0 with no invalidation. The issued runs this leaves behind
  the heads are freed by the walk. The read-back was cut to a third after the sign-off
  runs, to keep the twelve runs clear of their 40 s.
- +test=bind: every tag is bound and used by one to three requests, in rising tag order,
  then in falling order, then bound once more. A waiter count that fails to return to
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
- +test=races: completions of 128 pending tags, one per walker position, are delivered two
  cycles apart (two rounds, one cycle shifted) over a walk that covers them, so that one
  of them meets the compare of its own tag. The rewind phase now has an ordered and a
  relaxed stream in every slice with releases in flight.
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

Top level, survivors of the first run, of the second and of the full make signoff runs (top back end, runs 15 and 17):

.. list-table::
   :header-rows: 1

   * - mutant
     - level
     - change
     - fate
   * - 3
     - top, all
     - empty mark of a stream set on another stream of slice 3
     - caught by onestream (stream isolation)
   * - 4
     - top, all
     - free map takes a busy bank's candidate when no other bank has one
     - caught by onestream (full slices)
   * - 9
     - top, all
     - issued-run walk of slice 2 starts at the head's even neighbour
     - caught by csr (relaxed pass)
   * - 10, 94
     - top, all and control
     - attribute write of one stream of slice 1 lost
     - caught by csr (every stream written)
   * - 15
     - top, all
     - one stream of slice 0 always counted above the last grant
     - caught by onestream (round-robin watch)
   * - 26
     - top, all
     - free map misses a group with one free entry in slice 2
     - caught by onestream (full slices)
   * - 97
     - top, control
     - issued-run walk of slice 1 never reads
     - caught by csr (relaxed pass)
   * - 105
     - top, control
     - a relaxed stream of slice 3 always grants its first slot
     - caught by csr (relaxed pass)
   * - 20
     - top, all
     - open_delay bit 1 forced high, so the ports open up to two cycles early after a core reset
     - survivor: the slices and every unit behind a port are out of reset by then, so no transfer is lost and nothing the specification fixes changes; it only says the ports open a few cycles after the pin
   * - 23
     - top, all
     - second stage of the slices' reset synchronizer not reset, so the slices never see the core reset
     - survivor, a listed miss: a bench check on the slices' reset inputs caught it, but reached inside the design, which the sign-off's design check refuses, so it was taken out again; no run at the ports shows it yet
   * - 24
     - top, all
     - first stage of the core reset synchronizer not reset
     - survivor: the release can come one edge earlier, which the specification leaves open ("a few cycles")
   * - 104
     - top, control
     - reset value of every release FIFO slot's drop mark stuck at 1
     - survivor: each slot's drop mark is written together with the beat that fills it, and a head is read only while the FIFO holds a beat, so the reset value is never read
   * - 29
     - top, all
     - waiter count of one tag written by the issues of the tag 64 away
     - answered after the run: in rising order only, the other tag's last issue left the count at zero; the falling-order round and the final bind round now leave it standing and hold the bind; shown at the next top run
   * - 93
     - top, control
     - candidate of bank 2 of slice 3 updated only when not searched
     - survivor: it matters only when bank 2 is chosen in two cycles running, which needs a nearly full slice; the full-slice phase runs on slices 0 to 2, and adding slice 3 costs about a second of the run budget
   * - 102
     - top, control
     - release data register of slice 3 loaded every cycle
     - survivor: it reloads the same word between releases; it differs only when a read took its entry from the write buffer and the buffer drains in the next cycle with no read behind it, which our runs did not reach
   * - 103
     - top, control
     - rewind rebuild reads the bank for second-slot records instead of heads (slice 3)
     - survivor: the rebuilt head takes the tag of the bank's last read word; with the tags our rewinds use that gives extra releases that the issue check rewinds, and REWIND_COUNT has no exact expected value
   * - 110
     - top, control
     - stale mark lost for a release written in the cycle of an epoch step or purge
     - survivor: the protocol models found the stale mark redundant with the tag check at issue and the write-through table read (Protocol models, finding 11), so it only removes rewinds, which the specification does not count exactly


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
     - survivor: the write lands half a cycle later from data that holds for the whole cycle, so the attribute reads the same from the next rising edge on
   * - 14
     - slice, all
     - pair detection of one entry in group 8 of bank 3 of the free map lost
     - survivor: it hides a group only when that group holds its bank's candidate and exactly one more free entry and no other group of the bank has one, which the full-slice phase did not reach
   * - 15
     - slice, all
     - '~w0_valid' dropped from a stream's refill need
     - survivor: a window never holds its second slot without its first, so the need term is unchanged in every state the slice reaches; the proof did not finish within its minute
   * - 20
     - slice, all
     - release of entry 139 of bank 0 applied in every cycle that names it
     - survivor: it frees that entry again only while it is live and is the next record to be handled, and a second allocation of it has to be released before the first; our full slices did not meet that timing
   * - 103
     - slice, control
     - end of the issued-run walk inverted
     - survivor: the walk frees the head and stops, so each issued run leaks its entries together with their credits; top and slice stay consistent and only the slice's capacity shrinks, which only a run that fills a slice after relaxed streams would show


Design faults
-------------

None found against the specification in this work. The earlier entries of the failure
list are both closed.
