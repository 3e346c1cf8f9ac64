top-backend-41f9d1c
===================

The first top built on the routed slice rather than on stand-ins: the slice's abstract and its
Liberty views at SS and FF, written one corner a session from the final database that the whole
sign-off run of ``slice-backend-5626008`` judged. The flow is that of 5626008 with the lane net
names of 080dc57 and the slice reset trunk of 41f9d1c. The back end ran at 8 threads from the
tree stage on (detailed route included), beside the slice's ECO rounds at 8.

The views were given on make's command line (``SLICE_LIB_SLOW``, ``SLICE_LIB_FAST``) as copies
outside the slice's build folder: the top's build held a copy of the slice's final folder without
its earlier stages, and with the default paths the top's make started the slice's own flow from
its clock tree to remake them. That run was stopped at the slice's global route.

Slice reset trunk
-----------------

On the stand-in top the slices' ``rst_n`` reached ``u_slice_7`` through a chain of eight buffers,
about 480 ps after the synchronizer's output (-64.7 ps extracted). The tree stage now takes the
repair buffers behind the slice reset buffer out (6), puts the buffer in the spine at the
synchronizer's x (439.6 um) and a BUFx12f every 120 um along the spine's middle, each taking every
``rst_n`` pin beyond it (5 repeaters). At global route no ``rst_n`` path is among the 60 worst
(all above +59 ps).

Stages
------

=========================  ======  =====  ==========================  ========
stage                      cells   SLVT   setup WNS, SS / hold WNS    finished
=========================  ======  =====  ==========================  ========
placement                  18,294  19.9%  +61.8 ps (no slice timing)  15:37
tree, before repair                       +29.2 ps / -26.4 ps         15:58
tree, repaired             27,000  13.6%  +29.2 ps / +10.0 ps         15:59
global route                              -33.1 ps / +4.6 ps
global route, repaired     28,053  13.1%  +17.1 ps / +10.0 ps         16:28
detailed route, extracted                 +20.6 ps / +2.9 ps          19:04
=========================  ======  =====  ==========================  ========

The tree stage kept 6 delay buffers ahead of the register tree, the count with the least chip
skew at the worse corner: its estimate from the slice view's clock tree paths read 504.0 ps of
insertion and 78.8 ps of skew at SS, 351.7 ps and 73.4 ps at FF, with the top's registers 6.8 ps
late against the middle of the slices' window (the stand-in top, built for a 245 ps slice
latency, had 7). Hold repair then put 1,330 buffers on the ports into the slices (579 endpoints,
-26.4 ps). Global route had no overflow (M6 38.6%, M2 20.3%, M4 21.0%); its repair took slew
misses from 912 to 11. Detailed routing took 2 h 24 min in eight passes (14,855, 1,624, 1,186, 47,
5, 4, 4 and 0 violations), peaking at 19.1 GB, 1,468,276 um of wire.

Sign-off
--------

The whole run (``signoff run signoff/adm_top.toml -j 6 --record``) ran beside the slice's whole
run and two flat timing sessions. After 12 checks the kernel killed it for memory (its own process
held 16.7 GB); the flat sessions had been killed before it. Its checks up to then: lock, size,
structure, design, placement, parasitics, corners, equiv, crossings and grid passed, electrical
was open and slack failed as below. It wrote nothing to runs/signoff.csv. The checks that read the
routed top were then run again with ``--only electrical,slack,clocks,constrained,ir,power,
routing,macros,sdc,exceptions,levels,corners,parasitics`` (no sign-off, no record), which leaves
out drc, lvs, gatesim, mutants, bench and coverage:

===========  ======  ===============================================================================
check        status  figure or cause
===========  ======  ===============================================================================
electrical   open    slew: 118 pins over 320 ps at SS, 24 at TT, 20 at FF; worst 588.1 ps at
                     ``clkbuf_0_mgmt_clk/A`` (the ``mgmt_clk`` root buffer's input) and 408.5 ps
                     in the pool unit (927 pins in d09cc34)
slack        fail    36 of 38: every setup and hold item passes (setup +20.6 ps at SS in the pool
                     unit, hold +2.9 ps at FF); the two fails are the pending rows of d09cc34 that
                     nothing fails under any more
clocks       fail    16 of 18: likewise, only the stale pending rows for clock slew and port skew
constrained  fail    19 of 20: likewise, only the stale row for the reserved ``dec_data`` bits
ir           fail    2 of 3: 0.23% on VDD and 0.38% on VSS, and the stale row; the check notes that
                     the slices drew only what their Liberty states, since no slice run was found
                     (run again below with the slices' power)
power        pass    8.15 mW for the top's own cells, the slices not counted (as above)
routing      pass    6 of 6
macros       pass    11 of 11
sdc          pass    20 of 20
exceptions   pass    3 of 3
corners      pass    11 of 11
parasitics   pass    3 of 3
levels       fail    no run of the slice's own has judged its GDS, where the top looked
===========  ======  ===============================================================================

The top's own timing is therefore met in sign-off with the slice's views, and the reserved
``dec_data`` bits, driven as constants since 6577ad2, are constrained. The configuration now names
the slice's report (``report`` under the slice's [[macro]], at ``build/signoff_slice``, where
``make signoff`` writes the slice's run), so that levels and the slices' share of power and IR
read it. With the slice's whole run copied beside the top's build, ``--only ir,power,levels`` on
the same top then read:

::

   PASS  power        4 of 4 items passed, 411 s
           note: each adm_slice counts with the 68.04 mW of its own run
   FAIL  ir           2 of 3 items passed, 1815 s
           fail pending/drop/*: nothing fails under the pending row adm_top:ir:drop/*: remove the row
   PASS  levels       1 of 1 items passed, 0 s
   figures: power_mw=552.51

The static drop with the slices' current is 1.64% on VDD (11.5 mV) and 1.81% on VSS (12.7 mV) at
552.5 mW, within the top's 2% share; with the slice's own 0.86% and 0.79% the two levels take
2.50% and 2.60% of the 3% a rail. The ``ir`` item fails only on the pending row of d09cc34, which
is now removed.

Flat timing
-----------

``scripts/flat_timing.tcl`` in sta over both final netlists and SPEF files (the slice's of
``slice-eco-4657c1b`` in each of the eight copies), one mode and corner a session at 2 threads,
linking in 644 to 1,063 s a session:

=====  ======  ============  =============  ==============  =============
mode   corner  insertion     skew           setup           hold
=====  ======  ============  =============  ==============  =============
func   SS      507.5 ps      90.9 ps        +0.2 ps         +14.6 ps
func   FF      354.1 ps      72.8 ps        +228.7 ps       +2.9 ps
shift  SS      507.5 ps      68.8 ps        +4,474.3 ps     +21.4 ps
shift  FF      354.1 ps      72.8 ps        +4,602.7 ps     +2.9 ps
=====  ======  ============  =============  ==============  =============

Insertion and skew are over the 54,682 sinks of ``clk``: 1,082 top registers, 53,536 slice clock
pins and SRAM clocks. At SS the latest is a pool-unit register (``u_pool_unit/sum_q[34]``) and
the earliest a slice register (``u_slice_4/u_owner/g_queue[0].g_slot[3].key[5]``); at FF the
latest is an SRAM write clock in ``u_slice_3`` and the earliest a top register. In shift mode
10,960 slice sinks behind clock gates with the test enable held high have no arrival, and the
figures are over the rest. Against ``top-backend-d09cc34`` (680.8 ps, 231.4 ps, setup -174.9 ps,
hold -129.0 ps at SS in func) every figure meets the specification, and no session reports a miss
(``FLAT MISS``).
The first four sessions, started beside both sign-off runs, were killed by the kernel for memory
and run again one or two at a time.

Open
----

- Slew at the top (118 pins at SS). The ``mgmt_clk`` root buffer's input is driven from the
  port over a long wire, and the pool unit's drivers were sized on global-route estimates: the
  top's repair on its extracted routed database (``make top-repair``) is not yet in the chain.
- No whole sign-off run of this top has finished: drc, lvs, gatesim, mutants, bench and coverage
  were not run on it.
- The top's estimates are not fitted to its extraction; here setup read +17.1 ps at global route
  and +20.6 ps extracted.
- The views that this top was built on are the slice's of 5626008; the slice of 4657c1b, which its
  flat timing and sign-off read, differs only after the routed repair (flop VT swaps, three skew
  buffers and hold buffers), with the same abstract.
