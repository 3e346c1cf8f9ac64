top-backend-d09cc34
===================

The first routed ``adm_top``, with the RTL of e94d0a2, the top's own flops in scan (2e386bf) and
the flow and constraints of d09cc34, on the routed slice of the whole run of d85bc76
(``build/adm_slice/final``). It went from synthesis to GDS in one chain of make targets, on 8
threads for the back end. Figures are at SS unless noted.

=================  ======  =====================  ==========  =================  ========
stage              cells   setup WNS / TNS        hold WNS    routing            time
=================  ======  =====================  ==========  =================  ========
placement          18,311  +66.5 ps (top only)                                   4 min
clock tree         28,228  -3.9 ps / -3.9 ps      +10.1 ps                       5 min
global route       28,253  +0.5 ps / 0            +10.1 ps    0 overflow         3 min
detailed route     28,253                                     0 violations       62 min
extracted          28,253  -97.2 ps / -3.99 ns    -29.9 ps    M1 to M7           3 min
=================  ======  =====================  ==========  =================  ========

The cells are 17.9% LVT, 68.9% RVT and 13.1% SLVT. Detailed routing went from 15,146 violations
after its first pass to 2,589, 2,004, 265, 81, 2, 2 and 0, with no antenna fault, in 61.6 minutes
on 8 threads (16.7 GB at its peak). Own checks on the final database (``make top-check``): widest
channel 9.94 um, 80 SRAMs placed over 8 slices, 31,252 routed signal nets on M1 to M7, SLVT 13.1%.

An earlier run of the same RTL without the top's scan (run 1, flow of 353765e) routed clean too,
and showed three faults that d09cc34 fixes:

- finish.tcl filled with LVT decap only and stopped beside RVT cells (DPL-0050). With fillers of all
  three flavours alone the rows took 2,659,631 instances. detail_route.tcl now fills every row
  ahead of routing with decap and fillers of each flavour, 275,056 instances in this run, and finish
  only checks the placement. A second filler_placement over that fill laid 2.66 million fillers on
  top of the decap cells, so finish must not fill again.
- The trunk buffers had the names of their output nets. The SPEF reader took each inner node
  ``clk_spine_0:19`` for a pin of the buffer ``clk_spine_0`` (1,001 warnings) and dropped the clock
  nets' parasitics, which read the slice clock pins at 103 ps and the top registers at 537 ps. The
  buffers are now ``NAME_buffer_INDEX``, and this run's SPEF read without a warning.
- scripts/check_top.tcl asked a wire for its shapes, which the database API does not offer, and
  stopped on the first routed top. It now decodes each wire, and a new bad input (a signal path
  drawn on M8) makes it fail.

Timing after extraction
-----------------------

Extraction moved the clock and the crossbar against the global-route estimate:

=====================================  ===============  ================
figure                                 global route     extracted
=====================================  ===============  ================
slice clock pins, late                 263.9 to 271.1   212.9 to 225.3
top registers, late (mean, max)        631.2, 717.7     604.2, 680.8
worst setup, slice to slice lane       +0.5 ps          -97.2 ps
worst hold                             +10.1 ps         -29.9 ps
=====================================  ===============  ================

The setup misses are the crossbar lanes between slices (112 endpoints, ``xbar_rel_in_data`` and
``xbar_enq_in_data``) and 17 pool-unit registers (-23.9 ps). The worst lane runs from ``u_slice_4``
to ``u_slice_3`` through 13 repeaters; its last wire has 209 ps of slew and 69 ps of delay, and the
slice's own clock-to-output (425 ps) and input setup (77 ps) leave it about 750 ps of the cycle.
Global route estimated the same path at +0.5 ps. The hold miss is the scan input of
``u_cfg_master/cfg_valid[1]``, the register with the latest clock of the top (680.8 ps).

A lane starts and ends in a slice, so the top's register clock does not enter it, and both its ends
see the same slice clock pin arrival apart from the derates. The lanes need repair on the extracted
parasitics (sizing, more repeaters on the long last wires) in an ECO stage, which the top does not
have yet.

Flat timing
-----------

``make top-flat-timing`` reads both levels' final netlists and SPEF in sta, one session for each mode
and corner. The chip check over every register and SRAM clock pin reads:

=======  ======  =====================  ============  ==============  ===================
mode     corner  insertion              skew          setup WNS       hold WNS
=======  ======  =====================  ============  ==============  ===================
func     SS      680.8 ps               231.4 ps      -174.9 ps       -129.0 ps
func     FF      440.0 ps               136.9 ps      +311.0 ps       -52.9 ps
shift    SS      680.8 ps               231.4 ps      +4,472 ps       -125.7 ps
shift    FF      440.0 ps               134.2 ps      +4,662 ps       -51.7 ps
=======  ======  =====================  ============  ==============  ===================

Every figure is over the 53,786 ``clk`` sinks, which are 1,082 top registers, 52,640 slice
registers and the 80 SRAMs' clock pins. In shift mode 10,960 of them have no arrival, because the
timer passes no edge through a clock gate whose test enable is held high, and they are counted
apart. ``mgmt_clk`` reads 329.1 ps of insertion and 8.9 ps of skew. The worst flat hold, -129.0 ps,
is the same scan input of ``u_cfg_master/cfg_valid[1]`` that sign-off reports at -27.9 ps from the
slice's view: in the flat view the input's budget counts from the mean arrival over every register
of the chip, not over the top's alone. The worst flat setup, -174.9 ps, is a crossbar lane timed
through the slices' own registers. With one slice's clock tree derated three times
(``make top-flat-timing-damaged``) the check reported an insertion of 831.8 ps and a skew of
514.2 ps and exited 1.

The insertion misses come from the top's register tree, which the tree stage delays by eleven
buffers so that the ports into the slices keep their hold margin. Those registers are clocked 85 to
160 ps after the slices' own, and the slices' SRAM read clocks, two tree levels above the leaves,
are the earliest sinks. Meeting 100 ps over the chip needs the port paths' hold repaired in the
data, so that the top's tree can lose most of its delay buffers.

Scan shift
----------

``make top-check-scan-shift`` on the final netlists passed: chains 0 to 2 and 4 to 6 hold 6,703
flops, chains 3 and 7 hold 6,711 and chain 8 holds 467 (``scan_shift_top: PASS (54107 flops in 9
chains)``), with no net renamed, since the clock buffers no longer share their nets' names. The
model took about 18 minutes to build on two threads and 18.5 s to shift.

Sign-off
--------

The first whole run, started on this database with the configuration of d09cc34, failed equiv and
crossings on configuration alone. The stitch drives ``u_slice_0``'s scan inputs from the last top
flop of each chain, so [[inserted]] now holds the slices' scan inputs low beside ``scan_en``, and
the reserved ``dec_data`` bit of each slice, tied low inside it, is a static [[crossing]]. Both
then passed with ``--only``. That run was stopped during DRC at 4 jobs, where 580 windows would have
taken over two hours, after an earlier start had been killed by the kernel for memory (the
sign-off process held 12.7 GB beside flat timing and a Verilator build).

The second whole run (``signoff run signoff/adm_top.toml --record -j 14``, configuration and
pending rows of 7dd9bf7) read:

=============  ========  ==============================================================
check          status    figure or cause
=============  ========  ==============================================================
bench          pass      16 of 16 items, twelve runs of the bench
coverage       pass      3 of 3 items
mutants        open      25 of 30 (83.3% against 85%), the same survivors as before
gatesim        pass      24 of 24 items
equiv, rtl     pass      6 of 6, 7 of 7
structure      pass      6 of 6
crossings      pass      7 of 7
placement      pass      4 of 4
grid           pass      7 of 7
routing        pass      6 of 6
power          pass      4 of 4; each slice counts with the 67.85 mW of its own run
ir             open      VSS 8.45%, VDD 7.84% against 2%
slack          open      setup -97.2 ps (129 endpoints), hold -27.9 ps (one scan input)
electrical     open      slew: 927 pins at SS, 527 at TT, 511 at FF
clocks         open      one register 136 um from its leaf buffer: 210.6 ps of clock slew at
                         TT, 72.8 ps of port skew at SS
constrained    open      the eight reserved dec_data bits are unconstrained endpoints
corners        pass      11 of 11
parasitics     pass      3 of 3
sdc            pass      21 of 21
exceptions     pass      3 of 3
macros         pass      7 of 7
lvs            pass      7 of 7, metal and vias traced to every cell pin, slices as blocks
drc            pass      602 of the die's 3,008 windows, none beyond the rules stock blocks break
levels         open      the slice's own whole run says OPEN
=============  ========  ==============================================================

The run ended ``SIGNOFF OPEN adm_top (not signed off): 22 passed; open: mutants, ir, slack, clocks,
electrical, constrained, levels`` in 62 minutes, DRC taking 61 of them. It wrote 17 figures to
runs/signoff.csv, among them 551.2 mW of power and 1,541,160 um of wire.

The IR drop is drawn by the slices: the check takes each slice's current at the slice's own
terminal, which reads 4.5% to 7.8% on VDD, while the top's own cells read at most 3.7% (0.4% on
average). The grid from the M9 bumps down to the slices' M6 pins needs more metal or more source
points; we have not yet traced which layer carries the drop.

Open
----

- Setup on the crossbar lanes and the pool unit, and one hold miss, after extraction: the top needs
  a repair stage on the routed database.
- Chip insertion and skew, through the top's delayed register tree.
- The slice's own open items (setup, slew) stay as in its whole run.
