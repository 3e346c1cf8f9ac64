Integration notes
=================

Ibanda-ADM is handed to chip integration as one hard block, ``adm_top``, of 931.8 x 313.2 um. It
contains eight copies of the hardened ``adm_slice`` (220.32 x 110.16 um each) and 80 SRAM macros.
The switch's eight pipelines connect to its north and south edges, the buffer manager takes one
decision per pipeline per cycle, and software configures the block through the management channel
on the west edge. Ports, fields, commands and orders are specified in doc/interface.rst, and the
floorplan and the derivation of every budget in doc/plan.rst.

Release 1.1 is signed off: the sign-off runs of its ``make signoff`` and its release runs read
SIGNOFF PASS at ``adm_slice`` and at ``adm_top`` (doc/release.rst). Its design files are those of
c1acdbd, release 1.0 with the repairs that the README lists. Every figure below names the run that
measured it, and runs/runs.rst gives the commit of each run. The figures are those of the release
1.1 build, ``release-c1acdbd``, unless a row names another run:

- the slice, built from synthesis with the RTL of 7fe4518, its routed repair, ECOs and rounds,
- the top on that slice's abstract and views, routed and repaired on its extraction in three
  rounds,
- flat timing, ``make top-flat-timing``'s script over both final netlists of that build.

Placement and edges
-------------------

The top places ``u_slice_0`` to ``u_slice_3`` in the north row in orientation R0 and
``u_slice_4`` to ``u_slice_7`` in the south row mirrored MX, west to east in both rows. Both rows
turn their crossbar, pool and configuration edge to the central spine and their pipeline edge to
the die edge. Pipeline *i* enters over the slice that serves it. The channels between slices are
9.94 um wide.

.. list-table:: Pins of ``adm_top`` as flow/adm_top/floorplan.tcl places them (counted in ``handoff-b15ef98``)
   :header-rows: 1

   * - edge
     - ports
     - pins
     - layer
   * - north
     - ``clk`` and ``rst_n`` at the centre, ``enq_*``, ``rel_*`` and ``dec_*`` of pipelines 0 to 3
     - 338
     - M5
   * - south
     - ``enq_*``, ``rel_*`` and ``dec_*`` of pipelines 4 to 7
     - 336
     - M5
   * - west
     - ``mgmt_in_*``, ``mgmt_out_*``, ``mgmt_clk``, ``mgmt_rst_n``, ``scan_en``, ``scan_in``,
       ``scan_out``
     - 91
     - M4

The block routes signals on M1 to M7 and uses M8 and M9 for its power mesh, and its abstract blocks
every layer over the whole outline, so the chip routes nothing over it. Power comes from the area bump array, each rail's bumps on a 50 um grid over the
block, 114 a rail. VDD and VSS share the bump columns, which start at x = 15.9 um, with VDD rows
from y = 25 um and VSS rows from y = 50 um (flow/adm_top/pdn.tcl). The block's share of the static
IR drop starts at those bumps.

Ports and budgets
-----------------

Every port is registered inside the block: a pipeline port in its slice, the management ports in
the top. A port delay below is the time that the chip (or, for a slice port, the other level)
keeps outside the block. It counts from the mean clock arrival at the block's own registers and
has a minimum of 0. Inputs are driven by ``BUFx4_ASAP7_75t_L`` and outputs see 4 fF. These are the
port tables of the top's sign-off limits and constraints/adm_top.func.sdc and
constraints/adm_top.shift.sdc.

.. list-table:: Top ports
   :header-rows: 1

   * - ports
     - clock
     - dir
     - delay outside, func (ps)
     - delay outside, shift (ps)
   * - ``enq_valid``, ``enq_data``, ``rel_valid``, ``rel_data``
     - ``clk``
     - in
     - 500
     - not timed
   * - ``dec_valid``, ``dec_data``, ``dec_ready``
     - ``clk``
     - out
     - 600
     - not timed
   * - ``mgmt_in_valid``, ``mgmt_in_data``, ``mgmt_in_last``, ``mgmt_out_ready``
     - ``mgmt_clk``
     - in
     - 2,000
     - not timed
   * - ``mgmt_in_ready``, ``mgmt_out_valid``, ``mgmt_out_data``, ``mgmt_out_last``
     - ``mgmt_clk``
     - out
     - 2,000
     - not timed
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``clk``
     - in, out
     - 625
     - 5,000
   * - ``scan_in[8]``, ``scan_out[8]``
     - ``mgmt_clk``
     - in, out
     - 2,500
     - 5,000
   * - ``rst_n``
     - none
     - in
     - at most 1,250 from the pin, no hold check
     - at most 10,000
   * - ``mgmt_rst_n``
     - none
     - in
     - at most 5,000 from the pin, no hold check
     - at most 10,000
   * - ``scan_en``
     - none
     - in
     - held at 0
     - held at 1

In func the scan ports keep half a period of their chain's clock, and ``scan_out`` is held to its
hold check alone, because nothing shifts while ``scan_en`` is low. The resets are asynchronous, so
each is bounded by a maximum delay to its synchronizer instead of a port delay.

The slice's ports are inside the block, and the top's flow meets them. Their budgets split each
slice-to-slice path of one period between the two slices and the top's repeated wire
(constraints/adm_slice.func.sdc):

.. list-table:: Slice ports
   :header-rows: 1

   * - ports
     - dir
     - delay outside (ps)
   * - ``enq_*``, ``rel_*``, ``rst_n``
     - in
     - 600
   * - ``dec_*``
     - out
     - 700
   * - ``xbar_enq_valid``, ``xbar_enq_data``, ``xbar_rel_valid``, ``xbar_rel_data``
     - out
     - 1,000
   * - ``xbar_enq_in_*``, ``xbar_rel_in_*``
     - in
     - 950
   * - ``xbar_rsp_out``
     - out
     - 1,050
   * - ``xbar_rsp_in``
     - in
     - 800
   * - ``pool_delta``
     - out
     - 1,000
   * - ``pool_free``
     - in
     - 900
   * - ``cfg_valid``, ``cfg_write``, ``cfg_table``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 800
   * - ``cfg_done``, ``cfg_rdata``
     - out
     - 900
   * - ``scan_in``, ``scan_out``
     - in, out
     - 625 (func), 5,000 (shift)

Every SDC of both levels sources the sign-off command's sdc.tcl for ``at_mean_arrival``, which
returns the clock and the mean arrival at the block's registers that the port delays count from.
A chip timer that reads these files needs that procedure or the figures it returns.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - func
     - shift
     - pin
   * - ``clk``
     - 800 MHz (1.25 ns), 40 ps setup and 8 ps hold uncertainty
     - 100 MHz
     - north edge, centre
   * - ``mgmt_clk``
     - 200 MHz, asynchronous to ``clk``
     - 100 MHz
     - west edge, at the spine

The specification allows at most 595 ps of insertion from the ``clk`` pin to every register and
SRAM clock pin of the chip, with at most 100 ps of skew between them. We budget 245 ps to the
slices' clock pins in the top and 270 ps inside a slice at SS (doc/plan.rst, Clock tree). The
chip's tree ends at the block's ``clk`` pin, and every arrival below is counted from that pin, with
the 5% OCV derates. No Liberty model of ``adm_top`` is written, so the chip sees the block's
insertion only through a flat timing run of both netlists with their parasitics, as
``make top-flat-timing`` does.

.. list-table:: Clock insertion from the ``clk`` pin, late arrival
   :header-rows: 1

   * - sinks
     - SS (ps)
     - FF (ps)
     - budget
     - run
   * - slice clock pins (8)
     - 228.5 to 235.9
     -
     - 245 ps
     - ``release-c1acdbd``, extracted
   * - inside one slice, from its clock pin
     - 262.5, skew 67.2
     - 170.1, skew 43.1
     - 270 ps
     - ``release-c1acdbd``
   * - top registers (1,087)
     - 447.3 to 475.4, 461.8 on average
     - 281.3 to 301.4
     - 595 ps
     - ``release-c1acdbd``, extracted and flat
   * - every ``clk`` sink of the chip (56,607)
     - 501.8 at the latest, skew 77.6
     - 349.5 at the latest, skew 68.3
     - 595 ps, skew 100 ps
     - ``release-c1acdbd``, flat

The chip's sinks are the 1,087 top registers and the clock pins of the slices' registers and SRAMs.
The clock enters on a repeated trunk of SLVT buffers from the pin to the spine centre,
where the top's register tree and a symmetric trunk to the eight slices branch off. The top's
register tree is built against the latency of the slices' registers that their timing view gives,
with 7 delay buffers ahead of its root, so the top's registers sit inside the slices' window and
the ports into the slices keep their hold by buffers in the data paths. At SS the latest sink is an
owner register in ``u_slice_5`` and the earliest one in ``u_slice_0``; at FF the latest is an owner
register in ``u_slice_5`` and the earliest a pool-unit register. The same figures hold in shift
mode. ``mgmt_clk`` enters on its own repeated trunk from the west pin to its tree and reaches its
469 top registers with 271.9 to 284.3 ps of insertion at SS.

In shift mode the flat run finds no arrival at 10,960 of the ``clk`` sinks, because the timer
passes no edge through a clock gate whose test enable is held high. They are counted apart, and the
shift figures are over the sinks that have one.

Resets
------

Both resets are active low and asynchronous at the pins. Each enters a two-flop synchronizer in
its own domain (``reset_sync``), which passes both edges after the second rising edge of its
clock, and the logic behind it resets synchronously. The synchronized core reset is a register
output, timed to the eight slices' ``rst_n`` pins like any other path, so every slice enters and
leaves reset at the same edge. With edge *c* the first that samples ``rst_n`` low, the slices are
reset at edge *c* + 2 and ``dec_ready`` is low from cycle *c* + 3. Both resets must be asserted at power-up. Both clocks must
run during either reset, and each reset must be held for at least four cycles of ``mgmt_clk``
(20 ns).

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - keeps
     - at the ports
   * - ``rst_n`` alone
     - every counter (a 64-cycle sweep of the banks), the pool used counts, the coalescers, every
       pipeline stage, the status registers, a pending threshold write
     - the threshold tables and the pool sizes
     - ``dec_ready`` low, requests and releases ignored and in-flight requests left without a
       decision. A reply in progress ends with ``mgmt_out_last`` on a header of status 2.
       ``mgmt_in_ready`` is low while either side of the management FIFOs is in reset.
   * - ``mgmt_rst_n`` alone
     - the packet decoder, a command in progress and its reply, the command words queued before
       the reset. A transfer already issued to the slices still completes.
     - traffic, tables, pools and counters
     - ``mgmt_in_ready`` low. A reply in progress is cut off without ``mgmt_out_last``, and the
       host discards it. The next word on ``mgmt_in`` is a header.

A reset of either domain resets both sides of the management FIFOs by a handshake through the
synchronizers. Neither side leaves reset until it has seen the other side enter it, so the writer
sees the FIFO full and the reader sees it empty until then. The core side leaves a management
reset only when the configuration master is idle, so the first reply after a management reset
answers the first command sent after it.

After a core reset the slices sweep their counters, and ``dec_ready`` rises in all eight pipelines
at the 64th edge after the last edge with the slices' reset low, about 66 cycles after ``rst_n``
rises at the pin. The buffer manager must wait for ``dec_ready`` rather than count cycles. A
request in the first cycle of ``dec_ready`` is accepted with cleared counters.

Management channel
------------------

Commands and replies are packets of 32-bit words with valid, ready and last on ``mgmt_clk``.
Commands run one at a time, in order, and each gets exactly one reply, which carries the
command's tag. A write is replied to only after it has committed in every slice that it names, so
software can use the reply as the point at which the write takes effect.

What the integrator must guarantee
----------------------------------

- Configuration before traffic. The threshold tables and pool sizes are undefined after power-up.
  Software must write every ingress and egress table word that traffic can read and all five pool
  sizes, and wait for their replies, before the first request. A core reset keeps them, so they
  need not be written again afterwards.
- The release bound. Releases to one owner slice must not exceed *w* + 3 in any *w* consecutive
  cycles, for every *w* (doc/interface.rst, Release bound). That is one release a cycle in the
  long run and at most four in one cycle. Within the bound no release is lost at the owner under
  any enqueue load. The model ``model/release_bound.m`` finds no loss within it at the design's
  sizes, and the bench loses exactly one release at a burst of four (doc/protocol_models.rst).
  The buffer managers must share that rate between them. A fixed rotation, in which pipeline *i*
  releases only to owner (*i* + *c*) mod 8 in cycle *c*, gives each owner at most one release a
  cycle and keeps the bound with its whole burst to spare. Owners chosen at random do not keep
  it, because each owner then receives one release a cycle on average with no reserve, and over a
  long run its excess has no limit. A lost release counts in status register 1.
- Releases that match. A release must name the same fields as an admitted request and be sent
  once for each admitted packet.
- Old packets after a core reset. The counters restart from zero, so the buffer manager must
  discard every packet stored before a core reset and never release one of them after
  ``dec_ready`` rises. A release that breaks this takes cells charged to newer packets and shows
  only as an underflow count.
- One service pool per ingress counter at a time. An enqueue that names another pool than the
  cells held on its (ingress port, priority group) counter is denied "ingress limit" until that
  counter drains to zero, so a pool is best fixed per priority group in software.
- Lossless traffic under egress contention. A lossless packet whose egress half finds no bank
  slot at its owner is denied "egress busy" like a lossy one, because an egress charge without
  the egress test could pass the hard cap. Under lossless incast the pause logic must act on these
  denials.
- No back-pressure on decisions. ``dec_valid`` carries each decision exactly nine cycles after its
  request and cannot be held, so the buffer manager must take one decision per pipeline every
  cycle.
- Pool sizes with margin. A pool can be overdrawn by the charges of its last five cycles, at most
  8 x 5 x 2,047 cells (doc/interface.rst, Pools), so each pool size must leave that margin below
  the physical buffer. The used count follows the overdraw above any size, and a read-pool reply
  returns it in 21 bits, so it can read above the size.
- ``scan_en`` low in functional mode.

Power and IR drop
-----------------

The power figures come from the workload run of the bench, with the SRAMs at the 1.2 mW (64x64)
and 2.0 mW (256x64) that the specification gives. The static IR drop limit of 3% a rail is shared
out as 1% inside a slice and 2% in the top, because the drops of the two levels add. The top's
check draws each slice's current, from the slice's own run, at the slice's supply pins.

.. list-table::
   :header-rows: 1

   * - figure
     - measured
     - limit
     - run
   * - slice power
     - 68.57 mW
     -
     - ``release-c1acdbd``
   * - block power, each slice at its own figure
     - 556.7 mW
     -
     - ``release-c1acdbd``
   * - slice static IR drop
     - 0.52% on VDD, 0.51% on VSS
     - 1%
     - ``release-c1acdbd``
   * - top static IR drop
     - 1.65% on VDD, 1.82% on VSS
     - 2%
     - ``release-c1acdbd``

Added up, the two levels take 2.17% (VDD) and 2.33% (VSS) of the 3% a rail.

Hand-off views
--------------

``make views`` writes one folder a level from the final databases, build/handoff/adm_slice and
build/handoff/adm_top, each with a SHA256SUMS file. The bank map is doc/bank_map.rst, written by
scripts/bank_map.tcl. The SRAM macros' own LEF and Liberty come from the kit and are not part of
the hand-off. The folders of release 1.1 were written by ``make signoff`` in the release build
(``release-c1acdbd``), from the final databases that its release runs signed off; their checksums
are listed in that record.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - adm_top.gds
     - the block's layout with the eight slice layouts merged in. The kit's SRAMs have no layout,
       so their 80 cells are empty.
   * - adm_top.v
     - the routed netlist with scan stitched, without fill, tap and decap cells. Each slice is an
       ``adm_slice`` instance.
   * - adm_top.lef
     - abstract: outline, pins, and every layer blocked over the whole block
   * - adm_top.spef
     - parasitics of the top's own nets
   * - adm_top.func.sdc, adm_top.shift.sdc
     - constraints of each mode, copied from constraints/
   * - adm_slice.gds
     - the slice's layout, its ten SRAM cells empty
   * - adm_slice.v
     - the routed slice netlist with scan stitched, without fill, tap and decap cells
   * - adm_slice.lef
     - abstract: outline, pins, and every layer that the slice uses (M1 to M6) blocked
   * - adm_slice_slow.lib, adm_slice_typical.lib, adm_slice_fast.lib
     - timing models at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C), each written
       in a session with that corner alone, from the netlist and its extracted parasitics and
       from the SDC without its driving cell
   * - adm_slice.spef
     - parasitics of the slice's nets
   * - adm_slice.func.sdc, adm_slice.shift.sdc
     - constraints of each mode, copied from constraints/

``make check-withdrawn`` reads both hand-off netlists together with every netlist and DEF that the
flows write, and counts ``fakeregfile_128x64`` in each. The withdrawn macro must appear in none
(none of the twelve files holds it in ``release-c1acdbd``).

Each level has one SPEF and no SPEF per corner. The kit's extraction rules hold a single corner,
so the final stage extracts once and the flow reads that file at SS, TT and FF alike. The corners
differ in the cell libraries alone.

The kit's SRAM macros have one typical Liberty view, which the flow reads at every corner with
10% derated each way in the SDC. Every figure that rests on an SRAM arc is therefore an estimate:

- the slice's Liberty models at all three corners,
- the slice's setup and hold paths that start or end at an SRAM, among them its worst setup path
  into the counter banks' write data,
- the flat timing over both levels and the top's timing through the slice models,
- the power and IR figures, whose SRAM share is the fixed figure of the specification.

Open items
----------

These items stand in signoff/pending. Neither is a check of the sign-off command, and release 1.1
was signed off with them.

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - run
   * - top die
     - 931.8 x 313.2 um against the planned 700 x 250 um, within the specification's 296,000 um2
     - ``release-c1acdbd``
   * - slice size
     - 69,396 cells synthesized against the planned 24,000 (67,928 in release 1.0)
     - ``release-c1acdbd``

Status registers to poll
------------------------

Software reads the status registers with the read-status command (opcode 7), per slice and for the
top. Their width, saturation and clearing are given in doc/interface.rst.

.. list-table::
   :header-rows: 1

   * - index
     - level
     - register
     - expected
     - if not
   * - 0
     - slice
     - source queue overflows
     - 0
     - a release or refund was lost, so an ingress counter is off. The source queue's reserve
       rule keeps this from happening under any traffic, so it means a hardware fault. Reset the
       core.
   * - 1
     - slice
     - owner update-queue overflows
     - 0
     - a release was lost, so the release bound was broken. Reset the core.
   * - 2
     - slice
     - ingress counter underflows
     - 0
     - releases do not match admitted packets, or a packet stored before a core reset was
       released after it
   * - 3
     - slice
     - egress counter underflows
     - 0
     - releases do not match admitted packets, or a packet stored before a core reset was
       released after it
   * - 4
     - slice
     - egress busy denials at this owner
     - low, rising under incast
     - drops for egress contention, for tuning only
   * - 0
     - top
     - pool underflows
     - 0
     - releases do not match admitted packets, or a packet stored before a core reset was
       released after it
