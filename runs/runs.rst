Runs
====

Every run of the bench, the checks and the flow made on Ibanda-ADM is listed here,
oldest first. Slice runs are at SS (0.63 V, 100 C) with 5% OCV and 40 ps of setup uncertainty,
with scan flops and clock gates in, through ORFS synthesis and the project's own OpenROAD stages. A run with
its own record decided something, and its name links to it. "not run" marks a column that the run
did not reach.

Hold slack, routing overflow and DRC counts exist only for the back-end runs at the end of the
table.

.. list-table::
   :header-rows: 1
   :widths: 14 10 8 20 7 7 5 6 5 10 8

   * - run
     - commit
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC count
     - area
     - cells
   * - `slice-synth-2325 <slice-synth-2325.rst>`_
     - none (RTL of 23:25)
     - ``adm_slice``
     - synthesis, stopped after 62 min in ABC on the owner coalescer
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - `slice-place-0012 <slice-place-0012.rst>`_
     - none (RTL of 00:12, bee2f48 era)
     - ``adm_slice``
     - placement, repair_timing stopped after 17 min
     - -1,179 ps
     - -1,253 ns
     - not run
     - not run
     - not run
     - die 233 x 117 um, 52.8%
     - 78,619
   * - `xcheck-9667291 <xcheck-9667291.rst>`_
     - 9667291
     - ``adm_top`` RTL
     - four-state simulation, 26 unknown samples before the fix, pass after
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - `protocol-models <protocol-models.rst>`_
     - a40530c
     - Murphi models
     - both models pass (4,185,584 and 379,520 states)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - slice-place-wt
     - none (working tree between 9667291 and dfa83bf)
     - ``adm_slice``
     - global placement, stopped as placement repair began
     - -4,199 ps (global placement)
     - -7,335 ns
     - not run
     - not run
     - not run
     - die 224.64 x 112.32 um
     - 69,615
   * - `bench-dfa83bf <bench-a1844a2.rst>`_
     - dfa83bf
     - ``adm_top`` RTL
     - seven bench runs pass, 82 s
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - `slice-place-dfa83bf <slice-place-dfa83bf.rst>`_
     - dfa83bf
     - ``adm_slice``
     - placement, worst endpoint repaired
     - -397.4 ps
     - -357.6 ns
     - not run
     - not run
     - not run
     - die 220.32 x 110.16 um, 52.4%
     - 64,979 (64,449 placed)
   * - slice-signoff-early
     - dfa83bf
     - ``adm_slice``
     - early sign-off on the placed database, PARTIAL (lock, placement, exceptions, constrained,
       sdc pass)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - `bench-a1844a2 <bench-a1844a2.rst>`_
     - a1844a2
     - ``adm_top`` RTL
     - seven bench runs pass, about 20 s
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - `owner-egress-accept <owner-egress-accept.rst>`_
     - a1844a2
     - ``slice_owner``
     - flat LVT map, ideal ports, no wires (``EGRESS_ACCEPT`` = 4 shown)
     - -1,005 ps
     - not run
     - not run
     - not run
     - not run
     - 4,333 um2
     - 31,998
   * - `slice-supply-954f85a <slice-supply-954f85a.rst>`_
     - 954f85a
     - ``adm_slice``
     - supply check on the globally placed slice of ``slice-place-dfa83bf``, 15,674 pins off,
       0 after the fix
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - `slice-place-954f85a <slice-place-954f85a.rst>`_
     - 954f85a
     - ``adm_slice``
     - placement, repair_timing as committed
     - -528.6 ps
     - -440.1 ns
     - not run
     - not run
     - not run
     - die 220.32 x 110.16 um, 51.6%
     - 63,622 (63,005 placed)
   * - `mutants-954f85a <mutants-954f85a.rst>`_
     - 954f85a
     - ``adm_top`` RTL
     - mutant check, 22 of 30 and 9 of 20 caught (fails)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - top-synth
     - a6d2554
     - ``adm_top``
     - synthesis with ``adm_slice`` as a black box; early sign-off PARTIAL (lock, sdc,
       constrained, exceptions pass)
     - not run
     - not run
     - not run
     - not run
     - not run
     - 1,862 um2 of cells
     - 16,612
   * - top-place
     - a6d2554
     - ``adm_top``
     - placement of the top logic around eight slice abstracts, ideal clocks, slice paths untimed
     - +440.8 ps
     - not recorded
     - not run
     - not run
     - not run
     - die 931.8 x 313.2 um
     - 21,028 placed
   * - slice-place-6004385
     - 6004385
     - ``adm_slice``
     - placement
     - -95.7 ps
     - -20.3 ns
     - not run
     - not run
     - not run
     - die 220.32 x 110.16 um, 50.9%
     - 68,559
   * - slice-place-6004385-pins
     - 6004385, flow of 790217a
     - ``adm_slice``
     - placement with port buffers at their pins; then repair of every endpoint
     - -68.5 ps; -67.6 ps
     - -7.1 ns; -3.2 ns
     - not run
     - not run
     - not run
     - 51.2%
     - 68,559
   * - slice-place-hier
     - RTL of the second round, hierarchical synthesis
     - ``adm_slice``
     - placement
     - -83.3 ps
     - -9.2 ns
     - not run
     - not run
     - not run
     - 51.7%
     - 68,963
   * - slice-place-flat-trial
     - same RTL, flattened synthesis
     - ``adm_slice``
     - placement
     - -111.9 ps
     - -0.45 ns
     - not run
     - not run
     - not run
     - 51.8%
     - 65,344
   * - `slice-place-flat <slice-place-flat.rst>`_
     - b17c10f
     - ``adm_slice``
     - placement, timing bar met
     - -11.6 ps
     - -0.07 ns
     - not run
     - not run
     - not run
     - 51.6%
     - 64,679
   * - `bench-b17c10f <bench-b17c10f.rst>`_
     - b17c10f, bench of 1c7b9d2
     - ``adm_top`` RTL
     - eleven bench runs pass, 39.9 s
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - `slice-backend-954f85a <slice-backend-954f85a.rst>`_
     - 954f85a, back end of 0afc6ac
     - ``adm_slice``
     - clock tree, routing, GDS, views; sign-off stopped before its verdict
     - -620.9 ps
     - -527 ns
     - 0 at SS and FF
     - 0
     - 0 router violations; sign-off DRC partial
     - 54% with fillers
     - 69,329 routed
   * - `top-backend-a6d2554 <top-backend-a6d2554.rst>`_
     - a6d2554, back end of 0afc6ac
     - ``adm_top``
     - power grid, clock tree, global route; detailed route stopped after one iteration
     - -1,594 ps (stand-in slice views)
     - -300 ns
     - -82 ps
     - 0
     - 8,433 after the first iteration
     - die 931.8 x 313.2 um
     - 23,493 with the tree

   * - `mutants-coverage <mutants-coverage.rst>`_
     - d3332d9
     - both levels, RTL
     - bench, mutants and coverage at both levels
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - `slice-backend-f4f227e <slice-backend-f4f227e.rst>`_ (write clocks early)
     - 0ce9e0e
     - ``adm_slice``
     - detailed route; ECO of every move crashed in detailed_route
     - -106.1 ps
     - -20.2 ns
     - 0 at SS and FF
     - 0
     - 0 router violations
     - 54.6% at global route
     - 71,352
   * - `slice-backend-f4f227e <slice-backend-f4f227e.rst>`_
     - f4f227e
     - ``adm_slice``
     - GDS, views, whole sign-off run: SIGNOFF FAIL
     - -37.9 ps
     - -1.51 ns
     - +1 ps at FF
     - 0
     - 16,671 on 56 of 276 windows
     - 54.7%, 12,888 um2 of cells and macros
     - 71,610
   * - `slice-backend-f4f227e <slice-backend-f4f227e.rst>`_ (ECO database)
     - d85bc76
     - ``adm_slice``
     - ECO database with patches; lvs, routing, drc, slack, electrical, gatesim
     - -37.9 ps
     - -1.51 ns
     - +1 ps at FF
     - 0
     - 0 judged on 56 of 276 windows
     - 54.7%
     - 71,610
   * - `slice-backend-f4f227e <slice-backend-f4f227e.rst>`_ (gate level)
     - f52a155
     - ``adm_slice``
     - gate-level simulation of both netlists: 22 of 22 pass
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - 71,610
   * - `slice-backend-f4f227e <slice-backend-f4f227e.rst>`_ (final)
     - 1a69f51, database of d85bc76
     - ``adm_slice``
     - whole sign-off run: SIGNOFF OPEN, slack and slew open
     - -37.9 ps
     - -1.51 ns
     - +1 ps at FF
     - 0
     - 0 judged on 56 of 276 windows
     - 54.7%
     - 71,610
   * - `top-backend-e94d0a2 <top-backend-e94d0a2.rst>`_
     - e94d0a2, flow of b6f4799
     - ``adm_top``
     - global route with the routed slice's views; detailed route ended without a result
     - +0.2 ps
     - 0
     - +11.4 ps
     - 0
     - 15,243 after the first iteration
     - die 931.8 x 313.2 um
     - 27,953
   * - `top-scan-2e386bf <top-scan-2e386bf.rst>`_
     - e94d0a2, flow of 2e386bf
     - ``adm_top``
     - global route with the top's flops in scan, and a shift through its nine chains
     - +0.5 ps
     - 0
     - +10.1 ps
     - 0
     - not run
     - die 931.8 x 313.2 um
     - 28,253
   * - `top-backend-d09cc34 <top-backend-d09cc34.rst>`_
     - e94d0a2, flow of d09cc34
     - ``adm_top``
     - GDS, flat timing and a whole sign-off run
     - -97.2 ps
     - -3.99 ns
     - -27.9 ps
     - 0
     - 0 beyond the stock rules
     - die 931.8 x 313.2 um
     - 28,253
   * - `slice-repair-routed <slice-repair-routed.rst>`_
     - 66da961 and 52e878b, routed database of slice-backend-f4f227e
     - ``adm_slice``
     - repair on the routed slice, routed again in full from its guides, Vt-swap ECO, finish; not taken into the flow
     - -121.6 ps
     - -3.14 ns
     - -0.9 ps
     - 0
     - not run
     - 54.8%
     - 71,913
   * - `slice-place-f847ea0 <slice-place-f847ea0.rst>`_ (owner)
     - fc2a443
     - ``adm_slice``
     - placement
     - -6.0 ps
     - -0.07 ns
     - not run
     - not run
     - not run
     - 52.8%
     - 66,620
   * - `slice-place-f847ea0 <slice-place-f847ea0.rst>`_
     - f847ea0
     - ``adm_slice``
     - placement
     - -2.5 ps
     - -0.016 ns
     - not run
     - not run
     - not run
     - 53.1%
     - 67,938
   * - `slice-clock-balance <slice-clock-balance.rst>`_
     - be95bc6, placed database of 28cd5a7
     - ``adm_slice``
     - clock tree: delay buffers out, late gates and SRAM clock pins hung by arrival; insertion 267.5 ps at SS (290.8 before)
     - -61.4 ps
     - -5.11 ns
     - 0
     - not run
     - not run
     - 54.3%
     - 70,992
   * - `slice-backend-28cd5a7 <slice-grt-f5f2a54.rst>`_
     - 28cd5a7
     - ``adm_slice``
     - rebuild on a new machine to hand-off views; ECO ends at -37.9 ps as in f4f227e
     - -37.9 ps
     - -1.70 ns
     - 0
     - 0
     - 0
     - 54.7%
     - 71,610
   * - `slice-grt-f5f2a54 <slice-grt-f5f2a54.rst>`_
     - f5f2a54
     - ``adm_slice``
     - global route (stopped in detailed route); insertion 272.0 ps, crossbar inputs worst
     - -89.1 ps
     - -9.68 ns
     - 0
     - 0
     - not run
     - 56.3%
     - 74,856
   * - `handoff-b15ef98 <handoff-b15ef98.rst>`_
     - b15ef98, slice rebuilt at 28cd5a7
     - ``adm_slice``, ``adm_top``
     - slice hand-off folder written; withdrawn-macro check fails on the four top files not yet
       built; top abstract tried on the placed top and on the top with its power grid
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - `mutants-fc09d71 <mutants-fc09d71.rst>`_
     - fc09d71, the merges 010b71c and 71d5986, bench again at 1cb0b91
     - ``adm_top`` RTL
     - twelve bench runs pass with every decision at nine cycles, on the RTL and on the
       synthesized top netlist; mutant check, 25 of 30 and 17 of 20 caught (open), 26 of 30
       and 17 of 20 on 71d5986 (passes)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - `top-ir-56a1119 <top-ir-56a1119.rst>`_
     - e94d0a2, flow of 56a1119 (grid) and f30337d (before)
     - ``adm_top``
     - supply grid on the placed top, static drop traced by layer: 7.84% VDD before, 1.64% VDD and 1.80% VSS after
     - not run
     - not run
     - not run
     - not run
     - not run
     - die 931.8 x 313.2 um
     - 18,311 placed
   * - `ci-b15ef98 <ci-b15ef98.rst>`_
     - 2fea011 and b15ef98
     - CI, both levels
     - clean-clone CI at ``NUM_CORES`` 2, every step passes (mutants open under their row), 4,750
       and 4,757 s
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - `slice-place-f847ea0 <slice-place-f847ea0.rst>`_ (mutants, coverage)
     - f847ea0
     - ``adm_top`` and ``adm_slice`` RTL
     - mutants 26 of 30 and 17 of 20 at the top, 28 of 30 and 19 of 20 at the slice; coverage met
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - `slice-rc-correlation <slice-rc-correlation.rst>`_
     - f30337d (databases, rebuilt from scratch) and 5050f4b (values)
     - ``adm_slice``
     - global route and detailed route; placement and global-route estimates against extraction, per layer, net and path
     - -72.8 ps extracted (estimate -67.9 ps before, -84.0 ps after)
     - -11.09 ns
     - not run
     - 0
     - 0 router violations
     - as slice-backend-f4f227e
     - 71,610
   * - `top-lanes-46ab066 <top-lanes-46ab066.rst>`_
     - 46ab066, RTL of da9ea76, placed slice with stand-in views
     - ``adm_top``
     - global route with repair; lane trunks against the lane buffering of f30337d on one grid database
     - -36.8 ps
     - -12.03 ns
     - -30.5 ps
     - 0
     - not run
     - die 931.8 x 313.2 um
     - 26,928
   * - `slice-repair-extracted <slice-repair-extracted.rst>`_
     - 1857b11, routed database of 28cd5a7
     - ``adm_slice``
     - slew and hold repair on extracted parasitics (442 slew misses to 6, estimated); both routes of the 683 changed nets killed for memory in their first iteration
     - not run
     - not run
     - not run
     - 0
     - not run
     - 54.9%
     - 72,032
   * - `top-clock-62732d7 <top-clock-62732d7.rst>`_
     - 6af1155, flow of 62732d7
     - ``adm_top``
     - clock tree, with flat insertion, skew and timing on the tree stage's placement parasitics
     - +0.7 ps
     - 0
     - +10.0 ps
     - not run
     - not run
     - die 931.8 x 313.2 um
     - 28,694
   * - `top-route-6af1155 <top-route-6af1155.rst>`_
     - 6af1155, routed slice of 28cd5a7
     - ``adm_top``
     - detailed route, second pass at 5,759 violations (15,696 after the first), stopped at the session's end; new grid, register tree and constant reserved bits
     - +0.8 ps at global route
     - 0.0 ns
     - +10.0 ps
     - 0
     - not run
     - die 931.8 x 313.2 um
     - 28,717
   * - `slice-backend-5626008 <slice-backend-5626008.rst>`_
     - 5626008
     - ``adm_slice``
     - whole sign-off run on the final database: SIGNOFF FAIL, 26 checks pass, slack open (setup
       -21.0 ps on 5 endpoints, outputs -20.3 ps on 12 ports, hold -9.9 ps at FF on one) and
       electrical failing only on its stale slew row; no slew miss, IR 0.86% and 0.79%
     - -21.0 ps
     - -0.036 ns
     - -9.9 ps
     - 0
     - 0
     - 24,270 um2, 53.4%
     - 67,928
   * - `top-route-standin-5626008 <top-route-standin-5626008.rst>`_
     - 5626008, slice's placed abstract and stand-in views
     - ``adm_top``
     - final database, extracted, after five detailed route passes to no violation; lane
       trunks, new grid and register tree; no GDS and no sign-off run
     - -64.7 ps
     - -18.98 ns
     - -10.5 ps
     - 0
     - not run
     - die 931.8 x 313.2 um
     - 27,003
   * - `slice-eco-4657c1b <slice-eco-4657c1b.rst>`_
     - 4657c1b, route and repair of 5626008
     - ``adm_slice``
     - ECO with 188 flops to SLVT, two rounds of useful skew and hold repair, each routed;
       whole sign-off run: SIGNOFF PASS, 28 checks pass
     - +0.15 ps
     - 0
     - +5.3 ps
     - 0
     - 0
     - 24,270 um2, 56.1%
     - 67,928
   * - `top-backend-41f9d1c <top-backend-41f9d1c.rst>`_
     - 41f9d1c, the routed slice's views of 5626008
     - ``adm_top``
     - final database, extracted, eight detailed route passes to no violation; the whole
       sign-off run killed for memory, its checks on the routed top run with ``--only``: only
       slew open; flat timing met in both modes at SS and FF
     - +20.6 ps
     - 0
     - +2.9 ps
     - 0
     - not run
     - die 931.8 x 313.2 um
     - 28,053
   * - `ci-dd11237 <ci-b15ef98.rst>`_
     - dd11237
     - CI, both levels
     - clean-clone CI at ``NUM_CORES`` 14, 10 of 10 steps pass in 1,448 s
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - `ci-0087175 <ci-0087175.rst>`_
     - 0087175
     - CI, both levels
     - slice lane from an empty slice folder in 1,247 s and top lane in 617 s on 3 cores, every
       step passing, with about 1,130 s estimated at ``NUM_CORES`` 14 (not run)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - 67,938
   * - `mutants-slice-62016ef <mutants-slice-62016ef.rst>`_
     - 62016ef
     - ``adm_slice`` RTL
     - the three survivors of the slice's mutant check (18, 20, 105) traced to conditions that no
       input reaches, all three equivalent, with the bench unchanged and monitors seeing the conditions
       only at the first clock edge, before reset
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - `top-rc-correlation <top-rc-correlation.rst>`_
     - 41f9d1c database, fit in 79bda57 and 0fe1e5a
     - ``adm_top``
     - the top's placement and global-route estimates against its extraction, per layer and on
       the worst paths; the fitted values reach global route on a new build (+28.8 ps), not yet
       routed
     - +28.8 ps
     - 0
     - +6.1 ps
     - 0
     - not run
     - die 931.8 x 313.2 um
     - 28,425
   * - `release-slice-28eb8c2 <release-slice-28eb8c2.rst>`_
     - 28eb8c2, the build of 4657c1b
     - ``adm_slice``
     - ``signoff run --release``: SIGNOFF PASS, 29 checks; both final-netlist workload runs at 9
       cycles and 8.0 decisions a cycle
     - +0.15 ps
     - 0
     - +5.3 ps
     - 0
     - 0
     - 24,270 um2
     - 67,928
   * - `top-repair-68a78b5 <top-repair-68a78b5.rst>`_
     - 68a78b5 (repair), 7f03ecb (checks), on the route of 41f9d1c
     - ``adm_top``
     - routed repair in the chain: ``mgmt_clk`` port repeaters, 193 slew and 23 hold buffers,
       rerouted to no violation; sign-off with ``--only``: all pass but slew (54 pins at SS);
       flat timing met
     - +19.9 ps
     - 0
     - +9.9 ps
     - 0
     - 0
     - die 931.8 x 313.2 um
     - 28,273
   * - `handoff-7f03ecb <handoff-7f03ecb.rst>`_
     - 7f03ecb
     - both
     - ``make views`` on both final databases and the withdrawn-macro check over twelve files: none
       holds the macro
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - `top-repair-route-drt <top-repair-route-drt.rst>`_
     - the databases of 41f9d1c and 68a78b5
     - ``adm_top``
     - the router's first pass alone on four databases: the reroute after the routed repair comes
       from its new nets (7,549 of 9,668 markers), not from the kept wires or the fill
     - not run
     - not run
     - not run
     - 0
     - 9,668 after the first pass
     - die 931.8 x 313.2 um
     - 28,273
   * - `top-repair2-ed2e843 <top-repair2-ed2e843.rst>`_
     - ed2e843 (second repair round), on the first round of 68a78b5; checks at ded977b
     - ``adm_top``
     - second routed repair round (47 slew buffers), routed to no violation in 1 h 52 min; the
       first whole sign-off run of the top: SIGNOFF OPEN, 28 checks pass, electrical (slew, 6 pins at SS) open
     - +20.2 ps
     - 0
     - +10.1 ps
     - 0
     - 0
     - die 931.8 x 313.2 um
     - 28,321
   * - `flow-factor-a901aa0 <flow-factor-a901aa0.rst>`_
     - c55c9d7 against ea690ad and 0b29374
     - both
     - the slice to its final database and the top to global route, with the flow before and after
       its shared code moved to flow/common/: every stage database equal; the top's global route
       of the fitted RC
     - +28.8 ps (top, global route)
     - 0
     - +6.1 ps
     - 0
     - not run
     - die 931.8 x 313.2 um
     - 28,425
   * - `top-route-ac03a56 <top-route-ac03a56.rst>`_
     - ea690ad to detailed route, 0b29374 and ac03a56 for the repair rounds
     - ``adm_top``
     - the fitted-RC top of the release build's make signoff, routed at 14 threads in 32 min with
       no violation; 67 slew pins extracted, 6 left by three rounds, then a midpoint repeater on
       each such net: 3 pins after round 1, 1 after round 2, none in the final extraction (flow's
       session, SS and FF); stopped in the own checks
     - +18.9 ps (final, extracted)
     - 0
     - +10.0 ps
     - 0
     - 0 (router)
     - die 931.8 x 313.2 um
     - 28,641
   * - `release-7659d53 <release-7659d53.rst>`_
     - make signoff of 0b29374, ac03a56 and f053eee, again of 7659d53; release runs of 7659d53
     - both
     - release 1.0: the first make signoff's top run failed only on the stale slew row and was
       stopped by the kernel for memory; make signoff of 7659d53 on the same build: every own
       check passes, SIGNOFF PASS at both levels (29 and 30 checks); release runs SIGNOFF PASS at
       both levels
     - +18.9 ps (top), +0.15 ps (slice)
     - 0
     - +10.0 ps (top), +5.3 ps (slice)
     - 0
     - 0 (drc, both levels)
     - die 931.8 x 313.2 um
     - 28,641
   * - `bench-ae4cfe8 <bench-ae4cfe8.rst>`_
     - ae4cfe8
     - ``adm_top`` RTL
     - bench, coverage and mutants after the repairs of release 1.0: 12 runs BENCH PASS, 99.1% of
       lines and 96.9% of branches, mutants 26 of 30 and 18 of 20
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - slice-repair-c218171
     - c218171 (source queue of 12)
     - ``adm_slice``
     - detailed route, stopped at 70% of its first pass when the queue was enlarged
     - -45.1 ps (global route, repaired)
     - -4.32 ns
     - -2.4 ps
     - 0
     - not run
     - 220.32 x 110.16 um, 54.3%
     - 69,118 placed
   * - slice-repair-2276be0
     - 2276be0 (source queue of 18)
     - ``adm_slice``
     - global route, stopped: 331 um2 (2.8%) more cell area than with 12 inputs, and 32 ps worse
     - -77.4 ps (global route, repaired)
     - -12.13 ns
     - -11.5 ps
     - 0
     - not run
     - 220.32 x 110.16 um, 55.0%
     - 70,469 placed
   * - `slice-repair-7fe4518 <slice-repair-7fe4518.rst>`_
     - 7fe4518 (RTL), flow of e4aa593
     - ``adm_slice``
     - final database and views after a third routed round; sign-off run SIGNOFF FAIL on ir
       (1.25% on VDD) and record, 27 checks passing
     - +0.07 ps
     - 0
     - +6.1 ps
     - 0
     - 0 (drc)
     - 220.32 x 110.16 um, 54.3%
     - 69,396
   * - `top-repair-e4aa593 <top-repair-e4aa593.rst>`_
     - e4aa593
     - ``adm_top``
     - routed repair round 1 of 3 on the slice of ``slice-repair-7fe4518``; round 2 stopped with
       the session
     - +18.5 ps
     - 0
     - +10.0 ps
     - 0
     - 0 (router)
     - die 931.8 x 313.2 um
     - 42,947 (the repair's count, fill apart)
   * - `slice-ir-655c36d <slice-ir-655c36d.rst>`_
     - 655c36d (flow), RTL of 7fe4518
     - ``adm_slice``
     - final database and views after a round that moves the SRAM clock buffers to the straps, a
       VT-swap ECO, a hold round and last swaps; sign-off run SIGNOFF PASS (28 checks, record
       written), IR 0.52% on VDD
     - +0.63 ps
     - 0
     - +6.07 ps
     - 0
     - 0 (drc)
     - 220.32 x 110.16 um
     - 69,396
   * - `top-repair-655c36d <top-repair-655c36d.rst>`_
     - e4aa593 (flow), RTL of 7fe4518
     - ``adm_top``
     - final database, GDS and views on the slice of ``slice-ir-655c36d``; sign-off run SIGNOFF
       PASS (29 checks, record written); flat timing with no miss (setup +0.6 ps at SS, hold
       +5.2 ps at FF)
     - +13.8 ps
     - 0
     - +10.2 ps
     - 0
     - 0 (drc)
     - die 931.8 x 313.2 um
     - 28,093 (logic cells of the final top)
   * - `release-c1acdbd <release-c1acdbd.rst>`_
     - 53f4be1, then c1acdbd (design files of c1acdbd)
     - both
     - release 1.1: ``make signoff`` from a clean clone in an empty folder, in three starts on the
       same clone and folder; every stage database equal to those of ``slice-ir-655c36d`` and
       ``top-repair-655c36d``; every own check passes and fails on its bad input; sign-off runs
       SIGNOFF PASS at both levels (28 and 29 checks), release runs SIGNOFF PASS (29 and 30)
     - +0.63 ps (slice), +13.8 ps (top)
     - 0
     - +6.07 ps (slice), +10.2 ps (top)
     - 0 (router)
     - 0 (drc)
     - die 931.8 x 313.2 um
     - 69,396 (slice), 28,093 (top)

WNS and TNS are setup figures at SS. The cells of a slice run are those of its synthesized netlist
with scan, less the ten macros. The area column gives the die and the utilization after placement.

.. figure:: adm_top_routed.png
   :width: 600

   The routed top of ``top-repair-655c36d``, 931.8 x 313.2 um, drawn from its GDS on M2 to M7
   (``make top-routed-picture``):
   the eight slices in two mirrored rows, their SRAM columns at the west and east edges, and the
   crossbar in the spine between the rows.

.. figure:: adm_slice_routed.png
   :width: 600

   The routed slice of ``slice-ir-655c36d``, 220.32 x 110.16 um, with its fill (``make
   routed-picture``).

.. figure:: adm_slice_place.png
   :width: 600

   The placed slice of ``slice-place-954f85a`` (commit 954f85a), 220.32 x 110.16 um. The threshold
   tables and ingress banks stand in the west columns, the owner's counter banks in the east
   columns, and the spine edge is at the bottom.
