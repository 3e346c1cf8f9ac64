release-c1acdbd
===============

The build of release 1.1 (release 1.0 with the repairs after it): ``make signoff`` from a clean
clone in an empty build folder, at the flow's thread counts, alone on the machine, then ``signoff
run --release`` at each level on the same build. The ``make signoff`` began on a clone of 53f4be1
and, after the first start below, was started again on the same clone pulled to c1acdbd, in the
same build folder, twice. The two commits differ in the Makefile and flow/adm_top/top.mk only; the
RTL, constraints and stage scripts are those of 655c36d. The design files of release 1.1 are those
of c1acdbd.

The result: every own check passed and failed on its bad input, the sign-off runs of ``make
signoff`` read SIGNOFF PASS at both levels, and so did both release runs.

=====================================  ==================  =======================
start                                  commit              time
=====================================  ==================  =======================
first: slice, then top on stand-ins    53f4be1             10:03 to 13:54, stopped
second: top from its floorplan         c1acdbd             13:59 to 15:52, stopped
third: last rounds, checks, runs       c1acdbd             16:40 to 20:14, exit 0
release runs, slice then top           c1acdbd             20:15 to 21:26
=====================================  ==================  =======================

All times are UTC on 24 December 2026. The second start was stopped at the end of a work session,
in the top's second repair round; the third built that round again from its placed database. Counting the slice once and the top from its second start,
the build took about 7 h 40 min of machine time.

The slice
---------

``make place backend`` built the slice from an empty folder in 2 h 36 min (10:03 to 12:39), at 8
threads a stage: synthesis, floorplan, grid, scan, placement, clock tree, routing, the routed
repair, the ECO, the four routed rounds, the ECO again, the hold round, the last VT swap, the
final database, GDS and the three timing views. Every database of every stage has the same
sha256 as the one in the build folder of ``slice-repair-7fe4518`` and ``slice-ir-655c36d``, whose
stages were reached step by step; so do the final DEF, netlist, abstract and Liberty views. The
final GDS and SPEF differ only in the date that each writes in its header. The final stage's own
extraction reads::

   TIMING final
     slow  setup WNS      0.0 TNS        0.0  hold WNS      0.0 TNS       0.0 (ps)
     fast  setup WNS      0.0 TNS        0.0  hold WNS      0.0 TNS       0.0 (ps)

The first start: the top on stand-ins
-------------------------------------

In the first start (53f4be1), one make built both levels. The top's stages chose the slice's
abstract and timing views with ``$(wildcard ...)`` when make started, before the slice existed, so
the whole top back end ran on the abstract written from the placed slice and on the stand-in
Liberty views that scripts/slice_timing_placeholder.py writes from the port budgets, although the
routed slice's views were written at 12:39, before the top's floorplan. The top's floorplan log
named the other abstract::

   [INFO ODB-0227] LEF file: build/adm_top/slice_abstract/adm_slice.lef, created 1 library cells

where the build of ``top-repair-655c36d`` had read ``build/adm_slice/final/adm_slice.lef``, and the
repair after its clock tree met the stand-ins' limits::

   first start (stand-in views)              top-repair-655c36d (routed views)
   [INFO RSZ-0034] Found 542 slew violations.     [INFO RSZ-0034] Found 268 slew violations.
   [INFO RSZ-0036] Found 431 capacitance violations.  [INFO RSZ-0036] Found 1 capacitance violations.
   [INFO RSZ-0038] Inserted 2698 buffers in 1925 nets.  [INFO RSZ-0038] Inserted 2802 buffers in 1805 nets.

The run was stopped in the top's first routed repair. Release 1.0's ``make signoff`` had the same
rule; it was stopped by the machine and resumed twice (``release-7659d53``), and its record does
not say which abstract its top's floorplan read, so whether its top met this is not known here.

Since c1acdbd, ``make signoff`` builds the slice in a make of its own (``make place backend``) and
then the top in a second one with ``SLICE_SOURCE=routed``, which names the routed slice's abstract
and views whether they exist or not; a value other than ``routed`` or empty stops make. With the
change the top's digests name ``build/adm_slice/final/adm_slice.lef`` again, whose sha256 is the
one in the digests of ``top-repair-655c36d``, so the top was built again from its floorplan.

The top, second start
---------------------

From c1acdbd the top's make read ``build/adm_slice/final/adm_slice.lef`` and the routed slice's
views. Its floorplan, tap cells, placement, grid, clock tree, global route (14:15), detailed route
(14:50, 35 min at 14 threads) and first routed repair round (15:22) each wrote a database with the
same sha256 as the one in the build folder of ``top-repair-e4aa593`` and ``top-repair-655c36d``.
The second start was stopped in the second round's detailed route.

``make signoff`` was started a third time on the same clone and build folder (16:40), alone on the
machine. The digests kept every finished stage; the slice's hand-off folder was written again
(its targets follow file dates) and the second round routed again from its placed database. The
second and third repair rounds, the final database (17:41), its DEF and netlist again have the
sha256 of ``top-repair-655c36d``'s; the GDS and SPEF differ in their header date only. The
final stage's extraction reads setup +13.8 ps at SS and hold +10.2 ps, 28,093 cells of 5,118.7
um2 (SLVT 13.4%), and the clock arrivals from the ``clk`` pin::

   CLOCK extracted
     clk       registers  late   1087 pins  min  447.3  mean  461.8  max  475.4 ps
     clk       slice_pins late      8 pins  min  228.5  mean  233.1  max  235.9 ps
     mgmt_clk  registers  late    469 pins  min  271.9  mean  279.1  max  284.3 ps

Own checks
----------

Every own check of ``make signoff`` passed on the final databases and netlists::

   clock slow sinks  6940  insertion min  195.3 mean  230.7 max  262.5 ps  skew   67.2 ps
   clock fast sinks  6940  insertion min  127.0 mean  150.3 max  170.1 ps  skew   43.1 ps
   check_clock_tree: PASS
   check_vt_share: PASS (SLVT 21.5% of 74946 cells, limit 25%)
   check_layers: PASS (M1 to M6)
   scan_shift: PASS (6922 flops in 8 chains)
   scan_shift_top: PASS (56928 flops in 9 chains)
   check_withdrawn_macro: 12 files, 0 failed
   widest channel 9.94 um
   80 SRAM macros placed over 8 slices
   31076 routed signal nets checked
   28093 standard cells, 3754 SLVT (13.4%)
   check_top: clean
   XCHECK PASS 704 decisions, 10 replies
   bank_map: 256 entries in 4 banks of 64 words, wrote build/bank_map.rst

and the bank map equals doc/bank_map.rst. Each file of the withdrawn-macro check::

   ok   build/adm_slice/synth/orfs/results/asap7/adm_slice/base/1_2_yosys.v: 0 x fakeregfile_128x64 (68 modules)
   ok   build/adm_slice/synth/1_synth.v: 0 x fakeregfile_128x64 (68 modules)
   ok   build/adm_slice/place/3_place.def: 0 x fakeregfile_128x64 (72713 components)
   ok   build/adm_slice/final/6_final.v: 0 x fakeregfile_128x64 (1 modules)
   ok   build/adm_slice/final/6_final.def: 0 x fakeregfile_128x64 (390037 components)
   ok   build/handoff/adm_slice/adm_slice.v: 0 x fakeregfile_128x64 (1 modules)
   ok   build/adm_top/synth/orfs/results/asap7/adm_top/base/1_2_yosys.v: 0 x fakeregfile_128x64 (22 modules)
   ok   build/adm_top/synth/1_synth.v: 0 x fakeregfile_128x64 (22 modules)
   ok   build/adm_top/place/3_place.def: 0 x fakeregfile_128x64 (32477 components)
   ok   build/adm_top/final/6_final.v: 0 x fakeregfile_128x64 (1 modules)
   ok   build/adm_top/final/6_final.def: 0 x fakeregfile_128x64 (323219 components)
   ok   build/handoff/adm_top/adm_top.v: 0 x fakeregfile_128x64 (1 modules)

Flat timing over both final netlists and their SPEFs (``make top-flat-timing``, one session a
mode and corner, a negative slack a miss) reported no miss::

   FLAT func slow chip clock clk: 56607 sinks, insertion 501.8 ps at u_slice_5/u_owner/g_forward[3].g_hit[0].hit$_DFF_P_/CLK, skew 77.6 ps
   FLAT func slow setup WNS 0.6 ps, TNS 0.0 ps, hold WNS 11.0 ps
   FLAT func fast chip clock clk: 56607 sinks, insertion 349.5 ps at u_slice_5/u_owner/g_forward[0].g_hit[7].hit$_DFF_P_/CLK, skew 68.3 ps
   FLAT func fast setup WNS 249.3 ps, TNS 0.0 ps, hold WNS 5.2 ps
   FLAT shift slow setup WNS 4492.6 ps, TNS 0.0 ps, hold WNS 11.0 ps
   FLAT shift fast setup WNS 4624.3 ps, TNS 0.0 ps, hold WNS 6.1 ps

The worst setup path at SS ends at an SRAM's write data in ``u_slice_1`` (0.6 ps), the worst hold
at FF in ``u_slice_5``'s owner (5.2 ps). In shift mode 10,960 slice sinks behind clock gates whose
test enable is held high have no arrival, so the shift figures cover the other sinks only.

Each own check failed on its own bad input, as it must: the placed slice's checks
(``test-checks``: a turned macro, a clock pin off its edge, a forked chain, unchained flops,
unequal chains), the routed slice's (``test-backend-checks``: the clock tree check on the placed
database, which has no tree, insertion 7,518.7 ps and skew 3,556.2 ps; SLVT 40.4% and supply on M7
on damaged copies of the final database; a cut chain), the top's (``top-test-checks``: a 14.94 um
channel, a net on M8, SLVT 42.4%, an unplaced slice, three slices in a row), the withdrawn macro
in a netlist and a DEF and a missing file, the bank map with a wrong bank function (256 faults),
the four-state bench with unknowns (26 unknown samples), the top's scan shift with a cut chain::

   MISS chain 2: the stream does not come back within 8000 cycles of its clock
   MISS the chains hold 49873 flops, the netlists 56928

and flat timing on the small test chip of tests/cases/flat_timing, which passes as it is and
misses on each bad input::

   FLAT MISS func slow clock clk: insertion 965.0 ps over 595 ps
   FLAT MISS func slow clock clk: skew 538.1 ps over 100 ps
   FLAT MISS func slow setup: WNS -1306.7 ps at u_slice_0/r2/D from u_slice_0/r1/QN
   FLAT MISS func slow hold: WNS -86.2 ps at u_slice_0/r0/D from t_in/QN
   FLAT MISS func slow setup: no constrained path
   FLAT MISS func slow hold: no constrained path

and, on both final netlists, with one slice's tree slowed and then with the data paths damaged::

   FLAT MISS func slow clock clk: insertion 930.7 ps over 595 ps
   FLAT MISS func slow clock clk: skew 506.6 ps over 100 ps
   FLAT MISS func slow setup: WNS -2167.5 ps at u_slice_0/u_ingress/headroom_written[0]$_DFF_P_/D from u_slice_0/u_ingress/written_pick_q[0]$_DFF_P_/QN
   FLAT MISS func slow hold: WNS -140.5 ps at u_slice_5/u_owner/u_counters.g_bank[1].u_bank/u_macro/raddr_in[0] from u_slice_5/u_owner/g_lane[7].half[6]$_DFF_P_/QN

Sign-off runs of make signoff
-----------------------------

Both ran at 14 cores, one after the other, alone on the machine (39 GB of 47 in use when read during
the top's)::

   signoff run signoff/adm_slice.toml -j 14 --out build/signoff_slice
   SIGNOFF PASS adm_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

   signoff run signoff/adm_top.toml -j 14 --out build/signoff_top
   PASS  drc          3 of 3 items passed, 3062 s
           note: the deck ran on 602 of the die's 3008 windows; --seed draws others
           note: 564008 markers lie in 18 rules that stock blocks break too, and are not judged
   SIGNOFF PASS adm_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The slice's run took 1,250 s and the top's 3,062 s. The lock check compares signoff/'s limit files
with the specification's; the clone of this build had none beside it, so that check was not
applicable in these two runs. The release runs below ran from a checkout of c1acdbd that has them.
Every figure of both runs is within the record check's bounds of runs/signoff.csv (record passed,
19 and 20 items), which holds the figures of ``slice-ir-655c36d`` and ``top-repair-655c36d``.

Release runs
------------

Both ran from a checkout of c1acdbd whose build folder is a link to the build folder above, one
after the other, alone on the machine at 14 cores (the slice's 21 minutes, the top's 50)::

   signoff run signoff/adm_slice.toml --release -j 14 --out build/signoff_slice_release
   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 342 s
   PASS  drc          3 of 3 items passed, 808 s
   PASS  mutants      2 of 2 items passed, 1194 s
   PASS  ir           2 of 2 items passed, 1274 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS adm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff run signoff/adm_top.toml --release -j 14 --out build/signoff_top_release
   PASS  lock         2 of 2 items passed, 0 s
   PASS  electrical   13 of 13 items passed, 157 s
   PASS  slack        30 of 30 items passed, 158 s
   PASS  gatesim      24 of 24 items passed, 458 s
   PASS  clocks       16 of 16 items passed, 458 s
   PASS  mutants      2 of 2 items passed, 1024 s
   PASS  lvs          7 of 7 items passed, 1271 s
   PASS  ir           2 of 2 items passed, 1369 s
   PASS  drc          3 of 3 items passed, 2985 s
           note: the deck ran on 602 of the die's 3008 windows; --seed draws others
           note: 564008 markers lie in 18 rules that stock blocks break too, and are not judged
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS adm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every other check of each (size, structure, placement, grid, crossings, design, equiv, macros,
bench, coverage, parasitics, corners, routing, rtl, exceptions, constrained, sdc, power, goals, and
the top's levels) passed too. Each release run's figures equal those of the same level's run of
``make signoff`` in its report, but for the seconds that the RTL simulation took.

Figures
-------

From the runs above, the slice's and the top's of the same build:

======================================  ==================  ==================
figure                                  ``adm_slice``       ``adm_top``
======================================  ==================  ==================
setup slack, SS                         +0.63 ps            +13.8 ps
hold slack, worst corner (FF)           +6.07 ps            +10.2 ps
worst slew, SS (limit 320 ps)           271.3 ps            315.6 ps
clock latency as sign-off measures it   230.7 ps            432.7 ps
clock skew as sign-off measures it      67.2 ps             27.5 ps
static IR drop, VDD and VSS             0.52%, 0.51%        1.65%, 1.82%
power (TT, workload)                    68.57 mW            556.7 mW
cells, sign-off's size check            64,323              15,420
wire                                    608,658 um          1,459,879 um
lines and branches covered              99.2%, 97.4%        99.1%, 96.9%
mutants caught                          28 of 30, 19 of 20  26 of 30, 18 of 20
======================================  ==================  ==================

The size check counts cells without buffers and ties, and the top's without the slices' cells. The
slice's setup slack is at an SRAM's write data in the owner's counter banks, from the pool's free
flags; its hold slack at FF is in the owner. The top's worst slew is at ``wire7161/A`` (310.2 ps at
TT, 309.5 ps at FF), and its IR drop is with each slice drawing its own 68.57 mW. Mutant survivors:
the slice's 18 and 21 of the full draw and 105 of the control draw; the top's 8, 10, 13 and 20 and
92 and 109. The gate-level runs of the workload on each final netlist (four starts each) print::

   INFO workload: latency 9 to 9 cycles over 12008 decisions, window of 1200 cycles from cycle 2334
   FIGURE latency_cycles 9
   FIGURE decisions_per_cycle 8.000
   FIGURE egress_busy_ppm 625

Hand-off folders
----------------

``make signoff`` wrote both hand-off folders from the final databases. Their SHA256SUMS files,
first 12 digits::

   2f983a54c285  adm_slice.func.sdc      859b92e03a6d  adm_top.func.sdc
   3bde966eb6a1  adm_slice.gds           978159bc8bc5  adm_top.gds
   296465ad1868  adm_slice.lef           401541611976  adm_top.lef
   ea5cf801fc36  adm_slice.shift.sdc     2e40766ac821  adm_top.shift.sdc
   a6697db13518  adm_slice.spef          b1f3163c86ef  adm_top.spef
   c02aa96687e8  adm_slice.v             cbf60a69145c  adm_top.v
   015d3b7a61eb  adm_slice_fast.lib
   46731c423368  adm_slice_slow.lib
   6f67b1ea4765  adm_slice_typical.lib

Each file but the GDS and the SPEF has the sha256 of the same file in the build of
``slice-ir-655c36d`` and ``top-repair-655c36d``; those two differ in the date in their headers.
The routed top in runs/adm_top_routed.png was drawn from the GDS of ``top-repair-655c36d``, whose
layout this build repeats.

Not checked
-----------

drc reads 602 of the top's 3,008 windows and 56 of the slice's 276, as its notes say; other
windows were not drawn in these runs. The SRAM views are typical-only, so every figure through an
SRAM arc is an estimate. The lock check did not run in ``make signoff``'s own sign-off runs (above).
The first start's top, built on the stand-in views, was stopped and not judged. Whether release
1.0's top met the same stand-in rule is not known.
