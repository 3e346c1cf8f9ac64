Interface specification
=======================

Ibanda-ADM decides, for every packet that one of the switch's eight pipelines wants to store,
whether the shared buffer admits it. Each pipeline has its own ``adm_slice``, which takes one
enqueue request and one release per cycle of ``clk`` and returns one decision per request, exactly
nine cycles later. The eight slices sit around ``adm_top``, which carries egress halves between
slices, keeps the service-pool counters and decodes configuration packets from the management
channel.

This document fixes what is seen at the ports and in the status registers. Every order that can
change a decision is fixed here, so the reference model predicts every decision bit for bit. All
counts are in 256-byte cells.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - level
     - notes
   * - ``clk``
     - top, slice
     - core clock, 800 MHz (1.25 ns)
   * - ``mgmt_clk``
     - top
     - management clock, 200 MHz, asynchronous to ``clk``
   * - ``rst_n``
     - top, slice
     - core reset, active low. At the top it is asynchronous at the pin, and two flip-flops on
       ``clk`` synchronize both its edges. The slice port is synchronous to ``clk``.
   * - ``mgmt_rst_n``
     - top
     - management reset, active low, asynchronous at the pin, both edges synchronized into
       ``mgmt_clk`` by two flip-flops
   * - ``scan_en``
     - top, slice
     - scan shift enable, low in functional mode

Every register clocks on the rising edge. In this document, edge *k* is the rising edge of
``clk`` at the end of cycle *k*, and a request presented in cycle 0 is registered at edge 0.

Top ports
---------

Pipeline *i* uses bit *i* of each 8-bit port and bits ``[32*i +: 32]`` or ``[16*i +: 16]`` of the
data ports.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - dir
     - clock
     - meaning
   * - ``enq_valid``
     - 8
     - in
     - clk
     - enqueue request present
   * - ``enq_data``
     - 256
     - in
     - clk
     - request fields
   * - ``rel_valid``
     - 8
     - in
     - clk
     - release present
   * - ``rel_data``
     - 256
     - in
     - clk
     - release fields (same layout as a request)
   * - ``dec_valid``
     - 8
     - out
     - clk
     - decision present
   * - ``dec_data``
     - 128
     - out
     - clk
     - decision fields
   * - ``dec_ready``
     - 8
     - out
     - clk
     - high when the slice accepts requests and releases
   * - ``mgmt_in_valid``, ``mgmt_in_data``, ``mgmt_in_last``
     - 1, 32, 1
     - in
     - mgmt_clk
     - command words
   * - ``mgmt_in_ready``
     - 1
     - out
     - mgmt_clk
     - command word accepted when valid and ready are both high
   * - ``mgmt_out_valid``, ``mgmt_out_data``, ``mgmt_out_last``
     - 1, 32, 1
     - out
     - mgmt_clk
     - reply words, held until taken
   * - ``mgmt_out_ready``
     - 1
     - in
     - mgmt_clk
     - reply word taken when valid and ready are both high
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 1, 9, 9
     - in, in, out
     - shift
     - chains 0 to 7 run through the top's ``clk`` flops and chain *i* of every slice; chain 8
       holds the ``mgmt_clk`` flops. ``scan_out`` is low in the RTL and stitched after synthesis.

``enq_valid``, ``rel_valid``, ``enq_data`` and ``rel_data`` of pipeline *i* are sampled at every
edge. A request or release is accepted when its valid bit is high in a cycle in which that
pipeline's ``dec_ready`` is high. Otherwise it is ignored and gets no decision.

Slice ports
-----------

The slice registers every port, so every top path is register to register. Widths below are the
slice's own; ``EW`` = 58 (egress half), ``RW`` = 19 (release half).

.. list-table::
   :header-rows: 1

   * - port
     - width
     - dir
     - edge of the slice
     - meaning
   * - ``clk``, ``rst_n``
     - 1, 1
     - in
     - spine (clock at the middle)
     - core clock and synchronized reset
   * - ``enq_valid``, ``enq_data``
     - 1, 32
     - in
     - north
     - enqueue request
   * - ``rel_valid``, ``rel_data``
     - 1, 32
     - in
     - north
     - release
   * - ``dec_valid``, ``dec_data``, ``dec_ready``
     - 1, 16, 1
     - out
     - north
     - decision
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 1, 8, 8
     - in, in, out
     - west side
     - eight chains
   * - ``xbar_enq_valid``, ``xbar_enq_data``
     - 1, 61
     - out
     - spine, west
     - egress half to its owner: ``{owner[2:0], half[57:0]}``
   * - ``xbar_rel_valid``, ``xbar_rel_data``
     - 1, 22
     - out
     - spine, west
     - release half to its owner: ``{owner[2:0], rhalf[18:0]}``
   * - ``xbar_rsp_in``
     - 24
     - in
     - spine, east
     - ``[3*o +: 3]`` is owner *o*'s response for this slice
   * - ``xbar_enq_in_valid``, ``xbar_enq_in_data``
     - 8, 464
     - in
     - spine, east
     - lane *s* (``[58*s +: 58]``) carries the egress half from source slice *s*
   * - ``xbar_rel_in_valid``, ``xbar_rel_in_data``
     - 8, 152
     - in
     - spine, east
     - lane *s* (``[19*s +: 19]``) carries the release half from source slice *s*
   * - ``xbar_rsp_out``
     - 24
     - out
     - spine, east
     - ``[3*s +: 3]`` is the response for source slice *s*
   * - ``pool_delta``
     - 120
     - out
     - spine, west
     - five signed 24-bit deltas, ``[24*p +: 24]``; pools 0 to 3 are the service pools and 4 is
       the headroom pool
   * - ``pool_free``
     - 100
     - in
     - spine, west
     - five 20-bit free counts, ``[20*p +: 20]``
   * - ``cfg_valid``, ``cfg_write``, ``cfg_table``, ``cfg_addr``, ``cfg_wdata``
     - 1, 1, 2, 8, 64
     - in
     - spine, west
     - one configuration transfer (a one-cycle strobe)
   * - ``cfg_done``, ``cfg_rdata``
     - 1, 64
     - out
     - spine, west
     - transfer finished (one-cycle pulse), with read data

Egress half (``half``): ``[4:0]`` egress port within the owner, ``[7:5]`` queue, ``[9:8]``
service pool, ``[20:10]`` length, ``[21]`` lossless (bit 36 of the request's ingress threshold
word), ``[25:22]`` alpha code of the queue, ``[41:26]`` queue minimum, ``[57:42]`` hard cap.
Release half (``rhalf``): ``[4:0]`` egress port within the owner, ``[7:5]`` queue, ``[18:8]``
length. The owner field is egress port ``[12:10]``.

The top joins the slices without registers: ``xbar_enq_in_valid[s]`` of owner *o* is
``xbar_enq_valid`` of slice *s* when its owner field is *o*, and ``xbar_enq_in_data`` lane *s* is
that slice's ``half`` field; release lanes are joined the same way. Owner *o*'s ``xbar_rsp_out``
lane *s* drives bits ``[3*o +: 3]`` of slice *s*'s ``xbar_rsp_in``.

Request and release fields
--------------------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - ``[4:0]``
     - ingress port
     - local to the pipeline
   * - ``[12:5]``
     - egress port
     - global; ``[12:10]`` names the owning slice and ``[9:5]`` the port within it
   * - ``[15:13]``
     - priority group
     - ingress class
   * - ``[18:16]``
     - queue
     - egress class
   * - ``[20:19]``
     - service pool
     - 0 to 3
   * - ``[31:21]``
     - length
     - cells, 0 to 2047

A release names the same fields as the request that it returns, and returns ``length`` cells to the
ingress counter (ingress port, priority group), to the egress counter (egress port, queue) and to
the pools.

Decision
--------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - values
   * - ``[0]``
     - admit
     - 1 when the packet is admitted
   * - ``[2:1]``
     - ingress class
     - 0 minimum, 1 shared, 2 headroom, 3 none (denied)
   * - ``[4:3]``
     - egress class
     - 0 minimum, 1 shared, 2 lossless (past the shared limit), 3 none (denied)
   * - ``[5]``
     - reserved
     - 0
   * - ``[8:6]``
     - reason
     - 0 admitted, 1 ingress limit, 2 ingress busy, 3 table busy, 4 egress limit, 5 egress cap,
       6 egress busy, 7 egress order
   * - ``[10:9]``
     - service pool
     - copied from the request
   * - ``[15:11]``
     - ingress port
     - copied from the request

A denied decision has admit 0 and both classes 3. ``dec_data`` is zero in a cycle
without ``dec_valid``. The owner's 3-bit response code is 0 to 2 for an admitted half (minimum,
shared, lossless) and 4 to 7 for a denied one (egress limit, egress cap, egress busy, egress
order). Code 3 is never sent. The decision's egress class is the code for codes 0 to 2.

Tables
------

``adm_top`` builds its slices with ``EGRESS_ACCEPT`` = 4.

Each slice holds two single-port 256 x 64 threshold tables. Words read back as written, all 64
bits.

Ingress thresholds, addressed by ``{ingress port, priority group}`` (``addr[7:3]`` port,
``addr[2:0]`` group):

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[15:0]``
     - minimum reservation
   * - ``[31:16]``
     - headroom limit
   * - ``[35:32]``
     - alpha code
   * - ``[36]``
     - lossless
   * - ``[63:37]``
     - stored, unused by admission

Egress thresholds, addressed by global egress port:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[4*q+3:4*q]``
     - alpha code of queue *q* (``[31:0]``)
   * - ``[47:32]``
     - queue minimum (every queue of the port)
   * - ``[63:48]``
     - hard cap (every queue of the port)

An alpha code *k* gives alpha = 2^(e-7) with e = min(k, 10), so codes 0 to 10 cover 1/128 to 8
and codes 11 to 15 act as 10. The shared limit for a free count F is ``F << (e-7)`` for e >= 7 and
``F >> (7-e)`` otherwise, with no rounding and no saturation (23 bits at most).

Counters
--------

Both counter tables hold 256 entries in four 64-word banks. For entry (port *p*, class *c*) the
bank is ``p[1:0] ^ c[1:0]`` and the word is ``{p[4:0], c[2]}``. The ingress table is indexed by
(ingress port, priority group) and the egress table of the owner by (egress port ``[9:5]``,
queue). doc/bank_map.rst lists every entry.

.. list-table::
   :header-rows: 1

   * - table
     - bits
     - field
   * - ingress
     - ``[19:0]``
     - U, cells held under the minimum and shared classes
   * - ingress
     - ``[39:20]``
     - S, the part of U held in the service pool's shared space
   * - ingress
     - ``[59:40]``
     - H, cells held in headroom
   * - ingress
     - ``[61:60]``
     - P, the service pool that holds the counter's shared cells
   * - egress
     - ``[19:0]``
     - U, cells held by the queue

Other bits are written as zero. Every sum in this document but the pool used count saturates at
2^20 - 1 and every difference at 0. A difference that saturates at 0 counts one underflow in the
slice's status (one per counter update, however many fields saturate).

Admission
---------

The policy is minimum-allocation sharing with a dynamic threshold, as in *Design and
Implementation of a 5 Gbps ATM Switching Network*, chapter on buffer sharing: T = alpha (B -
sum Qi), where B - sum Qi is the free count of the request's service pool.

Ingress test, on the ingress word (U, S, H, P) read for the request, the ingress thresholds, the
pool free count F of the request's pool and the headroom free count HF:

0. denied "ingress limit" if U > 0 and the request's service pool differs from P;
1. otherwise minimum if U < min;
2. otherwise shared if U < shared limit (alpha, F);
3. otherwise headroom if lossless and H + length <= headroom limit and length <= HF;
4. otherwise denied, "ingress limit".

Egress test, for each member *j* of a merged group (below) with the egress word U, the base
B_j = U + P_j, where P_j is the sum of the lengths of the group's members on lower lanes:

- cap passes when B_j + length_j <= cap;
- minimum when B_j < queue minimum, else shared when B_j < shared limit (queue alpha, F of the
  half's pool), else lossless when the half is lossless;
- a member is admitted when all members on lower lanes are admitted, the cap passes and one of
  the three classes applies. The first member that fails is denied "egress cap" if its cap
  failed, otherwise "egress limit". Every member after it is denied "egress order".

The admitted members of a group are therefore always a prefix. Both tests use the counter word as
it is read (with a write of the same edge forwarded), before a folded coalescer entry is applied.

Counter updates
---------------

An ingress update applies, in order, the enqueue's charge and then the release sum R of a
coalescer entry (below), which holds releases and refunds alike:

1. charge: minimum adds length to U; shared adds it to U and S; headroom adds it to H; an
   admitted enqueue also writes its service pool to P;
2. release R: h = min(H, R), H -= h, r = R - h, s = min(S, r), S -= s, U -= r.

A refund is applied as a release of its length, whatever class it returns, so U + H falls by
exactly the length. Refunding by class instead can leave a cell stuck: a release applied between
another packet's charge and its refund takes the cells that the refund expects to find (found by
the protocol model, doc/protocol_models.rst).

Service pool P (the written value) changes by the new S minus the old S, and the headroom pool
by the new H minus the old H. The pool field of a release or refund is not used, because S is
kept per counter and its cells belong to P. A counter holds one service pool at a time: the pool
can change only when U is 0, and an enqueue for another pool is denied until then. Cells are
therefore always returned to the pool that they were charged to.

An egress update writes min(U + A, 2^20 - 1) - R, or 0 with an underflow counted when R is
larger, where A is the sum of the admitted lengths of the group and R the release sum of a folded
coalescer entry. Egress updates do not change the pools.

Source pipeline
---------------

.. list-table::
   :header-rows: 1

   * - edge
     - work
   * - 0
     - request and release registers
   * - 1
     - both threshold tables and one ingress bank capture the request's addresses; the release
       is offered to the ingress coalescer and its half is registered at ``xbar_rel_*``
   * - 2
     - ingress test and ingress write; the egress half is registered at ``xbar_enq_*`` only if
       the ingress test admits
   * - 3 to 7
     - the owner's work (below)
   * - 8
     - decision registered from ``xbar_rsp_in``; a packet that the egress test denied registers
       its refund
   * - 9
     - the refund is offered to the ingress coalescer

``dec_valid`` and ``dec_data`` therefore carry the decision for a request of cycle 0 in cycle 9,
under every load.

The ingress bank that the request reads at edge 1 is fixed by the bank map and has no other slot.
A counter update reads at one edge and writes at the next, and a read at the edge where the same
word is written returns the written value.

The ingress coalescer holds 8 entries keyed by counter, each with one release sum R. Releases and
refunds both enter with R = length. At each read edge every ingress bank serves one of these, in
this order:

1. the oldest coalescer entry on the bank, if that entry is urgent;
2. the request's enqueue, on its own bank, with the coalescer entry of the same counter folded
   into its write;
3. the oldest coalescer entry on the bank.

A folded entry leaves the coalescer at the enqueue's read edge (edge 1), so a release or refund
that enters at that edge with the same key takes over its place as a new entry. An entry is urgent when it has waited 8 cycles or more, or when the coalescer holds 6 entries or
more. A request whose bank is taken by an urgent entry is denied "ingress busy" and has no ingress
access. A request whose table slot is forced is denied "table busy" even when an urgent entry
takes its ingress bank. A request denied "table busy" (below) has no ingress access either, and its bank serves
case 3.

Releases and refunds reach the coalescer through the source queue, which holds up to 12 inputs in
arrival order. At each edge the waiting inputs, oldest first, then the edge's release, then its
refund are offered to the coalescer, and at most two of them move in (Coalescer rules). Those that
do not move wait in the queue. A release therefore enters at edge 1 or later and a refund at edge 9
or later, and an input that waits in the queue is not folded into an enqueue's write.

A refund can come back for any request that had an ingress access at one of the last eight read
edges, since it is offered eight edges after that access. Let *q* be the number of inputs in the
source queue and *a* the number of ingress accesses at the last eight read edges, whatever the
ingress test decided, both at the start of a request's read cycle. When *q* + *a* >= 10 the
request is denied "ingress busy" (or "table busy" when its table slot is forced) and has no ingress
access, whatever its bank. This keeps *q* + *a* at 11 or less:

- below 10, *q* + *a* grows by at most two at an edge (a release and an access);
- from 10 up no request takes a bank, so every bank with an entry drains one, and *q* + *a* grows
  by one at most, only at an edge at which nothing moves in;
- nothing moves in only at an edge that starts with the coalescer full. Its entries are then all
  urgent, so one leaves, and the coalescer is full again at the next edge only if two inputs move
  in, which lowers *q* + *a* by one.

The queue therefore never overflows, and no release or refund is lost at the source. Under uniform
load the queue is almost always empty and *a* is at most 8, so the rule denies nothing. Once a
burst of refunds has left inputs in the queue, releases that keep naming new counters of one bank
arrive exactly as fast as that bank drains, so the inputs stay queued. Requests on every bank are
then denied whenever *q* + *a* reaches 10, until the releases pause or repeat a counter.

Owner pipeline
--------------

An egress half is registered in the owner's lane register at edge 3. It may then read its bank at
edge 4, 5 or 6 (ages 0, 1 and 2). The test runs in the cycle after the read and the write is at
the next edge. The response is registered at edge 7 for every half that arrived at edge 3.

Halves of one arrival edge with the same egress counter and the same service pool form one group,
which takes one bank access. Members are ordered by lane. Halves of that counter with another
pool, or from another arrival edge, are other groups.

At each read edge every egress bank serves one of these, in this order:

1. the oldest coalescer entry on the bank, if that entry is urgent (as at the source, with 8
   cycles and 6 of 8 entries);
2. a waiting group, if the bank is among those granted to groups this cycle;
3. the oldest coalescer entry on the bank.

A bank's candidate group is found by age first (the oldest arrival edge with a waiting group on the
bank), then by the bank's round-robin pointer: the first waiting lane of that age at or after the
pointer, counting up and wrapping at 7, brings its whole group. When the group is granted, the
pointer moves to the lane after that lane. At most ``EGRESS_ACCEPT`` banks are granted to groups in
one cycle: banks with a candidate are taken by the age of their candidate (oldest first), ties by
bank number starting at a pointer that advances by one every cycle: at equal age, bank *b* ranks
ahead of bank *c* when (*b* - pointer) mod 4 < (*c* - pointer) mod 4. A bank whose oldest
coalescer entry is urgent has no candidate group in that cycle, takes none of the grants and
keeps its round-robin pointer. A granted group folds the coalescer entry of its counter into its
write: the entry is looked up in the cycle after the read and leaves at the write edge, and it is
not a drain candidate at that edge. A fold that finds no entry adds nothing. All pointers are 0 after a core reset, and the
bank pointer advances at every edge.

Every member of a group is tested with its own queue minimum and cap. The shared limit uses the
alpha code of the lane that the round robin picked (the eight copies of the egress table are
equal).

A group that has no grant by edge 6 gets no bank access, and every member, lossy or lossless,
is denied "egress busy". Its source refunds the ingress charge as for any egress deny. No egress
charge is ever made without the egress test, so the hard cap holds for every admitted packet, and
incast throughput onto one owner is exactly the ``EGRESS_ACCEPT`` groups that it serves each
cycle.

Each owner lane has an update queue of four entries in front of the egress coalescer. A lane's
release half, registered at the owner at edge 2, enters the queue at edge 3. A release that finds
its lane's queue full is lost and counted as an overflow.

The egress coalescer holds 8 entries keyed by egress counter, each with a release sum R. At each
edge at most two queue heads move into it, and they are its two inputs in that
order. The first is the head of the first non-empty queue at or after the transfer pointer
(counting up and wrapping at 7), the second the head of the next non-empty queue after it. A head
moves only if its key matches an entry, or it finds a free place; the second is
tried only if the first moved. The transfer pointer then moves to the queue after the last head
that moved, and stays if none moved. At the owner no input is therefore lost in the coalescer
itself. A lane queue's fullness is counted at the start of the cycle, so a head that moves at an
edge does not free its place for updates of that edge, and an update moves no earlier than the
edge after the one at which it entered its queue. The response code of a lane without a half is
0.

Coalescer rules
---------------

Both coalescers follow the same rules.

- Inputs are offered in a fixed order: at the source the waiting inputs of the source queue, oldest
  first, then the edge's release and refund; at the owner the two queue heads in transfer order.
  At most two inputs move in at one edge, and an input is tried only if every earlier one moved.
- An input adds to the entry with its key. If that entry leaves at the same edge, the input
  takes over its place as a new entry, and needs no free place. If there is no entry with its key,
  it opens a new entry in a free place. Later inputs of that edge with the same key add to the
  new entry.
- An entry that leaves at an edge does not free its place for other inputs of that edge. An input
  that needs a free place and finds none does not move, and waits in its queue.
- An entry's age is the number of edges since it opened: an entry opened at edge *t* has age 0
  in the next cycle and is urgent from the cycle that ends at edge *t* + 9. The oldest entry on a
  bank has the greatest age, ties broken by the lowest word address.
- A drained entry reads and writes its bank's word like any update, with nothing admitted. It
  leaves at the read edge of its bank access, at both coalescers.
- At the owner, a folded entry is ignored at its write edge by every oldest-entry rule of its bank
  (drain candidacy and urgency), and still counts in the occupancy.
- The occupancy that decides urgency is counted at the start of the cycle.

Release bound
-------------

Releases accepted for one owner must not exceed *w* + 3 in any *w* consecutive cycles, for every
*w*. An owner can therefore be sent one release a cycle in the long run, and at most four in one
cycle. Each slice sends at most one release a cycle, as its port allows. Within this bound no
release is lost at the owner, whatever the enqueue load, the counters named and the slices that send
them. Beyond it a lost release is counted in status register 1 and is never silent.

The bound comes from the worst case, in which enqueue groups for other counters take all four banks
in every cycle and the releases name distinct counters of one bank. An entry then leaves only when
it is urgent. From six entries up one entry leaves at every edge, and below six none leaves until it
has waited 8 cycles, so the owner drains one release a cycle and no more. The coalescer holds eight
entries at the start of a cycle only after a take-over. A head with a new key then waits, and the
occupancy falls at that edge, so the queue heads still move at one a cycle on average. The burst is
limited by a single lane queue. Five releases of one slice can wait in the coalescer below the high
mark, a burst from other slices lifts it to seven, and from then on one head moves at each edge,
which the round robin shares between the slice that keeps sending and the slices of the burst. The
sending slice's queue gains one release for each release of the burst, so a burst of three leaves it
holding three and a burst of four fills its four places and loses the next release. The model
``model/release_bound.m`` finds no loss for any pattern within the bound, with any drains, folds and
keys (doc/protocol_models.rst). How long a release waits at the owner is free.

Pools
-----

Pools 0 to 3 are the service pools and pool 4 the headroom pool. The top holds each pool's size
(20 bits) and used count (21 bits). The free count is size - used, or 0 when used >= size.

A slice registers the sum of its ingress pool changes of edge *c* in ``pool_delta`` at edge
*c* + 1. The top adds the eight slices' deltas at *c* + 2, updates the used counts at *c* + 3
(saturating at 0, which counts one pool underflow for every pool that saturates at that edge), and
every slice registers the free counts at *c* + 4. A test that ends at edge *t* uses the free counts
registered at *t* - 1, so it sees every charge written at edge *t* - 5 or earlier and none later. A
pool can therefore be overdrawn by the charges of its last five cycles: at most 8 slices x 5 cycles
x 2047 cells, which is 81,880. The used count follows every charge above the size, and with any
20-bit size it stays below 2^21 (1,048,575 + 81,880), so it never saturates high. It is therefore
always the sum of the pool's cells in the ingress counters of three edges before.

Configuration
-------------

Management packets are sequences of 32-bit words, the last marked by ``*_last``. A command header
is:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[31:28]``
     - opcode
   * - ``[27]``
     - all slices (opcode 1) or top (opcode 7)
   * - ``[26:24]``
     - slice
   * - ``[23:16]``
     - tag, copied to the reply
   * - ``[7:0]``
     - table address, pool number or status index

.. list-table::
   :header-rows: 1

   * - opcode
     - command
     - words after the header
     - reply words after the reply header
   * - 1
     - write ingress table word
     - data low, data high
     - none
   * - 2
     - read ingress table word
     - none
     - data low, data high
   * - 3
     - write egress table word (all slices)
     - data low, data high
     - none
   * - 4
     - read egress table word
     - none
     - data low, data high
   * - 5
     - write pool size
     - size
     - none
   * - 6
     - read pool
     - none
     - size, used
   * - 7
     - read status register
     - none
     - value

The reply header carries the opcode in ``[31:28]``, the tag in ``[23:16]`` and a status in
``[1:0]``: 0 done, 1 malformed (unknown opcode, or ``last`` not on the expected word; nothing is
done and the reply has no data words), 2 ended by a core reset. Commands are executed one at a
time, in order, and each gets exactly one reply. A write is replied to only after it has
committed in every slice that it names.

Further rules of the management channel:

- Reply header bits ``[27:24]`` and ``[15:2]`` are zero.
- A malformed packet is read up to the word that carries ``last`` and gets one reply of status 1,
  with the opcode and tag of its header.
- Bit 27 is ignored for opcodes 2 to 6, and the slice field for opcodes 3, 5 and 6 and for a top
  status read.
- A pool number of 5 or more is ignored by a size write and reads as size 0 and used 0, both with
  status 0.
- A size write takes the size from bits ``[19:0]`` of its data word. Reply data words carry the
  20-bit size, the 21-bit used count and the 16-bit status value in their low bits, with zeros
  above.
- An ingress write with bit 27 set is loaded at the same edge in all eight slices.
- ``mgmt_out_last`` is low whenever ``mgmt_out_valid`` is low.
- Only one command is outstanding: once the next command is complete, ``mgmt_in_ready`` stays low
  until the previous reply has been sent.
- A command reaches the slices within 64 cycles of clk after its last word has been taken and the
  previous reply has been sent.
- On the ``cfg_`` bus, ``cfg_table`` selects the ingress table (0), the egress table (1) or the
  status registers (2, with ``cfg_addr`` as the index), and ``cfg_done`` pulses once for every
  transfer that a slice receives.

A table transfer waits in the table's pending entry, loaded at the edge *w* that samples
``cfg_valid`` high. Each following edge is a
slot of the table's single port, in which a request reads the table at its edge 1. A pending
ingress write, or a read of either table, is served in the first slot *w* + 1 to *w* + 16 that has
no request or whose request reads the same address, and in slot *w* + 16 otherwise. In that forced
slot, the request is denied "table busy". A pending egress write commits in slot *w* + 16 in every
slice, so the eight copies never differ; in that slot a request for another address is denied
"table busy". While a write is pending, a request that reads its address gets the pending data.

``cfg_done`` is a one-cycle pulse registered one edge after the slot that serves the transfer (one
edge after the load edge for a status read or write), and ``cfg_rdata`` is valid with it and zero
for a table write (a status write returns the count, as a read does). The next transfer to a
slice starts only after that slice's ``cfg_done``. A write to the status registers changes nothing
and completes with ``cfg_done``.

A pool size write takes effect at the edge at which the configuration master writes it.

Status registers
----------------

Status registers are 16-bit counters that saturate at 65,535 and clear on a core reset. A status
register counts an event at the next edge (slice registers 1 to 4 at the second edge, the edge of
an egress busy denial being the response edge 7), and a status read returns the count registered
at its load edge. Indexes 5 to 255 read 0 at both levels.

.. list-table::
   :header-rows: 1

   * - index
     - slice
     - top
   * - 0
     - source queue overflows, which the rule in Source pipeline keeps at 0
     - pool underflows
   * - 1
     - owner update-queue overflows
     - none (reads 0)
   * - 2
     - ingress counter underflows
     - none (reads 0)
   * - 3
     - egress counter underflows
     - none (reads 0)
   * - 4
     - egress busy denials (halves, at this owner)
     - none (reads 0)

Reset and initialization
------------------------

A core reset clears every counter by a 64-cycle sweep of all banks, clears the pool used counts,
the coalescers and the source queues, every pipeline stage and the status registers, and keeps the
threshold tables and the pool sizes. The sweep makes no pool change. A pending threshold write is
dropped and its reply carries status 2.

The top's ``rst_n`` drives the slices' ``rst_n`` through its two-flop synchronizer, in both
directions. If edge *c* is the first edge that samples the pin low, the slices' ``rst_n`` falls in
cycle *c* + 2, so every slice is reset at edge *c* + 2 and at each later edge while it stays low,
and ``dec_ready`` is low from cycle *c* + 3. Requests accepted in cycle *c* - 6 or later get no
decision, including those of cycles *c* + 1 and *c* + 2, in which ``dec_ready`` is still high.
After the last edge with the slice's ``rst_n`` low, the sweep clears word *k* of every bank at
the (*k* + 1)-th following edge (*k* = 0 to 63), and ``dec_ready`` rises at the 64th.
``dec_ready`` is low in reset and during the sweep, and rises in the same cycle in all slices; a
request in that first cycle is accepted. Every slice is reset at the same edge, so a pending
egress write is dropped in all eight copies and none of them changes. The management logic enters
and leaves reset in the same way, at the second ``mgmt_clk`` edge after the first one that samples
``mgmt_rst_n`` low or high. With edge *m* the first that samples it low, ``mgmt_in_ready`` is high
in cycle *m* + 1 and low from cycle *m* + 3 (cycle *m* + 2 is free). At power-up every output is unknown until the reset has reached the
logic behind it, three edges of its clock after the clock starts with the reset pin low.

The counters start from zero after a core reset, so they can hold only packets admitted after it.
The buffer manager must therefore discard every packet stored before the reset and must present
no release of those packets once ``dec_ready`` has risen. A release that breaks this rule is
applied like any other: it takes cells that later packets were charged, saturates at zero when it
finds fewer, and counts an underflow. The underflow status shows the fault, but the counts are
not repaired until the next reset.

A management reset clears the packet decoder and drops a command in progress, and leaves traffic,
tables and pools untouched. After it ends, the next word on ``mgmt_in`` is a header. A reset of
either domain resets both sides of the management FIFOs by a handshake: neither side leaves reset
until it has seen the other side enter it. ``mgmt_in_ready`` is low while either side is in reset.
The reply of the outstanding command, unless its last word is already on ``mgmt_out_data``, is
ended with ``mgmt_out_last`` on a reply header of status 2, carrying the command's opcode and tag:
the word already on ``mgmt_out_data`` is completed and the header follows it. A command completed
behind it runs after the reset. Status 2 means the command may or may not have taken effect. A
management reset drops the reply of the command in progress; a transfer already issued to the
slices still completes. The configuration master discards that reply and every command word
queued before the reset, and the core side of the management FIFOs leaves reset only when the
master is idle, so the first reply after a management reset answers the first command sent after
it. A reply in progress when the management side is reset is cut off without
``mgmt_out_last``, and the host discards it. Both clocks must run during either reset, and each
reset must be held for at least four cycles of ``mgmt_clk``.

Both resets must be asserted at power-up. The threshold tables and pool sizes are undefined after
power-up and must be written before traffic reads them.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two halves for one egress counter and pool in one cycle
     - one group, tested as a prefix by lane
   * - two halves for one egress counter, different pools
     - two groups; the round robin picks one, the other waits
   * - halves for one counter from consecutive arrival edges
     - older first; the second reads the forwarded value
   * - more groups on distinct banks than ``EGRESS_ACCEPT``
     - ``EGRESS_ACCEPT`` granted, by age, then the rotating bank pointer
   * - release and enqueue for one ingress counter
     - a waiting release folds into the enqueue's write; one of the same cycle opens a new entry
   * - release and enqueue on one ingress bank, other counter
     - the release waits; when urgent it takes the bank and the enqueue is denied "ingress busy"
   * - refund and release for one ingress counter
     - summed in one entry and applied as one release
   * - lossless group with no bank slot by edge 6
     - denied "egress busy"; the source refunds its ingress charge
   * - enqueue for another service pool than the cells its ingress counter holds
     - denied "ingress limit" while U > 0; the pool may change once U is 0
   * - threshold write against a read of the same word
     - the read gets the pending data; the write commits in that slot
   * - threshold write against a read of another word
     - the write waits up to 16 slots, then takes the port ("table busy")
   * - pool deltas of several slices in one cycle
     - summed in one update; the order is free
   * - coalescer at its high mark
     - every bank with an entry drains one, ahead of groups
   * - source coalescer full
     - the input waits in the source queue; requests are denied "ingress busy" while the queue and
       the possible refunds reach 10
   * - owner coalescer full
     - queue heads wait; a release that finds its lane queue full is lost and counted
   * - core reset, then the first cycle of ``dec_ready``
     - the request is accepted with cleared counters
   * - management reset in mid-packet
     - the packet is dropped; traffic continues
