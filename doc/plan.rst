Plan
====

Ibanda-ADM is built as one hardened partition, ``adm_slice``, placed eight times around
``adm_top``. Each slice serves one 32-port pipeline of the switch and decides one enqueue request
per cycle of an 800 MHz clock, so the block makes 6.4 billion decisions a second. The top carries
egress halves between slices through an 8x8 crossbar without registers, keeps the pool counters
and decodes configuration from the management channel. What is seen at the ports is fixed in
doc/interface.rst. This plan fixes the sizes, the floorplan, the clocking and the budgets that the
implementation is held to.

The cell counts and cell areas of the first version of this plan were estimates. The slice has since
been synthesized and placed, and where a figure was measured it replaces the estimate below and
names the run that measured it. runs/runs.rst lists every run.

Levels
------

=================  ======  ==========  ===================================  ==========  ================================
level              copies  estimate    measured                             cell limit  contents
=================  ======  ==========  ===================================  ==========  ================================
``adm_slice``      8       24,000      64,679 (``slice-place-flat``)        48,000      ingress, owner, counters, tables
``adm_top``        1       16,000      16,612 (``top-synth``)               32,000      crossbar, pool unit, management
=================  ======  ==========  ===================================  ==========  ================================

The slice came out at 2.7 times the estimate and is over its cell limit too. We plan from now on
with the measured 64,679 cells a slice (b17c10f, with the counter sets and coalescers flattened
into their users at synthesis), so the eight slices hold about 520,000 cells and the chip 80
macros. The owner is most of it, as measured before the flattening:

==========================================  ======
module (``slice-place-dfa83bf``)            cells
==========================================  ======
``u_owner``, with its coalescer             36,181
``u_owner/u_coalescer``                     8,312
``u_ingress``                               8,407
``u_ingress/u_coalescer``                   4,785
``u_pool``                                  2,863
==========================================  ======

The slice is built first, and the top then reads its abstract and its timing views.

The parameter that moves size most is ``EGRESS_ACCEPT``, the number of enqueue groups that an
owner takes in one cycle on distinct banks. It may be 2 to 4, and we plan 4. It sets the incast
throughput one for one, because under incast onto distinct counters an owner grants exactly that
many groups a cycle and the rest wait, then are denied "egress busy", lossless halves included. A value above 4 would buy nothing with four banks.

In the present owner structure the parameter barely moves size. We mapped ``slice_owner`` with its
coalescer and counter set flat to ASAP7 LVT cells at each value (run ``owner-egress-accept``, no
wires):

=================  ======  ==========  =========================
``EGRESS_ACCEPT``  cells   area (um2)  slack, ideal ports (ps)
=================  ======  ==========  =========================
2                  32,353  4,384       -963
3                  32,181  4,365       -1,015
4                  31,998  4,333       -1,005
=================  ======  ==========  =========================

One egress tester per bank is built whatever the value, and at 4 the ranking of banks for the
grant is not needed. We keep ``EGRESS_ACCEPT`` = 4, which also gives the full incast rate.

Clocks and modes
----------------

==========  ========  ============  ==========================================
mode        ``clk``   ``mgmt_clk``  notes
==========  ========  ============  ==========================================
``func``    1.25 ns   5.0 ns        clocks asynchronous to each other
``shift``   10 ns     10 ns         ``scan_en`` high, every clock at 100 MHz
==========  ========  ============  ==========================================

Setup is timed at SS (0.63 V, 100 C) with 5% OCV, hold at SS and FF. Clock uncertainty is 40 ps
for setup and 8 ps for hold. ``mgmt_clk`` and ``mgmt_rst_n`` exist only in the top.

Pipeline and latency
--------------------

A decision leaves exactly nine cycles after its request under any load. The latency is fixed so
that one decision per cycle can be returned at full rate, since a late decision could never catch
up with an input that never pauses. No edge is spare.

====  ===========  ============================================================================
edge  place        work
====  ===========  ============================================================================
0     source       request and release registers
1     source       threshold tables and one ingress bank capture their addresses, release half
                   registered at the spine edge
2     source       ingress test and write, egress half registered at the spine edge if the
                   ingress test admits
3     owner        lane register, one crossbar cycle later
4-6   owner        bank read in one of three slots (ages 0 to 2)
7     owner        egress write of the last slot, response registered at the spine edge
8     source       decision registered straight from the crossbar return
====  ===========  ============================================================================

The decision register drives ``dec_data`` in cycle 9 for a request of cycle 0, and the workload
run measures exactly that (``FIGURE latency_cycles 9``, ``bench-a1844a2``). There is no
response register at the source, so the crossbar return and the decision logic share one cycle
(see the port budgets below).

Pool view
---------

A charge written at edge *c* reaches every slice's tests through a fixed chain of registers:

- at *c* + 1 the slice registers its pool deltas,
- at *c* + 2 the top sums the eight slices' deltas,
- at *c* + 3 the top updates the used counts,
- at *c* + 4 every slice registers the free counts.

A test that ends at edge *t* reads the free counts registered at *t* - 1, so it sees every charge
of edge *t* - 5 or earlier and none later. The age is exactly five cycles in every slice, which is
what lets the reference model predict every decision. The cost is an overdraw, since the charges
of edges *t* - 4 to *t* are unseen by a test at *t*. With one charge per slice per edge that is at
most 8 x 5 x 2,047 = 81,880 cells (about 21 MB). With 9,216-byte frames (36 cells) it is 1,440
cells. Pool sizes must be set below the physical buffer by the overdraw that the traffic can make.
The used count has 21 bits, so it holds the largest size plus the largest overdraw (1,048,575 +
81,880) and follows every charge without saturating.

The five cycles are also a spine round trip between the farthest slices, which is why the pool
unit sits at the spine centre. The sum of edge *c* + 2 is kept in carry-save form, so that the
deltas' long wire is followed by compressors alone, and the carry-propagate add moves to *c* + 3.
At *c* + 3 the unit also registers the free counts, from the next used counts and the next sizes,
so that ``pool_free`` runs from registers straight to the slices.

Memories
--------

=======================  =========  ==========================================  ============
macro                    per slice  use                                         outline (um)
=======================  =========  ==========================================  ============
``fakeregfile_64x64``    8          ingress and egress counters, 4 banks each   8.36 x 28.0
``fakeram_256x64``       2          ingress and egress threshold tables         16.72 x 42.0
=======================  =========  ==========================================  ============

Both read and write clocks of the 1R1W macro are on ``clk``. The threshold tables are single-port
and keep a pending write with a read bypass. The kit's model of the 64x64 macro has the wrong
ports, so behavioural models of both macros are kept in models/.

The memory group has withdrawn ``fakeregfile_128x64``. scripts/kit_setup.tcl builds the flow's
macro list from the installed views at build time and drops that shape, and
scripts/check_withdrawn_macro.sh shows that it appears in no netlist or DEF. Each counter table is
therefore four 64-word banks at unchanged latency, addressed by the bank map (bank =
``p[1:0] ^ c[1:0]``, word = ``{p[4:0], c[2]}``). doc/bank_map.rst lists every entry.

Slice floorplan
---------------

Outline
~~~~~~~

The outline follows from the cell area, the macro area and the 52% utilization:

- macros, 8 x 8.36 x 28.0 + 2 x 16.72 x 42.0 = 1,873 + 1,404 = 3,277 um2
- cells, about 3,300 um2 (estimate)
- core area, 6,577 / 0.52 = 12,648 um2
- 2:1 rectangle, 159.0 x 79.5 um, which we round to 160 x 80 um (51.4% at the estimate)

The measured cell area replaces that estimate. In ``slice-place-dfa83bf`` the cells take 8,730
um2 with scan flops, and the floorplan script sizes a 2:1 die of 220.32 x 110.16 um from it, which
is at 52.4% after placement. The widths and densities of the split below still rest on the
estimate and are checked by the placement only as a whole.

The long south edge is the spine edge and the north edge is the pipeline edge.

Ingress and owner split
~~~~~~~~~~~~~~~~~~~~~~~

The ingress side (threshold tables, ingress banks, ingress and decision pipelines, pool port,
configuration) takes the west part, under the ``enq_``, ``rel_`` and ``dec_`` pins. The owner
(egress banks, lanes, merge, coalescer) takes the east part. Macros stand in columns against the
west and east edges, pins facing the logic or a shared channel, and are never rotated by 90
degrees. Every macro pin edge faces a channel at least 10 um wide. Signals leave a shared channel
over the neighbouring column on M5 and M6, which the macros leave free (their LEF obstructs M1 to
M4).

- West group: two columns of one table and one bank (16.72 um wide, 70 um tall) facing each other
  across one channel, and one column of two banks (8.36 um wide, 56 um tall) facing the logic
  across another. Width 16.72 + 10 + 16.72 + 8.36 + 10 = 61.8 um.
- East group: two columns of two banks facing each other across one channel. Width 8.36 + 10 +
  8.36 = 26.7 um.

We estimate the ingress side at 1,300 um2 of cells and the owner at 2,000 um2, because the owner
holds three ages of eight 58-bit lanes, eight release lanes and a 16-entry coalescer. For a
boundary at *x* from the west edge the free widths are *x* - 61.8 and 133.3 - *x*. Equal density
gives *x* = (1,300 x 133.3 + 2,000 x 61.8) / 3,300 = 90 um.

==========  ===============  ==============
boundary    ingress density  owner density
==========  ===============  ==============
80 um       89%              47%
90 um       58%              58%
==========  ===============  ==============

The columns stand against the north edge, so a strip along the spine edge (10 um under the west
group, 24 um beside the east group) stays free for the spine pins below them. These strips are not
counted above and are our margin.

Pins
~~~~

Counts are the sums of the slice port widths in doc/interface.rst.

==============================  =====  ==================================================
edge                            pins   ports
==============================  =====  ==================================================
north, x = 62 to 90 um          84     ``enq_*`` (33), ``rel_*`` (33), ``dec_*`` (18)
west side                       17     ``scan_en``, ``scan_in``, ``scan_out``
spine, x = 0 to 60 um           446    ``xbar_enq_*`` (62), ``xbar_rel_*`` (23),
                                       ``pool_delta`` (120), ``pool_free`` (100),
                                       ``cfg_`` inputs (76), ``cfg_done``, ``cfg_rdata`` (65)
spine, middle                   2      ``clk``, ``rst_n``
spine, x = 60 to 160 um         680    ``xbar_enq_in_*`` (472), ``xbar_rel_in_*`` (160),
                                       ``xbar_rsp_out`` (24), ``xbar_rsp_in`` (24)
==============================  =====  ==================================================

That is 1,229 signal pins, and scripts/check_floorplan.tcl finds all 1,229 on their edges in
``slice-place-dfa83bf``. Spine and north pins are on M5 (pitch 0.048 um, 20.8 tracks per um),
side pins on M4 or M6. The spine ranges hold 7.4 and 6.8 pins per um, under one pin in every two
tracks. ``xbar_rsp_in`` takes the west end of the east range, nearest the decision logic, and the
east range leaves a gap around ``clk`` and ``rst_n``.

Top floorplan
-------------

The top is two rows of four slices on a central spine. The north row is placed R0 and the south
row MX, so both spine edges face the spine and the pins keep their x order in both rows.

The rows are derived in flow/adm_top/floorplan.tcl from the slice outline. With the measured
220.32 x 110.16 um slice (run ``slice-place-dfa83bf``) they come out as below, with a 71.28 um
spine, 9.94 um channels and a 931.8 x 313.2 um die, against the planned 160 x 80 um slice and
700 x 250 um die.

=================================  ==================  ===========  ==================================
instances                          row                 orientation  lower-left x (um)
=================================  ==================  ===========  ==================================
``u_slice_0`` to ``u_slice_3``     north, y = 192.24   R0           10.368, 240.624, 470.880, 701.136
``u_slice_4`` to ``u_slice_7``     south, y = 10.824   MX           10.368, 240.624, 470.880, 701.136
=================================  ==================  ===========  ==================================

The south row sits 0.024 um above the 2.16 um grid. Mirrored, a slice has its side pins (M4) on the
top's tracks only when its top edge lies at twice the M4 track offset modulo the pitch, and the
floorplan script moves the row by that remainder.

Channels between slices are plain routing, planned at 10 um (at most 12 um). A 10 um strip
between each slice's outer edge and the die edge holds the port buffers. The management channel
enters the west edge at the spine, and its decoder and FIFOs sit at the spine's west end.

Spine height
~~~~~~~~~~~~

The spine holds the top logic, but its height is set by the horizontal wires that cross its
centre cut:

===========================================  ======
group                                        wires
===========================================  ======
enqueue lanes, 8 x (58 + 3 + 1)              496
release lanes, 8 x (19 + 3 + 1)              184
responses, 2 x 4 x 4 x 3                     96
pool deltas of the far four slices, 4 x 120  480
pool free counts, broadcast                  100
configuration out, 75 shared + 4 valids      79
configuration read back, merged per half     65
scan, reset, enable                          20
total                                        1,520
===========================================  ======

Each lane crosses the cut once and is decoded to its owners beyond it. Horizontal tracks are M2
(0.036 um), M4 (0.048 um) and M6 (0.064 um), 64.2 a micron together. We count M2 at a quarter,
because the spine's own cells use it, and M4 and M6 at a half, leaving the rest for the spine
logic, the vias from the M7 straps and the turns into the slice pins. That gives 25.1 wires per um
and 1,520 / 25.1 = 61 um. We take 70 um, which uses 34% of all horizontal tracks at the cut.

Die
~~~

With the planned 160 x 80 um slice:

- width, 10 + 4 x 160 + 3 x 10 + 10 = 690 um
- height, 10 + 80 + 70 + 80 + 10 = 250 um

The longest crossbar route (``u_slice_0`` to ``u_slice_7``) is then about 750 um. With the measured
220.32 x 110.16 um slice the same rules give 931 x 310 um, and the x positions in the table above
move with the slice width. The longest crossbar route and the clock distances below grow with it,
and the lane and response budgets were set for 750 um, so the top's placed timing must show that
they still hold. The top's estimated 16,000 cells fill a few percent of the spine, since the spine
is sized for wires.

Crossbar lanes
~~~~~~~~~~~~~~

A lane bit or a response bit runs from a register in one slice to registers in its owner slices
with no logic in the top, so the top's share (700 ps of a lane, 600 ps of a response) is repeated
wire alone. The enqueue and release lanes are broadcast to all eight slices, so every one of them
spans the die. With the slice pins as placed, the farthest pair is a source in the west column and
an owner in the east column of the other row (``u_slice_4`` to ``u_slice_3`` in
``top-backend-d09cc34``), about 830 um of wire.

We measured the delay of a repeated wire at SS with scripts/repeater_chain.py, which times the
middle stages of a chain of eight LVT repeaters with a distributed wire between them. The wire
values are the layer values of the platform's RC table, whose resistance equals that of the
extraction rules, and a case with 40% more capacitance for the coupling of a full spine.

==================  ========  =======  ================  ================  ================
wire                ohm/um    fF/um    BUFx12f, 100 um   120 um            150 um
==================  ========  =======  ================  ================  ================
M6                  11.86     0.176    0.411 ps/um       0.393 ps/um       0.389 ps/um
M6, more coupling   11.86     0.25     0.484 ps/um       0.477 ps/um       0.477 ps/um
M6, double width    5.93      0.23     0.397 ps/um       0.374 ps/um       0.355 ps/um
M4                  20.31     0.189    0.516 ps/um       0.514 ps/um       0.527 ps/um
M2                  46.23     0.185    0.784 ps/um       0.814 ps/um       0.877 ps/um
==================  ========  =======  ================  ================  ================

BUFx8 is 25 to 35% slower at these pitches, and BUFx16f is no faster than BUFx12f.

- On M6 or M4 the farthest lane needs 330 to 430 ps of wire, well inside its 700 ps. On M2 it
  needs about 680 ps, which the slices' clock derates do not leave, so a lane must keep off M2.
- Each lane therefore gets a BUFx12f beside its source pin and one every 120 um along the spine,
  where the delay per um has levelled off and the slew stays under 90 ps even on M4. The lanes'
  rows are spread over the height of the spine, and each owner pin hangs on the trunk segment that
  passes it (flow/adm_top/lanes.tcl).
- Double width on M6 gains 3 to 9% a micron and takes twice the tracks, which the spine does not
  have for 616 broadcast lanes, so the lanes use the default rule.
- Mirroring the east column of slices would turn their lane inputs towards the west and cut the
  farthest lane from 828 to 759 um. We keep both rows as drawn, since the lanes have margin without
  it and the clock trunk and the power grid are built for them.

Port budgets of the slice
-------------------------

The slice registers every port, so every top path runs from a register in one level to a register
in another within the 1,250 ps period. The delays below are the ``set_input_delay`` and
``set_output_delay`` values in constraints/adm_slice.func.sdc, counted from the mean clock arrival
at the slice registers, with a minimum of 0 throughout. The slice keeps the period less the delay,
and its own timing takes the 40 ps uncertainty out of that share.

.. list-table:: Slice port budgets (as constrained)
   :header-rows: 1

   * - ports
     - dir
     - delay outside (ps)
     - made up of
   * - ``enq_*``, ``rel_*``
     - in
     - 600
     - top pin 500, port buffer strip 100
   * - ``dec_*``
     - out
     - 700
     - top pin 600, port buffer strip 100
   * - ``xbar_enq_*``, ``xbar_rel_*``
     - out
     - 1000
     - route 700, receiving slice 300
   * - ``xbar_enq_in_*``, ``xbar_rel_in_*``
     - in
     - 950
     - sending slice 250, route 700
   * - ``xbar_rsp_out``
     - out
     - 1050
     - route 600, receiving slice 450
   * - ``xbar_rsp_in``
     - in
     - 800
     - sending slice 200, route 600
   * - ``pool_delta``
     - out
     - 1000
     - register in the top
   * - ``pool_free``
     - in
     - 900
     - register in the top
   * - ``cfg_valid``, ``cfg_write``, ``cfg_table``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 800
     - register in the top
   * - ``cfg_done``, ``cfg_rdata``
     - out
     - 900
     - register in the top
   * - ``rst_n``
     - in
     - 600
     - reset register at the spine centre, repeated wire only
   * - ``scan_in``, ``scan_out``
     - in, out
     - 625 (func), 5000 (shift)
     - half a period of the mode's clock

The slice-to-slice paths add up as follows:

- lane, 250 (source) + 700 (top) + 300 (owner) = 1,250 ps
- response, 200 (owner) + 600 (top) + 450 (source) = 1,250 ps

Because each slice takes the 40 ps uncertainty out of its own share, the source keeps 210 ps and
the owner 260 ps of the lane, and the owner 160 ps and the source 410 ps of the response, as first
planned. The uncertainty is then counted at both ends, so the top keeps 700 ps of the lane path and
600 ps of the response path, 40 ps less than the 740 ps and 640 ps of the first plan (DR-12). The
response leaves the most to the source slice because the decision logic sits between
``xbar_rsp_in`` and the decision register.

Clock tree
----------

The ``clk`` port sits at the centre of the north edge. A balanced tree in the top runs down the
middle channel to the spine centre and branches to the eight slice clock pins at the middle of
their spine edges, 125 + 170 + 85 + 35 = 415 um from the port for every slice. Inside a slice the
farthest sink is 160 um from the clock pin. These distances rest on the planned outlines. On the
measured die the top's trunk is 157 + 230 + 115 + 36 = 538 um long, with repeaters at most 140 um
apart on M5 to M7.

- Insertion: 245 ps in the top's trunk to the slice clock pins and 270 ps in a slice at SS, 515 ps.
  With the 5% late derate that is 541 ps, 54 ps under the 595 ps cap.
- The top's registers have no share of their own. Their tree branches off the trunk at the spine
  centre and is delayed so that they are clocked inside the window of the slices' registers.
- Skew: 100 ps over every flop and macro pin of the chip. A slice's own sinks spread over 57 ps at
  SS, which leaves 43 ps for the spread of the slice pins and of the top's registers around that
  window.

The split follows ``top-clock-62732d7``. At the tree stage the trunk reads 243 ps without the derate
(255.5 to 256.2 ps with it), and the routed slice's view gives 208.6 to 269.7 ps from its pin to
its sinks. The slice's own late arrivals run from 227.1 to 283.7 ps, the earliest at an SRAM read
clock. Eight delay buffers put the top's registers at 507.4 to 542.9 ps, and flat over the chip at that
stage the latest sink reads 552.0 ps and the skew 57.4 ps. The first split (240 ps
and 280 ps) left the top's registers out, and the routed top of ``top-backend-d09cc34`` clocked
them 85 to 160 ps after the slices' registers, which took the chip to 680.8 ps of insertion and
231.4 ps of skew.

Clock gates go only where an enable holds a group of registers for many cycles: the configuration
registers, the threshold pending entries and the owner's lane registers. Their test enable is
``scan_en``, so every gated register shifts.

Scan
----

Scan flops are swapped in by an odb script after synthesis and stitched by location.

- Every slice has eight chains on ``clk``.
- Top chain *i* (0 to 7) runs from ``scan_in[i]`` through the top's own ``clk`` flops of that
  chain, then chain *i* of ``u_slice_0`` to ``u_slice_3`` and ``u_slice_7`` down to
  ``u_slice_4``, to ``scan_out[i]``. Both ends are on the west edge.
- Chain 8 holds the ``mgmt_clk`` flops of the top.
- No chain ends on a synchronizer's first stage.

In ``slice-place-dfa83bf`` the slice's 6,626 scan flops form eight chains of 828 or 829 flops.
In ``top-scan-2e386bf`` the top's 1,547 scan flops give each of chains 0 to 7 a band of 135 ahead
of ``u_slice_0`` and chain 8 all 467 ``mgmt_clk`` flops. The four flops of the two reset
synchronizers stay out of scan, so the resets they drive hold still while the chains shift.

Power
-----

Slices use M1 to M6, with rails on M1 and M2, straps on M5 and M6 over the macros' M4 supply pins,
and supply pins on M6. The top adds M7 straps joined to the slice pins and an M8 and M9 mesh used
only for power. Power enters from an area bump array with each rail's bumps on a 50 um grid.

The static IR drop of 3% per rail is shared out because the drops of the two levels add:

- 1% inside a slice,
- 2% in the top.

Macros count 1.2 mW for each 64x64 and 2.0 mW for each 256x64, 13.6 mW a slice and 108.8 mW for all
80. Cell power comes from the activity of the workload run and is pending.

The top grid is sized for the slices, which draw 543 of the 551 mW of the top's whole run
(``top-backend-d09cc34``), 97 mA a slice at 0.7 V. The IR analysis ties a slice's current to the
middle of each of its supply pins, and those are M6 straps across the whole slice, so each slice
draws its current on a line down its middle. The current reaches that line from the nearest bump
columns on M8, the only horizontal layer above the slice pins, and M8 sets the drop:

- M8 and M9 are meshes of 2 um straps, the widest the deck allows, 1.04 um apart with the rails
  alternating. Each rail has a third of the layer, 1.22 ohm a square at 0.401 ohm a square, or
  1.04 ohm a square with the slice pins' own M6 beside it.
- Both rails' bumps stand in the same columns, 25 um apart in y, and the columns are shifted so
  that the slice middle farthest from one is 15.1 um away, with the next column 34.9 um away on
  the other side. Over the 110 um of the slice the two sides give 1.04 x (15.1 x 34.9 / 50) / 110,
  about 0.10 ohm, or 9.7 mV at 97 mA (1.4%).
- Each slice has M7 straps of its own every 10.752 um, with a via array at every pin crossed. A
  VDD strap lies over the middle of the pins and a VSS strap 0.74 um to either side, so the last
  run along a pin is under 1 um.

The trace of the placed top (``top-ir-56a1119``) reads 9.2 mV at M8 over the worst slice and a
worst drop of 1.64% on VDD and 1.80% on VSS, within the top's 2%.

Threshold voltage and layers
----------------------------

- LVT is the main flavour (flops, clock tree, port drivers). SLVT is used only on critical paths,
  at most 25% of the cells at each level, and we count the share after every timing repair. The
  slice is over that share today, at 28.1% after synthesis and 26.8% after placement
  (``slice-place-dfa83bf``, with 20.0% LVT and 53.2% RVT).
- Slices route on M1 to M6, the top on M1 to M7. M8 and M9 carry power only.

Closure targets and status
--------------------------

A placed slice must have a setup WNS of -62 ps (5% of the period) or better at SS, so that the
clock tree and routing start close to timing. The table holds what is open or failing at the
latest runs.

=================================  ================  ==================  ==============================
item                               target            latest              run
=================================  ================  ==================  ==============================
slice setup WNS after placement    -62 ps or better  -36.4 ps (met)      ``slice-backend-f4f227e``
slice SLVT share                   25% at most       20.7% (met)         ``slice-backend-f4f227e``
slice cells                        24,000 planned    64,679              ``slice-backend-f4f227e``
slice routed setup at SS           met               -37.9 ps            ``slice-backend-f4f227e``
slice clock insertion              280 ps            289.5 ps            ``slice-backend-f4f227e``
slice IR drop                      1%                0.77% (met)         ``slice-backend-f4f227e``
slice DRC, LVS                     clean             clean (d85bc76)     ``slice-backend-f4f227e``
top setup at global route          met               +0.5 ps (met)       ``top-scan-2e386bf``
top clock insertion                245 ps            243 ps (tree)       ``top-clock-62732d7``
top IR drop, sign-off              2%                8.45%               ``top-backend-d09cc34``
top IR drop, traced at placement   2%                1.80%               ``top-ir-56a1119``
top DRC, LVS                       clean             clean               ``top-backend-d09cc34``
full sign-off                      pass              slice OPEN, no top
=================================  ================  ==================  ==============================

The routed slice misses setup on the owner's counter update: a group register or a free count,
through the admission test and the group's sum, to a counter bank's write data, about 26 stages.
Write clocks one tree level later and Vt swaps on the routed database took it from -106 ps to
-37.9 ps, and the rest needs fewer stages in the RTL. With the routed slice's views the top meets
setup and hold at global route, also with its own flops in scan (``top-scan-2e386bf``). Its trunk
to the slice clock pins is 24 to 31 ps over budget, since the pins lie 538 um from the port on the
measured die.
