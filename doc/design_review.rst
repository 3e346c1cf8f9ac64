Design review
=============

The plan was reviewed before any design work by reviewers who had no part in writing it and were
given only the requirements and the plan. They worked concrete cases through it step by step
(area and pins against the floorplan, budgets across boundaries and corners, clock and power, and
the design's own hazards) and reported only faults they could show. Every finding below was fixed
in the plan and in doc/interface.rst before the RTL.

A finding is marked done only where the run that covers it exists and passes. The bench runs are
the seven of ``adm_tb`` on commit a1844a2, which all end in BENCH PASS (run ``bench-a1844a2``), and
the flow runs are listed in runs/runs.rst. Open means that the covering run exists and misses, and
the entry gives its figures and the fix that follows. Planned means that the covering run has not
been made, and the entry says what is missing.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20 7

   * - finding
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - DR-1
     - Uniform traffic reads the threshold tables every cycle, so a write waiting in the pending
       entry never finds a free cycle. The next write holds ``mgmt_in_ready`` low for as long as
       traffic runs, reads stall behind it, and a core reset between the slices' commits leaves
       the eight egress copies different.
     - serious
     - A pending ingress write commits in the first slot with no request or with a request for
       its address, and otherwise takes the port in the 16th slot, where that request is denied
       "table busy". An egress write always commits in the 16th slot, in all slices at once. A
       write is acknowledged only after it has committed.
     - ``+test=config``: ingress and egress writes and table reads under full-rate traffic
       against the model, with the forced slot's "table busy" decision and the pending-data
       bypass (25 table-busy decisions, 65 bypass reads)
     - done
   * - DR-2
     - A reset of one management domain clears its side of an asynchronous FIFO 10 to 15 ns
       before the other domain sees it. The reader then replays stale commands from a write
       pointer ahead of its cleared read pointer, or the replies end without ``mgmt_out_last``.
     - serious
     - Reset handshake through the synchronizers. Neither side leaves reset until it has seen the
       other enter it, the writer sees the FIFO full and the reader sees it empty until then, and
       a reply in progress at a core reset ends with last and status 2.
     - ``+test=reset``: management reset in mid-packet with a command in the first cycle after
       it, core reset in mid-traffic. scripts/xcheck.sh (four states) found ``mgmt_out_last``
       unknown after reset, fixed in 9667291. ``+test=mgmt`` runs core resets close together and
       found ``mgmt_in_ready`` high for 3 to 9 cycles of the second one. Each side now sends an
       in-reset level to the other through its own synchronizer (48bd5e0), and the run passes.
     - done
   * - DR-3
     - All eight slices release to distinct queues of one owner in the same cycles. With at most
       four drains a cycle the coalescer is full after three cycles, the next release is lost
       unseen and that queue's counter creeps up to its cap.
     - serious
     - Releases to one owner are bounded at the interface and the coalescer is sized for the
       bound. An overflow counts in a sticky status register. Only enqueue groups count against
       ``EGRESS_ACCEPT``, releases drain on every bank that no group uses and fold into a write of
       their counter, and aged entries go first.
     - ``+test=bound``: one release past the burst of the bound (doc/interface.rst, Release
       bound) loses exactly one release, which the sticky status and a probe of its counter show.
       ``+test=release``: 48 releases in 6 cycles, far past the bound, show the overflow count.
       model/messages.m.
     - done
   * - DR-4
     - With every priority group equal to its port modulo 4, all ingress enqueues and releases
       fall on one bank. If the enqueue always wins the bank, releases never apply and the slice
       denies everything with an empty buffer. If a release wins, that cycle's enqueue has no
       defined outcome.
     - serious
     - A release or refund for the enqueue's own counter and pool folds into its write. An urgent
       coalescer entry (aged, or the coalescer at its high mark) takes the bank, and that cycle's
       enqueue is denied "ingress busy".
     - ``+test=release``, one-bank ingress mix, "ingress busy" seen (121 decisions)
     - done
   * - DR-5
     - A lossy half denied on the shared test and a lossless half admitted behind it merge for one
       queue. The admitted lanes are no longer a prefix, so the merged write either leaves out the
       admitted length (a later underflow) or charges a dropped packet. Halves of different
       service pools break the prefix in the same way.
     - serious
     - A group is keyed by counter and service pool, the cap test includes the length, and
       admission within a group stops at the first deny, so the admitted lanes are a prefix by
       rule.
     - ``+test=cases`` (prefix case), ``+test=incast`` on one queue with mixed classes and
       pools, model/owner_pipe.m
     - done
   * - DR-6
     - Under uniform load, four halves for distinct queues of one bank arrive in one cycle. The
       fourth finds no slot in its three and is denied "egress busy" with its queue empty, and
       lossless requests are hit too.
     - serious
     - Waiting halves are served oldest first, then by a round-robin pointer per bank. The uniform
       run reports the egress-busy rate. The late charge first planned for lossless halves was
       removed (R3-1), so a lossless half without a slot is denied "egress busy" and refunded.
     - ``+test=workload``, ``FIGURE egress_busy_ppm``. ``+test=incast`` on distinct queues of one
       bank.
     - done
   * - DR-7
     - Counted at the ports, the pipeline had ten register stages, so a request of cycle 0 got its
       decision in cycle 10, one more than required.
     - serious
     - The source's response register is removed and the crossbar return loads the decision
       register at edge 8 through the decision logic. Latency is defined port to port.
     - ``+test=workload``, ``FIGURE latency_cycles 9``. The response path is timed in the
       placed slice but not yet in the top.
     - done
   * - DR-8
     - With lane priority rotating by cycle, a source valid only on even cycles always meets the
       rotation where another lane is preferred. On a busy bank it never gets a slot, and its slice
       is starved.
     - moderate
     - After oldest first, each bank has a round-robin pointer that moves past the lane it last
       granted.
     - ``+test=incast`` with that pattern: the source valid on even cycles gets no "egress busy"
       denial in its 200 requests (the other source, valid every cycle, gets 198 in 400)
     - done
   * - DR-9
     - A core reset in mid-traffic clears counters while packets are still held. Their later
       releases wrap a counter to a huge usage, or past its limits if it were signed, and the pool
       counters do the same.
     - moderate
     - Releases saturate at zero and each saturation counts an underflow in a status register,
       for counters and pools alike. Saturation alone does not keep the counts right when new
       packets share the counters (R3-3), so the buffer manager must also drop packets stored
       before a core reset.
     - ``+test=reset``, core reset in mid-traffic followed by releases, underflow counts read
       back and compared with the model
     - done
   * - DR-10
     - With the ingress and owner boundary at the middle of the slice (80 um), the three ingress
       macro columns and their pin channels leave the ingress logic near 90% density while the
       owner part stays under 50%.
     - moderate
     - Boundary near 90 um from the west edge, which evens both parts out. Spine pins are placed
       by interface.
     - slice placement runs, 52.4% over the whole slice in ``slice-place-dfa83bf``. The routed
       slice of ``slice-backend-f4f227e`` has no global-route overflow (M2 at 50% and M3 at 53% of
       capacity), and detailed routing ends with no violation.
     - done
   * - DR-11
     - Insertion budgets of 250 ps in the top and 300 ps in a slice come to 578 ps with the 5%
       late derate, only 17 ps under the 595 ps cap.
     - moderate
     - 240 ps in the top and 280 ps in a slice at SS, 546 ps with the derate, 49 ps under the cap.
       The first routed runs missed the cap. The top's register tree is now built against the
       latency of the slices' registers as their timing view gives it, and the hold of the ports
       into the slices is repaired in the data paths instead of by delay buffers in the tree
       (``top-clock-62732d7``), with 245 ps of trunk and 270 ps of slice (doc/plan.rst, Clock
       tree). Inside the slice the SRAM clock pins are balanced with the flops (be95bc6).
     - insertion and skew checks on both levels after routing. The first routed pair missed:
       the slice alone read 289.5 ps at SS (``slice-backend-f4f227e``), and over the chip
       (``make top-flat-timing``) insertion was 680.8 ps at SS and skew 231.4 ps, because the
       tree stage held the top's registers back by eleven buffers (``top-backend-d09cc34``). With
       the fix the slice alone reads 267.0 ps at SS and 79.0 ps of skew (``slice-eco-4657c1b``),
       and over both final netlists the chip reads 507.5 ps of insertion and 90.9 ps of skew at
       SS, 354.1 ps and 72.8 ps at FF, the same in shift mode, with 6 delay buffers left ahead of
       the top's register tree (``top-backend-41f9d1c``, flat).
     - done
   * - DR-12
     - The longest crossbar route, between the farthest slices, is about 750 um and not the
       600 um that the budget assumed.
     - moderate
     - Budget restated for 750 um. The top keeps 740 ps of the lane path and 640 ps of the
       response path. Once extracted, the first routed top missed it. The lanes now run as
       repeated trunks (flow/adm_top/lanes.tcl: a BUFx12f every 120 um, placed along the lane)
       held on M5 to M7 over the spine, where the wire costs 0.39 ps/um at SS against 0.81 on M2
       (``top-lanes-46ab066``), and the global-route stage repairs slew with a margin.
     - As constrained, the top keeps 700 ps of the lane and 600 ps of the response (doc/plan.rst,
       Port budgets of the slice), 40 ps less than this fix. The first routed top missed by
       97.2 ps on 112 lane endpoints after extraction, and by 174.9 ps flat
       (``top-backend-d09cc34``). With the trunks and the routed slice's own views, the extracted
       top meets setup with +20.6 ps at SS (its worst endpoint is a pool-unit register, and every
       lane has more), and flat over both final netlists setup is +0.2 ps at SS
       (``top-backend-41f9d1c``).
     - done

Later changes
-------------

Several fixes above were reworked after the first RTL and placements, and those changes then went
through a second review of the same kind. Cases were worked through the changed rules and the
measured slice size from the requirements, the plan and the specification alone. Its findings follow the list of changes.

- The owner's 16-entry coalescer became a four-entry update queue per lane in front of an 8-entry
  coalescer (2128ed3), after the first slice synthesis stalled on the owner (``slice-synth-2325``).
  The lane queues carry releases alone since the late charge was removed (R3-1).
- The owner folds its coalescer entry at the write edge, and an input takes over the place of a
  leaving entry (ae3d54b), after 50-stage paths in ``slice-place-0012``.
- Refunds are applied as releases (f848c3e), found by the protocol models
  (``protocol-models``). The rule that every request of one ingress counter names one service
  pool (89f08f2) became a stored pool per counter (R3-2).

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - finding
     - failing case
     - severity
     - fix, or reason for none yet
     - covered by
   * - R2-1
     - Lossless incast from all eight slices onto eight queues of one owner that share bank 0.
       From edge 8, seven or more late charges reach the owner each edge, and at most two queue
       heads move into the coalescer. Even if the integrator stops at the first late decision,
       at least 18 of 68 late charges are lost, so the egress counters read low. The integrator
       cannot see late charges coming, so the bound on them cannot be kept.
     - serious
     - Closed by R3-1: there are no late charges.
     - ``+test=directed`` part 1 (lossless incast onto one bank of one owner)
   * - R2-2
     - One lane can take two updates an edge (a release and a late charge) but drains one, so
       with slice 7 releasing every cycle and its lossless halves late at edges 7 to 11, lane 7's
       late charge at edge 9 is lost after ten updates, inside the 16-in-16 bound.
     - serious
     - Closed by R3-1: a lane takes one release an edge and nothing else.
     - ``+test=release``: 16 releases in 2 cycles into one owner, none lost
   * - R2-3
     - Under the uniform workload, releases to one owner in 16 cycles follow Binomial(128, 1/8),
       so they exceed 16 in 43% of windows; the workload run itself breaks the release bound.
     - moderate
     - Done in a3b0610: at most *w* + 3 releases to one owner in any *w* cycles (doc/interface.rst,
       Release bound), derived from the worst case of one drain an edge with every bank granted
       to groups and four places a lane. The bench's workload releases by a fixed rotation, at
       most one a cycle to each owner, so it never broke the old bound and keeps the new one with
       its whole burst to spare. The Binomial figure holds for owners chosen at random, which no
       burst bound covers at the worst-case drain rate (doc/integration.rst).
     - Every run measures its releases against the bound and prints the worst window, and fails
       outside the parts marked as past it (the workload's worst is one release in a cycle).
       ``+test=bound``: a burst of three at the bound, with groups on all four banks, loses
       nothing and every counter probes empty; a burst of four loses one release.
       model/release_bound.m: no loss within the bound at the design's sizes.
   * - R2-4
     - The owner's fold lookup now sits in the write cycle, which is the slice's worst path
       (owner coalescer into the counter writes, -397 ps at placement).
     - serious
     - Done in 6004385: the entry is looked up in the read cycle and its sum registered, and the
       inputs of the read edge are added in the write cycle, which keeps the stated result.
     - ``slice-place-flat``: WNS -11.6 ps at placement on b17c10f; the bench runs unchanged
   * - R2-5
     - The specification did not say at which edge a drained entry leaves, so a release one edge
       after a drain could be kept or lost, and a drained entry applied twice.
     - moderate
     - Stated in doc/interface.rst: a drained entry leaves at the read edge of its bank access, at
       both coalescers.
     - every bench run drains entries; the model and the RTL agree on all seven runs
   * - R2-6
     - Whether an entry that leaves at its fold's write edge still counts as its bank's oldest
       (and urgent) entry decided whether a group at its last slot is granted or denied.
     - moderate
     - Stated in doc/interface.rst: at its write edge a folded entry is ignored by every
       oldest-entry rule of its bank and still counts in the occupancy.
     - ``+test=cases`` (case A, fold racing a drain on one bank)
   * - R2-7
     - At the measured die of 931 x 313 um the top's clock path grows from about 415 to 539 um and
       the slice's from 160 to 220 um; at the plan's own rate that is about 732 ps of insertion
       against the 595 ps cap.
     - serious
     - As DR-11: the top's clock enters on a repeated SLVT trunk from the pin to the spine, the
       slices hang on a symmetric trunk of their own, and the top's register tree is built against
       the slices' latency instead of being held back for hold.
     - insertion and skew after routing, as in DR-11: 680.8 ps over the chip at SS against the
       595 ps cap in ``top-backend-d09cc34``; 507.5 ps and 90.9 ps of skew at SS, 354.1 ps and
       72.8 ps at FF in ``top-backend-41f9d1c`` (flat)
   * - R2-8
     - The crossbar routes are now about 920 to 980 um against the 750 um of the budgets. At the
       plan's own rate the lane needs 860 to 915 ps against 700, and the response 735 to 785 ps
       against 600, and the nine-cycle latency leaves no edge for a register.
     - serious
     - As DR-12: wire delay was measured per um at SS for repeated lanes on each layer
       (``top-lanes-46ab066``), and the lanes run as trunks on M5 to M7, which fit the budgets
       without a new split and keep the latency at nine cycles.
     - top timing after extraction and flat timing, as in DR-12: the lanes missed by 97.2 ps at
       the top and by 174.9 ps over both levels in ``top-backend-d09cc34``; the extracted top
       meets setup with +20.6 ps and flat timing with +0.2 ps at SS in ``top-backend-41f9d1c``
   * - R2-9
     - The plan's placement table kept the north row at y = 160 um, which with 110 um slices
       leaves a 40 um spine for 1,520 wires that need 61 um.
     - minor
     - The top floorplan script derives the rows from the slice outline (north row at
       y = 192.24 um, 71.28 um spine); the plan now quotes those figures.
     - top placement run (build of ``flow/adm_top/floorplan.tcl``)

Third review
------------

A further review of the plan and the requirements worked five cases through the rules step by
step. Each held for the plan as written.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - R3-1
     - Every slice sends a one-cell lossless packet to owner 0 each cycle, rotating over the 64
       counters of bank 0. About seven halves a cycle miss their slot and become late charges,
       which the coalescer cannot absorb, and a late charge skips the egress test, so a queue at
       its hard cap keeps admitting.
     - serious
     - Late charges are removed. A group with no bank slot by edge 6 is denied "egress busy",
       lossless or not, and the source refunds its ingress charge. This also closes R2-1 and
       R2-2.
     - ``+test=directed`` part 1: all eight slices at full rate onto the 64 counters of bank 0 of
       owner 0, one queue at its hard cap; every decision against the model, nothing admitted at
       the cap, no overflow counted
   * - R3-2
     - One ingress counter charged in two service pools (packet A in pool 0 under the minimum, B
       in pool 1 in shared space). A release cannot tell which pool its cells came from, so pool
       1 keeps 10 cells used after both packets leave, and repetition exhausts it.
     - serious
     - The ingress counter word stores the pool of its shared cells (P). An enqueue for another
       pool is denied "ingress limit" while the counter holds cells, and every release returns its
       cells to P. The coalescer is keyed by counter alone.
     - tests/cases/cases.txt (``+test=cases``): one counter charged in two pools on slices 5 and
       6, the other pool denied while cells are held and admitted once they are released, every
       pool back to its starting count
   * - R3-3
     - After a core reset, releases of packets stored before it remove the charges of packets
       admitted after it, without saturating, so the counters and the pools under-read by up to
       the whole buffer.
     - serious
     - The buffer manager must discard packets stored before a core reset and never release them
       after ``dec_ready`` rises (doc/interface.rst, Reset and initialization). A release that
       breaks the rule still counts an underflow where it saturates.
     - tests/cases/cases.txt: a core reset with 1,000 cells held on one counter, then legal
       traffic, then the illegal old release, whose underflow is read back
   * - R3-4
     - A management reset while a threshold write waits in a busy slice: the configuration master
       keeps its outstanding transfer and later sends the old write's reply, so every later reply
       answers the command before it.
     - serious
     - The core side of the management FIFOs now acknowledges a management reset only when the
       configuration master is idle, and the master drops the reply of a command issued before
       it. A probe at core clocks of 2.5 ns and slower showed the FIFOs leaving reset with the
       master busy before this change; at 800 MHz the master was always idle in time.
     - ``+test=directed`` part 2: a management reset while an ingress write waits in a busy
       slice, then a read whose reply must carry its own opcode and tag
   * - R3-5
     - An egress-table write committed at once in an idle slice and up to 16 cycles later in a
       busy one, so a core reset in between leaves the eight copies different.
     - moderate
     - Already in the specification before this review (DR-1): an egress write commits in slot
       *w* + 16 in every slice, and every slice is reset at the same edge, so a reset drops it in
       all eight.
     - ``+test=directed`` part 3: an egress write with a core reset five cycles after its strobe,
       read back from every slice

Faults after release 1.0
------------------------

Four faults were found in the signed-off design after release 1.0, each with a failing case at the
ports. The repairs changed the source side of the slice, the pool unit, the reset synchronizers
and the flat timing check. The changed rules then went through a review of the same kind as the
ones above, which worked cases through the specification and a cycle model of the source side
(random and beam searches over 4,320 mixes of 3,000 edges, and 3 million edges of uniform load).

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - finding
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R4-1
     - One-bank traffic on pipeline 0: 16 admitted packets on the 16 bank-0 counters of ports 0 to
       7, then 40 requests on other bank-0 counters that the owner denies "egress cap", with the
       16 releases beside the first of them. Releases and refunds enter two a cycle against one
       drain after the high mark, and five refunds find no place, so five ingress counters keep
       a cell that no packet holds. Random one-bank runs of 600 cycles lost 9 to 19 refunds.
     - serious
     - Releases and refunds wait in a 12-input source queue and move into the coalescer in
       order. A request is denied "ingress busy" while the queue plus the ingress accesses of the
       last eight read edges reach 10, which keeps both at 11 or less, so nothing is lost.
     - ``+test=directed`` parts 14 to 16: the case above with status register 0 read back and
       every bank-0 counter probed empty, random one-bank rounds on all pipes, and the reserve
       reached (``bench-ae4cfe8``)
   * - R4-2
     - All pool sizes 1,048,575 and full-rate lossless charging with no releases. The used counts
       stop at 2^20 - 1 while the counters hold more, the renewed charging after a partial
       release overdraws a pool by 158,532 cells, and the full release counts 46 pool underflows.
     - serious
     - The used count has 21 bits and follows every charge (the largest size plus the largest
       overdraw is below 2^21), and the read-pool reply returns it.
     - ``+test=cases``: the overdraw near 2^20 with used counts read back at four points and no
       pool underflow at the end (``bench-ae4cfe8``)
   * - R4-3
     - The core reset asserted asynchronously and reached the eight slices hundreds of
       picoseconds apart along the spine. A pin that fell just before the commit edge of an
       egress-table write left the inner slices with the old word and the outer ones with the new.
     - serious
     - Both reset pins pass two plain flip-flops for both edges, so each synchronized reset is a
       register output timed to its loads. The slices are reset at edge *c* + 2 and ``dec_ready``
       is low from cycle *c* + 3.
     - every core reset of the bench, and in ``+test=reset`` pins dropped just after and just
       before an edge: ``dec_ready`` of all eight pipelines and the decisions checked cycle by
       cycle (``bench-ae4cfe8``)
   * - R4-4
     - The flat timing check counted only insertion and skew as misses, so -20 ps of flat setup or
       -3 ps of flat hold would have passed ``make signoff``.
     - moderate
     - A negative setup or hold slack of what a mode's SDC constrains is a miss, and so is a check
       with no constrained path.
     - ``make test-flat-timing`` in CI, on a small test chip: a pass, and each bad input with its
       own miss. ``make top-flat-timing-damaged`` does the same on the final netlists in ``make
       signoff``
   * - R4-5
     - Twenty cycles of bank-0 requests that the owner denies, with releases on new bank-0
       counters every cycle, leave five inputs in the source queue. The releases then arrive as
       fast as bank 0 drains, so the backlog stays, and requests on an empty bank are denied in 4
       of every 9 cycles while the releases last.
     - moderate
     - None in the design. A queue of 18 with the reserve at 17 avoided the hold-off in the
       same searches, but added 2.8% of cell area to the slice and read 32 ps worse at global
       route, where the slice has no margin. The specification states the effect, which needs
       releases that name new counters of one bank every cycle.
     - the review's searches
   * - R4-6
     - A request in cycle *c* + 2 of a core reset sees ``dec_ready`` high and is registered at the
       edge that resets the slice, so it gets no decision.
     - minor
     - None. The slice takes the request at that edge and the reset clears it there, as for every
       request in flight, and the specification lists it among the requests that get no decision.
       Clearing ``dec_ready`` a cycle ahead would need a third synchronizer stage or a gate at
       each pipeline port.
     - ``+test=reset``
   * - R4-7
     - Slice status register 0 and the top's pool underflow register can no longer count under any
       traffic, so a mutant in either survives every test.
     - minor
     - None. Both stay as indicators of a hardware fault, and the status table says what a count
       means.
     - not testable at the ports
   * - R4-8
     - The argument for the bound said that the coalescer is not full at the edge after a full
       one, which a take-over breaks. The text also left open which reason a forced table slot
       gives under the reserve, what the access count includes, whether a queued release folds,
       the sweep's pool changes and the outputs at power-up.
     - minor
     - The argument now rests on occupancy urgency at a full coalescer, and each point has its
       sentence in doc/interface.rst.
     - specification text
