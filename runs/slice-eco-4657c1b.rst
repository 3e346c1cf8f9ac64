slice-eco-4657c1b
=================

The routed slice of ``slice-backend-5626008`` missed setup by 21.0 ps on 5 endpoints, its outputs
by 20.3 ps on 12 ports, and hold by 9.9 ps at FF on one SRAM write-data pin. This run changes
only the stages after the routed repair, on the same detailed route and repair databases (flow of
5626008 up to the repair's route, 8 threads), and ends in a whole sign-off run.

The final database left in the build folder by the last session was not the one its sign-off run
had judged: a later make call without ``ECO_INPUT`` ran the ECO on the unrepaired detailed route
and wrote a new final database and netlist at 14:17, after the sign-off run of 13:39. The top's flat
check of ``top-route-standin-5626008`` read that netlist, so its slice had no routed repair; its
clock tree is the same. ``ECO_INPUT`` now defaults to the repaired route.

Launch and capture flops
------------------------

Each failing path started on an SDFHx1 in LVT or RVT. The resizer leaves every scan flop alone,
since ``SDF*`` is on the dont-use list (the flow maps plain flops and swaps in the scan twins
itself). At SS, CLK to QN at 20 fF reads, from the kit's Liberty (rising, falling):

=========  ===============  ===============  ===============
cell       LVT              RVT              SLVT
=========  ===============  ===============  ===============
SDFHx1     162.3, 145.6 ps  209.1, 190.2 ps  134.5, 119.6 ps
SDFHx2     121.1, 120.1 ps  157.8, 161.9 ps  99.5, 96.0 ps
=========  ===============  ===============  ===============

The ECO now swaps each flop that starts or ends a path within 5 ps to its SLVT twin, which keeps
footprint and pins and so every wire, before the resizer's VT swaps of the logic. From the
ECO's log (extracted routed repair, SS setup / FF hold):

===========================  =====================  ====================
step                         setup WNS / TNS, SS    hold WNS / TNS, FF
===========================  =====================  ====================
routed repair, extracted     -47.9 ps / -2,446 ps   -20.1 ps / -53.3 ps
188 flops to SLVT            -44.5 ps / -1,357 ps   -20.1 ps / -53.3 ps
VT swaps of the logic        -8.4 ps / -12.6 ps     -20.1 ps / -53.3 ps
hold round by slower twins   -8.4 ps / -12.6 ps     -9.9 ps / -9.9 ps
===========================  =====================  ====================

325 cells were swapped in all (183 in 5626008). The two setup misses left start at the read data
of ``u_ingress/u_counters.g_bank[3]`` and end at ``u_ingress/underflow_q[2]`` (-8.4 ps) and
``u_ingress/stored_data[65]`` (-4.3 ps); the hold miss is the SRAM write-data pin of 5626008.

Rounds after the ECO
--------------------

A round reads the extraction of its input and first gives the capturing flop of each remaining
setup miss its clock one BUFx2 (RVT) later, where every path that the flop launches keeps 35 ps
and its data input 25 ps of hold (``flow/adm_slice/skew.tcl``). The repair stage then runs on the
extraction of that, and its changed nets are routed.

Round 1 (``5_4_round1``): ``underflow_q[2]`` (launched paths +973.4 ps, hold at D +90.5 ps) and
``stored_data[65]`` (+80.2 ps, +80.2 ps) took their clock one buffer later. The repair put 12
buffers on 7 nets for slew (with its 15% margin) and 28 hold buffers at 6 ps of margin; the route
of 78 nets took 1,581 s and ended with no violation. Its extraction read setup -0.1 ps at SS on
one input path (``xbar_enq_in_data[296]`` to ``u_owner/g_lane[5].half[6]``) and hold -2.7 ps and
-1.0 ps at FF on two scan paths, ``u_owner/stage_min[0][32]`` to ``g_lane[5].half[16]/SI`` and
``u_owner/stage_cap[0][64]`` to ``g_lane[3].half[56]/SI``: a QN straight into the next SI, with the
capturing flop 24 ps later on the gated lane clock. The round's repair had read those paths above
its 6 ps margin. Its slew repair splits loads, and it judges the new nets on wire-load estimates
(EST-0027), so a scan path whose driver lost a load can come out faster after the route than the
repair read it. The first run of this round, before the skew step, read the same two misses.

Round 2 (``5_5_round2``), on round 1's routed extraction: ``g_lane[5].half[6]`` (launched paths
+136.5 ps, hold at D +58.3 ps) took its clock one buffer later, the repair found no slew miss and
put 2 hold buffers on the two scan paths.

The route of round 2 (6 nets, a full detailed-route pass of 1,389 s) ended with no violation.
Flow figures after each stage, extracted (SS setup, FF hold):

================================  ======  =====  =====================  ==================
stage                             cells   SLVT   setup WNS / TNS, SS    hold WNS / TNS, FF
================================  ======  =====  =====================  ==================
routed repair (5626008)           73,840  20.2%  -47.9 ps / -2,446 ps   -20.1 ps / -53.3 ps
ECO, 325 swaps                    73,840  20.6%  -8.4 ps / -12.6 ps     -9.9 ps / -9.9 ps
round 1, routed                   73,882  20.6%  -0.1 ps / -0.1 ps      -2.7 ps / -3.6 ps
round 2, routed (final)           73,885  20.6%  +0.2 ps (met)          +6.1 ps (met)
================================  ======  =====  =====================  ==================

On the final database ``make check-clock-tree`` reads insertion 188.0 / 233.0 / 267.0 ps at SS
(min, mean, max) with 79.0 ps of skew, and 116.1 / 150.9 / 174.3 ps at FF with 58.2 ps; the latest
sink is an ingress SRAM's write clock, the three skewed flops among the rest. ``make
check-vt-share`` reads SLVT 20.6% of 73,885 cells and ``make check-layers`` M1 to M6.

The worst setup paths of the final database are an owner SRAM's write data from the pool's free
count (+0.2 ps) and a crossbar input into a lane register (+0.3 ps); the flow keeps no margin
above the sign-off's own 40 ps of uncertainty.

Sign-off
--------

``signoff run signoff/adm_slice.toml -j 7 --record`` on the final database, with the slice's three
slack rows taken out of signoff/pending (the first start of this run, with them in, showed slack
passing every item and failing only on those rows, and was stopped):

::

   PASS  electrical   13 of 13 items passed, 1093 s
   PASS  slack        36 of 36 items passed, 1102 s
   PASS  ir           2 of 2 items passed, 3070 s
   PASS  clocks       10 of 10 items passed, 3310 s
   PASS  gatesim      24 of 24 items passed, 3351 s
   PASS  drc          3 of 3 items passed, 3363 s
   PASS  mutants      2 of 2 items passed, 3776 s
   SIGNOFF PASS adm_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run took 63 minutes beside the top's checks. Its figures went to runs/signoff.csv: setup
slack +0.000153 ns, hold slack +0.005344 ns, 67,928 synthesized cells, 617,030 um of wire,
68.0 mW, and the bench's 9 cycles of latency and 8 decisions a cycle. Within the checks:

- electrical: no pin over the slew or capacitance limit at any corner (worst slew 271.5 ps at SS);
- clocks: port skew 26.5 ps at SS against 62.5 ps (``u_ingress/underflow_q[2]``, one of the
  skewed flops, the latest port register), clock slew 31.6 ps at TT against 60 ps;
- IR: 0.86% on VDD and 0.79% on VSS against the 1% share;
- mutants: 28 of 30 and 19 of 20, survivors 18, 20 and 105 as in 5626008.

Open
----

- No slice item of sign-off is open. The worst setup path has 0.15 ps of slack in sign-off: any
  change to the slice or its views needs this chain and a whole run again.
- The hold round's repair judges its new nets on wire-load estimates (EST-0027). Two rounds were
  needed here; a change that moves more nets may need a third, and the chain has two.
- The skewed flops' clock buffers are BUFx2 RVT; their delay (about 20 to 25 ps at SS) is taken
  as 25 ps in the selection, not measured per flop.
