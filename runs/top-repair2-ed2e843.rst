top-repair2-ed2e843
===================

A second round of the top's routed repair, on the extraction of the first round's route
(``top-repair-68a78b5``), then finish, GDS and the top's first whole sign-off run. The flow is
that of ed2e843 (flow/adm_top/top.mk: the extraction of route/5_3_repair.odb, then repair.tcl and
repair_route.tcl again, then finish); the first round's databases were held with ``make -o``, and
the slice's final views are those of ``slice-eco-4657c1b``. The repair and its route ran at 7
threads beside sign-off's drc run of the first round's GDS, finish at 8.

Why a second round: the first round's route rerouted far more than the repair changed
(``top-repair-route-drt``), and 54 pins on pool-unit nets came out over the limit.

Repair
------

The extraction of the first round's route read the same 54 slew misses that sign-off had found on
it. From the stage's log (SS setup, worst of SS and FF hold):

::

   worst slack max 19.9
   worst slack min 9.9
   ELECTRICAL routed: 54 slew, 0 capacitance violations
   mgmt_clk: the port drives mgmt_clk_port_buffer_0, already on repeaters
   ELECTRICAL extraction read again: 54 slew, 0 capacitance violations
   [INFO RSZ-0034] Found 53 slew violations.
   [INFO RSZ-0038] Inserted 47 buffers in 53 nets.
   ELECTRICAL after repair_design: 0 slew, 0 capacitance violations
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0032] Inserted 1 hold buffers.
   worst slack min 10.1
   repair: 281100 of 281161 fill cells back in place, 61 spans filled again with 139 cells
   repair: 48 cells new, moved or resized; 95 nets to route, 31218 wires kept, 47 dropped

The route, from its log (violations after each pass):

::

   [INFO DRT-0199]   Number of violations = 2507.
   [INFO DRT-0199]   Number of violations = 45.
   [INFO DRT-0199]   Number of violations = 30.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 11:35:32, elapsed time = 01:51:48, memory = 16304.12 (MB), peak = 23216.52 (MB)
   repair route: 0 violations left by the router

The first pass left 2,507 markers around 95 new nets, against 9,668 around the first round's 423.
The first two passes took 57 and 48 minutes of the 112: the router crosses the whole die in both,
whatever the number of nets to route.

Extracted (finish, flow/adm_top/finish.tcl):

::

   worst slack max 20.2
   worst slack min 10.1
   cells L     8250   29.1%
   cells R    16383   57.8%
   cells SL    3688   13.0%
   cells 28321, cell area 5130.8 um2

Against the first round: setup +19.9 to +20.2 ps, hold +9.9 to +10.1 ps, 28,273 to 28,321 cells.

Slew after the second round
---------------------------

Sign-off's electrical check of this top (below) finds 6 pins over the 320 ps limit at SS, 2 at TT
and 2 at FF, against 54, 26 and 22 after the first round. The six are the loads of three nets in
the pool unit:

::

   u_pool_unit/_21064_/B  367.9 ps   net u_pool_unit/net1330   driven by wire1330  BUFx16f_ASAP7_75t_R
   u_pool_unit/_21070_/A  367.8 ps   net u_pool_unit/net1330
   u_pool_unit/_21190_/B  345.0 ps   net u_pool_unit/net11817  driven by wire11817 BUFx2_ASAP7_75t_L
   u_pool_unit/_21196_/A  344.8 ps   net u_pool_unit/net11817
   u_pool_unit/_21476_/A  332.6 ps   net u_pool_unit/net11845  driven by wire11845 BUFx2_ASAP7_75t_L
   u_pool_unit/_21454_/A  332.5 ps   net u_pool_unit/net11845

None of the six was over after the first round; the second round's route moved their wires. Two
of the three nets are driven by BUFx2 wire buffers of the first round: the repair sizes the
drivers of its new nets on wire-load estimates, since they have no parasitics until the next
extraction (EST-0027). Of the top's wire buffers after this round, 214 are BUFx2 (LVT), against
3,566 BUFx16f and 640 BUFx12f from the global-route stage.

What follows (4017c9c, not yet run): the repair's slew step leaves BUFx2 and BUFx3 out, a third
round repairs on the second round's extraction, and a round with nothing to repair starts no
router.

Sign-off
--------

The whole run (``signoff run signoff/adm_top.toml -j 12 --record``, from a checkout of ded977b whose
RTL, bench, constraints and sign-off configuration are those of 8afbadd) read:

::

   PASS  size, design, structure, equiv, crossings, placement, parasitics, slack (36 of 36),
         corners, bench (16 of 16), gatesim (24 of 24), coverage, power, rtl, grid, clocks (16 of 16),
         constrained, exceptions, sdc, macros, mutants, ir, lvs, routing, levels, goals
   OPEN  electrical   7 of 13 items passed, 433 s
         fail slew/func/SS: 6 pins over; worst u_pool_unit/_21064_/B 0.3679 ns (at most 0.32)
   PASS  drc          3 of 3 items passed, 7548 s
         note: the deck ran on 602 of the die's 3008 windows; --seed draws others
         note: 564378 markers lie in 19 rules that stock blocks break too, and are not judged
   SIGNOFF OPEN adm_top (not signed off): 28 passed; open: electrical

Its figures: setup +20.2 ps at SS, hold +10.1 ps at FF, power 552.5 mW with each slice at its own
68.04 mW, IR drop 1.64% on VDD and 1.81% on VSS, lines 99.3% and branches 97.5%, mutants 26 of 30
and 17 of 20 (survivors 7, 9, 12, 18 and 91, 92, 108), 28,321 placed cells, 1,469,101 um of wire,
no router violation. A drc run of the first round's GDS (``--only drc``) passed the same way,
602 windows in 7,744 s.

Flat timing over both final netlists (flow's flat_timing.tcl, 2 threads a session; three sessions
were stopped by the kernel for memory beside the sign-off run and ran again after it):

::

   FLAT func slow chip clock clk: 54682 sinks, insertion 507.6 ps, skew 90.4 ps
   FLAT func slow setup WNS 0.2 ps, TNS 0.0 ps, hold WNS 14.6 ps
   FLAT func fast chip clock clk: 54682 sinks, insertion 353.9 ps, skew 72.6 ps
   FLAT func fast setup WNS 228.0 ps, TNS 0.0 ps, hold WNS 5.0 ps
   FLAT shift slow chip clock clk: 54682 sinks, insertion 507.6 ps, skew 68.3 ps
   FLAT shift slow setup WNS 4474.2 ps, TNS 0.0 ps, hold WNS 21.4 ps
   FLAT shift fast setup WNS 4603.0 ps, TNS 0.0 ps, hold WNS 6.2 ps

The top's hand-off folder was written again from this final database (``make handoff-top``, with
a new abstract), and the withdrawn-macro check read its twelve files: 0 in each, the top's final
DEF now with 324,381 components. The routed picture in runs/ is drawn from this GDS.

Noticed
-------

- A make for the routed picture, started after 4017c9c had changed repair.tcl, found the second
  round's inputs changed and began it again; it was stopped in its route after 36 minutes. It had
  already written route/5_4_repair2_placed.odb and the two logs again (48 buffers in 53 nets with
  BUFx2 and BUFx3 left out); route/5_4_repair2.odb and the final database are those of the run
  above, and the log lines quoted here were read before they were overwritten.
- The extraction stages wrote their logs over the routes' logs of the same name; ded977b gives
  them their own. The route log of the first round is lost that way; its figures stand in
  ``top-repair-68a78b5``.
