release-7659d53
===============

The release build of 1.0: one ``make signoff`` from a clean checkout in an empty build folder,
then ``signoff run --release`` at each level on a checkout of 7659d53. The ``make signoff`` began
at 0b29374 and was resumed at ac03a56 and f053eee after the machine had stopped it. The flow's
digests kept every finished stage each time, so each database was built once, by the flow of the
commit named in ``flow-factor-a901aa0`` (slice, top to global route) and ``top-route-ac03a56``
(the top's detailed route, repair rounds and finish). 7659d53 changes only signoff/pending and
runs/signoff.csv against f053eee.

The slice is the signed-off slice of ``slice-eco-4657c1b`` again (final DEF of 395,012
components, 73,885 cells). The top has 28,641 cells, 323,766 DEF components and 1,469,610 um of
wire.

Own checks
----------

All of ``make signoff``'s own checks passed on the final databases and netlists, and each failed
on its own bad input as it must::

   check_clock_tree: PASS
   clock slow sinks  6700  insertion min  188.0 mean  233.0 max  267.0 ps  skew   79.0 ps
   clock fast sinks  6700  insertion min  116.1 mean  150.9 max  174.3 ps  skew   58.2 ps
   check_vt_share: PASS (SLVT 20.6% of 73885 cells, limit 25%)
   check_layers: PASS (M1 to M6)
   scan_shift: PASS (6682 flops in 8 chains)
   scan_shift_top: PASS (55003 flops in 9 chains)
   check_withdrawn_macro: 12 files, 0 failed
   widest channel 9.94 um
   80 SRAM macros placed over 8 slices
   28641 standard cells, 3708 SLVT (12.9%)
   check_top: clean
   XCHECK PASS 688 decisions, 10 replies
   bank_map: 256 entries in 4 banks of 64 words, wrote build/bank_map.rst

Flat timing over both final netlists and their SPEF (``make top-flat-timing``, one session a mode
and corner)::

   FLAT func slow chip clock clk: 54682 sinks, insertion 509.3 ps at u_pool_unit/sum_q[105]$_SDFF_PN0_/CLK, skew 92.2 ps
   FLAT func slow setup WNS 0.2 ps, TNS 0.0 ps, hold WNS 14.6 ps
   FLAT func fast chip clock clk: 54682 sinks, insertion 355.8 ps at u_slice_1/u_ingress/u_counters.g_bank[0].u_bank/u_macro/wclk, skew 68.3 ps
   FLAT func fast setup WNS 263.8 ps, TNS 0.0 ps, hold WNS 5.0 ps
   FLAT shift slow setup WNS 4475.6 ps, TNS 0.0 ps, hold WNS 21.4 ps
   FLAT shift fast setup WNS 4638.9 ps, TNS 0.0 ps, hold WNS 6.2 ps

In shift mode 10,960 slice sinks behind clock gates whose test enable is held high have no
arrival, so the shift figures cover the other sinks only.

Sign-off runs of make signoff
-----------------------------

The slice's run read SIGNOFF PASS, 29 checks in 1,036 s at 14 cores (drc on 56 of 276 windows,
mutants 28 of 30 and 19 of 20). The top's run failed one item of electrical, and that item was the
pending row for the top's slew, which no longer had anything under it::

   FAIL  electrical   13 of 14 items passed, 142 s
           fail pending/slew/*: nothing fails under the pending row adm_top:electrical:slew/*: remove the row

Its every slew and capacitance item passed at SS, TT and FF in both modes, worst slew 316.8 ps at
``wire7105/A`` at SS (311.3 ps at TT, 310.5 ps at FF), against 367.9 ps on 6 pins in
``top-repair2-ed2e843``. The row was removed (374cf02).

The kernel then stopped the top's run for memory, 16 minutes in, after power had passed::

   Out of memory: Killed process 29171 (python3) total-vm:18124540kB, anon-rss:13412124kB
   /bin/bash: line 6: 29171 Killed                  signoff run signoff/adm_top.toml -j 14 --out build/signoff_top

We had started the slice's release run and a recording run of the top beside it. With the top's
run alone at 14 cores, the machine's memory in use reached 37 GB of 47, so a top run cannot share
the machine with another sign-off run. A first top release run, started beside the slice's release run, was
stopped the same way after bench. The top's checks of this build were then run once more, alone,
by its release run below, and by a second ``make signoff`` at the end of this record.

The top's figures differ from those of ``top-repair2-ed2e843`` by under 2%; they were written to
runs/signoff.csv by ``signoff run --only design,bench,size,placement,routing,slack,power,exceptions,constrained --record``
(7659d53), so that the release runs compare against the build that they judge.

Release runs
------------

Both ran on a checkout of 7659d53 in the same build folder, one after the other, the top's alone
at 14 cores (43 minutes; the slice's at 4 cores beside other runs, 45 minutes)::

   signoff run signoff/adm_slice.toml --release -j 4 --out build/signoff_slice_release
   SIGNOFF PASS adm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff run signoff/adm_top.toml --release -j 14 --out build/signoff_top_release
   PASS  electrical   13 of 13 items passed, 143 s
   PASS  slack        36 of 36 items passed, 144 s
   PASS  clocks       16 of 16 items passed, 388 s
   PASS  gatesim      24 of 24 items passed, 542 s
   PASS  mutants      2 of 2 items passed, 873 s
   PASS  lvs          7 of 7 items passed, 1136 s
   PASS  ir           2 of 2 items passed, 1246 s
   PASS  drc          3 of 3 items passed, 2606 s
           note: the deck ran on 602 of the die's 3008 windows; --seed draws others
           note: 564621 markers lie in 19 rules that stock blocks break too, and are not judged
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS adm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's other checks (lock, size, structure, crossings, placement, design, equiv, parasitics,
corners, rtl, bench, constrained, grid, exceptions, power, sdc, macros, coverage, routing, levels,
goals) passed too. Its figures, with the slice's of the same build beside them:

======================================  ==================  ==================
figure                                  ``adm_slice``       ``adm_top``
======================================  ==================  ==================
setup slack, SS                         +0.15 ps            +18.9 ps
hold slack, worst corner (FF)           +5.3 ps             +10.0 ps
worst slew, SS                          271.5 ps            316.8 ps
clock latency as sign-off measures it   233.0 ps            459.6 ps
clock skew as sign-off measures it      71.5 ps             39.4 ps
static IR drop, VDD and VSS             0.86%, 0.79%        1.64%, 1.81%
power                                   68.04 mW            552.6 mW
placed cells                            73,885              28,641
wire                                    617,030 um          1,469,613 um
lines and branches covered              99.5%, 97.6%        99.3%, 97.5%
mutants caught                          28 of 30, 19 of 20  26 of 30, 17 of 20
======================================  ==================  ==================

Mutant survivors: the slice's 18, 20 and 105, the top's 7, 9, 12, 18 and 91, 92, 108, as in the
runs before. The gate-level runs of the workload on the top's final netlist (four starts, the
slices in RTL) print::

   INFO workload: latency 9 to 9 cycles over 12008 decisions, window of 1200 cycles from cycle 2334
   FIGURE latency_cycles 9
   FIGURE decisions_per_cycle 8.000
   FIGURE egress_busy_ppm 625

Hand-off folders
----------------

``make signoff`` wrote both hand-off folders from the final databases. Their SHA256SUMS files,
first 12 digits::

   2f983a54c285  adm_slice.func.sdc      6f67817c55d5  adm_top.func.sdc
   0fe17295bbcc  adm_slice.gds           d43753768177  adm_top.gds
   943a16b4c4b1  adm_slice.lef           736730644521  adm_top.lef
   ea5cf801fc36  adm_slice.shift.sdc     dccb11a274e4  adm_top.shift.sdc
   d2090fbca57e  adm_slice.spef          b3570b1c6640  adm_top.spef
   112a3e801a9d  adm_slice.v             3d5f971535d4  adm_top.v
   20c734f1e35f  adm_slice_fast.lib
   d23561d396e6  adm_slice_slow.lib
   9fbae761e273  adm_slice_typical.lib

The routed top is drawn in runs/adm_top_routed.png from this build's GDS
(``make top-routed-picture``'s script).

make signoff of 7659d53
-----------------------

To show both verdicts in one invocation, ``make signoff`` ran again on the checkout of 7659d53 in
the same build folder, alone on the machine (2 h 2 min). Every stage digest matched, so nothing
was built again. The slice's three Liberty views, its LEF and both hand-off folders were written
again, because those targets follow file dates and the checkout was new; each came out with the
same sha256 as before. The own checks gave the same lines as above, each failed on its bad input,
and both sign-off runs passed::

   SIGNOFF PASS adm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  drc          3 of 3 items passed, 2489 s
   SIGNOFF PASS adm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's figures equal those of its release run (setup +18.9 ps, hold +10.0 ps, 552.57 mW,
1,469,613 um of wire).

Not checked
-----------

drc reads 602 of the top's 3,008 windows and 56 of the slice's 276, as its notes say; other
windows were not drawn in these runs. The SRAM views are typical-only, so every figure through
an SRAM arc is an estimate. The slice's Liberty views are written again by ``make`` whenever their
script is newer than the view, since those targets follow dates rather than digests; in a fresh
checkout they were rewritten with the same content (same sha256).
