slice-repair-routed
===================

A repair stage on the routed slice that sizes and buffers, ahead of the VT swaps. It reads the
detailed-routed database (route/5_2_route.odb of ``slice-backend-f4f227e``), takes the parasitics
of each corner from an extraction made in a session of its own (flow/adm_slice/extract.tcl), and
runs one round in flow/adm_slice/repair.tcl:

- global route of the whole slice, then ``global_route -start_incremental``;
- ``repair_design`` with 10% slew and capacitance margins;
- ``repair_timing -setup`` against a 5 ps margin on every failing endpoint, then
  ``repair_timing -hold -hold_margin 6``, since flat timing at the top costs a block 4 to 6 ps of
  hold;
- ``detailed_placement`` with every untouched cell LOCKED, and PLACED again after;
- ``odb::dbWire_destroy`` on every net with a new, moved or resized cell or with other pins;
- ``global_route -end_incremental``, and the database written as route/5_3_repair_placed.odb.

flow/adm_slice/repair_route.tcl then destroys every signal and clock wire and routes the whole
slice again from the guides of the repair session, with the options of the first detailed route.
It fails if any connected net is left without a wire, and writes route/5_3_repair.odb. The VT-swap
stage reads that database, so the repair is now in the chain to the final database.

Every run used 4 threads, on a machine shared with the top's detailed route (8 threads).

Repair
------

The figures are from the stage's own session. The routed column is on extracted parasitics. The
repaired column holds the resizer's estimates for the changed nets (it warns EST-0027 and falls
back to wire load models for them), so it is no sign-off figure.

==============================  ====================  ====================
figure                          routed (extracted)    after repair
==============================  ====================  ====================
setup WNS / TNS, SS             -72.8 ps / -11.09 ns  -8.9 ps / -0.02 ns
hold WNS, SS / FF               -4.3 / -3.9 ps        met, worst +6.1 ps
slew violations (SS and FF)     442                   6
capacitance violations          0                     0
cells (all, with taps)          75,205                75,508
logic cells                     71,610                71,913
SLVT share                      19.5%                 20.6%
utilization of the core         54.7%                 54.8%
==============================  ====================  ====================

::

   [INFO RSZ-0034] Found 147 slew violations.
   [INFO RSZ-0038] Inserted 277 buffers in 147 nets.
   ELECTRICAL after repair_design: 6 slew, 0 capacitance violations
   [INFO RSZ-0094] Found 480 endpoints with setup violations.
   [INFO RSZ-0051] Resized 829 instances: 108 up, 0 up match, 0 down, 721 VT
   [INFO RSZ-0049] Cloned 9 instances.
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0032] Inserted 5 hold buffers.
   repair: 411 cells new, moved or resized; 913 nets to route, 610 wires destroyed

Of the 442 slew misses of the routed slice, 417 were pins in the owner and 22 in the ingress,
the worst at 375 ps against the 320 ps limit. 25 were scan-flop QN or SI pins, and none was a
clock pin or a macro pin. The worst of the nine endpoints left at setup is ``xbar_rsp_out[20]``.
The extraction took 1 minute and the repair session 6 minutes: repair_design 51 s, setup repair
207 s, hold repair 3 s.

The written database has 2,519 connected nets without a wire, against the 913 that the stage
chose. The resizer destroyed the wires of the nets on its 721 VT swaps as well, as recorded for
the VT stage in ``slice-backend-f4f227e``. All of them are in the router's work.

Incremental route
-----------------

The stage first routed only the changed nets around the kept wires. Each such route ran the
router's first two iterations and stopped in the third:

::

   [INFO DRT-0199]   Number of violations = 10516.
   [INFO DRT-0195] Start 1st optimization iteration.
   [INFO DRT-0199]   Number of violations = 653.
   [INFO DRT-0195] Start 2nd optimization iteration.
   [ERROR DRT-1231] Pin u_ingress/written_q\[117\]$_DFF_P_/SE does not have access point
   [ERROR DRT-1231] Pin u_owner/stage_prefix\[0\]\[133\]$_DFF_P_/D does not have access point

=================  ================================================  ======  ==================================
route              wires destroyed before routing                    time    stop
=================  ================================================  ======  ==================================
first, attempt 1   913 chosen by the stage (2,519 connected nets     26 min  DRT-1231 on the two pins above
                   unwired)
first, attempt 2   the same and the two nets named in attempt 1      22 min  DRT-1231 on
                                                                             ``u_owner/stage_code[1][40]/SI``
second, attempt 1  as the first, and 3,646 more on every run of      28 min  DRT-1231 on the same two pins as
                   abutting cells that holds a repaired cell                 the first attempt
second, attempt 2  the same and the two nets named in attempt 1      29 min  DRT-1231 on
                                                                             ``u_owner/stage_code[1][40]/SI``
=================  ================================================  ======  ==================================

The same pins stopped both routes in the same order, so the stop is repeatable. The three flops
and every cell within 2 um of them in their rows have the same master, place and orientation as
in route/5_2_route.odb, and ``check_placement`` in the repair session reported no violation, so
neither a moved neighbour nor an overlap after legalization explains it. The pins that fail are on
cells and nets that the repair never touched, as the closing notes report for an ECO route on
ASAP7. We did not find why the router loses their access points while the wires around them are
kept.

Full route from the guides
--------------------------

The route step now destroys every wire and routes the whole slice from the guides that the repair
session left in the database (every one of the 72,726 connected nets has guides, so no new global
route is needed). Clock wires are destroyed as well, because the router then places the clock and
the signals together, as in the first detailed route. The run is ``make repair BACKEND_CORES=4``
with the repair database kept (``-o build/adm_slice/route/5_3_repair_placed.odb``):

::

   repair route: 70207 wires destroyed, 72726 nets with guides
   [INFO DRT-0199]   Number of violations = 25794.
   [INFO DRT-0199]   Number of violations = 4543.
   [INFO DRT-0199]   Number of violations = 3409.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   repair route: detailed route 3288 s
   repair route: 0 violations left by the router

No DRT-1231 was raised, and every connected net has a wire. The router's iterations followed
those of the first detailed route closely:

=============================  ==========================  ==========================
figure                         first route (8 threads)     full repair route (4)
=============================  ==========================  ==========================
violations after iteration 0   25,543                      25,794
violations after iteration 1   4,582                       4,543
violations after iteration 2   3,463                       3,409
violations at the end          0                           0
wire length                    600,047 um                  600,739 um
vias                           844,699                     848,745
time                           29 min                      55 min (49 in the router)
=============================  ==========================  ==========================

Extraction of the new route showed that the resizer's estimates did not hold. The VT-swap stage
read setup -163.2 ps at SS (TNS -5.02 ns, 128 endpoints) and hold -10.3 ps at FF before its
swaps, against the -8.9 ps that the repair session estimated. The worst endpoints are counter bank
write data (``u_owner/u_counters.g_bank[1].u_bank/u_macro/wdata_in[8]``), and their path runs
through one of the repair's nine gate clones:

::

   Fanout    Cap   Slew  Delay   Time   Description
                107.9    9.6  599.8 v clone10370/C (NAND3x1_ASAP7_75t_R)
        5   25.1  399.9  222.1  821.9 ^ clone10370/Y (NAND3x1_ASAP7_75t_R)

The clone was sized while its net had no parasitics (EST-0027, wire load models), and on the
routed net it drives 25 fF with a 400 ps slew, over the 320 ps limit.

ECO on the repaired slice
-------------------------

``make finish gds views BACKEND_CORES=4`` rebuilt only the ECO and the stages after it. Its first
run made 148 swaps, and the final report read -34.2 ps (TNS -0.43 ns) at SS and -0.9 ps of hold
at FF. Sign-off LVS then failed:

::

   FAIL  lvs          5 of 7 items passed, 164 s
     fail shorts: 2 shorts: the inside of u_owner/_66141_ to u_owner/_23983_, net10370 to u_owner/_23028_
     fail opens: 8 of 72941 nets open: ...

``repair_timing -sequence vt_swap`` had also sized two cells up (``u_owner/_66141_`` AND3x2 to
AND3x4, ``clone10370`` NAND3x1 to NAND3x2), and eco_apply.tcl gave them the new master under the
old wires. The new pins no longer meet the wires. eco.tcl now gives every cell whose size changed
its own master back before the wires are attached again, and skips pin swaps, which eco_apply.tcl
never made. eco_apply.tcl fails on any master that is not a VT twin. With the fix the stage put
five sized cells back and made 148 swaps, and setup fell back to -121.6 ps, because the up-sized
clone was what had carried the worst path.

==============================  ===================  ===================  ===================
figure (flow reports)           d85bc76, final       first ECO, final     ECO with fix, final
==============================  ===================  ===================  ===================
setup WNS / TNS, SS             -37.9 ps / -1.33 ns  -34.2 ps / -0.43 ns  -121.6 ps / -2.99 ns
hold WNS, FF                    -0.2 ps              -0.9 ps              -0.9 ps
cells resized (not VT twins)    none                 2                    none
==============================  ===================  ===================  ===================

Sign-off
--------

Both final databases were checked with
``signoff run signoff/adm_slice.toml --only slack,electrical,routing,drc,lvs -j 4``, the first with
``--out build/so_repair`` and the second with ``--out build/so_repair_eco``, against the whole run
on the database of d85bc76.

==========================  =========================  =========================  =========================
check                       d85bc76, whole run         first ECO (so_repair)      ECO with fix
                                                                                  (so_repair_eco)
==========================  =========================  =========================  =========================
setup, SS                   -37.9 ps, 152 endpoints,   -34.2 ps, 61 endpoints,    -121.6 ps, 87 endpoints,
                            TNS -1.51 ns               TNS -0.58 ns               TNS -3.14 ns
output setup, SS            -4.1 ps on 5 ports         -3.2 ps on 2 ports         -3.2 ps on 2 ports
hold, FF                    +1 ps                      -0.9 ps (1 endpoint)       -0.9 ps (1 endpoint)
slew misses, SS / TT / FF   438 / 13 / 21              0 / 0 / 0                  5 / 0 / 0
lvs                         pass                       FAIL (2 shorts, 8 opens)   pass
routing                     pass                       not finished               not finished
drc                         pass                       not run                    not run
==========================  =========================  =========================  =========================

The hold miss is a shift path, ``u_owner/g_lane[1].half[20]`` QN to ``u_owner/stage_word[1][44]``
SI, by 0.9 ps in both modes. The ECO found no cell on it with 20 ps of setup to spare. The five
slew misses at SS all read 400 ps (worst ``u_owner/_66780_/A`` at 400.6 ps), the slew of the net
that ``clone10370`` drives, and two of them (``u_owner/_66211_/B``, ``u_owner/_65210_/A``) are
known loads of that net. Both
runs were stopped in the routing check, before DRC had started, to keep to the time
available, so neither check has a verdict on the new route. The routing check's first tiles had
written marker reports (52, 44, 12 and 10 lines of ``violation type``) that nothing judged.

Checks of the flow
------------------

``make check-vt-share check-layers check-clock-tree BACKEND_CORES=4`` on the final database with
the fix:

::

   check_vt_share: PASS (SLVT 20.8% of 71913 cells, limit 25%)
   check_layers: PASS (M1 to M6)
   clock slow sinks  6588  insertion min  235.3 mean  268.4 max  289.4 ps  skew   54.1 ps
   MISS insertion 289.4 ps at SS over the 280 ps budget
   check_clock_tree: FAIL (1)

The clock tree reads as on the routed slice of f4f227e (289.5 ps of insertion, 53.3 ps of skew),
so rerouting the clock nets changed it by less than 1 ps.

Every ``make`` run kept the repair database with ``-o build/adm_slice/route/5_3_repair_placed.odb``.
The repair.tcl in the tree differs from the one that wrote that database (its digest does not
match), so a plain ``make`` runs the repair session again.

What is open
------------

- The repaired slice is worse than d85bc76 at setup once routed and extracted (-121.6 against
  -37.9 ps), and the ECO cannot close it by VT swaps alone. The cause seen is ``clone10370``, a
  gate clone sized on estimated parasitics. Next steps: repair_timing without gate cloning in
  repair.tcl, or a repair_design pass on extracted parasitics after the full route, with its
  changed nets routed again in the same way.
- Up-sizing in the ECO needs its nets routed again. The guard of 52e878b, which gives a resized
  cell its own master back, was tested on this chain only. The flow's ECO still reads the routed
  database of the chain without repair, and keeps its earlier form, since that chain's whole
  sign-off run passed LVS with it.
- Routing and DRC of the repaired route have no sign-off verdict. The router itself left no
  violation.
- Hold misses by 0.9 ps at FF on one shift path, which is no pending item.
- The pending rows for slack and slew still quote f4f227e and were not changed.
- We did not find why the incremental route lost the access points of untouched pins.
