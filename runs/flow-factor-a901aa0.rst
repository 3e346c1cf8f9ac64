flow-factor-a901aa0
===================

The code that both levels' flows repeated now stands once in flow/common/, and each level's stage
scripts call it (6902bcb to a901aa0):

============================  ==========================================================  ==========================================
file                          procs                                                       called from
============================  ==========================================================  ==========================================
flow/common/setup.tcl         cell LEF and Liberty reads, stage load, stage timing,       both levels' common.tcl, so every stage
                              scan-enable release
flow/common/floorplan.tcl     tap cells, pin placement                                    floorplan.tcl and tapcell.tcl of each level
flow/common/scan.tcl          scan flop swap, chain threading, port buffering             scan_swap.tcl and scan_stitch.tcl
flow/common/repair.tcl        state before the edits, wire detach and restore, locked     repair.tcl of each level
                              and changed cells, nets to route again
flow/common/route.tcl         stop pins, unrouted nets, router markers, open nets         repair_route.tcl of each level, the
                                                                                          slice's detail_route.tcl
flow/common/finish.tcl        final database, DEF and netlist, extraction                 finish.tcl of each level
============================  ==========================================================  ==========================================

Every tool command and its arguments stay as they were, in the same order; what differs between
the levels is an argument. The shared files are in the digests of the stages that source them.
`duplicates` over flow/ listed 22 pairs before and 14 after. The rest are pairs inside one level,
the two ``set_parasitic_model`` calls (other values), the ``config.mk`` boilerplate, and the
slice ECO's wire detach, which reattaches by net object rather than by name.

Slice, stage by stage
---------------------

We built the slice twice from empty build folders on one machine, both at 8 threads a stage:
the flow of c55c9d7 before the change (``make place backend``) and that of ea690ad after it (the
first part of ``make signoff``; ea690ad adds only the top's thread counts). Every stage output
compared equal, the SPEF files without their ``*DATE`` line:

=========================================  ============  ==========================================  ============
output                                     sha256        output                                      sha256
=========================================  ============  ==========================================  ============
floorplan/2_1_floorplan.odb                4869703fa6d5  route/5_3_eco.odb                           2b51420b6245
floorplan/2_2_tapcell.odb                  2baada0b10a0  route/5_3_eco_analysis.routed.spef          5a3129237257
floorplan/2_3_pdn.odb                      4cf559d768c7  route/5_3_eco_analysis.swapped.spef         397f1ca449e1
floorplan/2_4_scan.odb                     d11da5baf504  route/5_4_round1_input.spef                 5f68590235e1
place/3_1_global_place.odb                 9ad7dd484870  route/5_4_round1_skew.odb                   15773148b705
place/3_place.odb                          8eb55c39c7b0  route/5_4_round1_skew.spef                  b3f8af2aee1a
place/3_place.def                          a96db00e621c  route/5_4_round1_placed.odb                 2aadfd6b4268
cts/4_cts.odb                              7cfa1564f623  route/5_4_round1.odb                        d4c0d69118ed
route/5_1_grt.odb                          792452ac0a28  route/5_5_round2_input.spef                 76dd510bdd2b
route/5_2_route.odb                        ce9757c7269f  route/5_5_round2_skew.odb                   9f0154f58c81
route/5_2_route_rc.spef                    c5e106365c6e  route/5_5_round2_skew.spef                  35ffb9409fb6
route/5_3_repair_placed.odb                9acf01ca0134  route/5_5_round2_placed.odb                 6dc4e9d3d062
route/5_3_repair.odb                       80360636d994  route/5_5_round2.odb                        b081bdcf68e2
final/6_final.odb                          b3b7f24981e2  final/6_final.def                           68bdf8ae5a90
final/6_final.v                            112a3e801a9d  final/6_final.spef                          4f7a94759d65
=========================================  ============  ==========================================  ============

The LEF abstract and the three Liberty views are equal byte for byte. The GDS files differ only in
their binary header (their text strings are equal), which carries the time of writing. Cell count,
wire length and timing of each stage are therefore those of the flow before the change. The power
grid database is the one of ``release-slice-28eb8c2`` (sha256 4cf559d7), and the final DEF holds
395,012 components as the final DEF of ``slice-eco-4657c1b`` did, so the signed-off slice was
rebuilt unchanged on a new machine as well. Both builds took about 1 h 25 min.

Top
---

On the slices of these builds we then ran the top to global route with the flow before the
change (``make top-place`` and ``make top-global-route`` at c55c9d7, ``TOP_THREADS=8``) and with
the flow after it (``make signoff`` at 0b29374, whose defaults are 4 threads to placement and 8
after). Every database compared equal:

=========================================  ============
output                                     sha256
=========================================  ============
floorplan/2_1_floorplan.odb                f4d1322e494b
floorplan/2_2_tapcell.odb                  0430045dcf58
place/3_place.odb                          7efd281831f2
place/3_place.def                          e8e5e52dad5d
pdn/3_pdn.odb                              38e2e5439865
cts/4_cts.odb                              aeb5532c2ba8
route/5_1_grt.odb                          5bfa40c60999
=========================================  ============

Its global route reads 28,425 cells, 1,524,592 um of guides with no overflow, and setup +28.8 ps
and hold +6.1 ps at SS after the stage's repair (-26.3 ps on two pool-unit registers before it),
the setup figure of the top with the fitted RC that reached global route at 0fe1e5a.

A fault of make signoff
-----------------------

The first start of ``make signoff`` on a clean checkout (ea690ad) built the slice and its hand-off
folder and then stopped::

   build/adm_top/place/3_place.odb is missing: run make top-place first
   make: *** [flow/adm_top/top.mk:132: build/adm_top/digest/pdn] Error 1

The top's back end starts no placement, as the slice's does not, and the target named the slice's
placement only. It names ``top-place`` as well since 0b29374, and the same build went on from
there with every slice stage up to date.

Not checked
-----------

The top's detailed route, repair rounds and finish were not run with the flow before the change,
so the shared route, repair and finish procs are checked on the top by reading alone; on the
slice the same procs gave the same databases.
