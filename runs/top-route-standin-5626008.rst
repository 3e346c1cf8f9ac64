top-route-standin-5626008
=========================

The top was built from synthesis to its final database with every top change so far (the grid of
56a1119, the register tree of f86abca and d11428c, the lane trunks of 46ab066 and 9ba9388, the
constant reserved bits of 6577ad2), beside the slice's rebuild ``slice-backend-5626008``. So
that it could start before the slice was routed, it ran on the slice's placed abstract and on the
stand-in timing views that top.mk writes from the slice's port budgets, in a build folder of its
own. Synthesis, floorplan and placement ran at 4 threads, the later stages at 6.

The stand-in views take the slice's insertion as one number (``SLICE_LATENCY``) at SS and half of
it at FF. The first attempt used the default 280 ps and was stopped at global route, since the
routed slice of this flow reads a mean of about 234 ps at SS and 151 ps at FF. The second used
245 ps. The routed slice measures FF at 0.64 of SS, not 0.5, so the stand-in clocks the slices'
registers early at FF and the top's hold into the slices reads worse than it is.

Stages
------

Flow figures on the stand-in views, with the platform's RC values before routing and the
extraction after it.

=======================  ======  ========================  =======================  =========
stage                    cells   setup WNS / TNS, SS       hold WNS / TNS           finished
=======================  ======  ========================  =======================  =========
placement                18,294  +61.8 ps                  not run                  09:46
tree, repaired           25,649  -94.5 ps / -4.94 ns       -34.2 ps / -17.83 ns     10:33
global route, repaired   27,003  -133.1 ps / -12.16 ns     -28.3 ps / -13.68 ns     11:12
detailed route           27,003                                                      14:17
final, extracted         27,003  -64.7 ps / -18.98 ns      -10.5 ps / -4.34 ns      14:21
=======================  ======  ========================  =======================  =========

The register tree kept 7 delay buffers and estimated the chip at 516.5 ps of insertion and
35.5 ps of skew at SS (316.8 ps and 23.5 ps at FF) against the stand-in slices. The failing
endpoints of the final database all lie at slice pins:

::

   FAILING max endpoints
     slice rst_n                                   2  worst    -64.7 ps
     slice rel_data                              256  worst    -39.7 ps
     slice enq_data                              256  worst    -39.6 ps
   FAILING min endpoints
     slice rel_data                              256  worst    -10.5 ps
     slice enq_data                              256  worst    -10.5 ps

The same ports fail setup and hold, which shows the stand-in's window rather than the top's logic:
the ingress ports pass from the top's inputs to the slices with 500 ps and 600 ps of budget on the
two sides, and the stand-in's FF latency moves the hold edge. The crossbar lanes, which failed by
up to -97.2 ps in ``top-backend-d09cc34``, no longer appear among the failing groups.

Detailed route
--------------

The route converged in five passes (14,320, 1,698, 1,043, 29 and 0 violations), in 3 hours 1
minute on 6 threads with a peak of 18.5 GB, on a machine that also ran the slice's route, repair
and sign-off. The first pass of ``top-route-6af1155`` had ended at 15,696. The routed wire is
1,466,669 um. The slice's routed abstract blocks 0.6 um more of its east edge on M1 to M6 than the
placed abstract that this top was routed against, so the merged layout may hold shorts there that
only a DRC run on it would show.

FLAT_RESULTS_PLACEHOLDER

Open
----

- The top has not been built on the routed slice of 5626008, so no sign-off run judges it, and
  its timing against real slice views is known only through the flat check above.
- The top's RC has not been fitted to its extraction.
- No GDS was streamed for this top.
