top-repair-68a78b5
==================

The routed top of ``top-backend-41f9d1c`` read 118 pins over the 320 ps slew limit at SS in
sign-off, the worst (588.1 ps) at the input of the ``mgmt_clk`` root buffer and the rest on
drivers in the pool unit and the configuration master that global route had sized on its
estimates. This run adds the top's repair on its extracted routed database to the chain
(flow/adm_top/repair.tcl, repair_route.tcl) and starts it from that top's detailed route
(route/5_2_route.odb, held with ``make -o``), with the slice's final views of
``slice-eco-4657c1b`` on make's command line. Every stage ran at 8 threads.

Repair
------

The tree builder had put the ``mgmt_clk`` root buffer at the centre of its sinks, 441 um from the
port on the west edge, so the port drove that whole wire. The stage puts a BUFx12f (SLVT) just
inside the pin and three more along the line to the root buffer, no wire between them longer than
120 um, on the clock trunk's double-spaced rule.

Slew and hold are then repaired as on the slice (``make repair``): the routed nets keep their
extracted parasitics, repair_design sizes drivers before it buffers, hold gets buffers only, every
untouched cell is locked while the new ones are legalized, and only the nets of changed cells are
routed again around the kept wires. Two things differ from the slice:

- The global route that the resizer needs in its session dropped the extraction: the worst setup
  slack read +314.4 ps after it, against +20.6 ps before, and repair_design found nothing to
  repair. The stage reads the SPEF again after that route.
- The top's rows were filled before detailed routing. filler_placement sees no fill cell that
  stands, and laid its own over the restored ones (DPL-0033 on the first attempt), so the stage
  puts each earlier fill cell back unless a changed cell overlaps it, and fills the rest of such a
  span itself with the same flavour's cells.

From the stage's log (SS setup, worst of SS and FF hold):

::

   TIMING routed
   worst slack max 20.6
   worst slack min 2.9
   ELECTRICAL routed: 118 slew, 0 capacitance violations
   TIMING extraction read again
   worst slack max 20.6
   worst slack min 2.9
   ELECTRICAL extraction read again: 117 slew, 0 capacitance violations
   [INFO RSZ-0034] Found 186 slew violations.
   [INFO RSZ-0038] Inserted 193 buffers in 186 nets.
   ELECTRICAL after repair_design: 0 slew, 0 capacitance violations
   TIMING after repair_design
   worst slack max 20.6
   worst slack min 2.9
   repair: repair_design 30 s
   [INFO RSZ-0046] Found 24 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 23 hold buffers.
   TIMING after hold repair
   worst slack max 20.6
   worst slack min 10.1
   ELECTRICAL after hold repair: 0 slew, 0 capacitance violations
   repair: hold 6 s
   repair: 280573 of 280842 fill cells back in place, 269 spans filled again with 588 cells

Route
-----

The route kept 30,842 wires and had 423 nets to route, but its first pass left 9,668 violations
over the whole die, about as many as the first detailed route of the top had (14,855), so it
rerouted far more than the changed nets. Its first attempt stopped in the third pass with DRT-1231
on ``u_pool_unit/sum_q[67]`` (D), a pin that the repair had not touched, after 1 h 50 min. The
stage's retry took that net's wire away too and routed again from the repaired database: 9,669,
152, 67, 2, 1, 1 and 0 violations in 2 h 4 min, 39.7 GB at its peak, with no antenna violation.
Why the kept wires did not hold, as they did on the slice, is not yet known. The repaired
database keeps them: on a sample of every 25th net, 1,222 of 1,233 signal nets have the same
guides as in the routed database, and 1,231 of 1,242 nets the same count of wire shapes (the other
11 have none and were routed again). The fill is the difference from the slice that remains: the slice is
routed without fill and filled at finish, while the top's rows are filled with decap before its
first detailed route, and its repair stage puts that fill back before the route. A route without
the restored fill has not been tried.

The make of the stage was terminated at 00:55, during the retry, by a kill meant for the other
build's make, whose command line it matched. The router went on and wrote route/5_3_repair.odb
with its log complete. Finish and GDS ran from it in a new make, with the repaired database held
old (``make -o``), because repair.tcl has changed since: the layer adjustments are written out, and
the setup step of 7f03ecb was not in the script that made this database. The slack that the stage
read (+20.6 ps) lies above that step's 10 ps margin.

Final database
--------------

===========================  ===================  ===================
figure, extracted            before (41f9d1c)     after
===========================  ===================  ===================
setup WNS, SS                +20.6 ps             +19.9 ps
hold WNS, SS and FF          +2.9 ps              +9.9 ps
cells                        28,053               28,273
SLVT share                   13.1%                13.0%
``clk`` top registers, SS    452.3 to 507.5 ps    452.2 to 507.6 ps
``clk`` slice pins, SS       230.5 to 237.7 ps    231.2 to 237.5 ps
``mgmt_clk`` registers, SS   360.1 to 370.3 ps    267.2 to 277.4 ps
===========================  ===================  ===================

The ``mgmt_clk`` repeaters took 93 ps out of that clock's insertion. The ``clk`` tree is the same.

Sign-off
--------

``signoff run signoff/adm_top.toml -j 10 --record --only`` with every check but drc, bench,
coverage, mutants and goals (drc takes most of a top's run; CI runs bench, coverage and mutants on
each landing), beside the flat timing sessions, in 40 minutes:

::

   OPEN  electrical   7 of 13 items passed, 248 s
           fail slew/func/SS: 54 pins over; worst u_pool_unit/_21037_/B 0.4593 ns (at most 0.32)
           fail slew/func/TT: 26 pins over; worst u_pool_unit/_21397_/B 0.4075 ns (at most 0.32)
           fail slew/func/FF: 22 pins over; worst u_pool_unit/_21397_/B 0.3848 ns (at most 0.32)
   PASS  slack        36 of 36 items passed, 248 s
   PASS  clocks       16 of 16 items passed, 900 s
   PASS  constrained  19 of 19 items passed, 1165 s
   PASS  gatesim      24 of 24 items passed, 1180 s
   PASS  power        4 of 4 items passed, 1253 s
   PASS  lvs          7 of 7 items passed, 1938 s
   PASS  ir           2 of 2 items passed, 2228 s
   PASS  routing      6 of 6 items passed, 2376 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PARTIAL adm_top (not signed off): 22 passed; open: electrical; not applicable: record;
   not run: bench, coverage, mutants, rtl, frozen, antenna, drc, rebuilt, goals, faults

Lock, size, structure, equiv, design, placement, parasitics, corners, crossings, grid,
exceptions, macros and sdc passed as well. The slew misses are 51 pool-unit gate inputs and 3
lane repeaters. Of eight pins sampled among the worst, seven were not over the limit before the
repair, so they come from the route, which moved far more wires than the repair changed. The ``mgmt_clk`` root buffer's input
is no longer among them. IR reads 1.64% on VDD and 1.81% on VSS at 552.5 mW with each slice's
68.04 mW, as before. The record wrote 13 figures to runs/signoff.csv (setup +0.019912 ns, hold
+0.00989 ns, 1,469,396 um of wire, 552.53 mW).

The gate-level workload runs of the top's final netlist, with the slices' RTL, print exactly nine
cycles of latency and 8.000 decisions a cycle from all four starts, as the RTL does:

::

   INFO workload: latency 9 to 9 cycles over 12008 decisions, window of 1200 cycles from cycle 2334
   FIGURE latency_cycles 9
   FIGURE decisions_per_cycle 8.000
   FIGURE egress_busy_ppm 625

Flat timing
-----------

scripts/flat_timing.tcl in sta over both final netlists and SPEF files, two sessions at a time at
2 threads, linking in about 800 s a session:

=====  ======  ============  =============  ==============  =============
mode   corner  insertion     skew           setup           hold
=====  ======  ============  =============  ==============  =============
func   SS      507.6 ps      90.4 ps        +0.2 ps         +14.6 ps
func   FF      353.9 ps      72.6 ps        +228.6 ps       +5.0 ps
shift  SS      507.6 ps      68.3 ps        +4,471.0 ps     +21.4 ps
shift  FF      353.9 ps      72.6 ps        +4,602.4 ps     +6.2 ps
=====  ======  ============  =============  ==============  =============

No session reports a miss. In shift mode 10,960 slice sinks behind clock gates with the test
enable held high have no arrival, and the figures are over the rest. ``mgmt_clk`` reads 277.4 ps
of insertion and 10.2 ps of skew at SS (370.3 ps before its repeaters).

Open
----

- Slew at the top, 54 pins at SS. A second round of the repair on this database's extraction
  would buffer them, at the cost of another route.
- The route after the repair is not incremental on the top as it is on the slice: 9,668
  violations in its first pass and about two hours, with a peak of 39.7 GB. The cause is not known.
- No whole sign-off run of this top: drc, bench, coverage and mutants were not run on it, and its
  release run has not been made.
- This top was routed with the platform's RC values; the fitted ones (0fe1e5a) have reached global
  route only (``top-rc-correlation``).
