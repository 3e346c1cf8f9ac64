top-repair-e4aa593
==================

The top with the repairs after release 1.0 (21-bit pool used counts, two-flop reset synchronizers
for both edges) on the slice of ``slice-repair-7fe4518``, built by ``make top-place`` and ``make
top-finish`` at the flow's thread counts (4 to placement, 8 after, 14 in the detailed routes) on a
checkout of e4aa593, in the same build folder as that slice.

=============================  ==========  ==========  ================
stage                          setup       hold        slew pins (SS)
=============================  ==========  ==========  ================
placed                         +96.3 ps    not read
clock tree, repaired           +54.7 ps    +10.1 ps
global route, repaired         +49.1 ps    +9.4 ps     1
routed, extracted              +17.7 ps    +8.5 ps     77
routed repair round 1          +18.5 ps    +10.0 ps    3
=============================  ==========  ==========  ================

Global route found 1,513,649 um of wire with no overflow left. The detailed route took 28 min 8 s
at 14 threads (peak 20.9 GB) and ended with no violation (1,186, then 21, then 0 in its last
passes). Round 1 of the routed repair split no load, resized or added 182 cells and routed 353
nets again in 1,781 s with no violation left::

   repair: 182 cells new, moved or resized; 353 nets to route, 30756 wires kept, 171 dropped
   repair route: detailed route 1781 s
   repair route: 0 violations left by the router

Round 2 (three slew pins, mended by repair_design on its extraction) was routing when the session
ended, so the top has no final database, GDS, hand-off views, flat timing or sign-off run yet.
Everything above is the flow's own extraction, not sign-off's.
