Protocol models
===============

Three Murphi models check the counter protocol of Ibanda-ADM before the RTL is trusted. They are
written for Rumur and sit in ``model/``. ``make model`` generates each verifier, compiles it with
``gcc -O2 -mcx16`` in ``build/model5/``, runs it on two threads and fails on any error, on a cover
property that is never hit, or on a run that does not end with "No error found".

The message and owner pipeline models are at the smallest size at which requests collide, and the
release bound model is at the design's sizes. Idle fields are undefined so that
they do not split states. The cover properties name the cases that the checks depend on (every
response code, a fold that takes an input of its read edge, a full coalescer and so on). Rumur
reports a cover that is never hit as an error, so a cut that loses one of these cases fails the
run.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time, two threads
     - result
   * - messages
     - 561,392
     - 5,017,632
     - 53 s
     - no error
   * - owner_pipe
     - 5,098,736
     - 9,848,252
     - 114 s
     - no error
   * - release_bound
     - 118,656
     - 837,032
     - 2 s
     - no error

``make model`` takes about 3 minutes in all, with generation and compilation.

Message model
-------------

``model/messages.m`` follows every packet through the messages between source and owner: the
egress half, the response, the refund, and the release (ingress part at the source, release half
at the owner). Messages are delivered in any order, so every timing that the fixed pipeline can
produce is covered, along with some that it cannot. The thresholds are not computed. Each request
takes any ingress class that its lossless bit allows and either service pool, and each half is
admitted or denied. A denial stands for egress limit, cap, order and busy alike, so a lossless half
that gets no bank slot is refunded at the source like any other denied half. No charge ever enters
a coalescer.

The ingress counter carries its pool P. A request for another pool than P is denied while U > 0
(``POOL_RULE``), an admitted enqueue writes its pool to P, and every change of S is applied to the
pool that P names after the write.

.. list-table::
   :header-rows: 1

   * - item
     - size
   * - sources
     - 2 (source 0 with two packets in flight, source 1 with one lossy packet of one cell)
   * - owner
     - 1, with one egress counter
   * - ingress counters
     - one per source
   * - service pools
     - 2, either one for any request, plus the headroom pool
   * - lengths
     - 1 and 2 cells at source 0
   * - coalescers
     - one entry per counter at the source and at the owner, drained at any time

Every charge write folds the coalescer entry of its counter, so the coalescer sums are bounded by
the cells in flight and need no Rumur assumption.

Checks:

- Ownership. Each ingress and egress charge is made once and undone once, by its refund or its
  release. A message that its packet's state does not expect (a second response, a refund or
  release without a charge) is an assertion failure, and a packet that waits for a message has
  exactly that one message in flight.
- Data. U + H of every ingress counter equals the lengths held plus the releases waiting in its
  coalescer entry, S <= U, each service pool equals the sum of S over the counters whose P names
  it, the headroom pool equals the sum of the H fields, and the egress counter equals the lengths
  held plus the waiting release.
- Order. No difference ever saturates (no reset is modelled, so any underflow is a lost cell), and
  an idle system holds zero in every counter and pool.
- Progress. An idle system can be reached from every state (a Rumur liveness property), and
  deadlock detection (stuttering) is on.

The model leaves out reset, coalescer overflow, bank contention (the subject of the second model),
the pool delay of five edges (pool changes are applied with their counter write) and the
threshold and pool arithmetic.

Owner pipeline model
--------------------

``model/owner_pipe.m`` runs the owner one edge at a time. Halves arrive on two lanes and read
their bank in one of three slots. The test is made on the value read, with the write of the same
edge forwarded, and the group's write follows at the next edge. A group that has no grant by its
third slot is denied egress busy, lossless or not.

A granted group folds the coalescer entry of its counter into its write. The entry is looked up in
the cycle after the read, so a release that enters the coalescer at the read edge is part of the
folded sum, and it leaves at the write edge. At that edge it is neither a drain candidate nor
urgent, but it still counts in the occupancy. A drained entry leaves at its read edge. An input
whose entry leaves at the same edge takes over that entry's place, and other inputs do not get
the place until the next edge.

Releases enter a four-place queue per lane. At each edge at most two heads move into the
coalescer in transfer-pointer order, the second only if the first moved, and a head that finds
neither its key nor a free place waits. A queue's fullness is taken at the start of the cycle.
The stalls and bypasses are those that the specification states: the forward of a same-edge write,
the urgent entry that takes a bank from its groups, the waiting queue head and the takeover of a
leaving entry's place.

Each edge is split into two rules. "edge" does the bank service, the writes, the reads and tests,
the coalescer inputs and the shift, and "inputs" then picks that edge's arrivals and release.
The fixed work of an edge is therefore done once per state, not once for each of up to 100 input
choices.

.. list-table::
   :header-rows: 1

   * - item
     - model
     - design
   * - lanes
     - 2
     - 8
   * - banks
     - 2 (counters 0 and 1 on bank 0, counter 2 on bank 1)
     - 4
   * - ``EGRESS_ACCEPT``
     - 1
     - 4
   * - coalescer places, high mark
     - 2, 2
     - 8, 6
   * - urgent age
     - 2 edges
     - 8 edges
   * - lane queue places
     - 4
     - 4
   * - halves waiting for a bank
     - 2
     - up to 24
   * - queue minimum, hard cap
     - 1, 3
     - from the table
   * - shared limit
     - 2 in pool 0, 0 in pool 1
     - alpha times free count

A half is one of four kinds: counter 0 in pool 0 with length 1 (lossy), counter 0 in pool 0 with
length 2 (lossless), counter 0 in pool 1 with length 1 (lossless), and counter 2 in pool 0 with
length 1 (lossy). Counter 1 starts with one cell held, so that a third key can reach the
coalescer. A release returns one cell, at most one release arrives per edge (the rate of the
release bound, without its burst), and releases of counter 0 come on lane 0 and those of counters 1 and 2 on
lane 1. A release can enter its queue from the edge of its group's read on, earlier than the
design allows, which only adds orders. The hard cap bounds every counter, so no Rumur assumption
is needed.

Checks:

- Data. At every edge, the bank word (or the pending write to it) equals the admitted cells plus
  the releases not yet applied, in the lane queues and in the coalescer. No update is lost or
  applied twice.
- Hard cap. The admitted cells and the bank word of every counter stay within the cap, so no half
  is charged without the egress test.
- Order. No difference saturates, a coalescer holds one entry per key, a folded entry is never
  drained at its write edge, the admitted members of a group form a prefix, and every member
  after a denial is denied egress order.
- Progress. An entry leaves at most one edge after it turns urgent, a queue head waits at most
  three edges for a place, and no release finds its lane queue full.

The bound of three edges on a waiting head is taken from the model, not from the specification
(see Findings).

The run under ``make model`` leaves out three-way collisions (a group of two against a third
half). With ``IN_FLIGHT`` set to 3 the model passed once outside ``make model``, with 41,667,036
states in 977 s on two threads. Both runs leave out releases of counter 0 on lane 1 and of
counters 1 and 2 on lane 0, releases of more than one cell, more than one cell on counter 1 and
the response register at edge 7, which follows from the three read slots. Coalescer overflow at
the design's sizes is not covered.

Release bound model
-------------------

``model/release_bound.m`` checks the release bound of doc/interface.rst (Release bound) at the
design's sizes: eight lanes of four places, eight coalescer places and the high mark at six.
Releases enter the lane queues, at most one a lane per edge and at most *w* + ``BURST`` in any *w*
edges, counted by a token that refills once an edge up to ``BURST`` + 1. The queue heads move in
transfer-pointer order as the rules give them.

The coalescer is kept as its occupancy alone. Any number of entries may leave at an edge, and at
least one from the high mark up. Each head may bring a new key, which needs a free place, the key
of an entry that stays, or the key of a leaving entry, whose place it takes over. These choices
cover every drain, fold, take-over and key pattern that the design can produce, and more, so a
release pattern that loses nothing in the model loses nothing in the design. Entry ages are not
kept, because the free choice of leaving entries already covers the drains that age causes.

Each edge is split into the rule "heads", which removes the leaving entries and moves the heads,
and one rule "release" for each lane in turn.

The check is that no release finds its lane queue full. The covers are a lane queue that holds
three releases and a full coalescer, which only a take-over reaches. With ``BURST`` at 4 the model
fails (below), and ``+test=bound`` loses a release in the design at a burst of four as well.

Failing on purpose
------------------

Each model was run with one rule broken at a time, to show that its checks can fail. The state
counts are those of one run on two threads and vary a little from run to run. The progress checks
on lane queues fail in the two traces under Findings.

.. list-table::
   :header-rows: 1

   * - model
     - broken rule
     - failure
     - states to failure
   * - messages
     - an enqueue for another pool is admitted while U > 0 (``POOL_RULE`` false)
     - "service pool equals the S fields of the counters that name it"
     - 53
   * - messages
     - an enqueue write clears the coalescer entry of its counter without folding it
     - "ingress counter equals charges less releases and refunds"
     - 1,759
   * - messages
     - the decision leaves the response in flight
     - "every packet has the one message that moves it on"
     - 183
   * - messages
     - the ingress coalescer is never drained
     - liveness "an idle system can be reached"
     - 505,843 (full run)
   * - owner_pipe
     - ``FORWARD`` false, so a read does not see the write of the same edge
     - "bank word holds the admitted cells plus the releases not yet applied"
     - 545
   * - owner_pipe
     - a folded entry stays a drain candidate at its write edge
     - "entry drained and folded at one edge"
     - 37,875
   * - owner_pipe
     - an input whose entry leaves at a fold joins the leaving entry
     - "bank word holds the admitted cells plus the releases not yet applied"
     - 4,481
   * - owner_pipe
     - no cap test
     - "hard cap holds"
     - 70
   * - owner_pipe
     - no entry is ever urgent
     - "entry not drained once urgent"
     - 1,890,056
   * - release_bound
     - a burst of four (``BURST`` 4)
     - "release lost on a full lane queue", at the tenth edge
     - 336,459

Findings
--------

Lane queue overflow at model sizes. With two cells on counter 1 at the start and lane 0 carrying
the releases of counters 0 and 2, a release is lost on a full lane queue after 13 edges
(tests/cases/owner_pipe_lane_queue_overflow.trace, 13,169,154 states). Twelve releases arrive in
twelve edges, ten of them on lane 0, which is the rate of the release bound. Whenever the
coalescer is full at the start of a cycle, the places of the entries that leave at that edge are
not free for its inputs, so the head of lane 0 waits. A lane moves one head per edge, so every
wait leaves one more release in a queue that is fed once per edge.

The model's coalescer has no place above its high mark, and the design has two (8 places, high mark
6). By rule, at least one entry leaves at every edge from 6 entries up, so a single lane that sends
one release every cycle cannot fill the design's coalescer. We do not count the overflow against
the specification. The release bound is derived at the design's sizes and checked there by the
release bound model.

Queue head wait. A head can wait three edges for a place
(tests/cases/owner_pipe_head_waits_three_edges.trace). When the first head tried finds no place, no
head moves and the transfer pointer stays where it was, which need not be the waiting lane. A
release that reaches a lane at or after the pointer and before the waiting lane is tried first at
the next edge and can take the only free place. The specification sets no bound on the wait, so
this is not a fault. We set the model's bound to three edges, and any longer wait (a starved head)
fails the run.

Earlier findings, against the specification as it then stood:

- Refunds by class. A release takes headroom first and then shared space, whatever class its
  packet was charged in, so a release applied between a packet's charge and its refund can take
  the cells that the refund expects to find. The refund then saturates and leaves cells in U that
  no packet holds. Refunds are now applied as releases of their length.
- Mixed pools. S had no record of its pool, so a release in one pool took shared cells charged in
  another. The ingress counter now holds its pool P and the pool can change only when U is 0.
  ``POOL_RULE`` false reproduces the drift.
- Late charges. Late charges entered the egress coalescer without an egress test or a bound. They
  were removed, and a lossless half without a bank slot is denied egress busy.

Choices not fixed by the specification
--------------------------------------

- A release is allowed into its lane queue from the edge of its group's read on. In the design it
  comes much later, so this adds orders and hides none.
- The group test is made at the read edge. The specification places it in the cycle after the
  read, on the value read, which gives the same result.
