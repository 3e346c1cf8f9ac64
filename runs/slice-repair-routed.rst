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

flow/adm_slice/repair_route.tcl then routes the changed nets in a second session, destroys the
wires of the nets that DRT-1231 names and routes again (three attempts at most), checks that every
connected net has a wire and writes route/5_3_repair.odb. ``make repair`` builds both. The stage
stays outside the chain to the final database, because its detailed route never finished (below).
The VT-swap stage still reads route/5_2_route.odb.

Every run used 4 threads, on a machine shared with the top's detailed route (8 threads) and its
clock tree.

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

Detailed route
--------------

Each route ran the router's first two iterations and stopped in the third:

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

Both routes were stopped once their second attempt had failed, since a third would not have ended
in time. The same pins stopped both routes in the same order, so the stop is repeatable. The
second route tested whether new cells moved their neighbours' access points. They did not cause the stop: the
three flops and every cell within 2 um of them in their rows have the same master, place and
orientation as in route/5_2_route.odb, and the flops' nets kept their wires through the repair. The pins that fail are on cells and nets that
the repair never touched, as the closing notes report for an ECO route on ASAP7. The script of the
second route is not kept.

What is open
------------

- No repaired database has reached the final stage, so there is no sign-off figure of the repair.
  The slice's sign-off state is still the whole run of ``slice-backend-f4f227e``: setup -37.9 ps
  at SS on 152 endpoints (TNS -1.51 ns), output setup -4.1 ps on 5 ``xbar_rsp_out`` ports, hold
  +1 ps at FF, and 438 slew misses at SS (13 at TT, 21 at FF).
- DRT-1231 is not cured. Three ways are left to try: destroy the wires of the three named nets
  before the first attempt and let the loop find any further pins (each attempt costs about 28
  minutes on 4 threads); destroy every signal wire and route from the new guides (the first
  detailed route took 29 minutes on 8 threads); or, if the routed database keeps the router's
  access points, route the ECO with ``-no_pin_access``.
- The stage's hold margin (6 ps at FF), its setup margin and the VT swaps after it are untested on
  extracted parasitics.
