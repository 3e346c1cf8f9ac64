ci-0087175
==========

CI runs three lanes side by side: the top's bench, coverage and mutants in one sign-off run, the
slice flow through global placement with the checks that read it, and the top synthesis with its
early sign-off and the slice's coverage. At the full share of 14 cores the bench lane and the
slice lane both took more than 20 minutes (``ci-dd11237``). Each part of the lanes was timed on three
cores, the slice lane and the share of cores between the lanes were changed, and the full share
was estimated from the measured parts. No CI run at ``NUM_CORES`` 14 was made for this record.

Every run was held to three cores with ``taskset -c 12-14`` on a machine that was running other
builds. Their load moved between the runs (load average 4 to 10 while the parts were timed one by
one, 12 to 15 during the whole slice lane of 0087175), so the same work took longer in the later
runs. The slice synthesis, which did not change, took 641 s in the first and 703 s in the second.

Slice lane
----------

The synthesis is more than half of the lane, and 465 s of its 641 s are one ABC process on the
flattened ``adm_slice``::

   Time spent: 77% 1x abc (465 sec), 7% 67x opt_expr (43 sec), ...
   Elapsed time: 10:28.17[h:]min:sec. CPU time: user 598.01 sys 4.52 (95%).

Yosys may already use every core of the machine, and it used 95% of one. ABC maps each module in a
single process, so only splitting the slice into modules that ABC maps apart would bring more
threads in, and that changes the netlist. The synthesis is left as it is.

Two parts after it changed:

- The pdn stage took 92 s, and its two ``check_power_grid`` calls were 69 s of it (27 s on VDD,
  42 s on VSS). The grid check now runs in scripts/check_supply.tcl on the legalized placement,
  where it also judges the rail pins of every placed cell, and the stage takes 18 s. The check
  fails on the globally placed slice, whose cells lie off their rails
  (``[ERROR PSM-0069] Check connectivity failed on VDD.``), and ``make test-checks`` holds it to
  that.
- The early sign-off reads global placement and now starts as soon as that is written. The
  legalization, the floorplan and scan check and the supply check run beside it instead of in turn
  after it.

==============================================  ==============  ==============
part, on three cores                            b87f78f         0087175
==============================================  ==============  ==============
pdn stage                                       92 s            18 s
global placement to the last check, timed       297 s           272 s
back to back (supply check as in b87f78f)
==============================================  ==============  ==============

The whole lane of 0087175 was then run from an empty slice folder with the slice lane of
scripts/ci.sh: ``slice_flow`` 905 s, then ``slice_early`` 340 s beside ``slice_floorplan`` (with
the legalization) 65 s and ``slice_supply`` 99 s, 1,247 s in all. The same stages of b87f78f, run
one by one at the lower load, add up to 1,190 s (641 s synthesis, 252 s from floorplan to global
placement, 297 s for the rest).

The netlist and every database of the lane came out the same in both, by sha256:

==============================  ==========  ==========
file                            b87f78f     0087175
==============================  ==========  ==========
synth/1_synth.v (67,938 cells)  fe3f119d    fe3f119d
floorplan/2_3_pdn.odb           4cf559d7    4cf559d7
floorplan/2_4_scan.odb          d11da5ba    d11da5ba
place/3_1_global_place.odb      9ad7dd48    9ad7dd48
place/3_1_legal.odb             c781ee02    c781ee02
==============================  ==========  ==========

Two makes now check the slice's stage digests at the same time. With the digest written to one
shared file, two of five rounds of six makes at once failed (``mv: cannot stat
'build/adm_slice/digest/synth.new'``) and started the synthesis again. Each make now writes a
temporary file of its own, and five rounds of six makes at once passed with no stage redone.

Bench lane
----------

The bench lane is one sign-off run. Its order, from the files that the run of b87f78f wrote with
``-j 2`` (bench, coverage and mutants, out folder build/top_before):

===============================================  ==================
part                                             done after
===============================================  ==================
RTL read for the mutants                         146 s
mutated design                                   275 s
proof netlist                                    745 s
proof model                                      940 s
mutated netlist built for the bench              1,189 s
first mutant tried                               1,222 s
50 mutants tried                                 2,266 s
===============================================  ==================

Before the first mutant is tried, the proof netlist and its model must be written, one after the
other, and neither uses more than one core. From the mutated design onwards that takes 665 s, and
no share of cores shortens it. The proof netlist took 8.9 GB in one Yosys process. At two jobs the
mutated netlist and its bench build waited behind the other jobs. Alone they need about 180 s after
the mutated design (16 s to write the netlist, 126 s to verilate it, then the compile), so with
eight jobs or more they are ready long before the proof model. The 50 mutants then took 1,044 s on
two jobs, about 2,090 job seconds, and that part shrinks with the number of jobs. The run passed::

   PASS  bench        16 of 16 items passed, 1005 s
   PASS  coverage     3 of 3 items passed, 1061 s
   PASS  mutants      2 of 2 items passed, 2266 s

Top lane
--------

The top lane of 0087175 on three cores took 617 s: ``top_synth`` 120 s, ``top_early`` 136 s and
``coverage_slice`` 359 s on two jobs. It ends long before the other two lanes, so the slice's
coverage stays in CI with one job fewer than before.

Share of cores
--------------

The slice synthesis holds one core for its first ten minutes, and the top lane is done by the time
the slice is placed. The bench lane therefore gets all but the flow lanes' quarter, 11 jobs of 14
instead of 8. The slice flow keeps its 3 threads, so that its placement does not change, and the
slice's coverage runs on 2 jobs instead of 3.

Full share
----------

Estimated for an idle machine from the parts above, without the contention between the lanes:

==============  ====================================  ====================================
lane            b87f78f                               0087175
==============  ====================================  ====================================
slice           641 + 252 + 22 + 240 + 14 + 7         641 + 178 + 240
                = 1,176 s                             = 1,059 s
bench           940 + 2,090 / 8 = 1,201 s             940 + 2,090 / 11 = 1,130 s
top             under 620 s                           under 620 s
whole run       about 1,200 s                         about 1,130 s
==============  ====================================  ====================================

The early sign-off is taken at 240 s, from its parts at three cores: 12 s of export and survey,
the six timing runs of two modes and three corners in one round of 51 s at the full share, and the
two audits, which run one after the other, 175 s. The bench lane then sets the time, through the
sign-off's own steps before the first mutant, and CI stays near 19 minutes.

Clean checkout
--------------

The CI run that the landing of 98fac5f started on a clean checkout, with these lanes, passed in
1,185 s (19.75 minutes). The landing of 28eb8c2, with the same lanes and CI script, passed its
clean-checkout CI run in 1,158 s (19.3 minutes). These are the only whole CI runs of this
configuration; their machine's load and core count are not known to this record.

Not measured
------------

- No CI run at ``NUM_CORES`` 14 on this machine, idle or loaded. The figures per lane above are
  estimates; the whole run above is the landing's.
- The grid check was run on the legalized slice of CI, not on the detail-placed or routed slice.
  The full flow no longer runs it, and the sign-off's grid check judges the routed slice.
- ``make test-checks`` as a whole needs the detail-placed slice and was not run. Its new lines
  were run by hand on the global placement of 0087175 and failed on PSM-0069 as they must.
