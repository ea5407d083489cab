Sardonyx-ROB interface specification
====================================

Sardonyx-ROB sits between the descriptor engine and the PCIe controller of the
DMA read engine. It queues read requests by stream, waits for each request's
address translation, and issues translated reads in each stream's order at up
to one 64-byte read per core clock cycle (64 GB/s at 1.0 GHz).

This note gives what is seen at the ports and registers of ``rob_top`` and of
the hardened slice ``rob_slice``. The Sardonyx-ROB plan gives the structure
and the floorplan. Bit fields are listed from the least
significant bit up. All ports are synchronous to ``core_clk`` except the
control port, which runs on ``cfg_clk``.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Description
   * - ``core_clk``
     - in
     - 1
     - north
     - Core clock, 1.0 GHz
   * - ``core_rst_n``
     - in
     - 1
     - north
     - Core reset, active low, asserted asynchronously
   * - ``cfg_clk``
     - in
     - 1
     - north
     - Control port clock, 200 MHz, asynchronous to ``core_clk``
   * - ``cfg_rst_n``
     - in
     - 1
     - north
     - Control port reset, active low, asserted asynchronously
   * - ``req_valid``
     - in
     - 1
     - west
     - Request valid
   * - ``req_data``
     - in
     - 160
     - west
     - Request, see Request layout
   * - ``req_ready``
     - out
     - 1
     - west
     - Request accepted when high together with ``req_valid``
   * - ``cpl_valid``
     - in
     - 1
     - east
     - Translation completion valid, always accepted
   * - ``cpl_data``
     - in
     - 96
     - east
     - Completion, see Completion layout
   * - ``inv_valid``
     - in
     - 1
     - east
     - Invalidation valid
   * - ``inv_data``
     - in
     - 96
     - east
     - Invalidation, see Invalidation layout
   * - ``inv_ready``
     - out
     - 1
     - east
     - Invalidation accepted when high together with ``inv_valid``
   * - ``inv_done``
     - out
     - 1
     - east
     - One cycle high for each finished invalidation, in acceptance order
   * - ``rrq_valid``
     - out
     - 1
     - east
     - Translation request valid, one cycle per request
   * - ``rrq_data``
     - out
     - 96
     - east
     - Translation request, see Re-request layout
   * - ``rrq_credit``
     - in
     - 1
     - east
     - One re-request slot returned per cycle high
   * - ``rrq_open``
     - out
     - 1
     - east
     - High once the re-request credit counter is out of reset
   * - ``iss_valid``
     - out
     - 1
     - east
     - Translated read valid, one cycle per read
   * - ``iss_data``
     - out
     - 128
     - east
     - Translated read, see Issue layout
   * - ``iss_credit``
     - in
     - 1
     - east
     - One issue slot returned per cycle high
   * - ``iss_open``
     - out
     - 1
     - east
     - High once the issue credit counter is out of reset
   * - ``csr_req``
     - in
     - 1
     - north
     - Control port request, four-phase
   * - ``csr_write``
     - in
     - 1
     - north
     - 1 for a write, 0 for a read
   * - ``csr_addr``
     - in
     - 12
     - north
     - Register word address
   * - ``csr_wdata``
     - in
     - 32
     - north
     - Write data
   * - ``csr_ack``
     - out
     - 1
     - north
     - Control port acknowledge, four-phase
   * - ``csr_rdata``
     - out
     - 32
     - north
     - Read data, valid while ``csr_ack`` is high
   * - ``scan_en``
     - in
     - 1
     - south
     - Scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 20
     - south
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 20
     - south
     - Scan chain outputs

Every port except the clocks, resets and scan ports is registered in the spine
with no logic between the pin and its first or last flip-flop.

Timing budgets at the pins, counted from the mean clock arrival at the port
registers, are:

.. list-table::
   :header-rows: 1

   * - Interface
     - Outside delay (ps of 1000)
   * - ``req_*``
     - 450 in and out
   * - ``cpl_*``
     - 550 in
   * - ``inv_*``
     - 550 in and out
   * - ``rrq_*``
     - 550 in and out
   * - ``iss_*``
     - 500 in and out
   * - ``csr_*``
     - 2000 in and out, on ``cfg_clk``

Request layout
--------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 63:0
     - ``va``
     - Virtual byte address
   * - 83:64
     - ``pasid``
     - Process address space ID
   * - 92:84
     - ``stream``
     - Stream number
   * - 100:93
     - ``tag``
     - Translation tag, 0 to 255
   * - 101
     - ``bind``
     - First request of a new binding of ``tag``
   * - 108:102
     - ``length``
     - Read length in bytes, 1 to 64
   * - 126:109
     - ``read_id``
     - Read ID, returned with the read
   * - 142:127
     - ``requester_id``
     - PCIe requester ID
   * - 145:143
     - ``tc``
     - PCIe traffic class
   * - 148:146
     - ``attr``
     - PCIe attributes (bit 0 no-snoop, bit 1 relaxed ordering, bit 2 ID-based ordering)
   * - 159:149
     - ``tph``
     - TPH hint (bit 0 present, bits 2:1 processing hint, bits 10:3 steering tag)

Completion layout
-----------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 7:0
     - ``tag``
     - Translation tag
   * - 59:8
     - ``page``
     - Translated page, address bits 63:12
   * - 60
     - ``read``
     - Read permitted
   * - 61
     - ``write``
     - Write permitted, not used by the block
   * - 62
     - ``execute``
     - Execute permitted, not used by the block
   * - 63
     - ``privileged``
     - Privileged translation, not used by the block
   * - 64
     - ``global``
     - Global mapping, not used by the block
   * - 65
     - ``no_snoop``
     - Reads through this translation set the no-snoop attribute
   * - 66
     - ``untranslated_only``
     - The page may only be reached untranslated
   * - 67
     - ``size``
     - Large-page flag, not used by the block (each 4 KB page is translated alone)
   * - 70:68
     - ``ama``
     - Address memory attributes, not used by the block
   * - 74:71
     - ``status``
     - Completion status, 0 is success
   * - 75
     - ``poisoned``
     - Poisoned completion
   * - 95:76
     - ``pasid``
     - PASID of the translation, not checked by the block

A completion is a translation fault when ``status`` is not 0, ``poisoned`` is
set, ``untranslated_only`` is set or ``page`` bits 51:47 are not all zero (the
issue bus carries 59-bit physical addresses). A completion that is not a fault
but has ``read`` clear is a permission fault.

Invalidation layout
-------------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 43:0
     - ``page``
     - Virtual page, address bits 55:12
   * - 63:44
     - ``pasid``
     - PASID
   * - 95:64
     - ``mask``
     - Page bits 31:0 that the comparison ignores, where set

A tag matches an invalidation when the tag is valid or pending, its PASID
equals ``pasid``, and its virtual page equals ``page`` in every bit that
``mask`` does not ignore. Page bits 43:32 are always compared.

Re-request layout
-----------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 7:0
     - ``tag``
     - Translation tag, for the first translation of a new binding or a re-request
   * - 51:8
     - ``page``
     - Virtual page, address bits 55:12, as bound
   * - 71:52
     - ``pasid``
     - PASID, as bound
   * - 87:72
     - ``epoch``
     - Epoch when the beat left the block
   * - 94:88
     - ``waiters``
     - Waiter count of the tag when the beat left the block
   * - 95
     - ``late``
     - 1 when a request without bind on a purged tag raised it, 0 when a bind, the invalidation walker or a discarded completion raised it

Issue layout
------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 58:0
     - ``address``
     - Physical byte address, zero when ``status`` is not 0
   * - 65:59
     - ``length``
     - Read length in bytes, as requested
   * - 83:66
     - ``read_id``
     - As requested
   * - 92:84
     - ``stream``
     - As requested
   * - 108:93
     - ``requester_id``
     - As requested
   * - 111:109
     - ``tc``
     - As requested
   * - 114:112
     - ``attr``
     - As requested, with bit 0 also set by the ``no_snoop`` of the translation the read used (every status but 1)
   * - 125:115
     - ``tph``
     - As requested
   * - 127:126
     - ``status``
     - 0 good, 1 request fault, 2 translation fault, 3 permission fault

The physical address is the translated page bits 46:0 followed by the request
address bits 11:0.

Output data
-----------

``iss_data`` and ``rrq_data`` change only in cycles where their valid output
is high, and hold their value otherwise. ``csr_rdata`` changes only in the
cycle where ``csr_ack`` rises, and is 0 for a write. A reset of their own
domain may also change all three.

Streams
-------

The block has ``4 x STREAMS`` streams, with ``STREAMS`` streams per slice
(48 in this release, see the CONFIG register). Stream ``s`` belongs to slice
``s % 4`` as local stream ``s / 4``. Each stream is ordered or relaxed and
enabled or paused by its attribute register.

Normal operation
----------------

A request is accepted in a cycle where ``req_valid`` and ``req_ready`` are both
high. Before then the sender may lower ``req_valid`` or change ``req_data``.
``req_ready`` comes from a register, and the two-entry input buffer
behind it lets a sender that keeps ``req_valid`` high transfer one request per
cycle.

Each accepted request is handled in acceptance order as follows.

- A request for a stream at or above ``4 x STREAMS`` is dropped and counted in
  DROP_COUNT. Nothing is issued for it, and its ``bind`` flag binds nothing.
- A request with ``va`` bits 63:56 not all zero, a ``length`` of 0 or above 64,
  ``va[11:0] + length`` above 4096, or no ``bind`` on a tag that has not been
  bound since reset is a request fault. It is queued in its
  stream and issued in order with status 1 and a zero address. It does not wait
  for its tag and is not counted as a waiter. Its ``bind`` flag still binds the
  tag.
- Any other request is queued in its stream as a waiter on its tag. It becomes
  eligible once its tag is translated, good or faulted.

A request with ``bind`` set starts a new binding of its tag. The bind takes
effect once the request leaves the head of the input buffer. The block then
clears the tag's translation and state, records the request's virtual page
(``va[55:12]``) and PASID as the tag's address, marks the tag pending and
requests the translation itself, with one beat on the re-request port
(``late`` 0). The descriptor engine sends no translation requests, and the
host answers every ``rrq_valid`` beat with one completion, except a beat sent
before a core reset (see Resets).

The request at the head of the input buffer waits, and every request behind it
waits with it, in these cases:

- a bind request, while its tag has waiters or is pending (its translation
  requested or about to be, a flagged tag and a tag with its re-request bit
  set included), and in every cycle in which the invalidation walker purges a
  tag
- a request that is neither a bind nor a request fault, while its tag's waiter
  count is 127
- any request, until its slice has an entry credit

A dropped request waits for none of these. ``req_ready`` falls once the buffer
is full, so the sender then waits behind the held request.

The engine may send a bind for a tag at any time. A bind on a tag that is
still in use holds the request port until the tag is free. A bind held behind
waiters on a paused stream, or while the issue pause (CONTROL bit 0) is set,
holds it until software enables that stream or clears the pause. For
throughput the engine should therefore bind a tag again only once the tag's
earlier requests have issued.

A completion for a pending tag that is not flagged writes the tag's
translation and makes it valid. Every request waiting on it becomes eligible,
with the translation's fault or permission status if it has one. A completion
for a flagged tag is discarded (see Invalidation). Any other completion, for a
tag that is not pending, is a stray. It is dropped and counted in STRAY_COUNT.
No completion is kept for a later binding.

Ordered streams issue in acceptance order. A relaxed stream may issue either
of its two oldest unissued requests once translated, and when the oldest is
not translated it issues the second oldest once that one is. At every issue of
a read from a relaxed stream, at most one older request of that stream is
still unissued. A paused stream (enable 0) releases nothing and keeps queuing.

The block issues a read in a cycle where it holds an issue credit. Each issued
read carries the request's fields, the physical address and a status, and
lowers its tag's waiter count. Every accepted request that is not dropped is
issued exactly once.

Latency
~~~~~~~

A request on an empty stream whose tag is already valid reaches ``iss_valid``
at most 16 cycles after the cycle in which it was accepted, when issue credits
are available, no earlier request waits at the request port and no other
release is queued in the merge. Under load the round-robin choice among busy
streams can take longer.

Credits
~~~~~~~

``iss_valid`` and ``rrq_valid`` are never held at the pin. Each uses one credit,
and each cycle with ``iss_credit`` or ``rrq_credit`` high returns one. The
counters are zero after reset. ``iss_open`` and ``rrq_open`` are registered
outputs that are low in reset and rise once their counter counts. The receiver
returns its slots only after the matching output has risen, and from then on in
any cycle, the first one included. A credit returned while the output is low is
lost. A receiver holds at most 255 slots of each port.

Invalidation
~~~~~~~~~~~~

An invalidation is accepted in a cycle where ``inv_valid`` and ``inv_ready``
are both high, and advances the epoch by one. Before then the sender may lower
``inv_valid`` or change ``inv_data``. At most four invalidations are
outstanding (accepted and not done), and ``inv_ready`` is low while four are.

One walker reads the tag table circularly, two tags per cycle, and compares
each valid or pending tag with every queued invalidation. A new invalidation
joins at the walker's current position and is finished when the walker returns
there.

- A matching valid tag is purged. It stops being translated in the top and in
  every slice. If it has waiters, it is re-requested. Otherwise it is marked
  purged, and the next request without bind on it re-requests it (``late``
  1). A bind clears the mark and sends only its own request (``late`` 0).
- A matching pending tag is flagged. Its next completion is discarded and
  counted in STRAY_COUNT, and the tag is then re-requested.
- Releases already on their way to issue that use a purged tag, or that were
  released under an older epoch, are rewound and issued again later in order.

``inv_done`` is high for one cycle for each finished invalidation, in
acceptance order. Consecutive high cycles are separate completions. When no
other invalidation queues behind it, an invalidation is done at most 300
cycles after acceptance. An invalidation covers every translation of a page
and PASID that it matches and that was requested (its ``rrq_valid`` beat left
the block) before the invalidation was accepted, whenever its completion
arrives. After its ``inv_done`` no read that uses a translation it covers is
issued.

The re-request port drains at up to one beat per cycle as credits allow and
does not hold up the walk.

Rules settled by the protocol models
------------------------------------

The Murphi models of the messages and of the slice and issue pipeline settled
these rules. The bench cases that show each one failing without it are listed
with the models.

- At most one translation of a tag is outstanding at the host. To keep it so,
  a bind waits while its tag is pending, and the block requests the new
  binding's translation itself (Normal operation). The re-request of a flagged
  pending tag leaves when its discarded completion arrives, not at the walk.
- The walker compares a tag in the cycle after it reads the tag's address
  word, and flags or purges it one or more cycles later, at its purge stage.
  A completion for a matching pending tag that is not flagged and arrives up
  to the purge cycle is taken, with the outcome given in Events that meet.
- An invalidation takes part in the walker's compares from the cycle after its
  acceptance and is finished once it has taken part at every position.
- A purge clears the tag's valid state for the issue check at the end of the
  purge cycle. ``inv_done`` follows at least one cycle later. The slices'
  tag copies need not be cleared by then, because the issue check does not
  trust them.
- The issue check runs in every cycle. A release whose tag is not valid is
  rewound at once, without waiting for a credit, and a release that waits for
  a credit is checked again in every cycle.
- The physical-page read returns a translation written in the same cycle.
- On a rewind notice the slice resets every stream, cancels a link read in
  flight, grants nothing in that cycle and sends the flush marker behind every
  release already granted.
- The issued entries of a relaxed stream always form one run directly behind
  its oldest unissued entry. The slice keeps the end of that run per stream,
  frees entries in list order and restarts a replay after the run.
- A retire notice for an entry that is not the oldest of an ordered stream is
  an error.

Events that meet
----------------

.. list-table::
   :header-rows: 1

   * - Events
     - Outcome
   * - Completion and request without bind on one tag in one cycle
     - The request sees the tag as translated. No request waits for a completion that has arrived.
   * - Completion on a matching pending tag that is not flagged, up to the cycle in which the walker purges the tag
     - The completion is taken and the tag then purged, unless a bind of the tag takes effect first. The tag is re-requested if it has waiters and marked purged otherwise. The completion is not counted in STRAY_COUNT.
   * - Completion on a pending tag flagged by an invalidation
     - The completion is discarded and the tag re-requested, whatever the walker does in that cycle. A purge of the tag then finds it pending and flags it again. The order between the invalidation and the completion at the ports is free.
   * - Completion for a tag whose bind waits in the input buffer
     - Handled under the old binding, as if no bind waited. The bind's hold sees the tag as it stood before any completion of the same cycle, so a pending tag holds the bind in the cycle of its completion. A completion that makes the tag valid lets the bind take effect one cycle later at the earliest, once the tag has no waiters.
   * - Completion in the cycle in which a bind of its tag takes effect
     - A stray. The completion sees the tag as it was before the bind, when it was not pending, and the new binding's translation has not been requested yet.
   * - Bind on a tag with waiters or a pending translation
     - The bind waits at the head of the input buffer, with every request behind it (Normal operation).
   * - Bind that takes effect while a walk is under way
     - No port shows the walker's position, so either outcome may occur, and both are correct. If the walk compares the new binding and it matches, the tag is flagged, its first completion is discarded and counted in STRAY_COUNT, and the tag is requested again. Otherwise the walk leaves the tag alone, because it compared the old binding and the new binding's translation is requested after the invalidation was accepted.
   * - Invalidation matching a pending tag whose translation request has not left yet (for want of an ``rrq`` credit, for example)
     - The tag is flagged. The request leaves once a credit returns, its completion is discarded and counted in STRAY_COUNT, and the tag is requested again.
   * - Request without bind on a purged tag
     - The request is queued and the tag re-requested with ``late`` set.
   * - Request without bind on a valid tag with no waiters, leaving the head of the input buffer in the cycle in which the walker purges the tag or the cycle before
     - One translation request either way. It has ``late`` 1 when the purge comes first and the request finds the tag purged, and ``late`` 0 when the purge counts the request as a waiter.
   * - Translation requests of several tags due in one cycle
     - They leave one per cycle as credits allow, in an order that is free.
   * - Append and release on one stream in one cycle
     - Both happen. Appends keep acceptance order.
   * - Rewind and retire notices
     - Handled in release order, one per slice per cycle.
   * - Two invalidations finishing at one walker position
     - Two ``inv_done`` cycles, in acceptance order.
   * - Attribute write to a stream with queued requests
     - A write taken at core edge W reaches the stream's choice in the cycle after edge W + 3. Releases granted before then still issue. Every stream takes an attribute write the same number of core cycles after the transfer reaches the core, so two streams with the same traffic in step with both clocks stop or change after the same read.
   * - Stream number without a slot
     - Dropped and counted. Attribute registers of such streams read 0 and ignore writes.

Control port
------------

The control port is a four-phase handshake on ``cfg_clk``:

1. The requester drives ``csr_addr``, ``csr_write`` and ``csr_wdata`` and
   raises ``csr_req``. They stay stable while ``csr_req`` is high.
2. The block performs the access and raises ``csr_ack``. For a read,
   ``csr_rdata`` is valid while ``csr_ack`` is high. For a write it is 0.
3. The requester lowers ``csr_req``.
4. The block lowers ``csr_ack``. A new request may start once ``csr_ack`` is
   low.

Addresses are word addresses. Unlisted addresses and undefined bits read 0,
and writes to them are ignored.
Counters count up, wrap at 2^32 and clear when written with any value.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x000 to 0x17F
     - STREAM_ATTR[s]
     - RW
     - 0x1
     - Bit 0 enable (0 pauses releases), bit 1 relaxed (0 ordered)
   * - 0x180
     - ID
     - RO
     - 0x524F4201
     - Block identifier
   * - 0x181
     - CONFIG
     - RO
     - 0x00000430
     - Bits 7:0 STREAMS, bits 15:8 number of slices
   * - 0x182
     - CONTROL
     - RW
     - 0x0
     - Bit 0 issue pause, no read or fault is issued while set, from the
       edges given in Counter freeze. Bit 1 counter freeze, no event is
       counted while set, see Counter freeze (from release 1.3; in release 1.2
       bit 1 reads 0 and writes to it are ignored)
   * - 0x183
     - STATUS
     - RO
     - 0x0
     - Bit 0 walker busy, bits 3:1 queued invalidations, bit 4 translation request waiting to leave (a new binding's first request included)
   * - 0x184
     - EPOCH
     - RO
     - 0x0
     - Bits 15:0 current epoch
   * - 0x185
     - DROP_COUNT
     - RW
     - 0x0
     - Requests dropped for a stream without a slot
   * - 0x186
     - FAULT_COUNT
     - RW
     - 0x0
     - Reads issued with a status other than 0
   * - 0x187
     - REWIND_COUNT
     - RW
     - 0x0
     - Releases rewound at issue, see Rewind count
   * - 0x188
     - RRQ_COUNT
     - RW
     - 0x0
     - Beats sent on the re-request port
   * - 0x189
     - INV_COUNT
     - RW
     - 0x0
     - Invalidations done
   * - 0x18A
     - STRAY_COUNT
     - RW
     - 0x0
     - Completions dropped or discarded
   * - 0x18B
     - SCRATCH
     - RW
     - 0x0
     - Free for software

Counter freeze
~~~~~~~~~~~~~~

Bit 1 of CONTROL, counter freeze, holds the six event counters (DROP_COUNT to
STRAY_COUNT) still, so that software can read them as one snapshot: it sets
the bit, reads the counters and clears the bit. The field is present in the
layout from release 1.3 on. Release 1.2's layout does not have it: there bit 1
reads 0 and a write to it has no effect.

The bit resets to 0 with the core reset alone, like every core register; the
control reset leaves it as it is. While the bit is set:

- no event is counted by any of the six counters, and a read of a counter
  returns the value that it held when counting stopped;
- a write to a counter clears it, and it then stays 0 until the bit is
  cleared;
- bit 0 and every other register read and behave as they do with the bit
  clear.

An event that arrives while the bit is set is lost, not counted later.

To the cycle, where an edge is a rising edge of ``core_clk`` unless named
otherwise, and a beat at edge E is one whose valid is high in the cycle that
edge E ends:

- A write to CONTROL is taken by the core at a core edge W, the edge at which
  Resets says that a transfer is started, and both bits hold their new value
  from W on. If ``csr_req`` is first sampled high at ``cfg_clk`` edge A and
  the core is idle (out of reset, with no other transfer in progress), W is
  the third ``core_clk`` edge after ``cfg_clk`` edge A + 2, or the fourth
  when the request synchronizer resolves late. A simulation without
  metastability gives the third. A write that waits for the core in reset is
  taken at edge 5 after ``core_rst_n`` rises.
- A read of a register at 0x180 or above that is taken at W returns the value
  that the register holds in the cycle that ends at W.
- Bit 0 stops reads from leaving for the issue stage from W on. After a write
  that sets it, a read that left in the cycle ending at W still has its
  ``iss_valid`` beat at edge W + 2. After a write that clears it, the first
  beat can come at edge W + 3.
- Each event reaches the counters in one core cycle, its count cycle, which
  ends at a core edge C. The event is counted if the bit is 0 during that
  cycle: after a write that sets the bit, the events with C up to W are
  counted and those with C after W are not; after a write that clears it,
  those with C up to W are not counted and those with C after W are. A counted
  event appears in its counter from edge C + 1 on.
- A write to a counter that is taken at edge W leaves it at 1 if an event
  with C = W - 1 is counted, and at 0 otherwise, as without the field. Two
  control transfers are taken more than 20 core cycles apart, so during a
  freeze that event always falls after the write that set the bit and is not
  counted. The counter is then 0 from W on and stays 0 until the bit is
  cleared.

The count cycle of each event, against the ports:

.. list-table::
   :header-rows: 1

   * - Counter
     - Event
     - Count cycle ends at
   * - DROP_COUNT
     - A request for a stream without a slot, taken at edge E
     - E + 1, when no earlier request still waits in the block's request
       queue; later when one does
   * - FAULT_COUNT
     - A read with a status other than 0, its ``iss_valid`` beat at edge E
     - E - 1
   * - REWIND_COUNT
     - A release rewound at issue
     - No port shows it (see Rewind count)
   * - RRQ_COUNT
     - An ``rrq_valid`` beat at edge E
     - E - 1
   * - INV_COUNT
     - An invalidation done, ``inv_done`` high in the cycle that ends at E
     - E
   * - STRAY_COUNT
     - A completion dropped or discarded, its ``cpl_valid`` beat at edge E
     - E + 1

Rewind count
~~~~~~~~~~~~

REWIND_COUNT counts the releases that the issue check rewinds. The releases of
the same slice that are dropped behind a rewind until its flush marker are not
counted. Without an invalidation or a stray completion, the count stays 0.

The count is fixed in one case. The issue pause has been set for 64 cycles or
more, with no request accepted and no completion arrived in that time, and
every slice holds at most eight requests (its release credits), all translated
and on enabled streams, so that all of them wait in the top as releases. An
invalidation accepted then rewinds exactly one release of each slice that holds
any, once issue resumes. A rewound slice rebuilds the window of every stream
with a dropped release from the tag state, so it releases no entry whose tag
the walk has purged, and nothing else is counted until the next invalidation.
A window slot that became ready before a purge and has no release in flight is
not rebuilt, and is rewound when it is released, which is why the count is
fixed only when every request is in the top.

In other cases the count depends on which releases are between a slice and the
issue check when the epoch steps or a tag is purged. The ports do not show
these internal positions, and a release that was granted in the same cycle as
the epoch step may be marked stale or may pass on its tag check. The protocol
models found the stale mark redundant with the tag check at issue, so either
outcome is correct, and the count is not fixed.

Resets
------

Both resets may be asserted at any time and are released through two-stage
synchronizers. No port accepts a transfer while the logic behind it is in
reset. Each reset takes effect at the first or the second rising edge of its
own clock after the pin falls. From that edge the ready and open outputs of the
core, or ``csr_ack`` of the control port, are low, and a transfer at either
edge may be lost with the queued ones.

``cfg_rst_n`` must be low at a rising edge of ``cfg_clk`` before ``core_rst_n``
is first released. Otherwise the power-up state of the control side can reach
the core and perform a register access once the ports open (a write to
CONTROL, to a STREAM_ATTR or to a counter), which no status shows.

Edges below are counted from the pin's rise, so edge 1 is the first rising
edge of the port's clock after it.

.. list-table::
   :header-rows: 1

   * - Reset
     - Port
     - Opens
   * - ``core_rst_n``
     - ``req_ready``, ``inv_ready``, ``iss_open``, ``rrq_open``
     - All four rise together at ``core_clk`` edge 5, so a request,
       invalidation, credit or completion driven in the cycle after it is
       taken at edge 6.
   * - ``core_rst_n``
     - control port
     - A transfer is started no earlier than ``core_clk`` edge 5, whenever its
       request reached the core, and one that waits for the core is started
       at that edge. A global register access then completes in the core at
       edge 6, and ``csr_ack`` rises at the third ``cfg_clk`` edge after that,
       or at the fourth when the acknowledge synchronizer resolves late.
   * - ``cfg_rst_n``
     - control port
     - ``csr_req`` is first sampled at ``cfg_clk`` edge 3. A request raised
       before then is taken at that edge and acknowledged as one first seen
       there in normal operation. An acknowledge of an abandoned transfer that
       is still being withdrawn delays it further.

The core domain leaves reset at ``core_clk`` edge 2, and the ports open three
edges later.

``core_rst_n`` alone
   Every queued request, tag binding, translation, invalidation, counter and
   register of the core domain returns to its reset value, and the epoch to 0.
   ``req_ready``, ``inv_ready``, ``iss_open`` and ``rrq_open`` are low, and
   ``iss_valid``, ``rrq_valid`` and ``inv_done`` stay low. Requests,
   invalidations and credits are taken again once their ready or open output
   rises, and completions once ``iss_open`` rises.

   The reset also ends every translation request sent before it. The host must
   drop, not answer, every ``rrq_valid`` beat sent before ``core_rst_n`` fell
   (for example by resetting its translation path with the core), so that no
   completion for such a beat reaches ``cpl_valid`` once ``iss_open`` has
   risen again. The block cannot tell such a completion from a current one,
   because a completion carries only the tag.

   The control port keeps working. A control transfer already acknowledged
   completes with stable data. A transfer in flight when ``core_rst_n`` falls
   is still acknowledged, and a write in it may or may not take effect. A
   transfer whose request arrives while the core is in reset is performed and
   acknowledged after the core leaves reset.

``cfg_rst_n`` alone
   The control port returns to idle with ``csr_ack`` low. A transfer in flight
   is abandoned, and a write in flight may or may not take effect. Core
   traffic and every register value are unaffected. A request raised in any
   cycle after ``cfg_rst_n`` rises is acknowledged once the control side
   leaves reset.

Slice ports
-----------

``rob_slice`` is instantiated four times, as ``u_slice0`` to ``u_slice3``. All
its ports are on ``core_clk`` and registered at both ends. Requests, releases
and notices use these layouts.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``core_clk``
     - in
     - 1
     - Core clock
   * - ``core_rst_n``
     - in
     - 1
     - Synchronized core reset, active low
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable
   * - ``scan_in``
     - in
     - 4
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 4
     - Scan chain outputs
   * - ``sreq_valid``
     - in
     - 1
     - Append one request
   * - ``sreq_data``
     - in
     - 86
     - ``{stream_local[6:0], tag[7:0], fault, offset[11:0], length[6:0], read_id[17:0], requester_id[15:0], tc[2:0], attr[2:0], tph[10:0]}``
   * - ``sreq_credit``
     - out
     - 1
     - One entry freed. The top's entry counter for the slice starts at 1024
   * - ``tag_set_valid``
     - in
     - 1
     - Tag ``tag_set_id`` is translated, good or faulted
   * - ``tag_set_id``
     - in
     - 8
     -
   * - ``tag_clear_valid``
     - in
     - 1
     - Tag ``tag_clear_id`` was bound again or purged
   * - ``tag_clear_id``
     - in
     - 8
     -
   * - ``rel_valid``
     - out
     - 1
     - One release, or the flush marker
   * - ``rel_marker``
     - out
     - 1
     - With ``rel_valid``, the beat is the flush marker that answers a rewind
   * - ``rel_data``
     - out
     - 96
     - ``{entry[9:0], stream_local[6:0], tag[7:0], fault, offset[11:0], length[6:0], read_id[17:0], requester_id[15:0], tc[2:0], attr[2:0], tph[10:0]}``
   * - ``rel_credit``
     - in
     - 1
     - One slot of the top's release queue for this slice returned. The slice's counter starts at 8
   * - ``done_valid``
     - in
     - 1
     - One notice for the oldest released entry that has had none. It carries no entry index, because notices come in release order and the slice keeps its own record of each release
   * - ``done_rewind``
     - in
     - 1
     - 0 the entry issued and retires, 1 the entry was rewound
   * - ``reg_valid``
     - in
     - 1
     - Stream attribute access
   * - ``reg_write``
     - in
     - 1
     - 1 for a write
   * - ``reg_stream``
     - in
     - 7
     - Local stream
   * - ``reg_wdata``
     - in
     - 2
     - ``{relaxed, enable}``
   * - ``reg_rdata``
     - out
     - 2
     - Read data, two cycles after a read's ``reg_valid``

The slice rules are:

- The top sends at most one request per cycle and only while its entry counter
  for the slice is above zero. The slice accepts every request it is sent.
- A ``tag_clear`` and a request in the same cycle act in that order, so a
  bind's clear can travel with its request. The top never sends
  ``tag_set`` and ``tag_clear`` for one tag in the same cycle.
- The slice releases only while it holds a release credit.
- Notices come in release order. A rewind notice for entry E means that E and
  every later release of the slice still in flight are dropped by the top. The
  slice then moves every stream's release point back to its oldest unissued
  entry and sends the flush marker. The top drops every release of the slice
  that arrives before the marker and returns its credit.
- Entries are freed in list order. An issued entry of a relaxed stream that is
  not the stream's oldest stays allocated with an issued mark, is skipped on
  replay, and is freed when the entries ahead of it are.
